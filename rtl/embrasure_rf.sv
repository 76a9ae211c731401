module embrasure_rf
  import rf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 6
) (
  input  logic clk,
  input  logic rst_n,

  input  logic iss_valid,
  output logic iss_ready,
  input  logic iss_cfg,
  input  logic [3:0] iss_warp,
  input  logic [7:0] iss_dst,
  input  logic iss_dst_en,
  input  logic [7:0] iss_src0,
  input  logic [7:0] iss_src1,
  input  logic [7:0] iss_src2,
  input  logic [2:0] iss_src_en,
  input  logic [7:0] iss_swz0,
  input  logic [7:0] iss_swz1,
  input  logic [7:0] iss_swz2,
  input  logic [3:0] iss_wmask,
  input  logic [7:0] iss_lane_mask,
  input  logic [7:0] iss_tag,
  input  logic [7:0] iss_cfg_base,
  input  logic [8:0] iss_cfg_count,

  input  logic ls_wb_valid,
  output logic ls_wb_ready,
  input  logic [3:0] ls_wb_warp,
  input  logic [7:0] ls_wb_reg,
  input  logic [1:0] ls_wb_comp,
  input  logic [7:0] ls_wb_lane_mask,
  input  logic [255:0] ls_wb_data,

  output logic err_valid,
  output logic [2:0] err_code,
  output logic [3:0] err_warp,

  output logic opr_valid,
  input  logic opr_ready,
  output logic [255:0] opr_a,
  output logic [255:0] opr_b,
  output logic [255:0] opr_c,
  output logic [7:0] opr_lane_mask,
  output logic [1:0] opr_comp,
  output logic [3:0] opr_warp,
  output logic [7:0] opr_dst,
  output logic opr_dst_en,
  output logic [7:0] opr_tag,
  output logic opr_last,

  input  logic alu_wb_valid,
  output logic alu_wb_ready,
  input  logic [3:0] alu_wb_warp,
  input  logic [7:0] alu_wb_reg,
  input  logic [1:0] alu_wb_comp,
  input  logic [7:0] alu_wb_lane_mask,
  input  logic [255:0] alu_wb_data,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int N = NUM_COLLECTORS;

  logic rst_q;

  logic head_valid;
  logic head_config;
  logic [3:0] head_warp;
  logic [7:0] head_dst;
  logic head_dst_en;
  logic [SOURCES-1:0][7:0] head_source;
  logic [SOURCES-1:0] head_source_enable;
  logic [SOURCES-1:0][7:0] head_swizzle;
  logic [3:0] head_write_mask;
  logic [7:0] head_lane_mask;
  logic [7:0] head_tag;
  logic sequence_pop;
  logic [3:0] head_remaining;
  logic [3:0] head_left;
  logic [3:0] room_held;
  logic [3:0] room_open;
  logic [WARPS-1:0][7:0] table_base;
  logic [WARPS-1:0][8:0] table_count;

  logic al_valid;
  logic [3:0] al_warp;
  logic [1:0] al_comp;
  logic [7:0] al_lane_mask;
  logic [7:0] al_tag;
  logic al_last;
  logic [7:0] al_dst;
  logic [7:0] al_dst_row;
  logic al_dst_write;
  logic [SOURCES-1:0] al_source_read;
  logic [SOURCES-1:0][7:0] al_source_reg;
  logic [SOURCES-1:0][1:0] al_source_comp;
  logic [SOURCES-1:0][7:0] al_source_row;
  logic [SOURCES-1:0][1:0] al_source_bank;
  logic [N-1:0] allocate_select;
  logic [SOURCES-1:0] source_wait;
  logic [SOURCES-1:0] source_blocked;
  logic pending_set;
  logic allocate_error;
  logic [2:0] allocate_error_code;

  logic [3:0][PENDING_WORDS-1:0] pending_word;
  logic [3:0][4:0] pending_bit;
  logic [PENDING_WORDS-1:0] al_dst_word;
  logic [SOURCES-1:0][PENDING_WORDS-1:0] al_source_word;
  logic [3:0] al_pending;
  logic alu_pending;
  logic ls_pending;
  logic ls_duplicate;

  logic [N-1:0] war_hit;
  logic [N-1:0] collector_busy;
  logic [N-1:0] collector_free;
  logic [N-1:0] collector_complete;
  logic [N-1:0] collector_on_schedule;
  logic [N-1:0] collector_complete_next;
  logic [N-1:0] collector_complete_later;
  logic [N-1:0] collector_complete_third;
  logic [N-1:0][3:0] collector_warp;
  logic [N-1:0][1:0] collector_comp;
  logic [N-1:0][7:0] collector_lane_mask;
  logic [N-1:0][7:0] collector_tag;
  logic [N-1:0] collector_last;
  logic [N-1:0][7:0] collector_dst;
  logic [N-1:0] collector_dst_write;
  logic [N-1:0][SOURCES-1:0] collector_zero;
  logic [N-1:0][SOURCES-1:0][ROW_WIDTH-1:0] collector_data;
  logic [N-1:0][SOURCES-1:0] slot_request;
  logic [N-1:0][SOURCES-1:0] slot_blocked;
  logic [N-1:0][SOURCES-1:0][7:0] slot_row;
  logic [N-1:0][SOURCES-1:0][1:0] slot_bank;
  logic [N-1:0][SOURCES-1:0] slot_grant;
  logic [N-1:0][SOURCES-1:0][5:0] slot_select;
  logic [N-1:0][SOURCES-1:0][ROW_WIDTH-1:0] slot_fill;
  logic [N-1:0] dispatch_select;
  logic [N-1:0][N-1:0] older;

  logic [BANKS-1:0] next_chip_enable;
  logic [BANKS-1:0] next_write_enable;
  logic [BANKS-1:0][7:0] next_address;
  logic [BANKS-1:0] write_grant;
  logic [BANKS-1:0][ROW_WIDTH-1:0] bank_data;
  logic [BANKS-1:0] write_live;
  logic [BANKS-1:0][7:0] write_row;
  logic [BANKS-1:0] write_read_request;
  logic [BANKS-1:0] write_write_request;
  logic [BANKS-1:0] write_can_take;

  logic alu_valid;
  logic [3:0] alu_warp;
  logic [7:0] alu_reg;
  logic [1:0] alu_comp;
  logic [LANES-1:0] alu_lane_mask;
  logic [ROW_WIDTH-1:0] alu_data;
  logic [9:0] alu_index;
  logic [BANKS-1:0] alu_claim;
  logic [BANKS-1:0] alu_blocked;
  logic [BANKS-1:0] alu_select;
  logic alu_hand_off;
  logic [7:0] alu_stage_row;
  logic [LANES-1:0] alu_stage_lane_mask;
  logic [ROW_WIDTH-1:0] alu_stage_data;
  logic alu_stage_legal;
  logic alu_leave;
  logic [3:0] alu_checked_warp;
  logic alu_clear;
  logic alu_retire;
  logic alu_error;

  logic ls_valid;
  logic [3:0] ls_warp;
  logic [7:0] ls_reg;
  logic [1:0] ls_comp;
  logic [LANES-1:0] ls_lane_mask;
  logic [ROW_WIDTH-1:0] ls_data;
  logic [9:0] ls_index;
  logic [BANKS-1:0] ls_claim;
  logic [BANKS-1:0] ls_blocked;
  logic ls_first;
  logic ls_hand_off;
  logic [7:0] ls_stage_row;
  logic [LANES-1:0] ls_stage_lane_mask;
  logic [ROW_WIDTH-1:0] ls_stage_data;
  logic ls_stage_legal;
  logic ls_leave;

  logic [1:0] hold_valid;
  logic head_parked;
  logic issue_hold;
  logic sequence_hold;
  logic dispatch_hold;
  logic [1:0][3:0] hold_warp;
  logic [1:0][1:0] hold_bank;
  logic [1:0][7:0] hold_row;
  logic [1:0][1:0] hold_comp;
  logic [3:0] ls_checked_warp;
  logic ls_clear;
  logic ls_retire;
  logic ls_error;

  // reset register
  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // issue
  rf_issue #(
    .NUM_COLLECTORS(N)
  ) u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_cfg(iss_cfg),
    .iss_warp(iss_warp),
    .iss_dst(iss_dst),
    .iss_dst_en(iss_dst_en),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_src_en(iss_src_en),
    .iss_swz0(iss_swz0),
    .iss_swz1(iss_swz1),
    .iss_swz2(iss_swz2),
    .iss_wmask(iss_wmask),
    .iss_lane_mask(iss_lane_mask),
    .iss_tag(iss_tag),
    .iss_cfg_base(iss_cfg_base),
    .iss_cfg_count(iss_cfg_count),
    .head_valid(head_valid),
    .head_config(head_config),
    .head_warp(head_warp),
    .head_dst(head_dst),
    .head_dst_en(head_dst_en),
    .head_source(head_source),
    .head_source_enable(head_source_enable),
    .head_swizzle(head_swizzle),
    .head_write_mask(head_write_mask),
    .head_lane_mask(head_lane_mask),
    .head_tag(head_tag),
    .sequence_pop(sequence_pop),
    .head_remaining(head_remaining),
    .head_left(head_left),
    .room_held(room_held),
    .room_open(room_open),
    .table_base(table_base),
    .table_count(table_count),
    .al_valid(al_valid),
    .al_warp(al_warp),
    .collector_busy(collector_busy),
    .collector_warp(collector_warp),
    .allocate_write(pending_set),
    .alu_retire(alu_retire),
    .alu_warp(alu_checked_warp),
    .ls_retire(ls_retire),
    .ls_warp(ls_checked_warp),
    .hold_valid(hold_valid),
    .hold_warp(hold_warp),
    .head_parked(head_parked),
    .issue_hold(issue_hold),
    .allocate_error(allocate_error),
    .allocate_error_code(allocate_error_code),
    .alu_error(alu_error),
    .ls_error(ls_error),
    .err_valid(err_valid),
    .err_code(err_code),
    .err_warp(err_warp)
  );

  // component sequencer and allocation
  rf_sequencer #(
    .NUM_COLLECTORS(N)
  ) u_sequencer (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_config(head_config),
    .head_warp(head_warp),
    .head_dst(head_dst),
    .head_dst_en(head_dst_en),
    .head_source(head_source),
    .head_source_enable(head_source_enable),
    .head_swizzle(head_swizzle),
    .head_write_mask(head_write_mask),
    .head_lane_mask(head_lane_mask),
    .head_tag(head_tag),
    .sequence_pop(sequence_pop),
    .head_remaining(head_remaining),
    .head_left(head_left),
    .table_base(table_base),
    .table_count(table_count),
    .al_valid(al_valid),
    .al_warp(al_warp),
    .al_comp(al_comp),
    .al_lane_mask(al_lane_mask),
    .al_tag(al_tag),
    .al_last(al_last),
    .al_dst(al_dst),
    .al_dst_row(al_dst_row),
    .al_dst_write(al_dst_write),
    .al_source_read(al_source_read),
    .al_source_reg(al_source_reg),
    .al_source_comp(al_source_comp),
    .al_source_row(al_source_row),
    .al_source_bank(al_source_bank),
    .al_dst_word(al_dst_word),
    .al_source_word(al_source_word),
    .dst_pending(al_pending[3]),
    .source_pending(al_pending[2:0]),
    .alu_leave(alu_leave),
    .alu_warp(alu_warp),
    .alu_reg(alu_reg),
    .alu_comp(alu_comp),
    .ls_leave(ls_leave),
    .ls_warp(ls_warp),
    .ls_reg(ls_reg),
    .ls_comp(ls_comp),
    .write_live(write_live),
    .write_row(write_row),
    .hold_valid(hold_valid),
    .hold_bank(hold_bank),
    .hold_row(hold_row),
    .hold_comp(hold_comp),
    .war_hit(war_hit),
    .collector_free(collector_free),
    .allocate_select(allocate_select),
    .source_wait(source_wait),
    .source_blocked(source_blocked),
    .pending_set(pending_set),
    .allocate_error(allocate_error),
    .allocate_error_code(allocate_error_code),
    .head_parked(head_parked),
    .issue_hold(sequence_hold)
  );

  // the issue port takes nothing while a component operation waits for a hazard, or while dispatch has passed a
  // collector over twice
  assign issue_hold = sequence_hold | dispatch_hold;

  // scoreboard
  assign pending_word[2:0] = al_source_word;
  assign pending_word[3] = al_dst_word;
  assign pending_bit[0] = {al_source_row[0][2:0], al_source_comp[0]};
  assign pending_bit[1] = {al_source_row[1][2:0], al_source_comp[1]};
  assign pending_bit[2] = {al_source_row[2][2:0], al_source_comp[2]};
  assign pending_bit[3] = {al_dst_row[2:0], al_comp};

  rf_scoreboard u_scoreboard (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .al_word(pending_word),
    .al_bit(pending_bit),
    .al_pending(al_pending),
    .port_index({ls_index, alu_index}),
    .port_pending({ls_pending, alu_pending}),
    .set_enable(pending_set),
    .set_index({al_dst_row, al_comp}),
    .clear_enable({ls_clear, alu_clear}),
    .clear_index({ls_index, alu_index})
  );

  // operand collectors
  assign collector_free = ~collector_busy | dispatch_select;

  for (genvar k = 0; k < N; k++) begin : gen_collector
    rf_collector u_collector (
      .clk(clk),
      .rst_q(rst_q),
      .scan_en(scan_en),
      .allocate(allocate_select[k]),
      .al_warp(al_warp),
      .al_comp(al_comp),
      .al_lane_mask(al_lane_mask),
      .al_tag(al_tag),
      .al_last(al_last),
      .al_dst(al_dst),
      .al_dst_row(al_dst_row),
      .al_dst_write(al_dst_write),
      .al_source_read(al_source_read),
      .al_source_reg(al_source_reg),
      .al_source_comp(al_source_comp),
      .al_source_row(al_source_row),
      .al_source_bank(al_source_bank),
      .source_wait(source_wait),
      .source_blocked(source_blocked),
      .war_hit(war_hit[k]),
      .dispatch(dispatch_select[k]),
      .busy(collector_busy[k]),
      .complete(collector_complete[k]),
      .on_schedule(collector_on_schedule[k]),
      .complete_next(collector_complete_next[k]),
      .complete_later(collector_complete_later[k]),
      .complete_third(collector_complete_third[k]),
      .warp(collector_warp[k]),
      .comp(collector_comp[k]),
      .lane_mask(collector_lane_mask[k]),
      .tag(collector_tag[k]),
      .last(collector_last[k]),
      .dst(collector_dst[k]),
      .dst_write(collector_dst_write[k]),
      .slot_zero(collector_zero[k]),
      .slot_data(collector_data[k]),
      .slot_request(slot_request[k]),
      .slot_blocked(slot_blocked[k]),
      .slot_row(slot_row[k]),
      .slot_bank(slot_bank[k]),
      .slot_grant(slot_grant[k]),
      .write_live(write_live),
      .write_row(write_row),
      .hold_valid(hold_valid),
      .hold_bank(hold_bank),
      .hold_row(hold_row),
      .alu_valid(alu_valid),
      .alu_warp(alu_warp),
      .alu_reg(alu_reg),
      .alu_comp(alu_comp),
      .alu_lane_mask(alu_lane_mask),
      .ls_valid(ls_valid),
      .ls_warp(ls_warp),
      .ls_reg(ls_reg),
      .ls_comp(ls_comp),
      .ls_lane_mask(ls_lane_mask),
      .slot_select(slot_select[k]),
      .slot_fill(slot_fill[k])
    );
  end

  // bank arbiter
  rf_bank_arbiter #(
    .NUM_COLLECTORS(N)
  ) u_arbiter (
    .slot_request(slot_request),
    .slot_blocked(slot_blocked),
    .slot_row(slot_row),
    .slot_bank(slot_bank),
    .older(older),
    .write_row(write_row),
    .write_read_request(write_read_request),
    .write_write_request(write_write_request),
    .bank_chip_enable(next_chip_enable),
    .bank_write_enable(next_write_enable),
    .bank_address(next_address),
    .write_grant(write_grant),
    .slot_grant(slot_grant)
  );

  // crossbar and swizzle network
  rf_crossbar #(
    .NUM_COLLECTORS(N)
  ) u_crossbar (
    .bank_data(bank_data),
    .alu_data(alu_data),
    .ls_data(ls_data),
    .slot_select(slot_select),
    .slot_fill(slot_fill)
  );

  // register banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    rf_bank u_bank (
      .clk(clk),
      .rst_q(rst_q),
      .scan_en(scan_en),
      .next_chip_enable(next_chip_enable[b]),
      .next_write_enable(next_write_enable[b]),
      .next_address(next_address[b]),
      .write_grant(write_grant[b]),
      .read_data(bank_data[b]),
      .alu_select(alu_select[b]),
      .alu_load(alu_hand_off & alu_claim[b]),
      .alu_checked_legal(alu_stage_legal),
      .alu_row(alu_stage_row),
      .alu_lane_mask(alu_stage_lane_mask),
      .alu_data(alu_stage_data),
      .ls_load(ls_hand_off & ls_claim[b]),
      .ls_checked_legal(ls_stage_legal),
      .ls_row(ls_stage_row),
      .ls_lane_mask(ls_stage_lane_mask),
      .ls_data(ls_stage_data),
      .write_live(write_live[b]),
      .write_row(write_row[b]),
      .write_read_request(write_read_request[b]),
      .write_write_request(write_write_request[b]),
      .write_can_take(write_can_take[b])
    );
  end

`ifndef SYNTHESIS
  // A gated macro keeps its read data on edges without chip enable, so data taken late would still look
  // right. Read data is taken by a slot or the write stage's merge only in the cycle after a read. A shift
  // leaves the slot selects and bank enables as the chains leave them, so the check is off from the shift
  // until the reset that follows it has acted.
  logic after_shift = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      after_shift <= 1'b1;
    end else if (rst_q) begin
      after_shift <= 1'b0;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_read_check
    logic taken;

    always_comb begin
      taken = gen_bank[b].u_bank.merge;
      for (int k = 0; k < N; k++) begin
        for (int i = 0; i < SOURCES; i++) begin
          taken = taken | slot_select[k][i][b];
        end
      end
    end

    read_data_after_read: assert property (@(posedge clk) disable iff (rst_q | scan_en | after_shift)
      taken |-> $past(gen_bank[b].u_bank.chip_enable & ~gen_bank[b].u_bank.write_enable))
      else $error("bank %0d: read data taken in a cycle that follows no read", b);
  end

  // The issue port accepts an operation only with room for it: no component operation waits for a collector
  // at the two edges after an operation's acceptance, while opr_ready keeps dispatch going. One collector at
  // most is on schedule.
  logic accepted;
  logic collector_short;

  assign accepted = iss_valid & iss_ready & ~iss_cfg & (iss_wmask != 4'd0);
  assign collector_short = al_valid & ~u_sequencer.hazard & ~u_sequencer.order_block & (collector_free == '0);

  room_for_accepted: assert property (@(posedge clk) disable iff (rst_q | scan_en | after_shift)
    ($past(accepted) | $past(accepted, 2)) & $past(opr_ready) & $past(opr_ready, 2) & $past(opr_ready, 3)
      |-> ~collector_short)
    else $error("a component operation waits for a collector within two edges of an acceptance");

  one_on_schedule: assert property (@(posedge clk) disable iff (rst_q | scan_en | after_shift)
    $onehot0(collector_on_schedule))
    else $error("more than one collector on schedule");

  // a component operation parks only into a free entry, so that no parked one is overwritten
  park_into_free_entry: assert property (@(posedge clk) disable iff (rst_q | scan_en | after_shift)
    u_sequencer.park_add |-> ~u_sequencer.park_valid[1])
    else $error("a component operation parked while both park entries were taken");
`endif

  // write stage order
  // the ALU port goes first where both ports claim one write stage, unless the load/store port lost such a claim
  // and has not handed off since. a load/store write therefore loses its write stage once at most.
  assign ls_blocked = ls_first ? 4'd0 : alu_claim;
  assign alu_blocked = ls_first ? ls_claim : 4'd0;
  assign alu_select = alu_claim & ~alu_blocked;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ls_first <= 1'b0;
    end else if (ls_first) begin
      ls_first <= ~ls_hand_off;
    end else begin
      ls_first <= (alu_claim & ls_claim & write_can_take) != '0;
    end
  end

  // write-back ports
  // two write-backs of one register component that leave both port registers at one edge would both find it
  // pending and retire its writer twice. the load/store one is dropped and reported instead.
  assign ls_duplicate = alu_clear & (alu_index == ls_index);

  rf_wb_port u_alu_port (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .wb_valid(alu_wb_valid),
    .wb_ready(alu_wb_ready),
    .wb_warp(alu_wb_warp),
    .wb_reg(alu_wb_reg),
    .wb_comp(alu_wb_comp),
    .wb_lane_mask(alu_wb_lane_mask),
    .wb_data(alu_wb_data),
    .table_base(table_base),
    .table_count(table_count),
    .head_valid(alu_valid),
    .head_warp(alu_warp),
    .head_reg(alu_reg),
    .head_comp(alu_comp),
    .head_lane_mask(alu_lane_mask),
    .head_data(alu_data),
    .head_index(alu_index),
    .head_pending(alu_pending),
    .hold_live(hold_valid[0]),
    .hold_warp(hold_warp[0]),
    .hold_bank(hold_bank[0]),
    .hold_row(hold_row[0]),
    .hold_comp(hold_comp[0]),
    .claim(alu_claim),
    .blocked(alu_blocked),
    .can_take(write_can_take),
    .hand_off(alu_hand_off),
    .stage_row(alu_stage_row),
    .stage_lane_mask(alu_stage_lane_mask),
    .stage_data(alu_stage_data),
    .stage_legal(alu_stage_legal),
    .leave(alu_leave),
    .clear(alu_clear),
    .retire(alu_retire),
    .error(alu_error),
    .checked_warp(alu_checked_warp)
  );

  rf_wb_port u_ls_port (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .wb_valid(ls_wb_valid),
    .wb_ready(ls_wb_ready),
    .wb_warp(ls_wb_warp),
    .wb_reg(ls_wb_reg),
    .wb_comp(ls_wb_comp),
    .wb_lane_mask(ls_wb_lane_mask),
    .wb_data(ls_wb_data),
    .table_base(table_base),
    .table_count(table_count),
    .head_valid(ls_valid),
    .head_warp(ls_warp),
    .head_reg(ls_reg),
    .head_comp(ls_comp),
    .head_lane_mask(ls_lane_mask),
    .head_data(ls_data),
    .head_index(ls_index),
    .head_pending(ls_pending & ~ls_duplicate),
    .hold_live(hold_valid[1]),
    .hold_warp(hold_warp[1]),
    .hold_bank(hold_bank[1]),
    .hold_row(hold_row[1]),
    .hold_comp(hold_comp[1]),
    .claim(ls_claim),
    .blocked(ls_blocked),
    .can_take(write_can_take),
    .hand_off(ls_hand_off),
    .stage_row(ls_stage_row),
    .stage_lane_mask(ls_stage_lane_mask),
    .stage_data(ls_stage_data),
    .stage_legal(ls_stage_legal),
    .leave(ls_leave),
    .clear(ls_clear),
    .retire(ls_retire),
    .error(ls_error),
    .checked_warp(ls_checked_warp)
  );

  // dispatch and operand output buffer
  rf_dispatch #(
    .NUM_COLLECTORS(N)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .allocate_select(allocate_select),
    .collector_busy(collector_busy),
    .collector_complete(collector_complete),
    .collector_on_schedule(collector_on_schedule),
    .collector_complete_next(collector_complete_next),
    .collector_complete_later(collector_complete_later),
    .collector_complete_third(collector_complete_third),
    .collector_warp(collector_warp),
    .collector_comp(collector_comp),
    .collector_lane_mask(collector_lane_mask),
    .collector_tag(collector_tag),
    .collector_last(collector_last),
    .collector_dst(collector_dst),
    .collector_dst_write(collector_dst_write),
    .collector_zero(collector_zero),
    .collector_data(collector_data),
    .dispatch_select(dispatch_select),
    .older(older),
    .dispatch_hold(dispatch_hold),
    .room_held(room_held),
    .room_open(room_open),
    .opr_valid(opr_valid),
    .opr_ready(opr_ready),
    .opr_a(opr_a),
    .opr_b(opr_b),
    .opr_c(opr_c),
    .opr_lane_mask(opr_lane_mask),
    .opr_comp(opr_comp),
    .opr_warp(opr_warp),
    .opr_dst(opr_dst),
    .opr_dst_en(opr_dst_en),
    .opr_tag(opr_tag),
    .opr_last(opr_last)
  );

endmodule
