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
  output logic [7:0] head_row,
  output logic [9:0] head_index,
  input  logic head_pending,

  output logic [BANKS-1:0] claim,
  input  logic [BANKS-1:0] blocked,
  input  logic [BANKS-1:0] can_take,
  output logic pop,
  output logic clear,
  output logic retire,
  output logic error,
  output logic checked_legal,
  output logic [3:0] checked_warp
);

  logic head_open;
  logic into_head;
  logic skid_load;
  logic skid_valid;
  logic [3:0] skid_warp;
  logic [7:0] skid_reg;
  logic [1:0] skid_comp;
  logic [LANES-1:0] skid_lane_mask;
  logic head_tag_clk;
  logic skid_tag_clk;
  logic [7:0] base;
  logic [8:0] count;
  logic [1:0] bank;
  logic in_range;
  logic writes;
  logic checked;
  logic checked_range;
  logic checked_pending;
  logic ready_next;

  // port register and skid entry
  // port inputs go straight to register inputs. the ready register assumes a transfer at every edge at which it is
  // high, because it cannot see wb_valid.
  assign head_open = ~head_valid | pop;
  assign into_head = head_open & ~skid_valid;
  assign skid_load = wb_ready & ~into_head;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid <= skid_valid | (wb_ready & wb_valid);
      end
      if (skid_load) begin
        skid_valid <= wb_valid;
      end else if (head_open) begin
        skid_valid <= 1'b0;
      end
    end
  end

  assign ready_next = head_open ? ~(skid_valid & wb_ready) : (~skid_valid & ~wb_ready);

  always_ff @(posedge clk) begin
    wb_ready <= rst_n & ~rst_q & ready_next;
  end

  rf_clock_gate u_head_tag_gate (
    .clk(clk),
    .enable(head_open | rst_q),
    .scan_en(scan_en),
    .gated_clk(head_tag_clk)
  );

  always_ff @(posedge head_tag_clk) begin
    head_warp <= skid_valid ? skid_warp : wb_warp;
    head_reg <= skid_valid ? skid_reg : wb_reg;
    head_comp <= skid_valid ? skid_comp : wb_comp;
    head_lane_mask <= skid_valid ? skid_lane_mask : wb_lane_mask;
  end

  rf_clock_gate u_skid_tag_gate (
    .clk(clk),
    .enable(skid_load | rst_q),
    .scan_en(scan_en),
    .gated_clk(skid_tag_clk)
  );

  always_ff @(posedge skid_tag_clk) begin
    skid_warp <= wb_warp;
    skid_reg <= wb_reg;
    skid_comp <= wb_comp;
    skid_lane_mask <= wb_lane_mask;
  end

  // data, one clock gate per lane and entry
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic head_clk;
    logic skid_clk;
    logic [LANE_WIDTH-1:0] head_q;
    logic [LANE_WIDTH-1:0] skid_q;

    rf_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_open | rst_q),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= skid_valid ? skid_q : wb_data[l * LANE_WIDTH +: LANE_WIDTH];
    end

    rf_clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_load | rst_q),
      .scan_en(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_q <= wb_data[l * LANE_WIDTH +: LANE_WIDTH];
    end

    assign head_data[l * LANE_WIDTH +: LANE_WIDTH] = head_q;
  end

  // physical row and hand-off
  // the hand-off uses only the low two bits of the row sum. range and pending only decide, one cycle later,
  // whether the write stage entry writes and whether an error is reported.
  assign base = table_base[head_warp];
  assign count = table_count[head_warp];
  assign head_row = base + head_reg;
  assign head_index = {head_row, head_comp};
  assign in_range = {1'b0, head_reg} < count;
  assign bank = base[1:0] + head_reg[1:0] + head_comp;
  assign writes = head_lane_mask != '0;
  assign claim = (head_valid & writes) ? (4'd1 << bank) : 4'd0;
  assign pop = head_valid & (~writes | (can_take[bank] & ~blocked[bank]));
  assign clear = pop & in_range;

  // drop or retire, decided one cycle after the hand-off because the pending lookup is late
  always_ff @(posedge clk) begin
    if (rst_q) begin
      checked <= 1'b0;
    end else begin
      checked <= pop;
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

endmodule
