module small (clk,
    d_in,
    scan_in,
    q_out);
 input clk;
 input d_in;
 input scan_in;
 output q_out;

 wire d_floating;
 wire d_0;
 wire d_1;
 wire q_a;
 wire q_b;
 wire q_c;
 wire q_d;
 wire si_b;
 wire si_c0;
 wire si_c;
 wire si_d;
 wire address_0;
 wire gate_a;
 wire logic_0;
 wire \scan_en_buffered ;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in),
    .Y(\scan_en_buffered ));
 HB1xp67_ASAP7_75t_L hold1 (.A(d_floating),
    .Y(d_0));
 HB2xp67_ASAP7_75t_L hold2 (.A(d_0),
    .Y(d_1));
 SDFHx1_ASAP7_75t_L \flop_a$_DFF_P_  (.CLK(clk),
    .D(d_1),
    .QN(q_a),
    .SE(\scan_en_buffered ),
    .SI(logic_0));
 HB1xp67_ASAP7_75t_L hold3 (.A(q_a),
    .Y(si_b));
 SDFHx1_ASAP7_75t_L \flop_b$_DFF_P_  (.CLK(clk),
    .D(q_a),
    .QN(q_b),
    .SE(\scan_en_buffered ),
    .SI(si_b));
 HB1xp67_ASAP7_75t_L hold4 (.A(q_b),
    .Y(si_c0));
 INVx2_ASAP7_75t_L \flop_b_q  (.A(si_c0),
    .Y(si_c));
 SDFHx1_ASAP7_75t_L \flop_c$_DFF_P_  (.CLK(clk),
    .D(q_b),
    .QN(q_c),
    .SE(\scan_en_buffered ),
    .SI(si_c));
 HB3xp67_ASAP7_75t_L hold5 (.A(q_c),
    .Y(address_0));
 fakeram_256x128 \u_ram.u_macro  (.clk(clk),
    .addr_in({1'b0,
    1'b0,
    1'b0,
    1'b0,
    1'b0,
    1'b0,
    q_a,
    address_0}),
    .ce_in(q_b),
    .we_in(q_c));
 HB1xp67_ASAP7_75t_L hold6 (.A(q_c),
    .Y(gate_a));
 AND2x2_ASAP7_75t_L _101_ (.A(gate_a),
    .B(si_d),
    .Y(logic_0));
 HB1xp67_ASAP7_75t_L hold7 (.A(q_a),
    .Y(si_d));
 SDFHx1_ASAP7_75t_L \flop_d$_DFF_P_  (.CLK(clk),
    .D(logic_0),
    .QN(q_d),
    .SE(\scan_en_buffered ),
    .SI(si_d));
 BUFx2_ASAP7_75t_L output2 (.A(q_d),
    .Y(q_out));
endmodule
