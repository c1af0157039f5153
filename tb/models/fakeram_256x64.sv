// Behavioural model of the 256x64 SRAM macro, from its Liberty and LEF pin list: one
// read-write port on the rising clk edge, no write mask. A write replaces the word, rd_out
// shows the word held before the edge after every operation, and an edge with ce_in low
// leaves rd_out unknown.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
