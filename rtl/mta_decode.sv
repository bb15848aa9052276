// Decode and dispatch of the op at the operand queue head. Each cycle we either send
// the head into the feeders, drop it (reserved kinds), or hold it: a slice read waits
// one cycle behind a write that overlaps it, any read waits while the result queue has
// no free slot, and an outer product waits for the throttle. With two multipliers a
// cell an outer product goes out twice, the second time with the pass bit set.

module mta_decode
  import mta_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Operand queue head
  input  logic                 head_valid,
  input  logic [31:0]          head_op,
  output logic                 head_take,

  // Power controls
  input  logic [1:0]           throttle,

  // Result slots
  input  logic                 result_take,
  output logic [7:0]           result_level,

  // Dispatch
  output logic                 array_dispatch,
  output logic                 read_dispatch,
  output logic [CTRL_BITS-1:0] ctrl,
  output logic [ROWS-1:0]      row_enable,
  output logic [COLS-1:0]      col_enable,

  // Events
  output logic                 mopa_event,
  output logic                 stall_event,
  output logic                 drop_event,
  output logic                 unsupported_event
);

  localparam int RESULT_SLOTS = 128;

  // Fields
  logic [3:0] kind;
  logic [1:0] za;
  logic [2:0] slice;
  logic [ROWS-1:0] rmask;
  logic [COLS-1:0] cmask;

  assign kind = head_op[OP_KIND_LSB +: 4];
  assign za = head_op[OP_ZA_LSB +: 2];
  assign slice = head_op[OP_SLICE_LSB +: 3];
  assign rmask = head_op[OP_RMASK_LSB +: ROWS];
  assign cmask = head_op[OP_CMASK_LSB +: COLS];

  // Ignored fields
  logic [6:0] ignored_fields_unused;

  assign ignored_fields_unused = {head_op[15:11], head_op[7:6]};

  // Kinds
  logic is_mopa;
  logic is_write_h;
  logic is_write_v;
  logic is_zero;
  logic is_read;
  logic is_read_h;
  logic is_write;
  logic is_reserved;

  assign is_mopa = kind == KIND_MOPA;
  assign is_write_h = kind == KIND_WRITE_H;
  assign is_write_v = kind == KIND_WRITE_V;
  assign is_zero = kind == KIND_ZERO;
  assign is_read = kind[3];
  assign is_read_h = kind == KIND_READ_H;
  assign is_write = is_mopa | is_write_h | is_write_v | is_zero;
  assign is_reserved = ~is_read & ~is_write;

  // Element sets
  logic [ROWS-1:0] slice_onehot;
  logic [ROWS-1:0] row_set;
  logic [COLS-1:0] col_set;

  assign slice_onehot = ROWS'(1) << slice;
  assign row_set = (is_write_h | is_read_h) ? slice_onehot : rmask;
  assign col_set = is_write_v ? slice_onehot : cmask;

  // Scoreboard
  // Cells sample a read one cycle after its bus registers load but write two cycles
  // after, so a read dispatched right behind an overlapping write would miss it. Only
  // the write dispatched in the last cycle can be overtaken.
  logic last_write;
  logic [1:0] last_za;
  logic [ROWS-1:0] last_rows;
  logic [COLS-1:0] last_cols;
  logic hazard;

  assign hazard = is_read_h & last_write & (last_za == za) & (|(last_rows & row_set)) & (|(last_cols & col_set));

  // Result slots in use, counting reads still in the array
  logic credit;

  assign credit = result_level < 8'(RESULT_SLOTS);

  // Throttle
  logic [2:0] throttle_wait;
  logic throttle_open;

  assign throttle_open = throttle_wait == 3'd0;

  // Second beat of an outer product
  logic dispatch;
  logic second_beat;

  if (BEATS_PER_MOPA == 2) begin : g_two_beats
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_beat <= 1'b0;
      end else begin
        second_beat <= dispatch & is_mopa & ~second_beat;
      end
    end
  end else begin : g_one_beat
    assign second_beat = 1'b0;
  end

  // Dispatch decision
  logic [2:0] ctrl_op;

  assign dispatch = head_valid & (second_beat | (~hazard & (~is_read | credit) & (~is_mopa | throttle_open)));
  assign head_take = dispatch & ~(is_mopa & (BEATS_PER_MOPA == 2) & ~second_beat);
  assign array_dispatch = dispatch & (is_write | is_read_h);
  assign read_dispatch = dispatch & is_read;

  always_comb begin
    ctrl_op = CTRL_OP_READ;
    if (is_mopa) begin
      ctrl_op = CTRL_OP_ACC;
    end
    if (is_write_h) begin
      ctrl_op = CTRL_OP_WRITE_COL;
    end
    if (is_write_v) begin
      ctrl_op = CTRL_OP_WRITE_ROW;
    end
    if (is_zero) begin
      ctrl_op = CTRL_OP_ZERO;
    end
  end

  assign ctrl = array_dispatch ? {1'b0, second_beat, za, ctrl_op, 1'b1} : '0;
  assign row_enable = array_dispatch ? row_set : '0;
  assign col_enable = array_dispatch ? col_set : '0;

  // Scoreboard, credit and throttle state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      result_level <= '0;
      throttle_wait <= '0;
    end else begin
      last_write <= dispatch & is_write;
      result_level <= result_level + 8'(read_dispatch) - 8'(result_take);
      if (dispatch && is_mopa && !second_beat) begin
        throttle_wait <= 3'((4'd1 << throttle) - 4'd1);
      end else if (!throttle_open) begin
        throttle_wait <= throttle_wait - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_za <= za;
    last_rows <= row_set;
    last_cols <= col_set;
  end

  // Events
  assign mopa_event = head_take & is_mopa;
  assign stall_event = head_valid & ~dispatch;
  assign drop_event = dispatch & is_reserved;
  assign unsupported_event = dispatch & is_read & ~is_read_h;

endmodule
