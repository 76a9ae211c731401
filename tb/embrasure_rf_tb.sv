`timescale 1ns / 1ps

module embrasure_rf_tb;

  import rf_ref_pkg::*;

  localparam int ALU = 0;
  localparam int LS = 1;

  localparam int KIND_ALU = 0;
  localparam int KIND_LOAD = 1;
  localparam int KIND_STORE = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic iss_valid = '0;
  logic iss_ready;
  logic iss_cfg = '0;
  logic [3:0] iss_warp = '0;
  logic [7:0] iss_dst = '0;
  logic iss_dst_en = '0;
  logic [7:0] iss_src0 = '0;
  logic [7:0] iss_src1 = '0;
  logic [7:0] iss_src2 = '0;
  logic [2:0] iss_src_en = '0;
  logic [7:0] iss_swz0 = '0;
  logic [7:0] iss_swz1 = '0;
  logic [7:0] iss_swz2 = '0;
  logic [3:0] iss_wmask = '0;
  logic [7:0] iss_lane_mask = '0;
  logic [7:0] iss_tag = '0;
  logic [7:0] iss_cfg_base = '0;
  logic [8:0] iss_cfg_count = '0;

  logic wb_valid[2] = '{default: '0};
  logic [3:0] wb_warp[2] = '{default: '0};
  logic [7:0] wb_reg[2] = '{default: '0};
  logic [1:0] wb_comp[2] = '{default: '0};
  logic [7:0] wb_lane_mask[2] = '{default: '0};
  logic [255:0] wb_data[2] = '{default: '0};
  logic wb_ready[2];

  logic ls_wb_ready;
  logic alu_wb_ready;

  logic err_valid;
  logic [2:0] err_code;
  logic [3:0] err_warp;

  logic opr_valid;
  logic opr_ready = '0;
  logic [255:0] opr_a;
  logic [255:0] opr_b;
  logic [255:0] opr_c;
  logic [7:0] opr_lane_mask;
  logic [1:0] opr_comp;
  logic [3:0] opr_warp;
  logic [7:0] opr_dst;
  logic opr_dst_en;
  logic [7:0] opr_tag;
  logic opr_last;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  embrasure_rf dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .ls_wb_valid(wb_valid[LS]),
    .ls_wb_ready(ls_wb_ready),
    .ls_wb_warp(wb_warp[LS]),
    .ls_wb_reg(wb_reg[LS]),
    .ls_wb_comp(wb_comp[LS]),
    .ls_wb_lane_mask(wb_lane_mask[LS]),
    .ls_wb_data(wb_data[LS]),
    .err_valid(err_valid),
    .err_code(err_code),
    .err_warp(err_warp),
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
    .opr_last(opr_last),
    .alu_wb_valid(wb_valid[ALU]),
    .alu_wb_ready(alu_wb_ready),
    .alu_wb_warp(wb_warp[ALU]),
    .alu_wb_reg(wb_reg[ALU]),
    .alu_wb_comp(wb_comp[ALU]),
    .alu_wb_lane_mask(wb_lane_mask[ALU]),
    .alu_wb_data(wb_data[ALU]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign wb_ready[ALU] = alu_wb_ready;
  assign wb_ready[LS] = ls_wb_ready;

  // clock from +period_ns
  real period_ns = 1.176;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // random numbers of the bench's own, the same on every simulator
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic row_t random_row();
    row_t value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  // run state
  string test_name = "smoke";
  string case_name = "";
  bit trace = 0;
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 200000;
  int failures = 0;
  bit strict_errors = 0;
  bit ever_reset = 0;
  bit model_live = 0;
  bit [7:0] reset_history = '0;
  bit reconcile_pending = 0;
  longint last_reset_edge = -1000;
  int idle_without_issue_room = 0;
  bit shift_state = 0;

  function automatic void fail(string reason);
    $display("BENCH FAIL cycle %0d test %s seed %0d: %s", cycle, test_name, seed, reason);
    failures++;
    $error("%s", reason);
    $finish;
  endfunction

  // issue agent
  request_t issue_queue[$];
  bit issue_holding = 0;
  int issue_gap_percent = 0;
  longint last_issue_edge = -1000;
  longint accepted_requests = 0;

  // execution side
  typedef struct {
    component_t item;
    bit legal;
    int error_code;
    bit [3:0] warp;
    bit [7:0] register;
    bit [1:0] comp;
    bit [7:0] lane_mask;
    row_t data;
    longint due;
    int port;
  } write_back_t;

  write_back_t wb_pool[$];
  write_back_t port_queue[2][$];
  write_back_t stale_reserve[$];
  write_back_t held_results[$];
  bit port_holding[2] = '{default: '0};
  int port_gap_percent = 0;
  longint last_wb_edge = -1000;
  longint port_edges[2][$];
  bit hold_results = 0;
  int wb_delay_min = 0;
  int wb_delay_max = 6;
  int wb_port_policy = 2;
  int wb_mask_policy = 0;
  int load_outstanding[16][256] = '{default: '{default: '0}};

  // outputs as seen before the coming edge
  bit seen_iss_ready = 0;
  bit seen_wb_ready[2] = '{default: '0};
  bit seen_opr_valid = 0;
  logic [255:0] seen_opr_a = '0;
  logic [255:0] seen_opr_b = '0;
  logic [255:0] seen_opr_c = '0;
  logic [7:0] seen_opr_lane_mask = '0;
  logic [1:0] seen_opr_comp = '0;
  logic [3:0] seen_opr_warp = '0;
  logic [7:0] seen_opr_dst = '0;
  logic seen_opr_dst_en = '0;
  logic [7:0] seen_opr_tag = '0;
  logic seen_opr_last = '0;

  // operand port
  component_t expected_delivery[16][$];
  int ready_percent = 100;
  bit prev_opr_valid = 0;
  bit prev_opr_ready = 0;
  bit prev_transfer = 0;
  logic [255:0] prev_opr_a = '0;
  logic [255:0] prev_opr_b = '0;
  logic [255:0] prev_opr_c = '0;
  logic [7:0] prev_opr_lane_mask = '0;
  logic [1:0] prev_opr_comp = '0;
  logic [3:0] prev_opr_warp = '0;
  logic [7:0] prev_opr_dst = '0;
  logic prev_opr_dst_en = '0;
  logic [7:0] prev_opr_tag = '0;
  logic prev_opr_last = '0;
  longint presented_edge[int];
  longint delivered_edge[int];
  longint delivered_count = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_count = 0;
  longint first_delivery_edge = -1;
  longint last_delivery_edge = -1;
  longint last_progress_cycle = 0;

  // six-cycle latency of each operation's first component operation
  localparam int LATENCY_RULE = 0;
  localparam int LATENCY_OUTSIDE = 1;
  localparam int LATENCY_HELD_WRITE = 2;
  localparam int LATENCY_ASSERTED = 3;
  localparam longint NEVER = 64'sd1 << 40;
  // collectors of the block (NUM_COLLECTORS)
  localparam int COLLECTORS = 6;

  typedef struct {
    component_t first;
    longint accepted;
    int kind;
  } latency_watch_t;

  latency_watch_t latency_watches[$];
  latency_watch_t latency_late[$];
  bit latency_asserted[int];
  longint ready_low_edges[$];
  int latency_checked = 0;
  int latency_conflicts = 0;
  int latency_held_writes = 0;
  int latency_outside = 0;

  // component operations and write-backs that may meet a watched operation at its banks
  typedef struct {
    component_t item;
    longint accepted;
    int index;
  } flight_t;

  typedef struct {
    int port;
    int bank;
    int row;
    longint taken;
    bit writes;
    bit full;
    longint landed;
  } wb_record_t;

  flight_t flights[$];
  wb_record_t wb_records[$];
  longint port_left_floor[2] = '{default: -1000};
  longint written_at[longint];

  // errors by source: configuration, allocation, ALU write-back, load/store write-back
  typedef struct {
    int code;
    bit [3:0] warp;
    longint arose;
    longint deadline;
    longint earliest;
    int id;
  } error_t;

  error_t expected_errors[4][$];
  int error_deadline = 4;
  int skipped_errors = 0;
  int reported_errors = 0;
  longint last_error_edge = -1000;
  longint source_report_edge[4] = '{default: -1000};
  int previous_code = 0;

  // exact error port, for directed runs in which every event arises at an edge that follows from the issue
  // timing of an otherwise idle block
  bit error_exact = 0;
  longint exact_start = 0;
  longint head_free_edge = -1000;
  error_event_t exact_events[$];
  int exact_next = 0;
  error_report_t exact_reports[$];

  function automatic void exact_event(longint at, int source, int code, bit [3:0] warp);
    error_event_t entry;
    int index = exact_events.size();
    entry.at = at;
    entry.source = source;
    entry.code = code;
    entry.warp = warp;
    while (index > exact_next && exact_events[index - 1].at > at)
      index--;
    exact_events.insert(index, entry);
  endfunction

  // an event may be lost only while an older event of its source waits in the flag, so it must have arisen
  // by the edge at which that older event was reported
  function automatic void check_lost(int source, error_t entry);
    if (entry.arose > source_report_edge[source] + 1)
      fail($sformatf("error code %0d warp %0d, arisen at edge %0d, lost although its source reported nothing since edge %0d",
                     entry.code, entry.warp, entry.arose, source_report_edge[source]));
  endfunction

  function automatic int error_source(int code);
    case (code)
      ERROR_CFG: return 0;
      ERROR_SRC: return 1;
      ERROR_DST: return 1;
      ERROR_ALU_WB: return 2;
      ERROR_LS_WB: return 3;
      default: return -1;
    endcase
  endfunction

  // id names the component operation of an allocation error, and is -1 for the other sources. Outside the
  // strict cases an allocation error is due 200 edges after its component operation is delivered, since
  // allocation comes before delivery but may wait for a collector for any number of cycles.
  function automatic void expect_error(int code, bit [3:0] warp, longint arose, int id = -1);
    error_t entry;
    entry.code = code;
    entry.warp = warp;
    entry.arose = arose;
    entry.earliest = arose;
    entry.deadline = strict_errors ? arose + error_deadline : arose + 200;
    entry.id = id;
    expected_errors[error_source(code)].push_back(entry);
  endfunction

  function automatic longint error_due(error_t entry);
    if (strict_errors || entry.id < 0)
      return entry.deadline;
    if (!presented_edge.exists(entry.id))
      return NEVER;
    return presented_edge[entry.id] + 200 > entry.deadline ? presented_edge[entry.id] + 200 : entry.deadline;
  endfunction

  function automatic int errors_owed();
    return expected_errors[0].size() + expected_errors[1].size() + expected_errors[2].size() +
           expected_errors[3].size() + losses_open();
  endfunction

  function automatic int components_owed();
    int total = 0;
    for (int warp = 0; warp < 16; warp++)
      total += expected_delivery[warp].size();
    return total;
  endfunction

  function automatic int results_owed();
    int total = wb_pool.size() + held_results.size() + port_queue[ALU].size() + port_queue[LS].size();
    return total;
  endfunction

  // bank writes reported by the macro models
  function automatic void check_macro_writes();
    while (rf_sram_log_pkg::writes.size() > 0 && rf_sram_log_pkg::writes[0].cycle < cycle) begin
      rf_sram_log_pkg::macro_write_t first = rf_sram_log_pkg::writes.pop_front();
      rf_sram_log_pkg::macro_write_t second;
      int partner = -1;
      row_t row;
      for (int i = 0; i < rf_sram_log_pkg::writes.size(); i++) begin
        if (rf_sram_log_pkg::writes[i].cycle == first.cycle && rf_sram_log_pkg::writes[i].bank == first.bank) begin
          partner = i;
          break;
        end
      end
      if (partner < 0 || first.half < 0 || first.bank < 0) begin
        fail($sformatf("macro %s wrote row %0d at edge %0d without its partner macro", first.instance_name,
                       first.address, first.cycle));
        return;
      end
      second = rf_sram_log_pkg::writes[partner];
      rf_sram_log_pkg::writes.delete(partner);
      if (second.half == first.half || second.address != first.address) begin
        fail($sformatf("bank %0d macros written at one edge with rows %0d and %0d", first.bank, first.address,
                       second.address));
        return;
      end
      if (first.half == 0)
        row = {second.data, first.data};
      else
        row = {first.data, second.data};
      if (!model_live) begin
        bank_image[first.bank][first.address] = row;
      end else begin
        string problem = bank_write(first.bank, first.address, row);
        if (problem != "") begin
          fail(problem);
          return;
        end
        land_record(first.bank, first.address, first.cycle);
      end
    end
  endfunction

  // outputs after the edge before this cycle
  function automatic void observe();
    bit reset_last = !reset_history[0];
    bit reset_before = !reset_history[1];
    bit reset_third = !reset_history[2];

    seen_iss_ready = iss_ready;
    seen_wb_ready[ALU] = alu_wb_ready;
    seen_wb_ready[LS] = ls_wb_ready;
    seen_opr_valid = opr_valid;
    seen_opr_a = opr_a;
    seen_opr_b = opr_b;
    seen_opr_c = opr_c;
    seen_opr_lane_mask = opr_lane_mask;
    seen_opr_comp = opr_comp;
    seen_opr_warp = opr_warp;
    seen_opr_dst = opr_dst;
    seen_opr_dst_en = opr_dst_en;
    seen_opr_tag = opr_tag;
    seen_opr_last = opr_last;

    if (rf_sram_log_pkg::failures > 0)
      fail(rf_sram_log_pkg::first_failure);
    check_macro_writes();
    if (shift_state)
      return;

    if (ever_reset) begin
      if ($isunknown({iss_ready, alu_wb_ready, ls_wb_ready, opr_valid, err_valid}))
        fail($sformatf("unknown control output: iss_ready %b alu_wb_ready %b ls_wb_ready %b opr_valid %b err_valid %b",
                       iss_ready, alu_wb_ready, ls_wb_ready, opr_valid, err_valid));
      if (reset_last || reset_before) begin
        if (iss_ready || alu_wb_ready || ls_wb_ready || opr_valid || err_valid)
          fail($sformatf("in reset: iss_ready %b alu_wb_ready %b ls_wb_ready %b opr_valid %b err_valid %b", iss_ready,
                         alu_wb_ready, ls_wb_ready, opr_valid, err_valid));
      end else if (reset_third) begin
        if (!iss_ready || !alu_wb_ready || !ls_wb_ready)
          fail($sformatf("readies not raised one edge after the registered reset ends: %b %b %b", iss_ready,
                         alu_wb_ready, ls_wb_ready));
        if (opr_valid || err_valid)
          fail("operand or error valid right after reset");
      end
    end

    if (reconcile_pending && !reset_last && !reset_before) begin
      reset_state();
      reconcile_pending = 0;
      model_live = 1;
      rf_sram_log_pkg::checking = 1;
    end

    // held outputs
    if (prev_opr_valid && !prev_opr_ready && !reset_last) begin
      if (!opr_valid)
        fail("opr_valid dropped while opr_ready was low");
      else if (opr_a !== prev_opr_a || opr_b !== prev_opr_b || opr_c !== prev_opr_c ||
               opr_lane_mask !== prev_opr_lane_mask || opr_comp !== prev_opr_comp || opr_warp !== prev_opr_warp ||
               opr_dst !== prev_opr_dst || opr_dst_en !== prev_opr_dst_en || opr_tag !== prev_opr_tag ||
               opr_last !== prev_opr_last)
        fail("operand outputs changed while opr_valid was high and opr_ready low");
    end

    if (ever_reset && opr_valid) begin
      if ($isunknown({opr_lane_mask, opr_comp, opr_warp, opr_dst, opr_dst_en, opr_tag, opr_last}))
        fail("unknown operand control field while opr_valid is high");
      else if (expected_delivery[opr_warp].size() == 0)
        fail($sformatf("opr_valid for warp %0d, which has nothing to deliver", opr_warp));
      else if (!prev_opr_valid || prev_transfer || reset_last) begin
        int id = expected_delivery[opr_warp][0].id;
        if (!presented_edge.exists(id)) begin
          presented_edge[id] = cycle - 1;
        end
      end
    end

    // error port
    if (ever_reset && err_valid && err_code == ERROR_LOST) begin
      string problem = lost_report(cycle - 1, err_warp);
      if (strict_errors)
        fail($sformatf("lost events reported (sources %b) where every event must be reported", err_warp));
      else if (problem != "")
        fail(problem);
      reported_errors++;
      last_error_edge = cycle - 1;
    end else if (ever_reset && err_valid) begin
      int source;
      int found = -1;
      if ($isunknown({err_code, err_warp}))
        fail("unknown error code or warp while err_valid is high");
      source = error_source(err_code);
      if (source < 0)
        fail($sformatf("error code %0d is not defined", err_code));
      for (int i = 0; i < expected_errors[source].size(); i++) begin
        if (expected_errors[source][i].code == err_code && expected_errors[source][i].warp == err_warp) begin
          found = i;
          break;
        end
      end
      if (found < 0)
        fail($sformatf("unexpected error code %0d warp %0d (%0d events of its source owed)", err_code, err_warp,
                       expected_errors[source].size()));
      if (found > 0 && strict_errors)
        fail($sformatf("error code %0d warp %0d reported before an older event of its source (code %0d warp %0d)",
                       err_code, err_warp, expected_errors[source][0].code, expected_errors[source][0].warp));
      if (cycle - 1 < expected_errors[source][found].arose)
        fail($sformatf("error code %0d warp %0d reported before its cause", err_code, err_warp));
      skipped_errors += found;
      // an older event skipped by this report was lost before this one arose, so its lost bit is set by
      // edge cycle - 3 and is reported within the bound
      for (int i = 0; i < found; i++) begin
        check_lost(source, expected_errors[source][i]);
        lose(source, expected_errors[source][i].earliest, cycle - 3 + TURN_BOUND);
      end
      // a later event with the same code and warp may be the one reported, so it may be lost as early as this one
      for (int i = found + 1; i < expected_errors[source].size(); i++) begin
        if (expected_errors[source][i].code == err_code && expected_errors[source][i].warp == err_warp &&
            expected_errors[source][found].earliest < expected_errors[source][i].earliest)
          expected_errors[source][i].earliest = expected_errors[source][found].earliest;
      end
      for (int i = 0; i <= found; i++)
        void'(expected_errors[source].pop_front());
      reported_errors++;
      last_error_edge = cycle - 1;
      source_report_edge[source] = cycle - 1;
    end
    for (int source = 0; source < 4; source++) begin
      while (expected_errors[source].size() > 0 && error_due(expected_errors[source][0]) < cycle - 1) begin
        if (strict_errors)
          fail($sformatf("error code %0d warp %0d not reported by edge %0d", expected_errors[source][0].code,
                         expected_errors[source][0].warp, expected_errors[source][0].deadline));
        check_lost(source, expected_errors[source][0]);
        lose(source, expected_errors[source][0].earliest, -1);
        skipped_errors++;
        void'(expected_errors[source].pop_front());
      end
    end

    // lost bits known to be set are reported in their turn
    if (ever_reset && lost_due() >= 0) begin
      int turn = first_turn(previous_code);
      int reported = err_valid ? report_source(err_code) : -1;
      if (lost_due() < cycle - 1)
        fail($sformatf("lost bits set by edge %0d not reported by edge %0d", lost_due() - TURN_BOUND, lost_due()));
      else if (reported < 0 ||
               (reported - turn + TURN_BOUND) % TURN_BOUND > (SOURCE_LOST - turn + TURN_BOUND) % TURN_BOUND)
        fail($sformatf("lost bits wait at edge %0d, at which code %0d is reported after code %0d", cycle - 1,
                       err_valid ? err_code : 0, previous_code));
    end

    if (error_exact) begin
      error_event_t arising[$];
      string problem;
      while (exact_next < exact_events.size() && exact_events[exact_next].at <= cycle - 1) begin
        if (exact_events[exact_next].at < cycle - 1)
          fail($sformatf("the testbench placed an error event at edge %0d after that edge", exact_events[exact_next].at));
        arising.push_back(exact_events[exact_next]);
        exact_next++;
      end
      problem = watch_edge(cycle - 1, err_valid, err_code, err_warp, arising);
      if (problem != "")
        fail(problem);
      if (err_valid) begin
        error_report_t report;
        report.at = cycle - 1;
        report.code = err_code;
        report.warp = err_warp;
        exact_reports.push_back(report);
      end
    end
    previous_code = ever_reset && err_valid ? int'(err_code) : 0;

    // six-cycle latency
    while (latency_watches.size() > 0 && latency_watches[0].accepted + 8 <= cycle)
      judge_latency(latency_watches.pop_front());
    for (int i = 0; i < latency_late.size(); i++) begin
      if (presented_edge.exists(latency_late[i].first.id)) begin
        judge_late(latency_late[i]);
        latency_late.delete(i);
        i--;
      end
    end
    prune_latency();

    // every write-back reaches its bank
    if (model_live && owed_writes() > 0 && oldest_owed_write() < cycle - 200)
      fail($sformatf("a write-back accepted at edge %0d has not reached its bank", oldest_owed_write()));

    // an idle block has room on both write-back ports, and on the issue port at least every other cycle
    if (model_live && ever_reset && components_owed() == 0 && results_owed() == 0 && owed_writes() == 0 &&
        !issue_holding && !port_holding[ALU] && !port_holding[LS] && last_issue_edge < cycle - 12 &&
        last_wb_edge < cycle - 12 && last_reset_edge < cycle - 12) begin
      idle_without_issue_room = iss_ready ? 0 : idle_without_issue_room + 1;
      if (idle_without_issue_room > 1 || !alu_wb_ready || !ls_wb_ready)
        fail($sformatf("idle block without room: iss_ready %b alu_wb_ready %b ls_wb_ready %b", iss_ready,
                       alu_wb_ready, ls_wb_ready));
    end else begin
      idle_without_issue_room = 0;
    end

    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
    if (components_owed() == 0 && results_owed() == 0)
      last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > 4000)
      fail("watchdog: no operand delivered for 4000 cycles");
  endfunction

  // conditions of the six-cycle bound that are known at acceptance. A writer whose destination is still pending for
  // an older, delivered write of its warp is the listed miss latency:writer_behind_held_write of
  // tb/pending: write-backs carry no tag, so the writer waits for the older write-back however long the execution
  // side holds it.
  function automatic int latency_kind(request_t request, component_t first);
    if (latency_asserted.exists(int'(request.tag))) begin
      latency_asserted.delete(int'(request.tag));
      return LATENCY_ASSERTED;
    end
    if (expected_delivery[request.warp].size() != 0)
      return LATENCY_OUTSIDE;
    for (int source = 0; source < 3; source++) begin
      if (!source_ready(first, source))
        return LATENCY_OUTSIDE;
    end
    if (!destination_free(first))
      return LATENCY_HELD_WRITE;
    return LATENCY_RULE;
  endfunction

  // a directed operation whose bound holds by construction
  function automatic request_t asserted(request_t request);
    latency_asserted[int'(request.tag)] = 1;
    return request;
  endfunction

  function automatic longint version_key(int slot, int version);
    return longint'(slot) * 64'd1048576 + longint'(version);
  endfunction

  function automatic void land_record(int bank, int row, longint at);
    foreach (wb_records[i]) begin
      if (wb_records[i].writes && wb_records[i].landed < 0 && wb_records[i].bank == bank && wb_records[i].row == row) begin
        wb_records[i].landed = at;
        return;
      end
    end
  endfunction

  // edges by which each write-back has left its port register and hold entry, and has done with its bank. A
  // write stage requests its bank at once, so a full write hands off two edges before the macros write, and a
  // read-merge-write five. A write-back that writes nothing leaves one edge after the hold entry of its port is
  // free, and a dropped hold entry empties one edge after it is loaded.
  function automatic void record_edges(ref longint left[$], ref longint finished[$]);
    longint port_left[2];
    port_left[ALU] = port_left_floor[ALU];
    port_left[LS] = port_left_floor[LS];
    left.delete();
    finished.delete();
    foreach (wb_records[i]) begin
      wb_record_t record = wb_records[i];
      longint leaves;
      if (record.writes) begin
        leaves = record.landed < 0 ? NEVER : record.landed - (record.full ? 2 : 5);
        finished.push_back(record.landed < 0 ? NEVER : record.landed);
      end else begin
        leaves = (record.taken + 1 > port_left[record.port] ? record.taken + 1 : port_left[record.port]) + 1;
        finished.push_back(leaves);
      end
      left.push_back(leaves);
      if (leaves > port_left[record.port])
        port_left[record.port] = leaves;
    end
  endfunction

  // To meet the bound the first component operation must read its banks in the cycle after edge t + 2. It may
  // meet a conflict there from a write stage of one of those banks, from a write of one of its rows that has not
  // reached its bank, from two rows of its own in one bank, or from an older collector that may still read
  // another row of one of those banks. A writer also waits while an older write of its destination waits for its
  // bank. A collector that reads no bank meets no conflict.
  function automatic bit possible_bank_conflict(latency_watch_t watch);
    component_t first = watch.first;
    longint read = watch.accepted + 2;
    int row_of_bank[4] = '{default: -1};
    longint left[$];
    longint finished[$];
    for (int source = 0; source < 3; source++) begin
      int slot = first.source_slot[source];
      if (slot < 0)
        continue;
      if (row_of_bank[bank_of_slot(slot)] >= 0 && row_of_bank[bank_of_slot(slot)] != slot / 4)
        return 1;
      row_of_bank[bank_of_slot(slot)] = slot / 4;
    end

    // write-backs
    record_edges(left, finished);
    foreach (wb_records[i]) begin
      wb_record_t record = wb_records[i];
      if (record.taken >= read)
        continue;
      if (first.dst_en && record.bank == bank_of_slot(first.dst_slot) && record.row == first.dst_slot / 4 &&
          left[i] >= read)
        return 1;
      if (row_of_bank[record.bank] < 0)
        continue;
      if (record.row == row_of_bank[record.bank]) begin
        if (finished[i] >= read)
          return 1;
      end else if (record.writes && (record.landed == read + 2 || (!record.full && record.landed == read + 5))) begin
        return 1;
      end
    end

    // older collectors. One that requested before the cycle of the read still requests in it only if it was
    // denied in the cycle before.
    foreach (flights[i]) begin
      flight_t other = flights[i];
      if (other.item.id >= first.id)
        break;
      if (presented_edge.exists(other.item.id) && presented_edge[other.item.id] <= read + 3)
        continue;
      for (int source = 0; source < 3; source++) begin
        int slot = other.item.source_slot[source];
        longint request = first_request(other, source);
        if (slot < 0 || row_of_bank[bank_of_slot(slot)] < 0 || row_of_bank[bank_of_slot(slot)] == slot / 4 ||
            request > read)
          continue;
        if (request == read || bank_taken(bank_of_slot(slot), slot / 4, read - 1, first.id, finished))
          return 1;
      end
    end
    return 0;
  endfunction

  // the first cycle in which a source of an older component operation may request its bank: not before its
  // allocation, nor before the cycle after the transfer of the write-back that it waited for
  function automatic longint first_request(flight_t other, int source);
    int slot = other.item.source_slot[source];
    int version = other.item.source_version[source];
    longint request = other.accepted + 2 + other.index;
    if (slot < 0 || !versions[slot][version].written)
      return NEVER;
    if (written_at.exists(version_key(slot, version)) && written_at[version_key(slot, version)] + 1 > request)
      request = written_at[version_key(slot, version)] + 1;
    return request;
  endfunction

  // a read of the given row of a bank may be denied in the given cycle: the write stage takes the bank, a write
  // of the row blocks it, or an older collector, the reader's own included, may read another row of the bank
  function automatic bit bank_taken(int bank, int row, longint at, int first_id, ref longint finished[$]);
    foreach (wb_records[i]) begin
      wb_record_t record = wb_records[i];
      if (record.bank != bank)
        continue;
      if (record.writes && (record.landed == at + 2 || (!record.full && record.landed == at + 5)))
        return 1;
      if (record.row == row && record.taken <= at && finished[i] >= at)
        return 1;
    end
    foreach (flights[i]) begin
      flight_t other = flights[i];
      if (other.item.id >= first_id)
        break;
      if (presented_edge.exists(other.item.id) && presented_edge[other.item.id] <= at + 3)
        continue;
      for (int source = 0; source < 3; source++) begin
        int slot = other.item.source_slot[source];
        if (slot >= 0 && bank_of_slot(slot) == bank && slot / 4 != row && first_request(other, source) <= at)
          return 1;
      end
    end
    return 0;
  endfunction

  // opr_ready at 0 at an edge from acceptance to delivery, or to the given edge
  function automatic bit ready_fell(latency_watch_t watch, longint last);
    if (delivered_edge.exists(watch.first.id) && delivered_edge[watch.first.id] < last)
      last = delivered_edge[watch.first.id];
    foreach (ready_low_edges[i]) begin
      if (ready_low_edges[i] >= watch.accepted && ready_low_edges[i] <= last)
        return 1;
    end
    return 0;
  endfunction

  function automatic void trace_latency(latency_watch_t watch, string verdict);
    if (trace)
      $display("trace latency: warp %0d tag %h accepted at edge %0d, presented at edge %0d, %s", watch.first.warp,
               watch.first.tag, watch.accepted,
               presented_edge.exists(watch.first.id) ? presented_edge[watch.first.id] : -1, verdict);
  endfunction

  // an operation on the port after its bound, unless opr_ready fell on the way
  function automatic void judge_late(latency_watch_t watch);
    longint presented = presented_edge[watch.first.id];
    if (watch.kind != LATENCY_ASSERTED && ready_fell(watch, presented - 1)) begin
      latency_outside++;
      trace_latency(watch, "outside the rule");
      return;
    end
    latency_checked++;
    trace_latency(watch, "checked");
    fail($sformatf("operation of warp %0d tag %h accepted at edge %0d is on the operand port from edge %0d, %0d edges after its acceptance, where the bound is 6",
                   watch.first.warp, watch.first.tag, watch.accepted, presented, presented - watch.accepted));
  endfunction

  function automatic void judge_latency(latency_watch_t watch);
    if (watch.kind == LATENCY_RULE && ready_fell(watch, watch.accepted + 6))
      watch.kind = LATENCY_OUTSIDE;
    if (watch.kind == LATENCY_RULE && possible_bank_conflict(watch)) begin
      latency_conflicts++;
      trace_latency(watch, "left out for a possible bank conflict");
    end else if (watch.kind == LATENCY_OUTSIDE) begin
      latency_outside++;
      trace_latency(watch, "outside the rule");
    end else if (watch.kind == LATENCY_HELD_WRITE) begin
      latency_held_writes++;
      trace_latency(watch, "the listed miss writer_behind_held_write");
    end else if (!presented_edge.exists(watch.first.id)) begin
      latency_late.push_back(watch);
    end else if (presented_edge[watch.first.id] > watch.accepted + 6) begin
      judge_late(watch);
    end else begin
      latency_checked++;
      trace_latency(watch, "checked");
    end
  endfunction

  // flights and write-backs that no watched or later operation can meet
  function automatic void prune_latency();
    longint horizon = latency_watches.size() > 0 ? latency_watches[0].accepted : cycle;
    longint left[$];
    longint finished[$];
    if (latency_late.size() > 0 && latency_late[0].accepted < horizon)
      horizon = latency_late[0].accepted;
    for (int i = 0; i < flights.size(); i++) begin
      if (presented_edge.exists(flights[i].item.id) && presented_edge[flights[i].item.id] <= horizon) begin
        flights.delete(i);
        i--;
      end
    end
    record_edges(left, finished);
    while (wb_records.size() > 0 && finished[0] < horizon && left[0] < horizon) begin
      if (left[0] > port_left_floor[wb_records[0].port])
        port_left_floor[wb_records[0].port] = left[0];
      void'(wb_records.pop_front());
      void'(left.pop_front());
      void'(finished.pop_front());
    end
    while (ready_low_edges.size() > 0 && ready_low_edges[0] < horizon)
      void'(ready_low_edges.pop_front());
  endfunction

  function automatic void accept_request(request_t request);
    last_issue_edge = cycle;
    accepted_requests++;
    if (trace)
      $display("trace accepted at edge %0d: cfg %b warp %0d dst %0d dst_en %b src %0d %0d %0d src_en %b swz %h %h %h wmask %b lane_mask %h tag %h base %0d count %0d",
               cycle, request.cfg, request.warp, request.dst, request.dst_en, request.src[0], request.src[1],
               request.src[2], request.src_en, request.swz[0], request.swz[1], request.swz[2], request.wmask,
               request.lane_mask, request.tag, request.cfg_base, request.cfg_count);
    if (request.cfg) begin
      longint head = cycle > head_free_edge ? cycle : head_free_edge;
      head_free_edge = head + 2;
      if (!configure(request.warp, request.cfg_base, request.cfg_count)) begin
        expect_error(ERROR_CFG, request.warp, cycle + 1);
        if (error_exact)
          exact_event(head + 2, 0, ERROR_CFG, request.warp);
      end
    end else begin
      component_t components[$];
      latency_watch_t watch;
      longint head = cycle > head_free_edge ? cycle : head_free_edge;
      expand(request, components);
      head_free_edge = head + (components.size() == 0 ? 1 : components.size());
      if (error_exact) begin
        foreach (components[i]) begin
          if (components[i].error_code != 0)
            exact_event(head + 2 + i, 1, components[i].error_code, request.warp);
        end
      end
      if (components.size() == 0)
        return;
      watch.first = components[0];
      watch.accepted = cycle;
      watch.kind = latency_kind(request, components[0]);
      latency_watches.push_back(watch);
      foreach (components[i]) begin
        flight_t flight;
        flight.item = components[i];
        flight.accepted = cycle;
        flight.index = i;
        flights.push_back(flight);
        if (components[i].error_code != 0)
          expect_error(components[i].error_code, request.warp, cycle + 2 + i, components[i].id);
        expected_delivery[request.warp].push_back(components[i]);
        if (request.kind == KIND_LOAD && components[i].dst_en) begin
          load_outstanding[request.warp][request.dst]++;
        end
      end
    end
  endfunction

  function automatic bit [7:0] result_mask(component_t item);
    case (wb_mask_policy)
      0: return item.lane_mask;
      1: return chance(70) ? item.lane_mask : (chance(50) ? 8'hff : (chance(30) ? 8'h00 : 8'(random32())));
      2: return 8'hff;
      default: return 8'(random32());
    endcase
  endfunction

  function automatic void deliver();
    component_t expected;
    if (expected_delivery[seen_opr_warp].size() == 0) begin
      fail($sformatf("operand port delivered warp %0d, which has nothing to deliver", seen_opr_warp));
      return;
    end
    expected = expected_delivery[seen_opr_warp].pop_front();
    if (seen_opr_comp !== expected.comp || seen_opr_dst !== expected.dst || seen_opr_dst_en !== expected.dst_en ||
        seen_opr_lane_mask !== expected.lane_mask || seen_opr_tag !== expected.tag || seen_opr_last !== expected.last)
      fail($sformatf("warp %0d operation %0d: delivered comp %0d dst %0d dst_en %b lane_mask %h tag %h last %b, expected comp %0d dst %0d dst_en %b lane_mask %h tag %h last %b", seen_opr_warp,
                     expected.operation, seen_opr_comp, seen_opr_dst, seen_opr_dst_en, seen_opr_lane_mask, seen_opr_tag, seen_opr_last,
                     expected.comp, expected.dst, expected.dst_en, expected.lane_mask, expected.tag, expected.last));
    for (int source = 0; source < 3; source++) begin
      logic [255:0] seen = source == 0 ? seen_opr_a : (source == 1 ? seen_opr_b : seen_opr_c);
      if (!source_ready(expected, source))
        fail($sformatf("warp %0d operation %0d comp %0d: source %0d delivered before its producer's write-back",
                       seen_opr_warp, expected.operation, expected.comp, source));
      else if (seen !== source_value(expected, source))
        fail($sformatf("warp %0d operation %0d comp %0d tag %h: source %0d is %h, expected %h", seen_opr_warp,
                       expected.operation, expected.comp, expected.tag, source, seen, source_value(expected, source)));
    end
    if (!destination_free(expected))
      fail($sformatf("warp %0d operation %0d comp %0d delivered while an older write of its destination is owed",
                     seen_opr_warp, expected.operation, expected.comp));
    delivered_edge[expected.id] = cycle;
    delivered_count++;
    last_progress_cycle = cycle;
    if (first_delivery_edge < 0)
      first_delivery_edge = cycle;
    last_delivery_edge = cycle;
    if (cycle >= window_start && cycle < window_end)
      window_count++;
    if (expected.dst_en) begin
      write_back_t result;
      result.item = expected;
      result.legal = 1;
      result.error_code = 0;
      result.warp = expected.warp;
      result.register = expected.dst;
      result.comp = expected.comp;
      result.lane_mask = result_mask(expected);
      result.data = random_row();
      if (expected.kind == KIND_LOAD) begin
        result.port = LS;
        result.due = cycle + random_range(20, 40);
      end else if (expected.kind == KIND_ALU && wb_port_policy == 3) begin
        result.port = ALU;
        result.due = cycle + 4;
      end else begin
        result.port = wb_port_policy == 2 ? random_range(0, 1) : wb_port_policy;
        result.due = cycle + random_range(wb_delay_min, wb_delay_max);
      end
      if (hold_results)
        held_results.push_back(result);
      else
        wb_pool.push_back(result);
    end
  endfunction

  function automatic void transfer_result(int port);
    write_back_t result = port_queue[port].pop_front();
    wb_record_t record;
    last_wb_edge = cycle;
    port_edges[port].push_back(cycle);
    record.port = port;
    record.taken = cycle;
    record.landed = -1;
    record.writes = 0;
    record.full = 0;
    record.bank = (base_of[result.warp] + result.register + result.comp) % 4;
    record.row = (base_of[result.warp] + result.register) % 256;
    if (result.legal && model_live) begin
      record.bank = bank_of_slot(result.item.dst_slot);
      record.row = result.item.dst_slot / 4;
      record.writes = result.lane_mask != 0;
      record.full = result.lane_mask == 8'hff;
      written_at[version_key(result.item.dst_slot, result.item.dst_version)] = cycle;
    end
    wb_records.push_back(record);
    if (result.legal && model_live) begin
      write_back(result.item, result.lane_mask, result.data, cycle);
      if (result.item.kind == KIND_LOAD && load_outstanding[result.warp][result.register] > 0)
        load_outstanding[result.warp][result.register]--;
    end else begin
      expect_error(port == ALU ? ERROR_ALU_WB : ERROR_LS_WB, result.warp, cycle);
      if (error_exact)
        exact_event(cycle + 2, port == ALU ? 2 : 3, port == ALU ? ERROR_ALU_WB : ERROR_LS_WB, result.warp);
    end
  endfunction

  // scan shift leaves the block's state undefined until the next reset, which flushes what the testbench expects
  function automatic void enter_shift();
    scan_en = 1'b1;
    shift_state = 1;
    model_live = 0;
    rf_sram_log_pkg::checking = 0;
  endfunction

  // a reset flushes everything in flight; results still owed become stale
  function automatic void enter_reset();
    last_reset_edge = cycle;
    shift_state = 0;
    if (!reset_history[0])
      return;
    for (int warp = 0; warp < 16; warp++)
      expected_delivery[warp].delete();
    for (int source = 0; source < 4; source++) begin
      expected_errors[source].delete();
      source_report_edge[source] = -1000;
    end
    reset_losses();
    latency_watches.delete();
    latency_late.delete();
    flights.delete();
    wb_records.delete();
    port_left_floor = '{default: -1000};
    written_at.delete();
    ready_low_edges.delete();
    presented_edge.delete();
    foreach (wb_pool[i]) begin
      wb_pool[i].legal = 0;
      stale_reserve.push_back(wb_pool[i]);
    end
    wb_pool.delete();
    foreach (held_results[i]) begin
      held_results[i].legal = 0;
      stale_reserve.push_back(held_results[i]);
    end
    held_results.delete();
    for (int port = 0; port < 2; port++) begin
      foreach (port_queue[port][i])
        port_queue[port][i].legal = 0;
    end
    for (int warp = 0; warp < 16; warp++) begin
      for (int register = 0; register < 256; register++)
        load_outstanding[warp][register] = 0;
    end
    if (ever_reset)
      reconcile_pending = 1;
  endfunction

  // transfers at the edge just passed, from the outputs seen before it and the inputs held since
  function automatic void commit();
    bit live = rst_n && reset_history[0] && !shift_state;
    if (!rst_n) begin
      enter_reset();
      if (!ever_reset)
        reconcile_pending = 1;
      ever_reset = 1;
    end
    if (live && iss_valid && seen_iss_ready) begin
      accept_request(issue_queue.pop_front());
      issue_holding = 0;
    end
    prev_transfer = live && seen_opr_valid && opr_ready;
    if (prev_transfer)
      deliver();
    for (int port = 0; port < 2; port++) begin
      if (live && wb_valid[port] && seen_wb_ready[port]) begin
        transfer_result(port);
        port_holding[port] = 0;
      end
    end
    prev_opr_valid = seen_opr_valid;
    prev_opr_ready = opr_ready;
    if (!opr_ready)
      ready_low_edges.push_back(cycle);
    prev_opr_a = seen_opr_a;
    prev_opr_b = seen_opr_b;
    prev_opr_c = seen_opr_c;
    prev_opr_lane_mask = seen_opr_lane_mask;
    prev_opr_comp = seen_opr_comp;
    prev_opr_warp = seen_opr_warp;
    prev_opr_dst = seen_opr_dst;
    prev_opr_dst_en = seen_opr_dst_en;
    prev_opr_tag = seen_opr_tag;
    prev_opr_last = seen_opr_last;
    reset_history = {reset_history[6:0], rst_n};
  endfunction

  // inputs for the coming edge
  function automatic void drive_request(request_t request);
    iss_valid = 1'b1;
    iss_cfg = request.cfg;
    iss_warp = request.warp;
    if (request.cfg) begin
      iss_dst = 8'(random32());
      iss_dst_en = 1'(random32());
      iss_src0 = 8'(random32());
      iss_src1 = 8'(random32());
      iss_src2 = 8'(random32());
      iss_src_en = 3'(random32());
      iss_swz0 = 8'(random32());
      iss_swz1 = 8'(random32());
      iss_swz2 = 8'(random32());
      iss_wmask = 4'(random32());
      iss_lane_mask = 8'(random32());
      iss_tag = 8'(random32());
      iss_cfg_base = request.cfg_base;
      iss_cfg_count = request.cfg_count;
    end else begin
      iss_dst = request.dst;
      iss_dst_en = request.dst_en;
      iss_src0 = request.src[0];
      iss_src1 = request.src[1];
      iss_src2 = request.src[2];
      iss_src_en = request.src_en;
      iss_swz0 = request.swz[0];
      iss_swz1 = request.swz[1];
      iss_swz2 = request.swz[2];
      iss_wmask = request.wmask;
      iss_lane_mask = request.lane_mask;
      iss_tag = request.tag;
      iss_cfg_base = 8'(random32());
      iss_cfg_count = 9'(random32());
    end
  endfunction

  function automatic void drive_idle_issue();
    iss_valid = 1'b0;
    iss_cfg = 1'(random32());
    iss_warp = 4'(random32());
    iss_dst = 8'(random32());
    iss_dst_en = 1'(random32());
    iss_src0 = 8'(random32());
    iss_src1 = 8'(random32());
    iss_src2 = 8'(random32());
    iss_src_en = 3'(random32());
    iss_swz0 = 8'(random32());
    iss_swz1 = 8'(random32());
    iss_swz2 = 8'(random32());
    iss_wmask = 4'(random32());
    iss_lane_mask = 8'(random32());
    iss_tag = 8'(random32());
    iss_cfg_base = 8'(random32());
    iss_cfg_count = 9'(random32());
  endfunction

  function automatic void drive_port(int port);
    if (port_holding[port] && port_queue[port].size() > 0) begin
      wb_valid[port] = 1'b1;
      wb_warp[port] = port_queue[port][0].warp;
      wb_reg[port] = port_queue[port][0].register;
      wb_comp[port] = port_queue[port][0].comp;
      wb_lane_mask[port] = port_queue[port][0].lane_mask;
      wb_data[port] = port_queue[port][0].data;
    end else begin
      port_holding[port] = 0;
      wb_valid[port] = 1'b0;
      wb_warp[port] = 4'(random32());
      wb_reg[port] = 8'(random32());
      wb_comp[port] = 2'(random32());
      wb_lane_mask[port] = 8'(random32());
      wb_data[port] = random_row();
    end
  endfunction

  // hook for the traffic of the running test
  int traffic_mode = 0;

  function automatic void drive_agents();
    for (int i = 0; i < wb_pool.size(); i++) begin
      if (wb_pool[i].due <= cycle) begin
        port_queue[wb_pool[i].port].push_back(wb_pool[i]);
        wb_pool.delete(i);
        i--;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (!port_holding[port] && port_queue[port].size() > 0 && !chance(port_gap_percent))
        port_holding[port] = 1;
      drive_port(port);
    end
    generate_traffic();
    if (!issue_holding && issue_queue.size() > 0 && !chance(issue_gap_percent))
      issue_holding = 1;
    if (issue_holding)
      drive_request(issue_queue[0]);
    else
      drive_idle_issue();
    opr_ready = chance(ready_percent);
  endfunction

  // one process runs every cycle, so that its checks are compiled once
  event cycle_done;

  initial begin
    forever begin
      @(negedge clk);
      commit();
      cycle++;
      rf_sram_log_pkg::cycle = cycle;
      observe();
      drive_agents();
      if (trace)
        $display("trace %0d rst_n %b iss %b%b cfg %b warp %0d | opr %b%b warp %0d comp %0d tag %h dst %0d en %b | alu %b%b ls %b%b | err %b %0d %0d",
                 cycle, rst_n, iss_valid, iss_ready, iss_cfg, iss_warp, opr_valid, opr_ready, opr_warp, opr_comp,
                 opr_tag, opr_dst, opr_dst_en, wb_valid[ALU], alu_wb_ready, wb_valid[LS], ls_wb_ready, err_valid,
                 err_code, err_warp);
      if (wait_met())
        ->wait_done;
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  // waits that the cycle process decides, so that their checks are compiled once
  localparam int WAIT_NONE = 0;
  localparam int WAIT_STEPS = 1;
  localparam int WAIT_QUIET = 2;
  localparam int WAIT_HELD = 3;
  localparam int WAIT_ACCEPTED = 4;
  localparam int WAIT_DELIVERED = 5;
  localparam int WAIT_TRANSFER = 6;

  int wait_kind = 0;
  longint wait_argument = 0;
  longint wait_limit = 0;
  longint wait_started = 0;
  int quiet_cycles = 0;
  event wait_done;

  function automatic bit wait_met();
    bit met = 0;
    if (wait_kind == WAIT_NONE)
      return 0;
    case (wait_kind)
      WAIT_STEPS: met = cycle - wait_started >= wait_argument;
      WAIT_QUIET: begin
        quiet_cycles = quiet() ? quiet_cycles + 1 : 0;
        met = quiet_cycles >= 6;
      end
      WAIT_HELD: met = held_results.size() >= wait_argument;
      WAIT_ACCEPTED: met = issue_queue.size() == 0 && !issue_holding;
      WAIT_DELIVERED: met = delivered_edge.exists(int'(wait_argument));
      WAIT_TRANSFER: met = last_wb_edge != wait_argument;
      default: met = 1;
    endcase
    if (!met && cycle - wait_started > wait_limit) begin
      for (int source = 0; source < 4; source++) begin
        foreach (expected_errors[source][i])
          $display("owed error: code %0d warp %0d arose at edge %0d", expected_errors[source][i].code,
                   expected_errors[source][i].warp, expected_errors[source][i].arose);
        foreach (losses[source][i])
          $display("owed error: code %0d for an event of source %0d lost at edge %0d or later", ERROR_LOST, source,
                   losses[source][i]);
        foreach (lost_claims[source][i])
          $display("owed error: the code %0d report at edge %0d names source %0d, which has lost no event yet",
                   ERROR_LOST, lost_claims[source][i], source);
      end
      case (wait_kind)
        WAIT_QUIET: fail($sformatf("not quiet after %0d cycles: %0d requests, %0d operands, %0d results, %0d bank writes, %0d errors owed", wait_limit, issue_queue.size(),
                                   components_owed(), results_owed(), owed_writes(), errors_owed()));
        WAIT_HELD: fail($sformatf("only %0d of %0d results delivered", held_results.size(), wait_argument));
        WAIT_ACCEPTED: fail("issue port did not take the queued requests");
        WAIT_DELIVERED: fail($sformatf("component operation %0d not delivered", wait_argument));
        WAIT_TRANSFER: fail("write-back port did not take the result");
        default: fail("wait did not end");
      endcase
    end
    if (met)
      wait_kind = WAIT_NONE;
    return met;
  endfunction

  task automatic wait_for(int kind, longint argument, longint limit);
    if (kind == WAIT_STEPS && argument <= 0)
      return;
    wait_kind = kind;
    wait_argument = argument;
    wait_limit = limit;
    wait_started = cycle;
    quiet_cycles = 0;
    @(wait_done);
  endtask

  task automatic steps(int count);
    wait_for(WAIT_STEPS, count, count + 1);
  endtask

  task automatic wait_quiet(int limit = 3000);
    wait_for(WAIT_QUIET, 0, limit);
  endtask

  task automatic wait_held(int count, int limit = 200);
    wait_for(WAIT_HELD, count, limit);
  endtask

  task automatic wait_accepted(int limit = 500);
    wait_for(WAIT_ACCEPTED, 0, limit);
  endtask

  task automatic wait_delivered(int id, int limit = 300);
    wait_for(WAIT_DELIVERED, id, limit);
  endtask

  task automatic wait_transfer(int limit = 100);
    wait_for(WAIT_TRANSFER, last_wb_edge, limit);
  endtask

  // requests

  // tags step through every value in a scrambled order, without a random draw, so that the order in which a
  // simulator evaluates arguments does not matter
  int tag_count = 0;

  function automatic bit [7:0] next_tag();
    tag_count++;
    return 8'(tag_count * 97 + seed * 13);
  endfunction
  function automatic request_t config_request(int warp, int base, int count);
    request_t request;
    request.cfg = 1;
    request.warp = warp;
    request.cfg_base = base;
    request.cfg_count = count;
    request.kind = KIND_ALU;
    return request;
  endfunction

  function automatic request_t operation(int warp, int dst, bit dst_en, int src0, int src1, int src2,
                                         bit [2:0] src_en, bit [7:0] swz0, bit [7:0] swz1, bit [7:0] swz2,
                                         bit [3:0] wmask, bit [7:0] lane_mask);
    request_t request;
    request.cfg = 0;
    request.warp = warp;
    request.dst = dst;
    request.dst_en = dst_en;
    request.src[0] = src0;
    request.src[1] = src1;
    request.src[2] = src2;
    request.src_en = src_en;
    request.swz[0] = swz0;
    request.swz[1] = swz1;
    request.swz[2] = swz2;
    request.wmask = wmask;
    request.lane_mask = lane_mask;
    request.tag = next_tag();
    request.kind = KIND_ALU;
    return request;
  endfunction

  localparam bit [7:0] IDENTITY = 8'b11_10_01_00;
  localparam bit [7:0] REVERSE = 8'b00_01_10_11;

  function automatic void send(request_t request);
    issue_queue.push_back(request);
  endfunction

  function automatic void configure_warp(int warp, int base, int count);
    send(config_request(warp, base, count));
  endfunction

  // reads every component of a register through all three sources
  function automatic void read_register(int warp, int register);
    bit [7:0] swizzle = 8'(random32());
    bit [7:0] lane_mask = 8'(random32());
    send(operation(warp, 0, 0, register, register, register, 3'b111, IDENTITY, REVERSE, swizzle, 4'hf, lane_mask));
  endfunction

  function automatic bit quiet();
    return issue_queue.size() == 0 && !issue_holding && components_owed() == 0 && results_owed() == 0 &&
           owed_writes() == 0 && errors_owed() == 0 && !port_holding[ALU] && !port_holding[LS];
  endfunction

  task automatic reset_block(int low_cycles);
    rst_n = 1'b0;
    steps(low_cycles);
    rst_n = 1'b1;
    steps(2);
  endtask

  // results held back by the test, sent when it says so
  function automatic int find_held(int warp, int register, int comp);
    foreach (held_results[i]) begin
      if (held_results[i].warp == warp && held_results[i].register == register && held_results[i].comp == comp)
        return i;
    end
    return -1;
  endfunction

  function automatic void release_result(int warp, int register, int comp, int port, bit [7:0] lane_mask);
    int index;
    write_back_t result;
    index = find_held(warp, register, comp);
    if (index < 0) begin
      fail($sformatf("no held result for warp %0d r%0d.%0d", warp, register, comp));
      return;
    end
    if (port != ALU && port != LS) begin
      fail($sformatf("no write-back port %0d", port));
      return;
    end
    result = held_results[index];
    held_results.delete(index);
    result.port = port;
    result.lane_mask = lane_mask;
    port_queue[port].push_back(result);
  endfunction

  function automatic void bogus_result(int port, int warp, int register, int comp, bit [7:0] lane_mask);
    write_back_t result;
    result.legal = 0;
    result.warp = warp;
    result.register = register;
    result.comp = comp;
    result.lane_mask = lane_mask;
    result.data = random_row();
    result.port = port;
    result.due = cycle;
    port_queue[port].push_back(result);
  endfunction

  // random traffic
  int traffic_warps[$];
  int traffic_registers = 8;
  int traffic_out_of_range = 0;
  int traffic_bogus = 0;
  int traffic_mask_zero = 3;
  int traffic_store = 15;
  bit traffic_on = 0;

  function automatic bit [7:0] random_swizzle(int identity_percent);
    return chance(identity_percent) ? IDENTITY : 8'(random32());
  endfunction

  function automatic request_t random_operation(int warp);
    request_t request;
    int limit = count_of[warp] > 0 ? count_of[warp] : traffic_registers;
    int pool = traffic_registers < limit ? traffic_registers : limit;
    // one random draw a statement, so that every simulator draws in the same order
    request.cfg = 0;
    request.warp = warp;
    request.kind = KIND_ALU;
    request.dst = random_range(0, pool - 1);
    request.dst_en = !chance(traffic_store);
    for (int source = 0; source < 3; source++)
      request.src[source] = random_range(0, pool - 1);
    request.src_en = 3'(random32());
    for (int source = 0; source < 3; source++)
      request.swz[source] = random_swizzle(50);
    if (chance(traffic_mask_zero))
      request.wmask = 4'h0;
    else
      request.wmask = chance(50) ? 4'hf : 4'(random32());
    request.lane_mask = chance(60) ? 8'hff : 8'(random32());
    request.tag = next_tag();
    if (chance(traffic_out_of_range)) begin
      int which = random_range(0, 3);
      if (which == 3)
        request.dst = random_range(limit, 255);
      else
        request.src[which] = random_range(limit, 255);
    end
    return request;
  endfunction

  function automatic void generate_traffic();
    if (!traffic_on)
      return;
    case (traffic_mode)
      1: begin
        if (issue_queue.size() < 2 && traffic_warps.size() > 0)
          send(random_operation(traffic_warps[random_range(0, traffic_warps.size() - 1)]));
        if (chance(traffic_bogus)) begin
          int warp = random_range(0, 15);
          if (count_of[warp] == 0 || count_of[warp] < 250)
          begin
            int port = random_range(0, 1);
            int register = count_of[warp] == 0 ? random_range(0, 255) : random_range(count_of[warp] + 4, 255);
            int comp = random_range(0, 3);
            bit [7:0] lane_mask = 8'(random32());
            bogus_result(port, warp, register, comp, lane_mask);
          end
        end
      end
      2: workload_traffic();
      default: ;
    endcase
  endfunction

  // sustained workload of the plan's Throughput table
  request_t workload_next[8] = '{default: '0};
  int workload_previous_dst[8] = '{default: '0};
  int workload_turn = 0;

  function automatic request_t workload_operation(int warp);
    request_t request;
    int sources = random_range(0, 99);
    int kind = random_range(0, 99);
    request.cfg = 0;
    request.warp = warp;
    request.src_en = sources < 20 ? 3'b001 : (sources < 60 ? 3'b011 : 3'b111);
    for (int source = 0; source < 3; source++) begin
      request.src[source] = chance(35) ? workload_previous_dst[warp] : random_range(0, 31);
      request.swz[source] = random_swizzle(60);
    end
    request.wmask = chance(50) ? 4'hf : 4'(random_range(1, 15));
    request.lane_mask = chance(75) ? 8'hff : 8'(random_range(1, 255));
    request.dst = random_range(0, 31);
    request.tag = next_tag();
    request.kind = kind < 15 ? KIND_LOAD : (kind < 25 ? KIND_STORE : KIND_ALU);
    request.dst_en = request.kind != KIND_STORE;
    return request;
  endfunction

  function automatic bit reads_outstanding_load(request_t request);
    for (int source = 0; source < 3; source++) begin
      if (request.src_en[source] && load_outstanding[request.warp][request.src[source]] > 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic void workload_traffic();
    if (issue_holding || issue_queue.size() > 0)
      return;
    for (int k = 0; k < 8; k++) begin
      int warp = (workload_turn + k) % 8;
      if (!reads_outstanding_load(workload_next[warp])) begin
        send(workload_next[warp]);
        if (workload_next[warp].dst_en)
          workload_previous_dst[warp] = workload_next[warp].dst;
        workload_next[warp] = workload_operation(warp);
        workload_turn = warp + 1;
        return;
      end
    end
  endfunction

  // run end
  task automatic finish_run();
    traffic_on = 0;
    wait_quiet(6000);
    if (stale_reserve.size() > 0)
      fail($sformatf("%0d stale results were never sent", stale_reserve.size()));
    $display("summary: test %s seed %0d cycles %0d delivered %0d errors %0d skipped %0d latency checks %0d, left out %0d for a possible bank conflict, listed misses %0d writer_behind_held_write, %0d outside the rule",
             test_name, seed, cycle, delivered_count, reported_errors, skipped_errors, latency_checked,
             latency_conflicts, latency_held_writes, latency_outside);
    $display("BENCH PASS");
    $finish;
  endtask

  // Loops in the tests carry unroll_disable because the simulator would otherwise unroll them with every
  // task inlined, and the bench would take many minutes to compile.

  // directed tasks
  function automatic int find_component(int warp, bit [7:0] tag, int comp);
    foreach (expected_delivery[warp][i]) begin
      if (expected_delivery[warp][i].tag == tag && expected_delivery[warp][i].comp == comp)
        return expected_delivery[warp][i].id;
    end
    return -1;
  endfunction

  task automatic start_block();
    strict_errors = 1;
    issue_gap_percent = 0;
    port_gap_percent = 0;
    ready_percent = 100;
    reset_block(4);
  endtask

  task automatic test_smoke();
    start_block();
    configure_warp(0, 0, 16);
    wait_quiet();
    send(operation(0, 1, 1, 2, 3, 4, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
    send(operation(0, 2, 1, 1, 1, 0, 3'b011, IDENTITY, REVERSE, IDENTITY, 4'hf, 8'hff));
    wait_quiet();
    read_register(0, 1);
    read_register(0, 2);
  endtask

  // next-cycle forward of one held result into a waiting operation
  task automatic forward_one(int warp, int register, int comp, int consumer_id, int port, bit [7:0] lane_mask);
    longint taken;
    release_result(warp, register, comp, port, lane_mask);
    wait_transfer();
    taken = last_wb_edge;
    wait_delivered(consumer_id);
    if (lane_mask == 8'hff && presented_edge[consumer_id] > taken + 2)
      fail($sformatf("result taken at edge %0d on port %0d reached the operand port at edge %0d, expected %0d", taken,
                     port, presented_edge[consumer_id], taken + 2));
  endtask

  task automatic test_hazards();
    start_block();
    configure_warp(0, 0, 64);
    configure_warp(1, 64, 32);
    configure_warp(2, 200, 16);
    wait_quiet();
    wb_delay_min = 0;
    wb_delay_max = 3;
    wb_port_policy = 2;

    // accumulate r1 = r1 + r2
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      repeat (4) send(operation(0, 1, 1, 1, 2, 0, 3'b011, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
      send(operation(0, 3, 1, 3, 3, 3, 3'b111, IDENTITY, REVERSE, IDENTITY, 4'hf, round == 1 ? 8'h3c : 8'hff));
      wait_quiet();
      read_register(0, 1);
      read_register(0, 3);
      wait_quiet();
      wb_delay_max = 12;
      wb_mask_policy = 1;
    end
    wb_mask_policy = 0;
    wb_delay_max = 3;

    // self swizzles
    send(operation(0, 1, 1, 1, 0, 0, 3'b001, 8'b11_10_00_01, IDENTITY, IDENTITY, 4'b0011, 8'hff));
    wait_quiet();
    read_register(0, 1);
    send(operation(0, 4, 1, 4, 4, 0, 3'b011, REVERSE, IDENTITY, IDENTITY, 4'hf, 8'hff));
    send(operation(0, 4, 1, 4, 5, 4, 3'b111, 8'b00_00_00_00, IDENTITY, 8'b01_11_00_10, 4'b1010, 8'h81));
    send(operation(1, 7, 1, 7, 7, 7, 3'b111, 8'b10_11_00_01, 8'b01_00_11_10, REVERSE, 4'hf, 8'hff));
    wait_quiet();
    read_register(0, 4);
    read_register(1, 7);
    wait_quiet();

    // forwarding: full, partial and empty lane masks on both ports
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      int consumer[4];
      bit [7:0] tag;
      request_t consumer_request;
      hold_results = 1;
      send(operation(0, 5, 1, 20, 21, 0, 3'b011, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
      wait_held(4);
      hold_results = 0;
      consumer_request = operation(0, 0, 0, 5, 6, 7, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff);
      send(consumer_request);
      wait_accepted();
      /*verilator unroll_disable*/
      for (int comp = 0; comp < 4; comp++)
        consumer[comp] = find_component(0, consumer_request.tag, comp);
      steps(10);
      forward_one(0, 5, 0, consumer[0], round == 0 ? ALU : LS, 8'hff);
      forward_one(0, 5, 1, consumer[1], round == 0 ? LS : ALU, 8'hff);
      forward_one(0, 5, 2, consumer[2], round == 0 ? ALU : LS, round == 0 ? 8'h0f : 8'ha5);
      forward_one(0, 5, 3, consumer[3], round == 0 ? LS : ALU, 8'h00);
      wait_quiet();
    end

    // forwarding from both ports at one edge into one operation
    begin
      int consumer[4];
      request_t consumer_request;
      hold_results = 1;
      send(operation(0, 5, 1, 22, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
      send(operation(0, 8, 1, 23, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
      wait_held(8);
      hold_results = 0;
      consumer_request = operation(0, 0, 0, 5, 8, 9, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff);
      send(consumer_request);
      wait_accepted();
      /*verilator unroll_disable*/
      for (int comp = 0; comp < 4; comp++)
        consumer[comp] = find_component(0, consumer_request.tag, comp);
      steps(10);
      /*verilator unroll_disable*/
      for (int comp = 0; comp < 4; comp++) begin
        longint taken;
        release_result(0, 5, comp, comp % 2 == 0 ? ALU : LS, 8'hff);
        release_result(0, 8, comp, comp % 2 == 0 ? LS : ALU, comp == 3 ? 8'h99 : 8'hff);
        wait_transfer();
        taken = last_wb_edge;
        wait_delivered(consumer[comp]);
        if (comp != 3 && presented_edge[consumer[comp]] > taken + 2)
          fail($sformatf("results taken at edge %0d on both ports reached the operand port at edge %0d", taken,
                         presented_edge[consumer[comp]]));
      end
      wait_quiet();
    end

    // both ports write one bank at one edge
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      hold_results = 1;
      send(operation(0, 10, 1, 30, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
      send(operation(0, 13, 1, 31, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
      wait_held(8);
      hold_results = 0;
      /*verilator unroll_disable*/
      for (int comp = 0; comp < 4; comp++) begin
        // r10.c and r13.(c+1) share bank (10 + c) mod 4
        release_result(0, 10, comp, round % 2 == 0 ? ALU : LS, round < 2 ? 8'hff : 8'h5a);
        release_result(0, 13, (comp + 1) % 4, round % 2 == 0 ? LS : ALU, round == 3 ? 8'hff : 8'hc3);
        wait_transfer();
      end
      wait_quiet();
      read_register(0, 10);
      read_register(0, 13);
      wait_quiet();
    end

    // a read of a row right after its write, at every offset
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 10; offset++) begin
      bit [7:0] lane_mask = offset % 3 == 0 ? 8'hff : (offset % 3 == 1 ? 8'h3c : 8'h00);
      hold_results = 1;
      send(operation(2, 9, 1, 1, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
      wait_held(4);
      hold_results = 0;
      if (offset < 5) begin
        /*verilator unroll_disable*/
        for (int comp = 0; comp < 4; comp++)
          release_result(2, 9, comp, comp % 2 == 0 ? ALU : LS, offset == 4 ? 8'h01 : lane_mask);
        steps(offset);
        send(operation(2, 0, 0, 9, 9, 2, 3'b111, IDENTITY, 8'b01_00_11_10, IDENTITY, 4'hf, 8'hff));
      end else begin
        send(operation(2, 0, 0, 9, 9, 2, 3'b111, IDENTITY, 8'b01_00_11_10, IDENTITY, 4'hf, 8'hff));
        steps(offset - 5);
        /*verilator unroll_disable*/
        for (int comp = 0; comp < 4; comp++)
          release_result(2, 9, comp, comp % 2 == 0 ? LS : ALU, lane_mask);
      end
      wait_quiet();
    end

    // write after read: three reads of one bank, then writers of the sources
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      wb_delay_max = 0;
      send(operation(0, 11, 1, 4, 8, 12, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      send(operation(0, 12, 1, 0, 0, 0, 3'b000, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      send(operation(0, 4, 1, 0, 0, 0, 3'b000, IDENTITY, IDENTITY, IDENTITY, 4'b0001, round == 1 ? 8'h0f : 8'hff));
      send(operation(0, 12, 1, 12, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      wait_quiet();
      read_register(0, 4);
      read_register(0, 12);
      read_register(0, 11);
      wait_quiet();
    end
    wb_delay_max = 3;

    // an operation of another warp passes those that wait; short reads ahead of the waiting ones leave free
    // collectors on either side of them
    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) begin
      int passer;
      int fillers = round % 3;
      int waiting = 1 + (round / 3) % (3 - fillers);
      request_t other;
      hold_results = 1;
      send(operation(0, 16, 1, 17, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      wait_held(1);
      hold_results = 0;
      /*verilator unroll_disable*/
      for (int filler = 0; filler < fillers; filler++)
        send(operation(2, 0, 0, filler, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      /*verilator unroll_disable*/
      for (int reader = 0; reader < waiting; reader++)
        send(operation(0, 20 + reader, 1, 16, 19, 0, 3'b011, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      wait_accepted();
      steps(12);
      other = operation(1 + round % 2, 3, 0, 4, 5, 6, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff);
      send(other);
      wait_accepted();
      passer = find_component(1 + round % 2, other.tag, 0);
      wait_delivered(passer, 30);
      release_all(round % 4 < 2 ? ALU : LS, 8'hff);
      wait_quiet();
    end

    // write after write with slow results
    wb_delay_min = 5;
    wb_delay_max = 20;
    /*verilator unroll_disable*/
    repeat (6) begin
      bit [7:0] swizzle = random_swizzle(30);
      bit [3:0] wmask = 4'(random32());
      bit [7:0] lane_mask = 8'(random32());
      send(operation(0, 14, 1, 14, 15, 0, 3'b011, swizzle, IDENTITY, IDENTITY, wmask, lane_mask));
    end
    wait_quiet();
    read_register(0, 14);
    wait_quiet();
    wb_delay_min = 0;
    wb_delay_max = 3;
  endtask

  task automatic configure_random_warps();
    int cursor = random_range(0, 8);
    traffic_warps.delete();
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 16 && cursor < 250; warp++) begin
      int count;
      if (chance(30) && warp != 0)
        continue;
      count = random_range(4, 40);
      if (cursor + count > 256)
        count = 256 - cursor;
      configure_warp(warp, cursor, count);
      traffic_warps.push_back(warp);
      cursor = cursor + count + random_range(0, 6);
      if (traffic_warps.size() == 8)
        break;
    end
    wait_quiet();
  endtask

  task automatic test_random();
    int ready_levels[6] = '{100, 70, 30, 5, 100, 50};
    start_block();
    strict_errors = 0;
    configure_random_warps();
    traffic_mode = 1;
    traffic_registers = random_range(2, 12);
    traffic_out_of_range = 2;
    traffic_bogus = 1;
    wb_delay_min = 0;
    wb_delay_max = random_range(2, 30);
    wb_port_policy = 2;
    wb_mask_policy = 1;
    port_gap_percent = 20;
    issue_gap_percent = random_range(0, 40);
    traffic_on = 1;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 6; phase++) begin
      ready_percent = ready_levels[(phase + seed) % 6];
      traffic_registers = random_range(2, 16);
      wb_delay_max = random_range(0, 30);
      steps(1200);
    end
  endtask

  // the sources of each enabled component read three different banks
  function automatic request_t peak_operation(int warp, bit [3:0] wmask);
    request_t request;
    bit distinct;
    do begin
      request = operation(warp, 0, 0, 0, 0, 0, 3'b111, IDENTITY, IDENTITY, IDENTITY, wmask, 8'hff);
      request.dst = random_range(0, 63);
      for (int source = 0; source < 3; source++)
        request.src[source] = random_range(0, 63);
      for (int source = 0; source < 3; source++)
        request.swz[source] = random_swizzle(50);
      request.lane_mask = 8'(random32());
      distinct = 1;
      /*verilator unroll_disable*/
      for (int comp = 0; comp < 4; comp++) begin
        int bank[3];
        if (!wmask[comp])
          continue;
        /*verilator unroll_disable*/
        for (int source = 0; source < 3; source++)
          bank[source] = (request.src[source] + request.swz[source][2 * comp +: 2]) % 4;
        if (bank[0] == bank[1] || bank[0] == bank[2] || bank[1] == bank[2])
          distinct = 0;
      end
    end while (!distinct);
    return request;
  endfunction

  function automatic bit [3:0] random_write_mask(int width);
    bit [3:0] wmask = 4'hf;
    while ($countones(wmask) > width)
      wmask[random_range(0, 3)] = 1'b0;
    return wmask;
  endfunction

  // back-to-back operations of the given width, or of 1 to 4 components when width is 0. Each collector reads
  // in a cycle of its own, so every operation is held to the six-cycle bound.
  task automatic peak_stream(int count, int width, output real rate);
    int components = 0;
    first_delivery_edge = -1;
    /*verilator unroll_disable*/
    for (int index = 0; index < count; index++) begin
      int enabled = width;
      bit [3:0] wmask;
      if (width == 0)
        enabled = random_range(1, 4);
      wmask = random_write_mask(enabled);
      send(asserted(peak_operation(index % 4, wmask)));
      components += $countones(wmask);
    end
    wait_quiet();
    rate = real'(components) / real'(last_delivery_edge - first_delivery_edge + 1);
  endtask

  // operations of width components (1 or 4) with an empty-mask operation (packets 0) or a configuration packet
  // of an idle warp (packets 1) after every every-th one. An empty-mask operation holds the head of the issue
  // buffer for one cycle and a packet for two, so the component operations on either side of one leave gap
  // cycles apart, and all others leave one cycle apart.
  task automatic spaced_stream(int count, int width, int every, bit packets);
    int first = next_component;
    int gap = packets ? 3 : 2;
    int components = count * width;
    /*verilator unroll_disable*/
    for (int index = 0; index < count; index++) begin
      request_t request;
      request = peak_operation(index % 4, (width == 4) ? 4'b1111 : 4'b0001 << (index % 4));
      if (!packets)
        request = asserted(request);
      send(request);
      if ((index + 1) % every == 0) begin
        if (packets)
          send(config_request(5, 0, 0));
        else
          send(operation(index % 4, 0, 0, 0, 0, 0, 3'b000, IDENTITY, IDENTITY, IDENTITY, 4'b0000, 8'hff));
      end
    end
    wait_quiet();
    /*verilator unroll_disable*/
    for (int index = 1; index < components; index++) begin
      int expected = ((index % width == 0) && ((index / width) % every == 0)) ? gap : 1;
      if (delivered_edge[first + index] - delivered_edge[first + index - 1] != expected)
        fail($sformatf("component operations %0d and %0d of a stream of %0d-component operations with %s after every %0d delivered at edges %0d and %0d, %0d apart, expected %0d",
                       index - 1, index, width, packets ? "a configuration packet" : "an empty-mask operation", every,
                       delivered_edge[first + index - 1], delivered_edge[first + index],
                       delivered_edge[first + index] - delivered_edge[first + index - 1], expected));
    end
  endtask

  task automatic test_peak();
    real vec4_rate;
    real single_rate;
    real mixed_rate;
    start_block();
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 4; warp++)
      configure_warp(warp, 64 * warp, 64);
    wait_quiet();

    peak_stream(64, 4, vec4_rate);
    $display("FIGURE peak_ops_per_cycle %0.4f", vec4_rate);
    peak_stream(64, 1, single_rate);
    $display("FIGURE peak_single_ops_per_cycle %0.4f", single_rate);
    peak_stream(64, 0, mixed_rate);
    $display("FIGURE peak_mixed_ops_per_cycle %0.4f", mixed_rate);

    if (vec4_rate < 0.999 || single_rate < 0.999 || mixed_rate < 0.999)
      fail($sformatf("peak run below one component operation per cycle: vec4 %0.4f, single %0.4f, mixed %0.4f",
                     vec4_rate, single_rate, mixed_rate));

    spaced_stream(16, 1, 1, 0);
    spaced_stream(16, 1, 1, 1);
    spaced_stream(16, 4, 1, 0);
    spaced_stream(24, 1, 7, 1);
  endtask

  task automatic test_workload();
    start_block();
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 8; warp++)
      configure_warp(warp, 32 * warp, 32);
    wait_quiet();
    strict_errors = 0;
    wb_port_policy = 3;
    wb_mask_policy = 0;
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 8; warp++) begin
      workload_previous_dst[warp] = random_range(0, 31);
      workload_next[warp] = workload_operation(warp);
    end
    window_start = cycle + 2000;
    window_end = window_start + 20000;
    window_count = 0;
    traffic_mode = 2;
    traffic_on = 1;
    while (cycle < window_end)
      step();
    traffic_on = 0;
    begin
      real rate = real'(window_count) / 20000.0;
      $display("FIGURE ops_per_cycle %0.4f", rate);
      if (rate < 0.6)
        fail($sformatf("sustained workload reached %0.4f component operations per cycle", rate));
    end
  endtask

  // the reports of the error port compared with the reference, for events that arise at known edges from a
  // quiet port. The bound is asserted at every edge and the whole sequence at the end.
  task automatic exact_begin();
    wait_quiet();
    strict_errors = 0;
    watch_reset();
    exact_events.delete();
    exact_next = 0;
    exact_reports.delete();
    head_free_edge = -1000;
    exact_start = cycle;
    error_exact = 1;
  endtask

  task automatic exact_end(string name);
    error_report_t expected[$];
    int named[4] = '{default: 0};
    /*verilator unroll_disable*/
    for (int waited = 0; exact_next < exact_events.size() || !watch_quiet(); waited++) begin
      if (waited > 3000) begin
        fail($sformatf("%s: error events still owed after %0d cycles", name, waited));
        return;
      end
      steps(1);
    end
    steps(2);
    error_exact = 0;
    predict_reports(exact_events, exact_start, cycle - 1, expected);
    /*verilator unroll_disable*/
    for (int i = 0; i < exact_reports.size() || i < expected.size(); i++) begin
      if (i >= exact_reports.size()) begin
        fail($sformatf("%s: %0d error reports, the reference expects %0d, the next code %0d warp %0d at edge %0d", name,
                       exact_reports.size(), expected.size(), expected[i].code, expected[i].warp, expected[i].at));
        return;
      end
      if (i >= expected.size()) begin
        fail($sformatf("%s: code %0d warp %0d at edge %0d, after the %0d reports the reference expects", name,
                       exact_reports[i].code, exact_reports[i].warp, exact_reports[i].at, expected.size()));
        return;
      end
      if (exact_reports[i] != expected[i]) begin
        fail($sformatf("%s: report %0d is code %0d warp %0d at edge %0d, the reference expects code %0d warp %0d at edge %0d",
                       name, i, exact_reports[i].code, exact_reports[i].warp, exact_reports[i].at, expected[i].code,
                       expected[i].warp, expected[i].at));
        return;
      end
      /*verilator unroll_disable*/
      for (int source = 0; source < 4; source++)
        named[source] += expected[i].code == ERROR_LOST && expected[i].warp[source];
    end
    $display("%s: %0d events, %0d reports as the reference expects, losses named %0d %0d %0d %0d times, longest waits %0d %0d %0d %0d %0d edges",
             name, exact_events.size(), expected.size(), named[0], named[1], named[2], named[3], longest_wait[0],
             longest_wait[1], longest_wait[2], longest_wait[3], longest_wait[SOURCE_LOST]);
    wait_quiet();
    strict_errors = 1;
  endtask

  // destinations out of range in every component of unconfigured warps, and write-backs that are not pending on
  // both ports
  task automatic error_burst(int operations, int alu_results, int ls_results);
    exact_begin();
    /*verilator unroll_disable*/
    for (int warp = 4; warp < 4 + operations; warp++)
      send(operation(warp, 0, 1, 0, 0, 0, 3'b000, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
    steps(12);
    /*verilator unroll_disable*/
    for (int i = 0; i < alu_results || i < ls_results; i++) begin
      if (i < alu_results)
        bogus_result(ALU, i, 3, 1, 8'hff);
      if (i < ls_results)
        bogus_result(LS, 10 + i, 3, 1, 8'hff);
    end
    exact_end("burst");
  endtask

  // allocation events at every edge for 300 edges while both write-back ports drop a write-back at every edge,
  // then rejected configuration packets between single-component operations, so that all five sources wait
  // and every source loses events
  task automatic error_turns();
    exact_begin();
    /*verilator unroll_disable*/
    for (int i = 0; i < 300; i++) begin
      int warp = 4 + i % 12;
      bit [3:0] wmask = 4'b0001 << (i % 4);
      if (i % 3 == 2)
        send(operation(warp, 0, 0, 7 + i % 200, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, wmask, 8'hff));
      else
        send(operation(warp, i % 256, 1, 0, 0, 0, 3'b000, IDENTITY, IDENTITY, IDENTITY, wmask, 8'hff));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 300; i++) begin
      bogus_result(ALU, i % 16, i % 256, i % 4, 8'h00);
      bogus_result(LS, (i + 5) % 16, (7 * i) % 256, (i + 1) % 4, 8'h00);
    end
    wait_accepted(1000);
    wait_ports_empty(1000);

    /*verilator unroll_disable*/
    for (int i = 0; i < 60; i++) begin
      send(config_request(i % 4, 255, 2 + i));
      send(operation(4 + i % 12, 40 + i, 1, 0, 0, 0, 3'b000, IDENTITY, IDENTITY, IDENTITY, 4'b0001 << (i % 4), 8'hff));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      bogus_result(ALU, (3 * i) % 16, i % 256, (i + 2) % 4, 8'h00);
      bogus_result(LS, (i + 9) % 16, (5 * i) % 256, (i + 3) % 4, 8'h00);
    end
    wait_accepted(1000);
    wait_ports_empty(1000);
    exact_end("turns");
  endtask

  task automatic test_errors();
    start_block();
    configure_warp(0, 0, 32);
    configure_warp(1, 32, 32);
    configure_warp(2, 64, 16);
    wait_quiet();
    wb_delay_min = 0;
    wb_delay_max = 4;

    // the neighbouring warp's registers, written and read
    /*verilator unroll_disable*/
    for (int register = 0; register < 8; register++)
      send(operation(1, register, 1, 0, 0, 0, 3'b000, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
    wait_quiet();
    /*verilator unroll_disable*/
    for (int register = 0; register < 32; register++)
      read_register(1, register);
    wait_quiet();

    // out-of-range sources and destinations, one event at a time
    send(operation(0, 0, 0, 40, 1, 2, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
    wait_quiet();
    send(operation(0, 0, 0, 3, 200, 31, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b1000, 8'hff));
    wait_quiet();
    send(operation(0, 0, 0, 3, 2, 32, 3'b100, IDENTITY, IDENTITY, IDENTITY, 4'b0100, 8'hff));
    wait_quiet();
    send(operation(0, 33, 1, 3, 4, 5, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0010, 8'hff));
    wait_quiet();
    send(operation(0, 40, 1, 50, 60, 5, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
    wait_quiet();
    send(operation(0, 255, 1, 255, 1, 5, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'b1000, 8'hff));
    wait_quiet();
    send(operation(0, 40, 0, 99, 98, 97, 3'b000, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
    wait_quiet();
    send(operation(0, 41, 1, 42, 43, 44, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
    wait_quiet();
    send(operation(5, 1, 1, 2, 3, 4, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0011, 8'hff));
    wait_quiet();
    send(operation(5, 1, 0, 2, 3, 4, 3'b010, IDENTITY, IDENTITY, IDENTITY, 4'b0100, 8'hff));
    wait_quiet();

    // write-backs to components that are not pending
    bogus_result(ALU, 0, 3, 1, 8'hff);
    wait_quiet();
    bogus_result(LS, 0, 3, 1, 8'hff);
    wait_quiet();
    bogus_result(ALU, 0, 40, 0, 8'hff);
    wait_quiet();
    bogus_result(LS, 0, 32, 3, 8'h0f);
    wait_quiet();
    bogus_result(ALU, 5, 2, 2, 8'hff);
    wait_quiet();
    bogus_result(LS, 15, 0, 0, 8'h00);
    wait_quiet();
    bogus_result(ALU, 1, 8, 0, 8'hff);
    wait_quiet();
    bogus_result(LS, 1, 8, 2, 8'h00);
    wait_quiet();

    // a second write-back of one component
    hold_results = 1;
    send(operation(0, 6, 1, 7, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
    wait_held(1);
    hold_results = 0;
    release_result(0, 6, 0, ALU, 8'hff);
    wait_quiet();
    bogus_result(ALU, 0, 6, 0, 8'hff);
    wait_quiet();
    bogus_result(LS, 0, 6, 0, 8'hff);
    wait_quiet();

    // a duplicate write-back of one component on both ports at one edge, and on one port at the edge at which the
    // first leaves the port register. The first is taken and the duplicate is dropped and reported, and a
    // configuration packet of the warp must not wait for a write-back that was counted twice.
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      hold_results = 1;
      send(operation(2, 6, 1, 7, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      wait_held(1);
      hold_results = 0;
      release_result(2, 6, 0, ALU, 8'hff);
      bogus_result(port == 0 ? LS : ALU, 2, 6, 0, 8'hff);
      wait_quiet();
      configure_warp(2, 64, 16);
      send(operation(2, 6, 1, 7, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'h0f));
      wait_quiet();
      read_register(2, 6);
      wait_quiet();
    end

    // configuration rejects and accepts
    configure_warp(3, 40, 8);
    wait_quiet();
    configure_warp(3, 250, 7);
    wait_quiet();
    configure_warp(3, 0, 300);
    wait_quiet();
    configure_warp(3, 255, 1);
    wait_quiet();
    configure_warp(3, 200, 0);
    wait_quiet();
    configure_warp(4, 79, 2);
    wait_quiet();
    configure_warp(4, 80, 16);
    wait_quiet();
    configure_warp(5, 96, 160);
    wait_quiet();
    configure_warp(6, 0, 1);
    wait_quiet();
    configure_warp(6, 63, 1);
    wait_quiet();
    configure_warp(6, 100, 0);
    wait_quiet();
    configure_warp(0, 0, 32);
    wait_quiet();
    configure_warp(2, 60, 8);
    wait_quiet();
    configure_warp(2, 64, 16);
    wait_quiet();
    configure_warp(3, 0, 256);
    wait_quiet();
    configure_warp(5, 96, 161);
    wait_quiet();
    configure_warp(5, 0, 0);
    wait_quiet();
    send(operation(4, 15, 1, 15, 16, 0, 3'b011, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
    wait_quiet();
    read_register(4, 15);
    wait_quiet();

    // every source at once
    error_deadline = 10;
    configure_warp(7, 250, 10);
    send(operation(0, 50, 1, 1, 2, 3, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
    bogus_result(ALU, 0, 9, 1, 8'hff);
    bogus_result(LS, 9, 9, 1, 8'hff);
    wait_quiet();
    error_deadline = 4;

    // the base of an unconfigured warp holds no range
    configure_warp(7, 96, 16);
    wait_quiet();
    configure_warp(8, 200, 10);
    wait_quiet();
    configure_warp(9, 190, 10);
    wait_quiet();
    configure_warp(10, 112, 78);
    wait_quiet();
    configure_warp(11, 1, 0);
    wait_quiet();
    configure_warp(12, 210, 46);
    wait_quiet();
    send(operation(10, 77, 1, 0, 76, 77, 3'b111, IDENTITY, REVERSE, IDENTITY, 4'hf, 8'hff));
    wait_quiet();
    read_register(10, 77);
    wait_quiet();

    // the neighbouring warp is unchanged
    /*verilator unroll_disable*/
    for (int register = 0; register < 32; register++)
      read_register(1, register);
    wait_quiet();

    // a warp of count 0 overlaps nothing, whichever warp it is
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 16; warp++)
      configure_warp(warp, 16 * warp + 8, 0);
    wait_quiet();
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 16; warp++) begin
      int probe = (warp + 1) % 16;
      configure_warp(probe, 16 * warp, 16);
      wait_quiet();
      configure_warp(probe, 16 * probe + 8, 0);
      wait_quiet();
    end

    // more events than the port can report, in three bursts, so that each report of code LOST names only the
    // sources that lost events since the one before
    error_burst(8, 6, 6);
    error_burst(4, 3, 0);
    error_burst(4, 0, 3);

    // allocation events at every edge with every other source waiting
    error_turns();
  endtask

  task automatic test_turns();
    start_block();
    error_turns();
  endtask

  // configuration changes of one warp while the others run
  function automatic int free_base(int warp, int count);
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 200; attempt++) begin
      int base = random_range(0, 256 - count);
      bit clash = 0;
      /*verilator unroll_disable*/
      for (int other = 0; other < 16; other++) begin
        if (other != warp && count_of[other] > 0 && base < base_of[other] + count_of[other] &&
            base_of[other] < base + count)
          clash = 1;
      end
      if (!clash)
        return base;
    end
    return -1;
  endfunction

  // a packet for warp 7 while its write waits in the load/store hold entry behind a stream of ALU writes to the
  // same bank. the packet moves warp 7 away and the next one hands the held row to warp 8, which reads it,
  // writes it and reads it again.
  task automatic config_behind_hold();
    int stream_register[12] = '{0, 4, 8, 12, 3, 7, 11, 15, 2, 6, 10, 14};
    hold_results = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++)
      send(writer_of(0, stream_register[i], 4'b0001 << (i / 4)));
    send(writer_of(7, 0, 4'b0001));
    wait_held(13);
    hold_results = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++)
      release_result(0, stream_register[i], i / 4, ALU, 8'hff);
    release_result(7, 0, 0, LS, 8'h0f);
    configure_warp(7, 200, 16);
    configure_warp(8, 128, 16);
    read_register(8, 0);
    read_register(7, 0);
    send(writer_of(8, 0, 4'b0001));
    read_register(8, 0);
    wait_quiet();
    read_register(0, 0);
    wait_quiet();
  endtask

  task automatic test_config();
    start_block();
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 7; warp++)
      configure_warp(warp, 16 * warp, 16);
    configure_warp(7, 128, 16);
    wait_quiet();
    config_behind_hold();
    configure_warp(8, 0, 0);
    configure_warp(7, 128, 16);
    wait_quiet();
    strict_errors = 0;
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 8; warp++)
      traffic_warps.push_back(warp);
    traffic_mode = 1;
    traffic_registers = 16;
    traffic_out_of_range = 1;
    wb_delay_min = 0;
    wb_delay_max = 10;
    wb_port_policy = 2;
    wb_mask_policy = 1;
    ready_percent = 80;
    traffic_on = 1;
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) begin
      int warp = chance(70) ? 7 : random_range(0, 7);
      int kind = random_range(0, 5);
      int count = random_range(4, 24);
      int base;
      steps(random_range(60, 200));
      case (kind)
        0, 1: begin
          base = free_base(warp, count);
          if (base >= 0)
            configure_warp(warp, base, count);
        end
        2: configure_warp(warp, base_of[(warp + 1) % 8], count_of[(warp + 1) % 8] > 0 ? count : 4);
        3: begin
          base = random_range(240, 255);
          configure_warp(warp, base, random_range(17, 300));
        end
        4: configure_warp(warp, base_of[warp], count_of[warp]);
        default: begin
          configure_warp(warp, 0, 0);
          steps(random_range(20, 60));
          base = free_base(warp, count);
          if (base >= 0)
            configure_warp(warp, base, count);
        end
      endcase
      if (kind == 2 && count_of[(warp + 1) % 8] == 0)
        configure_warp(warp, base_of[warp], count_of[warp]);
    end
    traffic_on = 0;
    wait_quiet(8000);
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 8; warp++) begin
      /*verilator unroll_disable*/
      for (int register = 0; register < count_of[warp] && register < 24; register++)
        read_register(warp, register);
    end
    wait_quiet(8000);
  endtask

  // reset in mid-traffic
  task automatic offer_everything();
    if (!issue_holding) begin
      send(random_operation(traffic_warps[0]));
      issue_holding = 1;
      drive_request(issue_queue[0]);
    end
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      if (port_queue[port].size() == 0) begin
        if (wb_pool.size() > 0) begin
          write_back_t result = wb_pool.pop_front();
          result.port = port;
          port_queue[port].push_back(result);
        end else begin
          bogus_result(port, 12, 0, 0, 8'hff);
        end
      end
      port_holding[port] = 1;
      drive_port(port);
    end
  endtask

  task automatic mid_traffic_reset(int low_cycles, bit hold_output);
    request_t head;
    if (hold_output) begin
      int waited = 0;
      ready_percent = 0;
      opr_ready = 1'b0;
      while (!(prev_opr_valid && opr_valid) || waited < 8) begin
        step();
        opr_ready = 1'b0;
        waited++;
        if (waited > 400)
          fail("no operation reached the operand port to hold");
      end
    end
    traffic_on = 0;
    offer_everything();
    head = issue_queue[0];
    issue_queue.delete();
    issue_queue.push_back(head);
    ready_percent = 100;
    opr_ready = 1'b1;
    rst_n = 1'b0;
    issue_gap_percent = 0;
    port_gap_percent = 0;
    steps(low_cycles);
    rst_n = 1'b1;
    steps(2);
  endtask

  task automatic after_reset(int base_shift);
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 4; warp++)
      configure_warp(warp, (32 * warp + base_shift) % 256, 32);
    wait_accepted();
    steps(4);
    // results from before the reset, after the configuration
    foreach (stale_reserve[i])
      port_queue[random_range(0, 1)].push_back(stale_reserve[i]);
    stale_reserve.delete();
    wait_quiet();
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 4; warp++) begin
      /*verilator unroll_disable*/
      for (int register = 0; register < 32; register++)
        read_register(warp, register);
    end
    wait_quiet();
  endtask

  // a one-cycle reset at an edge before which the allocation and write-back error flags and their lost bits are
  // set and both output buffer entries are full. Allocation events arise at every edge from the stream to
  // unconfigured warps and write-back events at every edge on both ports, so each flag is set again as it is
  // reported and the three sources lose events, and operand backpressure fills the output buffer. Nothing of it
  // may reach the ports after the reset.
  task automatic reset_with_events();
    traffic_on = 0;
    wait_quiet();
    ready_percent = 100;
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++)
      send(operation(4 + i % 8, 0, 1, 0, 0, 0, 3'b000, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      bogus_result(ALU, 12, 3, 1, 8'hff);
      bogus_result(LS, 13, 3, 1, 8'hff);
    end
    steps(10);
    // the flags, lost bits and both buffer entries are all set from the second to the seventh edge of
    // backpressure
    ready_percent = 0;
    steps(4);
    rst_n = 1'b0;
    steps(1);
    rst_n = 1'b1;
    ready_percent = 100;
    steps(2);
  endtask

  task automatic test_reset();
    start_block();
    /*verilator unroll_disable*/
    for (int warp = 0; warp < 4; warp++) begin
      configure_warp(warp, 32 * warp, 32);
      traffic_warps.push_back(warp);
    end
    wait_quiet();
    strict_errors = 0;
    traffic_mode = 1;
    traffic_registers = 8;
    wb_delay_min = 2;
    wb_delay_max = 30;
    wb_port_policy = 2;
    wb_mask_policy = 1;

    // an operation held in the output buffer, every valid and ready high through reset
    traffic_on = 1;
    steps(300);
    mid_traffic_reset(3, 1);
    after_reset(0);

    // a one-cycle reset in busy traffic
    traffic_on = 1;
    ready_percent = 60;
    steps(250);
    mid_traffic_reset(1, 0);
    after_reset(0);

    // a one-cycle reset with error events and operands pending
    reset_with_events();
    after_reset(32);

    // a reset while a configuration packet waits for its warp
    traffic_on = 1;
    ready_percent = 100;
    steps(100);
    traffic_on = 0;
    wait_quiet();
    hold_results = 1;
    send(operation(1, 2, 1, 3, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
    wait_held(4);
    configure_warp(1, 160, 32);
    send(operation(1, 4, 1, 2, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
    steps(8);
    hold_results = 0;
    mid_traffic_reset(2, 0);
    after_reset(64);

    // a long reset with new ranges
    traffic_on = 1;
    ready_percent = 80;
    steps(300);
    mid_traffic_reset(6, 1);
    after_reset(128);
  endtask

  // counterexamples of the hazard models, as directed races
  function automatic request_t writer_of(int warp, int register, bit [3:0] wmask);
    return operation(warp, register, 1, 0, 0, 0, 3'b000, IDENTITY, IDENTITY, IDENTITY, wmask, 8'hff);
  endfunction

  function automatic request_t reader_of(int warp, int dst, bit dst_en, int register, bit [7:0] swizzle,
                                         bit [3:0] wmask);
    return operation(warp, dst, dst_en, register, 0, 0, 3'b001, swizzle, IDENTITY, IDENTITY, wmask, 8'hff);
  endfunction

  function automatic void release_all(int port, bit [7:0] lane_mask);
    if (port != ALU && port != LS) begin
      fail($sformatf("no write-back port %0d", port));
      return;
    end
    foreach (held_results[i]) begin
      held_results[i].port = port;
      held_results[i].lane_mask = lane_mask;
      port_queue[port].push_back(held_results[i]);
    end
    held_results.delete();
  endfunction

  // a few short reads of warp 1 ahead of a reader, so that the reader lands in another collector
  // with count below zero, a random number of fillers from 0 to 3
  function automatic void send_fillers(int count = -1);
    int fillers = count < 0 ? random_range(0, 3) : count;
    /*verilator unroll_disable*/
    for (int filler = 0; filler < fillers; filler++) begin
      int register = random_range(0, 15);
      bit [3:0] wmask = 4'b0001 << random_range(0, 3);
      send(operation(1, 0, 0, register, 0, 0, 3'b001, IDENTITY, IDENTITY, IDENTITY, wmask, 8'hff));
    end
  endfunction

  // the writer's result is held, then released; the reader is issued offset cycles after the release, behind
  // the given number of fillers (random with -1)
  task automatic race(request_t writer, int results, request_t reader, int port, bit [7:0] lane_mask, int offset,
                      int fillers = -1);
    hold_results = 1;
    send(writer);
    wait_held(results);
    hold_results = 0;
    if (offset >= 0) begin
      release_all(port, lane_mask);
      steps(offset);
      send_fillers(fillers);
      send(reader);
    end else begin
      send_fillers(fillers);
      send(reader);
      steps(-offset);
      release_all(port, lane_mask);
    end
    wait_quiet();
  endtask

  task automatic wait_ports_empty(int limit = 100);
    /*verilator unroll_disable*/
    for (int waited = 0; port_queue[ALU].size() + port_queue[LS].size() > 0; waited++) begin
      if (waited >= limit) begin
        fail("write-back ports did not take the released results");
        return;
      end
      steps(1);
    end
  endtask

  // writes released together, the last one with a waiting reader. the reader must be on the operand port two
  // edges after the last write's transfer, however long the writes ahead of it are held.
  task automatic forward_after_block(int count, int port[4], int register[4], int comp[4], bit [7:0] lane_mask[4]);
    request_t reader;
    int consumer;
    longint taken;
    hold_results = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++)
      send(writer_of(0, register[i], 4'b0001 << comp[i]));
    wait_held(count);
    hold_results = 0;
    reader = reader_of(0, 0, 0, register[count - 1], 8'(comp[count - 1]), 4'b0001);
    send(reader);
    wait_accepted();
    consumer = find_component(0, reader.tag, 0);
    steps(10);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++)
      release_result(0, register[i], comp[i], port[i], lane_mask[i]);
    wait_ports_empty();
    taken = last_wb_edge;
    wait_delivered(consumer);
    if (presented_edge[consumer] > taken + 2)
      fail($sformatf("result r%0d.%0d taken at edge %0d behind a held write reached the operand port at edge %0d, expected %0d",
                     register[count - 1], comp[count - 1], taken, presented_edge[consumer], taken + 2));
    wait_quiet();
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++)
      read_register(0, register[i]);
    wait_quiet();
  endtask

  // full-mask writes to rotating banks, released at once on each listed port; every port must take one per cycle
  task automatic port_rate(int alu_count, int ls_count);
    int alu_start = port_edges[ALU].size();
    int ls_start = port_edges[LS].size();
    hold_results = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < alu_count; i++)
      send(writer_of(0, i, 4'b0001));
    /*verilator unroll_disable*/
    for (int i = 0; i < ls_count; i++)
      send(writer_of(0, 8 + i, 4'b0100));
    wait_held(alu_count + ls_count);
    hold_results = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < alu_count; i++)
      release_result(0, i, 0, ALU, 8'hff);
    /*verilator unroll_disable*/
    for (int i = 0; i < ls_count; i++)
      release_result(0, 8 + i, 2, LS, 8'hff);
    wait_ports_empty();
    /*verilator unroll_disable*/
    for (int i = alu_start + 1; i < port_edges[ALU].size(); i++) begin
      if (port_edges[ALU][i] != port_edges[ALU][i - 1] + 1)
        fail($sformatf("ALU write-back port idle at edge %0d in a stream to free banks", port_edges[ALU][i - 1] + 1));
    end
    /*verilator unroll_disable*/
    for (int i = ls_start + 1; i < port_edges[LS].size(); i++) begin
      if (port_edges[LS][i] != port_edges[LS][i - 1] + 1)
        fail($sformatf("load/store write-back port idle at edge %0d in a stream to free banks", port_edges[LS][i - 1] + 1));
    end
    wait_quiet();
  endtask

  // a bank write that a taken write-back of this register component still owes
  function automatic bit write_owed(int warp, int register, int comp);
    int slot = slot_of(warp, register, comp);
    int bank = bank_of_slot(slot);
    foreach (expected_writes[bank][i]) begin
      if (expected_writes[bank][i].slot == slot)
        return 1;
    end
    return 0;
  endfunction

  task automatic wait_port_transfer(int port, int limit = 100);
    int start = port_edges[port].size();
    /*verilator unroll_disable*/
    for (int waited = 0; port_edges[port].size() == start; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("write-back port %0d did not take the released result", port));
        return;
      end
      steps(1);
    end
  endtask

  // a full write of r0.y waits in the hold entry of its port behind two read-merge-writes of bank 1 from the
  // other port. Alone on its port, it must leave the ready high until it reaches the bank. With r4.y and r2.w
  // offered behind it, r4.y fills the port register and stays there until r0.y leaves the hold entry, whether
  // it writes with a full lane mask (follower 1), writes nothing (2) or is not pending (3). r2.w must be taken
  // exactly at the edge after the one at which r0.y hands off.
  task automatic ready_behind_hold(int port, int follower);
    int start = port_edges[port].size();
    longint taken;
    longint landed;
    hold_results = 1;
    send(writer_of(0, 1, 4'b0001));
    send(writer_of(0, 5, 4'b0001));
    send(writer_of(0, 0, 4'b0010));
    if (follower == 1 || follower == 2)
      send(writer_of(0, 4, 4'b0010));
    if (follower != 0)
      send(writer_of(0, 2, 4'b1000));
    wait_held(follower == 0 ? 3 : (follower == 3 ? 4 : 5));
    hold_results = 0;
    // a dropped write-back is reported only after it leaves the port register
    if (follower == 3)
      error_deadline = 30;
    release_result(0, 1, 0, 1 - port, 8'h0f);
    release_result(0, 5, 0, 1 - port, 8'h3c);
    steps(1);
    release_result(0, 0, 1, port, 8'hff);
    if (follower == 1 || follower == 2)
      release_result(0, 4, 1, port, follower == 1 ? 8'hff : 8'h00);
    else if (follower == 3)
      bogus_result(port, 0, 4, 1, 8'hff);
    if (follower != 0)
      release_result(0, 2, 3, port, 8'hff);
    wait_port_transfer(port);
    taken = port_edges[port][start];
    /*verilator unroll_disable*/
    for (int waited = 0; write_owed(0, 0, 1); waited++) begin
      if (waited >= 40) begin
        fail($sformatf("r0.y taken at edge %0d on port %0d has not reached bank 1", taken, port));
        return;
      end
      if (follower == 0 && !wb_ready[port])
        fail($sformatf("port %0d ready low at edge %0d while its hold entry waited behind an empty port register",
                       port, cycle - 1));
      steps(1);
    end
    landed = cycle - 1;
    // a write that went straight to its write stage would be in the bank at taken + 3
    if (landed < taken + 5)
      fail($sformatf("r0.y taken at edge %0d was written at edge %0d without waiting in the hold entry", taken,
                     landed));
    if (follower != 0) begin
      wait_ports_empty();
      if (port_edges[port].size() != start + 3)
        fail($sformatf("port %0d took %0d write-backs, expected 3", port, port_edges[port].size() - start));
      else if (port_edges[port][start + 2] != landed - 1)
        fail($sformatf("port %0d took r2.w at edge %0d behind follower %0d, expected edge %0d after r0.y left its hold entry",
                       port, port_edges[port][start + 2], follower, landed - 1));
    end
    wait_quiet();
    error_deadline = 4;
    read_register(0, 0);
    read_register(0, 1);
    read_register(0, 5);
    if (follower != 0)
      read_register(0, 2);
    if (follower == 1 || follower == 2)
      read_register(0, 4);
    wait_quiet();
  endtask

  // ALU write-backs for the bank 0 components of warp 2 at every cycle, and two load/store write-backs of r40.x
  // and r44.x among them, the second sent once the first is in the bank. Each may lose the write stage once, so it
  // enters the stage by its second turn, and the second one must lose once because the first one's hand-off
  // cleared the loss.
  task automatic write_stage_fairness(bit [7:0] alu_mask, bit [7:0] ls_mask);
    int alu_count = 24;
    int alu_turn = alu_mask == 8'hff ? 2 : 5;
    int ls_write = ls_mask == 8'hff ? 2 : 5;
    hold_results = 1;
    /*verilator unroll_disable*/
    for (int register = 0; register < alu_count; register++)
      send(writer_of(2, register, 4'b0001 << ((4 - register % 4) % 4)));
    send(writer_of(2, 40, 4'b0001));
    send(writer_of(2, 44, 4'b0001));
    wait_held(alu_count + 2);
    hold_results = 0;
    /*verilator unroll_disable*/
    for (int register = 0; register < alu_count; register++)
      release_result(2, register, (4 - register % 4) % 4, ALU, alu_mask);
    steps(6);
    /*verilator unroll_disable*/
    for (int register = 40; register <= 44; register += 4) begin
      longint taken;
      longint landed;
      release_result(2, register, 0, LS, ls_mask);
      wait_port_transfer(LS);
      taken = port_edges[LS][$];
      /*verilator unroll_disable*/
      for (int waited = 0; write_owed(2, register, 0); waited++) begin
        if (waited >= 400) begin
          fail($sformatf("r%0d.x taken at edge %0d on the load/store port has not reached bank 0", register, taken));
          return;
        end
        steps(1);
      end
      landed = cycle - 1;
      if (landed > taken + 2 * alu_turn + ls_write)
        fail($sformatf("r%0d.x taken at edge %0d on the load/store port was written at edge %0d behind the ALU stream, bound %0d",
                       register, taken, landed, taken + 2 * alu_turn + ls_write));
      if (register == 44 && landed < taken + 1 + alu_turn + ls_write)
        fail($sformatf("r44.x taken at edge %0d on the load/store port was written at edge %0d, ahead of the ALU write at its first turn",
                       taken, landed));
      if (port_queue[ALU].size() == 0)
        fail($sformatf("the ALU stream ended before r%0d.x reached its bank, so the bound was not exercised", register));
    end
    wait_quiet();
    read_register(2, 40);
    read_register(2, 44);
    wait_quiet();
  endtask

  // the same stream with r40.x and r44.x released together on the load/store port, so that r44.x is taken while
  // r40.x still fills the port register. r44.x becomes the oldest write of its port once r40.x enters the write
  // stage, and from then it may lose the stage once more, behind r40.x's own write.
  task automatic write_stage_pair(bit [7:0] alu_mask, bit [7:0] ls_mask);
    int alu_count = 24;
    int alu_turn = alu_mask == 8'hff ? 2 : 5;
    int ls_write = ls_mask == 8'hff ? 2 : 5;
    int start = port_edges[LS].size();
    longint landed[2];
    hold_results = 1;
    /*verilator unroll_disable*/
    for (int register = 0; register < alu_count; register++)
      send(writer_of(2, register, 4'b0001 << ((4 - register % 4) % 4)));
    send(writer_of(2, 40, 4'b0001));
    send(writer_of(2, 44, 4'b0001));
    wait_held(alu_count + 2);
    hold_results = 0;
    /*verilator unroll_disable*/
    for (int register = 0; register < alu_count; register++)
      release_result(2, register, (4 - register % 4) % 4, ALU, alu_mask);
    steps(6);
    release_result(2, 40, 0, LS, ls_mask);
    release_result(2, 44, 0, LS, ls_mask);
    wait_port_transfer(LS);
    wait_port_transfer(LS);
    /*verilator unroll_disable*/
    for (int index = 0; index < 2; index++) begin
      /*verilator unroll_disable*/
      for (int waited = 0; write_owed(2, 40 + 4 * index, 0); waited++) begin
        if (waited >= 400) begin
          fail($sformatf("r%0d.x on the load/store port has not reached bank 0", 40 + 4 * index));
          return;
        end
        steps(1);
      end
      landed[index] = cycle - 1;
    end
    if (port_edges[LS].size() != start + 2 || port_edges[LS][start + 1] != port_edges[LS][start] + 1)
      fail("r40.x and r44.x were not taken at consecutive edges on the load/store port");
    else if (landed[0] > port_edges[LS][start] + 2 * alu_turn + ls_write)
      fail($sformatf("r40.x taken at edge %0d on the load/store port was written at edge %0d, bound %0d",
                     port_edges[LS][start], landed[0], port_edges[LS][start] + 2 * alu_turn + ls_write));
    else if (landed[1] > landed[0] + alu_turn + ls_write)
      fail($sformatf("r44.x taken at edge %0d behind r40.x, written at edge %0d, was written at edge %0d, bound %0d",
                     port_edges[LS][start + 1], landed[0], landed[1], landed[0] + alu_turn + ls_write));
    if (port_queue[ALU].size() == 0)
      fail("the ALU stream ended before r44.x reached its bank, so the bound was not exercised");
    wait_quiet();
    read_register(2, 40);
    read_register(2, 44);
    wait_quiet();
  endtask

  task automatic test_findings();
    bit [7:0] masks[3] = '{8'h01, 8'hff, 8'h00};
    start_block();
    configure_warp(0, 0, 16);
    configure_warp(1, 64, 16);
    configure_warp(2, 192, 64);
    wait_quiet();
    wb_delay_min = 0;
    wb_delay_max = 0;

    // read during read-merge-write, on rows of every address bit in every bank
    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) begin
      /*verilator unroll_disable*/
      for (int offset = -2; offset <= 8; offset++) begin
        int warp = random_range(0, 2);
        int register = random_range(1, warp == 2 ? 63 : 15);
        bit [3:0] wmask = 4'b0001 << random_range(0, 3);
        request_t writer = writer_of(warp, register, wmask);
        request_t reader = reader_of(warp, 0, 1, register, IDENTITY, wmask);
        race(writer, 1, reader, round % 2, masks[(round / 2) % 3], offset);
      end
    end

    // read during read-merge-write of every bank, on a row with each address bit set: warp 2's register r
    // has row 192 + r, and its component comp reads bank (r + comp) mod 4. The reader comes behind 0 to 3
    // fillers, which hold the collectors below the one that it takes, and reads the row through each of its
    // three source slots in turn.
    /*verilator unroll_disable*/
    for (int bank = 0; bank < 4; bank++) begin
      /*verilator unroll_disable*/
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        int register = bit_index < 6 ? 1 << bit_index : 3;
        bit [3:0] wmask = 4'b0001 << ((bank - register) & 3);
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 3; slot++) begin
          /*verilator unroll_disable*/
          for (int fillers = 0; fillers < 4; fillers++) begin
            /*verilator unroll_disable*/
            for (int offset = -2; offset <= 4; offset++)
              race(writer_of(2, register, wmask), 1,
                   operation(2, 0, 0, slot == 0 ? register : 0, slot == 1 ? register : 0, slot == 2 ? register : 0,
                             3'(1 << slot), IDENTITY, IDENTITY, IDENTITY, wmask, 8'hff),
                   offset & 1, 8'h0f, offset, fillers);
          end
        end
      end
    end

    // reader allocated at the clear edge
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      /*verilator unroll_disable*/
      for (int offset = -4; offset <= 4; offset++)
        race(writer_of(0, 0, 4'b0001), 1, reader_of(0, 0, 1, 0, IDENTITY, 4'b0001), port, 8'hff, offset);
    end

    // own destination
    send(operation(0, 0, 1, 0, 2, 0, 3'b011, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
    wait_quiet();
    send(operation(0, 1, 1, 1, 2, 0, 3'b011, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
    send(operation(0, 1, 1, 1, 0, 0, 3'b001, 8'b11_10_00_01, IDENTITY, IDENTITY, 4'b0011, 8'hff));
    wait_quiet();

    // clear against the write stage, alone and behind another write of bank 1
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= 3; offset++)
      race(writer_of(0, 0, 4'b0010), 1, reader_of(0, 3, 1, 0, 8'b01_01_01_01, 4'b0001), ALU, 8'hff, offset);
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= 3; offset++) begin
      hold_results = 1;
      send(writer_of(0, 1, 4'b0001));
      send(writer_of(0, 0, 4'b0010));
      wait_held(2);
      hold_results = 0;
      release_result(0, 1, 0, LS, offset % 2 == 0 ? 8'h3c : 8'hff);
      steps(1);
      release_result(0, 0, 1, ALU, 8'hff);
      steps(offset);
      send(reader_of(0, 3, 1, 0, 8'b01_01_01_01, 4'b0001));
      send(reader_of(0, 4, 1, 1, IDENTITY, 4'b0001));
      wait_quiet();
    end

    // a waiting slot and a passing write, also behind a held write
    /*verilator unroll_disable*/
    for (int offset = -3; offset <= 2; offset++)
      race(writer_of(0, 0, 4'b0010), 1, reader_of(0, 9, 0, 0, 8'b01_01_01_01, 4'b0001), offset & 1, 8'hff, offset);
    /*verilator unroll_disable*/
    for (int offset = -3; offset <= 2; offset++) begin
      hold_results = 1;
      send(writer_of(0, 1, 4'b0001));
      send(writer_of(0, 5, 4'b0001));
      send(writer_of(0, 0, 4'b0010));
      wait_held(3);
      hold_results = 0;
      if (offset < 0)
        send(reader_of(0, 9, 0, 0, 8'b01_01_01_01, 4'b0001));
      steps(-offset);
      release_result(0, 1, 0, ALU, 8'h0f);
      release_result(0, 5, 0, ALU, 8'hf0);
      release_result(0, 0, 1, ALU, 8'hff);
      steps(offset);
      if (offset >= 0)
        send(reader_of(0, 9, 0, 0, 8'b01_01_01_01, 4'b0001));
      wait_quiet();
    end

    // partial forward, then a bank read behind other reads of bank 1
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      hold_results = 1;
      send(writer_of(0, 0, 4'b0010));
      wait_held(1);
      hold_results = 0;
      send(reader_of(0, 10, 1, 0, 8'b01_01_01_01, 4'b0001));
      steps(6);
      send(operation(0, 0, 0, 1, 5, 9, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      steps(2);
      release_all(port, 8'h0f);
      wait_quiet();
    end

    // both ports into one write stage, partial masks, readers right behind
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      hold_results = 1;
      send(writer_of(0, 0, 4'b0010));
      send(writer_of(0, 1, 4'b0001));
      wait_held(2);
      hold_results = 0;
      release_result(0, 0, 1, round == 0 ? ALU : LS, 8'h5a);
      release_result(0, 1, 0, round == 0 ? LS : ALU, 8'h3c);
      steps(1);
      send(reader_of(0, 11, 1, 0, 8'b01_01_01_01, 4'b0001));
      send(reader_of(0, 12, 1, 1, IDENTITY, 4'b0001));
      wait_quiet();
    end

    // write after write back to back
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      hold_results = 1;
      send(writer_of(0, 0, 4'b0001));
      wait_held(1);
      hold_results = 0;
      send(writer_of(0, 0, 4'b0001));
      send(reader_of(0, 13, 1, 0, IDENTITY, 4'b0001));
      steps(3);
      release_all(port, 8'hff);
      wait_quiet();
    end

    // a writer whose destination waits for a write-back held far past six cycles, with no pending source and
    // nothing else in the block. It stalls at allocation, the listed miss of the six-cycle bound.
    begin
      request_t second;
      int id;
      longint released;
      hold_results = 1;
      send(writer_of(0, 6, 4'b0001));
      wait_held(1);
      hold_results = 0;
      steps(8);
      second = writer_of(0, 6, 4'b0001);
      send(second);
      wait_accepted();
      id = find_component(0, second.tag, 0);
      steps(20);
      if (presented_edge.exists(id))
        fail($sformatf("r6.x writer presented at edge %0d while the older write of r6.x was held", presented_edge[id]));
      release_result(0, 6, 0, ALU, 8'hff);
      wait_transfer();
      released = last_wb_edge;
      wait_delivered(id);
      if (presented_edge[id] <= released + 1)
        fail($sformatf("r6.x writer presented at edge %0d, before the older write of r6.x taken at edge %0d left its port register",
                       presented_edge[id], released));
      wait_quiet();
      read_register(0, 6);
      wait_quiet();
    end

    // write after read behind an older read of the same bank
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      send(operation(0, 14, 1, 1, 5, 9, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      send(reader_of(0, 2, 1, 0, 8'b01_01_01_01, 4'b0001));
      send(writer_of(0, 0, 4'b0010));
      wait_quiet();
      read_register(0, 2);
      read_register(0, 0);
      wait_quiet();
    end

    // a write-back behind a held write of its port, and the write rate of each port
    begin
      int port[4];
      int register[4];
      int comp[4];
      bit [7:0] lane_mask[4];
      /*verilator unroll_disable*/
      for (int round = 0; round < 6; round++) begin
        lane_mask = '{8'hff, 8'hff, 8'hff, 8'hff};
        case (round)
          // ALU and load/store write bank 2 at one edge, the next load/store write follows
          0, 1: begin
            port = '{ALU, LS, LS, ALU};
            register = '{1, 0, 7, 0};
            comp = '{1, 2, 0, 0};
            if (round == 1)
              lane_mask[0] = 8'h0f;
          end
          // two ALU writes to bank 1, then a third
          2, 3: begin
            port = '{ALU, ALU, ALU, ALU};
            register = '{0, 1, 2, 0};
            comp = '{1, 0, 0, 0};
            if (round == 3)
              lane_mask[0] = 8'h3c;
          end
          // the same on the load/store port
          4: begin
            port = '{LS, LS, LS, LS};
            register = '{0, 1, 2, 0};
            comp = '{1, 0, 0, 0};
            lane_mask[0] = 8'h0f;
          end
          // load/store first into bank 2, the next ALU write follows
          default: begin
            port = '{LS, ALU, ALU, ALU};
            register = '{1, 0, 4, 0};
            comp = '{1, 2, 0, 0};
          end
        endcase
        forward_after_block(3, port, register, comp, lane_mask);
      end
      port_rate(8, 0);
      port_rate(0, 8);
      port_rate(8, 8);
    end

    // a write moved into a hold entry by two read-merge-writes of its bank from the other port, with a reader
    // allocated around the move
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) begin
      int port = round % 2;
      int gap = 1 + round / 2;
      /*verilator unroll_disable*/
      for (int offset = -5; offset <= 6; offset++) begin
        hold_results = 1;
        send(writer_of(0, 1, 4'b0001));
        send(writer_of(0, 5, 4'b0001));
        send(writer_of(0, 0, 4'b0010));
        wait_held(3);
        hold_results = 0;
        release_result(0, 1, 0, 1 - port, 8'h0f);
        release_result(0, 5, 0, 1 - port, 8'h3c);
        steps(gap);
        if (offset < 0) begin
          send(reader_of(0, 9, 0, 0, 8'b01_01_01_01, 4'b0001));
          steps(-offset);
          release_result(0, 0, 1, port, 8'hff);
        end else begin
          release_result(0, 0, 1, port, 8'hff);
          steps(offset);
          send(reader_of(0, 9, 0, 0, 8'b01_01_01_01, 4'b0001));
        end
        wait_quiet();
      end
    end

    // the same, with a newer writer of the held component waiting at allocation and its result returned at
    // once on the other port
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      hold_results = 1;
      send(writer_of(0, 1, 4'b0001));
      send(writer_of(0, 5, 4'b0001));
      send(writer_of(0, 0, 4'b0010));
      wait_held(3);
      hold_results = 0;
      wb_port_policy = 1 - port;
      send(writer_of(0, 0, 4'b0010));
      steps(4);
      release_result(0, 1, 0, 1 - port, 8'h0f);
      release_result(0, 5, 0, 1 - port, 8'h3c);
      steps(1);
      release_result(0, 0, 1, port, 8'h5a);
      wait_quiet();
      wb_port_policy = 2;
      read_register(0, 0);
      read_register(0, 1);
      read_register(0, 5);
      wait_quiet();
    end

    // both ports write one bank at one edge, then keep streaming; nothing may be lost
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      hold_results = 1;
      send(writer_of(0, 1, 4'b0010));
      send(writer_of(0, 0, 4'b0100));
      /*verilator unroll_disable*/
      for (int i = 4; i < 8; i++)
        send(writer_of(0, i, 4'b0001));
      /*verilator unroll_disable*/
      for (int i = 8; i < 12; i++)
        send(writer_of(0, i, 4'b0100));
      wait_held(10);
      hold_results = 0;
      send(operation(0, 0, 0, 1, 0, 5, 3'b111, 8'b00_00_00_01, 8'b00_00_00_10, IDENTITY, 4'b0001, 8'hff));
      send(operation(0, 0, 0, 9, 11, 6, 3'b111, 8'b00_00_00_10, 8'b00_00_00_10, IDENTITY, 4'b0001, 8'hff));
      steps(10);
      release_result(0, 1, 1, round == 0 ? ALU : LS, 8'hff);
      release_result(0, 0, 2, round == 0 ? LS : ALU, 8'hff);
      /*verilator unroll_disable*/
      for (int i = 4; i < 8; i++)
        release_result(0, i, 0, round == 0 ? ALU : LS, 8'hff);
      /*verilator unroll_disable*/
      for (int i = 8; i < 12; i++)
        release_result(0, i, 2, round == 0 ? LS : ALU, 8'hff);
      wait_quiet();
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++)
        read_register(0, i);
      wait_quiet();
    end

    // ready of a port whose hold entry waits, alone and with further write-backs offered
    /*verilator unroll_disable*/
    for (int follower = 0; follower < 4; follower++) begin
      ready_behind_hold(ALU, follower);
      ready_behind_hold(LS, follower);
    end

    // a load/store write among ALU writes to its bank at every cycle
    write_stage_fairness(8'hff, 8'hff);
    write_stage_fairness(8'h0f, 8'hff);
    write_stage_fairness(8'hff, 8'h3c);
    write_stage_pair(8'hff, 8'hff);
    write_stage_pair(8'h0f, 8'hff);
    write_stage_pair(8'hff, 8'h3c);

    // waits of one warp or of a packet that must not hold another warp's operation, a dropped hold entry beside
    // a pending write of its stage, scan shift with an operation in flight, waits of two warps that must not
    // hold a third warp's operation, readers of one warp that wait in every collector or complete at the edge
    // of another warp's operation, and bursts behind readers that wait in some of the collectors
    configure_warp(1, 16, 16);
    wait_quiet();
    write_rows(0, 16);
    write_rows(1, 16);
    held_write_case(1);
    packet_case(0);
    packet_case(1);
    dropped_hold_claim();
    read_check_in_shift();
    configure_warp(1, 16, 16);
    two_writers_case(0);
    two_writers_case(1);
    two_writers_case(2);
    full_collectors_case();
    dispatch_case();
    room_stress(60);
    room_ready_stress(100);
    room_stopped_case();
  endtask

  // the cases below use warp 0 at base 0 and warp 1 at base 16, both of count 16
  task automatic directed_block();
    start_block();
    configure_warp(0, 0, 16);
    configure_warp(1, 16, 16);
    wait_quiet();
    wb_delay_min = 0;
    wb_delay_max = 0;
    write_rows(0, 16);
    write_rows(1, 16);
  endtask

  function automatic void write_rows(int warp, int count);
    /*verilator unroll_disable*/
    for (int register = 0; register < count; register++)
      send(writer_of(warp, register, 4'hf));
  endfunction

  // the next action of the test takes effect at the given edge
  task automatic until_edge(longint at);
    steps(int'(at - cycle - 1));
  endtask

  // Warp 0 writes r1.x (A) and the execution side holds its result for 30 cycles. A second writer of r1.x (B)
  // reads r2, r3 and r4 (banks 2, 3 and 0), so allocation holds it for write after write. With other set, an
  // operation of warp 1 that reads r1, r2 and r3 (rows 17 to 19, banks 1 to 3) follows one edge behind B and is
  // held to the bound, otherwise B is, which is the listed miss writer_behind_held_write.
  task automatic held_write_case(bit other);
    longint start;
    request_t writer;
    wait_quiet();
    hold_results = 1;
    send(writer_of(0, 1, 4'b0001));
    wait_accepted();
    start = last_issue_edge;
    wait_held(1);
    hold_results = 0;
    until_edge(start + 7);
    writer = operation(0, 1, 1, 2, 3, 4, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff);
    if (!other)
      writer = asserted(writer);
    send(writer);
    if (other) begin
      until_edge(start + 8);
      send(asserted(operation(1, 0, 0, 1, 2, 3, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff)));
    end
    until_edge(start + 37);
    release_result(0, 1, 0, ALU, 8'hff);
    wait_quiet();
  endtask

  // An operation of warp 1 that reads r1, r2 and r3 is offered one edge behind a configuration packet. With busy
  // set the packet moves warp 0 to base 32 and waits for warp 0's write of r3.x, which the execution side holds
  // for 30 cycles, otherwise it is a packet of the idle warp 2.
  task automatic packet_case(bit busy);
    longint start;
    request_t reader = operation(1, 0, 0, 1, 2, 3, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff);
    wait_quiet();
    if (busy) begin
      hold_results = 1;
      send(writer_of(0, 3, 4'b0001));
      wait_accepted();
      start = last_issue_edge;
      wait_held(1);
      hold_results = 0;
      until_edge(start + 7);
      configure_warp(0, 32, 16);
      until_edge(start + 8);
      send(asserted(reader));
      until_edge(start + 37);
      release_result(0, 3, 0, ALU, 8'hff);
      wait_quiet();
      configure_warp(0, 0, 16);
    end else begin
      configure_warp(2, 192, 64);
      send(asserted(reader));
    end
    wait_quiet();
  endtask

  // Warp 6 is unconfigured at base 0. The ALU port takes r2.x and the load/store port r6.x of warp 6 at one edge,
  // neither pending and both of write stage 2. At the next edge the ALU port takes the pending r2.x of warp 0
  // while the load/store one waits in its hold entry to be dropped, and at the edge after that r9.x of warp 6.
  // The dropped entry must not take stage 2 from r2.x, so the ALU port's ready stays high.
  task automatic dropped_hold_claim();
    longint start;
    wait_quiet();
    hold_results = 1;
    send(writer_of(0, 2, 4'b0001));
    wait_held(1);
    hold_results = 0;
    error_deadline = 30;
    start = cycle + 1;
    bogus_result(ALU, 6, 2, 0, 8'h0f);
    bogus_result(LS, 6, 6, 0, 8'h0f);
    until_edge(start + 1);
    release_result(0, 2, 0, ALU, 8'hff);
    until_edge(start + 2);
    bogus_result(ALU, 6, 9, 0, 8'h0f);
    until_edge(start + 4);
    if (port_edges[ALU].size() < 3 || port_edges[ALU][$ - 2] != start || port_edges[ALU][$ - 1] != start + 1 ||
        port_edges[ALU][$] != start + 2 || port_edges[LS].size() < 1 || port_edges[LS][$] != start)
      fail($sformatf("the write-backs of the dropped hold entry case were not taken at edges %0d to %0d", start,
                     start + 2));
    else if (!seen_wb_ready[ALU])
      fail($sformatf("alu_wb_ready low after edge %0d, at which the load/store hold entry dropped r6.x of warp 6 and r2.x of warp 0 was due in write stage 2",
                     start + 2));
    until_edge(start + 6);
    if (write_owed(0, 2, 0))
      fail($sformatf("r2.x of warp 0, taken at edge %0d on the ALU port, not written by edge %0d", start + 1,
                     start + 4));
    wait_quiet();
    error_deadline = 4;
    read_register(0, 2);
    wait_quiet();
  endtask

  // An operation of warp 0 that reads r0, r4 and r8 in all four components is accepted, and from the second edge
  // after it scan_en is 1 for 40 cycles, then rst_n is 0 for two. The block's state is undefined from the first
  // edge of shift until the reset has acted, so the testbench checks no port over that time, and the RTL's
  // assertions must hold throughout. The block then works again from its reset state.
  task automatic read_check_in_shift();
    longint start;
    wait_quiet();
    send(operation(0, 0, 0, 0, 4, 8, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'hf, 8'hff));
    wait_accepted();
    start = last_issue_edge;
    until_edge(start + 2);
    enter_shift();
    steps(40);
    scan_en = 1'b0;
    rst_n = 1'b0;
    steps(2);
    rst_n = 1'b1;
    steps(2);
    configure_warp(0, 0, 16);
    wait_quiet();
    read_register(0, 0);
    read_register(0, 4);
    read_register(0, 8);
    wait_quiet();
  endtask

  // Warps 0 and 1 each write r1.x and the execution side holds both results. A second writer of r1.x of each,
  // reading r2, r3 and r4 (banks 2, 3 and 0), is offered at two consecutive edges, so both wait for write after
  // write at allocation. An operation of warp 2 that reads r1, r2 and r3 (rows 33 to 35, banks 1 to 3) is offered
  // at the next edge (variant 0) or between the two writers (variant 1) and held to the bound. In variant 2 warp
  // 1's second writer writes r1.x and r1.y, so that its second component operation follows it into the AL
  // register while both park entries are taken, and no operation follows. Warp 1's held result returns on the
  // ALU port 30 edges after the second writers, warp 0's on the load/store port ten edges later.
  task automatic two_writers_case(int variant);
    longint start;
    request_t reader = operation(2, 0, 0, 1, 2, 3, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff);
    request_t second = operation(1, 1, 1, 2, 3, 4, 3'b111, IDENTITY, IDENTITY, IDENTITY,
                                 variant == 2 ? 4'b0011 : 4'b0001, 8'hff);
    wait_quiet();
    configure_warp(2, 32, 16);
    write_rows(2, 16);
    wait_quiet();
    hold_results = 1;
    send(writer_of(0, 1, 4'b0001));
    wait_accepted();
    start = last_issue_edge;
    send(writer_of(1, 1, 4'b0001));
    wait_held(2);
    hold_results = 0;
    until_edge(start + 8);
    send(operation(0, 1, 1, 2, 3, 4, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
    until_edge(start + 9);
    // asserted() is called only for the operation that is sent, since a simulator may evaluate both operands of
    // a conditional, and an asserted tag that is never sent would hold a later operation with that tag to the bound
    if (variant == 1)
      send(asserted(reader));
    else
      send(second);
    until_edge(start + 10);
    if (variant == 0)
      send(asserted(reader));
    else if (variant == 1)
      send(second);
    until_edge(start + 38);
    release_result(1, 1, 0, ALU, 8'hff);
    until_edge(start + 48);
    release_result(0, 1, 0, LS, 8'hff);
    wait_quiet();
  endtask

  task automatic test_directed(string name);
    directed_block();
    case (name)
      "held_write": held_write_case(1);
      "packet": packet_case(1);
      "idle_packet": packet_case(0);
      "dropped_claim": dropped_hold_claim();
      "shift": read_check_in_shift();
      "two_writers": two_writers_case(0);
      "two_writers_between": two_writers_case(1);
      "two_writers_pair": two_writers_case(2);
      "full_collectors": full_collectors_case();
      "dispatch": dispatch_case();
      "room": room_stress(200);
      "room_ready": room_ready_stress(400);
      "room_stopped": room_stopped_case();
      default: fail($sformatf("unknown directed case %s", name));
    endcase
  endtask

  // An older reader of warp 0 waits for r5.x, whose result returns four edges after an operation of warp 1 that
  // reads r1, r2 and r3 is accepted. Both collectors complete at one edge, and the one of warp 1 is held to the
  // bound.
  task automatic dispatch_case();
    longint start;
    wait_quiet();
    hold_results = 1;
    send(writer_of(0, 5, 4'b0001));
    wait_held(1);
    hold_results = 0;
    send(reader_of(0, 0, 0, 5, IDENTITY, 4'b0001));
    steps(4);
    send(asserted(operation(1, 0, 0, 1, 2, 3, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff)));
    wait_accepted();
    start = last_issue_edge;
    until_edge(start + 4);
    release_result(0, 5, 0, ALU, 8'hff);
    wait_quiet();
  endtask

  // Six readers of warp 0 wait for r1.x, whose result the execution side holds for 30 cycles from the acceptance
  // of the first reader, and an operation of warp 1 that reads r2, r3 and r4 (rows 18 to 20, banks 2, 3 and 0,
  // away from the write of r1.x to bank 1) is offered right behind them. The readers hold every collector, and
  // the operation is held to the bound from whatever edge the issue port takes it at.
  task automatic full_collectors_case();
    longint start;
    wait_quiet();
    hold_results = 1;
    send(writer_of(0, 1, 4'b0001));
    wait_held(1);
    hold_results = 0;
    send(reader_of(0, 0, 0, 1, IDENTITY, 4'b0001));
    wait_accepted();
    start = last_issue_edge;
    /*verilator unroll_disable*/
    for (int reader = 1; reader < COLLECTORS; reader++)
      send(reader_of(0, 0, 0, 1, IDENTITY, 4'b0001));
    send(asserted(operation(1, 0, 0, 2, 3, 4, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff)));
    until_edge(start + 30);
    release_all(ALU, 8'hff);
    wait_quiet();
  endtask

  // Five readers of warp 0 wait for a held result, an operation of warp 1 follows them, then a sixth reader,
  // which takes the collector that warp 1's operation leaves, and an operation of warp 2. opr_ready is low in
  // one cycle, at each offset from 0 to 14 edges after the first reader in turn, so that in one of the rounds
  // warp 1's operation waits in the output buffer while the readers hold every collector. The issue port must
  // not take warp 2's operation in that cycle, since no collector frees before the held result returns, and the
  // six-cycle rule judges it once opr_ready stays high.
  task automatic room_stopped_case();
    configure_warp(2, 32, 16);
    wait_quiet();
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 15; offset++) begin
      longint start;
      wait_quiet();
      hold_results = 1;
      send(writer_of(0, 1, 4'b0001));
      wait_held(1);
      hold_results = 0;
      send(reader_of(0, 0, 0, 1, IDENTITY, 4'b0001));
      wait_accepted();
      start = last_issue_edge;
      /*verilator unroll_disable*/
      for (int reader = 1; reader < COLLECTORS - 1; reader++)
        send(reader_of(0, 0, 0, 1, IDENTITY, 4'b0001));
      send(operation(1, 0, 0, 2, 3, 4, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      send(reader_of(0, 0, 0, 1, IDENTITY, 4'b0001));
      send(operation(2, 0, 0, 5, 6, 7, 3'b111, IDENTITY, IDENTITY, IDENTITY, 4'b0001, 8'hff));
      until_edge(start + offset);
      ready_percent = 0;
      steps(1);
      ready_percent = 100;
      until_edge(start + 40);
      release_all(ALU, 8'hff);
      wait_quiet();
    end
  endtask

  // Readers of warp 0 that wait for a held result take some of the collectors, a burst of operations of warps 1
  // to 3 follows, and opr_ready may be low in one cycle on the way. The rule of the six-cycle bound applies to
  // each operation as in the random runs, and the RTL's assertion room_for_accepted watches each acceptance.
  task automatic room_stress(int rounds);
    configure_warp(2, 32, 16);
    configure_warp(3, 48, 16);
    wait_quiet();
    /*verilator unroll_disable*/
    for (int round = 0; round < rounds; round++) begin
      int readers = random_range(0, COLLECTORS - 1);
      int burst = random_range(2, 6);
      int pulse = chance(50) ? random_range(0, 8) : -1;
      wait_quiet();
      hold_results = 1;
      send(writer_of(0, 1, 4'b0001));
      wait_held(1);
      hold_results = 0;
      /*verilator unroll_disable*/
      for (int reader = 0; reader < readers; reader++)
        send(reader_of(0, 0, 0, 1, IDENTITY, 4'b0001));
      /*verilator unroll_disable*/
      for (int k = 0; k < burst; k++)
        send(operation(random_range(1, 3), 0, 0, random_range(2, 15), random_range(2, 15), random_range(2, 15),
                       3'(random_range(0, 7)), random_swizzle(50), random_swizzle(50), random_swizzle(50),
                       4'(random_range(1, 15)), 8'hff));
      if (pulse >= 0) begin
        steps(pulse);
        ready_percent = 0;
        steps(1);
        ready_percent = 100;
      end
      steps(30);
      release_all(ALU, 8'hff);
      wait_quiet();
    end
  endtask

  // As room_stress, with longer bursts, mostly of vec4 operations, and opr_ready low at random in 5 to 30% of
  // the cycles for 4 to 20 cycles on the way, so that the issue port decides on room while the output buffer
  // is stopped. The rule of the six-cycle bound and room_for_accepted judge each operation that sees opr_ready
  // high from its acceptance on.
  task automatic room_ready_stress(int rounds);
    configure_warp(2, 32, 16);
    configure_warp(3, 48, 16);
    wait_quiet();
    /*verilator unroll_disable*/
    for (int round = 0; round < rounds; round++) begin
      int readers = random_range(0, COLLECTORS - 1);
      int burst = random_range(3, 12);
      int level = random_range(70, 95);
      wait_quiet();
      hold_results = 1;
      send(writer_of(0, 1, 4'b0001));
      wait_held(1);
      hold_results = 0;
      /*verilator unroll_disable*/
      for (int reader = 0; reader < readers; reader++)
        send(reader_of(0, 0, 0, 1, IDENTITY, 4'b0001));
      /*verilator unroll_disable*/
      for (int k = 0; k < burst; k++)
        send(operation(random_range(1, 3), 0, 0, random_range(2, 15), random_range(2, 15), random_range(2, 15),
                       3'(random_range(0, 7)), random_swizzle(50), random_swizzle(50), random_swizzle(50),
                       chance(60) ? 4'hf : 4'(random_range(1, 15)), 8'hff));
      steps(random_range(0, 6));
      ready_percent = level;
      steps(random_range(4, 20));
      ready_percent = 100;
      steps(30);
      release_all(ALU, 8'hff);
      wait_quiet();
    end
  endtask

  // the listed misses of tb/pending, each of which must fail as the misses target of tools/sim.mk expects
  task automatic test_misses(string name);
    directed_block();
    case (name)
      "held_write": held_write_case(0);
      default: fail($sformatf("unknown listed miss %s", name));
    endcase
  endtask

  task automatic run_test();
    case (test_name)
      "smoke": test_smoke();
      "hazards": test_hazards();
      "random": test_random();
      "errors": test_errors();
      "turns": test_turns();
      "config": test_config();
      "reset": test_reset();
      "peak": test_peak();
      "workload": test_workload();
      "findings": test_findings();
      "directed": test_directed(case_name);
      "misses": test_misses(case_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    repeat (4) void'(random32());
    cycle = 0;
    rf_sram_log_pkg::cycle = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 256; row++)
        bank_image[bank][row] = {rf_sram_log_pkg::initial_word(bank, 1, row), rf_sram_log_pkg::initial_word(bank, 0, row)};
    end
    drive_idle_issue();
    for (int port = 0; port < 2; port++)
      drive_port(port);
    opr_ready = 1'b0;
    run_test();
  end

endmodule
