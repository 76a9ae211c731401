module rf_wb_port
  import rf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_q,
  input  logic scan_en,

  input  logic wb_valid,
  output logic wb_ready,
  input  logic [3:0] wb_warp,
  input  logic [7:0] wb_reg,
  input  logic [1:0] wb_comp,
  input  logic [LANES-1:0] wb_lane_mask,
  input  logic [ROW_WIDTH-1:0] wb_data,

  input  logic [WARPS-1:0][7:0] table_base,
  input  logic [WARPS-1:0][8:0] table_count,

  output logic head_valid,
  output logic [3:0] head_warp,
  output logic [7:0] head_reg,
  output logic [1:0] head_comp,
  output logic [LANES-1:0] head_lane_mask,
  output logic [ROW_WIDTH-1:0] head_data,
  output logic [9:0] head_index,
  input  logic head_pending,

  output logic hold_live,
  output logic [3:0] hold_warp,
  output logic [1:0] hold_bank,
  output logic [7:0] hold_row,
  output logic [1:0] hold_comp,

  output logic [BANKS-1:0] claim,
  input  logic [BANKS-1:0] blocked,
  input  logic [BANKS-1:0] can_take,
  output logic hand_off,
  output logic [7:0] stage_row,
  output logic [LANES-1:0] stage_lane_mask,
  output logic [ROW_WIDTH-1:0] stage_data,
  output logic stage_legal,

  output logic leave,
  output logic clear,
  output logic retire,
  output logic error,
  output logic [3:0] checked_warp
);

  logic hold_valid;
  logic [7:0] base;
  logic [8:0] count;
  logic [7:0] head_row;
  logic [1:0] bank;
  logic in_range;
  logic writes;
  logic head_free;
  logic head_to_stage;
  logic head_to_hold;
  logic hold_fresh;
  logic hold_known;
  logic hold_go;
  logic hold_drop;
  logic hold_leave;
  logic hold_next;
  logic head_next;
  logic head_tag_clk;
  logic hold_tag_clk;
  logic [LANES-1:0] hold_lane_mask;
  logic [ROW_WIDTH-1:0] hold_data;
  logic checked;
  logic checked_range;
  logic checked_pending;
  logic checked_legal;
  logic from_hold;

  // physical row and bank of the port register
  assign base = table_base[head_warp];
  assign count = table_count[head_warp];
  assign head_row = base + head_reg;
  assign head_index = {head_row, head_comp};
  assign in_range = {1'b0, head_reg} < count;
  assign bank = base[1:0] + head_reg[1:0] + head_comp;
  assign writes = head_lane_mask != '0;

  // hand-off
  // the hold entry goes first, so the writes of one port reach the write stages in arrival order. a hold entry
  // whose write turns out not legal is dropped one edge after it was loaded, without a write.
  assign hold_known = ~hold_fresh | checked_legal;
  assign hold_go = hold_valid & hold_known & can_take[hold_bank] & ~blocked[hold_bank];
  assign hold_drop = hold_valid & hold_fresh & ~checked_legal;
  assign hold_leave = hold_go | hold_drop;
  assign head_free = ~hold_valid | hold_leave;
  assign leave = head_valid & head_free;
  assign head_to_stage = leave & writes & ~hold_valid & can_take[bank] & ~blocked[bank];
  assign head_to_hold = leave & writes & ~head_to_stage;
  assign hand_off = hold_go | head_to_stage;
  assign claim = hold_valid ? (hold_drop ? 4'd0 : 4'd1 << hold_bank) : ((head_valid & writes) ? (4'd1 << bank) : 4'd0);
  assign clear = leave & in_range;

  // a hold entry that is dropped at this edge holds no write for the hazard checks and the reads
  assign hold_live = hold_valid & ~hold_drop;

  // port register
  // ready is high only if the port register is free or can move on at the next edge. wb_valid reaches the ready
  // register through a few gates only, to keep within the input budget.
  assign hold_next = (hold_valid & ~hold_leave) | head_to_hold;
  assign head_next = (head_valid & ~leave) | (wb_ready & wb_valid);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
    end else if (wb_ready) begin
      head_valid <= wb_valid;
    end else if (leave) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    wb_ready <= rst_n & ~rst_q & ~(head_next & hold_next);
  end

  rf_clock_gate u_head_tag_gate (
    .clk(clk),
    .enable(wb_ready | rst_q),
    .scan_en(scan_en),
    .gated_clk(head_tag_clk)
  );

  always_ff @(posedge head_tag_clk) begin
    head_warp <= wb_warp;
    head_reg <= wb_reg;
    head_comp <= wb_comp;
    head_lane_mask <= wb_lane_mask;
  end

  // hold entry
  always_ff @(posedge clk) begin
    if (rst_q) begin
      hold_valid <= 1'b0;
      hold_fresh <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      hold_fresh <= head_to_hold;
    end
  end

  rf_clock_gate u_hold_tag_gate (
    .clk(clk),
    .enable(head_to_hold | rst_q),
    .scan_en(scan_en),
    .gated_clk(hold_tag_clk)
  );

  always_ff @(posedge hold_tag_clk) begin
    hold_warp <= head_warp;
    hold_bank <= bank;
    hold_row <= head_row;
    hold_comp <= head_comp;
    hold_lane_mask <= head_lane_mask;
  end

  // data, one clock gate per lane and entry
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic head_clk;
    logic hold_clk;
    logic [LANE_WIDTH-1:0] head_q;
    logic [LANE_WIDTH-1:0] hold_q;

    rf_clock_gate u_head_gate (
      .clk(clk),
      .enable(wb_ready | rst_q),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= wb_data[l * LANE_WIDTH +: LANE_WIDTH];
    end

    rf_clock_gate u_hold_gate (
      .clk(clk),
      .enable(head_to_hold | rst_q),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= head_q;
    end

    assign head_data[l * LANE_WIDTH +: LANE_WIDTH] = head_q;
    assign hold_data[l * LANE_WIDTH +: LANE_WIDTH] = hold_q;
  end

  // write stage source, selected by a register
  assign stage_row = hold_valid ? hold_row : head_row;
  assign stage_lane_mask = hold_valid ? hold_lane_mask : head_lane_mask;
  assign stage_data = hold_valid ? hold_data : head_data;

  // drop or retire, decided one cycle after the write leaves the port register because the pending lookup is late
  always_ff @(posedge clk) begin
    if (rst_q) begin
      checked <= 1'b0;
      from_hold <= 1'b0;
    end else begin
      checked <= leave;
      from_hold <= hold_go;
    end
  end

  always_ff @(posedge clk) begin
    checked_range <= in_range;
    checked_pending <= head_pending;
    checked_warp <= head_warp;
  end

  assign checked_legal = checked_range & checked_pending;
  assign retire = checked & checked_legal;
  assign error = checked & ~checked_legal;

  // a write stage loaded from the hold entry needs no check, because only legal hold entries leave
  assign stage_legal = from_hold | checked_legal;

endmodule
