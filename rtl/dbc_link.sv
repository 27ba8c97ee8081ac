// USB link layer on pclk, the MAC side of a 32-bit Gen 2 PIPE.
module dbc_link (
  input  logic        pclk,
  input  logic        pclk_rst_n,

  // PIPE
  output logic [31:0] pipe_tx_data,
  output logic        pipe_tx_data_valid,
  output logic        pipe_tx_start_block,
  output logic [3:0]  pipe_tx_sync_header,
  output logic        pipe_tx_elec_idle,
  output logic        pipe_tx_detect_rx,
  output logic [1:0]  pipe_power_down,
  input  logic [31:0] pipe_rx_data,
  input  logic        pipe_rx_data_valid,
  input  logic        pipe_rx_start_block,
  input  logic [3:0]  pipe_rx_sync_header,
  input  logic        pipe_rx_valid,
  input  logic [2:0]  pipe_rx_status,
  input  logic        pipe_rx_elec_idle,
  input  logic        pipe_phy_status,

  // Configuration
  input  logic        cfg_link_enable,
  input  logic [9:0]  cfg_link_tick,

  // Protocol layer
  input  logic        hdr_tx_valid,
  output logic        hdr_tx_ready,
  input  logic [95:0] hdr_tx_data,
  input  logic        hdr_tx_dpp,
  input  logic [3:0]  hdr_tx_tag,
  output logic [1:0]  hdr_tx_open,
  output logic        dpp_req_valid,
  output logic [3:0]  dpp_req_tag,
  input  logic        dpp_tx_valid,
  output logic        dpp_tx_ready,
  input  logic [31:0] dpp_tx_data,
  output logic        hdr_rx_valid,
  input  logic        hdr_rx_ready,
  output logic [95:0] hdr_rx_data,
  input  logic [2:0]  dph_release,
  output logic        dph_rx_valid,
  output logic [95:0] dph_rx_data,
  output logic        dpp_rx_valid,
  output logic [31:0] dpp_rx_data,
  output logic        dpp_rx_end,
  output logic        dpp_rx_good,
  output logic        link_u0,
  output logic [3:0]  link_state,
  output logic        link_hot_reset,
  output logic        link_first_u0,

  // Status
  output logic [15:0] sta_retries,
  output logic [15:0] sta_recoveries
);

  logic        tick;
  logic [1:0]  tx_mode;
  logic        ts_hot_reset;
  logic        lfps;
  logic        detect_rx;
  logic [1:0]  power_down;
  logic        tx_idle;
  logic        flow_active;
  logic        link_clear;
  logic        advertise;
  logic        word_advance;
  logic        sending_data;
  logic [31:0] tx_word;
  logic        sent_ts2;
  logic        sent_data;
  logic [31:0] rx_word;
  logic        rx_word_valid;
  logic        got_ts1;
  logic        got_ts2;
  logic        got_hot_reset;
  logic        got_sds;
  logic        got_data;
  logic        got_idle;
  logic        got_bad;
  logic        rx_lock;
  logic        lfps_active;
  logic        lfps_start;
  logic        phy_status;
  logic        receiver_present;
  logic [3:0]  rx_sequence;
  logic        send_lbad;
  logic        freed1;
  logic [2:0]  freed2;
  logic [2:0]  free_count1;
  logic [2:0]  free_count2;
  logic        command_valid;
  logic [10:0] command;
  logic        rx_error;
  logic        tx_error;
  logic        u3_request;
  logic [2:0]  advertised;
  logic        skp_due;
  logic        tx_quiet;
  logic        error_held;

  dbc_ltssm u_ltssm (
    .pclk             (pclk),
    .pclk_rst_n       (pclk_rst_n),
    .cfg_link_enable  (cfg_link_enable),
    .cfg_link_tick    (cfg_link_tick),
    .got_ts1          (got_ts1),
    .got_ts2          (got_ts2),
    .got_hot_reset    (got_hot_reset),
    .got_sds          (got_sds),
    .got_data         (got_data),
    .got_idle         (got_idle),
    .got_bad          (got_bad),
    .rx_lock          (rx_lock),
    .lfps_active      (lfps_active),
    .lfps_start       (lfps_start),
    .phy_status       (phy_status),
    .receiver_present (receiver_present),
    .tx_idle          (tx_idle),
    .sent_ts2         (sent_ts2),
    .sent_data        (sent_data),
    .link_error       (rx_error || tx_error || error_held),
    .u3_request       (u3_request),
    .tick             (tick),
    .tx_mode          (tx_mode),
    .ts_hot_reset     (ts_hot_reset),
    .lfps             (lfps),
    .detect_rx        (detect_rx),
    .power_down       (power_down),
    .flow_active      (flow_active),
    .link_clear       (link_clear),
    .advertise        (advertise),
    .link_u0          (link_u0),
    .link_state       (link_state),
    .link_hot_reset   (link_hot_reset),
    .link_first_u0    (link_first_u0),
    .sta_recoveries   (sta_recoveries)
  );

  dbc_pipe_tx u_pipe_tx (
    .pclk                (pclk),
    .pclk_rst_n          (pclk_rst_n),
    .tx_mode             (tx_mode),
    .ts_hot_reset        (ts_hot_reset),
    .lfps                (lfps),
    .detect_rx           (detect_rx),
    .power_down          (power_down),
    .tx_idle             (tx_idle),
    .tx_word             (tx_word),
    .tx_quiet            (tx_quiet),
    .word_advance        (word_advance),
    .sending_data        (sending_data),
    .skp_due             (skp_due),
    .sent_ts2            (sent_ts2),
    .sent_data           (sent_data),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_data_valid  (pipe_tx_data_valid),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_elec_idle   (pipe_tx_elec_idle),
    .pipe_tx_detect_rx   (pipe_tx_detect_rx),
    .pipe_power_down     (pipe_power_down)
  );

  dbc_pipe_rx u_pipe_rx (
    .pclk                (pclk),
    .pclk_rst_n          (pclk_rst_n),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_data_valid  (pipe_rx_data_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_sync_header (pipe_rx_sync_header),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_status      (pipe_rx_status),
    .pipe_rx_elec_idle   (pipe_rx_elec_idle),
    .pipe_phy_status     (pipe_phy_status),
    .rx_word             (rx_word),
    .rx_word_valid       (rx_word_valid),
    .got_ts1             (got_ts1),
    .got_ts2             (got_ts2),
    .got_hot_reset       (got_hot_reset),
    .got_sds             (got_sds),
    .got_data            (got_data),
    .got_idle            (got_idle),
    .got_bad             (got_bad),
    .rx_lock             (rx_lock),
    .lfps_active         (lfps_active),
    .lfps_start          (lfps_start),
    .phy_status          (phy_status),
    .receiver_present    (receiver_present)
  );

  // ERRORS BEFORE U0
  // The partner may reach U0 first and send its advertisement while the
  // block is still in an Idle substate. An error found there is held and
  // starts Recovery on entry to U0.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || !flow_active || link_u0) begin
      error_held <= 1'b0;
    end else if (rx_error || tx_error) begin
      error_held <= 1'b1;
    end
  end

  dbc_link_tx u_link_tx (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .tick          (tick),
    .flow_active   (flow_active),
    .link_clear    (link_clear),
    .link_u0       (link_u0),
    .advertise     (advertise),
    .word_advance  (word_advance),
    .sending_data  (sending_data),
    .skp_due       (skp_due),
    .tx_word       (tx_word),
    .tx_quiet      (tx_quiet),
    .rx_sequence   (rx_sequence),
    .send_lbad     (send_lbad),
    .freed1        (freed1),
    .freed2        (freed2),
    .free_count1   (free_count1),
    .free_count2   (free_count2),
    .command_valid (command_valid),
    .command       (command),
    .tx_error      (tx_error),
    .u3_request    (u3_request),
    .advertised    (advertised),
    .sta_retries   (sta_retries),
    .hdr_tx_valid  (hdr_tx_valid),
    .hdr_tx_ready  (hdr_tx_ready),
    .hdr_tx_data   (hdr_tx_data),
    .hdr_tx_dpp    (hdr_tx_dpp),
    .hdr_tx_tag    (hdr_tx_tag),
    .hdr_tx_open   (hdr_tx_open),
    .dpp_req_valid (dpp_req_valid),
    .dpp_req_tag   (dpp_req_tag),
    .dpp_tx_valid  (dpp_tx_valid),
    .dpp_tx_ready  (dpp_tx_ready),
    .dpp_tx_data   (dpp_tx_data)
  );

  dbc_link_rx u_link_rx (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .flow_active   (flow_active),
    .link_clear    (link_clear),
    .rx_word       (rx_word),
    .rx_word_valid (rx_word_valid),
    .advertised    (advertised),
    .rx_sequence   (rx_sequence),
    .send_lbad     (send_lbad),
    .freed1        (freed1),
    .freed2        (freed2),
    .free_count1   (free_count1),
    .free_count2   (free_count2),
    .command_valid (command_valid),
    .command       (command),
    .rx_error      (rx_error),
    .hdr_rx_valid  (hdr_rx_valid),
    .hdr_rx_ready  (hdr_rx_ready),
    .hdr_rx_data   (hdr_rx_data),
    .dph_release   (dph_release),
    .dph_rx_valid  (dph_rx_valid),
    .dph_rx_data   (dph_rx_data),
    .dpp_rx_valid  (dpp_rx_valid),
    .dpp_rx_data   (dpp_rx_data),
    .dpp_rx_end    (dpp_rx_end),
    .dpp_rx_good   (dpp_rx_good)
  );

endmodule
