-- ============================================================================
-- kauri_qm_operations.m : queue manager operations, free of timing
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUEUES       : 2;
  SLOTS        : 4;
  WORK_QUEUES  : 2;
  WINDOW       : 4;
  FRAME_LIMIT  : 2;

type
  queue_t    : 0..QUEUES-1;
  slot_t     : 0..SLOTS-1;
  frames_t   : 0..FRAME_LIMIT;
  wq_t       : 0..WORK_QUEUES-1;
  parity_t   : 0..1;
  window_n   : 0..WINDOW-1;
  position_n : 0..QUEUES-1;
  opcode_t   : enum { ENQUEUE, DEQUEUE };
  phase_t    : enum { WAITING, HELD, DECIDED, READ };

  descriptor_t : record
    head   : slot_t;
    tail   : slot_t;
    frames : frames_t;
  end;

  word_t : record
    queue  : queue_t;
    parity : parity_t;
    next   : slot_t;
  end;

  command_t : record
    opcode : opcode_t;
    phase  : phase_t;
    queue  : queue_t;
    found  : boolean;
    head   : slot_t;
    word   : word_t;
  end;

  list_t : record
    length : 0..QUEUES;
    queue  : array [position_n] of queue_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  waiting         : boolean;
  window          : array [window_n] of command_t;
  count           : 0..WINDOW;

  descriptor      : array [queue_t] of descriptor_t;
  bank            : array [slot_t] of word_t;
  buffered        : array [slot_t] of word_t;
  free            : array [slot_t] of boolean;
  never_used      : 0..SLOTS;

  list            : array [wq_t] of list_t;
  work_queue      : array [queue_t] of wq_t;

  enqueue_parity  : array [queue_t] of parity_t;
  dequeue_parity  : array [queue_t] of parity_t;

-- ----------------------------------------------------------------------------
-- Views
-- ----------------------------------------------------------------------------

function Newest(s: slot_t): word_t;
begin
  if !isundefined(buffered[s].queue) then
    return buffered[s];
  endif;
  return bank[s];
end;

function Listed(q: queue_t): 0..QUEUES*WORK_QUEUES;
var n: 0..QUEUES*WORK_QUEUES;
begin
  n := 0;
  for w: wq_t do
    for p: position_n do
      if p < list[w].length & list[w].queue[p] = q then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function Held(q: queue_t): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for i: window_n do
    if i < count & window[i].opcode = DEQUEUE & window[i].found &
       window[i].queue = q & window[i].phase = HELD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Found dequeues of q that have decided and not committed
function Taken(q: queue_t; before: 0..WINDOW): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for i: window_n do
    if i < before & i < count & window[i].opcode = DEQUEUE & window[i].found &
       window[i].queue = q & window[i].phase != HELD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function EnqueuesAhead(q: queue_t): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for i: window_n do
    if i < count & window[i].opcode = ENQUEUE & window[i].queue = q then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Active(w: wq_t): boolean;
begin
  if list[w].length > 0 then
    return true;
  endif;
  for i: window_n do
    if i < count & window[i].opcode = DEQUEUE & window[i].found &
       window[i].phase = HELD & work_queue[window[i].queue] = w then
      return true;
    endif;
  endfor;
  return false;
end;

function Winner(): 0..WORK_QUEUES;
begin
  for w: wq_t do
    if Active(w) then
      return w;
    endif;
  endfor;
  return WORK_QUEUES;
end;

-- ----------------------------------------------------------------------------
-- Lists and slots
-- ----------------------------------------------------------------------------

procedure Append(q: queue_t);
var w: wq_t;
begin
  w := work_queue[q];
  if Listed(q) > 0 | Held(q) > 0 then
    error "append of a queue that is listed or held";
  endif;
  list[w].queue[list[w].length] := q;
  list[w].length := list[w].length + 1;
end;

function PopHead(w: wq_t): queue_t;
var q: queue_t;
begin
  if list[w].length = 0 then
    error "pop of an empty work queue";
  endif;
  q := list[w].queue[0];
  for p: position_n do
    if p + 1 < list[w].length then
      list[w].queue[p] := list[w].queue[p + 1];
    endif;
  endfor;
  list[w].length := list[w].length - 1;
  undefine list[w].queue[list[w].length];
  return q;
end;

procedure Release(s: slot_t);
begin
  if free[s] | s >= never_used then
    error "release of a free slot";
  endif;
  free[s] := true;
  -- a released word is garbage, so a later read of it shows as stale
  undefine bank[s];
  undefine buffered[s];
end;

procedure Retire();
begin
  for i: window_n do
    if i + 1 < count then
      window[i] := window[i + 1];
    endif;
  endfor;
  count := count - 1;
  undefine window[count];
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

function SlotsOwned(): boolean;
var
  owners : array [slot_t] of 0..QUEUES+SLOTS+1;
  at     : slot_t;
  word   : word_t;
  parity : parity_t;
begin
  for s: slot_t do
    owners[s] := 0;
    if free[s] | s >= never_used then
      owners[s] := 1;
    endif;
  endfor;
  for q: queue_t do
    at := descriptor[q].head;
    parity := dequeue_parity[q];
    for i: 0..FRAME_LIMIT-1 do
      if i < descriptor[q].frames then
        owners[at] := owners[at] + 1;
        word := Newest(at);
        if isundefined(word.queue) then
          return false;
        endif;
        if word.queue != q | word.parity != parity then
          return false;
        endif;
        at := word.next;
        parity := 1 - parity;
      endif;
    endfor;
    if at != descriptor[q].tail then
      return false;
    endif;
    owners[at] := owners[at] + 1;
  endfor;
  for s: slot_t do
    if owners[s] != 1 then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "slot ownership and descriptor data"
  SlotsOwned();

invariant "queue listed or held at most once"
  forall q: queue_t do Listed(q) + Held(q) <= 1 endforall;

invariant "queue listed or held exactly while it has a frame not yet taken"
  forall q: queue_t do
    (Listed(q) + Held(q) = 1) = (descriptor[q].frames > Taken(q, WINDOW))
  endforall;

invariant "lists hold queues of their own work queue"
  forall w: wq_t do
    forall p: position_n do
      p < list[w].length -> work_queue[list[w].queue[p]] = w
    endforall
  endforall;

liveness "waiting dequeue is granted"
  !waiting;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset layout: 0..1 do
startstate "reset"
begin
  waiting := false;
  count := 0;
  for i: window_n do
    undefine window[i];
  endfor;

  -- every queue enabled, first slot from the counter
  for q: queue_t do
    descriptor[q].head := q;
    descriptor[q].tail := q;
    descriptor[q].frames := 0;
    enqueue_parity[q] := 0;
    dequeue_parity[q] := 0;
    work_queue[q] := (layout = 0) ? 0 : q;
  endfor;
  never_used := QUEUES;
  for s: slot_t do
    free[s] := false;
    undefine bank[s];
    undefine buffered[s];
  endfor;
  for w: wq_t do
    list[w].length := 0;
    undefine list[w].queue;
  endfor;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Grant
-- ----------------------------------------------------------------------------

ruleset q: queue_t do
rule "enqueue granted"
  count < WINDOW & descriptor[q].frames + EnqueuesAhead(q) < FRAME_LIMIT
==>
begin
  window[count].opcode := ENQUEUE;
  window[count].phase := WAITING;
  window[count].queue := q;
  count := count + 1;
end;
endruleset;

rule "dequeue presented"
  !waiting & count < WINDOW
==>
begin
  waiting := true;
end;

-- A pick takes the head of the winning work queue. A winner that is active
-- only through held queues is a wait, and the dequeue is not granted.
rule "dequeue granted"
  waiting & count < WINDOW &
  (Winner() = WORK_QUEUES | list[Winner()].length > 0)
==>
var
  w : 0..WORK_QUEUES;
  q : queue_t;
begin
  waiting := false;
  w := Winner();
  window[count].opcode := DEQUEUE;
  if w = WORK_QUEUES then
    for r: queue_t do
      if descriptor[r].frames > Taken(r, WINDOW) + Held(r) then
        error "empty answer while a queue has a frame not yet taken";
      endif;
    endfor;
    window[count].phase := READ;
    window[count].found := false;
  else
    q := PopHead(w);
    window[count].phase := HELD;
    window[count].found := true;
    window[count].queue := q;
  endif;
  count := count + 1;
end;

-- ----------------------------------------------------------------------------
-- Dequeue decision and store read
-- ----------------------------------------------------------------------------

ruleset i: window_n do
rule "dequeue decides"
  i < count & window[i].opcode = DEQUEUE & window[i].phase = HELD &
  !(exists j: window_n do
      j < i & window[j].opcode = DEQUEUE &
      (window[j].phase = HELD |
       (window[j].found & window[j].queue = window[i].queue & window[j].phase != READ))
    endexists)
==>
var
  q      : queue_t;
  avail  : -WINDOW..FRAME_LIMIT;
  before : 0..WINDOW;
begin
  q := window[i].queue;

  avail := descriptor[q].frames - Taken(q, i);
  if avail < 1 then
    error "picked queue has no frame";
  endif;

  -- head from the newest older dequeue of this queue, else the descriptor.
  -- The guard holds the decision until that dequeue has read its word.
  before := WINDOW;
  for j: window_n do
    if j < i & window[j].opcode = DEQUEUE & window[j].found & window[j].queue = q then
      before := j;
    endif;
  endfor;
  if before < WINDOW then
    window[i].head := window[before].word.next;
  else
    window[i].head := descriptor[q].head;
  endif;

  window[i].phase := DECIDED;
  if avail >= 2 then
    Append(q);
  endif;
end;

rule "dequeue reads the store"
  i < count & window[i].opcode = DEQUEUE & window[i].phase = DECIDED
==>
begin
  window[i].word := Newest(window[i].head);
  window[i].phase := READ;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Commit, oldest command first
-- ----------------------------------------------------------------------------

ruleset s: slot_t do
rule "enqueue commits"
  count > 0 & window[0].opcode = ENQUEUE &
  (free[s] | s = never_used)
==>
var
  q      : queue_t;
  before : frames_t;
begin
  q := window[0].queue;
  before := descriptor[q].frames;
  if !free[s] & never_used < SLOTS then
    never_used := never_used + 1;
  endif;
  free[s] := false;
  buffered[descriptor[q].tail].queue := q;
  buffered[descriptor[q].tail].parity := enqueue_parity[q];
  buffered[descriptor[q].tail].next := s;
  enqueue_parity[q] := 1 - enqueue_parity[q];
  descriptor[q].tail := s;
  descriptor[q].frames := before + 1;
  Retire();
  if Held(q) = 0 & before - Taken(q, WINDOW) = 0 then
    Append(q);
  endif;
end;
endruleset;

rule "enqueue discarded, no slot"
  count > 0 & window[0].opcode = ENQUEUE &
  never_used = SLOTS & !(exists s: slot_t do free[s] endexists)
==>
begin
  Retire();
end;

rule "dequeue commits"
  count > 0 & window[0].opcode = DEQUEUE & window[0].phase = READ
==>
var
  q    : queue_t;
  word : word_t;
begin
  if window[0].found then
    q := window[0].queue;
    word := window[0].word;
    if window[0].head != descriptor[q].head then
      error "dequeue read a slot that is not the head";
    endif;
    if isundefined(word.queue) then
      error "dequeue delivered a stale word";
    endif;
    if word.queue != q | word.parity != dequeue_parity[q] then
      error "dequeue delivered the wrong frame";
    endif;
    if descriptor[q].frames = 0 then
      error "dequeue of an empty queue";
    endif;
    dequeue_parity[q] := 1 - dequeue_parity[q];
    Release(descriptor[q].head);
    descriptor[q].head := word.next;
    descriptor[q].frames := descriptor[q].frames - 1;
    endif;
  Retire();
end;

-- ----------------------------------------------------------------------------
-- Store write buffer
-- ----------------------------------------------------------------------------

ruleset s: slot_t do
rule "buffered word written"
  !isundefined(buffered[s].queue)
==>
begin
  bank[s] := buffered[s];
  undefine buffered[s];
end;
endruleset;
