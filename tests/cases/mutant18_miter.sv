// Switch miter for mutant 18

// kit clock mux cell as a plain mux for the solver
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module mutant18_miter
  import pm_pkg::*;
#(
  parameter bit FUNCTIONAL_PINS = 1'b1,
  parameter bit CLOCK_RATIO     = 1'b1
) (
  // pins
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             bist_mode,
  input  logic             test_clk,
  input  logic             core_clk_in,
  input  logic             host_rx_clk_in,
  input  logic             tx_clk_in,
  input  logic             host_phy_ready,
  input  logic [31:0]      host_rx_data,
  input  logic [3:0]       host_rx_k,

  // drive ports, the control port and the host receive side, all free
  input  logic [3:0]       drive_up,
  input  logic [4:0]       head_valid,
  input  logic [4:0]       head_is_data,
  input  logic [4:0][3:0]  head_port,
  input  logic [4:0]       src_valid,
  input  logic [4:0]       src_end,
  input  logic [4:0]       src_first,
  input  logic [4:0]       src_crc_bad,
  input  logic [4:0]       src_cut,
  input  logic [4:0][31:0] src_data,
  input  logic [3:0]       drive_sink_room,
  input  logic [3:0]       drive_sink_busy,
  input  logic [3:0]       drive_grant,
  input  logic [3:0]       drive_refuse,
  input  logic [3:0]       drive_answer_valid,
  input  logic [3:0]       drive_answer_ok,
  input  logic             ctl_req_ready,
  input  logic             ctl_rsp_valid,
  input  logic [4:0][31:0] ctl_rsp_fis,
  input  logic [2:0]       host_rx_mark_rd_gray,
  input  logic [8:0]       host_rx_rd_ptr_gray,
  input  logic             host_rx_can_accept,
  input  logic             host_local_answer_valid,
  input  logic             host_local_answer_ok,
  input  logic [31:0]      host_tx_buf_rd_data
);

  // clocks as in the core
  logic clk_core;
  logic clk_rx;
  logic clk_tx;

  clock_mux u_clk_core_mux (
    .clk_a    (core_clk_in),
    .clk_b    (test_clk),
    .select_b (test_mode),
    .clk_out  (clk_core)
  );

  clock_mux u_clk_rx_mux (
    .clk_a    (host_rx_clk_in),
    .clk_b    (test_clk),
    .select_b (test_mode),
    .clk_out  (clk_rx)
  );

  clock_mux u_clk_tx_mux (
    .clk_a    (tx_clk_in),
    .clk_b    (test_clk),
    .select_b (test_mode),
    .clk_out  (clk_tx)
  );

  // resets and port up as in the core
  logic core_rst_n;
  logic host_link_reset;
  logic host_rx_rst_n;
  logic host_tx_rst_n;
  logic host_ready_sync;
  logic [4:0] port_up;

  reset_synchronizer u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  assign host_link_reset = !host_phy_ready || bist_mode;

  reset_synchronizer u_rx_reset (
    .clk       (clk_rx),
    .rst_in_n  (rst_n && !host_link_reset),
    .test_mode (test_mode),
    .rst_out_n (host_rx_rst_n)
  );

  reset_synchronizer u_tx_reset (
    .clk       (clk_tx),
    .rst_in_n  (rst_n && !host_link_reset),
    .test_mode (test_mode),
    .rst_out_n (host_tx_rst_n)
  );

  synchronizer u_ready_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (host_phy_ready),
    .q     (host_ready_sync)
  );

  assign port_up[HOST] = host_ready_sync && !bist_mode;
  assign port_up[3:0]  = drive_up & {4{port_up[HOST]}};

  // host receive primitive path
  logic [3:0] host_rx_prim;
  logic [3:0] host_rx_prim_sync;
  logic       host_far_hold;
  logic       host_hold_request;

  rx_front_end u_rx_front_end (
    .clk             (clk_rx),
    .rst_n           (host_rx_rst_n),
    .line_rst_n      (host_rx_rst_n),
    .rx_data         (host_rx_data),
    .rx_k            (host_rx_k),
    .buf_wr_en       (),
    .buf_wr_addr     (),
    .buf_wr_data     (),
    .rx_wr_ptr_gray  (),
    .rx_mark_wr_gray (),
    .rx_mark         (),
    .rx_mark_rd_gray (host_rx_mark_rd_gray),
    .rx_rd_ptr_gray  (host_rx_rd_ptr_gray),
    .rx_prim         (host_rx_prim),
    .far_hold        (host_far_hold),
    .hold_request    (host_hold_request)
  );

  for (genvar i = 0; i < 4; i++) begin : g_rx_prim_sync
    synchronizer u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (host_rx_prim[i]),
      .q     (host_rx_prim_sync[i])
    );
  end

  // host transmit path: the frame engine's transmit side, the back end and
  // the crossings between them
  logic [4:0]       sink_room;
  logic [4:0]       sink_busy;
  logic             host_tx_frame_queued;
  logic [8:0]       host_tx_wr_ptr_gray;
  logic [2:0]       host_tx_mark_wr_gray;
  logic [3:0][9:0]  host_tx_mark;
  logic [2:0]       host_tx_mark_rd_gray;
  logic [8:0]       host_tx_free_ptr_gray;
  logic [2:0]       host_tx_mark_rd_gray_sync;
  logic [8:0]       host_tx_free_ptr_gray_sync;
  logic             host_tx_sent_toggle;
  logic             host_tx_sent_toggle_sync;
  logic [3:0]       host_tx_cmd;
  logic             host_tx_ack_toggle;
  logic             host_tx_ack_retry;
  logic [4:0]       sink_valid;
  logic [4:0]       sink_end;
  logic [4:0]       sink_first;
  logic [4:0]       sink_is_data;
  logic [4:0]       sink_crc_bad;
  logic [4:0][31:0] sink_data;

  assign sink_room[3:0] = drive_sink_room;
  assign sink_busy[3:0] = drive_sink_busy;

  frame_engine #(
    .PORT_INDEX       (HOST),
    .DESCRIPTOR_DEPTH (4)
  ) u_host_frame_engine (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .port_reset            (!port_up[HOST]),
    .rx_rd_en              (),
    .rx_rd_addr            (),
    .rx_rd_data            ('0),
    .rx_wr_ptr_gray_sync   ('0),
    .rx_mark_wr_gray_sync  ('0),
    .rx_mark               ('0),
    .rx_mark_rd_gray       (),
    .rx_rd_ptr_gray        (),
    .tx_wr_en              (),
    .tx_wr_addr            (),
    .tx_wr_data            (),
    .tx_wr_ptr_gray        (host_tx_wr_ptr_gray),
    .tx_mark_wr_gray       (host_tx_mark_wr_gray),
    .tx_mark               (host_tx_mark),
    .tx_mark_rd_gray_sync  (host_tx_mark_rd_gray_sync),
    .tx_free_ptr_gray_sync (host_tx_free_ptr_gray_sync),
    .rx_can_accept         (),
    .rx_answer_valid       (),
    .rx_answer_ok          (),
    .tx_frame_queued       (host_tx_frame_queued),
    .drive_ready           (port_up[3:0]),
    .head_valid            (),
    .head_is_data          (),
    .head_port             (),
    .forward_start         (1'b0),
    .pull                  (1'b0),
    .out_valid             (),
    .out_end               (),
    .out_first             (),
    .out_crc_bad           (),
    .out_cut               (),
    .out_data              (),
    .in_valid              (sink_valid[HOST]),
    .in_end                (sink_end[HOST]),
    .in_first              (sink_first[HOST]),
    .in_is_data            (sink_is_data[HOST]),
    .in_crc_bad            (sink_crc_bad[HOST]),
    .in_data               (sink_data[HOST]),
    .sink_room             (sink_room[HOST]),
    .sink_busy             (sink_busy[HOST]),
    .serror_set            ()
  );

  tx_back_end u_host_tx_back_end (
    .clk              (clk_tx),
    .rst_n            (host_tx_rst_n),
    .tx_data          (),
    .tx_k             (),
    .buf_rd_en        (),
    .buf_rd_addr      (),
    .buf_rd_data      (host_tx_buf_rd_data),
    .tx_wr_ptr_gray   (host_tx_wr_ptr_gray),
    .tx_mark_wr_gray  (host_tx_mark_wr_gray),
    .tx_mark          (host_tx_mark),
    .tx_mark_rd_gray  (host_tx_mark_rd_gray),
    .tx_free_ptr_gray (host_tx_free_ptr_gray),
    .tx_cmd           (host_tx_cmd),
    .tx_ack_toggle    (host_tx_ack_toggle),
    .tx_ack_retry     (host_tx_ack_retry),
    .tx_sent_toggle   (host_tx_sent_toggle),
    .far_hold         (host_far_hold),
    .hold_request     (host_hold_request)
  );

  for (genvar i = 0; i < 3; i++) begin : g_tx_mark_rd_sync
    synchronizer u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (host_tx_mark_rd_gray[i]),
      .q     (host_tx_mark_rd_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 9; i++) begin : g_tx_free_ptr_sync
    synchronizer u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (host_tx_free_ptr_gray[i]),
      .q     (host_tx_free_ptr_gray_sync[i])
    );
  end

  synchronizer u_tx_sent_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (host_tx_sent_toggle),
    .q     (host_tx_sent_toggle_sync)
  );

  // host link control, driven by the original switch
  logic [4:0] data_request;
  logic [4:0] pass_answer_valid;
  logic [4:0] pass_answer_ok;
  logic       host_grant;
  logic       host_refuse;
  logic       host_answer_valid;
  logic       host_answer_ok;

  link_control #(
    .DEVICE_END (1'b1)
  ) u_host_link_control (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .port_reset          (!port_up[HOST]),
    .rx_prim_sync        (host_rx_prim_sync),
    .tx_cmd              (host_tx_cmd),
    .tx_ack_toggle       (host_tx_ack_toggle),
    .tx_ack_retry        (host_tx_ack_retry),
    .tx_sent_toggle_sync (host_tx_sent_toggle_sync),
    .rx_can_accept       (host_rx_can_accept),
    .rx_answer_valid     (host_local_answer_valid || pass_answer_valid[HOST]),
    .rx_answer_ok        (host_local_answer_valid ? host_local_answer_ok : pass_answer_ok[HOST]),
    .tx_frame_queued     (host_tx_frame_queued),
    .sink_busy           (sink_busy[HOST]),
    .data_request        (data_request[HOST]),
    .data_grant          (host_grant),
    .data_refuse         (host_refuse),
    .tx_answer_valid     (host_answer_valid),
    .tx_answer_ok        (host_answer_ok),
    .lost_fis            ()
  );

  // original and mutated switch on the same inputs
  logic [4:0] data_grant;
  logic [4:0] data_refuse;
  logic [4:0] tx_answer_valid;
  logic [4:0] tx_answer_ok;

  assign data_grant      = {host_grant, drive_grant};
  assign data_refuse     = {host_refuse, drive_refuse};
  assign tx_answer_valid = {host_answer_valid, drive_answer_valid};
  assign tx_answer_ok    = {host_answer_ok, drive_answer_ok};

  logic [403:0] original_out;
  logic [403:0] mutant_out;

  pm_switch u_original (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .port_active       (port_up),
    .head_valid        (head_valid),
    .head_is_data      (head_is_data),
    .head_port         (head_port),
    .forward_start     (original_out[4:0]),
    .pull              (original_out[9:5]),
    .src_valid         (src_valid),
    .src_end           (src_end),
    .src_first         (src_first),
    .src_crc_bad       (src_crc_bad),
    .src_cut           (src_cut),
    .src_data          (src_data),
    .sink_valid        (original_out[14:10]),
    .sink_end          (original_out[19:15]),
    .sink_first        (original_out[24:20]),
    .sink_is_data      (original_out[29:25]),
    .sink_crc_bad      (original_out[34:30]),
    .sink_data         (original_out[194:35]),
    .sink_room         (sink_room),
    .sink_busy         (sink_busy),
    .data_request      (original_out[199:195]),
    .data_grant        (data_grant),
    .data_refuse       (data_refuse),
    .tx_answer_valid   (tx_answer_valid),
    .tx_answer_ok      (tx_answer_ok),
    .pass_answer_valid (original_out[204:200]),
    .pass_answer_ok    (original_out[209:205]),
    .ctl_req_valid     (original_out[210]),
    .ctl_req_fis       (original_out[370:211]),
    .ctl_req_ready     (ctl_req_ready),
    .ctl_rsp_valid     (ctl_rsp_valid),
    .ctl_rsp_fis       (ctl_rsp_fis),
    .ctl_rsp_ready     (original_out[371]),
    .host_serror_set   (original_out[403:372])
  );

  pm_switch_mutant u_mutant (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .port_active       (port_up),
    .head_valid        (head_valid),
    .head_is_data      (head_is_data),
    .head_port         (head_port),
    .forward_start     (mutant_out[4:0]),
    .pull              (mutant_out[9:5]),
    .src_valid         (src_valid),
    .src_end           (src_end),
    .src_first         (src_first),
    .src_crc_bad       (src_crc_bad),
    .src_cut           (src_cut),
    .src_data          (src_data),
    .sink_valid        (mutant_out[14:10]),
    .sink_end          (mutant_out[19:15]),
    .sink_first        (mutant_out[24:20]),
    .sink_is_data      (mutant_out[29:25]),
    .sink_crc_bad      (mutant_out[34:30]),
    .sink_data         (mutant_out[194:35]),
    .sink_room         (sink_room),
    .sink_busy         (sink_busy),
    .data_request      (mutant_out[199:195]),
    .data_grant        (data_grant),
    .data_refuse       (data_refuse),
    .tx_answer_valid   (tx_answer_valid),
    .tx_answer_ok      (tx_answer_ok),
    .pass_answer_valid (mutant_out[204:200]),
    .pass_answer_ok    (mutant_out[209:205]),
    .ctl_req_valid     (mutant_out[210]),
    .ctl_req_fis       (mutant_out[370:211]),
    .ctl_req_ready     (ctl_req_ready),
    .ctl_rsp_valid     (ctl_rsp_valid),
    .ctl_rsp_fis       (ctl_rsp_fis),
    .ctl_rsp_ready     (mutant_out[371]),
    .host_serror_set   (mutant_out[403:372])
  );

  assign sink_valid        = original_out[14:10];
  assign sink_end          = original_out[19:15];
  assign sink_first        = original_out[24:20];
  assign sink_is_data      = original_out[29:25];
  assign sink_crc_bad      = original_out[34:30];
  assign sink_data         = original_out[194:35];
  assign data_request      = original_out[199:195];
  assign pass_answer_valid = original_out[204:200];
  assign pass_answer_ok    = original_out[209:205];

  // start in reset, functional pins and clock ratio
  logic started;

  mutant18_steps u_steps (
    .functional_pins (FUNCTIONAL_PINS),
    .clock_ratio     (CLOCK_RATIO),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bist_mode       (bist_mode),
    .core_clk_in     (core_clk_in),
    .host_rx_clk_in  (host_rx_clk_in),
    .started         (started)
  );

  // outputs equal
  always @* begin
    if (started) begin
      assert (original_out == mutant_out);
    end
  end

endmodule
