// Request and acknowledge crossings for APPLY, COMMAND and status sampling.
module dbc_config_cdc (
  input  logic        aclk,
  input  logic        aclk_reset_n,
  input  logic        aclk_sees_tclk_reset_n,
  input  logic        aclk_sees_pclk_reset_n,
  input  logic        tclk,
  input  logic        tclk_reset_n,
  input  logic        tclk_sees_aclk_reset_n,
  input  logic        pclk,
  input  logic        pclk_reset_n,
  input  logic        pclk_sees_aclk_reset_n,

  input  logic        apply_start,
  output logic        apply_busy,
  input  logic        capture_enable,
  input  logic        link_enable,
  input  logic        trigger_enable,
  input  logic [9:0]  watermark,
  input  logic [15:0] flush_interval,
  input  logic [7:0]  restart_interval,
  input  logic [27:0] lane_id,
  input  logic [31:0] usb_id,
  input  logic [9:0]  link_tick,

  input  logic        command_start,
  input  logic        command_rearm,
  input  logic        command_flush,
  input  logic        command_restart,
  output logic        command_busy,

  output logic        cfg_capture_enable,
  output logic        cfg_trigger_enable,
  output logic [9:0]  cfg_watermark,
  output logic [15:0] cfg_flush_interval,
  output logic [7:0]  cfg_restart_interval,
  output logic [27:0] cfg_lane_id,
  output logic        cmd_rearm,
  output logic        cmd_flush,
  output logic        cmd_restart,

  output logic        cfg_link_enable,
  output logic [31:0] cfg_usb_id,
  output logic [9:0]  cfg_link_tick,

  input  logic        sta_capturing,
  input  logic        sta_triggered,
  input  logic        sta_trigger_no_room,
  input  logic        sta_dap_busy,
  input  logic [10:0] sta_occupancy,
  input  logic [31:0] sta_frames,
  input  logic [31:0] sta_commands,

  input  logic        sta_link_u0,
  input  logic [3:0]  sta_ltssm_state,
  input  logic        sta_configured,
  input  logic [31:0] sta_in_packets,
  input  logic [15:0] sta_retries,
  input  logic [15:0] sta_recoveries,

  output logic        status_tclk_valid,
  output logic        status_capturing,
  output logic        status_triggered,
  output logic        status_trigger_no_room,
  output logic        status_dap_busy,
  output logic [10:0] status_occupancy,
  output logic [31:0] status_frames,
  output logic [31:0] status_commands,

  output logic        status_pclk_valid,
  output logic        status_link_u0,
  output logic [3:0]  status_ltssm_state,
  output logic        status_configured,
  output logic [31:0] status_in_packets,
  output logic [15:0] status_retries,
  output logic [15:0] status_recoveries
);

  logic apply_tclk_pending_q;
  logic apply_tclk_request_q;
  logic apply_tclk_done;
  logic apply_pclk_pending_q;
  logic apply_pclk_request_q;
  logic apply_pclk_done;
  logic apply_tclk_seen;
  logic apply_tclk_ack_q;
  logic apply_tclk_load;
  logic tclk_full_reset;
  logic apply_pclk_seen;
  logic apply_pclk_ack_q;
  logic apply_pclk_load;
  logic pclk_full_reset;
  logic command_request_q;
  logic command_rearm_q;
  logic command_flush_q;
  logic command_restart_q;
  logic command_done;
  logic command_seen;
  logic command_ack_q;
  logic command_event;
  logic tclk_sample_request_q;
  logic tclk_sample_seen;
  logic tclk_sample_ack_q;
  logic tclk_sample_done;
  logic pclk_sample_request_q;
  logic pclk_sample_seen;
  logic pclk_sample_ack_q;
  logic pclk_sample_done;

  // APPLY REQUESTS
  // A domain that aclk sees in reset counts as acknowledged, so no transfer
  // waits on that reset, and its apply stays pending until aclk sees it out
  // of reset. A domain that leaves a short reset before aclk has seen it may
  // load on the withdrawn request, and loads again on the next.
  // An aclk reset lets a request in flight finish, because the registers
  // behind it must stay stable until the shadows have loaded. A pending apply
  // is dropped only while its domain is in reset as well, which also settles
  // power-on.
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n && !aclk_sees_tclk_reset_n) begin
      apply_tclk_pending_q <= 1'b0;
    end else if (apply_start) begin
      apply_tclk_pending_q <= 1'b1;
    end else if (apply_tclk_request_q && apply_tclk_done) begin
      apply_tclk_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_sees_tclk_reset_n || apply_tclk_done) begin
      apply_tclk_request_q <= 1'b0;
    end else if (apply_start || apply_tclk_pending_q) begin
      apply_tclk_request_q <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_reset_n && !aclk_sees_pclk_reset_n) begin
      apply_pclk_pending_q <= 1'b0;
    end else if (apply_start) begin
      apply_pclk_pending_q <= 1'b1;
    end else if (apply_pclk_request_q && apply_pclk_done) begin
      apply_pclk_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_sees_pclk_reset_n || apply_pclk_done) begin
      apply_pclk_request_q <= 1'b0;
    end else if (apply_start || apply_pclk_pending_q) begin
      apply_pclk_request_q <= 1'b1;
    end
  end

  // An acknowledge can stay high through a reset whose clock stops
  assign apply_busy = apply_tclk_request_q || apply_pclk_request_q
                      || (apply_tclk_done && aclk_sees_tclk_reset_n)
                      || (apply_pclk_done && aclk_sees_pclk_reset_n);

  dbc_sync_cell apply_tclk_done_sync (
    .clock    (aclk),
    .clear    (1'b0),
    .data_in  (apply_tclk_ack_q),
    .data_out (apply_tclk_done)
  );

  dbc_sync_cell apply_pclk_done_sync (
    .clock    (aclk),
    .clear    (1'b0),
    .data_in  (apply_pclk_ack_q),
    .data_out (apply_pclk_done)
  );

  // TCLK SHADOWS
  // The shadows keep their values through a tclk reset alone, so capture
  // restarts with the applied configuration. While tclk and aclk are both in
  // reset the shadows copy the aclk registers, which then hold their reset
  // values.
  dbc_sync_cell apply_tclk_sync (
    .clock    (tclk),
    .clear    (1'b0),
    .data_in  (apply_tclk_request_q),
    .data_out (apply_tclk_seen)
  );

  always_ff @(posedge tclk) begin
    apply_tclk_ack_q <= tclk_reset_n && apply_tclk_seen;
  end

  assign apply_tclk_load = tclk_reset_n && apply_tclk_seen && !apply_tclk_ack_q;
  assign tclk_full_reset = !tclk_reset_n && !tclk_sees_aclk_reset_n;

  always_ff @(posedge tclk) begin
    if (apply_tclk_load || tclk_full_reset) begin
      cfg_capture_enable <= capture_enable;
      cfg_trigger_enable <= trigger_enable;
      cfg_watermark <= watermark;
      cfg_flush_interval <= flush_interval;
      cfg_restart_interval <= restart_interval;
      cfg_lane_id <= lane_id;
    end
  end

  // PCLK SHADOWS
  dbc_sync_cell apply_pclk_sync (
    .clock    (pclk),
    .clear    (1'b0),
    .data_in  (apply_pclk_request_q),
    .data_out (apply_pclk_seen)
  );

  always_ff @(posedge pclk) begin
    apply_pclk_ack_q <= pclk_reset_n && apply_pclk_seen;
  end

  assign apply_pclk_load = pclk_reset_n && apply_pclk_seen && !apply_pclk_ack_q;
  assign pclk_full_reset = !pclk_reset_n && !pclk_sees_aclk_reset_n;

  always_ff @(posedge pclk) begin
    if (apply_pclk_load || pclk_full_reset) begin
      cfg_link_enable <= link_enable;
      cfg_usb_id <= usb_id;
      cfg_link_tick <= link_tick;
    end
  end

  // COMMAND REQUEST
  // A command is dropped while aclk sees tclk in reset, and one in flight is
  // withdrawn, so no transfer waits on that reset.
  always_ff @(posedge aclk) begin
    if (!aclk_sees_tclk_reset_n) begin
      command_request_q <= 1'b0;
    end else if (command_start) begin
      command_request_q <= 1'b1;
    end else if (command_done) begin
      command_request_q <= 1'b0;
    end
  end

  // Held from the start until the request falls
  always_ff @(posedge aclk) begin
    if (command_start) begin
      command_rearm_q <= command_rearm;
      command_flush_q <= command_flush;
      command_restart_q <= command_restart;
    end
  end

  assign command_busy = command_request_q || (command_done && aclk_sees_tclk_reset_n);

  dbc_sync_cell command_done_sync (
    .clock    (aclk),
    .clear    (1'b0),
    .data_in  (command_ack_q),
    .data_out (command_done)
  );

  // TCLK COMMAND PULSES

  dbc_sync_cell command_sync (
    .clock    (tclk),
    .clear    (1'b0),
    .data_in  (command_request_q),
    .data_out (command_seen)
  );

  always_ff @(posedge tclk) begin
    command_ack_q <= tclk_reset_n && command_seen;
  end

  assign command_event = tclk_reset_n && command_seen && !command_ack_q;

  always_ff @(posedge tclk) begin
    cmd_rearm <= command_event && command_rearm_q;
    cmd_flush <= command_event && command_flush_q;
    cmd_restart <= command_event && command_restart_q;
  end

  // TCLK STATUS SAMPLE

  always_ff @(posedge aclk) begin
    tclk_sample_request_q <= aclk_reset_n && !tclk_sample_done;
  end

  dbc_sync_cell tclk_sample_sync (
    .clock    (tclk),
    .clear    (1'b0),
    .data_in  (tclk_sample_request_q),
    .data_out (tclk_sample_seen)
  );

  always_ff @(posedge tclk) begin
    tclk_sample_ack_q <= tclk_reset_n && tclk_sample_seen;
  end

  always_ff @(posedge tclk) begin
    if (tclk_reset_n && tclk_sample_seen && !tclk_sample_ack_q) begin
      status_capturing <= sta_capturing;
      status_triggered <= sta_triggered;
      status_trigger_no_room <= sta_trigger_no_room;
      status_dap_busy <= sta_dap_busy;
      status_occupancy <= sta_occupancy;
      status_frames <= sta_frames;
      status_commands <= sta_commands;
    end
  end

  dbc_sync_cell tclk_sample_done_sync (
    .clock    (aclk),
    .clear    (1'b0),
    .data_in  (tclk_sample_ack_q),
    .data_out (tclk_sample_done)
  );

  // The sample is stable from the acknowledge until the request falls
  assign status_tclk_valid = tclk_sample_request_q && tclk_sample_done;

  // PCLK STATUS SAMPLE

  always_ff @(posedge aclk) begin
    pclk_sample_request_q <= aclk_reset_n && !pclk_sample_done;
  end

  dbc_sync_cell pclk_sample_sync (
    .clock    (pclk),
    .clear    (1'b0),
    .data_in  (pclk_sample_request_q),
    .data_out (pclk_sample_seen)
  );

  always_ff @(posedge pclk) begin
    pclk_sample_ack_q <= pclk_reset_n && pclk_sample_seen;
  end

  always_ff @(posedge pclk) begin
    if (pclk_reset_n && pclk_sample_seen && !pclk_sample_ack_q) begin
      status_link_u0 <= sta_link_u0;
      status_ltssm_state <= sta_ltssm_state;
      status_configured <= sta_configured;
      status_in_packets <= sta_in_packets;
      status_retries <= sta_retries;
      status_recoveries <= sta_recoveries;
    end
  end

  dbc_sync_cell pclk_sample_done_sync (
    .clock    (aclk),
    .clear    (1'b0),
    .data_in  (pclk_sample_ack_q),
    .data_out (pclk_sample_done)
  );

  assign status_pclk_valid = pclk_sample_request_q && pclk_sample_done;

endmodule
