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

    assign core_reset = !dut.core_rst_n || dut.g_port[p].u_port.port_reset || test_mode;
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

    assign core_reset = !dut.core_rst_n || dut.g_port[p].u_port.port_reset || test_mode;

    initial begin
      stored_frames[p]     = 0;
      stored_late[p]       = 0;
      sent_frames[p]       = 0;
      sent_not_sync[p]     = 0;
      answer_timed[p]      = 0;
      answer_cycles_min[p] = 1000;
      answer_cycles_max[p] = -1;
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
        end
        if (command == pm_pkg::TX_SEND) begin
          sending = 1'b1;
          if (!answered && (far_code == pm_pkg::RX_R_OK || far_code == pm_pkg::RX_R_ERR)) begin
            answered   = 1'b1;
            answer_age = 0;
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
            end
            sending  = 1'b0;
            answered = 1'b0;
          end
        end
      end
      command_last = command;
    end
  end

  // transmit marker pointers of each port
  logic [4:0][2:0] tx_mark_wr_now;
  logic [4:0][2:0] tx_mark_rd_now;

  for (genvar p = 0; p < 5; p++) begin : g_mark_taps
    assign tx_mark_wr_now[p] = dut.g_port[p].u_port.u_frame_engine.tx_mark_wr;
    assign tx_mark_rd_now[p] = dut.g_port[p].u_port.u_frame_engine.tx_mark_rd;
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
    if (only == "all" || only == "capture") begin
      test_capture();
    end
    if (only == "all" || only == "cont_reset") begin
      test_cont_reset();
    end
    if (only == "all" || only == "host_first") begin
      test_host_first();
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
      name[2] = $sformatf("%s link control commands SYNC 3 core cycles after R_OK or R_ERR reaches it (%0d of %0d frames, %0d to %0d cycles; designed timing, regression check)",
                          port_name(p), answer_timed[p], sent_frames[p], answer_cycles_min[p], answer_cycles_max[p]);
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
