diff --git a/rtl/msd_event_fifo.sv b/rtl/msd_event_fifo.sv
index ccf5747..317fb13 100644
--- a/rtl/msd_event_fifo.sv
+++ b/rtl/msd_event_fifo.sv
@@ -25,7 +25,9 @@ module msd_event_fifo (
   // Each side leaves its reset not ready and holds its pointer at zero. A side becomes ready once it
   // has seen the other side holding, and it holds while it is not ready or while the other side is
   // not ready. Every hold therefore lasts until the other side has seen it, so a short reset on a
-  // slow clock is never missed, and neither side resumes against a pointer not yet cleared.
+  // slow clock is never missed, and neither side resumes against a pointer not yet cleared. The Gray
+  // copy of the read pointer is the one exception, kept through a read-side reset until the write
+  // side holds.
   logic write_ready;
   logic write_hold;
   logic write_blocked;
@@ -88,7 +90,7 @@ module msd_event_fifo (
   // Pointer crossings
   // ==========================================================================
 
-  // A pointer cleared by an asynchronous reset can jump in several Gray bits at once. Each crossing
+  // A pointer cleared by a reset or a hold can jump in several Gray bits at once. Each crossing
   // therefore has one register after its synchronizer (the room flags on the write side), so the
   // jump arrives no earlier than the hold that masks it.
   logic [4:0] write_binary;
@@ -167,8 +169,10 @@ module msd_event_fifo (
   assign write_next   = write_binary + 5'd1;
 
   // Room for the next cycle, from the write pointer that this cycle leaves and the read position
-  // that the next edge loads. A record leaves one entry free for a marker.
-  assign write_following = write_blocked ? 5'd0 : (write_enable ? write_next : write_binary);
+  // that the next edge loads. A record leaves one entry free for a marker. A hold ends with both
+  // pointers at zero, so both flags are set while the write side is blocked. The read position can
+  // reach zero in the same edge as the handshake bit that ends the hold, and is not used then.
+  assign write_following = write_enable ? write_next : write_binary;
   assign used_following  = write_following - read_gray_binary;
 
   always_ff @(posedge clk_write or negedge rst_write_n) begin
@@ -176,8 +180,8 @@ module msd_event_fifo (
       room_record <= 1'b1;
       room_marker <= 1'b1;
     end else begin
-      room_record <= used_following < 5'd15;
-      room_marker <= used_following < 5'd16;
+      room_record <= write_blocked | (used_following < 5'd15);
+      room_marker <= write_blocked | (used_following < 5'd16);
     end
   end
 
@@ -196,12 +200,13 @@ module msd_event_fifo (
     end
   end
 
-  // Write pointer
+  // Write pointer. It clears with the hold, one cycle after a read-side reset is seen, so that the
+  // flushed entries can still be counted from it.
   always_ff @(posedge clk_write or negedge rst_write_n) begin
     if (!rst_write_n) begin
       write_binary <= 5'd0;
       write_gray   <= 5'd0;
-    end else if (write_blocked) begin
+    end else if (write_hold) begin
       write_binary <= 5'd0;
       write_gray   <= 5'd0;
     end else if (write_enable) begin
@@ -223,16 +228,33 @@ module msd_event_fifo (
   // Write-side counters
   // ==========================================================================
 
-  // Records and markers turned away, a held marker flushed by a reset, and a record lost in the builder
-  logic       incoming_drop;
-  logic       held_drop;
-  logic [1:0] drop_count;
+  // Records and markers turned away, a held marker flushed by a reset, entries flushed by a read-side
+  // reset, and a record lost in the builder
+  logic        incoming_drop;
+  logic        held_drop;
+  logic        flush_drop;
+  logic [4:0]  flushed;
+  logic [4:0]  drop_count;
   logic [16:0] drops_sum;
 
+  // Count in the second cycle that sees the read side not ready, after a write side that was running.
+  // No entry is written in that cycle, so used_following is the last write pointer less the read
+  // position kept through the reset. That position was sampled at least one edge after the reset
+  // began, so a pointer bit that resolved late has settled.
+  always_ff @(posedge clk_write or negedge rst_write_n) begin
+    if (!rst_write_n) begin
+      flush_drop <= 1'b0;
+    end else begin
+      flush_drop <= ~read_ready_seen & ~write_hold;
+    end
+  end
+
+  assign flushed = flush_drop ? used_following : 5'd0;
+
   assign incoming_drop = write_valid & (write_blocked | marker_held | (incoming_record & ~room_record));
   assign held_drop     = write_blocked & marker_held;
-  assign drop_count    = 2'(incoming_drop) + 2'(held_drop) + 2'(write_lost);
-  assign drops_sum     = {1'b0, rd_drops} + {15'd0, drop_count};
+  assign drop_count    = 5'(incoming_drop) + 5'(held_drop) + 5'(write_lost) + flushed;
+  assign drops_sum     = {1'b0, rd_drops} + {12'd0, drop_count};
 
   always_ff @(posedge clk_write or negedge rst_write_n) begin
     if (!rst_write_n) begin
@@ -259,13 +281,20 @@ module msd_event_fifo (
   always_ff @(posedge clk_read or negedge rst_read_n) begin
     if (!rst_read_n) begin
       read_binary <= 5'd0;
-      read_gray   <= 5'd0;
     end else if (read_blocked) begin
       read_binary <= 5'd0;
-      read_gray   <= 5'd0;
     end else if (read_pop & ~read_empty) begin
       read_binary <= read_next;
-      read_gray   <= read_next ^ (read_next >> 1);
+    end
+  end
+
+  // The Gray copy has no reset. It keeps the last read position through a read-side reset until the
+  // write side holds, because the write side counts the flushed entries from it.
+  always_ff @(posedge clk_read) begin
+    if (write_hold_seen) begin
+      read_gray <= 5'd0;
+    end else if (read_pop & ~read_empty) begin
+      read_gray <= read_next ^ (read_next >> 1);
     end
   end
 
diff --git a/tests/cases/fifo_flush_uncounted/fails.txt b/tests/cases/fifo_flush_uncounted/fails.txt
new file mode 100644
index 0000000..51d0838
--- /dev/null
+++ b/tests/cases/fifo_flush_uncounted/fails.txt
@@ -0,0 +1,2 @@
+^FAIL case [0-9]+ side +read .*RD_DROPS counted 0 flushed records, but [1-9][0-9]* records were taken and never read
+^[0-9]+ passed, [1-9][0-9]* failed$
diff --git a/tests/cases/fifo_flush_uncounted/make_case.sh b/tests/cases/fifo_flush_uncounted/make_case.sh
new file mode 100755
index 0000000..8923358
--- /dev/null
+++ b/tests/cases/fifo_flush_uncounted/make_case.sh
@@ -0,0 +1,18 @@
+#!/usr/bin/env bash
+# ----------------------------------------------------------------------------
+# make_case.sh  FIFO that does not count flushed entries
+# ----------------------------------------------------------------------------
+# Usage: make_case.sh GOOD BAD
+
+set -euo pipefail
+
+good=$1
+bad=$2
+
+# Entries that a read-side reset flushes are no longer added to RD_DROPS, so
+# records taken and never read go uncounted
+sed -e 's/assign flushed = flush_drop ? used_following : 5'"'"'d0;/assign flushed = 5'"'"'d0;/' \
+    "$good" > "$bad"
+
+# The edit must have taken
+[ "$(diff "$good" "$bad" | grep -c '^>')" -eq 1 ]
diff --git a/tests/fifo_reset/fifo_reset_tb.sv b/tests/fifo_reset/fifo_reset_tb.sv
index 56da97b..d65daaa 100644
--- a/tests/fifo_reset/fifo_reset_tb.sv
+++ b/tests/fifo_reset/fifo_reset_tb.sv
@@ -27,6 +27,7 @@ module fifo_reset_tb;
   localparam int  MIN_PASSED   = 40;
   localparam int  RECORDS      = 4096;
   localparam int  SHOWN        = 20;
+  localparam int  FLUSH_EDGES  = 6;
 
   // The edges of a 10 ns and a 12 ns clock repeat their relative positions
   // every 2 ns of phase and every 60 ns of time, so these phases and reset
@@ -140,6 +141,7 @@ module fifo_reset_tb;
   state_t state     [RECORDS];
   bit     delivered [RECORDS];
   bit     after_reset [RECORDS];
+  bit     taken     [RECORDS];
 
   int  case_number   = 0;
   int  next_sequence = 0;
@@ -147,6 +149,7 @@ module fifo_reset_tb;
   bit  traffic       = 1'b0;
   bit  read_paused   = 1'b0;
   bit  reset_applied = 1'b0;
+  bit  read_side     = 1'b0;
   real released_at   = 0.0;
 
   // Per-case findings
@@ -160,6 +163,10 @@ module fifo_reset_tb;
   int    empty_faults;
   int    passed_after;
   int    accepted_count;
+  int    turned_away;
+  int    flush_counted;
+  int    flush_rises;
+  int    flushed;
   int    occupancy;
   real   recovery;
   string first_error;
@@ -172,6 +179,8 @@ module fifo_reset_tb;
   int  total_optional = 0;
   int  total_optional_delivered = 0;
   int  total_dropped  = 0;
+  int  total_flushed  = 0;
+  int  flushed_max    = 0;
   int  occupancy_min  = 99;
   int  occupancy_max  = -1;
   int  steady_max     = -1;
@@ -194,18 +203,25 @@ module fifo_reset_tb;
   // ==========================================================================
 
   // The builder is reset with the write side and offers nothing in its
-  // reset. A record's outcome shows in RD_DROPS one edge after it is taken.
+  // reset. A record's outcome shows in RD_RECORDS or RD_DROPS one edge after
+  // it is offered. The entries that a read-side reset flushes are added to
+  // RD_DROPS in one step within FLUSH_EDGES clk_rd edges of the reset.
   bit         offered       = 1'b0;
   int         offered_number;
   int         drops_then    = 0;
+  int         records_then  = 0;
   bit         write_reset_between = 1'b0;
   int         read_reset_edges = 1000;
   logic       write_reset_was = 1'b0;
 
-  // RD_RECORDS restarts with the write side
+  // Both counters restart with the write side
   always @(negedge rst_write_n) begin
     write_reset_between = 1'b1;
     accepted_count      = 0;
+    turned_away         = 0;
+    flush_counted       = 0;
+    for (int i = 0; i < RECORDS; i++)
+      taken[i] = 1'b0;
   end
 
   always @(negedge rst_read_n)
@@ -213,18 +229,25 @@ module fifo_reset_tb;
 
   always @(posedge clk_rd) begin : write_monitor
     int drops_now;
-    drops_now = rd_drops;
+    int records_now;
+    int drops_rise;
+    int records_rise;
+    int flush_rise;
+    drops_now   = rd_drops;
+    records_now = rd_records;
     if (read_reset_edges < 1000)
       read_reset_edges = read_reset_edges + 1;
 
-    // outcome of the record taken at the previous edge
+    // outcome of the record offered at the previous edge
     if (write_reset_between) begin
       if (offered)
         state[offered_number] = OPTIONAL;
-    end else if (offered) begin
-      if (drops_now == drops_then + 1) begin
-        state[offered_number] = DROPPED;
-      end else if (drops_now == drops_then) begin
+    end else begin
+      drops_rise   = int'(16'(drops_now - drops_then));
+      records_rise = int'(16'(records_now - records_then));
+      flush_rise   = drops_rise;
+      if (offered && records_rise == 1) begin
+        taken[offered_number] = 1'b1;
         accepted_count = accepted_count + 1;
         // Two synchronizer stages and one edge of skew before the write
         // side can see a read-side reset
@@ -232,19 +255,36 @@ module fifo_reset_tb;
           state[offered_number] = OPTIONAL;
         else
           state[offered_number] = REQUIRED;
-      end else begin
+      end else if (offered && records_rise == 0) begin
+        state[offered_number] = DROPPED;
+        turned_away = turned_away + 1;
+        flush_rise  = drops_rise - 1;
+      end else if (records_rise != 0) begin
         miscounts = miscounts + 1;
-        error($sformatf("RD_DROPS went from %0d to %0d for one record", drops_then, drops_now));
-        state[offered_number] = OPTIONAL;
+        error($sformatf("RD_RECORDS went from %0d to %0d %s", records_then, records_now,
+                        offered ? "for one record" : "with no record offered"));
+        if (offered)
+          state[offered_number] = OPTIONAL;
+      end
+      if (flush_rise < 0 || flush_rise > 16) begin
+        miscounts = miscounts + 1;
+        error($sformatf("RD_DROPS went from %0d to %0d %s", drops_then, drops_now,
+                        offered ? "for one record" : "with no record offered"));
+      end else if (flush_rise > 0) begin
+        flush_rises   = flush_rises + 1;
+        flush_counted = flush_counted + flush_rise;
+        if (!(read_side && reset_applied) || read_reset_edges > FLUSH_EDGES || flush_rises > 1) begin
+          miscounts = miscounts + 1;
+          error($sformatf("RD_DROPS went from %0d to %0d, %0d more than the records turned away, %0d edges after a read-side reset",
+                          drops_then, drops_now, flush_rise, read_reset_edges));
+        end
       end
-    end else if (drops_now != drops_then) begin
-      miscounts = miscounts + 1;
-      error($sformatf("RD_DROPS went from %0d to %0d with no record offered", drops_then, drops_now));
     end
     drops_then          = drops_now;
+    records_then        = records_now;
     write_reset_between = 1'b0;
 
-    // record taken at this edge
+    // record offered at this edge
     offered = write_valid & rst_write_n;
     offered_number = next_sequence - 1;
   end
@@ -358,6 +398,7 @@ module fifo_reset_tb;
       state[i]       = UNSENT;
       delivered[i]   = 1'b0;
       after_reset[i] = 1'b0;
+      taken[i]       = 1'b0;
     end
     errors            = 0;
     lost              = 0;
@@ -369,6 +410,10 @@ module fifo_reset_tb;
     empty_faults      = 0;
     passed_after      = 0;
     accepted_count    = 0;
+    turned_away       = 0;
+    flush_counted     = 0;
+    flush_rises       = 0;
+    flushed           = 0;
     occupancy         = 0;
     recovery          = 0.0;
     first_error       = "";
@@ -376,6 +421,7 @@ module fifo_reset_tb;
     handshake_late     = (skew == 2) ? 2'b10 : (skew == 3) ? 2'b01 : 2'b00;
     pointer_metastable = (skew != 0);
     core_phase         = phase;
+    read_side          = (side == 1);
 
     // start-up of both sides together
     clocks_on = 1'b1;
@@ -435,6 +481,25 @@ module fifo_reset_tb;
       error($sformatf("RD_RECORDS %0d against %0d records taken", rd_records, accepted_count));
     end
 
+    // Every record taken since the write side's last reset and never read was
+    // flushed by the read-side reset, and RD_DROPS must count each one
+    for (int i = 0; i < next_sequence; i++)
+      if (taken[i] && !delivered[i])
+        flushed = flushed + 1;
+    if (flush_counted != flushed) begin
+      miscounts = miscounts + 1;
+      error($sformatf("RD_DROPS counted %0d flushed records, but %0d records were taken and never read",
+                      flush_counted, flushed));
+    end
+    if (rd_drops !== 16'(turned_away + flushed)) begin
+      miscounts = miscounts + 1;
+      error($sformatf("RD_DROPS %0d against %0d records turned away and %0d taken and flushed",
+                      rd_drops, turned_away, flushed));
+    end
+    total_flushed = total_flushed + flushed;
+    if (flushed > flushed_max)
+      flushed_max = flushed;
+
     ok = (errors == 0);
     if (ok)
       passed = passed + 1;
@@ -479,6 +544,8 @@ module fifo_reset_tb;
 
     $display("records required %0d, optional %0d (read %0d), dropped and counted %0d",
              total_required, total_optional, total_optional_delivered, total_dropped);
+    $display("records taken and flushed by a read-side reset %0d, at most %0d in one reset",
+             total_flushed, flushed_max);
     $display("entries in flight at the reset %0d to %0d after a read pause, 0 to %0d in steady traffic",
              occupancy_min, occupancy_max, steady_max);
     $display("first record after a reset read within %0.1f ns of the release", recovery_max);
diff --git a/tests/fifo_reset/targets.mk b/tests/fifo_reset/targets.mk
index 122d23b..b801e58 100644
--- a/tests/fifo_reset/targets.mk
+++ b/tests/fifo_reset/targets.mk
@@ -2,7 +2,7 @@
 # targets.mk  Event FIFO reset simulation and its broken copies
 # ----------------------------------------------------------------------------
 
-FIFO_RESET_CASES := fifo_read_ignores_write_hold fifo_pointer_unregistered
+FIFO_RESET_CASES := fifo_read_ignores_write_hold fifo_pointer_unregistered fifo_flush_uncounted
 
 .PHONY: fifo-reset fifo-reset-case $(addprefix fifo-reset-case-,$(FIFO_RESET_CASES))
 
