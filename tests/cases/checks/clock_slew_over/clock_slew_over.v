// A clock port drives a buffer whose output reaches one register's clock pin
// through 60 fF of wire (clock_slew_over.spef): the register's clock pin lies
// far over the 40 ps clock-path limit of clock_slew_over.sdc.
module clock_slew_over (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_far;
  BUFx2_ASAP7_75t_R u_root (.A(clk), .Y(clk_far));
  DFFHQNx2_ASAP7_75t_R u_flop (.CLK(clk_far), .D(d), .QN(q));
endmodule
