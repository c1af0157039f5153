// Commit tracking: cell addresses in write order and the pieces each bank has written.
module rwpb_commit #(
  parameter int WQ_DEPTH = 5                // write-queue entries per bank
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,                  // the address FIFO takes a cell at the next edge
  input  logic [8:0] push_addr,
  input  logic [5:0] drain,
  output logic       commit_valid,
  output logic [8:0] commit_addr,
  output logic       credit_return
);

  localparam int COUNT_WIDTH = $clog2(WQ_DEPTH + 1);

  // ADDRESS FIFO
  logic [WQ_DEPTH-1:0]      tail;           // one-hot, slot of the next push
  logic [WQ_DEPTH-1:0]      head;           // one-hot, oldest uncommitted cell
  logic [WQ_DEPTH-1:0][8:0] entry;
  logic [8:0]               head_addr;
  logic                     commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= WQ_DEPTH'(1);
    end else if (push) begin
      tail <= {tail[WQ_DEPTH-2:0], tail[WQ_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= WQ_DEPTH'(1);
    end else if (commit) begin
      head <= {head[WQ_DEPTH-2:0], head[WQ_DEPTH-1]};
    end
  end

  for (genvar s = 0; s < WQ_DEPTH; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && tail[s]) begin
        entry[s] <= push_addr;
      end
    end
  end

  always_comb begin
    head_addr = 9'd0;
    for (int s = 0; s < WQ_DEPTH; s++) begin
      head_addr = head_addr | (entry[s] & {9{head[s]}});
    end
  end

  // WRITTEN PIECES
  // Each count holds the pieces a bank has drained for cells not yet
  // committed. It rises at the edge that loads the bank's write command.
  logic [5:0][COUNT_WIDTH-1:0] written;
  logic [5:0]                  written_any;

  for (genvar b = 0; b < 6; b++) begin : g_count
    assign written_any[b] = written[b] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[b] <= '0;
      end else begin
        written[b] <= written[b] + COUNT_WIDTH'(drain[b]) - COUNT_WIDTH'(commit);
      end
    end
  end

  assign commit = &written_any;

  // COMMIT PORT
  // commit_addr holds the last committed address between commits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_addr <= 9'd0;
    end else begin
      commit_valid <= commit;
      if (commit) begin
        commit_addr <= head_addr;
      end
    end
  end

  assign credit_return = commit_valid;

  // ASSERTIONS
  for (genvar b = 0; b < 6; b++) begin : g_check
    written_bound: assert property (@(posedge clk) disable iff (!rst_n) written[b] <= COUNT_WIDTH'(WQ_DEPTH));
  end

endmodule
