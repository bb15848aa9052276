// Result collector. We follow each read dispatched into the array with a marker of our
// own, take the west half of its slice from the bottom tile row when the marker says it
// has arrived, and join it with the east half, which arrives one cycle later. A read
// that the array does not serve passes no tile, so its slot on the read chain is zero.

module mta_collector
  import mta_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     read_dispatched,
  input  logic [CELL_COLS_PER_TILE*GROUP_BITS-1:0] west_read,
  input  logic [CELL_COLS_PER_TILE*GROUP_BITS-1:0] east_read,
  output logic                                     slice_valid,
  output logic [VECTOR_BITS-1:0]                   slice_data
);

  // The bottom tile of column 0 loads its read register TILE_ROWS + 1 cycles after
  // dispatch, one cycle after its bus registers.
  localparam int WEST_ARRIVAL = TILE_ROWS + 1;
  localparam int EAST_ARRIVAL = WEST_ARRIVAL + 1;

  // Read markers
  // Marker k is set k + 1 cycles after its read's dispatch. Decode hands us the read a
  // cycle after dispatch, already registered, so our line starts at stage 1.
  logic [EAST_ARRIVAL:1] marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker <= '0;
      slice_valid <= 1'b0;
    end else begin
      marker <= {marker[EAST_ARRIVAL-1:1], read_dispatched};
      slice_valid <= marker[EAST_ARRIVAL];
    end
  end

  // Alignment
  logic west_clk;
  logic slice_clk;
  logic [CELL_COLS_PER_TILE*GROUP_BITS-1:0] west_q;

  mta_clock_gate u_west_gate (
    .clk(clk),
    .enable(marker[WEST_ARRIVAL]),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_q <= west_read;
  end

  mta_clock_gate u_slice_gate (
    .clk(clk),
    .enable(marker[EAST_ARRIVAL]),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_data <= {east_read, west_q};
  end

endmodule
