/* Netlist of the small layout vt_share.def for scripts/vt_share.py */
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
 AND2x2_ASAP7_75t_SL _000002_ (.Y(n5),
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
 BUFx2_ASAP7_75t_SL input1 (.A(d[1]),
    .Y(net1));
 HB1xp67_ASAP7_75t_SL hold2 (.A(n5),
    .Y(net2));
 BUFx24_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet));
 TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_1 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_2 ();
 FILLER_ASAP7_75t_L FILLER_0_3 ();
 assign scan_out = n4;
endmodule
