// ----------------------------------------------------------------------------
// vpu_seq_place.sv  Issue stage 2: reads, captures and writes of an FMA
// ----------------------------------------------------------------------------

module vpu_seq_place
  import vpu_pkg::*;
#(
  parameter int READ_EDGES  = SEQ_READ_EDGES,
  parameter int PORT_EDGES  = SEQ_PORT_EDGES,
  parameter int WRITE_EDGES = SEQ_WRITE_EDGES,
  parameter int FLOOR       = 5 + SEQ_LEAD,
  parameter int TIME_LO     = -12,
  parameter int TIME_HI     = 28
) (
  // start S = now + sigma, sigma one-hot, a copy for each position and one
  // for the reservations
  input  logic [SEQ_FMA_REACH:FLOOR]        start      [5],
  input  logic                              at_free,
  // bank of word i of every source, one-hot
  input  logic [BANKS-1:0]                  src_bank   [4][3],
  input  logic [BANKS-1:0]                  dest_bank,

  // pair ab, ac, bc: bit d set when the second source's bank is the first's + 2d
  input  logic [3:0]                        same_bank  [3],

  // pairs ab, ac, bc of sources that read one bank, all three, and the
  // sources that take the latest edge (of three, b the latest and c the
  // latest but one)
  input  logic [2:0]                        pair,
  input  logic                              triple,
  input  logic [2:1]                        latest,

  // sources that forward, and the producers: times relative to now as
  // thermometers, bit x set when the time is x or sooner
  input  logic [2:0]                        forward,
  input  logic [TIME_HI:TIME_LO]            found_bits [3],

  // how word i of source k becomes readable, one-hot: no producer, a load,
  // an FMA with write delay 0, 1 or 2
  input  logic [4:0]                        readable   [4][3],

  // tables, column c is edge now + 3 + c; captures of the chosen pipe's buffers
  input  logic [READ_EDGES-1:0][BANKS-1:0]  read_busy,
  input  logic [PORT_EDGES-1:0][2:0]        port_busy,
  input  logic [WRITE_EDGES-1:0][BANKS-1:0] write_busy,

  output logic                              ok,
  output logic [2:0]                        offset     [4][3],
  output logic [1:0]                        slip       [4],
  // reads relative to S, index 2i + t being edge S - 8 + 2i + t, and the
  // other reservations at their columns
  output logic [SEQ_WINDOW+5:0]             read_rel   [BANKS],
  output logic [SEQ_WINDOW+5:0]             port_rel   [3],
  output logic [PORT_EDGES-1:0][2:0]        port_set,
  output logic [WRITE_EDGES-1:0][BANKS-1:0] write_set
);

  // The read of word i of source k lies between the latest of now + 4, the
  // producer's readable edge and S + 2i - 8, and S + 2i - 1, and one edge
  // later when S is the pipe's free time, since the previous operation on
  // the pipe selects word i until S + 2i - 7. Reads go by position. The
  // three reads of one position are picked side by side, each seeing the
  // picks of the positions before it. Sources in one bank share its read
  // port: of a pair the first takes the earliest free edge and the second
  // the latest, and of three a takes the earliest, b the latest and c the
  // latest but one. Two picks that still meet fail the placement. Word i is
  // written at S + 2i + 6 plus its slip.
  //
  // Which columns are open does not depend on S, so it is found first for
  // every column. The picks then work on the window of each position:
  // offset t of position i is edge S + 2i - 8 + t, column sigma + 2i - 11 + t.

  localparam int WINDOW = SEQ_WINDOW;
  localparam int LATEST = SEQ_FMA_REACH;
  localparam int PICKS  = LATEST + 3;

  function automatic logic settled(input logic [TIME_HI:TIME_LO] bits, input int x);
    if (x < TIME_LO) begin
      settled = 1'b0;
    end else if (x > TIME_HI) begin
      settled = 1'b1;
    end else begin
      settled = bits[x];
    end
  endfunction

  // ==========================================================================
  // Open columns
  // ==========================================================================

  // bank b holds word i of a register whose bank is b - 2i
  function automatic logic [BANKS-1:0] word_bank(input logic [BANKS-1:0] first, input int i);
    for (int b = 0; b < BANKS; b++) begin
      word_bank[b] = first[(b - 2 * i + BANKS) % BANKS];
    end
  endfunction

  // A producer's word is readable at T + 8 + 2i + slip (an FMA) or B + 7 + i
  // (a load), column T + 5 + 2i + slip or B + 4 + i. Column 0 is before any
  // read.
  logic [PICKS-1:0] column_open [4][3];
  logic [BANKS-1:0] bank        [4][3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        bank[i][k] = src_bank[i][k];
        for (int c = 0; c < PICKS; c++) begin
          logic producer;
          producer = readable[i][k][0] ||
                     (readable[i][k][1] && settled(found_bits[k], c - 4 - i)) ||
                     (readable[i][k][2] && settled(found_bits[k], c - 5 - 2 * i)) ||
                     (readable[i][k][3] && settled(found_bits[k], c - 6 - 2 * i)) ||
                     (readable[i][k][4] && settled(found_bits[k], c - 7 - 2 * i));
          column_open[i][k][c] = c >= 1 && (read_busy[c] & bank[i][k]) == '0 && !port_busy[c][k] &&
                                 producer;
        end
      end
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  // start[i] is sigma one-hot, one copy for each position
  logic [WINDOW-1:0] base [4][3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        for (int t = 0; t < WINDOW; t++) begin
          logic open;
          open = 1'b0;
          for (int s = FLOOR; s <= LATEST; s++) begin
            int c;
            c = s + 2 * i - 11 + t;
            if (c >= 1 && c < PICKS) begin
              open = open || (start[i][s] && column_open[i][k][c]);
            end
          end
          base[i][k][t] = open && !forward[k] && !(at_free && t == 0);
        end
      end
    end
  end

  // ==========================================================================
  // Picks by position
  // ==========================================================================

  // Source j at position m and source k at position i read one bank when
  // src_j - src_k is 2 (i - m) modulo 8.
  logic meets [3][4][3][4];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 3; k++) begin
          for (int i = 0; i < 4; i++) begin
            if (j == k) begin
              meets[j][m][k][i] = 1'b0;
            end else if (j > k) begin
              meets[j][m][k][i] = same_bank[j + k - 1][(i - m + 4) % 4];
            end else begin
              meets[j][m][k][i] = same_bank[j + k - 1][(m - i + 4) % 4];
            end
          end
        end
      end
    end
  end

  function automatic logic [WINDOW-1:0] earliest_of(input logic [WINDOW-1:0] open);
    for (int t = 0; t < WINDOW; t++) begin
      earliest_of[t] = open[t] && (open & WINDOW'((1 << t) - 1)) == '0;
    end
  endfunction

  function automatic logic [WINDOW-1:0] latest_of(input logic [WINDOW-1:0] open);
    for (int t = 0; t < WINDOW; t++) begin
      latest_of[t] = open[t] && (open >> (t + 1)) == '0;
    end
  endfunction

  // offset u of position m is offset u - 2 (i - m) of position i
  function automatic logic [WINDOW-1:0] moved(input logic [WINDOW-1:0] bits, input int m, input int i);
    for (int t = 0; t < WINDOW; t++) begin
      int u;
      u = t + 2 * (i - m);
      moved[t] = (u < WINDOW) ? bits[u] : 1'b0;
    end
  endfunction

  // the latest but one: exactly one open offset above it
  function automatic logic [WINDOW-1:0] next_latest_of(input logic [WINDOW-1:0] open);
    for (int t = 0; t < WINDOW; t++) begin
      logic [WINDOW-1:0] above;
      above = open >> (t + 1);
      next_latest_of[t] = open[t] && above != '0 && (above & (above - 1'b1)) == '0;
    end
  endfunction

  // The earliest, the latest and the latest but one open offset of every
  // window are formed, and the masks of later positions take the one that
  // the source uses, which keeps the choice out of the chain. Source a
  // always takes the earliest, and only source c of three takes the latest
  // but one.
  logic [WINDOW-1:0] first  [4][3];
  logic [WINDOW-1:0] last   [4][3];
  logic [WINDOW-1:0] second [4];
  logic [WINDOW-1:0] pick   [4][3];
  logic [3:0]        placed [3];
  logic [3:0]        clash;
  logic [2:0]        early;
  logic [2:0]        late;
  logic [2:0]        inner;

  assign late  = {latest[2:1], 1'b0};
  assign inner = {triple, 2'b00};
  assign early = ~late & ~inner;

  /* verilator lint_off ALWCOMBORDER */
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        logic [WINDOW-1:0] open;
        open = base[i][k];
        for (int m = 0; m < i; m++) begin
          for (int j = 0; j < 3; j++) begin
            logic masks;
            masks = j == k || meets[j][m][k][i];
            open  = open & ~(moved(first[m][j], m, i) & {WINDOW{masks && early[j]}}) &
                           ~(moved(last[m][j], m, i) & {WINDOW{masks && late[j]}});
            if (j == 2) begin
              open = open & ~(moved(second[m], m, i) & {WINDOW{masks && inner[j]}});
            end
          end
        end
        first[i][k] = earliest_of(open);
        last[i][k]  = latest_of(open);
        if (k == 2) begin
          second[i]    = next_latest_of(open);
          pick[i][k]   = inner[k] ? second[i] : late[k] ? last[i][k] : first[i][k];
          placed[k][i] = forward[k] || (inner[k] ? (open & (open - 1'b1)) != '0 : open != '0);
        end else begin
          pick[i][k]   = late[k] ? last[i][k] : first[i][k];
          placed[k][i] = forward[k] || open != '0;
        end
      end
      // two picks of one bank may still land on one edge
      clash[i] = (((pick[i][0] & pick[i][1]) != '0 && pair[0]) ||
                  ((pick[i][0] & pick[i][2]) != '0 && pair[1]) ||
                  ((pick[i][1] & pick[i][2]) != '0 && pair[2]));
    end
  end
  /* verilator lint_on ALWCOMBORDER */

  // ==========================================================================
  // Writes and forwarded captures
  // ==========================================================================

  // word i takes the first of views 2i to 2i + 2, column sigma + 3 + 2i
  // and on, with its bank free
  logic [8:0]       write_view [BANKS];
  logic [BANKS-1:0] target     [4];
  logic [3:0]       write_fits;

  always_comb begin
    for (int u = 0; u <= 8; u++) begin
      for (int b = 0; b < BANKS; b++) begin
        write_view[b][u] = 1'b0;
        for (int s = FLOOR; s <= LATEST; s++) begin
          write_view[b][u] = write_view[b][u] | (start[4][s] && write_busy[s + 3 + u][b]);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] free;
      target[i] = word_bank(dest_bank, i);
      for (int d = 0; d <= SEQ_SLIP; d++) begin
        free[d] = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
          free[d] = free[d] && !(target[i][b] && write_view[b][2 * i + d]);
        end
      end
      write_fits[i] = free != 3'd0;
      slip[i]       = free[0] ? 2'd0 : free[1] ? 2'd1 : 2'd2;
    end
  end

  // element j of a forwarding producer lands at column T + 1 + j
  logic [PICKS:0] forward_span [3];
  logic [2:0]     forward_fits;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c <= PICKS; c++) begin
        forward_span[k][c] = forward[k] && !settled(found_bits[k], c - 9) && settled(found_bits[k], c - 1);
      end
      forward_fits[k] = 1'b1;
      for (int c = 0; c <= PICKS; c++) begin
        forward_fits[k] = forward_fits[k] && !(forward_span[k][c] && port_busy[c][k]);
      end
    end
  end

  // ==========================================================================
  // Result and reservations
  // ==========================================================================

  assign ok = placed[0] == 4'hF && placed[1] == 4'hF && placed[2] == 4'hF && clash == 4'd0 &&
              write_fits == 4'hF && forward_fits == 3'b111;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        offset[i][k] = '0;
        for (int t = 0; t < WINDOW; t++) begin
          if (pick[i][k][t]) begin
            offset[i][k] = offset[i][k] | 3'(t);
          end
        end
      end
    end
  end

  // The reservations of the reads are gathered relative to S and placed at
  // their columns in the next cycle, when they join the tables. The writes
  // and the forwarded captures are known early and placed now.
  logic [8:0] write_rel [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_rel[b]  = '0;
      write_rel[b] = '0;
    end
    for (int k = 0; k < 3; k++) begin
      port_rel[k] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        for (int t = 0; t < WINDOW; t++) begin
          for (int b = 0; b < BANKS; b++) begin
            read_rel[b][2 * i + t] = read_rel[b][2 * i + t] | (pick[i][k][t] && bank[i][k][b]);
          end
          port_rel[k][2 * i + t] = port_rel[k][2 * i + t] | pick[i][k][t];
        end
      end
      for (int d = 0; d <= SEQ_SLIP; d++) begin
        for (int b = 0; b < BANKS; b++) begin
          write_rel[b][2 * i + d] = write_rel[b][2 * i + d] | (slip[i] == 2'(d) && target[i][b]);
        end
      end
    end
  end

  always_comb begin
    port_set  = '0;
    write_set = '0;
    for (int c = 0; c <= PICKS; c++) begin
      for (int k = 0; k < 3; k++) begin
        port_set[c][k] = forward_span[k][c];
      end
    end
    for (int s = FLOOR; s <= LATEST; s++) begin
      for (int u = 0; u <= 8; u++) begin
        for (int b = 0; b < BANKS; b++) begin
          write_set[s + 3 + u][b] = write_set[s + 3 + u][b] | (start[4][s] && write_rel[b][u]);
        end
      end
    end
  end

endmodule
