--- a/rtl/judge.v
+++ b/rtl/judge.v
@@ -6,8 +6,11 @@
 // Image-delay word g is read while the judged line is at pixels 8g to 8g+7,
 // before the image line that shares the storage can overwrite it. The frame-end
 // record waits for the tile records of the frame's last tile row, which are cut
-// off when the next frame's first line starts. The queue holds 16 records
-// besides the output register.
+// off when the next frame's first line starts. It also waits for the defect
+// record that was waiting when it was made, which an older frame-end record can
+// hold back for a cycle: that record enters the queue first, or is lost and
+// sets the frame-end record's lost bit. The queue holds 16 records besides the
+// output register.
 module judge (
     input  wire        clk,
     input  wire        rst_n,
@@ -346,6 +349,7 @@
     // Frame-end record
     reg        end_pending;
     reg        end_wait_tile;
+    reg        end_wait_record;
     reg        end_lost;
     reg  [7:0] end_frame;
     reg [15:0] end_runs;
@@ -362,7 +366,7 @@
     reg  [8:0] tile_row;
 
     // Queue input in order of precedence
-    wire end_go    = end_pending && !end_wait_tile && !queue_full;
+    wire end_go    = end_pending && !end_wait_tile && !end_wait_record && !queue_full;
     wire record_go = record_valid && !queue_full && !end_go;
     wire record_lost = record_valid && queue_full;
     wire tile_go   = tile_record_valid && !queue_full && !end_go && !record_valid &&
@@ -557,6 +561,7 @@
             end_arm       <= 1'b0;
             end_pending   <= 1'b0;
             end_wait_tile <= 1'b0;
+            end_wait_record <= 1'b0;
             end_lost      <= 1'b0;
             frame_runs    <= 16'd0;
             frame_lost    <= 1'b0;
@@ -573,15 +578,24 @@
             jdg_frame_done <= end_go;
             end_arm        <= line_end && last_line;
 
-            if (record_lost || (tile_cut != 7'd0 && !cut_old_frame))
+            // A record lost while the frame-end record waits for it is that
+            // frame's loss, not the next frame's
+            if ((record_lost && !end_wait_record) || (tile_cut != 7'd0 && !cut_old_frame))
                 frame_lost <= 1'b1;
 
+            if (end_wait_record) begin
+                end_wait_record <= 1'b0;
+                if (record_lost)
+                    end_lost <= 1'b1;
+            end
+
             if (end_go)
                 end_pending <= 1'b0;
 
             if (end_arm) begin
                 end_pending   <= 1'b1;
                 end_wait_tile <= tile_busy;
+                end_wait_record <= record_valid && !record_go && !record_lost;
                 end_lost      <= frame_lost || record_lost || end_drop;
                 frame_runs    <= 16'd0;
                 frame_lost    <= 1'b0;
