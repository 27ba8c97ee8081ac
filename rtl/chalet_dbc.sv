// Trace streamer: four ATB lanes into a 16 KB buffer, drained over a USB 3.2 Gen 2 PIPE.
module chalet_dbc #(
  parameter int HISTORY_DEPTH = 8
) (
  // CLOCKS, RESETS AND TEST
  input  logic        tclk,
  input  logic        pclk,
  input  logic        aclk,
  input  logic        sclk,
  input  logic        tclk_reset_n,
  input  logic        pclk_reset_n,
  input  logic        aclk_reset_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  // ATB PORTS
  input  logic [63:0] atb0_atdata,
  input  logic [2:0]  atb0_atbytes,
  input  logic [6:0]  atb0_atid,
  input  logic        atb0_atvalid,
  output logic        atb0_atready,
  output logic        atb0_afvalid,
  input  logic        atb0_afready,
  output logic        atb0_syncreq,
  input  logic [63:0] atb1_atdata,
  input  logic [2:0]  atb1_atbytes,
  input  logic [6:0]  atb1_atid,
  input  logic        atb1_atvalid,
  output logic        atb1_atready,
  output logic        atb1_afvalid,
  input  logic        atb1_afready,
  output logic        atb1_syncreq,
  input  logic [63:0] atb2_atdata,
  input  logic [2:0]  atb2_atbytes,
  input  logic [6:0]  atb2_atid,
  input  logic        atb2_atvalid,
  output logic        atb2_atready,
  output logic        atb2_afvalid,
  input  logic        atb2_afready,
  output logic        atb2_syncreq,
  input  logic [63:0] atb3_atdata,
  input  logic [2:0]  atb3_atbytes,
  input  logic [6:0]  atb3_atid,
  input  logic        atb3_atvalid,
  output logic        atb3_atready,
  output logic        atb3_afvalid,
  input  logic        atb3_afready,
  output logic        atb3_syncreq,

  // CROSS TRIGGER AND DAP STREAM
  input  logic        cti_trigger,
  output logic        cti_trigger_ack,
  output logic [63:0] dap_data,
  output logic        dap_last,
  output logic        dap_valid,
  input  logic        dap_ready,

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

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // CLOCK ROOTS AND RESETS
  logic tclk_root;
  logic pclk_root;
  logic aclk_root;
  logic tclk_rst_n;
  logic pclk_rst_n;
  logic aclk_rst_n;
  logic tclk_sees_pclk_reset_n;
  logic tclk_sees_aclk_reset_n;
  logic pclk_sees_aclk_reset_n;
  logic aclk_sees_tclk_reset_n;
  logic aclk_sees_pclk_reset_n;

  dbc_clock_reset u_clock_reset (
    .tclk                   (tclk),
    .pclk                   (pclk),
    .aclk                   (aclk),
    .sclk                   (sclk),
    .test_mode              (test_mode),
    .scan_enable            (scan_enable),
    .tclk_reset_n           (tclk_reset_n),
    .pclk_reset_n           (pclk_reset_n),
    .aclk_reset_n           (aclk_reset_n),
    .tclk_root              (tclk_root),
    .pclk_root              (pclk_root),
    .aclk_root              (aclk_root),
    .tclk_sync_reset_n      (tclk_rst_n),
    .pclk_sync_reset_n      (pclk_rst_n),
    .aclk_sync_reset_n      (aclk_rst_n),
    .tclk_sees_pclk_reset_n (tclk_sees_pclk_reset_n),
    .tclk_sees_aclk_reset_n (tclk_sees_aclk_reset_n),
    .pclk_sees_aclk_reset_n (pclk_sees_aclk_reset_n),
    .aclk_sees_tclk_reset_n (aclk_sees_tclk_reset_n),
    .aclk_sees_pclk_reset_n (aclk_sees_pclk_reset_n)
  );

  // Chains are stitched after placement; until then the outputs are held low
  assign scan_out = '0;

  // CONFIGURATION AND STATUS
  logic        reg_capture_enable;
  logic        reg_link_enable;
  logic        reg_trigger_enable;
  logic [9:0]  reg_watermark;
  logic [15:0] reg_flush_interval;
  logic [7:0]  reg_restart_interval;
  logic [27:0] reg_lane_id;
  logic [31:0] reg_usb_id;
  logic [9:0]  reg_link_tick;
  logic        apply_start;
  logic        apply_busy;
  logic        command_start;
  logic        command_rearm;
  logic        command_flush;
  logic        command_restart;
  logic        command_busy;

  logic        cfg_capture_enable;
  logic        cfg_trigger_enable;
  logic [9:0]  cfg_watermark;
  logic [15:0] cfg_flush_interval;
  logic [7:0]  cfg_restart_interval;
  logic [27:0] cfg_lane_id;
  logic        cmd_rearm;
  logic        cmd_flush;
  logic        cmd_restart;
  logic        cfg_link_enable;
  logic [31:0] cfg_usb_id;
  logic [9:0]  cfg_link_tick;

  logic        sta_capturing;
  logic        sta_triggered;
  logic        sta_trigger_no_room;
  logic        sta_dap_busy;
  logic [10:0] sta_occupancy;
  logic [31:0] sta_frames;
  logic [31:0] sta_commands;
  logic        sta_link_u0;
  logic [3:0]  sta_ltssm_state;
  logic        sta_configured;
  logic [31:0] sta_in_packets;
  logic [15:0] sta_retries;
  logic [15:0] sta_recoveries;

  logic        status_tclk_valid;
  logic        status_capturing;
  logic        status_triggered;
  logic        status_trigger_no_room;
  logic        status_dap_busy;
  logic [10:0] status_occupancy;
  logic [31:0] status_frames;
  logic [31:0] status_commands;
  logic        status_pclk_valid;
  logic        status_link_u0;
  logic [3:0]  status_ltssm_state;
  logic        status_configured;
  logic [31:0] status_in_packets;
  logic [15:0] status_retries;
  logic [15:0] status_recoveries;

  dbc_apb_regs u_apb_regs (
    .aclk                   (aclk_root),
    .aclk_reset_n           (aclk_rst_n),
    .aclk_sees_tclk_reset_n (aclk_sees_tclk_reset_n),
    .aclk_sees_pclk_reset_n (aclk_sees_pclk_reset_n),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .capture_enable         (reg_capture_enable),
    .link_enable            (reg_link_enable),
    .trigger_enable         (reg_trigger_enable),
    .watermark              (reg_watermark),
    .flush_interval         (reg_flush_interval),
    .restart_interval       (reg_restart_interval),
    .lane_id                (reg_lane_id),
    .usb_id                 (reg_usb_id),
    .link_tick              (reg_link_tick),
    .apply_start            (apply_start),
    .apply_busy             (apply_busy),
    .command_start          (command_start),
    .command_rearm          (command_rearm),
    .command_flush          (command_flush),
    .command_restart        (command_restart),
    .command_busy           (command_busy),
    .status_tclk_valid      (status_tclk_valid),
    .status_capturing       (status_capturing),
    .status_triggered       (status_triggered),
    .status_trigger_no_room (status_trigger_no_room),
    .status_dap_busy        (status_dap_busy),
    .status_occupancy       (status_occupancy),
    .status_frames          (status_frames),
    .status_commands        (status_commands),
    .status_pclk_valid      (status_pclk_valid),
    .status_link_u0         (status_link_u0),
    .status_ltssm_state     (status_ltssm_state),
    .status_configured      (status_configured),
    .status_in_packets      (status_in_packets),
    .status_retries         (status_retries),
    .status_recoveries      (status_recoveries)
  );

  dbc_config_cdc u_config_cdc (
    .aclk                   (aclk_root),
    .aclk_reset_n           (aclk_rst_n),
    .aclk_sees_tclk_reset_n (aclk_sees_tclk_reset_n),
    .aclk_sees_pclk_reset_n (aclk_sees_pclk_reset_n),
    .tclk                   (tclk_root),
    .tclk_reset_n           (tclk_rst_n),
    .tclk_sees_aclk_reset_n (tclk_sees_aclk_reset_n),
    .pclk                   (pclk_root),
    .pclk_reset_n           (pclk_rst_n),
    .pclk_sees_aclk_reset_n (pclk_sees_aclk_reset_n),
    .apply_start            (apply_start),
    .apply_busy             (apply_busy),
    .capture_enable         (reg_capture_enable),
    .link_enable            (reg_link_enable),
    .trigger_enable         (reg_trigger_enable),
    .watermark              (reg_watermark),
    .flush_interval         (reg_flush_interval),
    .restart_interval       (reg_restart_interval),
    .lane_id                (reg_lane_id),
    .usb_id                 (reg_usb_id),
    .link_tick              (reg_link_tick),
    .command_start          (command_start),
    .command_rearm          (command_rearm),
    .command_flush          (command_flush),
    .command_restart        (command_restart),
    .command_busy           (command_busy),
    .cfg_capture_enable     (cfg_capture_enable),
    .cfg_trigger_enable     (cfg_trigger_enable),
    .cfg_watermark          (cfg_watermark),
    .cfg_flush_interval     (cfg_flush_interval),
    .cfg_restart_interval   (cfg_restart_interval),
    .cfg_lane_id            (cfg_lane_id),
    .cmd_rearm              (cmd_rearm),
    .cmd_flush              (cmd_flush),
    .cmd_restart            (cmd_restart),
    .cfg_link_enable        (cfg_link_enable),
    .cfg_usb_id             (cfg_usb_id),
    .cfg_link_tick          (cfg_link_tick),
    .sta_capturing          (sta_capturing),
    .sta_triggered          (sta_triggered),
    .sta_trigger_no_room    (sta_trigger_no_room),
    .sta_dap_busy           (sta_dap_busy),
    .sta_occupancy          (sta_occupancy),
    .sta_frames             (sta_frames),
    .sta_commands           (sta_commands),
    .sta_link_u0            (sta_link_u0),
    .sta_ltssm_state        (sta_ltssm_state),
    .sta_configured         (sta_configured),
    .sta_in_packets         (sta_in_packets),
    .sta_retries            (sta_retries),
    .sta_recoveries         (sta_recoveries),
    .status_tclk_valid      (status_tclk_valid),
    .status_capturing       (status_capturing),
    .status_triggered       (status_triggered),
    .status_trigger_no_room (status_trigger_no_room),
    .status_dap_busy        (status_dap_busy),
    .status_occupancy       (status_occupancy),
    .status_frames          (status_frames),
    .status_commands        (status_commands),
    .status_pclk_valid      (status_pclk_valid),
    .status_link_u0         (status_link_u0),
    .status_ltssm_state     (status_ltssm_state),
    .status_configured      (status_configured),
    .status_in_packets      (status_in_packets),
    .status_retries         (status_retries),
    .status_recoveries      (status_recoveries)
  );

  // TRACE PATH ON TCLK
  logic [3:0]      slot_wen;
  logic [6:0]      slot_waddr;
  logic [63:0]     slot_wdata;
  logic [3:0]      slot_full;
  logic [3:0][6:0] slot_length;
  logic [3:0]      slot_busy;
  logic [3:0]      slot_done;
  logic [3:0]      slot_ren;
  logic [6:0]      slot_raddr;
  logic [255:0]    slot_rdata;
  logic            hot_reset_hold;

  dbc_trace_path #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_trace_path (
    .tclk                   (tclk_root),
    .tclk_rst_n             (tclk_rst_n),
    .tclk_sees_pclk_reset_n (tclk_sees_pclk_reset_n),
    .hot_reset_hold         (hot_reset_hold),
    .atb_atdata             ({atb3_atdata, atb2_atdata, atb1_atdata, atb0_atdata}),
    .atb_atbytes            ({atb3_atbytes, atb2_atbytes, atb1_atbytes, atb0_atbytes}),
    .atb_atid               ({atb3_atid, atb2_atid, atb1_atid, atb0_atid}),
    .atb_atvalid            ({atb3_atvalid, atb2_atvalid, atb1_atvalid, atb0_atvalid}),
    .atb_atready            ({atb3_atready, atb2_atready, atb1_atready, atb0_atready}),
    .atb_afvalid            ({atb3_afvalid, atb2_afvalid, atb1_afvalid, atb0_afvalid}),
    .atb_afready            ({atb3_afready, atb2_afready, atb1_afready, atb0_afready}),
    .atb_syncreq            ({atb3_syncreq, atb2_syncreq, atb1_syncreq, atb0_syncreq}),
    .cti_trigger            (cti_trigger),
    .cti_trigger_ack        (cti_trigger_ack),
    .cfg_capture_enable     (cfg_capture_enable),
    .cfg_trigger_enable     (cfg_trigger_enable),
    .cfg_watermark          (cfg_watermark),
    .cfg_flush_interval     (cfg_flush_interval),
    .cfg_restart_interval   (cfg_restart_interval),
    .cfg_lane_id            (cfg_lane_id),
    .cmd_rearm              (cmd_rearm),
    .cmd_flush              (cmd_flush),
    .cmd_restart            (cmd_restart),
    .sta_capturing          (sta_capturing),
    .sta_triggered          (sta_triggered),
    .sta_trigger_no_room    (sta_trigger_no_room),
    .sta_occupancy          (sta_occupancy),
    .sta_frames             (sta_frames),
    .slot_wen               (slot_wen),
    .slot_waddr             (slot_waddr),
    .slot_wdata             (slot_wdata),
    .slot_full              (slot_full),
    .slot_length            (slot_length),
    .slot_busy              (slot_busy),
    .slot_done              (slot_done)
  );

  // PACKET SLOTS
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    dbc_slot_ram u_slot_ram (
      .write_clock   (tclk_root),
      .write_enable  (slot_wen[slot]),
      .write_address (slot_waddr),
      .write_data    (slot_wdata),
      .read_clock    (pclk_root),
      .read_enable   (slot_ren[slot]),
      .read_address  (slot_raddr),
      .read_data     (slot_rdata[64*slot+:64])
    );
  end

  // COMMAND BUFFER
  logic        cmd_wen;
  logic [5:0]  cmd_waddr;
  logic [63:0] cmd_wdata;
  logic        cmd_ren;
  logic [5:0]  cmd_raddr;
  logic [63:0] cmd_rdata;
  logic [6:0]  cmd_wr_gray;
  logic [6:0]  cmd_end0;
  logic [6:0]  cmd_end1;
  logic [6:0]  cmd_rd_gray;
  logic        cmd_rd_ready;

  dbc_command_ram u_command_ram (
    .write_clock   (pclk_root),
    .write_enable  (cmd_wen),
    .write_address (cmd_waddr),
    .write_data    (cmd_wdata),
    .read_clock    (tclk_root),
    .read_enable   (cmd_ren),
    .read_address  (cmd_raddr),
    .read_data     (cmd_rdata)
  );

  dbc_command_path u_command_path (
    .tclk                   (tclk_root),
    .tclk_rst_n             (tclk_rst_n),
    .tclk_sees_pclk_reset_n (tclk_sees_pclk_reset_n),
    .cmd_wr_gray            (cmd_wr_gray),
    .cmd_end0               (cmd_end0),
    .cmd_end1               (cmd_end1),
    .cmd_rd_gray            (cmd_rd_gray),
    .cmd_rd_ready           (cmd_rd_ready),
    .cmd_ren                (cmd_ren),
    .cmd_raddr              (cmd_raddr),
    .cmd_rdata              (cmd_rdata),
    .dap_data               (dap_data),
    .dap_last               (dap_last),
    .dap_valid              (dap_valid),
    .dap_ready              (dap_ready),
    .sta_dap_busy           (sta_dap_busy),
    .sta_commands           (sta_commands)
  );

  // USB LINK AND PROTOCOL ON PCLK
  logic        hdr_tx_valid;
  logic        hdr_tx_ready;
  logic [95:0] hdr_tx_data;
  logic        hdr_tx_dpp;
  logic [3:0]  hdr_tx_tag;
  logic [1:0]  hdr_tx_open;
  logic        dpp_req_valid;
  logic [3:0]  dpp_req_tag;
  logic        dpp_tx_valid;
  logic        dpp_tx_ready;
  logic [31:0] dpp_tx_data;
  logic        hdr_rx_valid;
  logic        hdr_rx_ready;
  logic [95:0] hdr_rx_data;
  logic [2:0]  dph_release;
  logic        dph_rx_valid;
  logic [95:0] dph_rx_data;
  logic        dpp_rx_valid;
  logic [31:0] dpp_rx_data;
  logic        dpp_rx_end;
  logic        dpp_rx_good;
  logic [3:0]  link_state;
  logic        link_hot_reset;
  logic        link_first_u0;

  dbc_link u_link (
    .pclk                (pclk_root),
    .pclk_rst_n          (pclk_rst_n),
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
    .cfg_link_enable     (cfg_link_enable),
    .cfg_link_tick       (cfg_link_tick),
    .hdr_tx_valid        (hdr_tx_valid),
    .hdr_tx_ready        (hdr_tx_ready),
    .hdr_tx_data         (hdr_tx_data),
    .hdr_tx_dpp          (hdr_tx_dpp),
    .hdr_tx_tag          (hdr_tx_tag),
    .hdr_tx_open         (hdr_tx_open),
    .dpp_req_valid       (dpp_req_valid),
    .dpp_req_tag         (dpp_req_tag),
    .dpp_tx_valid        (dpp_tx_valid),
    .dpp_tx_ready        (dpp_tx_ready),
    .dpp_tx_data         (dpp_tx_data),
    .hdr_rx_valid        (hdr_rx_valid),
    .hdr_rx_ready        (hdr_rx_ready),
    .hdr_rx_data         (hdr_rx_data),
    .dph_release         (dph_release),
    .dph_rx_valid        (dph_rx_valid),
    .dph_rx_data         (dph_rx_data),
    .dpp_rx_valid        (dpp_rx_valid),
    .dpp_rx_data         (dpp_rx_data),
    .dpp_rx_end          (dpp_rx_end),
    .dpp_rx_good         (dpp_rx_good),
    .link_u0             (sta_link_u0),
    .link_state          (link_state),
    .link_hot_reset      (link_hot_reset),
    .link_first_u0       (link_first_u0),
    .sta_retries         (sta_retries),
    .sta_recoveries      (sta_recoveries)
  );

  assign sta_ltssm_state = link_state;

  dbc_protocol u_protocol (
    .pclk                   (pclk_root),
    .pclk_rst_n             (pclk_rst_n),
    .hdr_tx_valid           (hdr_tx_valid),
    .hdr_tx_ready           (hdr_tx_ready),
    .hdr_tx_data            (hdr_tx_data),
    .hdr_tx_dpp             (hdr_tx_dpp),
    .hdr_tx_tag             (hdr_tx_tag),
    .hdr_tx_open            (hdr_tx_open),
    .dpp_req_valid          (dpp_req_valid),
    .dpp_req_tag            (dpp_req_tag),
    .dpp_tx_valid           (dpp_tx_valid),
    .dpp_tx_ready           (dpp_tx_ready),
    .dpp_tx_data            (dpp_tx_data),
    .hdr_rx_valid           (hdr_rx_valid),
    .hdr_rx_ready           (hdr_rx_ready),
    .hdr_rx_data            (hdr_rx_data),
    .dph_release            (dph_release),
    .dph_rx_valid           (dph_rx_valid),
    .dph_rx_data            (dph_rx_data),
    .dpp_rx_valid           (dpp_rx_valid),
    .dpp_rx_data            (dpp_rx_data),
    .dpp_rx_end             (dpp_rx_end),
    .dpp_rx_good            (dpp_rx_good),
    .link_state             (link_state),
    .link_hot_reset         (link_hot_reset),
    .link_first_u0          (link_first_u0),
    .slot_full              (slot_full),
    .slot_length            (slot_length),
    .slot_ren               (slot_ren),
    .slot_raddr             (slot_raddr),
    .slot_rdata             (slot_rdata),
    .slot_busy              (slot_busy),
    .slot_done              (slot_done),
    .hot_reset_hold         (hot_reset_hold),
    .cmd_wen                (cmd_wen),
    .cmd_waddr              (cmd_waddr),
    .cmd_wdata              (cmd_wdata),
    .cmd_wr_gray            (cmd_wr_gray),
    .cmd_end0               (cmd_end0),
    .cmd_end1               (cmd_end1),
    .cmd_rd_gray            (cmd_rd_gray),
    .cmd_rd_ready           (cmd_rd_ready),
    .cfg_usb_id             (cfg_usb_id),
    .sta_configured         (sta_configured),
    .sta_in_packets         (sta_in_packets)
  );

endmodule
