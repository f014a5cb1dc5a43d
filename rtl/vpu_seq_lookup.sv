// ----------------------------------------------------------------------------
// vpu_seq_lookup.sv  Issue stage 1: scoreboard, hazards, pipe and start
// ----------------------------------------------------------------------------

module vpu_seq_lookup
  import vpu_pkg::*;
#(
  parameter int LOAD_ENTRIES = SEQ_LOADS + 2,
  parameter int FLOOR        = 5 + SEQ_LEAD
) (
  input  logic [3:0]                 opcode,
  input  logic [REG_W-1:0]           dest,
  input  logic [REG_W-1:0]           src              [3],
  input  logic                       no_count,

  // contexts and retired writers of every pipe, times relative to now
  input  logic [SEQ_CONTEXTS-1:0]    context_valid    [FMA_PIPES],
  input  logic signed [6:0]          context_time     [FMA_PIPES][SEQ_CONTEXTS],
  input  logic [1:0]                 context_slip     [FMA_PIPES][SEQ_CONTEXTS][4],
  input  logic [REG_W-1:0]           context_dest     [FMA_PIPES][SEQ_CONTEXTS],
  input  logic [REG_W-1:0]           context_src      [FMA_PIPES][SEQ_CONTEXTS][3],
  input  logic [FMA_PIPES-1:0]       done_valid,
  input  logic signed [6:0]          done_time        [FMA_PIPES],
  input  logic [1:0]                 done_slip        [FMA_PIPES][4],
  input  logic [REG_W-1:0]           done_dest        [FMA_PIPES],
  input  logic signed [6:0]          free             [FMA_PIPES],

  // pending loads and placed stores
  input  logic [LOAD_ENTRIES-1:0]    load_valid,
  input  logic [REG_W-1:0]           load_dest        [LOAD_ENTRIES],
  input  logic signed [6:0]          load_time        [LOAD_ENTRIES],
  input  logic [SEQ_STORES-1:0]      store_valid,
  input  logic [REG_W-1:0]           store_src        [SEQ_STORES],

  // stage-2 operation, taken as committed
  input  logic                       ahead_fma,
  input  logic                       ahead_load,
  input  logic                       ahead_store,
  input  logic [REG_W-1:0]           ahead_dest,
  input  logic [REG_W-1:0]           ahead_src        [3],
  input  logic [1:0]                 ahead_pipe,
  input  logic signed [6:0]          ahead_sigma,
  input  logic signed [6:0]          ahead_base,

  // decision, times relative to the next cycle
  output logic                       is_fma,
  output logic                       is_load,
  output logic                       is_store,
  output logic                       is_drop,
  output logic                       ready,
  output logic [1:0]                 pipe,
  output logic signed [6:0]          sigma,
  output logic [SEQ_HORIZON:FLOOR+1] sigma_bits,
  output logic                       at_free,
  output logic [2:0]                 found,
  output logic [2:0]                 found_load,
  output logic signed [6:0]          found_time       [3],
  output logic [1:0]                 found_slip       [3][4],
  output logic [1:0]                 found_pipe       [3],
  output logic [2:0]                 forward,
  output logic [1:0]                 forward_lag      [3]
);

  localparam int FMA_ENTRIES = FMA_PIPES * (SEQ_CONTEXTS + 1);
  localparam int ENTRIES     = FMA_ENTRIES + LOAD_ENTRIES + 1;
  localparam int AHEAD       = ENTRIES - 1;
  localparam int TOP         = SEQ_HORIZON + 1;

  always_comb begin
    is_fma   = (opcode == OPC_FMA) || (opcode == OPC_FMA_BF16);
    is_load  = (opcode == OPC_LOAD);
    is_store = (opcode == OPC_STORE) && !no_count;
    is_drop  = !is_fma && !is_load && !is_store;
  end

  // ==========================================================================
  // Scoreboard entries
  // ==========================================================================

  logic              entry_valid    [ENTRIES];
  logic [REG_W-1:0]  entry_dest     [ENTRIES];
  logic              entry_load     [ENTRIES];
  logic signed [6:0] entry_time     [ENTRIES];
  logic [TOP:FLOOR]  entry_bound    [ENTRIES];
  logic [TOP:4]      entry_near     [ENTRIES];
  logic [1:0]        entry_pipe     [ENTRIES];
  logic [1:0]        entry_slip     [ENTRIES][4];

  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int s = 0; s < SEQ_CONTEXTS; s++) begin
        entry_valid[p*(SEQ_CONTEXTS+1)+s]    = context_valid[p][s];
        entry_dest[p*(SEQ_CONTEXTS+1)+s]     = context_dest[p][s];
        entry_load[p*(SEQ_CONTEXTS+1)+s]     = 1'b0;
        entry_time[p*(SEQ_CONTEXTS+1)+s]     = context_time[p][s];
        entry_pipe[p*(SEQ_CONTEXTS+1)+s]     = 2'(p);
        entry_slip[p*(SEQ_CONTEXTS+1)+s]     = context_slip[p][s];
      end
      entry_valid[p*(SEQ_CONTEXTS+1)+SEQ_CONTEXTS]    = done_valid[p];
      entry_dest[p*(SEQ_CONTEXTS+1)+SEQ_CONTEXTS]     = done_dest[p];
      entry_load[p*(SEQ_CONTEXTS+1)+SEQ_CONTEXTS]     = 1'b0;
      entry_time[p*(SEQ_CONTEXTS+1)+SEQ_CONTEXTS]     = done_time[p];
      entry_pipe[p*(SEQ_CONTEXTS+1)+SEQ_CONTEXTS]     = 2'(p);
      entry_slip[p*(SEQ_CONTEXTS+1)+SEQ_CONTEXTS]     = done_slip[p];
    end
    for (int l = 0; l < LOAD_ENTRIES; l++) begin
      entry_valid[FMA_ENTRIES+l]    = load_valid[l];
      entry_dest[FMA_ENTRIES+l]     = load_dest[l];
      entry_load[FMA_ENTRIES+l]     = 1'b1;
      entry_time[FMA_ENTRIES+l]     = load_time[l];
      entry_pipe[FMA_ENTRIES+l]     = '0;
      entry_slip[FMA_ENTRIES+l]     = '{default: '0};
    end
    // A stage-2 load is taken at the last base it may choose. A stage-2 FMA
    // has no placement yet, so no source may come from it.
    entry_valid[AHEAD]    = ahead_fma || ahead_load;
    entry_dest[AHEAD]     = ahead_dest;
    entry_load[AHEAD]     = ahead_load;
    entry_time[AHEAD]     = ahead_load ? ahead_base : ahead_sigma;
    entry_pipe[AHEAD]     = ahead_pipe;
    entry_slip[AHEAD]     = '{default: '0};
  end

  // Earliest start that each entry allows, from the next cycle (T + 5 for an
  // FMA, B + 8 for a load), as a thermometer: bit y is set when the start is
  // y or later. The bits come from the entry registers alone, so that the
  // lookup only selects them.
  // An FMA entry's T + 5 also as a one-hot over 4 to TOP, which the
  // forwarding test below needs exactly.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int y = FLOOR; y <= TOP; y++) begin
        entry_bound[e][y] = entry_time[e] >= 7'(y) - (entry_load[e] ? 7'sd7 : 7'sd4);
      end
      for (int y = 4; y <= TOP; y++) begin
        entry_near[e][y] = !entry_load[e] && entry_time[e] == 7'(y - 4);
      end
    end
  end

  // one pending writer per register at most, so the matches are one-hot
  logic [2:0]        from_ahead;
  logic [TOP:FLOOR]  bound_of [3];
  logic [TOP:4]      near_of  [3];

  always_comb begin
    found      = '0;
    found_load = '0;
    from_ahead = '0;
    for (int k = 0; k < 3; k++) begin
      logic signed [6:0] time_of;
      time_of           = '0;
      bound_of[k]       = '0;
      near_of[k]        = '0;
      found_pipe[k]     = '0;
      for (int i = 0; i < 4; i++) begin
        found_slip[k][i] = '0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && entry_dest[e] == src[k]) begin
          found[k]          = 1'b1;
          found_load[k]     = found_load[k] | entry_load[e];
          from_ahead[k]     = from_ahead[k] | (e == AHEAD);
          time_of           = time_of | entry_time[e];
          bound_of[k]       = bound_of[k] | entry_bound[e];
          near_of[k]        = near_of[k] | entry_near[e];
          found_pipe[k]     = found_pipe[k] | entry_pipe[e];
          for (int i = 0; i < 4; i++) begin
            found_slip[k][i] = found_slip[k][i] | entry_slip[e][i];
          end
        end
      end
      found_time[k] = time_of - 7'sd1;
    end
  end

  // ==========================================================================
  // Hazards on the destination
  // ==========================================================================

  logic overwrite;
  logic still_read;

  always_comb begin
    overwrite = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      overwrite = overwrite | (entry_valid[e] && entry_dest[e] == dest);
    end
    still_read = 1'b0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int s = 0; s < SEQ_CONTEXTS; s++) begin
        for (int k = 0; k < 3; k++) begin
          still_read = still_read | (context_valid[p][s] && context_src[p][s][k] == dest);
        end
      end
    end
    for (int t = 0; t < SEQ_STORES; t++) begin
      still_read = still_read | (store_valid[t] && store_src[t] == dest);
    end
    for (int k = 0; k < 3; k++) begin
      still_read = still_read | (ahead_fma && ahead_src[k] == dest);
    end
    still_read = still_read | (ahead_store && ahead_src[0] == dest);
  end

  // ==========================================================================
  // Pipe and start
  // ==========================================================================

  // Times below are relative to the next cycle, the stage-2 cycle, and kept
  // as thermometers over FLOOR to SEQ_HORIZON + 1: the start of a pipe is the
  // later of its free time and the sources' bound, so its bits are the union
  // of theirs, and a start with bit SEQ_HORIZON + 1 set lies beyond the
  // horizon. Every comparison is then a test of bits.
  logic [TOP:FLOOR] common;

  always_comb begin
    logic same_ab;
    logic same_ac;
    logic same_bc;
    same_ab = src[0][2:0] == src[1][2:0];
    same_ac = src[0][2:0] == src[2][2:0];
    same_bc = src[1][2:0] == src[2][2:0];
    // 5, 6 or 7 for three, two or one bank among the sources, and the lead
    for (int y = FLOOR; y <= TOP; y++) begin
      if (same_ab && same_ac) begin
        common[y] = y <= FLOOR + 2;
      end else if (same_ab || same_ac || same_bc) begin
        common[y] = y <= FLOOR + 1;
      end else begin
        common[y] = y <= FLOOR;
      end
    end
    for (int k = 0; k < 3; k++) begin
      common = common | bound_of[k];
    end
  end

  logic [TOP:FLOOR]  freed_bits [FMA_PIPES];
  logic [TOP:FLOOR]  bound      [FMA_PIPES];
  logic signed [6:0] freed      [FMA_PIPES];
  logic              open_slot  [FMA_PIPES];
  logic              eligible   [FMA_PIPES];
  logic              covers     [FMA_PIPES];

  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      int  occupied;
      logic ahead_here;
      ahead_here = ahead_fma && ahead_pipe == 2'(p);
      occupied   = int'(ahead_here);
      for (int s = 0; s < SEQ_CONTEXTS; s++) begin
        occupied = occupied + int'(context_valid[p][s]);
      end
      open_slot[p] = occupied < SEQ_CONTEXTS;
      freed[p]     = ahead_here ? ahead_sigma + 7'sd7 : free[p] - 7'sd1;
      for (int y = FLOOR; y <= TOP; y++) begin
        freed_bits[p][y] = freed[p] >= 7'(y);
      end
      if (freed[p] < -7'sd1) begin
        freed[p] = -7'sd1;
      end
      bound[p]    = freed_bits[p] | common;
      eligible[p] = open_slot[p] && !bound[p][TOP];
      // the start is the pipe's free time itself
      covers[p]   = (common & ~freed_bits[p]) == '0;
    end
  end

  // Least start, then the pipe that frees last, then the lowest index. A
  // start at the pipe's free time is flagged, since the previous operation
  // then still selects each word in the cycle before the word's window.
  logic                 any;
  logic [FMA_PIPES-1:0] chosen;
  logic [2:0]           pipe_forward [FMA_PIPES];
  logic [1:0]           pipe_lag     [FMA_PIPES][3];

  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      chosen[p] = eligible[p];
      for (int q = 0; q < FMA_PIPES; q++) begin
        if (q != p) begin
          logic sooner;
          logic same;
          logic later_free;
          sooner     = (bound[q] & ~bound[p]) != '0;
          same       = bound[q] == bound[p];
          later_free = freed[p] > freed[q] || (freed[p] == freed[q] && p < q);
          chosen[p]  = chosen[p] && (!eligible[q] || sooner || (same && later_free));
        end
      end
    end
    any        = chosen != '0;
    pipe       = '0;
    sigma_bits = '0;
    at_free    = 1'b0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      if (chosen[p]) begin
        pipe       = 2'(p);
        sigma_bits = bound[p][SEQ_HORIZON:FLOOR+1];
        at_free    = covers[p];
      end
    end
    sigma = 7'(FLOOR);
    for (int y = FLOOR + 1; y <= SEQ_HORIZON; y++) begin
      if (sigma_bits[y]) begin
        sigma = 7'(y);
      end
    end
  end

  // A source forwards when its producer started 5 to 8 cycles before S and
  // its first capture, at T + 4, is no sooner than four cycles after the
  // next cycle. With T + 5 at y, the lag is the start's distance from y. It
  // is found for the start on every pipe, beside the choice of the pipe.
  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      logic [SEQ_HORIZON:FLOOR] at;
      for (int y = FLOOR; y <= SEQ_HORIZON; y++) begin
        at[y] = bound[p][y] && !bound[p][y+1];
      end
      for (int k = 0; k < 3; k++) begin
        logic [3:0] lag;
        for (int j = 0; j < 4; j++) begin
          lag[j] = 1'b0;
          for (int y = 4; y + j <= SEQ_HORIZON; y++) begin
            if (y + j >= FLOOR) begin
              lag[j] = lag[j] || (near_of[k][y] && at[y+j]);
            end
          end
        end
        pipe_forward[p][k] = lag != 4'd0;
        pipe_lag[p][k]     = {lag[3] | lag[2], lag[3] | lag[1]};
      end
    end
  end

  always_comb begin
    forward = '0;
    for (int k = 0; k < 3; k++) begin
      forward_lag[k] = '0;
    end
    for (int p = 0; p < FMA_PIPES; p++) begin
      forward = forward | (pipe_forward[p] & {3{chosen[p]}});
      for (int k = 0; k < 3; k++) begin
        forward_lag[k] = forward_lag[k] | (pipe_lag[p][k] & {2{chosen[p]}});
      end
    end
  end

  always_comb begin
    if (is_drop) begin
      ready = 1'b1;
    end else if (is_store) begin
      ready = !from_ahead[0];
    end else if (is_load) begin
      ready = !overwrite && !still_read;
    end else begin
      ready = !overwrite && !still_read && !(ahead_fma && from_ahead != 3'd0) && any;
    end
  end

endmodule
