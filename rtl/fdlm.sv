// Arbelos-FDLM block top

module fdlm (
  input  logic        vin_valid,
  output logic        vin_ready,
  input  logic [1:0]  vin_end,
  input  logic        vin_first,
  input  logic [71:0] vin_data,
  output logic        iout_valid,
  input  logic        iout_ready,
  output logic [1:0]  iout_end,
  output logic [71:0] iout_data,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  // Resets
  logic       core_rst_sync_n;
  logic       core_rst_top_n;
  logic [3:0] part_rst_n;
  logic       fabric_rst_n;

  fdlm_rst_sync u_rst_sync_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // Distribute the core reset through two more stages to every partition and
  // to the top's own core logic, so that all of them leave reset together.
  fdlm_rst_sync u_rst_dist_top (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_top_n)
  );

  fdlm_rst_sync u_rst_dist_part0 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .rst_sync_n (part_rst_n[0])
  );

  fdlm_rst_sync u_rst_dist_part1 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .rst_sync_n (part_rst_n[1])
  );

  fdlm_rst_sync u_rst_dist_part2 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .rst_sync_n (part_rst_n[2])
  );

  fdlm_rst_sync u_rst_dist_part3 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .rst_sync_n (part_rst_n[3])
  );

  fdlm_rst_sync u_rst_sync_fabric (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_n)
  );

  // Register bus
  logic        core_ready;
  logic        address_load;
  logic [12:0] fabric_address;
  logic        fabric_write;
  logic        fabric_request;
  logic [31:0] fabric_wdata;
  logic        fabric_response;
  logic [31:0] fabric_response_data;
  logic        bus_open;
  logic        bus_request;
  logic [12:0] bus_address;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_response;
  logic [31:0] bus_rdata;

  // The AHB-Lite port's own state takes hresetn directly, whose release the
  // fabric gives synchronous to hclk. A transfer in the first cycle after the
  // release is then answered, with ERROR until the bridge has synchronized.
  fdlm_ahb u_ahb (
    .hclk          (hclk),
    .rst_n         (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_ready    (core_ready),
    .address_load  (address_load),
    .address       (fabric_address),
    .write         (fabric_write),
    .request       (fabric_request),
    .wdata         (fabric_wdata),
    .response      (fabric_response),
    .response_data (fabric_response_data)
  );

  fdlm_bridge u_bridge (
    .hclk          (hclk),
    .fabric_rst_n  (fabric_rst_n),
    .address_load  (address_load),
    .address       (fabric_address),
    .write         (fabric_write),
    .request       (fabric_request),
    .wdata         (fabric_wdata),
    .response      (fabric_response),
    .response_data (fabric_response_data),
    .core_ready    (core_ready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_top_n),
    .bus_open      (bus_open),
    .bus_request   (bus_request),
    .bus_address   (bus_address),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_response  (bus_response),
    .bus_rdata     (bus_rdata)
  );

  // Top registers and partition requests
  logic [7:0]       step;
  logic [3:0]       active_enable;
  logic [7:0]       active_partner;
  logic             order_error;
  logic             disabled_beat;
  logic [3:0]       pending_enable;
  logic [7:0]       pending_partner;
  logic [3:0]       part_cfg_valid;
  logic [3:0]       part_cfg_write;
  logic [3:0][9:0]  part_cfg_addr;
  logic [3:0][31:0] part_cfg_wdata;
  logic [3:0]       part_cfg_ack;
  logic [3:0][31:0] part_cfg_rdata;

  fdlm_cfg u_cfg (
    .core_clk        (core_clk),
    .rst_n           (core_rst_top_n),
    .request         (bus_request),
    .address         (bus_address),
    .write           (bus_write),
    .wdata           (bus_wdata),
    .open            (bus_open),
    .response        (bus_response),
    .response_data   (bus_rdata),
    .step            (step),
    .active_enable   (active_enable),
    .active_partner  (active_partner),
    .order_error     (order_error),
    .disabled_beat   (disabled_beat),
    .pending_enable  (pending_enable),
    .pending_partner (pending_partner),
    .part_valid      (part_cfg_valid),
    .part_write      (part_cfg_write),
    .part_addr       (part_cfg_addr),
    .part_wdata      (part_cfg_wdata),
    .part_ack        (part_cfg_ack),
    .part_rdata      (part_cfg_rdata)
  );

  // Voltage beats
  logic             send;
  logic [1:0]       send_end;
  logic [3:0]       send_route;
  logic [3:0]       credit_return;
  logic [3:0]       slot_busy;
  logic [3:0]       part_vin_valid;
  logic [3:0][7:0]  part_vin_step;
  logic [3:0]       part_vin_restart;
  logic [3:0][71:0] part_vin_data;

  fdlm_link_rx u_link_rx (
    .core_clk        (core_clk),
    .rst_n           (core_rst_top_n),
    .vin_valid       (vin_valid),
    .vin_ready       (vin_ready),
    .vin_end         (vin_end),
    .vin_first       (vin_first),
    .vin_data        (vin_data),
    .pending_enable  (pending_enable),
    .pending_partner (pending_partner),
    .step            (step),
    .active_enable   (active_enable),
    .active_partner  (active_partner),
    .order_error     (order_error),
    .disabled_beat   (disabled_beat),
    .credit_return   (credit_return),
    .slot_busy       (slot_busy),
    .send            (send),
    .send_end        (send_end),
    .send_route      (send_route),
    .part_valid      (part_vin_valid),
    .part_step       (part_vin_step),
    .part_restart    (part_vin_restart),
    .part_data       (part_vin_data)
  );

  // History currents
  logic [3:0]       part_vin_credit;
  logic [3:0]       part_iout_valid;
  logic [3:0][71:0] part_iout_data;

  fdlm_link_tx u_link_tx (
    .core_clk      (core_clk),
    .rst_n         (core_rst_top_n),
    .part_valid    (part_iout_valid),
    .part_data     (part_iout_data),
    .part_credit   (part_vin_credit),
    .credit_return (credit_return),
    .send          (send),
    .send_end      (send_end),
    .slot_busy     (slot_busy),
    .iout_valid    (iout_valid),
    .iout_ready    (iout_ready),
    .iout_end      (iout_end),
    .iout_data     (iout_data)
  );

  // Waves
  logic [3:0]       part_wout_valid;
  logic [3:0][1:0]  part_wout_mode;
  logic [3:0][7:0]  part_wout_step;
  logic [3:0][20:0] part_wout_data;
  logic [3:0]       part_win_valid;
  logic [3:0][1:0]  part_win_mode;
  logic [3:0][7:0]  part_win_step;
  logic [3:0][20:0] part_win_data;

  fdlm_xbar u_xbar (
    .core_clk   (core_clk),
    .rst_n      (core_rst_top_n),
    .send       (send),
    .send_end   (send_end),
    .send_route (send_route),
    .wout_valid (part_wout_valid),
    .wout_mode  (part_wout_mode),
    .wout_step  (part_wout_step),
    .wout_data  (part_wout_data),
    .win_valid  (part_win_valid),
    .win_mode   (part_win_mode),
    .win_step   (part_win_step),
    .win_data   (part_win_data)
  );

  // Partitions, west to east
  fdlm_part u_part0 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .vin_valid   (part_vin_valid[0]),
    .vin_step    (part_vin_step[0]),
    .vin_restart (part_vin_restart[0]),
    .vin_data    (part_vin_data[0]),
    .vin_credit  (part_vin_credit[0]),
    .iout_valid  (part_iout_valid[0]),
    .iout_data   (part_iout_data[0]),
    .wout_valid  (part_wout_valid[0]),
    .wout_mode   (part_wout_mode[0]),
    .wout_step   (part_wout_step[0]),
    .wout_data   (part_wout_data[0]),
    .win_valid   (part_win_valid[0]),
    .win_mode    (part_win_mode[0]),
    .win_step    (part_win_step[0]),
    .win_data    (part_win_data[0]),
    .cfg_valid   (part_cfg_valid[0]),
    .cfg_write   (part_cfg_write[0]),
    .cfg_addr    (part_cfg_addr[0]),
    .cfg_wdata   (part_cfg_wdata[0]),
    .cfg_ack     (part_cfg_ack[0]),
    .cfg_rdata   (part_cfg_rdata[0])
  );

  fdlm_part u_part1 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .vin_valid   (part_vin_valid[1]),
    .vin_step    (part_vin_step[1]),
    .vin_restart (part_vin_restart[1]),
    .vin_data    (part_vin_data[1]),
    .vin_credit  (part_vin_credit[1]),
    .iout_valid  (part_iout_valid[1]),
    .iout_data   (part_iout_data[1]),
    .wout_valid  (part_wout_valid[1]),
    .wout_mode   (part_wout_mode[1]),
    .wout_step   (part_wout_step[1]),
    .wout_data   (part_wout_data[1]),
    .win_valid   (part_win_valid[1]),
    .win_mode    (part_win_mode[1]),
    .win_step    (part_win_step[1]),
    .win_data    (part_win_data[1]),
    .cfg_valid   (part_cfg_valid[1]),
    .cfg_write   (part_cfg_write[1]),
    .cfg_addr    (part_cfg_addr[1]),
    .cfg_wdata   (part_cfg_wdata[1]),
    .cfg_ack     (part_cfg_ack[1]),
    .cfg_rdata   (part_cfg_rdata[1])
  );

  fdlm_part u_part2 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .vin_valid   (part_vin_valid[2]),
    .vin_step    (part_vin_step[2]),
    .vin_restart (part_vin_restart[2]),
    .vin_data    (part_vin_data[2]),
    .vin_credit  (part_vin_credit[2]),
    .iout_valid  (part_iout_valid[2]),
    .iout_data   (part_iout_data[2]),
    .wout_valid  (part_wout_valid[2]),
    .wout_mode   (part_wout_mode[2]),
    .wout_step   (part_wout_step[2]),
    .wout_data   (part_wout_data[2]),
    .win_valid   (part_win_valid[2]),
    .win_mode    (part_win_mode[2]),
    .win_step    (part_win_step[2]),
    .win_data    (part_win_data[2]),
    .cfg_valid   (part_cfg_valid[2]),
    .cfg_write   (part_cfg_write[2]),
    .cfg_addr    (part_cfg_addr[2]),
    .cfg_wdata   (part_cfg_wdata[2]),
    .cfg_ack     (part_cfg_ack[2]),
    .cfg_rdata   (part_cfg_rdata[2])
  );

  fdlm_part u_part3 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .vin_valid   (part_vin_valid[3]),
    .vin_step    (part_vin_step[3]),
    .vin_restart (part_vin_restart[3]),
    .vin_data    (part_vin_data[3]),
    .vin_credit  (part_vin_credit[3]),
    .iout_valid  (part_iout_valid[3]),
    .iout_data   (part_iout_data[3]),
    .wout_valid  (part_wout_valid[3]),
    .wout_mode   (part_wout_mode[3]),
    .wout_step   (part_wout_step[3]),
    .wout_data   (part_wout_data[3]),
    .win_valid   (part_win_valid[3]),
    .win_mode    (part_win_mode[3]),
    .win_step    (part_win_step[3]),
    .win_data    (part_win_data[3]),
    .cfg_valid   (part_cfg_valid[3]),
    .cfg_write   (part_cfg_write[3]),
    .cfg_addr    (part_cfg_addr[3]),
    .cfg_wdata   (part_cfg_wdata[3]),
    .cfg_ack     (part_cfg_ack[3]),
    .cfg_rdata   (part_cfg_rdata[3])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[18:16] = 3'b000;

endmodule
