module rf_sram (
  input  logic clk,
  input  logic scan_en,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  // The macro is clocked only on edges with chip enable. Its registered enable is settled a cycle ahead,
  // and an edge without it does nothing at the macro. In shift the gate is open.
  rf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(chip_enable)
  );

endmodule
