// Element cell: this element's slot in all four ZA tiles, with its multipliers and
// accumulate. Stage 1 multiplies the operand bytes from the tile's bus registers and
// reduces the products to a carry-save pair, or passes slice-write data through the
// same register. Stage 2 adds the pair to the addressed accumulator and writes it back
// in one cycle, so back-to-back accumulates into one ZA tile see each other.

module mta_cell
  import mta_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        valid,
  input  logic [2:0]                  op,
  input  logic [1:0]                  za,
  input  logic                        row_en,
  input  logic                        col_en,
  input  logic [GROUP_BITS-1:0]       row_data,
  input  logic [GROUP_BITS-1:0]       col_data,
  input  logic [8*MULTS_PER_CELL-1:0] row_bytes,
  input  logic [8*MULTS_PER_CELL-1:0] col_bytes,
  output logic [GROUP_BITS-1:0]       read_data
);

  localparam int PRODUCT_ROWS = 8 * MULTS_PER_CELL;
  localparam int TREE_LEVELS = $clog2(PRODUCT_ROWS) - 1;
  localparam int TREE_NODES = 2 * PRODUCT_ROWS - 2;
  localparam int PAIR_BITS = 16 + $clog2(MULTS_PER_CELL);
  localparam logic [PAIR_BITS-1:0] BIAS = PAIR_BITS'(MULTS_PER_CELL) << 8;

  // Op decode
  logic accumulate;
  logic write_col;
  logic write_row;
  logic zero;
  logic selected;
  logic writes;
  logic reads;

  assign accumulate = op == CTRL_OP_ACC;
  assign write_col = op == CTRL_OP_WRITE_COL;
  assign write_row = op == CTRL_OP_WRITE_ROW;
  assign zero = op == CTRL_OP_ZERO;
  assign selected = valid & row_en & col_en;
  assign writes = selected & (accumulate | write_col | write_row | zero);
  assign reads = selected & (op == CTRL_OP_READ);

  // Partial products
  // Baugh-Wooley rows: the bits that pair one sign bit with one magnitude bit are
  // inverted, and each product then owes a constant of 2^8 - 2^15. We add the 2^8
  // terms as BIAS in the first row and leave the -2^15 terms out, so the tree sums to
  // the dot product plus 2^(PAIR_BITS-1). That total always fits in PAIR_BITS, so the
  // carries dropped off the top of the tree are always zero.
  logic [PAIR_BITS-1:0] tree [TREE_NODES];

  for (genvar m = 0; m < MULTS_PER_CELL; m++) begin : g_mult
    for (genvar i = 0; i < 8; i++) begin : g_row
      logic [7:0] bits;

      for (genvar j = 0; j < 8; j++) begin : g_bit
        if ((i == 7) != (j == 7)) begin : g_inverted
          assign bits[j] = ~(row_bytes[8*m+i] & col_bytes[8*m+j]);
        end else begin : g_plain
          assign bits[j] = row_bytes[8*m+i] & col_bytes[8*m+j];
        end
      end

      if (m == 0 && i == 0) begin : g_bias
        assign tree[0] = PAIR_BITS'(bits) | BIAS;
      end else begin : g_shift
        assign tree[8*m+i] = PAIR_BITS'(bits) << i;
      end
    end
  end

  // 4:2 compressor tree
  // Level l reads PRODUCT_ROWS >> l rows and writes half as many behind them in tree.
  for (genvar l = 0; l < TREE_LEVELS; l++) begin : g_level
    localparam int IN_BASE = 2 * PRODUCT_ROWS - ((2 * PRODUCT_ROWS) >> l);
    localparam int OUT_BASE = 2 * PRODUCT_ROWS - (PRODUCT_ROWS >> l);

    for (genvar k = 0; k < (PRODUCT_ROWS >> (l + 2)); k++) begin : g_compressor
      logic [PAIR_BITS-1:0] a;
      logic [PAIR_BITS-1:0] b;
      logic [PAIR_BITS-1:0] c;
      logic [PAIR_BITS-1:0] d;
      logic [PAIR_BITS-1:0] partial_sum;
      logic [PAIR_BITS-1:0] lateral;

      assign a = tree[IN_BASE+4*k];
      assign b = tree[IN_BASE+4*k+1];
      assign c = tree[IN_BASE+4*k+2];
      assign d = tree[IN_BASE+4*k+3];

      assign partial_sum = a ^ b ^ c;
      assign lateral = ((a & b) | (a & c) | (b & c)) << 1;

      assign tree[OUT_BASE+2*k] = partial_sum ^ d ^ lateral;
      assign tree[OUT_BASE+2*k+1] = ((partial_sum & d) | (partial_sum & lateral) | (d & lateral)) << 1;
    end
  end

  // Stage 1 register
  // The two low bits of the pair's carry are always zero, so we don't store them.
  // Inverting its MSB takes the 2^(PAIR_BITS-1) offset back out once carry_q is read
  // as a signed number. Slice writes pass their data through sum_q with a zero carry,
  // and zero leaves both clear.
  logic [PAIR_BITS-1:0] pair_sum;
  logic [PAIR_BITS-1:2] pair_carry;
  logic [GROUP_BITS-1:0] sum_d;
  logic [PAIR_BITS-1:2] carry_d;
  logic [ZA_TILES-1:0] write_d;
  logic [ZA_TILES-1:0] accumulate_d;
  logic [ZA_TILES-1:0] read_select;

  assign pair_sum = tree[TREE_NODES-2];
  assign pair_carry = tree[TREE_NODES-1][PAIR_BITS-1:2];

  assign sum_d = (GROUP_BITS'(pair_sum) & {GROUP_BITS{accumulate}}) | (col_data & {GROUP_BITS{write_col}}) | (row_data & {GROUP_BITS{write_row}});
  assign carry_d = {~pair_carry[PAIR_BITS-1], pair_carry[PAIR_BITS-2:2]} & {(PAIR_BITS-2){accumulate}};

  for (genvar t = 0; t < ZA_TILES; t++) begin : g_select
    assign write_d[t] = writes & (za == t);
    assign accumulate_d[t] = selected & accumulate & (za == t);
    assign read_select[t] = reads & (za == t);
  end

  logic [GROUP_BITS-1:0] sum_q;
  logic [PAIR_BITS-1:2] carry_q;
  logic [ZA_TILES-1:0] write_q;
  logic [ZA_TILES-1:0] accumulate_q;

  always_ff @(posedge clk) begin
    sum_q <= sum_d;
    carry_q <= carry_d;
    write_q <= write_d;
    accumulate_q <= accumulate_d;
  end

  // Accumulate
  logic [GROUP_BITS-1:0] acc_value [ZA_TILES];
  logic [GROUP_BITS-1:0] addend;
  logic [GROUP_BITS-1:0] carry_word;
  logic [GROUP_BITS-1:0] csa_sum;
  logic [GROUP_BITS-1:0] csa_carry;
  logic [GROUP_BITS-1:0] acc_next;

  // We register the select one-hot so that no decode sits in the one-cycle loop.
  always_comb begin
    addend = '0;
    for (int t = 0; t < ZA_TILES; t++) begin
      addend = addend | (acc_value[t] & {GROUP_BITS{accumulate_q[t]}});
    end
  end

  assign carry_word = {{(GROUP_BITS-PAIR_BITS){carry_q[PAIR_BITS-1]}}, carry_q, 2'b00};
  assign csa_sum = addend ^ sum_q ^ carry_word;
  assign csa_carry = ((addend & sum_q) | (addend & carry_word) | (sum_q & carry_word)) << 1;
  assign acc_next = csa_sum + csa_carry;

  // Accumulators
  for (genvar t = 0; t < ZA_TILES; t++) begin : g_za
    logic acc_clk;
    logic [GROUP_BITS-1:0] acc_q;

    mta_clock_gate u_acc_gate (
      .clk(clk),
      .enable(write_q[t]),
      .test_enable(scan_en),
      .gated_clk(acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_q <= acc_next;
    end

    assign acc_value[t] = acc_q;
  end

  // Read select
  always_comb begin
    read_data = '0;
    for (int t = 0; t < ZA_TILES; t++) begin
      read_data = read_data | (acc_value[t] & {GROUP_BITS{read_select[t]}});
    end
  end

endmodule
