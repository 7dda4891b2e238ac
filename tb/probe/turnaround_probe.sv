// Link turnaround probe at the PHY pins

module turnaround_probe (
  input logic        RX_CLK,
  input logic        TX_CLK,
  input logic [31:0] RX_DATA,
  input logic [3:0]  RX_K,
  input logic [31:0] TX_DATA,
  input logic [3:0]  TX_K,
  input logic        READY
);

  localparam logic [31:0] ALIGN = 32'h7B4A4ABC;
  localparam logic [31:0] R_ERR = 32'h5656B57C;
  localparam logic [31:0] R_OK  = 32'h3535B57C;
  localparam logic [31:0] SYNC  = 32'hB5B5957C;
  localparam logic [31:0] WTRM  = 32'h5858B57C;

  // earliest change of RX_DATA after RX_CLK rises (Interface, PHY interface)
  localparam real RX_EARLIEST = 1.0;

  bit  waiting = 1'b0;
  real rx_edge_at = 0.0;
  bit  armed = 1'b0;
  real answer_at;
  real edge_at = 0.0;
  real period = 0.0;
  int  aligns;
  real worst = 0.0;
  int  count = 0;

  always @(posedge RX_CLK) rx_edge_at = $realtime;

  // Note when the far end's answer first stands at the receive pins. The
  // model presents it late in the cycle, so count from the earliest time
  // that a PHY may present it, which is the longer wait.
  always @(RX_DATA or RX_K) begin
    if (waiting && !armed && RX_K == 4'b0001 && (RX_DATA == R_OK || RX_DATA == R_ERR)) begin
      armed     = 1'b1;
      answer_at = rx_edge_at + RX_EARLIEST;
      aligns    = 0;
    end
  end

  // time SYNC from the transmit register's edge, ALIGN pairs left out
  always @(posedge TX_CLK) begin
    real now;
    now = $realtime;
    if (edge_at > 0.0) period = now - edge_at;
    edge_at = now;
    #0.01;
    if (!READY) begin
      waiting = 1'b0;
      armed   = 1'b0;
    end else if (TX_K == 4'b0001) begin
      if (TX_DATA == WTRM) begin
        waiting = 1'b1;
      end else if (TX_DATA == ALIGN) begin
        if (armed) aligns++;
      end else if (TX_DATA == SYNC && waiting) begin
        if (armed && period > 0.0) begin
          real cycles;
          cycles = (now - answer_at) / period - aligns;
          count++;
          if (cycles > worst) worst = cycles;
        end
        waiting = 1'b0;
        armed   = 1'b0;
      end
    end
  end

  final $display("PROBE %m turnaround %.2f cycles worst over %0d answers", worst, count);

endmodule

bind sata_phy_drive turnaround_probe u_turnaround_probe (
  .RX_CLK (RX_CLK), .TX_CLK (TX_CLK), .RX_DATA (RX_DATA), .RX_K (RX_K), .TX_DATA (TX_DATA), .TX_K (TX_K), .READY (READY)
);

bind sata_phy_host turnaround_probe u_turnaround_probe (
  .RX_CLK (RX_CLK), .TX_CLK (TX_CLK), .RX_DATA (RX_DATA), .RX_K (RX_K), .TX_DATA (TX_DATA), .TX_K (TX_K), .READY (READY)
);
