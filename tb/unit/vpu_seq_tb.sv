// ----------------------------------------------------------------------------
// vpu_seq_tb.sv  Unit testbench of the sequencer against a lane model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module vpu_seq_tb;
  import vpu_pkg::*;

  localparam int MAX_OPS    = 8192;
  localparam int HOLD       = 16;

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
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case given");
    end
    latency_mode = $test$plusargs("latency");
    // starving: load rows and store rows come and go at random
    starve       = $test$plusargs("starve");
    if (!$value$plusargs("flush_at=%d", flush_at)) flush_at = -1;
    if (!$value$plusargs("flush_length=%d", flush_length)) flush_length = 3;
    for (int i = 0; i < MAX_OPS; i++) begin
      ops[i]  = '0;
      pops[i] = '1;
    end
    $readmemh({case_path, ".ops.hex"}, ops);
    $readmemh({case_path, ".pops.hex"}, pops);
    op_count = 0;
    while (op_count < MAX_OPS && pops[op_count] != '1) begin
      op_count++;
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
        rows_free    <= ($urandom_range(9) < 3) ? 8'($urandom_range(5)) : 8'd128;
        strobes_free <= ($urandom_range(9) < 3) ? 5'($urandom_range(2)) : 5'd16;
      end
    end
  end

  // a store reserves only with room for its lines and partial lines
  always @(posedge clk) begin
    if (rst_n && st_reserve) begin
      checks++;
      if (lines_of(st_offset, st_count) > 3'(rows_free > 8'd7 ? 8'd7 : rows_free) ||
          strobes_of(st_offset, st_count) > 2'(strobes_free > 5'd3 ? 5'd3 : strobes_free)) begin
        fail("store reserved without room");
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

  typedef struct packed {
    logic             valid;
    logic [REG_W-1:0] register_index;
    logic [1:0]       word;
    logic             half;
    logic [15:0]      version;
  } token_t;

  token_t bank_data   [BANKS][BANK_ROWS];
  token_t bank_out    [BANKS];
  token_t obuf_data   [OBUFS][2][2];
  token_t pipe_stage  [FMA_PIPES][4];
  token_t lane_store;
  token_t strip_store;
  cmd_t   lane_cmd;

  // writes into the bank write register, by the edge at which they land
  typedef struct packed {
    int           at;
    logic [2:0]   bank;
    logic [6:0]   row;
    token_t       data;
  } write_t;

  write_t pending_writes [$];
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

  function automatic bit same_word(input token_t a, input token_t b);
    same_word = a.valid && b.valid && a.register_index == b.register_index && a.word == b.word &&
                a.version == b.version;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      token_t     result [FMA_PIPES];
      bit [BANKS-1:0] captured;
      token_t     next_obuf [OBUFS][2][2];
      token_t     next_out  [BANKS];
      int         landing;
      bit         activity;

      // this edge closes lane cycle `cycle`
      captured = '0;
      landing  = cycle + 1;
      for (int p = 0; p < FMA_PIPES; p++) begin
        result[p] = pipe_stage[p][3];
      end

      // bank reads capture the old word; a read may never meet a write
      for (int b = 0; b < BANKS; b++) begin
        next_out[b] = bank_out[b];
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

      // operand buffers
      next_obuf = obuf_data;
      for (int k = 0; k < OBUFS; k++) begin
        if (lane_cmd.obuf[k].en) begin
          if (lane_cmd.obuf[k].src < 4'd8) begin
            token_t word_token;
            word_token = bank_out[lane_cmd.obuf[k].src[2:0]];
            for (int h = 0; h < 2; h++) begin
              next_obuf[k][lane_cmd.obuf[k].slot][h] = word_token;
              next_obuf[k][lane_cmd.obuf[k].slot][h].half = 1'(h);
            end
          end else if (int'(lane_cmd.obuf[k].src) - 8 >= FMA_PIPES) begin
            fail($sformatf("buffer %0d forwards from pipe %0d", k, int'(lane_cmd.obuf[k].src) - 8));
          end else begin
            int source_pipe;
            source_pipe = int'(lane_cmd.obuf[k].src) - 8;
            next_obuf[k][lane_cmd.obuf[k].slot][lane_cmd.obuf[k].half] = result[source_pipe];
            if (!result[source_pipe].valid) begin
              fail($sformatf("buffer %0d forwards an empty result register", k));
            end
          end
        end
      end

      // element starts: every operand must be the source word of its operation
      for (int p = 0; p < FMA_PIPES; p++) begin
        for (int s = 3; s > 0; s--) begin
          pipe_stage[p][s] <= pipe_stage[p][s-1];
        end
        pipe_stage[p][0] <= '0;
        if (lane_cmd.pipe[p].valid) begin
          fma_info_t info;
          logic [2:0] element;
          info    = fma_info[lane_cmd.pipe[p].dest];
          element = lane_cmd.pipe[p].elem;
          for (int k = 0; k < 3; k++) begin
            token_t           operand;
            logic [REG_W-1:0] source;
            logic [15:0]      expected;
            logic             is_known;
            operand  = obuf_data[3*p+k][element[1]][element[0]];
            source   = (k == 0) ? info.src_a : (k == 1) ? info.src_b : info.src_c;
            expected = (k == 0) ? info.version_a : (k == 1) ? info.version_b : info.version_c;
            is_known = info.known[k];
            checks++;
            if (is_known && !(operand.valid && operand.register_index == source &&
                              operand.word == element[2:1] && operand.half == element[0] &&
                              operand.version == expected)) begin
              fail($sformatf("pipe %0d element %0d of r%0d: input %0d holds r%0d.%0d.%0d v%0d, wants r%0d v%0d",
                             p, element, lane_cmd.pipe[p].dest, k, operand.register_index, operand.word,
                             operand.half, operand.version, source, expected));
            end
          end
          if (lane_cmd.pipe[p].bf16 != info.flags[3] || lane_cmd.pipe[p].round_zero != info.flags[2] ||
              lane_cmd.pipe[p].neg_prod != info.flags[1] || lane_cmd.pipe[p].neg_add != info.flags[0]) begin
            fail($sformatf("pipe %0d carries the wrong operation flags", p));
          end
          pipe_stage[p][0] <= '{valid: 1'b1, register_index: lane_cmd.pipe[p].dest, word: element[2:1],
                                half: element[0], version: version[lane_cmd.pipe[p].dest]};
        end
      end

      // a word enters the bank write register with its odd element
      for (int p = 0; p < FMA_PIPES; p++) begin
        if (result[p].valid && result[p].half) begin
          write_t write;
          write.at = landing + 1;
          write.bank = bank_of(result[p].register_index, result[p].word);
          write.row  = row_of(result[p].register_index, result[p].word);
          write.data = result[p];
          write.data.half = 1'b0;
          if (captured[write.bank]) begin
            fail($sformatf("bank %0d write register captured twice", write.bank));
          end
          captured[write.bank] = 1'b1;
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
            if (captured[write.bank]) begin
              fail($sformatf("bank %0d write register captured twice by a load", write.bank));
            end
            captured[write.bank] = 1'b1;
            pending_writes.push_back(write);
          end
        end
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

      // store station, then the strip store slot station
      if (lane_cmd.st_en) begin
        lane_store <= obuf_data[OBUF_STORE][lane_cmd.st_slot][0];
      end
      strip_store <= lane_store;

      obuf_data <= next_obuf;
      bank_out  <= next_out;
      lane_cmd  <= cmd;
      activity  = (cmd != '0) || (lane_cmd != '0) || pending_writes.size() > 0 ||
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
      for (int p = 0; p < FMA_PIPES; p++) begin
        for (int s = 0; s < 4; s++) begin
          pipe_stage[p][s] <= '0;
        end
      end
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
        if (info.known && !(strip_store.valid && strip_store.register_index == info.src &&
                            strip_store.word == st_word && strip_store.version == info.version)) begin
          fail($sformatf("store of r%0d word %0d got r%0d.%0d v%0d, wants v%0d", info.src, st_word,
                         strip_store.register_index, strip_store.word, strip_store.version, info.version));
        end
        if (st_offset != info.offset || st_count != info.count) begin
          fail("store word carries the wrong offset or count");
        end
        if (st_word_last != last) begin
          fail("st_word_last wrong");
        end
        if (last) begin
          void'(store_queue.pop_front());
          store_word_next <= 0;
        end else begin
          store_word_next <= store_word_next + 1;
        end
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
            fail($sformatf("first read at E + %0d", edge_read - presented));
          end
          waiting_first <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      flushed   <= 1'b0;
      flush_end <= -1;
    end else begin
      if (flush) begin
        flushed   <= 1'b1;
        flush_end <= cycle;
      end
      if (flushed && !flush && cycle <= flush_end + HOLD && head_pop) begin
        fail("pop within the hold after a flush");
      end
      if (flushed && !flush && cycle == flush_end + 1) begin
        checks++;
        if (cmd != '0 || st_word_valid || ld_start) begin
          fail("commands after a flush");
        end
      end
    end
  end

  // optional trace in the cycle model's format
  bit trace;
  int stage2_index;
  int store_index [$];
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.s2_valid && u_dut.s2_fma && u_dut.place_ok && trace) begin
        $display("TRACE %6d fma %0d pipe %0d start %0d rotation %0d", cycle, stage2_index,
                 u_dut.s2_pipe, cycle + 5 + int'(u_dut.s2_sigma), u_dut.place_rotation);
      end
      if (u_dut.s2_valid && u_dut.s2_load && u_dut.load_commit && trace) begin
        $display("TRACE %6d load %0d base %0d", cycle, stage2_index,
                 cycle + int'(u_dut.u_load.earliest) + int'(u_dut.u_load.choice));
      end
      if (u_dut.s2_valid && u_dut.s2_store && u_dut.store_commit) begin
        store_index.push_back(stage2_index);
      end
      if (u_dut.u_store.reserve) begin
        if (trace) begin
          $display("TRACE %6d store %0d word %0d edge %0d", cycle, store_index[0],
                   u_dut.u_store.cand_word, cycle + 4 + int'(u_dut.u_store.column));
        end
        if (u_dut.u_store.finished) begin
          void'(store_index.pop_front());
        end
      end
      if (head_pop && trace) begin
        $display("TRACE %6d pop %0d", cycle, index);
      end
      if (head_pop && u_dut.s1_drop == 1'b0) begin
        stage2_index <= index;
      end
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
    if (!latency_mode && !starve && !flushed && op_count > 0 && cycle > 0) begin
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
    if (!latency_mode && last_start > first_start) begin
      $display("measured fma_per_cycle %0.2f over cycles %0d to %0d, last pop %0d",
               4.0 * real'(elements) / real'(last_start - first_start + 1),
               first_start, last_start, pops[op_count-1]);
    end
    if (latency_mode) begin
      $display("worst first read at E + %0d", worst_latency);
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
