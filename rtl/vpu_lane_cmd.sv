// ----------------------------------------------------------------------------
// vpu_lane_cmd.sv  Lane command station and decode
// ----------------------------------------------------------------------------

module vpu_lane_cmd
  import vpu_pkg::*;
#(
  parameter int SELECT_PARTS = 4
) (
  input  logic                                                            clk,
  input  logic                                                            rst_n,
  input  logic [CMD_W-1:0]                                                cmd_in,

  // bank reads
  output logic [BANKS-1:0]                                                read_enable,
  output logic [BANKS-1:0][ROW_W-1:0]                                     read_row,

  // operand buffers, capture enables by [word][half]
  output logic [OBUFS-1:0][BANKS-1:0]                                     bank_select,
  output logic [OBUFS-1:0][FMA_PIPES-1:0]                                 result_select,
  output logic [OBUF_STORE-1:0][OBUF_WORDS-1:0][1:0]                      capture,
  output logic [STORE_WORDS-1:0][1:0]                                     store_capture,

  // pipe starts, operand select by input, part and element
  output pipe_cmd_t [FMA_PIPES-1:0]                                       pipe,
  output logic [FMA_PIPES-1:0][2:0][SELECT_PARTS-1:0][2*OBUF_WORDS-1:0]   operand_select,

  // load and store stations
  output logic                                                            load_enable,
  output logic [REG_W-1:0]                                                load_dest,
  output logic [1:0]                                                      load_word,
  output logic                                                            store_enable,
  output logic [2:0]                                                      store_word
);

  localparam int ELEMS = 2 * OBUF_WORDS;

  cmd_t command;

  assign command = cmd_t'(cmd_in);

  // ==========================================================================
  // Station, valid and enable bits
  // ==========================================================================

  logic [OBUFS-1:0]     buffer_enable;
  logic [FMA_PIPES-1:0] pipe_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable   <= '0;
      buffer_enable <= '0;
      pipe_valid    <= '0;
      load_enable   <= 1'b0;
      store_enable  <= 1'b0;
    end else begin
      read_enable  <= command.rd_en;
      for (int k = 0; k < OBUFS; k++) begin
        buffer_enable[k] <= command.obuf[k].en;
      end
      for (int p = 0; p < FMA_PIPES; p++) begin
        pipe_valid[p] <= command.pipe[p].valid;
      end
      load_enable  <= command.ld_en;
      store_enable <= command.st_en;
    end
  end

  // ==========================================================================
  // Station, fields
  // ==========================================================================

  // An FMA buffer has four words, so bit 2 of its word field is not kept.
  logic [OBUFS-1:0][SRC_W-1:0]      buffer_source;
  logic [OBUF_STORE-1:0][1:0]       buffer_word;
  logic [2:0]                       store_buffer_word;
  logic [OBUFS-1:0]                 buffer_half;
  logic [FMA_PIPES-1:0][2:0]        pipe_elem;
  logic [FMA_PIPES-1:0]             pipe_bf16;
  logic [FMA_PIPES-1:0]             pipe_round_zero;
  logic [FMA_PIPES-1:0]             pipe_neg_prod;
  logic [FMA_PIPES-1:0]             pipe_neg_add;
  logic [FMA_PIPES-1:0][1:0]        pipe_slip;
  logic [FMA_PIPES-1:0][REG_W-1:0]  pipe_dest;

  // The element is also kept one-hot for every byte of each pipe input, so
  // the operand select in front of the first pipe stage is an AND-OR of
  // eight with a fanout of eight. It is the longest path outside the pipes,
  // and with one copy per input (a fanout of 32) it came within 3 ps of the
  // multiplier after placement.
  always_ff @(posedge clk) begin
    read_row <= command.rd_row;
    for (int k = 0; k < OBUFS; k++) begin
      buffer_source[k] <= command.obuf[k].src;
      buffer_half[k]   <= command.obuf[k].half;
    end
    for (int k = 0; k < OBUF_STORE; k++) begin
      buffer_word[k] <= command.obuf[k].word[1:0];
    end
    store_buffer_word <= command.obuf[OBUF_STORE].word;
    for (int p = 0; p < FMA_PIPES; p++) begin
      pipe_elem[p]       <= command.pipe[p].elem;
      pipe_bf16[p]       <= command.pipe[p].bf16;
      pipe_round_zero[p] <= command.pipe[p].round_zero;
      pipe_neg_prod[p]   <= command.pipe[p].neg_prod;
      pipe_neg_add[p]    <= command.pipe[p].neg_add;
      pipe_slip[p]       <= command.pipe[p].slip;
      pipe_dest[p]       <= command.pipe[p].dest;
      for (int i = 0; i < 3; i++) begin
        for (int part = 0; part < SELECT_PARTS; part++) begin
          for (int e = 0; e < ELEMS; e++) begin
            operand_select[p][i][part][e] <= (command.pipe[p].elem == 3'(e));
          end
        end
      end
    end
    load_dest  <= command.ld_dest;
    load_word  <= command.ld_word;
    store_word <= command.st_word;
  end

  // ==========================================================================
  // Pipe starts
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      pipe[p].valid      = pipe_valid[p];
      pipe[p].elem       = pipe_elem[p];
      pipe[p].bf16       = pipe_bf16[p];
      pipe[p].round_zero = pipe_round_zero[p];
      pipe[p].neg_prod   = pipe_neg_prod[p];
      pipe[p].neg_add    = pipe_neg_add[p];
      pipe[p].slip       = pipe_slip[p];
      pipe[p].dest       = pipe_dest[p];
    end
  end

  // ==========================================================================
  // Crossbar selects
  // ==========================================================================

  logic [OBUFS-1:0] from_bank;

  always_comb begin
    for (int k = 0; k < OBUFS; k++) begin
      from_bank[k] = (buffer_source[k] < SRC_W'(BANKS));
      for (int b = 0; b < BANKS; b++) begin
        bank_select[k][b] = (buffer_source[k] == SRC_W'(b));
      end
      for (int q = 0; q < FMA_PIPES; q++) begin
        result_select[k][q] = (buffer_source[k] == SRC_W'(BANKS + q));
      end
    end
  end

  // ==========================================================================
  // Buffer clock-gate enables
  // ==========================================================================

  // A bank word fills both halves of the buffer word, a forwarded result one half.
  always_comb begin
    for (int k = 0; k < OBUF_STORE; k++) begin
      for (int w = 0; w < OBUF_WORDS; w++) begin
        for (int h = 0; h < 2; h++) begin
          capture[k][w][h] = buffer_enable[k]
                           & (buffer_word[k] == 2'(w))
                           & (from_bank[k] | (buffer_half[k] == 1'(h)));
        end
      end
    end
    for (int w = 0; w < STORE_WORDS; w++) begin
      for (int h = 0; h < 2; h++) begin
        store_capture[w][h] = buffer_enable[OBUF_STORE]
                            & (store_buffer_word == 3'(w))
                            & (from_bank[OBUF_STORE] | (buffer_half[OBUF_STORE] == 1'(h)));
      end
    end
  end

endmodule
