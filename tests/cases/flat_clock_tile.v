module rtr_part (clk, d, q);
  input clk, d;
  output q;
  DFFHQNx1_ASAP7_75t_R stage_reg (.QN(q), .D(d), .CLK(clk));
endmodule

module rtr_tile (clk, d, q);
  input clk, d;
  output [4:0] q;
  wire [9:0] late;
  wire in_q;
  BUFx2_ASAP7_75t_R delay0 (.A(clk), .Y(late[0]));
  BUFx2_ASAP7_75t_R delay1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R delay2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R delay3 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R delay4 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R delay5 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_R delay6 (.A(late[5]), .Y(late[6]));
  BUFx2_ASAP7_75t_R delay7 (.A(late[6]), .Y(late[7]));
  BUFx2_ASAP7_75t_R delay8 (.A(late[7]), .Y(late[8]));
  BUFx2_ASAP7_75t_R delay9 (.A(late[8]), .Y(late[9]));
  DFFHQNx1_ASAP7_75t_R in_reg (.QN(in_q), .D(d), .CLK(late[9]));
  DFFHQNx1_ASAP7_75t_R out_reg (.QN(q[4]), .D(in_q), .CLK(clk));
  rtr_part u_part0 (.clk(clk), .d(d), .q(q[0]));
  rtr_part u_part1 (.clk(clk), .d(d), .q(q[1]));
  rtr_part u_part2 (.clk(clk), .d(d), .q(q[2]));
  rtr_part u_part3 (.clk(clk), .d(d), .q(q[3]));
endmodule
