module rf_bank_arbiter
  import rf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic [NUM_COLLECTORS-1:0][SOURCES-1:0] slot_request,
  input  logic [NUM_COLLECTORS-1:0][SOURCES-1:0] slot_blocked,
  input  logic [NUM_COLLECTORS-1:0][SOURCES-1:0][7:0] slot_row,
  input  logic [NUM_COLLECTORS-1:0][SOURCES-1:0][1:0] slot_bank,
  input  logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0] older,

  input  logic [BANKS-1:0][7:0] write_row,
  input  logic [BANKS-1:0] write_read_request,
  input  logic [BANKS-1:0] write_write_request,

  output logic [BANKS-1:0] bank_chip_enable,
  output logic [BANKS-1:0] bank_write_enable,
  output logic [BANKS-1:0][7:0] bank_address,
  output logic [BANKS-1:0] write_grant,
  output logic [NUM_COLLECTORS-1:0][SOURCES-1:0] slot_grant
);

  logic [BANKS-1:0][NUM_COLLECTORS-1:0][SOURCES-1:0] eligible;
  logic [BANKS-1:0][NUM_COLLECTORS-1:0][SOURCES-1:0] shared;
  logic [BANKS-1:0][NUM_COLLECTORS-1:0] collector_eligible;
  logic [BANKS-1:0][NUM_COLLECTORS-1:0] collector_winner;
  logic [BANKS-1:0][7:0] read_row;
  logic [BANKS-1:0] read_any;

  // per bank: the write stage first, then the oldest collector's first requesting slot
  // a read of the row that the write stage holds waits until the write is done (slot_blocked).
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < NUM_COLLECTORS; k++) begin
        for (int i = 0; i < SOURCES; i++) begin
          eligible[b][k][i] = slot_request[k][i] & ~slot_blocked[k][i] & (slot_bank[k][i] == 2'(b));
        end
        collector_eligible[b][k] = eligible[b][k] != '0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < NUM_COLLECTORS; k++) begin
        collector_winner[b][k] = collector_eligible[b][k];
        for (int j = 0; j < NUM_COLLECTORS; j++) begin
          if (j != k) begin
            collector_winner[b][k] = collector_winner[b][k] & ~(collector_eligible[b][j] & older[j][k]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_row[b] = 8'd0;
      for (int k = 0; k < NUM_COLLECTORS; k++) begin
        read_row[b] = read_row[b] | ({8{collector_winner[b][k]}} & (eligible[b][k][0] ? slot_row[k][0] : (eligible[b][k][1] ? slot_row[k][1] : slot_row[k][2])));
      end
      read_any[b] = collector_eligible[b] != '0;
    end
  end

  // one read serves every slot of that row
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < NUM_COLLECTORS; k++) begin
        for (int i = 0; i < SOURCES; i++) begin
          shared[b][k][i] = eligible[b][k][i] & (slot_row[k][i] == read_row[b]) & ~write_read_request[b] & ~write_write_request[b];
        end
      end
    end
  end

  always_comb begin
    slot_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      slot_grant = slot_grant | shared[b];
    end
  end

  // next bank access
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_grant[b] = write_read_request[b] | write_write_request[b];
      bank_chip_enable[b] = write_grant[b] | read_any[b];
      bank_write_enable[b] = write_write_request[b];
      bank_address[b] = write_grant[b] ? write_row[b] : read_row[b];
    end
  end

endmodule
