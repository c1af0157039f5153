// Write link port register and the credit count behind wr_ready.
module rwpb_write_in #(
  parameter int WQ_DEPTH = 5                // write-queue entries per bank
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [8:0]   wr_addr,
  input  logic [511:0] wr_data,
  input  logic         credit_return,       // one cell committed
  output logic         in_valid,
  output logic [8:0]   in_addr,
  output logic [511:0] in_data
);

  localparam int CREDIT_WIDTH = $clog2(WQ_DEPTH + 1);

  logic                    accept;
  logic [CREDIT_WIDTH-1:0] credit;
  logic [CREDIT_WIDTH-1:0] credit_next;

  assign accept = wr_valid & wr_ready;

  // PORT REGISTER
  // Address and data load in every cycle, straight from the pins, and in_valid
  // qualifies them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_addr <= wr_addr;
    in_data <= wr_data;
  end

  // CREDITS
  assign credit_next = credit - CREDIT_WIDTH'(accept) + CREDIT_WIDTH'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_WIDTH'(WQ_DEPTH);
    end else begin
      credit <= credit_next;
    end
  end

  // Cleared at once by reset, so that no cell is taken at the edge after
  // reset asserts.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= credit_next != '0;
    end
  end
  // verilator lint_on SYNCASYNCNET

  // ASSERTIONS
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) credit <= CREDIT_WIDTH'(WQ_DEPTH));

endmodule
