// Four of ten flops behind a clock gate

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
  wire gated_b_leaf;

  // Root buffer of the tree
  BUFx4_ASAP7_75t_R \clock_root  (.A(clk), .Y(clk_root));

  // Gate A drives four flops directly
  ICGx4_ASAP7_75t_R \u_stage_a.u_gate.u_cell  (.CLK(clk_root), .ENA(enable[0]), .SE(scan_en), .GCLK(gated_a));
  DFFHQNx1_ASAP7_75t_R \u_stage_a.data[0]$_DFF_P_  (.CLK(gated_a), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_stage_a.data[1]$_DFF_P_  (.CLK(gated_a), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \u_stage_a.data[2]$_DFF_P_  (.CLK(gated_a), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \u_stage_a.data[3]$_DFF_P_  (.CLK(gated_a), .D(d[3]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R \u_stage_a.data[4]$_DFF_P_  (.CLK(clk), .D(d[4]), .SI(q[3]), .SE(scan_en), .QN(q[4]));

  // Gate B was lost, so its four flops run on the root clock
  BUFx2_ASAP7_75t_R \clock_leaf_b  (.A(clk_root), .Y(gated_b_leaf));
  DFFHQNx1_ASAP7_75t_R \u_stage_b.data[0]$_DFF_P_  (.CLK(gated_b_leaf), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_SL \u_stage_b.data[1]$_DFF_P_  (.CLK(gated_b_leaf), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R \u_stage_b.data[2]$_DFF_P_  (.CLK(gated_b_leaf), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R \u_stage_b.data[3]$_DFF_P_  (.CLK(gated_b_leaf), .D(d[8]), .QN(q[8]));

  // The synchronizer stays on the free-running clock
  DFFHQNx1_ASAP7_75t_R \u_sync.first_stage$_DFF_P_  (.CLK(clk_root), .D(sync_in), .QN(sync_out));
endmodule
