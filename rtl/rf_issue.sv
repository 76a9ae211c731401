module rf_issue
  import rf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_q,
  input  logic scan_en,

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

  output logic head_valid,
  output logic head_config,
  output logic [3:0] head_warp,
  output logic [7:0] head_dst,
  output logic head_dst_en,
  output logic [SOURCES-1:0][7:0] head_source,
  output logic [SOURCES-1:0] head_source_enable,
  output logic [SOURCES-1:0][7:0] head_swizzle,
  output logic [3:0] head_write_mask,
  output logic [7:0] head_lane_mask,
  output logic [7:0] head_tag,
  input  logic sequence_pop,
  input  logic [3:0] head_remaining,
  input  logic [3:0] head_left,
  input  logic [3:0] room_held,
  input  logic [3:0] room_open,

  output logic [WARPS-1:0][7:0] table_base,
  output logic [WARPS-1:0][8:0] table_count,

  input  logic al_valid,
  input  logic [3:0] al_warp,
  input  logic [NUM_COLLECTORS-1:0] collector_busy,
  input  logic [NUM_COLLECTORS-1:0][3:0] collector_warp,
  input  logic allocate_write,
  input  logic alu_retire,
  input  logic [3:0] alu_warp,
  input  logic ls_retire,
  input  logic [3:0] ls_warp,
  input  logic [1:0] hold_valid,
  input  logic [1:0][3:0] hold_warp,
  input  logic head_parked,
  input  logic issue_hold,

  input  logic allocate_error,
  input  logic [2:0] allocate_error_code,
  input  logic alu_error,
  input  logic ls_error,
  output logic err_valid,
  output logic [2:0] err_code,
  output logic [3:0] err_warp
);

  localparam int ENTRY_WIDTH = 102;
  localparam int MASK_LOW = 33;
  localparam logic [2:0] ERROR_LOST = 3'd6;

  logic [ENTRY_WIDTH-1:0] input_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] next_entry;
  logic [1:0] entry_valid;
  logic head_open;
  logic head_load;
  logic next_load;
  logic head_clk;
  logic next_clk;
  logic pop;
  logic [7:0] head_base;
  logic [8:0] head_count;
  logic next_config;
  logic [3:0] next_write_mask;

  logic next_single;
  logic head_single;
  logic empty_after;
  logic one_after;
  logic single_after;
  logic input_single;
  logic direct_after;
  logic ready_next;
  logic [2:0] ahead;
  logic [3:0] room;
  logic room_idle;
  logic room_taken;

  logic [WARPS-1:0][OUTSTANDING_WIDTH-1:0] outstanding;
  logic count_allocate;
  logic [3:0] count_allocate_warp;
  logic warp_in_collector;
  logic warp_held;
  logic warp_busy;
  logic config_apply;
  logic [9:0] config_end;
  logic [WARPS-1:0] overlap;
  logic config_reject;
  logic config_over;
  logic config_checked;
  logic config_idle;

  logic config_flag;
  logic [3:0] config_flag_warp;
  logic allocate_flag;
  logic allocate_flag_destination;
  logic [3:0] allocate_flag_warp;
  logic alu_flag;
  logic [3:0] alu_flag_warp;
  logic ls_flag;
  logic [3:0] ls_flag_warp;
  logic [4:0] waiting;
  logic [2:0] turn;
  logic [4:0] report;
  logic report_config;
  logic report_allocate;
  logic report_alu;
  logic report_ls;
  logic config_lost;
  logic allocate_lost;
  logic alu_lost;
  logic ls_lost;
  logic [1:0] lost_flag;
  logic config_lost_flag;
  logic allocate_lost_flag;
  logic report_lost;

  // input buffer, entry 0 is the head and entry 1 moves up into it
  assign input_entry = {iss_cfg, iss_warp, iss_dst, iss_dst_en, iss_src2, iss_src1, iss_src0, iss_src_en, iss_swz2, iss_swz1, iss_swz0, iss_wmask, iss_lane_mask, iss_tag, iss_cfg_base, iss_cfg_count};
  assign head_open = ~entry_valid[0] | pop;
  assign head_load = head_open & (entry_valid[1] | iss_ready);
  assign next_load = iss_ready & ~(head_open & ~entry_valid[1]);

  rf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | rst_q),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= entry_valid[1] ? next_entry : input_entry;
  end

  rf_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load | rst_q),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_entry <= input_entry;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      entry_valid <= 2'b00;
    end else begin
      entry_valid[0] <= head_open ? entry_valid[1] | (iss_ready & iss_valid) : 1'b1;
      entry_valid[1] <= next_load ? iss_valid : entry_valid[1] & ~head_open;
    end
  end

  // buffer head
  assign head_valid = entry_valid[0];
  assign {head_config, head_warp, head_dst, head_dst_en, head_source, head_source_enable, head_swizzle, head_write_mask, head_lane_mask, head_tag, head_base, head_count} = head_entry;
  assign next_config = next_entry[ENTRY_WIDTH-1];
  assign next_write_mask = next_entry[MASK_LOW +: 4];

  assign pop = sequence_pop | config_apply;

  // ready
  // ready is high after an edge that leaves the buffer empty, or with one operation that has one component
  // operation to emit, or with one configuration packet that is applied at the next edge, and no component
  // operation waiting for a hazard. an operation behind a packet that waits for its warp would wait too, so it
  // is not accepted. nor is one that might find no collector free two edges after its acceptance (room). the
  // valid, configuration and write mask pins decide a transfer at that edge through a few gates only, to keep
  // within the input budget.
  assign next_single = ~next_config & ((next_write_mask & (next_write_mask - 4'd1)) == 4'd0);
  assign head_single = head_config ? ~warp_busy : ((head_remaining & (head_remaining - 4'd1)) == 4'd0);
  assign input_single = ~iss_cfg & ((iss_wmask & (iss_wmask - 4'd1)) == 4'd0);
  assign empty_after = pop ? ~entry_valid[1] : ~entry_valid[0];
  assign one_after = pop ? entry_valid[1] : entry_valid[0] & ~entry_valid[1];
  assign single_after = pop ? next_single : head_single;
  assign direct_after = head_open & ~entry_valid[1];

  // component operations that are allocated ahead of an operation accepted at the next edge: the one in the AL
  // register, those in the buffer, and with a transfer at this edge one more. the buffer rules above leave three
  // at most. room (rf_dispatch) tells for each count whether collectors are sure to be free for them and for
  // the accepted operation's first component operation in time.
  always_comb begin
    ahead = {2'b00, al_valid};
    for (int c = 0; c < 4; c++) begin
      ahead = ahead + {2'b00, head_valid & ~head_config & head_left[c]} + {2'b00, entry_valid[1] & ~next_config & next_write_mask[c]};
    end
  end

  assign room = al_valid ? room_held : room_open;
  assign room_idle = (ahead <= 3'd3) & room[ahead[1:0]];
  assign room_taken = (ahead <= 3'd2) & room[ahead[1:0] + 2'd1];
  assign ready_next = (iss_ready & iss_valid) ? direct_after & input_single & room_taken : (empty_after | (one_after & single_after)) & room_idle;

  always_ff @(posedge clk) begin
    iss_ready <= rst_n & ~rst_q & ~issue_hold & ready_next;
  end

  // configuration table
  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_count <= '0;
    end else if (config_apply & ~config_reject) begin
      table_count[head_warp] <= head_count;
    end
  end

  // bases are cleared too, so that no unknown row reaches the write-back hand-off after reset
  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_base <= '0;
    end else if (config_apply & ~config_reject) begin
      table_base[head_warp] <= head_base;
    end
  end

  // outstanding writes per warp
  // the allocation is registered first because it comes late. its operation is still seen in its busy collector
  // in that cycle. retires come one cycle after the hand-off, which only delays a configuration.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      count_allocate <= 1'b0;
    end else begin
      count_allocate <= allocate_write;
    end
  end

  always_ff @(posedge clk) begin
    count_allocate_warp <= al_warp;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      outstanding <= '0;
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        outstanding[w] <= outstanding[w] + OUTSTANDING_WIDTH'(count_allocate & (count_allocate_warp == 4'(w))) - OUTSTANDING_WIDTH'(alu_retire & (alu_warp == 4'(w))) - OUTSTANDING_WIDTH'(ls_retire & (ls_warp == 4'(w)));
      end
    end
  end

  // configuration rules
  always_comb begin
    warp_in_collector = 1'b0;
    for (int k = 0; k < NUM_COLLECTORS; k++) begin
      warp_in_collector = warp_in_collector | (collector_busy[k] & (collector_warp[k] == head_warp));
    end
  end

  // a write in a hold entry has retired from the count but not reached its bank yet
  assign warp_held = (hold_valid[0] & (hold_warp[0] == head_warp)) | (hold_valid[1] & (hold_warp[1] == head_warp));
  assign warp_busy = (outstanding[head_warp] != '0) | (al_valid & (al_warp == head_warp)) | head_parked | warp_in_collector | warp_held;

  // the checks are registered and used one cycle later. a waiting packet stays at the head, the table changes
  // only when a packet leaves it, and its warp can only become idle, so the registered checks stay true.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      config_checked <= 1'b0;
    end else begin
      config_checked <= head_valid & head_config & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    config_idle <= ~warp_busy;
    config_reject <= config_over | (overlap != '0);
  end

  assign config_apply = head_valid & head_config & config_checked & config_idle;
  assign config_end = {2'b00, head_base} + {1'b0, head_count};

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      overlap[w] = (head_warp != 4'(w)) & (table_count[w] != '0) & (head_count != '0) & ({2'b00, head_base} < ({2'b00, table_base[w]} + {1'b0, table_count[w]})) & ({2'b00, table_base[w]} < config_end);
    end
  end

  assign config_over = config_end > 10'd256;

  // error sources in turn
  // the search starts after the source of the last report, which err_code still holds, so that a
  // waiting flag or lost bit goes out before any other source is reported twice
  assign waiting = {(lost_flag != '0) | config_lost_flag | allocate_lost_flag, ls_flag, alu_flag, allocate_flag, config_flag};

  always_comb begin
    case (err_code)
      ERROR_CONFIG: turn = 3'd1;
      ERROR_SOURCE: turn = 3'd2;
      ERROR_DESTINATION: turn = 3'd2;
      ERROR_ALU_WRITE: turn = 3'd3;
      ERROR_LS_WRITE: turn = 3'd4;
      default: turn = 3'd0;
    endcase
  end

  always_comb begin
    report = '0;
    for (int step = 0; step < 5; step++) begin
      for (int source = 0; source < 5; source++) begin
        if ((source == (32'(turn) + step) % 5) && waiting[source] && (report == '0)) begin
          report[source] = 1'b1;
        end
      end
    end
  end

  assign report_config = report[0];
  assign report_allocate = report[1];
  assign report_alu = report[2];
  assign report_ls = report[3];
  assign report_lost = report[4];

  // error flags
  always_ff @(posedge clk) begin
    if (rst_q) begin
      config_flag <= 1'b0;
      allocate_flag <= 1'b0;
      alu_flag <= 1'b0;
      ls_flag <= 1'b0;
    end else begin
      if (config_apply & config_reject & (~config_flag | report_config)) begin
        config_flag <= 1'b1;
        config_flag_warp <= head_warp;
      end else if (report_config) begin
        config_flag <= 1'b0;
      end
      if (allocate_error & (~allocate_flag | report_allocate)) begin
        allocate_flag <= 1'b1;
        allocate_flag_destination <= allocate_error_code == ERROR_DESTINATION;
        allocate_flag_warp <= al_warp;
      end else if (report_allocate) begin
        allocate_flag <= 1'b0;
      end
      if (alu_error & (~alu_flag | report_alu)) begin
        alu_flag <= 1'b1;
        alu_flag_warp <= alu_warp;
      end else if (report_alu) begin
        alu_flag <= 1'b0;
      end
      if (ls_error & (~ls_flag | report_ls)) begin
        ls_flag <= 1'b1;
        ls_flag_warp <= ls_warp;
      end else if (report_ls) begin
        ls_flag <= 1'b0;
      end
    end
  end

  // lost events, a sticky bit for each source
  assign config_lost = config_apply & config_reject & config_flag & ~report_config;
  assign allocate_lost = allocate_error & allocate_flag & ~report_allocate;
  assign alu_lost = alu_error & alu_flag & ~report_alu;
  assign ls_lost = ls_error & ls_flag & ~report_ls;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      lost_flag <= '0;
      config_lost_flag <= 1'b0;
      allocate_lost_flag <= 1'b0;
    end else begin
      lost_flag <= (report_lost ? 2'b00 : lost_flag) | {ls_lost, alu_lost};
      config_lost_flag <= (config_lost_flag & ~report_lost) | config_lost;
      allocate_lost_flag <= (allocate_lost_flag & ~report_lost) | allocate_lost;
    end
  end

  // error output
  always_ff @(posedge clk) begin
    err_valid <= rst_n & ~rst_q & (waiting != '0);
    if (rst_q) begin
      err_code <= 3'd0;
      err_warp <= 4'd0;
    end else if (report_config) begin
      err_code <= ERROR_CONFIG;
      err_warp <= config_flag_warp;
    end else if (report_allocate) begin
      err_code <= allocate_flag_destination ? ERROR_DESTINATION : ERROR_SOURCE;
      err_warp <= allocate_flag_warp;
    end else if (report_alu) begin
      err_code <= ERROR_ALU_WRITE;
      err_warp <= alu_flag_warp;
    end else if (report_ls) begin
      err_code <= ERROR_LS_WRITE;
      err_warp <= ls_flag_warp;
    end else if (report_lost) begin
      err_code <= ERROR_LOST;
      err_warp <= {lost_flag, allocate_lost_flag, config_lost_flag};
    end else begin
      err_code <= 3'd0;
      err_warp <= 4'd0;
    end
  end

endmodule
