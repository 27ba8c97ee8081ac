// PIPE transmit side with block framing, ordered sets and scrambling.
module dbc_pipe_tx (
  input  logic        pclk,
  input  logic        pclk_rst_n,

  // Requests from the LTSSM
  input  logic [1:0]  tx_mode,
  input  logic        ts_hot_reset,
  input  logic        lfps,
  input  logic        detect_rx,
  input  logic [1:0]  power_down,
  output logic        tx_idle,             // electrical idle from the next cycle

  // Word stream from the link transmitter
  input  logic [31:0] tx_word,
  input  logic        tx_quiet,
  output logic        word_advance,
  output logic        sending_data,
  output logic        skp_due,

  // Blocks sent
  output logic        sent_ts2,
  output logic        sent_data,

  output logic [31:0] pipe_tx_data,
  output logic        pipe_tx_data_valid,
  output logic        pipe_tx_start_block,
  output logic [3:0]  pipe_tx_sync_header,
  output logic        pipe_tx_elec_idle,
  output logic        pipe_tx_detect_rx,
  output logic [1:0]  pipe_power_down
);

  localparam logic [1:0] MODE_QUIET = 2'd0;
  localparam logic [1:0] MODE_TS1   = 2'd1;
  localparam logic [1:0] MODE_TS2   = 2'd2;
  localparam logic [1:0] MODE_DATA  = 2'd3;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_TS1  = 3'd1;
  localparam logic [2:0] KIND_TS2  = 3'd2;
  localparam logic [2:0] KIND_SDS  = 3'd3;
  localparam logic [2:0] KIND_SKP  = 3'd4;
  localparam logic [2:0] KIND_DATA = 3'd5;

  localparam int SKP_INTERVAL = 40;

  logic [5:0]  slot;            // 0 to 32, 32 is the cycle without data
  logic [2:0]  kind;            // type of the block that this cycle's word belongs to
  logic        sds_due;
  logic [5:0]  data_blocks;     // data blocks since the last SDS or SKP expiry
  logic [1:0]  skp_owed;
  logic        expiry;
  logic [1:0]  owed_now;
  logic        slot_valid;
  logic [5:0]  slot_next;
  logic        start_next;
  logic [2:0]  kind_chosen;
  logic [2:0]  kind_next;
  logic [31:0] key;
  logic [31:0] word_now;
  logic [7:0]  functionality;
  logic        elec_idle_now;
  logic        data_valid_q;
  logic        start_block_q;
  logic        elec_idle_q;
  logic        detect_rx_q;

  // BLOCK SCHEDULE
  // The block type is chosen a cycle ahead, so word_advance and dpp_tx_ready come straight from flops.
  // Every 40 data blocks one SKP ordered set falls due. It waits until the
  // link has no unit running into the next block, and owed ones go back to back.
  assign slot_valid = slot != 6'd32;
  assign slot_next  = slot_valid ? slot + 6'd1 : 6'd0;
  assign start_next = slot_next[1:0] == 2'd0 && slot_next != 6'd32;
  assign expiry     = data_blocks == 6'(SKP_INTERVAL);
  assign owed_now   = skp_owed + {1'b0, expiry};

  always_comb begin
    case (tx_mode)
      MODE_TS1:   kind_chosen = KIND_TS1;
      MODE_TS2:   kind_chosen = KIND_TS2;
      MODE_DATA:  kind_chosen = sds_due ? KIND_SDS : (owed_now != 2'd0 && tx_quiet ? KIND_SKP : KIND_DATA);
      MODE_QUIET: kind_chosen = KIND_NONE;
    endcase
  end

  assign kind_next    = start_next ? kind_chosen : kind;
  assign word_advance = slot_valid && kind == KIND_DATA;
  assign sending_data = kind == KIND_DATA;
  // The count expires while its 40th data block is still going out, so the
  // link sees the SKP as owed from then on and starts no unit that would run
  // past that block.
  assign skp_due      = owed_now != 2'd0;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      slot        <= 6'd0;
      kind        <= KIND_NONE;
      sds_due     <= 1'b1;
      data_blocks <= 6'd0;
      skp_owed    <= 2'd0;
    end else begin
      slot <= slot_next;
      kind <= kind_next;

      if (tx_mode != MODE_DATA) begin
        sds_due <= 1'b1;
      end else if (start_next && kind_chosen == KIND_SDS) begin
        sds_due <= 1'b0;
      end

      if (tx_mode != MODE_DATA || start_next && kind_chosen == KIND_SDS) begin
        data_blocks <= 6'd0;
        skp_owed    <= 2'd0;
      end else if (start_next) begin
        data_blocks <= (expiry ? 6'd0 : data_blocks) + {5'd0, kind_chosen == KIND_DATA};
        skp_owed    <= owed_now - {1'b0, kind_chosen == KIND_SKP};
      end
    end
  end

  dbc_scrambler u_scrambler (
    .pclk       (pclk),
    .pclk_rst_n (pclk_rst_n),
    .load       (kind == KIND_SDS),
    .advance    (word_advance),
    .key        (key)
  );

  // ORDERED SETS AND DATA
  assign functionality = {7'd0, ts_hot_reset};

  always_comb begin
    case (kind)
      KIND_TS1:  word_now = slot[1:0] == 2'd0 ? {16'h4A4A, functionality, 8'h1E} : 32'h4A4A4A4A;
      KIND_TS2:  word_now = slot[1:0] == 2'd0 ? {16'h4545, functionality, 8'h2D} : 32'h45454545;
      KIND_SDS:  word_now = 32'hE1E1E1E1;
      KIND_SKP:  word_now = slot[1:0] == 2'd3 ? 32'h00000033 : 32'hCCCCCCCC;
      KIND_DATA: word_now = tx_word ^ key;
      default:   word_now = 32'd0;
    endcase
  end

  // OUTPUT REGISTERS
  assign elec_idle_now = kind == KIND_NONE && !lfps;
  assign tx_idle       = elec_idle_now;

  always_ff @(posedge pclk) begin
    pipe_tx_data        <= slot_valid ? word_now : 32'd0;
    pipe_tx_sync_header <= kind == KIND_DATA ? 4'b0011 : 4'b1100;
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      data_valid_q  <= 1'b0;
      start_block_q <= 1'b0;
      elec_idle_q   <= 1'b1;
      detect_rx_q   <= 1'b0;
      sent_ts2      <= 1'b0;
      sent_data     <= 1'b0;
    end else begin
      data_valid_q  <= slot_valid;
      start_block_q <= slot_valid && slot[1:0] == 2'd0;
      elec_idle_q   <= elec_idle_now;
      detect_rx_q   <= detect_rx || lfps;
      sent_ts2      <= slot_valid && slot[1:0] == 2'd3 && kind == KIND_TS2;
      sent_data     <= slot_valid && slot[1:0] == 2'd3 && kind == KIND_DATA;
    end
  end

  // Outputs fall to their idle values from the first cycle of reset.
  assign pipe_tx_data_valid  = data_valid_q && pclk_rst_n;
  assign pipe_tx_start_block = start_block_q && pclk_rst_n;
  assign pipe_tx_elec_idle   = elec_idle_q || !pclk_rst_n;
  assign pipe_tx_detect_rx   = detect_rx_q && pclk_rst_n;
  assign pipe_power_down     = power_down | {2{!pclk_rst_n}};

endmodule
