// The bad input: held_q[3] is taken already in the kept module.
// Written by hand in the form of Yosys's write_verilog: u_kept is a kept
// module named NAME$TOP.PATH, u_flat was flattened into the top.
module \names_sub$names_top.u_kept (clk, en, d, q_out, flag);
  input clk;
  input en;
  input [3:0] d;
  output [3:0] q_out;
  output flag;
  DFFHQNx1_ASAP7_75t_R \q_out[0]$_DFFE_PP_  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_R \q_out[3]$_DFFE_PP_  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_R \flag$_DFF_P_  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_R \held_q[3]$_DFFE_PP_  (
    .CLK(clk)
  );
endmodule

module names_top(clk, en, d, q, q2, flag, flag2);
  input clk;
  input en;
  input [3:0] d;
  output [3:0] q;
  output [3:0] q2;
  output flag;
  output flag2;
  \names_sub$names_top.u_kept  u_kept (
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_R \u_flat.q_out[2]$_DFFE_PP_  (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_R \flag2$_DFF_P_  (
    .CLK(clk)
  );
endmodule
