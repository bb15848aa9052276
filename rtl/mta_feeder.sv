// Row and column feeders. Every bus starts at a dispatch register, then the row buses
// of tile row r pass r more registers and the column buses of tile column c pass c
// more, so both halves of an op meet in tile (r, c) r + c + 1 cycles after dispatch.
// Each 32-bit data register is clock gated by its own enable, like the tiles' bus
// registers.

module mta_feeder
  import mta_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // From decode and the queue head
  input  logic [CTRL_BITS-1:0]           ctrl,
  input  logic [ROWS-1:0]                row_enable,
  input  logic [COLS-1:0]                col_enable,
  input  logic [VECTOR_BITS-1:0]         row_data,
  input  logic [VECTOR_BITS-1:0]         col_data,

  // To the west edge of each tile row
  output logic [ROWS-1:0]                row_bus_en,
  output logic [VECTOR_BITS-1:0]         row_bus_data,

  // To the north edge of each tile column
  output logic [COLS-1:0]                col_bus_en,
  output logic [VECTOR_BITS-1:0]         col_bus_data,
  output logic [TILE_COLS*CTRL_BITS-1:0] col_bus_ctrl
);

  // Row buses
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    localparam int DEPTH = i / CELL_ROWS_PER_TILE + 1;

    logic enable_chain [DEPTH+1];
    logic [GROUP_BITS-1:0] data_chain [DEPTH+1];

    assign enable_chain[0] = row_enable[i];
    assign data_chain[0] = row_data[GROUP_BITS*i +: GROUP_BITS];

    for (genvar k = 1; k <= DEPTH; k++) begin : g_stage
      logic enable_q;
      logic stage_clk;
      logic [GROUP_BITS-1:0] data_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
        end else begin
          enable_q <= enable_chain[k-1];
        end
      end

      mta_clock_gate u_gate (
        .clk(clk),
        .enable(enable_chain[k-1]),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        data_q <= data_chain[k-1];
      end

      assign enable_chain[k] = enable_q;
      assign data_chain[k] = data_q;
    end

    assign row_bus_en[i] = enable_chain[DEPTH];
    assign row_bus_data[GROUP_BITS*i +: GROUP_BITS] = data_chain[DEPTH];
  end

  // Column buses
  for (genvar j = 0; j < COLS; j++) begin : g_column
    localparam int DEPTH = j / CELL_COLS_PER_TILE + 1;

    logic enable_chain [DEPTH+1];
    logic [GROUP_BITS-1:0] data_chain [DEPTH+1];

    assign enable_chain[0] = col_enable[j];
    assign data_chain[0] = col_data[GROUP_BITS*j +: GROUP_BITS];

    for (genvar k = 1; k <= DEPTH; k++) begin : g_stage
      logic enable_q;
      logic stage_clk;
      logic [GROUP_BITS-1:0] data_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
        end else begin
          enable_q <= enable_chain[k-1];
        end
      end

      mta_clock_gate u_gate (
        .clk(clk),
        .enable(enable_chain[k-1]),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        data_q <= data_chain[k-1];
      end

      assign enable_chain[k] = enable_q;
      assign data_chain[k] = data_q;
    end

    assign col_bus_en[j] = enable_chain[DEPTH];
    assign col_bus_data[GROUP_BITS*j +: GROUP_BITS] = data_chain[DEPTH];
  end

  // Control word
  logic [CTRL_BITS-1:0] ctrl_q [TILE_COLS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < TILE_COLS; c++) begin
        ctrl_q[c] <= '0;
      end
    end else begin
      ctrl_q[0] <= ctrl;
      for (int c = 1; c < TILE_COLS; c++) begin
        ctrl_q[c] <= ctrl_q[c-1];
      end
    end
  end

  for (genvar c = 0; c < TILE_COLS; c++) begin : g_ctrl
    assign col_bus_ctrl[CTRL_BITS*c +: CTRL_BITS] = ctrl_q[c];
  end

endmodule
