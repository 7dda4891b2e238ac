Functional ECO on release 1.0, chip bench: the release's twelve runs, with the
READY glitch and port restart cases in run resets, the host READY drops, frames
sent without R_RDY and their answers in run not_ready, and the stale and late
R_RDY cases and drive READY drops under the host's R_RDY after data_hold's, the
far-end model's link-rule checker, and not_ready's last case under the new rule
for frames sent without R_RDY.
Applied by make (mk/eco.mk) to a copy of the released sources.

diff --git a/tb/pm_reference_model.sv b/tb/pm_reference_model.sv
index e56db16..16dfc15 100644
--- a/tb/pm_reference_model.sv
+++ b/tb/pm_reference_model.sv
@@ -176,12 +176,16 @@ package pm_reference_pkg;
     bit drive_ready [4];
     register_model registers;
     bit answer_value_free;
+    bit unsolicited_dropped;
+    int refused_in_reset;
+    bit either_answer [int];
 
     expected_fis down_lane [4][$];
     expected_fis up_lane [16][$];
     expected_fis last_down [4];
     expected_fis last_up [16];
     expected_fis flushed [$];
+    expected_fis unsolicited [$];
     expected_fis by_item [int];
     answer_e predicted [int];
 
@@ -197,6 +201,8 @@ package pm_reference_pkg;
       retried_copies = 0;
       dropped_after_limit = 0;
       answer_value_free = 1'b0;
+      unsolicited_dropped = 1'b0;
+      refused_in_reset = 0;
       registers = new();
       for (int i = 0; i < 5; i++) begin
         delivered[i] = 0;
@@ -224,6 +230,14 @@ package pm_reference_pkg;
 
     // Route a FIS whose EOF has just left its source
     virtual function void frame_ended(int link, fis_item item);
+      expected_fis entry;
+      // A frame sent without R_RDY is never forwarded, so it is kept only to be recognised
+      if (item.unsolicited && unsolicited_dropped) begin
+        entry = expect_copy(item, link, link == HOST ? 0 : HOST);
+        entry.masks[0] = 32'hFFFF_F0FF;
+        unsolicited.push_back(entry);
+        return;
+      end
       if (link == HOST) begin
         predict_downstream(item);
       end else begin
@@ -255,6 +269,13 @@ package pm_reference_pkg;
       if (item.corrupt_crc && !host_frame_malformed(item)) begin
         registers.host_serror[21] = 1'b1;
       end
+      // A FIS that meets its port's return from reset is expected until its answer tells
+      if (either_answer.exists(item.id)) begin
+        entry = expect_copy(item, HOST, port);
+        entry.masks[0] = 32'hFFFF_F0FF;
+        down_lane[port].push_back(entry);
+        return;
+      end
       if (!item.is_data() && item.dwords.size() > 7) begin
         predicted[item.id] = ANSWER_ERR;
       end else if (port == CONTROL_PORT) begin
@@ -370,6 +391,24 @@ package pm_reference_pkg;
       expected_fis entry;
       answer_e expected;
       checks++;
+      if (item.unsolicited && unsolicited_dropped) begin
+        if (item.answer == ANSWER_OK || item.answer == ANSWER_ERR) begin
+          fail($sformatf("link %0d: %s was sent without R_RDY and answered %s", link, item.describe(), answer_name(item.answer)));
+        end
+        return;
+      end
+      // R_OK keeps the expected copy, which must then arrive, and R_ERR drops it
+      if (either_answer.exists(item.id)) begin
+        if (item.answer != ANSWER_OK) begin
+          if (item.answer == ANSWER_ERR) begin
+            refused_in_reset++;
+          end else if (!aborts_allowed) begin
+            fail($sformatf("link %0d: %s aborted by the multiplier", link, item.describe()));
+          end
+          forget(item);
+        end
+        return;
+      end
       if (item.answer == ANSWER_ABORT) begin
         aborts_seen++;
         // A frame sent without R_RDY gets no answer, and the test decides whether it may arrive
@@ -514,6 +553,13 @@ package pm_reference_pkg;
         end
       end
 
+      foreach (unsolicited[i]) begin
+        if (unsolicited[i].fits(frame)) begin
+          fail($sformatf("link %0d: %s was sent without R_RDY and forwarded", link, unsolicited[i].describe()));
+          return;
+        end
+      end
+
       fail($sformatf("link %0d: unexpected %s, first Dwords %08h %08h; expected %s", link, frame.describe(), frame.dwords[0],
                      frame.dwords.size() > 1 ? frame.dwords[1] : 32'h0, head != null ? head.describe() : "nothing"));
       if (head != null) begin
diff --git a/tb/sata_link_pkg.sv b/tb/sata_link_pkg.sv
index c6e74d2..4974477 100644
--- a/tb/sata_link_pkg.sv
+++ b/tb/sata_link_pkg.sv
@@ -225,6 +225,9 @@ package sata_link_pkg;
     int rx_hold_bounce;
     int tx_stall_gap;
     int tx_stall_length;
+    int r_rdy_linger;
+    bit send_now;
+    bit answer_at_x_rdy_end;
 
     // Link state
     bit link_up;
@@ -261,6 +264,12 @@ package sata_link_pkg;
     bit collision_won_by_far;
     bit collision_seen;
     answer_e pending_answer;
+    logic [31:0] last_link_word;
+    bit r_rdy_current;
+    bit late_answer_pending;
+    int idle_hold;
+    int holds_to_unsolicited;
+    int wtrm_changes;
 
     // Receive side
     scrambler rx_scrambler;
@@ -359,6 +368,10 @@ package sata_link_pkg;
       rx_hold_bounce = 0;
       tx_stall_gap = 0;
       tx_stall_length = 0;
+      r_rdy_linger = 0;
+      send_now = 1'b0;
+      answer_at_x_rdy_end = 1'b0;
+      holds_to_unsolicited = 0;
       link_up = 1'b0;
       in_reset = 1'b0;
       checks_from = 0.0;
@@ -419,6 +432,10 @@ package sata_link_pkg;
       collision_won_by_far = 1'b0;
       collision_seen = 1'b0;
       pending_answer = ANSWER_NONE;
+      last_link_word = SYNC;
+      r_rdy_current = 1'b0;
+      late_answer_pending = 1'b0;
+      idle_hold = 0;
       far_primitive = SYNC;
       far_changes = 0;
       xrdy_changes = 0;
@@ -505,6 +522,7 @@ package sata_link_pkg;
     // Next link-layer Dword, before ALIGN and CONT
     function logic [31:0] link_word(output bit is_data, output logic [31:0] data);
       logic [31:0] word;
+      bit earlier_answer;
       is_data = 1'b0;
       data = 32'h0;
       word = SYNC;
@@ -517,7 +535,16 @@ package sata_link_pkg;
         T_IDLE: begin
           idle_count++;
           word = SYNC;
-          if (far_primitive == X_RDY && accept_frames) begin
+          if (idle_hold > 0) begin
+            idle_hold--;
+          end else if (late_answer_pending) begin
+            // R_RDY decided at the last X_RDY slot, which reaches the multiplier after its X_RDY has ended
+            late_answer_pending = 1'b0;
+            go(T_RRDY);
+            word = R_RDY;
+          end else if (send_now && send_queue.size() > 0) begin
+            send_unsolicited(word);
+          end else if (far_primitive == X_RDY && accept_frames) begin
             if (collide_next && send_queue.size() > 0) begin
               // Stay armed for the next X_RDY while repeats are left
               collide_next = collide_again > 0;
@@ -569,6 +596,9 @@ package sata_link_pkg;
         end
 
         T_DATA: begin
+          if (current.unsolicited && far_primitive == HOLD) begin
+            holds_to_unsolicited++;
+          end
           if (far_primitive == SYNC && !current.unsolicited) begin
             finish_current(ANSWER_ABORT);
             word = SYNC;
@@ -608,6 +638,7 @@ package sata_link_pkg;
 
         T_EOF: begin
           word = EOF;
+          wtrm_changes = far_changes;
           current.eof_time = $realtime;
           if (observer != null) begin
             observer.frame_ended(link, current);
@@ -617,12 +648,15 @@ package sata_link_pkg;
 
         T_WTRM: begin
           word = WTRM;
-          if (far_primitive == R_OK) begin
-            finish_current(ANSWER_OK);
-            word = SYNC;
-          end else if (far_primitive == R_ERR) begin
-            finish_current(ANSWER_ERR);
+          // An answer to an earlier frame may run on for 20 Dwords into the WTRM of one sent without R_RDY
+          earlier_answer = current.unsolicited && far_changes == wtrm_changes && state_count <= 20;
+          if ((far_primitive == R_OK || far_primitive == R_ERR) && !earlier_answer) begin
+            finish_current(far_primitive == R_OK ? ANSWER_OK : ANSWER_ERR);
             word = SYNC;
+            // go straight from WTRM to a frame of its own while the multiplier still sends its answer
+            if (send_now && send_queue.size() > 0) begin
+              send_unsolicited(word);
+            end
           end else if (far_primitive == SYNC && state_count > 64) begin
             finish_current(ANSWER_ABORT);
             word = SYNC;
@@ -634,6 +668,13 @@ package sata_link_pkg;
           if (rx_in_frame) begin
             go(T_RIP);
             word = R_IP;
+          end else if (r_rdy_linger > 0) begin
+            // a far end slow to see the exchange end, which then sends SYNC before it answers again
+            if (state_count > r_rdy_linger) begin
+              go(T_IDLE);
+              idle_hold = 4;
+              word = SYNC;
+            end
           end else if (far_primitive != X_RDY && far_primitive != R_RDY && state_count > 8) begin
             go(T_IDLE);
             word = SYNC;
@@ -642,7 +683,15 @@ package sata_link_pkg;
 
         T_RIP: begin
           word = R_IP;
-          if (frame_done) begin
+          if (frame_done && send_now && send_queue.size() > 0) begin
+            // leave the frame unanswered and send one of its own, which the multiplier counts as SYNC
+            frame_done = 1'b0;
+            last_frame.answer = ANSWER_ERR;
+            if (observer != null) begin
+              observer.frame_received(link, last_frame);
+            end
+            send_unsolicited(word);
+          end else if (frame_done) begin
             frame_done = 1'b0;
             pending_answer = choose_answer();
             go(T_ANSWER);
@@ -708,6 +757,14 @@ package sata_link_pkg;
       go(T_DATA);
     endfunction
 
+    // Start the next frame at once, without R_RDY from the far end
+    function void send_unsolicited(output logic [31:0] word);
+      send_now = 1'b0;
+      start_frame();
+      current.unsolicited = 1'b1;
+      word = SOF;
+    endfunction
+
     function void finish_current(answer_e answer);
       current.answer = answer;
       current.answer_time = $realtime;
@@ -789,6 +846,12 @@ package sata_link_pkg;
       word = link_word(is_data, data);
       frame_word = 1'b0;
 
+      // An R_RDY run answers the multiplier's X_RDY only if it starts while that X_RDY is seen
+      if (!is_data && word == R_RDY && last_link_word != R_RDY) begin
+        r_rdy_current = far_primitive == X_RDY;
+      end
+      last_link_word = is_data ? IN_FRAME_DATA : word;
+
       if (is_data) begin
         dword = data;
         k = 4'b0000;
@@ -1014,6 +1077,10 @@ package sata_link_pkg;
             if (rx_in_frame && checking()) begin
               error("SOF inside a frame");
             end
+            if (!r_rdy_current && checking()) begin
+              error($sformatf("SOF with no R_RDY from this end since the X_RDY before it (state %0d, last sent %s)", state,
+                              primitive_name(last_link_word)));
+            end
             rx_in_frame = 1'b1;
             rx_frame.delete();
             rx_scrambler.reset();
@@ -1036,6 +1103,13 @@ package sata_link_pkg;
             end
           end
           if (dword != far_primitive) begin
+            if (far_primitive == X_RDY && answer_at_x_rdy_end && state == T_IDLE) begin
+              answer_at_x_rdy_end = 1'b0;
+              late_answer_pending = 1'b1;
+            end
+            if (dword != X_RDY) begin
+              r_rdy_current = 1'b0;
+            end
             far_changes++;
             if (dword == R_OK || dword == R_ERR) begin
               far_answers++;
@@ -1093,6 +1167,10 @@ package sata_link_pkg;
       frames_received++;
       last_frame = frame;
       received.push_back(frame);
+      // A frame of three Dwords can end while this end sends an ALIGN pair, before its link layer has seen the SOF
+      if (state == T_RRDY) begin
+        go(T_RIP);
+      end
       if (state == T_RIP) begin
         frame_done = 1'b1;
       end else if (checking()) begin
diff --git a/tb/sata_pm_tb.sv b/tb/sata_pm_tb.sv
index cb5b6b3..21ebe92 100644
--- a/tb/sata_pm_tb.sv
+++ b/tb/sata_pm_tb.sv
@@ -34,6 +34,20 @@ module sata_pm_tb;
   localparam int HOLD_WATCHDOG_CYCLES = 65536;
   localparam realtime CORE_PERIOD = 2 * CORE_HALF;
 
+  // Drive 0's R_RDY leaves this long before the watchdog's count from its X_RDY ends, so that it reaches the link
+  // control as the request ends. X_RDY at the pins lasts 5.4 cycles less than the count, and ends 90 ns after the
+  // request, and R_RDY takes 51 to 57 ns from the pins to the link control (timed once in the simulator).
+  localparam realtime LATE_R_RDY_LEAD = 180ns;
+
+  // Delay before the host sends that Data FIS. Drive 0's Dwords reach the core only in 6 of every 11 cycles, so the
+  // delay moves the watchdog's last cycle onto one that an R_RDY can reach.
+  localparam realtime LATE_R_RDY_SHIFT = 27ns;
+
+  // Drive 1 goes down this long after the host's R_RDY leaves, and then a quarter core cycle later on each try
+  localparam realtime DROP_LEAD = 0ns;
+  localparam int DROP_SLOTS = 24;
+  localparam int DROP_STEPS = 16;
+
   // Pads
   logic       refclk;
   logic       rst_n;
@@ -208,6 +222,15 @@ module sata_pm_tb;
     end
   end
 
+  // LED falls, by pin, for the glitch checks
+  realtime led_fell [5] = '{default: -1.0};
+
+  for (genvar index = 0; index < 5; index++) begin : g_led_watch
+    always @(negedge led[index]) begin
+      led_fell[index] = $realtime;
+    end
+  end
+
   // Watchdog, about twice the simulated time of each test
   initial begin
     real limit_ns;
@@ -215,7 +238,9 @@ module sata_pm_tb;
     case (test_name)
       "workload": watchdog_limit = 1.5ms;
       "hold": watchdog_limit = 1.2ms;
-      "data_hold": watchdog_limit = 4ms;
+      "data_hold": watchdog_limit = 6ms;
+      "not_ready": watchdog_limit = 2ms;
+      "resets": watchdog_limit = 3ms;
       default: watchdog_limit = 600us;
     endcase
     if ($value$plusargs("watchdog_ns=%f", limit_ns)) begin
@@ -2225,8 +2250,11 @@ module sata_pm_tb;
                      agents[2].state, DESCRIPTOR_DEPTH + HOST_BUFFER_FRAMES));
     end
 
-    // Send frames with no R_RDY, as a far end that breaks the link rules would
+    // Send frames with no R_RDY, as a far end that breaks the link rules would. Such a frame is dropped whatever room
+    // the port has, so none of them may reach the host, be answered or set an SError bit.
     $display("[bench] %t drive 2 sends frames without waiting for R_RDY", $realtime);
+    spi_transfer(1'b0, 2, 1, 32'hFFFF_FFFF, value);
+    reference.unsolicited_dropped = 1'b1;
     agents[2].unsolicited_after = 16;
     for (int i = 0; i < MARKER_ENTRIES + 1; i++) begin
       item = set_device_bits("sent without R_RDY");
@@ -2242,18 +2270,19 @@ module sata_pm_tb;
     end
     agents[2].unsolicited_after = -1;
 
-    // The port's descriptors stay full, so the first frames keep their markers and the rest find the FIFO full
-    for (int i = DESCRIPTOR_DEPTH + HOST_BUFFER_FRAMES + MARKER_ENTRIES; i < held.size(); i++) begin
-      reference.forget(held[i]);
-    end
     first = reference.host_order.size();
     agents[4].accept_frames = 1'b1;
     drain(100us, "frames sent without R_RDY");
+    reference.unsolicited_dropped = 1'b0;
     arrived = reference.host_order.size() - first;
     $display("[bench] %t host received %0d FISes from drive 2, of %0d sent", $realtime, arrived, held.size());
-    if (arrived != DESCRIPTOR_DEPTH + HOST_BUFFER_FRAMES + MARKER_ENTRIES) begin
-      fail($sformatf("host received %0d FISes from drive 2, expected the %0d that found room", arrived,
-                     DESCRIPTOR_DEPTH + HOST_BUFFER_FRAMES + MARKER_ENTRIES));
+    if (arrived != DESCRIPTOR_DEPTH + HOST_BUFFER_FRAMES) begin
+      fail($sformatf("host received %0d FISes from drive 2, expected the %0d sent after R_RDY", arrived,
+                     DESCRIPTOR_DEPTH + HOST_BUFFER_FRAMES));
+    end
+    spi_transfer(1'b1, 2, 1, 32'h0, value);
+    if (value != 32'h0) begin
+      fail($sformatf("drive 2 SError %08h after frames sent without R_RDY, expected no bit set", value));
     end
   endtask
 
@@ -2611,6 +2640,744 @@ module sata_pm_tb;
     spi_write(15, 130, 32'h0000_0000);
   endtask
 
+  // READY glitches shorter than a core cycle, on the host link and then on drive link 1
+  task automatic test_link_glitch();
+    #1us;
+    reference.aborts_allowed = 1'b1;
+    glitch_case(phy_link_pkg::HOST_LINK);
+    chip_reset(200ns);
+    glitch_case(1);
+    reference.aborts_allowed = 1'b0;
+  endtask
+
+  // Traffic through the link, a 2 ns READY glitch between two core edges, and the same traffic again
+  task automatic glitch_case(int link);
+    string name;
+    realtime dropped;
+    int first_led;
+    int last_led;
+    name = link == phy_link_pkg::HOST_LINK ? "host" : $sformatf("drive %0d", link);
+    $display("[bench] %t traffic before a READY glitch on the %s link", $realtime, name);
+    glitch_traffic(link, "before the glitch");
+    drain(60us, $sformatf("traffic before the %s READY glitch", name));
+
+    // glitch READY where no core edge samples it
+    @(posedge phy_link_pkg::core_clk);
+    #1.5ns;
+    dropped = $realtime;
+    phy_link_pkg::ready[link] = 1'b0;
+    #2ns;
+    phy_link_pkg::ready[link] = 1'b1;
+    $display("[bench] %t %s READY low for 2 ns from %t", $realtime, name, dropped);
+
+    // The glitch is a link reset of the port, and a host link reset takes every drive port with it
+    reference.flush_port(link == phy_link_pkg::HOST_LINK ? HOST : link);
+    for (int other = 0; other < LINKS; other++) begin
+      if (other == link || link == phy_link_pkg::HOST_LINK) begin
+        agents[other].enter_reset();
+        agents[other].leave_reset(400ns);
+      end
+    end
+    #1us;
+    first_led = link == phy_link_pkg::HOST_LINK ? 0 : link + 1;
+    last_led = link == phy_link_pkg::HOST_LINK ? 4 : link + 1;
+    for (int index = first_led; index <= last_led; index++) begin
+      if (led_fell[index] < dropped) begin
+        fail($sformatf("%s READY was low for 2 ns, and led[%0d] never went off, so the core did not see the port go down",
+                       name, index));
+      end
+    end
+    reference.checks++;
+
+    $display("[bench] %t traffic after the %s READY glitch", $realtime, name);
+    glitch_traffic(link, "after the glitch");
+    drain(60us, $sformatf("traffic after the %s READY glitch", name));
+  endtask
+
+  // Port 15 reads, a register FIS each way on every drive link, and a Data FIS each way through the link
+  task automatic glitch_traffic(int link, string when);
+    fis_item item;
+    int drive;
+    int numbers [3];
+    drive = link == phy_link_pkg::HOST_LINK ? 2 : link;
+
+    // read other registers after the glitch, so that a stale answer differs
+    numbers = when == "before the glitch" ? '{0, 1, 2} : '{32, 33, 128};
+    foreach (numbers[i]) begin
+      item = new($sformatf("port 15 read %s", when));
+      pack_request(item.dwords, 1'b0, 15, numbers[i], 32'h0);
+      agents[4].queue(item);
+    end
+    for (int d = 0; d < 4; d++) begin
+      agents[4].queue(register_h2d(d, when));
+      agents[d].queue(register_d2h(when));
+    end
+    agents[4].queue(data_fis(drive, 200, when));
+    agents[drive].queue(data_fis(0, 200, when));
+  endtask
+
+  int withdraw_staged = 0;
+  int withdraw_waiting = 0;
+
+  // Host READY drops that the core sees, each while a drive 0 Data FIS waits for the host link, with the host's
+  // R_RDY moved one Dword a try across the drop and the drop moved an eighth of a core cycle a try
+  task automatic test_grant_withdrawn();
+    realtime widths [4];
+    logic [31:0] value;
+    int tries;
+    int errors;
+    widths = '{CORE_PERIOD, 1.3 * CORE_PERIOD, 2 * CORE_PERIOD, 3.5 * CORE_PERIOD};
+    tries = 0;
+    errors = reference.error_count;
+    withdraw_staged = 0;
+    withdraw_waiting = 0;
+    #1us;
+    reference.aborts_allowed = 1'b1;
+    foreach (widths[w]) begin
+      for (int offset = -4; offset <= 6; offset++) begin
+        withdraw_try(widths[w], offset, tries);
+        tries++;
+      end
+    end
+    reference.aborts_allowed = 1'b0;
+
+    // the links still work
+    agents[0].queue(data_fis(0, 100, "after the drops"));
+    agents[4].queue(register_h2d(0, "after the drops"));
+    port15(1'b0, 15, 0, 32'h0, value);
+    drain(60us, "traffic after the host READY drops");
+
+    // judge the staging by the stimulus alone
+    if (withdraw_staged != tries) begin
+      fail($sformatf("%0d of %0d host READY drops were applied with the host's R_RDY at its slot, so the case was not staged",
+                     withdraw_staged, tries));
+    end
+    $display("[bench] %t %0d host READY drops staged, %0d of them with X_RDY at the host", $realtime, withdraw_staged,
+             withdraw_waiting);
+    $display("[bench] %t at the pins in functional mode: %0d drops over %0d widths and 8 phases, host R_RDY from -4 to +6 Dwords of each, %0d errors (a frame from before a drop with a good CRC, or drive 0's next FIS without X_RDY)",
+             $realtime, tries, $size(widths), reference.error_count - errors);
+  endtask
+
+
+  // One drop while drive 0's Data FIS waits for the host link, which must carry drive 0's next FIS afterwards
+  task automatic withdraw_try(realtime width, int offset, int index);
+    fis_item item;
+    int guard;
+    bit waiting;
+    realtime released;
+    realtime dropped;
+    item = data_fis(0, 32, $sformatf("sent before drop %0d", index));
+    agents[4].ready_delay = 1000000;
+    agents[0].queue(item);
+    guard = 0;
+    while (agents[4].far_primitive != X_RDY) begin
+      #5ns;
+      if (expired(guard, 4000, $sformatf("X_RDY on the host link for %s, which drive 0 sent %0d Dwords ago",
+                                         item.describe(), int'(($realtime - item.eof_time) / DWORD_TIME)))) begin
+        break;
+      end
+    end
+    $display("[bench] %t drop %0d: %0.2f core cycles at %0d/8 of a cycle, host R_RDY %0d Dwords after it starts", $realtime,
+             index, width / CORE_PERIOD, index % 8, offset);
+    #300ns;
+    waiting = agents[4].far_primitive == X_RDY;
+    fork
+      begin
+        #((4 + offset) * DWORD_TIME);
+        agents[4].ready_delay = 0;
+        released = $realtime;
+      end
+      begin
+        #(4 * DWORD_TIME);
+        @(posedge phy_link_pkg::core_clk);
+        #((index % 8) * CORE_PERIOD / 8 + 0.1ns);
+        dropped = $realtime;
+        phy_link_pkg::ready[phy_link_pkg::HOST_LINK] = 1'b0;
+        #(width);
+        phy_link_pkg::ready[phy_link_pkg::HOST_LINK] = 1'b1;
+
+        // The drop resets the host port and every drive port. The host knows nothing of it, so its link state
+        // stays, and only its checks pause while the multiplier's transmitter restarts.
+        reference.flush_port(HOST);
+        agents[4].checks_from = $realtime + 400ns;
+        for (int drive = 0; drive < 4; drive++) begin
+          agents[drive].enter_reset();
+          agents[drive].leave_reset(400ns);
+        end
+      end
+    join
+    agents[4].ready_delay = 0;
+
+    // staged: the drop was applied and the host's R_RDY released within a Dword of the planned slot
+    if (waiting) begin
+      withdraw_waiting++;
+    end
+    if (released - dropped > (offset - (index % 8) * 0.125 * CORE_PERIOD / DWORD_TIME - 1.5) * DWORD_TIME
+        && released - dropped < (offset + 1.5) * DWORD_TIME) begin
+      withdraw_staged++;
+    end else begin
+      $display("[bench] %t drop %0d not staged: R_RDY released %0.1f Dwords after the drop, planned %0d", $realtime, index,
+               (released - dropped) / DWORD_TIME, offset);
+    end
+    #3us;
+  endtask
+
+  // Drive 1 fills its port while the host takes nothing, sends a Data FIS with a bad CRC and no R_RDY, and then a
+  // long one after R_RDY. The answer to the second must be the host's answer to the second.
+  task automatic test_answer_unsolicited();
+    fis_item early;
+    fis_item later;
+    received_frame copy;
+    int guard;
+    #1us;
+    reference.unsolicited_dropped = 1'b1;
+
+    $display("[bench] %t host busy: drive 1 fills its port", $realtime);
+    agents[4].accept_frames = 1'b0;
+    for (int i = 0; i < DESCRIPTOR_DEPTH + HOST_BUFFER_FRAMES; i++) begin
+      agents[1].queue(set_device_bits("fills drive 1's port"));
+    end
+    wait_sent(1, "drive 1 to fill its port");
+
+    $display("[bench] %t drive 1 sends a Data FIS with a bad CRC without R_RDY", $realtime);
+    early = data_fis(0, 40, "sent without R_RDY");
+    early.corrupt_crc = 1'b1;
+    agents[1].unsolicited_after = 16;
+    agents[1].queue(early);
+    wait_sent(1, "drive 1 to send without R_RDY");
+    agents[1].unsolicited_after = -1;
+    if (!early.unsolicited) begin
+      fail($sformatf("%s was answered R_RDY, so the case was not staged", early.describe()));
+    end
+
+    $display("[bench] %t drive 1 sends a Data FIS after R_RDY, and the host takes frames again", $realtime);
+    later = data_fis(0, 1500, "sent after R_RDY");
+    agents[1].queue(later);
+    #2us;
+    agents[4].accept_frames = 1'b1;
+    wait_answer(later, 100us);
+
+    // find the host's copy of the second Data FIS
+    copy = null;
+    guard = 0;
+    while (copy == null) begin
+      foreach (agents[4].received[i]) begin
+        if (agents[4].received[i].dwords.size() > 1 && agents[4].received[i].dwords[1] == later.dwords[1]) begin
+          copy = agents[4].received[i];
+        end
+      end
+      if (copy == null) begin
+        #100ns;
+        if (expired(guard, 1000, $sformatf("the host to receive %s", later.describe()))) begin
+          break;
+        end
+      end
+    end
+    if (copy != null) begin
+      $display("[bench] %t %s: host answered %s at its EOF %t, drive 1 got %s at %t", $realtime, later.describe(),
+               answer_name(copy.answer), copy.eof_time, answer_name(later.answer), later.answer_time);
+      if (later.answer != copy.answer) begin
+        fail($sformatf("drive 1: %s answered %s, but the host answered it %s", later.describe(), answer_name(later.answer),
+                       answer_name(copy.answer)));
+      end else if (later.answer_time < copy.eof_time) begin
+        fail($sformatf("drive 1: %s answered before it reached the host", later.describe()));
+      end
+      reference.checks++;
+    end
+    drain(100us, "frames after one sent without R_RDY");
+  endtask
+
+  // A host Data FIS waits for drive 0 until the hold watchdog withdraws it, and drive 0's R_RDY is aimed at the
+  // cycle in which the request ends. Drive 0 then goes on with R_RDY, and a FIS for it follows the Data FIS.
+  task automatic late_r_rdy();
+    fis_item item;
+    fis_item follow;
+    logic [31:0] value;
+    realtime started;
+    realtime target;
+    realtime emitted;
+    int received;
+    int failed;
+    real lead_ns;
+    realtime shift;
+    real shift_ns;
+    target = LATE_R_RDY_LEAD;
+    if ($value$plusargs("late_lead_ns=%f", lead_ns)) begin
+      target = lead_ns * 1ns;
+    end
+    shift = LATE_R_RDY_SHIFT;
+    if ($value$plusargs("late_shift_ns=%f", shift_ns)) begin
+      shift = shift_ns * 1ns;
+    end
+    $display("[bench] %t drive 0 answers R_RDY as the hold watchdog withdraws a host Data FIS", $realtime);
+    agents[0].ready_delay = 1000000;
+    agents[0].idle_gap = 1000000;
+    agents[0].r_rdy_linger = 400;
+    reference.data_refusal_allowed = 1'b1;
+    item = data_fis(0, 64, "R_RDY aimed at the end of its wait");
+    follow = register_h2d(0, "follows the late R_RDY");
+    received = agents[0].frames_received;
+    failed = agents[4].failed_commands;
+    #(shift);
+    agents[4].queue(item);
+    agents[4].queue(follow);
+    wait_drive0_xrdy(started);
+
+    // let R_RDY leave at the drive edge nearest the target
+    target = started + HOLD_WATCHDOG_CYCLES * CORE_PERIOD - target;
+    #(target - $realtime - 4 * DWORD_TIME);
+    do begin
+      @(posedge phy_link_pkg::rx_clk[0]);
+      #1ns;
+    end while ($realtime - 1ns + DWORD_TIME < target - DWORD_TIME / 2);
+    agents[0].ready_delay = 0;
+    emitted = -1.0;
+    repeat (8) begin
+      @(posedge phy_link_pkg::rx_clk[0]);
+      #1ns;
+      if (emitted < 0 && agents[0].state == link_agent::T_RRDY) begin
+        emitted = $realtime - 1ns;
+      end
+    end
+
+    // judge at the pins: the frame sent with R_OK, or nothing sent and R_ERR
+    wait_answer(item, 20us);
+    wait_answer(follow, 20us);
+    agents[0].ready_delay = 0;
+    #2us;
+    $display("[bench] %t R_RDY left drive 0 %0.1f core cycles after its X_RDY began, %s answered %s, drive 0 received %0d frames",
+             $realtime, (emitted - started) / CORE_PERIOD, item.describe(), answer_name(item.answer),
+             agents[0].frames_received - received);
+    if (!(item.answer == ANSWER_OK && frame_index(0, item) >= 0) &&
+        !(item.answer == ANSWER_ERR && frame_index(0, item) < 0 && agents[4].failed_commands == failed + 1)) begin
+      fail($sformatf("%s answered %s, and drive 0 %s it, expected R_OK with the frame or R_ERR without",
+                     item.describe(), answer_name(item.answer), choose(frame_index(0, item) >= 0, "received", "did not receive")));
+    end
+    reference.checks++;
+    agents[0].idle_gap = 2;
+    agents[0].r_rdy_linger = 0;
+    drain(60us, "a Data FIS answered as the watchdog withdraws it");
+    reference.data_refusal_allowed = 1'b0;
+    spi_transfer(1'b0, 0, 1, 32'hFFFF_FFFF, value);
+  endtask
+
+  // Drive 1's Data FIS waits for the host while drive 1 goes down, and the host answers R_RDY in a fixed slot. The
+  // drop moves a quarter core cycle on each try. The switch keeps its request to the host port after the drop and
+  // takes the grant, so every try sends an empty frame with a bad CRC, which the pins must show as no good FIS.
+  task automatic drop_under_host_r_rdy();
+    int sent;
+    int refused;
+    int ended;
+    logic [31:0] value;
+    realtime lead;
+    real lead_ns;
+    lead = DROP_LEAD;
+    if ($value$plusargs("drop_lead_ns=%f", lead_ns)) begin
+      lead = lead_ns * 1ns;
+    end
+    $display("[bench] %t drive 1 goes down as the host answers R_RDY to its Data FIS", $realtime);
+    sent = 0;
+    refused = 0;
+    ended = 0;
+    reference.aborts_allowed = 1'b1;
+    reference.data_refusal_allowed = 1'b1;
+    for (int step = 0; step < DROP_STEPS; step++) begin
+      drop_try(lead + step * CORE_PERIOD / 4, step, sent, refused, ended);
+    end
+    agents[4].r_rdy_linger = 0;
+    agents[1].queue(data_fis(0, 100, "after the drive 1 drops"));
+    drain(20us, "drive 1 after its drops");
+    reference.aborts_allowed = 1'b0;
+    reference.data_refusal_allowed = 1'b0;
+    $display("[bench] %t at the pins: %0d drops, the Data FIS started on %0d, refused after the host's R_RDY on %0d, ended before it on %0d",
+             $realtime, DROP_STEPS, sent, refused, ended);
+    spi_transfer(1'b0, 1, 1, 32'hFFFF_FFFF, value);
+  endtask
+
+  // One drop of drive 1 at a given time after the host's R_RDY is released
+  task automatic drop_try(realtime offset, int step, ref int sent, ref int refused, ref int ended);
+    fis_item item;
+    int guard;
+    bit started;
+    bit answered;
+    bit quiet;
+    bit other;
+    realtime released;
+    realtime dropped;
+    item = data_fis(0, 32, $sformatf("drive 1 Data FIS before drop %0d", step));
+    agents[4].ready_delay = 1000000;
+    agents[4].r_rdy_linger = 40;
+    agents[1].queue(item);
+    guard = 0;
+    while (agents[4].far_primitive != X_RDY) begin
+      #5ns;
+      if (expired(guard, 4000, $sformatf("X_RDY on the host link for %s", item.describe()))) begin
+        break;
+      end
+    end
+    #300ns;
+
+    // release R_RDY at a host slot and drop drive 1 against it
+    @(posedge phy_link_pkg::rx_clk[phy_link_pkg::HOST_LINK]);
+    #1ns;
+    released = $realtime + DROP_SLOTS * 2 * HOST_RX_HALF;
+    fork
+      begin
+        repeat (DROP_SLOTS) begin
+          @(posedge phy_link_pkg::rx_clk[phy_link_pkg::HOST_LINK]);
+        end
+        #1ns;
+        agents[4].ready_delay = 0;
+      end
+      begin
+        #(released + offset - $realtime);
+        dropped = $realtime;
+        set_ready(1, 1'b0);
+        reference.flush_port(1);
+        #300ns;
+        set_ready(1, 1'b1);
+      end
+      begin
+        // watch the host pins while the host's R_RDY lingers
+        started = 1'b0;
+        answered = 1'b0;
+        quiet = 1'b0;
+        other = 1'b0;
+        repeat (DROP_SLOTS + 48) begin
+          @(posedge phy_link_pkg::rx_clk[phy_link_pkg::HOST_LINK]);
+          #1ns;
+          if (agents[4].state == link_agent::T_RRDY) begin
+            answered = 1'b1;
+          end
+          if (agents[4].rx_in_frame || agents[4].far_primitive == SOF) begin
+            started = 1'b1;
+          end else if (quiet && agents[4].state == link_agent::T_RRDY && agents[4].far_primitive != SYNC) begin
+            other = 1'b1;
+          end else if (answered && agents[4].far_primitive == SYNC) begin
+            quiet = 1'b1;
+          end
+        end
+      end
+    join
+    agents[4].ready_delay = 0;
+    #3us;
+
+    // judge at the pins: the FIS never reaches the host with a good CRC, and a refusal is SYNC until the host's SYNC
+    if (frame_index(4, item) >= 0 && agents[4].received[frame_index(4, item)].crc_ok) begin
+      fail($sformatf("drop %0d: %s reached the host with a good CRC after drive 1 went down", step, item.describe()));
+    end
+    if (other) begin
+      fail($sformatf("drop %0d: the host link sent %s, not SYNC, to the host's lingering R_RDY", step,
+                     primitive_name(agents[4].far_primitive)));
+    end
+    reference.checks++;
+    if (started) begin
+      sent++;
+    end else if (answered) begin
+      refused++;
+    end else begin
+      ended++;
+    end
+    $display("[bench] %t drop %0d, %0.2f ns after the host's R_RDY was released: %s", $realtime, step,
+             (dropped - released) / 1ns, started ? "the FIS started" : answered ? "refused after R_RDY" : "X_RDY ended before R_RDY");
+  endtask
+
+  // A port's return from a READY drop, met by host FISes for it and by the far end's X_RDY in the first slot
+  task automatic test_port_restart();
+    #1us;
+    restart_host_fis(1);
+    for (int phase = 0; phase < 8; phase++) begin
+      restart_far_x_rdy(1, phase);
+    end
+    for (int phase = 0; phase < 8; phase++) begin
+      restart_far_x_rdy(phy_link_pkg::HOST_LINK, phase);
+    end
+    restart_host_waiting();
+  endtask
+
+  // Wait for the receive edge whose Dword reaches the pins first at or after a time, less one Dword
+  task automatic wait_slot(int link, realtime at);
+    realtime period;
+    period = link == phy_link_pkg::HOST_LINK ? 2 * HOST_RX_HALF : 2 * DRIVE_RX_HALF;
+    do begin
+      @(posedge phy_link_pkg::rx_clk[link]);
+      #1ns;
+    end while ($realtime - 1ns + period + 5.333ns < at);
+  endtask
+
+  // Drop READY on a link for 300 ns and raise it at a given phase of the core clock; a host drop resets every port
+  task automatic restart_link(int link, int phase, output realtime rise);
+    if (link == phy_link_pkg::HOST_LINK) begin
+      phy_link_pkg::ready[link] = 1'b0;
+      reference.flush_port(HOST);
+      for (int other = 0; other < LINKS; other++) begin
+        agents[other].enter_reset();
+      end
+    end else begin
+      set_ready(link, 1'b0);
+      reference.flush_port(link);
+    end
+    #300ns;
+    @(posedge phy_link_pkg::core_clk);
+    #(phase * CORE_PERIOD / 8 + 0.1ns);
+    rise = $realtime;
+    if (link == phy_link_pkg::HOST_LINK) begin
+      phy_link_pkg::ready[link] = 1'b1;
+      for (int other = 0; other < LINKS; other++) begin
+        agents[other].leave_reset(400ns);
+      end
+    end else begin
+      set_ready(link, 1'b1);
+    end
+  endtask
+
+  // Host FISes for a drive whose READY rises at 64 steps of 9/8 core cycle after the FIS is queued
+  task automatic restart_host_fis(int drive);
+    fis_item item;
+    realtime queued;
+    realtime rise;
+    int refused;
+    int delivered;
+    int guard;
+    refused = 0;
+    delivered = 0;
+    $display("[bench] %t host FISes for drive %0d across the return of its READY", $realtime, drive);
+    for (int step = 0; step < 64; step++) begin
+      set_ready(drive, 1'b0);
+      reference.flush_port(drive);
+      #300ns;
+      @(posedge phy_link_pkg::core_clk);
+      item = register_h2d(drive, $sformatf("READY rises %0d/8 core cycles after it is queued", 9 * step));
+      reference.either_answer[item.id] = 1'b1;
+      queued = $realtime;
+      agents[4].queue(item);
+      #(step * 9 * CORE_PERIOD / 8 + 0.1ns);
+      rise = $realtime;
+      set_ready(drive, 1'b1);
+      wait_answer(item, 20us);
+
+      // R_ERR leaves the drive nothing, and R_OK must bring the FIS to the drive
+      if (item.answer == ANSWER_OK) begin
+        guard = 0;
+        while (frame_index(drive, item) < 0 && guard < 500) begin
+          guard++;
+          #20ns;
+        end
+        if (frame_index(drive, item) < 0) begin
+          fail($sformatf("%s answered R_OK with its EOF %0.1f ns from READY's rise, and drive %0d never received it",
+                         item.describe(), item.eof_time - rise, drive));
+          reference.forget(item);
+        end else begin
+          delivered++;
+        end
+      end else if (item.answer == ANSWER_ERR) begin
+        refused++;
+      end
+      $display("[bench] %t READY rose %0.1f ns after the host queued %s, %0.1f ns before its EOF: %s", $realtime, rise - queued,
+               item.describe(), item.eof_time - rise, answer_name(item.answer));
+      drain(20us, "a host FIS across the return of READY");
+    end
+    $display("[bench] %t %0d host FISes refused with R_ERR and %0d delivered across drive %0d's return", $realtime, refused,
+             delivered, drive);
+    if (refused == 0 || delivered == 0) begin
+      fail($sformatf("%0d host FISes refused and %0d delivered, so the sweep did not straddle drive %0d's return", refused,
+                     delivered, drive));
+    end
+  endtask
+
+  // The far end's X_RDY in the first slot 63.1 ns after READY rises must get R_RDY and its frame served
+  task automatic restart_far_x_rdy(int link, int phase);
+    fis_item item;
+    realtime rise;
+    int guard;
+    restart_link(link, phase, rise);
+    if (link == phy_link_pkg::HOST_LINK) begin
+      item = new($sformatf("X_RDY 63.1 ns after READY rose at phase %0d/8", phase));
+      pack_request(item.dwords, 1'b0, 15, 0, 32'h0);
+    end else begin
+      item = register_d2h($sformatf("X_RDY 63.1 ns after READY rose at phase %0d/8", phase));
+    end
+    wait_slot(link, rise + 63.1ns);
+    agents[link].queue(item);
+    guard = 0;
+    while (item.sof_time == 0 && guard < 200) begin
+      guard++;
+      #10ns;
+    end
+    if (item.sof_time == 0) begin
+      fail($sformatf("link %0d: %s got no R_RDY within 2 us of READY's rise", link, item.describe()));
+    end else begin
+      $display("[bench] %t link %0d: READY rose at %t, X_RDY reached the pins %0.1f ns later and R_RDY came back, SOF at %t",
+               $realtime, link, rise, item.queued_time - 1ns + (link == phy_link_pkg::HOST_LINK ? 2 * HOST_RX_HALF : 2 * DRIVE_RX_HALF)
+               + 5.333ns - rise, item.sof_time);
+    end
+    wait_answer(item, 20us);
+    drain(20us, "a frame sent in the first slot after READY rose");
+  endtask
+
+  // Host FISes whose X_RDY starts from 80 ns before to 56 ns after the host READY rises, all served once the port is up
+  task automatic restart_host_waiting();
+    fis_item item;
+    realtime rise;
+    logic [31:0] value;
+    $display("[bench] %t host X_RDY across the return of the host READY", $realtime);
+    for (int step = 0; step < 20; step++) begin
+      item = new($sformatf("X_RDY %0d/8 core cycles after the host READY drop ends less 80 ns", 9 * step));
+      pack_request(item.dwords, 1'b0, 15, 0, 32'h0);
+      fork
+        restart_link(phy_link_pkg::HOST_LINK, step % 8, rise);
+        begin
+          #(300ns - 80ns + step * 9 * CORE_PERIOD / 8);
+          agents[4].queue(item);
+        end
+      join
+      wait_answer(item, 20us);
+      drain(20us, "a host FIS across the return of the host READY");
+    end
+    port15(1'b0, 15, 0, 32'h0, value);
+  endtask
+
+  // The link rules that a frame sent without R_RDY and a far end's lingering R_RDY meet
+  task automatic test_link_rules();
+    reference.unsolicited_dropped = 1'b1;
+    unsolicited_in_state("XMIT_READY");
+    unsolicited_in_state("RECV_ANSWER");
+    unsolicited_in_state("XMIT_WAIT");
+    unsolicited_over_waiting();
+    reference.unsolicited_dropped = 1'b0;
+  endtask
+
+  // Read a drive's SError, which must hold no bit, and clear it
+  task automatic check_serror_clear(int drive, string what);
+    logic [31:0] value;
+    spi_transfer(1'b1, drive, 1, 32'h0, value);
+    if (value != 32'h0) begin
+      fail($sformatf("drive %0d SError %08h after %s, expected no bit set", drive, value, what));
+    end
+    spi_transfer(1'b0, drive, 1, 32'hFFFF_FFFF, value);
+  endtask
+
+  // The hold watchdog ends drive 0's X_RDY with nothing left to send, drive 0 answers at the last X_RDY slot and goes
+  // on with R_RDY, and the host's next FIS for drive 0 must wait for drive 0's SYNC and a new R_RDY
+  task automatic stale_r_rdy_after_end();
+    fis_item item;
+    fis_item later;
+    logic [31:0] value;
+    int guard;
+    $display("[bench] %t drive 0 answers R_RDY as the watchdog ends its X_RDY, and goes on with it", $realtime);
+    agents[0].ready_delay = 1000000;
+    agents[0].answer_at_x_rdy_end = 1'b1;
+    agents[0].r_rdy_linger = 400;
+    reference.data_refusal_allowed = 1'b1;
+    item = data_fis(0, 64, "ended by the watchdog before a late R_RDY");
+    later = register_h2d(0, "sent while drive 0 goes on with R_RDY");
+    agents[4].queue(item);
+    agents[4].queue(later);
+    wait_answer(item, 600us);
+    guard = 0;
+    while (agents[0].state != link_agent::T_RRDY && !expired(guard, 200, "drive 0's R_RDY at the end of X_RDY")) begin
+      #10ns;
+    end
+    agents[0].ready_delay = 0;
+    wait_answer(later, 30us);
+    $display("[bench] %t %s answered %s, %s answered %s, drive 0 received %0d of them", $realtime, item.describe(),
+             answer_name(item.answer), later.describe(), answer_name(later.answer),
+             (frame_index(0, item) >= 0) + (frame_index(0, later) >= 0));
+    agents[0].answer_at_x_rdy_end = 1'b0;
+    agents[0].r_rdy_linger = 0;
+    drain(30us, "a FIS after drive 0's lingering R_RDY");
+    reference.data_refusal_allowed = 1'b0;
+
+    // the watchdog sets bit 10 (P)
+    spi_transfer(1'b0, 0, 1, 32'hFFFF_FFFF, value);
+  endtask
+
+  // Drive 1 sends a frame without R_RDY while its port is in the named state
+  task automatic unsolicited_in_state(string name);
+    fis_item own;
+    fis_item item;
+    int guard;
+    $display("[bench] %t drive 1 sends a frame without R_RDY while its port is in %s", $realtime, name);
+    item = set_device_bits($sformatf("sent without R_RDY in %s", name));
+    case (name)
+      "XMIT_READY": begin
+        agents[1].ready_delay = 1000000;
+        own = register_h2d(1, "held by X_RDY");
+        agents[4].queue(own);
+        guard = 0;
+        while (agents[1].far_primitive != X_RDY && !expired(guard, 2000, "X_RDY on drive link 1")) begin
+          #10ns;
+        end
+        #100ns;
+        agents[1].queue(item);
+        agents[1].send_now = 1'b1;
+      end
+      "RECV_ANSWER": begin
+        own = register_d2h("answered before the frame sent without R_RDY");
+        agents[1].queue(own);
+        wait_started(own, "drive 1 to start its own FIS");
+        agents[1].queue(item);
+        agents[1].send_now = 1'b1;
+      end
+      default: begin
+        own = register_h2d(1, "left unanswered for the frame sent without R_RDY");
+        agents[4].queue(own);
+        guard = 0;
+        while (agents[1].state != link_agent::T_RIP && !expired(guard, 20000, "drive 1 to receive the host's FIS")) begin
+          #1ns;
+        end
+        agents[1].queue(item);
+        agents[1].send_now = 1'b1;
+      end
+    endcase
+
+    // the port must answer the WTRM with SYNC, not R_OK or R_ERR, and go on
+    guard = 0;
+    while (item.eof_time == 0 && !expired(guard, 500, $sformatf("drive 1 to send its frame in %s", name))) begin
+      #10ns;
+    end
+    guard = 0;
+    while (item.answer == ANSWER_NONE && guard < 300) begin
+      guard++;
+      #10ns;
+    end
+    if (item.answer == ANSWER_NONE) begin
+      fail($sformatf("drive 1: its port in %s sent %s to the WTRM of %s for 3 us, expected SYNC", name,
+                     primitive_name(agents[1].far_primitive), item.describe()));
+      agents[1].finish_current(ANSWER_ABORT);
+    end
+    agents[1].ready_delay = 0;
+    agents[1].send_now = 1'b0;
+    wait_answer(own, 20us);
+    drain(30us, $sformatf("traffic after a frame sent without R_RDY in %s", name));
+    check_serror_clear(1, $sformatf("a frame sent without R_RDY in %s", name));
+  endtask
+
+  // A 300-Dword frame without R_RDY while a FIS that drive 2 sent waits in its port for a busy host
+  task automatic unsolicited_over_waiting();
+    fis_item item;
+    $display("[bench] %t drive 2 sends 300 Dwords without R_RDY while its port holds a FIS for a busy host", $realtime);
+    agents[4].accept_frames = 1'b0;
+    for (int i = 0; i < HOST_BUFFER_FRAMES + 1; i++) begin
+      agents[2].queue(register_d2h("waits for a busy host"));
+    end
+    wait_sent(2, "drive 2 to fill the host transmit buffer and its port");
+    #2us;
+    item = data_fis(0, 300, "sent without R_RDY over a waiting FIS");
+    agents[2].holds_to_unsolicited = 0;
+    agents[2].queue(item);
+    agents[2].send_now = 1'b1;
+    wait_sent(2, "drive 2 to send 300 Dwords without R_RDY");
+    $display("[bench] %t %s ended as %s, %0d HOLD Dwords seen while it was sent", $realtime, item.describe(),
+             answer_name(item.answer), agents[2].holds_to_unsolicited);
+    if (agents[2].holds_to_unsolicited != 0) begin
+      fail($sformatf("drive 2: the port sent HOLD for %0d Dwords to %s", agents[2].holds_to_unsolicited, item.describe()));
+    end
+    check_serror_clear(2, "300 Dwords sent without R_RDY");
+    agents[4].accept_frames = 1'b1;
+    drain(60us, "the waiting FISes after 300 Dwords sent without R_RDY");
+  endtask
+
   // Memory BIST, entered and left only while rst_n is low
   task automatic test_bist(bit with_fault);
     logic [9:0] expected_fail;
@@ -2781,10 +3548,24 @@ module sata_pm_tb;
       "errors": test_errors();
       "collision": test_collision();
       "collision_data": test_collision_data();
-      "data_hold": test_data_hold();
-      "not_ready": test_not_ready();
+      "data_hold": begin
+        test_data_hold();
+        stale_r_rdy_after_end();
+        late_r_rdy();
+        drop_under_host_r_rdy();
+      end
+      "not_ready": begin
+        test_grant_withdrawn();
+        test_not_ready();
+        test_answer_unsolicited();
+        test_link_rules();
+      end
       "registers": test_registers();
-      "resets": test_resets();
+      "resets": begin
+        test_resets();
+        test_link_glitch();
+        test_port_restart();
+      end
       "bist_pass": test_bist(1'b0);
       "bist_fail": test_bist(1'b1);
       "virus_paths": test_virus_paths();
