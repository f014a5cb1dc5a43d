// ----------------------------------------------------------------------------
// vpu_load_path.sv  Load-return buffer, rotator and load slot station
// ----------------------------------------------------------------------------

module vpu_load_path
  import vpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               link_stays,
  input  logic               scan_en,

  // load-return link
  input  logic               lr_valid,
  input  logic [TAG_W-1:0]   lr_tag,
  input  logic [LINE_W-1:0]  lr_data,
  output logic               lr_credit,

  // sequencer
  input  logic               ld_start,
  input  logic [TAG_W-1:0]   ld_tag,
  input  logic [2:0]         ld_offset,
  input  logic [COUNT_W-1:0] ld_count,
  input  logic [REG_W-1:0]   ld_dest,
  output logic [LINES-1:0]   row_valid,

  // lane 0 load slots and command fields
  output logic [LINE_W-1:0]  ld_slots,
  output logic               cmd_ld_en,
  output logic [REG_W-1:0]   cmd_ld_dest,
  output logic [1:0]         cmd_ld_word,

  // status
  output logic               ev_line_received,
  output logic               lr_error
);

  // ==========================================================================
  // Link input register
  // ==========================================================================

  logic              lr_valid_q;
  logic [TAG_W-1:0]  lr_tag_q;
  logic [LINE_W-1:0] lr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_valid_q <= 1'b0;
      lr_tag_q   <= '0;
      lr_data_q  <= '0;
    end else begin
      lr_valid_q <= lr_valid && !flush;
      lr_tag_q   <= lr_tag;
      lr_data_q  <= lr_data;
    end
  end

  // ==========================================================================
  // Row valid bits and credits
  // ==========================================================================

  logic       start;
  logic [2:0] start_lines;
  logic       line_write;

  assign start       = ld_start && !flush;
  assign start_lines = lines_of(ld_offset, ld_count);

  vpu_load_rows u_rows (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .link_stays       (link_stays),
    .line_valid       (lr_valid_q),
    .line_tag         (lr_tag_q),
    .line_write       (line_write),
    .free             (start),
    .free_tag         (ld_tag),
    .free_offset      (ld_offset),
    .free_count       (ld_count),
    .row_valid        (row_valid),
    .lr_credit        (lr_credit),
    .ev_line_received (ev_line_received),
    .lr_error         (lr_error)
  );

  // ==========================================================================
  // Buffer reads
  // ==========================================================================

  // The first read is addressed straight from the sequencer's fields, so the
  // memories capture row ld_tag at the edge that ends the ld_start cycle.
  logic [TAG_W-1:0] next_row_q;
  logic [2:0]       reads_left_q;
  logic             read_en;
  logic [TAG_W-1:0] read_row;

  assign read_en  = start ? (ld_count != '0) : (reads_left_q != 3'd0);
  assign read_row = start ? ld_tag : next_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      next_row_q   <= '0;
      reads_left_q <= '0;
    end else if (start) begin
      next_row_q   <= ld_tag + 7'd1;
      reads_left_q <= (start_lines == 3'd0) ? 3'd0 : start_lines - 3'd1;
    end else if (reads_left_q != 3'd0) begin
      next_row_q   <= next_row_q + 7'd1;
      reads_left_q <= reads_left_q - 3'd1;
    end
  end

  // ==========================================================================
  // Buffer memories
  // ==========================================================================

  logic [LINE_W-1:0] read_data;

  for (genvar memory = 0; memory < 4; memory++) begin : g_buffer
    vpu_sram_2p128x64 u_buffer (
      .clk     (clk),
      .rd_en   (read_en),
      .rd_row  (read_row),
      .rd_data (read_data[WORD_W * memory +: WORD_W]),
      .wr_en   (line_write),
      .wr_row  (lr_tag_q),
      .wr_data (lr_data_q[WORD_W * memory +: WORD_W])
    );
  end

  // ==========================================================================
  // Load stages
  // ==========================================================================

  // Start stage, the cycle of the first read
  logic               start_q;
  logic [2:0]         start_offset_q;
  logic [COUNT_W-1:0] start_count_q;
  logic [REG_W-1:0]   start_dest_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      start_q        <= 1'b0;
      start_offset_q <= '0;
      start_count_q  <= '0;
      start_dest_q   <= '0;
    end else begin
      start_q        <= start;
      start_offset_q <= ld_offset;
      start_count_q  <= clamp_count(ld_count);
      start_dest_q   <= ld_dest;
    end
  end

  // Rotator stage, one word a cycle. Element j of the word takes candidate k
  // (element j + k of the held line and the next) when pick[j][k] is set,
  // which folds the offset and the count into one register per element.
  logic               rotate_q;
  logic [1:0]         rotate_word_q;
  logic [2:0]         rotate_offset_q;
  logic [COUNT_W-1:0] rotate_count_q;
  logic [REG_W-1:0]   rotate_dest_q;
  logic [7:0][7:0]    pick_q;

  function automatic logic [7:0][7:0] pick_of(input logic [2:0] offset, input logic [COUNT_W-1:0] count,
                                               input logic [1:0] word);
    for (int element = 0; element < 8; element++) begin
      for (int candidate = 0; candidate < 8; candidate++) begin
        pick_of[element][candidate] = (offset == 3'(candidate)) && ({1'b0, word, 3'(element)} < count);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rotate_q        <= 1'b0;
      rotate_word_q   <= '0;
      rotate_offset_q <= '0;
      rotate_count_q  <= '0;
      rotate_dest_q   <= '0;
      pick_q          <= '0;
    end else if (start_q) begin
      rotate_q        <= 1'b1;
      rotate_word_q   <= 2'd0;
      rotate_offset_q <= start_offset_q;
      rotate_count_q  <= start_count_q;
      rotate_dest_q   <= start_dest_q;
      pick_q          <= pick_of(start_offset_q, start_count_q, 2'd0);
    end else if (rotate_q) begin
      rotate_q        <= (rotate_word_q != 2'd3);
      rotate_word_q   <= rotate_word_q + 2'd1;
      pick_q          <= (rotate_word_q != 2'd3) ? pick_of(rotate_offset_q, rotate_count_q, rotate_word_q + 2'd1) : '0;
    end
  end

  // Word stage, the rotator register holds a word
  logic             word_q;
  logic [1:0]       word_index_q;
  logic [REG_W-1:0] word_dest_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word_q       <= 1'b0;
      word_index_q <= '0;
      word_dest_q  <= '0;
    end else begin
      word_q       <= rotate_q;
      word_index_q <= rotate_word_q;
      word_dest_q  <= rotate_dest_q;
    end
  end

  // ==========================================================================
  // Rotator
  // ==========================================================================

  logic gate_enable;
  logic rotator_clk;

  assign gate_enable = start_q || rotate_q || word_q || !rst_n;

  vpu_clock_gate u_rotator_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (rotator_clk)
  );

  logic [LINE_W-1:0] rotated;

  vpu_load_rotator u_rotator (
    .clk       (rotator_clk),
    .rst_n     (rst_n),
    .read_data (read_data),
    .pick      (pick_q),
    .word      (rotated)
  );

  // ==========================================================================
  // Strip load slot station and command fields
  // ==========================================================================

  logic [LINE_W-1:0] slots_q;
  logic              cmd_ld_en_q;
  logic [REG_W-1:0]  cmd_ld_dest_q;
  logic [1:0]        cmd_ld_word_q;

  always_ff @(posedge rotator_clk) begin
    if (!rst_n || !word_q) begin
      slots_q <= '0;
    end else begin
      slots_q <= rotated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cmd_ld_en_q   <= 1'b0;
      cmd_ld_dest_q <= '0;
      cmd_ld_word_q <= '0;
    end else begin
      cmd_ld_en_q   <= word_q;
      cmd_ld_dest_q <= word_dest_q;
      cmd_ld_word_q <= word_index_q;
    end
  end

  assign ld_slots    = slots_q;
  assign cmd_ld_en   = cmd_ld_en_q;
  assign cmd_ld_dest = cmd_ld_dest_q;
  assign cmd_ld_word = cmd_ld_word_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Loads start at least max(4, lines) cycles apart
  load_reads_done : assert property (@(posedge clk) disable iff (!rst_n || flush)
                                     !(start && (reads_left_q != 3'd0)));
  load_words_done : assert property (@(posedge clk) disable iff (!rst_n || flush)
                                     !(start_q && rotate_q && (rotate_word_q != 2'd3)));

endmodule
