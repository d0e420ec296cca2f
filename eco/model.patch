diff --git a/model/hsw_model.sv b/model/hsw_model.sv
index e64a7ce..9058e42 100644
--- a/model/hsw_model.sv
+++ b/model/hsw_model.sv
@@ -125,6 +125,8 @@ package hsw_model_pkg;
     longint last_word_time[2];
     bit running[2];
     longint stop_time[2];
+    longint return_time[2];
+    longint overflow_time[2];
 
     // pair state
     bit sel;
@@ -143,14 +145,32 @@ package hsw_model_pkg;
     bit meas_clean;
     bit [15:0] main_hist[LAGS];
     bit main_fresh[LAGS];
+    bit main_known[LAGS];
+    bit read_seen[2];
     bit [15:0] div_hist[LAGS/2 + 1];
     bit div_fresh[LAGS/2 + 1];
+    bit div_known[LAGS/2 + 1];
     bit corr_active;
     int corr_skip;
     int corr_h;
     int corr_count[LAGS];
     bit corr_clean;
 
+    // lock rule of release 1.4: delivered words, main's run before the frame start, outage
+    int main_run;
+    int win_run;
+    bit win_span;
+    bit win_outage;
+    longint win_open;
+    int corr_known[LAGS];
+    int corr_unknown[LAGS];
+    int meas_run;
+    bit meas_span;
+    bit meas_outage;
+    longint meas_open;
+    int meas_count[LAGS];
+    int meas_unknown[LAGS];
+
     // output
     bit out_busy;
     bit out_branch;
@@ -225,6 +245,8 @@ package hsw_model_pkg;
         last_word_time[k] = -1000000;
         running[k] = 0;
         stop_time[k] = t;
+        return_time[k] = -1000000;
+        overflow_time[k] = -1000000;
       end
       sel = 0;
       locked = 0;
@@ -241,16 +263,30 @@ package hsw_model_pkg;
       for (int j = 0; j < LAGS; j++) begin
         main_hist[j] = '0;
         main_fresh[j] = 0;
+        main_known[j] = 1;
         corr_count[j] = 0;
       end
       for (int j = 0; j <= LAGS / 2; j++) begin
         div_hist[j] = '0;
         div_fresh[j] = 0;
+        div_known[j] = 1;
       end
+      read_seen[0] = 0;
+      read_seen[1] = 0;
       corr_active = 0;
       corr_skip = 0;
       corr_h = 0;
       corr_clean = 0;
+      clear_window();
+      main_run = 0;
+      meas_run = 0;
+      meas_span = 0;
+      meas_outage = 0;
+      meas_open = -1000000;
+      for (int j = 0; j < LAGS; j++) begin
+        meas_count[j] = 0;
+        meas_unknown[j] = 0;
+      end
       out_busy = 0;
       out_branch = 0;
       out_end = -1;
@@ -285,6 +321,8 @@ package hsw_model_pkg;
       last_word_time = o.last_word_time;
       running = o.running;
       stop_time = o.stop_time;
+      return_time = o.return_time;
+      overflow_time = o.overflow_time;
       sel = o.sel;
       locked = o.locked;
       aligned = o.aligned;
@@ -299,13 +337,29 @@ package hsw_model_pkg;
       meas_clean = o.meas_clean;
       main_hist = o.main_hist;
       main_fresh = o.main_fresh;
+      main_known = o.main_known;
+      read_seen = o.read_seen;
       div_hist = o.div_hist;
       div_fresh = o.div_fresh;
+      div_known = o.div_known;
       corr_active = o.corr_active;
       corr_skip = o.corr_skip;
       corr_h = o.corr_h;
       corr_count = o.corr_count;
       corr_clean = o.corr_clean;
+      main_run = o.main_run;
+      win_run = o.win_run;
+      win_span = o.win_span;
+      win_outage = o.win_outage;
+      win_open = o.win_open;
+      corr_known = o.corr_known;
+      corr_unknown = o.corr_unknown;
+      meas_run = o.meas_run;
+      meas_span = o.meas_span;
+      meas_outage = o.meas_outage;
+      meas_open = o.meas_open;
+      meas_count = o.meas_count;
+      meas_unknown = o.meas_unknown;
       out_busy = o.out_busy;
       out_branch = o.out_branch;
       out_end = o.out_end;
@@ -410,11 +464,36 @@ package hsw_model_pkg;
     endfunction
 
     function void step_back(int force_outcome);
-      if (ready)
+      if (ready) begin
         read_side(force_outcome);
+        note_outage();
+      end
       record_status();
     endfunction
 
+    // The branch not selected stopping or overflowing, or the selected one running again after a
+    // stop, voids the open window and the measurement that waits for its frame start. A selected
+    // branch that stops and stays stopped is no outage.
+    function void note_outage();
+      bit outage = !running[1 - sel] || overflow_time[1 - sel] == now || return_time[sel] == now;
+      if (corr_active)
+        win_outage |= outage;
+      if (meas_done)
+        meas_outage |= outage;
+    endfunction
+
+    function void clear_window();
+      corr_active = 0;
+      win_run = 0;
+      win_span = 0;
+      win_outage = 0;
+      win_open = -1000000;
+      for (int j = 0; j < LAGS; j++) begin
+        corr_known[j] = 0;
+        corr_unknown[j] = 0;
+      end
+    endfunction
+
     // ingress of one branch
     function void ingest(int k, hsw_word_t w);
       bit start;
@@ -424,6 +503,7 @@ package hsw_model_pkg;
       last_word_time[k] = now;
       if (!running[k]) begin
         running[k] = 1;
+        return_time[k] = now;
         if (k == sel && lost)
           runs_again = 1;
       end
@@ -476,6 +556,7 @@ package hsw_model_pkg;
     endfunction
 
     function void overflow(int k);
+      overflow_time[k] = now;
       fs_current[k] = 0;
       if (k != sel)
         lose_lock();
@@ -551,12 +632,58 @@ package hsw_model_pkg;
       return 0;
     endfunction
 
+    // Whether the completed measurement may lock, and at which lag. A pair with a word that was
+    // not delivered may agree in 0 to 16 bits, so every tap that could have won the search under
+    // some value of those words is tried. When they disagree, the outcome is open.
+    function void measured_outcome(output bit lock, output int lag, output bit unsure);
+      int peak_min = cfg_active[C_PEAK];
+      bit first = 1;
+      lock = 0;
+      lag = meas_lag;
+      unsure = 0;
+      if (!meas_done || !meas_span || meas_outage)
+        return;
+      for (int j = 0; j < LAGS; j++) begin
+        int high = meas_count[j] + WORD_W * meas_unknown[j];
+        int tap_lag = j - LAGS / 2;
+        bit can_win = 1;
+        bit tap_lock;
+        for (int i = 0; i < LAGS; i++)
+          if ((i < j && meas_count[i] >= high) || (i > j && meas_count[i] > high))
+            can_win = 0;
+        if (!can_win)
+          continue;
+        if (tap_lag > 0 && meas_run < tap_lag)
+          tap_lock = 0;
+        else if (meas_count[j] >= peak_min)
+          tap_lock = 1;
+        else if (high < peak_min)
+          tap_lock = 0;
+        else begin
+          tap_lock = 0;
+          unsure = 1;
+        end
+        if (first) begin
+          lock = tap_lock;
+          lag = tap_lag;
+          first = 0;
+        end else if (tap_lock != lock || (tap_lock && tap_lag != lag))
+          unsure = 1;
+      end
+    endfunction
+
     // lock update that the frame start now being read will apply
     function void frame_start_outcome(output bit new_locked, output int new_lag,
                                       output int action, output bit new_aligned);
       int o = 1 - sel;
-      new_locked = meas_done && meas_peak >= cfg_active[C_PEAK] && running[o];
-      new_lag = new_locked ? meas_lag : lag_err;
+      bit measured;
+      int measured_lag;
+      bit unsure;
+      measured_outcome(measured, measured_lag, unsure);
+      if (unsure)
+        margin(o, "the winning tap depends on words that were not delivered");
+      new_locked = measured && running[o] && overflow_time[o] != now;
+      new_lag = new_locked ? measured_lag : lag_err;
       action = ACT_NONE;
       if (!new_locked && cfg_active[C_CTRL][0]) begin
         if (fs_current[o] && wcount[o] - last_fs[o] <= 511)
@@ -575,12 +702,13 @@ package hsw_model_pkg;
       return fill(k) > 0 && mem_fs[k][int'(rp[k] % 512)];
     endfunction
 
-    // The decision and its alternatives. The primary reading uses the lock
-    // state from before a frame start that is read in this cycle, lets a
-    // stopped selected branch offer its complete codewords, and takes the
-    // hysteresis in force. The other readings of these open points, and the
-    // few cycles of slack around a branch stopping, are tried too; when one
-    // gives another outcome, it is recorded as the alternative.
+    // The decision and its alternatives. The decision uses the lock state
+    // from before a frame start that is read in this cycle, as the cycle rules
+    // fix it. The primary reading lets a stopped selected branch offer its
+    // complete codewords and takes the hysteresis in force. The other readings
+    // of these points, and the few cycles of slack around a branch stopping,
+    // are tried too; when one gives another outcome, it is recorded as the
+    // alternative.
     function void decide(int force_outcome, output int outcome);
       int o = 1 - sel;
       bit off_sel = offers(sel);
@@ -593,15 +721,6 @@ package hsw_model_pkg;
       int primary;
       int other_outcome;
       elig_set.push_back(elig_now);
-      if (reads_frame_start(sel)) begin
-        bit nl;
-        int nlag;
-        int act;
-        bit na;
-        frame_start_outcome(nl, nlag, act, na);
-        if (na != elig_now)
-          elig_set.push_back(na);
-      end
       if (elig_now && running[o] && now - last_word_time[o] >= cfg_active[C_SILENCE] - MARGIN)
         elig_set.push_back(0);
       if (!elig_now && aligned_before_loss && now - lock_loss_time < MARGIN)
@@ -618,11 +737,15 @@ package hsw_model_pkg;
         if (elig_set[i] && status_late(o))
           margin(o, "codeword status arrived just before its start was read");
       primary = rule(off_sel, off_other, elig_now, cfg_active[C_HYST]);
+      // Eligibility and the stopped branch's offer are varied one at a time.
       foreach (elig_set[i])
         foreach (sel_offer_set[j])
           foreach (hyst_set[h]) begin
-            int r = rule(sel_offer_set[j], off_other, elig_set[i], hyst_set[h]);
+            int r;
             bit seen = 0;
+            if (i > 0 && j > 0)
+              continue;
+            r = rule(sel_offer_set[j], off_other, elig_set[i], hyst_set[h]);
             foreach (outcomes[n])
               if (outcomes[n] == r)
                 seen = 1;
@@ -692,6 +815,7 @@ package hsw_model_pkg;
         step_back(FORCE_NONE);
       end else begin
         advance(f);
+        note_outage();
         record_status();
       end
       foreach (lt[i]) begin
@@ -742,14 +866,20 @@ package hsw_model_pkg;
 
       // Words read before the jump stay in the correlator's history, and a
       // slice may clear them or not, so the next peak is not exact.
-      for (int j = 0; j < LAGS; j++)
+      for (int j = 0; j < LAGS; j++) begin
         main_fresh[j] = 0;
-      for (int j = 0; j <= LAGS / 2; j++)
+        main_known[j] = main_known[j] && main_hist[j] == '0;
+      end
+      for (int j = 0; j <= LAGS / 2; j++) begin
         div_fresh[j] = 0;
+        div_known[j] = div_known[j] && div_hist[j] == '0;
+      end
       lose_lock();
       switch_to(pick);
       lost = 0;
       meas_done = 0;
+      clear_window();
+      main_run = 0;
       cfg_running = 0;
       apply_pending();
     endfunction
@@ -800,6 +930,8 @@ package hsw_model_pkg;
       bit [15:0] word_div;
       bit fresh_main;
       bit fresh_div;
+      bit known_main;
+      bit known_div;
       int o;
 
       // decision at a codeword start
@@ -817,12 +949,22 @@ package hsw_model_pkg;
         bit nl;
         int nlag;
         bit na;
-        bit lock_possible = meas_done && meas_peak >= cfg_active[C_PEAK];
+        bit lock_possible;
+        int measured_lag;
+        bit unsure;
         bit coarse_possible = cfg_active[C_CTRL][0];
         bit near_stop = (running[o] && now - last_word_time[o] >= cfg_active[C_SILENCE] - MARGIN)
                         || (!running[o] && now - stop_time[o] < MARGIN);
+        bit sel_near_stop = (running[sel] && now - last_word_time[sel] >= cfg_active[C_SILENCE] - MARGIN)
+                            || (!running[sel] && now - stop_time[sel] < MARGIN);
+        measured_outcome(lock_possible, measured_lag, unsure);
         if (near_stop && (lock_possible || coarse_possible))
           margin(o, "branch stops at a frame start");
+        if (sel_near_stop && lock_possible)
+          margin(sel, "selected branch stops at the frame start that applies a measurement");
+        for (int k = 0; k < 2; k++)
+          if (lock_possible && return_time[k] > meas_open - MARGIN && return_time[k] < meas_open + MARGIN)
+            margin(k, "branch runs again at the frame start that opened the window");
         if (coarse_possible && now - last_fs_time[o] < MARGIN)
           margin(o, "frame start written just before the coarse step");
         frame_start_outcome(nl, nlag, action, na);
@@ -845,6 +987,16 @@ package hsw_model_pkg;
       fresh_main = fill(0) > 0 && mem_valid[0][int'(rp[0] % 512)];
       fresh_div = fill(1) > 0 && mem_valid[1][int'(rp[1] % 512)];
 
+      // a branch not read since the slice was cleared gives zeros
+      if (!fresh_main && !read_seen[0])
+        word_main = '0;
+      if (!fresh_div && !read_seen[1])
+        word_div = '0;
+      known_main = fresh_main || !read_seen[0];
+      known_div = fresh_div || !read_seen[1];
+      read_seen[0] |= fresh_main;
+      read_seen[1] |= fresh_div;
+
       // pointers
       if (fill(sel) > 0)
         rp[sel]++;
@@ -858,7 +1010,7 @@ package hsw_model_pkg;
       pop_passed(0);
       pop_passed(1);
 
-      correlate(word_main, fresh_main, word_div, fresh_div, fs_read);
+      correlate(word_main, fresh_main, known_main, word_div, fresh_div, known_div, fs_read);
     endfunction
 
     // send a whole codeword from branch k
@@ -888,20 +1040,24 @@ package hsw_model_pkg;
       return $countones(~(a ^ b));
     endfunction
 
-    function void correlate(bit [15:0] word_main, bit fresh_main,
-                            bit [15:0] word_div, bit fresh_div, bit fs_read);
+    function void correlate(bit [15:0] word_main, bit fresh_main, bit known_main,
+                            bit [15:0] word_div, bit fresh_div, bit known_div, bit fs_read);
       for (int j = LAGS - 1; j > 0; j--) begin
         main_hist[j] = main_hist[j - 1];
         main_fresh[j] = main_fresh[j - 1];
+        main_known[j] = main_known[j - 1];
       end
       main_hist[0] = word_main;
       main_fresh[0] = fresh_main;
+      main_known[0] = known_main;
       for (int j = LAGS / 2; j > 0; j--) begin
         div_hist[j] = div_hist[j - 1];
         div_fresh[j] = div_fresh[j - 1];
+        div_known[j] = div_known[j - 1];
       end
       div_hist[0] = word_div;
       div_fresh[0] = fresh_div;
+      div_known[0] = known_div;
       if (fs_read) begin
         corr_active = 1;
         corr_skip = LAGS / 2;
@@ -909,9 +1065,17 @@ package hsw_model_pkg;
         corr_clean = 1;
         for (int j = 0; j < LAGS; j++)
           corr_count[j] = 0;
+        clear_window();
+        corr_active = 1;
+        win_span = 1;
+        win_run = main_run;
+        win_open = now;
       end
+      main_run = fresh_main ? (main_run < LAGS ? main_run + 1 : LAGS) : 0;
       if (!corr_active)
         return;
+      if (!fresh_main || !fresh_div)
+        win_span = 0;
       if (corr_skip > 0) begin
         corr_skip--;
         return;
@@ -920,6 +1084,10 @@ package hsw_model_pkg;
         corr_count[j] += agree(div_hist[LAGS / 2], main_hist[j]);
         if (!main_fresh[j])
           corr_clean = 0;
+        if (main_known[j] && div_known[LAGS / 2])
+          corr_known[j] += agree(div_hist[LAGS / 2], main_hist[j]);
+        else
+          corr_unknown[j]++;
       end
       if (!div_fresh[LAGS / 2])
         corr_clean = 0;
@@ -931,8 +1099,18 @@ package hsw_model_pkg;
             best = j;
         meas_lag = best - LAGS / 2;
         meas_peak = corr_count[best];
-        meas_clean = corr_clean;
+        // the peak is exact when every pair was known
+        meas_clean = 1;
+        for (int j = 0; j < LAGS; j++)
+          if (corr_unknown[j] > 0)
+            meas_clean = 0;
         meas_done = 1;
+        meas_run = win_run;
+        meas_span = win_span;
+        meas_outage = win_outage;
+        meas_open = win_open;
+        meas_count = corr_known;
+        meas_unknown = corr_unknown;
         corr_active = 0;
       end
     endfunction
