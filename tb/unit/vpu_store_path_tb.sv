// ----------------------------------------------------------------------------
// vpu_store_path_tb.sv  Unit testbench of the store path
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Inputs are driven with nonblocking assignments after each edge.
/* verilator lint_off INITIALDLY */

module vpu_store_path_tb;

  import vpu_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               clk;
  logic               rst_n;
  logic               flush;
  logic               flush_request;
  logic               lr_link_up;
  logic               lr_link_up_q;
  logic               link_stays;
  logic               top_flush_q;
  logic               st_reserve;
  logic [2:0]         st_offset;
  logic [COUNT_W-1:0] st_count;
  logic               st_word_valid;
  logic [1:0]         st_word;
  logic               st_word_last;
  logic [7:0]         rows_free;
  logic [4:0]         strobes_free;
  logic [LINE_W-1:0]  st_slots;
  logic               st_link_up;
  logic               st_credit;
  logic               st_valid;
  logic [LINE_W-1:0]  st_data;
  logic [31:0]        st_strb;
  logic               st_last;
  logic [7:0]         st_credits;
  logic               ev_line_sent;

  vpu_store_path u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .link_up       (lr_link_up_q),
    .link_stays    (link_stays),
    .scan_en       (1'b0),
    .st_reserve    (st_reserve),
    .st_offset     (st_offset),
    .st_count      (st_count),
    .st_word_valid (st_word_valid),
    .st_word       (st_word),
    .st_word_last  (st_word_last),
    .rows_free     (rows_free),
    .strobes_free  (strobes_free),
    .st_slots      (st_slots),
    .st_link_up    (st_link_up),
    .st_credit     (st_credit),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_strb       (st_strb),
    .st_last       (st_last),
    .st_credits    (st_credits),
    .ev_line_sent  (ev_line_sent)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // ==========================================================================
  // Link register and flush as the quad makes them
  // ==========================================================================

  // flush_request adds a flush with the link up, which the quad never makes.
  // It is the only case with a read due in a flush cycle, and such a read
  // must not take a credit.
  always_ff @(posedge clk) begin
    lr_link_up_q <= lr_link_up;
    if (!rst_n) begin
      top_flush_q <= 1'b1;
    end else begin
      top_flush_q <= !lr_link_up_q;
    end
  end

  assign link_stays = lr_link_up && lr_link_up_q;
  assign flush      = flush_request || top_flush_q;

  // ==========================================================================
  // Check counts
  // ==========================================================================

  int passed;
  int failed;
  int now;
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
  // Stores, words and lines
  // ==========================================================================

  typedef struct {
    logic [2:0]         offset;
    logic [COUNT_W-1:0] count;
  } store_t;

  typedef struct {
    int                 cycle;
    logic [LINE_W-1:0]  data;
    logic [1:0]         word;
    logic               last;
    logic [2:0]         offset;
    logic [COUNT_W-1:0] count;
  } word_t;

  typedef struct {
    logic [LINE_W-1:0] data;
    logic [7:0]        mask;
    logic              last;
  } line_t;

  typedef struct {
    int    cycle;
    line_t line;
  } send_t;

  function automatic int used_of(input logic [COUNT_W-1:0] count);
    return (count > 32) ? 32 : int'(count);
  endfunction

  function automatic int lines_needed(input logic [2:0] offset, input logic [COUNT_W-1:0] count);
    int used;
    used = used_of(count);
    return (used == 0) ? 0 : (int'(offset) + used + 7) / 8;
  endfunction

  function automatic logic [LINE_W-1:0] random_line();
    logic [LINE_W-1:0] line;
    for (int element = 0; element < 8; element++) begin
      line[ELEM_W * element +: ELEM_W] = $urandom;
    end
    return line;
  endfunction

  store_t store_list [$];
  word_t  word_plan [$];
  line_t  line_fifo [$];
  int     write_edges [$];
  send_t  sends [$];
  int     next_word_cycle;
  bit     auto_issue;
  int     stores_issued;
  int     lines_sent;
  int     lines_dropped;
  int     back_to_back;

  // ==========================================================================
  // Reference of the buffer, credits and reservations
  // ==========================================================================

  // Lines are written at edge T + 2 for a word seen in the station in cycle T
  // and T + 3 for the extra line after a store's last word. A line in the
  // buffer in cycle c is read in c when a credit is held or arrives, and is on
  // the port in cycle c + 2 if link_stays is high in c + 1, and is lost
  // otherwise. A credit counts only when st_link_up was high both at the
  // edge that sampled it and in the cycle it arrives. The held count clears
  // in a cycle with the sampled lr_link_up low, and flush leaves it alone.
  int   buffered;
  int   held;
  int   rows_ref;
  int   strobes_ref;
  bit   read_last_cycle;
  bit   read_last_partial;
  bit   credit_last_cycle;
  bit   reserve_now;
  int   credit_mode;
  int   cache_window;

  task automatic advance();
    int  cycle;
    bit  cleared;
    bit  credit_in;
    bit  read;
    bit  read_partial;
    int  reserve_lines;
    int  reserve_strobes;
    send_t send;

    cycle = now - 1;

    // outputs of this cycle
    check(rows_free === 8'(rows_ref), $sformatf("rows free %0d, expected %0d", rows_free, rows_ref));
    check(strobes_free === 5'(strobes_ref), $sformatf("strobes free %0d, expected %0d", strobes_free, strobes_ref));
    check(st_credits === 8'(held), $sformatf("credits held %0d, expected %0d", st_credits, held));
    check(ev_line_sent === st_valid, "line sent pulse");
    if ((sends.size() > 0) && (sends[0].cycle == cycle)) begin
      line_t line;
      line = sends[0].line;
      void'(sends.pop_front());
      check(st_valid === 1'b1, "st_valid of a line");
      check(st_last === line.last, "st_last");
      for (int element = 0; element < 8; element++) begin
        check(st_strb[4 * element +: 4] === {4{line.mask[element]}}, "st_strb");
        if (line.mask[element]) begin
          check(st_data[ELEM_W * element +: ELEM_W] === line.data[ELEM_W * element +: ELEM_W],
                $sformatf("st_data element %0d", element));
        end
      end
      lines_sent++;
    end else begin
      check(st_valid === 1'b0, "st_valid without a line");
      check(st_strb === 32'd0, "st_strb without a line");
      check(st_last === 1'b0, "st_last without a line");
    end

    // inputs of this cycle, still on the ports at this edge
    cleared   = !rst_n || flush;
    credit_in = credit_last_cycle && st_link_up;
    while ((write_edges.size() > 0) && (write_edges[0] <= cycle)) begin
      void'(write_edges.pop_front());
      buffered++;
    end
    if (link_stays !== 1'b1) begin
      while ((sends.size() > 0) && (sends[$].cycle == cycle + 1)) begin
        void'(sends.pop_back());
        lines_dropped++;
      end
    end
    read = (buffered > 0) && ((held > 0) || credit_in) && !flush;
    read_partial = 1'b0;
    if (read) begin
      send.cycle = cycle + 2;
      send.line  = line_fifo.pop_front();
      read_partial = (send.line.mask != 8'hFF);
      sends.push_back(send);
      buffered--;
      if (read_last_cycle) begin
        back_to_back++;
      end
    end

    reserve_lines   = (st_reserve === 1'b1) ? lines_needed(st_offset, st_count) : 0;
    reserve_strobes = (st_reserve === 1'b1) ? int'(strobes_of(st_offset, st_count)) : 0;
    if (cleared) begin
      rows_ref    = LINES;
      strobes_ref = STROBE_SLOTS;
    end else begin
      rows_ref    = rows_ref + int'(read_last_cycle) - reserve_lines;
      strobes_ref = strobes_ref + int'(read_last_cycle && read_last_partial) - reserve_strobes;
    end

    if (!rst_n || !lr_link_up_q || !st_link_up) begin
      held = 0;
    end else if (credit_in && !read) begin
      held = (held == 255) ? 255 : held + 1;
    end else if (!credit_in && read) begin
      held = held - 1;
    end

    if (cleared) begin
      buffered = 0;
      line_fifo.delete();
      write_edges.delete();
      while ((sends.size() > 0) && (sends[$].cycle >= cycle + 1)) begin
        void'(sends.pop_back());
      end
      read = 1'b0;
    end

    read_last_cycle   = read;
    read_last_partial = read_partial;
    credit_last_cycle = st_credit && st_link_up;
  endtask

  // ==========================================================================
  // Sequencer and cache
  // ==========================================================================

  // Plan the words of a store issued in a cycle and the lines they make.
  task automatic plan_store(input store_t store, input int cycle);
    logic [ELEM_W-1:0] elements [32];
    int words;
    int lines;
    int word_cycle;
    word_t word;
    line_t line;

    foreach (elements[index]) begin
      elements[index] = $urandom;
    end
    words = (used_of(store.count) + 7) / 8;
    lines = lines_needed(store.offset, store.count);
    word_cycle = (next_word_cycle > cycle + 5) ? next_word_cycle : cycle + 5;

    for (int index = 0; index < words; index++) begin
      if ($urandom_range(0, 4) == 0) begin
        word_cycle += $urandom_range(1, 3);
      end
      word.cycle  = word_cycle;
      word.word   = 2'(index);
      word.last   = (index == words - 1);
      word.offset = store.offset;
      word.count  = store.count;
      for (int element = 0; element < 8; element++) begin
        word.data[ELEM_W * element +: ELEM_W] = elements[8 * index + element];
      end
      word_plan.push_back(word);
      write_edges.push_back(word_cycle + 2);
      word_cycle++;
    end
    if (lines > words) begin
      write_edges.push_back(word_cycle + 2);
      word_cycle++;
    end
    next_word_cycle = word_cycle;

    for (int index = 0; index < lines; index++) begin
      for (int element = 0; element < 8; element++) begin
        int source;
        source = 8 * index + element - int'(store.offset);
        line.mask[element] = (source >= 0) && (source < used_of(store.count));
        line.data[ELEM_W * element +: ELEM_W] = line.mask[element] ? elements[source] : '0;
      end
      line.last = (index == lines - 1);
      line_fifo.push_back(line);
    end
  endtask

  task automatic drive_idle();
    st_reserve    <= 1'b0;
    st_offset     <= 3'($urandom);
    st_count      <= COUNT_W'($urandom);
    st_word_valid <= 1'b0;
    st_word       <= 2'($urandom);
    st_word_last  <= 1'($urandom);
    st_slots      <= random_line();
    st_credit     <= 1'b0;
  endtask

  task automatic step();
    bit word_driven;

    @(negedge clk);
    now++;
    advance();
    @(posedge clk);
    #0.1;
    drive_idle();
    word_driven = 1'b0;

    // lane 0 shows a word one cycle ahead of st_word_valid
    if (!flush) begin
      foreach (word_plan[index]) begin
        if (word_plan[index].cycle == now + 1) begin
          st_slots <= word_plan[index].data;
        end
      end
      if ((word_plan.size() > 0) && (word_plan[0].cycle == now)) begin
        word_t word;
        word = word_plan.pop_front();
        word_driven = 1'b1;
        st_word_valid <= 1'b1;
        st_word       <= word.word;
        st_word_last  <= word.last;
        st_offset     <= word.offset;
        st_count      <= word.count;
      end
    end

    // The fields are shared with the words, so no store issues in a word
    // cycle.
    if (auto_issue && !flush && (store_list.size() > 0) && !word_driven && ($urandom_range(0, 3) != 0)) begin
      store_t store;
      store = store_list[0];
      if ((rows_ref >= lines_needed(store.offset, store.count)) &&
          (strobes_ref >= int'(strobes_of(store.offset, store.count)))) begin
        void'(store_list.pop_front());
        st_reserve <= 1'b1;
        st_offset  <= store.offset;
        st_count   <= store.count;
        plan_store(store, now);
        stores_issued++;
      end
    end

    // cache credits, at most 16 lines owed to the cache in the random mode
    if (st_valid === 1'b1) begin
      cache_window--;
    end
    if (flush || !lr_link_up || !st_link_up) begin
      cache_window = 0;
    end
    case (credit_mode)
      1: begin
        if ((cache_window < 16) && ($urandom_range(0, 9) < 7)) begin
          st_credit <= 1'b1;
          cache_window++;
        end
      end
      2: st_credit <= 1'b1;
      default: st_credit <= 1'b0;
    endcase
  endtask

  task automatic steps(input int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic wait_issued();
    int limit;
    limit = 0;
    while (((store_list.size() > 0) || (word_plan.size() > 0)) && (limit < 50000)) begin
      step();
      limit++;
    end
    check(limit < 50000, "stores issued in time");
  endtask

  task automatic wait_sent();
    int limit;
    limit = 0;
    while (((line_fifo.size() > 0) || (sends.size() > 0)) && (limit < 50000)) begin
      step();
      limit++;
    end
    check(limit < 50000, "lines sent in time");
  endtask

  // Send whole lines until no credit is held.
  task automatic use_credits();
    credit_mode = 0;
    while (held > 0) begin
      add_store(0, 8 * ((held > 4) ? 4 : held));
      wait_issued();
      wait_sent();
    end
    steps(4);
  endtask

  task automatic shuffle();
    foreach (store_list[index]) begin
      int other;
      store_t swap;
      other = $urandom_range(0, store_list.size() - 1);
      swap = store_list[index];
      store_list[index] = store_list[other];
      store_list[other] = swap;
    end
  endtask

  task automatic add_store(input int offset, input int count);
    store_t store;
    store.offset = 3'(offset);
    store.count  = COUNT_W'(count);
    store_list.push_back(store);
  endtask

  task automatic add_random(input int stores);
    repeat (stores) begin
      add_store($urandom_range(0, 7), $urandom_range(1, 32));
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    int limit;
    int dropped;

    checking          = 1'b0;
    passed            = 0;
    failed            = 0;
    now               = 0;
    next_word_cycle   = 0;
    auto_issue        = 1'b0;
    stores_issued     = 0;
    lines_sent        = 0;
    lines_dropped     = 0;
    back_to_back      = 0;
    buffered          = 0;
    held              = 0;
    rows_ref          = LINES;
    strobes_ref       = STROBE_SLOTS;
    read_last_cycle   = 1'b0;
    read_last_partial = 1'b0;
    credit_last_cycle = 1'b0;
    credit_mode       = 0;
    cache_window      = 0;

    rst_n         = 1'b0;
    flush_request = 1'b0;
    lr_link_up    = 1'b0;
    st_link_up    = 1'b0;
    drive_idle();
    repeat (3) begin
      step();
    end
    checking = 1'b1;
    step();
    rst_n      <= 1'b1;
    lr_link_up <= 1'b1;
    step();
    st_link_up <= 1'b1;
    steps(3);

    // ------------------------------------------------------------------------
    // Every offset with every count, credits flowing
    // ------------------------------------------------------------------------

    for (int offset = 0; offset < 8; offset++) begin
      for (int count = 1; count <= 32; count++) begin
        add_store(offset, count);
      end
    end
    shuffle();
    add_store(0, 33);
    add_store(5, 48);
    add_store(7, 63);
    credit_mode = 1;
    auto_issue  = 1'b1;
    wait_issued();
    wait_sent();
    check(stores_issued == 259, "every offset and count stored");

    // ------------------------------------------------------------------------
    // Credits withheld until the buffer is full
    // ------------------------------------------------------------------------

    use_credits();
    repeat (32) begin
      add_store(0, 32);
    end
    wait_issued();
    steps(10);
    check(rows_free === 8'd0, "every row reserved");
    check(buffered == LINES, "buffer full");
    check(st_valid === 1'b0, "nothing sent without credit");
    add_store(0, 8);
    steps(20);
    check(store_list.size() == 1, "a store waits for a free row");
    credit_mode = 2;
    wait_issued();
    wait_sent();

    // the same with random stores, mostly of whole lines, until the next one
    // does not fit
    use_credits();
    repeat (60) begin
      if ($urandom_range(0, 5) == 0) begin
        add_store($urandom_range(0, 7), $urandom_range(1, 32));
      end else begin
        add_store(0, 8 * $urandom_range(1, 4));
      end
    end
    limit = 0;
    while ((store_list.size() > 0) && (limit < 5000) &&
           ((word_plan.size() > 0) ||
            ((rows_ref >= lines_needed(store_list[0].offset, store_list[0].count)) &&
             (strobes_ref >= int'(strobes_of(store_list[0].offset, store_list[0].count)))))) begin
      step();
      limit++;
    end
    steps(10);
    check(store_list.size() > 0, "random stores fill the buffer");
    check(buffered + rows_ref == LINES, "every reserved row written");
    $display("buffer full of random stores: %0d rows free, %0d strobe entries free", rows_free, strobes_free);
    credit_mode = 1;
    wait_issued();
    wait_sent();

    // ------------------------------------------------------------------------
    // Strobe queue full
    // ------------------------------------------------------------------------

    use_credits();
    repeat (8) begin
      add_store(3, 10);
    end
    add_store(0, 16);
    wait_issued();
    steps(20);
    check(strobes_free === 5'd0, "every strobe entry reserved");
    check(rows_free === 8'(LINES - 18), "rows of the strobe test");
    add_store(1, 7);
    steps(20);
    check(store_list.size() == 1, "a partial store waits for a strobe entry");
    credit_mode = 1;
    wait_issued();
    wait_sent();
    check(strobes_free === 5'(STROBE_SLOTS), "strobe entries released");

    // ------------------------------------------------------------------------
    // Credits while the link is down, and saturation
    // ------------------------------------------------------------------------

    use_credits();
    add_random(6);
    wait_issued();
    steps(10);
    st_link_up <= 1'b0;
    credit_mode = 2;
    steps(20);
    check(st_valid === 1'b0, "no line sent on credits while the link is down");
    st_link_up <= 1'b1;
    wait_sent();
    steps(300);
    check(st_credits === 8'd255, "credits saturate at 255");
    credit_mode = 0;
    add_random(20);
    wait_issued();
    wait_sent();

    // ------------------------------------------------------------------------
    // Flush in the middle of stores
    // ------------------------------------------------------------------------

    credit_mode = 1;
    add_random(60);
    steps(150);
    step();
    flush_request <= 1'b1;
    word_plan.delete();
    store_list.delete();
    next_word_cycle = 0;
    steps(4);
    step();
    flush_request <= 1'b0;
    steps(5);
    check(rows_free === 8'(LINES), "flush frees every row");
    check(strobes_free === 5'(STROBE_SLOTS), "flush frees every strobe entry");
    add_random(60);
    wait_issued();
    wait_sent();
    steps(10);

    // ------------------------------------------------------------------------
    // Link drop in the middle of stores
    // ------------------------------------------------------------------------

    // Every store fills one line, so each line carries st_last. Lines gather
    // without credits and are then read one a cycle, and the three read from
    // the cycle before the fall to the one after it are lost at the output
    // register.
    use_credits();
    repeat (40) begin
      int offset;
      offset = $urandom_range(0, 7);
      add_store(offset, $urandom_range(1, 8 - offset));
    end
    steps(40);
    credit_mode = 2;
    steps(4);
    dropped = lines_dropped;
    step();
    lr_link_up <= 1'b0;
    word_plan.delete();
    store_list.delete();
    next_word_cycle = 0;
    steps(2);
    step();
    lr_link_up <= 1'b1;
    steps(5);
    check(lines_dropped - dropped == 3, "three lines read around the fall are not sent");
    check(rows_free === 8'(LINES), "a link drop frees every row");
    credit_mode = 1;
    add_random(30);
    wait_issued();
    wait_sent();

    // ------------------------------------------------------------------------
    // Credits in the cycles the link falls and rises
    // ------------------------------------------------------------------------

    use_credits();
    step();
    lr_link_up <= 1'b0;
    st_credit  <= 1'b1;
    steps(2);
    check(st_credits === 8'd0, "a credit in the falling cycle is dropped");
    steps(2);

    // last cycle with the pin low, then the rise
    step();
    st_credit <= 1'b1;
    step();
    lr_link_up <= 1'b1;
    st_credit  <= 1'b1;
    step();
    check(flush === 1'b1, "flush in the cycle after the rise");
    step();
    check(st_credits === 8'd1, "a credit in the rising cycle counts");
    steps(5);
    check(st_credits === 8'd1, "the credit is held after the flush");
    credit_mode = 1;
    add_random(10);
    wait_issued();
    wait_sent();
    steps(10);

    // ------------------------------------------------------------------------
    // Reset in the middle of stores, with the link and flush as the top drives
    // them
    // ------------------------------------------------------------------------

    credit_mode = 1;
    add_random(40);
    steps(80);
    step();
    rst_n      <= 1'b0;
    st_link_up <= 1'b0;
    word_plan.delete();
    store_list.delete();
    next_word_cycle = 0;
    credit_mode     = 0;
    steps(3);
    step();
    rst_n      <= 1'b1;
    st_link_up <= 1'b1;
    steps(5);
    check(rows_free === 8'(LINES), "reset frees every row");
    check(st_credits === 8'd0, "reset drops the credits");
    credit_mode = 1;
    add_random(40);
    wait_issued();
    wait_sent();
    steps(10);

    $display("%0d stores, %0d lines sent, %0d back to back, %0d dropped at a link drop", stores_issued,
             lines_sent, back_to_back, lines_dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("store path testbench failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
