// ----------------------------------------------------------------------------
// vpu_seq.sv  Operation sequencer and strip command station
// ----------------------------------------------------------------------------

module vpu_seq
  import vpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  // operation queue head
  input  logic               head_valid,
  input  op_t                head_op,
  output logic               head_pop,

  // load path
  output logic               ld_start,
  output logic [TAG_W-1:0]   ld_tag,
  output logic [2:0]         ld_offset,
  output logic [COUNT_W-1:0] ld_count,
  output logic [REG_W-1:0]   ld_dest,
  input  logic [LINES-1:0]   row_valid,

  // store path
  output logic               st_reserve,
  output logic [2:0]         st_offset,
  output logic [COUNT_W-1:0] st_count,
  input  logic [7:0]         rows_free,
  input  logic [4:0]         strobes_free,
  output logic               st_word_valid,
  output logic [1:0]         st_word,
  output logic               st_word_last,

  // strip command station, every field but ld_en, ld_dest and ld_word
  output cmd_t               cmd,

  // counters and status
  output logic               ev_fma_issued,
  output logic               ev_stall,
  output logic               busy
);

  localparam int READ_EDGES   = SEQ_READ_EDGES;
  localparam int WRITE_EDGES  = SEQ_WRITE_EDGES;
  localparam int PORT_EDGES   = SEQ_PORT_EDGES;
  localparam int LOAD_ENTRIES = SEQ_LOADS + 2;
  localparam int FLOOR        = 5 + SEQ_LEAD;
  localparam int TIME_LO      = -12;
  localparam int TIME_HI      = READ_EDGES - 5;
  localparam int FMA_TIME_HI  = SEQ_FMA_REACH + 2;
  localparam int FMA_BITS     = FMA_TIME_HI - TIME_LO + 1;
  localparam int HOLD_CYCLES  = 16;

  // ==========================================================================
  // Hold after a flush
  // ==========================================================================

  // Every time is kept relative to the current cycle, so no cycle count is
  // needed. After a flush the lane pipes drain before anything issues.
  logic [4:0] hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else if (flush) begin
      hold_q <= 5'(HOLD_CYCLES);
    end else if (hold_q != 5'd0) begin
      hold_q <= hold_q - 5'd1;
    end
  end

  // ==========================================================================
  // Stage-2 register
  // ==========================================================================

  // Times are relative to the current cycle: s2_sigma is the FMA start S and
  // s2_start the store start T of the last try (-64 before the first). The
  // fields are read from the stage-2 registers below.
  logic              s2_valid;
  logic              s2_fma;
  logic              s2_load;
  logic              s2_store;
  logic [REG_W-1:0]  s2_dest;
  logic [REG_W-1:0]  s2_src [3];
  logic [COUNT_W-1:0] s2_count;
  logic [2:0]        s2_offset;
  logic [TAG_W-1:0]  s2_tag;
  logic [3:0]        s2_flags;
  logic [2:0]        s2_lines;
  logic [1:0]        s2_strobes;
  logic [2:0]        s2_words;
  logic [1:0]        s2_pipe;
  logic signed [6:0] s2_sigma;
  logic [SEQ_FMA_REACH:FLOOR] s2_start_hot [5];
  logic              s2_at_free;
  logic signed [6:0] s2_start;
  logic [2:0]        s2_found;
  logic [2:0]        s2_found_load;
  logic signed [6:0] s2_found_time     [3];
  logic [FMA_TIME_HI:TIME_LO] s2_found_bits [3];
  logic [TIME_HI:TIME_LO] s2_store_bits;
  logic [1:0]        s2_found_slip     [3][4];
  logic [1:0]        s2_found_pipe     [3];
  logic [2:0]        s2_forward;
  logic [1:0]        s2_lag            [3];
  logic [4:0]        s2_readable       [4][3];
  logic [2:0]        s2_pair;
  logic              s2_triple;
  logic [2:1]        s2_latest;
  logic [3:0]        s2_same_bank      [3];
  logic [BANKS-1:0]  s2_src_bank       [4][3];
  logic [BANKS-1:0]  s2_dest_bank;
  logic [4:0]        s2_store_ready    [4];
  logic [2:0]        s2_pipe_hot;
  logic              s2_commit;

  // ==========================================================================
  // Reservation tables
  // ==========================================================================

  logic [READ_EDGES-1:0][BANKS-1:0]  read_busy;
  logic [READ_EDGES-1:0][BANKS-1:0]  read_set;
  logic [PORT_EDGES-1:0][OBUFS-2:0]  port_busy;
  logic [PORT_EDGES-1:0][OBUFS-2:0]  port_set;
  logic [READ_EDGES-1:0]             store_ports;
  logic [READ_EDGES-1:0]             store_port_set;
  logic [WRITE_EDGES-1:0][BANKS-1:0] write_busy;
  logic [WRITE_EDGES-1:0][BANKS-1:0] write_set;

  vpu_seq_table #(.ROWS(BANKS), .COLUMNS(READ_EDGES)) u_read_table (
    .clk   (clk),
    .rst_n (rst_n),
    .flush (flush),
    .set   (read_set),
    .prior (read_prior),
    .take  (s2_commit),
    .busy  (read_busy)
  );

  vpu_seq_table #(.ROWS(OBUFS - 1), .COLUMNS(PORT_EDGES)) u_port_table (
    .clk   (clk),
    .rst_n (rst_n),
    .flush (flush),
    .set   (port_set),
    .prior (port_prior),
    .take  (s2_commit),
    .busy  (port_busy)
  );

  logic [READ_EDGES-1:0]             store_offer;

  vpu_seq_table #(.ROWS(1), .COLUMNS(READ_EDGES)) u_store_port_table (
    .clk   (clk),
    .rst_n (rst_n),
    .flush (flush),
    .set   (store_offer),
    .prior ('0),
    .take  (s2_commit),
    .busy  (store_ports)
  );

  vpu_seq_table #(.ROWS(BANKS), .COLUMNS(WRITE_EDGES)) u_write_table (
    .clk   (clk),
    .rst_n (rst_n),
    .flush (flush),
    .set   (write_set),
    .prior ('0),
    .take  (s2_commit),
    .busy  (write_busy)
  );

  // ==========================================================================
  // Pipes
  // ==========================================================================

  logic [SEQ_CONTEXTS-1:0] context_valid    [FMA_PIPES];
  logic signed [6:0]       context_time     [FMA_PIPES][SEQ_CONTEXTS];
  logic [1:0]              context_slip     [FMA_PIPES][SEQ_CONTEXTS][4];
  logic [REG_W-1:0]        context_dest     [FMA_PIPES][SEQ_CONTEXTS];
  logic [REG_W-1:0]        context_src      [FMA_PIPES][SEQ_CONTEXTS][3];
  logic [FMA_PIPES-1:0]    done_valid;
  logic signed [6:0]       done_time        [FMA_PIPES];
  logic [1:0]              done_slip        [FMA_PIPES][4];
  logic [REG_W-1:0]        done_dest        [FMA_PIPES];
  logic signed [6:0]       pipe_free        [FMA_PIPES];
  logic [2:0]              pipe_read_valid  [FMA_PIPES];
  logic [2:0]              pipe_read_bank   [FMA_PIPES][3];
  logic [ROW_W-1:0]        pipe_read_row    [FMA_PIPES][3];
  obuf_cmd_t [2:0]         pipe_obuf        [FMA_PIPES];
  pipe_cmd_t               pipe_next        [FMA_PIPES];

  logic                    place_ok;
  logic [2:0]              place_offset     [4][3];
  logic [1:0]              place_slip       [4];
  logic [SEQ_WINDOW+5:0]             place_read_rel [BANKS];
  logic [SEQ_WINDOW+5:0]             place_port_rel [3];
  logic [PORT_EDGES-1:0][2:0]        place_port_set;
  logic [WRITE_EDGES-1:0][BANKS-1:0] place_write_set;
  logic                    fma_commit;

  assign fma_commit = s2_valid && s2_fma && place_ok;

  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_pipe
    vpu_seq_pipe u_pipe (
      .clk                 (clk),
      .rst_n               (rst_n),
      .flush               (flush),
      .commit              (fma_commit && s2_pipe == 2'(p)),
      .commit_sigma        (s2_sigma),
      .commit_dest         (s2_dest),
      .commit_src          (s2_src),
      .commit_flags        (s2_flags),
      .commit_forward      (s2_forward),
      .commit_forward_pipe (s2_found_pipe),
      .commit_forward_lag  (s2_lag),
      .commit_offset       (place_offset),
      .commit_slip         (place_slip),
      .context_valid       (context_valid[p]),
      .context_time        (context_time[p]),
      .context_slip        (context_slip[p]),
      .context_dest        (context_dest[p]),
      .context_src         (context_src[p]),
      .done_valid          (done_valid[p]),
      .done_time           (done_time[p]),
      .done_slip           (done_slip[p]),
      .done_dest           (done_dest[p]),
      .free                (pipe_free[p]),
      .read_valid          (pipe_read_valid[p]),
      .read_bank           (pipe_read_bank[p]),
      .read_row            (pipe_read_row[p]),
      .obuf                (pipe_obuf[p]),
      .pipe                (pipe_next[p])
    );
  end

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  logic              s1_fma;
  logic              s1_load;
  logic              s1_store;
  logic              s1_drop;
  logic              s1_ready;
  logic [1:0]        s1_pipe;
  logic signed [6:0] s1_sigma;
  logic [SEQ_HORIZON:FLOOR+1] s1_sigma_bits;
  logic              s1_at_free;
  logic [2:0]        s1_found;
  logic [2:0]        s1_found_load;
  logic signed [6:0] s1_found_time     [3];
  logic [1:0]        s1_found_slip     [3][4];
  logic [1:0]        s1_found_pipe     [3];
  logic [2:0]        s1_forward;
  logic [1:0]        s1_lag            [3];
  logic [REG_W-1:0]  head_src [3];

  logic [LOAD_ENTRIES-1:0] load_valid;
  logic [REG_W-1:0]        load_dest [LOAD_ENTRIES];
  logic signed [6:0]       load_time [LOAD_ENTRIES];
  logic signed [6:0]       load_latest;
  logic                    load_waiting;
  logic                    load_commit;
  logic [SEQ_STORES-1:0]   store_valid;
  logic [REG_W-1:0]        store_src [SEQ_STORES];
  logic                    store_active;
  logic                    store_commit;
  logic signed [6:0]       store_next_start;

  assign head_src[0] = head_op.src_a;
  assign head_src[1] = head_op.src_b;
  assign head_src[2] = head_op.src_c;

  vpu_seq_lookup #(.LOAD_ENTRIES(LOAD_ENTRIES)) u_lookup (
    .opcode           (head_op.opcode),
    .dest             (head_op.dest),
    .src              (head_src),
    .no_count         (head_op.count == '0),
    .context_valid    (context_valid),
    .context_time     (context_time),
    .context_slip     (context_slip),
    .context_dest     (context_dest),
    .context_src      (context_src),
    .done_valid       (done_valid),
    .done_time        (done_time),
    .done_slip        (done_slip),
    .done_dest        (done_dest),
    .free             (pipe_free),
    .load_valid       (load_valid),
    .load_dest        (load_dest),
    .load_time        (load_time),
    .store_valid      (store_valid),
    .store_src        (store_src),
    .ahead_fma        (s2_valid && s2_fma),
    .ahead_load       (s2_valid && s2_load),
    .ahead_store      (s2_valid && s2_store),
    .ahead_dest       (s2_dest),
    .ahead_src        (s2_src),
    .ahead_pipe       (s2_pipe),
    .ahead_sigma      (s2_sigma),
    .ahead_base       (load_latest),
    .is_fma           (s1_fma),
    .is_load          (s1_load),
    .is_store         (s1_store),
    .is_drop          (s1_drop),
    .ready            (s1_ready),
    .pipe             (s1_pipe),
    .sigma            (s1_sigma),
    .sigma_bits       (s1_sigma_bits),
    .at_free          (s1_at_free),
    .found            (s1_found),
    .found_load       (s1_found_load),
    .found_time       (s1_found_time),
    .found_slip       (s1_found_slip),
    .found_pipe       (s1_found_pipe),
    .forward          (s1_forward),
    .forward_lag      (s1_lag)
  );

  // the reserved bits of the operation word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] unused_reserved;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_reserved = head_op.reserved;

  logic advance;
  logic s2_take;

  assign advance  = head_valid && s1_ready && !flush && hold_q == 5'd0 &&
                    (s1_drop || !s2_valid || s2_commit);
  assign head_pop = advance;

  // The stage-2 fields load whenever stage 2 frees, whether or not the head
  // issues, so that the hazard checks of stage 1 stay off their enables.
  // s2_valid alone says whether they hold an operation.
  assign s2_take  = head_valid && (!s2_valid || s2_commit);

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  logic [PORT_EDGES-1:0][2:0] chosen_ports;

  always_comb begin
    chosen_ports = '0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int c = 0; c < PORT_EDGES; c++) begin
        chosen_ports[c] = chosen_ports[c] | (port_busy[c][3*p +: 3] & {3{s2_pipe_hot[p]}});
      end
    end
  end

  vpu_seq_place #(.TIME_LO(TIME_LO), .TIME_HI(FMA_TIME_HI)) u_place (
    .start          (s2_start_hot),
    .at_free        (s2_at_free),
    .src_bank       (s2_src_bank),
    .dest_bank      (s2_dest_bank),
    .same_bank      (s2_same_bank),
    .pair           (s2_pair),
    .triple         (s2_triple),
    .latest         (s2_latest),
    .forward        (s2_forward),
    .found_bits     (s2_found_bits),
    .readable       (s2_readable),
    .read_busy      (read_busy),
    .port_busy      (chosen_ports),
    .write_busy     (write_busy),
    .ok             (place_ok),
    .offset         (place_offset),
    .slip           (place_slip),
    .read_rel       (place_read_rel),
    .port_rel       (place_port_rel),
    .port_set       (place_port_set),
    .write_set      (place_write_set)
  );

  logic [WRITE_EDGES-1:0][BANKS-1:0] load_write_set;

  vpu_seq_load #(.EDGES(WRITE_EDGES), .ENTRIES(LOAD_ENTRIES)) u_load (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .request        (s2_valid && s2_load),
    .request_dest   (s2_dest),
    .request_bank   (s2_dest_bank),
    .request_tag    (s2_tag),
    .request_offset (s2_offset),
    .request_count  (s2_count),
    .request_lines  (s2_lines),
    .row_valid      (row_valid),
    .write_busy     (write_busy),
    .commit         (load_commit),
    .write_set      (load_write_set),
    .latest_base    (load_latest),
    .entry_valid    (load_valid),
    .entry_dest     (load_dest),
    .entry_time     (load_time),
    .waiting        (load_waiting),
    .ld_start       (ld_start),
    .ld_tag         (ld_tag),
    .ld_offset      (ld_offset),
    .ld_count       (ld_count),
    .ld_dest        (ld_dest)
  );

  logic [READ_EDGES-1:0][BANKS-1:0] store_read_set;
  logic [BANKS-1:0]                 store_bank [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      store_bank[w] = s2_src_bank[w][0];
    end
  end

  logic                        store_read_valid;
  logic [2:0]                  store_read_bank;
  logic [ROW_W-1:0]            store_read_row;
  obuf_cmd_t                   store_obuf;
  logic                        store_st_en;
  logic [2:0]                  store_st_word;


  vpu_seq_store #(.EDGES(READ_EDGES), .TIME_LO(TIME_LO), .TIME_HI(TIME_HI)) u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .request          (s2_valid && s2_store),
    .request_src      (s2_src[0]),
    .request_bank     (store_bank),
    .request_offset   (s2_offset),
    .request_count    (s2_count),
    .request_lines    (s2_lines),
    .request_strobes  (s2_strobes),
    .request_words    (s2_words),
    .request_start    (s2_start),
    .request_found    (s2_found[0]),
    .request_load     (s2_found_load[0]),
    .request_time     (s2_found_time[0]),
    .request_bits     (s2_store_bits),
    .request_slip     (s2_found_slip[0]),
    .request_ready    (s2_store_ready),
    .rows_free        (rows_free),
    .strobes_free     (strobes_free),
    .read_busy        (read_busy),
    .port_busy        (store_ports),
    .commit           (store_commit),
    .next_start       (store_next_start),
    .read_set         (store_read_set),
    .port_set         (store_port_set),
    .context_valid    (store_valid),
    .context_src      (store_src),
    .active           (store_active),
    .read_valid       (store_read_valid),
    .read_bank        (store_read_bank),
    .read_row         (store_read_row),
    .obuf             (store_obuf),
    .st_en            (store_st_en),
    .st_word_index    (store_st_word),
    .st_reserve       (st_reserve),
    .st_offset        (st_offset),
    .st_count         (st_count),
    .st_word_valid    (st_word_valid),
    .st_word          (st_word),
    .st_word_last     (st_word_last)
  );

  assign s2_commit = fma_commit || (s2_valid && s2_load && load_commit) ||
                     (s2_valid && s2_store && store_commit);

  // The stage-2 operation offers its reservations, and the tables keep them
  // when it commits.
  always_comb begin
    for (int c = 0; c < READ_EDGES; c++) begin
      read_set[c]     = store_read_set[c] & {BANKS{s2_store}};
      store_offer[c]  = store_port_set[c] && s2_store;
    end
    for (int c = 0; c < PORT_EDGES; c++) begin
      port_set[c] = '0;
      for (int p = 0; p < FMA_PIPES; p++) begin
        port_set[c][3*p +: 3] = place_port_set[c] & {3{s2_fma && s2_pipe == 2'(p)}};
      end
    end
    for (int c = 0; c < WRITE_EDGES; c++) begin
      write_set[c] = (place_write_set[c] & {BANKS{s2_fma}}) |
                     (load_write_set[c] & {BANKS{s2_load}});
    end
  end

  // The reads of the stage-2 FMA, relative to its start, are placed at their
  // columns one cycle later, where the tables join them if the FMA
  // committed. Relative index r is column sigma - 11 + r now, and column
  // sigma - 12 + r in the next cycle. The start has a copy for every bank and
  // for the captures of every buffer.
  logic [SEQ_WINDOW+5:0]             rel_read_q  [BANKS];
  logic [SEQ_WINDOW+5:0]             rel_port_q  [3];
  logic [FMA_PIPES-1:0]              rel_pipe_q;
  logic [SEQ_FMA_REACH-FLOOR:0]      rel_start_q [BANKS + 3];
  logic [READ_EDGES-1:0][BANKS-1:0]  read_prior;
  logic [PORT_EDGES-1:0][OBUFS-2:0]  port_prior;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rel_pipe_q  <= '0;
      for (int n = 0; n < BANKS + 3; n++) begin
        rel_start_q[n] <= '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        rel_read_q[b] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        rel_port_q[k] <= '0;
      end
    end else begin
      rel_pipe_q  <= s2_pipe_hot & {FMA_PIPES{s2_fma}};
      for (int n = 0; n < BANKS + 3; n++) begin
        rel_start_q[n] <= s2_start_hot[4];
      end
      for (int b = 0; b < BANKS; b++) begin
        rel_read_q[b] <= place_read_rel[b] & {(SEQ_WINDOW + 6){s2_fma}};
      end
      for (int k = 0; k < 3; k++) begin
        rel_port_q[k] <= place_port_rel[k];
      end
    end
  end

  always_comb begin
    read_prior = '0;
    port_prior = '0;
    for (int c = 0; c < PORT_EDGES; c++) begin
      logic [2:0] captures;
      captures = '0;
      for (int s = FLOOR; s <= SEQ_FMA_REACH; s++) begin
        int r;
        r = c + 12 - s;
        if (r >= 0 && r < SEQ_WINDOW + 6) begin
          for (int b = 0; b < BANKS; b++) begin
            read_prior[c][b] = read_prior[c][b] | (rel_start_q[b][s - FLOOR] && rel_read_q[b][r]);
          end
          for (int k = 0; k < 3; k++) begin
            captures[k] = captures[k] | (rel_start_q[BANKS+k][s - FLOOR] && rel_port_q[k][r]);
          end
        end
      end
      for (int p = 0; p < FMA_PIPES; p++) begin
        port_prior[c][3*p +: 3] = captures & {3{rel_pipe_q[p]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s2_valid <= 1'b0;
    end else if (advance && !s1_drop) begin
      s2_valid <= 1'b1;
    end else if (s2_commit) begin
      s2_valid <= 1'b0;
    end
  end

  // The start as one-hot copies, each with a small load: one for the window
  // of each position and one for the reservations.
  function automatic logic [SEQ_FMA_REACH:FLOOR] start_hot(input logic [SEQ_HORIZON:FLOOR+1] bits);
    for (int y = FLOOR; y <= SEQ_FMA_REACH; y++) begin
      if (y > SEQ_HORIZON) begin
        start_hot[y] = 1'b0;
      end else begin
        start_hot[y] = (y == FLOOR || bits[y]) && (y == SEQ_HORIZON || !bits[y+1]);
      end
    end
  endfunction

  // a producer time as a thermometer, bit x set when the time is x or sooner
  function automatic logic [TIME_HI:TIME_LO] time_bits(input logic signed [6:0] value);
    for (int x = TIME_LO; x <= TIME_HI; x++) begin
      time_bits[x] = value <= 7'(x);
    end
  endfunction

  // Sources in one bank share its read port. Of a pair that reads, the first
  // takes the earliest edge and the second the latest; of three, a takes the
  // earliest, b the latest and c the latest but one. Forwarding sources read
  // nothing, and which forward changes with a retry, so the groups are found
  // in stage 2 from the registered forwarding sources, in time for the masks
  // of the second position. The result is {pairs bc, ac, ab, triple, latest
  // c, latest b}; source a never takes the latest edge.
  function automatic logic [5:0] group_of(input logic [2:0] forward, input logic [2:0] equal);
    logic [2:0] pairs;
    pairs[0] = equal[0] && !forward[0] && !forward[1];
    pairs[1] = equal[1] && !forward[0] && !forward[2];
    pairs[2] = equal[2] && !forward[1] && !forward[2];
    group_of = {pairs, pairs[0] && pairs[1], pairs[1] != pairs[2], pairs[0]};
  endfunction

  logic [2:0] held_forward;

  always_comb begin
    {s2_pair, s2_triple, s2_latest} = group_of(s2_forward, {s2_same_bank[2][0], s2_same_bank[1][0],
                                                            s2_same_bank[0][0]});
    for (int k = 0; k < 3; k++) begin
      held_forward[k] = s2_forward[k] && s2_lag[k] <= 2'd1 && s2_found_time[k] >= 7'sd0;
    end
  end

  // producer times saturate where any lower value decides the same
  function automatic logic signed [6:0] older(input logic signed [6:0] value);
    older = (value > -7'sd16) ? value - 7'sd1 : value;
  endfunction

  // Stage 2 has two registers. fresh_q takes the head as stage 1 decides it
  // in every cycle, and held_q takes the stage-2 operation as it tries again
  // one cycle on. retry_q says which of the two holds the stage-2 operation,
  // and only its copies wait for the late commit.
  typedef struct packed {
    logic                                         fma;
    logic                                         load;
    logic                                         store;
    logic [REG_W-1:0]                             dest;
    logic [COUNT_W-1:0]                           count;
    logic [2:0]                                   offset;
    logic [TAG_W-1:0]                             tag;
    logic [3:0]                                   flags;
    logic [2:0]                                   lines;
    logic [1:0]                                   strobes;
    logic [2:0]                                   words;
    logic [1:0]                                   pipe;
    logic [2:0]                                   pipe_hot;
    logic [BANKS-1:0]                             dest_bank;
    logic [2:0][REG_W-1:0]                        src;
    logic [2:0][3:0]                              same_bank;
    logic [2:0][1:0]                              found_pipe;
    logic [6:0]                                   sigma;
    logic                                         at_free;
    logic [6:0]                                   start;
    logic [2:0]                                   found;
    logic [2:0]                                   found_load;
    logic [2:0]                                   forward;
    logic [2:0][1:0]                              lag;
    logic [4:0][SEQ_FMA_REACH:FLOOR]              start_hot;
    logic [3:0][2:0][BANKS-1:0]                   src_bank;
    logic [2:0][FMA_TIME_HI:TIME_LO]              found_bits;
    logic [TIME_HI:TIME_LO]                       store_bits;
    logic [3:0][2:0][4:0]                         readable;
    logic [2:0][6:0]                              found_time;
    logic [2:0][3:0][1:0]                         found_slip;
    logic [3:0][4:0]                              store_ready;
  } stage_t;

  localparam int COPIES = 32;

  stage_t              fresh;
  stage_t              held;
  stage_t              fresh_q;
  stage_t              held_q;
  stage_t              s2;
  logic [COPIES-1:0]   retry_q;

  // the head, as stage 1 decides it
  always_comb begin
    fresh.fma         = s1_fma;
    fresh.load        = s1_load;
    fresh.store       = s1_store;
    fresh.dest        = head_op.dest;
    fresh.count       = head_op.count;
    fresh.offset      = head_op.offset;
    fresh.tag         = head_op.tag;
    fresh.flags       = {head_op.opcode == OPC_FMA_BF16, head_op.round_zero, head_op.neg_prod, head_op.neg_add};
    fresh.lines       = lines_of(head_op.offset, head_op.count);
    fresh.strobes     = strobes_of(head_op.offset, head_op.count);
    fresh.words       = 3'((clamp_count(head_op.count) + 6'd7) >> 3);
    fresh.pipe        = s1_pipe;
    fresh.pipe_hot    = 3'b001 << s1_pipe;
    fresh.dest_bank   = 8'b1 << head_op.dest[2:0];
    fresh.sigma       = s1_sigma;
    fresh.at_free     = s1_at_free;
    fresh.start       = -7'sd64;
    fresh.found       = s1_found;
    fresh.found_load  = s1_found_load;
    fresh.forward     = s1_forward;
    fresh.store_bits  = time_bits(s1_found_time[0]);
    for (int n = 0; n < 5; n++) begin
      fresh.start_hot[n] = start_hot(s1_sigma_bits);
    end
    for (int k = 0; k < 3; k++) begin
      fresh.src[k]        = head_src[k];
      fresh.found_pipe[k] = s1_found_pipe[k];
      fresh.lag[k]        = s1_lag[k];
      fresh.found_time[k] = s1_found_time[k];
      fresh.found_bits[k] = FMA_BITS'(time_bits(s1_found_time[k]));
      for (int i = 0; i < 4; i++) begin
        fresh.src_bank[i][k]   = 8'b1 << (head_src[k][2:0] + 3'(2 * i));
        fresh.found_slip[k][i] = s1_found_slip[k][i];
        fresh.readable[i][k]   = !s1_found[k] ? 5'b00001 : s1_found_load[k] ? 5'b00010 :
                                 5'b00100 << s1_found_slip[k][i];
      end
    end
    for (int w = 0; w < 4; w++) begin
      fresh.store_ready[w] = (!s1_found[0] || 3'(w) >= fresh.words) ? 5'b00001 :
                             s1_found_load[0] ? 5'b00010 : 5'b00100 << s1_found_slip[0][w];
    end
    // bank offsets of the source pairs ab, ac and bc
    for (int d = 0; d < 4; d++) begin
      fresh.same_bank[0][d] = head_src[1][2:0] - head_src[0][2:0] == 3'(2 * d);
      fresh.same_bank[1][d] = head_src[2][2:0] - head_src[0][2:0] == 3'(2 * d);
      fresh.same_bank[2][d] = head_src[2][2:0] - head_src[1][2:0] == 3'(2 * d);
    end
  end

  // The stage-2 operation one cycle on. An FMA that stays tries a start two
  // cycles later, which moves it two cycles away from each producer and its
  // first capture one cycle closer to the decision. The changes are made
  // whatever the operation does, since held_q is only read when it stays.
  always_comb begin
    held            = s2;
    held.sigma      = s2.sigma + 7'sd1;
    held.at_free    = 1'b0;
    held.start      = store_next_start;
    held.store_bits = time_bits(older(s2_found_time[0]));
    held.forward    = held_forward;
    for (int n = 0; n < 5; n++) begin
      held.start_hot[n] = {s2.start_hot[n][SEQ_FMA_REACH-1:FLOOR], 1'b0};
    end
    for (int k = 0; k < 3; k++) begin
      held.found_time[k] = older(s2_found_time[k]);
      held.found_bits[k] = FMA_BITS'(time_bits(older(s2_found_time[k])));
      held.lag[k]        = s2.lag[k] + 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q <= '0;
      held_q  <= '0;
      retry_q <= '0;
    end else begin
      fresh_q <= fresh;
      held_q  <= held;
      retry_q <= {COPIES{!s2_take}};
    end
  end

  // Each copy of retry_q selects a dozen or so bits.
  always_comb begin
    s2 = fresh_q;
    if (retry_q[0]) begin
      {s2.fma, s2.load, s2.store, s2.dest, s2.pipe, s2.pipe_hot, s2.dest_bank} =
        {held_q.fma, held_q.load, held_q.store, held_q.dest, held_q.pipe, held_q.pipe_hot, held_q.dest_bank};
    end
    if (retry_q[1]) begin
      {s2.count, s2.offset, s2.tag, s2.flags, s2.lines, s2.strobes, s2.words} =
        {held_q.count, held_q.offset, held_q.tag, held_q.flags, held_q.lines, held_q.strobes, held_q.words};
    end
    if (retry_q[2]) begin
      {s2.src, s2.same_bank, s2.found_pipe} = {held_q.src, held_q.same_bank, held_q.found_pipe};
    end
    if (retry_q[3]) begin
      {s2.sigma, s2.at_free, s2.start} = {held_q.sigma, held_q.at_free, held_q.start};
    end
    if (retry_q[4]) begin
      {s2.found, s2.found_load, s2.forward, s2.lag} = {held_q.found, held_q.found_load, held_q.forward, held_q.lag};
    end
    for (int n = 0; n < 5; n++) begin
      if (retry_q[5+n]) begin
        s2.start_hot[n] = held_q.start_hot[n];
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (retry_q[10+(3*i+k)/2]) begin
          s2.src_bank[i][k] = held_q.src_bank[i][k];
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (retry_q[16+2*k]) begin
        s2.found_bits[k][FMA_TIME_HI:4] = held_q.found_bits[k][FMA_TIME_HI:4];
      end
      if (retry_q[17+2*k]) begin
        s2.found_bits[k][3:TIME_LO] = held_q.found_bits[k][3:TIME_LO];
      end
    end
    if (retry_q[22]) begin
      s2.store_bits[TIME_HI:8] = held_q.store_bits[TIME_HI:8];
    end
    if (retry_q[23]) begin
      s2.store_bits[7:TIME_LO] = held_q.store_bits[7:TIME_LO];
    end
    for (int i = 0; i < 4; i++) begin
      if (retry_q[24+i]) begin
        s2.readable[i] = held_q.readable[i];
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (retry_q[28+k]) begin
        s2.found_time[k] = held_q.found_time[k];
      end
    end
    if (retry_q[31]) begin
      {s2.found_slip, s2.store_ready} = {held_q.found_slip, held_q.store_ready};
    end
  end

  always_comb begin
    s2_fma        = s2.fma;
    s2_load       = s2.load;
    s2_store      = s2.store;
    s2_dest       = s2.dest;
    s2_count      = s2.count;
    s2_offset     = s2.offset;
    s2_tag        = s2.tag;
    s2_flags      = s2.flags;
    s2_lines      = s2.lines;
    s2_strobes    = s2.strobes;
    s2_words      = s2.words;
    s2_pipe       = s2.pipe;
    s2_pipe_hot   = s2.pipe_hot;
    s2_dest_bank  = s2.dest_bank;
    s2_sigma      = s2.sigma;
    s2_at_free    = s2.at_free;
    s2_start      = s2.start;
    s2_found      = s2.found;
    s2_found_load = s2.found_load;
    s2_forward    = s2.forward;
    s2_store_bits = s2.store_bits;
    for (int n = 0; n < 5; n++) begin
      s2_start_hot[n] = s2.start_hot[n];
    end
    for (int w = 0; w < 4; w++) begin
      s2_store_ready[w] = s2.store_ready[w];
    end
    for (int k = 0; k < 3; k++) begin
      s2_src[k]        = s2.src[k];
      s2_same_bank[k]  = s2.same_bank[k];
      s2_found_pipe[k] = s2.found_pipe[k];
      s2_lag[k]        = s2.lag[k];
      s2_found_time[k] = s2.found_time[k];
      s2_found_bits[k] = s2.found_bits[k];
      for (int i = 0; i < 4; i++) begin
        s2_src_bank[i][k]   = s2.src_bank[i][k];
        s2_found_slip[k][i] = s2.found_slip[k][i];
        s2_readable[i][k]   = s2.readable[i][k];
      end
    end
  end

  // ==========================================================================
  // Strip command station
  // ==========================================================================

  cmd_t cmd_next;

  always_comb begin
    cmd_next = '0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int k = 0; k < 3; k++) begin
        // at most one read per bank and edge
        for (int b = 0; b < BANKS; b++) begin
          if (pipe_read_valid[p][k] && pipe_read_bank[p][k] == 3'(b)) begin
            cmd_next.rd_en[b]  = 1'b1;
            cmd_next.rd_row[b] = cmd_next.rd_row[b] | pipe_read_row[p][k];
          end
        end
        cmd_next.obuf[3*p+k] = pipe_obuf[p][k];
      end
      cmd_next.pipe[p] = pipe_next[p];
    end
    for (int b = 0; b < BANKS; b++) begin
      if (store_read_valid && store_read_bank == 3'(b)) begin
        cmd_next.rd_en[b]  = 1'b1;
        cmd_next.rd_row[b] = cmd_next.rd_row[b] | store_read_row;
      end
    end
    cmd_next.obuf[OBUF_STORE] = store_obuf;
    cmd_next.st_en            = store_st_en;
    cmd_next.st_word          = store_st_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cmd <= '0;
    end else begin
      cmd <= cmd_next;
    end
  end

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  // The events leave one cycle late, which keeps the commit away from the
  // counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_fma_issued <= 1'b0;
      ev_stall      <= 1'b0;
    end else begin
      ev_fma_issued <= fma_commit;
      ev_stall      <= (s2_valid && !s2_commit) || (head_valid && !head_pop);
    end
  end

  always_comb begin
    logic contexts;
    contexts = 1'b0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      contexts = contexts | (context_valid[p] != '0);
    end
    busy = head_valid || s2_valid || contexts || load_waiting || store_active;
  end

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

  logic read_clash;

  always_comb begin
    logic [BANKS-1:0] seen;
    seen       = '0;
    read_clash = 1'b0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int k = 0; k < 3; k++) begin
        if (pipe_read_valid[p][k]) begin
          read_clash = read_clash | seen[pipe_read_bank[p][k]];
          seen[pipe_read_bank[p][k]] = 1'b1;
        end
      end
    end
    if (store_read_valid) begin
      read_clash = read_clash | seen[store_read_bank];
    end
  end

  one_read_per_bank : assert property (@(posedge clk)
                                       disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                       !read_clash);

  // An FMA in stage 2 never starts beyond the edges its placement covers,
  // nor before the free time of its pipe, which it meets only when flagged.
  logic signed [6:0] chosen_free;

  always_comb begin
    chosen_free = '0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      if (s2_pipe == 2'(p)) begin
        chosen_free = pipe_free[p];
      end
    end
  end

  logic bits_agree;

  always_comb begin
    bits_agree = 1'b1;
    for (int n = 0; n < 5; n++) begin
      for (int y = FLOOR; y <= SEQ_FMA_REACH; y++) begin
        bits_agree = bits_agree && (s2_start_hot[n][y] == (s2_sigma == 7'(y)));
      end
    end
  end

  // the forwarding state kept across retries matches the distance to each
  // producer
  logic forward_agrees;

  always_comb begin
    forward_agrees = 1'b1;
    for (int k = 0; k < 3; k++) begin
      logic signed [7:0] distance;
      logic              direct;
      distance = 8'(s2_sigma) - 8'(s2_found_time[k]);
      direct   = s2_found[k] && !s2_found_load[k] && distance >= 8'sd5 && distance <= 8'sd8 &&
                 s2_found_time[k] >= -7'sd1;
      forward_agrees = forward_agrees && s2_forward[k] == direct &&
                       (!direct || s2_lag[k] == 2'(distance - 8'sd5));
    end
  end

  forward_state     : assert property (@(posedge clk)
                                       disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                       !(s2_valid && s2_fma) || forward_agrees);
  start_bits        : assert property (@(posedge clk)
                                       disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                       !(s2_valid && s2_fma) || bits_agree);
  start_in_reach    : assert property (@(posedge clk)
                                       disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                       !(s2_valid && s2_fma && s2_sigma > 7'(SEQ_FMA_REACH)));
  start_after_free  : assert property (@(posedge clk)
                                       disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                       !(s2_valid && s2_fma && (s2_sigma < chosen_free ||
                                         s2_at_free != (s2_sigma == chosen_free))));

endmodule
