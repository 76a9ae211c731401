module small_block (
  input  logic clk,
  input  logic [3:0] data_in,
  output logic [1:0] data_out,
  output logic ready
);
endmodule
