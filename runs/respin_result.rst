Respin result
=============

This record measures the respin layout against release 1.1 (Respin
baseline record) and records its sign-off. The layout is that of commit
``aa03ef6``; later commits change no input of its flow (only records, the
clock report's handling of spare flops, the SRAM clock pairs check and the
pending list).

Runs
----

All in a clone of commit ``aa03ef6`` with a new, empty build folder
(``/var/cache/vouzela-pm/release2_build``), on 2026-12-22:

1. ``make signoff SIGNOFF_ARGS=--record``, 18:42 to 19:46 UTC: the flow
   from synthesis to GDS and hand-off views (``FLOW_THREADS=6``), the
   sign-off command, then the project's own checks.
2. In the same build, beside and after it: ``make virus-compose
   ir-virus-spots em-virus respin-hold respin-measure check-spares``, the
   clock report again with the script of commit ``f13504d`` (``make
   clock-report clock-report-bad``), the SRAM clock pairs check of commit
   ``ca81b58`` at both corners, and the layout picture
   (``flow/picture.tcl`` on ``8_finish.def``, scaled down by two with
   ``scripts/downscale_png.py`` into ``doc/layout_respin.png``).
3. ``make equivalence-routed`` in the build of the eleventh trial (Respin
   layout flow record), whose finished DEF and netlist are byte for byte
   those of this build.

Sign-off
--------

The sign-off command ended ``SIGNOFF FAIL sata_pm (not signed off): 28
passed; failed: goals; not applicable: frozen, rebuilt, levels, faults,
record``. The one failed item::

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 112.15 (at most 112)

Every other check passed, among them DRC with the kit's extra rules (0
violations, 2,769 s), LVS (26 of 26), slack (57 of 57), clocks (21 of
21), electrical (28 of 28), crossings (20 of 20), equiv, rtl, gatesim (24
of 24), bench (17 of 17), coverage, mutants (90% killed; survivors 15,
16, 19, 108 and 109, as listed in the mutants record), power and ir. The
power goal is listed in signoff/pending with its three attempts (section
Power below).

Of the project's ten own checks in that loop, nine passed (scan flush,
four-state reset check, utilization, IR maps, floorplan, junctions, PHY
views, pinout) and the clock report failed: it counted the 80 spare flops,
whose clock pins are tied by design, as registers without a clock. Commit
``f13504d`` counts spare flops apart; on the same build the clock report
then passed (``clock: 80 spare flops (spare_*) have tied clocks and are
not timed``, ``clock: passed``) and its bad case still failed. The SRAM
clock pairs check passed all 20 SRAM ports at both corners (least margin
0.893 ns, fast corner; design review G3). ``make check-spares`` passed:
8,637 um2 of spares in 886,302 um2 of standard cells (0.97%), 560 cells
in 40 groups; per quarter it prints 169 (south-west), 130 (south-east),
169 (north-west) and 52 (north-east), so the north-east quarter holds
fewer than the spread asks; the cause was not read. ``make equivalence-routed`` ended ``Verdict:
EQUIVALENT (exit 0)``, with ``scan_en`` held at 0.

A second whole run, ``make signoff SIGNOFF_ARGS=--record`` in a clone of
commit ``a1c5792`` with an empty build folder
(``/var/cache/vouzela-pm/release2b_build``), ran from 20:33 to about
21:44 UTC (section Second run).

Second run
----------

Commit ``a1c5792`` adds to ``aa03ef6`` the spare-flop fix of the clock
report, the SRAM clock pairs check in ``make signoff``, records, and the
power goal's row in signoff/pending; no input of the flow changed, and
its finished DEF is byte for byte that of the first run. The sign-off
command ended ``SIGNOFF OPEN sata_pm (not signed off): 28 passed; open:
goals; not applicable: frozen, rebuilt, levels, faults, record`` (DRC
with the extra rules 3 of 3 in 2,928 s, LVS 26 of 26), and the loop
printed ``11 passed, 0 failed``: all ten own checks and the SRAM clock
pairs check passed. ``--record`` left runs/signoff.csv unchanged. A
``make respin-measure`` after it stopped on ``respin: FAIL, no instance
power table build/virus/virus_power.tsv``, since that build composed no
virus; the tables above come from the first run's build.

Before and after
----------------

Release 1.1's figures are those of the Respin baseline record. The
respin's are from the runs above (``make respin-measure`` writes the hold,
unit and power tables into ``build/respin/measures.txt``).

========================================  ====================  ====================
figure                                    release 1.1           respin (aa03ef6)
========================================  ====================  ====================
hold cells                                4,402 (55,013 um2)    1,508 (20,670 um2)
- on SRAM BIST pins                       2,453                 43
- on SRAM data pins                       544                   284
- on input ports                          61                    91
- on PHY pins                             343                   305
- on PHY outputs to registers             291                   182
- on scan chain hops                      213                   28
- register to register                    497                   575
hold cells needed by func / shift / bist  846 / 694 / 2,999     581 / 808 / 497
hold cells needed by no mode              1,055                 431
synthesized cells (sign-off's count)      39,123                33,173
synthesized cells (flow's count)          39,123                33,263
logic of the units, layout                37,658 cells          31,602 cells
standard cell area (sign-off)             1,075,491 um2         942,066 um2
spare cells                               none                  0.97% of the area
power at the workload                     126.38 mW             112.15 mW
- clock tree, muxes and gates             14.51 mW              11.04 mW
- registers, clock pins included          40.56 mW              29.53 mW
- logic                                   2.09 mW               2.39 mW
- hold cells                              0.54 mW               0.47 mW
- other repair buffers                    0.65 mW               0.80 mW
- SRAM instances and access charge        67.50 mW              67.50 mW
power of the composed virus               134.30 mW             120.49 mW
worst setup, func / shift / bist (slow)   +0.600 / +6.307 /     +0.347 / +6.174 /
                                          +0.600 ns             +0.609 ns
worst hold, func / shift / bist (fast)    +0.091 / +0.091 /     +0.070 / +0.098 /
                                          +0.091 ns             +0.098 ns
core utilization (own check)              51.56%                48.18%
wire length (sign-off)                    3,807,193 um          3,896,332 um
global route overflow                     27 tracks (release    110 tracks on 102
                                          1.0's route)          gcell edges, none
                                                                short
drop at 1.25 times the virus              7.84 mV VDD,          7.13 mV VDD,
                                          7.28 mV VSS           6.66 mV VSS
current density at 1.25 times the virus   38.20% of the limit   40.73% of the limit
========================================  ====================  ====================

Hold cells by mode count a cell in every mode whose endpoint fails with
all hold cells bypassed; the respin's columns come from the same script
on the respin's hand-off parasitics. The virus was recomposed on the new
netlist (``make virus-compose``: 120.49 mW composed, of which 48.95 mW
in the workload window without the SRAM charge); the drop at 1.25 times
(``make ir-virus``: ``ir: VDD 7.13 mV (0.595%), VSS 6.66 mV (0.555%),
limit 24.0 mV (2% of 1.2 V) at 1.25 times 120.07 mW``) and the current
density check (``make em-virus``: ``em: passed``, largest share 40.73% of the
DC limit, a VSS Metal1 rail segment) ran on it. The own IR maps check at 1.25 times the
workload window gave VDD 6.90 mV and VSS 6.37 mV.

Cause and fix of each class
---------------------------

- SRAM BIST pins (2,453 to 43). Cause: the macro's input hold time (0.85
  to 0.93 ns slow, 0.3 ns fast) with the SRAM clock pins balanced 0.1 ns
  after the collars. Fix: each SRAM clock gate takes its clock from a tree
  node about 0.8 ns upstream (``sram_clock_advance``), and the collars'
  branch keeps one delay cell.
- SRAM data pins (544 to 284). Same cause and fix, also at the write
  muxes of the receive buffers; shift mode times no SRAM pin since the
  SRAM clocks stop in test mode. What stays is on the receive buffers'
  write data and the transmit buffers' port A in func mode.
- Scan hops (213 to 28) and the repair margin: the routed ECO now repairs
  hold to 0.05 ns on extracted wires instead of 0.10 ns.
- Input ports, PHY pins and PHY outputs to registers (695 to 578): not
  worked on; they follow the PHY views' timing and the port budgets.
- Register to register (497 to 575): mostly the receive front ends'
  registers behind the PHY outputs and the crossing synchronizers, and
  shift-mode hops; moving those registers' clocks was not tried.
- Cells over plan: unit reductions in the RTL (Unit cells record).
- Power: 89 register bank gates and the SRAM clocks stopped in test mode;
  see Power below.

Power
-----

The goal of at most 112 mW at the workload is missed by 0.15 mW. The
registers and clock tree fell by 14.50 mW, more than the 14.4 mW that the
specification asks of them, but the early SRAM clocks' taps add clock
wire. Three layouts were measured by sign-off's power check
(``signoff run signoff/sata_pm.toml --only slack,clocks,electrical,power``
on each finished database, trial builds under ``/var/cache/vouzela-pm``):

================================================  ==========  =================
layout                                            power (mW)  other checks
================================================  ==========  =================
taps as committed (aa03ef6, this record)          112.15      all pass
SRAM BIST clock gates fed from the chip's BIST    112.00      clocks fail: port
clock gate, ahead of the branch delay, behind                 skew in bist 0.574
two buf_16 (tryM_build)                                       ns, at most 0.5
write muxes' BIST inputs left on their leaves     112.16      all pass
(tryN_build)
================================================  ==========  =================

The second layout also changes which net feeds the SRAM BIST clock gates
(the gated BIST clock instead of ``clk_core``), equal only because the
gates' enables nest; its equivalence was not run. Neither change was kept.

Not run
-------

- ``signoff run signoff/sata_pm.toml --release``: with the power goal
  open it cannot pass (nothing may be open), so it was not run. Release
  2.0 is not cut.
- ``make handoff`` as its own target was not run; the sign-off loop built
  the hand-off views (GDS, LEF, Liberty and SPEF at three corners,
  netlist, SDC) that it depends on.
- No trial ECO on a spare cell (design review G10).
