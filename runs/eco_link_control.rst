Functional ECO of the link control
==================================

Release 1.0 (commit fe7cf9c) shipped with faults in the link control and
the port resets that its own bench never reached (design review, rows F1 to
F5). The fix is an all-layer ECO on release 1.0's routed database, since
release 1.0 has no spare cells. Release 1.0's RTL, bench and flow scripts
are unchanged, and make still rebuilds and signs off its database. The RTL
and test changes are patches in eco/, which ``make eco-src`` applies to a
copy, and ``make eco-layout`` carries the patched RTL into the routed
database (mk/eco.mk, flow/eco_functional.tcl). The runs below were made
on commit 77ce07d and the build folder of release 1.0's flow, whose stage
keys equal those of the release build.

The ECO was signed off in release 1.1 (runs/release_1_1.rst), whose
whole runs from a clean checkout gave SIGNOFF PASS at the ECO's
configuration with DRC and the kit's extra rules. The runs below came
first, as ``--only`` runs on commit 77ce07d, and the late R_RDY branch
(F4) was reached by a later bench change (below).

The faults
----------

Each fault is shown by the ECO's bench (eco/03_chip_bench.patch) on
release 1.0's RTL, and the same bench passes on the patched RTL. ``make
eco-bench-release`` builds the ECO's bench against release 1.0's RTL and
passes only when the runs written for the faults fail there and the others
pass. ``make eco-bench`` runs it on the patched RTL.

==========  ===========  =====================================================  ==========
run         fault        first failing line on release 1.0                      ECO
==========  ===========  =====================================================  ==========
resets      F1           host READY was low for 2 ns, and led[0] never went     pass
                         off, so the core did not see the port go down
not_ready   F5, F3, L9   timed out waiting for X_RDY on the host link for FIS   pass
                         #13 sent before drop 12 type 46 port 0, 32 Dwords,
                         which drive 0 sent 1453 Dwords ago
data_hold   L8           link 0: SOF with no R_RDY from this end since the      pass
                         X_RDY before it (state 1, last sent SYNC)
==========  ===========  =====================================================  ==========

The other nine runs pass on both. Run not_ready goes on after its first
failure on release 1.0 and also reports the frame sent without R_RDY that
is forwarded (F3), an answer of R_ERR where the host answered R_OK, the
port in XMIT_READY sending X_RDY to a WTRM for 3 us (a hang, L9), and
SError bits set by frames sent without R_RDY. Run data_hold adds the late
case's stale SOF (state 7, last sent R_RDY).

F2, a grant to a request that the switch has withdrawn, was not reached at
the pins. Run not_ready drops the host READY 44 times over 4 widths and 8
phases, with the host's R_RDY from 4 Dwords before to 6 after each drop,
and no pin shows the fault on either RTL. A diagnostic copy of the bench
that read the link control inside the chip, which sign-off's bench rules
do not allow in the committed bench, counted 5 grants on release 1.0 and
none of them to a withdrawn request. The switch change of the patch makes
the rule hold by design.

F4, the late R_RDY branch, was reached on the fourth way tried. Sign-off's
coverage check had listed it among the uncovered branches (rtl/link_control.sv
of the patched copy, line 264, the else arm). The first three ways missed:
an R_RDY aimed at the hold watchdog's end from the link control's own
timing, which reached the branch but read the timing inside the chip; the
same aim from the pins alone in run data_hold, which landed one core cycle
off; and a drive's READY drop under the host's R_RDY, 128 tries. A probe
build that was not kept showed why the last one cannot work: the switch
keeps its request to the host port after the source drive goes down, until
the host port grants it, so the request never falls while X_RDY is out. It
also showed why the second missed. Drive 0's Dwords reach the core in only
6 of every 11 core cycles, so the watchdog's last cycle fell between two
cycles that an R_RDY can reach (the arrival before it was granted, the one
after it was a cycle late). An R_RDY takes 51 to 57 ns from the pins to the
link control.

Run data_hold now sends the host's Data FIS 27 ns later, which moves the
watchdog's last cycle onto a reachable one, and keeps the aim of 180 ns
from the pins. In the probe build the branch was taken with shifts of 13.4,
26.8 and 40.1 ns at a lead of 180 ns, and at leads of 176 to 186 ns with the
shift of 27 ns; 170 ns was a cycle late and 190 ns a cycle early. The
committed case is one aimed try, since each try waits out the watchdog's
65,536 cycles. ``signoff run signoff/sata_pm_eco.toml --only coverage`` on
a copy with this bench no longer lists line 264, and ``--only
bench,mutants,design`` passed with the same two survivors (18 and 107) and
the twelve runs taking 38.2 s together. At the pins the branch reads as an
R_RDY a cycle late: SYNC, no SOF, and R_ERR to the host. On release 1.0's
RTL the same try ends in a stale SOF (link 0, state 7, last sent R_RDY), and
data_hold fails first at its stale R_RDY case as before.

The drive READY drop under the host's R_RDY stays in run data_hold as a
check of its own: 16 drops a quarter core cycle apart, each of which must
bring the host no good FIS. Every try sends the host the empty frame with a
bad CRC. It needed one change to the host's link model: a frame of three
Dwords can end while the model sends an ALIGN pair, before its link layer
has moved from R_RDY to receiving, and the model now takes it as received
after its R_RDY instead of reporting a frame without R_RDY.

The change
----------

The patched RTL (eco/01_rtl.patch) changes these registers' logic and adds
60 flip-flops:

- Each port's edge reset synchronizers clear a new reset synchronizer in
  ``clk_core`` (``u_core_link_reset``, 10 flops), whose output feeds the
  port's READY synchronizer, so every link reset holds ``port_up`` low for
  at least two core cycles (F1, F5).
- The switch drops ``data_request`` when the host port goes down (F2).
- The link control keeps a receive window (``receive_open``), which the
  receive front end takes through a new synchronizer (10 flops) and
  writes only frames that start inside it (F3, L10, L13). A frame given
  up on in RECV_WAIT blocks new frames until its answer comes
  (``answer_stale``, 5 flops).
- After a late exit from XMIT_READY the link control sends SYNC for at
  least 48 core cycles (``done_count``, 30 flops) and then until the far
  end sends SYNC or X_RDY (L8). WTRM in XMIT_READY and XMIT_WAIT and a
  frame Dword in RECV_ANSWER end those states (L9).

The plan
--------

The ECO stage compares the fan-in cones of the release's synthesized
netlist with those of the patched RTL's, cut at registers, macros, pads and
ports, and proves unchanged cones equal by SAT. Before any placement it
gave 234 changed endpoints of 23,600, 60 new registers and none gone:

======================================  =========
unit                                    endpoints
======================================  =========
link control                            170
receive window synchronizer (new)       20
core link reset synchronizer (new)      20
frame engine, port 1                    9
receive front end (accept)              5
READY synchronizer                      5
switch (``data_request``)               5
======================================  =========

The 9 frame engine endpoints differ only where the two syntheses filled
in the RTL's unreachable descriptor indexes differently; taking them up is
correct, and equivalence holds. The plan then brings in 743 cells and 803
nets and reconnects 234 register and macro pins, and 510 cells of the old
cones are left without a load. The sign-off configuration's goals come from
these figures (signoff/sata_pm_eco.toml).

The layout
----------

New cells are placed at the centre of their loads with their drivers as a
weaker pull, and legalized with every released cell locked. New registers
are scan flops stitched into the chains of their clock domain, with 18
released flops handed between chains to keep the six chains within one
flop (1,692 to 1,693). Each new register hangs on a clock leaf with at
most 7 sinks, and 7 new leaf buffers were added where none was near.
Repair works on new and touched cells and nets only, on sign-off's
extraction rules, with a setup margin of 0.15 ns.

=====================  ===========  =========================================
figure                 ECO          source
=====================  ===========  =========================================
cells added            938          sign-off frozen (goal at most 1,000)
cells removed          510          sign-off frozen (goal at most 510)
cells resized          0            sign-off frozen (goal 0)
cells moved            0            sign-off frozen
nets rerouted          2,354        sign-off frozen (goal at most 3,111)
router violations      0            ECO stage
global route overflow  4 tracks     ECO stage, incremental global route
synthesis cells        39,123       sign-off size (release 39,160)
cell area              1,075,491    sign-off, um2 (release 1,068,560)
wire length            3,807,193    sign-off, um (release 3,742,520)
=====================  ===========  =========================================

The picture shows the ECO's cells and wires alone, with the macros and
pads. They lie along the switch band and the ports' link controls.

.. image:: eco_cells.png
   :width: 480
   :alt: the ECO's new cells and their wires between the SRAM rows

Timing
------

Sign-off's slack check, worst per mode, on release 1.0 (its make signoff
run) and on the ECO (``--only`` run below):

======  ==============  ==============  ==============  ==============
mode    setup, release  setup, ECO      hold, release   hold, ECO
======  ==============  ==============  ==============  ==============
func    +0.629 ns       +0.600 ns       +0.090 ns       +0.091 ns
shift   +6.307 ns       +6.307 ns       +0.090 ns       +0.091 ns
bist    +0.641 ns       +0.600 ns       +0.090 ns       +0.091 ns
======  ==============  ==============  ==============  ==============

The ECO's worst setup is a recovery check on a released path (``rst_n`` to
the SPI target), and none of the 50 worst setup paths passes through ECO
logic. Two earlier layouts of the ECO failed here. The first placed new
cells at the mean of all their neighbours, and size-1 gates drove up to
128 fF over long wires (setup -0.435 ns, then -0.605 ns, 8 endpoints), while
the stage's own timing, on the flow's extraction rules, read +0.002 ns.
Both leaves that took new registers then drove 10 sinks, over the limit
of 8. Placement at the loads, repair on sign-off's rules and the leaf rule
above cleared both.

Sign-off checks
---------------

``signoff run signoff/sata_pm_eco.toml`` in ``--only`` runs, each in its
own output folder under build/eco/signoff:

===========  ======  =========================================================
check        result  figures or notes
===========  ======  =========================================================
lock         pass    1 of 1
design       pass    14 of 14
bench        pass    17 of 17, twelve runs
coverage     pass    3 of 3; the late R_RDY branch is among the uncovered
mutants      pass    2 of 2; survivors 18 (as in release 1.0) and 107, the
                     MBIST ``port_b`` mutant proved equivalent as 105 before
size         pass    2 of 2
equiv        pass    6 of 6
rtl          pass    7 of 7; 137 of 33,740 compare points rest on random
                     cycles
structure    pass    7 of 7
crossings    pass    20 of 20
frozen       pass    7 of 7; 510 placement and 67 clock tree changes allowed
placement    pass    3 of 3
macros       pass    21 of 21
grid         pass    11 of 11
routing      pass    6 of 6
antenna      pass    1 of 1
power        pass    4 of 4; 126.38 mW (release 125.96 mW)
ir           pass    4 of 4; 6.09 mV worst (release 6.08 mV)
corners      pass    15 of 15
parasitics   pass    3 of 3
slack        pass    57 of 57
clocks       pass    21 of 21
electrical   pass    28 of 28
sdc          pass    31 of 31
constrained  pass    26 of 26
exceptions   pass    3 of 3
gatesim      pass    24 of 24
lvs          pass    26 of 26
goals        pass    the four ECO goals and the die area; the bench goals
                     passed in the bench run
drc          pass    3 of 3, 0 violations with the kit's extra rules, 6,479 s,
                     in a run of its own on the same GDS (below)
===========  ======  =========================================================

The goals check of the layout run reported an error for the three bench
goals, whose figures only a bench run measures; the bench run measured
97.07% and 97.77% of the host link and 7 transmit cycles of HOLD to HOLDA,
as release 1.0 did.

Own checks
----------

On the ECO's layout, with the targets of mk/signoff_eco.mk: scan flush
through all six chains (0 wrong bits), the four-state reset check of the
patched RTL and the ECO's routed netlist, utilization, the clock report,
the floorplan and scan check on the layout before fill (10,153 of 10,153
scan flops in chains), the DEF junction check and the pinout check all
passed. The IR maps of the workload at 1.25 times its power read 7.59 mV
on VDD and 7.00 mV on VSS at 125.85 mW (release 1.0: 7.57 and 6.98 mV at
125.43 mW). ``make eco-equivalence`` proved the ECO's routed netlist equal
to the patched RTL (EQUIVALENT, ``scan_en`` low). ``make eco-units`` ran
the four unit benches on the patched copy: 123, 73 and 91 checks passed,
none failed, and both core mutants were caught.

Drop at 1.25 times the virus
----------------------------

``make eco-ir-virus`` composes the power virus from each path's line-rate
window on the ECO's routed netlist, as for release 1.0, and maps the drop
and the grid current at 1.25 times it:

======================================  ===============  ===============
figure                                  release 1.0      ECO
======================================  ===============  ===============
composed virus power                    133.32 mW        133.77 mW
worst drop, VDD                         7.82 mV          7.84 mV
worst drop, VSS                         7.26 mV          7.28 mV
worst grid current, VSS (Metal1)        38.07%           38.20%
worst grid current, VDD (Metal1)        21.22%           21.27%
======================================  ===============  ===============

The worst VDD spot stays at drive 2's transmit SRAM (2017, 1340 um), and
the limit is 24 mV. The ECO's cells add 0.45 mW to the virus.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 77ce07d with an empty HOME ran for
16 minutes and gave ``5 passed, 0 failed``: the function checks of
release 1.0, the ECO's lock, design and bench (ci-eco-function), the PHY
views, the unit benches and the flow checks.

DRC of the ECO's GDS
--------------------

``signoff run signoff/sata_pm_eco.toml --only drc`` on the ECO's GDS of
this build passed on 2026-12-21 (3 of 3, 0 violations, the kit's extra
rules included, 6,479 s). The 690 markers where a bond pad meets its I/O
cell lie inside black boxes and are not counted, as in release 1.0.

Not run here
------------

The whole sign-off, ``--record``, ``--release``, ``make signoff`` over
both layouts from a clean checkout and ``make handoff`` are recorded in
runs/release_1_1.rst.
