package rwpb_model_pkg;

  localparam int BANKS = 6;
  localparam int WQ_DEPTH = 5;
  localparam int CELLS = 512;
  localparam int PATTERNS = 15;
  localparam int ISSUE_TO_DATA = 5;         // bank choice edge to rd_valid edge
  localparam int THRESHOLD_RESET = 8;

  typedef logic [511:0] cell_t;
  typedef logic [127:0] piece_t;
  typedef piece_t pieces_t [BANKS];

  // REGISTER INDICES
  localparam int REG_CONTROL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_COUNT_IO = 2;
  localparam int REG_COUNT_WAIT = 3;

  // RING COMMANDS
  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ_RESPONSE = 2'd2;
  localparam logic [1:0] CMD_WRITE_RESPONSE = 2'd3;

  // GF(2^8) ARITHMETIC
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow2(int exponent);
    logic [7:0] value = 8'h01;
    for (int i = 0; i < exponent; i++) value = gf_mul(value, 8'h02);
    return value;
  endfunction

  function automatic logic [7:0] gf_inv(logic [7:0] a);
    for (int i = 1; i < 256; i++) begin
      if (gf_mul(a, 8'(i)) == 8'h01) return 8'(i);
    end
    return 8'h00;
  endfunction

  function automatic piece_t mul_piece(piece_t piece, logic [7:0] factor);
    piece_t product;
    for (int j = 0; j < 16; j++) product[8*j +: 8] = gf_mul(piece[8*j +: 8], factor);
    return product;
  endfunction

  // ENCODER
  function automatic pieces_t encode(cell_t contents);
    pieces_t pieces;
    pieces[0] = '0;
    pieces[1] = '0;
    for (int i = 0; i < 4; i++) begin
      pieces[2 + i] = contents[128*i +: 128];
      pieces[0] ^= contents[128*i +: 128];
      pieces[1] ^= mul_piece(contents[128*i +: 128], gf_pow2(i));
    end
    return pieces;
  endfunction

  // ERASURE PATTERNS
  function automatic int pattern_of(int first, int second);
    int index = 0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        if (i == first && j == second) return index;
        index++;
      end
    end
    return -1;
  endfunction

  function automatic void pair_of(int pattern, output int first, output int second);
    int index = 0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        if (index == pattern) begin
          first = i;
          second = j;
        end
        index++;
      end
    end
  endfunction

  // Coefficients as the specification lists them, checked against the code at start.
  localparam logic [7:0] C1 [PATTERNS] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                                          8'h01, 8'h01, 8'h01, 8'h01,
                                          8'hF5, 8'hA6, 8'h9C, 8'hF5, 8'hA6, 8'hF5};
  localparam logic [7:0] C2 [PATTERNS] = '{8'h00, 8'h01, 8'h8E, 8'h47, 8'hAD,
                                          8'h00, 8'h00, 8'h00, 8'h00,
                                          8'hF4, 8'hA7, 8'h9D, 8'h7A, 8'hDD, 8'h3D};

  function automatic cell_t decode(pieces_t pieces, int first, int second);
    int pattern = pattern_of(first, second);
    piece_t syndrome_p = '0;
    piece_t syndrome_q = '0;
    piece_t data [4];
    piece_t rebuilt;
    cell_t contents;
    for (int b = 0; b < BANKS; b++) begin
      piece_t piece = (b == first || b == second) ? '0 : pieces[b];
      if (b == 0) syndrome_p ^= piece;
      if (b == 1) syndrome_q ^= piece;
      if (b >= 2) begin
        data[b - 2] = piece;
        syndrome_p ^= piece;
        syndrome_q ^= mul_piece(piece, gf_pow2(b - 2));
      end
    end
    if (pattern != 0) begin
      rebuilt = mul_piece(syndrome_p, C1[pattern]) ^ mul_piece(syndrome_q, C2[pattern]);
      if (first >= 2) begin
        data[first - 2] = rebuilt;
        data[second - 2] = syndrome_p ^ rebuilt;
      end else begin
        data[second - 2] = rebuilt;
      end
    end
    for (int i = 0; i < 4; i++) contents[128*i +: 128] = data[i];
    return contents;
  endfunction

  // Returns the number of patterns whose listed coefficients fail to rebuild a cell.
  function automatic int check_coefficients(cell_t sample);
    pieces_t pieces = encode(sample);
    int failures = 0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        if (decode(pieces, i, j) !== sample) failures++;
      end
    end
    return failures;
  endfunction

  `include "rwpb_slice_model.svh"

endpackage
