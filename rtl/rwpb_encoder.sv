// Erasure encoder: P and Q parity of a cell, and the six piece registers.
module rwpb_encoder (
  input  logic         clk,
  input  logic         rst_n,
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

  // Banks 0 and 1 hold P and Q, banks 2 to 5 hold D0 to D3
  always_ff @(posedge clk) begin
    enc_addr   <= in_addr;
    enc_pieces <= {in_data, q_piece, p_piece};
  end

endmodule
