// ----------------------------------------------------------------------------
// vpu_op_input.sv  Operation port register and four-entry queue
// ----------------------------------------------------------------------------

module vpu_op_input
  import vpu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            link_up,

  input  logic            op_valid,
  // the reserved bits 40:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [OP_W-1:0] op_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            op_ready,

  output logic            head_valid,
  output op_t             head_op,
  input  logic            head_pop,

  output logic            ev_op_accepted
);

  localparam int DEPTH  = 4;
  localparam int KEPT_W = OP_W - 41;

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [DEPTH-1:0][KEPT_W-1:0] entry;
  logic [DEPTH-1:0]             entry_valid;
  logic [1:0]                   write_index;
  logic [1:0]                   read_index;
  logic [2:0]                   fill;
  logic                         ready_q;

  logic       push;
  logic       pop;
  logic [2:0] fill_next;

  assign push = op_valid & ready_q;
  assign pop  = head_pop & entry_valid[read_index];

  always_comb begin
    fill_next = fill;
    if (push && !pop)
      fill_next = fill + 3'd1;
    else if (pop && !push)
      fill_next = fill - 3'd1;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // op_data is written into the free entry in every ready cycle, so the port
  // sees only the entry's load enable, which comes from registers. The entry
  // counts only when op_valid was high.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (ready_q && write_index == 2'(i)) begin
        entry[i] <= op_data[OP_W-1:OP_W-KEPT_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n || flush) begin
        entry_valid[i] <= 1'b0;
      end else if (ready_q && write_index == 2'(i)) begin
        entry_valid[i] <= op_valid;
      end else if (pop && read_index == 2'(i)) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pointers and fill level
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      fill        <= 3'd0;
    end else begin
      if (push)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
      fill <= fill_next;
    end
  end

  // ==========================================================================
  // Ready and event
  // ==========================================================================

  // Ready follows lr_link_up and its sampled copy, which are ahead of flush,
  // so op_ready is never high in a flush cycle. A pop in the same
  // cycle is not counted, to keep the sequencer's issue decision off this
  // register's input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      ev_op_accepted <= 1'b0;
    end else begin
      ready_q        <= link_up & (fill != 3'(DEPTH)) & !(fill == 3'(DEPTH - 1) && push);
      ev_op_accepted <= push;
    end
  end

  assign op_ready = ready_q;

  // ==========================================================================
  // Head
  // ==========================================================================

  assign head_valid = entry_valid[read_index];
  assign head_op    = op_t'({entry[read_index], 41'd0});

endmodule
