// Seventeen scan chains of two stages, with the link into chain 5's second stage left open

module scan_open_link (core_clk, ring_clk, scan_enable, scan_in, scan_out);
  input core_clk;
  input ring_clk;
  input scan_enable;
  input [16:0] scan_in;
  output [16:0] scan_out;

  wire low;
  wire [16:0] link;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  SDFHx1_ASAP7_75t_R chain0_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[0]), .QN(link[0]));
  SDFHx1_ASAP7_75t_R chain0_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[1]), .QN(link[1]));
  SDFHx1_ASAP7_75t_R chain1_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[2]), .QN(link[2]));
  SDFHx1_ASAP7_75t_R chain2_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[3]), .QN(link[3]));
  SDFHx1_ASAP7_75t_R chain3_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[4]), .QN(link[4]));
  SDFHx1_ASAP7_75t_R chain4_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[5]), .QN(link[5]));
  SDFHx1_ASAP7_75t_R chain5_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[6]), .QN(link[6]));
  SDFHx1_ASAP7_75t_R chain6_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[7]), .QN(link[7]));
  SDFHx1_ASAP7_75t_R chain7_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R chain8_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[8]), .QN(link[8]));
  SDFHx1_ASAP7_75t_R chain8_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R chain9_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[9]), .QN(link[9]));
  SDFHx1_ASAP7_75t_R chain9_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R chain10_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[10]), .QN(link[10]));
  SDFHx1_ASAP7_75t_R chain10_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R chain11_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[11]), .QN(link[11]));
  SDFHx1_ASAP7_75t_R chain11_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R chain12_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[12]), .QN(link[12]));
  SDFHx1_ASAP7_75t_R chain12_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R chain13_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[13]), .QN(link[13]));
  SDFHx1_ASAP7_75t_R chain13_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R chain14_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[14]), .QN(link[14]));
  SDFHx1_ASAP7_75t_R chain14_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R chain15_stage0 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(scan_in[15]), .QN(link[15]));
  SDFHx1_ASAP7_75t_R chain15_stage1 (.CLK(core_clk), .D(low), .SE(scan_enable), .SI(link[15]), .QN(scan_out[15]));
  SDFHx1_ASAP7_75t_R chain16_stage0 (.CLK(ring_clk), .D(low), .SE(scan_enable), .SI(scan_in[16]), .QN(link[16]));
  SDFHx1_ASAP7_75t_R chain16_stage1 (.CLK(ring_clk), .D(low), .SE(scan_enable), .SI(link[16]), .QN(scan_out[16]));
endmodule
