-- ------------------------------------------------------------------------
-- gbn_messages.m
-- Replay, credit and class ownership messages, two links
-- ------------------------------------------------------------------------

const
  -- Stream: false for the two-link ownership stream, true for the
  -- recovery stream of link 0 alone.
  RECOVERY    : false;

  LINKS       : 2;
  SEQ_MOD     : 4;
  HOLD        : 3;
  WORD        : 2;
  OUTQ        : 1;
  RESERVE     : 2;
  POOL        : 0;
  CLASS_QUEUE : 4;
  XFERS       : 4;
  GROUPS      : (RECOVERY ? 3 : 2);
  PACKETS     : 3;
  FAULTS      : 1;
  CHANNEL     : 2;
  REVERSE     : (RECOVERY ? 10 : 2);
  BUS         : 2;
  STALE       : 2;

  -- Init request repeated by the retry timer while init is pending.
  INIT_REPEAT  : true;

  -- A class is released only once every packet of it that holds its
  -- grant has been sent.
  OWNED_UNTIL_SENT : true;

  -- Retry timer shorter than the replay round trip (hazard study only).
  EARLY_REPEAT : false;

  -- A class granted ahead of the next packet that needs it holds no
  -- packet, so it is released on a yield or when idle.
  EARLY_GRANT_YIELDS : true;

  -- A replay request ends the group in progress at once with a closing
  -- transfer that needs no hold credit.
  CLOSE_ON_REPLAY : true;

  -- An init request ends the group in progress the same way.
  CLOSE_ON_INIT : true;

  -- After a silence with an unacknowledged group the far transmitter
  -- sends a probe, which needs no hold credit. When false it sends a
  -- group with a control flit alone, which needs one.
  PROBE_WITHOUT_CREDIT : true;

  -- The probe goes out only for a group ahead of the group in progress,
  -- or of the group to be sent next. When false a group of which a
  -- closing transfer ended a copy counts too.
  PROBE_AHEAD_ONLY : true;

  -- Acks and hold credits travel to the far transmitter behind the
  -- requests raised before them. Otherwise they arrive at once.
  RETURNS_IN_ORDER : RECOVERY;

type
  link_t   : 0..LINKS-1;
  owner_t  : 0..LINKS;
  class_t  : 1..2;
  seq_t    : 0..SEQ_MOD-1;
  xfer_t   : 0..XFERS;
  group_t  : 0..GROUPS;
  packet_t : 0..PACKETS;
  flit_t   : 0..4;
  credit_t : 0..8;
  hold_t   : 0..12;

  -- T_CLOSE is a closing transfer or a probe: a control flit alone with
  -- a wrong CRC, sent without a hold credit. T_KEEPALIVE is a group of a
  -- control flit alone, sent against a hold credit.
  transfer_kind_t : enum { T_DATA, T_CLOSE, T_KEEPALIVE };
  transfer_t : record
    kind     : transfer_kind_t;
    group    : group_t;
    xfer     : 0..XFERS-1;
    bad      : boolean;
    restored : boolean;
  end;

  reverse_kind_t : enum { R_ACK, R_CREDIT, R_REPLAY, R_INIT };
  reverse_t : record
    kind : reverse_kind_t;
    seq  : seq_t;
  end;

  bus_kind_t : enum { B_REQUEST, B_RELEASE };
  word_t : record
    first   : flit_t;
    size    : 0..WORD;
    free    : credit_t;
    eop     : boolean;
    release : boolean;
  end;
  bus_t : record
    kind  : bus_kind_t;
    class : class_t;
  end;

  queue_entry_t : record
    link : link_t;
    free : credit_t;
  end;

  far_t : record
    running : boolean;
    closed  : boolean;
    extra   : hold_t;
    next    : xfer_t;
    high    : xfer_t;
    base    : group_t;
    hold    : hold_t;
    credit  : array [class_t] of credit_t;
    charged : array [class_t] of credit_t;
    giveback: array [0..GROUPS-1] of array [class_t] of credit_t;
  end;

  receiver_t : record
    init      : boolean;
    expected  : seq_t;
    wait      : boolean;
    count     : 0..XFERS;
    group     : group_t;
    bad       : boolean;
    restored  : boolean;
    committed : hold_t;
    read      : xfer_t;
    accepted  : group_t;
  end;

  realign_t : record
    taken    : array [class_t] of flit_t;
    part     : array [class_t] of 0..WORD;
    part_free: array [class_t] of credit_t;
    part_eop : array [class_t] of boolean;
    outq     : array [class_t] of array [0..OUTQ-1] of word_t;
    outq_n   : array [class_t] of 0..OUTQ;
  end;

  sender_t : record
    owns      : array [class_t] of boolean;
    at_end    : array [class_t] of boolean;
    requested : array [class_t] of boolean;
    ahead     : array [class_t] of boolean;
    granted   : packet_t;
  end;

var
  far       : array [link_t] of far_t;
  rx        : array [link_t] of receiver_t;
  align     : array [link_t] of realign_t;
  sender    : array [link_t] of sender_t;

  channel   : array [link_t] of array [0..CHANNEL-1] of transfer_t;
  channel_n : array [link_t] of 0..CHANNEL;
  stale_seq : array [link_t] of seq_t;
  reverse   : array [link_t] of array [0..REVERSE-1] of reverse_t;
  reverse_n : array [link_t] of 0..REVERSE;
  bus       : array [link_t] of array [0..BUS-1] of bus_t;
  bus_n     : array [link_t] of 0..BUS;
  grant     : array [link_t] of 0..2;

  owner     : array [class_t] of owner_t;
  pending   : array [class_t] of array [link_t] of boolean;
  open      : array [class_t] of owner_t;
  delivered : array [link_t] of array [class_t] of flit_t;
  held      : array [link_t] of array [class_t] of credit_t;
  pool      : array [class_t] of credit_t;
  cq        : array [class_t] of array [0..CLASS_QUEUE-1] of queue_entry_t;
  cq_n      : array [class_t] of 0..CLASS_QUEUE;
  fabric_up : array [class_t] of boolean;

  faults    : 0..FAULTS;
  losing    : boolean;
  reset_seen: array [link_t] of boolean;

  -- Per link: transfers of the copies that a probe ended and that the far
  -- transmitter has since begun again, by group, and the groups up to the
  -- last one it has ended, for the former probe trigger
  again     : array [link_t] of array [0..GROUPS-1] of hold_t;
  ended     : array [link_t] of group_t;

-- ------------------------------------------------------------------------
-- Streams
-- ------------------------------------------------------------------------
-- Ownership stream. Link 0 sends A0 (class 1, 1 flit) and X0 (class 2,
-- 4 flits) in group 0 over three transfers, then Y0 (class 1, 1 flit)
-- alone in group 1. Link 1 sends the mirror with the classes swapped.
--
-- Recovery stream. Link 0 sends P0 (class 1, 1 flit) in group 0, P1
-- (class 1, 1 flit) in group 1 and P2 (class 2, 3 flits) in group 2 over
-- two transfers. Link 1 sends nothing and is initialized from the start.

function class_of(l: link_t; c0: class_t): class_t;
begin
  if l = 0 then return c0; else return 3 - c0; endif;
end;

function stream_xfers(l: link_t): xfer_t;
begin
  if RECOVERY & l = 1 then return 0; else return XFERS; endif;
end;

function stream_groups(l: link_t): group_t;
begin
  if RECOVERY & l = 1 then return 0; else return GROUPS; endif;
end;

-- slot kind: 0 idle, 1 header, 2 data
function slot_kind(x: 0..XFERS-1; s: 0..1): 0..2;
begin
  if RECOVERY then
    switch x
      case 2: if s = 0 then return 1; else return 2; endif;
      case 3: if s = 0 then return 2; else return 0; endif;
      else    if s = 0 then return 1; else return 0; endif;
    endswitch;
  endif;
  switch x
    case 0: return 1;
    case 1: return 2;
    case 2: if s = 0 then return 2; else return 0; endif;
    else    if s = 0 then return 1; else return 0; endif;
  endswitch;
end;

function slot_class0(x: 0..XFERS-1; s: 0..1): class_t;
begin
  if RECOVERY then
    if x < 2 then return 1; else return 2; endif;
  endif;
  if (x = 0 & s = 0) | x = 3 then return 1; else return 2; endif;
end;

function slot_index(x: 0..XFERS-1; s: 0..1): flit_t;
begin
  if RECOVERY then
    switch x
      case 0: return 0;
      case 1: return 1;
      case 2: return s;
      else    return 2;
    endswitch;
  endif;
  switch x
    case 0: return 0;
    case 1: return 1 + s;
    case 2: return 3;
    else    return 1;
  endswitch;
end;

function flit_eop(c0: class_t; i: flit_t): boolean;
begin
  if c0 = 1 then return true;
  elsif RECOVERY then return i = 2;
  else return i = 3;
  endif;
end;

function flit_free(c0: class_t; i: flit_t): credit_t;
begin
  if c0 = 1 then return 1;
  elsif RECOVERY & i = 2 then return 2;
  elsif !RECOVERY & i = 3 then return 2;
  else return 0;
  endif;
end;

-- packet whose header opens transfer x, PACKETS for none
function opening_packet(x: 0..XFERS-1): packet_t;
begin
  switch x
    case 0: return 0;
    case 3: return 2;
    else    return PACKETS;
  endswitch;
end;

function group_of(x: 0..XFERS-1): group_t;
begin
  if RECOVERY then
    if x < 2 then return x; else return 2; endif;
  endif;
  if x < 3 then return 0; else return 1; endif;
end;

function group_first(g: group_t): xfer_t;
begin
  if RECOVERY then
    if g < 3 then return g; else return XFERS; endif;
  endif;
  if g = 0 then return 0; elsif g = 1 then return 3; else return XFERS; endif;
end;

function is_last(x: 0..XFERS-1): boolean;
begin
  if RECOVERY then return x != 2; endif;
  return x = 2 | x = 3;
end;

function packets_released(g: group_t): packet_t;
begin
  if RECOVERY then return g; endif;
  if g = 0 then return 0; elsif g = 1 then return 2; else return 3; endif;
end;

function packet_class0(p: 0..PACKETS-1): class_t;
begin
  if RECOVERY then
    if p = 2 then return 2; else return 1; endif;
  endif;
  if p = 1 then return 2; else return 1; endif;
end;

function flits_released(c0: class_t; g: group_t): flit_t;
begin
  if RECOVERY then
    if c0 = 1 then
      if g > 2 then return 2; else return g; endif;
    endif;
    if g = 3 then return 3; else return 0; endif;
  endif;
  if g = 0 then return 0;
  elsif c0 = 2 then return 4;
  else return g;
  endif;
end;

function flits_granted(c0: class_t; n: packet_t): flit_t;
begin
  if RECOVERY then
    if c0 = 2 then
      if n >= 3 then return 3; else return 0; endif;
    endif;
    if n >= 2 then return 2; else return n; endif;
  endif;
  if c0 = 2 then
    if n >= 2 then return 4; else return 0; endif;
  endif;
  if n >= 3 then return 2; elsif n >= 1 then return 1; else return 0; endif;
end;

function flits_total(c0: class_t): flit_t;
begin
  if c0 = 1 then return 2;
  elsif RECOVERY then return 3;
  else return 4;
  endif;
end;

-- class credits spent before the headers in transfer x
function credits_needed(x: 0..XFERS-1; c0: class_t): credit_t;
begin
  if RECOVERY then
    if x < 2 & c0 = 1 then return 1;
    elsif x = 2 & c0 = 2 then return 2;
    else return 0;
    endif;
  endif;
  if x = 0 & c0 = 1 then return 1;
  elsif x = 0 & c0 = 2 then return 2;
  elsif x = 3 & c0 = 1 then return 1;
  else return 0;
  endif;
end;

-- ------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------

function at_boundary(l: link_t): boolean;
begin
  return far[l].next = XFERS | group_first(group_of(far[l].next)) = far[l].next;
end;

function can_send(l: link_t): boolean;
var x: 0..XFERS-1;
begin
  if !far[l].running | far[l].closed | far[l].next = stream_xfers(l) | far[l].hold = 0 |
     channel_n[l] = CHANNEL then
    return false;
  endif;
  x := far[l].next;
  if far[l].next = far[l].high then
    for c0: class_t do
      if far[l].credit[class_of(l, c0)] < credits_needed(x, c0) then return false; endif;
    endfor;
  endif;
  return true;
end;

-- Groups that the far transmitter has ended, a closed group included
function sent_groups(l: link_t): group_t;
begin
  if far[l].next = stream_xfers(l) then return stream_groups(l);
  elsif far[l].closed then return group_of(far[l].next) + 1;
  else return group_of(far[l].next);
  endif;
end;

-- Groups ahead of the group in progress, or of the group to be sent next
function ahead_groups(l: link_t): group_t;
begin
  if far[l].next = stream_xfers(l) then return stream_groups(l);
  else return group_of(far[l].next);
  endif;
end;

-- Acks or requests still on their way to the far transmitter
function reverse_busy(l: link_t): boolean;
begin
  for i: 0..REVERSE-1 do
    if i < reverse_n[l] & reverse[l][i].kind != R_CREDIT then return true; endif;
  endfor;
  return false;
end;

function returning(l: link_t): hold_t;
var n: hold_t;
begin
  n := 0;
  for i: 0..REVERSE-1 do
    if i < reverse_n[l] & reverse[l][i].kind = R_CREDIT then n := n + 1; endif;
  endfor;
  return n;
end;

function far_can_take(l: link_t): boolean;
var k: reverse_kind_t;
begin
  if reverse_n[l] = 0 then return false; endif;
  k := reverse[l][0].kind;
  return k = R_ACK | k = R_CREDIT | at_boundary(l) | far[l].closed |
         (channel_n[l] < CHANNEL &
          ((k = R_REPLAY & CLOSE_ON_REPLAY) | (k = R_INIT & CLOSE_ON_INIT)));
end;

function replays_in_reverse(l: link_t): 0..REVERSE;
var n: 0..REVERSE;
begin
  n := 0;
  for i: 0..REVERSE-1 do
    if i < reverse_n[l] & reverse[l][i].kind = R_REPLAY then n := n + 1; endif;
  endfor;
  return n;
end;

function in_flight(l: link_t): hold_t;
var n: hold_t;
begin
  n := 0;
  for i: 0..CHANNEL-1 do
    if i < channel_n[l] & !channel[l][i].restored &
       (channel[l][i].kind = T_KEEPALIVE | (channel[l][i].kind = T_DATA & channel[l][i].group < GROUPS)) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Entries of a group that will fail cannot overflow a good group, because
-- the next group is written after the rollback.
function tentative(l: link_t): hold_t;
begin
  if rx[l].count = 0 | rx[l].restored | rx[l].bad then return 0; endif;
  if rx[l].group = GROUPS then return 0; endif;
  return rx[l].count;
end;

function giveback_pending(l: link_t; c: class_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for g: 0..GROUPS-1 do
    if g >= rx[l].accepted then n := n + far[l].giveback[g][c]; endif;
  endfor;
  return n;
end;

function may_release(l: link_t; c0: class_t): boolean;
begin
  return (!OWNED_UNTIL_SENT |
          delivered[l][class_of(l, c0)] = flits_granted(c0, sender[l].granted)) &
         (EARLY_GRANT_YIELDS | !sender[l].ahead[class_of(l, c0)]);
end;

-- A released packet not yet granted that needs c
function class_wanted(l: link_t; c0: class_t): boolean;
begin
  return exists p: 0..PACKETS-1 do
           p >= sender[l].granted & p < packets_released(rx[l].accepted) &
           packet_class0(p) = c0
         endexists;
end;

function yield(l: link_t; c: class_t): boolean;
begin
  return owner[c] = l & exists k: link_t do k != l & pending[c][k] endexists;
end;

function all_ready(): boolean;
begin
  return forall l: link_t do !rx[l].init endforall;
end;

function done(): boolean;
begin
  return forall l: link_t do
           (RECOVERY & l = 1) |
           (rx[l].accepted = GROUPS &
            (forall c0: class_t do delivered[l][class_of(l, c0)] = flits_total(c0) endforall))
         endforall
         & forall c: class_t do cq_n[c] = 0 endforall;
end;

procedure reverse_push(l: link_t; k: reverse_kind_t; s: seq_t);
begin
  if reverse_n[l] = REVERSE then error "reverse channel overflow"; endif;
  reverse[l][reverse_n[l]].kind := k;
  reverse[l][reverse_n[l]].seq := s;
  if k = R_CREDIT then undefine reverse[l][reverse_n[l]].seq; endif;
  reverse_n[l] := reverse_n[l] + 1;
end;

procedure reverse_pop(l: link_t);
begin
  for i: 0..REVERSE-2 do
    if i + 1 < reverse_n[l] then reverse[l][i] := reverse[l][i + 1]; endif;
  endfor;
  reverse_n[l] := reverse_n[l] - 1;
  undefine reverse[l][reverse_n[l]];
end;

procedure channel_remove(l: link_t; i: 0..CHANNEL-1);
begin
  for j: 0..CHANNEL-2 do
    if j >= i & j + 1 < channel_n[l] then channel[l][j] := channel[l][j + 1]; endif;
  endfor;
  channel_n[l] := channel_n[l] - 1;
  undefine channel[l][channel_n[l]];
end;

procedure queue_takes_word(l: link_t; c: class_t; w: word_t);
begin
  if owner[c] != l then error "word from a link that is not the owner"; endif;
  if open[c] != LINKS & open[c] != l then error "packets interleaved in a class queue"; endif;
  if w.first != delivered[l][c] then error "word out of order or duplicated"; endif;
  if cq_n[c] = CLASS_QUEUE then error "class queue overflow"; endif;
  delivered[l][c] := delivered[l][c] + w.size;
  if w.eop then open[c] := LINKS; else open[c] := l; endif;
  cq[c][cq_n[c]].link := l;
  cq[c][cq_n[c]].free := w.free;
  cq_n[c] := cq_n[c] + 1;
end;

procedure bus_push(l: link_t; k: bus_kind_t; c: class_t);
begin
  bus[l][bus_n[l]].kind := k;
  bus[l][bus_n[l]].class := c;
  bus_n[l] := bus_n[l] + 1;
end;

procedure bus_pop(l: link_t);
begin
  for i: 0..BUS-2 do
    if i + 1 < bus_n[l] then bus[l][i] := bus[l][i + 1]; endif;
  endfor;
  bus_n[l] := bus_n[l] - 1;
  undefine bus[l][bus_n[l]];
end;

procedure outq_push(l: link_t; c: class_t; release: boolean);
var w: word_t;
begin
  w.size := align[l].part[c];
  w.first := align[l].taken[c] - align[l].part[c];
  w.free := align[l].part_free[c];
  w.eop := align[l].part_eop[c];
  w.release := release;
  align[l].outq[c][align[l].outq_n[c]] := w;
  align[l].outq_n[c] := align[l].outq_n[c] + 1;
  align[l].part[c] := 0;
  align[l].part_free[c] := 0;
  align[l].part_eop[c] := false;
end;

procedure outq_pop(l: link_t; c: class_t);
begin
  for i: 0..OUTQ-1 do
    if i + 1 < align[l].outq_n[c] then align[l].outq[c][i] := align[l].outq[c][i + 1]; endif;
  endfor;
  align[l].outq_n[c] := align[l].outq_n[c] - 1;
  undefine align[l].outq[c][align[l].outq_n[c]];
end;

procedure far_restart(l: link_t);
begin
  far[l].running := true;
  far[l].closed := false;
  far[l].extra := 0;
  for g: 0..GROUPS-1 do again[l][g] := 0; endfor;
  ended[l] := 0;
  far[l].next := 0;
  far[l].high := 0;
  far[l].base := 0;
  far[l].hold := HOLD;
  for c: class_t do
    far[l].credit[c] := RESERVE;
    far[l].charged[c] := 0;
    for g: 0..GROUPS-1 do far[l].giveback[g][c] := 0; endfor;
  endfor;
  for i: 0..CHANNEL-1 do
    if i < channel_n[l] then channel[l][i].restored := true; endif;
  endfor;
  rx[l].restored := true;
  reset_seen[l] := false;
end;

-- ------------------------------------------------------------------------
-- Start
-- ------------------------------------------------------------------------
-- The far transmitter is not reset with the core. The last transfer of a
-- stale group with sequence 0 is still on the way to link 0 when the slice
-- leaves reset and raises its init request.

startstate "core reset with a stale group on link 0"
begin
  for l: link_t do
    far[l].running := false;
    far[l].closed := false;
    far[l].extra := 0;
    for g: 0..GROUPS-1 do again[l][g] := 0; endfor;
    ended[l] := 0;
    far[l].next := 0;
    far[l].high := 0;
    far[l].base := 0;
    far[l].hold := 0;
    for c: class_t do
      far[l].credit[c] := 0;
      far[l].charged[c] := 0;
      for g: 0..GROUPS-1 do far[l].giveback[g][c] := 0; endfor;
    endfor;

    rx[l].init := true;
    rx[l].expected := 0;
    rx[l].wait := false;
    rx[l].count := 0;
    undefine rx[l].group;
    rx[l].bad := false;
    rx[l].restored := false;
    rx[l].committed := 0;
    rx[l].read := 0;
    rx[l].accepted := 0;

    for c: class_t do
      align[l].taken[c] := 0;
      align[l].part[c] := 0;
      align[l].part_free[c] := 0;
      align[l].part_eop[c] := false;
      align[l].outq_n[c] := 0;
      undefine align[l].outq[c];
      sender[l].owns[c] := false;
      sender[l].at_end[c] := true;
      sender[l].requested[c] := false;
      sender[l].ahead[c] := false;
      delivered[l][c] := 0;
      held[l][c] := RESERVE;
    endfor;
    sender[l].granted := 0;

    undefine channel[l];
    channel_n[l] := 1;
    channel[l][0].kind := T_DATA;
    channel[l][0].group := GROUPS;
    channel[l][0].xfer := XFERS - 1;
    channel[l][0].bad := false;
    channel[l][0].restored := false;

    undefine reverse[l];
    reverse_n[l] := 0;
    reverse_push(l, R_INIT, 0);
    undefine bus[l];
    bus_n[l] := 0;
    grant[l] := 0;
    reset_seen[l] := false;
  endfor;
  stale_seq[0] := 0;
  stale_seq[1] := 0;
  channel_n[1] := 0;
  undefine channel[1];
  losing := false;

  -- Link 1 of the recovery stream sends nothing and needs no init.
  if RECOVERY then
    rx[1].init := false;
    far[1].hold := HOLD;
    reverse_pop(1);
  endif;

  for c: class_t do
    owner[c] := LINKS;
    open[c] := LINKS;
    for l: link_t do pending[c][l] := false; endfor;
    pool[c] := POOL;
    undefine cq[c];
    cq_n[c] := 0;
    fabric_up[c] := false;
  endfor;
  faults := 0;
end;

-- ------------------------------------------------------------------------
-- Receiver
-- ------------------------------------------------------------------------

procedure receive(l: link_t; t: transfer_t);
var last: boolean; seq: seq_t; init_flag: boolean; good: boolean; c: class_t;
begin
  -- A closing transfer, a probe or a keepalive group ends the group in
  -- progress, which is discarded.
  if t.kind != T_DATA then
    if t.kind = T_KEEPALIVE & rx[l].committed + rx[l].count + 1 > HOLD then
      error "hold buffer overflow";
    endif;
    if !rx[l].init & !rx[l].wait then
      rx[l].wait := true;
      reverse_push(l, R_REPLAY, rx[l].expected);
    endif;
    rx[l].count := 0;
    undefine rx[l].group;
    rx[l].bad := false;
    rx[l].restored := false;
    return;
  endif;

  -- A transfer appended to a group whose tail was lost fails with it,
  -- whether or not it finds a free entry.
  if rx[l].committed + rx[l].count + 1 > HOLD &
     !(rx[l].count > 0 & (rx[l].bad | rx[l].group != t.group)) then
    error "hold buffer overflow";
  endif;

  if rx[l].count = 0 then
    rx[l].group := t.group;
    rx[l].bad := false;
    rx[l].restored := false;
  elsif rx[l].group != t.group then
    rx[l].bad := true;
  endif;
  rx[l].count := rx[l].count + 1;
  rx[l].bad := rx[l].bad | t.bad;
  rx[l].restored := rx[l].restored | t.restored;

  if t.group = GROUPS then
    last := true;
    seq := stale_seq[l];
    init_flag := false;
  else
    last := is_last(t.xfer);
    seq := t.group % SEQ_MOD;
    init_flag := t.group = 0;
  endif;

  -- A group that lost a transfer fails its CRC.
  if last & t.group < GROUPS & rx[l].count != t.xfer + 1 - group_first(t.group) then
    rx[l].bad := true;
  endif;

  if last then
    good := !rx[l].bad;
    if rx[l].init then
      good := good & init_flag & seq = 0;
    else
      good := good & seq = rx[l].expected;
    endif;

    if good then
      if rx[l].group != rx[l].accepted then error "wrong group accepted"; endif;
      if rx[l].restored then error "accepted a group whose hold credits were restored"; endif;
      rx[l].committed := rx[l].committed + rx[l].count;
      rx[l].accepted := rx[l].accepted + 1;
      rx[l].expected := (seq + 1) % SEQ_MOD;
      rx[l].init := false;
      rx[l].wait := false;
      if RETURNS_IN_ORDER then
        reverse_push(l, R_ACK, seq);
      else
        if !far[l].running | far[l].base % SEQ_MOD != seq then error "ack out of order"; endif;
        far[l].base := far[l].base + 1;
      endif;
      for c0: class_t do
        c := class_of(l, c0);
        pool[c] := pool[c] + far[l].giveback[rx[l].group][c];
        held[l][c] := held[l][c] - far[l].giveback[rx[l].group][c];
      endfor;
    elsif !rx[l].init & !rx[l].wait then
      rx[l].wait := true;
      reverse_push(l, R_REPLAY, rx[l].expected);
    endif;
    rx[l].count := 0;
    undefine rx[l].group;
    rx[l].bad := false;
    rx[l].restored := false;
  endif;
end;

-- ------------------------------------------------------------------------
-- Far transmitter
-- ------------------------------------------------------------------------

procedure far_transmit(l: link_t; t: transfer_t);
begin
  -- Link 1 takes no faults, so its transfers arrive at once.
  if l = 0 then
    channel[l][channel_n[l]] := t;
    channel_n[l] := channel_n[l] + 1;
  else
    receive(l, t);
  endif;
end;

-- A closing transfer ends the group in progress, which fails at the slice
-- and is later sent whole from its first transfer.
procedure far_close(l: link_t);
var t: transfer_t;
begin
  t.kind := T_CLOSE;
  t.group := group_of(far[l].next);
  t.xfer := far[l].next;
  t.bad := true;
  t.restored := false;
  far[l].closed := true;
  if !PROBE_AHEAD_ONLY & ended[l] <= t.group then ended[l] := t.group + 1; endif;
  far_transmit(l, t);
end;


ruleset l: link_t; back: 0..2 do
rule "far sends a transfer"
  can_send(l) &
  (back = 0 | (far[l].next = far[l].high & is_last(far[l].next)))
==>
var x: 0..XFERS-1; g: group_t; c: class_t; extra: credit_t; t: transfer_t;
begin
  x := far[l].next;
  g := group_of(x);
  if far[l].next = far[l].high then
    for c0: class_t do
      c := class_of(l, c0);
      far[l].credit[c] := far[l].credit[c] - credits_needed(x, c0);
      far[l].charged[c] := far[l].charged[c] + credits_needed(x, c0);
    endfor;
    if back != 0 then
      extra := 0;
      if far[l].credit[back] > RESERVE then extra := far[l].credit[back] - RESERVE; endif;
      far[l].giveback[g][back] := extra;
      far[l].credit[back] := far[l].credit[back] - extra;
    endif;
    far[l].high := far[l].high + 1;
  endif;
  far[l].hold := far[l].hold - 1;
  t.kind := T_DATA;
  t.group := g;
  t.xfer := x;
  t.bad := false;
  t.restored := false;
  far[l].next := far[l].next + 1;
  if !PROBE_AHEAD_ONLY & is_last(x) & ended[l] <= g then ended[l] := g + 1; endif;
  far_transmit(l, t);
end;
endruleset;

-- After a probe has ended the group in progress, the far transmitter may
-- send that group again whole before any request comes. The transfers of
-- the copy that the probe ended are then restored only by a request for
-- an earlier group, which began before them.
ruleset l: link_t do
rule "far sends a closed group again"
  RECOVERY & far[l].running & far[l].closed
==>
var g: group_t;
begin
  g := group_of(far[l].next);
  again[l][g] := again[l][g] + far[l].next - group_first(g);
  far[l].next := group_first(g);
  far[l].closed := false;
end;
endruleset;

-- Abstracts the silence of 64 cycles: every transfer has arrived and every
-- ack and request is back, yet a group ahead of the group in progress, or
-- of the group to be sent next, is not acknowledged. Hold credits may
-- still be on their way. Until its init group is acknowledged the init
-- repeat stands in for the probe. The ownership stream loses a group only
-- ahead of a later one, so the slice is then already in the replay wait
-- and a probe there would only add states.
ruleset l: link_t do
rule "far sends a probe"
  RECOVERY & far[l].running & far[l].base > 0 & channel_n[l] = 0 & !reverse_busy(l) &
  far[l].base < (PROBE_AHEAD_ONLY ? ahead_groups(l) : ended[l]) &
  (PROBE_WITHOUT_CREDIT |
   (far[l].hold > 0 & at_boundary(l) & !far[l].closed & far[l].extra < HOLD))
==>
var t: transfer_t;
begin
  if PROBE_WITHOUT_CREDIT then
    if at_boundary(l) | far[l].closed then
      t.kind := T_CLOSE;
      t.group := GROUPS;
      t.xfer := 0;
      t.bad := true;
      t.restored := false;
      far_transmit(l, t);
    else
      far_close(l);
    endif;
  else
    t.kind := T_KEEPALIVE;
    t.group := GROUPS;
    t.xfer := 0;
    t.bad := false;
    t.restored := false;
    far[l].hold := far[l].hold - 1;
    far[l].extra := far[l].extra + 1;
    far_transmit(l, t);
  endif;
end;
endruleset;

-- Ack or hold credit at the far transmitter
procedure far_return(l: link_t; m: reverse_t);
begin
  if m.kind = R_CREDIT then
    far[l].hold := far[l].hold + 1;
  else
    if !far[l].running then error "ack before init"; endif;
    if far[l].base = GROUPS | far[l].base % SEQ_MOD != m.seq then
      error "ack out of order";
    endif;
    far[l].base := far[l].base + 1;
  endif;
end;

-- A request that the far transmitter holds until its group ends, as the
-- former rule R5 allowed
function holding_request(l: link_t): boolean;
var k: reverse_kind_t;
begin
  if reverse_n[l] = 0 | at_boundary(l) | far[l].closed then return false; endif;
  k := reverse[l][0].kind;
  return (k = R_REPLAY & !CLOSE_ON_REPLAY) | (k = R_INIT & !CLOSE_ON_INIT);
end;

-- Acks and credits that arrive behind a held request are taken at once.
ruleset l: link_t; i: 1..REVERSE-1 do
rule "far takes a return behind a held request"
  RETURNS_IN_ORDER & i < reverse_n[l] & holding_request(l) &
  (reverse[l][i].kind = R_ACK | reverse[l][i].kind = R_CREDIT) &
  (forall j: 0..REVERSE-1 do
     j < i -> (reverse[l][j].kind = R_REPLAY | reverse[l][j].kind = R_INIT)
   endforall)
==>
var m: reverse_t;
begin
  m := reverse[l][i];
  for j: 0..REVERSE-2 do
    if j >= i & j + 1 < reverse_n[l] then reverse[l][j] := reverse[l][j + 1]; endif;
  endfor;
  reverse_n[l] := reverse_n[l] - 1;
  undefine reverse[l][reverse_n[l]];
  far_return(l, m);
end;
endruleset;

ruleset l: link_t do
rule "far takes a reverse message"
  far_can_take(l)
==>
var m: reverse_t; g: 0..2*GROUPS+SEQ_MOD; sent: group_t; amount: 0..XFERS+4*HOLD;
begin
  m := reverse[l][0];
  reverse_pop(l);

  -- A request for the group in progress is ignored (rule R6).
  if m.kind = R_REPLAY then
    g := far[l].base + (m.seq + SEQ_MOD - far[l].base % SEQ_MOD) % SEQ_MOD;
    if far[l].running & !at_boundary(l) & !far[l].closed & g = group_of(far[l].next) then
      return;
    endif;
  endif;

  if (m.kind = R_REPLAY | m.kind = R_INIT) & !at_boundary(l) & !far[l].closed then
    far_close(l);
  endif;
  switch m.kind
  case R_CREDIT, R_ACK:
    far_return(l, m);
  case R_INIT:
    far_restart(l);
  case R_REPLAY:
    if !far[l].running then error "replay request before init"; endif;
    sent := sent_groups(l);
    if g > sent then error "replay request for a group never sent"; endif;
    if g < sent then
      -- Every transfer sent since the far transmitter last began group g,
      -- the copies that a probe ended of the groups after it included.
      amount := far[l].next - group_first(g) + far[l].extra;
      for y: 0..GROUPS-1 do
        if y > g then amount := amount + again[l][y]; endif;
        again[l][y] := 0;
      endfor;
      far[l].hold := far[l].hold + amount;
      far[l].extra := 0;
      for i: 0..CHANNEL-1 do
        if i < channel_n[l] &
           (channel[l][i].kind = T_KEEPALIVE |
            (channel[l][i].group < GROUPS & channel[l][i].group >= g)) then
          channel[l][i].restored := true;
        endif;
      endfor;
      if rx[l].count > 0 & rx[l].group < GROUPS & rx[l].group >= g then
        rx[l].restored := true;
      endif;
      far[l].next := group_first(g);
      far[l].closed := false;
    endif;
  endswitch;
end;
endruleset;

-- ------------------------------------------------------------------------
-- Faults
-- ------------------------------------------------------------------------

ruleset l: link_t; i: 0..CHANNEL-1 do
rule "corrupt a transfer"
  l = 0 & faults < FAULTS & i < channel_n[l] & !channel[l][i].bad
==>
begin
  channel[l][i].bad := true;
  faults := faults + 1;
end;

-- Ownership stream: a whole group vanishes only while a later transfer
-- follows it, so the next control flit exposes the loss.
rule "lose a group"
  !RECOVERY & l = 0 & faults < FAULTS & i < channel_n[l] &
  channel[l][i].kind = T_DATA & channel[l][i].group < GROUPS &
  is_last(channel[l][i].xfer) & i + 1 < channel_n[l] &
  (rx[l].count = 0 | i > 0 | rx[l].group != channel[l][i].group) &
  (forall j: 0..CHANNEL-1 do
     (j < i & j < channel_n[l]) -> channel[l][j].group != channel[l][i].group | channel[l][j].xfer < group_first(channel[l][i].group)
   endforall)
==>
var g: group_t;
begin
  g := channel[l][i].group;
  for k: 0..CHANNEL-1 do
    if channel_n[l] > 0 then
      for j: 0..CHANNEL-1 do
        if j < channel_n[l] & channel[l][j].group = g & j <= i then
          channel_remove(l, j);
        endif;
      endfor;
    endif;
  endfor;
  faults := faults + 1;
end;
endruleset;

ruleset l: link_t; i: 0..REVERSE-1 do
rule "lose a replay request"
  l = 0 & faults < FAULTS & i < reverse_n[l] & reverse[l][i].kind = R_REPLAY
==>
begin
  for j: 0..REVERSE-2 do
    if j >= i & j + 1 < reverse_n[l] then reverse[l][j] := reverse[l][j + 1]; endif;
  endfor;
  reverse_n[l] := reverse_n[l] - 1;
  undefine reverse[l][reverse_n[l]];
  faults := faults + 1;
end;
endruleset;

-- Recovery stream: for a while nothing that the far transmitter sends
-- reaches link 0.
rule "loss starts"
  RECOVERY & faults < FAULTS & !losing
==>
begin
  losing := true;
  faults := faults + 1;
end;

rule "loss ends"
  losing
==>
begin
  losing := false;
end;

rule "transfer lost"
  losing & channel_n[0] > 0
==>
begin
  channel_remove(0, 0);
end;

-- Recovery stream: a core reset clears the slice and the queue partition.
-- The far transmitter keeps its state until it acts on the init request,
-- which rises only if link 0 was initialized.
rule "core reset"
  RECOVERY & faults < FAULTS & reverse_n[0] < REVERSE
==>
begin
  faults := faults + 1;
  if !rx[0].init then reverse_push(0, R_INIT, 0); endif;
  reset_seen[0] := true;

  rx[0].init := true;
  rx[0].expected := 0;
  rx[0].wait := false;
  rx[0].count := 0;
  undefine rx[0].group;
  rx[0].bad := false;
  rx[0].restored := false;
  rx[0].committed := 0;
  rx[0].read := 0;
  rx[0].accepted := 0;

  for c: class_t do
    align[0].taken[c] := 0;
    align[0].part[c] := 0;
    align[0].part_free[c] := 0;
    align[0].part_eop[c] := false;
    align[0].outq_n[c] := 0;
    undefine align[0].outq[c];
    sender[0].owns[c] := false;
    sender[0].at_end[c] := true;
    sender[0].requested[c] := false;
    sender[0].ahead[c] := false;
    delivered[0][c] := 0;
    held[0][c] := RESERVE;
    owner[c] := LINKS;
    open[c] := LINKS;
    pending[c][0] := false;
    pool[c] := POOL;
    undefine cq[c];
    cq_n[c] := 0;
    fabric_up[c] := false;
  endfor;
  sender[0].granted := 0;
  undefine bus[0];
  bus_n[0] := 0;
  grant[0] := 0;
end;

-- ------------------------------------------------------------------------
-- Receiver
-- ------------------------------------------------------------------------

ruleset l: link_t do
rule "receiver takes a transfer"
  channel_n[l] > 0 & !(l = 0 & losing)
==>
var t: transfer_t;
begin
  t := channel[l][0];
  channel_remove(l, 0);
  receive(l, t);
end;

-- Abstracts the 70 cycles from request to repeat: nothing is on its way
-- to the slice and the far transmitter can neither send nor act on a
-- request that it holds. At most two requests wait for the far
-- transmitter, since further repeats behind them add no behaviour.
rule "retry timer expires"
  rx[l].wait & reverse_n[l] < REVERSE & replays_in_reverse(l) < 2 &
  ((EARLY_REPEAT & replays_in_reverse(l) = 0) |
   (channel_n[l] = 0 & !can_send(l) & !far_can_take(l)))
==>
begin
  reverse_push(l, R_REPLAY, rx[l].expected);
end;

rule "init request repeated"
  INIT_REPEAT & rx[l].init & channel_n[l] = 0 & reverse_n[l] = 0 & !can_send(l)
==>
begin
  reverse_push(l, R_INIT, 0);
end;

-- The read stops in front of a header whose packet has no grant. A
-- header behind the transfer's first slot is read with the slots ahead
-- of it, and its words wait for the grant in the word sender.
rule "hold buffer read"
  rx[l].committed > 0 &
  (opening_packet(rx[l].read) = PACKETS | opening_packet(rx[l].read) < sender[l].granted) &
  (forall c0: class_t do
     align[l].outq_n[class_of(l, c0)] +
       (align[l].part[class_of(l, c0)] +
        (slot_kind(rx[l].read, 0) != 0 & slot_class0(rx[l].read, 0) = c0 ? 1 : 0) +
        (slot_kind(rx[l].read, 1) != 0 & slot_class0(rx[l].read, 1) = c0 ? 1 : 0)) / WORD
       <= OUTQ
   endforall)
==>
var x: 0..XFERS-1; c0: class_t; c: class_t; i: flit_t;
begin
  x := rx[l].read;
  for s: 0..1 do
    if slot_kind(x, s) != 0 then
      c0 := slot_class0(x, s);
      c := class_of(l, c0);
      i := slot_index(x, s);
      if align[l].taken[c] != i then error "flit read out of order"; endif;
      align[l].taken[c] := align[l].taken[c] + 1;
      align[l].part[c] := align[l].part[c] + 1;
      align[l].part_free[c] := align[l].part_free[c] + flit_free(c0, i);
      align[l].part_eop[c] := flit_eop(c0, i);
      if align[l].part[c] = WORD then outq_push(l, c, false); endif;
    endif;
  endfor;
  rx[l].committed := rx[l].committed - 1;
  rx[l].read := rx[l].read + 1;
  if RETURNS_IN_ORDER then
    reverse_push(l, R_CREDIT, 0);
  else
    far[l].hold := far[l].hold + 1;
  endif;
end;
endruleset;

-- ------------------------------------------------------------------------
-- Packing and word sender
-- ------------------------------------------------------------------------

ruleset l: link_t; c0: class_t do
rule "short word, nothing further released"
  align[l].part[class_of(l, c0)] > 0 & align[l].part_eop[class_of(l, c0)] &
  align[l].taken[class_of(l, c0)] = flits_released(c0, rx[l].accepted) &
  align[l].outq_n[class_of(l, c0)] < OUTQ
==>
begin
  outq_push(l, class_of(l, c0), false);
end;

rule "short word on a yield"
  align[l].part[class_of(l, c0)] > 0 & align[l].part_eop[class_of(l, c0)] &
  sender[l].owns[class_of(l, c0)] & yield(l, class_of(l, c0)) &
  align[l].outq_n[class_of(l, c0)] < OUTQ
==>
begin
  outq_push(l, class_of(l, c0), true);
end;

rule "send a word"
  sender[l].owns[class_of(l, c0)] & align[l].outq_n[class_of(l, c0)] > 0 &
  align[l].outq[class_of(l, c0)][0].first + align[l].outq[class_of(l, c0)][0].size
    <= flits_granted(c0, sender[l].granted) &
  bus_n[l] < BUS
==>
var c: class_t; w: word_t;
begin
  c := class_of(l, c0);
  w := align[l].outq[c][0];
  outq_pop(l, c);
  queue_takes_word(l, c, w);
  sender[l].at_end[c] := w.eop;
  if (w.release | (w.eop & yield(l, c))) & may_release(l, c0) then
    sender[l].owns[c] := false;
    sender[l].ahead[c] := false;
    bus_push(l, B_RELEASE, c);
  endif;
end;

-- Abstracts the 16-cycle idle timer and an idle owner's release on a yield.
rule "release an idle class"
  sender[l].owns[class_of(l, c0)] & align[l].outq_n[class_of(l, c0)] = 0 &
  sender[l].at_end[class_of(l, c0)] & may_release(l, c0) & bus_n[l] < BUS
==>
begin
  sender[l].owns[class_of(l, c0)] := false;
  sender[l].ahead[class_of(l, c0)] := false;
  bus_push(l, B_RELEASE, class_of(l, c0));
end;
endruleset;

-- A link requests every class that a released packet not yet granted
-- needs, one request a class at a time and in any order.
ruleset l: link_t; c0: class_t do
rule "request a class"
  !sender[l].owns[class_of(l, c0)] & !sender[l].requested[class_of(l, c0)] &
  class_wanted(l, c0) & bus_n[l] < BUS
==>
begin
  sender[l].requested[class_of(l, c0)] := true;
  bus_push(l, B_REQUEST, class_of(l, c0));
end;
endruleset;

ruleset l: link_t do
rule "next packet takes its grant"
  sender[l].granted < packets_released(rx[l].accepted) &
  sender[l].owns[class_of(l, packet_class0(sender[l].granted))]
==>
begin
  sender[l].ahead[class_of(l, packet_class0(sender[l].granted))] := false;
  sender[l].granted := sender[l].granted + 1;
end;

-- A grant is taken by the next packet when that packet needs its class,
-- even under a yield. Otherwise the class is held ahead of its packet.
rule "grant arrives"
  grant[l] != 0
==>
var c: class_t;
begin
  c := grant[l];
  if !sender[l].requested[c] then error "grant without a request"; endif;
  sender[l].owns[c] := true;
  sender[l].at_end[c] := true;
  sender[l].requested[c] := false;
  if sender[l].granted < packets_released(rx[l].accepted) &
     class_of(l, packet_class0(sender[l].granted)) = c then
    sender[l].granted := sender[l].granted + 1;
  else
    sender[l].ahead[c] := true;
  endif;
  grant[l] := 0;
end;
endruleset;

-- ------------------------------------------------------------------------
-- Queue partition
-- ------------------------------------------------------------------------

ruleset l: link_t do
rule "queue takes a bus message"
  bus_n[l] > 0
==>
var m: bus_t; c: class_t;
begin
  m := bus[l][0];
  bus_pop(l);
  c := m.class;
  switch m.kind
  case B_REQUEST:
    if pending[c][l] then error "second request from a link"; endif;
    if owner[c] = l then error "request from the owner"; endif;
    pending[c][l] := true;
  case B_RELEASE:
    if owner[c] != l then error "release from a link that is not the owner"; endif;
    owner[c] := LINKS;
  endswitch;
end;
endruleset;

ruleset l: link_t; c: class_t do
rule "arbiter grants"
  owner[c] = LINKS & pending[c][l] & grant[l] = 0
==>
begin
  owner[c] := l;
  pending[c][l] := false;
  grant[l] := c;
end;

rule "pool lends a credit"
  pool[c] > 0 & !rx[l].init & far[l].credit[c] < RESERVE
==>
begin
  pool[c] := pool[c] - 1;
  held[l][c] := held[l][c] + 1;
  far[l].credit[c] := far[l].credit[c] + 1;
end;
endruleset;

ruleset c: class_t; reclaim: boolean do
rule "word leaves the class queue"
  cq_n[c] > 0 & fabric_up[c] &
  (!reclaim | held[cq[c][0].link][c] > RESERVE & cq[c][0].free > 0)
==>
var e: queue_entry_t; back: credit_t;
begin
  e := cq[c][0];
  for i: 0..CLASS_QUEUE-2 do
    if i + 1 < cq_n[c] then cq[c][i] := cq[c][i + 1]; endif;
  endfor;
  cq_n[c] := cq_n[c] - 1;
  undefine cq[c][cq_n[c]];
  back := 0;
  if reclaim then
    back := held[e.link][c] - RESERVE;
    if back > e.free then back := e.free; endif;
  endif;
  pool[c] := pool[c] + back;
  held[e.link][c] := held[e.link][c] - back;
  far[e.link].charged[c] := far[e.link].charged[c] - e.free;
  far[e.link].credit[c] := far[e.link].credit[c] + e.free - back;
end;
endruleset;

ruleset c: class_t do
rule "fabric gives its credits"
  all_ready() & !fabric_up[c]
==>
begin
  fabric_up[c] := true;
end;

endruleset;

rule "all delivered"
  done()
==>
begin
end;

-- ------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------

invariant "one owner per class"
  forall c: class_t do
    forall l: link_t do
      sender[l].owns[c] -> (owner[c] = l)
    endforall
  endforall;

invariant "hold credits never exceed the free entries"
  forall l: link_t do
    !far[l].running |
    far[l].hold + returning(l) + in_flight(l) + tentative(l) + rx[l].committed <= HOLD
  endforall;

invariant "class credits conserved per link"
  forall l: link_t do
    forall c: class_t do
      !far[l].running | reset_seen[l] |
      far[l].credit[c] + far[l].charged[c] + giveback_pending(l, c) = held[l][c]
    endforall
  endforall;

invariant "class queue space conserved"
  forall c: class_t do
    held[0][c] + held[1][c] + pool[c] = LINKS * RESERVE + POOL
  endforall;

invariant "reserve kept"
  forall l: link_t do
    forall c: class_t do held[l][c] >= RESERVE endforall
  endforall;

invariant "hold credits all back when idle"
  !done() | forall l: link_t do
    channel_n[l] > 0 | reverse_n[l] > 0 | rx[l].committed > 0 | far[l].hold = HOLD
  endforall;
