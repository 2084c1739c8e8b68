module relayout_slice (clk,
    scan_en,
    stat_ptr_err,
    scan_out);
 input clk;
 input scan_en;
 output stat_ptr_err;
 output [0:0] scan_out;

 wire \u_meta_enc/_081_ ;
 wire \u_meta_enc/_082_ ;
 wire \u_meta_enc/_002_ ;
 wire net8;
 wire meta_taken;
 wire \u_dst_buf/_0663_ ;
 wire spare_r0c0_low;
 wire scan_0_1;
 wire \u_fmask_dec/_0001_ ;
 wire \u_tile_ctl/_0012_ ;
 wire reset_n;
 wire scan_out_buffered_0;

 SDFHx1_ASAP7_75t_L \u_meta_enc/beat_data[24]$_DFFE_PP_  (.CLK(clk),
    .QN(\u_meta_enc/_081_ ),
    .D(\u_meta_enc/_081_ ),
    .SE(scan_en),
    .SI(\u_meta_enc/_082_ ));
 SDFHx1_ASAP7_75t_L \u_meta_enc/beat_data[25]$_DFFE_PP_  (.CLK(clk),
    .QN(\u_meta_enc/_082_ ),
    .D(\u_meta_enc/_082_ ),
    .SE(scan_en),
    .SI(\u_meta_enc/_002_ ));
 SDFHx1_ASAP7_75t_L \u_meta_enc/beat_data[26]$_DFFE_PP_  (.CLK(clk),
    .QN(\u_meta_enc/_002_ ),
    .D(\u_meta_enc/_002_ ),
    .SE(scan_en),
    .SI(scan_0_1));
 TIELOx1_ASAP7_75t_L \u_meta_enc/_842__9  (.L(net8));
 AND2x2_ASAP7_75t_R \u_dst_buf/_1367_  (.A(meta_taken),
    .B(net8),
    .Y(\u_dst_buf/_0663_ ));
 SDFHx1_ASAP7_75t_L \u_fmask_dec/ptr_range_err$_SDFF_PN0_  (.CLK(clk),
    .QN(\u_fmask_dec/_0001_ ),
    .D(\u_fmask_dec/_0001_ ),
    .SE(scan_en),
    .SI(\u_meta_enc/_081_ ));
 SDFHx1_ASAP7_75t_L \u_tile_ctl/clear$_SDFF_PN0_  (.CLK(clk),
    .QN(\u_tile_ctl/_0012_ ),
    .D(\u_tile_ctl/_0012_ ),
    .SE(scan_en),
    .SI(\u_fmask_dec/_0001_ ));
 INVx11_ASAP7_75t_L _03_ (.A(\u_tile_ctl/_0012_ ),
    .Y(reset_n));
 TIELOx1_ASAP7_75t_R \u_tie_low/u_tie  (.L(stat_ptr_err));
 TIELOx1_ASAP7_75t_R spare_r0c0_tielo (.L(spare_r0c0_low));
 AND2x2_ASAP7_75t_R spare_r0c0_and2x2_4 (.A(spare_r0c0_low),
    .B(spare_r0c0_low));
 AO22x1_ASAP7_75t_R spare_r0c0_ao22x1_9 (.A1(spare_r0c0_low),
    .A2(spare_r0c0_low),
    .B1(spare_r0c0_low),
    .B2(spare_r0c0_low));
 NAND2x1_ASAP7_75t_R spare_r0c0_nand2x1_0 (.A(spare_r0c0_low),
    .B(spare_r0c0_low));
 NAND2x1_ASAP7_75t_R spare_r0c0_nand2x1_10 (.A(spare_r0c0_low),
    .B(spare_r0c0_low));
 INVx4_ASAP7_75t_R spare_r0c0_invx4_7 (.A(spare_r0c0_low));
 AND2x2_ASAP7_75t_R spare_r0c0_and2x2_14 (.A(spare_r0c0_low),
    .B(spare_r0c0_low));
 XOR2x1_ASAP7_75t_R spare_r0c0_xor2x1_6 (.A(spare_r0c0_low),
    .B(spare_r0c0_low));
 SDFHx1_ASAP7_75t_L spare_r0c0_flop0 (.CLK(clk),
    .QN(scan_0_1),
    .D(spare_r0c0_low),
    .SE(scan_en),
    .SI(\u_tile_ctl/_0012_ ));
 BUFx2_ASAP7_75t_L output1 (.A(scan_0_1),
    .Y(scan_out_buffered_0));
 assign scan_out[0] = scan_out_buffered_0;
endmodule
