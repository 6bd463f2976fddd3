module ring_node (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         lane_idle,
  output logic         write_valid,
  output logic [8:0]   write_address,
  output logic [63:0]  write_data
);

  localparam logic [15:0] LANESTAT = 16'h0200;
  localparam logic [15:0] TABLE_END = 16'h0144;

  // packet decode
  logic [3:0]  position;
  logic        read_taken;
  logic        write_taken;
  logic [15:0] address;
  logic [55:0] data_bytes;
  logic        overrun;
  logic [2:0]  hop;
  logic [7:0]  byte_out;
  logic        write_done;
  logic        table_write;
  logic        held_full;
  logic        request;
  logic        acknowledge_ring;
  logic [8:0]  held_address;
  logic [63:0] held_data;

  assign hop = ring_in_data[2:0];
  assign write_done = ring_in_valid & (position == 4'd10) & write_taken;
  assign table_write = write_done & (address < TABLE_END);

  always_comb begin
    byte_out = ring_in_data;
    if (position == 4'd0) begin
      byte_out[2:0] = hop - 3'd1;
      if ((hop == 3'd0) && (ring_in_data[7:6] == 2'd1)) begin
        byte_out[7:6] = 2'd3;
      end
    end else if (read_taken && (position >= 4'd3) && (position <= 4'd10)) begin
      byte_out = {7'd0, (position == 4'd10) && (address == LANESTAT) && overrun};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      position <= 4'd0;
      read_taken <= 1'b0;
      write_taken <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (~ring_in_valid) begin
        position <= 4'd0;
      end else if (position != 4'd11) begin
        position <= position + 4'd1;
      end
      if (ring_in_valid && (position == 4'd0)) begin
        read_taken <= (hop == 3'd0) && (ring_in_data[7:6] == 2'd1);
        write_taken <= (ring_in_data[7:6] == 2'd0) && ((hop == 3'd0) || ring_in_data[5]);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= byte_out;
  end

  // packet bytes and the held write are clocked only when they take a byte
  logic packet_clk;
  logic held_clk;

  clock_gate u_packet_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (table_write & ~held_full),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (position == 4'd1) begin
      address[15:8] <= ring_in_data;
    end
    if (position == 4'd2) begin
      address[7:0] <= ring_in_data;
    end
    data_bytes <= {data_bytes[47:0], ring_in_data};
  end

  // held write and overrun
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      overrun <= 1'b0;
      held_full <= 1'b0;
      request <= 1'b0;
    end else begin
      if (table_write & held_full) begin
        overrun <= 1'b1;
      end else if (write_done && (address == LANESTAT)) begin
        overrun <= 1'b0;
      end
      if (request & acknowledge_ring) begin
        request <= 1'b0;
        held_full <= 1'b0;
      end else if (held_full & ~request & ~acknowledge_ring) begin
        request <= 1'b1;
      end else if (table_write & ~held_full) begin
        held_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge held_clk) begin
    held_address <= address[8:0];
    held_data <= {data_bytes, ring_in_data};
  end

  // clk side of the crossing
  logic acknowledge;
  logic request_clk;
  logic ring_reset_clk;
  logic pending;
  logic take;
  logic perform;

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  sync_2ff u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_clk)
  );

  assign take = request_clk & ~acknowledge & ~pending;
  assign perform = pending & lane_idle & ~reset;

  // a taken write survives either reset alone and is lost only when both are asserted
  always_ff @(posedge clk) begin
    if (reset & ring_reset_clk) begin
      acknowledge <= 1'b0;
      pending <= 1'b0;
    end else begin
      acknowledge <= take | (acknowledge & request_clk);
      pending <= take | (pending & ~perform);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= perform;
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= held_address;
    write_data <= held_data;
  end

endmodule
