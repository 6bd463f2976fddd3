module top_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       parked,
  output logic       load,
  input  logic       input_idle,
  input  logic       queue_busy,
  input  logic       dispatch_busy,
  input  logic       output_idle
);

  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd3;

  // packet position of the incoming byte
  logic [3:0]  position;
  logic        take_read;
  logic        take_write;
  logic [15:0] address;
  logic        byte0;
  logic        taken;

  assign byte0 = ring_in_valid & (position == 4'd0);
  assign taken = ring_in_data[2:0] == 3'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= 4'd0;
      take_read <= 1'b0;
      take_write <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        position <= 4'd0;
      end else if (position != 4'd11) begin
        position <= position + 4'd1;
      end
      if (byte0) begin
        take_read <= taken & (ring_in_data[7:6] == READ);
        take_write <= taken & (ring_in_data[7:6] == WRITE);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 4'd1) begin
      address[15:8] <= ring_in_data;
    end
    if (ring_in_valid && position == 4'd2) begin
      address[7:0] <= ring_in_data;
    end
  end

  // registers as seen from the ring
  logic       load_ring;
  logic       parked_ring;
  logic       drained_ring_n;
  logic [2:0] read_value;

  always_comb begin
    case (address)
      16'h0000: read_value = {2'd0, load_ring};
      16'h0001: read_value = {~drained_ring_n, load_ring, parked_ring};
      default: read_value = 3'd0;
    endcase
  end

  // pass every byte on, one cycle later
  logic [7:0] passed;

  always_comb begin
    passed = ring_in_data;
    if (position == 4'd0) begin
      passed[2:0] = ring_in_data[2:0] - 3'd1;
      if (taken && ring_in_data[7:6] == READ) begin
        passed[7:6] = RESPONSE;
      end
    end else if (take_read && position >= 4'd3 && position <= 4'd10) begin
      passed = (position == 4'd10) ? {5'd0, read_value} : 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= passed;
  end

  // CONTROL write, held until the core acknowledges it
  logic request;
  logic held_load;
  logic acknowledge;
  logic acknowledge_ring;
  logic commit;

  assign commit = ring_in_valid & (position == 4'd10) & take_write & (address == 16'h0000) &
                  ~request & ~acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (commit) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (commit) begin
      held_load <= ring_in_data[0];
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  logic drained;

  // drained crosses inverted, so that the register's own output enters the synchronizer
  sync_2ff #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (ring_clk),
    .d   ({~drained, load, parked}),
    .q   ({drained_ring_n, load_ring, parked_ring})
  );

  // core side
  logic request_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= input_idle & ~queue_busy & ~dispatch_busy & output_idle;
    end
  end

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b1;
      acknowledge <= 1'b0;
    end else if (request_core && !acknowledge) begin
      load <= held_load;
      acknowledge <= 1'b1;
    end else if (!request_core && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  // a random start or a scan shift leaves every register arbitrary, so the assertions judge only from 16
  // cycles after the last cycle of a reset that follows it
  logic [4:0] since_reset;
  logic       judged;

  initial begin
    since_reset = 5'd0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      since_reset <= 5'd0;
    end else if (!rst_n) begin
      since_reset <= 5'd1;
    end else if ((since_reset != 5'd0) && (since_reset != 5'd16)) begin
      since_reset <= since_reset + 5'd1;
    end
  end

  assign judged = since_reset == 5'd16;

  // the drained register holds the flags of the edge before, and 0 from the first edge of a core reset.
  // disable iff sees since_reset after the edge that sets it, so the antecedent waits one edge more
  assert property (@(posedge clk) disable iff (since_reset == 5'd0)
    $past(since_reset != 5'd0) |->
    (drained == $past(rst_n && input_idle && !queue_busy && !dispatch_busy && output_idle)));

  // the ring side sees drained two ring_clk edges late, and byte 10 of a STATUS read carries it
  assert property (@(posedge ring_clk) disable iff (!judged)
    $past(judged, 2) |-> drained_ring_n == !$past(drained, 2));
  assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1 || !judged)
    (ring_in_valid && (position == 4'd10) && take_read && (address == 16'h0001)) |=>
    (ring_out_data[2] == $past(drained, 3)));

endmodule
