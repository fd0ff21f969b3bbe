--- a/tb/orsay_hxe_tb.sv
+++ b/tb/orsay_hxe_tb.sv
@@ -61,7 +61,7 @@
   localparam int  WAIT_LIMIT       = 20000;
   localparam int  CROSSING_HCLK    = 16;
   localparam int  READ_SLACK_HCLK  = 4;
-  localparam int  SNAPSHOT_HCLK    = 64;
+  localparam int  RESET_READS      = CROSSING_HCLK + READ_SLACK_HCLK;
   localparam int  DMA_SETTLE       = 16;
   localparam int  SEND_READY_AGAIN = 2;
   localparam int  EGRESS_LATENCY   = 7;
@@ -1546,6 +1546,23 @@
     return ahb_push(1'b1, address, data, 3'd2, 1'b0, 1'b0, '0, 1'b1, HTRANS_NONSEQ, 0);
   endfunction
 
+  function automatic int ahb_push_read(input logic [7:0] address);
+    return ahb_push(1'b0, address, '0, 3'd2, 1'b0, 1'b0, '0, 1'b1, HTRANS_NONSEQ, 0);
+  endfunction
+
+  // STATUS in every hclk cycle from the next free address phase
+  function automatic int push_status_reads(input int count);
+    int first;
+    int index;
+    first = ahb_push_read(REG_STATUS);
+    for (int k = 1; k < count; k++) index = ahb_push_read(REG_STATUS);
+    return first;
+  endfunction
+
+  function automatic logic [31:0] status_read_value(input int first, input int read);
+    return ahb_queue_rdata[(first + read) % AHB_DEPTH];
+  endfunction
+
   function automatic int ahb_push_check(input logic [7:0] address, input logic [31:0] expected);
     return ahb_push(1'b0, address, '0, 3'd2, 1'b0, 1'b1, expected, 1'b1, HTRANS_NONSEQ, 0);
   endfunction
@@ -1719,6 +1736,7 @@
                 fail($sformatf("ahb_hresp high on a good access at %s", register_name(ahb_queue[data_index].address)));
               if (!ahb_queue[data_index].write) begin
                 ahb_queue_rdata[data_index] = ahb_hrdata;
+                if (ahb_queue[data_index].address == REG_STATUS) check_status_read(ahb_hrdata);
                 if (ahb_queue[data_index].deadline != 32'hFFFF_FFFF) begin
                   retry = (ahb_hrdata & ahb_queue[data_index].mask) !== ahb_queue[data_index].expected;
                 end else if (ahb_queue[data_index].check && ahb_hrdata !== ahb_queue[data_index].expected) begin
@@ -1738,6 +1756,57 @@
   end
 
   // ====================================================================
+  // STATUS across a core reset
+  // ====================================================================
+
+  // A core reset shows in STATUS[1] in every read that shows it in
+  // STATUS[0]. Once STATUS[0] has shown it, or once it has lasted longer
+  // than the crossing time, STATUS[1] reads 1 until the core ports open.
+  // Power-up counts as a core reset.
+  bit ports_closed    = 1'b1;
+  bit reset_shown     = 1'b0;
+  int reset_fall_hclk = 0;
+  int reset_rise_hclk = 0;
+  int ports_open_hclk = 0;
+
+  initial begin : core_reset_edges
+    forever begin
+      @(core_rst_n);
+      if (core_rst_n === 1'b0) begin
+        ports_closed = 1'b1;
+        reset_shown = 1'b0;
+        reset_fall_hclk = hclk_cycle;
+      end else begin
+        reset_rise_hclk = hclk_cycle;
+      end
+    end
+  end
+
+  // ni_rx_ready marks the ports open, as in expect_core_running
+  initial begin : core_ports_open
+    forever begin
+      @(posedge core_clk);
+      #(check_delay_ns);
+      if (ports_closed && core_rst_n === 1'b1 && ni_rx_ready === 1'b1) begin
+        ports_closed = 1'b0;
+        ports_open_hclk = hclk_cycle;
+      end
+    end
+  end
+
+  function automatic void check_status_read(input logic [31:0] value);
+    bit reset_long;
+    if (value[0] === 1'b1 && value[1] !== 1'b1)
+      fail($sformatf("STATUS reads %h, with the core reset in bit 0 but not in bit 1", value));
+    if (scan_clocks || !ports_closed) return;
+    if (value[0] === 1'b1) reset_shown = 1'b1;
+    if (core_rst_n === 1'b1) reset_long = reset_rise_hclk - reset_fall_hclk > CROSSING_HCLK + READ_SLACK_HCLK;
+    else reset_long = hclk_cycle - reset_fall_hclk > CROSSING_HCLK + READ_SLACK_HCLK;
+    if (value[1] !== 1'b1 && (reset_shown || reset_long))
+      fail($sformatf("STATUS reads %h after a core reset, with the core ports still closed", value));
+  endfunction
+
+  // ====================================================================
   // Resets and configuration
   // ====================================================================
 
@@ -1770,28 +1839,128 @@
   endtask
 
   // After a core reset ends, the ports become ready and STATUS[0] falls
-  // within the crossing time. STATUS[1] has no stated bound then.
+  // within the crossing time, and STATUS[1] falls within the crossing time
+  // after the ports open. STATUS is read in every hclk cycle until then.
   task automatic expect_core_running(input string what);
     int start_cycle;
     int start_hclk;
     int waited;
+    int index;
     start_cycle = core_cycle;
     start_hclk = hclk_cycle;
     waited = 0;
-    while (ni_rx_ready !== 1'b1) begin
-      @(posedge core_clk);
-      #(check_delay_ns);
-      waited = waited + 1;
-      if (waited > WAIT_LIMIT) fail($sformatf("core ports never ready %s", what));
-    end
-    if (real'(core_cycle - start_cycle - 2) * period_ns > CROSSING_NS)
-      fail($sformatf("core ports ready %0d cycles %s, beyond the crossing time", core_cycle - start_cycle, what));
+    fork
+      begin
+        while (ni_rx_ready !== 1'b1) begin
+          @(posedge core_clk);
+          #(check_delay_ns);
+          waited = waited + 1;
+          if (waited > WAIT_LIMIT) fail($sformatf("core ports never ready %s", what));
+        end
+        if (real'(core_cycle - start_cycle - 2) * period_ns > CROSSING_NS)
+          fail($sformatf("core ports ready %0d cycles %s, beyond the crossing time", core_cycle - start_cycle, what));
+      end
+      begin
+        while (ports_closed) begin
+          if (ahb_pushed - ahb_done < 3) index = ahb_push_read(REG_STATUS);
+          @(posedge bus_clock);
+        end
+      end
+    join
     ahb_poll_until(REG_STATUS, 32'h1, 32'h0, start_hclk + CROSSING_HCLK + READ_SLACK_HCLK,
                    $sformatf("core reset exit in STATUS[0] %s", what));
-    ahb_poll_until(REG_STATUS, 32'h2, 32'h0, start_hclk + SNAPSHOT_HCLK,
+    ahb_poll_until(REG_STATUS, 32'h2, 32'h0, ports_open_hclk + CROSSING_HCLK + READ_SLACK_HCLK,
                    $sformatf("first snapshot in STATUS[1] %s", what));
   endtask
 
+  // The release with a STATUS read whose address phase is sampled at the
+  // first hclk edge after core_rst_n rises
+  task automatic core_reset_release_read(input string what);
+    int index;
+    ahb_flush();
+    @(posedge hclk);
+    index = ahb_push_read(REG_STATUS);
+    core_reset_release();
+    ahb_flush();
+    if (ahb_queue_rdata[index][1:0] !== 2'b11)
+      fail($sformatf("STATUS reads %h at the first hclk edge %s", ahb_queue_rdata[index], what));
+  endtask
+
+  // A write in a core reset, with STATUS read in every hclk cycle from
+  // right behind it. The core cannot take the write before its ports open.
+  task automatic write_in_core_reset(input logic [7:0] address, input logic [31:0] data, input string what);
+    int index;
+    int first;
+    logic [31:0] value;
+    index = ahb_push_write(address, data);
+    first = push_status_reads(RESET_READS);
+    ahb_flush();
+    for (int read = 0; read < RESET_READS; read++) begin
+      value = status_read_value(first, read);
+      if (value[1] !== 1'b1) fail($sformatf("STATUS reads %h in read %0d behind %s", value, read, what));
+    end
+  endtask
+
+  // Reads through the fall of core_rst_n with no write pending: STATUS[1]
+  // reads 0 until STATUS[0] shows the reset, then 1
+  task automatic check_reset_reads_idle(input int first, input int count, input string what);
+    logic [31:0] value;
+    bit seen;
+    seen = 1'b0;
+    for (int read = 0; read < count; read++) begin
+      value = status_read_value(first, read);
+      if (value[1] !== value[0]) fail($sformatf("%s: STATUS reads %h in the core reset with no write", what, value));
+      seen = seen | value[0];
+    end
+    if (!seen) fail($sformatf("%s: STATUS[0] did not show the core reset", what));
+  endtask
+
+  // A write, then a core reset offset core cycles after it, with STATUS
+  // read in every hclk cycle from right behind the write. write_time is the
+  // hclk edge after the one that ends the write. The snapshot with the
+  // write is captured at that edge at the earliest, and its acknowledge
+  // comes back at a later hclk edge, so a reset that falls within an hclk
+  // cycle of write_time finds the write pending.
+  task automatic write_then_core_reset(input logic [7:0] address, input logic [31:0] data, input int offset,
+                                       output int first, output bit pending);
+    int index;
+    int position;
+    realtime write_time;
+    position = ahb_pushed;
+    index = ahb_push_write(address, data);
+    first = push_status_reads(RESET_READS);
+    while (ahb_done <= position) @(posedge bus_clock);
+    write_time = $realtime;
+    wait_core_cycles(offset);
+    core_reset_assert();
+    pending = $realtime - write_time < 2.0 * HCLK_HALF_NS;
+  endtask
+
+  // Reads from right behind a write through the fall of core_rst_n.
+  // STATUS[1] reads 1 right behind the write, and throughout when the
+  // write was pending at the fall. Otherwise it may fall once, when the
+  // transfer completes ahead of the reset, and rises again with STATUS[0].
+  task automatic check_reset_reads_written(input int first, input int count, input bit pending, input string what,
+                                           output bit completed);
+    logic [31:0] value;
+    bit seen;
+    completed = 1'b0;
+    seen = 1'b0;
+    for (int read = 0; read < count; read++) begin
+      value = status_read_value(first, read);
+      if (value[1] !== 1'b1) begin
+        if (read == 0 || pending)
+          fail($sformatf("%s: STATUS reads %h in read %0d behind the write", what, value, read));
+        completed = 1'b1;
+      end else if (completed && value[0] !== 1'b1) begin
+        fail($sformatf("%s: STATUS reads %h in read %0d behind the write, after its transfer had completed", what,
+                       value, read));
+      end
+      seen = seen | value[0];
+    end
+    if (!seen) fail($sformatf("%s: STATUS[0] did not show the core reset", what));
+  endtask
+
   // Reset values are read from the first cycle after the AHB reset, while
   // the core is still held
   task automatic reset_both();
@@ -1845,7 +2014,7 @@
     ahb_read(REG_CAPABILITY, value);
     lanes = value[3:0];
     if (lanes < 2 || lanes > 4) fail($sformatf("CAPABILITY gives %0d clover lanes", lanes));
-    if (value[31:4] !== {8'h01, 8'd64, 8'd160, 4'h0}) fail($sformatf("CAPABILITY reads %h", value));
+    if (value[31:4] !== {8'h02, 8'd64, 8'd160, 4'h0}) fail($sformatf("CAPABILITY reads %h", value));
   endtask
 
   task automatic configure(input logic [7:0] sign);
@@ -1982,6 +2151,7 @@
     int waited;
     int ni_before;
     int hop_before;
+    int index;
     reset_both();
     check_identity(lanes);
 
@@ -2025,6 +2195,11 @@
 
     fork
       begin
+        // No write is pending at the fall
+        index = push_status_reads(RESET_READS);
+        ahb_flush();
+        check_reset_reads_idle(index, RESET_READS, "core_reset");
+
         // AHB keeps working while the core is in reset
         ahb_write(REG_BOUNDARY_SIGN, 32'h5A);
         ahb_expect(REG_BOUNDARY_SIGN, 32'h5A);
@@ -2054,7 +2229,7 @@
         wait_core_cycles(60);
       end
     join
-    core_reset_release();
+    core_reset_release_read("after the core reset");
     send_push(WORKLOAD);
     expect_core_running("after the core reset");
 
@@ -3199,10 +3374,16 @@
     int ni_before;
     int hop_before;
     int waited;
+    int first;
+    int pending_trials;
+    int completed_trials;
+    bit pending;
+    bit completed;
     logic [31:0] command;
     logic [31:0] value;
-    logic        seen_reset;
     clear_setup();
+    pending_trials = 0;
+    completed_trials = 0;
 
     for (int trial = 0; trial < RESET_TRIALS; trial++) begin
       exchange = push_application(1'b0);
@@ -3213,11 +3394,13 @@
       hop_before = hop_epoch;
       if (trial == RESET_TRIALS - 1) begin
         clear_command(command, "clear before a core reset");
+        first = push_status_reads(RESET_READS);
+        core_reset_assert();
       end else begin
-        ahb_write(REG_COMMAND, command);
-        wait_core_cycles(2 * trial);
+        // The first trials find the clear unanswered, the later ones its
+        // snapshot answered and not yet acknowledged
+        write_then_core_reset(REG_COMMAND, command, 2 * trial, first, pending);
       end
-      core_reset_assert();
 
       waited = 0;
       while (ni_epoch == ni_before || hop_epoch == hop_before) begin
@@ -3227,7 +3410,16 @@
         if (waited > 8) fail("clear_core_reset: ni_core_reset or hop_core_reset did not rise");
       end
       wait_core_cycles(40);
-      core_reset_release();
+      ahb_flush();
+      if (trial == RESET_TRIALS - 1) begin
+        check_reset_reads_idle(first, RESET_READS, "clear acknowledged before a core reset");
+      end else begin
+        check_reset_reads_written(first, RESET_READS, pending, $sformatf("clear %0d cycles before a core reset",
+                                  2 * trial), completed);
+        if (pending) pending_trials = pending_trials + 1;
+        if (completed) completed_trials = completed_trials + 1;
+      end
+      core_reset_release_read("after a core reset with a clear in flight");
       expect_core_running("after a core reset with a clear in flight");
       expect_counters(0);
 
@@ -3236,6 +3428,25 @@
       finish_traffic(1, 1, 1);
       expect_counters(1);
     end
+    $display("clear_core_reset: %0d trials with the clear pending at the fall, %0d with it acknowledged before",
+             pending_trials, completed_trials);
+    if (pending_trials == 0) fail("clear_core_reset: no trial has the clear pending at the fall");
+
+    // A clear written in the core reset once STATUS shows it
+    ni_before = ni_epoch;
+    core_reset_assert();
+    while (ni_epoch == ni_before) @(posedge core_clk);
+    ahb_poll(REG_STATUS, 32'h3, 32'h3, "core reset seen from hclk");
+    write_in_core_reset(REG_COMMAND, CLEAR_ALL, "a clear written in the core reset");
+    wait_core_cycles(40);
+    core_reset_release_read("after a core reset with a clear written in it");
+    expect_core_running("after a core reset with a clear written in it");
+    expect_counters(0);
+
+    send_push(WORKLOAD);
+    exchange = push_application(1'b0);
+    finish_traffic(1, 1, 1);
+    expect_counters(1);
 
     // A clear whose address phase is sampled at the first hclk edge after
     // the core reset ends
@@ -3261,20 +3472,16 @@
     expect_counters_settled(1);
     expect_idle_status(1, 1);
 
-    // STATUS[1] keeps its value across a core reset with no write, and
-    // STATUS[0] shows the reset
+    // With no write pending, STATUS[1] follows STATUS[0] into the core
+    // reset and stays 1 until the core has its fresh snapshot
     core_reset_assert();
-    seen_reset = 1'b0;
-    for (int read = 0; read < 24; read++) begin
-      ahb_read(REG_STATUS, value);
-      if (value[1] !== 1'b0) fail($sformatf("STATUS reads %h during a core reset with no write", value));
-      seen_reset = seen_reset | value[0];
-    end
-    core_reset_release();
+    index = push_status_reads(RESET_READS);
+    ahb_flush();
+    check_reset_reads_idle(index, RESET_READS, "core reset with no write");
+    core_reset_release_read("after a core reset with no write");
     expect_core_running("after a core reset with no write");
     ahb_read(REG_STATUS, value);
     if (value[1] !== 1'b0) fail($sformatf("STATUS reads %h after a core reset with no write", value));
-    if (seen_reset !== 1'b1) fail("STATUS[0] did not show the core reset");
   endtask
 
   // ====================================================================
@@ -3310,6 +3517,9 @@
       repeat (2 * CROSSING_HCLK) @(posedge hclk);
       release_last_slot(exchange);
       wait_credits(exchange + 1);
+
+      // The first read after the reset, with the core running
+      index = ahb_push_check(REG_STATUS, 32'h2);
       ahb_reset_release();
       release_hclk = hclk_cycle;
       ahb_poll_until(REG_STATUS, 32'h3, 32'h0, release_hclk + CROSSING_HCLK + READ_SLACK_HCLK,
@@ -3356,6 +3566,200 @@
   endtask
 
   // ====================================================================
+  // Tests: STATUS and the sign across both resets and core resets
+  // ====================================================================
+
+  // Sign trials: the first five write ahead of the fall of core_rst_n, the
+  // next in the first hclk cycle after it, once STATUS shows it, and in
+  // the last hclk cycle before the release
+  localparam int SIGN_TRIALS       = 8;
+  localparam int SIGN_AHEAD_TRIALS = 5;
+
+  // Core cycles from the end of the write to the fall. The first two aim
+  // at the write unanswered, the next two at its snapshot answered and not
+  // yet acknowledged, and the last at the write acknowledged.
+  function automatic int sign_offset(input int trial);
+    case (trial)
+      0:       return 0;
+      1:       return 6;
+      2:       return 14;
+      3:       return 18;
+      default: return 40;
+    endcase
+  endfunction
+
+  task automatic wait_neighbour_restart(input int ni_before, input int hop_before, input string what);
+    int waited;
+    waited = 0;
+    while (ni_epoch == ni_before || hop_epoch == hop_before) begin
+      @(posedge core_clk);
+      #(drive_delay_ns);
+      waited = waited + 1;
+      if (waited > 8) fail($sformatf("%s: ni_core_reset or hop_core_reset did not rise", what));
+    end
+  endtask
+
+  // An application in flight whose results are not checked
+  task automatic start_unchecked(input int index);
+    ni_push_exchange(index, 1'b0);
+    hop_push_application(index, UNCHECKED, 0, 1'b1);
+    wait_hop_accepted(hop_accepted + 4 * 8);
+    ahb_flush();
+  endtask
+
+  // The first application after a reset, offered while the ports are
+  // closed, so that its first hop-sum beat is taken as they open
+  task automatic offer_checked(input int index);
+    ni_push_exchange(index, 1'b0);
+    hop_push_application(index, index, 0, 1'b1);
+  endtask
+
+  task automatic finish_checked();
+    finish_traffic(0, 1, 1);
+    expect_counters(1);
+  endtask
+
+  // A write whose data phase ends in the last hclk cycle of a core reset,
+  // with STATUS read right behind it and at the first edge after the rise
+  task automatic core_reset_release_written(input logic [7:0] address, input logic [31:0] data, input string what);
+    int index;
+    int behind;
+    int after;
+    ahb_flush();
+    @(posedge hclk);
+    index = ahb_push_write(address, data);
+    behind = ahb_push_read(REG_STATUS);
+    after = ahb_push_read(REG_STATUS);
+    repeat (2) @(posedge hclk);
+    core_reset_release();
+    ahb_flush();
+    if (ahb_queue_rdata[behind][1] !== 1'b1)
+      fail($sformatf("%s: STATUS reads %h right behind a write in the last cycle of the core reset", what,
+                     ahb_queue_rdata[behind]));
+    if (ahb_queue_rdata[after][1:0] !== 2'b11)
+      fail($sformatf("%s: STATUS reads %h at the first hclk edge after the core reset", what, ahb_queue_rdata[after]));
+  endtask
+
+  task automatic test_both_resets();
+    int lanes;
+    int index;
+    int ni_before;
+    int hop_before;
+    logic [31:0] value;
+    reset_both();
+    check_identity(lanes);
+    configure(case_sign(WORKLOAD));
+    dma_push_clover(WORKLOAD);
+    dma_wait_idle();
+
+    // Both released in one hclk cycle
+    start_unchecked(WORKLOAD);
+    ni_before = ni_epoch;
+    hop_before = hop_epoch;
+    core_reset_assert();
+    ahb_reset_assert();
+    wait_neighbour_restart(ni_before, hop_before, "both resets");
+    offer_checked(WORKLOAD);
+    wait_core_cycles(40);
+    @(posedge hclk);
+    index = ahb_push_read(REG_STATUS);
+    #(AHB_RESET_NS);
+    ahb_hresetn = 1'b1;
+    core_rst_n = 1'b1;
+    ahb_flush();
+    if (ahb_queue_rdata[index][1:0] !== 2'b11)
+      fail($sformatf("STATUS reads %h at the first hclk edge after both resets", ahb_queue_rdata[index]));
+    expect_core_running("after both resets released together");
+    finish_checked();
+
+    // The AHB reset outlasts the core reset, and the core waits with its
+    // ports closed. Bit 0 may still show the core reset.
+    start_unchecked(WORKLOAD);
+    ni_before = ni_epoch;
+    hop_before = hop_epoch;
+    core_reset_assert();
+    ahb_reset_assert();
+    wait_neighbour_restart(ni_before, hop_before, "both resets, the AHB reset last");
+    offer_checked(WORKLOAD);
+    wait_core_cycles(120);
+    core_reset_release();
+    expect_ports_closed(AHB_HOLD_CYCLES / 4, "while the AHB reset holds back the configuration");
+    index = ahb_push_read(REG_STATUS);
+    ahb_reset_release();
+    ahb_flush();
+    value = ahb_queue_rdata[index];
+    if ((value & 32'h1E) !== 32'h2)
+      fail($sformatf("STATUS reads %h at the first edge after an AHB reset that outlasts the core reset", value));
+    expect_core_running("after an AHB reset that outlasts the core reset");
+    finish_checked();
+
+    // The core reset outlasts the AHB reset
+    start_unchecked(WORKLOAD);
+    ni_before = ni_epoch;
+    hop_before = hop_epoch;
+    ahb_reset_assert();
+    core_reset_assert();
+    wait_neighbour_restart(ni_before, hop_before, "both resets, the core reset last");
+    offer_checked(WORKLOAD);
+    wait_core_cycles(120);
+    index = ahb_push_check(REG_STATUS, 32'h3);
+    ahb_reset_release();
+    ahb_flush();
+    wait_core_cycles(40);
+    core_reset_release_read("after a core reset that outlasts the AHB reset");
+    expect_core_running("after a core reset that outlasts the AHB reset");
+    finish_checked();
+  endtask
+
+  // The core holds the other case's sign when each trial writes its own,
+  // so a stale copy shows in the results
+  task automatic sign_trial(input int trial);
+    int target;
+    int other;
+    int first;
+    int ni_before;
+    int hop_before;
+    bit pending;
+    bit completed;
+    logic [31:0] sign;
+    string what;
+    target = (trial % 2 == 0) ? SECOND : WORKLOAD;
+    other = (trial % 2 == 0) ? WORKLOAD : SECOND;
+    sign = {24'h0, case_sign(target)};
+    what = $sformatf("sign trial %0d", trial);
+    dma_push_clover(target);
+    dma_wait_idle();
+    start_unchecked(other);
+
+    ni_before = ni_epoch;
+    hop_before = hop_epoch;
+    if (trial < SIGN_AHEAD_TRIALS) begin
+      write_then_core_reset(REG_BOUNDARY_SIGN, sign, sign_offset(trial), first, pending);
+    end else begin
+      core_reset_assert();
+      if (trial == SIGN_AHEAD_TRIALS) write_in_core_reset(REG_BOUNDARY_SIGN, sign, "a sign written at the fall");
+    end
+    wait_neighbour_restart(ni_before, hop_before, what);
+    offer_checked(target);
+    if (trial == SIGN_AHEAD_TRIALS + 1) begin
+      ahb_poll(REG_STATUS, 32'h3, 32'h3, "core reset seen from hclk");
+      write_in_core_reset(REG_BOUNDARY_SIGN, sign, "a sign written in the core reset");
+    end
+    wait_core_cycles(40);
+    ahb_flush();
+    if (trial < SIGN_AHEAD_TRIALS) check_reset_reads_written(first, RESET_READS, pending, what, completed);
+    if (trial == SIGN_TRIALS - 1) core_reset_release_written(REG_BOUNDARY_SIGN, sign, what);
+    else core_reset_release_read({"after the core reset of ", what});
+    expect_core_running(what);
+    ahb_expect(REG_BOUNDARY_SIGN, sign);
+    finish_checked();
+  endtask
+
+  task automatic test_sign_core_reset();
+    for (int trial = 0; trial < SIGN_TRIALS; trial++) sign_trial(trial);
+  endtask
+
+  // ====================================================================
   // Run
   // ====================================================================
 
@@ -3434,9 +3838,10 @@
   initial begin : run_core_reset
     wait (setup_done);
     if (test_name == "core_reset") begin
-      cycle_limit = 60000;
+      cycle_limit = 90000;
       test_core_reset();
       test_clear_core_reset();
+      test_sign_core_reset();
       pass();
     end
   end
@@ -3447,6 +3852,7 @@
       cycle_limit = 75000;
       test_ahb_reset();
       test_clear_ahb_reset();
+      test_both_resets();
       pass();
     end
   end
