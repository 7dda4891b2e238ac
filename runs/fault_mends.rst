Fault mends and their layout
============================

Nine faults of the RTL of commit ``d1d2208`` were worked through with cases
that the Interface, the Specification and the requirements allow: three
at port resets, two at a frame's start and end, one in the receive
decoder across a reset, two on the host link and one at a silent drive.
Each was first shown by a new test of the core unit bench failing on that
RTL, then mended at its cause, and the test passed. The mends went into a
new layout of the whole chip (commit ``506511e``, the respin flow
unchanged), which was signed off again. Fault 8 was mended there for
non-data frames only; its mend for drive Data FISes followed (commit
``3389b6c``), with a HOLDA mend that the bench run ``hold`` then asked for
(commit ``c92cd8e``). These went into one more layout from synthesis, of
commit ``c92cd8e``, which was signed off as well. A gate on the scan
outputs for power was tried on top of it and not kept. No ECO or metal
change was made, so no ECO script is left in the tree for them.

Two faults left after those mends, the host's turn after an X_RDY
collision and a wait cycle behind the head of the host receive buffer,
were mended in commit ``1d78a6a`` and laid out again from synthesis; no
ECO or metal change was made for it either. The host's turn behind drive
Data FISes, left as a listed miss there, was mended in commit ``9e7b891``
once the chip bench's workload no longer sent a drive a Data FIS while its
own Data FIS was under way. It was laid out again from synthesis with a
change to the routed ECO stage's hold step (commit ``3c49efa``), which is
part of the flow, not a change to a laid-out database. That layout is the
current one.

Faults, tests and mends
-----------------------

Each test is a group of ``make unit-core UNIT_CORE_TEST=<group>``. The
lines are the bench's own, before the mend (RTL of ``d1d2208``) and after
it (merged RTL of ``506511e``).

=====  ==========================  ===========================================  ============================================
fault  group and case              before                                       mend, and after
=====  ==========================  ===========================================  ============================================
1      ``switch``: a drive Data    FAIL drive 0's next FIS goes up as a         The switch remembers that the source port
       FIS request to the host     stored FIS after each reset, sent again      went down during UP_REQUEST and withdraws
       link outlives a 10 ns       after R_ERR (19 of 32); the host's R_ERR     the request for good; a grant in the next
       READY drop of its port      reached drive 0 before the host had its      cycles is closed with the empty frame.
                                   Data FIS                                     PASS, 32 of 32 in the sweep
2      ``cont_reset``: a far end   FAIL drive 0's 2 waiting FISes reach the     The receive decoder's line state (junk,
       waits in X_RDY under CONT   host after a 20 ns host link reset (0        in_frame, primitive, far HOLD) has its own
       across a host link reset    received); same for the host across a        reset, from the PHY's READY and bist_mode
       or a chip reset             50 ns chip reset                             only. PASS, 21 of 21 checks
3      ``resets``: a FIS answered  FAIL drive 0 SError reads bit 8 (T) for its  A port reset that drops a non-data FIS
       R_OK is dropped by a port   dropped FIS (00000000), up and down          answered R_OK sets SError bit 8 (T) of that
       reset without a trace                                                    port. PASS (00000100), GSCR bit follows
4a     ``resets``: host READY      FAIL drive 0 SError bits 21 and 25 stay      The frame engine takes no marker, header
       drop during drive 0's R_IP  clear (6 of 64 set)                          or Dword while the port's edge domains are
       after a good FIS                                                         in reset. PASS, 0 of 64
4b     ``resets``: 7 ns delay on   FAIL drive 0's first FIS after each drop     The registers that the core publishes to
       the core-to-edge wires, 1   goes out whole (34 of 36)                    the edge domains are cleared at once by the
       to 1.5 ns READY drops                                                    edge reset. PASS, 36 of 36
5      ``frame_start``: DMAT       FAIL frame cut by DMAT right after SOF       RECV_READY ends on DMAT or on the answer,
       right after SOF             answered R_ERR (33 of 40, 7 never            and an answer that comes there is kept.
                                   answered)                                    PASS, 40 of 40, bit 25 in each
6      ``frame_start``: HOLD       FAIL HOLD right after SOF answered with      The transmit back end answers HOLD with
       right after SOF, in real    HOLDA within 10 transmit cycles (worst       HOLDA while R_RDY is still commanded.
       time from the pins          10.39 in 360 trials)                         PASS, worst 6.97
7      ``switch``: drive 1 reset   FAIL host receives each cut frame at most    A cut frame is stored as a Data FIS, never
       while its FIS moves up      once (20 in all); register 132 bit 9 set     resent. PASS, one cut frame, bit 9 clear
8      ``host_first``: four        FAIL each host FIS follows at most the one   The host port takes turns in LINK_IDLE:
       drives stream non-data      drive FIS that won the collision (232 went   after a frame of its own it answers the
       FISes, then Data FISes,     first); on the RTL of ``8394f89``, 92 drive  host's X_RDY first, also behind drive
       the host sends one FIS for  Data FISes went first                        Data FISes. PASS (0 went first in both)
       each drive
9      ``switch``: drive 0         FAIL port-15 request answered (100,000       A host non-data FIS waits at most 65,536
       answers no X_RDY, a         cycles); FAIL FIS for drive 1 delivered      core cycles for room at its drive, then is
       port-15 request waits                                                    dropped with SError bit 9. PASS
       behind its FISes
=====  ==========================  ===========================================  ============================================

The Interface and the Specification changed with each mend where they
said otherwise. Fault 6 was measured at 10.39 cycles on the RTL of release
1.1 as well, so that release missed the latency target for a HOLD right
after SOF; the sign-off bench's link model never sends one there and
counted 7 whole cycles. The fault case gave 11.2 cycles, which this bench
did not reach (its worst before the mend was 10.45 in an earlier, smaller
sweep).

Fault 8 behind drive Data FISes
-------------------------------

The first mend of fault 8 kept the port's turn whenever a drive Data FIS
waited for the host link (``data_request``). An earlier trial of giving
way there failed the bench runs ``workload``, ``collision`` and
``data_hold``; that trial's change was not kept, so the cause of those
failures is not known. Commit ``3389b6c`` drops the exception: after a
frame of its own, the host port answers the host's X_RDY first in every
case. A new case of group ``host_first`` has four drives send 24 Data
FISes of 100 Dwords each while the host queues one FIS for each drive:
on the RTL of ``8394f89`` the first host FIS waited behind 92 of them
(FAIL), with the change each follows at most the one that won the
collision (0 went first, PASS), and all 96 reach the host whole and in
order. The forwarding model's turn rule changed with it; ``make model``
passed all six runs and ``make model-broken`` caught every broken variant
and reached every case. The bench runs ``workload``, ``collision`` and
``data_hold`` passed with it, and their counts of host commands failed
on R_ERR (0, 3 and 5) equal those of ``8394f89``.

HOLDA after a short release of HOLD
-----------------------------------

With that change alone, the bench run ``hold`` failed: HOLD to HOLDA took
13 transmit cycles on the host link. A trace at the host PHY showed the
host end its HOLD for one Dword (R_IP) and hold again; the host port saw
the gap only in an ALIGN slot, so its HOLDA went on as CONT junk and the
new HOLD got no HOLDA primitive until the next gap. Any port can meet
this at that phase; the old frame order never put a gap there. Commit
``c92cd8e`` has the transmit back end note such a gap while it sends HOLDA
as junk and send HOLDA again. A new edge unit bench case holds, releases
for one Dword placed around an ALIGN pair and holds again, 20 times:
before the mend 6 of 20 got no HOLDA within 40 cycles (FAIL), after it
the worst was 5.15 cycles (PASS). With both commits all twelve bench runs
pass, and ``hold`` reads 7 cycles at worst on every link.

Host turn and the head of the host receive buffer
-------------------------------------------------

Both tests are groups of the core unit bench, whose far ends can now send
SYNC for a set number of slots after each exchange before they raise X_RDY
(even while the other end sends X_RDY, yielding only after it), and can
answer X_RDY late. "Before" is the RTL of ``3a548a3``, "after" that of
``1d78a6a``.

=====  ==========================  ===========================================  ============================================
fault  group and case              before                                       mend, and after
=====  ==========================  ===========================================  ============================================
8      ``host_turn``: four drives  FAIL host FIS after 2 to 3 SYNC slots        The host port notes a host X_RDY seen in
       send 60 FISes of 1 to 7     follows at most the one drive FIS that won   XMIT_READY while it can take a frame, and
       Dwords; 5 us later the      the collision (231 went first); the same     after the winning frame waits up to 48
       host queues one FIS and     after 20 SYNC slots (232)                    core cycles for the host's X_RDY, 4 while
       sends SYNC for 2 to 3, or                                                a drive Data FIS waits. PASS (1 went
       20, slots before X_RDY                                                   first, 0.63 and 0.75 us)
10     ``head_cycle``: drive 2     FAIL drive 2's Data FIS at the host and the  The host port takes a frame only once every
       answers X_RDY after 2,000   host Data FIS at drive 0 after 64,656 and    earlier host frame has left its descriptor
       slots, five host FISes for  64,506 core cycles; one FIS dropped by the   queue. PASS: 161 and 5,126 cycles, none
       it, a 600-Dword host Data   watchdog, 4 of 5 delivered, drive 2 SError   dropped, all delivered, bits 9 and 10
       FIS for drive 0, then a     bit 9 set                                    clear
       34-Dword drive 2 Data FIS
=====  ==========================  ===========================================  ============================================

A probe of ``host_turn`` with longer gaps passed at 22 and 24 SYNC slots
and failed at 26 and more, so the 48 cycles cover the 20 slots that Link
turnaround gives the host with 4 to spare.

The first form of the host turn waited 48 cycles also while a drive Data
FIS waited for the host link. With it, group ``host_turn`` passed in the
Data FIS case as well, but the chip bench run ``workload`` failed: at the
end of its power-virus window two host Data FISes, for ports 3 and 2, were
refused with R_ERR. A trace (a throwaway copy of the RTL with display
statements) showed the host's frame taken at 496.98 us with
``data_request`` high: a Data FIS for drive 3, whose own Data FIS had
waited in its port since 477.48 us. Drive port 3 refused it 250 ns later,
once its port field was known; the Data FIS for drive 2 went the same way
at 532.99 us. That is the case in which the Specification refuses the
host's Data FIS. (The message of commit ``1d78a6a`` says the drive's Data
FIS came 250 ns later; the trace read again shows it waited before.)
The bench's virus has drives send Data FISes to the host while the host
sends Data FISes to them, which the command protocol does not do, and it
fails any host command refused there. The kept form waits only 4 cycles
while a drive Data FIS waits; all twelve bench runs pass with it.
Group ``host_turn_data`` (drives streaming Data FISes of 100 to 300
Dwords, host gaps of 2 to 3 and 20 slots) therefore fails before and
after: 45 and 46 drive Data FISes went first on ``3a548a3``, 46 and 46 on
``1d78a6a``. It was kept there as a listed miss, run only on its own,
until its mend in ``9e7b891`` (Host turn behind drive Data FISes).

Host turn behind drive Data FISes
---------------------------------

The chip bench's workload, corrected in its locked form, now sends no host
Data FIS to a drive whose own Data FIS is under way, and has no drive send
a Data FIS while the host sends it one, as under the command protocol. With
that, the cut of the host's turn to 4 cycles while a drive Data FIS waits
(``data_request``) had no case left to serve and was removed in commit
``9e7b891``: after a collision that the host lost, the host port waits up
to 48 core cycles for the host's X_RDY whatever frame waits. A host port
that cannot take a frame still cuts the wait to 4 cycles. The same cut was
the one place where the cause acted; the drive ports take the drive's
X_RDY first and have no turn to give.

Group ``host_turn_data`` now follows the failing case more closely: each
of the four drives queues 12 Data FISes of 100 to 300 Dwords, and 5 us
later the host queues a FIS for drive 0, then one for each next drive 3 us
after the one before has started, with host gaps of 2 to 3, 1 to 7 and 20
SYNC slots. It now runs in group ``all``.

=====  ==========================  ===========================================  ============================================
fault  group and case              before (RTL of ``1d78a6a``)                  after (RTL of ``9e7b891``)
=====  ==========================  ===========================================  ============================================
8      ``host_turn_data``          FAIL for the FIS for drive 0: 46 drive Data  PASS, 42 of 42: at most 1 drive Data FIS
                                   FISes went first (149.57 us) with gaps of 2  first for each of the twelve host FISes
                                   to 3 slots, 30 (99.72 us) with 1 to 7, 46    (2.81 to 4.70 us from the host's first
                                   (161.45 us) with 20; 39 passed, 3 failed.    X_RDY, the length of the winning Data FIS)
                                   The later FISes went at once, the drives'
                                   Data FISes being done by then
=====  ==========================  ===========================================  ============================================

On the RTL of ``9e7b891`` the figures that the documents give did not get
worse: the twelve bench runs pass with host link use 97.07% down and
97.73% up, a host-link gap of a host Data FIS of 61.9 slots mean and 65
worst, HOLD to HOLDA 7 cycles in run ``hold`` and 6.98 in the core unit
bench, the hold watchdog at 65,775 cycles; ``make bench-turnaround`` reads
9.63 transmit cycles over 758 answers, and group ``host_first`` 11.86
cycles for the host port's next X_RDY.

The first layout of ``9e7b891`` carried 1,855 hold cells against the
respin's target of at most 1,800. 85 of them came from the routed ECO: one
end, ``u_core.g_port[1].u_port.u_tx_buffer.u_sram/B_ADDR[5]``, was at
0.037 ns on the extracted wires, below the ECO's 0.05 ns margin, and
repair_timing padded the paths that it touched up to the margin (worst
0.074 ns). The layout of ``1d78a6a`` had its worst end at 0.051 ns and no
ECO hold cells. By the stage (CTS 67 and 1,207, routing 44, 7, 21 and
424, ECO 85) against ``1d78a6a`` (88 and 1,198, then 39, 8, 33 and 333,
ECO 0), the rest of the growth is at routing, on the SRAM BIST data and
address pins of the transmit buffers (317 cells against 150), which are
left to repair, as the Specification says under Clocking. Commit
``3c49efa`` gives each of at most eight ends below the margin one cell at
its own pin, the smallest of buf_1 and the three delay cells that reaches
the margin where setup keeps its margin, and leaves the rest to
repair_timing: one buf_1, that pin at 0.243 ns, worst hold 0.067 ns after
extraction, 1,771 hold cells.

Scan outputs and power, tried and not kept
------------------------------------------

The sign-off instance power of the layout of ``506511e`` showed 1.89 mW in
three scan output pads (``u_pad_scan_out_1`` 1.11 mW, ``_2`` 0.41 mW,
``_0`` 0.37 mW): each chain's last flop drives its pad straight, and with
that placement those flops were busy data flops whose toggles switched the
pads' 5 pF board load in the workload. Commit ``1bcf8be`` put an AND gate
with ``test_mode``, static in every mode, in front of each scan output
pad (a first try with ``scan_en`` failed shift slack, ``scan_en`` to
``scan_out[2]`` at -2.32 ns). Its trial build passed ``make scan-flush``,
``make check-floorplan`` and ``signoff run --only
slack,clocks,electrical,power,crossings,structure,rtl`` at 113.54 mW, the
pads at 0.005 mW. ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of ``1bcf8be`` then ended SIGNOFF FAIL: 27 passed, the exceptions
check failed (the ``set_max_delay`` to ``scan_out`` in constraints/pins.tcl
matched no path once ``test_mode`` held the pads low), and the power goal
stayed open at 113.54 mW. Its layout carried 1,826 hold cells against the
respin's target of at most 1,800, where the layout of ``c92cd8e`` carried
1,537. Commit ``b4018ab`` reverted the gate; the cause of the 289 further
hold cells was not found. The pads of the layout of ``c92cd8e`` drew 0.75
mW at the workload, those of the current layout 1.83 mW.

Weaknesses left
---------------

These were found by reasoning or by the tests and are not mended:

- A frame cut by SYNC can get its local R_ERR late, after the same far
  end's next X_RDY was taken, so that the R_ERR stands for the next frame
  (a resend, not a hang). Not tested.
- SError bit 8 is also set when the R_OK was still crossing to the
  transmit logic at the reset and the far end never saw it (11 of 64 reset
  points in group ``resets``). No point lost a FIS without the bit.
- A FIS whose end has left its source port but is not yet queued at its
  destination, for a few core cycles, is counted by neither port if a
  reset comes then.
- The 4b test delays only drive 0's core-to-edge wires; the edge-to-core
  direction is not delay-tested.
- A host Data FIS taken in the host's turn for a drive whose own Data FIS
  waits for the host link is refused with R_ERR, as the Specification
  says, and the host's 48-cycle turn now makes that likelier for a host
  that breaks the command protocol so; the chip bench's workload no
  longer stages it during streaming reads.
- The host's turn after a lost collision costs the host link up to 48
  core cycles when the host does not raise X_RDY again; no bench case
  measures host link use with such a host.
- The HOLDA mend sends HOLDA again only for a gap in the far end's HOLD
  that the synchronizer passes on; a gap shorter than a transmit cycle
  that it misses altogether is not tested.
- ``bist_mode`` clears the decoder's line state, so a far end waiting
  under CONT across BIST is not recovered.
- The wait of fault 9 applies to each waiting FIS, so every further FIS
  for a silent drive adds another 476.6 us.
- The host port takes a lost collision from one sample of the
  synchronized primitive code, so a code that passes through X_RDY
  between two others (R_ERR to R_RDY, for one) can set it, and the port
  then waits up to 48 cycles once for nothing. Not tested.
- The host port holds one host frame at a time, so while a host FIS waits
  for room at a drive the host's next FIS, for any port, waits in X_RDY
  rather than in the host receive buffer. No throughput case was run with
  it beyond the twelve bench runs.

Unit and function runs
----------------------

At commit ``506511e`` (first layout): ``make unit-core`` 138 checks
passed, ``make unit-edges`` 125, ``make unit-shared`` 100, ``make
unit-core-mutants`` every mutant caught; ``signoff run --only
lock,design,bench,coverage,mutants`` passed all five.

On the RTL of commit ``c92cd8e`` (previous layout): ``make unit-core`` 145
checks passed, ``make unit-edges`` 126, ``make unit-shared`` 100, ``make
unit-core-mutants`` every mutant caught, ``make model`` all six runs,
``make model-broken`` every variant caught and every case reached, and
``make bench-all`` twelve of twelve. ``make bench-turnaround``: SYNC at
worst 9.64 transmit cycles after the answer at the receive pins, over 764
answers. CI (``.ci/run``, HOME unset) passed its four parts at commit
``1bcf8be`` and again at ``826bc6a``, whose RTL and benches are those of
``c92cd8e``.

On the RTL of commit ``1d78a6a`` (previous layout): ``make unit-core`` 159
checks passed, ``make unit-edges`` 126, ``make unit-shared`` 100, ``make
unit-core-mutants`` every mutant caught, and ``make bench-all`` twelve of
twelve (host link use 97.07% down and 97.73% up, 431 HOLDs answered within
7 cycles, the hold watchdog at 65,775 cycles). ``make bench-turnaround``:
SYNC at worst 9.63 transmit cycles after the answer at the receive pins,
over 764 answers. ``make unit-core UNIT_CORE_TEST=host_turn_data`` failed
2 of its 15 checks, as listed above. ``make model`` was not run again;
the model did not change. CI (``.ci/run``, HOME unset) passed its four
parts at commit ``447dee7`` in 13 minutes.

On the RTL of commit ``9e7b891`` (current layout, ``3c49efa``): ``make
unit-core`` 198 checks passed (group ``host_turn_data`` among them),
``make unit-edges`` 126, ``make unit-shared`` 100, ``make
unit-core-mutants`` every mutant caught, the twelve bench runs that ``make
bench-all`` makes passed (run side by side by hand from the binary of
``make bench-build``, with the same arguments; host link use
97.07% down and 97.73% up, 431 HOLDs answered within 7 cycles, the hold
watchdog at 65,775 cycles), and ``make bench-turnaround`` gave SYNC at
worst 9.63 transmit cycles after the answer at the receive pins, over 758
answers. ``make model`` was not run again; the model did not change. CI
(``.ci/run``, HOME unset) passed its four parts at commit ``316842f`` in
13 minutes.

Layouts
-------

The flow ran unchanged from synthesis each time, but for the routed ECO
stage's hold step of ``3c49efa`` in the last column.

=====================================  ================  ================  ================  ================  ================
figure                                 respin (aa03ef6)  mends (506511e)   mends (c92cd8e)   mends (1d78a6a)   mends (3c49efa)
=====================================  ================  ================  ================  ================  ================
setup, slow corner                     +0.347 ns         +0.536 ns         +0.691 ns         +0.483 ns         +0.507 ns
hold, fast corner                      +0.070 ns         +0.069 ns         +0.084 ns         +0.038 ns         +0.048 ns
power at the workload (goal 112 mW)    112.15 mW         114.99 mW         114.60 mW         115.23 mW         113.61 mW
hold cells (target at most 1,800)      1,508             1,336             1,537             1,699             1,771
synthesized cells                      33,173            32,657            32,702            32,735            32,708
cell area (sign-off)                   942,066 um2       950,809 um2       956,597 um2       952,743 um2       948,438 um2
wire length (sign-off)                 3,896,332 um      3,957,693 um      4,000,787 um      3,916,046 um      3,928,870 um
=====================================  ================  ================  ================  ================  ================

On the current layout (``3c49efa``) the power classes (``make
respin-measure``) are: clock tree, muxes and gates 12.04 mW, registers
with their clock pins 30.13 mW, logic 2.33 mW, hold cells 0.49 mW, other
repair buffers 0.75 mW, SRAM instances and access charge 67.45 mW, PHYs
0.41 mW and pads 0.01 mW. Against the layout of ``1d78a6a`` the pads fell
by 1.82 mW and the clock tree grew by 0.25 mW; the pads' share changes with
which flops end the scan chains, and was not examined further. No power
attempt was made on it; the goal stays listed in signoff/pending.

On the layout of ``1d78a6a`` the power classes were: clock tree, muxes and gates 11.79 mW, registers
with their clock pins 30.06 mW, logic 2.40 mW, hold cells 0.50 mW, other
repair buffers 0.72 mW, SRAM instances and access charge 67.50 mW, PHYs
0.43 mW and pads 1.83 mW. Against the layout of ``c92cd8e`` the pads grew
by 1.08 mW (0.75 mW there) and the clock tree shrank by 0.46 mW; the
cause of the pads' growth was not looked into, beyond the earlier finding
that each scan chain's last flop drives its output pad straight. No power
attempt was made on it; the goal stays listed in signoff/pending.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``3c49efa`` with an empty build folder (01:11 to 02:06 UTC, 55 minutes,
``FLOW_THREADS=6``) ended ``SIGNOFF OPEN sata_pm (not signed off): 28
passed; open: goals; not applicable: frozen, rebuilt, levels, faults,
record``. The one open item is the listed power goal, ``fail power_mw:
113.61 (at most 112)``. DRC with the kit's extra rules found 0 violations,
LVS passed 26 of 26, slack 57 of 57 (setup +0.507 ns, hold +0.048 ns),
clocks 21 of 21, electrical 28 of 28, crossings 21 of 21, gatesim 24 of
24, bench 17 of 17, and equiv, rtl, coverage, mutants (90%, survivors 15,
16, 19, 108, 109), power and ir passed (workload drop 0.465%). The other
goals passed: 32,708 synthesized cells, 948,438 um2 of cells, host link
use 97.07% and 97.73%. All eleven own checks passed (utilization 48.35%,
SRAM clock pairs at both corners). runs/signoff.csv holds its figures,
and ``doc/layout_mends.png`` is this layout (``flow/picture.tcl`` on
``8_finish.def``, scaled down by two).

On that sign-off build: the power virus recomposed at 121.86 mW (``make
ir-virus``, which composes it); the drop was 7.27 mV (0.606%) on VDD and
6.78 mV (0.565%) on VSS at 1.25 times the 121.44 mW that the core grid
carries, against 24 mV; ``make em-virus`` passed, every segment and via of
the grid within its DC limit (worst 37.05% of it, Metal1 of VSS); ``make
check-spares`` passed (0.97% of the cell area); ``make hold-cells`` and
``make respin-measure`` counted 1,771 hold cells (22,626 um2).
``signoff run signoff/sata_pm.toml --release`` was not run, since an item
is open. ``make handoff`` was not run alone.

The sign-off of the layout of ``1d78a6a`` before it, in a clean clone
with an empty build folder (22:11 to 23:07 UTC, 56 minutes), ended the same
way (28 passed, power 115.23 mW, setup +0.483 ns, hold +0.038 ns, DRC 0,
LVS 26 of 26, mutants 90%, workload drop 0.464%, utilization 48.45%;
virus 123.50 mW, drop 0.598% and 0.560%, grid current at worst 32.25% of
its limit, 1,699 hold cells).

The sign-off of the layout of ``c92cd8e`` before it ended the same way
(28 passed, power 114.60 mW, setup +0.691 ns, hold +0.084 ns; virus
122.84 mW, drop 0.599% and 0.559%, 1,537 hold cells).
