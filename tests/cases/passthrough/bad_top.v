// four bits of the pass-through bus: bit 0 is clean, bit 1 has a third stage, bit 2 a synchronous reset, bit 3 a gated clock
module ila_top (clk, rst_n, pt_in_data, pt_out_data);
  input clk;
  input rst_n;
  input [3:0] pt_in_data;
  output [3:0] pt_out_data;
  wire [3:0] west;
  wire [3:0] east;
  wire third;
  wire cleared;
  wire gated_clk;

  DFFHQNx1_ASAP7_75t_R west0 (.CLK(clk), .D(pt_in_data[0]), .QN(west[0]));
  DFFHQNx1_ASAP7_75t_R east0 (.CLK(clk), .D(west[0]), .QN(east[0]));
  BUFx2_ASAP7_75t_R out0 (.A(east[0]), .Y(pt_out_data[0]));

  DFFHQNx1_ASAP7_75t_R west1 (.CLK(clk), .D(pt_in_data[1]), .QN(west[1]));
  DFFHQNx1_ASAP7_75t_R middle1 (.CLK(clk), .D(west[1]), .QN(third));
  DFFHQNx1_ASAP7_75t_R east1 (.CLK(clk), .D(third), .QN(east[1]));
  INVx1_ASAP7_75t_R out1 (.A(east[1]), .Y(pt_out_data[1]));

  DFFHQNx1_ASAP7_75t_R west2 (.CLK(clk), .D(pt_in_data[2]), .QN(west[2]));
  AND2x2_ASAP7_75t_R clear2 (.A(west[2]), .B(rst_n), .Y(cleared));
  DFFHQNx1_ASAP7_75t_R east2 (.CLK(clk), .D(cleared), .QN(pt_out_data[2]));

  ICGx1_ASAP7_75t_R gate3 (.CLK(clk), .ENA(rst_n), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R west3 (.CLK(gated_clk), .D(pt_in_data[3]), .QN(west[3]));
  DFFHQNx1_ASAP7_75t_R east3 (.CLK(clk), .D(west[3]), .QN(pt_out_data[3]));
endmodule
