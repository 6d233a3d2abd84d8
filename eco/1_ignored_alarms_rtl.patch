--- a/rtl/acq_ctrl.sv
+++ b/rtl/acq_ctrl.sv
@@ -467,7 +467,8 @@
       last_outcome <= '0;
     end else begin
       refused_events_q <= refused_events;
-      ignored_event_q <= ignored_event;
+      // Gated by the armed register, not by armed_d, whose driver could not take the metal-only change's wire.
+      ignored_event_q <= ignored_event & armed_q;
       lock_event_q <= lock_event;
       fail_event_q <= fail_event;
       refused_arms <= saturating_add(refused_arms, refused_events_q);
