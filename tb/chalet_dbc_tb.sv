`timescale 1ns/1ps

module chalet_dbc_tb;

  import tb_trace_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] APPLY = 12'h00C;
  localparam logic [11:0] WATERMARK = 12'h010;
  localparam logic [11:0] FLUSH_INTERVAL = 12'h014;
  localparam logic [11:0] RESTART_INTERVAL = 12'h018;
  localparam logic [11:0] LANE_ID = 12'h01C;
  localparam logic [11:0] USB_ID = 12'h020;
  localparam logic [11:0] LINK_TICK = 12'h024;
  localparam logic [11:0] STATUS = 12'h040;
  localparam logic [11:0] OCCUPANCY = 12'h044;
  localparam logic [11:0] FRAMES = 12'h048;
  localparam logic [11:0] IN_PACKETS = 12'h04C;
  localparam logic [11:0] LINK_ERRORS = 12'h050;
  localparam logic [11:0] COMMANDS = 12'h054;

  localparam logic [31:0] CAPTURE_ENABLE = 32'h1;
  localparam logic [31:0] LINK_ENABLE = 32'h2;
  localparam logic [31:0] TRIGGER_ENABLE = 32'h4;
  localparam logic [31:0] REARM = 32'h1;
  localparam logic [31:0] FLUSH = 32'h2;
  localparam logic [31:0] RESTART = 32'h4;

  localparam logic [31:0] BENCH_LANE_ID = 32'h24232221;
  localparam logic [15:0] BENCH_VENDOR = 16'h1209;
  localparam logic [15:0] BENCH_PRODUCT = 16'hC0DE;
  localparam int TRAINING_LINK_TICK = 20;
  localparam int TRACE_LINK_TICK = 100;     // PENDING_HP needs a tick of 100 or more with trace
  localparam int WITHHOLD_LINK_TICK = 1000; // CREDIT_HP above the credit withholding windows
  localparam int RECOVERY_IDLE_TICKS = 2000; // tRecoveryIdleTimeout, 2 ms at the reset tick

  // CLOCKS
  real tclk_period = 0.8888;
  localparam real PCLK_PERIOD = 3.2;
  localparam real ACLK_PERIOD = 5.0;
  localparam real SCLK_PERIOD = 10.0;

  logic tclk = 0;
  logic pclk = 0;
  logic aclk = 0;
  logic sclk = 0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", tclk_period));
  end

  initial begin
    #(0.001 * $urandom_range(1000) * tclk_period);
    forever #(tclk_period / 2.0) tclk = ~tclk;
  end

  initial begin
    #(0.001 * $urandom_range(1000) * PCLK_PERIOD);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #(0.001 * $urandom_range(1000) * ACLK_PERIOD);
    forever #(ACLK_PERIOD / 2.0) aclk = ~aclk;
  end

  initial begin
    #(0.001 * $urandom_range(1000) * SCLK_PERIOD);
    forever #(SCLK_PERIOD / 2.0) sclk = ~sclk;
  end

  // RESETS AND TEST PINS
  logic tclk_reset_n = 0;
  logic pclk_reset_n = 0;
  logic aclk_reset_n = 0;
  logic test_mode = 0;
  logic scan_enable = 0;
  logic [23:0] scan_in = 0;
  logic [23:0] scan_out;

  // ATB
  logic [63:0] atdata [LANES];
  logic [2:0] atbytes [LANES];
  logic [6:0] atid [LANES];
  logic atvalid [LANES];
  logic atready [LANES];
  logic afvalid [LANES];
  logic afready [LANES];
  logic syncreq [LANES];

  // CTI AND DAP
  logic cti_trigger = 0;
  logic cti_trigger_ack;
  logic [63:0] dap_data;
  logic dap_last;
  logic dap_valid;
  logic dap_ready;

  // PIPE
  logic [31:0] pipe_tx_data;
  logic pipe_tx_data_valid;
  logic pipe_tx_start_block;
  logic [3:0] pipe_tx_sync_header;
  logic pipe_tx_elec_idle;
  logic pipe_tx_detect_rx;
  logic [1:0] pipe_power_down;
  logic [31:0] pipe_rx_data;
  logic pipe_rx_data_valid;
  logic pipe_rx_start_block;
  logic [3:0] pipe_rx_sync_header;
  logic pipe_rx_valid;
  logic [2:0] pipe_rx_status;
  logic pipe_rx_elec_idle;
  logic pipe_phy_status;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // DESIGN
  chalet_dbc dut (
    .tclk                (tclk),
    .pclk                (pclk),
    .aclk                (aclk),
    .sclk                (sclk),
    .tclk_reset_n        (tclk_reset_n),
    .pclk_reset_n        (pclk_reset_n),
    .aclk_reset_n        (aclk_reset_n),
    .test_mode           (test_mode),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .atb0_atdata         (atdata[0]),
    .atb0_atbytes        (atbytes[0]),
    .atb0_atid           (atid[0]),
    .atb0_atvalid        (atvalid[0]),
    .atb0_atready        (atready[0]),
    .atb0_afvalid        (afvalid[0]),
    .atb0_afready        (afready[0]),
    .atb0_syncreq        (syncreq[0]),
    .atb1_atdata         (atdata[1]),
    .atb1_atbytes        (atbytes[1]),
    .atb1_atid           (atid[1]),
    .atb1_atvalid        (atvalid[1]),
    .atb1_atready        (atready[1]),
    .atb1_afvalid        (afvalid[1]),
    .atb1_afready        (afready[1]),
    .atb1_syncreq        (syncreq[1]),
    .atb2_atdata         (atdata[2]),
    .atb2_atbytes        (atbytes[2]),
    .atb2_atid           (atid[2]),
    .atb2_atvalid        (atvalid[2]),
    .atb2_atready        (atready[2]),
    .atb2_afvalid        (afvalid[2]),
    .atb2_afready        (afready[2]),
    .atb2_syncreq        (syncreq[2]),
    .atb3_atdata         (atdata[3]),
    .atb3_atbytes        (atbytes[3]),
    .atb3_atid           (atid[3]),
    .atb3_atvalid        (atvalid[3]),
    .atb3_atready        (atready[3]),
    .atb3_afvalid        (afvalid[3]),
    .atb3_afready        (afready[3]),
    .atb3_syncreq        (syncreq[3]),
    .cti_trigger         (cti_trigger),
    .cti_trigger_ack     (cti_trigger_ack),
    .dap_data            (dap_data),
    .dap_last            (dap_last),
    .dap_valid           (dap_valid),
    .dap_ready           (dap_ready),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_data_valid  (pipe_tx_data_valid),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_elec_idle   (pipe_tx_elec_idle),
    .pipe_tx_detect_rx   (pipe_tx_detect_rx),
    .pipe_power_down     (pipe_power_down),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_data_valid  (pipe_rx_data_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_sync_header (pipe_rx_sync_header),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_status      (pipe_rx_status),
    .pipe_rx_elec_idle   (pipe_rx_elec_idle),
    .pipe_phy_status     (pipe_phy_status),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  usb_host_phy host (
    .pclk                (pclk),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_data_valid  (pipe_tx_data_valid),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_elec_idle   (pipe_tx_elec_idle),
    .pipe_tx_detect_rx   (pipe_tx_detect_rx),
    .pipe_power_down     (pipe_power_down),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_data_valid  (pipe_rx_data_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_sync_header (pipe_rx_sync_header),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_status      (pipe_rx_status),
    .pipe_rx_elec_idle   (pipe_rx_elec_idle),
    .pipe_phy_status     (pipe_phy_status)
  );

  // SOURCES AND SINKS
  for (genvar l = 0; l < LANES; l++) begin : lane
    tb_atb_master #(.LANE(l)) master (
      .tclk    (tclk),
      .atdata  (atdata[l]),
      .atbytes (atbytes[l]),
      .atid    (atid[l]),
      .atvalid (atvalid[l]),
      .atready (atready[l]),
      .afvalid (afvalid[l]),
      .afready (afready[l]),
      .syncreq (syncreq[l])
    );
  end

  tb_dap_sink dap (
    .tclk      (tclk),
    .dap_data  (dap_data),
    .dap_last  (dap_last),
    .dap_valid (dap_valid),
    .dap_ready (dap_ready)
  );

  // BENCH STATE
  string test_name = "workload";
  bit open_watch;
  int errors;
  longint tclk_cycle;
  bit capture_open;
  longint drop_after = NEVER;
  int dropped_beats;
  int syncreq_pulses [LANES];
  bit syncreq_last [LANES];

  trace_decoder decoder;
  trace_decoder late_decoder;
  int payload_index;
  int late_after_packets = -1;

  function automatic void error(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR %s: %s", test_name, text);
  endfunction

  function automatic int all_errors();
    int count;
    count = errors + decoder.total_errors() + dap.errors + host.errors;
    if (late_decoder != null)
      count += late_decoder.total_errors();
    count += lane[0].master.errors + lane[1].master.errors + lane[2].master.errors + lane[3].master.errors;
    return count;
  endfunction

  task automatic finish();
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("errors: bench %0d, decoder %0d, dap %0d, host %0d", errors, decoder.total_errors(),
               dap.errors, host.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  real watchdog_us = 400.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    error($sformatf("watchdog after %0.0f us", watchdog_us));
    finish();
  end

  // ACCEPTED BEATS
  always @(posedge tclk) begin
    tclk_cycle <= tclk_cycle + 1;
    for (int l = 0; l < LANES; l++) begin
      if (!tclk_reset_n && atready[l])
        error($sformatf("atb%0d_atready high in reset", l));
      if (atvalid[l] && atready[l]) begin
        beat_t b;
        b.atid = atid[l];
        b.atbytes = atbytes[l];
        b.data = valid_bytes(atdata[l], atbytes[l]);
        b.cycle = tclk_cycle;
        if (!capture_open || reserved_id(b.atid) || tclk_cycle > drop_after) begin
          dropped_beats++;
        end
        else begin
          decoder.lanes[l].expect_beat(b);
          if (late_decoder != null)
            late_decoder.lanes[l].expect_beat(b);
        end
      end
      if (syncreq[l] && !syncreq_last[l])
        syncreq_pulses[l]++;
      // A REARM a cycle off the trigger mark opens two segments back to back,
      // and the REARM trials count those cycles themselves.
      if (syncreq[l] && syncreq_last[l] && tclk_reset_n && !open_watch)
        error($sformatf("syncreq on lane %0d high for more than one cycle", l));
      syncreq_last[l] <= syncreq[l];
    end
    if (!tclk_reset_n && dap_valid)
      error("dap_valid high in reset");
  end

  // HOST PAYLOAD
  initial begin
    decoder = new("host", 0);
    forever begin
      @(posedge pclk);
      while (host.in_payload.size() >= payload_index + 16) begin
        frame_t bytes;
        for (int k = 0; k < 16; k++)
          bytes[k] = 8'(host.in_payload[payload_index + k]);
        payload_index += 16;

        // The late decoder copies the expected beats before the host decoder
        // takes this frame's, since it may sync on this very frame.
        if (late_decoder == null && late_after_packets >= 0 && host.in_packets >= late_after_packets)
          start_late_decoder();
        decoder.frame(bytes);
        if (late_decoder != null)
          late_decoder.frame(bytes);
      end
    end
  end

  function automatic void start_late_decoder();
    late_decoder = new("late", 1);
    for (int l = 0; l < LANES; l++) begin
      late_decoder.lane_id[l] = decoder.lane_id[l];
      late_decoder.lanes[l].expected = decoder.lanes[l].expected;
    end
  endfunction

  function automatic void set_lane_ids(logic [31:0] value);
    for (int l = 0; l < LANES; l++)
      decoder.lane_id[l] = value[8 * l +: 7];
  endfunction

  // APB MASTER
  int apb_waits;
  int apb_limit = 2000;  // aclk cycles of wait states before an access is given up
  string apb_rule = "";  // the rule that a wait beyond apb_limit breaks

  // A single engine drives the bus, so the tasks that use it stay small.
  bit apb_go;
  int apb_state;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result;
  bit apb_result_error;
  event apb_finished;

  always @(posedge aclk) begin
    case (apb_state)
      0: begin
        if (apb_go) begin
          apb_go = 0;
          apb_psel <= 1;
          apb_penable <= 0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_data;
          apb_state = 1;
        end
      end
      1: begin
        apb_penable <= 1;
        apb_waits = 0;
        apb_state = 2;
      end
      default: begin
        if (apb_pready || apb_waits >= apb_limit) begin
          if (!apb_pready)
            error($sformatf("APB access to %03h not complete within %0d aclk cycles%s", apb_request_address, apb_limit,
                            apb_rule));
          apb_result = apb_prdata;
          apb_result_error = apb_pslverr;
          apb_psel <= 0;
          apb_penable <= 0;
          apb_state = 0;
          -> apb_finished;
        end
        else begin
          apb_waits++;
        end
      end
    endcase
  end

  // With at_once the setup phase starts now rather than at the next edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, input bit at_once = 0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    if (at_once) begin
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      apb_state = 1;
    end
    else begin
      apb_go = 1;
    end
    @(apb_finished);
    rdata = apb_result;
    slverr = apb_result_error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1, address, value, rdata, slverr);
    if (slverr)
      error($sformatf("PSLVERR on write to %03h", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    bit slverr;
    apb_access(0, address, 0, value, slverr);
    if (slverr)
      error($sformatf("PSLVERR on read of %03h", address));
  endtask

  task automatic apply();
    logic [31:0] value;
    apb_write(APPLY, 1);
    for (int i = 0; i < 200; i++) begin
      apb_read(APPLY, value);
      if (!value[0])
        return;
    end
    error("APPLY stays busy");
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int reads, string what);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      apb_read(STATUS, status);
      if ((status & mask) == value)
        return;
    end
    error($sformatf("STATUS %08h never shows %s", status, what));
  endtask

  task automatic command(logic [31:0] bits);
    apb_write(COMMAND, bits);
  endtask

  // TRAFFIC
  task automatic traffic(int mode, int density = 50, int reserved_share = 0);
    lane[0].master.mode = mode;
    lane[1].master.mode = mode;
    lane[2].master.mode = mode;
    lane[3].master.mode = mode;
    lane[0].master.density = density;
    lane[1].master.density = density;
    lane[2].master.density = density;
    lane[3].master.density = density;
    lane[0].master.reserved_share = reserved_share;
    lane[1].master.reserved_share = reserved_share;
    lane[2].master.reserved_share = reserved_share;
    lane[3].master.reserved_share = reserved_share;
  endtask

  // Returns once no port holds a beat.
  task automatic traffic_stop();
    traffic(0);
    for (int i = 0; i < 10000; i++) begin
      @(posedge tclk);
      if (!atvalid[0] && !atvalid[1] && !atvalid[2] && !atvalid[3])
        return;
    end
    error("a port never takes its last beat");
  endtask

  task automatic tclk_cycles(int count);
    repeat (count) @(posedge tclk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  // CROSS TRIGGER
  // cti_trigger changes just after a clock edge, so that the design
  // samples it at the next edge.
  localparam real DRIVE_DELAY = 0.05;
  bit trigger_effective = 1;
  longint trigger_edge = -1;
  longint ack_edge = -1;
  int trigger_count;

  always @(posedge tclk) begin
    if (cti_trigger && !cti_trigger_ack && trigger_edge < 0) begin
      trigger_edge = tclk_cycle;
      if (trigger_effective) begin
        drop_after = tclk_cycle;
        decoder.trigger_cycle.push_back(tclk_cycle);
      end
    end
    if (trigger_edge >= 0 && cti_trigger_ack && ack_edge < 0)
      ack_edge = tclk_cycle - 1;
  end

  task automatic trigger(output int latency);
    trigger_edge = -1;
    ack_edge = -1;
    @(posedge tclk);
    #(DRIVE_DELAY);
    cti_trigger = 1;
    for (int i = 0; i < 200 && ack_edge < 0; i++)
      @(posedge tclk);
    latency = ack_edge < 0 ? 999 : int'(ack_edge - trigger_edge);
    trigger_count++;
    if (latency > 12)
      error($sformatf("cti_trigger_ack rises %0d cycles after the trigger edge", latency));
    tclk_cycles($urandom_range(8));
    @(posedge tclk);
    #(DRIVE_DELAY);
    cti_trigger = 0;
    for (int i = 0; i < 20; i++) begin
      @(posedge tclk);
      if (!cti_trigger_ack)
        return;
    end
    error("cti_trigger_ack stays high after cti_trigger falls");
  endtask

  // BRING-UP
  task automatic reset_all();
    tclk_reset_n = 0;
    pclk_reset_n = 0;
    aclk_reset_n = 0;
    tclk_cycles(10);
    pclk_cycles(4);
    #(0.001 * $urandom_range(1000) * tclk_period) tclk_reset_n = 1;
    #(0.001 * $urandom_range(1000) * PCLK_PERIOD) pclk_reset_n = 1;
    #(0.001 * $urandom_range(1000) * ACLK_PERIOD) aclk_reset_n = 1;
    pclk_cycles(4);
  endtask

  task automatic configure(logic [31:0] control, int restart_interval = 64, int flush_interval = 0,
                           int watermark = 960);
    apb_write(LINK_TICK, TRAINING_LINK_TICK);
    host.link_tick = TRAINING_LINK_TICK;
    apb_write(LANE_ID, BENCH_LANE_ID);
    set_lane_ids(BENCH_LANE_ID);
    apb_write(USB_ID, {BENCH_PRODUCT, BENCH_VENDOR});
    apb_write(RESTART_INTERVAL, restart_interval);
    apb_write(FLUSH_INTERVAL, flush_interval);
    apb_write(WATERMARK, watermark);
    apb_write(CONTROL, control);
    apply();
  endtask

  // Trains at the short tick, then lengthens it before any packet flows.
  task automatic link_up(int grant = 4);
    host.wait_u0(40000);
    apb_write(LINK_TICK, TRACE_LINK_TICK);
    apply();
    host.link_tick = TRACE_LINK_TICK;
    host.enumerate(BENCH_VENDOR, BENCH_PRODUCT);
    wait_status(32'h108, 32'h108, 400, "LINK_U0 and CONFIGURED");
    host.in_grant = grant;
  endtask

  task automatic start(logic [31:0] control = CAPTURE_ENABLE | LINK_ENABLE | TRIGGER_ENABLE,
                       int restart_interval = 64, int flush_interval = 0, int watermark = 960);
    reset_all();
    configure(control, restart_interval, flush_interval, watermark);
    if (control & LINK_ENABLE)
      link_up();
    if (control & CAPTURE_ENABLE) begin
      wait_status(32'h1, 32'h1, 100, "CAPTURING");
      capture_open = 1;
    end
  endtask

  // Flushes and waits until every kept beat has decoded.
  task automatic drain(real timeout_us = 100.0, bit flush = 1);
    realtime limit;
    if (flush)
      command(FLUSH);
    limit = $realtime + timeout_us * 1000.0;
    while ($realtime < limit) begin
      int left;
      pclk_cycles(64);
      left = 0;
      for (int l = 0; l < LANES; l++)
        left += decoder.lanes[l].expected.size();
      if (left == 0)
        break;
    end
    pclk_cycles(600);
  endtask

  task automatic final_checks();
    decoder.final_check();
    if (late_decoder != null)
      late_decoder.final_check();
  endtask

  function automatic void report_lanes();
    for (int l = 0; l < LANES; l++)
      $display("lane %0d: %0d beats decoded, %0d segments, %0d frames and %0d beats skipped, resync at cycle %0d",
               l, decoder.lanes[l].decoded, decoder.lanes[l].segments, decoder.lanes[l].skipped_frames,
               decoder.lanes[l].skipped_beats, decoder.lanes[l].resync_cycle);
  endfunction

  function automatic int decoded_total();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      count += decoder.lanes[l].decoded;
    return count;
  endfunction

  // Every lane opens a segment in the packet. Frames that the lane held in
  // flight at the reset, eight at most, may come before its restart frame.
  function automatic void check_restart_frames(usb_host_pkg::usb_packet packet, string what);
    int earlier [LANES];
    bit opened [LANES];
    for (int f = 0; f + 16 <= packet.data.size(); f += 16)
      for (int l = 0; l < LANES; l++)
        if (packet.data[f][7:1] == decoder.lane_id[l] && !opened[l]) begin
          if (packet.data[f + 1][7])
            opened[l] = 1;
          else
            earlier[l]++;
        end
    $display("%s: %0d, %0d, %0d and %0d frames before the restart frames", what, earlier[0], earlier[1], earlier[2],
             earlier[3]);
    for (int l = 0; l < LANES; l++) begin
      if (!opened[l])
        error($sformatf("%s: lane %0d opens no segment", what, l));
      else if (earlier[l] > 8)
        error($sformatf("%s: %0d frames of lane %0d before its restart frame", what, earlier[l], l));
    end
  endfunction

  // RUNS
  // One initial block a run keeps each run in its own coroutine.
  function automatic bit selected(string name);
    string wanted;
    if (!$value$plusargs("test=%s", wanted))
      wanted = "workload";
    test_name = wanted;
    return wanted == name;
  endfunction

  initial if (selected("workload")) begin run_workload(); finish(); end
  initial if (selected("saturate")) begin run_saturate(); finish(); end
  initial if (selected("trigger")) begin run_trigger(); finish(); end
  initial if (selected("lanes")) begin run_lanes(); finish(); end
  initial if (selected("flush")) begin run_flush(); finish(); end
  initial if (selected("watermark")) begin run_watermark(); finish(); end
  initial if (selected("reset_tclk")) begin run_reset_tclk(); finish(); end
  initial if (selected("reset_pclk")) begin run_reset_pclk(); finish(); end
  initial if (selected("reset_aclk")) begin run_reset_aclk(); finish(); end
  initial if (selected("out_commands")) begin run_out_commands(); finish(); end
  initial if (selected("link_errors")) begin run_link_errors(); finish(); end
  initial if (selected("registers")) begin run_registers(); finish(); end

  initial begin
    string runs [12];
    bit known;
    runs = '{"workload", "saturate", "trigger", "lanes", "flush", "watermark", "reset_tclk", "reset_pclk",
             "reset_aclk", "out_commands", "link_errors", "registers"};
    known = 0;
    foreach (runs[i])
      if (selected(runs[i]))
        known = 1;
    if (!known) begin
      error($sformatf("unknown test %s", test_name));
      finish();
    end
  end

  // WORKLOAD
  task automatic run_workload();
    real bits;
    logic [31:0] occupancy;
    logic [31:0] lowest;
    logic [31:0] packets;
    bit measuring;
    watchdog_us = 200.0;
    start();
    traffic(1, 70, 2);

    for (int i = 0; i < 400; i++) begin
      apb_read(OCCUPANCY, occupancy);
      if (occupancy >= 256)
        break;
    end
    if (occupancy < 256)
      error($sformatf("buffer holds only %0d rows before the window", occupancy));

    // The window counts only while the buffer never runs empty.
    lowest = occupancy;
    measuring = 1;
    fork
      begin
        host.measure(4000, bits);
        measuring = 0;
      end
      while (measuring) begin
        apb_read(OCCUPANCY, occupancy);
        if (occupancy < lowest)
          lowest = occupancy;
      end
    join
    $display("window of 4000 pclk cycles, lowest occupancy %0d rows", lowest);
    if (lowest == 0)
      error("the buffer ran empty in the measurement window");
    $display("FIGURE payload_bits_per_pclk %0.2f", bits);
    back_to_back_dps(4100);

    traffic_stop();
    drain();
    final_checks();
    tclk_cycles(100);
    apb_read(IN_PACKETS, packets);
    if (packets != host.in_packets)
      error($sformatf("IN_PACKETS %0d, host counted %0d", packets, host.in_packets));
    $display("decoded %0d beats, dropped %0d, %0d IN packets", decoded_total(), dropped_beats, host.in_packets);
  endtask

  // A 1,024-byte DP spans up to 68 data blocks, so SKP ordered sets fall
  // due inside it and wait for its DPPEND, two at most. The run lasts until
  // the device has sent the given number of data blocks.
  task automatic back_to_back_dps(int blocks);
    int first_packet;
    int first_block;
    int first_skp;
    int spacing;
    int widest;
    int shorter;
    int count;
    host.skp_owed_peak = 0;
    first_packet = host.in_log.size();
    first_block = host.data_blocks_received;
    first_skp = host.skp_received;
    for (int i = 0; i < 6 * blocks && host.data_blocks_received - first_block < blocks; i++)
      pclk_cycles(1);

    widest = 0;
    shorter = 0;
    count = host.in_log.size() - first_packet;
    for (int p = first_packet; p < host.in_log.size(); p++) begin
      if (host.in_log[p].length() != 1024)
        shorter++;
      if (p > first_packet) begin
        spacing = host.in_log[p].received_cycle - host.in_log[p - 1].received_cycle;
        if (spacing > widest)
          widest = spacing;
      end
    end
    $display("%0d data blocks: %0d SKP ordered sets, %0d IN DPs (%0d shorter than 1,024 bytes) at most %0d pclk cycles apart, at most %0d SKP owed",
             host.data_blocks_received - first_block, host.skp_received - first_skp, count, shorter, widest,
             host.skp_owed_peak);
    if (host.data_blocks_received - first_block < blocks)
      error($sformatf("only %0d data blocks in %0d pclk cycles", host.data_blocks_received - first_block, 6 * blocks));
    if (shorter != 0 || count < blocks / 70)
      error($sformatf("%0d IN DPs, %0d shorter than 1,024 bytes, in %0d data blocks", count, shorter, blocks));
    if (host.skp_owed_peak != 2)
      error($sformatf("at most %0d SKP ordered sets owed at once in the run, expected 2", host.skp_owed_peak));
  endtask

  // SATURATE
  task automatic run_saturate();
    int accepted;
    watchdog_us = 200.0;
    start();
    traffic(2);
    tclk_cycles(200);
    $display("first 200 cycles: %0d, %0d, %0d and %0d beats accepted", lane[0].master.sent, lane[1].master.sent,
             lane[2].master.sent, lane[3].master.sent);
    tclk_cycles(1800);
    traffic_stop();
    drain(150.0);
    final_checks();
    accepted = lane[0].master.sent + lane[1].master.sent + lane[2].master.sent + lane[3].master.sent;
    $display("2000 cycles of unique full beats, %0d accepted, %0d decoded", accepted, decoded_total());
    if (decoded_total() != accepted || accepted == 0)
      error("accepted beats do not all decode");
  endtask

  // TRIGGER
  task automatic wait_trigger_frames(int count);
    for (int i = 0; i < 2000 && decoder.trigger_frames < count; i++)
      pclk_cycles(20);
    if (decoder.trigger_frames < count)
      error($sformatf("trigger frame %0d never arrives", count));
  endtask

  task automatic rearm();
    command(REARM);
    wait_status(32'h2, 32'h0, 100, "TRIGGERED clear");
    drop_after = NEVER;
  endtask

  // REARM AGAINST THE TRIGGER EDGE
  // Every open of a segment raises syncreq for a cycle, so a REARM that
  // reaches tclk in the cycle of the trigger mark leaves one syncreq cycle on
  // each lane, and one a cycle or more off leaves two.
  longint open_cycles [LANES][$];

  always @(posedge tclk)
    if (open_watch)
      for (int l = 0; l < LANES; l++)
        if (syncreq[l])
          open_cycles[l].push_back(tclk_cycle);

  // The trigger rises offset tclk cycles after the setup phase of the REARM
  // write. Returns the STATUS flags and the cycles from the trigger's open to
  // the REARM's, negative when the REARM came first. The ports stay idle
  // until STATUS is read, so that syncreq shows the two opens alone and no
  // beat is accepted while the bench cannot tell whether it is kept.
  task automatic rearm_trial(int offset, output logic [1:0] flags, output int lead);
    int latency;
    int frames;
    int gap;
    logic [31:0] status;
    frames = decoder.trigger_frames;
    for (int l = 0; l < LANES; l++)
      open_cycles[l].delete();
    open_watch = 1;
    fork
      command(REARM);
      begin
        wait (apb_psel && !apb_penable && apb_paddr == COMMAND);
        tclk_cycles(offset);
        trigger(latency);
      end
    join
    tclk_cycles(20);
    apb_read(STATUS, status);
    apb_read(STATUS, status);
    open_watch = 0;
    flags = status[1:0];
    wait_trigger_frames(frames + 1);

    gap = -1;
    if (open_cycles[0].size() == 1)
      gap = 0;
    else if (open_cycles[0].size() == 2)
      gap = int'(open_cycles[0][1] - open_cycles[0][0]);
    for (int l = 1; l < LANES; l++)
      if (open_cycles[l] != open_cycles[0])
        error($sformatf("offset %0d: lanes 0 and %0d open segments in different cycles", offset, l));
    if (gap < 0)
      error($sformatf("offset %0d: %0d syncreq cycles for a REARM and a trigger", offset, open_cycles[0].size()));
    lead = flags[1] ? -gap : gap;

    // beats after the trigger, kept or dropped as STATUS says
    case (flags)
      2'b01: begin
        int missing;
        drop_after = NEVER;
        traffic(2);
        tclk_cycles(300);
        traffic_stop();
        drain(20.0);
        missing = 0;
        for (int l = 0; l < LANES; l++) begin
          missing += decoder.lanes[l].expected.size();
          decoder.lanes[l].expected.delete();
        end
        if (missing > 0)
          error($sformatf("offset %0d: STATUS reads CAPTURING and not TRIGGERED, yet %0d beats accepted after the trigger never decode",
                          offset, missing));
      end
      2'b10: begin
        int previous;
        previous = dropped_beats;
        traffic(2);
        tclk_cycles(100);
        traffic_stop();
        if (dropped_beats == previous)
          error($sformatf("offset %0d: no beat offered while TRIGGERED", offset));
        rearm();
      end
      default: error($sformatf("offset %0d: STATUS reads CAPTURING %0d and TRIGGERED %0d after the trigger", offset,
                               flags[0], flags[1]));
    endcase
  endtask

  task automatic run_trigger();
    int latency;
    int previous;
    int lead;
    int aim;
    int tries;
    int capturing;
    logic [1:0] flags;
    int hits [$];
    watchdog_us = 400.0;
    start();

    // light traffic, partial frames
    traffic(1, 4);
    tclk_cycles(700);
    trigger(latency);
    $display("light trigger: acknowledge %0d cycles after the trigger edge", latency);
    tclk_cycles(60);
    traffic_stop();
    wait_status(32'h2, 32'h2, 50, "TRIGGERED");
    previous = dropped_beats;
    wait_trigger_frames(1);

    // saturated lanes
    rearm();
    traffic(2);
    tclk_cycles(400);
    trigger(latency);
    $display("saturated trigger: acknowledge %0d cycles after the trigger edge", latency);
    tclk_cycles(60);
    traffic_stop();
    wait_trigger_frames(2);
    $display("beats dropped after the trigger edges: %0d", dropped_beats);
    if (dropped_beats == previous)
      error("no beat was offered after the saturated trigger edge");

    // trigger disabled: acknowledged, nothing stops
    rearm();
    apb_write(CONTROL, CAPTURE_ENABLE | LINK_ENABLE);
    apply();
    trigger_effective = 0;
    traffic(1, 30);
    tclk_cycles(300);
    trigger(latency);
    tclk_cycles(300);
    traffic_stop();
    drain();
    final_checks();
    if (decoder.trigger_frames != 2)
      error($sformatf("%0d trigger frames, expected 2", decoder.trigger_frames));

    // REARM swept across the trigger edge
    apb_write(CONTROL, CAPTURE_ENABLE | LINK_ENABLE | TRIGGER_ENABLE);
    apply();
    trigger_effective = 1;
    for (int offset = 0; offset < 48; offset++) begin
      rearm_trial(offset, flags, lead);
      if (flags == 2'b01)
        capturing++;
      if (flags == 2'b01 && lead == 0)
        hits.push_back(offset);
      aim = offset + lead;
    end

    // The crossing delay of the REARM moves by a cycle with the phase of aclk
    // against tclk, so the sweep can step over the trigger mark. Each retry
    // takes the offset at which the trial before it would have hit.
    for (tries = 0; tries < 16 && hits.size() == 0; tries++) begin
      rearm_trial(aim, flags, lead);
      if (flags == 2'b01 && lead == 0)
        hits.push_back(aim);
      aim += lead;
    end
    $display("REARM against the trigger: CAPTURING after %0d of the 48 offsets, %0d retries, REARM in the cycle of the trigger mark at offsets %s",
             capturing, tries, decimals(hits));
    if (hits.size() == 0)
      error("no trial brings the REARM to tclk in the cycle of the trigger mark");
    drain();
    final_checks();
  endtask

  // LANES
  task automatic compare_frames(string path, int first);
    logic [127:0] expected [1024];
    int count;
    for (int i = 0; i < 1024; i++)
      expected[i] = '1;
    $readmemh(path, expected);
    count = 0;
    while (count < 1024 && expected[count] !== '1)
      count++;
    if (decoder.lanes[0].frame_log.size() - first != count)
      error($sformatf("%s: %0d frames, the model gives %0d", path, decoder.lanes[0].frame_log.size() - first, count));
    for (int i = 0; i < count && first + i < decoder.lanes[0].frame_log.size(); i++) begin
      logic [127:0] row;
      for (int k = 0; k < 16; k++)
        row[8 * k +: 8] = decoder.lanes[0].frame_log[first + i][k];
      if (row !== expected[i]) begin
        error($sformatf("%s: frame %0d is %032h, the model gives %032h", path, i, row, expected[i]));
        break;
      end
    end
  endtask

  // The flush after the beats opens a segment that reads next_interval.
  task automatic send_vector(string name, int next_interval);
    int first;
    int packets;
    logic [7:0] lengths [64];
    int count;
    first = decoder.lanes[0].frame_log.size();
    packets = host.in_packets;
    lane[0].master.load({"tests/cases/", name, "_beats.hex"});
    lane[0].master.mode = 3;
    for (int i = 0; i < 20000 && lane[0].master.vector_next < lane[0].master.vector_count; i++)
      tclk_cycles(1);
    traffic_stop();
    apb_write(RESTART_INTERVAL, next_interval);
    apply();
    drain();
    compare_frames({"tests/cases/", name, "_frames.hex"}, first);
    for (int i = 0; i < 64; i++)
      lengths[i] = '1;
    $readmemh({"tests/cases/", name, "_packets.hex"}, lengths);
    count = 0;
    while (count < 64 && lengths[count] !== '1)
      count++;
    if (host.in_packets - packets != count)
      error($sformatf("%s: %0d IN packets, the model gives %0d", name, host.in_packets - packets, count));
    $display("%s vector: %0d beats, %0d frames, %0d IN packets", name, lane[0].master.vector_count,
             decoder.lanes[0].frame_log.size() - first, host.in_packets - packets);
  endtask

  task automatic run_lanes();
    int first [LANES];
    watchdog_us = 250.0;
    start(CAPTURE_ENABLE | LINK_ENABLE | TRIGGER_ENABLE, 8);
    decoder.lanes[0].record_frames = 1;

    // one lane against the model
    send_vector("lane", 0);
    send_vector("corner", 4);

    // forced segment starts every four frames
    for (int l = 0; l < LANES; l++)
      first[l] = decoder.lanes[l].segment_frames.size();
    traffic(1, 60, 5);
    tclk_cycles(1500);
    traffic_stop();
    apb_write(RESTART_INTERVAL, 16);
    apply();
    drain();
    for (int l = 0; l < LANES; l++) begin
      int count;
      count = decoder.lanes[l].segment_frames.size();
      for (int s = first[l]; s < count - 1; s++)
        if (decoder.lanes[l].segment_frames[s] != 4)
          error($sformatf("lane %0d segment of %0d frames at RESTART_INTERVAL 4", l,
                          decoder.lanes[l].segment_frames[s]));
      if (count - first[l] < 5)
        error($sformatf("lane %0d opened only %0d segments", l, count - first[l]));
    end

    // a decoder that starts after 50 IN packets
    late_after_packets = host.in_packets + 50;
    traffic(1, 80);
    for (int i = 0; i < 2000 && host.in_packets < late_after_packets + 4; i++)
      pclk_cycles(50);
    traffic_stop();
    drain(150.0);
    final_checks();
    if (late_decoder == null)
      error("the late decoder never started");
    else
      $display("late decoder: %0d frames skipped, %0d beats decoded", late_decoder.lanes[0].skipped_frames,
               late_decoder.lanes[0].decoded);
  endtask

  // FLUSH
  task automatic run_flush();
    int requests [LANES];
    longint flush_cycle;
    int missing;
    longint pulse_cycles [$];
    watchdog_us = 150.0;
    start();
    traffic(1, 10);
    tclk_cycles(400);

    requests[0] = lane[0].master.flush_requests;
    requests[1] = lane[1].master.flush_requests;
    requests[2] = lane[2].master.flush_requests;
    requests[3] = lane[3].master.flush_requests;
    flush_cycle = tclk_cycle;
    command(FLUSH);
    tclk_cycles(200);
    if (lane[0].master.flush_requests != requests[0] + 1 || lane[1].master.flush_requests != requests[1] + 1
        || lane[2].master.flush_requests != requests[2] + 1 || lane[3].master.flush_requests != requests[3] + 1)
      error("FLUSH does not raise afvalid exactly once on every port");

    // the flush alone delivers everything before it
    for (int i = 0; i < 400; i++) begin
      missing = 0;
      for (int l = 0; l < LANES; l++)
        missing += decoder.lanes[l].missing_before(flush_cycle);
      if (missing == 0)
        break;
      pclk_cycles(20);
    end
    if (missing > 0)
      error($sformatf("%0d beats accepted before FLUSH have not arrived", missing));
    if (decoder.lanes[0].ended_segments + decoder.lanes[1].ended_segments
        + decoder.lanes[2].ended_segments + decoder.lanes[3].ended_segments == 0)
      error("no flushed frame carries an end mark");

    // timed flush every 1,024 cycles
    apb_write(FLUSH_INTERVAL, 1);
    apply();
    tclk_cycles(400);
    traffic_stop();
    flush_cycle = tclk_cycle;
    for (int i = 0; i < 600; i++) begin
      missing = 0;
      for (int l = 0; l < LANES; l++)
        missing += decoder.lanes[l].missing_before(flush_cycle);
      if (missing == 0)
        break;
      pclk_cycles(20);
    end
    if (missing > 0)
      error($sformatf("%0d beats not delivered by the timed flush", missing));
    else
      $display("timed flush delivered every beat %0d tclk cycles after the last one", tclk_cycle - flush_cycle);

    // Each timed flush opens a segment on every lane, so syncreq marks the interval.
    apb_write(FLUSH_INTERVAL, 2);
    apply();
    for (int i = 0; i < 5 * 2048 && pulse_cycles.size() < 4; i++) begin
      @(posedge tclk);
      if (syncreq[0]) begin
        pulse_cycles.push_back(tclk_cycle);
        if (!syncreq[1] || !syncreq[2] || !syncreq[3])
          error("a timed flush opens a segment on lane 0 only");
      end
    end
    if (pulse_cycles.size() < 4)
      error($sformatf("%0d timed flushes in %0d cycles at FLUSH_INTERVAL 2", pulse_cycles.size(), 5 * 2048));
    else
      for (int i = 2; i < 4; i++)
        if (pulse_cycles[i] - pulse_cycles[i - 1] != 2048)
          error($sformatf("timed flushes %0d cycles apart at FLUSH_INTERVAL 2, expected 2048",
                          pulse_cycles[i] - pulse_cycles[i - 1]));
    $display("timed flushes at FLUSH_INTERVAL 2: %p", pulse_cycles);
    apb_write(FLUSH_INTERVAL, 0);
    apply();
    drain();
    final_checks();
  endtask

  // WATERMARK
  localparam int WATERMARK_LIMIT = 987;

  task automatic run_watermark();
    logic [31:0] occupancy;
    int accepted;
    int still;
    watchdog_us = 250.0;
    start(CAPTURE_ENABLE | LINK_ENABLE | TRIGGER_ENABLE, 64, 0, WATERMARK_LIMIT);
    host.in_grant = 0;
    traffic(2);

    still = 0;
    for (int i = 0; i < 20000 && still < 300; i++) begin
      @(posedge tclk);
      if (atready[0] || atready[1] || atready[2] || atready[3])
        still = 0;
      else
        still++;
    end
    if (still < 300)
      error("atready never stays low with the credits withheld");
    apb_read(OCCUPANCY, occupancy);
    $display("credits withheld: atready low, OCCUPANCY %0d rows", occupancy);
    if (occupancy < WATERMARK_LIMIT || occupancy > 1024)
      error($sformatf("OCCUPANCY %0d with the lanes stopped at WATERMARK %0d", occupancy, WATERMARK_LIMIT));

    accepted = lane[0].master.sent + lane[1].master.sent + lane[2].master.sent + lane[3].master.sent;
    tclk_cycles(500);
    if (lane[0].master.sent + lane[1].master.sent + lane[2].master.sent + lane[3].master.sent != accepted)
      error("beats accepted above the watermark");

    ack_of_four();
    traffic_stop();
    drain(200.0);
    final_checks();
    apb_read(OCCUPANCY, occupancy);
    if (occupancy != 0)
      error($sformatf("OCCUPANCY %0d after the drain", occupancy));
  endtask

  // RESET OF ONE DOMAIN
  // Settings that must outlive a reset of tclk or pclk alone
  localparam int HELD_WATERMARK = 300;
  localparam int HELD_RESTART_INTERVAL = 5;
  localparam real HELD_RESET_NS = 3100.0;   // status reads 1 and 3 us into it
  localparam logic [15:0] HELD_PRODUCT = 16'hC0DF;

  // A short packet can find four packets of 1,024 bytes ahead of it, 277
  // pclk cycles each on the wire. The rest of the bound covers the FLUSH
  // crossing, the lane flush, the drain's 12-cycle delay and 128 cycles for a
  // slot of rows (about 60 pclk cycles together), and the ERDY, grant and DPH
  // headers with their link commands.
  localparam int PACKET_BOUND = 4 * 277 + 400;

  task automatic wait_packets(int count, int limit, string what, output int waited);
    waited = 0;
    while (host.in_log.size() < count && waited < limit) begin
      @(posedge pclk);
      waited++;
    end
    if (host.in_log.size() < count)
      error($sformatf("%s: %0d IN packets at pclk cycle %0d, %0d expected within %0d cycles", what,
                      host.in_log.size(), host.cycle, count, limit));
  endtask

  // Light trace closed by FLUSH goes out as one short slot.
  task automatic short_packet(string what, bit wait_for_it = 1);
    int count;
    int waited;
    count = host.in_log.size() + 1;
    traffic(1, 4);
    tclk_cycles(300);
    traffic_stop();
    command(FLUSH);
    if (wait_for_it)
      wait_packets(count, PACKET_BOUND, what, waited);
  endtask

  // ACK OF FOUR PACKETS
  // The host takes four DPs on a grant of 4 with every slot full and answers
  // them with one ACK and NumP 4. All four slots then hold acknowledged
  // packets, so the grant finds no full slot. It must get NRDY, then ERDY
  // once tclk has refilled the next slot, and the data goes on in order.
  task automatic ack_of_four();
    int logged;
    int first;
    int nrdys;
    int erdys;
    int nrdy_after;
    int erdy_after;
    int waited;
    logged = host.in_log.size();
    host.in_ack_batch = 4;
    host.in_grant = 4;
    wait_packets(logged + 4, PACKET_BOUND, "four IN packets before the ACK of four", waited);
    if (host.in_log.size() < logged + 4)
      return;
    first = host.in_log[logged].dp_number();
    for (int i = 0; i < 4; i++)
      if (host.in_log[logged + i].end_of_burst())
        error($sformatf("IN packet %0d carries EOB with every slot full", host.in_log[logged + i].dp_number()));

    nrdys = host.in_nrdys;
    erdys = host.in_erdys;
    nrdy_after = -1;
    erdy_after = -1;
    waited = 0;
    while (host.in_log.size() < logged + 5 && waited < PACKET_BOUND) begin
      @(posedge pclk);
      waited++;
      if (nrdy_after < 0 && host.in_nrdys != nrdys)
        nrdy_after = waited;
      if (erdy_after < 0 && host.in_erdys != erdys)
        erdy_after = waited;
    end
    $display("ACK of IN packets %0d to %0d with NumP 4: %s, %s, packet %0d after %0d pclk cycles", first,
             (first + 3) % 32, nrdy_after < 0 ? "no NRDY" : $sformatf("NRDY after %0d", nrdy_after),
             erdy_after < 0 ? "no ERDY" : $sformatf("ERDY after %0d", erdy_after), (first + 4) % 32, waited);
    if (host.in_log.size() < logged + 5) begin
      error($sformatf("no IN packet within %0d pclk cycles of the ACK of four", PACKET_BOUND));
      return;
    end
    if (host.in_nrdys - nrdys != 1)
      error($sformatf("%0d NRDY between the ACK of four and the next IN packet, expected 1", host.in_nrdys - nrdys));
    if (host.in_erdys - erdys != 1)
      error($sformatf("%0d ERDY between the ACK of four and the next IN packet, expected 1", host.in_erdys - erdys));
  endtask

  task automatic send_command(int length, ref logic [63:0] sent [$]);
    int response;
    logic [63:0] words [$];
    for (int attempt = 0; attempt < 8; attempt++) begin
      out_packet(length, length, response, words);
      if (response != 1)
        break;
      tclk_cycles(500);
    end
    if (response != 0)
      error($sformatf("%0d-byte OUT packet answered %0d", length, response));
    else
      sent = {sent, words};
  endtask

  task automatic wait_dap_words(int count);
    for (int i = 0; i < 4000 && dap.words.size() < count; i++)
      tclk_cycles(5);
    tclk_cycles(300);
  endtask

  function automatic void check_dap_words(int base, logic [63:0] sent [$], string what);
    if (dap.words.size() != base + sent.size()) begin
      error($sformatf("%s: %0d words on the DAP stream at cycle %0d, %0d sent", what, dap.words.size() - base,
                      tclk_cycle, sent.size()));
      return;
    end
    foreach (sent[w])
      if (dap.words[base + w] !== sent[w]) begin
        error($sformatf("%s: DAP word %0d is %016h, sent %016h", what, w, dap.words[base + w], sent[w]));
        return;
      end
  endfunction

  // Slots 1 and 2 are sent and held for retry by the host and slot 3 is full
  // when tclk or pclk alone is reset. tclk then fills slots 0 to 3 with the
  // packets A to D, which must reach the host whole and in order. The
  // watermark, restart interval, lane IDs and USB identifiers applied before
  // the reset must still act after it, and the command buffer must not send
  // an old word again.
  task automatic realign(bit pclk_side);
    string side;
    string names [4];
    logic [63:0] sent [$];
    int base_words;
    int logged;
    int ahead;
    int waited;
    int lost [LANES];
    int skipped [LANES];
    int segment_base [LANES];
    int lane0_frames;
    logic [31:0] occupancy;
    int still;
    side = pclk_side ? "pclk" : "tclk";
    names = '{"A", "B", "C", "D"};

    // settings applied before the reset
    apb_write(WATERMARK, HELD_WATERMARK);
    apb_write(RESTART_INTERVAL, HELD_RESTART_INTERVAL);
    apb_write(LANE_ID, BENCH_LANE_ID);
    apb_write(USB_ID, {HELD_PRODUCT, BENCH_VENDOR});
    apply();

    // 20 command words through the DAP stream
    base_words = dap.words.size();
    send_command(64, sent);
    send_command(96, sent);
    wait_dap_words(base_words + 20);
    check_dap_words(base_words, sent, $sformatf("commands before the %s reset", side));

    // slot 1 is the next to send
    host.in_grant = 4;
    for (int i = 0; i < 4 && host.in_expected % 4 != 1; i++)
      short_packet("aligning packet");
    tclk_cycles(300);

    // slots 1 and 2 sent and held, slot 3 full
    host.in_grant = 0;
    for (int slot = 1; slot <= 3; slot++) begin
      short_packet("", 0);
      tclk_cycles(400);
    end
    host.in_withhold = 1;
    host.in_withheld = 0;
    host.in_grant = 2;
    for (int i = 0; i < 3000 && host.in_withheld < 2; i++)
      pclk_cycles(1);
    pclk_cycles(600);
    if (host.in_withheld != 2)
      error($sformatf("%0d IN packets sent on a grant of 2 with slots 1, 2 and 3 full", host.in_withheld));
    logged = host.in_log.size();
    ahead = pclk_side ? 0 : 3;
    for (int l = 0; l < LANES; l++) begin
      lost[l] = pclk_side ? decoder.lanes[l].expected.size() : 0;
      skipped[l] = decoder.lanes[l].skipped_beats;
    end
    lane0_frames = decoder.lanes[0].frames;
    $display("%s reset with IN packets %0d and %0d held and the next slot full", side, host.in_expected,
             host.in_expected + 1);

    // reset of one domain
    if (pclk_side) begin
      @(posedge pclk);
      #(0.3 * PCLK_PERIOD);
      pclk_reset_n = 0;
      decoder.desync(NEVER);
      host.in_withhold = 0;
      pclk_cycles(8);
      #(0.3 * PCLK_PERIOD);
      pclk_reset_n = 1;
    end
    else begin
      @(posedge tclk);
      #(0.3 * tclk_period);
      tclk_reset_n = 0;
      decoder.desync(NEVER);
      tclk_cycles(10);
      #(0.3 * tclk_period);
      tclk_reset_n = 1;
    end
    for (int l = 0; l < LANES; l++) begin
      decoder.lanes[l].boundary = tclk_cycle + 1;
      segment_base[l] = decoder.lanes[l].segment_frames.size();
    end
    host.in_grant = 4;

    // The pclk side trains on its applied LINK_TICK with no APPLY after the
    // reset, and the descriptors must carry the applied USB_ID.
    if (pclk_side) begin
      host.wait_u0(80000);
      host.enumerate(BENCH_VENDOR, HELD_PRODUCT);
      wait_status(32'h108, 32'h108, 400, "LINK_U0 and CONFIGURED after the pclk reset");
    end
    else begin
      host.release_in();
    end

    // A to D, A with no later trace behind it
    for (int p = 0; p < 4; p++) begin
      short_packet("", 0);
      wait_packets(logged + ahead + p + 1, PACKET_BOUND, $sformatf("packet %s after the %s reset", names[p], side),
                   waited);
      if (p == 0)
        $display("packet A reaches the host %0d pclk cycles after its FLUSH (bound %0d)", waited, PACKET_BOUND);
    end
    pclk_cycles(600);
    if (host.in_log.size() != logged + ahead + 4)
      error($sformatf("%0d IN packets after the %s reset, expected %0d", host.in_log.size() - logged, side,
                      ahead + 4));
    for (int i = 0; i < ahead + 4 && logged + i < host.in_log.size(); i++) begin
      usb_host_pkg::usb_packet packet;
      string name;
      int slot;
      packet = host.in_log[logged + i];
      name = i < ahead ? $sformatf("held slot %0d", i + 1) : names[i - ahead];
      slot = i < ahead ? i + 1 : i - ahead;
      $display("after the %s reset: IN packet %0d, %0d bytes, %s", side, packet.dp_number(), packet.length(), name);
      if (packet.dp_number() % 4 != slot)
        error($sformatf("%s arrives as IN packet %0d, which is not from slot %0d", name, packet.dp_number(), slot));
      if (pclk_side && packet.dp_number() != 5'(i))
        error($sformatf("%s is IN packet %0d after the pclk reset, expected %0d", name, packet.dp_number(), i));
    end

    // no old command word again, and the next command whole
    tclk_cycles(1000);
    check_dap_words(base_words, sent, $sformatf("after the %s reset", side));
    send_command(40, sent);
    wait_dap_words(base_words + 25);
    check_dap_words(base_words, sent, $sformatf("command after the %s reset", side));
    if (dap.packet_words.size() == 0 || dap.packet_words[dap.packet_words.size() - 1] != 5)
      error($sformatf("command after the %s reset does not arrive as one packet of 5 words", side));

    // restart interval kept
    traffic(1, 30);
    tclk_cycles(2000);
    traffic_stop();
    drain();
    final_checks();
    for (int l = 0; l < LANES; l++) begin
      int full;
      full = 0;
      for (int i = segment_base[l]; i < decoder.lanes[l].segment_frames.size(); i++) begin
        if (decoder.lanes[l].segment_frames[i] > HELD_RESTART_INTERVAL)
          error($sformatf("lane %0d: segment of %0d frames after the %s reset at RESTART_INTERVAL %0d", l,
                          decoder.lanes[l].segment_frames[i], side, HELD_RESTART_INTERVAL));
        if (decoder.lanes[l].segment_frames[i] == HELD_RESTART_INTERVAL)
          full++;
      end
      if (full == 0)
        error($sformatf("lane %0d: no segment of exactly %0d frames after the %s reset", l, HELD_RESTART_INTERVAL,
                        side));
      if (decoder.lanes[l].skipped_beats - skipped[l] != lost[l])
        error($sformatf("lane %0d: %0d beats lost at the %s reset, expected %0d", l,
                        decoder.lanes[l].skipped_beats - skipped[l], side, lost[l]));
    end
    if (decoder.lanes[0].frames == lane0_frames)
      error($sformatf("no lane 0 frame with ID %02h after the %s reset", BENCH_LANE_ID[6:0], side));

    // watermark kept
    host.in_grant = 0;
    traffic(2);
    still = 0;
    for (int i = 0; i < 20000 && still < 300; i++) begin
      @(posedge tclk);
      if (atready[0] || atready[1] || atready[2] || atready[3])
        still = 0;
      else
        still++;
    end
    if (still < 300)
      error($sformatf("atready never stays low with the credits withheld after the %s reset", side));
    apb_read(OCCUPANCY, occupancy);
    $display("after the %s reset, credits withheld: OCCUPANCY %0d rows at WATERMARK %0d", side, occupancy,
             HELD_WATERMARK);
    if (occupancy < HELD_WATERMARK || occupancy > HELD_WATERMARK + 37)
      error($sformatf("OCCUPANCY %0d after the %s reset, expected %0d to %0d", occupancy, side, HELD_WATERMARK,
                      HELD_WATERMARK + 37));
    host.in_grant = 4;
    traffic_stop();
    drain(200.0);
    final_checks();
  endtask

  // Host pclk cycles from the last word of an IN grant on pipe_rx to the
  // endpoint taking its slot, found by simulation with the link idle.
  localparam int GRANT_TO_TAKE = 5;

  // The tclk shadows keep CAPTURE_ENABLE, so capture resumes as the reset
  // ends and the first beat accepted after it must decode.
  task automatic run_reset_tclk();
    int wait_cycles;
    logic [31:0] status;
    longint handed_cycle;
    longint release_cycle;
    int lost [LANES];
    int skipped [LANES];
    int packets;
    int grant_cycle;
    int missing;
    watchdog_us = 500.0;
    start();
    traffic(1, 60);
    for (int i = 0; i < 4000 && host.in_packets < 3; i++)
      pclk_cycles(10);
    pclk_cycles($urandom_range(200));

    // pulse while the link sends a DP from a slot
    @(posedge tclk);
    #(0.3 * tclk_period);
    tclk_reset_n = 0;
    decoder.desync(NEVER);
    $display("tclk_reset_n pulsed in IN packet %0d", host.in_packets);
    tclk_cycles(4 + $urandom_range(6));
    #(0.3 * tclk_period);
    tclk_reset_n = 1;
    for (int l = 0; l < LANES; l++)
      decoder.lanes[l].boundary = tclk_cycle + 1;

    // first beat after the reset
    wait_cycles = 0;
    while (!(atvalid[0] && atready[0]) && wait_cycles < 100) begin
      @(posedge tclk);
      wait_cycles++;
    end
    $display("first beat accepted %0d cycles after tclk_reset_n rises", wait_cycles);
    if (wait_cycles >= 100)
      error("atready stays low after the tclk reset");
    apb_read(STATUS, status);
    apb_read(STATUS, status);
    if (!status[0])
      error($sformatf("STATUS %08h: not capturing after the tclk reset", status));

    tclk_cycles(1500);
    traffic_stop();
    drain();
    report_lanes();
    final_checks();
    for (int l = 0; l < LANES; l++)
      if (decoder.lanes[l].loss_mode)
        error($sformatf("lane %0d never decodes again after the tclk reset", l));

    // two short slots handed over and a third partly written, all held back by the host
    host.in_grant = 0;
    for (int slot = 0; slot < 2; slot++) begin
      traffic(1, 4);
      tclk_cycles(300);
      traffic_stop();
      handed_cycle = tclk_cycle;
      command(FLUSH);
      tclk_cycles(300);
    end
    traffic(1, 3);
    tclk_cycles(300);
    traffic_stop();
    for (int l = 0; l < LANES; l++) begin
      lost[l] = 0;
      foreach (decoder.lanes[l].expected[i])
        if (decoder.lanes[l].expected[i].cycle > handed_cycle)
          lost[l]++;
    end

    // tclk reset from just before the grant's slot is taken until just after
    packets = host.in_packets;
    grant_cycle = host.in_grant_cycle;
    host.in_grant = 4;
    for (int i = 0; i < 2000 && host.in_grant_cycle == grant_cycle; i++)
      pclk_cycles(1);
    if (host.in_grant_cycle == grant_cycle)
      error("the host never grants the held slots");
    grant_cycle = host.in_grant_cycle;
    do
      @(negedge pclk);
    while (host.cycle < grant_cycle + GRANT_TO_TAKE - 2);
    #(0.25 * PCLK_PERIOD);
    tclk_reset_n = 0;
    $display("tclk_reset_n falls %0.1f pclk cycles after the grant, IN packet %0d", GRANT_TO_TAKE - 1.25,
             host.in_packets);
    tclk_cycles(10);
    #(0.3 * tclk_period);
    tclk_reset_n = 1;
    release_cycle = tclk_cycle;

    // the handed-over slots arrive whole and in order before any new trace
    for (int i = 0; i < 300; i++) begin
      missing = 0;
      for (int l = 0; l < LANES; l++)
        missing += decoder.lanes[l].missing_before(handed_cycle);
      if (missing == 0)
        break;
      pclk_cycles(20);
    end
    $display("%0d IN packets after the grant, %0d beats of the handed-over slots missing", host.in_packets - packets,
             missing);
    if (missing > 0)
      error($sformatf("%0d beats of the slots handed over before the tclk reset never arrive", missing));

    // the partly written slot is written again from its start
    decoder.desync(NEVER);
    for (int l = 0; l < LANES; l++) begin
      decoder.lanes[l].boundary = release_cycle + 1;
      skipped[l] = decoder.lanes[l].skipped_beats;
    end
    traffic(1, 30);
    tclk_cycles(1500);
    traffic_stop();
    drain();
    report_lanes();
    final_checks();
    for (int l = 0; l < LANES; l++) begin
      if (decoder.lanes[l].skipped_beats - skipped[l] != lost[l])
        error($sformatf("lane %0d: %0d beats lost at the tclk reset, %0d accepted after the last handover",
                        l, decoder.lanes[l].skipped_beats - skipped[l], lost[l]));
      if (decoder.lanes[l].loss_mode)
        error($sformatf("lane %0d never decodes again after the second tclk reset", l));
    end

    held_tclk_reset();
    realign(0);
  endtask

  // The buffer is emptied by a tclk reset, so OCCUPANCY must read 0 while
  // tclk is held in reset, whatever it held before.
  task automatic held_tclk_reset();
    realtime fall;
    logic [31:0] occupancy;
    host.in_grant = 0;
    traffic(2);
    for (int i = 0; i < 400; i++) begin
      apb_read(OCCUPANCY, occupancy);
      if (occupancy >= 700)
        break;
    end
    traffic_stop();
    apb_read(OCCUPANCY, occupancy);
    $display("%0t: tclk_reset_n held low with OCCUPANCY %0d rows", $time, occupancy);
    if (occupancy < 700)
      error($sformatf("OCCUPANCY only %0d rows with the host reading no trace", occupancy));

    @(posedge tclk);
    #(0.3 * tclk_period);
    tclk_reset_n = 0;
    fall = $realtime;
    decoder.desync(NEVER);
    for (int us = 1; us <= 3; us += 2) begin
      #(fall + 1000.0 * us - 30.0 - $realtime);
      apb_read(OCCUPANCY, occupancy);
      $display("OCCUPANCY %0d %0d us into the tclk reset", occupancy, us);
      if (occupancy != 0)
        error($sformatf("OCCUPANCY %0d %0d us into a tclk reset, expected the reset value 0 of an empty buffer",
                        occupancy, us));
    end
    #(fall + HELD_RESET_NS - $realtime);
    tclk_reset_n = 1;
    for (int l = 0; l < LANES; l++)
      decoder.lanes[l].boundary = tclk_cycle + 1;

    host.in_grant = 4;
    traffic(1, 40);
    tclk_cycles(1500);
    traffic_stop();
    drain();
    final_checks();
    for (int l = 0; l < LANES; l++)
      if (decoder.lanes[l].loss_mode)
        error($sformatf("lane %0d never decodes again after the held tclk reset", l));
  endtask

  // A domain held in reset reads its reset values, here SS.Disabled with the
  // link not in U0 and not configured.
  task automatic held_pclk_reset();
    realtime fall;
    logic [31:0] status;
    $display("%0t: pclk_reset_n held low with the link in U0 and configured", $time);
    @(posedge pclk);
    #(0.3 * PCLK_PERIOD);
    pclk_reset_n = 0;
    fall = $realtime;
    for (int us = 1; us <= 3; us += 2) begin
      #(fall + 1000.0 * us - 30.0 - $realtime);
      apb_read(STATUS, status);
      $display("STATUS %08h %0d us into the pclk reset", status, us);
      if (status[3] || status[8] || status[7:4] != 4'd0)
        error($sformatf("STATUS %08h %0d us into a pclk reset: LINK_U0 %0d, CONFIGURED %0d, LTSSM state %0d, expected the reset values (SS.Disabled, 0)",
                        status, us, status[3], status[8], status[7:4]));
    end
    #(fall + HELD_RESET_NS - $realtime);
    pclk_reset_n = 1;
    host.wait_u0(80000);
  endtask

  // Resets of 15 to 17 ns from U0 at fixed phases of pclk, with the PHY
  // taking 6, 4 and 2 cycles for every pipe_phy_status. At 6 cycles the P3
  // status of the reset can arrive after a reset this short has ended. The
  // first receiver detection must still wait for the P2 status and find the
  // receiver, so the link reaches Polling without the 12 ms between tries.
  task automatic short_pclk_resets();
    int delays [3];
    real lengths [3];
    real phases [5];
    int tries;
    int waited;
    int bound;
    delays = '{6, 4, 2};
    lengths = '{15.0, 16.0, 17.0};
    phases = '{0.05, 0.25, 0.45, 0.65, 0.85};
    bound = 6 * host.link_tick + 40;
    foreach (delays[d])
      foreach (lengths[l])
        foreach (phases[p]) begin
          host.wait_u0(40000);
          host.power_status_delay = delays[d];
          host.detect_status_delay = delays[d];
          host.rule_case = $sformatf("pclk_reset_n low for %0.1f ns at %0.2f of a pclk cycle with every pipe_phy_status %0d cycles late, after which the first receiver detection must wait for the P2 pipe_phy_status",
                                     lengths[l], phases[p], delays[d]);
          tries = host.detect_tries;
          @(posedge pclk);
          #(phases[p] * PCLK_PERIOD);
          pclk_reset_n = 0;
          #(lengths[l]);
          pclk_reset_n = 1;
          waited = 0;
          while (host.is_down() && waited < 3 * bound) begin
            pclk_cycles(1);
            waited++;
          end
          if (host.detect_tries - tries != 1 || waited > bound)
            error($sformatf("%s: %0d receiver detections, Polling after %0d pclk cycles, expected one detection and Polling within %0d",
                            host.rule_case, host.detect_tries - tries, waited, bound));
          host.rule_case = "";
        end
    host.power_status_delay = 4;
    host.detect_status_delay = 8;
    host.wait_u0(40000);
  endtask

  task automatic run_reset_pclk();
    byte data [$];
    int response;
    logic [63:0] expected [$];
    logic [31:0] occupancy;
    int erdys;
    int nrdys;
    int logged;
    int grant_cycle;
    watchdog_us = 1200.0;
    start();

    // resets with the link trained at the short tick
    apb_write(LINK_TICK, TRAINING_LINK_TICK);
    apply();
    host.link_tick = TRAINING_LINK_TICK;
    held_pclk_reset();
    short_pclk_resets();
    link_up();
    traffic(1, 20);
    tclk_cycles(500);

    // command packet held in mid packet by dap_ready
    for (int i = 0; i < 64; i++)
      data.push_back(byte'($urandom()));
    for (int w = 0; w < 8; w++)
      expected.push_back({data[8 * w + 7], data[8 * w + 6], data[8 * w + 5], data[8 * w + 4],
                          data[8 * w + 3], data[8 * w + 2], data[8 * w + 1], data[8 * w]});
    dap.hold_after_words = 3;
    host.send_out(data, 64, response);
    if (response != 0)
      error($sformatf("OUT packet answered %0d", response));
    for (int i = 0; i < 2000 && !dap.hold; i++)
      tclk_cycles(1);
    if (!dap.hold)
      error("the command never reaches dap_data");
    tclk_cycles(20);

    @(posedge pclk);
    #(0.3 * PCLK_PERIOD);
    pclk_reset_n = 0;
    decoder.desync(NEVER);

    // The synchronizer clears at once, so the PIPE shows reset before the next pclk edge.
    #(0.1 * PCLK_PERIOD);
    if (pipe_tx_data_valid !== 0 || pipe_tx_start_block !== 0 || pipe_tx_detect_rx !== 0 || pipe_tx_elec_idle !== 1
        || pipe_power_down !== 3)
      error($sformatf("PIPE not in reset within the first pclk cycle: data_valid %b start %b detect %b idle %b P%0d",
                      pipe_tx_data_valid, pipe_tx_start_block, pipe_tx_detect_rx, pipe_tx_elec_idle, pipe_power_down));
    pclk_cycles(6 + $urandom_range(6));
    #(0.3 * PCLK_PERIOD);
    pclk_reset_n = 1;
    for (int l = 0; l < LANES; l++)
      decoder.lanes[l].boundary = tclk_cycle + 16;
    tclk_cycles(50);
    dap.hold = 0;
    tclk_cycles(200);
    if (dap.words.size() != 8 || dap.packet_words.size() != 1 || dap.packet_words[0] != 8)
      error($sformatf("DAP got %0d words in %0d packets, expected one packet of 8", dap.words.size(),
                      dap.packet_words.size()));
    for (int w = 0; w < 8 && w < dap.words.size(); w++)
      if (dap.words[w] !== expected[w])
        error($sformatf("DAP word %0d is %016h, sent %016h", w, dap.words[w], expected[w]));

    // link retrains, lanes restart
    apb_write(LINK_TICK, TRAINING_LINK_TICK);
    apply();
    host.link_tick = TRAINING_LINK_TICK;
    erdys = host.in_erdys;
    nrdys = host.in_nrdys;
    logged = host.in_log.size();
    host.in_grant = 0;
    link_up(0);

    // slots full before the host's first ACK
    for (int i = 0; i < 400; i++) begin
      apb_read(OCCUPANCY, occupancy);
      if (occupancy >= 32)
        break;
    end
    if (occupancy < 32)
      error($sformatf("OCCUPANCY %0d: the slots do not fill before the first ACK", occupancy));
    pclk_cycles(1000);
    if (host.in_erdys != erdys || host.in_nrdys != nrdys || host.in_log.size() != logged)
      error($sformatf("bulk IN sent %0d ERDY, %0d NRDY and %0d DPs before the host's first ACK",
                      host.in_erdys - erdys, host.in_nrdys - nrdys, host.in_log.size() - logged));
    grant_cycle = host.cycle;
    host.in_grant = 4;
    for (int i = 0; i < 3000 && host.in_log.size() == logged; i++)
      pclk_cycles(1);
    if (host.in_log.size() == logged) begin
      error("no IN packet within 3000 cycles of the host's first ACK");
    end
    else begin
      usb_host_pkg::usb_packet first;
      first = host.in_log[logged];
      $display("first IN packet after the pclk reset: number %0d, %0d bytes, %0d cycles after the first ACK",
               first.dp_number(), first.length(), first.received_cycle - grant_cycle);
      if (first.dp_number() != 0 || first.length() != 1024)
        error($sformatf("first IN packet after the pclk reset is number %0d of %0d bytes, expected number 0 of 1024",
                        first.dp_number(), first.length()));
      check_restart_frames(first, "first IN packet after the pclk reset");
    end
    tclk_cycles(1000);
    traffic_stop();
    drain();
    report_lanes();
    final_checks();
    for (int l = 0; l < LANES; l++)
      if (decoder.lanes[l].loss_mode)
        error($sformatf("lane %0d never decodes again after the pclk reset", l));

    realign(1);
  endtask

  task automatic run_reset_aclk();
    logic [31:0] value;
    bit slverr;
    watchdog_us = 150.0;
    start(CAPTURE_ENABLE | LINK_ENABLE | TRIGGER_ENABLE, 64, 0, 970);
    traffic(1, 40);
    tclk_cycles(600);

    @(posedge aclk);
    #(0.3 * ACLK_PERIOD);
    aclk_reset_n = 0;
    repeat (6) begin
      @(posedge aclk);
      if (apb_pready)
        error("apb_pready high in reset");
    end
    #(0.3 * ACLK_PERIOD);
    aclk_reset_n = 1;

    // access in the first cycle after the reset
    apb_access(0, WATERMARK, 0, value, slverr, 1);
    if (slverr || value != 960)
      error($sformatf("first read after the aclk reset gives %0d, PSLVERR %0d", value, slverr));
    apb_read(CONTROL, value);
    if (value != 0)
      error($sformatf("CONTROL reads %08h after the aclk reset", value));
    apb_read(LANE_ID, value);
    if (value != 32'h13121110)
      error($sformatf("LANE_ID reads %08h after the aclk reset", value));
    wait_status(32'h109, 32'h109, 100, "CAPTURING, LINK_U0 and CONFIGURED kept by the shadows");

    tclk_cycles(1500);
    traffic_stop();
    drain();
    final_checks();
  endtask

  // OUT COMMANDS
  task automatic out_packet(int length, int declared, output int response, output logic [63:0] words [$]);
    byte data [$];
    words.delete();
    for (int i = 0; i < length; i++)
      data.push_back(byte'($urandom()));
    for (int w = 0; w < length / 8; w++)
      words.push_back({data[8 * w + 7], data[8 * w + 6], data[8 * w + 5], data[8 * w + 4],
                       data[8 * w + 3], data[8 * w + 2], data[8 * w + 1], data[8 * w]});
    host.send_out(data, declared, response);
  endtask

  task automatic expect_response(int length, int wanted, ref logic [63:0] sent [$], ref int packets [$]);
    int response;
    logic [63:0] words [$];
    out_packet(length, length, response, words);
    if (response != wanted)
      error($sformatf("%0d-byte OUT packet answered %0d, expected %0d", length, response, wanted));
    if (response == 0) begin
      sent = {sent, words};
      packets.push_back(length / 8);
    end
    if (response == 2)
      host.clear_halt_out();
  endtask

  // Sends an 8-byte OUT DP without waiting for its answer. A DP with a
  // sequence number the endpoint does not expect gets a retry ACK and
  // changes nothing, so it makes an answer whenever one is needed.
  function automatic void send_out_raw(logic [4:0] number);
    logic [7:0] bytes [$];
    for (int i = 0; i < 8; i++)
      bytes.push_back(8'($urandom()));
    host.send_header(host.make_dph(4'd1, number, 1, 0, bytes, 8));
  endfunction

  // Holds back the host credits of one type while bulk IN DPs (Type 2) and
  // answers to OUT DPs (Type 1) are both due. Only the held type may stall,
  // and it must move again once its credits return.
  task automatic withhold_credits(int held);
    int base;
    int fillers;
    int answers;
    int in_before;
    int in_moved;
    logic [4:0] number;
    number = host.out_number;
    base = host.out_log.size();
    host.hold_credits[held] = 1;
    fillers = 6;
    for (int i = 0; i < fillers; i++) begin
      send_out_raw(number + 5'd7);
      pclk_cycles(120);
    end
    pclk_cycles(800);

    // stall window
    answers = host.out_log.size() - base;
    in_before = host.in_packets;
    pclk_cycles(1200);
    in_moved = host.in_packets - in_before;
    $display("Type %0d credits held: %0d of %0d OUT answers, %0d IN DPs in the window", held, answers, fillers, in_moved);
    if (held == 1) begin
      if (answers >= fillers)
        error("every OUT answer left the device with the Type 1 credits held");
      if (host.out_log.size() - base != answers)
        error("an OUT answer left the device in the window with the Type 1 credits held");
      if (in_moved < 2)
        error($sformatf("%0d bulk IN DPs in the window with only the Type 1 credits held", in_moved));
    end
    else begin
      if (in_moved != 0)
        error($sformatf("%0d bulk IN DPs in the window with the Type 2 credits held", in_moved));
      if (answers != fillers)
        error($sformatf("%0d of %0d OUT answers with only the Type 2 credits held", answers, fillers));
    end

    // credits back
    host.release_credits(held);
    in_before = host.in_packets;
    for (int i = 0; i < 4000 && (host.out_log.size() - base < fillers || host.in_packets - in_before < 2); i++)
      pclk_cycles(1);
    if (host.out_log.size() - base != fillers)
      error($sformatf("%0d OUT answers after the Type %0d credits returned, expected %0d", host.out_log.size() - base,
                      held, fillers));
    if (host.in_packets - in_before < 2)
      error($sformatf("bulk IN does not resume after the Type %0d credits returned", held));
    for (int i = base; i < host.out_log.size(); i++)
      if (!host.is_tp(host.out_log[i], usb_host_pkg::TP_ACK) || !host.out_log[i].retry()
          || host.out_log[i].tp_number() != number)
        error($sformatf("answer %0d is %s, expected a retry ACK seq %0d", i - base, host.out_log[i].describe(), number));
    while (host.out_events.size() > 0)
      void'(host.out_events.pop_front());
  endtask

  // A Recovery inside a bulk IN DPP while answers to OUT DPs wait behind it,
  // so that the arbiter holds a header that the link has not taken. After
  // Recovery the host advertises one credit of each type and holds the rest
  // back. The held header must go out on the first credit of its type, and
  // each type with work waiting must send a header well before CREDIT_HP.
  task automatic recovery_with_held_header(int words);
    int base;
    int received;
    int pending;
    logic [4:0] number;
    logic [4:0] interrupted;
    number = host.out_number;
    base = host.out_log.size();
    for (int i = 0; i < 3; i++)
      send_out_raw(number + 5'd7);
    pclk_cycles(100);
    host.recover_in_dpp = words;
    for (int i = 0; i < 3000 && host.recover_in_dpp >= 0; i++)
      pclk_cycles(1);
    if (host.recover_in_dpp >= 0) begin
      error("no bulk IN DPP to interrupt");
      host.recover_in_dpp = -1;
      return;
    end
    interrupted = host.last_in_sent;
    received = host.out_log.size() - base;
    host.advert_limit = '{1, 1};
    host.wait_u0(20000);
    pclk_cycles(1500);

    pending = 3 - received;
    $display("Recovery %0d words into the DPP of IN DP %0d: %0d OUT answers waiting, then %0d Type 1 and %0d Type 2 headers on one credit each",
             words, interrupted, pending, host.u0_headers[1], host.u0_headers[2]);
    if (pending > 0 && host.u0_headers[1] == 0)
      error($sformatf("no Type 1 header in 1500 cycles on the one Type 1 credit advertised after Recovery, %0d OUT answers waiting",
                      pending));
    if (host.u0_headers[2] == 0)
      error("no Type 2 header in 1500 cycles on the one Type 2 credit advertised after Recovery, with bulk IN granted");
    else if (host.u0_first_in != interrupted && host.u0_first_in != interrupted + 5'd1)
      error($sformatf("first IN DP after Recovery is %0d, expected %0d or %0d", host.u0_first_in, interrupted,
                      interrupted + 5'd1));

    host.release_credits();
    for (int i = 0; i < 4000 && host.out_log.size() - base < 3; i++)
      pclk_cycles(1);
    if (host.out_log.size() - base != 3)
      error($sformatf("%0d answers to 3 OUT DPs sent around a Recovery", host.out_log.size() - base));
    while (host.out_events.size() > 0)
      void'(host.out_events.pop_front());
    pclk_cycles(500);
  endtask

  // FRAMING
  // One 8-byte OUT DP for each case, with the host's framing knobs set just
  // before it. The answer and the count of Recoveries are those of the
  // specification's receive rules.
  task automatic framing_case(string what, int wanted, bit recovery, ref logic [63:0] sent [$], ref int packets [$]);
    int recoveries;
    int response;
    logic [63:0] words [$];
    recoveries = host.recoveries;
    if (recovery)
      host.expect_recovery(what, 4000);
    out_packet(8, 8, response, words);
    pclk_cycles(300);
    if (response != wanted)
      error($sformatf("%s: OUT DP answered %0d, expected %0d", what, response, wanted));
    if (response == 0) begin
      sent = {sent, words};
      packets.push_back(1);
    end
    if (host.recoveries != recoveries + int'(recovery))
      error($sformatf("%s: %0d entries to Recovery, expected %0d", what, host.recoveries - recoveries, int'(recovery)));
    host.wait_u0(20000);
  endtask

  // A start set with one symbol wrong, behind an Idle Symbol. EPF in its
  // third symbol (5A 95 95 36 36 for DPHSTART) gives a window one symbol
  // early that also holds three right symbols, and the unit must still be
  // taken at its own first symbol. The fourth symbol takes the set's own
  // value instead. A lost link command shows only once PENDING_HP expires.
  task automatic early_window_case(usb_host_pkg::framing_set_t set, int symbol, ref logic [63:0] sent [$],
                                   ref int packets [$]);
    logic [7:0] value;
    int recoveries;
    string what;
    value = symbol < 3 ? usb_host_pkg::EPF : usb_host_pkg::set_symbol(set);
    what = $sformatf("%s with symbol %0d as %02h after an Idle Symbol, to be taken at its own first symbol", set.name(),
                     symbol, value);
    $display("%0t: framing: %s", $time, what);
    recoveries = host.recoveries;
    host.rule_case = what;
    host.hit_set = set;
    host.hit_symbols = 4'(1 << symbol);
    host.hit_value = value;
    if (set == usb_host_pkg::SET_HPSTART)
      host.expect_in_request($sformatf("GET_STATUS with %s", what), 8'h80, 8'h00, 16'd0, 16'h0000, 16'd2, '{8'h00, 8'h00});
    else
      framing_case(what, 0, 0, sent, packets);
    if (set == usb_host_pkg::SET_LCSTART)
      pclk_cycles(12 * host.link_tick + 500);
    if (host.hit_set != usb_host_pkg::SET_NONE)
      error($sformatf("%s: the set never went out", what));
    if (host.recoveries != recoveries)
      error($sformatf("%s: %0d entries to Recovery, expected none", what, host.recoveries - recoveries));
    host.rule_case = "";
  endtask

  function automatic logic [63:0] command_word(logic [7:0] data [$], int first);
    return {data[first + 7], data[first + 6], data[first + 5], data[first + 4],
            data[first + 3], data[first + 2], data[first + 1], data[first]};
  endfunction

  // The DPH goes out with two symbols of DPHSTART wrong, and its payload
  // holds an HPSTART and a good ITP with the sequence number that the device
  // expects next. The DPPSTART found in Idle starts Recovery, so the ITP must
  // never be taken.
  task automatic phantom_header_case(ref logic [63:0] sent [$], ref int packets [$]);
    usb_host_pkg::usb_packet inner;
    logic [7:0] data [$];
    logic [31:0] tail;
    byte bytes [$];
    int recoveries;
    int response;
    string what;
    what = "DPHSTART lost over a payload that holds a good header";
    $display("%0t: framing: %s", $time, what);
    for (int i = 0; i < 2000 && (host.header_queue.size() > 0 || host.tx_symbols.size() > 0); i++)
      pclk_cycles(1);

    inner = host.make_itp();
    tail = {usb_host_pkg::control_word({7'd0, host.tx_number}),
            usb_host_pkg::header_crc({inner.dw2, inner.dw1, inner.dw0})};
    data = '{usb_host_pkg::SHP, usb_host_pkg::SHP, usb_host_pkg::SHP, usb_host_pkg::EPF};
    for (int i = 0; i < 4; i++)
      data.push_back(inner.dw0[8 * i +: 8]);
    for (int i = 0; i < 4; i++)
      data.push_back(inner.dw1[8 * i +: 8]);
    for (int i = 0; i < 4; i++)
      data.push_back(inner.dw2[8 * i +: 8]);
    for (int i = 0; i < 4; i++)
      data.push_back(tail[8 * i +: 8]);
    for (int i = 0; i < 4; i++)
      data.push_back(8'($urandom()));
    foreach (data[i])
      bytes.push_back(byte'(data[i]));

    recoveries = host.recoveries;
    host.expect_recovery(what, 4000);
    host.hit_set = usb_host_pkg::SET_DPHSTART;
    host.hit_symbols = 4'b0110;
    host.send_out(bytes, 24, response);
    pclk_cycles(300);
    if (response != 0)
      error($sformatf("%s: OUT DP answered %0d, expected 0", what, response));
    else begin
      for (int w = 0; w < 3; w++)
        sent.push_back(command_word(data, 8 * w));
      packets.push_back(3);
    end
    if (host.recoveries != recoveries + 1)
      error($sformatf("%s: %0d entries to Recovery, expected 1", what, host.recoveries - recoveries));
    host.wait_u0(20000);
  endtask

  // A bad DPH with a good DP right behind it, which reaches the device
  // between its LBAD and the host's LRTY. The device delimits and ignores
  // that DP, and takes both once they are resent after the LRTY.
  task automatic ignore_window_case(ref logic [63:0] sent [$], ref int packets [$]);
    usb_host_pkg::usb_packet answer;
    logic [7:0] data [2][$];
    logic [4:0] number;
    int recoveries;
    int windowed;
    $display("%0t: framing: a good DP inside the LBAD window", $time);
    recoveries = host.recoveries;
    windowed = host.window_headers;
    number = host.out_number;
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 8; i++)
        data[k].push_back(8'($urandom()));
    while (host.out_events.size() > 0)
      error($sformatf("unexpected %s on bulk OUT", host.out_events.pop_front().describe()));
    host.corrupt_next_header = 1;
    host.follow_bad_header = 1;
    for (int k = 0; k < 2; k++)
      host.send_header(host.make_dph(4'd1, number + 5'(k), 1, 0, data[k], 8));
    for (int k = 0; k < 2; k++) begin
      host.wait_event(host.out_events, "a DP sent inside the LBAD window", answer);
      if (answer == null)
        return;
      if (!host.is_tp(answer, usb_host_pkg::TP_ACK) || answer.retry() || answer.tp_number() != number + 5'(k + 1))
        error($sformatf("OUT DP %0d around the LBAD window answered with %s, expected ACK seq %0d", number + 5'(k),
                        answer.describe(), number + 5'(k + 1)));
      else begin
        sent.push_back(command_word(data[k], 0));
        packets.push_back(1);
      end
    end
    host.out_number = number + 5'd2;
    pclk_cycles(300);
    if (host.window_headers == windowed)
      error("no header went out between the bad DPH and the LRTY");
    if (host.recoveries != recoveries)
      error($sformatf("%0d entries to Recovery around a good DP inside the LBAD window", host.recoveries - recoveries));
  endtask

  // A good DPH whose data length is 1,025 starts Recovery and its DPP is
  // dropped, so no answer and no command word comes of it.
  task automatic oversized_dph_case();
    logic [7:0] data [$];
    int recoveries;
    int answers;
    $display("%0t: framing: a good DPH of 1,025 bytes", $time);
    recoveries = host.recoveries;
    answers = host.out_log.size();
    for (int i = 0; i < 1025; i++)
      data.push_back(8'($urandom()));
    host.expect_recovery("a good DPH of 1,025 bytes", 4000);
    host.send_header(host.make_dph(4'd1, host.out_number, 1, 0, data, 1025));
    for (int i = 0; i < 4000 && host.recoveries == recoveries; i++)
      pclk_cycles(1);
    host.wait_u0(20000);
    pclk_cycles(1000);
    if (host.recoveries != recoveries + 1)
      error($sformatf("%0d entries to Recovery after a good DPH of 1,025 bytes, expected 1", host.recoveries - recoveries));
    if (host.out_log.size() != answers)
      error($sformatf("%s answers a DPH of 1,025 bytes", host.out_log[host.out_log.size() - 1].describe()));
    while (host.out_events.size() > 0)
      void'(host.out_events.pop_front());
  endtask

  // A setup DP ended by DPPABORT in place of its DPP (1) or of its DPPEND (2)
  // is answered as a bad CRC-32: ACK with the retry bit and sequence 0.
  task automatic setup_abort_case(int abort);
    usb_host_pkg::usb_packet answer;
    string what;
    int recoveries;
    what = abort == 1 ? "setup DP with DPPABORT in place of its DPP" : "setup DP with DPPABORT in place of its DPPEND";
    $display("%0t: framing: %s", $time, what);
    recoveries = host.recoveries;
    host.abort_next_dpp = abort;
    host.send_header(host.make_dph(4'd0, 5'd0, 0, 1, '{8'h80, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00}, 8));
    host.wait_event(host.ep0_events, what, answer);
    if (answer != null && (!host.is_tp(answer, usb_host_pkg::TP_ACK) || !answer.retry() || answer.tp_number() != 5'd0
                           || answer.packets() == 5'd0))
      error($sformatf("%s answered with %s, expected ACK retry seq 0", what, answer.describe()));
    host.expect_in_request($sformatf("GET_STATUS after a %s", what), 8'h80, 8'h00, 16'd0, 16'h0000, 16'd2, '{8'h00, 8'h00});
    if (host.recoveries != recoveries)
      error($sformatf("%s: %0d entries to Recovery, expected none", what, host.recoveries - recoveries));
  endtask

  function automatic string decimals(int values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
    return values.size() == 0 ? "none" : text;
  endfunction

  // An OUT DP with SKP ordered sets between its data blocks, or with cycles
  // of pipe_rx_data_valid low between its words, must be taken whole: ACK,
  // no Recovery, and its words on the DAP stream.
  task automatic placement_case(string what, int length, int start, int skp_blocks [$], int gaps, bit idle_cycle,
                                ref logic [63:0] sent [$], ref int packets [$]);
    int recoveries;
    int response;
    int skp_placed;
    int gaps_placed;
    int idle_placed;
    int skp_offsets [$];
    int gap_offsets [$];
    int idle_offsets [$];
    logic [63:0] words [$];
    for (int i = 0; i < 4000 && dap.taken < sent.size(); i++)
      tclk_cycles(5);
    recoveries = host.recoveries;
    skp_placed = host.dp_skp_offsets.size();
    gaps_placed = host.dp_gap_offsets.size();
    idle_placed = host.dp_idle_offsets.size();
    host.dp_skp_blocks = skp_blocks;
    host.dp_valid_gaps = gaps;
    host.dp_start_symbol = start;
    host.dp_idle_cycle = idle_cycle;
    out_packet(length, length, response, words);
    pclk_cycles(300);
    for (int i = skp_placed; i < host.dp_skp_offsets.size(); i++)
      skp_offsets.push_back(host.dp_skp_offsets[i]);
    for (int i = gaps_placed; i < host.dp_gap_offsets.size(); i++)
      gap_offsets.push_back(host.dp_gap_offsets[i]);
    for (int i = idle_placed; i < host.dp_idle_offsets.size(); i++)
      idle_offsets.push_back(host.dp_idle_offsets[i]);
    $display("%0t: framing: %s, from symbol %0d: SKP after DP symbols %s, pipe_rx_data_valid low after DP symbols %s, empty PIPE cycle after DP symbols %s",
             $time, what, start, decimals(skp_offsets), decimals(gap_offsets), decimals(idle_offsets));
    if (idle_cycle && idle_offsets.size() == 0)
      error($sformatf("%s: the empty PIPE cycle did not fall inside the DP", what));
    if (skp_offsets.size() != skp_blocks.size())
      error($sformatf("%s: %0d SKP ordered sets placed inside the DP, expected %0d", what, skp_offsets.size(),
                      skp_blocks.size()));
    if (gap_offsets.size() != gaps)
      error($sformatf("%s: %0d cycles with pipe_rx_data_valid low inside the DP, expected %0d", what,
                      gap_offsets.size(), gaps));
    if (response != 0)
      error($sformatf("%s: OUT DP answered %0d, expected an ACK", what, response));
    if (host.recoveries != recoveries)
      error($sformatf("%s: %0d entries to Recovery, expected none", what, host.recoveries - recoveries));
    if (response != 0)
      return;

    sent = {sent, words};
    packets.push_back(length / 8);
    for (int i = 0; i < 4000 && dap.taken < sent.size(); i++)
      tclk_cycles(5);
    for (int w = sent.size() - words.size(); w < sent.size(); w++)
      if (w >= dap.words.size() || dap.words[w] !== sent[w]) begin
        error($sformatf("%s: DAP word %0d is %016h, sent %016h", what, w, w < dap.words.size() ? dap.words[w] : 'x,
                        sent[w]));
        break;
      end
  endtask

  task automatic framing_cases(ref logic [63:0] sent [$], ref int packets [$]);
    usb_host_pkg::framing_set_t sets [4];
    logic [7:0] none [$];
    logic [7:0] data [$];
    int no_skp [$];
    int first;
    bit split [44];
    int outcome;
    int recoveries;
    $display("%0t: framing cases", $time);

    // one wrong symbol in each position of each set of a DP
    sets = '{usb_host_pkg::SET_DPHSTART, usb_host_pkg::SET_DPPSTART, usb_host_pkg::SET_DPPEND, usb_host_pkg::SET_DPHSTART};
    for (int set = 0; set < 3; set++)
      for (int symbol = 0; symbol < 4; symbol++) begin
        host.hit_set = sets[set];
        host.hit_symbols = 4'(1 << symbol);
        framing_case($sformatf("%s with symbol %0d wrong", sets[set].name(), symbol), 0, 0, sent, packets);
      end
    host.hit_idle_before = 1;
    framing_case("DPHP in the Idle Symbol before DPHSTART", 0, 0, sent, packets);

    // one wrong symbol in each position of HPSTART and LCSTART
    for (int symbol = 0; symbol < 4; symbol++) begin
      recoveries = host.recoveries;
      host.hit_set = usb_host_pkg::SET_HPSTART;
      host.hit_symbols = 4'(1 << symbol);
      host.expect_in_request($sformatf("GET_STATUS with HPSTART symbol %0d wrong", symbol), 8'h80, 8'h00, 16'd0, 16'h0000,
                             16'd2, '{8'h00, 8'h00});
      host.hit_set = usb_host_pkg::SET_LCSTART;
      host.hit_symbols = 4'(1 << symbol);
      framing_case($sformatf("LCSTART with symbol %0d wrong", symbol), 0, 0, sent, packets);
      if (host.recoveries != recoveries)
        error($sformatf("Recovery with one symbol of HPSTART or LCSTART wrong (symbol %0d)", symbol));
    end

    // one symbol of a start set wrong just after an Idle Symbol
    for (int symbol = 0; symbol < 4; symbol++) begin
      early_window_case(usb_host_pkg::SET_DPHSTART, symbol, sent, packets);
      early_window_case(usb_host_pkg::SET_HPSTART, symbol, sent, packets);
      early_window_case(usb_host_pkg::SET_LCSTART, symbol, sent, packets);
    end

    // replicas of a good DPH are ignored
    host.hit_replica = 1;
    framing_case("good DPH with its first replica wrong", 0, 0, sent, packets);
    host.hit_replica = 2;
    framing_case("good DPH with its second replica wrong", 0, 0, sent, packets);

    // bad DPHs, nullified DPPs and lost framing
    host.corrupt_next_header = 1;
    framing_case("DPH with a bad CRC-16 and equal replicas", 0, 0, sent, packets);
    host.dph_bad_crc = 1;
    host.hit_replica = 1;
    framing_case("DPH with a bad CRC-16 and unequal replicas", 0, 1, sent, packets);
    host.abort_next_dpp = 1;
    framing_case("DPPABORT in place of the DPP", 3, 0, sent, packets);
    host.abort_next_dpp = 2;
    framing_case("DPPABORT in place of DPPEND", 3, 0, sent, packets);
    host.hit_set = usb_host_pkg::SET_DPHSTART;
    host.hit_symbols = 4'b0011;
    framing_case("DPHSTART with two symbols wrong", 0, 1, sent, packets);
    host.hit_set = usb_host_pkg::SET_DPPEND;
    host.hit_symbols = 4'b0110;
    framing_case("DPPEND with two symbols wrong", 3, 1, sent, packets);
    phantom_header_case(sent, packets);

    // the LBAD window and three bad DPHs in a row
    ignore_window_case(sent, packets);
    host.corrupt_next_header = 1;
    host.hit_set = usb_host_pkg::SET_DPPEND;
    host.hit_symbols = 4'b0110;
    framing_case("DPH with a bad CRC-16 and two symbols of its DPPEND wrong", 0, 1, sent, packets);
    host.bad_header_repeats = 3;
    framing_case("DPH with a bad CRC-16 three times in a row", 0, 1, sent, packets);

    // lengths above 1,024
    host.replica_length = 1100;
    framing_case("good DPH with both replicas 1,100", 0, 0, sent, packets);
    host.dph_bad_crc = 1;
    host.replica_length = 1100;
    framing_case("DPH with a bad CRC-16 and both replicas 1,100", 0, 1, sent, packets);
    oversized_dph_case();

    // nullified setup DPPs
    setup_abort_case(1);
    setup_abort_case(2);

    // SKP ordered sets and cycles with pipe_rx_data_valid low inside DPs.
    // From the 16 start symbols, the SKP ordered sets after the first and
    // second data blocks and at the last block boundary fall after every one
    // of the 43 symbol boundaries inside an 8-byte DP, and the empty PIPE
    // cycle after each of the first 16 symbols.
    first = host.dp_skp_offsets.size();
    for (int start = 0; start < 16; start++)
      placement_case("8-byte DP with SKP ordered sets after its first and second data blocks and at its last block boundary",
                     8, start, '{1, 2, -1}, 0, 0, sent, packets);
    split = '{default: 0};
    for (int i = first; i < host.dp_skp_offsets.size(); i++)
      split[host.dp_skp_offsets[i]] = 1;
    for (int offset = 1; offset < 44; offset++)
      if (!split[offset])
        error($sformatf("no SKP ordered set after symbol %0d of an 8-byte DP", offset));
    placement_case("64-byte DP with a SKP ordered set after its first data block and two after its third", 64, -1,
                   '{1, 3, 3}, 0, 0, sent, packets);
    first = host.dp_idle_offsets.size();
    for (int start = 0; start < 16; start++)
      placement_case("8-byte DP across the empty PIPE cycle", 8, start, no_skp, 0, 1, sent, packets);
    split = '{default: 0};
    for (int i = first; i < host.dp_idle_offsets.size(); i++)
      split[host.dp_idle_offsets[i]] = 1;
    for (int offset = 1; offset <= 16; offset++)
      if (!split[offset])
        error($sformatf("no empty PIPE cycle after symbol %0d of an 8-byte DP", offset));
    for (int start = 0; start < 16; start++)
      placement_case("8-byte DP with two cycles of pipe_rx_data_valid low", 8, start, no_skp, 2, 0, sent, packets);
    placement_case("64-byte DP with five cycles of pipe_rx_data_valid low", 64, -1, no_skp, 5, 0, sent, packets);
    placement_case("64-byte DP with all three", 64, 6, '{1, -1}, 4, 1, sent, packets);

    // DPPs ending at every symbol of a word
    for (int length = 5; length < 8; length++) begin
      int response;
      logic [63:0] words [$];
      out_packet(length, length, response, words);
      if (response != 2)
        error($sformatf("%0d-byte OUT DP answered %0d, expected a STALL", length, response));
      host.clear_halt_out();
    end

    for (int position = 0; position < 16; position++)
      if (host.host_starts[position] == 0)
        error($sformatf("no host unit started at symbol %0d of a data block", position));
    $display("host units started at symbols 0 to 15: %p", host.host_starts);
  endtask

  // With dap_ready held low, the second 256-byte DP fills the command buffer
  // and gets an ACK with NumP 0, which puts the endpoint in flow control.
  // The host then sends nothing until the ERDY, which must come once the
  // DAP stream has taken both packets.
  localparam int ERDY_BOUND = 2000;

  task automatic flow_control_case(ref logic [63:0] sent [$], ref int packets [$]);
    usb_host_pkg::usb_packet answer;
    int waited;
    $display("%0t: flow control after an ACK with NumP 0", $time);
    for (int i = 0; i < 2000 && dap.taken < sent.size(); i++)
      tclk_cycles(5);
    dap.hold = 1;
    for (int p = 0; p < 2; p++) begin
      expect_response(256, 0, sent, packets);
      answer = host.out_log[host.out_log.size() - 1];
      $display("256-byte OUT DP %0d with dap_ready low answered with %s", p, answer.describe());
      if (answer.packets() != 5'(1 - p))
        error($sformatf("256-byte OUT DP %0d with dap_ready low answered with %s, expected NumP %0d", p,
                        answer.describe(), 1 - p));
      tclk_cycles(200);
    end

    // no room, so no ERDY yet
    pclk_cycles(1000);
    if (!host.out_wait_erdy)
      error("ERDY on bulk OUT while both 256-byte packets sit unread in the command buffer");

    dap.hold = 0;
    for (int i = 0; i < 2000 && dap.taken < sent.size(); i++)
      tclk_cycles(5);
    waited = 0;
    while (host.out_wait_erdy && waited < ERDY_BOUND) begin
      pclk_cycles(1);
      waited++;
    end
    if (host.out_wait_erdy) begin
      error($sformatf("no ERDY on bulk OUT within %0d pclk cycles of the DAP stream taking both packets, after an ACK with NumP 0 (USB 3.2 flow control)",
                      ERDY_BOUND));
      host.out_wait_erdy = 0;
    end
    else begin
      answer = host.out_log[host.out_log.size() - 1];
      $display("%s %0d pclk cycles after the DAP stream took both packets", answer.describe(), waited);
    end
    expect_response(256, 0, sent, packets);
  endtask

  task automatic run_out_commands();
    logic [63:0] sent [$];
    int packets [$];
    int lengths [$];
    logic [31:0] value;
    int base;
    int fillers;
    int received;
    logic [4:0] number;
    watchdog_us = 300.0;

    // The host leaves every Idle substate of the run on the standard's rule
    // and advertises at once, while the device may still be in its own.
    host.early_advert = 1;
    start();

    // lengths of 8 to 256 bytes in whole words
    lengths = '{8, 256, 16, 64, 248, 128, 8, 200};
    for (int i = 0; i < 6; i++)
      lengths.push_back(8 * (1 + $urandom_range(31)));
    foreach (lengths[i]) begin
      int response;
      logic [63:0] words [$];
      for (int attempt = 0; attempt < 4; attempt++) begin
        out_packet(lengths[i], lengths[i], response, words);
        if (response != 1)
          break;
        tclk_cycles(500);
      end
      if (response != 0)
        error($sformatf("%0d-byte OUT packet answered %0d", lengths[i], response));
      else begin
        sent = {sent, words};
        packets.push_back(lengths[i] / 8);
      end
    end
    framing_cases(sent, packets);

    // a command held by dap_ready low
    for (int i = 0; i < 2000 && dap.taken < sent.size(); i++)
      tclk_cycles(5);
    dap.hold = 1;
    expect_response(256, 0, sent, packets);
    tclk_cycles(200);
    expect_response(12, 2, sent, packets);
    expect_response(300, 2, sent, packets);
    expect_response(1024, 2, sent, packets);
    dap.hold = 0;
    flow_control_case(sent, packets);

    // The host holds its credits back for up to 4,000 pclk cycles from here
    // on, longer than the CREDIT_HP timer at the trace tick, whose expiry
    // rightly starts Recovery. A longer tick keeps each hold inside the timer.
    apb_write(LINK_TICK, WITHHOLD_LINK_TICK);
    apply();
    host.link_tick = WITHHOLD_LINK_TICK;

    // answers queued two deep while the host holds its credits back
    for (int i = 0; i < 4000 && dap.taken < sent.size(); i++)
      tclk_cycles(5);
    dap.hold = 1;
    expect_response(256, 0, sent, packets);
    expect_response(8, 0, sent, packets);
    number = host.out_number;
    base = host.out_log.size();
    host.hold_credits[1] = 1;
    host.hold_credits[2] = 1;
    fillers = 0;
    received = 0;
    while (fillers < 12 && fillers - received < 5) begin
      send_out_raw(number + 5'd7);
      fillers++;
      pclk_cycles(300);
      received = host.out_log.size() - base;
    end
    $display("%0d retry answers sent with the credits held, %0d of them received", fillers, received);
    send_out_raw(number);
    pclk_cycles(300);
    if (host.out_log.size() - base != received)
      error("an answer left the device while the link held five headers without credit");
    // The device holds back LCRD2 while it cannot queue an answer, so the
    // last DPs leave the host only after the credits return. The command
    // buffer stays full until the NRDY, which makes it the right answer.
    host.release_credits();
    for (int i = 0; i < 4000 && host.out_log.size() < base + fillers + 1; i++)
      pclk_cycles(1);
    dap.hold = 0;
    for (int i = 0; i < 4000 && host.out_log.size() < base + fillers + 2; i++)
      pclk_cycles(1);
    if (host.out_log.size() != base + fillers + 2) begin
      error($sformatf("%0d answers after the credits returned, expected %0d", host.out_log.size() - base,
                      fillers + 2));
    end
    else begin
      for (int i = 0; i < fillers; i++)
        if (!host.is_tp(host.out_log[base + i], usb_host_pkg::TP_ACK) || !host.out_log[base + i].retry()
            || host.out_log[base + i].tp_number() != number)
          error($sformatf("answer %0d is %s, expected a retry ACK seq %0d", i, host.out_log[base + i].describe(),
                          number));
      if (!host.is_tp(host.out_log[base + fillers], usb_host_pkg::TP_NRDY))
        error($sformatf("answer %0d is %s, expected NRDY", fillers, host.out_log[base + fillers].describe()));
      if (!host.is_tp(host.out_log[base + fillers + 1], usb_host_pkg::TP_ERDY)
          || host.out_log[base + fillers + 1].packets() != 1)
        error($sformatf("answer %0d is %s, expected ERDY NumP 1", fillers + 1,
                        host.out_log[base + fillers + 1].describe()));
    end
    while (host.out_events.size() > 0)
      void'(host.out_events.pop_front());
    expect_response(8, 0, sent, packets);

    // One credit type held at a time, with trace on bulk IN. The buffer is
    // filled first, because an IN DP that empties it ends its burst, and the
    // ERDY after it is Type 1.
    traffic(1, 70, 2);
    for (int i = 0; i < 400; i++) begin
      apb_read(OCCUPANCY, value);
      if (value >= 256)
        break;
    end
    withhold_credits(1);
    withhold_credits(2);
    for (int words = 30; words < 250; words += 70)
      recovery_with_held_header(words);
    apb_write(LINK_TICK, TRACE_LINK_TICK);
    apply();
    host.link_tick = TRACE_LINK_TICK;
    traffic_stop();
    expect_response(8, 0, sent, packets);

    for (int i = 0; i < 4000 && dap.taken < sent.size(); i++)
      tclk_cycles(5);
    if (dap.words.size() != sent.size())
      error($sformatf("DAP got %0d words, %0d sent", dap.words.size(), sent.size()));
    for (int w = 0; w < sent.size() && w < dap.words.size(); w++)
      if (dap.words[w] !== sent[w]) begin
        error($sformatf("DAP word %0d is %016h, sent %016h", w, dap.words[w], sent[w]));
        break;
      end
    if (dap.packet_words != packets)
      error($sformatf("DAP packets %p, sent %p", dap.packet_words, packets));
    tclk_cycles(200);
    apb_read(COMMANDS, value);
    if (value != packets.size())
      error($sformatf("COMMANDS reads %0d, %0d packets sent", value, packets.size()));
    $display("%0d command packets, %0d words on the DAP stream", packets.size(), dap.words.size());
    $display("%0d of %0d entries to U0 with the host's LGOOD out before the device's arrived", host.early_adverts,
             host.recoveries + 1);
    if (host.early_adverts == 0)
      error("the host's advertisement never went out before the device's");
    drain();
    final_checks();
  endtask

  // LINK ERRORS
  // Each lane's first frame in the IN packets from index first on must open
  // a segment.
  function automatic void check_first_frames(int first, string what);
    bit seen [LANES];
    for (int p = first; p < host.in_log.size(); p++) begin
      usb_host_pkg::usb_packet packet;
      packet = host.in_log[p];
      for (int f = 0; f + 16 <= packet.data.size(); f += 16)
        for (int l = 0; l < LANES; l++)
          if (packet.data[f][7:1] == decoder.lane_id[l] && !seen[l]) begin
            seen[l] = 1;
            if (!packet.data[f + 1][7])
              error($sformatf("%s: first lane %0d frame is frame %0d of IN packet %0d received at pclk cycle %0d, header byte %02h without the restart flag",
                              what, l, f / 16, packet.dp_number(), packet.received_cycle, packet.data[f + 1]));
          end
    end
    for (int l = 0; l < LANES; l++)
      if (!seen[l])
        error($sformatf("%s: no lane %0d frame", what, l));
  endfunction

  task automatic run_link_errors();
    logic [31:0] value;
    logic [63:0] sent [$];
    int packets [$];
    int response;
    logic [63:0] words [$];
    int recoveries;
    int packets_before;
    logic [127:0] block;
    int logged;
    int skipped [LANES];
    int abandoned;
    int adverts;
    watchdog_us = 1100.0;
    start(CAPTURE_ENABLE | LINK_ENABLE | TRIGGER_ENABLE, 16);
    traffic(1, 40);
    for (int i = 0; i < 4000 && host.in_packets < 2; i++)
      pclk_cycles(10);

    $display("%0t: header CRC error", $time);
    host.corrupt_next_header = 1;
    pclk_cycles(1500);
    $display("%0t: DPP CRC error", $time);
    host.corrupt_next_dpp = 1;
    out_packet(64, 64, response, words);
    if (response != 3)
      error($sformatf("OUT packet with a bad CRC-32 answered %0d, expected retry", response));
    expect_response(64, 0, sent, packets);
    $display("%0t: LBAD from the host", $time);
    host.lbad_next_device_header = 1;
    pclk_cycles(1500);
    $display("%0t: dropped LGOOD", $time);
    host.drop_next_lgood = 1;
    pclk_cycles(3000);
    // An unknown control block after the seventh TS1 must restart the device's count of eight.
    $display("%0t: forced Recovery, TS1 broken by an unknown control block", $time);
    host.training_break = 7;
    host.force_recovery();
    host.wait_u0(20000);
    if (host.training_break != 0 || host.training_break_sets != -1)
      error("the unknown control block in Recovery.Active was not sent or not followed by the device's TS2");
    pclk_cycles(1500);
    $display("%0t: U3", $time);
    host.suspend_u3();
    pclk_cycles(500);
    host.wake_u3();
    host.wait_u0(20000);
    pclk_cycles(1500);

    // a single TS1 in U0, and ordered sets wrong in their first byte
    $display("%0t: one TS1 ordered set in U0", $time);
    recoveries = host.recoveries;
    host.send_control_blocks(usb_host_pkg::training_set(0, 8'h00), 1, 1, "a TS1 ordered set in U0");
    if (host.recoveries != recoveries + 1)
      error($sformatf("%0d entries to Recovery after one TS1 in U0, expected 1", host.recoveries - recoveries));
    pclk_cycles(1500);
    $display("%0t: 16 SKP ordered sets with a bad first byte", $time);
    recoveries = host.recoveries;
    block = usb_host_pkg::skip_set();
    block[7:0] = 8'hCD;
    host.send_control_blocks(block, 16, 0, "16 SKP ordered sets with a bad first byte");
    if (host.recoveries != recoveries)
      error($sformatf("%0d entries to Recovery after 16 bad SKP ordered sets, expected none", host.recoveries - recoveries));
    pclk_cycles(1500);
    $display("%0t: an SDS ordered set with a bad first byte", $time);
    recoveries = host.recoveries;
    block = usb_host_pkg::start_data_set();
    block[7:0] = 8'hE0;
    host.send_control_blocks(block, 1, 0, "an SDS ordered set with a bad first byte");
    pclk_cycles(1500);
    if (host.recoveries != recoveries)
      error("a bad SDS ordered set in U0 starts Recovery");

    // Idle data blocks of 0x00 are not idle data blocks, so the device stays
    // in Recovery.Idle. Its 2 ms time-out is not waited for.
    $display("%0t: idle data blocks of 0x00 in Recovery.Idle", $time);
    fork
      host.idle_fill_case(8'h00, 3000);
      begin
        for (int i = 0; i < 2000 && !host.idle_held(); i++)
          pclk_cycles(1);
        pclk_cycles(1500);
        apb_read(STATUS, value);
        if (value[7:4] != 4'd5 || value[3])
          error($sformatf("LTSSM state %0d, LINK_U0 %0d while the host sends idle blocks of 0x00, expected Recovery",
                          value[7:4], value[3]));
      end
    join
    pclk_cycles(1500);

    link_rule_errors();

    // Hot Reset with an IN DPH sent and its LGOOD held back. The longer tick
    // keeps the device's PENDING_HP from expiring before the reset.
    $display("%0t: Hot Reset with an IN DPH unacknowledged", $time);
    apb_write(LINK_TICK, WITHHOLD_LINK_TICK);
    apply();
    host.link_tick = WITHHOLD_LINK_TICK;
    host.in_withheld = 0;

    // The held headers are kept clear of number 15, so that the host's
    // LGOOD_15 after the reset cannot acknowledge them by chance in a device
    // that kept its numbers.
    for (int i = 0; i < 3000 && !(host.rx_expected inside {[1:8]}); i++)
      pclk_cycles(1);
    host.in_withhold = 1;
    host.hold_in_lgood = 1;
    for (int i = 0; i < 3000 && host.in_withheld == 0; i++)
      pclk_cycles(1);
    adverts = host.early_adverts;
    host.early_advert = 1;
    host.hot_reset();
    host.early_advert = 0;
    if (host.early_adverts == adverts)
      error("the host's advertisement after the Hot Reset did not go out before the device's");
    decoder.desync(NEVER, 1);
    abandoned = 0;
    foreach (host.abandoned[i])
      if (host.abandoned[i].kind() == usb_host_pkg::TYPE_DPH && host.abandoned[i].endpoint() == 1) begin
        abandoned++;
        $display("IN DPH %0d (%s) unacknowledged at the Hot Reset", host.abandoned[i].link_number,
                 host.abandoned[i].describe());
      end
    if (abandoned == 0)
      error("no IN DPH sent and unacknowledged at the Hot Reset");
    for (int l = 0; l < LANES; l++)
      skipped[l] = decoder.lanes[l].skipped_frames;
    logged = host.in_log.size();
    host.wait_u0(20000);
    link_up();
    tclk_cycles(2000);
    traffic_stop();
    drain();
    report_lanes();
    final_checks();

    // every lane decodes from its first frame after the Hot Reset
    check_first_frames(logged, "after Hot Reset");
    for (int l = 0; l < LANES; l++)
      if (decoder.lanes[l].skipped_frames != skipped[l])
        error($sformatf("lane %0d: %0d frames after the Hot Reset skipped before its first restart frame", l,
                        decoder.lanes[l].skipped_frames - skipped[l]));
    apb_read(LINK_ERRORS, value);
    $display("LINK_ERRORS: %0d header retries, %0d entries to Recovery", value[15:0], value[31:16]);
    if (value[15:0] == 0 || value[31:16] == 0)
      error("LINK_ERRORS does not count the retries and Recovery");
    for (int l = 0; l < LANES; l++)
      if (decoder.lanes[l].loss_mode)
        error($sformatf("lane %0d never decodes again after Hot Reset", l));

    // The PENDING_HP timer must run while the advertisement is awaited, so a
    // lost advertised LGOOD ends in a second Recovery and not in silence.
    $display("%0t: forced Recovery, advertised LGOOD lost", $time);
    traffic(1, 40);
    pclk_cycles(1500);
    recoveries = host.recoveries;
    host.lose_advert_lgood = 1;
    host.force_recovery();
    for (int i = 0; i < 20000 && host.recoveries < recoveries + 2; i++)
      pclk_cycles(1);
    if (host.recoveries < recoveries + 2)
      error("no second Recovery after the advertised LGOOD was lost");
    host.wait_u0(20000);
    packets_before = host.in_packets;
    pclk_cycles(1500);
    $display("%0d IN packets in the 1500 cycles after the second Recovery", host.in_packets - packets_before);
    if (host.in_packets == packets_before)
      error("IN traffic does not resume after the advertised LGOOD was lost");
    traffic_stop();
    drain();
    final_checks();

    link_loss_with_held_slots();
    link_loss_inactive();
    recovery_idle_timeout();
  endtask

  task automatic await_recovery(int entries, string what);
    for (int i = 0; i < 8000 && host.recoveries == entries; i++)
      pclk_cycles(1);
    if (host.recoveries == entries)
      error($sformatf("no Recovery after %s", what));
    host.wait_u0(20000);
    pclk_cycles(800);
  endtask

  // Flow control errors that the standard's link layer rules answer with
  // Recovery. The long tick keeps PENDING_HP and CREDIT_HP out of the way,
  // so that no time-out stands in for the rule under test.
  task automatic link_rule_errors();
    int recoveries;
    apb_write(LINK_TICK, WITHHOLD_LINK_TICK);
    apply();
    host.link_tick = WITHHOLD_LINK_TICK;

    $display("%0t: LGOOD_n lost, LGOOD_n+1 received", $time);
    recoveries = host.recoveries;
    host.lgood_skip = 1;
    await_recovery(recoveries, "an LGOOD for a header beyond the next one expected");

    $display("%0t: advertisement errors", $time);
    host.advert_lcrd_first = 1;
    host.advertisement_error("LCRD1_A ahead of the LGOOD advertisement");
    pclk_cycles(800);
    host.advert_lgo_first = 1;
    host.advertisement_error("LGO_U1 ahead of the LGOOD advertisement");
    pclk_cycles(800);
    host.advert_lgo_first = 3;
    host.advertisement_error("LGO_U3 ahead of the LGOOD advertisement");
    pclk_cycles(800);
    host.header_first = 1;
    host.advertisement_error("an ITP before the device has advertised");
    pclk_cycles(800);
    host.dph_first = 1;
    host.advertisement_error("an OUT DPH before the device's first LCRD2");
    pclk_cycles(800);
    while (host.out_events.size() > 0)
      void'(host.out_events.pop_front());

    $display("%0t: three bad headers in a row", $time);
    recoveries = host.recoveries;
    host.bad_header_repeats = 3;
    await_recovery(recoveries, "three bad headers in a row");

    // A good header between them clears the count.
    $display("%0t: bad header, good resend, then two bad headers in a row", $time);
    recoveries = host.recoveries;
    host.corrupt_next_header = 1;
    pclk_cycles(1500);
    host.bad_header_repeats = 2;
    pclk_cycles(2500);
    if (host.recoveries != recoveries)
      error("Recovery after a bad header, a good one and two bad ones in a row");

    $display("%0t: LGOOD_n for a header never sent", $time);
    recoveries = host.recoveries;
    host.queue_command(usb_host_pkg::LGOOD | 11'(4'(host.rx_expected + 4'd2)));
    host.expect_recovery("an LGOOD for a header never sent", 1000);
    await_recovery(recoveries, "an LGOOD for a header never sent");

    credit_timeout_without_advertisement();

    apb_write(LINK_TICK, TRACE_LINK_TICK);
    apply();
    host.link_tick = TRACE_LINK_TICK;
    pclk_cycles(1500);
  endtask

  // The host keeps every Type 1 buffer busy until CREDIT_HP takes the link
  // to Recovery, and then loses every LCRD2 of its advertisement. With no
  // credit of either type and nothing sent since U0 entry, CREDIT_HP must
  // still run and start Recovery again, and the link must recover in full
  // once the buffers are free.
  task automatic credit_timeout_without_advertisement();
    int recoveries;
    int packets;
    $display("%0t: Type 1 credits held until CREDIT_HP, then the LCRD2s of the advertisement lost", $time);
    recoveries = host.recoveries;
    host.hold_credits[1] = 1;
    for (int i = 0; i < 6; i++) begin
      send_out_raw(host.out_number + 5'd7);
      pclk_cycles(150);
    end
    host.expect_recovery("CREDIT_HP with the Type 1 credits held", 12 * WITHHOLD_LINK_TICK + 2000);
    for (int i = 0; i < 20000 && host.recoveries == recoveries; i++)
      pclk_cycles(1);
    if (host.recoveries == recoveries)
      error("no Recovery with every Type 1 credit held");
    host.lose_advert_lcrd2 = 1;
    host.wait_u0(20000);
    host.expect_recovery("an advertisement with no credit of either type", 7 * WITHHOLD_LINK_TICK + 2000);
    for (int i = 0; i < 20000 && host.recoveries == recoveries + 1; i++)
      pclk_cycles(1);
    if (host.recoveries == recoveries + 1)
      error("no Recovery after an advertisement that gave no credit of either type");
    host.hold_credits[1] = 0;
    host.held_credits[1] = 0;
    host.wait_u0(20000);
    packets = host.in_packets;
    pclk_cycles(3000);
    if (host.in_packets == packets)
      error("IN traffic does not resume after the full advertisement");
    while (host.out_events.size() > 0)
      void'(host.out_events.pop_front());
  endtask

  // Every slot is sent and held by the host when LINK_ENABLE is cleared, so
  // slot 0 is always among them whatever the slot pointer. The four packets
  // are abandoned and none of them may reach the host after the link returns.
  task automatic link_loss_with_held_slots();
    logic [31:0] occupancy;
    usb_host_pkg::usb_packet held [$];
    int logged;
    int repeats;

    // four full slots with the grants withheld
    host.in_grant = 0;
    traffic(1, 40);
    for (int i = 0; i < 400; i++) begin
      apb_read(OCCUPANCY, occupancy);
      if (occupancy >= 128)
        break;
    end
    traffic_stop();
    tclk_cycles(400);
    apb_read(OCCUPANCY, occupancy);
    if (occupancy == 0)
      error("the buffer runs empty with no grant, so not every slot is full");

    // sent and held
    host.in_withheld = 0;
    host.in_withheld_log.delete();
    host.in_withhold = 1;
    host.in_grant = 4;
    for (int i = 0; i < 3000 && host.in_withheld < 4; i++)
      pclk_cycles(1);
    pclk_cycles(600);
    if (host.in_withheld != 4)
      error($sformatf("%0d IN packets sent on a grant of 4 with every slot full", host.in_withheld));
    held = host.in_withheld_log;

    // link lost, then trained and enumerated again
    $display("%0t: LINK_ENABLE cleared with %0d IN packets held, OCCUPANCY %0d rows", $time, held.size(), occupancy);
    apb_write(CONTROL, CAPTURE_ENABLE | TRIGGER_ENABLE);
    apply();
    wait_status(32'h108, 32'h0, 100, "LINK_U0 and CONFIGURED clear");
    decoder.desync(NEVER, 1);
    host.in_withhold = 0;
    logged = host.in_log.size();
    apb_write(LINK_TICK, TRAINING_LINK_TICK);
    apb_write(CONTROL, CAPTURE_ENABLE | LINK_ENABLE | TRIGGER_ENABLE);
    apply();
    host.link_tick = TRAINING_LINK_TICK;
    link_up();

    // Trace for more than four slots after the link returns, so that the
    // send position passes every slot again.
    traffic(1, 40);
    tclk_cycles(1500);
    traffic_stop();
    drain();
    report_lanes();
    final_checks();

    // no held packet again
    repeats = 0;
    for (int p = logged; p < host.in_log.size(); p++)
      foreach (held[h])
        if (host.same_bytes(host.in_log[p].data, held[h].data)) begin
          repeats++;
          error($sformatf("IN packet %0d after the link loss repeats held IN packet %0d", host.in_log[p].dp_number(),
                          held[h].dp_number()));
        end
    $display("%0d IN packets after the link loss, %0d of them repeat a held packet", host.in_log.size() - logged,
             repeats);
    if (host.in_log.size() - logged < 5)
      error($sformatf("%0d IN packets after the link loss, at least 5 expected", host.in_log.size() - logged));
    check_first_frames(logged, "after SS.Disabled");
  endtask

  // The host goes quiet in U0, so Recovery times out into SS.Inactive, which
  // times out into Rx.Detect.
  task automatic link_loss_inactive();
    int logged;
    traffic(1, 40);
    pclk_cycles(3000);
    $display("%0t: the host goes quiet in U0", $time);
    host.go_quiet();
    decoder.desync(NEVER, 1);
    logged = host.in_log.size();
    inactive_to_polling();
    tclk_cycles(1500);
    traffic_stop();
    drain();
    report_lanes();
    final_checks();
    if (host.in_log.size() - logged < 5)
      error($sformatf("%0d IN packets after SS.Inactive, at least 5 expected", host.in_log.size() - logged));
    check_first_frames(logged, "after SS.Inactive");
  endtask

  // The host sends idle blocks of 0x00 in Recovery.Idle, which never complete
  // it, so the block must time out into SS.Inactive after the full 2,000
  // ticks. Trace is drained first, because the training tick is too short for
  // PENDING_HP while DPs flow.
  task automatic recovery_idle_timeout();
    int measured;
    int lowest;
    int highest;
    int logged;
    traffic(1, 40);
    pclk_cycles(3000);
    traffic_stop();
    drain();
    apb_write(LINK_TICK, TRAINING_LINK_TICK);
    apply();
    host.link_tick = TRAINING_LINK_TICK;
    $display("%0t: idle data blocks of 0x00 in Recovery.Idle until its time-out", $time);
    host.idle_timeout_case(8'h00, RECOVERY_IDLE_TICKS * TRAINING_LINK_TICK + 2000, measured);
    logged = host.in_log.size();

    // The time-out ends after more than 1,999 ticks and at most 2,000. The SDS
    // and the electrical idle each leave on the next block start, which moves
    // the measure by up to five cycles either way.
    lowest = (RECOVERY_IDLE_TICKS - 1) * TRAINING_LINK_TICK - 5;
    highest = RECOVERY_IDLE_TICKS * TRAINING_LINK_TICK + 6;
    $display("%0t: Recovery.Idle left after %0d cycles, %0.2f ticks of %0d", $time, measured,
             real'(measured) / TRAINING_LINK_TICK, TRAINING_LINK_TICK);
    if (measured < lowest || measured > highest)
      error($sformatf("Recovery.Idle time-out after %0d cycles, expected %0d to %0d (%0d ticks of %0d)", measured,
                      lowest, highest, RECOVERY_IDLE_TICKS, TRAINING_LINK_TICK));
    wait_status(32'hF8, 32'h70, 20, "SS.Inactive after the Recovery.Idle time-out");
    inactive_to_polling();
    traffic(1, 40);
    tclk_cycles(1500);
    traffic_stop();
    drain();
    report_lanes();
    final_checks();
    if (host.in_log.size() - logged < 5)
      error($sformatf("%0d IN packets after the Recovery.Idle time-out, at least 5 expected", host.in_log.size() - logged));
    check_first_frames(logged, "after the Recovery.Idle time-out");
  endtask

  // With the host quiet, a tick of two cycles keeps the 12 ms time-outs at
  // 24,000 cycles, and the link must pass SS.Inactive and Rx.Detect into
  // Polling. The host stays quiet in Polling until the training tick is
  // back, because its LFPS checks count in ticks.
  task automatic inactive_to_polling();
    logic [31:0] status;
    bit inactive;
    apb_write(LINK_TICK, 2);
    apply();
    inactive = 0;
    for (int i = 0; i < 3000; i++) begin
      apb_read(STATUS, status);
      if (status[7:4] == 4'd7)
        inactive = 1;
      if (inactive && status[7:4] == 4'd2)
        break;
      pclk_cycles(40);
    end
    if (!inactive)
      error("the link never shows SS.Inactive after the host went quiet");
    else if (status[7:4] != 4'd2)
      error($sformatf("LTSSM state %0d after SS.Inactive, expected Polling", status[7:4]));
    $display("%0t: Polling after SS.Inactive and Rx.Detect", $time);

    apb_write(LINK_TICK, TRAINING_LINK_TICK);
    apply();
    host.link_tick = TRAINING_LINK_TICK;
    pclk_cycles(30 * TRAINING_LINK_TICK);
    host.quiet = 0;
    link_up();
  endtask

  // REGISTERS
  task automatic check_read(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== wanted)
      error($sformatf("%s at %03h reads %08h, expected %08h", what, address, value, wanted));
  endtask

  task automatic check_unmapped(logic [11:0] address);
    logic [31:0] value;
    bit slverr;
    apb_access(1, address, 32'hFFFF_FFFF, value, slverr);
    if (!slverr)
      error($sformatf("write to unmapped %03h completes without PSLVERR", address));
    apb_access(0, address, 0, value, slverr);
    if (!slverr || value != 0)
      error($sformatf("read of unmapped %03h gives %08h, PSLVERR %0d", address, value, slverr));
  endtask

  task automatic watermark_write(logic [31:0] value, bit refused, logic [31:0] wanted);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1, WATERMARK, value, rdata, slverr);
    if (slverr != refused)
      error($sformatf("WATERMARK write of %0d completes with PSLVERR %0d, expected %0d", value, slverr, refused));
    check_read(WATERMARK, wanted, $sformatf("WATERMARK after a write of %0d", value));
  endtask

  // Another domain held in reset must never hold the APB bus. A write that
  // waits on an apply or a command must complete within APB_BOUND cycles,
  // and the domain must then leave reset with the configuration applied.
  localparam int APB_BOUND = 64;

  task automatic bounded_write(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] rdata;
    bit slverr;
    apb_limit = APB_BOUND;
    apb_rule = $sformatf(" (%s); an APB transfer must complete while another domain is held in reset", what);
    apb_access(1, address, value, rdata, slverr);
    apb_limit = 2000;
    apb_rule = "";
    $display("%s: %0d wait states", what, apb_waits);
    if (slverr)
      error($sformatf("PSLVERR on %s", what));
  endtask

  task automatic writes_in_reset();
    $display("%0t: configuration written with pclk_reset_n held low", $time);
    @(posedge pclk);
    #(0.3 * PCLK_PERIOD);
    pclk_reset_n = 0;
    pclk_cycles(8);
    apb_write(LINK_TICK, TRAINING_LINK_TICK);
    host.link_tick = TRAINING_LINK_TICK;
    apb_write(LANE_ID, BENCH_LANE_ID);
    set_lane_ids(BENCH_LANE_ID);
    apb_write(USB_ID, {BENCH_PRODUCT, BENCH_VENDOR});
    apb_write(CONTROL, LINK_ENABLE | TRIGGER_ENABLE);
    bounded_write(APPLY, 1, "APPLY with pclk_reset_n low");
    bounded_write(WATERMARK, 900, "WATERMARK write after an APPLY with pclk_reset_n low");
    check_read(WATERMARK, 900, "WATERMARK written after an APPLY with pclk_reset_n low");
    pclk_cycles(400);
    #(0.3 * PCLK_PERIOD);
    pclk_reset_n = 1;

    // The link trains on the applied LINK_ENABLE and LINK_TICK and enumerates with the applied USB_ID.
    link_up();

    $display("%0t: CAPTURE_ENABLE applied and commands written with tclk_reset_n held low", $time);
    @(posedge tclk);
    #(0.3 * tclk_period);
    tclk_reset_n = 0;
    tclk_cycles(8);
    apb_write(WATERMARK, 960);
    apb_write(CONTROL, CAPTURE_ENABLE | LINK_ENABLE | TRIGGER_ENABLE);
    bounded_write(APPLY, 1, "APPLY with tclk_reset_n low");
    bounded_write(COMMAND, REARM, "first COMMAND write with tclk_reset_n low");
    bounded_write(COMMAND, RESTART, "second COMMAND write with tclk_reset_n low");
    tclk_cycles(400);
    #(0.3 * tclk_period);
    tclk_reset_n = 1;
    wait_status(32'h1, 32'h1, 100, "CAPTURING with the CAPTURE_ENABLE applied while tclk was in reset");
    capture_open = 1;
  endtask

  task automatic run_registers();
    logic [11:0] rw_address [7];
    logic [31:0] rw_mask [7];
    logic [31:0] rw_reset [7];
    logic [11:0] ro_address [7];
    logic [31:0] value;
    bit slverr;
    int previous [LANES];
    int flushes;
    watchdog_us = 200.0;
    reset_all();

    rw_address = '{CONTROL, WATERMARK, FLUSH_INTERVAL, RESTART_INTERVAL, LANE_ID, USB_ID, LINK_TICK};
    rw_mask = '{32'h7, 32'h7FF, 32'hFFFF, 32'hFF, 32'h7F7F7F7F, 32'hFFFFFFFF, 32'h3FF};
    rw_reset = '{32'h0, 32'd960, 32'h0, 32'd64, 32'h13121110, 32'h0DB01209, 32'd313};
    ro_address = '{ID_ADDRESS, STATUS, OCCUPANCY, FRAMES, IN_PACKETS, LINK_ERRORS, COMMANDS};

    // reset values
    check_read(ID_ADDRESS, 32'h44420100, "ID");
    check_read(COMMAND, 0, "COMMAND");
    check_read(APPLY, 0, "APPLY");
    foreach (rw_address[i])
      check_read(rw_address[i], rw_reset[i], "reset value");
    for (int i = 1; i < 7; i++)
      check_read(ro_address[i], 0, "status reset value");

    // PENDING_HP expires after 3 to 4 ticks and must never end before 3 us
    apb_read(LINK_TICK, value);
    if (3.0 * value * PCLK_PERIOD < 3000.0)
      error($sformatf("LINK_TICK resets to %0d, so PENDING_HP can expire after %0.1f ns, under 3 us", value,
                      3.0 * value * PCLK_PERIOD));

    // read-write fields, WATERMARK within its range
    foreach (rw_address[i]) begin
      logic [31:0] pattern;
      pattern = rw_address[i] == WATERMARK ? $urandom_range(WATERMARK_LIMIT) : $urandom();
      if (rw_address[i] != WATERMARK) begin
        apb_write(rw_address[i], 32'hFFFF_FFFF);
        check_read(rw_address[i], rw_mask[i], "all ones");
      end
      apb_write(rw_address[i], pattern);
      check_read(rw_address[i], pattern & rw_mask[i], "pattern");
      apb_write(rw_address[i], rw_reset[i]);
    end

    // WATERMARK above 987 is refused
    watermark_write(WATERMARK_LIMIT, 0, WATERMARK_LIMIT);
    watermark_write(WATERMARK_LIMIT + 1, 1, WATERMARK_LIMIT);
    watermark_write(2047, 1, WATERMARK_LIMIT);
    watermark_write(32'hFFFF_FFFF, 1, WATERMARK_LIMIT);
    apb_write(WATERMARK, 960);

    // read-only registers ignore writes
    foreach (ro_address[i]) begin
      logic [31:0] old;
      apb_read(ro_address[i], old);
      apb_access(1, ro_address[i], ~old, value, slverr);
      check_read(ro_address[i], old, "read-only after a write");
    end
    apb_write(COMMAND, 0);
    check_read(COMMAND, 0, "COMMAND");

    // unmapped addresses
    check_unmapped(12'h028);
    check_unmapped(12'h03C);
    check_unmapped(12'h058);
    check_unmapped(12'h100);
    check_unmapped(12'hFFC);
    check_unmapped(12'h006);
    foreach (rw_address[i])
      check_read(rw_address[i], rw_reset[i], "after unmapped writes");

    // bring up with each destination of the configuration held in reset in turn
    writes_in_reset();
    apb_read(STATUS, value);
    if (value[7:4] != 3 || !value[3] || !value[8] || !value[0] || value[2:1] != 0)
      error($sformatf("STATUS %08h in U0 while capturing", value));

    // a write waits while APPLY is busy
    apb_write(APPLY, 1);
    apb_write(WATERMARK, 900);
    $display("write during APPLY took %0d wait states", apb_waits);
    if (apb_waits < 2)
      error("write to WATERMARK did not wait for APPLY");
    for (int i = 0; i < 100; i++) begin
      apb_read(APPLY, value);
      if (!value[0])
        break;
    end
    check_read(WATERMARK, 900, "WATERMARK written during APPLY");
    apply();

    // COMMAND one-shots
    for (int l = 0; l < LANES; l++)
      previous[l] = syncreq_pulses[l];
    command(RESTART);
    tclk_cycles(100);
    for (int l = 0; l < LANES; l++)
      if (syncreq_pulses[l] != previous[l] + 1)
        error($sformatf("RESTART gives %0d syncreq pulses on lane %0d", syncreq_pulses[l] - previous[l], l));
    flushes = lane[0].master.flush_requests;
    command(FLUSH);
    command(REARM);
    $display("second COMMAND write took %0d wait states", apb_waits);
    tclk_cycles(200);
    if (lane[0].master.flush_requests != flushes + 1)
      error("FLUSH is not a one-shot");
    for (int l = 0; l < LANES; l++)
      if (syncreq_pulses[l] != previous[l] + 3)
        error($sformatf("RESTART, FLUSH and REARM give %0d syncreq pulses on lane %0d",
                        syncreq_pulses[l] - previous[l], l));
    check_read(COMMAND, 0, "COMMAND");

    // counters against the host
    traffic(1, 30);
    tclk_cycles(1500);
    traffic_stop();
    drain();
    final_checks();
    tclk_cycles(200);
    check_read(FRAMES, decoder.frames, "FRAMES");
    check_read(IN_PACKETS, host.in_packets, "IN_PACKETS");
    check_read(OCCUPANCY, 0, "OCCUPANCY");
    check_read(LINK_ERRORS, 0, "LINK_ERRORS");
    check_read(COMMANDS, 0, "COMMANDS");
  endtask

endmodule
