// Partition registers

module fdlm_part_regs #(
  parameter int LANES = 3
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        request,
  input  logic                        write,
  input  logic [9:0]                  address,
  input  logic [31:0]                 wdata,
  output logic                        ack,
  output logic [31:0]                 rdata,
  output logic                        coef_request,
  input  logic                        coef_done,
  input  logic [31:0]                 coef_rdata,
  output logic [6:0]                  constant_index,
  input  logic                        constant_free,
  input  logic [15:0]                 constant_value,
  input  logic                        beat,
  input  logic                        busy,
  output logic [LANES-1:0][23:0][5:0] counts,
  output logic                        counts_written,
  output logic [74:0][15:0]           constants,
  output logic [2:0][7:0]             delays,
  output logic [2:0][15:0]            fractions,
  output logic                        delay_changed
);

  localparam int DEPTH = 42;
  localparam int FILTERS = 24;
  localparam int CONSTANTS = 75;
  localparam logic [7:0] MIN_DELAY = 8'd3;

  // Decode the word address
  logic       is_coef;
  logic       is_delay;
  logic       is_count;
  logic       is_constant;
  logic       is_status;
  logic       is_errors;
  logic [1:0] delay_index;
  logic [2:0] count_lane;
  logic [4:0] count_filter;

  assign delay_index = address[1:0];
  assign count_lane = address[7:5] - 3'd2;
  assign count_filter = address[4:0];
  assign constant_index = address[6:0];

  assign is_coef = (address[9] == 1'b0);
  assign is_delay = (address[9:2] == 8'h80) && (delay_index != 2'd3);
  assign is_count = (address[9:8] == 2'b10) && (address[7:5] >= 3'd2) && (32'(count_lane) < LANES) && (count_filter < 5'(FILTERS));
  assign is_constant = (address[9:7] == 3'b110) && (constant_index < 7'(CONSTANTS));
  assign is_status = (address == 10'h380);
  assign is_errors = (address == 10'h381);

  logic write_now;

  assign write_now = request && write;

  // Store the direct-unit constants
  logic [CONSTANTS-1:0][15:0] constant_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_q <= '0;
    end else if (write_now && is_constant) begin
      constant_q[constant_index] <= wdata[15:0];
    end
  end

  assign constants = constant_q;

  // Read a constant back from the direct unit once its schedule leaves the operand selection free
  // The direct unit looks up the constant's place in the cycle of the request and registers the value it selects in
  // the cycle after, so only a value from the second waiting cycle on belongs to this request.
  logic constant_wait_q;
  logic constant_armed_q;
  logic constant_done;

  assign constant_done = constant_wait_q && constant_armed_q && constant_free;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_wait_q <= 1'b0;
      constant_armed_q <= 1'b0;
    end else begin
      constant_armed_q <= constant_wait_q && !constant_done;
      if (constant_done) begin
        constant_wait_q <= 1'b0;
      end else if (request && !write && is_constant) begin
        constant_wait_q <= 1'b1;
      end
    end
  end

  // Store the entry counts
  logic [LANES-1:0][FILTERS*6-1:0] count_q;
  logic [FILTERS*6-1:0]            lane_counts;
  logic [5:0]                      count_old;

  assign lane_counts = count_q[count_lane];
  assign count_old = lane_counts[6 * count_filter +: 6];

  for (genvar l = 0; l < LANES; l++) begin : g_count
    for (genvar f = 0; f < FILTERS; f++) begin : g_filter
      always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          count_q[l][6 * f +: 6] <= '0;
        end else if (write_now && is_count && (count_lane == 3'(l)) && (count_filter == 5'(f))) begin
          count_q[l][6 * f +: 6] <= wdata[5:0];
        end
      end
    end
  end

  // Update the written lane's total in the next cycle, from the count it replaced
  // The written value stays in the port register, which holds it until the next request.
  logic                   total_update_q;
  logic [2:0]             total_lane_q;
  logic [5:0]             total_old_q;
  logic [LANES-1:0][10:0] total_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_update_q <= 1'b0;
      total_lane_q <= '0;
      total_old_q <= '0;
    end else begin
      total_update_q <= write_now && is_count;
      if (write_now && is_count) begin
        total_lane_q <= count_lane;
        total_old_q <= count_old;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_total
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        total_q[l] <= '0;
      end else if (total_update_q && (total_lane_q == 3'(l))) begin
        total_q[l] <= total_q[l] - 11'(total_old_q) + 11'(wdata[5:0]);
      end
    end
  end

  assign counts = count_q;
  assign counts_written = total_update_q;

  // Flag a lane whose counts add up to more than it holds
  logic over;
  logic count_error_q;

  always_comb begin
    over = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (total_q[l] > 11'(DEPTH)) begin
        over = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_error_q <= 1'b0;
    end else if (write_now && is_errors && wdata[0]) begin
      count_error_q <= over;
    end else begin
      count_error_q <= count_error_q || over;
    end
  end

  // Apply written delays at the next beat
  logic [2:0][7:0]  delay_q;
  logic [2:0][15:0] fraction_q;
  logic [2:0][7:0]  active_delay_q;
  logic [2:0][15:0] active_fraction_q;
  logic             changed_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= {3{MIN_DELAY}};
      fraction_q <= '0;
      active_delay_q <= {3{MIN_DELAY}};
      active_fraction_q <= '0;
      changed_q <= 1'b0;
    end else begin
      if (write_now && is_delay) begin
        delay_q[delay_index] <= (wdata[7:0] < MIN_DELAY) ? MIN_DELAY : wdata[7:0];
        fraction_q[delay_index] <= wdata[31:16];
      end
      if (beat) begin
        active_delay_q <= delay_q;
        active_fraction_q <= fraction_q;
        changed_q <= (delay_q != active_delay_q);
      end
    end
  end

  assign delays = active_delay_q;
  assign fractions = active_fraction_q;
  assign delay_changed = changed_q;

  // Answer at once, or when the coefficient memory has served the access
  logic [31:0] value;

  always_comb begin
    value = 32'd0;
    if (is_delay) begin
      value = {fraction_q[delay_index], 8'd0, delay_q[delay_index]};
    end else if (is_count) begin
      value = {26'd0, count_old};
    end else if (is_status) begin
      value = {23'd0, busy, 4'd0, 4'(LANES)};
    end else if (is_errors) begin
      value = {31'd0, count_error_q};
    end
  end

  assign coef_request = request && is_coef;
  assign ack = (request && !is_coef && !(!write && is_constant)) || coef_done || constant_done;
  assign rdata = coef_done ? coef_rdata : constant_done ? 32'(signed'(constant_value)) : value;

endmodule
