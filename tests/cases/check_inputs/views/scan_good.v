// Two scan chains: chain 0 of three flops on clk behind a clock gate, with an inverter in one link, and chain 1 of
// two flops on ring_clk

module scan_case (clk, ring_clk, scan_en, enable, d, scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input enable;
  input [4:0] d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire clk_buffered;
  wire q0;
  wire q1;
  wire q1_inverted;
  wire q2;
  wire q3;
  wire q4;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx4_ASAP7_75t_R clock_gate (.CLK(clk_buffered), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \core.flop[0] (.CLK(gated_clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R \core.flop[1] (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R link_inverter (.A(q1), .Y(q1_inverted));
  SDFHx1_ASAP7_75t_R \core.flop[2] (.CLK(clk_buffered), .D(d[2]), .SE(scan_en), .SI(q1_inverted), .QN(q2));
  BUFx2_ASAP7_75t_R out_buffer (.A(q2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R \ring.flop[0] (.CLK(ring_clk), .D(d[3]), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R \ring.flop[1] (.CLK(ring_clk), .D(d[4]), .SE(scan_en), .SI(q3), .QN(scan_out[1]));
endmodule
