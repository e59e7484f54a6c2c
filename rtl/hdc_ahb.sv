// ============================================================================
// hdc_ahb.sv : AHB-Lite responder, 32-bit words
// ============================================================================

module hdc_ahb (
  input  logic        hclk,
  input  logic        rst,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        reg_req,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  // These flops have no reset. While hresetn is low the manager drives IDLE
  // and hreadyout is forced high, so they load an idle bus within one edge.
  // A transfer accepted while the synchronized reset is still active is
  // then held in its data phase rather than lost.
  logic       data_phase;
  logic       write_q;
  logic [5:0] addr_q;
  logic       legal_q;

  always_ff @(posedge hclk) begin
    if (hready) begin
      data_phase <= hsel & htrans[1];
      write_q    <= hwrite;
      addr_q     <= haddr[7:2];
      legal_q    <= (hsize == 3'd2) & (haddr[1:0] == 2'b00);
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  logic error_second;
  logic active;
  logic finish_ok;
  logic finish_error;

  assign active       = data_phase & ~error_second & ~rst;
  assign reg_req      = active & legal_q;
  assign reg_write    = write_q;
  assign reg_addr     = addr_q;
  assign reg_wdata    = hwdata;
  assign finish_ok    = reg_req & reg_done & ~reg_error;
  assign finish_error = (active & ~legal_q) | (reg_req & reg_done & reg_error);

  // Two-cycle ERROR response: hreadyout low in the first cycle, high in the
  // second, hresp high in both.
  always_ff @(posedge hclk) begin
    if (rst) begin
      error_second <= 1'b0;
    end else begin
      error_second <= finish_error;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // hresetn acts on the outputs without a clock, because a manager in reset
  // needs hreadyout high at once. This port-to-port arc has its own bound in
  // the constraints.
  logic ready_int;
  logic resp_int;

  assign ready_int = ~data_phase | error_second | finish_ok;
  assign resp_int  = error_second | finish_error;

  assign hreadyout = ~hresetn | ready_int;
  assign hresp     = hresetn & resp_int;
  assign hrdata    = (finish_ok & ~write_q) ? reg_rdata : '0;

endmodule
