// ----------------------------------------------------------------------------
// vpu_seq_table.sv  Reservation table of ports over future edges
// ----------------------------------------------------------------------------

module vpu_seq_table
  import vpu_pkg::*;
#(
  parameter int ROWS    = BANKS,
  parameter int COLUMNS = SEQ_READ_EDGES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic [COLUMNS-1:0][ROWS-1:0]  set,
  input  logic [COLUMNS-1:0][ROWS-1:0]  prior,
  input  logic                          take,
  output logic [COLUMNS-1:0][ROWS-1:0]  busy
);

  // Column c holds the edge now + 3 + c. Every cycle the table moves down one
  // column. The reservations of a cycle are registered as offered and joined
  // in the next cycle only if that cycle's operation committed, which keeps
  // the late commit off the table's inputs. The reservations that are placed
  // at their columns only in the next cycle come in as prior. Every group of
  // GROUP columns has its own copy of the commit, so that no buffer tree
  // stands between it and the busy bits.
  localparam int GROUP  = 8;
  localparam int COPIES = (COLUMNS + GROUP - 1) / GROUP;

  logic [COLUMNS-1:0][ROWS-1:0] busy_q;
  logic [COLUMNS-1:0][ROWS-1:0] offer_q;
  logic [COPIES-1:0]            take_q;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      busy[c] = busy_q[c] | ((offer_q[c] | prior[c]) & {ROWS{take_q[c / GROUP]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy_q  <= '0;
      offer_q <= '0;
      take_q  <= '0;
    end else begin
      for (int c = 0; c < COLUMNS - 1; c++) begin
        busy_q[c]  <= busy[c+1];
        offer_q[c] <= set[c+1];
      end
      busy_q[COLUMNS-1]  <= '0;
      offer_q[COLUMNS-1] <= '0;
      take_q             <= {COPIES{take}};
    end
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

  // no port is booked twice
  one_booking : assert property (@(posedge clk)
                                 disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                 !take || (busy & set) == '0);
  prior_free  : assert property (@(posedge clk)
                                 disable iff (rst_n !== 1'b1 || before_reset !== 1'b0)
                                 !take_q[0] || (busy_q & prior) == '0);

endmodule
