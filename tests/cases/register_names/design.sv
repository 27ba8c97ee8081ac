// A register that drives an output port under another name, as the
// synthesized netlist then names its flip-flops after the port.
module names_sub (
  input  logic       clk,
  input  logic       en,
  input  logic [3:0] d,
  output logic [3:0] q_out,
  output logic       flag
);
  logic [3:0] held_q;
  logic       flag_q;
  always_ff @(posedge clk) if (en) held_q <= d;
  always_ff @(posedge clk) flag_q <= en;
  assign q_out = held_q;
  assign flag  = flag_q;
endmodule

module names_top (
  input  logic       clk,
  input  logic       en,
  input  logic [3:0] d,
  output logic [3:0] q,
  output logic [3:0] q2,
  output logic       flag,
  output logic       flag2
);
  names_sub u_kept (.clk, .en, .d, .q_out(q), .flag);
  names_sub u_flat (.clk, .en, .d, .q_out(q2), .flag(flag2));
endmodule
