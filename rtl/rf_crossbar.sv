module rf_crossbar
  import rf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic [BANKS-1:0][ROW_WIDTH-1:0] bank_data,
  input  logic [ROW_WIDTH-1:0] alu_data,
  input  logic [ROW_WIDTH-1:0] ls_data,
  input  logic [NUM_COLLECTORS-1:0][SOURCES-1:0][5:0] slot_select,
  output logic [NUM_COLLECTORS-1:0][SOURCES-1:0][ROW_WIDTH-1:0] slot_fill
);

  // selects are one-hot: banks 0 to 3, then the ALU and load/store port registers
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    for (genvar k = 0; k < NUM_COLLECTORS; k++) begin : gen_collector
      for (genvar i = 0; i < SOURCES; i++) begin : gen_slot
        logic [LANE_WIDTH-1:0] fill;

        always_comb begin
          fill = {LANE_WIDTH{slot_select[k][i][4]}} & alu_data[l * LANE_WIDTH +: LANE_WIDTH];
          fill = fill | ({LANE_WIDTH{slot_select[k][i][5]}} & ls_data[l * LANE_WIDTH +: LANE_WIDTH]);
          for (int b = 0; b < BANKS; b++) begin
            fill = fill | ({LANE_WIDTH{slot_select[k][i][b]}} & bank_data[b][l * LANE_WIDTH +: LANE_WIDTH]);
          end
        end

        assign slot_fill[k][i][l * LANE_WIDTH +: LANE_WIDTH] = fill;
      end
    end
  end

endmodule
