// GF(2^8) multiplier whose coefficient is given as its products with a^0 to a^7.
module rwpb_gf_mul (
  input  logic [63:0] multiples,            // coefficient times a^j at [8*j +: 8]
  input  logic [7:0]  operand,
  output logic [7:0]  product
);

  // One AND row and one XOR tree for each product bit
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic [7:0] terms;

    for (genvar j = 0; j < 8; j++) begin : g_term
      assign terms[j] = operand[j] & multiples[8*j + bit_index];
    end

    assign product[bit_index] = ^terms;
  end

endmodule
