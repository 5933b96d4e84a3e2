// Lane tile stand-in with 12 short chains: chain 4 is cut after its first
// flop, chain 7 captures smp_valid unmasked, and chain 9 is twice as long
module dfe_lane (dclk, rclk, drst_n, rrst_n, smp_data, smp_valid, dec_data, dec_valid,
    ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_mode, scan_en,
    scan_in, scan_out);
 input dclk;
 input rclk;
 input drst_n;
 input rrst_n;
 input [199:0] smp_data;
 input smp_valid;
 output [49:0] dec_data;
 output dec_valid;
 input ring_in_valid;
 input [31:0] ring_in_data;
 output ring_out_valid;
 output [31:0] ring_out_data;
 input scan_mode;
 input scan_en;
 input [11:0] scan_in;
 output [11:0] scan_out;

 wire low;

 TIELOx1_ASAP7_75t_R u_low (.L(low));
 assign dec_data = 50'b0;
 assign dec_valid = 1'b0;
 assign ring_out_valid = 1'b0;
 assign ring_out_data = 32'b0;

 wire chain0_flop0_qn;
 SDFHx1_ASAP7_75t_R chain0_flop0 (.QN(chain0_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(dclk));
 wire chain0_flop1_qn;
 SDFHx1_ASAP7_75t_L chain0_flop1 (.QN(chain0_flop1_qn), .D(low), .SE(scan_en), .SI(chain0_flop0_qn), .CLK(dclk));
 wire chain0_flop2_qn;
 SDFHx1_ASAP7_75t_R chain0_flop2 (.QN(chain0_flop2_qn), .D(low), .SE(scan_en), .SI(chain0_flop1_qn), .CLK(dclk));
 assign scan_out[0] = chain0_flop2_qn;

 wire chain1_flop0_qn;
 SDFHx1_ASAP7_75t_R chain1_flop0 (.QN(chain1_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[1]), .CLK(dclk));
 wire chain1_flop1_qn;
 SDFHx1_ASAP7_75t_L chain1_flop1 (.QN(chain1_flop1_qn), .D(low), .SE(scan_en), .SI(chain1_flop0_qn), .CLK(dclk));
 wire chain1_flop2_qn;
 SDFHx1_ASAP7_75t_R chain1_flop2 (.QN(chain1_flop2_qn), .D(low), .SE(scan_en), .SI(chain1_flop1_qn), .CLK(dclk));
 assign scan_out[1] = chain1_flop2_qn;

 wire chain2_flop0_qn;
 SDFHx1_ASAP7_75t_R chain2_flop0 (.QN(chain2_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[2]), .CLK(dclk));
 wire chain2_flop1_qn;
 SDFHx1_ASAP7_75t_L chain2_flop1 (.QN(chain2_flop1_qn), .D(low), .SE(scan_en), .SI(chain2_flop0_qn), .CLK(dclk));
 wire chain2_flop2_qn;
 SDFHx1_ASAP7_75t_R chain2_flop2 (.QN(chain2_flop2_qn), .D(low), .SE(scan_en), .SI(chain2_flop1_qn), .CLK(dclk));
 assign scan_out[2] = chain2_flop2_qn;

 wire chain3_flop0_qn;
 SDFHx1_ASAP7_75t_R chain3_flop0 (.QN(chain3_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[3]), .CLK(dclk));
 wire chain3_flop1_qn;
 SDFHx1_ASAP7_75t_L chain3_flop1 (.QN(chain3_flop1_qn), .D(low), .SE(scan_en), .SI(chain3_flop0_qn), .CLK(dclk));
 wire chain3_flop2_qn;
 SDFHx1_ASAP7_75t_R chain3_flop2 (.QN(chain3_flop2_qn), .D(low), .SE(scan_en), .SI(chain3_flop1_qn), .CLK(dclk));
 assign scan_out[3] = chain3_flop2_qn;

 wire chain4_flop0_qn;
 SDFHx1_ASAP7_75t_R chain4_flop0 (.QN(chain4_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[4]), .CLK(dclk));
 wire chain4_flop1_qn;
 SDFHx1_ASAP7_75t_L chain4_flop1 (.QN(chain4_flop1_qn), .D(low), .SE(scan_en), .SI(low), .CLK(dclk));
 wire chain4_flop2_qn;
 SDFHx1_ASAP7_75t_R chain4_flop2 (.QN(chain4_flop2_qn), .D(low), .SE(scan_en), .SI(chain4_flop1_qn), .CLK(dclk));
 assign scan_out[4] = chain4_flop2_qn;

 wire chain5_flop0_qn;
 SDFHx1_ASAP7_75t_R chain5_flop0 (.QN(chain5_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[5]), .CLK(dclk));
 wire chain5_flop1_qn;
 SDFHx1_ASAP7_75t_L chain5_flop1 (.QN(chain5_flop1_qn), .D(low), .SE(scan_en), .SI(chain5_flop0_qn), .CLK(dclk));
 wire chain5_flop2_qn;
 SDFHx1_ASAP7_75t_R chain5_flop2 (.QN(chain5_flop2_qn), .D(low), .SE(scan_en), .SI(chain5_flop1_qn), .CLK(dclk));
 assign scan_out[5] = chain5_flop2_qn;

 wire chain6_flop0_qn;
 SDFHx1_ASAP7_75t_R chain6_flop0 (.QN(chain6_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[6]), .CLK(dclk));
 wire chain6_flop1_qn;
 SDFHx1_ASAP7_75t_L chain6_flop1 (.QN(chain6_flop1_qn), .D(low), .SE(scan_en), .SI(chain6_flop0_qn), .CLK(dclk));
 wire chain6_flop2_qn;
 SDFHx1_ASAP7_75t_R chain6_flop2 (.QN(chain6_flop2_qn), .D(low), .SE(scan_en), .SI(chain6_flop1_qn), .CLK(dclk));
 assign scan_out[6] = chain6_flop2_qn;

 wire chain7_flop0_qn;
 SDFHx1_ASAP7_75t_R chain7_flop0 (.QN(chain7_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[7]), .CLK(dclk));
 wire chain7_flop1_qn;
 SDFHx1_ASAP7_75t_L chain7_flop1 (.QN(chain7_flop1_qn), .D(smp_valid), .SE(scan_en), .SI(chain7_flop0_qn), .CLK(dclk));
 wire chain7_flop2_qn;
 SDFHx1_ASAP7_75t_R chain7_flop2 (.QN(chain7_flop2_qn), .D(low), .SE(scan_en), .SI(chain7_flop1_qn), .CLK(dclk));
 assign scan_out[7] = chain7_flop2_qn;

 wire chain8_flop0_qn;
 SDFHx1_ASAP7_75t_R chain8_flop0 (.QN(chain8_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[8]), .CLK(dclk));
 wire chain8_flop1_qn;
 SDFHx1_ASAP7_75t_L chain8_flop1 (.QN(chain8_flop1_qn), .D(low), .SE(scan_en), .SI(chain8_flop0_qn), .CLK(dclk));
 wire chain8_flop2_qn;
 SDFHx1_ASAP7_75t_R chain8_flop2 (.QN(chain8_flop2_qn), .D(low), .SE(scan_en), .SI(chain8_flop1_qn), .CLK(dclk));
 assign scan_out[8] = chain8_flop2_qn;

 wire chain9_flop0_qn;
 SDFHx1_ASAP7_75t_R chain9_flop0 (.QN(chain9_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[9]), .CLK(dclk));
 wire chain9_flop1_qn;
 SDFHx1_ASAP7_75t_L chain9_flop1 (.QN(chain9_flop1_qn), .D(low), .SE(scan_en), .SI(chain9_flop0_qn), .CLK(dclk));
 wire chain9_flop2_qn;
 SDFHx1_ASAP7_75t_R chain9_flop2 (.QN(chain9_flop2_qn), .D(low), .SE(scan_en), .SI(chain9_flop1_qn), .CLK(dclk));
 wire chain9_flop3_qn;
 SDFHx1_ASAP7_75t_L chain9_flop3 (.QN(chain9_flop3_qn), .D(low), .SE(scan_en), .SI(chain9_flop2_qn), .CLK(dclk));
 wire chain9_flop4_qn;
 SDFHx1_ASAP7_75t_R chain9_flop4 (.QN(chain9_flop4_qn), .D(low), .SE(scan_en), .SI(chain9_flop3_qn), .CLK(dclk));
 wire chain9_flop5_qn;
 SDFHx1_ASAP7_75t_L chain9_flop5 (.QN(chain9_flop5_qn), .D(low), .SE(scan_en), .SI(chain9_flop4_qn), .CLK(dclk));
 assign scan_out[9] = chain9_flop5_qn;

 wire chain10_flop0_qn;
 SDFHx1_ASAP7_75t_R chain10_flop0 (.QN(chain10_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[10]), .CLK(dclk));
 wire chain10_flop1_qn;
 SDFHx1_ASAP7_75t_L chain10_flop1 (.QN(chain10_flop1_qn), .D(low), .SE(scan_en), .SI(chain10_flop0_qn), .CLK(dclk));
 wire chain10_flop2_qn;
 SDFHx1_ASAP7_75t_R chain10_flop2 (.QN(chain10_flop2_qn), .D(low), .SE(scan_en), .SI(chain10_flop1_qn), .CLK(dclk));
 assign scan_out[10] = chain10_flop2_qn;

 wire chain11_flop0_qn;
 SDFHx1_ASAP7_75t_R chain11_flop0 (.QN(chain11_flop0_qn), .D(low), .SE(scan_en), .SI(scan_in[11]), .CLK(dclk));
 wire chain11_flop1_qn;
 SDFHx1_ASAP7_75t_L chain11_flop1 (.QN(chain11_flop1_qn), .D(low), .SE(scan_en), .SI(chain11_flop0_qn), .CLK(dclk));
 wire chain11_flop2_qn;
 SDFHx1_ASAP7_75t_R chain11_flop2 (.QN(chain11_flop2_qn), .D(low), .SE(scan_en), .SI(chain11_flop1_qn), .CLK(dclk));
 assign scan_out[11] = chain11_flop2_qn;
endmodule
