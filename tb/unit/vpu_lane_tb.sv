// ----------------------------------------------------------------------------
// vpu_lane_tb.sv  Unit testbench of the vector lane
// ----------------------------------------------------------------------------

module vpu_lane_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import vpu_pkg::*;

  localparam int CYCLES     = 400;
  localparam int OPERATIONS = 32;
  localparam int HALF_CYCLE = 625;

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
  // Schedule and expectations, by command cycle
  // ==========================================================================

  // The whole schedule is laid out before the run. Each scheduling task also
  // fills the expected bank writes and store station values.

  cmd_t                    schedule      [CYCLES];
  logic [WORD_W-1:0]       load_schedule [CYCLES];
  logic [BANKS-1:0]        read_used     [CYCLES];
  logic [ROW_W-1:0]        read_rows     [CYCLES][BANKS];
  logic [OBUFS-1:0]        buffer_used   [CYCLES];

  // bank writes by the cycle in which the memory's write port is enabled
  logic [BANKS-1:0]        write_used    [CYCLES];
  logic [ROW_W-1:0]        write_rows    [CYCLES][BANKS];
  logic [WORD_W-1:0]       write_words   [CYCLES][BANKS];

  // store station contents from the given cycle on
  logic                    store_valid   [CYCLES];
  logic [WORD_W-1:0]       store_words   [CYCLES];

  // register contents after every scheduled operation, and the first
  // command cycle whose read returns the newest word
  logic [ELEM_W-1:0]       model         [REGS][8];
  int                      ready         [REGS][4];

  int                      operation_count;
  int                      operation_pipe     [OPERATIONS];
  int                      operation_start    [OPERATIONS];
  int                      operation_rotation [OPERATIONS];
  logic [ELEM_W-1:0]       operation_value    [OPERATIONS][8];

  int                      errors;
  int                      checks;

  typedef struct {
    bit forward;
    int index;
    bit early;
  } source_t;

  function automatic source_t bank_source(int register_index, bit early = 1'b0);
    source_t source;
    source.forward = 1'b0;
    source.index   = register_index;
    source.early   = early;
    return source;
  endfunction

  function automatic source_t forward_source(int operation);
    source_t source;
    source.forward = 1'b1;
    source.index   = operation;
    source.early   = 1'b0;
    return source;
  endfunction

  function automatic void bench_error(string message);
    $display("BENCH ERROR: %s", message);
    errors++;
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

  task automatic schedule_read(int cycle, int bank, logic [ROW_W-1:0] row);
    if (read_used[cycle][bank] && read_rows[cycle][bank] != row) begin
      bench_error($sformatf("two reads of bank %0d in cycle %0d", bank, cycle));
    end
    read_used[cycle][bank]      = 1'b1;
    read_rows[cycle][bank]      = row;
    schedule[cycle].rd_en[bank] = 1'b1;
    schedule[cycle].rd_row[bank] = row;
  endtask

  task automatic schedule_buffer(int cycle, int buffer, int source, bit slot, bit half);
    if (buffer_used[cycle][buffer]) begin
      bench_error($sformatf("two captures of buffer %0d in cycle %0d", buffer, cycle));
    end
    buffer_used[cycle][buffer]        = 1'b1;
    schedule[cycle].obuf[buffer].en   = 1'b1;
    schedule[cycle].obuf[buffer].src  = SRC_W'(source);
    schedule[cycle].obuf[buffer].slot = slot;
    schedule[cycle].obuf[buffer].half = half;
  endtask

  task automatic schedule_write(int cycle, int register_index, int word, logic [WORD_W-1:0] data);
    int bank;
    bank = int'(bank_of(REG_W'(register_index), 2'(word)));
    if (write_used[cycle][bank]) begin
      bench_error($sformatf("two writes of bank %0d in cycle %0d", bank, cycle));
    end
    write_used[cycle][bank]  = 1'b1;
    write_rows[cycle][bank]  = row_of(REG_W'(register_index), 2'(word));
    write_words[cycle][bank] = data;
    ready[register_index][word] = cycle + 1;
    model[register_index][2*word]   = data[31:0];
    model[register_index][2*word+1] = data[63:32];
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
      schedule_write(cycle + w + 1, register_index, w, {values[2*w+1], values[2*w]});
    end
  endtask

  // bank read, store buffer, store station, then st_out slot 0
  task automatic store(int register_index, int word, int cycle);
    bit slot;
    int bank;
    slot = word[0];
    bank = int'(bank_of(REG_W'(register_index), 2'(word)));
    if (cycle < ready[register_index][word]) begin
      bench_error($sformatf("store of r%0d word %0d reads before the write", register_index, word));
    end
    schedule_read(cycle, bank, row_of(REG_W'(register_index), 2'(word)));
    schedule_buffer(cycle + 1, OBUF_STORE, bank, slot, 1'b0);
    if (schedule[cycle+2].st_en) begin
      bench_error($sformatf("two stores in cycle %0d", cycle + 2));
    end
    schedule[cycle+2].st_en   = 1'b1;
    schedule[cycle+2].st_slot = slot;
    store_valid[cycle+3]      = 1'b1;
    store_words[cycle+3]      = {model[register_index][2*word+1], model[register_index][2*word]};
  endtask

  task automatic schedule_store(int register_index, int cycle);
    for (int w = 0; w < 4; w++) begin
      store(register_index, w, cycle + w);
    end
  endtask

  // The lowest pipe that is idle for the eight element starts
  function automatic int free_pipe(int start);
    for (int p = 0; p < FMA_PIPES; p++) begin
      bit idle;
      idle = 1'b1;
      for (int j = 0; j < 8; j++) begin
        idle &= !schedule[start+j].pipe[p].valid;
      end
      if (idle) begin
        return p;
      end
    end
    bench_error($sformatf("no pipe idle from cycle %0d", start));
    return 0;
  endfunction

  // With rotation r, position i of an operation (cycles start + 2i and
  // start + 2i + 1) handles word (i + r) mod 4.
  function automatic int position(int element, int rotation);
    return 2 * ((element / 2 - rotation + 4) % 4) + element % 2;
  endfunction

  // Element j starts in cycle start + position(j). A bank source of word w is
  // read two cycles (early: three) before its position and captured one cycle
  // later. A forwarded element is captured in the cycle its result register
  // holds it, and must be used before the element four apart replaces it in
  // the same slot half.
  task automatic schedule_fma(int start, int dest, source_t a, source_t b, source_t c, int rotation,
                              bit bf16, bit round_zero, bit neg_prod, bit neg_add);
    source_t           sources  [3];
    logic [ELEM_W-1:0] operands [3][8];
    logic [ELEM_W-1:0] results  [8];
    int                pipe;
    int                operation;
    pipe       = free_pipe(start);
    sources[0] = a;
    sources[1] = b;
    sources[2] = c;

    for (int i = 0; i < 3; i++) begin
      int buffer;
      int index;
      buffer = 3 * pipe + i;
      index  = sources[i].index;
      if (!sources[i].forward) begin
        for (int w = 0; w < 4; w++) begin
          int read_cycle;
          int bank;
          read_cycle = start + position(2 * w, rotation) - (sources[i].early ? 3 : 2);
          bank       = int'(bank_of(REG_W'(index), 2'(w)));
          if (read_cycle < ready[index][w]) begin
            bench_error($sformatf("read of r%0d word %0d in cycle %0d before its write", index, w, read_cycle));
          end
          schedule_read(read_cycle, bank, row_of(REG_W'(index), 2'(w)));
          schedule_buffer(read_cycle + 1, buffer, bank, w[0], 1'b0);
        end
        for (int j = 0; j < 8; j++) begin
          operands[i][j] = model[index][j];
        end
      end else begin
        for (int j = 0; j < 8; j++) begin
          int captured_at;
          int replaced_at;
          int used_at;
          captured_at = operation_start[index] + position(j, operation_rotation[index]) + 4;
          replaced_at = operation_start[index] + position(j ^ 4, operation_rotation[index]) + 4;
          used_at     = start + position(j, rotation);
          if (used_at <= captured_at || (replaced_at > captured_at && used_at > replaced_at)) begin
            bench_error($sformatf("element %0d forwarded in cycle %0d, used in cycle %0d", j, captured_at, used_at));
          end
          schedule_buffer(captured_at, buffer, BANKS + operation_pipe[index], j[1], j[0]);
          operands[i][j] = operation_value[index][j];
        end
      end
    end

    for (int j = 0; j < 8; j++) begin
      int at;
      at = start + position(j, rotation);
      if (schedule[at].pipe[pipe].valid) begin
        bench_error($sformatf("pipe %0d started twice in cycle %0d", pipe, at));
      end
      schedule[at].pipe[pipe].valid      = 1'b1;
      schedule[at].pipe[pipe].elem       = 3'(j);
      schedule[at].pipe[pipe].bf16       = bf16;
      schedule[at].pipe[pipe].round_zero = round_zero;
      schedule[at].pipe[pipe].neg_prod   = neg_prod;
      schedule[at].pipe[pipe].neg_add    = neg_add;
      schedule[at].pipe[pipe].dest       = REG_W'(dest);
      results[j] = fma_reference(operands[0][j], operands[1][j], operands[2][j], bf16, round_zero, neg_prod, neg_add);
    end

    // the word at position i sits in the bank write register in cycle start + 2i + 6
    for (int w = 0; w < 4; w++) begin
      schedule_write(start + position(2 * w, rotation) + 6, dest, w, {results[2*w+1], results[2*w]});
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
    source_t    a;
    source_t    b;
    source_t    c;
    int         rotation;
    bit         bf16;
    bit         round_zero;
    bit         neg_prod;
    bit         neg_add;
  } step_t;

  step_t steps [$];
  int    fma_steps;

  function automatic step_t new_step(step_kind_t kind, int register_index, int cycle);
    step_t entry;
    entry.kind           = kind;
    entry.cycle          = cycle;
    entry.register_index = register_index;
    entry.base           = 0;
    entry.a              = bank_source(0);
    entry.b              = bank_source(0);
    entry.c              = bank_source(0);
    entry.rotation       = 0;
    entry.bf16           = 1'b0;
    entry.round_zero     = 1'b0;
    entry.neg_prod       = 1'b0;
    entry.neg_add        = 1'b0;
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

  task automatic store_register(int register_index, int cycle);
    steps.push_back(new_step(STEP_STORE, register_index, cycle));
  endtask

  // operation numbers follow the order of the FMA steps
  task automatic fma(output int operation, input int start, int dest,
                     source_t a, source_t b, source_t c, int rotation = 0,
                     bit bf16 = 1'b0, bit round_zero = 1'b0, bit neg_prod = 1'b0, bit neg_add = 1'b0);
    step_t entry;
    entry            = new_step(STEP_FMA, dest, start);
    entry.a          = a;
    entry.b          = b;
    entry.c          = c;
    entry.rotation   = rotation;
    entry.bf16       = bf16;
    entry.round_zero = round_zero;
    entry.neg_prod   = neg_prod;
    entry.neg_add    = neg_add;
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
        STEP_STORE:         schedule_store(steps[k].register_index, steps[k].cycle);
        default:            schedule_fma(steps[k].cycle, steps[k].register_index,
                                         steps[k].a, steps[k].b, steps[k].c, steps[k].rotation,
                                         steps[k].bf16, steps[k].round_zero,
                                         steps[k].neg_prod, steps[k].neg_add);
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

  task automatic build_schedule();
    for (int c = 0; c < CYCLES; c++) begin
      schedule[c]      = '0;
      load_schedule[c] = '0;
      read_used[c]     = '0;
      buffer_used[c]   = '0;
      write_used[c]    = '0;
      store_valid[c]   = 1'b0;
    end
    for (int r = 0; r < REGS; r++) begin
      for (int w = 0; w < 4; w++) begin
        ready[r][w] = CYCLES;
      end
    end
    operation_count = 0;
    fma_steps       = 0;
    steps.delete();

    // loads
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
    load_bf16(37, 68);
    load_bf16(38, 72);
    load_bf16(39, 76);

    // read back through the store buffer
    store_register(8, 84);
    store_register(9, 88);
    store_register(10, 92);
    store_register(39, 96);

    // one operation on each pipe from the banks, the last with early reads
    fma(unused, 110, 11, bank_source(8), bank_source(9), bank_source(10));
    fma(unused, 111, 12, bank_source(16), bank_source(17), bank_source(18), .neg_add(1'b1));
    fma(unused, 119, 20, bank_source(13, 1'b1), bank_source(14), bank_source(15, 1'b1), .neg_prod(1'b1));
    store_register(11, 130);
    store_register(12, 134);
    store_register(20, 138);

    // dependent operations at distances 6, 8, 7 and 5 across the pipes, and
    // a bank read at 9
    fma(first, 160, 50, bank_source(8), bank_source(9), bank_source(10));
    fma(second, 166, 51, forward_source(first), bank_source(17), bank_source(18));
    fma(third, 174, 52, bank_source(16), forward_source(second), bank_source(15));
    fma(fourth, 181, 53, bank_source(13), bank_source(14), forward_source(third));
    fma(unused, 186, 54, forward_source(fourth), bank_source(14), bank_source(50));
    fma(unused, 190, 55, bank_source(53), bank_source(17), bank_source(16));
    store_register(50, 206);
    store_register(51, 210);
    store_register(52, 214);
    store_register(53, 218);
    store_register(54, 222);
    store_register(55, 226);

    // rounding modes, packed BF16, and a load between the pipe writes
    fma(unused, 240, 60, bank_source(24), bank_source(25), bank_source(26));
    fma(unused, 241, 61, bank_source(24), bank_source(25), bank_source(26), .round_zero(1'b1), .neg_add(1'b1));
    fma(unused, 248, 63, bank_source(37), bank_source(38), bank_source(39), .bf16(1'b1), .neg_prod(1'b1));
    load_integers(48, 248);
    store_register(60, 270);
    store_register(61, 274);
    store_register(63, 278);
    store_register(48, 282);

    // rotated word orders, with forwarding and bank reads between them
    fma(first, 300, 70, bank_source(8), bank_source(9), bank_source(10), .rotation(1));
    fma(unused, 306, 71, forward_source(first), bank_source(9, 1'b1), bank_source(10), .rotation(1));
    fma(unused, 308, 72, bank_source(37), bank_source(38), bank_source(39), .rotation(2),
        .bf16(1'b1), .round_zero(1'b1));
    fma(unused, 319, 73, bank_source(71), bank_source(14), bank_source(13), .rotation(3), .neg_add(1'b1));
    fma(unused, 320, 74, bank_source(72), bank_source(38), bank_source(37), .rotation(3), .bf16(1'b1));
    store_register(70, 340);
    store_register(71, 344);
    store_register(72, 348);
    store_register(73, 352);
    store_register(74, 356);

    schedule_program();
  endtask

  // ==========================================================================
  // Run and compare
  // ==========================================================================

  int                cycle;
  logic [WORD_W-1:0] store_expected;
  logic              store_known;

  // The lane registers its reset once, so write enables are cleared from
  // cycle 2 and may hold anything before.
  task automatic compare();
    for (int b = 0; b < BANKS; b++) begin
      if (cycle < 2) begin
        continue;
      end
      if (dut.write_enable[b] !== write_used[cycle][b]) begin
        $display("ERROR cycle %0d: bank %0d write enable %b, expected %b",
                 cycle, b, dut.write_enable[b], write_used[cycle][b]);
        errors++;
      end else if (write_used[cycle][b]) begin
        checks++;
        if (dut.write_row[b] !== write_rows[cycle][b] || dut.write_data[b] !== write_words[cycle][b]) begin
          $display("ERROR cycle %0d: bank %0d write row %0d data %h, expected row %0d data %h",
                   cycle, b, dut.write_row[b], dut.write_data[b], write_rows[cycle][b], write_words[cycle][b]);
          errors++;
        end
      end
    end

    if (store_valid[cycle]) begin
      store_expected = store_words[cycle];
      store_known    = 1'b1;
    end
    if (store_known) begin
      checks++;
      if (st_out[WORD_W-1:0] !== store_expected) begin
        $display("ERROR cycle %0d: store station %h, expected %h", cycle, st_out[WORD_W-1:0], store_expected);
        errors++;
      end
    end

    if (cmd_out !== cmd_in || ld_out !== ld_in[LINE_W-1:WORD_W] || st_out[LINE_W-1:WORD_W] !== st_in) begin
      $display("ERROR cycle %0d: feedthrough mismatch", cycle);
      errors++;
    end
    if (scan_out !== '0) begin
      $display("ERROR cycle %0d: scan_out %b", cycle, scan_out);
      errors++;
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
    if (FMA_PIPES == 2 && CMD_W != 158) begin
      bench_error($sformatf("command word of %0d bits at two pipes, 158 expected", CMD_W));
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
      rst_n   = (cycle >= 9);
      cmd_in  = (cycle >= 1 && cycle <= 9) ? CMD_W'(random_bits()) : schedule[cycle+1];
      ld_in   = random_bits();
      ld_in[WORD_W-1:0] = load_schedule[cycle+1];
      st_in   = (LINE_W-WORD_W)'(random_bits());
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
