// Four-state reset test: no control output is unknown once both resets have acted.
`timescale 1ns/1ps
module reset_xprop_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         wr_ready;
  logic         req_ready;
  logic         commit_valid;
  logic [8:0]   commit_addr;
  logic         rd_valid;
  logic [511:0] rd_data;
  logic [15:0]  rd_tag;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;
  logic         ring_ready;
  logic [8:0]   scan_out;

  rainwater_pb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (1'b0),
    .wr_ready       (wr_ready),
    .wr_addr        (9'd0),
    .wr_data        (512'd0),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_addr       (9'd0),
    .req_tag        (16'd0),
    .commit_valid   (commit_valid),
    .commit_addr    (commit_addr),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_tag         (rd_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (40'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_ready     (ring_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  always #0.4715 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Both resets at their minimum length of three cycles of their own clock
  initial begin
    int failures;
    repeat (3) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    rst_n = 1'b1;

    // Two synchronizer edges and the ready edge, then a margin
    repeat (4) @(posedge ring_clk);
    @(negedge clk);

    failures = 0;
    for (int cycle = 0; cycle < 32; cycle++) begin
      @(negedge clk);
      if ($isunknown({wr_ready, req_ready, commit_valid, rd_valid, ring_out_valid, ring_ready})) begin
        $display("cycle %0d: unknown control output wr_ready=%b req_ready=%b commit_valid=%b rd_valid=%b ring_out_valid=%b ring_ready=%b",
                 cycle, wr_ready, req_ready, commit_valid, rd_valid, ring_out_valid, ring_ready);
        failures++;
      end
    end

    if (failures == 0 && wr_ready === 1'b1 && req_ready === 1'b1 && ring_ready === 1'b1)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
