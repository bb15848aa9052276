// Tile of two element rows by four element columns. Every bus is registered on entry,
// and that register drives both the cells and the twin pin on the far edge, so
// neighbouring tiles talk flop to flop. The read chain is registered at the south edge:
// a read whose row enable is set here replaces the chain with that element row.

module mta_tile
  import mta_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       sync_rst_n,
  input  logic [CELL_ROWS_PER_TILE*GROUP_BITS-1:0]   row_in_data,
  input  logic [CELL_ROWS_PER_TILE-1:0]              row_in_en,
  output logic [CELL_ROWS_PER_TILE*GROUP_BITS-1:0]   row_out_data,
  output logic [CELL_ROWS_PER_TILE-1:0]              row_out_en,
  input  logic [CELL_COLS_PER_TILE*GROUP_BITS-1:0]   col_in_data,
  input  logic [CELL_COLS_PER_TILE-1:0]              col_in_en,
  input  logic [CTRL_BITS-1:0]                       col_in_ctrl,
  output logic [CELL_COLS_PER_TILE*GROUP_BITS-1:0]   col_out_data,
  output logic [CELL_COLS_PER_TILE-1:0]              col_out_en,
  output logic [CTRL_BITS-1:0]                       col_out_ctrl,
  input  logic [CELL_COLS_PER_TILE*GROUP_BITS-1:0]   rd_in,
  output logic [CELL_COLS_PER_TILE*GROUP_BITS-1:0]   rd_out,
  input  logic                                       scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]                scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]                scan_out
);

  localparam int OPERAND_BITS = 8 * MULTS_PER_CELL;

  // Valid, enables and control word
  // These load every cycle, so an idle cycle or a narrower mask clears them.
  logic [CELL_ROWS_PER_TILE-1:0] row_en_q;
  logic [CELL_COLS_PER_TILE-1:0] col_en_q;
  logic [CTRL_BITS-1:0] ctrl_q;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      row_en_q <= '0;
      col_en_q <= '0;
      ctrl_q <= '0;
    end else begin
      row_en_q <= row_in_en;
      col_en_q <= col_in_en;
      ctrl_q <= col_in_ctrl;
    end
  end

  assign row_out_en = row_en_q;
  assign col_out_en = col_en_q;
  assign col_out_ctrl = ctrl_q;

  // Row bus data
  // At two multipliers a cell, the pass bit picks which half of each group it multiplies.
  logic [GROUP_BITS-1:0] row_data [CELL_ROWS_PER_TILE];
  logic [OPERAND_BITS-1:0] row_bytes [CELL_ROWS_PER_TILE];

  for (genvar i = 0; i < CELL_ROWS_PER_TILE; i++) begin : g_row_bus
    logic row_clk;
    logic [GROUP_BITS-1:0] row_data_q;

    mta_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_in_en[i]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data_q <= row_in_data[GROUP_BITS*i +: GROUP_BITS];
    end

    assign row_data[i] = row_data_q;
    assign row_out_data[GROUP_BITS*i +: GROUP_BITS] = row_data_q;

    if (BEATS_PER_MOPA == 1) begin : g_whole
      assign row_bytes[i] = row_data_q;
    end else begin : g_half
      assign row_bytes[i] = ctrl_q[CTRL_PASS] ? row_data_q[GROUP_BITS-1 -: OPERAND_BITS] : row_data_q[OPERAND_BITS-1:0];
    end
  end

  // Column bus data
  logic [GROUP_BITS-1:0] col_data [CELL_COLS_PER_TILE];
  logic [OPERAND_BITS-1:0] col_bytes [CELL_COLS_PER_TILE];

  for (genvar k = 0; k < CELL_COLS_PER_TILE; k++) begin : g_col_bus
    logic col_clk;
    logic [GROUP_BITS-1:0] col_data_q;

    mta_clock_gate u_col_gate (
      .clk(clk),
      .enable(col_in_en[k]),
      .test_enable(scan_en),
      .gated_clk(col_clk)
    );

    always_ff @(posedge col_clk) begin
      col_data_q <= col_in_data[GROUP_BITS*k +: GROUP_BITS];
    end

    assign col_data[k] = col_data_q;
    assign col_out_data[GROUP_BITS*k +: GROUP_BITS] = col_data_q;

    if (BEATS_PER_MOPA == 1) begin : g_whole
      assign col_bytes[k] = col_data_q;
    end else begin : g_half
      assign col_bytes[k] = ctrl_q[CTRL_PASS] ? col_data_q[GROUP_BITS-1 -: OPERAND_BITS] : col_data_q[OPERAND_BITS-1:0];
    end
  end

  // Cells
  logic [GROUP_BITS-1:0] read_data [CELL_ROWS_PER_TILE][CELL_COLS_PER_TILE];

  for (genvar i = 0; i < CELL_ROWS_PER_TILE; i++) begin : g_row
    for (genvar k = 0; k < CELL_COLS_PER_TILE; k++) begin : g_col
      mta_cell u_cell (
        .clk(clk),
        .scan_en(scan_en),
        .valid(ctrl_q[CTRL_VALID]),
        .op(ctrl_q[CTRL_OP_LSB +: 3]),
        .za(ctrl_q[CTRL_ZA_LSB +: 2]),
        .row_en(row_en_q[i]),
        .col_en(col_en_q[k]),
        .row_data(row_data[i]),
        .col_data(col_data[k]),
        .row_bytes(row_bytes[i]),
        .col_bytes(col_bytes[k]),
        .read_data(read_data[i][k])
      );
    end
  end

  // Read chain
  // Each cell returns zero unless it is read, so the element row is an OR of the rows.
  logic read_here;
  logic [CELL_COLS_PER_TILE*GROUP_BITS-1:0] rd_d;
  logic [CELL_COLS_PER_TILE*GROUP_BITS-1:0] rd_q;

  assign read_here = ctrl_q[CTRL_VALID] & (ctrl_q[CTRL_OP_LSB +: 3] == CTRL_OP_READ) & (|row_en_q);

  always_comb begin
    rd_d = rd_in;
    if (read_here) begin
      rd_d = '0;
      for (int i = 0; i < CELL_ROWS_PER_TILE; i++) begin
        for (int k = 0; k < CELL_COLS_PER_TILE; k++) begin
          rd_d[GROUP_BITS*k +: GROUP_BITS] = rd_d[GROUP_BITS*k +: GROUP_BITS] | read_data[i][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_q <= rd_d;
  end

  assign rd_out = rd_q;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
