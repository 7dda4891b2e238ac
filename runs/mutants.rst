Surviving mutants
=================

The list below comes from sign-off's lock, design, bench, coverage and
mutants checks on the respin's RTL of commit 3a0a719 (``signoff run
signoff/sata_pm.toml --only lock,design,bench,coverage,mutants``). The RTL
that the report names by its hashes is that of 3a0a719, and the next
commit, ffd671d, changes only comments in rtl/. The mutant numbers are
those of that run, and they replace the numbers of the earlier list from
commit bf2ffc4 (old 18 is now 19, old 105 is now 108).

The check passed, with 27 of 30 mutants caught over all logic (one more
proved equivalent by the check itself) and 18 of 20 in control logic. Five
survived.

.. code-block:: text

   survivor 15 (all): rtl/clock_gate.sv:17: u_core.g_port[0].u_port.u_frame_engine.g_desc_entry[0].u_clock_gate.clk inverted at pin CLK of u_core.g_port[3].u_port.u_frame_engine.g_tx_mark_entry[2].u_clock_gate.u_gate
   survivor 16 (all): rtl/clock_mux.sv:10: u_core.g_clk_rx[0].u_clk_rx_mux.clk_b stuck at 1 at pin A1 of u_core.u_clk_core_mux.u_mux
   survivor 19 (all): rtl/pm_switch.sv:171: u_core.u_switch.withdraw_count[1] inverted (Yosys's $aldff, pin Q, bit 1 of 2)
   survivor 108 (control): rtl/mbist_controller.sv:76: u_core.u_mbist_controller.port_b stuck at 0 in 'if (element_two_ops & ~second_op) begin', in the logic of u_core.u_mbist_controller.port_b
   survivor 109 (control): rtl/frame_engine.sv:869: u_core.g_port[0].u_port.u_frame_engine.marker_write stuck at 1 in 'marker_write && tx_mark_wr[1:0] == 2'(i)', in the logic of u_core.g_port[0].u_port.u_frame_engine.g_tx_mark_entry[2].u_clock_gate.enable

The clock net in the names of 15 and 16 is one of several names of the same
net (``clk_core`` and ``test_clk``). The mutation sits at the named pin.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - survivor
     - finding
     - state
   * - 15
     - The gate cell of drive 3's transmit marker entry 2 sees ``clk_core``
       inverted, so the entry loads on the falling edge in the middle of the
       cycle in which the marker is written, half a cycle before the RTL
       loads it, and with the same value. Every reader waits for the entry
       through ``tx_mark_wr_gray``, which moves only at the next rising
       edge and then passes the back end's two-stage synchronizer, and the
       entry is written only when the FIFO has a free place. No pin and no
       register outside the entry sees a difference, which is reasoning, not
       a proof. The core unit bench now binds a watch to every
       ``clock_gate`` that counts rises of the gated clock while the source
       clock is low (designed timing, a regression check). ``make
       unit-core-mutant15`` builds that bench with the inversion on drive
       3's entry 2 alone (tests/cases/mutant15.sed) and runs the new
       ``markers`` group, which writes every entry of every port. The watch
       fails there, with 5 rises of that gate's clock while ``clk_core``
       was low, and the delivery checks of the group still pass.
     - equivalent at the pins by reasoning, killed by the core unit bench
   * - 16
     - The core clock mux takes a constant 1 in place of ``test_clk``, so
       ``clk_core`` stops high in test mode, while the transmit, receive
       and SPI clocks still run on ``test_clk``. The chip bench never sets
       ``test_mode``, and the scan flush bench (scripts/scan_flush_tb.sv)
       runs only on the stitched netlist, where ``scan_out`` is driven, so
       neither can see it. The core unit bench now has a ``capture`` group.
       It sets ``test_mode`` with ``scan_en`` low, moves the far ends to
       ``test_clk``, and checks that the host's FIS is answered with the
       core on ``test_clk``. The SRAM clocks stop in test mode, so only the
       answer is judged, not the forwarded FIS. The bench then leaves test
       mode through a chip reset and checks that drive 0 takes a FIS.
       ``make unit-core-mutant16`` builds that bench with the mux input held
       at 1 (tests/cases/mutant16.sed), and the check fails there with no
       answer within 2,000 test clock cycles.
     - killed by the core unit bench
   * - 19
     - Old survivor 18. Every reader of the register sees bit 1 inverted,
       both the compare that makes ``hold_timeout`` and the increment. From
       the cleared register the mutant reads 2, 1, 0 and 3 over the three
       increments after the withdrawal, where the RTL reads 0, 1, 2 and 3,
       so ``hold_timeout`` rises in the same cycle and the grant window
       keeps its four cycles. The proof gave no verdict within its time, as
       the 16-bit hold count must first reach 65,535. The mutation, applied
       by hand to a copy of the RTL of commit bf2ffc4, gave the same answers
       at the same simulated times as the RTL in run ``data_hold`` with
       ``+withdraw_offset=14 +withdraw_tries=3``. The respin changed the
       switch, but not the count, its compare or its increment.
     - equivalent by reasoning, not proved, listed
   * - 108
     - Old survivor 105. ``port_b`` only matters with ``step_valid`` or
       ``compare_valid`` set, which are low in every state where the
       mutation differs. A miter of the controller and one collar, original
       against mutant with free SRAM read data, was proved from reset by
       ``abc pdr`` (330 s). Neither rtl/mbist_controller.sv nor
       rtl/mbist_collar.sv has changed since that proof, which was not run
       again.
     - equivalent, proved on the same sources
   * - 109
     - The enable of drive 0's transmit marker entry 2 ignores
       ``marker_write``, so the entry loads whenever the write pointer
       points at it. That entry is in use only when the marker FIFO is full
       with entry 2 at its head, and then the mutant overwrites the head's
       frame end with the end of the last frame written. The transmit back
       end then sends several frames as one. No bench run held four frames
       for one drive behind a drive link that did not answer. The core unit
       bench now has a ``markers`` group, which holds each port's far end
       off while five FISes queue for it, once with each of the four entries
       at the head, and checks that the FIFO was full with that entry at the
       head and that all 20 FISes arrive intact and in order. ``make
       unit-core-mutant109`` builds that bench with the mutation on drive 0
       alone (tests/cases/mutant109.sed), and the check fails there: 6 of
       20 FISes in order on drive 0, after which the stuck drive port also
       stops the other ports' rounds.
     - killed by the core unit bench
   * - 25, 110
     - Survivors of the list from commit bf2ffc4, not among this run's
       survivors. Both are still killed by the core unit bench (``make
       unit-core-mutant25`` and ``make unit-core-mutant110``, described
       below).
     - killed by the core unit bench

The new checks run in ``make unit-core``, whose default group ``all`` now
runs the ``markers`` and ``capture`` groups after the others. Watches of
the Gray pointers and of the frame ends skip the cycles in test mode like a
reset, since every domain then runs on ``test_clk``. Each mutant target
runs the group that it names (``MUTANT_TEST`` in mk/unit_core.mk), and it
passes only when the named check fails on the mutated copy.

Survivors of earlier runs
-------------------------

These two were survivors of the list from commit bf2ffc4, under those
numbers.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - survivor
     - finding
     - state
   * - 25
     - On the far end's R_OK or R_ERR, drive 1's link control commands
       R_RDY for one core cycle and SYNC only in the next (``TX_SYNC`` in
       XMIT_WAIT becomes ``TX_R_RDY``), where the specification's state
       table (Link control) goes from the frame straight to SYNC. The
       transmit back end takes a command after two equal samples on the
       transmit clock, so the R_RDY never reaches the pins and SYNC leaves
       at most one transmit cycle later, within the bound of 10 transmit
       cycles (Budgets, Link turnaround). The chip bench, which sees only
       the pins, cannot catch it (run ``collision_data`` gave 9 or 10 on
       the mutant and never 11). The core unit bench checks on every port
       that the command goes from SEND straight to SYNC after each answer,
       and that SYNC is commanded exactly 3 core cycles after R_OK or R_ERR
       reaches the link control (designed timing, a regression check).
       ``make unit-core-mutant25`` builds that bench with the mutation on
       drive 1 alone (tests/cases/mutant25.sed), and both checks fail there.
     - killed by the core unit bench
   * - 110
     - With the mutation, drive 3's reader issues the last read of a frame
       whose end is known without the end tag, and an end-only beat one
       core cycle later closes the frame and pops its descriptor. The frame
       carries the same Dwords. Only frames whose end marker is in before
       the reader reaches their end show it (every non-data FIS). The core
       unit bench checks on every port that each non-data FIS leaves the
       frame engine with its end flag on the beat of its last Dword
       (designed timing, a regression check). ``make unit-core-mutant110``
       builds that bench with the mutation on drive 3 alone
       (tests/cases/mutant110.sed), and the check fails there.
     - killed by the core unit bench

The unit bench figures come from ``make unit-core unit-core-mutants
unit-edges unit-shared`` on the working tree of commit 1131341 (RTL of
3a0a719), with SIM_THREADS=2. All passed.

===============================  ==================  ==============================================
target                           group               result
===============================  ==================  ==============================================
``unit-core``                    all                 86 passed, 0 failed
``unit-core-mutant110``          basic               44 passed, 1 failed (frame end check, drive 3)
``unit-core-mutant25``           basic               43 passed, 2 failed (both SYNC checks, drive 1)
``unit-core-mutant109``          markers             6 passed, 10 failed (drive 0 first, 6 of 20)
``unit-core-mutant15``           markers             24 passed, 1 failed (gated clock watch, 5 rises)
``unit-core-mutant16``           capture             5 passed, 1 failed (no answer in test mode)
``unit-edges``                                       125 passed, 0 failed
``unit-shared``                                      100 passed, 0 failed
===============================  ==================  ==============================================

Every mutant target also checks that its sed script changed the stated
number of lines (1 for 109, 3 for 15 and 16).

One-line faults outside the mutant list
---------------------------------------

A one-line fault in the frame engine, which writes only bits 10:8 of the
port field on upstream frames (``beat_data[10:8] = 4'(PORT_INDEX)`` for
``beat_data[11:8]``), went uncaught at commit 28528c2: planted in that
tree in this session, ``make unit-core`` (198 passed, 0 failed) and ``make
unit-edges`` (126 passed, 0 failed) passed with it; the rest of CI was not
run with it. Every drive FIS of the benches carried port field 0, so bit 11
stayed 0 by chance.
The Specification (Frame engine) has the multiplier write the drive's port
number into the whole field. The core unit bench's group ``basic`` now has
each drive send 16 FISes with port field 0 to 15, register FISes and short
Data FISes by turns, and checks that the host receives each with the
drive's port number in all four bits and every other bit intact. ``make
unit-core-mutantport_field`` builds that bench with the fault on all four
drive ports (tests/cases/mutantport_field.sed) and the check fails there on
32 of 64 FISes, those with bit 3 set; it runs with the other mutant targets
in CI. Commit 10af400, ``make unit-core`` (group ``all``) 199 passed, 0
failed, and ``make unit-core-mutants`` all six caught.

Cases added to run ``data_hold`` for the list from commit bf2ffc4:

- Window overflow. Drive 0 sends F1 to F6 by collisions while a host Data
  FIS waits for it and the host transmit buffer is full. F1 to F5 take the
  entries, and F6 keeps X_RDY up with none free. After 32 cycles the host
  Data FIS ends with R_ERR and drive 0's SError has bit 10 (P). The host
  then receives F1 to F6 in order, and the Data FIS never reaches the
  drive. The window overflow branch of the link control is now covered.
- Grant after withdrawal. The X_RDY that the hold watchdog ends on drive
  link 0 is timed once (65,530.6 core cycles at the drive's pins). On each
  later try drive 0 answers R_RDY a set number of Dwords before that end,
  moving one Dword a try until one try is granted and one refused. The RTL
  gave R_OK at 13 and 12 Dwords and R_ERR at 11. Each try must end with
  R_OK and the frame at the drive, or with R_ERR and no frame. The case
  fails when the tries do not straddle the end of the window, which was
  seen while it was tuned, with fixed sweeps from 8 to 5 Dwords (all
  refused) and from 14 to 12 Dwords (all granted). Each try waits out the
  watchdog, which took ``data_hold`` to about 3 ms of simulated time and the
  twelve runs past their 40 s budget, so the case now runs only with
  ``+withdraw_tries=4`` (``make bench TEST=data_hold
  BENCH_ARGS=+withdraw_tries=4``, which passed) and is not part of the
  sign-off runs. The mutants run above had it in.

The late R_RDY branch of the link control (the request ended while X_RDY
was out) is still not covered. It needs the R_RDY in the one cycle in
which the request falls, and no try landed there.

Weaknesses found by reasoning
-----------------------------

The first two were not simulated on the chip's bench.

- A READY glitch shorter than one core cycle can reset a port's receive and
  transmit domains without the core seeing the port go down. On the host
  port this returns the transmit back end's marker read pointer to 0, the
  link control's 3-bit count of queued frames then wraps, and the link
  control grants a Data FIS request that the switch never made. This was
  seen in ``make mutant18-witness`` (the switch, the host port's link
  control, transmit back end and receive front end in simulation), not on
  the chip's bench.
- The host port's link control grants on R_RDY in XMIT_READY even after
  the switch has withdrawn its request (seen in the same witness runs).
- An answer to a frame that the far end sent without R_RDY can be taken as
  the answer to a later frame.

Not run
-------

Survivors 15, 16 and 109 of this run, and 25 and 110 of the earlier list,
are killed only by the core unit bench (``make unit-core-mutants``, run in
CI with the unit benches), which sign-off's mutants check does not run, so
they still survive there. Survivor 15 is not proved equivalent at the pins,
and neither is survivor 19. The proof of survivor 108 was not run again on
this RTL. Sign-off's mutants check was not run again with the new unit
bench checks in place. The new checks of the window overflow case were not
seen to fail on a mutated copy of the RTL, and no mutant of that run fell
in the window overflow logic.

Weaknesses of the new checks:

- The ``capture`` group raises ``test_mode`` while every clock runs and
  leaves it only through a chip reset, without the order of mode changes
  that the specification gives. It judges the host's answer alone, because
  the SRAM clocks stop in test mode and the forwarded FIS carries stale
  buffer data.
- The gated clock watch is bound only in the core unit bench, so the gates
  of the shared benches are not watched, and a gate that never opens in a
  group is not judged there (``basic`` never writes drive 3's marker
  entry 2, so ``unit-core-mutant15`` runs ``markers``).
- On mutant 109 the stuck drive 0 port also stops the rounds of the other
  ports, so the other ports' failures there say nothing of their own
  markers.

Functional ECO
--------------

Sign-off's mutants check on the ECO's patched copy (``signoff run
signoff/sata_pm_eco.toml --only lock,design,bench,coverage,mutants``, at
commit 77ce07d) passed. Two mutants survived: 18, the same hold count bit
as above, and 107, the MBIST controller's ``port_b`` stuck at 0, which is
the mutant proved equivalent above as 105. The link control faults listed
under Weaknesses found by reasoning are fixed by the ECO and shown by its
bench (runs/eco_link_control.rst). These weaknesses of the ECO were found
by reasoning or in its runs, and none has a test that fails:

- The late R_RDY branch (design review F4) is reached by one aimed try in
  run data_hold, with about 6 ns of margin each way, so a change of the
  link control's timing can move it off the branch. At the pins it reads
  as an R_RDY one cycle late, so only sign-off's coverage check shows that
  it is reached.
- The watchdog's four-cycle grant window is tested only by the
  ``grant_after_withdraw`` case, which runs with ``+withdraw_tries`` and is
  in none of sign-off's twelve runs. Mutant 18 survives there.
- The receive window closes a few core cycles after RECV_READY falls back
  to LINK_IDLE on the far end's SYNC, so an SOF sent in those cycles,
  without R_RDY, is still written.
- If an answer that a frame given up on in RECV_WAIT still awaits never
  came, the port would take no frame until its next link reset. The only
  case found, a frame dropped for a full marker FIFO, is excluded by the
  room check before R_RDY, by reasoning, not by a proof.
- The 48 core cycles of SYNC after a late exit cover a far end that
  answers within one Dword; one that answers a very short X_RDY much later
  is not covered.
- ``make mutant18-witness`` shows nothing any more: tests/cases/mutant18.sed
  names a line that has held another statement since commit bf2ffc4, so
  the mutant equals the original switch.
- After a drive's link reset while its Data FIS waits for the host, the
  host port held X_RDY for more than 2 us in a bench sketch that was not
  kept, and release 1.0 then sent the host a frame with no FIS Dword. Run data_hold now drops drive 1's READY 16 times
  while its Data FIS waits for the host, and checks only that no good FIS
  reaches the host; how long X_RDY lasts is not judged.
  The specification does not say whether that FIS is dropped or ended
  with an inverted CRC.
