// Premises of the top constraints' bound on the held fields of the core and ring crossings
// ("Held fields of the crossings" in sdc/mta_top.sdc), asserted on the RTL. Bound into the
// two sides of the crossing by scripts/check_crossing_held.sh, which builds the top's bench
// with Verilator --assert and runs every test of it.

// Core side, in clk
module mta_crossing_held_core (
  input logic        clk,
  input logic        access_start,
  input logic        power_capture,
  input logic        access_ack,
  input logic        access_write,
  input logic [2:0]  access_index,
  input logic [31:0] access_wdata,
  input logic [3:0]  power_data,
  input logic        access_error,
  input logic [31:0] access_rdata
);
  logic [35:0] access_fields;
  logic [32:0] answer;
  int unsigned access_reads = 0;
  int unsigned power_reads = 0;
  int unsigned answers = 0;
  int unsigned edges = 0;
  logic armed;

  assign access_fields = {access_write, access_index, access_wdata};
  assign answer = {access_error, access_rdata};
  // $past reaches back two edges, and the answer has no reset
  assign armed = edges >= 3;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (armed && access_start) access_reads <= access_reads + 1;
    if (armed && power_capture) power_reads <= power_reads + 1;
    if (armed && !$stable(answer)) answers <= answers + 1;
  end

  // The core reads the held fields at the clk edge after its synchronizer shows the request.
  // They must be unchanged at the two edges before that read, the earlier of which is the
  // first at which the synchronizer's first stage can have taken the request.
  access_read_held: assert property (@(posedge clk) disable iff (!armed)
      access_start |-> access_fields == $past(access_fields, 1) && access_fields == $past(access_fields, 2))
    else $error("CROSSING HELD: access fields changed within two clk edges before the core read them");
  power_read_held: assert property (@(posedge clk) disable iff (!armed)
      power_capture |-> power_data == $past(power_data, 1) && power_data == $past(power_data, 2))
    else $error("CROSSING HELD: power_data changed within two clk edges before the core read it");

  // The answer changes only at the clk edge that raises the acknowledge
  answer_with_ack: assert property (@(posedge clk) disable iff (!armed)
      !$stable(answer) |-> $rose(access_ack))
    else $error("CROSSING HELD: the answer changed without the acknowledge rising");

  final $display("CROSSING HELD core: %0d access reads, %0d power reads, %0d answers", access_reads, power_reads, answers);
endmodule

// Ring side, in ring_clk
module mta_crossing_held_ring (
  input logic        ring_clk,
  input logic        access_req,
  input logic        power_req,
  input logic        response_pending,
  input logic        access_write,
  input logic [2:0]  access_index,
  input logic [31:0] access_wdata,
  input logic [3:0]  power_data,
  input logic        access_error,
  input logic [31:0] access_rdata
);
  logic [35:0] access_fields;
  logic [32:0] answer;
  int unsigned access_loads = 0;
  int unsigned power_loads = 0;
  int unsigned answer_reads = 0;
  int unsigned edges = 0;
  logic armed;

  assign access_fields = {access_write, access_index, access_wdata};
  assign answer = {access_error, access_rdata};
  assign armed = edges >= 3;

  always @(posedge ring_clk) begin
    edges <= edges + 1;
    if (armed && !$stable(access_fields)) access_loads <= access_loads + 1;
    if (armed && !$stable(power_data)) power_loads <= power_loads + 1;
    if (armed && response_pending) answer_reads <= answer_reads + 1;
  end

  // The held fields change only at a ring_clk edge before which their request was low, so
  // each is launched no later than the request that announces it and stays put while it is up.
  access_launch: assert property (@(posedge ring_clk) disable iff (!armed)
      !$stable(access_fields) |-> !$past(access_req))
    else $error("CROSSING HELD: access fields changed while access_req was up");
  power_launch: assert property (@(posedge ring_clk) disable iff (!armed)
      !$stable(power_data) |-> !$past(power_req))
    else $error("CROSSING HELD: power_data changed while power_req was up");

  // The endpoint reads the answer only while it is held: unchanged over the last two edges
  answer_read_held: assert property (@(posedge ring_clk) disable iff (!armed)
      response_pending |-> answer == $past(answer, 1) && answer == $past(answer, 2))
    else $error("CROSSING HELD: the answer changed within two ring_clk edges before the endpoint read it");

  final $display("CROSSING HELD ring: %0d access loads, %0d power loads, %0d answer reads", access_loads, power_loads, answer_reads);
endmodule

bind mta_core_regs mta_crossing_held_core u_crossing_held_core (.*);
bind mta_ring_endpoint mta_crossing_held_ring u_crossing_held_ring (.*);
