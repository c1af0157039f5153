// One 256x128 single-port SRAM macro, clocked through a gate of its own.
module rwpb_sram (
  input  logic         clk,
  input  logic         test_enable,         // opens the gate in scan shift
  input  logic         ce,                  // operation this cycle: a flop, sampled while clk is low
  input  logic         we,                  // write when ce is high
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata                // valid in the cycle after a read
);

  // CLOCK GATE
  // The macro sees an edge only in a cycle in which it operates. Its model
  // charges internal power at every clock edge, enabled or not, so an idle
  // macro is better left without one. The enable is the bank's registered
  // command flop, the same that drives ce_in, so the gate opens for exactly
  // the edges at which the macro samples ce_in high. The read data of the last
  // operation then stays on rd_out until the next one, where an ungated macro
  // drove it unknown after an idle edge; the bank captures it in the cycle
  // after a read only.
  logic macro_clk;

  rwpb_clock_gate #(
    .DRIVE (5)
  ) u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
