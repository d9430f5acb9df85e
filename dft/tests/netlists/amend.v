// One-chain design with a cell on a shared net, an open output and a scan-in buffer
module amend (clk, scan_en, a, b, c, scan_in, scan_out, y);
 input clk;
 input scan_en;
 input a;
 input b;
 input c;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;

 wire shared;
 wire d0;
 wire d1;
 wire si0;
 wire q0;
 wire q1;

 BUFx2_ASAP7_75t_R \u_core.shared_driver  (.A(b),
    .Y(shared));
 AND3x1_ASAP7_75t_R \u_core.tied  (.A(a),
    .B(shared),
    .C(shared),
    .Y(d0));
 BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_R \u_core.r0$_DFF_P_  (.CLK(clk),
    .D(d0),
    .SE(scan_en),
    .SI(si0),
    .QN(q0));
 FAx1_ASAP7_75t_R \u_core.adder  (.A(q0),
    .B(b),
    .CI(c),
    .CON(d1),
    .SN());
 SDFHx1_ASAP7_75t_R \u_core.r1$_DFF_P_  (.CLK(clk),
    .D(d1),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 INVx1_ASAP7_75t_R \u_core.out  (.A(q1),
    .Y(y));

 assign scan_out[0] = q1;
endmodule
