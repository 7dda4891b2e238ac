Respin baseline
===============

Release 2.0 is to recover hold cells, cell area and power from release 1.1
and to add spare cells, keeping the pinout, outline, clocks, modes and
function. This record measures release 1.1 before any change. Every figure
comes from the clean build of commit 8737ade in
``/var/cache/vouzela-pm/release11_build``: the ECO's layout
(``eco/flow/8_finish.{v,def}``, ``8_finish_{slow,fast}.spef``), its
synthesized netlist (``eco/flow/1_synth.v``), its sign-off
(``eco/signoff/sata_pm_eco``: ``report.json`` and
``power/instances.tsv``), the composed virus (``eco/virus``) and the flow's
stage logs of release 1.0 in ``flow/``. No flow stage, synthesis or
sign-off was run.

The tables of sections Hold cells, Cells by unit and Power by class were
written by::

   make respin-measure RESPIN_LAYOUT=$R/eco/flow/8_finish \
     RESPIN_SIGNOFF=$R/eco/signoff/sata_pm_eco \
     RESPIN_VIRUS=$R/eco/virus/virus_power.tsv \
     RESPIN_DIR=/var/cache/vouzela-pm/baseline_build/respin

with ``R=/var/cache/vouzela-pm/release11_build``. It times the layout in
the three modes at the slow and fast corners (scripts/respin_measure.tcl,
OpenROAD on 2 threads, 5 minutes) and then sorts cells and power
(scripts/respin_measure.py, 10 seconds). Without arguments the target
reads ``build/flow/8_finish.*``, ``build/signoff/sata_pm`` and
``build/virus``, so the same command measures the respin.

Hold cells
----------

A hold cell is an instance named ``hold<N>``, the name under which the
layout's hold repair inserts a buffer. All 4,402 are buffers or delay
cells (2,117 ``dlygate4sd3_1``, 322 ``dlygate4sd2_1``, 179
``dlygate4sd1_1``, 1,664 ``buf_1``, 119 ``buf_2``, 1 ``buf_4``), 55,013
um2 of cell area. The other cells that repair inserts have names of their
own and are not counted: ``rebuffer<N>`` (6,601, from timing-driven global
placement), ``fanout``, ``load_slew`` and ``max_cap`` (2,010, slew and
load repair), ``remap`` (122 rebuilt logic cells), ``clkbuf_*`` (the
trees) and ``eco_<N>`` (743 cells of the functional ECO). Hold repair also
sized 187 of the ``rebuffer`` and ``load_slew`` buffers to delay cells.
Those keep their names and are counted as repair buffers.

The logs give the buffers inserted by each stage: 3,203 at the clock tree
stage (135 during setup repair and 3,068 in hold repair, ``6_cts.log``),
623 at global route (``7_route.log``), 643 by release 1.0's routed ECO on
extracted wires (``flow/7_eco.log``) and 25 by the functional ECO
(``eco/flow/7_eco.log``), 4,494 in all. 92 were removed again at the
routing stage, which leaves the 4,402 of the netlist.

Each hold cell is traced forward through buffers to the first input pin
that is not a buffer's, and classed by those endpoints. A chain that ends
at an SRAM or PHY pin takes that pin's class. Otherwise the chain's source
decides: an input port (through its pad and buffers) makes it an input
port chain, a PHY output pin a PHY output chain, and the rest are scan
chain hops (``SCD``, ``SCE``) or register to register. 270 cells feed
endpoints of more than one class and take the first class in the order of
the table.

By mode, each of the six scenes is timed with the delay of every hold cell
set to zero (``set_assigned_delay``), the constraints of that mode and the
release's SPEF of that corner. A cell is needed by a mode when one of its
endpoints has negative hold slack in that mode, at either corner, with the
chains bypassed. A cell needed by several modes is counted in each, and
once in the column any. Cells needed by no mode end at endpoints that meet
hold without their chain.

===========================  =====  ======  ============  ============  ==============  ==============  =============
class                        cells  um2     func          shift         bist            any             none
===========================  =====  ======  ============  ============  ==============  ==============  =============
SRAM BIST pins               2,453  32,944  0             0             2,445 (32,828)  2,445 (32,828)  8 (116)
SRAM data pins               544    6,447   303 (4,032)   303 (4,032)   0               303 (4,032)     241 (2,415)
input ports                  61     980     5 (82)        50 (804)      16 (258)        61 (980)        0
PHY pins                     343    4,970   341 (4,941)   341 (4,941)   341 (4,941)     341 (4,941)     2 (29)
PHY outputs to registers     291    3,273   197 (2,547)   0             197 (2,547)     197 (2,547)     94 (726)
scan chain hops              213    1,622   0             0             0               0               213 (1,622)
register to register         497    4,777   0             0             0               0               497 (4,777)
total                        4,402  55,013  846 (11,601)  694 (9,776)   2,999 (40,574)  3,347 (45,327)  1,055 (9,685)
===========================  =====  ======  ============  ============  ==============  ==============  =============

Mode columns give cells and, in parentheses, their area in um2. Of the
1,055 cells needed by no mode, 365 end below the 0.10 ns margin that both
repairing stages aim for, 648 between 0.10 and 0.50 ns, and 42 above.
Those last two groups come from repair on estimated wires that the
extracted wires did not bear out.

Endpoints failing hold with the chains bypassed, from the same runs:

===========  ==========  =============  =======  =========  =========  =====  =====  ===========
scene        built (ns)  bypassed (ns)  failing  SRAM BIST  SRAM data  input  PHY    PHY output
                                                 pins       pins       ports  pins   to register
===========  ==========  =============  =======  =========  =========  =====  =====  ===========
func, slow   +0.315      -1.312         286      0          141        1      10     134
func, fast   +0.093      -0.605         355      0          176        1      178    0
shift, slow  +0.384      -2.244         208      0          141        57     10     0
shift, fast  +0.093      -1.076         457      0          176        103    178    0
bist, slow   +0.315      -1.319         1,001    854        0          3      10     134
bist, fast   +0.093      -0.640         1,036    855        0          3      178    0
===========  ==========  =============  =======  =========  =========  =====  =====  ===========

The built worst hold agrees with sign-off within 0.014 ns (+0.315 against
+0.329 ns in ``func`` at the slow corner, +0.093 against +0.091 ns at the
fast one), since the script uses the project's constraints and derates
rather than sign-off's own setup.

Note that the SRAM BIST pins need their chains in ``bist`` alone by this
timer, while the flow's tree stage, timed before repair, found them
failing in ``shift`` too (``flow/6_cts_before.txt``: 1,037 failing
endpoints in ``shift`` at the slow corner, against 208 here, the
difference being the BIST pins). In ``shift`` the collars are clocked
through the BIST clock gate, whose enable is held low by ``bist_mode``
and whose test enable passes the clock. OpenROAD's timer, like sign-off's
(no ``A_BIST`` slack in ``timing/shift/*/sta.tsv``, 860 in
``timing/bist/fast_1p32V_m40C/sta.tsv``), takes no clock
through that gate, so the BIST pins are untimed in ``shift``. The chip
still shifts with the collars clocked, so a respin that drops those
chains must cover ``shift`` by another check.

Cells by unit
-------------

Flat netlist names keep the hierarchy only for registers and a few
wrapped cells (``u_core.g_port[N].u_port.u_frame_engine...``). The 27,484
cells named by synthesis or repair (``_N_``, ``eco_N``, ``remap``) take
the unit of the cells they feed, through repair buffers, else of the cells
that feed them, by the most votes, one level a round. Every such cell found
a unit. Logic beside an SRAM goes to its wrapper. Areas are the cells' LEF
areas. The synthesized netlist has no scan flops, so its area is lower.

==================================  =======  =========  =========  =========  =======
unit                                cells    registers  um2        synthesis  plan
                                                                   cells
==================================  =======  =========  =========  =========  =======
rx_front_end                        7,623    1,800      176,044    7,860
tx_back_end                         9,198    1,975      196,215    9,575
frame_engine                        11,571   2,501      247,880    12,044
link_control                        1,384    225        24,420     1,314
fis_buffer wrappers                 355      320        20,733     355
port synchronizers                  290      290        18,418     290
ports (five)                        30,421   7,111      683,709    31,438     27,500
pm_switch                           1,894    612        50,016     1,986
control_registers                   2,192    592        51,676     2,336
spi_target                          485      149        12,298     520
mbist_controller                    159      44         3,888      155
mbist_collar (ten)                  2,421    1,600      110,339    2,561
clock muxes and gates               9        1          187        10
core resets and glue                77       46         3,221      80
shared                              7,237    3,044      231,624    7,648      4,500
logic of the units                  37,658   10,155     915,334    39,086     32,000
clock tree buffers                  2,018    0          25,347     0
hold cells                          4,402    0          55,013     0
other repair buffers                8,612    0          66,001     0
tie cells                           1,651    0          11,982     2
scan lockup latches                 7        7          203        0
pads and PHYs                       115      0          1,363,900  115
SRAM macros                         10       0          962,666    10
fill, decap and antenna, left out   132,338             2,054,056
==================================  =======  =========  =========  =========  =======

Each port holds 6,036 to 6,159 cells of logic (drive 0 to 3 and the host,
which has the larger frame engine), 10 to 12% over the plan's 5,500. The
shared units hold 7,237, 61% over the plan's 4,500. Synthesis gave 39,086
cells of unit logic. The layout has 1,428 fewer, mostly synthesized
buffers and inverters that global placement's repair replaced (release
1.0's placement has 1,605 fewer of them than its synthesis).

Where the cells over the plan go. The three port units carry 28,392 cells,
and in each the arithmetic on 32-bit words dominates. The CRC-32 of the
frame engine (regeneration and check) takes 1,928 cells over five ports,
the receive front end's CRC check 1,769, and the two scramblers of the
transmit back end 1,182. The transmit back end's output word mux
(``tx_data``, 1,972 cells, 160 registers) and its four-word queue
(``queue``, 1,961 cells, 640 registers) are next. The frame engine's
descriptor queue (``desc_*``) takes 1,582 cells, of which ``desc_end``
alone is 755, and its buffer pointers and their shown copies another
2,673. In the shared units the MBIST collars hold 1,600 registers
(``word_a``, ``word_b``, ``bist_a_din``, ``bist_b_din`` are 320 each) and
822 cells of compare logic behind ``fail``. The control registers' staged
response FIS (``ctl_rsp_fis``, 661 cells, 160 registers) and the switch's
sink data (``sink_data``, 699 cells, 160 registers) are the largest
register groups outside the ports. Groups are register names with indices
removed, and their logic is the logic that feeds them.

=================  =================  =====  =========
unit               group              cells  registers
=================  =================  =====  =========
frame_engine       crc                1,928  160
frame_engine       tx_wr_data         764    160
frame_engine       desc_end           755    216
frame_engine       tx_mark            709    200
tx_back_end        tx_data            1,972  160
tx_back_end        queue              1,961  640
tx_back_end        last_prim          760    160
tx_back_end        scrambler          636    80
tx_back_end        junk_scrambler     546    80
rx_front_end       crc                1,769  160
rx_front_end       rx_mark            954    220
rx_front_end       buf_wr_data        921    160
mbist_collar       fail               822    10
control_registers  ctl_rsp_fis        661    160
pm_switch          sink_data          699    160
=================  =================  =====  =========

Power by class
--------------

Power is at the typical corner. The workload window is sign-off's
instance power plus the locked access charge of 6.32 mW for each SRAM,
which together give sign-off's 126.38 mW (the script checks the sum). The
virus is the composed table of ``eco/virus``, whose SRAM rows carry 6.09
mW (receive) and 6.55 mW (transmit) each. The instance tables do not split
a register's clock pin from its data, so the registers' row holds their
clock pin power too. The clock class holds the tree buffers and the clock
muxes and gates.

===============================  =============  =====  ==========  =====
class                            workload (mW)  share  virus (mW)  share
===============================  =============  =====  ==========  =====
clock tree, muxes and gates      14.51          11.5%  14.51       10.8%
registers (clock pins included)  40.56          32.1%  46.09       34.3%
logic                            2.09           1.7%   6.61        4.9%
hold cells                       0.54           0.4%   0.72        0.5%
other repair buffers             0.65           0.5%   2.64        2.0%
SRAM, instances                  4.30           3.4%   63.20       47.1%
SRAM, access charge              63.20          50.0%  above
PHYs                             0.44           0.3%   0.44        0.3%
pads                             0.09           0.1%   0.09        0.1%
total                            126.38         100%   134.30      100%
===============================  =============  =====  ==========  =====

Sign-off's own split of the workload is 12.30 mW clock network, 40.56 mW
sequential, 5.49 mW combinational, 67.94 mW macros and 0.09 mW pads
(``report.json``, check power). The clock and the registers take 55 mW of
the 58 mW of the standard cells, so the power to recover lies in the clock
and in registers that are clocked while they hold their value. The virus table sums to 134.30 mW, while
``make eco-ir-virus`` reports 133.77 mW, because the IR loads leave out
the pads and PHYs.

Timing, layout and drop
-----------------------

Worst slack from the ECO's sign-off (``report.json``, check slack). Setup
includes recovery, which sets the slow corner's figure in ``func`` and
``bist`` (``rst_n`` to the SPI target, +0.600 ns).

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +0.600      +3.002      +4.272      +0.329      +0.232      +0.091
shift  +6.307      +6.709      +6.945      +0.378      +0.232      +0.091
bist   +0.600      +3.002      +3.189      +0.329      +0.232      +0.091
=====  ==========  ==========  ==========  ==========  ==========  ==========

=======================================  ==============================================
figure                                   release 1.1
=======================================  ==============================================
core utilization                         51.56% (own check, ``eco-utilization.log``)
placed standard cells                    54,644 cells, 1,075,491 um2 (sign-off)
wire length                              3,807,193 um, 0 router violations (sign-off)
global route overflow                    4 tracks (functional ECO's incremental route),
                                         27 in release 1.0's ``7_route.log``
drop at 1.25 times the virus             7.84 mV VDD, 7.28 mV VSS, of 24 mV
                                         (``eco/virus/ir/grid.log``, 167.21 mW loads)
=======================================  ==============================================

Failure on bad inputs
---------------------

``make respin-measure-bad`` with the same arguments feeds the script a
workload table cut inside a line, a hold table without its end line and a
missing virus table. Each stops it with a ``respin: FAIL`` line::

   respin: FAIL, .../bad/instances_cut.tsv line 110001: 4 fields, not 6: cut short?
   respin: FAIL, .../bad/shift_fast_no_end.tsv has no end line: cut short?
   respin: FAIL, no instance power table .../bad/no_virus_power.tsv

The timing script stops on an unset variable, a missing DEF or SPEF, an
unknown mode or corner, and a hold cell that is not a buffer. Run with a
SPEF that does not exist, it printed ``respin: FAIL, no file
/var/cache/vouzela-pm/baseline_build/none.spef`` and exited with 1.

Not measured
------------

- The flops' clock pin power is not split from their data power, because
  the instance tables give one figure a cell.
- The bypass keeps the chains' wires, so a bypassed endpoint reads a little
  later than it would without the chain, and a few endpoints may count as
  passing that would fail.
- Shift-mode hold into the SRAM BIST pins is not timed by OpenROAD or
  sign-off (section Hold cells), so the shift column leaves those chains
  out.
- The specification gives estimates for a port and for the shared logic,
  not for each unit, so units are held against those two figures alone.
