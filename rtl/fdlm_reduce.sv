// Group sums of the lanes

module fdlm_reduce #(
  parameter int LANES = 3
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          restart,
  input  logic                          add,
  input  logic [11:0]                   group,
  input  logic                          add_next,
  input  logic [11:0]                   group_next,
  input  logic                          finish,
  input  logic                          hold,
  input  logic [LANES-1:0][40:0]        contribution,
  output logic [11:0][23:0]             values
);

  localparam int GROUPS = 12;

  // Start every sum at 2^11, so that rounding later needs no adder
  localparam logic [47:0] ROUNDING = 48'd2048;

  logic [GROUPS-1:0][47:0] sum_q;
  logic [GROUPS-1:0]       fresh_q;
  logic [GROUPS-1:0][23:0] value_q;

  // Merge the lanes' contributions, of which only the adding lane's is not zero
  logic [40:0] lane_contribution;

  always_comb begin
    lane_contribution = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_contribution = lane_contribution | contribution[l];
    end
  end

  // Read the next addition's group a cycle ahead, or the rounding constant for a group that the pass has not reached
  // A new pass marks every group fresh instead of clearing 576 sum bits. An addition to the same group in this cycle
  // passes its sum on, since the group's register takes it only at the end of the cycle.
  logic [47:0]        next_sum;
  logic               next_fresh;
  logic               next_same;
  logic [47:0]        base_q;
  logic signed [47:0] total;

  always_comb begin
    next_sum = '0;
    next_fresh = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_next[g]) begin
        next_sum = next_sum | sum_q[g];
        next_fresh = next_fresh | fresh_q[g];
      end
    end
  end

  assign next_same = add && (|(group & group_next));

  always_ff @(posedge core_clk) begin
    if (add_next) begin
      if (next_same) begin
        base_q <= total;
      end else if (next_fresh) begin
        base_q <= ROUNDING;
      end else begin
        base_q <= next_sum;
      end
    end
  end

  // Add the entry to its group
  assign total = base_q + 48'(signed'(lane_contribution));

  // Take the rounded group values after the last addition, once the direct unit has read those of its beat
  // A restart clears them one cycle after its beat, which is still before the direct unit reads them, and drops a
  // rounding that has not been taken, since the pass before a restart beat feeds no later beat.
  logic rounding_q;
  logic restart_q;
  logic round;

  assign round = rounding_q && !hold;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounding_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      restart_q <= restart;
      if (restart_q) begin
        rounding_q <= 1'b0;
      end else if (finish) begin
        rounding_q <= 1'b1;
      end else if (round) begin
        rounding_q <= 1'b0;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge core_clk) begin
      if (add && group[g]) begin
        sum_q[g] <= total;
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh_q[g] <= 1'b1;
      end else if (clear) begin
        fresh_q[g] <= 1'b1;
      end else if (add && group[g]) begin
        fresh_q[g] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q[g] <= '0;
      end else if (restart_q) begin
        value_q[g] <= '0;
      end else if (round) begin
        value_q[g] <= fresh_q[g] ? 24'd0 : round_sum(sum_q[g][47:11]);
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
