diff -ruN a/tests/cases/oldest_age_dropped/fails.txt b/tests/cases/oldest_age_dropped/fails.txt
--- a/tests/cases/oldest_age_dropped/fails.txt
+++ b/tests/cases/oldest_age_dropped/fails.txt
@@ -0,0 +1,3 @@
+^SEARCH oldest_age_dropped: no output differs within 12 cycles of reset
+^FAIL oldest_age_dropped: the proof ended UNKNOWN
+failed assertion at merger_miter\.sv:[0-9]+: assert \(u_design\.age_count\[k\] == u_mutant\.age_count\[k\]\);
diff -ruN a/tests/cases/oldest_age_dropped/mutation.sed b/tests/cases/oldest_age_dropped/mutation.sed
--- a/tests/cases/oldest_age_dropped/mutation.sed
+++ b/tests/cases/oldest_age_dropped/mutation.sed
@@ -0,0 +1,7 @@
+# ----------------------------------------------------------------------------
+# mutation.sed  Age 15 counts lost as a walk starts
+# ----------------------------------------------------------------------------
+
+# The bound differs only once a region has stayed open for 16 tracks, far
+# beyond the search, so the induction step must reject this copy.
+s/^      for (int k = 1; k < AGES; k++) begin$/      for (int k = 1; k < AGES - 1; k++) begin/
diff -ruN a/tests/formal/merger_miter.sby b/tests/formal/merger_miter.sby
--- a/tests/formal/merger_miter.sby
+++ b/tests/formal/merger_miter.sby
@@ -30,6 +30,11 @@
 pad_walk_table_search:     read_slang --top merger_miter -G PAD_WALK=1 -G INVARIANTS=0 -G TABLE=1 merger_miter.sv msd_merger.sv msd_merger_mutant.sv msd_region_table.sv sram_512x32.sv sram_macro_model.sv
 pad_walk_table_proof:      read_slang --top merger_miter -G PAD_WALK=1 -G INVARIANTS=1 -G TABLE=1 merger_miter.sv msd_merger.sv msd_merger_mutant.sv msd_region_table.sv sram_512x32.sv sram_macro_model.sv
 
+# The merger's own checks of its age counts are removed from both copies.
+# They are protocol checks of the merger, not part of the equivalence, and
+# the free inputs of the miter break them. The miter's own asserts stay.
+chformal -remove a:src=*msd_merger*.sv*
+
 # The region table's own check of its free finder is removed. It is not part
 # of the equivalence, and proving it would need the merger's protocol.
 table: chformal -remove a:src=*msd_region_table.sv*
diff -ruN a/tests/formal/merger_miter.sv b/tests/formal/merger_miter.sv
--- a/tests/formal/merger_miter.sv
+++ b/tests/formal/merger_miter.sv
@@ -328,13 +328,11 @@
     logic window_limit;
     logic window_near;
     logic window_step;
-    logic window_fold;
 
     assign idle         = u_design.state == u_design.STATE_IDLE;
     assign window_limit = idle || (u_design.in_wrap && u_design.wrap_step <= 5'd0);
     assign window_near  = idle || (u_design.in_wrap && u_design.wrap_step <= 5'd1);
     assign window_step  = idle || (u_design.in_wrap && u_design.wrap_step <= 5'd2);
-    assign window_fold  = idle || (u_design.in_wrap && u_design.wrap_step <= 5'd3);
 
     // Walk control
     always_comb begin
@@ -464,24 +462,28 @@
     end
 
     // Release bound
+    // The counts take the keys of a step only with d_valid, which is low
+    // while m_entry, m_num and absorbed may differ, so they need no window.
     always_comb begin
-      assert (u_design.fold_valid == u_mutant.fold_valid);
-      assert ((PAD_WALK && window_fold) || u_design.fold_first == u_mutant.fold_first);
-      assert ((PAD_WALK && window_fold) || u_design.fold_address == u_mutant.fold_address);
-      assert (!(PAD_WALK && window_fold) || !u_design.fold_valid);
-      assert (u_design.open_valid == u_mutant.open_valid);
-      assert (u_design.open_track == u_mutant.open_track);
-      assert (u_design.open_address == u_mutant.open_address);
-      assert (u_design.start_valid == u_mutant.start_valid);
-      assert (u_design.start_track == u_mutant.start_track);
-      assert (u_design.start_address == u_mutant.start_address);
+      assert (u_design.count_track == u_mutant.count_track);
+      for (int k = 0; k < 17; k++) begin
+        assert (u_design.age_count[k] == u_mutant.age_count[k]);
+      end
+      for (int k = 0; k < 3; k++) begin
+        assert (u_design.age_low[k] == u_mutant.age_low[k]);
+        for (int b = 0; b < 32; b++) begin
+          assert (u_design.age_bucket[k][b] == u_mutant.age_bucket[k][b]);
+        end
+      end
+      assert (u_design.term_valid == u_mutant.term_valid);
+      assert (u_design.term_track == u_mutant.term_track);
+      assert (u_design.term_address == u_mutant.term_address);
       assert (u_design.i_late == u_mutant.i_late);
       assert (u_design.walked == u_mutant.walked);
       assert (u_design.walk_track_term == u_mutant.walk_track_term);
       assert (u_design.walk_address_term == u_mutant.walk_address_term);
     end
 
-
     // Region table registers
     // Equal in every cycle, since the table takes the operands that may
     // differ only with their strobes. The merger's signals to the table are
diff -ruN a/tests/formal/run b/tests/formal/run
--- a/tests/formal/run
+++ b/tests/formal/run
@@ -105,9 +105,17 @@
         ;;
 esac
 
-# Induction over two steps with every register pair held equal
-run_task proof 1200
+# Induction over two steps with every register pair held equal. With
+# release 1.1's age counts the proof with the region table took 1,025 s of
+# the 1,200 s limit on this machine, so the limit is doubled.
+run_task proof 2400
 grep -E 'Temporal induction|summary: engine' "$out/proof.log" | sed 's/^.*\] *//; s/^/  /'
+
+# A failed step names the miter line, so the register pair that broke is shown
+grep -oE 'Assert failed in merger_miter: merger_miter\.sv:[0-9]+' "$out/proof.log" | grep -oE '[0-9]+$' | sort -un |
+    while read -r line; do
+        echo "  failed assertion at merger_miter.sv:$line: $(sed -n "${line}s/^ *//p" tests/formal/merger_miter.sv)"
+    done
 [ "$status" = PASS ] || fail "the proof ended $status (see $out/proof.log)"
 scope="every output in every cycle"
 [ "$mutant" = pad_walk ] && scope="every output, write and insertion data with their strobes"
diff -ruN a/tests/formal/targets.mk b/tests/formal/targets.mk
--- a/tests/formal/targets.mk
+++ b/tests/formal/targets.mk
@@ -30,3 +30,4 @@
 mutant-proofs-case:
 	tests/formal/run_case pad_walk_never_loaded pad_walk
 	tests/formal/run_case table_written_while_idle pad_walk_table
+	tests/formal/run_case oldest_age_dropped pad_walk
