module cost_tables_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 68;
  localparam int ROUNDS = 8;

  logic              clk;
  logic              write_valid;
  logic [8:0]        write_address;
  logic [63:0]       write_data;
  logic [63:0]       read_data0;
  logic [63:0]       read_data1;
  logic [47:0][15:0] range_cost;
  logic [15:0][15:0] eob_cost;
  logic [1:0][15:0]  skip_cost;
  logic [1:0][15:0]  dcsign_cost;

  cost_tables dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable0  (1'b0),
    .read_address0 (8'd0),
    .read_data0    (read_data0),
    .read_enable1  (1'b0),
    .read_address1 (8'd0),
    .read_data1    (read_data1),
    .range_cost    (range_cost),
    .eob_cost      (eob_cost),
    .skip_cost     (skip_cost),
    .dcsign_cost   (dcsign_cost)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(0.5);
      clk = ~clk;
    end
  end

  // failure
  string step = "start";
  bit    failed = 1'b0;

  task automatic bench_fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0t)", step, reason, $realtime);
      $finish;
    end
  endtask

  // random numbers, the same on every simulator
  logic [31:0] random_state;

  function automatic void seed_random(int seed);
    random_state = 32'h9e37_79b9 ^ seed;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // register table model, word i at address 0x100 + i
  logic [15:0] model [WORDS];
  bit          known [WORDS];
  int          cycles = 0;
  int          table_writes = 0;

  function automatic logic [15:0] table_word(int index);
    if (index < 48)
      return range_cost[index];
    else if (index < 64)
      return eob_cost[index - 48];
    else if (index < 66)
      return skip_cost[index - 64];
    return dcsign_cost[index - 66];
  endfunction

  function automatic string word_name(int index);
    if (index < 48)
      return $sformatf("RANGE[%0d,%0d]", index / 4, index % 4);
    else if (index < 64)
      return $sformatf("EOB[%0d]", index - 48);
    else if (index < 66)
      return $sformatf("SKIP[%0d]", index - 64);
    return $sformatf("DCSIGN[%0d]", index - 66);
  endfunction

  // inputs change at the falling edge, and every word is checked before the next change
  task automatic cycle(logic valid, logic [8:0] address, logic [63:0] data);
    string action;
    write_valid = valid;
    write_address = address;
    write_data = data;
    @(negedge clk);
    cycles++;

    action = valid ? $sformatf("write of %h at 0x%h", data, address) : "an idle cycle";
    if (valid && address[8] && address[7:0] < WORDS) begin
      model[address[7:0]] = data[15:0];
      known[address[7:0]] = 1'b1;
      table_writes++;
    end

    for (int i = 0; i < WORDS; i++) begin
      if (known[i] && table_word(i) !== model[i])
        bench_fail($sformatf("%s reads %h, expected %h, after %s", word_name(i), table_word(i), model[i], action));
    end
  endtask

  task automatic table_write(int index, logic [15:0] value);
    cycle(1'b1, 9'h100 + 9'(index), {next_random(), next_random()} & ~64'hffff | 64'(value));
  endtask

  task automatic other_cycle();
    case (next_random() % 3)
      0: cycle(1'b1, {1'b0, 8'(next_random())}, {next_random(), next_random()});
      1: cycle(1'b1, 9'h100 + 9'(WORDS) + 9'(next_random() % (256 - WORDS)), {next_random(), next_random()});
      default: cycle(1'b0, 9'(next_random()), {next_random(), next_random()});
    endcase
  endtask

  int order [WORDS];

  initial begin
    write_valid = 1'b0;
    write_address = 9'd0;
    write_data = 64'd0;
    $timeformat(-9, 1, " ns", 12);
    seed_random(1);
    @(negedge clk);

    // address order, as firmware loads the table
    step = "fill";
    for (int i = 0; i < WORDS; i++)
      table_write(i, 16'(next_random()));

    step = "base_words";
    for (int address = 0; address < 256; address++)
      cycle(1'b1, 9'(address), {next_random(), next_random()});

    step = "idle";
    repeat (64)
      cycle(1'b0, 9'(next_random()), {next_random(), next_random()});

    // skip words with bit 15 clear, then every end-of-block word
    step = "eob_after_skip";
    table_write(64, 16'(next_random()) & 16'h7fff);
    table_write(65, 16'(next_random()) & 16'h7fff);
    for (int i = 48; i < 64; i++)
      table_write(i, 16'(next_random()));

    // writes above DCSIGN[1] are unmapped and must be ignored
    step = "unmapped";
    for (int address = 'h100 + WORDS; address < 'h200; address++)
      cycle(1'b1, 9'(address), {next_random(), next_random()});

    // every word once in a random order, other cycles between, then random repeats
    for (int round = 0; round < ROUNDS; round++) begin
      step = $sformatf("random seed %0d", round + 2);
      seed_random(round + 2);
      for (int i = 0; i < WORDS; i++)
        order[i] = i;
      for (int i = WORDS - 1; i > 0; i--) begin
        int j;
        int swap;
        j = next_random() % (i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < WORDS; i++) begin
        if (next_random() % 4 == 0)
          other_cycle();
        table_write(order[i], 16'(next_random()));
      end
      repeat (32) begin
        if (next_random() % 2 == 0)
          other_cycle();
        table_write(next_random() % WORDS, 16'(next_random()));
      end
    end

    step = "end";
    $display("%0d cycles, %0d register table writes, every word checked after each cycle", cycles, table_writes);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(10000.0);
    bench_fail("watchdog");
  end

endmodule
