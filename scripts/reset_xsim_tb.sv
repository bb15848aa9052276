// Four-state power-up of mta_top: no control output unknown once reset has acted

`timescale 1ns / 1ps

module reset_xsim_tb;

  import mta_pkg::*;

  localparam real CLK_NS = 0.937;
  localparam real RING_CLK_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 5;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic issue_valid = 1'b0;
  logic issue_ready;
  logic [OP_BITS-1:0] issue_op = '0;
  logic [VECTOR_BITS-1:0] issue_row_data = '0;
  logic [VECTOR_BITS-1:0] issue_col_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [VECTOR_BITS-1:0] result_data;
  logic [RING_BITS-1:0] ring_in = '0;
  logic [RING_BITS-1:0] ring_out;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_CLK_NS / 2) ring_clk = ~ring_clk;

  mta_top dut (.*);

  // Output checks
  // Each rising edge samples what the previous edge left, as the receiver sees it. We
  // check issue_ready, result_valid and scan_out as left by the second and every later
  // clk edge with rst_n low, and ring_out likewise from the second ring_clk edge with
  // ring_rst_n low, to the end of the run. Both resets start low with no falling edge,
  // so the synchronizers clear on the first edge rather than at once, which is the later
  // of the cases that the two-edge rule of the interface covers.
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknowns = 0;

  function automatic void report_unknown(string name, string value, int edge_number, string clock);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("unknown: %s = %s at %s edge %0d (%0.3f ns)", name, value, clock, edge_number, $realtime);
    end
  endfunction

  int core_edge = 0;

  always @(posedge clk) begin
    core_edge++;
    if (core_reset_edges == 1) begin
      $display("after clk edge 1 of reset: issue_ready = %b, result_valid = %b (not checked)", issue_ready, result_valid);
    end
    if (core_reset_edges >= 2) begin
      core_samples++;
      if ((^issue_ready) === 1'bx) begin
        report_unknown("issue_ready", $sformatf("%b", issue_ready), core_edge, "clk");
      end
      if ((^result_valid) === 1'bx) begin
        report_unknown("result_valid", $sformatf("%b", result_valid), core_edge, "clk");
      end
      if ((^scan_out) === 1'bx) begin
        report_unknown("scan_out", $sformatf("%b", scan_out), core_edge, "clk");
      end
    end
    if (rst_n === 1'b0) begin
      core_reset_edges++;
    end
  end

  int ring_edge = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_reset_edges == 1) begin
      $display("after ring_clk edge 1 of reset: ring_out = %h (not checked)", ring_out);
    end
    if (ring_reset_edges >= 2) begin
      ring_samples++;
      if ((^ring_out[RING_BITS-1]) === 1'bx) begin
        report_unknown("ring_out valid", $sformatf("%b", ring_out[RING_BITS-1]), ring_edge, "ring_clk");
      end else if ((^ring_out) === 1'bx) begin
        report_unknown("ring_out", $sformatf("%h", ring_out), ring_edge, "ring_clk");
      end
    end
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges++;
    end
  end

  // Traffic counts
  int accepted = 0;
  int slices_taken = 0;
  int ring_responses = 0;

  always @(posedge clk) begin
    if (issue_valid === 1'b1 && issue_ready === 1'b1) begin
      accepted++;
    end
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      slices_taken++;
    end
  end

  // Entries that went through the queues' SRAMs rather than the empty bypass
  int op_stores = 0;
  int result_stores = 0;

  always @(posedge clk) begin
    if (dut.u_op_queue.store === 1'b1) begin
      op_stores++;
    end
    if (dut.u_result_queue.store === 1'b1) begin
      result_stores++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out[47] === 1'b1 && ring_out[46] === 1'b1) begin
      ring_responses++;
    end
  end

  // Stimulus
  int ops_issued = 0;
  int reads_issued = 0;

  function automatic logic [OP_BITS-1:0] make_op(logic [3:0] kind, int za, int slice_index,
                                                 logic [7:0] rmask, logic [7:0] cmask);
    logic [OP_BITS-1:0] op;
    op = '0;
    op[3:0] = kind;
    op[5:4] = 2'(za);
    op[10:8] = 3'(slice_index);
    op[23:16] = rmask;
    op[31:24] = cmask;
    return op;
  endfunction

  task automatic issue(logic [OP_BITS-1:0] op);
    ops_issued++;
    if (op[3]) begin
      reads_issued++;
    end
    issue_op <= op;
    issue_row_data <= {8{$urandom}};
    issue_col_data <= {8{$urandom}};
    issue_valid <= 1'b1;
    do begin
      @(posedge clk);
    end while (issue_ready !== 1'b1);
    issue_valid <= 1'b0;
  endtask

  // A request is one flit for this station (hops 0) in a single slot.
  task automatic ring_request(logic write, logic [7:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in <= {1'b1, 1'b0, write, 1'b0, 4'd0, address, data};
    @(negedge ring_clk);
    ring_in <= '0;
    repeat (20) @(negedge ring_clk);
  endtask

  logic throttle_written = 1'b0;
  logic core_done = 1'b0;
  int ring_requests = 0;

  task automatic finish_run(string problem);
    $display("checked %0d clk edges and %0d ring_clk edges", core_samples, ring_samples);
    $display("traffic: %0d of %0d ops accepted, %0d of %0d slices taken, %0d of %0d ring responses",
             accepted, ops_issued, slices_taken, reads_issued, ring_responses, ring_requests);
    $display("SRAM writes: %0d in the operand queue, %0d in the result queue", op_stores, result_stores);
    if (unknowns != 0) begin
      $display("RESET XSIM FAIL: %0d unknown control output samples", unknowns);
    end else if (problem != "") begin
      $display("RESET XSIM FAIL: %s", problem);
    end else if (accepted != ops_issued || slices_taken != reads_issued || ring_responses != ring_requests
                 || op_stores == 0 || result_stores == 0) begin
      $display("RESET XSIM FAIL: traffic after reset did not complete, so the check proves little");
    end else begin
      $display("RESET XSIM PASS");
    end
    $finish;
  endtask

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_NS / 4) rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_CLK_NS / 4) ring_rst_n = 1'b1;
      end
    join

    fork
      // Ring: throttle MOPA to one in eight cycles, so that ops back up into the operand
      // queue's SRAMs, then read a ring register and a core register.
      begin
        repeat (4) @(posedge ring_clk);
        ring_request(1'b1, 8'h01, 32'h0000_000D);
        throttle_written = 1'b1;
        ring_request(1'b0, 8'h00, 32'h0);
        ring_request(1'b0, 8'h10, 32'h0);
        ring_requests = 3;
      end

      // Core: once the throttle has had time to land, a mix of every kind
      begin
        fork
          begin
            wait (issue_ready === 1'b1 && throttle_written);
            repeat (100) @(posedge clk);
          end
          begin
            repeat (1000) @(posedge clk);
            finish_run("issue_ready did not rise within 1000 cycles of both resets ending");
          end
        join_any
        disable fork;

        issue(make_op(KIND_ZERO, 0, 0, 8'hFF, 8'hFF));
        for (int k = 0; k < 24; k++) begin
          issue(make_op(KIND_MOPA, k % 2, 0, 8'hFF, 8'hFF));
        end
        issue(make_op(KIND_READ_H, 0, 3, 8'h00, 8'hFF));
        issue(make_op(KIND_READ_H, 2, 1, 8'h00, 8'h0F));
        issue(make_op(KIND_WRITE_H, 1, 2, 8'h00, 8'hFF));
        issue(make_op(KIND_WRITE_V, 3, 5, 8'hFF, 8'h00));
        issue(make_op(KIND_READ_V, 1, 4, 8'hFF, 8'hFF));
        issue(make_op(4'b0101, 0, 0, 8'hFF, 8'hFF));
        issue(make_op(4'b1100, 0, 0, 8'hFF, 8'hFF));
        for (int k = 0; k < 16; k++) begin
          issue(make_op(KIND_READ_H, k % 4, k % 8, 8'h00, 8'(8'hFF >> (k % 3))));
        end
        core_done = 1'b1;
      end

      // Result port: held off, then taking three slices in four
      begin
        repeat (120) @(posedge clk);
        forever begin
          @(negedge clk);
          result_ready = ($urandom % 4) != 0;
        end
      end
    join_any

    wait (ring_requests != 0 && core_done);
    repeat (600) @(posedge clk);
    result_ready = 1'b1;
    repeat (200) @(posedge clk);
    finish_run("");
  end

  initial begin
    #20us;
    finish_run("the watchdog ended the run at 20 us");
  end

endmodule
