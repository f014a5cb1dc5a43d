// ----------------------------------------------------------------------------
// vpu_lane_tb_program.sv  Lane command program and its cycle model
// ----------------------------------------------------------------------------

package vpu_lane_tb_program;

  import vpu_pkg::*;
  import vpu_lane_tb_fma::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Commands are placed up to CYCLES, and model arrays run a few cycles on.
  // The random run draws no new work from RANDOM_END on, which leaves room
  // for the cases that every run ends with.
  localparam int CYCLES     = 3600;
  localparam int RANDOM_END = 2800;
  localparam int HORIZON    = CYCLES + 16;
  localparam int NEVER      = -1000;

  // After a reset, stale command fields name this register, and it is
  // loaded first, so that a write from before the reset lands on it.
  localparam int BAIT = 250;

  // ==========================================================================
  // Program records
  // ==========================================================================

  // one FMA's element starts, for forwarding from it
  typedef struct {
    int pipe;
    int dest;
    int start_at [8];
    bit present [8];
    bit known;
  } job_t;

  // reservations of one cycle, kept while a job is placed
  typedef struct {
    int                          cycle;
    cmd_t                        command;
    logic [WORD_W-1:0]           load_data;
    logic [BANKS-1:0]            read_used;
    logic [BANKS-1:0][ROW_W-1:0] read_row;
    logic [OBUFS-1:0]            capture_used;
    logic [BANKS-1:0]            write_used;
    logic [BANKS-1:0][ROW_W-1:0] write_row;
    logic [FMA_PIPES-1:0]        start_used;
    bit                          load_used;
    bit                          store_used;
  } saved_t;

  // where a bank read and capture go within their window
  typedef enum {
    PLACE_LATE,
    PLACE_EARLY,
    PLACE_ANY
  } place_t;

  // An operand source is a register, whose word word[n] fills buffer word n,
  // or the results of an earlier job.
  typedef struct {
    bit forward;
    int index;
    int word [4];
  } source_t;

  // Flags are bf16, round_zero, neg_prod and neg_add. A slip choice of -1
  // takes the first free slip.
  typedef struct {
    int         pipe;
    int         dest;
    source_t    source [3];
    int         order [$];
    int         gap_low;
    int         gap_high;
    bit         element_flags;
    logic [3:0] flags;
    int         slip_choice;
    place_t     place;
  } fma_t;

  // ==========================================================================
  // Model records
  // ==========================================================================

  typedef struct packed {
    bit                unknown;
    logic [WORD_W-1:0] value;
  } word_t;

  typedef struct packed {
    bit                unknown;
    logic [ELEM_W-1:0] value;
  } elem_t;

  typedef enum {
    EXPECT_NONE,
    EXPECT_VALUE,
    EXPECT_HOLD
  } expect_t;

  // ==========================================================================
  // Program and model
  // ==========================================================================

  class lane_program;

    string test = "directed";

    // ========================================================================
    // Random numbers
    // ========================================================================

    // A private generator, so that every simulator builds the same program
    // from one seed.
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function logic [31:0] random32();
      random_state = random_state ^ (random_state >> 12);
      random_state = random_state ^ (random_state << 25);
      random_state = random_state ^ (random_state >> 27);
      return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    // uniform in low to high, both included
    function int pick(input int low, input int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return pick(0, 99) < percent;
    endfunction

    // Mostly moderate exponents so that sums round, with zeros,
    // subnormals, infinities, NaNs and values near both ends of the range.
    function logic [31:0] random_fp(input int fraction);
      int   choice;
      logic sign;
      int   exponent;
      logic [31:0] field;
      sign     = random32() % 2 == 0;
      choice   = pick(0, 99);
      field    = random32() & ((32'd1 << fraction) - 1);
      exponent = pick(BIAS - 6, BIAS + 6);
      if (choice < 10) begin
        field = field & random32() & random32();
      end else if (choice < 14) begin
        field = '0;
      end else if (choice < 17) begin
        exponent = 0;
      end else if (choice < 19) begin
        exponent = EXP_MAX;
        field    = (choice == 17) ? '0 : field | 32'd1;
      end else if (choice < 22) begin
        exponent = pick(0, 1) == 0 ? pick(1, 4) : pick(EXP_MAX - 4, EXP_MAX - 1);
      end else if (choice < 27) begin
        exponent = pick(1, EXP_MAX - 1);
      end
      return (32'(sign) << (fraction + 8)) | (32'(exponent) << fraction) | field;
    endfunction

    // Each draw is a statement of its own, because simulators evaluate
    // operands and arguments in different orders.
    function logic [WORD_W-1:0] random_word(input bit packed_bf16);
      logic [WORD_W-1:0] word;
      if (packed_bf16) begin
        for (int h = 0; h < 4; h++) begin
          word[16*h +: 16] = 16'(random_fp(7));
        end
      end else begin
        for (int h = 0; h < 2; h++) begin
          word[32*h +: 32] = random_fp(23);
        end
      end
      return word;
    endfunction

    // ========================================================================
    // Program, by command cycle
    // ========================================================================

    // Command c is driven in cycle c - 1 and is in the lane's command station
    // in cycle c. The load word of command c goes with it on slot 0 of ld_in,
    // and reset_low[c] is the rst_n level sampled at the same edge.
    cmd_t              command   [HORIZON];
    logic [WORD_W-1:0] load_data [HORIZON];
    bit                reset_low [HORIZON];
    bit                quiet     [HORIZON];

    // reservations of every cycle
    logic [BANKS-1:0]              read_used    [HORIZON];
    logic [BANKS-1:0][ROW_W-1:0]   read_row     [HORIZON];
    logic [OBUFS-1:0]              capture_used [HORIZON];
    logic [BANKS-1:0]              write_used   [HORIZON];
    logic [BANKS-1:0][ROW_W-1:0]   write_row    [HORIZON];
    logic [FMA_PIPES-1:0]          start_used   [HORIZON];
    bit                            load_used    [HORIZON];
    bit                            store_used   [HORIZON];

    // register words: first command cycle whose read returns the newest word,
    // last planned read, write register cycle of the newest word
    int ready      [REGS][4];
    int last_read  [REGS][4];
    int last_write [REGS][4];
    bit known      [REGS][4];
    bit observed   [REGS][4];
    bit bf16_data  [REGS];

    // last selection of every buffer half (store buffer: station take)
    int last_use  [OBUFS][STORE_WORDS][2];
    int pipe_free [FMA_PIPES];
    int epoch;

    // started FMA words, for forwarding
    job_t jobs [$];

    int bench_errors = 0;

    function void bench_error(input string text);
      bench_errors++;
      if (bench_errors <= 20) begin
        $display("BENCH ERROR: %s", text);
      end
    endfunction

    // ========================================================================
    // Reservation snapshots
    // ========================================================================

    // A job reserves as it goes, and a job that cannot be placed is rolled
    // back from the saved cycles.
    saved_t saved [$];
    bit     touched [HORIZON];

    function void touch(input int c);
      saved_t entry;
      if (touched[c]) begin
        return;
      end
      touched[c]         = 1'b1;
      entry.cycle        = c;
      entry.command      = command[c];
      entry.load_data    = load_data[c];
      entry.read_used    = read_used[c];
      entry.read_row     = read_row[c];
      entry.capture_used = capture_used[c];
      entry.write_used   = write_used[c];
      entry.write_row    = write_row[c];
      entry.start_used   = start_used[c];
      entry.load_used    = load_used[c];
      entry.store_used   = store_used[c];
      saved.push_back(entry);
    endfunction

    function void rollback();
      foreach (saved[i]) begin
        int c;
        c                = saved[i].cycle;
        command[c]       = saved[i].command;
        load_data[c]     = saved[i].load_data;
        read_used[c]     = saved[i].read_used;
        read_row[c]      = saved[i].read_row;
        capture_used[c]  = saved[i].capture_used;
        write_used[c]    = saved[i].write_used;
        write_row[c]     = saved[i].write_row;
        start_used[c]    = saved[i].start_used;
        load_used[c]     = saved[i].load_used;
        store_used[c]    = saved[i].store_used;
        touched[c]       = 1'b0;
      end
      saved.delete();
    endfunction

    function void commit();
      foreach (saved[i]) begin
        touched[saved[i].cycle] = 1'b0;
      end
      saved.delete();
    endfunction

    // ========================================================================
    // Port rules
    // ========================================================================

    function bit usable(input int c);
      return c > epoch && c < CYCLES - 12 && !quiet[c];
    endfunction

    // A read shares its bank's port only with a read of the same row, and
    // never meets a write of its row at the same edge.
    function bit read_free(input int c, input int bank, input logic [ROW_W-1:0] row);
      if (!usable(c)) begin
        return 1'b0;
      end
      if (read_used[c][bank] && read_row[c][bank] != row) begin
        return 1'b0;
      end
      return !(write_used[c][bank] && write_row[c][bank] == row);
    endfunction

    function bit write_free(input int c, input int bank, input logic [ROW_W-1:0] row);
      if (c >= CYCLES - 4 || c <= epoch) begin
        return 1'b0;
      end
      if (write_used[c][bank]) begin
        return 1'b0;
      end
      return !(read_used[c][bank] && read_row[c][bank] == row);
    endfunction

    function void reserve_read(input int c, input int bank, input logic [ROW_W-1:0] row);
      touch(c);
      read_used[c][bank]      = 1'b1;
      read_row[c][bank]       = row;
      command[c].rd_en[bank]  = 1'b1;
      command[c].rd_row[bank] = row;
    endfunction

    function void reserve_write(input int c, input int bank, input logic [ROW_W-1:0] row);
      touch(c);
      write_used[c][bank] = 1'b1;
      write_row[c][bank]  = row;
    endfunction

    // ========================================================================
    // Coverage of the program
    // ========================================================================

    int cover_forward   [FMA_PIPES][FMA_PIPES][3][2];
    int cover_distance  [10];
    int cover_bank_half [OBUFS][2];
    int cover_buffer    [OBUFS][STORE_WORDS];
    int cover_slip      [FMA_PIPES][3];
    int cover_gap_before[FMA_PIPES][6];
    int cover_gap_after [FMA_PIPES][6];
    int cover_flags     [16];
    int cover_fresh_read;
    int cover_tight_write;
    int cover_window_start;
    int cover_store_next;
    int cover_reset_lengths [$];
    int cover_bait;

    // ========================================================================
    // Loads
    // ========================================================================

    // words of the next load when use_given is set
    logic [WORD_W-1:0] given [4];
    bit                use_given;

    // Words in order, each zero to `spread` idle cycles after the one before.
    function bit try_load(input int register_index, input int first, input logic [3:0] words, input int spread);
      int c;
      int cycle_of [4];
      c = first;
      for (int w = 0; w < 4; w++) begin
        int               bank;
        logic [ROW_W-1:0] row;
        int               write;
        if (!words[w]) begin
          continue;
        end
        bank  = int'(bank_of(REG_W'(register_index), 2'(w)));
        row   = row_of(REG_W'(register_index), 2'(w));
        write = c + 1;
        if (!usable(c) || load_used[c] || !write_free(write, bank, row) ||
            write <= last_read[register_index][w] || write <= last_write[register_index][w]) begin
          rollback();
          return 1'b0;
        end
        touch(c);
        load_used[c]       = 1'b1;
        command[c].ld_en   = 1'b1;
        command[c].ld_dest = REG_W'(register_index);
        command[c].ld_word = 2'(w);
        load_data[c]       = use_given ? given[w] : random_word(bf16_data[register_index]);
        reserve_write(write, bank, row);
        cycle_of[w] = c;
        c += 1 + pick(0, spread);
      end
      commit();
      for (int w = 0; w < 4; w++) begin
        if (words[w]) begin
          ready[register_index][w]      = cycle_of[w] + 2;
          last_write[register_index][w] = cycle_of[w] + 1;
          known[register_index][w]      = 1'b1;
          observed[register_index][w]   = 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int load_register(input int register_index, input int earliest, input bit packed_bf16,
                               input int spread = 0);
      bf16_data[register_index] = packed_bf16;
      for (int first = earliest; first < CYCLES - 20; first++) begin
        if (try_load(register_index, first, 4'hF, spread)) begin
          return first;
        end
      end
      bench_error($sformatf("no room to load r%0d", register_index));
      return CYCLES;
    endfunction

    // ========================================================================
    // Bank word into a buffer word
    // ========================================================================

    // A read of register word (s, ws) at c - 1 and the capture into buffer
    // word `slot` at c, within low to high. Returns the capture cycle, or -1.
    function int place_capture(input int buffer, input int slot, input int register_index, input int word,
                               input int low, input int high, input place_t place);
      int               bank;
      logic [ROW_W-1:0] row;
      int               choices [$];
      int               capture;
      bank = int'(bank_of(REG_W'(register_index), 2'(word)));
      row  = row_of(REG_W'(register_index), 2'(word));
      if (low < ready[register_index][word] + 1) begin
        low = ready[register_index][word] + 1;
      end
      for (int c = low; c <= high; c++) begin
        if (read_free(c - 1, bank, row) && usable(c) && !capture_used[c][buffer]) begin
          choices.push_back(c);
        end
      end
      if (choices.size() == 0) begin
        return -1;
      end
      case (place)
        PLACE_LATE:  capture = choices[choices.size() - 1];
        PLACE_EARLY: capture = choices[0];
        default:     capture = choices[pick(0, choices.size() - 1)];
      endcase
      reserve_read(capture - 1, bank, row);
      touch(capture);
      capture_used[capture][buffer]  = 1'b1;
      command[capture].obuf[buffer].en   = 1'b1;
      command[capture].obuf[buffer].src  = SRC_W'(bank);
      command[capture].obuf[buffer].word = 3'(slot);
      command[capture].obuf[buffer].half = 1'(random32());
      if (capture - 1 == ready[register_index][word] && known[register_index][word]) begin
        cover_fresh_read++;
      end
      return capture;
    endfunction

    // ========================================================================
    // FMA words
    // ========================================================================

    function source_t bank_source(input int register_index);
      source_t source;
      source.forward = 1'b0;
      source.index   = register_index;
      for (int w = 0; w < 4; w++) begin
        source.word[w] = w;
      end
      return source;
    endfunction

    function source_t forward_source(input int job);
      source_t source;
      source = bank_source(0);
      source.forward = 1'b1;
      source.index   = job;
      return source;
    endfunction

    function fma_t new_fma(input int pipe, input int dest);
      fma_t operation;
      operation.pipe          = pipe;
      operation.dest          = dest;
      for (int i = 0; i < 3; i++) begin
        operation.source[i] = bank_source(0);
      end
      operation.order         = '{0, 1, 2, 3};
      operation.gap_low       = 0;
      operation.gap_high      = 0;
      operation.element_flags = 1'b0;
      operation.flags         = '0;
      operation.slip_choice   = -1;
      operation.place         = PLACE_LATE;
      return operation;
    endfunction

    // Places every element from `first` on. Returns the job index, or -1.
    function int try_fma(input fma_t operation, input int first);
      int         p;
      int         t;
      int         time_of [8];
      bit         present [8];
      int         last;
      bit         result_known;
      logic [3:0] flags [8];
      int         slips [4];
      job_t       job;

      p = operation.pipe;
      if (first < pipe_free[p]) begin
        return -1;
      end

      // element starts
      for (int j = 0; j < 8; j++) begin
        present[j] = 1'b0;
        time_of[j] = NEVER;
      end
      t = first;
      foreach (operation.order[n]) begin
        int w;
        w = operation.order[n];
        for (int h = 0; h < 2; h++) begin
          int j;
          j = 2 * w + h;
          if (!usable(t) || start_used[t][p]) begin
            rollback();
            return -1;
          end
          for (int i = 0; i < 3; i++) begin
            if (operation.source[i].forward) begin
              job_t producer;
              producer = jobs[operation.source[i].index];
              if (!producer.present[j] || t < producer.start_at[j] + 5) begin
                rollback();
                return -1;
              end
            end
          end
          present[j] = 1'b1;
          time_of[j] = t;
          last       = t;
          t += 1 + pick(operation.gap_low, operation.gap_high);
        end
      end

      // operand captures
      result_known = 1'b1;
      for (int i = 0; i < 3; i++) begin
        int buffer;
        buffer = 3 * p + i;
        foreach (operation.order[n]) begin
          int w;
          w = operation.order[n];
          if (!operation.source[i].forward) begin
            int low;
            int capture;
            int s;
            int ws;
            s   = operation.source[i].index;
            ws  = operation.source[i].word[w];
            low = (last_use[buffer][w][0] > last_use[buffer][w][1]) ? last_use[buffer][w][0] : last_use[buffer][w][1];
            capture = place_capture(buffer, w, s, ws, low, time_of[2*w] - 1, operation.place);
            if (capture < 0) begin
              rollback();
              return -1;
            end
            if (capture == low) begin
              cover_window_start++;
            end
            result_known &= known[s][ws];
          end else begin
            job_t producer;
            producer = jobs[operation.source[i].index];
            result_known &= producer.known;
            for (int h = 0; h < 2; h++) begin
              int j;
              int capture;
              j       = 2 * w + h;
              capture = producer.start_at[j] + 4;
              if (capture < last_use[buffer][w][h] || capture_used[capture][buffer] || !usable(capture)) begin
                rollback();
                return -1;
              end
              touch(capture);
              capture_used[capture][buffer]      = 1'b1;
              command[capture].obuf[buffer].en   = 1'b1;
              command[capture].obuf[buffer].src  = SRC_W'(BANKS + producer.pipe);
              command[capture].obuf[buffer].word = 3'(w);
              command[capture].obuf[buffer].half = 1'(h);
            end
          end
        end
      end

      // result words and their write delays
      foreach (operation.order[n]) begin
        int               w;
        int               bank;
        logic [ROW_W-1:0] row;
        int               result;
        int               choice;
        w      = operation.order[n];
        bank   = int'(bank_of(REG_W'(operation.dest), 2'(w)));
        row    = row_of(REG_W'(operation.dest), 2'(w));
        result = time_of[2*w+1] + 4;
        choice = -1;
        for (int attempt = 0; attempt < 3; attempt++) begin
          int d;
          int write;
          d     = (operation.slip_choice >= 0) ? (operation.slip_choice + attempt) % 3 : attempt;
          write = result + 1 + d;
          if (write_free(write, bank, row) && write > last_read[operation.dest][w] &&
              write > last_write[operation.dest][w]) begin
            choice = d;
            break;
          end
        end
        if (choice < 0) begin
          rollback();
          return -1;
        end
        slips[w] = choice;
        reserve_write(result + 1 + choice, bank, row);
      end

      // Start commands. An even element carries another slip, which the lane must ignore.
      for (int j = 0; j < 8; j++) begin
        logic [3:0] element_flags;
        if (!present[j]) begin
          continue;
        end
        element_flags = operation.element_flags ? 4'(random32()) : operation.flags;
        t = time_of[j];
        touch(t);
        start_used[t][p]                   = 1'b1;
        command[t].pipe[p].valid           = 1'b1;
        command[t].pipe[p].elem            = 3'(j);
        command[t].pipe[p].bf16            = element_flags[3];
        command[t].pipe[p].round_zero      = element_flags[2];
        command[t].pipe[p].neg_prod        = element_flags[1];
        command[t].pipe[p].neg_add         = element_flags[0];
        command[t].pipe[p].dest            = REG_W'(operation.dest);
        command[t].pipe[p].slip            = (j % 2 == 1) ? 2'(slips[j/2]) : 2'((slips[j/2] + pick(1, 2)) % 3);
        flags[j]                           = element_flags;
      end
      commit();

      // bookkeeping
      for (int i = 0; i < 3; i++) begin
        if (!operation.source[i].forward) begin
          foreach (operation.order[n]) begin
            int w;
            int s;
            int ws;
            int c;
            w  = operation.order[n];
            s  = operation.source[i].index;
            ws = operation.source[i].word[w];
            for (c = time_of[2*w] - 1; c > 0; c--) begin
              if (command[c].obuf[3*p+i].en && command[c].obuf[3*p+i].word == 3'(w)) begin
                break;
              end
            end
            cover_bank_half[3*p+i][command[c].obuf[3*p+i].half]++;
            if (c - 1 > last_read[s][ws]) begin
              last_read[s][ws] = c - 1;
            end
          end
        end else begin
          job_t producer;
          producer = jobs[operation.source[i].index];
          for (int j = 0; j < 8; j++) begin
            int distance;
            if (!present[j]) begin
              continue;
            end
            cover_forward[producer.pipe][p][i][j%2]++;
            distance = time_of[j] - producer.start_at[j];
            cover_distance[distance > 9 ? 9 : distance]++;
          end
        end
      end
      for (int j = 0; j < 8; j++) begin
        int idle_before;
        int idle_after;
        if (!present[j]) begin
          continue;
        end
        for (int k = 0; k < 3; k++) begin
          last_use[3*p+k][j/2][j%2] = time_of[j];
        end
        idle_before = 0;
        while (idle_before < 5 && time_of[j] - idle_before - 1 > 0 && !start_used[time_of[j] - idle_before - 1][p]) begin
          idle_before++;
        end
        idle_after = 0;
        while (idle_after < 5 && !start_used[time_of[j] + idle_after + 1][p]) begin
          idle_after++;
        end
        cover_gap_before[p][idle_before > 4 ? 4 : idle_before]++;
        cover_gap_after[p][idle_after > 4 ? 4 : idle_after]++;
        cover_flags[flags[j]]++;
      end
      foreach (operation.order[n]) begin
        int w;
        int write;
        w     = operation.order[n];
        write = time_of[2*w+1] + 5 + slips[w];
        cover_slip[p][slips[w]]++;
        if (write == last_read[operation.dest][w] + 1) begin
          cover_tight_write++;
        end
        ready[operation.dest][w]      = write + 1;
        last_write[operation.dest][w] = write;
        known[operation.dest][w]      = result_known;
        observed[operation.dest][w]   = 1'b0;
      end
      pipe_free[p] = last + 1;

      job.pipe = p;
      job.dest = operation.dest;
      job.known = result_known;
      for (int j = 0; j < 8; j++) begin
        job.start_at[j]    = time_of[j];
        job.present[j] = present[j];
      end
      jobs.push_back(job);
      return jobs.size() - 1;
    endfunction

    function int place_fma(input fma_t operation, input int earliest, input int reach = 60);
      int job;
      for (int first = earliest; first < earliest + reach; first++) begin
        job = try_fma(operation, first);
        if (job >= 0) begin
          return job;
        end
      end
      return -1;
    endfunction

    // ========================================================================
    // Stores
    // ========================================================================

    // Word w of the register goes through buffer word slots[w] and is taken
    // by the station one to `spread` + 1 cycles after the word before.
    function bit try_store(input int register_index, input int first, input int slots [4], input int order [4],
                           input int spread, input place_t place);
      int c;
      int takes [4];
      c = first;
      for (int n = 0; n < 4; n++) begin
        int w;
        int slot;
        int capture;
        w    = order[n];
        slot = slots[w];
        if (!usable(c) || store_used[c]) begin
          rollback();
          return 1'b0;
        end
        capture = place_capture(OBUF_STORE, slot, register_index, w, last_use[OBUF_STORE][slot][0], c - 1, place);
        if (capture < 0) begin
          rollback();
          return 1'b0;
        end
        touch(c);
        store_used[c]       = 1'b1;
        command[c].st_en    = 1'b1;
        command[c].st_word  = 3'(slot);
        takes[w]            = c;
        if (capture == c - 1) begin
          cover_store_next++;
        end
        if (capture == last_use[OBUF_STORE][slot][0]) begin
          cover_window_start++;
        end
        c += 1 + pick(0, spread);
      end
      commit();
      for (int w = 0; w < 4; w++) begin
        int slot;
        slot = slots[w];
        for (int k = takes[w] - 1; k > 0; k--) begin
          if (command[k].obuf[OBUF_STORE].en && command[k].obuf[OBUF_STORE].word == 3'(slot)) begin
            cover_bank_half[OBUF_STORE][command[k].obuf[OBUF_STORE].half]++;
            if (k - 1 > last_read[register_index][w]) begin
              last_read[register_index][w] = k - 1;
            end
            break;
          end
        end
        last_use[OBUF_STORE][slot] = '{takes[w], takes[w]};
        cover_buffer[OBUF_STORE][slot]++;
        observed[register_index][w] = 1'b1;
      end
      return 1'b1;
    endfunction

    int next_set = 0;

    function int store_register(input int register_index, input int earliest, input int set = -1,
                                input int spread = 0, input place_t place = PLACE_LATE,
                                input bit mixed = 1'b0);
      int slots [4];
      int order [4];
      int chosen;
      chosen = (set < 0) ? next_set : set;
      next_set = 1 - chosen;
      for (int w = 0; w < 4; w++) begin
        slots[w] = 4 * chosen + w;
        order[w] = w;
      end
      if (mixed) begin
        // any slot for any word, in any order
        for (int w = 3; w > 0; w--) begin
          int other;
          int swap;
          other = pick(0, w);
          swap = order[w]; order[w] = order[other]; order[other] = swap;
        end
        for (int w = 0; w < 4; w++) begin
          slots[w] = pick(0, STORE_WORDS - 1);
          for (int v = 0; v < w; v++) begin
            if (slots[v] == slots[w]) begin
              slots[w] = (slots[w] + 1) % STORE_WORDS;
              v = -1;
            end
          end
        end
      end
      for (int first = earliest; first < CYCLES - 20; first++) begin
        if (try_store(register_index, first, slots, order, spread, place)) begin
          return first;
        end
      end
      bench_error($sformatf("no room to store r%0d", register_index));
      return CYCLES;
    endfunction

    // Every register word written since its last store goes out.
    function int store_unobserved(input int earliest, input bit mixed);
      int at;
      at = earliest;
      for (int r = 0; r < REGS; r++) begin
        bit pending;
        pending = 1'b0;
        for (int w = 0; w < 4; w++) begin
          pending |= known[r][w] && !observed[r][w];
        end
        if (pending) begin
          at = store_register(r, at, -1, mixed ? 2 : 0, mixed ? PLACE_ANY : PLACE_LATE, mixed);
          at += mixed ? pick(0, 3) : 2;
        end
      end
      return at;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // rst_n is low for `length` edges from `first`. No command around the
    // pulse has a valid bit, but those at its end point every pipe, the load
    // station and the buffers at the bait register, so a lane that leaves
    // reset with a stale valid bit overwrites it. Commands deep inside a long
    // pulse carry random valid bits, which the lane must drop.
    function int pulse_reset(input int earliest, input int length);
      int first;
      int last;

      // after every command already placed
      first = earliest;
      for (int c = earliest; c < CYCLES; c++) begin
        if (command[c].rd_en != '0 || command[c].ld_en || command[c].st_en || start_used[c] != '0 ||
            capture_used[c] != '0) begin
          first = c + 3;
        end
      end
      last = first + length - 1;
      for (int c = first; c <= last; c++) begin
        reset_low[c] = 1'b1;
      end

      // writes still due from before the reset are dropped with it
      for (int c = first; c < first + 8 && c < HORIZON; c++) begin
        write_used[c] = '0;
      end
      for (int c = first - 2; c <= last + 2; c++) begin
        quiet[c] = 1'b1;
      end
      for (int c = first + 2; c <= last - 2; c++) begin
        logic [7*32-1:0] bits;
        for (int n = 0; n < 7; n++) begin
          bits[32*n +: 32] = random32();
        end
        command[c] = cmd_t'(CMD_W'(bits));
      end
      for (int c = (last - 3 > first - 2) ? last - 3 : first - 2; c <= last + 2; c++) begin
        for (int p = 0; p < FMA_PIPES; p++) begin
          command[c].pipe[p]      = '0;
          command[c].pipe[p].elem = 3'(2 * pick(0, 3) + 1);
          command[c].pipe[p].dest = REG_W'(BAIT);
          command[c].pipe[p].slip = 2'd2;
        end
        command[c].rd_en   = '0;
        command[c].ld_en   = 1'b0;
        command[c].st_en   = 1'b0;
        command[c].ld_dest = REG_W'(BAIT);
        command[c].ld_word = 2'(pick(0, 3));
        for (int k = 0; k < OBUFS; k++) begin
          command[c].obuf[k].en = 1'b0;
        end
      end
      cover_reset_lengths.push_back(length);

      // every register, buffer and pipe starts over
      epoch = last + 2;
      for (int r = 0; r < REGS; r++) begin
        for (int w = 0; w < 4; w++) begin
          known[r][w]    = 1'b0;
          observed[r][w] = 1'b1;
          ready[r][w]    = epoch + 1;
        end
      end
      for (int k = 0; k < OBUFS; k++) begin
        for (int w = 0; w < STORE_WORDS; w++) begin
          last_use[k][w] = '{epoch, epoch};
        end
      end
      for (int p = 0; p < FMA_PIPES; p++) begin
        pipe_free[p] = epoch + 1;
      end
      jobs.delete();

      // bait words first, so that a late write from before the reset lands on them
      bf16_data[BAIT] = 1'b0;
      if (try_load(BAIT, epoch + 1, 4'hF, 0)) begin
        cover_bait++;
      end else begin
        bench_error($sformatf("no bait load after the reset at cycle %0d", first));
      end
      return epoch + 6;
    endfunction

    // ========================================================================
    // Program pieces
    // ========================================================================

    int free_registers [$];

    function int next_dest();
      int r;
      r = free_registers.pop_front();
      free_registers.push_back(r);
      return r;
    endfunction

    function int known_register(input int avoid = -1);
      for (int attempt = 0; attempt < 400; attempt++) begin
        int r;
        r = pick(0, REGS - 1);
        if (r != avoid && r != BAIT && known[r][0] && known[r][1] && known[r][2] && known[r][3]) begin
          return r;
        end
      end
      return -1;
    endfunction

    // A register that other work reads about now, so that the new word is
    // written right after the last read of the old one.
    function int recently_read(input int earliest);
      int found [$];
      for (int r = 0; r < REGS; r++) begin
        if (r != BAIT && last_read[r][0] >= earliest - 4 && last_read[r][0] > epoch) begin
          found.push_back(r);
        end
      end
      return (found.size() == 0) ? -1 : found[pick(0, found.size() - 1)];
    endfunction

    function void shuffle_order(inout int order [$]);
      for (int n = order.size() - 1; n > 0; n--) begin
        int other;
        int swap;
        other = pick(0, n);
        swap = order[n]; order[n] = order[other]; order[other] = swap;
      end
    endfunction

    // A random FMA from known registers on a random pipe. Sources are recent
    // jobs (forwarded) or registers.
    function int random_fma(input int earliest, input int gap_high, input int forward_percent,
                            input bit element_flags);
      fma_t operation;
      int   job;
      int   dest;
      dest = chance(25) ? recently_read(earliest) : -1;
      if (dest < 0) begin
        dest = next_dest();
      end
      operation = new_fma(pick(0, FMA_PIPES - 1), dest);
      for (int i = 0; i < 3; i++) begin
        int producer;
        producer = -1;
        if (jobs.size() > 0 && chance(forward_percent)) begin
          producer = pick(jobs.size() > 4 ? jobs.size() - 4 : 0, jobs.size() - 1);
        end
        if (producer >= 0) begin
          operation.source[i] = forward_source(producer);
        end else begin
          int r;
          r = known_register(dest);
          if (r < 0) begin
            return -1;
          end
          operation.source[i] = bank_source(r);
          if (chance(15)) begin
            for (int w = 0; w < 4; w++) begin
              operation.source[i].word[w] = pick(0, 3);
            end
          end
        end
      end
      if (chance(50)) begin
        shuffle_order(operation.order);
      end
      if (chance(10)) begin
        void'(operation.order.pop_back());
      end
      operation.gap_low       = 0;
      operation.gap_high      = gap_high;
      operation.element_flags = element_flags;
      operation.flags         = 4'(random32());
      operation.slip_choice   = chance(50) ? -1 : pick(0, 2);
      operation.place         = place_t'(pick(0, 2));
      job = place_fma(operation, earliest, 40);
      if (job < 0) begin
        // forwarded sources out of reach are replaced by registers
        for (int i = 0; i < 3; i++) begin
          if (operation.source[i].forward) begin
            int r;
            r = known_register(dest);
            if (r < 0) begin
              return -1;
            end
            operation.source[i] = bank_source(r);
          end
        end
        job = place_fma(operation, earliest, 60);
      end
      return job;
    endfunction

    function int load_batch(input int earliest, input int count, input int bf16_percent, input int spread);
      int at;
      at = earliest;
      for (int n = 0; n < count; n++) begin
        int r;
        bit packed_bf16;
        int idle;
        r           = next_dest();
        packed_bf16 = chance(bf16_percent);
        at          = load_register(r, at, packed_bf16, spread);
        idle        = pick(0, spread);
        at         += 4 + idle;
      end
      return at;
    endfunction

    // ========================================================================
    // Tests
    // ========================================================================

    // Bank operands on every pipe and input with every flag combination and
    // word order, forwarding from every pipe into every input of every pipe
    // at distances 5 to 8, cancelling sums, writes right after the last read
    // of the old word, and the store buffer's two sets.
    function int program_directed(input int start);
      int at;
      int job;
      at = load_batch(start, 18, 30, 0);
      for (int n = 0; n < 16; n++) begin
        fma_t operation;
        operation = new_fma(n % FMA_PIPES, next_dest());
        for (int i = 0; i < 3; i++) begin
          operation.source[i] = bank_source(known_register());
        end
        operation.flags = 4'(n);
        for (int w = 0; w < 4; w++) begin
          operation.order[w] = (w + n) % 4;
        end
        operation.slip_choice = (n / 3) % 3;
        operation.place       = (n % 4 == 0) ? PLACE_EARLY : PLACE_LATE;
        job = place_fma(operation, at);

        // A source can be an earlier result whose write is still far off.
        if (job < 0) begin
          job = place_fma(operation, at, 400);
        end
        if (job < 0) begin
          bench_error($sformatf("directed FMA %0d not placed", n));
        end
        at += 3;
      end
      at = store_unobserved(at + 10, 1'b0);

      // Forwarding: a producer, then a consumer on every pipe input. A
      // consumer on the producer's own pipe waits for it, at distance 8.
      for (int n = 0; n < 27; n++) begin
        fma_t producer;
        fma_t consumer;
        int   source_pipe;
        int   pipe;
        int   input_index;
        int   distance;
        int   made;
        source_pipe = n / 9;
        pipe        = (n / 3) % 3;
        input_index = n % 3;
        distance    = (pipe == source_pipe) ? 8 : 5 + n % 4;
        producer = new_fma(source_pipe, next_dest());
        for (int i = 0; i < 3; i++) begin
          producer.source[i] = bank_source(known_register());
        end
        producer.flags = 4'(random32());
        for (int w = 0; w < 4; w++) begin
          producer.order[w] = (w + n) % 4;
        end

        // Results forwarded into the producer's own buffers meet its late
        // captures of the last words, so those are placed early.
        producer.place = (pipe == source_pipe) ? PLACE_EARLY : PLACE_LATE;
        made = place_fma(producer, (pipe_free[pipe] + 4 > at) ? pipe_free[pipe] + 4 : at, 200);
        if (made < 0) begin
          bench_error($sformatf("forwarding %0d: producer not placed", n));
          continue;
        end
        consumer = new_fma(pipe, next_dest());
        for (int i = 0; i < 3; i++) begin
          consumer.source[i] = (i == input_index) ? forward_source(made) : bank_source(known_register());
        end
        consumer.flags = 4'(random32());
        consumer.order = producer.order;
        job = place_fma(consumer, jobs[made].start_at[2 * producer.order[0]] + distance, 1);
        if (job < 0) begin
          job = place_fma(consumer, jobs[made].start_at[2 * producer.order[0]] + distance, 30);
        end
        if (job < 0) begin
          bench_error($sformatf("forwarding %0d: consumer not placed", n));
        end
        at = jobs[made].start_at[2 * producer.order[0]] + 2;
      end
      // Products less their own rounded value, so that the sum cancels to
      // its last bits and the leading zero count runs across the window.
      // Each pipe takes both forms with both rounding modes.
      for (int n = 0; n < 12; n++) begin
        fma_t              operation;
        int                factors [2];
        int                rounded;
        logic [WORD_W-1:0] words [3][4];
        bit                packed_bf16;
        packed_bf16 = ((n / 3) % 2 == 1);
        for (int w = 0; w < 4; w++) begin
          words[0][w] = random_word(packed_bf16);
          words[1][w] = random_word(packed_bf16);
          for (int h = 0; h < 2; h++) begin
            words[2][w][32*h +: 32] = fma(words[0][w][32*h +: 32], words[1][w][32*h +: 32], '0, packed_bf16,
                                          n % 2 == 1, 1'b0, 1'b0);
          end
        end
        use_given = 1'b1;
        for (int k = 0; k < 2; k++) begin
          factors[k] = next_dest();
          given      = words[k];
          at = load_register(factors[k], at, packed_bf16) + 2;
        end
        rounded = next_dest();
        given   = words[2];
        at = load_register(rounded, at, packed_bf16) + 2;
        use_given = 1'b0;
        operation = new_fma(n % FMA_PIPES, next_dest());
        operation.source[0] = bank_source(factors[0]);
        operation.source[1] = bank_source(factors[1]);
        operation.source[2] = bank_source(rounded);
        operation.flags     = {packed_bf16, 1'(n / 6), 1'b0, 1'b1};
        if (place_fma(operation, at, 40) < 0) begin
          bench_error($sformatf("cancelling FMA %0d not placed", n));
        end
      end

      // A register stored, then written again from the first cycle after
      // the store's last read of each word.
      for (int n = 0; n < 6; n++) begin
        fma_t operation;
        int   target;
        int   taken;
        target = known_register();
        taken  = store_register(target, at, -1, 0, PLACE_LATE);
        operation = new_fma(n % FMA_PIPES, target);
        for (int i = 0; i < 3; i++) begin
          operation.source[i] = bank_source(known_register(target));
        end
        operation.flags = 4'(random32());
        operation.place = PLACE_EARLY;
        if (place_fma(operation, taken - 12, 40) < 0) begin
          bench_error($sformatf("write after read %0d not placed", n));
        end
        at = taken + 3;
      end

      at = store_unobserved(at + 12, 1'b0);
      at = store_unobserved(at + 4, 1'b1);
      return at;
    endfunction

    // Starts with idle cycles between elements in every pattern, flags drawn
    // for every element, and forwarding across the gaps.
    function int program_gaps(input int start);
      int at;
      at = load_batch(start, 16, 40, 1);
      for (int n = 0; n < 90; n++) begin
        int gap_high;
        gap_high = (n % 3 == 0) ? 6 : (n % 3 == 1) ? 2 : 1;
        void'(random_fma(at, gap_high, 30, 1'b1));
        at += pick(1, 6);
        if (n % 30 == 29) begin
          at = store_unobserved(at + 8, n % 60 == 59);
          at = load_batch(at, 4, 40, 1);
        end
      end
      at = store_unobserved(at + 8, 1'b1);
      return at;
    endfunction

    // rst_n pulses of several lengths with work in flight, then new work.
    function int program_resets(input int start);
      int at;
      int lengths [6] = '{1, 2, 3, 5, 8, 13};
      at = start;
      foreach (lengths[n]) begin
        at = load_batch(at, 8, 30, 1);
        for (int k = 0; k < 10; k++) begin
          void'(random_fma(at, (k % 2) ? 2 : 0, 30, k % 3 == 0));
          at += pick(1, 4);
        end
        at = store_unobserved(at + 6, n % 2 == 1);

        // a pulse while pipes, delayed writes and stores are busy
        for (int k = 0; k < 6; k++) begin
          void'(random_fma(at, 1, 20, 1'b0));
          at += 2;
        end
        for (int r = 0; r < 2; r++) begin
          int s;
          s = known_register();
          if (s >= 0) begin
            void'(store_register(s, at - 6, -1, 1));
          end
        end
        at = pulse_reset(at + 3, lengths[n]);
        at = store_register(BAIT, at + 4, -1, 0) + 6;
      end
      at = load_batch(at, 6, 30, 0);
      for (int k = 0; k < 12; k++) begin
        void'(random_fma(at, 1, 30, 1'b1));
        at += 3;
      end
      at = store_unobserved(at + 8, 1'b1);
      return at;
    endfunction

    function int program_random(input int start);
      int at;
      at = load_batch(start, 12, 30, 1);
      while (at < RANDOM_END) begin
        int choice;
        choice = pick(0, 99);
        if (choice < 60) begin
          int  gap_high;
          bit  element_flags;
          gap_high      = pick(0, 3);
          element_flags = chance(50);
          void'(random_fma(at, gap_high, 35, element_flags));
          at += pick(1, 4);
        end else if (choice < 75) begin
          at = load_batch(at - pick(0, 3), 1, 30, 2);
        end else if (choice < 90) begin
          int s;
          s = known_register();
          if (s >= 0) begin
            int     back;
            int     spread;
            place_t place;
            bit     mixed;
            back   = pick(0, 10);
            spread = pick(0, 2);
            place  = place_t'(pick(0, 2));
            mixed  = chance(50);
            void'(store_register(s, at - back, -1, spread, place, mixed));
          end
        end else if (choice < 93 && at < RANDOM_END - 200) begin
          at = pulse_reset(at + 8, pick(1, 6));
        end else begin
          at = store_unobserved(at, chance(50));
        end
      end
      at = store_unobserved(at + 8, 1'b1);
      return at;
    endfunction

    // ========================================================================
    // Cases for every seed
    // ========================================================================

    function bit known_sources(inout fma_t operation);
      for (int i = 0; i < 3; i++) begin
        int r;
        r = known_register(operation.dest);
        if (r < 0) begin
          return 1'b0;
        end
        operation.source[i] = bank_source(r);
      end
      return 1'b1;
    endfunction

    // Random placement misses a few coverage points on some seeds, so each
    // run ends with them, every case retried until its count moves. The
    // cases draw from a stream of their own, which leaves every earlier and
    // later draw of the seed as it was.
    function int place_certain_cases(input int start);
      logic [63:0] main_state;
      int          at;
      int          reached;
      main_state   = random_state;
      random_state = main_state ^ 64'hA076_1D64_78BD_642F;
      void'(random32());
      at = start;

      // every slip on every pipe
      for (int p = 0; p < FMA_PIPES; p++) begin
        for (int d = 0; d < 3; d++) begin
          reached = cover_slip[p][d];
          for (int attempt = 0; attempt < 8 && cover_slip[p][d] == reached; attempt++) begin
            fma_t operation;
            operation = new_fma(p, next_dest());
            if (!known_sources(operation)) begin
              break;
            end
            operation.flags       = 4'(random32());
            operation.slip_choice = d;
            void'(place_fma(operation, (pipe_free[p] > at) ? pipe_free[p] : at, 60));
            at += 2;
          end
        end
      end

      // every idle gap before and after an element on every pipe
      for (int p = 0; p < FMA_PIPES; p++) begin
        for (int g = 0; g <= 4; g++) begin
          int reached_after;
          reached       = cover_gap_before[p][g];
          reached_after = cover_gap_after[p][g];
          for (int attempt = 0;
               attempt < 8 && (cover_gap_before[p][g] == reached || cover_gap_after[p][g] == reached_after);
               attempt++) begin
            fma_t operation;
            operation = new_fma(p, next_dest());
            if (!known_sources(operation)) begin
              break;
            end
            operation.flags         = 4'(random32());
            operation.element_flags = 1'b1;
            operation.gap_low       = g;
            operation.gap_high      = g;
            void'(place_fma(operation, (pipe_free[p] > at) ? pipe_free[p] : at, 60));
            at += 2;
          end
        end
      end

      // A register stored, then written from the cycle after its last read.
      // The store waits for the pipe, so that the write, not the pipe, sets
      // the first start.
      reached = cover_tight_write;
      for (int attempt = 0; attempt < 8 && cover_tight_write == reached; attempt++) begin
        fma_t operation;
        int   pipe;
        int   target;
        int   earliest;
        int   taken;
        pipe   = attempt % FMA_PIPES;
        target = known_register();
        if (target < 0) begin
          break;
        end
        earliest  = (pipe_free[pipe] + 12 > at) ? pipe_free[pipe] + 12 : at;
        taken     = store_register(target, earliest, -1, 0, PLACE_LATE);
        operation = new_fma(pipe, target);
        if (!known_sources(operation)) begin
          break;
        end
        operation.flags = 4'(random32());
        operation.place = PLACE_EARLY;
        void'(place_fma(operation, taken - 12, 40));
        at = taken + 3;
      end

      at = store_unobserved(at + 8, 1'b0);
      random_state = main_state;
      return at;
    endfunction

    // ========================================================================
    // Idle fields
    // ========================================================================

    // Every field that no enable or valid bit covers is random. Around a
    // reset the pipe and load fields keep the bait register.
    function void fill_idle_fields();
      for (int c = 0; c < HORIZON; c++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (!command[c].rd_en[b]) begin
            command[c].rd_row[b] = ROW_W'(random32());
          end
        end
        for (int k = 0; k < OBUFS; k++) begin
          if (!command[c].obuf[k].en) begin
            command[c].obuf[k] = obuf_cmd_t'({1'b0, 8'(random32())});
          end
        end
        if (!command[c].st_en) begin
          command[c].st_word = 3'(random32());
        end
        if (quiet[c]) begin
          continue;
        end
        for (int p = 0; p < FMA_PIPES; p++) begin
          if (!command[c].pipe[p].valid) begin
            command[c].pipe[p] = pipe_cmd_t'({1'b0, 17'(random32())});
          end
        end
        if (!command[c].ld_en) begin
          command[c].ld_dest = REG_W'(random32());
          command[c].ld_word = 2'(random32());
          load_data[c][31:0]  = random32();
          load_data[c][63:32] = random32();
        end
      end
    endfunction

    // ========================================================================
    // Lane model
    // ========================================================================

    // The model runs the whole program before the lane does and gives the
    // store station word of every cycle. Every value carries an unknown
    // flag, since a two-state simulator has no 'x: bank and buffer contents
    // after a reset, results of unknown operands, and the station before its
    // first store are unknown.

    expect_t           expect_kind  [HORIZON];
    logic [WORD_W-1:0] expect_store [HORIZON];
    int                checked_words;

    word_t memory [BANKS][BANK_ROWS];
    word_t bank_out [BANKS];
    bit    bank_read [BANKS];
    elem_t operand_buffer [OBUF_STORE][OBUF_WORDS][2];
    word_t store_buffer [STORE_WORDS];
    word_t station;
    bit    station_held;

    bit               result_valid [FMA_PIPES][HORIZON];
    elem_t            result_value [FMA_PIPES][HORIZON];
    logic [2:0]       result_elem  [FMA_PIPES][HORIZON];
    logic [REG_W-1:0] result_dest  [FMA_PIPES][HORIZON];
    logic [1:0]       result_slip  [FMA_PIPES][HORIZON];
    elem_t            pair [FMA_PIPES];
    bit               pair_full [FMA_PIPES];

    bit               write_valid [HORIZON][BANKS];
    logic [ROW_W-1:0] write_at    [HORIZON][BANKS];
    word_t            write_word  [HORIZON][BANKS];

    localparam word_t UNKNOWN_WORD = '{unknown: 1'b1, value: '0};
    localparam elem_t UNKNOWN_ELEM = '{unknown: 1'b1, value: '0};

    function void model_write(input int c, input int bank, input logic [ROW_W-1:0] row, input word_t data,
                              input string who);
      if (c >= HORIZON) begin
        return;
      end
      if (write_valid[c][bank]) begin
        bench_error($sformatf("cycle %0d: two writers of bank %0d (%s)", c, bank, who));
      end
      write_valid[c][bank] = 1'b1;
      write_at[c][bank]    = row;
      write_word[c][bank]  = data;
    endfunction

    function void model_clear();
      for (int b = 0; b < BANKS; b++) begin
        for (int row = 0; row < BANK_ROWS; row++) begin
          memory[b][row] = UNKNOWN_WORD;
        end
        bank_out[b]  = UNKNOWN_WORD;
        bank_read[b] = 1'b0;
      end
      for (int k = 0; k < OBUF_STORE; k++) begin
        for (int w = 0; w < OBUF_WORDS; w++) begin
          operand_buffer[k][w] = '{UNKNOWN_ELEM, UNKNOWN_ELEM};
        end
      end
      for (int w = 0; w < STORE_WORDS; w++) begin
        store_buffer[w] = UNKNOWN_WORD;
      end
      for (int p = 0; p < FMA_PIPES; p++) begin
        pair[p]      = UNKNOWN_ELEM;
        pair_full[p] = 1'b0;
      end
    endfunction

    function void run_model();
      checked_words = 0;
      model_clear();
      station      = UNKNOWN_WORD;
      station_held = 1'b0;
      for (int c = 0; c < HORIZON; c++) begin
        cmd_t  cmd;
        word_t next_out [BANKS];
        bit    next_read [BANKS];
        word_t next_station;
        bit    in_reset;
        bit    reset_start;

        // The lane may act on a command up to two cycles after rst_n is
        // sampled low. Those commands are quiet, and all in flight is dropped.
        in_reset    = reset_low[c] || (c >= 1 && reset_low[c-1]) || (c >= 2 && reset_low[c-2]);
        reset_start = reset_low[c] && (c == 0 || !reset_low[c-1]);

        // The station may take a last word at the first reset edge, and holds
        // from then until the first store after the reset.
        if (reset_start || (c >= 1 && reset_low[c-1] && (c == 1 || !reset_low[c-2]))) begin
          expect_kind[c] = EXPECT_NONE;
          station_held   = 1'b1;
          station        = UNKNOWN_WORD;
        end else if (station_held) begin
          expect_kind[c] = EXPECT_HOLD;
        end else if (!station.unknown) begin
          expect_kind[c] = EXPECT_VALUE;
          if (c >= 1 && command[c-1].st_en) begin
            checked_words++;
          end
        end else begin
          expect_kind[c] = EXPECT_NONE;
        end
        expect_store[c] = station.value;

        if (in_reset) begin
          model_clear();
          for (int p = 0; p < FMA_PIPES; p++) begin
            for (int t = c; t < HORIZON; t++) begin
              result_valid[p][t] = 1'b0;
            end
          end
          for (int t = c; t < HORIZON; t++) begin
            for (int b = 0; b < BANKS; b++) begin
              write_valid[t][b] = 1'b0;
            end
          end
          continue;
        end

        cmd = command[c];

        // bank reads at the end of the cycle, before this cycle's writes land
        for (int b = 0; b < BANKS; b++) begin
          next_out[b]  = UNKNOWN_WORD;
          next_read[b] = 1'b0;
          if (cmd.rd_en[b]) begin
            next_read[b] = 1'b1;
            next_out[b]  = memory[b][cmd.rd_row[b]];
            if (write_valid[c][b] && write_at[c][b] == cmd.rd_row[b]) begin
              bench_error($sformatf("cycle %0d: bank %0d row %0d read and written at one edge", c, b, cmd.rd_row[b]));
              next_out[b] = UNKNOWN_WORD;
            end
          end
        end

        // pipe starts take the buffers as they stand in this cycle
        for (int p = 0; p < FMA_PIPES; p++) begin
          if (cmd.pipe[p].valid && c + 4 < HORIZON) begin
            elem_t a;
            elem_t b;
            elem_t addend;
            int    j;
            j      = int'(cmd.pipe[p].elem);
            a      = operand_buffer[3*p][j/2][j%2];
            b      = operand_buffer[3*p+1][j/2][j%2];
            addend = operand_buffer[3*p+2][j/2][j%2];
            result_valid[p][c+4]         = 1'b1;
            result_value[p][c+4].unknown = a.unknown || b.unknown || addend.unknown;
            result_value[p][c+4].value   = fma(a.value, b.value, addend.value, cmd.pipe[p].bf16,
                                               cmd.pipe[p].round_zero, cmd.pipe[p].neg_prod, cmd.pipe[p].neg_add);
            result_elem[p][c+4]          = cmd.pipe[p].elem;
            result_dest[p][c+4]          = cmd.pipe[p].dest;
            result_slip[p][c+4]          = cmd.pipe[p].slip;
          end
        end

        // results in their registers: pairing, then the bank write register
        for (int p = 0; p < FMA_PIPES; p++) begin
          if (!result_valid[p][c]) begin
            continue;
          end
          if (!result_elem[p][c][0]) begin
            pair[p]      = result_value[p][c];
            pair_full[p] = 1'b1;
          end else begin
            logic [1:0] w;
            word_t      data;
            if (!pair_full[p]) begin
              bench_error($sformatf("cycle %0d: pipe %0d completes a word with no even element", c, p));
            end
            if (result_slip[p][c] == 2'd3) begin
              bench_error($sformatf("cycle %0d: pipe %0d slip 3", c, p));
            end
            w            = result_elem[p][c][2:1];
            data.unknown = result_value[p][c].unknown || pair[p].unknown;
            data.value   = {result_value[p][c].value, pair[p].value};
            model_write(c + 1 + int'(result_slip[p][c]), int'(bank_of(result_dest[p][c], w)),
                        row_of(result_dest[p][c], w), data, $sformatf("pipe %0d", p));
            pair_full[p] = 1'b0;
          end
        end

        // load station
        if (cmd.ld_en) begin
          model_write(c + 1, int'(bank_of(cmd.ld_dest, cmd.ld_word)), row_of(cmd.ld_dest, cmd.ld_word),
                      '{unknown: 1'b0, value: load_data[c]}, "load");
        end

        // the store station takes the buffer word as it stands
        next_station = station;
        if (cmd.st_en) begin
          next_station = store_buffer[cmd.st_word];
          station_held = 1'b0;
        end

        // captures at the end of the cycle
        for (int k = 0; k < OBUFS; k++) begin
          int source;
          if (!cmd.obuf[k].en) begin
            continue;
          end
          source = int'(cmd.obuf[k].src);
          if (source < BANKS) begin
            if (!bank_read[source]) begin
              bench_error($sformatf("cycle %0d: buffer %0d captures bank %0d, not read", c, k, source));
            end
            if (k == OBUF_STORE) begin
              store_buffer[cmd.obuf[k].word] = bank_out[source];
            end else begin
              operand_buffer[k][cmd.obuf[k].word[1:0]] = '{
                '{unknown: bank_out[source].unknown, value: bank_out[source].value[31:0]},
                '{unknown: bank_out[source].unknown, value: bank_out[source].value[63:32]}};
            end
          end else if (source < BANKS + FMA_PIPES && k != OBUF_STORE) begin
            if (!result_valid[source - BANKS][c]) begin
              bench_error($sformatf("cycle %0d: buffer %0d forwards an empty pipe %0d", c, k, source - BANKS));
            end
            operand_buffer[k][cmd.obuf[k].word[1:0]][cmd.obuf[k].half] = result_value[source - BANKS][c];
          end else begin
            bench_error($sformatf("cycle %0d: buffer %0d source %0d", c, k, source));
          end
        end

        // bank writes land at the end of the cycle
        for (int b = 0; b < BANKS; b++) begin
          if (write_valid[c][b]) begin
            memory[b][write_at[c][b]] = write_word[c][b];
          end
          bank_out[b]  = next_out[b];
          bank_read[b] = next_read[b];
        end
        station = next_station;
      end
    endfunction

    // ========================================================================
    // Program checks and coverage
    // ========================================================================

    int missing = 0;

    function void need(input bit condition, input string what);
      if (!condition) begin
        missing++;
        $display("COVERAGE MISSING: %s", what);
      end
    endfunction

    function void check_coverage();
      if (test == "directed") begin
        for (int q = 0; q < FMA_PIPES; q++) begin
          for (int p = 0; p < FMA_PIPES; p++) begin
            for (int i = 0; i < 3; i++) begin
              for (int h = 0; h < 2; h++) begin
                need(cover_forward[q][p][i][h] > 0,
                     $sformatf("forwarding from pipe %0d into pipe %0d input %0d half %0d", q, p, i, h));
              end
            end
          end
        end
        for (int d = 5; d <= 8; d++) begin
          need(cover_distance[d] > 0, $sformatf("forwarding at distance %0d", d));
        end
        for (int f = 0; f < 16; f++) begin
          need(cover_flags[f] > 0, $sformatf("flags %b", 4'(f)));
        end
      end
      for (int k = 0; k < OBUFS; k++) begin
        for (int h = 0; h < 2; h++) begin
          need(cover_bank_half[k][h] > 0, $sformatf("bank word into buffer %0d with half field %0d", k, h));
        end
      end
      for (int w = 0; w < STORE_WORDS; w++) begin
        need(cover_buffer[OBUF_STORE][w] > 0, $sformatf("store buffer set %0d word %0d", w / 4, w % 4));
      end
      for (int p = 0; p < FMA_PIPES; p++) begin
        for (int d = 0; d < 3; d++) begin
          need(cover_slip[p][d] > 0, $sformatf("pipe %0d word with slip %0d", p, d));
        end
        if (test == "gaps" || test == "random") begin
          for (int g = 0; g <= 4; g++) begin
            need(cover_gap_before[p][g] > 0, $sformatf("pipe %0d element with %0d idle cycles before", p, g));
            need(cover_gap_after[p][g] > 0, $sformatf("pipe %0d element with %0d idle cycles after", p, g));
          end
        end
      end
      need(cover_fresh_read > 0, "bank read in the first cycle that returns a new word");
      if (test != "resets") begin
        need(cover_tight_write > 0, "bank write in the cycle after the last read of the old word");
      end
      need(cover_window_start > 0, "capture in the cycle of the old word's last use");
      need(cover_store_next > 0, "station take in the cycle after the store buffer capture");
      if (test == "resets") begin
        need(cover_reset_lengths.size() >= 6 && cover_bait >= 6, "reset pulses of six lengths with bait words");
      end
      need(checked_words >= 200, $sformatf("at least 200 store words checked against the model (%0d)", checked_words));
      $display("# program: %0d resets, %0d fresh reads, %0d tight writes, %0d captures at the window start",
               cover_reset_lengths.size(), cover_fresh_read, cover_tight_write, cover_window_start);
    endfunction

    function int forwarded_words();
      int total;
      total = 0;
      foreach (cover_forward[q, p, i, h]) begin
        total += cover_forward[q][p][i][h];
      end
      return total;
    endfunction

    // ========================================================================
    // Whole program
    // ========================================================================

    // Reset at the start, the named test's program and the cases for every
    // seed, idle fields, then the model's expectations and the coverage checks.
    function int build(input string name, input int seed);
      int at;
      test         = name;
      random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      void'(random32());

      for (int c = 0; c < HORIZON; c++) begin
        command[c]      = '0;
        load_data[c]    = '0;
        reset_low[c]    = (c < 6);
        quiet[c]        = (c < 9);
        read_used[c]    = '0;
        capture_used[c] = '0;
        write_used[c]   = '0;
        start_used[c]   = '0;
        load_used[c]    = 1'b0;
        store_used[c]   = 1'b0;
        touched[c]      = 1'b0;
        for (int p = 0; p < FMA_PIPES; p++) begin
          result_valid[p][c] = 1'b0;
        end
        for (int b = 0; b < BANKS; b++) begin
          write_valid[c][b] = 1'b0;
        end
      end
      epoch = 8;
      for (int r = 0; r < REGS; r++) begin
        bf16_data[r] = 1'b0;
        for (int w = 0; w < 4; w++) begin
          ready[r][w]      = 0;
          last_read[r][w]  = 0;
          last_write[r][w] = 0;
          known[r][w]      = 1'b0;
          observed[r][w]   = 1'b1;
        end
        if (r != BAIT) begin
          free_registers.push_back(r);
        end
      end
      for (int n = free_registers.size() - 1; n > 0; n--) begin
        int other;
        int swap;
        other = pick(0, n);
        swap = free_registers[n]; free_registers[n] = free_registers[other]; free_registers[other] = swap;
      end
      for (int k = 0; k < OBUFS; k++) begin
        for (int w = 0; w < STORE_WORDS; w++) begin
          last_use[k][w] = '{epoch, epoch};
        end
      end
      for (int p = 0; p < FMA_PIPES; p++) begin
        pipe_free[p] = epoch + 1;
      end

      case (test)
        "directed": at = program_directed(10);
        "gaps":     at = program_gaps(10);
        "resets":   at = program_resets(10);
        "random":   at = program_random(10);
        default: begin
          bench_error($sformatf("no run named %s", test));
          at = 0;
        end
      endcase
      at = place_certain_cases(at);
      if (at >= CYCLES - 12) begin
        bench_error($sformatf("program ends at cycle %0d, past %0d", at, CYCLES - 12));
      end
      fill_idle_fields();
      run_model();
      check_coverage();
      return at;
    endfunction

  endclass


endpackage
