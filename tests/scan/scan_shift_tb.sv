// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ====================================================================
  // Chains and timing
  // ====================================================================

  localparam int  CHAINS      = 19;
  localparam int  CORE_CHAINS = 18;
  localparam int  MAX_LENGTH  = 1000;
  localparam int  MAX_SHIFTS  = 2 * MAX_LENGTH + 8;
  localparam real PERIOD_NS   = 10.0;
  localparam real SAMPLE_NS   = 2.0;

  // ====================================================================
  // Design under test
  // ====================================================================

  // Functional inputs stay unknown, because shifting must not depend on
  // them.
  logic         core_clk = 1'b0;
  logic         hclk     = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en   = 1'b1;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;

  logic         core_rst_n;
  logic         ahb_hresetn;
  logic         hop_sum_valid;
  logic         hop_sum_ready;
  logic [127:0] hop_sum_data;
  logic         hop_out_valid;
  logic         hop_out_ready;
  logic [127:0] hop_out_data;
  logic         hop_core_reset;
  logic         ni_tx_valid;
  logic         ni_tx_ready;
  logic [255:0] ni_tx_data;
  logic         ni_rx_valid;
  logic         ni_rx_ready;
  logic [255:0] ni_rx_data;
  logic         ni_send_valid;
  logic         ni_send_ready;
  logic         ni_halo_credit;
  logic         ni_core_reset;
  logic         dma_valid;
  logic         dma_ready;
  logic [9:0]   dma_addr;
  logic [255:0] dma_data;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  orsay_hxe dut (.*);

  // ====================================================================
  // Chain list
  // ====================================================================

  int    length [CHAINS];
  string clock_name [CHAINS];
  int    longest;
  int    errors;

  task automatic fail(input string reason);
    errors++;
    $error("SCAN FAIL: %s", reason);
  endtask

  task automatic read_chains(input string path);
    int    file;
    string line;
    int    index;
    int    chain_length;
    string chain_clock;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open the chain list %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d", index, chain_clock, chain_length) != 3) begin
        fail($sformatf("unreadable chain list line: %s", line));
        continue;
      end
      if (index < 0 || index >= CHAINS || seen[index]) begin
        fail($sformatf("chain %0d listed twice or out of range", index));
        continue;
      end
      seen[index] = 1'b1;
      length[index] = chain_length;
      clock_name[index] = chain_clock;
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        fail($sformatf("chain %0d missing from the list", chain));
      end else if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        fail($sformatf("chain %0d has %0d flops, outside 1 to %0d", chain, length[chain], MAX_LENGTH));
      end else if (clock_name[chain] != (chain < CORE_CHAINS ? "core_clk" : "hclk")) begin
        fail($sformatf("chain %0d is on %s", chain, clock_name[chain]));
      end
    end
  endtask

  // ====================================================================
  // Shift
  // ====================================================================

  // pattern[chain][k] is applied before shift edge k. Every stage drives
  // its successor from QN, so in a chain of L flops the bit is on
  // scan_out from edge k + L - 1 to edge k + L, inverted when L is odd.
  // Before edge L the output must still show the unknown start state.
  logic pattern [CHAINS][MAX_SHIFTS + 1];
  int   checked [CHAINS];
  int   mismatches [CHAINS];

  function automatic logic expected_out(input int chain, input int edge_count);
    int source_edge;
    source_edge = edge_count - length[chain] + 1;
    if (source_edge < 1) begin
      return 1'bx;
    end
    return pattern[chain][source_edge] ^ length[chain][0];
  endfunction

  task automatic check_outputs(input int edge_count);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected = expected_out(chain, edge_count);
      if (scan_out[chain] === expected) begin
        if (expected !== 1'bx) begin
          checked[chain]++;
        end
        continue;
      end
      mismatches[chain]++;
      if (mismatches[chain] == 1) begin
        fail($sformatf("chain %0d (%0d flops) after edge %0d: scan_out %b, expected %b",
                       chain, length[chain], edge_count, scan_out[chain], expected));
      end
    end
  endtask

  initial begin
    string chain_path;
    int    shifts;
    int    passed;
    int    seed;

    errors = 0;
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_chains(chain_path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // Every chain is filled with pattern bits and unloaded once after
    // the unknown start state has left it.
    shifts = 2 * longest + 8;
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][edge_count] = 1'($urandom());
      end
    end

    // Shift cycles
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count];
      end
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SAMPLE_NS);
      check_outputs(edge_count);
      #(PERIOD_NS / 2.0 - SAMPLE_NS);
      scan_clk = 1'b0;
    end

    // Summary
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d on %s: %0d flops, %0d bits checked, %0d mismatches",
               chain, clock_name[chain], length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] == 0 && checked[chain] > length[chain]) begin
        passed++;
      end
    end
    $display("scan: %0d passed, %0d failed", passed, CHAINS - passed);
    if (errors == 0 && passed == CHAINS) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains failed", CHAINS - passed, CHAINS);
    end
    $finish;
  end

endmodule
