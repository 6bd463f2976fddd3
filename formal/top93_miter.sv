module top93_miter #(
  parameter int COEFFS_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            resid_valid,
  input  logic                            resid_last,
  input  logic [11*COEFFS_PER_CYCLE-1:0]  resid,
  input  logic [1:0]                      cand_id,
  input  logic [1:0]                      width_code
);

  localparam int STEP = COEFFS_PER_CYCLE;
  localparam int PERIOD = 16 / COEFFS_PER_CYCLE;

  logic        row_valid[2];
  logic [1:0]  row_index[2];
  logic [43:0] row_data[2];
  logic        row_cand_end[2];
  logic [1:0]  row_cand_id[2];

  resid_buf #(.COEFFS_PER_CYCLE(COEFFS_PER_CYCLE)) u_original (
    .clk, .reset, .resid_valid, .resid_last, .resid, .cand_id, .width_code,
    .row_valid (row_valid[0]), .row_index (row_index[0]), .row_data (row_data[0]),
    .row_cand_end (row_cand_end[0]), .row_cand_id (row_cand_id[0])
  );

  resid_buf_mutant #(.COEFFS_PER_CYCLE(COEFFS_PER_CYCLE)) u_mutant (
    .clk, .reset, .resid_valid, .resid_last, .resid, .cand_id, .width_code,
    .row_valid (row_valid[1]), .row_index (row_index[1]), .row_data (row_data[1]),
    .row_cand_end (row_cand_end[1]), .row_cand_id (row_cand_id[1])
  );

  // both copies start in the same arbitrary state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_original.column == u_mutant.column && u_original.row == u_mutant.row
              && u_original.write_strip == u_mutant.write_strip
              && u_original.last_row_started == u_mutant.last_row_started
              && u_original.assembly == u_mutant.assembly && u_original.meta_id == u_mutant.meta_id
              && u_original.meta_width == u_mutant.meta_width && u_original.meta_last == u_mutant.meta_last
              && u_original.active == u_mutant.active && u_original.phase == u_mutant.phase
              && u_original.tile == u_mutant.tile && u_original.read_strip == u_mutant.read_strip
              && u_original.read_valid_d == u_mutant.read_valid_d && u_original.read_row_d == u_mutant.read_row_d
              && u_original.read_buffer_d == u_mutant.read_buffer_d
              && u_original.read_cand_end_d == u_mutant.read_cand_end_d
              && u_original.read_cand_id_d == u_mutant.read_cand_id_d
              && row_valid[0] == row_valid[1] && row_index[0] == row_index[1] && row_data[0] == row_data[1]
              && row_cand_end[0] == row_cand_end[1] && row_cand_id[0] == row_cand_id[1]);
    end
  end

  // reset rule: a reset comes first
  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen <= 1'b1;
    end
  end

  always_comb begin
    if (!seen) begin
      assume (reset);
    end
  end

  // feed rule: a candidate's beats come on consecutive cycles and it ends on a strip boundary, so no
  // strip has a gap, and a strip keeps the width code of its candidate, which is 8, 16 or 32 wide
  logic       within_strip;
  logic [1:0] width_before;

  assign within_strip = (u_original.column != 5'd0) || (u_original.row != 2'd0);

  always_ff @(posedge clk) begin
    width_before <= width_code;
  end

  always_comb begin
    if (seen) begin
      if (within_strip || resid_valid) begin
        assume (width_code != 2'd3);
      end
      if (within_strip) begin
        assume (width_code == width_before);
      end
`ifndef ALLOW_GAP
      if (within_strip && !reset) begin
        assume (resid_valid);
      end
`endif
    end
  end

  // outputs, and the buffers' ports: the buffers hold the same words in both copies while their
  // ports agree, so a stub without contents stands in for them
  always_comb begin
    if (seen) begin
      assert (row_valid[0] == row_valid[1]);
      if (row_valid[0]) begin
        assert (row_index[0] == row_index[1] && row_data[0] == row_data[1]
                && row_cand_end[0] == row_cand_end[1] && row_cand_id[0] == row_cand_id[1]);
      end
      assert (u_original.read_enable == u_mutant.read_enable && u_original.read_address == u_mutant.read_address
              && u_original.read_strip[0] == u_mutant.read_strip[0]);
      assert (u_original.write_enable == u_mutant.write_enable && u_original.write_address == u_mutant.write_address
              && u_original.write_strip[0] == u_mutant.write_strip[0]);
      if (u_original.write_enable) begin
        assert (u_original.write_word == u_mutant.write_word);
      end
    end
  end

`ifndef ALLOW_GAP
  // invariants for the induction
  logic [3:0] distance;
  logic [5:0] width;
  int         backlog;
  int         last_row_backlog;

  assign distance = u_original.write_strip - u_original.read_strip;
  assign width = 6'(8 << width_code);
  // first beats of row 3, at which the tile sequencer may start the strip
  assign last_row_backlog = (3 * int'(width) + 4) / STEP;

  // backlog: beats written and not yet read, counted in cycles of the tile sequencer, which reads a
  // strip in as many cycles as it took to write
  always_comb begin
    backlog = int'(u_original.row) * (int'(width) / STEP) + int'(u_original.column) / STEP
              - int'(u_original.tile) * PERIOD - int'(u_original.phase);
    for (int j = 0; j < 8; j++) begin
      if (j < int'(distance)) begin
        backlog = backlog + (32 << u_original.meta_width[3'(u_original.read_strip) + 3'(j)]) / STEP;
      end
    end
  end

  always_comb begin
    if (seen) begin
      // the copies differ only in meta_last
      assert (u_original.column == u_mutant.column && u_original.row == u_mutant.row
              && u_original.write_strip == u_mutant.write_strip
              && u_original.last_row_started == u_mutant.last_row_started
              && u_original.assembly == u_mutant.assembly && u_original.meta_id == u_mutant.meta_id
              && u_original.meta_width == u_mutant.meta_width
              && u_original.active == u_mutant.active && u_original.phase == u_mutant.phase
              && u_original.tile == u_mutant.tile && u_original.read_strip == u_mutant.read_strip
              && u_original.read_valid_d == u_mutant.read_valid_d && u_original.read_row_d == u_mutant.read_row_d
              && u_original.read_buffer_d == u_mutant.read_buffer_d
              && u_original.read_cand_id_d == u_mutant.read_cand_id_d
              && row_index[0] == row_index[1] && row_data[0] == row_data[1] && row_cand_id[0] == row_cand_id[1]);
      if (u_original.read_valid_d) begin
        assert (u_original.read_cand_end_d == u_mutant.read_cand_end_d);
      end

      // write side
      assert (int'(u_original.column) % STEP == 0);
      if (within_strip) begin
        assert (width_code != 2'd3 && int'(u_original.column) < int'(width));
      end
      assert (u_original.last_row_started == (u_original.row == 2'd3 && u_original.column >= 5'd4));
      if (u_original.last_row_started) begin
        assert (u_original.meta_width[u_original.write_strip[2:0]] == width_code);
      end

      // read side
      assert (distance <= 4'd7);
      if (!u_original.active) begin
        assert (u_original.phase == '0 && u_original.tile == 3'd0 && distance == 4'd0);
        assert (!u_original.last_row_started || u_original.column == 5'd4);
      end else begin
        assert (u_original.tile <= u_original.tile_last);
      end
      if (u_original.active && distance == 4'd0) begin
        assert (u_original.last_row_started && backlog >= last_row_backlog);
      end
      assert (backlog >= 0 && backlog <= (3 * 32 + 4) / STEP + 1);

      // meta_last of every strip written and not yet read
      for (int j = 0; j < 8; j++) begin
        if (j < int'(distance)) begin
          assert (u_original.meta_last[3'(u_original.read_strip) + 3'(j)]
                  == u_mutant.meta_last[3'(u_original.read_strip) + 3'(j)]);
        end
      end
    end
  end
`endif

`ifdef REACH
  // the rules leave the cases that matter reachable: a candidate end leaves the buffer, the copies'
  // meta_last differ, and the last tile of a strip is read while the next strip is written
  always_comb begin
    if (seen && !reset) begin
      cover (row_valid[0] && row_cand_end[0]);
      cover (u_original.meta_last != u_mutant.meta_last && u_original.active);
      cover (u_original.read_enable && u_original.tile == u_original.tile_last
             && u_original.write_strip == u_original.read_strip + 4'd1);
    end
  end
`endif

endmodule

module rf_2c_128x64 (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  assign read_data = 64'd0;

endmodule

// the feed rule above, from the lane's port rule through feed_in
module top93_feed_miter #(
  parameter int COEFFS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         feed_valid,
  input  logic         feed_header,
  input  logic         feed_last,
  input  logic [44:0]  feed_data
);

  localparam int STEP = COEFFS_PER_CYCLE;

  logic                            beat_valid;
  logic                            cand_start;
  logic                            resid_valid;
  logic                            resid_last;
  logic [11*COEFFS_PER_CYCLE-1:0]  resid;
  logic [1:0]                      cand_id;
  logic [1:0]                      width_code;
  logic                            row_valid;
  logic [1:0]                      row_index;
  logic [43:0]                     row_data;
  logic                            row_cand_end;
  logic [1:0]                      row_cand_id;

  feed_in #(.COEFFS_PER_CYCLE(COEFFS_PER_CYCLE)) u_feed_in (
    .clk, .reset, .scan_en (1'b0), .feed_valid, .feed_header, .feed_last, .feed_data,
    .beat_valid, .cand_start, .resid_valid, .resid_last, .resid, .cand_id, .width_code,
    .tag (), .qctx (), .dc_q (), .dc_quant (), .dc_round (), .ac_q (), .ac_quant (), .ac_round ()
  );

  resid_buf #(.COEFFS_PER_CYCLE(COEFFS_PER_CYCLE)) u_resid_buf (
    .clk, .reset, .resid_valid, .resid_last, .resid, .cand_id, .width_code,
    .row_valid, .row_index, .row_data, .row_cand_end, .row_cand_id
  );

  // reset rule: a reset comes first
  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen <= 1'b1;
    end
  end

  always_comb begin
    if (!seen) begin
      assume (reset);
    end
  end

  // port rule: two header beats, then W x H / COEFFS_PER_CYCLE data beats on consecutive cycles, the
  // last with feed_last; W and H are 8, 16 or 32, and a reset cuts a candidate short
  logic        second;
  logic [10:0] left;
  logic [10:0] beats;
  logic [1:0]  width_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      second <= 1'b0;
      left <= 11'd0;
    end else if (second) begin
      second <= 1'b0;
      left <= beats;
    end else if (left != 11'd0) begin
      left <= left - 11'd1;
    end else if (feed_valid) begin
      second <= 1'b1;
      beats <= 11'(((8 << feed_data[9:8]) * (8 << feed_data[11:10])) / STEP);
      width_header <= feed_data[9:8];
    end
  end

  always_comb begin
    if (!reset) begin
      if (second) begin
        assume (feed_valid && feed_header && !feed_last);
      end else if (left != 11'd0) begin
`ifndef ALLOW_GAP
        assume (feed_valid);
`endif
        assume (!feed_header && feed_last == (left == 11'd1));
      end else if (feed_valid) begin
        assume (feed_header && !feed_last && feed_data[9:8] != 2'd3 && feed_data[11:10] != 2'd3);
      end
    end
  end

  // the rule at the buffer
  logic       within_strip;
  logic [1:0] width_before;

  assign within_strip = (u_resid_buf.column != 5'd0) || (u_resid_buf.row != 2'd0);

  always_ff @(posedge clk) begin
    width_before <= width_code;
  end

  always_comb begin
    if (seen) begin
      if (within_strip && !reset) begin
        assert (resid_valid);
      end
      if (within_strip) begin
        assert (width_code == width_before);
      end
      if (within_strip || resid_valid) begin
        assert (width_code != 2'd3);
      end
    end
  end

`ifndef ALLOW_GAP
  // invariants for the induction: the buffer's place in its strip follows the data beats taken
  int flight;
  int place;
  int strip;

  assign flight = int'(u_feed_in.valid_q && !u_feed_in.header_q) + int'(resid_valid);
  assign place = int'(u_resid_buf.row) * ((8 << width_code) / STEP) + int'(u_resid_buf.column) / STEP;
  assign strip = (32 << width_code) / STEP;

  always_comb begin
    if (seen) begin
      assert (int'(u_resid_buf.column) % STEP == 0);
      if (within_strip) begin
        assert (width_code != 2'd3 && int'(u_resid_buf.column) < (8 << width_code));
      end
      if (second) begin
        assert (u_feed_in.valid_q && u_feed_in.header_q && !u_feed_in.second_header);
        assert (!resid_valid || width_code != 2'd3);
        assert ((place + int'(resid_valid)) % strip == 0);
      end else if (left != 11'd0) begin
        assert (width_code == width_header && width_header != 2'd3);
        assert (beats % strip == 0 && left <= beats && int'(beats) <= 1024 / STEP);
        assert (u_feed_in.second_header == (left == beats));
        if (left == beats) begin
          assert (u_feed_in.valid_q && u_feed_in.header_q && !resid_valid && place == 0);
        end else begin
          assert (u_feed_in.valid_q && !u_feed_in.header_q);
          assert (resid_valid == (left < beats - 11'd1));
          assert (place == (int'(beats - left) - flight) % strip);
        end
      end else begin
        assert (!u_feed_in.second_header);
        assert (!(u_feed_in.valid_q && u_feed_in.header_q));
        assert (flight == 0 || width_code != 2'd3);
        assert ((place + flight) % strip == 0);
        if (u_feed_in.valid_q) begin
          assert (resid_valid);
        end
      end
    end
  end
`endif

`ifdef REACH
  // a candidate's last strip ends, and one ends as the next candidate's header is taken
  always_comb begin
    if (seen && !reset) begin
      cover (u_resid_buf.strip_done && !second && left == 11'd0);
      cover (u_resid_buf.strip_done && second);
    end
  end
`endif

endmodule

// a latch-based clock gate, as the library cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gated_clk = clk & open;

endmodule
