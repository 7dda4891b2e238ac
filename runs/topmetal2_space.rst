TopMetal2 space beside wide lines
=================================

The kit's rule TM2.bR asks for 5 um of space between two TopMetal2 lines
that run side by side over more than 50 um where at least one of them is
wider than 5 um. The layout of commit 28528c2 (the layout of ``3c49efa``)
broke it once: ``sata_pm:drc:rule/TM2.bR`` at (2414.41, 2355.48), which
sign-off's DRC did not report.

The place
---------

The power grid's own pad connections of the east edge join the ring to
the supply rails of the I/O cells on TopMetal2, two wires 8.33 um wide for
each I/O cell. At the top cell of the east edge (an I/O filler below the
north-east corner cell), where the ring turns, the grid generator had
pushed them together: VDD at y 2345.045 to 2353.375 um (x 2379.82 to
2469.00) and VSS at y 2357.585 to 2365.915 um (x 2372.82 to 2449.00), 4.21
um apart over a run of 69.18 um. The check below found no other such
place on that GDS.

The kit's deck, run alone on that GDS in this session
(``run_drc.py --table=topmetal2``, recommended rules on, KLayout 0.30.8,
64 s), executed TM2.bR and reported no marker. On a cut of the TopMetal2
around the place, the deck's form of the rule (the separation of all of
TopMetal2 from its parts wider than 5 um, with a run of more than 50 um)
gave no marker either, while a space check of those wide parts against
each other gave this one. So the deck's form, as this KLayout runs it,
does not report two wide lines against each other; that was seen on this
place only and not looked into further.

The releases
------------

The flow of release 1.0's commit fe7cf9c, rebuilt in this session from
synthesis through the power grid stage, draws the same two wires at the
same place (4.21 um apart, read from its ``4_pdn.def``). Release 1.1 is
release 1.0's routed layout with a functional ECO, and none of its ECO
scripts touches the grid. Neither release's GDS was rebuilt or checked, so
the place is listed under Known issues in the README for both.

Mend
----

flow/pdn.tcl (commit 0a30c6d): after the pad connections, every pair of
grid wires on TopMetal2 is measured. Where a pair stands closer than 5 um
over a run of more than 50 um and one is wider than 5 um, the lower (or
left) wire moves away from the other with the vias on it, by what the space
lacks; the stage fails if a pair is left after the moves, or if two nets
come within the plain 2 um space. On this design it moves the VDD wire and
its two via arrays 0.79 um down (y 2344.255 to 2352.585 um), still on the
I/O cell's supply pin, 5.00 um from the VSS wire. A copy of the stage with
the moves taken out failed, as it must: ``1 TopMetal2 grid wire pairs
stand closer than their space after 0 moves``.

The finished DEF of 0a30c6d, built in this session from synthesis, differs
from the one of 28528c2 built the same way only in that wire and its two
vias (10 lines of ``diff``): every cell, clock tree and signal wire is the
same.

Check
-----

``make check-wide-space`` runs scripts/topmetal2_wide_space.drc (KLayout,
the project's own) on the finished GDS: the outline edges of the parts of
TopMetal2 wider than 5 um against every TopMetal2 edge that they face
across less than 5 um over a run of more than 50 um. It passes only on its
own pass line; a crash, a missing file or a missing line fails it. It is
one of the own checks of ``make signoff``.

=======================================  =========================================
input                                    result
=======================================  =========================================
GDS of 28528c2 (built in this session)   1 marker, centred at (2414.41, 2355.48)
GDS of 0a30c6d (built in this session)   0 markers, PASS (254 shapes, 160 wide parts)
tests/cases/topmetal2_wide_bad.py        2 markers, on the two of five drawn places
                                         that break the rule
=======================================  =========================================

``make check-wide-space-bad`` draws the five places (4.21 um beside 8.33
um lines over 69.18 um; the same at 5.00 um; 4.99 um beside a line 5.01 um
wide over 60 um; 4.21 um over exactly 50 um; two 5.00 um lines 2 um apart
over 2,000 um) and passes only if the check fails on the first and third
and on nothing else. It runs in CI's flow checks.

Sign-off of the mended layout
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``0a30c6d`` with an empty build folder (21:54 to 23:16 UTC, 82 minutes,
DRC 3,706 s of it) ended ``SIGNOFF OPEN sata_pm (not signed off): 28
passed; open: goals``, the open item the listed power goal (113.61 mW
against at most 112). DRC with the kit's extra rules passed 3 of 3, LVS 26
of 26, slack 57 of 57 (setup +0.507 ns, hold +0.048 ns); the record wrote
runs/signoff.csv with no figure changed from ``3c49efa``. All twelve own
checks of ``make signoff`` passed; ``check-wide-space``: 254 shapes, 160
wide parts, 0 markers. On that build ``make ir-virus em-virus
respin-measure check-spares`` gave 121.86 mW composed, 7.27 mV (0.606%) on
VDD and 6.78 mV (0.565%) on VSS at 1.25 times 121.44 mW, every grid wire
and via within its DC limit (worst 37.05%), 1,771 hold cells and the spare
check passing, all as on ``3c49efa``. The layout picture from
``flow/picture.tcl`` on its ``8_finish.def``, scaled down by two, is byte
for byte ``doc/layout_mends.png``. CI (``.ci/run``, HOME unset) passed its
four parts at commit ``74e25d6`` in 21 minutes, ``check-wide-space-bad``
among them.

Not run
-------

The check covers TM2.bR alone. The kit's other recommended rules (those of
the pads, MIM capacitors and npn transistors) were not run on the whole
chip in this session, nor any other rule outside sign-off's DRC.
