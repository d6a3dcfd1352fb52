module scan_case (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire link0;
 wire link1;
 wire link2;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
 SDFHx1_ASAP7_75t_L first (.CLK(clk_leaf), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(link0));
 SDFHx1_ASAP7_75t_L second (.CLK(clk_leaf), .D(1'b0), .SE(scan_en), .SI(link0), .QN(link1));
 INVx1_ASAP7_75t_R out_inverter (.A(link1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L third (.CLK(clk_leaf), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(link2));
 BUFx2_ASAP7_75t_R out_buffer (.A(link2), .Y(scan_out[1]));
endmodule
