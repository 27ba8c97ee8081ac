package usb_host_pkg;

  // FRAMING
  // Gen 2 framing symbols of the USB 3.2 specification (Symbol Encoding,
  // Logical Idle). SLC and EPF are the working values that the
  // specification lists as open.
  localparam logic [7:0] SHP = 8'h9A;
  localparam logic [7:0] DPHP = 8'h95;
  localparam logic [7:0] SDP = 8'h96;
  localparam logic [7:0] END = 8'h65;
  localparam logic [7:0] EDB = 8'h69;
  localparam logic [7:0] SLC = 8'h4B;
  localparam logic [7:0] EPF = 8'h36;
  localparam logic [7:0] IDLE_SYMBOL = 8'h5A;

  typedef enum int {
    SET_NONE,
    SET_HPSTART,
    SET_DPHSTART,
    SET_DPPSTART,
    SET_DPPEND,
    SET_DPPABORT,
    SET_LCSTART
  } framing_set_t;

  function automatic logic [7:0] set_symbol(input framing_set_t set);
    case (set)
      SET_HPSTART: return SHP;
      SET_DPHSTART: return DPHP;
      SET_DPPSTART: return SDP;
      SET_DPPEND: return END;
      SET_DPPABORT: return EDB;
      SET_LCSTART: return SLC;
      default: return IDLE_SYMBOL;
    endcase
  endfunction

  // The set as a word when it starts on a word boundary, symbol 0 in bits 7:0.
  function automatic logic [31:0] set_word(input framing_set_t set);
    return {EPF, {3{set_symbol(set)}}};
  endfunction
  localparam logic [3:0] SYNC_DATA = 4'b0011;
  localparam logic [3:0] SYNC_CONTROL = 4'b1100;
  localparam logic [22:0] SCRAMBLER_SEED = 23'h1DBFBC;

  // LINK COMMANDS
  // Header flow control follows the SuperSpeedPlus encoding of the USB 3.2
  // specification (Table 7-4), where LGOOD_n carries a 4-bit sequence number.
  localparam logic [10:0] LGOOD = 11'h000;
  localparam logic [10:0] LCRD1 = 11'h080;
  localparam logic [10:0] LCRD2 = 11'h084;
  localparam logic [10:0] LRTY = 11'h100;
  localparam logic [10:0] LBAD = 11'h180;
  localparam logic [10:0] LGO_U1 = 11'h201;
  localparam logic [10:0] LGO_U2 = 11'h202;
  localparam logic [10:0] LGO_U3 = 11'h203;
  localparam logic [10:0] LAU = 11'h280;
  localparam logic [10:0] LXU = 11'h300;
  localparam logic [10:0] LPMA = 11'h380;
  localparam logic [10:0] LUP = 11'h400;

  // HEADER TYPES
  localparam logic [4:0] TYPE_LMP = 5'h00;
  localparam logic [4:0] TYPE_TP = 5'h04;
  localparam logic [4:0] TYPE_DPH = 5'h08;
  localparam logic [4:0] TYPE_ITP = 5'h0C;

  localparam logic [3:0] TP_ACK = 4'd1;
  localparam logic [3:0] TP_NRDY = 4'd2;
  localparam logic [3:0] TP_ERDY = 4'd3;
  localparam logic [3:0] TP_STATUS = 4'd4;
  localparam logic [3:0] TP_STALL = 4'd5;

  localparam logic [3:0] LMP_PORT_CAPABILITY = 4'd4;
  localparam logic [3:0] LMP_PORT_CONFIGURATION = 4'd5;
  localparam logic [3:0] LMP_PORT_CONFIGURATION_RESPONSE = 4'd6;

  // CRC-16 OF A HEADER
  // The remainder goes out reflected, its x^15 term in bit 0, as the CRC-32 does.
  function automatic logic [15:0] header_crc(input logic [95:0] header);
    logic [15:0] c;
    logic feedback;
    c = 16'hFFFF;
    for (int i = 0; i < 96; i++) begin
      feedback = c[15] ^ header[i];
      c = {c[14:0], 1'b0};
      if (feedback)
        c = c ^ 16'h100B;
    end
    c = ~c;
    return {<<{c}};
  endfunction

  // CRC-5 OF A LINK CONTROL WORD
  // The USB 2.0 token CRC-5: bit 0 enters first, and bits 15:11 hold the
  // inverted remainder reflected, its x^4 term in bit 11.
  function automatic logic [4:0] control_crc(input logic [10:0] bits);
    logic [4:0] c;
    logic feedback;
    c = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      feedback = c[4] ^ bits[i];
      c = {c[3:0], 1'b0};
      if (feedback)
        c = c ^ 5'h05;
    end
    c = ~c;
    return {<<{c}};
  endfunction

  function automatic logic [15:0] control_word(input logic [10:0] bits);
    return {control_crc(bits), bits};
  endfunction

  // CRC CHECK VALUES
  // Words in the USB 3.2 bit order. They are written out rather than
  // computed, so that the host's CRC functions are checked against the
  // standard and not against the RTL.
  localparam logic [15:0] LGOOD_15_WORD = 16'h180F;
  localparam logic [15:0] LGOOD_0_WORD = 16'h1000;
  localparam logic [15:0] LCRD1_A_WORD = 16'hA080;
  localparam logic [15:0] LCRD2_A_WORD = 16'h9884;
  localparam logic [15:0] LRTY_WORD = 16'h3900;
  localparam logic [15:0] LBAD_WORD = 16'h8980;
  localparam logic [15:0] LUP_WORD = 16'hB400;
  localparam logic [95:0] PORT_CAPABILITY = {32'h00000000, 32'h00000101, 32'h00000080};
  localparam logic [15:0] PORT_CAPABILITY_CRC = 16'h9167;

  // CRC-32 OF A PAYLOAD
  function automatic logic [31:0] payload_crc(input logic [7:0] data[$]);
    logic [31:0] c;
    logic feedback;
    c = 32'hFFFFFFFF;
    foreach (data[k]) begin
      for (int i = 0; i < 8; i++) begin
        feedback = c[0] ^ data[k][i];
        c = {1'b0, c[31:1]};
        if (feedback)
          c = c ^ 32'hEDB88320;
      end
    end
    return ~c;
  endfunction

  // SCRAMBLER
  // Returns the next LFSR state in bits 30:8 and the scrambled byte in bits 7:0.
  function automatic logic [30:0] scramble_byte(input logic [7:0] data, input logic [22:0] state);
    logic [7:0] result;
    logic [22:0] lfsr;
    lfsr = state;
    for (int i = 0; i < 8; i++) begin
      result[i] = data[i] ^ lfsr[22];
      lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[20] ^ lfsr[15] ^ lfsr[7] ^ lfsr[4] ^ lfsr[1]};
    end
    return {lfsr, result};
  endfunction

  // ORDERED SETS
  function automatic logic [127:0] training_set(input bit second, input logic [7:0] functionality);
    logic [127:0] block;
    for (int k = 2; k < 16; k++)
      block[8*k +: 8] = second ? 8'h45 : 8'h4A;
    block[7:0] = second ? 8'h2D : 8'h1E;
    block[15:8] = functionality;
    return block;
  endfunction

  function automatic logic [127:0] skip_set();
    return {24'h000000, 8'h33, {12{8'hCC}}};
  endfunction

  function automatic logic [127:0] start_data_set();
    return {16{8'hE1}};
  endfunction

  // HEADER PACKET
  class usb_packet;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    logic [7:0] data[$];
    bit has_payload;
    bit payload_good;
    bit payload_complete;
    logic [3:0] link_number;
    int sent_cycle;
    int received_cycle;
    bit framing_lost;     // its start set went out with two symbols wrong
    bit in_ignore_window; // sent behind a bad header and before the LRTY

    function logic [4:0] kind();
      return dw0[4:0];
    endfunction

    // Every DP here is bulk or control, so asynchronous and Type 2.
    function int traffic_class();
      return dw0[4:0] == TYPE_DPH ? 2 : 1;
    endfunction

    function logic [6:0] address();
      return dw0[31:25];
    endfunction

    function logic [3:0] subtype();
      return dw1[3:0];
    endfunction

    function logic [3:0] endpoint();
      return dw1[11:8];
    endfunction

    function bit direction_in();
      return dw1[7];
    endfunction

    function bit retry();
      return dw1[6];
    endfunction

    function logic [4:0] packets();
      return dw1[20:16];
    endfunction

    function logic [4:0] tp_number();
      return dw1[25:21];
    endfunction

    function logic [4:0] dp_number();
      return dw1[4:0];
    endfunction

    function bit end_of_burst();
      return dw1[6];
    endfunction

    function bit setup();
      return dw1[15];
    endfunction

    function int length();
      return int'(dw1[31:16]);
    endfunction

    function string describe();
      string direction;
      string flags;
      direction = dw1[7] ? "IN" : "OUT";
      flags = "";
      case (dw0[4:0])
        TYPE_LMP: return $sformatf("LMP subtype %0d", dw0[8:5]);
        TYPE_TP: begin
          if (dw1[6])
            flags = " retry";
          return $sformatf("TP subtype %0d ep %0d %s seq %0d NumP %0d%s", dw1[3:0], dw1[11:8], direction, dw1[25:21], dw1[20:16], flags);
        end
        TYPE_DPH: begin
          if (dw1[6])
            flags = " EOB";
          if (dw1[15])
            flags = {flags, " setup"};
          return $sformatf("DPH ep %0d %s seq %0d length %0d%s", dw1[11:8], direction, dw1[4:0], dw1[31:16], flags);
        end
        TYPE_ITP: return "ITP";
        default: return $sformatf("header type 0x%02h", dw0[4:0]);
      endcase
    endfunction
  endclass

endpackage
