Release 1.1
===========

Release 1.1 is commit 8737ade: release 1.0's routed layout with the
functional ECO of the link control and the port resets (design review,
rows F1 to F5 and L1 to L13; runs/eco_link_control.rst). The chip that it
hands off is the ECO's layout. Release 1.0's RTL, bench and flow scripts
are unchanged, and its database is rebuilt and signed off beside the ECO.

These runs were made in a clone beside the locked limits whose build
folder was a new, empty folder:

1. ``make signoff SIGNOFF_ARGS=--record``, which builds release 1.0's flow
   and the ECO stage on it from the committed files, signs off both
   layouts, and runs the project's own checks on both.
2. ``make eco-bench-release eco-units eco-equivalence eco-ir-virus`` in the
   same build, beside the loop: the fault runs on release 1.0's
   RTL, the unit benches on the patched copy, the proof of the ECO's routed
   netlist against the patched RTL, and the drop at 1.25 times the virus.
3. ``signoff run signoff/sata_pm_eco.toml --release --out
   build/eco/signoff/release`` on the same build, with the figures of the
   first run committed, beside the ECO's own checks; it was the only
   sign-off run at the time.

The clone was made from commit 70544fd at 22:05 UTC on 2026-12-21. At
23:15, while release 1.0's sign-off ran, it was moved forward to commit
13648b3, which changes only the ECO's chip bench patch (the late R_RDY
case of design review F4) and documents. Release 1.0's build, sign-off and
own checks read none of those files, and the ECO's layout stages are keyed
on the patched RTL alone, so the layouts are those that a clean clone of
13648b3 builds. The ECO's patched copy was made again from the new patch
when its sign-off started, so the ECO's bench, coverage and mutants checks
judged the bench of 13648b3. Commit 8737ade adds to 13648b3 only the
figures that ``--record`` wrote.

The build
---------

Synthesis to release 1.0's finished database, its GDS and its hand-off
views took 40 minutes, and the sign-off command began at 22:45. Once it
ran, ``make handoff eco-frozen-check`` was started in the same clone beside
it, so that the ECO's layout was ready when the loop reached it: the ECO's
synthesis, the ECO stage, its finish, GDS and views, and the frozen table's
check, which ended at 23:39 (``eco-frozen-check:
signoff/sata_pm_eco_frozen.toml matches the ECO's change list``).

Release 1.0's finished DEF in this build is byte for byte the one of the
release 1.0 build, and the ECO's synthesized netlist and finished DEF are
byte for byte those that the ECO's earlier runs judged
(runs/eco_link_control.rst). The GDS files differ only in their time
stamps (compared record by record: 25,243,298 records
of the ECO's GDS, of which the 299 time stamps differ).

make signoff
------------

The loop ran release 1.0's sign-off from 22:45 to 00:48, its ten own
checks to 00:56, the ECO's sign-off from 00:56 to 02:43, and the ECO's
eight own checks to 02:52. It printed ``19 passed, 0 failed`` and ended
with exit code 0. Both sign-off runs gave SIGNOFF PASS:

- ``SIGNOFF PASS sata_pm: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``
- ``SIGNOFF PASS sata_pm_eco: 30 passed; not applicable: rebuilt, levels,
  faults, record``

``--record`` wrote 41 figures of each run to runs/signoff.csv. Release
1.0's rows came out equal to the committed ones, and the ECO's 41 rows are
new; commit 8737ade holds them.

===========  ===========================  ===================================
check        release 1.0 (sata_pm)        ECO (sata_pm_eco)
===========  ===========================  ===================================
lock         2 of 2                       1 of 1
design       14 of 14                     14 of 14
bench        17 of 17, twelve runs        17 of 17, twelve runs
coverage     lines 95.34%, branches       lines 96.30%, branches 94.95%;
             94.12%                       the late R_RDY branch is reached
mutants      all 28 of 30, control 18     all 29 of 30, control 19 of 20;
             of 20; survivors 18, 25,     survivors 18 and 107
             105, 110
gatesim      24 of 24                     24 of 24
size         39,160 cells                 39,123 cells
equiv        6 of 6                       6 of 6
rtl          7 of 7; 148 of 33,560        7 of 7; 137 of 33,740 points on
             points on random cycles      random cycles
structure    7 of 7                       7 of 7
crossings    19 of 19                     20 of 20
frozen       nothing frozen               7 of 7; 938 cells added, 510
                                          removed, 0 resized, 0 moved, 2,354
                                          nets rerouted
placement    3 of 3                       3 of 3
macros       21 of 21                     21 of 21
grid         11 of 11                     11 of 11
routing      6 of 6, 0 violations         6 of 6, 0 violations
antenna      1 of 1                       1 of 1
power        125.96 mW                    126.38 mW
ir           6.08 mV, 0.51%               6.09 mV, 0.51%
drc          0 violations, extra rules    0 violations, extra rules too
             too (7,334 s)                (6,372 s)
lvs          26 of 26                     26 of 26
corners      15 of 15                     15 of 15
parasitics   3 of 3                       3 of 3
slack        57 of 57; setup +0.629 ns,   57 of 57; setup +0.600 ns, hold
             hold +0.090 ns               +0.091 ns
clocks       21 of 21                     21 of 21
electrical   28 of 28                     28 of 28
sdc          31 of 31                     31 of 31
constrained  26 of 26                     26 of 26
exceptions   3 of 3                       3 of 3
goals        4 of 4                       8 of 8, the ECO's four goals among
                                          them
===========  ===========================  ===================================

Worst slack per mode, from the two runs:

======  ==============  ==============  ==============  ==============
mode    setup, 1.0      setup, ECO      hold, 1.0       hold, ECO
======  ==============  ==============  ==============  ==============
func    +0.629 ns       +0.600 ns       +0.090 ns       +0.091 ns
shift   +6.307 ns       +6.307 ns       +0.090 ns       +0.091 ns
bist    +0.641 ns       +0.600 ns       +0.090 ns       +0.091 ns
======  ==============  ==============  ==============  ==============

The ECO's goals come from its plan, before any placement (signoff's
configuration of the ECO): at most 1,000 cells added, 510 removed, none
resized and 3,111 nets rerouted.

Release run
-----------

``signoff run signoff/sata_pm_eco.toml --release --out
build/eco/signoff/release`` started at 02:43, as soon as the ECO's
figures were committed in the clone (commit 8737ade) and beside the ECO's
own checks, and ended at 03:24 with exit code 0 and the verdict
``SIGNOFF PASS sata_pm_eco: 31 passed; not applicable: rebuilt, levels,
faults``. The report marks the run as a release run, with no check left
out.

Every check gave the figures of the make signoff run above: slack +0.600
ns setup and +0.091 ns hold, power 126.4 mW, IR 6.09 mV VDD and 5.61 mV
VSS, coverage 96.30% of lines and 94.95% of branches with the late R_RDY
branch reached, mutants 29 of 30 and 19 of 20 with survivors 18 and 107,
frozen 7 of 7. The two differences are these:

- record passed 43 of 43 items: every figure of the run matched the
  committed runs/signoff.csv within its tolerance;
- drc ran the kit's deck without its extra rules (591 rules and density,
  0 violations, 2,467 s), because the command leaves those rules out of a
  release run of over 10,000 cells. The make signoff run above ran them on
  the same GDS, and so did a run of its own on the GDS of the ECO's
  earlier build, which is equal to this one but for its time stamps.

Notes of the release run that say what its checks left out:

.. code-block:: text

   drc: not counted: 690 markers inside black boxes, where a bond pad meets its I/O cell
   lvs: black boxes, not checked inside: sata_phy_drive, sata_phy_host (no transistors drawn)
   slack: paths that touch sata_phy_drive, sata_phy_host are estimates: the timing views are typical only
   rtl: not a full proof: 137 of 33740 compare points rest on 20000 random cycles
   power: activity comes from a run without cell delays, so glitch power is left out
   ir: static, with ideal supplies at the pads; the pads' own current is left out

Own checks and further runs
---------------------------

The nine own checks on release 1.0's layout all passed, as in release
1.0's own run (scan flush through six chains, the four-state reset check,
utilization 51.38%, the clock report, IR maps, floorplan, junctions, PHY
views and pinout). The eight on the ECO's layout passed with these
figures:

===================  ==========================================================
own check            on the ECO's layout
===================  ==========================================================
scan flush           six chains of 1,692 to 1,693 flops, 0 of 40 bits wrong in
                     each
reset check          RESET XCHECK PASS on the patched RTL and on the routed
                     netlist
utilization          51.56% (target 52% within 2 points)
clock report         passed
IR maps              7.59 mV VDD, 7.00 mV VSS at 1.25 times the workload's
                     125.85 mW
floorplan            10,153 of 10,153 scan flops in chains, on the layout
                     before fill, no growth allowed
junctions            55,199 nets, none with pieces left out
pinout               76 sites, PINOUT CHECK PASS
===================  ==========================================================

In the same build, beside the loop:

- ``make eco-bench-release`` (00:57): runs resets, not_ready and data_hold
  fail on release 1.0's RTL with the faults' lines recorded in
  runs/eco_link_control.rst, and the other nine pass. With the F4 case,
  data_hold's first failing line on release 1.0 is still that of the stale
  R_RDY (link 0, state 1, last sent SYNC).
- ``make eco-units``: 0 of 4 unit benches failed on the patched copy.
- ``make eco-equivalence``: EQUIVALENT, the ECO's routed netlist against
  the patched RTL with ``scan_en`` low.
- ``make eco-ir-virus`` (02:46 to 03:06): the virus composed on the ECO's
  routed netlist from the eight line-rate windows, 133.77 mW, gives a
  worst drop of 7.84 mV on VDD and 7.28 mV on VSS at 1.25 times it, against
  24 mV, and at most 38.20% of the kit's DC current limit on any grid wire
  or via (Metal1 of VSS). These equal the ECO's earlier run, against 7.82
  mV, 7.26 mV and 38.07% on release 1.0.
- ``make handoff`` (03:06): the hand-off views of the ECO's layout (GDS,
  LEF, netlist, Liberty and SPEF at three corners, and the SDC of each
  mode) with their SHA256SUMS; each corner's views are written in a run of
  their own.

Not run
-------

- The release run left the kit's extra DRC rules out, as the command does
  for a release of this size; the make signoff run ran them.
- Release 1.0's drop at 1.25 times the virus was not mapped again in this
  build. Its layout is byte for byte the release's, whose figures are
  quoted.
- CI ran on commit 13648b3 (``.ci/run`` in a fresh clone with an empty
  HOME, 18 minutes, ``5 passed, 0 failed``), not on the release commit,
  which adds only runs/signoff.csv's ECO rows, which CI does not read.
- READY pulses shorter than 1 ns (design review L1) are not simulated at
  gate level, and design review L12 has no case of its own.
