module rtr_part (clk, d, q);
  input clk, d;
  output q;
  wire n1, n2, n3;
  DFFHQNx1_ASAP7_75t_R in_reg (.QN(n1), .D(d), .CLK(clk));
  INVx1_ASAP7_75t_R slow1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R slow2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R out_reg (.QN(q), .D(n3), .CLK(clk));
endmodule

module rtr_tile (clk, d, q);
  input clk, d;
  output [3:0] q;
  wire [3:0] chain;
  DFFHQNx1_ASAP7_75t_R port_reg (.QN(chain[0]), .D(d), .CLK(clk));
  rtr_part u_part0 (.clk(clk), .d(chain[0]), .q(q[0]));
  rtr_part u_part1 (.clk(clk), .d(q[0]), .q(q[1]));
  rtr_part u_part2 (.clk(clk), .d(q[1]), .q(q[2]));
  rtr_part u_part3 (.clk(clk), .d(q[2]), .q(q[3]));
endmodule
