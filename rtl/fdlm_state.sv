// Filter state banks

module fdlm_state (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        swap,
  input  logic        read,
  input  logic        read_other,
  input  logic [7:0]  read_address,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  // Swap the banks at the start of each pass
  logic read_bank_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
    end else if (swap) begin
      read_bank_q <= !read_bank_q;
    end
  end

  // Route the read and the write to their banks
  logic       read_bank;
  logic [1:0] bank_read;
  logic [1:0] bank_write;

  assign read_bank = read_other ? !read_bank_q : read_bank_q;
  assign bank_read[0] = read && !read_bank;
  assign bank_read[1] = read && read_bank;
  assign bank_write[0] = write && read_bank_q;
  assign bank_write[1] = write && !read_bank_q;

  logic [47:0] rdata_a;
  logic [47:0] rdata_b;

  fdlm_sram_256x48 u_state_a (
    .clk     (core_clk),
    .read    (bank_read[0]),
    .write   (bank_write[0]),
    .address (bank_write[0] ? write_address : read_address),
    .wdata   (write_data),
    .mask    ({48{1'b1}}),
    .rdata   (rdata_a)
  );

  fdlm_sram_256x48 u_state_b (
    .clk     (core_clk),
    .read    (bank_read[1]),
    .write   (bank_write[1]),
    .address (bank_write[1] ? write_address : read_address),
    .wdata   (write_data),
    .mask    ({48{1'b1}}),
    .rdata   (rdata_b)
  );

  // Register each bank's output beside it
  logic [1:0]  read_q;
  logic        source_q;
  logic [47:0] data_a_q;
  logic [47:0] data_b_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 2'b00;
      source_q <= 1'b0;
    end else begin
      read_q <= bank_read;
      if (read_q != 2'b00) begin
        source_q <= read_q[1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_q[0]) begin
      data_a_q <= rdata_a;
    end
    if (read_q[1]) begin
      data_b_q <= rdata_b;
    end
  end

  assign read_data = source_q ? data_b_q : data_a_q;

endmodule
