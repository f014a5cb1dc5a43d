// ----------------------------------------------------------------------------
// vpu_lane_tb.sv  Unit testbench of the vector lane
// ----------------------------------------------------------------------------

module vpu_lane_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import vpu_pkg::*;

  localparam int CYCLES     = 800;
  localparam int OPERATIONS = 64;
  localparam int HALF_CYCLE = 625;
  localparam int RESET_END  = 9;

  // ==========================================================================
  // Lane under test
  // ==========================================================================

  logic                         vclk;
  logic                         rst_n;
  logic                         scan_en;
  logic [LANE_CHAINS-1:0]       scan_in;
  logic [LANE_CHAINS-1:0]       scan_out;
  logic [CMD_W-1:0]             cmd_in;
  logic [CMD_W-1:0]             cmd_out;
  logic [LINE_W-1:0]            ld_in;
  logic [LINE_W-WORD_W-1:0]     ld_out;
  logic [LINE_W-1:0]            st_out;
  logic [LINE_W-WORD_W-1:0]     st_in;

  vpu_lane dut (
    .cmd_in   (cmd_in),
    .cmd_out  (cmd_out),
    .ld_in    (ld_in),
    .ld_out   (ld_out),
    .st_out   (st_out),
    .st_in    (st_in),
    .vclk     (vclk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    vclk = 1'b0;
  end

  always #HALF_CYCLE vclk = ~vclk;

  // ==========================================================================
  // Probes at the memory wrappers and the pipes
  // ==========================================================================

  // The banks and pipes are observed at the pins of their own modules, which
  // the lane places as g_bank[b].u_bank and g_pipe[p].u_fma.
  logic [BANKS-1:0]              write_enable;
  logic [BANKS-1:0][ROW_W-1:0]   write_row;
  logic [BANKS-1:0][WORD_W-1:0]  write_data;
  logic [FMA_PIPES-1:0]          start_valid;
  logic [FMA_PIPES-1:0][3:0]     start_flags;
  logic [FMA_PIPES-1:0][2:0][ELEM_W-1:0] start_operand;
  logic [FMA_PIPES-1:0]          result_valid;
  logic [FMA_PIPES-1:0][ELEM_W-1:0] result;
  logic [WORD_W-1:0]             bank_memory [BANKS][BANK_ROWS];
  bit                            snapshot;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_probe
    assign write_enable[b] = dut.g_bank[b].u_bank.wr_en;
    assign write_row[b]    = dut.g_bank[b].u_bank.wr_row;
    assign write_data[b]   = dut.g_bank[b].u_bank.wr_data;

    always @(posedge snapshot) begin
      for (int row = 0; row < BANK_ROWS; row++) begin
        bank_memory[b][row] = dut.g_bank[b].u_bank.u_macro.memory[row];
      end
    end
  end

  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_pipe_probe
    assign start_valid[p]      = dut.g_pipe[p].u_fma.in_valid;
    assign start_flags[p]      = {dut.g_pipe[p].u_fma.bf16, dut.g_pipe[p].u_fma.round_zero,
                                  dut.g_pipe[p].u_fma.neg_prod, dut.g_pipe[p].u_fma.neg_add};
    assign start_operand[p][0] = dut.g_pipe[p].u_fma.a;
    assign start_operand[p][1] = dut.g_pipe[p].u_fma.b;
    assign start_operand[p][2] = dut.g_pipe[p].u_fma.c;
    assign result_valid[p]     = dut.g_pipe[p].u_fma.result_valid;
    assign result[p]           = dut.g_pipe[p].u_fma.result;
  end

  // ==========================================================================
  // Schedule and expectations, by command cycle
  // ==========================================================================

  // The whole schedule is laid out before the run. Each scheduling task also
  // fills the expected bank writes, pipe inputs, results and store station
  // values, and holds the command rules that the sequencer guarantees.

  cmd_t                    schedule      [CYCLES];
  logic [WORD_W-1:0]       load_schedule [CYCLES];
  logic [BANKS-1:0]        read_used     [CYCLES];
  logic [ROW_W-1:0]        read_rows     [CYCLES][BANKS];
  logic [OBUFS-1:0]        buffer_used   [CYCLES];

  // bank writes by the cycle in which the memory's write port is enabled
  logic [BANKS-1:0]        write_used    [CYCLES];
  logic [ROW_W-1:0]        write_rows    [CYCLES][BANKS];
  logic [WORD_W-1:0]       write_words   [CYCLES][BANKS];
  bit                      write_by_load [CYCLES][BANKS];
  int                      write_pipe    [CYCLES][BANKS];
  int                      write_slip    [CYCLES][BANKS];

  // pipe inputs in the start cycle, results four cycles later
  logic [ELEM_W-1:0]       operand_expect [CYCLES][FMA_PIPES][3];
  logic [3:0]              flags_expect   [CYCLES][FMA_PIPES];
  logic [FMA_PIPES-1:0]    result_used    [CYCLES];
  logic [ELEM_W-1:0]       result_expect  [CYCLES][FMA_PIPES];

  // how each operand reached its buffer, for the coverage counts
  typedef struct packed {
    logic       forward;
    logic [1:0] from_pipe;
    logic [3:0] distance;
    logic [7:0] gap;
    logic       fresh;
    logic       delayed;
    logic       window_start;
    logic [2:0] element;
  } operand_tag_t;

  operand_tag_t            operand_tag   [CYCLES][FMA_PIPES][3];

  // store station contents from the given cycle on
  logic                    store_valid   [CYCLES];
  logic [WORD_W-1:0]       store_words   [CYCLES];
  logic [2:0]              store_index   [CYCLES];
  bit                      store_just_in_time [CYCLES];

  // register contents after every scheduled operation, the first command
  // cycle whose read returns the newest word, and the last read of a word
  logic [ELEM_W-1:0]       model         [REGS][8];
  int                      ready         [REGS][4];
  int                      ready_slip    [REGS][4];
  int                      last_read     [REGS][4];

  // last selection of every buffer half, and the next free start of a pipe
  int                      last_use      [OBUFS][STORE_WORDS][2];
  int                      pipe_next     [FMA_PIPES];

  int                      operation_count;
  int                      operation_pipe     [OPERATIONS];
  int                      operation_start    [OPERATIONS];
  int                      operation_rotation [OPERATIONS];
  logic [ELEM_W-1:0]       operation_value    [OPERATIONS][8];

  int                      errors;
  int                      checks;

  // A bank source is captured `lead` cycles before each use at the latest,
  // or at the start of its window when `lead` is 0.
  typedef struct {
    bit forward;
    int index;
    int lead;
  } source_t;

  // write delays of an operation's words by position
  typedef logic [3:0][1:0] slips_t;

  function automatic slips_t slip_list(int first, int second, int third, int fourth);
    return {2'(fourth), 2'(third), 2'(second), 2'(first)};
  endfunction

  function automatic source_t bank_source(int register_index, int lead = 1);
    source_t source;
    source.forward = 1'b0;
    source.index   = register_index;
    source.lead    = lead;
    return source;
  endfunction

  function automatic source_t forward_source(int operation);
    source_t source;
    source.forward = 1'b1;
    source.index   = operation;
    source.lead    = 0;
    return source;
  endfunction

  function automatic void bench_error(string message);
    $display("BENCH ERROR: %s", message);
    errors++;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s", message);
    end
  endfunction

  // ==========================================================================
  // Reference arithmetic on exact integer values
  // ==========================================================================

  // value of a float that holds an integer, FP32 (fraction 23) or BF16 (7)
  function automatic longint float_to_int(logic [31:0] bits, int fraction);
    longint significand;
    int     exponent;
    int     shift;
    exponent    = int'((bits >> fraction) & 32'hFF);
    significand = (longint'(bits) & ((longint'(1) << fraction) - 1)) | (longint'(1) << fraction);
    if (exponent == 0) begin
      return 0;
    end
    shift = exponent - 127 - fraction;
    if (shift >= 0) begin
      significand = significand << shift;
    end else begin
      if ((significand & ((longint'(1) << -shift) - 1)) != 0) begin
        bench_error($sformatf("operand %h is not an integer", bits));
      end
      significand = significand >> -shift;
    end
    return bits[fraction+8] ? -significand : significand;
  endfunction

  // rounds an exact integer once, to nearest even or toward zero
  function automatic logic [31:0] int_to_float(longint value, int fraction, bit round_zero);
    longint magnitude;
    longint significand;
    longint remainder;
    longint half;
    int     top;
    int     drop;
    logic   sign;
    if (value == 0) begin
      return '0;
    end
    sign      = value < 0;
    magnitude = sign ? -value : value;
    top       = 0;
    while ((magnitude >> (top + 1)) != 0) begin
      top++;
    end
    if (top <= fraction) begin
      significand = magnitude << (fraction - top);
    end else begin
      drop        = top - fraction;
      significand = magnitude >> drop;
      remainder   = magnitude & ((longint'(1) << drop) - 1);
      half        = longint'(1) << (drop - 1);
      if (!round_zero && (remainder > half || (remainder == half && significand[0]))) begin
        significand++;
      end
      if (significand == (longint'(2) << fraction)) begin
        significand = significand >> 1;
        top++;
      end
    end
    return (32'(sign) << (fraction + 8)) | (32'(top + 127) << fraction) | 32'(significand & ((longint'(1) << fraction) - 1));
  endfunction

  // An exact zero is positive unless the product and the addend are both
  // negative zeros.
  function automatic logic [31:0] fma_half(logic [31:0] a, logic [31:0] b, logic [31:0] c, int fraction,
                                           bit round_zero, bit neg_prod, bit neg_add);
    longint product;
    longint addend;
    logic   product_sign;
    logic   addend_sign;
    product      = float_to_int(a, fraction) * float_to_int(b, fraction);
    addend       = float_to_int(c, fraction);
    product_sign = a[fraction+8] ^ b[fraction+8] ^ neg_prod;
    addend_sign  = c[fraction+8] ^ neg_add;
    if (product == 0 && addend == 0) begin
      return 32'(product_sign & addend_sign) << (fraction + 8);
    end
    return int_to_float((neg_prod ? -product : product) + (neg_add ? -addend : addend), fraction, round_zero);
  endfunction

  function automatic logic [31:0] fma_reference(logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                                bit bf16, bit round_zero, bit neg_prod, bit neg_add);
    logic [15:0] upper;
    logic [15:0] lower;
    if (!bf16) begin
      return fma_half(a, b, c, 23, round_zero, neg_prod, neg_add);
    end
    upper = 16'(fma_half({16'd0, a[31:16]}, {16'd0, b[31:16]}, {16'd0, c[31:16]}, 7, round_zero, neg_prod, neg_add));
    lower = 16'(fma_half({16'd0, a[15:0]}, {16'd0, b[15:0]}, {16'd0, c[15:0]}, 7, round_zero, neg_prod, neg_add));
    return {upper, lower};
  endfunction

  // ==========================================================================
  // Scheduling
  // ==========================================================================

  // A read may share its bank's port only with a read of the same row.
  function automatic bit read_free(int cycle, int bank, logic [ROW_W-1:0] row);
    return !read_used[cycle][bank] || read_rows[cycle][bank] == row;
  endfunction

  task automatic schedule_read(int cycle, int bank, logic [ROW_W-1:0] row);
    if (!read_free(cycle, bank, row)) begin
      bench_error($sformatf("two reads of bank %0d in cycle %0d", bank, cycle));
    end
    read_used[cycle][bank]       = 1'b1;
    read_rows[cycle][bank]       = row;
    schedule[cycle].rd_en[bank]  = 1'b1;
    schedule[cycle].rd_row[bank] = row;
  endtask

  // A bank word fills both halves, so the half field of a bank capture is
  // set to a varying value that the lane must ignore.
  task automatic schedule_buffer(int cycle, int buffer, int source, int word, bit half);
    if (buffer_used[cycle][buffer]) begin
      bench_error($sformatf("two captures of buffer %0d in cycle %0d", buffer, cycle));
    end
    buffer_used[cycle][buffer]        = 1'b1;
    schedule[cycle].obuf[buffer].en   = 1'b1;
    schedule[cycle].obuf[buffer].src  = SRC_W'(source);
    schedule[cycle].obuf[buffer].word = 3'(word);
    schedule[cycle].obuf[buffer].half = (source < BANKS) ? 1'(cycle) : half;
  endtask

  task automatic schedule_write(int cycle, int register_index, int word, logic [WORD_W-1:0] data,
                                bit by_load, int pipe = 0, int slip = 0);
    int bank;
    bank = int'(bank_of(REG_W'(register_index), 2'(word)));
    if (write_used[cycle][bank]) begin
      bench_error($sformatf("two writes of bank %0d in cycle %0d", bank, cycle));
    end
    if (cycle <= last_read[register_index][word]) begin
      bench_error($sformatf("write of r%0d word %0d in cycle %0d meets a read in cycle %0d",
                            register_index, word, cycle, last_read[register_index][word]));
    end
    write_used[cycle][bank]    = 1'b1;
    write_rows[cycle][bank]    = row_of(REG_W'(register_index), 2'(word));
    write_words[cycle][bank]   = data;
    write_by_load[cycle][bank] = by_load;
    write_pipe[cycle][bank]    = pipe;
    write_slip[cycle][bank]    = slip;
    ready[register_index][word]      = cycle + 1;
    ready_slip[register_index][word] = slip;
    model[register_index][2*word]   = data[31:0];
    model[register_index][2*word+1] = data[63:32];
  endtask

  // Bank word of a register into one buffer word: the latest capture no
  // later than `latest` (or the earliest from `earliest` on when
  // from_start is set) whose read port and capture port are free.
  task automatic place_bank_word(input int buffer, input int buffer_word, input int register_index,
                                 input int word, input int earliest, input int latest, input bit from_start,
                                 output int capture);
    int               bank;
    logic [ROW_W-1:0] row;
    bank    = int'(bank_of(REG_W'(register_index), 2'(word)));
    row     = row_of(REG_W'(register_index), 2'(word));
    capture = -1;
    if (earliest < ready[register_index][word] + 1) begin
      earliest = ready[register_index][word] + 1;
    end
    if (from_start) begin
      for (int c = earliest; c <= latest; c++) begin
        if (read_free(c - 1, bank, row) && !buffer_used[c][buffer]) begin
          capture = c;
          break;
        end
      end
    end else begin
      for (int c = latest; c >= earliest; c--) begin
        if (read_free(c - 1, bank, row) && !buffer_used[c][buffer]) begin
          capture = c;
          break;
        end
      end
    end
    if (capture < 0) begin
      bench_error($sformatf("no read of r%0d word %0d for buffer %0d within cycles %0d to %0d",
                            register_index, word, buffer, earliest, latest));
      return;
    end
    schedule_read(capture - 1, bank, row);
    schedule_buffer(capture, buffer, bank, buffer_word, 1'b0);
    if (capture - 1 > last_read[register_index][word]) begin
      last_read[register_index][word] = capture - 1;
    end
  endtask

  // one word a command cycle from the lane load station
  task automatic load(int register_index, int cycle, logic [ELEM_W-1:0] values [8]);
    for (int w = 0; w < 4; w++) begin
      if (schedule[cycle+w].ld_en) begin
        bench_error($sformatf("two loads in cycle %0d", cycle + w));
      end
      schedule[cycle+w].ld_en   = 1'b1;
      schedule[cycle+w].ld_dest = REG_W'(register_index);
      schedule[cycle+w].ld_word = 2'(w);
      load_schedule[cycle+w]    = {values[2*w+1], values[2*w]};
      schedule_write(cycle + w + 1, register_index, w, {values[2*w+1], values[2*w]}, 1'b1);
    end
  endtask

  // Word w of a store started at T goes through the store station in cycle
  // T + w, from word {set, w} of the store buffer.
  task automatic schedule_store(int register_index, int start, int word_set, int lead);
    for (int w = 0; w < 4; w++) begin
      int selection;
      int capture;
      int slot;
      selection = start + w;
      slot      = 4 * word_set + w;
      place_bank_word(OBUF_STORE, slot, register_index, w, last_use[OBUF_STORE][slot][0],
                      selection - (lead > 0 ? lead : 1), lead == 0, capture);
      if (schedule[selection].st_en) begin
        bench_error($sformatf("two store station words in cycle %0d", selection));
      end
      schedule[selection].st_en       = 1'b1;
      schedule[selection].st_word     = 3'(slot);
      last_use[OBUF_STORE][slot]      = '{selection, selection};
      store_valid[selection+1]        = 1'b1;
      store_words[selection+1]        = {model[register_index][2*w+1], model[register_index][2*w]};
      store_index[selection+1]        = 3'(slot);
      store_just_in_time[selection+1] = (capture == selection - 1) && (capture - 1 == ready[register_index][w]);
    end
  endtask

  // With rotation r, position i of an operation (cycles start + 2i and
  // start + 2i + 1) handles word (i + r) mod 4.
  function automatic int position(int element, int rotation);
    return 2 * ((element / 2 - rotation + 4) % 4) + element % 2;
  endfunction

  // Element j starts in cycle start + position(j). A bank word is captured
  // between the last use of its buffer word and the cycle before its own
  // first use, one cycle after its read. A forwarded element is captured in
  // the cycle its result register holds it.
  task automatic schedule_fma(int start, int requested_pipe, int dest, source_t a, source_t b, source_t c,
                              int rotation, bit bf16, bit round_zero, bit neg_prod, bit neg_add,
                              slips_t slips);
    source_t           sources  [3];
    logic [ELEM_W-1:0] operands [3][8];
    logic [ELEM_W-1:0] results  [8];
    operand_tag_t      tags     [3][8];
    int                pipe;
    int                operation;
    sources[0] = a;
    sources[1] = b;
    sources[2] = c;
    pipe       = requested_pipe;
    if (pipe < 0) begin
      pipe = 0;
      while (pipe < FMA_PIPES - 1 && pipe_next[pipe] > start) begin
        pipe++;
      end
    end
    if (start < pipe_next[pipe]) begin
      bench_error($sformatf("pipe %0d busy at cycle %0d", pipe, start));
    end

    for (int i = 0; i < 3; i++) begin
      int buffer;
      int index;
      buffer = 3 * pipe + i;
      index  = sources[i].index;
      if (!sources[i].forward) begin
        for (int w = 0; w < 4; w++) begin
          int selection;
          int capture;
          int previous;
          selection = start + position(2 * w, rotation);
          previous  = (last_use[buffer][w][0] > last_use[buffer][w][1]) ? last_use[buffer][w][0] :
                                                                          last_use[buffer][w][1];
          place_bank_word(buffer, w, index, w, previous, selection - (sources[i].lead > 0 ? sources[i].lead : 1),
                          sources[i].lead == 0, capture);
          for (int h = 0; h < 2; h++) begin
            operands[i][2*w+h] = model[index][2*w+h];
            tags[i][2*w+h]     = '{forward: 1'b0, from_pipe: 2'd0, distance: 4'd0,
                                   gap: 8'(selection + h - capture), fresh: (capture - 1 == ready[index][w]),
                                   delayed: (ready_slip[index][w] > 0),
                                   window_start: (previous > 0 && capture == previous), element: 3'(2*w+h)};
          end
        end
      end else begin
        for (int j = 0; j < 8; j++) begin
          int captured_at;
          int used_at;
          captured_at = operation_start[index] + position(j, operation_rotation[index]) + 4;
          used_at     = start + position(j, rotation);
          if (used_at <= captured_at || captured_at < last_use[buffer][j/2][j%2]) begin
            bench_error($sformatf("element %0d forwarded in cycle %0d, used in cycle %0d", j, captured_at, used_at));
          end
          schedule_buffer(captured_at, buffer, BANKS + operation_pipe[index], j / 2, 1'(j % 2));
          operands[i][j] = operation_value[index][j];
          tags[i][j]     = '{forward: 1'b1, from_pipe: 2'(operation_pipe[index]),
                             distance: 4'(start - operation_start[index]), gap: 8'(used_at - captured_at),
                             fresh: 1'b0, delayed: 1'b0, window_start: 1'b0, element: 3'(j)};
        end
      end
    end

    for (int j = 0; j < 8; j++) begin
      int at;
      at = start + position(j, rotation);
      schedule[at].pipe[pipe].valid      = 1'b1;
      schedule[at].pipe[pipe].elem       = 3'(j);
      schedule[at].pipe[pipe].bf16       = bf16;
      schedule[at].pipe[pipe].round_zero = round_zero;
      schedule[at].pipe[pipe].neg_prod   = neg_prod;
      schedule[at].pipe[pipe].neg_add    = neg_add;
      schedule[at].pipe[pipe].dest       = REG_W'(dest);
      schedule[at].pipe[pipe].slip       = (j % 2 == 1) ? slips[position(j, rotation) / 2] :
                                                          2'((int'(slips[position(j, rotation) / 2]) + 1) % 3);
      results[j] = fma_reference(operands[0][j], operands[1][j], operands[2][j], bf16, round_zero, neg_prod, neg_add);
      flags_expect[at][pipe] = {bf16, round_zero, neg_prod, neg_add};
      for (int i = 0; i < 3; i++) begin
        operand_expect[at][pipe][i] = operands[i][j];
        operand_tag[at][pipe][i]    = tags[i][j];
        last_use[3*pipe+i][j/2][j%2] = at;
      end
      result_used[at+4][pipe]   = 1'b1;
      result_expect[at+4][pipe] = results[j];
    end
    pipe_next[pipe] = start + 8;

    // The word at position i sits in the bank write register in cycle
    // start + 2i + 6, later by its slip. The slip of the even element's
    // command differs, and the lane must not take it.
    for (int w = 0; w < 4; w++) begin
      int slip;
      slip = int'(slips[position(2 * w, rotation) / 2]);
      schedule_write(start + position(2 * w, rotation) + 6 + slip, dest, w, {results[2*w+1], results[2*w]}, 1'b0,
                     pipe, slip);
    end

    operation                       = operation_count;
    operation_pipe[operation]       = pipe;
    operation_start[operation]      = start;
    operation_rotation[operation]   = rotation;
    for (int j = 0; j < 8; j++) begin
      operation_value[operation][j] = results[j];
    end
    operation_count++;
  endtask

  // ==========================================================================
  // Test data
  // ==========================================================================

  // small nonzero integers, different for every register and element
  function automatic int small_value(int register_index, int element);
    int value;
    value = ((register_index * 7 + element * 3) % 17) - 8;
    return (value == 0) ? 9 : value;
  endfunction

  task automatic schedule_load_integers(int register_index, int cycle);
    logic [ELEM_W-1:0] values [8];
    for (int j = 0; j < 8; j++) begin
      values[j] = int_to_float(longint'(small_value(register_index, j)), 23, 1'b0);
    end
    load(register_index, cycle, values);
  endtask

  // factors near 2^12, so a product needs rounding
  task automatic schedule_load_wide(int register_index, int cycle, int base);
    logic [ELEM_W-1:0] values [8];
    for (int j = 0; j < 8; j++) begin
      values[j] = int_to_float(longint'(base) + longint'(2 * j), 23, 1'b0);
    end
    load(register_index, cycle, values);
  endtask

  task automatic schedule_load_bf16(int register_index, int cycle);
    logic [ELEM_W-1:0] values [8];
    logic [15:0]       upper;
    logic [15:0]       lower;
    for (int j = 0; j < 8; j++) begin
      upper     = 16'(int_to_float(longint'(small_value(register_index, j)), 7, 1'b0));
      lower     = 16'(int_to_float(longint'(small_value(register_index + 3, j)), 7, 1'b0));
      values[j] = {upper, lower};
    end
    load(register_index, cycle, values);
  endtask

  // ==========================================================================
  // Program steps
  // ==========================================================================

  // The program is kept as a list and scheduled in one loop, so the
  // simulator inlines each scheduling task once rather than at every step.
  typedef enum {
    STEP_LOAD_INTEGERS,
    STEP_LOAD_WIDE,
    STEP_LOAD_BF16,
    STEP_STORE,
    STEP_FMA
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    int         cycle;
    int         register_index;
    int         base;
    int         pipe;
    int         word_set;
    int         lead;
    source_t    a;
    source_t    b;
    source_t    c;
    int         rotation;
    bit         bf16;
    bit         round_zero;
    bit         neg_prod;
    bit         neg_add;
    slips_t     slips;
  } step_t;

  step_t steps [$];
  int    fma_steps;
  int    store_steps;

  function automatic step_t new_step(step_kind_t kind, int register_index, int cycle);
    step_t entry;
    entry.kind           = kind;
    entry.cycle          = cycle;
    entry.register_index = register_index;
    entry.base           = 0;
    entry.pipe           = -1;
    entry.word_set       = 0;
    entry.lead           = 1;
    entry.a              = bank_source(0);
    entry.b              = bank_source(0);
    entry.c              = bank_source(0);
    entry.rotation       = 0;
    entry.bf16           = 1'b0;
    entry.round_zero     = 1'b0;
    entry.neg_prod       = 1'b0;
    entry.neg_add        = 1'b0;
    entry.slips          = '0;
    return entry;
  endfunction

  task automatic load_integers(int register_index, int cycle);
    steps.push_back(new_step(STEP_LOAD_INTEGERS, register_index, cycle));
  endtask

  task automatic load_wide(int register_index, int cycle, int base);
    step_t entry;
    entry      = new_step(STEP_LOAD_WIDE, register_index, cycle);
    entry.base = base;
    steps.push_back(entry);
  endtask

  task automatic load_bf16(int register_index, int cycle);
    steps.push_back(new_step(STEP_LOAD_BF16, register_index, cycle));
  endtask

  // Stores alternate between the two word sets of the store buffer unless
  // a set is given.
  task automatic store_register(int register_index, int cycle, int lead = 1, int word_set = -1);
    step_t entry;
    entry          = new_step(STEP_STORE, register_index, cycle);
    entry.lead     = lead;
    entry.word_set = (word_set < 0) ? store_steps % STORE_SETS : word_set;
    steps.push_back(entry);
    store_steps++;
  endtask

  // operation numbers follow the order of the FMA steps
  task automatic fma(output int operation, input int start, int dest,
                     source_t a, source_t b, source_t c, int rotation = 0, int pipe = -1,
                     bit bf16 = 1'b0, bit round_zero = 1'b0, bit neg_prod = 1'b0, bit neg_add = 1'b0,
                     slips_t slips = '0);
    step_t entry;
    entry            = new_step(STEP_FMA, dest, start);
    entry.a          = a;
    entry.b          = b;
    entry.c          = c;
    entry.rotation   = rotation;
    entry.pipe       = pipe;
    entry.bf16       = bf16;
    entry.round_zero = round_zero;
    entry.neg_prod   = neg_prod;
    entry.neg_add    = neg_add;
    entry.slips      = slips;
    steps.push_back(entry);
    operation = fma_steps;
    fma_steps++;
  endtask

  task automatic schedule_program();
    foreach (steps[k]) begin
      case (steps[k].kind)
        STEP_LOAD_INTEGERS: schedule_load_integers(steps[k].register_index, steps[k].cycle);
        STEP_LOAD_WIDE:     schedule_load_wide(steps[k].register_index, steps[k].cycle, steps[k].base);
        STEP_LOAD_BF16:     schedule_load_bf16(steps[k].register_index, steps[k].cycle);
        STEP_STORE:         schedule_store(steps[k].register_index, steps[k].cycle, steps[k].word_set,
                                           steps[k].lead);
        default:            schedule_fma(steps[k].cycle, steps[k].pipe, steps[k].register_index,
                                         steps[k].a, steps[k].b, steps[k].c, steps[k].rotation,
                                         steps[k].bf16, steps[k].round_zero,
                                         steps[k].neg_prod, steps[k].neg_add, steps[k].slips);
      endcase
    end
  endtask

  // ==========================================================================
  // Test program
  // ==========================================================================

  int first;
  int second;
  int third;
  int fourth;
  int unused;
  int producer [FMA_PIPES];

  task automatic build_schedule();
    for (int c = 0; c < CYCLES; c++) begin
      schedule[c]           = '0;
      load_schedule[c]      = '0;
      read_used[c]          = '0;
      buffer_used[c]        = '0;
      write_used[c]         = '0;
      result_used[c]        = '0;
      store_valid[c]        = 1'b0;
      store_just_in_time[c] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        write_by_load[c][b] = 1'b0;
        write_pipe[c][b]    = 0;
        write_slip[c][b]    = 0;
      end
    end
    for (int r = 0; r < REGS; r++) begin
      for (int w = 0; w < 4; w++) begin
        ready[r][w]      = CYCLES;
        ready_slip[r][w] = 0;
        last_read[r][w]  = -1;
      end
    end
    for (int k = 0; k < OBUFS; k++) begin
      for (int w = 0; w < STORE_WORDS; w++) begin
        last_use[k][w] = '{0, 0};
      end
    end
    for (int p = 0; p < FMA_PIPES; p++) begin
      pipe_next[p] = 0;
    end
    operation_count = 0;
    fma_steps       = 0;
    store_steps     = 0;
    steps.delete();

    // loads, and one register stored as soon as its words are readable
    load_integers(8, 20);
    load_integers(9, 24);
    load_integers(10, 28);
    load_integers(13, 32);
    load_integers(14, 36);
    load_integers(15, 40);
    load_integers(16, 44);
    load_integers(17, 48);
    load_integers(18, 52);
    load_wide(24, 56, 4097);
    load_wide(25, 60, 4099);
    load_integers(26, 64);
    store_register(26, 68);
    load_bf16(37, 68);
    load_bf16(38, 72);
    load_bf16(39, 76);
    for (int r = 0; r < 8; r++) begin
      load_integers(40 + r, 80 + 4 * r);
    end

    // read back through both store sets, one store captured while the store
    // before it passes the station, one at the start of its windows
    store_register(8, 116);
    store_register(9, 124, 4);
    store_register(10, 128, 4);
    store_register(39, 132);
    store_register(47, 136, 0);

    // one operation on each pipe from the banks, captured 1 to 3 cycles
    // ahead, then three that follow back to back with reads at the start of
    // their windows
    fma(unused, 140, 11, bank_source(8), bank_source(9), bank_source(10), .pipe(0));
    fma(unused, 141, 12, bank_source(16, 2), bank_source(17, 2), bank_source(18, 2), .pipe(1), .neg_add(1'b1));
    fma(unused, 142, 20, bank_source(13, 3), bank_source(14), bank_source(15, 3), .pipe(2), .neg_prod(1'b1));
    fma(unused, 148, 21, bank_source(24, 0), bank_source(25, 0), bank_source(26, 0), .rotation(1), .pipe(0));
    fma(unused, 149, 22, bank_source(37, 0), bank_source(38, 0), bank_source(39, 0), .rotation(2), .pipe(1),
        .bf16(1'b1), .round_zero(1'b1));
    fma(unused, 152, 30, bank_source(24, 0), bank_source(25, 0), bank_source(26, 0), .rotation(3), .pipe(2),
        .round_zero(1'b1), .neg_add(1'b1));
    store_register(11, 164);
    store_register(12, 168);
    store_register(20, 172);
    store_register(21, 176);
    store_register(22, 180);
    store_register(30, 184);

    // Forwarding from every pipe into every input of every pipe. In round n
    // the consumer runs on pipe n mod 3 and input k forwards from pipe
    // (n + k + n div 3) mod 3, at distance 8 from its own pipe and 5 to 7
    // from the other two. The producer on the consumer's pipe reads its
    // words early, because the forwarded elements take its buffers' capture
    // ports from S + 4 on. Destinations keep every write in a bank of its own.
    // The producers on the other pipes delay their bank writes, which must not
    // change what they forward.
    for (int n = 0; n < 9; n++) begin
      int      base;
      int      consumer_pipe;
      int      others;
      int      rotation;
      source_t inputs [3];
      base          = 200 + 18 * n;
      consumer_pipe = n % 3;
      rotation      = n % 4;
      others        = 0;
      for (int q = 0; q < FMA_PIPES; q++) begin
        if (q == consumer_pipe) begin
          fma(producer[q], base, 65 + 8 * n, bank_source(40 + (n + q) % 8, 0), bank_source(40 + (n + q + 3) % 8, 0),
              bank_source(8 + q, 0), .rotation(rotation), .pipe(q), .neg_add(1'(q)));
        end else begin
          fma(producer[q], base + 3 - (n + q) % 3, 64 + 8 * n + 4 * others, bank_source(40 + (n + q) % 8),
              bank_source(40 + (n + q + 3) % 8), bank_source(8 + q), .rotation(rotation), .pipe(q),
              .neg_add(1'(q)), .slips(slip_list((n + q) % 3, 1, (n + 2 * q) % 3, 2)));
          others++;
        end
      end
      for (int k = 0; k < 3; k++) begin
        inputs[k] = forward_source(producer[(consumer_pipe + k + n / 3) % 3]);
      end
      fma(unused, base + 8, 161 + 2 * n, inputs[0], inputs[1], inputs[2], .rotation(rotation),
          .pipe(consumer_pipe), .neg_prod(1'(n % 2)));
    end

    // dependent operations at distances 6, 8, 7 and 5 across the pipes, a
    // bank read of a result as soon as it is written, and a load between
    // the pipe writes
    fma(first, 380, 50, bank_source(8), bank_source(9), bank_source(10), .pipe(0));
    fma(second, 386, 51, forward_source(first), bank_source(17), bank_source(18), .pipe(1));
    fma(third, 394, 52, bank_source(16), forward_source(second), bank_source(15), .pipe(2));
    fma(fourth, 401, 53, bank_source(13), bank_source(14), forward_source(third), .pipe(0));
    fma(unused, 406, 54, forward_source(fourth), bank_source(14), bank_source(50), .pipe(1));
    fma(unused, 410, 55, bank_source(53), bank_source(17), bank_source(16), .pipe(0));
    load_integers(56, 406);
    store_register(50, 424);
    store_register(51, 428);
    store_register(52, 432);
    store_register(53, 436);
    store_register(54, 440);
    store_register(55, 444);
    store_register(56, 448, 0);

    // rounding, packed BF16 and rotated orders with forwarding between
    // rotations
    fma(first, 460, 60, bank_source(24), bank_source(25), bank_source(26), .pipe(0));
    fma(unused, 461, 61, bank_source(24), bank_source(25), bank_source(26), .pipe(1), .round_zero(1'b1),
        .neg_add(1'b1));
    fma(unused, 463, 62, bank_source(37), bank_source(38), bank_source(39), .pipe(2), .bf16(1'b1),
        .neg_prod(1'b1));
    fma(second, 470, 70, bank_source(8), bank_source(9), bank_source(10), .rotation(1), .pipe(0));
    fma(unused, 476, 71, forward_source(second), bank_source(9, 2), bank_source(10), .rotation(1), .pipe(1));
    fma(third, 478, 72, bank_source(37), bank_source(38), bank_source(39), .rotation(2), .pipe(0),
        .bf16(1'b1), .round_zero(1'b1));
    fma(unused, 486, 73, forward_source(third), bank_source(38), bank_source(37), .rotation(3), .pipe(2),
        .bf16(1'b1));
    fma(unused, 490, 74, bank_source(71), bank_source(14), bank_source(13), .rotation(3), .pipe(1),
        .neg_add(1'b1));
    store_register(60, 510);
    store_register(61, 514);
    store_register(62, 518);
    store_register(70, 522);
    store_register(71, 526);
    store_register(72, 530);
    store_register(73, 534);
    store_register(74, 538);

    // results of the forwarding rounds
    for (int n = 0; n < 9; n++) begin
      store_register(161 + 2 * n, 560 + 4 * n, (n % 3 == 0) ? 0 : 1);
    end
    for (int n = 0; n < 4; n++) begin
      store_register(65 + 8 * n, 600 + 4 * n);
    end

    // write after write to one register from two pipes
    fma(unused, 640, 90, bank_source(40), bank_source(41), bank_source(42), .pipe(0));
    fma(unused, 642, 90, bank_source(43), bank_source(44), bank_source(45), .pipe(1), .neg_prod(1'b1));
    store_register(90, 660);

    // Write delays on every pipe. The first operation delays words 0 and 1
    // so that they reach their banks in one cycle, and its last word meets
    // the next operation's first. The third reads the first one's delayed
    // words from the banks, and the last reads the third's as soon as they
    // are readable.
    for (int p = 0; p < FMA_PIPES; p++) begin
      fma(unused, 680 + p, 184 + 4 * p, bank_source(40 + p), bank_source(43 + p), bank_source(8 + p), .pipe(p),
          .slips(slip_list(2, 0, 2, 2)));
    end
    for (int p = 0; p < FMA_PIPES; p++) begin
      fma(unused, 688 + p, 200 + 4 * p, bank_source(44 + p), bank_source(41 + p), bank_source(13 + p),
          .rotation(1), .pipe(p), .neg_add(1'b1), .slips(slip_list(0, 2, 1, 0)));
    end
    for (int p = 0; p < FMA_PIPES; p++) begin
      fma(unused, 696 + p, 216 + 4 * p, bank_source(184 + 4 * p), bank_source(42 + p), bank_source(14 + p),
          .rotation(1), .pipe(p), .slips(slip_list(1, 2, 0, 1)));
    end
    for (int p = 0; p < FMA_PIPES; p++) begin
      fma(unused, 716 + p, 232 + 4 * p, bank_source(216 + 4 * p, 0), bank_source(216 + 4 * ((p + 1) % 3), 0),
          bank_source(45 + p), .pipe(p), .neg_prod(1'b1));
    end
    for (int p = 0; p < FMA_PIPES; p++) begin
      store_register(200 + 4 * p, 736 + 8 * p, 0);
      store_register(232 + 4 * p, 740 + 8 * p);
    end

    schedule_program();
  endtask

  // ==========================================================================
  // Coverage of the program
  // ==========================================================================

  // Counted when a check at the given point passes. Every count must be
  // nonzero at the end, so that a program change cannot drop one unseen.
  int forward_hits [FMA_PIPES][FMA_PIPES][3];
  int distance_hits [9];
  int word_hits [OBUF_STORE][4];
  int store_hits [STORE_WORDS];
  int slip_hits [FMA_PIPES][3];
  int meet_hits [FMA_PIPES];

  typedef enum {
    LATENCY_READ,
    LATENCY_FORWARD,
    LATENCY_RESULT,
    LATENCY_RESULT_WRITE,
    LATENCY_READ_AFTER_WRITE,
    LATENCY_READ_AFTER_DELAYED_WRITE,
    LATENCY_LOAD_WRITE,
    LATENCY_STORE,
    LATENCY_STORE_AFTER_WRITE,
    LATENCY_WHOLE_WINDOW,
    LATENCIES
  } latency_t;

  int    latency_hits [LATENCIES];
  string latency_names [LATENCIES] = '{
    "bank read to pipe input, read 2 cycles ahead",
    "forwarded result at distance 5",
    "result register 4 cycles after the start",
    "result word in the bank write register at S + 2i + 6 + slip",
    "bank read of a word in the cycle after its write",
    "bank read of a delayed word in the cycle after its write",
    "load word in the bank write register a cycle after the station",
    "bank read to store station in 2 cycles",
    "store read in the cycle after the write",
    "bank word captured in the cycle of the old word's last use"
  };

  // ==========================================================================
  // Run and compare
  // ==========================================================================

  int                cycle;
  logic [WORD_W-1:0] store_expected;
  logic              store_known;
  logic [2:0]        written [FMA_PIPES];

  // The lane registers its reset once, so enables are cleared from cycle 2
  // and may hold anything before.
  task automatic compare();
    if (cycle < 2) begin
      return;
    end

    // bank write ports
    for (int p = 0; p < FMA_PIPES; p++) begin
      written[p] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (write_enable[b] !== write_used[cycle][b]) begin
        error($sformatf("cycle %0d: bank %0d write enable %b, expected %b",
                        cycle, b, write_enable[b], write_used[cycle][b]));
      end else if (write_used[cycle][b]) begin
        checks++;
        if (write_row[b] !== write_rows[cycle][b] || write_data[b] !== write_words[cycle][b]) begin
          error($sformatf("cycle %0d: bank %0d write row %0d data %h, expected row %0d data %h%s",
                          cycle, b, write_row[b], write_data[b], write_rows[cycle][b], write_words[cycle][b],
                          write_by_load[cycle][b] ? " (load)" :
                          $sformatf(" (pipe %0d, slip %0d)", write_pipe[cycle][b], write_slip[cycle][b])));
        end else if (write_by_load[cycle][b]) begin
          latency_hits[LATENCY_LOAD_WRITE]++;
        end else begin
          latency_hits[LATENCY_RESULT_WRITE]++;
          slip_hits[write_pipe[cycle][b]][write_slip[cycle][b]]++;
          written[write_pipe[cycle][b]][write_slip[cycle][b]] = 1'b1;
        end
      end
    end

    // a word delayed by 2 and the next word of its pipe, undelayed, in one cycle
    for (int p = 0; p < FMA_PIPES; p++) begin
      if (written[p][2] && written[p][0]) begin
        meet_hits[p]++;
      end
    end

    // pipe inputs: the operand buffers through the read selects
    for (int p = 0; p < FMA_PIPES; p++) begin
      if (start_valid[p] !== schedule[cycle].pipe[p].valid) begin
        error($sformatf("cycle %0d: pipe %0d start %b, expected %b", cycle, p, start_valid[p],
                        schedule[cycle].pipe[p].valid));
      end else if (schedule[cycle].pipe[p].valid) begin
        checks++;
        if (start_flags[p] !== flags_expect[cycle][p]) begin
          error($sformatf("cycle %0d: pipe %0d flags %b, expected %b", cycle, p, start_flags[p],
                          flags_expect[cycle][p]));
        end
        for (int i = 0; i < 3; i++) begin
          operand_tag_t tag;
          tag = operand_tag[cycle][p][i];
          checks++;
          if (start_operand[p][i] !== operand_expect[cycle][p][i]) begin
            error($sformatf("cycle %0d: pipe %0d element %0d input %0d is %h, expected %h (%s)",
                            cycle, p, schedule[cycle].pipe[p].elem, i, start_operand[p][i],
                            operand_expect[cycle][p][i],
                            tag.forward ? $sformatf("forwarded from pipe %0d", tag.from_pipe) : "bank"));
          end else begin
            word_hits[3*p+i][tag.element/2]++;
            if (tag.forward) begin
              forward_hits[tag.from_pipe][p][i]++;
              distance_hits[tag.distance]++;
              if (tag.distance == 4'd5 && tag.gap == 8'd1) begin
                latency_hits[LATENCY_FORWARD]++;
              end
            end else begin
              if (tag.gap == 8'd1) begin
                latency_hits[LATENCY_READ]++;
              end
              if (tag.fresh) begin
                latency_hits[LATENCY_READ_AFTER_WRITE]++;
              end
              if (tag.fresh && tag.delayed) begin
                latency_hits[LATENCY_READ_AFTER_DELAYED_WRITE]++;
              end
              if (tag.window_start) begin
                latency_hits[LATENCY_WHOLE_WINDOW]++;
              end
            end
          end
        end
      end
    end

    // result registers
    for (int p = 0; p < FMA_PIPES; p++) begin
      if (result_valid[p] !== result_used[cycle][p]) begin
        error($sformatf("cycle %0d: pipe %0d result valid %b, expected %b", cycle, p, result_valid[p],
                        result_used[cycle][p]));
      end else if (result_used[cycle][p]) begin
        checks++;
        if (result[p] !== result_expect[cycle][p]) begin
          error($sformatf("cycle %0d: pipe %0d result %h, expected %h", cycle, p, result[p],
                          result_expect[cycle][p]));
        end else begin
          latency_hits[LATENCY_RESULT]++;
        end
      end
    end

    // store station
    if (store_valid[cycle]) begin
      store_expected = store_words[cycle];
      store_known    = 1'b1;
    end
    if (store_known) begin
      checks++;
      if (st_out[WORD_W-1:0] !== store_expected) begin
        error($sformatf("cycle %0d: store station %h, expected %h", cycle, st_out[WORD_W-1:0], store_expected));
      end else if (store_valid[cycle]) begin
        store_hits[store_index[cycle]]++;
        latency_hits[LATENCY_STORE]++;
        if (store_just_in_time[cycle]) begin
          latency_hits[LATENCY_STORE_AFTER_WRITE]++;
        end
      end
    end

    if (cmd_out !== cmd_in || ld_out !== ld_in[LINE_W-1:WORD_W] || st_out[LINE_W-1:WORD_W] !== st_in) begin
      error($sformatf("cycle %0d: feedthrough mismatch", cycle));
    end
    if (scan_out !== '0) begin
      error($sformatf("cycle %0d: scan_out %b", cycle, scan_out));
    end
  endtask

  // Every word that the program wrote must be in its bank at the end.
  task automatic compare_banks();
    snapshot = 1'b1;
    #1;
    for (int r = 0; r < REGS; r++) begin
      for (int w = 0; w < 4; w++) begin
        int               bank;
        logic [ROW_W-1:0] row;
        if (ready[r][w] >= CYCLES) begin
          continue;
        end
        bank = int'(bank_of(REG_W'(r), 2'(w)));
        row  = row_of(REG_W'(r), 2'(w));
        checks++;
        if (bank_memory[bank][row] !== {model[r][2*w+1], model[r][2*w]}) begin
          error($sformatf("bank %0d row %0d holds %h, r%0d word %0d is %h", bank, row,
                          bank_memory[bank][row], r, w, {model[r][2*w+1], model[r][2*w]}));
        end
      end
    end
  endtask

  task automatic report_coverage();
    int missing;
    missing = 0;
    for (int q = 0; q < FMA_PIPES; q++) begin
      for (int p = 0; p < FMA_PIPES; p++) begin
        for (int i = 0; i < 3; i++) begin
          if (forward_hits[q][p][i] == 0) begin
            error($sformatf("no forwarding from pipe %0d into pipe %0d input %0d", q, p, i));
            missing++;
          end
        end
      end
    end
    for (int d = 5; d <= 8; d++) begin
      if (distance_hits[d] == 0) begin
        error($sformatf("no forwarding at distance %0d", d));
        missing++;
      end
    end
    for (int k = 0; k < OBUF_STORE; k++) begin
      for (int w = 0; w < 4; w++) begin
        if (word_hits[k][w] == 0) begin
          error($sformatf("buffer %0d word %0d never used", k, w));
          missing++;
        end
      end
    end
    for (int w = 0; w < STORE_WORDS; w++) begin
      if (store_hits[w] == 0) begin
        error($sformatf("store buffer set %0d word %0d never used", w / 4, w % 4));
        missing++;
      end
    end
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int d = 0; d < 3; d++) begin
        if (slip_hits[p][d] == 0) begin
          error($sformatf("no result word of pipe %0d written with slip %0d", p, d));
          missing++;
        end
      end
      if (meet_hits[p] == 0) begin
        error($sformatf("no word of pipe %0d delayed by 2 met the next word undelayed", p));
        missing++;
      end
    end
    for (int l = 0; l < LATENCIES; l++) begin
      $display("%6d checks  %s", latency_hits[l], latency_names[l]);
      if (latency_hits[l] == 0) begin
        error($sformatf("no check of: %s", latency_names[l]));
        missing++;
      end
    end
    $display("forwarding: %0d pipe and input pairs, distances 5 to 8: %0d %0d %0d %0d",
             FMA_PIPES * FMA_PIPES * 3, distance_hits[5], distance_hits[6], distance_hits[7], distance_hits[8]);
    for (int p = 0; p < FMA_PIPES; p++) begin
      $display("pipe %0d result words by slip 0, 1, 2: %0d %0d %0d, delayed by 2 beside the next word: %0d",
               p, slip_hits[p][0], slip_hits[p][1], slip_hits[p][2], meet_hits[p]);
    end
    if (missing != 0) begin
      $display("%0d coverage points missed", missing);
    end
  endtask

  // random bits for the unused slots and for commands held off by reset
  function automatic logic [LINE_W-1:0] random_bits();
    logic [LINE_W-1:0] bits;
    bits = '0;
    for (int i = 0; i < LINE_W; i += 32) begin
      bits = (bits << 32) | LINE_W'($urandom);
    end
    return bits;
  endfunction

  initial begin
    errors      = 0;
    checks      = 0;
    store_known = 1'b0;
    snapshot    = 1'b0;
    build_schedule();
    for (int p = 0; p < FMA_PIPES; p++) begin
      bit used;
      used = 1'b0;
      for (int c = 0; c < CYCLES; c++) begin
        used |= schedule[c].pipe[p].valid;
      end
      if (!used) begin
        bench_error($sformatf("pipe %0d has no operation", p));
      end
    end
    for (int c = 0; c <= RESET_END + 2; c++) begin
      if (schedule[c] != '0) begin
        bench_error($sformatf("command in cycle %0d, during reset", c));
      end
    end
    for (int c = CYCLES - 8; c < CYCLES; c++) begin
      if (schedule[c] != '0 || write_used[c] != '0 || result_used[c] != '0) begin
        bench_error($sformatf("program runs into cycle %0d", c));
      end
    end
    if (FMA_PIPES == 3 && CMD_W != 223) begin
      bench_error($sformatf("command word of %0d bits at three pipes, 223 expected", CMD_W));
    end
    if (errors != 0) begin
      $fatal(1, "schedule has %0d errors", errors);
    end

    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_in  = '0;
    ld_in   = '0;
    st_in   = '0;

    // Commands during reset are random and must have no effect.
    for (cycle = 0; cycle < CYCLES - 1; cycle++) begin
      @(negedge vclk);
      compare();
      rst_n   = (cycle >= RESET_END);
      cmd_in  = (cycle >= 1 && cycle <= RESET_END) ? CMD_W'(random_bits()) : schedule[cycle+1];
      ld_in   = random_bits();
      ld_in[WORD_W-1:0] = load_schedule[cycle+1];
      st_in   = (LINE_W-WORD_W)'(random_bits());
    end

    compare_banks();
    report_coverage();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
