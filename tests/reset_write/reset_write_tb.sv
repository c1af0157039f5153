`timescale 1ns/1ps

module reset_write_tb;

  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] REG_CONTROL = 2'd0;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0008;
  localparam int CASE_PRINT_LIMIT = 3;      // mismatch lines printed for one case

  // CLOCKS
  // Between cases one low phase of ring_clk is stretched, which moves it to a new phase against clk.
  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime CLK_FIRST_RISE = 0.472;
  localparam realtime RING_PERIOD = 10.0;

  logic    clk = 0;
  logic    ring_clk = 0;
  realtime ring_low_next = 4.8;             // first rising edge at 4.8 ns
  realtime ring_rise_time = 0;

  initial forever begin
    #(CLK_FIRST_RISE * 1ns);
    clk = 1;
    #((CLK_PERIOD - CLK_FIRST_RISE) * 1ns);
    clk = 0;
  end

  initial forever begin
    #(ring_low_next * 1ns);
    ring_low_next = RING_PERIOD / 2.0;
    ring_clk = 1;
    ring_rise_time = $realtime;
    #(RING_PERIOD / 2.0 * 1ns);
    ring_clk = 0;
  end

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
  int    seed = 1;
  int    errors = 0;
  int    cases = 0;
  int    failed_cases = 0;
  int    skipped_cases = 0;
  int    case_errors = 0;
  string case_name = "start-up";
  bit    judging = 0;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= CASE_PRINT_LIMIT) begin
      $display("MISMATCH %s at %0.3f ns: %s", case_name, $realtime, message);
    end
  endfunction

  // INTERNAL RESET
  // Taken to hold through the second clk edge after rst_n rises.
  int      edges_since_rise = 0;
  realtime main_release = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_rise = 0;
    end else if (edges_since_rise < 2) begin
      edges_since_rise++;
      if (edges_since_rise == 2) main_release = $realtime;
    end
  end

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
        automatic logic [39:0] mask = (due_frame[39:38] == CMD_READ) ? 40'hFF_0000_0000 : 40'hFF_FFFF_FFFF;
        if ((ring_out_data & mask) !== (expected & mask)) begin
          fail($sformatf("response %h to frame %h, expected %h", ring_out_data, due_frame, expected & mask));
        end
      end
    end
  end

  // RING COPY LOADS
  // The ring side's copy of the snapshot may change only at a refresh, or while the ring domain is
  // in reset, because the main side may change the snapshot at any other time. This reaches
  // inside the design, which the sign-off testbench may not.
  logic [7:0]  copy_last;
  logic [63:0] counts_last;
  bit          copy_load_allowed = 1;
  int          ring_edges_since_low = 4;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_edges_since_low = 0;
    else if (ring_edges_since_low < 4) ring_edges_since_low++;
    copy_load_allowed = dut.u_csr_cdc.refresh || ring_edges_since_low < 4;
  end

  always @(negedge ring_clk) begin
    if (judging && !copy_load_allowed &&
        (dut.u_csr_cdc.copy_threshold !== copy_last || dut.u_csr_cdc.copy_counts !== counts_last)) begin
      fail("the ring copy of the snapshot changed at an edge with no refresh, out of ring reset");
    end
    copy_last = dut.u_csr_cdc.copy_threshold;
    counts_last = dut.u_csr_cdc.copy_counts;
  end

  // EDGE SPACING
  // A reset edge within 20 ps of a clock edge is a race that tests nothing, so it is moved 40 ps
  // later.
  function automatic bit near_edge();
    realtime clk_phase = $realtime - CLK_FIRST_RISE;
    realtime ring_phase = $realtime - ring_rise_time;
    clk_phase = clk_phase - CLK_PERIOD * $floor(clk_phase / CLK_PERIOD);
    if (clk_phase < 0.02 || clk_phase > CLK_PERIOD - 0.02) return 1;
    if (clk_phase > CLK_PERIOD - CLK_FIRST_RISE - 0.02 && clk_phase < CLK_PERIOD - CLK_FIRST_RISE + 0.02) return 1;
    if (ring_phase < 0.02 || ring_phase > RING_PERIOD - 0.02) return 1;
    if (ring_phase > RING_PERIOD / 2.0 - 0.02 && ring_phase < RING_PERIOD / 2.0 + 0.02) return 1;
    return 0;
  endfunction

  task automatic clear_of_edges();
    for (int i = 0; i < 8 && near_edge(); i++) #0.04ns;
  endtask

  // RING ACCESS
  // Ring edges are counted from time 0, and an access names the edge that is to take its frame.
  longint ring_edges = 0;

  always @(posedge ring_clk) ring_edges++;

  task automatic ring_access(longint edge_number, logic [1:0] command, logic [1:0] index, logic [31:0] data,
                             output logic [31:0] answer, output bit accepted, output realtime taken_at);
    wait (ring_edges >= edge_number - 1);
    if (ring_edges != edge_number - 1) fail($sformatf("bench error: ring edge %0d has passed", edge_number));
    if (ring_clk) @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {command, 4'd0, index, data};
    accepted = ring_ready;
    @(posedge ring_clk);
    taken_at = $realtime;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = {$urandom, $urandom};
    @(posedge ring_clk);
    @(negedge ring_clk);
    answer = ring_out_data[31:0];
  endtask

  task automatic read_control(longint edge_number, output logic [31:0] value);
    bit      accepted;
    realtime taken_at;
    ring_access(edge_number, CMD_READ, REG_CONTROL, $urandom, value, accepted, taken_at);
    if (!accepted) fail("ring_ready low at a CONTROL read");
  endtask

  task automatic write_control(longint edge_number, logic [31:0] data);
    logic [31:0] echo;
    bit          accepted;
    realtime     taken_at;
    ring_access(edge_number, CMD_WRITE, REG_CONTROL, data, echo, accepted, taken_at);
    if (!accepted) fail("ring_ready low at a CONTROL write");
  endtask

  // Edge 1 is the first after the rise. An access takes two ring cycles, so the edges must be two
  // or more apart.
  task automatic reads_after_rise(longint rise_edge, int edges [$], logic [31:0] expected, inout string results);
    foreach (edges[i]) begin
      logic [31:0] value;
      read_control(rise_edge + edges[i], value);
      results = {results, $sformatf(" %0d:%h", edges[i], value)};
      if (value !== expected) begin
        fail($sformatf("CONTROL read taken %0d ring cycles after rst_n rose returns %h, expected %h",
                       edges[i], value, expected));
      end
    end
  endtask

  task automatic rise_now(output realtime rise, output longint rise_edge);
    clear_of_edges();
    rst_n = 1;
    rise = $realtime;
    rise_edge = ring_edges;
  endtask

  task automatic fall_now(output realtime fall, output longint fall_edge);
    clear_of_edges();
    rst_n = 0;
    fall = $realtime;
    fall_edge = ring_edges;
  endtask

  function automatic logic [31:0] new_data(logic [7:0] avoid);
    logic [31:0] data;
    do data = $urandom; while (data[7:0] == 8'd8 || data[7:0] == avoid);
    return data;
  endfunction

  task automatic new_phase();
    @(posedge ring_clk);
    ring_low_next = RING_PERIOD / 2.0 + real'($urandom_range(9999)) / 1000.0;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic begin_case(string name);
    cases++;
    case_errors = 0;
    case_name = name;
  endtask

  task automatic end_case(string detail);
    $display("case %0d %s: %s: %s", cases, case_name, detail, (case_errors == 0) ? "pass" : "FAIL");
    if (case_errors != 0) failed_cases++;
  endtask

  logic [7:0] threshold_now = 8'd8;         // left by the last case

  // WRITE DURING A LONG RESET
  // The write is taken at ring edge `position` after rst_n falls, edge 1 being the first.
  task automatic write_in_long_reset(string name, int cycles, int position, realtime fall_offset, logic [31:0] data);
    logic [31:0] echo;
    logic [39:0] response;
    bit          accepted;
    realtime     fall;
    realtime     rise;
    realtime     taken_at;
    longint      fall_edge;
    longint      rise_edge;
    string       results = "";

    begin_case(name);
    @(posedge ring_clk);
    #(fall_offset * 1ns);
    fall_now(fall, fall_edge);
    fork
      begin
        #((cycles * RING_PERIOD + real'($urandom_range(900)) / 1000.0) * 1ns);
        rise_now(rise, rise_edge);
      end
      begin
        ring_access(fall_edge + position, CMD_WRITE, REG_CONTROL, data, echo, accepted, taken_at);
        response = ring_out_data;
        if (!accepted || !ring_out_valid) fail($sformatf("the write at ring edge %0d of the reset was not taken and answered", position));
      end
    join
    if (taken_at >= rise) fail("the run did not reach its case: rst_n rose before the write was taken");
    reads_after_rise(rise_edge, '{22, 30, 32, 35, 45}, {24'd0, data[7:0]}, results);
    threshold_now = data[7:0];
    end_case($sformatf("rst_n low %0.3f ns from %0.3f ns, write %h taken at %0.3f ns (ring edge %0d), response %h, CONTROL%s",
                       rise - fall, fall, data, taken_at, position, response, results));
  endtask

  // WRITE DURING A SHORT RESET
  // rst_n falls `lead` before the ring edge that takes the write. With a lead above three clk
  // cycles the write meets the synchronizer's two edges after the rise rather than the pin.
  task automatic write_in_short_reset(string name, realtime lead, logic [31:0] data);
    logic [31:0] echo;
    logic [39:0] response;
    bit          accepted;
    realtime     fall;
    realtime     rise;
    realtime     taken_at;
    longint      fall_edge;
    longint      rise_edge;
    string       results = "";
    string       where;

    begin_case(name);
    @(posedge ring_clk);
    fork
      ring_access(ring_edges + 1, CMD_WRITE, REG_CONTROL, data, echo, accepted, taken_at);
      begin
        #((RING_PERIOD - lead) * 1ns);
        fall_now(fall, fall_edge);
        #((3.0 * CLK_PERIOD + real'($urandom_range(300)) / 1000.0) * 1ns);
        rise_now(rise, rise_edge);
      end
    join
    response = ring_out_data;
    if (!accepted || !ring_out_valid) fail("the write was not taken and answered");
    where = (taken_at < rise) ? "rst_n low" : "synchronizer";
    if (taken_at <= fall || taken_at >= main_release) begin
      skipped_cases++;
      $display("case %0d %s: skipped, the ring edge at %0.3f ns is outside the internal reset (%0.3f to %0.3f ns)",
               cases, case_name, taken_at, fall, main_release);
    end
    reads_after_rise(rise_edge, '{22, 30, 32, 35}, {24'd0, data[7:0]}, results);
    threshold_now = data[7:0];
    end_case($sformatf("rst_n low %0.3f ns from %0.3f ns, write %h taken at %0.3f ns (%s, release at %0.3f ns), response %h, CONTROL%s",
                       rise - fall, fall, data, taken_at, where, main_release, response, results));
  endtask

  // WRITE WELL BEFORE THE RESET
  // rst_n falls `gap` ring cycles or more after the response leaves.
  task automatic write_before_reset(string name, int gap, int cycles, bit short_reset, logic [31:0] data);
    logic [31:0] value;
    realtime     fall;
    realtime     rise;
    longint      write_edge;
    longint      fall_edge;
    longint      rise_edge;
    string       results = "";

    begin_case(name);
    write_edge = ring_edges + 1;
    write_control(write_edge, data);
    read_control(write_edge + 20, value);
    if (value !== {24'd0, data[7:0]}) fail($sformatf("the run did not reach its case: CONTROL reads %h after writing %h", value, data));
    wait (ring_edges == write_edge + gap + 1);
    #((real'($urandom_range(9000)) / 1000.0 + 0.5) * 1ns);
    fall_now(fall, fall_edge);
    if (short_reset) #((3.0 * CLK_PERIOD + real'($urandom_range(300)) / 1000.0) * 1ns);
    else #((cycles * RING_PERIOD + real'($urandom_range(900)) / 1000.0) * 1ns);
    rise_now(rise, rise_edge);
    reads_after_rise(rise_edge, '{30, 32, 34, 37, 45}, CONTROL_RESET, results);
    threshold_now = 8'd8;
    end_case($sformatf("write %h, response %0d ring cycles before rst_n, rst_n low %0.3f ns, CONTROL%s",
                       data, fall_edge - write_edge - 1, rise - fall, results));
  endtask

  // MAIN SEQUENCE
  initial begin
    automatic int long_cycles [2] = '{30, 100};

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // start-up: both resets from 0.1 ns, at their minimum length
    #0.1ns;
    rst_n = 0;
    ring_rst_n = 0;
    #2.5ns;
    rst_n = 1;
    #24.4ns;
    ring_rst_n = 1;
    wait (ring_ready === 1'b1 && wr_ready === 1'b1 && req_ready === 1'b1);
    @(negedge ring_clk);
    judging = 1;

    // field case: rst_n from 109.5 to 414.6 ns, write at 174.8 ns
    begin
      logic [31:0] echo;
      logic [39:0] response;
      bit          accepted;
      realtime     fall;
      realtime     rise;
      realtime     taken_at;
      longint      fall_edge;
      longint      rise_edge;
      string       results;

      begin_case("field");
      #((109.5 - $realtime) * 1ns);
      fall_now(fall, fall_edge);
      fork
        begin
          #((414.6 - $realtime) * 1ns);
          rise_now(rise, rise_edge);
        end
        begin
          ring_access(fall_edge + 7, CMD_WRITE, REG_CONTROL, 32'h0000_00EA, echo, accepted, taken_at);
          response = ring_out_data;
          if (!accepted || !ring_out_valid || taken_at < 174.799 || taken_at > 174.801) fail($sformatf("the write was not taken at 174.8 ns (%0.3f)", taken_at));
        end
      join
      reads_after_rise(rise_edge, '{22, 30, 32, 35}, 32'h0000_00EA, results);
      threshold_now = 8'hEA;
      end_case($sformatf("rst_n low from %0.1f to %0.1f ns, write 000000ea taken at %0.1f ns, response %h, CONTROL%s",
                         fall, rise, taken_at, response, results));
    end

    // long resets, write from the second ring edge to the third before the rise
    foreach (long_cycles[i]) begin
      automatic int cycles = long_cycles[i];
      automatic int positions [$] = '{2, 3, 4 + int'($urandom_range(cycles - 9)), cycles - 4, cycles - 3};
      foreach (positions[p]) begin
        new_phase();
        write_in_long_reset($sformatf("long %0d edge %0d", cycles, positions[p]), cycles, positions[p],
                            real'($urandom_range(9600) + 200) / 1000.0, new_data(threshold_now));
      end
    end

    // minimum resets
    for (int i = 0; i < 10; i++) begin
      automatic realtime lead = 0.1 + real'($urandom_range(int'(4.0 * CLK_PERIOD * 1000.0) - 150)) / 1000.0;
      new_phase();
      write_in_short_reset($sformatf("short %0d", i), lead, new_data(threshold_now));
    end

    // writes well before the reset
    for (int i = 0; i < 6; i++) begin
      new_phase();
      write_before_reset($sformatf("before %0d", i), 40 + int'($urandom_range(20)), long_cycles[i % 2], i >= 4,
                         new_data(threshold_now));
    end

    $display("%0d cases, %0d failed, %0d skipped, %0d mismatches", cases, failed_cases, skipped_cases, errors);
    if (errors == 0 && failed_cases == 0 && skipped_cases < 5) begin
      $display("RESET WRITE PASS");
    end else begin
      if (skipped_cases >= 5) $display("MISMATCH %0d of the short cases missed the internal reset", skipped_cases);
      $display("RESET WRITE FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("MISMATCH the run did not finish");
    $display("RESET WRITE FAIL");
    $error("timeout");
    $finish;
  end

endmodule
