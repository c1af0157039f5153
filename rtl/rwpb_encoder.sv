// Erasure encoder: P and Q parity of a cell, and the six piece registers.
module rwpb_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,         // opens every clock gate
  input  logic         in_valid,
  input  logic [8:0]   in_addr,
  input  logic [511:0] in_data,
  output logic         enc_valid,
  output logic [8:0]   enc_addr,
  output logic [767:0] enc_pieces          // bank b at [128*b +: 128]
);

  // PARITY
  logic [127:0] p_piece;
  logic [127:0] q_piece;

  assign p_piece = in_data[127:0] ^ in_data[255:128] ^ in_data[383:256] ^ in_data[511:384];

  rwpb_q_parity u_q_parity (
    .data   (in_data),
    .parity (q_piece)
  );

  // PIECE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
    end else begin
      enc_valid <= in_valid;
    end
  end

  // Banks 0 and 1 hold P and Q, banks 2 to 5 hold D0 to D3. Each piece has a
  // clock gate of its own, and the address shares piece 0's.
  logic [767:0] pieces_next;
  logic [5:0]   piece_clk;

  assign pieces_next = {in_data, q_piece, p_piece};

  for (genvar b = 0; b < 6; b++) begin : g_piece
    logic [127:0] piece;

    rwpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (test_enable),
      .gated_clk   (piece_clk[b])
    );

    always_ff @(posedge piece_clk[b]) begin
      piece <= pieces_next[128*b +: 128];
    end

    assign enc_pieces[128*b +: 128] = piece;
  end

  always_ff @(posedge piece_clk[0]) begin
    enc_addr <= in_addr;
  end

endmodule
