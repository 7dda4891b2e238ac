Protocol model
==============

The forwarding rules of the multiplier are checked in a Murphi model
(``model/forwarding.m``) before the link control and switch RTL is frozen.
The model holds the host, two drives and the multiplier with its host port
and two drive ports, and it runs at the smallest sizes at which requests
collide: the host sends two FISes, each drive one to three, and each port
queues one FIS each way, plus the reserved entry of a drive port. You run
it with ``make model``, which needs the Debian package ``rumur``.

The model
---------

Each of the three links (the host link and drive links 0 and 1) carries
messages in both directions, each direction through a FIFO of two places.
A message is X_RDY, R_RDY, a whole frame, R_OK or R_ERR. A frame carries the
FIS number, the port field and two flags, one for a damaged payload and one
for a CRC that will fail at the receiver. Each link end is a state machine
with the phases idle, X_RDY sent, waiting for the answer, receiving and (in
the multiplier only) holding a cut-through frame. A message that arrives in
a phase that does not expect it is an error.

The upper end of each link is the Serial ATA host end (the host on the host
link, the multiplier on a drive link) and the lower end is the device end.
The multiplier's storage is one host receive slot (the host FIS whose port
field is known but whose drive port has no room yet), a transmit queue and
a receive queue for each drive port, a host transmit buffer of one place
that both drive ports share, and the cut-through frame held at a port while
its destination link is won. A drive's non-data FIS moves from its port's
receive queue into the host transmit buffer as soon as that buffer is
empty, which frees the entry, also while the host link is held. When both
ports have a FIS ready, either can go first. The FIS stays in the host
transmit buffer, with its retry count, until the host answers R_OK.

The following rules of the specification are modelled.

- A non-data FIS is taken whole, answered R_OK or R_ERR from the
  multiplier's own check, and from then on owned by the multiplier. It is
  kept until the far end answers R_OK and sent again after R_ERR. After
  ``RETRY_LIMIT`` R_ERR answers it is dropped and the loss is recorded.
- A Data FIS is held at its source port until its destination link is
  granted, then sent on with the port field written (upstream) and with a
  bad CRC kept bad. The far end's answer is passed back to the source. The
  multiplier keeps no copy of a Data FIS and never sends one again.
- A host FIS for a drive that is not ready is answered R_ERR at once and
  never queued.
- The host gives a Data FIS up after R_ERR, as a Serial ATA host does, and
  sends a non-data FIS again. The model's drives send a Data FIS again
  after R_ERR. A real drive does not, and this is a choice of the
  model that keeps a drive's Data FIS in play, not a rule of the
  multiplier.
- A host non-data FIS moves to its drive's transmit queue as soon as that
  queue has room. A host Data FIS for a drive waits until every earlier FIS
  for that drive has been delivered or dropped.
- A host Data FIS that waits for its drive link holds the host link (the
  host is held with HOLD). Meanwhile the drive port takes the drive's FISes
  into its free queue entries and then into one reserved entry, which is
  open while a host Data FIS waits at the host port for that drive, the
  drain of earlier FISes for that drive included. The host Data FIS is
  ended with R_ERR only when the drive port holds a Data FIS from the
  drive, has seen the drive's X_RDY with no entry left, or goes down, or
  when the hold watchdog expires.
- On an X_RDY collision the host end yields and keeps its FIS, and the
  device end ignores the other X_RDY. A collision never counts against the
  retry limit.
- A port answers X_RDY only while it has room: the multiplier's host port
  needs an empty receive slot, a drive port a free entry in its receive
  queue. As the device end of the host link, the multiplier answers the
  host's X_RDY first after a frame of its own, also while a drive Data FIS
  waits to be cut through to the host. Otherwise it sends X_RDY rather
  than answering the host's X_RDY while it has a frame ready for the host.
- A host link reset clears every link, every port of the multiplier and
  every drive, and every FIS owned at that moment is flushed.

Host and drives follow the command protocol, in which one data phase is
open at a time, so at most one Data FIS for a drive is in hand either way.
With ``OUTSIDE_PROTOCOL`` set to 1 that limit is lifted, and a drive can
send a Data FIS while the host sends it one.

The host learns from the R_ERR that ends its Data FIS why it was ended,
and the model records that reason with the FIS.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - recorded as
     - the host Data FIS was ended because
   * - failed
     - a bit error hit it on either link
   * - refused
     - its drive port was not ready when it arrived
   * - displaced
     - the drive port holds a Data FIS from the drive (fallback row 4)
   * - displaced by overflow
     - the drive's X_RDY found every entry taken, the reserved one
       included (fallback row 3, the 32-cycle ending)
   * - lost to its port going down
     - its drive port went down while it waited
   * - ended by the watchdog
     - the hold watchdog expired
   * - lost to a collision alone
     - any other reason, which is an error

A drive port link reset (the drive pulled, its power switched off in the
drive power register, or the port disabled with SControl DET=1) is one
nondeterministic event,
allowed ``PORT_DOWNS`` times in a run, at any time after the port came up.
The port, its link and the drive are cleared in one step, and the port
stays down for the rest of the run. Every FIS that the drive or the port
held, and a host FIS waiting in the host receive slot for that port, is
lost to the port going down. A host Data FIS waiting for the port is ended
with R_ERR in the same step, whatever phase the drive link was in. A Data
FIS from the drive that is on its way to the host is ended with a bad CRC,
and the host's answer to it is discarded. A drive FIS already in the host
transmit buffer is still sent.

The hold watchdog is abstracted to one nondeterministic event. It may end a
waiting host Data FIS with R_ERR once a non-data FIS from its drive has
failed its CRC at the drive port while the host Data FIS waited, and only
until the drive port raises X_RDY for that Data FIS. A drive that follows
the protocol and makes no error can therefore never set it off.

Faults and choices are nondeterministic: which FIS a source issues (data or
non-data, to which drive), when drive 1's link comes up, a bit error on any
frame as it is sent (up to ``BIT_ERRORS`` in a run), the host link reset (up
to ``HOST_RESETS``), a drive port link reset (up to ``PORT_DOWNS``), the
watchdog expiry, and which drive the host port serves first. Collisions
are not a separate event. They are every order of events in which both ends
of a link send X_RDY before each sees the other's.

What it checks
--------------

==================  ==========================================================
property            how the model checks it
==================  ==========================================================
ownership           Every FIS that is not finished is held by exactly one
                    party, its source or the multiplier, and a finished FIS
                    by none. A FIS is dropped only after ``RETRY_LIMIT``
                    R_ERR answers. The host gives a Data FIS up only for one
                    of the reasons in the table above. A Data FIS is
                    displaced only with ``OUTSIDE_PROTOCOL``, displaced by
                    overflow only by a drive that sends more FISes than its
                    port has entries, and a FIS is lost to a port going down
                    only with ``PORT_DOWNS``. Any other loss is a FIS lost to
                    a collision alone. Nothing is ever queued for a drive
                    that is not ready.
data                A FIS accepted with R_OK has no damaged payload, carries
                    the right port field (the destination drive going down,
                    the source drive going up) and reaches the right end.
order               A receiver never takes a FIS numbered lower than the last
                    one it took from the same source, so FISes between one
                    pair of ends are never reordered or duplicated. No FIS
                    from before a host link reset reaches either end after it.
deadlock            No reachable state is stuck (the checker's deadlock
                    detection), and from every reachable state a state in
                    which every FIS in hand is finished can still be reached
                    (a liveness property). Two links that wait on each other
                    fail both.
==================  ==========================================================

Sizes and runs
--------------

``make model`` runs the model at six sizes, each as its own checker
program, and fails if any of them reports an error or runs past five
minutes. The figures below are from one ``make model`` run with two threads
(``MODEL_THREADS=2``, the default in the make include) on the project
machine while other jobs shared it. Drive 1 is up from the start unless the
table says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - host FISes
     - drive FISes (0, 1)
     - other sizes
     - states
     - rules fired
     - check time
   * - ``reset``
     - 2
     - 1, 1
     - 1 bit error, 1 host reset
     - 2,883,795
     - 10,604,724
     - 154 s
   * - ``retries``
     - 2
     - 1, 1
     - 2 bit errors
     - 2,770,900
     - 9,610,420
     - 148 s
   * - ``queues``
     - 2
     - 2, 1
     - no bit error
     - 895,674
     - 3,371,649
     - 49 s
   * - ``outside``
     - 2
     - 1, 1
     - 1 bit error, drive 1 up late, ``OUTSIDE_PROTOCOL``
     - 2,177,886
     - 7,487,536
     - 108 s
   * - ``window_overflow``
     - 2
     - 3, 1
     - no bit error
     - 1,927,899
     - 7,500,317
     - 124 s
   * - ``port_down``
     - 2
     - 1, 1
     - 1 bit error, 1 drive port link reset
     - 1,660,106
     - 7,449,805
     - 94 s

Every run uses a queue depth of one, with the reserved entry on top, a host
transmit buffer of one place, and a retry limit of 2 R_ERR answers. The
product uses four, and two are enough to reach the drop. A state takes 500
bits. Each program also takes about a minute to compile. Most of each check
time after the search is spent proving the liveness property, which the
checker does on one thread.

The sizes were cut down to stay under five minutes. In a trial of the six
runs at once, on the loaded machine, ``queues`` with one bit error, and
``reset``, ``retries``, ``window_overflow`` and ``port_down`` with drive 1
coming up late, were still searching or proving liveness after about 290 s,
when the trial was stopped. So ``queues`` has no bit error, drive 1 is up
from the start in those four runs, and the late drive 1 is covered by
``outside`` only. In a separate run, ``queues`` with one bit error passed
with 3,350,488 states in 267 s, too close to the limit to be part of
``make model``. As a result no run combines a host link reset with two
bit errors or with a full drive queue, no run has a bit error while a drive
queue is full, and drive 1 never sends more than one FIS.

The ``outside`` run lets a drive send a Data FIS while a host Data FIS for
it is in hand. It passes: the host Data FIS is ended and given up, which
the model records as displaced, not as a collision loss, and nothing is
duplicated, reordered or stuck. ``reach_displaced`` below shows that the
run reaches that case.

The ``window_overflow`` run has drive 0 send three FISes, the size at which
a drive outruns its entries while drive 1's FIS takes the host transmit
buffer. It passes with every property checked: the host Data FIS ended by
the 32-cycle fallback is displaced by overflow, and after it nothing is
lost to a collision, duplicated, reordered or stuck. ``reach_overflow``
shows that the run reaches that ending.

The ``port_down`` run lets either drive port go down once, at any time after
it came up. It passes: a host Data FIS waiting for that port is ended with
R_ERR, what the port and its drive held is lost to the port going down and
nothing else is lost, and the other drive's traffic is never stuck.
``reach_port_down`` shows that a waiting host Data FIS is ended this way.
The watchdog may expire in every run with a bit error, which can hit a
drive FIS in the window, and ``reach_watchdog`` shows that it does.

What it leaves out
------------------

The model is at frame level. It leaves out HOLD and HOLDA flow control,
Dword timing and the buffer fill level (a port's room is counted in whole
FISes), CONT and ALIGN, scrambling, the CRC arithmetic (replaced by the two
flags), SYNC and DMAT aborts and SYNC in place of an answer, bit errors on
primitives, port 15 and the control registers (SError included), drives 2
and 3, a drive port that comes up again after a link reset, and timeouts in
host software.
Primitives are never lost or damaged. A non-data FIS passes to the
multiplier in the step in which the multiplier sends R_OK, before the source
has seen the R_OK. The host's view of a port's state (SStatus) is taken
directly from the model. The pipeline of the switch and link control is not
modelled cycle by cycle. A drive X_RDY that finds no entry while a host Data
FIS waits ends that FIS at once, without the 32-cycle wait, which makes the
model end a host Data FIS sooner than the chip. The host transmit buffer
holds one FIS instead of four. The watchdog's count is not modelled, only
the cases in which it may expire. A drive that never answers the
multiplier's X_RDY, the other case that the watchdog covers, is left out,
because every drive end of the model answers X_RDY when it has no frame of
its own to send. So is the drop of a host non-data FIS that the watchdog
ends while it waits for room at such a drive. The host's turn has no
length in the model: after a frame of its own the host port always answers
the host's X_RDY first, where the chip waits for it 4 core cycles, or 48
after a collision that the host lost (Specification, Link control). The
model's host port, like the chip's, takes a host FIS only while it holds
none.

What it found and what was decided
----------------------------------

The first run of the design stopped on a fault in the model itself (a
source read the state of a non-data FIS after handing it over). The model was
corrected. When the host was changed to give a Data FIS up after R_ERR, a
run stopped on the model again: a host Data FIS refused while drive 1 was
down reached the host as R_ERR after drive 1 had come up, and counted as
lost to a collision. The model now records why each R_ERR for a host Data
FIS was sent. The runs of broken variants below found the cases that the
rules must close, and writing the model forced the following decisions. Each is settled here as a rule for the
switch and link control.

#. A host Data FIS that finds its drive busy must wait, held, rather than
   be ended with R_ERR. The rule of the first release ended it whenever the
   drive link was busy the other way, and rested on the host sending it
   again. With a host that gives a Data FIS up after R_ERR, as Serial ATA
   hosts do, that rule loses the FIS without a single bit error (variant 7).
#. While a host Data FIS waits for a drive, that drive's port must still
   take the drive's FIS when its queue is full, so it has one reserved
   entry. Without it the drive's X_RDY cannot be answered and the host Data
   FIS has to be ended, which loses it (variant 8).
#. The host Data FIS must still be ended when the drive port holds a Data
   FIS from the drive, and when the drive's X_RDY finds no entry left, the
   reserved one included. Without the first, the model deadlocks once a
   drive sends a Data FIS in the window (variant 4): each Data FIS holds its
   own link while it waits for the other's. Without the second it deadlocks
   when drive 0 sends a third FIS after the reserved entry is taken
   (variant 6): the host's Data FIS for drive 0 is held at the host port,
   drive 0's FISes wait in the full queue for the host link, and drive 0's
   X_RDY, which its port cannot answer, keeps the port from sending.
#. A drive that raises X_RDY again right after its FIS went into the
   reserved entry wins the collision, and its FIS is taken if an entry is
   still free. If none is, the second ending case applies and the host
   loses the command (run ``window_overflow``). The rule therefore protects
   the host Data FIS against as many drive FISes as the port has free
   entries, plus one. The limit stands in this release, because a drive
   that follows the command protocol does not send that many FISes
   unsolicited while a data phase is open (Specification, section Data
   FISes), so only a faulty drive reaches it.
#. A host Data FIS for a drive is sent on only when that drive's transmit
   queue is empty, so it never overtakes an earlier FIS for the same drive.
   It waits at the host port, with the host link held, while the queue
   drains.
#. The multiplier, as device end of the host link, does not answer the
   host's X_RDY while it has a frame ready for the host. It sends X_RDY and
   wins the collision instead, as the collision rule of the Serial ATA link
   layer gives the device end, and as a host expects. This rule stands in
   this release, and its cost is an open item. While the drives keep a
   frame ready for the host, for example four drives streaming reads, the
   host's X_RDY is answered only when none is ready, so host writes and
   commands can be starved for as long as the reads go on. Neither the
   model, which has no measure of time, nor any bench run checks how long
   the host waits.
#. A drive Data FIS is sent on to the host only after every FIS queued from
   that drive has gone up, to keep order from each drive.
#. The host end of a link that yields a collision keeps its FIS, raises
   X_RDY again after the other frame, and counts nothing against the retry
   limit.
#. A host link reset must flush the drive ports. Without it an old status
   FIS reached the host after the reset.

Broken variants
---------------

Each variant changes one rule (the constant ``VARIANT`` in the model), and
``make model-broken`` checks that the model fails on it for the stated
reason. The design value is 0, so the model file itself always holds the
design. R and S numbers refer to the table in Design review.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - error found
     - states
   * - 1 (``broken_local_ok``)
     - The multiplier drops a FIS that it answered R_OK when the far end
       answers R_ERR (the original case of R1).
     - every FIS in hand has exactly one owner (a status FIS hit by a bit
       error on the host link)
     - 11,692
   * - 2 (``broken_collision_count``)
     - A lost collision counts against the retry limit.
     - a FIS is lost only after the retry limit of R_ERR answers
     - 79,047
   * - 3 (``broken_reset_keeps_drive_fis``)
     - A host link reset keeps the drive ports' receive queues.
     - a FIS from before a host link reset was delivered after it
     - 1,928
   * - 4 (``broken_no_fallback``)
     - A host Data FIS is never ended with R_ERR (run with
       ``OUTSIDE_PROTOCOL``, without bit errors or resets).
     - deadlock: the host's Data FIS for drive 1 and drive 1's Data FIS for
       the host each hold their link
     - 16,034
   * - 5 (``broken_crc_regenerated``)
     - A cut-through frame that arrived with a bad CRC is sent on with a
       good one.
     - a damaged FIS was accepted
     - 1,828
   * - 6 (``broken_narrow_fallback``)
     - The host Data FIS is not ended when the drive's X_RDY finds no entry
       left (run with three FISes from drive 0).
     - deadlock, as in decision 3
     - 389,132
   * - 7 (``broken_old_rule``)
     - The rule of the first release: a host Data FIS is ended with R_ERR
       whenever its drive link is busy the other way (run without bit
       errors and with drive 1 up from the start).
     - no FIS is lost to a collision alone (a host Data FIS for drive 1
       ended because drive 1 had raised X_RDY for a non-data FIS)
     - 7,092
   * - 8 (``broken_no_reserved_entry``)
     - The drive port has no reserved entry (run with two FISes from drive
       0).
     - no FIS is lost to a collision alone
     - 284,361
   * - 9 (``broken_port_down_hangs``)
     - A host Data FIS that waits for a drive port is not ended when that
       port goes down (run with ``PORT_DOWNS`` = 1, without bit errors or
       resets).
     - deadlock: the host link stays held for a drive port that is down
     - 19,261

The state counts here and below are from one ``make model-broken`` run
with two threads. They differ from run to run, because the threads search
in parallel and stop at the first error. Variants 4 and 6
deadlock only with a drive outside the protocol and with a third FIS from
drive 0, so each runs at the size that reaches its case.

``make model-broken`` also runs the design at sizes that show that each new
case is reached. Each of these is expected to fail.

.. list-table::
   :header-rows: 1

   * - run
     - sizes
     - error found
     - states
   * - ``reach_reserved_entry``
     - as ``queues``, with ``REACH`` = 1
     - case reached: a drive FIS in the reserved entry
     - 304,203
   * - ``reach_displaced``
     - as ``outside``, with ``REACH`` = 2
     - case reached: a host Data FIS displaced by a drive Data FIS
     - 36,219
   * - ``reach_bit_error``
     - as ``retries``, with ``REACH`` = 3
     - case reached: a host Data FIS given up after a bit error
     - 21,720
   * - ``reach_overflow``
     - as ``window_overflow``, with ``REACH`` = 4
     - case reached: a host Data FIS displaced by overflow
     - 487,590
   * - ``reach_port_down``
     - as ``port_down``, with ``REACH`` = 5
     - case reached: a waiting host Data FIS ended by its port going down
     - 2,637
   * - ``reach_watchdog``
     - as ``retries``, with ``REACH`` = 6
     - case reached: a host Data FIS ended by the watchdog
     - 34,280
   * - ``reach_host_turn``
     - as ``retries`` without bit errors, with ``REACH`` = 7
     - case reached: the host port answers the host's X_RDY with a frame of
       its own waiting
     - 51,963

Bench cases from the model
--------------------------

Each counterexample and each rule above becomes a case for the top-level
testbench. The runs named are those of the bench. These cases are planned,
and none has yet been seen to pass.

#. R_ERR after the multiplier's own R_OK, both ways: a Register H2D to a
   drive that answers R_ERR, and a status FIS from a drive to a host that
   answers R_ERR. The FIS must arrive again, once, after each R_ERR, and
   after four R_ERR answers it is dropped and SError E is set (``errors``).
#. A lost collision during retries: a drive that answers R_ERR three times
   and also wins an X_RDY collision against the resend. The FIS must still
   be delivered on the fourth try, with no SError E (``collision``).
#. A host Data FIS for drive 1 whose X_RDY to drive 1 meets drive 1's X_RDY
   for a status FIS. The host must be held with HOLD and never see R_ERR,
   the status FIS must reach the host, and the Data FIS drive 1, each once
   (``collision``).
#. The reserved entry: drive 0's receive queue full of status FISes waiting
   for the host link, a host Data FIS for drive 0 held at the host port,
   then drive 0 raising X_RDY again. Drive 0's FIS must be answered R_OK
   into the reserved entry, the host Data FIS must then reach drive 0, and
   every frame must complete. Drive 0 raising X_RDY once more with no entry
   free must end the host Data FIS with R_ERR after 32 core cycles and set
   SError bit 10 (P) in drive 0's PSCR (``collision``).
#. A drive outside the protocol: a host Data FIS for drive 1 while drive 1
   sends a Data FIS to the host. The host's frame ends with R_ERR, SError bit
   10 (P) is set in drive 1's PSCR, and drive 1's frame reaches the host
   once (``collision``).
#. Order to one drive: a Register H2D and then a Data FIS to the same drive,
   with the Register H2D answered R_ERR once. The Data FIS must wait and
   arrive second (``errors``).
#. Order from one drive: a status FIS and then a Data FIS from one drive
   while the host link is busy. They must reach the host in that order with
   the drive's port number in the port field (``workload`` or ``errors``).
#. A bit error in a host Data FIS on the host link. It must leave with an
   inverted CRC, the drive answers R_ERR and the host sees R_ERR
   (``errors``).
#. A host FIS for a drive that is not ready is answered R_ERR at once, and a
   FIS for another drive right behind it goes through (``not_ready``).
#. A host link reset while drive status FISes wait in their ports. None of
   them may reach the host after the reset (``resets``).
