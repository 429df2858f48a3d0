--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -544,6 +544,14 @@
     return case
 
 
+# Judged line of the numerics run's last frame whose tolerance packet the
+# reference stream holds back. The packet goes two line periods after image
+# line 15 + TOLERANCE_HELD_LINE starts, a period after the judged line would
+# have started with the next image line.
+TOLERANCE_HELD_LINE = 4
+TOLERANCE_RELEASE = 2 * LINE_PERIOD
+
+
 def case_numerics():
     case = Case("numerics", 1010)
     height = 24
@@ -576,7 +584,30 @@
     u, v = smooth_shift(case.rng, height, 1.0)
     image = add_spots(case.rng, resample(template, u, v), 15)
     case.frame(image, ref, s, 1)
-    case.plan = [ref] * 2
+
+    # The held line's bounds are tighter than those of the line two before it
+    # at pixel 40 and looser at pixel 300, where the image leaves the template
+    # by 20 and -40. Judged early against the older line still in the buffer,
+    # it would report pixel 300 instead of pixel 40.
+    held = TOLERANCE_HELD_LINE
+    below, above = bounds(height, 30, 30)
+    below[held, :256] = above[held, :256] = 12
+    below[held, 256:] = above[held, 256:] = 50
+    held_ref = case.reference(template, below, above)
+    image = template.copy()
+    image[held, 40] += 20
+    image[held, 300] -= 40
+    result = case.frame(image, held_ref, s, 2)
+    assert result.d[held, 40] == 20 and result.d[held, 300] == -40
+    assert result.defects == [gtc.defect_record(held, 40, 1)], result.defects
+    stale_below, stale_above = below.copy(), above.copy()
+    stale_below[held] = below[held - 2]
+    stale_above[held] = above[held - 2]
+    stale = gtc.process_frame(image, template, stale_below, stale_above, case.sets[held_ref]["stats"],
+                              s, 2, RX, RY)
+    assert stale.defects == [gtc.defect_record(held, 300, 1)], stale.defects
+    case.extra.update({60: 2, 61: held, 62: TOLERANCE_RELEASE, 63: gtc.TOLERANCE_START})
+    case.plan = [ref, ref, held_ref]
     return case
 
 
--- a/model/gtc_model.py
+++ b/model/gtc_model.py
@@ -357,6 +357,14 @@
                        peak=peak, low=low, S=S, D=D, W=W, d=d, defect_mask=defect_mask)
 
 
+# Line starts
+
+# A judged line that waits for nothing but its tolerance line starts, with
+# the image line in step, this many cycles after the tolerance packet's last
+# beat is taken.
+TOLERANCE_START = 6
+
+
 # Output queue under back-pressure
 
 QUEUE_ENTRIES = 16
--- a/tb/nootka_gtc_tb.sv
+++ b/tb/nootka_gtc_tb.sv
@@ -362,6 +362,21 @@
     end
   endtask
 
+  // Tolerance packet held back, if the case names one: that of judged line
+  // par[61] of frame par[60], which is both the plan's frame and the frame sent.
+  // A case names one by a start latency in par[63], since a two-state
+  // simulator reads a word that params.hex leaves out as 0, not X.
+  bit tolerance_hold = 1'b1;
+
+  function automatic bit tolerance_case();
+    return !$isunknown(par[63]) && par[63] != 0;
+  endfunction
+
+  function automatic bit tolerance_held();
+    return tolerance_hold && tolerance_case() && ref_frame[1] == int'(par[60]) &&
+           ref_beat[1] == 128 * int'(par[61]);
+  endfunction
+
   initial begin : controller
     bit take;
     take = 1'b0;
@@ -396,7 +411,7 @@
           for (int i = 1; i <= 3; i++) begin
             int k;
             k = (last_kind + i) % 3;
-            if (ref_kind < 0 && kind_pending(k) && ref_room[k] === 1'b1) begin
+            if (ref_kind < 0 && kind_pending(k) && ref_room[k] === 1'b1 && !(k == 1 && tolerance_held())) begin
               ref_kind = k;
               last_kind = k;
               ctrl_packet_beat = 0;
@@ -410,6 +425,40 @@
     end
   end
 
+  // The held packet of judged line J goes par[62] cycles after image line
+  // J+15 starts, when J and image line J+16 would have started. The two must
+  // start par[63] cycles after the packet's last beat is taken.
+  initial begin : tolerance_release
+    int frame;
+    int line;
+    int unsigned release_cycle;
+    int unsigned last_beat;
+    int late;
+    wait (ctrl_enable);
+    if (tolerance_case()) begin
+      frame = int'(par[60]);
+      line = int'(par[61]);
+      while (cur_seq < frame || (cur_seq == frame && cur_line < line + 15)) @(negedge clk);
+      release_cycle = line_start[frame % MAX_SEQ][line + 15] + par[62];
+      while (cycle < release_cycle) @(negedge clk);
+      if (cur_seq != frame || cur_line != line + 15 || !img_tvalid)
+        fail($sformatf("frame %0d: judged line %0d did not wait for its tolerance line", frame, line));
+      tolerance_hold = 1'b0;
+      forever begin
+        @(negedge clk);
+        #0.05;
+        if (ref_kind == 1 && ref_tlast && ref_tvalid && ref_tready === 1'b1) break;
+      end
+      last_beat = cycle;
+      while (cur_seq < frame || (cur_seq == frame && cur_line < line + 16)) @(negedge clk);
+      late = int'(line_start[frame % MAX_SEQ][line + 16]) - int'(last_beat);
+      $display("%s: judged line %0d of frame %0d started %0d cycles after its tolerance line", test, line, frame, late);
+      if (late != int'(par[63]))
+        fail($sformatf("frame %0d: judged line %0d started %0d cycles after the last beat of its tolerance line, the model puts it at %0d",
+                       frame, line, late, par[63]));
+    end
+  end
+
   // ---------------------------------------------------------------------
   // Record order
 
