// ----------------------------------------------------------------------------
// vpu_ahb_regs_tb.sv  Unit testbench of the AHB-Lite block
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

// Delays are swept from variables, which the simulator cannot bound.
/* verilator lint_off ZERODLY */

module vpu_ahb_regs_tb;

  import vpu_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_CYCLES  = 12'h010;
  localparam logic [11:0] ADDR_OPS     = 12'h014;
  localparam logic [11:0] ADDR_FMAS    = 12'h018;
  localparam logic [11:0] ADDR_LDLINES = 12'h01C;
  localparam logic [11:0] ADDR_STLINES = 12'h020;
  localparam logic [11:0] ADDR_STALLS  = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h5651_0100 | 32'(FMA_PIPES);

  // events in counter order after CYCLES: OPS, FMAS, LDLINES, STLINES, STALLS
  localparam int EVENTS = 5;

  localparam int HCLK_PS = 2000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  int  vclk_ps;
  logic vclk;
  logic hclk;
  logic vrst_pin;
  logic hrst_pin;
  logic vclk_rst_n;
  logic hclk_rst_n;

  initial begin
    if (!$value$plusargs("vclk_ps=%d", vclk_ps))
      vclk_ps = 1250;
    hclk = 1'b0;
    forever #(HCLK_PS / 2) hclk = !hclk;
  end

  initial begin
    vclk = 1'b0;
    #317;
    forever begin
      #(vclk_ps / 2) vclk = 1'b1;
      #(vclk_ps - vclk_ps / 2) vclk = 1'b0;
    end
  end

  vpu_reset_sync u_vclk_reset (
    .clk         (vclk),
    .reset_in_n  (vrst_pin),
    .test_mode   (1'b0),
    .reset_out_n (vclk_rst_n)
  );

  vpu_reset_sync u_hclk_reset (
    .clk         (hclk),
    .reset_in_n  (hrst_pin),
    .test_mode   (1'b0),
    .reset_out_n (hclk_rst_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready_bus;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic [EVENTS-1:0] event_pulse;
  logic        busy;
  logic [7:0]  st_credits;
  logic        lr_link_up;
  logic        st_link_up;
  logic        lr_error;

  logic        foreign_stall;

  assign hready_bus = hreadyout & !foreign_stall;

  vpu_ahb_regs dut (
    .hclk             (hclk),
    .hclk_rst_n       (hclk_rst_n),
    .vclk             (vclk),
    .vclk_rst_n       (vclk_rst_n),
    .ahb_hsel         (hsel),
    .ahb_haddr        (haddr),
    .ahb_htrans       (htrans),
    .ahb_hwrite       (hwrite),
    .ahb_hsize        (hsize),
    .ahb_hwdata       (hwdata),
    .ahb_hready       (hready_bus),
    .ahb_hreadyout    (hreadyout),
    .ahb_hresp        (hresp),
    .ahb_hrdata       (hrdata),
    .ev_op_accepted   (event_pulse[0]),
    .ev_fma_issued    (event_pulse[1]),
    .ev_line_received (event_pulse[2]),
    .ev_line_sent     (event_pulse[3]),
    .ev_stall         (event_pulse[4]),
    .busy             (busy),
    .st_credits       (st_credits),
    .lr_link_up       (lr_link_up),
    .st_link_up       (st_link_up),
    .lr_error         (lr_error)
  );

  // ==========================================================================
  // Late synchronizer resolution
  // ==========================================================================

  // With +late_sync a synchronizer's first stage whose input changed just
  // before its clock edge keeps the old value for that edge at random, as
  // a metastable flop can. Two synchronizers that see one event can then
  // disagree by a cycle.
  localparam longint SETTLE_PS = 120;

  logic late_sync;
  int   late_count;
  logic held_domain_up;
  logic held_acknowledge;
  logic held_request;
  logic held_reset_seen;

  initial begin
    late_count = 0;
    late_sync  = $test$plusargs("late_sync");
  end

  function automatic longint next_vclk_edge(input longint t);
    longint first;
    first = 317 + longint'(vclk_ps) / 2;
    if (t < first)
      return first;
    return first + longint'(vclk_ps) * ((t - first) / longint'(vclk_ps) + 1);
  endfunction

  always @(dut.u_domain_up_sync.data_in) begin
    if (late_sync && next_hclk_edge($time) - $time < SETTLE_PS && $urandom_range(1) == 1) begin
      late_count++;
      held_domain_up = dut.u_domain_up_sync.stage1;
      force dut.u_domain_up_sync.stage1 = held_domain_up;
      @(posedge hclk);
      #1;
      release dut.u_domain_up_sync.stage1;
    end
  end

  always @(dut.u_acknowledge_sync.data_in) begin
    if (late_sync && next_hclk_edge($time) - $time < SETTLE_PS && $urandom_range(1) == 1) begin
      late_count++;
      held_acknowledge = dut.u_acknowledge_sync.stage1;
      force dut.u_acknowledge_sync.stage1 = held_acknowledge;
      @(posedge hclk);
      #1;
      release dut.u_acknowledge_sync.stage1;
    end
  end

  always @(dut.u_request_sync.data_in) begin
    if (late_sync && next_vclk_edge($time) - $time < SETTLE_PS && $urandom_range(1) == 1) begin
      late_count++;
      held_request = dut.u_request_sync.stage1;
      force dut.u_request_sync.stage1 = held_request;
      @(posedge vclk);
      #1;
      release dut.u_request_sync.stage1;
    end
  end

  always @(dut.u_reset_seen_sync.data_in) begin
    if (late_sync && next_vclk_edge($time) - $time < SETTLE_PS && $urandom_range(1) == 1) begin
      late_count++;
      held_reset_seen = dut.u_reset_seen_sync.stage1;
      force dut.u_reset_seen_sync.stage1 = held_reset_seen;
      @(posedge vclk);
      #1;
      release dut.u_reset_seen_sync.stage1;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed;
  int failed;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // vclk side: events and cycle count
  // ==========================================================================

  int     event_percent;
  longint event_count [EVENTS];
  longint vclk_edges;

  // counted at the edge that samples them, then changed for the next cycle
  always @(posedge vclk) begin
    vclk_edges++;
    for (int i = 0; i < EVENTS; i++) begin
      if (event_pulse[i] === 1'b1)
        event_count[i]++;
    end
    for (int i = 0; i < EVENTS; i++)
      event_pulse[i] <= ($urandom_range(99) < event_percent);
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
    longint      present_after;
  } request_t;

  typedef struct {
    request_t    request;
    logic        error;
    logic [31:0] rdata;
    int          waits;
    logic        shape_ok;
    longint      vclk_at_address;
    longint      vclk_at_done;
    longint      events_at_address [EVENTS];
    longint      events_at_done    [EVENTS];
    int          address_edge;
    longint      address_time;
  } result_t;

  request_t pending[$];
  result_t  results[$];
  logic     pipelined;
  int       hclk_edges;

  logic     address_active;
  request_t address_request;
  logic     data_active;
  result_t  data_result;
  logic     data_ready_trace [$];
  logic     data_resp_trace  [$];

  // A transfer ends with OKAY after wait states of (0, 0), or with ERROR as
  // (0, 1) followed by (1, 1), after wait states of (0, 0).
  function automatic logic shape_ok(input logic error);
    int last;
    last = data_ready_trace.size() - 1;
    if (data_ready_trace[last] !== 1'b1 || data_resp_trace[last] !== error)
      return 1'b0;
    if (error) begin
      if (last < 1 || data_ready_trace[last-1] !== 1'b0 || data_resp_trace[last-1] !== 1'b1)
        return 1'b0;
      last--;
    end
    for (int i = 0; i < last; i++) begin
      if (data_ready_trace[i] !== 1'b0 || data_resp_trace[i] !== 1'b0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    hclk_edges     = 0;
    address_active = 1'b0;
    data_active    = 1'b0;
    pipelined      = 1'b1;
    hsel           = 1'b0;
    haddr          = '0;
    htrans         = 2'b00;
    hwrite         = 1'b0;
    hsize          = 3'd2;
    hwdata         = '0;
    forever begin
      @(posedge hclk);
      hclk_edges++;

      // the master shares the synchronized hrst_n and drops the transfer in
      // flight, while later ones wait in the queue
      if (!hclk_rst_n) begin
        address_active = 1'b0;
        data_active    = 1'b0;
        if (pending.size() != 0 && pending[0].present_after != 0 && $time >= pending[0].present_after) begin
          address_request = pending.pop_front();
          address_active  = 1'b1;
        end
      end else begin
        if (data_active) begin
          data_ready_trace.push_back(hready_bus);
          data_resp_trace.push_back(hresp);
        end
        if (hready_bus) begin
          if (data_active) begin
            data_result.error        = hresp;
            data_result.rdata        = hrdata;
            data_result.waits        = data_ready_trace.size() - 1;
            data_result.shape_ok     = shape_ok(hresp);
            data_result.vclk_at_done = vclk_edges;
            data_result.events_at_done = event_count;
            results.push_back(data_result);
            data_active = 1'b0;
          end
          if (address_active) begin
            data_result.request           = address_request;
            data_result.error             = 1'b0;
            data_result.rdata             = '0;
            data_result.waits             = 0;
            data_result.shape_ok          = 1'b0;
            data_result.address_time      = $time;
            data_result.vclk_at_address   = vclk_edges;
            data_result.events_at_address = event_count;
            data_result.address_edge      = hclk_edges;
            data_ready_trace.delete();
            data_resp_trace.delete();
            data_active    = 1'b1;
            address_active = 1'b0;
          end
          if (pending.size() != 0 && (pipelined || !data_active) && $time >= pending[0].present_after) begin
            address_request = pending.pop_front();
            address_active  = 1'b1;
          end
        end
      end

      #100;
      if (address_active) begin
        hsel   = 1'b1;
        haddr  = address_request.addr;
        htrans = address_request.trans;
        hwrite = address_request.write;
        hsize  = address_request.size;
      end else begin
        hsel   = 1'b0;
        haddr  = 12'($urandom());
        htrans = 2'($urandom());
        hwrite = 1'($urandom());
        hsize  = 3'($urandom());
      end
      hwdata = (data_active && data_result.request.write) ? data_result.request.wdata : $urandom();
    end
  end

  task automatic queue_transfer(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                                input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                                input longint present_after = 0);
    request_t request;
    request.addr  = addr;
    request.write = write;
    request.size  = size;
    request.wdata = wdata;
    request.trans = trans;
    request.present_after = present_after;
    pending.push_back(request);
  endtask

  task automatic wait_results(input int count);
    int cycles;
    cycles = 0;
    while (results.size() < count && cycles < 400) begin
      @(posedge hclk);
      cycles++;
    end
    check(results.size() >= count, "transfers finish");
  endtask

  task automatic transfer(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                          output result_t result, input logic [2:0] size = 3'd2);
    results.delete();
    queue_transfer(addr, write, wdata, size);
    wait_results(1);
    result = results.pop_front();
    check(result.shape_ok, $sformatf("response shape of 0x%03h", addr));
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] value);
    result_t result;
    transfer(addr, 1'b0, 32'd0, result);
    check(!result.error, $sformatf("OKAY reading 0x%03h", addr));
    value = result.rdata;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] value);
    result_t result;
    transfer(addr, 1'b1, value, result);
    check(!result.error, $sformatf("OKAY writing 0x%03h", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read_ok(addr, data);
    check(data === value, $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  task automatic expect_error(input logic [11:0] addr, input logic write, input logic [2:0] size);
    result_t result;
    transfer(addr, write, 32'h0000_0003, result, size);
    check(result.error === 1'b1, $sformatf("ERROR for 0x%03h size %0d", addr, size));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic vclk_cycles(input int count);
    repeat (count) @(posedge vclk);
  endtask

  // ==========================================================================
  // Checks that hold in every cycle
  // ==========================================================================

  logic hclk_reset_last;
  logic foreign_checked;

  always @(posedge hclk) begin
    if (!hclk_rst_n && hclk_reset_last)
      check(hreadyout === 1'b1 && hresp === 1'b0 && hrdata === 32'd0, "idle outputs during hrst_n");
    if (foreign_stall && !data_active)
      check(hreadyout === 1'b1, "no transfer taken while hready is low");
    hclk_reset_last = !hclk_rst_n;
  end

  // ==========================================================================
  // Counter expectations
  // ==========================================================================

  function automatic logic [11:0] counter_address(input int index);
    return ADDR_CYCLES + 12'(4 * index);
  endfunction

  // counts since the last clear, with COUNT_EN held at 1 throughout
  longint event_base [EVENTS];

  task automatic set_event_base();
    event_base = event_count;
  endtask

  task automatic expect_events_exact(input string where);
    logic [31:0] value;
    for (int i = 0; i < EVENTS; i++) begin
      read_ok(counter_address(i + 1), value);
      check(longint'(value) == event_count[i] - event_base[i],
            $sformatf("%s: counter %0d is %0d, expected %0d", where, i + 1, value, event_count[i] - event_base[i]));
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic power_up();
    vrst_pin      = 1'b0;
    hrst_pin      = 1'b0;
    event_percent = 0;
    busy          = 1'b0;
    st_credits    = 8'h5A;
    lr_link_up    = 1'b1;
    st_link_up    = 1'b0;
    lr_error      = 1'b0;
    foreign_stall = 1'b0;
    hclk_cycles(6);
    hrst_pin = 1'b1;
    hclk_cycles(4);
  endtask

  task automatic release_vclk();
    vrst_pin = 1'b1;
    wait (vclk_rst_n === 1'b1);
    hclk_cycles(5);
  endtask

  task automatic test_registers();
    result_t     result;
    logic [31:0] value;
    longint      enable_start;
    longint      enable_done;
    longint      held [EVENTS];

    // reset values and the register map
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 32'd0);
    expect_read(ADDR_STATUS, 32'h0000_5A05);
    for (int i = 0; i < EVENTS + 1; i++)
      expect_read(counter_address(i), 32'd0);

    // status follows its inputs
    lr_link_up = 1'b0;
    st_link_up = 1'b1;
    busy       = 1'b1;
    st_credits = 8'hFF;
    expect_read(ADDR_STATUS, 32'h0000_FF02);
    lr_link_up = 1'b1;
    busy       = 1'b0;
    st_credits = 8'h00;
    expect_read(ADDR_STATUS, 32'h0000_0007);
    lr_error = 1'b1;
    expect_read(ADDR_STATUS, 32'h0000_000F);
    lr_error = 1'b0;
    expect_read(ADDR_STATUS, 32'h0000_0007);

    // ID with no wait state, written without effect
    transfer(ADDR_ID, 1'b0, 32'd0, result);
    check(result.waits == 0 && result.rdata === ID_VALUE, "ID with no wait state");
    transfer(ADDR_ID, 1'b1, 32'hFFFF_FFFF, result);
    check(result.waits == 0 && !result.error, "ID write OKAY with no wait state");
    expect_read(ADDR_ID, ID_VALUE);

    // vclk registers insert a wait state right after the address phase
    transfer(ADDR_CTRL, 1'b0, 32'd0, result);
    check(result.waits >= 1 && result.shape_ok, "CTRL read waits");
    $display("vclk register read: %0d wait states", result.waits);

    // events are not counted while COUNT_EN is 0
    event_percent = 50;
    vclk_cycles(100);
    event_percent = 0;
    vclk_cycles(2);
    for (int i = 0; i < EVENTS + 1; i++)
      expect_read(counter_address(i), 32'd0);

    // COUNT_EN and CLEAR together, then exact event counts
    enable_start = vclk_edges;
    write_ok(ADDR_CTRL, 32'h0000_0003);
    enable_done = vclk_edges;
    expect_read(ADDR_CTRL, 32'h0000_0001);
    set_event_base();
    event_percent = 40;
    vclk_cycles(300);
    event_percent = 0;
    vclk_cycles(2);
    expect_events_exact("quiet");

    // CYCLES counts from the edge after the write reached the vclk side
    results.delete();
    queue_transfer(ADDR_CYCLES, 1'b0, 32'd0);
    wait_results(1);
    result = results.pop_front();
    check(!result.error, "CYCLES read OKAY");
    check(longint'(result.rdata) >= result.vclk_at_address - enable_done - 2 &&
          longint'(result.rdata) <= result.vclk_at_done - enable_start + 1,
          $sformatf("CYCLES %0d within [%0d, %0d]", result.rdata,
                    result.vclk_at_address - enable_done - 2, result.vclk_at_done - enable_start + 1));

    // reads while events run return a value of the cycle the request arrived
    event_percent = 60;
    for (int n = 0; n < 30; n++) begin
      int index;
      index = $urandom_range(EVENTS - 1);
      results.delete();
      queue_transfer(counter_address(index + 1), 1'b0, 32'd0);
      wait_results(1);
      result = results.pop_front();
      check(!result.error && result.shape_ok, "counter read while counting");
      check(longint'(result.rdata) >= result.events_at_address[index] - event_base[index] &&
            longint'(result.rdata) <= result.events_at_done[index] - event_base[index],
            $sformatf("counter %0d read %0d within [%0d, %0d]", index + 1, result.rdata,
                      result.events_at_address[index] - event_base[index],
                      result.events_at_done[index] - event_base[index]));
    end
    event_percent = 0;
    vclk_cycles(2);
    expect_events_exact("after running reads");

    // writes to read-only registers are ignored with OKAY
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 1; i < EVENTS + 1; i++)
      write_ok(counter_address(i), 32'h1234_5678);
    expect_events_exact("after read-only writes");
    expect_read(ADDR_STATUS, 32'h0000_0007);

    // COUNT_EN off holds the counters
    write_ok(ADDR_CTRL, 32'h0000_0000);
    read_ok(ADDR_CYCLES, value);
    held = event_count;
    event_percent = 50;
    vclk_cycles(100);
    event_percent = 0;
    vclk_cycles(2);
    for (int i = 0; i < EVENTS; i++)
      event_base[i] += event_count[i] - held[i];
    expect_events_exact("count disabled");
    expect_read(ADDR_CYCLES, value);

    // CLEAR alone clears and leaves COUNT_EN at 0
    write_ok(ADDR_CTRL, 32'h0000_0002);
    expect_read(ADDR_CTRL, 32'h0000_0000);
    for (int i = 0; i < EVENTS + 1; i++)
      expect_read(counter_address(i), 32'd0);
    set_event_base();

    // a clear in the same cycle as an event leaves zero
    write_ok(ADDR_CTRL, 32'h0000_0001);
    event_percent = 100;
    vclk_cycles(20);
    write_ok(ADDR_CTRL, 32'h0000_0002);
    event_percent = 0;
    vclk_cycles(2);
    for (int i = 0; i < EVENTS + 1; i++)
      expect_read(counter_address(i), 32'd0);
    set_event_base();
  endtask

  task automatic test_wrap();
    logic [31:0] value;

    // the counters wrap at 2^32
    force dut.u_vclk_regs.counter[1] = 32'hFFFF_FFFE;
    vclk_cycles(2);
    release dut.u_vclk_regs.counter[1];
    write_ok(ADDR_CTRL, 32'h0000_0001);
    event_percent = 0;
    @(negedge vclk);
    force event_pulse[0] = 1'b1;
    vclk_cycles(3);
    release event_pulse[0];
    vclk_cycles(2);
    write_ok(ADDR_CTRL, 32'h0000_0000);
    read_ok(ADDR_OPS, value);
    check(value == 32'd1, $sformatf("OPS wraps to 1 after three events, read %0d", value));
    write_ok(ADDR_CTRL, 32'h0000_0002);
    set_event_base();
  endtask

  task automatic test_errors();
    result_t result;
    int      passed_before;

    // size, address and alignment
    expect_error(ADDR_CTRL, 1'b0, 3'd0);
    expect_error(ADDR_CTRL, 1'b1, 3'd1);
    expect_error(ADDR_ID, 1'b0, 3'd3);
    expect_error(ADDR_STALLS + 12'h004, 1'b0, 3'd2);
    expect_error(12'h00C, 1'b0, 3'd2);
    expect_error(12'h00C, 1'b1, 3'd2);
    expect_error(12'h100, 1'b0, 3'd2);
    expect_error(12'hFFC, 1'b1, 3'd2);
    expect_error(12'h005, 1'b0, 3'd2);
    expect_error(12'h012, 1'b0, 3'd2);
    expect_error(12'h044, 1'b0, 3'd2);

    // a failed write changes nothing
    expect_read(ADDR_CTRL, 32'd0);

    // back to back: every mix of ERROR, no-wait and wait-state transfers
    results.delete();
    pipelined = 1'b1;
    queue_transfer(ADDR_ID, 1'b0, 0);
    queue_transfer(12'h00C, 1'b0, 0);
    queue_transfer(ADDR_ID, 1'b0, 0);
    queue_transfer(ADDR_STATUS, 1'b0, 0);
    queue_transfer(12'h00C, 1'b0, 0);
    queue_transfer(ADDR_CTRL, 1'b0, 0, 3'd0);
    queue_transfer(ADDR_CTRL, 1'b1, 32'h1);
    queue_transfer(ADDR_ID, 1'b0, 0);
    queue_transfer(ADDR_CTRL, 1'b0, 0);
    queue_transfer(ADDR_CTRL, 1'b1, 32'h0);
    wait_results(10);
    check(results.size() == 10, "ten pipelined transfers");
    if (results.size() == 10) begin
      check(!results[0].error && results[0].waits == 0 && results[0].rdata === ID_VALUE, "pipelined ID");
      check(results[1].error, "pipelined unmapped");
      check(!results[2].error && results[2].waits == 0 && results[2].rdata === ID_VALUE, "ID after ERROR");
      check(!results[3].error && results[3].rdata === 32'h0000_0007, "STATUS after ID");
      check(results[4].error, "unmapped after wait states");
      check(results[5].error, "byte access after ERROR");
      check(!results[6].error, "CTRL write after ERROR");
      check(!results[7].error && results[7].rdata === ID_VALUE, "ID after a write");
      check(!results[8].error && results[8].rdata === 32'h1, "CTRL read back");
      check(!results[9].error, "CTRL write");
      foreach (results[i])
        check(results[i].shape_ok, $sformatf("pipelined transfer %0d shape", i));
    end

    // IDLE and BUSY with the slave selected are answered OKAY with no wait
    // state and change nothing
    results.delete();
    queue_transfer(ADDR_CTRL, 1'b1, 32'h1, 3'd2, 2'b00);
    queue_transfer(ADDR_CTRL, 1'b1, 32'h1, 3'd2, 2'b01);
    queue_transfer(12'h00C, 1'b0, 32'h0, 3'd2, 2'b00);
    queue_transfer(ADDR_CTRL, 1'b1, 32'h1, 3'd0, 2'b01);
    wait_results(4);
    foreach (results[i])
      check(!results[i].error && results[i].waits == 0 && results[i].shape_ok, "IDLE and BUSY answered at once");
    expect_read(ADDR_CTRL, 32'd0);

    // a transfer offered while another slave holds hready low waits for it
    passed_before = passed;
    @(negedge hclk);
    foreign_stall = 1'b1;
    results.delete();
    queue_transfer(ADDR_CTRL, 1'b1, 32'h1);
    hclk_cycles(6);
    @(negedge hclk);
    foreign_stall = 1'b0;
    wait_results(1);
    check(results.size() == 1 && !results[0].error && results[0].shape_ok, "transfer after a foreign wait");
    check(passed > passed_before, "foreign wait checked");
    expect_read(ADDR_CTRL, 32'h1);
    write_ok(ADDR_CTRL, 32'h0);

    // non-pipelined master
    pipelined = 1'b0;
    expect_read(ADDR_STATUS, 32'h0000_0007);
    expect_error(12'h00C, 1'b0, 3'd2);
    expect_read(ADDR_ID, ID_VALUE);
    pipelined = 1'b1;
  endtask

  // vrst_n alone, asserted at many points of a read in flight
  task automatic test_vclk_reset_in_flight();
    result_t result;
    int      delay_ps;

    for (int n = 0; n < 24; n++) begin
      delay_ps = 700 + n * 430;
      results.delete();
      queue_transfer(ADDR_STATUS, 1'b0, 0);
      fork
        begin
          #(delay_ps);
          vrst_pin = 1'b0;
        end
      join_none
      wait_results(1);
      result = results.pop_front();
      check(result.shape_ok, "read cut by vrst_n ends cleanly");
      check(result.error || result.rdata === 32'h0000_0007, "read cut by vrst_n is ERROR or the right data");

      // during the reset the hclk registers still answer and vclk ones fail
      #(4 * HCLK_PS);
      vrst_pin = 1'b0;
      hclk_cycles(4);
      expect_read(ADDR_ID, ID_VALUE);
      expect_error(ADDR_CTRL, 1'b0, 3'd2);
      expect_error(ADDR_OPS, 1'b1, 3'd2);
      release_vclk();

      // configuration and counters are reset, the handshake works again
      expect_read(ADDR_CTRL, 32'd0);
      expect_read(ADDR_OPS, 32'd0);
      expect_read(ADDR_STATUS, 32'h0000_0007);
    end
  endtask

  // first hclk rising edge strictly after a time
  function automatic longint next_hclk_edge(input longint t);
    longint period;
    period = longint'(HCLK_PS);
    if (t < period / 2)
      return period / 2;
    return period / 2 + period * ((t - period / 2) / period + 1);
  endfunction

  // Short vrst_n pulses at many points of a read in flight, each followed
  // at once by a read of another register. The vclk domain can leave reset
  // before the hclk side has seen it enter, so a request left over from
  // before the reset must not be answered into the next read.
  task automatic test_vclk_reset_pulses();
    result_t result;
    int      delay_ps;

    for (int n = 0; n < 200; n++) begin
      delay_ps = 500 + n * 97;
      results.delete();
      queue_transfer(ADDR_STATUS, 1'b0, 0);
      queue_transfer(ADDR_CTRL, 1'b0, 0);
      queue_transfer(ADDR_ID, 1'b0, 0);
      queue_transfer(ADDR_CTRL, 1'b0, 0);
      fork
        begin
          #(delay_ps);
          vrst_pin = 1'b0;
          #(200 + (n % 4) * 300);
          vrst_pin = 1'b1;
        end
      join_none
      wait_results(4);
      foreach (results[i])
        check(results[i].shape_ok, "transfer around a vrst_n pulse ends cleanly");
      if (results.size() == 4) begin
        check(results[0].error || results[0].rdata === 32'h0000_0007, "STATUS around a vrst_n pulse");
        check(results[1].error || results[1].rdata === 32'h0000_0000, "CTRL around a vrst_n pulse");
        check(!results[2].error && results[2].rdata === ID_VALUE, "ID around a vrst_n pulse");
        check(results[3].error || results[3].rdata === 32'h0000_0000, "CTRL after a vrst_n pulse");
      end
      wait (vclk_rst_n === 1'b1);
      hclk_cycles(6);
      expect_read(ADDR_STATUS, 32'h0000_0007);
      expect_read(ADDR_CTRL, 32'd0);
    end
  endtask

  // Two races of a short vrst_n pulse, each swept in steps of 100 ps. The
  // transfers alternate between CTRL (0) and STATUS (7), so an answer that
  // reaches the wrong transfer shows as a wrong value.
  //   1. The pulse just after the vclk side answered a request, which then
  //      still looks high to it after the reset.
  //   2. The pulse just before a request leaves, so that the hclk side sees
  //      the domain go down after the vclk side has taken the request.
  task automatic check_alternating(input string what);
    logic [31:0] expected;
    foreach (results[i]) begin
      expected = (i % 2 == 0) ? 32'h0000_0000 : 32'h0000_0007;
      check(results[i].shape_ok, $sformatf("%s: transfer %0d shape", what, i));
      check(results[i].error || results[i].rdata === expected,
            $sformatf("%s: transfer %0d read 0x%08h", what, i, results[i].rdata));
    end
  endtask

  task automatic queue_alternating();
    results.delete();
    for (int i = 0; i < 4; i++)
      queue_transfer((i % 2 == 0) ? ADDR_CTRL : ADDR_STATUS, 1'b0, 0);
  endtask

  task automatic vclk_reset_pulse(input int width_ps);
    vrst_pin = 1'b0;
    #(width_ps);
    vrst_pin = 1'b1;
  endtask

  task automatic test_vclk_reset_races();
    longint launch_time;
    longint pop_edge;

    for (int delay_ps = 0; delay_ps < 4000; delay_ps += 100) begin
      queue_alternating();
      wait (dut.acknowledge_vclk === 1'b1);
      #(delay_ps);
      vclk_reset_pulse(200);
      wait_results(4);
      check_alternating("pulse after an answer");
      hclk_cycles(8);
    end

    // the first address is offered after pop_edge and the request leaves
    // two edges later
    for (int lead_ps = 0; lead_ps < 9000; lead_ps += 100) begin
      pop_edge    = next_hclk_edge($time) + longint'(6 * HCLK_PS);
      launch_time = pop_edge + longint'(2 * HCLK_PS);
      results.delete();
      for (int i = 0; i < 4; i++)
        queue_transfer((i % 2 == 0) ? ADDR_CTRL : ADDR_STATUS, 1'b0, 0, 3'd2, 2'b10, (i == 0) ? pop_edge : 0);
      #(launch_time - longint'(lead_ps) - longint'($time));
      vclk_reset_pulse(200);
      wait_results(4);
      check_alternating("pulse before a request");
      hclk_cycles(8);
    end
  endtask

  // vrst_n release swept against hclk, with a read in each early cycle
  int window_errors;
  int window_okays;

  task automatic test_vclk_reset_window();
    result_t result;
    longint  domain_up_time;
    longint  probe_edge;
    int      window;

    // Three cycles at the specified clocks. A run with a vclk slower than
    // hclk widens the window by the extra vclk period.
    window        = 2 + (vclk_ps + HCLK_PS - 1) / HCLK_PS;
    window_errors = 0;
    window_okays  = 0;
    for (int phase = 0; phase < 10; phase++) begin
      for (int probe = 1; probe <= window + 3; probe++) begin
        vrst_pin = 1'b0;
        hclk_cycles(6);
        @(posedge hclk);
        #(phase * HCLK_PS / 10 + 37);
        vrst_pin = 1'b1;

        // The synchronized reset rises two vclk edges after the first one
        // that sees the pin. The address phase is placed so that it is
        // sampled at the probe-th hclk edge after that.
        @(posedge vclk);
        domain_up_time = $time + 2 * vclk_ps;
        probe_edge     = next_hclk_edge(domain_up_time) + (longint'(probe) - 1) * longint'(HCLK_PS);
        results.delete();
        queue_transfer(ADDR_STATUS, 1'b0, 0, 3'd2, 2'b10, probe_edge - longint'(HCLK_PS));
        wait_results(1);
        result = results.pop_front();
        check(result.shape_ok, "early read shape");
        check(result.address_time == probe_edge, "early read at its probe edge");
        if (probe <= window) begin
          check(result.error || result.rdata === 32'h0000_0007, "early read is ERROR or right");
          if (result.error)
            window_errors++;
          else
            window_okays++;
        end else begin
          check(!result.error && result.rdata === 32'h0000_0007,
                $sformatf("read at hclk edge %0d after vclk reset is OKAY (phase %0d)", probe, phase));
        end
        hclk_cycles(4);
      end
    end
    $display("vrst_n window: %0d ERROR and %0d OKAY in the first %0d cycles", window_errors, window_okays, window);
    check(window_errors > 0 && window_okays > 0, "both answers seen in the window");
  endtask

  // ==========================================================================
  // CTRL writes around short vrst_n pulses
  // ==========================================================================

  longint vclk_reset_fall;
  longint vclk_release;

  always @(negedge vclk_rst_n)
    vclk_reset_fall = $time;

  always @(posedge vclk_rst_n)
    vclk_release = $time;

  int ctrl_writes;
  int ctrl_errors;
  int ctrl_okays;
  int ctrl_landed_after_error;
  int ctrl_landed_after_cut;
  int ctrl_okay_in_reset;
  int ctrl_okay_lost;

  task automatic clear_ctrl_tally();
    ctrl_writes             = 0;
    ctrl_errors             = 0;
    ctrl_okays              = 0;
    ctrl_landed_after_error = 0;
    ctrl_landed_after_cut   = 0;
    ctrl_okay_in_reset      = 0;
    ctrl_okay_lost          = 0;
  endtask

  task automatic show_ctrl_tally(input string what);
    $display("%s: %0d writes, %0d ERROR, %0d OKAY, %0d landed after ERROR, %0d landed after a cut OKAY, %0d OKAY in reset, %0d OKAY after the release lost",
             what, ctrl_writes, ctrl_errors, ctrl_okays, ctrl_landed_after_error, ctrl_landed_after_cut,
             ctrl_okay_in_reset, ctrl_okay_lost);
  endtask

  // Waits for the vclk domain to be back and settled, then reads CTRL after
  // a word write of COUNT_EN around one vrst_n pulse, and clears it again.
  // Only a write whose address phase ended after the release edge is a new
  // write to a running domain, and it must read 1 when answered OKAY. Any
  // other write finished before vrst_n fell and was cleared by it, was cut
  // by it, or was issued into the reset and is owed ERROR. None of these may
  // take effect after the release, whatever its answer, so CTRL reads 0.
  task automatic check_ctrl_after_pulse(input result_t write, input int width_ps, input string what);
    logic [31:0] value;
    logic        fresh;
    logic        in_reset;
    string       answer;
    string       trial;

    wait (vclk_rst_n === 1'b1);
    vclk_cycles(32);
    hclk_cycles(2);
    read_ok(ADDR_CTRL, value);

    fresh    = write.address_time > vclk_release;
    in_reset = write.address_time > vclk_reset_fall && !fresh;
    answer   = "OKAY";
    if (write.error)
      answer = "ERROR";
    trial    = $sformatf("%s, pulse %0d ps, fall and release %0d and %0d ps after the address phase, %s after %0d waits",
                         what, width_ps, vclk_reset_fall - write.address_time, vclk_release - write.address_time,
                         answer, write.waits);
    ctrl_writes++;
    if (write.error)
      ctrl_errors++;
    else
      ctrl_okays++;

    check(write.shape_ok, {trial, ": shape"});
    if (write.error) begin
      check(value === 32'd0, $sformatf("%s: write answered ERROR took effect, CTRL 0x%08h", trial, value));
      if (value !== 32'd0)
        ctrl_landed_after_error++;
    end else if (fresh) begin
      check(value === 32'h1, $sformatf("%s: write after the release answered OKAY is lost, CTRL 0x%08h", trial, value));
      if (value !== 32'h1)
        ctrl_okay_lost++;
    end else begin
      check(value === 32'd0, $sformatf("%s: write cut by vrst_n took effect, CTRL 0x%08h", trial, value));
      if (value !== 32'd0)
        ctrl_landed_after_cut++;
    end
    if (in_reset) begin
      check(write.error === 1'b1, {trial, ": write issued into the reset not answered ERROR"});
      if (write.error !== 1'b1)
        ctrl_okay_in_reset++;
    end

    if (value !== 32'd0)
      write_ok(ADDR_CTRL, 32'd0);
  endtask

  // A write on an idle bus, vrst_n falling from 4 ns before to 6 ns after
  // the end of its address phase in steps of 100 ps. Falls from 16 ns before
  // in steps of 300 ps add writes issued into the reset and, after the
  // shorter pulses, writes to a domain already out of reset. The extra
  // 37 ps keeps the fall and the rise off every clock edge.
  task automatic test_ctrl_write_pulses();
    result_t result;
    longint  address_end;
    longint  fall_time;
    int      widths [6];
    int      width_ps;
    int      trial;
    int      lead;
    logic    pulse_done;

    widths = '{300, vclk_ps, vclk_ps * 3 / 2, 2 * vclk_ps, 3 * vclk_ps, 4 * vclk_ps};
    clear_ctrl_tally();
    trial = 0;
    foreach (widths[w]) begin
      for (int offset_ps = -16000; offset_ps <= 6000; offset_ps += (offset_ps < -4000) ? 300 : 100) begin
        width_ps    = widths[w];
        lead        = (3 + trial % 5 + ((offset_ps < -4000) ? -offset_ps / HCLK_PS : 0)) * HCLK_PS;
        address_end = next_hclk_edge($time) + longint'(lead);
        fall_time   = address_end + longint'(offset_ps) + 37;
        trial++;

        results.delete();
        queue_transfer(ADDR_CTRL, 1'b1, 32'h1, 3'd2, 2'b10, address_end - longint'(HCLK_PS));
        pulse_done = 1'b0;
        fork
          begin
            #(fall_time - $time);
            vclk_reset_pulse(width_ps);
            pulse_done = 1'b1;
          end
        join_none
        wait_results(1);
        wait (pulse_done === 1'b1);
        if (results.size() != 1)
          continue;
        result = results.pop_front();
        check(result.address_time == address_end, "CTRL write at its address edge");
        check_ctrl_after_pulse(result, width_ps, "CTRL write on an idle bus");
      end
    end
    show_ctrl_tally("CTRL writes across short vrst_n pulses");
  endtask

  // A STATUS read or a STALLS write, then back to back a write of COUNT_EN,
  // with vrst_n falling 0 to 6 ns after the write's address phase and low
  // for one to three vclk cycles. The write is cut or already done when
  // vrst_n falls, so CTRL reads 0 whatever the answer.
  task automatic test_ctrl_write_behind();
    result_t result;
    longint  start_edge;
    int      width_ps;
    int      offset;
    int      trial;
    int      lead;
    logic    pulse_done;

    clear_ctrl_tally();
    trial = 0;
    for (int first = 0; first < 2; first++) begin
      for (int cycles = 1; cycles <= 3; cycles++) begin
        for (int offset_ps = 0; offset_ps < 6000; offset_ps += 100) begin
          width_ps   = cycles * vclk_ps;
          offset     = offset_ps + 37;
          lead       = (2 + trial % 5) * HCLK_PS;
          start_edge = next_hclk_edge($time) + longint'(lead);
          trial++;

          results.delete();
          if (first == 0)
            queue_transfer(ADDR_STATUS, 1'b0, 0, 3'd2, 2'b10, start_edge);
          else
            queue_transfer(ADDR_STALLS, 1'b1, 32'hFFFF_FFFF, 3'd2, 2'b10, start_edge);
          queue_transfer(ADDR_CTRL, 1'b1, 32'h1);
          pulse_done = 1'b0;
          fork
            begin
              wait (data_active === 1'b1 && data_result.request.write === 1'b1 &&
                    data_result.request.addr == ADDR_CTRL);
              #(data_result.address_time + longint'(offset) - $time);
              vclk_reset_pulse(width_ps);
              pulse_done = 1'b1;
            end
          join_none
          wait_results(2);
          wait (pulse_done === 1'b1);
          if (results.size() != 2)
            continue;
          check(!results[0].error && results[0].shape_ok &&
                (first == 1 || results[0].rdata === 32'h0000_0007), "access ahead of the CTRL write");
          result = results[1];
          check(vclk_reset_fall > result.address_time, "vrst_n falls after the write's address phase");
          check_ctrl_after_pulse(result, width_ps, (first == 0) ? "CTRL write behind a STATUS read" : "CTRL write behind a STALLS write");
        end
      end
    end
    show_ctrl_tally("CTRL writes cut behind another access");
  endtask

  // ==========================================================================
  // Window after short vrst_n pulses
  // ==========================================================================

  // Each short pulse is followed by one STATUS read whose address phase ends
  // at the probe-th hclk edge after the release edge, on an idle bus or with
  // another STATUS read in flight when vrst_n falls. The latest ERROR of
  // each is reported, and it must lie inside the probed range.
  task automatic measure_short_pulse_window();
    localparam int PROBES = 24;
    result_t result;
    longint  start_edge;
    longint  fall_time;
    longint  release_expected;
    longint  probe_edge;
    longint  after_ps;
    longint  latest_ps [2];
    int      latest_edge [2];
    int      latest_width [2];
    int      widths [5];
    int      pulses;
    int      delay;

    widths       = '{300, vclk_ps, 2 * vclk_ps, 3 * vclk_ps, 4 * vclk_ps};
    latest_ps    = '{-1, -1};
    latest_edge  = '{0, 0};
    latest_width = '{0, 0};
    pulses       = 0;
    foreach (widths[w]) begin
      for (int in_flight = 0; in_flight < 2; in_flight++) begin
        for (int phase = 0; phase < 8; phase++) begin
          for (int probe = 1; probe <= PROBES; probe++) begin
            delay            = in_flight * 300 + phase * 450 + 37;
            start_edge       = next_hclk_edge($time) + 2 * longint'(HCLK_PS);
            fall_time        = start_edge + longint'(delay);
            release_expected = next_vclk_edge(fall_time + longint'(widths[w])) + 2 * longint'(vclk_ps);
            probe_edge       = next_hclk_edge(release_expected) + longint'(probe) * longint'(HCLK_PS) - longint'(HCLK_PS);

            results.delete();
            if (in_flight == 1)
              queue_transfer(ADDR_STATUS, 1'b0, 0, 3'd2, 2'b10, start_edge - longint'(HCLK_PS));
            queue_transfer(ADDR_STATUS, 1'b0, 0, 3'd2, 2'b10, probe_edge - longint'(HCLK_PS));
            #(fall_time - $time);
            vclk_reset_pulse(widths[w]);
            pulses++;
            wait_results(in_flight + 1);
            check(vclk_release == release_expected, "release edge where expected");
            if (results.size() == in_flight + 1) begin
              foreach (results[i]) begin
                check(results[i].shape_ok, "read around a short pulse shape");
                check(results[i].error || results[i].rdata === 32'h0000_0007, "read around a short pulse is ERROR or right");
              end
              result   = results[in_flight];
              after_ps = result.address_time - vclk_release;
              if (result.error && after_ps > latest_ps[in_flight]) begin
                latest_ps[in_flight]    = after_ps;
                latest_edge[in_flight]  = int'((result.address_time - next_hclk_edge(vclk_release)) / longint'(HCLK_PS)) + 1;
                latest_width[in_flight] = widths[w];
              end
            end
            wait (vclk_rst_n === 1'b1);
            vclk_cycles(32);
          end
        end
      end
    end
    $display("window after short pulse: latest ERROR %0d ps after the release edge (hclk edge %0d, pulse %0d ps) on an idle bus, %0d ps (hclk edge %0d, pulse %0d ps) with a read in flight, over %0d pulses",
             latest_ps[0], latest_edge[0], latest_width[0], latest_ps[1], latest_edge[1], latest_width[1], pulses);
    foreach (latest_ps[i])
      check(latest_ps[i] >= 0 && latest_edge[i] < PROBES, "latest ERROR after a short pulse inside the probed range");
  endtask

  // hrst_n alone while a request crosses, then an access at once
  task automatic test_hclk_reset_in_flight();
    logic [31:0] value;
    longint      ops_before;
    longint      first_edge;
    int          delay_ps;
    result_t     result;

    // a read of OPS in flight must not answer the STATUS read after reset
    write_ok(ADDR_CTRL, 32'h0000_0003);
    set_event_base();
    event_percent = 50;
    vclk_cycles(50);
    event_percent = 0;
    vclk_cycles(2);
    check(event_count[0] - event_base[0] != 7, "OPS differs from STATUS");
    for (int n = 0; n < 40; n++) begin
      delay_ps = 1900 + n * 211;
      results.delete();
      queue_transfer(ADDR_OPS, 1'b0, 0);
      #(delay_ps);
      hrst_pin = 1'b0;
      #(HCLK_PS / 2 + (n % 3) * HCLK_PS);
      hrst_pin = 1'b1;
      pending.delete();
      results.delete();

      // an access in the first cycle after the synchronized reset ends
      first_edge = next_hclk_edge($time) + longint'(3 * HCLK_PS);
      queue_transfer(ADDR_STATUS, 1'b0, 0, 3'd2, 2'b10, first_edge - longint'(HCLK_PS));
      wait_results(1);
      result = results.pop_front();
      check(result.address_time == first_edge, "access in the first cycle after hrst_n");
      check(result.shape_ok && !result.error, "first access after hrst_n OKAY");
      check(result.rdata === 32'h0000_0007,
            $sformatf("first access after hrst_n reads STATUS, got 0x%08h (delay %0d)", result.rdata, delay_ps));
    end
    expect_events_exact("after hrst_n on reads");

    // A CTRL write in flight never disturbs the configuration or counters,
    // which go on counting through the reset. An event in every vclk cycle
    // makes sure that some fall inside it, since at a slow vclk the reset
    // spans only three or four cycles.
    for (int n = 0; n < 30; n++) begin
      delay_ps = 1900 + n * 173;
      results.delete();
      queue_transfer(ADDR_CTRL, 1'b1, 32'h0000_0001);
      #(delay_ps);
      hrst_pin = 1'b0;
      ops_before = event_count[0];
      event_percent = 100;
      #(2 * HCLK_PS);
      hrst_pin = 1'b1;
      pending.delete();
      wait (hclk_rst_n === 1'b1);
      results.delete();
      event_percent = 0;
      vclk_cycles(2);
      check(event_count[0] > ops_before, "events ran during hrst_n");
      expect_read(ADDR_CTRL, 32'h0000_0001);
    end
    expect_events_exact("after hrst_n on writes");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    passed      = 0;
    failed      = 0;
    vclk_edges  = 0;
    event_pulse = '0;
    for (int i = 0; i < EVENTS; i++)
      event_count[i] = 0;
    hclk_reset_last = 1'b0;

    power_up();

    // the vclk domain still in reset: ERROR for its registers, ID answers
    expect_error(ADDR_CTRL, 1'b0, 3'd2);
    expect_error(ADDR_CYCLES, 1'b0, 3'd2);
    expect_read(ADDR_ID, ID_VALUE);

    release_vclk();
    test_registers();
    test_wrap();
    test_errors();
    test_vclk_reset_in_flight();
    test_vclk_reset_pulses();
    test_vclk_reset_races();
    test_vclk_reset_window();
    test_ctrl_write_pulses();
    test_ctrl_write_behind();
    measure_short_pulse_window();
    test_hclk_reset_in_flight();

    $display("vclk period %0d ps, %0d late synchronizer resolutions", vclk_ps, late_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("AHB block testbench failed");
    else
      $display("PASS");
    $finish;
  end

  initial begin
    #1_000_000_000;
    $error("watchdog");
    $finish;
  end

endmodule
