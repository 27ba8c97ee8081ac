module usb_host_phy
  import usb_host_pkg::*;
(
  input  logic        pclk,
  input  logic [31:0] pipe_tx_data,
  input  logic        pipe_tx_data_valid,
  input  logic        pipe_tx_start_block,
  input  logic [3:0]  pipe_tx_sync_header,
  input  logic        pipe_tx_elec_idle,
  input  logic        pipe_tx_detect_rx,
  input  logic [1:0]  pipe_power_down,
  output logic [31:0] pipe_rx_data,
  output logic        pipe_rx_data_valid,
  output logic        pipe_rx_start_block,
  output logic [3:0]  pipe_rx_sync_header,
  output logic        pipe_rx_valid,
  output logic [2:0]  pipe_rx_status,
  output logic        pipe_rx_elec_idle,
  output logic        pipe_phy_status
);

  // BENCH INTERFACE
  int in_grant = 0;
  byte in_payload[$];
  int in_packets = 0;
  bit corrupt_next_header = 0;
  bit corrupt_next_dpp = 0;
  bit lbad_next_device_header = 0;
  bit drop_next_lgood = 0;
  bit hold_in_lgood = 0;          // send no LGOOD from the next bulk IN DPH on, until the link leaves U0
  int link_tick = 313;
  int errors = 0;
  bit retry_next_in = 0;          // discard the next good IN DP and ask for it again
  bit skip_next_out_sequence = 0; // send the next OUT DP one sequence number ahead
  bit receiver_present = 1;       // answer receiver detection with 3'b011
  int power_status_delay = 4;     // pclk cycles from a change of pipe_power_down to its pipe_phy_status
  int detect_status_delay = 8;    // pclk cycles from pipe_tx_detect_rx rising to its pipe_phy_status
  int detect_tries = 0;           // receiver detections started
  string rule_case = "";          // names the bench case in every failure while set
  int response_limit = 20000;     // pclk cycles a protocol answer may take
  int recoveries = 0;
  int connections = 0;
  int in_bytes = 0;
  bit verbose = 0;                // print every header, link command and control block
  bit lose_advert_lgood = 0;      // send the LGOOD of the next advertisement with a bad CRC-5
  bit hold_credits[1:2] = '{0, 0}; // keep LCRD1_x or LCRD2_x back until release_credits
  bit in_withhold = 0;            // take no IN DP and send no ACK until release_in
  int in_withheld = 0;            // IN DPs seen while withheld
  usb_packet in_withheld_log[$];  // those DPs, payload included
  int in_ack_batch = 0;           // acknowledge the next this many IN DPs with one ACK, or fewer if one carries EOB
  logic [127:0] control_blocks[$]; // sent in U0 in place of the next data blocks
  usb_packet out_log[$];          // bulk OUT TPs from the device in arrival order, ERDY included
  usb_packet in_log[$];           // bulk IN DPs taken into in_payload
  usb_packet abandoned[$];        // device headers left unacknowledged at a Hot Reset
  int in_erdys = 0;
  int in_nrdys = 0;
  int in_grant_cycle = -1;        // cycle the last word of the latest IN grant reaches pipe_rx

  // LINK RULE CASES
  bit lgood_skip = 0;             // hold the next device header's LGOOD back and acknowledge only the header after it
  bit advert_lcrd_first = 0;      // at the next U0 entry, LCRD1_A goes out ahead of the LGOOD advertisement
  int advert_lgo_first = 0;       // at the next U0 entry, LGO_U1 (1) or LGO_U3 (3) goes out ahead of the LGOOD advertisement
  bit lose_advert_lcrd2 = 0;      // send every LCRD2 of the next advertisement with a bad CRC-5
  bit header_first = 0;           // at the next U0 entry, an ITP goes out at once, ahead of everything
  bit dph_first = 0;              // at the next U0 entry, an OUT DPH follows the LGOOD at once, ahead of the credits
  int bad_header_repeats = 0;     // the next header goes out with a bad CRC-16 this many times, resends included
  int advert_limit[1:2] = '{4, 4}; // credits of each type advertised at the next entry to U0 from Recovery
  int recover_in_dpp = -1;        // enter Recovery after this many words of the next bulk IN DPP
  int training_break = 0;         // at the next Active entry, an unknown control block replaces the TS1 after this many
  int training_break_sets = -1;   // TS1 or TS2 sent since that block, -1 while none is out
  bit quiet = 0;                  // no blocks, no LFPS and no answer, as if the far end were gone; detection still sees it
  int lgood_skipped = -1;
  usb_packet bad_packet;
  int bad_in_row = 0;
  int u0_headers[1:2] = '{0, 0};   // device headers of each type since the last U0 entry
  logic [4:0] u0_first_in = 0;     // sequence number of the first bulk IN DPH since the last U0 entry
  logic [4:0] last_in_sent = 0;    // sequence number of the latest bulk IN DPH seen

  typedef enum int {
    STATE_DOWN,
    STATE_LFPS,
    STATE_ACTIVE,
    STATE_CONFIGURATION,
    STATE_IDLE,
    STATE_U0,
    STATE_U3,
    STATE_WAKE,
    STATE_HOT_RESET
  } host_state_t;

  typedef enum int {
    PARSE_IDLE,
    PARSE_SET,
    PARSE_HEADER,
    PARSE_COMMAND,
    PARSE_PAYLOAD_START,
    PARSE_PAYLOAD,
    PARSE_PAYLOAD_END
  } parse_state_t;

  // FRAMING CASES
  // Each knob acts once, on the next unit that it fits, and then clears.
  bit host_gaps = 1;                 // Idle runs of varying length before the host's units
  framing_set_t hit_set = SET_NONE;  // the next framing ordered set of this kind goes out with symbols hit
  logic [3:0] hit_symbols = 4'b0000; // the symbols hit, bit 0 for symbol 0
  int hit_value = -1;                // the hit symbols take this value after an Idle Symbol, or -1 to have bits 7 and 0 flipped
  bit hit_idle_before = 0;           // the Idle Symbol just before the next DPHSTART goes out as DPHP
  int hit_replica = 0;               // the next DPH's first (1) or second (2) replica goes out wrong
  bit dph_bad_crc = 0;               // the next DPH goes out with a bad CRC-16
  int abort_next_dpp = 0;            // DPPABORT in place of the next DPP (1) or of its DPPEND (2)
  int replica_length = -1;           // both replicas of the next DPH carry this length
  bit follow_bad_header = 0;         // the header after the next bad one goes out straight behind it
  int host_starts[16];               // host units started at each symbol of a data block

  // DP PLACEMENT CASES
  // They act on the next DP with a payload and clear as they are placed.
  int dp_skp_blocks[$];              // a SKP ordered set after this many data blocks of the DP, -1 at its last block boundary
  int dp_valid_gaps = 0;             // cycles with pipe_rx_data_valid low between two words of the DP, one per data block
  int dp_start_symbol = -1;          // the DP starts at this symbol of a data block, -1 where the Idle runs put it
  bit dp_idle_cycle = 0;             // the DP starts in the last data block before the empty PIPE cycle
  int dp_idle_offsets[$];            // DP symbols sent before each empty PIPE cycle that fell inside it
  int dp_skp_offsets[$];             // DP symbols sent before each SKP ordered set placed inside it
  int dp_gap_offsets[$];             // DP symbols sent before each such cycle

  // IDLE SUBSTATE CASES
  bit early_advert = 0;                 // advertise after one idle block, while the device is still in its Idle substate
  logic [7:0] idle_fill = IDLE_SYMBOL;  // symbol of the idle data blocks sent in the Idle substate
  bit hold_idle = 0;                    // stay in the Idle substate
  int early_adverts = 0;                // U0 entries with the host's LGOOD out before the device's arrived
  int idle_units = 0;                   // device units received while the host is in its Idle substate
  int device_sds_cycle = -1;            // cycle of the last word of the device's latest SDS
  int device_idle_cycle = -1;           // first cycle of the device's latest electrical idle in P0
  bit device_sending = 0;
  int window_headers = 0;               // headers sent behind a bad header and before the LRTY

  // SKP STATISTICS
  int skp_owed_peak = 0;
  int skp_received = 0;
  int data_blocks_received = 0;

  // HOST STATE
  host_state_t state = STATE_DOWN;
  bit polling = 0;
  int cycle = 0;

  // PHY STATUS STATE
  logic [1:0] power_state = 2'd0;
  int status_delay[$];
  logic [2:0] status_value[$];
  bit status_detect[$];
  bit detect_active = 0;
  bit power_acknowledged = 0;      // the latest power state change has had its pipe_phy_status
  int power_changes_pending = 0;
  bit detect_answered = 0;
  int detect_failures = 0;
  int detect_rise = -1;
  bit phy_status_next;
  logic [2:0] rx_status_next;

  // LFPS STATE
  bit device_lfps = 0;
  int device_lfps_rise = -1;
  int device_lfps_previous = -1;
  int host_bursts_sent = 0;
  int host_bursts_received = 0;
  int host_bursts_after = 0;
  int lfps_start = 0;
  bit host_lfps_on = 0;
  bit wake_started = 0;
  bit wake_answered = 0;
  bit wake_answer_done = 0;
  int wake_start = 0;

  // RECEIVED BLOCKS STATE
  logic [127:0] rx_block;
  logic [3:0] rx_header;
  int rx_words = 0;
  bit rx_in_block = 0;
  bit rx_armed = 0;
  bit rx_gap_armed = 0;
  int rx_since_gap = 0;
  logic [22:0] rx_scrambler;
  bit rx_scrambler_live = 0;
  int rx_data_since_skip = 0;
  bit rx_skip_exact = 0;
  bit rx_after_sds = 0;
  int rx_early_skip = 0;          // data blocks before a SKP that came early, judged at the next block

  // TRAINING STATE
  int training_count = 0;      // consecutive TS1 or TS2 in Active, TS2 in Configuration
  bit training_first = 0;      // first TS2 seen in Configuration
  int training_sent_after = 0; // TS2 sent after the first one received
  bit sds_received = 0;
  int idle_received = 0;
  int idle_sent = 0;
  bit tx_sds_sent = 0;
  bit hot_reset_request = 0;
  bit hot_reset_seen = 0;
  bit expect_device_recovery = 0;
  int device_recovery_deadline = 0;
  string device_recovery_cause;
  int training_start = 0;
  bit training_late = 0;
  int training_sets = 0;       // TS1 sent since the host entered Active
  int recovery_limit = 5000;

  // LINK STATE
  int u0_hold = 0;
  bit first_u0 = 1;
  bit expect_port_capability = 0;
  bit port_configuration_pending = 0;
  bit u3_entry = 0;
  int connection_generation = 0;

  // HOST TRANSMITTER STATE
  logic [7:0] tx_symbols[$];
  bit tx_starts[$];                // the symbol starts a unit
  int gap_index = 0;
  int skp_owed = 0;
  logic [15:0] command_queue[$];
  usb_packet header_queue[$];
  usb_packet retry_buffer[$];
  usb_packet resend_queue[$];
  int credits[1:2] = '{0, 0};      // device receive buffers free for Type 1 and Type 2
  logic [3:0] tx_number = 0;
  int host_letter[1:2] = '{0, 0};
  int dut_credit_given[1:2] = '{0, 0};
  int dut_credit_used[1:2] = '{0, 0};
  bit lbad_expected = 0;
  bit lbad_forbidden = 0;          // the third bad header in a row gets Recovery alone
  bit lbad_window = 0;             // a bad header is out and the LRTY is not
  int lbad_deadline = 0;
  int tight_units = 0;             // units that go out with no Idle run before them
  bit advert_watch = 0;
  logic [3:0] corrupted_number;
  bit out_retry_expected = 0;
  int tx_phase = 0;
  logic [127:0] tx_block;
  logic [3:0] tx_header;
  logic [22:0] tx_scrambler;
  int tx_data_since_skip = 0;
  int held_credits[1:2] = '{0, 0}; // host receive buffers kept busy, per type
  int grant_symbol = 0;           // symbols queued up to the last one of an IN grant
  bit grant_symbol_out = 0;
  int marked_ahead = -1;          // symbols queued ahead of the DP marked for a placement case
  int marked_length = 0;
  int marked_sent = -1;           // symbols of the marked DP sent, -1 before its first
  int marked_blocks = 0;          // data blocks that carried part of it
  int block_offsets[16];          // for each symbol of the block going out, 1 + its index in the marked DP, or 0
  bit gap_in_block = 0;
  bit marked_ended = 0;           // the marked DP ended in the block going out
  int fill_position = 0;          // symbol of the data block being filled

  // RECEIVED WORDS STATE
  parse_state_t parse_state = PARSE_IDLE;
  logic [7:0] parse_symbols[$];
  int parse_needed = 0;
  bit parse_dph = 0;
  int rx_symbol_index = 0;        // symbols since the device's SDS
  int rx_skp_owed = 0;            // SKP ordered sets the device owes by its count of 40 data blocks
  logic [7:0] payload_bytes[$];
  int payload_needed = 0;
  bit payload_counting = 0;
  int payload_counted = 0;
  bit payload_expected = 0;
  bit payload_drop = 0;
  usb_packet payload_packet;
  logic [3:0] rx_expected = 0;
  bit rx_ignore = 0;
  bit lgood_muted = 0;
  usb_packet unacknowledged[$];   // device headers received while the LGOOD is muted
  bit first_header = 0;           // the next device header is the first since Polling or Hot Reset
  bit after_hot_reset = 0;        // in U0 since a Hot Reset, with no Recovery since
  bit lrty_expected = 0;
  int resends_expected = 0;       // headers seen since LBAD, which must come again with the delayed bit
  int last_device_header = 0;
  int last_device_word = 0;       // cycle of the last packet or link command start from the device
  int device_word_before = 0;     // the same, before the latest start word
  int lrty_deadline = 0;
  bit adv_received = 0;
  int dut_letter[1:2] = '{0, 0};   // LCRD1_x and LCRD2_x received since U0 entry
  bit advert_pending = 0;
  bit advert_full = 0;            // U0 entry from Polling or Hot Reset, so four credits of each type
  string u0_entry = "Polling";
  int advert_deadline = 0;
  int u_request = 0;
  logic [10:0] u_answer;

  // PROTOCOL STATE
  logic [6:0] device_address = 7'd0;
  bit configured = 0;
  usb_packet ep0_events[$];
  usb_packet out_events[$];
  logic [4:0] in_expected = 0;
  logic [4:0] in_window_end = 0;
  bit in_wait_erdy = 0;
  bit in_retry_pending = 0;
  bit in_compare_pending = 0;
  bit in_hold = 0;                // no IN grants while the link is being suspended or reset
  int in_acks_held = 0;           // IN DPs taken and not yet acknowledged, from in_ack_batch
  int in_wire_bytes = 0;          // accepted IN payload counted per received word, for measure
  logic [7:0] in_discarded[$];
  logic [4:0] out_number = 0;
  bit out_halted = 0;
  bit out_wait_erdy = 0;          // flow control, from an NRDY or an ACK with NumP 0 until the ERDY
  int out_wait_start = 0;

  // PIPE DRIVE STATE
  int lock_loss = 0;              // cycles left with pipe_rx_valid held low
  logic [31:0] drive_data;
  logic drive_valid;
  logic drive_start;
  logic [3:0] drive_sync;
  logic drive_lock;
  logic drive_idle;

  function automatic void fail(input string message);
    errors++;
    if (rule_case != "")
      $error("usb host: %s: %s", rule_case, message);
    else
      $error("usb host: %s", message);
  endfunction

  function automatic string letter(input int index);
    case (index % 4)
      0: return "A";
      1: return "B";
      2: return "C";
      default: return "D";
    endcase
  endfunction

  // PHY STATUS

  function automatic void power_changed(input logic [1:0] previous, input logic [1:0] next);
    if (state == STATE_U0 && u3_entry && next == 2'd3) begin
      enter_u3();
    end else if (state == STATE_U3 && next != 2'd3 && !wake_started) begin
      fail($sformatf("device left P3 in U3 without a wake (P%0d)", next));
    end else if (state == STATE_WAKE) begin
      if (next != 2'd0)
        fail($sformatf("device moved to P%0d while waking from U3", next));
    end else if (next == 2'd2 || next == 2'd3) begin
      link_down($sformatf("device moved from P%0d to P%0d", previous, next));
    end
  endfunction

  function automatic void phy_status_step();
    int tolerance;
    phy_status_next = 1'b0;
    rx_status_next = 3'b000;

    if (pipe_power_down != power_state) begin
      power_changed(power_state, pipe_power_down);
      power_state = pipe_power_down;
      status_delay.push_back(power_status_delay);
      status_value.push_back(3'b000);
      status_detect.push_back(1'b0);
      power_acknowledged = 0;
      power_changes_pending++;
      if (power_state != 2'd2)
        detect_failures = 0;
    end

    // receiver detection in P2
    if (power_state == 2'd2 && pipe_tx_detect_rx && !detect_active) begin
      if (!power_acknowledged)
        fail("pipe_tx_detect_rx rose before the pipe_phy_status of the change to P2");
      detect_active = 1;
      detect_answered = 0;
      tolerance = link_tick / 2 + 2;
      if (detect_failures > 0 && detect_rise >= 0 && (cycle - detect_rise < 12 * link_tick - tolerance || cycle - detect_rise > 12 * link_tick + tolerance))
        fail($sformatf("receiver detection repeated after %0d cycles, expected 12 ticks (%0d)", cycle - detect_rise, 12 * link_tick));
      if (detect_failures >= 8)
        fail("receiver detection tried more than 8 times without leaving Rx.Detect");
      detect_rise = cycle;
      detect_tries++;
      status_delay.push_back(detect_status_delay);
      status_value.push_back(receiver_present ? 3'b011 : 3'b000);
      status_detect.push_back(1'b1);
      if (!receiver_present)
        detect_failures++;
    end
    if (detect_active && !pipe_tx_detect_rx) begin
      if (!detect_answered)
        fail("pipe_tx_detect_rx fell before the pipe_phy_status of its receiver detection");
      detect_active = 0;
    end
    if (pipe_tx_detect_rx && !pipe_tx_elec_idle && pipe_power_down != 2'd0)
      fail($sformatf("LFPS requested in P%0d", pipe_power_down));
    if (pipe_power_down != 2'd0 && !pipe_tx_elec_idle && !pipe_tx_detect_rx)
      fail($sformatf("transmitter out of electrical idle in P%0d", pipe_power_down));

    if (status_delay.size() > 0) begin
      status_delay[0]--;
      if (status_delay[0] <= 0) begin
        phy_status_next = 1'b1;
        rx_status_next = status_value[0];
        // A pipe_phy_status completes only the oldest change still open.
        if (status_detect[0]) begin
          detect_answered = 1;
        end else begin
          power_changes_pending--;
          power_acknowledged = power_changes_pending == 0;
        end
        void'(status_delay.pop_front());
        void'(status_value.pop_front());
        void'(status_detect.pop_front());
      end
    end
  endfunction

  // LFPS

  function automatic void device_lfps_step();
    bit now;
    int tolerance;
    int length;
    now = pipe_power_down == 2'd0 && !pipe_tx_elec_idle && pipe_tx_detect_rx;
    if (quiet) begin
      if (now && !device_lfps)
        device_lfps_rise = cycle;
      device_lfps = now;
      return;
    end
    if (now && !device_lfps) begin
      device_lfps_previous = device_lfps_rise;
      device_lfps_rise = cycle;
      case (state)
        STATE_DOWN: begin
          enter_lfps();
          host_bursts_received = 1;
        end
        STATE_LFPS: begin
          tolerance = link_tick / 2 + 2;
          if (device_lfps_previous >= lfps_start && (cycle - device_lfps_previous < 10 * link_tick - tolerance || cycle - device_lfps_previous > 10 * link_tick + tolerance))
            fail($sformatf("Polling LFPS bursts %0d cycles apart, expected 10 ticks (%0d)", cycle - device_lfps_previous, 10 * link_tick));
          host_bursts_received++;
        end
        STATE_WAKE: wake_answered = 1;
        STATE_U3: fail("device sent LFPS in U3 without a wake from the host");
        default: fail($sformatf("device sent LFPS in host state %s", state.name()));
      endcase
    end
    if (!now && device_lfps) begin
      length = cycle - device_lfps_rise;
      tolerance = link_tick / 4 + 2;
      if (length < link_tick - tolerance || length > link_tick + tolerance)
        fail($sformatf("LFPS burst of %0d cycles, expected 1 tick (%0d)", length, link_tick));
      if (state == STATE_WAKE && wake_answered)
        wake_answer_done = 1;
    end
    device_lfps = now;
  endfunction

  function automatic void host_lfps_step();
    int phase;
    host_lfps_on = 0;
    if (state == STATE_LFPS) begin
      phase = (cycle - lfps_start) % (10 * link_tick);
      host_lfps_on = phase < link_tick;
      if (phase == link_tick - 1) begin
        host_bursts_sent++;
        if (host_bursts_received > 0)
          host_bursts_after++;
        if (host_bursts_sent >= 16 && host_bursts_received >= 2 && host_bursts_after >= 4) begin
          polling = 1;
          enter_active();
        end
      end
    end else if (state == STATE_WAKE) begin
      host_lfps_on = cycle - wake_start < 2 * link_tick;
      if (!host_lfps_on && wake_answer_done && !device_lfps) begin
        enter_recovery(0, "wake from U3");
      end else if (!wake_answered && cycle - wake_start > 30 * link_tick + 2000) begin
        fail("no LFPS answer from the device to the U3 wake");
        wake_start = cycle;
      end
    end
  endfunction

  // RECEIVED BLOCKS

  function automatic void receive_step();
    bit transmitting;
    transmitting = pipe_power_down == 2'd0 && !pipe_tx_elec_idle && !pipe_tx_detect_rx;
    if (device_sending && pipe_power_down == 2'd0 && pipe_tx_elec_idle && !pipe_tx_detect_rx)
      device_idle_cycle = cycle;
    device_sending = transmitting;
    if (!transmitting || quiet) begin
      rx_in_block = 0;
      rx_words = 0;
      rx_armed = 0;
      rx_gap_armed = 0;
      return;
    end

    if (rx_gap_armed)
      rx_since_gap++;
    if (!pipe_tx_data_valid) begin
      if (rx_armed) begin
        if (rx_gap_armed && rx_since_gap != 33)
          fail($sformatf("pipe_tx_data_valid low after %0d cycles, expected one cycle in 33", rx_since_gap));
        if (rx_in_block)
          fail("pipe_tx_data_valid low inside a block");
        rx_gap_armed = 1;
        rx_since_gap = 0;
      end
      return;
    end
    if (rx_gap_armed && rx_since_gap >= 33) begin
      fail("pipe_tx_data_valid stayed high for more than 32 cycles");
      rx_gap_armed = 0;
    end

    if (pipe_tx_start_block) begin
      if (rx_in_block)
        fail($sformatf("block cut short after %0d cycles by pipe_tx_start_block", rx_words));
      rx_in_block = 1;
      rx_words = 0;
      rx_header = pipe_tx_sync_header;
      rx_armed = 1;
    end else if (!rx_in_block) begin
      if (rx_armed)
        fail("pipe_tx_data_valid high outside a block without pipe_tx_start_block");
      return;
    end
    rx_block[32 * rx_words +: 32] = pipe_tx_data;
    rx_words++;
    if (rx_words == 4) begin
      rx_in_block = 0;
      rx_words = 0;
      receive_block(rx_header, rx_block);
    end
  endfunction

  function automatic void receive_block(input logic [3:0] header, input logic [127:0] block);
    if (rx_after_sds && header != SYNC_DATA)
      fail("SDS not followed by a data block");
    rx_after_sds = 0;
    // An early SKP just before the TS1 of a Recovery entry is accepted.
    if (rx_early_skip > 0 && header == SYNC_DATA)
      fail($sformatf("SKP after %0d data blocks with none owed", rx_early_skip));
    rx_early_skip = 0;
    if (header == SYNC_CONTROL)
      receive_ordered_set(block);
    else if (header == SYNC_DATA)
      receive_data_block(block);
    else
      fail($sformatf("sync header %b is neither data nor control", header));
  endfunction

  function automatic void receive_ordered_set(input logic [127:0] block);
    if (verbose)
      $display("usb host %0d: received control block %032h after %0d data blocks", cycle, block, rx_data_since_skip);
    // The device owes one SKP ordered set for every 40 data blocks and sends
    // it once the unit in progress has ended.
    if (block == skip_set()) begin
      skp_received++;
      if (rx_skp_owed > skp_owed_peak)
        skp_owed_peak = rx_skp_owed;
      if (parse_state != PARSE_IDLE && (state == STATE_U0 || state == STATE_IDLE))
        fail($sformatf("SKP ordered set inside a unit from the device (%s)", parse_state.name()));
      if (rx_skip_exact && rx_skp_owed == 0)
        rx_early_skip = rx_data_since_skip + 1;
      else if (rx_skp_owed > 0)
        rx_skp_owed--;
      rx_skip_exact = 1;
      return;
    end
    if (block == start_data_set()) begin
      if (state == STATE_U0 && !u3_entry)
        fail("SDS received in U0");
      device_sds_cycle = cycle;
      rx_scrambler = SCRAMBLER_SEED;
      rx_scrambler_live = 1;
      rx_after_sds = 1;
      rx_data_since_skip = 0;
      rx_skp_owed = 0;
      rx_skip_exact = 1;
      sds_received = 1;
      idle_received = 0;
      parse_reset();
      if (state == STATE_HOT_RESET)
        enter_idle();
      return;
    end
    rx_scrambler_live = 0;
    if (block == training_set(0, block[15:8]))
      training_set_received(0, block[15:8]);
    else if (block == training_set(1, block[15:8]))
      training_set_received(1, block[15:8]);
    else
      fail($sformatf("unknown control block %032h", block));
  endfunction

  function automatic void receive_data_block(input logic [127:0] block);
    logic [127:0] clear;
    // Blocks that the device sends after the host has left U0 still count towards its next SKP.
    data_blocks_received++;
    rx_data_since_skip++;
    if (rx_data_since_skip == 40) begin
      rx_data_since_skip = 0;
      rx_skp_owed++;
    end
    if (rx_skp_owed > 2 && rx_skip_exact) begin
      fail($sformatf("%0d SKP ordered sets owed by the device", rx_skp_owed));
      rx_skip_exact = 0;
      rx_skp_owed = 0;
    end
    if (!rx_scrambler_live) begin
      if (state == STATE_U0 || state == STATE_IDLE)
        fail("data block without an SDS before it");
      return;
    end
    for (int k = 0; k < 16; k++)
      {rx_scrambler, clear[8 * k +: 8]} = scramble_byte(block[8 * k +: 8], rx_scrambler);
    if (state != STATE_U0 && sds_received && clear == {16{IDLE_SYMBOL}})
      idle_received++;
    for (int k = 0; k < 16; k++)
      if (state == STATE_U0 || state == STATE_IDLE)
        receive_symbol(clear[8 * k +: 8]);
  endfunction

  // TRAINING

  function automatic void training_set_received(input bit second, input logic [7:0] functionality);
    if (functionality[7:1] != 7'd0)
      fail($sformatf("TS%0d link functionality 0x%02h has reserved bits set", second + 1, functionality));
    if (!second && functionality[0])
      fail("TS1 with hot reset set");

    // training break
    if (second && state == STATE_ACTIVE && training_break > 0) begin
      fail($sformatf("device left Active after %0d TS1, before the unknown control block", training_sets));
      training_break = 0;
    end
    if (second && training_break_sets >= 0) begin
      if (training_break_sets < 8)
        fail($sformatf("device left Active %0d ordered sets after an unknown control block, expected 8", training_break_sets));
      training_break_sets = -1;
    end
    case (state)
      STATE_U0: begin
        if (second) begin
          fail("TS2 received in U0");
        end else begin
          enter_recovery(1, "TS1 received in U0");
          training_count = 1;
        end
      end
      STATE_IDLE: begin
        if (!second)
          enter_recovery(1, "TS1 received in Idle");
      end
      STATE_ACTIVE: begin
        training_count++;
        if (training_count >= 8)
          enter_configuration();
      end
      STATE_CONFIGURATION: begin
        if (second) begin
          training_count++;
          training_first = 1;
          if (functionality[0]) begin
            if (hot_reset_request) begin
              state = STATE_HOT_RESET;
              hot_reset_seen = 1;
              training_sent_after = 0;
            end else begin
              fail("device sent TS2 with hot reset set");
            end
          end
        end else if (training_count < 8) begin
          training_count = 0;
        end
      end
      STATE_HOT_RESET: begin
        if (!second)
          fail("TS1 received in Hot Reset");
      end
      default: ;
    endcase
  endfunction

  function automatic void clear_training();
    training_count = 0;
    training_first = 0;
    training_sent_after = 0;
    sds_received = 0;
    idle_received = 0;
    idle_sent = 0;
    tx_sds_sent = 0;
    training_start = cycle;
    training_late = 0;
    training_sets = 0;
  endfunction

  function automatic void enter_lfps();
    state = STATE_LFPS;
    polling = 1;
    lfps_start = cycle;
    host_bursts_sent = 0;
    host_bursts_received = 0;
    host_bursts_after = 0;
  endfunction

  function automatic void enter_active();
    state = STATE_ACTIVE;
    clear_training();
  endfunction

  function automatic void enter_configuration();
    state = STATE_CONFIGURATION;
    training_count = 0;
    training_first = 0;
    training_sent_after = 0;
  endfunction

  function automatic void enter_idle();
    if (hot_reset_request && !hot_reset_seen)
      fail("device did not enter Hot Reset for a TS2 with hot reset set");
    state = STATE_IDLE;
    tx_sds_sent = 0;
    idle_sent = 0;
  endfunction

  function automatic void training_step();
    if (state == STATE_CONFIGURATION && !hot_reset_request && training_count >= 8 && training_sent_after >= 16)
      enter_idle();
    // Exactly eight TS2 with hot reset clear, because the device may take U0 after the eighth and see any later TS2 as a new Recovery.
    if (state == STATE_HOT_RESET && training_sent_after >= 8)
      enter_idle();
    if (state == STATE_IDLE && !hold_idle && sds_received && idle_received >= 1 && tx_sds_sent && idle_sent >= idle_blocks_before_u0())
      enter_u0();
    if (!polling && !training_late && !hold_idle && (state == STATE_ACTIVE || state == STATE_CONFIGURATION || state == STATE_IDLE || state == STATE_HOT_RESET) && cycle - training_start > recovery_limit) begin
      fail($sformatf("Recovery not finished after %0d cycles (host state %s)", recovery_limit, state.name()));
      training_late = 1;
    end
    if (expect_device_recovery && cycle > device_recovery_deadline) begin
      fail($sformatf("device did not enter Recovery after %s", device_recovery_cause));
      expect_device_recovery = 0;
    end
    if (lrty_expected && state == STATE_U0 && cycle > lrty_deadline) begin
      fail("no LRTY after LBAD");
      lrty_expected = 0;
    end
    if (lbad_expected && state == STATE_U0 && cycle > lbad_deadline) begin
      fail("no LBAD for a header sent with a bad CRC-16");
      lbad_expected = 0;
    end
    if (state == STATE_U0 && adv_received && retry_buffer.size() > 0 && resend_queue.size() == 0 && cycle - retry_buffer[0].sent_cycle > 3 * link_tick + 400) begin
      fail($sformatf("header %0d (%s) not acknowledged by LGOOD", retry_buffer[0].link_number, retry_buffer[0].describe()));
      enter_recovery(0, "PENDING_HP time-out");
    end
    if (state == STATE_U0 && advert_pending && cycle > advert_deadline)
      check_advertisement();
    if (state == STATE_U0 && u3_entry && pipe_tx_elec_idle)
      enter_u3();
    if (state == STATE_U0 && adv_received && !u3_entry && cycle - last_device_word > 11 * link_tick + 100) begin
      fail($sformatf("device sent nothing for %0d cycles, and no LUP", cycle - last_device_word));
      last_device_word = cycle;
    end
  endfunction

  // The device must advertise both credit types at every U0 entry. After
  // Recovery it may hold buffers that are still busy, so only one credit of
  // each type is required then.
  function automatic void check_advertisement();
    advert_pending = 0;
    if (!adv_received)
      fail("no header sequence number advertisement from the device at U0 entry");
    for (int t = 1; t <= 2; t++) begin
      if (dut_letter[t] == 0)
        fail($sformatf("no Type %0d credit advertisement (LCRD%0d_x) from the device at U0 entry", t, t));
      else if (advert_full && dut_letter[t] < 4)
        fail($sformatf("device advertised %0d Type %0d credits at U0 entry from %s, expected 4", dut_letter[t], t,
                       u0_entry));
    end
  endfunction

  // LINK STATE CHANGES

  // A case that must reach the device before it has advertised holds its SDS
  // back until the device has sent its two idle blocks, and then leaves Idle
  // early. The ITP follows the SDS at once, while the device is still in its
  // Idle substate. The DPH and the early advertisement follow one idle block,
  // which is all that the device still waits for, so their first words reach
  // the device before it enters U0.
  function automatic bit early_u0();
    return header_first || dph_first || early_advert;
  endfunction

  function automatic int idle_blocks_before_u0();
    if (header_first)
      return 0;
    return dph_first || early_advert ? 1 : 2;
  endfunction

  function automatic void expect_recovery(input string cause, input int cycles);
    expect_device_recovery = 1;
    device_recovery_deadline = cycle + cycles;
    device_recovery_cause = cause;
  endfunction

  // Words that go out ahead of the advertisement, whatever the command order.
  function automatic void push_command_word(input logic [10:0] bits);
    push_set(SET_LCSTART, 1);
    push_word({control_word(bits), control_word(bits)});
  endfunction

  function automatic void push_early_header(input usb_packet packet);
    int t;
    t = packet.traffic_class();
    packet.link_number = tx_number;
    tx_number++;
    credits[t]--;
    retry_buffer.push_back(packet);
    push_header_words(packet, 0, 0, 0);
  endfunction

  function automatic void enter_u0();
    logic [3:0] last_received;
    int early_credits[1:2];
    advert_full = polling || hot_reset_request;
    u0_entry = polling ? "Polling" : hot_reset_request ? "Hot Reset" : "Recovery";

    // Polling and Hot Reset start both header sequence numbers again from 0.
    if (advert_full) begin
      rx_expected = 0;
      tx_number = 0;
      first_header = 1;
    end
    after_hot_reset = hot_reset_request;
    last_received = rx_expected - 4'd1;
    state = STATE_U0;
    last_device_word = cycle;
    u0_hold = early_u0() ? 0 : 2;
    tight_units = early_advert ? 1 : 0;
    advert_watch = early_advert;
    u0_headers = '{0, 0};
    command_queue.delete();
    clear_tx();

    // out-of-order advertisements, each of which the device must answer with Recovery
    if (header_first) begin
      header_first = 0;
      push_early_header(make_itp());
      expect_recovery("an ITP sent before the device had advertised", 2000);
    end
    early_credits = '{0, 0};
    if (advert_lcrd_first) begin
      advert_lcrd_first = 0;
      push_command_word(LCRD1);
      early_credits[1] = 1;
      expect_recovery("LCRD1_A sent ahead of the host's LGOOD advertisement", 2000);
    end
    if (advert_lgo_first != 0) begin
      push_command_word(LGO_U1 + 11'(advert_lgo_first - 1));
      u_request = advert_lgo_first;
      expect_recovery($sformatf("LGO_U%0d sent ahead of the host's LGOOD advertisement", advert_lgo_first), 2000);
      advert_lgo_first = 0;
    end
    if (dph_first) begin
      dph_first = 0;
      push_command_word(LGOOD | 11'(last_received));
      push_early_header(make_dph(4'd1, out_number + 5'd7, 1, 0, '{8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88}, 8));
      expect_recovery("an OUT DPH sent before the device's first LCRD2", 2000);
    end else if (lose_advert_lgood) begin
      lose_advert_lgood = 0;
      command_queue.push_back(control_word(LGOOD | 11'(last_received)) ^ 16'h0800);
      expect_device_recovery = 1;
      device_recovery_deadline = cycle + 4 * link_tick + 3000;
      device_recovery_cause = "the LGOOD of the host advertisement was lost";
    end else begin
      queue_command(LGOOD | 11'(last_received));
    end
    advert_pending = 1;
    advert_deadline = cycle + 2 * link_tick + 1500;

    // credit advertisement, less the buffers still held after Recovery
    for (int t = 1; t <= 2; t++) begin
      if (advert_full)
        held_credits[t] = 0;
      if (!advert_full && held_credits[t] < 4 - advert_limit[t]) begin
        held_credits[t] = 4 - advert_limit[t];
        hold_credits[t] = 1;
      end
      advert_limit[t] = 4;
      host_letter[t] = early_credits[t];
      dut_credit_given[t] = early_credits[t];
      dut_credit_used[t] = 0;
      for (int x = held_credits[t] + early_credits[t]; x < 4; x++) begin
        if (t == 2 && lose_advert_lcrd2) begin
          command_queue.push_back(control_word(LCRD2 | 11'(host_letter[2] % 4)) ^ 16'h0800);
          host_letter[2]++;
        end else begin
          queue_credit(t);
        end
      end
    end
    lose_advert_lcrd2 = 0;
    if (hot_reset_request) begin
      hot_reset_request = 0;
      protocol_reset();
    end
    if (first_u0) begin
      first_u0 = 0;
      connections++;
      expect_port_capability = 1;
      send_header(make_lmp(LMP_PORT_CAPABILITY, 32'h00000101));
      send_header(make_itp());
    end
  endfunction

  function automatic void enter_u3();
    state = STATE_U3;
    u3_entry = 0;
    wake_started = 0;
  endfunction

  function automatic void clear_link_epoch();
    if (parse_state == PARSE_PAYLOAD_START || parse_state == PARSE_PAYLOAD || parse_state == PARSE_PAYLOAD_END || payload_expected)
      payload_lost();
    parse_reset();
    clear_tx();
    command_queue.delete();
    control_blocks.delete();
    resend_queue.delete();
    credits = '{0, 0};
    dut_letter = '{0, 0};
    dut_credit_given = '{0, 0};
    dut_credit_used = '{0, 0};
    adv_received = 0;
    advert_pending = 0;
    rx_ignore = 0;
    lgood_muted = 0;
    lgood_skipped = -1;
    bad_header_repeats = 0;
    bad_packet = null;
    bad_in_row = 0;
    unacknowledged.delete();
    after_hot_reset = 0;
    lrty_expected = 0;
    resends_expected = 0;
    lbad_expected = 0;
    lbad_forbidden = 0;
    lbad_window = 0;
    rx_scrambler_live = 0;
    u3_entry = 0;
    u_request = 0;
  endfunction

  function automatic void enter_recovery(input bit by_device, input string reason);
    if (by_device) begin
      if (expect_device_recovery)
        expect_device_recovery = 0;
      else
        fail($sformatf("device entered Recovery (%s)", reason));
    end
    recoveries++;
    polling = 0;
    withdraw_oversized();
    clear_link_epoch();
    enter_active();
  endfunction

  // A DPH longer than 1,024 bytes is answered by Recovery and never taken,
  // so the host gives up on it and its sequence number is used again.
  function automatic void withdraw_oversized();
    usb_packet last;
    if (retry_buffer.size() == 0)
      return;
    last = retry_buffer[retry_buffer.size() - 1];
    if (last.kind() != TYPE_DPH || last.length() <= 1024)
      return;
    $display("usb host %0d: %s withdrawn", cycle, last.describe());
    void'(retry_buffer.pop_back());
    tx_number--;
  endfunction

  function automatic void link_down(input string reason);
    if (state != STATE_DOWN)
      $display("usb host: link lost at cycle %0d, %s", cycle, reason);
    state = STATE_DOWN;
    polling = 0;
    clear_link_epoch();
    rx_expected = 0;
    tx_number = 0;
    retry_buffer.delete();
    header_queue.delete();
    first_u0 = 1;
    expect_port_capability = 0;
    port_configuration_pending = 0;
    hot_reset_request = 0;
    expect_device_recovery = 0;
    protocol_reset();
    connection_generation++;
  endfunction

  // HOST TRANSMITTER

  function automatic bit is_lgood(input logic [10:0] bits);
    return bits[10:4] == LGOOD[10:4];
  endfunction

  function automatic bit is_lcrd(input logic [10:0] bits);
    return bits[10:3] == LCRD1[10:3];
  endfunction

  function automatic int credit_class(input logic [10:0] bits);
    return bits[2] ? 2 : 1;
  endfunction

  function automatic string command_name(input logic [10:0] bits);
    if (is_lgood(bits))
      return $sformatf("LGOOD_%0d", bits[3:0]);
    if (is_lcrd(bits))
      return $sformatf("LCRD%0d_%s", credit_class(bits), letter(int'(bits[1:0])));
    case (bits)
      LRTY: return "LRTY";
      LBAD: return "LBAD";
      LGO_U1: return "LGO_U1";
      LGO_U2: return "LGO_U2";
      LGO_U3: return "LGO_U3";
      LAU: return "LAU";
      LXU: return "LXU";
      LPMA: return "LPMA";
      LUP: return "LUP";
      default: return $sformatf("command %03h", bits);
    endcase
  endfunction

  function automatic void queue_command(input logic [10:0] bits);
    if (verbose)
      $display("usb host %0d: send %s", cycle, command_name(bits));
    command_queue.push_back(control_word(bits));
  endfunction

  function automatic void send_header(input usb_packet packet);
    header_queue.push_back(packet);
  endfunction

  function automatic void queue_credit(input int traffic_class);
    queue_command((traffic_class == 2 ? LCRD2 : LCRD1) | 11'(host_letter[traffic_class] % 4));
    host_letter[traffic_class]++;
  endfunction

  function automatic void return_credit(input int traffic_class);
    if (hold_credits[traffic_class])
      held_credits[traffic_class]++;
    else
      queue_credit(traffic_class);
  endfunction

  function automatic int outstanding(input int traffic_class);
    int count;
    count = 0;
    foreach (retry_buffer[i])
      if (retry_buffer[i].traffic_class() == traffic_class)
        count++;
    return count;
  endfunction

  // HOST SYMBOLS
  function automatic void clear_tx();
    tx_symbols.delete();
    tx_starts.delete();
    grant_symbol = 0;
    marked_ahead = -1;
    marked_sent = -1;
  endfunction

  function automatic void push_symbol(input logic [7:0] symbol, input bit start = 0);
    tx_symbols.push_back(symbol);
    tx_starts.push_back(start);
  endfunction

  function automatic void push_word(input logic [31:0] word);
    for (int i = 0; i < 4; i++)
      push_symbol(word[8 * i +: 8]);
  endfunction

  function automatic void push_set(input framing_set_t set, input bit start = 0);
    logic [31:0] word;
    word = set_word(set);
    if (set == hit_set) begin
      if (hit_value >= 0)
        push_symbol(IDLE_SYMBOL);
      for (int i = 0; i < 4; i++)
        if (hit_symbols[i])
          word[8 * i +: 8] = hit_value >= 0 ? 8'(hit_value) : word[8 * i +: 8] ^ 8'h81;
      if (verbose)
        $display("usb host %0d: %s goes out as %08h", cycle, set.name(), word);
      hit_set = SET_NONE;
      hit_value = -1;
    end
    for (int i = 0; i < 4; i++)
      push_symbol(word[8 * i +: 8], start && i == 0);
  endfunction

  // Idle runs of 0 to 16 symbols, so that over 16 units the host's units
  // start at every symbol of a data block.
  localparam int GAPS[16] = '{0, 1, 0, 2, 3, 0, 4, 5, 0, 7, 0, 16, 6, 0, 11, 1};

  function automatic void push_gap();
    int count;
    if (tight_units > 0) begin
      tight_units--;
      return;
    end
    count = host_gaps ? GAPS[gap_index % 16] : 0;
    gap_index++;
    repeat (count)
      push_symbol(IDLE_SYMBOL);
  endfunction

  function automatic void push_header_words(input usb_packet packet, input bit delayed, input bit corrupt_header, input bit corrupt_payload);
    logic [10:0] bits;
    logic [15:0] crc;
    logic [31:0] payload;
    logic [15:0] replica[2];
    bit dph;
    bit marked;
    bits = {1'b0, delayed, 5'd0, packet.link_number};
    crc = header_crc({packet.dw2, packet.dw1, packet.dw0});
    dph = packet.kind() == TYPE_DPH;
    if (dph && dph_bad_crc) begin
      dph_bad_crc = 0;
      corrupt_header = 1;
    end
    if (corrupt_header)
      crc = crc ^ 16'h0001;
    packet.in_ignore_window = lbad_window && !corrupt_header;
    if (packet.in_ignore_window)
      window_headers++;
    if (corrupt_header)
      lbad_window = 1;
    if (verbose)
      $display("usb host %0d: send header %0d %s%s", cycle, packet.link_number, packet.describe(), delayed ? " (resent)" : "");
    marked = dph && packet.has_payload && abort_next_dpp == 0 && (dp_skp_blocks.size() > 0 || dp_valid_gaps > 0 || dp_idle_cycle)
             && marked_ahead < 0 && !marked_open();
    if (marked && dp_start_symbol >= 0) begin
      repeat (((dp_start_symbol - fill_position - tx_symbols.size()) % 16 + 16) % 16)
        push_symbol(IDLE_SYMBOL);
      dp_start_symbol = -1;
    end else begin
      push_gap();
    end
    if (dph && hit_idle_before) begin
      hit_idle_before = 0;
      if (tx_symbols.size() == 0 || tx_symbols[tx_symbols.size() - 1] != IDLE_SYMBOL)
        push_symbol(IDLE_SYMBOL);
      tx_symbols[tx_symbols.size() - 1] = DPHP;
    end
    packet.framing_lost = hit_set == (dph ? SET_DPHSTART : SET_HPSTART) && $countones(hit_symbols) > 1;
    if (marked) begin
      marked_ahead = tx_symbols.size();
      marked_sent = -1;
      marked_blocks = 0;
      dp_idle_cycle = 0;
    end
    push_set(dph ? SET_DPHSTART : SET_HPSTART, 1);
    push_word(packet.dw0);
    push_word(packet.dw1);
    push_word(packet.dw2);
    push_word({control_word(bits), crc});

    // length field replicas
    if (dph) begin
      replica = '{packet.dw1[31:16], packet.dw1[31:16]};
      if (replica_length >= 0) begin
        replica = '{16'(replica_length), 16'(replica_length)};
        replica_length = -1;
      end
      if (hit_replica == 1 || hit_replica == 2) begin
        replica[hit_replica - 1] = replica[hit_replica - 1] ^ 16'h0004;
        hit_replica = 0;
      end
      push_word({replica[1], replica[0]});
    end
    packet.sent_cycle = cycle;
    if (packet.kind() == TYPE_TP && packet.subtype() == TP_ACK && packet.endpoint() == 4'd1 && packet.direction_in())
      grant_symbol = tx_symbols.size();
    if (!packet.has_payload)
      return;

    if (abort_next_dpp != 0 || (hit_set == SET_DPPEND && $countones(hit_symbols) > 1 && !corrupt_header))
      out_retry_expected = 1;
    if (abort_next_dpp == 1) begin
      abort_next_dpp = 0;
      push_set(SET_DPPABORT);
      return;
    end
    payload = payload_crc(packet.data);
    if (corrupt_payload)
      payload = payload ^ 32'h00000001;
    push_set(SET_DPPSTART);
    foreach (packet.data[i])
      push_symbol(packet.data[i]);
    push_word(payload);
    if (abort_next_dpp == 2) begin
      abort_next_dpp = 0;
      push_set(SET_DPPABORT);
    end else begin
      push_set(SET_DPPEND);
    end
    if (marked)
      marked_length = tx_symbols.size() - marked_ahead;
  endfunction

  // The device answers a bad header with LBAD, and the last of a series of
  // bad headers in a row may also be answered by Recovery alone.
  function automatic void note_bad_header(input usb_packet packet);
    lbad_expected = 1;
    lbad_deadline = cycle + 3 * link_tick + 2000;
    corrupted_number = packet.link_number;
    if (bad_header_repeats > 0) begin
      bad_header_repeats--;
      bad_in_row++;
      if (bad_header_repeats == 0) begin
        bad_packet = null;
        if (bad_in_row >= 3) begin
          lbad_expected = 0;
          lbad_forbidden = 1;
          expect_recovery($sformatf("header %0d sent with a bad CRC-16 for the third time in a row", packet.link_number), 1000);
        end
        bad_in_row = 0;
      end
    end
  endfunction

  function automatic int command_rank(input logic [10:0] bits);
    if (is_lgood(bits))
      return 0;
    if (bits == LBAD)
      return 1;
    if (is_lcrd(bits))
      return 2;
    if (bits == LRTY)
      return 3;
    return 4;
  endfunction

  function automatic logic [7:0] take_tx_symbol(input int position);
    if (grant_symbol > 0) begin
      grant_symbol--;
      grant_symbol_out = grant_symbol == 0;
    end
    if (tx_starts.pop_front())
      host_starts[position]++;

    // marked DP
    if (marked_ahead == 0)
      marked_sent = 0;
    if (marked_ahead >= 0)
      marked_ahead--;
    if (marked_sent >= 0 && marked_sent < marked_length && marked_ahead < 0) begin
      marked_sent++;
      block_offsets[position] = marked_sent;
    end
    return tx_symbols.pop_front();
  endfunction

  function automatic bit marked_open();
    return marked_sent > 0 && marked_sent < marked_length;
  endfunction

  // A SKP ordered set goes in at a block boundary inside the marked DP.
  function automatic bit dp_skp_due();
    if (state != STATE_U0 || dp_skp_blocks.size() == 0 || !marked_open())
      return 0;
    if (dp_skp_blocks[0] < 0)
      return marked_length - marked_sent <= 16;
    return dp_skp_blocks[0] == marked_blocks;
  endfunction

  // A unit is queued whole, a DP from its DPH to its DPPEND, and no unit
  // starts while a SKP ordered set is owed, so none is cut by one but in the
  // DP placement cases.
  function automatic logic [7:0] next_tx_symbol(input int position);
    grant_symbol_out = 0;
    fill_position = position;
    if (tx_symbols.size() == 0 && skp_owed == 0)
      schedule_unit();
    if (tx_symbols.size() == 0)
      return IDLE_SYMBOL;
    return take_tx_symbol(position);
  endfunction

  function automatic void schedule_unit();
    int best;
    logic [15:0] command;
    usb_packet packet;
    bit corrupt_header;
    int t;
    if (command_queue.size() > 0) begin
      best = 0;
      foreach (command_queue[i]) begin
        if (command_rank(command_queue[i][10:0]) < command_rank(command_queue[best][10:0]))
          best = i;
      end
      command = command_queue[best];
      command_queue.delete(best);
      if (is_lcrd(command[10:0]))
        dut_credit_given[credit_class(command[10:0])]++;
      if (command[10:0] == LRTY)
        lbad_window = 0;
      if (advert_watch && is_lgood(command[10:0])) begin
        advert_watch = 0;
        if (!adv_received)
          early_adverts++;
      end
      push_gap();
      push_set(SET_LCSTART, 1);
      push_word({command, command});
      return;
    end

    if (state != STATE_U0 || !adv_received || u3_entry)
      return;

    // resent headers keep their order whatever their type
    if (resend_queue.size() > 0) begin
      t = resend_queue[0].traffic_class();
      if (credits[t] == 0)
        return;
      packet = resend_queue.pop_front();
      credits[t]--;
      corrupt_header = bad_header_repeats > 0 && packet == bad_packet;
      if (corrupt_header)
        note_bad_header(packet);
      push_header_words(packet, 1, corrupt_header, 0);
      return;
    end

    // The marked DP waits for the last data block before the empty PIPE
    // cycle, and for one in which its start symbol is still ahead.
    if (dp_idle_cycle && (tx_phase != 28 || dp_start_symbol >= 0 && fill_position > dp_start_symbol))
      return;
    if (send_new_header() && follow_bad_header) begin
      follow_bad_header = 0;
      void'(send_new_header());
    end
  endfunction

  // A header may pass one of the other type that waits for a credit, never
  // one of its own. Returns 1 when the header went out with a bad CRC-16.
  function automatic bit send_new_header();
    usb_packet packet;
    bit corrupt_header;
    bit corrupt_payload;
    bit seen[1:2];
    int pick;
    int t;
    pick = -1;
    seen = '{0, 0};
    foreach (header_queue[i]) begin
      t = header_queue[i].traffic_class();
      if (seen[t])
        continue;
      seen[t] = 1;
      if (credits[t] > 0 && outstanding(t) < 4) begin
        pick = i;
        break;
      end
    end
    if (pick < 0)
      return 0;
    packet = header_queue[pick];
    header_queue.delete(pick);
    t = packet.traffic_class();
    packet.link_number = tx_number;
    tx_number++;
    credits[t]--;
    retry_buffer.push_back(packet);
    corrupt_header = corrupt_next_header || (bad_header_repeats > 0 && bad_packet == null);
    if (corrupt_header) begin
      corrupt_next_header = 0;
      if (bad_header_repeats > 0)
        bad_packet = packet;
      note_bad_header(packet);
    end
    corrupt_payload = corrupt_next_dpp && packet.has_payload;
    if (corrupt_payload) begin
      corrupt_next_dpp = 0;
      out_retry_expected = 1;
    end
    push_header_words(packet, 0, corrupt_header, corrupt_payload);
    return lbad_window && !packet.in_ignore_window;
  endfunction

  function automatic void build_block();
    logic [127:0] words;
    logic [7:0] symbol;
    int sent_before;
    block_offsets = '{default: 0};
    marked_ended = 0;
    case (state)
      STATE_ACTIVE: begin
        tx_header = SYNC_CONTROL;
        if (training_break > 0 && training_sets == training_break) begin
          tx_block = {16{8'h87}};
          training_break = 0;
          training_break_sets = 0;
        end else begin
          tx_block = training_set(0, 8'h00);
          training_sets++;
          if (training_break_sets >= 0)
            training_break_sets++;
        end
      end
      STATE_CONFIGURATION: begin
        tx_header = SYNC_CONTROL;
        tx_block = training_set(1, {7'd0, hot_reset_request});
        if (training_first)
          training_sent_after++;
        if (training_break_sets >= 0)
          training_break_sets++;
      end
      STATE_HOT_RESET: begin
        tx_header = SYNC_CONTROL;
        tx_block = training_set(1, 8'h00);
        training_sent_after++;
      end
      default: begin
        // The idle block after an early SDS is never the last before the empty
        // PIPE cycle, which would give the device a cycle more to enter U0.
        if (!tx_sds_sent && state == STATE_IDLE && early_u0() && (!(sds_received && idle_received >= 2) || early_advert && tx_phase == 24)) begin
          tx_header = SYNC_CONTROL;
          tx_block = training_set(1, 8'h00);
        end else if (!tx_sds_sent) begin
          tx_header = SYNC_CONTROL;
          tx_block = start_data_set();
          tx_scrambler = SCRAMBLER_SEED;
          tx_sds_sent = 1;
          tx_data_since_skip = 0;
          skp_owed = 0;
          clear_tx();
        end else if (skp_owed > 0 && tx_symbols.size() == 0) begin
          tx_header = SYNC_CONTROL;
          tx_block = skip_set();
          skp_owed--;
        end else if (dp_skp_due()) begin
          tx_header = SYNC_CONTROL;
          tx_block = skip_set();
          void'(dp_skp_blocks.pop_front());
          dp_skp_offsets.push_back(marked_sent);
          if (verbose)
            $display("usb host %0d: SKP ordered set after %0d of %0d DP symbols", cycle, marked_sent, marked_length);
        end else if (state == STATE_U0 && control_blocks.size() > 0) begin
          tx_header = SYNC_CONTROL;
          tx_block = control_blocks.pop_front();
        end else begin
          words = {16{IDLE_SYMBOL}};
          if (state == STATE_IDLE) begin
            words = {16{idle_fill}};
            idle_sent++;
          end else if (u0_hold > 0) begin
            u0_hold--;
          end else begin
            sent_before = marked_sent;
            for (int k = 0; k < 16; k++) begin
              words[8 * k +: 8] = next_tx_symbol(k);
              if (grant_symbol_out)
                in_grant_cycle = cycle + k / 4;
            end
            if (marked_sent > 0 && marked_sent != sent_before)
              marked_blocks++;
            marked_ended = marked_sent > 0 && marked_sent == marked_length && marked_sent != sent_before;
            if (marked_ended && dp_skp_blocks.size() > 0) begin
              fail($sformatf("DP of %0d symbols ended after %0d data blocks with %0d SKP ordered sets not placed", marked_length,
                             marked_blocks, dp_skp_blocks.size()));
              dp_skp_blocks.delete();
            end
          end
          tx_header = SYNC_DATA;
          for (int k = 0; k < 16; k++)
            {tx_scrambler, tx_block[8 * k +: 8]} = scramble_byte(words[8 * k +: 8], tx_scrambler);
          tx_data_since_skip++;
          if (tx_data_since_skip == 40) begin
            tx_data_since_skip = 0;
            skp_owed++;
          end
        end
      end
    endcase
  endfunction

  // RECEIVED WORDS

  function automatic void parse_reset();
    parse_state = PARSE_IDLE;
    parse_symbols.delete();
    rx_symbol_index = 0;
    payload_expected = 0;
    payload_drop = 0;
    payload_packet = null;
  endfunction

  function automatic logic [31:0] parsed_word(input int first);
    return {parse_symbols[first + 3], parse_symbols[first + 2], parse_symbols[first + 1], parse_symbols[first]};
  endfunction

  // The device starts every unit on a word boundary and fills every other
  // symbol with the Idle Symbol, so each symbol is checked as it comes.
  function automatic void receive_symbol(input logic [7:0] symbol);
    logic [31:0] word;
    int position;
    position = rx_symbol_index % 4;
    rx_symbol_index++;
    case (parse_state)
      PARSE_IDLE: begin
        if (symbol == IDLE_SYMBOL)
          return;
        if (position != 0) begin
          fail($sformatf("symbol %02h at symbol %0d of a word, expected the Idle Symbol or a unit on a word boundary", symbol,
                         position));
          return;
        end
        parse_symbols.delete();
        parse_symbols.push_back(symbol);
        parse_state = PARSE_SET;
      end
      PARSE_SET: begin
        parse_symbols.push_back(symbol);
        if (parse_symbols.size() < 4)
          return;
        word = parsed_word(0);
        parse_state = PARSE_IDLE;
        if (word == set_word(SET_HPSTART) || word == set_word(SET_DPHSTART) || word == set_word(SET_LCSTART)) begin
          device_word_before = last_device_word;
          last_device_word = cycle;
          if (state == STATE_IDLE)
            idle_units++;
        end
        parse_symbols.delete();
        if (word == set_word(SET_HPSTART) || word == set_word(SET_DPHSTART)) begin
          parse_state = PARSE_HEADER;
          parse_dph = word == set_word(SET_DPHSTART);
          parse_needed = parse_dph ? 20 : 16;
        end else if (word == set_word(SET_LCSTART)) begin
          parse_state = PARSE_COMMAND;
          parse_needed = 4;
        end else if (word == set_word(SET_DPPSTART) || word == set_word(SET_DPPEND) || word == set_word(SET_DPPABORT)) begin
          fail($sformatf("DPP framing %08h with no DPH before it", word));
        end else begin
          fail($sformatf("framing ordered set %08h is neither HPSTART, DPHSTART nor LCSTART", word));
        end
      end
      PARSE_HEADER: begin
        parse_symbols.push_back(symbol);
        if (parse_symbols.size() < parse_needed)
          return;
        parse_state = PARSE_IDLE;
        receive_framed_header();
      end
      PARSE_COMMAND: begin
        parse_symbols.push_back(symbol);
        if (parse_symbols.size() < parse_needed)
          return;
        parse_state = PARSE_IDLE;
        receive_command(parsed_word(0));
      end
      PARSE_PAYLOAD_START: begin
        parse_symbols.push_back(symbol);
        if (parse_symbols.size() < 4)
          return;
        word = parsed_word(0);
        parse_symbols.delete();
        if (word != set_word(SET_DPPSTART)) begin
          parse_state = PARSE_IDLE;
          fail($sformatf("DPH followed by %08h, expected DPPSTART", word));
          payload_lost();
          return;
        end
        payload_bytes.delete();
        parse_state = payload_needed == 0 ? PARSE_PAYLOAD_END : PARSE_PAYLOAD;
      end
      PARSE_PAYLOAD: begin
        if (payload_counting && payload_bytes.size() < payload_packet.length()) begin
          in_wire_bytes++;
          payload_counted++;
        end
        payload_bytes.push_back(symbol);
        if (payload_bytes.size() >= payload_needed)
          parse_state = PARSE_PAYLOAD_END;
        if (recover_in_dpp >= 0 && !payload_drop && payload_packet != null && payload_packet.endpoint() == 4'd1
            && payload_packet.direction_in() && payload_bytes.size() >= 4 * recover_in_dpp) begin
          recover_in_dpp = -1;
          $display("usb host %0d: Recovery inside the DPP of %s", cycle, payload_packet.describe());
          enter_recovery(0, "forced inside a bulk IN DPP");
        end
      end
      PARSE_PAYLOAD_END: begin
        parse_symbols.push_back(symbol);
        if (parse_symbols.size() < 4)
          return;
        word = parsed_word(0);
        parse_symbols.delete();
        parse_state = PARSE_IDLE;
        if (word != set_word(SET_DPPEND)) begin
          fail($sformatf("DPP ends with %08h, expected DPPEND", word));
          payload_lost();
        end else begin
          payload_done();
        end
      end
      default: ;
    endcase
  endfunction

  // A DPH starts with DPHSTART and carries two replicas of its data length,
  // and every other header starts with HPSTART.
  function automatic void receive_framed_header();
    logic [31:0] dw1;
    logic [15:0] replica[2];
    dw1 = parsed_word(4);
    if (parse_dph != (parsed_word(0)[4:0] == TYPE_DPH))
      fail($sformatf("header type %02h framed with %s", parsed_word(0)[4:0], parse_dph ? "DPHSTART" : "HPSTART"));
    if (parse_dph) begin
      replica[0] = parsed_word(16)[15:0];
      replica[1] = parsed_word(16)[31:16];
      if (replica[0] != dw1[31:16] || replica[1] != dw1[31:16])
        fail($sformatf("DPH length field replicas %04h and %04h, data length %04h", replica[0], replica[1], dw1[31:16]));
    end
    receive_header(parsed_word(0), dw1, parsed_word(8), parsed_word(12));
    if (payload_expected) begin
      payload_expected = 0;
      parse_state = PARSE_PAYLOAD_START;
    end
    parse_symbols.delete();
  endfunction

  function automatic void expect_payload(input usb_packet packet, input bit drop);
    payload_expected = 1;
    payload_drop = drop;
    payload_packet = packet;
    payload_counting = !drop && packet.endpoint() == 4'd1 && packet.dp_number() == in_expected && !in_retry_pending && !retry_next_in;
    payload_counted = 0;
    payload_needed = packet.length() + 4;
  endfunction

  function automatic void payload_done();
    logic [7:0] data[$];
    logic [31:0] crc;
    bit good;
    int length;
    if (payload_drop || payload_packet == null) begin
      payload_packet = null;
      return;
    end
    length = payload_packet.length();
    for (int i = 0; i < length; i++)
      data.push_back(payload_bytes[i]);
    crc = {payload_bytes[length + 3], payload_bytes[length + 2], payload_bytes[length + 1], payload_bytes[length]};
    good = crc == payload_crc(data);
    if (!good)
      fail($sformatf("DPP CRC-32 %08h, expected %08h (%s)", crc, payload_crc(data), payload_packet.describe()));
    for (int i = length + 4; i < payload_bytes.size(); i++) begin
      if (payload_bytes[i] != 8'h00) begin
        fail("DPP padding after the CRC-32 is not zero");
        good = 0;
        break;
      end
    end
    payload_packet.data = data;
    payload_packet.payload_good = good;
    payload_packet.payload_complete = 1;
    foreach (abandoned[i])
      if (abandoned[i].payload_complete && same_bytes(data, abandoned[i].data))
        fail($sformatf("%s repeats the data of DPH %0d, left unacknowledged at the Hot Reset", payload_packet.describe(),
                       abandoned[i].link_number));
    protocol_header(payload_packet);
    payload_packet = null;
  endfunction

  function automatic void payload_lost();
    if (!payload_drop && payload_packet != null) begin
      payload_packet.payload_complete = 0;
      payload_packet.payload_good = 0;
      protocol_header(payload_packet);
    end
    payload_packet = null;
    payload_expected = 0;
  endfunction

  function automatic void receive_header(input logic [31:0] dw0, input logic [31:0] dw1, input logic [31:0] dw2, input logic [31:0] tail);
    usb_packet packet;
    logic [15:0] control;
    logic [3:0] number;
    int t;
    control = tail[31:16];
    number = control[3:0];
    packet = new();
    packet.dw0 = dw0;
    packet.dw1 = dw1;
    packet.dw2 = dw2;
    packet.link_number = number;
    packet.has_payload = dw0[4:0] == TYPE_DPH;
    if (verbose)
      $display("usb host %0d: received header %0d %s", cycle, number, packet.describe());
    last_device_header = cycle;

    if ({dw2, dw1, dw0} == PORT_CAPABILITY && tail[15:0] != PORT_CAPABILITY_CRC)
      fail($sformatf("Port Capability LMP with CRC-16 field %04h, expected %04h (reflected, as the USB 3.2 specification places it)",
                     tail[15:0], PORT_CAPABILITY_CRC));
    if (header_crc({dw2, dw1, dw0}) != tail[15:0] || control_crc(control[10:0]) != control[15:11]) begin
      fail($sformatf("header with bad CRC-16 or CRC-5 (%08h %08h %08h %08h)", dw0, dw1, dw2, tail));
      if (!rx_ignore) begin
        queue_command(LBAD);
        resends_expected = 1;
        rx_ignore = 1;
        lrty_expected = 1;
        lrty_deadline = cycle + 3 * link_tick + 2000;
      end
      if (packet.has_payload)
        expect_payload(packet, 1);
      return;
    end
    if (control[8:4] != 5'd0 || control[10])
      fail($sformatf("link control word %04h has reserved or deferred bits set", control));
    if (rx_ignore) begin
      resends_expected++;
      if (packet.has_payload)
        expect_payload(packet, 1);
      return;
    end
    if (resends_expected > 0) begin
      resends_expected--;
      if (!control[9])
        fail($sformatf("resent header %0d without the delayed bit", number));
    end else if (after_hot_reset && control[9]) begin
      fail($sformatf("header %0d (%s) with the delayed bit after Hot Reset, so a header from before the reset was sent again",
                     number, packet.describe()));
    end
    if (!adv_received)
      fail($sformatf("header %s before the device advertisement", packet.describe()));

    // A device that kept its number is followed after the failure, so the
    // rest of the run still checks its traffic.
    if (first_header) begin
      first_header = 0;
      if (number != 4'd0) begin
        fail($sformatf("first header after %s has sequence number %0d, expected 0 (%s)", u0_entry, number,
                       packet.describe()));
        rx_expected = number;
      end
    end
    if (number != rx_expected) begin
      fail($sformatf("header number %0d, expected %0d (%s)", number, rx_expected, packet.describe()));
      enter_recovery(0, "header sequence error");
      return;
    end
    if (lbad_next_device_header) begin
      lbad_next_device_header = 0;
      queue_command(LBAD);
      resends_expected = 1;
      rx_ignore = 1;
      lrty_expected = 1;
      lrty_deadline = cycle + 3 * link_tick + 2000;
      if (packet.has_payload)
        expect_payload(packet, 1);
      return;
    end
    t = packet.traffic_class();
    if (packet.has_payload && packet.endpoint() == 4'd1 && packet.direction_in()) begin
      if (u0_headers[2] == 0)
        u0_first_in = packet.dp_number();
      last_in_sent = packet.dp_number();
    end
    u0_headers[t]++;
    dut_credit_used[t]++;
    if (dut_credit_used[t] > dut_credit_given[t]) begin
      fail($sformatf("device sent Type %0d header %0d without a credit (%s)", t, number, packet.describe()));
      enter_recovery(0, "header without a free receive buffer");
      return;
    end
    rx_expected++;
    if (hold_in_lgood && packet.has_payload && packet.endpoint() == 4'd1 && packet.direction_in()) begin
      hold_in_lgood = 0;
      lgood_muted = 1;
    end
    if (drop_next_lgood) begin
      drop_next_lgood = 0;
      lgood_muted = 1;
      expect_device_recovery = 1;
      device_recovery_deadline = cycle + 3 * link_tick + 3000;
      device_recovery_cause = "its header went unacknowledged";
    end
    if (lgood_skip) begin
      lgood_skip = 0;
      lgood_skipped = number;
    end else if (lgood_skipped >= 0) begin
      queue_command(LGOOD | 11'(number));
      expect_recovery($sformatf("LGOOD_%0d with header %0d unacknowledged", number, lgood_skipped), 1000);
      lgood_skipped = -1;
    end else if (lgood_muted) begin
      unacknowledged.push_back(packet);
    end else begin
      queue_command(LGOOD | 11'(number));
    end
    return_credit(t);
    if (packet.has_payload)
      expect_payload(packet, 0);
    else
      protocol_header(packet);
  endfunction

  function automatic void receive_lup(input int previous);
    if (cycle - previous < 9 * link_tick)
      fail($sformatf("LUP after %0d cycles without traffic, expected 10 ticks (%0d)", cycle - previous, 10 * link_tick));
  endfunction

  function automatic void receive_command(input logic [31:0] word);
    logic [15:0] command;
    logic [10:0] bits;
    command = word[15:0];
    if (word[31:16] != command) begin
      fail($sformatf("link command copies differ (%08h)", word));
      return;
    end
    if (!adv_received && command[10:0] == (LGOOD | 11'd15) && command != LGOOD_15_WORD)
      fail($sformatf("LGOOD_15 of the device advertisement as %04h, expected %04h (CRC-5 in the USB 3.2 bit order)", command,
                     LGOOD_15_WORD));
    if (control_crc(command[10:0]) != command[15:11]) begin
      fail($sformatf("link command %04h has a bad CRC-5", command));
      return;
    end
    bits = command[10:0];
    if (verbose)
      $display("usb host %0d: received %s", cycle, command_name(bits));
    if (is_lgood(bits)) begin
      device_lgood(bits[3:0]);
    end else if (is_lcrd(bits)) begin
      device_lcrd(credit_class(bits), int'(bits[1:0]));
    end else begin
      case (bits)
        LRTY: begin
          if (!lrty_expected)
            fail("LRTY without an LBAD from the host");
          lrty_expected = 0;
          rx_ignore = 0;
        end
        LBAD: device_lbad();
        LGO_U1, LGO_U2, LGO_U3: fail($sformatf("device sent LGO_U%0d", bits - LGO_U1 + 1));
        LAU, LXU: begin
          if (u_request == 0)
            fail($sformatf("%s without a request", bits == LAU ? "LAU" : "LXU"));
          u_answer = bits;
          u_request = 0;
        end
        LPMA: fail("device sent LPMA");
        LUP: receive_lup(device_word_before);
        default: fail($sformatf("unknown link command %03h", bits));
      endcase
    end
  endfunction

  function automatic void device_lgood(input logic [3:0] number);
    logic [3:0] last_acknowledged;
    int found;
    if (!adv_received) begin
      adv_received = 1;

      // After Polling or Hot Reset the device's Rx number is 0, and every
      // header the host holds is flushed, never sent again. A device that
      // kept its number is followed after the failure.
      if (advert_full) begin
        if (number != 4'd15) begin
          fail($sformatf("advertised LGOOD_%0d at U0 entry from %s, expected LGOOD_15", number, u0_entry));
          tx_number = number + 4'd1;
        end
        retry_buffer.delete();
        resend_queue.delete();
        return;
      end
      last_acknowledged = tx_number - 4'(retry_buffer.size()) - 4'd1;
      found = -1;
      if (number == last_acknowledged) begin
        found = 0;
      end else begin
        foreach (retry_buffer[i]) begin
          if (retry_buffer[i].link_number == number)
            found = i + 1;
        end
      end
      if (found < 0) begin
        fail($sformatf("advertised LGOOD_%0d matches no header sent (next %0d, %0d outstanding)", number, tx_number, retry_buffer.size()));
        return;
      end
      for (int i = 0; i < found; i++)
        check_acknowledged(retry_buffer.pop_front(), number);
      resend_queue = retry_buffer;
      return;
    end
    found = -1;
    foreach (retry_buffer[i]) begin
      if (retry_buffer[i].link_number == number)
        found = i;
    end
    if (found < 0) begin
      fail($sformatf("LGOOD_%0d for a header not outstanding", number));
      enter_recovery(0, "LGOOD out of order");
      return;
    end
    // LGOOD_n acknowledges every outstanding header up to n
    for (int i = 0; i <= found; i++) begin
      if (lbad_expected && retry_buffer[0].link_number == corrupted_number)
        fail($sformatf("LGOOD_%0d for a header sent with a bad CRC-16", number));
      foreach (resend_queue[k]) begin
        if (resend_queue[k] == retry_buffer[0]) begin
          resend_queue.delete(k);
          break;
        end
      end
      check_acknowledged(retry_buffer.pop_front(), number);
    end
  endfunction

  // The device never saw a header whose start set was lost, and must ignore
  // every header that reaches it between a bad header and the LRTY.
  function automatic void check_acknowledged(input usb_packet packet, input logic [3:0] number);
    if (packet.framing_lost)
      fail($sformatf("LGOOD_%0d covers header %0d (%s), whose start set went out with two symbols wrong", number,
                     packet.link_number, packet.describe()));
    if (packet.in_ignore_window)
      fail($sformatf("LGOOD_%0d covers header %0d (%s), sent behind a bad header and before the LRTY", number,
                     packet.link_number, packet.describe()));
  endfunction

  function automatic void device_lcrd(input int traffic_class, input int index);
    if (!adv_received)
      fail($sformatf("LCRD%0d_%s before the advertised LGOOD", traffic_class, letter(index)));
    if (index != dut_letter[traffic_class] % 4) begin
      fail($sformatf("LCRD%0d_%s out of order, expected LCRD%0d_%s", traffic_class, letter(index), traffic_class,
                     letter(dut_letter[traffic_class])));
      enter_recovery(0, "LCRD out of order");
      return;
    end
    dut_letter[traffic_class]++;
    credits[traffic_class]++;
    if (credits[traffic_class] > 4)
      fail($sformatf("device gave more than four Type %0d credits", traffic_class));
  endfunction

  function automatic void device_lbad();
    if (lbad_forbidden)
      fail("LBAD for the third bad header in a row, expected Recovery alone");
    if (lbad_expected)
      lbad_expected = 0;
    else
      fail("LBAD from the device for a header sent with a good CRC-16");
    queue_command(LRTY);
    foreach (retry_buffer[i])
      credits[retry_buffer[i].traffic_class()]++;
    resend_queue = retry_buffer;
  endfunction

  // PROTOCOL

  function automatic void protocol_reset();
    device_address = 7'd0;
    configured = 0;
    ep0_events.delete();
    out_events.delete();
    in_expected = 0;
    in_window_end = 0;
    in_wait_erdy = 0;
    in_retry_pending = 0;
    in_compare_pending = 0;
    in_acks_held = 0;
    out_number = 0;
    out_halted = 0;
    out_wait_erdy = 0;
  endfunction

  function automatic usb_packet make_tp(input logic [3:0] subtype, input logic [3:0] endpoint, input bit direction_in, input logic [4:0] number, input logic [4:0] packets, input bit retry);
    usb_packet packet;
    packet = new();
    packet.dw0 = {device_address, 20'd0, TYPE_TP};
    packet.dw1 = {6'd0, number, packets, 4'd0, endpoint, direction_in, retry, 2'd0, subtype};
    packet.dw2 = 32'd0;
    packet.has_payload = 0;
    return packet;
  endfunction

  function automatic usb_packet make_dph(input logic [3:0] endpoint, input logic [4:0] number, input bit end_of_burst, input bit setup, input logic [7:0] data[$], input int length);
    usb_packet packet;
    packet = new();
    packet.dw0 = {device_address, 20'd0, TYPE_DPH};
    packet.dw1 = {16'(length), setup, 3'd0, endpoint, 1'b0, end_of_burst, 1'b0, number};
    packet.dw2 = 32'd0;
    packet.data = data;
    packet.has_payload = 1;
    return packet;
  endfunction

  function automatic usb_packet make_lmp(input logic [3:0] subtype, input logic [31:0] dw1);
    usb_packet packet;
    packet = new();
    packet.dw0 = {device_address, 16'd0, subtype, TYPE_LMP};
    packet.dw1 = dw1;
    packet.dw2 = 32'd0;
    packet.has_payload = 0;
    return packet;
  endfunction

  function automatic usb_packet make_itp();
    usb_packet packet;
    packet = new();
    packet.dw0 = {27'd0, TYPE_ITP};
    packet.dw1 = 32'd0;
    packet.dw2 = 32'd0;
    packet.has_payload = 0;
    return packet;
  endfunction

  function automatic int window(input logic [4:0] end_number);
    logic [4:0] distance;
    distance = end_number - in_expected;
    return distance > 5'd16 ? 0 : int'(distance);
  endfunction

  function automatic int grant_size();
    if (in_hold)
      return 0;
    if (in_grant > 4)
      return 4;
    if (in_grant < 0)
      return 0;
    return in_grant;
  endfunction

  function automatic void protocol_header(input usb_packet packet);
    logic [4:0] kind;
    kind = packet.kind();
    if (packet.address() != device_address)
      fail($sformatf("%s carries address %0d, expected %0d", packet.describe(), packet.address(), device_address));
    if (packet.dw2 != 32'd0)
      fail($sformatf("%s has DW2 %08h, expected 0", packet.describe(), packet.dw2));
    if (kind == TYPE_LMP ? packet.dw0[24:9] != 16'd0 : packet.dw0[24:5] != 20'd0)
      fail($sformatf("%s has a route string", packet.describe()));
    case (kind)
      TYPE_LMP: lmp_received(packet);
      TYPE_TP: begin
        if (packet.endpoint() == 4'd0)
          ep0_events.push_back(packet);
        else if (packet.endpoint() == 4'd1 && packet.direction_in())
          in_tp(packet);
        else if (packet.endpoint() == 4'd1)
          out_tp(packet);
        else
          fail($sformatf("%s for an endpoint the device does not have", packet.describe()));
      end
      TYPE_DPH: begin
        if (!packet.direction_in() || packet.setup())
          fail($sformatf("device sent %s", packet.describe()));
        else if (packet.endpoint() == 4'd0)
          ep0_events.push_back(packet);
        else if (packet.endpoint() == 4'd1)
          in_dp(packet);
        else
          fail($sformatf("%s for an endpoint the device does not have", packet.describe()));
      end
      default: fail($sformatf("device sent %s", packet.describe()));
    endcase
  endfunction

  function automatic void lmp_received(input usb_packet packet);
    case (packet.dw0[8:5])
      LMP_PORT_CAPABILITY: begin
        if (!expect_port_capability)
          fail("Port Capability LMP other than at the first U0 after Rx.Detect");
        expect_port_capability = 0;
        if (packet.dw1 != 32'h00000101)
          fail($sformatf("Port Capability LMP DW1 %08h, expected 00000101", packet.dw1));
        send_header(make_lmp(LMP_PORT_CONFIGURATION, 32'h00000001));
        port_configuration_pending = 1;
      end
      LMP_PORT_CONFIGURATION_RESPONSE: begin
        if (!port_configuration_pending)
          fail("Port Configuration Response LMP without a Port Configuration");
        port_configuration_pending = 0;
        if (packet.dw1 != 32'h00000001)
          fail($sformatf("Port Configuration Response LMP DW1 %08h, expected 00000001", packet.dw1));
      end
      default: fail($sformatf("device sent %s", packet.describe()));
    endcase
  endfunction

  // BULK IN
  function automatic void request_in_retry();
    int packets;
    packets = grant_size() > 0 ? grant_size() : 1;
    send_header(make_tp(TP_ACK, 4'd1, 1, in_expected, 5'(packets), 1));
    in_retry_pending = 1;
    in_wait_erdy = 0;
    in_window_end = in_expected + 5'(packets);
  endfunction

  function automatic void in_tp(input usb_packet packet);
    case (packet.subtype())
      TP_NRDY: begin
        in_nrdys++;
        in_wait_erdy = 1;
        in_window_end = in_expected;
      end
      TP_ERDY: begin
        in_erdys++;
        if (!in_wait_erdy)
          fail("ERDY on bulk IN without an EOB or NRDY before it");
        if (packet.packets() != 5'd1)
          fail($sformatf("ERDY on bulk IN with NumP %0d, expected 1", packet.packets()));
        in_wait_erdy = 0;
        in_window_end = in_expected;
      end
      default: fail($sformatf("device sent %s", packet.describe()));
    endcase
  endfunction

  function automatic bit same_bytes(input logic [7:0] first[$], input logic [7:0] second[$]);
    if (first.size() != second.size())
      return 0;
    for (int i = 0; i < first.size(); i++) begin
      if (first[i] != second[i])
        return 0;
    end
    return 1;
  endfunction

  function automatic void in_dp(input usb_packet packet);
    logic [4:0] number;
    int length;
    int packets;
    number = packet.dp_number();
    length = packet.length();
    in_wire_bytes -= payload_counted;
    payload_counted = 0;
    if (in_withhold) begin
      in_withheld++;
      in_withheld_log.push_back(packet);
      in_retry_pending = 1;
      return;
    end
    // A resent DP that is lost again is asked for again.
    if (!packet.payload_complete || !packet.payload_good) begin
      if (number == in_expected)
        request_in_retry();
      return;
    end
    if (number != in_expected) begin
      if (!in_retry_pending) begin
        fail($sformatf("bulk IN DP %0d, expected %0d", number, in_expected));
        request_in_retry();
      end
      return;
    end
    if (window(in_window_end) == 0)
      fail($sformatf("bulk IN DP %0d sent without a grant%s", number, in_wait_erdy ? " (EOB or NRDY without ERDY since)" : ""));
    if (length % 16 != 0 || length < 16 || length > 1024)
      fail($sformatf("bulk IN DP %0d of %0d bytes", number, length));
    if (!configured)
      fail("bulk IN DP before SET_CONFIGURATION");

    if (retry_next_in) begin
      retry_next_in = 0;
      in_discarded = packet.data;
      in_compare_pending = 1;
      request_in_retry();
      return;
    end
    if (in_compare_pending) begin
      in_compare_pending = 0;
      if (!same_bytes(packet.data, in_discarded))
        fail($sformatf("bulk IN DP %0d resent with other data", number));
    end

    for (int i = 0; i < length; i++)
      in_payload.push_back(byte'(packet.data[i]));
    in_packets++;
    packet.received_cycle = cycle;
    in_log.push_back(packet);
    in_bytes += length;
    in_wire_bytes += length;
    in_expected++;
    in_retry_pending = 0;
    if (in_ack_batch > 1 && !packet.end_of_burst()) begin
      in_ack_batch--;
      in_acks_held++;
      return;
    end
    in_ack_batch = 0;
    in_acks_held = 0;
    if (packet.end_of_burst()) begin
      packets = 0;
      in_wait_erdy = 1;
      in_window_end = in_expected;
    end else begin
      packets = grant_size();
      if (window(in_expected + 5'(packets)) > window(in_window_end))
        in_window_end = in_expected + 5'(packets);
    end
    send_header(make_tp(TP_ACK, 4'd1, 1, in_expected, 5'(packets), 0));
  endfunction

  function automatic void in_grant_step();
    if (!configured || state != STATE_U0 || !adv_received || in_wait_erdy || in_retry_pending || in_acks_held > 0 || grant_size() == 0)
      return;
    if (window(in_window_end) < grant_size()) begin
      send_header(make_tp(TP_ACK, 4'd1, 1, in_expected, 5'(grant_size()), 0));
      in_window_end = in_expected + 5'(grant_size());
    end
  endfunction

  // BULK OUT
  function automatic void out_tp(input usb_packet packet);
    packet.received_cycle = cycle;
    out_log.push_back(packet);
    if (packet.subtype() == TP_ERDY) begin
      if (!out_wait_erdy)
        fail("ERDY on bulk OUT without an NRDY or an ACK with NumP 0 before it");
      if (packet.packets() == 5'd0)
        fail("ERDY on bulk OUT with NumP 0");
      out_wait_erdy = 0;
    end else if (packet.subtype() == TP_ACK || packet.subtype() == TP_NRDY || packet.subtype() == TP_STALL) begin
      if (packet.subtype() == TP_NRDY || packet.subtype() == TP_ACK && packet.packets() == 5'd0) begin
        out_wait_erdy = 1;
        out_wait_start = cycle;
      end
      out_events.push_back(packet);
    end else begin
      fail($sformatf("device sent %s", packet.describe()));
    end
  endfunction

  // PIPE DRIVE

  // One cycle with pipe_rx_data_valid low in each data block of the marked
  // DP, between two of its words, the boundary moving on by one word each
  // time.
  function automatic bit boundary_marked(input int position);
    return block_offsets[4 * position - 1] != 0 && block_offsets[4 * position] != 0;
  endfunction

  function automatic bit dp_gap_due(input int position);
    int preferred;
    if (dp_valid_gaps == 0 || gap_in_block || position == 0 || !boundary_marked(position))
      return 0;
    preferred = 1 + dp_gap_offsets.size() % 3;
    return position >= preferred || !boundary_marked(preferred);
  endfunction

  function automatic void transmit_step();
    bit blocks;
    int position;
    drive_data = 32'h0;
    drive_valid = 0;
    drive_start = 0;
    drive_sync = 4'h0;
    blocks = !quiet && (state == STATE_ACTIVE || state == STATE_CONFIGURATION || state == STATE_IDLE || state == STATE_U0 || state == STATE_HOT_RESET);
    drive_lock = blocks;
    drive_idle = !blocks && !host_lfps_on;
    if (!blocks) begin
      tx_phase = 0;
      return;
    end
    position = tx_phase % 4;
    if (tx_phase < 32 && dp_gap_due(position)) begin
      // The word waits a cycle, which adds to the empty cycle in 33.
      gap_in_block = 1;
      dp_valid_gaps--;
      dp_gap_offsets.push_back(block_offsets[4 * position] - 1);
      if (verbose)
        $display("usb host %0d: pipe_rx_data_valid low after %0d DP symbols", cycle, block_offsets[4 * position] - 1);
    end else begin
      if (tx_phase == 32 && marked_open())
        dp_idle_offsets.push_back(marked_sent);
      if (tx_phase < 32) begin
        if (position == 0) begin
          build_block();
          gap_in_block = 0;
        end
        drive_valid = 1;
        drive_start = position == 0;
        drive_sync = position == 0 ? tx_header : 4'h0;
        drive_data = tx_block[32 * position +: 32];
      end
      tx_phase = (tx_phase + 1) % 33;
      if (dp_valid_gaps > 0 && marked_ended && position == 3) begin
        fail($sformatf("DP of %0d symbols ended with %0d cycles of pipe_rx_data_valid low not placed", marked_length,
                       dp_valid_gaps));
        dp_valid_gaps = 0;
      end
    end

    // blocks sent during a loss of lock are lost to the device
    if (lock_loss > 0) begin
      lock_loss--;
      drive_lock = 0;
      drive_valid = 0;
      drive_start = 0;
    end
  endfunction

  // CRC SELF-CHECK
  function automatic void check_command_word(input logic [10:0] bits, input logic [15:0] word);
    if (control_word(bits) !== word)
      fail($sformatf("host CRC-5 gives %s as %04h, expected %04h", command_name(bits), control_word(bits), word));
  endfunction

  initial begin
    check_command_word(LGOOD | 11'd15, LGOOD_15_WORD);
    check_command_word(LGOOD, LGOOD_0_WORD);
    check_command_word(LCRD1, LCRD1_A_WORD);
    check_command_word(LCRD2, LCRD2_A_WORD);
    check_command_word(LRTY, LRTY_WORD);
    check_command_word(LBAD, LBAD_WORD);
    check_command_word(LUP, LUP_WORD);
    if (header_crc(PORT_CAPABILITY) !== PORT_CAPABILITY_CRC)
      fail($sformatf("host CRC-16 gives the Port Capability LMP %04h, expected %04h", header_crc(PORT_CAPABILITY),
                     PORT_CAPABILITY_CRC));
  end

  initial begin
    pipe_rx_data = 32'h0;
    pipe_rx_data_valid = 1'b0;
    pipe_rx_start_block = 1'b0;
    pipe_rx_sync_header = 4'h0;
    pipe_rx_valid = 1'b0;
    pipe_rx_status = 3'b000;
    pipe_rx_elec_idle = 1'b1;
    pipe_phy_status = 1'b0;
  end

  always @(posedge pclk) begin
    cycle++;
    phy_status_step();
    device_lfps_step();
    receive_step();
    host_lfps_step();
    training_step();
    in_grant_step();
    transmit_step();

    pipe_phy_status <= phy_status_next;
    pipe_rx_status <= rx_status_next;
    pipe_rx_elec_idle <= drive_idle;
    pipe_rx_valid <= drive_lock && pipe_power_down == 2'd0;
    pipe_rx_data_valid <= drive_valid && pipe_power_down == 2'd0;
    pipe_rx_start_block <= drive_start && pipe_power_down == 2'd0;
    pipe_rx_sync_header <= drive_sync;
    pipe_rx_data <= drive_data;
  end

  // TASKS
  localparam int CONTROL_DONE = 0;
  localparam int CONTROL_STALLED = 1;
  localparam int CONTROL_FAILED = 2;

  function automatic bit idle_held();
    return hold_idle && state == STATE_IDLE;
  endfunction

  function automatic bit link_ready();
    return state == STATE_U0 && adv_received && u0_hold == 0 && !expect_port_capability && !port_configuration_pending && resend_queue.size() == 0;
  endfunction

  function automatic bit is_down();
    return state == STATE_DOWN;
  endfunction

  task automatic wait_u0(input int max_cycles);
    int waited;
    waited = 0;
    while (!link_ready()) begin
      if (waited >= max_cycles) begin
        fail($sformatf("link not ready in U0 after %0d cycles (host state %s)", max_cycles, state.name()));
        return;
      end
      @(posedge pclk);
      waited++;
    end
  endtask

  task automatic quiesce(input string purpose);
    int waited;
    waited = 0;
    // The device may still use IN grants given before, so wait until it has been silent for longer than a DP.
    while (header_queue.size() > 0 || retry_buffer.size() > 0 || resend_queue.size() > 0 || command_queue.size() > 0 || tx_symbols.size() > 0 || cycle - last_device_header < 400) begin
      if (waited >= response_limit) begin
        fail($sformatf("headers still outstanding before %s", purpose));
        return;
      end
      @(posedge pclk);
      waited++;
    end
  endtask

  task automatic wait_event(ref usb_packet events[$], input string what, output usb_packet packet);
    int waited;
    int generation;
    waited = 0;
    generation = connection_generation;
    packet = null;
    while (events.size() == 0) begin
      if (waited >= response_limit || generation != connection_generation) begin
        fail($sformatf("no answer from the device to %s", what));
        return;
      end
      @(posedge pclk);
      waited++;
    end
    packet = events.pop_front();
  endtask

  function automatic bit is_tp(input usb_packet packet, input logic [3:0] subtype);
    return packet != null && packet.kind() == TYPE_TP && packet.subtype() == subtype;
  endfunction

  task automatic control_transfer(input logic [7:0] request_type, input logic [7:0] request, input logic [15:0] value, input logic [15:0] index, input logic [15:0] length, input logic [7:0] out_data[$], output logic [7:0] in_data[$], output int outcome);
    usb_packet answer;
    logic [7:0] setup[$];
    string name;
    name = $sformatf("request %02h %02h value %04h index %04h length %0d", request_type, request, value, index, length);
    outcome = CONTROL_FAILED;
    in_data.delete();
    while (ep0_events.size() > 0)
      fail($sformatf("unexpected %s on endpoint 0", ep0_events.pop_front().describe()));

    // setup stage
    setup = '{request_type, request, value[7:0], value[15:8], index[7:0], index[15:8], length[7:0], length[15:8]};
    send_header(make_dph(4'd0, 5'd0, 0, 1, setup, 8));
    wait_event(ep0_events, {name, " setup"}, answer);
    if (answer == null)
      return;
    if (!is_tp(answer, TP_ACK) || answer.tp_number() != 5'd1 || answer.packets() != 5'd1 || answer.retry()) begin
      fail($sformatf("%s: setup answered with %s, expected ACK seq 1 NumP 1", name, answer.describe()));
      return;
    end

    // data stage
    if (length != 16'd0 && request_type[7]) begin
      send_header(make_tp(TP_ACK, 4'd0, 1, 5'd0, 5'd1, 0));
      wait_event(ep0_events, {name, " data"}, answer);
      if (answer == null)
        return;
      if (is_tp(answer, TP_STALL)) begin
        outcome = CONTROL_STALLED;
        return;
      end
      if (answer.kind() != TYPE_DPH || answer.dp_number() != 5'd0 || !answer.end_of_burst()) begin
        fail($sformatf("%s: data stage answered with %s, expected DPH seq 0 with EOB", name, answer.describe()));
        return;
      end
      if (!answer.payload_complete || !answer.payload_good) begin
        fail($sformatf("%s: data stage DPP lost or bad", name));
        return;
      end
      in_data = answer.data;
      send_header(make_tp(TP_ACK, 4'd0, 1, 5'd1, 5'd0, 0));
    end else if (length != 16'd0) begin
      send_header(make_dph(4'd0, 5'd0, 1, 0, out_data, out_data.size()));
      wait_event(ep0_events, {name, " data"}, answer);
      if (answer == null)
        return;
      if (is_tp(answer, TP_STALL)) begin
        outcome = CONTROL_STALLED;
        return;
      end
      if (!is_tp(answer, TP_ACK) || answer.tp_number() != 5'd1 || answer.packets() != 5'd1 || answer.retry()) begin
        fail($sformatf("%s: data stage answered with %s, expected ACK seq 1 NumP 1", name, answer.describe()));
        return;
      end
    end

    // status stage
    send_header(make_tp(TP_STATUS, 4'd0, 0, 5'd0, 5'd0, 0));
    wait_event(ep0_events, {name, " status"}, answer);
    if (answer == null)
      return;
    if (is_tp(answer, TP_STALL)) begin
      outcome = CONTROL_STALLED;
      return;
    end
    if (!is_tp(answer, TP_ACK) || answer.tp_number() != 5'd0 || answer.packets() != 5'd0 || answer.retry()) begin
      fail($sformatf("%s: status answered with %s, expected ACK seq 0 NumP 0", name, answer.describe()));
      return;
    end
    outcome = CONTROL_DONE;
  endtask

  task automatic expect_in_request(input string name, input logic [7:0] request_type, input logic [7:0] request, input logic [15:0] value, input logic [15:0] index, input logic [15:0] length, input logic [7:0] expected[$]);
    logic [7:0] none[$];
    logic [7:0] data[$];
    int outcome;
    int size;
    control_transfer(request_type, request, value, index, length, none, data, outcome);
    if (outcome == CONTROL_STALLED)
      fail($sformatf("%s stalled", name));
    if (outcome != CONTROL_DONE)
      return;
    size = expected.size() < int'(length) ? expected.size() : int'(length);
    if (data.size() != size) begin
      fail($sformatf("%s returned %0d bytes, expected %0d", name, data.size(), size));
      return;
    end
    for (int i = 0; i < size; i++) begin
      if (data[i] != expected[i]) begin
        fail($sformatf("%s byte %0d is %02h, expected %02h", name, i, data[i], expected[i]));
        return;
      end
    end
  endtask

  task automatic expect_out_request(input string name, input logic [7:0] request_type, input logic [7:0] request, input logic [15:0] value, input logic [15:0] index, input logic [7:0] data[$], input bit stall);
    logic [7:0] none[$];
    int outcome;
    control_transfer(request_type, request, value, index, 16'(data.size()), data, none, outcome);
    if (outcome == CONTROL_FAILED)
      return;
    if (stall && outcome != CONTROL_STALLED)
      fail($sformatf("%s completed, expected a STALL", name));
    if (!stall && outcome != CONTROL_DONE)
      fail($sformatf("%s stalled", name));
  endtask

  // A setup to an address other than the device's own must get no answer.
  task automatic ignored_request(input logic [6:0] address);
    logic [6:0] own;
    own = device_address;
    device_address = address;
    send_header(make_dph(4'd0, 5'd0, 0, 1, '{8'h80, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00}, 8));
    device_address = own;
    repeat (2000) @(posedge pclk);
    while (ep0_events.size() > 0)
      fail($sformatf("device at address %0d answered a setup for address %0d with %s", own, address, ep0_events.pop_front().describe()));
  endtask

  task automatic enumerate(input logic [15:0] vid, input logic [15:0] pid);
    logic [7:0] device[$];
    logic [7:0] configuration[$];
    logic [7:0] bos[$];
    logic [7:0] data[$];
    logic [7:0] none[$];
    int outcome;
    device = '{8'h12, 8'h01, 8'h20, 8'h03, 8'hFF, 8'h00, 8'h00, 8'h09, vid[7:0], vid[15:8], pid[7:0], pid[15:8], 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h01};
    configuration = '{8'h09, 8'h02, 8'h2C, 8'h00, 8'h01, 8'h01, 8'h00, 8'h80, 8'h32,
                      8'h09, 8'h04, 8'h00, 8'h00, 8'h02, 8'hFF, 8'h00, 8'h00, 8'h00,
                      8'h07, 8'h05, 8'h81, 8'h02, 8'h00, 8'h04, 8'h00,
                      8'h06, 8'h30, 8'h03, 8'h00, 8'h00, 8'h00,
                      8'h07, 8'h05, 8'h01, 8'h02, 8'h00, 8'h04, 8'h00,
                      8'h06, 8'h30, 8'h01, 8'h00, 8'h00, 8'h00};
    bos = '{8'h05, 8'h0F, 8'h2A, 8'h00, 8'h03,
            8'h07, 8'h10, 8'h02, 8'h02, 8'h00, 8'h00, 8'h00,
            8'h0A, 8'h10, 8'h03, 8'h00, 8'h0E, 8'h00, 8'h01, 8'h0A, 8'hFF, 8'h07,
            8'h14, 8'h10, 8'h0A, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h11, 8'h00, 8'h00, 8'h30, 8'h40, 8'h0A, 8'h00, 8'h70, 8'h40, 8'h0A, 8'h00};

    // descriptors at address 0
    expect_in_request("GET_DESCRIPTOR device", 8'h80, 8'h06, 16'h0100, 16'h0000, 16'd64, device);
    expect_in_request("GET_DESCRIPTOR configuration header", 8'h80, 8'h06, 16'h0200, 16'h0000, 16'd9, configuration);
    expect_in_request("GET_DESCRIPTOR configuration", 8'h80, 8'h06, 16'h0200, 16'h0000, 16'd44, configuration);
    expect_in_request("GET_DESCRIPTOR BOS header", 8'h80, 8'h06, 16'h0F00, 16'h0000, 16'd5, bos);
    expect_in_request("GET_DESCRIPTOR BOS", 8'h80, 8'h06, 16'h0F00, 16'h0000, 16'd255, bos);

    // address and configuration
    control_transfer(8'h00, 8'h05, 16'd5, 16'd0, 16'd0, none, data, outcome);
    if (outcome != CONTROL_DONE) begin
      if (outcome == CONTROL_STALLED)
        fail("SET_ADDRESS stalled");
      return;
    end
    device_address = 7'd5;
    ignored_request(7'd0);
    expect_in_request("GET_DESCRIPTOR device at address 5", 8'h80, 8'h06, 16'h0100, 16'h0000, 16'd18, device);
    expect_out_request("SET_CONFIGURATION 1", 8'h00, 8'h09, 16'd1, 16'd0, none, 0);
    configured = 1;
    in_expected = 0;
    in_window_end = 0;
    in_wait_erdy = 0;
    in_retry_pending = 0;
    out_number = 0;
    out_halted = 0;
    expect_out_request("SET_SEL", 8'h00, 8'h30, 16'd0, 16'd0, '{8'h0A, 8'h00, 8'h14, 8'h00, 8'h64, 8'h00}, 0);
    expect_out_request("SET_ISOCH_DELAY", 8'h00, 8'h31, 16'd40, 16'd0, none, 0);

    // status
    expect_in_request("GET_STATUS device", 8'h80, 8'h00, 16'd0, 16'h0000, 16'd2, '{8'h00, 8'h00});
    expect_in_request("GET_STATUS endpoint 1 IN", 8'h82, 8'h00, 16'd0, 16'h0081, 16'd2, '{8'h00, 8'h00});
    expect_in_request("GET_STATUS endpoint 1 OUT", 8'h82, 8'h00, 16'd0, 16'h0001, 16'd2, '{8'h00, 8'h00});

    // requests the device does not serve
    control_transfer(8'h80, 8'h06, 16'h0300, 16'h0000, 16'd255, none, data, outcome);
    if (outcome == CONTROL_DONE)
      fail("GET_DESCRIPTOR string completed, expected a STALL");
    expect_out_request("SET_FEATURE U1_ENABLE", 8'h00, 8'h03, 16'd48, 16'd0, none, 1);
    expect_in_request("GET_STATUS device after a STALL", 8'h80, 8'h00, 16'd0, 16'h0000, 16'd2, '{8'h00, 8'h00});
  endtask

  task automatic clear_halt_out();
    logic [7:0] none[$];
    expect_in_request("GET_STATUS endpoint 1 OUT before CLEAR_FEATURE", 8'h82, 8'h00, 16'd0, 16'h0001, 16'd2, '{out_halted ? 8'h01 : 8'h00, 8'h00});
    expect_out_request("CLEAR_FEATURE ENDPOINT_HALT endpoint 1 OUT", 8'h02, 8'h01, 16'd0, 16'h0001, none, 0);
    out_halted = 0;
    out_number = 0;
    expect_in_request("GET_STATUS endpoint 1 OUT after CLEAR_FEATURE", 8'h82, 8'h00, 16'd0, 16'h0001, 16'd2, '{8'h00, 8'h00});
  endtask

  task automatic send_out(input byte data[$], input int declared_length, output int response);
    usb_packet answer;
    logic [7:0] bytes[$];
    logic [4:0] number;
    bit expect_stall;
    bit skipped;
    int waited;
    response = -1;

    // no DP after an NRDY or an ACK with NumP 0 until its ERDY
    waited = 0;
    while (out_wait_erdy && waited < response_limit) begin
      @(posedge pclk);
      waited++;
    end
    if (out_wait_erdy) begin
      fail($sformatf("no ERDY on bulk OUT %0d cycles after an NRDY or an ACK with NumP 0", cycle - out_wait_start));
      out_wait_erdy = 0;
    end
    foreach (data[i])
      bytes.push_back(8'(data[i]));
    expect_stall = out_halted || declared_length > 256 || declared_length % 8 != 0;
    skipped = skip_next_out_sequence;
    skip_next_out_sequence = 0;
    number = out_number + 5'(skipped);
    out_retry_expected = 0;
    while (out_events.size() > 0)
      fail($sformatf("unexpected %s on bulk OUT", out_events.pop_front().describe()));
    send_header(make_dph(4'd1, number, 1, 0, bytes, declared_length));
    wait_event(out_events, $sformatf("OUT DP %0d of %0d bytes", number, declared_length), answer);
    if (answer == null)
      return;
    case (answer.subtype())
      TP_ACK: begin
        if (answer.direction_in())
          fail($sformatf("OUT answered with %s", answer.describe()));
        if (answer.retry()) begin
          response = 3;
          if (!out_retry_expected && !skipped)
            fail($sformatf("OUT DP %0d answered with a retry", number));
          if (answer.tp_number() != out_number)
            fail($sformatf("OUT retry asks for %0d, expected %0d", answer.tp_number(), out_number));
        end else begin
          response = 0;
          if (expect_stall)
            fail($sformatf("OUT DP of %0d bytes acknowledged, expected a STALL", declared_length));
          if (skipped || out_retry_expected)
            fail($sformatf("OUT DP %0d acknowledged, expected a retry", number));
          if (answer.tp_number() != number + 5'd1)
            fail($sformatf("OUT ACK seq %0d, expected %0d", answer.tp_number(), number + 5'd1));
          if (answer.packets() > 5'd2)
            fail($sformatf("OUT ACK NumP %0d, more than 2", answer.packets()));
          out_number = number + 5'd1;
        end
      end
      TP_NRDY: begin
        response = 1;
        if (expect_stall)
          fail($sformatf("OUT DP of %0d bytes answered with NRDY, expected a STALL", declared_length));
      end
      default: begin
        response = 2;
        if (!expect_stall)
          fail($sformatf("OUT DP of %0d bytes stalled", declared_length));
        out_halted = 1;
      end
    endcase
    out_retry_expected = 0;
  endtask

  task automatic measure(input int pclk_cycles, output real bits_per_pclk);
    int start;
    start = in_wire_bytes;
    repeat (pclk_cycles) @(posedge pclk);
    bits_per_pclk = real'(in_wire_bytes - start) * 8.0 / real'(pclk_cycles);
  endtask

  task automatic force_recovery();
    if (state != STATE_U0) begin
      fail($sformatf("force_recovery called in host state %s", state.name()));
      return;
    end
    enter_recovery(0, "forced");
    wait_u0(recovery_limit + 1000);
  endtask

  // Forces a Recovery and fills the host's idle data blocks in Recovery.Idle
  // with another symbol for the given cycles. Such blocks are not idle data
  // blocks, so the device must stay in Recovery.Idle and send no unit. The
  // host then sends true idle blocks and both sides enter U0.
  task automatic idle_fill_case(input logic [7:0] fill, input int cycles);
    int units;
    int waited;
    if (state != STATE_U0) begin
      fail($sformatf("idle_fill_case called in host state %s", state.name()));
      return;
    end
    idle_fill = fill;
    hold_idle = 1;
    enter_recovery(0, "forced");
    waited = 0;
    while (!(state == STATE_IDLE && idle_sent > 0) && waited < response_limit) begin
      @(posedge pclk);
      waited++;
    end
    if (state != STATE_IDLE)
      fail($sformatf("host not in its Idle substate after %0d cycles (host state %s)", waited, state.name()));
    units = idle_units;
    repeat (cycles) @(posedge pclk);
    $display("usb host %0d: %0d idle data blocks of %02h sent in Recovery.Idle, %0d idle blocks received, %0d device units",
             cycle, idle_sent, fill, idle_received, idle_units - units);
    if (idle_units != units)
      fail($sformatf("device left Recovery.Idle on idle data blocks of %02h", fill));
    idle_fill = IDLE_SYMBOL;
    hold_idle = 0;
    idle_sent = 0;
    training_start = cycle;
    wait_u0(recovery_limit + 2000);
  endtask

  // Forces a Recovery and fills the host's idle data blocks in Recovery.Idle
  // with another symbol until the device times out. The device must send no
  // unit and then fall silent in P0, as SS.Inactive asks. The host then goes
  // quiet, so the link can return only through Rx.Detect. Gives the cycles
  // from the first word of the device's SDS to its electrical idle, or -1.
  task automatic idle_timeout_case(input logic [7:0] fill, input int limit, output int measured);
    int units;
    int waited;
    measured = -1;
    if (state != STATE_U0) begin
      fail($sformatf("idle_timeout_case called in host state %s", state.name()));
      return;
    end
    idle_fill = fill;
    hold_idle = 1;
    enter_recovery(0, "forced");
    waited = 0;
    while (!(state == STATE_IDLE && sds_received) && waited < response_limit) begin
      @(posedge pclk);
      waited++;
    end
    if (!(state == STATE_IDLE && sds_received)) begin
      fail($sformatf("no SDS from the device in Recovery after %0d cycles (host state %s)", waited, state.name()));
      return;
    end
    units = idle_units;

    waited = 0;
    while (device_idle_cycle < device_sds_cycle && waited < limit) begin
      @(posedge pclk);
      waited++;
    end
    $display("usb host %0d: %0d idle data blocks of %02h sent in Recovery.Idle, %0d idle blocks received, %0d device units",
             cycle, idle_sent, fill, idle_received, idle_units - units);
    if (idle_units != units)
      fail($sformatf("device sent units in Recovery.Idle on idle data blocks of %02h", fill));
    if (device_idle_cycle < device_sds_cycle) begin
      fail($sformatf("device still sending %0d cycles after its SDS in Recovery.Idle", cycle - device_sds_cycle + 3));
      return;
    end
    measured = device_idle_cycle - (device_sds_cycle - 3);
    repeat (100) @(posedge pclk);
    if (state != STATE_IDLE || pipe_power_down != 2'd0 || !pipe_tx_elec_idle)
      fail($sformatf("device not in electrical idle in P0 after its Recovery.Idle time-out (P%0d, host state %s)",
                     pipe_power_down, state.name()));
    idle_fill = IDLE_SYMBOL;
    hold_idle = 0;
    idle_sent = 0;
    go_quiet();
  endtask

  // Forces a Recovery and sends the advertisement error that the bench has
  // armed at the U0 entry after it. The device must answer with a Recovery
  // of its own, which the expectation armed at that entry checks.
  task automatic advertisement_error(input string what);
    int entries;
    int waited;
    bit armed;
    if (state != STATE_U0) begin
      fail($sformatf("advertisement_error called in host state %s", state.name()));
      return;
    end
    $display("usb host %0d: %s", cycle, what);
    entries = recoveries;
    enter_recovery(0, "forced");
    armed = 0;
    waited = 0;
    while (recoveries < entries + 2 && waited < response_limit) begin
      if (state == STATE_U0 && expect_device_recovery)
        armed = 1;
      if (armed && !expect_device_recovery)
        break;
      @(posedge pclk);
      waited++;
    end
    u_request = 0;
    wait_u0(recovery_limit + 2000);
  endtask

  // The far end goes away without a word: the device loses block lock and
  // is left to its own time-outs.
  function automatic void go_quiet();
    link_down("the host went quiet");
    quiet = 1;
  endfunction

  task automatic suspend_u3();
    int waited;
    in_hold = 1;
    quiesce("LGO_U3");
    for (int request = 1; request <= 3; request++) begin
      u_request = request;
      queue_command(LGO_U1 + 11'(request - 1));
      waited = 0;
      while (u_request != 0 && waited < response_limit) begin
        @(posedge pclk);
        waited++;
      end
      if (u_request != 0) begin
        fail($sformatf("no answer to LGO_U%0d", request));
        u_request = 0;
        return;
      end
      if (request < 3 && u_answer != LXU)
        fail($sformatf("LGO_U%0d answered with %03h, expected LXU", request, u_answer));
      if (request == 3 && u_answer != LAU) begin
        fail($sformatf("LGO_U3 answered with %03h, expected LAU", u_answer));
        return;
      end
    end
    queue_command(LPMA);
    u3_entry = 1;
    waited = 0;
    while (state != STATE_U3 && waited < response_limit) begin
      @(posedge pclk);
      waited++;
    end
    if (state != STATE_U3) begin
      fail("device did not enter electrical idle after LPMA");
      return;
    end
    waited = 0;
    while (pipe_power_down != 2'd3 && waited < response_limit) begin
      @(posedge pclk);
      waited++;
    end
    if (pipe_power_down != 2'd3)
      fail("device not in P3 in U3");
  endtask

  task automatic wake_u3();
    int waited;
    if (state != STATE_U3) begin
      fail($sformatf("wake_u3 called in host state %s", state.name()));
      return;
    end
    // The device arms its wake only after it has seen electrical idle in P3.
    waited = 0;
    while (!(power_acknowledged && pipe_power_down == 2'd3) && waited < response_limit) begin
      @(posedge pclk);
      waited++;
    end
    repeat (16) @(posedge pclk);
    state = STATE_WAKE;
    wake_started = 1;
    wake_answered = 0;
    wake_answer_done = 0;
    wake_start = cycle;
    wait_u0(40 * link_tick + recovery_limit + 4000);
    in_hold = 0;
  endtask

  task automatic lose_block_lock();
    if (state != STATE_U0) begin
      fail($sformatf("lose_block_lock called in host state %s", state.name()));
      return;
    end
    lock_loss = 16;
    expect_device_recovery = 1;
    device_recovery_deadline = cycle + 2000;
    device_recovery_cause = "a loss of block lock";
    repeat (20) @(posedge pclk);
    wait_u0(recovery_limit + 2000);
  endtask

  // Sends control blocks in a row in U0, in place of data blocks. The device
  // takes a TS1 as the start of Recovery, any other block that is not an
  // ordered set as a framing error, and 16 framing errors as Recovery too.
  task automatic send_control_blocks(input logic [127:0] block, input int count, input bit recovery, input string what);
    int waited;
    waited = 0;
    while ((state != STATE_U0 || tx_symbols.size() > 0) && waited < response_limit) begin
      @(posedge pclk);
      waited++;
    end
    for (int i = 0; i < count; i++)
      control_blocks.push_back(block);
    if (recovery) begin
      expect_device_recovery = 1;
      device_recovery_deadline = cycle + 5 * count + 2000;
      device_recovery_cause = what;
    end
    repeat (5 * count + 400) @(posedge pclk);
    wait_u0(recovery_limit + 2000);
  endtask

  // Returns the held credits of one type, or of both when traffic_class is 0.
  function automatic void release_credits(input int traffic_class = 0);
    for (int t = 1; t <= 2; t++) begin
      if (traffic_class != 0 && traffic_class != t)
        continue;
      hold_credits[t] = 0;
      while (held_credits[t] > 0) begin
        held_credits[t]--;
        queue_credit(t);
      end
    end
  endfunction

  // Asks again for every DP withheld, from the oldest.
  function automatic void release_in();
    in_withhold = 0;
    request_in_retry();
  endfunction

  task automatic hot_reset();
    in_hold = 1;
    quiesce("Hot Reset");
    in_hold = 0;
    if (state != STATE_U0) begin
      fail($sformatf("hot_reset called in host state %s", state.name()));
      return;
    end
    hot_reset_request = 1;
    hot_reset_seen = 0;
    foreach (unacknowledged[i])
      abandoned.push_back(unacknowledged[i]);
    enter_recovery(0, "hot reset");
    in_withhold = 0;
    hold_in_lgood = 0;
    wait_u0(recovery_limit + 1000);
  endtask

endmodule
