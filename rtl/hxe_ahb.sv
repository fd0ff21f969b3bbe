// ----------------------------------------------------------------------
// hxe_ahb.sv
// AHB-Lite slave and configuration registers
// ----------------------------------------------------------------------

module hxe_ahb #(
  parameter int CLOVER_LANES = 3
) (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic [7:0]  boundary_sign,
  output logic        config_write,
  output logic        clear_request,

  input  logic        status_core_in_reset,
  input  logic        status_pending,
  input  logic        status_send_busy,
  input  logic        status_expected_parity,
  input  logic        status_egress_parity,
  input  logic [15:0] status_err_range,
  input  logic [15:0] status_err_duplicate,
  input  logic [15:0] status_err_parity,
  input  logic [15:0] status_err_dma,
  input  logic [15:0] status_exchanges
);

  // Register offsets (word index)
  localparam logic [5:0] ID            = 6'h00;
  localparam logic [5:0] CAPABILITY    = 6'h01;
  localparam logic [5:0] BOUNDARY_SIGN = 6'h02;
  localparam logic [5:0] COMMAND       = 6'h03;
  localparam logic [5:0] STATUS        = 6'h04;
  localparam logic [5:0] ERR_RANGE     = 6'h05;
  localparam logic [5:0] ERR_DUPLICATE = 6'h06;
  localparam logic [5:0] ERR_PARITY    = 6'h07;
  localparam logic [5:0] ERR_DMA       = 6'h08;
  localparam logic [5:0] EXCHANGES     = 6'h09;

  localparam logic [31:0] ID_VALUE         = 32'h4858_4531;
  localparam logic [31:0] CAPABILITY_VALUE = {8'd0, 8'd64, 8'd160, 4'd0, 4'(CLOVER_LANES)};

  // ======================================================================
  // Address phase
  // ======================================================================

  logic [5:0] offset;
  logic       select;
  logic       word_access;
  logic       mapped;
  logic       writable;
  logic       refused;
  logic       accepted;

  assign offset      = haddr[7:2];
  assign select      = hsel & htrans[1] & hready;
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign mapped      = offset <= EXCHANGES;
  assign writable    = (offset == BOUNDARY_SIGN) | (offset == COMMAND);
  assign refused     = ~word_access | ~mapped | (hwrite & ~writable);
  assign accepted    = select & ~refused;

  // ======================================================================
  // Data phase
  // ======================================================================

  logic        write_boundary_q;
  logic        write_command_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [7:0]  boundary_sign_q;
  logic [7:0]  boundary_read;
  logic [31:0] read_value;

  assign hreadyout     = hreadyout_q;
  assign hresp         = hresp_q;
  assign hrdata        = hrdata_q;
  assign boundary_sign = boundary_sign_q;
  assign clear_request = write_command_q & hwdata[0];
  assign config_write  = write_boundary_q | clear_request;

  // A read right behind a write to the same register sees the new value
  assign boundary_read = write_boundary_q ? hwdata[7:0] : boundary_sign_q;

  always_comb begin
    case (offset)
      ID:            read_value = ID_VALUE;
      CAPABILITY:    read_value = CAPABILITY_VALUE;
      BOUNDARY_SIGN: read_value = {24'd0, boundary_read};
      STATUS:        read_value = {27'd0, status_egress_parity, status_expected_parity, status_send_busy,
                                   status_pending | config_write, status_core_in_reset};
      ERR_RANGE:     read_value = {16'd0, status_err_range};
      ERR_DUPLICATE: read_value = {16'd0, status_err_duplicate};
      ERR_PARITY:    read_value = {16'd0, status_err_parity};
      ERR_DMA:       read_value = {16'd0, status_err_dma};
      EXCHANGES:     read_value = {16'd0, status_exchanges};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_boundary_q <= 1'b0;
      write_command_q  <= 1'b0;
      hreadyout_q      <= 1'b1;
      hresp_q          <= 1'b0;
      hrdata_q         <= 32'd0;
      boundary_sign_q  <= 8'd0;
    end else begin
      write_boundary_q <= accepted & hwrite & (offset == BOUNDARY_SIGN);
      write_command_q  <= accepted & hwrite & (offset == COMMAND);

      if (write_boundary_q) begin
        boundary_sign_q <= hwdata[7:0];
      end

      // Two-cycle ERROR response
      if (hresp_q & ~hreadyout_q) begin
        hreadyout_q <= 1'b1;
      end else if (select & refused) begin
        hreadyout_q <= 1'b0;
        hresp_q     <= 1'b1;
      end else begin
        hreadyout_q <= 1'b1;
        hresp_q     <= 1'b0;
      end

      if (accepted & ~hwrite) begin
        hrdata_q <= read_value;
      end
    end
  end

endmodule
