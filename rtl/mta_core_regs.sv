// Core side of the register ring: status, error flags, event counters and the core's
// copy of the power controls. The ring endpoint holds each access and each power
// control value still while its request level crosses, and we answer by echoing the
// synchronized request back as the acknowledge.

module mta_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register access from the ring
  input  logic        access_req,
  input  logic        access_write,
  input  logic [2:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // Power controls from the ring
  input  logic        power_req,
  input  logic [3:0]  power_data,
  output logic        power_seen,
  output logic        controls_ready,
  output logic        idle_gate_en,
  output logic        clock_gate_override,
  output logic [1:0]  throttle,

  // Status
  input  logic [7:0]  op_level,
  input  logic [7:0]  result_level,
  input  logic        busy,

  // Events
  input  logic        accept_event,
  input  logic        mopa_event,
  input  logic        stall_event,
  input  logic        backpressure_event,
  input  logic        drop_event,
  input  logic        unsupported_event
);

  localparam logic [2:0] INDEX_STATUS = 3'h0;
  localparam logic [2:0] INDEX_ERROR = 3'h1;
  localparam logic [2:0] INDEX_EVT_OPS = 3'h2;

  // EVT_OPS, EVT_MOPA, EVT_STALLS, EVT_BACKPRESSURE and EVT_DROPPED, in address order
  localparam int COUNTERS = 5;
  localparam int EVENT_DROPPED = 4;

  // Power control copy
  // The copy is taken on each rising edge of the synchronized request, and again
  // after a core reset while the request is still high.
  logic power_taken;
  logic power_capture;

  mta_sync u_power_sync (
    .clk(clk),
    .d(power_req),
    .q(power_seen)
  );

  assign power_capture = power_seen & ~power_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_taken <= 1'b0;
      controls_ready <= 1'b0;
      idle_gate_en <= 1'b1;
      clock_gate_override <= 1'b0;
      throttle <= 2'd0;
    end else begin
      power_taken <= power_seen;
      if (power_capture) begin
        controls_ready <= 1'b1;
        idle_gate_en <= power_data[0];
        clock_gate_override <= power_data[1];
        throttle <= power_data[3:2];
      end
    end
  end

  // Access handshake
  // The acknowledge and the answer have no reset, so an access that crosses while the
  // core is in reset still completes, answered with an error and no write.
  logic access_seen;
  logic access_start;
  logic write_strobe;

  mta_sync u_access_sync (
    .clk(clk),
    .d(access_req),
    .q(access_seen)
  );

  assign access_start = access_seen & ~access_ack;
  assign write_strobe = access_start & access_write & rst_n;

  // Event copies
  // We count and flag from registered copies of the events, a cycle late, so that the
  // dispatch decision ends at these registers. Nothing reads the counters faster than
  // the ring, so the lag never shows.
  logic [COUNTERS-1:0] events;
  logic unsupported_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      unsupported_seen <= 1'b0;
    end else begin
      events <= {drop_event, backpressure_event, stall_event, mopa_event, accept_event};
      unsupported_seen <= unsupported_event;
    end
  end

  // Error flags
  logic reserved_op;
  logic unsupported_read;
  logic error_write;

  assign error_write = write_strobe & (access_index == INDEX_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_op <= 1'b0;
      unsupported_read <= 1'b0;
    end else begin
      reserved_op <= events[EVENT_DROPPED] | (reserved_op & ~(error_write & access_wdata[0]));
      unsupported_read <= unsupported_seen | (unsupported_read & ~(error_write & access_wdata[1]));
    end
  end

  // Event counters
  logic [31:0] counter [COUNTERS];

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[k] <= '0;
      end else if (write_strobe && access_index == INDEX_EVT_OPS + 3'(k)) begin
        counter[k] <= access_wdata;
      end else if (events[k]) begin
        counter[k] <= counter[k] + 32'd1;
      end
    end
  end

  // Read data
  logic [31:0] status;
  logic [31:0] error;
  logic [31:0] read_value;

  assign status = {13'd0, unsupported_read, reserved_op, busy, result_level, op_level};
  assign error = {30'd0, unsupported_read, reserved_op};

  always_comb begin
    read_value = '0;
    if (access_index == INDEX_STATUS) begin
      read_value = status;
    end
    if (access_index == INDEX_ERROR) begin
      read_value = error;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (access_index == INDEX_EVT_OPS + 3'(k)) begin
        read_value = counter[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    access_ack <= access_seen;
    if (access_start) begin
      access_error <= ~rst_n;
      access_rdata <= ~rst_n ? 32'd0 : (access_write ? access_wdata : read_value);
    end
  end

endmodule
