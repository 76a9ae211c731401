// a clock that reaches one register through nine buffers more than the others, and the macro on the clock
// port, ahead of the registers' mean
module embrasure_rf (clk, d, scan_en, q);
  input clk;
  input d;
  input scan_en;
  output q;
  wire late_1, late_2, late_3, late_4, late_5, late_6, late_7, late_8, late_9;
  wire gated, early_q, late_q;

  BUFx2_ASAP7_75t_L u_delay_1 (.A(clk), .Y(late_1));
  BUFx2_ASAP7_75t_L u_delay_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_L u_delay_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_L u_delay_4 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_L u_delay_5 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_L u_delay_6 (.A(late_5), .Y(late_6));
  BUFx2_ASAP7_75t_L u_delay_7 (.A(late_6), .Y(late_7));
  BUFx2_ASAP7_75t_L u_delay_8 (.A(late_7), .Y(late_8));
  BUFx2_ASAP7_75t_L u_delay_9 (.A(late_8), .Y(late_9));

  SDFHx1_ASAP7_75t_L u_early (.CLK(clk), .D(d), .SE(scan_en), .SI(d), .QN(early_q));
  SDFHx1_ASAP7_75t_L u_late (.CLK(late_9), .D(early_q), .SE(scan_en), .SI(early_q), .QN(late_q));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gated));
  SDFHx1_ASAP7_75t_L u_gated (.CLK(gated), .D(late_q), .SE(scan_en), .SI(late_q), .QN(q));
  fakeram_256x128 u_macro (.clk(clk), .ce_in(d), .we_in(d));
endmodule
