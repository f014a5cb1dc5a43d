// ----------------------------------------------------------------------------
// vpu_load_path_tb.sv  Unit testbench of the load path
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Inputs are driven with nonblocking assignments after each edge.
/* verilator lint_off INITIALDLY */

module vpu_load_path_tb;

  import vpu_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               clk;
  logic               rst_n;
  logic               flush;
  logic               lr_link_up;
  logic               lr_link_up_q;
  logic               link_stays;
  logic               lr_valid;
  logic [TAG_W-1:0]   lr_tag;
  logic [LINE_W-1:0]  lr_data;
  logic               lr_credit;
  logic               ld_start;
  logic [TAG_W-1:0]   ld_tag;
  logic [2:0]         ld_offset;
  logic [COUNT_W-1:0] ld_count;
  logic [REG_W-1:0]   ld_dest;
  logic [LINES-1:0]   row_valid;
  logic [LINE_W-1:0]  ld_slots;
  logic               cmd_ld_en;
  logic [REG_W-1:0]   cmd_ld_dest;
  logic [1:0]         cmd_ld_word;
  logic               ev_line_received;
  logic               lr_error;

  vpu_load_path u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .link_stays       (link_stays),
    .scan_en          (1'b0),
    .lr_valid         (lr_valid),
    .lr_tag           (lr_tag),
    .lr_data          (lr_data),
    .lr_credit        (lr_credit),
    .ld_start         (ld_start),
    .ld_tag           (ld_tag),
    .ld_offset        (ld_offset),
    .ld_count         (ld_count),
    .ld_dest          (ld_dest),
    .row_valid        (row_valid),
    .ld_slots         (ld_slots),
    .cmd_ld_en        (cmd_ld_en),
    .cmd_ld_dest      (cmd_ld_dest),
    .cmd_ld_word      (cmd_ld_word),
    .ev_line_received (ev_line_received),
    .lr_error         (lr_error)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // ==========================================================================
  // Link register and flush as the quad makes them
  // ==========================================================================

  always_ff @(posedge clk) begin
    lr_link_up_q <= lr_link_up;
    if (!rst_n) begin
      flush <= 1'b1;
    end else begin
      flush <= !lr_link_up_q;
    end
  end

  assign link_stays = lr_link_up && lr_link_up_q;

  // ==========================================================================
  // Check counts
  // ==========================================================================

  int passed;
  int failed;
  int now;

  // Outputs are unknown until the first edge in reset.
  bit checking;

  function automatic void check(input bit ok, input string what);
    if (!checking) begin
      return;
    end
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $error("step %0d: %s", now, what);
      end
    end
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // Step s checks the outputs just before rising edge s and then drives the
  // inputs that the device samples at edge s + 1, so an output registered at
  // edge e is seen at step e + 1. Every time below is such a step.
  typedef struct {
    int               time_seen;
    int               row;
  } row_event_t;

  typedef struct {
    int                time_seen;
    logic [1:0]        word;
    logic [REG_W-1:0]  dest;
    logic [LINE_W-1:0] data;
  } word_event_t;

  logic [LINE_W-1:0] line_ref [LINES];
  logic [LINES-1:0]  valid_ref;
  row_event_t        sets [$];
  row_event_t        clears [$];
  int                receives [$];
  word_event_t       words [$];
  int                error_seen;
  bit                error_ref;

  // cache side
  int  cache_credits;
  int  credits_seen;
  int  ignore_credits_until;
  int  fill_row;
  bit  auto_fill;

  // start-up window of 128 back-to-back credits
  int  startup_from;
  int  startup_until;
  int  quiet_from;
  int  quiet_until;
  int  error_clear;

  // loads
  typedef struct {
    logic [2:0]         offset;
    logic [COUNT_W-1:0] count;
    logic [REG_W-1:0]   dest;
  } load_t;

  load_t load_list [$];
  int    load_row;
  int    last_issue;
  int    last_lines;
  bit    auto_load;
  int    loads_done;
  int    tight_starts;
  int    read_check_time;
  int    read_check_row;
  bit    read_check_enable;

  function automatic logic [LINE_W-1:0] random_line();
    logic [LINE_W-1:0] line;
    for (int element = 0; element < 8; element++) begin
      line[ELEM_W * element +: ELEM_W] = $urandom;
    end
    return line;
  endfunction

  function automatic int lines_needed(input logic [2:0] offset, input logic [COUNT_W-1:0] count);
    int span;
    int used;
    used = (count > 32) ? 32 : int'(count);
    span = int'(offset) + used;
    return (used == 0) ? 0 : (span + 7) / 8;
  endfunction

  function automatic logic [LINE_W-1:0] expect_word(input int tag, input logic [2:0] offset,
                                                    input logic [COUNT_W-1:0] count, input int word);
    logic [LINE_W-1:0] result;
    int used;
    used = (count > 32) ? 32 : int'(count);
    result = '0;
    for (int element = 0; element < 8; element++) begin
      int index;
      int stream;
      index  = 8 * word + element;
      stream = int'(offset) + index;
      if (index < used) begin
        result[ELEM_W * element +: ELEM_W] = line_ref[(tag + stream / 8) % LINES][ELEM_W * (stream % 8) +: ELEM_W];
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // One clock step
  // ==========================================================================

  task automatic observe();
    bit received_ref;

    // Clears go first, so a line written in the cycle a load frees its row
    // leaves the row valid.
    foreach (clears[index]) begin
      if (clears[index].time_seen == now) begin
        valid_ref[clears[index].row] = 1'b0;
      end
    end
    foreach (sets[index]) begin
      if (sets[index].time_seen == now) begin
        valid_ref[sets[index].row] = 1'b1;
      end
    end
    while ((clears.size() > 0) && (clears[0].time_seen <= now)) begin
      void'(clears.pop_front());
    end
    while ((sets.size() > 0) && (sets[0].time_seen <= now)) begin
      void'(sets.pop_front());
    end
    check(row_valid === valid_ref, "row valid bits");

    // line counter pulses
    received_ref = 1'b0;
    while ((receives.size() > 0) && (receives[0] <= now)) begin
      received_ref = received_ref || (receives[0] == now);
      void'(receives.pop_front());
    end
    check(ev_line_received === received_ref, "line received pulse");

    // sticky error
    if ((error_seen != 0) && (error_seen == now)) begin
      error_ref = 1'b1;
    end
    if (error_clear == now) begin
      error_ref = 1'b0;
    end
    check(lr_error === error_ref, "protocol error bit");

    // load words and command fields
    if ((words.size() > 0) && (words[0].time_seen == now)) begin
      check(cmd_ld_en === 1'b1, "ld_en of a word");
      check(cmd_ld_word === words[0].word, "ld_word");
      check(cmd_ld_dest === words[0].dest, "ld_dest");
      check(ld_slots === words[0].data, $sformatf("ld slots of word %0d", words[0].word));
      void'(words.pop_front());
    end else begin
      check(cmd_ld_en === 1'b0, "ld_en without a word");
    end

    // first buffer read at the edge after ld_start
    if (read_check_enable && (read_check_time == now)) begin
      check(u_dut.read_en === (read_check_row >= 0), "first buffer read enable");
      if (read_check_row >= 0) begin
        check(u_dut.read_row === TAG_W'(read_check_row), "first buffer read row");
      end
      read_check_enable = 1'b0;
    end

    // credits
    if ((now >= quiet_from) && (now < quiet_until)) begin
      check(lr_credit === 1'b0, "no credit in reset or with the link down");
    end
    if ((now >= startup_from) && (now < startup_until)) begin
      check(lr_credit === 1'b1, "start-up credits one a cycle");
    end
    if (lr_credit === 1'b1) begin
      credits_seen++;
      if (now > ignore_credits_until) begin
        cache_credits++;
      end
    end
  endtask

  task automatic drive_idle();
    lr_valid  <= 1'b0;
    lr_tag    <= TAG_W'($urandom);
    lr_data   <= random_line();
    ld_start  <= 1'b0;
    ld_tag    <= TAG_W'($urandom);
    ld_offset <= 3'($urandom);
    ld_count  <= COUNT_W'($urandom);
    ld_dest   <= REG_W'($urandom);
  endtask

  // A line sent at step s is in the link register in cycle s + 1 and written
  // at edge s + 2.
  task automatic send_line(input int row, input logic [LINE_W-1:0] data, input bit accepted,
                           input bit update_ref);
    row_event_t set_event;
    lr_valid <= 1'b1;
    lr_tag   <= TAG_W'(row);
    lr_data  <= data;
    if (update_ref) begin
      line_ref[row] = data;
    end
    if (accepted) begin
      set_event.time_seen = now + 3;
      set_event.row       = row;
      sets.push_back(set_event);
      receives.push_back(now + 3);
      cache_credits--;
    end
  endtask

  // ld_start driven at step s marks cycle X, and word w is in the station
  // after edge X + 4 + w.
  task automatic start_load(input int tag, input load_t load);
    int lines;
    lines = lines_needed(load.offset, load.count);
    ld_start  <= 1'b1;
    ld_tag    <= TAG_W'(tag);
    ld_offset <= load.offset;
    ld_count  <= load.count;
    ld_dest   <= load.dest;
    for (int word = 0; word < 4; word++) begin
      word_event_t word_event;
      word_event.time_seen = now + 5 + word;
      word_event.word      = 2'(word);
      word_event.dest      = load.dest;
      word_event.data      = expect_word(tag, load.offset, load.count, word);
      words.push_back(word_event);
    end
    for (int line = 0; line < lines; line++) begin
      row_event_t clear_event;
      clear_event.time_seen = now + 2;
      clear_event.row       = (tag + line) % LINES;
      clears.push_back(clear_event);
    end
    read_check_enable = 1'b1;
    read_check_time   = now + 1;
    read_check_row    = (lines > 0) ? tag : -1;
    last_issue        = now;
    last_lines        = lines;
    loads_done++;
  endtask

  function automatic bit rows_ready(input int tag, input int lines);
    for (int line = 0; line < lines; line++) begin
      if (!valid_ref[(tag + line) % LINES]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic step();
    @(negedge clk);
    now++;
    observe();
    @(posedge clk);
    #0.1;
    drive_idle();

    // cache sends one line a cycle while it holds credits
    if (auto_fill && lr_link_up && !flush && (cache_credits > 0) && ($urandom_range(0, 9) < 8)) begin
      send_line(fill_row, random_line(), 1'b1, 1'b1);
      fill_row = (fill_row + 1) % LINES;
    end

    // loads in order, at least max(4, lines) cycles apart
    if (auto_load && lr_link_up && !flush && (load_list.size() > 0)) begin
      int lines;
      int spacing;
      lines   = lines_needed(load_list[0].offset, load_list[0].count);
      spacing = (last_lines > 4) ? last_lines : 4;
      if ((now - last_issue >= spacing) && rows_ready(load_row, lines) && ($urandom_range(0, 3) != 0)) begin
        if (now - last_issue == spacing) begin
          tight_starts++;
        end
        start_load(load_row, load_list.pop_front());
        load_row = (load_row + lines) % LINES;
      end
    end
  endtask

  task automatic steps(input int count);
    repeat (count) begin
      step();
    end
  endtask

  // Events seen from step first on are dropped and every row reads invalid
  // from then, and credits stop from step quiet on. A reset driven at step f
  // acts at edge f + 1, so both are f + 2.
  task automatic drop_from(input int first, input int quiet);
    row_event_t clear_event;
    while ((sets.size() > 0) && (sets[$].time_seen >= first)) begin
      void'(sets.pop_back());
    end
    while ((clears.size() > 0) && (clears[$].time_seen >= first)) begin
      void'(clears.pop_back());
    end
    while ((receives.size() > 0) && (receives[$] >= first)) begin
      void'(receives.pop_back());
    end
    while ((words.size() > 0) && (words[$].time_seen >= first)) begin
      void'(words.pop_back());
    end
    for (int row = 0; row < LINES; row++) begin
      clear_event.time_seen = first;
      clear_event.row       = row;
      clears.push_back(clear_event);
    end
    read_check_enable    = 1'b0;
    cache_credits        = 0;
    ignore_credits_until = first - 1;
    quiet_from           = quiet;
    quiet_until          = 1 << 30;
    if (startup_until > quiet) begin
      startup_until = quiet;
    end
  endtask

  // The pin raised at step r ends flush at edge r + 2, so credits come back
  // from step r + 4.
  task automatic release_link();
    step();
    lr_link_up    <= 1'b1;
    startup_from  = now + 4;
    startup_until = now + 4 + LINES;
    quiet_until   = now + 4;
    load_row      = fill_row;
    last_issue    = -100;
    last_lines    = 0;
  endtask

  // The pin dropped at step f stops credits at edge f + 1 through
  // link_stays, and the flush it raises acts at edge f + 3.
  task automatic link_down_for(input int cycles);
    step();
    lr_link_up <= 1'b0;
    drop_from(now + 4, now + 2);
    steps(cycles);
    release_link();
  endtask

  task automatic wait_loads();
    int limit;
    limit = 0;
    while (((load_list.size() > 0) || (words.size() > 0)) && (limit < 20000)) begin
      step();
      limit++;
    end
    check(limit < 20000, "loads finished in time");
  endtask

  task automatic wait_quiet(input int cycles);
    auto_fill = 1'b0;
    auto_load = 1'b0;
    steps(cycles);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    int offsets_counts;
    int row;
    int valid_rows;
    load_t load;
    logic [LINE_W-1:0] new_line;

    checking             = 1'b0;
    passed               = 0;
    failed               = 0;
    now                  = 0;
    valid_ref            = '0;
    error_seen           = 0;
    error_ref            = 1'b0;
    cache_credits        = 0;
    credits_seen         = 0;
    ignore_credits_until = 0;
    fill_row             = 100;
    auto_fill            = 1'b0;
    auto_load            = 1'b0;
    load_row             = 100;
    last_issue           = -100;
    last_lines           = 0;
    loads_done           = 0;
    tight_starts         = 0;
    read_check_enable    = 1'b0;
    startup_from         = 1 << 30;
    startup_until        = 1 << 30;
    quiet_from           = 0;
    quiet_until          = 1 << 30;
    error_clear          = -1;
    foreach (line_ref[index]) begin
      line_ref[index] = '0;
    end

    // ------------------------------------------------------------------------
    // Reset with the link down, then start-up credits
    // ------------------------------------------------------------------------

    rst_n      = 1'b0;
    lr_link_up = 1'b0;
    drive_idle();
    repeat (4) begin
      step();
      rst_n <= 1'b0;
    end
    checking = 1'b1;
    step();
    rst_n <= 1'b1;
    steps(3);
    release_link();

    // a link drop of one cycle stops the start-up credits at the next edge
    steps(20);
    link_down_for(0);
    steps(LINES + 8);
    check(cache_credits == LINES, "start-up credits after a short link drop");

    // ------------------------------------------------------------------------
    // Every offset with every count, in a shuffled order
    // ------------------------------------------------------------------------

    for (int offset = 0; offset < 8; offset++) begin
      for (int count = 0; count <= 32; count++) begin
        load.offset = 3'(offset);
        load.count  = COUNT_W'(count);
        load.dest   = REG_W'($urandom);
        load_list.push_back(load);
      end
    end
    foreach (load_list[index]) begin
      int other;
      load_t swap;
      other = $urandom_range(0, load_list.size() - 1);
      swap = load_list[index];
      load_list[index] = load_list[other];
      load_list[other] = swap;
    end
    for (int offset = 0; offset < 8; offset += 3) begin
      load.offset = 3'(offset);
      load.count  = COUNT_W'(33 + 5 * offset);
      load.dest   = REG_W'($urandom);
      load_list.push_back(load);
    end
    offsets_counts = load_list.size();

    auto_fill = 1'b1;
    auto_load = 1'b1;
    wait_loads();
    check(loads_done == offsets_counts, "every offset and count loaded");
    wait_quiet(LINES + 20);

    // every row is either valid or announced to the cache
    valid_rows = 0;
    for (int index = 0; index < LINES; index++) begin
      valid_rows += int'(valid_ref[index]);
    end
    check(valid_rows + cache_credits == LINES, "credits returned for every freed row");

    // ------------------------------------------------------------------------
    // Link drop in the middle of loads
    // ------------------------------------------------------------------------

    for (int index = 0; index < 40; index++) begin
      load.offset = 3'($urandom);
      load.count  = COUNT_W'($urandom_range(0, 32));
      load.dest   = REG_W'($urandom);
      load_list.push_back(load);
    end
    auto_fill = 1'b1;
    auto_load = 1'b1;
    steps(60);
    link_down_for(5);
    load_list.delete();
    steps(40);
    for (int index = 0; index < 40; index++) begin
      load.offset = 3'($urandom);
      load.count  = COUNT_W'($urandom_range(0, 32));
      load.dest   = REG_W'($urandom);
      load_list.push_back(load);
    end
    wait_loads();
    wait_quiet(LINES + 20);
    valid_rows = 0;
    for (int index = 0; index < LINES; index++) begin
      valid_rows += int'(valid_ref[index]);
    end
    check(valid_rows + cache_credits == LINES, "credits after the link drop");

    // ------------------------------------------------------------------------
    // Protocol errors
    // ------------------------------------------------------------------------

    // fill every row, using every credit
    link_down_for(3);
    steps(2);
    auto_fill = 1'b1;
    while (cache_credits > 0 || now < startup_from + LINES) begin
      step();
    end
    auto_fill = 1'b0;
    steps(5);
    check(row_valid === '1, "every row valid");

    // a line without a credit is ignored
    row = fill_row;
    step();
    send_line(row, random_line(), 1'b0, 1'b0);
    steps(5);
    check(lr_error === 1'b0, "a line without a credit is no error");

    // a load of that row sees the old line and frees one row
    load.offset = 3'd0;
    load.count  = 6'd8;
    load.dest   = 8'd17;
    step();
    start_load(row, load);
    steps(10);
    check(cache_credits == 1, "one credit for one freed row");

    // a line for a valid row is written and flagged
    row = (fill_row + 5) % LINES;
    new_line = random_line();
    step();
    send_line(row, new_line, 1'b1, 1'b1);
    error_seen = now + 3;
    steps(5);
    load.count = 6'd5;
    step();
    start_load(row, load);
    steps(10);
    check(cache_credits == 1, "the freed row returns its credit");

    // a line written at the edge that reads its row leaves the old line to
    // the load and the row valid
    row = (fill_row + 9) % LINES;
    new_line = random_line();
    step();
    send_line(row, new_line, 1'b1, 1'b0);
    step();
    start_load(row, load);
    line_ref[row] = new_line;
    steps(10);
    check(valid_ref[row] === 1'b1, "row written while read stays valid");
    step();
    start_load(row, load);
    steps(10);

    // a link drop clears the error, and a line for a valid row sets it again
    check(lr_error === 1'b1, "the error stays until the link drops");
    error_clear = now + 5;
    link_down_for(3);
    steps(LINES + 4);
    check(lr_error === 1'b0, "a link drop clears the error bit");
    row = fill_row;
    step();
    send_line(row, random_line(), 1'b1, 1'b1);
    step();
    send_line(row, random_line(), 1'b1, 1'b1);
    error_seen = now + 3;
    steps(5);
    check(lr_error === 1'b1, "a second line for one row is an error");

    // reset clears the error
    step();
    rst_n      <= 1'b0;
    lr_link_up <= 1'b0;
    drop_from(now + 2, now + 2);
    error_clear = now + 2;
    repeat (3) begin
      step();
      rst_n <= 1'b0;
    end
    step();
    rst_n <= 1'b1;
    steps(3);
    check(lr_error === 1'b0, "reset clears the error bit");
    release_link();
    steps(LINES + 4);
    check(cache_credits == LINES, "start-up credits after reset");

    $display("%0d loads, %0d at the least spacing, %0d credits seen", loads_done, tight_starts, credits_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("load path testbench failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
