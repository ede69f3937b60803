/* Netlist of the small layouts spare_map_*.def for scripts/spare_map.py */
module nene_dau (clk,
    scan_en,
    scan_in,
    d,
    q,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] d;
 output q;
 output scan_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire gclk;
 wire tie;
 wire net1;
 wire net2;
 wire clknet;
 wire spare_01_low;
 wire spare_01_high;
 wire spare_02_low;
 wire spare_02_high;
 wire spare_q1;
 wire spare_q2;
 wire spare_q3;
 wire spare_q4;

 SDFHx1_ASAP7_75t_L \u_csr.flag_q$_DFF_P_  (.QN(n1),
    .CLK(clknet),
    .D(d[0]),
    .SE(scan_en),
    .SI(scan_in));
 INVx2_ASAP7_75t_L _000001_ (.Y(n2),
    .A(n1));
 ICGx2_ASAP7_75t_L clockgate$_1 (.GCLK(gclk),
    .CLK(clknet),
    .ENA(n2),
    .SE(tie));
 AND2x2_ASAP7_75t_L _000002_ (.Y(n5),
    .A(n2),
    .B(net1));
 SDFHx1_ASAP7_75t_L \u_writeback.w_last$_DFFE_PP_  (.QN(n3),
    .CLK(gclk),
    .D(net2),
    .SE(scan_en),
    .SI(n1));
 SDFHx1_ASAP7_75t_L \hash_valid$_DFF_P_  (.QN(n4),
    .CLK(clknet),
    .D(n3),
    .SE(scan_en),
    .SI(n3));
 INVx1_ASAP7_75t_L _000003_ (.Y(q),
    .A(n4));
 TIELOx1_ASAP7_75t_L clockgate$_1_7 (.L(tie));
 BUFx2_ASAP7_75t_L input1 (.A(d[1]),
    .Y(net1));
 HB1xp67_ASAP7_75t_L hold2 (.A(n5),
    .Y(net2));
 BUFx24_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet));
 SDFHx1_ASAP7_75t_L spare_01_flop0 (.QN(spare_q1),
    .CLK(clknet),
    .D(spare_01_low),
    .SE(scan_en),
    .SI(n4));
 SDFHx1_ASAP7_75t_L spare_01_flop1 (.QN(spare_q2),
    .CLK(clknet),
    .D(spare_01_low),
    .SE(scan_en),
    .SI(spare_q1));
 INVx1_ASAP7_75t_L spare_01_inv0 (.A(spare_01_low));
 INVx1_ASAP7_75t_L spare_01_inv1 (.A(spare_01_low));
 INVx1_ASAP7_75t_L spare_01_inv2 (.A(spare_01_low));
 NAND2x1_ASAP7_75t_L spare_01_nand0 (.A(spare_01_high),
    .B(spare_01_high));
 NAND2x1_ASAP7_75t_L spare_01_nand1 (.A(spare_01_high),
    .B(spare_01_high));
 NAND2x1_ASAP7_75t_L spare_01_nand2 (.A(spare_01_high),
    .B(spare_01_high));
 NOR2x1_ASAP7_75t_L spare_01_nor0 (.A(spare_01_low),
    .B(spare_01_low));
 NOR2x1_ASAP7_75t_L spare_01_nor1 (.A(spare_01_low),
    .B(spare_01_low));
 NOR2x1_ASAP7_75t_L spare_01_nor2 (.A(spare_01_low),
    .B(spare_01_low));
 AOI22x1_ASAP7_75t_L spare_01_aoi0 (.A1(spare_01_low),
    .A2(spare_01_low),
    .B1(spare_01_low),
    .B2(spare_01_low));
 AOI22x1_ASAP7_75t_L spare_01_aoi1 (.A1(spare_01_low),
    .A2(spare_01_low),
    .B1(spare_01_low),
    .B2(spare_01_low));
 OAI22x1_ASAP7_75t_L spare_01_oai0 (.A1(spare_01_high),
    .A2(spare_01_high),
    .B1(spare_01_high),
    .B2(spare_01_high));
 OAI22x1_ASAP7_75t_L spare_01_oai1 (.A1(spare_01_high),
    .A2(spare_01_high),
    .B1(spare_01_high),
    .B2(spare_01_high));
 XOR2x1_ASAP7_75t_L spare_01_xor0 (.A(spare_01_low),
    .B(spare_01_low));
 BUFx2_ASAP7_75t_L spare_01_buf0 (.A(spare_01_low));
 BUFx4_ASAP7_75t_L spare_01_buf1 (.A(spare_01_low));
 HB1xp67_ASAP7_75t_L spare_01_hold0 (.A(spare_01_low));
 HB1xp67_ASAP7_75t_L spare_01_hold1 (.A(spare_01_low));
 TIEHIx1_ASAP7_75t_L spare_01_tiehi0 (.H(spare_01_high));
 TIELOx1_ASAP7_75t_L spare_01_tielo0 (.L(spare_01_low));
 SDFHx1_ASAP7_75t_L spare_02_flop0 (.QN(spare_q3),
    .CLK(clknet),
    .D(spare_02_low),
    .SE(scan_en),
    .SI(spare_q2));
 SDFHx1_ASAP7_75t_L spare_02_flop1 (.QN(spare_q4),
    .CLK(clknet),
    .D(spare_02_low),
    .SE(scan_en),
    .SI(spare_q3));
 INVx1_ASAP7_75t_L spare_02_inv0 (.A(spare_02_low));
 INVx1_ASAP7_75t_L spare_02_inv1 (.A(spare_02_low));
 INVx1_ASAP7_75t_L spare_02_inv2 (.A(spare_02_low));
 NAND2x1_ASAP7_75t_L spare_02_nand0 (.A(spare_02_high),
    .B(spare_02_high));
 NAND2x1_ASAP7_75t_L spare_02_nand1 (.A(spare_02_high),
    .B(spare_02_high));
 NAND2x1_ASAP7_75t_L spare_02_nand2 (.A(spare_02_high),
    .B(spare_02_high));
 NOR2x1_ASAP7_75t_L spare_02_nor0 (.A(spare_02_low),
    .B(spare_02_low));
 NOR2x1_ASAP7_75t_L spare_02_nor1 (.A(spare_02_low),
    .B(spare_02_low));
 NOR2x1_ASAP7_75t_L spare_02_nor2 (.A(spare_02_low),
    .B(spare_02_low));
 AOI22x1_ASAP7_75t_L spare_02_aoi0 (.A1(spare_02_low),
    .A2(spare_02_low),
    .B1(spare_02_low),
    .B2(spare_02_low));
 AOI22x1_ASAP7_75t_L spare_02_aoi1 (.A1(spare_02_low),
    .A2(spare_02_low),
    .B1(spare_02_low),
    .B2(spare_02_low));
 OAI22x1_ASAP7_75t_L spare_02_oai0 (.A1(spare_02_high),
    .A2(spare_02_high),
    .B1(spare_02_high),
    .B2(spare_02_high));
 OAI22x1_ASAP7_75t_L spare_02_oai1 (.A1(spare_02_high),
    .A2(spare_02_high),
    .B1(spare_02_high),
    .B2(spare_02_high));
 XOR2x1_ASAP7_75t_L spare_02_xor0 (.A(spare_02_low),
    .B(spare_02_low));
 BUFx2_ASAP7_75t_L spare_02_buf0 (.A(spare_02_low));
 BUFx4_ASAP7_75t_L spare_02_buf1 (.A(spare_02_low));
 HB1xp67_ASAP7_75t_L spare_02_hold0 (.A(spare_02_low));
 HB1xp67_ASAP7_75t_L spare_02_hold1 (.A(spare_02_low));
 TIEHIx1_ASAP7_75t_L spare_02_tiehi0 (.H(spare_02_high));
 TIELOx1_ASAP7_75t_L spare_02_tielo0 (.L(spare_02_low));
 TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_1 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_2 ();
 FILLER_ASAP7_75t_L FILLER_0_3 ();
 assign scan_out = spare_q4;
endmodule
