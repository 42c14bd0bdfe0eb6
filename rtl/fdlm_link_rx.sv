// Solver link receive side

module fdlm_link_rx (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             vin_valid,
  output logic             vin_ready,
  input  logic [1:0]       vin_end,
  input  logic             vin_first,
  input  logic [71:0]      vin_data,
  input  logic [3:0]       pending_enable,
  input  logic [7:0]       pending_partner,
  output logic [7:0]       step,
  output logic [3:0]       active_enable,
  output logic [7:0]       active_partner,
  output logic             order_error,
  output logic             disabled_beat,
  input  logic [3:0]       credit_return,
  input  logic [3:0]       slot_busy,
  output logic             send,
  output logic [1:0]       send_end,
  output logic [3:0]       send_route,
  output logic [3:0]       part_valid,
  output logic [3:0][7:0]  part_step,
  output logic [3:0]       part_restart,
  output logic [3:0][71:0] part_data
);

  typedef struct packed {
    logic [1:0]  line_end;
    logic [7:0]  step;
    logic        restart;
    logic [3:0]  route;
    logic [71:0] data;
  } beat_t;

  // Pin register
  logic        pin_valid_q;
  logic [1:0]  pin_end_q;
  logic        pin_first_q;
  logic [71:0] pin_data_q;
  logic        ready_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= vin_valid && ready_q;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_end_q <= vin_end;
    pin_first_q <= vin_first;
    pin_data_q <= vin_data;
  end

  assign vin_ready = ready_q;

  // Step state
  logic [7:0] step_q;
  logic [3:0] active_enable_q;
  logic [7:0] active_partner_q;
  logic [3:0] restart_q;
  logic [1:0] last_end_q;
  logic       seen_q;

  // Apply the pending selections at a first beat
  logic [3:0] enable_now;
  logic [7:0] partner_now;
  logic       pin_active;

  assign enable_now = pin_first_q ? pending_enable : active_enable_q;
  assign partner_now = pin_first_q ? pending_partner : active_partner_q;
  assign pin_active = enable_now[pin_end_q];

  // Find the ends that the selections about to be applied restart
  logic [3:0] newly_enabled;
  logic [3:0] restart_cause;

  assign newly_enabled = pending_enable & ~active_enable_q;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      restart_cause[d] = newly_enabled[d]
                      || (pending_partner[2*d +: 2] != active_partner_q[2*d +: 2])
                      || newly_enabled[pending_partner[2*d +: 2]];
    end
  end

  // Route the beat's waves to the ends that its step selects
  logic [3:0] route;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      route[d] = enable_now[d] && (partner_now[2*d +: 2] == pin_end_q);
    end
  end

  // Label the beat with its step, restart flag and wave route
  beat_t pin_beat;

  always_comb begin
    pin_beat.line_end = pin_end_q;
    pin_beat.step = step_q + 8'(pin_first_q);
    pin_beat.restart = restart_q[pin_end_q] || (pin_first_q && restart_cause[pin_end_q]);
    pin_beat.route = route;
    pin_beat.data = pin_data_q;
  end

  // Advance the step state with every beat taken
  logic [3:0] restart_raised;
  logic [3:0] restart_carried;

  assign restart_raised = pin_first_q ? restart_cause : 4'd0;
  assign restart_carried = pin_active ? (4'd1 << pin_end_q) : 4'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      active_enable_q <= '0;
      active_partner_q <= '0;
      restart_q <= '0;
      last_end_q <= '0;
      seen_q <= 1'b0;
    end else if (pin_valid_q) begin
      step_q <= pin_beat.step;
      if (pin_first_q) begin
        active_enable_q <= pending_enable;
        active_partner_q <= pending_partner;
      end
      restart_q <= (restart_q | restart_raised) & ~restart_carried;
      last_end_q <= pin_end_q;
      seen_q <= 1'b1;
    end
  end

  assign step = step_q;
  assign active_enable = active_enable_q;
  assign active_partner = active_partner_q;

  // Flag beats out of end order and beats of inactive ends
  assign order_error = pin_valid_q && !pin_first_q && seen_q && (pin_end_q <= last_end_q);
  assign disabled_beat = pin_valid_q && !pin_active;

  // Input buffer, bypassed while empty
  beat_t      buffer_q [2];
  logic       write_pointer_q;
  logic       read_pointer_q;
  logic [1:0] count_q;
  logic       head_from_pin;
  logic       head_valid;
  beat_t      head;
  logic       go;
  logic       push;
  logic       pop;
  logic [1:0] count_next;
  logic       taken;

  assign head_from_pin = (count_q == 2'd0);
  assign head_valid = head_from_pin ? (pin_valid_q && pin_active) : 1'b1;
  assign head = head_from_pin ? pin_beat : buffer_q[read_pointer_q];

  // Send only with the partition's credit and a free output slot
  logic [3:0] credit_q;

  assign go = head_valid && credit_q[head.line_end] && !slot_busy[head.line_end];
  assign pop = go && !head_from_pin;
  assign push = pin_valid_q && pin_active && !(head_from_pin && go);
  assign count_next = count_q + 2'(push) - 2'(pop);

  always_ff @(posedge core_clk) begin
    if (push) begin
      buffer_q[write_pointer_q] <= pin_beat;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (push) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      count_q <= count_next;
    end
  end

  // Offer room only for a beat that can never overflow the buffer, counting
  // the beat in the pin register and the one that may be taken now.
  assign taken = vin_valid && ready_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next == 2'd0) || ((count_next == 2'd1) && !taken);
    end
  end

  // Hold one credit per partition
  logic [3:0] sent;

  assign sent = go ? (4'd1 << head.line_end) : 4'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 4'b1111;
    end else begin
      credit_q <= (credit_q & ~sent) | credit_return;
    end
  end

  assign send = go;
  assign send_end = head.line_end;
  assign send_route = head.route;

  // First stage towards the partitions
  logic [3:0]  send_valid_q;
  logic [7:0]  send_step_q;
  logic        send_restart_q;
  logic [71:0] send_data_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid_q <= '0;
    end else begin
      send_valid_q <= sent;
    end
  end

  always_ff @(posedge core_clk) begin
    send_step_q <= head.step;
    send_restart_q <= head.restart;
    send_data_q <= head.data;
  end

  // Second stage, one beside each partition. Each copy loads only its own
  // partition's beats, so that synthesis keeps the four apart.
  logic [3:0]       part_valid_q;
  logic [3:0][7:0]  part_step_q;
  logic [3:0]       part_restart_q;
  logic [3:0][71:0] part_data_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid_q <= '0;
    end else begin
      part_valid_q <= send_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (send_valid_q[p]) begin
        part_step_q[p] <= send_step_q;
        part_restart_q[p] <= send_restart_q;
        part_data_q[p] <= send_data_q;
      end
    end
  end

  assign part_valid = part_valid_q;
  assign part_step = part_step_q;
  assign part_restart = part_restart_q;
  assign part_data = part_data_q;

endmodule
