// ----------------------------------------------------------------------------
// vpu_ahb_slave.sv  AHB-Lite slave and request side, hclk domain
// ----------------------------------------------------------------------------

module vpu_ahb_slave
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  // NONSEQ and SEQ are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [1:0]  hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_index,
  output logic [1:0]  request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        domain_up,
  output logic        reset_seen
);

  localparam logic [31:0] ID_VALUE = 32'h5651_0100 | 32'(FMA_PIPES);

  // cycles without a new request after reset or an abort, see the guard
  localparam logic [2:0] GUARD_CYCLES = 3'd6;

  // cycles that domain_up must stay high before a request leaves
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_WAIT,
    ST_SENT,
    ST_ERROR1,
    ST_ERROR2
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic address_phase;
  logic size_ok;
  logic id_register;
  logic vclk_register;
  logic bad_transfer;

  assign address_phase = hsel & htrans[1] & hready & (state == ST_IDLE || state == ST_ERROR2);
  assign size_ok       = (hsize == 3'b010);
  assign id_register   = (haddr == 12'h000);

  always_comb begin
    vclk_register = 1'b0;
    if (haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0) begin
      case (haddr[5:2])
        4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9:
          vclk_register = 1'b1;
        default:
          vclk_register = 1'b0;
      endcase
    end
  end

  // haddr and hsize reach the response registers through this decode as
  // well as the select, transfer and ready inputs, because an ID access
  // answers with no wait state and an ERROR starts in the first data-phase
  // cycle. They arrive 800 ps into the 2 ns cycle.
  assign bad_transfer = !size_ok || !(id_register || vclk_register) || (vclk_register && !domain_up);

  // ==========================================================================
  // Address phase registers
  // ==========================================================================

  logic [3:0] word_q;
  logic       write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q  <= 4'd0;
      write_q <= 1'b0;
    end else if (address_phase) begin
      word_q  <= haddr[5:2];
      write_q <= hwrite;
    end
  end

  // ==========================================================================
  // Request guard
  // ==========================================================================

  // No request leaves for a few cycles after reset, or after a request was
  // given up because the vclk domain went into reset. The vclk side may
  // still answer the request that was cut off, up to two vclk cycles after
  // it fell, and that acknowledge must be visible here before the next
  // request looks for one. Six cycles cover a vclk period of up to twice
  // the hclk period.
  logic [2:0] guard;
  logic       guard_done;
  logic       abort;

  assign abort = (state == ST_SENT) && !acknowledge && !domain_up;

  always_ff @(posedge clk) begin
    if (!rst_n || abort)
      guard <= GUARD_CYCLES;
    else if (guard != 3'd0)
      guard <= guard - 3'd1;
  end

  assign guard_done = (guard == 3'd0);

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  // The vclk side comes out of reset only once reset_seen has reached it:
  // this side has seen domain_up low, holds no request and has waited out
  // the guard, so a request launched before the reset is gone from the
  // crossing. Without it a request launched into a domain already in reset
  // could be taken after the release and answered ERROR here.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b0;
    else
      reset_seen <= !domain_up && !request && guard_done;
  end

  // A request leaves only after domain_up has been high for six cycles. A
  // reset_seen from the reset before may still be on its way to the vclk
  // side when vrst_n falls again, and let that side come up at once; this
  // side must not launch on the short window of domain_up between the two.
  logic [2:0] settle;
  logic       settle_done;

  always_ff @(posedge clk) begin
    if (!rst_n || !domain_up)
      settle <= SETTLE_CYCLES;
    else if (settle != 3'd0)
      settle <= settle - 3'd1;
  end

  assign settle_done = (settle == 3'd0);

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  logic launch;

  // A request leaves only once the previous acknowledge has fallen.
  assign launch = (state == ST_WAIT) && domain_up && !acknowledge && guard_done && settle_done;

  always_comb begin
    state_next = state;
    case (state)
      ST_IDLE,
      ST_ERROR2: begin
        state_next = ST_IDLE;
        if (address_phase) begin
          if (bad_transfer)
            state_next = ST_ERROR1;
          else if (vclk_register)
            state_next = ST_WAIT;
        end
      end
      ST_WAIT: begin
        if (!domain_up)
          state_next = ST_ERROR1;
        else if (launch)
          state_next = ST_SENT;
      end
      ST_SENT: begin
        if (acknowledge)
          state_next = ST_IDLE;
        else if (!domain_up)
          state_next = ST_ERROR1;
      end
      ST_ERROR1: begin
        state_next = ST_ERROR2;
      end
      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= ST_IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= (state_next == ST_IDLE) || (state_next == ST_ERROR2);
      hresp     <= (state_next == ST_ERROR1) || (state_next == ST_ERROR2);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      hrdata <= 32'd0;
    else if (address_phase)
      hrdata <= (id_register && !hwrite) ? ID_VALUE : 32'd0;
    else if (state == ST_SENT && acknowledge)
      hrdata <= write_q ? 32'd0 : response_data;
  end

  // ==========================================================================
  // Request to the vclk domain
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if ((state == ST_SENT && acknowledge) || abort)
      request <= 1'b0;
  end

  // Crossing data, stable from the rise of request until the acknowledge
  // has fallen again. These registers have no reset: an hrst_n must not
  // change them while the vclk side may still be taking a request.
  always_ff @(posedge clk) begin
    if (launch) begin
      request_write <= write_q;
      request_wdata <= hwdata;
      case (word_q)
        4'd1:    request_index <= 3'd0;
        4'd2:    request_index <= 3'd1;
        default: request_index <= 3'(word_q - 4'd2);
      endcase
    end
  end

endmodule
