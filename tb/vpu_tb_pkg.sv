// ----------------------------------------------------------------------------
// vpu_tb_pkg.sv  Testbench records, register map and checks
// ----------------------------------------------------------------------------

package vpu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_RECORDS = 8192;

  // ops:    seg[127:120] flags[119:112] gap[111:96] op[95:0]
  // lines:  data[319:64] seed[63:32] seg[31:24] kind[23:16] flags[15:8] tag[7:0]
  // stores: data[303:48] strb[47:16] seg[15:8] flags[7:0]
  // timing: timed[31] edge[30:0], one for each operation
  // first segment of the loads run whose loads go back to back
  localparam int LOADS_BATCH = 100;
  // loads of that run with every line in place before the first
  localparam int LOADS_BURST = 120;

  typedef logic [127:0] op_record_t;
  typedef logic [319:0] line_record_t;
  typedef logic [303:0] store_record_t;

  localparam logic [7:0] KIND_EXPLICIT   = 8'd0;
  localparam logic [7:0] KIND_HASH_FP32  = 8'd1;
  localparam logic [7:0] KIND_HASH_BF16  = 8'd2;
  localparam int         LINE_NO_CREDIT  = 0;
  localparam int         STORE_LAST      = 0;
  localparam int         STORE_SIG       = 1;
  localparam int         STORE_UNCHECKED = 2;

  // store credit policies of the cache
  localparam int GRANT_FREE  = 0;   // keep store_depth credits out
  localparam int GRANT_MATCH = 1;   // keep as many out as lines are expected
  localparam int GRANT_HOLD  = 2;   // grant nothing

  // link limits
  localparam int LR_ROWS             = 128;
  localparam int STORE_CREDIT_LIMIT  = 255;
  localparam int CREDIT_TO_LINE      = 3;

  // FMA pipes of each lane, and the cycles after reset or link-up in which
  // nothing issues
  localparam int FMA_PIPES           = 3;
  localparam int DRAIN_CYCLES        = 16;

  // ==========================================================================
  // Operation word
  // ==========================================================================

  localparam logic [3:0] OPC_NOP      = 4'd0;
  localparam logic [3:0] OPC_FMA      = 4'd1;
  localparam logic [3:0] OPC_FMA_BF16 = 4'd2;
  localparam logic [3:0] OPC_LOAD     = 4'd3;
  localparam logic [3:0] OPC_STORE    = 4'd4;

  function automatic bit is_fma(input logic [95:0] op);
    return op[95:92] == OPC_FMA || op[95:92] == OPC_FMA_BF16;
  endfunction

  function automatic int op_count(input logic [95:0] op);
    return op[59:54] > 6'd32 ? 32 : int'(op[59:54]);
  endfunction

  function automatic int op_lines(input logic [95:0] op);
    return op_count(op) == 0 ? 0 : (int'(op[53:51]) + op_count(op) + 7) / 8;
  endfunction

  // A single line that is partial at both ends takes one strobe entry.
  function automatic int op_partial_lines(input logic [95:0] op);
    int head;
    int tail;
    if (op_count(op) == 0) begin
      return 0;
    end
    head = int'(op[53:51] != 3'd0);
    tail = int'((int'(op[53:51]) + op_count(op)) % 8 != 0);
    return op_lines(op) == 1 ? (head | tail) : head + tail;
  endfunction

  // ==========================================================================
  // AHB register map
  // ==========================================================================

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_CYCLES  = 12'h010;
  localparam logic [11:0] REG_OPS     = 12'h014;
  localparam logic [11:0] REG_FMAS    = 12'h018;
  localparam logic [11:0] REG_LDLINES = 12'h01C;
  localparam logic [11:0] REG_STLINES = 12'h020;
  localparam logic [11:0] REG_STALLS  = 12'h024;

  localparam logic [31:0] ID_UPPER    = 32'h5651_0100;

  localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;

  typedef struct {
    bit          write;
    bit          idle;        // an IDLE transfer with the slave selected
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          select;      // 0: a transfer to another slave
    int          other_waits; // wait states that other slave inserts
    int          gap;         // idle cycles before the address phase
  } ahb_transfer_t;

  typedef struct {
    bit          done;
    bit          error;
    logic [31:0] rdata;
    int          waits;
    realtime     addr_time;   // hclk edge that sampled the address phase
    realtime     end_time;    // hclk edge that ended the data phase
  } ahb_result_t;

  // ==========================================================================
  // Line data and signatures, shared with the case generator
  // ==========================================================================

  function automatic logic [31:0] mix32(input logic [31:0] x);
    logic [31:0] h;
    h = x * 32'h9E37_79B1;
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic logic [31:0] hashed_element(input logic [7:0] kind, input logic [31:0] seed, input int element);
    logic [31:0] h;
    logic [7:0]  exponent_high;
    logic [7:0]  exponent_low;
    h = mix32(seed * 32'd8 + 32'(element));
    if (kind == KIND_HASH_FP32) begin
      exponent_high = 8'd112 + {4'd0, h[30:27]};
      return {h[31], exponent_high, h[22:0]};
    end
    exponent_high = 8'd120 + {5'd0, h[30:28]};
    exponent_low  = 8'd120 + {5'd0, h[14:12]};
    return {h[31], exponent_high, h[22:16], h[15], exponent_low, h[6:0]};
  endfunction

  function automatic logic [255:0] line_data(input line_record_t record);
    logic [255:0] data;
    if (record[23:16] == KIND_EXPLICIT) begin
      return record[319:64];
    end
    for (int e = 0; e < 8; e++) begin
      data[32*e +: 32] = hashed_element(record[23:16], record[63:32], e);
    end
    return data;
  endfunction

  function automatic logic [255:0] strobe_mask(input logic [31:0] strb);
    logic [255:0] mask;
    for (int b = 0; b < 32; b++) begin
      mask[8*b +: 8] = {8{strb[b]}};
    end
    return mask;
  endfunction

  function automatic logic [31:0] line_signature(input logic [255:0] data, input logic [31:0] strb);
    logic [255:0] masked;
    logic [31:0]  s;
    masked = data & strobe_mask(strb);
    s = 32'h811C_9DC5;
    for (int e = 0; e < 8; e++) begin
      s = (s ^ masked[32*e +: 32]) * 32'h0100_0193;
      s = s ^ (s >> 15);
    end
    return s;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int unsigned error_count = 0;

  // Benches built around this one add their own checks. Each raises
  // probes_attached at time zero and probes_closed once its checks of the
  // run are done, and the verdict waits for them.
  bit run_over        = 0;
  int probes_attached = 0;
  int probes_closed   = 0;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR at %t: %s", $realtime, message);
    end else if (error_count == 26) begin
      $display("ERROR: further errors are counted but not printed");
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      report_error(message);
    end
  endfunction

endpackage
