// Reset synchronizer: asserts with the reset pin, releases on the second clock edge

module mta_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      sync_rst_n <= stage;
    end
  end

endmodule
