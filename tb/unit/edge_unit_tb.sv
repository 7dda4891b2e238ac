// Edge unit testbench

`timescale 1ns / 1ps

module edge_unit_tb;

  import pm_pkg::*;

  localparam real CORE_HALF = 3.63636;
  localparam real TX_HALF   = 6.6665;
  localparam real TX_PERIOD = 13.333;

  // Generate the clocks
  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic [1:0] clk_rx = 2'b00;
  real  rx0_half = TX_HALF;

  initial forever #(CORE_HALF) clk_core = !clk_core;
  initial forever #(TX_HALF) clk_tx = !clk_tx;

  initial begin
    #4.1;
    forever #(TX_HALF) clk_rx[1] = !clk_rx[1];
  end

  initial begin
    #9.0;
    forever #(rx0_half) clk_rx[0] = !clk_rx[0];
  end

  // Synchronize the resets
  logic       rst_n = 1'b0;
  logic       reset_test_mode = 1'b0;
  logic [1:0] rst_rx_n;
  logic       rst_tx_n;
  logic       rst_core_n;

  reset_synchronizer u_rst_tx (
    .clk       (clk_tx),
    .rst_in_n  (rst_n),
    .test_mode (reset_test_mode),
    .rst_out_n (rst_tx_n)
  );

  reset_synchronizer u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (reset_test_mode),
    .rst_out_n (rst_core_n)
  );

  // Count results
  int passed = 0;
  int failed = 0;
  string fault = "";

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Build two ports
  logic [31:0]            rx_data [2];
  logic [3:0]             rx_k [2];
  logic [1:0][31:0]       tx_data;
  logic [1:0][3:0]        tx_k;
  logic [1:0]             rxb_wr_en;
  logic [1:0][7:0]        rxb_wr_addr;
  logic [1:0][31:0]       rxb_wr_data;
  logic [1:0]             rxb_rd_en;
  logic [1:0][7:0]        rxb_rd_addr;
  logic [1:0][31:0]       rxb_rd_data;
  logic [1:0]             txb_wr_en;
  logic [1:0][7:0]        txb_wr_addr;
  logic [1:0][31:0]       txb_wr_data;
  logic [1:0]             txb_rd_en;
  logic [1:0][7:0]        txb_rd_addr;
  logic [1:0][31:0]       txb_rd_data;
  logic [1:0][8:0]        rx_wr_ptr_gray;
  logic [1:0][2:0]        rx_mark_wr_gray;
  logic [1:0][3:0][10:0]  rx_mark;
  logic [1:0][2:0]        rx_mark_rd_gray;
  logic [1:0][8:0]        rx_rd_ptr_gray;
  logic [1:0][3:0]        rx_prim;
  logic [1:0]             far_hold;
  logic [1:0]             hold_request;
  logic [1:0]             receive_open = 2'b11;
  logic [1:0][8:0]        tx_wr_ptr_gray;
  logic [1:0][2:0]        tx_mark_wr_gray;
  logic [1:0][3:0][9:0]   tx_mark;
  logic [1:0][2:0]        tx_mark_rd_gray;
  logic [1:0][8:0]        tx_free_ptr_gray;
  logic [1:0][3:0]        tx_cmd;
  logic [1:0]             tx_ack_toggle;
  logic [1:0]             tx_ack_retry;
  logic [1:0]             tx_sent_toggle;

  for (genvar p = 0; p < 2; p++) begin : g_port
    reset_synchronizer u_rst_rx (
      .clk       (clk_rx[p]),
      .rst_in_n  (rst_n),
      .test_mode (reset_test_mode),
      .rst_out_n (rst_rx_n[p])
    );

    rx_front_end u_rx (
      .clk             (clk_rx[p]),
      .rst_n           (rst_rx_n[p]),
      .line_rst_n      (rst_rx_n[p]),
      .scan_en         (1'b0),
      .rx_data         (rx_data[p]),
      .rx_k            (rx_k[p]),
      .buf_wr_en       (rxb_wr_en[p]),
      .buf_wr_addr     (rxb_wr_addr[p]),
      .buf_wr_data     (rxb_wr_data[p]),
      .rx_wr_ptr_gray  (rx_wr_ptr_gray[p]),
      .rx_mark_wr_gray (rx_mark_wr_gray[p]),
      .rx_mark         (rx_mark[p]),
      .rx_mark_rd_gray (rx_mark_rd_gray[p]),
      .rx_rd_ptr_gray  (rx_rd_ptr_gray[p]),
      .receive_open    (receive_open[p]),
      .rx_prim         (rx_prim[p]),
      .far_hold        (far_hold[p]),
      .hold_request    (hold_request[p])
    );

    fis_buffer #(.WRITE_ON_CORE(0)) u_rx_buffer (
      .bist_mode   (1'b0),
      .test_mode   (1'b0),
      .clk_core    (clk_core),
      .clk_wr_func (clk_rx[p]),
      .clk_rd_func (clk_core),
      .wr_en       (rxb_wr_en[p]),
      .wr_addr     (rxb_wr_addr[p]),
      .wr_data     (rxb_wr_data[p]),
      .rd_en       (rxb_rd_en[p]),
      .rd_addr     (rxb_rd_addr[p]),
      .rd_data     (rxb_rd_data[p]),
      .bist_en     (1'b0),
      .bist_a_men  (1'b0),
      .bist_a_wen  (1'b0),
      .bist_a_ren  (1'b0),
      .bist_a_addr (8'd0),
      .bist_a_din  (32'd0),
      .bist_a_dout (),
      .bist_b_men  (1'b0),
      .bist_b_wen  (1'b0),
      .bist_b_ren  (1'b0),
      .bist_b_addr (8'd0),
      .bist_b_din  (32'd0),
      .bist_b_dout ()
    );

    tx_back_end u_tx (
      .clk              (clk_tx),
      .rst_n            (rst_tx_n),
      .scan_en          (1'b0),
      .tx_data          (tx_data[p]),
      .tx_k             (tx_k[p]),
      .buf_rd_en        (txb_rd_en[p]),
      .buf_rd_addr      (txb_rd_addr[p]),
      .buf_rd_data      (txb_rd_data[p]),
      .tx_wr_ptr_gray   (tx_wr_ptr_gray[p]),
      .tx_mark_wr_gray  (tx_mark_wr_gray[p]),
      .tx_mark          (tx_mark[p]),
      .tx_mark_rd_gray  (tx_mark_rd_gray[p]),
      .tx_free_ptr_gray (tx_free_ptr_gray[p]),
      .tx_cmd           (tx_cmd[p]),
      .tx_ack_toggle    (tx_ack_toggle[p]),
      .tx_ack_retry     (tx_ack_retry[p]),
      .tx_sent_toggle   (tx_sent_toggle[p]),
      .far_hold         (far_hold[p]),
      .hold_request     (hold_request[p])
    );

    fis_buffer #(.WRITE_ON_CORE(1)) u_tx_buffer (
      .bist_mode   (1'b0),
      .test_mode   (1'b0),
      .clk_core    (clk_core),
      .clk_wr_func (clk_core),
      .clk_rd_func (clk_tx),
      .wr_en       (txb_wr_en[p]),
      .wr_addr     (txb_wr_addr[p]),
      .wr_data     (txb_wr_data[p]),
      .rd_en       (txb_rd_en[p]),
      .rd_addr     (txb_rd_addr[p]),
      .rd_data     (txb_rd_data[p]),
      .bist_en     (1'b0),
      .bist_a_men  (1'b0),
      .bist_a_wen  (1'b0),
      .bist_a_ren  (1'b0),
      .bist_a_addr (8'd0),
      .bist_a_din  (32'd0),
      .bist_a_dout (),
      .bist_b_men  (1'b0),
      .bist_b_wen  (1'b0),
      .bist_b_ren  (1'b0),
      .bist_b_addr (8'd0),
      .bist_b_din  (32'd0),
      .bist_b_dout ()
    );
  end

  // Add a spare transmit buffer for the BIST mode checks
  logic        spare_bist = 1'b0;
  logic        spare_test = 1'b0;
  logic        spare_wr_en = 1'b0;
  logic [7:0]  spare_wr_addr = '0;
  logic [31:0] spare_wr_data = '0;
  logic        spare_rd_en = 1'b0;
  logic [7:0]  spare_rd_addr = '0;
  logic [31:0] spare_rd_data;
  logic        spare_bist_en = 1'b0;
  logic        spare_a_men = 1'b0;
  logic        spare_a_wen = 1'b0;
  logic [7:0]  spare_a_addr = '0;
  logic [31:0] spare_a_din = '0;
  logic        spare_b_men = 1'b0;
  logic        spare_b_ren = 1'b0;
  logic [7:0]  spare_b_addr = '0;
  logic [31:0] spare_b_dout;

  fis_buffer #(.WRITE_ON_CORE(1)) u_spare_buffer (
    .bist_mode   (spare_bist),
    .test_mode   (spare_test),
    .clk_core    (clk_core),
    .clk_wr_func (clk_core),
    .clk_rd_func (clk_tx),
    .wr_en       (spare_wr_en),
    .wr_addr     (spare_wr_addr),
    .wr_data     (spare_wr_data),
    .rd_en       (spare_rd_en),
    .rd_addr     (spare_rd_addr),
    .rd_data     (spare_rd_data),
    .bist_en     (spare_bist_en),
    .bist_a_men  (spare_a_men),
    .bist_a_wen  (spare_a_wen),
    .bist_a_ren  (1'b0),
    .bist_a_addr (spare_a_addr),
    .bist_a_din  (spare_a_din),
    .bist_a_dout (),
    .bist_b_men  (spare_b_men),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (spare_b_ren),
    .bist_b_addr (spare_b_addr),
    .bist_b_din  (32'd0),
    .bist_b_dout (spare_b_dout)
  );

  task automatic spare_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_core);
    spare_wr_en   = 1'b1;
    spare_wr_addr = address;
    spare_wr_data = data;
    @(negedge clk_core);
    spare_wr_en   = 1'b0;
  endtask

  // Read on the transmit clock, or on clk_core while in BIST mode
  task automatic spare_read(input logic [7:0] address, output logic [31:0] data);
    if (spare_bist) @(negedge clk_core);
    else @(negedge clk_tx);
    spare_rd_en   = 1'b1;
    spare_rd_addr = address;
    if (spare_bist) @(negedge clk_core);
    else @(negedge clk_tx);
    spare_rd_en = 1'b0;
    repeat (2) begin
      if (spare_bist) @(negedge clk_core);
      else @(negedge clk_tx);
    end
    data = spare_rd_data;
  endtask

  // Model the links with one register each way
  logic        far_mode = 1'b0;
  logic [31:0] far_data = PRIM_SYNC;
  logic [3:0]  far_k    = 4'b0001;
  int          flip_at  = -1;
  int          link_count = 0;

  logic inject_stray = 1'b0;

  always @(posedge clk_rx[1]) begin
    rx_data[1] <= tx_data[0];
    rx_k[1]    <= tx_k[0];
    if (inject_stray) begin
      rx_data[1]   <= PRIM_R_OK;
      rx_k[1]      <= 4'b0001;
      inject_stray <= 1'b0;
    end
    if (tx_k[0] == 4'b0001 && tx_data[0] == PRIM_SOF) begin
      link_count <= 0;
    end else if (tx_k[0] == 4'b0000) begin
      link_count <= link_count + 1;
      if (link_count == flip_at) begin
        rx_data[1] <= tx_data[0] ^ 32'h0000_0100;
      end
    end
  end

  logic [31:0] loop_data;
  logic [3:0]  loop_k;

  always @(posedge clk_rx[0]) begin
    loop_data <= tx_data[1];
    loop_k    <= tx_k[1];
  end

  assign rx_data[0] = far_mode ? far_data : loop_data;
  assign rx_k[0]    = far_mode ? far_k : loop_k;

  // Stand in for the core side of each port
  logic [1:0][8:0] tx_written;
  logic [1:0][2:0] tx_marks;
  logic [1:0][8:0] rx_freed;
  logic [1:0][2:0] rx_marks_read;
  logic [1:0][8:0] rx_issue;
  logic [1:0][1:0] rx_pending;
  logic [1:0]      reader_on;
  logic [1:0]      marker_reader_on = 2'b11;

  logic [1:0][8:0] rx_wr_sync1;
  logic [1:0][8:0] rx_wr_sync2;
  logic [1:0][2:0] rx_mw_sync1;
  logic [1:0][2:0] rx_mw_sync2;
  logic [1:0][8:0] tx_free_sync1;
  logic [1:0][8:0] tx_free_sync2;
  logic [1:0][2:0] tx_mr_sync1;
  logic [1:0][2:0] tx_mr_sync2;
  logic [1:0]      tx_sent_sync1;
  logic [1:0]      tx_sent_sync2;
  logic [1:0][3:0] rx_prim_sync1;
  logic [1:0][3:0] rx_prim_sync2;

  int unsigned rx_words[2][$];
  logic [10:0] rx_entries[2][$];

  function automatic logic [8:0] gray9(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] ungray9(input logic [8:0] gray);
    logic [8:0] value;
    for (int i = 0; i < 9; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  function automatic logic [2:0] ungray3(input logic [2:0] gray);
    logic [2:0] value;
    for (int i = 0; i < 3; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_core
    always @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        rx_wr_sync1[p]     <= '0;
        rx_wr_sync2[p]     <= '0;
        rx_mw_sync1[p]     <= '0;
        rx_mw_sync2[p]     <= '0;
        tx_free_sync1[p]   <= '0;
        tx_free_sync2[p]   <= '0;
        tx_mr_sync1[p]     <= '0;
        tx_mr_sync2[p]     <= '0;
        tx_sent_sync1[p]   <= '0;
        tx_sent_sync2[p]   <= '0;
        rx_prim_sync1[p]   <= '0;
        rx_prim_sync2[p]   <= '0;
        tx_wr_ptr_gray[p]  <= '0;
        tx_mark_wr_gray[p] <= '0;
        rx_rd_ptr_gray[p]  <= '0;
        rx_mark_rd_gray[p] <= '0;
        rx_issue[p]        <= '0;
        rx_pending[p]      <= '0;
        rxb_rd_en[p]       <= 1'b0;
      end else begin
        rx_wr_sync1[p]     <= rx_wr_ptr_gray[p];
        rx_wr_sync2[p]     <= rx_wr_sync1[p];
        rx_mw_sync1[p]     <= rx_mark_wr_gray[p];
        rx_mw_sync2[p]     <= rx_mw_sync1[p];
        tx_free_sync1[p]   <= tx_free_ptr_gray[p];
        tx_free_sync2[p]   <= tx_free_sync1[p];
        tx_mr_sync1[p]     <= tx_mark_rd_gray[p];
        tx_mr_sync2[p]     <= tx_mr_sync1[p];
        tx_sent_sync1[p]   <= tx_sent_toggle[p];
        tx_sent_sync2[p]   <= tx_sent_sync1[p];
        rx_prim_sync1[p]   <= rx_prim[p];
        rx_prim_sync2[p]   <= rx_prim_sync1[p];
        tx_wr_ptr_gray[p]  <= gray9(tx_written[p]);
        tx_mark_wr_gray[p] <= tx_marks[p] ^ (tx_marks[p] >> 1);
        rx_rd_ptr_gray[p]  <= gray9(rx_freed[p]);
        rx_mark_rd_gray[p] <= rx_marks_read[p] ^ (rx_marks_read[p] >> 1);

        // Read the receive buffer as Dwords arrive
        rxb_rd_en[p]   <= 1'b0;
        rx_pending[p]  <= {rx_pending[p][0], rxb_rd_en[p]};
        if (reader_on[p] && rx_issue[p] != ungray9(rx_wr_sync2[p])) begin
          rxb_rd_en[p]   <= 1'b1;
          rxb_rd_addr[p] <= rx_issue[p][7:0];
          rx_issue[p]    <= rx_issue[p] + 9'd1;
        end
        if (rx_pending[p][1]) begin
          rx_words[p].push_back(rxb_rd_data[p]);
        end
      end
    end

    always @(posedge clk_core) begin
      if (rst_core_n && rx_pending[p][1]) begin
        rx_freed[p] <= rx_freed[p] + 9'd1;
      end
      if (rst_core_n && marker_reader_on[p] && rx_marks_read[p] != ungray3(rx_mw_sync2[p])) begin
        rx_entries[p].push_back(rx_mark[p][rx_marks_read[p][1:0]]);
        rx_marks_read[p] <= rx_marks_read[p] + 3'd1;
      end
    end
  end

  // Compute the Serial ATA CRC one bit at a time
  function automatic logic [31:0] crc_of(input int unsigned words[$]);
    logic [31:0] crc;
    logic        feedback;
    crc = CRC_INIT;
    foreach (words[i]) begin
      for (int b = 31; b >= 0; b--) begin
        feedback = crc[31] ^ words[i][b];
        crc = {crc[30:0], 1'b0};
        if (feedback) crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  // Build a FIS of the given type and length
  function automatic void make_fis(output int unsigned words[$], input logic [7:0] fis_type, input int length, input int seed);
    int unsigned value;
    words = {};
    value = seed;
    for (int i = 0; i < length; i++) begin
      value = value * 1103515245 + 12345;
      if (i == 0) begin
        words.push_back({value[31:8], fis_type});
      end else begin
        words.push_back(value);
      end
    end
  endfunction

  int write_gap = 0;

  // Write a frame into a transmit buffer and push its marker
  task automatic write_frame(input int p, input int unsigned words[$], input bit is_data);
    foreach (words[i]) begin
      @(negedge clk_core);
      while (((tx_written[p] - ungray9(tx_free_sync2[p])) & 9'h1FF) >= 9'd256) @(negedge clk_core);
      txb_wr_en[p]   = 1'b1;
      txb_wr_addr[p] = tx_written[p][7:0];
      txb_wr_data[p] = words[i];
      tx_written[p]  = tx_written[p] + 9'd1;
      for (int gap = 0; gap < write_gap; gap++) begin
        @(negedge clk_core);
        txb_wr_en[p] = 1'b0;
      end
    end
    @(negedge clk_core);
    txb_wr_en[p] = 1'b0;
    while (((tx_marks[p] - ungray3(tx_mr_sync2[p])) & 3'h7) >= 3'd4) @(negedge clk_core);
    tx_mark[p][tx_marks[p][1:0]] = {tx_written[p], is_data};
    @(negedge clk_core);
    tx_marks[p] = tx_marks[p] + 3'd1;
    @(negedge clk_core);
  endtask

  // Run one writer process per port
  int unsigned writer_frame[2][$];
  bit          writer_is_data[2];
  bit [1:0]    writer_busy = 2'b00;

  for (genvar p = 0; p < 2; p++) begin : g_writer
    initial begin
      forever begin
        wait (writer_busy[p]);
        write_frame(p, writer_frame[p], writer_is_data[p]);
        writer_busy[p] = 1'b0;
      end
    end
  end

  // Append the CRC as it goes on the link
  function automatic void with_crc(output int unsigned frame[$], input int unsigned words[$], input bit bad_crc);
    frame = words;
    frame.push_back(crc_of(words) ^ (bad_crc ? 32'h1 : 32'h0));
  endfunction

  task automatic wait_sent(input int p, input int limit_ns, output bit seen);
    logic start;
    start = tx_sent_sync2[p];
    seen  = 1'b0;
    for (int t = 0; t < limit_ns; t += 7) begin
      @(posedge clk_core);
      if (tx_sent_sync2[p] != start) begin
        seen = 1'b1;
        break;
      end
    end
  endtask

  task automatic wait_free(input int p, input logic [8:0] value);
    for (int i = 0; i < 100 && ungray9(tx_free_sync2[p]) != value; i++) @(posedge clk_core);
  endtask

  task automatic ack(input int p, input bit retry);
    @(negedge clk_core);
    tx_ack_retry[p] = retry;
    @(negedge clk_core);
    tx_ack_toggle[p] = !tx_ack_toggle[p];
    repeat (20) @(posedge clk_core);
  endtask

  // Collect one received frame: exactly count Dwords, or with count -1 all that the reader drains
  task automatic receive_frame(input int p, input int limit_ns, input int count, output bit got, output logic [10:0] entry, output int unsigned words[$], inout logic [8:0] start_ptr);
    int quiet;
    got   = 1'b0;
    words = {};
    for (int t = 0; t < limit_ns; t += 7) begin
      if (rx_entries[p].size() != 0) begin
        break;
      end
      @(posedge clk_core);
    end
    if (rx_entries[p].size() == 0) begin
      return;
    end
    entry = rx_entries[p].pop_front();
    if (count < 0) begin
      quiet = 0;
      while (quiet < 10) begin
        @(posedge clk_core);
        if (rx_issue[p] == ungray9(rx_wr_sync2[p]) && rx_pending[p] == 2'b00 && !rxb_rd_en[p]) begin
          quiet++;
        end else begin
          quiet = 0;
        end
      end
      count = rx_words[p].size();
    end else begin
      for (int t = 0; t < limit_ns && rx_words[p].size() < count; t += 7) begin
        @(posedge clk_core);
      end
      if (rx_words[p].size() < count) begin
        return;
      end
    end
    for (int i = 0; i < count; i++) begin
      words.push_back(rx_words[p].pop_front());
    end
    got = ((entry[10:2] - start_ptr) & 9'h1FF) == (words.size() & 9'h1FF);
    start_ptr = entry[10:2];
  endtask

  // Watch ALIGN spacing, pairs, CONT and junk on the links
  int align_gap[2];
  int align_worst_gap[2];
  int align_split[2];
  int cont_count[2];
  int junk_count[2];
  logic [1:0] junk_mode;
  logic [1:0] last_align;
  logic [1:0] pair_open;

  for (genvar p = 0; p < 2; p++) begin : g_monitor
    always @(posedge clk_tx) begin
      if (rst_tx_n) begin
        if (tx_k[p] == 4'b0001 && tx_data[p] == PRIM_ALIGN) begin
          pair_open[p] <= !pair_open[p];
          if (!pair_open[p]) begin
            if (align_gap[p] > align_worst_gap[p]) align_worst_gap[p] = align_gap[p];
            align_gap[p] = 0;
          end
        end else begin
          if (pair_open[p]) align_split[p]++;
          pair_open[p] <= 1'b0;
          align_gap[p]++;
          if (tx_k[p] == 4'b0001 && tx_data[p] == PRIM_CONT) begin
            cont_count[p]++;
            junk_mode[p] <= 1'b1;
          end else if (tx_k[p] != 4'b0000) begin
            junk_mode[p] <= 1'b0;
          end else if (junk_mode[p]) begin
            junk_count[p]++;
          end
        end
      end
    end
  end

  // Send and check frames
  int unsigned fis[$];
  int unsigned frame[$];
  int unsigned got_words[$];
  logic [10:0] entry;
  logic [8:0]  rx_start[2];
  bit          got;
  bit          sent;

  // Write a frame (unless it is a resend) and command SEND until EOF has left
  task automatic transmit(input int from, input int unsigned sent_frame[$], input bit is_data, input bit write_it, input string name,
                          input logic [3:0] receiver_cmd = TX_R_IP);
    int to;
    to = 1 - from;
    tx_cmd[to] = receiver_cmd;
    if (write_it) begin
      writer_frame[from] = sent_frame;
      writer_is_data[from] = is_data;
      writer_busy[from] = 1'b1;
    end
    tx_cmd[from] = TX_X_RDY;
    repeat (10) @(posedge clk_core);
    tx_cmd[from] = TX_SEND;
    wait_sent(from, 400000, sent);
    wait (!writer_busy[from]);
    check(sent, {name, ": EOF left the transmitter"});
    tx_cmd[from] = TX_SYNC;
    tx_cmd[to]   = TX_SYNC;
  endtask

  task automatic expect_frame(input int to, input int unsigned sent_frame[$], input bit expect_ok, input bit expect_bad, input string name, input bit exact = 1'b1);
    receive_frame(to, 20000, exact ? sent_frame.size() : -1, got, entry, got_words, rx_start[to]);
    check(got, $sformatf("%s: marker and %0d Dwords arrived", name, got_words.size()));
    if (got) begin
      check(entry[1] == expect_ok, $sformatf("%s: crc_ok %0d", name, entry[1]));
      check(entry[0] == expect_bad, $sformatf("%s: bad %0d", name, entry[0]));
      if (!expect_bad) begin
        check(got_words == sent_frame, $sformatf("%s: Dwords match", name));
      end
    end
  endtask

  // Watch the HOLD exchange and restart the reader after a while
  bit watch_hold = 1'b0;
  int holds_sent = 0;
  int holdas_sent = 0;
  int worst_fill = 0;

  always @(posedge clk_tx) begin
    if (watch_hold) begin
      if (tx_k[1] == 4'b0001 && tx_data[1] == PRIM_HOLD) holds_sent++;
      if (tx_k[0] == 4'b0001 && tx_data[0] == PRIM_HOLDA) holdas_sent++;
      if (int'(g_port[1].u_rx.occupancy) > worst_fill) worst_fill = g_port[1].u_rx.occupancy;
    end
  end

  initial begin
    wait (watch_hold);
    repeat (1500) @(posedge clk_tx);
    if (fault != "stall") reader_on[1] = 1'b1;
  end

  // Count HOLD from port 1 while its buffer is never dry
  bit watch_dry = 1'b0;
  int dry_holds = 0;

  always @(posedge clk_tx) begin
    if (watch_dry && tx_k[1] == 4'b0001 && tx_data[1] == PRIM_HOLD) dry_holds++;
  end

  // Restart the reader of port 1 once the overrun frame has ended
  bit overrun_release = 1'b0;

  initial begin
    wait (overrun_release);
    repeat (1200) @(posedge clk_tx);
    reader_on[1] = 1'b1;
    overrun_release = 1'b0;
  end

  // Check that Gray pointers change one bit a cycle
  int gray_faults = 0;
  logic [1:0][8:0] free_gray_last;
  logic [1:0][2:0] mark_rd_gray_last;
  logic [1:0][8:0] wr_gray_last;
  logic [1:0][2:0] mark_wr_gray_last;

  for (genvar p = 0; p < 2; p++) begin : g_gray_monitor
    always @(posedge clk_tx) begin
      if (rst_tx_n) begin
        if ($countones(free_gray_last[p] ^ tx_free_ptr_gray[p]) > 1) gray_faults++;
        if ($countones(mark_rd_gray_last[p] ^ tx_mark_rd_gray[p]) > 1) gray_faults++;
      end
      free_gray_last[p]    <= tx_free_ptr_gray[p];
      mark_rd_gray_last[p] <= tx_mark_rd_gray[p];
    end

    always @(posedge clk_rx[p]) begin
      if (rst_rx_n[p]) begin
        if ($countones(wr_gray_last[p] ^ rx_wr_ptr_gray[p]) > 1) gray_faults++;
        if ($countones(mark_wr_gray_last[p] ^ rx_mark_wr_gray[p]) > 1) gray_faults++;
      end
      wr_gray_last[p]      <= rx_wr_ptr_gray[p];
      mark_wr_gray_last[p] <= rx_mark_wr_gray[p];
    end
  end

  // Count frame Dwords taken by port 1
  int rx1_words = 0;

  always @(posedge clk_rx[1]) begin
    if (g_port[1].u_rx.word_valid) rx1_words++;
  end

  // Model a far end on port 0 for the HOLD latency
  real hold_sent_at;
  real latency_worst = 0.0;
  real latency_align_worst = 0.0;
  real latency_plain_worst = 0.0;
  int  latency_trials = 0;
  int  align_trials = 0;

  task automatic far_send(input logic [31:0] data, input logic [3:0] k);
    @(posedge clk_rx[0]);
    #5.333;
    far_data = data;
    far_k    = k;
  endtask

  task automatic far_repeat(input logic [31:0] prim, input int count);
    far_send(prim, 4'b0001);
    far_send(prim, 4'b0001);
    far_send(PRIM_CONT, 4'b0001);
    for (int i = 3; i < count; i++) begin
      far_send($urandom, 4'b0000);
    end
  endtask

  initial begin
    // Break one input on purpose with +fault=NAME to see a check fail
    if ($value$plusargs("fault=%s", fault)) begin
      $display("injecting fault %s", fault);
    end
    reset_test_mode = fault == "testmode";
    tx_cmd        = '0;
    tx_ack_toggle = '0;
    tx_ack_retry  = '0;
    tx_written    = '0;
    tx_marks      = '0;
    tx_mark       = '0;
    txb_wr_en     = '0;
    txb_wr_addr   = '0;
    txb_wr_data   = '0;
    rx_freed      = '0;
    rx_marks_read = '0;
    reader_on     = 2'b11;
    rxb_rd_addr   = '0;
    rx_start[0]   = '0;
    rx_start[1]   = '0;
    junk_mode     = '0;
    pair_open     = '0;
    for (int p = 0; p < 2; p++) begin
      align_gap[p] = 0;
      align_worst_gap[p] = 0;
      align_split[p] = 0;
      cont_count[p] = 0;
      junk_count[p] = 0;
    end

    // Check the reset synchronizers
    #20.3;
    check(rst_tx_n == 1'b0 && rst_core_n == 1'b0, "reset held while rst_n is low");
    rst_n = 1'b1;
    @(posedge clk_tx);
    #0.1;
    check(rst_tx_n == 1'b0, "reset still held after one edge");
    @(posedge clk_tx);
    #0.1;
    check(rst_tx_n == 1'b1, "reset released after two edges");
    repeat (40) @(posedge clk_core);
    if (fault == "unknown") force g_port[0].u_rx.far_hold = 1'bx;
    for (int p = 0; p < 2; p++) begin
      check(!$isunknown({tx_data[p], tx_k[p], txb_rd_en[p], tx_mark_rd_gray[p], tx_free_ptr_gray[p], tx_sent_toggle[p]}),
            $sformatf("port %0d: transmit outputs known after reset", p));
      check(!$isunknown({rx_prim[p], far_hold[p], hold_request[p], rxb_wr_en[p], rx_wr_ptr_gray[p], rx_mark_wr_gray[p], rx_mark[p]}),
            $sformatf("port %0d: receive outputs known after reset", p));
    end
    if (fault == "unknown") release g_port[0].u_rx.far_hold;

    // Check the buffer wrapper in BIST mode
    $display("test: fis_buffer in BIST mode");
    begin
      logic [31:0] value;
      spare_write(8'd5, 32'hA5A5_0005);
      spare_read(8'd5, value);
      check(value == 32'hA5A5_0005, $sformatf("functional write and read (%h)", value));
      spare_bist = fault != "bist";
      repeat (4) @(posedge clk_core);
      spare_write(8'd5, 32'hDEAD_BEEF);
      @(negedge clk_core);
      spare_bist_en = 1'b1;
      spare_a_men   = 1'b1;
      spare_a_wen   = 1'b1;
      spare_a_addr  = 8'd6;
      spare_a_din   = 32'h0000_C0DE;
      @(negedge clk_core);
      spare_a_men   = 1'b0;
      spare_a_wen   = 1'b0;
      spare_bist_en = 1'b0;
      spare_read(8'd6, value);
      check(value == 32'hA5A5_0005, $sformatf("BIST mode blocks the functional read (%h)", value));
      @(negedge clk_core);
      spare_bist_en = 1'b1;
      spare_b_men   = 1'b1;
      spare_b_ren   = 1'b1;
      spare_b_addr  = 8'd6;
      @(negedge clk_core);
      spare_b_men = 1'b0;
      spare_b_ren = 1'b0;
      @(negedge clk_core);
      check(spare_b_dout == 32'h0000_C0DE, $sformatf("BIST ports write and read (%h)", spare_b_dout));
      spare_bist_en = 1'b0;
      spare_bist    = 1'b0;
      repeat (4) @(posedge clk_core);
      spare_read(8'd5, value);
      check(value == 32'hA5A5_0005, $sformatf("BIST mode blocked the functional write (%h)", value));
      spare_read(8'd6, value);
      check(value == 32'h0000_C0DE, $sformatf("BIST write seen by the functional port (%h)", value));

      // Write and read with test_mode high, as scan shift does
      $display("test: fis_buffer stops its SRAM in test mode");
      spare_test = fault != "testmode_sram";
      spare_write(8'd5, 32'h5C4A_0005);
      spare_bist = 1'b1;
      @(negedge clk_core);
      spare_bist_en = 1'b1;
      spare_a_men   = 1'b1;
      spare_a_wen   = 1'b1;
      spare_a_addr  = 8'd6;
      spare_a_din   = 32'h5C4A_0006;
      @(negedge clk_core);
      spare_a_men   = 1'b0;
      spare_a_wen   = 1'b0;
      spare_bist_en = 1'b0;
      spare_bist    = 1'b0;
      spare_test    = 1'b0;
      repeat (4) @(posedge clk_core);
      spare_read(8'd5, value);
      check(value == 32'hA5A5_0005, $sformatf("test mode blocks the functional write (%h)", value));
      spare_read(8'd6, value);
      check(value == 32'h0000_C0DE, $sformatf("test mode blocks the BIST write (%h)", value));
    end

    // Hold idle primitives across the links through CONT, junk and ALIGN
    $display("test: idle X_RDY and R_IP with CONT and ALIGN");
    tx_cmd[0] = TX_X_RDY;
    tx_cmd[1] = TX_R_IP;
    repeat (100) @(posedge clk_core);
    begin
      int bad_samples[2];
      bad_samples[0] = 0;
      bad_samples[1] = 0;
      for (int i = 0; i < 800; i++) begin
        if (i == 300 && fault == "stray") inject_stray = 1'b1;
        if (i == 100 && fault == "align") force g_port[0].u_tx.align_count = 8'd100;
        if (i == 700 && fault == "align") release g_port[0].u_tx.align_count;
        @(posedge clk_core);
        if (rx_prim_sync2[1] != RX_X_RDY) bad_samples[1]++;
        if (rx_prim_sync2[0] != RX_R_IP) bad_samples[0]++;
      end
      check(bad_samples[1] == 0, $sformatf("port 1 holds X_RDY through CONT, junk and ALIGN (%0d off)", bad_samples[1]));
      check(bad_samples[0] == 0, $sformatf("port 0 holds R_IP through CONT, junk and ALIGN (%0d off)", bad_samples[0]));
      check(cont_count[0] > 0 && junk_count[0] > 100, $sformatf("port 0 sends CONT (%0d) and junk (%0d)", cont_count[0], junk_count[0]));
      check(cont_count[1] > 0 && junk_count[1] > 100, $sformatf("port 1 sends CONT (%0d) and junk (%0d)", cont_count[1], junk_count[1]));
    end

    // Send a non-data frame, check it, then release it
    $display("test: Register FIS from port 0 to port 1");
    make_fis(fis, FIS_REG_H2D, 5, 1);
    with_crc(frame, fis, 1'b0);
    if (fault == "link") flip_at = 3;
    transmit(0, frame, 1'b0, 1'b1, "register FIS 0 to 1");
    expect_frame(1, frame, 1'b1, 1'b0, "register FIS 0 to 1");
    flip_at = -1;
    check(ungray9(tx_free_sync2[0]) == 9'd0, $sformatf("non-data frame kept until its answer (free %0d)", ungray9(tx_free_sync2[0])));
    if (fault == "gray") force g_port[0].u_tx.tx_free_ptr_gray = 9'h003;
    ack(0, 1'b0);
    if (fault == "gray") release g_port[0].u_tx.tx_free_ptr_gray;
    wait_free(0, 9'd6);
    check(ungray9(tx_free_sync2[0]) == 9'd6, $sformatf("release frees the frame (free %0d)", ungray9(tx_free_sync2[0])));
    check(ungray3(tx_mr_sync2[0]) == 3'd1, "release pops the marker");

    // Flag a bad CRC
    $display("test: bad CRC");
    make_fis(fis, FIS_REG_H2D, 5, 2);
    with_crc(frame, fis, fault != "crc");
    transmit(0, frame, 1'b0, 1'b1, "bad CRC");
    expect_frame(1, frame, 1'b0, 1'b0, "bad CRC");
    ack(0, 1'b0);

    // Resend after tx_ack_retry
    $display("test: resend after tx_ack_retry");
    make_fis(fis, FIS_REG_D2H, 5, 3);
    with_crc(frame, fis, 1'b0);
    transmit(1, frame, 1'b0, 1'b1, "status FIS 1 to 0");
    expect_frame(0, frame, 1'b1, 1'b0, "status FIS 1 to 0");
    ack(1, fault != "retry");
    check(ungray9(tx_free_sync2[1]) == 9'd0, "resend keeps the frame");
    transmit(1, frame, 1'b0, 1'b0, "status FIS 1 to 0 resent");
    expect_frame(0, frame, 1'b1, 1'b0, "status FIS 1 to 0 resent");
    ack(1, 1'b0);
    wait_free(1, 9'd6);
    check(ungray9(tx_free_sync2[1]) == 9'd6, $sformatf("release after resend frees the frame (free %0d)", ungray9(tx_free_sync2[1])));

    // Mark a long non-data FIS and a frame with no FIS Dword bad
    $display("test: malformed frames");
    make_fis(fis, FIS_REG_H2D, fault == "long" ? 7 : 8, 4);
    with_crc(frame, fis, 1'b0);
    transmit(0, frame, 1'b0, 1'b1, "8-Dword non-data FIS");
    expect_frame(1, frame, 1'b1, 1'b1, "8-Dword non-data FIS");
    ack(0, 1'b0);
    frame = {32'h1234_5678};
    transmit(0, frame, 1'b0, 1'b1, "frame without FIS Dword");
    expect_frame(1, frame, 1'b0, 1'b1, "frame without FIS Dword");
    ack(0, 1'b0);

    // Drop a frame that finds the marker FIFO full
    $display("test: marker FIFO full");
    begin
      int unsigned frames[5][$];
      logic [8:0] written_before;
      marker_reader_on[1] = fault == "markers";
      for (int i = 0; i < 5; i++) begin
        make_fis(fis, FIS_REG_H2D, 5, 20 + i);
        with_crc(frames[i], fis, 1'b0);
        if (i == 4) written_before = g_port[1].u_rx.write_ptr;
        transmit(0, frames[i], 1'b0, 1'b1, $sformatf("queued frame %0d", i));
        ack(0, 1'b0);
      end
      check(g_port[1].u_rx.write_ptr == written_before, $sformatf("fifth frame not written (%0d Dwords)", g_port[1].u_rx.write_ptr - written_before));
      check(ungray3(g_port[1].u_rx.rx_mark_wr_gray) - rx_marks_read[1] == 3'd4, "four markers held");
      marker_reader_on[1] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        expect_frame(1, frames[i], 1'b1, 1'b0, $sformatf("queued frame %0d", i));
      end
      repeat (50) @(posedge clk_core);
      check(rx_entries[1].size() == 0 && rx_words[1].size() == 0, "nothing left of the fifth frame");
    end

    // Drop a frame sent while the receiver gives no R_RDY
    $display("test: frame sent without R_RDY");
    begin
      logic [8:0] written_before;
      logic [2:0] marks_before;
      receive_open[1] = fault == "unsolicited";
      repeat (20) @(posedge clk_core);
      written_before = g_port[1].u_rx.write_ptr;
      marks_before   = ungray3(g_port[1].u_rx.rx_mark_wr_gray);
      make_fis(fis, FIS_REG_D2H, 5, 30);
      with_crc(frame, fis, 1'b0);
      transmit(0, frame, 1'b0, 1'b1, "frame without R_RDY", TX_SYNC);
      ack(0, 1'b0);
      repeat (50) @(posedge clk_core);
      check(g_port[1].u_rx.write_ptr == written_before, $sformatf("frame without R_RDY not written (%0d Dwords)", g_port[1].u_rx.write_ptr - written_before));
      check(ungray3(g_port[1].u_rx.rx_mark_wr_gray) == marks_before && rx_entries[1].size() == 0, "frame without R_RDY gets no marker");
      if (rx_entries[1].size() != 0) begin
        expect_frame(1, frame, 1'b1, 1'b0, "frame without R_RDY, drained");
      end
      receive_open[1] = 1'b1;
      repeat (20) @(posedge clk_core);
      make_fis(fis, FIS_REG_D2H, 5, 31);
      with_crc(frame, fis, 1'b0);
      transmit(0, frame, 1'b0, 1'b1, "frame after R_RDY");
      expect_frame(1, frame, 1'b1, 1'b0, "frame after R_RDY");
      ack(0, 1'b0);
    end

    // Stream a Data FIS longer than the buffer, freed as it leaves
    $display("test: 600-Dword Data FIS from port 1 to port 0");
    begin
      logic [8:0] free_start;
      free_start = ungray9(tx_free_sync2[1]);
      make_fis(fis, fault == "free" ? 8'h39 : FIS_DATA, 600, 5);
      with_crc(frame, fis, 1'b0);
      dry_holds = 0;
      watch_dry = 1'b1;
      transmit(1, frame, 1'b1, 1'b1, "600-Dword Data FIS");
      watch_dry = 1'b0;
      check(dry_holds == 0, $sformatf("full-rate stream without HOLD (%0d HOLD)", dry_holds));
      expect_frame(0, frame, 1'b1, 1'b0, "600-Dword Data FIS");
      repeat (20) @(posedge clk_core);
      check(ungray9(tx_free_sync2[1]) == ((free_start + 9'd601) & 9'h1FF), $sformatf("data frame freed as it left (free %0d)", ungray9(tx_free_sync2[1])));
      check(ungray3(tx_mr_sync2[1]) == 3'd2, "data frame marker popped at EOF");
      check(rx_freed[0] == g_port[0].u_rx.read_ptr, $sformatf("receive side sees the read pointer (%0d, %0d)", rx_freed[0], g_port[0].u_rx.read_ptr));
    end

    // Cut a frame by SYNC
    $display("test: frame cut by SYNC");
    begin
      make_fis(fis, FIS_DATA, 400, 6);
      with_crc(frame, fis, 1'b0);
      tx_cmd[1] = TX_R_IP;
      writer_frame[0] = frame;
      writer_is_data[0] = 1'b1;
      writer_busy[0] = 1'b1;
      tx_cmd[0] = TX_X_RDY;
      repeat (10) @(posedge clk_core);
      tx_cmd[0] = TX_SEND;
      repeat (300) @(posedge clk_core);
      if (fault != "cut") tx_cmd[0] = TX_SYNC;
      wait_sent(0, 100000, sent);
      wait (!writer_busy[0]);
      check(sent, "cut frame: counted as sent");
      tx_cmd[0] = TX_SYNC;
      tx_cmd[1] = TX_SYNC;
      expect_frame(1, frame, 1'b0, 1'b1, "cut frame", 1'b0);
      for (int i = 0; i < 2000 && ungray3(tx_mr_sync2[0]) != tx_marks[0]; i++) @(posedge clk_core);
      check(ungray3(tx_mr_sync2[0]) == tx_marks[0], $sformatf("cut frame: rest drained and marker popped (%0d)", ungray3(tx_mr_sync2[0])));
      check(ungray9(tx_free_sync2[0]) == tx_written[0], "cut frame: every Dword freed");
    end

    // Hold the sender at the high-water mark
    $display("test: receive buffer high-water mark");
    begin
      make_fis(fis, FIS_DATA, 2049, 7);
      with_crc(frame, fis, 1'b0);
      reader_on[1] = 1'b0;
      if (fault == "overrun") force g_port[1].u_rx.hold_request = 1'b0;
      watch_hold = 1'b1;
      transmit(0, frame, 1'b1, 1'b1, "2049-Dword Data FIS");
      watch_hold = 1'b0;
      if (fault == "overrun") release g_port[1].u_rx.hold_request;
      check(holds_sent > 0 && holdas_sent > 0, $sformatf("full buffer sends HOLD (%0d) and gets HOLDA (%0d)", holds_sent, holdas_sent));
      check(worst_fill <= 256, $sformatf("receive buffer peak %0d Dwords of 256", worst_fill));
      $display("receive buffer peak fill %0d Dwords", worst_fill);
      expect_frame(1, frame, 1'b1, 1'b0, "2049-Dword Data FIS under HOLD");
    end

    // Overrun the buffer while the receiver keeps R_RDY and never sends HOLD
    $display("test: receive buffer overrun");
    begin
      make_fis(fis, FIS_DATA, 600, 9);
      with_crc(frame, fis, 1'b0);
      reader_on[1] = 1'b0;
      overrun_release = 1'b1;
      transmit(0, frame, 1'b1, 1'b1, "overrun frame", fault == "hwm" ? TX_R_IP : TX_R_RDY);
      wait (!overrun_release);
      expect_frame(1, frame, 1'b1, 1'b1, "overrun frame", 1'b0);
      check(got_words.size() < frame.size(), $sformatf("overrun frame: %0d of %0d Dwords kept", got_words.size(), frame.size()));
    end

    // Measure HOLD to HOLDA against a far end on its own, slower clock
    $display("test: HOLD to HOLDA latency");
    begin
      real align_at;
      real target;
      real holda_at;
      real latency;
      bit  found;
      bit  saw_align;
      int  missing;
      int  words_before;
      int  moved_under_hold;
      int  hold_dropped;
      far_data = PRIM_R_IP;
      far_k    = 4'b0001;
      far_mode = 1'b1;
      rx0_half = 6.7;
      missing = 0;
      moved_under_hold = 0;
      hold_dropped = 0;
      make_fis(fis, FIS_DATA, 2049, 8);
      with_crc(frame, fis, 1'b0);
      write_gap = 30;
      tx_cmd[1] = TX_R_IP;
      writer_frame[0] = frame;
      writer_is_data[0] = 1'b1;
      writer_busy[0] = 1'b1;
      tx_cmd[0] = TX_X_RDY;
      repeat (10) @(posedge clk_core);
      tx_cmd[0] = TX_SEND;
      wait (g_port[0].u_tx.sending);
      for (int trial = 0; trial < 48; trial++) begin
        // Find the start of an ALIGN pair
        do begin
          @(posedge clk_tx);
          #0.01;
        end while (!(tx_k[0] == 4'b0001 && tx_data[0] == PRIM_ALIGN && g_port[0].u_tx.align_count == 8'd1));
        align_at = $realtime - 0.01;
        target = align_at + (256.0 - 2.0 - (trial % 24) * 0.25) * TX_PERIOD;
        while ($realtime < target - 5.333 - 13.4) @(posedge clk_tx);
        far_send(fault == "nohold" ? PRIM_R_IP : PRIM_HOLD, 4'b0001);
        hold_sent_at = $realtime;
        if (fault == "late") force g_port[0].u_tx.far_hold_seen = 1'b0;
        found = 1'b0;
        saw_align = 1'b0;
        holda_at = 0.0;
        for (int c = 0; c < 40 && !found; c++) begin
          @(posedge clk_tx);
          if (c == 8 && fault == "late") release g_port[0].u_tx.far_hold_seen;
          #0.01;
          if (tx_k[0] == 4'b0001 && tx_data[0] == PRIM_HOLDA) begin
            found = 1'b1;
            holda_at = $realtime - 0.01;
          end else if (tx_k[0] == 4'b0001 && tx_data[0] == PRIM_ALIGN) begin
            saw_align = 1'b1;
          end
        end
        if (!found) begin
          missing++;
        end else begin
          latency = (holda_at - hold_sent_at) / TX_PERIOD;
          latency_trials++;
          if (latency > latency_worst) latency_worst = latency;
          if (saw_align) begin
            align_trials++;
            if (latency > latency_align_worst) latency_align_worst = latency;
          end else if (latency > latency_plain_worst) begin
            latency_plain_worst = latency;
          end
        end

        // Hold on with CONT and junk, and see that no frame Dword reaches the other port
        far_send(PRIM_HOLD, 4'b0001);
        far_send(PRIM_CONT, 4'b0001);
        repeat (2) @(posedge clk_tx);
        words_before = rx1_words;
        for (int i = 0; i < 12; i++) far_send($urandom, 4'b0000);
        if (!g_port[0].u_rx.far_hold) hold_dropped++;
        if (rx1_words != words_before) moved_under_hold++;
        far_repeat(PRIM_R_IP, 20);
      end
      check(missing == 0, $sformatf("HOLDA answered every HOLD (%0d missing)", missing));
      check(latency_trials > 0 && latency_worst <= 10.0, $sformatf("HOLD to HOLDA at most 10 clk_tx cycles (worst %.2f in %0d trials)", latency_worst, latency_trials));
      check(align_trials > 0 && latency_align_worst <= 10.0, $sformatf("HOLD to HOLDA behind an ALIGN pair at most 10 (worst %.2f in %0d trials)", latency_align_worst, align_trials));
      check(hold_dropped == 0, $sformatf("HOLD held through CONT and junk (%0d dropped)", hold_dropped));
      check(moved_under_hold == 0, $sformatf("no frame Dword sent under HOLD (%0d windows moved)", moved_under_hold));
      $display("FIGURE hold_latency_cycles %.2f", latency_worst);
      $display("hold latency without ALIGN %.2f, behind an ALIGN pair %.2f clk_tx cycles", latency_plain_worst, latency_align_worst);

      // A far end that ends its HOLD for one Dword and holds again: the
      // port must answer the new HOLD with HOLDA, also when it sees the gap
      // only in an ALIGN slot and its HOLDA had gone on as CONT junk.
      begin
        int  gap_missing;
        int  gap_trials;
        real gap_worst;
        gap_missing = 0;
        gap_trials  = 0;
        gap_worst   = 0.0;
        // 20 trials end while the held frame is still being sent
        for (int trial = 0; trial < 20; trial++) begin
          far_send(PRIM_HOLD, 4'b0001);
          far_send(PRIM_HOLD, 4'b0001);
          far_send(PRIM_CONT, 4'b0001);
          do begin
            @(posedge clk_tx);
            #0.01;
          end while (!(tx_k[0] == 4'b0001 && tx_data[0] == PRIM_ALIGN && g_port[0].u_tx.align_count == 8'd1));
          align_at = $realtime - 0.01;
          target = align_at + (256.0 - 4.0 + trial * 0.2) * TX_PERIOD;
          while ($realtime < target - 5.333 - 13.4) begin
            far_send($urandom, 4'b0000);
          end
          far_send(PRIM_R_IP, 4'b0001);
          far_send(PRIM_HOLD, 4'b0001);
          hold_sent_at = $realtime;
          found = 1'b0;
          holda_at = 0.0;
          for (int c = 0; c < 40 && !found; c++) begin
            @(posedge clk_tx);
            #0.01;
            if (tx_k[0] == 4'b0001 && tx_data[0] == PRIM_HOLDA) begin
              found = 1'b1;
              holda_at = $realtime - 0.01;
            end
          end
          if (!g_port[0].u_tx.sending) begin
            gap_missing++;
            $display("gap trial %0d: the held frame had ended", trial);
          end else if (!found) begin
            gap_missing++;
          end else begin
            latency = (holda_at - hold_sent_at) / TX_PERIOD;
            gap_trials++;
            if (latency > gap_worst) gap_worst = latency;
          end
          far_repeat(PRIM_R_IP, 20);
        end
        check(gap_missing == 0 && gap_trials > 0 && gap_worst <= 10.0,
              $sformatf("HOLD again after a one-Dword release answered with HOLDA within 10 clk_tx cycles (worst %.2f in %0d trials, %0d missing)",
                        gap_worst, gap_trials, gap_missing));
      end
      write_gap = 0;
      wait_sent(0, 400000, sent);
      check(sent, "held frame: EOF left the transmitter");
      wait (!writer_busy[0]);
      tx_cmd[0] = TX_SYNC;
      tx_cmd[1] = TX_SYNC;
      expect_frame(1, frame, 1'b1, 1'b0, "held frame");
    end

    // Check the link and pointer monitors
    check(gray_faults == 0, $sformatf("Gray pointers step one bit at a time (%0d faults)", gray_faults));
    for (int p = 0; p < 2; p++) begin
      check(align_worst_gap[p] <= 254 && align_worst_gap[p] > 0, $sformatf("port %0d: at most %0d Dwords between ALIGN pairs", p, align_worst_gap[p]));
      check(align_split[p] == 0, $sformatf("port %0d: no ALIGN pair split", p));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    failed++;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
