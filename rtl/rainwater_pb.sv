// Rainwater-PB packet buffer slice: six erasure-coded banks of two SRAMs each.
module rainwater_pb #(
  parameter int WQ_DEPTH = 5                // write-queue entries per bank
) (
  input  logic         clk,
  input  logic         rst_n,

  // WRITE LINK
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [8:0]   wr_addr,
  input  logic [511:0] wr_data,

  // READ REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [8:0]   req_addr,
  input  logic [15:0]  req_tag,

  // COMMIT
  output logic         commit_valid,
  output logic [8:0]   commit_addr,

  // READ DATA
  output logic         rd_valid,
  output logic [511:0] rd_data,
  output logic [15:0]  rd_tag,

  // RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [39:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [39:0]  ring_out_data,
  output logic         ring_ready,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic main_rst_n;
  logic main_rst_n_edge;
  logic ring_sync_rst_n;
  logic ring_rst_n_edge;

  rwpb_reset_sync u_main_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out  (main_rst_n),
    .rst_n_edge (main_rst_n_edge)
  );

  rwpb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out  (ring_sync_rst_n),
    .rst_n_edge (ring_rst_n_edge)
  );

  // WRITE LINK AND ENCODER
  logic         in_valid;
  logic [8:0]   in_addr;
  logic [511:0] in_data;
  logic         credit_return;

  rwpb_write_in #(.WQ_DEPTH(WQ_DEPTH)) u_write_in (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .credit_return (credit_return),
    .in_valid      (in_valid),
    .in_addr       (in_addr),
    .in_data       (in_data)
  );

  logic         enc_valid;
  logic [8:0]   enc_addr;
  logic [767:0] enc_pieces;                 // bank b at [128*b +: 128]

  rwpb_encoder u_encoder (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .test_enable (scan_en),
    .in_valid    (in_valid),
    .in_addr     (in_addr),
    .in_data     (in_data),
    .enc_valid   (enc_valid),
    .enc_addr    (enc_addr),
    .enc_pieces  (enc_pieces)
  );

  // TRACKER
  logic [5:0]  bank_read;
  logic [5:0]  bank_drain;
  logic [8:0]  read_addr;
  logic        issue_valid;
  logic [15:0] issue_tag;
  logic [5:0]  issue_mask;
  logic [7:0]  threshold;
  logic        read_accepted;
  logic        read_wait;
  logic [5:0]  expired_flags;
  logic [5:0]  full_flags;
  logic [5:0]  bank_queued;
  logic        expired_rise;

  rwpb_tracker #(.WQ_DEPTH(WQ_DEPTH)) u_tracker (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .push          (enc_valid),
    .threshold     (threshold),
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

  // BANKS
  logic [767:0] bank_pieces;                // capture registers, bank b at [128*b +: 128]

  for (genvar b = 0; b < 6; b++) begin : g_bank
    rwpb_bank #(.WQ_DEPTH(WQ_DEPTH)) u_bank (
      .clk         (clk),
      .rst_n       (main_rst_n),
      .test_enable (scan_en),
      .push        (enc_valid),
      .push_addr   (enc_addr),
      .push_data   (enc_pieces[128*b +: 128]),
      .read        (bank_read[b]),
      .read_addr   (read_addr),
      .drain       (bank_drain[b]),
      .queued      (bank_queued[b]),
      .piece       (bank_pieces[128*b +: 128])
    );
  end

  // COMMIT
  rwpb_commit #(.WQ_DEPTH(WQ_DEPTH)) u_commit (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .push          (enc_valid),
    .push_addr     (enc_addr),
    .drain         (bank_drain),
    .commit_valid  (commit_valid),
    .commit_addr   (commit_addr),
    .credit_return (credit_return)
  );

  // DECODER
  rwpb_decoder u_decoder (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .test_enable (scan_en),
    .issue_valid (issue_valid),
    .issue_tag   (issue_tag),
    .issue_mask  (issue_mask),
    .bank_pieces (bank_pieces),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_tag      (rd_tag)
  );

  // REGISTER RING
  logic        control_strobe;
  logic        status_strobe;
  logic [31:0] ring_wdata;
  logic [31:0] reg_control;
  logic [31:0] reg_status;
  logic [31:0] reg_count_io;
  logic [31:0] reg_count_wait;

  rwpb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_ready     (ring_ready),
    .control_strobe (control_strobe),
    .status_strobe  (status_strobe),
    .wdata          (ring_wdata),
    .reg_control    (reg_control),
    .reg_status     (reg_status),
    .reg_count_io   (reg_count_io),
    .reg_count_wait (reg_count_wait)
  );

  rwpb_csr_cdc u_csr_cdc (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .rst_n_edge      (main_rst_n_edge),
    .test_enable     (scan_en),
    .write_accepted  (in_valid),
    .read_accepted   (read_accepted),
    .read_wait       (read_wait),
    .expired_flags   (expired_flags),
    .full_flags      (full_flags),
    .expired_rise    (expired_rise),
    .threshold       (threshold),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_rst_n_edge (ring_rst_n_edge),
    .ring_reset_pin  (ring_rst_n),
    .control_strobe  (control_strobe),
    .status_strobe   (status_strobe),
    .wdata           (ring_wdata),
    .reg_control     (reg_control),
    .reg_status      (reg_status),
    .reg_count_io    (reg_count_io),
    .reg_count_wait  (reg_count_wait)
  );

  // SCAN
  // Chains are stitched in the layout; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
