// Link training and status state machine with the link timer base.
module dbc_ltssm (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        cfg_link_enable,
  input  logic [9:0]  cfg_link_tick,

  // Receive side
  input  logic        got_ts1,
  input  logic        got_ts2,
  input  logic        got_hot_reset,
  input  logic        got_sds,
  input  logic        got_data,
  input  logic        got_idle,
  input  logic        got_bad,
  input  logic        rx_lock,
  input  logic        lfps_active,
  input  logic        lfps_start,
  input  logic        phy_status,
  input  logic        receiver_present,
  input  logic        tx_idle,         // electrical idle from the next cycle

  // Transmit side
  input  logic        sent_ts2,
  input  logic        sent_data,

  // Link layer
  input  logic        link_error,
  input  logic        u3_request,

  output logic        tick,
  output logic [1:0]  tx_mode,
  output logic        ts_hot_reset,
  output logic        lfps,
  output logic        detect_rx,
  output logic [1:0]  power_down,
  output logic        flow_active,
  output logic        link_clear,
  output logic        advertise,
  output logic        link_u0,
  output logic [3:0]  link_state,
  output logic        link_hot_reset,
  output logic        link_first_u0,
  output logic [15:0] sta_recoveries
);

  localparam logic [3:0] DISABLED     = 4'd0;
  localparam logic [3:0] RX_DETECT    = 4'd1;
  localparam logic [3:0] POLL_LFPS    = 4'd2;
  localparam logic [3:0] POLL_ACTIVE  = 4'd3;
  localparam logic [3:0] POLL_CONFIG  = 4'd4;
  localparam logic [3:0] POLL_IDLE    = 4'd5;
  localparam logic [3:0] U0           = 4'd6;
  localparam logic [3:0] U3           = 4'd7;
  localparam logic [3:0] U3_WAKE      = 4'd8;
  localparam logic [3:0] REC_ACTIVE   = 4'd9;
  localparam logic [3:0] REC_CONFIG   = 4'd10;
  localparam logic [3:0] REC_IDLE     = 4'd11;
  localparam logic [3:0] HOT_RESET    = 4'd12;
  localparam logic [3:0] HOT_EXIT     = 4'd13;
  localparam logic [3:0] INACTIVE     = 4'd14;

  localparam logic [1:0] MODE_QUIET = 2'd0;
  localparam logic [1:0] MODE_TS1   = 2'd1;
  localparam logic [1:0] MODE_TS2   = 2'd2;
  localparam logic [1:0] MODE_DATA  = 2'd3;

  // State time-outs in ticks of 1 us
  localparam logic [18:0] LFPS_TIMEOUT   = 19'd360000;  // tPollingLFPSTimeout
  localparam logic [18:0] LONG_TIMEOUT   = 19'd12000;   // 12 ms, also Rx.Detect.Quiet
  localparam logic [18:0] CONFIG_TIMEOUT = 19'd6000;    // tRecoveryConfigurationTimeout
  localparam logic [18:0] IDLE_TIMEOUT   = 19'd2000;    // Polling.Idle, Recovery.Idle, Hot Reset.Exit
  localparam logic [3:0]  LFPS_TICKS     = 4'd10;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic        entering;
  logic [9:0]  tick_count;
  logic [18:0] state_ticks;
  logic [18:0] state_limit;
  logic        timed_out;
  logic [3:0]  period;
  logic [2:0]  tries;
  logic        detecting;
  logic        exhausted;
  logic [1:0]  power_given;     // pipe_power_down out of reset
  logic        power_pending;   // pipe_phy_status owed for the last change
  logic        running;         // pclk_rst_n one cycle late
  logic        burst;
  logic        burst_started;
  logic [4:0]  sent_count;
  logic [3:0]  received_count;
  logic [2:0]  after_count;
  logic        first_received;
  logic        sds_seen;
  logic        idle_seen;
  logic        wake_armed;
  logic        try_due;
  logic        lfps_done;
  logic        ts_break;
  logic [1:0]  power_now;
  logic        power_load;
  logic        power_ready;

  // LINK TICK
  assign tick = {1'b0, tick_count} + 11'd1 >= {1'b0, cfg_link_tick};

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || tick) begin
      tick_count <= 10'd0;
    end else begin
      tick_count <= tick_count + 10'd1;
    end
  end

  // NEXT STATE
  always_comb begin
    case (state)
      POLL_LFPS:                    state_limit = LFPS_TIMEOUT;
      REC_CONFIG:                   state_limit = CONFIG_TIMEOUT;
      POLL_IDLE, REC_IDLE, HOT_EXIT: state_limit = IDLE_TIMEOUT;
      default:                      state_limit = LONG_TIMEOUT;
    endcase
  end

  // In Rx.Detect the state timer spaces the tries, the first one at once.
  // It restarts at each power state change and bounds the wait for its answer.
  assign timed_out = state_ticks == state_limit;
  assign try_due   = power_ready && !detecting && (tries == 3'd0 || timed_out);
  assign lfps_done = sent_count == 5'd16 && received_count == 4'd2 && after_count == 3'd4 && !burst;
  assign ts_break  = got_sds || got_data || got_bad || !rx_lock;

  always_comb begin
    next_state = state;
    case (state)
      DISABLED: begin
        if (!exhausted) begin
          next_state = RX_DETECT;
        end
      end
      RX_DETECT: begin
        if (detecting && phy_status && receiver_present) begin
          next_state = POLL_LFPS;
        end else if (detecting && phy_status && tries == 3'd7) begin
          next_state = DISABLED;
        end
      end
      POLL_LFPS: begin
        if (timed_out) begin
          next_state = RX_DETECT;
        end else if (lfps_done) begin
          next_state = POLL_ACTIVE;
        end
      end
      POLL_ACTIVE: begin
        if (timed_out) begin
          next_state = RX_DETECT;
        end else if (received_count == 4'd8) begin
          next_state = POLL_CONFIG;
        end
      end
      POLL_CONFIG: begin
        if (timed_out) begin
          next_state = RX_DETECT;
        end else if (received_count == 4'd8 && sent_count == 5'd16) begin
          next_state = POLL_IDLE;
        end
      end
      POLL_IDLE: begin
        if (timed_out) begin
          next_state = RX_DETECT;
        end else if (idle_seen && sent_count == 5'd2) begin
          next_state = U0;
        end
      end
      U0: begin
        if (link_error || got_ts1 || !rx_lock) begin
          next_state = REC_ACTIVE;
        end else if (u3_request) begin
          next_state = U3;
        end
      end
      U3: begin
        if (wake_armed && lfps_start) begin
          next_state = U3_WAKE;
        end
      end
      U3_WAKE: begin
        if (burst_started && !burst) begin
          next_state = REC_ACTIVE;
        end
      end
      REC_ACTIVE: begin
        if (timed_out) begin
          next_state = INACTIVE;
        end else if (got_ts2 && got_hot_reset) begin
          next_state = HOT_RESET;
        end else if (received_count == 4'd8) begin
          next_state = REC_CONFIG;
        end
      end
      REC_CONFIG: begin
        if (timed_out) begin
          next_state = INACTIVE;
        end else if (got_ts2 && got_hot_reset) begin
          next_state = HOT_RESET;
        end else if (received_count == 4'd8 && sent_count == 5'd16) begin
          next_state = REC_IDLE;
        end
      end
      REC_IDLE: begin
        if (timed_out) begin
          next_state = INACTIVE;
        end else if (idle_seen && sent_count == 5'd2) begin
          next_state = U0;
        end
      end
      HOT_RESET: begin
        if (timed_out) begin
          next_state = INACTIVE;
        end else if (received_count == 4'd8) begin
          next_state = HOT_EXIT;
        end
      end
      HOT_EXIT: begin
        if (timed_out) begin
          next_state = INACTIVE;
        end else if (idle_seen && sent_count == 5'd2) begin
          next_state = U0;
        end
      end
      INACTIVE: begin
        if (timed_out) begin
          next_state = RX_DETECT;
        end
      end
      default: begin
        next_state = DISABLED;
      end
    endcase
    if (!cfg_link_enable) begin
      next_state = DISABLED;
    end
  end

  assign entering = next_state != state;

  // POWER STATES
  always_comb begin
    case (state)
      DISABLED:  power_now = 2'd3;
      RX_DETECT: power_now = 2'd2;
      U3:        power_now = 2'd3;
      default:   power_now = 2'd0;
    endcase
  end

  // The PHY gets a change only once it has answered the one before, so each
  // pipe_phy_status belongs to the change it follows. A lower state also
  // waits for electrical idle, which itself waits for the end of the block in
  // progress. An answer still missing when the state timer expires is given
  // up, and the timer restarts at each change.
  assign power_load  = !power_pending && power_now != power_given && (power_now == 2'd0 || tx_idle);
  assign power_ready = !power_pending && power_now == power_given;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      power_given <= 2'd3;
    end else if (power_load) begin
      power_given <= power_now;
    end
  end

  // A pclk reset takes pipe_power_down to P3 at once, and the PHY may answer
  // while the reset lasts or after it. So these two flops have no reset, and
  // a reset that cuts into a running domain out of P3 counts as a change.
  always_ff @(posedge pclk) begin
    running <= pclk_rst_n;
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      if (running && power_given != 2'd3) begin
        power_pending <= 1'b1;
      end else if (phy_status) begin
        power_pending <= 1'b0;
      end
    end else if (power_load) begin
      power_pending <= 1'b1;
    end else if (phy_status || timed_out) begin
      power_pending <= 1'b0;
    end
  end

  // STATE AND TIMERS
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      state       <= DISABLED;
      state_ticks <= 19'd0;
      exhausted   <= 1'b0;
    end else begin
      state <= next_state;

      if (entering || power_load || state == RX_DETECT && try_due) begin
        state_ticks <= 19'd0;
      end else if (tick && !timed_out) begin
        state_ticks <= state_ticks + 19'd1;
      end

      if (!cfg_link_enable) begin
        exhausted <= 1'b0;
      end else if (state == RX_DETECT && next_state == DISABLED) begin
        exhausted <= 1'b1;
      end
    end
  end

  // SUBSTATE COUNTERS
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || entering) begin
      period         <= 4'd0;
      detecting      <= 1'b0;
      burst          <= 1'b0;
      burst_started  <= 1'b0;
      sent_count     <= 5'd0;
      received_count <= 4'd0;
      after_count    <= 3'd0;
      first_received <= 1'b0;
      wake_armed     <= 1'b0;
    end else begin
      case (state)
        RX_DETECT: begin
          if (try_due) begin
            detecting <= 1'b1;
          end else if (detecting && phy_status) begin
            detecting <= 1'b0;
          end
        end

        POLL_LFPS: begin
          if (tick && power_ready) begin
            burst_started <= 1'b1;
            if (!burst_started || period == LFPS_TICKS - 4'd1) begin
              burst  <= 1'b1;
              period <= 4'd0;
            end else begin
              burst  <= 1'b0;
              period <= period + 4'd1;
            end
            if (burst && sent_count != 5'd16) begin
              sent_count <= sent_count + 5'd1;
            end
            if (burst && received_count != 4'd0 && after_count != 3'd4) begin
              after_count <= after_count + 3'd1;
            end
          end
          if (lfps_start && received_count != 4'd2) begin
            received_count <= received_count + 4'd1;
          end
        end

        POLL_ACTIVE, REC_ACTIVE: begin
          if (got_ts1 || got_ts2) begin
            if (received_count != 4'd8) begin
              received_count <= received_count + 4'd1;
            end
          end else if (ts_break && received_count != 4'd8) begin
            received_count <= 4'd0;
          end
        end

        POLL_CONFIG, REC_CONFIG: begin
          if (got_ts2) begin
            first_received <= 1'b1;
            if (received_count != 4'd8) begin
              received_count <= received_count + 4'd1;
            end
          end else if ((got_ts1 || ts_break) && received_count != 4'd8) begin
            received_count <= 4'd0;
          end
          if (sent_ts2 && (first_received || got_ts2) && sent_count != 5'd16) begin
            sent_count <= sent_count + 5'd1;
          end
        end

        HOT_RESET: begin
          if (got_ts2 && !got_hot_reset) begin
            if (received_count != 4'd8) begin
              received_count <= received_count + 4'd1;
            end
          end else if ((got_ts1 || got_ts2 || ts_break) && received_count != 4'd8) begin
            received_count <= 4'd0;
          end
        end

        POLL_IDLE, REC_IDLE, HOT_EXIT: begin
          if (sent_data && sent_count != 5'd2) begin
            sent_count <= sent_count + 5'd1;
          end
        end

        U3: begin
          // Wake is taken only after the link has been seen idle in P3.
          if (power_ready && !lfps_active) begin
            wake_armed <= 1'b1;
          end
        end

        U3_WAKE: begin
          if (tick && power_ready) begin
            burst_started <= 1'b1;
            burst         <= !burst_started;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      tries <= 3'd0;
    end else if (state != RX_DETECT) begin
      tries <= 3'd0;
    end else if (detecting && phy_status) begin
      tries <= tries + 3'd1;
    end
  end

  // SDS AND IDLE BLOCK FROM THE PARTNER
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || got_ts1 || got_ts2 || (entering && (next_state == POLL_ACTIVE || next_state == REC_ACTIVE || next_state == HOT_RESET))) begin
      sds_seen  <= 1'b0;
      idle_seen <= 1'b0;
    end else if (got_sds) begin
      sds_seen  <= 1'b1;
    end else if (got_idle && sds_seen) begin
      idle_seen <= 1'b1;
    end
  end

  // PHY REQUESTS
  always_comb begin
    case (state)
      POLL_ACTIVE, REC_ACTIVE:                tx_mode = MODE_TS1;
      POLL_CONFIG, REC_CONFIG, HOT_RESET:     tx_mode = MODE_TS2;
      POLL_IDLE, U0, REC_IDLE, HOT_EXIT:      tx_mode = MODE_DATA;
      default:                                tx_mode = MODE_QUIET;
    endcase
  end

  assign ts_hot_reset = state == HOT_RESET;
  assign lfps         = burst;
  assign detect_rx    = detecting;
  assign power_down   = power_given;

  // LINK LAYER CONTROL
  assign flow_active = tx_mode == MODE_DATA;

  // Hot Reset empties the header buffers and restarts the sequence numbers,
  // as Rx.Detect does, so that U0 after it starts as U0 after Polling.
  assign link_clear  = state == DISABLED || state == RX_DETECT || state == HOT_RESET;
  assign link_u0     = state == U0;

  always_comb begin
    case (state)
      DISABLED:                           link_state = 4'd0;
      RX_DETECT:                          link_state = 4'd1;
      POLL_LFPS, POLL_ACTIVE, POLL_CONFIG, POLL_IDLE:
                                          link_state = 4'd2;
      U0:                                 link_state = 4'd3;
      U3, U3_WAKE:                        link_state = 4'd4;
      REC_ACTIVE, REC_CONFIG, REC_IDLE:   link_state = 4'd5;
      HOT_RESET, HOT_EXIT:                link_state = 4'd6;
      default:                            link_state = 4'd7;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      advertise      <= 1'b0;
      link_first_u0  <= 1'b0;
      link_hot_reset <= 1'b0;
      sta_recoveries <= 16'd0;
    end else begin
      advertise      <= entering && next_state == U0;
      link_first_u0  <= state == POLL_IDLE && next_state == U0;
      link_hot_reset <= state == HOT_EXIT && next_state == U0;
      if (entering && next_state == REC_ACTIVE) begin
        sta_recoveries <= sta_recoveries + 16'd1;
      end
    end
  end

endmodule
