diff -ruN a/rtl/lsv.sv b/rtl/lsv.sv
--- a/rtl/lsv.sv
+++ b/rtl/lsv.sv
@@ -106,6 +106,8 @@
     logic [127:0]         load_data;
     logic                 step_ready;
     logic [1:0]           step_page;
+    logic                 step_queued;
+    logic                 step_loading;
     logic                 page_write_active;
     logic [1:0]           page_write_page;
     logic                 solve_running;
@@ -136,6 +138,8 @@
         .load_data(load_data),
         .step_ready(step_ready),
         .step_page(step_page),
+        .step_queued(step_queued),
+        .step_loading(step_loading),
         .page_write_active(page_write_active),
         .page_write_page(page_write_page),
         .strobe_accept(strobe_accept),
@@ -219,6 +223,8 @@
         .strobe(strobe),
         .step_ready(step_ready),
         .step_page(step_page),
+        .step_queued(step_queued),
+        .step_loading(step_loading),
         .page_write_active(page_write_active),
         .page_write_page(page_write_page),
         .packet_busy(packet_busy),
@@ -415,6 +421,7 @@
         .hdr_page(hdr_page),
         .final_copy(final_copy),
         .step_count(step_count),
+        .step_counted(event_step),
         .pack_read_valid(pack_read_valid),
         .pack_read_beat(pack_read_beat),
         .pack_read_copy(pack_read_copy),
diff -ruN a/rtl/lsv_packer.sv b/rtl/lsv_packer.sv
--- a/rtl/lsv_packer.sv
+++ b/rtl/lsv_packer.sv
@@ -19,6 +19,7 @@
   input  logic [1:0]                    hdr_page,
   input  logic                          final_copy,
   input  logic [31:0]                   step_count,
+  input  logic                          step_counted,
 
   output logic                          pack_read_valid,
   output logic [$clog2(64/LANES)-1:0]   pack_read_beat,
@@ -93,8 +94,20 @@
     end
   end
 
+  // The step's own number, taken in the cycle after its strobe was counted, so that a clear of
+  // the counters during the solve leaves the header alone
+  logic step_count_updated;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      step_count_updated <= 1'b0;
+    end else begin
+      step_count_updated <= step_counted;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (solve_done) begin
+    if (step_count_updated) begin
       step_number <= step_count;
     end
   end
@@ -190,10 +203,8 @@
   logic [127:0] header_beat;
   logic [127:0] current_beat;
   logic [127:0] response_beat;
-  logic [31:0]  header_step;
 
-  assign header_step = solve_done ? step_count : step_number;
-  assign header_beat = {TYPE_CURRENTS, 24'd0, header_step, hdr_residual, 20'd0, hdr_sweeps, 3'd0, hdr_cold, hdr_nonfinite, hdr_fallback, hdr_page};
+  assign header_beat = {TYPE_CURRENTS, 24'd0, step_number, hdr_residual, 20'd0, hdr_sweeps, 3'd0, hdr_cold, hdr_nonfinite, hdr_fallback, hdr_page};
   assign response_beat = {TYPE_RESPONSE, 56'd0, resp_data, 16'd0, resp_addr, 8'd0};
 
   // Element 4t + s comes from lane s mod LANES, read s div LANES of the beat.
diff -ruN a/rtl/lsv_parser.sv b/rtl/lsv_parser.sv
--- a/rtl/lsv_parser.sv
+++ b/rtl/lsv_parser.sv
@@ -27,6 +27,8 @@
 
   output logic                          step_ready,
   output logic [1:0]                    step_page,
+  output logic                          step_queued,
+  output logic                          step_loading,
   output logic                          page_write_active,
   output logic [1:0]                    page_write_page,
   input  logic                          strobe_accept,
@@ -239,10 +241,10 @@
   assign read_header_framed = entry_push & (entry_kind == ENTRY_READ);
 
   // Queue
+  logic [1:0]   page_write_page_held;
   logic [127:0] queue_data [DEPTH];
   logic [2:0]   queue_kind [DEPTH];
-  logic         queue_final [DEPTH];
-  logic         queue_good [DEPTH];
+  logic [1:0]   queue_page [DEPTH];
   logic         queue_valid [DEPTH];
   logic [1:0]   queue_write_slot;
   logic [1:0]   queue_read_slot;
@@ -254,8 +256,7 @@
       if (entry_push && queue_write_slot == 2'(slot)) begin
         queue_data[slot] <= beat_data;
         queue_kind[slot] <= entry_kind;
-        queue_final[slot] <= entry_final;
-        queue_good[slot] <= entry_good;
+        queue_page[slot] <= page_write_page_held;
       end
     end
   end
@@ -286,21 +287,11 @@
     end
   end
 
-  logic step_header_queued;
-  logic page_header_queued;
   logic read_header_queued;
 
   always_comb begin
-    step_header_queued = 1'b0;
-    page_header_queued = 1'b0;
     read_header_queued = 1'b0;
     for (int slot = 0; slot < DEPTH; slot++) begin
-      if (queue_valid[slot] && queue_kind[slot] == ENTRY_STEP) begin
-        step_header_queued = 1'b1;
-      end
-      if (queue_valid[slot] && queue_kind[slot] == ENTRY_PAGE) begin
-        page_header_queued = 1'b1;
-      end
       if (queue_valid[slot] && queue_kind[slot] == ENTRY_READ) begin
         read_header_queued = 1'b1;
       end
@@ -310,22 +301,16 @@
   // Queue head
   logic [127:0] head_data;
   logic [2:0]   head_kind;
-  logic         head_final;
-  logic         head_good;
   logic         head_valid;
 
   always_comb begin
     head_data = queue_data[0];
     head_kind = queue_kind[0];
-    head_final = queue_final[0];
-    head_good = queue_good[0];
     head_valid = queue_valid[0];
     for (int slot = 1; slot < DEPTH; slot++) begin
       if (queue_read_slot == 2'(slot)) begin
         head_data = queue_data[slot];
         head_kind = queue_kind[slot];
-        head_final = queue_final[slot];
-        head_good = queue_good[slot];
         head_valid = queue_valid[slot];
       end
     end
@@ -335,22 +320,20 @@
   logic [1:0] write_page;
   logic       word_phase;
   logic       step_conflict;
-  logic       coefficient_conflict;
   logic       page_header_conflict;
   logic       read_conflict;
   logic       head_conflict;
   logic       head_allowed;
 
   assign step_conflict = solve_running | strobe_accept;
-  assign coefficient_conflict = (solve_running & (write_page == solve_page)) | (strobe_accept & (write_page == step_page));
   assign page_header_conflict = (solve_running & (head_data[1:0] == solve_page)) | (strobe_accept & (head_data[1:0] == step_page));
   assign read_conflict = cfg_read_busy | cfg_read;
 
   always_comb begin
     case (head_kind)
-      ENTRY_VOLTAGE: head_conflict = step_conflict;
+      ENTRY_VOLTAGE: head_conflict = 1'b0;
       ENTRY_STEP: head_conflict = step_conflict;
-      ENTRY_COEFFICIENT: head_conflict = coefficient_conflict;
+      ENTRY_COEFFICIENT: head_conflict = 1'b0;
       ENTRY_PAGE: head_conflict = page_header_conflict;
       ENTRY_READ: head_conflict = read_conflict;
       default: head_conflict = 1'b0;
@@ -438,26 +421,35 @@
   end
 
   // Step data and page-write state seen by the sequencer
-  logic       last_voltage;
-  logic       last_coefficient;
+  //
+  // Both follow the framing, so a strobe is accepted from the edge after the one that takes the
+  // last beat of the step data, or of a write to the step's page. Up to three entries of that
+  // packet can then still be queued, and the sequencer starts the first sweep once they have
+  // left.
+  logic       last_voltage_framed;
+  logic       last_coefficient_framed;
   logic       step_ready_held;
+  logic [1:0] frame_step_page;
   logic       page_write_held;
-  logic [1:0] page_write_page_held;
 
-  assign last_voltage = send_voltage & head_final & head_good;
-  assign last_coefficient = queue_pop & (head_kind == ENTRY_COEFFICIENT) & head_final;
+  assign last_voltage_framed = entry_push & (entry_kind == ENTRY_VOLTAGE) & entry_final & entry_good;
+  assign last_coefficient_framed = entry_push & (entry_kind == ENTRY_COEFFICIENT) & entry_final;
+
+  always_ff @(posedge clk) begin
+    if (step_header_framed) begin
+      frame_step_page <= header_page;
+    end
+  end
 
-  // A newer step header in the queue has already cleared the ready state, so
-  // the packet ahead of it must not set it again.
   always_ff @(posedge clk) begin
     if (reset) begin
       step_ready_held <= 1'b0;
       step_page <= 2'd0;
     end else if (step_header_framed || strobe_accept) begin
       step_ready_held <= 1'b0;
-    end else if (last_voltage && !step_header_queued) begin
+    end else if (last_voltage_framed) begin
       step_ready_held <= 1'b1;
-      step_page <= step_page_loaded;
+      step_page <= frame_step_page;
     end
   end
 
@@ -468,11 +460,48 @@
     end else if (page_header_framed) begin
       page_write_held <= 1'b1;
       page_write_page_held <= header_page;
-    end else if (last_coefficient && !page_header_queued) begin
+    end else if (last_coefficient_framed) begin
       page_write_held <= 1'b0;
     end
   end
 
+  // Entries queued at acceptance are marked, so that the next step's data,
+  // which can follow its header into the queue while that header waits there,
+  // never holds up the first sweep.
+  logic queue_accepted [DEPTH];
+  logic queue_step_entry [DEPTH];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      for (int slot = 0; slot < DEPTH; slot++) begin
+        queue_accepted[slot] <= 1'b0;
+      end
+    end else begin
+      for (int slot = 0; slot < DEPTH; slot++) begin
+        if (entry_push && queue_write_slot == 2'(slot)) begin
+          queue_accepted[slot] <= 1'b0;
+        end else if (strobe_accept) begin
+          queue_accepted[slot] <= queue_valid[slot];
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    step_queued = 1'b0;
+    step_loading = 1'b0;
+    for (int slot = 0; slot < DEPTH; slot++) begin
+      queue_step_entry[slot] = queue_valid[slot] && (queue_kind[slot] == ENTRY_VOLTAGE
+          || (queue_kind[slot] == ENTRY_COEFFICIENT && queue_page[slot] == step_page));
+      if (queue_step_entry[slot]) begin
+        step_queued = 1'b1;
+      end
+      if (queue_step_entry[slot] && queue_accepted[slot]) begin
+        step_loading = 1'b1;
+      end
+    end
+  end
+
   // seen from the cycle after the header's edge
   assign step_ready = step_ready_held & ~step_header_taken;
   assign page_write_active = page_write_held | page_header_taken;
@@ -556,10 +585,11 @@
   // The last quad of the step data, or the last word of a write to its page, can still be on the
   // load bus in the cycle that accepts the strobe. The lanes take it before the solve reads it.
   no_coefficient_to_solve: assert property (@(posedge clk) disable iff (reset !== 1'b0)
-    !(load_valid && !load_kind && solve_running && !strobe_accept && load_page == solve_page));
+    !(load_valid && !load_kind && solve_running && !strobe_accept && load_page == solve_page
+      && !$past(step_loading || strobe_accept)));
 
   no_voltage_in_solve: assert property (@(posedge clk) disable iff (reset !== 1'b0)
-    !(load_valid && load_kind && solve_running && !strobe_accept));
+    !(load_valid && load_kind && solve_running && !strobe_accept && !$past(step_loading || strobe_accept)));
 
   one_response: assert property (@(posedge clk) disable iff (reset !== 1'b0)
     !(cfg_read && cfg_read_busy));
diff -ruN a/rtl/lsv_sequencer.sv b/rtl/lsv_sequencer.sv
--- a/rtl/lsv_sequencer.sv
+++ b/rtl/lsv_sequencer.sv
@@ -13,6 +13,8 @@
     // Step data, page writes, packer and configuration
     input  logic        step_ready,
     input  logic [1:0]  step_page,
+    input  logic        step_queued,
+    input  logic        step_loading,
     input  logic        page_write_active,
     input  logic [1:0]  page_write_page,
     input  logic        packet_busy,
@@ -119,12 +121,30 @@
         end
     end
 
+    // First sweep
+    //
+    // The last entries of the step data, or of a write to its page, can still be in the parser's
+    // queue at acceptance. The first sweep waits until they have left, so that the lanes hold the
+    // whole step before they read it.
+    logic start_wait;
+    logic first_sweep;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            start_wait <= 1'b0;
+        end else begin
+            start_wait <= (strobe_accept && step_queued) || (start_wait && step_loading);
+        end
+    end
+
+    assign first_sweep = (strobe_accept && !step_queued) || (start_wait && !step_loading);
+
     // Sweep timing
     logic [TIMER_BITS-1:0] sweep_timer;
     logic [3:0]            sweeps_started;
     logic                  next_sweep;
 
-    assign next_sweep = solving && sweep_timer == TIMER_BITS'(SWEEP_CYCLES - 1) && sweeps_started < 4'(MAX_SWEEPS);
+    assign next_sweep = solving && !start_wait && sweep_timer == TIMER_BITS'(SWEEP_CYCLES - 1) && sweeps_started < 4'(MAX_SWEEPS);
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -132,11 +152,11 @@
             sweeps_started <= '0;
             sweep_timer <= '0;
         end else begin
-            sweep_start <= strobe_accept || next_sweep;
+            sweep_start <= first_sweep || next_sweep;
             if (strobe_accept) begin
                 sweeps_started <= 4'd1;
                 sweep_timer <= '0;
-            end else if (solving) begin
+            end else if (solving && !start_wait) begin
                 sweeps_started <= sweeps_started + 4'(next_sweep);
                 sweep_timer <= sweep_timer + 1'b1;
             end
