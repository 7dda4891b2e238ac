// Register and SPI unit testbench

`timescale 1ns/1ps

module shared_regs_tb;

  import pm_pkg::*;

  localparam real CORE_HALF_NS = 3.63635;
  localparam real SCK_HALF_NS = 20.0;
  localparam real SPI_SKEW_NS = 8.0;

  // Product and register numbers
  localparam logic [31:0] PRODUCT_ID        = 32'h0001_1B4B;
  localparam logic [15:0] REG_PRODUCT_ID    = 16'd0;
  localparam logic [15:0] REG_ERROR_INFO    = 16'd32;
  localparam logic [15:0] REG_DRIVE_POWER   = 16'd128;
  localparam logic [15:0] REG_PRESENCE      = 16'd129;
  localparam logic [15:0] REG_LED_CONTROL   = 16'd130;
  localparam logic [15:0] REG_BIST_STATUS   = 16'd131;
  localparam logic [15:0] REG_SSTATUS       = 16'd0;
  localparam logic [15:0] REG_SERROR        = 16'd1;
  localparam logic [15:0] REG_SCONTROL      = 16'd2;

  string break_name;
  int    passed;
  int    failed;

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic core_rst_n;

  initial clk = 1'b0;
  always #(CORE_HALF_NS) clk = ~clk;

  // Stimulus
  logic             spi_sck;
  logic             spi_cs_n;
  logic             spi_mosi;
  logic             spi_miso;
  logic             test_mode;
  logic             ctl_req_valid;
  logic [4:0][31:0] ctl_req_fis;
  logic             ctl_req_ready;
  logic             ctl_rsp_valid;
  logic [4:0][31:0] ctl_rsp_fis;
  logic             ctl_rsp_ready;
  logic [4:0]       port_link_up;
  logic [4:0][31:0] port_serror_set;
  logic [3:0]       drive_det_reset;
  logic [3:0]       drive_disable;
  logic [3:0]       drive_present_n;
  logic [3:0]       drive_power_en;
  logic [4:0]       led;
  logic             bist_done;
  logic [9:0]       bist_fail;

  // SPI crossing
  logic        spi_req_toggle;
  logic        spi_req_write;
  logic [3:0]  spi_req_port;
  logic [15:0] spi_req_register;
  logic [31:0] spi_req_wdata;
  logic        spi_ack_toggle;
  logic [31:0] spi_rdata;

  spi_target u_spi (
    .clk_spi          (spi_sck),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .spi_req_toggle   (spi_req_toggle),
    .spi_req_write    (spi_req_write),
    .spi_req_port     (spi_req_port),
    .spi_req_register (spi_req_register),
    .spi_req_wdata    (spi_req_wdata),
    .spi_ack_toggle   (spi_ack_toggle),
    .spi_rdata        (spi_rdata)
  );

  control_registers u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctl_req_valid    (ctl_req_valid),
    .ctl_req_fis      (ctl_req_fis),
    .ctl_req_ready    (ctl_req_ready),
    .ctl_rsp_valid    (ctl_rsp_valid),
    .ctl_rsp_fis      (ctl_rsp_fis),
    .ctl_rsp_ready    (ctl_rsp_ready),
    .spi_req_toggle   (spi_req_toggle),
    .spi_req_write    (spi_req_write),
    .spi_req_port     (spi_req_port),
    .spi_req_register (spi_req_register),
    .spi_req_wdata    (spi_req_wdata),
    .spi_ack_toggle   (spi_ack_toggle),
    .spi_rdata        (spi_rdata),
    .port_link_up     (port_link_up),
    .port_serror_set  (port_serror_set),
    .drive_det_reset  (drive_det_reset),
    .drive_disable    (drive_disable),
    .drive_present_n  (drive_present_n),
    .drive_power_en   (drive_power_en),
    .led              (led),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // Second copy driven straight at its SPI inputs, to place the crossing
  // toggle on an exact core cycle
  logic             direct_toggle;
  logic [15:0]      direct_register;
  logic [31:0]      direct_wdata;
  logic             direct_ack;
  logic [31:0]      direct_rdata;
  logic             direct_req_valid;
  logic [4:0][31:0] direct_req_fis;
  logic             direct_req_ready;
  logic             direct_rsp_valid;
  logic [4:0][31:0] direct_rsp_fis;
  logic [3:0]       direct_det_reset;
  logic [3:0]       direct_disable;
  logic [3:0]       direct_power_en;
  logic [4:0]       direct_led;

  control_registers u_regs_direct (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctl_req_valid    (direct_req_valid),
    .ctl_req_fis      (direct_req_fis),
    .ctl_req_ready    (direct_req_ready),
    .ctl_rsp_valid    (direct_rsp_valid),
    .ctl_rsp_fis      (direct_rsp_fis),
    .ctl_rsp_ready    (1'b1),
    .spi_req_toggle   (direct_toggle),
    .spi_req_write    (1'b1),
    .spi_req_port     (CONTROL_PORT),
    .spi_req_register (direct_register),
    .spi_req_wdata    (direct_wdata),
    .spi_ack_toggle   (direct_ack),
    .spi_rdata        (direct_rdata),
    .port_link_up     (5'd0),
    .port_serror_set  ('0),
    .drive_det_reset  (direct_det_reset),
    .drive_disable    (direct_disable),
    .drive_present_n  (4'hF),
    .drive_power_en   (direct_power_en),
    .led              (direct_led),
    .bist_done        (1'b0),
    .bist_fail        (10'd0)
  );

  // Checks
  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passed++;
      $display("  ok    %s = 0x%08h", name, seen);
    end else begin
      failed++;
      $display("  FAIL  %s = 0x%08h, expected 0x%08h", name, seen, expected);
    end
  endtask

  // Reset both domains
  // The SPI target takes the pad reset as it is; the core copy is released
  // on a clock edge, as its reset synchronizer would.
  task automatic apply_reset();
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #0.5;
    core_rst_n = 1'b1;
  endtask

  // SPI transfer, mode 0
  // MOSI and spi_cs_n change SPI_SKEW_NS after the falling edge, as the
  // slowest controller would; MISO is sampled on the rising edge.
  task automatic spi_transfer(input logic [7:0] bytes_out[], output logic [7:0] bytes_in[]);
    bytes_in = new[bytes_out.size()];
    #(SPI_SKEW_NS);
    spi_cs_n = 1'b0;
    foreach (bytes_out[index]) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        spi_mosi = bytes_out[index][bit_index];
        #(SCK_HALF_NS - SPI_SKEW_NS);
        spi_sck = 1'b1;
        bytes_in[index][bit_index] = spi_miso;
        #(SCK_HALF_NS);
        spi_sck = 1'b0;
        #(SPI_SKEW_NS);
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCK_HALF_NS);
  endtask

  task automatic spi_write(input logic [3:0] port, input logic [15:0] number, input logic [31:0] value);
    logic [7:0] bytes_out[];
    logic [7:0] bytes_in[];
    bytes_out = new[7];
    bytes_out[0] = {4'h0, port};
    bytes_out[1] = number[15:8];
    bytes_out[2] = number[7:0];
    bytes_out[3] = value[31:24];
    bytes_out[4] = value[23:16];
    bytes_out[5] = value[15:8];
    bytes_out[6] = value[7:0];
    spi_transfer(bytes_out, bytes_in);
  endtask

  task automatic spi_read(input logic [3:0] port, input logic [15:0] number, output logic [31:0] value);
    logic [7:0] bytes_out[];
    logic [7:0] bytes_in[];
    int         first;
    first = (break_name == "dummy") ? 3 : 4;
    bytes_out = new[first + 4];
    foreach (bytes_out[index]) begin
      bytes_out[index] = 8'h00;
    end
    bytes_out[0] = {4'h8, port};
    bytes_out[1] = number[15:8];
    bytes_out[2] = number[7:0];
    spi_transfer(bytes_out, bytes_in);
    value = {bytes_in[first], bytes_in[first + 1], bytes_in[first + 2], bytes_in[first + 3]};
  endtask

  // Port-15 bundles
  function automatic logic [4:0][31:0] h2d(input logic [7:0] command, input logic [3:0] port,
                                           input logic [15:0] number, input logic [31:0] value);
    logic [4:0][31:0] fis;
    fis[0] = {number[7:0], command, 1'b1, 3'b000, CONTROL_PORT, FIS_REG_H2D};
    fis[1] = {4'h0, port, value[31:24], value[23:16], value[15:8]};
    fis[2] = {number[15:8], 24'h0};
    fis[3] = {24'h0, value[7:0]};
    fis[4] = 32'h0;
    return fis;
  endfunction

  task automatic port15(input logic [4:0][31:0] request, output logic [4:0][31:0] answer);
    int waited;
    @(posedge clk);
    #0.5;
    ctl_req_fis = request;
    ctl_req_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!ctl_req_ready);
    #0.5;
    ctl_req_valid = 1'b0;
    ctl_req_fis = '0;
    ctl_rsp_ready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!ctl_rsp_valid && waited < 50);
    answer = ctl_rsp_fis;
    #0.5;
    ctl_rsp_ready = 1'b0;
    if (waited >= 50) begin
      answer = '1;
    end
  endtask

  // Check an answer and return its value
  task automatic check_answer(input string name, input logic [4:0][31:0] answer, input logic [3:0] port,
                              input logic [7:0] status, input logic [7:0] error, output logic [31:0] value);
    check({name, " D2H type, port field, I bit"}, {16'h0, answer[0][15:0]}, {16'h0, 1'b0, 1'b1, 2'b00, CONTROL_PORT, FIS_REG_D2H});
    check({name, " status"}, {24'h0, answer[0][23:16]}, {24'h0, status});
    check({name, " error"}, {24'h0, answer[0][31:24]}, {24'h0, error});
    check({name, " device field"}, {24'h0, answer[1][31:24]}, {28'h0, port});
    value = {answer[1][23:16], answer[1][15:8], answer[1][7:0], answer[3][7:0]};
  endtask

  // Tests
  task automatic test_spi_write_read();
    logic [31:0] value;
    $display("test spi_write_read");
    apply_reset();
    bist_done = 1'b1;
    bist_fail = 10'h2A5;
    spi_write(CONTROL_PORT, REG_LED_CONTROL, 32'h0000_000A);
    spi_read(CONTROL_PORT, REG_LED_CONTROL, value);
    check("SPI LED control read back", value, 32'h0000_000A);
    check("led pins", {27'h0, led}, 32'h0000_000A);
    spi_read(CONTROL_PORT, REG_PRODUCT_ID, value);
    check("SPI product id", value, PRODUCT_ID);
    spi_write(4'd3, REG_SCONTROL, 32'h0000_0304);
    spi_read(4'd3, REG_SCONTROL, value);
    check("SPI drive 3 SControl", value, 32'h0000_0304);
    check("drive_disable pins", {28'h0, drive_disable}, 32'h0000_0008);
    spi_read(CONTROL_PORT, REG_BIST_STATUS, value);
    check("SPI BIST status", value, 32'h0001_02A5);
    spi_read(4'd2, 16'd7, value);
    check("SPI unknown register reads zero", value, 32'h0);
  endtask

  task automatic test_spi_first_after_reset();
    logic [31:0] value;
    $display("test spi_first_after_reset");
    if (break_name == "first") begin
      rst_n = 1'b0;
      core_rst_n = 1'b0;
      fork
        begin
          #(2 * SCK_HALF_NS);
          rst_n = 1'b1;
          @(posedge clk);
          #0.5;
          core_rst_n = 1'b1;
        end
        spi_write(CONTROL_PORT, REG_DRIVE_POWER, 32'h0000_0005);
      join
    end else begin
      apply_reset();
      spi_write(CONTROL_PORT, REG_DRIVE_POWER, 32'h0000_0005);
    end
    spi_read(CONTROL_PORT, REG_DRIVE_POWER, value);
    check("first SPI write, drive power read back", value, 32'h0000_0005);
    check("drive_power_en pins", {28'h0, drive_power_en}, 32'h0000_0005);
    apply_reset();
    spi_read(CONTROL_PORT, REG_PRODUCT_ID, value);
    check("first SPI read, product id", value, PRODUCT_ID);
  endtask

  task automatic test_spi_unanswered();
    logic [31:0] value;
    $display("test spi_unanswered");
    apply_reset();
    core_rst_n = 1'b0;
    spi_read(CONTROL_PORT, REG_PRODUCT_ID, value);
    check("SPI read with the core held in reset", value, 32'hFFFF_FFFF);
    @(posedge clk);
    #0.5;
    core_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    spi_read(CONTROL_PORT, REG_PRODUCT_ID, value);
    check("SPI read once the core is back", value, PRODUCT_ID);
  endtask

  task automatic test_port15();
    logic [4:0][31:0] answer;
    logic [31:0]      value;
    logic [7:0]       write_command;
    $display("test port15");
    apply_reset();
    write_command = (break_name == "port15") ? 8'hE9 : CMD_WRITE_PM;
    port_link_up = 5'b00100;
    repeat (2) @(posedge clk);
    #0.5;
    check("drive_power_en after reset", {28'h0, drive_power_en}, 32'h0000_000F);
    check("led after reset", {27'h0, led}, 32'h0000_0008);

    port15(h2d(write_command, CONTROL_PORT, REG_LED_CONTROL, 32'h0000_0011), answer);
    check_answer("WRITE LED control", answer, CONTROL_PORT, 8'h50, 8'h00, value);
    check("WRITE LED control echoed value", value, 32'h0000_0011);
    port15(h2d(CMD_READ_PM, CONTROL_PORT, REG_LED_CONTROL, 32'h0), answer);
    check_answer("READ LED control", answer, CONTROL_PORT, 8'h50, 8'h00, value);
    check("READ LED control value", value, 32'h0000_0011);
    check("led pins", {27'h0, led}, 32'h0000_0019);

    port15(h2d(CMD_READ_PM, CONTROL_PORT, REG_PRODUCT_ID, 32'h0), answer);
    check_answer("READ product id", answer, CONTROL_PORT, 8'h50, 8'h00, value);
    check("READ product id value", value, PRODUCT_ID);

    port15(h2d(CMD_READ_PM, 4'd2, REG_SSTATUS, 32'h0), answer);
    check_answer("READ drive 2 SStatus", answer, 4'd2, 8'h50, 8'h00, value);
    check("READ drive 2 SStatus value", value, 32'h0000_0123);
    port15(h2d(CMD_READ_PM, 4'd0, REG_SSTATUS, 32'h0), answer);
    check_answer("READ drive 0 SStatus", answer, 4'd0, 8'h50, 8'h00, value);
    check("READ drive 0 SStatus value", value, 32'h0);

    port15(h2d(CMD_READ_PM, 4'd2, REG_SCONTROL, 32'h0), answer);
    check_answer("READ drive 2 SControl", answer, 4'd2, 8'h50, 8'h00, value);
    check("READ drive 2 SControl reset value", value, 32'h0000_0300);
    port15(h2d(write_command, 4'd2, REG_SCONTROL, 32'h0000_0301), answer);
    check_answer("WRITE drive 2 SControl", answer, 4'd2, 8'h50, 8'h00, value);
    check("drive_det_reset pins", {28'h0, drive_det_reset}, 32'h0000_0004);

    // set and clear SError bits, which the ports set only at 25, 21, 10 and 9
    @(posedge clk);
    #0.5;
    port_serror_set[2] = 32'h0220_0600;
    @(posedge clk);
    #0.5;
    port_serror_set[2] = '0;
    port15(h2d(CMD_READ_PM, CONTROL_PORT, REG_ERROR_INFO, 32'h0), answer);
    check_answer("READ error info", answer, CONTROL_PORT, 8'h50, 8'h00, value);
    check("READ error info value", value, 32'h0000_0004);
    port15(h2d(CMD_READ_PM, 4'd2, REG_SERROR, 32'h0), answer);
    check_answer("READ drive 2 SError", answer, 4'd2, 8'h50, 8'h00, value);
    check("READ drive 2 SError, four bits set", value, 32'h0220_0600);
    port15(h2d(write_command, 4'd2, REG_SERROR, 32'h0020_0200), answer);
    check_answer("WRITE drive 2 SError", answer, 4'd2, 8'h50, 8'h00, value);
    port15(h2d(CMD_READ_PM, 4'd2, REG_SERROR, 32'h0), answer);
    check_answer("READ drive 2 SError", answer, 4'd2, 8'h50, 8'h00, value);
    check("READ drive 2 SError after clear", value, 32'h0200_0400);
    port15(h2d(write_command, 4'd2, REG_SERROR, 32'h0200_0400), answer);
    check_answer("WRITE drive 2 SError", answer, 4'd2, 8'h50, 8'h00, value);

    // presence pins through the synchronizer
    drive_present_n = 4'b1010;
    repeat (4) @(posedge clk);
    port15(h2d(CMD_READ_PM, CONTROL_PORT, REG_PRESENCE, 32'h0), answer);
    check_answer("READ presence", answer, CONTROL_PORT, 8'h50, 8'h00, value);
    check("READ presence value", value, 32'h0000_0005);

    // unknown register and port
    port15(h2d(CMD_READ_PM, CONTROL_PORT, 16'd3, 32'h0), answer);
    check_answer("READ unknown GSCR", answer, CONTROL_PORT, 8'h51, 8'h04, value);
    port15(h2d(CMD_READ_PM, 4'd7, REG_SSTATUS, 32'h0), answer);
    check_answer("READ unknown port", answer, 4'd7, 8'h51, 8'h04, value);
    port_link_up = '0;
    drive_present_n = 4'hF;
  endtask

  // Port-15 and SPI writes to one register, the port-15 request offset
  // by a number of core cycles from the SPI toggle.
  task automatic same_cycle_run(input int offset, output logic [31:0] value, output int order);
    int spi_cycle;
    int ctl_cycle;
    int cycle;
    direct_toggle = 1'b0;
    apply_reset();
    repeat (8) @(posedge clk);
    #0.5;
    direct_register = REG_LED_CONTROL;
    direct_wdata = 32'h0000_0015;
    direct_req_fis = h2d(CMD_WRITE_PM, CONTROL_PORT, REG_LED_CONTROL, 32'h0000_000A);
    spi_cycle = -1;
    ctl_cycle = -1;
    fork
      begin
        repeat (8) @(posedge clk);
        #0.5;
        direct_toggle = 1'b1;
      end
      begin
        repeat (8 + offset) @(posedge clk);
        #0.5;
        direct_req_valid = 1'b1;
        @(posedge clk);
        #0.5;
        direct_req_valid = 1'b0;
      end
      begin
        for (cycle = 0; cycle < 30; cycle++) begin
          @(posedge clk);
          if (u_regs_direct.spi_pending && spi_cycle < 0) begin
            spi_cycle = cycle;
          end
          if (u_regs_direct.ctl_pending && ctl_cycle < 0) begin
            ctl_cycle = cycle;
          end
        end
      end
    join
    value = {27'h0, direct_led};
    order = (ctl_cycle < spi_cycle) ? -1 : ((ctl_cycle == spi_cycle) ? 0 : 1);
  endtask

  task automatic test_same_cycle();
    logic [31:0] value;
    int          order;
    int          same_seen;
    int          first_offset;
    $display("test same_cycle");
    same_seen = 0;
    first_offset = (break_name == "same") ? 4 : 0;
    for (int offset = first_offset; offset <= 4; offset++) begin
      same_cycle_run(offset, value, order);
      if (order == 0) begin
        same_seen++;
        check($sformatf("offset %0d, same cycle, SPI value stands", offset), value, 32'h0000_0015);
      end else if (order < 0) begin
        check($sformatf("offset %0d, port 15 first, SPI value stands", offset), value, 32'h0000_0015);
      end else begin
        check($sformatf("offset %0d, SPI first, port-15 value stands", offset), value, 32'h0000_000A);
      end
    end
    check("offsets that met in one cycle", same_seen, 32'd1);
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL  watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("break=%s", break_name)) begin
      break_name = "";
    end
    if (break_name != "") begin
      $display("input broken on purpose: %s", break_name);
    end
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    ctl_req_valid = 1'b0;
    ctl_req_fis = '0;
    ctl_rsp_ready = 1'b0;
    port_link_up = '0;
    port_serror_set = '0;
    drive_present_n = 4'hF;
    bist_done = 1'b0;
    bist_fail = '0;
    direct_toggle = 1'b0;
    direct_register = '0;
    direct_wdata = '0;
    direct_req_valid = 1'b0;
    direct_req_fis = '0;

    test_spi_write_read();
    test_spi_first_after_reset();
    test_spi_unanswered();
    test_port15();
    test_same_cycle();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
