module rdo_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS_MAX = 16384;
  localparam int RECORDS_MAX = 512;
  localparam int PACKETS_MAX = 1024;
  localparam int PROGRESS_LIMIT = 40000;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic feed_valid;
  logic feed_header;
  logic feed_last;
  logic [44:0] feed_data;
  logic rec_valid;
  logic [55:0] rec_data;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  rdo_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .feed_valid(feed_valid),
    .feed_header(feed_header),
    .feed_last(feed_last),
    .feed_data(feed_data),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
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
  bit verbose;
  int coeffs_per_cycle;
  real clk_period_ns;
  real ring_period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // the lane's setting, which only a simulation that sets the parameter may change
    if (!$value$plusargs("coeffs=%d", coeffs_per_cycle))
      coeffs_per_cycle = 2;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    ring_period_ns = 5.0;
    verbose = $test$plusargs("verbose");
  end

  // clocks
  function automatic real high_phase(real period);
    return $rtoi(period * 1000.0 / 2.0 + 0.5) / 1000.0;
  endfunction

  // a power manager may stop clk while the lane is drained
  bit clk_stopped = 1'b0;

  initial begin
    clk = 1'b0;
    #(0.1);
    forever begin
      wait (!clk_stopped);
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

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // case files
  logic [47:0] feed_mem [BEATS_MAX];
  logic [55:0] out_mem [RECORDS_MAX];
  logic [87:0] tables_mem [PACKETS_MAX];
  logic [31:0] info_mem [8];
  int beat_count;
  int record_count;
  int packet_count;
  int candidate_count;
  int candidate_beat [RECORDS_MAX + 1];
  int candidate_width [RECORDS_MAX];

  task automatic load_case();
    string folder;
    string version;
    string suffix;
    string feed_file;
    string out_file;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/lane/"};
    suffix = "";
    if ($value$plusargs("tables=%s", version)) begin
      if (version != "v1")
        bench_fail({"unknown table version ", version});
      suffix = "_v1";
    end

    if (coeffs_per_cycle != 1 && coeffs_per_cycle != 2)
      bench_fail($sformatf("coeffs=%0d is not a lane setting", coeffs_per_cycle));
    feed_file = {folder, coeffs_per_cycle == 1 ? "lane_feed_c1.hex" : "lane_feed.hex"};
    // expected records from another file, for the check's own bad input
    if (!$value$plusargs("records=%s", out_file))
      out_file = {folder, "lane_out", suffix, ".hex"};

    for (int i = 0; i < BEATS_MAX; i++)
      feed_mem[i] = '1;
    for (int i = 0; i < RECORDS_MAX; i++)
      out_mem[i] = '1;
    for (int i = 0; i < PACKETS_MAX; i++)
      tables_mem[i] = '1;
    for (int i = 0; i < 8; i++)
      info_mem[i] = '1;
    $readmemh(feed_file, feed_mem);
    $readmemh(out_file, out_mem);
    $readmemh({folder, "lane_tables", suffix, ".hex"}, tables_mem);
    $readmemh({folder, "info.hex"}, info_mem);

    beat_count = 0;
    while (beat_count < BEATS_MAX && feed_mem[beat_count] !== '1)
      beat_count++;
    record_count = 0;
    while (record_count < RECORDS_MAX && out_mem[record_count] !== '1)
      record_count++;
    packet_count = 0;
    while (packet_count < PACKETS_MAX && tables_mem[packet_count] !== '1)
      packet_count++;
    if (beat_count == 0 || record_count == 0 || packet_count == 0)
      bench_fail({"missing or empty case files in ", folder});
    for (int i = 0; i < packet_count; i++)
      if (tables_mem[i][87:86] != 2'd0 || tables_mem[i][82:80] != 3'd0)
        bench_fail($sformatf("lane_tables.hex packet %0d is not a write with hop count 0", i));

    // candidate starts
    candidate_count = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (feed_mem[i][45] && (i == 0 || !feed_mem[i - 1][45])) begin
        if (candidate_count >= RECORDS_MAX)
          bench_fail("too many candidates");
        candidate_beat[candidate_count] = i;
        candidate_width[candidate_count] = 8 << feed_mem[i][9:8];
        candidate_count++;
      end
    end
    candidate_beat[candidate_count] = beat_count;
    if (candidate_count != record_count)
      bench_fail($sformatf("lane_feed.hex has %0d candidates, lane_out.hex %0d records",
                           candidate_count, record_count));
    if (info_mem[coeffs_per_cycle == 1 ? 7 : 0] !== 32'(beat_count) || info_mem[1] !== 32'(record_count)
        || info_mem[2] !== 32'(packet_count) || info_mem[4] !== 32'(candidate_count))
      bench_fail({folder, "info.hex does not match the case files"});
    $display("lane case: %0d beats at %0d coefficients per cycle, %0d candidates, %0d table packets%s", beat_count,
             coeffs_per_cycle, candidate_count, packet_count, suffix == "" ? "" : " (second table version)");
  endtask

  // feed and records
  int cycle;
  int core_low;
  int core_high;
  bit core_live;
  int last_progress;
  int next_beat;
  int beat_end;
  bit feed_hold;
  bit feed_gaps;
  int feed_gap;
  int unsigned feed_state;
  int next_record;
  bit rec_hold;
  int last_cycle [$];
  int last_width [$];
  int worst_latency;
  int worst_margin;
  int late_records;
  string first_late;

  initial begin
    cycle = 0;
    core_low = 0;
    core_high = 0;
    core_live = 1'b0;
    next_beat = 0;
    beat_end = 0;
    feed_hold = 1'b1;
    feed_gaps = 1'b0;
    feed_gap = 0;
    next_record = 0;
    rec_hold = 1'b1;
    worst_latency = 0;
    late_records = 0;
    worst_margin = 1 << 30;
    feed_valid = 1'b0;
    feed_header = 1'b0;
    feed_last = 1'b0;
    feed_data = '0;
  end

  function automatic string describe(logic [55:0] word);
    return $sformatf("tag %0d rate %0d distortion %0d", word[55:48], word[47:26], word[25:0]);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      core_low++;
      core_high = 0;
    end
    else begin
      core_high++;
      core_low = 0;
    end
    if (core_high >= 2)
      core_live = 1'b1;

    if (core_live && $isunknown(rec_valid))
      bench_fail("rec_valid unknown after reset");

    // records
    if (rec_valid === 1'b1) begin
      last_progress = cycle;
      if (core_low >= 3)
        bench_fail("record during the lane's core reset");
      if (!rec_hold) begin
        int latency;
        int bound;
        if (next_record >= record_count || last_cycle.size() == 0)
          bench_fail($sformatf("record without a candidate: %h (%s)", rec_data, describe(rec_data)));
        if (rec_data !== out_mem[next_record])
          bench_fail($sformatf("record %0d: got %h (%s), expected %h (%s)", next_record, rec_data,
                               describe(rec_data), out_mem[next_record], describe(out_mem[next_record])));
        // bound of the interface chapter, set by the widest block
        latency = cycle - last_cycle.pop_front();
        void'(last_width.pop_front());
        bound = coeffs_per_cycle == 1 ? 160 : 96;
        if (verbose)
          $display("record %0d tag %0d latency %0d bound %0d at %0t", next_record, rec_data[55:48], latency, bound, $realtime);
        if (latency > bound) begin
          if (late_records == 0)
            first_late = $sformatf("record %0d (tag %0d) left %0d cycles after feed_last, bound %0d",
                                   next_record, rec_data[55:48], latency, bound);
          late_records++;
        end
        if (latency > worst_latency)
          worst_latency = latency;
        if (bound - latency < worst_margin)
          worst_margin = bound - latency;
        next_record++;
      end
    end

    // feed, stopped while rst_n is low
    if (rst_n !== 1'b1)
      feed_hold = 1'b1;
    else if (feed_hold && core_high >= 1 && beat_end > 0 && !rec_hold)
      feed_hold = 1'b0;
    if (feed_hold || next_beat >= beat_end) begin
      feed_valid <= 1'b0;
      feed_header <= 1'b0;
      feed_last <= 1'b0;
      feed_data <= '0;
    end
    else begin
      bit offer;
      offer = 1'b1;
      if (feed_gaps && feed_mem[next_beat][45] && !feed_mem[next_beat - (next_beat > 0)][45]) begin
        if (feed_gap > 0) begin
          feed_gap--;
          offer = feed_gap == 0;
        end
        else begin
          feed_state = xorshift(feed_state);
          feed_gap = feed_state % 4 == 0 ? 0 : 1 + (feed_state >> 8) % 40;
          offer = feed_gap == 0;
        end
      end
      feed_valid <= offer;
      feed_header <= offer && feed_mem[next_beat][45];
      feed_last <= offer && feed_mem[next_beat][46];
      feed_data <= offer ? feed_mem[next_beat][44:0] : '0;
      if (offer) begin
        if (feed_mem[next_beat][46]) begin
          last_cycle.push_back(cycle + 1);
          last_width.push_back(width_of(next_beat));
        end
        next_beat++;
        last_progress = cycle;
      end
    end

    if (core_live && cycle - last_progress > PROGRESS_LIMIT && !failed)
      bench_fail($sformatf("no progress for %0d cycles (beat %0d of %0d, record %0d of %0d)",
                           PROGRESS_LIMIT, next_beat, beat_end, next_record, record_count));
  end

  function automatic int width_of(int beat);
    int candidate;
    candidate = 0;
    while (candidate + 1 < candidate_count && candidate_beat[candidate + 1] <= beat)
      candidate++;
    return candidate_width[candidate];
  endfunction

  // ring with the lane as its only node
  logic [87:0] ring_expect [$];
  bit ring_expect_read [$];
  logic [63:0] ring_read_value;
  int ring_responses;
  int ring_low;
  int ring_high;
  bit ring_live;
  bit ring_hold;
  bit ring_busy;
  logic [7:0] ring_bytes [11];
  int ring_byte_count;

  initial begin
    ring_responses = 0;
    ring_low = 0;
    ring_high = 0;
    ring_live = 1'b0;
    ring_hold = 1'b1;
    ring_busy = 1'b0;
    ring_byte_count = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic logic [87:0] ring_returned(logic [87:0] packet, bit is_read);
    logic [87:0] result;
    result = packet;
    result[82:80] = packet[82:80] - 3'd1;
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
    window_before = ring_low >= 2;
    if (ring_rst_n !== 1'b1) begin
      ring_low++;
      ring_high = 0;
    end
    else begin
      ring_high++;
      ring_low = 0;
    end
    if (ring_high >= 2)
      ring_live = 1'b1;

    if (ring_live && $isunknown(ring_out_valid))
      bench_fail("ring_out_valid unknown after reset");
    if (window_before && ring_out_valid !== 1'b0)
      bench_fail("ring_out_valid high during the lane's ring reset");

    if (ring_rst_n !== 1'b1) begin
      ring_hold = 1'b1;
      ring_expect.delete();
      ring_expect_read.delete();
    end
    else if (ring_hold && ring_high >= 1) begin
      ring_hold = 1'b0;
    end
    if (ring_hold) begin
      ring_byte_count = 0;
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

  task automatic ring_read(logic [15:0] address, output logic [63:0] value);
    int responses_before;
    int waited;
    responses_before = ring_responses;
    ring_send({2'd1, 1'b0, 2'b00, 3'd0, address, 64'd0}, 1'b1);
    waited = 0;
    while (ring_responses == responses_before) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 100)
        bench_fail($sformatf("no response to a ring read of address %h", address));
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

  task automatic check_lanestat(logic expected, string when);
    logic [63:0] value;
    ring_read(16'h0200, value);
    if (value[0] !== expected)
      bench_fail($sformatf("LANESTAT overrun %b %s, expected %b", value[0], when, expected));
  endtask

  task automatic overrun_check();
    // back-to-back rewrites of loaded entries keep the contents and set the overrun bit
    for (int i = 0; i < 4; i++)
      ring_send(tables_mem[40 + i], 1'b0);
    ring_idle();
    check_lanestat(1'b1, "after back-to-back writes to a busy lane");
    ring_send({2'd0, 1'b0, 2'b00, 3'd0, 16'h0200, 64'd0}, 1'b0);
    check_lanestat(1'b0, "after a write to LANESTAT");
  endtask

  task automatic start_up_reset();
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12)
      @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
  endtask

  task automatic start_up();
    start_up_reset();
    for (int i = 0; i < packet_count; i++)
      ring_send(tables_mem[i], 1'b0);
    ring_idle();
    check_lanestat(1'b0, "after the table load");
  endtask

  task automatic stream(int first);
    next_beat = candidate_beat[first];
    beat_end = beat_count;
    next_record = first;
    rec_hold = 1'b0;
  endtask

  task automatic wait_records(int position);
    wait (next_record >= position || failed);
  endtask

  // core reset alone, the feed starting again at the oldest candidate without a record
  task automatic core_reset(int cycles);
    int restart;
    @(negedge clk);
    rst_n = 1'b0;
    rec_hold = 1'b1;
    restart = next_record;
    next_beat = candidate_beat[restart];
    last_cycle.delete();
    last_width.delete();
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    rec_hold = 1'b0;
    $display("core reset of %0d cycles ends at %0t, feed restarts at candidate %0d", cycles, $realtime, restart);
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    $display("ring reset of %0d cycles ends at %0t", cycles, $realtime);
  endtask

  // runs
  task automatic run_stream();
    start_up();
    stream(0);
    // full load: from the first feed beat until the last record has left
    @(posedge clk iff feed_valid === 1'b1);
    $display("FIGURE busy_start_ns %0d", $rtoi($realtime));
    wait_records(3);
    overrun_check();
    wait_records(record_count);
    $display("FIGURE busy_end_ns %0d", $rtoi($realtime));

    // idle with the lane parked and both clocks running
    ring_idle();
    repeat (40)
      @(posedge clk);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    repeat (330)
      @(posedge clk);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
  endtask

  task automatic run_gaps();
    feed_gaps = 1'b1;
    feed_state = 32'h2545f491 ^ seed;
    start_up();
    stream(0);
    wait_records(record_count);
  endtask


  task automatic run_reset();
    start_up();
    stream(0);

    // core reset in mid-candidate, the feed resumes in the first cycle after it
    wait_records(4);
    repeat (37)
      @(posedge clk);
    core_reset(10);
    wait_records(7);

    // ring reset with a table write cut short, after an overrun
    for (int i = 0; i < 4; i++)
      ring_send(tables_mem[60 + i], 1'b0);
    ring_idle();
    check_lanestat(1'b1, "after back-to-back writes to a busy lane");
    fork
      ring_send(tables_mem[64], 1'b0);
      begin
        repeat (4)
          @(posedge ring_clk);
        ring_reset(8);
      end
    join
    check_lanestat(1'b0, "after the ring reset");

    // core reset with a write held in the node
    wait_records(10);
    ring_send(tables_mem[70], 1'b0);
    core_reset(8);
    wait_records(record_count);
    check_lanestat(1'b0, "after a held write and a core reset");
  endtask

  // table load with clk stopped after every even write has crossed: the odd write waits in the node until
  // clk runs again. clk stops one ring cycle after the request of the even write, so after its take and
  // before its acknowledge can fall
  task automatic run_clock_stop();
    start_up_reset();
    for (int i = 0; i < packet_count; i++) begin
      ring_send(tables_mem[i], 1'b0);
      if (i % 2 == 0 && i + 1 < packet_count) begin
        @(posedge ring_clk);
        #(0.5);
        clk_stopped = 1'b1;
        repeat (4)
          @(posedge ring_clk);
        ring_send(tables_mem[i + 1], 1'b0);
        repeat (16)
          @(posedge ring_clk);
        clk_stopped = 1'b0;
        repeat (12)
          @(posedge ring_clk);
        i++;
      end
    end
    ring_idle();
    check_lanestat(1'b0, "after a table load with clk stopped");
    stream(0);
    wait_records(record_count);
  endtask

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
    last_progress = 0;
    $timeformat(-9, 1, " ns", 12);
    #(0.5);
    $display("run %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);
    load_case();
    case (test_name)
      "stream": run_stream();
      "gaps": run_gaps();
      "reset": run_reset();
      "clock_stop": run_clock_stop();
      default: bench_fail({"unknown test ", test_name});
    endcase
    repeat (200)
      @(posedge clk);
    if (ring_expect.size() != 0)
      bench_fail("ring packets outstanding at the end");
    $display("%0d records, latency after feed_last at most %0d cycles, least margin to the bound %0d",
             next_record, worst_latency, worst_margin);
    if (late_records > 0)
      bench_fail($sformatf("%0d records over the latency bound, first: %s", late_records, first_late));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
