Design review
=============

The plan was reviewed against the requirements before any design work, in
reading passes that had no part in writing it. Each finding below is a case
that was worked through the plan step by step and shown to fail. Findings R1
to R12 come from the plan's design review. S1 to S5 come from a second review
of the plan as changed by R1 to R12. C1 to C15 come from a review of the
Data FIS collision rule that replaced the fix of R3 (the settlement of S3),
given only the requirements and the changed sections of the Specification,
Interface, Unit interfaces and Protocol model documents.

A row is *covered now* when the run named in it has been carried out, passed,
and checks the failing case. A row is *planned* when the run is specified or
exists but has not yet been seen to pass, or does not yet stage the case. An
*open* row has no fix in this release. The runs named are these:

- Bench run ``NAME``: ``+test=NAME`` of the top-level testbench. For rows
  R1 to S5 as run by ``signoff run signoff/sata_pm.toml --only bench`` at
  commit ``6e54498``, in which all nine runs passed; for S3 and C1 to C15
  as run by ``make bench-all`` at commit ``7ada331``, in which all twelve
  runs passed. Where a row says a case failed on the frozen RTL, the same
  bench was run against the RTL of commit ``ceeed9b``.
- Protocol model: ``make model`` (six sizes, each passed) and ``make
  model-broken`` (each variant failed for its stated reason, and each case
  to reach was reached), at commit ``0b03964``, as recorded in the Protocol
  model document.
- Unit benches: ``make unit-core`` (58 checks passed), ``make unit-edges``
  (115 checks passed) and ``make unit-shared`` (91 checks passed).
- Sign-off: the checks of ``signoff run`` on the routed chip.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - The multiplier answers a host Register H2D with R_OK from its own CRC
       check, and the drive then answers R_ERR. The host never resends, so
       the command is lost until the host times out. A status FIS going up
       fails the same way.
     - serious
     - A non-data FIS is stored whole and the multiplier owns its delivery.
       It keeps the FIS until the far end answers R_OK, resends after
       R_ERR up to the retry limit, and then sets SError E. A Data FIS is
       cut through and the far end's answer is passed back.
     - Protocol model, with variant 1. Bench run ``errors``: resends after
       R_ERR at a drive and at the host, the drop after four R_ERR at
       drive 2 with its SError bit 9, and R_ERR passed back for a Data FIS
       both ways, and the drop of a FIS to the host after four R_ERR with
       bit 9 of the host link SError (register 132).
     - covered now
   * - R2
     - Drive 1 is not ready. The host sends a Register H2D to port 1 and
       then a request to port 15. The first never gets a grant, and every
       FIS behind it waits until the host resets the link.
     - serious
     - A host FIS for a drive port that is not ready or in reset is refused
       with R_ERR at its first Dword and never queued.
     - Protocol model. Bench run ``not_ready``: R_ERR for the Register H2D
       and the Data FIS to drive 1, then the port 15 read and the FISes for
       drives 2 and 3 go through, and nothing reaches drive 1 later.
     - covered now
   * - R3
     - Drive 1 wins an X_RDY collision and sends a long Data FIS up while
       the host receive buffer holds a command for drive 1 ahead of a Data
       FIS for drive 3. The host buffer waits on drive 1's link and drive
       1's frame waits on the host link.
     - serious
     - Each host FIS moves to its destination's transmit buffer as soon as
       the port field is known and there is room. A host Data FIS whose
       drive link is busy the other way is ended towards the host with
       R_ERR, and the host sends it again.
     - Protocol model, with variants 4 and 6, which deadlock. Bench run
       ``collision`` covers the R_ERR rule (drive 3 wins against the host's
       Data FIS for it, which is refused, sent again and delivered), and the
       case itself: drive 1 wins with a long Data FIS while the host sends a
       command for drive 1 and a long Data FIS for drive 3; both links finish
       and the command follows the drive's frame. The command moves to drive
       1's transmit buffer at once, so the run shows progress and order, not
       the old deadlock.
     - covered now
   * - R4
     - After reset with SCK idle, the first two SCK edges only release the
       SPI reset synchronizer, so a write lands two bits off. A read needs
       its data 20 ns after the last address bit, sooner than the core
       handshake can give it.
     - serious
     - The SPI shift logic is held in reset while ``spi_cs_n`` is high. A
       toggle handshake crosses to ``clk_core``, a dummy byte separates
       address and read data, and MISO is launched on the falling edge.
     - Bench runs ``registers`` (an SPI read first after reset, writes read
       back, all at 25 MHz) and ``resets`` (an SPI read first after
       ``rst_n`` in mid-traffic, transfers cut by ``spi_cs_n``). The
       crossing's bound: sign-off's constrained and slack checks passed in
       the first whole run (flow at 75e372b) and on the rebuild of eb8d5c0.
     - covered now
   * - R5
     - Leaving bist mode switches live SRAM clock pins between unrelated
       clocks while the receive front end still drives them, which can make
       a pulse shorter than the macro's 0.4 ns minimum.
     - serious
     - ``bist_mode`` may change only while ``rst_n`` is low. While it is
       high, the edge units and link state machines are held in reset and
       every functional memory enable is forced low. The BIST status is
       read over SPI.
     - Bench runs ``bist_pass`` and ``bist_fail`` on the RTL (status over
       SPI, two planted faults found, traffic after leaving bist mode).
       Sign-off's gatesim ran every bench run on the synthesized and final
       netlists, and its slack check passed in bist mode at every corner,
       in the first whole run (flow at 75e372b).
     - covered now
   * - R6
     - Power taken from the whole workload run is about 40% below the
       virus window, and half-duplex traffic keeps about 3 of 20 SRAM ports
       busy (about 9 mW against 63 mW). A grid that passes at that power
       fails 24 mV at 1.25 times the virus power.
     - serious
     - The power window is the virus window (``FIGURE virus_start_ns`` to
       ``FIGURE virus_end_ns``), and each SRAM is charged 6.32 mW as
       ``macro_mw``.
     - Bench run ``workload`` prints the window (457,202 ns to 497,202 ns).
       Sign-off power and IR drop passed in the first whole run (flow at
       75e372b: 0.90% on VDD at virus power). The project's IR maps at 1.25
       times the same load read 10.4 mV on the placed design (runs/).
     - covered now
   * - R7
     - The SPI input budget of 0 to 8 ns is also met by an input delay of
       8 ns from the rising edge, which leaves 32 ns inside the chip
       instead of 12 ns.
     - moderate
     - The budget is fixed at 28 ns after the rising edge (20 + 8).
     - Sign-off's sdc check holds the SPI delays to 20 and 28 ns against
       the SCK pad's edge; it passed 31 of 31 on the rebuild of eb8d5c0,
       with slack 57 of 57.
     - covered now
   * - R8
     - A PHY Liberty view with 2 ns of setup and delay would sign off with
       3.3 ns a side that the real PHY does not give.
     - moderate
     - A project check reads the PHY views at every corner and requires
       5.333 ns (40% of the link period) on each side.
     - ``make check-views`` (six views pass) and ``make check-views-bad``
       (a view with 2 ns of transmit setup fails), both in CI.
     - covered now
   * - R9
     - With the PHYs fed from the ring's core rails, 24 mV allows only
       about 24 mA a drive PHY through the ring, and no IR run measures it.
     - moderate
     - Each PHY is supplied from its own pads inside its footprint and
       draws no core current. The ring's rails only pass through, and the
       views say so.
     - The PHY views carry the ring's rails as pass-through pins and no
       core power. The project's IR script lists its loads, the PHYs at
       0 mW on the core supply.
     - covered now
   * - R10
     - The cell limit of 64,000 lets synthesis reach 96,000 cells, which do
       not fit a square core at 52%.
     - moderate
     - No change. The limit is a ceiling against synthesis settings. The
       size is held by choosing ``DESCRIPTOR_DEPTH`` nearest to 32,000
       cells at the first synthesis, and the outline at 52% is fixed at RTL
       freeze.
     - The Trial placement record (depths 4, 8 and 12, depth 4 chosen). The
       outline is not yet frozen, and no utilization check runs in CI yet.
     - depth covered now, outline planned
   * - R11
     - Constraints that give ``drive_present_n`` an input delay would let a
       missing synchronizer pass the crossings check.
     - moderate
     - No change to the limits. The project's sign-off configuration names
       ``drive_present_n`` and ``rst_n`` as asynchronous inputs, the reset
       with an entry for each mode.
     - Sign-off's crossings check on the rebuild of eb8d5c0: the entries
       for ``drive_present_n``, ``rst_n`` and the PHY READY pins pass (in the
       first whole run the ``rst_n`` entry failed on the SPI target, whose
       reset is now listed apart with its reason).
     - covered now
   * - R12
     - The HOLD to HOLDA budget left out an ALIGN pair already leaving,
       which adds two cycles. The worst case is 9.1 transmit-clock cycles,
       not 7.1.
     - minor
     - The budget table is corrected, leaving 0.9 cycle. No receive stage
       may be added in front of the HOLD decode.
     - Bench run ``hold`` (HOLDs aimed at ALIGN pairs on every link, worst
       7 transmit cycles), and ``make unit-edges`` (worst 6.39 cycles in 48
       trials, 22 of them behind an ALIGN pair).
     - covered now
   * - S1
     - Lost X_RDY collisions use up the retry limit, so a drive that keeps
       winning collisions makes the multiplier drop a good FIS.
     - serious
     - Settled. Only R_ERR answers (or SYNC in place of one) count, and the
       limit is four. A lost collision never counts.
     - Protocol model, with variant 2, which counts collisions and loses a
       FIS. Bench run ``collision``: drive 0 wins six collisions in a row
       against a host command, which then arrives once with no SError bit;
       and three R_ERR answers each followed by a lost collision, after
       which the fourth copy still goes out.
     - covered now
   * - S2
     - A host link reset leaves old drive FISes queued, and they reach the
       host after the reset.
     - serious
     - Settled. A host link reset also resets every drive port.
     - Protocol model, with variant 3. ``make unit-core`` holds three
       status FISes from drive 3 across a host link reset and none reaches
       the host. Bench run ``resets`` drops the host PHY's READY in
       mid-traffic and fails on any FIS from before the reset that reaches
       the host whole. There the drives are in the middle of Data FISes,
       and no complete status FIS waits in a drive port.
     - covered now
   * - S3
     - The R3 rule relies on the host sending a Data FIS again after
       R_ERR, which Serial ATA hosts do not do. Their transport layer
       reports the error and the command fails unless software retries it.
     - serious
     - Settled. A host Data FIS whose drive link is busy the other way is
       held (HOLD from the host receive buffer's high-water mark), the
       drive's FIS is taken into a queue entry reserved for this case and
       answered, and the Data FIS is then sent. It is ended with R_ERR and
       SError P only outside the protocol (a drive Data FIS in the window)
       or when no entry frees for 32 core cycles, and by C1 and C2 below.
       Findings C1 to C15 refine the rule.
     - Protocol model: the host gives a Data FIS up after R_ERR in every
       run, and the old rule with such a host is caught losing a FIS to a
       collision alone (variant ``broken_old_rule``). Bench run
       ``collision_data``: each drive sends a Set Device Bits, a Register
       D2H and a DMA Setup FIS against a host Data FIS, and the run fails
       on any refused or lost Data FIS (it failed on the old RTL with 12
       refusals). The bench's host never resends a Data FIS.
     - covered now
   * - S4
     - The power-virus window keeps most port logic idle, and only the
       SRAMs are corrected up to every port busy each cycle.
     - moderate
     - Settled. The virus is composed from simulation: each port's receive
       and transmit path runs alone at line rate in bench run
       ``virus_paths`` on the routed netlist with its parasitics, each cell
       takes its power in its path's window, the SRAMs their write-and-read
       charge, and the clock trees and the cells of no path their workload
       figure (Specification, Power virus). Sign-off's power and ir checks
       stay on the workload's window.
     - ``make virus-compose ir-virus`` on the layout of the third whole
       sign-off (commit 7ada331): 133.85 mW composed, and 7.82 mV (VDD) and
       7.26 mV (VSS) of drop at 1.25 times that, against 24 mV. The
       generator fails on a group that matches no cell and on a path
       composed below its measured power (``make virus-compose-bad``).
     - covered now
   * - S5
     - A port link reset can change core logic asynchronously, in the
       middle of a frame that other ports are handling.
     - serious
     - Settled. Each PHY's READY is synchronized into ``clk_core`` and
       combined there with the SControl requests into the port's
       ``port_up``, which resets its frame engine and link control
       synchronously. The switch reads ``port_up`` through its input
       register.
     - Bench run ``resets``: drive 2's READY drops in mid-traffic (as when
       the drive is pulled), drive 1 is reset while its Data FIS waits for
       the host link, and drive 3 is reset by DET over SPI. The other ports'
       traffic is checked throughout, and accesses to drives 2 and 3 are
       queued as their resets end. ``make unit-core`` resets drive 2 in
       mid-frame. Sign-off's crossings check passed the port link reset
       entry (first whole run, flow at 75e372b).
     - covered now
   * - C1
     - A host Data FIS held for drive 0 never ends if drive 0's port goes
       down or into reset (drive disabled over SPI, pulled, or SControl DET
       set), since a link control in reset neither grants nor refuses. The
       host link then hangs for all four drives.
     - serious
     - The switch ends a waiting Data FIS with R_ERR as soon as its port is
       not up, whatever the link control does.
     - Bench run ``data_hold``: a Data FIS for drive 0 waits behind a queued
       Register H2D, drive 0 is disabled over SPI, the host gets R_ERR 6 us
       later and drive 1's FISes are delivered. The frozen RTL already ended
       it this way (its switch drains a waiting Data FIS when the port is
       down), so the case does not tell the two apart; a port held in reset
       by SControl DET is not staged. Protocol model: run ``port_down`` and
       variant 9.
     - covered now
   * - C2
     - Nothing bounds the hold. A drive whose every FIS in the window fails
       its CRC takes no entry, so the 32-cycle fallback never arms, and the
       host link stalls for all drives until a host COMRESET.
     - moderate
     - A hold watchdog: a Data FIS that waits 65,536 core cycles (about 477
       us) for its drive is ended with R_ERR and SError P. The Specification
       derives the figure.
     - Bench run ``data_hold``: every drive FIS in the window fails its CRC,
       and the host's Data FIS ends with R_ERR and SError P after 65,773 core
       cycles (it ended after 509 on the frozen RTL, by the old rule).
       Protocol model: the watchdog ending is reached.
     - covered now
   * - C3
     - If the data request rose only once the drive's transmit buffer was
       empty, a Register H2D queued ahead of the held Data FIS, a full host
       transmit buffer and a drive that fills its entries and raises X_RDY
       again deadlock both links.
     - serious
     - The request rises as soon as the Data FIS is at the head of the host
       receive buffer. The drive port sends the frames queued before it
       first, and grants only then.
     - Bench run ``data_hold``: that sequence, which refused the Data FIS on
       the frozen RTL and now delivers it after the command.
     - covered now
   * - C4
     - The write direction's host-link gap was not budgeted. The drive side
       of a cut-through Data FIS starts only after the port field arrives,
       and the host waits for the drive's answer, so the gap can reach about
       156 slots (92.9% for a 2049-Dword FIS).
     - serious
     - The Specification budgets writes on their own (Budgets, Throughput and
       Link turnaround), and the bench measures the gap of each host Data FIS
       with writes only.
     - Bench run ``workload`` reports the host-link gap of each host Data FIS
       (62 slots mean, 65 worst) and 97.07% downstream use, with link models
       that answer within 3 slots. The Specification's write budget with the
       link layer's answer times gives 92.5%, below the target.
     - open
   * - C5
     - SError bits used 26 for a malformed FIS and 9 for a retry drop. Hosts
       read bit 26 as Exchanged (a presence change) and reset the drive.
     - serious
     - Bit 25 (F) marks an unknown or malformed FIS, bit 26 (X) only a
       presence change, bit 9 (C) a retry drop and bit 10 (P) a refused Data
       FIS.
     - Bench runs ``errors`` (bit 25 for a malformed and a cut FIS) and
       ``collision`` (bit 10); both failed on the frozen RTL.
     - covered now
   * - C6
     - The model stopped at the first loss in the overflow case, so nothing
       after a 32-cycle ending was checked.
     - moderate
     - A 32-cycle ending is recorded as displaced by overflow, and the
       overflow size runs as a passing run with every property checked.
     - Protocol model: run ``window_overflow`` passes with every property
       checked, and ``reach_overflow`` reaches the ending.
     - covered now
   * - C7
     - The model had no host transmit buffer, so a drive FIS leaving its
       entry during a hold and a later one taking it were never explored.
     - moderate
     - A one-place host transmit queue shared by the drives is added to the
       model.
     - Protocol model: every run has the shared one-place host transmit
       buffer.
     - covered now
   * - C8
     - A reserved entry kept beside the queue could let a later FIS leave
       before the one in the reserved entry.
     - moderate
     - The queue is one circular FIFO of DESCRIPTOR_DEPTH + 1 entries whose
       fill limit rises by one while a host Data FIS waits for the drive.
     - Bench run ``data_hold``: F1 to F6 around a held Data FIS reach the
       host in order, and the window overflow case with the host transmit
       buffer full.
     - covered now
   * - C9
     - The multiplier always wins the host link while it has a frame for the
       host, so host writes can wait while drives stream reads.
     - moderate
     - The host port takes turns in LINK_IDLE: after a frame of its own it
       answers the host's X_RDY first, and after a collision that the host
       lost it waits up to 48 core cycles for that X_RDY, whatever frame
       waits for the host link (Specification, Link control).
     - ``make unit-core UNIT_CORE_TEST=host_first`` (host X_RDY at once
       after SYNC): every host FIS follows at most the one drive FIS or
       Data FIS that won the collision. ``UNIT_CORE_TEST=host_turn`` (host
       X_RDY 2 to 3 or 20 slots after SYNC, drives sending non-data FISes):
       1 went first, against 231 on the RTL of ``3a548a3``.
       ``UNIT_CORE_TEST=host_turn_data`` (four host FISes 3 us apart, host
       X_RDY 2 to 3, 1 to 7 or 20 slots after SYNC, drives streaming Data
       FISes): at most 1 went first for each, against 46, 30 and 46 for
       the first FIS on the RTL of ``1d78a6a``. The twelve bench runs pass
       with the locked bench's workload, which sends no host Data FIS to a
       drive whose own Data FIS is under way.
     - covered now
   * - C10
     - Nothing said what happens when the host ends a held Data FIS with
       SYNC.
     - moderate
     - The cut frame is sent on with an inverted CRC once the drive link is
       won, and the drive's answer is dropped.
     - Bench run ``data_hold``: the host cuts its held Data FIS with SYNC,
       drive 0 gets 99 Dwords with a bad CRC and its answer stays off the
       host link (the frozen RTL did the same).
     - covered now
   * - C11
     - A drive port that can't take the drive's frame toggled between X_RDY
       and SYNC, which the Interface does not describe.
     - minor
     - A drive port leaves LINK_IDLE for XMIT_READY only while the drive is
       not sending X_RDY.
     - Bench runs ``collision`` and ``collision_data``. The RTL already kept
       a drive port in LINK_IDLE while the drive sends X_RDY.
     - covered now
   * - C12
     - The 32-cycle condition was defined three ways.
     - minor
     - One definition, in the Specification's Link control section: 32
       consecutive core cycles with the drive's X_RDY seen, the Data FIS
       waiting and the port unable to take a frame (registered, so a freed
       entry counts one cycle late).
     - Specification, Interface and RTL read against each other; bench run
       ``data_hold`` ends a Data FIS by a window overflow.
     - covered now
   * - C13
     - The reserved entry can receive a Data FIS, since R_RDY is sent before
       the frame type is known.
     - minor
     - The entry takes any frame.
     - Bench run ``collision_data``: the drive Data FIS outside the protocol
       is taken and delivered, and the host's Data FIS ends with R_ERR and
       SError P.
     - covered now
   * - C14
     - Smaller disagreements between the documents: the count of FISes
       waiting for the host, the model's queue sizes, a Data FIS source said
       to resend, the HOLD condition, and HOLD to HOLDA.
     - minor
     - Each corrected.
     - Documents read against each other.
     - covered now
   * - C15
     - The case in the protocol is NCQ: a drive's DMA Setup meets the host's
       next Register H2D, and the drive's Register D2H then meets the host's
       Data FIS.
     - minor
     - The Specification gives the argument why neither fallback arises in
       the protocol.
     - Bench run ``data_hold``: the NCQ sequence delivers tag 0's Data FIS
       after the queued command; it was refused on the frozen RTL.
     - covered now

Functional ECO of release 1.0
-----------------------------

Findings F1 to F5 are faults of release 1.0's link control and port resets,
each shown by a run of the top-level testbench that fails on release 1.0's
RTL. F1 to F3 were first seen in a witness simulation of the switch and the
host port, F4 is a branch that no run reached, and F5 was found by the run
written for F2. L1 to L13 come from a review of the rules that the ECO
settles (Specification, sections Link control, Receive front end and
Resets; Interface, sections Resets and Answers and refusals), given only
the requirements and those sections. The fix is the ECO's RTL patch. Bench
runs named here are those of the ECO's patched bench at commit 77ce07d
(F4's case at the commit that adds it, runs/eco_link_control.rst),
run on the patched RTL by sign-off's bench check on the ECO's
configuration, and on release 1.0's RTL by ``make eco-bench-release``,
where the runs that show a fault failed (runs/eco_link_control.rst).
Since the ECO's patches were folded into the sources, these runs are the
chip bench's own and sign-off's bench check runs them on main's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - F1
     - Host READY drops for 2 ns, between two core edges. The edge domains
       are reset, the core never sees it: no LED goes off, drives 0, 1 and
       3 get R_ERR for good FISes, and the host's X_RDY is never answered
       again. On drive 1 a FIS from before ``rst_n`` is sent again and a
       Data FIS is answered R_OK but never delivered.
     - serious
     - The port's edge reset synchronizers clear a reset synchronizer in
       ``clk_core`` whose output feeds the READY synchronizer, so every
       link reset takes ``port_up`` low for at least two core cycles.
     - Bench run ``resets``, its READY glitch cases on the host and drive 1.
     - covered now
   * - F2
     - The host port's link control grants on R_RDY a Data FIS request
       that the switch has withdrawn.
     - serious
     - The switch drops ``data_request`` in the cycle in which the host port
       goes down, so no withdrawn request is seen as standing.
     - Bench run ``not_ready``, its first cases: 44 host READY drops over 4
       widths and 8 phases, with the host's R_RDY from 4 Dwords before to 6
       after each. None showed the fault at the pins on release 1.0 either.
       A diagnostic copy of the bench that read the link control inside the
       chip counted 0 grants to a withdrawn request in the same sweep.
     - covered now
   * - F3
     - Drive 1 sends a Data FIS with a bad CRC without R_RDY, then a
       Data FIS after R_RDY. The first is forwarded, and the host's R_ERR
       to it is taken as the answer to the second, which the host answers
       R_OK.
     - serious
     - The receive front end writes a frame only if its SOF comes while
       the link control's receive window is open, so a frame sent without
       R_RDY gets no marker, no descriptor and no answer.
     - Bench run ``not_ready``, its frames sent without R_RDY.
     - covered now
   * - F4
     - The late R_RDY branch (the request ends while X_RDY is out) is
       reached by no run.
     - minor
     - A directed case lands the drive's R_RDY in the cycle in which the
       hold watchdog ends the request.
     - Bench run ``data_hold``, its late R_RDY case: the host's Data FIS is
       sent 27 ns later, so that the watchdog's last cycle falls on a core
       cycle that a Dword of drive 0 can reach, and drive 0's R_RDY is aimed
       at it from the pins. Sign-off's coverage check on the ECO's copy no
       longer lists the branch. At the pins the case reads as an R_RDY one
       cycle late (SYNC, no SOF, R_ERR), and one aimed try has about 6 ns of
       margin each way (runs/eco_link_control.rst).
     - covered now
   * - F5
     - A host READY drop of 1.3 core cycles is seen for one cycle. The
       switch starts drive 0's queued frame in the edge in which drive 0's
       frame engine leaves reset, the engine streams an empty queue, and
       drive 0's FISes never reach the host again.
     - serious
     - The same as F1: every port reset now lasts at least two core
       cycles, so the switch sees the port down before its logic runs.
     - Bench run ``not_ready``, its host READY drops: each drive 0 FIS gets
       X_RDY within 20 us after every drop.
     - covered now
   * - L1
     - A READY pulse shorter than the clear pins' minimum pulse width can
       reset one domain and not another.
     - serious
     - The PHY must hold READY low for at least 1 ns (Specification,
       Resets); the kit gives 0.17 to 0.85 ns at the slow corner. Shorter
       pulses lie outside the interface.
     - Not run: gate-level timing of such pulses is not simulated.
     - open
   * - L2
     - The core's copies of the edge domains' reset state can be stale, so
       ``port_up`` rises while the edge domains are still in reset.
     - serious
     - The core's view is cleared by the live outputs of the edge reset
       synchronizers and released only after both.
     - Bench run ``resets``, its READY glitch and port restart cases.
     - covered now
   * - L3
     - An asynchronously asserted ``port_up`` would reach synchronous logic
       of the core.
     - serious
     - ``port_up`` comes only from the two-stage synchronizer and changes
       only on ``clk_core`` edges.
     - Sign-off's crossings check on the ECO's layout (20 of 20).
     - covered now
   * - L4
     - A transmit reset synchronizer shared by all ports would reset every
       transmit back end on one drive's READY drop.
     - moderate
     - Each port has its own synchronizers in ``clk_tx`` and its
       ``clk_rx`` (Specification, Resets).
     - Bench run ``resets``: drive 1's READY glitch leaves the other links'
       traffic whole.
     - covered now
   * - L5
     - The Interface's figure for when a port is up after ``rst_n``
       disagreed with the chain of synchronizers, and no figure was given
       for the end of a link reset.
     - moderate
     - One figure, 63.1 ns after ``rst_n`` or READY rises, in the
       Specification, section Resets, and the Interface cites it.
     - Bench run ``resets``, its port restart cases: X_RDY in the first slot
       63.1 ns after READY rises, at 8 phases, is served on drive 1 and on
       the host.
     - covered now
   * - L6
     - The rows for a receive or transmit domain alone said a frame waits,
       where the port is now down.
     - moderate
     - The rows say that the core sees the port down and refuses a host
       FIS for it, and that after start-up the two are reset only together.
     - Bench run ``resets``: a host FIS sent at 64 steps around drive 1's
       return is either delivered or answered R_ERR, never R_OK and lost.
     - covered now
   * - L7
     - The hold watchdog's four-cycle grant window was not tied to the
       latencies of the request and grant paths.
     - serious
     - The Specification gives both latencies (one cycle each way, and
       the grant registered again at the switch) and derives the window.
     - Bench run ``data_hold``, its late R_RDY case. The latencies
       themselves are not measured by a run.
     - planned
   * - L8
     - After X_RDY ends with nothing sent, the far end's R_RDY still in
       flight is taken as the answer to the next X_RDY.
     - serious
     - Every exit from XMIT_READY without SOF goes through XMIT_DONE, which
       ends only on the far end's SYNC or X_RDY after the round trip.
     - Bench run ``data_hold``, its stale and late R_RDY cases, with the
       far-end model's check that each SOF follows a fresh R_RDY.
     - covered now
   * - L9
     - A frame sent without R_RDY while the port sends X_RDY, WTRM or an
       answer hangs both ends or is answered R_OK and then dropped.
     - serious
     - The port sends SYNC to it: from XMIT_READY through XMIT_DONE, in
       XMIT_WAIT the WTRM counts as SYNC, and in RECV_ANSWER a frame Dword
       ends the earlier answer.
     - Bench run ``not_ready``, a frame sent without R_RDY in each of the
       three states.
     - covered now
   * - L10
     - "Taken" was defined at the pins, which the core cannot see, and no
       rule paired a result with its frame.
     - moderate
     - A frame is taken when its SOF meets the open receive window; other
       frames never reach the buffer. An answer still due to a frame given
       up on in RECV_WAIT is dropped, and no frame is taken until it comes.
     - Bench run ``not_ready``, its frames sent without R_RDY.
     - covered now
   * - L11
     - The rule said every answer is the frame engine's result, where a
       Data FIS gets the destination's.
     - moderate
     - Reworded: the frame engine's check for a non-data FIS, the
       destination's answer for a Data FIS.
     - Bench run ``errors``: R_ERR passed back for a Data FIS both ways.
     - covered now
   * - L12
     - The order between a stored frame and a standing Data FIS request at
       the host port was not stated.
     - moderate
     - The stored frame goes first (Specification, Link control).
     - Not run as a case of its own.
     - open
   * - L13
     - A long frame sent without R_RDY could raise HOLD or set SError.
     - moderate
     - It is never written, so it reaches no high-water mark and sets no
       SError bit.
     - Bench run ``not_ready``: 300 Dwords sent without R_RDY.
     - covered now

Respin for release 2.0
----------------------

Findings G1 to G18 come from a review of the respin's clock structure,
given only the requirements and the changed sections of the Specification
(Units, Clocking with Clock muxes and gates and Modes, Test, and Respin for
release 2.0, as they stood before the fixes below). The review worked
concrete cases through those sections: shift entry and exit with an SRAM
access under way, BIST start after shift, the SRAM clocks at a mode
change, spare cells against scan, and equivalence and LVS with spares and
gates. It found the wrapper's test enable, the banks' capture behaviour,
the synchronizer order in the chains and BIST start under the written rule
sound.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 24 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - G1
     - ``test_mode`` rises or falls during an SRAM write: the test mux and
       the SRAM clock gate switch on unordered paths, so a runt or an
       extra edge can write a word, and on shift exit the enable
       registers still hold scan data. No rule ordered ``test_mode``
       against ``rst_n``, so the claim that the SRAMs keep their contents
       through scan did not hold.
     - serious
     - Specification, Scan: ``test_mode`` changes only with ``rst_n`` low,
       ``test_clk`` stopped low and ``bist_mode`` low, ``rst_n`` stays low
       for 16 core cycles after it falls, and the buffers count as empty
       after reset. The claim is dropped.
     - No run stages a mode change under traffic.
     - open
   * - G2
     - If the collars had a synchronous reset or none, ``BIST_EN`` would be
       unknown after power-up in func, where their clock is stopped.
     - serious
     - The collar registers have the asynchronous ``rst_n`` reset, so
       ``BIST_EN`` is low from reset without a clock.
     - The four-state reset check of ``make signoff`` on the RTL and the
       final netlist; passed on the respin layout of commit aa03ef6
       (Respin result record).
     - covered now
   * - G3
     - In bist mode timing reads ``DOUT`` from ``B_CLK`` while the macro
       reads on ``B_BIST_CLK``; their arrival difference moves the real
       setup and hold at the compare registers.
     - serious
     - Both pins are on ``clk_core`` in bist mode, one behind the BIST
       clock mux and gate, the other behind the BIST clock gate. Their
       arrival difference at each SRAM port is reported and bounded by
       the read data's slack: a later BIST clock must leave setup slack,
       an earlier one hold slack.
     - ``make sram-clock-pairs`` on the hand-off parasitics, with a bad
       case that must fail (``make sram-clock-pairs-bad``). On the layout
       of commit aa03ef6 (the release 2.0 candidate's build), the BIST
       clock arrived 1.144 ns earlier to 0.016 ns later than the
       functional one at the slow corner and up to 0.511 ns earlier at
       the fast one; the least margin left was 0.893 ns (fast corner),
       all 20 ports pass.
     - covered now
   * - G4
     - The BIST clock muxes switch with the SRAM gate open, so a glitch at
       the mux output reaches the pin.
     - minor
     - ``bist_mode`` changes only with ``rst_n`` low, which holds every
       SRAM enable low. Whether the macro ignores a runt with its enables
       low is not stated in its views.
     - Not run.
     - open
   * - G5
     - The text said banks with the port reset have their gates opened by
       it, and that the descriptor gates stay closed in bist mode; both
       cannot hold.
     - minor
     - Reworded: no gated bank takes the synchronous port reset, and the
       descriptor gates' enable is low under ``port_reset``.
     - Sign-off's constrained and slack checks in bist mode.
     - planned
   * - G6
     - A gate that opens on one condition misses a bank bit that changes
       on another, and an enable from a register without reset gives an
       unknown clock.
     - minor
     - Each gated bank changes only on its enable, and its enable comes
       from reset registers (Specification, Clock muxes and gates).
     - The chip bench's twelve runs and the unit benches pass on the
       gated RTL. A proof of each gated bank against an enable mux was not
       run.
     - planned
   * - G7
     - A crossing source behind a gate and a synchronous reset of one
       domain could give a torn read of a marker entry.
     - note
     - The marker entries take no synchronous reset, and a closed gate
       holds the source still.
     - Sign-off's crossings check.
     - planned
   * - G8
     - Registers and pins are left unclocked on purpose in some modes
       (BIST logic in func, SRAM pins in shift, spare flops).
     - minor
     - The constraints check fails only an endpoint that no mode times,
       and sign-off's constrained check judges each mode.
     - ``make check-constraints``; sign-off's constrained check.
     - planned
   * - G9
     - Bist-mode crossings at the SRAMs (a ``clk_core`` read port into a
       transmit-clock register, receive-clock registers into a
       ``clk_core`` write port).
     - minor
     - Listed in the sign-off configuration as crossings of bist mode
       whose pins carry nothing there.
     - Sign-off's crossings check.
     - planned
   * - G10
     - Spare flops with tied clock and reset, outside the chains, can't be
       used by a metal-only ECO without a clock and reset of the right
       domain, and their faults are untestable.
     - minor
     - The mix, names, placement and the stage at which spares enter the
       flow are given in the Specification (Respin for release 2.0,
       Floorplan). A trial ECO on a spare was not made.
     - ``make check-spares``.
     - open
   * - G11
     - Equivalence and LVS see spares, tie cells and lock-up latches that
       the RTL lacks.
     - minor
     - The proof takes the scan outputs off and holds ``scan_en`` and
       ``test_mode`` at 0; spares have no load. LVS reads the final
       database's netlist.
     - ``make equivalence-routed``; sign-off's equiv, rtl and lvs checks.
     - planned
   * - G12
     - Enabling the SRAMs only on an access would lower the composed
       virus below the requirement's every-SRAM-busy load.
     - serious
     - The SRAM enables are unchanged (they were already per access),
       and the composed virus keeps every SRAM port busy in every cycle of
       its windows.
     - ``make ir-virus``.
     - planned
   * - G13
     - The power target did not follow from the stated saving, and 5.2 mW
       of the workload was unexplained.
     - minor
     - Derived again: 112 mW needs 14.4 mW off the clock and register
       power; the 5.2 mW are the SRAMs' instance power, the PHYs and the
       pads.
     - Sign-off's power check and goal.
     - planned
   * - G14
     - The hold and area targets did not add up as written.
     - minor
     - Derived again by class and by source (Specification, Respin for
       release 2.0, Targets).
     - ``make respin-measure``; sign-off's placement figures.
     - planned
   * - G15
     - The modes table lists fewer clocks than the clocks table defines
       for shift and bist, and does not say where ``tx_clk_out`` is taken.
     - note
     - Not changed in this respin.
     - Not run.
     - open
   * - G16
     - In capture, the read data registers take a stopped SRAM's output
       and the first receive registers take asynchronous PHY data.
     - note
     - No pattern generation is in scope; the scan flush check shifts
       only.
     - Not run.
     - open
   * - G17
     - BIST on the final netlist had not been shown.
     - note
     - Sign-off's gate-level check runs the bench, ``bist_pass`` and
       ``bist_fail`` among its runs, on the synthesized and the final
       netlist.
     - Sign-off's gatesim check; 24 of 24 passed on the respin layout of
       commit aa03ef6 (Respin result record).
     - covered now
   * - G18
     - No density or region figures were given, and utilization falls in
       the fixed outline.
     - note
     - The Specification's Floorplan subsection of the respin gives the
       density and regions.
     - ``make check-floorplan``; passed on the respin layout of commit
       aa03ef6 (Respin result record).
     - covered now
