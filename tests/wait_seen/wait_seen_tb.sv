// WAIT_SEEN netlist test: a read that waits in a cycle with no other status event sets STATUS bit 2.
`timescale 1ns/1ps
module wait_seen_tb;

  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam int REG_CONTROL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_COUNT_WAIT = 3;
  localparam int READ_CELL = 37;            // written once, then read by every trial
  localparam int SETTLE_RING = 16;          // ring cycles from an event to a read that shows it
  localparam int ATTEMPTS = 6;
  localparam real TIME_LIMIT_NS = 100000.0;

  // CLOCKS
  // The ring clock starts off any clk edge, as in the sign-off bench, and +ring_phase_ns moves it.
  localparam int CLK_LOW_PS = 472;
  localparam int CLK_HIGH_PS = 471;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever begin
    #(CLK_LOW_PS * 1ps);
    clk = 1'b1;
    #(CLK_HIGH_PS * 1ps);
    clk = 1'b0;
  end

  real ring_phase_ns = 3.217;

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns * 1ns);
    forever #5 ring_clk = ~ring_clk;
  end

  // DUT
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [8:0]   wr_addr = '0;
  logic [511:0] wr_data = '0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [8:0]   req_addr = '0;
  logic [15:0]  req_tag = '0;
  logic         commit_valid;
  logic [8:0]   commit_addr;
  logic         rd_valid;
  logic [511:0] rd_data;
  logic [15:0]  rd_tag;
  logic         ring_in_valid = 1'b0;
  logic [39:0]  ring_in_data = '0;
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

  // NETLIST PROBES
  // Written for each netlist by tests/wait_seen/netlist.py: the register block's clock gates,
  // the flags and clear pulses of STATUS bits 0 to 2, and the clear pulse of WAIT_SEEN.
  `include "wait_seen_probes.svh"

  // CYCLE RECORD
  // Cycle k runs from clk edge k to edge k+1. The probes are sampled at its falling edge, so a
  // gate enable sampled in cycle k decides whether its flops see edge k+1.
  longint cycle = 0;
  bit     recording = 1'b0;
  logic [WATCHED_GATES-1:0] watched_at [longint];
  logic [EVENTS-1:0]        events_at [longint];
  longint wait_cycles [$];
  longint clear_cycles [$];
  longint returned_at [logic [15:0]];

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (recording) begin
      watched_at[cycle] = watched_open;
      events_at[cycle] = event_now;
      if (wait_open !== 1'b0) wait_cycles.push_back(cycle);
      if (clear_pulse !== 1'b0) clear_cycles.push_back(cycle);
      if (rd_valid === 1'b1) returned_at[rd_tag] = cycle;
    end
  end

  // RESULTS
  int failures = 0;

  function automatic void check(bit ok, string message);
    if (!ok) begin
      failures++;
      $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void finish();
    if (failures == 0) begin
      $display("WAIT SEEN PASS");
    end else begin
      $display("WAIT SEEN FAIL: %0d mismatches", failures);
    end
    $finish;
  endfunction

  initial begin
    #(TIME_LIMIT_NS * 1ns);
    check(0, "time limit reached");
    finish();
  end

  function automatic int count_between(ref longint cycles [$], input longint first, input longint last);
    int count = 0;
    foreach (cycles[i]) count += int'(cycles[i] >= first && cycles[i] <= last);
    return count;
  endfunction

  function automatic longint first_after(ref longint cycles [$], input longint after);
    foreach (cycles[i]) if (cycles[i] > after) return cycles[i];
    return -1;
  endfunction

  // RING
  // A frame offered at a falling edge is taken at the next rising edge, and its response is on
  // ring_out after the rising edge that follows.
  task automatic ring_request(input logic [1:0] command, input int index, input logic [31:0] data,
                              output logic [31:0] answer, output longint taken);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {command, 4'd0, 2'(index), data};
    @(posedge ring_clk);
    taken = cycle;
    check(ring_ready === 1'b1, "ring_ready low when a frame is offered");
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    check(ring_out_valid === 1'b1 && ring_out_data[39:32] === {command + 2'd2, 4'd0, 2'(index)},
          $sformatf("ring response %b %h to a frame for register %0d", ring_out_valid, ring_out_data, index));
    answer = ring_out_data[31:0];
  endtask

  task automatic ring_read(input int index, output logic [31:0] value);
    longint taken;
    ring_request(CMD_READ, index, $urandom, value, taken);
  endtask

  task automatic ring_write(input int index, input logic [31:0] data, output longint taken);
    logic [31:0] echo;
    ring_request(CMD_WRITE, index, data, echo, taken);
  endtask

  task automatic read_status(output logic [31:0] value);
    repeat (SETTLE_RING) @(posedge ring_clk);
    ring_read(REG_STATUS, value);
  endtask

  // MAIN LINKS
  task automatic write_cell(input int address, output longint accepted);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_addr = 9'(address);
    for (int i = 0; i < 16; i++) wr_data[32*i +: 32] = $urandom;
    for (int i = 0; i < 50 && wr_ready !== 1'b1; i++) @(negedge clk);
    accepted = cycle + 1;
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic wait_commit(input int address);
    for (int i = 0; i < 50; i++) begin
      @(negedge clk);
      if (commit_valid === 1'b1 && commit_addr === 9'(address)) return;
    end
    check(0, $sformatf("no commit of cell %0d", address));
  endtask

  // WAIT SEQUENCE
  // With THRESHOLD 1 a write accepted at edge e0 enters every queue at e0+2. A read accepted at
  // e0+2 issues at e0+3 and leaves four banks holding their entry, which expire at that edge.
  // A second read accepted at e0+3 then waits one cycle, all six banks drain at e0+4, and the
  // registered wait is high in cycle e0+4 with every flag low again.
  logic [15:0] next_tag = 16'd1;
  int          next_cell = 100;

  typedef struct {
    longint write_edge;
    longint first_edge;
    longint second_edge;
    logic [15:0] first_tag;
    logic [15:0] second_tag;
  } trial_t;

  task automatic launch(input longint write_edge, output trial_t trial);
    @(negedge clk);
    check(cycle <= write_edge - 1, $sformatf("the write for edge %0d is launched too late", write_edge));
    while (cycle < write_edge - 1) @(negedge clk);
    check(wr_ready === 1'b1 && req_ready === 1'b1, "a link is not ready before a trial");
    trial.write_edge = write_edge;
    trial.first_edge = write_edge + 2;
    trial.second_edge = write_edge + 3;
    trial.first_tag = next_tag;
    trial.second_tag = next_tag + 16'd1;
    next_tag += 16'd2;
    wr_valid = 1'b1;
    wr_addr = 9'(next_cell);
    next_cell = (next_cell == 500) ? 100 : next_cell + 1;
    for (int i = 0; i < 16; i++) wr_data[32*i +: 32] = $urandom;
    @(negedge clk);
    wr_valid = 1'b0;
    @(negedge clk);
    check(req_ready === 1'b1, "req_ready low for the first read");
    req_valid = 1'b1;
    req_addr = 9'(READ_CELL);
    req_tag = trial.first_tag;
    @(negedge clk);
    check(req_ready === 1'b1, "req_ready low for the second read");
    req_tag = trial.second_tag;
    @(negedge clk);
    req_valid = 1'b0;
    for (int i = 0; i < 20 && !returned_at.exists(trial.second_tag); i++) @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  function automatic longint latency(logic [15:0] tag, longint accepted);
    return returned_at.exists(tag) ? returned_at[tag] - accepted : -1;
  endfunction

  // The registered wait of a trial, from the WAITS counter's gate: exactly one cycle.
  function automatic longint trial_wait(trial_t trial);
    int count = count_between(wait_cycles, trial.write_edge, trial.write_edge + 20);
    check(count == 1, $sformatf("%0d registered wait cycles in the trial from edge %0d, not one",
                                count, trial.write_edge));
    return first_after(wait_cycles, trial.write_edge - 1);
  endfunction

  function automatic string open_gates(logic [WATCHED_GATES-1:0] open);
    string names = "";
    for (int g = 0; g < WATCHED_GATES; g++) begin
      if (open[g] !== 1'b0) names = {names, (names == "") ? "" : ", ", WATCHED_NAME[g], $sformatf(" (%b)", open[g])};
    end
    return names;
  endfunction

  function automatic string raised_events(logic [EVENTS-1:0] now);
    string names = "";
    for (int e = 0; e < EVENTS; e++) begin
      if (now[e] !== 1'b0) names = {names, (names == "") ? "" : ", ", EVENT_NAME[e], $sformatf(" (%b)", now[e])};
    end
    return names;
  endfunction

  // RUN
  initial begin
    logic [31:0] value;
    longint      accepted;
    longint      taken;
    longint      wait_cycle;
    longint      wait_lag;
    longint      clear_delay;
    longint      shift;
    trial_t      trial;
    bit          met;

    $display("netlist: %s", NETLIST);
    for (int g = 0; g < WATCHED_GATES; g++) $display("gate watched: %s, %s", WATCHED_NAME[g], WATCHED_LOAD[g]);
    $display("gate of WAITS: %s, %s, opens on the registered wait", WAIT_GATE_NAME, WAIT_GATE_LOAD);
    $display("WAIT_SEEN flop: %s (not judged)", WAIT_SEEN_FLOP);

    // RESET
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1.3 ring_rst_n = 1'b1;
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    for (int i = 0; i < 200 && !(wr_ready === 1'b1 && req_ready === 1'b1 && ring_ready === 1'b1); i++) @(negedge clk);
    check(wr_ready === 1'b1 && req_ready === 1'b1 && ring_ready === 1'b1, "the slice did not leave reset");
    @(negedge clk);
    recording = 1'b1;

    // CELL TO READ, THRESHOLD 1
    write_cell(READ_CELL, accepted);
    wait_commit(READ_CELL);
    ring_write(REG_CONTROL, 32'd1, taken);
    repeat (SETTLE_RING) @(posedge ring_clk);
    ring_read(REG_CONTROL, value);
    check(value === 32'd1, $sformatf("CONTROL reads %h after writing THRESHOLD 1", value));

    read_status(value);
    $display("STATUS after reset: %h", value);
    check(value[2] === 1'b0, $sformatf("STATUS reads %h after reset, WAIT_SEEN not 0", value));
    ring_read(REG_COUNT_WAIT, value);
    check(value[15:0] === 16'd0 && wait_cycles.size() == 0, $sformatf("COUNT_WAIT reads %h before any wait", value));

    // A WAIT WITH NO OTHER STATUS EVENT
    // The trial starts as a watched gate closes, so that a periodic enable such as the
    // snapshot's capture is as far from the wait as it can be.
    for (int i = 0; i < 200; i++) begin
      automatic logic [WATCHED_GATES-1:0] earlier = watched_open;
      @(negedge clk);
      if (earlier !== '0 && watched_open === '0) break;
    end
    launch(cycle + 3, trial);
    wait_cycle = trial_wait(trial);
    wait_lag = wait_cycle - trial.write_edge;
    $display("wait: reads accepted at edges %0d and %0d returned after %0d and %0d cycles; registered wait in cycle %0d",
             trial.first_edge, trial.second_edge, latency(trial.first_tag, trial.first_edge),
             latency(trial.second_tag, trial.second_edge), wait_cycle);
    check(latency(trial.first_tag, trial.first_edge) == 6, "the first read did not return after 6 cycles");
    check(latency(trial.second_tag, trial.second_edge) == 7, "the second read did not wait exactly one cycle");
    check(wait_cycle == trial.second_edge + 1, $sformatf("registered wait in cycle %0d, not %0d", wait_cycle, trial.second_edge + 1));
    // The head read waits in the cycle before, with at least three expired flags, which is
    // EXPIRED_SEEN's own event. WAIT_SEEN loads from the registered wait one edge later.
    if (events_at.exists(wait_cycle - 1)) begin
      $display("wait: in cycle %0d the head read waits; status events: %s", wait_cycle - 1,
               raised_events(events_at[wait_cycle - 1]));
    end
    if (watched_at.exists(wait_cycle)) begin
      $display("wait: in cycle %0d watched gates open: %s; status events: %s", wait_cycle,
               (watched_at[wait_cycle] === '0) ? "none" : open_gates(watched_at[wait_cycle]),
               (events_at[wait_cycle] === '0) ? "none" : raised_events(events_at[wait_cycle]));
      check(watched_at[wait_cycle] === '0, $sformatf("a watched gate is open in the wait cycle: %s", open_gates(watched_at[wait_cycle])));
      check(events_at[wait_cycle] === '0, $sformatf("a status event in the wait cycle: %s", raised_events(events_at[wait_cycle])));
    end

    read_status(value);
    $display("STATUS after the wait: %h", value);
    check(value[2] === 1'b1, $sformatf("STATUS reads %h after the wait, WAIT_SEEN not 1", value));
    ring_read(REG_COUNT_WAIT, value);
    $display("COUNT_WAIT after the wait: %h", value);
    check(value[15:0] === 16'd1, $sformatf("COUNT_WAIT reads %h, WAITS not 1", value));
    repeat (4 * SETTLE_RING) @(posedge ring_clk);
    read_status(value);
    $display("STATUS %0d ring cycles later: %h", 5 * SETTLE_RING, value);
    check(value[2] === 1'b1, $sformatf("STATUS reads %h, WAIT_SEEN did not stay set", value));
    check(wait_cycles.size() == 1, "a wait after the trial");

    // CLEAR FROM THE RING
    ring_write(REG_STATUS, 32'h4, taken);
    read_status(value);
    clear_delay = first_after(clear_cycles, taken) - taken;
    $display("clear: STATUS write of 0x4 taken in cycle %0d, clear pulse %0d cycles later; STATUS %h",
             taken, clear_delay, value);
    check(count_between(clear_cycles, taken, cycle) == 1, "the clear did not make exactly one pulse");
    check(value[2] === 1'b0, $sformatf("STATUS reads %h after the clear, WAIT_SEEN not 0", value));
    check(value[0] === 1'b1, $sformatf("STATUS reads %h, the clear of bit 2 took EXPIRED_SEEN", value));
    check(wait_cycles.size() == 1, "a wait during the clear");

    // SET AND CLEAR IN ONE CYCLE
    // Each attempt posts a clear and places a trial so that its registered wait meets the clear
    // pulse, and moves the next attempt by what it missed. A set that misses leaves WAIT_SEEN
    // set, so it is cleared again before the next attempt.
    met = 1'b0;
    shift = 0;
    for (int attempt = 0; attempt < ATTEMPTS && !met; attempt++) begin
      longint pulse;
      fork
        begin
          ring_write(REG_STATUS, 32'h4, taken);
        end
        begin
          @(posedge ring_clk iff ring_in_valid);
          #0.001;
          launch(cycle + clear_delay - wait_lag + shift, trial);
        end
      join
      wait_cycle = trial_wait(trial);
      pulse = first_after(clear_cycles, taken);
      read_status(value);
      $display("set and clear: attempt %0d, registered wait in cycle %0d, clear pulse in cycle %0d; STATUS %h",
               attempt, wait_cycle, pulse, value);
      if (wait_cycle == pulse) begin
        met = 1'b1;
        check(value[2] === 1'b1, $sformatf("STATUS reads %h after a set and a clear in one cycle, WAIT_SEEN not 1", value));
      end else begin
        shift += pulse - wait_cycle;
        check(value[2] === (wait_cycle > pulse), $sformatf("STATUS reads %h after a set %s the clear", value,
                                                           (wait_cycle > pulse) ? "after" : "before"));
        if (value[2] !== 1'b0) begin
          ring_write(REG_STATUS, 32'h4, taken);
          read_status(value);
          check(value[2] === 1'b0, $sformatf("STATUS reads %h after a further clear", value));
        end
      end
    end
    check(met, "the registered wait never met the clear pulse");

    // A watch that never opens shows nothing
    for (int g = 0; g < WATCHED_GATES; g++) begin
      int open = 0;
      foreach (watched_at[c]) open += int'(watched_at[c][g] === 1'b1);
      $display("gate watched: %s open in %0d of %0d cycles", WATCHED_NAME[g], open, watched_at.num());
      check(open > 0, $sformatf("%s never opened", WATCHED_NAME[g]));
    end
    finish();
  end

endmodule
