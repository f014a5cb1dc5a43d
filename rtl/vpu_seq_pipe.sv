// ----------------------------------------------------------------------------
// vpu_seq_pipe.sv  FMA contexts and command generation of one pipe
// ----------------------------------------------------------------------------

module vpu_seq_pipe
  import vpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,

  // stage-2 FMA of this pipe, times relative to now
  input  logic                    commit,
  input  logic signed [6:0]       commit_sigma,
  input  logic [REG_W-1:0]        commit_dest,
  input  logic [REG_W-1:0]        commit_src            [3],
  input  logic [3:0]              commit_flags,
  input  logic [2:0]              commit_forward,
  input  logic [1:0]              commit_forward_pipe   [3],
  input  logic [1:0]              commit_forward_lag    [3],
  input  logic [2:0]              commit_offset         [4][3],
  input  logic [1:0]              commit_slip           [4],

  // contexts and the retired writer, times relative to now
  output logic [SEQ_CONTEXTS-1:0] context_valid,
  output logic signed [6:0]       context_time          [SEQ_CONTEXTS],
  output logic [1:0]              context_slip          [SEQ_CONTEXTS][4],
  output logic [REG_W-1:0]        context_dest          [SEQ_CONTEXTS],
  output logic [REG_W-1:0]        context_src           [SEQ_CONTEXTS][3],
  output logic                    done_valid,
  output logic signed [6:0]       done_time,
  output logic [1:0]              done_slip             [4],
  output logic [REG_W-1:0]        done_dest,

  // next start allowed, relative to now
  output logic signed [6:0]       free,

  // bank reads of edge now + 3, one per buffer
  output logic [2:0]              read_valid,
  output logic [2:0]              read_bank             [3],
  output logic [ROW_W-1:0]        read_row              [3],

  // command fields for lane cycle now + 2
  output obuf_cmd_t [2:0]         obuf,
  output pipe_cmd_t               pipe
);

  // ==========================================================================
  // Contexts
  // ==========================================================================

  // A free context takes the stage-2 operation in every cycle, so that the
  // commit only sets its valid bit. The read of word i of source k lies at
  // edge S + 2i - 8 plus its offset.
  logic [SEQ_CONTEXTS-1:0] valid_q;
  logic signed [6:0]       start_q   [SEQ_CONTEXTS];
  logic [REG_W-1:0]        dest_q    [SEQ_CONTEXTS];
  logic [2:0][REG_W-1:0]   src_q     [SEQ_CONTEXTS];
  logic [3:0]              flags_q   [SEQ_CONTEXTS];
  logic [2:0]              forward_q [SEQ_CONTEXTS];
  logic [2:0][1:0]         fpipe_q   [SEQ_CONTEXTS];
  logic [2:0][1:0]         lag_q     [SEQ_CONTEXTS];
  logic [3:0][2:0][2:0]    offset_q  [SEQ_CONTEXTS];
  logic [3:0][1:0]         slip_q    [SEQ_CONTEXTS];

  logic                    target;
  logic [SEQ_CONTEXTS-1:0] retire;

  assign target = valid_q[0];

  // the last element start is generated in cycle S + 5
  always_comb begin
    for (int s = 0; s < SEQ_CONTEXTS; s++) begin
      retire[s] = valid_q[s] && start_q[s] == -7'sd5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= '0;
    end else begin
      for (int s = 0; s < SEQ_CONTEXTS; s++) begin
        if (retire[s]) begin
          valid_q[s] <= 1'b0;
        end
      end
      if (commit) begin
        valid_q[target] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SEQ_CONTEXTS; s++) begin
        start_q[s]   <= '0;
        dest_q[s]    <= '0;
        flags_q[s]   <= '0;
        forward_q[s] <= '0;
        for (int k = 0; k < 3; k++) begin
          src_q[s][k]   <= '0;
          fpipe_q[s][k] <= '0;
          lag_q[s][k]   <= '0;
        end
        for (int i = 0; i < 4; i++) begin
          slip_q[s][i] <= '0;
          for (int k = 0; k < 3; k++) begin
            offset_q[s][i][k] <= '0;
          end
        end
      end
    end else begin
      for (int s = 0; s < SEQ_CONTEXTS; s++) begin
        if (!valid_q[s]) begin
          start_q[s]   <= commit_sigma - 7'sd1;
          dest_q[s]    <= commit_dest;
          flags_q[s]   <= commit_flags;
          forward_q[s] <= commit_forward;
          for (int k = 0; k < 3; k++) begin
            src_q[s][k]   <= commit_src[k];
            fpipe_q[s][k] <= commit_forward_pipe[k];
            lag_q[s][k]   <= commit_forward_lag[k];
          end
          for (int i = 0; i < 4; i++) begin
            slip_q[s][i] <= commit_slip[i];
            for (int k = 0; k < 3; k++) begin
              offset_q[s][i][k] <= commit_offset[i][k];
            end
          end
        end else begin
          // a start far in the past only needs to stay there
          if (start_q[s] != -7'sd64) begin
            start_q[s] <= start_q[s] - 7'sd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Retired writer, pending for lookups up to S + 11
  // ==========================================================================

  logic              done_valid_q;
  logic signed [6:0] done_time_q;
  logic [1:0]        done_slip_q [4];
  logic [REG_W-1:0]  done_dest_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done_valid_q <= 1'b0;
      done_time_q  <= '0;
      done_dest_q  <= '0;
      for (int i = 0; i < 4; i++) begin
        done_slip_q[i] <= '0;
      end
    end else if (retire != '0) begin
      done_valid_q <= 1'b1;
      done_time_q  <= -7'sd6;
      done_dest_q  <= retire[1] ? dest_q[1] : dest_q[0];
      for (int i = 0; i < 4; i++) begin
        done_slip_q[i] <= retire[1] ? slip_q[1][i] : slip_q[0][i];
      end
    end else begin
      if (done_time_q == -7'sd9 - 7'(SEQ_SLIP)) begin
        done_valid_q <= 1'b0;
      end
      if (done_valid_q) begin
        done_time_q <= done_time_q - 7'sd1;
      end
    end
  end

  // ==========================================================================
  // Pipe free time
  // ==========================================================================

  // saturates where any lower value decides the same, a start is never
  // before now + 6
  logic signed [6:0] free_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_q <= -7'sd1;
    end else if (commit) begin
      free_q <= commit_sigma + 7'sd7;
    end else if (free_q != -7'sd1) begin
      free_q <= free_q - 7'sd1;
    end
  end

  // ==========================================================================
  // Command generation
  // ==========================================================================

  // Element j of a context starts in lane cycle S + j, and element j of a
  // forwarding producer is captured in lane cycle T + 4 + j, T = S - 5 - lag.
  // The odd element of word i carries the word's slip.
  logic [2:0]       fw_valid;
  logic [SRC_W-1:0] fw_source [3];
  logic [1:0]       fw_word   [3];
  logic             fw_half   [3];
  logic [1:0]       rd_word   [3];

  // the read of word i and offset t is commanded now, for edge now + 3,
  // when t = 11 - 2i - (S - now)
  logic [3:0] fire [SEQ_CONTEXTS][3];

  always_comb begin
    for (int s = 0; s < SEQ_CONTEXTS; s++) begin
      for (int i = 0; i < 4; i++) begin
        logic signed [6:0] due;
        due = 7'sd11 - 7'(2 * i) - start_q[s];
        for (int k = 0; k < 3; k++) begin
          fire[s][k][i] = valid_q[s] && !forward_q[s][k] && due == 7'(offset_q[s][i][k]);
        end
      end
    end
  end

  always_comb begin
    read_valid = '0;
    fw_valid   = '0;
    pipe       = '0;
    for (int k = 0; k < 3; k++) begin
      read_bank[k] = '0;
      read_row[k]  = '0;
      rd_word[k]   = '0;
      fw_source[k] = '0;
      fw_word[k]   = '0;
      fw_half[k]   = 1'b0;
    end
    for (int s = 0; s < SEQ_CONTEXTS; s++) begin
      logic signed [6:0] element;
      element = 7'sd2 - start_q[s];
      if (valid_q[s] && element >= 7'sd0 && element <= 7'sd7) begin
        pipe.valid      = 1'b1;
        pipe.elem       = element[2:0];
        pipe.bf16       = flags_q[s][3];
        pipe.round_zero = flags_q[s][2];
        pipe.neg_prod   = flags_q[s][1];
        pipe.neg_add    = flags_q[s][0];
        pipe.slip       = element[0] ? slip_q[s][element[2:1]] : 2'd0;
        pipe.dest       = dest_q[s];
      end
      for (int k = 0; k < 3; k++) begin
        logic signed [6:0] captured;
        for (int i = 0; i < 4; i++) begin
          if (fire[s][k][i]) begin
            read_valid[k] = 1'b1;
            rd_word[k]    = 2'(i);
            read_bank[k]  = src_q[s][k][2:0] + 3'(2 * i);
            read_row[k]   = {src_q[s][k][7:3], 2'(i)};
          end
        end
        captured = 7'sd3 + 7'(lag_q[s][k]) - start_q[s];
        if (valid_q[s] && forward_q[s][k] && captured >= 7'sd0 && captured <= 7'sd7) begin
          fw_valid[k]  = 1'b1;
          fw_source[k] = SRC_W'(BANKS) + SRC_W'(fpipe_q[s][k]);
          fw_word[k]   = captured[2:1];
          fw_half[k]   = captured[0];
        end
      end
    end
  end

  // bank data is on the bank output one cycle after the read command
  logic [2:0] capture_valid_q;
  logic [2:0] capture_bank_q [3];
  logic [1:0] capture_word_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      capture_valid_q <= '0;
      for (int k = 0; k < 3; k++) begin
        capture_bank_q[k] <= '0;
        capture_word_q[k] <= '0;
      end
    end else begin
      capture_valid_q <= read_valid;
      for (int k = 0; k < 3; k++) begin
        capture_bank_q[k] <= read_bank[k];
        capture_word_q[k] <= rd_word[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      obuf[k] = '0;
      if (capture_valid_q[k]) begin
        obuf[k].en   = 1'b1;
        obuf[k].src  = {1'b0, capture_bank_q[k]};
        obuf[k].word = {1'b0, capture_word_q[k]};
      end else if (fw_valid[k]) begin
        obuf[k].en   = 1'b1;
        obuf[k].src  = fw_source[k];
        obuf[k].word = {1'b0, fw_word[k]};
        obuf[k].half = fw_half[k];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < SEQ_CONTEXTS; s++) begin
      context_time[s] = start_q[s];
      context_dest[s] = dest_q[s];
      for (int i = 0; i < 4; i++) begin
        context_slip[s][i] = slip_q[s][i];
      end
      for (int k = 0; k < 3; k++) begin
        context_src[s][k] = src_q[s][k];
      end
    end
    for (int i = 0; i < 4; i++) begin
      done_slip[i] = done_slip_q[i];
    end
  end

  assign context_valid = valid_q;
  assign done_valid    = done_valid_q;
  assign done_time     = done_time_q;
  assign done_dest     = done_dest_q;
  assign free          = free_q;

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

  // a forwarded capture never meets a bank capture in one buffer, a context
  // commands at most one read per buffer and edge, and a commit always finds
  // a free context
  logic read_twice;

  always_comb begin
    read_twice = 1'b0;
    for (int s = 0; s < SEQ_CONTEXTS; s++) begin
      for (int k = 0; k < 3; k++) begin
        read_twice = read_twice || (fire[s][k] & (fire[s][k] - 4'd1)) != '0;
      end
    end
  end

  one_capture  : assert property (@(posedge clk)
                                  disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                  (capture_valid_q & fw_valid) == 3'd0);
  one_read     : assert property (@(posedge clk)
                                  disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                  !read_twice);
  context_free : assert property (@(posedge clk)
                                  disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                  !(commit && valid_q == '1));

endmodule
