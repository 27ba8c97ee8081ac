// Link control word CRC-5 over bits 10:0, returned inverted as sent in bits 15:11.
module dbc_crc5 (
  input  logic [10:0] value,
  output logic [4:0]  field
);

  logic [4:0] state;

  // Reflected form, bit 0 first, so state[0] holds the highest-order
  // coefficient and goes out in bit 11.
  always_comb begin
    state = 5'h1F;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      state = {1'b0, state[4:1]} ^ (5'h14 & {5{state[0] ^ value[bit_index]}});
    end
  end

  assign field = ~state;

endmodule
