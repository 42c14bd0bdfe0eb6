// Wave crossbar

module fdlm_xbar (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             send,
  input  logic [1:0]       send_end,
  input  logic [3:0]       send_route,
  input  logic [3:0]       wout_valid,
  input  logic [3:0][1:0]  wout_mode,
  input  logic [3:0][7:0]  wout_step,
  input  logic [3:0][20:0] wout_data,
  output logic [3:0]       win_valid,
  output logic [3:0][1:0]  win_mode,
  output logic [3:0][7:0]  win_step,
  output logic [3:0][20:0] win_data
);

  // Keep each source's destinations from the beat it was last sent, which
  // carries the enables and partners of that beat's step
  logic [3:0] route_q [4];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        route_q[s] <= 4'd0;
      end
    end else if (send) begin
      route_q[send_end] <= send_route;
    end
  end

  // Order the sources by their last send
  logic newer [4][4];

  for (genvar a = 0; a < 4; a++) begin : g_order_row
    assign newer[a][a] = 1'b0;
    for (genvar b = a + 1; b < 4; b++) begin : g_order_column
      logic later_q;

      always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          later_q <= 1'b0;
        end else if (send && (send_end == 2'(a))) begin
          later_q <= 1'b1;
        end else if (send && (send_end == 2'(b))) begin
          later_q <= 1'b0;
        end
      end

      assign newer[a][b] = later_q;
      assign newer[b][a] = !later_q;
    end
  end

  // Register each source's waves beside it, valid per destination
  logic [3:0]  wave_valid_q [4];
  logic [30:0] wave_q [4];

  for (genvar s = 0; s < 4; s++) begin : g_source
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        wave_valid_q[s] <= 4'd0;
      end else begin
        wave_valid_q[s] <= wout_valid[s] ? route_q[s] : 4'd0;
      end
    end

    always_ff @(posedge core_clk) begin
      wave_q[s] <= {wout_mode[s], wout_step[s], wout_data[s]};
    end
  end

  // Pick one wave per destination. Two sources meet at a destination only
  // when its partner changed between their steps, which restarts it, so the
  // older wave would read as zero there and is dropped.
  for (genvar d = 0; d < 4; d++) begin : g_destination
    logic [3:0]  candidate;
    logic [3:0]  chosen;
    logic [30:0] picked;
    logic        win_valid_q;
    logic [30:0] win_q;

    for (genvar s = 0; s < 4; s++) begin : g_candidate
      logic [3:0] beaten;

      assign candidate[s] = wave_valid_q[s][d];

      for (genvar t = 0; t < 4; t++) begin : g_rival
        assign beaten[t] = wave_valid_q[t][d] && newer[t][s];
      end

      assign chosen[s] = candidate[s] && (beaten == 4'd0);
    end

    always_comb begin
      picked = 31'd0;
      for (int s = 0; s < 4; s++) begin
        picked = picked | (wave_q[s] & {31{chosen[s]}});
      end
    end

    // Register the wave into the destination
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        win_valid_q <= 1'b0;
      end else begin
        win_valid_q <= (candidate != 4'd0);
      end
    end

    always_ff @(posedge core_clk) begin
      win_q <= picked;
    end

    assign win_valid[d] = win_valid_q;
    assign win_mode[d] = win_q[30:29];
    assign win_step[d] = win_q[28:21];
    assign win_data[d] = win_q[20:0];
  end

endmodule
