/* Netlist of the small layout unit_size_spares_out.def for scripts/unit_size.py */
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
 wire clknet_spare;
 wire spare_q;
 wire spare_y;
 wire spare_01_low;
 wire spare_01_high;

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
 BUFx4_ASAP7_75t_L clkbuf_1_clk (.A(clknet),
    .Y(clknet_spare));
 SDFHx1_ASAP7_75t_L spare_01_flop0 (.QN(spare_q),
    .CLK(clknet_spare),
    .D(spare_01_low),
    .SE(scan_en),
    .SI(n4));
 INVx1_ASAP7_75t_L spare_01_inv0 (.Y(spare_y),
    .A(spare_01_low));
 TIEHIx1_ASAP7_75t_L spare_01_tiehi0 (.H(spare_01_high));
 TIELOx1_ASAP7_75t_L spare_01_tielo0 (.L(spare_01_low));
 HB1xp67_ASAP7_75t_L output9 (.A(spare_q),
    .Y(scan_out));
 TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_1 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_2 ();
 FILLER_ASAP7_75t_L FILLER_0_3 ();
endmodule
