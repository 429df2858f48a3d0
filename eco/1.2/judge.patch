--- a/rtl/judge.v
+++ b/rtl/judge.v
@@ -8,7 +8,8 @@
 // record waits for the tile records of the frame's last tile row, which are cut
 // off when the next frame's first line starts. A defect record held back by an
 // older frame-end record enters the queue, or is lost, before the new
-// frame-end record is raised, so a loss then marks its own frame. The queue
+// frame-end record is raised, so a loss then marks its own frame. A defect
+// record held back while the next one is made is lost and counted. The queue
 // holds 16 records besides the output register.
 module judge (
     input  wire        clk,
@@ -367,7 +368,9 @@
     // Queue input in order of precedence
     wire end_go    = end_pending && !end_wait_tile && !queue_full;
     wire record_go = record_valid && !queue_full && !end_go;
-    wire record_lost = record_valid && queue_full;
+    // A waiting record is lost when the queue is full, or when the next
+    // defect record is made while an older frame-end record takes the entry
+    wire record_lost = record_valid && (queue_full || (end_go && run_report));
     wire tile_go   = tile_record_valid && !queue_full && !end_go && !record_valid &&
                      (!end_pending || end_wait_tile);
     wire tile_last = tile_go && (tile_col == 6'd63);
@@ -380,7 +383,8 @@
 
     // Tile records cut off at the start of the next tile row
     wire       row_start  = jdg_start && (jdg_y[2:0] == 3'd0);
-    wire [6:0] tile_unsent = 7'd64 - {1'b0, tile_col};
+    // A tile record that enters the queue in the row's first cycle is sent
+    wire [6:0] tile_unsent = 7'd64 - {1'b0, tile_col} - {6'd0, tile_go};
     wire [6:0] tile_cut    = (row_start && tile_busy) ? tile_unsent : 7'd0;
     wire       cut_old_frame = (jdg_y == 12'd0);
     wire [6:0] lost_add = tile_cut + {6'd0, record_lost} + {6'd0, end_drop};
