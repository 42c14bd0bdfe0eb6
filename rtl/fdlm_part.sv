// Line-end partition

module fdlm_part #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        vin_valid,
  input  logic [7:0]  vin_step,
  input  logic        vin_restart,
  input  logic [71:0] vin_data,
  output logic        vin_credit,
  output logic        iout_valid,
  output logic [71:0] iout_data,
  output logic        wout_valid,
  output logic [1:0]  wout_mode,
  output logic [7:0]  wout_step,
  output logic [20:0] wout_data,
  input  logic        win_valid,
  input  logic [1:0]  win_mode,
  input  logic [7:0]  win_step,
  input  logic [20:0] win_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // Input port registers
  logic        vin_valid_q;
  logic [7:0]  vin_step_q;
  logic        vin_restart_q;
  logic [71:0] vin_data_q;
  logic        win_valid_q;
  logic [1:0]  win_mode_q;
  logic [7:0]  win_step_q;
  logic [20:0] win_data_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vin_valid_q <= 1'b0;
      vin_step_q <= '0;
      vin_restart_q <= 1'b0;
      win_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
    end else begin
      vin_valid_q <= vin_valid;
      win_valid_q <= win_valid;
      cfg_valid_q <= cfg_valid;
      if (vin_valid) begin
        vin_step_q <= vin_step;
        vin_restart_q <= vin_restart;
      end
      if (cfg_valid) begin
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
      end
    end
  end

  // Hold each beat's data until the next one, since the lanes read it through the pass
  always_ff @(posedge core_clk) begin
    if (vin_valid) begin
      vin_data_q <= vin_data;
    end
    if (win_valid) begin
      win_mode_q <= win_mode;
      win_step_q <= win_step;
      win_data_q <= win_data;
    end
    if (cfg_valid) begin
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // Take a beat that arrives during the drain of the last pass once the sequencer accepts it
  logic beat;
  logic beat_hold_q;
  logic accept;

  assign beat = (vin_valid_q || beat_hold_q) && accept;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_hold_q <= 1'b0;
    end else begin
      beat_hold_q <= (vin_valid_q || beat_hold_q) && !accept;
    end
  end

  // Registers
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic                        coef_request;
  logic                        coef_done;
  logic [31:0]                 coef_rdata;
  logic                        busy;
  logic [LANES-1:0][23:0][5:0] counts;
  logic [74:0][15:0]           constants;
  logic [2:0][7:0]             delays;
  logic [2:0][15:0]            fractions;
  logic                        delay_changed;
  logic                        counts_written;
  logic [6:0]                  constant_index;
  logic                        constant_free;
  logic [15:0]                 constant_value;

  fdlm_part_regs #(
    .LANES (LANES)
  ) u_regs (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .request        (cfg_valid_q),
    .write          (cfg_write_q),
    .address        (cfg_addr_q),
    .wdata          (cfg_wdata_q),
    .ack            (reg_ack),
    .rdata          (reg_rdata),
    .coef_request   (coef_request),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata),
    .constant_index (constant_index),
    .constant_free  (constant_free),
    .constant_value (constant_value),
    .beat           (beat),
    .busy           (busy),
    .counts         (counts),
    .counts_written (counts_written),
    .constants      (constants),
    .delays         (delays),
    .fractions      (fractions),
    .delay_changed  (delay_changed)
  );

  // Sequencer
  logic                   credit;
  logic                   direct_done;
  logic                   history_done;
  logic                   group_hold;
  logic [2:0]             vm_ready;
  logic [2:0]             im_ready;
  logic [2:0]             vm_settled;
  logic [2:0]             im_settled;
  logic                   frame_start;
  logic                   frame_stop;
  logic [LANES-1:0]       lane_entry_active;
  logic [LANES-1:0]       lane_drain_active;
  logic                   lane_restart;
  logic [LANES-1:0][11:0] lane_input_select;
  logic [LANES-1:0][3:0]  lane_nibble;
  logic [LANES-1:0]       lane_load_coef;
  logic [LANES-1:0]       lane_load_exponent;
  logic [LANES-1:0]       lane_load_state;
  logic [63:0]            coef_data;
  logic [LANES-1:0][47:0] lane_new_state;
  logic                   state_swap;
  logic                   state_read;
  logic                   state_read_other;
  logic [7:0]             state_read_address;
  logic                   state_write;
  logic [7:0]             state_write_address;
  logic [47:0]            state_write_data;
  logic [47:0]            state_read_data;
  logic                   sum_clear;
  logic                   sum_add;
  logic [11:0]            sum_group;
  logic                   sum_add_next;
  logic [11:0]            sum_group_next;
  logic                   sum_finish;

  fdlm_seq #(
    .LANES (LANES)
  ) u_seq (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .beat                (beat),
    .beat_restart        (vin_restart_q),
    .direct_done         (direct_done),
    .history_done        (history_done),
    .credit              (credit),
    .accept              (accept),
    .busy                (busy),
    .counts              (counts),
    .counts_written      (counts_written),
    .coef_request        (coef_request),
    .coef_write          (cfg_write_q),
    .coef_word           (cfg_addr_q[8:1]),
    .coef_half           (cfg_addr_q[0]),
    .coef_wdata          (cfg_wdata_q),
    .coef_done           (coef_done),
    .coef_rdata          (coef_rdata),
    .vm_ready            (vm_ready),
    .im_ready            (im_ready),
    .vm_settled          (vm_settled),
    .im_settled          (im_settled),
    .frame_start         (frame_start),
    .frame_stop          (frame_stop),
    .lane_entry_active   (lane_entry_active),
    .lane_drain_active   (lane_drain_active),
    .lane_restart        (lane_restart),
    .lane_input_select   (lane_input_select),
    .lane_nibble         (lane_nibble),
    .lane_load_coef      (lane_load_coef),
    .lane_load_exponent  (lane_load_exponent),
    .lane_load_state     (lane_load_state),
    .coef_data           (coef_data),
    .lane_new_state      (lane_new_state),
    .state_swap          (state_swap),
    .state_read          (state_read),
    .state_read_other    (state_read_other),
    .state_read_address  (state_read_address),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .sum_clear           (sum_clear),
    .sum_add             (sum_add),
    .sum_add_next        (sum_add_next),
    .sum_group_next      (sum_group_next),
    .sum_group           (sum_group),
    .sum_finish          (sum_finish)
  );

  // Lanes
  logic [11:0][23:0]      lane_inputs;
  logic [LANES-1:0][40:0] lane_contribution;

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    fdlm_lane #(
      .LANE (l)
    ) u_core (
      .core_clk      (core_clk),
      .rst_n         (core_rst_n),
      .frame_start   (frame_start),
      .frame_stop    (frame_stop),
      .entry_active  (lane_entry_active[l]),
      .drain_active  (lane_drain_active[l]),
      .restart       (lane_restart),
      .inputs        (lane_inputs),
      .input_select  (lane_input_select[l]),
      .nibble        (lane_nibble[l]),
      .load_coef     (lane_load_coef[l]),
      .load_exponent (lane_load_exponent[l]),
      .coef_data     (coef_data),
      .load_state    (lane_load_state[l]),
      .state_data    (state_read_data),
      .contribution  (lane_contribution[l]),
      .new_state     (lane_new_state[l])
    );
  end

  // Group sums
  logic [11:0][23:0] groups;

  fdlm_reduce #(
    .LANES (LANES)
  ) u_lane_sum (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .clear        (sum_clear),
    .restart      (beat && vin_restart_q),
    .add          (sum_add),
    .group        (sum_group),
    .add_next     (sum_add_next),
    .group_next   (sum_group_next),
    .finish       (sum_finish),
    .hold         (group_hold),
    .contribution (lane_contribution),
    .values       (groups)
  );

  // State banks
  fdlm_state u_state (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .swap          (state_swap),
    .read          (state_read),
    .read_other    (state_read_other),
    .read_address  (state_read_address),
    .write         (state_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .read_data     (state_read_data)
  );

  // Wave history
  logic        sample_valid;
  logic [1:0]  sample_mode;
  logic [20:0] newer;
  logic [20:0] older;

  fdlm_hist u_hist (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .win_valid     (win_valid_q),
    .win_mode      (win_mode_q),
    .win_step      (win_step_q),
    .win_data      (win_data_q),
    .arrive        (vin_valid_q),
    .beat          (beat),
    .beat_step     (vin_step_q),
    .beat_restart  (vin_restart_q),
    .delays        (delays),
    .delay_changed (delay_changed),
    .sample_valid  (sample_valid),
    .sample_mode   (sample_mode),
    .newer         (newer),
    .older         (older)
  );

  // Direct unit
  logic             current_valid;
  logic [2:0][23:0] current;
  logic             wave_valid;
  logic [1:0]       wave_mode;
  logic [20:0]      wave;

  fdlm_direct u_direct (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .beat           (beat),
    .beat_restart   (vin_restart_q),
    .vp             (vin_data_q),
    .constants      (constants),
    .groups         (groups),
    .fractions      (fractions),
    .sample_valid   (sample_valid),
    .sample_mode    (sample_mode),
    .newer          (newer),
    .older          (older),
    .shift          (credit),
    .constant_index (constant_index),
    .constant_free  (constant_free),
    .constant_value (constant_value),
    .lane_inputs    (lane_inputs),
    .vm_ready       (vm_ready),
    .im_ready       (im_ready),
    .vm_settled     (vm_settled),
    .im_settled     (im_settled),
    .current_valid  (current_valid),
    .current        (current),
    .wave_valid     (wave_valid),
    .wave_mode      (wave_mode),
    .wave           (wave),
    .done           (direct_done),
    .group_hold     (group_hold),
    .history_done   (history_done)
  );

  // Output port registers
  logic        vin_credit_q;
  logic        iout_valid_q;
  logic [71:0] iout_data_q;
  logic        wout_valid_q;
  logic [1:0]  wout_mode_q;
  logic [7:0]  wout_step_q;
  logic [20:0] wout_data_q;
  logic        cfg_ack_q;
  logic [31:0] cfg_rdata_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vin_credit_q <= 1'b0;
      iout_valid_q <= 1'b0;
      wout_valid_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      vin_credit_q <= credit;
      iout_valid_q <= current_valid;
      wout_valid_q <= wave_valid;
      cfg_ack_q <= reg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    if (current_valid) begin
      iout_data_q <= current;
    end
    if (wave_valid) begin
      wout_mode_q <= wave_mode;
      wout_step_q <= vin_step_q;
      wout_data_q <= wave;
    end
    if (reg_ack) begin
      cfg_rdata_q <= reg_rdata;
    end
  end

  assign vin_credit = vin_credit_q;
  assign iout_valid = iout_valid_q;
  assign iout_data = iout_data_q;
  assign wout_valid = wout_valid_q;
  assign wout_mode = wout_mode_q;
  assign wout_step = wout_step_q;
  assign wout_data = wout_data_q;
  assign cfg_ack = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;

endmodule
