// ----------------------------------------------------------------------------
// vpu_lane_write.sv  Result pairing and bank write registers
// ----------------------------------------------------------------------------

module vpu_lane_write
  import vpu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // pipe starts, from the station
  input  logic [FMA_PIPES-1:0][REG_W-1:0]     start_dest,
  input  logic [FMA_PIPES-1:0][2:0]           start_elem,
  input  logic [FMA_PIPES-1:0][1:0]           start_slip,

  // pipe results
  input  logic [FMA_PIPES-1:0]                result_valid,
  input  logic [FMA_PIPES-1:0][ELEM_W-1:0]    result,

  // load word
  input  logic                                load_enable,
  input  logic [REG_W-1:0]                    load_dest,
  input  logic [1:0]                          load_word,
  input  logic [WORD_W-1:0]                   load_data,

  // bank write ports
  output logic [BANKS-1:0]                    write_enable,
  output logic [BANKS-1:0][ROW_W-1:0]         write_row,
  output logic [BANKS-1:0][WORD_W-1:0]        write_data
);

  // Every pipe offers its word at delays 0, 1 and 2, then comes the load.
  localparam int DELAYS  = 3;
  localparam int WRITERS = DELAYS * FMA_PIPES + 1;
  localparam int LOAD    = DELAYS * FMA_PIPES;

  // ==========================================================================
  // Destination, element and write delay alongside each pipe
  // ==========================================================================

  logic [FMA_PIPES-1:0][3:0][REG_W-1:0] dest_line;
  logic [FMA_PIPES-1:0][3:0][2:0]       elem_line;
  logic [FMA_PIPES-1:0][3:0][1:0]       slip_line;

  always_ff @(posedge clk) begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      dest_line[p] <= {dest_line[p][2:0], start_dest[p]};
      elem_line[p] <= {elem_line[p][2:0], start_elem[p]};
      slip_line[p] <= {slip_line[p][2:0], start_slip[p]};
    end
  end

  // ==========================================================================
  // Writers
  // ==========================================================================

  logic [WRITERS-1:0]               writer_valid;
  logic [WRITERS-1:0][2:0]          writer_bank;
  logic [WRITERS-1:0][ROW_W-1:0]    writer_row;
  logic [WRITERS-1:0][WORD_W-1:0]   writer_data;
  logic [FMA_PIPES-1:0]             complete;
  logic [FMA_PIPES-1:0][1:0]        complete_slip;

  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_pipe
    localparam int FIRST = DELAYS * p;

    logic [REG_W-1:0]  dest;
    logic [2:0]        elem;
    logic [1:0]        slip;
    logic              pair_capture;
    logic              pair_clk;
    logic [ELEM_W-1:0] pair;
    logic              write_first;
    logic              move_first;
    logic              write_second;
    logic [DELAYS-1:1] delay_enable;

    assign dest = dest_line[p][3];
    assign elem = elem_line[p][3];
    assign slip = slip_line[p][3];

    // even element waits for its odd partner
    assign pair_capture = result_valid[p] & ~elem[0];

    vpu_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_capture),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair <= result[p];
    end

    // word completed by the odd element
    assign complete[p]      = result_valid[p] & elem[0];
    assign complete_slip[p] = slip;

    assign writer_bank[FIRST] = bank_of(dest, elem[2:1]);
    assign writer_row[FIRST]  = row_of(dest, elem[2:1]);
    assign writer_data[FIRST] = {result[p], pair};

    // delay steps
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_first  <= 1'b0;
        move_first   <= 1'b0;
        write_second <= 1'b0;
      end else begin
        write_first  <= complete[p] & (slip == 2'd1);
        move_first   <= complete[p] & (slip == 2'd2);
        write_second <= move_first;
      end
    end

    assign writer_valid[FIRST]   = complete[p] & (slip == 2'd0);
    assign writer_valid[FIRST+1] = write_first;
    assign writer_valid[FIRST+2] = write_second;

    // A delayed word stays in each delay register for exactly one cycle, so
    // the next word of the pipe never finds the register occupied.
    assign delay_enable[1] = complete[p] & (slip != 2'd0);
    assign delay_enable[2] = move_first;

    for (genvar d = 1; d < DELAYS; d++) begin : g_delay
      logic              gated_clk;
      logic [2:0]        bank;
      logic [ROW_W-1:0]  row;
      logic [WORD_W-1:0] data;

      vpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (delay_enable[d]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bank <= writer_bank[FIRST+d-1];
        row  <= writer_row[FIRST+d-1];
        data <= writer_data[FIRST+d-1];
      end

      assign writer_bank[FIRST+d] = bank;
      assign writer_row[FIRST+d]  = row;
      assign writer_data[FIRST+d] = data;
    end
  end

  assign writer_valid[LOAD] = load_enable;
  assign writer_bank[LOAD]  = bank_of(load_dest, load_word);
  assign writer_row[LOAD]   = row_of(load_dest, load_word);
  assign writer_data[LOAD]  = load_data;

  // ==========================================================================
  // Bank write select
  // ==========================================================================

  logic [BANKS-1:0][WRITERS-1:0] select;
  logic [BANKS-1:0][ROW_W-1:0]   select_row;
  logic [BANKS-1:0][WORD_W-1:0]  select_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      select_row[b]  = '0;
      select_data[b] = '0;
      for (int w = 0; w < WRITERS; w++) begin
        select[b][w]   = writer_valid[w] & (writer_bank[w] == 3'(b));
        select_row[b]  = select_row[b] | ({ROW_W{select[b][w]}} & writer_row[w]);
        select_data[b] = select_data[b] | ({WORD_W{select[b][w]}} & writer_data[w]);
      end
    end
  end

  // ==========================================================================
  // Bank write registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_enable[b] <= |select[b];
      end
    end
  end

  // The checks wait for the first reset, so that a simulation that starts
  // with every register unknown, random or at one is not judged. Only a reset
  // loads the mark, and a random start matches it once in 2^32. Only the
  // checks read it, and synthesis removes it.
  localparam logic [31:0] RESET_MARK = 32'h5A3C_96E1;

  logic [31:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= RESET_MARK;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              gated_clk;
    logic [ROW_W-1:0]  row;
    logic [WORD_W-1:0] data;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|select[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row  <= select_row[b];
      data <= select_data[b];
    end

    assign write_row[b]  = row;
    assign write_data[b] = data;

    // The sequencer reserves every bank write, delayed ones included, so two
    // writers are a fault.
    single_writer : assert property (@(posedge clk)
                                     disable iff (rst_n !== 1'b1 || reset_mark !== RESET_MARK)
                                     (select[b] & (select[b] - WRITERS'(1))) == '0);
  end

  // A completed word with delay 3 would be lost in the first delay register.
  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_slip_check
    legal_slip : assert property (@(posedge clk)
                                  disable iff (rst_n !== 1'b1 || reset_mark !== RESET_MARK)
                                  !complete[p] || complete_slip[p] != 2'd3);
  end

endmodule
