// Two-chain scan design with a clock gate, a consensus term, a tied pin and a dangling cell
module pair (clk, rst_n, scan_en, a, b, c, scan_in, scan_out, y, z);
 input clk;
 input rst_n;
 input scan_en;
 input a;
 input b;
 input c;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output y;
 output z;

 wire clk_root;
 wire clk_gated;
 wire a_n;
 wire t_ab;
 wire t_ac;
 wire t_bc;
 wire f;
 wire q0;
 wire q1;
 wire q2;
 wire hold_n;
 wire si1_n;
 wire d1;
 wire d2;
 wire d3;
 wire zero;
 wire dangling;
 wire q3;
 wire q4;
 wire q5;
 wire d4;
 wire d5;
 wire d6;

 BUFx2_ASAP7_75t_R clkbuf_root (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L \u_core.u_gate  (.CLK(clk_root),
    .ENA(hold_n),
    .SE(scan_en),
    .GCLK(clk_gated));

 INVx1_ASAP7_75t_R \u_core.inv_a  (.A(a),
    .Y(a_n));
 AND2x2_ASAP7_75t_R \u_core.and_ab  (.A(a),
    .B(b),
    .Y(t_ab));
 AND2x2_ASAP7_75t_R \u_core.and_ac  (.A(a_n),
    .B(c),
    .Y(t_ac));
 AND2x2_ASAP7_75t_R \u_core.and_bc  (.A(b),
    .B(c),
    .Y(t_bc));
 OR3x1_ASAP7_75t_R \u_core.or_f  (.A(t_ab),
    .B(t_ac),
    .C(t_bc),
    .Y(f));

 SDFHx1_ASAP7_75t_R \u_core.r0$_DFF_P_  (.CLK(clk_root),
    .D(f),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_R \u_core.r1$_DFF_P_  (.CLK(clk_gated),
    .D(d1),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 SDFHx1_ASAP7_75t_R \u_core.r4$_DFF_P_  (.CLK(clk_gated),
    .D(d4),
    .SE(scan_en),
    .SI(q1),
    .QN(q4));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(q4),
    .Y(scan_out[0]));

 INVx1_ASAP7_75t_R scan_in_1_inverter (.A(scan_in[1]),
    .Y(si1_n));
 SDFHx1_ASAP7_75t_R \u_ctl.r2$_DFF_P_  (.CLK(clk_gated),
    .D(d2),
    .SE(scan_en),
    .SI(si1_n),
    .QN(q2));
 SDFHx1_ASAP7_75t_R \u_ctl.r3$_DFF_P_  (.CLK(clk_root),
    .D(d3),
    .SE(scan_en),
    .SI(q2),
    .QN(q3));
 SDFHx1_ASAP7_75t_R \u_ctl.r5$_DFF_P_  (.CLK(clk_root),
    .D(d5),
    .SE(scan_en),
    .SI(q3),
    .QN(q5));
 SDFHx1_ASAP7_75t_R \u_ctl.r6$_DFF_P_  (.CLK(clk_root),
    .D(d6),
    .SE(scan_en),
    .SI(q5),
    .QN(hold_n));

 XOR2x2_ASAP7_75t_R \u_core.x1  (.A(q0),
    .B(q2),
    .Y(d1));
 NAND2xp5_ASAP7_75t_R \u_ctl.a2  (.A(rst_n),
    .B(q1),
    .Y(d2));
 TIELOx1_ASAP7_75t_R \u_ctl.tie  (.L(zero));
 OR2x2_ASAP7_75t_R \u_ctl.o3  (.A(zero),
    .B(c),
    .Y(d3));
 NAND2xp5_ASAP7_75t_R \u_core.n4  (.A(q1),
    .B(a),
    .Y(d4));
 XNOR2x2_ASAP7_75t_R \u_ctl.x5  (.A(q3),
    .B(c),
    .Y(d5));
 NAND2xp5_ASAP7_75t_R \u_ctl.a6  (.A(q5),
    .B(rst_n),
    .Y(d6));
 BUFx2_ASAP7_75t_R output_y (.A(q1),
    .Y(y));
 AND2x2_ASAP7_75t_R \u_ctl.a4  (.A(q2),
    .B(b),
    .Y(z));
 INVx1_ASAP7_75t_R dangling_inverter (.A(a),
    .Y(dangling));

 assign scan_out[1] = hold_n;
endmodule
