// Bank-busy tracker, which holds the reads and picks in each cycle the banks that read and those that drain.
module rwpb_tracker #(
  parameter int WQ_DEPTH = 5                // write-queue entries per bank
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [8:0]  req_addr,
  input  logic [15:0] req_tag,
  input  logic        push,                 // every queue takes a piece at the next edge
  input  logic [7:0]  threshold,
  output logic [5:0]  bank_read,
  output logic [5:0]  bank_drain,
  output logic [8:0]  read_addr,
  output logic        issue_valid,
  output logic [15:0] issue_tag,
  output logic [5:0]  issue_mask,           // the four banks read
  output logic        read_accepted,
  output logic        read_wait,
  output logic [5:0]  expired_flags,
  output logic [5:0]  full_flags,
  output logic [5:0]  bank_queued,          // one or more entries in each queue
  output logic        expired_rise          // a flag rose at the last edge
);

  // REQUEST PORT REGISTER
  logic        port_valid;
  logic [24:0] port_request;                // {tag, address}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid & req_ready;
    end
  end

  // Loaded in every cycle, qualified by port_valid.
  always_ff @(posedge clk) begin
    port_request <= {req_tag, req_addr};
  end

  assign read_accepted = port_valid;

  // REQUEST BUFFER
  logic [1:0]       buffer_count;           // 0 to 2
  logic [1:0][24:0] buffer;                 // entry 0 is the oldest
  logic [1:0]       held;
  logic [1:0]       buffer_count_next;
  logic [1:0]       held_next;
  logic             head_valid;
  logic [24:0]      head_request;
  logic [24:0]      first_next;
  logic             issue;

  assign held = buffer_count + {1'b0, port_valid};
  assign head_valid = held != 2'd0;
  assign head_request = (buffer_count == 2'd0) ? port_request : buffer[0];

  // Every held request that does not issue ends up in the buffer.
  assign buffer_count_next = held - {1'b0, issue};
  assign held_next = buffer_count_next + {1'b0, req_valid & req_ready};

  always_comb begin
    case (buffer_count)
      2'd0:    first_next = port_request;
      2'd1:    first_next = issue ? port_request : buffer[0];
      default: first_next = issue ? buffer[1] : buffer[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    buffer[0] <= first_next;
    buffer[1] <= (buffer_count == 2'd2) ? buffer[1] : port_request;
  end

  // Cleared at once by reset, so that no read is taken at the edge after
  // reset asserts.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= held_next <= 2'd1;
    end
  end
  // verilator lint_on SYNCASYNCNET

  // BANK STATE
  // Occupancy is kept as a thermometer code: bit k is set while more than k
  // entries are queued, so the top bit is the full flag and comparisons take
  // two gate levels.
  logic [5:0][WQ_DEPTH-2:0] level;          // thermometer below the full flag
  logic [5:0]               full_q;         // kept: read by the status now and by change 1 in readable
  logic [5:0][WQ_DEPTH-1:0] occupancy;
  logic [5:0]               occupied;
  logic [5:0][7:0]          timer;          // age of the head entry
  logic [5:0]               expired_q;
  logic [3:0]               pair;           // pair pointer: the erasure pattern preferred at a tie
  logic [5:0]               pair_lower;     // one-hot lower bank of that pattern
  logic [5:0]               pair_higher;    // one-hot higher bank of that pattern

  for (genvar b = 0; b < 6; b++) begin : g_occupancy
    assign occupancy[b] = {full_q[b], level[b]};
    assign occupied[b] = level[b][0] | full_q[b];
  end

  // READABLE BANKS
  // Change 1 adds full_q here, and nothing else in the choice needs to change:
  // unreadable banks always rank first, so they are left out of every read.
  logic [5:0] readable;
  logic [5:0] unreadable;
  logic       low_one;
  logic       low_two;
  logic       low_three;
  logic       high_one;
  logic       high_two;
  logic       high_three;
  logic       enough_readable;

  assign readable = ~expired_q;
  assign unreadable = ~readable;

  // At most two unreadable, from the counts of banks 0 to 2 and 3 to 5
  assign low_one = |unreadable[2:0];
  assign low_two = (unreadable[0] & unreadable[1]) | (unreadable[0] & unreadable[2]) | (unreadable[1] & unreadable[2]);
  assign low_three = &unreadable[2:0];
  assign high_one = |unreadable[5:3];
  assign high_two = (unreadable[3] & unreadable[4]) | (unreadable[3] & unreadable[5]) | (unreadable[4] & unreadable[5]);
  assign high_three = &unreadable[5:3];
  assign enough_readable = !(low_three | high_three | (low_two & high_one) | (low_one & high_two));

  assign issue = head_valid & enough_readable;
  assign read_wait = head_valid & !enough_readable;

  // URGENCY RANKING
  // The key is {expired, occupancy, rotation}. Rotation differs between any
  // two banks, so a single bit per pair orders it, and keys never tie. The
  // pair pointer's lower bank ranks first, its higher bank second, and the
  // other four follow, lowest bank first.
  logic [5:0][5:0] more;                    // [i][j]: bank i holds more entries than bank j
  logic [5:0][5:0] outranks;                // [i][j]: bank i is more urgent than bank j
  logic [5:0][5:0] beaten_by;               // [i][j]: bank j is more urgent than bank i
  logic [5:0]      left_out;

  for (genvar i = 0; i < 6; i++) begin : g_row
    for (genvar j = 0; j < 6; j++) begin : g_column
      assign more[i][j] = |(occupancy[i] & ~occupancy[j]);
      assign beaten_by[i][j] = outranks[j][i];

      if (i < j) begin : g_compare
        logic first;
        logic later_key;
        assign first = !pair_lower[j] & !(pair_higher[j] & !pair_lower[i]);
        assign later_key = more[i][j] | (!more[j][i] & first);
        assign outranks[i][j] = (expired_q[i] & !expired_q[j]) | ((expired_q[i] | !expired_q[j]) & later_key);
      end else if (i > j) begin : g_mirror
        assign outranks[i][j] = !outranks[j][i];
      end else begin : g_self
        assign outranks[i][j] = 1'b0;
      end
    end
  end

  // The two banks that no two others beat are the two most urgent.
  function automatic logic at_most_one(input logic [5:0] bits);
    at_most_one = 1'b1;
    for (int j = 0; j < 6; j++) begin
      for (int k = j + 1; k < 6; k++) begin
        at_most_one = at_most_one & !(bits[j] & bits[k]);
      end
    end
  endfunction

  for (genvar i = 0; i < 6; i++) begin : g_rank
    assign left_out[i] = at_most_one(beaten_by[i]);
  end

  // COMMANDS
  assign bank_read = issue ? ~left_out : 6'd0;
  assign bank_drain = occupied & ~bank_read;
  assign read_addr = head_request[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_mask <= 6'd0;
    end else begin
      issue_valid <= issue;
      issue_mask <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= head_request[24:9];
  end

  // PAIR POINTER
  // It steps through the fifteen erasure patterns in table order, one per
  // issue, so that every pattern is left out in turn when the keys tie.
  logic [3:0] pair_following;
  logic [5:0] lower_following;
  logic [5:0] higher_following;

  assign pair_following = (pair == 4'd14) ? 4'd0 : pair + 4'd1;

  always_comb begin
    case (pair_following)
      4'd0:    {lower_following, higher_following} = {6'b000001, 6'b000010};
      4'd1:    {lower_following, higher_following} = {6'b000001, 6'b000100};
      4'd2:    {lower_following, higher_following} = {6'b000001, 6'b001000};
      4'd3:    {lower_following, higher_following} = {6'b000001, 6'b010000};
      4'd4:    {lower_following, higher_following} = {6'b000001, 6'b100000};
      4'd5:    {lower_following, higher_following} = {6'b000010, 6'b000100};
      4'd6:    {lower_following, higher_following} = {6'b000010, 6'b001000};
      4'd7:    {lower_following, higher_following} = {6'b000010, 6'b010000};
      4'd8:    {lower_following, higher_following} = {6'b000010, 6'b100000};
      4'd9:    {lower_following, higher_following} = {6'b000100, 6'b001000};
      4'd10:   {lower_following, higher_following} = {6'b000100, 6'b010000};
      4'd11:   {lower_following, higher_following} = {6'b000100, 6'b100000};
      4'd12:   {lower_following, higher_following} = {6'b001000, 6'b010000};
      4'd13:   {lower_following, higher_following} = {6'b001000, 6'b100000};
      default: {lower_following, higher_following} = {6'b010000, 6'b100000};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= 4'd0;
      pair_lower <= 6'b000001;
      pair_higher <= 6'b000010;
    end else if (issue) begin
      pair <= pair_following;
      pair_lower <= lower_following;
      pair_higher <= higher_following;
    end
  end

  // OCCUPANCY, AGE AND FLAGS
  // Each bank's next state is prepared for both outcomes of its drain from
  // registers alone, so the drain only selects at the end of the loop. The
  // timer is not saturated: an expired bank always drains in the next cycle,
  // so no timer counts past THRESHOLD.
  logic [5:0][WQ_DEPTH-1:0] occupancy_kept;
  logic [5:0][WQ_DEPTH-1:0] occupancy_popped;
  logic [5:0][WQ_DEPTH-1:0] occupancy_next;
  logic [5:0][7:0]          timer_step;
  logic [5:0][7:0]          timer_kept;
  logic [5:0][7:0]          timer_next;
  logic [5:0]               expired_kept;
  logic [5:0]               expired_popped;
  logic [5:0]               expired_next;
  logic                     threshold_zero;

  assign threshold_zero = threshold == 8'd0;

  for (genvar b = 0; b < 6; b++) begin : g_bank_state
    assign occupancy_kept[b] = push ? {occupancy[b][WQ_DEPTH-2:0], 1'b1} : occupancy[b];
    assign occupancy_popped[b] = push ? occupancy[b] : {1'b0, occupancy[b][WQ_DEPTH-1:1]};
    assign occupancy_next[b] = bank_drain[b] ? occupancy_popped[b] : occupancy_kept[b];

    assign timer_step[b] = timer[b] + 8'd1;
    assign timer_kept[b] = occupied[b] ? timer_step[b] : 8'd0;
    assign timer_next[b] = bank_drain[b] ? 8'd0 : timer_kept[b];

    assign expired_kept[b] = occupied[b] ? (timer_step[b] >= threshold) : (push & threshold_zero);
    assign expired_popped[b] = occupancy_popped[b][0] & threshold_zero;
    assign expired_next[b] = bank_drain[b] ? expired_popped[b] : expired_kept[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      full_q <= 6'd0;
      timer <= '0;
      expired_q <= 6'd0;
      expired_rise <= 1'b0;
    end else begin
      for (int b = 0; b < 6; b++) begin
        level[b] <= occupancy_next[b][WQ_DEPTH-2:0];
        full_q[b] <= occupancy_next[b][WQ_DEPTH-1];
      end
      timer <= timer_next;
      expired_q <= expired_next;
      expired_rise <= |(expired_next & ~expired_q);
    end
  end

  assign expired_flags = expired_q;
  assign full_flags = full_q;

  // The banks' write data gates take the lowest occupancy flop alone, so that
  // no gate enable depends on a flag or on the bank choice.
  for (genvar b = 0; b < 6; b++) begin : g_queued
    assign bank_queued[b] = level[b][0];
  end

  // ASSERTIONS
  for (genvar b = 0; b < 6; b++) begin : g_check
    occupancy_code: assert property (@(posedge clk) disable iff (!rst_n) (occupancy[b] & (occupancy[b] + WQ_DEPTH'(1))) == '0);
    push_not_full: assert property (@(posedge clk) disable iff (!rst_n) !(push && full_q[b]));
    drain_not_empty: assert property (@(posedge clk) disable iff (!rst_n) !(bank_drain[b] && !occupied[b]));
  end

  held_bound: assert property (@(posedge clk) disable iff (!rst_n) held <= 2'd2);
  four_read: assert property (@(posedge clk) disable iff (!rst_n) $countones(bank_read) == (issue ? 4 : 0));
  read_or_drain: assert property (@(posedge clk) disable iff (!rst_n) (bank_read & bank_drain) == 6'd0);
  read_readable: assert property (@(posedge clk) disable iff (!rst_n) (bank_read & ~readable) == 6'd0);
  pair_range: assert property (@(posedge clk) disable iff (!rst_n) pair <= 4'd14);
  pair_distinct: assert property (@(posedge clk) disable iff (!rst_n) $countones(pair_lower) == 1 && $countones(pair_higher) == 1 && pair_lower < pair_higher);

endmodule
