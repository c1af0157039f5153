// Integrated clock gate: one latch-and-AND cell of the kit.
module rwpb_clock_gate #(
  parameter int DRIVE = 2                   // 2, or 5 for a macro's clock pin
) (
  input  logic clk,
  input  logic enable,                      // sampled while clk is low
  input  logic test_enable,                 // opens the gate in scan shift
  output logic gated_clk
);

  // The x2 cell takes about 100 ps at SS into an SRAM clock pin (25 fF), more than the
  // macro's clock lead; the x5 cell takes about 60.
  if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_x2
    ICGx2_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
