// One bank: write queue, SRAM command registers, two macros and the read capture register.
module rwpb_bank #(
  parameter int WQ_DEPTH = 5                // write-queue entries
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,         // opens every clock gate
  input  logic         push,
  input  logic [8:0]   push_addr,
  input  logic [127:0] push_data,
  input  logic         read,
  input  logic [8:0]   read_addr,
  input  logic         drain,
  input  logic         queued,              // one or more entries queued, from the tracker
  output logic [127:0] piece
);

  // WRITE QUEUE
  logic [WQ_DEPTH-1:0]        tail;         // one-hot, slot of the next push
  logic [WQ_DEPTH-1:0]        head;         // one-hot, slot of the oldest entry
  logic [WQ_DEPTH-1:0][8:0]   entry_addr;
  logic [WQ_DEPTH-1:0][127:0] entry_data;
  logic [8:0]                 head_addr;
  logic [127:0]               head_data;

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
    end else if (drain) begin
      head <= {head[WQ_DEPTH-2:0], head[WQ_DEPTH-1]};
    end
  end

  // Each slot has a clock gate of its own, opened by a push into it
  for (genvar s = 0; s < WQ_DEPTH; s++) begin : g_slot
    logic         slot_clk;
    logic [8:0]   addr;
    logic [127:0] data;

    rwpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & tail[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr <= push_addr;
      data <= push_data;
    end

    assign entry_addr[s] = addr;
    assign entry_data[s] = data;
  end

  always_comb begin
    head_addr = 9'd0;
    head_data = 128'd0;
    for (int s = 0; s < WQ_DEPTH; s++) begin
      head_addr = head_addr | (entry_addr[s] & {9{head[s]}});
      head_data = head_data | (entry_data[s] & {128{head[s]}});
    end
  end

  // SRAM COMMAND
  // A read takes the request's address, a drain the head entry's. The address
  // loads in every cycle, since the enables qualify it.
  logic [8:0]   command_addr;
  logic [1:0]   sram_ce;                    // one per macro
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;

  assign command_addr = read ? read_addr : head_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 2'b00;
      sram_we <= 1'b0;
    end else begin
      sram_ce[0] <= (read | drain) & !command_addr[8];
      sram_ce[1] <= (read | drain) & command_addr[8];
      sram_we <= drain;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= command_addr[7:0];
  end

  // SRAM WRITE DATA
  // The head entry loads at every edge at which the queue is not empty, so
  // every drain finds it loaded. The gate's enable is the tracker's occupancy
  // flop rather than the drain, to keep it off the bank-choice paths.
  logic wdata_clk;

  rwpb_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (queued),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= head_data;
  end

  // MACROS
  logic [127:0] lower_rdata;
  logic [127:0] upper_rdata;

  rwpb_sram u_sram0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (sram_ce[0]),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .rdata       (lower_rdata)
  );

  rwpb_sram u_sram1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (sram_ce[1]),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .rdata       (upper_rdata)
  );

  // READ CAPTURE
  // The capture register loads in the cycle after a read, when the macro's
  // output holds the piece, and keeps it until the next read.
  logic capture_upper;                      // the macro of the last operation
  logic read_done;                          // the last operation was a read
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_upper <= 1'b0;
      read_done <= 1'b0;
    end else begin
      capture_upper <= sram_ce[1];
      read_done <= |sram_ce & !sram_we;
    end
  end

  rwpb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    piece <= capture_upper ? upper_rdata : lower_rdata;
  end

endmodule
