--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -1817,6 +1817,162 @@
   endtask
 
   // ==================================================================
+  // Power-up
+  // ==================================================================
+
+  // Order of the two resets at power-up
+  typedef enum {
+    CORE_WITH,
+    CORE_FIRST,
+    CORE_INSIDE,
+    CORE_ACROSS,
+    CORE_AFTER
+  } power_order_t;
+
+  string power_order_names [5] = '{"falls with presetn", "ends before presetn falls", "lies inside presetn",
+                                   "rises after presetn", "falls after presetn rises"};
+
+  // Pin edges of the power-up, in ns
+  real core_low_time  = 0.0;
+  real core_high_time = 0.0;
+  real apb_low_time   = 0.0;
+  real apb_high_time  = 0.0;
+
+  // Shortest legal pulses: rst_n low on exactly three clk edges, presetn
+  // low on exactly cycles pclk edges, each changed on a falling edge
+  task automatic hold_core_reset();
+    repeat (3) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1;
+    core_high_time = $realtime;
+  endtask
+
+  task automatic hold_apb_reset(input int cycles);
+    repeat (cycles) @(posedge pclk);
+    @(negedge pclk);
+    presetn = 1;
+    apb_high_time = $realtime;
+  endtask
+
+  task automatic core_pulse();
+    @(negedge clk);
+    rst_n = 0;
+    core_low_time = $realtime;
+    hold_core_reset();
+  endtask
+
+  task automatic apb_pulse(input int cycles);
+    @(negedge pclk);
+    presetn = 0;
+    apb_low_time = $realtime;
+    hold_apb_reset(cycles);
+  endtask
+
+  // Minimum resets from power-up, the bus idle for idle_cycles pclk
+  // edges after the later release, then a STATUS read
+  task automatic power_up(input int apb_cycles, input power_order_t order, input int idle_cycles);
+    int  bound;
+    int  waits;
+    int  data;
+    bit  error;
+    bit  ready;
+    real advance;
+
+    // Resets
+    case (order)
+      CORE_WITH:
+        fork
+          hold_core_reset();
+          hold_apb_reset(apb_cycles);
+        join
+      CORE_FIRST: begin
+        presetn = 1;
+        hold_core_reset();
+        @(posedge pclk);
+        apb_pulse(apb_cycles);
+      end
+      CORE_INSIDE: begin
+        rst_n = 1;
+        fork
+          hold_apb_reset(apb_cycles);
+          begin
+            @(posedge pclk);
+            core_pulse();
+          end
+        join
+      end
+      CORE_ACROSS: begin
+        rst_n = 1;
+        advance = PCLK_PERIOD / 2.0 - 1.5 * clk_period;
+        fork
+          hold_apb_reset(apb_cycles);
+          begin
+            repeat (apb_cycles) @(posedge pclk);
+            if (advance > 0.0)
+              #(advance);
+            core_pulse();
+          end
+        join
+      end
+      CORE_AFTER: begin
+        rst_n = 1;
+        hold_apb_reset(apb_cycles);
+        repeat (2) @(posedge pclk);
+        core_pulse();
+      end
+    endcase
+
+    // Wait states allowed. A read is launched on the edge that ends its
+    // setup phase. The request synchronizer takes it on the next two clk
+    // edges and the core raises the acknowledge two edges later, so the
+    // acknowledge is high within 4 clk periods. The acknowledge
+    // synchronizer and the PREADY register then take three pclk edges,
+    // which gives 3 + floor(4 clk / pclk) wait states, 3 at 889 ps.
+    // After presetn rises the slave stays in reset for two pclk edges and
+    // then waits two more to see the acknowledge low, so an access set up
+    // on the fourth edge or later must get no extra wait. The idle spans
+    // of the runs are 7 to 29 edges.
+    bound = 3 + int'($floor(4.0 * clk_period / PCLK_PERIOD));
+
+    // First access
+    repeat (idle_cycles) @(posedge pclk);
+    apb_psel    <= 1;
+    apb_penable <= 0;
+    apb_pwrite  <= 0;
+    apb_paddr   <= 12'h104;
+    apb_pwdata  <= '0;
+    @(posedge pclk);
+    apb_penable <= 1;
+    waits = 0;
+    ready = 0;
+    while (!ready && waits <= bound + 20) begin
+      @(posedge pclk);
+      ready = apb_pready;
+      if (!ready)
+        waits++;
+    end
+    data  = apb_prdata;
+    error = apb_pslverr;
+    apb_psel    <= 0;
+    apb_penable <= 0;
+    @(posedge pclk);
+
+    // Checks
+    $display("power-up: rst_n low %0.3f to %0.3f ns, presetn low %0.3f to %0.3f ns (%0d cycles), %s",
+             core_low_time, core_high_time, apb_low_time, apb_high_time, apb_cycles, power_order_names[order]);
+    $display("power-up: STATUS read set up %0d pclk edges after the later release, %0d wait states, bound %0d",
+             idle_cycles, waits, bound);
+    if (!ready)
+      fail($sformatf("first access after power-up: no PREADY after %0d wait states, bound %0d", waits, bound));
+    else if (waits > bound)
+      fail($sformatf("first access after power-up: %0d wait states, bound %0d", waits, bound));
+    else if (error)
+      fail("first access after power-up: PSLVERR");
+    else if (data != 0)
+      fail($sformatf("first access after power-up: STATUS %03hh, expected 000h", data));
+  endtask
+
+  // ==================================================================
   // Blocks
   // ==================================================================
 
@@ -2921,6 +3077,186 @@
   endtask
 
   // ==================================================================
+  // Test: read_reset
+  // ==================================================================
+
+  localparam int STATUS_FULL = 'h107;
+
+  real clk_edge_time    = 0.0;
+  real clk_half_period  = 0.0;
+  real pready_rise_time = 0.0;
+
+  always @(clk) begin
+    clk_half_period = $realtime - clk_edge_time;
+    clk_edge_time   = $realtime;
+  end
+
+  always @(posedge apb_pready)
+    pready_rise_time = $realtime;
+
+  // Read counts by when rst_n fell, and by what the read returned
+  string timing_names [4]  = '{"before the setup edge", "two or more pclk cycles before PREADY",
+                               "less than two pclk cycles before PREADY", "after PREADY"};
+  string outcome_names [3] = '{"107h", "000h", "PSLVERR"};
+  int    timing_count [4]  = '{0, 0, 0, 0};
+  int    outcome_count [3] = '{0, 0, 0};
+
+  // Move t 30 ps later when it lies within 20 ps of a clk edge, so that
+  // the reset synchronizer takes the rst_n edge on a defined clk edge.
+  function automatic real clear_of_clk(real t);
+    real phase;
+    phase = t - clk_edge_time;
+    phase = phase - clk_half_period * $floor(phase / clk_half_period);
+    if (phase < 0.02 || phase > clk_half_period - 0.02)
+      return t + 0.03;
+    return t;
+  endfunction
+
+  // Set the three sticky bits with a malformed block whose window and
+  // source end early, and leave the next block in its search
+  task automatic load_status(Block sticky_block, Block busy_block);
+    int base;
+    base = results;
+    send_window(sticky_block, 1, 0);
+    send_source(sticky_block, 1, 0);
+    desc_queue.push_back(sticky_block.desc);
+    send_block(busy_block);
+    wait_results(base + 1);
+    while (win_queue.size() != 0 || src_queue.size() != 0 || desc_queue.size() != 0 || s_win_tvalid || s_src_tvalid
+           || desc_valid)
+      @(posedge clk);
+    wait_cycles(20);
+    apb_check('h104, 1);
+
+    // The slave launches a read only once it has seen the acknowledge of
+    // the last one low for two cycles. Waiting here lets every swept read
+    // launch on the pclk edge after its setup edge.
+    repeat (3) @(posedge pclk);
+  endtask
+
+  // STATUS read with rst_n falling offset ns after its setup edge
+  task automatic swept_read(real offset, real low_ns);
+    int  data;
+    bit  error;
+    int  lead;
+    int  timing;
+    real base;
+    real started;
+    real done;
+    real fall;
+    real after_fall;
+
+    // Setup edge late enough for rst_n to fall before it
+    lead = int'($ceil((1.0 - offset) / PCLK_PERIOD));
+    if (lead < 1)
+      lead = 1;
+    @(posedge pclk);
+    base = $realtime;
+    fork
+      begin
+        repeat (lead - 1) @(posedge pclk);
+        apb_access(0, 'h104, 0, data, error, started, done);
+      end
+      begin
+        #(clear_of_clk(base + lead * PCLK_PERIOD + offset) - $realtime);
+        rst_n = 0;
+        core_fall_time = $realtime;
+        #(clear_of_clk($realtime + low_ns) - $realtime);
+        rst_n = 1;
+        core_rise_time = $realtime;
+      end
+    join
+    fall = core_fall_time;
+    after_fall = pready_rise_time - fall;
+    if (done < 0.0) begin
+      fail($sformatf("STATUS read with rst_n falling %0.2f ns after its setup edge was abandoned", offset));
+      return;
+    end
+
+    // Class by timing and outcome
+    if (fall <= started)
+      timing = 0;
+    else if (fall >= pready_rise_time)
+      timing = 3;
+    else if (after_fall < 2.0 * PCLK_PERIOD)
+      timing = 2;
+    else
+      timing = 1;
+    timing_count[timing]++;
+    if (error)
+      outcome_count[2]++;
+    else if (data == STATUS_FULL)
+      outcome_count[0]++;
+    else if (data == 0)
+      outcome_count[1]++;
+
+    // Checks
+    judge_access("read", 'h104, started, error);
+    if (!error && data != STATUS_FULL && data != 0)
+      fail($sformatf("STATUS read with rst_n falling %0.2f ns after its setup edge: %03hh, neither %03hh nor 000h",
+                     offset, data, STATUS_FULL));
+    else if (!error && after_fall < 2.0 * PCLK_PERIOD && data != STATUS_FULL)
+      fail($sformatf("STATUS read with PREADY rising %0.2f ns after rst_n fell: %03hh, expected %03hh (before reset)",
+                     after_fall, data, STATUS_FULL));
+    else if (!error && timing == 0 && data != 0)
+      fail($sformatf("STATUS read started %0.2f ns after rst_n fell: %03hh, expected 000h", started - fall, data));
+
+    // A reset of three clk edges ends before the monitor drops the reads
+    // of the aborted block, so they are dropped here once the core is
+    // idle.
+    repeat (4) @(posedge pclk);
+    reads_base = reads_settled;
+  endtask
+
+  task automatic test_read_reset();
+    RateTables tables;
+    Block      sticky_block;
+    Block      busy_block;
+    real       low_ns [2];
+    real       first [2];
+    real       step [2];
+    int        count [2];
+    int        reads;
+    string     summary;
+
+    // Three clk cycles, then long enough that the APB side must refuse
+    // a read started more than four pclk cycles into the reset
+    low_ns = '{3.0 * clk_period, 6.0 * PCLK_PERIOD};
+    first  = '{-16.05, -56.05};
+    step   = '{0.2, 0.3};
+    count  = '{311, 341};
+    reads  = count[0] + count[1];
+    watchdog_ns = 100000.0 + reads * 1000.0;
+
+    tables = gen.default_tables();
+    reset_both();
+    write_tables(tables);
+    sticky_block = gen.target_block(0, 0, 1, 1);
+    sticky_block.desc[97:96] = 2'd3;
+    busy_block = gen.target_block(1, 2, 2, -1);
+
+    for (int length = 0; length < 2; length++)
+      for (int i = 0; i < count[length]; i++) begin
+        load_status(sticky_block, busy_block);
+        swept_read(first[length] + i * step[length], low_ns[length]);
+      end
+    apb_check('h104);
+
+    summary = {$sformatf("read_reset: %0d reads, rst_n fell %s in %0d, %s in %0d, %s in %0d, %s in %0d; ", reads,
+                         timing_names[0], timing_count[0], timing_names[1], timing_count[1], timing_names[2],
+                         timing_count[2], timing_names[3], timing_count[3]),
+               $sformatf("%0d returned %s, %0d %s, %0d %s", outcome_count[0], outcome_names[0], outcome_count[1],
+                         outcome_names[1], outcome_count[2], outcome_names[2])};
+    $display("%s", summary);
+    foreach (timing_count[i])
+      if (timing_count[i] == 0)
+        fail($sformatf("bench: no read with rst_n falling %s", timing_names[i]));
+    foreach (outcome_count[i])
+      if (outcome_count[i] == 0)
+        fail($sformatf("bench: no read returned %s", outcome_names[i]));
+  endtask
+
+  // ==================================================================
   // Tests: golden and workload case files
   // ==================================================================
 
@@ -3024,6 +3360,24 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+
+    // Power-up of each run, five of them the plain case
+    case (test_name)
+      "filters":      power_up(3, CORE_WITH, 7);
+      "search":       power_up(3, CORE_WITH, 29);
+      "edges":        power_up(3, CORE_WITH, 12);
+      "reuse":        power_up(3, CORE_WITH, 18);
+      "backpressure": power_up(4, CORE_WITH, 9);
+      "framing":      power_up(5, CORE_WITH, 23);
+      "tables":       power_up(3, CORE_FIRST, 7);
+      "apb_reset":    power_up(3, CORE_INSIDE, 10);
+      "core_reset":   power_up(3, CORE_ACROSS, 7);
+      "golden":       power_up(3, CORE_AFTER, 14);
+      "workload":     power_up(3, CORE_WITH, 25);
+      "read_reset":   power_up(5, CORE_WITH, 7);
+      default:        power_up(3, CORE_WITH, 11);
+    endcase
+
     case (test_name)
       "filters":      test_filters();
       "search":       test_search();
@@ -3034,6 +3388,7 @@
       "tables":       test_tables();
       "apb_reset":    test_apb_reset();
       "core_reset":   test_core_reset();
+      "read_reset":   test_read_reset();
       "golden":       run_cases("golden", 0);
       "workload":     run_cases("workload", 1);
       default:        fail($sformatf("unknown test '%s'", test_name));
