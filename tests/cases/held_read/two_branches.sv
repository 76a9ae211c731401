module fakeram_256x128 (
  output logic [127:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [127:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [127:0] memory[0:255];

  function automatic logic [127:0] unknown_word();
    return 'x;
  endfunction

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= unknown_word();
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= unknown_word();
    end
  end

endmodule
