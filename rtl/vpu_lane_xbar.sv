// ----------------------------------------------------------------------------
// vpu_lane_xbar.sv  Read crossbar and operand buffers
// ----------------------------------------------------------------------------

module vpu_lane_xbar
  import vpu_pkg::*;
#(
  parameter int SELECT_PARTS = 4
) (
  input  logic                                                            clk,
  input  logic                                                            scan_en,

  // sources
  input  logic [BANKS-1:0][WORD_W-1:0]                                    bank_data,
  input  logic [FMA_PIPES-1:0][ELEM_W-1:0]                                result,

  // selects and capture enables from the station
  input  logic [OBUFS-1:0][BANKS-1:0]                                     bank_select,
  input  logic [OBUFS-1:0][FMA_PIPES-1:0]                                 result_select,
  input  logic [OBUF_STORE-1:0][OBUF_WORDS-1:0][1:0]                      capture,
  input  logic [STORE_WORDS-1:0][1:0]                                     store_capture,
  input  logic [FMA_PIPES-1:0][2:0][SELECT_PARTS-1:0][2*OBUF_WORDS-1:0]   operand_select,

  // pipe inputs a, b, c in buffer order, and the store buffer words
  output logic [OBUF_STORE-1:0][ELEM_W-1:0]                               operand,
  output logic [STORE_WORDS-1:0][WORD_W-1:0]                              store_buffer
);

  localparam int ELEMS  = 2 * OBUF_WORDS;
  localparam int PART_W = ELEM_W / SELECT_PARTS;

  // ==========================================================================
  // Source select
  // ==========================================================================

  // One-hot AND-OR, one word per buffer shared by all its words. A forwarded
  // result is offered on both halves and the capture enable picks the half.
  logic [OBUFS-1:0][WORD_W-1:0] source_word;

  always_comb begin
    for (int k = 0; k < OBUFS; k++) begin
      source_word[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        source_word[k] = source_word[k] | ({WORD_W{bank_select[k][b]}} & bank_data[b]);
      end
      // the store buffer takes bank words only
      if (k < OBUF_STORE) begin
        for (int q = 0; q < FMA_PIPES; q++) begin
          source_word[k] = source_word[k] | {2{{ELEM_W{result_select[k][q]}} & result[q]}};
        end
      end
    end
  end

  // ==========================================================================
  // FMA operand buffers
  // ==========================================================================

  // Each word half has its own clock gate, so no register needs a hold mux.
  logic [OBUF_STORE-1:0][OBUF_WORDS-1:0][1:0][ELEM_W-1:0] buffer;

  for (genvar k = 0; k < OBUF_STORE; k++) begin : g_buffer
    for (genvar w = 0; w < OBUF_WORDS; w++) begin : g_word
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic              gated_clk;
        logic [ELEM_W-1:0] data;

        vpu_clock_gate u_gate (
          .clk         (clk),
          .enable      (capture[k][w][h]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          data <= source_word[k][h*ELEM_W +: ELEM_W];
        end

        assign buffer[k][w][h] = data;
      end
    end
  end

  // ==========================================================================
  // Store buffer
  // ==========================================================================

  for (genvar w = 0; w < STORE_WORDS; w++) begin : g_store_word
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic              gated_clk;
      logic [ELEM_W-1:0] data;

      vpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_capture[w][h]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= source_word[OBUF_STORE][h*ELEM_W +: ELEM_W];
      end

      assign store_buffer[w][h*ELEM_W +: ELEM_W] = data;
    end
  end

  // ==========================================================================
  // Pipe operands
  // ==========================================================================

  // element j sits in word j[2:1], half j[0]
  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int i = 0; i < 3; i++) begin
        operand[3*p+i] = '0;
        for (int part = 0; part < SELECT_PARTS; part++) begin
          for (int e = 0; e < ELEMS; e++) begin
            operand[3*p+i][part*PART_W +: PART_W] = operand[3*p+i][part*PART_W +: PART_W]
                                                  | ({PART_W{operand_select[p][i][part][e]}}
                                                     & buffer[3*p+i][e/2][e%2][part*PART_W +: PART_W]);
          end
        end
      end
    end
  end

endmodule
