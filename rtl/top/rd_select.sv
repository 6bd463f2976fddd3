module rd_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   record_owed,
  input  logic [3:0]   record_valid,
  input  logic [223:0] record_data,
  input  logic         group_push,
  input  logic [1:0]   group_size,
  input  logic         group_last,
  input  logic         block_start,
  input  logic [6:0]   block_start_id,
  input  logic [15:0]  block_start_lambda,
  output logic         result_valid,
  output logic [63:0]  result_data
);

  // groups and blocks in flight; record credits bound both
  logic [2:0]  group_entry [16];
  logic [3:0]  group_write;
  logic [3:0]  group_read;
  logic [4:0]  group_used;
  logic [22:0] block_entry [8];
  logic [2:0]  block_write;
  logic [2:0]  block_read;

  // the group being served
  logic        group_valid;
  logic [1:0]  group_lanes;
  logic        group_final;
  logic        group_load;

  // two holding registers per lane, served in candidate order
  logic [1:0]  hold_count [4];
  logic        hold_write [4];
  logic        hold_read [4];
  logic        hold_valid [4];
  logic [55:0] hold_data [4];
  logic [1:0]  lane;
  logic [1:0]  pause;
  logic        first;
  logic        take;
  logic        group_end;
  logic        block_end;

  // records are registered at the top's edge; a lane's edge register is clocked only while the lane owes
  // a record
  logic        edge_valid [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        edge_valid[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        edge_valid[k] <= record_valid[k];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : column
    logic        edge_clk;
    logic [55:0] edge_stored;
    logic        first_clk;
    logic        second_clk;
    logic [55:0] first_stored;
    logic [55:0] second_stored;

    clock_gate u_edge_gate (
      .clk         (clk),
      .enable      (record_owed[k]),
      .test_enable (scan_en),
      .gated_clk   (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      edge_stored <= record_data[56*k +: 56];
    end

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (edge_valid[k] & ~hold_write[k]),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (edge_valid[k] & hold_write[k]),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_stored <= edge_stored;
    end

    always_ff @(posedge second_clk) begin
      second_stored <= edge_stored;
    end

    assign hold_valid[k] = hold_count[k] != 2'd0;
    assign hold_data[k] = hold_read[k] ? second_stored : first_stored;

    // a record that finds both registers full is lost
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      edge_valid[k] |-> hold_count[k] != 2'd2 || (take && lane == 2'(k)));
  end

  assign take = group_valid & hold_valid[lane] & (pause == 2'd0);
  assign group_end = lane == group_lanes;
  assign block_end = group_end & group_final;
  assign group_load = (group_used != 5'd0) & (~group_valid | (take & group_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write <= 4'd0;
      group_read <= 4'd0;
      group_used <= 5'd0;
      group_valid <= 1'b0;
      block_write <= 3'd0;
      block_read <= 3'd0;
      lane <= 2'd0;
      pause <= 2'd0;
      first <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        hold_count[k] <= 2'd0;
        hold_write[k] <= 1'b0;
        hold_read[k] <= 1'b0;
      end
    end else begin
      group_write <= group_write + {3'd0, group_push};
      group_read <= group_read + {3'd0, group_load};
      group_used <= group_used + {4'd0, group_push} - {4'd0, group_load};
      if (group_load) begin
        group_valid <= 1'b1;
      end else if (take && group_end) begin
        group_valid <= 1'b0;
      end
      block_write <= block_write + {2'd0, block_start};
      block_read <= block_read + {2'd0, take & block_end};
      if (take && block_end) begin
        pause <= 2'd3;
      end else if (pause != 2'd0) begin
        pause <= pause - 2'd1;
      end
      if (take) begin
        lane <= group_end ? 2'd0 : lane + 2'd1;
        first <= block_end;
      end
      for (int k = 0; k < 4; k++) begin
        hold_count[k] <= hold_count[k] + {1'b0, edge_valid[k]} - {1'b0, take && lane == 2'(k)};
        hold_write[k] <= hold_write[k] ^ edge_valid[k];
        hold_read[k] <= hold_read[k] ^ (take && lane == 2'(k));
      end
    end
  end

  logic group_enable;
  logic group_clk;

  assign group_enable = group_push | group_load;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (group_push) begin
      group_entry[group_write] <= {group_last, group_size};
    end
    if (group_load) begin
      {group_final, group_lanes} <= group_entry[group_read];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : block_slot
    logic        entry_clk;
    logic [22:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (block_start & (block_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {block_start_id, block_start_lambda};
    end

    assign block_entry[i] = stored;
  end

  // cost pipeline: J = lambda x rate + distortion x 2^16
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [55:0] s1_record;
  logic [6:0]  s1_id;
  logic [15:0] s1_lambda;
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic [7:0]  s2_tag;
  logic [25:0] s2_distortion;
  logic [6:0]  s2_id;
  logic [23:0] s2_product0;
  logic [23:0] s2_product1;
  logic [21:0] s2_product2;
  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic [7:0]  s3_tag;
  logic [6:0]  s3_id;
  logic [42:0] s3_cost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= take;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // each stage's data is clocked only behind a valid
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic best_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_first <= first;
    s1_last <= block_end;
    s1_record <= hold_data[lane];
    {s1_id, s1_lambda} <= block_entry[block_read];
  end

  always_ff @(posedge s2_clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_tag <= s1_record[55:48];
    s2_distortion <= s1_record[25:0];
    s2_id <= s1_id;
    s2_product0 <= s1_lambda * s1_record[33:26];
    s2_product1 <= s1_lambda * s1_record[41:34];
    s2_product2 <= s1_lambda * s1_record[47:42];
  end

  always_ff @(posedge s3_clk) begin
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_tag <= s2_tag;
    s3_id <= s2_id;
    s3_cost <= {19'd0, s2_product0} + {11'd0, s2_product1, 8'd0} + {5'd0, s2_product2, 16'd0} +
               {1'b0, s2_distortion, 16'd0};
  end

  // best of the block; ties keep the earlier candidate
  logic [42:0] best_cost;
  logic [7:0]  best_tag;
  logic        winner_due;
  logic [6:0]  winner_id;
  logic        better;

  assign better = s3_first | (s3_cost < best_cost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_due <= 1'b0;
    end else begin
      winner_due <= s3_valid & s3_last;
    end
  end

  always_ff @(posedge best_clk) begin
    if (better) begin
      best_cost <= s3_cost;
      best_tag <= s3_tag;
    end
    winner_id <= s3_id;
  end

  // candidate records leave from the first stage, the winner after the last candidate's cost; the pause
  // after a block's last candidate keeps the next block's records behind the winner
  assign result_valid = s1_valid | winner_due;
  assign result_data = winner_due ? {1'b1, winner_id, best_tag, 5'd0, best_cost} : {1'b0, s1_id, s1_record};

  // with no group, no record owed and the cost pipeline empty, the group and first stage gates are closed
  logic quiet;

  assign quiet = !group_push && !group_valid && (group_used == 5'd0) && !s1_valid && !s2_valid && !s3_valid &&
                 (record_owed == 4'd0);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) quiet |-> !group_enable && !take);

endmodule
