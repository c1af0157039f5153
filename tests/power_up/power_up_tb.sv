`timescale 1ns/1ps

module power_up_case #(
  parameter int KIND = 0                    // 0 both short, 1 rst_n long, 2 ring_rst_n long, 3 resets in succession
) (
  output bit done,
  output int errors
);

  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] REG_CONTROL = 2'd0;
  localparam int READS = 48;
  localparam int SUCCESSIONS = 8;
  localparam int PRINT_LIMIT = 4;           // mismatch lines printed for one case
  localparam int MAIN_EDGES = (KIND == 1) ? 400 : 3;
  localparam int RING_EDGES = (KIND == 2) ? 60 : 3;
  localparam string NAMES [4] = '{"short resets", "long rst_n", "long ring_rst_n", "resets in succession"};
  localparam logic [31:0] RESET_VALUES [4] = '{32'h0000_0008, 32'h0, 32'h0, 32'h0};
  localparam string REGISTER_NAMES [4] = '{"CONTROL", "STATUS", "COUNT_IO", "COUNT_WAIT"};

  // CLOCKS
  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime CLK_HIGH = 0.471;
  localparam realtime RING_PERIOD = 10.0;

  int      seed = 1;
  realtime clk_first;
  realtime ring_first;
  logic    clk = 0;
  logic    ring_clk = 0;

  // DUT
  logic         rst_n = 1;
  logic         ring_rst_n = 1;
  logic         wr_ready;
  logic         req_ready;
  logic         commit_valid;
  logic [8:0]   commit_addr;
  logic         rd_valid;
  logic [511:0] rd_data;
  logic [15:0]  rd_tag;
  logic         ring_in_valid = 0;
  logic [39:0]  ring_in_data = '0;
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
  bit          judging = 0;
  int          case_errors = 0;
  string       case_name = NAMES[KIND];
  bit          reset_values_due = 0;        // every read answer must be a reset value
  int          answers = 0;
  int          answers_in_reset = 0;        // answered while rst_n was low
  logic [31:0] first_answers [4];
  string       timeline = "";

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= PRINT_LIMIT) begin
      $display("MISMATCH seed %0d %s at %0.3f ns: %s", seed, case_name, $realtime, message);
    end
  endfunction

  // RING MONITOR
  bit          taken = 0;
  logic [39:0] taken_frame;
  bit          due = 0;
  logic [39:0] due_frame;

  always @(posedge ring_clk) begin
    due = taken;
    due_frame = taken_frame;
    taken = ring_in_valid && ring_ready;
    taken_frame = ring_in_data;
  end

  always @(negedge ring_clk) begin
    if (judging) begin
      if (ring_out_valid !== due) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, due));
      end else if (due) begin
        automatic logic [39:0] expected = {due_frame[39:38] + 2'd2, 4'd0, due_frame[33:0]};
        automatic int          index = int'(due_frame[33:32]);
        automatic bit          read = due_frame[39:38] == CMD_READ;
        if (read ? (ring_out_data[39:32] !== expected[39:32]) : (ring_out_data !== expected)) begin
          fail($sformatf("response %h to frame %h", ring_out_data, due_frame));
        end
        if (read && reset_values_due) begin
          if (answers < 4) first_answers[index] = ring_out_data[31:0];
          answers++;
          if (!rst_n) answers_in_reset++;
          if (ring_out_data[31:0] !== RESET_VALUES[index]) begin
            fail($sformatf("read %0d of %s returns %h, expected %h", answers, REGISTER_NAMES[index],
                           ring_out_data[31:0], RESET_VALUES[index]));
          end
        end
      end
    end
  end

  // EDGE SPACING
  // A reset edge within 20 ps of a clock edge is a race that tests nothing, so it is moved 40 ps
  // later.
  function automatic bit near(realtime phase, realtime period, realtime high);
    phase = phase - period * $floor(phase / period);
    return phase < 0.02 || phase > period - 0.02 || (phase > high - 0.02 && phase < high + 0.02);
  endfunction

  task automatic clear_of_edges();
    for (int i = 0; i < 8; i++) begin
      if (!near($realtime - clk_first, CLK_PERIOD, CLK_HIGH) &&
          !near($realtime - ring_first, RING_PERIOD, RING_PERIOD / 2.0)) break;
      #0.04ns;
    end
  endtask

  // RESET PULSES
  task automatic main_pulse(string name);
    realtime fall;
    clear_of_edges();
    rst_n = 0;
    fall = $realtime;
    #((3.0 * CLK_PERIOD + real'($urandom_range(50, 300)) / 1000.0) * 1ns);
    clear_of_edges();
    rst_n = 1;
    timeline = {timeline, $sformatf(", %s %0.3f to %0.3f ns", name, fall, $realtime)};
  endtask

  task automatic ring_pulse(string name);
    realtime fall;
    clear_of_edges();
    ring_rst_n = 0;
    fall = $realtime;
    #((3.0 * RING_PERIOD + real'($urandom_range(50, 3000)) / 1000.0) * 1ns);
    clear_of_edges();
    ring_rst_n = 1;
    timeline = {timeline, $sformatf(", %s %0.3f to %0.3f ns", name, fall, $realtime)};
  endtask

  // RING ACCESS FOR THE SETUP OF THE SUCCESSION CASE
  task automatic ring_access(logic [1:0] command, logic [1:0] index, logic [31:0] data, output logic [31:0] answer);
    @(negedge ring_clk);
    if (ring_ready !== 1'b1) fail("the run did not reach its case: ring_ready low at a setup access");
    ring_in_valid = 1;
    ring_in_data = {command, 4'd0, index, data};
    @(negedge ring_clk);
    ring_in_valid = 0;
    @(negedge ring_clk);
    answer = ring_out_data[31:0];
  endtask

  // READS FROM THE FIRST RING CYCLE WITH RING_READY HIGH
  task automatic read_stream();
    int      offered = 0;
    realtime first_read;

    answers = 0;
    answers_in_reset = 0;
    do @(negedge ring_clk); while (!(ring_rst_n === 1'b1 && ring_ready === 1'b1));
    first_read = $realtime;
    judging = 1;
    reset_values_due = 1;
    for (int cycle = 0; cycle < READS + 20 && answers < READS; cycle++) begin
      if (offered < READS) begin
        ring_in_valid = 1;
        ring_in_data = {CMD_READ, 4'd0, 2'(offered % 4), $urandom};
      end else begin
        ring_in_valid = 0;
      end
      @(posedge ring_clk);
      if (ring_in_valid && ring_ready) offered++;
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    @(negedge ring_clk);
    reset_values_due = 0;
    if (answers < READS) fail($sformatf("the run did not reach its case: %0d of %0d reads answered", answers, READS));
    timeline = {timeline, $sformatf(", reads from %0.3f ns", first_read)};
  endtask

  task automatic report();
    $display("case seed %0d %s: clk from %0.3f ns, ring_clk from %0.3f ns%s, %0d answers (%0d with rst_n low), first %h %h %h %h: %s",
             seed, case_name, clk_first, ring_first, timeline, answers, answers_in_reset,
             first_answers[0], first_answers[1], first_answers[2], first_answers[3],
             (case_errors == 0) ? "pass" : "FAIL");
    timeline = "";
    case_errors = 0;
  endtask

  // RESETS IN SUCCESSION
  // ring_ready returns at the third ring edge after ring_rst_n rises, and the first rst_n pulse
  // falls within 3 ns of that edge.
  task automatic succession(logic [7:0] threshold);
    logic [31:0] value;
    realtime     start;
    realtime     last_fall;

    do @(negedge ring_clk); while (!(rst_n === 1'b1 && ring_rst_n === 1'b1 && ring_ready === 1'b1));
    judging = 1;
    ring_access(CMD_WRITE, REG_CONTROL, {$urandom, threshold}, value);
    repeat (20) @(posedge ring_clk);
    ring_access(CMD_READ, REG_CONTROL, $urandom, value);
    if (value !== {24'd0, threshold}) begin
      fail($sformatf("the run did not reach its case: CONTROL reads %h after writing THRESHOLD %h", value, threshold));
    end
    repeat (5 + $urandom_range(15)) @(posedge ring_clk);
    #((real'($urandom_range(9900)) / 1000.0) * 1ns);
    judging = 0;
    timeline = {timeline, $sformatf(", THRESHOLD %h", threshold)};

    start = $realtime;
    ring_pulse("ring_rst_n");
    fork
      begin
        automatic realtime offset = real'($urandom_range(6000)) / 1000.0 - 3.0;
        repeat (2) @(posedge ring_clk);
        #((RING_PERIOD + offset) * 1ns);
        main_pulse("rst_n");
        #((real'($urandom_range(1, 10)) * CLK_PERIOD) * 1ns);
        main_pulse("rst_n");
      end
      begin
        repeat (2) @(posedge ring_clk);
        #((RING_PERIOD + real'($urandom_range(2000, 25000)) / 1000.0) * 1ns);
        last_fall = $realtime;
        ring_pulse("ring_rst_n");
      end
    join
    timeline = {timeline, $sformatf(" (falls within %0.1f ns)", last_fall - start)};
  endtask

  // SEQUENCE
  task automatic run();
    // The flops and memories of the slice must start at random values, which the simulator draws.
    #0.05ns;
    if ($isunknown(ring_out_data) || ring_out_data === '0 || ring_out_data === '1) begin
      fail($sformatf("the slice did not start from a random state (ring_out_data %h)", ring_out_data));
    end

    // power-up: both resets fall before either clock's first edge
    #0.05ns;
    rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        #((clk_first + (MAIN_EDGES - 1) * CLK_PERIOD + real'($urandom_range(50, 890)) / 1000.0 - $realtime) * 1ns);
        clear_of_edges();
        rst_n = 1;
        timeline = {timeline, $sformatf(", rst_n low to %0.3f ns", $realtime)};
      end
      begin
        #((ring_first + (RING_EDGES - 1) * RING_PERIOD + real'($urandom_range(50, 9900)) / 1000.0 - $realtime) * 1ns);
        clear_of_edges();
        ring_rst_n = 1;
        timeline = {timeline, $sformatf(", ring_rst_n low to %0.3f ns", $realtime)};
      end
    join_none

    if (KIND != 3) begin
      read_stream();
      report();
    end else begin
      for (int round = 0; round < SUCCESSIONS; round++) begin
        case_name = $sformatf("%s %0d", NAMES[KIND], round + 1);
        succession((seed == 1 && round == 0) ? 8'h55 : 8'($urandom_range(9, 255)));
        read_stream();
        report();
      end
    end
    done = 1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 4 + KIND));
    clk_first = 0.2 + real'($urandom_range(942)) / 1000.0;
    ring_first = 0.2 + real'($urandom_range(9999)) / 1000.0;
    fork
      begin
        #(clk_first * 1ns);
        forever begin
          clk = 1;
          #(CLK_HIGH * 1ns);
          clk = 0;
          #((CLK_PERIOD - CLK_HIGH) * 1ns);
        end
      end
      begin
        #(ring_first * 1ns);
        forever begin
          ring_clk = 1;
          #(RING_PERIOD / 2.0 * 1ns);
          ring_clk = 0;
          #(RING_PERIOD / 2.0 * 1ns);
        end
      end
      run();
    join_none
  end

endmodule

module power_up_tb;

  bit done [4];
  int errors [4];

  power_up_case #(.KIND(0)) short_resets (.done(done[0]), .errors(errors[0]));
  power_up_case #(.KIND(1)) long_main_reset (.done(done[1]), .errors(errors[1]));
  power_up_case #(.KIND(2)) long_ring_reset (.done(done[2]), .errors(errors[2]));
  power_up_case #(.KIND(3)) resets_in_succession (.done(done[3]), .errors(errors[3]));

  initial begin
    automatic int total = 0;
    fork
      wait (done[0] && done[1] && done[2] && done[3]);
      #20us;
    join_any
    foreach (done[i]) begin
      total += errors[i];
      if (!done[i]) begin
        $display("MISMATCH case %0d did not finish", i);
        total++;
      end
    end
    if (total == 0) begin
      $display("POWER UP PASS");
    end else begin
      $display("POWER UP FAIL");
      $error("%0d mismatches", total);
    end
    $finish;
  end

endmodule
