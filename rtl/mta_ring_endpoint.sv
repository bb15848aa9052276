// Ring station in ring_clk. Requests for the ring's own registers are answered in the
// slot they came in, and so is every request while a core access is waiting. A core
// register access leaves the ring, crosses to the core by a request level that the core
// echoes back, and its response goes out in the first idle slot. POWER_CTRL is kept
// here and offered to the core the same way, and we hold the offer up while idle so
// that the core can take it again as soon as it leaves reset.

module mta_ring_endpoint
  import mta_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  // Core reset state, in clk
  input  logic                 core_rst_n,

  // Register access to the core
  output logic                 access_req,
  output logic                 access_write,
  output logic [2:0]           access_index,
  output logic [31:0]          access_wdata,
  input  logic                 access_ack,
  input  logic                 access_error,
  input  logic [31:0]          access_rdata,

  // Power controls to the core
  output logic                 power_req,
  output logic [3:0]           power_data,
  input  logic                 power_seen
);

  localparam logic [31:0] ID_VALUE = 32'h4D544131;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_POWER_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h02;
  localparam logic [4:0] CORE_PAGE = 5'b00010;
  localparam logic [3:0] POWER_CTRL_RESET = 4'b0001;

  // Crossings from the core
  logic core_running;
  logic ack_seen;
  logic power_ack;

  mta_sync u_core_reset_sync (
    .clk(ring_clk),
    .d(core_rst_n),
    .q(core_running)
  );

  mta_sync u_access_ack_sync (
    .clk(ring_clk),
    .d(access_ack),
    .q(ack_seen)
  );

  mta_sync u_power_ack_sync (
    .clk(ring_clk),
    .d(power_seen),
    .q(power_ack)
  );

  // Incoming flit
  logic in_valid;
  logic in_response;
  logic in_write;
  logic [3:0] in_hops;
  logic [7:0] in_address;
  logic [31:0] in_data;
  logic for_us;

  assign in_valid = ring_in[47];
  assign in_response = ring_in[46];
  assign in_write = ring_in[45];
  assign in_hops = ring_in[43:40];
  assign in_address = ring_in[39:32];
  assign in_data = ring_in[31:0];
  assign for_us = in_valid & ~in_response & (in_hops == 4'd0);

  // Address decode
  logic is_id;
  logic is_power_ctrl;
  logic is_ring_status;
  logic is_core;

  assign is_id = in_address == ADDRESS_ID;
  assign is_power_ctrl = in_address == ADDRESS_POWER_CTRL;
  assign is_ring_status = in_address == ADDRESS_RING_STATUS;
  assign is_core = (in_address[7:3] == CORE_PAGE) & (in_address[2:0] != 3'd7);

  // Access state
  // An access counts as waiting from the moment it leaves the ring until its response
  // goes out, and the response waits for the handshake to return to zero, so the next
  // access finds it idle. After a ring reset the core may still be acknowledging a
  // cancelled access, so we take no new one until its acknowledge falls.
  logic access_returning;
  logic response_pending;
  logic waiting;
  logic take;
  logic refuse;
  logic response_sent;

  assign waiting = access_req | access_returning | response_pending;
  assign take = for_us & is_core & core_running & ~waiting & ~ack_seen;
  assign refuse = waiting | (is_core & ~take);
  assign response_sent = response_pending & ~in_valid;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      access_req <= 1'b0;
      access_returning <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (take) begin
        access_req <= 1'b1;
      end else if (ack_seen) begin
        access_req <= 1'b0;
      end
      if (access_req && ack_seen) begin
        access_returning <= 1'b1;
      end else if (!ack_seen) begin
        access_returning <= 1'b0;
      end
      if (access_returning && !ack_seen) begin
        response_pending <= 1'b1;
      end else if (response_sent) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      access_write <= in_write;
      access_index <= in_address[2:0];
      access_wdata <= in_data;
    end
  end

  // Power controls
  logic [3:0] power_ctrl;
  logic power_dirty;
  logic power_write;
  logic power_load;
  logic controls_pending;

  assign power_write = for_us & is_power_ctrl & in_write & ~waiting;
  assign power_load = ~power_req & ~power_ack;
  assign controls_pending = power_dirty | ~power_req | ~power_ack;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      power_ctrl <= POWER_CTRL_RESET;
      power_dirty <= 1'b1;
      power_req <= 1'b0;
    end else begin
      if (power_write) begin
        power_ctrl <= in_data[3:0];
      end
      if (power_write) begin
        power_dirty <= 1'b1;
      end else if (power_load) begin
        power_dirty <= 1'b0;
      end
      if (power_load) begin
        power_req <= 1'b1;
      end else if (power_ack && power_dirty) begin
        power_req <= 1'b0;
      end
    end
  end

  // The offer changes only once the core has seen the request low
  always_ff @(posedge ring_clk) begin
    if (power_load) begin
      power_data <= power_ctrl;
    end
  end

  // Answer in the same slot
  logic [31:0] ring_read;
  logic answer_error;
  logic [31:0] answer_data;
  logic [RING_BITS-1:0] answer;

  always_comb begin
    ring_read = '0;
    if (is_id) begin
      ring_read = ID_VALUE;
    end
    if (is_power_ctrl) begin
      ring_read = {28'd0, power_ctrl};
    end
    if (is_ring_status) begin
      ring_read = {30'd0, controls_pending, ~core_running};
    end
  end

  assign answer_error = refuse | ~(is_id | is_power_ctrl | is_ring_status);
  assign answer_data = answer_error ? 32'd0 : (in_write ? in_data : ring_read);
  assign answer = {2'b11, in_write, answer_error, 4'd0, in_address, answer_data};

  // Outgoing flit
  logic [RING_BITS-1:0] core_response;
  logic [RING_BITS-1:0] forward;
  logic [RING_BITS-1:0] out_next;

  assign core_response = {2'b11, access_write, access_error, 4'd0, CORE_PAGE, access_index, access_rdata};
  assign forward = in_response ? ring_in : {ring_in[47:44], in_hops - 4'd1, ring_in[39:0]};

  always_comb begin
    out_next = '0;
    if (for_us) begin
      out_next = take ? '0 : answer;
    end else if (in_valid) begin
      out_next = forward;
    end else if (response_pending) begin
      out_next = core_response;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= out_next;
    end
  end

endmodule
