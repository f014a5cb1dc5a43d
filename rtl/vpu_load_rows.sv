// ----------------------------------------------------------------------------
// vpu_load_rows.sv  Load-return row valid bits and credit return
// ----------------------------------------------------------------------------

module vpu_load_rows
  import vpu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               link_stays,

  // registered link input
  input  logic               line_valid,
  input  logic [TAG_W-1:0]   line_tag,
  output logic               line_write,

  // rows freed by a load
  input  logic               free,
  input  logic [TAG_W-1:0]   free_tag,
  input  logic [2:0]         free_offset,
  input  logic [COUNT_W-1:0] free_count,

  output logic [LINES-1:0]   row_valid,
  output logic               lr_credit,
  output logic               ev_line_received,
  output logic               lr_error
);

  localparam int GROUPS = LINES / 8;

  logic [LINES-1:0] valid_q;
  logic [7:0]       owed_q;
  logic [7:0]       outstanding_q;
  logic             credit_q;
  logic             received_q;
  logic             error_q;

  // ==========================================================================
  // Line acceptance
  // ==========================================================================

  // The counters below see flush through their reset alone, so their
  // updates use the terms without it.
  logic offered;
  logic accept;
  logic row_taken;

  assign offered    = line_valid && (outstanding_q != 8'd0);
  assign accept     = offered && !flush;
  assign row_taken  = valid_q[line_tag];
  assign line_write = accept;

  // ==========================================================================
  // Rows of a load
  // ==========================================================================

  // Line k of a load is used when 8k < offset + count. The sum is split at
  // the line size and compared in parts to keep an adder out of the path
  // from the sequencer's fields to the 128 valid bits.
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

  logic [4:0] used;
  logic [2:0] free_lines;

  assign used       = used_of(free_offset, free_count);
  assign free_lines = 3'(used[0]) + 3'(used[1]) + 3'(used[2]) + 3'(used[3]) + 3'(used[4]);

  // ==========================================================================
  // Set and clear masks
  // ==========================================================================

  // The rows of one load lie in the group of its tag and the next group.
  logic [GROUPS-1:0] line_group;
  logic [GROUPS-1:0] free_group;
  logic [GROUPS-1:0] free_next_group;
  logic [7:0]        line_row;
  logic [15:0]       free_span;
  logic [LINES-1:0]  set_mask;
  logic [LINES-1:0]  clear_mask;

  always_comb begin
    line_group = '0;
    line_group[line_tag[6:3]] = 1'b1;
    line_row = '0;
    line_row[line_tag[2:0]] = 1'b1;

    free_group = '0;
    free_group[free_tag[6:3]] = free;
    free_next_group = {free_group[GROUPS-2:0], free_group[GROUPS-1]};

    free_span = {11'd0, used} << free_tag[2:0];
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int row = 0; row < 8; row++) begin
        set_mask[8 * group + row]   = accept && line_group[group] && line_row[row];
        clear_mask[8 * group + row] = (free_group[group] && free_span[row]) ||
                                      (free_next_group[group] && free_span[row + 8]);
      end
    end
  end

  // ==========================================================================
  // Row valid bits
  // ==========================================================================

  // A line for a row that is still valid is written and leaves the row valid.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~clear_mask) | set_mask;
    end
  end

  assign row_valid = valid_q;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Owed starts at the full depth, so every row is announced once after the
  // link comes up. Freed rows join it one cycle after the load starts, which
  // keeps the line count out of the path into the counter.
  logic       due;
  logic [2:0] freed_q;

  assign due = (owed_q != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      freed_q       <= '0;
      owed_q        <= 8'(LINES);
      outstanding_q <= '0;
      credit_q      <= 1'b0;
    end else begin
      freed_q       <= free ? free_lines : 3'd0;
      owed_q        <= owed_q + {5'd0, freed_q} - {7'd0, due};
      outstanding_q <= outstanding_q + {7'd0, due} - {7'd0, offered};
      credit_q      <= due && link_stays;
    end
  end

  assign lr_credit = credit_q;

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_q <= 1'b0;
    end else begin
      received_q <= accept;
    end
  end

  // sticky until the link drops
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      error_q <= 1'b0;
    end else if (accept && row_taken) begin
      error_q <= 1'b1;
    end
  end

  assign ev_line_received = received_q;
  assign lr_error         = error_q;

endmodule
