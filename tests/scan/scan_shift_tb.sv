// Scan shift test: flushes a random stream through every chain of the stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 2000;         // longest chain searched for
  localparam int CYCLES = 3 * MAX_LENGTH;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks shift at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // SHIFT
  initial begin
    int failures;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = $urandom;
      sent[t] = scan_in;
    end

    // FIND EACH CHAIN'S LENGTH AND POLARITY
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      found = 0;
      for (int length = 1; length <= MAX_LENGTH && found == 0; length++) begin
        for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
          int match;
          match = 1;
          for (int t = MAX_LENGTH + 1; t < CYCLES && match == 1; t++) begin
            if (seen[t][c] !== (sent[t - length][c] ^ polarity[0]))
              match = 0;
          end
          if (match == 1) begin
            found = 1;
            $display("chain %0d: %0d flops, %s", c, length, polarity == 1 ? "inverting" : "non-inverting");
          end
        end
      end
      if (found == 0) begin
        $display("chain %0d: no shift of up to %0d flops reproduces scan_in", c, MAX_LENGTH);
        failures++;
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
