Release 1.0
===========

Release 1.0 is commit ``fe7cf9c``. Two runs were made on it, one after the
other, in a clean clone of that commit whose build folder was a new, empty
folder, beside the locked limits, so the lock check ran in both:

1. ``make signoff SIGNOFF_ARGS=--record``, which builds the whole flow and
   the hand-off views from the committed files, runs the sign-off command
   on them and then the project's own checks.
2. ``signoff run signoff/sata_pm.toml --release --out
   build/signoff/release`` on the same build, the release bars, in its
   own output folder so that the first run's reports stayed.

The RTL, testbench, constraints and flow scripts are those of the third
whole sign-off (commit 7ada331, runs/signoff_third.rst). The commits since
then change only the core unit bench (mutants 25 and 110), the IR script's
current output and its check, the make targets of both, documents and
records. Every figure of this build matched the one recorded by the third
run (record, 43 of 43, below). The third run's build folder was not kept,
so the layouts were not compared file by file.

make signoff
------------

The run started at 11:15 UTC on 2026-12-21. Synthesis to the routed,
finished database took 5 minutes, the GDS with fill and the hand-off views
29 more, and the sign-off command ran from 11:49 to 13:35, its DRC with
the kit's extra rules taking 6,309 s of that. The own checks ended at
13:44 with ``10 passed, 0 failed`` and exit code 0.

The command's verdict was ``SIGNOFF PASS sata_pm: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. ``--record`` wrote
the run's 41 figures to runs/signoff.csv instead of comparing them, so
record reads N/A. The file came out equal to the committed one.

===========  ======  ==========================================================
check        result  figures or items
===========  ======  ==========================================================
lock         pass    2 of 2
design       pass    14 of 14
size         pass    2 of 2; 39,160 cells from synthesis, 37,549 counted
                     without buffers and ties
bench        pass    17 of 17, all twelve runs
coverage     pass    3 of 3; lines 95.34%, branches 94.12%
mutants      pass    2 of 2; all 28 of 30, control 18 of 20; survivors 18,
                     25, 105 and 110, listed in runs/mutants.rst
gatesim      pass    24 of 24
rtl          pass    7 of 7
equiv        pass    6 of 6
structure    pass    7 of 7
crossings    pass    19 of 19
placement    pass    3 of 3
grid         pass    11 of 11
antenna      pass    1 of 1
parasitics   pass    3 of 3
corners      pass    15 of 15
slack        pass    57 of 57; setup +0.629 ns, hold +0.090 ns
clocks       pass    21 of 21
electrical   pass    28 of 28
sdc          pass    31 of 31
constrained  pass    26 of 26
exceptions   pass    3 of 3
macros       pass    21 of 21
power        pass    4 of 4; 125.96 mW in the workload's virus window
ir           pass    4 of 4; VDD 6.08 mV (0.51%), VSS 5.60 mV (0.47%)
routing      pass    6 of 6
lvs          pass    26 of 26
drc          pass    3 of 3; 863 rules with the kit's extra rules and density,
                     0 violations
goals        pass    4 of 4; host link 97.07% down, 97.77% up, HOLD latency
                     7 cycles, die area 7,557,001 um2
frozen       n/a     the configuration freezes nothing
rebuilt      n/a     no rebuilt view is listed
levels       n/a     no hardened block
faults       n/a     no fault is listed
record       n/a     41 figures written to runs/signoff.csv
===========  ======  ==========================================================

Own checks of the same run:

==================  ==========================================================
check               figures
==================  ==========================================================
scan-flush          6 chains of 1,682 and 1,683 flops, 0 of 40 bits wrong each
reset-xcheck        RTL and routed netlist passed, no control output unknown
                    after reset
utilization         51.38% of the fixed core, within 2 points of 52%
clock-report        every clock's tree reported, refclk reaches no register
ir-maps             1.25 times the workload power (125.43 mW): VDD 7.57 mV,
                    VSS 6.98 mV, of 24 mV
check-floorplan     10,093 of 10,093 scan flops in chains, 0 signal wires or
                    port shapes above Metal5
check-junctions     54,771 nets, none joined at five or more pieces
check-views         the PHY views within their 40% budget, 6 files
check-pinout        76 of 76 sites match the layout
==================  ==========================================================

Power virus, IR and current density
-----------------------------------

While the sign-off command ran, ``make virus-power`` simulated the eight
path windows of bench run ``virus_paths`` on this build's routed netlist,
and once the command's power check had written its instance table, ``make
virus-compose ir-virus-spots em-virus`` composed the virus and mapped it,
in the same clone and build:

- the virus composes to 133.85 mW (62.76 mW of simulated logic, clock
  trees and SRAM accesses in the workload window, 63.2 mW of SRAM charge
  in place of the simulated accesses). The group table of this run is
  runs/release_1_0_virus_groups.rst, written by the generator called
  again with make virus-compose's inputs and a run description; its
  per-instance output was equal to make's;
- 1.25 times the virus drops 7.82 mV on VDD (0.652%, at drive 2's
  transmit buffer SRAM) and 7.26 mV on VSS (0.605%, beside the clock
  buffers at the east SRAM column), against 24 mV;
- every segment and via of the special wiring is within its DC current
  limit at that load; the worst is a VSS Metal1 rail at 38.07% and a VDD
  Metal1 rail at 21.22% (method and limits in runs/em_virus.rst).

These are the figures of the record "Grid over the switch band and its IR
maps" and of the third whole sign-off, reproduced on this build.

Release run
-----------

``signoff run signoff/sata_pm.toml --release --out build/signoff/release``
started at 13:44, right after make signoff, on the same build, and ended
at 14:31 with exit code 0 and the verdict ``SIGNOFF PASS sata_pm: 30
passed; not applicable: frozen, rebuilt, levels, faults``. The report
marks the run as a release run, with no check left out.

Every check gave the figures and notes of the make signoff run above
(slack +0.629 ns setup, +0.090 ns hold, power 125.96 mW, IR 6.08 mV VDD
and 5.60 mV VSS, coverage and mutants as above), compared figure by
figure in the two reports; only the bench's own simulation time differed.
The two differences in the checks are these:

- record passed 43 of 43 items: every figure of the run matched the
  committed runs/signoff.csv within its tolerance;
- drc ran the kit's deck without its extra rules (591 rules and density,
  0 violations, 2,685 s), because the command leaves those rules out of a
  release run of over 10,000 cells. The make signoff run above ran them
  on the same GDS.

Notes of both runs that say what the checks left out, from the release run's report:

.. code-block:: text

   drc: not counted: 690 markers inside black boxes, where a bond pad meets its I/O cell
        (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   rtl: not a full proof: 148 of 33560 compare points rest on 20000 random cycles
        (u_core.g_port[0].u_port.u_frame_engine.crc[0], ... and 145 more)
   rtl: compared only with scan_en = 0, test_mode = 0
   lvs: black boxes, not checked inside: sata_phy_drive, sata_phy_host (no transistors drawn)
   antenna: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70,
        sg13g2_IOPadOut4mA, sata_phy_drive, sata_phy_host
   corners: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   slack: paths that touch sata_phy_drive, sata_phy_host are estimates: the timing views are typical only
   crossings: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   power: activity comes from a run without cell delays, so glitch power is left out

Equivalence of the routed netlist
---------------------------------

Sign-off's rtl check left 148 of its 33,560 compare points to 20,000
random cycles (note above). After both runs, ``make equivalence-routed``
ran the flow's equivalence script, which CI runs on the placed netlist,
on this build's routed netlist (mk/flow.mk of the commit after the
release, copied into the release clone for that run alone; the flow's
stage keys do not read it). It passed in 25 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; the run starts from a reset ...; control_rule: off
   (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 50
   equivalence: passed

The proof holds with ``scan_en`` low and the scan outputs removed, and
compares the SRAMs, PHYs and pads at their pins.

Global route
------------

The runs table's overflow column gives the tracks by which gcell edges
exceed the router's adjusted capacity at the end of global routing. The
release build's routing log ends global routing with this line, and the
detailed router then finished with 0 violations:

.. code-block:: text

   [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.

Row ``signoff_third`` (commit 7ada331) has the same figure, because its
synthesis and layout inputs, and so the keys of every flow stage, equal the
release's. The logs of the earlier routed runs were not kept, so their
overflow is marked as not recorded, and runs that stopped at the clock
tree as not routed.

Not run, and what stays open
----------------------------

- The sign-off command's ``--release`` run leaves the kit's extra DRC
  rules out on a design of this size; the make signoff run above ran them
  (drc 3 of 3, 0 violations).
- ``make handoff`` was not run on its own: ``make signoff`` builds the
  hand-off views as a prerequisite, and check-views and check-pinout read
  them.
- The unit benches, the protocol model and CI were not run on the release
  clone; CI (``.ci/run``) passed on commit fe7cf9c in a fresh clone with an
  empty HOME before this run (4 passed, 0 failed).
- The items that stay open are listed in the README (Release 1.0).
