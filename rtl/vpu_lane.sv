// ----------------------------------------------------------------------------
// vpu_lane.sv  Vector lane partition
// ----------------------------------------------------------------------------

module vpu_lane
  import vpu_pkg::*;
(
  input  logic [CMD_W-1:0]             cmd_in,
  output logic [CMD_W-1:0]             cmd_out,
  input  logic [LINE_W-1:0]            ld_in,
  output logic [LINE_W-WORD_W-1:0]     ld_out,
  output logic [LINE_W-1:0]            st_out,
  input  logic [LINE_W-WORD_W-1:0]     st_in,
  input  logic                         vclk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  // Chains are stitched after the floorplan, so the inputs stay open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0]       scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Reset station
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge vclk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Command station
  // ==========================================================================

  // copies of the element select for each pipe input, one for each byte
  localparam int SELECT_PARTS = 4;

  logic [BANKS-1:0]                                                read_enable;
  logic [BANKS-1:0][ROW_W-1:0]                                     read_row;
  logic [OBUFS-1:0][BANKS-1:0]                                     bank_select;
  logic [OBUFS-1:0][FMA_PIPES-1:0]                                 result_select;
  logic [OBUF_STORE-1:0][OBUF_WORDS-1:0][1:0]                      capture;
  logic [STORE_WORDS-1:0][1:0]                                     store_capture;
  pipe_cmd_t [FMA_PIPES-1:0]                                       pipe;
  logic [FMA_PIPES-1:0][2:0][SELECT_PARTS-1:0][2*OBUF_WORDS-1:0]   operand_select;
  logic                                                            load_enable;
  logic [REG_W-1:0]                                                load_dest;
  logic [1:0]                                                      load_word;
  logic                                                            store_enable;
  logic [2:0]                                                      store_word;

  vpu_lane_cmd #(
    .SELECT_PARTS   (SELECT_PARTS)
  ) u_cmd (
    .clk            (vclk),
    .rst_n          (reset_n),
    .cmd_in         (cmd_in),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .bank_select    (bank_select),
    .result_select  (result_select),
    .capture        (capture),
    .store_capture  (store_capture),
    .pipe           (pipe),
    .operand_select (operand_select),
    .load_enable    (load_enable),
    .load_dest      (load_dest),
    .load_word      (load_word),
    .store_enable   (store_enable),
    .store_word     (store_word)
  );

  // ==========================================================================
  // Register banks
  // ==========================================================================

  logic [BANKS-1:0][WORD_W-1:0]        bank_data;
  logic [BANKS-1:0]                    write_enable;
  logic [BANKS-1:0][ROW_W-1:0]         write_row;
  logic [BANKS-1:0][WORD_W-1:0]        write_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vpu_sram_2p128x64 u_bank (
      .clk     (vclk),
      .rd_en   (read_enable[b]),
      .rd_row  (read_row[b]),
      .rd_data (bank_data[b]),
      .wr_en   (write_enable[b]),
      .wr_row  (write_row[b]),
      .wr_data (write_data[b])
    );
  end

  // ==========================================================================
  // Read crossbar and operand buffers
  // ==========================================================================

  logic [FMA_PIPES-1:0][ELEM_W-1:0]    result;
  logic [FMA_PIPES-1:0]                result_valid;
  logic [OBUF_STORE-1:0][ELEM_W-1:0]   operand;
  logic [STORE_WORDS-1:0][WORD_W-1:0]  store_buffer;

  vpu_lane_xbar #(
    .SELECT_PARTS   (SELECT_PARTS)
  ) u_xbar (
    .clk            (vclk),
    .scan_en        (scan_en),
    .bank_data      (bank_data),
    .result         (result),
    .bank_select    (bank_select),
    .result_select  (result_select),
    .capture        (capture),
    .store_capture  (store_capture),
    .operand_select (operand_select),
    .operand        (operand),
    .store_buffer   (store_buffer)
  );

  // ==========================================================================
  // Operand buffer checks
  // ==========================================================================

  // The checks wait for the first reset, so that a simulation that starts
  // with every register unknown, random or at one is not judged. Only a reset
  // loads the mark, and a random start matches it once in 2^32. Only the
  // checks read it, and synthesis removes it.
  localparam logic [31:0] RESET_MARK = 32'h5A3C_96E1;

  logic [31:0] reset_mark;

  always_ff @(posedge vclk) begin
    if (!reset_n) begin
      reset_mark <= RESET_MARK;
    end
  end

  // A buffer takes one source a cycle into one word, and a forwarded result
  // into one half of it.
  for (genvar k = 0; k < OBUFS; k++) begin : g_buffer_check
    localparam int WORDS = (k == OBUF_STORE) ? STORE_WORDS : OBUF_WORDS;

    logic [WORDS-1:0][1:0] halves;
    logic [WORDS-1:0]      words;

    if (k == OBUF_STORE) begin : g_store
      assign halves = store_capture;
    end else begin : g_fma
      assign halves = capture[k];
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      assign words[w] = |halves[w];
    end

    single_capture : assert property (@(posedge vclk)
                                      disable iff (reset_n !== 1'b1 || reset_mark !== RESET_MARK)
                                      $onehot0(words)
                                      && $onehot0({bank_select[k], result_select[k]})
                                      && (~|result_select[k] || $onehot0(halves)));
  end

  // ==========================================================================
  // FMA pipes
  // ==========================================================================

  logic [FMA_PIPES-1:0][REG_W-1:0]     start_dest;
  logic [FMA_PIPES-1:0][2:0]           start_elem;
  logic [FMA_PIPES-1:0][1:0]           start_slip;

  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_pipe
    vpu_fma_pipe u_fma (
      .clk          (vclk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .in_valid     (pipe[p].valid),
      .bf16         (pipe[p].bf16),
      .round_zero   (pipe[p].round_zero),
      .neg_prod     (pipe[p].neg_prod),
      .neg_add      (pipe[p].neg_add),
      .a            (operand[3*p]),
      .b            (operand[3*p+1]),
      .c            (operand[3*p+2]),
      .result_valid (result_valid[p]),
      .result       (result[p])
    );

    assign start_dest[p] = pipe[p].dest;
    assign start_elem[p] = pipe[p].elem;
    assign start_slip[p] = pipe[p].slip;
  end

  // ==========================================================================
  // Write path
  // ==========================================================================

  logic [WORD_W-1:0]                   load_data;

  vpu_lane_write u_write (
    .clk          (vclk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start_dest   (start_dest),
    .start_elem   (start_elem),
    .start_slip   (start_slip),
    .result_valid (result_valid),
    .result       (result),
    .load_enable  (load_enable),
    .load_dest    (load_dest),
    .load_word    (load_word),
    .load_data    (load_data),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  // ==========================================================================
  // Ports and feedthroughs
  // ==========================================================================

  vpu_lane_ports u_ports (
    .clk          (vclk),
    .scan_en      (scan_en),
    .cmd_in       (cmd_in),
    .cmd_out      (cmd_out),
    .ld_in        (ld_in),
    .ld_out       (ld_out),
    .st_out       (st_out),
    .st_in        (st_in),
    .load_data    (load_data),
    .store_enable (store_enable),
    .store_word   (store_word),
    .store_buffer (store_buffer)
  );

endmodule
