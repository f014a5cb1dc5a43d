// ----------------------------------------------------------------------------
// vpu_seq_store.sv  Store placement, store contexts and store word timing
// ----------------------------------------------------------------------------

module vpu_seq_store
  import vpu_pkg::*;
#(
  parameter int EDGES   = SEQ_READ_EDGES,
  parameter int TIME_LO = -12,
  parameter int TIME_HI = 28
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,

  // stage-2 store, times relative to now; start is -64 before a first try
  input  logic                        request,
  input  logic [REG_W-1:0]            request_src,
  input  logic [BANKS-1:0]            request_bank [4],
  input  logic [2:0]                  request_offset,
  input  logic [COUNT_W-1:0]          request_count,
  input  logic [2:0]                  request_lines,
  input  logic [1:0]                  request_strobes,
  input  logic [2:0]                  request_words,
  input  logic signed [6:0]           request_start,
  input  logic                        request_found,
  input  logic                        request_load,
  input  logic signed [6:0]           request_time,
  input  logic [TIME_HI:TIME_LO]      request_bits,
  input  logic [1:0]                  request_slip [4],

  // how word w becomes readable, one-hot: no producer or no such word, a
  // load, an FMA with write delay 0, 1 or 2
  input  logic [4:0]                  request_ready [4],
  input  logic [7:0]                  rows_free,
  input  logic [4:0]                  strobes_free,

  // tables, column c is edge now + 3 + c; ports of the store buffer
  input  logic [EDGES-1:0][BANKS-1:0] read_busy,
  input  logic [EDGES-1:0]            port_busy,

  output logic                        commit,
  output logic signed [6:0]           next_start,
  output logic [EDGES-1:0][BANKS-1:0] read_set,
  output logic [EDGES-1:0]            port_set,

  // stores placed and not yet through the station, for the hazard check
  output logic [SEQ_STORES-1:0]       context_valid,
  output logic [REG_W-1:0]            context_src [SEQ_STORES],
  output logic                        active,

  // bank reads of edge now + 3
  output logic                        read_valid,
  output logic [2:0]                  read_bank,
  output logic [ROW_W-1:0]            read_row,

  // command fields for lane cycle now + 2
  output obuf_cmd_t                   obuf,
  output logic                        st_en,
  output logic [2:0]                  st_word_index,

  // store path
  output logic                        st_reserve,
  output logic [2:0]                  st_offset,
  output logic [COUNT_W-1:0]          st_count,
  output logic                        st_word_valid,
  output logic [1:0]                  st_word,
  output logic                        st_word_last
);

  // A store started at T selects word w into the lane store station in lane
  // cycle T + w, and its read lies between the latest of now + 4, the last
  // selection of that word of the same set, the producer's first readable
  // edge and T + w - 8, and T + w - 1. The store path sees the word two
  // cycles after the station.

  function automatic logic [EDGES-1:0] span(input logic signed [7:0] first, input logic signed [7:0] final_column);
    for (int c = 0; c < EDGES; c++) begin
      span[c] = signed'(8'(c)) >= first && signed'(8'(c)) <= final_column;
    end
  endfunction

  // ==========================================================================
  // Contexts
  // ==========================================================================

  logic [SEQ_STORES-1:0] valid_q;
  logic [REG_W-1:0]      src_q    [SEQ_STORES];
  logic [2:0]            offset_q [SEQ_STORES];
  logic [COUNT_W-1:0]    count_q  [SEQ_STORES];
  logic [2:0]            words_q  [SEQ_STORES];
  logic [2:0]            lines_q  [SEQ_STORES];
  logic [1:0]            strobes_q [SEQ_STORES];
  logic                  set_q    [SEQ_STORES];
  logic signed [6:0]     start_q  [SEQ_STORES];
  logic [3:0][6:0]       edge_q   [SEQ_STORES];
  logic [SEQ_STORES-1:0] retire;
  logic                  full;

  // a store counts until T + words
  always_comb begin
    int count;
    count = 0;
    for (int t = 0; t < SEQ_STORES; t++) begin
      retire[t] = valid_q[t] && start_q[t] + 7'(words_q[t]) == 7'sd1;
      count     = count + int'(valid_q[t]);
    end
    full = count >= SEQ_STORES;
  end

  // ==========================================================================
  // Placement
  // ==========================================================================

  logic signed [6:0] free_q;
  logic [3:0][6:0]   last_q [2];
  logic              set_next_q;
  // A store starts no sooner than every word is readable before the station
  // takes it: the producer's readable edge of word w plus 1 - w, which is
  // T + 9 + w + slip for an FMA and B + 8 for a load.
  logic signed [7:0] ready_start;

  always_comb begin
    logic [2:0] latest_word;
    latest_word = '0;
    for (int w = 0; w < 4; w++) begin
      if (3'(w) < request_words && 3'(w) + 3'(request_slip[w]) > latest_word) begin
        latest_word = 3'(w) + 3'(request_slip[w]);
      end
    end
    if (!request_found) begin
      ready_start = -8'sd64;
    end else if (request_load) begin
      ready_start = 8'(request_time) + 8'sd8;
    end else begin
      ready_start = 8'(request_time) + 8'sd9 + signed'(8'(latest_word));
    end
  end

  logic signed [7:0] start;

  always_comb begin
    start = 8'(request_start);
    if (8'(free_q) > start) begin
      start = 8'(free_q);
    end
    if (start < 8'sd5) begin
      start = 8'sd5;
    end
    if (ready_start > start) begin
      start = ready_start;
    end
  end

  // The start also as a thermometer, bit y set when T >= y, taken straight
  // from the registers so that the windows need no adder.
  logic [SEQ_STORE_REACH:6] start_bits;

  always_comb begin
    for (int y = 6; y <= SEQ_STORE_REACH; y++) begin
      logic late;
      late = 1'b0;
      for (int w = 0; w < 4; w++) begin
        late = late || (request_ready[w][1] && !settled(y - 9)) ||
               (request_ready[w][2] && !settled(y - 10 - w)) ||
               (request_ready[w][3] && !settled(y - 11 - w)) ||
               (request_ready[w][4] && !settled(y - 12 - w));
      end
      start_bits[y] = request_start >= 7'(y) || free_q >= 7'(y) || late;
    end
  end

  // request_bits holds the producer's time as a thermometer, bit x set when
  // the time is x or sooner
  function automatic logic settled(input int x);
    if (x < TIME_LO) begin
      settled = 1'b0;
    end else if (x > TIME_HI) begin
      settled = 1'b1;
    end else begin
      settled = request_bits[x];
    end
  endfunction

  function automatic logic reached(input int y);
    if (y <= 5) begin
      reached = 1'b1;
    end else if (y > SEQ_STORE_REACH) begin
      reached = 1'b0;
    end else begin
      reached = start_bits[y];
    end
  endfunction

  // Words are placed one after another, each at the earliest open column of
  // its window, which spans SEQ_WINDOW columns at most.
  logic [EDGES-1:0] pick [4];
  logic [3:0]       placed;
  logic [EDGES-1:0] base [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int c = 0; c < EDGES; c++) begin
        logic ready;
        ready = request_ready[w][0] || (request_ready[w][1] && settled(c - 4 - w)) ||
                (request_ready[w][2] && settled(c - 5 - 2 * w)) ||
                (request_ready[w][3] && settled(c - 6 - 2 * w)) ||
                (request_ready[w][4] && settled(c - 7 - 2 * w));
        base[w][c] = c >= 1 && reached(c - w + 4) && !reached(c - w + SEQ_WINDOW + 4) &&
                     $signed(last_q[set_next_q][w]) <= 7'(c + 3) && ready && !port_busy[c] &&
                     (read_busy[c] & request_bank[w]) == '0 && 3'(w) < request_words;
      end
    end
  end

  /* verilator lint_off ALWCOMBORDER */
  always_comb begin
    logic [EDGES-1:0] used;
    used = '0;
    for (int w = 0; w < 4; w++) begin
      logic [EDGES-1:0] open;
      open = base[w] & ~used;
      for (int c = 0; c < EDGES; c++) begin
        logic sooner;
        sooner = 1'b0;
        for (int d = 1; d < SEQ_WINDOW && d <= c; d++) begin
          sooner = sooner || open[c-d];
        end
        pick[w][c] = open[c] && !sooner;
      end
      placed[w] = open != '0 || 3'(w) >= request_words;
      used      = used | pick[w];
    end
  end
  /* verilator lint_on ALWCOMBORDER */

  // The store path's rows and strobe entries count every placed store, also
  // before its reservation, which goes with its first word.
  logic [4:0] pending_lines_q;
  logic [3:0] pending_strobes_q;
  logic       room;

  assign room = 8'(request_lines) + 8'(pending_lines_q) <= rows_free &&
                5'(request_strobes) + 5'(pending_strobes_q) <= strobes_free;

  assign commit     = request && !full && placed == 4'hF && room;
  assign next_start = (request && !full && placed != 4'hF) ? 7'(start + 8'sd1) :
                      (request_start == -7'sd64) ? request_start : request_start - 7'sd1;

  always_comb begin
    read_set = '0;
    port_set = '0;
    for (int w = 0; w < 4; w++) begin
      for (int c = 0; c < EDGES; c++) begin
        read_set[c] = read_set[c] | (request_bank[w] & {BANKS{pick[w][c]}});
        port_set[c]          = port_set[c] | pick[w][c];
      end
    end
  end

  // pick column c, edge now + 3 + c; the context counts it down and commands
  // the read when it reaches 1
  logic signed [6:0] edge_next [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      edge_next[w] = '0;
      for (int c = 0; c < EDGES; c++) begin
        edge_next[w] = edge_next[w] | (7'(c) & {7{pick[w][c]}});
      end
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic [$clog2(SEQ_STORES)-1:0] target;

  always_comb begin
    target = '0;
    for (int t = SEQ_STORES - 1; t >= 0; t--) begin
      if (!valid_q[t]) begin
        target = t[$clog2(SEQ_STORES)-1:0];
      end
    end
  end

  // Times saturate where any lower value decides the same: a store starts at
  // now + 5 at the earliest and reads from now + 4.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q    <= '0;
      free_q     <= '0;
      set_next_q <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < 4; w++) begin
          last_q[s][w] <= '0;
        end
      end
    end else begin
      for (int t = 0; t < SEQ_STORES; t++) begin
        if (retire[t]) begin
          valid_q[t] <= 1'b0;
        end
      end
      if (free_q != 7'sd0) begin
        free_q <= free_q - 7'sd1;
      end
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (last_q[s][w] != 7'sd0) begin
            last_q[s][w] <= last_q[s][w] - 7'sd1;
          end
        end
      end
      if (commit) begin
        valid_q[target] <= 1'b1;
        set_next_q      <= !set_next_q;
        // a store that leaves an extra line writes it in the cycle after its
        // last word, so the station takes no word in that cycle
        free_q <= 7'(start) + 7'(request_words) - 7'sd1 + 7'(request_lines > request_words);
        for (int w = 0; w < 4; w++) begin
          if (3'(w) < request_words) begin
            last_q[set_next_q][w] <= 7'(start) + 7'(w - 1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < SEQ_STORES; t++) begin
        src_q[t]     <= '0;
        offset_q[t]  <= '0;
        count_q[t]   <= '0;
        words_q[t]   <= '0;
        lines_q[t]   <= '0;
        strobes_q[t] <= '0;
        set_q[t]     <= 1'b0;
        start_q[t]   <= '0;
        for (int w = 0; w < 4; w++) begin
          edge_q[t][w] <= '0;
        end
      end
    end else begin
      // a free context takes the stage-2 store in every cycle, so that the
      // commit only sets its valid bit
      for (int t = 0; t < SEQ_STORES; t++) begin
        if (!valid_q[t]) begin
          src_q[t]     <= request_src;
          offset_q[t]  <= request_offset;
          count_q[t]   <= request_count;
          words_q[t]   <= request_words;
          lines_q[t]   <= request_lines;
          strobes_q[t] <= request_strobes;
          set_q[t]     <= set_next_q;
          start_q[t]   <= 7'(start) - 7'sd1;
          for (int w = 0; w < 4; w++) begin
            edge_q[t][w] <= edge_next[w];
          end
        end else begin
          start_q[t] <= start_q[t] - 7'sd1;
          for (int w = 0; w < 4; w++) begin
            edge_q[t][w] <= edge_q[t][w] - 7'sd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Command generation
  // ==========================================================================

  logic [2:0]         capture_word;
  logic               st_first;
  logic               st_last;
  logic [2:0]         st_store_offset;
  logic [COUNT_W-1:0] st_store_count;
  logic [2:0]         st_store_lines;
  logic [1:0]         st_store_strobes;

  always_comb begin
    read_valid       = 1'b0;
    read_bank        = '0;
    read_row         = '0;
    capture_word     = '0;
    st_en            = 1'b0;
    st_word_index    = '0;
    st_first         = 1'b0;
    st_last          = 1'b0;
    st_store_offset  = '0;
    st_store_count   = '0;
    st_store_lines   = '0;
    st_store_strobes = '0;
    for (int t = 0; t < SEQ_STORES; t++) begin
      for (int w = 0; w < 4; w++) begin
        if (valid_q[t] && 3'(w) < words_q[t]) begin
          if (edge_q[t][w] == 7'sd1) begin
            read_valid   = 1'b1;
            read_bank    = src_q[t][2:0] + 3'(2 * w);
            read_row     = {src_q[t][7:3], 2'(w)};
            capture_word = {set_q[t], 2'(w)};
          end
          if (start_q[t] + 7'(w) == 7'sd2) begin
            st_en            = 1'b1;
            st_word_index    = {set_q[t], 2'(w)};
            st_first         = w == 0;
            st_last          = 3'(w + 1) == words_q[t];
            st_store_offset  = offset_q[t];
            st_store_count   = clamp_count(count_q[t]);
            st_store_lines   = lines_q[t];
            st_store_strobes = strobes_q[t];
          end
        end
      end
    end
  end

  // bank data is on the bank output one cycle after the read command
  logic       capture_valid_q;
  logic [2:0] capture_bank_q;
  logic [2:0] capture_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      capture_valid_q <= 1'b0;
      capture_bank_q  <= '0;
      capture_word_q  <= '0;
    end else begin
      capture_valid_q <= read_valid;
      capture_bank_q  <= read_bank;
      capture_word_q  <= capture_word;
    end
  end

  always_comb begin
    obuf = '0;
    if (capture_valid_q) begin
      obuf.en   = 1'b1;
      obuf.src  = {1'b0, capture_bank_q};
      obuf.word = capture_word_q;
    end
  end

  // ==========================================================================
  // Words on their way to the store path
  // ==========================================================================

  // Stage 3 holds a word in the lane cycle of its station capture, stage 0
  // two cycles later, when the strip store slot station holds it.
  logic [3:0]         flight_valid_q;
  logic [1:0]         flight_word_q    [4];
  logic               flight_first_q   [4];
  logic               flight_last_q    [4];
  logic [2:0]         flight_offset_q  [4];
  logic [COUNT_W-1:0] flight_count_q   [4];
  logic [2:0]         flight_lines_q   [4];
  logic [1:0]         flight_strobes_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      flight_valid_q <= '0;
    end else begin
      flight_valid_q <= {st_en, flight_valid_q[3:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        flight_word_q[d]    <= '0;
        flight_first_q[d]   <= 1'b0;
        flight_last_q[d]    <= 1'b0;
        flight_offset_q[d]  <= '0;
        flight_count_q[d]   <= '0;
        flight_lines_q[d]   <= '0;
        flight_strobes_q[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 3; d++) begin
        flight_word_q[d]    <= flight_word_q[d+1];
        flight_first_q[d]   <= flight_first_q[d+1];
        flight_last_q[d]    <= flight_last_q[d+1];
        flight_offset_q[d]  <= flight_offset_q[d+1];
        flight_count_q[d]   <= flight_count_q[d+1];
        flight_lines_q[d]   <= flight_lines_q[d+1];
        flight_strobes_q[d] <= flight_strobes_q[d+1];
      end
      flight_word_q[3]    <= st_word_index[1:0];
      flight_first_q[3]   <= st_first;
      flight_last_q[3]    <= st_last;
      flight_offset_q[3]  <= st_store_offset;
      flight_count_q[3]   <= st_store_count;
      flight_lines_q[3]   <= st_store_lines;
      flight_strobes_q[3] <= st_store_strobes;
    end
  end

  assign st_word_valid = flight_valid_q[0];
  assign st_word       = flight_word_q[0];
  assign st_word_last  = flight_last_q[0];
  assign st_offset     = flight_offset_q[0];
  assign st_count      = flight_count_q[0];
  assign st_reserve    = flight_valid_q[0] && flight_first_q[0];

  // both sums are formed ahead of the late commit
  logic [4:0] lines_left;
  logic [3:0] strobes_left;

  assign lines_left   = pending_lines_q - (st_reserve ? 5'(flight_lines_q[0]) : 5'd0);
  assign strobes_left = pending_strobes_q - (st_reserve ? 4'(flight_strobes_q[0]) : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending_lines_q   <= '0;
      pending_strobes_q <= '0;
    end else if (commit) begin
      pending_lines_q   <= lines_left + 5'(request_lines);
      pending_strobes_q <= strobes_left + 4'(request_strobes);
    end else begin
      pending_lines_q   <= lines_left;
      pending_strobes_q <= strobes_left;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int t = 0; t < SEQ_STORES; t++) begin
      context_src[t] = src_q[t];
    end
  end

  assign context_valid = valid_q;
  assign active        = valid_q != '0 || flight_valid_q != '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks wait for the first reset, so that a simulation that starts
  // with every register unknown or at one is not judged. Only they read
  // before_reset, and synthesis removes it.
  logic before_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      before_reset <= 1'b0;
    end
  end

  // every store start tried lies within the reach that the tables cover
  start_in_reach : assert property (@(posedge clk)
                                    disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                    !(request && !full && start > 8'(SEQ_STORE_REACH)));

endmodule
