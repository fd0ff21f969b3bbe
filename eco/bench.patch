--- a/tb/orsay_hxe_tb.sv
+++ b/tb/orsay_hxe_tb.sv
@@ -536,6 +536,7 @@
   int           ni_credits   = 1;
   int           ni_exchanges = 0;
   int           credits_seen = 0;
+  int           credit_cycle [0:15];
   int           rx_slot_cycle [0:FLITS-1];
 
   // Hop sums: one entry per application
@@ -760,6 +761,7 @@
             fail($sformatf("ni_halo_credit for exchange %0d before its 160 slots were delivered", credits_seen));
           if (core_cycle <= rx_complete_cycle[credits_seen] + 1)
             fail($sformatf("ni_halo_credit for exchange %0d in the cycle after its last flit", credits_seen));
+          credit_cycle[credits_seen] = core_cycle;
           credits_seen = credits_seen + 1;
           ni_credits = ni_credits + 1;
         end
@@ -1843,7 +1845,7 @@
     ahb_read(REG_CAPABILITY, value);
     lanes = value[3:0];
     if (lanes < 2 || lanes > 4) fail($sformatf("CAPABILITY gives %0d clover lanes", lanes));
-    if (value[31:4] !== {8'h00, 8'd64, 8'd160, 4'h0}) fail($sformatf("CAPABILITY reads %h", value));
+    if (value[31:4] !== {8'h01, 8'd64, 8'd160, 4'h0}) fail($sformatf("CAPABILITY reads %h", value));
   endtask
 
   task automatic configure(input logic [7:0] sign);
@@ -2871,6 +2873,485 @@
   endtask
 
   // ====================================================================
+  // Tests: counter clears by COMMAND
+  // ====================================================================
+
+  localparam logic [31:0] CLEAR_ERRORS    = 32'h1;
+  localparam logic [31:0] CLEAR_EXCHANGES = 32'h2;
+  localparam logic [31:0] CLEAR_ALL       = 32'h3;
+
+  // The merge reads a slot four edges after its flit is kept at the
+  // earliest
+  localparam int SLOT_READ_EDGES = 4;
+
+  // Trials of the clear against the end of an exchange, in two rounds so
+  // that each stays within the bench's 16 exchanges
+  localparam int ORDER_TRIALS = 12;
+  localparam int ORDER_ROUND  = 6;
+
+  // Trials of a clear in flight at a reset, in steps of two core cycles or
+  // one hclk cycle from the write to the reset, the last one beyond the
+  // crossing time
+  localparam int RESET_TRIALS = 11;
+
+  int clear_first_trials    = 0;
+  int exchange_first_trials = 0;
+  int either_order_trials   = 0;
+  int clear_acted_trials    = 0;
+  int clear_lost_trials     = 0;
+
+  // A write of COMMAND with a clear shows in STATUS[1] from the read right
+  // behind it until the core has taken the clear
+  task automatic clear_command(input logic [31:0] command, input string what);
+    int index;
+    int start_hclk;
+    logic [31:0] value;
+    start_hclk = hclk_cycle;
+    index = ahb_push_write(REG_COMMAND, command);
+    index = ahb_push(1'b0, REG_STATUS, '0, 3'd2, 1'b0, 1'b0, '0, 1'b1, HTRANS_NONSEQ, 0);
+    ahb_flush();
+    value = ahb_queue_rdata[index];
+    if (value[1] !== 1'b1) fail($sformatf("%s: STATUS reads %h right behind the COMMAND write", what, value));
+    ahb_poll_until(REG_STATUS, 32'h2, 32'h0, start_hclk + CROSSING_HCLK + READ_SLACK_HCLK, what);
+  endtask
+
+  // Counters once a change in the core has had its crossing time to show
+  task automatic expect_counters_settled(input int exchanges);
+    repeat (CROSSING_HCLK + READ_SLACK_HCLK) @(posedge hclk);
+    expect_counters(exchanges);
+  endtask
+
+  function automatic int last_slot();
+    return t_face_slot(SITES - 1);
+  endfunction
+
+  // Workload exchange in its case order, with a duplicate, an
+  // out-of-range flit and a flit of the wrong parity behind its first
+  // flit. The last slot that the merge reads may be held back.
+  function automatic int ni_push_exchange_errors(input bit hold_last);
+    int exchange;
+    int slot;
+    exchange = ni_exchanges;
+    ni_exchanges = ni_exchanges + 1;
+    rx_push_credit();
+    for (int k = 0; k < FLITS; k++) begin
+      slot = ingress_flits[WORKLOAD * FLITS + k][207:200];
+      if (!hold_last || slot != last_slot()) rx_push_slot(WORKLOAD, slot, exchange, 1'b0);
+      if (k == 0) begin
+        rx_push_flit(bad_flit(slot, exchange % 2 == 1), 1'b0, exchange);
+        rx_push_flit(bad_flit(FLITS + exchange, exchange % 2 == 1), 1'b0, exchange);
+        rx_push_flit(bad_flit(slot, exchange % 2 == 0), 1'b0, exchange);
+        expect_duplicate = expect_duplicate + 1;
+        expect_range = expect_range + 1;
+        expect_parity = expect_parity + 1;
+      end
+    end
+    return exchange;
+  endfunction
+
+  function automatic int push_application(input bit hold_last);
+    hop_push_application(WORKLOAD, WORKLOAD, 0, 1'b1);
+    return ni_push_exchange_errors(hold_last);
+  endfunction
+
+  // The merge waits for the held last slot once every other site of the
+  // application has given its results
+  task automatic wait_last_slot(input int app);
+    wait_hop_accepted((app + 1) * BEATS);
+    wait_out_beats(app * BEATS + 4 * (SITES - 1));
+    rx_wait_idle();
+    wait_core_cycles(8);
+  endtask
+
+  task automatic release_last_slot(input int exchange);
+    rx_push_slot(WORKLOAD, last_slot(), exchange, 1'b0);
+    rx_push_flit(bad_flit(FLITS, exchange % 2 == 1), 1'b0, exchange);
+    expect_range = expect_range + 1;
+  endtask
+
+  task automatic wait_good_flits(input int exchange, input int count);
+    int waited;
+    waited = 0;
+    while (rx_good_count[exchange] < count) begin
+      @(posedge core_clk);
+      waited = waited + 1;
+      if (waited > WAIT_LIMIT) fail($sformatf("waiting for %0d flits of exchange %0d", count, exchange));
+    end
+  endtask
+
+  // Both resets with every port at full rate, the workload's banks, two
+  // unmapped DMA writes and one application
+  task automatic clear_setup();
+    int lanes;
+    int exchange;
+    stall_enabled = 1'b0;
+    tx_ready_policy = READY_ALWAYS;
+    out_ready_policy = READY_ALWAYS;
+    hop_gap_cycles = 0;
+    reset_both();
+    check_identity(lanes);
+    configure(case_sign(WORKLOAD));
+    dma_push_even(WORKLOAD);
+    dma_push_clover(WORKLOAD);
+    dma_push_unmapped(10'h300);
+    dma_push_unmapped(10'h2FF);
+    dma_wait_idle();
+    send_push(WORKLOAD);
+    exchange = push_application(1'b0);
+    finish_traffic(1, 1, 1);
+    expect_counters(1);
+  endtask
+
+  // ====================================================================
+  // Test: each clear alone and both together
+  // ====================================================================
+
+  // A write of COMMAND with neither clear bit is no transfer
+  task automatic command_without_clear(input logic [31:0] command);
+    int index;
+    index = ahb_push_write(REG_COMMAND, command);
+    index = ahb_push(1'b0, REG_STATUS, '0, 3'd2, 1'b0, 1'b0, '0, 1'b1, HTRANS_NONSEQ, 0);
+    ahb_flush();
+    if (ahb_queue_rdata[index][1] !== 1'b0)
+      fail($sformatf("STATUS reads %h behind a COMMAND write of %h", ahb_queue_rdata[index], command));
+  endtask
+
+  task automatic test_clear_commands();
+    int exchange;
+    clear_setup();
+    exchange = push_application(1'b0);
+    finish_traffic(1, 2, 2);
+    expect_counters(2);
+
+    // EXCHANGES alone: the error counts stay, counting starts again, and
+    // a later snapshot clears nothing
+    clear_command(CLEAR_EXCHANGES, "EXCHANGES clear");
+    expect_counters_settled(0);
+    exchange = push_application(1'b0);
+    finish_traffic(1, 3, 3);
+    expect_counters(1);
+    configure(case_sign(WORKLOAD));
+    expect_counters_settled(1);
+    command_without_clear(32'hFFFF_FFFC);
+    expect_counters_settled(1);
+
+    // Error counters alone: EXCHANGES stays and counts on
+    clear_command(CLEAR_ERRORS, "error counter clear");
+    clear_counters();
+    expect_counters_settled(1);
+    exchange = push_application(1'b0);
+    dma_push_unmapped(10'h3FF);
+    dma_wait_idle();
+    finish_traffic(1, 4, 4);
+    expect_counters(2);
+
+    // Both at once, then each among the unlisted bits
+    clear_command(CLEAR_ALL, "clear of all counters");
+    clear_counters();
+    expect_counters_settled(0);
+    exchange = push_application(1'b0);
+    finish_traffic(1, 5, 5);
+    expect_counters(1);
+    clear_command(32'hFFFF_FFFD, "error counter clear among unlisted bits");
+    clear_counters();
+    expect_counters_settled(1);
+    exchange = push_application(1'b0);
+    finish_traffic(1, 6, 6);
+    expect_counters(2);
+    clear_command(32'hFFFF_FFFE, "EXCHANGES clear among unlisted bits");
+    expect_counters_settled(0);
+    expect_idle_status(6, 1);
+  endtask
+
+  // ====================================================================
+  // Test: EXCHANGES clear against the end of an exchange
+  // ====================================================================
+
+  // The clear acts at a core edge after its write and before STATUS[1]
+  // reads 0. The exchange counts at an edge from the merge's earliest
+  // read of its last flit up to its credit. EXCHANGES reads 1 when the
+  // clear surely came first, 0 when the exchange surely did, and 0 or 1
+  // when they may meet.
+  task automatic check_clear_order(input int write_cycle, input int taken_cycle, input int exchange,
+                                   output int count);
+    logic [31:0] value;
+    repeat (CROSSING_HCLK + READ_SLACK_HCLK) @(posedge hclk);
+    ahb_read(REG_EXCHANGES, value);
+    count = value;
+    $display("clear order: written %0d, taken by %0d, last flit %0d, credit %0d, EXCHANGES %0d", write_cycle,
+             taken_cycle, rx_complete_cycle[exchange], credit_cycle[exchange], count);
+    if (taken_cycle < rx_complete_cycle[exchange] + SLOT_READ_EDGES) begin
+      clear_first_trials = clear_first_trials + 1;
+      if (value !== 32'h1)
+        fail($sformatf("EXCHANGES reads %h after a clear taken before exchange %0d could end", value, exchange));
+    end else if (write_cycle >= credit_cycle[exchange] - 1) begin
+      exchange_first_trials = exchange_first_trials + 1;
+      if (value !== 32'h0)
+        fail($sformatf("EXCHANGES reads %h after a clear written behind the credit of exchange %0d", value, exchange));
+    end else begin
+      either_order_trials = either_order_trials + 1;
+      if (value !== 32'h0 && value !== 32'h1)
+        fail($sformatf("EXCHANGES reads %h after a clear that met the end of exchange %0d", value, exchange));
+    end
+  endtask
+
+  // The held flit's offset from the clear's write in core cycles: well
+  // before, cycle by cycle over both rounds where the two can meet, and
+  // well after the acknowledge
+  function automatic int order_offset(input int trial);
+    int place;
+    place = trial % ORDER_ROUND;
+    if (place == 0) return -20;
+    if (place == ORDER_ROUND - 1) return 64;
+    return 7 + 2 * place + trial / ORDER_ROUND;
+  endfunction
+
+  task automatic test_clear_exchange_end();
+    int exchange;
+    int count;
+    int write_cycle;
+    int taken_cycle;
+    int offset;
+    int sends;
+    clear_setup();
+    sends = 1;
+
+    // A clear in mid-exchange, with a send and DMA errors alongside
+    exchange = push_application(1'b0);
+    send_push(WORKLOAD);
+    sends = sends + 1;
+    dma_push_unmapped(10'h3C0);
+    wait_good_flits(exchange, FLITS / 4);
+    write_cycle = core_cycle;
+    clear_command(CLEAR_EXCHANGES, "EXCHANGES clear in mid-exchange");
+    taken_cycle = core_cycle;
+    wait_credits(exchange + 1);
+    check_clear_order(write_cycle, taken_cycle, exchange, count);
+    expect_counters(count);
+
+    // Clears near the end of an exchange whose last flit is held back
+    for (int trial = 0; trial < ORDER_TRIALS; trial++) begin
+      if (trial == ORDER_ROUND) begin
+        finish_traffic(sends, exchange + 1, exchange + 1);
+        clear_setup();
+        count = 1;
+        sends = 1;
+      end
+
+      // A lost clear shows only on a count above 0
+      if (count == 0) begin
+        exchange = push_application(1'b0);
+        wait_credits(exchange + 1);
+        count = 1;
+        expect_counters(count);
+      end
+
+      exchange = push_application(1'b1);
+      wait_last_slot(exchange);
+      ahb_expect(REG_EXCHANGES, count);
+      offset = order_offset(trial);
+      send_push(WORKLOAD);
+      sends = sends + 1;
+      dma_push_unmapped(10'h3C1);
+      fork
+        begin
+          if (offset < 0) wait_core_cycles(-offset);
+          write_cycle = core_cycle;
+          ahb_write(REG_COMMAND, CLEAR_EXCHANGES);
+          ahb_poll(REG_STATUS, 32'h2, 32'h0, "EXCHANGES clear near the end of an exchange");
+          taken_cycle = core_cycle;
+        end
+        begin
+          if (offset > 0) wait_core_cycles(offset);
+          release_last_slot(exchange);
+        end
+      join
+      wait_credits(exchange + 1);
+      check_clear_order(write_cycle, taken_cycle, exchange, count);
+      expect_counters(count);
+    end
+
+    // The next exchange counts from the value left
+    exchange = push_application(1'b0);
+    finish_traffic(sends, exchange + 1, exchange + 1);
+    expect_counters(count + 1);
+    expect_idle_status(exchange + 1, sends);
+
+    $display("clear_exchange_end: %0d trials with the clear first, %0d with the exchange first, %0d either",
+             clear_first_trials, exchange_first_trials, either_order_trials);
+    if (clear_first_trials < 2 || exchange_first_trials == 0 || either_order_trials == 0)
+      fail("clear_exchange_end: the trials do not span both orders and their meeting");
+  endtask
+
+  // ====================================================================
+  // Test: clears in flight at a core reset, and right after one
+  // ====================================================================
+
+  // A clear of either kind meets a core reset in mid-traffic: the
+  // counters restart at 0 and count from the first exchange after it
+  task automatic test_clear_core_reset();
+    int exchange;
+    int index;
+    int ni_before;
+    int hop_before;
+    int waited;
+    logic [31:0] command;
+    logic [31:0] value;
+    logic        seen_reset;
+    clear_setup();
+
+    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
+      exchange = push_application(1'b0);
+      send_push(WORKLOAD);
+      wait_good_flits(exchange, FLITS / 2);
+      command = (trial % 2 == 0) ? CLEAR_EXCHANGES : CLEAR_ALL;
+      ni_before = ni_epoch;
+      hop_before = hop_epoch;
+      if (trial == RESET_TRIALS - 1) begin
+        clear_command(command, "clear before a core reset");
+      end else begin
+        ahb_write(REG_COMMAND, command);
+        wait_core_cycles(2 * trial);
+      end
+      core_reset_assert();
+
+      waited = 0;
+      while (ni_epoch == ni_before || hop_epoch == hop_before) begin
+        @(posedge core_clk);
+        #(drive_delay_ns);
+        waited = waited + 1;
+        if (waited > 8) fail("clear_core_reset: ni_core_reset or hop_core_reset did not rise");
+      end
+      wait_core_cycles(40);
+      core_reset_release();
+      expect_core_running("after a core reset with a clear in flight");
+      expect_counters(0);
+
+      send_push(WORKLOAD);
+      exchange = push_application(1'b0);
+      finish_traffic(1, 1, 1);
+      expect_counters(1);
+    end
+
+    // A clear whose address phase is sampled at the first hclk edge after
+    // the core reset ends
+    ni_before = ni_epoch;
+    core_reset_assert();
+    while (ni_epoch == ni_before) @(posedge core_clk);
+    wait_core_cycles(40);
+    @(posedge hclk);
+    index = ahb_push_write(REG_COMMAND, CLEAR_ALL);
+    index = ahb_push(1'b0, REG_STATUS, '0, 3'd2, 1'b0, 1'b0, '0, 1'b1, HTRANS_NONSEQ, 0);
+    core_reset_release();
+    ahb_flush();
+    value = ahb_queue_rdata[index];
+    if (value[1] !== 1'b1) fail($sformatf("STATUS reads %h right behind a clear after the core reset", value));
+    expect_core_running("after a core reset with a clear right behind it");
+    expect_counters(0);
+
+    send_push(WORKLOAD);
+    exchange = push_application(1'b0);
+    finish_traffic(1, 1, 1);
+    expect_counters(1);
+    configure(case_sign(WORKLOAD));
+    expect_counters_settled(1);
+    expect_idle_status(1, 1);
+
+    // STATUS[1] keeps its value across a core reset with no write, and
+    // STATUS[0] shows the reset
+    core_reset_assert();
+    seen_reset = 1'b0;
+    for (int read = 0; read < 24; read++) begin
+      ahb_read(REG_STATUS, value);
+      if (value[1] !== 1'b0) fail($sformatf("STATUS reads %h during a core reset with no write", value));
+      seen_reset = seen_reset | value[0];
+    end
+    core_reset_release();
+    expect_core_running("after a core reset with no write");
+    ahb_read(REG_STATUS, value);
+    if (value[1] !== 1'b0) fail($sformatf("STATUS reads %h after a core reset with no write", value));
+    if (seen_reset !== 1'b1) fail("STATUS[0] did not show the core reset");
+  endtask
+
+  // ====================================================================
+  // Test: clears in flight at an AHB reset, and right after one
+  // ====================================================================
+
+  // The exchange ends during the reset, twice the crossing time after the
+  // write. The fresh snapshot after the reset carries no clear written
+  // before it, so a clear that acts comes before the exchange and
+  // EXCHANGES reads 1. A lost clear leaves the count one up, and one
+  // applied again after the reset leaves 0.
+  task automatic test_clear_ahb_reset();
+    int exchange;
+    int count;
+    int index;
+    int release_hclk;
+    int sends;
+    logic [31:0] value;
+    clear_setup();
+    count = 1;
+    sends = 1;
+
+    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
+      exchange = push_application(1'b1);
+      wait_last_slot(exchange);
+      send_push(WORKLOAD);
+      sends = sends + 1;
+      ahb_write(REG_COMMAND, CLEAR_EXCHANGES);
+      repeat ((trial == RESET_TRIALS - 1) ? CROSSING_HCLK + READ_SLACK_HCLK : trial) @(posedge hclk);
+      #(AHB_RESET_NS);
+      ahb_hresetn = 1'b0;
+
+      repeat (2 * CROSSING_HCLK) @(posedge hclk);
+      release_last_slot(exchange);
+      wait_credits(exchange + 1);
+      ahb_reset_release();
+      release_hclk = hclk_cycle;
+      ahb_poll_until(REG_STATUS, 32'h3, 32'h0, release_hclk + CROSSING_HCLK + READ_SLACK_HCLK,
+                     "STATUS[1:0] after an AHB reset with a clear in flight");
+
+      // The error counts show that the status has crossed again
+      ahb_poll_until(REG_ERR_RANGE, 32'hFFFF_FFFF, expect_range, release_hclk + CROSSING_HCLK + READ_SLACK_HCLK,
+                     "error counts after an AHB reset");
+      ahb_read(REG_EXCHANGES, value);
+      if (value === 32'h1) begin
+        clear_acted_trials = clear_acted_trials + 1;
+        count = 1;
+      end else if (value === count + 1) begin
+        if (trial == RESET_TRIALS - 1) fail("a clear taken before the AHB reset was lost");
+        clear_lost_trials = clear_lost_trials + 1;
+        count = count + 1;
+      end else begin
+        fail($sformatf("EXCHANGES reads %h after an AHB reset with a clear in flight, expected 1 or %0d", value,
+                       count + 1));
+      end
+      expect_counters(count);
+    end
+    $display("clear_ahb_reset: %0d clears in flight acted, %0d were lost", clear_acted_trials, clear_lost_trials);
+
+    // A clear whose address phase is sampled at the first hclk edge after
+    // the AHB reset ends
+    ahb_reset_assert();
+    repeat (4) @(posedge hclk);
+    index = ahb_push_write(REG_COMMAND, CLEAR_EXCHANGES);
+    index = ahb_push(1'b0, REG_STATUS, '0, 3'd2, 1'b0, 1'b0, '0, 1'b1, HTRANS_NONSEQ, 0);
+    ahb_reset_release();
+    release_hclk = hclk_cycle;
+    ahb_flush();
+    value = ahb_queue_rdata[index];
+    if (value[1] !== 1'b1) fail($sformatf("STATUS reads %h right behind a clear after the AHB reset", value));
+    ahb_poll_until(REG_STATUS, 32'h3, 32'h0, release_hclk + CROSSING_HCLK + READ_SLACK_HCLK,
+                   "clear right after the AHB reset");
+    expect_counters_settled(0);
+
+    exchange = push_application(1'b0);
+    finish_traffic(sends, exchange + 1, exchange + 1);
+    expect_counters(1);
+    expect_idle_status(exchange + 1, sends);
+  endtask
+
+  // ====================================================================
   // Run
   // ====================================================================
 
@@ -2949,8 +3430,9 @@
   initial begin : run_core_reset
     wait (setup_done);
     if (test_name == "core_reset") begin
-      cycle_limit = 15000;
+      cycle_limit = 60000;
       test_core_reset();
+      test_clear_core_reset();
       pass();
     end
   end
@@ -2958,8 +3440,9 @@
   initial begin : run_ahb_reset
     wait (setup_done);
     if (test_name == "ahb_reset") begin
-      cycle_limit = 30000;
+      cycle_limit = 75000;
       test_ahb_reset();
+      test_clear_ahb_reset();
       pass();
     end
   end
@@ -2976,8 +3459,9 @@
   initial begin : run_halo_errors
     wait (setup_done);
     if (test_name == "halo_errors") begin
-      cycle_limit = 20000 + 4 * SATURATION_COUNT;
+      cycle_limit = 40000 + 4 * SATURATION_COUNT;
       test_halo_errors();
+      test_clear_commands();
       pass();
     end
   end
@@ -3012,8 +3496,9 @@
   initial begin : run_protocol
     wait (setup_done);
     if (test_name == "protocol") begin
-      cycle_limit = 30000;
+      cycle_limit = 100000;
       test_protocol();
+      test_clear_exchange_end();
       pass();
     end
   end
