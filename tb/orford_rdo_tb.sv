module orford_rdo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS_MAX = 65536;
  localparam int RECORDS_MAX = 8192;
  localparam int PACKETS_MAX = 2048;
  localparam int BLOCKS_MAX = 512;
  localparam int RING_NODES = 5;
  localparam int PROGRESS_LIMIT = 40000;
  localparam int RING_BURST = 96;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_GROUP_END = 2;
  localparam int READY_HELD = 3;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [67:0] scan_in;
  logic [67:0] scan_out;

  orford_rdo dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name;
  int seed;
  real clk_period_ns;
  real ring_period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    ring_period_ns = 5.0;
  end

  // clocks
  function automatic real high_phase(real period);
    return $rtoi(period * 1000.0 / 2.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    clk = 1'b0;
    #(0.1);
    forever begin
      #(high_phase(clk_period_ns));
      clk = 1'b1;
      #(clk_period_ns - high_phase(clk_period_ns));
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.3);
    forever begin
      #(high_phase(ring_period_ns));
      ring_clk = 1'b1;
      #(ring_period_ns - high_phase(ring_period_ns));
      ring_clk = 1'b0;
    end
  end

  // failure
  bit failed;

  task automatic bench_fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0t)", test_name, reason, $realtime);
      $finish;
    end
  endtask

  // pseudo-random numbers, the same in every simulator
  function automatic int unsigned xorshift(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // case files
  logic [63:0] in_mem [BEATS_MAX];
  logic [63:0] out_mem [RECORDS_MAX];
  logic [63:0] out_v1_mem [RECORDS_MAX];
  logic [87:0] tables_mem [PACKETS_MAX];
  logic [87:0] tables_v1_mem [PACKETS_MAX];
  int beat_count;
  int record_count;
  int packet_count;
  int packet_v1_count;
  int block_count;
  int block_beat [BLOCKS_MAX + 1];
  int block_record [BLOCKS_MAX + 1];
  int record_block [RECORDS_MAX];
  int record_samples [RECORDS_MAX];
  logic [31:0] info_mem [8];
  string case_name;

  task automatic read_beats(string path);
    for (int i = 0; i < BEATS_MAX; i++)
      in_mem[i] = '1;
    $readmemh(path, in_mem);
    beat_count = 0;
    while (beat_count < BEATS_MAX && in_mem[beat_count] !== '1)
      beat_count++;
    if (beat_count == 0)
      bench_fail({"no beats in ", path});
  endtask

  task automatic read_records(string path, ref logic [63:0] memory [RECORDS_MAX], output int count);
    for (int i = 0; i < RECORDS_MAX; i++)
      memory[i] = '1;
    $readmemh(path, memory);
    count = 0;
    while (count < RECORDS_MAX && memory[count] !== '1)
      count++;
    if (count == 0)
      bench_fail({"no records in ", path});
  endtask

  task automatic read_packets(string path, ref logic [87:0] memory [PACKETS_MAX], output int count);
    for (int i = 0; i < PACKETS_MAX; i++)
      memory[i] = '1;
    $readmemh(path, memory);
    count = 0;
    while (count < PACKETS_MAX && memory[count] !== '1)
      count++;
    if (count == 0)
      bench_fail({"no packets in ", path});
    for (int i = 0; i < count; i++) begin
      if (memory[i][87:86] != 2'd0)
        bench_fail($sformatf("%s packet %0d is not a write", path, i));
      if (memory[i][82:80] == 3'd0)
        bench_fail($sformatf("%s packet %0d has hop count 0 and would reach the top's registers", path, i));
    end
  endtask

  function automatic string case_folder(string name);
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    return {folder, "/", name, "/"};
  endfunction

  // blocks of in_mem from first_beat on, and the records they give from first_record on
  task automatic index_blocks(int first_beat, int first_record);
    int count;
    int records;
    int width;
    int height;

    records = first_record;
    for (int i = first_beat; i < beat_count; i++) begin
      if (in_mem[i][63:61] == 3'd4) begin
        if (block_count >= BLOCKS_MAX)
          bench_fail("too many blocks");
        width = 8 << in_mem[i][1:0];
        height = 8 << in_mem[i][3:2];
        count = int'(in_mem[i][17:12]);
        block_beat[block_count] = i;
        block_record[block_count] = records;
        for (int k = 0; k <= count; k++) begin
          if (records >= RECORDS_MAX)
            bench_fail("too many records");
          record_block[records] = block_count;
          record_samples[records] = k < count ? width * height : 0;
          if (records < record_count && out_mem[records][63] != (k == count))
            bench_fail($sformatf("out.hex record %0d: winner bit disagrees with in.hex", records - first_record));
          if (records < record_count && out_mem[records][62:56] != in_mem[i][40:34])
            bench_fail($sformatf("out.hex record %0d: block_id disagrees with in.hex", records - first_record));
          records++;
        end
        block_count++;
      end
    end
    block_beat[block_count] = beat_count;
    block_record[block_count] = records;
    if (records != record_count)
      bench_fail($sformatf("in.hex gives %0d records, out.hex holds %0d", records - first_record,
                           record_count - first_record));
  endtask

  // info.hex against the case's beats, records, table packets and blocks
  task automatic check_info(string folder, int beats, int records, int packets, int blocks, int packets_v1);
    for (int i = 0; i < 8; i++)
      info_mem[i] = '1;
    $readmemh({folder, "info.hex"}, info_mem);
    if (info_mem[0] !== 32'(beats) || info_mem[1] !== 32'(records) || info_mem[2] !== 32'(packets)
        || info_mem[3] !== 32'(blocks) || (packets_v1 >= 0 && info_mem[7] !== 32'(packets_v1)))
      bench_fail($sformatf("%sinfo.hex does not match the case files", folder));
  endtask

  // +records= names another file of expected records for the first case loaded
  task automatic load_case(string name, bit two_versions);
    string folder;
    string records_file;
    int records;

    case_name = name;
    folder = case_folder(name);
    if (!$value$plusargs("records=%s", records_file))
      records_file = {folder, "out.hex"};
    read_beats({folder, "in.hex"});
    read_records(records_file, out_mem, record_count);
    read_packets({folder, "tables.hex"}, tables_mem, packet_count);
    if (two_versions) begin
      read_records({folder, "out_v1.hex"}, out_v1_mem, records);
      read_packets({folder, "tables_v1.hex"}, tables_v1_mem, packet_v1_count);
      if (records != record_count)
        bench_fail("out.hex and out_v1.hex differ in length");
    end

    block_count = 0;
    index_blocks(0, 0);
    check_info(folder, beat_count, record_count, packet_count, block_count, two_versions ? packet_v1_count : -1);
    $display("case %s: %0d beats, %0d blocks, %0d records, %0d table packets",
             name, beat_count, block_count, record_count, packet_count);
  endtask

  // another case's beats and records after those loaded, priced with the same tables
  logic [63:0] append_in [BEATS_MAX];
  logic [63:0] append_out [RECORDS_MAX];
  logic [87:0] append_tables [PACKETS_MAX];

  task automatic append_case(string name);
    string folder;
    int beats;
    int records;
    int packets;
    int first_beat;
    int first_record;
    int first_block;

    folder = case_folder(name);
    read_packets({folder, "tables.hex"}, append_tables, packets);
    if (packets != packet_count)
      bench_fail($sformatf("%stables.hex holds %0d packets, the loaded tables %0d", folder, packets, packet_count));
    for (int i = 0; i < packets; i++)
      if (append_tables[i] !== tables_mem[i])
        bench_fail($sformatf("%stables.hex differs from the loaded tables in packet %0d", folder, i));

    for (int i = 0; i < BEATS_MAX; i++)
      append_in[i] = '1;
    $readmemh({folder, "in.hex"}, append_in);
    beats = 0;
    while (beats < BEATS_MAX && append_in[beats] !== '1)
      beats++;
    if (beats == 0)
      bench_fail({"no beats in ", folder, "in.hex"});
    read_records({folder, "out.hex"}, append_out, records);
    if (beat_count + beats > BEATS_MAX || record_count + records > RECORDS_MAX)
      bench_fail({"no room for the beats and records of ", folder});

    first_beat = beat_count;
    first_record = record_count;
    first_block = block_count;
    for (int i = 0; i < beats; i++)
      in_mem[first_beat + i] = append_in[i];
    for (int i = 0; i < records; i++)
      out_mem[first_record + i] = append_out[i];
    beat_count += beats;
    record_count += records;
    index_blocks(first_beat, first_record);
    check_info(folder, beats, records, packets, block_count - first_block, -1);
    $display("case %s appended: %0d beats, blocks %0d to %0d, records %0d to %0d",
             name, beats, first_block, block_count - 1, first_record, record_count - 1);
  endtask

  // in_ready and out_valid are low from the second edge with rst_n low until the second edge
  // with rst_n high again
  int cycle;
  int core_low;
  int core_high;
  bit core_window;
  bit core_live;
  int last_progress;

  // west driver
  int next_beat;
  int beat_end;
  bit west_hold;
  bit west_random;
  int west_gap;
  int unsigned west_state;
  int west_beats;

  // east monitor
  int next_record;
  bit east_hold;
  int ready_pattern;
  int east_stall;
  int unsigned east_state;
  int east_records;
  bit two_versions;
  bit east_held;
  int version;
  int switches;
  int switch_block;
  bit block_match0;
  bit block_match1;
  logic [63:0] last_out_data;
  bit last_out_pending;
  logic [63:0] last_in_data;
  bit last_in_pending;

  // throughput
  int first_winner_cycle;
  int last_winner_cycle;
  longint winner_samples;
  longint samples_at_last_winner;
  bit first_winner_seen;

  initial begin
    cycle = 0;
    core_low = 0;
    core_high = 0;
    core_window = 1'b0;
    core_live = 1'b0;
    next_beat = 0;
    beat_end = 0;
    west_hold = 1'b1;
    west_random = 1'b0;
    west_gap = 0;
    next_record = 0;
    east_hold = 1'b1;
    ready_pattern = READY_ALWAYS;
    east_stall = 0;
    two_versions = 1'b0;
    version = 0;
    switches = 0;
    switch_block = -1;
    block_match0 = 1'b1;
    block_match1 = 1'b1;
    first_winner_seen = 1'b0;
    winner_samples = 0;
    last_out_pending = 1'b0;
    last_in_pending = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
  end

  function automatic string describe(logic [63:0] word);
    if (word[63])
      return $sformatf("winner block %0d tag %0d cost %0d", word[62:56], word[55:48], word[47:0]);
    return $sformatf("record block %0d tag %0d rate %0d distortion %0d",
                     word[62:56], word[55:48], word[47:26], word[25:0]);
  endfunction

  // block of equal candidates at qindex 200, whose DC rounding has bit 9 set: a flat residual of 32
  // gives DC level 1 only with the full rounding, so every candidate slot of every lane is seen to keep it
  localparam int EQUAL_COUNT = 32;
  localparam logic [15:0] EQUAL_LAMBDA = 16'd3;
  localparam logic [6:0] EQUAL_ID = 7'd99;
  int equal_block = -1;

  task automatic append_equal_block();
    int beat;
    beat = beat_count;
    in_mem[beat++] = {3'd4, 20'd0, EQUAL_ID, EQUAL_LAMBDA, 6'(EQUAL_COUNT), 8'd200, 2'd0, 2'd0};
    for (int k = 0; k < EQUAL_COUNT; k++)
      in_mem[beat++] = {3'd5, 53'd0, 8'(k)};
    for (int f = 0; f < 4; f++) begin
      logic [9:0] sample;
      sample = f == 0 ? 10'd600 : f == 3 ? 10'd0 : 10'd568;
      for (int i = 0; i < 16; i++)
        in_mem[beat++] = {3'(f), 21'd0, {4{sample}}};
    end

    equal_block = block_count;
    block_beat[block_count] = beat_count;
    block_record[block_count] = record_count;
    for (int k = 0; k <= EQUAL_COUNT; k++) begin
      record_block[record_count + k] = block_count;
      record_samples[record_count + k] = k < EQUAL_COUNT ? 64 : 0;
    end
    block_count++;
    beat_count = beat;
    record_count += EQUAL_COUNT + 1;
    block_beat[block_count] = beat_count;
    block_record[block_count] = record_count;
  endtask

  // the first record of the block sets the expected rate and distortion of all, and the winner is the first
  task automatic expect_equal_records(logic [63:0] first);
    int base;
    base = block_record[equal_block];
    for (int k = 0; k < EQUAL_COUNT; k++)
      out_mem[base + k] = {1'b0, EQUAL_ID, 8'(k), first[47:0]};
    out_mem[base + EQUAL_COUNT] = {1'b1, EQUAL_ID, 8'd0,
                                   48'(48'(EQUAL_LAMBDA) * 48'(first[47:26]) + {first[25:0], 16'd0})};
  endtask

  task automatic take_record(logic [63:0] word);
    int block;
    logic [63:0] expected;

    if (next_record >= record_count)
      bench_fail($sformatf("record after the last expected one: %h (%s)", word, describe(word)));
    block = record_block[next_record];
    if (block == equal_block && next_record == block_record[block])
      expect_equal_records(word);
    expected = out_mem[next_record];

    if (two_versions) begin
      if (next_record == block_record[block]) begin
        block_match0 = 1'b1;
        block_match1 = 1'b1;
      end
      block_match0 &= word === out_mem[next_record];
      block_match1 &= word === out_v1_mem[next_record];
      if (version == 1)
        expected = out_v1_mem[next_record];
      if (!block_match0 && !block_match1)
        bench_fail($sformatf("record %0d of block %0d matches neither table version: got %h (%s), old %h, new %h",
                             next_record, block, word, describe(word), out_mem[next_record], out_v1_mem[next_record]));
      if (version == 1 && !block_match1)
        bench_fail($sformatf("record %0d of block %0d priced with old tables after the switch: got %h (%s)",
                             next_record, block, word, describe(word)));
      if (word[63] && version == 0 && !block_match0) begin
        version = 1;
        switches++;
        switch_block = block;
        $display("tables switch at block %0d", block);
      end
    end
    else if (word !== expected) begin
      bench_fail($sformatf("record %0d (block %0d, item %0d of %0d): got %h (%s), expected %h (%s)",
                           next_record, block, next_record - block_record[block],
                           block_record[block + 1] - block_record[block],
                           word, describe(word), expected, describe(expected)));
    end

    if (word[63]) begin
      if (!first_winner_seen) begin
        first_winner_seen = 1'b1;
        first_winner_cycle = cycle;
        winner_samples = 0;
      end
      last_winner_cycle = cycle;
      samples_at_last_winner = winner_samples;
    end
    else if (first_winner_seen) begin
      winner_samples += record_samples[next_record];
    end
    next_record++;
    east_records++;
  endtask

  // input order of the interface chapter: a descriptor, its candidate words, then all its samples
  int order_candidates;
  int order_samples [4];
  bit order_open;

  task automatic check_order(logic [63:0] beat);
    int kind;
    int size;
    kind = int'(beat[63:61]);
    if (kind >= 6)
      return;
    if (kind == 4) begin
      if (order_open && (order_candidates != 0 || order_samples[0] != 0 || order_samples[1] != 0
                         || order_samples[2] != 0 || order_samples[3] != 0))
        bench_fail("descriptor sent before the previous block's beats");
      size = (8 << beat[1:0]) * (8 << beat[3:2]) / 4;
      order_candidates = int'(beat[17:12]);
      for (int f = 0; f < 4; f++)
        order_samples[f] = size;
      order_open = 1'b1;
    end
    else if (kind == 5) begin
      if (!order_open || order_candidates == 0)
        bench_fail("candidate word out of order");
      order_candidates--;
    end
    else begin
      if (!order_open || order_candidates != 0 || order_samples[kind] == 0)
        bench_fail("sample beat out of order");
      order_samples[kind]--;
    end
  endtask

  always @(posedge clk) begin
    bit window_before;
    bit west_take;
    bit east_take;

    cycle++;
    window_before = core_window;
    if (rst_n !== 1'b1) begin
      core_low++;
      core_high = 0;
    end
    else begin
      core_high++;
      core_low = 0;
    end
    core_window = core_low >= 2 || (core_window && core_high < 2);
    if (!core_window && core_high >= 2)
      core_live = 1'b1;

    // control outputs never unknown after reset
    if (core_live && $isunknown({in_ready, out_valid}))
      bench_fail("in_ready or out_valid unknown after reset");
    if (core_live && out_valid === 1'b1 && $isunknown(out_data))
      bench_fail("out_data unknown while out_valid is high");

    // nothing moves inside the core reset window
    if (window_before && in_ready !== 1'b0)
      bench_fail("in_ready high inside the core reset window");
    if (window_before && out_valid !== 1'b0)
      bench_fail("out_valid high inside the core reset window");

    west_take = in_valid === 1'b1 && in_ready === 1'b1;
    east_take = out_valid === 1'b1 && out_ready === 1'b1;
    if (core_window)
      order_open = 1'b0;
    if (west_take)
      check_order(in_data);

    // an offered record is held until taken
    if (last_out_pending && !window_before && rst_n === 1'b1 && core_high >= 3) begin
      if (out_valid !== 1'b1)
        bench_fail("out_valid fell before the record was taken");
      else if (out_data !== last_out_data)
        bench_fail("out_data changed before the record was taken");
    end
    last_out_pending = out_valid === 1'b1 && out_ready !== 1'b1;
    last_out_data = out_data;

    // the bench holds its own beats the same way
    if (last_in_pending && !west_hold && (in_valid !== 1'b1 || in_data !== last_in_data))
      bench_fail("west beat withdrawn before it was taken");
    last_in_pending = in_valid === 1'b1 && in_ready !== 1'b1 && !west_hold;
    last_in_data = in_data;

    if (west_take || east_take)
      last_progress = cycle;

    // west beats, held while the core is in reset
    if (rst_n !== 1'b1) begin
      west_hold = 1'b1;
      east_hold = 1'b1;
    end
    if (west_hold && !core_window && core_high >= 2 && beat_end > 0)
      west_hold = 1'b0;
    if (west_hold) begin
      in_valid <= 1'b0;
    end
    else begin
      if (west_take) begin
        next_beat++;
        west_beats++;
      end
      if (in_valid === 1'b1 && in_ready !== 1'b1) begin
        in_valid <= 1'b1;
      end
      else begin
        bit offer;
        offer = next_beat < beat_end;
        if (west_random && offer) begin
          if (west_gap > 0) begin
            west_gap--;
            offer = 1'b0;
          end
          else begin
            west_state = xorshift(west_state);
            if (west_state % 1000 < 2)
              west_gap = 300 + (west_state >> 12) % 2500;
            else if (west_state % 100 < 35)
              west_gap = (west_state >> 12) % 6;
            offer = west_gap == 0;
          end
        end
        in_valid <= offer;
        in_data <= offer ? in_mem[next_beat] : '0;
      end
    end

    // east records
    if (east_hold && !core_window && core_high >= 2) begin
      east_hold = 1'b0;
    end
    else if (!east_hold && east_take) begin
      take_record(out_data);
    end

    case (ready_pattern)
      READY_ALWAYS: out_ready <= 1'b1;
      READY_RANDOM: begin
        if (east_stall > 0) begin
          east_stall--;
          out_ready <= 1'b0;
        end
        else begin
          east_state = xorshift(east_state);
          if (east_state % 1000 < 3)
            east_stall = 200 + (east_state >> 12) % 3000;
          out_ready <= east_state % 100 < 55;
        end
      end
      READY_GROUP_END: out_ready <= (cycle % 700) >= 560;
      READY_HELD: out_ready <= !east_held;
      default: out_ready <= 1'b1;
    endcase

    if (core_live && cycle - last_progress > PROGRESS_LIMIT && !failed)
      bench_fail($sformatf("no progress for %0d cycles (beat %0d of %0d sent, record %0d of %0d taken)",
                           PROGRESS_LIMIT, next_beat, beat_end, next_record, record_count));
  end

  // ring packets return after every node, with the hop count lowered by one per node
  logic [87:0] ring_expect [$];
  bit ring_expect_read [$];
  logic [63:0] ring_read_value;
  int ring_responses;
  int ring_low;
  int ring_high;
  bit ring_window;
  bit ring_live;
  bit ring_hold;
  bit ring_busy;
  logic [7:0] ring_bytes [11];
  int ring_byte_count;

  initial begin
    ring_responses = 0;
    ring_low = 0;
    ring_high = 0;
    ring_window = 1'b0;
    ring_live = 1'b0;
    ring_hold = 1'b1;
    ring_busy = 1'b0;
    ring_byte_count = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic logic [87:0] ring_returned(logic [87:0] packet, bit is_read);
    logic [87:0] result;
    logic [2:0] hop;
    result = packet;
    hop = packet[82:80] - 3'(RING_NODES);
    result[82:80] = hop;
    if (is_read)
      result[87:86] = 2'd3;
    return result;
  endfunction

  task automatic ring_packet_done();
    logic [87:0] got;
    logic [87:0] expected;
    bit is_read;

    for (int i = 0; i < 11; i++)
      got[87 - 8 * i -: 8] = ring_bytes[i];
    if (ring_byte_count != 11)
      bench_fail($sformatf("ring packet of %0d bytes on ring_out", ring_byte_count));
    if (ring_expect.size() == 0)
      bench_fail($sformatf("unexpected ring packet %h", got));
    expected = ring_expect.pop_front();
    is_read = ring_expect_read.pop_front();
    if (is_read) begin
      if (got[87:64] !== expected[87:64])
        bench_fail($sformatf("ring read response %h, expected header %h", got, expected[87:64]));
      ring_read_value = got[63:0];
      ring_responses++;
    end
    else if (got !== expected) begin
      bench_fail($sformatf("ring packet %h returned as %h", expected, got));
    end
    last_progress = cycle;
  endtask

  always @(posedge ring_clk) begin
    bit window_before;

    window_before = ring_window;
    if (ring_rst_n !== 1'b1) begin
      ring_low++;
      ring_high = 0;
    end
    else begin
      ring_high++;
      ring_low = 0;
    end
    ring_window = ring_low >= 2 || (ring_window && ring_high < 2);
    if (!ring_window && ring_high >= 2)
      ring_live = 1'b1;

    if (ring_live && $isunknown(ring_out_valid))
      bench_fail("ring_out_valid unknown after reset");
    if (window_before && ring_out_valid !== 1'b0)
      bench_fail("ring_out_valid high inside the ring reset window");

    if (ring_rst_n !== 1'b1) begin
      ring_hold = 1'b1;
      ring_expect.delete();
      ring_expect_read.delete();
    end
    if (ring_hold) begin
      ring_byte_count = 0;
      if (!ring_window && ring_high >= 2)
        ring_hold = 1'b0;
    end
    else if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data))
        bench_fail("ring_out_data unknown while ring_out_valid is high");
      if (ring_byte_count >= 11)
        bench_fail("ring packet longer than 11 bytes on ring_out");
      ring_bytes[ring_byte_count] = ring_out_data;
      ring_byte_count++;
    end
    else if (ring_byte_count > 0) begin
      ring_packet_done();
      ring_byte_count = 0;
    end
  end

  // firmware side of the ring
  // bytes change on the falling edge, so a call at a rising edge presents its first byte in the
  // cycle that follows
  task automatic ring_send(logic [87:0] packet, bit is_read);
    bit cut;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_expect.push_back(ring_returned(packet, is_read));
    ring_expect_read.push_back(is_read);
    cut = 1'b0;
    for (int i = 0; i < 11; i++) begin
      @(negedge ring_clk);
      if (ring_rst_n !== 1'b1)
        cut = 1'b1;
      ring_in_valid = !cut;
      ring_in_data = cut ? 8'd0 : packet[87 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    @(posedge ring_clk);
    ring_busy = 1'b0;
  endtask

  function automatic logic [87:0] ring_packet(int opcode, bit broadcast, int hop, logic [15:0] address,
                                             logic [63:0] data);
    return {2'(opcode), broadcast, 2'b00, 3'(hop), address, data};
  endfunction

  task automatic ring_write(int hop, logic [15:0] address, logic [63:0] data);
    ring_send(ring_packet(0, 1'b0, hop, address, data), 1'b0);
  endtask

  task automatic ring_read(int hop, logic [15:0] address, output logic [63:0] value);
    int responses_before;
    int waited;
    responses_before = ring_responses;
    ring_send(ring_packet(1, 1'b0, hop, address, 64'd0), 1'b1);
    waited = 0;
    while (ring_responses == responses_before) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200)
        bench_fail($sformatf("no response to a ring read of hop %0d address %h", hop, address));
    end
    value = ring_read_value;
  endtask

  task automatic ring_idle();
    int waited;
    waited = 0;
    while (ring_busy || ring_expect.size() != 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400)
        bench_fail("ring packets did not return");
    end
  endtask

  task automatic poll_status(int bit_index, logic value, string what);
    logic [63:0] status;
    for (int i = 0; i < 400; i++) begin
      ring_read(0, 16'h0001, status);
      if (status[bit_index] === value)
        return;
    end
    bench_fail({"STATUS never showed ", what});
  endtask

  task automatic check_lanestat(int lane, logic expected, string when);
    logic [63:0] value;
    ring_read(lane + 1, 16'h0200, value);
    if (value[0] !== expected)
      bench_fail($sformatf("lane %0d LANESTAT overrun %b %s, expected %b", lane, value[0], when, expected));
  endtask

  task automatic write_tables(bit second);
    int count;
    count = second ? packet_v1_count : packet_count;
    for (int i = 0; i < count; i++)
      ring_send(second ? tables_v1_mem[i] : tables_mem[i], 1'b0);
    ring_idle();
  endtask

  task automatic clear_load();
    ring_write(0, 16'h0000, 64'd0);
    poll_status(1, 1'b0, "load cleared");
  endtask

  // a table packet of the loaded set, sent to one lane only, so the tables keep their contents
  function automatic logic [87:0] table_rewrite(int index, int lane);
    logic [87:0] packet;
    packet = tables_mem[index % packet_count];
    packet[85] = 1'b0;
    packet[82:80] = 3'(lane + 1);
    return packet;
  endfunction

  // STATUS.drained: D for every clk edge, as the ports give it, and the values that each STATUS read
  // of the top's node may return
  localparam int EDGES_KEPT = 1024;

  realtime edge_time [EDGES_KEPT];
  int edge_drained [EDGES_KEPT];
  int edges;
  int open_blocks;
  bit drained_known;
  int accept_edge;
  int descriptor_edge;
  int winner_edge;
  int reset_edge;
  int release_edge;
  logic last_rst_n;

  initial begin
    edges = 0;
    open_blocks = 0;
    drained_known = 1'b0;
    accept_edge = -1;
    descriptor_edge = -1;
    winner_edge = -1;
    reset_edge = -1;
    release_edge = -1;
    last_rst_n = 1'bx;
  end

  always @(posedge clk) begin
    bit accepted;
    bit taken;
    int value;

    accepted = in_valid === 1'b1 && in_ready === 1'b1;
    taken = out_valid === 1'b1 && out_ready === 1'b1;
    value = -1;
    if (rst_n === 1'b0 && last_rst_n !== 1'b0)
      reset_edge = edges;
    if (rst_n === 1'b1 && last_rst_n === 1'b0)
      release_edge = edges;
    last_rst_n = rst_n;

    // scan shifting or an unknown rst_n leaves D unknown until rst_n is sampled low
    if (scan_en !== 1'b0 || $isunknown(rst_n)) begin
      drained_known = 1'b0;
    end
    else if (rst_n == 1'b0) begin
      drained_known = 1'b1;
      open_blocks = 0;
      value = 0;
    end
    else if (drained_known) begin
      if ($isunknown({in_valid, in_ready, out_valid, out_ready}) || (accepted && $isunknown(in_data[63:61]))
          || (taken && $isunknown(out_data[63])))
        drained_known = 1'b0;
      if (accepted) begin
        accept_edge = edges;
        if (in_data[63:61] == 3'd4) begin
          open_blocks++;
          descriptor_edge = edges;
        end
      end
      if (taken && out_data[63] == 1'b1) begin
        winner_edge = edges;
        // a winner with no block in the core leaves D undefined until the next core reset
        if (open_blocks == 0)
          drained_known = 1'b0;
        else
          open_blocks--;
      end
      if (drained_known)
        value = (!accepted && open_blocks == 0) ? 1 : 0;
    end
    edge_time[edges % EDGES_KEPT] = $realtime;
    edge_drained[edges % EDGES_KEPT] = value;
    edges++;
  end

  function automatic realtime time_of_edge(int edge_index);
    return edge_time[edge_index % EDGES_KEPT];
  endfunction

  // bit v of the result is set when the read may return v; 0 when D is unknown at the edges it depends on
  function automatic int drained_allowed(realtime sample, output int sampled);
    int last;
    int allowed;
    sampled = -1;
    last = edges - 1;
    while (last >= 0 && last > edges - EDGES_KEPT && edge_time[last % EDGES_KEPT] > sample)
      last--;
    if (last < 3 || last - 3 <= edges - EDGES_KEPT)
      return 0;
    for (int k = last - 3; k <= last; k++)
      if (edge_drained[k % EDGES_KEPT] < 0)
        return 0;
    sampled = last - 2;
    allowed = 1 << edge_drained[sampled % EDGES_KEPT];
    if (edge_time[last % EDGES_KEPT] == sample)
      allowed |= 1 << edge_drained[(last - 3) % EDGES_KEPT];
    return allowed;
  endfunction

  function automatic string allowed_values(int allowed);
    case (allowed)
      1: return "0";
      2: return "1";
      3: return "0 or 1";
      default: return "unknown";
    endcase
  endfunction

  // reads taken by the top's node, and their responses after the last node
  realtime ring_edge_time [3];
  int ring_high_edges;
  int status_position;
  bit status_packet;
  bit status_lost;
  int status_allowed [$];
  int status_sampled [$];
  int response_position;
  logic [7:0] response [11];
  int drained_reads;
  int drained_checked;
  int drained_last_allowed;
  int drained_last_sampled;
  logic drained_last_value;
  bit drained_logging;
  int drained_log_allowed [$];
  int drained_log_sampled [$];

  initial begin
    for (int i = 0; i < 3; i++)
      ring_edge_time[i] = 0.0;
    ring_high_edges = 0;
    status_position = 0;
    status_packet = 1'b0;
    status_lost = 1'b0;
    response_position = 0;
    drained_reads = 0;
    drained_checked = 0;
    drained_last_allowed = 0;
    drained_last_sampled = -1;
    drained_last_value = 1'bx;
    drained_logging = 1'b0;
  end

  always @(posedge ring_clk) begin
    int allowed;
    int sampled;

    ring_edge_time[2] = ring_edge_time[1];
    ring_edge_time[1] = ring_edge_time[0];
    ring_edge_time[0] = $realtime;

    // the node drops bytes up to the second edge with ring_rst_n high, and every packet cut by the reset
    if (ring_rst_n !== 1'b1) begin
      ring_high_edges = 0;
      status_position = 0;
      response_position = 0;
      status_allowed.delete();
      status_sampled.delete();
    end
    else begin
      ring_high_edges++;

      if (ring_in_valid === 1'b1) begin
        case (status_position)
          0: begin
            status_packet = ring_in_data[7:6] === 2'd1 && ring_in_data[2:0] === 3'd0;
            status_lost = 1'b0;
          end
          1: status_packet &= ring_in_data === 8'h00;
          2: status_packet &= ring_in_data === 8'h01;
          default: ;
        endcase
        if (ring_high_edges < 3)
          status_lost = 1'b1;
        if (status_position == 10 && status_packet && !status_lost) begin
          allowed = drained_allowed(ring_edge_time[2], sampled);
          status_allowed.push_back(allowed);
          status_sampled.push_back(sampled);
        end
        status_position++;
      end
      else begin
        status_position = 0;
      end

      if (ring_out_valid === 1'b1) begin
        if (response_position < 11)
          response[response_position] = ring_out_data;
        response_position++;
      end
      else begin
        if (response_position == 11 && response[0] === 8'hc3 && response[1] === 8'h00 && response[2] === 8'h01
            && status_allowed.size() != 0) begin
          allowed = status_allowed.pop_front();
          sampled = status_sampled.pop_front();
          drained_reads++;
          drained_last_allowed = allowed;
          drained_last_sampled = sampled;
          drained_last_value = response[10][2];
          if (drained_logging) begin
            drained_log_allowed.push_back(allowed);
            drained_log_sampled.push_back(sampled);
          end
          if (allowed != 0) begin
            drained_checked++;
            if ($isunknown(response[10][2]) || !allowed[response[10][2]])
              bench_fail($sformatf("STATUS.drained read %b, expected %s from D at the clk edge of %0t", response[10][2],
                                   allowed_values(allowed), time_of_edge(sampled)));
          end
        end
        response_position = 0;
      end
    end
  end

  // both resets, tables loaded as firmware does, load cleared
  task automatic start_up();
    logic [63:0] value;

    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16)
      @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (ring_hold == 1'b0 && core_live);
    @(posedge ring_clk);

    ring_read(0, 16'h0000, value);
    if (value[0] !== 1'b1)
      bench_fail("CONTROL.load is not 1 after reset");
    poll_status(0, 1'b1, "parked after reset");
    ring_read(0, 16'h0001, value);
    if (value[1] !== 1'b1)
      bench_fail("STATUS.load is not 1 after reset");

    write_tables(1'b0);
    for (int lane = 0; lane < 4; lane++)
      check_lanestat(lane, 1'b0, "after the table load");
    clear_load();
    ring_read(0, 16'h0001, value);
    if (value[1:0] !== 2'b00)
      bench_fail($sformatf("STATUS %b after load was cleared, expected 00", value[1:0]));
  endtask

  task automatic stream(int first_block, int last_block);
    next_beat = block_beat[first_block];
    beat_end = block_beat[last_block + 1];
    next_record = block_record[first_block];
    east_hold = 1'b0;
  endtask

  task automatic wait_records(int position);
    wait (next_record >= position || failed);
  endtask

  task automatic wait_end();
    wait (next_record >= block_record[block_count] || failed);
  endtask

  // core reset alone, the stream starting again at the first block not yet fully out
  task automatic core_reset(int cycles);
    int restart;
    @(negedge clk);
    restart = record_block[next_record];
    rst_n = 1'b0;
    west_hold = 1'b1;
    east_hold = 1'b1;
    next_beat = block_beat[restart];
    next_record = block_record[restart];
    block_match0 = 1'b1;
    block_match1 = 1'b1;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    $display("core reset of %0d cycles ends at %0t, stream restarts at block %0d", cycles, $realtime, restart);
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2)
      @(posedge ring_clk);
    $display("ring reset of %0d cycles ends at %0t", cycles, $realtime);
  endtask

  // another case after the loaded ones, sent once the core is empty
  task automatic stream_case(string name);
    int first;
    if (failed)
      return;
    first = block_count;
    append_case(name);
    stream(first, block_count - 1);
    wait_end();
  endtask

  task automatic print_throughput(string label);
    int cycles;
    if (failed)
      return;
    cycles = last_winner_cycle - first_winner_cycle;
    if (cycles <= 0)
      bench_fail("fewer than two winners for the throughput figure");
    $display("%s: %0d candidate samples in %0d cycles between the first and last winner",
             label, samples_at_last_winner, cycles);
    $display("FIGURE samples_per_kcycle %0d", samples_at_last_winner * 1000 / cycles);
  endtask

  // runs
  task automatic run_workload();
    int start_cycle;
    load_case("workload", 1'b0);
    start_up();
    start_cycle = cycle;
    $display("FIGURE busy_start_ns %0d", $rtoi($realtime));
    stream(0, block_count - 1);
    wait_end();
    if (failed)
      return;
    $display("FIGURE busy_end_ns %0d", $rtoi($realtime));
    $display("FIGURE cycles %0d", cycle - start_cycle);
    print_throughput("workload");

    // idle with lanes parked and clocks running
    repeat (200)
      @(posedge clk);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    repeat (4000)
      @(posedge clk);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
  endtask

  task automatic run_backpressure();
    load_case("backpressure", 1'b0);
    west_random = 1'b1;
    west_state = 32'h9e3779b9 ^ seed;
    ready_pattern = READY_RANDOM;
    east_state = 32'h7f4a7c15 + 17 * seed;
    start_up();
    stream(0, block_count - 1);
    wait_end();
    stream_case("wide_narrow");
  endtask

  task automatic run_counts();
    load_case("counts", 1'b0);
    start_up();
    stream(0, block_count - 1);
    wait_end();
    print_throughput("counts");

    append_equal_block();
    stream(equal_block, equal_block);
    wait_end();

    // narrower blocks right after a 32-wide block whose last group leaves lanes parked
    stream_case("after_wide");
    stream_case("after_wide29");
    stream_case("wide_narrow");
  endtask

  // at COEFFS_PER_CYCLE = 1, which make check-top-c1 sets
  task automatic run_setting1();
    load_case("setting1", 1'b0);
    start_up();
    stream(0, block_count - 1);
    wait_end();
    stream_case("after_wide");
    stream_case("after_wide29");
  endtask

  task automatic run_saturation();
    load_case("saturation", 1'b0);
    start_up();
    stream(0, block_count - 1);
    wait_end();
  endtask

  task automatic run_group_end();
    load_case("backpressure", 1'b0);
    ready_pattern = READY_GROUP_END;
    start_up();
    stream(0, block_count - 1);
    wait_end();
  endtask

  task automatic run_reset_core();
    logic [63:0] value;
    load_case("backpressure", 1'b0);
    start_up();
    stream(0, block_count - 1);

    // mid-traffic, with a table write in flight on the ring
    wait_records(block_record[1] + 2);
    fork
      ring_send(table_rewrite(7, 2), 1'b0);
      begin
        repeat (6)
          @(posedge ring_clk);
        core_reset(120);
      end
    join
    check_in_ready_first_cycle();
    clear_load();
    for (int lane = 0; lane < 4; lane++)
      check_lanestat(lane, 1'b0, "after the core reset");

    // a table write held in a lane node, then the shortest reset
    wait_records(block_record[record_block[next_record] + 1] + 3);
    ring_send(table_rewrite(11, 1), 1'b0);
    repeat (3)
      @(posedge ring_clk);
    core_reset(8);
    check_in_ready_first_cycle();
    ring_send(table_rewrite(12, 1), 1'b0);
    clear_load();
    for (int lane = 0; lane < 4; lane++)
      check_lanestat(lane, 1'b0, "after the held write and core reset");
    ring_read(0, 16'h0001, value);
    wait_end();
  endtask

  task automatic check_in_ready_first_cycle();
    // the first beat is offered in the first cycle after the window
    @(posedge clk);
    if (in_valid !== 1'b1)
      bench_fail("no beat offered in the first cycle after the core reset");
    $display("first beat after reset offered at %0t, in_ready %b", $realtime, in_ready);
  endtask

  task automatic run_reset_ring();
    logic [63:0] value;
    load_case("backpressure", 1'b0);
    start_up();
    stream(0, block_count - 1);

    // overrun first, so the reset is seen to clear it
    wait_records(block_record[1] + 2);
    for (int i = 0; i < 4; i++)
      ring_send(table_rewrite(20 + i, 2), 1'b0);
    ring_idle();
    check_lanestat(2, 1'b1, "after back-to-back writes to a busy lane");

    // reset in the middle of a table write packet
    fork
      ring_send(table_rewrite(5, 1), 1'b0);
      begin
        repeat (5)
          @(posedge ring_clk);
        ring_reset(10);
      end
    join
    ring_read(0, 16'h0001, value);
    if (value[1] !== 1'b0)
      bench_fail("STATUS.load changed by the ring reset");
    for (int lane = 0; lane < 4; lane++)
      check_lanestat(lane, 1'b0, "after the ring reset");

    // reset while a write waits in a lane node
    wait_records(block_record[record_block[next_record] + 1] + 3);
    ring_send(table_rewrite(6, 0), 1'b0);
    repeat (2)
      @(posedge ring_clk);
    ring_reset(8);
    ring_read(4, 16'h0200, value);
    if (value[0] !== 1'b0)
      bench_fail("lane 3 overrun set after the ring reset");
    ring_read(0, 16'h0001, value);
    if (value[1] !== 1'b0)
      bench_fail("STATUS.load changed by the second ring reset");

    // a ring reset part way through a table load keeps the core stopped at its block boundary
    begin
      int stopped_at;
      ring_write(0, 16'h0000, 64'd1);
      poll_status(0, 1'b1, "parked before the table load");
      for (int i = 0; i < 12; i++)
        ring_send(tables_mem[i], 1'b0);
      ring_idle();
      ring_reset(8);
      ring_read(0, 16'h0001, value);
      if (value[1:0] !== 2'b11)
        bench_fail($sformatf("STATUS %b after a ring reset in a table load, expected load and parked", value[1:0]));
      repeat (3000)
        @(posedge clk);
      stopped_at = next_record;
      repeat (3000)
        @(posedge clk);
      if (next_record != stopped_at || (stopped_at < record_count && stopped_at != block_record[record_block[stopped_at]]))
        bench_fail("records went on after a ring reset in a table load");
      write_tables(1'b0);
      clear_load();
    end
    wait_end();
  endtask

  task automatic run_load();
    logic [63:0] value;
    int load_record;
    int last_old;
    int first_new;

    load_case("load", 1'b1);
    two_versions = 1'b1;
    start_up();
    stream(0, block_count - 1);

    // load set in the middle of a block
    wait_records(block_record[2] + 3);
    load_record = next_record;
    ring_write(0, 16'h0000, 64'd1);
    poll_status(0, 1'b1, "parked");
    last_old = record_block[load_record];
    if (load_record == block_record[last_old])
      last_old--;
    write_tables(1'b1);
    for (int lane = 0; lane < 4; lane++)
      check_lanestat(lane, 1'b0, "after the second table load");
    if (next_record >= record_count)
      bench_fail("every block left before the second tables were written");
    if (next_record != block_record[record_block[next_record]])
      bench_fail($sformatf("parked with block %0d part way out", record_block[next_record]));
    first_new = record_block[next_record];
    clear_load();
    wait_end();

    if (switches != 1)
      bench_fail($sformatf("%0d table switches seen, expected 1", switches));
    if (switch_block <= last_old || switch_block > first_new)
      bench_fail($sformatf("tables switched at block %0d, expected after block %0d and at most block %0d",
                           switch_block, last_old, first_new));
  endtask

  // load set while the east port is held and dispatch waits for record room in mid-block: parked must
  // not rise before the block's last group, so tables written on parked never split a block
  task automatic run_load_stall();
    logic [63:0] status;
    bit parked_held;

    load_case("load", 1'b1);
    two_versions = 1'b1;
    ready_pattern = READY_HELD;
    east_held = 1'b0;
    start_up();
    east_held = 1'b1;
    stream(0, block_count - 1);

    // the record FIFO fills and dispatch stops on credits
    repeat (3000)
      @(posedge clk);
    ring_write(0, 16'h0000, 64'd1);

    // tables written as soon as parked shows, with the east port still held
    parked_held = 1'b0;
    for (int i = 0; i < 60 && !parked_held; i++) begin
      ring_read(0, 16'h0001, status);
      parked_held = status[0] === 1'b1;
    end
    if (parked_held)
      write_tables(1'b1);
    east_held = 1'b0;
    if (!parked_held) begin
      poll_status(0, 1'b1, "parked");
      write_tables(1'b1);
    end
    $display("parked %s the east port was released", parked_held ? "before" : "after");
    for (int lane = 0; lane < 4; lane++)
      check_lanestat(lane, 1'b0, "after the second table load");
    clear_load();
    wait_end();

    if (switches != 1)
      bench_fail($sformatf("%0d table switches seen, expected 1", switches));
  endtask

  task automatic run_overrun();
    logic [63:0] value;
    int rewrites;
    load_case("backpressure", 1'b0);
    start_up();
    stream(0, block_count - 1);

    wait_records(block_record[1] + 2);
    for (int i = 0; i < 4; i++)
      ring_send(table_rewrite(30 + i, 1), 1'b0);
    ring_idle();
    check_lanestat(1, 1'b1, "after back-to-back writes to a busy lane");
    check_lanestat(0, 1'b0, "of a lane not written");
    check_lanestat(2, 1'b0, "of a lane not written");
    check_lanestat(3, 1'b0, "of a lane not written");
    ring_write(2, 16'h0200, 64'd0);
    check_lanestat(1, 1'b0, "after a write to LANESTAT");

    // broadcast rewrites of the loaded tables at the full ring rate while the lanes price, so that a held
    // write can finish a cycle or two before the next packet ends. a write that lands on a wrong entry
    // shows in the records
    rewrites = 0;
    while (rewrites < RING_BURST && next_record < block_record[block_count - 1]) begin
      ring_send(tables_mem[(7 * rewrites) % packet_count], 1'b0);
      rewrites++;
    end
    ring_idle();
    $display("%0d table rewrites at the full ring rate, ended at record %0d of %0d", rewrites, next_record, record_count);
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(lane + 1, 16'h0200, 64'd0);
      check_lanestat(lane, 1'b0, "after the rewrites and a write to LANESTAT");
    end
    wait_end();
  endtask

  task automatic run_shift();
    load_case("backpressure", 1'b0);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12)
      @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20)
      @(negedge ring_clk);

    // shift mode with both clocks at 10 ns, the core held in reset, since the chains leave every register
    // arbitrary and only the unscanned reset synchronizers keep the ports quiet
    clk_period_ns = 10.0;
    ring_period_ns = 10.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    scan_en = 1'b1;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      scan_in = 68'({$urandom, $urandom, $urandom});
    end
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4)
      @(negedge clk);
    clk_period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    ring_period_ns = 5.0;
    repeat (4)
      @(negedge ring_clk);

    // back to functional operation
    start_up();
    stream(0, 1);
    wait (next_record >= block_record[2] || failed);
  endtask

  // STATUS.drained run

  // STATUS read whose bit 2 must read as expected, both by the rule and in the response
  task automatic expect_drained(int expected, string what, output logic [63:0] value);
    int reads_before;
    reads_before = drained_reads;
    ring_read(0, 16'h0001, value);
    for (int i = 0; i < 4 && drained_reads == reads_before; i++)
      @(posedge ring_clk);
    if (drained_reads == reads_before)
      bench_fail({what, ": STATUS read not seen by the drained monitor"});
    if (drained_last_allowed != 1 << expected)
      bench_fail($sformatf("%s: the rule gives %s, the run expects %0d", what, allowed_values(drained_last_allowed), expected));
    if (value[2] !== 1'(expected))
      bench_fail($sformatf("%s: STATUS.drained %b, expected %0d", what, value[2], expected));
    $display("drained %0d: %s", expected, what);
  endtask

  task automatic check_drained(int expected, string what);
    logic [63:0] value;
    expect_drained(expected, what, value);
  endtask

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0 + 0.5);
  endfunction

  // the ring edge at which a read starts, so that it samples the clk edge offset from an event that the
  // bench then makes; byte 10 reaches the node 11 ring cycles after the start. Edge times are compared
  // within half a period, because the simulators round the clock phases differently
  longint plan_start;
  longint plan_event;
  longint plan_sampled;
  longint plan_clk;
  longint plan_ring;
  longint read_after;

  task automatic plan_read(int offset, int lead);
    longint now;
    longint clk_last;
    longint start;
    longint sample;
    longint last;
    longint phase;

    now = picoseconds($realtime);
    clk_last = picoseconds(time_of_edge(edges - 1));
    plan_clk = clk_last - picoseconds(time_of_edge(edges - 2));
    plan_ring = picoseconds(ring_edge_time[0]) - picoseconds(ring_edge_time[1]);
    start = picoseconds(ring_edge_time[0]);
    forever begin
      start += plan_ring;
      sample = start + 9 * plan_ring;
      phase = (sample - clk_last) % plan_clk;
      last = sample - phase;
      plan_sampled = last - 2 * plan_clk;
      plan_event = plan_sampled - offset * plan_clk;
      if (phase > 20 && phase < plan_clk - 20 && plan_event - lead * plan_clk > now)
        break;
    end
    plan_start = start;
  endtask

  function automatic bit near(realtime happened, longint planned);
    longint difference;
    difference = picoseconds(happened) - planned;
    return difference < plan_clk / 2 && difference > -plan_clk / 2;
  endfunction

  localparam int EVENT_RESERVED = 0;
  localparam int EVENT_DESCRIPTOR = 1;
  localparam int EVENT_BLOCK = 2;
  localparam int EVENT_WINNER = 3;
  localparam int EVENT_RESET = 4;
  localparam int EVENT_RELEASE = 5;

  // west and east events act through the drivers, one cycle after they are set; rst_n acts at once
  task automatic make_event(int kind, int block);
    longint setup;
    setup = plan_event - (kind >= EVENT_RESET ? 1 : 2) * plan_clk;
    while (picoseconds($realtime) < setup - plan_clk / 2)
      @(posedge clk);
    @(negedge clk);
    case (kind)
      EVENT_RESERVED: begin
        in_mem[beat_count] = {3'd6, 61'h5a5a};
        next_beat = beat_count;
        beat_end = beat_count + 1;
      end
      EVENT_DESCRIPTOR: begin
        stream(block, block);
        beat_end = block_beat[block] + 1;
      end
      EVENT_BLOCK: stream(block, block);
      EVENT_WINNER: east_held = 1'b0;
      EVENT_RESET: rst_n = 1'b0;
      default: rst_n = 1'b1;
    endcase
  endtask

  function automatic int event_edge(int kind);
    case (kind)
      EVENT_RESERVED: return accept_edge;
      EVENT_DESCRIPTOR: return descriptor_edge;
      EVENT_BLOCK: return descriptor_edge;
      EVENT_WINNER: return winner_edge;
      EVENT_RESET: return reset_edge;
      default: return release_edge;
    endcase
  endfunction

  task automatic send_status_read();
    ring_send(ring_packet(1, 1'b0, 0, 16'h0001, 64'd0), 1'b1);
  endtask

  task automatic wait_ring_edge(longint at);
    while (picoseconds($realtime) < at - plan_ring / 2)
      @(posedge ring_clk);
  endtask

  // one read that samples the clk edge offset from an event
  task automatic aligned_read(int offset, int kind, int block, int expected, string what);
    int reads_before;

    ring_idle();
    plan_read(offset, 3);
    reads_before = drained_reads;
    fork
      begin
        wait_ring_edge(plan_start);
        send_status_read();
      end
      make_event(kind, block);
    join
    ring_idle();
    for (int i = 0; i < 4 && drained_reads == reads_before; i++)
      @(posedge ring_clk);
    if (drained_reads == reads_before)
      bench_fail({what, ": STATUS read not seen by the drained monitor"});
    if (event_edge(kind) < 0 || !near(time_of_edge(event_edge(kind)), plan_event))
      bench_fail($sformatf("%s: the event came at %0t, not at the planned edge", what, time_of_edge(event_edge(kind))));
    if (drained_last_sampled < 0 || !near(time_of_edge(drained_last_sampled), plan_sampled))
      bench_fail($sformatf("%s: the read sampled the edge at %0t, not the planned one", what, time_of_edge(drained_last_sampled)));
    if (drained_last_allowed != 1 << expected)
      bench_fail($sformatf("%s: the rule gives %s, the run expects %0d", what, allowed_values(drained_last_allowed), expected));
    if (drained_last_value !== 1'(expected))
      bench_fail($sformatf("%s: STATUS.drained %b, expected %0d", what, drained_last_value, expected));
    read_after = plan_start + 11 * plan_ring - plan_event;
    $display("drained %0d: %s (byte 10 %0d ps after the event edge)", expected, what, read_after);
  endtask

  // candidate records taken one at a time, until the winner waits alone at the east port
  task automatic hold_winner(int block);
    while (next_record < block_record[block + 1] - 1) begin
      @(negedge clk);
      if (out_valid === 1'b1) begin
        east_held = 1'b0;
        @(negedge clk);
        east_held = 1'b1;
      end
    end
    while (out_valid !== 1'b1)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
  endtask

  // until no beat is taken for 1000 cycles
  task automatic wait_west_stopped();
    int beats;
    do begin
      beats = west_beats;
      repeat (1000)
        @(posedge clk);
    end while (beats != west_beats);
  endtask

  // every clk edge of a block, from two before its descriptor to three after its winner, sampled by a read
  // that targets it, with back-to-back reads after it
  localparam int SWEEP_AFTER = 100000;
  localparam int SWEEP_REPLAYS = 300;

  task automatic sweep_block(int block);
    bit covered [int];
    int shortest;
    int latest;
    int target;
    int offset;
    int replays;
    int reads;
    int length;
    int sampled;

    shortest = -1;
    latest = -1;
    replays = 0;
    forever begin
      target = SWEEP_AFTER;
      if (shortest < 0) begin
        target = -2;
      end
      else begin
        for (int k = -2; k <= shortest + 3 && target == SWEEP_AFTER; k++)
          if (!covered.exists(k <= shortest ? k : SWEEP_AFTER + k - shortest))
            target = k;
      end
      if (target == SWEEP_AFTER)
        break;
      if (replays == SWEEP_REPLAYS)
        bench_fail($sformatf("block %0d: clk edge %0d after its descriptor still not sampled after %0d replays",
                             block, target, replays));
      replays++;
      offset = target <= shortest ? target : latest + target - shortest;

      ring_idle();
      plan_read(offset, 3);
      drained_log_allowed.delete();
      drained_log_sampled.delete();
      drained_logging = 1'b1;
      reads = 0;
      fork
        begin
          realtime started;
          wait_ring_edge(plan_start);
          forever begin
            started = $realtime;
            send_status_read();
            reads++;
            if ((next_record >= block_record[block + 1] && winner_edge > descriptor_edge
                 && time_of_edge(winner_edge) < started) || reads >= 40)
              break;
          end
        end
        make_event(EVENT_BLOCK, block);
      join
      if (next_record < block_record[block + 1])
        bench_fail($sformatf("block %0d not out after %0d STATUS reads", block, reads));
      ring_idle();
      repeat (4)
        @(posedge ring_clk);
      drained_logging = 1'b0;
      if (!near(time_of_edge(descriptor_edge), plan_event))
        bench_fail($sformatf("block %0d: descriptor taken at %0t, not at the planned edge", block, time_of_edge(descriptor_edge)));
      if (drained_log_allowed.size() != reads)
        bench_fail($sformatf("block %0d: %0d STATUS reads sent, %0d seen", block, reads, drained_log_allowed.size()));

      length = winner_edge - descriptor_edge;
      latest = length;
      if (shortest < 0 || length < shortest)
        shortest = length;
      while (drained_log_allowed.size() != 0) begin
        int allowed;
        allowed = drained_log_allowed.pop_front();
        sampled = drained_log_sampled.pop_front() - descriptor_edge;
        if (allowed == 1 || allowed == 2)
          covered[sampled <= length ? sampled : SWEEP_AFTER + sampled - length] = 1'b1;
      end
    end
    $display("block %0d: %0d to %0d clk edges from descriptor to winner, every edge sampled in %0d replays",
             block, shortest, latest, replays);
  endtask

  // a reserved beat alone
  task automatic drained_reserved();
    aligned_read(-1, EVENT_RESERVED, 0, 1, "edge before a lone reserved beat");
    aligned_read(0, EVENT_RESERVED, 0, 0, "edge that takes a lone reserved beat");
    aligned_read(1, EVENT_RESERVED, 0, 1, "edge after a lone reserved beat");
  endtask

  // offsets -1 and 2 put byte 10 less than one clk period before the lower bound and after the upper one
  task automatic check_lag_bound(int offset, string what);
    longint lower;
    longint upper;
    lower = 2 * plan_clk + 2 * plan_ring;
    upper = 4 * plan_clk + 2 * plan_ring;
    if (offset == -1 && (read_after >= lower || read_after < lower - plan_clk))
      bench_fail($sformatf("%s: byte 10 at %0d ps, not just before %0d ps", what, read_after, lower));
    if (offset == 2 && (read_after < upper || read_after >= upper + plan_clk))
      bench_fail($sformatf("%s: byte 10 at %0d ps, not just after %0d ps", what, read_after, upper));
    if (offset == -1 || offset == 2)
      $display("drained read bounds %0d and %0d ps", lower, upper);
  endtask

  // the crossing's lag around a descriptor taken and a winner taken, with the records held at the east port
  task automatic drained_lag();
    string what;

    ready_pattern = READY_HELD;
    for (int offset = -1; offset <= 2; offset++) begin
      east_held = 1'b1;
      what = $sformatf("edge %0d from a descriptor taken", offset);
      aligned_read(offset, EVENT_BLOCK, 0, offset < 0, what);
      check_lag_bound(offset, what);
      hold_winner(0);
      if (offset == -1)
        check_drained(0, "winner alone at the east port, out_valid high");
      what = $sformatf("edge %0d from the winner taken", offset);
      aligned_read(offset, EVENT_WINNER, 0, offset >= 0, what);
      check_lag_bound(offset, what);
    end
    ready_pattern = READY_ALWAYS;
  endtask

  // a block held back by the west sender: a lone descriptor at each edge of its way into dispatch, then
  // descriptor, candidate words and half of the samples for longer
  task automatic drained_west_held(int block);
    int count;

    for (int offset = 0; offset <= 5; offset++) begin
      aligned_read(offset, EVENT_DESCRIPTOR, 0, 0, $sformatf("edge %0d from a lone descriptor", offset));
      beat_end = block_beat[1];
      wait_records(block_record[1]);
    end

    count = int'(in_mem[block_beat[block]][17:12]);
    next_record = block_record[block];
    east_hold = 1'b0;
    next_beat = block_beat[block];
    beat_end = block_beat[block] + 1;
    wait_west_stopped();
    check_drained(0, "descriptor alone in the core");
    beat_end = block_beat[block] + 1 + count;
    wait_west_stopped();
    check_drained(0, "descriptor and candidate words");
    beat_end = (block_beat[block] + 1 + count + block_beat[block + 1]) / 2;
    wait_west_stopped();
    check_drained(0, "half of the samples");
    beat_end = block_beat[block + 1];
    wait_records(block_record[block + 1]);
    check_drained(1, "block sent in parts, every record out");
  endtask

  // records held by out_ready low: one block's in the FIFO, then a full FIFO with the field store and
  // input behind it
  task automatic drained_fifo_full();
    ready_pattern = READY_HELD;
    east_held = 1'b1;
    stream(0, 0);
    wait_west_stopped();
    check_drained(0, "one block's records in the FIFO, out_ready held low");
    east_held = 1'b0;
    wait_records(block_record[1]);
    east_held = 1'b1;
    stream(0, 6);
    wait_west_stopped();
    $display("east port held: %0d of %0d beats taken, in_valid %b in_ready %b", next_beat - block_beat[0],
             block_beat[7] - block_beat[0], in_valid, in_ready);
    check_drained(0, "record FIFO full, out_ready held low");
    east_held = 1'b0;
    wait_records(block_record[7]);
    check_drained(1, "record FIFO emptied");
    ready_pattern = READY_ALWAYS;
  endtask

  // park and table load, with blocks waiting behind the boundary and then with an empty core
  task automatic drained_park();
    logic [63:0] value;
    stream(0, 2);
    wait_records(block_record[0] + 2);
    ring_write(0, 16'h0000, 64'd1);
    poll_status(0, 1'b1, "parked with blocks waiting");
    expect_drained(0, "parked with blocks waiting", value);
    if (value[1:0] !== 2'b11)
      bench_fail($sformatf("STATUS %b while parked, expected 11", value[1:0]));
    for (int lane = 0; lane < 4; lane++)
      ring_send(table_rewrite(40 + lane, lane), 1'b0);
    ring_idle();
    for (int lane = 0; lane < 4; lane++)
      check_lanestat(lane, 1'b0, "after the table writes");
    clear_load();
    wait_records(block_record[3]);
    check_drained(1, "blocks out after the park");

    ring_write(0, 16'h0000, 64'd1);
    poll_status(0, 1'b1, "parked with an empty core");
    expect_drained(1, "parked with an empty core", value);
    if (value[1:0] !== 2'b11)
      bench_fail($sformatf("STATUS %b while parked, expected 11", value[1:0]));
    clear_load();
    expect_drained(1, "load cleared", value);
    if (value[1:0] !== 2'b00)
      bench_fail($sformatf("STATUS %b after load was cleared, expected 00", value[1:0]));
  endtask

  // core reset alone: its first edges and its release from an idle core, then in mid-traffic, where the
  // blocks it drops are not waited for
  task automatic drained_core_reset();
    int restart;
    for (int offset = -1; offset <= 1; offset++) begin
      aligned_read(offset, EVENT_RESET, 0, offset < 0, $sformatf("edge %0d from rst_n low", offset));
      aligned_read(offset, EVENT_RELEASE, 0, offset >= 0, $sformatf("edge %0d from rst_n high", offset));
      clear_load();
    end

    stream(0, 2);
    wait_records(block_record[1] + 3);
    @(negedge clk);
    restart = record_block[next_record];
    rst_n = 1'b0;
    west_hold = 1'b1;
    east_hold = 1'b1;
    next_beat = block_beat[restart];
    beat_end = next_beat;
    next_record = block_record[restart];
    check_drained(0, "in a core reset in mid-traffic");
    @(negedge clk);
    rst_n = 1'b1;
    check_drained(1, "after a core reset that dropped blocks");
    clear_load();
    beat_end = block_beat[3];
    wait_records(block_record[3]);
    check_drained(1, "blocks sent again after the core reset");
  endtask

  // ring reset alone, with records held in the core and with the core empty, and a read cut by it
  task automatic drained_ring_reset();
    ready_pattern = READY_HELD;
    east_held = 1'b1;
    stream(0, 0);
    wait_west_stopped();
    ring_reset(8);
    check_drained(0, "first read after a ring reset, records held");
    east_held = 1'b0;
    wait_records(block_record[1]);
    ready_pattern = READY_ALWAYS;
    ring_reset(8);
    check_drained(1, "first read after a ring reset, core empty");
    fork
      send_status_read();
      begin
        repeat (5)
          @(posedge ring_clk);
        ring_reset(8);
      end
    join
    check_drained(1, "after a read cut by a ring reset");
  endtask

  task automatic run_drained();
    load_case("backpressure", 1'b0);
    start_up();
    check_drained(1, "idle after the table load");
    drained_reserved();
    sweep_block(0);
    drained_lag();
    drained_west_held(1);
    drained_fifo_full();
    drained_park();
    drained_core_reset();
    drained_ring_reset();
  endtask

  // watchdog and sequence
  initial begin
    #(4000000.0);
    bench_fail("watchdog");
  end

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    failed = 1'b0;
    east_records = 0;
    west_beats = 0;
    last_progress = 0;
    $timeformat(-9, 1, " ns", 12);
    #(0.5);
    $display("run %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "counts": run_counts();
      "saturation": run_saturation();
      "group_end": run_group_end();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "load": run_load();
      "load_stall": run_load_stall();
      "overrun": run_overrun();
      "shift": run_shift();
      "drained": run_drained();
      "setting1": run_setting1();
      default: bench_fail({"unknown test ", test_name});
    endcase
    repeat (20)
      @(posedge clk);
    if (ring_expect.size() != 0)
      bench_fail("ring packets outstanding at the end");
    if (!failed) begin
      $display("%0d records and %0d beats in %0d cycles", east_records, west_beats, cycle);
      $display("%0d STATUS.drained reads checked", drained_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
