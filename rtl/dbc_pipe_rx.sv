// PIPE receive side with block parsing, ordered set detection and descrambling.
module dbc_pipe_rx (
  input  logic        pclk,
  input  logic        pclk_rst_n,

  input  logic [31:0] pipe_rx_data,
  input  logic        pipe_rx_data_valid,
  input  logic        pipe_rx_start_block,
  input  logic [3:0]  pipe_rx_sync_header,
  input  logic        pipe_rx_valid,
  input  logic [2:0]  pipe_rx_status,
  input  logic        pipe_rx_elec_idle,
  input  logic        pipe_phy_status,

  // Descrambled words of data blocks
  output logic [31:0] rx_word,
  output logic        rx_word_valid,

  // Whole blocks received
  output logic        got_ts1,
  output logic        got_ts2,
  output logic        got_hot_reset,   // functionality bit 0 of that TS1 or TS2
  output logic        got_sds,
  output logic        got_data,
  output logic        got_idle,        // data block of 16 Idle Symbols
  output logic        got_bad,         // unknown control block or bad sync header

  // Line and PHY state
  output logic        rx_lock,
  output logic        lfps_active,
  output logic        lfps_start,
  output logic        phy_status,
  output logic        receiver_present
);

  localparam logic [3:0] SYNC_DATA    = 4'b0011;
  localparam logic [3:0] SYNC_CONTROL = 4'b1100;

  logic [31:0] data_q;
  logic        data_valid_q;
  logic        start_block_q;
  logic [3:0]  sync_header_q;
  logic        lock_q;
  logic [2:0]  status_q;
  logic        elec_idle_q;
  logic        phy_status_q;

  logic        in_block;        // words 1 to 3 of a block are due
  logic [1:0]  word_index;
  logic        is_data;
  logic        is_control;
  logic        match_ts1;
  logic        match_ts2;
  logic        match_sds;
  logic        match_skp;
  logic        match_idle;
  logic        hot_reset_bit;

  logic        word_seen;
  logic [1:0]  index_now;
  logic        data_now;
  logic        control_now;
  logic        ts1_word;
  logic        ts2_word;
  logic        sds_word;
  logic        skp_word;
  logic        ts1_all;
  logic        ts2_all;
  logic        sds_all;
  logic        skp_all;
  logic        idle_all;
  logic        last_word;
  logic        descramble;
  logic [31:0] key;
  logic [31:0] plain;
  logic        lfps_q;

  // INPUT REGISTERS
  always_ff @(posedge pclk) begin
    data_q        <= pipe_rx_data;
    sync_header_q <= pipe_rx_sync_header;
    status_q      <= pipe_rx_status;
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      data_valid_q  <= 1'b0;
      start_block_q <= 1'b0;
      lock_q        <= 1'b0;
      elec_idle_q   <= 1'b1;
    end else begin
      data_valid_q  <= pipe_rx_data_valid;
      start_block_q <= pipe_rx_start_block;
      lock_q        <= pipe_rx_valid;
      elec_idle_q   <= pipe_rx_elec_idle;
    end
  end

  // BLOCK PARSER
  // A word outside a block, or a start in mid-block, is dropped and the parser waits for the next start.
  assign word_seen   = data_valid_q && lock_q && (start_block_q || in_block);
  assign index_now   = start_block_q ? 2'd0 : word_index;
  assign data_now    = start_block_q ? sync_header_q == SYNC_DATA : is_data;
  assign control_now = start_block_q ? sync_header_q == SYNC_CONTROL : is_control;
  assign last_word   = word_seen && index_now == 2'd3;

  assign ts1_word = index_now == 2'd0 ? (data_q[7:0] == 8'h1E && data_q[31:16] == 16'h4A4A) : data_q == 32'h4A4A4A4A;
  assign ts2_word = index_now == 2'd0 ? (data_q[7:0] == 8'h2D && data_q[31:16] == 16'h4545) : data_q == 32'h45454545;
  assign sds_word = data_q == 32'hE1E1E1E1;
  assign skp_word = index_now == 2'd3 ? data_q == 32'h00000033 : data_q == 32'hCCCCCCCC;

  assign ts1_all  = ts1_word && (start_block_q || match_ts1);
  assign ts2_all  = ts2_word && (start_block_q || match_ts2);
  assign sds_all  = sds_word && (start_block_q || match_sds);
  assign skp_all  = skp_word && (start_block_q || match_skp);
  assign idle_all = plain == 32'h5A5A5A5A && (start_block_q || match_idle);

  assign descramble = word_seen && data_now;

  dbc_scrambler u_descrambler (
    .pclk       (pclk),
    .pclk_rst_n (pclk_rst_n),
    .load       (last_word && control_now && sds_all),
    .advance    (descramble),
    .key        (key)
  );

  assign plain = data_q ^ key;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      in_block   <= 1'b0;
      word_index <= 2'd0;
      is_data    <= 1'b0;
      is_control <= 1'b0;
    end else if (!lock_q) begin
      in_block   <= 1'b0;
    end else if (word_seen) begin
      in_block   <= index_now != 2'd3;
      word_index <= index_now + 2'd1;
      is_data    <= data_now;
      is_control <= control_now;
    end
  end

  always_ff @(posedge pclk) begin
    if (word_seen) begin
      match_ts1     <= ts1_all;
      match_ts2     <= ts2_all;
      match_sds     <= sds_all;
      match_skp     <= skp_all;
      match_idle    <= idle_all;
    end
    if (word_seen && index_now == 2'd0) begin
      hot_reset_bit <= data_q[8];
    end
  end

  // BLOCK EVENTS AND WORDS
  always_ff @(posedge pclk) begin
    rx_word <= plain;
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      rx_word_valid <= 1'b0;
      got_ts1       <= 1'b0;
      got_ts2       <= 1'b0;
      got_sds       <= 1'b0;
      got_data      <= 1'b0;
      got_idle      <= 1'b0;
      got_bad       <= 1'b0;
    end else begin
      rx_word_valid <= descramble;
      got_ts1       <= last_word && control_now && ts1_all;
      got_ts2       <= last_word && control_now && ts2_all;
      got_sds       <= last_word && control_now && sds_all;
      got_data      <= last_word && data_now;
      got_idle      <= last_word && data_now && idle_all;
      got_bad       <= word_seen && start_block_q && !data_now && !control_now
                    || last_word && control_now && !(ts1_all || ts2_all || sds_all || skp_all);
    end
  end

  always_ff @(posedge pclk) begin
    got_hot_reset <= hot_reset_bit;
  end

  // LFPS AND PHY STATUS
  assign lfps_q = !elec_idle_q && !lock_q;

  // pipe_phy_status passes through a pclk reset, which itself changes the
  // power state and may be answered while it lasts.
  always_ff @(posedge pclk) begin
    phy_status_q <= pipe_phy_status;
    phy_status   <= phy_status_q;
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      lfps_active      <= 1'b0;
      lfps_start       <= 1'b0;
      receiver_present <= 1'b0;
      rx_lock          <= 1'b0;
    end else begin
      lfps_active      <= lfps_q;
      lfps_start       <= lfps_q && !lfps_active;
      receiver_present <= phy_status_q && status_q == 3'b011;
      rx_lock          <= lock_q;
    end
  end

endmodule
