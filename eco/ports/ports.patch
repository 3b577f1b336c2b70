diff -ru a/rtl/kokopu_srs.sv b/rtl/kokopu_srs.sv
--- a/rtl/kokopu_srs.sv	2026-12-28 03:47:50.521540489 +0000
+++ b/rtl/kokopu_srs.sv	2026-12-28 03:47:56.160474136 +0000
@@ -328,6 +328,7 @@
   logic        packet_done;
   logic        packet_end;
   logic        packet_dropped;
+  logic        packet_misframed;
   logic [63:0] gate;
   logic        source_clear;
   logic        pair_valid;
@@ -355,6 +356,7 @@
     .packet_done       (packet_done),
     .packet_end        (packet_end),
     .packet_dropped    (packet_dropped),
+    .packet_misframed  (packet_misframed),
     .gate              (gate),
     .source_clear      (source_clear),
     .pair_valid        (pair_valid),
@@ -573,6 +575,7 @@
     .packet_done        (packet_done),
     .packet_end         (packet_end),
     .packet_dropped     (packet_dropped),
+    .packet_misframed   (packet_misframed),
     .source_clear       (source_clear),
     .adder_idle         (adder_idle),
     .source_read_index  (source_read_index),
diff -ru a/rtl/srs_sequencer.sv b/rtl/srs_sequencer.sv
--- a/rtl/srs_sequencer.sv	2026-12-28 03:47:50.521783223 +0000
+++ b/rtl/srs_sequencer.sv	2026-12-28 03:47:56.156595476 +0000
@@ -26,6 +26,7 @@
   input  logic        packet_done,
   input  logic        packet_end,
   input  logic        packet_dropped,
+  input  logic        packet_misframed,
   output logic        source_clear,
   input  logic        adder_idle,
   output logic [4:0]  source_read_index,
@@ -145,7 +146,9 @@
   logic        divider_done;
   logic [31:0] start_word;
 
-  assign idle = state == S_IDLE;
+  // The table port must refuse a request in the idle cycle in which RUN is already set, since the
+  // pattern load starts at the next edge and shares the device table's output register.
+  assign idle = state == S_IDLE && !run;
 
   // A pass may end into the next update or a re-solve only when the bank is written back
   logic update_end;
@@ -190,7 +193,7 @@
     end else begin
       timer <= timer + 10'd1;
       event_nonconv <= 1'b0;
-      event_framing <= 1'b0;
+      event_framing <= packet_misframed;
       case (state)
         S_IDLE: begin
           if (run && !table_busy) begin
@@ -236,7 +239,6 @@
             state <= S_SOLVE;
             timer <= '0;
           end else if (packet_dropped) begin
-            event_framing <= 1'b1;
             if (run) begin
               state <= S_CLEAR;
             end else begin
@@ -257,7 +259,7 @@
         S_DECIDE: begin
           if (!changed_any) begin
             state <= S_COMMIT;
-          end else if (iterations == iter_cap) begin
+          end else if (iterations >= iter_cap) begin
             nonconverged <= 1'b1;
             state <= S_COMMIT;
           end else begin
@@ -353,7 +355,7 @@
       start_build <= state == S_CLEAR;
       start_source <= state == S_BUILD_ELEMENT && element_done;
       start_eval <= state == S_SOLVE && timer == 10'(EVAL_START);
-      start_currents <= state == S_DECIDE && (!changed_any || iterations == iter_cap);
+      start_currents <= state == S_DECIDE && (!changed_any || iterations >= iter_cap);
       start_writeback <= state == S_READY && !packet_start && !run
                       || state == S_PACKET && packet_dropped && !run
                       || state == S_HISTORY && history_done && !frame_busy && !run;
@@ -696,16 +698,16 @@
       end else if (update_now && update_count != '1) begin
         update_count <= update_count + 32'd1;
       end
-      event_ill <= wload_at_divide && !denom_ok;
-      event_limit <= limit_check && update_count >= update_limit;
+      event_ill <= state == S_COMMIT && step_ill;
+      event_limit <= state == S_COMMIT && step_limit;
       if (state == S_PACKET) begin
         step_ill <= 1'b0;
         step_limit <= 1'b0;
       end else begin
-        if (event_ill) begin
+        if (wload_at_divide && !denom_ok) begin
           step_ill <= 1'b1;
         end
-        if (event_limit) begin
+        if (limit_check && update_count >= update_limit) begin
           step_limit <= 1'b1;
         end
       end
diff -ru a/rtl/srs_step_in.sv b/rtl/srs_step_in.sv
--- a/rtl/srs_step_in.sv	2026-12-28 03:47:50.521876888 +0000
+++ b/rtl/srs_step_in.sv	2026-12-28 03:47:56.158530458 +0000
@@ -16,6 +16,7 @@
   output logic        packet_done,
   output logic        packet_end,
   output logic        packet_dropped,
+  output logic        packet_misframed,
   output logic [63:0] gate,
   input  logic        source_clear,
   input  logic        pair_valid,
@@ -116,6 +117,17 @@
     end
   end
 
+  // One cycle after the edge that takes the beat that ends a misframed packet. FRAMING is raised
+  // from here and not from packet_dropped, which waits for the dropped additions to drain.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      packet_misframed <= 1'b0;
+    end else begin
+      packet_misframed <= take && step_in_last
+                       && (first_beat ? source_beats != 4'd0 : !in_packet || beat_count != beats_expected);
+    end
+  end
+
   // One cycle after the edge that takes the last beat of a well-framed packet
   always_ff @(posedge clk) begin
     if (rst) begin
