// First-in first-out queue of 128 entries in two banks of single-port SRAMs, even
// entries in bank 0 and odd entries in bank 1. Reads go to the banks in order and take
// priority, so a write that lands on the bank being read waits one cycle in a write
// buffer. A two-entry prefetch buffer holds the head and the entry behind it, and an
// entry that finds the SRAMs empty goes straight into the prefetch buffer. We also
// offer the entry that becomes the head when the head is taken, so that a reader can
// look one entry ahead.

module mta_queue #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [WIDTH-1:0] follow_data,
  input  logic             out_take
);

  localparam int WORD_BITS = 256;
  localparam int SRAMS = (WIDTH + WORD_BITS - 1) / WORD_BITS;
  localparam int PADDED_BITS = SRAMS * WORD_BITS;
  localparam int POINTER_BITS = 8;

  // Prefetch buffer
  logic head_valid;
  logic next_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] next_data;

  // SRAM read in flight
  logic fetch_pending;
  logic fetch_bank;
  logic [WIDTH-1:0] fetch_data;

  // Write buffer
  // An entry is deferred only when the read takes its bank, and the next read goes to
  // the other bank, so the buffered entry is always written on the following cycle and
  // one entry is enough.
  logic buffer_valid;
  logic [WIDTH-1:0] buffer_data;

  // Pointers over the entries held in the SRAMs and the write buffer
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [5:0] buffer_address;
  logic stored_empty;

  assign stored_empty = write_pointer == read_pointer;
  assign buffer_address = write_pointer[6:1] - {5'd0, ~write_pointer[0]};

  // Prefetch slots kept after the take
  logic keep_head;
  logic keep_next;
  logic room;

  assign keep_head = out_take ? next_valid : head_valid;
  assign keep_next = next_valid & ~out_take;
  assign room = ~keep_next & ~(keep_head & fetch_pending);

  // Entry routing
  logic bypass;
  logic store;
  logic fetch;
  logic defer;

  assign bypass = in_valid & stored_empty & room;
  assign store = in_valid & ~bypass;
  assign fetch = ~stored_empty & room;
  assign defer = store & fetch & (read_pointer[0] == write_pointer[0]);

  // Prefetch buffer update
  logic [WIDTH-1:0] arrival_data;

  assign arrival_data = fetch_pending ? fetch_data : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= keep_head | fetch_pending | bypass;
      next_valid <= keep_next | (keep_head & (fetch_pending | bypass)) | (fetch_pending & bypass);
    end
  end

  // The head loads only when it is taken or empty, so it holds still while offered.
  logic head_clk;
  logic next_clk;

  mta_clock_gate u_head_gate (
    .clk(clk),
    .enable(out_take | ~head_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= keep_head ? next_data : arrival_data;
  end

  mta_clock_gate u_next_gate (
    .clk(clk),
    .enable(~keep_next),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= keep_head ? arrival_data : in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;
  assign follow_data = next_valid ? next_data : arrival_data;

  // Pointers, write buffer and read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(store);
      read_pointer <= read_pointer + POINTER_BITS'(fetch);
      buffer_valid <= defer;
      fetch_pending <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_pointer[0];
  end

  logic buffer_clk;

  mta_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(defer),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= in_data;
  end

  // Banks
  logic [PADDED_BITS-1:0] read_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic incoming_here;
    logic bank_read;
    logic bank_write;
    logic [5:0] address;
    logic [PADDED_BITS-1:0] write_word;

    assign incoming_here = write_pointer[0] == b;
    assign bank_read = fetch & (read_pointer[0] == b);
    assign bank_write = incoming_here ? (store & ~bank_read) : buffer_valid;

    assign address = bank_read ? read_pointer[6:1] : (incoming_here ? write_pointer[6:1] : buffer_address);

    assign write_word = PADDED_BITS'(incoming_here ? in_data : buffer_data);

    for (genvar s = 0; s < SRAMS; s++) begin : g_sram
      mta_sram_64x256 u_sram (
        .clk(clk),
        .ce_in(bank_read | bank_write),
        .we_in(bank_write),
        .addr_in(address),
        .wd_in(write_word[WORD_BITS*s +: WORD_BITS]),
        .rd_out(read_word[b][WORD_BITS*s +: WORD_BITS])
      );
    end
  end

  assign fetch_data = fetch_bank ? read_word[1][WIDTH-1:0] : read_word[0][WIDTH-1:0];

  if (PADDED_BITS > WIDTH) begin : g_spare
    logic [2*(PADDED_BITS-WIDTH)-1:0] spare_bits_unused;

    assign spare_bits_unused = {read_word[1][PADDED_BITS-1:WIDTH], read_word[0][PADDED_BITS-1:WIDTH]};
  end

endmodule
