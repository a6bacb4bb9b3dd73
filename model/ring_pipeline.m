-- SIZES
const
  QUEUES: 2;            -- queue 1 takes records and tokens only, to test the bypass selection
  INDEX_MODULUS: 4;     -- producer and consumer index, 2 bits
  RING_SIZE: 2;         -- log2 size 1, so a full ring is half the index range as at 2^15 of 2^16
  COUNT_MAX: 1;         -- count saturates here
  THRESHOLD: 1;
  TIMER_MAX: 1;
  LIMIT: 1;
  MSI_SLOTS: 1;
  UPDATE_HOLD: 3;       -- slots from an update to the next packet; the block holds 12

-- RULE SWITCHES
const
  FORWARD_WHOLE_WORD: true;
  FORWARD_R3_TO_R1: true;
  CAPTURE_AT_R3: true;

type
  queue_t: 0..QUEUES-1;
  index_t: 0..INDEX_MODULUS-1;
  count_t: 0..COUNT_MAX;
  timer_t: 0..TIMER_MAX;
  version_t: 0..1;      -- stands for base, MSI address and MSI data
  hold_t: 0..UPDATE_HOLD-1;
  parity_t: 0..1;

  kind_t: enum { NO_PACKET, EVENT_RECORD, SYNC_MARKER, SCAN_TOKEN, RING_SETUP, CONSUMER_INDEX, OVERFLOW_CLEAR, QUEUE_READ };

  state_word_t: record
    producer: index_t;
    consumer: index_t;
    overflow: boolean;
    count: count_t;
    timer: timer_t;
  end;

  ring_entry_t: record
    enable: boolean;    -- ring enable and MSI enable together
    version: version_t;
  end;

  packet_t: record
    kind: kind_t;
    queue: queue_t;
    value: index_t;     -- consumer index or new ring version
  end;

  -- what R2 hands to R3
  effect_t: record
    word: state_word_t;
    written: boolean;
    index: index_t;
    version: version_t;
    msi_due: boolean;
  end;

  stage2_t: record
    packet: packet_t;
    read_word: state_word_t;
    ring: ring_entry_t;
    captured: boolean;
    captured_word: state_word_t;
    capture: parity_t;
  end;

  stage3_t: record
    packet: packet_t;
    effect: effect_t;
    capture: parity_t;
  end;

var
  -- TABLES
  ring_table: array [queue_t] of ring_entry_t;
  queue_state: array [queue_t] of state_word_t;
  msi_count: 0..MSI_SLOTS;
  issued: parity_t;     -- writes of queue 0's AXI ID past R3, modulo 2

  -- PIPELINE
  r1: packet_t;
  r2: stage2_t;
  r3: stage3_t;
  hold: hold_t;

-- PACKET CLASSES
function reads_state(kind: kind_t): boolean;
begin
  return kind = EVENT_RECORD | kind = SCAN_TOKEN | kind = QUEUE_READ;
end;

function reads_ring(kind: kind_t): boolean;
begin
  return kind = EVENT_RECORD | kind = SCAN_TOKEN;
end;

function writes_state(kind: kind_t): boolean;
begin
  return kind = EVENT_RECORD | kind = SCAN_TOKEN | kind = RING_SETUP | kind = CONSUMER_INDEX | kind = OVERFLOW_CLEAR;
end;

function is_update(kind: kind_t): boolean;
begin
  return kind = RING_SETUP | kind = CONSUMER_INDEX | kind = OVERFLOW_CLEAR;
end;

function zero_word(): state_word_t;
var w: state_word_t;
begin
  w.producer := 0;
  w.consumer := 0;
  w.overflow := false;
  w.count := 0;
  w.timer := 0;
  return w;
end;

-- R2 WORK
-- Full check, index add, count and timer, without the MSI table room.
function apply(word: state_word_t; ring: ring_entry_t; packet: packet_t): effect_t;
var e: effect_t;
begin
  undefine e;
  e.word := word;
  e.written := false;
  e.msi_due := false;
  if packet.kind = EVENT_RECORD then
    if ring.enable then
      e.version := ring.version;
      if (word.producer + INDEX_MODULUS - word.consumer) % INDEX_MODULUS >= RING_SIZE then
        e.word.overflow := true;
      else
        e.written := true;
        e.index := word.producer;
        e.word.producer := (word.producer + 1) % INDEX_MODULUS;
        if word.count < COUNT_MAX then
          e.word.count := word.count + 1;
        endif;
        -- A written record also raises the MSI once the timer has reached the limit.
        e.msi_due := e.word.count >= THRESHOLD | word.timer >= LIMIT;
      endif;
    endif;
  elsif packet.kind = SCAN_TOKEN then
    if word.count != 0 then
      if word.timer < TIMER_MAX then
        e.word.timer := word.timer + 1;
      endif;
      e.msi_due := ring.enable & e.word.timer >= LIMIT;
      if e.msi_due then
        e.version := ring.version;
      endif;
    endif;
  endif;
  return e;
end;

-- Word that an update writes, with the fields outside its write mask at 0.
function update_word(packet: packet_t): state_word_t;
var w: state_word_t;
begin
  w := zero_word();
  if packet.kind = CONSUMER_INDEX then
    w.consumer := packet.value;
  endif;
  return w;
end;

-- R3 WORK
function finalize(e: effect_t; room: boolean): effect_t;
var f: effect_t;
begin
  f := e;
  if e.msi_due & !room then
    f.msi_due := false;
  endif;
  if f.msi_due then
    f.word.count := 0;
    f.word.timer := 0;
  endif;
  return f;
end;

function write_data(stage: stage3_t; room: boolean): state_word_t;
var f: effect_t;
begin
  if is_update(stage.packet.kind) then
    return update_word(stage.packet);
  else
    f := finalize(stage.effect, room);
    return f.word;
  endif;
end;

-- Memory after an update, through its write mask.
function masked_write(old: state_word_t; packet: packet_t): state_word_t;
var w: state_word_t;
begin
  w := old;
  if packet.kind = RING_SETUP then
    w := zero_word();
  elsif packet.kind = CONSUMER_INDEX then
    w.consumer := packet.value;
  elsif packet.kind = OVERFLOW_CLEAR then
    w.overflow := false;
  endif;
  return w;
end;

-- BYPASS
function select_word(stage: stage2_t; r3_forward: boolean; r3_word: state_word_t): state_word_t;
var w: state_word_t;
begin
  if r3_forward then
    w := r3_word;
  elsif stage.captured then
    w := stage.captured_word;
  else
    w := stage.read_word;
  endif;
  if !FORWARD_WHOLE_WORD then
    -- only the producer index comes from the bypass
    w.consumer := stage.read_word.consumer;
    w.overflow := stage.read_word.overflow;
    w.count := stage.read_word.count;
    w.timer := stage.read_word.timer;
    if r3_forward then
      w.producer := r3_word.producer;
    elsif stage.captured then
      w.producer := stage.captured_word.producer;
    else
      w.producer := stage.read_word.producer;
    endif;
  endif;
  return w;
end;

function empty_packet(): packet_t;
var p: packet_t;
begin
  undefine p;
  p.kind := NO_PACKET;
  return p;
end;

-- START
-- The state after the init sweep: every table word is 0.
startstate
begin
  for q: queue_t do
    ring_table[q].enable := q != 0;
    ring_table[q].version := 0;
    queue_state[q] := zero_word();
  endfor;
  issued := 0;
  msi_count := 0;
  r1 := empty_packet();
  undefine r2;
  r2.packet := empty_packet();
  undefine r3;
  r3.packet := empty_packet();
  hold := 0;
end;

-- CLOCK
-- One call is one clock edge. The packet that enters R1 and whether the MSI
-- table head leaves in this cycle are chosen by the rules below.
procedure clock(entering: packet_t; msi_leaves: boolean);
var room: boolean;
var final: effect_t;
var reference: effect_t;
var r3_writes: boolean;
var r3_word: state_word_t;
var next_r2: stage2_t;
var next_r3: stage3_t;
var next_state: array [queue_t] of state_word_t;
var next_ring: array [queue_t] of ring_entry_t;
var next_issued: parity_t;
var next_msi_count: 0..MSI_SLOTS;
var p: packet_t;
begin
  room := msi_count < MSI_SLOTS;
  next_state := queue_state;
  next_ring := ring_table;
  next_issued := issued;
  next_msi_count := msi_count;
  r3_writes := writes_state(r3.packet.kind);
  if r3_writes then
    r3_word := write_data(r3, room);
  else
    undefine r3_word;
  endif;

  -- R3: check against the table as every earlier packet left it
  p := r3.packet;
  if p.kind = EVENT_RECORD | p.kind = SCAN_TOKEN | p.kind = QUEUE_READ then
    reference := finalize(apply(queue_state[p.queue], ring_table[p.queue], p), room);
    final := finalize(r3.effect, room);
    assert final.word = reference.word "queue state word differs from in-order execution";
    assert final.written = reference.written "record written or dropped differently from in-order execution";
    if reference.written then
      assert final.index = reference.index "record written at the wrong producer index";
      assert final.version = reference.version "record written with a stale ring base";
    endif;
    assert final.msi_due = reference.msi_due "MSI raised differently from in-order execution";
    if reference.msi_due then
      assert final.version = reference.version "MSI written with a stale MSI address";
    endif;
  endif;

  -- R3: write-back, counts and capture
  if p.kind = EVENT_RECORD | p.kind = SCAN_TOKEN then
    final := finalize(r3.effect, room);
    next_state[p.queue] := final.word;
    if final.written & p.queue = 0 then
      next_issued := 1 - next_issued;
    endif;
    if final.msi_due then
      next_msi_count := next_msi_count + 1;
      if p.queue = 0 then
        next_issued := 1 - next_issued;
      endif;
    endif;
  elsif is_update(p.kind) then
    next_state[p.queue] := masked_write(queue_state[p.queue], p);
    if p.kind = RING_SETUP then
      next_ring[p.queue].enable := true;
      next_ring[p.queue].version := p.value;
    endif;
  elsif p.kind = SYNC_MARKER then
    assert r3.capture = issued "sync captured a count that misses an earlier write";
  endif;
  if msi_leaves then
    next_msi_count := next_msi_count - 1;
  endif;

  -- The ring table has one port, so an R1 read and an R3 write never meet.
  assert !(p.kind = RING_SETUP & reads_ring(r1.kind)) "ring table read and written in one cycle";

  -- R2 to R3: bypass from R3, else the word captured at R1, else the read word
  undefine next_r3;
  next_r3.packet := r2.packet;
  p := r2.packet;
  if reads_state(p.kind) then
    next_r3.effect := apply(select_word(r2, r3_writes & r3.packet.queue = p.queue, r3_word), r2.ring, p);
  endif;
  if p.kind = SYNC_MARKER then
    if CAPTURE_AT_R3 then
      undefine next_r3.capture;
    else
      next_r3.capture := r2.capture;
    endif;
  endif;

  -- R1 to R2: table read, which misses this edge's write, and capture of the R3 word
  undefine next_r2;
  next_r2.packet := r1;
  p := r1;
  if reads_state(p.kind) then
    next_r2.read_word := queue_state[p.queue];
    next_r2.captured := FORWARD_R3_TO_R1 & r3_writes & r3.packet.queue = p.queue;
    if next_r2.captured then
      next_r2.captured_word := r3_word;
    endif;
  endif;
  if reads_ring(p.kind) then
    next_r2.ring := ring_table[p.queue];
  endif;
  if p.kind = SYNC_MARKER & !CAPTURE_AT_R3 then
    next_r2.capture := issued;
  endif;

  -- commit
  if CAPTURE_AT_R3 & next_r3.packet.kind = SYNC_MARKER then
    next_r3.capture := next_issued;
  endif;
  queue_state := next_state;
  ring_table := next_ring;
  issued := next_issued;
  msi_count := next_msi_count;
  r3 := next_r3;
  r2 := next_r2;
  r1 := entering;

  -- UPDATE HOLD
  if is_update(entering.kind) then
    hold := UPDATE_HOLD - 1;
  elsif hold > 0 then
    hold := hold - 1;
  endif;
end;

rule "clock, no packet"
  true
==>
begin
  clock(empty_packet(), false);
end;

rule "clock, no packet, MSI leaves"
  msi_count > 0
==>
begin
  clock(empty_packet(), true);
end;

ruleset kind: kind_t; q: queue_t; value: index_t; msi_leaves: boolean do
  rule "clock"
    hold = 0
    & kind != NO_PACKET
    & (msi_leaves -> msi_count > 0)
    & (kind = CONSUMER_INDEX | kind = RING_SETUP | value = 0)
    & (kind != CONSUMER_INDEX | value % 2 = 0)
    & (kind != RING_SETUP | value <= 1)
    & (q = 0 | kind = EVENT_RECORD | kind = SCAN_TOKEN)
  ==>
  var entering: packet_t;
  begin
    undefine entering;
    entering.kind := kind;
    entering.queue := q;
    entering.value := value;
    clock(entering, msi_leaves);
  end;
endruleset;
