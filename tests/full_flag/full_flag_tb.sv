`timescale 1ns/1ps

module full_flag_tb;

  import rwpb_model_pkg::*;

  // A full bank leaves the read set in A1 and stays readable in A0.
  localparam bit FULL_UNREADABLE = 1'b0;

  localparam int ERROR_LIMIT = 10;
  localparam int PRELOAD = 160;
  localparam int FULL_RING_CYCLES = 10;     // a STATUS snapshot is at most 8 ring cycles old

  // CLOCKS
  localparam int CLK_LOW_PS = 472;
  localparam int CLK_HIGH_PS = 471;
  localparam real RING_PERIOD_NS = 10.0;

  logic clk = 0;
  logic ring_clk = 0;

  initial forever begin
    #(CLK_LOW_PS * 1ps);
    clk = 1;
    #(CLK_HIGH_PS * 1ps);
    clk = 0;
  end

  initial begin
    #3.217;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DUT
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         wr_valid = 0;
  logic         wr_ready;
  logic [8:0]   wr_addr = 0;
  logic [511:0] wr_data = 0;
  logic         req_valid = 0;
  logic         req_ready;
  logic [8:0]   req_addr = 0;
  logic [15:0]  req_tag = 0;
  logic         commit_valid;
  logic [8:0]   commit_addr;
  logic         rd_valid;
  logic [511:0] rd_data;
  logic [15:0]  rd_tag;
  logic         ring_in_valid = 0;
  logic [39:0]  ring_in_data = 0;
  logic         ring_out_valid;
  logic [39:0]  ring_out_data;
  logic         ring_ready;
  logic [8:0]   scan_out;

  rainwater_pb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .commit_valid   (commit_valid),
    .commit_addr    (commit_addr),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_tag         (rd_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_ready     (ring_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // RESULTS
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  bit     judging = 0;
  longint full_cycles = 0;                  // cycles with a full flag high
  longint full_reads = 0;                   // reads that took a full bank
  longint full_waits = 0;                   // cycles the head read waited with a full bank

  function automatic void finish_run();
    $display("%0d cycles, %0d with a full bank, %0d reads of a full bank, %0d waits with a full bank",
             cycle, full_cycles, full_reads, full_waits);
    if (errors == 0) begin
      $display("FULL FLAG PASS");
    end else begin
      $display("FULL FLAG FAIL: %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) fail($sformatf("the run did not reach its case: %s", what));
  endfunction

  // HELD-BACK DRAINS
  // A full flag cannot be set from the ports, so stalled banks are kept from draining until
  // their queues hold WQ_DEPTH entries and the tracker raises the flag itself. Forcing full_q
  // alone would not do, because it is the top bit of the occupancy code and the tracker would
  // then drain an empty queue.
  logic [5:0] stalled = '0;

  for (genvar b = 0; b < 6; b++) begin : g_stall
    always @(stalled[b]) begin
      if (stalled[b]) force dut.u_tracker.bank_drain[b] = 1'b0;
      else release dut.u_tracker.bank_drain[b];
    end
  end

  task automatic stall(logic [5:0] banks);
    @(negedge clk);
    stalled = banks;
  endtask

  // MODEL AND SCOREBOARD
  rwpb_slice_model model = new();
  int              writes_in_flight [CELLS];
  int              reads_in_flight [CELLS];
  int              write_percent = 0;
  int              read_percent = 0;
  logic [15:0]     next_tag = 0;

  initial begin
    for (int a = 0; a < CELLS; a++) begin
      writes_in_flight[a] = 0;
      reads_in_flight[a] = 0;
    end
  end

  // EDGE SAMPLES
  bit          reset_edge = 1;
  bit          sync_first = 0;
  bit          sync_second = 0;
  bit          write_taken;
  bit          read_taken;
  int          taken_write_addr;
  cell_t       taken_write_data;
  int          taken_read_addr;
  logic [15:0] taken_read_tag;
  logic [5:0]  chosen_reads;
  logic [5:0]  full_at_edge;
  logic [5:0]  stalled_at_edge;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edge = 1;
      sync_first = 0;
      sync_second = 0;
    end else begin
      reset_edge = !sync_second;
      sync_second = sync_first;
      sync_first = 1;
    end
    write_taken = wr_valid && wr_ready;
    read_taken = req_valid && req_ready;
    taken_write_addr = int'(wr_addr);
    taken_write_data = wr_data;
    taken_read_addr = int'(req_addr);
    taken_read_tag = req_tag;
    chosen_reads = dut.u_tracker.bank_read;
    full_at_edge = dut.u_tracker.full_q;
    stalled_at_edge = stalled;
  end

  function automatic int pick_write_addr();
    for (int tries = 0; tries < 64; tries++) begin
      int addr = int'($urandom_range(CELLS - 1));
      if (reads_in_flight[addr] == 0) return addr;
    end
    return -1;
  endfunction

  function automatic int pick_read_addr();
    for (int tries = 0; tries < 64; tries++) begin
      int addr = int'($urandom_range(CELLS - 1));
      if (model.known[addr] && writes_in_flight[addr] == 0 && !(wr_valid && int'(wr_addr) == addr)) return addr;
    end
    return -1;
  endfunction

  function automatic cell_t random_cell();
    cell_t contents;
    for (int i = 0; i < 16; i++) contents[32*i +: 32] = $urandom;
    return contents;
  endfunction

  // MAIN DOMAIN ENGINE
  always @(negedge clk) begin
    logic [5:0] model_reads;
    logic [5:0] full_now;

    cycle++;
    for (int b = 0; b < BANKS; b++) model.held_back[b] = stalled_at_edge[b];
    model.step(reset_edge, write_taken, taken_write_addr, taken_write_data,
               read_taken, taken_read_addr, taken_read_tag, $realtime);

    if (!reset_edge) begin
      if (write_taken) writes_in_flight[taken_write_addr]++;
      if (read_taken) reads_in_flight[taken_read_addr]++;
    end

    // ports against the model
    if (judging) begin
      if (wr_ready !== model.wr_ready) fail($sformatf("wr_ready %b, model %b", wr_ready, model.wr_ready));
      if (req_ready !== model.req_ready) fail($sformatf("req_ready %b, model %b", req_ready, model.req_ready));
      if (commit_valid !== model.commit_valid) begin
        fail($sformatf("commit_valid %b, model %b", commit_valid, model.commit_valid));
      end else if (commit_valid && commit_addr !== 9'(model.commit_addr)) begin
        fail($sformatf("commit_addr %0d, model %0d", commit_addr, model.commit_addr));
      end
      if (rd_valid !== model.rd_valid) begin
        fail($sformatf("rd_valid %b, model %b", rd_valid, model.rd_valid));
      end else if (rd_valid) begin
        if (rd_tag !== model.rd.tag) fail($sformatf("rd_tag %h, model %h", rd_tag, model.rd.tag));
        if (rd_data !== model.rd.data) fail($sformatf("rd_data of cell %0d (tag %h) differs", model.rd.addr, rd_tag));
      end
    end

    // bank choice and full flags against the model
    model_reads = '0;
    full_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      model_reads[b] = model.issued && b != model.left_first && b != model.left_second;
      full_now[b] = model.full[b];
    end
    if (judging && !reset_edge) begin
      if (chosen_reads !== model_reads) fail($sformatf("banks read %b, model %b", chosen_reads, model_reads));
      if (dut.u_tracker.full_q !== full_now) fail($sformatf("full flags %b, model %b", dut.u_tracker.full_q, full_now));
      if (FULL_UNREADABLE && (chosen_reads & full_at_edge) != 0) begin
        fail($sformatf("banks read %b include a full bank (%b)", chosen_reads, full_at_edge));
      end
    end
    if (full_now != 0) full_cycles++;
    if ((chosen_reads & full_at_edge) != 0) full_reads++;
    if (model.waited && full_at_edge != 0) full_waits++;

    if (model.commit_valid) writes_in_flight[model.commit_addr]--;
    if (model.rd_valid) reads_in_flight[model.rd.addr]--;

    // offers for the next edge
    if (wr_valid && write_taken) wr_valid = 0;
    if (req_valid && read_taken) req_valid = 0;
    if (!wr_valid && judging && int'($urandom_range(99)) < write_percent) begin
      automatic int addr = pick_write_addr();
      if (addr >= 0) begin
        wr_valid = 1;
        wr_addr = 9'(addr);
        wr_data = random_cell();
      end
    end
    if (!req_valid && judging && int'($urandom_range(99)) < read_percent) begin
      automatic int addr = pick_read_addr();
      if (addr >= 0) begin
        req_valid = 1;
        req_addr = 9'(addr);
        req_tag = next_tag++;
      end
    end
  end

  // SEQUENCE STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic traffic(int writes, int reads);
    write_percent = writes;
    read_percent = reads;
  endtask

  task automatic drain();
    traffic(0, 0);
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (!wr_valid && !req_valid && model.idle()) return;
    end
    fail("traffic did not drain");
  endtask

  // One frame for this slice, answered two ring edges after it is offered.
  task automatic ring_access(logic [1:0] command, int index, logic [31:0] data, output logic [31:0] answer);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {command, 4'd0, 2'(index), data};
    @(negedge ring_clk);
    ring_in_valid = 0;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data[39:32] !== {command + 2'd2, 4'd0, 2'(index)}) begin
      fail($sformatf("ring response %b %h to %h", ring_out_valid, ring_out_data, {command, 4'd0, 2'(index), data}));
    end
    answer = ring_out_data[31:0];
  endtask

  task automatic set_threshold(int value);
    logic [31:0] answer;
    ring_access(CMD_WRITE, REG_CONTROL, 32'(value), answer);
    repeat (16) @(posedge ring_clk);
    ring_access(CMD_READ, REG_CONTROL, 32'd0, answer);
    if (answer !== 32'(value)) fail($sformatf("CONTROL reads %h after writing %0d", answer, value));
    model.control_settled(value);
  endtask

  task automatic clear_status(logic [31:0] mask);
    logic [31:0] answer;
    ring_access(CMD_WRITE, REG_STATUS, mask, answer);
    model.status_cleared(mask, $realtime + 8.0 * RING_PERIOD_NS);
  endtask

  // Read while the flags have been steady for longer than a snapshot can lag.
  task automatic check_status(string when);
    logic [31:0] answer;
    logic [31:0] value [4];
    logic [31:0] unknown [4];
    ring_access(CMD_READ, REG_STATUS, 32'd0, answer);
    model.registers(value, unknown);
    if ((answer & ~unknown[REG_STATUS]) !== (value[REG_STATUS] & ~unknown[REG_STATUS])) begin
      fail($sformatf("STATUS reads %h %s, model %h", answer, when, value[REG_STATUS]));
    end
  endtask

  // Hold the banks back from an idle start, so that each takes a piece of every write until
  // the credits run out and all of them are full. Keep them full for longer than a snapshot
  // can lag, read STATUS and let them go under traffic.
  task automatic full_window(logic [5:0] banks);
    bit all_full = 0;
    drain();
    stall(banks);
    traffic(60, 90);
    for (int i = 0; i < 100 && !all_full; i++) begin
      @(posedge clk);
      all_full = 1;
      for (int b = 0; b < BANKS; b++) if (banks[b] && !model.full[b]) all_full = 0;
    end
    require(all_full, $sformatf("banks %b full", banks));
    repeat (FULL_RING_CYCLES) @(posedge ring_clk);
    check_status($sformatf("with banks %b full", banks));
    stall('0);
    wait_cycles(20 + int'($urandom_range(20)));
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] answer;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets, the ring first
    repeat (4) @(posedge ring_clk);
    #1.3 ring_rst_n = 1;
    @(posedge clk);
    #0.3 rst_n = 1;
    judging = 1;
    for (int i = 0; i < 200 && !(wr_ready && req_ready && ring_ready); i++) @(posedge clk);

    // cells to read, then a THRESHOLD that no held-back bank reaches
    traffic(100, 0);
    while (model.writes < 16'(PRELOAD)) @(posedge clk);
    drain();
    set_threshold(255);
    clear_status(32'h7);
    repeat (16) @(posedge ring_clk);
    check_status("at rest");

    // each bank full alone, then three at once, which leaves three readable in A1
    for (int b = 0; b < BANKS; b++) full_window(6'(1 << b));
    full_window(6'b100110);
    full_window(6'b001011);
    drain();
    clear_status(32'h7);
    repeat (16) @(posedge ring_clk);
    check_status("after a clear");

    require(full_cycles > 0, "a full flag");
    if (FULL_UNREADABLE) require(full_waits > 0, "a read waiting with a full bank");
    else require(full_reads > 0, "a read of a full bank");
    finish_run();
  end

  // WATCHDOG
  initial begin
    #200000;
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
