module orford_rdo #(
  parameter int COEFFS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic [67:0] scan_in,
  output logic [67:0] scan_out
);

  localparam int BITS = COEFFS_PER_CYCLE * 10;

  // resets
  logic       core_reset_n;
  logic [3:0] lane_reset_n;
  logic       ring_reset_n;
  logic [3:0] lane_ring_reset_n;

  reset_sync u_reset_sync (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .reset_n      (core_reset_n),
    .copy_reset_n (lane_reset_n)
  );

  // the lanes take the ring reset straight from the synchronizer, so that a packet sent in the first ring
  // cycle after reset still finds every lane node out of reset
  reset_sync #(
    .REGISTER_COPIES (1'b0)
  ) u_ring_reset_sync (
    .clk          (ring_clk),
    .reset_in_n   (ring_rst_n),
    .reset_n      (ring_reset_n),
    .copy_reset_n (lane_ring_reset_n)
  );

  // west input
  logic        descriptor_push;
  logic        descriptor_ready;
  logic [1:0]  descriptor_width;
  logic [1:0]  descriptor_height;
  logic [7:0]  descriptor_qindex;
  logic [5:0]  descriptor_count;
  logic [15:0] descriptor_lambda;
  logic [6:0]  descriptor_block_id;
  logic [11:0] descriptor_base;
  logic        candidate_push;
  logic        candidate_ready;
  logic [17:0] candidate_word;
  logic        sample_push;
  logic [3:0]  sample_ready;
  logic [1:0]  sample_field;
  logic [39:0] sample_data;

  // STATUS.drained flags
  logic input_idle;
  logic queue_busy;
  logic dispatch_busy;
  logic output_idle;

  in_port u_in_port (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .descriptor_push     (descriptor_push),
    .descriptor_ready    (descriptor_ready),
    .descriptor_width    (descriptor_width),
    .descriptor_height   (descriptor_height),
    .descriptor_qindex   (descriptor_qindex),
    .descriptor_count    (descriptor_count),
    .descriptor_lambda   (descriptor_lambda),
    .descriptor_block_id (descriptor_block_id),
    .candidate_push      (candidate_push),
    .candidate_ready     (candidate_ready),
    .candidate_word      (candidate_word),
    .sample_push         (sample_push),
    .sample_ready        (sample_ready),
    .sample_field        (sample_field),
    .sample_data         (sample_data),
    .idle                (input_idle)
  );

  // block and candidate queues
  logic        block_valid;
  logic [1:0]  block_width;
  logic [1:0]  block_height;
  logic [7:0]  block_qindex;
  logic [5:0]  block_count;
  logic [15:0] block_lambda;
  logic [6:0]  block_id;
  logic [11:0] block_base;
  logic        block_pop;
  logic        candidate_valid;
  logic [17:0] candidate_head;
  logic        candidate_pop;

  desc_queue u_desc_queue (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .descriptor_push     (descriptor_push),
    .descriptor_ready    (descriptor_ready),
    .descriptor_width    (descriptor_width),
    .descriptor_height   (descriptor_height),
    .descriptor_qindex   (descriptor_qindex),
    .descriptor_count    (descriptor_count),
    .descriptor_lambda   (descriptor_lambda),
    .descriptor_block_id (descriptor_block_id),
    .descriptor_base     (descriptor_base),
    .candidate_push      (candidate_push),
    .candidate_ready     (candidate_ready),
    .candidate_word      (candidate_word),
    .block_valid         (block_valid),
    .block_width         (block_width),
    .block_height        (block_height),
    .block_qindex        (block_qindex),
    .block_count         (block_count),
    .block_lambda        (block_lambda),
    .block_id            (block_id),
    .block_base          (block_base),
    .block_pop           (block_pop),
    .candidate_valid     (candidate_valid),
    .candidate_head      (candidate_head),
    .candidate_pop       (candidate_pop),
    .busy                (queue_busy)
  );

  // field SRAMs
  logic [1:0]   token_kind;
  logic         token_last;
  logic         token_read;
  logic         token_free;
  logic [7:0]   token_address;
  logic [2:0]   token_select;
  logic [4:0]   token_row;
  logic [4:0]   token_col;
  logic [47:0]  committed;
  logic [319:0] read_data;

  field_store u_field_store (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .descriptor_push   (descriptor_push),
    .descriptor_width  (descriptor_width),
    .descriptor_height (descriptor_height),
    .allocation        (descriptor_base),
    .sample_push       (sample_push),
    .sample_field      (sample_field),
    .sample_data       (sample_data),
    .sample_ready      (sample_ready),
    .read_request      (token_read),
    .read_address      (token_address),
    .free_word         (token_free),
    .committed         (committed),
    .read_data         (read_data)
  );

  // quantizer values of the next block
  logic        quant_start;
  logic [7:0]  quant_qindex;
  logic        quant_done;
  logic [14:0] dc_q;
  logic [14:0] ac_q;
  logic [15:0] dc_quant;
  logic [15:0] ac_quant;
  logic [1:0]  qctx;

  quant_params u_quant_params (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .start    (quant_start),
    .qindex   (quant_qindex),
    .done     (quant_done),
    .dc_q     (dc_q),
    .ac_q     (ac_q),
    .dc_quant (dc_quant),
    .ac_quant (ac_quant),
    .qctx     (qctx)
  );

  // groups of candidates
  logic         load;
  logic         parked;
  logic [71:0]  header_shared;
  logic [71:0]  header_candidates;
  logic         group_push;
  logic [1:0]   group_size;
  logic         group_last;
  logic         block_start;
  logic [6:0]   block_start_id;
  logic [15:0]  block_start_lambda;
  logic         credit_return;
  logic [3:0]   record_valid;
  logic [3:0]   record_owed;
  logic [223:0] record_data;

  dispatch #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_dispatch (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .load               (load),
    .block_valid        (block_valid),
    .block_width        (block_width),
    .block_height       (block_height),
    .block_qindex       (block_qindex),
    .block_count        (block_count),
    .block_lambda       (block_lambda),
    .block_id           (block_id),
    .block_base         (block_base),
    .block_pop          (block_pop),
    .candidate_valid    (candidate_valid),
    .candidate_head     (candidate_head),
    .candidate_pop      (candidate_pop),
    .quant_start        (quant_start),
    .quant_qindex       (quant_qindex),
    .quant_done         (quant_done),
    .dc_q               (dc_q),
    .ac_q               (ac_q),
    .dc_quant           (dc_quant),
    .ac_quant           (ac_quant),
    .qctx               (qctx),
    .committed          (committed),
    .token_kind         (token_kind),
    .token_last         (token_last),
    .token_read         (token_read),
    .token_free         (token_free),
    .token_address      (token_address),
    .token_select       (token_select),
    .token_row          (token_row),
    .token_col          (token_col),
    .header_shared      (header_shared),
    .header_candidates  (header_candidates),
    .group_push         (group_push),
    .group_size         (group_size),
    .group_last         (group_last),
    .block_start        (block_start),
    .block_start_id     (block_start_id),
    .block_start_lambda (block_start_lambda),
    .credit_return      (credit_return),
    .record_valid       (record_valid),
    .record_owed        (record_owed),
    .parked             (parked),
    .busy               (dispatch_busy)
  );

  // samples east to the columns
  logic [7:0]   bus_kind;
  logic [3:0]   bus_last;
  logic [19:0]  bus_row;
  logic [19:0]  bus_col;
  logic [319:0] bus_data;

  sample_bus #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_sample_bus (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .token_kind        (token_kind),
    .token_last        (token_last),
    .token_read        (token_read),
    .token_select      (token_select),
    .token_row         (token_row),
    .token_col         (token_col),
    .header_shared     (header_shared),
    .header_candidates (header_candidates),
    .read_data         (read_data),
    .bus_kind          (bus_kind),
    .bus_last          (bus_last),
    .bus_row           (bus_row),
    .bus_col           (bus_col),
    .bus_data          (bus_data)
  );

  // columns: blend, feed registers and lane
  logic            blend_valid [4];
  logic [2:0]      blend_type [4];
  logic [1:0]      blend_ii_mode [4];
  logic [3:0]      blend_index [4];
  logic            blend_flag [4];
  logic [1:0]      blend_width [4];
  logic [1:0]      blend_height [4];
  logic [4:0]      blend_row [4];
  logic [4:0]      blend_col [4];
  logic [BITS-1:0] blend_p0 [4];
  logic [BITS-1:0] blend_p1 [4];
  logic [BITS-1:0] blend_intra [4];
  logic            blend_out_valid [4];
  logic [BITS-1:0] blend_pred [4];
  logic [3:0]      blend_enable;
  logic [3:0]      blend_clk;
  logic [3:0]      feed_valid;
  logic [3:0]      feed_header;
  logic [3:0]      feed_last;
  logic [44:0]     feed_data [4];
  logic [4:0]      ring_valid;
  logic [7:0]      ring_data [5];

  // column 0
  lane_feed #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE),
    .LANE             (0)
  ) u_lane_feed0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .bus_kind        (bus_kind[1:0]),
    .bus_last        (bus_last[0]),
    .bus_row         (bus_row[4:0]),
    .bus_col         (bus_col[4:0]),
    .bus_data        (bus_data[79:0]),
    .blend_valid     (blend_valid[0]),
    .blend_type      (blend_type[0]),
    .blend_ii_mode   (blend_ii_mode[0]),
    .blend_index     (blend_index[0]),
    .blend_flag      (blend_flag[0]),
    .blend_width     (blend_width[0]),
    .blend_height    (blend_height[0]),
    .blend_row       (blend_row[0]),
    .blend_col       (blend_col[0]),
    .blend_p0        (blend_p0[0]),
    .blend_p1        (blend_p1[0]),
    .blend_intra     (blend_intra[0]),
    .blend_out_valid (blend_out_valid[0]),
    .blend_pred      (blend_pred[0]),
    .blend_enable    (blend_enable[0]),
    .feed_valid      (feed_valid[0]),
    .feed_header     (feed_header[0]),
    .feed_last       (feed_last[0]),
    .feed_data       (feed_data[0])
  );

  clock_gate u_blend_gate0 (
    .clk         (clk),
    .enable      (blend_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (blend_clk[0])
  );

  blend #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_blend0 (
    .clk         (blend_clk[0]),
    .rst_n       (core_reset_n),
    .in_valid    (blend_valid[0]),
    .cand_type   (blend_type[0]),
    .ii_mode     (blend_ii_mode[0]),
    .index       (blend_index[0]),
    .flag        (blend_flag[0]),
    .width_code  (blend_width[0]),
    .height_code (blend_height[0]),
    .row         (blend_row[0]),
    .col         (blend_col[0]),
    .p0          (blend_p0[0]),
    .p1          (blend_p1[0]),
    .intra       (blend_intra[0]),
    .out_valid   (blend_out_valid[0]),
    .pred        (blend_pred[0])
  );

  rdo_lane #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (lane_reset_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n[0]),
    .feed_valid     (feed_valid[0]),
    .feed_header    (feed_header[0]),
    .feed_last      (feed_last[0]),
    .feed_data      (feed_data[0]),
    .rec_valid      (record_valid[0]),
    .rec_data       (record_data[55:0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:20]),
    .scan_out       (scan_out[31:20])
  );

  // column 1
  lane_feed #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE),
    .LANE             (1)
  ) u_lane_feed1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .bus_kind        (bus_kind[3:2]),
    .bus_last        (bus_last[1]),
    .bus_row         (bus_row[9:5]),
    .bus_col         (bus_col[9:5]),
    .bus_data        (bus_data[159:80]),
    .blend_valid     (blend_valid[1]),
    .blend_type      (blend_type[1]),
    .blend_ii_mode   (blend_ii_mode[1]),
    .blend_index     (blend_index[1]),
    .blend_flag      (blend_flag[1]),
    .blend_width     (blend_width[1]),
    .blend_height    (blend_height[1]),
    .blend_row       (blend_row[1]),
    .blend_col       (blend_col[1]),
    .blend_p0        (blend_p0[1]),
    .blend_p1        (blend_p1[1]),
    .blend_intra     (blend_intra[1]),
    .blend_out_valid (blend_out_valid[1]),
    .blend_pred      (blend_pred[1]),
    .blend_enable    (blend_enable[1]),
    .feed_valid      (feed_valid[1]),
    .feed_header     (feed_header[1]),
    .feed_last       (feed_last[1]),
    .feed_data       (feed_data[1])
  );

  clock_gate u_blend_gate1 (
    .clk         (clk),
    .enable      (blend_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (blend_clk[1])
  );

  blend #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_blend1 (
    .clk         (blend_clk[1]),
    .rst_n       (core_reset_n),
    .in_valid    (blend_valid[1]),
    .cand_type   (blend_type[1]),
    .ii_mode     (blend_ii_mode[1]),
    .index       (blend_index[1]),
    .flag        (blend_flag[1]),
    .width_code  (blend_width[1]),
    .height_code (blend_height[1]),
    .row         (blend_row[1]),
    .col         (blend_col[1]),
    .p0          (blend_p0[1]),
    .p1          (blend_p1[1]),
    .intra       (blend_intra[1]),
    .out_valid   (blend_out_valid[1]),
    .pred        (blend_pred[1])
  );

  rdo_lane #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (lane_reset_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n[1]),
    .feed_valid     (feed_valid[1]),
    .feed_header    (feed_header[1]),
    .feed_last      (feed_last[1]),
    .feed_data      (feed_data[1]),
    .rec_valid      (record_valid[1]),
    .rec_data       (record_data[111:56]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[43:32]),
    .scan_out       (scan_out[43:32])
  );

  // column 2
  lane_feed #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE),
    .LANE             (2)
  ) u_lane_feed2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .bus_kind        (bus_kind[5:4]),
    .bus_last        (bus_last[2]),
    .bus_row         (bus_row[14:10]),
    .bus_col         (bus_col[14:10]),
    .bus_data        (bus_data[239:160]),
    .blend_valid     (blend_valid[2]),
    .blend_type      (blend_type[2]),
    .blend_ii_mode   (blend_ii_mode[2]),
    .blend_index     (blend_index[2]),
    .blend_flag      (blend_flag[2]),
    .blend_width     (blend_width[2]),
    .blend_height    (blend_height[2]),
    .blend_row       (blend_row[2]),
    .blend_col       (blend_col[2]),
    .blend_p0        (blend_p0[2]),
    .blend_p1        (blend_p1[2]),
    .blend_intra     (blend_intra[2]),
    .blend_out_valid (blend_out_valid[2]),
    .blend_pred      (blend_pred[2]),
    .blend_enable    (blend_enable[2]),
    .feed_valid      (feed_valid[2]),
    .feed_header     (feed_header[2]),
    .feed_last       (feed_last[2]),
    .feed_data       (feed_data[2])
  );

  clock_gate u_blend_gate2 (
    .clk         (clk),
    .enable      (blend_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (blend_clk[2])
  );

  blend #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_blend2 (
    .clk         (blend_clk[2]),
    .rst_n       (core_reset_n),
    .in_valid    (blend_valid[2]),
    .cand_type   (blend_type[2]),
    .ii_mode     (blend_ii_mode[2]),
    .index       (blend_index[2]),
    .flag        (blend_flag[2]),
    .width_code  (blend_width[2]),
    .height_code (blend_height[2]),
    .row         (blend_row[2]),
    .col         (blend_col[2]),
    .p0          (blend_p0[2]),
    .p1          (blend_p1[2]),
    .intra       (blend_intra[2]),
    .out_valid   (blend_out_valid[2]),
    .pred        (blend_pred[2])
  );

  rdo_lane #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_lane2 (
    .clk            (clk),
    .rst_n          (lane_reset_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n[2]),
    .feed_valid     (feed_valid[2]),
    .feed_header    (feed_header[2]),
    .feed_last      (feed_last[2]),
    .feed_data      (feed_data[2]),
    .rec_valid      (record_valid[2]),
    .rec_data       (record_data[167:112]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:44]),
    .scan_out       (scan_out[55:44])
  );

  // column 3
  lane_feed #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE),
    .LANE             (3)
  ) u_lane_feed3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .bus_kind        (bus_kind[7:6]),
    .bus_last        (bus_last[3]),
    .bus_row         (bus_row[19:15]),
    .bus_col         (bus_col[19:15]),
    .bus_data        (bus_data[319:240]),
    .blend_valid     (blend_valid[3]),
    .blend_type      (blend_type[3]),
    .blend_ii_mode   (blend_ii_mode[3]),
    .blend_index     (blend_index[3]),
    .blend_flag      (blend_flag[3]),
    .blend_width     (blend_width[3]),
    .blend_height    (blend_height[3]),
    .blend_row       (blend_row[3]),
    .blend_col       (blend_col[3]),
    .blend_p0        (blend_p0[3]),
    .blend_p1        (blend_p1[3]),
    .blend_intra     (blend_intra[3]),
    .blend_out_valid (blend_out_valid[3]),
    .blend_pred      (blend_pred[3]),
    .blend_enable    (blend_enable[3]),
    .feed_valid      (feed_valid[3]),
    .feed_header     (feed_header[3]),
    .feed_last       (feed_last[3]),
    .feed_data       (feed_data[3])
  );

  clock_gate u_blend_gate3 (
    .clk         (clk),
    .enable      (blend_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (blend_clk[3])
  );

  blend #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_blend3 (
    .clk         (blend_clk[3]),
    .rst_n       (core_reset_n),
    .in_valid    (blend_valid[3]),
    .cand_type   (blend_type[3]),
    .ii_mode     (blend_ii_mode[3]),
    .index       (blend_index[3]),
    .flag        (blend_flag[3]),
    .width_code  (blend_width[3]),
    .height_code (blend_height[3]),
    .row         (blend_row[3]),
    .col         (blend_col[3]),
    .p0          (blend_p0[3]),
    .p1          (blend_p1[3]),
    .intra       (blend_intra[3]),
    .out_valid   (blend_out_valid[3]),
    .pred        (blend_pred[3])
  );

  rdo_lane #(
    .COEFFS_PER_CYCLE (COEFFS_PER_CYCLE)
  ) u_lane3 (
    .clk            (clk),
    .rst_n          (lane_reset_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n[3]),
    .feed_valid     (feed_valid[3]),
    .feed_header    (feed_header[3]),
    .feed_last      (feed_last[3]),
    .feed_data      (feed_data[3]),
    .rec_valid      (record_valid[3]),
    .rec_data       (record_data[223:168]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[67:56]),
    .scan_out       (scan_out[67:56])
  );

  // records and the east port
  logic        result_valid;
  logic [63:0] result_data;

  rd_select u_rd_select (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .record_owed        (record_owed),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .group_push         (group_push),
    .group_size         (group_size),
    .group_last         (group_last),
    .block_start        (block_start),
    .block_start_id     (block_start_id),
    .block_start_lambda (block_start_lambda),
    .result_valid       (result_valid),
    .result_data        (result_data)
  );

  out_port u_out_port (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .credit_return (credit_return),
    .idle          (output_idle)
  );

  // register ring: top node, then lanes 0 to 3
  top_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .parked         (parked),
    .load           (load),
    .input_idle     (input_idle),
    .queue_busy     (queue_busy),
    .dispatch_busy  (dispatch_busy),
    .output_idle    (output_idle)
  );

  assign ring_out_valid = ring_valid[4] & ring_reset_n;
  assign ring_out_data = ring_data[4];

  // top chains are stitched after synthesis
  assign scan_out[19:0] = 20'd0;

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
    end else if (!core_reset_n) begin
      since_reset <= 5'd1;
    end else if ((since_reset != 5'd0) && (since_reset != 5'd16)) begin
      since_reset <= since_reset + 5'd1;
    end
  end

  assign judged = since_reset == 5'd16;

  // blocks in the core as the ports count them: described on the west port, winner not yet taken east
  logic       described;
  logic       finished;
  logic [7:0] open_blocks;

  assign described = in_valid & in_ready & (in_data[63:61] == 3'd4);
  assign finished = out_valid & out_ready & out_data[63] & (open_blocks != 8'd0);

  always @(posedge clk) begin
    if (!core_reset_n) begin
      open_blocks <= 8'd0;
    end else begin
      open_blocks <= open_blocks + {7'd0, described} - {7'd0, finished};
    end
  end

  // the flags show D of the interface chapter one edge before, without its reset term
  assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1 || !judged)
    (input_idle && !queue_busy && !dispatch_busy && output_idle) ==
    (!$past(in_valid && in_ready, 2) && ($past(open_blocks) == 8'd0)));

  // sample words not yet in a field belong to a block in the queue or dispatch
  assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1 || !judged)
    (committed != {4{descriptor_base}}) |=> (queue_busy || dispatch_busy));

endmodule
