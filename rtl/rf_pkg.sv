package rf_pkg;

  localparam int LANES = 8;
  localparam int LANE_WIDTH = 32;
  localparam int ROW_WIDTH = LANES * LANE_WIDTH;
  localparam int HALF_WIDTH = ROW_WIDTH / 2;
  localparam int BANKS = 4;
  localparam int WARPS = 16;
  localparam int SOURCES = 3;
  localparam int PENDING_WORDS = 32;
  localparam int OUTSTANDING_WIDTH = 11;

  // error codes
  localparam logic [2:0] ERROR_CONFIG = 3'd1;
  localparam logic [2:0] ERROR_SOURCE = 3'd2;
  localparam logic [2:0] ERROR_DESTINATION = 3'd3;
  localparam logic [2:0] ERROR_ALU_WRITE = 3'd4;
  localparam logic [2:0] ERROR_LS_WRITE = 3'd5;

  // collector slot
  typedef enum logic [2:0] {
    SLOT_FILLED = 3'd0,
    SLOT_WAIT = 3'd1,
    SLOT_REQUEST = 3'd2,
    SLOT_ADDRESS = 3'd3,
    SLOT_DATA = 3'd4
  } slot_state_t;

  // bank write stage
  typedef enum logic [2:0] {
    WRITE_READ_REQUEST = 3'd0,
    WRITE_READ_ADDRESS = 3'd1,
    WRITE_READ_DATA = 3'd2,
    WRITE_REQUEST = 3'd3,
    WRITE_GRANTED = 3'd4
  } write_phase_t;

endpackage
