module rf_sequencer
  import rf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic clk,
  input  logic rst_q,
  input  logic scan_en,

  input  logic head_valid,
  input  logic head_config,
  input  logic [3:0] head_warp,
  input  logic [7:0] head_dst,
  input  logic head_dst_en,
  input  logic [SOURCES-1:0][7:0] head_source,
  input  logic [SOURCES-1:0] head_source_enable,
  input  logic [SOURCES-1:0][7:0] head_swizzle,
  input  logic [3:0] head_write_mask,
  input  logic [7:0] head_lane_mask,
  input  logic [7:0] head_tag,
  output logic sequence_pop,
  output logic [3:0] head_remaining,
  input  logic [WARPS-1:0][7:0] table_base,
  input  logic [WARPS-1:0][8:0] table_count,

  output logic al_valid,
  output logic [3:0] al_warp,
  output logic [1:0] al_comp,
  output logic [7:0] al_lane_mask,
  output logic [7:0] al_tag,
  output logic al_last,
  output logic [7:0] al_dst,
  output logic [7:0] al_dst_row,
  output logic al_dst_write,
  output logic [SOURCES-1:0] al_source_read,
  output logic [SOURCES-1:0][7:0] al_source_reg,
  output logic [SOURCES-1:0][1:0] al_source_comp,
  output logic [SOURCES-1:0][7:0] al_source_row,
  output logic [SOURCES-1:0][1:0] al_source_bank,
  output logic [PENDING_WORDS-1:0] al_dst_word,
  output logic [SOURCES-1:0][PENDING_WORDS-1:0] al_source_word,

  input  logic dst_pending,
  input  logic [SOURCES-1:0] source_pending,
  input  logic alu_leave,
  input  logic [3:0] alu_warp,
  input  logic [7:0] alu_reg,
  input  logic [1:0] alu_comp,
  input  logic ls_leave,
  input  logic [3:0] ls_warp,
  input  logic [7:0] ls_reg,
  input  logic [1:0] ls_comp,
  input  logic [BANKS-1:0] write_live,
  input  logic [BANKS-1:0][7:0] write_row,
  input  logic [1:0] hold_valid,
  input  logic [1:0][1:0] hold_bank,
  input  logic [1:0][7:0] hold_row,
  input  logic [1:0][1:0] hold_comp,
  input  logic [NUM_COLLECTORS-1:0] war_hit,
  input  logic [NUM_COLLECTORS-1:0] collector_free,

  output logic [NUM_COLLECTORS-1:0] allocate_select,
  output logic [SOURCES-1:0] source_wait,
  output logic [SOURCES-1:0] source_blocked,
  output logic pending_set,
  output logic allocate_error,
  output logic [2:0] allocate_error_code
);

  logic [3:0] done;
  logic [3:0] remaining;
  logic [3:0] first;
  logic [3:0] rest;
  logic [1:0] component;
  logic emit;
  logic empty_operation;
  logic al_open;
  logic al_clk;
  logic [7:0] base;
  logic [8:0] count;
  logic [7:0] dst_row;
  logic dst_in_range;
  logic [SOURCES-1:0][1:0] source_comp;
  logic [SOURCES-1:0][7:0] source_row;
  logic [SOURCES-1:0] source_in_range;
  logic [SOURCES-1:0][1:0] source_bank;
  logic source_error;
  logic al_dst_error;
  logic al_source_error;

  logic [SOURCES-1:0] source_cleared;
  logic [SOURCES-1:0] source_held;
  logic dst_held;
  logic dst_busy;
  logic war_stall;
  logic [NUM_COLLECTORS-1:0] free_first;
  logic allocate;

  // component selection
  assign remaining = head_write_mask & ~done;
  assign first = remaining & (~remaining + 4'd1);
  assign rest = remaining & ~first;

  always_comb begin
    component = 2'd0;
    for (int c = 3; c > 0; c--) begin
      if (first[c]) begin
        component = 2'(c);
      end
    end
  end

  assign al_open = ~al_valid | allocate;
  assign emit = head_valid & ~head_config & (remaining != 4'd0) & al_open;
  assign empty_operation = head_valid & ~head_config & (head_write_mask == 4'd0);
  assign sequence_pop = (emit & (rest == 4'd0)) | empty_operation;
  assign head_remaining = emit ? rest : remaining;

  always_ff @(posedge clk) begin
    if (rst_q | sequence_pop) begin
      done <= 4'd0;
    end else if (emit) begin
      done <= done | first;
    end
  end

  // rows and banks
  assign base = table_base[head_warp];
  assign count = table_count[head_warp];
  assign dst_row = base + head_dst;
  assign dst_in_range = {1'b0, head_dst} < count;

  always_comb begin
    source_error = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      source_comp[i] = head_swizzle[i][2 * component +: 2];
      source_row[i] = base + head_source[i];
      source_in_range[i] = {1'b0, head_source[i]} < count;
      source_bank[i] = source_row[i][1:0] + source_comp[i];
      source_error = source_error | (head_source_enable[i] & ~source_in_range[i]);
    end
  end

  // AL register, with the scoreboard word of each lookup decoded ahead
  rf_clock_gate u_al_gate (
    .clk(clk),
    .enable(emit | rst_q),
    .scan_en(scan_en),
    .gated_clk(al_clk)
  );

  always_ff @(posedge al_clk) begin
    al_warp <= head_warp;
    al_comp <= component;
    al_lane_mask <= head_lane_mask;
    al_tag <= head_tag;
    al_last <= rest == 4'd0;
    al_dst <= head_dst;
    al_dst_row <= dst_row;
    al_dst_write <= head_dst_en & dst_in_range;
    al_dst_error <= head_dst_en & ~dst_in_range;
    al_source_read <= head_source_enable & source_in_range;
    al_source_error <= source_error;
    al_source_reg <= head_source;
    al_source_comp <= source_comp;
    al_source_row <= source_row;
    al_source_bank <= source_bank;
    al_dst_word <= PENDING_WORDS'(1) << dst_row[7:3];
    for (int i = 0; i < SOURCES; i++) begin
      al_source_word[i] <= PENDING_WORDS'(1) << source_row[i][7:3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      al_valid <= 1'b0;
    end else if (al_open) begin
      al_valid <= emit;
    end
  end

  // hazards
  // a write that leaves its port register at this edge clears its pending bit now, so the lookup ignores it.
  // the tags are compared by architectural register because ranges of configured warps never overlap.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      source_cleared[i] = (alu_leave & (alu_warp == al_warp) & (alu_reg == al_source_reg[i]) & (alu_comp == al_source_comp[i])) | (ls_leave & (ls_warp == al_warp) & (ls_reg == al_source_reg[i]) & (ls_comp == al_source_comp[i]));
    end
  end

  assign source_wait = al_source_read & source_pending & ~source_cleared;

  // a read of a row that a write stage or a hold entry holds waits for the write. a source cleared at this edge
  // may be moving into a hold entry, so it waits one cycle too.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      source_held[i] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        source_held[i] = source_held[i] | (hold_valid[p] & (hold_bank[p] == al_source_bank[i]) & (hold_row[p] == al_source_row[i]));
      end
      source_blocked[i] = (write_live[al_source_bank[i]] & (write_row[al_source_bank[i]] == al_source_row[i])) | source_held[i] | source_cleared[i];
    end
  end

  // the destination check ignores a clear of this cycle, which costs at most one cycle of stall and keeps the
  // port hand-off out of the allocation path. a destination that waits in a hold entry stalls too, so that a
  // second write of it cannot reach the bank ahead of the first from the other port.
  always_comb begin
    dst_held = 1'b0;
    for (int p = 0; p < 2; p++) begin
      dst_held = dst_held | (hold_valid[p] & (hold_row[p] == al_dst_row) & (hold_comp[p] == al_comp));
    end
  end

  assign dst_busy = al_dst_write & (dst_pending | dst_held);
  assign war_stall = war_hit != '0;

  // allocation
  assign free_first = collector_free & (~collector_free + NUM_COLLECTORS'(1));
  assign allocate = al_valid & ~dst_busy & ~war_stall & (collector_free != '0);
  assign allocate_select = allocate ? free_first : '0;
  assign pending_set = allocate & al_dst_write;
  assign allocate_error = allocate & (al_dst_error | al_source_error);
  assign allocate_error_code = al_dst_error ? ERROR_DESTINATION : ERROR_SOURCE;

endmodule
