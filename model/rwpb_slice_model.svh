class rwpb_slice_model;

  typedef struct {
    bit          valid;
    int          addr;
    logic [15:0] tag;
    longint      accept_cycle;
    cell_t       data;
    bit          known;
  } request_t;

  typedef struct {
    longint      due;
    int          addr;
    logic [15:0] tag;
    longint      accept_cycle;
    longint      issue_cycle;
    int          first;
    int          second;
    cell_t       data;
    bit          known;
  } issued_t;

  typedef struct {
    int    addr;
    cell_t data;
  } stored_t;

  // WRITE PIPELINE
  bit    link_valid;
  int    link_addr;
  cell_t link_data;
  bit    piece_valid;
  int    piece_addr;
  cell_t piece_data;

  // BANK STATE
  int occupancy [BANKS];
  int timer [BANKS];
  bit expired [BANKS];
  bit full [BANKS];
  int pointer;                              // pair pointer, an erasure pattern
  int threshold;
  int threshold_other;                      // second candidate while a CONTROL write crosses, else -1
  bit lost;                                 // a decision hung on the unknown threshold
  bit held_back [BANKS];                    // drains that a testbench forces off

  // COMMIT
  stored_t commit_queue [$];
  int      drained [BANKS];
  int      credit;

  // READS
  request_t request;
  request_t held [$];
  issued_t  in_flight [$];

  // CELLS
  cell_t memory [CELLS];
  bit    known [CELLS];

  // PORT OUTPUTS AFTER THE EDGE
  bit      wr_ready;
  bit      req_ready;
  bit      commit_valid;
  int      commit_addr;
  bit      rd_valid;
  issued_t rd;

  // EVENTS OF THE LAST EDGE
  bit issued;
  bit waited;
  int left_first;
  int left_second;
  int drains;

  // REGISTERS
  logic [15:0] writes;
  logic [15:0] reads;
  logic [15:0] waits;
  logic [15:0] expiries;
  bit          sticky [2];                  // EXPIRED_SEEN, FULL_SEEN
  bit          sticky_unknown [2];
  bit          sticky_set_in_window [2];
  realtime     sticky_clear_until [2];

  // TOTALS
  longint cycle;
  int     pattern_count [PATTERNS];
  int     max_occupancy;
  int     max_expired_banks;
  longint wait_cycles;

  function new();
    for (int a = 0; a < CELLS; a++) known[a] = 0;
    for (int p = 0; p < PATTERNS; p++) pattern_count[p] = 0;
    for (int b = 0; b < BANKS; b++) held_back[b] = 0;
    threshold = THRESHOLD_RESET;
    threshold_other = -1;
    lost = 0;
    cycle = 0;
    max_occupancy = 0;
    max_expired_banks = 0;
    wait_cycles = 0;
    for (int s = 0; s < 2; s++) begin
      sticky_unknown[s] = 0;
      sticky_set_in_window[s] = 0;
      sticky_clear_until[s] = 0;
    end
    reset_state();
    wr_ready = 0;
    req_ready = 0;
  endfunction

  // MAIN RESET
  // Cells with an accepted, uncommitted write become unknown; the rest are kept.
  function void reset_state();
    if (link_valid) known[link_addr] = 0;
    if (piece_valid) known[piece_addr] = 0;
    foreach (commit_queue[i]) known[commit_queue[i].addr] = 0;
    link_valid = 0;
    piece_valid = 0;
    commit_queue.delete();
    for (int b = 0; b < BANKS; b++) begin
      occupancy[b] = 0;
      timer[b] = 0;
      expired[b] = 0;
      full[b] = 0;
      drained[b] = 0;
    end
    pointer = 0;
    credit = WQ_DEPTH;
    request.valid = 0;
    held.delete();
    in_flight.delete();
    wr_ready = 0;
    req_ready = 0;
    commit_valid = 0;
    rd_valid = 0;
    issued = 0;
    waited = 0;
    drains = 0;
    writes = 0;
    reads = 0;
    waits = 0;
    expiries = 0;
    for (int s = 0; s < 2; s++) begin
      sticky[s] = 0;
      sticky_set_in_window[s] = 0;
    end
    threshold = THRESHOLD_RESET;
  endfunction

  // REGISTER CROSSINGS
  // A CONTROL write is a second candidate for THRESHOLD until the bench reads it back.
  function void control_written(int value);
    threshold_other = value;
  endfunction

  function void control_settled(int value);
    threshold = value;
    threshold_other = -1;
  endfunction

  function void status_cleared(logic [31:0] mask, realtime deadline);
    for (int s = 0; s < 2; s++) begin
      if (mask[s]) begin
        sticky_unknown[s] = 1;
        if (deadline > sticky_clear_until[s]) sticky_clear_until[s] = deadline;
      end
    end
  endfunction

  function void update_sticky(int s, bit set, realtime now);
    if (sticky_unknown[s] && now < sticky_clear_until[s]) begin
      if (set) sticky_set_in_window[s] = 1;
    end else if (sticky_unknown[s]) begin
      if (set) begin
        sticky[s] = 1;
        sticky_unknown[s] = 0;
      end else if (!sticky_set_in_window[s]) begin
        sticky[s] = 0;
        sticky_unknown[s] = 0;
      end
    end else if (set) begin
      sticky[s] = 1;
    end
  endfunction

  function bit expires(int occupied, int age, int limit);
    return occupied != 0 && age >= limit;
  endfunction

  // ONE EDGE OF CLK
  function void step(bit in_reset, bit write_accept, int write_addr, cell_t write_data,
                     bit read_accept, int read_addr, logic [15:0] read_tag, realtime now);
    request_t head;
    bit       from_buffer;
    int       readable;
    bit       read_bank [BANKS];
    bit       drain [BANKS];
    bit       commit_now;
    int       occupancy_next [BANKS];
    int       timer_next [BANKS];
    bit       expired_next [BANKS];
    bit       any_rose;
    bit       any_expired;
    bit       any_full;
    int       expired_banks;

    cycle++;
    if (in_reset) begin
      reset_state();
      for (int s = 0; s < 2; s++) update_sticky(s, 0, now);
      return;
    end

    // BANK CHOICE
    head.valid = 0;
    from_buffer = 0;
    if (held.size() > 0) begin
      head = held[0];
      from_buffer = 1;
    end else if (request.valid) begin
      head = request;
    end
    readable = 0;
    for (int b = 0; b < BANKS; b++) readable += !expired[b];
    issued = head.valid && readable >= 4;
    waited = head.valid && !issued;
    left_first = -1;
    left_second = -1;
    if (issued) begin
      int key [BANKS];
      int top = -1;
      int next = -1;
      int rotation [BANKS];
      int pair_low;
      int pair_high;
      int rank = 3;
      pair_of(pointer, pair_low, pair_high);
      for (int b = 0; b < BANKS; b++) begin
        if (b == pair_low) rotation[b] = 5;
        else if (b == pair_high) rotation[b] = 4;
        else rotation[b] = rank--;
        key[b] = (int'(expired[b]) << 6) | (occupancy[b] << 3) | rotation[b];
      end
      for (int b = 0; b < BANKS; b++) begin
        if (top < 0 || key[b] > key[top]) begin
          next = top;
          top = b;
        end else if (next < 0 || key[b] > key[next]) begin
          next = b;
        end
      end
      left_first = (top < next) ? top : next;
      left_second = (top < next) ? next : top;
    end
    drains = 0;
    for (int b = 0; b < BANKS; b++) begin
      read_bank[b] = issued && b != left_first && b != left_second;
      drain[b] = !read_bank[b] && occupancy[b] > 0 && !held_back[b];
      drains += drain[b];
    end

    // COMMIT
    commit_now = 1;
    for (int b = 0; b < BANKS; b++) if (drained[b] == 0) commit_now = 0;
    credit = credit - int'(write_accept) + int'(commit_valid);
    wr_ready = credit != 0;
    commit_valid = commit_now;
    if (commit_now) begin
      stored_t entry = commit_queue.pop_front();
      memory[entry.addr] = entry.data;
      known[entry.addr] = 1;
      commit_addr = entry.addr;
      for (int b = 0; b < BANKS; b++) drained[b]--;
    end
    for (int b = 0; b < BANKS; b++) drained[b] += int'(drain[b]);

    // QUEUES, TIMERS AND FLAGS
    any_rose = 0;
    any_expired = 0;
    any_full = 0;
    expired_banks = 0;
    for (int b = 0; b < BANKS; b++) begin
      occupancy_next[b] = occupancy[b] - int'(drain[b]) + int'(piece_valid);
      if (occupancy[b] == 0 || drain[b]) timer_next[b] = 0;
      else timer_next[b] = (timer[b] + 1) % 256;
      expired_next[b] = expires(occupancy_next[b], timer_next[b], threshold);
      if (threshold_other >= 0 &&
          expires(occupancy_next[b], timer_next[b], threshold_other) != expired_next[b]) lost = 1;
      any_rose |= expired_next[b] && !expired[b];
    end
    for (int b = 0; b < BANKS; b++) begin
      occupancy[b] = occupancy_next[b];
      timer[b] = timer_next[b];
      expired[b] = expired_next[b];
      full[b] = occupancy[b] == WQ_DEPTH;
      any_expired |= expired[b];
      any_full |= full[b];
      expired_banks += expired[b];
      if (occupancy[b] > max_occupancy) max_occupancy = occupancy[b];
    end
    if (expired_banks > max_expired_banks) max_expired_banks = expired_banks;
    if (piece_valid) commit_queue.push_back('{piece_addr, piece_data});
    piece_valid = link_valid;
    piece_addr = link_addr;
    piece_data = link_data;
    link_valid = write_accept;
    link_addr = write_addr;
    link_data = write_data;

    // READS
    if (issued) begin
      issued_t entry;
      pieces_t pieces = encode(head.data);
      entry.due = cycle + ISSUE_TO_DATA;
      entry.addr = head.addr;
      entry.tag = head.tag;
      entry.accept_cycle = head.accept_cycle;
      entry.issue_cycle = cycle;
      entry.first = left_first;
      entry.second = left_second;
      entry.data = decode(pieces, left_first, left_second);
      entry.known = head.known;
      in_flight.push_back(entry);
      pattern_count[pattern_of(left_first, left_second)]++;
      pointer = (pointer + 1) % PATTERNS;
      if (from_buffer) void'(held.pop_front());
    end
    if (request.valid && !(issued && !from_buffer)) held.push_back(request);
    request.valid = read_accept;
    if (read_accept) begin
      request.addr = read_addr;
      request.tag = read_tag;
      request.accept_cycle = cycle;
      request.data = memory[read_addr];
      request.known = known[read_addr];
    end
    req_ready = (held.size() + int'(request.valid)) <= 1;
    rd_valid = in_flight.size() > 0 && in_flight[0].due == cycle;
    if (rd_valid) rd = in_flight.pop_front();

    // COUNTERS AND STATUS
    writes += 16'(write_accept);
    reads += 16'(read_accept);
    waits += 16'(waited);
    expiries += 16'(any_rose);
    wait_cycles += longint'(waited);
    update_sticky(0, any_expired, now);
    update_sticky(1, any_full, now);
  endfunction

  // REGISTER VALUES NOW, WITH THE BITS THAT CANNOT BE PREDICTED
  function void registers(output logic [31:0] value [4], output logic [31:0] unknown [4]);
    logic [5:0] full_bits;
    logic [5:0] expired_bits;
    for (int b = 0; b < BANKS; b++) begin
      full_bits[b] = full[b];
      expired_bits[b] = expired[b];
    end
    value[REG_CONTROL] = 32'(threshold);
    unknown[REG_CONTROL] = (threshold_other >= 0 && threshold_other != threshold) ? 32'hFF : 32'h0;
    value[REG_STATUS] = {10'b0, expired_bits, 2'b0, full_bits, 5'b0, 1'b0, sticky[1], sticky[0]};
    unknown[REG_STATUS] = {30'b0, sticky_unknown[1], sticky_unknown[0]};
    value[REG_COUNT_IO] = {reads, writes};
    unknown[REG_COUNT_IO] = 0;
    value[REG_COUNT_WAIT] = {expiries, waits};
    unknown[REG_COUNT_WAIT] = 0;
  endfunction

  function bit idle();
    bit empty = !link_valid && !piece_valid && commit_queue.size() == 0 && !request.valid &&
                held.size() == 0 && in_flight.size() == 0 && !commit_valid && !rd_valid;
    for (int b = 0; b < BANKS; b++) empty &= occupancy[b] == 0 && !expired[b];
    return empty;
  endfunction

endclass
