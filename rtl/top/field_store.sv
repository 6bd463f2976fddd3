module field_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         descriptor_push,
  input  logic [1:0]   descriptor_width,
  input  logic [1:0]   descriptor_height,
  output logic [11:0]  allocation,
  input  logic         sample_push,
  input  logic [1:0]   sample_field,
  input  logic [39:0]  sample_data,
  output logic [3:0]   sample_ready,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  input  logic         free_word,
  output logic [47:0]  committed,
  output logic [319:0] read_data
);

  // word pointers run modulo 4096; the SRAM address is the low byte
  logic [11:0] load_end;
  logic [11:0] free_pointer;
  logic [11:0] block_words;

  assign block_words = 12'd8 << ({1'b0, descriptor_width} + {1'b0, descriptor_height});
  assign allocation = load_end;

  // the pointers are clocked in reset and when they move
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (~rst_n | descriptor_push | free_word),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      load_end <= '0;
      free_pointer <= '0;
    end else begin
      if (descriptor_push) begin
        load_end <= load_end + block_words;
      end
      if (free_word) begin
        free_pointer <= free_pointer + 12'd1;
      end
    end
  end

  logic         access_enable [4];
  logic         access_write [4];
  logic [7:0]   access_address [4];
  logic [79:0]  access_data [4];
  logic [127:0] sram_read [4];

  // staging, two words per field
  for (genvar f = 0; f < 4; f++) begin : field
    logic [79:0] slot_data [2];
    logic [11:0] slot_address [2];
    logic        room [2];
    logic [1:0]  used;
    logic        head;
    logic        tail;
    logic        half;
    logic [11:0] next_address;
    logic        block_full;
    logic        beat;
    logic        word_done;
    logic        drain;

    assign block_full = next_address == load_end;
    assign sample_ready[f] = block_full | (used != 2'd2);
    assign beat = sample_push & (sample_field == 2'(f)) & ~block_full;
    assign word_done = beat & half;
    assign tail = head ^ used[0];
    assign drain = ~read_request & (used != 2'd0) & room[head];
    assign committed[12*f +: 12] = (used != 2'd0) ? slot_address[head] : next_address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used <= 2'd0;
        head <= 1'b0;
      end else begin
        used <= used + {1'b0, word_done} - {1'b0, drain};
        if (drain) begin
          head <= ~head;
        end
      end
    end

    // the write position is clocked in reset, for a new block and for a beat
    logic position_clk;

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (~rst_n | descriptor_push | beat),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (!rst_n) begin
        half <= 1'b0;
        next_address <= '0;
      end else begin
        if (descriptor_push) begin
          half <= 1'b0;
          next_address <= load_end;
        end else if (beat) begin
          half <= ~half;
          if (half) begin
            next_address <= next_address + 12'd1;
          end
        end
      end
    end

    // room in the SRAM for each staged word; the free pointer is a cycle old, which errs on the safe side
    for (genvar s = 0; s < 2; s++) begin : slot
      logic [11:0] address;
      logic        low_clk;
      logic        high_clk;
      logic [39:0] low_data;
      logic [39:0] high_data;
      logic [11:0] word_address;

      // staged halves, each clocked only when it is written
      clock_gate u_low_gate (
        .clk         (clk),
        .enable      (beat & ~half & (tail == 1'(s))),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (word_done & (tail == 1'(s))),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk) begin
        low_data <= sample_data;
      end

      always_ff @(posedge high_clk) begin
        high_data <= sample_data;
        word_address <= next_address;
      end

      assign slot_data[s] = {high_data, low_data};
      assign slot_address[s] = word_address;

      assign address = (word_done && tail == 1'(s)) ? next_address : slot_address[s];

      always_ff @(posedge clk) begin
        room[s] <= (address - free_pointer) < 12'd256;
      end
    end

    // SRAM port registers; lane reads win
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_enable[f] <= 1'b0;
        access_write[f] <= 1'b0;
      end else begin
        access_enable[f] <= read_request | drain;
        access_write[f] <= drain;
      end
    end

    // the SRAM reads its address only while enabled, so the address register is clocked only for an access
    logic        address_clk;
    logic        data_clk;
    logic [7:0]  address_stored;
    logic [79:0] data_stored;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (read_request | drain),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (drain),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk) begin
      address_stored <= read_request ? read_address : slot_address[head][7:0];
    end

    always_ff @(posedge data_clk) begin
      data_stored <= slot_data[head];
    end

    assign access_address[f] = address_stored;
    assign access_data[f] = data_stored;

    assign read_data[80*f +: 80] = sram_read[f][79:0];
  end

  sram_sp_256x128 u_field_src (
    .clk        (clk),
    .enable     (access_enable[0]),
    .write      (access_write[0]),
    .address    (access_address[0]),
    .write_data ({48'd0, access_data[0]}),
    .read_data  (sram_read[0])
  );

  sram_sp_256x128 u_field_p0 (
    .clk        (clk),
    .enable     (access_enable[1]),
    .write      (access_write[1]),
    .address    (access_address[1]),
    .write_data ({48'd0, access_data[1]}),
    .read_data  (sram_read[1])
  );

  sram_sp_256x128 u_field_p1 (
    .clk        (clk),
    .enable     (access_enable[2]),
    .write      (access_write[2]),
    .address    (access_address[2]),
    .write_data ({48'd0, access_data[2]}),
    .read_data  (sram_read[2])
  );

  sram_sp_256x128 u_field_intra (
    .clk        (clk),
    .enable     (access_enable[3]),
    .write      (access_write[3]),
    .address    (access_address[3]),
    .write_data ({48'd0, access_data[3]}),
    .read_data  (sram_read[3])
  );

endmodule
