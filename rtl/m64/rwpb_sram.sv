// One address half of a bank as two 256x64 SRAM macros side by side in bits, each clocked
// through a gate of its own. The memory derivative's wrapper: same name and ports as A0's.
module rwpb_sram (
  input  logic         clk,
  input  logic         test_enable,         // opens the gates in scan shift
  input  logic         ce,                  // operation this cycle: a flop, sampled while clk is low
  input  logic         we,                  // write when ce is high
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata                // valid in the cycle after a read
);

  // CLOCK GATES
  // One gate beside each macro's clock pin, both enabled by the bank's command flop that
  // drives ce_in. A single gate for both macros would drive two pins 42 um apart and make
  // the SRAM branch, already the latest of the tree, 40 to 65 ps longer at SS.
  logic clk_low;
  logic clk_high;

  rwpb_clock_gate #(
    .DRIVE (5)
  ) u_gate_low (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (clk_low)
  );

  rwpb_clock_gate #(
    .DRIVE (5)
  ) u_gate_high (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (clk_high)
  );

  // MACROS
  fakeram_256x64 u_macro_low (
    .clk     (clk_low),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram_256x64 u_macro_high (
    .clk     (clk_high),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
