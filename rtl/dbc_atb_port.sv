// ATB slave port of one lane: port register, drops, credit and flush handshake.
module dbc_atb_port #(
  parameter int CREDITS = 4
) (
  input  logic        tclk,
  input  logic        tclk_rst_n,

  input  logic [63:0] atdata,
  input  logic [2:0]  atbytes,
  input  logic [6:0]  atid,
  input  logic        atvalid,
  output logic        atready,
  output logic        afvalid,
  input  logic        afready,

  input  logic        cfg_capture_enable,
  input  logic        cmd_flush,
  input  logic        cmd_restart,
  input  logic        cmd_rearm,
  input  logic        flush,
  input  logic        trigger,
  input  logic        stopped,
  input  logic        stall,

  input  logic        code_return,
  input  logic        frame_taken,
  output logic        afready_seen,

  output logic        out_beat,
  output logic        out_open,
  output logic        out_trigger,
  output logic [31:0] out_word0,
  output logic [31:0] out_word1,
  output logic [6:0]  out_id,
  output logic [2:0]  out_bytes
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic                  atready_q;
  logic                  afvalid_q;
  logic                  afready_seen_q;
  logic                  capture_q;
  logic                  halted_q;
  logic                  discard_q;
  logic [COUNT_BITS-1:0] used_q;      // beats and frames holding a queue entry

  logic                  reserved_id;
  logic                  keep_unstopped;
  logic                  keep;
  logic                  capture_rise;
  logic                  halted_next;
  logic                  discard;
  logic                  open;
  logic [COUNT_BITS-1:0] used_returned;
  logic [COUNT_BITS-1:0] used_kept;
  logic                  room_returned;
  logic                  room_kept;
  logic [7:0]            byte_valid;
  logic [63:0]           data_masked;

  // DROPS
  // A beat accepted while atready came from the discard term was never
  // counted against credit, so it is dropped even if capture has resumed.
  // The stop input also drops the beat directly, because the discard flag
  // is a cycle late for the beat after a trigger edge that finds no room.
  assign reserved_id = atid == 7'h00 || atid[6:4] == 3'b111;
  assign keep_unstopped = atvalid && atready_q && !discard_q && !trigger && !reserved_id;
  assign keep = keep_unstopped && !stopped;

  // SEGMENT EVENTS
  assign capture_rise = cfg_capture_enable && !capture_q;
  assign open = flush || cmd_restart || cmd_rearm || capture_rise || trigger;

  // Dropped after the trigger edge until re-arm or a new capture
  // A re-arm or capture start in the cycle of the trigger mark wins, as it
  // does for the stopped flag in the trigger control.
  assign halted_next = (trigger || halted_q) && !cmd_rearm && !capture_rise;
  assign discard = !cfg_capture_enable || stopped || halted_next;

  always_ff @(posedge tclk) begin
    if (!tclk_rst_n) begin
      capture_q <= 1'b0;
      halted_q <= 1'b0;
      discard_q <= 1'b1;
    end else begin
      capture_q <= cfg_capture_enable;
      halted_q <= halted_next;
      discard_q <= discard;
    end
  end

  // CREDIT
  // Both outcomes are formed before the ATB inputs settle, so a late atvalid
  // or atid only selects between them. The atready select leaves out the
  // stop input, which cannot change it, because discard holds atready high
  // while stopped.
  assign used_returned = used_q - COUNT_BITS'(code_return) - COUNT_BITS'(frame_taken);
  assign used_kept = used_returned + COUNT_BITS'(1);
  assign room_returned = used_returned < COUNT_BITS'(CREDITS);
  assign room_kept = used_kept < COUNT_BITS'(CREDITS);

  always_ff @(posedge tclk) begin
    if (!tclk_rst_n) begin
      used_q <= '0;
      atready_q <= 1'b0;
    end else begin
      used_q <= keep ? used_kept : used_returned;
      atready_q <= discard || (!stall && (keep_unstopped ? room_kept : room_returned));
    end
  end

  assign atready = atready_q && tclk_rst_n;

  // FLUSH HANDSHAKE
  always_ff @(posedge tclk) begin
    if (!tclk_rst_n) begin
      afvalid_q <= 1'b0;
      afready_seen_q <= 1'b0;
    end else begin
      afvalid_q <= cmd_flush || (afvalid_q && !afready);
      afready_seen_q <= !cmd_flush && (afready_seen_q || (afvalid_q && afready));
    end
  end

  assign afvalid = afvalid_q && tclk_rst_n;
  assign afready_seen = afready_seen_q;

  // PORT REGISTER
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      byte_valid[index] = 3'(index) <= atbytes;
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      data_masked[8*index +: 8] = atdata[8*index +: 8] & {8{byte_valid[index]}};
    end
  end

  always_ff @(posedge tclk) begin
    if (!tclk_rst_n) begin
      out_beat <= 1'b0;
      out_open <= 1'b0;
      out_trigger <= 1'b0;
    end else begin
      out_beat <= keep;
      out_open <= open;
      out_trigger <= trigger;
    end
  end

  always_ff @(posedge tclk) begin
    out_word0 <= data_masked[31:0];
    out_word1 <= data_masked[63:32];
    out_id <= atid;
    out_bytes <= atbytes;
  end

endmodule
