// Small top: a root buffer in place of the PLL output, two copies of block in a row, the PLL's
// configuration from one reference-clock register, and the core clock forwarded beside the blocks
module top (clk_in, ref_clk, din, dout, clk_fwd);
  input clk_in;
  input ref_clk;
  input din;
  output dout;
  output clk_fwd;
  wire clk_root;
  wire d_reg;
  wire link;
  wire dout_n;
  wire cfg_q;
  wire cfg_delay;
  wire cfg_hold;

  BUFx4_ASAP7_75t_R root (.A(clk_in), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R in_reg (.CLK(clk_root), .D(din), .QN(d_reg));
  block u_block0 (.clk(clk_root), .d(d_reg), .q(link));
  block u_block1 (.clk(clk_root), .d(link), .q(dout_n));
  INVx1_ASAP7_75t_R out_inv (.A(dout_n), .Y(dout));
  BUFx2_ASAP7_75t_R forward (.A(clk_root), .Y(clk_fwd));
  DFFHQNx1_ASAP7_75t_R cfg_reg (.CLK(ref_clk), .D(cfg_q), .QN(cfg_q));
  HB4xp67_ASAP7_75t_R cfg_hold0 (.A(cfg_q), .Y(cfg_delay));
  HB4xp67_ASAP7_75t_R cfg_hold1 (.A(cfg_delay), .Y(cfg_hold));
  srf_pll u_pll (.ref_clk(ref_clk), .clk_out(), .lock(),
    .cfg({cfg_hold, cfg_hold, cfg_hold, cfg_hold, cfg_hold, cfg_hold, cfg_hold, cfg_hold,
          cfg_hold, cfg_hold, cfg_hold, cfg_hold, cfg_hold, cfg_hold, cfg_hold, cfg_hold}));
endmodule
