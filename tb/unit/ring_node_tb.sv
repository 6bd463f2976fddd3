module ring_node_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        ring_clk;
  logic        reset;
  logic        ring_reset;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        lane_idle;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  ring_node dut (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .lane_idle      (lane_idle),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // clocks
  real clk_period_ns;
  bit  clk_stopped = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
  end

  initial begin
    clk = 1'b0;
    #(0.1);
    forever begin
      wait (!clk_stopped);
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.3);
    forever begin
      #(2.5);
      ring_clk = 1'b1;
      #(2.5);
      ring_clk = 1'b0;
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

  // table writes expected on the clk side, in order
  logic [72:0] write_expect [$];
  int          writes_seen = 0;

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      if ($isunknown(write_valid))
        bench_fail("write_valid unknown");
      if (write_valid === 1'b1) begin
        if (write_expect.size() == 0)
          bench_fail($sformatf("unexpected table write %h at %h", write_data, write_address));
        else if ({write_address, write_data} !== write_expect[0])
          bench_fail($sformatf("table write %h at %h, expected %h at %h", write_data, write_address,
                               write_expect[0][63:0], write_expect[0][72:64]));
        else
          void'(write_expect.pop_front());
        writes_seen++;
      end
    end
  end

  // read responses on ring_out
  logic [7:0]  ring_bytes [11];
  int          ring_byte_count = 0;
  logic [87:0] response;
  int          responses = 0;

  always @(posedge ring_clk) begin
    if (ring_reset !== 1'b0) begin
      ring_byte_count = 0;
    end
    else if (ring_out_valid === 1'b1) begin
      if (ring_byte_count < 11)
        ring_bytes[ring_byte_count] = ring_out_data;
      ring_byte_count++;
    end
    else if (ring_byte_count > 0) begin
      if (ring_byte_count != 11)
        bench_fail($sformatf("packet of %0d bytes on ring_out", ring_byte_count));
      if (ring_bytes[0][7:6] == 2'd3) begin
        for (int i = 0; i < 11; i++)
          response[87 - 8 * i -: 8] = ring_bytes[i];
        responses++;
      end
      ring_byte_count = 0;
    end
  end

  // packets
  // bytes change on the falling edge, and the task returns at the rising edge after the closing idle byte
  task automatic ring_send(logic [87:0] packet);
    for (int i = 0; i < 11; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[87 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    @(posedge ring_clk);
  endtask

  task automatic table_write(logic [15:0] address, logic [63:0] data, bit performed);
    ring_send({2'd0, 1'b0, 2'b00, 3'd0, address, data});
    if (performed)
      write_expect.push_back({address[8:0], data});
  endtask

  task automatic check_overrun(logic expected);
    int count;
    count = responses;
    ring_send({2'd1, 1'b0, 2'b00, 3'd0, 16'h0200, 64'd0});
    repeat (20) begin
      if (responses != count)
        break;
      @(posedge ring_clk);
    end
    if (responses == count)
      bench_fail("no response to the LANESTAT read");
    if (response[87:64] !== {2'd3, 3'b000, 3'd7, 16'h0200} || response[63:0] !== {63'd0, expected})
      bench_fail($sformatf("LANESTAT read returned %h, expected overrun %b", response, expected));
  endtask

  // every expected write performed, with clk running
  task automatic drain();
    repeat (40)
      @(posedge ring_clk);
    if (write_expect.size() != 0)
      bench_fail($sformatf("%0d table writes not performed, next %h at %h", write_expect.size(),
                           write_expect[0][63:0], write_expect[0][72:64]));
  endtask

  // clk stops one ring cycle after the request of the write just sent, so after its take and before its
  // acknowledge can fall
  task automatic stop_after_take();
    @(posedge ring_clk);
    #(0.5);
    clk_stopped = 1'b1;
  endtask

  // the state that the top's bench cannot reach: a new write held while the last acknowledge is still high
  task automatic held_behind_acknowledge();
    #(0.1);
    if (!(dut.held_full === 1'b1 && dut.acknowledge_ring === 1'b1))
      bench_fail("the new write is not held behind a high acknowledge");
  endtask

  task automatic resets(int cycles);
    reset = 1'b1;
    ring_reset = 1'b1;
    repeat (cycles)
      @(negedge ring_clk);
    reset = 1'b0;
    ring_reset = 1'b0;
    repeat (2)
      @(posedge ring_clk);
  endtask

  initial begin
    reset = 1'b1;
    ring_reset = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    lane_idle = 1'b1;
    $timeformat(-9, 1, " ns", 12);
    resets(8);

    // writes back to back with clk running
    step = "running";
    table_write(16'h0000, 64'h0011_2233_4455_6677, 1'b1);
    table_write(16'h00ff, 64'h8899_aabb_ccdd_eeff, 1'b1);
    table_write(16'h0143, 64'h0000_0000_0000_1234, 1'b1);
    table_write(16'h0144, 64'h0000_0000_0000_5678, 1'b0);
    drain();
    check_overrun(1'b0);

    // clk stopped after the take: the next write waits in the node and both complete once clk runs
    step = "stopped_after_take";
    table_write(16'h0012, 64'h0102_0304_0506_0708, 1'b1);
    stop_after_take();
    repeat (4)
      @(posedge ring_clk);
    table_write(16'h0013, 64'h1112_1314_1516_1718, 1'b1);
    held_behind_acknowledge();
    repeat (16)
      @(posedge ring_clk);
    if (writes_seen != 4)
      bench_fail("a table write was performed with clk stopped");
    clk_stopped = 1'b0;
    drain();
    check_overrun(1'b0);

    // clk stopped before the take: the second write is dropped and sets overrun
    step = "stopped_before_take";
    clk_stopped = 1'b1;
    table_write(16'h0120, 64'h0000_0000_0000_0aaa, 1'b1);
    table_write(16'h0121, 64'h0000_0000_0000_0bbb, 1'b0);
    repeat (8)
      @(posedge ring_clk);
    clk_stopped = 1'b0;
    drain();
    check_overrun(1'b1);
    table_write(16'h0200, 64'd0, 1'b0);
    check_overrun(1'b0);

    // ring reset with clk stopped after the take: the taken write completes, and a write after the
    // release waits behind the acknowledge
    step = "ring_reset_stopped";
    table_write(16'h0030, 64'h2122_2324_2526_2728, 1'b1);
    stop_after_take();
    ring_reset = 1'b1;
    repeat (8)
      @(negedge ring_clk);
    ring_reset = 1'b0;
    repeat (2)
      @(posedge ring_clk);
    table_write(16'h0031, 64'h3132_3334_3536_3738, 1'b1);
    held_behind_acknowledge();
    repeat (16)
      @(posedge ring_clk);
    clk_stopped = 1'b0;
    drain();
    check_overrun(1'b0);

    // a busy lane holds the taken write, and clk may stop and start meanwhile
    step = "busy";
    lane_idle = 1'b0;
    table_write(16'h0040, 64'h4142_4344_4546_4748, 1'b1);
    stop_after_take();
    repeat (4)
      @(posedge ring_clk);
    table_write(16'h0041, 64'h5152_5354_5556_5758, 1'b1);
    held_behind_acknowledge();
    repeat (8)
      @(posedge ring_clk);
    clk_stopped = 1'b0;
    repeat (40)
      @(posedge ring_clk);
    if (writes_seen != 8)
      bench_fail("a table write was performed while the lane was busy");
    lane_idle = 1'b1;
    drain();
    check_overrun(1'b0);

    step = "end";
    if (writes_seen != 10)
      bench_fail($sformatf("%0d table writes performed, expected 10", writes_seen));
    $display("%0d table writes performed", writes_seen);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(20000.0);
    bench_fail("watchdog");
  end

endmodule
