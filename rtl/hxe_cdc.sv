// ----------------------------------------------------------------------
// hxe_cdc.sv
// Configuration and status transfer between clocks
// ----------------------------------------------------------------------

module hxe_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [7:0]  config_boundary_sign,
  input  logic        config_write,
  input  logic        clear_request,
  output logic        status_core_in_reset,
  output logic        status_pending,
  output logic        status_send_busy,
  output logic        status_expected_parity,
  output logic        status_egress_parity,
  output logic [15:0] status_err_range,
  output logic [15:0] status_err_duplicate,
  output logic [15:0] status_err_parity,
  output logic [15:0] status_err_dma,
  output logic [15:0] status_exchanges,

  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        error_range,
  input  logic        error_duplicate,
  input  logic        error_parity,
  input  logic        error_unmapped,
  input  logic        exchange_done,
  input  logic        busy,
  input  logic        expected_parity,
  input  logic        tx_parity,
  output logic        run,
  output logic [7:0]  boundary_sign
);

  localparam int STATUS_WIDTH = 84;

  // hclk side
  logic                    config_request_seen;
  logic                    config_armed;
  logic                    config_ack;
  logic                    config_dirty;
  logic                    config_sent_dirty;
  logic                    clear_pending;
  logic [8:0]              config_snapshot;
  logic                    config_respond;
  logic                    config_complete;
  logic                    status_ack_seen;
  logic                    status_armed_seen;
  logic                    status_request;
  logic [3:0]              status_settle;
  logic                    status_capture;
  logic                    status_configured;

  // core side
  logic                    config_ack_seen;
  logic                    config_armed_seen;
  logic                    config_request;
  logic [4:0]              config_settle;
  logic                    config_capture;
  logic                    run_q;
  logic [7:0]              boundary_sign_q;
  logic                    clear_counters;
  logic                    status_request_seen;
  logic                    status_armed;
  logic                    status_ack;
  logic                    status_respond;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic [15:0]             err_range_count;
  logic [15:0]             err_duplicate_count;
  logic [15:0]             err_parity_count;
  logic [15:0]             err_dma_count;
  logic [15:0]             exchange_count;

  // ======================================================================
  // Synchronisers
  // ======================================================================

  // Each direction is a level handshake: the receiving side asks and the
  // other answers with a snapshot held until the request falls. A side
  // that answers is not armed after its reset until it has seen the
  // request low, and the asking side drops its request while it sees the
  // other not armed. An asking side waits out a settling time after its
  // reset or an abort, so an answer to an older request has passed first.
  // Snapshots carry no reset, so a reset cannot change one under a capture.

  hxe_sync u_config_request_sync (
    .clk      (hclk),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  hxe_sync u_config_ack_sync (
    .clk      (clk),
    .data_in  (config_ack),
    .data_out (config_ack_seen)
  );

  hxe_sync u_config_armed_sync (
    .clk      (clk),
    .data_in  (config_armed),
    .data_out (config_armed_seen)
  );

  hxe_sync u_status_request_sync (
    .clk      (clk),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  hxe_sync u_status_ack_sync (
    .clk      (hclk),
    .data_in  (status_ack),
    .data_out (status_ack_seen)
  );

  hxe_sync u_status_armed_sync (
    .clk      (hclk),
    .data_in  (status_armed),
    .data_out (status_armed_seen)
  );

  // ======================================================================
  // Configuration answer (hclk)
  // ======================================================================

  assign config_respond  = config_armed & config_request_seen & ~config_ack;
  assign config_complete = config_ack & ~config_request_seen;
  assign status_pending  = config_dirty | config_sent_dirty | ~status_configured;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_armed      <= 1'b0;
      config_ack        <= 1'b0;
      config_dirty      <= 1'b1;
      config_sent_dirty <= 1'b0;
      clear_pending     <= 1'b0;
    end else begin
      if (!config_request_seen) begin
        config_armed <= 1'b1;
      end

      if (config_respond) begin
        config_ack <= 1'b1;
      end else if (!config_request_seen) begin
        config_ack <= 1'b0;
      end

      config_dirty <= config_write | (config_dirty & ~config_respond);

      if (config_respond) begin
        config_sent_dirty <= config_dirty;
      end else if (config_complete) begin
        config_sent_dirty <= 1'b0;
      end

      clear_pending <= clear_request | (clear_pending & ~config_respond);
    end
  end

  always_ff @(posedge hclk) begin
    if (config_respond) begin
      config_snapshot <= {clear_pending, config_boundary_sign};
    end
  end

  // ======================================================================
  // Configuration request (core)
  // ======================================================================

  assign config_capture = config_armed_seen & config_request & config_ack_seen;
  assign run            = run_q & ~reset_early;
  assign boundary_sign  = boundary_sign_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_request  <= 1'b0;
      config_settle   <= 5'd0;
      run_q           <= 1'b0;
      boundary_sign_q <= 8'd0;
      clear_counters  <= 1'b0;
    end else begin
      // An abort restarts the settling time, as a reset does
      if (!config_armed_seen) begin
        config_settle <= 5'd0;
      end else if (!(&config_settle)) begin
        config_settle <= config_settle + 5'd1;
      end

      if (!config_armed_seen) begin
        config_request <= 1'b0;
      end else if (config_request & config_ack_seen) begin
        config_request <= 1'b0;
      end else if (!config_ack_seen & (&config_settle)) begin
        config_request <= 1'b1;
      end

      if (config_capture) begin
        run_q           <= 1'b1;
        boundary_sign_q <= config_snapshot[7:0];
      end

      clear_counters <= config_capture & config_snapshot[8];
    end
  end

  // ======================================================================
  // Status counters (core)
  // ======================================================================

  always_ff @(posedge clk) begin
    if (reset | clear_counters) begin
      err_range_count     <= 16'd0;
      err_duplicate_count <= 16'd0;
      err_parity_count    <= 16'd0;
      err_dma_count       <= 16'd0;
    end else begin
      if (error_range & ~(&err_range_count)) begin
        err_range_count <= err_range_count + 16'd1;
      end
      if (error_duplicate & ~(&err_duplicate_count)) begin
        err_duplicate_count <= err_duplicate_count + 16'd1;
      end
      if (error_parity & ~(&err_parity_count)) begin
        err_parity_count <= err_parity_count + 16'd1;
      end
      if (error_unmapped & ~(&err_dma_count)) begin
        err_dma_count <= err_dma_count + 16'd1;
      end
    end
  end

  // COMMAND clears the error counters only
  always_ff @(posedge clk) begin
    if (reset) begin
      exchange_count <= 16'd0;
    end else if (exchange_done) begin
      exchange_count <= exchange_count + 16'd1;
    end
  end

  // ======================================================================
  // Status answer (core)
  // ======================================================================

  assign status_respond = status_armed & status_request_seen & ~status_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_armed <= 1'b0;
      status_ack   <= 1'b0;
    end else begin
      if (!status_request_seen) begin
        status_armed <= 1'b1;
      end

      if (status_respond) begin
        status_ack <= 1'b1;
      end else if (!status_request_seen) begin
        status_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_respond) begin
      status_snapshot <= {run_q, exchange_count, err_dma_count, err_parity_count, err_duplicate_count,
                          err_range_count, tx_parity, expected_parity, busy};
    end
  end

  // ======================================================================
  // Status request (hclk)
  // ======================================================================

  assign status_capture       = status_armed_seen & status_request & status_ack_seen;
  assign status_core_in_reset = ~status_armed_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_request         <= 1'b0;
      status_settle          <= 4'd0;
      status_configured      <= 1'b0;
      status_send_busy       <= 1'b0;
      status_expected_parity <= 1'b0;
      status_egress_parity   <= 1'b0;
      status_err_range       <= 16'd0;
      status_err_duplicate   <= 16'd0;
      status_err_parity      <= 16'd0;
      status_err_dma         <= 16'd0;
      status_exchanges       <= 16'd0;
    end else begin
      if (!status_armed_seen) begin
        status_settle <= 4'd0;
      end else if (!(&status_settle)) begin
        status_settle <= status_settle + 4'd1;
      end

      if (!status_armed_seen) begin
        status_request <= 1'b0;
      end else if (status_request & status_ack_seen) begin
        status_request <= 1'b0;
      end else if (!status_ack_seen & (&status_settle)) begin
        status_request <= 1'b1;
      end

      if (status_capture) begin
        {status_configured, status_exchanges, status_err_dma, status_err_parity, status_err_duplicate,
         status_err_range, status_egress_parity, status_expected_parity, status_send_busy} <= status_snapshot;
      end
    end
  end

endmodule
