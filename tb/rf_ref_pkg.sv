`timescale 1ns / 1ps

package rf_ref_pkg;

  typedef logic [255:0] row_t;

  localparam int WARPS = 16;
  localparam int REGISTERS = 256;

  localparam int ERROR_CFG = 1;
  localparam int ERROR_SRC = 2;
  localparam int ERROR_DST = 3;
  localparam int ERROR_ALU_WB = 4;
  localparam int ERROR_LS_WB = 5;
  localparam int ERROR_LOST = 6;

  // one entry of the issue port
  typedef struct packed {
    bit cfg;
    bit [3:0] warp;
    bit [7:0] dst;
    bit dst_en;
    bit [2:0][7:0] src;
    bit [2:0] src_en;
    bit [2:0][7:0] swz;
    bit [3:0] wmask;
    bit [7:0] lane_mask;
    bit [7:0] tag;
    bit [7:0] cfg_base;
    bit [8:0] cfg_count;
    bit [1:0] kind;
  } request_t;

  // a component operation as the operand port must deliver it
  typedef struct {
    int id;
    int operation;
    bit [3:0] warp;
    bit [1:0] comp;
    bit [7:0] dst;
    bit dst_en;
    bit [7:0] lane_mask;
    bit [7:0] tag;
    bit last;
    bit first;
    int source_slot[3];
    int source_version[3];
    int dst_slot;
    int dst_version;
    int error_code;
    int kind;
  } component_t;

  // one state of a physical register component
  typedef struct {
    row_t value;
    bit written;
    int writer;
  } version_t;

  // a bank write that a write-back owes
  typedef struct {
    int row;
    row_t data;
    int slot;
    int version;
    longint since;
  } bank_write_t;

  int base_of[WARPS] = '{default: 0};
  int count_of[WARPS] = '{default: 0};
  version_t versions[4 * REGISTERS][$];
  row_t bank_image[4][REGISTERS];
  bank_write_t expected_writes[4][$];
  int next_component = 0;
  int next_operation = 0;

  function automatic int bank_of_slot(int slot);
    return (slot / 4 + slot % 4) % 4;
  endfunction

  function automatic row_t merge(row_t old_row, row_t new_row, bit [7:0] lane_mask);
    row_t result = old_row;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_mask[lane])
        result[32 * lane +: 32] = new_row[32 * lane +: 32];
    end
    return result;
  endfunction

  // reset: configuration cleared, every component back to what its bank row holds
  function automatic void reset_state();
    for (int warp = 0; warp < WARPS; warp++) begin
      base_of[warp] = 0;
      count_of[warp] = 0;
    end
    for (int slot = 0; slot < 4 * REGISTERS; slot++) begin
      version_t entry;
      entry.value = bank_image[bank_of_slot(slot)][slot / 4];
      entry.written = 1;
      entry.writer = -1;
      versions[slot].delete();
      versions[slot].push_back(entry);
    end
    for (int bank = 0; bank < 4; bank++)
      expected_writes[bank].delete();
  endfunction

  function automatic bit configure(bit [3:0] warp, int base, int count);
    if (base + count > REGISTERS)
      return 0;
    if (count > 0) begin
      for (int other = 0; other < WARPS; other++) begin
        if (other != warp && count_of[other] > 0) begin
          if (base < base_of[other] + count_of[other] && base_of[other] < base + count)
            return 0;
        end
      end
    end
    base_of[warp] = base;
    count_of[warp] = count;
    return 1;
  endfunction

  function automatic int slot_of(bit [3:0] warp, int register, int comp);
    if (register >= count_of[warp])
      return -1;
    return 4 * (base_of[warp] + register) + comp;
  endfunction

  function automatic bit slot_pending(int slot);
    return !versions[slot][$].written;
  endfunction

  // an architectural component that has a writer without its write-back
  function automatic bit pending(bit [3:0] warp, int register, int comp);
    int slot = slot_of(warp, register, comp);
    if (slot < 0)
      return 0;
    return slot_pending(slot);
  endfunction

  // splits an operation into its component operations, in the order x, y, z, w
  function automatic void expand(request_t request, ref component_t components[$]);
    int last_comp = -1;
    int operation = next_operation;
    next_operation++;
    components.delete();
    for (int comp = 0; comp < 4; comp++) begin
      if (request.wmask[comp])
        last_comp = comp;
    end
    for (int comp = 0; comp < 4; comp++) begin
      component_t item;
      bit source_error = 0;
      if (!request.wmask[comp])
        continue;
      item.id = next_component;
      next_component++;
      item.operation = operation;
      item.warp = request.warp;
      item.comp = comp;
      item.dst = request.dst;
      item.lane_mask = request.lane_mask;
      item.tag = request.tag;
      item.last = (comp == last_comp);
      item.first = (components.size() == 0);
      item.kind = request.kind;
      for (int source = 0; source < 3; source++) begin
        item.source_slot[source] = -1;
        item.source_version[source] = -1;
        if (request.src_en[source]) begin
          int slot = slot_of(request.warp, request.src[source], request.swz[source][2 * comp +: 2]);
          if (slot < 0) begin
            source_error = 1;
          end else begin
            item.source_slot[source] = slot;
            item.source_version[source] = versions[slot].size() - 1;
          end
        end
      end
      item.dst_slot = -1;
      item.dst_version = -1;
      item.dst_en = 0;
      item.error_code = source_error ? ERROR_SRC : 0;
      if (request.dst_en) begin
        int slot = slot_of(request.warp, request.dst, comp);
        if (slot < 0) begin
          item.error_code = ERROR_DST;
        end else begin
          version_t entry;
          entry.value = 'x;
          entry.written = 0;
          entry.writer = item.id;
          item.dst_en = 1;
          item.dst_slot = slot;
          item.dst_version = versions[slot].size();
          versions[slot].push_back(entry);
        end
      end
      components.push_back(item);
    end
  endfunction

  function automatic bit source_ready(component_t item, int source);
    if (item.source_slot[source] < 0)
      return 1;
    return versions[item.source_slot[source]][item.source_version[source]].written;
  endfunction

  function automatic row_t source_value(component_t item, int source);
    if (item.source_slot[source] < 0)
      return '0;
    return versions[item.source_slot[source]][item.source_version[source]].value;
  endfunction

  // the destination's earlier writer has returned its write-back
  function automatic bit destination_free(component_t item);
    if (!item.dst_en)
      return 1;
    return versions[item.dst_slot][item.dst_version - 1].written;
  endfunction

  // a write-back of a delivered component operation; owes a bank write unless its lane mask is 0
  function automatic void write_back(component_t item, bit [7:0] lane_mask, row_t data, longint cycle);
    version_t entry = versions[item.dst_slot][item.dst_version];
    entry.value = merge(versions[item.dst_slot][item.dst_version - 1].value, data, lane_mask);
    entry.written = 1;
    versions[item.dst_slot][item.dst_version] = entry;
    if (lane_mask != 0) begin
      bank_write_t owed;
      owed.row = item.dst_slot / 4;
      owed.data = entry.value;
      owed.slot = item.dst_slot;
      owed.version = item.dst_version;
      owed.since = cycle;
      expected_writes[bank_of_slot(item.dst_slot)].push_back(owed);
    end
  endfunction

  // matches one observed bank write against the oldest owed write of that row
  function automatic string bank_write(int bank, int row, row_t data);
    for (int i = 0; i < expected_writes[bank].size(); i++) begin
      if (expected_writes[bank][i].row == row) begin
        if (expected_writes[bank][i].data !== data)
          return $sformatf("bank %0d row %0d written with %h, expected %h", bank, row, data,
                           expected_writes[bank][i].data);
        expected_writes[bank].delete(i);
        bank_image[bank][row] = data;
        return "";
      end
    end
    return $sformatf("bank %0d row %0d written with %h, but no write-back owes that row", bank, row, data);
  endfunction

  function automatic int owed_writes();
    int total = 0;
    for (int bank = 0; bank < 4; bank++)
      total += expected_writes[bank].size();
    return total;
  endfunction

  function automatic longint oldest_owed_write();
    longint oldest = -1;
    for (int bank = 0; bank < 4; bank++) begin
      if (expected_writes[bank].size() > 0) begin
        if (oldest < 0 || expected_writes[bank][0].since < oldest)
          oldest = expected_writes[bank][0].since;
      end
    end
    return oldest;
  endfunction

  // lost error events by source (configuration, allocation, ALU, load/store). each loss must be named by the first
  // report of code LOST after it. a loss is only known once a younger event of its source is reported or its
  // deadline passes, so the report may come before or after it, and the edge of a loss is a lower bound.
  // a loss found through a younger report has a due edge for its report, the others have none (-1).
  longint losses[4][$];
  longint loss_due[4][$];
  longint lost_claims[4][$];
  longint lost_named[4] = '{default: -1};

  function automatic void reset_losses();
    for (int source = 0; source < 4; source++) begin
      losses[source].delete();
      loss_due[source].delete();
      lost_claims[source].delete();
      lost_named[source] = -1;
    end
  endfunction

  function automatic void lose(int source, longint arose, longint due);
    foreach (lost_claims[source][i]) begin
      if (lost_claims[source][i] > arose) begin
        lost_claims[source].delete(i);
        return;
      end
    end
    if (lost_named[source] <= arose) begin
      losses[source].push_back(arose);
      loss_due[source].push_back(due);
    end
  endfunction

  // a report of code LOST, err_warp bit s naming source s
  function automatic string lost_report(longint reported, bit [3:0] sources);
    if (sources == 4'b0000)
      return $sformatf("code %0d at edge %0d names no source", ERROR_LOST, reported);
    for (int source = 0; source < 4; source++) begin
      if (sources[source]) begin
        if (losses[source].size() > 0) begin
          losses[source].delete();
          loss_due[source].delete();
        end else begin
          lost_claims[source].push_back(reported);
        end
        lost_named[source] = reported;
      end else if (losses[source].size() > 0) begin
        return $sformatf("source %0d lost an event that arose by edge %0d, and code %0d at edge %0d leaves it out",
                         source, losses[source][0], ERROR_LOST, reported);
      end
    end
    return "";
  endfunction

  function automatic int losses_open();
    int total = 0;
    for (int source = 0; source < 4; source++)
      total += losses[source].size() + lost_claims[source].size();
    return total;
  endfunction

  // the edge by which the earliest loss known to have set its lost bit must be named, or -1
  function automatic longint lost_due();
    longint earliest = -1;
    for (int source = 0; source < 4; source++) begin
      foreach (loss_due[source][i]) begin
        if (loss_due[source][i] >= 0 && (earliest < 0 || loss_due[source][i] < earliest))
          earliest = loss_due[source][i];
      end
    end
    return earliest;
  endfunction

  // error port. the search for the next report starts after the source of the last one, in the order
  // configuration, allocation, ALU, load/store, lost bits, and at configuration after no report or a LOST one.
  localparam int SOURCE_LOST = 4;
  localparam int TURN_BOUND = 5;

  typedef struct {
    longint at;
    int source;
    int code;
    bit [3:0] warp;
  } error_event_t;

  typedef struct {
    longint at;
    int code;
    bit [3:0] warp;
  } error_report_t;

  function automatic int report_source(int code);
    case (code)
      ERROR_CFG: return 0;
      ERROR_SRC: return 1;
      ERROR_DST: return 1;
      ERROR_ALU_WB: return 2;
      ERROR_LS_WB: return 3;
      ERROR_LOST: return SOURCE_LOST;
      default: return -1;
    endcase
  endfunction

  function automatic int first_turn(int code);
    int source = report_source(code);
    return (source < 0 || source == SOURCE_LOST) ? 0 : source + 1;
  endfunction

  function automatic string source_name(int source);
    case (source)
      0: return "configuration";
      1: return "allocation";
      2: return "ALU write-back";
      3: return "load/store write-back";
      default: return "lost";
    endcase
  endfunction

  // reports from edge first to edge last of a port that is quiet before edge first, for events sorted by the
  // edge at which they arise (the edge that loads their flag)
  function automatic void predict_reports(error_event_t events[$], longint first, longint last,
                                          ref error_report_t reports[$]);
    bit set[4] = '{default: 0};
    int code[4] = '{default: 0};
    bit [3:0] warp[4] = '{default: '0};
    bit [3:0] lost = '0;
    int turn = 0;
    int next = 0;
    reports.delete();
    while (next < events.size() && events[next].at < first)
      next++;
    for (longint now = first; now <= last; now++) begin
      int chosen = -1;
      for (int step = 0; step < TURN_BOUND && chosen < 0; step++) begin
        int source = (turn + step) % TURN_BOUND;
        if (source == SOURCE_LOST ? lost != '0 : set[source])
          chosen = source;
      end
      turn = 0;
      if (chosen >= 0) begin
        error_report_t report;
        report.at = now;
        if (chosen == SOURCE_LOST) begin
          report.code = ERROR_LOST;
          report.warp = lost;
          lost = '0;
        end else begin
          report.code = code[chosen];
          report.warp = warp[chosen];
          set[chosen] = 0;
        end
        reports.push_back(report);
        turn = first_turn(report.code);
      end
      while (next < events.size() && events[next].at == now) begin
        int source = events[next].source;
        if (set[source]) begin
          lost[source] = 1'b1;
        end else begin
          set[source] = 1;
          code[source] = events[next].code;
          warp[source] = events[next].warp;
        end
        next++;
      end
    end
  endfunction

  // bound of the error port, from the observed reports and the edges of the events: a set flag or lost bit is
  // reported before any other source is reported twice
  bit watch_set[TURN_BOUND];
  longint watch_since[TURN_BOUND];
  bit [TURN_BOUND-1:0] watch_others[TURN_BOUND];
  int watch_code[4];
  bit [3:0] watch_warp[4];
  bit [3:0] watch_lost;
  longint longest_wait[TURN_BOUND];

  function automatic void watch_reset();
    for (int source = 0; source < TURN_BOUND; source++) begin
      watch_set[source] = 0;
      watch_others[source] = '0;
      longest_wait[source] = 0;
    end
    watch_lost = '0;
  endfunction

  function automatic bit watch_quiet();
    for (int source = 0; source < TURN_BOUND; source++) begin
      if (watch_set[source])
        return 0;
    end
    return 1;
  endfunction

  function automatic string watch_edge(longint now, bit valid, int code, bit [3:0] warp, error_event_t arising[$]);
    int reported = valid ? report_source(code) : -1;
    for (int source = 0; source < TURN_BOUND; source++) begin
      if (!watch_set[source] || source == reported)
        continue;
      if (reported < 0)
        return $sformatf("no error report at edge %0d while the %s flag set at edge %0d waits", now,
                         source_name(source), watch_since[source]);
      if (watch_others[source][reported])
        return $sformatf("the %s flag set at edge %0d still waits at edge %0d, where %s is reported a second time",
                         source_name(source), watch_since[source], now, source_name(reported));
      watch_others[source][reported] = 1'b1;
    end
    if (reported >= 0) begin
      if (!watch_set[reported])
        return $sformatf("code %0d warp %0d at edge %0d, and no %s flag is set", code, warp, now,
                         source_name(reported));
      if (reported == SOURCE_LOST ? warp != watch_lost : code != watch_code[reported] || warp != watch_warp[reported])
        return $sformatf("code %0d warp %0d at edge %0d, the %s flag holds code %0d warp %0d", code, warp, now,
                         source_name(reported), reported == SOURCE_LOST ? ERROR_LOST : watch_code[reported],
                         reported == SOURCE_LOST ? watch_lost : watch_warp[reported]);
      if (now - watch_since[reported] > longest_wait[reported])
        longest_wait[reported] = now - watch_since[reported];
      watch_set[reported] = 0;
      if (reported == SOURCE_LOST)
        watch_lost = '0;
    end
    foreach (arising[i]) begin
      int source = arising[i].source;
      if (watch_set[source]) begin
        if (!watch_set[SOURCE_LOST]) begin
          watch_set[SOURCE_LOST] = 1;
          watch_since[SOURCE_LOST] = now;
          watch_others[SOURCE_LOST] = '0;
        end
        watch_lost[source] = 1'b1;
      end else begin
        watch_set[source] = 1;
        watch_since[source] = now;
        watch_others[source] = '0;
        watch_code[source] = arising[i].code;
        watch_warp[source] = arising[i].warp;
      end
    end
    return "";
  endfunction

  // value of an architectural component in issue order, for the testbench's own reads
  function automatic row_t latest_value(int slot);
    return versions[slot][$].value;
  endfunction

endpackage
