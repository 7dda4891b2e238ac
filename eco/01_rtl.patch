Functional ECO on release 1.0, RTL: port link resets seen by the core, grants
only for standing requests, and answers only for frames taken after R_RDY.
Applied by make (mk/eco.mk) to a copy of the released sources.

diff --git a/rtl/frame_engine.sv b/rtl/frame_engine.sv
index 176ce8e..9bbc5fb 100644
--- a/rtl/frame_engine.sv
+++ b/rtl/frame_engine.sv
@@ -162,8 +162,8 @@ module frame_engine
   logic [2:0] tag_cut;
 
   // Fill limit, one more while the reserved slot is open. A marker waits in
-  // its FIFO while the queue is at the limit, also for a frame that a far end
-  // sent without R_RDY.
+  // its FIFO while the queue is at the limit. A frame that a far end sent
+  // without R_RDY is never written, so it has none.
   logic [COUNT_BITS:0] fill_limit;
   logic                queue_open;
 
diff --git a/rtl/link_control.sv b/rtl/link_control.sv
index e0f407f..f8d6cc6 100644
--- a/rtl/link_control.sv
+++ b/rtl/link_control.sv
@@ -11,6 +11,7 @@ module link_control
 
   // receive edge, each bit synchronized
   input  logic [3:0] rx_prim_sync,
+  output logic       receive_open,
 
   // transmit edge
   output logic [3:0] tx_cmd,
@@ -107,6 +108,7 @@ module link_control
   // receive answer, which can come before WTRM is seen
   logic answer_held;
   logic answer_ok;
+  logic answer_stale;
 
   // decisions in IDLE
   logic want_send;
@@ -114,7 +116,16 @@ module link_control
   logic refuse_now;
 
   assign want_send  = (frames_pending != 3'd0) || (request_live && !sink_busy);
-  assign take_frame = far_x_rdy && rx_can_accept;
+  assign take_frame = far_x_rdy && rx_can_accept && !answer_stale;
+
+  // SYNC dwell after a late exit from XMIT_READY
+  // The far end can still be sending R_RDY to the ended X_RDY. The dwell
+  // outlasts the round trip from tx_cmd to the filtered prim, 33 cycles at
+  // worst with an ALIGN pair each way, so XMIT_DONE ends only on a primitive
+  // that the far end sent after it saw this SYNC.
+  localparam logic [5:0] DONE_DWELL = 6'd48;
+
+  logic [5:0] done_count;
 
   // drive X_RDY left waiting for a free descriptor entry
   localparam logic [4:0] STARVE_LIMIT = 5'd31;
@@ -158,6 +169,8 @@ module link_control
       request_block   <= 1'b0;
       answer_held     <= 1'b0;
       answer_ok       <= 1'b0;
+      answer_stale    <= 1'b0;
+      done_count      <= '0;
       data_grant      <= 1'b0;
       data_refuse     <= 1'b0;
       tx_answer_valid <= 1'b0;
@@ -175,6 +188,8 @@ module link_control
       request_block   <= 1'b0;
       answer_held     <= 1'b0;
       answer_ok       <= 1'b0;
+      answer_stale    <= 1'b0;
+      done_count      <= '0;
       data_grant      <= 1'b0;
       data_refuse     <= 1'b0;
       tx_answer_valid <= 1'b0;
@@ -201,6 +216,20 @@ module link_control
         request_block <= 1'b1;
       end
 
+      // An answer still due to a frame that the far end gave up on in
+      // RECV_WAIT is dropped when it comes. No frame is taken before that,
+      // so the answer cannot stand for a later frame.
+      if (rx_answer_valid) begin
+        answer_stale <= 1'b0;
+      end else if (state == RECV_WAIT && far_sync && !answer_held) begin
+        answer_stale <= 1'b1;
+      end
+
+      // count down the SYNC dwell
+      if (done_count != '0) begin
+        done_count <= done_count - 6'd1;
+      end
+
       // latch the answer to a frame being received
       if ((state == RECV_FRAME || state == RECV_WAIT) && rx_answer_valid) begin
         answer_held <= 1'b1;
@@ -238,16 +267,20 @@ module link_control
               request_block <= 1'b1;
             end else begin
               // the request ended while X_RDY was out, so nothing is sent
-              state  <= LINK_IDLE;
-              tx_cmd <= TX_SYNC;
+              state      <= XMIT_DONE;
+              tx_cmd     <= TX_SYNC;
+              done_count <= DONE_DWELL;
             end
           end else if (far_x_rdy && !DEVICE_END) begin
             // yield, the frame stays queued
             state  <= LINK_IDLE;
             tx_cmd <= TX_SYNC;
-          end else if (frames_pending == 3'd0 && !request_live) begin
-            state  <= LINK_IDLE;
-            tx_cmd <= TX_SYNC;
+          end else if (far_wtrm || (frames_pending == 3'd0 && !request_live)) begin
+            // A far-end WTRM here ends a frame sent without R_RDY. End the
+            // X_RDY with SYNC, as when nothing is left to send.
+            state      <= XMIT_DONE;
+            tx_cmd     <= TX_SYNC;
+            done_count <= DONE_DWELL;
           end
         end
 
@@ -259,7 +292,8 @@ module link_control
         end
 
         XMIT_WAIT: begin
-          if (far_r_ok || far_r_err || far_sync) begin
+          // a far-end WTRM counts as SYNC, never as an answer
+          if (far_r_ok || far_r_err || far_sync || far_wtrm) begin
             state         <= XMIT_DONE;
             tx_cmd        <= TX_SYNC;
             tx_ack_toggle <= !tx_ack_toggle;
@@ -283,7 +317,7 @@ module link_control
 
         XMIT_DONE: begin
           tx_cmd <= TX_SYNC;
-          if (far_sync || far_x_rdy) begin
+          if (done_count == '0 && (far_sync || far_x_rdy)) begin
             state <= LINK_IDLE;
           end
         end
@@ -319,7 +353,10 @@ module link_control
 
         RECV_ANSWER: begin
           answer_held <= 1'b0;
-          if (far_sync || far_x_rdy) begin
+          // The answered frame's WTRM lasts until the far end sees the
+          // answer, so only a Dword of a new frame, sent without R_RDY, ends
+          // the answer early. Its WTRM then finds the link idle.
+          if (far_sync || far_x_rdy || far_in_frame) begin
             state  <= LINK_IDLE;
             tx_cmd <= TX_SYNC;
           end
@@ -333,13 +370,25 @@ module link_control
     end
   end
 
+  // The receive front end writes a frame only if it starts while R_RDY is
+  // sent. A frame sent without R_RDY thus gets no marker and no answer.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      receive_open <= 1'b0;
+    end else if (port_reset) begin
+      receive_open <= 1'b0;
+    end else begin
+      receive_open <= (state == RECV_READY);
+    end
+  end
+
   // a frame leaves the transmit buffer for good
   always_comb begin
     frame_done = 1'b0;
     if (state == XMIT_WAIT && !sending_data) begin
       if (far_r_ok) begin
         frame_done = 1'b1;
-      end else if ((far_r_err || far_sync) && retry_count == RETRY_LIMIT) begin
+      end else if ((far_r_err || far_sync || far_wtrm) && retry_count == RETRY_LIMIT) begin
         frame_done = 1'b1;
       end
     end
diff --git a/rtl/pm_core.sv b/rtl/pm_core.sv
index f6d2581..5d0df7f 100644
--- a/rtl/pm_core.sv
+++ b/rtl/pm_core.sv
@@ -91,7 +91,8 @@ module pm_core
   logic [3:0] drive_disable;
   logic       host_link_reset;
   logic [4:0] link_reset;
-  logic [4:0] phy_ready_sync;
+  logic [4:0] edge_ready_sync;
+  logic [4:0] core_link_rst_n;
   logic [4:0] port_up;
   logic [4:0] tx_rst_n;
   logic [4:0] rx_rst_n;
@@ -114,12 +115,25 @@ module pm_core
   assign link_reset[HOST] = host_link_reset;
 
   for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_reset
-    // synchronize each READY alone, combined below in clk_core
+    // Take the port's edge resets into clk_core. Each falls asynchronously
+    // with the link reset, so even a READY drop shorter than a core cycle
+    // clears this synchronizer, whose output then stays low until two core
+    // edges after both edge domains run again. That is at least two core
+    // cycles, so every port reset lasts that long at port_up.
+    reset_synchronizer u_core_link_reset (
+      .clk       (clk_core),
+      .rst_in_n  (tx_rst_n[p] && rx_rst_n[p]),
+      .test_mode (test_mode),
+      .rst_out_n (core_link_rst_n[p])
+    );
+
+    // The port's existing two-stage synchronizer stays between that output
+    // and port_up, so that port_up keeps its logic in the released layout.
     synchronizer u_ready_sync (
       .clk   (clk_core),
       .rst_n (core_rst_n),
-      .d     (phy_ready[p]),
-      .q     (phy_ready_sync[p])
+      .d     (core_link_rst_n[p]),
+      .q     (edge_ready_sync[p])
     );
 
     // Combine the raw link reset requests only at the asynchronous clear of
@@ -144,10 +158,10 @@ module pm_core
   end
 
   // core logic of each port, synchronous reset
-  assign port_up[HOST] = phy_ready_sync[HOST] && !bist_mode;
+  assign port_up[HOST] = edge_ready_sync[HOST] && !bist_mode;
 
   for (genvar d = 0; d < NUM_DRIVES; d++) begin : g_drive_port_up
-    assign port_up[d] = phy_ready_sync[d] && port_up[HOST] && !drive_det_reset[d] && !drive_disable[d];
+    assign port_up[d] = edge_ready_sync[d] && port_up[HOST] && !drive_det_reset[d] && !drive_disable[d];
   end
 
   // ---------------------------------------------------------------------
diff --git a/rtl/pm_port.sv b/rtl/pm_port.sv
index 397f663..8be633d 100644
--- a/rtl/pm_port.sv
+++ b/rtl/pm_port.sv
@@ -102,6 +102,7 @@ module pm_port
   logic [3:0]       rx_prim;
   logic             far_hold;
   logic             hold_request;
+  logic             receive_open;
 
   rx_front_end u_rx_front_end (
     .clk             (clk_rx),
@@ -116,6 +117,7 @@ module pm_port
     .rx_mark         (rx_mark),
     .rx_mark_rd_gray (rx_mark_rd_gray),
     .rx_rd_ptr_gray  (rx_rd_ptr_gray),
+    .receive_open    (receive_open),
     .rx_prim         (rx_prim),
     .far_hold        (far_hold),
     .hold_request    (hold_request)
@@ -367,6 +369,7 @@ module pm_port
     .rst_n               (core_rst_n),
     .port_reset          (port_reset),
     .rx_prim_sync        (rx_prim_sync),
+    .receive_open        (receive_open),
     .tx_cmd              (tx_cmd),
     .tx_ack_toggle       (tx_ack_toggle),
     .tx_ack_retry        (tx_ack_retry),
diff --git a/rtl/pm_switch.sv b/rtl/pm_switch.sv
index 1021418..48e9551 100644
--- a/rtl/pm_switch.sv
+++ b/rtl/pm_switch.sv
@@ -503,7 +503,7 @@ module pm_switch
       end
 
       data_request[3:0] <= '0;
-      if (down_state == DOWN_REQUEST && !down_start && !withdrawing) begin
+      if (down_state == DOWN_REQUEST && active_q[HOST] && !down_start && !withdrawing) begin
         data_request[down_port] <= 1'b1;
       end
 
@@ -538,7 +538,7 @@ module pm_switch
         pull[up_port] <= up_to_host ? room_q[HOST] : 1'b1;
       end
 
-      data_request[HOST] <= (up_state == UP_REQUEST) && !grant_q[HOST] && !refuse_q[HOST];
+      data_request[HOST] <= (up_state == UP_REQUEST) && active_q[HOST] && !grant_q[HOST] && !refuse_q[HOST];
 
       // Abort beats also carry first, so that a frame cut before its first
       // Dword still gets its kind and a CRC Dword. The CRC is inverted.
diff --git a/rtl/rx_front_end.sv b/rtl/rx_front_end.sv
index e631eff..aa8d4d6 100644
--- a/rtl/rx_front_end.sv
+++ b/rtl/rx_front_end.sv
@@ -15,6 +15,7 @@ module rx_front_end
   output logic [3:0][10:0] rx_mark,
   input  logic [2:0]       rx_mark_rd_gray,  // raw, from clk_core
   input  logic [8:0]       rx_rd_ptr_gray,   // raw, from clk_core
+  input  logic             receive_open,     // raw, from clk_core
   output logic [3:0]       rx_prim,
   output logic             far_hold,
   output logic             hold_request
@@ -161,6 +162,18 @@ module rx_front_end
     );
   end
 
+  // The link control opens this window one core cycle after it starts R_RDY,
+  // long before the far end's SOF can return, and closes it once it has seen
+  // the frame start.
+  logic receive_open_sync;
+
+  synchronizer u_receive_open_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (receive_open),
+    .q     (receive_open_sync)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_ptr      <= '0;
@@ -227,9 +240,10 @@ module rx_front_end
       crc_start   <= 1'b0;
       close       <= 1'b0;
 
-      // Drop a whole frame that finds the marker FIFO full, so that no Dword is left without a marker
+      // Drop a whole frame that finds the marker FIFO full, so that no Dword is left without a marker.
+      // Drop one that the far end sent without R_RDY, so that it gets no answer.
       if (frame_start) begin
-        accept      <= !marks_full;
+        accept      <= !marks_full && receive_open_sync;
         scrambler   <= SCRAMBLE_SEED;
         overrun     <= 1'b0;
         dword_count <= '0;
