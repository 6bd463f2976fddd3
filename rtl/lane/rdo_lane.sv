module rdo_lane #(
  parameter int COEFFS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         feed_valid,
  input  logic         feed_header,
  input  logic         feed_last,
  input  logic [44:0]  feed_data,
  output logic         rec_valid,
  output logic [55:0]  rec_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  localparam int C = COEFFS_PER_CYCLE;

  logic port_clk;
  logic pipe_clk;
  logic reset;
  logic ring_reset;
  logic gate_enable;
  logic [2:0] candidates;
  logic lane_idle;

  // clock gates
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // reset registers
  always_ff @(posedge port_clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n;
  end

  // feed
  logic                    beat_valid;
  logic                    cand_start;
  logic                    resid_valid;
  logic                    resid_last;
  logic [11*C-1:0]         resid;
  logic [1:0]              feed_cand_id;
  logic [1:0]              width_code;
  logic [3:0][7:0]         tag;
  logic [3:0][1:0]         qctx;
  logic [3:0][14:0]        dc_q;
  logic [3:0][15:0]        dc_quant;
  logic [3:0][12:0]        dc_round;
  logic [3:0][14:0]        ac_q;
  logic [3:0][15:0]        ac_quant;
  logic [3:0][12:0]        ac_round;

  feed_in #(.COEFFS_PER_CYCLE(C)) u_feed_in (
    .clk         (port_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .feed_valid  (feed_valid),
    .feed_header (feed_header),
    .feed_last   (feed_last),
    .feed_data   (feed_data),
    .beat_valid  (beat_valid),
    .cand_start  (cand_start),
    .resid_valid (resid_valid),
    .resid_last  (resid_last),
    .resid       (resid),
    .cand_id     (feed_cand_id),
    .width_code  (width_code),
    .tag         (tag),
    .qctx        (qctx),
    .dc_q        (dc_q),
    .dc_quant    (dc_quant),
    .dc_round    (dc_round),
    .ac_q        (ac_q),
    .ac_quant    (ac_quant),
    .ac_round    (ac_round)
  );

  // residual buffer
  logic        row_valid;
  logic [1:0]  row_index;
  logic [43:0] row_data;
  logic        row_cand_end;
  logic [1:0]  row_cand_id;

  resid_buf #(.COEFFS_PER_CYCLE(C)) u_resid_buf (
    .clk          (pipe_clk),
    .reset        (reset),
    .resid_valid  (resid_valid),
    .resid_last   (resid_last),
    .resid        (resid),
    .cand_id      (feed_cand_id),
    .width_code   (width_code),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_data     (row_data),
    .row_cand_end (row_cand_end),
    .row_cand_id  (row_cand_id)
  );

  // transform
  logic                 coef_valid;
  logic [C-1:0][17:0]   coef;
  logic [3:0]           coef_scan;
  logic                 coef_cand_end;
  logic [1:0]           coef_cand_id;

  fdct4x4 #(.COEFFS_PER_CYCLE(C)) u_fdct4x4 (
    .clk           (pipe_clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_cand_end  (row_cand_end),
    .row_cand_id   (row_cand_id),
    .coef_valid    (coef_valid),
    .coef          (coef),
    .coef_scan     (coef_scan),
    .coef_cand_end (coef_cand_end),
    .coef_cand_id  (coef_cand_id)
  );

  // quantizer
  logic             level_valid;
  logic [1:0][17:0] level;
  logic             level_negative;
  logic [2:0]       level_pair;
  logic             level_cand_end;
  logic [1:0]       level_cand_id;
  logic             distortion_valid;
  logic [38:0]      distortion_sum;

  quantizer #(.COEFFS_PER_CYCLE(C)) u_quantizer (
    .clk                (pipe_clk),
    .reset              (reset),
    .coef_valid         (coef_valid),
    .coef               (coef),
    .coef_scan          (coef_scan),
    .coef_cand_end      (coef_cand_end),
    .coef_cand_id       (coef_cand_id),
    .dc_q               (dc_q),
    .dc_quant           (dc_quant),
    .dc_round           (dc_round),
    .ac_q               (ac_q),
    .ac_quant           (ac_quant),
    .ac_round           (ac_round),
    .level_valid        (level_valid),
    .level              (level),
    .level_negative     (level_negative),
    .level_pair         (level_pair),
    .level_cand_end     (level_cand_end),
    .level_cand_id      (level_cand_id),
    .distortion_valid   (distortion_valid),
    .distortion_sum     (distortion_sum)
  );

  // pricer and cost tables
  logic              cost_enable0;
  logic [7:0]        cost_address0;
  logic              cost_enable1;
  logic [7:0]        cost_address1;
  logic [63:0]       cost_data0;
  logic [63:0]       cost_data1;
  logic [47:0][15:0] range_cost;
  logic [15:0][15:0] eob_cost;
  logic [1:0][15:0]  skip_cost;
  logic [1:0][15:0]  dcsign_cost;
  logic              rate_valid;
  logic [21:0]       rate;
  logic [1:0]        rate_cand_id;
  logic              table_write;
  logic [8:0]        table_address;
  logic [63:0]       table_data;

  pricer u_pricer (
    .clk            (pipe_clk),
    .reset          (reset),
    .level_valid    (level_valid),
    .level          (level),
    .level_negative (level_negative),
    .level_pair     (level_pair),
    .level_cand_end (level_cand_end),
    .level_cand_id  (level_cand_id),
    .qctx           (qctx),
    .cost_enable0   (cost_enable0),
    .cost_address0  (cost_address0),
    .cost_enable1   (cost_enable1),
    .cost_address1  (cost_address1),
    .cost_data0     (cost_data0),
    .cost_data1     (cost_data1),
    .range_cost     (range_cost),
    .eob_cost       (eob_cost),
    .skip_cost      (skip_cost),
    .dcsign_cost    (dcsign_cost),
    .rate_valid     (rate_valid),
    .rate           (rate),
    .rate_cand_id   (rate_cand_id)
  );

  cost_tables u_cost_tables (
    .clk           (pipe_clk),
    .scan_en       (scan_en),
    .write_valid   (table_write),
    .write_address (table_address),
    .write_data    (table_data),
    .read_enable0  (cost_enable0),
    .read_address0 (cost_address0),
    .read_data0    (cost_data0),
    .read_enable1  (cost_enable1),
    .read_address1 (cost_address1),
    .read_data1    (cost_data1),
    .range_cost    (range_cost),
    .eob_cost      (eob_cost),
    .skip_cost     (skip_cost),
    .dcsign_cost   (dcsign_cost)
  );

  // record
  record u_record (
    .clk              (port_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .rate_valid       (rate_valid),
    .rate             (rate),
    .rate_cand_id     (rate_cand_id),
    .distortion_valid (distortion_valid),
    .distortion_sum   (distortion_sum),
    .tag              (tag),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data)
  );

  // ring
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (port_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lane_idle      (lane_idle),
    .write_valid    (table_write),
    .write_address  (table_address),
    .write_data     (table_data)
  );

  // candidates in the lane and gate enable
  always_ff @(posedge port_clk) begin
    if (reset) begin
      candidates <= 3'd0;
    end else begin
      candidates <= candidates + {2'd0, cand_start} - {2'd0, rate_valid};
    end
  end

  assign lane_idle = (candidates == 3'd0) & ~beat_valid;
  assign gate_enable = reset | beat_valid | (candidates != 3'd0) | table_write;

  assign scan_out = 12'd0;

  // a random start leaves every register and the feed arbitrary, so the assertions judge only from 16 cycles
  // after the last cycle of a reset, when the top's reset has reached every register of both levels
  logic [4:0] since_reset;
  logic       judged;

  initial begin
    since_reset = 5'd0;
  end

  always @(posedge clk) begin
    if (reset) begin
      since_reset <= 5'd1;
    end else if ((since_reset != 5'd0) && (since_reset != 5'd16)) begin
      since_reset <= since_reset + 5'd1;
    end
  end

  assign judged = since_reset == 5'd16;

  // the beats of a candidate come back to back, unless a core reset cuts the candidate short
  // both hold in functional mode only: the chains load every register with arbitrary values
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !judged)
    (!scan_en && !$past(scan_en, 1) && !$past(scan_en, 2) && $past(feed_valid && !feed_last, 2) && !$past(feed_valid, 1))
    |-> (!rst_n || !$past(rst_n, 1)));

  // record at most 12 cycles after the last level of a candidate
  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !judged)
    (!scan_en && !$past(scan_en, 1) && !$past(scan_en, 12) && $past(level_valid && level_cand_end, 12)) |-> (rec_valid || $past(rec_valid, 1) || $past(rec_valid, 2) || $past(rec_valid, 3) || $past(rec_valid, 4) || $past(rec_valid, 5) || $past(rec_valid, 6) || $past(rec_valid, 7) || $past(rec_valid, 8) || $past(rec_valid, 9) || $past(rec_valid, 10) || $past(rec_valid, 11)));
  /* verilator lint_on TICKCOUNT */

  // pipeline clock stopped while parked, unless a table write is taken or being performed. reset is also
  // in the antecedent because disable iff sees its new value at the edge where it falls, while gate_enable
  // is sampled from before that edge
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !judged)
    (!reset && lane_idle && !u_ring_node.pending && !table_write) |-> !gate_enable);

endmodule
