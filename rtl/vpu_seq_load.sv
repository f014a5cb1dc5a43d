// ----------------------------------------------------------------------------
// vpu_seq_load.sv  Load bases, write reservations and ld_start
// ----------------------------------------------------------------------------

module vpu_seq_load
  import vpu_pkg::*;
#(
  parameter int EDGES   = SEQ_WRITE_EDGES,
  parameter int ENTRIES = SEQ_LOADS + 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             flush,

  // stage-2 load
  input  logic                             request,
  input  logic [REG_W-1:0]                 request_dest,
  input  logic [BANKS-1:0]                 request_bank,
  input  logic [TAG_W-1:0]                 request_tag,
  input  logic [2:0]                       request_offset,
  input  logic [COUNT_W-1:0]               request_count,
  input  logic [2:0]                       request_lines,
  input  logic [LINES-1:0]                 row_valid,
  input  logic [EDGES-1:0][BANKS-1:0]      write_busy,

  output logic                             commit,
  output logic [EDGES-1:0][BANKS-1:0]      write_set,

  // first buffer read B of a load committed now, as stage 1 assumes it
  output logic signed [6:0]                latest_base,

  // scoreboard entries, pending up to B + 5, times relative to now
  output logic [ENTRIES-1:0]               entry_valid,
  output logic [REG_W-1:0]                 entry_dest [ENTRIES],
  output logic signed [6:0]                entry_time [ENTRIES],
  output logic                             waiting,

  // load path
  output logic                             ld_start,
  output logic [TAG_W-1:0]                 ld_tag,
  output logic [2:0]                       ld_offset,
  output logic [COUNT_W-1:0]               ld_count,
  output logic [REG_W-1:0]                 ld_dest
);

  // A load decided now pulses ld_start in B - 1 and writes word w into the
  // bank write register at B + 5 + w, table column B + 2 + w. B is tried at
  // the earliest base and the ones after it.
  localparam int FIRST = 2;
  localparam int LAST  = FIRST + SEQ_LOAD_AHEAD + SEQ_LOAD_CHOICES - 1;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRIES-1:0] valid_q;
  logic [REG_W-1:0]   dest_q   [ENTRIES];
  logic signed [6:0]  base_q   [ENTRIES];
  logic [TAG_W-1:0]   tag_q    [ENTRIES];
  logic [2:0]         offset_q [ENTRIES];
  logic [COUNT_W-1:0] count_q  [ENTRIES];
  logic [ENTRIES-1:0] unstarted;
  logic [ENTRIES-1:0] starting;
  logic [ENTRIES-1:0] expire;
  logic               full;

  always_comb begin
    int count;
    count = 0;
    for (int l = 0; l < ENTRIES; l++) begin
      unstarted[l] = valid_q[l] && base_q[l] >= 7'sd2;
      starting[l]  = valid_q[l] && base_q[l] == 7'sd1;
      expire[l]    = valid_q[l] && base_q[l] == -7'sd5;
      count        = count + int'(unstarted[l]);
    end
    full = count >= SEQ_LOADS;
  end

  // ==========================================================================
  // Earliest base and write placement
  // ==========================================================================

  // next_q is the last allowed ld_start relative to now, held at 0 once past
  logic signed [6:0] next_q;
  logic signed [6:0] earliest;

  assign earliest    = (next_q >= 7'sd1) ? next_q + 7'sd1 : 7'sd2;
  assign latest_base = earliest + 7'(SEQ_LOAD_CHOICES - 1);

  // The rows from tag on come from a rotation of the valid bits, which keeps
  // a sum of the tag out of the path to the commit.
  logic [2*LINES-1:0] valid_twice;
  logic [4:0]         valid_from_tag;
  logic               rows_ok;

  assign valid_twice    = {row_valid, row_valid};
  assign valid_from_tag = 5'(valid_twice >> request_tag);

  always_comb begin
    rows_ok = 1'b1;
    for (int k = 0; k < 5; k++) begin
      if (3'(k) < request_lines && !valid_from_tag[k]) begin
        rows_ok = 1'b0;
      end
    end
  end

  // bank of word w, one-hot, from the one-hot bank of the register
  function automatic logic [BANKS-1:0] word_bank(input logic [BANKS-1:0] first, input int w);
    for (int b = 0; b < BANKS; b++) begin
      word_bank[b] = first[(b - 2 * w + BANKS) % BANKS];
    end
  endfunction

  logic [LAST:FIRST] free_base;
  logic [LAST:FIRST] tried;
  logic [LAST:FIRST] base_hot;
  logic              found;

  always_comb begin
    for (int b = FIRST; b <= LAST; b++) begin
      free_base[b] = 1'b1;
      for (int w = 0; w < 4; w++) begin
        free_base[b] = free_base[b] && (write_busy[b + 2 + w] & word_bank(request_bank, w)) == '0;
      end
      tried[b] = signed'(7'(b)) >= earliest && signed'(7'(b)) <= latest_base;
    end
    found = 1'b0;
    for (int b = FIRST; b <= LAST; b++) begin
      base_hot[b] = !found && tried[b] && free_base[b];
      found       = found || base_hot[b];
    end
  end

  assign commit = request && found && rows_ok && !full &&
                  earliest <= 7'(FIRST + SEQ_LOAD_AHEAD);

  always_comb begin
    write_set = '0;
    for (int b = FIRST; b <= LAST; b++) begin
      for (int w = 0; w < 4; w++) begin
        write_set[b + 2 + w] = write_set[b + 2 + w] | (word_bank(request_bank, w) & {BANKS{base_hot[b]}});
      end
    end
  end

  // The base and the next earliest start are read off the one-hot base, each
  // candidate with its own sum, so that no adder follows the choice.
  logic signed [6:0] base;
  logic signed [6:0] base_next;
  logic signed [6:0] next_base;
  logic [2:0]        spacing;

  always_comb begin
    spacing   = (request_lines > 3'd4) ? request_lines : 3'd4;
    base      = '0;
    base_next = '0;
    next_base = '0;
    for (int b = FIRST; b <= LAST; b++) begin
      base      = base | (7'(b) & {7{base_hot[b]}});
      base_next = base_next | (7'(b - 1) & {7{base_hot[b]}});
      next_base = next_base | ((7'(b - 2) + 7'(spacing)) & {7{base_hot[b]}});
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic [$clog2(ENTRIES)-1:0] target;

  always_comb begin
    target = '0;
    for (int l = ENTRIES - 1; l >= 0; l--) begin
      if (!valid_q[l]) begin
        target = l[$clog2(ENTRIES)-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= '0;
      next_q  <= '0;
    end else begin
      for (int l = 0; l < ENTRIES; l++) begin
        if (expire[l]) begin
          valid_q[l] <= 1'b0;
        end
      end
      if (commit) begin
        valid_q[target] <= 1'b1;
        next_q          <= next_base;
      end else if (next_q != 7'sd0) begin
        next_q <= next_q - 7'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < ENTRIES; l++) begin
        dest_q[l]   <= '0;
        base_q[l]   <= '0;
        tag_q[l]    <= '0;
        offset_q[l] <= '0;
        count_q[l]  <= '0;
      end
    end else begin
      // a free entry takes the stage-2 load in every cycle, so that the
      // commit only sets its valid bit
      for (int l = 0; l < ENTRIES; l++) begin
        if (!valid_q[l]) begin
          dest_q[l]   <= request_dest;
          base_q[l]   <= base_next;
          tag_q[l]    <= request_tag;
          offset_q[l] <= request_offset;
          count_q[l]  <= request_count;
        end else begin
          base_q[l] <= base_q[l] - 7'sd1;
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    ld_start  = 1'b0;
    ld_tag    = '0;
    ld_offset = '0;
    ld_count  = '0;
    ld_dest   = '0;
    for (int l = 0; l < ENTRIES; l++) begin
      entry_dest[l] = dest_q[l];
      entry_time[l] = base_q[l];
      if (starting[l]) begin
        ld_start  = 1'b1;
        ld_tag    = tag_q[l];
        ld_offset = offset_q[l];
        ld_count  = clamp_count(count_q[l]);
        ld_dest   = dest_q[l];
      end
    end
  end

  assign entry_valid = valid_q;
  assign waiting     = unstarted != '0;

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

  load_entry_free : assert property (@(posedge clk)
                                     disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                     !(commit && valid_q == '1));
  one_start       : assert property (@(posedge clk)
                                     disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                     (starting & (starting - 1'b1)) == '0);

endmodule
