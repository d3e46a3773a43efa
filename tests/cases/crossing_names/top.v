// Netlist in the form that synthesis writes, for the crossing name check's cases
module top (clk_a, clk_b, rst_n, data_out);
  input clk_a;
  input clk_b;
  input rst_n;
  output [1:0] data_out;
  DFFHQNx1_ASAP7_75t_R \u_source.resp_q[0]$_DFF_P_  (.CLK(clk_a), .D(rst_n), .QN(_01_));
  DFFHQNx1_ASAP7_75t_R \u_source.resp_q[1]$_DFF_P_  (.CLK(clk_a), .D(_01_), .QN(_02_));
  DFFHQNx1_ASAP7_75t_R _13_ (.CLK(clk_a), .D(_02_), .QN(_03_));
  DFFHQNx1_ASAP7_75t_R \u_sink.data_q[0]$_DFF_P_  (.CLK(clk_b), .D(_01_), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R \u_sink.data_q[1]$_DFF_P_  (.CLK(clk_b), .D(_03_), .QN(data_out[1]));
  srf_pll u_pll (.lock(_04_), .clk_out(_05_));
endmodule
