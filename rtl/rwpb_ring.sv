// Register ring slave: forwards frames and answers those addressed to this slice.
module rwpb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [39:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [39:0] ring_out_data,
  output logic        ring_ready,
  output logic        control_strobe,       // a CONTROL write response is in the output register
  output logic        status_strobe,        // a STATUS write response is in the output register
  output logic [31:0] wdata,
  input  logic [31:0] reg_control,
  input  logic [31:0] reg_status,
  input  logic [31:0] reg_count_io,
  input  logic [31:0] reg_count_wait
);

  // READY
  // Cleared asynchronously so that no frame is taken at the edge after the reset asserts.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_ready <= 1'b0;
    end else begin
      ring_ready <= 1'b1;
    end
  end
  // verilator lint_on SYNCASYNCNET

  // INPUT FRAME
  logic        frame_valid;
  logic [39:0] frame;

  // frame_valid has no reset of its own because ring_ready is low for the whole reset
  always_ff @(posedge ring_clk) begin
    frame_valid <= ring_in_valid & ring_ready;
    frame       <= ring_in_data;
  end

  // DECODE
  logic [1:0]  command;                     // 0 read, 1 write, 2 read response, 3 write response
  logic [3:0]  hop;
  logic [1:0]  index;
  logic        request;
  logic        here;

  assign {command, hop, index} = frame[39:32];
  assign request = !command[1];
  assign here    = request && hop == 4'd0;

  // REGISTER ACCESS
  logic [3:0][31:0] registers;
  logic [31:0]      read_value;
  logic             wr_control;
  logic             wr_status;

  assign wr_control = frame_valid && here && command[0] && index == 2'd0;
  assign wr_status  = frame_valid && here && command[0] && index == 2'd1;

  assign registers  = {reg_count_wait, reg_count_io, reg_status, reg_control};
  assign read_value = registers[index];

  // OUTPUT FRAME
  logic [39:0] next_frame;

  always_comb begin
    next_frame = frame;
    if (here) begin
      next_frame[39] = 1'b1;                // request becomes its response
      if (!command[0]) begin
        next_frame[31:0] = read_value;
      end
    end else if (request) begin
      next_frame[37:34] = hop - 4'd1;
    end
  end

  // The output register's valid is one flop for each kind of frame. The write strobes are two of
  // them, so a reset at the edge that loads a write response either drops the response and its
  // strobe or keeps both.
  logic other_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_strobe <= 1'b0;
      status_strobe  <= 1'b0;
      other_valid    <= 1'b0;
    end else begin
      control_strobe <= wr_control;
      status_strobe  <= wr_status;
      other_valid    <= frame_valid && !wr_control && !wr_status;
    end
  end

  assign ring_out_valid = control_strobe | status_strobe | other_valid;

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_frame;
  end

  assign wdata = ring_out_data[31:0];

endmodule
