Specification
=============

The chip is a Serial ATA port multiplier in IHP SG13G2. It connects one host
link to four drive links, each at 3 Gb/s, and takes the place of an earlier
part whose 76-site pinout it keeps. Five PHY hard macros sit in the pad ring
and hand the core 32-bit Dwords with K-character flags at 75 MHz. The core
moves frame information structures (FISes) between the host and the drives
through ten 256 x 32 two-port SRAM buffers on a 137.5 MHz core clock, and
the enclosure controller reaches the control registers over SPI.

The top module ``sata_pm`` holds the pads, the PHY macros and the core
module ``pm_core``. The chip is laid out and signed off as one flat level.
What you see at the pads and in the registers is specified in the Interface
document, and the module boundaries and bit-level formats are fixed in the
Unit interfaces document.

Ports of the multiplier
-----------------------

=========  ===============  ==================  ===========  ======
port       PM port number   PHY instance        link role    LED
=========  ===============  ==================  ===========  ======
host       (host link)      ``u_phy_host``      device end   led[0]
drive0     0                ``u_phy_drive0``    host end     led[1]
drive1     1                ``u_phy_drive1``    host end     led[2]
drive2     2                ``u_phy_drive2``    host end     led[3]
drive3     3                ``u_phy_drive3``    host end     led[4]
control    15               (none)              internal     (none)
=========  ===============  ==================  ===========  ======

Inside the core, index 0 to 3 of a per-port bus is drive0 to drive3 and
index 4 is the host.

The design is sized at about 32,000 cells, about 5,500 for each of the five
ports and 4,500 shared. The parameter ``DESCRIPTOR_DEPTH`` (frame
descriptors a port, accepted 4 to 12) moves the size most, and is set to 4.
One RTL snapshot synthesized at depths of 4, 8 and 12 gave 36,862, 38,051
and 39,318 logic cells, buffers and ties left out (Trial placement record,
section Cell count and descriptor depth). A depth of 4 comes nearest 32,000,
though still about 15% over.

Units
-----

Each of the five ports has two edge units, a frame engine and a link state
machine. The switch, the control registers, the SPI target and the memory
BIST are shared.

=======================  ====================  ==========  =======  ==========================================
unit                     clock                 instances   cells    function
=======================  ====================  ==========  =======  ==========================================
``rx_front_end``         port's ``clk_rx_*``   5           1,315    decode, descramble, CRC check, buffer write
``tx_back_end``          ``clk_tx``            5           1,771    buffer read, scramble, primitives, ALIGN
``frame_engine``         ``clk_core``          5           2,325    descriptors, port field, CRC regeneration
``link_control``         ``clk_core``          5           266      link state machine of the port
``pm_switch``            ``clk_core``          1           1,515    routing and host-link arbitration
``control_registers``    ``clk_core``          1           1,368    GSCR, PSCR, pins, BIST status
``spi_target``           ``clk_spi``           1           503      SPI mode 0 target
``mbist_controller``     ``clk_core``, gated   1           157      March C- sequencer
``mbist_collar``         ``clk_core``, gated   10          267      BIST pins and compare, one an SRAM
=======================  ====================  ==========  =======  ==========================================

The cells column gives one instance, synchronizers included, from ``make
unit-cells`` on commit f7f258c, which synthesizes the chip once more with
every module kept and optimised across its borders. That count is about 1%
above the flat synthesis (35,995 against 35,576 cells), and logic near a
border may land in either unit. A port (its four units, its two buffer
wrappers and ``pm_port``) comes to about 5,870 cells against the plan's
5,500. The shared logic (switch, registers, SPI target, BIST, ``pm_core``
and the top level) comes to about 6,650 against 4,500, of which the ten BIST
collars take 2,670. The Cells by unit record gives the figures before
and after the respin's reductions.

Receive front end
~~~~~~~~~~~~~~~~~

The receive front end registers ``RX_DATA`` and ``RX_K`` on the port's
recovered clock and decodes primitives in the next stage. It drops ALIGN
wherever it stands and expands CONT, taking the primitive before CONT as
repeated until the next primitive other than ALIGN and dropping the junk
Dwords after CONT. Between SOF and EOF it descrambles each Dword, writes it
into the receive buffer and runs the CRC-32 over every Dword, the received
CRC included. The CRC passes when the remainder is zero, which is exactly
when the CRC of the Dwords before the last equals the last. At EOF it pushes
a marker (end pointer, CRC result, bad flag) into a four-entry marker FIFO.

A frame is marked bad when it is cut by SYNC or DMAT, when it holds no FIS
Dword, when it overruns the buffer, or when a non-data FIS runs past 7
Dwords. A frame that finds the marker FIFO full is not written at all, which
leaves no Dword without a marker.

The front end writes a frame only if its SOF comes while the port's receive
window is open. The link control opens the window while it sends R_RDY in
RECV_READY, and the window reaches the receive clock through a two-stage
synchronizer (``receive_open``). It opens one core cycle after R_RDY is
commanded, long before any SOF can answer that R_RDY, since R_RDY itself
needs at least four transmit cycles to leave the chip. It closes once the
link control has seen the frame start. A frame whose SOF comes while the
window is closed is not written, gets no marker and is never seen by the
core.

The unit also holds a code of the last primitive received outside a frame
(``rx_prim``), and drives two registers towards the transmit back end of the
same port: ``far_hold`` while the far end sends HOLD, and ``hold_request``
while the receive buffer is at or above its high-water mark (derived under
Budgets).

The input registers and the decoder's line state (the CONT flag, the
in-frame flag, ``rx_prim`` and ``far_hold``) have a reset of their own,
``line_rst_n``, which is asserted only while the port's ``READY`` is low or
``bist_mode`` is high. A port link reset or ``rst_n`` leaves them running.
The far end's link stays up through such a reset, and a far end that waits
under CONT does not send its primitive again, so a decoder cleared by it
would never see the X_RDY that stands on the line. The frame writes, the
CRC and the markers stay in the port's receive reset.

Transmit back end
~~~~~~~~~~~~~~~~~

The transmit back end runs on ``clk_tx``. It takes the command of the link
control (``tx_cmd``) after two equal samples, sends its primitive, and
after two equal primitives sends CONT followed by scrambled junk Dwords. It
ends junk with one more copy of the held primitive before data follows.
While it sends HOLDA as junk, a gap in the far end's HOLD that it sees only
in an ALIGN slot ends the junk too, and HOLDA is sent again, so that a far
end that holds again after a one-Dword release sees a HOLDA. An
ALIGN pair goes out in the first two of every 256 Dword slots, counted by a
free-running counter, inside frames too.

For a frame it reads the transmit buffer into a four-Dword queue, and sends
SOF, the scrambled FIS and CRC Dwords, EOF and then WTRM. Inside a frame it
sends HOLD while the buffer runs dry, and HOLDA in place of data while the
far end sends HOLD. While the port receives, R_IP is replaced by HOLD while
``hold_request`` is seen, and R_RDY or R_IP by HOLDA while the far end sends
HOLD. R_RDY is included because a HOLD right after SOF arrives before the
link control has turned R_RDY into R_IP.
``TX_DATA`` and ``TX_K`` come straight from the output register.

A data frame's Dwords are freed as they leave. A non-data frame stays in the
buffer until the link control answers it. A release frees it, and a resend
rewinds to its first Dword. A frame whose command is withdrawn while it is
sent is cut off without EOF.

Frame engine
~~~~~~~~~~~~

The frame engine of a port has a receive side and a transmit side, both on
``clk_core``. The receive side reads the receive buffer (read data two
cycles after the read). It reads the first Dword of each frame as soon as it
arrives, to learn its type and port field. A Data FIS is offered to the
switch at once, while a non-data FIS is offered once its marker has arrived
and the frame has passed its checks. Each complete frame takes an entry of
the descriptor queue of ``DESCRIPTOR_DEPTH`` entries until it has been
forwarded or dropped. On a drive port the receive side writes the drive's
number into the port field (bits 11:8 of Dword 0) of each FIS as it is read
out for the host. A FIS from the host keeps the port field that the host
gave it. The incoming CRC Dword is never passed on.

The transmit side takes the Dwords that the switch delivers to the port,
computes a new CRC-32 over them, and writes the Dwords and the CRC into the
port's transmit buffer. The CRC is inverted when the incoming CRC failed or
the incoming frame was cut. The CRC is checked only on the receive side, and
the receive buffer is read once.

The receive side tells the link control that the port may take a new frame
while the receive buffer holds at most 240 Dwords and the descriptors in use
plus the markers not yet taken are fewer than the fill limit. On the host
port no descriptor or marker may be in use, so it holds one host frame at a
time. A drive port's descriptor queue is
one circular FIFO of ``DESCRIPTOR_DEPTH`` + 1 entries, whose fill limit is
``DESCRIPTOR_DEPTH``, or ``DESCRIPTOR_DEPTH`` + 1 while a host Data FIS
waits for that drive (``data_request`` from the switch asserted). The extra
entry is called the reserved entry below. It is taken only once the others
are full, and because it is a place in the same FIFO, the drive's frames
leave in the order in which they arrived. It takes any frame, a Data FIS
included, because the port answers R_RDY before it knows the frame's type.
A marker moves into the descriptor queue only while the queue is below its
fill limit. Beyond that limit a marker waits in the marker FIFO. A frame
that the far end sends without R_RDY never reaches the buffer (Receive
front end).

The receive side also tells the link control when the first Dword of a
frame from the drive is that of a Data FIS (``rx_data_frame``), which holds
until that frame has left the port. The transmit side tells the switch that
the transmit buffer has room while it
holds at most 224 Dwords and its marker FIFO has a free entry. The switch
stops within about ten cycles of losing room, and the 32 Dwords above 224
take what is already on its way.

Link control
~~~~~~~~~~~~

Each port has a Serial ATA link state machine on ``clk_core``. It
takes a received primitive after two equal samples of the synchronized code.
On the host link it is the device end (``DEVICE_END`` set), and on the
drive links the host end.

=============  ==================  ===========================================================
state          sends               leaves when
=============  ==================  ===========================================================
LINK_IDLE      SYNC                the far end sends X_RDY and the port can take a frame, on
                                   the host link in the host's turn (R_RDY, to RECV_READY); a
                                   frame waits and, on a drive link, the drive is not sending
                                   X_RDY, or on the host link it is the port's turn, or 4 cycles
                                   have passed, 48 after a collision that the host lost (X_RDY,
                                   to XMIT_READY)
XMIT_READY     X_RDY               R_RDY (to XMIT_FRAME, or to XMIT_DONE with nothing left to
                                   send); on a drive link also X_RDY from the drive (yield, to
                                   LINK_IDLE); nothing left to send, or WTRM (XMIT_DONE)
XMIT_FRAME     the frame           EOF has left (to XMIT_WAIT)
XMIT_WAIT      WTRM                R_OK, R_ERR, SYNC or WTRM (to XMIT_DONE)
XMIT_DONE      SYNC                SYNC or X_RDY from the far end (to LINK_IDLE)
RECV_READY     R_RDY               SOF, DMAT, WTRM or the answer (R_IP, to RECV_FRAME); SYNC
                                   (LINK_IDLE)
RECV_FRAME     R_IP                WTRM (to RECV_WAIT); SYNC (LINK_IDLE)
RECV_WAIT      R_IP                the answer is known (R_OK or R_ERR, to RECV_ANSWER); SYNC
                                   (LINK_IDLE)
RECV_ANSWER    R_OK or R_ERR       SYNC, X_RDY or a frame Dword from the far end (to LINK_IDLE)
=============  ==================  ===========================================================

In LINK_IDLE a drive port answers the drive's X_RDY before it raises its
own, whenever it can take a frame, because the collision rule of the Serial
ATA link layer has the host end of a link yield. A drive port that cannot
yet take the drive's frame stays in LINK_IDLE and sends SYNC, rather than
raising X_RDY and yielding again each time it sees the drive's X_RDY.

On the host link the host's frames and the port's own take turns. After a
frame from the host it is the port's turn, and the port raises X_RDY as soon
as a frame waits. After a frame of its own it is the host's turn, and the
port answers the host's X_RDY first, also while a drive Data FIS waits for
the host link (``data_request``). It then raises its own X_RDY no earlier
than 4 core cycles after it entered LINK_IDLE, because a host that has just
answered R_OK may send a single SYNC Dword before its X_RDY, and that SYNC
can pass the primitive filter. In XMIT_READY the host port never yields, so
it wins every X_RDY collision. A host X_RDY that it sees there, in a single
sample, while it can take a frame, is a collision that the host lost. After
the frame that won it the port waits up to 48 core cycles (26.2 Dword
slots) in LINK_IDLE for the host's X_RDY before it raises its own, whatever
frame waits for the host link, a drive Data FIS (``data_request``)
included, so the host's FIS follows that frame. The 48 cycles cover the 20
slots that Link turnaround gives the host for its X_RDY after SYNC, an
ALIGN pair and the receive path. A host port that cannot take a frame cuts
the wait to the 4 cycles, and then sends its own over the host's X_RDY.
A host Data FIS taken in the host's turn for a drive whose own Data FIS
waits for the host link is refused (Data FISes), and the host fails that
command; under the command protocol a drive does not send a Data FIS while
the host sends it one. The 4-cycle wait also comes before a drive Data FIS
that follows a frame of the port's own. The core unit bench's group
``host_first``, in which four drives stream Data FISes, counts the host
port's next X_RDY at worst 11.86 transmit cycles after the host's SYNC,
inside the 12 slots that Link turnaround gives that step.

While ``data_request`` is asserted, a drive port's link control first sends
the frames already in its transmit buffer, which the host queued before the
Data FIS, and raises X_RDY for the Data FIS only once they have been
delivered or dropped. It pulses ``data_grant`` when the drive answers that
X_RDY with R_RDY.

A grant is given only to a request that stands. On either kind of port the
link control pulses ``data_grant`` only in the cycle in which it takes the
far end's R_RDY in XMIT_READY, and only if ``data_request`` is asserted in
that cycle. The switch keeps ``data_request`` asserted only while it will
take a grant for that request, and drops it no later than the cycle in which
it stops waiting for one, so a request that it has withdrawn is never seen
as standing. ``data_request`` leaves a switch register and reaches the link
control in the same cycle, and ``data_grant`` leaves a link control register
and is registered again at the switch's input, so a grant given while the
request stood reaches the switch's decision two cycles later. The switch
therefore still takes a grant for four cycles after it drops a request, in
two cases only: the hold watchdog under Budgets, and a drive Data FIS whose
drive port goes down while it asks for the host link (Switch). On the host
port, a frame stored in the transmit buffer goes before a Data FIS request
that stands at the same R_RDY.

When R_RDY comes after the request has fallen and no stored frame waits (the
late R_RDY case), or when nothing is left to send, the link control gives no
grant and goes to XMIT_DONE. After such a late exit XMIT_DONE sends SYNC for
at least 48 core cycles (349 ns), and then until the far end sends SYNC or
X_RDY. The 48 cycles cover the round trip from the SYNC command to the far
end and back to the link control's filtered primitive, at most 14.5 Dword
slots and 6 core cycles (237 ns), which includes the crossings, an ALIGN
pair each way and one Dword at the far end. So a SYNC that the far end sent
before it could see the port's SYNC never ends XMIT_DONE, and an R_RDY that
the far end sent to the old X_RDY is never taken as the answer to a later
one. The far end sees the exchange end before SOF. XMIT_DONE after an answer
has no such wait, so the link turnaround under Budgets is unchanged.

An answer belongs to one frame. A frame is taken when its SOF reaches the
receive front end while the port's receive window is open, that is, while
the link control sends R_RDY in RECV_READY (Receive front end). The link
control then sends R_OK or R_ERR only for that frame: the frame engine's
check for a non-data FIS, or the destination's answer for a Data FIS. A SOF
followed at once by DMAT or EOF can close the frame before the SOF passes
the link control's filter, so the frame engine's answer can come while the
link control is still in RECV_READY. It is kept there, and the DMAT or the
answer ends RECV_READY as a SOF would. Every other frame that the far end
sends, without the port's R_RDY, is not taken.
It is not written into the receive buffer, is not forwarded, takes no
descriptor entry, sets no SError bit and gets no answer, so no check result
of it can stand for a later frame. The port sends SYNC to it, so the far end
counts it as failed and may send it again after a new X_RDY. Where such a
frame's WTRM meets the port in XMIT_READY, the port ends its X_RDY and goes
to XMIT_DONE, in XMIT_WAIT it counts the WTRM as SYNC in place of an answer,
and in RECV_ANSWER a Dword of such a frame makes the port stop sending the
earlier answer and return to LINK_IDLE. Its WTRM alone cannot, since the
answered frame's own WTRM stands on the line until the far end sees the
answer. The port never sends HOLD to such a frame, since HOLD only replaces
R_IP. When the far end gives up on a frame in RECV_WAIT with SYNC before its
answer is known, the answer still due is dropped when it comes, and the port
takes no new frame (answers no X_RDY) until then. A port can therefore take
a frame only while its receive buffer and descriptor queue have room and no
answer is still due, and the host port only once every earlier host frame
has left its descriptor queue (No head-of-line wait).

The link control counts the core cycles in which ``data_request`` is
asserted, the drive's X_RDY is seen and the port cannot take a frame, all
three at once. The last condition is the registered one that the link
control also answers X_RDY by, so it follows a freed entry one cycle late,
and it includes the 240-Dword bound of the receive buffer. A cycle that
lacks any of them restarts the count. After 32 consecutive such cycles the
Data FIS has met a window overflow.

A drive port's link control refuses a host Data FIS that waits for its link
(``data_refuse``) only in two cases, given under Data FISes: the drive
sends a Data FIS, or a window overflow. A drive frame being received, or a
drive X_RDY that the port can still answer, makes the Data FIS wait and is
never a reason to refuse it.

Switch
~~~~~~

The switch moves one Dword a core cycle in each direction. Its inputs are
registered. It keeps frames to one transmit buffer six cycles apart, to let
the frame engine's registered room and busy flags catch up.

The downstream machine takes the frame at the head of the host receive
buffer. A non-data FIS for a drive moves into the drive's transmit buffer as
soon as that buffer has room and no other frame is being written into it. A
request for port 15 goes to the control registers as a five-Dword bundle as
soon as the previous bundle has been taken. A Data FIS for a drive asks that
drive's link control for the link (DOWN_REQUEST), and is streamed once the
drive has answered R_RDY, or drained if the link control refuses it. Any
other frame is drained.

``data_request`` to the drive port is asserted for as long as the Data FIS
is at the head of the host receive buffer in DOWN_REQUEST, from the first
cycle, while the FISes queued before it for that drive are still being
sent. The port's reserved entry is therefore open, and a window overflow
can end the wait, during that drain too. Without this the drive could fill
its entries with the host transmit buffer full, and the FISes queued before
the Data FIS would never reach it. The switch also ends the waiting Data
FIS itself, draining it and answering the host R_ERR, in the two cases
given under Data FISes that the link control cannot see: the drive port is
not up (``port_up`` low), whatever its link control does, and the hold
watchdog expires. Meanwhile the host is held only by the host receive
buffer's HOLD at its high-water mark.

The upstream machine arbitrates the four drive ports and the control port's
answers for the host transmit buffer, round robin in the order 0, 1, 2, 3,
15, starting after the port last granted. A non-data FIS or a port-15
answer is eligible while the host transmit buffer has room and is idle. A
Data FIS is eligible at once and asks the host link control for the link
(UP_REQUEST) before it streams.

A request in UP_REQUEST belongs to the frame that was at the head of the
drive port when it began. Once that port has been down in any cycle since,
the switch drops ``data_request`` for good, even if the port is up again
with a new frame at its head. A grant that still comes in the next four
cycles gets an empty frame with an inverted CRC, whose answer is
discarded. The port's next frame is then arbitrated afresh.

Answers to Data FISes come back from the destination's link control and are
passed to the source's link control, which sends them on its link.

Control registers and SPI target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control registers hold the GSCR and PSCR registers of the Serial ATA
Port Multiplier Specification and the chip registers (drive power, drive
presence, LED control, BIST status and the host link SError). They answer
READ PORT MULTIPLIER and WRITE PORT MULTIPLIER on the control port, one
request at a time, with a Register D2H FIS that the switch sends to the host
like a drive's non-data FIS. The host port has no PSCR, so its SError bits
stand in a register of port 15 of their own (register 132). It collects the
bits that the host port's frame engine, its link control and the switch set
for the host link.

The enclosure controller reaches the same registers over SPI. The SPI target
shifts on ``clk_spi`` and hands each request to the core through a toggle
handshake, whose toggle is synchronized in ``clk_core`` before the held
request fields are read. The answer comes back the same way. The shift logic
is held in reset while ``spi_cs_n`` is high and leaves it as ``spi_cs_n``
falls, which lets the first SCK edge of a transfer shift.

BIST sequencer
~~~~~~~~~~~~~~

The BIST sequencer runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) on port A and then on port B of each SRAM, all ten in
parallel, one operation a core cycle. That is 2,560 operations a port and
5,120 in all. One collar beside each SRAM drives its BIST pins, registers
the raw read data and compares it a cycle later. The test starts when reset
ends with ``bist_mode`` high, and reports a done bit and a sticky fail bit
for each SRAM. The sequencer and the collars run on ``clk_core`` through a
clock gate that is open only while ``bist_mode`` is high.

Frame forwarding
----------------

Each frame is checked by the CRC as it arrives, and the answer to the
sending link does not wait on forwarding. A stored frame is read again when it
is forwarded, and the outgoing CRC is always regenerated.

FISes between one pair of ends keep their order. A host Data FIS for a drive
is therefore sent on only after the FISes queued before it for that drive
have been delivered or dropped, and a drive's Data FIS goes up only after
the FISes queued before it from that drive.

Non-data FISes
~~~~~~~~~~~~~~

A non-data FIS is any type other than Data FIS (0x46), at most 7 Dwords. It
is stored whole and answered R_OK or R_ERR from the multiplier's check
(CRC, frame legality and destination). From then on the multiplier owns its
delivery. It keeps the FIS until the far end answers R_OK, and sends it again
after R_ERR or after a lost X_RDY collision. SYNC in place of an answer
counts as R_ERR.

After the retry limit of R_ERR answers the FIS is dropped and the loss is
recorded in the SError of the link that failed to deliver it, which for a
FIS to the host is the host link SError. A port link reset drops the FISes
that the port holds, and a FIS among them that was answered R_OK sets
SError bit 8 (T) of that port (Interface, Resets). The frame engine marks a
queued FIS as answered when the link control commands R_OK for it, and the
link control counts the answered FISes in the transmit buffer. A host non-
data FIS that waits 65,536 core cycles for room in its drive's transmit
buffer is dropped and recorded in bit 9 of the drive's SError (No head-of-
line wait). The limit and the registers are given in the Interface
document, section Retries. A lost X_RDY collision never counts against the
limit, and the FIS is offered again until it is delivered or the port is
reset.

A drive port holds up to ``DESCRIPTOR_DEPTH`` received FISes, for example
status FISes from drives while the host link is busy, and one more in its
reserved entry while a host Data FIS waits for that drive. A non-data FIS
stops counting against its port once it has moved into the host transmit buffer,
so a port takes a few more while the host link is held. The numbers are
given in the Interface document, section FISes waiting for the host.

Data FISes
~~~~~~~~~~

A Data FIS (type 0x46, 1 to 2049 Dwords) can be longer than a buffer and is
cut through once its destination link is granted. The source link answers
the source's X_RDY as usual, and the first Dwords wait in its receive buffer
while the destination link is won. After EOF the source waits in R_IP until
the far end answers, and the multiplier passes that answer back. A Data FIS
whose incoming CRC fails is sent on with an inverted CRC. The far end then
answers R_ERR, and the source sees it.

A host Data FIS whose drive link is busy is held, not refused, because a
Serial ATA host does not send a Data FIS again after R_ERR. Its transport
layer fails the command instead. The host's first Dwords wait in the host
receive buffer, and the host is held with HOLD when the buffer reaches its
high-water mark, so no Dword is lost. The drive link is busy while the drive
port receives a frame from the drive, has seen the drive's X_RDY and not yet
answered it (collision or not), or still sends the FISes queued before the
Data FIS for that drive.

Meanwhile the drive port goes on serving the drive. It answers the drive's
X_RDY with R_RDY while it has a free descriptor entry, the reserved entry
included, takes the drive's non-data FIS and answers it R_OK or R_ERR from
its own check as usual. As soon as the drive link is idle and the FISes
queued before the Data FIS are gone, the port raises X_RDY, and the Data
FIS is streamed after the drive's R_RDY. A drive that raises X_RDY again
first wins the collision, and the same steps repeat. The time in which the
host Data FIS waits, with ``data_request`` asserted, is called its window.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - the drive, while a host Data FIS waits for it
     - the multiplier
   * - sends nothing
     - raises X_RDY and sends the Data FIS, then passes the drive's answer
       to the host
   * - raises X_RDY for a non-data FIS and a descriptor entry is free
     - takes the FIS into that entry (the reserved one if the others are
       full), answers it, then raises X_RDY for the Data FIS
   * - raises X_RDY while no entry is free, until a window overflow (Link
       control)
     - ends the host Data FIS with R_ERR and sets SError bit 10 (P) of the
       drive port, then takes the drive's FIS once an entry is free
   * - sends a Data FIS
     - ends the host Data FIS with R_ERR and sets SError bit 10 (P) of the
       drive port, and sends the drive's Data FIS to the host
   * - goes down or into reset, so that its port is not up, at any time
       while the Data FIS waits
     - ends the host Data FIS with R_ERR at once, and sets no SError bit
   * - keeps the Data FIS waiting for 65,536 core cycles, for example
       because every FIS it sends fails its CRC, or because it never
       answers X_RDY
     - ends the host Data FIS with R_ERR (the hold watchdog, derived under
       Budgets) and sets SError bit 10 (P) of the drive port

The last four rows keep the host link from waiting on one drive forever,
and the host fails that one command. The third and fourth rows do not
arise while the drive follows the command protocol, and the last two need
a drive that fails, is removed or is reset. The usual case is native
command queuing (NCQ): the drive's DMA Setup FIS for tag 0 meets the host's
Register H2D FIS for tag 5 on the drive link, and the drive wins. The host
answers the DMA Setup with tag 0's Data FIS. The Register H2D queued before
it is delivered first, then the drive raises X_RDY for the Register D2H FIS
that acknowledges tag 5 and wins again. That FIS takes an entry, and the
Data FIS follows it. A drive Data FIS in the window would need two data
phases open at once, and the protocol opens one at a time. A window
overflow needs ``DESCRIPTOR_DEPTH`` + 1 FISes (five in this release) that
the drive sends unsolicited in one window, beyond those that move on into
the host transmit buffer. The 32 cycles of the window overflow cover a FIS
that is already on its way from the port into the host transmit buffer,
whose entry is then freed.

Each ending with P costs more than the one command. Host software reads the
drive's SError, and Linux libata resets the drive's link when it finds P
there (and when it finds bit 9, C), which aborts every command in flight on
that drive. The host must then issue them again.

If the host ends its held Data FIS with SYNC, the Dwords received before
the last are still sent to the drive once the drive link is granted, ended
with an inverted CRC as for any frame that arrived bad. The drive's answer
is discarded, because the host link has moved on.

The held host Data FIS is not stored, so it is never sent again and has no
retry count. The drive's FISes taken meanwhile, the one in the reserved
entry included, are stored non-data FISes with the usual retry limit and
SError bit 9 (C). A collision that the multiplier loses to the drive counts
against nothing. The host is held by the host port's own HOLD at the
receive buffer's high-water mark, which this rule leaves as it is. Each
hold adds its length to the host link's gap between frames, one Dword slot
for one (Budgets, Throughput).

Refused FISes
~~~~~~~~~~~~~

A host FIS is refused with R_ERR and never queued when it is addressed to a
drive port that is not ready or is in reset, when its port field is 4 to
14, when it is a port-15 FIS other than a five-Dword Register H2D, and when
it is a Data FIS for port 15. A non-data FIS with a failed CRC or a bad
frame from any link is refused the same way. The Dwords of a refused FIS
are dropped as they reach the head of the buffer, and the refusal does not
delay a later FIS for another port. A host Data FIS whose drive port goes
down while the Data FIS waits for it is ended with R_ERR in the same way
(Data FISes).

No head-of-line wait
~~~~~~~~~~~~~~~~~~~~

Each host FIS moves into its destination's transmit buffer as soon as its
port field is known and that buffer has room, whatever the state of the
drive link. A busy drive therefore holds up FISes for the other drives only
once its transmit buffer is full, that is above 224 Dwords or with four
frames waiting. A host Data FIS waits at the head of the host receive buffer
while its drive link sends the FISes queued before it, and a port-15 request
waits for the answer to the previous one.

The hold watchdog bounds both waits at the head. A host non-data FIS that
has waited 65,536 core cycles for room is drained, and SError bit 9 (C) is
set in the drive's PSCR, because the FIS was answered R_OK when it arrived.
A drive that stops answering X_RDY therefore holds port 15 and the other
drives for at most one watchdog period for each FIS queued for it, and the
host can then reset that drive's link through its SControl.

The host port takes a host frame only once every earlier host frame has
left the host receive buffer's descriptor queue, so a FIS that waits at the
head keeps the host's next X_RDY waiting, never a host Data FIS behind it.
Such a Data FIS would hold the host link, while the drive that the head
waits for takes nothing until its own Data FIS to the host is answered. The
host link instead carries the drives' frames up meanwhile, and room comes
as given under Hold watchdog.

X_RDY collisions
~~~~~~~~~~~~~~~~

On the host link the multiplier is the device end and wins. The host's FIS
follows the multiplier's frame that won, as given under Link control. On a
drive link the multiplier
is the host end and yields. The drive's frame is received first, and the
multiplier's FIS for that drive waits in the transmit buffer. A host Data
FIS for that drive waits as well, with the host held, as given under Data
FISes.

Flow control
~~~~~~~~~~~~

A port sends HOLD to the far end while its receive buffer is at or above the
high-water mark, and answers HOLD from the far end with HOLDA within the
budget derived under Budgets. A port stops answering X_RDY, and keeps
sending SYNC, while its receive buffer or its descriptor queue is full in
the sense given under Frame engine. The far end then waits with X_RDY.

Protocol model
~~~~~~~~~~~~~~

A Murphi model of the host, two drives and the multiplier, with queues of
one entry and a drive port's reserved entry on top, checks these rules for
loss, duplication, order and deadlock, with a host that gives a Data FIS up
after R_ERR. The decisions that it forced are written into the rules above:
the reserved entry and the cases that still end a host Data FIS, the order
of a Data FIS behind the FISes queued before it, the device end's priority
for its own frame on the host link, and the flush of every drive port on a
host link reset. The Protocol model document describes the model, what it
leaves out, what it found and what stays open.

Clocking
--------

All clocks are asynchronous to each other. The host PHY's PLL makes the
core and transmit clocks from the 25 MHz reference pad, and each PHY returns
a recovered receive clock.

==============================  ===========================  ===========  ===========  ==============
SDC clock                       source                       period       setup unc.   modes
==============================  ===========================  ===========  ===========  ==============
``clk_core``                    ``u_phy_host/CORE_CLK``      7.2727 ns    0.2182 ns    func, bist
``clk_tx``                      ``u_phy_host/TX_CLK_OUT``    13.333 ns    0.4 ns       func, bist
``clk_rx_host``                 ``u_phy_host/RX_CLK``        13.333 ns    0.4 ns       all
``clk_rx_drive0`` to ``3``      ``u_phy_driveN/RX_CLK``      13.333 ns    0.4 ns       all
``clk_spi``                     pad ``spi_sck``              40 ns        1.2 ns       func, bist
``clk_test``                    pad ``test_clk``             40 ns        1.2 ns       shift
``refclk``                      pad ``refclk``               40 ns        1.2 ns       all
==============================  ===========================  ===========  ===========  ==============

Setup uncertainty is 3% of each period and hold uncertainty 50 ps on each
clock. Derates are 5% early and late on cells and nets, and 10% on the PHY
macros, whose views give one contract for all corners. Timing is signed off
at the slow corner (1.08 V, 125 C) and hold also at the fast corner.
``refclk`` feeds only the host PHY. The transmit clock leaves the core again
(``tx_clk_out``) to each PHY's ``TX_CLK`` pin, which makes those pins sinks
of the ``clk_tx`` tree. The receive clocks are defined in shift mode too,
because the PHYs keep sending into the receive registers while those run on
``clk_test``.

Clock muxes and gates
~~~~~~~~~~~~~~~~~~~~~

Each clock that reaches registers passes a ``clock_mux`` that selects
``test_clk`` while ``test_mode`` is high (``u_clk_core_mux``,
``u_clk_tx_mux``, ``g_clk_rx[p].u_clk_rx_mux`` and ``u_clk_spi_mux``). The
SRAM clock pins that are not on ``clk_core`` (the receive buffer's write
port and the transmit buffer's read port) pass a second ``clock_mux``
inside ``fis_buffer`` that selects ``clk_core`` while ``bist_mode`` is high,
because the SRAM's Liberty times ``DOUT`` only from the functional clock pin.

Every clock gate is a ``clock_gate``, which holds the kit's integrated clock
gate ``sg13g2_slgcp_1``. The wrapper drives the cell's ``GATE`` pin with the
enable or the test enable, and its ``SCE`` pin with the test enable. The
cell opens on either pin alone, but OpenSTA stops the clock on a constant
low ``GATE`` whatever ``SCE`` holds, so a gate opened only by ``SCE`` would
look stopped to timing while it runs.

==================================  ==========  ==============================  ===============  ==========================
gate                                clock       open while                      test enable      what it clocks
==================================  ==========  ==============================  ===============  ==========================
``u_bist_clock_gate``               clk_core    ``bist_mode`` high              ``test_mode``    BIST sequencer and collars
``fis_buffer`` ``u_clk_a_gate``,    port clock  ``test_mode`` low               tied low         SRAM ``A_CLK``, ``B_CLK``
``u_clk_b_gate``                    after mux
``fis_buffer`` ``u_clk_bist_gate``  clk_core    ``bist_mode`` high and          tied low         SRAM ``A_BIST_CLK``,
                                                ``test_mode`` low                                ``B_BIST_CLK``
``tx_back_end`` ``g_queue_entry``   clk_tx      the entry takes a fetched       ``scan_en``      one queue entry, 32 bits
                                                Dword
``rx_front_end`` ``g_mark_entry``   clk_rx      the marker is pushed            ``scan_en``      one marker entry, 11 bits
``frame_engine`` ``g_desc_entry``   clk_core    the descriptor is written       ``scan_en``      one descriptor, 16 bits
``frame_engine``                    clk_core    the marker is written           ``scan_en``      one marker entry, 10 bits
``g_tx_mark_entry``
``frame_engine``                    clk_core    ``in_valid``                    ``scan_en``      the input Dword, 32 bits
``u_input_clock_gate``
==================================  ==========  ==============================  ===============  ==========================

The SRAM clocks stop while ``test_mode`` is high, so the SRAMs keep their
contents through scan and no SRAM pin is timed in shift mode. The BIST clock
pins run only in bist mode, because the macro takes them only while
``BIST_EN`` is high. The read data registers behind each SRAM stay on the
ungated port clock, so they shift with their chain.

A register bank behind a gate loads on every edge that reaches it, and keeps
its asynchronous reset. No gated bank takes the synchronous port reset.
Each is read only under a valid flag or pointer that the port reset clears,
so a gate's enable is the one condition under which its bank changes.
``scan_en`` opens these gates so that the chains shift, and in capture they
follow the enable. Synchronizers and reset synchronizers are never gated.
The descriptor gates' enable is low under ``port_reset``, which is held in
bist mode, so their registers are timed only in func and shift. ``make gated-share`` gives the share of flops behind a gate
in the synthesized netlist.

Modes
~~~~~

Each mode is closed in timing with its own SDC and case analysis on the
mode pads.

=======  ======================================  ===========================================
mode     case analysis                           clocks that carry the mode
=======  ======================================  ===========================================
func     test_mode 0, bist_mode 0, scan_en 0     all but ``clk_test``
shift    test_mode 1, bist_mode 0                ``clk_test``, with ``scan_en`` timed as an
                                                 input
bist     test_mode 0, bist_mode 1, scan_en 0     ``clk_core`` and ``clk_spi``
=======  ======================================  ===========================================

In bist mode the transmit and receive clocks are defined too, because they
may run, into logic held in reset.

Crossings
~~~~~~~~~

Data crosses between clocks only through ``synchronizer`` wrappers of two
stages (three for the transmit answer toggle, which must arrive after its
retry flag). Buffer pointers are 9 bits and cross in Gray code, one
synchronizer a bit. Marker FIFO entries are held in the writer's registers
and read only once the Gray write pointer has crossed. ``rx_prim`` and
``tx_cmd`` cross bit by bit, and the reader takes a value only after two
equal samples in a row. That is safe because each such code stands for
many cycles. The SPI request and answer, the transmit answer and the sent
event are toggles whose data are held until the other side has taken them.
``drive_present_n`` and the PHYs' ``READY`` are synchronized before use. In
the SDC each crossing keeps a bound of the shorter period
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``), and
there are no clock groups.

Resets
------

``rst_n`` is asserted in all domains at once. It is released by one
``reset_synchronizer`` in each of the core, transmit and receive domains,
and each of these leaves reset on its own clock, two edges after ``rst_n``
rises. A domain whose clock does not run (a drive PHY that gives no
``RX_CLK``) stays in reset until it does. The SPI target takes ``rst_n``
directly, because its clock runs only during a transfer and could not
release a synchronized reset in time. While ``test_mode`` is high the
reset synchronizer outputs are held inactive. ``rst_n`` does not reach the
receive decoder's line state, which is reset as given under Receive front
end.

A port link reset is raised for a drive port by its PHY's ``READY`` low, by
its SControl DET field set to 1 or 4, by ``bist_mode`` high, and by a host
link reset. For the host port it is raised by the host PHY's ``READY`` low
and by ``bist_mode`` high. In the receive and transmit domains of the port
it is asserted asynchronously through the domain's reset synchronizer and
released synchronously. In the core domain the port's two-stage
synchronizer, given below, is combined with the SControl requests and
``bist_mode`` into the port's ``port_up``. A port whose ``port_up`` is low
has its frame engine and link control held in a synchronous reset. Shared
core logic thus never sees an asynchronous change.

A drop of ``READY`` of any length is a port link reset, including one
shorter than a core cycle that a synchronizer on ``READY`` would miss. The
core must see every such reset, because the receive and transmit domains
lose their pointers and queues in it. Each port has its own reset
synchronizer in ``clk_tx`` and in its ``clk_rx``. Their outputs fall
asynchronously with the link reset and stay low until the domain's own clock
has released it, which is at least one 13.3 ns cycle. Together they clear a
third reset synchronizer of the port, in ``clk_core``, whose output stays
low until two core edges after both edge domains run again, so for at least
two core cycles. That output, not ``READY`` itself, passes the port's
two-stage synchronizer into ``port_up``. So the core never misses a link
reset that reached either edge domain, ``port_up`` falls within three core
edges of the reset and stays low for at least two core cycles, and the
switch sees the port down before the port's logic runs again. ``port_up``
rises four core cycles after the later of the two edge domains leaves reset,
so the core hands the port no frame and takes none from it until the logic
behind the port runs again. ``port_up`` changes only on ``clk_core`` edges.

The edge domains clear their crossing registers at once, while the port's
core logic is cleared by ``port_up`` up to 29.1 ns after the drop, so the
port's core link reset (the output of its ``clk_core`` reset synchronizer,
which falls with either edge domain's reset) guards the crossings in both
directions:

- The registers that the core publishes to the edge domains (the transmit
  write and marker write pointers, the receive read and marker read
  pointers, and the receive window ``receive_open``) take it as an
  asynchronous reset. They read zero from the reset on, and an edge domain
  samples them first two clock periods of its own after ``READY`` rises,
  far beyond the 7.27 ns crossing bound.
- While it is low the frame engine takes no marker, header or Dword from
  the receive side and reports no transmit buffer room, and the link
  control takes no sent event. The receive marker entries have no reset,
  so a marker taken in the cycle in which it falls is the frame's own.
- ``tx_cmd`` is cleared only with ``port_up``, by 36.4 ns after the drop
  with the crossing bound, and the transmit domain's second sample after
  its reset comes at 41.0 ns at the earliest. A stale command is thus seen
  at most once, and two equal samples are needed to take it. The answer
  toggle and its retry flag are read only while a frame waits for its
  answer, which no frame does after a reset.
- ``rx_prim``, cleared by a receive reset, passes two synchronizer stages
  and two equal samples, so the link control could act on it at the fifth
  core edge after the reset at the earliest, after ``port_up`` has cleared
  it.

A drop shorter than the minimum pulse width of the reset synchronizers'
clear pins may reset one domain and not the other. The kit's Liberty gives
0.17 to 0.85 ns for that pin at the slow corner, over the slews met here, so
the PHY must hold ``READY`` low for at least 1 ns once it drops. Any longer
drop, a fraction of a core cycle included, is a full link reset. Shorter
pulses are outside this interface and are not tested.

Port timing after a reset is as follows. After ``rst_n`` rises, or after
``READY`` rises at the end of a link reset, the port's transmit and receive
domains leave reset two edges of their own clocks later, and ``port_up``
rises four core cycles after the later of the two. That is at most 2 x 13.3
+ 4 x 7.3 + 7.3 = 63.1 ns after the release, one core cycle being allowed
for the two clocks' phases. A transfer that starts after that is served.

No port accepts a transfer while the logic behind it is in reset. The table
gives what a reset of each domain alone does, and what the rest of the chip
sees meanwhile. A domain is in reset alone while its release waits for its
own clock, or while its clock does not run. After start-up the receive
and transmit domains of a port are reset only together, by a port link
reset, so their own rows apply while a clock has not started.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - reset
     - what is reset
     - what the rest of the chip sees
   * - receive domain of a port (``clk_rx_*``)
     - the port's receive front end: write and marker pointers, CRC,
       descrambler, ``rx_prim`` (SYNC), ``far_hold`` and ``hold_request``
     - the core sees the port down (``port_up`` low) until the domain
       leaves reset, so the port answers no X_RDY and a host FIS for it is
       refused with R_ERR
   * - transmit domain of a port (``clk_tx``)
     - the port's transmit back end: read, free and marker pointers, queue,
       CONT and ALIGN state, output register (SYNC)
     - the PHY receives SYNC, and the core sees the port down until the
       domain leaves reset, so a host FIS for it is refused with R_ERR
   * - core domain (``clk_core``)
     - all frame engines and link controls, the switch, the control
       registers and the BIST logic
     - the transmit back ends send SYNC, no X_RDY is answered, SPI requests
       are not taken, and the BIST restarts when the reset ends
   * - SPI domain (``clk_spi``)
     - the shift logic while ``spi_cs_n`` is high or ``rst_n`` is low, and
       the request toggle and fields while ``rst_n`` is low
     - a transfer cut by ``spi_cs_n`` is discarded and never reaches the core
   * - port link reset (a ``READY`` drop of any length, SControl, BIST,
       host link reset)
     - the port in all three domains, its buffers, descriptors and markers
     - the port answers no X_RDY and sends SYNC, a host FIS for it is
       refused with R_ERR, and a frame in flight to or from it fails at its
       other end
   * - host link reset
     - the host port and every drive port
     - no FIS from before the reset is ever sent to the host

A frame in flight when its port is reset fails at its other end as follows.
A frame from the reset port is ended at its destination with an inverted CRC,
so the destination answers R_ERR. If the destination link was granted but no
Dword had arrived, an empty frame with an inverted CRC closes it. The cut
frame is sent once. A non-data FIS cut on its way into the host transmit
buffer is stored there as a Data FIS, which is never sent again, and the
switch asks the host link for it as for a Data FIS and discards the answer.
A Data FIS to the reset drive port is drained and the host gets R_ERR. A
Data FIS from the reset port gets no answer back, because its source is
gone.

A host link reset resets every drive port, to keep any FIS received before
a host COMRESET from reaching the host after it. It sends no COMRESET to the
drives, whose links stay up. The control registers, the SPI target and the
BIST logic are reset only by ``rst_n``. SError, SControl and the chip
registers keep their values across a link reset.

Test
----

Scan
~~~~

Each flop is swapped for its scan twin after the floorplan, and the flops
are stitched by location after global placement into six chains from
``scan_in[5:0]`` to ``scan_out[5:0]``. A lock-up latch stands where a chain
changes clock domain. The stages of each synchronizer follow one another in
one chain, so that every stage but the last shifts into its own next stage
alone, and no chain ends inside a synchronizer. In shift mode ``test_mode`` is high, the clock muxes select ``clk_test``, the
reset synchronizers and the SPI target's ``spi_cs_n`` reset are held
inactive, the SRAM clocks are stopped, and the chains shift at 25 MHz while
``scan_en`` is high, which also opens every register bank's clock gate.

``test_mode`` may change only while ``rst_n`` is low, ``test_clk`` is
stopped low and ``bist_mode`` is low. The SRAM clock gates and the clock
muxes then switch while the SRAM enables come from registers that leave
shift holding scan data, so the tester holds ``rst_n`` low for at least 16
``clk_core`` cycles after ``test_mode`` falls, which clears the enable
registers before normal operation. The SRAM contents are not kept through
scan: a clock edge at the switch may write a word, so the chip treats the
buffers as empty after reset.
``scan_out`` is tied low in the RTL until the chains are stitched.

Memory BIST
~~~~~~~~~~~

``bist_mode`` may change only while ``rst_n`` is low. While it is high,
all ports are held in a port link reset and the functional memory enables
are forced low inside ``fis_buffer``. The SRAM clock muxes therefore switch
under idle memories. The SRAMs' BIST clock pins get ``clk_core`` through
their buffer's BIST clock gate only in this mode. The sequencer starts when the core leaves reset and
sets the done bit about 5,130 core cycles later (37.3 us). The result is
read over SPI in the BIST status register. The bench runs ``bist_pass`` and
``bist_fail`` check that the test passes, and that it flags exactly the two
SRAMs with a planted fault (a stuck bit in drive 1's transmit buffer and a
read fault in drive 3's receive buffer). Both pass on the RTL, and sign-off's gate-level check runs
them on the synthesized and the final netlist.

Floorplan and power
-------------------

Pinout
~~~~~~

The inherited pinout fixes 76 pad sites of 80 um, with corner cells of
180 um. Each drive PHY takes four sites and the host PHY five. The host PHY
is on the west edge and the drive PHYs on the east edge, and data enters
and leaves the die on opposite sides. West and east sites are listed from
north to south, and north and south sites from west to east.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge (sites)
     - sites in order
   * - west (10)
     - refclk, rst_n, bist_mode, host PHY (5), IOVDD, IOVSS
   * - east (18)
     - drive0 PHY (4), drive1 PHY (4), drive2 PHY (4), drive3 PHY (4), IOVDD,
       IOVSS
   * - north (24)
     - spi_sck, spi_cs_n, spi_mosi, VDD, VSS, spi_miso, led[4] to led[0], VDD,
       VSS, IOVDD, IOVSS, test_clk, test_mode, scan_en, scan_in[3], VDD, VSS,
       scan_in[2], scan_in[1], scan_in[0]
   * - south (24)
     - drive_power_en[3], drive_power_en[2], drive_power_en[1], VDD, VSS,
       drive_power_en[0], drive_present_n[3] to drive_present_n[0], VDD, VSS,
       IOVDD, IOVSS, scan_in[5], scan_in[4], scan_out[5], VDD, VSS,
       scan_out[4] to scan_out[0]

The six VDD and six VSS pads on the north and south edges are the only core
supply entries. The requirements fix only the edge of each pad, and the
order within an edge is chosen for the IR drop. With all six pads of an edge
together at its west end (run ``trial2_depth8``), the drive bands in the east
half would draw their current across most of the die (Trial placement
record, section Supply pad order). Each VDD stands beside a VSS. The pairs
stand after sites 4, 12 and 20 of the north edge's 24, at a sixth, a half
and five sixths of the edge, and after sites 4, 11 and 18 of the south
edge, at a sixth, just under a half and three quarters. Each PHY is
supplied from pads inside its footprint and draws no current from the core
supply. The ring's four supply rails run through the PHY macros by abutment,
for continuity only.

Die and core
~~~~~~~~~~~~

The core is square at 52% utilization of standard cells and SRAMs over the
core area. The outline below was derived from the netlist of the frozen RTL
(see the README), which has 38,471 cells and 9,967 registers, and is now
fixed. The flow settings hold the core and die sizes, and the floorplan
script places every later netlist in them, prints the utilization that it
is expected to reach and stops if the die cannot hold the pads.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - area
     - basis
   * - standard cells after synthesis
     - 765,940 um2
     - netlist
   * - scan flops in place of plain flops (9,967 flops)
     - +144,673 um2
     - scan twins' areas
   * - clock tree and repair, 20% of the above
     - +182,123 um2
     - allowance
   * - standard cells expected
     - 1,092,735 um2
     -
   * - ten SRAMs, 702.83 x 136.97 um each
     - 962,666 um2
     - macro LEF
   * - core at 52%, (1,092,735 + 962,666) / 0.52
     - 3,952,696 um2
     -
   * - core, on the row and site grid
     - 1,988.16 x 1,988.28 um
     - 3,953,019 um2

The die is square and set by whichever needs more. The pad ring is 320 um
deep (a 180 um I/O cell, a 70 um bond pad and 70 um to the seal ring). The
north edge holds 24 sites of 80 um with 5 um between them, and the pads ask
for 2,035 + 2 x 320 + 2 x 5 = 2,685 um. The core asks for its side plus the
ring and 60 um of space on each side, 1,988 + 2 x (320 + 60) = 2,748.3 um.
The die is therefore 2,749 x 2,749 um, 7,557,001 um2, with the core from
(380.16, 378.00) to (2,368.32, 2,366.28) um.

The clock tree and repair added less than the 20% allowance, so the routed
core holds less than 52%. The utilization check of ``make signoff`` prints
the figure for the routed layout.

Bands
~~~~~

The floorplan follows the data flow from the host PHY on the west to the
drive PHYs on the east.

- The host band lies on the west edge, centred on the host PHY. The host
  transmit buffer (R0, pins down) sits above the host receive buffer (MX,
  pins up), and the logic channel between them holds the host edge units at
  the west end and the SRAM interface registers along the pin edges.
- Four drive bands lie in the east half, one for each drive, each aligned
  with its PHY and built like the host band, with the edge units at the east
  end.
- The switch sits in the middle of the core. The host-side buses run east
  to west across the middle to the four drive frame engines, with a register
  at the switch and one at each frame engine.
- The CRC and scrambler XOR trees sit beside the port-field mux in each
  band.
- The control registers, the SPI target and the BIST sequencer sit on the
  north side near the SPI pads.

Macros are placed in R0 or MX only, on the manufacturing grid, with a halo
of 40 um on the pin edge. Each SRAM read capture register is held next to the
SRAM's output pins. The read data leave the macro 5.25 to 5.43 ns after the
clock at the slow corner, which leaves no room for logic or long wire ahead
of the capture register. Signals route on Metal1 to Metal5.

Power grid
~~~~~~~~~~

A core ring on TopMetal1 and TopMetal2 joins the six VDD and six VSS pads.
TopMetal1 straps run north to south, the direction in which current flows
from the pads, and TopMetal2 straps run east to west, over the SRAMs too.
Metal1 rails join the straps through via stacks. Over each SRAM, Metal5
straps cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
Straps and via stacks stay out of the SRAM pin channels on Metal2 to Metal5.
Wires of the grid on TopMetal2 that run side by side over more than 50 um
stand at least 5 um apart where one of them is wider than 5 um (the kit's
rule TM2.bR). Where the grid generator puts two closer, as beside a corner
of the ring, the power grid stage moves one with its vias, and it fails if
any pair is left; ``make check-wide-space`` checks the rule on the
finished GDS (record "TopMetal2 space beside wide lines" in runs/).

IR drop
~~~~~~~

The limit is a static drop of 2% (24 mV of 1.2 V) on each rail at 1.25 times
the power-virus power, fed only from the twelve core pads. Static drop
scales with current, and at the power-virus power the limit is therefore
24 mV / 1.25 = 19.2 mV, which is 1.6%. The chip is one flat level and the
PHYs draw nothing from the core supply. The whole budget therefore belongs
to the core grid and is not shared out between levels.

The worst drop was expected mid-die, farthest from the pads, where the
switch and its clock buffers gather. The first grid's map put it instead on
the east SRAM column, which holds eight of the ten SRAMs, and on the logic
beside it: the SRAMs draw about three quarters of the core's power, and
their current runs down TopMetal1 straps at 75.6 um from the north and
south rings. The grid therefore adds a pair of TopMetal1 straps at a quarter
pitch over each SRAM column. The worst clock buffer of the routed layout
stands only 0.5 mV above the cells around it, so the clock buffers were not
spread. The record "Supply pad straps and IR hot spots" in runs/ holds both
maps, the activity that made them and the figures (routed, 1.25 times
power-virus power: 13.64 mV before and 10.71 mV after on VDD, of 24 mV).

At 1.25 times the composed power virus the worst drop moved to the frame
engines and the switch between the columns (x = 980 to 1,780 um): 11.78 mV
on VDD and 11.31 mV on VSS. The grid therefore halves the TopMetal1 pitch
across the whole core, quarters it over that band, and halves the
TopMetal2 pitch over the band's rows. On the before layout with only its
grid changed, the drop falls to 7.82 mV on VDD and 7.25 mV on VSS. The
record "Grid over the switch band and its IR maps" in runs/ holds both
maps. On the layout of the third whole sign-off (commit 7ada331), with
the virus composed again on its own netlist (133.85 mW), 1.25 times the
virus drops 7.82 mV on VDD and 7.26 mV on VSS, against 24 mV. The build
of release 1.0 (commit fe7cf9c) gave the same virus and the same drops.

Respin for release 2.0
----------------------

Release 2.0 is a respin on all layers with the same pinout, pad ring,
outline, clocks, modes and function as release 1.1. It recovers hold
cells, cell area and power, and it adds spare cells so that the next
change can be a metal-only ECO. The baseline is release 1.1's layout,
measured by ``make respin-measure`` (Respin baseline record in runs/).
The same command measures the respin.

Baseline
~~~~~~~~

===============================  ==============================  ====================================
figure                           release 1.1                     where it comes from
===============================  ==============================  ====================================
hold cells                       4,402 (55,013 um2)              Respin baseline record, Hold cells
of them on SRAM BIST pins        2,453 (32,944 um2), bist only   same
of them on SRAM data pins        544 (6,447 um2), func           same
needed by no mode                1,055 (9,685 um2)               same
synthesized cells                39,123 (plan 32,000)            sign-off, check size
logic cells, ports / shared      30,421 / 7,237                  Respin baseline record, Cells by
                                 (plan 27,500 / 4,500)           unit
standard cell area               1,075,491 um2                   sign-off, check placement
power at the workload            126.38 mW, of which 63.20 mW    sign-off, check power; Respin
                                 is the SRAMs' fixed charge      baseline record, Power by class
clock tree and registers         55.07 mW of the standard        Respin baseline record, Power by
                                 cells' 58 mW                    class
spare cells                      none                            layout
===============================  ==============================  ====================================

Clocking
~~~~~~~~

Three causes give most of the hold cells. In shift mode the SRAM clock
pins run on ``clk_test`` and the SRAMs are written while the chains
shift, although they capture nothing useful. In bist mode the SRAM's own
hold time (0.85 to 0.93 ns at the slow corner) is longer than a
register's clock to Q (0.36 ns), so every BIST collar pin on a balanced
tree needs about 0.6 ns of delay. The SRAM data pins in func mode have
the same cause behind the port clocks.

The respin therefore stops every SRAM clock pin in shift mode behind a
``clock_gate``, so that no SRAM pin is checked in shift mode without an
exception. The BIST clock pins run only in bist mode. Register banks that
load under one enable are clocked through a ``clock_gate`` whose test
enable is ``scan_en``, so that the chains still shift. The gated share of
flops is reported on the synthesized netlist.

The SRAM Liberty gives its clock pins no insertion delay, so the tree
builder balances them with the registers. The clock tree stage then
changes two things before repair. Each clock gate that drives an SRAM
clock pin gets a strong buffer at its output, because the gate cell alone
drove up to 300 um of wire to the macro, 0.85 ns late with a slew of
1.2 ns. The BIST branch, the output of ``u_bist_clock_gate`` that clocks
the sequencer and the ten collars, is delayed as a whole by delay cells at
the gate, added one at a time until the worst BIST pin meets hold with the
0.10 ns margin, and never past the point where a path leaving the branch
keeps less than 0.30 ns of setup slack. The stage writes the groups and
their slacks to ``6_cts_branches.txt``. The collars' read data and the
sequencer's paths stay inside the branch, so only the paths into it lose
hold slack: ``scan_en`` at the scan enable pins, the core reset at the
collars, and the scan chains, which enter the branch once each because
they take it as a domain of its own with a lock-up latch at either end.
The registers that launch into the SRAM data pins hang on the port clock
roots together with the rest of the port, so their hold is left to
repair. Without a cap the branch delay missed recovery of the core reset
into the collars in bist mode (Respin layout flow record, What fails and
why), so it is capped at one delay cell (about 0.56 ns at the slow
corner).

After the gate buffers, each SRAM clock gate takes its clock from a node
of its own clock tree, upstream on its path and of the same polarity,
about 0.8 ns earlier than its leaf at the slow corner, within the kit's
fanout of 8; where a clock mux feeds the gate (the receive buffer's write
port), both mux inputs are moved. The SRAM then clocks before the
registers that launch into it, so its input pins gain that much hold and
lose that much setup, and its read data, with 1.9 ns or more of clock to
output at the fast corner, gains setup. The stage writes the moves to
``6_cts_sram_taps.txt``. In bist mode the macro reads on its BIST clock
pin while timing launches its read data from the functional clock pin
(design review G3); the difference of the two arrivals at each SRAM port
is bounded by the read data's slack (``make sram-clock-pairs``).

Floorplan
~~~~~~~~~

The outline, pad ring, macro places and bands stay as in section
Floorplan and power. Release 1.1 packed the logic in the middle and east
of the core at a placement density of 0.60, while the north-west and
south-west quarters stayed empty. The respin places at a density of 0.45,
just above the mean fill of the rows beside the SRAM bands, and holds
each BIST collar in a region of the logic channel in front of the SRAM
that it drives. Spare cells, a mix of gates and flops of about 1% of the
standard cell area, are spread evenly over the standard-cell rows with
their inputs tied and outputs open, outside the scan chains. Their names
start with ``spare_``, so that a script finds them.

Utilization reads lower than release 1.1's by what is recovered, since
the outline is fixed. The floorplan check and the utilization check
therefore fail only above their bounds (55% expected after the tree and
repair, 54% routed) or on a core that is not the frozen outline, and they
report how far below 52% the layout is.

Power
~~~~~

The standard cells draw 58 mW at the workload, and the clock and the
registers take 55 mW of that, so the power to recover lies in registers
that are clocked while they hold their value. The SRAMs' charge of 6.32 mW
each is fixed by the sign-off limits and does not fall, and the composed
virus keeps every SRAM port busy in every cycle of its windows. The SRAM
enables were read for power: each port's enable is already high only in
a cycle that reads or writes it (``wr_en``, ``rd_en`` and the BIST
steps), so the respin leaves them as they are. The rest of the 126.38 mW
is the SRAMs' instance power (4.30 mW), the PHYs (0.44 mW) and the pads
(0.09 mW).

Targets
~~~~~~~

The targets follow from the baseline. Hold cells: the BIST pin class
(2,453) goes to nearly zero and the SRAM data pins (544) to about a
quarter, while the input port, PHY, scan hop and register classes (1,405
cells in release 1.1, of which the repair margin takes most of the 1,055
that no mode needs) stay, which leaves about 400 cells for what the SRAM
classes keep. Cell area: the 75,500 um2 to recover come from the hold
cells on SRAM pins (about 37,800 um2), the enable muxes that clock
gating removes and the logic that the units shed, less the spares' 1%.
Power: 112 mW asks for 14.4 mW (26%) off the clock and register power of
55.07 mW, from the register banks that the gates hold still. The cell count is held to the same
function at descriptor depth 4, and the plan's 32,000 is not reached
without cutting function (Respin baseline record, Cells by unit).

=============================  ================  ==================  =============================
target                         release 1.1       release 2.0         judged by
=============================  ================  ==================  =============================
hold cells                     4,402             at most 1,800       ``make respin-measure``
hold cell area                 55,013 um2        at most 22,000 um2  ``make respin-measure``
standard cell area             1,075,491 um2     at most 1,010,000   sign-off goal
                                                 um2, spares in
power at the workload          126.38 mW         at most 112 mW      sign-off goal
synthesized cells              39,123            at most 38,000      sign-off goal
spare cells                    none              0.8 to 1.5% of the  ``make check-spares``
                                                 cell area, spread
drop at 1.25 times the virus   7.84 mV           at most 24 mV       ``make ir-virus``
=============================  ================  ==================  =============================

Sign-off has no figure that counts hold cells or spare cells, so those
targets are judged by the project's own checks. The sign-off goals are in
the sign-off configuration.

Budgets
-------

HOLD to HOLDA
~~~~~~~~~~~~~

From HOLD at a port's receive interface to HOLDA at its transmit interface
takes at most 10 transmit-clock cycles, synchronizer included. The HOLD seen
by the receive front end goes straight to the transmit back end through one
two-stage synchronizer, not through the core, and is answered from the first
Dword after SOF, while the port still sends R_RDY.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - tx cycles, worst
   * - input register and decode, two receive cycles with the receive clock
       up to 0.5% slower (spread spectrum), and phase
     - 2.1
   * - synchronizer, two stages plus phase
     - 3
   * - an ALIGN pair already leaving, which is never split
     - 2
   * - primitive select and output register
     - 2
   * - total
     - 9.1

This leaves 0.9 cycle. No receive-side pipeline stage may be added ahead of
the HOLD decode without taking it from this table.

Receive buffer high-water mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold_request`` rises when the receive buffer holds 221 Dwords or more.
After that the buffer must still take all Dwords that the far end sends
before it stops. Counted in Dwords, one a receive cycle:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - item
     - Dwords
   * - far end's HOLD turnaround on a Serial ATA link, wire and PHYs included
     - 20
   * - ``hold_request`` to HOLD at the pins: synchronizer (3), an ALIGN pair
       already leaving (2), primitive select and output register (2)
     - 7
   * - receive pipeline: input register, decode, descramble and write,
       ``hold_request`` register
     - 4
   * - read-pointer synchronizer
     - 3
   * - drift between the receive and transmit clocks over the count
     - 1
   * - total
     - 35

The mark is 256 - 35 = 221 Dwords. The read-pointer synchronizer makes the
buffer look fuller than it is, by the Dwords that the core freed in its last
few receive cycles. That raises HOLD early and never late, and its three
Dwords are margin.

Throughput
~~~~~~~~~~

A saturated host link carries 75 M Dwords/s, which is 75 / 137.5 = 55% of
the core cycles. The switch's one Dword a core cycle in each direction
leaves a margin of 1.83 times. The host link is half duplex for frames, so
"full host rate in both directions" means that a stream of maximum-length
Data FISes in either direction, with all four drives active, keeps the host
link busy.

The measure is the share of host-link Dword slots that carry frame Dwords
from SOF to EOF. ALIGN pairs are left out of both counts, as neither frame
nor gap, so the 95% is of the slots that remain. The share is taken over
back-to-back maximum-length frames, from the first frame's EOF to the last
frame's EOF, and HOLD and HOLDA slots inside frames count as gap. It must
reach 95% downstream (writes, host Data FISes to the drives) and upstream
(reads, drive Data FISes to the host). A maximum-length frame is SOF, 2049
FIS Dwords, the CRC and EOF, 2052 Dwords in all. At 95% a frame may take
2052 / 0.95 = 2160 slots, which allows an overhead of 108 Dword slots for
each frame (1.44 us, or 198 core cycles).

Upstream the overhead covers the X_RDY and R_RDY handshake, the wait for the
host's answer after EOF, and the gap before the next X_RDY. To keep inside
it, the next drive's frame fills its receive buffer while the current one
finishes, so the drive links' own handshakes stay off the host link.

Downstream a host Data FIS is cut through, so the host link also waits for
the drive link. The drive link is won only once the port field has arrived,
and the host waits after its EOF until the drive's answer comes back. The
budget under Link turnaround comes to 166 slots, which is 92.5% for
maximum-length frames, when the host and the drive each answer in the 20
slots that the link layer allows. Writes reach 95% only if the host and the
drive answer each primitive within 8 slots on average. This is a miss of
the 95% target for writes, open in this release. Every hold of the host
while its Data FIS waits for a busy drive link adds its length to the gap,
one slot for one.

The bench's sustained workload (``+test=workload``) measures both shares,
each in a phase of its own (``FIGURE host_down_pct`` with host writes alone
and ``FIGURE host_up_pct``), and the host-link gap after each host Data FIS
of the write phase (``FIGURE host_write_gap_slots``). Its link models answer
a primitive within 3 slots, well inside the 20 allowed, so the shares it
reports are above what slower far ends would give. The shares are listed
under Results. The write share there, 97.07%, is a mean gap of 62 slots
after each frame, against the 166 of the budget. The gap of each write
was 61.9 slots on average and 65 at worst in the third whole sign-off's
bench check (commit 7ada331). Each run that exercises HOLD reports the
worst HOLD to HOLDA latency (``FIGURE hold_latency_cycles``), counted by the
link model in whole transmit-clock cycles. That model never sends HOLD right
after SOF. The core unit bench (``make unit-core UNIT_CORE_TEST=frame_start``)
measures the latency in real time, from the first HOLD Dword at the receive
pins to the first HOLDA in the transmit register, with HOLD right after SOF
and later in the frame, at each of the 24 slots before an ALIGN pair and at
random slots, and on five receive clocks of different offsets (``FIGURE
core_hold_after_sof_cycles``).

Link turnaround
~~~~~~~~~~~~~~~

Upstream, the 108 Dword slots between frames are shared by the far end's
and the multiplier's answers to each other's primitives. The far end is
given the 20 Dwords of a Serial ATA link turnaround, wire and PHYs
included, that the high-water mark also allows. Each step of the multiplier
is then given an equal share of what is left.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step between one frame's EOF and the next frame's SOF
     - Dword slots
   * - the far end answers WTRM with R_OK or R_ERR (for a Data FIS on the
       destination link)
     - 20
   * - the answer passes through the core to the source link (Data FIS)
     - 12
   * - the multiplier answers R_OK or R_ERR with SYNC
     - 12
   * - the far end answers SYNC with SYNC
     - 20
   * - the next frame's X_RDY after SYNC
     - 12
   * - the far end answers X_RDY with R_RDY
     - 20
   * - the multiplier answers R_RDY with SOF
     - 12
   * - total
     - 108

ALIGN pairs are left out of the share (Throughput), so a step's slots are
counted without them. The multiplier must send SYNC at most 11
transmit-clock cycles, ALIGN pairs left out, after the far end's R_OK or
R_ERR arrives at its receive pins, on every link. The time is counted from
the earliest moment that the PHY may present the answer (1.0 ns after
RX_CLK rises) to the transmit register's edge that sends SYNC, which
leaves one slot of the step's 12. The bench counts
it in whole cycles on every frame that a link model answers (``FIGURE
turnaround_cycles``), and ``make bench-turnaround`` times it in real time
at the PHY pins over every bench run.

Downstream, the steps between a host Data FIS's EOF and the host's next SOF
are given the same allowances, 20 slots for the host or the drive and 12
for the multiplier. The drive link runs behind the
host link by the time it took to win it, because the drive's SOF waits for
the drive's R_RDY while the host's Dwords are already arriving.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step between the host's EOF and its next SOF
     - Dword slots
   * - the port field, at the host port's receive interface, raises X_RDY
       at the drive port's transmit interface
     - 12
   * - the drive answers X_RDY with R_RDY
     - 20
   * - the multiplier answers R_RDY with SOF and the first FIS Dword, which
       starts through the cut-through path only at the grant
     - 16
   * - ALIGN pairs of the two links falling at different times
     - 2
   * - the drive answers WTRM with R_OK or R_ERR
     - 20
   * - the answer passes through the core to the host link
     - 12
   * - the host answers R_OK or R_ERR with SYNC
     - 20
   * - the multiplier answers SYNC with SYNC
     - 12
   * - the host's next X_RDY after SYNC
     - 20
   * - the multiplier answers X_RDY with R_RDY
     - 12
   * - the host answers R_RDY with SOF
     - 20
   * - total
     - 166

The first four rows are the drive link's lag, 50 slots. The third is the
cut-through latency. The Data FIS streams only after ``data_grant``, so its
first Dword passes the R_RDY decode and synchronizer, the link control, the
switch and the host receive buffer's read, the frame engine, the transmit
buffer's pointer synchronizer and the transmit queue before it reaches the
pins, and the transmit back end sends HOLD after SOF until it does. The 16
slots are an estimate from those stages, not a measurement. The
multiplier's own steps take 66 of the 166 slots, and the five answers of
the host and the drive the other 100.

Hold watchdog
~~~~~~~~~~~~~

The switch ends a host Data FIS that has kept ``data_request`` asserted for
65,536 core cycles (476.6 us), as given under Data FISes. The count starts
afresh for each Data FIS. The figure is derived from the longest wait that
the protocol allows, in frame exchanges on the drive link. One exchange of
a non-data FIS, at most 10 Dwords from SOF to EOF, takes 106 slots by the
steps under Link turnaround. It is given 128 slots (1.71 us), which also
covers an ALIGN pair and a collision lost to the drive.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - what the drive link carries while the Data FIS waits
     - exchanges
   * - the FISes queued before the Data FIS for that drive, at most four
       (the transmit buffer's marker FIFO), each sent up to four times (the
       retry limit)
     - 16
   * - the drive's non-data FISes in the window: its ``DESCRIPTOR_DEPTH``
       + 1 entries, and the four places of the host transmit buffer, which
       the held host link does not empty
     - 9
   * - the Data FIS's own X_RDY and R_RDY
     - 1
   * - total
     - 26

That is 26 x 128 = 3,328 slots, 44.4 us or 6,101 core cycles. The
watchdog is set to a power of two, 65,536 core cycles, which is 10.7 times
that wait. The margin is left for a drive that is slow to answer X_RDY, for
which the link layer sets no limit, and for HOLD inside the drive's frames.
Host software allows a disk command
seconds (30 s by default under Linux) before it times it out and resets the
link. The watchdog ends the one command about 60,000 times sooner, so the
other drives get the host link back long before any host timeout.

When the watchdog expires, the switch withdraws ``data_request`` and still
takes a grant for four more core cycles, because the drive port may have
answered R_RDY just before. The Data FIS is sent if a grant comes in those
cycles, and ended with R_ERR and SError P otherwise.

The same count, 65,536 core cycles, bounds a host non-data FIS that waits
at the head of the host receive buffer for room in its drive's transmit
buffer (No head-of-line wait). Room comes once the FIS at the head of that
buffer has been delivered or dropped, which takes at most its four sends and
the drive's own FISes in between (the second row), 4 + 9 = 13 exchanges of
the table above, or 22.2 us, with a drive Data FIS to the host, which the
free host link carries, on top. The watchdog is 21 times that, so a drive that
follows the protocol never meets it and the throughput figures are
unchanged.

Power virus
~~~~~~~~~~~

The power virus has all five links at line rate both ways with random
payload, and every SRAM busy each cycle. Legal traffic can't reach it,
because frames are half duplex and the four drives share the host link. Its
power is therefore composed from simulation: each path of the chip is
measured in a window in which it carries random payload at line rate, and
the virus takes every path at that power at once.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - path
     - units
     - window
   * - receive, each port
     - receive front end, receive buffer write, CRC check, the frame
       engine's switch side
     - a frame that the port receives
   * - transmit, each port
     - the frame engine's switch side, port field and CRC, transmit buffer,
       transmit back end
     - a frame that the port sends
   * - switch, each way
     - ``pm_switch``
     - every frame, at the host link's 55% of core cycles

Bench run ``virus_paths`` sends one maximum-length Data FIS at a time, from
the host to each drive and from each drive to the host. Once 160 frame
Dwords have reached the sink link, a window of 20 us opens, in which both
links must carry frame Dwords in at least 97% of their slots. The bench
prints each window (``FIGURE virus_down0_start_ns`` and ``_end_ns`` for the
host to drive 0, ``virus_up0_...`` for drive 0 to the host, and so on). A
window from the host to drive N measures the host's receive path, the
switch downstream and drive N's transmit path. A window from drive N
measures drive N's receive path, the switch upstream and the host's transmit
path.

To meet "every SRAM busy each cycle", each SRAM is charged the Liberty power
of a write on its write port and a read on its read port in each cycle of
their clocks, at the typical corner. That is 6.09 mW for a receive buffer
(write at 75 MHz, read at 137.5 MHz) and 6.55 mW for a transmit buffer
(write at 137.5 MHz, read at 75 MHz), 63.2 mW over the ten. These figures
rest on the SRAM's typical-corner Liberty alone and are estimates.

The group table (``scripts/virus_groups.tsv``) names each group's cells and
the windows it takes its power from, and ``make virus-compose`` builds the
virus from it:

- Each cell of a path draws its power in its path's window. A cell of a
  frame engine or of the switch, which serve both ways, draws the highest of
  its windows.
- Each SRAM draws its charge, which replaces the accesses that the
  simulation shows.
- Each link state machine draws the highest of its port's windows.
- The clock trees, the logic outside any path (control registers, SPI
  target, BIST, resets) and the pads draw their figure in the workload's
  window, as sign-off's power check gives it.
- A cell that synthesis or the layout named without hierarchy joins the
  group of the cells it feeds, else of the cells that feed it.

The generator stops on a group that matches no cell, and on a path whose
composed power is below its own figure in any of its windows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group (all ports)
     - workload window (mW)
     - virus (mW)
     - change (mW)
   * - receive paths
     - 9.38
     - 12.91
     - +3.52
   * - transmit paths
     - 9.03
     - 10.81
     - +1.78
   * - frame engines
     - 15.21
     - 21.57
     - +6.36
   * - link state machines
     - 1.16
     - 1.26
     - +0.10
   * - switch
     - 3.75
     - 4.61
     - +0.86
   * - clock trees
     - 13.67
     - 13.67
     -
   * - other logic
     - 4.43
     - 4.43
     -
   * - SRAMs
     - 4.30 + 63.2 charge
     - 63.20
     - -4.30
   * - pads and PHYs
     - 0.88
     - 0.88
     -
   * - total
     - 125.00
     - 133.33
     - +8.33

The workload column is sign-off's power check on the whole run of commit
64a2a04 (124.998 mW, the bench's virus window with the SRAM charge). The
virus column is ``make virus-compose`` on the routed layout of that run,
with the windows simulated on its netlist. The logic of the paths draws 33%
more than in the workload window. Sign-off adds the charge to the SRAMs'
simulated accesses, which counts those accesses twice, so the whole virus
is only 6.7% above sign-off's figure. The core grid carries 132.45 mW of the
virus, because the PHYs and pads draw from their own supplies. Sign-off's
power and ir checks stay on the workload's window with the charge. The
record "Composed power virus and its IR maps" in runs/ holds the windows,
every group and the maps at 1.25 times the virus.

The BIST logic is clock-gated off in functional mode and idle in every
window.

Results
~~~~~~~

The bench figures come from the bench check of the third whole sign-off
(``make signoff`` at commit 7ada331), in which all twelve runs passed on
the RTL; its gatesim check ran them on the routed netlist as well.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - figure
     - target
     - measured
     - run
   * - host link use downstream
     - 95% or more
     - 97.07%
     - bench run ``workload``, link models answering within 3 slots
   * - host link use upstream
     - 95% or more
     - 97.73%
     - bench run ``workload`` on the RTL of commit ``9e7b891`` (97.77% at
       7ada331)
   * - host-link gap of a host Data FIS
     - 108 slots or less (Throughput)
     - 61.9 mean, 65 worst
     - bench run ``workload``
   * - HOLD to HOLDA, whole chip
     - 10 cycles or less
     - 7 cycles
     - bench run ``hold`` on the RTL of commit ``9e7b891``, 431 HOLDs on
       five links, 60 of them against an ALIGN pair
   * - HOLD to HOLDA, core in real time from the pins
     - 10 cycles or less
     - 6.98 cycles
     - ``make unit-core`` on the RTL of commit ``9e7b891``, group
       ``frame_start``, 360 HOLDs right after SOF on five ports and 120 later in the frame
       (6.68 cycles)
   * - HOLD to HOLDA, edge units alone
     - 10 cycles or less
     - 6.55 cycles
     - ``make unit-edges``, 48 trials, 22 of them behind an ALIGN pair
   * - HOLD again after a one-Dword release, edge units alone
     - 10 cycles or less
     - 5.15 cycles
     - ``make unit-edges``, 20 trials with the release placed around an
       ALIGN pair
   * - turnaround to SYNC, from the answer at the receive pins
     - 11 transmit cycles or less
     - 9.63 cycles
     - ``make bench-turnaround`` on the RTL of commit ``9e7b891``, 758
       answers over the twelve bench runs, in real time (the core bench reads 10.12
       over 2107 answers, its far ends changing RX_DATA at the clock edge)
   * - hold watchdog
     - 65,536 core cycles
     - 65,775 cycles from the Data FIS's SOF
     - bench run ``data_hold`` on the RTL of commit ``9e7b891``
   * - power-virus window
     - none
     - 457,202 to 497,202 ns
     - bench run ``workload``
