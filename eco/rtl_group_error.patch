Release 1.4: a group read that ends with an error response installs nothing.

Every group beat went into the fill buffer, error beats included, and the
context cleared fill_ok only when the beat reached it. That is one cycle
after the beat's own fill slot had taken fill_ok at issue, so an error on the
last beat (RLAST) still wrote the tag over a way that held the failed beat's
data. u_axi_master now raises fill_drop for a beat with SLVERR or DECERR in
the cycle in which it pushes the beat, so fill_ok is low before that beat's
slot issues. The beat still takes its slot, which writes no slice and, on
the last beat, releases the way, which stays invalid. The context's own
clear of fill_ok on an error beat is removed.

Applied after ECO 3's patches.

diff -ru a/rtl/ptw_axi_master.sv b/rtl/ptw_axi_master.sv
--- a/rtl/ptw_axi_master.sv
+++ b/rtl/ptw_axi_master.sv
@@ -314,6 +314,10 @@
   // GROUP FILL BUFFER
   // Fills win every slot but a secondary, so no more than two beats wait.
   // A beat that finds the buffer full is dropped with its fill.
+  // A beat with an error response abandons its fill here, a cycle before its
+  // context sees the beat, so fill_ok is low when the beat's own slot issues.
+  // The beat still takes that slot, which writes nothing and, on the last
+  // beat, releases the way.
   typedef struct packed {
     logic [CTX_W-1:0]    ctx;
     logic [1:0]          beat;
@@ -336,9 +340,9 @@
 
   assign full = count == (POINTER_W + 1)'(FILL_DEPTH);
   assign push = b_valid && b_kind == READ_GROUP && !full;
-  assign fill_drop = b_valid && b_kind == READ_GROUP && full;
+  assign fill_drop = b_valid && b_kind == READ_GROUP && (full || fault != FAULT_NONE);
   assign fill_drop_ctx = CTX_W'(b_id);
-  assign drop_release = fill_drop && b_last;
+  assign drop_release = b_valid && b_kind == READ_GROUP && full && b_last;
 
   function automatic logic [POINTER_W-1:0] next_pointer(logic [POINTER_W-1:0] pointer);
     return pointer == POINTER_W'(FILL_DEPTH - 1) ? '0 : pointer + POINTER_W'(1);
diff -ru a/rtl/ptw_context.sv b/rtl/ptw_context.sv
--- a/rtl/ptw_context.sv
+++ b/rtl/ptw_context.sv
@@ -503,10 +503,7 @@
       if (fill_release) begin
         fill_active <= 1'b0;
       end
-      // A beat with an error response abandons the fill, so the tag of a
-      // partly good group is never written.
-      if (fill_drop || (mark_accept && io_pending)
-          || (state == GROUP_WAIT && beat_valid && beat_fault != FAULT_NONE)) begin
+      if (fill_drop || (mark_accept && io_pending)) begin
         fill_ok <= 1'b0;
       end
     end
