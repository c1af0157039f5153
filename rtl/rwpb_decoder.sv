// Erasure decoder: rebuilds the two pieces left out of a read from the P and Q syndromes.
module rwpb_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,         // opens every clock gate
  input  logic         issue_valid,
  input  logic [15:0]  issue_tag,
  input  logic [5:0]   issue_mask,          // banks read
  input  logic [767:0] bank_pieces,         // bank capture registers, bank b at [128*b +: 128]
  output logic         rd_valid,
  output logic [511:0] rd_data,
  output logic [15:0]  rd_tag
);

  // Multiply by a = 0x02 modulo 0x11D
  function automatic logic [7:0] times_a(input logic [7:0] x);
    return {x[6:0], 1'b0} ^ ({8{x[7]}} & 8'h1D);
  endfunction

  // Coefficient c as c.a^j at [8*j +: 8], the form that rwpb_gf_mul takes
  function automatic logic [63:0] multiples(input logic [7:0] c);
    logic [63:0] rows;
    logic [7:0]  power;
    power = c;
    for (int j = 0; j < 8; j++) begin
      rows[8*j +: 8] = power;
      power          = times_a(power);
    end
    return rows;
  endfunction

  // ALIGN WITH THE BANK CAPTURE
  // Each stage's tag and mask have their own clock gate, opened by the read
  // that enters the stage.
  logic [1:0]       align_valid;
  logic [1:0]       align_load;             // a read enters the stage
  logic [1:0][15:0] align_tag;
  logic [1:0][5:0]  align_mask;
  logic [1:0][21:0] align_next;             // {tag, mask}

  assign align_load = {align_valid[0], issue_valid};
  assign align_next = {align_tag[0], align_mask[0], issue_tag, issue_mask};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= '0;
    end else begin
      align_valid <= align_load;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_align
    logic        stage_clk;
    logic [15:0] tag;
    logic [5:0]  mask;

    rwpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (align_load[i]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      {tag, mask} <= align_next[i];
    end

    assign align_tag[i] = tag;
    assign align_mask[i] = mask;
  end

  // ERASURE PATTERN
  logic [5:0] left_out;
  logic [3:0] pattern;

  assign left_out = ~align_mask[1];

  always_comb begin
    pattern = 4'd0;                         // P and Q left out
    case (left_out)
      6'b000101: pattern = 4'd1;
      6'b001001: pattern = 4'd2;
      6'b010001: pattern = 4'd3;
      6'b100001: pattern = 4'd4;
      6'b000110: pattern = 4'd5;
      6'b001010: pattern = 4'd6;
      6'b010010: pattern = 4'd7;
      6'b100010: pattern = 4'd8;
      6'b001100: pattern = 4'd9;
      6'b010100: pattern = 4'd10;
      6'b100100: pattern = 4'd11;
      6'b011000: pattern = 4'd12;
      6'b101000: pattern = 4'd13;
      6'b110000: pattern = 4'd14;
      default: ;
    endcase
  end

  // DECODER INPUT REGISTER
  // One clock gate for each piece and one for the tag and pattern.
  logic [767:0] present;
  logic         input_valid;
  logic         input_clk;
  logic [15:0]  input_tag;
  logic [3:0]   input_pattern;
  logic [767:0] input_pieces;               // pieces left out are zero

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= align_valid[1];
    end
  end

  rwpb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (align_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tag     <= align_tag[1];
    input_pattern <= pattern;
  end

  for (genvar b = 0; b < 6; b++) begin : g_input
    logic         piece_clk;
    logic [127:0] piece;

    assign present[128*b +: 128] = {128{align_mask[1][b]}};

    rwpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (align_valid[1]),
      .test_enable (test_enable),
      .gated_clk   (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      piece <= bank_pieces[128*b +: 128] & present[128*b +: 128];
    end

    assign input_pieces[128*b +: 128] = piece;
  end

  // SYNDROMES
  logic [127:0] q_of_data;
  logic [127:0] p_syndrome_next;
  logic [127:0] q_syndrome_next;

  assign p_syndrome_next = input_pieces[127:0] ^ input_pieces[383:256] ^ input_pieces[511:384]
                         ^ input_pieces[639:512] ^ input_pieces[767:640];

  rwpb_q_parity u_q_parity (
    .data   (input_pieces[767:256]),
    .parity (q_of_data)
  );

  assign q_syndrome_next = input_pieces[255:128] ^ q_of_data;

  // COEFFICIENTS BY PATTERN
  // Each row gives c1, c2, the data piece rebuilt first and the one rebuilt second.
  logic [63:0] c1_next;
  logic [63:0] c2_next;
  logic [3:0]  first_next;
  logic [3:0]  second_next;

  always_comb begin
    c1_next     = '0;
    c2_next     = '0;
    first_next  = '0;
    second_next = '0;
    case (input_pattern)
      4'd1:  {c1_next, c2_next, first_next, second_next} = {multiples(8'h00), multiples(8'h01), 4'b0001, 4'b0000};
      4'd2:  {c1_next, c2_next, first_next, second_next} = {multiples(8'h00), multiples(8'h8E), 4'b0010, 4'b0000};
      4'd3:  {c1_next, c2_next, first_next, second_next} = {multiples(8'h00), multiples(8'h47), 4'b0100, 4'b0000};
      4'd4:  {c1_next, c2_next, first_next, second_next} = {multiples(8'h00), multiples(8'hAD), 4'b1000, 4'b0000};
      4'd5:  {c1_next, c2_next, first_next, second_next} = {multiples(8'h01), multiples(8'h00), 4'b0001, 4'b0000};
      4'd6:  {c1_next, c2_next, first_next, second_next} = {multiples(8'h01), multiples(8'h00), 4'b0010, 4'b0000};
      4'd7:  {c1_next, c2_next, first_next, second_next} = {multiples(8'h01), multiples(8'h00), 4'b0100, 4'b0000};
      4'd8:  {c1_next, c2_next, first_next, second_next} = {multiples(8'h01), multiples(8'h00), 4'b1000, 4'b0000};
      4'd9:  {c1_next, c2_next, first_next, second_next} = {multiples(8'hF5), multiples(8'hF4), 4'b0001, 4'b0010};
      4'd10: {c1_next, c2_next, first_next, second_next} = {multiples(8'hA6), multiples(8'hA7), 4'b0001, 4'b0100};
      4'd11: {c1_next, c2_next, first_next, second_next} = {multiples(8'h9C), multiples(8'h9D), 4'b0001, 4'b1000};
      4'd12: {c1_next, c2_next, first_next, second_next} = {multiples(8'hF5), multiples(8'h7A), 4'b0010, 4'b0100};
      4'd13: {c1_next, c2_next, first_next, second_next} = {multiples(8'hA6), multiples(8'hDD), 4'b0010, 4'b1000};
      4'd14: {c1_next, c2_next, first_next, second_next} = {multiples(8'hF5), multiples(8'h3D), 4'b0100, 4'b1000};
      default: ;
    endcase
  end

  // SYNDROME REGISTER
  // One clock gate for each syndrome and data piece, one for the coefficients
  // and one for the tag and the missing pieces.
  logic         syndrome_valid;
  logic [3:0]   syndrome_clk;               // P, Q, coefficients, tag
  logic [15:0]  syndrome_tag;
  logic [127:0] p_syndrome;
  logic [127:0] q_syndrome;
  logic [511:0] syndrome_data;              // D0 to D3, missing ones zero
  logic [63:0]  c1_multiples;
  logic [63:0]  c2_multiples;
  logic [3:0]   first_missing;
  logic [3:0]   second_missing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= input_valid;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_syndrome_gate
    rwpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid),
      .test_enable (test_enable),
      .gated_clk   (syndrome_clk[g])
    );
  end

  always_ff @(posedge syndrome_clk[0]) begin
    p_syndrome <= p_syndrome_next;
  end

  always_ff @(posedge syndrome_clk[1]) begin
    q_syndrome <= q_syndrome_next;
  end

  always_ff @(posedge syndrome_clk[2]) begin
    c1_multiples <= c1_next;
    c2_multiples <= c2_next;
  end

  always_ff @(posedge syndrome_clk[3]) begin
    syndrome_tag   <= input_tag;
    first_missing  <= first_next;
    second_missing <= second_next;
  end

  for (genvar i = 0; i < 4; i++) begin : g_syndrome_data
    logic         piece_clk;
    logic [127:0] piece;

    rwpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid),
      .test_enable (test_enable),
      .gated_clk   (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      piece <= input_pieces[256 + 128*i +: 128];
    end

    assign syndrome_data[128*i +: 128] = piece;
  end

  // REBUILD
  logic [127:0] first_piece;
  logic [127:0] second_piece;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [7:0] from_p;
    logic [7:0] from_q;

    rwpb_gf_mul u_mul_p (
      .multiples (c1_multiples),
      .operand   (p_syndrome[8*lane +: 8]),
      .product   (from_p)
    );

    rwpb_gf_mul u_mul_q (
      .multiples (c2_multiples),
      .operand   (q_syndrome[8*lane +: 8]),
      .product   (from_q)
    );

    assign first_piece[8*lane +: 8] = from_p ^ from_q;
  end

  assign second_piece = p_syndrome ^ first_piece;

  // OUTPUT REGISTER
  // Loaded only behind a valid syndrome register, so rd_data and rd_tag keep
  // the last read's values until the next read.
  logic tag_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= syndrome_valid;
    end
  end

  rwpb_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (syndrome_valid),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    rd_tag <= syndrome_tag;
  end

  // Rebuilt pieces are ORed into the places that the zeroed ones hold
  for (genvar i = 0; i < 4; i++) begin : g_output
    logic         piece_clk;
    logic [127:0] piece;

    rwpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (syndrome_valid),
      .test_enable (test_enable),
      .gated_clk   (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      piece <= syndrome_data[128*i +: 128]
             | ({128{first_missing[i]}} & first_piece)
             | ({128{second_missing[i]}} & second_piece);
    end

    assign rd_data[128*i +: 128] = piece;
  end

endmodule
