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

  task automatic load_case(string name, bit two_versions);
    string folder;
    int count;
    int records;
    int width;
    int height;

    case_name = name;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", name, "/"};
    read_beats({folder, "in.hex"});
    read_records({folder, "out.hex"}, out_mem, record_count);
    read_packets({folder, "tables.hex"}, tables_mem, packet_count);
    if (two_versions) begin
      read_records({folder, "out_v1.hex"}, out_v1_mem, records);
      read_packets({folder, "tables_v1.hex"}, tables_v1_mem, packet_v1_count);
      if (records != record_count)
        bench_fail("out.hex and out_v1.hex differ in length");
    end

    // blocks and the records they give
    block_count = 0;
    records = 0;
    for (int i = 0; i < beat_count; i++) begin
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
            bench_fail($sformatf("out.hex record %0d: winner bit disagrees with in.hex", records));
          if (records < record_count && out_mem[records][62:56] != in_mem[i][40:34])
            bench_fail($sformatf("out.hex record %0d: block_id disagrees with in.hex", records));
          records++;
        end
        block_count++;
      end
    end
    block_beat[block_count] = beat_count;
    block_record[block_count] = records;
    if (records != record_count)
      bench_fail($sformatf("in.hex gives %0d records, out.hex holds %0d", records, record_count));

    // sizes against info.hex
    for (int i = 0; i < 8; i++)
      info_mem[i] = '1;
    $readmemh({folder, "info.hex"}, info_mem);
    if (info_mem[0] !== 32'(beat_count) || info_mem[1] !== 32'(record_count) || info_mem[2] !== 32'(packet_count)
        || info_mem[3] !== 32'(block_count) || (two_versions && info_mem[7] !== 32'(packet_v1_count)))
      bench_fail($sformatf("%sinfo.hex does not match the case files", folder));
    $display("case %s: %0d beats, %0d blocks, %0d records, %0d table packets",
             name, beat_count, block_count, record_count, packet_count);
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

  task automatic take_record(logic [63:0] word);
    int block;
    logic [63:0] expected;

    if (next_record >= record_count)
      bench_fail($sformatf("record after the last expected one: %h (%s)", word, describe(word)));
    block = record_block[next_record];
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
  endtask

  task automatic run_counts();
    load_case("counts", 1'b0);
    start_up();
    stream(0, block_count - 1);
    wait_end();
    print_throughput("counts");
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
    // write can finish a cycle or two before the next packet ends. A write that lands on a wrong entry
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
      default: bench_fail({"unknown test ", test_name});
    endcase
    repeat (20)
      @(posedge clk);
    if (ring_expect.size() != 0)
      bench_fail("ring packets outstanding at the end");
    if (!failed) begin
      $display("%0d records and %0d beats in %0d cycles", east_records, west_beats, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
