`timescale 1ns / 1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [127:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [127:0] memory[0:255];
  string path;
  int bank;
  int half;

  initial begin
    path = $sformatf("%m");
    bank = rf_sram_log_pkg::bank_of(path);
    half = rf_sram_log_pkg::half_of(path);
    if (bank < 0 || half < 0)
      rf_sram_log_pkg::fail($sformatf("macro %s: bank or half not found in its instance path", path));
    for (int row = 0; row < 256; row++)
      memory[row] = rf_sram_log_pkg::initial_word(bank, half, row);
  end

  // read data outside the cycle after a read is unknown
  function automatic logic [127:0] unknown_word();
`ifdef VERILATOR
    return {$urandom, $urandom, $urandom, $urandom};
`else
    return 'x;
`endif
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      if (rf_sram_log_pkg::checking && $isunknown(wd_in))
        rf_sram_log_pkg::fail($sformatf("macro %s: write of unknown data to row %0d", path, addr_in));
      memory[addr_in] <= wd_in;
      rf_sram_log_pkg::report_write(path, bank, half, addr_in, wd_in);
      rd_out <= unknown_word();
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else begin
      if (rf_sram_log_pkg::checking && ce_in !== 1'b0)
        rf_sram_log_pkg::fail($sformatf("macro %s: unknown chip enable, write enable or address", path));
      rd_out <= unknown_word();
    end
  end

endmodule
