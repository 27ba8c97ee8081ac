// APB3 register file holding configuration and sampled status on aclk.
module dbc_apb_regs (
  input  logic        aclk,
  input  logic        aclk_reset_n,
  input  logic        aclk_sees_tclk_reset_n,
  input  logic        aclk_sees_pclk_reset_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        capture_enable,
  output logic        link_enable,
  output logic        trigger_enable,
  output logic [9:0]  watermark,
  output logic [15:0] flush_interval,
  output logic [7:0]  restart_interval,
  output logic [27:0] lane_id,
  output logic [31:0] usb_id,
  output logic [9:0]  link_tick,

  output logic        apply_start,
  input  logic        apply_busy,
  output logic        command_start,
  output logic        command_rearm,
  output logic        command_flush,
  output logic        command_restart,
  input  logic        command_busy,

  input  logic        status_tclk_valid,
  input  logic        status_capturing,
  input  logic        status_triggered,
  input  logic        status_trigger_no_room,
  input  logic        status_dap_busy,
  input  logic [10:0] status_occupancy,
  input  logic [31:0] status_frames,
  input  logic [31:0] status_commands,

  input  logic        status_pclk_valid,
  input  logic        status_link_u0,
  input  logic [3:0]  status_ltssm_state,
  input  logic        status_configured,
  input  logic [31:0] status_in_packets,
  input  logic [15:0] status_retries,
  input  logic [15:0] status_recoveries
);

  localparam logic [11:0] ID_ADDRESS               = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS          = 12'h004;
  localparam logic [11:0] COMMAND_ADDRESS          = 12'h008;
  localparam logic [11:0] APPLY_ADDRESS            = 12'h00C;
  localparam logic [11:0] WATERMARK_ADDRESS        = 12'h010;
  localparam logic [11:0] FLUSH_INTERVAL_ADDRESS   = 12'h014;
  localparam logic [11:0] RESTART_INTERVAL_ADDRESS = 12'h018;
  localparam logic [11:0] LANE_ID_ADDRESS          = 12'h01C;
  localparam logic [11:0] USB_ID_ADDRESS           = 12'h020;
  localparam logic [11:0] LINK_TICK_ADDRESS        = 12'h024;
  localparam logic [11:0] STATUS_ADDRESS           = 12'h040;
  localparam logic [11:0] OCCUPANCY_ADDRESS        = 12'h044;
  localparam logic [11:0] FRAMES_ADDRESS           = 12'h048;
  localparam logic [11:0] IN_PACKETS_ADDRESS       = 12'h04C;
  localparam logic [11:0] LINK_ERRORS_ADDRESS      = 12'h050;
  localparam logic [11:0] COMMANDS_ADDRESS         = 12'h054;

  localparam logic [31:0] BLOCK_ID = 32'h4442_0100;

  logic        access;
  logic        config_write;
  logic        command_write;
  logic        stall;
  logic        complete;
  logic        write;
  logic        mapped;
  logic        refused;
  logic [31:0] read_data;
  logic [31:0] lane_id_word;
  logic        restore_pending_q;
  logic        restore;
  logic        pready_q;

  logic        capturing_q;
  logic        triggered_q;
  logic        trigger_no_room_q;
  logic        dap_busy_q;
  logic [10:0] occupancy_q;
  logic [31:0] frames_q;
  logic [31:0] commands_q;
  logic        link_u0_q;
  logic [3:0]  ltssm_state_q;
  logic        configured_q;
  logic [31:0] in_packets_q;
  logic [15:0] retries_q;
  logic [15:0] recoveries_q;

  // TRANSFER CONTROL
  // Writes to configuration and APPLY wait while an apply is in flight or a
  // reset restore is still due. COMMAND writes wait for the previous command.
  assign access = apb_psel && apb_penable && !pready_q;
  assign config_write = apb_pwrite && (apb_paddr == CONTROL_ADDRESS
                                       || apb_paddr == APPLY_ADDRESS
                                       || apb_paddr == WATERMARK_ADDRESS
                                       || apb_paddr == FLUSH_INTERVAL_ADDRESS
                                       || apb_paddr == RESTART_INTERVAL_ADDRESS
                                       || apb_paddr == LANE_ID_ADDRESS
                                       || apb_paddr == USB_ID_ADDRESS
                                       || apb_paddr == LINK_TICK_ADDRESS);
  assign command_write = apb_pwrite && apb_paddr == COMMAND_ADDRESS;
  assign stall = (config_write && (apply_busy || restore_pending_q)) || (command_write && command_busy);
  assign complete = access && !stall && aclk_reset_n;
  assign write = complete && apb_pwrite && !refused;

  // A WATERMARK above 987 would let the lanes overwrite unread rows
  assign refused = apb_pwrite && apb_paddr == WATERMARK_ADDRESS && apb_pwdata > 32'd987;

  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      pready_q <= complete;
      apb_pslverr <= complete && (!mapped || refused);
      apb_prdata <= (complete && !apb_pwrite) ? read_data : 32'd0;
    end
  end

  // Released at the first instant of reset, before the next aclk edge
  assign apb_pready = pready_q && aclk_reset_n;

  // READ DATA
  assign lane_id_word = {1'b0, lane_id[27:21], 1'b0, lane_id[20:14], 1'b0, lane_id[13:7], 1'b0, lane_id[6:0]};

  always_comb begin
    read_data = 32'd0;
    mapped = 1'b1;
    case (apb_paddr)
      ID_ADDRESS:               read_data = BLOCK_ID;
      CONTROL_ADDRESS:          read_data = {29'd0, trigger_enable, link_enable, capture_enable};
      COMMAND_ADDRESS:          read_data = 32'd0;
      APPLY_ADDRESS:            read_data = {31'd0, apply_busy};
      WATERMARK_ADDRESS:        read_data = {22'd0, watermark};
      FLUSH_INTERVAL_ADDRESS:   read_data = {16'd0, flush_interval};
      RESTART_INTERVAL_ADDRESS: read_data = {24'd0, restart_interval};
      LANE_ID_ADDRESS:          read_data = lane_id_word;
      USB_ID_ADDRESS:           read_data = usb_id;
      LINK_TICK_ADDRESS:        read_data = {22'd0, link_tick};
      STATUS_ADDRESS:           read_data = {22'd0, dap_busy_q, configured_q, ltssm_state_q, link_u0_q, trigger_no_room_q, triggered_q, capturing_q};
      OCCUPANCY_ADDRESS:        read_data = {21'd0, occupancy_q};
      FRAMES_ADDRESS:           read_data = frames_q;
      IN_PACKETS_ADDRESS:       read_data = in_packets_q;
      LINK_ERRORS_ADDRESS:      read_data = {recoveries_q, retries_q};
      COMMANDS_ADDRESS:         read_data = commands_q;
      default:                  mapped = 1'b0;
    endcase
  end

  // CONFIGURATION
  // An aclk reset leaves an apply in flight untouched and restores the reset
  // values once it has completed, so the shadows never load a mix.
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      restore_pending_q <= 1'b1;
    end else if (!apply_busy) begin
      restore_pending_q <= 1'b0;
    end
  end

  assign restore = restore_pending_q && !apply_busy;

  always_ff @(posedge aclk) begin
    if (restore) begin
      capture_enable <= 1'b0;
      link_enable <= 1'b0;
      trigger_enable <= 1'b0;
    end else if (write && apb_paddr == CONTROL_ADDRESS) begin
      capture_enable <= apb_pwdata[0];
      link_enable <= apb_pwdata[1];
      trigger_enable <= apb_pwdata[2];
    end
  end

  always_ff @(posedge aclk) begin
    if (restore) begin
      watermark <= 10'd960;
    end else if (write && apb_paddr == WATERMARK_ADDRESS) begin
      watermark <= apb_pwdata[9:0];
    end
  end

  always_ff @(posedge aclk) begin
    if (restore) begin
      flush_interval <= 16'd0;
    end else if (write && apb_paddr == FLUSH_INTERVAL_ADDRESS) begin
      flush_interval <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge aclk) begin
    if (restore) begin
      restart_interval <= 8'd64;
    end else if (write && apb_paddr == RESTART_INTERVAL_ADDRESS) begin
      restart_interval <= apb_pwdata[7:0];
    end
  end

  always_ff @(posedge aclk) begin
    if (restore) begin
      lane_id <= {7'h13, 7'h12, 7'h11, 7'h10};
    end else if (write && apb_paddr == LANE_ID_ADDRESS) begin
      lane_id <= {apb_pwdata[30:24], apb_pwdata[22:16], apb_pwdata[14:8], apb_pwdata[6:0]};
    end
  end

  always_ff @(posedge aclk) begin
    if (restore) begin
      usb_id <= 32'h0DB0_1209;
    end else if (write && apb_paddr == USB_ID_ADDRESS) begin
      usb_id <= apb_pwdata;
    end
  end

  always_ff @(posedge aclk) begin
    if (restore) begin
      link_tick <= 10'd313;
    end else if (write && apb_paddr == LINK_TICK_ADDRESS) begin
      link_tick <= apb_pwdata[9:0];
    end
  end

  // ONE-SHOTS
  assign apply_start = write && apb_paddr == APPLY_ADDRESS && apb_pwdata[0];
  assign command_start = write && apb_paddr == COMMAND_ADDRESS && apb_pwdata[2:0] != 3'd0;
  assign command_rearm = apb_pwdata[0];
  assign command_flush = apb_pwdata[1];
  assign command_restart = apb_pwdata[2];

  // STATUS
  // The fields of a domain seen in reset read their reset values, not the
  // last sample, which is taken only out of reset.
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n || !aclk_sees_tclk_reset_n) begin
      capturing_q <= 1'b0;
      triggered_q <= 1'b0;
      trigger_no_room_q <= 1'b0;
      dap_busy_q <= 1'b0;
      occupancy_q <= 11'd0;
      frames_q <= 32'd0;
      commands_q <= 32'd0;
    end else if (status_tclk_valid) begin
      capturing_q <= status_capturing;
      triggered_q <= status_triggered;
      trigger_no_room_q <= status_trigger_no_room;
      dap_busy_q <= status_dap_busy;
      occupancy_q <= status_occupancy;
      frames_q <= status_frames;
      commands_q <= status_commands;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_reset_n || !aclk_sees_pclk_reset_n) begin
      link_u0_q <= 1'b0;
      ltssm_state_q <= 4'd0;
      configured_q <= 1'b0;
      in_packets_q <= 32'd0;
      retries_q <= 16'd0;
      recoveries_q <= 16'd0;
    end else if (status_pclk_valid) begin
      link_u0_q <= status_link_u0;
      ltssm_state_q <= status_ltssm_state;
      configured_q <= status_configured;
      in_packets_q <= status_in_packets;
      retries_q <= status_retries;
      recoveries_q <= status_recoveries;
    end
  end

endmodule
