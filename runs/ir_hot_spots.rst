Supply pad straps and IR hot spots
==================================

The grid script now builds the supply pad straps as fingers that the kit's
DRC accepts, and halves the TopMetal1 strap pitch over both SRAM columns.
Both runs below took the tree at 31ae30d through synthesis and floorplan
once, then built the grid with the first script (run ``hot_first_grid``) and
with the new one (run ``hot_sram_straps``). The placement, the netlist and the
clock tree of the two runs are the same, because the grid stage changes no
cell. Run ``hot_sram_straps`` went on to the GDS with seal ring and fill.

Pad straps
----------

The decks run of the routed chip at sign-off (run ``flow_routed``, see the
record "Routed chip at sign-off", section Decks) found 50 markers at the
straps from the twelve core supply pads to the ring. The router's own check
left 26 faults there in ``hot_first_grid``, as in the routed runs before it
(12 cut shorts and 12 cut spacings on TopVia2, 2 spacings on TopMetal1).

=============  ====================================  ======================================================
rule           kit's limit                           cause in the first straps
=============  ====================================  ======================================================
``TV2.a``      cut exactly 0.9 um                    the VSS strap's cut array lay over the 2-cut array of
``TV2.b``      cut space 1.06 um                     a VSS core strap on the ring, off its pitch
``TM1.b``      space 1.64 um                         a VSS core strap ended under 0.5 um from the strap
``TM2.bR``     5 um beside metal over 5 um wide      the 65 um VDD strap ends 2 um from the VSS ring
               with more than 50 um run
``Slt.c.TM1``  no slit needed up to 30 um wide       VSS straps up to 61 um wide
``Slt.c.TM2``  no slit needed up to 30 um wide       VDD straps 65 um wide
=============  ====================================  ======================================================

Each strap is now a row of fingers of 22 um or less. VDD fingers on
TopMetal2 stand 5 um apart, because they run 85 um beside each other, and
their ends face the VSS ring over less than 50 um. VSS fingers on TopMetal1
stand 2 um apart. A VSS core strap that ends on the ring inside a pad's span
is taken whole into a finger, so that the pad feeds it directly, and the
finger's cut array keeps 1.06 um from the strap's own via. The script
stops with an error if a finger comes out wider than 30 um. Each VDD pad
keeps 55 um of its 65 um pin in three fingers. Each VSS pad keeps 59 to
72 um in four fingers with 44 to 62 cuts (72 to 74 before), where the added
straps below now cross some pad spans. The router's check on
``hot_sram_straps`` found no fault, against the 26 of ``hot_first_grid``.

To keep the run short, the kit's ``run_drc.py`` ran on a copy of each GDS
that keeps only Metal5 to TopMetal2, their vias, and the Passiv, pad, seal,
MIM, inductor and no-DRC layers, with ``--no_feol --no_density
--run_mode=flat --mp=4`` (3 minutes). On the GDS of ``flow_routed`` it finds
the same rules as the decks run. The decks run counts a few edge pairs twice,
and its ``Pad.fR`` markers include those on Metal2 to Metal4.

=============  ================  ========================  ==========================
rule           decks run,        upper layers,             upper layers,
               ``flow_routed``   ``flow_routed``           ``hot_sram_straps``
=============  ================  ========================  ==========================
``TV2.a``      12                12                        0
``TV2.b``      15                12                        0
``TM1.b``      3                 2                         0
``TM2.bR``     6                 6                         0
``Slt.c.TM1``  8                 8                         0
``Slt.c.TM2``  6                 6                         0
``Pad.fR_*``   690               195                       195
``Pad.kR``     0                 0                         7,920
=============  ================  ========================  ==========================

The ``Pad.kR`` markers (TopVia2 under a pad) are new and have nothing to do
with the grid. All 7,920 lie inside the 55 bond pads, 144 in each, which is
the cut array of the kit's bond pad cell. That cell reaches the GDS since the
bond pads became instances of the netlist.

Hot spots
---------

``make ir-maps`` on the placed layout of ``hot_first_grid`` (run
``ir_place_first_grid``) put the worst VDD drop on the SRAM
``u_core.g_port[2].u_port.u_tx_buffer.u_sram`` and the worst VSS drop on the
receive clock mux ``u_core.g_clk_rx[2].u_clk_rx_mux.u_mux``, both on the
east SRAM column at mid height:

.. code-block:: text

   ir: VDD worst drop 10.31 mV, 0.859% of 1.2 V, at u_core.g_port\[2\].u_port.u_tx_buffer.u_sram at (2017, 1340)
   ir: VSS worst drop 9.34 mV, 0.778% of 1.2 V, at u_core.g_clk_rx\[2\].u_clk_rx_mux.u_mux at (1777, 1013)

Per 100 um column of the core the worst VDD drop was 8.4 to 8.7 mV between
the SRAM columns and 9.5 to 10.3 mV from x = 1580 um east. The drop comes
mostly from the long way down the TopMetal1 straps from the north and south
rings. Those straps are 2.2 um wide at 75.6 um for each net, which is 0.72 ohm
a square north to south, about 8 mV at mid height for the 91 mA of each rail.
The SRAMs draw 82 of the 110 mW, and eight of the ten stand in the east
column. The clock mux was only 0.4 mV above the cells around it, so the hot
spot is the column, not the cell.

The grid script now adds a pair of TopMetal1 straps a quarter pitch from the
regular ones across the span of each SRAM column, found from the placed SRAMs
and clipped to the core (9 pairs on each column). They end on the ring like
the others, get their via stacks to the Metal1 rails in the rows between the
SRAMs, and land on the SRAMs' Metal5 straps through TopVia1. The logic
between the columns gets no added via stacks. The SRAM pin channel check
passes, and so does the floorplan check on the placed layout.

Both maps were made from the same activity, the workload's power-virus
window (457,202 to 497,202 ns) simulated on the placed netlist, which is the
same in both runs, and at 1.25 times its power. The instance power tables
of the two placed runs are identical. The routed figures come from
``make ir-maps`` on the routed layout of each run (``7_route.def`` of
``hot_first_grid``, ``8_finish.def`` of ``hot_sram_straps``), with that
layout's own netlist, parasitics and activity in the same window.

=========================  ==========================  =========  ========  ========  ================================
run                        layout                      load (mW)  VDD (mV)  VSS (mV)  worst
=========================  ==========================  =========  ========  ========  ================================
``ir_place_first_grid``    placed, first grid          109.65     10.31     9.34      SRAM (VDD), rx clock mux (VSS)
``ir_place_fingers``       placed, pad fingers only    109.65     10.37     9.26      as above
``ir_place_sram_straps``   placed, new grid            109.65     8.02      6.88      tx clock mux (VDD), rx clock mux
``ir_route_first_grid``    routed, first grid          155.20     13.64     13.16     ``clkbuf_5_13_0__01422_``
``ir_route_sram_straps``   routed, new grid            155.21     10.71     10.41     ``clkbuf_5_13_0__01422_``
=========================  ==========================  =========  ========  ========  ================================

The average drop on the placed layout fell from 6.65 to 5.08 mV (VDD) and
from 6.06 to 4.58 mV (VSS). Run ``ir_place_fingers`` rebuilt the grid with the
pad fingers alone on the placed layout of ``hot_first_grid``. The fingers cost
0.06 mV on VDD and gain 0.08 mV on VSS, where the core straps are now fed from
the pad directly.

The maps before and after the hot-spot work are
``ir_hot_spots_before_vdd.png``, ``ir_hot_spots_before_vss.png``,
``ir_hot_spots_after_vdd.png`` and ``ir_hot_spots_after_vss.png`` in this
folder. Each map scales its colours to its own worst drop. You can draw them
again with ``make place`` and ``make ir-maps IR_DEF=build/flow/5_2_place.def
-o build/ir/workload/window.txt``.

Clock buffers
-------------

On the placed layout the clock muxes drive their whole clock nets, so they
are the hottest cells. After the change the worst VDD drop sits on
``u_core.u_clk_tx_mux.u_mux`` at the west edge (391, 1554), 3.3 mV above the
cells within 30 um, which is a local drop of that one cell. On the routed
layout, before and after, the worst drop sits on the core clock tree's
``clkbuf_5_13_0__01422_`` (``sg13g2_buf_16``) at (1645, 1440), in the row just
west of the east SRAM column. The script's own line after the change names a
filler cell of the same row, which has the same drop and no load. After the
change the buffer is 0.5 mV above the median of the cells within 40 um, which
is as much as spreading it could gain. With the routed layout of
``hot_first_grid`` and its grid built again, added straps that reach one pitch
further on each side of the columns gave 10.43 mV on VDD against 10.70 mV for
the new script. They were left out, to keep the added via stacks out of the
logic.

Timing
------

==========================  ===================  ===================
figure                      ``hot_first_grid``   ``hot_sram_straps``
==========================  ===================  ===================
placed, worst WNS           0.790 ns             0.790 ns
clock tree, worst WNS       0.658 ns             0.658 ns
routed, worst WNS           1.020 ns             0.842 ns
routed, worst hold          0.123 ns             0.104 ns
router faults               26                   0
==========================  ===================  ===================

The placement and clock tree are identical. The routed runs differ through the
repair at routing, which moved cells of the port 0 transmit scrambler (the
new worst path, clk_tx, 0.842 ns) that lie outside the added straps. Every
mode and corner meets setup and hold in both.

Not checked
-----------

- Sign-off's own DRC and grid checks were not run on the new GDS. The DRC
  above covers Metal5 to TopMetal2 only, so a fault below Metal5 caused by
  the added via stacks would not show.
- The RTL workload was not run again. The power-virus window of its last
  passing run was kept (``-o build/ir/workload/window.txt``), as for the
  first IR maps.
- Current density was not computed for the fingers or the added straps.
- The runs used a scan stitching that has changed since. The grid stage
  comes before stitching, so the grid itself is unchanged.
