// Integrated clock gate on the kit cell

module mta_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // We pick x5 here because the platform never resizes clock gates, and a 32-bit
  // register group (about 19 fF) is more than an x1 drives within the 60 ps slew limit.
  ICGx5_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
