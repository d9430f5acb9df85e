// One-chain design whose logic is mostly seen only through an SRAM
module shadow (clk, scan_en, d, scan_in, scan_out, q);
 input clk;
 input scan_en;
 input [3:0] d;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output [1:0] q;

 wire clk_root;
 wire w0;
 wire w1;
 wire r0;
 wire r1;
 wire x;
 wire s;
 wire [61:0] read_unused;

 BUFx2_ASAP7_75t_R clkbuf_root (.A(clk),
    .Y(clk_root));
 AND2x2_ASAP7_75t_R \u_buf.w0  (.A(d[0]),
    .B(d[1]),
    .Y(w0));
 OR2x2_ASAP7_75t_R \u_buf.w1  (.A(d[2]),
    .B(d[3]),
    .Y(w1));
 AND2x2_ASAP7_75t_R \u_buf.w2  (.A(w0),
    .B(w1),
    .Y(w2));
 fakeregfile_128x64 \u_buf.u_sram  (.rdata_out({read_unused,
    r1,
    r0}),
    .wdata_in({61'b0,
    w2,
    w1,
    w0}),
    .raddr_in(7'b0000000),
    .waddr_in(7'b0000000),
    .wmask_in(64'hffffffffffffffff),
    .wen_in(d[0]),
    .ren_in(1'b1),
    .wclk(clk_root),
    .rclk(clk_root));
 XOR2x2_ASAP7_75t_R \u_buf.x  (.A(r0),
    .B(r1),
    .Y(x));
 BUFx2_ASAP7_75t_R \u_buf.q0_buffer  (.A(x),
    .Y(q[0]));
 SDFHx1_ASAP7_75t_R \u_buf.s$_DFF_P_  (.CLK(clk_root),
    .D(d[3]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(s));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(s),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R \u_buf.a  (.A(s),
    .B(d[2]),
    .Y(q[1]));
endmodule
