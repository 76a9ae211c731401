module rf_bank_occupancy #(
  parameter int LANES = 8
) (
  input logic clk,
  input logic chip_enable,
  input logic write_enable,
  input logic merge,
  input logic [LANES-1:0] write_mask
);

  longint cycles = 0;
  longint reads = 0;
  longint full_writes = 0;
  longint merge_reads = 0;
  longint merge_writes = 0;
  longint idle = 0;
  longint unknown = 0;
  // a read is told from a read-merge-write's read only in the next cycle, by its merge
  bit read_open = 0;

  always @(posedge clk) begin
    cycles++;
    if (read_open) begin
      if (merge === 1'b1)
        merge_reads++;
      else
        reads++;
    end
    read_open = 0;

    if (chip_enable === 1'b1 && write_enable === 1'b0)
      read_open = 1;
    else if (chip_enable === 1'b1 && write_enable === 1'b1 && write_mask === '1)
      full_writes++;
    else if (chip_enable === 1'b1 && write_enable === 1'b1)
      merge_writes++;
    else if (chip_enable === 1'b0)
      idle++;
    else
      unknown++;
  end

  // a read at the last edge has no next cycle and counts as a read
  final begin
    if (read_open)
      reads++;
    $display("OCCUPANCY %m cycles %0d read %0d full_write %0d merge_read %0d merge_write %0d idle %0d unknown %0d",
             cycles, reads, full_writes, merge_reads, merge_writes, idle, unknown);
  end

endmodule

bind rf_bank rf_bank_occupancy u_occupancy (
  .clk(clk),
  .chip_enable(chip_enable),
  .write_enable(write_enable),
  .merge(merge),
  .write_mask(write_mask)
);
