`timescale 1ns/1ps

module sram_gate_tb;

  localparam int BANKS = 6;
  localparam int WRAPPERS = 12;             // wrapper 2b is bank b's lower address half, 2b+1 its upper
`ifdef SRAM_HALVES
  localparam int HALVES = 2;                // macros in a wrapper, bits 63:0 first
`else
  localparam int HALVES = 1;
`endif
  localparam int MACROS = WRAPPERS * HALVES;
  localparam int WIDTH = 128 / HALVES;
  localparam int CELLS = 512;
  localparam int ROWS = 256;
  localparam int ERROR_LIMIT = 20;

  // CLOCKS
  localparam int CLK_LOW_PS = 472;
  localparam int CLK_HIGH_PS = 471;
  localparam real RING_PERIOD_NS = 10.0;

  logic clk = 0;
  logic ring_clk = 0;
  realtime rise_time = 0;

  // Every macro's pins are sampled just before each rising edge, which is what the
  // gate's latch and the macro itself see.
  initial forever begin
    #(CLK_LOW_PS * 1ps);
    sample_edge();
    rise_time = $realtime;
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
  logic         scan_en = 0;
  logic         test_mode = 0;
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
    .ring_in_valid  (1'b0),
    .ring_in_data   (40'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_ready     (ring_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // MACRO PINS
  // Macro m sits in wrapper m / HALVES and holds bits (m % HALVES) * WIDTH upward.
  wire [MACROS-1:0]            macro_clk;
  wire [MACROS-1:0]            macro_ce;
  wire [MACROS-1:0]            macro_we;
  wire [MACROS-1:0][7:0]       macro_addr;
  wire [MACROS-1:0][WIDTH-1:0] macro_wdata;
  wire [MACROS-1:0][WIDTH-1:0] macro_rdata;

`define PROBE_MACRO(index, path) \
    assign macro_clk[index]   = dut.g_bank[b].u_bank.path.clk; \
    assign macro_ce[index]    = dut.g_bank[b].u_bank.path.ce_in; \
    assign macro_we[index]    = dut.g_bank[b].u_bank.path.we_in; \
    assign macro_addr[index]  = dut.g_bank[b].u_bank.path.addr_in; \
    assign macro_wdata[index] = dut.g_bank[b].u_bank.path.wd_in; \
    assign macro_rdata[index] = dut.g_bank[b].u_bank.path.rd_out;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
`ifdef SRAM_HALVES
    `PROBE_MACRO(4*b,     u_sram0.u_macro_low)
    `PROBE_MACRO(4*b + 1, u_sram0.u_macro_high)
    `PROBE_MACRO(4*b + 2, u_sram1.u_macro_low)
    `PROBE_MACRO(4*b + 3, u_sram1.u_macro_high)
`else
    `PROBE_MACRO(2*b,     u_sram0.u_macro)
    `PROBE_MACRO(2*b + 1, u_sram1.u_macro)
`endif
  end

`undef PROBE_MACRO

  // RESULTS
  int     errors = 0;
  longint cycle = 0;

  function automatic string macro_name(int m);
    int wrapper = m / HALVES;
    string name = $sformatf("bank %0d macro %0d", wrapper / 2, wrapper % 2);
    if (HALVES == 1) return name;
    return {name, m % HALVES == 0 ? " low" : " high"};
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) fail($sformatf("the run did not reach its case: %s", what));
  endfunction

  // EDGE SAMPLES
  localparam int FUNCTIONAL = 0;
  localparam int TEST = 1;                  // test_mode high, scan_en low, outside the scan section
  localparam int SHIFT = 2;
  localparam int CAPTURE = 3;               // scan_en low inside the scan section
  localparam int MODES = 4;

  bit                       in_scan_section = 0;
  logic [MACROS-1:0]            ce_at_edge;
  logic [MACROS-1:0]            we_at_edge;
  logic [MACROS-1:0][7:0]       addr_at_edge;
  logic [MACROS-1:0][WIDTH-1:0] wdata_at_edge;
  logic                         scan_at_edge;
  int                           mode_at_edge;
  logic                         rst_n_at_edge;

  function automatic void sample_edge();
    ce_at_edge = macro_ce;
    we_at_edge = macro_we;
    addr_at_edge = macro_addr;
    wdata_at_edge = macro_wdata;
    scan_at_edge = scan_en;
    rst_n_at_edge = rst_n;
    if (scan_en === 1'b1) mode_at_edge = SHIFT;
    else if (in_scan_section) mode_at_edge = CAPTURE;
    else if (test_mode === 1'b1) mode_at_edge = TEST;
    else mode_at_edge = FUNCTIONAL;
`ifdef SRAM_HALVES
    check_pins_at_edge();
`endif
    open_reset_windows();
  endfunction

  // MACRO CLOCK WATCH
  // A rise counts only at the time of a clk rise and with clk high. Anything else is a
  // glitch, and a rise to an unknown value is judged with the cycle.
  int rises [MACROS];
  int unknown_rises [MACROS];
  bit probing = 0;                          // a gate's output is forced, see GATE PROBE
  int probe_rises [MACROS];

  initial for (int m = 0; m < MACROS; m++) begin
    rises[m] = 0;
    unknown_rises[m] = 0;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_watch
    always @(posedge macro_clk[m]) begin
      if (probing) begin
        probe_rises[m]++;
      end else if (clk !== 1'b1 || $realtime != rise_time) begin
        fail($sformatf("%s clock rose to %b with clk %b, %0.3f ns after its rise", macro_name(m),
                       macro_clk[m], clk, $realtime - rise_time));
      end else if (macro_clk[m] === 1'b1) begin
        rises[m]++;
      end else begin
        unknown_rises[m]++;
      end
    end
  end

  // RESET WINDOWS
  // A window opens for every macro at the first edge with rst_n low and closes at the
  // macro's first operation after the release. Only an operation commanded before the
  // reset may clock the macro at the window's first edge.
  localparam int RESETS = 8;

  string reset_name [RESETS];
  int    reset_count = 0;
  int    window_reset [MACROS];             // reset whose window is open, or -1
  bit    window_first [MACROS];             // the window's first edge
  bit    in_reset = 0;
  int    window_edges [RESETS];             // edges gated inside the windows
  int    window_unknown [RESETS];           // power-up edges with unknown command flops
  int    window_carried [RESETS];           // operations from before the reset
  int    first_accesses [RESETS];           // macros whose first operation was clocked

  initial for (int m = 0; m < MACROS; m++) window_reset[m] = -1;

  function automatic void open_reset_windows();
    if (rst_n_at_edge === 1'b1) begin
      in_reset = 0;
      return;
    end
    if (in_reset) return;
    in_reset = 1;
    if (reset_count == RESETS) return;
    for (int m = 0; m < MACROS; m++) begin
      if (window_reset[m] >= 0) fail($sformatf("%s had no operation after reset %s", macro_name(m),
                                               reset_name[window_reset[m]]));
      window_reset[m] = reset_count;
      window_first[m] = 1;
    end
    window_edges[reset_count] = 0;
    window_unknown[reset_count] = 0;
    window_carried[reset_count] = 0;
    first_accesses[reset_count] = 0;
    reset_count++;
  endfunction

  // GATE CHECK
  // Judged 1 ps after clk falls, when the cycle's macro edge, if any, is past and the
  // macro clock must be low again.
  bit     command_known = 0;                // every command flop has been known at an edge
  longint clocked [MODES];                  // macro edges with ce_in high, or in shift
  longint gated [MODES];                    // idle macro cycles without an edge
  longint mode_cycles [MODES];

  initial for (int k = 0; k < MODES; k++) begin
    clocked[k] = 0;
    gated[k] = 0;
    mode_cycles[k] = 0;
  end

  function automatic void judge_macro(int m);
    logic ce = ce_at_edge[m];
    bit   expected;
    int   reset_index = window_reset[m];

    if (macro_clk[m] !== 1'b0) fail($sformatf("%s clock is %b while clk is low", macro_name(m), macro_clk[m]));

    // unknown command flops are allowed only before the first reset clears them
    if (ce !== 1'b0 && ce !== 1'b1) begin
      if (command_known || reset_index < 0) begin
        fail($sformatf("%s ce_in is %b at the edge", macro_name(m), ce));
      end else begin
        window_unknown[reset_index] += (rises[m] + unknown_rises[m] > 0);
        if (rises[m] > 0) fail($sformatf("%s clocked to 1 before its command flop was known", macro_name(m)));
      end
      return;
    end

    expected = ce || scan_at_edge === 1'b1;
    if (unknown_rises[m] > 0) begin
      fail($sformatf("%s clock went unknown at the edge (ce_in %b, scan_en %b)", macro_name(m), ce, scan_at_edge));
    end else if (rises[m] > 1) begin
      fail($sformatf("%s clock rose %0d times in one cycle", macro_name(m), rises[m]));
    end else if (expected && rises[m] == 0) begin
      fail($sformatf("%s missed the edge (ce_in %b, scan_en %b)", macro_name(m), ce, scan_at_edge));
    end else if (!expected && rises[m] != 0) begin
      fail($sformatf("%s clocked while idle (ce_in %b, scan_en %b)", macro_name(m), ce, scan_at_edge));
    end else if (expected) begin
      clocked[mode_at_edge]++;
    end else begin
      gated[mode_at_edge]++;
    end

    if (reset_index >= 0) begin
      if (ce && rst_n_at_edge === 1'b1) begin
        first_accesses[reset_index] += (rises[m] == 1);
        window_reset[m] = -1;
      end else if (ce && window_first[m]) begin
        window_carried[reset_index]++;
      end else if (rises[m] + unknown_rises[m] != 0) begin
        fail($sformatf("%s clocked in the window of reset %s", macro_name(m), reset_name[reset_index]));
      end else begin
        window_edges[reset_index]++;
      end
      window_first[m] = 0;
    end
  endfunction

  // BACK-TO-BACK OPERATIONS AND MACRO DATA
  // The macro's read-out is checked against the words written at its pins, so a missed
  // or extra edge shows in the data as well as in the count.
  localparam int IDLE = 0;
  localparam int WRITE = 1;
  localparam int READ = 2;

  int               last_operation [MACROS];
  int               write_read [MACROS];
  int               read_write [MACROS];
  int               read_read [MACROS];
  int               write_write [MACROS];
  int               lower_upper [BANKS];    // read of macro 0, then of macro 1 at the next edge
  logic [WIDTH-1:0] shadow [MACROS][ROWS];
  bit               shadow_known [MACROS][ROWS];
  longint           macro_reads = 0;        // reads checked at a macro's output

  initial for (int m = 0; m < MACROS; m++) begin
    last_operation[m] = IDLE;
    write_read[m] = 0;
    read_write[m] = 0;
    read_read[m] = 0;
    write_write[m] = 0;
    for (int r = 0; r < ROWS; r++) shadow_known[m][r] = 0;
  end

  initial for (int b = 0; b < BANKS; b++) lower_upper[b] = 0;

  function automatic void forget_macros();
    for (int m = 0; m < MACROS; m++) for (int r = 0; r < ROWS; r++) shadow_known[m][r] = 0;
  endfunction

  function automatic void follow_operations();
    int operation [MACROS];

    for (int m = 0; m < MACROS; m++) begin
      operation[m] = ce_at_edge[m] !== 1'b1 ? IDLE : we_at_edge[m] === 1'b1 ? WRITE : READ;
      if (mode_at_edge == SHIFT || mode_at_edge == CAPTURE) continue;

      if (operation[m] == WRITE) begin
        shadow[m][addr_at_edge[m]] = wdata_at_edge[m];
        shadow_known[m][addr_at_edge[m]] = 1;
      end else if (operation[m] == READ && shadow_known[m][addr_at_edge[m]]) begin
        macro_reads++;
        if (macro_rdata[m] !== shadow[m][addr_at_edge[m]]) begin
          fail($sformatf("%s read row %0d as %h, written %h", macro_name(m), addr_at_edge[m],
                         macro_rdata[m], shadow[m][addr_at_edge[m]]));
        end
      end

      if (last_operation[m] == WRITE && operation[m] == READ) write_read[m]++;
      if (last_operation[m] == READ && operation[m] == WRITE) read_write[m]++;
      if (last_operation[m] == READ && operation[m] == READ) read_read[m]++;
      if (last_operation[m] == WRITE && operation[m] == WRITE) write_write[m]++;
    end

    for (int b = 0; b < BANKS; b++) begin
      if (last_operation[2*b*HALVES] == READ && operation[(2*b + 1)*HALVES] == READ) lower_upper[b]++;
    end
    for (int m = 0; m < MACROS; m++) last_operation[m] = operation[m];
  endfunction

  always @(negedge clk) begin
    #0.001;
`ifdef SRAM_HALVES
    check_pins_after_edge();
`endif
    for (int m = 0; m < MACROS; m++) begin
      judge_macro(m);
      rises[m] = 0;
      unknown_rises[m] = 0;
    end
    if ((^ce_at_edge) !== 1'bx) command_known = 1;
    mode_cycles[mode_at_edge]++;
    follow_operations();
  end

`ifdef SRAM_HALVES
  // MACRO HALVES
  // Both macros of a wrapper take the wrapper's command at the same edges, each with its
  // own bits of the word.
  wire [WRAPPERS-1:0]        wrapper_ce;
  wire [WRAPPERS-1:0]        wrapper_we;
  wire [WRAPPERS-1:0][7:0]   wrapper_addr;
  wire [WRAPPERS-1:0][127:0] wrapper_wdata;
  wire [WRAPPERS-1:0][127:0] wrapper_rdata;

`define PROBE_WRAPPER(index, path) \
    assign wrapper_ce[index]    = dut.g_bank[b].u_bank.path.ce; \
    assign wrapper_we[index]    = dut.g_bank[b].u_bank.path.we; \
    assign wrapper_addr[index]  = dut.g_bank[b].u_bank.path.addr; \
    assign wrapper_wdata[index] = dut.g_bank[b].u_bank.path.wdata; \
    assign wrapper_rdata[index] = dut.g_bank[b].u_bank.path.rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_wrapper_probe
    `PROBE_WRAPPER(2*b,     u_sram0)
    `PROBE_WRAPPER(2*b + 1, u_sram1)
  end

`undef PROBE_WRAPPER

  longint paired_edges = 0;                 // wrapper edges seen by every macro of the wrapper
  longint half_writes = 0;                  // writes checked at each macro's wd_in
  longint half_reads = 0;                   // reads checked at each macro's rd_out

  function automatic void check_pins_at_edge();
    for (int m = 0; m < MACROS; m++) begin
      int w = m / HALVES;
      logic [WIDTH-1:0] own_bits = wrapper_wdata[w][(m % HALVES)*WIDTH +: WIDTH];

      if (macro_ce[m] !== wrapper_ce[w] || macro_we[m] !== wrapper_we[w] || macro_addr[m] !== wrapper_addr[w]) begin
        fail($sformatf("%s takes ce_in %b, we_in %b, addr_in %0d where its wrapper has %b, %b, %0d", macro_name(m),
                       macro_ce[m], macro_we[m], macro_addr[m], wrapper_ce[w], wrapper_we[w], wrapper_addr[w]));
      end
      if (macro_wdata[m] !== own_bits) begin
        fail($sformatf("%s wd_in is %h, its bits of the wrapper's word %h", macro_name(m), macro_wdata[m], own_bits));
      end else if (wrapper_ce[w] === 1'b1 && wrapper_we[w] === 1'b1) begin
        half_writes++;
      end
    end
  endfunction

  // Judged with the gate check, before the cycle's rises are cleared.
  function automatic void check_pins_after_edge();
    for (int w = 0; w < WRAPPERS; w++) begin
      int low = w * HALVES;
      bit same = 1;

      for (int h = 1; h < HALVES; h++) begin
        if (rises[low + h] != rises[low] || unknown_rises[low + h] != unknown_rises[low]) same = 0;
      end
      if (!same) begin
        fail($sformatf("%s and %s rose %0d and %0d times to 1, %0d and %0d times to an unknown value",
                       macro_name(low), macro_name(low + 1), rises[low], rises[low + 1], unknown_rises[low],
                       unknown_rises[low + 1]));
      end else if (rises[low] > 0) begin
        paired_edges++;
      end

      for (int h = 0; h < HALVES; h++) begin
        logic [WIDTH-1:0] own_bits = wrapper_rdata[w][h*WIDTH +: WIDTH];
        if (macro_rdata[low + h] !== own_bits) begin
          fail($sformatf("%s rd_out is %h, its bits of the wrapper's rdata %h", macro_name(low + h),
                         macro_rdata[low + h], own_bits));
        end else if (ce_at_edge[low + h] === 1'b1 && we_at_edge[low + h] === 1'b0) begin
          half_reads++;
        end
      end
    end
  endfunction

  // GATE PROBE
  // Both gates of a wrapper carry the same waveform, so a macro clocked by the other half's
  // gate passes every check above. Each gate's output is therefore forced high for a moment
  // in an idle low phase of clk, and only the macro behind that gate may see the edge.
  localparam int PROBE_PS = 50;

  int   probe_gate = -1;
  event probe_pulse;
  int   gates_probed = 0;
  int   gates_alone = 0;                    // gates that clocked their own macro and no other

`define PROBE_GATE(index, path) \
    always @(probe_pulse) if (probe_gate == index) begin \
      force dut.g_bank[b].u_bank.path.gated_clk = 1'b1; \
      #(PROBE_PS * 1ps); \
      release dut.g_bank[b].u_bank.path.gated_clk; \
    end

  for (genvar b = 0; b < BANKS; b++) begin : g_gate_probe
    `PROBE_GATE(4*b,     u_sram0.u_gate_low)
    `PROBE_GATE(4*b + 1, u_sram0.u_gate_high)
    `PROBE_GATE(4*b + 2, u_sram1.u_gate_low)
    `PROBE_GATE(4*b + 3, u_sram1.u_gate_high)
  end

`undef PROBE_GATE

  // The forced edge leaves the macro's rd_out unknown, so the previous edge must not have
  // been a read, whose data the bank captures at the next edge.
  task automatic probe_gates();
    for (int g = 0; g < MACROS; g++) begin
      int others = 0;

      @(negedge clk);
      #0.1;
      if (ce_at_edge !== '0) begin
        fail($sformatf("gate probe of %s in a cycle after an operation", macro_name(g)));
        continue;
      end
      for (int m = 0; m < MACROS; m++) probe_rises[m] = 0;
      probing = 1;
      probe_gate = g;
      -> probe_pulse;
      #0.1;
      probing = 0;
      probe_gate = -1;
      gates_probed++;

      for (int m = 0; m < MACROS; m++) if (m != g) others += probe_rises[m];
      if (probe_rises[g] != 1 || others != 0) begin
        fail($sformatf("gate of %s forced high: its macro rose %0d times, the other macros %0d", macro_name(g),
                       probe_rises[g], others));
      end else begin
        gates_alone++;
      end
    end
  endtask

  function automatic void report_halves();
    $display("halves: %0d wrapper edges seen by both macros, %0d writes and %0d reads checked at each macro's own bits, %0d of %0d gates clocked their own macro alone",
             paired_edges, half_writes, half_reads, gates_alone, MACROS);
  endfunction

  function automatic void require_halves();
    require(gates_probed == MACROS, "every gate probed");
    require(paired_edges > 1000 && half_writes > 1000 && half_reads > 1000, "edges, writes and reads on both halves");
  endfunction
`endif

  // PORT SCOREBOARD
  // Cells are read only after their writes have committed and written only after their
  // reads have returned (the interface's two address rules), so every read returns the
  // last cell written.
  typedef logic [511:0] cell_t;

  typedef struct {
    int    addr;
    cell_t data;
  } write_t;

  typedef struct {
    int          addr;
    logic [15:0] tag;
  } read_t;

  write_t      writes_pending [$];
  read_t       reads_pending [$];
  cell_t       written [CELLS];
  bit          known [CELLS];
  int          writes_in_flight [CELLS];
  int          reads_in_flight [CELLS];
  bit          checking = 1;
  longint      commits = 0;
  longint      reads_checked = 0;
  logic [15:0] next_tag = 0;

  initial for (int a = 0; a < CELLS; a++) begin
    known[a] = 0;
    writes_in_flight[a] = 0;
    reads_in_flight[a] = 0;
  end

  // A reset drops every write and read in flight, and the cells of dropped writes are
  // undefined.
  function automatic void forget_in_flight();
    foreach (writes_pending[i]) known[writes_pending[i].addr] = 0;
    writes_pending.delete();
    reads_pending.delete();
    for (int a = 0; a < CELLS; a++) begin
      writes_in_flight[a] = 0;
      reads_in_flight[a] = 0;
    end
  endfunction

  function automatic void take_commit();
    write_t head;
    if (writes_pending.size() == 0) begin
      if (checking) fail($sformatf("commit of cell %0d with no write in flight", commit_addr));
      return;
    end
    head = writes_pending.pop_front();
    writes_in_flight[head.addr]--;
    if (!checking) return;
    if (commit_addr !== 9'(head.addr)) fail($sformatf("commit of cell %0d, expected %0d", commit_addr, head.addr));
    written[head.addr] = head.data;
    known[head.addr] = 1;
    commits++;
  endfunction

  function automatic void take_read();
    read_t head;
    if (reads_pending.size() == 0) begin
      if (checking) fail($sformatf("read data (tag %h) with no read in flight", rd_tag));
      return;
    end
    head = reads_pending.pop_front();
    reads_in_flight[head.addr]--;
    if (!checking) return;
    if (rd_tag !== head.tag) fail($sformatf("rd_tag %h, expected %h", rd_tag, head.tag));
    if (known[head.addr]) begin
      reads_checked++;
      if (rd_data !== written[head.addr]) fail($sformatf("rd_data of cell %0d (tag %h) differs", head.addr, rd_tag));
    end
  endfunction

  // TRAFFIC
  localparam int ANY_HALF = 0;
  localparam int LOWER_HALF = 1;
  localparam int UPPER_HALF = 2;
  localparam int ALTERNATE = 3;             // macros 0 and 1 in turn

  int write_percent = 0;
  int read_percent = 0;
  int half_mode = ANY_HALF;
  bit write_upper = 0;
  bit read_upper = 0;

  bit          write_taken;
  bit          read_taken;
  int          taken_write_addr;
  cell_t       taken_write_data;
  int          taken_read_addr;
  logic [15:0] taken_read_tag;

  always @(posedge clk) begin
    write_taken = wr_valid === 1'b1 && wr_ready === 1'b1;
    read_taken = req_valid === 1'b1 && req_ready === 1'b1;
    taken_write_addr = int'(wr_addr);
    taken_write_data = wr_data;
    taken_read_addr = int'(req_addr);
    taken_read_tag = req_tag;
  end

  function automatic int pick_in_half(ref bit upper);
    int addr = int'($urandom_range(ROWS - 1));
    case (half_mode)
      LOWER_HALF: return addr;
      UPPER_HALF: return addr + ROWS;
      ALTERNATE: begin
        upper = !upper;
        return upper ? addr + ROWS : addr;
      end
      default: return int'($urandom_range(CELLS - 1));
    endcase
  endfunction

  function automatic int pick_write_addr();
    for (int tries = 0; tries < 64; tries++) begin
      int addr = pick_in_half(write_upper);
      if (reads_in_flight[addr] == 0 && !(req_valid && int'(req_addr) == addr)) return addr;
    end
    return -1;
  endfunction

  function automatic int pick_read_addr();
    for (int tries = 0; tries < 64; tries++) begin
      int addr = pick_in_half(read_upper);
      if (known[addr] && writes_in_flight[addr] == 0 && !(wr_valid && int'(wr_addr) == addr)) return addr;
    end
    return -1;
  endfunction

  function automatic cell_t random_cell();
    cell_t contents;
    for (int i = 0; i < 16; i++) contents[32*i +: 32] = $urandom;
    return contents;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (write_taken) begin
      writes_pending.push_back('{taken_write_addr, taken_write_data});
      writes_in_flight[taken_write_addr]++;
    end
    if (read_taken) begin
      reads_pending.push_back('{taken_read_addr, taken_read_tag});
      reads_in_flight[taken_read_addr]++;
    end
    if (commit_valid === 1'b1) take_commit();
    if (rd_valid === 1'b1) take_read();

    // offers for the next edge
    if (wr_valid && write_taken) wr_valid = 0;
    if (req_valid && read_taken) req_valid = 0;
    if (!wr_valid && int'($urandom_range(99)) < write_percent) begin
      automatic int addr = pick_write_addr();
      if (addr >= 0) begin
        wr_valid = 1;
        wr_addr = 9'(addr);
        wr_data = random_cell();
      end
    end
    if (!req_valid && int'($urandom_range(99)) < read_percent) begin
      automatic int addr = pick_read_addr();
      if (addr >= 0) begin
        req_valid = 1;
        req_addr = 9'(addr);
        req_tag = next_tag++;
      end
    end
  end

  // SEQUENCE STEPS
  task automatic traffic(int writes, int reads, int half, int cycles);
    write_percent = writes;
    read_percent = reads;
    half_mode = half;
    repeat (cycles) @(posedge clk);
  endtask

  // Waits until every accepted write has committed and every read has returned, then
  // a few cycles more for the last drains.
  task automatic drain();
    write_percent = 0;
    read_percent = 0;
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (!wr_valid && !req_valid && writes_pending.size() == 0 && reads_pending.size() == 0) begin
        repeat (8) @(posedge clk);
        return;
      end
    end
    fail("traffic did not drain");
  endtask

  // rst_n falls after the scoreboard's step, so a commit or read that is out at that
  // moment has been taken.
  task automatic reset_pulse(string name, int cycles);
    @(negedge clk);
    #0.2;
    reset_name[reset_count] = name;
    rst_n = 0;
    wr_valid = 0;
    req_valid = 0;
    forget_in_flight();
    repeat (cycles) @(posedge clk);
    #0.3 rst_n = 1;
    for (int i = 0; i < 20 && !(wr_ready && req_ready); i++) @(posedge clk);
  endtask

  // Cells in both halves, so every macro of every bank takes its first operation.
  task automatic first_operations(int cells);
    traffic(100, 0, ALTERNATE, 0);
    for (int i = 0; i < 200 && commits < longint'(cells); i++) @(posedge clk);
  endtask

  function automatic int fewest(int counts [MACROS]);
    int least = counts[0];
    for (int m = 1; m < MACROS; m++) if (counts[m] < least) least = counts[m];
    return least;
  endfunction

  function automatic longint total(int counts [MACROS]);
    longint sum = 0;
    for (int m = 0; m < MACROS; m++) sum += counts[m];
    return sum;
  endfunction

  function automatic void finish_run();
    string names [MODES] = '{"functional", "test mode", "scan shift", "capture"};
    int    least_lower_upper = lower_upper[0];

    for (int k = 0; k < MODES; k++) begin
      $display("gates in %s: %0d cycles x %0d macros, %0d edges with ce_in%s high, %0d idle cycles gated",
               names[k], mode_cycles[k], MACROS, clocked[k], k == SHIFT ? " or scan_en" : "", gated[k]);
    end
    for (int index = 0; index < reset_count; index++) begin
      $display("reset %s: %0d macro edges gated before the first operation, %0d of %0d first operations clocked, %0d operations from before the reset, %0d power-up edges with unknown command flops",
               reset_name[index], window_edges[index], first_accesses[index], MACROS, window_carried[index],
               window_unknown[index]);
    end
    for (int b = 1; b < BANKS; b++) if (lower_upper[b] < least_lower_upper) least_lower_upper = lower_upper[b];
    $display("back to back: write-read %0d, read-write %0d, read-read %0d, write-write %0d, macro 0 then 1 %0d (fewest on one macro or bank: %0d, %0d, %0d, %0d, %0d)",
             total(write_read), total(read_write), total(read_read), total(write_write),
             lower_upper[0] + lower_upper[1] + lower_upper[2] + lower_upper[3] + lower_upper[4] + lower_upper[5],
             fewest(write_read), fewest(read_write), fewest(read_read), fewest(write_write), least_lower_upper);
    $display("data: %0d reads checked at rd_data, %0d commits, %0d macro reads checked against the written rows",
             reads_checked, commits, macro_reads);
`ifdef SRAM_HALVES
    report_halves();
`endif
    if (errors == 0) begin
      $display("SRAM GATE PASS");
    end else begin
      $display("SRAM GATE FAIL: %0d mismatches", errors);
      $fatal(1, "%0d mismatches", errors);
    end
    $finish;
  endfunction

  // MAIN SEQUENCE
  initial begin
    // power-up, with the ring out of reset first
    reset_name[0] = "power-up";
    repeat (4) @(posedge ring_clk);
    #1.3 ring_rst_n = 1;
    @(posedge clk);
    #0.3 rst_n = 1;
    for (int i = 0; i < 20 && !(wr_ready && req_ready); i++) @(posedge clk);
    repeat (10) @(posedge clk);
    first_operations(24);

    // functional traffic: mixed halves, then runs of one half, then the halves in turn
    traffic(60, 90, ANY_HALF, 400);
    traffic(50, 100, LOWER_HALF, 200);
    traffic(50, 100, UPPER_HALF, 200);
    traffic(40, 100, ALTERNATE, 300);
    drain();
`ifdef SRAM_HALVES
    probe_gates();
`endif

    // reset while idle, then while the banks operate
    reset_pulse("mid-run idle", 4);
    repeat (10) @(posedge clk);
    first_operations(commits + 8);
    traffic(60, 90, ANY_HALF, 200);
    traffic(60, 90, ANY_HALF, 37);
    reset_pulse("mid-run in traffic", 5);
    repeat (10) @(posedge clk);
    first_operations(commits + 8);
    traffic(60, 90, ALTERNATE, 200);
    drain();

    // test mode without shift
    test_mode = 1;
    traffic(60, 90, ANY_HALF, 300);
    traffic(40, 100, ALTERNATE, 200);
    drain();

    // Shift bursts with a capture between them, under traffic. Only the gates are judged
    // here, because shift loads every gated register and leaves the macros undefined.
    in_scan_section = 1;
    checking = 0;
    write_percent = 60;
    read_percent = 90;
    half_mode = ANY_HALF;
    for (int burst = 0; burst < 30; burst++) begin
      @(negedge clk) scan_en = 1;
      repeat (8 + burst % 5) @(negedge clk);
      scan_en = 0;
      repeat (1 + burst % 3) @(negedge clk);
    end
    write_percent = 0;
    read_percent = 0;
    repeat (40) @(posedge clk);
    in_scan_section = 0;

    // the reset after scan, with the synchronizer bypassed in test mode
    reset_pulse("after scan in test mode", 4);
    forget_in_flight();
    for (int a = 0; a < CELLS; a++) known[a] = 0;
    forget_macros();
    checking = 1;
    repeat (10) @(posedge clk);
    first_operations(commits + 8);
    traffic(60, 90, ANY_HALF, 200);
    test_mode = 0;
    traffic(60, 90, ALTERNATE, 200);
    drain();

    for (int index = 0; index < reset_count; index++) begin
      require(first_accesses[index] == MACROS, $sformatf("every macro's first operation after reset %s", reset_name[index]));
      require(window_edges[index] >= MACROS * 4, $sformatf("idle edges in reset %s", reset_name[index]));
    end
    require(reset_count == 4, "four resets");
    for (int k = 0; k < MODES; k++) require(clocked[k] > 0, $sformatf("macro edges in mode %0d", k));
    for (int k = 0; k < MODES; k++) if (k != SHIFT) require(gated[k] > 0, $sformatf("gated cycles in mode %0d", k));
    require(gated[SHIFT] == 0 && clocked[SHIFT] == mode_cycles[SHIFT] * MACROS, "every shift edge on every macro");
    require(fewest(write_read) > 0 && fewest(read_write) > 0 && fewest(read_read) > 0,
            "write-read, read-write and read-read on every macro");
    for (int b = 0; b < BANKS; b++) require(lower_upper[b] > 0, $sformatf("macro 0 then macro 1 read in bank %0d", b));
    require(reads_checked > 1000 && macro_reads > 1000, "reads checked");
`ifdef SRAM_HALVES
    require_halves();
`endif
    finish_run();
  end

  // WATCHDOG
  initial begin
    #100000;
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
