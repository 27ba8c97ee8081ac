// Link layer receiver for header packets, link commands and data packet payloads.
module dbc_link_rx (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        flow_active,
  input  logic        link_clear,

  input  logic [31:0] rx_word,
  input  logic        rx_word_valid,
  input  logic [2:0]  advertised,      // LCRD2, LCRD1 and LGOOD sent since U0 entry

  // To the link transmitter
  output logic [3:0]  rx_sequence,     // next header sequence number expected
  output logic        send_lbad,
  output logic        freed1,
  output logic [2:0]  freed2,
  output logic [2:0]  free_count1,
  output logic [2:0]  free_count2,
  output logic        command_valid,
  output logic [10:0] command,
  output logic        rx_error,

  // To the protocol layer
  output logic        hdr_rx_valid,
  input  logic        hdr_rx_ready,
  output logic [95:0] hdr_rx_data,
  input  logic [2:0]  dph_release,
  output logic        dph_rx_valid,
  output logic [95:0] dph_rx_data,
  output logic        dpp_rx_valid,
  output logic [31:0] dpp_rx_data,
  output logic        dpp_rx_end,
  output logic        dpp_rx_good
);

  // Framing symbols. SLC and EPF are working values.
  localparam logic [7:0] SHP  = 8'h9A;
  localparam logic [7:0] DPHP = 8'h95;
  localparam logic [7:0] SLC  = 8'h4B;
  localparam logic [7:0] SDP  = 8'h96;
  localparam logic [7:0] END  = 8'h65;
  localparam logic [7:0] EDB  = 8'h69;
  localparam logic [7:0] EPF  = 8'h36;

  localparam int K_HEADER = 0;
  localparam int K_DPH    = 1;
  localparam int K_LINK   = 2;
  localparam int K_DPP    = 3;
  localparam int K_END    = 4;
  localparam int K_ABORT  = 5;

  localparam logic [31:0] RESIDUE    = 32'hDEBB20E3;
  localparam logic [10:0] LRTY       = 11'h100;
  localparam logic [15:0] MAX_LENGTH = 16'd1024;

  localparam logic [2:0] R_HUNT      = 3'd0;
  localparam logic [2:0] R_HEADER    = 3'd1;
  localparam logic [2:0] R_REPLICA   = 3'd2;
  localparam logic [2:0] R_DPP_START = 3'd3;
  localparam logic [2:0] R_DPP_DATA  = 3'd4;
  localparam logic [2:0] R_DPP_END   = 3'd5;
  localparam logic [2:0] R_COMMAND   = 3'd6;
  localparam logic [2:0] R_STOP      = 3'd7;

  logic [2:0]  parse_state;
  logic [1:0]  word_count;
  logic        unit_dph;        // the unit started with DPHSTART, a Type 2 header
  logic        dph_crc_ok;
  logic [95:0] header_words;
  logic [15:0] header_crc;
  logic [31:0] data_crc;
  logic [15:0] dpp_length;
  logic [16:0] bytes_left;      // payload and CRC-32 bytes still to come
  logic        deliver;         // the DPH was taken, so its DPP goes up
  logic        ignoring;        // after LBAD until LRTY
  logic [1:0]  bad_headers;     // headers in a row that failed outside the ignore window

  // Symbol buffer
  logic [3:0]  take;
  logic [63:0] head;
  logic [4:0]  count;
  logic [31:0] word;
  logic        have_word;
  logic        have_window;

  // Framing ordered set search
  logic [7:0]  symbol [8];
  logic [5:0]  three [5];       // three of four symbols right, by kind
  logic [5:0]  first [5];       // first symbol right, by kind
  logic [4:0]  epf_right;
  logic [5:0]  later [4];       // loses to the window one symbol later, by kind
  logic [3:0]  start_ok;
  logic [2:0]  start_at;
  logic        start_found;
  logic [5:0]  start_kind;

  logic        word_in;
  logic [15:0] header_crc_next;
  logic [31:0] data_crc_next;
  logic [4:0]  header_crc5;
  logic [4:0]  command_crc5;
  logic        header_crc_ok;
  logic        header_early;
  logic        header_third;
  logic        header_last;
  logic        header_take;
  logic        header_bad;
  logic        header_error;
  logic        replica_ok;
  logic        last_payload;
  logic [2:0]  last_bytes;
  logic        end_visible;
  logic [5:0]  end_kind;
  logic        dpp_open;
  logic        full1;
  logic        full2;
  logic        dpp_finish;
  logic        dpp_finish_good;
  logic        framing_fault;
  logic [31:0] last_mask;
  logic        defined0;
  logic        defined1;
  logic        command_ok0;
  logic        command_ok1;
  logic        command_ok;
  logic [10:0] command_next;

  // SYMBOL BUFFER
  dbc_link_align u_align (
    .pclk       (pclk),
    .pclk_rst_n (pclk_rst_n),
    .clear      (!flow_active),
    .in_word    (rx_word),
    .in_valid   (rx_word_valid && flow_active),
    .take       (take),
    .head       (head),
    .count      (count)
  );

  assign word        = head[31:0];
  assign have_word   = count >= 5'd4;
  assign have_window = count >= 5'd8;
  assign word_in     = flow_active && have_word;

  // FRAMING ORDERED SET SEARCH
  // Windows 0 to 4 of the next eight symbols, each taken with three of its
  // four symbols right. A window loses to a qualifying window one symbol later
  // whose first symbol is right when its own first symbol is wrong, or when its
  // own EPF is wrong and the later EPF is right. Otherwise an Idle Symbol before
  // a set with one wrong symbol can start the unit one symbol early (5A 95 95 36 36,
  // 95 95 95 95 36). No header or link command begins with EPF.
  function automatic logic [5:0] match_three(input logic [7:0] s0, s1, s2, s3);
    logic [7:0] kinds [6];
    logic [5:0] result;
    kinds = '{SHP, DPHP, SLC, SDP, END, EDB};
    for (int kind = 0; kind < 6; kind++) begin
      result[kind] = 3'({2'd0, s0 == kinds[kind]} + {2'd0, s1 == kinds[kind]} + {2'd0, s2 == kinds[kind]} + {2'd0, s3 == EPF}) >= 3'd3;
    end
    return result;
  endfunction

  function automatic logic [5:0] match_first(input logic [7:0] s0);
    logic [7:0] kinds [6];
    logic [5:0] result;
    kinds = '{SHP, DPHP, SLC, SDP, END, EDB};
    for (int kind = 0; kind < 6; kind++) begin
      result[kind] = s0 == kinds[kind];
    end
    return result;
  endfunction

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      symbol[index] = head[8 * index +: 8];
    end
    for (int window = 0; window < 5; window++) begin
      three[window]     = match_three(symbol[window], symbol[window + 1], symbol[window + 2], symbol[window + 3]);
      first[window]     = match_first(symbol[window]);
      epf_right[window] = symbol[window + 3] == EPF;
    end

    // Adjacent windows can only qualify for the same kind.
    for (int window = 0; window < 4; window++) begin
      later[window]    = three[window + 1] & first[window + 1] & (~first[window] | {6{epf_right[window + 1] && !epf_right[window]}});
      start_ok[window] = (three[window] & ~later[window]) != 6'd0;
    end

    start_found = start_ok != 4'd0;
    start_at    = 3'd0;
    start_kind  = three[0];
    for (int window = 3; window >= 0; window--) begin
      if (start_ok[window]) begin
        start_at   = 3'(window);
        start_kind = three[window];
      end
    end
  end

  // CHECKS
  dbc_crc16 u_header_crc (
    .crc  (header_crc),
    .data (word),
    .next (header_crc_next)
  );

  dbc_crc5 u_header_crc5 (
    .value (word[26:16]),
    .field (header_crc5)
  );

  dbc_crc5 u_command_crc5 (
    .value (word[10:0]),
    .field (command_crc5)
  );

  dbc_crc32 u_data_crc (
    .crc        (data_crc),
    .data       (word),
    .byte_count (last_payload ? bytes_left[1:0] : 2'd0),
    .next       (data_crc_next)
  );

  assign header_crc_ok = word[15:0] == ~header_crc && word[31:27] == header_crc5;
  assign header_early  = !advertised[0] || (unit_dph ? !advertised[2] : !advertised[1]);
  assign header_third  = bad_headers == 2'd2;
  assign header_last   = word_in && parse_state == R_HEADER && word_count == 2'd3;
  assign replica_ok    = word[15:0] == word[31:16] && word[15:0] <= MAX_LENGTH;
  assign last_payload  = bytes_left <= 17'd4;
  assign last_bytes    = bytes_left[2:0];
  assign dpp_open      = parse_state == R_REPLICA || parse_state == R_DPP_START || parse_state == R_DPP_DATA || parse_state == R_DPP_END;

  // DPPEND follows the last CRC-32 byte, in the same word when it is visible.
  assign end_visible = count >= {2'd0, last_bytes} + 5'd4;
  assign end_kind    = three[last_bytes];

  always_comb begin
    case (bytes_left[1:0])
      2'd1:    last_mask = 32'h000000FF;
      2'd2:    last_mask = 32'h0000FFFF;
      2'd3:    last_mask = 32'h00FFFFFF;
      default: last_mask = 32'hFFFFFFFF;
    endcase
  end

  // Valid when both words are equal, defined and checked, or when one is and
  // the other is not.
  function automatic logic defined_command(input logic [10:0] value);
    return value[10:4] == 7'h00 || value[10:3] == 8'h10 || value == 11'h100 || value == 11'h180
        || value[10:2] == 9'h080 && value[1:0] != 2'd0 || value == 11'h280 || value == 11'h300
        || value == 11'h380 || value == 11'h400;
  endfunction

  assign defined0     = defined_command(word[10:0]);
  assign defined1     = defined_command(word[26:16]);
  assign command_ok0  = defined0 && word[15:11] == command_crc5;
  assign command_ok1  = defined1 && word[31:27] == header_crc5;
  assign command_ok   = command_ok0 && command_ok1 ? word[15:0] == word[31:16] : command_ok0 || command_ok1;
  assign command_next = command_ok0 ? word[10:0] : word[26:16];

  // HEADER DECISION
  // A header before the block's LGOOD advertisement or before the first LCRD
  // of its class starts Recovery. A bad DPH is decided at its replicas, which
  // must agree to delimit its DPP. In the ignore window nothing is answered,
  // but every DPP is still delimited.
  always_comb begin
    header_take  = 1'b0;
    header_bad   = 1'b0;
    header_error = 1'b0;
    if (header_last) begin
      if (header_crc_ok && unit_dph && header_words[63:48] > MAX_LENGTH) begin
        header_error = 1'b1;
      end else if (ignoring) begin
        header_error = 1'b0;
      end else if (!header_crc_ok) begin
        header_bad = !unit_dph;
      end else if (header_early || word[19:16] != rx_sequence || (unit_dph ? full2 : full1)) begin
        header_error = 1'b1;
      end else begin
        header_take = 1'b1;
      end
    end
    if (word_in && parse_state == R_REPLICA && !dph_crc_ok) begin
      if (!replica_ok) begin
        header_error = 1'b1;
      end else begin
        header_bad = !ignoring;
      end
    end
  end

  // TAKE AND DPP END
  always_comb begin
    take            = 4'd0;
    dpp_finish      = 1'b0;
    dpp_finish_good = 1'b0;
    framing_fault   = 1'b0;
    if (flow_active) begin
      case (parse_state)
        R_HUNT: begin
          if (have_window) begin
            take          = start_found ? {1'b0, start_at} + 4'd4 : 4'd4;
            framing_fault = start_found && (start_kind[K_DPP] || start_kind[K_END] || start_kind[K_ABORT]);
          end
        end
        R_DPP_START: begin
          if (have_word) begin
            take          = 4'd4;
            dpp_finish    = !three[0][K_DPP];
            framing_fault = !three[0][K_DPP] && !three[0][K_ABORT];
          end
        end
        R_DPP_DATA: begin
          if (have_word && !last_payload) begin
            take = 4'd4;
          end else if (have_word && end_visible) begin
            take            = {1'b0, last_bytes} + 4'd4;
            dpp_finish      = 1'b1;
            dpp_finish_good = end_kind[K_END] && data_crc_next == RESIDUE;
            framing_fault   = !end_kind[K_END] && !end_kind[K_ABORT];
          end else if (have_word) begin
            take = {1'b0, last_bytes};
          end
        end
        R_DPP_END: begin
          if (have_word) begin
            take            = 4'd4;
            dpp_finish      = 1'b1;
            dpp_finish_good = three[0][K_END] && data_crc == RESIDUE;
            framing_fault   = !three[0][K_END] && !three[0][K_ABORT];
          end
        end
        default: begin
          if (have_word) begin
            take = 4'd4;
          end
        end
      endcase
    end
  end

  // PARSER
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || !flow_active) begin
      parse_state <= R_HUNT;
      word_count  <= 2'd0;
      deliver     <= 1'b0;
      ignoring    <= 1'b0;
      bad_headers <= 2'd0;
    end else begin
      case (parse_state)
        R_HUNT: begin
          if (have_window && start_found) begin
            word_count <= 2'd0;
            unit_dph   <= start_kind[K_DPH];
            if (start_kind[K_HEADER] || start_kind[K_DPH]) begin
              parse_state <= R_HEADER;
            end else if (start_kind[K_LINK]) begin
              parse_state <= R_COMMAND;
            end else begin
              parse_state <= R_STOP;
            end
          end
        end
        R_HEADER: begin
          if (word_in) begin
            word_count <= word_count + 2'd1;
            if (word_count == 2'd3) begin
              deliver    <= header_take && unit_dph;
              dph_crc_ok <= header_crc_ok;
              if (header_error || header_bad && header_third) begin
                parse_state <= R_STOP;
              end else begin
                parse_state <= unit_dph ? R_REPLICA : R_HUNT;
              end
            end
          end
        end
        R_REPLICA: begin
          if (word_in) begin
            parse_state <= header_error || header_bad && header_third ? R_STOP : R_DPP_START;
          end
        end
        R_DPP_START: begin
          if (word_in) begin
            parse_state <= framing_fault ? R_STOP : dpp_finish ? R_HUNT : R_DPP_DATA;
          end
        end
        R_DPP_DATA: begin
          if (word_in && last_payload) begin
            parse_state <= framing_fault ? R_STOP : end_visible ? R_HUNT : R_DPP_END;
          end
        end
        R_DPP_END: begin
          if (word_in) begin
            parse_state <= framing_fault ? R_STOP : R_HUNT;
          end
        end
        R_COMMAND: begin
          if (word_in) begin
            parse_state <= R_HUNT;
            if (command_ok && command_next == LRTY) begin
              ignoring <= 1'b0;
            end
          end
        end
        default: begin
        end
      endcase

      if (header_bad) begin
        ignoring <= 1'b1;
      end

      if (header_bad) begin
        bad_headers <= bad_headers + 2'd1;
      end else if (header_take) begin
        bad_headers <= 2'd0;
      end
    end
  end

  // HEADER WORDS, CRCS AND LENGTH
  always_ff @(posedge pclk) begin
    if (parse_state == R_HUNT) begin
      header_crc <= 16'hFFFF;
    end else if (word_in && parse_state == R_HEADER && word_count != 2'd3) begin
      header_crc <= header_crc_next;
    end

    // Each word goes to a constant slice. A part-select written at a variable
    // offset becomes a shift by a negative amount in the Yosys netlist, which
    // is simulated wrongly by Verilator.
    for (int index = 0; index < 3; index++) begin
      if (word_in && parse_state == R_HEADER && word_count == index[1:0]) begin
        header_words[32 * index +: 32] <= word;
      end
    end

    if (word_in && parse_state == R_REPLICA) begin
      dpp_length <= dph_crc_ok ? header_words[63:48] : word[15:0];
    end

    if (word_in && parse_state == R_DPP_START) begin
      data_crc   <= 32'hFFFFFFFF;
      bytes_left <= {1'b0, dpp_length} + 17'd4;
    end else if (word_in && parse_state == R_DPP_DATA) begin
      data_crc   <= data_crc_next;
      bytes_left <= bytes_left - 17'd4;
    end
  end

  // SEQUENCE NUMBER
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n || link_clear) begin
      rx_sequence <= 4'd0;
    end else if (header_take) begin
      rx_sequence <= rx_sequence + 4'd1;
    end
  end

  dbc_header_buffer u_buffers (
    .pclk         (pclk),
    .pclk_rst_n   (pclk_rst_n),
    .clear        (link_clear),
    .write        (header_take),
    .write_type2  (unit_dph),
    .write_header (header_words),
    .read_valid   (hdr_rx_valid),
    .read_ready   (hdr_rx_ready),
    .read_header  (hdr_rx_data),
    .release2     (dph_release),
    .full1        (full1),
    .full2        (full2),
    .free_count1  (free_count1),
    .free_count2  (free_count2),
    .freed1       (freed1),
    .freed2       (freed2)
  );

  // OUTPUTS
  // The DPP goes up in words through its CRC-32 bytes, the last word padded with zero bytes.
  assign dph_rx_data = header_words;

  always_ff @(posedge pclk) begin
    dpp_rx_data <= word & (last_payload ? last_mask : 32'hFFFFFFFF);
    command     <= command_next;
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      dph_rx_valid  <= 1'b0;
      dpp_rx_valid  <= 1'b0;
      dpp_rx_end    <= 1'b0;
      dpp_rx_good   <= 1'b0;
      command_valid <= 1'b0;
      send_lbad     <= 1'b0;
      rx_error      <= 1'b0;
    end else begin
      dph_rx_valid  <= header_take && unit_dph;
      dpp_rx_valid  <= word_in && parse_state == R_DPP_DATA && deliver && (take != 4'd0);
      dpp_rx_end    <= deliver && (dpp_finish || framing_fault && dpp_open || !flow_active && dpp_open);
      dpp_rx_good   <= deliver && dpp_finish_good;
      command_valid <= word_in && parse_state == R_COMMAND && command_ok;
      send_lbad     <= header_bad && !header_third;
      rx_error      <= header_error || header_bad && header_third || framing_fault;
    end
  end

endmodule
