// Memory BIST unit testbench

`timescale 1ns/1ps

module shared_mbist_tb;

  localparam real CORE_HALF_NS = 3.63635;
  localparam real LINK_HALF_NS = 6.6665;
  localparam int  STUCK_BUFFER = 6;
  localparam int  STUCK_ADDRESS = 77;
  localparam int  STUCK_BIT = 13;

  // March C- is ten operations an address on each port, plus the pipeline
  localparam int RUN_CYCLES = 2 * 10 * 256;
  localparam int DONE_LIMIT = RUN_CYCLES + 40;

  string break_name;
  int    passed;
  int    failed;

  logic clk;
  logic link_clk;
  logic rst_n;
  logic bist_mode;

  initial clk = 1'b0;
  always #(CORE_HALF_NS) clk = ~clk;

  initial link_clk = 1'b0;
  always #(LINK_HALF_NS) link_clk = ~link_clk;

  // Sequencer
  logic       bist_en;
  logic       step_valid;
  logic       step_port_b;
  logic       step_write;
  logic       step_read;
  logic [7:0] step_addr;
  logic       step_data_one;
  logic [9:0] collar_fail;
  logic       bist_done;
  logic [9:0] bist_fail;

  mbist_controller u_controller (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .bist_en       (bist_en),
    .step_valid    (step_valid),
    .step_port_b   (step_port_b),
    .step_write    (step_write),
    .step_read     (step_read),
    .step_addr     (step_addr),
    .step_data_one (step_data_one),
    .collar_fail   (collar_fail),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Ten buffers, receive buffers on even bits, transmit buffers on odd bits
  for (genvar index = 0; index < 10; index++) begin : g_memory
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_dout;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_dout;
    logic [31:0] rd_data;

    mbist_collar u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .bist_en       (bist_en),
      .step_valid    (step_valid),
      .step_port_b   (step_port_b),
      .step_write    (step_write),
      .step_read     (step_read),
      .step_addr     (step_addr),
      .step_data_one (step_data_one),
      .bist_a_men    (a_men),
      .bist_a_wen    (a_wen),
      .bist_a_ren    (a_ren),
      .bist_a_addr   (a_addr),
      .bist_a_din    (a_din),
      .bist_a_dout   (a_dout),
      .bist_b_men    (b_men),
      .bist_b_wen    (b_wen),
      .bist_b_ren    (b_ren),
      .bist_b_addr   (b_addr),
      .bist_b_din    (b_din),
      .bist_b_dout   (b_dout),
      .fail          (collar_fail[index])
    );

    fis_buffer #(
      .WRITE_ON_CORE (index % 2)
    ) u_buffer (
      .bist_mode   (bist_mode),
      .test_mode   (1'b0),
      .clk_core    (clk),
      .clk_wr_func ((index % 2) ? clk : link_clk),
      .clk_rd_func ((index % 2) ? link_clk : clk),
      .wr_en       (1'b0),
      .wr_addr     (8'd0),
      .wr_data     (32'd0),
      .rd_en       (1'b0),
      .rd_addr     (8'd0),
      .rd_data     (rd_data),
      .bist_en     (bist_en),
      .bist_a_men  (a_men),
      .bist_a_wen  (a_wen),
      .bist_a_ren  (a_ren),
      .bist_a_addr (a_addr),
      .bist_a_din  (a_din),
      .bist_a_dout (a_dout),
      .bist_b_men  (b_men),
      .bist_b_wen  (b_wen),
      .bist_b_ren  (b_ren),
      .bist_b_addr (b_addr),
      .bist_b_din  (b_din),
      .bist_b_dout (b_dout)
    );
  end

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

  // Run the BIST from a reset and time it
  task automatic run_bist(input logic mode, output int cycles);
    bist_mode = mode;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    cycles = 0;
    while (!bist_done && cycles < DONE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
  endtask

  // Stick one cell of one buffer at one
  // The simulator cannot force one element of the model's array, so the
  // cell is set again on every falling edge, between the macro's clock edges.
  logic stuck;

  initial stuck = 1'b0;

  always @(negedge clk) begin
    if (stuck) begin
      g_memory[STUCK_BUFFER].u_buffer.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[STUCK_ADDRESS][STUCK_BIT] = 1'b1;
    end
  end

  task automatic stick_bit();
    $display("  cell %0d bit %0d of buffer %0d stuck at one", STUCK_ADDRESS, STUCK_BIT, STUCK_BUFFER);
    stuck = 1'b1;
  endtask

  task automatic free_bit();
    stuck = 1'b0;
  endtask

  // Tests
  task automatic test_idle_without_mode();
    int cycles;
    $display("test idle_without_mode");
    run_bist(1'b0, cycles);
    check("bist_done stays low", {31'h0, bist_done}, 32'h0);
    check("bist_en stays low", {31'h0, bist_en}, 32'h0);
    check("no step issued", {31'h0, step_valid}, 32'h0);
  endtask

  task automatic test_pass();
    int cycles;
    $display("test pass");
    if (break_name == "pass") begin
      stick_bit();
    end
    run_bist(1'b1, cycles);
    check("bist_done", {31'h0, bist_done}, 32'h1);
    check("bist_fail", {22'h0, bist_fail}, 32'h0);
    check("run within one operation a cycle", {31'h0, cycles <= RUN_CYCLES + 20}, 32'h1);
    $display("  done after %0d core cycles", cycles);
    free_bit();
  endtask

  task automatic test_stuck();
    int cycles;
    $display("test stuck");
    if (break_name != "stuck") begin
      stick_bit();
    end
    run_bist(1'b1, cycles);
    check("bist_done", {31'h0, bist_done}, 32'h1);
    check("bist_fail", {22'h0, bist_fail}, 32'h1 << STUCK_BUFFER);
    free_bit();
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
    bist_mode = 1'b0;

    test_idle_without_mode();
    test_pass();
    test_stuck();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
