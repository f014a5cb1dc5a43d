// ----------------------------------------------------------------------------
// vpu_pkg.sv  Lane quad sizes, operation and command words
// ----------------------------------------------------------------------------

package vpu_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int FMA_PIPES   = 3;
  localparam int LANES       = 4;
  localparam int BANKS       = 8;
  localparam int BANK_ROWS   = 128;
  localparam int ROW_W       = 7;
  localparam int WORD_W      = 64;
  localparam int ELEM_W      = 32;
  localparam int REGS        = 256;
  localparam int REG_W       = 8;
  localparam int LINE_W      = 256;
  localparam int LINES       = 128;
  localparam int TAG_W       = 7;
  localparam int COUNT_W     = 6;
  localparam int MAX_COUNT   = 32;
  localparam int STROBE_SLOTS = 16;

  // operand buffers: three per pipe (a, b, c), then the store buffer. Each
  // holds the four lane words of its source; the store buffer has two sets
  // of four words, word index {set, word}.
  localparam int OBUFS       = 3 * FMA_PIPES + 1;
  localparam int OBUF_STORE  = 3 * FMA_PIPES;
  localparam int SRC_W       = 4;
  localparam int OBUF_WORDS  = 4;
  localparam int STORE_SETS  = 2;
  localparam int STORE_WORDS = OBUF_WORDS * STORE_SETS;

  // ==========================================================================
  // Sequencer policy
  // ==========================================================================

  // Stage 1 puts an FMA start at most SEQ_HORIZON cycles after the first
  // stage-2 cycle. A read takes the earliest free edge among the last
  // SEQ_WINDOW edges of its window, and a result word waits up to SEQ_SLIP
  // cycles for its bank write port. A load's first buffer read lies at most
  // SEQ_LOAD_AHEAD cycles after the earliest, at one of SEQ_LOAD_CHOICES
  // bases.
  localparam int SEQ_HORIZON      = 10;
  localparam int SEQ_LEAD         = 1;
  localparam int SEQ_WINDOW       = 8;
  localparam int SEQ_SLIP         = 2;
  localparam int SEQ_CONTEXTS     = 2;
  localparam int SEQ_STORES       = 4;
  localparam int SEQ_LOADS        = 5;
  localparam int SEQ_LOAD_AHEAD   = 16;
  localparam int SEQ_LOAD_CHOICES = 6;

  // Retries move an FMA start on by two cycles a cycle, so stage 2 tries
  // starts beyond the horizon, and a store starts where its producer's words
  // are readable and its station is free. SEQ_FMA_REACH and SEQ_STORE_REACH
  // bound those starts, relative to the stage-2 cycle, and assertions hold
  // them.
  localparam int SEQ_FMA_REACH    = 18;
  localparam int SEQ_STORE_REACH  = 40;

  // Column c of a reservation table is edge now + 3 + c. The read table ends
  // at the last store read (T + 2) and the capture table of the FMA buffers
  // at the last forwarded capture (S + 6). The write table ends at the last
  // slipped word write of an FMA (S + 14) and the last word write of a load
  // at its latest base (now + 2 + SEQ_LOAD_AHEAD + SEQ_LOAD_CHOICES - 1 + 8).
  localparam int SEQ_READ_EDGES   = (SEQ_FMA_REACH + 3 > SEQ_STORE_REACH) ?
                                    SEQ_FMA_REACH + 3 : SEQ_STORE_REACH;
  localparam int SEQ_PORT_EDGES   = SEQ_FMA_REACH + 4;
  localparam int SEQ_LOAD_LAST    = SEQ_LOAD_AHEAD + SEQ_LOAD_CHOICES + 6;
  localparam int SEQ_WRITE_EDGES  = (SEQ_FMA_REACH + 12 > SEQ_LOAD_LAST + 1) ?
                                    SEQ_FMA_REACH + 12 : SEQ_LOAD_LAST + 1;

  // lane scan chains and quad scan chains
  localparam int LANE_CHAINS = 3;
  localparam int QUAD_CHAINS = 16;

  // ==========================================================================
  // Operation word (op_data)
  // ==========================================================================

  localparam int OP_W = 96;

  typedef enum logic [3:0] {
    OPC_NOP      = 4'h0,
    OPC_FMA      = 4'h1,
    OPC_FMA_BF16 = 4'h2,
    OPC_LOAD     = 4'h3,
    OPC_STORE    = 4'h4
  } opcode_t;

  typedef struct packed {
    logic [3:0]         opcode;
    logic [REG_W-1:0]   dest;
    logic [REG_W-1:0]   src_a;
    logic [REG_W-1:0]   src_b;
    logic [REG_W-1:0]   src_c;
    logic [COUNT_W-1:0] count;
    logic [2:0]         offset;
    logic [TAG_W-1:0]   tag;
    logic               neg_prod;
    logic               neg_add;
    logic               round_zero;
    logic [40:0]        reserved;
  } op_t;

  // ==========================================================================
  // Command word, strip to every lane, one per cycle
  // ==========================================================================

  // word: {set, word} of the buffer that is written (set only in the store
  // buffer); half: element half written by a forwarded result
  typedef struct packed {
    logic             en;
    logic [SRC_W-1:0] src;
    logic [2:0]       word;
    logic             half;
  } obuf_cmd_t;

  // slip: cycles that the word completed by an odd element waits for its
  // bank write (0 to 2)
  typedef struct packed {
    logic             valid;
    logic [2:0]       elem;
    logic             bf16;
    logic             round_zero;
    logic             neg_prod;
    logic             neg_add;
    logic [1:0]       slip;
    logic [REG_W-1:0] dest;
  } pipe_cmd_t;

  typedef struct packed {
    logic [BANKS-1:0]            rd_en;
    logic [BANKS-1:0][ROW_W-1:0] rd_row;
    obuf_cmd_t [OBUFS-1:0]       obuf;
    pipe_cmd_t [FMA_PIPES-1:0]   pipe;
    logic                        ld_en;
    logic [REG_W-1:0]            ld_dest;
    logic [1:0]                  ld_word;
    logic                        st_en;
    logic [2:0]                  st_word;
  } cmd_t;

  localparam int CMD_W = $bits(cmd_t);

  // ==========================================================================
  // Register to bank mapping
  // ==========================================================================

  function automatic logic [2:0] bank_of(input logic [REG_W-1:0] reg_index, input logic [1:0] word);
    bank_of = reg_index[2:0] + {word, 1'b0};
  endfunction

  function automatic logic [ROW_W-1:0] row_of(input logic [REG_W-1:0] reg_index, input logic [1:0] word);
    row_of = {reg_index[7:3], word};
  endfunction

  // ==========================================================================
  // Line counts of loads and stores
  // ==========================================================================

  function automatic logic [5:0] clamp_count(input logic [COUNT_W-1:0] count);
    clamp_count = (count > 6'd32) ? 6'd32 : count;
  endfunction

  // lines touched by offset and count: ceil((offset + count) / 8), zero for count 0
  function automatic logic [2:0] lines_of(input logic [2:0] offset, input logic [COUNT_W-1:0] count);
    logic [6:0] span;
    span = {4'd0, offset} + {1'b0, clamp_count(count)};
    if (clamp_count(count) == 6'd0)
      lines_of = 3'd0;
    else
      lines_of = 3'((span + 7'd7) >> 3);
  endfunction

  // partial lines of a store: a head when the offset is not zero, a tail when the end is not aligned
  function automatic logic [1:0] strobes_of(input logic [2:0] offset, input logic [COUNT_W-1:0] count);
    logic [6:0] span;
    logic       head;
    logic       tail;
    span = {4'd0, offset} + {1'b0, clamp_count(count)};
    head = (offset != 3'd0);
    tail = (span[2:0] != 3'd0);
    if (clamp_count(count) == 6'd0)
      strobes_of = 2'd0;
    else if (lines_of(offset, count) == 3'd1)
      strobes_of = {1'b0, head | tail};
    else
      strobes_of = {1'b0, head} + {1'b0, tail};
  endfunction

endpackage
