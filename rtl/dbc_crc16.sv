// Header packet CRC-16 advanced over one 32-bit word, byte 0 first.
module dbc_crc16 (
  input  logic [15:0] crc,
  input  logic [31:0] data,
  output logic [15:0] next
);

  logic [15:0] state;

  // Reflected form, least significant bit first, so the inverted state is the
  // field as sent.
  always_comb begin
    state = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state = {1'b0, state[15:1]} ^ (16'hD008 & {16{state[0] ^ data[bit_index]}});
    end
  end

  assign next = state;

endmodule
