module rf_scoreboard
  import rf_pkg::*;
#(
  parameter int AL_READS = 4,
  parameter int PORT_READS = 2
) (
  input  logic clk,
  input  logic rst_q,
  input  logic scan_en,

  input  logic [AL_READS-1:0][PENDING_WORDS-1:0] al_word,
  input  logic [AL_READS-1:0][4:0] al_bit,
  output logic [AL_READS-1:0] al_pending,
  input  logic [PORT_READS-1:0][9:0] port_index,
  output logic [PORT_READS-1:0] port_pending,

  input  logic set_enable,
  input  logic [9:0] set_index,
  input  logic [1:0] clear_enable,
  input  logic [1:0][9:0] clear_index
);

  logic [PENDING_WORDS-1:0][31:0] pending;
  logic [AL_READS-1:0][31:0] al_data;
  logic [PORT_READS-1:0][PENDING_WORDS-1:0] port_data;
  logic [PORT_READS-1:0][PENDING_WORDS-1:0] port_word;

  // AL reads: word decoded one cycle ahead, so the word goes first
  always_comb begin
    for (int r = 0; r < AL_READS; r++) begin
      al_data[r] = 32'd0;
      for (int w = 0; w < PENDING_WORDS; w++) begin
        al_data[r] = al_data[r] | ({32{al_word[r][w]}} & pending[w]);
      end
      al_pending[r] = al_data[r][al_bit[r]];
    end
  end

  // port reads: the word comes last because it needs the whole row sum
  always_comb begin
    for (int r = 0; r < PORT_READS; r++) begin
      port_word[r] = PENDING_WORDS'(1) << port_index[r][9:5];
      for (int w = 0; w < PENDING_WORDS; w++) begin
        port_data[r][w] = pending[w][port_index[r][4:0]];
      end
      port_pending[r] = (port_data[r] & port_word[r]) != '0;
    end
  end

  // words, index {row, component}
  // a set and a clear of the same bit at one edge leave it set, because the set belongs to a younger writer.
  for (genvar w = 0; w < PENDING_WORDS; w++) begin : gen_word
    logic set_hit;
    logic [1:0] clear_hit;
    logic word_clk;
    logic [31:0] set_mask;
    logic [31:0] clear_mask;
    logic [31:0] word_q;

    assign set_hit = set_enable & (set_index[9:5] == 5'(w));
    assign clear_hit[0] = clear_enable[0] & (clear_index[0][9:5] == 5'(w));
    assign clear_hit[1] = clear_enable[1] & (clear_index[1][9:5] == 5'(w));
    assign set_mask = set_hit ? (32'd1 << set_index[4:0]) : 32'd0;
    assign clear_mask = (clear_hit[0] ? (32'd1 << clear_index[0][4:0]) : 32'd0) | (clear_hit[1] ? (32'd1 << clear_index[1][4:0]) : 32'd0);

    rf_clock_gate u_gate (
      .clk(clk),
      .enable(set_hit | (clear_hit != 2'b00) | rst_q),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst_q) begin
        word_q <= 32'd0;
      end else begin
        word_q <= (word_q & ~clear_mask) | set_mask;
      end
    end

    assign pending[w] = word_q;
  end

endmodule
