// Nine of ten flops behind clock gates

module gating_case (clk, scan_en, enable, d, q, sync_in, sync_out);
  input clk;
  input scan_en;
  input [1:0] enable;
  input [8:0] d;
  output [8:0] q;
  input sync_in;
  output sync_out;
  wire clk_root;
  wire gated_a;
  wire gated_b;
  wire gated_b_leaf;

  // Root buffer of the tree
  BUFx4_ASAP7_75t_R \clock_root  (.A(clk), .Y(clk_root));

  // Gate A drives five flops directly
  ICGx4_ASAP7_75t_R \u_stage_a.u_gate.u_cell  (.CLK(clk_root), .ENA(enable[0]), .SE(scan_en), .GCLK(gated_a));
  DFFHQNx1_ASAP7_75t_R \u_stage_a.data[0]$_DFF_P_  (.CLK(gated_a), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_stage_a.data[1]$_DFF_P_  (.CLK(gated_a), .D(d[1]), .QN(q[1]));
