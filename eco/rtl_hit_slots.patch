Release 1.4: all-hit throughput at four contexts.

A request reserved a context from issue until its stage-8 resolution, and a
returned reservation reached the issue arbiter's free count only on the next
edge. A request resolved at its secondary slot therefore kept its
reservation for 9 cycles, so four contexts carried one request every 2.25
cycles when every lookup hit. u_issue_arb now lets a port slot issue when the
free count is zero and a resolution returns a reservation in the same cycle,
so a request holds its reservation for at most 8 cycles and one translation
every two cycles is kept from 4 to 20 contexts. The reservation gates the
port slot after the round robin, not the round robin's inputs.

Applied after eco/rtl_restart_install.patch.

diff -ru a/rtl/ptw_issue_arb.sv b/rtl/ptw_issue_arb.sv
--- a/rtl/ptw_issue_arb.sv
+++ b/rtl/ptw_issue_arb.sv
@@ -40,14 +40,23 @@
     end
   end
 
+  // A reservation returned at stage 8 can be taken by an issue in the same
+  // cycle, so a request holds it for at most 8 cycles and four contexts keep
+  // up with one request every two cycles.
+  logic reservable;
+
+  assign reservable = available != '0 || reservation_return;
+
   // PORT ROUND ROBIN
+  // The reservation gates the slot, not the round robin, to keep
+  // reservation_return off the winner's path.
   logic [NUM_PORTS-1:0] eligible;
   logic [1:0]           pointer;
   logic                 port_slot;
   logic [1:0]           winner;
   logic [1:0]           secondary_port;
 
-  assign eligible = port_pending & port_credit & {NUM_PORTS{available != '0}};
+  assign eligible = port_pending & port_credit;
 
   always_comb begin
     winner = pointer;
@@ -73,7 +82,7 @@
         grant_sweep = 1'b1;
       end else if (context_request) begin
         grant_context = 1'b1;
-      end else if (|eligible) begin
+      end else if (|eligible && reservable) begin
         port_slot = 1'b1;
       end
     end
