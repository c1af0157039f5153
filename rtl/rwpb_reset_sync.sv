// Reset synchronizer: asserts at once, releases after two edges of its clock.
module rwpb_reset_sync (
  input  logic clk,
  input  logic rst_n,                       // raw reset pin
  input  logic test_mode,                   // pin drives the reset directly
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The bypass is an OR rather than a mux: stage2 is already low whenever the pin is, and a mux
  // lets synthesis add a consensus term that carries the raw pin past the flops with test_mode low.
  assign rst_n_out = stage2 | (test_mode & rst_n);

endmodule
