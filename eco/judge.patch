--- a/rtl/judge.v
+++ b/rtl/judge.v
@@ -6,8 +6,10 @@
 // Image-delay word g is read while the judged line is at pixels 8g to 8g+7,
 // before the image line that shares the storage can overwrite it. The frame-end
 // record waits for the tile records of the frame's last tile row, which are cut
-// off when the next frame's first line starts. The queue holds 16 records
-// besides the output register.
+// off when the next frame's first line starts. A defect record held back by an
+// older frame-end record enters the queue, or is lost, before the new
+// frame-end record is raised, so a loss then marks its own frame. The queue
+// holds 16 records besides the output register.
 module judge (
     input  wire        clk,
     input  wire        rst_n,
@@ -346,6 +348,7 @@
     // Frame-end record
     reg        end_pending;
     reg        end_wait_tile;
+    reg        end_wait_record;
     reg        end_lost;
     reg  [7:0] end_frame;
     reg [15:0] end_runs;
@@ -372,6 +375,9 @@
     // A frame-end record made while the last one still waits replaces it
     wire end_drop  = end_arm && end_pending && !end_go;
 
+    // The frame's last defect record, held back by an older frame-end record
+    wire record_held = record_valid && !record_go && !record_lost;
+
     // Tile records cut off at the start of the next tile row
     wire       row_start  = jdg_start && (jdg_y[2:0] == 3'd0);
     wire [6:0] tile_unsent = 7'd64 - {1'b0, tile_col};
@@ -557,6 +563,7 @@
             end_arm       <= 1'b0;
             end_pending   <= 1'b0;
             end_wait_tile <= 1'b0;
+            end_wait_record <= 1'b0;
             end_lost      <= 1'b0;
             frame_runs    <= 16'd0;
             frame_lost    <= 1'b0;
@@ -573,14 +580,24 @@
             jdg_frame_done <= end_go;
             end_arm        <= line_end && last_line;
 
-            if (record_lost || (tile_cut != 7'd0 && !cut_old_frame))
+            if ((record_lost && !end_wait_record) || (tile_cut != 7'd0 && !cut_old_frame))
                 frame_lost <= 1'b1;
 
             if (end_go)
                 end_pending <= 1'b0;
 
+            // The frame-end record is raised a cycle late when its frame's
+            // last defect record still waits, since that record leaves first
+            if (end_wait_record) begin
+                end_wait_record <= 1'b0;
+                end_pending     <= 1'b1;
+                if (record_lost)
+                    end_lost <= 1'b1;
+            end
+
             if (end_arm) begin
-                end_pending   <= 1'b1;
+                end_pending   <= !record_held;
+                end_wait_record <= record_held;
                 end_wait_tile <= tile_busy;
                 end_lost      <= frame_lost || record_lost || end_drop;
                 frame_runs    <= 16'd0;
