// chains 0 and 3 are clean, chain 1 has a flop with SE tied low, chain 2 a clock gate that is shut in shift
module ila_engine (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [3:0] stage1;
  wire [3:0] stage2;
  wire [3:0] buffered;
  wire gated_clk;

  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(stage1[0]));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(stage1[0]), .QN(stage2[0]));
  SDFHx2_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(stage2[0]), .QN(buffered[0]));
  BUFx2_ASAP7_75t_R chain0_out (.A(buffered[0]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(stage1[1]));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(stage1[1]), .QN(stage2[1]));
  SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(stage2[1]), .QN(scan_out[1]));

  ICGx1_ASAP7_75t_R chain2_gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(stage1[2]));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(stage1[2]), .QN(stage2[2]));
  SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(stage2[2]), .QN(scan_out[2]));

  SDFHx1_ASAP7_75t_SL chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(stage1[3]));
  INVx1_ASAP7_75t_R chain3_invert (.A(stage1[3]), .Y(stage2[3]));
  SDFHx1_ASAP7_75t_SL chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(stage2[3]), .QN(scan_out[3]));
endmodule
