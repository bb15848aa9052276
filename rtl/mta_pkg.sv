// Helmsley-MTA shared sizes and encodings

`ifndef MTA_MULTS_PER_CELL
`define MTA_MULTS_PER_CELL 4
`endif

package mta_pkg;

  // Array shape
  localparam int ROWS = 8;
  localparam int COLS = 8;
  localparam int ZA_TILES = 4;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 2;
  localparam int CELL_ROWS_PER_TILE = 2;
  localparam int CELL_COLS_PER_TILE = 4;
  localparam int GROUP_BITS = 32;
  localparam int VECTOR_BITS = 256;
  localparam int OP_BITS = 64;

  // Multipliers per cell: 4 planned, 2 legal (two beats per accumulate)
  localparam int MULTS_PER_CELL = `MTA_MULTS_PER_CELL;
  localparam int BEATS_PER_MOPA = 4 / MULTS_PER_CELL;

  // Op kinds at the issue port
  localparam logic [3:0] KIND_MOPA = 4'b0001;
  localparam logic [3:0] KIND_WRITE_H = 4'b0010;
  localparam logic [3:0] KIND_WRITE_V = 4'b0011;
  localparam logic [3:0] KIND_ZERO = 4'b0100;
  localparam logic [3:0] KIND_READ_H = 4'b1000;
  localparam logic [3:0] KIND_READ_V = 4'b1001;

  // Op fields
  localparam int OP_KIND_LSB = 0;
  localparam int OP_ZA_LSB = 4;
  localparam int OP_SLICE_LSB = 8;
  localparam int OP_RMASK_LSB = 16;
  localparam int OP_CMASK_LSB = 24;

  // Tile control word on the column buses
  localparam int CTRL_BITS = 8;
  localparam logic [2:0] CTRL_OP_ACC = 3'b001;
  localparam logic [2:0] CTRL_OP_WRITE_COL = 3'b010;
  localparam logic [2:0] CTRL_OP_WRITE_ROW = 3'b011;
  localparam logic [2:0] CTRL_OP_ZERO = 3'b100;
  localparam logic [2:0] CTRL_OP_READ = 3'b101;

  localparam int CTRL_VALID = 0;
  localparam int CTRL_OP_LSB = 1;
  localparam int CTRL_ZA_LSB = 4;
  localparam int CTRL_PASS = 6;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 11;

  // Register ring
  localparam int RING_BITS = 48;

endpackage
