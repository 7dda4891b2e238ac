-- FIS forwarding through the port multiplier

-- The model is at frame level. A link carries messages in each direction
-- through a FIFO of two places (X_RDY, R_RDY, a whole frame, R_OK, R_ERR),
-- which is enough because no end has more than two messages outstanding.
-- Left out: HOLD and HOLDA flow control, Dword timing, CONT, ALIGN,
-- scrambling, CRC arithmetic (a frame carries a damaged flag and a bad-CRC
-- flag instead), SYNC and DMAT aborts, errors on primitives, port 15,
-- drives 2 and 3, a drive port coming up again after a link reset, and any
-- timeout of host software. Primitives are never lost, and the host reads
-- a port's state (SStatus) straight from the model. Collisions are not a
-- separate event: they are every interleaving in which both ends raise
-- X_RDY before seeing the other one. A host Data FIS held with HOLD at the
-- host port is the host port's CUT phase.

-- Like a real host, the host gives a Data FIS up after R_ERR. Drives and
-- host follow the command protocol, so at most one Data FIS for a drive is
-- in hand at a time, either way, unless OUTSIDE_PROTOCOL is 1.

const
  HOST_FISES: 2;
  DRIVE0_FISES: 1;
  DRIVE1_FISES: 1;
  QUEUE_DEPTH: 1;
  RETRY_LIMIT: 2;
  BIT_ERRORS: 1;
  HOST_RESETS: 1;
  PORT_DOWNS: 0;
  CHANNEL_DEPTH: 2;

  -- 1 holds drive 1's link down until a nondeterministic moment
  DRIVE1_LATE: 1;

  -- 1 lets a drive send a Data FIS while a host Data FIS for it is in hand
  OUTSIDE_PROTOCOL: 0;

  -- 1 to 7 turn one case into an error, to show that a run reaches it
  REACH: 0;

  -- 0 is the design, any other value a broken variant that must fail
  VARIANT: 0;

  FIS_COUNT: HOST_FISES + DRIVE0_FISES + DRIVE1_FISES;

type
  FisIndex: 0..FIS_COUNT - 1;
  SeqMark: 0..FIS_COUNT;
  DriveIndex: 0..1;
  LinkIndex: 0..2;
  Side: enum { UPPER, LOWER };
  FisKind: enum { NONDATA, DATA };
  FisStatus: enum { UNUSED, AT_SOURCE, AT_MUX, DELIVERED, LOST, REFUSED, FLUSHED,
                    FAILED, DISPLACED, OVERFLOWED, PORT_LOST, WATCHDOG_ENDED,
                    ABANDONED };
  -- why a host Data FIS was last answered R_ERR
  Cause: enum { NO_CAUSE, BIT_ERROR, DRIVE_DATA, NOT_READY, OVERFLOW, PORT_DOWN,
                WATCHDOG };
  MessageKind: enum { M_XRDY, M_RRDY, M_FRAME, M_ROK, M_RERR };
  EndPhase: enum { IDLE, CHECK_READY, WAIT_ANSWER, RECEIVE, CUT };

  Fis: record
    status: FisStatus;
    kind: FisKind;
    drive: DriveIndex;
    epoch: 0..HOST_RESETS;
    rerr: 0..RETRY_LIMIT;
    lost_collisions: 0..RETRY_LIMIT;
    delivered: boolean;
    cause: Cause;
  end;

  Message: record
    kind: MessageKind;
    fis: FisIndex;
    port: DriveIndex;
    damaged: boolean;
    crc_bad: boolean;
  end;

  Channel: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH - 1] of Message;
  end;

  LinkEnd: record
    phase: EndPhase;
    xrdy_seen: boolean;
    out: Message;
    out_cut: boolean;
    held: Message;
  end;

  -- the last place is a drive port's reserved entry
  Queue: record
    count: 0..QUEUE_DEPTH + 1;
    entry: array [0..QUEUE_DEPTH] of FisIndex;
  end;

var
  fis: array [FisIndex] of Fis;

  -- messages travelling towards each end, and the ends
  channel: array [LinkIndex] of array [Side] of Channel;
  link_end: array [LinkIndex] of array [Side] of LinkEnd;

  -- multiplier storage
  staging: FisIndex;
  down: array [DriveIndex] of Queue;
  up: array [DriveIndex] of Queue;
  host_tx: FisIndex;

  -- a drive FIS failed its CRC while a host Data FIS waited for the drive
  stalled: array [DriveIndex] of boolean;

  -- the host port sends a cut-through frame whose drive port went down
  orphan: boolean;

  -- the last frame on the host link was the host port's own
  host_port_sent: boolean;

  -- the host port has answered the host's X_RDY with a frame of its own
  -- waiting, kept only in the run with REACH = 7
  host_turn_taken: boolean;

  -- sources
  host_current: FisIndex;
  host_issued: 0..HOST_FISES;
  drive_current: array [DriveIndex] of FisIndex;
  drive_issued: array [DriveIndex] of 0..FIS_COUNT;
  ready: array [DriveIndex] of boolean;
  gone: array [DriveIndex] of boolean;

  -- receivers, last sequence mark seen from each source
  seen_at_drive: array [DriveIndex] of SeqMark;
  seen_at_host: array [DriveIndex] of SeqMark;

  epoch: 0..HOST_RESETS;
  resets_left: 0..HOST_RESETS;
  downs_left: 0..PORT_DOWNS;
  bit_errors_left: 0..BIT_ERRORS;

-- Helpers

function other(s: Side): Side;
begin
  if s = UPPER then
    return LOWER;
  endif;
  return UPPER;
end;

function is_host_fis(f: FisIndex): boolean;
begin
  return f < HOST_FISES;
end;

function source_drive(f: FisIndex): DriveIndex;
begin
  return (f < HOST_FISES + DRIVE0_FISES ? 0 : 1);
end;

function drive_budget(d: DriveIndex): 0..FIS_COUNT;
begin
  return (d = 0 ? DRIVE0_FISES : DRIVE1_FISES);
end;

function link_up(l: LinkIndex): boolean;
begin
  return l = 0 | ready[l - 1];
end;

function is_mux_end(l: LinkIndex; s: Side): boolean;
begin
  return (l = 0 & s = LOWER) | (l != 0 & s = UPPER);
end;

function primitive(k: MessageKind): Message;
var m: Message;
begin
  undefine m;
  m.kind := k;
  return m;
end;

function answer(ok: boolean): Message;
begin
  if ok then
    return primitive(M_ROK);
  endif;
  return primitive(M_RERR);
end;

function clean_frame(f: FisIndex; port: DriveIndex): Message;
var m: Message;
begin
  m.kind := M_FRAME;
  m.fis := f;
  m.port := port;
  m.damaged := false;
  m.crc_bad := false;
  return m;
end;

procedure post(l: LinkIndex; s: Side; m: Message);
begin
  if channel[l][s].count = CHANNEL_DEPTH then
    error "link channel overflow";
  endif;
  channel[l][s].slot[channel[l][s].count] := m;
  channel[l][s].count := channel[l][s].count + 1;
end;

procedure pop(l: LinkIndex; s: Side);
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i + 1 < CHANNEL_DEPTH then
      channel[l][s].slot[i] := channel[l][s].slot[i + 1];
    endif;
  endfor;
  undefine channel[l][s].slot[CHANNEL_DEPTH - 1];
  channel[l][s].count := channel[l][s].count - 1;
end;

procedure clear_channel(l: LinkIndex; s: Side);
begin
  channel[l][s].count := 0;
  undefine channel[l][s].slot;
end;

procedure go_idle(l: LinkIndex; s: Side);
begin
  if l = 0 & s = LOWER then
    for d: DriveIndex do
      stalled[d] := false;
    endfor;
  endif;
  link_end[l][s].phase := IDLE;
  undefine link_end[l][s].out;
  undefine link_end[l][s].out_cut;
  undefine link_end[l][s].held;
end;

procedure reset_end(l: LinkIndex; s: Side);
begin
  go_idle(l, s);
  link_end[l][s].xrdy_seen := false;
end;

procedure push(var q: Queue; f: FisIndex);
begin
  if q.count = QUEUE_DEPTH + 1 then
    error "descriptor queue overflow";
  endif;
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure shift(var q: Queue);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure finish(f: FisIndex; s: FisStatus);
begin
  undefine fis[f];
  fis[f].status := s;
end;

-- A drive FIS moves into the empty host transmit buffer at once, unless
-- both drive ports have one ready, when either can go first.
procedure refill_host_tx();
begin
  if isundefined(host_tx) then
    for d: DriveIndex do
      if up[d].count > 0 & up[1 - d].count = 0 then
        host_tx := up[d].entry[0];
        shift(up[d]);
      endif;
    endfor;
  endif;
end;

-- A FIS that the multiplier owns has had a try fail at its far end.
procedure count_failure(f: FisIndex; collision: boolean);
var rerr: 0..RETRY_LIMIT;
begin
  if collision then
    fis[f].lost_collisions := fis[f].lost_collisions + 1;
  else
    fis[f].rerr := fis[f].rerr + 1;
  endif;
  if fis[f].rerr + fis[f].lost_collisions = RETRY_LIMIT then
    rerr := fis[f].rerr;
    finish(f, LOST);
    fis[f].rerr := rerr;
  endif;
end;

procedure failed_try(var q: Queue; collision: boolean);
var f: FisIndex;
begin
  f := q.entry[0];
  count_failure(f, collision);
  if fis[f].status = LOST then
    shift(q);
  endif;
end;

-- Who holds what

function live(f: FisIndex): boolean;
begin
  return fis[f].status = AT_SOURCE | fis[f].status = AT_MUX;
end;

function host_cut_for(d: DriveIndex): boolean;
begin
  return link_end[0][LOWER].phase = CUT & link_end[0][LOWER].held.port = d;
end;

function drive_port_has_room(d: DriveIndex): boolean;
begin
  return up[d].count < QUEUE_DEPTH
       | (VARIANT != 8 & host_cut_for(d) & up[d].count = QUEUE_DEPTH);
end;

-- The old rule of variant 7 ends the host's frame whenever the drive link
-- is busy the other way.
function drive_blocks_host_data(d: DriveIndex): boolean;
begin
  if VARIANT = 7 then
    return link_end[d + 1][UPPER].phase = RECEIVE
         | link_end[d + 1][UPPER].phase = CUT
         | link_end[d + 1][UPPER].xrdy_seen;
  endif;
  return link_end[d + 1][UPPER].phase = CUT
       | (VARIANT != 6
          & link_end[d + 1][UPPER].phase = IDLE
          & link_end[d + 1][UPPER].xrdy_seen
          & !drive_port_has_room(d));
end;

function data_in_hand(d: DriveIndex): boolean;
begin
  for f: FisIndex do
    if live(f) then
      if fis[f].kind = DATA & fis[f].drive = d then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function host_tx_from(d: DriveIndex): boolean;
begin
  if isundefined(host_tx) then
    return false;
  endif;
  return source_drive(host_tx) = d;
end;

-- A drive Data FIS goes up only after every FIS taken before it from that
-- drive.
function sending_cut(l: LinkIndex; s: Side): boolean;
begin
  if link_end[l][s].phase = CHECK_READY | link_end[l][s].phase = WAIT_ANSWER then
    return link_end[l][s].out_cut;
  endif;
  return false;
end;

function mux_up_candidate(d: DriveIndex): boolean;
begin
  return host_tx_from(d)
       | (link_end[d + 1][UPPER].phase = CUT & up[d].count = 0);
end;

function has_candidate(l: LinkIndex; s: Side): boolean;
begin
  if l = 0 & s = UPPER then
    return !isundefined(host_current);
  elsif l = 0 then
    return exists d: DriveIndex do mux_up_candidate(d) endexists;
  elsif s = UPPER then
    return down[l - 1].count > 0 | host_cut_for(l - 1);
  else
    return !isundefined(drive_current[l - 1]);
  endif;
end;

-- After a frame of its own the host port answers the host's X_RDY first,
-- also while a drive Data FIS waits to be cut through to the host.
function host_turn(): boolean;
begin
  return host_port_sent;
end;

function willing(l: LinkIndex; s: Side): boolean;
begin
  if l = 0 & s = LOWER then
    return isundefined(staging);
  elsif l != 0 & s = UPPER then
    return drive_port_has_room(l - 1);
  endif;
  return true;
end;

function source_holds(f: FisIndex): 0..3;
var n: 0..3;
begin
  n := 0;
  if !isundefined(host_current) then
    if host_current = f then
      n := n + 1;
    endif;
  endif;
  for d: DriveIndex do
    if !isundefined(drive_current[d]) then
      if drive_current[d] = f then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function mux_holds(f: FisIndex): 0..9;
var n: 0..9;
begin
  n := 0;
  if !isundefined(staging) then
    if staging = f then
      n := n + 1;
    endif;
  endif;
  if !isundefined(host_tx) then
    if host_tx = f then
      n := n + 1;
    endif;
  endif;
  for d: DriveIndex do
    for i := 0 to QUEUE_DEPTH do
      if i < down[d].count then
        if down[d].entry[i] = f then
          n := n + 1;
        endif;
      endif;
      if i < up[d].count then
        if up[d].entry[i] = f then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function all_finished(): boolean;
begin
  return forall f: FisIndex do !live(f) endforall;
end;

-- Building the frame an end sends

procedure build_out(l: LinkIndex; s: Side);
var d: DriveIndex;
    m: Message;
begin
  if l = 0 & s = UPPER then
    link_end[l][s].out := clean_frame(host_current, fis[host_current].drive);
  elsif l != 0 & s = LOWER then
    -- a drive leaves the port field at 0
    link_end[l][s].out := clean_frame(drive_current[l - 1], 0);
  else
    d := l - 1;
    if down[d].count > 0 then
      link_end[l][s].out := clean_frame(down[d].entry[0], d);
      link_end[l][s].out_cut := false;
    else
      m := link_end[0][LOWER].held;
      if VARIANT = 5 then
        m.crc_bad := false;
      endif;
      link_end[l][s].out := m;
      link_end[l][s].out_cut := true;
    endif;
  endif;
end;

-- Frame arrival at each end

procedure deliver(f: FisIndex; m: Message; var seen: SeqMark);
begin
  if !live(f) then
    error "a FIS that nobody owns was delivered";
  endif;
  if m.damaged then
    error "a damaged FIS was accepted";
  endif;
  if fis[f].epoch != epoch then
    error "a FIS from before a host link reset was delivered after it";
  endif;
  if seen > f then
    error "FISes between one pair of ends were reordered or duplicated";
  endif;
  if fis[f].delivered then
    error "a FIS was delivered twice";
  endif;
  seen := f + 1;
  fis[f].delivered := true;
end;

procedure frame_at_host(m: Message);
var f: FisIndex;
begin
  f := m.fis;
  if m.crc_bad then
    post(0, LOWER, primitive(M_RERR));
  else
    if is_host_fis(f) then
      error "the host received its own FIS";
    endif;
    if m.port != source_drive(f) then
      error "upstream FIS with a wrong port field";
    endif;
    deliver(f, m, seen_at_host[source_drive(f)]);
    post(0, LOWER, primitive(M_ROK));
  endif;
  go_idle(0, UPPER);
end;

procedure frame_at_drive(d: DriveIndex; m: Message);
var f: FisIndex;
begin
  f := m.fis;
  if m.crc_bad then
    post(d + 1, UPPER, primitive(M_RERR));
  else
    if !is_host_fis(f) then
      error "a drive received an upstream FIS";
    endif;
    if m.port != d | fis[f].drive != d then
      error "downstream FIS reached the wrong drive";
    endif;
    deliver(f, m, seen_at_drive[d]);
    post(d + 1, UPPER, primitive(M_ROK));
  endif;
  go_idle(d + 1, LOWER);
end;

procedure frame_at_mux_host_port(m: Message);
var f: FisIndex;
begin
  f := m.fis;
  if !ready[m.port] then
    -- refused at the first Dword, never queued
    fis[f].cause := NOT_READY;
    post(0, UPPER, primitive(M_RERR));
    go_idle(0, LOWER);
  elsif fis[f].kind = DATA then
    link_end[0][LOWER].phase := CUT;
    link_end[0][LOWER].held := m;
  elsif m.crc_bad then
    post(0, UPPER, primitive(M_RERR));
    go_idle(0, LOWER);
  else
    if !isundefined(staging) then
      error "host receive buffer overrun";
    endif;
    staging := f;
    fis[f].status := AT_MUX;
    undefine host_current;
    post(0, UPPER, primitive(M_ROK));
    go_idle(0, LOWER);
  endif;
end;

procedure frame_at_mux_drive_port(d: DriveIndex; m: Message);
var f: FisIndex;
begin
  f := m.fis;
  if fis[f].kind = DATA then
    link_end[d + 1][UPPER].phase := CUT;
    link_end[d + 1][UPPER].held := m;
  elsif m.crc_bad then
    if host_cut_for(d) then
      stalled[d] := true;
    endif;
    post(d + 1, LOWER, primitive(M_RERR));
    go_idle(d + 1, UPPER);
  else
    push(up[d], f);
    refill_host_tx();
    fis[f].status := AT_MUX;
    undefine drive_current[d];
    post(d + 1, LOWER, primitive(M_ROK));
    go_idle(d + 1, UPPER);
  endif;
end;

procedure frame_arrives(l: LinkIndex; s: Side; m: Message);
begin
  if l = 0 & s = UPPER then
    frame_at_host(m);
  elsif l = 0 then
    host_port_sent := false;
    frame_at_mux_host_port(m);
  elsif s = UPPER then
    frame_at_mux_drive_port(l - 1, m);
  else
    frame_at_drive(l - 1, m);
  endif;
end;

-- Answer arrival at each end

procedure source_answered(var current: FisIndex; f: FisIndex; ok: boolean);
begin
  if ok then
    -- a non-data FIS was handed over when the multiplier sent R_OK
    if !isundefined(current) then
      if current = f then
        if fis[f].kind != DATA | !fis[f].delivered then
          error "R_OK reached the source of a FIS that was not delivered";
        endif;
        finish(f, DELIVERED);
        undefine current;
      endif;
    endif;
  elsif isundefined(current) then
    error "R_ERR for a FIS that the source no longer owns";
  elsif current != f then
    error "R_ERR for a FIS that the source no longer owns";
  endif;
end;

procedure pass_back(l: LinkIndex; s: Side; f: FisIndex; ok: boolean);
begin
  if link_end[l][s].phase != CUT then
    error "an answer was passed back to a port that holds no frame";
  endif;
  if link_end[l][s].held.fis != f then
    error "an answer was passed back for the wrong frame";
  endif;
  if l = 0 & !ok then
    fis[f].cause := BIT_ERROR;
  endif;
  post(l, other(s), answer(ok));
  go_idle(l, s);
end;

procedure mux_answered(var q: Queue; f: FisIndex; ok: boolean);
begin
  if ok then
    if !fis[f].delivered then
      error "R_OK for a FIS that was not delivered";
    endif;
    finish(f, DELIVERED);
    shift(q);
  elsif VARIANT = 1 then
    -- local R_OK without ownership: the copy is dropped
    shift(q);
  else
    failed_try(q, false);
  endif;
end;

procedure host_tx_answered(f: FisIndex; ok: boolean);
begin
  if host_tx != f then
    error "an answer arrived for a FIS not in the host transmit buffer";
  endif;
  if ok then
    if !fis[f].delivered then
      error "R_OK for a FIS that was not delivered";
    endif;
    finish(f, DELIVERED);
    undefine host_tx;
  elsif VARIANT = 1 then
    undefine host_tx;
  else
    count_failure(f, false);
    if fis[f].status = LOST then
      undefine host_tx;
    endif;
  endif;
  refill_host_tx();
end;

procedure answer_arrives(l: LinkIndex; s: Side; ok: boolean);
var f: FisIndex;
    d: DriveIndex;
begin
  f := link_end[l][s].out.fis;
  if l = 0 & s = UPPER then
    if !ok & fis[f].kind = DATA then
      -- the host fails the command and does not send the FIS again
      switch fis[f].cause
      case BIT_ERROR:
        finish(f, FAILED);
      case DRIVE_DATA:
        finish(f, DISPLACED);
      case NOT_READY:
        finish(f, REFUSED);
      case OVERFLOW:
        d := fis[f].drive;
        finish(f, OVERFLOWED);
        fis[f].drive := d;
      case PORT_DOWN:
        finish(f, PORT_LOST);
      case WATCHDOG:
        finish(f, WATCHDOG_ENDED);
      else
        if ready[fis[f].drive] then
          finish(f, ABANDONED);
        else
          finish(f, REFUSED);
        endif;
      endswitch;
      undefine host_current;
    elsif !ok & !ready[fis[f].drive] then
      -- the host sees the port down in SStatus and gives the FIS up
      finish(f, REFUSED);
      undefine host_current;
    else
      source_answered(host_current, f, ok);
    endif;
  elsif l != 0 & s = LOWER then
    source_answered(drive_current[l - 1], f, ok);
  elsif l = 0 then
    d := link_end[l][s].out.port;
    if link_end[l][s].out_cut & orphan then
      -- the source port was reset, so the answer goes nowhere
      orphan := false;
    elsif link_end[l][s].out_cut then
      pass_back(d + 1, UPPER, f, ok);
    else
      host_tx_answered(f, ok);
    endif;
  else
    d := l - 1;
    if link_end[l][s].out_cut then
      pass_back(0, LOWER, f, ok);
    else
      mux_answered(down[d], f, ok);
    endif;
  endif;
  go_idle(l, s);
end;

-- Message arrival

procedure message_arrives(l: LinkIndex; s: Side; hit: boolean);
var m: Message;
    frame: Message;
begin
  m := channel[l][s].slot[0];
  pop(l, s);
  switch m.kind
  case M_XRDY:
    if link_end[l][s].phase = IDLE & !link_end[l][s].xrdy_seen then
      link_end[l][s].xrdy_seen := true;
    elsif link_end[l][s].phase = CHECK_READY & s = UPPER then
      -- collision, the host end of a link yields
      if VARIANT = 2 & is_mux_end(l, s) & !link_end[l][s].out_cut then
        failed_try(down[l - 1], true);
      endif;
      go_idle(l, s);
      link_end[l][s].xrdy_seen := true;
    elsif link_end[l][s].phase = CHECK_READY then
      -- collision, the device end of a link wins
    else
      error "X_RDY arrived in a state that does not expect it";
    endif;
  case M_RRDY:
    if link_end[l][s].phase != CHECK_READY then
      error "R_RDY arrived in a state that does not expect it";
    endif;
    frame := link_end[l][s].out;
    if hit then
      frame.damaged := true;
      frame.crc_bad := true;
      bit_errors_left := bit_errors_left - 1;
    endif;
    post(l, other(s), frame);
    link_end[l][s].phase := WAIT_ANSWER;
    if l = 0 & s = LOWER then
      host_port_sent := true;
    endif;
  case M_FRAME:
    if link_end[l][s].phase != RECEIVE then
      error "a frame arrived in a state that does not expect it";
    endif;
    frame_arrives(l, s, m);
  case M_ROK, M_RERR:
    if link_end[l][s].phase != WAIT_ANSWER then
      error "an answer arrived in a state that does not expect it";
    endif;
    answer_arrives(l, s, m.kind = M_ROK);
  endswitch;
end;

-- Start

startstate "power on"
begin
  for f: FisIndex do
    finish(f, UNUSED);
  endfor;
  for l: LinkIndex do
    for s: Side do
      clear_channel(l, s);
      reset_end(l, s);
    endfor;
  endfor;
  undefine staging;
  undefine host_tx;
  orphan := false;
  host_port_sent := false;
  host_turn_taken := false;
  for d: DriveIndex do
    stalled[d] := false;
    gone[d] := false;
    down[d].count := 0;
    undefine down[d].entry;
    up[d].count := 0;
    undefine up[d].entry;
    undefine drive_current[d];
    drive_issued[d] := 0;
    seen_at_drive[d] := 0;
    seen_at_host[d] := 0;
  endfor;
  undefine host_current;
  host_issued := 0;

  -- drive 1 comes up late, so the host can address it while it is down
  ready[0] := true;
  ready[1] := DRIVE1_LATE = 0;

  epoch := 0;
  resets_left := HOST_RESETS;
  downs_left := PORT_DOWNS;
  bit_errors_left := BIT_ERRORS;
end;

-- Sources

ruleset k: FisKind; d: DriveIndex do
  rule "host issues a FIS"
    isundefined(host_current) & host_issued < HOST_FISES
    & (k = NONDATA | OUTSIDE_PROTOCOL = 1 | !data_in_hand(d))
  ==>
  var f: FisIndex;
  begin
    f := host_issued;
    fis[f].status := AT_SOURCE;
    fis[f].kind := k;
    fis[f].drive := d;
    fis[f].epoch := epoch;
    fis[f].rerr := 0;
    fis[f].lost_collisions := 0;
    fis[f].delivered := false;
    fis[f].cause := NO_CAUSE;
    host_current := f;
    host_issued := host_issued + 1;
  end;
end;

ruleset k: FisKind; d: DriveIndex do
  rule "drive issues a FIS"
    ready[d] & isundefined(drive_current[d]) & drive_issued[d] < drive_budget(d)
    & (k = NONDATA | OUTSIDE_PROTOCOL = 1 | !data_in_hand(d))
  ==>
  var f: FisIndex;
  begin
    f := HOST_FISES + d * DRIVE0_FISES + drive_issued[d];
    fis[f].status := AT_SOURCE;
    fis[f].kind := k;
    fis[f].drive := d;
    fis[f].epoch := epoch;
    fis[f].rerr := 0;
    fis[f].lost_collisions := 0;
    fis[f].delivered := false;
    fis[f].cause := NO_CAUSE;
    drive_current[d] := f;
    drive_issued[d] := drive_issued[d] + 1;
  end;
end;

rule "drive 1 link comes up"
  !ready[1] & !gone[1]
==>
begin
  ready[1] := true;
end;

-- Link ends

ruleset l: LinkIndex; s: Side do
  rule "raise X_RDY"
    link_up(l) & !(l = 0 & s = LOWER)
    & link_end[l][s].phase = IDLE
    & has_candidate(l, s)
    & (s = LOWER | !link_end[l][s].xrdy_seen)
  ==>
  begin
    build_out(l, s);
    post(l, other(s), primitive(M_XRDY));
    link_end[l][s].phase := CHECK_READY;
    link_end[l][s].xrdy_seen := false;
  end;

  rule "answer R_RDY"
    link_up(l)
    & link_end[l][s].phase = IDLE
    & link_end[l][s].xrdy_seen
    & willing(l, s)
    & !(s = LOWER & has_candidate(l, s) & !(l = 0 & host_turn()))
  ==>
  begin
    if REACH = 7 & l = 0 & s = LOWER & has_candidate(l, s) then
      host_turn_taken := true;
    endif;
    post(l, other(s), primitive(M_RRDY));
    link_end[l][s].phase := RECEIVE;
    link_end[l][s].xrdy_seen := false;
  end;

end;

-- A frame can meet a bit error as it is sent.
ruleset l: LinkIndex; s: Side; hit: boolean do
  rule "take a message"
    link_up(l) & channel[l][s].count > 0
    & (!hit | (bit_errors_left > 0 & channel[l][s].slot[0].kind = M_RRDY))
  ==>
  begin
    message_arrives(l, s, hit);
  end;
end;

-- The host port picks any drive with an upstream frame ready.
ruleset d: DriveIndex do
  rule "host port raises X_RDY"
    link_end[0][LOWER].phase = IDLE & mux_up_candidate(d)
    & !(host_turn() & link_end[0][LOWER].xrdy_seen & willing(0, LOWER))
  ==>
  begin
    if host_tx_from(d) then
      link_end[0][LOWER].out := clean_frame(host_tx, d);
      link_end[0][LOWER].out_cut := false;
    else
      link_end[0][LOWER].out := link_end[d + 1][UPPER].held;
      link_end[0][LOWER].out.port := d;
      if VARIANT = 5 then
        link_end[0][LOWER].out.crc_bad := false;
      endif;
      link_end[0][LOWER].out_cut := true;
    endif;
    post(0, UPPER, primitive(M_XRDY));
    link_end[0][LOWER].phase := CHECK_READY;
    link_end[0][LOWER].xrdy_seen := false;
  end;
end;

-- Switch

rule "move a host FIS to its drive port"
  !isundefined(staging)
==>
begin
  if down[fis[staging].drive].count < QUEUE_DEPTH then
    push(down[fis[staging].drive], staging);
    undefine staging;
  endif;
end;

-- Both drive ports share the host transmit buffer, which frees their
-- entries while the host link is held.
ruleset d: DriveIndex do
  rule "move a drive FIS to the host transmit buffer"
    isundefined(host_tx) & up[d].count > 0
  ==>
  begin
    host_tx := up[d].entry[0];
    shift(up[d]);
  end;
end;

-- A held host Data FIS waits for its drive, which sends its own non-data
-- FISes into the free entries and the reserved one. A drive Data FIS, or an
-- X_RDY that finds no entry left, would hold the drive link against the
-- host link, so the host Data FIS is ended with R_ERR.
ruleset d: DriveIndex do
  rule "end a host Data FIS that its drive blocks"
    VARIANT != 4 & host_cut_for(d) & drive_blocks_host_data(d)
  ==>
  var f: FisIndex;
  begin
    f := link_end[0][LOWER].held.fis;
    if link_end[d + 1][UPPER].phase = CUT then
      fis[f].cause := DRIVE_DATA;
    elsif up[d].count = QUEUE_DEPTH + 1 then
      fis[f].cause := OVERFLOW;
    endif;
    post(0, UPPER, primitive(M_RERR));
    go_idle(0, LOWER);
  end;
end;

-- The hold watchdog stands for a drive that keeps its link busy without
-- progress. It may expire once a drive FIS has failed its CRC in the window,
-- and only until the drive port raises X_RDY for the held frame.
ruleset d: DriveIndex do
  rule "hold watchdog expires"
    host_cut_for(d) & stalled[d] & !sending_cut(d + 1, UPPER)
  ==>
  var f: FisIndex;
  begin
    f := link_end[0][LOWER].held.fis;
    fis[f].cause := WATCHDOG;
    post(0, UPPER, primitive(M_RERR));
    go_idle(0, LOWER);
  end;
end;

procedure drop_for_port(f: FisIndex);
begin
  if fis[f].delivered then
    finish(f, DELIVERED);
  else
    finish(f, PORT_LOST);
  endif;
end;

-- A drive port link reset (drive pulled, port disabled) clears the port,
-- its link and the drive, and the port stays down for the rest of the run.
-- A frame from the port still on the host link is ended with a bad CRC.
ruleset d: DriveIndex do
  rule "drive link goes down"
    downs_left > 0 & ready[d]
  ==>
  var f: FisIndex;
  begin
    downs_left := downs_left - 1;
    ready[d] := false;
    gone[d] := true;
    for s: Side do
      clear_channel(d + 1, s);
      reset_end(d + 1, s);
    endfor;

    -- drop what the drive and its port held
    if !isundefined(drive_current[d]) then
      drop_for_port(drive_current[d]);
      undefine drive_current[d];
    endif;
    for i := 0 to QUEUE_DEPTH do
      if i < down[d].count then
        drop_for_port(down[d].entry[i]);
      endif;
      if i < up[d].count then
        drop_for_port(up[d].entry[i]);
      endif;
    endfor;
    down[d].count := 0;
    undefine down[d].entry;
    up[d].count := 0;
    undefine up[d].entry;
    if !isundefined(staging) then
      if fis[staging].drive = d then
        drop_for_port(staging);
        undefine staging;
      endif;
    endif;

    -- end a host Data FIS that waits for the port
    if VARIANT != 9 & host_cut_for(d) then
      f := link_end[0][LOWER].held.fis;
      fis[f].cause := PORT_DOWN;
      post(0, UPPER, primitive(M_RERR));
      go_idle(0, LOWER);
    endif;

    -- cut the drive's frame on its way to the host
    if sending_cut(0, LOWER) & link_end[0][LOWER].out.port = d then
      orphan := true;
      link_end[0][LOWER].out.damaged := true;
      link_end[0][LOWER].out.crc_bad := true;
      for i := 0 to CHANNEL_DEPTH - 1 do
        if i < channel[0][UPPER].count then
          if channel[0][UPPER].slot[i].kind = M_FRAME then
            if !is_host_fis(channel[0][UPPER].slot[i].fis)
               & source_drive(channel[0][UPPER].slot[i].fis) = d then
              channel[0][UPPER].slot[i].damaged := true;
              channel[0][UPPER].slot[i].crc_bad := true;
            endif;
          endif;
        endif;
      endfor;
    endif;
  end;
end;

-- COMRESET from the host resets the host port, every drive port and so
-- every drive. Whatever was owned before it is flushed.
rule "host link reset"
  resets_left > 0
==>
begin
  for l: LinkIndex do
    for s: Side do
      clear_channel(l, s);
      reset_end(l, s);
    endfor;
  endfor;
  for f: FisIndex do
    if fis[f].status = AT_SOURCE then
      finish(f, FLUSHED);
    elsif fis[f].status = AT_MUX then
      if VARIANT != 3 | is_host_fis(f) then
        finish(f, FLUSHED);
      endif;
    endif;
  endfor;
  undefine host_current;
  undefine staging;
  if VARIANT != 3 then
    undefine host_tx;
  endif;
  orphan := false;
  host_port_sent := false;
  for d: DriveIndex do
    undefine drive_current[d];
    down[d].count := 0;
    undefine down[d].entry;
    if VARIANT != 3 then
      up[d].count := 0;
      undefine up[d].entry;
    endif;
  endfor;
  epoch := epoch + 1;
  resets_left := resets_left - 1;
end;

rule "nothing left to do"
  all_finished()
==>
begin
end;

-- Properties

invariant "every FIS in hand has exactly one owner"
  forall f: FisIndex do
    source_holds(f) = (fis[f].status = AT_SOURCE ? 1 : 0)
    & mux_holds(f) = (fis[f].status = AT_MUX ? 1 : 0)
  endforall;

invariant "a FIS is lost only after the retry limit of R_ERR answers"
  forall f: FisIndex do
    fis[f].status = LOST -> fis[f].rerr = RETRY_LIMIT
  endforall;

invariant "no FIS is lost to a collision alone"
  forall f: FisIndex do
    fis[f].status != ABANDONED
  endforall;

invariant "a host Data FIS is displaced only by a drive outside the protocol"
  OUTSIDE_PROTOCOL = 1
  | forall f: FisIndex do
      fis[f].status != DISPLACED
    endforall;

invariant "a host Data FIS is displaced by overflow only by a drive with more FISes than entries"
  forall f: FisIndex do
    fis[f].status = OVERFLOWED -> drive_budget(fis[f].drive) > QUEUE_DEPTH + 1
  endforall;

invariant "a FIS is lost to a port going down only in a run with a port link reset"
  PORT_DOWNS > 0
  | forall f: FisIndex do
      fis[f].status != PORT_LOST
    endforall;

invariant "nothing is queued for a drive that is not ready"
  forall d: DriveIndex do
    !ready[d] -> (down[d].count = 0 & up[d].count = 0)
  endforall;

liveness "every FIS in hand can still be finished"
  all_finished();

-- Reach checks, each an error only in the run that shows the case is reached

invariant "case reached: a drive FIS in the reserved entry"
  REACH != 1
  | forall d: DriveIndex do
      up[d].count <= QUEUE_DEPTH
    endforall;

invariant "case reached: a host Data FIS displaced by a drive Data FIS"
  REACH != 2
  | forall f: FisIndex do
      fis[f].status != DISPLACED
    endforall;

invariant "case reached: a host Data FIS given up after a bit error"
  REACH != 3
  | forall f: FisIndex do
      fis[f].status != FAILED
    endforall;

invariant "case reached: a host Data FIS displaced by overflow"
  REACH != 4
  | forall f: FisIndex do
      fis[f].status != OVERFLOWED
    endforall;

invariant "case reached: a waiting host Data FIS ended by its port going down"
  REACH != 5
  | forall f: FisIndex do
      !(live(f) & is_host_fis(f) & fis[f].cause = PORT_DOWN)
    endforall;

invariant "case reached: a host Data FIS ended by the watchdog"
  REACH != 6
  | forall f: FisIndex do
      fis[f].status != WATCHDOG_ENDED
    endforall;

invariant "case reached: the host port answers the host's X_RDY with a frame of its own waiting"
  REACH != 7
  | !host_turn_taken;
