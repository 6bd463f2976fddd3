module dispatch #(
  parameter int COEFFS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        block_valid,
  input  logic [1:0]  block_width,
  input  logic [1:0]  block_height,
  input  logic [7:0]  block_qindex,
  input  logic [5:0]  block_count,
  input  logic [15:0] block_lambda,
  input  logic [6:0]  block_id,
  input  logic [11:0] block_base,
  output logic        block_pop,
  input  logic        candidate_valid,
  input  logic [17:0] candidate_head,
  output logic        candidate_pop,
  output logic        quant_start,
  output logic [7:0]  quant_qindex,
  input  logic        quant_done,
  input  logic [14:0] dc_q,
  input  logic [14:0] ac_q,
  input  logic [15:0] dc_quant,
  input  logic [15:0] ac_quant,
  input  logic [1:0]  qctx,
  input  logic [47:0] committed,
  output logic [1:0]  token_kind,
  output logic        token_last,
  output logic        token_read,
  output logic        token_free,
  output logic [7:0]  token_address,
  output logic [2:0]  token_select,
  output logic [4:0]  token_row,
  output logic [4:0]  token_col,
  output logic [71:0] header_shared,
  output logic [71:0] header_candidates,
  output logic        group_push,
  output logic [1:0]  group_size,
  output logic        group_last,
  output logic        block_start,
  output logic [6:0]  block_start_id,
  output logic [15:0] block_start_lambda,
  input  logic        credit_return,
  input  logic [3:0]  record_valid,
  output logic [3:0]  record_owed,
  output logic        parked,
  output logic        busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEADER0 = 2'd1;
  localparam logic [1:0] HEADER1 = 2'd2;
  localparam logic [1:0] DATA = 2'd3;
  localparam logic [2:0] LAST_SELECT = 3'(8 / COEFFS_PER_CYCLE - 1);
  localparam logic [9:0] SMALLEST_BEATS = 10'(64 / COEFFS_PER_CYCLE);

  // next block: quantizer values fetched ahead, words loaded
  logic        next_valid;
  logic        next_quant;
  logic        next_loaded;
  logic [1:0]  next_width;
  logic [1:0]  next_height;
  logic [7:0]  next_qindex;
  logic [5:0]  next_count;
  logic [15:0] next_lambda;
  logic [6:0]  next_id;
  logic [7:0]  next_base;
  logic [11:0] next_end;
  logic        loaded;

  assign block_pop = block_valid & ~next_valid;
  assign quant_qindex = next_qindex;

  always_comb begin
    loaded = 1'b1;
    for (int f = 0; f < 4; f++) begin
      loaded = loaded & ((committed[12*f +: 12] - next_end) < 12'd2048);
    end
  end

  // current block
  logic [1:0]  current_width;
  logic [1:0]  current_height;
  logic [7:0]  current_base;
  logic [5:0]  current_left;
  logic [14:0] current_dc_q;
  logic [14:0] current_ac_q;
  logic [15:0] current_dc_quant;
  logic [15:0] current_ac_quant;
  logic [1:0]  current_qctx;

  // the group to start next
  logic       from_current;
  logic [5:0] upcoming_count;
  logic       upcoming_valid;
  logic [2:0] upcoming_size;
  logic       upcoming_last;
  logic [2:0] prefetch_target;
  logic [2:0] needed_credits;
  logic       slot_free;
  logic       group_go;
  logic [2:0] prefetch_count;
  logic [17:0] prefetch [4];
  logic [4:0] credits;

  assign from_current = current_left != 6'd0;
  assign upcoming_count = from_current ? current_left : next_count;
  assign upcoming_valid = from_current | (next_valid & next_quant & next_loaded & ~load);
  assign upcoming_size = (upcoming_count > 6'd4) ? 3'd4 : upcoming_count[2:0];
  assign upcoming_last = upcoming_count <= 6'd4;
  assign prefetch_target = (from_current | next_valid) ? upcoming_size : 3'd0;
  assign needed_credits = upcoming_size + {2'd0, upcoming_last};
  assign slot_free = (token_kind == IDLE) | ((token_kind == DATA) & token_last);
  assign group_go = slot_free & upcoming_valid & (prefetch_count == upcoming_size) &
                    ({2'd0, needed_credits} <= credits);
  assign candidate_pop = candidate_valid & (prefetch_count < prefetch_target) & ~group_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_quant <= 1'b0;
      next_loaded <= 1'b0;
      quant_start <= 1'b0;
    end else begin
      quant_start <= block_pop;
      next_loaded <= next_valid & loaded;
      if (block_pop) begin
        next_valid <= 1'b1;
        next_quant <= 1'b0;
      end else if (group_go && !from_current) begin
        next_valid <= 1'b0;
      end
      if (quant_done) begin
        next_quant <= 1'b1;
      end
    end
  end

  logic next_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (block_pop),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_width <= block_width;
    next_height <= block_height;
    next_qindex <= block_qindex;
    next_count <= block_count;
    next_lambda <= block_lambda;
    next_id <= block_id;
    next_base <= block_base[7:0];
    next_end <= block_base + (12'd8 << ({1'b0, block_width} + {1'b0, block_height}));
  end

  // group start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_left <= 6'd0;
      prefetch_count <= 3'd0;
      credits <= 5'd16;
      group_push <= 1'b0;
      block_start <= 1'b0;
    end else begin
      group_push <= group_go;
      block_start <= group_go & ~from_current;
      if (group_go) begin
        current_left <= upcoming_count - {3'd0, upcoming_size};
      end
      if (group_go) begin
        prefetch_count <= 3'd0;
      end else if (candidate_pop) begin
        prefetch_count <= prefetch_count + 3'd1;
      end
      credits <= credits - (group_go ? {2'd0, needed_credits} : 5'd0) + {4'd0, credit_return};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : prefetch_slot
    logic        slot_clk;
    logic [17:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate_pop & (prefetch_count[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= candidate_head;
    end

    assign prefetch[i] = stored;
  end

  logic [3:0] group_mask;
  logic       group_final;

  logic group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_go),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!from_current) begin
      current_width <= next_width;
      current_height <= next_height;
      current_base <= next_base;
      current_dc_q <= dc_q;
      current_ac_q <= ac_q;
      current_dc_quant <= dc_quant;
      current_ac_quant <= ac_quant;
      current_qctx <= qctx;
    end
    for (int k = 0; k < 4; k++) begin
      group_mask[k] <= upcoming_size > 3'(k);
      header_candidates[18*k +: 18] <= prefetch[k];
    end
    group_final <= upcoming_last;
    group_size <= 2'(upcoming_size - 3'd1);
    group_last <= upcoming_last;
    block_start_id <= next_id;
    block_start_lambda <= next_lambda;
  end

  assign header_shared = {group_mask, current_ac_quant, current_ac_q, current_dc_quant, current_dc_q,
                          current_qctx, current_height, current_width};

  // beat tokens
  logic [9:0] remaining;
  logic [4:0] last_col;
  logic [9:0] group_beats;

  assign last_col = 5'((8 << current_width) - COEFFS_PER_CYCLE);
  assign group_beats = SMALLEST_BEATS << ({1'b0, current_width} + {1'b0, current_height});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_kind <= IDLE;
      token_last <= 1'b0;
      token_read <= 1'b0;
      token_free <= 1'b0;
    end else begin
      token_read <= 1'b0;
      token_free <= 1'b0;
      token_last <= 1'b0;
      if (group_go) begin
        token_kind <= HEADER0;
      end else begin
        case (token_kind)
          HEADER0: begin
            token_kind <= HEADER1;
          end
          HEADER1: begin
            token_kind <= DATA;
            token_read <= 1'b1;
            token_free <= group_final;
          end
          DATA: begin
            if (token_last) begin
              token_kind <= IDLE;
            end else begin
              token_read <= token_select == LAST_SELECT;
              token_free <= (token_select == LAST_SELECT) & group_final;
              token_last <= remaining == 10'd1;
            end
          end
          default: begin
            token_kind <= IDLE;
          end
        endcase
      end
    end
  end

  // the token's counters are clocked from its second header beat to its last data beat
  logic token_enable;
  logic token_clk;

  assign token_enable = (token_kind == HEADER1) | (token_kind == DATA);

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_enable),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (token_kind == HEADER1) begin
      remaining <= group_beats - 10'd1;
      token_select <= 3'd0;
      token_address <= current_base;
      token_row <= 5'd0;
      token_col <= 5'd0;
    end else if (token_kind == DATA) begin
      remaining <= remaining - 10'd1;
      if (token_select == LAST_SELECT) begin
        token_select <= 3'd0;
        token_address <= token_address + 8'd1;
      end else begin
        token_select <= token_select + 3'd1;
      end
      if (token_col == last_col) begin
        token_col <= 5'd0;
        token_row <= token_row + 5'd1;
      end else begin
        token_col <= token_col + 5'(COEFFS_PER_CYCLE);
      end
    end
  end

  // records owed by each lane
  logic [2:0] owed [4];
  logic       lanes_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        owed[k] <= 3'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        owed[k] <= owed[k] + {2'd0, group_go & (upcoming_size > 3'(k))} - {2'd0, record_valid[k]};
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : owed_flag
    assign record_owed[k] = owed[k] != 3'd0;
  end

  always_comb begin
    lanes_idle = 1'b1;
    for (int k = 0; k < 4; k++) begin
      lanes_idle = lanes_idle & (owed[k] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= 1'b0;
    end else begin
      parked <= load & ~from_current & lanes_idle;
    end
  end

  // a block taken, groups left or records owed, for STATUS.drained
  always_ff @(posedge clk) begin
    busy <= next_valid | from_current | ~credits[4];
  end

  // with no token and no block, the token and prefetch gates stay closed
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (token_kind == IDLE) |-> !token_enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (!from_current && !next_valid) |-> !candidate_pop);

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

  // credits never exceed 16, so that bit 4 alone shows every record back, and they fall at a group start
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) credits <= 5'd16);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) group_go |=> !credits[4]);

  // with every credit back no token runs and no lane owes a record
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged)
    credits[4] |-> (token_kind == IDLE) && lanes_idle);

  // a popped block is in the next slot after its edge, and a block leaves the slots only at a group start
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) block_pop |=> next_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) (next_valid && !group_go) |=> next_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged)
    (from_current && !group_go) |=> from_current);

  // candidate words, queued or prefetched, belong to a block in the queue or the slots
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged)
    (candidate_valid || (prefetch_count != 3'd0)) |-> (block_valid || next_valid || from_current));

  // busy shows the slots and credits of the edge before
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged)
    busy == $past(next_valid || from_current || !credits[4]));

endmodule
