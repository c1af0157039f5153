// Reset synchronizer: asserts at once, releases after two edges of its clock.
module rwpb_reset_sync (
  input  logic clk,
  input  logic rst_n,                       // raw reset pin
  input  logic test_mode,                   // pin drives the reset directly
  output logic rst_n_out,                   // asserts at once
  output logic rst_n_edge                   // asserts at the first edge after the pin falls
);

  logic stage1;
  logic stage2;
  logic stage2_clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A copy of stage2 without the asynchronous clear. It changes only at an edge, so every flop that
  // takes it sees the reset at the same edge, and it releases one edge after stage2. It samples
  // stage2 rather than stage1, which must feed one flop alone.
  always_ff @(posedge clk) begin
    stage2_clean <= stage2;
  end

  // The bypass is an OR rather than a mux: stage2 is already low whenever the pin is, and a mux
  // lets synthesis add a consensus term that carries the raw pin past the flops with test_mode low.
  // In test mode the clean copy rises with the pin and falls one edge after it.
  assign rst_n_out  = stage2 | (test_mode & rst_n);
  assign rst_n_edge = stage2_clean | (test_mode & rst_n);

endmodule
