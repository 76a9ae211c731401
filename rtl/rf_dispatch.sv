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

  // choice: the oldest complete collector with no older busy collector of its warp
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

  always_comb begin
    for (int k = 0; k < NUM_COLLECTORS; k++) begin
      older_candidate[k] = 1'b0;
      for (int j = 0; j < NUM_COLLECTORS; j++) begin
        if (j != k) begin
          older_candidate[k] = older_candidate[k] | (candidate[j] & older[j][k]);
        end
      end
      dispatch_select[k] = candidate[k] & ~older_candidate[k] & ~entry1_valid;
    end
  end

  assign dispatch = dispatch_select != '0;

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
