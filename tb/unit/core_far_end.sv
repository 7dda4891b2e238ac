// Far end of one link for the core testbench

module core_far_end #(
  parameter bit IS_HOST = 1'b0,
  parameter int PORT    = 0
) (
  input  logic        link_clk,
  input  logic        dut_clk,
  input  logic        enable,
  output logic [31:0] to_dut_data,
  output logic [3:0]  to_dut_k,
  input  logic [31:0] from_dut_data,
  input  logic [3:0]  from_dut_k
);

  localparam logic [31:0] ALIGN = 32'h7B4A4ABC;
  localparam logic [31:0] CONT  = 32'h9999AA7C;
  localparam logic [31:0] DMAT  = 32'h3636B57C;
  localparam logic [31:0] EOF   = 32'hD5D5B57C;
  localparam logic [31:0] HOLD  = 32'hD5D5AA7C;
  localparam logic [31:0] HOLDA = 32'h9595AA7C;
  localparam logic [31:0] R_ERR = 32'h5656B57C;
  localparam logic [31:0] R_IP  = 32'h5555B57C;
  localparam logic [31:0] R_OK  = 32'h3535B57C;
  localparam logic [31:0] R_RDY = 32'h4A4A957C;
  localparam logic [31:0] SOF   = 32'h3737B57C;
  localparam logic [31:0] SYNC  = 32'hB5B5957C;
  localparam logic [31:0] WTRM  = 32'h5858B57C;
  localparam logic [31:0] X_RDY = 32'h5757B57C;

  // ---------------------------------------------------------------------
  // Reference arithmetic, bit by bit
  // ---------------------------------------------------------------------

  function automatic logic [31:0] crc_over(input logic [31:0] words[$]);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'h52325032;
    foreach (words[n]) begin
      for (int i = 31; i >= 0; i--) begin
        feedback = crc[31] ^ words[n][i];
        crc = {crc[30:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 32'h04C11DB7;
        end
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] scramble_mask(input logic [15:0] state);
    logic [31:0] word;
    logic [15:0] lfsr;
    lfsr = state;
    for (int i = 0; i < 32; i++) begin
      word[i] = lfsr[15];
      lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'hA011 : 16'h0000);
    end
    return word;
  endfunction

  function automatic logic [15:0] scramble_step(input logic [15:0] state);
    logic [15:0] lfsr;
    lfsr = state;
    for (int i = 0; i < 32; i++) begin
      lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'hA011 : 16'h0000);
    end
    return lfsr;
  endfunction

  function automatic logic [31:0] scramble_word_first();
    return scramble_mask(16'hFFFF);
  endfunction

  // ---------------------------------------------------------------------
  // Queues seen by the testbench
  // ---------------------------------------------------------------------

  typedef logic [31:0] dword_queue_t[$];

  class frame_t;
    logic [31:0] words[$];
    bit          crc_ok;
    bit          corrupt;
    logic [35:0] stream[$];
  endclass

  frame_t send_queue[$];
  frame_t received[$];
  int     answers_ok;
  int     answers_err;
  int     force_errors;
  int     force_data_errors;
  int     frames_aborted;
  int     answers_sync;

  // A stream frame waits after R_RDY, sending X_RDY, until the gate opens
  bit     stream_gate;
  bit     stream_waiting;

  // slot counts on each direction, for throughput
  bit     measure;
  longint send_slots;
  longint send_frame_slots;
  longint take_slots;
  longint take_frame_slots;

  function automatic void queue_frame(input dword_queue_t words, input bit corrupt);
    frame_t frame;
    frame = new();
    frame.words   = words;
    frame.corrupt = corrupt;
    send_queue.push_back(frame);
  endfunction

  // Queue a frame sent Dword by Dword from SOF to EOF ({k, data} each), with
  // HOLD or DMAT placed before the FIS Dword at hold_at or cut_at.
  // hold_cont sends the HOLD slots as HOLD, HOLD, CONT, junk and a last HOLD.
  function automatic void queue_stream(input dword_queue_t words, input int hold_at, input int hold_slots,
                                       input bit hold_cont, input int cut_at, input int cut_slots);
    frame_t      frame;
    logic [31:0] data[$];
    logic [15:0] scrambler;
    frame = new();
    frame.words = words;
    data = words;
    data.push_back(crc_over(words));
    scrambler = 16'hFFFF;
    frame.stream.push_back({4'b0001, SOF});
    foreach (data[i]) begin
      if (i == hold_at) begin
        for (int n = 0; n < hold_slots; n++) begin
          if (hold_cont && n == 2 && hold_slots > 4) begin
            frame.stream.push_back({4'b0001, CONT});
          end else if (hold_cont && n > 2 && n < hold_slots - 1 && hold_slots > 4) begin
            frame.stream.push_back({4'b0000, 32'($urandom())});
          end else begin
            frame.stream.push_back({4'b0001, HOLD});
          end
        end
      end
      if (i == cut_at) begin
        for (int n = 0; n < cut_slots; n++) begin
          frame.stream.push_back({4'b0001, DMAT});
        end
      end
      frame.stream.push_back({4'b0000, data[i] ^ scramble_mask(scrambler)});
      scrambler = scramble_step(scrambler);
    end
    frame.stream.push_back({4'b0001, EOF});
    send_queue.push_back(frame);
  endfunction

  // ---------------------------------------------------------------------
  // Receive side, on the DUT transmit clock
  // ---------------------------------------------------------------------

  logic [31:0] seen_prim;
  logic        cont_active;
  logic        taking;
  logic [15:0] take_scrambler;
  frame_t      take_frame;
  logic        take_done;
  logic        take_started;

  initial begin
    seen_prim    = SYNC;
    cont_active  = 1'b0;
    taking       = 1'b0;
    take_done    = 1'b0;
    take_started = 1'b0;
    received     = {};
    answers_ok   = 0;
    answers_err  = 0;
    force_errors = 0;
    force_data_errors = 0;
    frames_aborted = 0;
    answers_sync = 0;
    stream_gate  = 1'b1;
    stream_waiting = 1'b0;
    measure      = 1'b0;
    send_slots   = 0;
    send_frame_slots = 0;
    take_slots   = 0;
    take_frame_slots = 0;
  end

  always @(posedge dut_clk) begin
    if (from_dut_k == 4'b0001 && from_dut_data == ALIGN) begin
      // dropped wherever it stands
    end else begin
      if (measure) begin
        take_slots++;
        if (taking || (from_dut_k == 4'b0001 && from_dut_data == SOF)) begin
          if (!(from_dut_k == 4'b0001 && (from_dut_data == HOLD || from_dut_data == HOLDA || from_dut_data == CONT)) && !(from_dut_k == 4'b0000 && cont_active)) begin
            take_frame_slots++;
          end
        end
      end

      if (from_dut_k == 4'b0001) begin
        if (from_dut_data == CONT) begin
          cont_active = 1'b1;
        end else begin
          cont_active = 1'b0;
          seen_prim   = from_dut_data;
          if (from_dut_data == SOF) begin
            taking         = 1'b1;
            take_scrambler = 16'hFFFF;
            take_frame     = new();
            take_started   = 1'b1;
          end else if (from_dut_data == EOF && taking) begin
            logic [31:0] crc_word;
            taking   = 1'b0;
            crc_word = take_frame.words.pop_back();
            take_frame.crc_ok = (crc_word == crc_over(take_frame.words));
            received.push_back(take_frame);
            take_done = 1'b1;
          end else if ((from_dut_data == SYNC || from_dut_data == DMAT) && taking) begin
            taking = 1'b0;
            frames_aborted++;
          end
        end
      end else if (from_dut_k == 4'b0000 && !cont_active && taking) begin
        logic [31:0] mask;
        mask = scramble_mask(take_scrambler);
        take_scrambler = scramble_step(take_scrambler);
        take_frame.words.push_back(from_dut_data ^ mask);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Link state machine, on the link clock
  // ---------------------------------------------------------------------

  typedef enum {
    IDLE,
    SEND_READY,
    SEND_FRAME,
    SEND_WAIT,
    SEND_DONE,
    TAKE_READY,
    TAKE_FRAME,
    TAKE_ANSWER
  } state_t;

  state_t      state;
  frame_t      sending;
  int          send_index;
  logic [15:0] send_scrambler;
  logic [31:0] send_crc;
  bit          sof_sent;
  bit          answer_ok;
  int          wait_count;

  // Turn-taking as a Serial ATA link layer does it, off unless gap_max is
  // set: after each exchange this end sends SYNC for gap_min to gap_max
  // slots without looking at the link, and then raises X_RDY for a queued
  // frame even while the other end sends X_RDY, yielding only in SEND_READY.
  int          gap_min;
  int          gap_max;
  int          gap_count;
  state_t      last_state;
  // A slow end: it answers X_RDY only after xrdy_delay slots of it.
  int          xrdy_delay;
  int          xrdy_seen;

  // Primitive suppression, off unless the testbench sets use_cont. An ALIGN
  // pair goes into the junk every 256 Dwords, and the junk then goes on
  // without the held primitive, as the multiplier's own transmitter does.
  bit          use_cont;
  bit          suppressing;
  logic [31:0] last_sent;
  int          repeats;
  int          junk_count;
  logic [31:0] out_data;
  logic [3:0]  out_k;
  bit          own_frame;

  initial begin
    state       = IDLE;
    to_dut_data = SYNC;
    to_dut_k    = 4'b0001;
    send_queue  = {};
    use_cont    = 1'b0;
    suppressing = 1'b0;
    last_sent   = SYNC;
    repeats     = 0;
    junk_count  = 0;
    gap_min     = 0;
    gap_max     = 0;
    gap_count   = 0;
    last_state  = IDLE;
    xrdy_delay  = 0;
    xrdy_seen   = 0;
  end

  task automatic put_prim(input logic [31:0] prim);
    out_data = prim;
    out_k    = 4'b0001;
  endtask

  always @(posedge link_clk) begin
    logic [31:0] word;
    logic [31:0] mask;
    logic        frame_slot;

    frame_slot = 1'b0;
    own_frame  = 1'b0;
    put_prim(SYNC);

    if (!enable) begin
      state = IDLE;
      gap_count = 0;
    end else begin
      if (state == IDLE && last_state != IDLE && gap_max > 0) begin
        gap_count = gap_min + $urandom_range(gap_max - gap_min);
      end
      if (seen_prim == X_RDY) begin
        xrdy_seen++;
      end else begin
        xrdy_seen = 0;
      end
      last_state = state;
      case (state)
        IDLE: begin
          put_prim(SYNC);
          if (gap_count > 0) begin
            gap_count--;
          end else if (gap_max > 0 && send_queue.size() != 0) begin
            state = SEND_READY;
            put_prim(X_RDY);
          end else if (seen_prim == X_RDY && (IS_HOST || send_queue.size() == 0)) begin
            if (xrdy_seen > xrdy_delay) begin
              state = TAKE_READY;
              put_prim(R_RDY);
            end
          end else if (send_queue.size() != 0) begin
            state = SEND_READY;
            put_prim(X_RDY);
          end
        end

        SEND_READY: begin
          put_prim(X_RDY);
          if (seen_prim == R_RDY) begin
            state      = SEND_FRAME;
            sending    = send_queue.pop_front();
            send_index = -1;
            send_crc   = crc_over(sending.words);
            if (sending.corrupt) begin
              send_crc = ~send_crc;
            end
          end else if (seen_prim == X_RDY && IS_HOST) begin
            // the host end yields
            state = TAKE_READY;
            put_prim(R_RDY);
          end
        end

        SEND_FRAME: begin
          frame_slot = 1'b1;
          own_frame  = 1'b1;
          stream_waiting = 1'b0;
          if (sending.stream.size() != 0) begin
            // send the stream as it stands, once the gate is open
            if (!stream_gate) begin
              put_prim(X_RDY);
              stream_waiting = 1'b1;
            end else begin
              out_data = sending.stream[0][31:0];
              out_k    = sending.stream[0][35:32];
              void'(sending.stream.pop_front());
              if (sending.stream.size() == 0) begin
                state = SEND_WAIT;
              end
            end
          end else if (send_index == -1) begin
            put_prim(SOF);
            send_scrambler = 16'hFFFF;
            send_index     = 0;
          end else if (seen_prim == HOLD) begin
            put_prim(HOLDA);
            frame_slot = 1'b0;
          end else if (send_index < sending.words.size()) begin
            mask = scramble_mask(send_scrambler);
            send_scrambler = scramble_step(send_scrambler);
            word = sending.words[send_index];
            out_data = word ^ mask;
            out_k    = 4'b0000;
            send_index++;
          end else if (send_index == sending.words.size()) begin
            mask = scramble_mask(send_scrambler);
            send_scrambler = scramble_step(send_scrambler);
            out_data = send_crc ^ mask;
            out_k    = 4'b0000;
            send_index++;
          end else begin
            put_prim(EOF);
            state = SEND_WAIT;
          end
        end

        SEND_WAIT: begin
          put_prim(WTRM);
          if (seen_prim == R_OK || seen_prim == R_ERR) begin
            if (seen_prim == R_OK) begin
              answers_ok++;
            end else begin
              answers_err++;
            end
            state = SEND_DONE;
            put_prim(SYNC);
          end else if (seen_prim == SYNC) begin
            answers_err++;
            answers_sync++;
            state = IDLE;
          end
        end

        SEND_DONE: begin
          put_prim(SYNC);
          if (seen_prim == SYNC || seen_prim == X_RDY) begin
            state = IDLE;
          end
        end

        TAKE_READY: begin
          put_prim(R_RDY);
          if (take_started) begin
            take_started = 1'b0;
            take_done    = 1'b0;
            state        = TAKE_FRAME;
            put_prim(R_IP);
          end else if (seen_prim == SYNC) begin
            state = IDLE;
          end
        end

        TAKE_FRAME: begin
          if (seen_prim == HOLD) begin
            put_prim(HOLDA);
          end else begin
            put_prim(R_IP);
          end
          if (take_done) begin
            take_done = 1'b0;
            answer_ok = received[$].crc_ok;
            if (force_errors > 0) begin
              force_errors--;
              answer_ok = 1'b0;
            end
            // answer R_ERR to a Data FIS alone
            if (force_data_errors > 0 && received[$].words.size() > 0 && received[$].words[0][7:0] == 8'h46) begin
              force_data_errors--;
              answer_ok = 1'b0;
            end
            state = TAKE_ANSWER;
            put_prim(answer_ok ? R_OK : R_ERR);
          end else if (seen_prim == SYNC) begin
            state = IDLE;
          end
        end

        TAKE_ANSWER: begin
          put_prim(answer_ok ? R_OK : R_ERR);
          if (seen_prim == SYNC) begin
            state = IDLE;
            put_prim(SYNC);
          end
        end

        default: begin
          state = IDLE;
        end
      endcase
    end

    // Suppress a repeated primitive outside this end's own frames
    if (use_cont && out_k == 4'b0001 && !own_frame && out_data != SOF && out_data != EOF) begin
      if (out_data == last_sent) begin
        repeats++;
      end else begin
        last_sent   = out_data;
        repeats     = 1;
        suppressing = 1'b0;
      end
      if (repeats > 2 && !suppressing) begin
        suppressing = 1'b1;
        junk_count  = 0;
        out_data    = CONT;
      end else if (suppressing) begin
        junk_count++;
        if (junk_count % 256 >= 254) begin
          out_data = ALIGN;
        end else begin
          out_data = $urandom();
          out_k    = 4'b0000;
        end
      end
    end else begin
      last_sent   = (out_k == 4'b0001) ? out_data : 32'h0;
      repeats     = (out_k == 4'b0001) ? 1 : 0;
      suppressing = 1'b0;
    end

    to_dut_data <= out_data;
    to_dut_k    <= out_k;

    if (measure) begin
      send_slots++;
      if (frame_slot) begin
        send_frame_slots++;
      end
    end
  end

endmodule
