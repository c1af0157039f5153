// Q parity of four data pieces, D0 + a.D1 + a^2.D2 + a^3.D3 in every byte lane.
module rwpb_q_parity (
  input  logic [511:0] data,                // Di at [128*i +: 128]
  output logic [127:0] parity
);

  // Multiply by a = 0x02 modulo 0x11D
  function automatic logic [7:0] times_a(input logic [7:0] x);
    return {x[6:0], 1'b0} ^ ({8{x[7]}} & 8'h1D);
  endfunction

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [7:0] d0;
    logic [7:0] d1;
    logic [7:0] d2;
    logic [7:0] d3;

    assign d0 = data[8*lane +: 8];
    assign d1 = data[128 + 8*lane +: 8];
    assign d2 = data[256 + 8*lane +: 8];
    assign d3 = data[384 + 8*lane +: 8];

    assign parity[8*lane +: 8] = d0 ^ times_a(d1) ^ times_a(times_a(d2)) ^ times_a(times_a(times_a(d3)));
  end

endmodule
