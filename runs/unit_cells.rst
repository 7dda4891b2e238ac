Cells by unit
=============

Release 1.1 synthesizes to 39,213 cells and 10,154 registers (``make synth
FLOW_THREADS=4`` on commit 6f93f50, the folded sources of the respin),
against the plan's 32,000. README's 39,123 is sign-off's size figure of the
release 1.1 layout. This record breaks the count down by unit, lists what
was removed from the units and why the function does not need it, and gives
the figures after the change (commit f7f258c).

Counting
--------

Synthesis is flat, and its netlist names only the registers. ``make
unit-cells`` synthesizes the same sources once more with every module kept
and optimised across its borders, adds up each unit's instances with their
synchronizers, and lists the flat netlist's registers by group
(``build/flow/unit_cells/table.txt``). The kept-hierarchy count is about 1%
above the flat one (39,682 against 39,213 before, 35,995 against 35,576
after), and logic near a border may land on either side of it, so a unit's
figure can move by a few tens of cells when its neighbour changes. The
totals in the step table below are flat counts.

Before and after
----------------

Cells and registers of one instance, from ``make unit-cells`` on commit
6f93f50 (before) and f7f258c (after). The last two rows are totals.

=====================  =========  ======  ======  ==================
unit                   instances  before  after   registers, after
=====================  =========  ======  ======  ==================
``frame_engine``       5          2,392   2,325   460 (was 500)
``tx_back_end``        5          1,905   1,771   367 (was 395)
``rx_front_end``       5          1,569   1,315   288 (was 360)
``link_control``       5          261     266     45
``pm_port``            5          75      70      58
``fis_buffer``         10         61      61      32
``control_registers``  1          2,301   1,368   329 (was 592)
``pm_switch``          1          1,988   1,515   485 (was 612)
``spi_target``         1          506     503     149
``mbist_controller``   1          155     157     44
``mbist_collar``       10         267     267     160
``pm_core``            1          198     209     46
``sata_pm``            1          221     221     0
all, kept hierarchy               39,682  35,995
all, flat synthesis               39,213  35,576  9,065 (was 10,154)
=====================  =========  ======  ======  ==================

A port (its four units, two buffer wrappers and ``pm_port``) went from
about 6,320 to 5,870 cells against the plan's 5,500. The shared logic went
from about 8,050 to 6,650 against 4,500.

The largest register groups of a port after the change are the transmit
queue of four Dwords (128), the Dword registers on the data path (input,
decode stage, receive buffer write data and read capture, beat, switch
input, frame engine input, transmit buffer write data and read capture,
output, 32 each), the two CRC registers, the marker FIFOs of the two
crossings (44 and 40), the descriptor ends (45 on a drive port), about 24
pointers of 9 bits with their Gray copies, and four 9-bit synchronizers. Each of them holds state that the function needs.

What was removed
----------------

Each step was synthesized on its own, and the steps were committed in this
order:

=======  ==============================================  ======  =========  ===========
commit   change                                          cells   registers  worst slack
=======  ==============================================  ======  =========  ===========
6f93f50  release 1.1, folded                             39,213  10,154     -2.619 ns
3e2301d  SError bits that can be set                     38,399  9,833      -2.560 ns
5e02c9a  fields of the port-15 answer                    38,222  9,710      -2.864 ns
4b10ab4  receive CRC by remainder, one Dword copy        36,946  9,350      -2.664 ns
732b65e  transmit primitives as a code                   36,473  9,210      -2.491 ns
0cff2bd  one scrambler step for data and junk            36,173  9,210      -1.860 ns
6099c79  snooped FIS type as flags, no beat tag          36,041  9,161      -2.360 ns
38d4146  one switch data register for the drives         35,781  9,065      -2.187 ns
f7f258c  no port reset on valid-qualified data           35,576  9,065      -2.086 ns
=======  ==============================================  ======  =========  ===========

The synthesis flow keeps every register as written, constant or not, so
that sign-off and the equivalence check can pair them. SError bits that no
port ever sets were therefore real registers: 30 in each frame engine, 31
in the switch, 28 in each of the four drive SErrors and in the host SError.
The ports set only bits 9, 10, 21 and 25 (Interface document, section
Registers), and only those are registered now. The Register D2H answer on port 15 was
held in 160 registers, of which two Dwords are always zero and most of
Dword 0 is constant. Only the known flag, the port and the value are
registered now, and the constant fields are formed from them.

The receive front end kept the previous Dword (``last_word``) so that the
CRC could leave the received CRC out, compared the CRC with it in 32 bits,
and held a third copy of each descrambled Dword (``plain_word``) beside the
buffer's write data. The CRC now runs over every Dword and passes at a zero
remainder. A CRC step multiplies by x^32 modulo the generator, which is
invertible, so the remainder is zero exactly when the CRC of the earlier
Dwords equals the last one. The buffer's write data register now takes each
descrambled Dword, also while the buffer is full (the write enable stays
low then), and feeds the CRC. The Dword counter counted to 4,095, but no
check looks past 9, so it counts to 15.

The transmit back end held the repeated primitive in 32 bits and compared
the wanted primitive with it in 32 bits. Both travel as a 4-bit code now,
decoded only into the output register. Data and junk each had their own
scrambler step, although junk goes out only while ``junk_active`` is set and
data only while it is clear, so one step now serves both. Its bits are built
as one XOR tree each from masks computed at elaboration, which took the
transmit scrambler paths out of the worst 20 in synthesis. The same tree
form on the receive scrambler gave -1.27 ns but 291 cells more, and on the
frame engine's CRC 122 cells more and no gain, so both keep the shift form.

The frame engine kept the snooped FIS type in 8 bits, although only two
compares read it, and ran a beat tag beside the first and end tags that
these already imply. The switch had one data register for each drive's
transmit buffer, but it writes into one drive at a time and a frame engine
takes the data only with its own ``sink_valid``. The frame engine cleared its
buffer addresses, data registers and transmit markers on a port reset,
although each is read only with a valid flag or pointer that the port reset
clears.

Checks
------

On commit 6099c79 and again on f7f258c: ``make bench-all`` (all twelve runs
pass, and every log line of every run, figures included, is the same as on
6f93f50), ``make unit-edges unit-core unit-core-mutants unit-shared`` (all
pass, both mutants caught). The shared-registers unit bench set SError bit
26, which no port sets, and expected it to survive a clear. It now sets bits
25, 21, 10 and 9 and clears two of them. The steps between those commits
were synthesized but not simulated one by one.

On f7f258c: ``make place equivalence early BUILD=<build> FLOW_THREADS=4``
passed (the equivalence checker exits 0 against the RTL, and the early sign-off's lock,
exceptions, sdc and constrained checks). Timing after placement, with ideal
clocks (``build/flow/5_2_timing.txt``):

================  ==================  ==================
clock             6f93f50, WNS (ns)   f7f258c, WNS (ns)
================  ==================  ==================
clk_core          +0.599              +0.894
clk_tx            +1.696              +5.931
receive, worst    +2.046              +2.407
clk_spi           +4.587              +4.614
================  ==================  ==================

``signoff run signoff/sata_pm.toml --only
lock,design,bench,coverage,mutants --out <build>/signoff_function`` on
commit eaee261 (the RTL of f7f258c) passed all five checks in 11 minutes.
Coverage is 96.3% of lines and 95.2% of branches. Of the mutants drawn over
all logic 29 were caught, one was proved equivalent, one was set aside by
rule and one survived. Of those in control logic 19 were caught, one was
proved equivalent and one survived. The two survivors are survivors 18 and
105 of the Surviving mutants record under new numbers, in logic that this
change did not touch, and stand as that record states (equivalent by
reasoning, and equivalent and proved):

.. code-block:: text

   survivor 19 (all): rtl/pm_switch.sv:171: u_core.u_switch.withdraw_count[1] inverted (Yosys's $aldff, pin Q, bit 1 of 2)
   survivor 106 (control): rtl/mbist_controller.sv:76: u_core.u_mbist_controller.port_b stuck at 0 in 'if (element_two_ops & ~second_op) begin'

The transmit back end alone was also proved equal to its release 1.1 RTL
from reset by the equivalence checker (mode reset, registers free, exit 0 in 125 s), and
the same job failed at once, as it must, with HOLDA decoded as HOLD. The
same proof for the receive front end, with the write data masked by the
write enable, ran out of its 900 s budget (exit 2), so it is not a pass.
The other units differ from their release 1.1 RTL at their own ports where
the valid flags are low, and were not compared on their own.

Tried and dropped
-----------------

- One scrambler step for data and junk with the shift form kept: 113 cells
  less, but the select in front of the 32-shift chain made the transmit
  clock the worst at -2.72 ns. The tree form replaced it.
- The XOR-tree form on the receive scrambler, whole (291 cells more) and on
  the next state alone (238 more, -2.43 ns).
- The XOR-tree form on the frame engine's transmit CRC (122 cells more).
- The head entry copy in the frame engine without the port reset (126
  cells more, although the clear gates went).
- One register decode for the port-15 and the SPI request, selected before
  the decode (144 cells more).

Not done
--------

- The switch registers all five frame engines' beats, but reads one drive's
  at a time. Selecting the drive before the input register would save 96
  registers, but put a multiplexer on the long wires from the drive bands.
- The control registers copy the port-15 request fields that the switch
  already holds, but the switch may change them once the request is taken,
  as the valid and ready handshake allows.
- ``TX_K[3:1]`` are output registers that are always zero (15 registers),
  left because the pins must come from registers.
- The BIST collars, outside this change, hold about 870 registers whose data
  input is shared with another register: 31 of the 32 write data bits of each
  port in every collar, and the address and control copies of ten collars
  that all follow one sequencer.

Open
----

- The outline is fixed at the release's 52% utilization. The placed
  standard cell area fell from 0.9844 to 0.8868 mm2, 2.5 points of the core,
  so the routed layout will probably come to about 49%, below the own
  utilization check's 50% to 54%. Nothing was routed here.
- Synthesis's worst slack moves by up to 0.5 ns with changes in other units,
  because the receive scrambler's chain is rebuilt each time. The step
  table's figures should be read with that spread.
- The Unit interfaces document gives SError bit 26 for a malformed frame and
  leaves out bit 10, while the RTL and the Interface document use bits 25
  and 10.
