// Decode and dispatch of the op at the operand queue head. Each cycle we either send
// the head into the feeders, drop it (reserved kinds), or hold it: a slice read waits
// one cycle behind a write that overlaps it, any read waits while the result queue has
// no free slot, and an outer product waits for the throttle. With two multipliers a
// cell an outer product goes out twice, the second time with the pass bit set. The
// hazard, the credit and the throttle are registers worked out a cycle ahead, so the
// dispatch decision is a few gates from registers.

module mta_decode
  import mta_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Operand queue head
  input  logic                 head_valid,
  input  logic [31:0]          head_op,
  input  logic [31:0]          follow_op,
  output logic                 head_take,

  // Power controls
  input  logic [1:0]           throttle,

  // Result slots
  input  logic                 result_taken,
  output logic [7:0]           result_level,

  // Dispatch
  output logic                 array_dispatch,
  output logic                 read_dispatched,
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

  // Entry behind the head, which becomes the head when the head is taken
  logic [3:0] follow_kind;
  logic [1:0] follow_za;
  logic [2:0] follow_slice;
  logic [COLS-1:0] follow_cmask;
  logic follow_is_read_h;

  assign follow_kind = follow_op[OP_KIND_LSB +: 4];
  assign follow_za = follow_op[OP_ZA_LSB +: 2];
  assign follow_slice = follow_op[OP_SLICE_LSB +: 3];
  assign follow_cmask = follow_op[OP_CMASK_LSB +: COLS];
  assign follow_is_read_h = follow_kind == KIND_READ_H;

  // Ignored fields behind the head
  logic [14:0] follow_fields_unused;

  assign follow_fields_unused = {follow_op[23:11], follow_op[7:6]};

  // Scoreboard
  // Cells sample a read one cycle after its bus registers load but write two cycles
  // after, so a read dispatched right behind an overlapping write would miss it. Only
  // the write dispatched in the last cycle can be overtaken, and the op then at the
  // head is the entry that followed it. We compare the two while the write is still at
  // the head and register the answer.
  logic follow_overlap;
  logic hazard;

  assign follow_overlap = follow_is_read_h & (follow_za == za) & row_set[follow_slice] & (|(col_set & follow_cmask));

  // Result slots in use, counting reads still in the array
  logic credit;

  // Throttle
  logic [2:0] throttle_wait;
  logic throttle_open;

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
  logic read_dispatch;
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

  // Result slot count
  // We count a read from the cycle after its dispatch and a take from the cycle after
  // the take, both from registers. The credit for the next cycle adds this cycle's read
  // at once, so two reads never share the last slot, and it sees a take a cycle late,
  // which only holds a read back.
  logic [7:0] level_next;

  assign level_next = result_level + 8'(read_dispatched) - 8'(result_taken);

  // Scoreboard, credit and throttle state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hazard <= 1'b0;
      read_dispatched <= 1'b0;
      result_level <= '0;
      credit <= 1'b1;
      throttle_wait <= '0;
      throttle_open <= 1'b1;
    end else begin
      hazard <= head_take & is_write & follow_overlap;
      read_dispatched <= read_dispatch;
      result_level <= level_next;
      credit <= read_dispatch ? (level_next < 8'(RESULT_SLOTS - 1)) : (level_next < 8'(RESULT_SLOTS));
      if (dispatch && is_mopa && !second_beat) begin
        throttle_wait <= 3'((4'd1 << throttle) - 4'd1);
        throttle_open <= throttle == 2'd0;
      end else if (!throttle_open) begin
        throttle_wait <= throttle_wait - 3'd1;
        throttle_open <= throttle_wait == 3'd1;
      end
    end
  end

  // Events
  assign mopa_event = head_take & is_mopa;
  assign stall_event = head_valid & ~dispatch;
  assign drop_event = dispatch & is_reserved;
  assign unsupported_event = dispatch & is_read & ~is_read_h;

endmodule
