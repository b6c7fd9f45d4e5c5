--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -179,6 +179,19 @@
         satd_cache[i][j] = -1;
     endfunction
 
+    // Same content, with quarter_only set to the value given
+    function Block copy(bit quarter);
+      Block other = new();
+      other.desc       = desc;
+      other.desc[125]  = quarter;
+      other.window     = window;
+      other.source     = source;
+      other.win_error  = win_error;
+      other.src_error  = src_error;
+      other.satd_cache = satd_cache;
+      return other;
+    endfunction
+
     function int mv_col();  return int'($signed(desc[15:0]));  endfunction
     function int mv_row();  return int'($signed(desc[31:16])); endfunction
     function int p0_col();  return int'($signed(desc[47:32])); endfunction
@@ -190,6 +203,7 @@
     function int lambda();  return int'(desc[115:100]);        endfunction
     function bit use_def(); return desc[116];                  endfunction
     function int tag();     return int'(desc[124:117]);        endfunction
+    function bit quarter_only(); return desc[125];             endfunction
 
     function bit malformed_desc();
       return filt_x() == 3 || filt_y() == 3
@@ -361,6 +375,8 @@
     int          phase_seen [2][3][8];
     bit          tie_seen [5][5];
     int          caps [3];
+    int          empties [3];
+    bit          quarter;
     int          offset_skips [4];
     int          vector_skips [4];
     int          visited_skips;
@@ -387,6 +403,8 @@
       foreach (tie_seen[i, j])
         tie_seen[i][j] = 0;
       caps          = '{0, 0, 0};
+      empties       = '{0, 0, 0};
+      quarter       = 0;
       offset_skips  = '{0, 0, 0, 0};
       vector_skips  = '{0, 0, 0, 0};
       visited_skips = 0;
@@ -428,6 +446,7 @@
       int          row;
       int          fx;
       int          fy;
+      int          levels;
 
       // Directions in tie order: up, left, right, down
       steps       = '{4, 2, 1};
@@ -436,6 +455,7 @@
       issue_order = '{0, 3, 1, 2};
 
       outcome = new();
+      outcome.quarter = b.quarter_only();
       if (b.malformed()) begin
         outcome.malformed = 1;
         outcome.result    = {1'b1, b.desc[124:117], 23'h7FFFFF, b.desc[31:16], b.desc[15:0]};
@@ -460,7 +480,9 @@
       outcome.phase_seen[0][fx][0] += 1;
       outcome.phase_seen[1][fy][0] += 1;
 
-      for (int level = 0; level < 3; level++) begin
+      // A quarter_only block ends after the quarter-sample precision
+      levels = b.quarter_only() ? 2 : 3;
+      for (int level = 0; level < levels; level++) begin
         s = steps[level];
         moves = 0;
         forever begin
@@ -482,6 +504,7 @@
           end
           if (!(present[0] || present[1] || present[2] || present[3])) begin
             outcome.empty++;
+            outcome.empties[level]++;
             break;
           end
 
@@ -557,10 +580,20 @@
   class Generator;
     int unsigned state;
     int          next_tag;
+    int unsigned quarter_state;
+    int          quarter_percent;
 
+    // quarter_only is drawn from a stream of its own, so that every other
+    // draw is the same as in release 1.1
     function new();
-      state    = 32'h2545_F491;
-      next_tag = 1;
+      state           = 32'h2545_F491;
+      next_tag        = 1;
+      quarter_state   = 32'h1B87_3593;
+      quarter_percent = 33;
+    endfunction
+
+    function bit quarter_draw();
+      return int'(next_random(quarter_state) % 100) < quarter_percent;
     endfunction
 
     function void seed(int unsigned value);
@@ -596,6 +629,7 @@
       d[116]     = use_def;
       d[124:117] = 8'(next_tag);
       d[127:125] = 3'(rnd(0, 7));
+      d[125]     = quarter_draw();
       next_tag = (next_tag + 1) % 256;
       return d;
     endfunction
@@ -750,6 +784,9 @@
         b.desc[95:32] = {16'(mv_row + dy), 16'(mv_col + dx), 16'(mv_row + distance), 16'(mv_col - distance)};
       b.desc[115:100] = 16'd1024;
       b.desc[116] = 1'b0;
+
+      // Odd offsets are reached only at eighth sample
+      b.desc[125] = 1'b0;
       return b;
     endfunction
 
@@ -923,6 +960,8 @@
 
   task automatic finish_run();
     check_reads_at_end();
+    $display("%s: %0d quarter_only blocks, %0d periods checked, %0d results short of the eighth-sample one", test_name,
+             quarter_blocks, quarter_periods, quarter_changed);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1150,6 +1189,14 @@
   longint       workload_last     = 0;
   int           workload_blocks   = 0;
 
+  // quarter_only blocks
+  int           quarter_blocks    = 0;
+  int           quarter_periods   = 0;
+  int           quarter_changed   = 0;
+  int           quarter_caps      = 0;
+  int           quarter_empty     = 0;
+  int           quarter_malformed = 0;
+
   // Memory reads, from the read counters of the register file models
   int unsigned  reads_settled [fme_tb_memories::MEMORIES] = '{default: 0};
   int unsigned  reads_base    [fme_tb_memories::MEMORIES] = '{default: 0};
@@ -1322,12 +1369,14 @@
     SearchResult outcome;
     SearchResult best;
     real         start_time;
+    SearchResult full;
     int          chosen;
     int          measured;
     int          expected_period;
     int          latency;
     bit          must;
     bit          may;
+    bit          period_done;
 
     results++;
     last_result_cycle = cycle;
@@ -1351,6 +1400,7 @@
     if (best == null)
       best = e.outcome(versions.size() - 1, versions[versions.size() - 1]);
     start_time = appear_time - (best.period - 1) * clk_period;
+    period_done = 0;
     if (chosen < 0) begin
       // Two format strings, because a concatenated one is read as a number
       // by Verilator
@@ -1399,6 +1449,7 @@
         fail($sformatf("result %0d tag %0d: block period %0d cycles, expected %0d (sum P %0d, B %0d, E %0d)", results,
                        e.block.tag(), measured, expected_period, outcome.sum_p, outcome.batches, outcome.empty));
       period_checked++;
+      period_done = 1;
       if (must)
         write_waits++;
       if (e.has_file) begin
@@ -1452,6 +1503,20 @@
     if (outcome.plus8 != 0)
       overlap_beats += win_beats - beats_at_appear;
     beats_at_appear = win_beats;
+
+    // quarter_only blocks, and whether the eighth-sample precision would
+    // have moved the result
+    if (outcome.quarter && outcome.malformed) begin
+      quarter_malformed++;
+    end else if (outcome.quarter) begin
+      quarter_blocks++;
+      quarter_periods += int'(period_done);
+      quarter_caps += outcome.caps[1];
+      quarter_empty += outcome.empties[1];
+      full = search(e.block.copy(0), versions[(chosen < 0) ? versions.size() - 1 : chosen]);
+      if (full.result != outcome.result)
+        quarter_changed++;
+    end
   endfunction
 
   // ------------------------------------------------------------------
@@ -2070,10 +2135,11 @@
       outcomes.delete(best);
     end
 
-    // Valley windows from seeds that reach the cap at steps 2 and 1
+    // Valley windows from seeds that reach the cap at steps 2 and 1. The
+    // seeds were picked for the full search, so quarter_only is cleared.
     foreach (valley_seeds[i]) begin
       gen.seed(valley_seeds[i]);
-      chosen.insert(2 * i + 1, gen.valley_block());
+      chosen.insert(2 * i + 1, gen.valley_block().copy(0));
     end
 
     foreach (chosen[i])
@@ -2930,7 +2996,7 @@
   logic [63:0] case_words [CASE_WORDS];
   logic [63:0] table_words [65];
 
-  task automatic run_cases(string stem, bit workload);
+  task automatic run_cases(string folder, string stem, bit workload);
     string        case_file;
     string        table_file;
     int           fd;
@@ -2940,8 +3006,8 @@
     file_record_t record;
     real          mean;
 
-    case_file = {"tests/cases/", stem, ".hex"};
-    table_file = {"tests/cases/", stem, "_tables.hex"};
+    case_file = {folder, stem, ".hex"};
+    table_file = {folder, stem, "_tables.hex"};
     foreach (case_words[i])
       case_words[i] = '0;
     foreach (table_words[i])
@@ -3010,6 +3076,101 @@
   endtask
 
   // ==================================================================
+  // Test: quarter
+  // ==================================================================
+
+  task automatic test_quarter();
+    Block blocks [$];
+    Block restart [$];
+    Block b;
+    int   base;
+    int   count;
+    int   malformed_before;
+
+    run_cases("eco/cases/", "golden_quarter", 0);
+    watchdog_ns = $realtime + 250000.0;
+
+    // Two queued descriptors with different bits, then the other order, so
+    // that each queue entry holds each value beside the other
+    for (int order = 0; order < 2; order++) begin
+      b = gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-7, 7) | 1, rnd(-7, 7) | 1);
+      blocks = {b.copy(order == 0), b.copy(order != 0)};
+      count = descs_taken;
+      base = results;
+      foreach (blocks[i])
+        desc_queue.push_back(blocks[i].desc);
+      wait_cycles(60);
+      if (descs_taken - count != 2)
+        fail($sformatf("%0d of 2 descriptors queued ahead of their windows", descs_taken - count));
+      foreach (blocks[i]) begin
+        send_window(blocks[i], 96, 95);
+        send_source(blocks[i], 64, 63);
+      end
+      wait_results(base + 2);
+    end
+
+    // Each block with the bit set and then clear
+    blocks.delete();
+    for (int i = 0; i < 3; i++) begin
+      b = gen.target_block(rnd(0, 2), rnd(0, 2), rnd(-8, 8), rnd(-8, 8));
+      blocks.push_back(b.copy(1));
+      blocks.push_back(b.copy(0));
+    end
+
+    // Rate-driven ties and long valleys at quarter sample
+    for (int i = 0; i < 3; i++)
+      blocks.push_back(gen.flat_block().copy(1));
+    for (int i = 0; i < 2; i++)
+      blocks.push_back(gen.valley_block().copy(1));
+
+    // Malformed with either bit value, and the ignored bits set
+    b = gen.target_block(1, 1, 1, 1);
+    b.desc[99:98] = 2'd3;
+    blocks.push_back(b.copy(1));
+    blocks.push_back(b.copy(0));
+    b = gen.target_block(rnd(0, 2), rnd(0, 2), 5, -3);
+    b.desc[127:126] = 2'b11;
+    blocks.push_back(b.copy(1));
+    blocks.push_back(b.copy(0));
+
+    malformed_before = malformed_seen;
+    base = results;
+    foreach (blocks[i])
+      send_block(blocks[i]);
+    wait_results(base + blocks.size());
+    if (malformed_seen != malformed_before + 2)
+      fail($sformatf("%0d malformed results, expected 2", malformed_seen - malformed_before));
+
+    // Core reset in the middle of a quarter_only block. The restart blocks
+    // change the bit, so the new block must load it again.
+    base = results;
+    send_block(gen.target_block(rnd(0, 2), rnd(0, 2), 8, -8).copy(1));
+    while (expect_queue.size() == 0)
+      @(posedge clk);
+    wait_cycles(400);
+    if (results != base || res_valid)
+      fail("bench: the quarter_only block ended before the core reset");
+    b = gen.target_block(rnd(0, 2), rnd(0, 2), 3, 5);
+    restart = {b.copy(0), b.copy(1), gen.target_block(rnd(0, 2), rnd(0, 2), -5, 7).copy(1)};
+    core_reset(6, restart);
+    wait_results(base + 3);
+
+    if (quarter_caps == 0)
+      fail("no quarter_only block reached the three-move cap at quarter sample");
+    if (quarter_empty == 0)
+      fail("no quarter_only block met an empty batch at quarter sample");
+    if (quarter_malformed < 3)
+      fail($sformatf("only %0d malformed quarter_only blocks", quarter_malformed));
+    if (quarter_changed < quarter_blocks / 2)
+      fail($sformatf("only %0d of %0d quarter_only results differ from the full search", quarter_changed,
+                     quarter_blocks));
+    if (quarter_periods < quarter_blocks - 6)
+      fail($sformatf("only %0d of %0d quarter_only block periods checked", quarter_periods, quarter_blocks));
+    $display("quarter: %0d results, %0d quarter_only, %0d caps and %0d empty batches at quarter sample, %0d periods checked",
+             results, quarter_blocks, quarter_caps, quarter_empty, period_checked);
+  endtask
+
+  // ==================================================================
   // Run selection
   // ==================================================================
 
@@ -3024,6 +3185,7 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    void'($value$plusargs("quarter_percent=%d", gen.quarter_percent));
     case (test_name)
       "filters":      test_filters();
       "search":       test_search();
@@ -3034,8 +3196,9 @@
       "tables":       test_tables();
       "apb_reset":    test_apb_reset();
       "core_reset":   test_core_reset();
-      "golden":       run_cases("golden", 0);
-      "workload":     run_cases("workload", 1);
+      "golden":       run_cases("tests/cases/", "golden", 0);
+      "workload":     run_cases("tests/cases/", "workload", 1);
+      "quarter":      test_quarter();
       default:        fail($sformatf("unknown test '%s'", test_name));
     endcase
 
