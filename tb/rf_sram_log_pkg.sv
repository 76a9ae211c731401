`timescale 1ns / 1ps

package rf_sram_log_pkg;

  typedef struct {
    string instance_name;
    int bank;
    int half;
    longint cycle;
    realtime stamp;
    logic [7:0] address;
    logic [127:0] data;
  } macro_write_t;

  macro_write_t writes[$];

  // edge number kept by the testbench
  longint cycle = 0;

  // set by the testbench once the first reset has acted
  bit checking = 0;
  int failures = 0;
  string first_failure;

  function automatic void fail(string reason);
    if (failures == 0)
      first_failure = reason;
    failures++;
  endfunction

  // bank and half from the instance path (gen_bank[B] or u_bankB, u_sram_lo or u_sram_hi)
  function automatic int digit_after(string path, string key);
    int key_length = key.len();
    for (int i = 0; i + key_length < path.len(); i++) begin
      if (path.substr(i, i + key_length - 1) == key) begin
        for (int j = i + key_length; j < path.len() && j < i + key_length + 8; j++) begin
          if (path[j] >= "0" && path[j] <= "9")
            return path[j] - "0";
        end
      end
    end
    return -1;
  endfunction

  function automatic int bank_of(string path);
    int bank = digit_after(path, "gen_bank");
    if (bank < 0)
      bank = digit_after(path, "u_bank");
    if (bank > 3)
      bank = -1;
    return bank;
  endfunction

  function automatic int contains(string path, string key);
    int key_length = key.len();
    for (int i = 0; i + key_length <= path.len(); i++) begin
      if (path.substr(i, i + key_length - 1) == key)
        return 1;
    end
    return 0;
  endfunction

  function automatic int half_of(string path);
    if (contains(path, "sram_lo"))
      return 0;
    if (contains(path, "sram_hi"))
      return 1;
    return -1;
  endfunction

  // power-up contents: a fixed pattern per bank, half and row, so that the model knows every row
  function automatic logic [31:0] initial_lane(int bank, int row, int lane);
    logic [31:0] value;
    value = 32'h9e37_79b9 * (32'(bank) * 32'd1031 + 32'(row) * 32'd8 + 32'(lane) + 32'd1);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b_3c6d;
    value = value ^ (value >> 12);
    return value;
  endfunction

  function automatic logic [127:0] initial_word(int bank, int half, int row);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++)
      word[32 * lane +: 32] = initial_lane(bank, row, 4 * half + lane);
    return word;
  endfunction

  function automatic void report_write(string instance_name, int bank, int half, logic [7:0] address,
                                       logic [127:0] data);
    macro_write_t entry;
    entry.instance_name = instance_name;
    entry.bank = bank;
    entry.half = half;
    entry.cycle = cycle;
    entry.stamp = $realtime;
    entry.address = address;
    entry.data = data;
    writes.push_back(entry);
  endfunction

endpackage
