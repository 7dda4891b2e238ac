Functional ECO on release 1.0, unit benches: the edge unit bench drives the
receive window and adds a frame sent without R_RDY, and the mutant 25 case
finds its line by the XMIT_WAIT condition as the patched RTL writes it.

diff --git a/tb/unit/edge_unit_tb.sv b/tb/unit/edge_unit_tb.sv
index 95aef02..2578820 100644
--- a/tb/unit/edge_unit_tb.sv
+++ b/tb/unit/edge_unit_tb.sv
@@ -90,6 +90,7 @@ module edge_unit_tb;
   logic [1:0][3:0]        rx_prim;
   logic [1:0]             far_hold;
   logic [1:0]             hold_request;
+  logic [1:0]             receive_open = 2'b11;
   logic [1:0][8:0]        tx_wr_ptr_gray;
   logic [1:0][2:0]        tx_mark_wr_gray;
   logic [1:0][3:0][9:0]   tx_mark;
@@ -121,6 +122,7 @@ module edge_unit_tb;
       .rx_mark         (rx_mark[p]),
       .rx_mark_rd_gray (rx_mark_rd_gray[p]),
       .rx_rd_ptr_gray  (rx_rd_ptr_gray[p]),
+      .receive_open    (receive_open[p]),
       .rx_prim         (rx_prim[p]),
       .far_hold        (far_hold[p]),
       .hold_request    (hold_request[p])
@@ -918,6 +920,34 @@ module edge_unit_tb;
       check(rx_entries[1].size() == 0 && rx_words[1].size() == 0, "nothing left of the fifth frame");
     end
 
+    // Drop a frame sent while the receiver gives no R_RDY
+    $display("test: frame sent without R_RDY");
+    begin
+      logic [8:0] written_before;
+      logic [2:0] marks_before;
+      receive_open[1] = fault == "unsolicited";
+      repeat (20) @(posedge clk_core);
+      written_before = g_port[1].u_rx.write_ptr;
+      marks_before   = ungray3(g_port[1].u_rx.rx_mark_wr_gray);
+      make_fis(fis, FIS_REG_D2H, 5, 30);
+      with_crc(frame, fis, 1'b0);
+      transmit(0, frame, 1'b0, 1'b1, "frame without R_RDY", TX_SYNC);
+      ack(0, 1'b0);
+      repeat (50) @(posedge clk_core);
+      check(g_port[1].u_rx.write_ptr == written_before, $sformatf("frame without R_RDY not written (%0d Dwords)", g_port[1].u_rx.write_ptr - written_before));
+      check(ungray3(g_port[1].u_rx.rx_mark_wr_gray) == marks_before && rx_entries[1].size() == 0, "frame without R_RDY gets no marker");
+      if (rx_entries[1].size() != 0) begin
+        expect_frame(1, frame, 1'b1, 1'b0, "frame without R_RDY, drained");
+      end
+      receive_open[1] = 1'b1;
+      repeat (20) @(posedge clk_core);
+      make_fis(fis, FIS_REG_D2H, 5, 31);
+      with_crc(frame, fis, 1'b0);
+      transmit(0, frame, 1'b0, 1'b1, "frame after R_RDY");
+      expect_frame(1, frame, 1'b1, 1'b0, "frame after R_RDY");
+      ack(0, 1'b0);
+    end
+
     // Stream a Data FIS longer than the buffer, freed as it leaves
     $display("test: 600-Dword Data FIS from port 1 to port 0");
     begin
diff --git a/tests/cases/mutant25.sed b/tests/cases/mutant25.sed
index 9785d93..2a848ab 100644
--- a/tests/cases/mutant25.sed
+++ b/tests/cases/mutant25.sed
@@ -1,4 +1,4 @@
 # Survivor 25: bit 1 of TX_SYNC inverted after the answer, drive 1 only
 s/^\(  parameter bit DEVICE_END = 1'b0\)$/\1,\n  parameter bit MUTATED    = 1'b0/
-/if (far_r_ok || far_r_err || far_sync) begin/,/tx_cmd/s/^\( *tx_cmd *<= \)TX_SYNC;$/\1MUTATED ? (TX_SYNC ^ 4'b0010) : TX_SYNC;/
+/if (far_r_ok || far_r_err || far_sync || far_wtrm) begin/,/tx_cmd/s/^\( *tx_cmd *<= \)TX_SYNC;$/\1MUTATED ? (TX_SYNC ^ 4'b0010) : TX_SYNC;/
 s/^\(    \.DEVICE_END (PORT_INDEX == HOST)\)$/\1,\n    .MUTATED    (PORT_INDEX == 1)/
