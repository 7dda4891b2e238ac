Sign-off of the folded design
=============================

Release 1.1's functional ECO was folded into the sources at commit
6f93f50: the RTL, the unit benches and the chip bench took the ECO's
patches, and the ECO's crossings joined the sign-off configuration. The
folded design was then built from RTL to GDS as one layout and signed off
as configuration ``sata_pm``, in a clone at commit 6177833 (6f93f50 with
the respin baseline record, which changes no input of the build).

Runs
----

``make handoff`` built the layout from synthesis to GDS and its hand-off
views with 6 threads. ``make signoff SIGNOFF_ARGS=--record`` then ran the
sign-off command and the project's own checks on it, in 2 h 40 min with
other runs beside it.

::

   SIGNOFF PASS sata_pm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 8804 s
   PASS  lvs          26 of 26 items passed, 4418 s
   PASS  slack        57 of 57 items passed, 769 s

DRC ran the kit's deck with its extra rules and the density rules. The
record check wrote 41 figures of ``sata_pm`` into runs/signoff.csv, which
replace release 1.0's, and compared none. The rows of ``sata_pm_eco``
stay as release 1.1 recorded them.

=====================================  ==================  ==================
figure                                 release 1.1 (ECO)   folded design
=====================================  ==================  ==================
worst setup, every mode and corner     +0.600 ns           +0.853 ns
worst hold, every mode and corner      +0.091 ns           +0.065 ns
synthesized cells                      39,123              39,123
placed standard cells                  54,644              55,019
standard cell area                     1,075,491 um2       1,080,163 um2
hold cells (``hold*``)                 4,402               4,089
workload power                         126.38 mW           125.66 mW
static drop at the workload            0.51%               0.51%
wire length                            3,807,193 um        3,773,870 um
global route overflow                  4 tracks            16 tracks
core utilization (own check)           51.56%              51.68%
=====================================  ==================  ==================

Own checks
----------

Nine of the ten own checks passed at the first try: scan flush (six
chains, 0 of 40 bits wrong in each), four-state reset check on the RTL
and the netlist, utilization, clock report, floorplan, DEF junctions,
PHY views and pinout. The IR map check failed::

   ir-maps: instance power from build/signoff/release/power/instances.tsv
   ir: FAIL, 11146 instances of the layout have no power in build/ir/instances.tsv

The build folder had been used before, and the check took the first
instance power table under ``build/signoff``, which was an earlier
release run's, for a different netlist. With that folder and the old
``build/ir`` removed, ``make ir-maps`` read sign-off's own table and
passed::

   ir: VDD 7.56 mV (0.630%), VSS 6.97 mV (0.581%), limit 24.0 mV (2% of 1.2 V) at 1.25 times 125.22 mW

The check now names sign-off's own output folder first, so that a table
left by another run is not taken. The drop at 1.25 times the composed
virus (``make ir-virus``) was not run on this layout.

Not run: ``signoff run signoff/sata_pm.toml --release`` on this layout,
since the respin replaces it as the next release.
