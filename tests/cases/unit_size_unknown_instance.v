/* Flop of an instance that no unit holds, refused by scripts/unit_size.py */
module nene_dau(clk, d, q, scan_out);
  input clk;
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
  DFFHQNx1_ASAP7_75t_L \u_csr.flag_q$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
    .D(d[0])
  );
  INVx1_ASAP7_75t_L _000001_ (
    .Y(n2),
    .A(n1)
  );
  ICGx2_ASAP7_75t_L clockgate$_1 (
    .GCLK(gclk),
    .CLK(clk),
    .ENA(n2),
    .SE(tie)
  );
  AND2x2_ASAP7_75t_L _000002_ (
    .Y(n5),
    .A(n2),
    .B(d[1])
  );
  DFFHQNx1_ASAP7_75t_L \u_mystery.w_last$_DFFE_PP_  (
    .QN(n3),
    .CLK(gclk),
    .D(n5)
  );
  DFFHQNx1_ASAP7_75t_L \hash_valid$_DFF_P_  (
    .QN(n4),
    .CLK(clk),
    .D(n3)
  );
  INVx1_ASAP7_75t_L _000003_ (
    .Y(q),
    .A(n4)
  );
  TIELOx1_ASAP7_75t_L _000004_ (
    .L(tie)
  );
  TIELOx1_ASAP7_75t_L _000005_ (
    .L(scan_out)
  );
endmodule
