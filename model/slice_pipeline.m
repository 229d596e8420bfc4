-- ------------------------------------------------------------------------
-- slice_pipeline.m
-- Slice receive pipeline and hold buffer, cycle by cycle
-- ------------------------------------------------------------------------

const
  ENTRIES       : 8;
  SEQ_MOD       : 4;
  MAX_LEN       : 3;
  VERDICT_STAGE : 3;
  WRITE_STAGE   : 3;
  OUTQ          : 1;
  FAULTS        : 2;
  GROUPS        : 4;

type
  pointer_t : 0..2*ENTRIES-1;
  seq_t     : 0..SEQ_MOD-1;
  stage_t   : 0..VERDICT_STAGE-1;
  length_t  : 1..MAX_LEN;
  index_t   : 0..MAX_LEN-1;
  count_t   : 0..2*ENTRIES;

  transfer_t : record
    valid    : boolean;
    seq      : seq_t;
    index    : index_t;
    last     : boolean;
    bad      : boolean;
    restored : boolean;
  end;

  entry_t : record
    full  : boolean;
    seq   : seq_t;
    index : index_t;
    last  : boolean;
  end;

var
  -- far transmitter
  credits     : count_t;
  send_seq    : seq_t;
  send_index  : 0..MAX_LEN;
  send_len    : length_t;
  group_len   : array [seq_t] of length_t;
  base        : seq_t;
  since_base  : count_t;
  request     : boolean;
  request_seq : seq_t;
  faults      : 0..FAULTS;
  sent_groups : 0..GROUPS;

  -- pipeline
  pipe        : array [stage_t] of transfer_t;
  group_bad   : boolean;
  group_open  : boolean;
  group_restored : boolean;
  expected    : seq_t;
  waiting     : boolean;

  -- hold buffer
  hold        : array [0..ENTRIES-1] of entry_t;
  write_ptr   : pointer_t;
  commit_ptr  : pointer_t;
  release_ptr : pointer_t;
  read_ptr    : pointer_t;
  release_due : boolean;
  release_to  : pointer_t;
  release_seq : seq_t;

  -- released-packet list and output
  released    : array [0..ENTRIES-1] of seq_t;
  released_n  : 0..ENTRIES;
  read_seq    : seq_t;
  read_index  : index_t;
  outq_n      : 0..OUTQ;
  accepted    : 0..GROUPS;

function distance(a: pointer_t; b: pointer_t): count_t;
begin
  return (a + 2*ENTRIES - b) % (2*ENTRIES);
end;

function live_in_pipe(): count_t;
var n: count_t;
begin
  n := 0;
  for s: stage_t do
    if pipe[s].valid & !pipe[s].restored & s < WRITE_STAGE then n := n + 1; endif;
  endfor;
  return n;
end;

function tentative(): count_t;
begin
  if group_restored then return 0; endif;
  return distance(write_ptr, commit_ptr);
end;

function pipe_empty(): boolean;
begin
  return forall s: stage_t do !pipe[s].valid endforall;
end;

startstate
begin
  credits := ENTRIES;
  send_seq := 0;
  send_index := 0;
  send_len := 1;
  for s: seq_t do group_len[s] := 1; endfor;
  base := 0;
  since_base := 0;
  request := false;
  request_seq := 0;
  faults := 0;
  sent_groups := 0;

  for s: stage_t do
    pipe[s].valid := false;
    undefine pipe[s].seq;
    undefine pipe[s].index;
    undefine pipe[s].last;
    undefine pipe[s].bad;
    undefine pipe[s].restored;
  endfor;
  group_bad := false;
  group_open := false;
  group_restored := false;
  expected := 0;
  waiting := false;

  for i: 0..ENTRIES-1 do
    hold[i].full := false;
    undefine hold[i].seq;
    undefine hold[i].index;
    undefine hold[i].last;
  endfor;
  write_ptr := 0;
  commit_ptr := 0;
  release_ptr := 0;
  read_ptr := 0;
  release_due := false;
  undefine release_to;
  undefine release_seq;

  undefine released;
  released_n := 0;
  read_seq := 0;
  read_index := 0;
  outq_n := 0;
  accepted := 0;
end;

-- One rule is one clock cycle. The far transmitter chooses to idle or to
-- send the next transfer, to corrupt it, to start a group of one or two
-- transfers, and to act on a replay request at a group boundary. The
-- output queue chooses to drain or to stall.
ruleset send: boolean; bad: boolean; len: length_t; answer: boolean; drain: boolean do
rule "cycle"
  (send -> credits > 0) &
  (send & send_index = 0 & !answer -> sent_groups < GROUPS) &
  (bad -> send & faults < FAULTS) &
  (len > 1 -> send & send_index = 0) &
  (answer -> request & send_index = 0) &
  (drain -> outq_n > 0)
==>
var t: transfer_t; e: entry_t; w: pointer_t;
begin
  -- hold buffer write
  t := pipe[WRITE_STAGE - 1];
  if t.valid then
    if distance(write_ptr, read_ptr) >= ENTRIES then error "hold buffer overflow"; endif;
    w := write_ptr % ENTRIES;
    if hold[w].full & distance(write_ptr, commit_ptr) < distance(write_ptr, read_ptr) then
      error "entry overwritten before it was read";
    endif;
    hold[w].full := true;
    hold[w].seq := t.seq;
    hold[w].index := t.index;
    hold[w].last := t.last;
    write_ptr := (write_ptr + 1) % (2*ENTRIES);
  endif;

  -- verdict
  t := pipe[VERDICT_STAGE - 1];
  if t.valid then
    group_bad := group_bad | t.bad;
    group_restored := group_restored | t.restored;
    group_open := !t.last;
    if t.last then
      if !group_bad & t.seq = expected then
        if group_restored then error "accepted a group whose credits were restored"; endif;
        commit_ptr := write_ptr;
        release_due := true;
        release_to := write_ptr;
        release_seq := t.seq;
        expected := (expected + 1) % SEQ_MOD;
        waiting := false;
        accepted := accepted + 1;
        since_base := since_base - group_len[base];
        base := (base + 1) % SEQ_MOD;
      else
        for i: 0..ENTRIES-1 do
          if distance(i, commit_ptr % ENTRIES) < distance(write_ptr % ENTRIES, commit_ptr % ENTRIES) then
            hold[i].full := false;
          endif;
        endfor;
        write_ptr := commit_ptr;
        if !waiting then
          waiting := true;
          request := true;
          request_seq := expected;
        endif;
      endif;
      group_bad := false;
      group_restored := false;
    endif;
  endif;

  -- release register
  if release_due then
    release_ptr := release_to;
    if released_n = ENTRIES then error "released-packet list overflow"; endif;
    released[released_n] := release_seq;
    released_n := released_n + 1;
    release_due := false;
    undefine release_to;
    undefine release_seq;
  endif;

  -- output queue drain
  if drain then outq_n := outq_n - 1; endif;

  -- hold buffer read
  if read_ptr != release_ptr & outq_n < OUTQ then
    e := hold[read_ptr % ENTRIES];
    if !e.full then error "read of an empty entry"; endif;
    if e.seq != read_seq | e.index != read_index then
      error "released packet lost or duplicated";
    endif;
    hold[read_ptr % ENTRIES].full := false;
    read_ptr := (read_ptr + 1) % (2*ENTRIES);
    credits := credits + 1;
    outq_n := outq_n + 1;
    if e.last then
      if released_n = 0 | released[0] != e.seq then error "packet read that was not released"; endif;
      for i: 0..ENTRIES-2 do
        if i + 1 < released_n then released[i] := released[i + 1]; endif;
      endfor;
      released_n := released_n - 1;
      undefine released[released_n];
      read_seq := (read_seq + 1) % SEQ_MOD;
      read_index := 0;
    else
      read_index := read_index + 1;
    endif;
  endif;

  -- pipeline shift
  for s: 0..VERDICT_STAGE-2 do
    pipe[VERDICT_STAGE - 1 - s] := pipe[VERDICT_STAGE - 2 - s];
  endfor;
  pipe[0].valid := false;
  undefine pipe[0].seq;
  undefine pipe[0].index;
  undefine pipe[0].last;
  undefine pipe[0].bad;
  undefine pipe[0].restored;

  -- far transmitter acts on a replay request at a group boundary
  if answer then
    credits := credits + since_base;
    for s: stage_t do
      if pipe[s].valid then pipe[s].restored := true; endif;
    endfor;
    if group_open then group_restored := true; endif;
    since_base := 0;
    send_seq := request_seq;
    request := false;
  endif;

  -- far transmitter sends
  if send then
    if send_index = 0 then
      send_len := len;
      group_len[send_seq] := len;
      if !answer & send_seq = (base + sent_groups - accepted) % SEQ_MOD then
        sent_groups := sent_groups + 1;
      endif;
    endif;
    pipe[0].valid := true;
    pipe[0].seq := send_seq;
    pipe[0].index := send_index;
    pipe[0].last := send_index + 1 = send_len;
    pipe[0].bad := bad;
    pipe[0].restored := false;
    if bad then faults := faults + 1; endif;
    credits := credits - 1;
    since_base := since_base + 1;
    if send_index + 1 = send_len then
      send_index := 0;
      send_seq := (send_seq + 1) % SEQ_MOD;
    else
      send_index := send_index + 1;
    endif;
  endif;
end;
endruleset;

invariant "credits never exceed the free entries"
  credits + live_in_pipe() + distance(commit_ptr, read_ptr) + tentative() <= ENTRIES;

invariant "credits all back when idle"
  !(pipe_empty() & !request & !waiting & read_ptr = write_ptr & !release_due) | credits = ENTRIES;

invariant "released list matches the released entries"
  released_n <= distance(release_ptr, read_ptr) + (read_index = 0 ? 0 : 1);
