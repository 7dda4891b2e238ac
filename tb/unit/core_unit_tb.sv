// Core testbench with link-level far ends

`timescale 1ns / 1ps

module core_unit_tb;

  // ---------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------

  logic             core_clk;
  logic             tx_clk;
  logic [4:0]       rx_clk;
  logic             rst_n;
  logic [4:0]       phy_ready;
  logic [4:0][31:0] rx_data;
  logic [4:0][3:0]  rx_k;
  logic [4:0][31:0] tx_data;
  logic [4:0][3:0]  tx_k;
  logic             tx_clk_out;
  logic [3:0]       phy_comreset;
  logic [5:0]       scan_out;
  logic             spi_miso;
  logic [4:0]       led;
  logic [3:0]       drive_power_en;
  logic [4:0]       link_enable;
  logic             test_mode;
  logic             test_clk;
  logic [4:0]       link_clk;

  initial begin
    core_clk = 1'b0;
    forever #3.636 core_clk = !core_clk;
  end

  initial begin
    tx_clk = 1'b0;
    forever #6.6665 tx_clk = !tx_clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #20 test_clk = !test_clk;
  end

  // recovered clocks a little off the transmit clock, as with spread and drift
  for (genvar p = 0; p < 5; p++) begin : g_rx_clock
    initial begin
      rx_clk[p] = 1'b0;
      #(1.1 * p);
      forever #(6.660 + 0.003 * p) rx_clk[p] = !rx_clk[p];
    end

    // the far ends send on test_clk while the receive registers run on it
    assign link_clk[p] = test_mode ? test_clk : rx_clk[p];
  end

  // descriptor queue depth of the chip's build
  localparam int DESCRIPTOR_DEPTH = 4;

  pm_core #(
    .DESCRIPTOR_DEPTH (DESCRIPTOR_DEPTH)
  ) dut (
    .rst_n           (rst_n),
    .bist_mode       (1'b0),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .test_clk        (test_clk),
    .core_clk_in     (core_clk),
    .tx_clk_in       (tx_clk),
    .tx_clk_out      (tx_clk_out),
    .rx_clk_in       (rx_clk),
    .rx_data         (rx_data),
    .rx_k            (rx_k),
    .tx_data         (tx_data),
    .tx_k            (tx_k),
    .phy_ready       (phy_ready),
    .phy_comreset    (phy_comreset),
    .spi_sck         (1'b0),
    .spi_cs_n        (1'b1),
    .spi_mosi        (1'b0),
    .spi_miso        (spi_miso),
    .led             (led),
    .drive_power_en  (drive_power_en),
    .drive_present_n (4'b0000)
  );

  core_far_end #(.IS_HOST(1'b1), .PORT(4)) u_host (
    .link_clk (link_clk[4]), .dut_clk (tx_clk_out), .enable (link_enable[4]),
    .to_dut_data (rx_data[4]), .to_dut_k (rx_k[4]),
    .from_dut_data (tx_data[4]), .from_dut_k (tx_k[4])
  );

  core_far_end #(.IS_HOST(1'b0), .PORT(0)) u_drive0 (
    .link_clk (link_clk[0]), .dut_clk (tx_clk_out), .enable (link_enable[0]),
    .to_dut_data (rx_data[0]), .to_dut_k (rx_k[0]),
    .from_dut_data (tx_data[0]), .from_dut_k (tx_k[0])
  );

  core_far_end #(.IS_HOST(1'b0), .PORT(1)) u_drive1 (
    .link_clk (link_clk[1]), .dut_clk (tx_clk_out), .enable (link_enable[1]),
    .to_dut_data (rx_data[1]), .to_dut_k (rx_k[1]),
    .from_dut_data (tx_data[1]), .from_dut_k (tx_k[1])
  );

  core_far_end #(.IS_HOST(1'b0), .PORT(2)) u_drive2 (
    .link_clk (link_clk[2]), .dut_clk (tx_clk_out), .enable (link_enable[2]),
    .to_dut_data (rx_data[2]), .to_dut_k (rx_k[2]),
    .from_dut_data (tx_data[2]), .from_dut_k (tx_k[2])
  );

  core_far_end #(.IS_HOST(1'b0), .PORT(3)) u_drive3 (
    .link_clk (link_clk[3]), .dut_clk (tx_clk_out), .enable (link_enable[3]),
    .to_dut_data (rx_data[3]), .to_dut_k (rx_k[3]),
    .from_dut_data (tx_data[3]), .from_dut_k (tx_k[3])
  );

  // ---------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------

  typedef logic [31:0] dword_queue_t[$];

  int passed;
  int failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // rises of every gated clock, counted by the bound clock_gate_watch
  int gated_edges;
  int gated_off_edges;

  // Gray pointers at every crossing
  int gray_jumps;
  int gray_steps;

  // count a change of one sampled pointer, and report a jump of more than one bit
  task automatic gray_step(input string name, input int port, input logic [8:0] earlier, input logic [8:0] later);
    int bits;
    bits = $countones(earlier ^ later);
    if (bits == 1) begin
      gray_steps++;
    end else if (bits > 1) begin
      gray_jumps++;
      if (gray_jumps <= 10) begin
        $display("port %0d %s changed %0d bits in one cycle (%03x to %03x) at %0t", port, name, bits, earlier, later, $time);
      end
    end
  endtask

  // Sample on the falling edge, half a cycle clear of the writers. A cycle
  // that starts or ends in the port's reset may clear a pointer at once,
  // because the reader is then held in reset too. Test mode moves every
  // domain to test_clk, so it is skipped like a reset.
  for (genvar p = 0; p < 5; p++) begin : g_gray_watch
    logic [8:0] rd_ptr_seen;
    logic [2:0] mark_rd_seen;
    logic [8:0] wr_ptr_seen;
    logic [2:0] mark_wr_seen;
    logic       core_reset_seen = 1'b1;
    logic [8:0] rx_wr_ptr_seen;
    logic [2:0] rx_mark_wr_seen;
    logic       rx_reset_seen = 1'b1;
    logic [8:0] free_ptr_seen;
    logic [2:0] tx_mark_rd_seen;
    logic       tx_reset_seen = 1'b1;
    logic       core_reset;
    logic       rx_reset;
    logic       tx_reset;

    assign core_reset = !dut.core_rst_n || !dut.core_link_rst_n[p] || dut.g_port[p].u_port.port_reset || test_mode;
    assign rx_reset   = !dut.rx_rst_n[p] || test_mode;
    assign tx_reset   = !dut.tx_rst_n[p] || test_mode;

    // published in the core clock
    always @(negedge core_clk) begin
      if (!core_reset_seen && !core_reset) begin
        gray_step("rx_rd_ptr_gray", p, rd_ptr_seen, dut.g_port[p].u_port.rx_rd_ptr_gray);
        gray_step("rx_mark_rd_gray", p, 9'(mark_rd_seen), 9'(dut.g_port[p].u_port.rx_mark_rd_gray));
        gray_step("tx_wr_ptr_gray", p, wr_ptr_seen, dut.g_port[p].u_port.tx_wr_ptr_gray);
        gray_step("tx_mark_wr_gray", p, 9'(mark_wr_seen), 9'(dut.g_port[p].u_port.tx_mark_wr_gray));
      end
      rd_ptr_seen     <= dut.g_port[p].u_port.rx_rd_ptr_gray;
      mark_rd_seen    <= dut.g_port[p].u_port.rx_mark_rd_gray;
      wr_ptr_seen     <= dut.g_port[p].u_port.tx_wr_ptr_gray;
      mark_wr_seen    <= dut.g_port[p].u_port.tx_mark_wr_gray;
      core_reset_seen <= core_reset;
    end

    // published in the port's receive clock
    always @(negedge rx_clk[p]) begin
      if (!rx_reset_seen && !rx_reset) begin
        gray_step("rx_wr_ptr_gray", p, rx_wr_ptr_seen, dut.g_port[p].u_port.rx_wr_ptr_gray);
        gray_step("rx_mark_wr_gray", p, 9'(rx_mark_wr_seen), 9'(dut.g_port[p].u_port.rx_mark_wr_gray));
      end
      rx_wr_ptr_seen  <= dut.g_port[p].u_port.rx_wr_ptr_gray;
      rx_mark_wr_seen <= dut.g_port[p].u_port.rx_mark_wr_gray;
      rx_reset_seen   <= rx_reset;
    end

    // published in the transmit clock
    always @(negedge tx_clk) begin
      if (!tx_reset_seen && !tx_reset) begin
        gray_step("tx_free_ptr_gray", p, free_ptr_seen, dut.g_port[p].u_port.tx_free_ptr_gray);
        gray_step("tx_mark_rd_gray", p, 9'(tx_mark_rd_seen), 9'(dut.g_port[p].u_port.tx_mark_rd_gray));
      end
      free_ptr_seen   <= dut.g_port[p].u_port.tx_free_ptr_gray;
      tx_mark_rd_seen <= dut.g_port[p].u_port.tx_mark_rd_gray;
      tx_reset_seen   <= tx_reset;
    end
  end

  // End of each frame read out and of each frame sent
  int stored_frames[5];
  int stored_late[5];
  int sent_frames[5];
  int sent_not_sync[5];
  int answer_timed[5];
  int answer_cycles_min[5];
  int answer_cycles_max[5];
  int answer_off[5];
  int answer_cut[5];

  function automatic string port_name(input int port);
    return (port == 4) ? "host" : $sformatf("drive %0d", port);
  endfunction

  for (genvar p = 0; p < 5; p++) begin : g_end_watch
    logic       core_reset;
    bit         reading;
    bit         reading_nondata;
    int         last_dword_age;
    logic [3:0] command_last = pm_pkg::TX_SYNC;
    bit         sending;
    bit         answered;
    int         answer_age;
    logic [3:0] answer_code;

    assign core_reset = !dut.core_rst_n || dut.g_port[p].u_port.port_reset || test_mode;

    initial begin
      stored_frames[p]     = 0;
      stored_late[p]       = 0;
      sent_frames[p]       = 0;
      sent_not_sync[p]     = 0;
      answer_timed[p]      = 0;
      answer_cycles_min[p] = 1000;
      answer_cycles_max[p] = -1;
      answer_off[p]        = 0;
      answer_cut[p]        = 0;
    end

    // A non-data FIS is read out only once its marker is in, so its end flag
    // must ride on the beat of its last Dword. A Data FIS read while it still
    // arrives may end on a beat of its own.
    always @(negedge core_clk) begin
      if (core_reset) begin
        reading = 1'b0;
      end else begin
        if (dut.g_port[p].u_port.out_valid) begin
          last_dword_age = 0;
          if (dut.g_port[p].u_port.out_first) begin
            reading         = 1'b1;
            reading_nondata = (dut.g_port[p].u_port.out_data[7:0] != pm_pkg::FIS_DATA);
          end
        end else begin
          last_dword_age++;
        end
        if (dut.g_port[p].u_port.out_end) begin
          if (reading && reading_nondata) begin
            stored_frames[p]++;
            if (!dut.g_port[p].u_port.out_valid) begin
              stored_late[p]++;
              if (stored_late[p] <= 3) begin
                $display("%s frame engine: end flag %0d core cycles after the last Dword of a non-data FIS at %0t",
                         port_name(p), last_dword_age, $time);
              end
            end
          end
          reading = 1'b0;
        end
      end
    end

    // After the far end's R_OK or R_ERR, or its SYNC, the link control goes
    // from SEND to SYNC. Only R_OK and R_ERR are timed, because a SYNC that
    // aborts a frame still being sent waits for its end.
    always @(negedge core_clk) begin
      logic [3:0] command;
      logic [3:0] far_code;
      command  = dut.g_port[p].u_port.tx_cmd;
      far_code = dut.g_port[p].u_port.rx_prim_sync;
      if (core_reset) begin
        sending  = 1'b0;
        answered = 1'b0;
      end else begin
        if (answered) begin
          answer_age++;
          // The link control takes a primitive after two equal samples
          // (Specification, Link control); an answer seen once, cut by the
          // far end's SYNC, is never taken and is not timed.
          if (answer_age == 1 && far_code != answer_code) begin
            answered = 1'b0;
            answer_cut[p]++;
            $display("%s link control: answer seen in one sample only, not timed, at %0t", port_name(p), $time);
          end
        end
        if (command == pm_pkg::TX_SEND) begin
          sending = 1'b1;
          if (!answered && (far_code == pm_pkg::RX_R_OK || far_code == pm_pkg::RX_R_ERR)) begin
            answered    = 1'b1;
            answer_age  = 0;
            answer_code = far_code;
          end
        end else if (sending) begin
          if (command_last == pm_pkg::TX_SEND) begin
            sent_frames[p]++;
            if (command != pm_pkg::TX_SYNC) begin
              sent_not_sync[p]++;
              if (sent_not_sync[p] <= 3) begin
                $display("%s link control: command %0d instead of SYNC after the answer at %0t", port_name(p), command, $time);
              end
            end
          end
          if (command == pm_pkg::TX_SYNC) begin
            if (answered) begin
              answer_timed[p]++;
              answer_cycles_min[p] = (answer_age < answer_cycles_min[p]) ? answer_age : answer_cycles_min[p];
              answer_cycles_max[p] = (answer_age > answer_cycles_max[p]) ? answer_age : answer_cycles_max[p];
              if (answer_age != 3) begin
                answer_off[p]++;
                if (answer_off[p] <= 3) begin
                  $display("%s link control: SYNC %0d core cycles after the answer at %0t", port_name(p), answer_age, $time);
                end
              end
            end
            sending  = 1'b0;
            answered = 1'b0;
          end
        end
      end
      command_last = command;
    end
  end

  // Link turnaround in real time, from the far end's R_OK or R_ERR at the
  // receive pins to SYNC leaving the transmit register, ALIGN pairs left out
  real turnaround_worst[5];
  int  turnaround_count[5];
  real xrdy_worst[5];
  int  xrdy_count[5];

  for (genvar p = 0; p < 5; p++) begin : g_turnaround_watch
    bit  waiting;
    bit  armed;
    real answer_at;
    int  aligns;
    bit  synced;
    bit  next_armed;
    real sync_at;
    int  next_aligns;
    int  next_age;

    initial begin
      turnaround_worst[p] = 0.0;
      turnaround_count[p] = 0;
      waiting = 1'b0;
      armed   = 1'b0;
      synced  = 1'b0;
      next_armed = 1'b0;
      xrdy_worst[p] = 0.0;
      xrdy_count[p] = 0;
    end

    // note when the far end's SYNC to that SYNC first stands at the pins
    always @(rx_data[p] or rx_k[p]) begin
      if (synced && !next_armed && rx_k[p] == 4'b0001 && rx_data[p] == u_host.SYNC) begin
        next_armed  = 1'b1;
        sync_at     = $realtime;
        next_aligns = 0;
        next_age    = 0;
      end
    end

    // note when the far end's answer first stands at the pins
    always @(rx_data[p] or rx_k[p]) begin
      if (waiting && !armed && rx_k[p] == 4'b0001
          && (rx_data[p] == u_host.R_OK || rx_data[p] == u_host.R_ERR)) begin
        armed     = 1'b1;
        answer_at = $realtime;
        aligns    = 0;
      end
    end

    // time the SYNC that follows, on the transmit register
    always @(posedge tx_clk_out) begin
      #0.01;
      if (!phy_ready[p] || test_mode) begin
        waiting = 1'b0;
        armed   = 1'b0;
        synced  = 1'b0;
        next_armed = 1'b0;
      end else if (next_armed) begin
        // a next frame waiting sends X_RDY, anything else ends the watch
        next_age++;
        if (tx_k[p] == 4'b0001 && tx_data[p] == u_host.X_RDY) begin
          real cycles;
          cycles = ($realtime - 0.01 - sync_at) / 13.333 - next_aligns;
          xrdy_count[p]++;
          if (cycles > xrdy_worst[p]) xrdy_worst[p] = cycles;
          synced     = 1'b0;
          next_armed = 1'b0;
        end else if (tx_k[p] == 4'b0001 && tx_data[p] == u_host.ALIGN) begin
          next_aligns++;
        end else if (next_age > 60 || (tx_k[p] == 4'b0001 && tx_data[p] != u_host.SYNC && tx_data[p] != u_host.CONT)) begin
          synced     = 1'b0;
          next_armed = 1'b0;
        end
      end
      if (phy_ready[p] && !test_mode && tx_k[p] == 4'b0001) begin
        if (tx_data[p] == u_host.WTRM) begin
          waiting = 1'b1;
        end else if (tx_data[p] == u_host.ALIGN) begin
          if (armed) aligns++;
        end else if (tx_data[p] == u_host.SYNC && waiting) begin
          if (armed) begin
            real cycles;
            cycles = ($realtime - 0.01 - answer_at) / 13.333 - aligns;
            turnaround_count[p]++;
            if (cycles > turnaround_worst[p]) turnaround_worst[p] = cycles;
            synced = 1'b1;
          end
          waiting = 1'b0;
          armed   = 1'b0;
        end
      end
    end
  end

  // HOLD to HOLDA in real time, from the first HOLD of a frame at the
  // receive pins to the first HOLDA in the port's transmit register
  localparam real TX_PERIOD = 13.333;

  bit  hold_watch;
  int  hold_trials[2];
  int  hold_missing;
  int  hold_align_trials[2];
  real hold_worst[2];
  real hold_port_worst[5];

  for (genvar p = 0; p < 5; p++) begin : g_hold_watch
    logic [35:0] previous = '0;
    bit          armed = 1'b0;
    bit          waiting = 1'b0;
    bit          early;
    bit          saw_align;
    real         presented;

    // place 0 is a HOLD right after SOF, place 1 a HOLD after FIS Dwords
    always @(posedge link_clk[p]) begin
      #0.01;
      if (rx_k[p] == 4'b0001 && rx_data[p] == pm_pkg::PRIM_SOF) begin
        armed = 1'b1;
      end else if (armed && rx_k[p] == 4'b0001 && rx_data[p] == pm_pkg::PRIM_HOLD) begin
        armed = 1'b0;
        if (hold_watch) begin
          presented = $realtime - 0.01;
          waiting   = 1'b1;
          saw_align = 1'b0;
          early     = (previous == {4'b0001, pm_pkg::PRIM_SOF});
        end
      end else if (rx_k[p] == 4'b0001 && rx_data[p] == pm_pkg::PRIM_EOF) begin
        armed = 1'b0;
      end
      previous = {rx_k[p], rx_data[p]};
    end

    always @(posedge tx_clk) begin
      real latency;
      int  place;
      #0.01;
      if (waiting) begin
        place = early ? 0 : 1;
        if (tx_k[p] == 4'b0001 && tx_data[p] == pm_pkg::PRIM_HOLDA) begin
          waiting = 1'b0;
          latency = ($realtime - 0.01 - presented) / TX_PERIOD;
          hold_trials[place]++;
          hold_align_trials[place] += saw_align;
          hold_worst[place]  = (latency > hold_worst[place]) ? latency : hold_worst[place];
          hold_port_worst[p] = (latency > hold_port_worst[p]) ? latency : hold_port_worst[p];
        end else if ($realtime - presented > 40.0 * TX_PERIOD) begin
          waiting = 1'b0;
          hold_missing++;
          $display("%s sent no HOLDA within 40 cycles of the HOLD at %0t", port_name(p), presented);
        end else if (tx_k[p] == 4'b0001 && tx_data[p] == pm_pkg::PRIM_ALIGN) begin
          saw_align = 1'b1;
        end
      end
    end
  end

  // transmit marker pointers of each port
  logic [4:0][2:0] tx_mark_wr_now;
  logic [4:0][2:0] tx_mark_rd_now;
  logic [4:0][7:0] align_count_now;

  for (genvar p = 0; p < 5; p++) begin : g_mark_taps
    assign tx_mark_wr_now[p] = dut.g_port[p].u_port.u_frame_engine.tx_mark_wr;
    assign tx_mark_rd_now[p] = dut.g_port[p].u_port.u_frame_engine.tx_mark_rd;
    assign align_count_now[p] = dut.g_port[p].u_port.u_tx_back_end.align_count;
  end

  // far end access by index
  function automatic int received_count(input int port);
    case (port)
      0: return u_drive0.received.size();
      1: return u_drive1.received.size();
      2: return u_drive2.received.size();
      3: return u_drive3.received.size();
      default: return u_host.received.size();
    endcase
  endfunction

  function automatic dword_queue_t received_words(input int port, input int index);
    dword_queue_t none;
    if (index >= received_count(port)) begin
      return none;
    end
    case (port)
      0: return u_drive0.received[index].words;
      1: return u_drive1.received[index].words;
      2: return u_drive2.received[index].words;
      3: return u_drive3.received[index].words;
      default: return u_host.received[index].words;
    endcase
  endfunction

  function automatic bit received_crc_ok(input int port, input int index);
    if (index >= received_count(port)) begin
      return 1'b0;
    end
    case (port)
      0: return u_drive0.received[index].crc_ok;
      1: return u_drive1.received[index].crc_ok;
      2: return u_drive2.received[index].crc_ok;
      3: return u_drive3.received[index].crc_ok;
      default: return u_host.received[index].crc_ok;
    endcase
  endfunction

  function automatic int answers_ok(input int port);
    case (port)
      0: return u_drive0.answers_ok;
      1: return u_drive1.answers_ok;
      2: return u_drive2.answers_ok;
      3: return u_drive3.answers_ok;
      default: return u_host.answers_ok;
    endcase
  endfunction

  function automatic int answers_err(input int port);
    case (port)
      0: return u_drive0.answers_err;
      1: return u_drive1.answers_err;
      2: return u_drive2.answers_err;
      3: return u_drive3.answers_err;
      default: return u_host.answers_err;
    endcase
  endfunction

  function automatic int queued(input int port);
    case (port)
      0: return u_drive0.send_queue.size();
      1: return u_drive1.send_queue.size();
      2: return u_drive2.send_queue.size();
      3: return u_drive3.send_queue.size();
      default: return u_host.send_queue.size();
    endcase
  endfunction

  task automatic send(input int port, input dword_queue_t words, input bit corrupt);
    case (port)
      0: u_drive0.queue_frame(words, corrupt);
      1: u_drive1.queue_frame(words, corrupt);
      2: u_drive2.queue_frame(words, corrupt);
      3: u_drive3.queue_frame(words, corrupt);
      default: u_host.queue_frame(words, corrupt);
    endcase
  endtask

  task automatic send_stream(input int port, input dword_queue_t words, input int hold_at, input int hold_slots,
                             input bit hold_cont, input int cut_at, input int cut_slots);
    case (port)
      0: u_drive0.queue_stream(words, hold_at, hold_slots, hold_cont, cut_at, cut_slots);
      1: u_drive1.queue_stream(words, hold_at, hold_slots, hold_cont, cut_at, cut_slots);
      2: u_drive2.queue_stream(words, hold_at, hold_slots, hold_cont, cut_at, cut_slots);
      3: u_drive3.queue_stream(words, hold_at, hold_slots, hold_cont, cut_at, cut_slots);
      default: u_host.queue_stream(words, hold_at, hold_slots, hold_cont, cut_at, cut_slots);
    endcase
  endtask

  task automatic set_stream_gate(input int port, input bit open);
    case (port)
      0: u_drive0.stream_gate = open;
      1: u_drive1.stream_gate = open;
      2: u_drive2.stream_gate = open;
      3: u_drive3.stream_gate = open;
      default: u_host.stream_gate = open;
    endcase
  endtask

  function automatic bit stream_waiting(input int port);
    case (port)
      0: return u_drive0.stream_waiting;
      1: return u_drive1.stream_waiting;
      2: return u_drive2.stream_waiting;
      3: return u_drive3.stream_waiting;
      default: return u_host.stream_waiting;
    endcase
  endfunction

  function automatic int answers_sync(input int port);
    case (port)
      0: return u_drive0.answers_sync;
      1: return u_drive1.answers_sync;
      2: return u_drive2.answers_sync;
      3: return u_drive3.answers_sync;
      default: return u_host.answers_sync;
    endcase
  endfunction

  task automatic force_errors(input int port, input int count);
    case (port)
      0: u_drive0.force_errors = count;
      1: u_drive1.force_errors = count;
      2: u_drive2.force_errors = count;
      3: u_drive3.force_errors = count;
      default: u_host.force_errors = count;
    endcase
  endtask

  // wait for a count to reach a value, in core cycles
  task automatic wait_received(input int port, input int count, input int cycles);
    for (int i = 0; i < cycles && received_count(port) < count; i++) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_answers(input int port, input int count, input int cycles);
    for (int i = 0; i < cycles && (answers_ok(port) + answers_err(port)) < count; i++) begin
      @(posedge core_clk);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------

  int unsigned seed;

  function automatic dword_queue_t register_h2d(input int port, input logic [7:0] command);
    dword_queue_t words;
    words.push_back({8'h00, command, 4'h8, 4'(port), 8'h27});
    words.push_back($urandom(seed));
    words.push_back($urandom(seed));
    words.push_back($urandom(seed));
    words.push_back(32'h0);
    seed++;
    return words;
  endfunction

  function automatic dword_queue_t register_d2h(input logic [7:0] status);
    dword_queue_t words;
    words.push_back({8'h00, status, 8'h40, 8'h34});
    for (int i = 0; i < 4; i++) begin
      words.push_back($urandom(seed));
    end
    seed++;
    return words;
  endfunction

  function automatic dword_queue_t data_fis(input int port, input int length);
    dword_queue_t words;
    words.push_back({16'h0000, 4'h0, 4'(port), 8'h46});
    for (int i = 1; i < length; i++) begin
      words.push_back($urandom(seed));
    end
    seed++;
    return words;
  endfunction

  function automatic dword_queue_t control_request(input logic [7:0] command, input logic [3:0] target, input logic [15:0] number, input logic [31:0] value);
    dword_queue_t words;
    words.push_back({number[7:0], command, 4'h8, 4'hF, 8'h27});
    words.push_back({4'h0, target, value[31:24], value[23:16], value[15:8]});
    words.push_back({number[15:8], 24'h0});
    words.push_back({24'h0, value[7:0]});
    words.push_back(32'h0);
    return words;
  endfunction

  // the port field is written on upstream frames
  function automatic dword_queue_t upstream_copy(input dword_queue_t words, input int port);
    dword_queue_t copy;
    copy = words;
    copy[0][11:8] = 4'(port);
    return copy;
  endfunction

  function automatic bit same_words(input dword_queue_t a, input dword_queue_t b);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i] !== b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // read a register through port 15 and return the value of the answer
  task automatic read_register(input logic [3:0] target, input logic [15:0] number, output logic [31:0] value, output bit answered);
    int prior;
    dword_queue_t answer;
    prior = received_count(4);
    send(4, control_request(8'hE4, target, number, 32'h0), 1'b0);
    wait_received(4, prior + 1, 20000);
    answered = (received_count(4) == prior + 1);
    value    = 32'hx;
    if (answered) begin
      answer = received_words(4, prior);
      value  = {answer[1][23:16], answer[1][15:8], answer[1][7:0], answer[3][7:0]};
    end
  endtask

  task automatic write_register(input logic [3:0] target, input logic [15:0] number, input logic [31:0] value);
    int prior;
    prior = received_count(4);
    send(4, control_request(8'hE8, target, number, value), 1'b0);
    wait_received(4, prior + 1, 20000);
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  task automatic test_down_nondata();
    dword_queue_t words;
    int prior;
    int host_ok;
    $display("-- host non-data FIS to each drive");
    for (int d = 0; d < 4; d++) begin
      words   = register_h2d(d, 8'hEC);
      prior  = received_count(d);
      host_ok = answers_ok(4);
      send(4, words, 1'b0);
      wait_received(d, prior + 1, 20000);
      wait_answers(4, answers_ok(4) + answers_err(4) + 1, 2000);
      check(received_count(d) == prior + 1, $sformatf("drive %0d receives the FIS", d));
      check(received_count(d) == prior + 1 && same_words(received_words(d, prior), words) && received_crc_ok(d, prior),
            $sformatf("drive %0d FIS intact with a good CRC", d));
      check(answers_ok(4) == host_ok + 1, $sformatf("host answered R_OK for drive %0d", d));
    end
  endtask

  task automatic test_up_nondata();
    dword_queue_t words;
    int prior;
    $display("-- drive non-data FIS to the host, port field written");
    for (int d = 0; d < 4; d++) begin
      words  = register_d2h(8'h50);
      prior = received_count(4);
      send(d, words, 1'b0);
      wait_received(4, prior + 1, 20000);
      check(received_count(4) == prior + 1 && same_words(received_words(4, prior), upstream_copy(words, d)) && received_crc_ok(4, prior),
            $sformatf("host receives drive %0d FIS with port field %0d", d, d));
    end
    idle(200);
    check(answers_ok(0) >= 1 && answers_ok(1) >= 1 && answers_ok(2) >= 1 && answers_ok(3) >= 1, "drives answered R_OK");
  endtask

  // A drive may send any value in the port field; the multiplier writes all
  // four bits of it with the drive's port number (Specification, Frame
  // engine), so each value from 0 to 15 comes from every drive, in register
  // FISes and in short Data FISes.
  task automatic test_port_field();
    dword_queue_t words;
    dword_queue_t got;
    int prior;
    int bad;
    int sent;
    $display("-- drive FISes with every port field value, all four bits written");
    bad  = 0;
    sent = 0;
    for (int d = 0; d < 4; d++) begin
      for (int v = 0; v < 16; v++) begin
        words = (v % 2 == 0) ? register_d2h(8'h50) : data_fis(0, 2 + v);
        words[0][11:8] = 4'(v);
        prior = received_count(4);
        send(d, words, 1'b0);
        wait_received(4, prior + 1, 20000);
        sent++;
        if (!(received_count(4) == prior + 1 && same_words(received_words(4, prior), upstream_copy(words, d))
              && received_crc_ok(4, prior))) begin
          bad++;
          if (received_count(4) == prior + 1) begin
            got = received_words(4, prior);
            $display("drive %0d sent port field %0d, host received port field %0d", d, v, got[0][11:8]);
          end else begin
            $display("drive %0d sent port field %0d, host received no FIS", d, v);
          end
        end
      end
    end
    idle(200);
    check(sent == 64 && bad == 0,
          $sformatf("host receives each drive FIS with port field 0 to 15 sent as its drive port number, all else intact (%0d FISes, %0d not; Specification, Frame engine)",
                    sent, bad));
  endtask

  task automatic test_down_data();
    dword_queue_t words;
    int prior;
    int host_ok;
    int host_err;
    $display("-- host data FIS cut through, answer passed back");
    words    = data_fis(2, 600);
    prior   = received_count(2);
    host_ok  = answers_ok(4);
    send(4, words, 1'b0);
    wait_received(2, prior + 1, 40000);
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 4000);
    check(received_count(2) == prior + 1 && same_words(received_words(2, prior), words) && received_crc_ok(2, prior), "drive 2 receives a 600-Dword data FIS intact");
    check(answers_ok(4) == host_ok + 1, "host gets the drive's R_OK");

    force_errors(3, 1);
    words    = data_fis(3, 300);
    host_err = answers_err(4);
    prior   = received_count(3);
    send(4, words, 1'b0);
    wait_received(3, prior + 1, 40000);
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 4000);
    check(answers_err(4) == host_err + 1, "host gets the drive's R_ERR on a data FIS");
    check(received_count(3) == prior + 1, "data FIS is not resent by the multiplier");

    words    = data_fis(1, 40);
    host_err = answers_err(4);
    prior   = received_count(1);
    send(4, words, 1'b1);
    wait_received(1, prior + 1, 40000);
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 4000);
    check(received_count(1) == prior + 1 && !received_crc_ok(1, prior), "data FIS with a bad CRC is sent on with a bad CRC");
    check(answers_err(4) == host_err + 1, "host gets R_ERR for its bad data FIS");
  endtask

  task automatic test_up_data();
    dword_queue_t words;
    int prior;
    int drive_ok;
    $display("-- drive data FIS of 2049 Dwords to the host");
    words    = data_fis(0, 2049);
    prior   = received_count(4);
    drive_ok = answers_ok(1);
    send(1, words, 1'b0);
    wait_received(4, prior + 1, 60000);
    wait_answers(1, answers_ok(1) + answers_err(1) + 1, 4000);
    check(received_count(4) == prior + 1 && same_words(received_words(4, prior), upstream_copy(words, 1)) && received_crc_ok(4, prior),
          "host receives the 2049-Dword data FIS intact");
    check(answers_ok(1) == drive_ok + 1, "drive 1 gets the host's R_OK");
  endtask

  task automatic test_retry();
    dword_queue_t words;
    int prior;
    int host_ok;
    logic [31:0] value;
    bit answered;
    $display("-- non-data FIS resent after R_ERR, dropped after the limit");
    force_errors(0, 2);
    words   = register_h2d(0, 8'h25);
    prior  = received_count(0);
    host_ok = answers_ok(4);
    send(4, words, 1'b0);
    wait_received(0, prior + 3, 40000);
    idle(400);
    check(received_count(0) == prior + 3, "drive 0 sees the FIS three times after two R_ERR");
    check(answers_ok(4) == host_ok + 1, "host answered once, R_OK");

    force_errors(1, 100);
    words  = register_h2d(1, 8'h25);
    prior = received_count(1);
    send(4, words, 1'b0);
    wait_received(1, prior + 4, 40000);
    idle(2000);
    check(received_count(1) == prior + 4, $sformatf("drive 1 sees the FIS exactly four times (%0d)", received_count(1) - prior));
    force_errors(1, 0);
    read_register(4'd1, 16'd1, value, answered);
    check(answered && value[9], $sformatf("drive 1 SError bit 9 set (%08x)", value));
    write_register(4'd1, 16'd1, 32'hFFFF_FFFF);
  endtask

  task automatic test_control();
    logic [31:0] value;
    bit answered;
    $display("-- control port");
    read_register(4'hF, 16'd0, value, answered);
    check(answered && value == 32'h0001_1B4B, $sformatf("GSCR product id read through port 15 (%08x)", value));
    read_register(4'd2, 16'd0, value, answered);
    check(answered && value == 32'h0000_0123, $sformatf("drive 2 SStatus shows the link up (%08x)", value));
  endtask

  task automatic test_refusals();
    dword_queue_t words;
    int host_err;
    int prior;
    logic [31:0] value;
    bit answered;
    $display("-- refusals");
    host_err = answers_err(4);
    send(4, register_h2d(6, 8'hEC), 1'b0);
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 4000);
    check(answers_err(4) == host_err + 1, "unknown port field answered R_ERR");

    host_err = answers_err(4);
    prior   = received_count(3);
    send(4, register_h2d(3, 8'hEC), 1'b1);
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 4000);
    idle(500);
    check(answers_err(4) == host_err + 1, "non-data FIS with a bad CRC answered R_ERR");
    check(received_count(3) == prior, "bad non-data FIS not forwarded");

    link_enable[2] = 1'b0;
    phy_ready[2]   = 1'b0;
    idle(50);
    host_err = answers_err(4);
    prior   = received_count(2);
    send(4, register_h2d(2, 8'hEC), 1'b0);
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 4000);
    check(answers_err(4) == host_err + 1, "non-data FIS for a drive not ready answered R_ERR");
    host_err = answers_err(4);
    send(4, data_fis(2, 500), 1'b0);
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 40000);
    check(answers_err(4) == host_err + 1, "data FIS for a drive not ready answered R_ERR");
    read_register(4'd2, 16'd0, value, answered);
    check(answered && value == 32'h0, $sformatf("drive 2 SStatus shows the link down (%08x)", value));
    phy_ready[2]   = 1'b1;
    link_enable[2] = 1'b1;
    idle(100);
    words = register_h2d(2, 8'hEC);
    send(4, words, 1'b0);
    wait_received(2, prior + 1, 20000);
    check(received_count(2) == prior + 1 && same_words(received_words(2, prior), words), "drive 2 takes a FIS after its link comes back");
  endtask

  task automatic test_busy_other_way();
    dword_queue_t up_words;
    dword_queue_t command;
    dword_queue_t long_words;
    int host_err;
    int host_before;
    int drive1_before;
    int drive3_before;
    $display("-- host data FIS for a drive that is sending up");
    long_words    = data_fis(3, 2049);
    up_words      = data_fis(0, 2049);
    command       = register_h2d(1, 8'h60);
    host_before   = received_count(4);
    drive1_before = received_count(1);
    drive3_before = received_count(3);
    host_err      = answers_err(4);

    // the host link is busy with drive 3's frame while drive 1 starts up
    send(4, long_words, 1'b0);
    idle(300);
    send(1, up_words, 1'b0);
    idle(300);
    send(4, command, 1'b0);
    send(4, register_h2d(3, 8'h61), 1'b0);
    wait_received(4, host_before + 1, 80000);
    wait_received(1, drive1_before + 1, 80000);
    wait_received(3, drive3_before + 2, 80000);
    idle(2000);
    check(received_count(3) == drive3_before + 2 && same_words(received_words(3, drive3_before), long_words), "drive 3 gets the long frame and the FIS queued behind");
    check(received_count(4) == host_before + 1 && same_words(received_words(4, host_before), upstream_copy(up_words, 1)), "drive 1's frame reaches the host");
    check(received_count(1) >= drive1_before + 1 && same_words(received_words(1, drive1_before), command), "command for drive 1 delivered after its frame");

    // the drive raises X_RDY first, so its link is busy when the host data FIS arrives
    host_err      = answers_err(4);
    host_before    = received_count(4);
    drive1_before  = received_count(1);
    up_words      = data_fis(0, 700);
    send(1, up_words, 1'b0);
    send(4, data_fis(1, 1000), 1'b0);
    wait_received(4, host_before + 1, 80000);
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 40000);
    idle(1000);
    check(answers_err(4) == host_err + 1, "host data FIS for the busy drive ended with R_ERR");
    check(received_count(4) == host_before + 1 && same_words(received_words(4, host_before), upstream_copy(up_words, 1)), "drive 1's frame reaches the host past the refused one");
    check(received_count(1) == drive1_before, "refused data FIS never reaches drive 1");
  endtask

  task automatic test_throughput_down();
    longint slots;
    longint frame_slots;
    int host_ok;
    $display("-- downstream throughput, 2049-Dword data FISes to all drives");
    host_ok = answers_ok(4);
    for (int n = 0; n < 8; n++) begin
      send(4, data_fis(n % 4, 2049), 1'b0);
    end
    for (int i = 0; i < 200000 && u_host.state != u_host.SEND_FRAME; i++) begin
      @(posedge core_clk);
    end
    u_host.send_slots       = 0;
    u_host.send_frame_slots = 0;
    u_host.measure          = 1'b1;
    for (int i = 0; i < 400000 && !(queued(4) == 0 && u_host.state == u_host.SEND_WAIT); i++) begin
      @(posedge core_clk);
    end
    u_host.measure = 1'b0;
    slots       = u_host.send_slots;
    frame_slots = u_host.send_frame_slots;
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 20000);
    $display("FIGURE core_host_down_pct %0.2f (%0d of %0d slots)", 100.0 * frame_slots / slots, frame_slots, slots);
    check(answers_ok(4) == host_ok + 8, $sformatf("all eight answered R_OK (%0d)", answers_ok(4) - host_ok));
    check(100 * frame_slots >= 95 * slots, "host link carries frames in at least 95% of slots downstream");
  endtask

  task automatic test_throughput_up();
    longint slots;
    longint frame_slots;
    int prior;
    $display("-- upstream throughput, 2049-Dword data FISes from all drives");
    prior = received_count(4);
    for (int n = 0; n < 3; n++) begin
      for (int d = 0; d < 4; d++) begin
        send(d, data_fis(0, 2049), 1'b0);
      end
    end
    for (int i = 0; i < 200000 && !u_host.taking; i++) begin
      @(posedge core_clk);
    end
    u_host.take_slots       = 0;
    u_host.take_frame_slots = 0;
    u_host.measure          = 1'b1;
    for (int i = 0; i < 600000 && received_count(4) < prior + 12; i++) begin
      @(posedge core_clk);
    end
    u_host.measure = 1'b0;
    slots       = u_host.take_slots;
    frame_slots = u_host.take_frame_slots;
    $display("FIGURE core_host_up_pct %0.2f (%0d of %0d slots)", 100.0 * frame_slots / slots, frame_slots, slots);
    check(received_count(4) == prior + 12, $sformatf("host receives all twelve frames (%0d)", received_count(4) - prior));
    check(100 * frame_slots >= 95 * slots, "host link carries frames in at least 95% of slots upstream");
  endtask

  task automatic test_drive_reset();
    int prior;
    int host_before;
    dword_queue_t words;
    $display("-- drive link reset in mid-frame");
    host_before = received_count(4);
    send(2, data_fis(0, 2049), 1'b0);
    for (int i = 0; i < 100000 && !u_host.taking; i++) begin
      @(posedge core_clk);
    end
    idle(400);
    link_enable[2] = 1'b0;
    phy_ready[2]   = 1'b0;
    idle(400);
    phy_ready[2]   = 1'b1;
    wait_received(4, host_before + 1, 40000);
    check(received_count(4) == host_before + 1 && !received_crc_ok(4, host_before), "host sees the cut frame fail its CRC");
    u_drive2.send_queue.delete();
    idle(200);
    link_enable[2] = 1'b1;
    prior = received_count(2);
    words  = register_h2d(2, 8'hEC);
    send(4, words, 1'b0);
    wait_received(2, prior + 1, 20000);
    check(received_count(2) == prior + 1 && same_words(received_words(2, prior), words), "drive 2 works again after its reset");
  endtask

  task automatic test_queue_full();
    dword_queue_t frames[16];
    int host_before;
    int drive_ok;
    bit in_order;
    $display("-- drive stops getting R_RDY while its queue is full");
    link_enable[4] = 1'b0;
    host_before    = received_count(4);
    drive_ok       = answers_ok(0);
    for (int n = 0; n < 16; n++) begin
      frames[n] = register_d2h(8'h50 + 8'(n));
      send(0, frames[n], 1'b0);
    end
    idle(6000);
    $display("drive 0 answered %0d of 16 while the host link is down", answers_ok(0) - drive_ok);
    check(answers_ok(0) - drive_ok == 4 + DESCRIPTOR_DEPTH, $sformatf("four FISes in the host transmit buffer and %0d descriptors, then no R_RDY", DESCRIPTOR_DEPTH));
    check(u_drive0.state == u_drive0.SEND_READY, "drive 0 is left waiting in X_RDY");
    link_enable[4] = 1'b1;
    wait_received(4, host_before + 16, 60000);
    in_order = (received_count(4) == host_before + 16);
    for (int n = 0; n < 16 && in_order; n++) begin
      in_order = same_words(received_words(4, host_before + n), upstream_copy(frames[n], 0));
    end
    check(in_order, "all sixteen reach the host in order once its link is back");
  endtask

  task automatic test_host_reset();
    dword_queue_t words;
    int host_before;
    int drive_ok;
    int prior;
    $display("-- host link reset flushes every drive port");
    link_enable[4] = 1'b0;
    drive_ok       = answers_ok(3);
    for (int n = 0; n < 3; n++) begin
      send(3, register_d2h(8'h41), 1'b0);
    end
    idle(3000);
    check(answers_ok(3) == drive_ok + 3, "drive 3 FISes taken while the host link is down");
    phy_ready[4] = 1'b0;
    idle(200);
    phy_ready[4] = 1'b1;
    idle(50);
    host_before    = received_count(4);
    link_enable[4] = 1'b1;
    idle(5000);
    check(received_count(4) == host_before, $sformatf("nothing from before the reset reaches the host (%0d)", received_count(4) - host_before));
    prior = received_count(3);
    words = register_h2d(3, 8'hEC);
    send(4, words, 1'b0);
    wait_received(3, prior + 1, 20000);
    check(received_count(3) == prior + 1 && same_words(received_words(3, prior), words), "first FIS after the host reset is delivered");
  endtask

  // A full transmit marker FIFO must keep its head entry until the back end
  // releases it. Each port is filled once with every entry at the head.
  task automatic test_marker_full();
    dword_queue_t frames[5];
    int source;
    int prior;
    int pad;
    int fills;
    int delivered;
    bit in_order;
    $display("-- transmit markers full, each entry at the head once");
    for (int p = 0; p < 5; p++) begin
      source    = (p == 4) ? 0 : 4;
      fills     = 0;
      delivered = 0;
      for (int head = 0; head < 4; head++) begin
        // step the marker write pointer to the entry under test
        pad   = (head - int'(tx_mark_wr_now[p][1:0])) & 3;
        prior = received_count(p);
        for (int n = 0; n < pad; n++) begin
          send(source, (p == 4) ? register_d2h(8'h50) : register_h2d(p, 8'hEC), 1'b0);
        end
        wait_received(p, prior + pad, 20000);
        idle(200);

        // hold the far end off while five FISes queue for it
        link_enable[p] = 1'b0;
        prior = received_count(p);
        for (int n = 0; n < 5; n++) begin
          frames[n] = (p == 4) ? register_d2h(8'h50 + 8'(n)) : register_h2d(p, 8'hE0 + 8'(n));
          send(source, frames[n], 1'b0);
        end
        idle(3000);
        if (tx_mark_wr_now[p] - tx_mark_rd_now[p] == 3'd4 && tx_mark_rd_now[p][1:0] == 2'(head)) begin
          fills++;
        end else begin
          $display("%s transmit markers not full with entry %0d at the head (write %0d, read %0d)",
                   port_name(p), head, tx_mark_wr_now[p], tx_mark_rd_now[p]);
        end

        // release the far end and compare
        link_enable[p] = 1'b1;
        wait_received(p, prior + 5, 40000);
        in_order = (received_count(p) == prior + 5);
        for (int n = 0; n < 5 && in_order; n++) begin
          in_order = same_words(received_words(p, prior + n), (p == 4) ? upstream_copy(frames[n], 0) : frames[n])
                     && received_crc_ok(p, prior + n);
          delivered += in_order;
        end
        if (!in_order) begin
          $display("%s FISes out of order or damaged after a fill with entry %0d at the head (%0d received)",
                   port_name(p), head, received_count(p) - prior);
        end
        idle(500);
      end
      check(fills == 4, $sformatf("%s transmit markers fill with each entry at the head (%0d of 4)", port_name(p), fills));
      check(delivered == 20, $sformatf("%s receives every FIS intact and in order past full transmit markers (%0d of 20)",
                                       port_name(p), delivered));
    end
  endtask

  // In capture every clock is test_clk and the SRAM clocks stop, but the
  // link control still runs, so the host's X_RDY must be answered.
  task automatic test_capture();
    int answers;
    int prior;
    dword_queue_t words;
    $display("-- capture in test mode, every clock on test_clk");
    idle(200);
    answers   = answers_ok(4) + answers_err(4);
    test_mode = 1'b1;
    send(4, register_h2d(0, 8'hEC), 1'b0);
    for (int i = 0; i < 2000 && answers_ok(4) + answers_err(4) == answers; i++) begin
      @(posedge test_clk);
    end
    check(answers_ok(4) + answers_err(4) == answers + 1,
          $sformatf("host FIS answered in test mode with the core on test_clk (%0d answers)", answers_ok(4) + answers_err(4) - answers));

    // leave test mode through a chip reset
    idle(20);
    test_mode   = 1'b0;
    rst_n       = 1'b0;
    phy_ready   = '0;
    link_enable = '0;
    u_host.send_queue.delete();
    idle(20);
    rst_n = 1'b1;
    idle(20);
    phy_ready   = 5'b11111;
    link_enable = 5'b11111;
    idle(100);
    words = register_h2d(0, 8'hEC);
    prior = received_count(0);
    send(4, words, 1'b0);
    wait_received(0, prior + 1, 20000);
    check(received_count(0) == prior + 1 && same_words(received_words(0, prior), words) && received_crc_ok(0, prior),
          "drive 0 takes a FIS after test mode and a reset");
  endtask

  // A frame cut by DMAT right after SOF may close in the receive front end
  // before the link control has seen the SOF through its filter.
  task automatic test_cut_frames();
    dword_queue_t words;
    logic [31:0]  value;
    bit           answered;
    int           before_err;
    int           before_sync;
    int           trials[2];
    int           errors[2];
    int           flagged[2];
    int           hangs[2];
    $display("-- frames cut by DMAT after SOF and later, answered R_ERR with SError bit 25");
    trials  = '{0, 0};
    errors  = '{0, 0};
    flagged = '{0, 0};
    hangs   = '{0, 0};
    for (int p = 0; p < 5; p++) begin
      for (int n = 0; n < 16; n++) begin
        int place;
        int answer;
        place = n % 2;
        // seven FIS and CRC Dwords
        words = (p == 4) ? register_h2d(n % 4, 8'hEC) : register_d2h(8'h50);
        words.push_back($urandom(seed));
        before_err  = answers_err(p);
        before_sync = answers_sync(p);
        idle($urandom() % 40);
        send_stream(p, words, -1, 0, 1'b0, place ? 3 : 0, 2);
        wait_answers(p, answers_ok(p) + answers_err(p) + 1, 8250);
        answer = answers_err(p) - before_err - (answers_sync(p) - before_sync);
        trials[place]++;
        if (answers_err(p) == before_err) begin
          hangs[place]++;
          if (hangs[0] + hangs[1] <= 5) begin
            $display("%s: no answer within 60 us to a frame cut %s at %0t", port_name(p), place ? "later" : "after SOF", $time);
          end
          // take the far end off the link and reset the port to go on
          link_enable[p] = 1'b0;
          phy_ready[p]   = 1'b0;
          idle(100);
          phy_ready[p]   = 1'b1;
          idle(100);
          link_enable[p] = 1'b1;
          idle(200);
          continue;
        end
        errors[place] += (answer == 1);
        if (p == 4) begin
          read_register(4'hF, 16'd132, value, answered);
        end else begin
          read_register(4'(p), 16'd1, value, answered);
        end
        flagged[place] += (answered && value[25]);
        if (p == 4) begin
          write_register(4'hF, 16'd132, 32'hFFFF_FFFF);
        end else begin
          write_register(4'(p), 16'd1, 32'hFFFF_FFFF);
        end
        idle(100);
      end
      $display("%s: %0d of %0d cut frames answered R_ERR so far, %0d never answered",
               port_name(p), errors[0] + errors[1], trials[0] + trials[1], hangs[0] + hangs[1]);
    end
    for (int place = 0; place < 2; place++) begin
      string where;
      where = place ? "later in the frame" : "right after SOF";
      check(hangs[place] == 0 && errors[place] == trials[place],
            $sformatf("frame cut by DMAT %s answered R_ERR (%0d of %0d, %0d never answered; Interface, Answers and refusals)",
                      where, errors[place], trials[place], hangs[place]));
      check(flagged[place] == trials[place],
            $sformatf("frame cut by DMAT %s sets SError bit 25 (%0d of %0d)", where, flagged[place], trials[place]));
    end
  endtask

  // HOLD for 14 slots before the first FIS Dword, at every phase against the
  // port's ALIGN pairs, and HOLD after three FIS Dwords for comparison
  task automatic test_hold_after_sof();
    dword_queue_t words;
    int           destination;
    int           prior;
    int           ok_prior;
    int           answered_ok;
    int           delivered;
    int           total;
    int           target;
    $display("-- HOLD right after SOF, HOLD to HOLDA in real time from the pins");
    hold_watch   = 1'b1;
    hold_trials  = '{0, 0};
    hold_align_trials = '{0, 0};
    hold_worst   = '{0.0, 0.0};
    hold_missing = 0;
    answered_ok  = 0;
    delivered    = 0;
    total        = 0;
    for (int p = 0; p < 5; p++) begin
      hold_port_worst[p] = 0.0;
      for (int n = 0; n < 96; n++) begin
        bit early;
        early       = (n % 4 != 3);
        destination = (p == 4) ? n % 4 : 4;
        words       = (p == 4) ? register_h2d(destination, 8'hEC) : register_d2h(8'h50);
        prior       = received_count(destination);
        ok_prior      = answers_ok(p);
        set_stream_gate(p, 1'b0);
        send_stream(p, words, early ? 0 : 3, 14, n % 2, -1, 0);
        for (int i = 0; i < 20000 && !stream_waiting(p); i++) begin
          @(posedge core_clk);
        end
        // sweep the slots just before an ALIGN pair, then take any slot
        target = (n < 72) ? 232 + n % 24 : $urandom() % 256;
        for (int i = 0; i < 600 && align_count_now[p] != 8'(target); i++) begin
          @(posedge tx_clk);
        end
        #($urandom() % 13);
        set_stream_gate(p, 1'b1);
        wait_answers(p, answers_ok(p) + answers_err(p) + 1, 20000);
        wait_received(destination, prior + 1, 20000);
        total++;
        answered_ok += (answers_ok(p) == ok_prior + 1);
        delivered   += (received_count(destination) == prior + 1
                        && same_words(received_words(destination, prior), (p == 4) ? words : upstream_copy(words, p)));
        idle($urandom() % 50);
      end
      $display("%s HOLD to HOLDA worst %.2f cycles", port_name(p), hold_port_worst[p]);
    end
    hold_watch = 1'b0;
    $display("FIGURE core_hold_after_sof_cycles %.2f", hold_worst[0]);
    $display("FIGURE core_hold_in_frame_cycles %.2f", hold_worst[1]);
    check(answered_ok == total && delivered == total,
          $sformatf("frames with HOLD are answered R_OK and delivered intact (%0d and %0d of %0d)", answered_ok, delivered, total));
    check(hold_missing == 0 && hold_trials[0] > 0 && hold_worst[0] <= 10.0,
          $sformatf("HOLD right after SOF answered with HOLDA within 10 transmit cycles (worst %.2f in %0d trials, %0d behind an ALIGN pair, %0d unanswered; requirements, Latency)",
                    hold_worst[0], hold_trials[0], hold_align_trials[0], hold_missing));
    check(hold_trials[1] > 0 && hold_worst[1] <= 10.0,
          $sformatf("HOLD later in a frame answered with HOLDA within 10 transmit cycles (worst %.2f in %0d trials, %0d behind an ALIGN pair)",
                    hold_worst[1], hold_trials[1], hold_align_trials[1]));
  endtask

  // ---------------------------------------------------------------------
  // Port resets
  // ---------------------------------------------------------------------

  // Delay drive 0's crossings from the core into its edge domains by
  // CROSSING_DELAY, inside the bound of the crossing constraints (7.27 ns),
  // as wires that the layout may leave that long.
  localparam realtime CROSSING_DELAY = 7.0;

  bit          crossing_late;
  logic [8:0]  tx_wr_ptr_late;
  logic [2:0]  tx_mark_wr_late;
  logic [3:0]  tx_cmd_late;
  logic        tx_ack_toggle_late;
  logic        tx_ack_retry_late;
  logic [8:0]  rx_rd_ptr_late;
  logic [2:0]  rx_mark_rd_late;
  logic        receive_open_late;
  int          late_differs;

  always @(dut.g_port[0].u_port.u_frame_engine.tx_wr_ptr_gray)
    tx_wr_ptr_late <= #(CROSSING_DELAY) dut.g_port[0].u_port.u_frame_engine.tx_wr_ptr_gray;
  always @(dut.g_port[0].u_port.u_frame_engine.tx_mark_wr_gray)
    tx_mark_wr_late <= #(CROSSING_DELAY) dut.g_port[0].u_port.u_frame_engine.tx_mark_wr_gray;
  always @(dut.g_port[0].u_port.u_link_control.tx_cmd)
    tx_cmd_late <= #(CROSSING_DELAY) dut.g_port[0].u_port.u_link_control.tx_cmd;
  always @(dut.g_port[0].u_port.u_link_control.tx_ack_toggle)
    tx_ack_toggle_late <= #(CROSSING_DELAY) dut.g_port[0].u_port.u_link_control.tx_ack_toggle;
  always @(dut.g_port[0].u_port.u_link_control.tx_ack_retry)
    tx_ack_retry_late <= #(CROSSING_DELAY) dut.g_port[0].u_port.u_link_control.tx_ack_retry;
  always @(dut.g_port[0].u_port.u_frame_engine.rx_rd_ptr_gray)
    rx_rd_ptr_late <= #(CROSSING_DELAY) dut.g_port[0].u_port.u_frame_engine.rx_rd_ptr_gray;
  always @(dut.g_port[0].u_port.u_frame_engine.rx_mark_rd_gray)
    rx_mark_rd_late <= #(CROSSING_DELAY) dut.g_port[0].u_port.u_frame_engine.rx_mark_rd_gray;
  always @(dut.g_port[0].u_port.u_link_control.receive_open)
    receive_open_late <= #(CROSSING_DELAY) dut.g_port[0].u_port.u_link_control.receive_open;

  // count edges at which the back end's pointer input lags the frame engine's register
  always @(posedge tx_clk) begin
    if (crossing_late && dut.g_port[0].u_port.u_tx_back_end.tx_wr_ptr_gray != dut.g_port[0].u_port.u_frame_engine.tx_wr_ptr_gray) begin
      late_differs++;
    end
  end

  // Force again at each change, since a force takes the value of its
  // expression when it is made.
  always @(crossing_late or tx_wr_ptr_late) if (crossing_late) force dut.g_port[0].u_port.u_tx_back_end.tx_wr_ptr_gray = tx_wr_ptr_late;
  always @(crossing_late or tx_mark_wr_late) if (crossing_late) force dut.g_port[0].u_port.u_tx_back_end.tx_mark_wr_gray = tx_mark_wr_late;
  always @(crossing_late or tx_cmd_late) if (crossing_late) force dut.g_port[0].u_port.u_tx_back_end.tx_cmd = tx_cmd_late;
  always @(crossing_late or tx_ack_toggle_late) if (crossing_late) force dut.g_port[0].u_port.u_tx_back_end.tx_ack_toggle = tx_ack_toggle_late;
  always @(crossing_late or tx_ack_retry_late) if (crossing_late) force dut.g_port[0].u_port.u_tx_back_end.tx_ack_retry = tx_ack_retry_late;
  always @(crossing_late or rx_rd_ptr_late) if (crossing_late) force dut.g_port[0].u_port.u_rx_front_end.rx_rd_ptr_gray = rx_rd_ptr_late;
  always @(crossing_late or rx_mark_rd_late) if (crossing_late) force dut.g_port[0].u_port.u_rx_front_end.rx_mark_rd_gray = rx_mark_rd_late;
  always @(crossing_late or receive_open_late) if (crossing_late) force dut.g_port[0].u_port.u_rx_front_end.receive_open = receive_open_late;

  task automatic crossings_late(input bit late);
    crossing_late = late;
    if (!late) begin
      release dut.g_port[0].u_port.u_tx_back_end.tx_wr_ptr_gray;
      release dut.g_port[0].u_port.u_tx_back_end.tx_mark_wr_gray;
      release dut.g_port[0].u_port.u_tx_back_end.tx_cmd;
      release dut.g_port[0].u_port.u_tx_back_end.tx_ack_toggle;
      release dut.g_port[0].u_port.u_tx_back_end.tx_ack_retry;
      release dut.g_port[0].u_port.u_rx_front_end.rx_rd_ptr_gray;
      release dut.g_port[0].u_port.u_rx_front_end.rx_mark_rd_gray;
      release dut.g_port[0].u_port.u_rx_front_end.receive_open;
    end
  endtask

  // A drive FIS answered R_OK waits in drive 0's receive buffer behind a
  // full host transmit buffer when drive 0's READY drops.
  task automatic test_lost_up();
    dword_queue_t words;
    logic [31:0] value;
    bit answered;
    int host_before;
    int drive_ok;
    $display("-- drive 0 READY drop with its FIS answered R_OK and held for the host");
    link_enable[4] = 1'b0;
    host_before    = received_count(4);
    for (int n = 0; n < 4; n++) begin
      send(1 + n % 3, register_d2h(8'h50 + 8'(n)), 1'b0);
    end
    idle(3000);
    drive_ok = answers_ok(0);
    words    = register_d2h(8'h5A);
    send(0, words, 1'b0);
    for (int i = 0; i < 20000 && answers_ok(0) == drive_ok; i++) begin
      @(posedge core_clk);
    end
    check(answers_ok(0) == drive_ok + 1, "drive 0 FIS answered R_OK while the host transmit buffer is full");
    #500ns;
    phy_ready[0] = 1'b0;
    #2ns;
    phy_ready[0] = 1'b1;
    idle(200);
    link_enable[4] = 1'b1;
    wait_received(4, host_before + 4, 40000);
    idle(3000);
    $display("host received %0d FISes after the drop", received_count(4) - host_before);
    read_register(4'd0, 16'd1, value, answered);
    check(answered && value == 32'h0000_0100, $sformatf("drive 0 SError reads bit 8 (T) for its dropped FIS (%08x)", value));
    read_register(4'hF, 16'd32, value, answered);
    check(answered && value[0], $sformatf("GSCR error info shows drive 0 (%08x)", value));
    write_register(4'd0, 16'd1, 32'hFFFF_FFFF);
    read_register(4'd0, 16'd1, value, answered);
    check(answered && value == 32'h0, $sformatf("drive 0 SError clears (%08x)", value));
  endtask

  // A host FIS answered R_OK waits in drive 0's transmit buffer while the
  // drive answers no X_RDY, and drive 0's READY drops.
  task automatic test_lost_down();
    logic [31:0] value;
    bit answered;
    int prior;
    int host_ok;
    $display("-- drive 0 READY drop with a host FIS answered R_OK and held for the drive");
    link_enable[0] = 1'b0;
    prior   = received_count(0);
    host_ok = answers_ok(4);
    send(4, register_h2d(0, 8'hEC), 1'b0);
    wait_answers(4, answers_ok(4) + answers_err(4) + 1, 20000);
    check(answers_ok(4) == host_ok + 1, "host FIS for drive 0 answered R_OK while drive 0 answers no X_RDY");
    #500ns;
    phy_ready[0] = 1'b0;
    #2ns;
    phy_ready[0] = 1'b1;
    idle(200);
    link_enable[0] = 1'b1;
    idle(3000);
    check(received_count(0) == prior, $sformatf("the dropped FIS never reaches drive 0 (%0d)", received_count(0) - prior));
    read_register(4'd0, 16'd1, value, answered);
    check(answered && value == 32'h0000_0100, $sformatf("drive 0 SError reads bit 8 (T) for the dropped host FIS (%08x)", value));
    write_register(4'd0, 16'd1, 32'hFFFF_FFFF);
  endtask

  // A host READY drop at each point of the R_IP after a good drive FIS. The
  // drive port must not take the marker that its receive reset clears.
  task automatic test_marker_reset();
    logic [31:0] value;
    bit answered;
    int steps;
    int bad_bits;
    int silent;
    int over;
    int prior;
    int drive_ok;
    bit lost;
    bit delivered;
    dword_queue_t words;
    realtime offset;
    realtime drop;
    $display("-- host READY drop during drive 0's R_IP after a good FIS");
    steps    = 64;
    bad_bits = 0;
    silent   = 0;
    over     = 0;
    for (int step = 0; step < steps; step++) begin
      offset   = 1.9ns * step;
      drop     = 1ns * (3 + (step * 37) % 98);
      prior    = received_count(4);
      drive_ok = answers_ok(0);
      words    = register_d2h(8'h60 + 8'(step % 16));
      send(0, words, 1'b0);
      for (int i = 0; i < 20000 && u_drive0.state != u_drive0.SEND_WAIT; i++) begin
        @(posedge rx_clk[0]);
      end
      #(offset);
      phy_ready[4] = 1'b0;
      #(drop);
      phy_ready[4] = 1'b1;
      idle(600);
      read_register(4'd0, 16'd1, value, answered);
      delivered = 1'b0;
      for (int n = prior; n < received_count(4); n++) begin
        delivered |= same_words(received_words(4, n), upstream_copy(words, 0)) && received_crc_ok(4, n);
      end
      lost = (answers_ok(0) > drive_ok) && !delivered;
      if (!answered || value[21] || value[25]) begin
        bad_bits++;
        if (bad_bits <= 5) begin
          $display("offset %0.1f ns, drop %0.0f ns: drive 0 SError %08x", offset, drop, value);
        end
      end
      if (lost && !value[8]) begin
        silent++;
      end
      if (!lost && value[8]) begin
        over++;
      end
      if (value != 0) begin
        write_register(4'd0, 16'd1, 32'hFFFF_FFFF);
      end
    end
    // A reset while R_OK still crosses to the transmit domain sets bit 8 though the drive never sees the R_OK
    $display("FIGURE resets_bit8_without_loss %0d of %0d", over, steps);
    check(bad_bits == 0, $sformatf("drive 0 SError bits 21 and 25 stay clear after a host READY drop during its R_IP (%0d of %0d set)", bad_bits, steps));
    check(silent == 0, $sformatf("every drive 0 FIS answered R_OK and dropped by the drop sets bit 8 (%0d silent of %0d)", silent, steps));
  endtask

  // Short READY drops of drive 0 after frames have moved its transmit
  // pointers, with the crossings into its edge domains delayed.
  task automatic test_pointer_reset();
    dword_queue_t words;
    int steps;
    int whole;
    int prior;
    realtime drop;
    realtime early;
    $display("-- drive 0 READY drops of 1 to 1.5 ns with crossings delayed by %0.1f ns", CROSSING_DELAY);
    steps        = 36;
    whole        = 0;
    late_differs = 0;
    crossings_late(1'b1);
    for (int step = 0; step < steps; step++) begin
      prior = received_count(0);
      for (int n = 0; n < 1 + step % 3; n++) begin
        send(4, register_h2d(0, 8'hB0 + 8'(n)), 1'b0);
      end
      wait_received(0, prior + 1 + step % 3, 20000);
      idle(100);

      // end the drop just before a transmit clock edge, at six phases of the core clock
      drop  = (step % 2 == 0) ? 1.0ns : 1.5ns;
      early = 0.1ns + 0.3ns * ((step / 2) % 3);
      @(posedge tx_clk);
      #(13.333ns * (step / 6) + 13.333ns - early - drop);
      phy_ready[0] = 1'b0;
      #(drop);
      phy_ready[0] = 1'b1;
      idle(100);
      prior = received_count(0);
      words = register_h2d(0, 8'hEC);
      send(4, words, 1'b0);
      wait_received(0, prior + 1, 20000);
      if (received_count(0) >= prior + 1 && same_words(received_words(0, prior), words) && received_crc_ok(0, prior)) begin
        whole++;
      end else if (step - whole < 4) begin
        $display("step %0d: drive 0's first FIS after the drop arrives damaged (%0d received, CRC %0d)",
                 step, received_count(0) - prior, received_crc_ok(0, prior));
      end
      idle(200);
    end
    crossings_late(1'b0);
    check(late_differs > 0, $sformatf("the delay reaches drive 0's transmit pointer input (%0d late edges)", late_differs));
    check(whole == steps, $sformatf("drive 0's first FIS after each drop goes out whole (%0d of %0d)", whole, steps));
  endtask

  // non-data FIS of a given length and type
  function automatic dword_queue_t short_fis(input int port, input int length, input logic [7:0] kind);
    dword_queue_t words;
    words.push_back({16'h0000, 4'h0, 4'(port), kind});
    for (int i = 1; i < length; i++) begin
      words.push_back($urandom(seed));
    end
    seed++;
    return words;
  endfunction

  // A far end that waits in X_RDY under CONT keeps its link up through a
  // reset of the port's logic and never sends X_RDY again, so the port must
  // still know it stands there once it is up.
  function automatic dword_queue_t short_d2h(input logic [7:0] status);
    dword_queue_t words;
    words.push_back({8'h00, status, 8'h40, 8'h34});
    words.push_back($urandom(seed));
    words.push_back($urandom(seed));
    seed++;
    return words;
  endfunction

  // A drive Data FIS asks for the host link, and its drive port is reset
  // for 10 ns before the grant. The port's next head must not take the grant.
  task automatic test_request_source_reset();
    dword_queue_t status;
    dword_queue_t words;
    int  host_before;
    int  drive_err;
    int  drive_answers;
    int  host_seen;
    bit  raised;
    bit  answered;
    $display("-- drive 0 reset while its Data FIS asks for the host link");
    link_enable[4] = 1'b0;
    idle(200);
    host_before = received_count(4);

    // drive 0's Data FIS waits for the host, which answers no X_RDY
    send(0, data_fis(0, 50), 1'b0);
    raised = 1'b0;
    for (int i = 0; i < 20000 && !raised; i++) begin
      @(posedge core_clk);
      raised = dut.u_switch.up_state == dut.u_switch.UP_REQUEST && dut.g_port[4].u_port.tx_cmd == pm_pkg::TX_X_RDY;
    end
    check(raised, "host port raises X_RDY for drive 0's Data FIS");

    // drop drive 0's READY for 10 ns
    phy_ready[0] = 1'b0;
    #10;
    phy_ready[0] = 1'b1;
    #2500;

    // a non-data FIS and a Data FIS, each answered R_ERR once by the host
    status = short_fis(0, 4, 8'h34);
    words  = data_fis(0, 400);
    send(0, status, 1'b0);
    send(0, words, 1'b0);
    for (int i = 0; i < 20000 && !(u_drive0.state == u_drive0.SEND_FRAME && u_drive0.sending.words.size() == 400); i++) begin
      @(posedge core_clk);
    end
    #1500;
    u_host.force_errors      = 1;
    u_host.force_data_errors = 1;
    link_enable[4] = 1'b1;

    // drive 0's answer to its Data FIS, and what the host had by then
    for (int i = 0; i < 40000 && !(u_drive0.state == u_drive0.SEND_WAIT && u_drive0.sending.words.size() == 400); i++) begin
      @(posedge core_clk);
    end
    drive_answers = answers_ok(0) + answers_err(0);
    drive_err     = answers_err(0);
    for (int i = 0; i < 40000 && answers_ok(0) + answers_err(0) == drive_answers; i++) begin
      @(posedge core_clk);
    end
    answered  = answers_ok(0) + answers_err(0) == drive_answers + 1;
    host_seen = received_count(4) - host_before;
    wait_received(4, host_before + 3, 20000);
    idle(2000);
    $display("drive 0 answered with %0d frames at the host, %0d in all", host_seen, received_count(4) - host_before);
    check(received_count(4) == host_before + 3
          && same_words(received_words(4, host_before), upstream_copy(status, 0)) && received_crc_ok(4, host_before)
          && same_words(received_words(4, host_before + 1), upstream_copy(status, 0)) && received_crc_ok(4, host_before + 1),
          "drive 0's non-data FIS goes up as a stored FIS, sent again after the host's R_ERR");
    check(received_count(4) == host_before + 3 && same_words(received_words(4, host_before + 2), upstream_copy(words, 0))
          && received_crc_ok(4, host_before + 2), "host receives drive 0's Data FIS whole after it");
    check(answered && answers_err(0) == drive_err + 1 && host_seen == 3,
          "drive 0 gets the host's own R_ERR to its Data FIS, after the host has it");
    u_host.force_data_errors = 0;
  endtask

  // The same reset swept across the grant, with the host answering at once,
  // so that some grants land in the four cycles after the request falls.
  task automatic test_request_reset_sweep();
    dword_queue_t status;
    int  host_before;
    int  orphans;
    int  whole;
    bit  asking;
    $display("-- drive 0 reset swept across the host's R_RDY to its Data FIS");
    orphans = 0;
    whole   = 0;
    for (int delay = 0; delay < 32; delay++) begin
      send(0, data_fis(0, 50), 1'b0);
      asking = 1'b0;
      for (int i = 0; i < 20000 && !asking; i++) begin
        @(posedge core_clk);
        asking = dut.u_switch.up_state == dut.u_switch.UP_REQUEST;
      end
      repeat (delay) @(posedge core_clk);
      phy_ready[0] = 1'b0;
      #10;
      phy_ready[0] = 1'b1;
      for (int i = 0; i < 40; i++) begin
        @(negedge core_clk);
        orphans += dut.u_switch.up_grant_orphan;
      end
      idle(3000);
      u_drive0.send_queue.delete();

      // the port's next frame goes up as a stored FIS, sent again after R_ERR
      host_before = received_count(4);
      status      = short_fis(0, 4, 8'h34);
      u_host.force_errors = 1;
      send(0, status, 1'b0);
      wait_received(4, host_before + 2, 20000);
      idle(500);
      whole += received_count(4) == host_before + 2
               && same_words(received_words(4, host_before), upstream_copy(status, 0)) && received_crc_ok(4, host_before)
               && same_words(received_words(4, host_before + 1), upstream_copy(status, 0)) && received_crc_ok(4, host_before + 1);
      u_host.force_errors = 0;
    end
    $display("%0d of 32 grants closed with an empty frame", orphans);
    check(whole == 32, $sformatf("drive 0's next FIS goes up as a stored FIS after each reset, sent again after R_ERR (%0d of 32)", whole));
    check(orphans > 0, $sformatf("some grants land after the port went down (%0d of 32)", orphans));
  endtask

  // A drive port reset while its non-data FIS moves into the host transmit
  // buffer. The cut frame must reach the host once, and no retry limit is hit.
  task automatic test_cut_once();
    dword_queue_t words;
    int  host_before;
    int  bad;
    int  bad_most;
    int  bad_all;
    int  words_cut;
    int  cut;
    int  prior;
    bit  moving;
    bit  answered;
    logic [31:0] value;
    int  lengths[6] = '{3, 20, 50, 3, 20, 50};
    $display("-- drive 1 reset while its non-data FIS moves to the host");
    write_register(4'hF, 16'd132, 32'hFFFF_FFFF);
    bad_most = 0;
    bad_all  = 0;
    cut      = 0;
    for (int trial = 0; trial < 6; trial++) begin
      host_before = received_count(4);
      words = short_fis(0, 7, 8'h34);
      send(1, words, 1'b0);
      moving = 1'b0;
      for (int i = 0; i < 20000 && !moving; i++) begin
        @(posedge core_clk);
        moving = dut.u_switch.up_state == dut.u_switch.UP_STREAM && dut.u_switch.up_drive == 2'd1;
      end
      repeat (2 * trial) @(posedge core_clk);
      phy_ready[1] = 1'b0;
      #(lengths[trial]);
      phy_ready[1] = 1'b1;
      idle(4000);
      bad = 0;
      words_cut = -1;
      for (int n = host_before; n < received_count(4); n++) begin
        bad += !received_crc_ok(4, n);
        words_cut = received_words(4, n).size();
      end
      if (!(received_count(4) == host_before + 1 && received_crc_ok(4, host_before))) begin
        cut++;
      end
      bad_most = (bad > bad_most) ? bad : bad_most;
      bad_all += bad;
      $display("trial %0d: READY low %0d ns %0d cycles into the move, %0d frames at the host, %0d with a bad CRC, %0d FIS Dwords in the last",
               trial, lengths[trial], 2 * trial, received_count(4) - host_before, bad, words_cut);
    end
    check(cut > 0, $sformatf("resets cut the FIS in %0d of 6 trials", cut));
    check(bad_most <= 1, $sformatf("host receives each cut frame at most once (%0d in all, at most %0d a trial)", bad_all, bad_most));
    read_register(4'hF, 16'd132, value, answered);
    check(answered && !value[9], $sformatf("host link SError has no bit 9 (%08x)", value));
    write_register(4'hF, 16'd132, 32'hFFFF_FFFF);

    // drive 1 sends again
    prior = received_count(4);
    words = register_d2h(8'h50);
    send(1, words, 1'b0);
    wait_received(4, prior + 1, 20000);
    check(received_count(4) == prior + 1 && same_words(received_words(4, prior), upstream_copy(words, 1)) && received_crc_ok(4, prior),
          "drive 1 works again after the resets");
  endtask

  // Drive 0 answers no X_RDY, and a host FIS for it waits for room at the
  // head of the host receive buffer, ahead of a port-15 request and a FIS for
  // drive 1. The wait is bounded by the hold watchdog's count.
  task automatic test_stalled_drive();
    dword_queue_t words;
    int  host_before;
    int  prior;
    int  waited;
    bit  full;
    bit  answered;
    logic [31:0] value;
    $display("-- drive 0 answers no X_RDY, port 15 and drive 1 behind its FISes");
    write_register(4'd0, 16'd1, 32'hFFFF_FFFF);
    link_enable[0] = 1'b0;
    for (int n = 0; n < 5; n++) begin
      send(4, short_fis(0, 3, 8'h27), 1'b0);
    end
    idle(3000);
    full = (tx_mark_wr_now[0] - tx_mark_rd_now[0] == 3'd4);
    check(full, "four host FISes fill drive 0's transmit markers");

    // SControl DET = 1 for drive 0, then a FIS for drive 1
    host_before = received_count(4);
    prior       = received_count(1);
    words       = short_fis(1, 3, 8'h27);
    send(4, control_request(8'hE8, 4'd0, 16'd2, 32'h1), 1'b0);
    send(4, words, 1'b0);
    waited = 0;
    while (waited < 100000 && received_count(4) == host_before) begin
      @(posedge core_clk);
      waited++;
    end
    $display("port-15 answer after %0d core cycles", waited);
    // the count began when the fifth FIS reached the head, 3,000 cycles before the request
    check(received_count(4) == host_before + 1 && waited > 60000 && waited < 66000,
          $sformatf("port-15 request answered once the hold watchdog's 65,536 cycles have run (%0d cycles after it)", waited));
    wait_received(1, prior + 1, 20000);
    check(received_count(1) == prior + 1 && same_words(received_words(1, prior), words), "FIS for drive 1 behind it delivered");
    read_register(4'd0, 16'd1, value, answered);
    check(answered && value[9], $sformatf("drive 0 SError records the dropped FIS in bit 9 (%08x)", value));

    // release drive 0
    write_register(4'd0, 16'd2, 32'h0);
    link_enable[0] = 1'b1;
    idle(2000);
    write_register(4'd0, 16'd1, 32'hFFFF_FFFF);
    prior = received_count(0);
    words = register_h2d(0, 8'hEC);
    send(4, words, 1'b0);
    wait_received(0, prior + 1, 20000);
    check(received_count(0) == prior + 1 && same_words(received_words(0, prior), words), "drive 0 takes a FIS after DET returns to 0");
  endtask

  task automatic cont_host_link_reset(input int width);
    dword_queue_t frames[DESCRIPTOR_DEPTH + 6];
    dword_queue_t command;
    int host_before;
    int drive_before;
    int drive_ok;
    int waiting;
    bit in_order;
    $display("-- drive 0 waits in X_RDY under CONT across a %0d ns host link reset", width);
    u_drive0.use_cont = 1'b1;
    link_enable[4] = 1'b0;
    drive_ok       = answers_ok(0);
    for (int n = 0; n < DESCRIPTOR_DEPTH + 6; n++) begin
      frames[n] = short_d2h(8'h60 + 8'(n));
      send(0, frames[n], 1'b0);
    end
    idle(6000);
    waiting = queued(0);
    $display("drive 0 answered %0d of %0d, %0d left waiting", answers_ok(0) - drive_ok, DESCRIPTOR_DEPTH + 6, waiting);
    check(waiting > 0 && u_drive0.state == u_drive0.SEND_READY && u_drive0.suppressing,
          "drive 0 waits in X_RDY sent as CONT and junk");

    // reset the host link, and so drive 0's port, while drive 0's link stays up
    phy_ready[4] = 1'b0;
    #(width * 1ns);
    phy_ready[4] = 1'b1;
    idle(50);

    // a host FIS for drive 0 makes the port raise X_RDY of its own
    command        = register_h2d(0, 8'hEC);
    host_before    = received_count(4);
    drive_before   = received_count(0);
    send(4, command, 1'b0);
    link_enable[4] = 1'b1;
    wait_received(4, host_before + waiting, 40000);
    wait_received(0, drive_before + 1, 20000);
    idle(500);
    in_order = (received_count(4) == host_before + waiting);
    for (int n = 0; n < waiting && in_order; n++) begin
      in_order = same_words(received_words(4, host_before + n), upstream_copy(frames[DESCRIPTOR_DEPTH + 6 - waiting + n], 0));
    end
    check(in_order, $sformatf("drive 0's %0d waiting FISes reach the host after a %0d ns host link reset (%0d received)",
                              waiting, width, received_count(4) - host_before));
    check(received_count(0) == drive_before + 1 && same_words(received_words(0, drive_before), command),
          $sformatf("host FIS for drive 0 delivered after a %0d ns host link reset", width));
    // leave drive 0 idle with nothing queued, whatever the outcome
    u_drive0.use_cont = 1'b0;
    link_enable[0]    = 1'b0;
    idle(20);
    u_drive0.send_queue.delete();
    link_enable[0]    = 1'b1;
    idle(500);
  endtask

  task automatic cont_chip_reset(input int width);
    dword_queue_t frames[$];
    int drive_before;
    int waiting;
    bit in_order;
    $display("-- host waits in X_RDY under CONT across a %0d ns chip reset with the links up", width);
    u_host.use_cont = 1'b1;
    link_enable[0]  = 1'b0;
    frames.delete();
    for (int n = 0; n < 4 + DESCRIPTOR_DEPTH + 3; n++) begin
      frames.push_back(register_h2d(0, 8'hB0 + 8'(n)));
      send(4, frames[n], 1'b0);
    end
    idle(6000);
    waiting = queued(4);
    $display("host port took %0d of %0d, %0d left waiting", frames.size() - waiting, frames.size(), waiting);
    check(waiting > 0 && u_host.state == u_host.SEND_READY && u_host.suppressing,
          "host waits in X_RDY sent as CONT and junk");

    rst_n = 1'b0;
    #(width * 1ns);
    rst_n = 1'b1;
    idle(50);

    drive_before   = received_count(0);
    link_enable[0] = 1'b1;
    wait_received(0, drive_before + waiting, 40000);
    idle(500);
    in_order = (received_count(0) == drive_before + waiting);
    for (int n = 0; n < waiting && in_order; n++) begin
      in_order = same_words(received_words(0, drive_before + n), frames[frames.size() - waiting + n]);
    end
    check(in_order, $sformatf("host's %0d waiting FISes reach drive 0 after a %0d ns chip reset (%0d received)",
                              waiting, width, received_count(0) - drive_before));
    check(queued(4) == 0 && u_host.state == u_host.IDLE, "host is left idle with nothing queued");
    u_host.use_cont = 1'b0;
    idle(500);
  endtask

  task automatic test_cont_reset();
    idle(2000);
    cont_host_link_reset(20);
    cont_host_link_reset(520);
    cont_chip_reset(50);
    cont_chip_reset(350);
  endtask

  // Host FISes against drives that keep sending up. Each host FIS must
  // follow at most the one drive FIS that won its X_RDY collision.
  task automatic test_host_first();
    dword_queue_t commands[4];
    int drive_before[4];
    int host_before;
    int raised_at;
    int sent_at;
    int most;
    bit raised;
    $display("-- host FISes while four drives send 60 FISes each");
    idle(2000);
    host_before = received_count(4);
    for (int d = 0; d < 4; d++) begin
      drive_before[d] = received_count(d);
    end
    for (int n = 0; n < 60; n++) begin
      for (int d = 0; d < 4; d++) begin
        send(d, register_d2h(8'h50), 1'b0);
      end
    end
    most = -1;
    for (int d = 0; d < 4; d++) begin
      wait_received(4, received_count(4) + 8 + 3 * d, 40000);
      commands[d] = register_h2d(d, 8'hEC);
      send(4, commands[d], 1'b0);
      raised  = 1'b0;
      sent_at = -1;
      for (int i = 0; i < 200000 && sent_at < 0; i++) begin
        @(posedge core_clk);
        if (!raised && u_host.state == u_host.SEND_READY) begin
          raised    = 1'b1;
          raised_at = received_count(4);
        end
        if (raised && u_host.state == u_host.SEND_FRAME) begin
          sent_at = received_count(4);
        end
      end
      $display("host FIS for drive %0d: X_RDY raised after %0d drive FISes, FIS sent after %0d more", d,
               raised_at - host_before, sent_at - raised_at);
      if (!raised || sent_at < 0) begin
        most = 1000;
      end else if (sent_at - raised_at > most) begin
        most = sent_at - raised_at;
      end
    end
    check(most >= 0 && most <= 1,
          $sformatf("each host FIS follows at most the one drive FIS that won the collision (at most %0d went first)", most));
    wait_received(4, host_before + 240, 200000);
    check(received_count(4) == host_before + 240, $sformatf("host receives all 240 drive FISes (%0d)", received_count(4) - host_before));
    for (int d = 0; d < 4; d++) begin
      wait_received(d, drive_before[d] + 1, 20000);
      check(received_count(d) == drive_before[d] + 1 && same_words(received_words(d, drive_before[d]), commands[d]),
            $sformatf("drive %0d receives the host FIS", d));
    end
  endtask

  // The same against drives that stream Data FISes up, as in reads from
  // all four drives. Each host FIS must again follow at most the one drive
  // FIS that won its X_RDY collision.
  task automatic test_host_first_data();
    dword_queue_t commands[4];
    dword_queue_t sent[4][$];
    int drive_before[4];
    int host_before;
    int raised_at;
    int sent_at;
    int most;
    int found;
    bit raised;
    $display("-- host FISes while four drives send 24 Data FISes of 100 Dwords each");
    idle(2000);
    host_before = received_count(4);
    for (int d = 0; d < 4; d++) begin
      drive_before[d] = received_count(d);
    end
    for (int n = 0; n < 24; n++) begin
      for (int d = 0; d < 4; d++) begin
        dword_queue_t words;
        words = data_fis(0, 100);
        sent[d].push_back(words);
        send(d, words, 1'b0);
      end
    end
    most = -1;
    for (int d = 0; d < 4; d++) begin
      wait_received(4, received_count(4) + 4 + 3 * d, 100000);
      commands[d] = register_h2d(d, 8'hC8);
      send(4, commands[d], 1'b0);
      raised  = 1'b0;
      sent_at = -1;
      for (int i = 0; i < 400000 && sent_at < 0; i++) begin
        @(posedge core_clk);
        if (!raised && u_host.state == u_host.SEND_READY) begin
          raised    = 1'b1;
          raised_at = received_count(4);
        end
        if (raised && u_host.state == u_host.SEND_FRAME) begin
          sent_at = received_count(4);
        end
      end
      $display("host FIS for drive %0d: X_RDY raised after %0d drive Data FISes, FIS sent after %0d more", d,
               raised_at - host_before, sent_at - raised_at);
      if (!raised || sent_at < 0) begin
        most = 1000;
      end else if (sent_at - raised_at > most) begin
        most = sent_at - raised_at;
      end
    end
    check(most >= 0 && most <= 1,
          $sformatf("each host FIS follows at most the one drive Data FIS that won the collision (at most %0d went first)", most));
    wait_received(4, host_before + 96, 400000);
    check(received_count(4) == host_before + 96, $sformatf("host receives all 96 drive Data FISes (%0d)", received_count(4) - host_before));
    found = 0;
    for (int i = host_before; i < received_count(4); i++) begin
      dword_queue_t got;
      got = received_words(4, i);
      for (int d = 0; d < 4; d++) begin
        if (sent[d].size() > 0 && got.size() == sent[d][0].size() && got[0][11:8] == 4'(d)) begin
          dword_queue_t want;
          want = upstream_copy(sent[d][0], d);
          if (same_words(got, want)) begin
            void'(sent[d].pop_front());
            found++;
          end
        end
      end
    end
    check(found == 96, $sformatf("each drive's Data FISes reach the host whole and in order (%0d of 96)", found));
    for (int d = 0; d < 4; d++) begin
      wait_received(d, drive_before[d] + 1, 20000);
      check(received_count(d) == drive_before[d] + 1 && same_words(received_words(d, drive_before[d]), commands[d]),
            $sformatf("drive %0d receives the host FIS", d));
    end
  endtask

  // The host's turn after an X_RDY collision that it lost. The host sends
  // SYNC for gap_min to gap_max slots after each exchange and then X_RDY, as
  // a Serial ATA link layer may, up to the 20 slots that Link turnaround
  // gives it. Its FIS must follow the one drive frame that won the
  // collision (Interface, Where requests meet).
  task automatic host_turn(input bit data, input int gap_min, input int gap_max);
    dword_queue_t command[4];
    dword_queue_t sent[4][$];
    int      drive_before[4];
    int      host_before;
    int      total;
    int      raised_at;
    int      sent_at;
    int      found;
    realtime raised_time;
    realtime sent_time;
    bit      raised;
    string   sends;
    string   frame;
    sends = data ? "12 Data FISes of 100 to 300 Dwords each" : "60 FISes of 1 to 7 Dwords each";
    frame = data ? "Data FIS" : "FIS";
    $display("-- four host FISes after %0d to %0d SYNC slots, while four drives send %s", gap_min, gap_max, sends);
    idle(2000);
    host_before = received_count(4);
    for (int d = 0; d < 4; d++) begin
      drive_before[d] = received_count(d);
    end
    u_host.gap_min = gap_min;
    u_host.gap_max = gap_max;
    total = 0;
    for (int n = 0; n < (data ? 12 : 60); n++) begin
      for (int d = 0; d < 4; d++) begin
        dword_queue_t words;
        int length;
        length = data ? 100 + int'($urandom(seed) % 201) : 1 + int'($urandom(seed) % 7);
        seed++;
        words = data ? data_fis(0, length) : short_fis(0, length, 8'h34);
        sent[d].push_back(words);
        send(d, words, 1'b0);
        total++;
      end
    end
    // 5 us later a host FIS for drive 0, and one for each next drive 3 us
    // after the one before has started
    repeat (688) @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      command[k] = register_h2d(k, 8'hEC);
      send(4, command[k], 1'b0);
      raised  = 1'b0;
      sent_at = -1;
      for (int i = 0; i < 400000 && sent_at < 0; i++) begin
        @(posedge core_clk);
        if (!raised && u_host.state == u_host.SEND_READY) begin
          raised      = 1'b1;
          raised_at   = received_count(4);
          raised_time = $realtime;
        end
        if (raised && u_host.state == u_host.SEND_FRAME) begin
          sent_at   = received_count(4);
          sent_time = $realtime;
        end
      end
      if (raised && sent_at >= 0) begin
        $display("host FIS for drive %0d sent after %0d drive frames and %.2f us from its first X_RDY", k,
                 sent_at - raised_at, (sent_time - raised_time) / 1000.0);
      end
      check(raised && sent_at >= 0 && sent_at - raised_at <= 1,
            $sformatf("host FIS for drive %0d after %0d to %0d SYNC slots follows at most the one drive %s that won the collision (%0d went first)",
                      k, gap_min, gap_max, frame, (raised && sent_at >= 0) ? sent_at - raised_at : -1));
      if (k < 3) begin
        repeat (413) @(posedge core_clk);  // 3 us
      end
    end
    wait_received(4, host_before + total, 400000);
    found = 0;
    for (int i = host_before; i < received_count(4); i++) begin
      dword_queue_t got;
      got = received_words(4, i);
      for (int d = 0; d < 4; d++) begin
        if (sent[d].size() > 0 && got[0][11:8] == 4'(d) && same_words(got, upstream_copy(sent[d][0], d))) begin
          void'(sent[d].pop_front());
          found++;
          break;
        end
      end
    end
    check(found == total, $sformatf("each drive's frames reach the host whole and in order (%0d of %0d)", found, total));
    for (int d = 0; d < 4; d++) begin
      wait_received(d, drive_before[d] + 1, 20000);
      check(received_count(d) == drive_before[d] + 1 && same_words(received_words(d, drive_before[d]), command[d]),
            $sformatf("drive %0d receives the host FIS", d));
    end
    u_host.gap_min = 0;
    u_host.gap_max = 0;
  endtask

  task automatic test_host_turn();
    host_turn(1'b0, 2, 3);
    host_turn(1'b0, 20, 20);
  endtask

  // The same while the drives stream Data FISes, also with a host whose
  // X_RDY comes 1 to 7 slots after each exchange
  task automatic test_host_turn_data();
    host_turn(1'b1, 2, 3);
    host_turn(1'b1, 1, 7);
    host_turn(1'b1, 20, 20);
  endtask

  // Drive 2 is slow to answer X_RDY. Five host FISes for it fill its
  // transmit buffer and put the fifth at the head of the host receive
  // buffer; the host then has a 600-Dword Data FIS for drive 0, and drive 2
  // a 34-Dword Data FIS for the host. Each FIS must be delivered, and the
  // waits must stay far inside the hold watchdog (Specification, Hold
  // watchdog), with no FIS dropped.
  task automatic test_head_cycle();
    dword_queue_t fises[5];
    dword_queue_t host_data;
    dword_queue_t drive_data;
    int          start_count[5];
    int          cycles;
    int          up_at;
    int          down_at;
    int          drops;
    bit          answered;
    bit          intact;
    logic [31:0] value;
    $display("-- slow drive 2, five host FISes for it, a host Data FIS for drive 0 and drive 2's Data FIS");
    idle(2000);
    write_register(4'd0, 16'd1, 32'hFFFF_FFFF);
    write_register(4'd2, 16'd1, 32'hFFFF_FFFF);
    for (int p = 0; p < 5; p++) begin
      start_count[p] = received_count(p);
    end
    u_drive2.xrdy_delay = 2000;
    for (int n = 0; n < 5; n++) begin
      fises[n] = short_fis(2, 3, 8'h27);
      send(4, fises[n], 1'b0);
    end
    wait_answers(4, answers_ok(4) + answers_err(4) + 5, 20000);
    idle(200);
    host_data = data_fis(0, 600);
    send(4, host_data, 1'b0);
    idle(2000);
    drive_data = data_fis(0, 34);
    send(2, drive_data, 1'b0);
    cycles  = 0;
    up_at   = -1;
    down_at = -1;
    drops   = 0;
    while (cycles < 100000 && (received_count(2) < start_count[2] + 5 || up_at < 0 || down_at < 0)) begin
      @(posedge core_clk);
      cycles++;
      if (dut.u_switch.room_timeout != 4'd0 || dut.u_switch.hold_timeout) begin
        drops++;
      end
      if (up_at < 0 && received_count(4) > start_count[4]) begin
        up_at = cycles;
      end
      if (down_at < 0 && received_count(0) > start_count[0]) begin
        down_at = cycles;
      end
    end
    $display("drive 2 Data FIS at the host after %0d core cycles, host Data FIS at drive 0 after %0d, last FIS at drive 2 after %0d",
             up_at, down_at, cycles);
    check(up_at >= 0 && up_at < 16384,
          $sformatf("drive 2's Data FIS reaches the host within a quarter of the hold watchdog (%0d core cycles)", up_at));
    check(down_at >= 0 && down_at < 16384,
          $sformatf("host Data FIS reaches drive 0 within a quarter of the hold watchdog (%0d core cycles)", down_at));
    check(drops == 0, $sformatf("no FIS dropped or ended by the hold watchdog (%0d)", drops));
    intact = (received_count(2) == start_count[2] + 5);
    for (int n = 0; n < 5 && intact; n++) begin
      intact = same_words(received_words(2, start_count[2] + n), fises[n]);
    end
    check(intact, $sformatf("drive 2 receives the five host FISes intact and in order (%0d)", received_count(2) - start_count[2]));
    check(received_count(0) == start_count[0] + 1 && same_words(received_words(0, start_count[0]), host_data),
          "drive 0 receives the host Data FIS intact");
    intact = 1'b0;
    for (int i = start_count[4]; i < received_count(4); i++) begin
      if (same_words(received_words(4, i), upstream_copy(drive_data, 2))) begin
        intact = 1'b1;
      end
    end
    check(intact, "host receives drive 2's Data FIS intact");
    u_drive2.xrdy_delay = 0;
    idle(2000);
    read_register(4'd2, 16'd1, value, answered);
    check(answered && !value[9], $sformatf("drive 2 SError bit 9 stays clear (%08x)", value));
    read_register(4'd0, 16'd1, value, answered);
    check(answered && !value[10], $sformatf("drive 0 SError bit 10 stays clear (%08x)", value));
  endtask

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  string only;

  initial begin
    passed      = 0;
    failed      = 0;
    gray_jumps  = 0;
    gray_steps  = 0;
    gated_edges = 0;
    gated_off_edges = 0;
    seed        = 1;
    hold_watch  = 1'b0;
    hold_missing = 0;
    rst_n       = 1'b0;
    phy_ready   = '0;
    link_enable = '0;
    test_mode   = 1'b0;
    if (!$value$plusargs("test=%s", only)) begin
      only = "all";
    end

    repeat (20) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    phy_ready   = 5'b11111;
    link_enable = 5'b11111;
    repeat (100) @(posedge core_clk);

    check(u_host.scramble_word_first() == 32'hC2D2768D, "testbench scrambler starts with C2D2768D");

    if (only == "all" || only == "basic") begin
      test_down_nondata();
      test_up_nondata();
      test_port_field();
      test_control();
      test_down_data();
      test_up_data();
    end
    if (only == "all" || only == "errors") begin
      test_retry();
      test_refusals();
      test_busy_other_way();
      test_drive_reset();
      test_queue_full();
      test_host_reset();
    end
    if (only == "all" || only == "markers") begin
      test_marker_full();
    end
    if (only == "all" || only == "throughput") begin
      test_throughput_down();
      test_throughput_up();
    end
    if (only == "all" || only == "switch") begin
      test_request_source_reset();
      test_request_reset_sweep();
      test_cut_once();
      test_stalled_drive();
    end
    if (only == "all" || only == "capture") begin
      test_capture();
    end
    if (only == "all" || only == "frame_start") begin
      test_cut_frames();
      test_hold_after_sof();
    end
    if (only == "all" || only == "resets") begin
      test_lost_up();
      test_lost_down();
      test_marker_reset();
      test_pointer_reset();
    end
    if (only == "all" || only == "cont_reset") begin
      test_cont_reset();
    end
    if (only == "all" || only == "host_first") begin
      test_host_first();
      test_host_first_data();
    end
    if (only == "all" || only == "host_turn") begin
      test_host_turn();
    end
    if (only == "all" || only == "head_cycle") begin
      test_head_cycle();
    end
    if (only == "all" || only == "host_turn_data") begin
      test_host_turn_data();
    end

    check(gray_jumps == 0 && gray_steps > 0,
          $sformatf("every Gray pointer moves by at most one bit a cycle (%0d steps, %0d jumps)", gray_steps, gray_jumps));
    check(gated_off_edges == 0 && gated_edges > 0,
          $sformatf("every gated clock rises with its source clock (%0d rises, %0d with the source low; designed timing, regression check)",
                    gated_edges, gated_off_edges));

    // End of each frame, every port. Every port has such frames in the basic
    // group, while another single group may leave a port without any.
    for (int p = 0; p < 5; p++) begin
      string name[3];
      int    seen[3];
      bit    good[3];
      name[0] = $sformatf("%s frame engine ends each non-data FIS on the beat of its last Dword (%0d FISes, %0d late; designed timing, regression check)",
                          port_name(p), stored_frames[p], stored_late[p]);
      seen[0] = stored_frames[p];
      good[0] = (stored_late[p] == 0);
      name[1] = $sformatf("%s link control goes from SEND straight to SYNC after each answer (%0d frames, %0d not; Specification, Link control)",
                          port_name(p), sent_frames[p], sent_not_sync[p]);
      seen[1] = sent_frames[p];
      good[1] = (sent_not_sync[p] == 0);
      name[2] = $sformatf("%s link control commands SYNC 3 core cycles after R_OK or R_ERR reaches it (%0d of %0d frames, %0d to %0d cycles, %0d answers seen in one sample only; designed timing, regression check)",
                          port_name(p), answer_timed[p], sent_frames[p], answer_cycles_min[p], answer_cycles_max[p], answer_cut[p]);
      seen[2] = answer_timed[p];
      good[2] = (answer_cycles_min[p] == 3 && answer_cycles_max[p] == 3);
      for (int n = 0; n < 3; n++) begin
        if (seen[n] == 0 && only != "all" && only != "basic") begin
          $display("NOT RUN %s, no such frame in this group", name[n]);
        end else begin
          check(seen[n] > 0 && good[n], name[n]);
        end
      end
    end

    // link turnaround in real time, every port
    begin
      real worst;
      int  count;
      worst = 0.0;
      count = 0;
      for (int p = 0; p < 5; p++) begin
        count += turnaround_count[p];
        if (turnaround_worst[p] > worst) worst = turnaround_worst[p];
      end
      $display("FIGURE turnaround_realtime_cycles %.2f (%0d answers)", worst, count);
      for (int p = 0; p < 5; p++) begin
        $display("%s: SYNC after the answer at worst %.2f cycles (%0d), next X_RDY after the far end's SYNC at worst %.2f cycles (%0d)",
                 port_name(p), turnaround_worst[p], turnaround_count[p], xrdy_worst[p], xrdy_count[p]);
      end
      check(count > 0 && worst <= 11.0,
            $sformatf("SYNC at most 11 transmit cycles after the far end's R_OK or R_ERR reaches the receive pins (worst %.2f in %0d answers; Specification, Link turnaround)", worst, count));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
