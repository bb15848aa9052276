// Body of the Helmsley-MTA top-level testbench, shared by the builds at 4 and 2 multipliers per cell.
//
// We keep our own copy of the four ZA tiles, updated in the order in which ops are accepted, and
// compare every slice taken at the result port against it, skipping elements that a core reset
// left undefined. Inputs change a quarter period after the rising edge; the monitor samples on it.

  import mta_pkg::*;
  import mta_top_bench_pkg::*;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic issue_valid = 1'b0;
  logic issue_ready;
  logic [63:0] issue_op = '0;
  logic [255:0] issue_row_data = '0;
  logic [255:0] issue_col_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [255:0] result_data;
  logic [47:0] ring_in = '0;
  logic [47:0] ring_out;
  logic scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  mta_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_op(issue_op),
    .issue_row_data(issue_row_data),
    .issue_col_data(issue_col_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Constants
  localparam logic [47:0] IDLE_FLIT = '0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_DRIVE_NS = 2.0;
  localparam int READ_LATENCY_BOUND = 16;
  localparam int READY_AFTER_RESET_BOUND = 16;
  localparam int RING_WAIT_LIMIT = 200;
  localparam int DRAIN_LIMIT = 40000;
  localparam int ERRORS_SHOWN = 25;
  localparam real WATCHDOG_NS = 400000.0;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_POWER_CTRL = 8'h01;
  localparam logic [7:0] REG_RING_STATUS = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_ERROR = 8'h11;
  localparam logic [7:0] REG_EVT_OPS = 8'h12;
  localparam logic [7:0] REG_EVT_MOPA = 8'h13;
  localparam logic [7:0] REG_EVT_STALLS = 8'h14;
  localparam logic [7:0] REG_EVT_BACKPRESSURE = 8'h15;
  localparam logic [7:0] REG_EVT_DROPPED = 8'h16;
  localparam logic [31:0] ID_VALUE = 32'h4D544131;

  // Run settings
  string test_name;
  int seed = 1;
  real period_ns = 0.937;
  real clk_low_ns;
  real clk_high_ns;
  real drive_ns;
  real step_ns;

  // Results of the checks
  longint cycle = 0;
  int errors = 0;
  int slices_checked = 0;
  int ring_checks = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, what);
  endfunction

  function automatic bit kind_is_read(input logic [3:0] kind);
    return kind[3];
  endfunction

  function automatic bit kind_is_reserved(input logic [3:0] kind);
    return kind == 4'b0000 || kind == 4'b0101 || kind == 4'b0110 || kind == 4'b0111;
  endfunction

  // Architectural state of the four ZA tiles
  logic [31:0] za_value [ZA_TILES][ROWS][COLS];
  bit za_known [ZA_TILES][ROWS][COLS];

  function automatic void forget_tiles();
    for (int t = 0; t < ZA_TILES; t++)
      for (int i = 0; i < ROWS; i++)
        for (int j = 0; j < COLS; j++) begin
          za_value[t][i][j] = '0;
          za_known[t][i][j] = 1'b0;
        end
  endfunction

  function automatic logic [31:0] dot4(input logic [31:0] a, input logic [31:0] b);
    int sum;
    int left;
    int right;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      left = int'($signed(a[8 * k +: 8]));
      right = int'($signed(b[8 * k +: 8]));
      sum += left * right;
    end
    return 32'(sum);
  endfunction

  typedef struct {
    logic [255:0] data;
    logic [7:0] known;
    logic [63:0] op;
    longint accept_cycle;
    int tag;
  } expect_t;

  // The ops come from source; gaps at the ports and idle data come from timing, so that a change
  // in the block's timing never changes the ops
  stimulus_source source;
  stimulus_source timing;
  expect_t expected[$];

  // Counts since the last core reset, as the event counters should see them
  int ops_accepted = 0;
  int mopa_accepted = 0;
  int dropped_accepted = 0;
  int backpressure_cycles = 0;
  bit flag_reserved = 1'b0;
  bit flag_unsupported = 1'b0;

  // Monitor state
  bit issue_accepted = 1'b0;
  bit core_closing = 1'b0;
  bit core_closed = 1'b1;
  int closed_edges = 0;
  int released_edges = 0;
  bit ports_checked = 1'b0;
  logic [63:0] first_op_after_reset = '0;
  bit hold_pending = 1'b0;
  logic [255:0] held_data = '0;
  int blocked_cycles = 0;
  int last_latency = 0;
  realtime last_clk_edge = 0.0;

  // The 16-cycle bound on issue_ready after a core reset holds only with the ring out of reset
  bit ready_waits_for_ring = 1'b0;
  int ring_release_edges = 0;

  // Directed expectations and MOPA acceptance times for the rate figure
  bit record_mopa = 1'b0;
  longint mopa_cycles[$];
  bit directed_active = 1'b0;
  int directed_results = 0;
  int read_latency_base = 0;

  localparam int DIRECTED_MAX = 512;
  logic [591:0] directed_ops [DIRECTED_MAX];
  logic [271:0] directed_expect [DIRECTED_MAX];
  logic [31:0] directed_summary [8];

  function automatic void accept_op(input logic [63:0] op, input logic [255:0] row, input logic [255:0] col, input int tag);
    logic [3:0] kind;
    int t;
    int s;
    logic [7:0] rmask;
    logic [7:0] cmask;
    expect_t item;

    kind = op[3:0];
    t = int'(op[5:4]);
    s = int'(op[10:8]);
    rmask = op[23:16];
    cmask = op[31:24];
    ops_accepted++;

    if (record_mopa && kind == KIND_MOPA)
      mopa_cycles.push_back(cycle);

    if (kind_is_reserved(kind)) begin
      dropped_accepted++;
      flag_reserved = 1'b1;
      return;
    end

    case (kind)
      KIND_MOPA: begin
        mopa_accepted++;
        for (int i = 0; i < ROWS; i++)
          for (int j = 0; j < COLS; j++)
            if (rmask[i] && cmask[j])
              za_value[t][i][j] = za_value[t][i][j] + dot4(row[32 * i +: 32], col[32 * j +: 32]);
      end
      KIND_WRITE_H: begin
        for (int j = 0; j < COLS; j++)
          if (cmask[j]) begin
            za_value[t][s][j] = col[32 * j +: 32];
            za_known[t][s][j] = 1'b1;
          end
      end
      KIND_WRITE_V: begin
        for (int i = 0; i < ROWS; i++)
          if (rmask[i]) begin
            za_value[t][i][s] = row[32 * i +: 32];
            za_known[t][i][s] = 1'b1;
          end
      end
      KIND_ZERO: begin
        for (int i = 0; i < ROWS; i++)
          for (int j = 0; j < COLS; j++)
            if (rmask[i] && cmask[j]) begin
              za_value[t][i][j] = '0;
              za_known[t][i][j] = 1'b1;
            end
      end
      default: ;
    endcase

    if (!kind_is_read(kind))
      return;

    item.data = '0;
    item.known = 8'hFF;
    item.op = op;
    item.accept_cycle = cycle;
    item.tag = -1;
    if (kind == KIND_READ_H) begin
      for (int j = 0; j < COLS; j++)
        if (cmask[j]) begin
          item.data[32 * j +: 32] = za_value[t][s][j];
          item.known[j] = za_known[t][s][j];
        end
    end else begin
      flag_unsupported = 1'b1;
    end
    if (directed_active && tag >= 0) begin
      item.tag = directed_results;
      directed_results++;
    end
    expected.push_back(item);
  endfunction

  function automatic void take_result(input logic [255:0] data);
    expect_t item;
    logic [271:0] from_model;
    int latency;

    if (expected.size() == 0) begin
      fail($sformatf("slice %h offered with no read outstanding", data));
      return;
    end
    item = expected.pop_front();
    latency = int'(cycle - item.accept_cycle);
    last_latency = latency;
    slices_checked++;

    for (int j = 0; j < COLS; j++)
      if (item.known[j] && data[32 * j +: 32] !== item.data[32 * j +: 32])
        fail($sformatf("op %h accepted at cycle %0d: element %0d is %h, expected %h (slice %h)",
                       item.op, item.accept_cycle, j, data[32 * j +: 32], item.data[32 * j +: 32], data));

    // Directed reads are also held to the reference model's slice and delay
    if (item.tag >= 0) begin
      from_model = directed_expect[item.tag];
      if (from_model[255:0] !== item.data || item.known !== 8'hFF)
        fail($sformatf("directed slice %0d: bench model %h, reference model %h", item.tag, item.data, from_model[255:0]));
      if (from_model[271:264] != 0 && latency != read_latency_base + int'(from_model[263:256]))
        fail($sformatf("directed slice %0d (op %h): latency %0d, expected %0d (%0d + %0d stall)", item.tag, item.op,
                       latency, read_latency_base + int'(from_model[263:256]), read_latency_base, from_model[263:256]));
    end
  endfunction

  // Forget everything in flight when the ports close for a core reset
  function automatic void core_reset_taken();
    expected.delete();
    forget_tiles();
    ops_accepted = 0;
    mopa_accepted = 0;
    dropped_accepted = 0;
    backpressure_cycles = 0;
    flag_reserved = 1'b0;
    flag_unsupported = 1'b0;
    hold_pending = 1'b0;
  endfunction

  always @(negedge rst_n) core_closing = 1'b1;

  // Monitor: every transfer is judged on the values held just before the edge
  always @(posedge clk) begin
    bit issue_taken;
    bit result_taken;

    cycle++;
    last_clk_edge = $realtime;
    issue_taken = issue_valid && issue_ready;
    result_taken = result_valid && result_ready;
    issue_accepted = issue_taken;

    // Closed ports during and after a core reset
    if (core_closed) begin
      if (!rst_n) begin
        closed_edges++;
        released_edges = 0;
      end else begin
        released_edges++;
      end
      if (closed_edges >= 3 || ports_checked) begin
        ports_checked = 1'b1;
        if (issue_ready && !rst_n)
          fail("issue_ready high while rst_n is low");
        if (result_valid)
          fail("result_valid high during or right after a core reset");
      end
      if (rst_n && ring_release_edges < 3)
        ready_waits_for_ring = 1'b1;
      if (issue_ready && rst_n) begin
        $display("issue_ready rose %0d cycles after rst_n rose", released_edges - 1);
        if (released_edges - 1 > READY_AFTER_RESET_BOUND && !ready_waits_for_ring)
          fail($sformatf("issue_ready rose %0d cycles after rst_n rose, bound %0d", released_edges - 1, READY_AFTER_RESET_BOUND));
        core_closed = 1'b0;
        if (issue_valid)
          first_op_after_reset = issue_op;
      end
    end

    // Nothing at the ports is judged before the power-up reset has acted
    if (ports_checked) begin
      if (issue_taken) begin
        int tag;
        tag = source.ops.size() != 0 ? source.ops[0].tag : -1;
        accept_op(issue_op, issue_row_data, issue_col_data, tag);
        if (source.ops.size() != 0)
          void'(source.ops.pop_front());
      end

      if (hold_pending) begin
        if (!result_valid)
          fail("result_valid fell before the slice was taken");
        else if (result_data !== held_data)
          fail($sformatf("result_data changed from %h to %h while waiting for result_ready", held_data, result_data));
      end
      hold_pending = result_valid && !result_ready;
      held_data = result_data;

      if (result_taken)
        take_result(result_data);

      if (result_valid && !result_ready)
        backpressure_cycles++;

      blocked_cycles = issue_valid && !issue_ready ? blocked_cycles + 1 : 0;
    end

    // This edge closed the ports: what was accepted on it is dropped with the rest
    if (core_closing) begin
      core_closing = 1'b0;
      core_closed = 1'b1;
      closed_edges = 1;
      released_edges = 0;
      ready_waits_for_ring = 1'b0;
      ports_checked = 1'b1;
      core_reset_taken();
    end
  end

  // The port outputs come from registers, so they move only on rising edges of clk
  bit edge_check_armed = 1'b0;

  always @(issue_ready or result_valid) begin
    if (edge_check_armed && $realtime != last_clk_edge)
      fail($sformatf("issue_ready or result_valid changed at %0t, between clk edges", $realtime));
  end

  // Ring monitor: ring_seen is ring_out just before the latest ring_clk edge
  logic [47:0] ring_seen = '0;
  bit ring_closing = 1'b0;
  bit ring_closed = 1'b1;
  // At power-up ring_rst_n has no falling edge, so the synchronizer clears only on the
  // first edge and the port gate on the second; ring_out is defined from then on.
  int ring_closed_edges = -1;

  always @(negedge ring_rst_n) ring_closing = 1'b1;

  always @(posedge ring_clk) begin
    ring_seen = ring_out;
    ring_release_edges = ring_rst_n ? ring_release_edges + 1 : 0;
    if (ring_closed && !ring_rst_n) begin
      ring_closed_edges++;
      if (ring_closed_edges >= 2 && ring_out !== IDLE_FLIT)
        fail($sformatf("ring_out %h is not idle during a ring reset", ring_out));
    end
    if (ring_rst_n)
      ring_closed = 1'b0;
    if (ring_closing) begin
      ring_closing = 1'b0;
      ring_closed = 1'b1;
      ring_closed_edges = 1;
    end
  end

  // Clocks
  task automatic run_clk();
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    #(3.3);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  endtask

  // Engines drive at drive_ns after the edge; the test steps run a little later
  int idle_percent = 0;
  int ready_percent = 100;

  task automatic issue_engine();
    bit offering;
    bit head_started;
    int idle_left;
    offering = 1'b0;
    head_started = 1'b0;
    idle_left = 0;
    forever begin
      @(posedge clk);
      #(drive_ns);
      if (offering && issue_accepted) begin
        offering = 1'b0;
        head_started = 1'b0;
      end
      if (source.ops.size() == 0) begin
        offering = 1'b0;
        head_started = 1'b0;
      end
      if (!offering && source.ops.size() != 0) begin
        if (!head_started) begin
          idle_left = source.ops[0].gap;
          head_started = 1'b1;
        end
        if (idle_left > 0)
          idle_left--;
        else if (idle_percent == 0 || !timing.chance(idle_percent))
          offering = 1'b1;
      end
      if (offering) begin
        issue_valid = 1'b1;
        issue_op = source.ops[0].op;
        issue_row_data = source.ops[0].row;
        issue_col_data = source.ops[0].col;
      end else begin
        issue_valid = 1'b0;
        issue_op = {timing.next32(), timing.next32()};
        issue_row_data = timing.vector();
        issue_col_data = timing.vector();
      end
    end
  endtask

  task automatic ready_engine();
    forever begin
      @(posedge clk);
      #(drive_ns);
      if (ready_percent >= 100)
        result_ready = 1'b1;
      else if (ready_percent <= 0)
        result_ready = 1'b0;
      else
        result_ready = timing.chance(ready_percent);
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #(step_ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_issued();
    int waited;
    waited = 0;
    while (source.ops.size() != 0) begin
      next_cycle();
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("%0d ops still waiting to be accepted", source.ops.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_drained();
    int waited;
    wait_issued();
    waited = 0;
    while (expected.size() != 0) begin
      next_cycle();
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("%0d slices never returned", expected.size()));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while (core_closed) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        fail("issue_ready never rose after reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_blocked(input int cycles);
    int waited;
    waited = 0;
    while (blocked_cycles < cycles) begin
      next_cycle();
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail("issue_ready never stayed low");
        finish_run();
      end
    end
  endtask

  // Resets
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(RING_DRIVE_NS) ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    next_cycle();
    rst_n = 1'b1;
    wait_open();
    edge_check_armed = 1'b1;
    wait_cycles(4);
  endtask

  // One READ_H into empty queues with result_ready high; returns edges from acceptance to taking
  task automatic lone_read(input int za, input int slice_index, output int latency);
    wait_drained();
    wait_cycles(30);
    source.add(source.op(KIND_READ_H, za, slice_index, 8'h00, 8'hFF), source.vector(), source.vector());
    wait_drained();
    latency = last_latency;
  endtask

  // Random traffic until count ops have been queued, with the queue kept short
  bit feed_stop = 1'b0;

  task automatic feed_random(input int count, input bit with_r4);
    int queued;
    queued = 0;
    while (queued < count && !feed_stop) begin
      while (source.ops.size() >= 8 && !feed_stop)
        next_cycle();
      if (feed_stop)
        break;
      queued -= source.ops.size();
      source.random_pattern(with_r4);
      queued += source.ops.size();
    end
  endtask

  bit traffic_done = 1'b0;

  task automatic vary_ready();
    int phase;
    while (!traffic_done) begin
      case (timing.below(6))
        0, 1: ready_percent = 100;
        2: ready_percent = 70;
        3: ready_percent = 30;
        4: ready_percent = 5;
        default: ready_percent = 0;
      endcase
      phase = 40 + timing.below(260);
      for (int n = 0; n < phase && !traffic_done; n++)
        next_cycle();
    end
    ready_percent = 100;
  endtask

  // Ring access
  function automatic logic [47:0] make_flit(input bit response, input bit write, input bit error, input int hops,
                                            input logic [7:0] address, input logic [31:0] data);
    return {1'b1, response, write, error, 4'(hops), address, data};
  endfunction

  function automatic bit ring_domain(input logic [7:0] address);
    return address == REG_ID || address == REG_POWER_CTRL || address == REG_RING_STATUS;
  endfunction

  function automatic bit core_domain(input logic [7:0] address);
    return address >= REG_STATUS && address <= REG_EVT_DROPPED;
  endfunction

  // One ring slot: drive a flit and return the flit that left the station two slots earlier
  task automatic ring_step(input logic [47:0] flit, output logic [47:0] seen);
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    seen = ring_seen;
    ring_in = flit;
  endtask

  task automatic ring_idle(input int slots);
    logic [47:0] seen;
    for (int n = 0; n < slots; n++) begin
      ring_step(IDLE_FLIT, seen);
      if (n >= 2 && seen !== IDLE_FLIT)
        fail($sformatf("ring_out %h with no access outstanding", seen));
    end
  endtask

  // An access with hops 0. same_slot tells whether it was answered in its own slot.
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [47:0] answer, output bit same_slot);
    logic [47:0] seen;
    int waited;
    ring_step(make_flit(1'b0, write, 1'b0, 0, address, data), seen);
    if (seen !== IDLE_FLIT)
      fail($sformatf("ring_out %h before the access to %h", seen, address));
    ring_step(IDLE_FLIT, seen);
    if (seen !== IDLE_FLIT)
      fail($sformatf("ring_out %h before the access to %h", seen, address));
    ring_step(IDLE_FLIT, seen);
    answer = seen;
    same_slot = 1'b1;
    if (seen[47])
      return;
    same_slot = 1'b0;
    waited = 0;
    while (!seen[47] && waited < RING_WAIT_LIMIT) begin
      ring_step(IDLE_FLIT, seen);
      waited++;
    end
    answer = seen;
    if (!seen[47])
      fail($sformatf("no ring response to the %s of %h", write ? "write" : "read", address));
  endtask

  // One process makes every checked access, so its code exists once; the tests hand it requests
  bit ring_call = 1'b0;
  bit ring_call_write;
  logic [7:0] ring_call_address;
  logic [31:0] ring_call_data;
  bit ring_call_in_reset;
  logic [31:0] ring_call_value;
  bit ring_call_error;

  task automatic ring_checked(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input bit core_reset_seen, output logic [31:0] value, output bit error);
    ring_call_write = write;
    ring_call_address = address;
    ring_call_data = data;
    ring_call_in_reset = core_reset_seen;
    ring_call = 1'b1;
    wait (!ring_call);
    value = ring_call_value;
    error = ring_call_error;
  endtask

  // Answers are checked by the domain rules: ring registers and unmapped addresses in their own
  // slot, core registers later, or in their own slot with an error while the core is in reset
  task automatic ring_server();
    logic [47:0] answer;
    bit same_slot;
    bit want_error;
    bit want_same_slot;
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    forever begin
      wait (ring_call);
      write = ring_call_write;
      address = ring_call_address;
      data = ring_call_data;
      ring_access(write, address, data, answer, same_slot);
      ring_checks++;
      ring_call_value = answer[31:0];
      ring_call_error = answer[44];
      want_error = !ring_domain(address) && !(core_domain(address) && !ring_call_in_reset);
      want_same_slot = !core_domain(address) || ring_call_in_reset;
      if (answer[47]) begin
        if (answer[46:45] !== {1'b1, write} || answer[43:40] !== 4'h0 || answer[39:32] !== address)
          fail($sformatf("ring answer %h to the %s of %h has wrong response, write, hops or address",
                         answer, write ? "write" : "read", address));
        if (answer[44] !== want_error)
          fail($sformatf("ring answer %h to the %s of %h: error %b, expected %b", answer, write ? "write" : "read",
                         address, answer[44], want_error));
        if (want_error && answer[31:0] !== '0)
          fail($sformatf("ring error answer %h carries data", answer));
        if (same_slot !== want_same_slot)
          fail($sformatf("ring access to %h answered %s, expected %s", address, same_slot ? "in its own slot" : "later",
                         want_same_slot ? "in its own slot" : "later"));
        if (write && ring_domain(address) && answer[31:0] !== data)
          fail($sformatf("write of %h to %h answered with data %h", data, address, answer[31:0]));
      end
      ring_call = 1'b0;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    bit error;
    ring_checked(1'b0, address, '0, 1'b0, value, error);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit error;
    ring_checked(1'b1, address, data, 1'b0, value, error);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, want, mask));
  endtask

  // Waits until the core holds the ring's copy of the power controls
  task automatic wait_controls();
    logic [31:0] value;
    for (int n = 0; n < 40; n++) begin
      ring_read(REG_RING_STATUS, value);
      if (!value[1])
        return;
    end
    fail("controls_pending never cleared");
  endtask

  task automatic check_counters(input string what);
    ring_expect(REG_EVT_OPS, ops_accepted, '1, {what, ": EVT_OPS"});
    ring_expect(REG_EVT_MOPA, mopa_accepted, '1, {what, ": EVT_MOPA"});
    ring_expect(REG_EVT_DROPPED, dropped_accepted, '1, {what, ": EVT_DROPPED"});
    ring_expect(REG_EVT_BACKPRESSURE, backpressure_cycles, '1, {what, ": EVT_BACKPRESSURE"});
    ring_expect(REG_ERROR, {30'h0, flag_unsupported, flag_reserved}, '1, {what, ": ERROR"});
    ring_expect(REG_STATUS, {13'h0, flag_unsupported, flag_reserved, 1'b0, 16'h0}, '1, {what, ": STATUS when idle"});
  endtask

  // MOPA per cycle over the middle of a stream that was offered back to back
  function automatic real mopa_rate(input int first, input int last);
    if (mopa_cycles.size() <= last || last <= first)
      return 0.0;
    return real'(last - first) / real'(mopa_cycles[last] - mopa_cycles[first]);
  endfunction

  task automatic stream_mopa(input int count, input int za, output real rate);
    mopa_cycles.delete();
    record_mopa = 1'b1;
    for (int n = 0; n < count; n++)
      source.add(source.op(KIND_MOPA, za, 0, 8'hFF, 8'hFF), source.operand(), source.operand());
    wait_issued();
    record_mopa = 1'b0;
    rate = mopa_rate(count / 2, count - 20);
  endtask

  // Tests

  task automatic test_workload();
    int latency;
    real rate;
    real wanted;
    power_up();
    source.zero_all();
    lone_read(0, 0, latency);
    $display("FIGURE read_latency_cycles %0d", latency);
    if (latency > READ_LATENCY_BOUND)
      fail($sformatf("read latency %0d over the bound of %0d", latency, READ_LATENCY_BOUND));

    mopa_cycles.delete();
    record_mopa = 1'b1;
    for (int n = 0; n < 3000; n++)
      source.add(source.op(KIND_MOPA, 0, 0, 8'hFF, 8'hFF), source.vector(), source.vector());
    wait_issued();
    record_mopa = 1'b0;
    rate = mopa_rate(200, 2980);
    wanted = real'(MULTS_PER_CELL) / 4.0;
    $display("FIGURE outer_products_per_cycle %0.4f", rate);
    if (rate < wanted)
      fail($sformatf("sustained rate %0.4f MOPA per cycle, expected %0.2f", rate, wanted));

    source.read_rows(0);
    wait_drained();
    lone_read(0, 7, latency);
    if (latency > READ_LATENCY_BOUND)
      fail($sformatf("read latency %0d over the bound of %0d after the stream", latency, READ_LATENCY_BOUND));
  endtask

  // Random ops with gaps on both ports, then every row of every ZA tile and the counters
  task automatic random_traffic(input int count, input bit with_r4);
    idle_percent = 15;
    traffic_done = 1'b0;
    fork
      vary_ready();
    join_none
    feed_random(count, with_r4);
    traffic_done = 1'b1;
    wait_drained();
    idle_percent = 0;
    for (int t = 0; t < ZA_TILES; t++)
      source.read_rows(t);
    wait_drained();
    check_counters("after random traffic");
  endtask

  task automatic test_mix(input bit with_r4);
    power_up();
    source.zero_all();
    wait_drained();

    // Even seeds run with the array clock gate held open, odd ones with idle gating
    if (seed % 2 == 0) begin
      ring_write(REG_POWER_CTRL, 32'h2);
      wait_controls();
    end
    random_traffic(6000, with_r4);
    ring_write(REG_ERROR, 32'h3);
    flag_reserved = 1'b0;
    flag_unsupported = 1'b0;
    ring_expect(REG_ERROR, 32'h0, '1, "ERROR after clearing both flags");
  endtask

  // With result_ready low the block takes 128 reads into the result queue and 128 ops more
  task automatic fill_queues(input int reads_percent, input string what);
    int reads_seen;
    int wanted;
    int start;
    int count;
    logic [3:0] kind;
    wait_drained();
    ready_percent = 0;
    start = ops_accepted;
    reads_seen = 0;
    wanted = -1;
    count = 0;
    while (wanted < 0 || count < wanted + 40) begin
      if (source.chance(reads_percent))
        kind = KIND_READ_H;
      else
        kind = source.chance(50) ? KIND_MOPA : (source.chance(50) ? KIND_WRITE_H : KIND_ZERO);
      if (kind == KIND_READ_H) begin
        if (reads_seen == 128)
          wanted = count + 128;
        reads_seen++;
      end
      source.add(source.op(kind, source.za(), source.below(8), source.mask(), source.mask()), source.operand(), source.operand());
      count++;
    end
    wait_blocked(200);
    if (ops_accepted - start != wanted)
      fail($sformatf("%s: issue_ready fell after %0d ops, expected %0d", what, ops_accepted - start, wanted));
    ring_expect(REG_STATUS, 32'h0001_8080, 32'h0001_FFFF, {what, ": STATUS with both queues full"});
    wait_cycles(100);
    if (ops_accepted - start != wanted)
      fail($sformatf("%s: %0d ops accepted while full, expected %0d", what, ops_accepted - start, wanted));
    ready_percent = 60;
    wait_drained();
    ready_percent = 100;
  endtask

  task automatic test_backpressure();
    power_up();
    source.zero_all();
    wait_drained();
    fill_queues(100, "reads only");
    fill_queues(55, "mixed ops");
    for (int t = 0; t < ZA_TILES; t++)
      source.read_rows(t);
    wait_drained();
    check_counters("after back-pressure");
  endtask

  // Core reset in mid-traffic, with issue_valid and result_ready high
  task automatic reset_in_traffic(input int offset);
    logic [31:0] value;
    logic [63:0] first_op;
    logic [255:0] first_data;
    bit error;

    idle_percent = 0;
    ready_percent = 100;
    fork
      feed_random(400, 1'b0);
    join_none
    wait_cycles(offset);
    rst_n = 1'b0;

    // Ring stays up and answers core registers itself
    repeat (4) @(posedge ring_clk);
    ring_expect(REG_RING_STATUS, 32'h1, 32'h1, "RING_STATUS during core reset");
    ring_checked(1'b0, REG_STATUS, '0, 1'b1, value, error);
    ring_checked(1'b0, REG_EVT_OPS, '0, 1'b1, value, error);
    ring_checked(1'b1, REG_EVT_MOPA, 32'h1234, 1'b1, value, error);
    ring_expect(REG_ID, ID_VALUE, '1, "ID during core reset");
    ring_checked(1'b0, 8'h33, '0, 1'b1, value, error);

    // First op offered through the reset, taken at the first edge with issue_ready high
    feed_stop = 1'b1;
    wait_cycles(2);
    feed_stop = 1'b0;
    first_data = source.vector();
    first_op = source.op(KIND_WRITE_H, 0, 3, source.next32(), 8'hFF);
    source.ops.delete();
    source.add(first_op, source.vector(), first_data);
    source.add(source.op(KIND_READ_H, 0, 3, 8'h00, 8'hFF), source.vector(), source.vector());
    source.zero_all();
    wait_cycles(3);
    rst_n = 1'b1;
    wait_open();
    if (first_op_after_reset !== first_op)
      fail($sformatf("op offered at reopening was %h, expected %h", first_op_after_reset, first_op));
    wait_drained();
    feed_random(300, 1'b0);
    wait_drained();
    for (int t = 0; t < ZA_TILES; t++)
      source.read_rows(t);
    wait_drained();
    repeat (4) @(posedge ring_clk);
    ring_expect(REG_RING_STATUS, 32'h0, 32'h1, "RING_STATUS after core reset");
    check_counters("after core reset");
  endtask

  task automatic test_core_reset();
    power_up();
    source.zero_all();
    wait_drained();
    reset_in_traffic(120 + source.below(100));
    reset_in_traffic(37 + source.below(30));
    reset_in_traffic(5 + source.below(10));
  endtask

  task automatic test_ring_reset();
    logic [47:0] seen;
    logic [47:0] first;
    real rate;

    power_up();
    source.zero_all();
    wait_drained();
    ring_write(REG_POWER_CTRL, 32'h7);
    wait_controls();

    // Core traffic keeps running through the ring reset
    idle_percent = 10;
    traffic_done = 1'b0;
    fork
      vary_ready();
      begin
        feed_random(3000, 1'b0);
        traffic_done = 1'b1;
      end
    join_none

    // A core access waiting when the ring reset comes is cancelled
    ring_step(make_flit(1'b0, 1'b0, 1'b0, 0, REG_EVT_OPS, '0), seen);
    ring_step(IDLE_FLIT, seen);
    ring_rst_n = 1'b0;
    for (int n = 0; n < 8; n++)
      ring_step(make_flit(1'b0, source.next32() & 1, 1'b0, 0, source.chance(50) ? REG_POWER_CTRL : REG_STATUS, source.next32()), seen);

    // Access in the first ring cycle after the reset ends
    // The endpoint acts on the flit sampled at the fourth edge after the rise, so one
    // sampled at the third edge must be dropped and the next one answered.
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_rst_n = 1'b1;
    ring_in = IDLE_FLIT;
    ring_step(IDLE_FLIT, seen);
    ring_step(make_flit(1'b0, 1'b0, 1'b0, 0, REG_POWER_CTRL, '0), seen);
    ring_step(make_flit(1'b0, 1'b0, 1'b0, 0, REG_POWER_CTRL, '0), seen);
    ring_step(IDLE_FLIT, seen);
    ring_step(IDLE_FLIT, first);
    if (seen !== IDLE_FLIT)
      fail($sformatf("flit sampled at the third edge after ring reset answered %h, expected it dropped", seen));
    if (first !== make_flit(1'b1, 1'b0, 1'b0, 0, REG_POWER_CTRL, 32'h1))
      fail($sformatf("first access after ring reset answered %h, expected POWER_CTRL 1 in its own slot", first));
    for (int n = 0; n < 40; n++) begin
      ring_step(IDLE_FLIT, seen);
      if (seen !== IDLE_FLIT)
        fail($sformatf("ring_out %h after ring reset with no access outstanding", seen));
    end
    ring_checks++;
    ring_expect(REG_POWER_CTRL, 32'h1, '1, "POWER_CTRL after ring reset");
    wait_controls();
    ring_expect(REG_ID, ID_VALUE, '1, "ID after ring reset");

    wait (traffic_done);
    wait_drained();
    idle_percent = 0;
    for (int t = 0; t < ZA_TILES; t++)
      source.read_rows(t);
    wait_drained();
    check_counters("counters kept through ring reset");

    // The reset value of throttle reached the core
    stream_mopa(400, 1, rate);
    if (rate < real'(MULTS_PER_CELL) / 4.0)
      fail($sformatf("MOPA rate %0.3f after ring reset, throttle should be back to 0", rate));
    wait_drained();

    core_reset_in_ring_reset();
  endtask

  // A core reset that ends inside a ring reset waits for the reset values of the power controls
  task automatic core_reset_in_ring_reset();
    int baseline;
    int latency;
    int waited;

    read_behind_mopa(baseline);
    ring_write(REG_POWER_CTRL, 32'h9);
    wait_controls();
    wait_drained();

    // Core released first
    next_cycle();
    rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(RING_DRIVE_NS) ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    next_cycle();
    rst_n = 1'b1;
    for (int n = 0; n < 64; n++) begin
      next_cycle();
      if (issue_ready) begin
        fail($sformatf("issue_ready high %0d cycles after rst_n rose, with the ring still in reset", n + 1));
        break;
      end
    end

    // Ring released
    @(posedge ring_clk);
    #(RING_DRIVE_NS) ring_rst_n = 1'b1;
    waited = 0;
    while (!issue_ready && waited < 2000) begin
      next_cycle();
      waited++;
    end
    if (!issue_ready)
      fail("issue_ready never rose after the ring left reset");
    else if (ring_release_edges < 3)
      fail($sformatf("issue_ready rose %0d ring_clk edges after ring_rst_n rose, before the endpoint left reset",
                     ring_release_edges));
    else if (ring_release_edges > 8)
      fail($sformatf("issue_ready rose %0d ring_clk edges after ring_rst_n rose, bound 8", ring_release_edges));
    wait_open();

    // Throttle back at 0
    read_behind_mopa(latency);
    $display("read behind 16 MOPA after a core reset inside a ring reset: %0d cycles, %0d at throttle 0", latency, baseline);
    if (latency - baseline >= 8)
      fail($sformatf("throttle written before a ring reset still in force after it: read behind 16 MOPA took %0d cycles, %0d at throttle 0",
                     latency, baseline));
    ring_expect(REG_POWER_CTRL, 32'h1, '1, "POWER_CTRL after a core reset inside a ring reset");
    wait_controls();
    check_counters("after a core reset inside a ring reset");
  endtask

  // Latency of a read behind 16 back-to-back MOPA into another ZA tile
  task automatic read_behind_mopa(output int latency);
    wait_drained();
    wait_cycles(30);
    for (int n = 0; n < 16; n++)
      source.add(source.op(KIND_MOPA, 1, 0, 8'hFF, 8'hFF), source.operand(), source.operand());
    source.add(source.op(KIND_READ_H, 2, 0, 8'h00, 8'hFF), source.vector(), source.vector());
    wait_drained();
    latency = last_latency;
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] written [5];
    logic [7:0] counters [5];
    logic [47:0] flit;
    logic [47:0] seen;
    logic [47:0] sent [$];
    logic [47:0] wanted [$];
    bit error;
    int baseline;
    int throttled;
    real rate;

    power_up();
    source.zero_all();
    wait_drained();

    // Ring-domain registers
    ring_expect(REG_ID, ID_VALUE, '1, "ID");
    ring_checked(1'b1, REG_ID, 32'h1234_5678, 1'b0, value, error);
    ring_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    ring_expect(REG_POWER_CTRL, 32'h1, '1, "POWER_CTRL reset value");
    ring_expect(REG_RING_STATUS, 32'h0, '1, "RING_STATUS when settled");
    ring_write(REG_POWER_CTRL, 32'h6);
    ring_expect(REG_RING_STATUS, 32'h2, '1, "controls_pending right after a change");
    wait_controls();
    ring_expect(REG_POWER_CTRL, 32'h6, '1, "POWER_CTRL after writing 6");
    ring_write(REG_POWER_CTRL, 32'hFFFF_FFF0);
    ring_expect(REG_POWER_CTRL, 32'h0, '1, "POWER_CTRL other bits read 0");
    ring_write(REG_POWER_CTRL, 32'hFFFF_FFFB);
    ring_expect(REG_POWER_CTRL, 32'hB, '1, "POWER_CTRL after writing all ones but bit 2");
    ring_write(REG_POWER_CTRL, 32'h1);
    wait_controls();
    ring_checked(1'b1, REG_RING_STATUS, 32'hFFFF_FFFF, 1'b0, value, error);
    ring_expect(REG_RING_STATUS, 32'h0, '1, "RING_STATUS after a write");

    // Unmapped addresses
    for (int n = 0; n < 8; n++) begin
      logic [7:0] address;
      address = n == 0 ? 8'h03 : n == 1 ? 8'h0F : n == 2 ? 8'h17 : n == 3 ? 8'hFF : {1'b0, 7'(source.next32())} | 8'h20;
      ring_checked(1'b0, address, '0, 1'b0, value, error);
      ring_checked(1'b1, address, source.next32(), 1'b0, value, error);
    end

    // Core registers and counters
    check_counters("idle after power-up");
    counters = '{REG_EVT_OPS, REG_EVT_MOPA, REG_EVT_STALLS, REG_EVT_BACKPRESSURE, REG_EVT_DROPPED};
    for (int n = 0; n < 5; n++) begin
      written[n] = source.next32() & 32'h7FFF_FFFF;
      ring_write(counters[n], written[n]);
    end
    for (int n = 0; n < 5; n++)
      ring_expect(counters[n], written[n], '1, "counter after a write");
    ops_accepted = written[0];
    mopa_accepted = written[1];
    backpressure_cycles = written[3];
    dropped_accepted = written[4];
    for (int n = 0; n < 3; n++)
      source.add(source.op(KIND_MOPA, 3, 0, 8'hFF, 8'hFF), source.operand(), source.operand());
    source.add(source.op(KIND_READ_H, 3, 2, 8'h00, 8'hFF), source.vector(), source.vector());
    source.add(source.op(4'h6, 3, 0, 8'hFF, 8'hFF), source.vector(), source.vector());
    source.add(source.op(KIND_READ_V, 3, 2, 8'hFF, 8'hFF), source.vector(), source.vector());
    source.add(source.op(4'h0, 1, 0, 8'hFF, 8'hFF), source.vector(), source.vector());
    wait_drained();
    check_counters("after counter writes and traffic");
    ring_write(REG_ERROR, 32'h0);
    ring_expect(REG_ERROR, 32'h3, '1, "ERROR after writing 0");
    ring_write(REG_ERROR, 32'h1);
    flag_reserved = 1'b0;
    ring_expect(REG_ERROR, 32'h2, '1, "ERROR after clearing reserved_op");
    ring_expect(REG_STATUS, 32'h0004_0000, '1, "STATUS after clearing reserved_op");
    ring_write(REG_ERROR, 32'hFFFF_FFFE);
    flag_unsupported = 1'b0;
    ring_expect(REG_ERROR, 32'h0, '1, "ERROR after clearing unsupported_read");
    ring_write(REG_EVT_OPS, 32'hFFFF_FFFE);
    ops_accepted = 32'hFFFF_FFFE;
    for (int n = 0; n < 3; n++)
      source.add(source.op(KIND_ZERO, n, 0, 8'hFF, 8'hFF), source.vector(), source.vector());
    wait_drained();
    ring_expect(REG_EVT_OPS, 32'h1, '1, "EVT_OPS wraps");
    ops_accepted = 1;

    // Forwarding: requests with hops above 0 lose one hop, responses pass unchanged
    for (int n = 0; n < 25; n++) begin
      if (n < 15) begin
        flit = make_flit(1'b0, source.next32() & 1, 1'b0, n + 1, source.chance(50) ? REG_STATUS : 8'(source.next32()), source.next32());
        wanted.push_back({flit[47:44], 4'(n), flit[39:0]});
      end else begin
        flit = {2'b11, 14'(source.next32()), source.next32()};
        wanted.push_back(flit);
      end
      sent.push_back(flit);
    end
    for (int k = 0; k < sent.size() + 2; k++) begin
      ring_step(k < sent.size() ? sent[k] : IDLE_FLIT, seen);
      if (k >= 2 && seen !== wanted[k - 2])
        fail($sformatf("ring forwarded %h as %h, expected %h", sent[k - 2], seen, wanted[k - 2]));
    end
    ring_checks++;
    ring_idle(4);

    // Busy: a second request while a core access waits, then the answer waits for an idle slot
    ring_step(make_flit(1'b0, 1'b0, 1'b0, 0, REG_EVT_MOPA, '0), seen);
    ring_step(make_flit(1'b0, 1'b0, 1'b0, 0, REG_ID, '0), seen);
    ring_step(make_flit(1'b0, 1'b1, 1'b0, 0, REG_STATUS, 32'h55), seen);
    if (seen !== IDLE_FLIT)
      fail($sformatf("core access left %h on the ring, expected an idle slot", seen));
    ring_step(make_flit(1'b1, 1'b0, 1'b0, 0, 8'h40, 32'hCAFE), seen);
    if (seen !== make_flit(1'b1, 1'b0, 1'b1, 0, REG_ID, '0))
      fail($sformatf("request while busy answered %h, expected an error in its own slot", seen));
    for (int n = 0; n < 20; n++) begin
      ring_step(make_flit(1'b1, 1'b0, 1'b0, 0, 8'h41 + 8'(n), 32'(n)), seen);
      if (n == 0 && seen !== make_flit(1'b1, 1'b1, 1'b1, 0, REG_STATUS, '0))
        fail($sformatf("write while busy answered %h, expected an error in its own slot", seen));
      if (n == 1 && seen !== make_flit(1'b1, 1'b0, 1'b0, 0, 8'h40, 32'hCAFE))
        fail($sformatf("response passing a busy station came out as %h", seen));
      if (n >= 2 && seen !== make_flit(1'b1, 1'b0, 1'b0, 0, 8'h41 + 8'(n - 2), 32'(n - 2)))
        fail($sformatf("response passing a busy station came out as %h", seen));
    end
    ring_step(IDLE_FLIT, seen);
    if (seen !== make_flit(1'b1, 1'b0, 1'b0, 0, 8'h41 + 8'd18, 32'd18))
      fail($sformatf("response passing a busy station came out as %h", seen));
    ring_step(IDLE_FLIT, seen);
    if (seen !== make_flit(1'b1, 1'b0, 1'b0, 0, 8'h41 + 8'd19, 32'd19))
      fail($sformatf("response passing a busy station came out as %h", seen));
    ring_step(IDLE_FLIT, seen);
    if (seen !== make_flit(1'b1, 1'b0, 1'b0, 0, REG_EVT_MOPA, mopa_accepted))
      fail($sformatf("waiting core access answered %h in the first idle slot, expected EVT_MOPA %0d", seen, mopa_accepted));
    ring_checks++;
    ring_idle(6);

    // Throttle: half rate, quarter rate, and in force for the first op after a core reset
    read_behind_mopa(baseline);
    ring_write(REG_POWER_CTRL, 32'h5);
    wait_controls();
    stream_mopa(700, 1, rate);
    $display("throttle 1: %0.4f MOPA per cycle", rate);
    if (rate < 0.49 || rate > 0.51)
      fail($sformatf("throttle 1 gives %0.4f MOPA per cycle, expected 0.5", rate));
    ring_write(REG_POWER_CTRL, 32'h9);
    wait_controls();
    stream_mopa(700, 1, rate);
    $display("throttle 2: %0.4f MOPA per cycle", rate);
    if (rate < 0.24 || rate > 0.26)
      fail($sformatf("throttle 2 gives %0.4f MOPA per cycle, expected 0.25", rate));
    wait_drained();
    ring_write(REG_POWER_CTRL, 32'h5);
    wait_controls();

    next_cycle();
    rst_n = 1'b0;
    for (int n = 0; n < 16; n++)
      source.add(source.op(KIND_MOPA, 1, 0, 8'hFF, 8'hFF), source.operand(), source.operand());
    source.add(source.op(KIND_READ_H, 2, 0, 8'h00, 8'hFF), source.vector(), source.vector());
    wait_cycles(8);
    rst_n = 1'b1;
    wait_open();
    wait_drained();
    throttled = last_latency;
    $display("read behind 16 MOPA: %0d cycles unthrottled, %0d with throttle 1 after a core reset", baseline, throttled);
    if (throttled - baseline < 15)
      fail($sformatf("throttle 1 not in force after core reset: read behind 16 MOPA took %0d cycles, %0d without throttle",
                     throttled, baseline));
    stream_mopa(700, 1, rate);
    if (rate < 0.49 || rate > 0.51)
      fail($sformatf("throttle 1 gives %0.4f MOPA per cycle after core reset", rate));
    wait_drained();
    ring_write(REG_POWER_CTRL, 32'h1);
    wait_controls();
    source.zero_all();
    stream_mopa(300, 3, rate);
    if (rate < real'(MULTS_PER_CELL) / 4.0)
      fail($sformatf("throttle 0 gives %0.4f MOPA per cycle", rate));
    source.read_rows(3);
    wait_drained();

    // Two POWER_CTRL writes close together
    // A write that lands during a transfer starts another, so at any spacing the core ends
    // with the last value written.
    read_behind_mopa(baseline);
    for (int gap = 1; gap <= 8; gap++) begin
      power_write_pair(32'h9, 32'h1, gap);
      ring_expect(REG_RING_STATUS, 32'h2, 32'h2, $sformatf("controls_pending after two writes %0d slots apart", gap));
      wait_controls();
      read_behind_mopa(throttled);
      if (throttled - baseline >= 8)
        fail($sformatf("POWER_CTRL written 9 then 1, %0d slots apart: read behind 16 MOPA took %0d cycles, %0d at throttle 0",
                       gap, throttled, baseline));
    end
    check_counters("end of ring run");
  endtask

  // Two POWER_CTRL writes gap slots apart, each answered in its own slot
  task automatic power_write_pair(input logic [31:0] first, input logic [31:0] second, input int gap);
    logic [47:0] flit;
    logic [47:0] seen;
    logic [47:0] wanted;
    for (int slot = 0; slot <= gap + 2; slot++) begin
      flit = slot == 0 ? make_flit(1'b0, 1'b1, 1'b0, 0, REG_POWER_CTRL, first)
           : slot == gap ? make_flit(1'b0, 1'b1, 1'b0, 0, REG_POWER_CTRL, second) : IDLE_FLIT;
      ring_step(flit, seen);
      if (slot >= 2) begin
        wanted = slot == 2 ? make_flit(1'b1, 1'b1, 1'b0, 0, REG_POWER_CTRL, first)
               : slot == gap + 2 ? make_flit(1'b1, 1'b1, 1'b0, 0, REG_POWER_CTRL, second) : IDLE_FLIT;
        if (seen !== wanted)
          fail($sformatf("POWER_CTRL writes %0d slots apart: ring_out %h, expected %h", gap, seen, wanted));
      end
    end
    ring_checks++;
  endtask

  // R1 and R2 from the design review
  task automatic test_review();
    logic [255:0] ones;
    logic [255:0] twos;
    int za;
    power_up();
    source.zero_all();
    wait_drained();
    for (int k = 0; k < 32; k++) begin
      ones[8 * k +: 8] = 8'h01;
      twos[8 * k +: 8] = 8'h02;
    end

    // R1: full masks, narrowed masks, idle, then every row
    for (int t = 0; t < ZA_TILES; t++) begin
      source.add(source.op(KIND_MOPA, t, 0, 8'hFF, 8'hFF), ones, ones, 4);
      source.add(source.op(KIND_MOPA, t, 0, 8'h01 << t, 8'h80 >> t), twos, ones);
      source.add(source.op(KIND_MOPA, t, 0, 8'h00, 8'hFF), twos, twos);
      source.add(source.op(KIND_WRITE_H, t, 7 - t, 8'hFF, 8'h0F), source.vector(), source.vector());
    end
    wait_drained();
    wait_cycles(40);
    for (int t = 0; t < ZA_TILES; t++)
      source.read_rows(t);
    wait_drained();

    for (int trial = 0; trial < 20; trial++) begin
      za = source.below(4);
      source.add(source.op(KIND_MOPA, za, 0, 8'hFF, 8'hFF), source.operand(), source.operand(), source.below(3));
      source.add(source.op(KIND_MOPA, za, 0, source.mask(), source.mask()), source.operand(), source.operand(), source.below(2));
      source.add(source.op(KIND_WRITE_V, za, source.below(8), source.mask(), source.next32()), source.operand(), source.operand());
      wait_drained();
      wait_cycles(5 + source.below(30));
      source.read_rows(za);
      wait_drained();
    end

    // R2: repeated reads of one slice with random vectors and ignored fields
    for (int trial = 0; trial < 12; trial++) begin
      za = source.below(4);
      source.add(source.op(KIND_MOPA, za, 0, 8'hFF, 8'hFF), source.operand(), source.operand());
      for (int n = 0; n < 10; n++)
        source.add(source.op(KIND_READ_H, za, trial % 8, source.next32(), source.mask()), source.vector(), source.vector(), source.below(2) * source.below(6));
      wait_drained();
    end
    for (int t = 0; t < ZA_TILES; t++)
      source.read_rows(t);
    wait_drained();
    check_counters("after the review cases");
  endtask

  // Directed vectors written by the reference model
  task automatic test_directed();
    logic [591:0] line;
    int op_count;
    int result_count;
    int latency;
    $readmemh("tests/cases/directed_ops.hex", directed_ops);
    $readmemh("tests/cases/directed_results.hex", directed_expect);
    $readmemh("tests/cases/directed_summary.hex", directed_summary);
    op_count = int'(directed_summary[0]);
    result_count = int'(directed_summary[1]);
    if (op_count <= 0 || op_count > DIRECTED_MAX || result_count > DIRECTED_MAX) begin
      fail($sformatf("directed vectors unreadable: %0d ops, %0d slices", op_count, result_count));
      return;
    end

    power_up();
    source.zero_all();
    lone_read(0, 1, latency);
    read_latency_base = latency;
    $display("lone read latency %0d cycles", latency);
    if (latency > READ_LATENCY_BOUND)
      fail($sformatf("read latency %0d over the bound of %0d", latency, READ_LATENCY_BOUND));

    ring_write(REG_EVT_OPS, '0);
    ring_write(REG_EVT_MOPA, '0);
    ring_write(REG_EVT_STALLS, '0);
    ring_write(REG_EVT_DROPPED, '0);
    ops_accepted = 0;
    mopa_accepted = 0;
    dropped_accepted = 0;

    directed_active = 1'b1;
    directed_results = 0;
    for (int n = 0; n < op_count; n++) begin
      line = directed_ops[n];
      source.add(line[575:512], line[511:256], line[255:0], int'(line[591:576]), n);
    end
    wait_drained();
    directed_active = 1'b0;
    if (directed_results != result_count)
      fail($sformatf("%0d directed slices, the reference model gives %0d", directed_results, result_count));
    if (ops_accepted != int'(directed_summary[2]) || mopa_accepted != int'(directed_summary[3])
        || dropped_accepted != int'(directed_summary[4]))
      fail("bench counts disagree with the reference model's summary");
    ring_expect(REG_EVT_OPS, directed_summary[2], '1, "directed EVT_OPS");
    ring_expect(REG_EVT_MOPA, directed_summary[3], '1, "directed EVT_MOPA");
    ring_expect(REG_EVT_DROPPED, directed_summary[4], '1, "directed EVT_DROPPED");
    ring_expect(REG_EVT_STALLS, directed_summary[5], '1, "directed EVT_STALLS");
    ring_expect(REG_ERROR, directed_summary[6], '1, "directed ERROR");
  endtask

  // The separate build at two multipliers per cell
  task automatic test_mults2();
    real rate;
    if (MULTS_PER_CELL != 2)
      fail($sformatf("this run needs MULTS_PER_CELL 2, the build has %0d", MULTS_PER_CELL));
    power_up();
    source.zero_all();
    wait_drained();
    for (int n = 0; n < 60; n++)
      source.r4_case();
    wait_drained();
    stream_mopa(700, 0, rate);
    $display("MOPA rate at two multipliers per cell: %0.4f", rate);
    if (rate < 0.49 || rate > 0.51)
      fail($sformatf("MOPA rate %0.4f at two multipliers per cell, expected 0.5", rate));
    wait_drained();
    random_traffic(4000, 1'b1);
  endtask

  task automatic finish_run();
    $display("%s: %0d slices checked, %0d ring accesses, %0d errors, %0d cycles", test_name, slices_checked, ring_checks,
             errors, cycle);
    if (errors == 0 && slices_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = DEFAULT_TEST;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    source = new(seed);
    timing = new(seed + 1000);
    clk_low_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    drive_ns = real'(int'(period_ns * 250.0)) / 1000.0;
    step_ns = drive_ns + 0.05;
    forget_tiles();
    $display("%s: seed %0d, clk period %0.3f ns, %0d multipliers per cell", test_name, seed, period_ns, MULTS_PER_CELL);

    fork
      run_clk();
      run_ring_clk();
      issue_engine();
      ready_engine();
      ring_server();
    join_none

    if (test_name == "workload")
      test_workload();
    else if (test_name == "mix")
      test_mix(MULTS_PER_CELL == 2);
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "ring_reset")
      test_ring_reset();
    else if (test_name == "ring")
      test_ring();
    else if (test_name == "review")
      test_review();
    else if (test_name == "directed")
      test_directed();
    else if (test_name == "mults2")
      test_mults2();
    else
      fail($sformatf("no test named %s", test_name));
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end
