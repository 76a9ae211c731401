module small (clk,
    d_in,
    enable_in,
    scan_en,
    scan_in,
    q_out,
    scan_out);
 input clk;
 input d_in;
 input enable_in;
 input scan_en;
 input scan_in;
 output q_out;
 output scan_out;

 wire clk_0;
 wire clk_1;
 wire clk_ram;
 wire gclk_alpha;
 wire gclk_ram;
 wire d_buf;
 wire d_held;
 wire enable_buf;
 wire se_buf;
 wire si_buf;
 wire si_c;
 wire q_a;
 wire q_b;
 wire q_c;
 wire q_c_held;
 wire logic_b;
 wire logic_c;
 wire address_0;
 wire address_1;
 wire rd_0;
 wire out_logic;
 wire spare_q;
 wire spare_group0_invx1_0_low;
 wire spare_group0_sdfhx1_0_low;

 BUFx2_ASAP7_75t_L input1 (.A(d_in),
    .Y(d_buf));
 BUFx2_ASAP7_75t_L input2 (.A(enable_in),
    .Y(enable_buf));
 BUFx2_ASAP7_75t_L input3 (.A(scan_en),
    .Y(se_buf));
 BUFx2_ASAP7_75t_L input4 (.A(scan_in),
    .Y(si_buf));
 HB1xp67_ASAP7_75t_L hold1 (.A(d_buf),
    .Y(d_held));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_0));
 BUFx2_ASAP7_75t_L clkbuf_1_0_clk (.A(clk_0),
    .Y(clk_1));
 ICGx2_ASAP7_75t_L \u_alpha.u_gate.u_icg  (.CLK(clk_1),
    .ENA(enable_buf),
    .SE(se_buf),
    .GCLK(gclk_alpha));
 ICGx2_ASAP7_75t_L \u_ram.u_gate.u_icg  (.CLK(clk_0),
    .ENA(q_b),
    .SE(se_buf),
    .GCLK(gclk_ram));
 BUFx2_ASAP7_75t_L clock_macro_buffer_0 (.A(gclk_ram),
    .Y(clk_ram));
 SDFHx1_ASAP7_75t_L \u_alpha.flop_a$_DFF_P_  (.CLK(gclk_alpha),
    .D(d_held),
    .QN(q_a),
    .SE(se_buf),
    .SI(si_buf));
 SDFHx1_ASAP7_75t_L \u_alpha.flop_b$_DFF_P_  (.CLK(gclk_alpha),
    .D(logic_b),
    .QN(q_b),
    .SE(se_buf),
    .SI(q_a));
 HB1xp67_ASAP7_75t_L hold2 (.A(q_b),
    .Y(si_c));
 SDFHx1_ASAP7_75t_L \u_beta.flop_c$_DFF_P_  (.CLK(clk_1),
    .D(logic_c),
    .QN(q_c),
    .SE(se_buf),
    .SI(si_c));
 HB1xp67_ASAP7_75t_L hold3 (.A(q_c),
    .Y(address_1));
 HB1xp67_ASAP7_75t_L hold4 (.A(q_c),
    .Y(q_c_held));
 AND2x2_ASAP7_75t_L _101_ (.A(q_a),
    .B(q_c_held),
    .Y(logic_b));
 INVx1_ASAP7_75t_L _102_ (.A(q_b),
    .Y(logic_c));
 INVx1_ASAP7_75t_L _103_ (.A(q_c),
   