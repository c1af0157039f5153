`timescale 1ns/1ps

module read_set_tb;

  localparam int BANKS = 6;
  localparam int WQ_DEPTH = 5;
  localparam int PATTERNS = 15;             // pair pointer values
  localparam int COMBINATIONS = 64;
  localparam int SWEEPS = 15;
  localparam int WAIT_CYCLES = 2;
  localparam int ERROR_LIMIT = 30;

  // A full bank leaves the read set with the late changes (A1 and revision B) and stays
  // readable in A0.
`ifdef LATE_CHANGES
  localparam bit FULL_UNREADABLE = 1'b1;
`else
  localparam bit FULL_UNREADABLE = 1'b0;
`endif

  // CLOCK
  // Outputs are checked at a sample point just before each rising edge, and inputs and
  // forced flags change at the falling edge.
  localparam int CLK_LOW_PS = 472;
  localparam int CLK_HIGH_PS = 471;
  localparam int SAMPLE_PS = 50;

  logic clk = 0;
  event sample;

  initial forever begin
    #((CLK_LOW_PS - SAMPLE_PS) * 1ps);
    -> sample;
    #(SAMPLE_PS * 1ps);
    clk = 1;
    #(CLK_HIGH_PS * 1ps);
    clk = 0;
  end

  // DUT
  logic        rst_n = 0;
  logic        req_valid = 0;
  logic        req_ready;
  logic [8:0]  req_addr = 0;
  logic [15:0] req_tag = 0;
  logic [5:0]  bank_read;
  logic [5:0]  bank_drain;
  logic [8:0]  read_addr;
  logic        issue_valid;
  logic [15:0] issue_tag;
  logic [5:0]  issue_mask;
  logic        read_accepted;
  logic        read_wait;
  logic [5:0]  expired_flags;
  logic [5:0]  full_flags;
  logic [5:0]  bank_queued;
  logic        expired_rise;

  rwpb_tracker #(.WQ_DEPTH(WQ_DEPTH)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .push          (1'b0),
    .threshold     (8'd255),
    .bank_read     (bank_read),
    .bank_drain    (bank_drain),
    .read_addr     (read_addr),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .issue_mask    (issue_mask),
    .read_accepted (read_accepted),
    .read_wait     (read_wait),
    .expired_flags (expired_flags),
    .full_flags    (full_flags),
    .bank_queued   (bank_queued),
    .expired_rise  (expired_rise)
  );

  // FORCED BANK STATE
  // The flags and the occupancy codes are held from the bench for the whole run, so each
  // case sets them directly instead of ageing the queues through THRESHOLD.
  logic [5:0]               expired_drive = '0;
  logic [5:0]               full_drive = '0;
  logic [5:0][WQ_DEPTH-2:0] level_drive = '0;

  initial begin
    force dut.expired_q = expired_drive;
    force dut.full_q = full_drive;
    force dut.level = level_drive;
  end

  // RESULTS
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  int     cases = 0;
  int     immediate_issues = 0;
  int     waited_reads = 0;
  int     wait_samples = 0;
  bit     seen [2][COMBINATIONS][PATTERNS];
  string  context_text = "";

  always @(posedge clk) cycle++;

  function automatic int covered(int pass);
    int count = 0;
    for (int c = 0; c < COMBINATIONS; c++) begin
      for (int p = 0; p < PATTERNS; p++) count += seen[pass][c][p];
    end
    return count;
  endfunction

  function automatic void finish_run();
    $display("%0d cases, %0d issued at once, %0d waited (%0d wait samples), flags and pointer covered %0d and %0d of %0d, %0d mismatches",
             cases, immediate_issues, waited_reads, wait_samples, covered(0), covered(1),
             COMBINATIONS * PATTERNS, errors);
    if (errors == 0) begin
      $display("READ SET PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("READ SET FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns, cycle %0d, %s: %s", $realtime, cycle, context_text, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) fail($sformatf("the run did not reach its case: %s", what));
  endfunction

  // EXPECTED RULE
  function automatic logic [5:0] readable_banks();
    return ~expired_drive & ~(full_drive & {6{FULL_UNREADABLE}});
  endfunction

  function automatic bit enough_readable();
    return $countones(readable_banks()) >= 4;
  endfunction

  function automatic logic [5:0] nonempty_banks();
    logic [5:0] banks;
    for (int b = 0; b < BANKS; b++) banks[b] = level_drive[b][0] | full_drive[b];
    return banks;
  endfunction

  // CHECKS AT THE SAMPLE POINT
  // The bank commands for the cycle: no read without a head request, four readable banks
  // when it issues, and a drain of every other bank with a queued entry.
  task automatic check_choice(bit head);
    bit must_issue = head && enough_readable();
    if (read_wait !== (head && !must_issue)) begin
      fail($sformatf("read_wait %b, expected %b", read_wait, head && !must_issue));
    end
    if (must_issue) begin
      if ($countones(bank_read) != 4 || $isunknown(bank_read)) begin
        fail($sformatf("bank_read %b does not name four banks", bank_read));
      end
      if ((bank_read & ~readable_banks()) != 0) begin
        fail($sformatf("bank_read %b takes an unreadable bank (readable %b)", bank_read, readable_banks()));
      end
    end else if (bank_read !== 6'd0) begin
      fail($sformatf("bank_read %b with no read to issue (readable %b)", bank_read, readable_banks()));
    end
    if (bank_drain !== (nonempty_banks() & ~bank_read)) begin
      fail($sformatf("bank_drain %b, expected %b", bank_drain, nonempty_banks() & ~bank_read));
    end
  endtask

  // The registered result of the last edge. A read that issues when it should wait is still
  // checked for its banks, and it ends the case, since nothing is held after it.
  function automatic bit check_issue(bit expected, logic [5:0] readable_then, logic [15:0] tag);
    if (issue_valid !== expected) fail($sformatf("issue_valid %b, expected %b", issue_valid, expected));
    if (issue_valid === 1'b1) begin
      if ($countones(issue_mask) != 4 || $isunknown(issue_mask)) begin
        fail($sformatf("issue_mask %b does not name four banks", issue_mask));
      end
      if ((issue_mask & ~readable_then) != 0) begin
        fail($sformatf("issue_mask %b takes an unreadable bank (readable %b)", issue_mask, readable_then));
      end
      if (issue_tag !== tag) fail($sformatf("issue_tag %h, expected %h", issue_tag, tag));
    end
    return issue_valid === 1'b1;
  endfunction

  // ONE CASE
  // The flags are applied a cycle before the request arrives, the request then waits at
  // the head, first in the request register and then in the buffer, and a waiting request
  // is let go by clearing expired flags one bank at a time, then full flags.
  task automatic apply_state(logic [5:0] expired, int pass);
    expired_drive = expired;
    full_drive = '0;
    level_drive = '0;
    if (pass == 1) begin
      for (int b = 0; b < BANKS; b++) begin
        int entries = expired[b] ? int'($urandom_range(WQ_DEPTH, 1)) : int'($urandom_range(WQ_DEPTH, 0));
        logic [WQ_DEPTH-1:0] code = WQ_DEPTH'((1 << entries) - 1);
        level_drive[b] = code[WQ_DEPTH-2:0];
        full_drive[b] = code[WQ_DEPTH-1];
      end
    end
  endtask

  task automatic run_case(int pass, int sweep, logic [5:0] expired);
    logic [15:0] tag = 16'(cases);
    logic [5:0]  readable_then;
    bit          issued;
    bit          gone = 0;

    // flags, no request held
    @(negedge clk);
    apply_state(expired, pass);
    context_text = $sformatf("pass %0d sweep %0d expired %b full %b", pass, sweep, expired, full_drive);
    req_valid = 1;
    req_addr = 9'($urandom);
    req_tag = tag;
    @(sample);
    if (req_ready !== 1'b1) fail("req_ready low with no request held");
    check_choice(0);

    // request in the request register
    @(negedge clk);
    req_valid = 0;
    @(sample);
    if (read_accepted !== 1'b1) fail("the request was not accepted");
    seen[pass][expired][dut.pair] = 1;
    check_choice(1);
    readable_then = readable_banks();
    issued = enough_readable();
    cases++;

    if (issued) begin
      immediate_issues++;
    end else begin
      // waiting in the buffer
      waited_reads++;
      for (int i = 0; i < WAIT_CYCLES && !gone; i++) begin
        @(sample);
        gone = check_issue(0, readable_then, tag);
        check_choice(!gone);
        if (!gone) wait_samples++;
      end
      while (!issued && !gone) begin
        @(negedge clk);
        if (expired_drive != 0) begin
          for (int b = 0; b < BANKS; b++) begin
            if (expired_drive[b]) begin
              expired_drive[b] = 0;
              break;
            end
          end
        end else begin
          // With the late changes a full bank is unreadable too, so once every timer is
          // released a full bank drains one entry.
          for (int b = 0; b < BANKS; b++) begin
            if (full_drive[b]) begin
              full_drive[b] = 0;
              break;
            end
          end
        end
        @(sample);
        gone = check_issue(0, readable_then, tag);
        context_text = $sformatf("pass %0d sweep %0d expired %b (released from %b) full %b",
                                 pass, sweep, expired_drive, expired, full_drive);
        check_choice(!gone);
        readable_then = readable_banks();
        issued = enough_readable();
        if (!issued && !gone) wait_samples++;
      end
    end

    // issued at the last edge, nothing held
    if (!gone) begin
      @(sample);
      void'(check_issue(1, readable_then, tag));
      check_choice(0);
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (3) @(posedge clk);
    #0.3 rst_n = 1;
    repeat (2) @(posedge clk);

    // empty queues, then random occupancy with every expired bank holding an entry
    for (int pass = 0; pass < 2; pass++) begin
      for (int sweep = 0; sweep < SWEEPS; sweep++) begin
        for (int c = 0; c < COMBINATIONS; c++) run_case(pass, sweep, 6'(c));
      end
    end

    // every flag combination at every pair pointer value
    context_text = "end of run";
    require(covered(0) == COMBINATIONS * PATTERNS, "every combination at every pointer, empty queues");
    require(covered(1) == COMBINATIONS * PATTERNS, "every combination at every pointer, random occupancy");
    finish_run();
  end

  // WATCHDOG
  initial begin
    #100000;
    context_text = "watchdog";
    fail("the run did not finish");
    finish_run();
  end

endmodule
