--- a/tb/orford_rdo_tb.sv
+++ b/tb/orford_rdo_tb.sv
@@ -741,6 +741,224 @@
     return packet;
   endfunction
 
+  // STATUS.drained: D for every clk edge, as the ports give it, and the values that each STATUS read
+  // of the top's node may return
+  localparam int EDGES_KEPT = 1024;
+
+  realtime edge_time [EDGES_KEPT];
+  int edge_drained [EDGES_KEPT];
+  int edges;
+  int open_blocks;
+  bit drained_known;
+  int accept_edge;
+  int descriptor_edge;
+  int winner_edge;
+  int reset_edge;
+  int release_edge;
+  logic last_rst_n;
+
+  initial begin
+    edges = 0;
+    open_blocks = 0;
+    drained_known = 1'b0;
+    accept_edge = -1;
+    descriptor_edge = -1;
+    winner_edge = -1;
+    reset_edge = -1;
+    release_edge = -1;
+    last_rst_n = 1'bx;
+  end
+
+  always @(posedge clk) begin
+    bit accepted;
+    bit taken;
+    int value;
+
+    accepted = in_valid === 1'b1 && in_ready === 1'b1;
+    taken = out_valid === 1'b1 && out_ready === 1'b1;
+    value = -1;
+    if (rst_n === 1'b0 && last_rst_n !== 1'b0)
+      reset_edge = edges;
+    if (rst_n === 1'b1 && last_rst_n === 1'b0)
+      release_edge = edges;
+    last_rst_n = rst_n;
+
+    // scan shifting or an unknown rst_n leaves D unknown until rst_n is sampled low
+    if (scan_en !== 1'b0 || $isunknown(rst_n)) begin
+      drained_known = 1'b0;
+    end
+    else if (rst_n == 1'b0) begin
+      drained_known = 1'b1;
+      open_blocks = 0;
+      value = 0;
+    end
+    else if (drained_known) begin
+      if ($isunknown({in_valid, in_ready, out_valid, out_ready}) || (accepted && $isunknown(in_data[63:61]))
+          || (taken && $isunknown(out_data[63])))
+        drained_known = 1'b0;
+      if (accepted) begin
+        accept_edge = edges;
+        if (in_data[63:61] == 3'd4) begin
+          open_blocks++;
+          descriptor_edge = edges;
+        end
+      end
+      if (taken && out_data[63] == 1'b1) begin
+        winner_edge = edges;
+        // a winner with no block in the core leaves D undefined until the next core reset
+        if (open_blocks == 0)
+          drained_known = 1'b0;
+        else
+          open_blocks--;
+      end
+      if (drained_known)
+        value = (!accepted && open_blocks == 0) ? 1 : 0;
+    end
+    edge_time[edges % EDGES_KEPT] = $realtime;
+    edge_drained[edges % EDGES_KEPT] = value;
+    edges++;
+  end
+
+  function automatic realtime time_of_edge(int edge_index);
+    return edge_time[edge_index % EDGES_KEPT];
+  endfunction
+
+  // bit v of the result is set when the read may return v; 0 when D is unknown at the edges it depends on
+  function automatic int drained_allowed(realtime sample, output int sampled);
+    int last;
+    int allowed;
+    sampled = -1;
+    last = edges - 1;
+    while (last >= 0 && last > edges - EDGES_KEPT && edge_time[last % EDGES_KEPT] > sample)
+      last--;
+    if (last < 3 || last - 3 <= edges - EDGES_KEPT)
+      return 0;
+    for (int k = last - 3; k <= last; k++)
+      if (edge_drained[k % EDGES_KEPT] < 0)
+        return 0;
+    sampled = last - 2;
+    allowed = 1 << edge_drained[sampled % EDGES_KEPT];
+    if (edge_time[last % EDGES_KEPT] == sample)
+      allowed |= 1 << edge_drained[(last - 3) % EDGES_KEPT];
+    return allowed;
+  endfunction
+
+  function automatic string allowed_values(int allowed);
+    case (allowed)
+      1: return "0";
+      2: return "1";
+      3: return "0 or 1";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // reads taken by the top's node, and their responses after the last node
+  realtime ring_edge_time [3];
+  int ring_high_edges;
+  int status_position;
+  bit status_packet;
+  bit status_lost;
+  int status_allowed [$];
+  int status_sampled [$];
+  int response_position;
+  logic [7:0] response [11];
+  int drained_reads;
+  int drained_checked;
+  int drained_last_allowed;
+  int drained_last_sampled;
+  logic drained_last_value;
+  bit drained_logging;
+  int drained_log_allowed [$];
+  int drained_log_sampled [$];
+
+  initial begin
+    for (int i = 0; i < 3; i++)
+      ring_edge_time[i] = 0.0;
+    ring_high_edges = 0;
+    status_position = 0;
+    status_packet = 1'b0;
+    status_lost = 1'b0;
+    response_position = 0;
+    drained_reads = 0;
+    drained_checked = 0;
+    drained_last_allowed = 0;
+    drained_last_sampled = -1;
+    drained_last_value = 1'bx;
+    drained_logging = 1'b0;
+  end
+
+  always @(posedge ring_clk) begin
+    int allowed;
+    int sampled;
+
+    ring_edge_time[2] = ring_edge_time[1];
+    ring_edge_time[1] = ring_edge_time[0];
+    ring_edge_time[0] = $realtime;
+
+    // the node drops bytes up to the second edge with ring_rst_n high, and every packet cut by the reset
+    if (ring_rst_n !== 1'b1) begin
+      ring_high_edges = 0;
+      status_position = 0;
+      response_position = 0;
+      status_allowed.delete();
+      status_sampled.delete();
+    end
+    else begin
+      ring_high_edges++;
+
+      if (ring_in_valid === 1'b1) begin
+        case (status_position)
+          0: begin
+            status_packet = ring_in_data[7:6] === 2'd1 && ring_in_data[2:0] === 3'd0;
+            status_lost = 1'b0;
+          end
+          1: status_packet &= ring_in_data === 8'h00;
+          2: status_packet &= ring_in_data === 8'h01;
+          default: ;
+        endcase
+        if (ring_high_edges < 3)
+          status_lost = 1'b1;
+        if (status_position == 10 && status_packet && !status_lost) begin
+          allowed = drained_allowed(ring_edge_time[2], sampled);
+          status_allowed.push_back(allowed);
+          status_sampled.push_back(sampled);
+        end
+        status_position++;
+      end
+      else begin
+        status_position = 0;
+      end
+
+      if (ring_out_valid === 1'b1) begin
+        if (response_position < 11)
+          response[response_position] = ring_out_data;
+        response_position++;
+      end
+      else begin
+        if (response_position == 11 && response[0] === 8'hc3 && response[1] === 8'h00 && response[2] === 8'h01
+            && status_allowed.size() != 0) begin
+          allowed = status_allowed.pop_front();
+          sampled = status_sampled.pop_front();
+          drained_reads++;
+          drained_last_allowed = allowed;
+          drained_last_sampled = sampled;
+          drained_last_value = response[10][2];
+          if (drained_logging) begin
+            drained_log_allowed.push_back(allowed);
+            drained_log_sampled.push_back(sampled);
+          end
+          if (allowed != 0) begin
+            drained_checked++;
+            if ($isunknown(response[10][2]) || !allowed[response[10][2]])
+              bench_fail($sformatf("STATUS.drained read %b, expected %s from D at the clk edge of %0t", response[10][2],
+                                   allowed_values(allowed), time_of_edge(sampled)));
+          end
+        end
+        response_position = 0;
+      end
+    end
+  end
+
   // both resets, tables loaded as firmware does, load cleared
   task automatic start_up();
     logic [63:0] value;
@@ -1156,6 +1374,458 @@
     wait (next_record >= block_record[2] || failed);
   endtask
 
+  // STATUS.drained run
+
+  // STATUS read whose bit 2 must read as expected, both by the rule and in the response
+  task automatic expect_drained(int expected, string what, output logic [63:0] value);
+    int reads_before;
+    reads_before = drained_reads;
+    ring_read(0, 16'h0001, value);
+    for (int i = 0; i < 4 && drained_reads == reads_before; i++)
+      @(posedge ring_clk);
+    if (drained_reads == reads_before)
+      bench_fail({what, ": STATUS read not seen by the drained monitor"});
+    if (drained_last_allowed != 1 << expected)
+      bench_fail($sformatf("%s: the rule gives %s, the run expects %0d", what, allowed_values(drained_last_allowed), expected));
+    if (value[2] !== 1'(expected))
+      bench_fail($sformatf("%s: STATUS.drained %b, expected %0d", what, value[2], expected));
+    $display("drained %0d: %s", expected, what);
+  endtask
+
+  task automatic check_drained(int expected, string what);
+    logic [63:0] value;
+    expect_drained(expected, what, value);
+  endtask
+
+  function automatic longint picoseconds(realtime value);
+    return longint'(value * 1000.0 + 0.5);
+  endfunction
+
+  // the ring edge at which a read starts, so that it samples the clk edge offset from an event that the
+  // bench then makes; byte 10 reaches the node 11 ring cycles after the start. Edge times are compared
+  // within half a period, because the simulators round the clock phases differently
+  longint plan_start;
+  longint plan_event;
+  longint plan_sampled;
+  longint plan_clk;
+  longint plan_ring;
+  longint read_after;
+
+  task automatic plan_read(int offset, int lead);
+    longint now;
+    longint clk_last;
+    longint start;
+    longint sample;
+    longint last;
+    longint phase;
+
+    now = picoseconds($realtime);
+    clk_last = picoseconds(time_of_edge(edges - 1));
+    plan_clk = clk_last - picoseconds(time_of_edge(edges - 2));
+    plan_ring = picoseconds(ring_edge_time[0]) - picoseconds(ring_edge_time[1]);
+    start = picoseconds(ring_edge_time[0]);
+    forever begin
+      start += plan_ring;
+      sample = start + 9 * plan_ring;
+      phase = (sample - clk_last) % plan_clk;
+      last = sample - phase;
+      plan_sampled = last - 2 * plan_clk;
+      plan_event = plan_sampled - offset * plan_clk;
+      if (phase > 20 && phase < plan_clk - 20 && plan_event - lead * plan_clk > now)
+        break;
+    end
+    plan_start = start;
+  endtask
+
+  function automatic bit near(realtime happened, longint planned);
+    longint difference;
+    difference = picoseconds(happened) - planned;
+    return difference < plan_clk / 2 && difference > -plan_clk / 2;
+  endfunction
+
+  localparam int EVENT_RESERVED = 0;
+  localparam int EVENT_DESCRIPTOR = 1;
+  localparam int EVENT_BLOCK = 2;
+  localparam int EVENT_WINNER = 3;
+  localparam int EVENT_RESET = 4;
+  localparam int EVENT_RELEASE = 5;
+
+  // west and east events act through the drivers, one cycle after they are set; rst_n acts at once
+  task automatic make_event(int kind, int block);
+    longint setup;
+    setup = plan_event - (kind >= EVENT_RESET ? 1 : 2) * plan_clk;
+    while (picoseconds($realtime) < setup - plan_clk / 2)
+      @(posedge clk);
+    @(negedge clk);
+    case (kind)
+      EVENT_RESERVED: begin
+        in_mem[beat_count] = {3'd6, 61'h5a5a};
+        next_beat = beat_count;
+        beat_end = beat_count + 1;
+      end
+      EVENT_DESCRIPTOR: begin
+        stream(block, block);
+        beat_end = block_beat[block] + 1;
+      end
+      EVENT_BLOCK: stream(block, block);
+      EVENT_WINNER: east_held = 1'b0;
+      EVENT_RESET: rst_n = 1'b0;
+      default: rst_n = 1'b1;
+    endcase
+  endtask
+
+  function automatic int event_edge(int kind);
+    case (kind)
+      EVENT_RESERVED: return accept_edge;
+      EVENT_DESCRIPTOR: return descriptor_edge;
+      EVENT_BLOCK: return descriptor_edge;
+      EVENT_WINNER: return winner_edge;
+      EVENT_RESET: return reset_edge;
+      default: return release_edge;
+    endcase
+  endfunction
+
+  task automatic send_status_read();
+    ring_send(ring_packet(1, 1'b0, 0, 16'h0001, 64'd0), 1'b1);
+  endtask
+
+  task automatic wait_ring_edge(longint at);
+    while (picoseconds($realtime) < at - plan_ring / 2)
+      @(posedge ring_clk);
+  endtask
+
+  // one read that samples the clk edge offset from an event
+  task automatic aligned_read(int offset, int kind, int block, int expected, string what);
+    int reads_before;
+
+    ring_idle();
+    plan_read(offset, 3);
+    reads_before = drained_reads;
+    fork
+      begin
+        wait_ring_edge(plan_start);
+        send_status_read();
+      end
+      make_event(kind, block);
+    join
+    ring_idle();
+    for (int i = 0; i < 4 && drained_reads == reads_before; i++)
+      @(posedge ring_clk);
+    if (drained_reads == reads_before)
+      bench_fail({what, ": STATUS read not seen by the drained monitor"});
+    if (event_edge(kind) < 0 || !near(time_of_edge(event_edge(kind)), plan_event))
+      bench_fail($sformatf("%s: the event came at %0t, not at the planned edge", what, time_of_edge(event_edge(kind))));
+    if (drained_last_sampled < 0 || !near(time_of_edge(drained_last_sampled), plan_sampled))
+      bench_fail($sformatf("%s: the read sampled the edge at %0t, not the planned one", what, time_of_edge(drained_last_sampled)));
+    if (drained_last_allowed != 1 << expected)
+      bench_fail($sformatf("%s: the rule gives %s, the run expects %0d", what, allowed_values(drained_last_allowed), expected));
+    if (drained_last_value !== 1'(expected))
+      bench_fail($sformatf("%s: STATUS.drained %b, expected %0d", what, drained_last_value, expected));
+    read_after = plan_start + 11 * plan_ring - plan_event;
+    $display("drained %0d: %s (byte 10 %0d ps after the event edge)", expected, what, read_after);
+  endtask
+
+  // candidate records taken one at a time, until the winner waits alone at the east port
+  task automatic hold_winner(int block);
+    while (next_record < block_record[block + 1] - 1) begin
+      @(negedge clk);
+      if (out_valid === 1'b1) begin
+        east_held = 1'b0;
+        @(negedge clk);
+        east_held = 1'b1;
+      end
+    end
+    while (out_valid !== 1'b1)
+      @(posedge clk);
+    repeat (4)
+      @(posedge clk);
+  endtask
+
+  // until no beat is taken for 1000 cycles
+  task automatic wait_west_stopped();
+    int beats;
+    do begin
+      beats = west_beats;
+      repeat (1000)
+        @(posedge clk);
+    end while (beats != west_beats);
+  endtask
+
+  // every clk edge of a block, from two before its descriptor to three after its winner, sampled by a read
+  // that targets it, with back-to-back reads after it
+  localparam int SWEEP_AFTER = 100000;
+  localparam int SWEEP_REPLAYS = 300;
+
+  task automatic sweep_block(int block);
+    bit covered [int];
+    int shortest;
+    int latest;
+    int target;
+    int offset;
+    int replays;
+    int reads;
+    int length;
+    int sampled;
+
+    shortest = -1;
+    latest = -1;
+    replays = 0;
+    forever begin
+      target = SWEEP_AFTER;
+      if (shortest < 0) begin
+        target = -2;
+      end
+      else begin
+        for (int k = -2; k <= shortest + 3 && target == SWEEP_AFTER; k++)
+          if (!covered.exists(k <= shortest ? k : SWEEP_AFTER + k - shortest))
+            target = k;
+      end
+      if (target == SWEEP_AFTER)
+        break;
+      if (replays == SWEEP_REPLAYS)
+        bench_fail($sformatf("block %0d: clk edge %0d after its descriptor still not sampled after %0d replays",
+                             block, target, replays));
+      replays++;
+      offset = target <= shortest ? target : latest + target - shortest;
+
+      ring_idle();
+      plan_read(offset, 3);
+      drained_log_allowed.delete();
+      drained_log_sampled.delete();
+      drained_logging = 1'b1;
+      reads = 0;
+      fork
+        begin
+          realtime started;
+          wait_ring_edge(plan_start);
+          forever begin
+            started = $realtime;
+            send_status_read();
+            reads++;
+            if ((next_record >= block_record[block + 1] && winner_edge > descriptor_edge
+                 && time_of_edge(winner_edge) < started) || reads >= 40)
+              break;
+          end
+        end
+        make_event(EVENT_BLOCK, block);
+      join
+      if (next_record < block_record[block + 1])
+        bench_fail($sformatf("block %0d not out after %0d STATUS reads", block, reads));
+      ring_idle();
+      repeat (4)
+        @(posedge ring_clk);
+      drained_logging = 1'b0;
+      if (!near(time_of_edge(descriptor_edge), plan_event))
+        bench_fail($sformatf("block %0d: descriptor taken at %0t, not at the planned edge", block, time_of_edge(descriptor_edge)));
+      if (drained_log_allowed.size() != reads)
+        bench_fail($sformatf("block %0d: %0d STATUS reads sent, %0d seen", block, reads, drained_log_allowed.size()));
+
+      length = winner_edge - descriptor_edge;
+      latest = length;
+      if (shortest < 0 || length < shortest)
+        shortest = length;
+      while (drained_log_allowed.size() != 0) begin
+        int allowed;
+        allowed = drained_log_allowed.pop_front();
+        sampled = drained_log_sampled.pop_front() - descriptor_edge;
+        if (allowed == 1 || allowed == 2)
+          covered[sampled <= length ? sampled : SWEEP_AFTER + sampled - length] = 1'b1;
+      end
+    end
+    $display("block %0d: %0d to %0d clk edges from descriptor to winner, every edge sampled in %0d replays",
+             block, shortest, latest, replays);
+  endtask
+
+  // a reserved beat alone
+  task automatic drained_reserved();
+    aligned_read(-1, EVENT_RESERVED, 0, 1, "edge before a lone reserved beat");
+    aligned_read(0, EVENT_RESERVED, 0, 0, "edge that takes a lone reserved beat");
+    aligned_read(1, EVENT_RESERVED, 0, 1, "edge after a lone reserved beat");
+  endtask
+
+  // offsets -1 and 2 put byte 10 less than one clk period before the lower bound and after the upper one
+  task automatic check_lag_bound(int offset, string what);
+    longint lower;
+    longint upper;
+    lower = 2 * plan_clk + 2 * plan_ring;
+    upper = 4 * plan_clk + 2 * plan_ring;
+    if (offset == -1 && (read_after >= lower || read_after < lower - plan_clk))
+      bench_fail($sformatf("%s: byte 10 at %0d ps, not just before %0d ps", what, read_after, lower));
+    if (offset == 2 && (read_after < upper || read_after >= upper + plan_clk))
+      bench_fail($sformatf("%s: byte 10 at %0d ps, not just after %0d ps", what, read_after, upper));
+    if (offset == -1 || offset == 2)
+      $display("drained read bounds %0d and %0d ps", lower, upper);
+  endtask
+
+  // the crossing's lag around a descriptor taken and a winner taken, with the records held at the east port
+  task automatic drained_lag();
+    string what;
+
+    ready_pattern = READY_HELD;
+    for (int offset = -1; offset <= 2; offset++) begin
+      east_held = 1'b1;
+      what = $sformatf("edge %0d from a descriptor taken", offset);
+      aligned_read(offset, EVENT_BLOCK, 0, offset < 0, what);
+      check_lag_bound(offset, what);
+      hold_winner(0);
+      if (offset == -1)
+        check_drained(0, "winner alone at the east port, out_valid high");
+      what = $sformatf("edge %0d from the winner taken", offset);
+      aligned_read(offset, EVENT_WINNER, 0, offset >= 0, what);
+      check_lag_bound(offset, what);
+    end
+    ready_pattern = READY_ALWAYS;
+  endtask
+
+  // a block held back by the west sender: a lone descriptor at each edge of its way into dispatch, then
+  // descriptor, candidate words and half of the samples for longer
+  task automatic drained_west_held(int block);
+    int count;
+
+    for (int offset = 0; offset <= 5; offset++) begin
+      aligned_read(offset, EVENT_DESCRIPTOR, 0, 0, $sformatf("edge %0d from a lone descriptor", offset));
+      beat_end = block_beat[1];
+      wait_records(block_record[1]);
+    end
+
+    count = int'(in_mem[block_beat[block]][17:12]);
+    next_record = block_record[block];
+    east_hold = 1'b0;
+    next_beat = block_beat[block];
+    beat_end = block_beat[block] + 1;
+    wait_west_stopped();
+    check_drained(0, "descriptor alone in the core");
+    beat_end = block_beat[block] + 1 + count;
+    wait_west_stopped();
+    check_drained(0, "descriptor and candidate words");
+    beat_end = (block_beat[block] + 1 + count + block_beat[block + 1]) / 2;
+    wait_west_stopped();
+    check_drained(0, "half of the samples");
+    beat_end = block_beat[block + 1];
+    wait_records(block_record[block + 1]);
+    check_drained(1, "block sent in parts, every record out");
+  endtask
+
+  // records held by out_ready low: one block's in the FIFO, then a full FIFO with the field store and
+  // input behind it
+  task automatic drained_fifo_full();
+    ready_pattern = READY_HELD;
+    east_held = 1'b1;
+    stream(0, 0);
+    wait_west_stopped();
+    check_drained(0, "one block's records in the FIFO, out_ready held low");
+    east_held = 1'b0;
+    wait_records(block_record[1]);
+    east_held = 1'b1;
+    stream(0, 6);
+    wait_west_stopped();
+    $display("east port held: %0d of %0d beats taken, in_valid %b in_ready %b", next_beat - block_beat[0],
+             block_beat[7] - block_beat[0], in_valid, in_ready);
+    check_drained(0, "record FIFO full, out_ready held low");
+    east_held = 1'b0;
+    wait_records(block_record[7]);
+    check_drained(1, "record FIFO emptied");
+    ready_pattern = READY_ALWAYS;
+  endtask
+
+  // park and table load, with blocks waiting behind the boundary and then with an empty core
+  task automatic drained_park();
+    logic [63:0] value;
+    stream(0, 2);
+    wait_records(block_record[0] + 2);
+    ring_write(0, 16'h0000, 64'd1);
+    poll_status(0, 1'b1, "parked with blocks waiting");
+    expect_drained(0, "parked with blocks waiting", value);
+    if (value[1:0] !== 2'b11)
+      bench_fail($sformatf("STATUS %b while parked, expected 11", value[1:0]));
+    for (int lane = 0; lane < 4; lane++)
+      ring_send(table_rewrite(40 + lane, lane), 1'b0);
+    ring_idle();
+    for (int lane = 0; lane < 4; lane++)
+      check_lanestat(lane, 1'b0, "after the table writes");
+    clear_load();
+    wait_records(block_record[3]);
+    check_drained(1, "blocks out after the park");
+
+    ring_write(0, 16'h0000, 64'd1);
+    poll_status(0, 1'b1, "parked with an empty core");
+    expect_drained(1, "parked with an empty core", value);
+    if (value[1:0] !== 2'b11)
+      bench_fail($sformatf("STATUS %b while parked, expected 11", value[1:0]));
+    clear_load();
+    expect_drained(1, "load cleared", value);
+    if (value[1:0] !== 2'b00)
+      bench_fail($sformatf("STATUS %b after load was cleared, expected 00", value[1:0]));
+  endtask
+
+  // core reset alone: its first edges and its release from an idle core, then in mid-traffic, where the
+  // blocks it drops are not waited for
+  task automatic drained_core_reset();
+    int restart;
+    for (int offset = -1; offset <= 1; offset++) begin
+      aligned_read(offset, EVENT_RESET, 0, offset < 0, $sformatf("edge %0d from rst_n low", offset));
+      aligned_read(offset, EVENT_RELEASE, 0, offset >= 0, $sformatf("edge %0d from rst_n high", offset));
+      clear_load();
+    end
+
+    stream(0, 2);
+    wait_records(block_record[1] + 3);
+    @(negedge clk);
+    restart = record_block[next_record];
+    rst_n = 1'b0;
+    west_hold = 1'b1;
+    east_hold = 1'b1;
+    next_beat = block_beat[restart];
+    beat_end = next_beat;
+    next_record = block_record[restart];
+    check_drained(0, "in a core reset in mid-traffic");
+    @(negedge clk);
+    rst_n = 1'b1;
+    check_drained(1, "after a core reset that dropped blocks");
+    clear_load();
+    beat_end = block_beat[3];
+    wait_records(block_record[3]);
+    check_drained(1, "blocks sent again after the core reset");
+  endtask
+
+  // ring reset alone, with records held in the core and with the core empty, and a read cut by it
+  task automatic drained_ring_reset();
+    ready_pattern = READY_HELD;
+    east_held = 1'b1;
+    stream(0, 0);
+    wait_west_stopped();
+    ring_reset(8);
+    check_drained(0, "first read after a ring reset, records held");
+    east_held = 1'b0;
+    wait_records(block_record[1]);
+    ready_pattern = READY_ALWAYS;
+    ring_reset(8);
+    check_drained(1, "first read after a ring reset, core empty");
+    fork
+      send_status_read();
+      begin
+        repeat (5)
+          @(posedge ring_clk);
+        ring_reset(8);
+      end
+    join
+    check_drained(1, "after a read cut by a ring reset");
+  endtask
+
+  task automatic run_drained();
+    load_case("backpressure", 1'b0);
+    start_up();
+    check_drained(1, "idle after the table load");
+    drained_reserved();
+    sweep_block(0);
+    drained_lag();
+    drained_west_held(1);
+    drained_fifo_full();
+    drained_park();
+    drained_core_reset();
+    drained_ring_reset();
+  endtask
+
   // watchdog and sequence
   initial begin
     #(4000000.0);
@@ -1186,6 +1856,7 @@
       "load_stall": run_load_stall();
       "overrun": run_overrun();
       "shift": run_shift();
+      "drained": run_drained();
       default: bench_fail({"unknown test ", test_name});
     endcase
     repeat (20)
@@ -1194,6 +1865,7 @@
       bench_fail("ring packets outstanding at the end");
     if (!failed) begin
       $display("%0d records and %0d beats in %0d cycles", east_records, west_beats, cycle);
+      $display("%0d STATUS.drained reads checked", drained_checked);
       $display("BENCH PASS");
     end
     $finish;
