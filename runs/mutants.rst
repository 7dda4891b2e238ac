Surviving mutants
=================

The list below comes from sign-off's bench, coverage and mutants checks on
the RTL of commit bf2ffc4, with the bench of the working tree that adds two
cases to run ``data_hold`` (``signoff run signoff/sata_pm.toml --only
bench,coverage,mutants -j 3``). The mutant numbers are those of that run,
and they replace the numbers of the earlier list from commit 75e372b.

The check passed, with 28 of 30 mutants caught over all logic and 18 of 20
in control logic. Four survived.

.. code-block:: text

   survivor 18 (all): rtl/pm_switch.sv:171: u_core.u_switch.withdraw_count[1] inverted (Yosys's $aldff, pin Q, bit 1 of 2)
   survivor 25 (all): rtl/link_control.sv:262: bit 1 of a constant inverted in 'if (far_r_ok || far_r_err || far_sync) begin'
   survivor 105 (control): rtl/mbist_controller.sv:76: u_core.u_mbist_controller.port_b stuck at 0
   survivor 110 (control): rtl/frame_engine.sv:279: u_core.g_port[3].u_port.u_frame_engine.read_issue stuck at 0 in 'read_issue && read_last'

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - survivor
     - finding
     - state
   * - 18
     - Every reader of the register sees bit 1 inverted, both the compare
       that makes ``hold_timeout`` and the increment. From the cleared
       register the mutant reads 2, 1, 0 and 3 over the three increments
       after the withdrawal, where the RTL reads 0, 1, 2 and 3, so
       ``hold_timeout`` rises in the same cycle and the grant window keeps
       its four cycles. The proof gave no verdict within its time, as the
       16-bit hold count must first reach 65,535. The mutation, applied by
       hand to a copy of the RTL, gave the same answers at the same
       simulated times as the RTL in run ``data_hold`` with
       ``+withdraw_offset=14 +withdraw_tries=3``.
     - equivalent by reasoning, not proved, listed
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
       the mutant and never 11). The core unit bench now checks on every
       port that the command goes from SEND straight to SYNC after each
       answer, and that SYNC is commanded exactly 3 core cycles after R_OK
       or R_ERR reaches the link control (designed timing, a regression
       check). ``make unit-core-mutant25`` builds that bench with the
       mutation on drive 1 alone (tests/cases/mutant25.sed), and both
       checks fail there: 2 of 2 frames with command 2 (R_RDY) instead of
       SYNC, and 4 cycles instead of 3.
     - killed by the core unit bench, survives sign-off's mutants check
   * - 105
     - Equivalent (survivor 106 of the earlier list). ``port_b`` only
       matters with ``step_valid`` or ``compare_valid`` set, which are low
       in every state where the mutation differs. A miter of the controller
       and one collar, original against mutant with free SRAM read data,
       was proved from reset by ``abc pdr`` (330 s).
     - equivalent, proved
   * - 110
     - With the mutation, drive 3's reader issues the last read of a frame
       whose end is known without the end tag, and an end-only beat one
       core cycle later closes the frame and pops its descriptor. The frame
       carries the same Dwords. Only frames whose end marker is in before
       the reader reaches their end show it (every non-data FIS), because a
       Data FIS read while it still arrives ends on a beat of its own in
       the RTL too. The chip bench has no check that resolves one core
       cycle behind the transmit clock crossing. The core unit bench now
       checks on every port that each non-data FIS leaves the frame engine
       with its end flag on the beat of its last Dword (designed timing, a
       regression check, since the specification gives no cycle for it).
       ``make unit-core-mutant110`` builds that bench with the mutation on
       drive 3 alone (tests/cases/mutant110.sed), and the check fails
       there: 1 of 1 non-data FIS ended 1 core cycle after its last Dword.
     - killed by the core unit bench, survives sign-off's mutants check

The unit bench figures of rows 25 and 110 come from ``make unit-core
unit-core-mutants`` on the RTL of commit 3aaa7d5, where survivor 110's
line is rtl/frame_engine.sv:282: the plain bench gave 73 passed and 0
failed, the mutant 110 bench 43 passed and 1 failed, and the mutant 25
bench 42 passed and 2 failed. Each mutant target passes only when the
named check fails on the mutated port, and it was seen to fail with a
wrong check name and with a wrong count of changed lines.

New cases in run ``data_hold``:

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

Survivors 25 and 110 are killed only by the core unit bench (``make
unit-core-mutants``, run in CI with the unit benches), which sign-off's
mutants check does not run, and survivor 18 is not proved equivalent. The
new checks of the window overflow case were not seen to fail on a mutated
copy of the RTL, and no mutant of that run fell in the window overflow
logic.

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
