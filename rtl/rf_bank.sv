module rf_bank
  import rf_pkg::*;
(
  input  logic clk,
  input  logic rst_q,
  input  logic scan_en,

  input  logic next_chip_enable,
  input  logic next_write_enable,
  input  logic [7:0] next_address,
  input  logic write_grant,
  output logic [ROW_WIDTH-1:0] read_data,

  input  logic alu_select,
  input  logic alu_load,
  input  logic alu_checked_legal,
  input  logic [7:0] alu_row,
  input  logic [LANES-1:0] alu_lane_mask,
  input  logic [ROW_WIDTH-1:0] alu_data,
  input  logic ls_load,
  input  logic ls_checked_legal,
  input  logic [7:0] ls_row,
  input  logic [LANES-1:0] ls_lane_mask,
  input  logic [ROW_WIDTH-1:0] ls_data,

  output logic write_live,
  output logic [7:0] write_row,
  output logic write_read_request,
  output logic write_write_request,
  output logic write_can_take
);

  logic chip_enable;
  logic write_enable;
  logic [7:0] address;
  logic [ROW_WIDTH-1:0] write_data;
  write_phase_t phase;
  logic [LANES-1:0] write_mask;
  logic load;
  logic [LANES-1:0] load_mask;
  logic merge;
  logic write_valid;
  logic write_pending;
  logic fresh;
  logic from_alu;
  logic fresh_pending;

  // bank input register, beside the macros
  always_ff @(posedge clk) begin
    if (rst_q) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= next_chip_enable;
      write_enable <= next_write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (next_chip_enable) begin
      address <= next_address;
    end
  end

  // macros
  rf_sram u_sram_lo (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[HALF_WIDTH-1:0]),
    .read_data(read_data[HALF_WIDTH-1:0])
  );

  rf_sram u_sram_hi (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[ROW_WIDTH-1:HALF_WIDTH]),
    .read_data(read_data[ROW_WIDTH-1:HALF_WIDTH])
  );

  // write stage
  // a full lane mask writes at once. any other mask reads the row first and merges the lanes it does not write.
  assign load = alu_load | ls_load;
  // the port that goes first is known from the claims, ahead of the hand-off, and selects the data
  assign load_mask = alu_select ? alu_lane_mask : ls_lane_mask;
  assign write_live = write_valid & (fresh ? fresh_pending : write_pending);
  assign merge = write_live & (phase == WRITE_READ_DATA);
  assign write_read_request = write_live & (phase == WRITE_READ_REQUEST);
  assign write_write_request = write_live & (phase == WRITE_REQUEST);
  assign write_can_take = ~write_live | (phase == WRITE_GRANTED);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid <= 1'b0;
    end else if (load) begin
      write_valid <= 1'b1;
    end else if (write_valid & (phase == WRITE_GRANTED)) begin
      write_valid <= 1'b0;
    end
  end

  // a write-back out of range or not pending loads the entry but never writes. its port decides that in the
  // cycle after the hand-off, so the entry reads the port's decision then and keeps a copy.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      fresh <= 1'b0;
    end else begin
      fresh <= load;
    end
  end

  assign fresh_pending = from_alu ? alu_checked_legal : ls_checked_legal;

  always_ff @(posedge clk) begin
    if (fresh) begin
      write_pending <= fresh_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      from_alu <= alu_select;
      write_row <= alu_select ? alu_row : ls_row;
      write_mask <= load_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase <= WRITE_GRANTED;
    end else if (load) begin
      phase <= (load_mask == '1) ? WRITE_REQUEST : WRITE_READ_REQUEST;
    end else begin
      case (phase)
        WRITE_READ_REQUEST: phase <= write_grant ? WRITE_READ_ADDRESS : WRITE_READ_REQUEST;
        WRITE_READ_ADDRESS: phase <= WRITE_READ_DATA;
        WRITE_READ_DATA: phase <= WRITE_REQUEST;
        WRITE_REQUEST: phase <= write_grant ? WRITE_GRANTED : WRITE_REQUEST;
        default: phase <= phase;
      endcase
    end
  end

  // write data, one clock gate per lane
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_load;
    logic lane_clk;
    logic [LANE_WIDTH-1:0] lane_q;

    assign lane_load = (load & load_mask[l]) | (merge & ~write_mask[l]);

    rf_clock_gate u_gate (
      .clk(clk),
      .enable(lane_load | rst_q),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (merge) begin
        lane_q <= read_data[l * LANE_WIDTH +: LANE_WIDTH];
      end else if (alu_select) begin
        lane_q <= alu_data[l * LANE_WIDTH +: LANE_WIDTH];
      end else begin
        lane_q <= ls_data[l * LANE_WIDTH +: LANE_WIDTH];
      end
    end

    assign write_data[l * LANE_WIDTH +: LANE_WIDTH] = lane_q;
  end

endmodule
