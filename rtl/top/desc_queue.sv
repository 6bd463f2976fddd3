module desc_queue #(
  parameter int BLOCKS = 12,
  parameter int CANDIDATES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        descriptor_push,
  output logic        descriptor_ready,
  input  logic [1:0]  descriptor_width,
  input  logic [1:0]  descriptor_height,
  input  logic [7:0]  descriptor_qindex,
  input  logic [5:0]  descriptor_count,
  input  logic [15:0] descriptor_lambda,
  input  logic [6:0]  descriptor_block_id,
  input  logic [11:0] descriptor_base,
  input  logic        candidate_push,
  output logic        candidate_ready,
  input  logic [17:0] candidate_word,
  output logic        block_valid,
  output logic [1:0]  block_width,
  output logic [1:0]  block_height,
  output logic [7:0]  block_qindex,
  output logic [5:0]  block_count,
  output logic [15:0] block_lambda,
  output logic [6:0]  block_id,
  output logic [11:0] block_base,
  input  logic        block_pop,
  output logic        candidate_valid,
  output logic [17:0] candidate_head,
  input  logic        candidate_pop,
  output logic        busy
);

  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int CANDIDATE_BITS = $clog2(CANDIDATES);
  localparam int GROUP = 8;
  localparam int GROUP_BITS = $clog2(GROUP);

  // block entries
  logic [52:0]           block_entry [BLOCKS];
  logic [BLOCK_BITS-1:0] block_write;
  logic [BLOCK_BITS-1:0] block_read;
  logic [BLOCK_BITS:0]   block_used;

  assign descriptor_ready = block_used != BLOCKS[BLOCK_BITS:0];
  assign block_valid = block_used != '0;

  // a block described, for STATUS.drained
  always_ff @(posedge clk) begin
    busy <= block_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_write <= '0;
      block_read <= '0;
      block_used <= '0;
    end else begin
      if (descriptor_push) begin
        block_write <= (block_write == BLOCK_BITS'(BLOCKS - 1)) ? '0 : block_write + 1'b1;
      end
      if (block_pop) begin
        block_read <= (block_read == BLOCK_BITS'(BLOCKS - 1)) ? '0 : block_read + 1'b1;
      end
      block_used <= block_used + descriptor_push - block_pop;
    end
  end

  // one clock gate per entry, so an entry is clocked only when it is written
  for (genvar i = 0; i < BLOCKS; i++) begin : block_slot
    logic        entry_clk;
    logic [52:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (descriptor_push & (block_write == BLOCK_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {descriptor_base, descriptor_block_id, descriptor_lambda, descriptor_count, descriptor_qindex,
                 descriptor_height, descriptor_width};
    end

    assign block_entry[i] = stored;
  end

  assign {block_base, block_id, block_lambda, block_count, block_qindex, block_height, block_width} =
    block_entry[block_read];

  // candidate words
  logic [17:0]               candidate_entry [CANDIDATES];
  logic [CANDIDATE_BITS-1:0] candidate_write;
  logic [CANDIDATE_BITS-1:0] candidate_read;
  logic [CANDIDATE_BITS:0]   candidate_used;

  assign candidate_ready = candidate_used != CANDIDATES[CANDIDATE_BITS:0];
  assign candidate_valid = candidate_used != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_write <= '0;
      candidate_read <= '0;
      candidate_used <= '0;
    end else begin
      candidate_write <= candidate_write + candidate_push;
      candidate_read <= candidate_read + candidate_pop;
      candidate_used <= candidate_used + candidate_push - candidate_pop;
    end
  end

  // a gate for each group of eight words, and one for each word behind it, so that an idle queue clocks
  // only the group gates
  for (genvar g = 0; g < CANDIDATES / GROUP; g++) begin : candidate_group
    logic group_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate_push & (candidate_write[CANDIDATE_BITS-1:GROUP_BITS] == (CANDIDATE_BITS-GROUP_BITS)'(g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar w = 0; w < GROUP; w++) begin : word
      logic        word_clk;
      logic [17:0] stored;

      clock_gate u_gate (
        .clk         (group_clk),
        .enable      (candidate_write[GROUP_BITS-1:0] == GROUP_BITS'(w)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= candidate_word;
      end

      assign candidate_entry[GROUP * g + w] = stored;
    end
  end

  assign candidate_head = candidate_entry[candidate_read];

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

  // a described block shows in block_valid from its push, and busy follows one edge later
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) descriptor_push |=> block_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !judged) busy == $past(block_valid));

endmodule
