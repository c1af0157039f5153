// Integrated clock gate: one latch-and-AND cell of the kit.
module rwpb_clock_gate (
  input  logic clk,
  input  logic enable,                      // sampled while clk is low
  input  logic test_enable,                 // opens the gate in scan shift
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
