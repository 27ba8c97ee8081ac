// Bulk OUT endpoint 1: writes command packets into the command buffer and commits them on a good CRC.
module dbc_bulk_out (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        usb_reset,
  input  logic        endpoint_reset,

  input  logic        dph_valid,
  input  logic        dph_for_endpoint,
  input  logic [31:0] dph_dw1,
  input  logic        dpp_rx_valid,
  input  logic [31:0] dpp_rx_data,
  input  logic        dpp_rx_end,
  input  logic        dpp_rx_good,

  output logic        cmd_wen,
  output logic [5:0]  cmd_waddr,
  output logic [63:0] cmd_wdata,
  output logic [6:0]  cmd_wr_gray,
  output logic [6:0]  cmd_end0,
  output logic [6:0]  cmd_end1,
  input  logic [6:0]  cmd_rd_gray,
  input  logic        cmd_rd_ready,

  output logic        out_req_valid,
  output logic [31:0] out_req_dw1,
  input  logic        out_req_grant,
  output logic [2:0]  dph_release,     // receive buffers of answered DPHs

  output logic        halted
);

  localparam logic [2:0] TP_ACK = 3'd1;
  localparam logic [2:0] TP_NRDY = 3'd2;
  localparam logic [2:0] TP_ERDY = 3'd3;
  localparam logic [2:0] TP_STALL = 3'd5;

  typedef struct packed {
    logic       owed;                  // answers a DPH that holds a receive buffer
    logic [2:0] subtype;
    logic       retry;
    logic [4:0] sequence_number;
    logic [1:0] nump;
  } answer_t;

  // BUFFER POINTERS
  logic [6:0]      commit_q;     // committed write pointer
  logic [6:0]      write_q;      // uncommitted write pointer
  logic [6:0]      step_q;       // crossing pointer, one word a cycle towards commit_q
  logic [6:0]      gray_q;
  logic [1:0][6:0] end_q;
  logic [1:0]      packets_q;    // committed packets that tclk has not finished
  logic            next_end_q;
  logic            oldest_q;
  logic            await_low_q;  // after pclk reset, until the reader drops ready

  // ENDPOINT
  logic [4:0]      sequence_q;
  logic            halted_q;
  logic            flow_wait_q;

  // RECEIVE
  logic            receiving_q;
  logic            abort_q;
  logic [6:0]      dwords_left_q;
  logic            half_q;
  logic [31:0]     low_q;
  logic [31:0]     high_q;
  logic            wen_q;
  logic [5:0]      waddr_q;

  // ANSWER QUEUE
  answer_t [4:0]   queue_q;
  logic [2:0]      queued_q;
  logic [2:0]      owed_q;       // DPHs holding a receive buffer

  logic [6:0]      read_synced;
  logic            ready_synced;
  logic [6:0]      read_pointer;
  logic            hold;

  logic [6:0]      used;
  logic [15:0]     dph_length;
  logic            bad_length;
  logic [5:0]      dph_words;
  logic            room;
  logic            write_word;
  logic [6:0]      write_next;
  logic            packet_end;
  logic            packet_good;
  logic            commit;
  logic            oldest_done;
  logic [1:0]      packets_next;
  logic [6:0]      used_after;
  logic [1:0]      units_after;
  logic            erdy;

  logic            push;
  answer_t         push_answer;
  logic            erdy_queued;
  logic [2:0]      slot;
  logic            send_nrdy;
  logic            send_erdy;

  // READ POINTER FROM TCLK
  dbc_sync_bus #(
    .WIDTH (7)
  ) read_sync (
    .clock    (pclk),
    .clear    (1'b0),
    .data_in  (cmd_rd_gray),
    .data_out (read_synced)
  );

  dbc_sync_cell ready_sync (
    .clock    (pclk),
    .clear    (1'b0),
    .data_in  (cmd_rd_ready),
    .data_out (ready_synced)
  );

  always_comb begin
    for (int position = 0; position < 7; position++) begin
      read_pointer[position] = ^(read_synced >> position);
    end
  end

  // The reader drops ready in its own reset and while it empties its view after
  // a pclk reset. Until it is ready again the pointers are held at zero, which
  // abandons the buffer contents.
  assign hold = await_low_q || !ready_synced;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      await_low_q <= 1'b1;
    end else if (!ready_synced) begin
      await_low_q <= 1'b0;
    end
  end

  // FREE SPACE
  assign used = commit_q - read_pointer;
  assign oldest_done = packets_q != 2'd0 && (commit_q - read_pointer) <= (commit_q - end_q[oldest_q]);

  // DPH CHECKS
  assign dph_length = dph_dw1[31:16];
  assign bad_length = dph_length > 16'd256 || dph_length[2:0] != 3'd0;
  assign dph_words = dph_length[8:3];
  assign room = !hold && packets_q != 2'd2 && ({1'b0, used} + {2'b00, dph_words}) <= 8'd64;

  // DATA
  assign write_word = dpp_rx_valid && receiving_q && !abort_q && !hold && dwords_left_q != 7'd0;
  assign write_next = write_q + {6'd0, write_word && half_q};

  // END OF PACKET
  assign packet_end = dpp_rx_end && receiving_q && !dph_valid;
  assign packet_good = dpp_rx_good && !abort_q && !hold
                    && (dwords_left_q == 7'd0 || (dwords_left_q == 7'd1 && dpp_rx_valid));
  assign commit = packet_end && packet_good && write_next != commit_q;

  always_comb begin
    packets_next = packets_q;
    if (commit && !oldest_done) begin
      packets_next = packets_q + 2'd1;
    end else if (oldest_done && !commit) begin
      packets_next = packets_q - 2'd1;
    end
  end

  // NumP after a packet counts whole 256-byte units of free space, and none
  // while both end registers are in use.
  assign used_after = write_next - read_pointer;

  always_comb begin
    units_after = 2'd0;
    if (packets_next != 2'd2) begin
      if (used_after == 7'd0) begin
        units_after = 2'd2;
      end else if (used_after <= 7'd32) begin
        units_after = 2'd1;
      end
    end
  end

  // At most one ERDY waits, beside one answer for each of the four Type 2
  // receive buffers, so the five entries never overflow.
  always_comb begin
    erdy_queued = 1'b0;
    for (int entry = 0; entry < 5; entry++) begin
      if (entry < queued_q && !queue_q[entry].owed) begin
        erdy_queued = 1'b1;
      end
    end
  end

  assign erdy = flow_wait_q && !hold && !receiving_q && packets_q != 2'd2 && used <= 7'd32 && !erdy_queued;

  // ANSWERS
  always_comb begin
    push = 1'b0;
    send_nrdy = 1'b0;
    send_erdy = 1'b0;
    push_answer.owed = 1'b1;
    push_answer.subtype = TP_ACK;
    push_answer.retry = 1'b0;
    push_answer.sequence_number = sequence_q;
    push_answer.nump = 2'd1;

    if (dph_valid && dph_for_endpoint) begin
      push = 1'b1;
      if (halted_q || bad_length) begin
        push_answer.subtype = TP_STALL;
        push_answer.sequence_number = 5'd0;
        push_answer.nump = 2'd0;
      end else if (dph_dw1[4:0] != sequence_q) begin
        push_answer.retry = 1'b1;
      end else if (!room) begin
        send_nrdy = 1'b1;
        push_answer.subtype = TP_NRDY;
        push_answer.sequence_number = 5'd0;
        push_answer.nump = 2'd0;
      end else begin
        push = 1'b0;
      end
    end else if (packet_end) begin
      push = 1'b1;
      if (packet_good) begin
        push_answer.sequence_number = sequence_q + 5'd1;
        push_answer.nump = units_after;
      end else begin
        push_answer.retry = 1'b1;
      end
    end else if (erdy) begin
      push = 1'b1;
      send_erdy = 1'b1;
      push_answer.owed = 1'b0;
      push_answer.subtype = TP_ERDY;
      push_answer.sequence_number = 5'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || usb_reset) begin
      queued_q <= 3'd0;
    end else begin
      queued_q <= queued_q + {2'd0, push} - {2'd0, out_req_grant};
    end
  end

  assign slot = queued_q - {2'd0, out_req_grant};

  always_ff @(posedge pclk) begin
    if (out_req_grant) begin
      queue_q[3:0] <= queue_q[4:1];
    end
    if (push) begin
      queue_q[slot] <= push_answer;
    end
  end

  // RECEIVE BUFFER RELEASE
  // A USB reset empties the queue and ends the packet in progress, so every
  // buffer still held is freed at once.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      owed_q <= 3'd0;
    end else if (usb_reset) begin
      owed_q <= 3'd0;
    end else begin
      owed_q <= owed_q + {2'd0, dph_valid && dph_for_endpoint} - dph_release;
    end
  end

  assign dph_release = usb_reset ? owed_q + {2'd0, dph_valid && dph_for_endpoint}
                                 : {2'd0, out_req_grant && queue_q[0].owed};

  assign out_req_valid = queued_q != 3'd0;

  always_comb begin
    out_req_dw1 = 32'd0;
    out_req_dw1[3:0] = {1'b0, queue_q[0].subtype};
    out_req_dw1[6] = queue_q[0].retry;
    out_req_dw1[11:8] = 4'd1;
    out_req_dw1[20:16] = {3'd0, queue_q[0].nump};
    out_req_dw1[25:21] = queue_q[0].sequence_number;
  end

  // ENDPOINT STATE
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || usb_reset || endpoint_reset) begin
      sequence_q <= 5'd0;
      halted_q <= 1'b0;
      flow_wait_q <= 1'b0;
    end else begin
      if (dph_valid && dph_for_endpoint && (halted_q || bad_length)) begin
        halted_q <= 1'b1;
      end
      if (packet_end && packet_good) begin
        sequence_q <= sequence_q + 5'd1;
      end

      // NRDY and an ACK with NumP 0 both leave the host waiting for ERDY. An
      // ACK with NumP above 0 lets it send again, so no ERDY is owed then.
      if (send_nrdy) begin
        flow_wait_q <= 1'b1;
      end else if (packet_end && packet_good) begin
        flow_wait_q <= units_after == 2'd0;
      end else if (send_erdy) begin
        flow_wait_q <= 1'b0;
      end
    end
  end

  assign halted = halted_q;

  // RECEIVE
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || usb_reset) begin
      receiving_q <= 1'b0;
      abort_q <= 1'b0;
    end else if (dph_valid) begin
      receiving_q <= dph_for_endpoint && !halted_q && !bad_length && dph_dw1[4:0] == sequence_q && room;
      abort_q <= 1'b0;
    end else if (dpp_rx_end) begin
      receiving_q <= 1'b0;
    end else if (hold) begin
      abort_q <= receiving_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (dph_valid) begin
      dwords_left_q <= {dph_words, 1'b0};
      half_q <= 1'b0;
    end else if (write_word) begin
      dwords_left_q <= dwords_left_q - 7'd1;
      half_q <= !half_q;
    end
  end

  // Words are written one cycle after their second half arrives. The next
  // first half lands in low_q at the same edge as the write, so the macro
  // still takes the old value.
  always_ff @(posedge pclk) begin
    if (write_word && !half_q) begin
      low_q <= dpp_rx_data;
    end
    if (write_word && half_q) begin
      high_q <= dpp_rx_data;
      waddr_q <= write_q[5:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      wen_q <= 1'b0;
    end else begin
      wen_q <= write_word && half_q;
    end
  end

  assign cmd_wen = wen_q;
  assign cmd_waddr = waddr_q;
  assign cmd_wdata = {high_q, low_q};

  // POINTERS
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || hold) begin
      commit_q <= 7'd0;
      write_q <= 7'd0;
      step_q <= 7'd0;
      gray_q <= 7'd0;
      packets_q <= 2'd0;
      next_end_q <= 1'b0;
      oldest_q <= 1'b0;
    end else begin
      if (dph_valid || (packet_end && !packet_good)) begin
        write_q <= commit_q;
      end else begin
        write_q <= write_next;
      end

      if (commit) begin
        commit_q <= write_next;
        next_end_q <= !next_end_q;
      end

      packets_q <= packets_next;
      if (oldest_done) begin
        oldest_q <= !oldest_q;
      end

      // The Gray register follows step_q one cycle late, after the last
      // word of the packet has been written.
      if (step_q != commit_q) begin
        step_q <= step_q + 7'd1;
      end
      gray_q <= step_q ^ (step_q >> 1);
    end
  end

  always_ff @(posedge pclk) begin
    if (commit) begin
      end_q[next_end_q] <= write_next;
    end
  end

  assign cmd_wr_gray = gray_q;
  assign cmd_end0 = end_q[0];
  assign cmd_end1 = end_q[1];

endmodule
