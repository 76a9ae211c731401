`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 64;
  localparam int MIN_WINDOW = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs are left open, so that only the scan path can carry known values
  embrasure_rf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #1 clk = ~clk;

  // chain table from the netlist trace
  int table_chains;
  int table_flops;
  int table_off_chain;
  int traced_start[CHAINS];
  int traced_length[CHAINS];
  int traced_parity[CHAINS];

  function automatic bit read_table(string path);
    int file;
    string word[3];
    int chain;
    int start;
    int length;
    int parity;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open the chain table %s", path);
      return 0;
    end
    if ($fscanf(file, "%s %d %s %d %s %d", word[0], table_chains, word[1], table_flops, word[2], table_off_chain) != 6) begin
      $display("chain table %s has no summary line", path);
      return 0;
    end
    for (int i = 0; i < CHAINS; i++) begin
      traced_start[i] = -1;
      traced_length[i] = -1;
      traced_parity[i] = -1;
    end
    while ($fscanf(file, "%d %d %d %d", chain, start, length, parity) == 4) begin
      if (chain >= 0 && chain < CHAINS) begin
        traced_start[chain] = start;
        traced_length[chain] = length;
        traced_parity[chain] = parity;
      end
    end
    $fclose(file);
    return 1;
  endfunction

  // streams, bit t is the value before edge t
  bit [MAX_CYCLES-1:0] sent[CHAINS];
  logic [MAX_CYCLES-1:0] seen[CHAINS];
  bit [63:0] random_state;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[11];
  endfunction

  // delay and inversion of scan_out against scan_in over cycles [delay, cycles)
  function automatic bit stream_matches(int chain, int delay, bit invert, int cycles);
    logic [MAX_CYCLES-1:0] expected;
    logic [MAX_CYCLES-1:0] window;
    expected = sent[chain] << delay;
    if (invert)
      expected = ~expected;
    window = '0;
    for (int t = delay; t < cycles; t++)
      window[t] = 1'b1;
    return ((seen[chain] ^ expected) & window) === '0;
  endfunction

  function automatic int first_wrong_cycle(int chain, int delay, bit invert, int cycles);
    for (int t = delay; t < cycles; t++) begin
      if (seen[chain][t] !== (sent[chain][t - delay] ^ invert))
        return t;
    end
    return -1;
  endfunction

  initial begin
    string table_path;
    int seed;
    int cycles;
    int longest;
    int shortest;
    int passed;
    int failed;
    int observed_total;
    int observed_length[CHAINS];
    int observed_parity[CHAINS];
    string verdict;
    string problems[$];

    seed = 1;
    passed = 0;
    failed = 0;
    observed_total = 0;
    if (!$value$plusargs("chains=%s", table_path))
      table_path = "chains.txt";
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);

    if (!read_table(table_path)) begin
      $display("SCAN SHIFT FAIL: no chain table");
      $error("no chain table");
      $finish;
    end

    // enough cycles for the longest chain and a window behind it
    longest = (table_flops + CHAINS - 1) / CHAINS;
    foreach (traced_length[i])
      if (traced_length[i] > longest)
        longest = traced_length[i];
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $error("chains too long for the bench");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++)
        sent[chain][t] = random_bit();
      seen[chain] = 'x;
    end

    // shift
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = sent[chain][t];
      end
      @(negedge clk);
    end

    // each chain against its own input
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed_length[chain] = -1;
      observed_parity[chain] = -1;
      for (int delay = 1; delay <= cycles - MIN_WINDOW && observed_length[chain] < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (stream_matches(chain, delay, invert[0], cycles)) begin
            observed_length[chain] = delay;
            observed_parity[chain] = invert;
            break;
          end
        end
      end
    end

    shortest = MAX_CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      verdict = "";
      if (traced_length[chain] < 0)
        verdict = "broken in the netlist trace";
      else if (traced_start[chain] != chain)
        verdict = $sformatf("traced from scan_in[%0d]", traced_start[chain]);
      else if (observed_length[chain] < 0)
        verdict = $sformatf("scan_out does not follow scan_in (first wrong bit at cycle %0d)",
                            first_wrong_cycle(chain, traced_length[chain], traced_parity[chain][0], cycles));
      else if (observed_length[chain] != traced_length[chain] || observed_parity[chain] != traced_parity[chain])
        verdict = $sformatf("netlist has %0d flops, parity %0d", traced_length[chain], traced_parity[chain]);

      if (observed_length[chain] >= 0) begin
        observed_total += observed_length[chain];
        if (observed_length[chain] < shortest)
          shortest = observed_length[chain];
        if (observed_length[chain] > longest)
          longest = observed_length[chain];
      end

      $display("chain %2d: netlist %0d flops, observed %s: %s", chain, traced_length[chain],
               observed_length[chain] < 0 ? "no delayed copy of scan_in" :
               $sformatf("%0d flops %s", observed_length[chain], observed_parity[chain] == 1 ? "inverted" : "true"),
               verdict == "" ? "pass" : verdict);
      if (verdict == "") begin
        passed++;
      end else begin
        failed++;
        problems.push_back($sformatf("chain %0d %s", chain, verdict));
      end
    end

    // whole design
    if (table_chains != CHAINS)
      problems.push_back($sformatf("the netlist has %0d chains, the design %0d", table_chains, CHAINS));
    if (table_off_chain != 0)
      problems.push_back($sformatf("%0d scan flops are on no chain or on several", table_off_chain));
    if (failed == 0 && longest - shortest > 1)
      problems.push_back($sformatf("chain lengths range from %0d to %0d", shortest, longest));
    if (failed == 0 && observed_total != table_flops)
      problems.push_back($sformatf("chains hold %0d flops, the netlist has %0d", observed_total, table_flops));

    $display("scan flops %0d, chains %0d to %0d long, %0d cycles shifted", table_flops, shortest, longest, cycles);
    $display("scan chains: %0d passed, %0d failed", passed, failed);
    if (problems.size() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      foreach (problems[i])
        $display("problem: %s", problems[i]);
      $display("SCAN SHIFT FAIL");
      $error("%0d scan problems", problems.size());
    end
    $finish;
  end

endmodule
