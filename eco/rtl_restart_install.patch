Release 1.4: a context marked to restart installs nothing.

A context's slot counts as granted when u_contexts takes it into its pick
register, but it issues only after every fill and sweep slot. A walk cache
or host cache fill taken into that register in or before the marking cycle
therefore waited through the sweep and was written after it, and the
restarted walk then hit its own stale entry. A group probe granted in the
marking cycle kept fill_ok, because a mark cleared fill_ok only once
fill_active was set, so the group read that follows the probe was installed.
A held WC or HTC fill of a context whose restart flag is set now issues as a
plain lookup, and the context drops its result when it restarts. Every mark
clears fill_ok. The pick register's kind flops are renamed held_kind, and
each context's restart flag is a port.

Applied after eco/rtl_group_error.patch.

diff -ru a/rtl/ptw_context.sv b/rtl/ptw_context.sv
--- a/rtl/ptw_context.sv
+++ b/rtl/ptw_context.sv
@@ -25,6 +25,7 @@
   output logic                    live,
   output key_t                    key,
   output logic                    pate_install,
+  output logic                    restart,        // marked to restart, not yet restarted
 
   // PIPELINE SLOTS
   output logic                    slot_request,
@@ -108,7 +109,6 @@
 
   state_t                state;
   state_t                state_next;
-  logic                  restart;
   logic                  page_phase;      // translating the matched page, not a group
   logic [1:0]            level;           // radix level less one
   logic                  fill_active;
@@ -503,7 +503,9 @@
       if (fill_release) begin
         fill_active <= 1'b0;
       end
-      if (fill_drop || (mark_accept && io_pending)) begin
+      // Any mark clears fill_ok, also one in the cycle in which the probe
+      // slot is taken, when fill_active is not yet set.
+      if (fill_drop || restart_set) begin
         fill_ok <= 1'b0;
       end
     end
diff -ru a/rtl/ptw_context_array.sv b/rtl/ptw_context_array.sv
--- a/rtl/ptw_context_array.sv
+++ b/rtl/ptw_context_array.sv
@@ -110,6 +110,7 @@
   logic [N-1:0]                  no_match;
   logic [N-1:0]                  reread;
   logic [N-1:0]                  install;
+  logic [N-1:0]                  restart;
   logic [N-1:0]                  slot_request;
   logic [N-1:0][2:0]             slot_kind;
   logic [N-1:0]                  slot_grant;
@@ -145,6 +146,7 @@
       .live               (live[index]),
       .key                (key[index]),
       .pate_install       (install[index]),
+      .restart            (restart[index]),
       .slot_request       (slot_request[index]),
       .slot_kind          (slot_kind[index]),
       .slot_grant         (slot_grant[index]),
@@ -204,11 +206,12 @@
 
   // SLOT ARBITER
   // The winner waits in a register for its issue slot, so the issue
-  // arbiter and stage 1 see only flops. The context counts as granted when
-  // it is taken into the register.
+  // arbiter sees only flops. The context counts as granted when it is taken
+  // into the register.
   logic [N-1:0]         slot_winner;
   logic                 slot_take;
   logic                 pick_valid;
+  logic [2:0]           held_kind;
   logic [2:0]           picked_kind;
   logic [CTX_W-1:0]     picked_ctx;
   logic [6:0]           picked_set;
@@ -255,13 +258,27 @@
 
   always_ff @(posedge clk) begin
     if (slot_take) begin
-      context_kind <= picked_kind;
+      held_kind <= picked_kind;
       context_ctx <= picked_ctx;
       context_set <= picked_set;
       context_tag <= picked_tag;
     end
   end
 
+  // A pick can wait here through a whole sweep, so a cache fill whose
+  // context is marked to restart by the time it issues goes out as a plain
+  // lookup. Its data may predate the command, and the context drops the
+  // lookup's result when it restarts.
+  always_comb begin
+    context_kind = held_kind;
+    for (int index = 0; index < N; index++) begin
+      if (context_ctx == CTX_W'(index) && restart[index]
+          && (held_kind == SLOT_WC_FILL || held_kind == SLOT_HTC_FILL)) begin
+        context_kind = SLOT_LOOKUP;
+      end
+    end
+  end
+
   assign context_request = pick_valid;
 
   // STAGE 4 AND 5 DATA
