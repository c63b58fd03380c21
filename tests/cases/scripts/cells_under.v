// -----------------------------------------------------------------------------
// cells_under.v   Netlist with one SLVT cell in eight
// -----------------------------------------------------------------------------

module fkns_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;

  DFFHQNx1_ASAP7_75t_R \u_gain.held_q$_DFF_P_  (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_SL u_gain._12_ (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_gain._13_ (.A(n2), .Y(n3));
  NAND2xp5_ASAP7_75t_L u_fft._7_ (.A(n3), .B(d), .Y(q));
  INVx2_ASAP7_75t_R u_fft._8_ (.A(d), .Y());
  AND2x2_ASAP7_75t_L \u_sequencer.count[3]  (.A(d), .B(n1), .Y());
  TIEHIx1_ASAP7_75t_R tie_high (.H());
  BUFx4_ASAP7_75t_R load_slew12 (.A(n3), .Y());
  fakeram_256x128 \u_buffers.g_macro[0].u_sram.u_macro  (.clk(clk));
  TAPCELL_ASAP7_75t_SL TAP_0 ();
  FILLERxp5_ASAP7_75t_SL FILLER_0_1 ();
  DECAPx2_ASAP7_75t_SL DECAP_0_2 ();
endmodule
