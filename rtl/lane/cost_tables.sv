module cost_tables (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic [8:0]           write_address,
  input  logic [63:0]          write_data,
  input  logic                 read_enable0,
  input  logic [7:0]           read_address0,
  output logic [63:0]          read_data0,
  input  logic                 read_enable1,
  input  logic [7:0]           read_address1,
  output logic [63:0]          read_data1,
  output logic [47:0][15:0]    range_cost,
  output logic [15:0][15:0]    eob_cost,
  output logic [1:0][15:0]     skip_cost,
  output logic [1:0][15:0]     dcsign_cost
);

  logic        base_write;
  logic [7:0]  address0;
  logic [7:0]  address1;
  logic [63:0] macro_data0;
  logic [63:0] macro_data1;

  // base cost words, two copies
  assign base_write = write_valid & ~write_address[8];
  assign address0 = base_write ? write_address[7:0] : read_address0;
  assign address1 = base_write ? write_address[7:0] : read_address1;

  sram_sp_256x64 u_cost_copy0 (
    .clk        (clk),
    .enable     (base_write | read_enable0),
    .write      (base_write),
    .address    (address0),
    .write_data (write_data),
    .read_data  (macro_data0)
  );

  sram_sp_256x64 u_cost_copy1 (
    .clk        (clk),
    .enable     (base_write | read_enable1),
    .write      (base_write),
    .address    (address1),
    .write_data (write_data),
    .read_data  (macro_data1)
  );

  always_ff @(posedge clk) begin
    read_data0 <= macro_data0;
    read_data1 <= macro_data1;
  end

  // register table, clocked only on a write to it; the address picks the word
  logic table_write;
  logic table_clk;

  assign table_write = write_valid & write_address[8];

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (write_address[7:0] < 8'h30) begin
      range_cost[write_address[5:0]] <= write_data[15:0];
    end else if (write_address[7:4] == 4'h3) begin
      eob_cost[write_address[3:0]] <= write_data[15:0];
    end else if (write_address[7:1] == 7'h20) begin
      skip_cost[write_address[0]] <= write_data[15:0];
    end else if (write_address[7:1] == 7'h21) begin
      dcsign_cost[write_address[0]] <= write_data[15:0];
    end
  end

endmodule
