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
  output logic [3:0] head_left,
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
  output logic [2:0] allocate_error_code,
  output logic head_parked,
  output logic issue_hold
);

  typedef struct packed {
    logic [3:0] warp;
    logic [1:0] comp;
    logic [7:0] lane_mask;
    logic [7:0] tag;
    logic last;
    logic [7:0] dst;
    logic [7:0] dst_row;
    logic dst_write;
    logic dst_error;
    logic [SOURCES-1:0] source_read;
    logic source_error;
    logic [SOURCES-1:0][7:0] source_reg;
    logic [SOURCES-1:0][1:0] source_comp;
    logic [SOURCES-1:0][7:0] source_row;
    logic [SOURCES-1:0][1:0] source_bank;
  } entry_t;

  logic [3:0] done;
  logic [3:0] remaining;
  logic [3:0] first;
  logic [3:0] rest;
  logic [1:0] component;
  logic sequence_want;
  logic emit;
  logic inject;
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

  entry_t emitted;
  entry_t al_entry;
  entry_t al_next;
  logic al_retry;
  logic al_retry_slot;
  logic [1:0] park_valid;
  entry_t [1:0] park_entry;
  logic [1:0] park_load;
  logic park_add;
  logic park_close;
  logic park_leave;
  logic retry_second;
  logic retry_slot;
  logic retry_turn;

  logic [SOURCES-1:0] source_cleared;
  logic [SOURCES-1:0] source_held;
  logic dst_held;
  logic dst_busy;
  logic war_stall;
  logic hazard;
  logic order_block;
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

  // a warp with a parked component operation emits nothing more until it has left, so that its order holds.
  // parked entries are retried only when the sequencer has nothing to emit.
  assign head_parked = (park_valid[0] & (park_entry[0].warp == head_warp)) | (park_valid[1] & (park_entry[1].warp == head_warp));
  assign sequence_want = head_valid & ~head_config & (remaining != 4'd0) & ~head_parked;
  assign emit = sequence_want & al_open & ~park_close;
  assign inject = ~sequence_want & park_valid[0] & ~park_leave & al_open;
  assign empty_operation = head_valid & ~head_config & (head_write_mask == 4'd0);
  assign sequence_pop = (emit & (rest == 4'd0)) | empty_operation;
  assign head_remaining = emit ? rest : remaining;
  assign head_left = remaining;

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

  always_comb begin
    emitted.warp = head_warp;
    emitted.comp = component;
    emitted.lane_mask = head_lane_mask;
    emitted.tag = head_tag;
    emitted.last = rest == 4'd0;
    emitted.dst = head_dst;
    emitted.dst_row = dst_row;
    emitted.dst_write = head_dst_en & dst_in_range;
    emitted.dst_error = head_dst_en & ~dst_in_range;
    emitted.source_read = head_source_enable & source_in_range;
    emitted.source_error = source_error;
    emitted.source_reg = head_source;
    emitted.source_comp = source_comp;
    emitted.source_row = source_row;
    emitted.source_bank = source_bank;
  end

  // AL register, with the scoreboard word of each lookup decoded ahead
  assign al_next = sequence_want ? emitted : park_entry[retry_slot];

  rf_clock_gate u_al_gate (
    .clk(clk),
    .enable(emit | inject | rst_q),
    .scan_en(scan_en),
    .gated_clk(al_clk)
  );

  always_ff @(posedge al_clk) begin
    al_entry <= al_next;
    al_dst_word <= PENDING_WORDS'(1) << al_next.dst_row[7:3];
    for (int i = 0; i < SOURCES; i++) begin
      al_source_word[i] <= PENDING_WORDS'(1) << al_next.source_row[i][7:3];
    end
    al_retry_slot <= retry_slot;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      al_valid <= 1'b0;
      al_retry <= 1'b0;
    end else if (al_open) begin
      al_valid <= emit | inject;
      al_retry <= inject;
    end
  end

  assign al_warp = al_entry.warp;
  assign al_comp = al_entry.comp;
  assign al_lane_mask = al_entry.lane_mask;
  assign al_tag = al_entry.tag;
  assign al_last = al_entry.last;
  assign al_dst = al_entry.dst;
  assign al_dst_row = al_entry.dst_row;
  assign al_dst_write = al_entry.dst_write;
  assign al_source_read = al_entry.source_read;
  assign al_source_reg = al_entry.source_reg;
  assign al_source_comp = al_entry.source_comp;
  assign al_source_row = al_entry.source_row;
  assign al_source_bank = al_entry.source_bank;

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
  assign hazard = dst_busy | war_stall;
  assign order_block = ~al_retry & ((park_valid[0] & (park_entry[0].warp == al_warp)) | (park_valid[1] & (park_entry[1].warp == al_warp)));

  // allocation
  assign free_first = collector_free & (~collector_free + NUM_COLLECTORS'(1));
  assign allocate = al_valid & ~hazard & ~order_block & (collector_free != '0);
  assign allocate_select = allocate ? free_first : '0;
  assign pending_set = allocate & al_dst_write;
  assign allocate_error = allocate & (al_entry.dst_error | al_entry.source_error);
  assign allocate_error_code = al_entry.dst_error ? ERROR_DESTINATION : ERROR_SOURCE;

  // park entries
  // a component operation that waits for a hazard, or behind a parked one of its warp, moves aside into a free
  // entry so that other warps pass it. one that takes the first entry leaves the second for the next component
  // operation of its warp, which may enter the AL register at the same edge. one that takes the second entry
  // closes the sequencer to its warp at that edge, so that no component operation of a parked warp enters the
  // AL register while both entries are taken. a retried entry leaves the AL register at the next edge whether
  // it is allocated or not.
  assign park_add = al_valid & ~al_retry & (order_block | (hazard & ~park_valid[1]));
  assign park_close = park_add & park_valid[0] & (head_warp == al_warp);
  assign park_leave = al_valid & al_retry & allocate;
  assign al_open = ~al_valid | al_retry | allocate | park_add;

  // a second entry of another warp is retried in turn with the first
  assign retry_second = park_valid[1] & (park_entry[1].warp != park_entry[0].warp);
  assign retry_slot = retry_second & retry_turn;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      retry_turn <= 1'b0;
    end else if (inject) begin
      retry_turn <= ~retry_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      park_valid <= 2'b00;
    end else if (park_add) begin
      park_valid <= {park_valid[0], 1'b1};
    end else if (park_leave) begin
      park_valid <= al_retry_slot ? {1'b0, park_valid[0]} : {1'b0, park_valid[1]};
    end
  end

  assign park_load[0] = (park_add & ~park_valid[0]) | (park_leave & ~al_retry_slot & park_valid[1]);
  assign park_load[1] = park_add & park_valid[0];

  for (genvar p = 0; p < 2; p++) begin : gen_park
    logic park_clk;

    rf_clock_gate u_park_gate (
      .clk(clk),
      .enable(park_load[p] | rst_q),
      .scan_en(scan_en),
      .gated_clk(park_clk)
    );

    always_ff @(posedge park_clk) begin
      park_entry[p] <= (p == 0 && park_leave) ? park_entry[1] : al_entry;
    end
  end

  // no operation is accepted while a component operation waits for a hazard, so that each accepted one can
  // pass the waiting ones in the park entries
  assign issue_hold = park_valid[1] | (park_valid[0] & ~park_leave) | (al_valid & ~al_retry & (hazard | order_block));

endmodule
