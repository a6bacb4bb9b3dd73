-- SIZES
const
  QUEUES: 2;
  IDS: 2;               -- queue q has ID q % IDS, so IDS 1 puts both queues on one ID
  TAGS: 3;
  WRITE_CAP: 2;
  MSI_SLOTS: 2;
  SYNC_SLOTS: 2;
  COUNT_MODULUS: 16;    -- 4-bit counts against at most 7 writes past R3 on one ID

-- RULE SWITCHES
const
  MSI_ADVANCES_ISSUED: true;
  MSI_WAITS_FOR_STREAMS: true;
  RETIRE_AFTER_AW_AND_W: true;
  MSI_DUE_KEEPS_COUNT: true;
  RECORDS_PASS_WAITING_MSI: true;
  MSI_FENCE: true;
  FENCE_BY_ID: true;
  SYNC_COUNTS_ID: true;

type
  queue_t: 0..QUEUES-1;
  id_t: 0..IDS-1;
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  count_t: 0..COUNT_MODULUS-1;
  msi_slot_t: 0..MSI_SLOTS-1;
  msi_count_t: 0..MSI_SLOTS;
  sync_slot_t: 0..SYNC_SLOTS-1;
  sync_count_t: 0..SYNC_SLOTS;
  cap_count_t: 0..WRITE_CAP;
  pair_index_t: 0..TAGS;
  pair_count_t: 0..TAGS+1;

  level_t: enum { ZERO, PENDING, DUE };
  side_t: enum { AW_SIDE, W_SIDE };

  sync_mask_t: array [sync_slot_t] of boolean;
  msi_mask_t: array [msi_slot_t] of boolean;

  -- one tag: done state, AW array entry and write buffer entry
  tag_entry_t: record
    live: boolean;
    done: boolean;
    queue: queue_t;
    aw_pending: boolean;
    w_pending: boolean;
    before_sync: sync_mask_t;
    before_msi: msi_mask_t;
  end;

  msi_entry_t: record
    queue: queue_t;
    capture: count_t;
    ready: boolean;
    before_msi: msi_mask_t;
  end;

  sync_entry_t: record
    queue: queue_t;
    capture: count_t;
    ready: boolean;
  end;

  -- a write accepted on AW and W, waiting for its response
  write_t: record
    is_msi: boolean;
    queue: queue_t;
    before_sync: sync_mask_t;
    before_msi: msi_mask_t;
  end;

  beat_t: record
    is_msi: boolean;
    tag: tag_t;
  end;

  response_queue_t: record
    count: cap_count_t;
    item: array [0..WRITE_CAP-1] of write_t;
  end;

var
  -- Once closing is set no packet reaches R3 again, and every later state must drain.
  closing: boolean;

  -- TAGS AND RETIREMENT
  tag: array [tag_t] of tag_entry_t;
  retire_pointer: tag_t;
  live_tags: tag_count_t;

  -- ISSUE ORDER
  aw_order: array [tag_t] of tag_t;
  aw_order_count: tag_count_t;
  w_order: array [tag_t] of tag_t;
  w_order_count: tag_count_t;

  -- QUEUE STATE AND COUNTS
  count_level: array [queue_t] of level_t;
  uncovered: array [queue_t] of boolean;
  issued: array [id_t] of count_t;
  fence: array [queue_t] of cap_count_t;

  -- MSI AND SYNC TABLES
  msi: array [msi_slot_t] of msi_entry_t;
  msi_count: msi_count_t;
  msi_aw_done: boolean;
  msi_w_done: boolean;
  sync: array [sync_slot_t] of sync_entry_t;
  sync_count: sync_count_t;

  -- AXI SLAVE
  outstanding: cap_count_t;
  unpaired: array [pair_index_t] of beat_t;
  unpaired_count: pair_count_t;
  unpaired_side: side_t;
  response_queue: array [id_t] of response_queue_t;

-- COUNTS AND TAGS
function id_of(q: queue_t): id_t;
begin
  return q % IDS;
end;

-- Counts are kept relative to responses[id], so responses[id] is always 0 here.
-- A response subtracts 1 from issued[id] and from every capture of that ID,
-- which leaves every difference that the design compares unchanged.
function capture_ready(capture: count_t): boolean;
begin
  return (COUNT_MODULUS - capture) % COUNT_MODULUS < COUNT_MODULUS / 2;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tag[t];
  tag[t].live := false;
  tag[t].done := false;
  tag[t].aw_pending := false;
  tag[t].w_pending := false;
end;

procedure advance_issued(i: id_t);
begin
  issued[i] := (issued[i] + 1) % COUNT_MODULUS;
end;

function allocate_tag(): tag_t;
var t: tag_t;
begin
  t := (retire_pointer + live_tags) % TAGS;
  assert !tag[t].live "tag allocated while live";
  assert !tag[t].aw_pending "AW array entry overwritten before its AW issued";
  assert !tag[t].w_pending "write buffer entry overwritten before its W issued";
  live_tags := live_tags + 1;
  clear_tag(t);
  tag[t].live := true;
  return t;
end;

function record_outstanding(t: tag_t): boolean;
begin
  return tag[t].aw_pending | tag[t].w_pending;
end;

-- MSI RAISE
procedure raise_msi(q: queue_t);
var i: id_t;
var slot: msi_slot_t;
begin
  i := id_of(q);
  slot := msi_count;

  for t: tag_t do
    if record_outstanding(t) & id_of(tag[t].queue) = i then
      tag[t].before_msi[slot] := true;
    endif;
  endfor;
  for j: id_t do
    for k: 0..WRITE_CAP-1 do
      if k < response_queue[j].count & j = i then
        response_queue[j].item[k].before_msi[slot] := true;
      endif;
    endfor;
  endfor;
  for k: msi_slot_t do
    if k < msi_count & id_of(msi[k].queue) = i then
      msi[k].before_msi[slot] := true;
    endif;
  endfor;

  undefine msi[slot];
  msi[slot].queue := q;
  msi[slot].capture := issued[i];
  msi[slot].ready := capture_ready(issued[i]);
  for k: msi_slot_t do
    msi[slot].before_msi[k] := false;
  endfor;
  if msi[slot].ready then
    undefine msi[slot].capture;
  endif;
  msi_count := msi_count + 1;

  if MSI_ADVANCES_ISSUED then
    advance_issued(i);
  endif;

  count_level[q] := ZERO;
  uncovered[q] := false;
end;

-- A due count or timer with a full MSI table keeps its value, so the next visit raises it.
procedure msi_due(q: queue_t);
begin
  if msi_count < MSI_SLOTS then
    raise_msi(q);
  elsif MSI_DUE_KEEPS_COUNT then
    count_level[q] := DUE;
  else
    count_level[q] := ZERO;
  endif;
end;

-- SLAVE PAIRING
procedure slave_pair(beat: beat_t);
var w: write_t;
var i: id_t;
begin
  undefine w;
  w.is_msi := beat.is_msi;
  for k: sync_slot_t do
    w.before_sync[k] := false;
  endfor;
  if beat.is_msi then
    w.queue := msi[0].queue;
    w.before_msi := msi[0].before_msi;
  else
    w.queue := tag[beat.tag].queue;
    w.before_sync := tag[beat.tag].before_sync;
    w.before_msi := tag[beat.tag].before_msi;
  endif;
  i := id_of(w.queue);
  assert response_queue[i].count < WRITE_CAP "more writes await a response than the cap";
  response_queue[i].item[response_queue[i].count] := w;
  response_queue[i].count := response_queue[i].count + 1;
end;

-- The slave pairs the n-th AW with the n-th W, as AXI4 has no W ID.
procedure slave_accept(beat: beat_t; side: side_t);
begin
  if unpaired_count = 0 | unpaired_side = side then
    assert unpaired_count <= TAGS "slave beat queue overflow";
    unpaired[unpaired_count] := beat;
    unpaired_count := unpaired_count + 1;
    unpaired_side := side;
  else
    assert unpaired[0] = beat "AW and W of different writes paired";
    slave_pair(beat);
    for k: pair_index_t do
      if k < TAGS then
        unpaired[k] := unpaired[k + 1];
      endif;
    endfor;
    unpaired_count := unpaired_count - 1;
    for k: pair_index_t do
      if k >= unpaired_count then
        undefine unpaired[k];
      endif;
    endfor;
    if unpaired_count = 0 then
      undefine unpaired_side;
    endif;
  endif;
end;

-- FIFO POPS
procedure pop_msi();
begin
  for k: msi_slot_t do
    if k < MSI_SLOTS - 1 then
      msi[k] := msi[k + 1];
    endif;
  endfor;
  undefine msi[MSI_SLOTS - 1];
  msi_count := msi_count - 1;
  for k: msi_slot_t do
    if k >= msi_count then
      undefine msi[k];
    endif;
  endfor;

  for t: tag_t do
    if record_outstanding(t) then
      for k: msi_slot_t do
        if k < MSI_SLOTS - 1 then
          tag[t].before_msi[k] := tag[t].before_msi[k + 1];
        endif;
      endfor;
      tag[t].before_msi[MSI_SLOTS - 1] := false;
    endif;
  endfor;
  for j: id_t do
    for n: 0..WRITE_CAP-1 do
      if n < response_queue[j].count then
        for k: msi_slot_t do
          if k < MSI_SLOTS - 1 then
            response_queue[j].item[n].before_msi[k] := response_queue[j].item[n].before_msi[k + 1];
          endif;
        endfor;
        response_queue[j].item[n].before_msi[MSI_SLOTS - 1] := false;
      endif;
    endfor;
  endfor;
  for n: msi_slot_t do
    if n < msi_count then
      for k: msi_slot_t do
        if k < MSI_SLOTS - 1 then
          msi[n].before_msi[k] := msi[n].before_msi[k + 1];
        endif;
      endfor;
      msi[n].before_msi[MSI_SLOTS - 1] := false;
    endif;
  endfor;
end;

-- Writes of one queue past R3 without a response, for the wrong rule that
-- counts a sync's own queue alone
function queue_writes_waiting(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if record_outstanding(t) & tag[t].queue = q then
      n := n + 1;
    endif;
  endfor;
  for k: msi_slot_t do
    if k < msi_count & msi[k].queue = q then
      n := n + 1;
    endif;
  endfor;
  for k: 0..WRITE_CAP-1 do
    if k < response_queue[id_of(q)].count then
      if response_queue[id_of(q)].item[k].queue = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure pop_sync();
begin
  for k: sync_slot_t do
    if k < SYNC_SLOTS - 1 then
      sync[k] := sync[k + 1];
    endif;
  endfor;
  undefine sync[SYNC_SLOTS - 1];
  sync_count := sync_count - 1;
  for k: sync_slot_t do
    if k >= sync_count then
      undefine sync[k];
    endif;
  endfor;

  for t: tag_t do
    if record_outstanding(t) then
      for k: sync_slot_t do
        if k < SYNC_SLOTS - 1 then
          tag[t].before_sync[k] := tag[t].before_sync[k + 1];
        endif;
      endfor;
      tag[t].before_sync[SYNC_SLOTS - 1] := false;
    endif;
  endfor;
  for j: id_t do
    for n: 0..WRITE_CAP-1 do
      if n < response_queue[j].count then
        for k: sync_slot_t do
          if k < SYNC_SLOTS - 1 then
            response_queue[j].item[n].before_sync[k] := response_queue[j].item[n].before_sync[k + 1];
          endif;
        endfor;
        response_queue[j].item[n].before_sync[SYNC_SLOTS - 1] := false;
      endif;
    endfor;
  endfor;
end;

function msi_in_progress(): boolean;
begin
  return msi_aw_done != msi_w_done;
end;

function streams_level(): boolean;
begin
  return aw_order_count = w_order_count;
end;

function msi_may_issue(): boolean;
begin
  return msi_count > 0
       & msi[0].ready
       & (fence[msi[0].queue] = 0 | !MSI_FENCE)
       & (streams_level() | !MSI_WAITS_FOR_STREAMS);
end;

-- MSI FENCE
-- Writes of an ID whose AW has issued and that have no response yet
function aw_waiting(i: id_t): cap_count_t;
var n: cap_count_t;
begin
  n := response_queue[i].count;
  if unpaired_count > 0 & unpaired_side = AW_SIDE then
    for k: pair_index_t do
      if k < unpaired_count then
        if unpaired[k].is_msi then
          if id_of(msi[0].queue) = i then
            n := n + 1;
          endif;
        elsif id_of(tag[unpaired[k].tag].queue) = i then
          n := n + 1;
        endif;
      endif;
    endfor;
  endif;
  return n;
end;

-- An MSI that has issued both beats sets the fence of its ID to the writes of
-- the ID that await a response, itself included. The fence is stored for each
-- queue of the ID, with one value for all of them unless FENCE_BY_ID is off.
procedure set_fence();
var q: queue_t;
begin
  q := msi[0].queue;
  for r: queue_t do
    if r = q | (FENCE_BY_ID & id_of(r) = id_of(q)) then
      fence[r] := aw_waiting(id_of(q));
    endif;
  endfor;
end;

-- Whether a write that the head MSI must follow is still without its response.
function msi_head_blocked(): boolean;
var blocked: boolean;
begin
  blocked := false;
  for t: tag_t do
    if record_outstanding(t) & tag[t].before_msi[0] then
      blocked := true;
    endif;
  endfor;
  for j: id_t do
    for n: 0..WRITE_CAP-1 do
      if n < response_queue[j].count then
        if response_queue[j].item[n].before_msi[0] then
          blocked := true;
        endif;
      endif;
    endfor;
  endfor;
  return blocked;
end;

function sync_head_blocked(): boolean;
var blocked: boolean;
begin
  blocked := false;
  for t: tag_t do
    if record_outstanding(t) & tag[t].before_sync[0] then
      blocked := true;
    endif;
  endfor;
  for j: id_t do
    for n: 0..WRITE_CAP-1 do
      if n < response_queue[j].count then
        if response_queue[j].item[n].before_sync[0] then
          blocked := true;
        endif;
      endif;
    endfor;
  endfor;
  return blocked;
end;

function record_done(t: tag_t): boolean;
begin
  if RETIRE_AFTER_AW_AND_W then
    return !tag[t].aw_pending & !tag[t].w_pending;
  else
    return !tag[t].w_pending;
  endif;
end;

-- RETIREMENT AND SYNC COMPLETION
-- Both run as soon as they can. Retiring later only holds back packets, and a
-- sync checked at its first ready cycle meets the strictest check.
procedure settle();
var moved: boolean;
begin
  moved := true;
  while moved do
    moved := false;
    if tag[retire_pointer].live & tag[retire_pointer].done then
      if record_outstanding(retire_pointer) then
        tag[retire_pointer].live := false;
        tag[retire_pointer].done := false;
      else
        clear_tag(retire_pointer);
      endif;
      retire_pointer := (retire_pointer + 1) % TAGS;
      live_tags := live_tags - 1;
      moved := true;
    endif;
    if sync_count > 0 then
      if sync[0].ready then
        assert !sync_head_blocked() "sync completed before a record of its queue has its response";
        pop_sync();
        moved := true;
      endif;
    endif;
  endwhile;
end;

-- START
startstate
begin
  closing := false;
  for t: tag_t do
    clear_tag(t);
  endfor;
  retire_pointer := 0;
  live_tags := 0;
  undefine aw_order;
  aw_order_count := 0;
  undefine w_order;
  w_order_count := 0;
  for q: queue_t do
    count_level[q] := ZERO;
    uncovered[q] := false;
    fence[q] := 0;
  endfor;
  for i: id_t do
    issued[i] := 0;
    undefine response_queue[i];
    response_queue[i].count := 0;
  endfor;
  undefine msi;
  msi_count := 0;
  msi_aw_done := false;
  msi_w_done := false;
  undefine sync;
  sync_count := 0;
  outstanding := 0;
  undefine unpaired;
  unpaired_count := 0;
  undefine unpaired_side;
end;

-- R3 OF A PACKET
-- A record that will be written, with or without its count reaching the threshold.
ruleset q: queue_t; threshold_reached: boolean do
  rule "record written"
    !closing & live_tags < TAGS
  ==>
  var t: tag_t;
  begin
    t := allocate_tag();
    tag[t].queue := q;
    tag[t].aw_pending := true;
    tag[t].w_pending := true;
    for k: sync_slot_t do
      tag[t].before_sync[k] := false;
    endfor;
    for k: msi_slot_t do
      tag[t].before_msi[k] := false;
    endfor;
    aw_order[aw_order_count] := t;
    aw_order_count := aw_order_count + 1;
    w_order[w_order_count] := t;
    w_order_count := w_order_count + 1;
    advance_issued(id_of(q));
    uncovered[q] := true;

    if count_level[q] = ZERO then
      count_level[q] := PENDING;
    endif;
    if count_level[q] = DUE | threshold_reached then
      msi_due(q);
    endif;
    settle();
  end;
endruleset;

-- A dropped record, a configuration packet or any other packet is done at its R3.
rule "packet done at R3"
  !closing & live_tags < TAGS
==>
var t: tag_t;
begin
  t := allocate_tag();
  tag[t].done := true;
  settle();
end;

ruleset q: queue_t do
  rule "sync marker"
    !closing & live_tags < TAGS & sync_count < SYNC_SLOTS
  ==>
  var t: tag_t;
  var slot: sync_slot_t;
  begin
    t := allocate_tag();
    tag[t].done := true;

    slot := sync_count;
    for u: tag_t do
      if record_outstanding(u) & tag[u].queue = q then
        tag[u].before_sync[slot] := true;
      endif;
    endfor;
    for j: id_t do
      for n: 0..WRITE_CAP-1 do
        if n < response_queue[j].count then
          if !response_queue[j].item[n].is_msi & response_queue[j].item[n].queue = q then
            response_queue[j].item[n].before_sync[slot] := true;
          endif;
        endif;
      endfor;
    endfor;

    undefine sync[slot];
    sync[slot].queue := q;
    if SYNC_COUNTS_ID then
      sync[slot].capture := issued[id_of(q)];
    else
      sync[slot].capture := queue_writes_waiting(q);
    endif;
    sync[slot].ready := capture_ready(sync[slot].capture);
    if sync[slot].ready then
      undefine sync[slot].capture;
    endif;
    sync_count := sync_count + 1;
    settle();
  end;
endruleset;

ruleset q: queue_t; limit_reached: boolean do
  rule "scan token"
    !closing & live_tags < TAGS
  ==>
  var t: tag_t;
  begin
    t := allocate_tag();
    tag[t].done := true;
    if count_level[q] = DUE | (count_level[q] = PENDING & limit_reached) then
      msi_due(q);
    endif;
    settle();
  end;
endruleset;

-- AXI ISSUE
rule "record AW"
  aw_order_count > 0 & !msi_in_progress() & outstanding < WRITE_CAP
  & (RECORDS_PASS_WAITING_MSI | msi_count = 0)
==>
var t: tag_t;
var beat: beat_t;
begin
  t := aw_order[0];
  for k: tag_t do
    if k + 1 < aw_order_count then
      aw_order[k] := aw_order[k + 1];
    endif;
  endfor;
  aw_order_count := aw_order_count - 1;
  for k: tag_t do
    if k >= aw_order_count then
      undefine aw_order[k];
    endif;
  endfor;
  outstanding := outstanding + 1;
  beat.is_msi := false;
  beat.tag := t;
  slave_accept(beat, AW_SIDE);
  tag[t].aw_pending := false;
  if !tag[t].live & !tag[t].w_pending then
    clear_tag(t);
  elsif tag[t].live & record_done(t) then
    tag[t].done := true;
  endif;
  settle();
end;

rule "record W"
  w_order_count > 0 & !msi_in_progress()
  & (RECORDS_PASS_WAITING_MSI | msi_count = 0)
==>
var t: tag_t;
var beat: beat_t;
begin
  t := w_order[0];
  for k: tag_t do
    if k + 1 < w_order_count then
      w_order[k] := w_order[k + 1];
    endif;
  endfor;
  w_order_count := w_order_count - 1;
  for k: tag_t do
    if k >= w_order_count then
      undefine w_order[k];
    endif;
  endfor;
  beat.is_msi := false;
  beat.tag := t;
  slave_accept(beat, W_SIDE);
  tag[t].w_pending := false;
  if !tag[t].live & !tag[t].aw_pending then
    clear_tag(t);
  elsif tag[t].live & record_done(t) then
    tag[t].done := true;
  endif;
  settle();
end;

rule "MSI AW"
  msi_may_issue() & !msi_aw_done & outstanding < WRITE_CAP
==>
var beat: beat_t;
begin
  assert !msi_head_blocked() "MSI issued before an earlier write of its ID has its response";
  beat.is_msi := true;
  beat.tag := 0;
  outstanding := outstanding + 1;
  slave_accept(beat, AW_SIDE);
  msi_aw_done := true;
  if msi_w_done then
    msi_aw_done := false;
    msi_w_done := false;
    set_fence();
    pop_msi();
  endif;
  settle();
end;

rule "MSI W"
  msi_may_issue() & !msi_w_done
==>
var beat: beat_t;
begin
  assert !msi_head_blocked() "MSI issued before an earlier write of its ID has its response";
  beat.is_msi := true;
  beat.tag := 0;
  slave_accept(beat, W_SIDE);
  msi_w_done := true;
  if msi_aw_done then
    msi_aw_done := false;
    msi_w_done := false;
    set_fence();
    pop_msi();
  endif;
  settle();
end;

-- WRITE RESPONSES
-- Responses of one ID return in order, those of different IDs in any order.
ruleset i: id_t do
  rule "write response"
    response_queue[i].count > 0
  ==>
  begin
    for n: 0..WRITE_CAP-1 do
      if n < WRITE_CAP - 1 then
        response_queue[i].item[n] := response_queue[i].item[n + 1];
      endif;
    endfor;
    response_queue[i].count := response_queue[i].count - 1;
    for n: 0..WRITE_CAP-1 do
      if n >= response_queue[i].count then
        undefine response_queue[i].item[n];
      endif;
    endfor;
    outstanding := outstanding - 1;
    for q: queue_t do
      if id_of(q) = i & fence[q] > 0 then
        fence[q] := fence[q] - 1;
      endif;
    endfor;

    issued[i] := (issued[i] + COUNT_MODULUS - 1) % COUNT_MODULUS;
    for k: msi_slot_t do
      if k < msi_count then
        if id_of(msi[k].queue) = i & !msi[k].ready then
          msi[k].capture := (msi[k].capture + COUNT_MODULUS - 1) % COUNT_MODULUS;
          if capture_ready(msi[k].capture) then
            msi[k].ready := true;
            undefine msi[k].capture;
          endif;
        endif;
      endif;
    endfor;
    for k: sync_slot_t do
      if k < sync_count then
        if id_of(sync[k].queue) = i & !sync[k].ready then
          sync[k].capture := (sync[k].capture + COUNT_MODULUS - 1) % COUNT_MODULUS;
          if capture_ready(sync[k].capture) then
            sync[k].ready := true;
            undefine sync[k].capture;
          endif;
        endif;
      endif;
    endfor;
    settle();
  end;
endruleset;

-- DRAIN
-- With no further packets every rule below makes progress, so a state with no
-- enabled rule that has not drained is reported as a deadlock.
function drained(): boolean;
begin
  return live_tags = 0 & msi_count = 0 & sync_count = 0 & outstanding = 0
       & aw_order_count = 0 & w_order_count = 0;
end;

rule "stop packets"
  !closing
==>
begin
  closing := true;
end;

rule "drained"
  closing & drained()
==>
begin
end;

-- PROPERTIES
invariant "a written record is covered by an MSI or by its queue's count"
  forall q: queue_t do
    uncovered[q] -> count_level[q] != ZERO
  endforall;

invariant "writes awaiting a response stay within the cap"
  outstanding <= WRITE_CAP;
