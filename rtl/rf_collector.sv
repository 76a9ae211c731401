module rf_collector
  import rf_pkg::*;
(
  input  logic clk,
  input  logic rst_q,
  input  logic scan_en,

  input  logic allocate,
  input  logic [3:0] al_warp,
  input  logic [1:0] al_comp,
  input  logic [7:0] al_lane_mask,
  input  logic [7:0] al_tag,
  input  logic al_last,
  input  logic [7:0] al_dst,
  input  logic [7:0] al_dst_row,
  input  logic al_dst_write,
  input  logic [SOURCES-1:0] al_source_read,
  input  logic [SOURCES-1:0][7:0] al_source_reg,
  input  logic [SOURCES-1:0][1:0] al_source_comp,
  input  logic [SOURCES-1:0][7:0] al_source_row,
  input  logic [SOURCES-1:0][1:0] al_source_bank,
  input  logic [SOURCES-1:0] source_wait,
  input  logic [SOURCES-1:0] source_blocked,
  output logic war_hit,

  input  logic dispatch,
  output logic busy,
  output logic complete,
  output logic on_schedule,
  output logic complete_next,
  output logic complete_later,
  output logic complete_third,
  output logic [3:0] warp,
  output logic [1:0] comp,
  output logic [7:0] lane_mask,
  output logic [7:0] tag,
  output logic last,
  output logic [7:0] dst,
  output logic dst_write,
  output logic [SOURCES-1:0] slot_zero,
  output logic [SOURCES-1:0][ROW_WIDTH-1:0] slot_data,

  output logic [SOURCES-1:0] slot_request,
  output logic [SOURCES-1:0] slot_blocked,
  output logic [SOURCES-1:0][7:0] slot_row,
  output logic [SOURCES-1:0][1:0] slot_bank,
  input  logic [SOURCES-1:0] slot_grant,
  input  logic [BANKS-1:0] write_live,
  input  logic [BANKS-1:0][7:0] write_row,
  input  logic [1:0] hold_valid,
  input  logic [1:0][1:0] hold_bank,
  input  logic [1:0][7:0] hold_row,

  input  logic alu_valid,
  input  logic [3:0] alu_warp,
  input  logic [7:0] alu_reg,
  input  logic [1:0] alu_comp,
  input  logic [LANES-1:0] alu_lane_mask,
  input  logic ls_valid,
  input  logic [3:0] ls_warp,
  input  logic [7:0] ls_reg,
  input  logic [1:0] ls_comp,
  input  logic [LANES-1:0] ls_lane_mask,

  output logic [SOURCES-1:0][5:0] slot_select,
  input  logic [SOURCES-1:0][ROW_WIDTH-1:0] slot_fill
);

  logic meta_clk;
  logic [SOURCES-1:0][7:0] slot_reg;
  logic [SOURCES-1:0][1:0] slot_comp;
  slot_state_t [SOURCES-1:0] state;
  logic [SOURCES-1:0][LANES-1:0] need;
  logic [SOURCES-1:0] forward_alu;
  logic [SOURCES-1:0] forward_ls;
  logic [SOURCES-1:0][LANES-1:0] forward_mask;
  logic [SOURCES-1:0] slot_war;
  logic [SOURCES-1:0] slot_held;
  logic [3:0] schedule;

  // operation and slot tags
  rf_clock_gate u_meta_gate (
    .clk(clk),
    .enable(allocate | rst_q),
    .scan_en(scan_en),
    .gated_clk(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    warp <= al_warp;
    comp <= al_comp;
    lane_mask <= al_lane_mask;
    tag <= al_tag;
    last <= al_last;
    dst <= al_dst;
    dst_write <= al_dst_write;
    slot_zero <= ~al_source_read;
    slot_reg <= al_source_reg;
    slot_comp <= al_source_comp;
    slot_row <= al_source_row;
    slot_bank <= al_source_bank;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy <= 1'b0;
    end else begin
      busy <= allocate | (busy & ~dispatch);
    end
  end

  // slot control
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      forward_alu[i] = (state[i] == SLOT_WAIT) & alu_valid & (alu_warp == warp) & (alu_reg == slot_reg[i]) & (alu_comp == slot_comp[i]);
      forward_ls[i] = (state[i] == SLOT_WAIT) & ls_valid & (ls_warp == warp) & (ls_reg == slot_reg[i]) & (ls_comp == slot_comp[i]);
      forward_mask[i] = forward_alu[i] ? alu_lane_mask : ls_lane_mask;
      slot_request[i] = state[i] == SLOT_REQUEST;
      slot_select[i][3:0] = (state[i] == SLOT_DATA) ? (4'd1 << slot_bank[i]) : 4'd0;
      slot_select[i][4] = forward_alu[i];
      slot_select[i][5] = forward_ls[i];
      slot_war[i] = (state[i] != SLOT_FILLED) & (slot_row[i] == al_dst_row) & (slot_comp[i] == al_comp);
    end
  end

  assign war_hit = al_dst_write & (slot_war != '0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int i = 0; i < SOURCES; i++) begin
        state[i] <= SLOT_FILLED;
        need[i] <= '0;
      end
    end else if (allocate) begin
      for (int i = 0; i < SOURCES; i++) begin
        state[i] <= ~al_source_read[i] ? SLOT_FILLED : (source_wait[i] ? SLOT_WAIT : SLOT_REQUEST);
        need[i] <= al_source_read[i] ? '1 : '0;
      end
    end else begin
      for (int i = 0; i < SOURCES; i++) begin
        case (state[i])
          SLOT_WAIT: begin
            if (forward_alu[i] | forward_ls[i]) begin
              state[i] <= (forward_mask[i] == '1) ? SLOT_FILLED : SLOT_REQUEST;
              need[i] <= ~forward_mask[i];
            end
          end
          SLOT_REQUEST: begin
            if (slot_grant[i]) begin
              state[i] <= SLOT_ADDRESS;
            end
          end
          SLOT_ADDRESS: begin
            state[i] <= SLOT_DATA;
          end
          SLOT_DATA: begin
            state[i] <= SLOT_FILLED;
            need[i] <= '0;
          end
          default: begin
            state[i] <= state[i];
          end
        endcase
      end
    end
  end

  // read held behind a write to the same row
  // the flag is one cycle late. a write stage loaded at the last edge requests its bank in this cycle and wins
  // it, so a late flag never lets a read pass a write. a slot that requests while a write of its row has just
  // moved into a hold entry only wants the lanes that this write leaves unchanged.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      slot_held[i] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        slot_held[i] = slot_held[i] | (hold_valid[p] & (hold_bank[p] == slot_bank[i]) & (hold_row[p] == slot_row[i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      slot_blocked[i] <= allocate ? source_blocked[i] : (write_live[slot_bank[i]] & (write_row[slot_bank[i]] == slot_row[i])) | slot_held[i];
    end
  end

  assign complete = busy & (state[0] == SLOT_FILLED) & (state[1] == SLOT_FILLED) & (state[2] == SLOT_FILLED);

  // A collector that reads its banks at once requests them in the cycle after its allocation, is granted there,
  // and completes three edges after its allocation, to be dispatched at the next edge. It is on schedule in
  // that cycle. Allocations come one an edge, so one collector at most is on schedule in a cycle.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      schedule <= '0;
    end else begin
      schedule <= allocate ? 4'b0001 : {schedule[2:0], 1'b0};
    end
  end

  assign on_schedule = busy & schedule[3];

  // a collector whose slots all have their data in flight from the banks, or are filled, completes at the next
  // edge, one whose slots all have been granted, at the edge after it, and one whose slots all have been granted
  // or are granted in this cycle, by the third edge
  always_comb begin
    logic reading;
    logic granted;
    logic granting;
    reading = 1'b1;
    granted = 1'b1;
    granting = 1'b1;
    for (int i = 0; i < SOURCES; i++) begin
      reading = reading & ((state[i] == SLOT_DATA) | (state[i] == SLOT_FILLED));
      granted = granted & ((state[i] == SLOT_ADDRESS) | (state[i] == SLOT_DATA) | (state[i] == SLOT_FILLED));
      granting = granting & ((state[i] == SLOT_ADDRESS) | (state[i] == SLOT_DATA) | (state[i] == SLOT_FILLED)
                             | ((state[i] == SLOT_REQUEST) & slot_grant[i]));
    end
    complete_next = busy & reading;
    complete_later = busy & granted;
    complete_third = busy & granting;
  end

  // slot data, one clock gate per lane
  for (genvar i = 0; i < SOURCES; i++) begin : gen_slot
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      logic lane_load;
      logic lane_clk;
      logic [LANE_WIDTH-1:0] lane_q;

      assign lane_load = ((state[i] == SLOT_DATA) & need[i][l]) | (forward_alu[i] & alu_lane_mask[l]) | (forward_ls[i] & ls_lane_mask[l]);

      rf_clock_gate u_gate (
        .clk(clk),
        .enable(lane_load | rst_q),
        .scan_en(scan_en),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q <= slot_fill[i][l * LANE_WIDTH +: LANE_WIDTH];
      end

      assign slot_data[i][l * LANE_WIDTH +: LANE_WIDTH] = lane_q;
    end
  end

endmodule
