// ----------------------------------------------------------------------------
// vpu_store_path.sv  Store merge, store buffer and store link
// ----------------------------------------------------------------------------

module vpu_store_path
  import vpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               link_up,
  input  logic               link_stays,
  input  logic               scan_en,

  // sequencer
  input  logic               st_reserve,
  input  logic [2:0]         st_offset,
  input  logic [COUNT_W-1:0] st_count,
  input  logic               st_word_valid,
  input  logic [1:0]         st_word,
  input  logic               st_word_last,
  output logic [7:0]         rows_free,
  output logic [4:0]         strobes_free,

  // lane 0 store slots
  input  logic [LINE_W-1:0]  st_slots,

  // store link
  input  logic               st_link_up,
  input  logic               st_credit,
  output logic               st_valid,
  output logic [LINE_W-1:0]  st_data,
  output logic [31:0]        st_strb,
  output logic               st_last,

  // status
  output logic [7:0]         st_credits,
  output logic               ev_line_sent
);

  // ==========================================================================
  // Strip store slot station
  // ==========================================================================

  logic [LINE_W-1:0] station_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_q <= '0;
    end else begin
      station_q <= st_slots;
    end
  end

  // ==========================================================================
  // Line of the word in the station
  // ==========================================================================

  // Line element p of store line L holds stream element 8L + p, which belongs
  // to the store when offset <= 8L + p < offset + count.
  function automatic logic [7:0] mask_of(input logic [2:0] offset, input logic [COUNT_W-1:0] count,
                                         input logic [2:0] line);
    logic [6:0] position;
    for (int element = 0; element < 8; element++) begin
      position = {1'b0, line, 3'(element)};
      mask_of[element] = (position >= {4'd0, offset}) &&
                         (position < ({4'd0, offset} + {1'b0, clamp_count(count)}));
    end
  endfunction

  logic       word_now;
  logic [2:0] word_lines;
  logic [2:0] word_line;
  logic [7:0] word_mask;
  logic [7:0] below_offset;

  assign word_now     = st_word_valid && !flush;
  assign word_lines   = lines_of(st_offset, st_count);
  assign word_line    = {1'b0, st_word};
  assign word_mask    = mask_of(st_offset, st_count, word_line);
  assign below_offset = 8'((16'd1 << st_offset) - 16'd1);

  // The extra line holds only elements carried from the last word, so its
  // mask ends where the store ends within a line.
  logic [2:0] end_element;
  logic [7:0] extra_mask;

  assign end_element = st_offset + (st_count[2:0] & {3{st_count <= 6'd32}});
  assign extra_mask  = 8'((16'd1 << end_element) - 16'd1);

  // ==========================================================================
  // Merge stage
  // ==========================================================================

  // A store whose last word leaves elements for one more line writes that
  // line from the merge register in the following cycle.
  logic       merge_valid_q;
  logic       merge_last_q;
  logic [7:0] merge_take_word_q;
  logic [7:0] merge_take_carry_q;
  logic       extra_q;
  logic [7:0] extra_mask_q;
  logic       extra_line_q;
  logic [7:0] extra_line_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      merge_valid_q      <= 1'b0;
      merge_last_q       <= 1'b0;
      merge_take_word_q  <= '0;
      merge_take_carry_q <= '0;
      extra_q            <= 1'b0;
      extra_mask_q       <= '0;
      extra_line_q       <= 1'b0;
      extra_line_mask_q  <= '0;
    end else begin
      merge_valid_q      <= word_now && (word_line < word_lines);
      merge_last_q       <= (word_line + 3'd1 == word_lines);
      merge_take_word_q  <= word_mask & ~below_offset;
      merge_take_carry_q <= word_mask & below_offset;
      extra_q            <= word_now && st_word_last && (word_line + 3'd1 < word_lines);
      extra_mask_q       <= extra_mask;
      extra_line_q       <= extra_q;
      extra_line_mask_q  <= extra_mask_q;
    end
  end

  logic merge_enable;
  logic merge_clk;

  assign merge_enable = word_now || !rst_n;

  vpu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  logic [7:0]        take_word;
  logic [7:0]        take_carry;
  logic [LINE_W-1:0] write_data;

  assign take_word  = extra_line_q ? extra_line_mask_q : merge_take_word_q;
  assign take_carry = extra_line_q ? 8'd0 : merge_take_carry_q;

  vpu_store_merge u_merge (
    .clk        (merge_clk),
    .rst_n      (rst_n),
    .word       (station_q),
    .offset     (st_offset),
    .take_word  (take_word),
    .take_carry (take_carry),
    .line       (write_data)
  );

  // ==========================================================================
  // Store buffer write
  // ==========================================================================

  logic             write_en;
  logic [7:0]       write_mask;
  logic             write_partial;
  logic             write_last;
  logic [TAG_W-1:0] tail_q;

  assign write_en      = merge_valid_q || extra_line_q;
  assign write_mask    = take_word | take_carry;
  assign write_partial = (write_mask != 8'hFF);
  assign write_last    = extra_line_q || merge_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail_q <= '0;
    end else if (write_en) begin
      tail_q <= tail_q + 7'd1;
    end
  end

  // Row flags
  logic [LINES-1:0] partial_q;
  logic [LINES-1:0] last_q;

  always_ff @(posedge clk) begin
    for (int row = 0; row < LINES; row++) begin
      if (!rst_n || flush) begin
        partial_q[row] <= 1'b0;
        last_q[row]    <= 1'b0;
      end else if (write_en && (tail_q == TAG_W'(row))) begin
        partial_q[row] <= write_partial;
        last_q[row]    <= write_last;
      end
    end
  end

  // ==========================================================================
  // Store buffer memories
  // ==========================================================================

  logic              read_go;
  logic [TAG_W-1:0]  head_q;
  logic [LINE_W-1:0] read_data;

  for (genvar memory = 0; memory < 4; memory++) begin : g_buffer
    vpu_sram_2p128x64 u_buffer (
      .clk     (clk),
      .rd_en   (read_go),
      .rd_row  (head_q),
      .rd_data (read_data[WORD_W * memory +: WORD_W]),
      .wr_en   (write_en),
      .wr_row  (tail_q),
      .wr_data (write_data[WORD_W * memory +: WORD_W])
    );
  end

  // ==========================================================================
  // Strobe queue
  // ==========================================================================

  logic       head_partial;
  logic       head_last;
  logic [7:0] head_mask;

  assign head_partial = partial_q[head_q];
  assign head_last    = last_q[head_q];

  vpu_strobe_queue u_strobes (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .push      (write_en && write_partial),
    .push_mask (write_mask),
    .pop       (read_go && head_partial),
    .head_mask (head_mask)
  );

  // ==========================================================================
  // Credits and drain
  // ==========================================================================

  logic       credit_q;
  logic [7:0] credits_q;
  logic [7:0] ready_q;
  logic       credit_in;
  logic       have_credit;

  // A credit counts only if st_link_up was high at the port when it was
  // sampled, so the link-up value goes into the register with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= st_credit && st_link_up;
    end
  end

  // The line counters see flush through their reset alone, so their updates
  // use the read term without it.
  logic read_due;

  assign credit_in   = credit_q && st_link_up;
  assign have_credit = (credits_q != 8'd0) || credit_in;
  assign read_due    = (ready_q != 8'd0) && have_credit;
  assign read_go     = read_due && !flush;

  // The held count saturates at 255, so a cache that grants more than 255
  // unused credits loses the excess. It clears on the sampled lr_link_up,
  // taken at the same edge as the credit, and not on flush, which lags it by
  // a cycle. A credit in the cycle that lr_link_up rises therefore counts,
  // and one in the cycle it falls is dropped. Since flush no longer clears
  // the count, only reads that go take a credit.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || !st_link_up) begin
      credits_q <= '0;
    end else if (credit_in && !read_go) begin
      credits_q <= (credits_q == 8'hFF) ? credits_q : credits_q + 8'd1;
    end else if (!credit_in && read_go) begin
      credits_q <= credits_q - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ready_q <= '0;
      head_q  <= '0;
    end else begin
      ready_q <= ready_q + {7'd0, write_en} - {7'd0, read_due};
      head_q  <= head_q + TAG_W'(read_due);
    end
  end

  // Read stage
  logic       read_q;
  logic       read_partial_q;
  logic       read_last_q;
  logic [7:0] read_strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_q         <= 1'b0;
      read_partial_q <= 1'b0;
      read_last_q    <= 1'b0;
      read_strobe_q  <= '0;
    end else begin
      read_q         <= read_due;
      read_partial_q <= read_due && head_partial;
      read_last_q    <= read_due && head_last;
      read_strobe_q  <= head_partial ? head_mask : 8'hFF;
    end
  end

  // ==========================================================================
  // Link output registers
  // ==========================================================================

  logic              st_valid_q;
  logic [LINE_W-1:0] st_data_q;
  logic [7:0]        st_strobe_q;
  logic              st_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      st_valid_q  <= 1'b0;
      st_data_q   <= '0;
      st_strobe_q <= '0;
      st_last_q   <= 1'b0;
    end else begin
      st_valid_q  <= read_q && link_stays;
      st_data_q   <= read_data;
      st_strobe_q <= (read_q && link_stays) ? read_strobe_q : 8'd0;
      st_last_q   <= read_last_q && link_stays;
    end
  end

  assign st_valid     = st_valid_q;
  assign st_data      = st_data_q;
  assign st_last      = st_last_q;
  assign ev_line_sent = st_valid_q;

  always_comb begin
    for (int element = 0; element < 8; element++) begin
      st_strb[4 * element +: 4] = {4{st_strobe_q[element]}};
    end
  end

  // ==========================================================================
  // Reservations
  // ==========================================================================

  // Line k of a store is used when 8k < offset + count. The sum is split at
  // the line size, and the counts after each possible reservation are formed
  // from the registers alone, so only a select waits for the fields.
  function automatic logic [4:0] used_of(input logic [2:0] offset, input logic [COUNT_W-1:0] count);
    logic [2:0] high;
    logic [2:0] low;
    logic       low_any;
    logic       low_carry;
    high      = (count > 6'd32) ? 3'd4 : count[5:3];
    low       = (count > 6'd32) ? 3'd0 : count[2:0];
    low_any   = ((low != 3'd0) || (offset != 3'd0)) && ((low != 3'd0) || (high != 3'd0));
    low_carry = ({1'b0, low} + {1'b0, offset}) > 4'd8;
    for (int line = 0; line < 5; line++) begin
      used_of[line] = (high > 3'(line)) ||
                      ((high == 3'(line)) && low_any) ||
                      ((line > 0) && (high == 3'(line - 1)) && low_carry);
    end
  endfunction

  logic       reserve;
  logic [4:0] reserve_used;
  logic       reserve_head;
  logic       reserve_tail;
  logic [1:0] reserve_strobes;
  logic [7:0] rows_base;
  logic [4:0] strobes_base;
  logic [7:0] rows_next;
  logic [4:0] strobes_next;
  logic [7:0] rows_free_q;
  logic [4:0] strobes_free_q;

  assign reserve      = st_reserve && !flush;
  assign reserve_used = reserve ? used_of(st_offset, st_count) : 5'd0;
  assign reserve_head = (st_offset != 3'd0);
  assign reserve_tail = ((st_offset + (st_count[2:0] & {3{st_count <= 6'd32}})) != 3'd0);

  always_comb begin
    if (!reserve_used[0]) begin
      reserve_strobes = 2'd0;
    end else if (!reserve_used[1]) begin
      reserve_strobes = {1'b0, reserve_head || reserve_tail};
    end else begin
      reserve_strobes = {1'b0, reserve_head} + {1'b0, reserve_tail};
    end
  end

  assign rows_base    = rows_free_q + {7'd0, read_q};
  assign strobes_base = strobes_free_q + {4'd0, read_partial_q};

  always_comb begin
    rows_next = rows_base;
    for (int lines = 1; lines <= 5; lines++) begin
      if (reserve_used[lines - 1]) begin
        rows_next = rows_base - 8'(lines);
      end
    end
    strobes_next = strobes_base;
    for (int strobes = 1; strobes <= 2; strobes++) begin
      if (reserve_strobes == 2'(strobes)) begin
        strobes_next = strobes_base - 5'(strobes);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rows_free_q    <= 8'(LINES);
      strobes_free_q <= 5'(STROBE_SLOTS);
    end else begin
      rows_free_q    <= rows_next;
      strobes_free_q <= strobes_next;
    end
  end

  assign rows_free    = rows_free_q;
  assign strobes_free = strobes_free_q;
  assign st_credits   = credits_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The cycle after a store's extra line is kept free of words
  merge_line_free : assert property (@(posedge clk) disable iff (!rst_n || flush)
                                     !(merge_valid_q && extra_line_q));

endmodule
