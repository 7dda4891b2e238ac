Fault mends and their layout
============================

Nine faults of the RTL of commit ``d1d2208`` were worked through with cases
that the Interface, the Specification and the requirements allow: three
at port resets, two at a frame's start and end, one in the receive
decoder across a reset, two on the host link and one at a silent drive.
Each was first shown by a new test of the core unit bench failing on that
RTL, then mended at its cause, and the test passed. The mends went into
one new layout of the whole chip (commit ``506511e``, the respin flow
unchanged), which was signed off again. No ECO or metal change was made,
so no ECO script is left in the tree for them.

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
8      ``host_first``: four        FAIL each host FIS follows at most the one   The host port takes turns in LINK_IDLE,
       drives stream non-data      drive FIS that won the collision (232 went   except behind drive Data FISes. PASS (0
       FISes, the host sends one   first)                                       went first)
9      ``switch``: drive 0 answers FAIL port-15 request answered (100,000       A host non-data FIS waits at most 65,536
       no X_RDY, a port-15 request cycles); FAIL FIS for drive 1 delivered      core cycles for room at its drive, then is
       waits behind its FISes                                                   dropped with SError bit 9. PASS
=====  ==========================  ===========================================  ============================================

The Interface and the Specification changed with each mend where they
said otherwise. Fault 6 was measured at 10.39 cycles on the RTL of release
1.1 as well, so that release missed the latency target for a HOLD right
after SOF; the sign-off bench's link model never sends one there and
counted 7 whole cycles. The fault case gave 11.2 cycles, which this bench
did not reach (its worst before the mend was 10.45 in an earlier, smaller
sweep).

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
- Host FISes still wait behind a stream of drive Data FISes (design review
  C9). Giving way to the host there failed the bench runs ``workload``,
  ``collision`` and ``data_hold``.
- ``bist_mode`` clears the decoder's line state, so a far end waiting
  under CONT across BIST is not recovered.
- The wait of fault 9 applies to each waiting FIS, so every further FIS
  for a silent drive adds another 476.6 us.

Unit and function runs
----------------------

At commit ``506511e`` (merged RTL): ``make unit-core`` 138 checks passed,
``make unit-edges`` 125, ``make unit-shared`` 100, ``make
unit-core-mutants`` every mutant caught. ``signoff run signoff/sata_pm.toml
--only lock,design,bench,coverage,mutants``: all five passed, survivors
15, 16, 19, 108 and 109 as before. ``make bench-turnaround``: twelve bench
runs BENCH PASS, SYNC at worst 9.64 transmit cycles after the answer at
the receive pins, over 764 answers.

Layout
------

The flow ran unchanged from synthesis on the merged RTL. A trial build of
the same commit, judged by ``signoff run --only
slack,clocks,electrical,power,crossings,structure,rtl``, passed all seven
checks: setup +0.536 ns, hold +0.069 ns, crossings 21 of 21 (the new
READY-to-line-reset crossing included), power 114.99 mW.

=====================================  ===================  ===================
figure                                 respin (aa03ef6)     mends (506511e)
=====================================  ===================  ===================
setup, slow corner                     +0.347 ns            +0.536 ns
hold, fast corner                      +0.070 ns            +0.069 ns
power at the workload (goal 112 mW)    112.15 mW            114.99 mW
=====================================  ===================  ===================

The power goal is missed by more than before. The power classes of this
layout were not read, so the cause of the 2.84 mW is not known, and no
power attempt was made on it. The goal stays listed in signoff/pending.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``8b34c80`` with an empty build folder (12:12 to 13:08 UTC, 55 minutes,
``FLOW_THREADS=6``) ended ``SIGNOFF OPEN sata_pm (not signed off): 28
passed; open: goals; not applicable: frozen, rebuilt, levels, faults,
record``. The one open item is the listed power goal, ``fail power_mw:
114.99 (at most 112)``. DRC with the kit's extra rules found 0 violations,
LVS passed 26 of 26, slack 57 of 57 (setup +0.536 ns, hold +0.069 ns),
clocks 21 of 21, electrical 28 of 28, crossings 21 of 21, gatesim 24 of
24, bench 17 of 17, and equiv, rtl, coverage, mutants (90%, survivors 15,
16, 19, 108, 109), power and ir passed (workload drop 0.46%). The other
goals passed: 32,657 synthesized cells, 950,809 um2 of cells, host link
use 97.07% and 97.77%. All ten own checks passed (utilization 48.41%,
SRAM clock pairs at both corners). runs/signoff.csv holds its figures.

The finished DEF and netlist are byte for byte those of the trial build
of ``506511e``, where ``make equivalence-routed`` gave ``Verdict:
EQUIVALENT (exit 0)`` and ``doc/layout_mends.png`` was drawn
(``flow/picture.tcl`` on ``8_finish.def``, scaled down by two). The power
virus was recomposed on the sign-off build at 123.29 mW; its drop at 1.25
times and the grid current check had not finished when this record was
written, so they are not run for this layout. ``signoff run
signoff/sata_pm.toml --release`` was not run, since an item is open. CI
(``.ci/run``, HOME unset) passed its four parts at commit ``7226a3a``.
