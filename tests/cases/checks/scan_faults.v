// Three scan chains with two faults: chain 1 has a flop whose scan enable is
// tied low, so it takes its data input, and chain 2 is tied off at its end
module scan_faults (clk, d, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input d;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire gclk;
  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire c0;

  ICGx2_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(test_mode), .GCLK(gclk));

  SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  INVx1_ASAP7_75t_R chain0_invert (.A(a0), .Y(a1));
  SDFHx1_ASAP7_75t_SL chain0_second (.CLK(gclk), .D(d), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_L chain0_buffer (.A(a2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R chain1_second (.CLK(clk), .D(d), .SE(1'b0), .SI(b0), .QN(scan_out[1]));

  SDFHx1_ASAP7_75t_R chain2_first (.CLK(gclk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
  TIELOx1_ASAP7_75t_R chain2_tie (.L(scan_out[2]));
endmodule
