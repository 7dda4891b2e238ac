Unit interfaces
===============

This page fixes the module boundaries of the chip, the pins of every
module that more than one unit uses, and the bit-level formats seen on the
links, the control port and SPI. The specification builds on it.

Source layout
-------------

Every module stands in ``rtl/NAME.sv``, one module per file. The PHY views
and the PHY simulation models stand in ``phy/``. The testbench stands in
``tb/``.

Chip top ``sata_pm``
--------------------

``sata_pm`` holds the pad ring (kit I/O cells on every site that is not a
PHY's), the five PHY macros and ``pm_core``. Its ports are the pads:

=====================  =====  ===========  ======================================
port                   dir    pad cell     use
=====================  =====  ===========  ======================================
refclk                 in     IOPadIn      25 MHz PLL reference, host PHY only
rst_n                  in     IOPadIn      chip reset, asynchronous
bist_mode              in     IOPadIn      memory BIST mode, static
spi_sck                in     IOPadIn      SPI clock, mode 0
spi_cs_n               in     IOPadIn      SPI select
spi_mosi               in     IOPadIn      SPI data in
spi_miso               out    IOPadOut4mA  SPI data out (driven low while idle)
led[4:0]               out    IOPadOut4mA  link LEDs, led[0] host
drive_power_en[3:0]    out    IOPadOut4mA  drive power enables
drive_present_n[3:0]   in     IOPadIn      drive presence, asynchronous
test_clk               in     IOPadIn      scan clock
test_mode              in     IOPadIn      scan mode, static
scan_en                in     IOPadIn      scan shift enable
scan_in[5:0]           in     IOPadIn      scan chain inputs
scan_out[5:0]          out    IOPadOut4mA  scan chain outputs
=====================  =====  ===========  ======================================

The supply pads (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``) are instantiated with
``(* keep *)`` and no connections. Instance names are ``u_pad_NAME`` (for a
bus bit ``u_pad_NAME_I``), ``u_pad_vdd_N``, ``u_pad_vss_N``,
``u_pad_iovdd_N``, ``u_pad_iovss_N``, ``u_phy_host`` and
``u_phy_drive0`` to ``u_phy_drive3``, and ``u_core``.

PHY macros
----------

Both macros are black boxes placed in the pad ring. The drive PHY takes four
pad sites (320 x 180 um) and the host PHY five (400 x 180 um).

===============  =====  ========================================================
pin              dir    meaning
===============  =====  ========================================================
RX_CLK           out    recovered receive clock, 75 MHz
RX_DATA[31:0]    out    received Dword, valid 5.333 ns after RX_CLK rises
RX_K[3:0]        out    K-character flag of each byte (byte 0 is bits 7:0)
TX_CLK           in     transmit clock from the core (``clk_tx``)
TX_DATA[31:0]    in     Dword to send, set up 5.333 ns before TX_CLK rises
TX_K[3:0]        in     K-character flag of each byte
READY            out    link up (OOB done), asynchronous
COMRESET         in     held high to send COMRESET and keep the link down
REFCLK           in     host PHY only: 25 MHz reference
CORE_CLK         out    host PHY only: 137.5 MHz core clock from the PLL
TX_CLK_OUT       out    host PHY only: 75 MHz transmit clock from the PLL
VDD VSS          inout  ring rails by abutment, no current drawn
IOVDD IOVSS      inout  ring rails by abutment, no current drawn
===============  =====  ========================================================

``COMRESET`` has no timing arc. The host PHY's ``COMRESET`` is tied low.

``pm_core``
-----------

Port order and names are fixed. Index 0 to 3 of the PHY buses are drive0 to
drive3, index 4 is the host.

==========================  =====  =============================================
port                        dir    meaning
==========================  =====  =============================================
rst_n                       in     chip reset from the pad
bist_mode                   in     memory BIST mode
test_mode                   in     scan mode
scan_en                     in     scan shift enable
scan_in[5:0]                in     scan chain inputs
scan_out[5:0]               out    scan chain outputs, tied low until stitching
test_clk                    in     scan clock
core_clk_in                 in     host PHY CORE_CLK
tx_clk_in                   in     host PHY TX_CLK_OUT
tx_clk_out                  out    ``clk_tx`` after its clock mux, to every PHY TX_CLK
rx_clk_in[4:0]              in     each PHY's RX_CLK
rx_data[4:0][31:0]          in     each PHY's RX_DATA
rx_k[4:0][3:0]              in     each PHY's RX_K
tx_data[4:0][31:0]          out    each PHY's TX_DATA, from a register
tx_k[4:0][3:0]              out    each PHY's TX_K, from a register
phy_ready[4:0]              in     each PHY's READY
phy_comreset[3:0]           out    drive PHYs' COMRESET, from a register
spi_sck                     in     SPI clock
spi_cs_n                    in     SPI select
spi_mosi                    in     SPI data in
spi_miso                    out    SPI data out
led[4:0]                    out    from registers
drive_power_en[3:0]         out    from registers
drive_present_n[3:0]        in     asynchronous
==========================  =====  =============================================

Packed two-dimensional ports are written ``input logic [4:0][31:0] rx_data``.

Clocks, resets and test
-----------------------

Every clock passes a ``clock_mux`` that selects ``test_clk`` while
``test_mode`` is high:

=================  =============================  ===============================
clock              functional source              instance
=================  =============================  ===============================
clk_core           core_clk_in                    u_clk_core_mux
clk_tx             tx_clk_in                      u_clk_tx_mux
clk_rx_drive0..3   rx_clk_in[0..3]                g_clk_rx[0..3].u_clk_rx_mux
clk_rx_host        rx_clk_in[4]                   g_clk_rx[4].u_clk_rx_mux
clk_spi            spi_sck                        u_clk_spi_mux
=================  =============================  ===============================

Each SRAM clock pin that is not on ``clk_core`` passes a second
``clock_mux`` that selects ``clk_core`` while ``bist_mode`` is high:
receive buffer port A (write, receive clock) and transmit buffer port B
(read, transmit clock). These stand inside ``fis_buffer``.

``rst_n`` asserts every domain at once and is released by one
``reset_synchronizer`` in each clock domain. A port link reset (the PHY's
``READY`` low, ``bist_mode`` high, the drive's SControl DET field set to 1,
or for a drive port a host port link reset) is applied as follows:

- receive and transmit domains of the port: asynchronous assertion through
  the domain's own ``reset_synchronizer`` (input ``rst_n`` AND NOT
  link reset), synchronous release;
- core domain of the port: the link reset is synchronized into ``clk_core``
  (``synchronizer``) and applied as a synchronous reset of that port's core
  logic, so shared core logic never sees an asynchronous change.

A host port link reset also resets every drive port, so that no FIS from
before a host COMRESET is ever sent to the host.

While ``test_mode`` is high every ``reset_synchronizer`` output is held
inactive.

Wrappers
--------

``clock_mux`` (instantiates ``sg13g2_mux2_2`` as ``u_mux``)::

    input  logic clk_a,      // selected while select_b is low
    input  logic clk_b,
    input  logic select_b,
    output logic clk_out

``clock_gate`` (instantiates ``sg13g2_slgcp_1`` as ``u_gate``)::

    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic clk_gated

``synchronizer #(parameter int STAGES = 2)``::

    input  logic clk,
    input  logic rst_n,      // asynchronous, domain reset
    input  logic d,
    output logic q

``reset_synchronizer``::

    input  logic clk,
    input  logic rst_in_n,   // asynchronous assertion
    input  logic test_mode,  // holds the output inactive
    output logic rst_out_n

``fis_buffer`` (instantiates ``RM_IHPSG13_2P_256x32_c2_bm_bist`` as
``u_sram``; A_DLY and B_DLY tied 1, byte masks all ones)::

    parameter bit WRITE_ON_CORE = 0  // 0: receive buffer, 1: transmit buffer
    input  logic        bist_mode,   // forces wr_en and rd_en low
    input  logic        clk_core,
    input  logic        clk_wr_func, // port A clock (receive clock or clk_core)
    input  logic        clk_rd_func, // port B clock (clk_core or clk_tx)
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,     // capture register at the pin, two cycles after rd_en
    // BIST, from the collar, on clk_core
    input  logic        bist_en,
    input  logic        bist_a_men, bist_a_wen, bist_a_ren,
    input  logic [7:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    output logic [31:0] bist_a_dout,
    input  logic        bist_b_men, bist_b_wen, bist_b_ren,
    input  logic [7:0]  bist_b_addr,
    input  logic [31:0] bist_b_din,
    output logic [31:0] bist_b_dout

``rd_data`` is registered on ``clk_rd_func``'s muxed clock with no logic
between ``B_DOUT`` and the register. ``bist_a_dout`` and ``bist_b_dout`` are
the raw macro outputs; the collar registers them.

Shared units
------------

``control_registers`` (clk_core)::

    input  logic        clk, rst_n,
    // port 15 requests from the switch: a whole Register H2D FIS, CRC good
    input  logic        ctl_req_valid,
    input  logic [4:0][31:0] ctl_req_fis,
    output logic        ctl_req_ready,
    // answer to the host: a whole Register D2H FIS, without CRC
    output logic        ctl_rsp_valid,
    output logic [4:0][31:0] ctl_rsp_fis,
    input  logic        ctl_rsp_ready,
    // SPI, toggle handshake (see spi_target)
    input  logic        spi_req_toggle,     // raw, from clk_spi
    input  logic        spi_req_write,
    input  logic [3:0]  spi_req_port,
    input  logic [15:0] spi_req_register,
    input  logic [31:0] spi_req_wdata,
    output logic        spi_ack_toggle,
    output logic [31:0] spi_rdata,
    // port status, clk_core
    input  logic [4:0]  port_link_up,       // READY synchronized, not in reset
    input  logic [4:0][31:0] port_serror_set, // one-cycle pulses, OR into SError
    output logic [3:0]  drive_det_reset,    // SControl DET = 1 for drive 0..3
    output logic [3:0]  drive_disable,      // SControl DET = 4
    // pins
    input  logic [3:0]  drive_present_n,    // raw pins
    output logic [3:0]  drive_power_en,
    output logic [4:0]  led,
    // BIST
    input  logic        bist_done,
    input  logic [9:0]  bist_fail

``spi_target`` (clk_spi, shift logic reset while spi_cs_n is high)::

    input  logic        clk_spi, rst_n, test_mode,
    input  logic        spi_cs_n, spi_mosi,
    output logic        spi_miso,
    output logic        spi_req_toggle, spi_req_write,
    output logic [3:0]  spi_req_port,
    output logic [15:0] spi_req_register,
    output logic [31:0] spi_req_wdata,
    input  logic        spi_ack_toggle,     // raw, from clk_core
    input  logic [31:0] spi_rdata

``mbist_controller`` (clk_core)::

    input  logic        clk, rst_n, bist_mode,
    output logic        bist_en,            // to every fis_buffer and collar
    output logic        step_valid,         // one March C- operation a cycle
    output logic        step_port_b,        // 0: port A, 1: port B
    output logic        step_write,
    output logic        step_read,
    output logic [7:0]  step_addr,
    output logic        step_data_one,      // write or expect all ones
    input  logic [9:0]  collar_fail,
    output logic        bist_done,
    output logic [9:0]  bist_fail

``mbist_collar`` (clk_core, one beside each SRAM)::

    input  logic        clk, rst_n,
    input  logic        bist_en, step_valid, step_port_b, step_write, step_read,
    input  logic [7:0]  step_addr,
    input  logic        step_data_one,
    output logic        bist_a_men, bist_a_wen, bist_a_ren,
    output logic [7:0]  bist_a_addr,
    output logic [31:0] bist_a_din,
    input  logic [31:0] bist_a_dout,
    output logic        bist_b_men, bist_b_wen, bist_b_ren,
    output logic [7:0]  bist_b_addr,
    output logic [31:0] bist_b_din,
    input  logic [31:0] bist_b_dout,
    output logic        fail                // sticky

SRAM numbering for ``bist_fail``: bit 2i is drive i's receive buffer, bit
2i+1 its transmit buffer (i = 0..3), bit 8 the host receive buffer, bit 9
the host transmit buffer.

Link formats
------------

Primitives (RX_K/TX_K = 4'b0001):

=======  ===========    =======  ===========
name     Dword          name     Dword
=======  ===========    =======  ===========
ALIGN    0x7B4A4ABC     R_IP     0x5555B57C
CONT     0x9999AA7C     R_OK     0x3535B57C
DMAT     0x3636B57C     R_RDY    0x4A4A957C
EOF      0xD5D5B57C     SOF      0x3737B57C
HOLD     0xD5D5AA7C     SYNC     0xB5B5957C
HOLDA    0x9595AA7C     WTRM     0x5858B57C
R_ERR    0x5656B57C     X_RDY    0x5757B57C
=======  ===========    =======  ===========

Every data Dword has RX_K/TX_K = 4'b0000. A transmitter sends an ALIGN pair
at least once every 256 Dwords; a receiver drops ALIGN wherever it stands.
After two equal primitives a transmitter may send CONT and then any data
Dwords (scrambled junk) until the next primitive; a receiver takes the
primitive before CONT as repeated until the next primitive other than ALIGN.

Frame: SOF, the FIS Dwords, the CRC Dword, EOF. Everything between SOF and
EOF (FIS and CRC) is scrambled by XOR with the Serial ATA scrambler:
G(x) = x^16 + x^15 + x^13 + x^4 + 1, seeded 0xFFFF at each SOF, advanced 32
bits per Dword (the first Dword after SOF is XORed with 0xC2D2768D). HOLD
and HOLDA inside a frame do not advance it.

CRC: Serial ATA CRC-32, polynomial 0x04C11DB7, initial value 0x52325032,
over the FIS Dwords (bit 31 first), no final inversion.

FIS header (Dword 0): bits 7:0 FIS type, bits 11:8 PM port field.
A Data FIS (type 0x46) is the only data FIS; it has 1 to 2049 Dwords. Every
other type is a non-data FIS of 1 to 7 Dwords.

Control port (port field 15)
----------------------------

Requests are Register H2D FISes (type 0x27, 5 Dwords, C bit 15 set):

- Dword 0: bits 23:16 command (0xE4 READ PORT MULTIPLIER, 0xE8 WRITE PORT
  MULTIPLIER), bits 31:24 register number 7:0;
- Dword 1: bits 7:0 value 15:8, bits 15:8 value 23:16, bits 23:16 value
  31:24, bits 27:24 target port (0 to 3 a drive's PSCR, 15 the GSCR);
- Dword 2: bits 31:24 register number 15:8;
- Dword 3: bits 7:0 value 7:0.

The answer is a Register D2H FIS (type 0x34, port field 15, I bit 14 set):
Dword 0 bits 23:16 Status (0x50, or 0x51 with Error 0x04 in bits 31:24 for
an unknown register or port), Dword 1 and Dword 3 carry the value as in
the request (for a write, the value written).

Registers (32 bits):

======  ======  ===========================  ==================================
port    number  name                         fields
======  ======  ===========================  ==================================
15      0       GSCR product id              0x0001_1B4B, read only
15      1       GSCR revision                0x0000_000E, read only
15      2       GSCR port info               0x0000_0004 (four drive ports)
15      32      GSCR error info              bit i: drive i SError non-zero
15      33      GSCR error enable            bits 3:0, reset 0xF
15      128     drive power                  bits 3:0 drive_power_en, reset 0xF
15      129     drive presence               bits 3:0 synchronized NOT drive_present_n
15      130     LED control                  bits 4:0 force LED on, reset 0
15      131     BIST status                  bit 16 done, bits 9:0 fail
15      132     host link SError             SError bits of the host port, write 1 to clear
0..3    0       PSCR SStatus                 0x123 while link up, else 0x000
0..3    1       PSCR SError                  write 1 to clear
0..3    2       PSCR SControl                bits 3:0 DET (1 link reset, 4 disable), reset 0x300
======  ======  ===========================  ==================================

SError bits set by the ports (for the host port in register 132 of port 15):
bit 9 (C, a non-data FIS lost after the retry limit, in the SError of the
port that failed to deliver it), bit 10 (P, in the SError of the drive that
the host's Data FIS waited for), bit 21 (C, a received frame with a bad
CRC) and bit 25 (F, a malformed frame or unknown port field).

``led[i]`` (i = 0 host, 1..4 drive i-1) is high while that port's link is up
or its LED control bit is set.

SPI frame
---------

Mode 0, most significant bit first, one transfer per ``spi_cs_n`` low:

- byte 0: bit 7 read (1) or write (0), bits 3:0 target port (as above);
- bytes 1 and 2: register number 15:8, then 7:0;
- write: four data bytes, value 31:24 first; the write takes effect after
  the last bit;
- read: one dummy byte, then four data bytes on ``spi_miso``, value 31:24
  first, each bit launched on the falling SCK edge.

When a port-15 write and an SPI write reach ``control_registers`` in the same
core cycle, the port-15 write is applied first and the SPI write in the next
cycle, so the SPI value stands.

Edge units and the core
-----------------------

Each port has one ``rx_front_end`` (its receive clock), one
``tx_back_end`` (``clk_tx``), one ``frame_engine`` and one ``link_control``
(``clk_core``), a receive buffer and a transmit buffer. ``pm_port`` holds
these for one port; ``pm_core`` holds five ``pm_port``, ``pm_switch``,
``control_registers``, ``spi_target``, ``mbist_controller``, the ten
``mbist_collar`` and the clock muxes and reset synchronizers. The ports
are ``g_port[0].u_port`` to ``g_port[3].u_port`` for drive0 to drive3 and
``g_port[4].u_port`` for the host.

Pointers are 9 bits (one wrap bit over 256 Dwords) and cross in Gray code
through one ``synchronizer`` per bit. A frame marker FIFO has four entries
held in registers of the writing domain; its 3-bit Gray write pointer
crosses, and the reader uses an entry only once the synchronized pointer
shows it (a qualified crossing).

Receive path, ``rx_front_end`` to the core:

=====================  ==========  =============================================
signal                 direction   meaning
=====================  ==========  =============================================
rx_wr_ptr_gray[8:0]    rx to core  Dwords written to the receive buffer (FIS and CRC)
rx_mark_wr_gray[2:0]   rx to core  marker FIFO write pointer
rx_mark[3:0]           rx to core  entries {end_ptr[8:0], crc_ok, bad}, 11 bits each
rx_mark_rd_gray[2:0]   core to rx  marker FIFO read pointer
rx_rd_ptr_gray[8:0]    core to rx  Dwords freed in the receive buffer
rx_prim[3:0]           rx to core  last primitive received, held (codes below)
=====================  ==========  =============================================

``end_ptr`` points one past the CRC Dword. ``crc_ok`` is the CRC check over
the frame as it arrived (the receive side computes it while writing, so the
buffer is read once). ``bad`` marks a frame cut by DMAT or SYNC, a non-data
FIS over 7 Dwords, a frame with no FIS Dword, or a buffer overrun; such a
frame is never forwarded, except a Data FIS whose forwarding began at its
first Dword (a frame whose one Dword carries type 0x46 included), which is
ended at its destination with an inverted CRC.

``rx_prim`` crosses bit by bit through synchronizers; the core takes a
value only after two equal samples in a row, which is safe because every
link primitive that the core acts on is repeated for many Dwords.

Transmit path, the core to ``tx_back_end``:

=====================  ==========  =============================================
signal                 direction   meaning
=====================  ==========  =============================================
tx_wr_ptr_gray[8:0]    core to tx  Dwords written to the transmit buffer
tx_mark_wr_gray[2:0]   core to tx  end-of-frame marker FIFO write pointer
tx_mark[3:0]           core to tx  entries {end_ptr[8:0], is_data}, 10 bits each
tx_mark_rd_gray[2:0]   tx to core  marker FIFO read pointer (a frame answered R_OK, or a data frame sent)
tx_free_ptr_gray[8:0]  tx to core  Dwords freed in the transmit buffer
tx_cmd[3:0]            core to tx  what to send, held (codes below)
tx_ack_toggle          core to tx  toggles once per answer to a sent frame
tx_ack_retry           core to tx  held with the toggle: 1 resend, 0 release
tx_sent_toggle         tx to core  toggles when EOF of a frame has left
=====================  ==========  =============================================

With ``tx_cmd`` = SEND the transmitter sends SOF once at least one Dword is
written, streams Dwords while the buffer holds them (HOLD while it runs dry
inside a frame), and sends EOF after the Dword before the end pointer of
the next marker, then WTRM until ``tx_cmd`` changes. A data frame's Dwords
are freed as they leave. A non-data frame stays until an answer: release
frees it and pops its marker, resend rewinds to its first Dword.

Edge to edge, inside a port: ``rx_front_end`` drives ``far_hold`` (the far
end sends HOLD inside our frame) and ``hold_request`` (the receive buffer
is above its high-water mark), both registers; ``tx_back_end`` takes each
through one two-stage ``synchronizer``, sends HOLDA in place of data, R_RDY
or R_IP while ``far_hold`` is seen, and HOLD in place of R_IP while
``hold_request`` is seen, which takes precedence over HOLDA.

A Data FIS asks for its destination link through the port's ``pm_port``
pins below, all on ``clk_core``. The switch registers each input before it
uses it.

=====================  ==============  ==========================================
signal                 direction       meaning
=====================  ==============  ==========================================
data_request           switch to port  a Data FIS waits for this link, held until
                                       a grant or a refusal, or until the switch
                                       withdraws it. On a drive port it also
                                       opens the reserved descriptor entry
                                       (``reserve_open`` of the frame engine)
data_grant             port to switch  one-cycle pulse, the far end answered
                                       R_RDY and the Data FIS may stream
data_refuse            port to switch  one-cycle pulse, the Data FIS is drained
                                       and its source gets R_ERR
=====================  ==============  ==========================================

Inside a drive port the frame engine drives ``rx_data_frame`` to the link
control while a Data FIS from the drive is arriving or waits in the port,
from the cycle after its first Dword has been read until it has left. The
link control raises ``data_refuse`` for a host Data FIS only on
``rx_data_frame``, or when the drive's X_RDY has found the port unable to
take a frame for 32 cycles in a row while ``data_request`` is asserted. A
cycle in which an entry is freed breaks the count. ``pm_port`` sets SError
bit 10 of the port in the same cycle. The link control grants only while
``data_request`` is still asserted.

The descriptor queue of a drive port is one ring of ``DESCRIPTOR_DEPTH`` + 1
entries. It takes a frame's marker while fewer entries are in use than the
fill limit, which is ``DESCRIPTOR_DEPTH``, or ``DESCRIPTOR_DEPTH`` + 1 while
``reserve_open`` is asserted. The same limit, with the markers not yet
taken counted in, sets ``rx_can_accept``. In the host port
``rx_can_accept`` also needs the descriptor queue and the marker FIFO
empty, so the host port takes a frame only once every earlier one has left.

The switch withdraws ``data_request`` once a host Data FIS has waited
65,536 cycles in DOWN_REQUEST. It still takes a grant for four more
cycles, because the link control may have answered R_RDY in the meantime,
and otherwise drains the Data FIS with R_ERR to the host and pulses
``data_timeout[d]`` for one cycle. ``pm_core`` sets SError bit 10 of that
drive from it. The switch also drains the waiting Data FIS as soon as the
drive port is no longer up, whatever its link control does.

The same counter runs while a host non-data FIS for drive d waits in
DOWN_IDLE for ``sink_room`` and not ``sink_busy`` of that drive. After
65,536 cycles the switch drains the FIS and pulses ``room_timeout[d]`` for
one cycle, from which ``pm_core`` sets SError bit 9 of that drive.

Codes of ``rx_prim`` and ``tx_cmd``:

====  ===========  =========================================
code  rx_prim      tx_cmd
====  ===========  =========================================
0     SYNC         SYNC
1     X_RDY        X_RDY
2     R_RDY        R_RDY
3     R_IP         R_IP
4     R_OK         R_OK
5     R_ERR        R_ERR
6     WTRM         SEND (frame, then WTRM)
7     HOLD         DMAT
8     HOLDA        (unused)
9     DMAT         (unused)
10    in frame     (unused)
11    other        (unused)
====  ===========  =========================================
