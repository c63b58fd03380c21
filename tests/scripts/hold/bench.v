// -----------------------------------------------------------------------------
// bench.v   Netlist with one hold buffer of each class
// -----------------------------------------------------------------------------

// Clock tree: clk > clknet_0 > clknet_1_0 > clknet_leaf_0 (r0, r1)
//                                         > clknet_leaf_1 (r2, SRAM)
//                            > clknet_1_1 > clknet_leaf_2 (r3, gate) > gclk (r4, r5)

module hold_bench (clk,
    scan_en,
    scan_in,
    d_in,
    q_out);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] d_in;
 output q_out;

 wire clknet_0;
 wire clknet_1_0;
 wire clknet_1_1;
 wire clknet_leaf_0;
 wire clknet_leaf_1;
 wire clknet_leaf_2;
 wire gclk;
 wire [5:0] q;
 wire [10:1] held;
 wire \u_logic.and_y ;
 wire inv_y;
 wire or_y;
 wire q_wire;

 // clock tree
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clknet_0));
 BUFx4_ASAP7_75t_R clkbuf_1_0 (.A(clknet_0),
    .Y(clknet_1_0));
 BUFx4_ASAP7_75t_R clkbuf_1_1 (.A(clknet_0),
    .Y(clknet_1_1));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0 (.A(clknet_1_0),
    .Y(clknet_leaf_0));
 BUFx4_ASAP7_75t_R clkbuf_leaf_1 (.A(clknet_1_0),
    .Y(clknet_leaf_1));
 BUFx4_ASAP7_75t_R clkbuf_leaf_2 (.A(clknet_1_1),
    .Y(clknet_leaf_2));
 ICGx1_ASAP7_75t_R u_gate (.ENA(d_in[1]),
    .SE(scan_en),
    .CLK(clknet_leaf_2),
    .GCLK(gclk));

 // flops
 SDFHx1_ASAP7_75t_R r0 (.CLK(clknet_leaf_0),
    .D(held[1]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q[0]));
 SDFHx1_ASAP7_75t_R \r1[0]$_DFF_P_  (.CLK(clknet_leaf_0),
    .D(q[0]),
    .SE(scan_en),
    .SI(held[2]),
    .QN(q[1]));
 SDFHx1_ASAP7_75t_R r2 (.CLK(clknet_leaf_1),
    .D(q[1]),
    .SE(scan_en),
    .SI(held[4]),
    .QN(q[2]));
 SDFHx1_ASAP7_75t_R r3 (.CLK(clknet_leaf_2),
    .D(held[5]),
    .SE(scan_en),
    .SI(q[2]),
    .QN(q[3]));
 SDFHx1_ASAP7_75t_R r4 (.CLK(gclk),
    .D(q[3]),
    .SE(scan_en),
    .SI(held[6]),
    .QN(q[4]));
 SDFHx1_ASAP7_75t_R r5 (.CLK(gclk),
    .D(held[7]),
    .SE(scan_en),
    .SI(q[4]),
    .QN(q[5]));

 // logic
 AND2x2_ASAP7_75t_R \u_logic.and  (.A(held[6]),
    .B(d_in[1]),
    .Y(\u_logic.and_y ));
 INVx1_ASAP7_75t_R u_inv (.A(q[0]),
    .Y(inv_y));
 OR2x2_ASAP7_75t_R u_or (.A(held[10]),
    .B(d_in[1]),
    .Y(or_y));
 BUFx2_ASAP7_75t_R wire1 (.A(held[9]),
    .Y(q_wire));
 BUFx2_ASAP7_75t_R output1 (.A(q_wire),
    .Y(q_out));

 fakeram_256x128 u_sram (.clk(clknet_leaf_1),
    .ce_in(scan_en),
    .we_in(or_y),
    .addr_in({6'b000000,
    q[1],
    held[8]}));

 // hold buffers
 HB1xp67_ASAP7_75t_R hold1 (.A(d_in[0]),
    .Y(held[1]));
 HB2xp67_ASAP7_75t_R hold2 (.A(q[0]),
    .Y(held[2]));
 HB1xp67_ASAP7_75t_R hold3 (.A(q[1]),
    .Y(held[3]));
 HB1xp67_ASAP7_75t_R hold4 (.A(held[3]),
    .Y(held[4]));
 HB2xp67_ASAP7_75t_R hold5 (.A(q[2]),
    .Y(held[5]));
 HB1xp67_ASAP7_75t_R hold6 (.A(q[3]),
    .Y(held[6]));
 HB1xp67_ASAP7_75t_R hold7 (.A(\u_logic.and_y ),
    .Y(held[7]));
 HB1xp67_ASAP7_75t_R hold8 (.A(q[4]),
    .Y(held[8]));
 HB1xp67_ASAP7_75t_R hold9 (.A(q[5]),
    .Y(held[9]));
 HB1xp67_ASAP7_75t_R hold10 (.A(inv_y),
    .Y(held[10]));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
