Second whole sign-off
=====================

``make handoff`` and then ``make signoff SIGNOFF_ARGS=--record`` ran in a
clean clone of commit ``64a2a04`` with an empty build folder. The flow
took the RTL with its bond pads through synthesis, the new grid, the
stitching that keeps synchronizer stages together, routing and the GDS
with the new fill; ``signoff run signoff/sata_pm.toml --record`` then ran
on that database and GDS. The clone has no locked limits beside it, so its
lock check read N/A; ``signoff run --only lock`` in the repository itself
passed 2 of 2.

A first start of the same run, on commit ``f779629``, was stopped after
its sdc check failed ``scan_out[4]`` in func mode. That chain now ends on a
BIST collar flop, whose clock is stopped in func mode, so no clocked path
gave the port a budget. Commit ``6a9151b`` gives ``scan_out`` the zero
output budget that ``scan_in`` has, and ``--only sdc`` then passed 31 of
31 on the same layout. The decks run of ``0a1efd7`` found the fill faults
that ``4c91de3`` and ``64a2a04`` mend (below).

Results
-------

===========  ======  ==========================================================
check        result  figures or failing items
===========  ======  ==========================================================
design       pass    14 of 14
size         pass    2 of 2
bench        pass    14 of 14, all nine runs
coverage     pass    3 of 3
mutants      pass    2 of 2
gatesim      pass    18 of 18
rtl          pass    7 of 7; 80 of 33,179 compare points rest on 20,000
                     random cycles, not on a proof
equiv        pass    6 of 6, with the bond pads in the RTL
structure    pass    7 of 7
crossings    fail    19 of 20; the failing item asks for the pending row of
                     the synchronizer chains to go, since nothing fails
                     under it any more
placement    pass    3 of 3
grid         pass    11 of 11
antenna      pass    1 of 1
parasitics   fail    0 of 3: net1453 has part of its RC tree at every corner
corners      pass    15 of 15
slack        pass    57 of 57; setup +0.567 ns (func and bist, slow), hold
                     +0.132 ns (fast)
clocks       pass    21 of 21
electrical   fail    25 of 28: one SRAM address pin over its slew limit in
                     each mode
sdc          pass    31 of 31
constrained  pass    26 of 26
exceptions   pass    3 of 3
macros       pass    21 of 21
power        pass    4 of 4; 124 mW in the virus window with the SRAM charge
ir           pass    4 of 4; VDD 8.67 mV (0.72%), VSS 8.10 mV (0.68%) at
                     virus power, against 1.6%
routing      open    5 of 6: the 35 signal ports on the bond pads' TopMetal2
lvs          pass    26 of 26
drc          fail    3 of 4; the failing item asks for the pending row to
                     go. With the kit's extra rules no marker is left but
                     the 690 Pad.fR markers where a bond pad meets its I/O
                     cell, which sign-off notes and does not count
                     (5,644 s)
record       fail    0 of 1; the item asks for the pending row to go. The
                     run wrote its 19 figures to runs/signoff.csv
===========  ======  ==========================================================

Parasitics
----------

Sign-off reads the DEF into OpenROAD and extracts it. For ``net1453``
(``rebuffer1453`` driving five inverters on the host transmit side) the RC
tree comes back in two pieces: the driver's Metal1 piece is not joined to
the via and the Metal2 wire that start at its end.

.. code-block:: text

   fail slow_1p08V_125C: 1 of 58302 loaded nets have no or partial parasitics (unrouted or open?): net1453
   *RES
   1 *228634:X *34185:8 24.2262
   2 *229137:A *34185:14 20
   ...                          (no resistor joins node 8 to the rest)

The router's own wiring check finds no fault, and an extraction of the
same database (not of its DEF) gives the whole tree. The path order in the
DEF is suspected. The net is the only one of 58,302; it stays in the
pending list until an ECO rebuilds its wire.

Slew
----

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_port[4].u_port.u_tx_buffer.u_sram/A_ADDR[4] 0.6413 ns (at most 0.5952)

A delay cell (``load_slew12190``, ``sg13g2_dlygate4sd3_1``) drives about
400 um of wire to the pin. The routing stage repairs slew on its own
extraction and found no fault there, while sign-off's slow corner takes
1.12 times the kit's nominal capacitance. The repair needs a slew margin
that covers this, and delay cells should stay off long nets.

Fill
----

The decks run of ``0a1efd7`` (the bond pad layout) found, besides the pad
strap markers that the new grid removes:

.. code-block:: text

   fail rule/GFil.j: 66693 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
   fail rule/M2Fil.a1: 190740 of 'Min. Metal2:filler width = 1.00'
   fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

The 0.6 um Metal2 fill broke the kit's 1 um minimum, and GatPoly fill
crossed Activ fill. Metal fill now uses 1 um squares on two grids between
the 3 um ones, and GatPoly fill covers each Activ fill square by 0.2 um,
with the rest of the GatPoly fill kept off it. A density probe over 800 um
windows on a 100 um step gave these lowest windows on the GDS of this run
(it reproduced the kit's 24.85% for Metal3 on the earlier GDS):

=======  =============  ==========
layer    ``0a1efd7``    this run
=======  =============  ==========
Metal1   29.97%         32.25%
Metal2   25.05%         25.51%
Metal3   24.82%         26.90%
Metal4   27.58%         30.09%
Metal5   32.56%         36.38%
=======  =============  ==========

Metal2 keeps only half a point above the 25% limit, in the window at
(900, 1300) um, between the SRAM columns.

Own checks
----------

``make signoff`` ran the project's own checks after the command on the
same build. Five passed and three failed.

================  ======  ======================================================
check             result  figures
================  ======  ======================================================
scan-flush        pass    six chains of 1,661 flops, 0 of 40 bits wrong in each
reset-xcheck      fail    RTL passes; the placed netlist leaves ``scan_out``
                          unknown after reset (below)
utilization       pass    51.91% (target 52% within 2 points), square core
clock-report      pass    skew and insertion delay per clock and mode
ir-maps           fail    stopped on sign-off's power table (below)
check-floorplan   pass    pins, keep-outs, chains, routing layers
check-views       pass    PHY views within their 40% budget
================  ======  ======================================================

The IR script read only a power column in milliwatts, and sign-off's table
gives ``total_w``. Commit ``656c803`` reads either, and ``make ir-maps`` on
the same build then passed: 10.82 mV (VDD) and 10.11 mV (VSS) at 1.25 times
124.12 mW, against 24 mV. ``make ir-maps-bad`` still fails at four times the
load (27.03 mV on VSS).

The reset check's netlist run found ``scan_out`` unknown from reset on
(``in reset: scan_out is x00``). Chain 4 now ends on an SRAM capture
register, ``u_core.g_collar[8].u_collar.word_a[7]``, which has no reset, so
the port shows that register in functional mode. Every control output
(``spi_miso``, ``led``, ``drive_power_en`` and the PHYs' transmit pins) is
known. The miss stays in the check and in the pending list until the
stitcher ends each chain on a flop with a reset.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL sata_pm (not signed off): 23 passed; failed: crossings, drc, parasitics, electrical, record; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

crossings, drc and record failed only on their pending rows, which are
gone since. With the renewed list, ``--only parasitics,electrical,crossings``
on the same build read OPEN, OPEN and PASS (19 of 19).

Not run
-------

No ECO was made for the two failing nets, and no whole run has been made
since the pending list was renewed.
