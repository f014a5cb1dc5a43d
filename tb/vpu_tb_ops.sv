// ----------------------------------------------------------------------------
// vpu_tb_ops.sv  Operation driver and handshake monitor
// ----------------------------------------------------------------------------

module vpu_tb_ops
  import vpu_tb_pkg::*;
(
  input  logic        vclk,
  input  int unsigned cycle,
  input  logic        judge,
  input  logic        quiet,
  output logic        op_valid,
  output logic [95:0] op_data,
  input  logic        op_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Case records
  // ==========================================================================

  op_record_t  records [0:MAX_RECORDS-1];
  int          record_count = 0;
  int unsigned accept_edge  [0:MAX_RECORDS-1];

  task automatic load_file(input string path);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i]     = '0;
      accept_edge[i] = 0;
    end
    $readmemh(path, records);
    record_count = int'(records[0]);
    if (record_count <= 0 || record_count >= MAX_RECORDS) begin
      report_error($sformatf("%s holds no operations", path));
      record_count = 0;
    end
  endtask

  function automatic logic [7:0] segment_of(input int index);
    return records[index + 1][127:120];
  endfunction

  function automatic logic [95:0] op_of(input int index);
    return records[index + 1][95:0];
  endfunction

  function automatic int first_of(input logic [7:0] segment);
    for (int i = 0; i < record_count; i++) begin
      if (segment_of(i) == segment) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int last_of(input logic [7:0] segment);
    int last;
    last = -1;
    for (int i = 0; i < record_count; i++) begin
      if (segment_of(i) == segment) begin
        last = i;
      end
    end
    return last;
  endfunction

  // ==========================================================================
  // Queue and controls
  // ==========================================================================

  int          pending [$];
  int          current   = -1;
  int          gap_left  = 0;
  int unsigned accepted  = 0;
  int unsigned fma_count = 0;
  int unsigned ready_low = 0;
  int unsigned accept_edges [$];

  task automatic queue_segment(input logic [7:0] segment);
    for (int i = 0; i < record_count; i++) begin
      if (segment_of(i) == segment) begin
        pending.push_back(i);
      end
    end
  endtask

  // Drops every operation not yet accepted, for a reset or a link drop.
  task automatic flush();
    pending.delete();
    current = -1;
  endtask

  // handshakes at edges from first up to last
  function automatic int accepts_between(input int unsigned first, input int unsigned last);
    int count;
    count = 0;
    foreach (accept_edges[i]) begin
      count += int'(accept_edges[i] >= first && accept_edges[i] < last);
    end
    return count;
  endfunction

  function automatic bit busy();
    return current >= 0 || pending.size() != 0;
  endfunction

  // ==========================================================================
  // Drive on the falling edge
  // ==========================================================================

  initial begin
    op_valid = 1'b0;
    op_data  = '0;
  end

  always @(negedge vclk) begin
    if (current < 0 && pending.size() != 0) begin
      current  = pending.pop_front();
      gap_left = int'(records[current + 1][111:96]);
    end
    if (current >= 0 && gap_left == 0) begin
      op_valid <= 1'b1;
      op_data  <= op_of(current);
    end else begin
      if (current >= 0) begin
        gap_left--;
      end
      op_valid <= 1'b0;
      op_data  <= {$urandom, $urandom, $urandom};
    end
  end

  // ==========================================================================
  // Handshake and reset checks
  // ==========================================================================

  always @(posedge vclk) begin
    if (op_ready) begin
      ready_low = 0;
    end else begin
      ready_low++;
    end
    if (judge && quiet && op_ready) begin
      report_error("op_ready is high in reset, or after an edge that sampled lr_link_up low");
    end
    if (judge && op_valid && op_ready && current >= 0) begin
      accept_edge[current] = cycle;
      accept_edges.push_back(cycle);
      accepted++;
      if (is_fma(op_of(current))) begin
        fma_count++;
      end
      current = -1;
    end
  end

endmodule
