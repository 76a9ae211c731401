module rf_dispatch
  import rf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_q,
  input  logic scan_en,

  input  logic [NUM_COLLECTORS-1:0] allocate_select,
  input  logic [NUM_COLLECTORS-1:0] collector_busy,
  input  logic [NUM_COLLECTORS-1:0] collector_complete,
  input  logic [NUM_COLLECTORS-1:0] collector_on_schedule,
  input  logic [NUM_COLLECTORS-1:0] collector_complete_next,
  input  logic [NUM_COLLECTORS-1:0] collector_complete_later,
  input  logic [NUM_COLLECTORS-1:0] collector_complete_third,
  input  logic [NUM_COLLECTORS-1:0][3:0] collector_warp,
  input  logic [NUM_COLLECTORS-1:0][1:0] collector_comp,
  input  logic [NUM_COLLECTORS-1:0][7:0] collector_lane_mask,
  input  logic [NUM_COLLECTORS-1:0][7:0] collector_tag,
  input  logic [NUM_COLLECTORS-1:0] collector_last,
  input  logic [NUM_COLLECTORS-1:0][7:0] collector_dst,
  input  logic [NUM_COLLECTORS-1:0] collector_dst_write,
  input  logic [NUM_COLLECTORS-1:0][SOURCES-1:0] collector_zero,
  input  logic [NUM_COLLECTORS-1:0][SOURCES-1:0][ROW_WIDTH-1:0] collector_data,
  output logic [NUM_COLLECTORS-1:0] dispatch_select,
  output logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0] older,
  output logic dispatch_hold,
  output logic [3:0] room_held,
  output logic [3:0] room_open,

  output logic opr_valid,
  input  logic opr_ready,
  output logic [ROW_WIDTH-1:0] opr_a,
  output logic [ROW_WIDTH-1:0] opr_b,
  output logic [ROW_WIDTH-1:0] opr_c,
  output logic [7:0] opr_lane_mask,
  output logic [1:0] opr_comp,
  output logic [3:0] opr_warp,
  output logic [7:0] opr_dst,
  output logic opr_dst_en,
  output logic [7:0] opr_tag,
  output logic opr_last
);

  localparam int META_WIDTH = 8 + 2 + 4 + 8 + 1 + 8 + 1;

  logic [NUM_COLLECTORS-1:0] same_warp_older;
  logic [NUM_COLLECTORS-1:0] candidate;
  logic [NUM_COLLECTORS-1:0] older_candidate;
  logic [NUM_COLLECTORS-1:0] prompt;
  logic [2:0][NUM_COLLECTORS-1:0] done_by;
  logic [2:0][NUM_COLLECTORS-1:0] pool;
  logic [NUM_COLLECTORS-1:0] done_third;
  logic [NUM_COLLECTORS-1:0] pool_third;
  logic third_more;
  logic [$clog2(NUM_COLLECTORS+1)-1:0] free_count;
  logic [2:0][$clog2(NUM_COLLECTORS+1)-1:0] pool_count;
  logic [7:0] room_flowing;
  logic [7:0] room_stopped;
  logic [NUM_COLLECTORS-1:0] passed;
  logic [NUM_COLLECTORS-1:0][1:0] passed_count;
  logic dispatch;
  logic entry1_valid;
  logic load0;
  logic load1;
  logic [META_WIDTH-1:0] new_meta;
  logic [META_WIDTH-1:0] entry0_meta;
  logic [META_WIDTH-1:0] entry1_meta;
  logic meta0_clk;
  logic meta1_clk;
  logic [SOURCES-1:0][ROW_WIDTH-1:0] new_data;
  logic [SOURCES-1:0][ROW_WIDTH-1:0] entry0_data;

  // allocation order
  // a collector allocated at this edge is younger than every collector that stays busy.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      older <= '0;
    end else begin
      for (int j = 0; j < NUM_COLLECTORS; j++) begin
        for (int k = 0; k < NUM_COLLECTORS; k++) begin
          if (allocate_select[k]) begin
            older[j][k] <= (j != k) & collector_busy[j] & ~dispatch_select[j];
          end else if (allocate_select[j]) begin
            older[j][k] <= 1'b0;
          end
        end
      end
    end
  end

  // candidates: complete collectors with no older busy collector of their warp
  always_comb begin
    for (int k = 0; k < NUM_COLLECTORS; k++) begin
      same_warp_older[k] = 1'b0;
      for (int j = 0; j < NUM_COLLECTORS; j++) begin
        if (j != k) begin
          same_warp_older[k] = same_warp_older[k] | (collector_busy[j] & older[j][k] & (collector_warp[j] == collector_warp[k]));
        end
      end
      candidate[k] = collector_complete[k] & ~same_warp_older[k];
    end
  end

  // a candidate on schedule goes first, since its operation may need this edge to meet the six-cycle bound. one
  // collector at most is on schedule in a cycle.
  assign prompt = candidate & collector_on_schedule;

  always_comb begin
    for (int k = 0; k < NUM_COLLECTORS; k++) begin
      older_candidate[k] = 1'b0;
      for (int j = 0; j < NUM_COLLECTORS; j++) begin
        if (j != k) begin
          older_candidate[k] = older_candidate[k] | (candidate[j] & older[j][k]);
        end
      end
      dispatch_select[k] = candidate[k] & ~entry1_valid & ((prompt != '0) ? prompt[k] : ~older_candidate[k]);
    end
  end

  // a candidate passed over for one on schedule at two edges holds the issue port until it has gone, so that a
  // steady stream of operations on schedule cannot keep it waiting
  assign passed = candidate & ~dispatch_select & ~entry1_valid & (prompt != '0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      passed_count <= '0;
    end else begin
      for (int k = 0; k < NUM_COLLECTORS; k++) begin
        if (allocate_select[k] | dispatch_select[k]) begin
          passed_count[k] <= 2'd0;
        end else if (passed[k] & (passed_count[k] != 2'd2)) begin
          passed_count[k] <= passed_count[k] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    dispatch_hold = 1'b0;
    for (int k = 0; k < NUM_COLLECTORS; k++) begin
      dispatch_hold = dispatch_hold | (passed_count[k] == 2'd2);
    end
  end

  assign dispatch = dispatch_select != '0;

  // Room for an operation accepted at the next edge. Its first component operation is allocated two edges
  // after its acceptance, behind at most three component operations that are allocated one an edge: the one in
  // the AL register from the next edge on, then those in the issue buffer or accepted at the next edge. Each
  // allocation needs a collector that is free now or sure to have been dispatched by then.
  //
  // pool[d] holds the collectors that are complete within d edges, together with every older collector of their
  // warp. While the output buffer does not hold dispatch, an edge in whose cycle the pool has a collector left
  // dispatches one, since the oldest of each warp there is a candidate: dispatches by the 1st to 4th edge from
  // now count up from the pools of this cycle and of the three after it. A collector is sure to complete within
  // three edges only where each of its slots has been granted or is granted in this cycle, so the collector
  // allocated at the last edge counts from its grants (pool_third). The pools only grow from one edge to the
  // next and no more dispatches are counted than pool 2 holds, so the 4th edge adds one where pool 2 has one
  // left or pool_third has a collector beyond pool 2 (third_more), which keeps the grants off a count.
  // room_held[a] is set where the allocations with the AL register taken and a component operations ahead all
  // find a collector, room_open[a] the same with the AL register empty.
  assign done_by[0] = collector_complete;
  assign done_by[1] = collector_complete | collector_complete_next;
  assign done_by[2] = collector_complete | collector_complete_next | collector_complete_later;
  assign done_third = done_by[2] | collector_complete_third;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int k = 0; k < NUM_COLLECTORS; k++) begin
        pool[d][k] = done_by[d][k] & ~entry1_valid;
        for (int j = 0; j < NUM_COLLECTORS; j++) begin
          if (j != k) begin
            pool[d][k] = pool[d][k] & ~(collector_busy[j] & older[j][k] & (collector_warp[j] == collector_warp[k]) & ~done_by[d][j]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_COLLECTORS; k++) begin
      pool_third[k] = done_third[k] & ~entry1_valid;
      for (int j = 0; j < NUM_COLLECTORS; j++) begin
        if (j != k) begin
          pool_third[k] = pool_third[k] & ~(collector_busy[j] & older[j][k] & (collector_warp[j] == collector_warp[k]) & ~done_third[j]);
        end
      end
    end
  end

  assign third_more = (pool_third & ~pool[2]) != '0;

  always_comb begin
    free_count = '0;
    pool_count = '0;
    for (int k = 0; k < NUM_COLLECTORS; k++) begin
      free_count = free_count + $bits(free_count)'(!collector_busy[k]);
      for (int d = 0; d < 3; d++) begin
        pool_count[d] = pool_count[d] + $bits(free_count)'(pool[d][k]);
      end
    end
  end

  // Collectors free by the 1st to 4th edge from now. A dispatch at this edge while opr_ready is low fills output
  // entry 1, and dispatch then waits at the next edge whatever opr_ready does after the acceptance, so that edge
  // is counted without a dispatch.
  function automatic logic [7:0] room_of(logic [$clog2(NUM_COLLECTORS+1)-1:0] free,
                                         logic [2:0][$clog2(NUM_COLLECTORS+1)-1:0] pools, logic third,
                                         logic second_held);
    int sent;
    int by[4];
    logic [3:0] held;
    logic [3:0] open;
    sent = 0;
    for (int e = 0; e < 4; e++) begin
      if ((int'(pools[e < 2 ? e : 2]) > sent || (e == 3 && third)) && !(e == 1 && second_held)) begin
        sent = sent + 1;
      end
      by[e] = int'(free) + sent;
    end
    held[0] = by[3] >= 1;
    held[1] = (by[0] >= 1) & (by[3] >= 2);
    held[2] = (by[0] >= 1) & (by[1] >= 2) & (by[3] >= 3);
    held[3] = (by[0] >= 1) & (by[1] >= 2) & (by[2] >= 3) & (by[3] >= 4);
    open[0] = by[3] >= 1;
    open[1] = (by[1] >= 1) & (by[3] >= 2);
    open[2] = (by[1] >= 1) & (by[2] >= 2) & (by[3] >= 3);
    open[3] = 1'b0;
    return {open, held};
  endfunction

  assign room_flowing = room_of(free_count, pool_count, third_more, 1'b0);
  assign room_stopped = room_of(free_count, pool_count, third_more, 1'b1);
  assign {room_open, room_held} = (opr_valid & ~opr_ready) ? room_stopped : room_flowing;

  // selected collector
  always_comb begin
    new_meta = '0;
    new_data = '0;
    for (int k = 0; k < NUM_COLLECTORS; k++) begin
      new_meta = new_meta | ({META_WIDTH{dispatch_select[k]}} & {collector_lane_mask[k], collector_comp[k], collector_warp[k], collector_dst[k], collector_dst_write[k], collector_tag[k], collector_last[k]});
      for (int i = 0; i < SOURCES; i++) begin
        new_data[i] = new_data[i] | ({ROW_WIDTH{dispatch_select[k] & ~collector_zero[k][i]}} & collector_data[k][i]);
      end
    end
  end

  // output buffer
  // entry 0 drives the port. dispatch fills the buffer only while entry 1 is empty, so opr_ready only moves
  // entries and reaches no select.
  assign load0 = entry1_valid ? opr_ready : dispatch & (~opr_valid | opr_ready);
  assign load1 = dispatch & opr_valid & ~opr_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      entry1_valid <= 1'b0;
    end else if (entry1_valid) begin
      entry1_valid <= ~opr_ready;
    end else begin
      entry1_valid <= load1;
    end
  end

  always_ff @(posedge clk) begin
    opr_valid <= rst_n & ~rst_q & (entry1_valid | (opr_valid & ~opr_ready) | dispatch);
  end

  rf_clock_gate u_meta0_gate (
    .clk(clk),
    .enable(load0 | rst_q),
    .scan_en(scan_en),
    .gated_clk(meta0_clk)
  );

  always_ff @(posedge meta0_clk) begin
    if (rst_q) begin
      entry0_meta <= '0;
    end else begin
      entry0_meta <= entry1_valid ? entry1_meta : new_meta;
    end
  end

  rf_clock_gate u_meta1_gate (
    .clk(clk),
    .enable(load1 | rst_q),
    .scan_en(scan_en),
    .gated_clk(meta1_clk)
  );

  always_ff @(posedge meta1_clk) begin
    if (rst_q) begin
      entry1_meta <= '0;
    end else begin
      entry1_meta <= new_meta;
    end
  end

  assign {opr_lane_mask, opr_comp, opr_warp, opr_dst, opr_dst_en, opr_tag, opr_last} = entry0_meta;

  // operand data, one clock gate per lane and entry
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic entry0_clk;
    logic entry1_clk;
    logic [SOURCES-1:0][LANE_WIDTH-1:0] entry0_q;
    logic [SOURCES-1:0][LANE_WIDTH-1:0] entry1_q;

    rf_clock_gate u_entry0_gate (
      .clk(clk),
      .enable(load0 | rst_q),
      .scan_en(scan_en),
      .gated_clk(entry0_clk)
    );

    rf_clock_gate u_entry1_gate (
      .clk(clk),
      .enable(load1 | rst_q),
      .scan_en(scan_en),
      .gated_clk(entry1_clk)
    );

    always_ff @(posedge entry1_clk) begin
      for (int i = 0; i < SOURCES; i++) begin
        entry1_q[i] <= new_data[i][l * LANE_WIDTH +: LANE_WIDTH];
      end
    end

    always_ff @(posedge entry0_clk) begin
      for (int i = 0; i < SOURCES; i++) begin
        entry0_q[i] <= entry1_valid ? entry1_q[i] : new_data[i][l * LANE_WIDTH +: LANE_WIDTH];
      end
    end

    for (genvar i = 0; i < SOURCES; i++) begin : gen_source
      assign entry0_data[i][l * LANE_WIDTH +: LANE_WIDTH] = entry0_q[i];
    end
  end

  assign opr_a = entry0_data[0];
  assign opr_b = entry0_data[1];
  assign opr_c = entry0_data[2];

endmodule
