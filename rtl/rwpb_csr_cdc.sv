// Register block: counters, status and THRESHOLD, and their crossings between clk and ring_clk.
module rwpb_csr_cdc (
  // MAIN DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_edge,           // rst_n as it stands at each clk edge
  input  logic        test_enable,          // opens every clock gate
  input  logic        write_accepted,
  input  logic        read_accepted,
  input  logic        read_wait,
  input  logic [5:0]  expired_flags,
  input  logic [5:0]  full_flags,
  input  logic        expired_rise,
  output logic [7:0]  threshold,

  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_n_edge,      // ring_rst_n as it stands at each ring_clk edge
  input  logic        ring_reset_pin,       // ring_rst_n as it comes in, for the main side
  input  logic        control_strobe,
  input  logic        status_strobe,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] wdata,                // the write response: THRESHOLD in bits 7:0, clear mask in bits 2:0
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_control,
  output logic [31:0] reg_status,
  output logic [31:0] reg_count_io,
  output logic [31:0] reg_count_wait
);

  // RING SIDE: STAGED WRITES
  // A staged value loads from the output register at the edge after its write response, and
  // only when the response was loaded, so the ring reset decides once, through the strobe flop,
  // whether a write is answered, staged and strobed. The staged values have no reset, because a
  // strobe that a ring reset cuts short must still apply its write. Clear masks of writes in
  // consecutive cycles are merged, since their strobes run together.
  logic       status_strobe_last;
  logic [7:0] staged_threshold;
  (* keep *)
  logic [2:0] staged_clear;                 // bit 2 (WAIT_SEEN) has no reader in A0 and is kept for the A1 sticky bit

  always_ff @(posedge ring_clk) begin
    status_strobe_last <= status_strobe;
    if (control_strobe) begin
      staged_threshold <= wdata[7:0];
    end
    if (status_strobe) begin
      staged_clear <= wdata[2:0] | (staged_clear & {3{status_strobe_last}});
    end
  end

  // MAIN SIDE: STROBE FALLS
  logic [1:0] strobe_sync;                  // status, control
  logic       ring_up;
  logic [1:0] strobe_last;
  logic [1:0] strobe_armed;
  logic [1:0] strobe_fall;
  logic [1:0] strobe_idle;
  logic       wipe;
  logic [1:0] pending;
  logic [1:0] apply;

  rwpb_sync #(.WIDTH(3)) u_strobe_sync (
    .clk (clk),
    .d   ({ring_reset_pin, status_strobe, control_strobe}),
    .q   ({ring_up, strobe_sync})
  );

  // A fall counts once the strobe has been seen low with the ring reset pin high. At power-up
  // a strobe can start high and fall when the ring reset reaches it, which would otherwise load a
  // random staged value. The record is wiped only while both domains are in reset, as at power-up,
  // so a write that the ring takes during rst_n is kept and applied when rst_n ends. It is applied
  // once both strobe samples are low, because a staged value changes only one ring cycle after its
  // strobe rises.
  assign wipe        = !rst_n_edge && !ring_up;
  assign strobe_fall = strobe_armed & strobe_last & ~strobe_sync;
  assign strobe_idle = ~strobe_last & ~strobe_sync;
  assign apply       = {2{rst_n_edge}} & (strobe_fall | (pending & strobe_idle));

  always_ff @(posedge clk) begin
    strobe_last <= strobe_sync;
    if (wipe) begin
      strobe_armed <= '0;
      pending      <= '0;
    end else begin
      strobe_armed <= strobe_armed | (~strobe_sync & {2{ring_up}});
      pending      <= rst_n_edge ? pending & ~apply : pending | strobe_fall;
    end
  end

  // THRESHOLD
  always_ff @(posedge clk) begin
    if (!rst_n_edge) begin
      threshold <= 8'd8;
    end else if (apply[0]) begin
      threshold <= staged_threshold;
    end
  end

  // STATUS
  logic expired_seen;
  logic full_seen;
  logic expired_seen_clear;
  logic full_seen_clear;
  // verilator lint_off UNUSEDSIGNAL
  (* keep *)
  logic wait_seen_clear;                    // registered pulse for the A1 WAIT_SEEN flop, no reader in A0
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!rst_n_edge) begin
      expired_seen_clear <= 1'b0;
      full_seen_clear    <= 1'b0;
      wait_seen_clear    <= 1'b0;
    end else begin
      expired_seen_clear <= apply[1] & staged_clear[0];
      full_seen_clear    <= apply[1] & staged_clear[1];
      wait_seen_clear    <= apply[1] & staged_clear[2];
    end
  end

  // A set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired_seen <= 1'b0;
      full_seen    <= 1'b0;
    end else begin
      expired_seen <= (|expired_flags) | (expired_seen & ~expired_seen_clear);
      full_seen    <= (|full_flags) | (full_seen & ~full_seen_clear);
    end
  end

  // WAIT REGISTER
  (* keep *)
  logic read_wait_q;                        // counted by WAITS, and the set input of the A1 WAIT_SEEN flop

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait_q <= 1'b0;
    end else begin
      read_wait_q <= read_wait;
    end
  end

  // COUNTERS
  logic [15:0] writes;
  logic [15:0] reads;
  logic [15:0] waits;
  logic [15:0] expiries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes   <= '0;
      reads    <= '0;
      expiries <= '0;
    end else begin
      writes   <= writes + 16'(write_accepted);
      reads    <= reads + 16'(read_accepted);
      expiries <= expiries + 16'(expired_rise);
    end
  end

  // WAITS counts on a gated clock. The gate also opens during rst_n, because
  // the counter must clear and read_wait_q is held low then.
  logic waits_enable;
  logic wait_clk;

  assign waits_enable = read_wait_q | !rst_n_edge;

  rwpb_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (waits_enable),
    .test_enable (test_enable),
    .gated_clk   (wait_clk)
  );

  // The gate stays open until the edge after rst_n ends, which must not count.
  always_ff @(posedge wait_clk) begin
    if (!rst_n || !rst_n_edge) begin
      waits <= '0;
    end else begin
      waits <= waits + 16'd1;
    end
  end

  // MAIN SIDE: SNAPSHOT
  logic        request_sync;
  logic        snapshot_ack;
  logic        capture;
  logic        snapshot_clk;
  logic [63:0] snapshot_counts;             // EXPIRIES, WAITS, READS, WRITES
  logic [11:0] snapshot_flags;              // expired, full
  logic [1:0]  snapshot_seen;               // FULL_SEEN, EXPIRED_SEEN
  (* keep *)
  logic        snapshot_wait_seen;          // loaded with 0 in A0, kept so that A1 can load it from its sticky flop
  logic [7:0]  snapshot_threshold;
  logic        snapshot_request;

  rwpb_sync u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  // The acknowledge has no reset: clearing it would make a request that was already answered look
  // new, and the capture could then change the snapshot while the ring side loads its copy. It
  // holds during rst_n, so the ring side waits on a request, and the capture, which only follows a
  // request, takes the registers' reset values. While both domains are in reset the capture runs
  // in every cycle, and the ring side copies in every cycle, so both hold reset values after
  // power-up.
  always_ff @(posedge clk) begin
    if (rst_n_edge) begin
      snapshot_ack <= request_sync;
    end
  end

  assign capture = (request_sync ^ snapshot_ack) | (!rst_n_edge && !ring_up);

  rwpb_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_counts    <= {expiries, waits, reads, writes};
    snapshot_flags     <= {expired_flags, full_flags};
    snapshot_seen      <= {full_seen, expired_seen};
    snapshot_wait_seen <= 1'b0;
    snapshot_threshold <= threshold;
  end

  // RING SIDE: SNAPSHOT COPY
  logic        ack_sync;
  logic        refresh;
  logic [63:0] copy_counts;
  logic [11:0] copy_flags;
  logic [1:0]  copy_seen;
  (* keep *)
  logic        copy_wait_seen;              // carries the A1 WAIT_SEEN value to STATUS bit 2
  logic [7:0]  copy_threshold;

  rwpb_sync u_ack_sync (
    .clk (ring_clk),
    .d   (snapshot_ack),
    .q   (ack_sync)
  );

  assign refresh = ack_sync == snapshot_request;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (refresh) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // The copy also loads in every cycle of the ring reset, so it holds a snapshot, not a value from
  // power-up, when ring_ready rises.
  always_ff @(posedge ring_clk) begin
    if (refresh || !ring_rst_n_edge) begin
      copy_counts    <= snapshot_counts;
      copy_flags     <= snapshot_flags;
      copy_seen      <= snapshot_seen;
      copy_wait_seen <= snapshot_wait_seen;
      copy_threshold <= snapshot_threshold;
    end
  end

  // REGISTER VALUES
  assign reg_control    = {24'd0, copy_threshold};
  assign reg_status     = {10'd0, copy_flags[11:6], 2'd0, copy_flags[5:0], 5'd0, copy_wait_seen, copy_seen};
  assign reg_count_io   = copy_counts[31:0];
  assign reg_count_wait = copy_counts[63:32];

endmodule
