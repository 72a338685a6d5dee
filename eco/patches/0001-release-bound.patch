diff --git a/rtl/msd_merger.sv b/rtl/msd_merger.sv
index d9792ae..9ded0c6 100644
--- a/rtl/msd_merger.sv
+++ b/rtl/msd_merger.sv
@@ -1155,89 +1155,218 @@ module msd_merger (
   // Release bound
   // ==========================================================================
 
-  // Smallest key of the regions touched in this walk (open) and of those open
-  // at its start (start). The previous-track term follows i one cycle late,
-  // so a region is never passed by the bound before its insertion is out.
-  logic        open_valid;
-  logic [13:0] open_track;
-  logic [8:0]  open_address;
-  logic        start_valid;
-  logic [13:0] start_track;
-  logic [8:0]  start_address;
-  logic        fold_valid;
-  logic [4:0]  fold_first;
-  logic [13:0] fold_track;
-  logic [8:0]  fold_address;
-  logic [9:0]  i_late;
-  logic        walked;
-  logic [13:0] bound_track_next;
-  logic [8:0]  bound_address_next;
+  // Open regions are counted by age, T minus the key track, 0 to 16. The ages
+  // 0 to 2 also keep a lower address bound and counts of their keys in 32
+  // buckets of 16 addresses. The operands of a step hold still through its
+  // apply cycle, so the keys that the step gives and takes are formed there
+  // from the decide cycle's operands and the written entry. A step gives at
+  // most one key and takes at most two.
+  localparam int AGES    = 17;
+  localparam int NEAR    = 3;
+  localparam int BUCKETS = 32;
+
+  logic [9:0]  age_count   [AGES];
+  logic [8:0]  age_low     [NEAR];
+  logic [4:0]  age_bucket  [NEAR][BUCKETS];
+  logic [13:0] count_track;
+
+  logic [13:0] old_key;
+  logic [13:0] absorbed_key;
+  logic        key_changed;
+  logic        give_valid;
+  logic [4:0]  give_age;
+  logic [8:0]  give_address;
+  logic        take_valid;
+  logic [4:0]  take_age;
+  logic [8:0]  take_address;
+  logic        lose_valid;
+  logic [4:0]  lose_age;
+  logic [8:0]  lose_address;
+
+  assign old_key      = (p_table && m_num == p_num) ? p_entry[62:49] : x_entry[62:49];
+  assign absorbed_key = (p_table && absorbed == p_num) ? p_entry[62:49] : x_entry[62:49];
+  assign key_changed  = d_valid & d_met & (d_allocate | (old_key != m_entry[62:49]));
+
+  // The new key of a written region
+  assign give_valid   = key_changed;
+  assign give_age     = count_track[4:0] - m_entry[62:58];
+  assign give_address = m_entry[57:49];
+
+  // The old key of a written region, or the key of a closed one
+  assign take_valid   = (key_changed & ~d_allocate) | (d_valid & d_close_table);
+  assign take_age     = count_track[4:0] - (d_close_table ? p_entry[62:58] : old_key[13:9]);
+  assign take_address = d_close_table ? p_entry[57:49] : old_key[8:0];
+
+  // The key of an absorbed region
+  assign lose_valid   = d_valid & m_absorb;
+  assign lose_age     = count_track[4:0] - absorbed_key[13:9];
+  assign lose_address = absorbed_key[8:0];
+
+  // The counts follow the track of the walk one cycle after it starts, long
+  // before its first step. Until then the open term is formed against the
+  // track that the counts were taken on.
+  logic        walk_begins;
+
+  assign walk_begins = count_track != track;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_track <= '0;
+    end else begin
+      count_track <= track;
+    end
+  end
 
+  // Counts by age; every count moves up one age as a walk starts
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fold_valid   <= 1'b0;
-      fold_first   <= '0;
-      fold_address <= '0;
+      for (int k = 0; k < AGES; k++) begin
+        age_count[k] <= '0;
+      end
+    end else if (walk_begins) begin
+      assert (age_count[AGES-1] == 10'd0);
+      age_count[0] <= '0;
+      for (int k = 1; k < AGES; k++) begin
+        age_count[k] <= age_count[k-1];
+      end
     end else begin
-      fold_valid   <= d_valid & m_write;
-      fold_first   <= m_entry[62:58];
-      fold_address <= m_entry[57:49];
+      assert (!give_valid || give_age <= 5'd1);
+      assert (!take_valid || take_age <= 5'd16);
+      assert (!lose_valid || lose_age <= 5'd16);
+      for (int k = 0; k < AGES; k++) begin
+        age_count[k] <= age_count[k] + 10'(give_valid && give_age == 5'(k)) - 10'(take_valid && take_age == 5'(k)) - 10'(lose_valid && lose_age == 5'(k));
+      end
     end
   end
 
-  assign fold_track = track - {9'd0, track[4:0] - fold_first};
+  // Lower address bounds and bucket counts of the ages 0 to 2. A key taken
+  // for a change or a close and a key lost by an absorb are never both of
+  // age 2 or less in one step: a merge changes the survivor's key only when
+  // it splits at age 16. So each bucket rises and falls by one at most.
+  logic       leave_valid;
+  logic [4:0] leave_age;
+  logic [8:0] leave_address;
+  logic [9:0] near_left [NEAR];
+
+  assign leave_valid   = (take_valid & (take_age < 5'(NEAR))) | (lose_valid & (lose_age < 5'(NEAR)));
+  assign leave_age     = (take_valid & (take_age < 5'(NEAR))) ? take_age : lose_age;
+  assign leave_address = (take_valid & (take_age < 5'(NEAR))) ? take_address : lose_address;
+
+  always_comb begin
+    for (int k = 0; k < NEAR; k++) begin
+      near_left[k] = age_count[k] - 10'(take_valid && take_age == 5'(k)) - 10'(lose_valid && lose_age == 5'(k));
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      open_valid    <= 1'b0;
-      open_track    <= '0;
-      open_address  <= '0;
-      start_valid   <= 1'b0;
-      start_track   <= '0;
-      start_address <= '0;
-      i_late        <= '0;
-      walked        <= 1'b0;
+      for (int k = 0; k < NEAR; k++) begin
+        age_low[k] <= '0;
+        for (int b = 0; b < BUCKETS; b++) begin
+          age_bucket[k][b] <= '0;
+        end
+      end
+    end else if (walk_begins) begin
+      age_low[0] <= '0;
+      for (int b = 0; b < BUCKETS; b++) begin
+        age_bucket[0][b] <= '0;
+      end
+      for (int k = 1; k < NEAR; k++) begin
+        age_low[k] <= age_low[k-1];
+        for (int b = 0; b < BUCKETS; b++) begin
+          age_bucket[k][b] <= age_bucket[k-1][b];
+        end
+      end
     end else begin
-      i_late <= i;
-      if (state == STATE_IDLE && walk_start) begin
-        start_valid   <= open_valid;
-        start_track   <= open_track;
-        start_address <= open_address;
-        open_valid    <= 1'b0;
-        i_late        <= '0;
-        walked        <= 1'b1;
-      end else if (fold_valid) begin
-        if (!open_valid || key_less(fold_track, fold_address, open_track, open_address)) begin
-          open_valid   <= 1'b1;
-          open_track   <= fold_track;
-          open_address <= fold_address;
+      assert (!(take_valid && take_age < 5'(NEAR) && lose_valid && lose_age < 5'(NEAR)));
+      for (int k = 0; k < NEAR; k++) begin
+        if (give_valid && give_age == 5'(k)) begin
+          age_low[k] <= (near_left[k] == 10'd0 || give_address < age_low[k]) ? give_address : age_low[k];
+        end
+        for (int b = 0; b < BUCKETS; b++) begin
+          age_bucket[k][b] <= age_bucket[k][b] + 5'(give_valid && give_age == 5'(k) && give_address[8:4] == 5'(b)) - 5'(leave_valid && leave_age == 5'(k) && leave_address[8:4] == 5'(b));
+        end
+      end
+    end
+  end
+
+  // Open term: the oldest age with an open region, registered
+  logic        term_valid_next;
+  logic [4:0]  term_age_next;
+  logic [8:0]  term_address_next;
+  logic [8:0]  near_address [NEAR];
+  logic        term_valid;
+  logic [13:0] term_track;
+  logic [8:0]  term_address;
+
+  logic [4:0]  near_lowest  [NEAR];
+
+  always_comb begin
+    for (int k = 0; k < NEAR; k++) begin
+      near_lowest[k] = 5'd31;
+      for (int b = BUCKETS - 1; b >= 0; b--) begin
+        if (age_bucket[k][b] != 5'd0) begin
+          near_lowest[k] = 5'(b);
+        end
+      end
+      near_address[k] = ({near_lowest[k], 4'd0} > age_low[k]) ? {near_lowest[k], 4'd0} : age_low[k];
+    end
+  end
+
+  always_comb begin
+    term_valid_next   = 1'b0;
+    term_age_next     = '0;
+    term_address_next = '0;
+    for (int k = NEAR; k < AGES; k++) begin
+      if (age_count[k] != 10'd0) begin
+        term_valid_next = 1'b1;
+        term_age_next   = 5'(k);
+      end
+    end
+    if (!term_valid_next) begin
+      for (int k = 0; k < NEAR; k++) begin
+        if (age_count[k] != 10'd0) begin
+          term_valid_next   = 1'b1;
+          term_age_next     = 5'(k);
+          term_address_next = near_address[k];
         end
       end
     end
   end
 
-  // The bound is formed in two registered stages. Both terms lag by the same
-  // count of cycles after a step, so the open keys are in before i moves it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      term_valid   <= 1'b0;
+      term_track   <= '0;
+      term_address <= '0;
+    end else begin
+      term_valid   <= term_valid_next;
+      term_track   <= count_track - {9'd0, term_age_next};
+      term_address <= term_address_next;
+    end
+  end
+
+  // The previous-track term follows i one cycle late, so a key that a step
+  // gives is counted before i passes it.
+  logic [9:0]  i_late;
+  logic        walked;
   logic [13:0] walk_track_term;
   logic [8:0]  walk_address_term;
   logic [13:0] walk_track_next;
   logic [8:0]  walk_address_next;
+  logic [13:0] bound_track_next;
+  logic [8:0]  bound_address_next;
 
-  // The open term is cleared as a walk starts. In that cycle the start term
-  // is taken from it directly, so the registered bound never rises above the
-  // smallest open key while the two stages catch up.
-  logic        start_term_valid;
-  logic [13:0] start_term_track;
-  logic [8:0]  start_term_address;
-
-  always_comb begin
-    start_term_valid   = walk_busy & start_valid;
-    start_term_track   = start_track;
-    start_term_address = start_address;
-    if (state == STATE_IDLE && walk_start) begin
-      start_term_valid   = open_valid;
-      start_term_track   = open_track;
-      start_term_address = open_address;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      i_late <= '0;
+      walked <= 1'b0;
+    end else begin
+      i_late <= i;
+      if (state == STATE_IDLE && walk_start) begin
+        i_late <= '0;
+        walked <= 1'b1;
+      end
     end
   end
 
@@ -1248,18 +1377,17 @@ module msd_merger (
       walk_track_next   = track_before;
       walk_address_next = i_late[8:0];
     end
-    if (start_term_valid && key_less(start_term_track, start_term_address, walk_track_next, walk_address_next)) begin
-      walk_track_next   = start_term_track;
-      walk_address_next = start_term_address;
-    end
   end
 
+  // Every key given later is at least (T - 1, i), which is at or above every
+  // bound before it, so the bound keeps its larger value where the open term
+  // coarsens (an age passing from 2 to 3 at a walk start).
   always_comb begin
     bound_track_next   = walk_track_term;
     bound_address_next = walk_address_term;
-    if (open_valid && key_less(open_track, open_address, walk_track_term, walk_address_term)) begin
-      bound_track_next   = open_track;
-      bound_address_next = open_address;
+    if (term_valid && key_less(term_track, term_address, walk_track_term, walk_address_term)) begin
+      bound_track_next   = term_track;
+      bound_address_next = term_address;
     end
   end
 
@@ -1273,8 +1401,10 @@ module msd_merger (
     end else begin
       walk_track_term   <= walk_track_next;
       walk_address_term <= walk_address_next;
-      bound_track       <= bound_track_next;
-      bound_address     <= bound_address_next;
+      if (!key_less(bound_track_next, bound_address_next, bound_track, bound_address)) begin
+        bound_track   <= bound_track_next;
+        bound_address <= bound_address_next;
+      end
       bound_open        <= walked;
     end
   end
diff --git a/tb/aizawl_msd_tb.sv b/tb/aizawl_msd_tb.sv
index 79a2d66..8414ef1 100644
--- a/tb/aizawl_msd_tb.sv
+++ b/tb/aizawl_msd_tb.sv
@@ -1034,6 +1034,7 @@ module aizawl_msd_tb;
       fail($sformatf("REGIONS reads %0d, but %0d region words were taken since the core reset",
                      regions[15:0], words_since_core));
 
+    $display("FIGURE %s_region_drops %0d", test_name, region_drops[15:0]);
     if (!drops_run) begin
       if (received < expect_count)
         fail($sformatf("%0d region words taken of %0d expected; first missing is word %0d, 0x%016h",
