// Stimulus generation for the Helmsley-MTA testbench
`ifndef MTA_TOP_BENCH_PKG_SVH
`define MTA_TOP_BENCH_PKG_SVH

package mta_top_bench_pkg;

  import mta_pkg::*;

  typedef struct {
    logic [63:0] op;
    logic [255:0] row;
    logic [255:0] col;
    int gap;
    int tag;
  } stimulus_t;

  // Ops waiting for the issue port, and the random numbers behind them. The methods live in a
  // class because Verilator copies a module's functions into every caller, which makes a bench
  // with many call sites take many minutes to compile.
  class stimulus_source;
    longint unsigned state;
    stimulus_t ops[$];

    function new(input int seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
      void'(next32());
    endfunction

    // xorshift, so a seed gives the same run in every simulator
    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(input int limit);
      logic [31:0] value;
      value = next32();
      return int'(value % limit);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] vector();
      logic [255:0] value;
      for (int k = 0; k < 8; k++)
        value[32 * k +: 32] = next32();
      return value;
    endfunction

    // Extreme bytes now and then, to reach the wrap and the signed corners
    function logic [255:0] operand();
      logic [255:0] value;
      logic [7:0] corners [6];
      corners = '{8'h7F, 8'h80, 8'h81, 8'hFF, 8'h00, 8'h01};
      value = vector();
      if (chance(15))
        for (int k = 0; k < 32; k++)
          value[8 * k +: 8] = corners[below(6)];
      return value;
    endfunction

    function logic [7:0] mask();
      int pick;
      logic [7:0] value;
      pick = below(100);
      value = next32();
      if (pick < 40)
        value = 8'hFF;
      else if (pick < 52)
        value = 8'h01 << below(8);
      else if (pick < 57)
        value = 8'h00;
      return value;
    endfunction

    function int za();
      return chance(50) ? below(2) : below(4);
    endfunction

    // Op words with random ignored fields
    function logic [63:0] op(input logic [3:0] kind, input int za_index, input int slice_index,
                             input logic [7:0] rmask, input logic [7:0] cmask);
      logic [31:0] junk;
      junk = next32();
      return {next32(), cmask, rmask, junk[4:0], 3'(slice_index), junk[6:5], 2'(za_index), kind};
    endfunction

    function void add(input logic [63:0] op_word, input logic [255:0] row, input logic [255:0] col,
                      input int gap = 0, input int tag = -1);
      stimulus_t item;
      item.op = op_word;
      item.row = row;
      item.col = col;
      item.gap = gap;
      item.tag = tag;
      ops.push_back(item);
    endfunction

    function void add_op(input logic [3:0] kind, input int za_index, input int slice_index,
                         input logic [7:0] rmask, input logic [7:0] cmask, input int gap = 0);
      add(op(kind, za_index, slice_index, rmask, cmask), operand(), operand(), gap);
    endfunction

    function void zero_all();
      for (int t = 0; t < ZA_TILES; t++)
        add_op(KIND_ZERO, t, below(8), 8'hFF, 8'hFF);
    endfunction

    function void read_rows(input int za_index);
      for (int s = 0; s < ROWS; s++)
        add_op(KIND_READ_H, za_index, s, next32(), 8'hFF);
    endfunction

    function void mopa_stream(input int count, input int za_index);
      for (int n = 0; n < count; n++)
        add_op(KIND_MOPA, za_index, 0, 8'hFF, 8'hFF);
    endfunction

    function void random_single();
      int pick;
      logic [3:0] kind;
      logic [3:0] reserved_kinds [4];
      reserved_kinds = '{4'h0, 4'h5, 4'h6, 4'h7};
      pick = below(100);
      if (pick < 30)
        kind = KIND_MOPA;
      else if (pick < 40)
        kind = KIND_WRITE_H;
      else if (pick < 50)
        kind = KIND_WRITE_V;
      else if (pick < 56)
        kind = KIND_ZERO;
      else if (pick < 90)
        kind = KIND_READ_H;
      else if (pick < 93)
        kind = KIND_READ_V;
      else if (pick < 96)
        kind = 4'hA + 4'(below(6));
      else
        kind = reserved_kinds[below(4)];
      add_op(kind, za(), below(8), mask(), mask());
    endfunction

    // R4: an outer product, then a zero or write of another ZA tile, then a read of the first
    function void r4_case();
      int first;
      int other;
      first = below(4);
      other = (first + 1 + below(3)) % 4;
      add_op(KIND_MOPA, first, 0, 8'hFF, 8'hFF, chance(50) ? 0 : 8);
      if (chance(70))
        add_op(KIND_ZERO, other, 0, mask(), mask());
      else
        add_op(KIND_WRITE_H, other, below(8), 8'h00, mask());
      add_op(KIND_READ_H, first, below(8), 8'h00, 8'hFF);
      add_op(KIND_READ_H, other, below(8), 8'h00, 8'hFF);
    endfunction

    // Hazard patterns: read after write, read then write, write after MOPA, MOPA bursts, odd kinds
    function void random_pattern(input bit with_r4);
      int pick;
      int t;
      int row;
      int length;
      pick = below(100);
      t = za();
      row = below(8);
      if (pick < 32) begin
        random_single();
      end else if (pick < 47) begin
        add_op(KIND_MOPA, t, 0, mask() | (8'h01 << row), mask());
        add_op(KIND_READ_H, t, row, next32(), mask());
      end else if (pick < 55) begin
        add_op(KIND_READ_H, t, row, next32(), mask());
        add_op(KIND_WRITE_H, t, row, next32(), mask());
        add_op(KIND_READ_H, t, row, next32(), 8'hFF);
      end else if (pick < 65) begin
        add_op(KIND_MOPA, t, 0, mask(), mask());
        case (below(3))
          0: add_op(KIND_WRITE_H, t, row, next32(), mask());
          1: add_op(KIND_WRITE_V, t, row, mask(), next32());
          default: add_op(KIND_ZERO, t, 0, mask(), mask());
        endcase
        add_op(KIND_READ_H, t, row, next32(), 8'hFF);
      end else if (pick < 76) begin
        length = 2 + below(6);
        for (int n = 0; n < length; n++)
          add_op(KIND_MOPA, t, 0, mask(), mask());
        add_op(KIND_READ_H, t, row, next32(), mask());
      end else if (pick < 82) begin
        add_op(4'h9 + 4'(below(7)), t, row, next32(), next32());
        add_op(KIND_READ_H, t, row, next32(), 8'hFF);
        add_op(chance(50) ? 4'h0 : 4'h5 + 4'(below(3)), t, row, next32(), next32());
      end else if (with_r4 && pick < 92) begin
        r4_case();
      end else begin
        random_single();
        random_single();
      end
    endfunction
  endclass

endpackage

`endif
