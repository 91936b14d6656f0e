--- a/rtl/exc_ingest.sv
+++ b/rtl/exc_ingest.sv
@@ -56,7 +56,9 @@
     end else begin
       wgt_valid_q <= wgt_valid;
       ready_q     <= wgt_ready;
-      strobe_q    <= slot_strobe;
+      // A strobe before the clear has ended is dropped: the slices are still clearing and
+      // would miss the close and the walk's queries
+      strobe_q    <= slot_strobe && clear_done;
     end
   end
 
