// Group sums of the lanes

module fdlm_reduce #(
  parameter int LANES = 4
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          restart,
  input  logic                          add,
  input  logic [LANES-1:0]              lane,
  input  logic [3:0]                    group,
  input  logic                          finish,
  input  logic [LANES-1:0][39:0]        hold,
  input  logic [LANES-1:0][27:0]        product_high,
  input  logic [LANES-1:0][27:0]        product_low,
  output logic [11:0][23:0]             values
);

  localparam int GROUPS = 12;

  // Start every sum at 2^11, so that rounding later needs no adder
  localparam logic [47:0] ROUNDING = 48'd2048;

  logic [GROUPS-1:0][47:0] sum_q;
  logic [GROUPS-1:0][23:0] value_q;

  // Select the adding lane's terms, one lane at a time
  logic [39:0] lane_hold;
  logic [27:0] lane_high;
  logic [27:0] lane_low;

  always_comb begin
    lane_hold = '0;
    lane_high = '0;
    lane_low = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane[l]) begin
        lane_hold = lane_hold | hold[l];
        lane_high = lane_high | product_high[l];
        lane_low = lane_low | product_low[l];
      end
    end
  end

  // Add the entry to its group in one sum of four terms
  logic signed [47:0] total;

  assign total = sum_q[group] + 48'(signed'(lane_hold)) + (48'(signed'(lane_high)) <<< 12) + 48'(signed'(lane_low));

  // Take the rounded group values in the cycle after the last addition, before a new beat can use them
  logic rounding_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounding_q <= 1'b0;
    end else begin
      rounding_q <= finish;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge core_clk) begin
      if (clear) begin
        sum_q[g] <= ROUNDING;
      end else if (add && (group == 4'(g))) begin
        sum_q[g] <= total;
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q[g] <= '0;
      end else if (restart) begin
        value_q[g] <= '0;
      end else if (rounding_q) begin
        value_q[g] <= round_sum(sum_q[g][47:11]);
      end
    end
  end

  assign values = value_q;

  // R of a sum that already holds the rounding constant
  // A sum just below 2^47 wraps to the bottom of the range when 2^11 is added, and rounds to the positive limit.
  function automatic logic [23:0] round_sum(input logic [47:11] sum);
    if (sum[47:11] == {1'b1, 36'd0}) begin
      return 24'h7FFFFF;
    end
    if ((sum[47:35] != 13'h0000) && (sum[47:35] != 13'h1FFF)) begin
      return sum[47] ? 24'h800000 : 24'h7FFFFF;
    end
    return sum[35:12];
  endfunction

endmodule
