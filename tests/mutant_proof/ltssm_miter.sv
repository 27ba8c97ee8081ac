// Original and mutated link state machine driven by the same inputs.
module ltssm_miter (
  input logic       pclk,
  input logic       pclk_rst_n,
  input logic       cfg_link_enable,
  input logic [9:0] cfg_link_tick,
  input logic       got_ts1,
  input logic       got_ts2,
  input logic       got_hot_reset,
  input logic       got_sds,
  input logic       got_data,
  input logic       got_idle,
  input logic       got_bad,
  input logic       rx_lock,
  input logic       lfps_active,
  input logic       lfps_start,
  input logic       phy_status,
  input logic       receiver_present,
  input logic       tx_idle,
  input logic       sent_ts2,
  input logic       sent_data,
  input logic       link_error,
  input logic       u3_request
);

  logic [33:0] original;
  logic [33:0] mutant;
  logic        reset_seen = 1'b0;

  // DESIGNS
  dbc_ltssm u_original (
    .*,
    .tick           (original[0]),
    .tx_mode        (original[2:1]),
    .ts_hot_reset   (original[3]),
    .lfps           (original[4]),
    .detect_rx      (original[5]),
    .power_down     (original[7:6]),
    .flow_active    (original[8]),
    .link_clear     (original[9]),
    .advertise      (original[10]),
    .link_u0        (original[11]),
    .link_state     (original[15:12]),
    .link_hot_reset (original[16]),
    .link_first_u0  (original[17]),
    .sta_recoveries (original[33:18])
  );

  dbc_ltssm_mutant u_mutant (
    .*,
    .tick           (mutant[0]),
    .tx_mode        (mutant[2:1]),
    .ts_hot_reset   (mutant[3]),
    .lfps           (mutant[4]),
    .detect_rx      (mutant[5]),
    .power_down     (mutant[7:6]),
    .flow_active    (mutant[8]),
    .link_clear     (mutant[9]),
    .advertise      (mutant[10]),
    .link_u0        (mutant[11]),
    .link_state     (mutant[15:12]),
    .link_hot_reset (mutant[16]),
    .link_first_u0  (mutant[17]),
    .sta_recoveries (mutant[33:18])
  );

  // RESET
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The power state handshake keeps its flops through reset, so both copies
  // start with the same values.
  always_comb begin
    if (!reset_seen) begin
      assume (!pclk_rst_n);
      assume (u_original.running == u_mutant.running);
      assume (u_original.power_given == u_mutant.power_given);
      assume (u_original.power_pending == u_mutant.power_pending);
    end
  end

  // OUTPUTS
  always_comb begin
    if (reset_seen) begin
      assert (original == mutant);
    end
  end

`ifndef OUTPUTS_ONLY
  // INVARIANTS
  // Match every other register, and after_count in POLL_LFPS, the only state
  // that reads it. The output check alone is not inductive.
  always_comb begin
    if (reset_seen) begin
      assert (u_original.tick_count     == u_mutant.tick_count);
      assert (u_original.running        == u_mutant.running);
      assert (u_original.power_given    == u_mutant.power_given);
      assert (u_original.power_pending  == u_mutant.power_pending);
      assert (u_original.state          == u_mutant.state);
      assert (u_original.state_ticks    == u_mutant.state_ticks);
      assert (u_original.exhausted      == u_mutant.exhausted);
      assert (u_original.period         == u_mutant.period);
      assert (u_original.detecting      == u_mutant.detecting);
      assert (u_original.burst          == u_mutant.burst);
      assert (u_original.burst_started  == u_mutant.burst_started);
      assert (u_original.sent_count     == u_mutant.sent_count);
      assert (u_original.received_count == u_mutant.received_count);
      assert (u_original.first_received == u_mutant.first_received);
      assert (u_original.wake_armed     == u_mutant.wake_armed);
      assert (u_original.tries          == u_mutant.tries);
      assert (u_original.sds_seen       == u_mutant.sds_seen);
      assert (u_original.idle_seen      == u_mutant.idle_seen);
      if (u_original.state == u_original.POLL_LFPS) begin
        assert (u_original.after_count == u_mutant.after_count);
      end
    end
  end
`else
  // STEERING
  // Hold reset off, the link enabled, a tick every cycle, the transmitter
  // idle, the PHY answering at once and the partner present. An after_count
  // mutant changes the outputs only after sixteen LFPS bursts, too deep for a
  // free BMC.
  always_comb begin
    if (reset_seen) begin
      assume (pclk_rst_n && cfg_link_enable && cfg_link_tick == 10'd1);
      assume (phy_status && receiver_present && tx_idle);
    end
  end
`endif

endmodule
