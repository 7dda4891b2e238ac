Integration notes
=================

The chip is handed over as one layout of ``sata_pm``: the pad ring with seal
ring and fill, five PHY macros, ten SRAMs and the core logic, signed off
flat as a single level. These notes tell you what the hand-off holds, how the
chip is supplied, what the PHYs must meet, how to test it, and what you must
provide around it. The function is given in
the Specification and the pins and registers in the Interface document.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 42 22 36

   * - instance
     - module
     - contents
   * - (top)
     - ``sata_pm``
     - pad ring, PHY macros, core
   * - ``u_pad_NAME``, ``u_pad_NAME_I``
     - kit I/O cells
     - one a signal pad, ``I`` the bus bit
   * - ``u_pad_vdd_N``, ``u_pad_vss_N``, ``u_pad_iovdd_N``, ``u_pad_iovss_N``
     - kit supply pads
     - no logical connection
   * - ``u_phy_host``
     - ``sata_phy_host``
     - host PHY, five sites on the west edge
   * - ``u_phy_drive0`` to ``u_phy_drive3``
     - ``sata_phy_drive``
     - drive PHYs, four sites each on the east edge
   * - ``u_core``
     - ``pm_core``
     - the core
   * - ``u_core/g_port[p].u_port``
     - ``pm_port``
     - port p, drives 0 to 3 and the host at 4
   * - ``.../u_rx_front_end``, ``.../u_tx_back_end``
     - edge units
     - on the port's receive clock and on ``clk_tx``
   * - ``.../u_frame_engine``, ``.../u_link_control``
     - core units
     - on ``clk_core``
   * - ``.../u_rx_buffer/u_sram``, ``.../u_tx_buffer/u_sram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - the port's two SRAMs, inside ``fis_buffer``
   * - ``u_core/u_switch``
     - ``pm_switch``
     - routing and host-link arbitration
   * - ``u_core/u_control_registers``, ``u_core/u_spi_target``
     - shared units
     - registers and SPI
   * - ``u_core/u_mbist_controller``, ``u_core/g_collar[c].u_collar``
     - BIST
     - sequencer, and one collar an SRAM in the order of the BIST status
       bits
   * - ``u_core/u_clk_*_mux``, ``u_core/g_clk_rx[p].u_clk_rx_mux``
     - ``clock_mux``
     - test clock selection, one a clock
   * - ``u_core/u_bist_clock_gate``
     - ``clock_gate``
     - clock of the BIST logic
   * - ``u_core/u_core_reset``, ``u_core/g_port_reset[p]``
     - ``reset_synchronizer``, ``synchronizer``
     - chip reset and port link resets

The module boundaries and their pins are fixed in the Unit interfaces
document. Each module stands in ``rtl/`` under its own name, and
``design.json`` lists the files in compile order.

Hand-off views
--------------

``make handoff`` runs the flow to the GDS, applies the functional ECO of
the link control to release 1.0's routed layout, and writes the views of
the ECO's layout into ``build/handoff/``, with a ``SHA256SUMS`` file beside
them. The ECO's layout is release 1.1's signed-off chip (README, Release
1.1).
``make handoff-release`` writes release 1.0's views into
``build/handoff_release/`` in the same way.

==========================  ====================================================================
file                        contents
==========================  ====================================================================
``sata_pm.gds``             the chip with pad ring, bond pads, seal ring and fill, the PHYs as
                            black boxes with their pins alone
``sata_pm.lef``             abstract of the chip
``sata_pm.v``               netlist of the routed chip, without filler cells
``sata_pm_CORNER.lib``      timing view at the slow, typical and fast corner
``sata_pm_CORNER.spef``     parasitics of the routed chip at the slow, typical and fast corner
``sata_pm_MODE.sdc``        constraints of the func, shift and bist modes, as the flow read them
==========================  ====================================================================

Each corner's parasitics and timing view are written in a session with that
corner alone (``flow/views.tcl``). With several corners loaded, a timing
view takes the slow corner's clock-to-output at every corner, which hides
hold misses at the level above. The kit's extraction rules hold a single
model, so the wires are extracted once with those rules and the kit's
resistance for each via cut. The capacitance is then scaled in the SPEF
header, by 1.12 at the slow corner, 1 at the typical and 0.88 at the fast,
and resistance is left as extracted. The sign-off command takes its corners
in the same way. Its extractor is another program, though, so its figures
can differ from those of these files. The timing views are written from the
func constraints without any ``set_driving_cell``, because a driving cell
would be counted into every arc of the view. Path exceptions with
``-through`` or ``-to`` are left out of the views, which can make them
tighter than the chip.

The SDC files are written by the flow from the committed constraints
(``constraints/``), with every figure resolved. The committed files keep
the written reason for each exception.

Each flow stage ends with a checkpoint in ``build/flow/`` and runs again only
when its inputs change. ``make ci-flow`` runs the flow through placement
with its checks: the constraints of each mode, the floorplan and scan rules,
equivalence of the placed netlist with the RTL, and the sign-off command's
early checks. The tools behind the make targets, and their versions, are
listed in the Tools document.

Modes and constraints
---------------------

Each mode has its own SDC, with the case analysis that selects it at the top.
The SDCs share files for the clocks, the pins, SPI, scan and the crossings,
and name ports and leaf pins only, because sign-off reads the layout flat.

=======  =========================  ===========================================================
mode     SDC                        use
=======  =========================  ===========================================================
func     ``constraints/func.sdc``   normal operation
shift    ``constraints/shift.sdc``  scan shift on ``test_clk``, tester budget 16 ns each way
bist     ``constraints/bist.sdc``   memory BIST on ``clk_core``, results over SPI
=======  =========================  ===========================================================

All clocks are asynchronous to each other. Each crossing keeps a bound of the
shorter period with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, and each exception has its reason written above
it. Clocks are propagated once the variable ``::clock_tree_built`` is set.
The SPI and scan budgets count from the clock's edge at its pad
(``spi_sck`` or ``test_clk``), not from the clock's arrival at the
registers, so the clock tree's insertion delay is inside the chip's share
of each budget. The clock table
and the modes are given in the Specification, section Clocking.

Supplies and pads
-----------------

The core runs at 1.2 V (1.08 V at the slow corner and 1.32 V at the fast
one) and the pad ring at 3.3 V (3.0 V and 3.6 V). The ring's four rails
(VDD, VSS, IOVDD, IOVSS) run unbroken round the die through the pad cells,
the I/O fillers between them, the corner cells and the PHYs. The Interface
document, section Pinout, gives each of the 76 sites.

==================  =====  ==================================  ================================================
pad cell            count  sites                               carries
==================  =====  ==================================  ================================================
``IOPadVdd``        6      14, 22, 30 (south), 57, 65, 73      VDD, the only core supply entries, each beside
                           (north)                             a VSS pad
``IOPadVss``        6      15, 23, 31 (south), 56, 64, 72      VSS
                           (north)
``IOPadIOVdd``      4      9 (west), 21 (south), 36 (east),    IOVDD of the pad ring, one on each edge
                           63 (north)
``IOPadIOVss``      4      10 (west), 24 (south), 35 (east),   IOVSS of the pad ring, one on each edge
                           62 (north)
``IOPadIn``         19     see the pinout                      inputs
``IOPadOut4mA``     16     see the pinout                      outputs, 4 mA drive
PHY macros          5      4 to 8 (host), 37 to 52 (drives)    the links, fed from the PHYs' own supply pads
==================  =====  ==================================  ================================================

A core ring on TopMetal1 and TopMetal2 joins the twelve core pads, and the
core grid is fed only from them. Each PHY is fed from supply pads inside its
footprint and draws no current from the core supply. The ring's rails pass
through it by abutment for continuity only. The IR analysis therefore takes
the twelve core pads as its only sources and the PHYs as no load. The IR
limit and the power virus are derived in the Specification, section Budgets.
Bond each core supply pad. The analysis assumes that all twelve feed the
grid, and the drop rises if one is left open.

PHY integration
---------------

The PHYs are black boxes in the pad ring, described by views that
``scripts/make_phy_views.py`` writes (``make views``):

================================  ================================================================
view                              contents
================================  ================================================================
``phy/sata_phy_host.lef``         400 x 180 um, five sites, class BLOCK so that timing takes its
                                  clock outputs as a macro's, with the ring's rails by abutment
                                  and the interface pins on the core side
``phy/sata_phy_drive.lef``        320 x 180 um, four sites, otherwise as the host PHY
``phy/sata_phy_*_CORNER.lib``     timing at the slow, typ and fast corner, with no leakage or
                                  internal power on the core supply
================================  ================================================================

The views give each side of the parallel interface 40% of the 13.333 ns link
period (5.333 ns). Receive data change between 1.0 ns and 5.333 ns after
``RX_CLK`` rises, and transmit data must be set up 5.333 ns before ``TX_CLK``
rises and held 0.5 ns. ``make check-views`` regenerates the views, compares
them with the committed ones, and reads each view at each corner. It fails
on a smaller budget or a missing arc, and ``make check-views-bad`` shows it
rejecting a view with 2 ns of transmit setup. The SDC derates the PHY cells
by 10%, as for a macro whose views give one figure for all corners.

Your PHY team must deliver, for each of the two PHYs:

- a LEF of the same size, pins and pin places as these views, so that the
  GDS and the pad ring stay as they are,
- a GDS to replace the black box, with the ring's rails continuous at both
  ends,
- Liberty at the slow, typical and fast corners that meets the 40% budgets
  above at the pins, with the arcs of the views,
- the supply pads inside the footprint, and the PHY's own power, which the
  chip's IR analysis leaves out,
- a ``READY`` that stays low for at least 1 ns once it drops, since shorter
  pulses are not handled.

If a PHY misses a budget, the interface timing of the chip does not hold,
and the chip must be timed again with the real views.

Test and BIST
-------------

The chip has three test modes besides normal operation. Each is selected by
static pins, and each has its own constraint set except capture.

=========  =============  ==============  ===========  ==========================================
mode       ``test_mode``  ``bist_mode``   ``scan_en``  clock and use
=========  =============  ==============  ===========  ==========================================
func       0              0               0            normal operation
shift      1              0               1            ``test_clk`` at up to 25 MHz, shifts the
                                                       chains
capture    1              0               0            ``test_clk``, one capture cycle between
                                                       shifts
bist       0              1               0            ``clk_core``, memory BIST, results over SPI
=========  =============  ==============  ===========  ==========================================

The shift constraints leave ``scan_en`` free, so they time the capture
cycle on ``test_clk`` too. With ``test_mode`` high every clock mux selects
``test_clk``, the reset synchronizers and the SPI target's reset are held
inactive, and the BIST clock gate is open.

=========================  ======  ==========================================================
pins                       sites   use
=========================  ======  ==========================================================
``test_mode``              60      high for scan, static
``test_clk``               61      scan clock
``scan_en``                59      high to shift, low to capture
``scan_in[3:0]``           58, 55  chain inputs 3 to 0 on the north edge
                           to 53
``scan_in[5:4]``           25, 26  chain inputs 5 and 4 on the south edge
``scan_out[5:0]``          27 to   chain outputs 5 to 0 on the south edge
                           29, 32
                           to 34
``bist_mode``              3       high for memory BIST, changed only while ``rst_n`` is low
=========================  ======  ==========================================================

The rising-edge flops are swapped for scan flops after the floorplan and
stitched by location after global placement into six chains from
``scan_in[i]`` to ``scan_out[i]``. A lock-up latch stands where
a chain changes clock domain, and the stages of each synchronizer follow one
another in one chain. The stitching step prints each chain's length, lock-up
latches and clock domains in its log (``build/flow/5_1_stitch.log``), and
your test patterns must be made from that layout's netlist. ``make
scan-flush`` shifts a pattern through every chain of the placed netlist.

For memory BIST, follow the sequence in the Interface document, section
Memory BIST. The test runs March C- on both ports of each of the ten SRAMs
and reports done and one fail bit for each SRAM in the BIST status register,
which you read over SPI.

What you must provide
---------------------

- PHY macros as described under PHY integration, with the pins of the Unit
  interfaces document, that take ``TX_CLK`` from the core.
- A 25 MHz reference on ``refclk``, and ``rst_n`` held low until the host
  PHY's ``CORE_CLK`` and ``TX_CLK_OUT`` run steadily. The chip has no PLL
  lock input.
- ``test_mode``, ``scan_en`` and ``bist_mode`` tied low in functional use.
- An SPI controller that meets the SPI timing of the Interface document and
  keeps ``spi_cs_n`` high while ``rst_n`` rises.
- A board load of at most 5 pF on each output pad.
- Host software that handles SError P (bit 10) on a drive port. A host
  Data FIS that meets its drive's own frame is held and then delivered, and
  it is ended with R_ERR only outside the protocol: when the drive sends a
  Data FIS in that window, finds no free entry for 32 core cycles, or keeps
  the Data FIS waiting for 65,536 core cycles. Each sets SError P, which
  Linux's libata answers by resetting that drive's link.

What stays open
---------------

The README gives the state of the last whole sign-off, and
``signoff/pending`` lists any item that failed in it, with its figure and
cause. In release 1.0 (commit fe7cf9c) these matter to you:

- The host link's throughput is measured with link models that answer
  within 3 slots (97.07% downstream). With drives that take the link
  layer's longest answer times, the Specification's write budget gives
  92.5%, below the 95% target.
- While the multiplier has a frame for the host, it wins the host link, so
  host writes can wait behind drive reads (design review C9).
- The PHYs are black boxes, and the chip is timed only against their views.
- The views' SPEF comes from the flow's extraction, which reads about 13%
  more net capacitance than the sign-off command's (see Hand-off views).
- The middle VSS pads (``u_pad_vss_1`` and ``u_pad_vss_4``) reach the core
  ring through 24 TopVia2 cuts instead of 48, because the grid's straps over
  the switch band end in front of them. The IR maps include this. At 1.25
  times the composed virus those cuts carry at most 0.58 mA each against
  the kit's 10 mA, and every grid wire and via is within its DC current
  limit, the worst a Metal1 rail at 38% (``make em-virus``, record "Current
  density of the grid at 1.25 times the composed virus"). The cut limits
  are applied per cut, as the kit's process specification gives them, and
  no temperature derating, peak or RMS current was applied.
