// ----------------------------------------------------------------------------
// vpu_seq_tb.sv  Unit testbench of the sequencer against a lane model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module vpu_seq_tb;
  import vpu_pkg::*;

  localparam int MAX_OPS    = 8192;
  localparam int HOLD       = 16;

  // cycles after a flush in which commands issued before it still act
  localparam int FLUSH_TAIL = 3;

  // cycles after a flush in which a delayed word may have lost the writer
  // that it waited for
  localparam int FLUSH_WRITES = 12;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic               clk;
  logic               rst_n;
  logic               flush;
  logic               head_valid;
  op_t                head_op;
  logic               head_pop;
  logic               ld_start;
  logic [TAG_W-1:0]   ld_tag;
  logic [2:0]         ld_offset;
  logic [COUNT_W-1:0] ld_count;
  logic [REG_W-1:0]   ld_dest;
  logic [LINES-1:0]   row_valid;
  logic               st_reserve;
  logic [2:0]         st_offset;
  logic [COUNT_W-1:0] st_count;
  logic [7:0]         rows_free;
  logic [4:0]         strobes_free;
  logic               st_word_valid;
  logic [1:0]         st_word;
  logic               st_word_last;
  cmd_t               cmd;
  logic               ev_fma_issued;
  logic               ev_stall;
  logic               busy;

  vpu_seq u_dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // Case files and options
  // ==========================================================================

  logic [OP_W-1:0] ops  [MAX_OPS];
  logic [31:0]     pops [MAX_OPS];
  int              op_count;
  string           case_path;
  bit              latency_mode;
  bit              starve;
  bit              held;
  string           held_op;
  bit              trace;
  int              flush_at;
  int              flush_length;
  int              errors;
  int              checks;
  int              cycle;
  bit              head_pop_seen;
  bit              lane_active;
  int              stores_popped;
  int              reserves;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors == 1000) begin
      $fatal(1, "vpu_seq_tb stopped after %0d errors", errors);
    end
  endtask

  // ==========================================================================
  // Reset, cycle count and operation supply
  // ==========================================================================

  int  index;
  int  pop_misses;
  int  idle_cycles;
  int  presented;
  bit  flushed;
  int  flush_end;

  initial begin
    latency_mode = $test$plusargs("latency");
    // starving: load rows and store rows come and go at random
    starve       = $test$plusargs("starve");
    // held: a lone load or store waits for its rows, then gets them
    held         = $value$plusargs("held=%s", held_op);
    trace        = $test$plusargs("trace");
    if (!$value$plusargs("flush_at=%d", flush_at)) flush_at = -1;
    if (!$value$plusargs("flush_length=%d", flush_length)) flush_length = 3;
    for (int i = 0; i < MAX_OPS; i++) begin
      ops[i]  = '0;
      pops[i] = '1;
    end
    if (held) begin
      op_t op;
      if (held_op != "load" && held_op != "store") begin
        $fatal(1, "+held=%s names neither load nor store", held_op);
      end
      op        = '0;
      op.opcode = (held_op == "load") ? OPC_LOAD : OPC_STORE;
      op.dest   = 8'd12;
      op.src_a  = 8'd12;
      op.count  = 6'd32;
      ops[0]    = op;
      pops[0]   = '0;
      case_path = {"held ", held_op};
    end else begin
      if (!$value$plusargs("case=%s", case_path)) begin
        $fatal(1, "no +case given");
      end
      $readmemh({case_path, ".ops.hex"}, ops);
      $readmemh({case_path, ".pops.hex"}, pops);
    end
    op_count = 0;
    while (op_count < MAX_OPS && pops[op_count] != '1) begin
      op_count++;
    end
    if (op_count == 0) begin
      $fatal(1, "case %s has no operations", case_path);
    end
    $display("case %s: %0d operations%s", case_path, op_count,
             latency_mode ? ", one at a time" : "");
  end

  initial begin
    rst_n        = 1'b0;
    flush        = 1'b0;
    head_valid   = 1'b0;
    head_op      = '0;
    row_valid    = '1;
    rows_free    = 8'd128;
    strobes_free = 5'd16;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // cycle 0 is the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      flush <= (flush_at >= 0 && cycle >= flush_at && cycle < flush_at + flush_length);
      if (latency_mode) begin
        // one operation at a time on an idle machine
        if (!head_valid && index < op_count && idle_cycles >= 24) begin
          head_valid <= 1'b1;
          presented  <= cycle;
        end else if (head_valid && head_pop_seen) begin
          head_valid <= 1'b0;
        end
      end else begin
        head_valid <= index < op_count;
      end
      head_op <= ops[index < op_count ? index : 0];
      if (starve) begin
        row_valid    <= ($urandom_range(9) < 3) ? '0 : '1;
        rows_free    <= 8'(rows_left);
        strobes_free <= 5'(strobes_left);
      end
      if (held) begin
        row_valid <= (held_op == "load" && !rows_given) ? '0 : '1;
        rows_free <= (held_op == "store" && !rows_given) ? 8'd0 : 8'd128;
      end
    end
  end

  // ==========================================================================
  // Store buffer room
  // ==========================================================================

  // The store path frees rows and strobe entries as lines leave, at most one
  // of each a cycle, and takes them only at st_reserve. When starving, the
  // buffer starts nearly full and drains slowly with long stalls, so stores
  // wait for room.
  int rows_left;
  int strobes_left;
  int drain_stall;

  always @(posedge clk) begin
    if (!rst_n || flush || !starve) begin
      rows_left    <= starve ? 8 : 128;
      strobes_left <= starve ? 2 : 16;
      drain_stall  <= 0;
    end else begin
      int rows;
      int strobes;
      rows    = rows_left;
      strobes = strobes_left;
      if (st_reserve) begin
        rows    -= int'(lines_of(st_offset, st_count));
        strobes -= int'(strobes_of(st_offset, st_count));
      end
      if (drain_stall > 0) begin
        drain_stall <= drain_stall - 1;
      end else if ($urandom_range(31) == 0) begin
        drain_stall <= $urandom_range(60);
      end else begin
        if (rows < 128 && $urandom_range(11) == 0) begin
          rows++;
        end
        if (strobes < 16 && $urandom_range(7) == 0) begin
          strobes++;
        end
      end
      rows_left    <= rows;
      strobes_left <= strobes;
    end
  end

  // a store reserves only with room for its lines and partial lines
  int tight_reserves;

  always @(posedge clk) begin
    if (rst_n && st_reserve) begin
      checks++;
      if (int'(rows_free) - int'(lines_of(st_offset, st_count)) <= 1) begin
        tight_reserves++;
      end
      if (int'(lines_of(st_offset, st_count)) > int'(rows_free) ||
          int'(strobes_of(st_offset, st_count)) > int'(strobes_free)) begin
        fail($sformatf("store of %0d lines and %0d partial lines reserved with %0d rows and %0d entries free",
                       lines_of(st_offset, st_count), strobes_of(st_offset, st_count), rows_free, strobes_free));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index         <= 0;
      pop_misses    <= 0;
      idle_cycles   <= 0;
      head_pop_seen <= 1'b0;
    end else begin
      head_pop_seen <= head_pop;
      idle_cycles   <= (busy || lane_active) ? 0 : idle_cycles + 1;
      if (head_pop) begin
        if (!head_valid) begin
          fail("pop without a head");
        end
        if (!latency_mode && !starve && !flushed && cycle != int'(pops[index])) begin
          if (pop_misses == 0) begin
            $display("first pop mismatch: operation %0d popped in cycle %0d, model %0d",
                     index, cycle, pops[index]);
          end
          pop_misses <= pop_misses + 1;
        end
        index <= index + 1;
      end
    end
  end

  // ==========================================================================
  // Program order: register versions at each pop
  // ==========================================================================

  typedef struct packed {
    logic [REG_W-1:0] src_a;
    logic [REG_W-1:0] src_b;
    logic [REG_W-1:0] src_c;
    logic [15:0]      version_a;
    logic [15:0]      version_b;
    logic [15:0]      version_c;
    logic [2:0]       known;
    logic [3:0]       flags;
    logic [15:0]      index;
  } fma_info_t;

  typedef struct packed {
    logic [REG_W-1:0]   src;
    logic [15:0]        version;
    logic               known;
    logic [2:0]         words;
    logic [2:0]         offset;
    logic [COUNT_W-1:0] count;
  } store_info_t;

  logic [15:0]  version   [REGS];
  logic         known     [REGS];
  fma_info_t    fma_info  [REGS];
  store_info_t  store_queue [$];
  int           store_indices [$];
  int           store_word_next;

  function automatic logic [2:0] words_of(input logic [COUNT_W-1:0] count);
    words_of = 3'((clamp_count(count) + 6'd7) >> 3);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < REGS; r++) begin
        version[r] <= '0;
        known[r]   <= 1'b1;
      end
    end else if (flush) begin
      // memory contents become undefined
      for (int r = 0; r < REGS; r++) begin
        known[r] <= 1'b0;
      end
      store_queue.delete();
      store_indices.delete();
    end else if (head_pop) begin
      op_t op;
      op = head_op;
      if (op.opcode == OPC_FMA || op.opcode == OPC_FMA_BF16) begin
        fma_info_t info;
        info.src_a     = op.src_a;
        info.src_b     = op.src_b;
        info.src_c     = op.src_c;
        info.version_a = version[op.src_a];
        info.version_b = version[op.src_b];
        info.version_c = version[op.src_c];
        info.known     = {known[op.src_c], known[op.src_b], known[op.src_a]};
        info.flags     = {op.opcode == OPC_FMA_BF16, op.round_zero, op.neg_prod, op.neg_add};
        info.index     = 16'(index);
        fma_info[op.dest] <= info;
        version[op.dest]  <= version[op.dest] + 16'd1;
        known[op.dest]    <= 1'b1;
      end else if (op.opcode == OPC_LOAD) begin
        version[op.dest] <= version[op.dest] + 16'd1;
        known[op.dest]   <= 1'b1;
      end else if (op.opcode == OPC_STORE && op.count != '0) begin
        store_info_t info;
        info.src     = op.src_a;
        info.version = version[op.src_a];
        info.known   = known[op.src_a];
        info.words   = words_of(op.count);
        info.offset  = op.offset;
        info.count   = clamp_count(op.count);
        store_queue.push_back(info);
        store_indices.push_back(index);
        stores_popped++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && st_reserve) begin
      reserves++;
    end
  end

  // ==========================================================================
  // Lane model: banks, operand buffers, pipes and write path
  // ==========================================================================

  // Every bank word and buffer half holds a token naming the register, word,
  // element half and version that it carries, so each use can be traced back
  // to program order.
  typedef struct packed {
    logic             valid;
    logic [REG_W-1:0] register_index;
    logic [1:0]       word;
    logic             half;
    logic [15:0]      version;
  } token_t;

  token_t bank_data    [BANKS][BANK_ROWS];
  token_t bank_out     [BANKS];
  logic   [BANKS-1:0]  bank_fresh;
  token_t obuf_data    [OBUFS][STORE_WORDS][2];
  bit     obuf_waiting [OBUFS][STORE_WORDS][2];
  token_t pipe_stage   [FMA_PIPES][4];
  logic   [1:0]        pipe_slip [FMA_PIPES][4];
  int     pipe_elements [FMA_PIPES];
  token_t lane_store   [2];
  token_t strip_store  [2];
  cmd_t   lane_cmd;
  bit     flush_quiet;
  int     flush_last;

  // writes into the bank write register, by the edge at which they land
  typedef struct packed {
    int           at;
    logic [2:0]   bank;
    logic [6:0]   row;
    token_t       data;
  } write_t;

  write_t pending_writes [$];

  // bank write registers by the edge at which they capture: taken by a
  // writer, and passed over by a delayed result word
  logic [BANKS-1:0] register_taken   [int];
  logic [BANKS-1:0] register_skipped [int];
  int               delayed_words    [3];
  int     load_starts    [$];
  logic [REG_W-1:0] load_dests [$];
  logic [15:0]      load_versions [$];

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      for (int row = 0; row < BANK_ROWS; row++) begin
        bank_data[b][row] = '0;
      end
    end
    for (int r = 0; r < REGS; r++) begin
      for (int w = 0; w < 4; w++) begin
        bank_data[bank_of(8'(r), 2'(w))][row_of(8'(r), 2'(w))] =
          '{valid: 1'b1, register_index: 8'(r), word: 2'(w), half: 1'b0, version: 16'd0};
      end
    end
  end

  function automatic string token_text(input token_t token);
    if (!token.valid) begin
      return "nothing";
    end
    return $sformatf("r%0d.%0d.%0d v%0d", token.register_index, token.word, token.half, token.version);
  endfunction

  // Commands issued before a flush still act for a few cycles, and the uses
  // that would have followed them never come, so the buffer use checks rest
  // in that time.
  always @(posedge clk) begin
    if (!rst_n) begin
      flush_last <= -100;
    end else if (flush) begin
      flush_last <= cycle;
    end
  end

  assign flush_quiet = flush || (cycle <= flush_last + FLUSH_TAIL);

  always @(posedge clk) begin
    if (rst_n) begin
      token_t         result    [FMA_PIPES];
      logic [1:0]     result_slip [FMA_PIPES];
      token_t         next_obuf [OBUFS][STORE_WORDS][2];
      bit             waiting   [OBUFS][STORE_WORDS][2];
      token_t         next_out  [BANKS];
      int             bank_uses [BANKS];
      int             landing;
      bit             activity;

      // this edge closes lane cycle `cycle`
      landing  = cycle + 1;
      waiting  = obuf_waiting;
      for (int p = 0; p < FMA_PIPES; p++) begin
        result[p]      = pipe_stage[p][3];
        result_slip[p] = pipe_slip[p][3];
      end

      // bank reads capture the old word; a read may never meet a write
      for (int b = 0; b < BANKS; b++) begin
        next_out[b]  = bank_out[b];
        bank_uses[b] = 0;
        if (lane_cmd.rd_en[b]) begin
          next_out[b] = bank_data[b][lane_cmd.rd_row[b]];
          foreach (pending_writes[n]) begin
            if (pending_writes[n].at == landing && pending_writes[n].bank == 3'(b) &&
                pending_writes[n].row == lane_cmd.rd_row[b]) begin
              fail($sformatf("bank %0d row %0d read and written at one edge", b, lane_cmd.rd_row[b]));
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Element starts
      // ----------------------------------------------------------------------

      // every operand must be the source word of its operation

      for (int p = 0; p < FMA_PIPES; p++) begin
        for (int s = 3; s > 0; s--) begin
          pipe_stage[p][s] <= pipe_stage[p][s-1];
          pipe_slip[p][s]  <= pipe_slip[p][s-1];
        end
        pipe_stage[p][0] <= '0;
        pipe_slip[p][0]  <= '0;
        if (lane_cmd.pipe[p].valid) begin
          fma_info_t  info;
          logic [2:0] element;
          logic [2:0] word_index;
          info       = fma_info[lane_cmd.pipe[p].dest];
          element    = lane_cmd.pipe[p].elem;
          word_index = {1'b0, element[2:1]};
          for (int k = 0; k < 3; k++) begin
            token_t           operand;
            logic [REG_W-1:0] source;
            logic [15:0]      expected;
            logic             is_known;
            operand  = obuf_data[3*p+k][word_index][element[0]];
            source   = (k == 0) ? info.src_a : (k == 1) ? info.src_b : info.src_c;
            expected = (k == 0) ? info.version_a : (k == 1) ? info.version_b : info.version_c;
            is_known = info.known[k];
            if (!waiting[3*p+k][word_index][element[0]] && !flush_quiet) begin
              fail($sformatf("buffer %0d word %0d half %0d used again without a new capture", 3 * p + k,
                             word_index, element[0]));
            end
            waiting[3*p+k][word_index][element[0]] = 1'b0;
            checks++;
            if (is_known && !(operand.valid && operand.register_index == source &&
                              operand.word == element[2:1] && operand.half == element[0] &&
                              operand.version == expected)) begin
              fail($sformatf("pipe %0d element %0d of r%0d: input %0d holds %s, wants r%0d v%0d",
                             p, element, lane_cmd.pipe[p].dest, k, token_text(operand), source, expected));
            end
          end
          if (lane_cmd.pipe[p].bf16 != info.flags[3] || lane_cmd.pipe[p].round_zero != info.flags[2] ||
              lane_cmd.pipe[p].neg_prod != info.flags[1] || lane_cmd.pipe[p].neg_add != info.flags[0]) begin
            fail($sformatf("pipe %0d carries the wrong operation flags", p));
          end
          if (element[0] && lane_cmd.pipe[p].slip > 2'd2) begin
            fail($sformatf("pipe %0d delays word %0d of r%0d by %0d cycles", p, element[2:1],
                           lane_cmd.pipe[p].dest, lane_cmd.pipe[p].slip));
          end
          pipe_stage[p][0] <= '{valid: 1'b1, register_index: lane_cmd.pipe[p].dest, word: element[2:1],
                                half: element[0], version: version[lane_cmd.pipe[p].dest]};
          pipe_slip[p][0]  <= lane_cmd.pipe[p].slip;
          if (trace && pipe_elements[p] % 8 == 0) begin
            $display("TRACE %6d fma %0d pipe %0d start %0d rotation %0d", cycle, info.index, p, cycle,
                     element[2:1]);
          end
          pipe_elements[p]++;
        end
      end

      // ----------------------------------------------------------------------
      // Store station
      // ----------------------------------------------------------------------

      if (lane_cmd.st_en) begin
        logic [2:0] station_word;
        station_word = lane_cmd.st_word;
        for (int h = 0; h < 2; h++) begin
          if (!waiting[OBUF_STORE][station_word][h] && !flush_quiet) begin
            fail($sformatf("store buffer word %0d half %0d used again without a new capture", station_word, h));
          end
          lane_store[h] <= obuf_data[OBUF_STORE][station_word][h];
          waiting[OBUF_STORE][station_word][h] = 1'b0;
        end
        if (trace && station_word[1:0] == 2'd0 && store_indices.size() > 0) begin
          $display("TRACE %6d store %0d start %0d set %0d", cycle, store_indices[0], cycle,
                   station_word[2]);
        end
      end
      strip_store <= lane_store;

      // ----------------------------------------------------------------------
      // Buffer captures
      // ----------------------------------------------------------------------

      // A buffer takes one value a cycle. Two captures that the sequencer
      // merged into one field show up as a capture that does not match its
      // source: a bank that was not read, a word that lands at another index,
      // or a result register that is empty or holds another element. One that
      // it dropped shows up at the use, since every use takes a fresh capture.
      next_obuf = obuf_data;
      for (int k = 0; k < OBUFS; k++) begin
        if (lane_cmd.obuf[k].en) begin
          logic [2:0] word_index;
          int         source;
          word_index = lane_cmd.obuf[k].word;
          source     = int'(lane_cmd.obuf[k].src);
          checks++;
          if (k != OBUF_STORE && word_index[2]) begin
            fail($sformatf("buffer %0d captures into word %0d", k, word_index));
          end
          if (source < BANKS) begin
            token_t word_token;
            word_token = bank_out[source];
            bank_uses[source]++;
            if (!bank_fresh[source]) begin
              fail($sformatf("buffer %0d captures bank %0d with no read in the cycle before", k, source));
            end else if (word_token.word != word_index[1:0]) begin
              fail($sformatf("buffer %0d puts %s into word %0d", k, token_text(word_token), word_index));
            end
            for (int h = 0; h < 2; h++) begin
              if (waiting[k][word_index][h] && !flush_quiet) begin
                fail($sformatf("buffer %0d word %0d half %0d overwritten before its use", k, word_index, h));
              end
              next_obuf[k][word_index][h]      = word_token;
              next_obuf[k][word_index][h].half = 1'(h);
              waiting[k][word_index][h]        = 1'b1;
            end
          end else if (source - BANKS >= FMA_PIPES) begin
            fail($sformatf("buffer %0d forwards from pipe %0d", k, source - BANKS));
          end else begin
            logic half;
            half = lane_cmd.obuf[k].half;
            if (!result[source-BANKS].valid) begin
              fail($sformatf("buffer %0d forwards an empty result register of pipe %0d", k, source - BANKS));
            end else if (result[source-BANKS].word != word_index[1:0] || result[source-BANKS].half != half) begin
              fail($sformatf("buffer %0d puts %s into word %0d half %0d", k,
                             token_text(result[source-BANKS]), word_index, half));
            end
            if (waiting[k][word_index][half] && !flush_quiet) begin
              fail($sformatf("buffer %0d word %0d half %0d overwritten before its use", k, word_index, half));
            end
            next_obuf[k][word_index][half] = result[source-BANKS];
            waiting[k][word_index][half]   = 1'b1;
          end
        end
      end

      // One bank read feeds exactly one capture, in the cycle after the read.
      for (int b = 0; b < BANKS; b++) begin
        if (bank_uses[b] > 1) begin
          fail($sformatf("bank %0d read port used by %0d captures in one cycle", b, bank_uses[b]));
        end
        if (bank_fresh[b] && bank_uses[b] == 0 && !flush_quiet) begin
          fail($sformatf("bank %0d read with no capture", b));
        end
      end

      if (flush_quiet) begin
        for (int k = 0; k < OBUFS; k++) begin
          for (int w = 0; w < STORE_WORDS; w++) begin
            waiting[k][w] = '{1'b0, 1'b0};
          end
        end
      end

      // ----------------------------------------------------------------------
      // Bank write registers
      // ----------------------------------------------------------------------

      // A result word enters its bank write register `slip` edges after the
      // edge that follows its odd element's result, and the memory takes it
      // one edge later.
      for (int p = 0; p < FMA_PIPES; p++) begin
        if (result[p].valid && result[p].half) begin
          write_t write;
          int     capture;
          capture    = landing + int'(result_slip[p]);
          write.at   = capture + 1;
          write.bank = bank_of(result[p].register_index, result[p].word);
          write.row  = row_of(result[p].register_index, result[p].word);
          write.data = result[p];
          write.data.half = 1'b0;
          checks++;
          if (register_taken.exists(capture) && register_taken[capture][write.bank]) begin
            fail($sformatf("bank %0d write register captured twice, r%0d word %0d delayed by %0d",
                           write.bank, result[p].register_index, result[p].word, result_slip[p]));
          end
          if (!register_taken.exists(capture)) begin
            register_taken[capture] = '0;
          end
          register_taken[capture][write.bank] = 1'b1;
          for (int e = landing; e < capture; e++) begin
            if (!register_skipped.exists(e)) begin
              register_skipped[e] = '0;
            end
            register_skipped[e][write.bank] = 1'b1;
          end
          if (result_slip[p] <= 2'd2) begin
            delayed_words[result_slip[p]]++;
          end
          pending_writes.push_back(write);
        end
      end

      // load words: bank write register at B + 5 + w, B one cycle after ld_start
      foreach (load_starts[n]) begin
        for (int w = 0; w < 4; w++) begin
          if (load_starts[n] + 6 + w == landing) begin
            write_t write;
            write.at = landing + 1;
            write.bank = bank_of(load_dests[n], 2'(w));
            write.row  = row_of(load_dests[n], 2'(w));
            write.data = '{valid: 1'b1, register_index: load_dests[n], word: 2'(w), half: 1'b0,
                           version: load_versions[n]};
            if (register_taken.exists(landing) && register_taken[landing][write.bank]) begin
              fail($sformatf("bank %0d write register captured twice by a load", write.bank));
            end
            if (!register_taken.exists(landing)) begin
              register_taken[landing] = '0;
            end
            register_taken[landing][write.bank] = 1'b1;
            pending_writes.push_back(write);
          end
        end
      end

      // Every writer of this edge is known now. A word is delayed only past
      // write registers that another writer takes. A flush can cancel that
      // writer, so the check rests for a while after one.
      if (register_skipped.exists(landing)) begin
        logic [BANKS-1:0] free;
        free = register_skipped[landing];
        if (register_taken.exists(landing)) begin
          free &= ~register_taken[landing];
        end
        checks++;
        if (free != '0 && cycle > flush_last + FLUSH_WRITES) begin
          fail($sformatf("result word delayed past the free write register of banks %b", free));
        end
        register_skipped.delete(landing);
      end
      if (register_taken.exists(landing)) begin
        register_taken.delete(landing);
      end

      if (ld_start) begin
        load_starts.push_back(cycle);
        load_dests.push_back(ld_dest);
        load_versions.push_back(version[ld_dest]);
      end
      while (load_starts.size() > 0 && load_starts[0] + 12 < cycle) begin
        void'(load_starts.pop_front());
        void'(load_dests.pop_front());
        void'(load_versions.pop_front());
      end

      // writes land
      for (int n = pending_writes.size() - 1; n >= 0; n--) begin
        if (pending_writes[n].at == landing) begin
          bank_data[pending_writes[n].bank][pending_writes[n].row] <= pending_writes[n].data;
          pending_writes.delete(n);
        end
      end

      obuf_data    <= next_obuf;
      obuf_waiting <= waiting;
      bank_out     <= next_out;
      bank_fresh   <= lane_cmd.rd_en;
      lane_cmd     <= cmd;
      activity     = (cmd != '0) || (lane_cmd != '0) || pending_writes.size() > 0 ||
                     load_starts.size() > 0;
      for (int p = 0; p < FMA_PIPES; p++) begin
        for (int s = 0; s < 4; s++) begin
          activity = activity || pipe_stage[p][s].valid;
        end
      end
      lane_active <= activity;
    end else begin
      lane_cmd    <= '0;
      lane_active <= 1'b0;
      bank_fresh  <= '0;
      register_taken.delete();
      register_skipped.delete();
      for (int p = 0; p < FMA_PIPES; p++) begin
        pipe_elements[p] <= 0;
        for (int s = 0; s < 4; s++) begin
          pipe_stage[p][s] <= '0;
          pipe_slip[p][s]  <= '0;
        end
      end
      for (int k = 0; k < OBUFS; k++) begin
        for (int w = 0; w < STORE_WORDS; w++) begin
          obuf_data[k][w]    <= '{'0, '0};
          obuf_waiting[k][w] <= '{1'b0, 1'b0};
        end
      end
      lane_store  <= '{'0, '0};
      strip_store <= '{'0, '0};
    end
  end

  // ==========================================================================
  // Store words at the strip store slot station
  // ==========================================================================

  // the store path writes a store's extra line in the cycle after its last word
  bit extra_line_next;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      extra_line_next <= 1'b0;
    end else begin
      extra_line_next <= 1'b0;
      if (st_word_valid && extra_line_next) begin
        fail("store word in the cycle of an extra line");
      end
      if (st_word_valid && st_word_last && lines_of(st_offset, st_count) > 3'(st_word) + 3'd1) begin
        extra_line_next <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      store_word_next <= 0;
    end else if (st_word_valid) begin
      if (store_queue.size() == 0) begin
        fail("store word without a store");
      end else begin
        store_info_t info;
        bit          last;
        info = store_queue[0];
        last = store_word_next + 1 == int'(info.words);
        checks++;
        if (int'(st_word) != store_word_next) begin
          fail($sformatf("store word %0d out of order", st_word));
        end
        for (int h = 0; h < 2; h++) begin
          if (info.known && !(strip_store[h].valid && strip_store[h].register_index == info.src &&
                              strip_store[h].word == st_word && strip_store[h].half == 1'(h) &&
                              strip_store[h].version == info.version)) begin
            fail($sformatf("store of r%0d word %0d half %0d got %s, wants v%0d", info.src, st_word, h,
                           token_text(strip_store[h]), info.version));
          end
        end
        if (st_offset != info.offset || st_count != info.count) begin
          fail("store word carries the wrong offset or count");
        end
        if (st_word_last != last) begin
          fail("st_word_last wrong");
        end
        if (last) begin
          void'(store_queue.pop_front());
          void'(store_indices.pop_front());
          store_word_next <= 0;
        end else begin
          store_word_next <= store_word_next + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Stall events of a held operation
  // ==========================================================================

  // The operation is held in stage 1 from its offer to its pop, and in stage
  // 2 for HELD_CYCLES cycles after the pop, until its rows are given. The
  // stall event must be high for exactly the held cycles, one cycle late, and
  // low in every other cycle, the pop cycle included.
  localparam int HELD_CYCLES = 200;

  bit    rows_given;
  int    offered_at;
  int    popped_at;
  int    stage1_cycles;
  int    stage1_stalls;
  int    stage2_cycles;
  int    stage2_stalls;
  int    first_miss;
  int    free_cycles;
  int    free_stalls;
  int    first_extra;

  assign rows_given = popped_at >= 0 && cycle > popped_at + HELD_CYCLES;

  always @(posedge clk) begin
    if (!rst_n) begin
      offered_at    <= -1;
      popped_at     <= -1;
      stage1_cycles <= 0;
      stage1_stalls <= 0;
      stage2_cycles <= 0;
      stage2_stalls <= 0;
      first_miss    <= -1;
      free_cycles   <= 0;
      free_stalls   <= 0;
      first_extra   <= -1;
    end else if (held) begin
      int event_cycle;
      event_cycle = cycle - 1;
      if (head_valid && offered_at < 0) begin
        offered_at <= cycle;
      end
      if (head_pop && popped_at < 0) begin
        popped_at <= cycle;
      end
      if (offered_at >= 0 && event_cycle >= offered_at && popped_at < 0) begin
        stage1_cycles <= stage1_cycles + 1;
        stage1_stalls <= stage1_stalls + int'(ev_stall);
        if (!ev_stall && first_miss < 0) begin
          first_miss <= event_cycle;
        end
      end else if (popped_at >= 0 && event_cycle > popped_at && event_cycle <= popped_at + HELD_CYCLES) begin
        stage2_cycles <= stage2_cycles + 1;
        stage2_stalls <= stage2_stalls + int'(ev_stall);
        if (!ev_stall && first_miss < 0) begin
          first_miss <= event_cycle;
        end
      end else if (cycle > 0) begin
        free_cycles <= free_cycles + 1;
        free_stalls <= free_stalls + int'(ev_stall);
        if (ev_stall && first_extra < 0) begin
          first_extra <= event_cycle;
        end
      end
      if (!rows_given && (ld_start || st_reserve)) begin
        fail($sformatf("held %s left issue before its rows were given", held_op));
      end
    end
  end

  // ==========================================================================
  // Latency, flush and the end of the run
  // ==========================================================================

  int  first_read;
  int  worst_latency;
  bit  waiting_first;
  op_t measured;

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting_first <= 1'b0;
      worst_latency <= 0;
    end else if (latency_mode) begin
      if (head_valid && head_pop && !waiting_first &&
          (head_op.opcode == OPC_FMA || head_op.opcode == OPC_FMA_BF16 || head_op.opcode == OPC_LOAD ||
           (head_op.opcode == OPC_STORE && head_op.count != '0))) begin
        waiting_first <= 1'b1;
        measured      <= head_op;
      end
      if (waiting_first) begin
        int edge_read;
        edge_read = -1;
        // a command in the strip station in cycle K is captured by the bank at K + 2
        if (measured.opcode == OPC_LOAD && ld_start) begin
          edge_read = cycle + 1;
        end else if (measured.opcode != OPC_LOAD && cmd.rd_en != '0) begin
          edge_read = cycle + 2;
        end
        if (edge_read >= 0) begin
          checks++;
          if (edge_read - presented > worst_latency) begin
            worst_latency <= edge_read - presented;
          end
          if (edge_read - presented > 5) begin
            fail($sformatf("first read at E + %0d, opcode %0d, sources r%0d r%0d r%0d", edge_read - presented,
                           measured.opcode, measured.src_a, measured.src_b, measured.src_c));
          end
          waiting_first <= 1'b0;
        end
      end
    end
  end

  // From the cycle after the first flush cycle to the end of the hold, the
  // sequencer sends nothing.
  bit flush_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      flushed      <= 1'b0;
      flush_end    <= -1;
      flush_before <= 1'b0;
    end else begin
      flush_before <= flush;
      if (flush) begin
        flushed   <= 1'b1;
        flush_end <= cycle;
      end
      if (flushed && !flush && cycle <= flush_end + HOLD && head_pop) begin
        fail("pop within the hold after a flush");
      end
      if (flush_before || (flushed && !flush && cycle <= flush_end + HOLD)) begin
        checks++;
        if (cmd != '0 || st_word_valid || ld_start) begin
          fail("commands after a flush");
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && trace && head_pop) begin
      $display("TRACE %6d pop %0d", cycle, index);
    end
  end

  // quad FMAs per cycle from the element starts
  int elements;
  int first_start;
  int last_start;

  always @(posedge clk) begin
    if (!rst_n) begin
      elements    <= 0;
      first_start <= -1;
      last_start  <= 0;
    end else begin
      int started;
      started = 0;
      for (int p = 0; p < FMA_PIPES; p++) begin
        started += int'(cmd.pipe[p].valid);
      end
      if (started > 0) begin
        elements   <= elements + started;
        last_start <= cycle;
        if (first_start < 0) begin
          first_start <= cycle;
        end
      end
    end
  end

  initial begin
    wait (rst_n);
    wait (index == op_count);
    wait (!busy && idle_cycles > 30);
    repeat (4) @(posedge clk);
    if (!latency_mode && !starve && !held && !flushed && cycle > 0) begin
      checks++;
      if (pop_misses != 0) begin
        fail($sformatf("%0d pops differ from the model", pop_misses));
      end
    end
    if (store_queue.size() != 0 && !flushed) begin
      fail($sformatf("%0d stores never sent", store_queue.size()));
    end
    if (!flushed && reserves != stores_popped) begin
      fail($sformatf("%0d st_reserve pulses for %0d stores", reserves, stores_popped));
    end
    if (!latency_mode && first_start >= 0 && last_start > first_start) begin
      $display("measured fma_per_cycle %0.2f over cycles %0d to %0d, last pop %0d",
               4.0 * real'(elements) / real'(last_start - first_start + 1),
               first_start, last_start, pops[op_count-1]);
    end
    if (latency_mode) begin
      $display("worst first read at E + %0d", worst_latency);
    end
    $display("result words delayed by 0, 1, 2 cycles: %0d %0d %0d", delayed_words[0], delayed_words[1],
             delayed_words[2]);
    if (!latency_mode && !held && delayed_words[1] + delayed_words[2] == 0) begin
      fail("no result word was delayed, so the write delay went unchecked");
    end
    if (starve) begin
      $display("%0d stores reserved with at most one row to spare", tight_reserves);
      if (tight_reserves == 0) begin
        fail("no store met a nearly full store buffer");
      end
    end
    if (held) begin
      $display("held %s: offered in cycle %0d, popped in cycle %0d, rows given in cycle %0d", held_op,
               offered_at, popped_at, popped_at + HELD_CYCLES + 1);
      $display("held %s: stall events in %0d of %0d stage-1 cycles, %0d of %0d stage-2 cycles, %0d of %0d other cycles",
               held_op, stage1_stalls, stage1_cycles, stage2_stalls, stage2_cycles, free_stalls, free_cycles);
      checks += 2;
      if (stage2_cycles != HELD_CYCLES || stage1_stalls + stage2_stalls != stage1_cycles + stage2_cycles) begin
        fail($sformatf("held %s: stall events in %0d of %0d held cycles, first missed in cycle %0d", held_op,
                       stage1_stalls + stage2_stalls, stage1_cycles + stage2_cycles, first_miss));
      end
      if (free_stalls != 0) begin
        fail($sformatf("held %s: stall events in %0d cycles with nothing held, the first in cycle %0d", held_op,
                       free_stalls, first_extra));
      end
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "vpu_seq_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20000000;
    $display("time out: operation %0d of %0d, busy %0d, lane model active %0d",
             index, op_count, busy, lane_active);
    $fatal(1, "time out");
  end

endmodule
