// Solver link transmit side

module fdlm_link_tx (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [3:0]       part_valid,
  input  logic [3:0][71:0] part_data,
  input  logic [3:0]       part_credit,
  output logic [3:0]       credit_return,
  input  logic             send,
  input  logic [1:0]       send_end,
  output logic [3:0]       slot_busy,
  output logic             iout_valid,
  input  logic             iout_ready,
  output logic [1:0]       iout_end,
  output logic [71:0]      iout_data
);

  // First stage back, one beside each partition
  logic [3:0]       near_valid_q;
  logic [3:0][71:0] near_data_q;
  logic [3:0]       near_credit_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid_q <= '0;
      near_credit_q <= '0;
    end else begin
      near_valid_q <= part_valid;
      near_credit_q <= part_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    near_data_q <= part_data;
  end

  // Second stage back, beside the link
  logic [3:0]       link_valid_q;
  logic [3:0][71:0] link_data_q;
  logic [3:0]       link_credit_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= '0;
      link_credit_q <= '0;
    end else begin
      link_valid_q <= near_valid_q;
      link_credit_q <= near_credit_q;
    end
  end

  always_ff @(posedge core_clk) begin
    link_data_q <= near_data_q;
  end

  assign credit_return = link_credit_q;

  // Current pin register
  logic        iout_valid_q;
  logic [1:0]  iout_end_q;
  logic [71:0] iout_data_q;

  // Order queue of ends, one entry per reserved slot
  logic [3:0][1:0] order_q;
  logic [1:0]      head_q;
  logic [1:0]      tail_q;
  logic [1:0]      head_end;

  assign head_end = order_q[head_q];

  always_ff @(posedge core_clk) begin
    if (send) begin
      order_q[tail_q] <= send_end;
    end
  end

  // Output slots, reserved at send and freed when the current leaves them
  logic [3:0]       slot_busy_q;
  logic [3:0]       slot_full_q;
  logic [3:0][71:0] slot_data_q;
  logic             load;
  logic [3:0]       reserved;
  logic [3:0]       released;

  assign load = (slot_busy_q != 4'd0) && slot_full_q[head_end] && (!iout_valid_q || iout_ready);
  assign reserved = send ? (4'd1 << send_end) : 4'd0;
  assign released = load ? (4'd1 << head_end) : 4'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      slot_busy_q <= '0;
      slot_full_q <= '0;
    end else begin
      if (send) begin
        tail_q <= tail_q + 2'd1;
      end
      if (load) begin
        head_q <= head_q + 2'd1;
      end
      slot_busy_q <= (slot_busy_q | reserved) & ~released;
      slot_full_q <= (slot_full_q | link_valid_q) & ~released;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (link_valid_q[p]) begin
        slot_data_q[p] <= link_data_q[p];
      end
    end
  end

  assign slot_busy = slot_busy_q;

  // Load the next current in beat order
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      iout_valid_q <= 1'b0;
      iout_end_q <= '0;
    end else if (load) begin
      iout_valid_q <= 1'b1;
      iout_end_q <= head_end;
    end else if (iout_ready) begin
      iout_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      iout_data_q <= slot_data_q[head_end];
    end
  end

  assign iout_valid = iout_valid_q;
  assign iout_end = iout_end_q;
  assign iout_data = iout_data_q;

endmodule
