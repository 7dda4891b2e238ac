Respin layout flow
==================

This record follows the respin's netlist (33,263 synthesized cells, SRAM
clocks gated in test mode, 89 register bank gates) through the layout flow
with the changes below. Every figure comes from the build folder
``/var/cache/vouzela-pm/flow2_build`` (linked as ``build/``), run with
``make <stage> FLOW_THREADS=4`` on the commits named. Hold cells are the
instances named ``hold<N>``, counted by ``scripts/hold_cells.py`` and classed
by ``scripts/hold_endpoints.py``, which follows each one through buffers to
the pins that it feeds. Areas are the cells' LEF areas.

What the flow does now
----------------------

SRAM clock gate buffers
   After the tree is built, the clock tree stage (``flow/cts.tcl``) puts a
   ``sg13g2_buf_8`` at the output of every clock gate that drives an SRAM
   clock pin (19 of them). The tree builder leaves such a gate at the end of
   a leaf (295 um from the macro's origin for port 3's receive buffer), and
   the gate cell alone drove that wire 0.85 ns late with a 1.2 ns slew. On the repaired tree stage of a
   trial without these buffers, a ``sg13g2_buf_4`` at that gate took the
   read path of port 3's receive buffer from -0.88 to -0.31 ns at the slow
   corner.

BIST branch delay
   The stage groups the SRAM input pins by the clock branch of the
   registers that launch into them. Where that branch hangs below one clock
   gate, it adds ``sg13g2_dlygate4sd3_1`` cells at the gate output one at a
   time and times again, until the worst pin of the group meets hold with
   the 0.10 ns margin, and stops before a path leaving the branch keeps less
   than 0.30 ns of setup slack. Only the BIST branch qualifies: the
   registers that launch into the SRAM data pins hang on the port clock
   roots (mux outputs) with the rest of the port, and are left to repair.
   The table is written to ``6_cts_branches.txt``:

   ============================  =====  ======  =====  ==========  ==========  ==========
   branch                        sinks  launch  cells  BIST hold   setup out   hold in
                                                       (ns)        (ns)        (ns)
   ============================  =====  ======  =====  ==========  ==========  ==========
   u_bist_clock_gate, before     1645   861     0      -1.366      +3.926      -3.054
   u_bist_clock_gate, after      1645   861     3      +0.134      +2.149      -4.831
   ============================  =====  ======  =====  ==========  ==========  ==========

   Hold is the worst over the six scenes at the branch's SRAM pins, setup
   out the worst of the paths that leave the branch, hold in the worst of
   the paths that enter it, before repair. The three cells add 1.69 ns at
   the slow corner (``7_route_paths.txt``).

Scan chains by branch
   ``flow/scan_stitch.tcl`` stitches a clock gate with 500 or more scan
   flops behind it as a domain of its own, behind its root's domain, so
   that the chains enter and leave the delayed BIST branch once each, with
   a lock-up latch, instead of at every hop between a collar register and
   its neighbours by location. Chain wire grew from 267.6 to 281.3 mm.

Read registers clocked later at the ECO
   ``flow/eco.tcl`` moves each SRAM read register that still misses setup
   onto a leaf of its own behind a delay cell sized to its miss, where its
   own paths keep 1 ns. Three registers of port 3's receive buffer took one
   (misses of 0.24 to 0.38 ns on the extracted routing).

Utilization checks
   ``scripts/check_floorplan.tcl`` and ``scripts/utilization.tcl`` hold the
   frozen outline and fail only above 55% (expected after tree and repair)
   and 54% (routed). Both report the distance below 52%, since the respin
   recovers area in the same outline. Their bad cases still fail.

Results
-------

==================================  ===============  ===============  ===============
figure                              before           tree stage       route
==================================  ===============  ===============  ===============
hold cells                          3,264            1,071            1,314
hold cell area (um2)                52,721           16,148           19,160
on SRAM BIST pins                   1,562            0                0
on SRAM data pins                   843              423              490
on PHY pins                         303              295              329
on scan enable and resets           6 and -          13 and 29        13 and 41
worst setup, func slow (ns)         -0.039           -0.402           -0.379
worst setup, bist slow (ns)         -0.503           -0.402           -1.422
==================================  ===============  ===============  ===============

The column before is the tree stage of commit ``7bf817e``, the same
netlist and placement settings without these changes. Its route was not
run, its resets were not yet a class of their own, and its hold cell area
is summed from its counts by cell and the LEF areas. The tree stage and
route columns come from commit ``b2d3709``. Release 1.1 carried 4,402 hold
cells (55,013 um2) after its routed ECO. Route figures are read on the
extracted routing (``7_route_timing.txt``).

The routed ECO (``make eco``) and the finish stage (``make
build/flow/8_finish.odb``, no GDS) then gave:

==================================  =======================================
figure                              finished layout (``8_finish``)
==================================  =======================================
hold cells                          2,278 (27,368 um2), of which 964 from
                                    the ECO's hold repair
on SRAM BIST / data pins            44 / 541
on PHY pins / PHY outputs           354 / 334
on scan hops / register paths       424 / 412
standard cells                      49,448, 987,732 um2 (spares 8,637 um2,
                                    0.87%, 40 groups; 169, 130, 169
                                    and 52 cells in the south-west,
                                    south-east, north-west and north-east
                                    quarters, ``make check-spares
                                    SPARES_DEF=build/flow/8_finish.def``)
utilization                         49.34%, 2.66 points below 52%
wire length                         6.31 m (detailed route 6.24 m before
                                    the ECO)
router DRC                          0 after route and after the ECO
ECO timing on extracted wires       setup -3.438 ns, hold +0.062 ns
==================================  =======================================

Sign-off on this layout (``signoff run signoff/sata_pm.toml --only
slack,clocks,electrical,constrained,crossings,structure,placement --out
build/signoff_timing``) failed:

=================  ===========================================================
check              result
=================  ===========================================================
slack              setup func slow -0.176 ns (``tx_wr_addr`` into port 3's
                   transmit SRAM), recovery bist slow -4.210 ns (core reset
                   into 145 collar registers), setup bist slow -0.326 ns
                   (collar compare into ``fail``), hold bist slow -0.0004 ns
                   (a BIST data pin); 53 of 57 items pass
electrical         slew and load over their limits in every mode, worst on
                   SRAM data inputs (1.08 ns against 0.595 ns) and on a slew
                   buffer and a hold cell driving 456 fF
placement          passed
crossings,         could not run: the netlist held a net and a cell both named
structure          ``spare_tie_0``, which the Verilog reader refuses
clocks             port skew over its bound in shift (collar clock pins 2.27 ns
                   after the mean of the ``clk_test`` registers at the slow
                   corner, limit 1.2 ns, 1,631 registers over) and in bist
                   (1.24 ns, limit 0.5 ns), and clock slew over 150 ps at the
                   typical corner (781 ps at a read data register of port
                   2's transmit buffer, 185 pins in func)
constrained        passed
=================  ===========================================================

The port skew miss is the BIST branch delay itself. Sign-off bounds the
clock arrival of every register that a port reaches (``scan_en`` reaches
all scan flops) to 1.2 ns about the mean in shift, so a branch delay of
1.7 ns cannot pass it. The flow's bound must take this limit too. Without
the delay the collar pins would stand about 0.58 ns after the mean (2.27
less 1.69 ns), which leaves about 0.6 ns for the branch against the 1.47
ns that the worst BIST pin needs before repair.

What fails and why
------------------

The BIST branch delay moves the collars' clock 1.7 ns late at the slow
corner, and the core reset that enters the branch must then meet removal
1.7 ns later. The tree stage's hold repair put four delay cells (2.5 ns) on
the reset's trunk to the collars, and the reset net reaches its 1,600
collar registers through a long chain of slew buffers (6 to 7 ns at the
slow corner), so recovery missed by 1.4 ns after routing and by 4.2 ns
after the ECO's slew repair had rebuilt that net. The branch's bound
looked only at the setup of paths leaving the branch. It must also keep
the window of every path that enters it (its setup slack plus its hold
slack, less the delay and both margins), and the reset into the branch
needs a tree of its own. Neither was done in the time of this run.

The setup miss into port 3's transmit SRAM and the slew misses on SRAM
data inputs sit on the long nets from the frame engine and the receive
front end to the SRAM pins across the spread placement. The ECO's 964 hold
cells (314 ``buf_1`` on scan hops, 249 on register paths) followed its
slew repair and a setup repair that was taken back.

Crossings and structure were run again after the finish stage renamed
those nets (``--out build/signoff_crossings``). Structure passed 7 of 7.
Crossings failed 3 of 20: 36,500 crossings in func and 23,600 in bist from
the marker FIFO entries were unlisted, because the clock gating moved those
registers into ``g_tx_mark_entry[*].entry`` and ``g_mark_entry[*].entry``
and the qualified crossing still named ``*rx_mark`` and ``*tx_mark``. With
the entry renamed in the sign-off configuration, crossings passed 20 of 20
(``--out build/signoff_crossings2``). Spares and the new clock gates gave
no other finding in crossings, structure or constrained.

This layout is not for sign-off. The tree-stage and route-stage hold
figures above stand as measured, and the commits hold the flow as it ran.

Placement density
-----------------

Density stays at 0.45 and no second setting was run. The placement picture
(``runs/respin_place.png``, below) still shows the north-west corner above
the host SRAMs empty but for spare groups, and the middle and east evenly
filled. The global router's worst spots are not there but in the channels
in front of the east SRAMs (x = 1,656 to 1,677 um), where the collars' read
words and the buffers' read data of both ports cross (45 tracks wanted
against 25), and at the east PHY pins. The first route overflowed 31,006
tracks of the adjusted capacity on 12,189 gcell edges (all with free tracks
left), the total wire was 6.80 m, and detailed routing ended with no
violation. A region for the control registers, SPI target and BIST
sequencer in the empty north-west corner, as the specification places them,
and a looser collar region are the settings to try next.

The picture is ``build/flow/place.png`` (1434 pixels square, 1.27 MB, from
``make place``) averaged over 2 by 2 pixels by ``scripts/downscale_png.py``
with KLayout's pixel buffer.

.. image:: respin_place.png

Tried and dropped
-----------------

The branch delay with the chains stitched by location (first trial, its
repair stopped) left 589 and 1,116 failing hold endpoints in shift at the
slow and fast corners before repair, against 147 and 476 without it.
Stitching the branch as its own domain gave 551 and 1,198, so most of them
are not chain hops. On the first trial's tree they were the collars' scan
enable pins behind ``scan_en`` (332 and 565) and hops from the read data
registers into the collars (156). The repair then spent 13 cells on
``scan_en`` and 54 on chain hops. The branch delay with the new stitching
but without the gate buffers gave 1,385 hold cells at the tree stage and
-0.883 ns on the SRAM read path, and its route was stopped for the gate
buffers.

Branch delay off
----------------

Sign-off fails the branch delay on the collars' reset recovery and on the
port skew in shift and bist, so the flow was run again with
``sram_branch_delay 0`` (the gate buffers kept) on the integrated branch
(commit ``8d8523e``, build ``/var/cache/vouzela-pm/integ_build``,
``make finish FLOW_THREADS=6``), once at density 0.45 and once at 0.60.
Both stopped at global route::

   [WARNING GRT-1285] 1112 nets must cross the edge of the area from (1670.4, 705.6) to (2354.4, 864.0) um,
   but at these settings the router counts 992 tracks across it, so the route can't finish.
   Macros there: u_core.g_port[3].u_port.u_rx_buffer.u_sram, u_core.g_port[3].u_port.u_tx_buffer.u_sram.
   [ERROR GRT-0116] Global routing finished with congestion.

At 0.60 the tree stage's hold repair put in 2,647 hold cells (1,071 with
the branch delay) and met timing at the tree (worst setup +0.524 ns on
``clk_core``, 1,256 hold endpoints repaired, ``6_cts.log``), and the global
router's wire length was 8.01 m (8.72 m at 0.45), against 3.77 m for the
folded design. The same congestion at both densities points away from the
density and towards what the respin puts in the logic channel in front of
drive 3's buffers: the collars held in their regions there, and the hold
cells that now sit between the collars and the BIST pins. This is a
diagnosis from the router's messages and the counts, not yet a run.

The three attempts at the SRAM clock branches so far: tapping the SRAM
clock pins higher up the tree (first round, bist setup -7.7 ns), delaying
the BIST branch (routes, fails reset recovery by 4.21 ns and port skew),
and no branch delay with gate buffers (global route fails on congestion).
The next one to try is to clock each SRAM early at its own gate, without
moving the collars into the channel.

Not run
-------

``make equivalence-routed`` did not pass: the equivalence checker ended
inconclusive (exit 2, no proof) after 13 minutes. It found no trace in
which the designs part, but 178 compared points at the inputs of the
marker entries' clock gates (``g_mark_entry[*].u_clock_gate``) stayed
unproven, with 323 registers left without a partner, among them the eight
lock-up latches of the chains. ``make equivalence`` on the placed netlist
(before the tree, with this stitching) ended the same way, with the same
323 registers without a partner, so the tree, ECO and finish changes are
not its cause. The placed netlist of commit ``7bf817e`` was not checked. No GDS, DRC or LVS was run. ``make respin-measure`` was not run, since
this build has no sign-off power report. No second or third
placement density was tried (section Placement density).

Collar regions off, branch delay capped at one cell
---------------------------------------------------

The fourth attempt leaves the BIST collars to the placer
(``collar_regions 0`` in ``flow/config.tcl``) and caps the BIST branch delay
at one ``sg13g2_dlygate4sd3_1`` (``branch_max_cells 1`` in ``flow/cts.tcl``,
about 0.56 ns at the slow corner, inside sign-off's port skew bound by the
estimate in What fails and why). It was run with ``make route
FLOW_THREADS=6`` and then ``make finish FLOW_THREADS=6`` on the commit that
adds these switches, with only ``collar_regions`` set to 0 (build
``/var/cache/vouzela-pm/tryB_build``). A second build with the collars also
left to the placer and the branch delay off (``sram_branch_delay 0``, build
``/var/cache/vouzela-pm/tryC_build``) was run to route only.

===================================  ===================  ===================
figure                               delay capped (B)     delay off (C)
===================================  ===================  ===================
global route                         routes, overflow     routes, overflow
                                     70 tracks on 65      72 tracks on 68
                                     gcell edges, none    gcell edges, none
                                     short                short
global route wire                    4.97 m               5.03 m
worst setup / hold after route,      +0.884 / +0.021 ns   +0.465 / +0.013 ns
flow's view
hold cells after route               2,418 (28,767 um2)   2,888 (39,354 um2)
on SRAM BIST pins                    1,085                1,689
on SRAM data pins                    498                  466
on PHY pins / PHY outputs            304 / 200            277 / 176
===================================  ===================  ===================

Leaving the collars to the placer removes the congestion in front of drive
3's buffers (GRT-0116 and GRT-0232 above): both builds route. The capped
delay saves 604 cells on the BIST pins against no delay.

The routed ECO and finish stage of build B then gave 3,560 hold cells
(37,863 um2): the ECO's hold repair added 1,142, of which 563 on the BIST
pins and 335 on register paths, to reach setup +0.885 ns and hold +0.135 ns
on its extracted view (``7_eco.log``). That is over the respin's goal of
1,800 hold cells; the ECO's hold margin against the route stage's view is
the next thing to read. Router DRC after route: 0. Sign-off's slack, clocks
and electrical checks on this finished layout (``signoff run
signoff/sata_pm.toml --only slack,clocks,electrical --out
build/signoff_timing``) passed: slack 57 of 57, clocks 21 of 21 (port skew
in shift and bist within bounds), electrical 28 of 28, worst setup +0.880 ns
and hold +0.113 ns. Crossings, structure, placement and constrained (``--only
crossings,structure,placement,constrained --out build/signoff_struct``)
passed too, with a cell area of 956,260 um2 (goal 1,010,000 or less). No
other sign-off check, no DRC, LVS, equivalence, power or whole sign-off was
run on it. Main's flow now leaves the collars to the placer,
since this is the only setting of the four that routes with timing met at
the flow's view; the branch delay stays capped at one cell.

SRAM clocks early at their gates, ECO hold margin
-------------------------------------------------

The fifth attempt follows the fourth's plan line: clock each SRAM early at
its own gate. Its cause, from the SRAM Liberty and the tree stage's branch
table: the macro's input pins need 0.85 to 0.93 ns of hold at the slow
corner (0.3 ns at the fast one), and the tree put each SRAM clock pin about
0.1 ns after the registers that launch into it (``6_cts_balance.txt``), so
hold repair padded nearly every address, data and BIST pin. The SRAM's read
data keeps 1.9 ns of clock to output at the fast corner, so an earlier SRAM
clock costs no hold at the registers that take it.

What changed (commit ``aa03ef6``):

- ``flow/cts.tcl``: after the gate buffers, each SRAM clock gate takes its
  clock from the tree node upstream on its own path, of the same polarity,
  whose arrival is nearest to ``sram_clock_advance`` (0.8 ns) before its
  leaf; where a clock mux feeds the gate (the receive buffers' write port),
  each mux input is moved instead. No node is taken over a fanout of 8. The
  moves are listed in ``6_cts_sram_taps.txt``.
- ``flow/config.tcl``: ``eco_hold_margin`` 0.05 ns for the routed ECO,
  which repairs on extracted wires; the tree and route stages keep 0.10 ns.
- ``flow/eco.tcl``: slew and load are repaired a second time with the
  modes' case analysis lifted, since sign-off judges them so.

Trials, each a separate clone of commit ``9aaf224`` with the settings
below, built with ``make build/flow/8_finish.odb FLOW_THREADS=6`` (no GDS)
in its own build folder under ``/var/cache/vouzela-pm``. Margins are tree /
route / ECO hold margins in ns; the advance is ``sram_clock_advance``;
"gates only" means before clock mux inputs were moved; the branch is the
capped BIST branch delay. Hold cells after tree, route and finish; setup
and hold after the ECO are the ECO's own extracted view (``7_eco.log``).

=====  =================  ==============  ======  =====================  ===============
trial  margins            advance         branch  hold cells             ECO setup / hold
=====  =================  ==============  ======  =====================  ===============
1      0.03/0.03/0.05     none            on      1,497 / 2,506 / 3,021  +0.862 / +0.101
2      0.00/0.00/0.05     none            on      1,509 / 2,423 / 2,970  +0.864 / +0.100
3      0.05/0.05/0.05     none            on      1,479 / 2,333 / 2,945  +0.887 / +0.104
4      0.05/0.05/0.05     0.5, gates only on        808 / 1,516 / 1,743  +0.353 / +0.108
5      0.05/0.05/0.05     0.5, gates only off     1,863 / 2,525 / 2,807  +0.397 / +0.091
6      0.05/0.05/0.05     0.8, gates only off     1,197 / 1,859 / 2,068  +0.441 / +0.065
7      0.05/0.05/0.05     0.5             on        906 / 1,626 / 1,844  +0.393 / +0.104
8      0.05/0.05/0.05     0.8             on      1,032 / 1,339 / 1,404  +0.405 / +0.098
9      0.05/0.05/0.05     1.0             on      1,059 / 1,303 / 1,366  +0.432 / +0.105
10     0.10/0.10/0.05     0.8             on      1,054 / 1,324 / 1,324  +0.367 / +0.063
11     0.10/0.10/0.05     0.8, fanout 8,  on      1,178 / 1,457 / 1,508  +0.408 / +0.108
                          ECO slew fix
=====  =================  ==============  ======  =====================  ===============

Read from the table: lower hold margins alone (trials 1 to 3) save little,
since most hold cells come after the tree stage on paths that its
placement-based view had passed; the early SRAM clock is what removes them.
The branch delay still pays with the early clock (trial 5 against 4). Lower
tree and route margins (trial 8 against 10) cost more cells at the ECO than
they save.

Sign-off on trial 10 (``signoff run signoff/sata_pm.toml --only
slack,clocks,electrical``): slack 57 of 57 and clocks 21 of 21 passed
(setup +0.272, hold +0.037 ns), electrical failed 16 of 28: two tree nodes
drove 17 and 9 pins with the moved gates (limit 8), and the enable of two
BIST clock gates reached 2.925 ns of slew at the slow corner (limit 2.507).
The flow's view had timed that net as constant under case analysis; with
the case analysis lifted it read 2.63 ns. Trial 11 is trial 10 with both
causes fixed, and is main's flow at ``aa03ef6``.

Trial 11 (build ``/var/cache/vouzela-pm/tryL_build``): global route
overflow 110 tracks on 102 gcell edges, none short; router DRC 0; wire
3.90 m; 1,508 hold cells, 20,670 um2 (``scripts/hold_cells.py``), against
the goal of 1,800 cells and 22,000 um2. The BIST branch now starts at
-0.409 ns of hold at the SRAM pins instead of -0.717 ns. Sign-off's slack
(57 of 57), clocks (21 of 21) and electrical (28 of 28) checks passed on its
finished database's DEF, setup +0.347 ns and hold +0.070 ns. A count of
where its hold cells end, by a one-off script that was not committed: 653
on register data pins (most of them the receive front ends behind the PHY
outputs, and the crossing synchronizers), 286 on PHY transmit pins, 211 on
SRAM write data pins, 60 on other SRAM input pins, 47 on scan hops. The
committed class table is ``make respin-measure`` on the whole sign-off's
build (Respin result record, section Before and after).

Two more layouts were built from commit ``aa03ef6`` for the power goal,
each with ``make build/flow/8_finish.odb FLOW_THREADS=6`` and sign-off's
slack, clocks, electrical and power checks, and dropped (Respin result
record, section Power): the SRAM BIST clock gates fed from the chip's BIST
clock gate (1,516 hold cells, 112.00 mW, port skew in bist 0.574 ns
against 0.5) and the write muxes' BIST inputs left on their leaves (1,499
hold cells, 112.16 mW, all four checks passed).
