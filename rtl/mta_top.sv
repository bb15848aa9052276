// Helmsley-MTA top. Ops enter through the issue register and the operand queue, decode
// sends them through the row and column feeders into the 4 x 2 array of tiles as a
// diagonal wavefront, and slices read from the bottom tile row are collected into the
// result queue and leave through a result register with a skid slot. The register ring
// endpoint runs on ring_clk and reaches the core's registers and power controls through
// request and acknowledge handshakes.

module mta_top
  import mta_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  // Issue port
  input  logic                         issue_valid,
  output logic                         issue_ready,
  input  logic [OP_BITS-1:0]           issue_op,
  input  logic [VECTOR_BITS-1:0]       issue_row_data,
  input  logic [VECTOR_BITS-1:0]       issue_col_data,

  // Result port
  output logic                         result_valid,
  input  logic                         result_ready,
  output logic [VECTOR_BITS-1:0]       result_data,

  // Register ring
  input  logic [RING_BITS-1:0]         ring_in,
  output logic [RING_BITS-1:0]         ring_out,

  // Scan
  input  logic                         scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  localparam int OP_WORD_BITS = 32;
  localparam int ENTRY_BITS = OP_WORD_BITS + 2 * VECTOR_BITS;
  localparam int TILES = TILE_ROWS * TILE_COLS;
  localparam int TILE_ROW_BITS = CELL_ROWS_PER_TILE * GROUP_BITS;
  localparam int TILE_COL_BITS = CELL_COLS_PER_TILE * GROUP_BITS;
  localparam int OP_SLOTS = 128;
  localparam logic [4:0] ACTIVE_CYCLES = 5'd16;

  // Core reset
  // The port gate closes the ports on the first edge after rst_n falls, and the
  // control logic resets from it one edge later.
  logic core_sync_rst_n;
  logic core_port_gate;
  logic control_rst_n;

  mta_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(core_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    core_port_gate <= core_sync_rst_n;
  end

  assign control_rst_n = core_port_gate;

  // Tile resets
  // Every tile gets its own copy, placed beside it. The keep attribute stops synthesis
  // from merging the copies into one register.
  logic [TILES-1:0] tile_rst_n;

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_q <= control_rst_n;
    end

    assign tile_rst_n[t] = copy_q;
  end

  // Ring reset
  logic ring_sync_rst_n;
  logic ring_port_gate;
  logic [RING_BITS-1:0] ring_out_q;

  mta_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .sync_rst_n(ring_sync_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_port_gate <= ring_sync_rst_n;
  end

  assign ring_out = ring_out_q & {RING_BITS{ring_port_gate}};

  // Issue register
  // Bits 63:32 of an op are ignored, so we queue only the low word.
  logic controls_ready;
  logic [7:0] op_level;
  logic accept;
  logic issue_loaded;
  logic [ENTRY_BITS-1:0] issue_entry;

  assign issue_ready = core_port_gate & controls_ready & (op_level != 8'(OP_SLOTS));
  assign accept = issue_valid & issue_ready;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      issue_loaded <= 1'b0;
    end else begin
      issue_loaded <= accept;
    end
  end

  logic issue_clk;

  mta_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_entry <= {issue_op[OP_WORD_BITS-1:0], issue_col_data, issue_row_data};
  end

  logic [OP_BITS-OP_WORD_BITS-1:0] issue_op_high_unused;

  assign issue_op_high_unused = issue_op[OP_BITS-1:OP_WORD_BITS];

  // Operand queue
  logic head_valid;
  logic head_take;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] follow_entry;

  mta_queue #(
    .WIDTH(ENTRY_BITS)
  ) u_op_queue (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .in_valid(issue_loaded),
    .in_data(issue_entry),
    .out_valid(head_valid),
    .out_data(head_entry),
    .follow_data(follow_entry),
    .out_take(head_take)
  );

  logic [2*VECTOR_BITS-1:0] follow_vectors_unused;

  assign follow_vectors_unused = follow_entry[2*VECTOR_BITS-1:0];

  // Ops held between acceptance and dispatch
  // We count a dispatch from the cycle after it, so issue_ready may stay low one cycle
  // longer than it has to, and never lets a 129th op in.
  logic head_taken;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      head_taken <= 1'b0;
      op_level <= '0;
    end else begin
      head_taken <= head_take;
      op_level <= op_level + 8'(accept) - 8'(head_taken);
    end
  end

  // Decode and scoreboard
  logic [1:0] throttle;
  logic result_taken;
  logic [7:0] result_level;
  logic array_dispatch;
  logic read_dispatched;
  logic [CTRL_BITS-1:0] dispatch_ctrl;
  logic [ROWS-1:0] dispatch_row_enable;
  logic [COLS-1:0] dispatch_col_enable;
  logic mopa_event;
  logic stall_event;
  logic drop_event;
  logic unsupported_event;

  mta_decode u_decode (
    .clk(clk),
    .rst_n(control_rst_n),
    .head_valid(head_valid),
    .head_op(head_entry[2*VECTOR_BITS +: OP_WORD_BITS]),
    .follow_op(follow_entry[2*VECTOR_BITS +: OP_WORD_BITS]),
    .head_take(head_take),
    .throttle(throttle),
    .result_taken(result_taken),
    .result_level(result_level),
    .array_dispatch(array_dispatch),
    .read_dispatched(read_dispatched),
    .ctrl(dispatch_ctrl),
    .row_enable(dispatch_row_enable),
    .col_enable(dispatch_col_enable),
    .mopa_event(mopa_event),
    .stall_event(stall_event),
    .drop_event(drop_event),
    .unsupported_event(unsupported_event)
  );

  // Feeders
  logic [ROWS-1:0] row_bus_en;
  logic [VECTOR_BITS-1:0] row_bus_data;
  logic [COLS-1:0] col_bus_en;
  logic [VECTOR_BITS-1:0] col_bus_data;
  logic [TILE_COLS*CTRL_BITS-1:0] col_bus_ctrl;

  mta_feeder u_feeder (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .ctrl(dispatch_ctrl),
    .row_enable(dispatch_row_enable),
    .col_enable(dispatch_col_enable),
    .row_data(head_entry[0 +: VECTOR_BITS]),
    .col_data(head_entry[VECTOR_BITS +: VECTOR_BITS]),
    .row_bus_en(row_bus_en),
    .row_bus_data(row_bus_data),
    .col_bus_en(col_bus_en),
    .col_bus_data(col_bus_data),
    .col_bus_ctrl(col_bus_ctrl)
  );

  // Array clock gate
  // The gate stays open for 16 cycles after a dispatch, which covers the wavefront
  // through the last tile and the cycles that clear its bus registers.
  logic idle_gate_en;
  logic clock_gate_override;
  logic [4:0] active_count;
  logic array_active;
  logic array_reset;
  logic array_clk;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      active_count <= '0;
    end else if (array_dispatch) begin
      active_count <= ACTIVE_CYCLES;
    end else if (active_count != 5'd0) begin
      active_count <= active_count - 5'd1;
    end
  end

  assign array_active = head_valid | (active_count != 5'd0);
  assign array_reset = ~control_rst_n | ~(&tile_rst_n);

  mta_clock_gate u_array_clock_gate (
    .clk(clk),
    .enable(array_active | array_reset | ~idle_gate_en | clock_gate_override),
    .test_enable(scan_en),
    .gated_clk(array_clk)
  );

  // Tile array
  // Buses run west to east along a tile row and north to south down a tile column.
  logic [TILE_ROW_BITS-1:0] row_data [TILE_ROWS][TILE_COLS+1];
  logic [CELL_ROWS_PER_TILE-1:0] row_en [TILE_ROWS][TILE_COLS+1];
  logic [TILE_COL_BITS-1:0] col_data [TILE_ROWS+1][TILE_COLS];
  logic [CELL_COLS_PER_TILE-1:0] col_en [TILE_ROWS+1][TILE_COLS];
  logic [CTRL_BITS-1:0] col_ctrl [TILE_ROWS+1][TILE_COLS];
  logic [TILE_COL_BITS-1:0] read_chain [TILE_ROWS+1][TILE_COLS];
  logic [TILE_SCAN_CHAINS-1:0] scan_chain [TILE_ROWS+1][TILE_COLS];

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_west
    assign row_data[r][0] = row_bus_data[TILE_ROW_BITS*r +: TILE_ROW_BITS];
    assign row_en[r][0] = row_bus_en[CELL_ROWS_PER_TILE*r +: CELL_ROWS_PER_TILE];
  end

  // Scan entry registers
  // Chains 0 to 7 enter the array at tile row 0, 255 um from their pins on the south edge.
  // One plain register per chain, placed on the way, splits that wire into two full cycles.
  // It shifts in both modes and stays out of the flow's scan swap (SCAN_EXCLUDE).
  logic [TILE_SCAN_CHAINS*TILE_COLS-1:0] scan_entry_q;

  always_ff @(posedge clk) begin
    scan_entry_q <= scan_in[TILE_SCAN_CHAINS*TILE_COLS-1:0];
  end

  for (genvar c = 0; c < TILE_COLS; c++) begin : g_north
    assign col_data[0][c] = col_bus_data[TILE_COL_BITS*c +: TILE_COL_BITS];
    assign col_en[0][c] = col_bus_en[CELL_COLS_PER_TILE*c +: CELL_COLS_PER_TILE];
    assign col_ctrl[0][c] = col_bus_ctrl[CTRL_BITS*c +: CTRL_BITS];
    assign read_chain[0][c] = '0;
    assign scan_chain[0][c] = scan_entry_q[TILE_SCAN_CHAINS*c +: TILE_SCAN_CHAINS];
    assign scan_out[TILE_SCAN_CHAINS*c +: TILE_SCAN_CHAINS] = scan_chain[TILE_ROWS][c];
  end

  mta_tile u_tile_r0_c0 (
    .clk(array_clk),
    .sync_rst_n(tile_rst_n[0]),
    .row_in_data(row_data[0][0]),
    .row_in_en(row_en[0][0]),
    .row_out_data(row_data[0][1]),
    .row_out_en(row_en[0][1]),
    .col_in_data(col_data[0][0]),
    .col_in_en(col_en[0][0]),
    .col_in_ctrl(col_ctrl[0][0]),
    .col_out_data(col_data[1][0]),
    .col_out_en(col_en[1][0]),
    .col_out_ctrl(col_ctrl[1][0]),
    .rd_in(read_chain[0][0]),
    .rd_out(read_chain[1][0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0][0]),
    .scan_out(scan_chain[1][0])
  );

  mta_tile u_tile_r0_c1 (
    .clk(array_clk),
    .sync_rst_n(tile_rst_n[1]),
    .row_in_data(row_data[0][1]),
    .row_in_en(row_en[0][1]),
    .row_out_data(row_data[0][2]),
    .row_out_en(row_en[0][2]),
    .col_in_data(col_data[0][1]),
    .col_in_en(col_en[0][1]),
    .col_in_ctrl(col_ctrl[0][1]),
    .col_out_data(col_data[1][1]),
    .col_out_en(col_en[1][1]),
    .col_out_ctrl(col_ctrl[1][1]),
    .rd_in(read_chain[0][1]),
    .rd_out(read_chain[1][1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0][1]),
    .scan_out(scan_chain[1][1])
  );

  mta_tile u_tile_r1_c0 (
    .clk(array_clk),
    .sync_rst_n(tile_rst_n[2]),
    .row_in_data(row_data[1][0]),
    .row_in_en(row_en[1][0]),
    .row_out_data(row_data[1][1]),
    .row_out_en(row_en[1][1]),
    .col_in_data(col_data[1][0]),
    .col_in_en(col_en[1][0]),
    .col_in_ctrl(col_ctrl[1][0]),
    .col_out_data(col_data[2][0]),
    .col_out_en(col_en[2][0]),
    .col_out_ctrl(col_ctrl[2][0]),
    .rd_in(read_chain[1][0]),
    .rd_out(read_chain[2][0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1][0]),
    .scan_out(scan_chain[2][0])
  );

  mta_tile u_tile_r1_c1 (
    .clk(array_clk),
    .sync_rst_n(tile_rst_n[3]),
    .row_in_data(row_data[1][1]),
    .row_in_en(row_en[1][1]),
    .row_out_data(row_data[1][2]),
    .row_out_en(row_en[1][2]),
    .col_in_data(col_data[1][1]),
    .col_in_en(col_en[1][1]),
    .col_in_ctrl(col_ctrl[1][1]),
    .col_out_data(col_data[2][1]),
    .col_out_en(col_en[2][1]),
    .col_out_ctrl(col_ctrl[2][1]),
    .rd_in(read_chain[1][1]),
    .rd_out(read_chain[2][1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1][1]),
    .scan_out(scan_chain[2][1])
  );

  mta_tile u_tile_r2_c0 (
    .clk(array_clk),
    .sync_rst_n(tile_rst_n[4]),
    .row_in_data(row_data[2][0]),
    .row_in_en(row_en[2][0]),
    .row_out_data(row_data[2][1]),
    .row_out_en(row_en[2][1]),
    .col_in_data(col_data[2][0]),
    .col_in_en(col_en[2][0]),
    .col_in_ctrl(col_ctrl[2][0]),
    .col_out_data(col_data[3][0]),
    .col_out_en(col_en[3][0]),
    .col_out_ctrl(col_ctrl[3][0]),
    .rd_in(read_chain[2][0]),
    .rd_out(read_chain[3][0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2][0]),
    .scan_out(scan_chain[3][0])
  );

  mta_tile u_tile_r2_c1 (
    .clk(array_clk),
    .sync_rst_n(tile_rst_n[5]),
    .row_in_data(row_data[2][1]),
    .row_in_en(row_en[2][1]),
    .row_out_data(row_data[2][2]),
    .row_out_en(row_en[2][2]),
    .col_in_data(col_data[2][1]),
    .col_in_en(col_en[2][1]),
    .col_in_ctrl(col_ctrl[2][1]),
    .col_out_data(col_data[3][1]),
    .col_out_en(col_en[3][1]),
    .col_out_ctrl(col_ctrl[3][1]),
    .rd_in(read_chain[2][1]),
    .rd_out(read_chain[3][1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2][1]),
    .scan_out(scan_chain[3][1])
  );

  mta_tile u_tile_r3_c0 (
    .clk(array_clk),
    .sync_rst_n(tile_rst_n[6]),
    .row_in_data(row_data[3][0]),
    .row_in_en(row_en[3][0]),
    .row_out_data(row_data[3][1]),
    .row_out_en(row_en[3][1]),
    .col_in_data(col_data[3][0]),
    .col_in_en(col_en[3][0]),
    .col_in_ctrl(col_ctrl[3][0]),
    .col_out_data(col_data[4][0]),
    .col_out_en(col_en[4][0]),
    .col_out_ctrl(col_ctrl[4][0]),
    .rd_in(read_chain[3][0]),
    .rd_out(read_chain[4][0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3][0]),
    .scan_out(scan_chain[4][0])
  );

  mta_tile u_tile_r3_c1 (
    .clk(array_clk),
    .sync_rst_n(tile_rst_n[7]),
    .row_in_data(row_data[3][1]),
    .row_in_en(row_en[3][1]),
    .row_out_data(row_data[3][2]),
    .row_out_en(row_en[3][2]),
    .col_in_data(col_data[3][1]),
    .col_in_en(col_en[3][1]),
    .col_in_ctrl(col_ctrl[3][1]),
    .col_out_data(col_data[4][1]),
    .col_out_en(col_en[4][1]),
    .col_out_ctrl(col_ctrl[4][1]),
    .rd_in(read_chain[3][1]),
    .rd_out(read_chain[4][1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3][1]),
    .scan_out(scan_chain[4][1])
  );

  // The east and south edges of the array lead nowhere
  logic [TILE_ROWS*(TILE_ROW_BITS+CELL_ROWS_PER_TILE)-1:0] east_edge_unused;
  logic [TILE_COLS*(TILE_COL_BITS+CELL_COLS_PER_TILE+CTRL_BITS)-1:0] south_edge_unused;

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_east
    assign east_edge_unused[(TILE_ROW_BITS+CELL_ROWS_PER_TILE)*r +: TILE_ROW_BITS+CELL_ROWS_PER_TILE] = {row_en[r][TILE_COLS], row_data[r][TILE_COLS]};
  end

  for (genvar c = 0; c < TILE_COLS; c++) begin : g_south
    assign south_edge_unused[(TILE_COL_BITS+CELL_COLS_PER_TILE+CTRL_BITS)*c +: TILE_COL_BITS+CELL_COLS_PER_TILE+CTRL_BITS] = {col_ctrl[TILE_ROWS][c], col_en[TILE_ROWS][c], col_data[TILE_ROWS][c]};
  end

  // Top scan chains are stitched by the flow
  logic [TOP_SCAN_CHAINS-TILES-1:0] top_scan_in_unused;

  assign top_scan_in_unused = scan_in[TOP_SCAN_CHAINS-1:TILES];
  assign scan_out[TOP_SCAN_CHAINS-1:TILES] = '0;

  // Result collector
  logic slice_valid;
  logic [VECTOR_BITS-1:0] slice_data;

  mta_collector u_collector (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .read_dispatched(read_dispatched),
    .west_read(read_chain[TILE_ROWS][0]),
    .east_read(read_chain[TILE_ROWS][1]),
    .slice_valid(slice_valid),
    .slice_data(slice_data)
  );

  // Result queue
  logic result_head_valid;
  logic result_pop;
  logic [VECTOR_BITS-1:0] result_head_data;
  logic [VECTOR_BITS-1:0] result_follow_unused;

  mta_queue #(
    .WIDTH(VECTOR_BITS)
  ) u_result_queue (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .in_valid(slice_valid),
    .in_data(slice_data),
    .out_valid(result_head_valid),
    .out_data(result_head_data),
    .follow_data(result_follow_unused),
    .out_take(result_pop)
  );

  // Result register and skid slot
  // The queue hands its head on whenever the skid slot is empty, and a slice that
  // meets a full result register waits in the slot. result_ready then only chooses
  // between holding the result register and loading it, and stays off the queue's
  // SRAM controls and prefetch buffer.
  logic result_held;
  logic skid_valid;
  logic [VECTOR_BITS-1:0] skid_data;
  logic result_take;
  logic result_load;
  logic result_next_valid;

  assign result_pop = result_head_valid & ~skid_valid;
  assign result_valid = core_port_gate & result_held;
  assign result_take = result_valid & result_ready;
  assign result_load = result_take | ~result_held;
  assign result_next_valid = skid_valid | result_head_valid;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      result_held <= 1'b0;
      skid_valid <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      result_held <= ~result_load | result_next_valid;
      skid_valid <= ~result_load & result_next_valid;
      result_taken <= result_take;
    end
  end

  logic skid_clk;

  mta_clock_gate u_skid_gate (
    .clk(clk),
    .enable(result_pop),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= result_head_data;
  end

  logic result_clk;

  mta_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load & result_next_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= skid_valid ? skid_data : result_head_data;
  end

  // Back-pressure is counted a cycle late, to keep result_ready off the counter.
  logic backpressure;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      backpressure <= 1'b0;
    end else begin
      backpressure <= result_valid & ~result_ready;
    end
  end

  // Status
  logic busy;

  assign busy = (op_level != 8'd0) | (active_count != 5'd0) | (result_level != 8'd0);

  // Ring endpoint and core registers
  // EVT_OPS counts from the issue register, a cycle late, to keep issue_valid off the
  // counter.
  logic access_req;
  logic access_write;
  logic [2:0] access_index;
  logic [31:0] access_wdata;
  logic access_ack;
  logic access_error;
  logic [31:0] access_rdata;
  logic power_req;
  logic [3:0] power_data;
  logic power_seen;

  mta_ring_endpoint u_ring_endpoint (
    .ring_clk(ring_clk),
    .rst_n(ring_port_gate),
    .ring_in(ring_in),
    .ring_out(ring_out_q),
    .core_rst_n(core_port_gate),
    .access_req(access_req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .power_req(power_req),
    .power_data(power_data),
    .power_seen(power_seen)
  );

  mta_core_regs u_core_regs (
    .clk(clk),
    .rst_n(control_rst_n),
    .access_req(access_req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .power_req(power_req),
    .power_data(power_data),
    .power_seen(power_seen),
    .controls_ready(controls_ready),
    .idle_gate_en(idle_gate_en),
    .clock_gate_override(clock_gate_override),
    .throttle(throttle),
    .op_level(op_level),
    .result_level(result_level),
    .busy(busy),
    .accept_event(issue_loaded),
    .mopa_event(mopa_event),
    .stall_event(stall_event),
    .backpressure_event(backpressure),
    .drop_event(drop_event),
    .unsupported_event(unsupported_event)
  );

endmodule
