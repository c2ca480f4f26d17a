-- ============================================================================
-- kauri_qm_pipeline.m : queue manager pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUEUES        : 2;
  SLOTS         : 5;
  STORE_BANKS   : 2;
  WORK_QUEUES   : 2;
  FRAME_LIMIT   : 2;
  BUFFER_DEPTH  : 3;
  KEEP_COMMITS  : 2;
  LINK_DEPTH    : 2;
  STAGES        : 6;
  IN_FLIGHT     : 4;
  WAIT_LIMIT    : 3;

type
  queue_t    : 0..QUEUES-1;
  slot_t     : 0..SLOTS-1;
  frames_t   : 0..FRAME_LIMIT;
  wq_t       : 0..WORK_QUEUES-1;
  side_t     : 0..1;
  parity_t   : 0..1;
  age_t      : 0..KEEP_COMMITS;
  stage_n    : 1..STAGES;
  buffer_n   : 0..BUFFER_DEPTH-1;
  pool_n     : 0..SLOTS-1;
  input_t    : 0..QUEUES+1;
  link_n     : 0..LINK_DEPTH-1;
  opcode_t   : enum { ENQUEUE, DEQUEUE };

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

  stage_t : record
    valid     : boolean;
    opcode    : opcode_t;
    queue     : queue_t;
    found     : boolean;
    copy      : descriptor_t;
    give_back : boolean;
    head      : slot_t;
    word      : word_t;
  end;

  entry_t : record
    valid      : boolean;
    dirty      : boolean;
    descriptor : descriptor_t;
    age        : age_t;
  end;

  write_t : record
    valid : boolean;
    slot  : slot_t;
    word  : word_t;
  end;

  link_write_t : record
    valid : boolean;
    queue : queue_t;
    next  : queue_t;
  end;

  -- two interleaved lists, popped and appended in turn
  list_t : record
    filled      : array [side_t] of boolean;
    arriving    : array [side_t] of boolean;
    head        : array [side_t] of queue_t;
    tail        : array [side_t] of queue_t;
    pop_side    : side_t;
    append_side : side_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  port_valid      : boolean;
  port_opcode     : opcode_t;
  port_queue      : queue_t;
  port_wait       : 0..WAIT_LIMIT;

  stage           : array [stage_n] of stage_t;
  store_write     : write_t;

  macro           : array [queue_t] of descriptor_t;
  table           : array [queue_t] of entry_t;

  bank            : array [slot_t] of word_t;
  buffer          : array [buffer_n] of write_t;
  pool            : array [pool_n] of slot_t;
  pool_count      : 0..SLOTS;
  never_used      : 0..SLOTS;

  list            : array [wq_t] of list_t;
  link            : array [queue_t] of queue_t;
  link_write      : array [link_n] of link_write_t;
  work_queue      : array [queue_t] of wq_t;
  eligible_idle   : boolean;
  eligible_pick   : boolean;

  enqueue_parity  : array [queue_t] of parity_t;
  dequeue_parity  : array [queue_t] of parity_t;

-- ----------------------------------------------------------------------------
-- Views
-- ----------------------------------------------------------------------------

function Current(q: queue_t): descriptor_t;
begin
  if table[q].valid then
    return table[q].descriptor;
  endif;
  return macro[q];
end;

function Frames(q: queue_t): frames_t;
begin
  if table[q].valid then
    return table[q].descriptor.frames;
  endif;
  return macro[q].frames;
end;

function FoundAt(n: stage_n; q: queue_t): boolean;
begin
  return stage[n].valid & stage[n].opcode = DEQUEUE & stage[n].found & stage[n].queue = q;
end;

function HolderAt(n: stage_n; w: wq_t): boolean;
begin
  return stage[n].valid & stage[n].opcode = DEQUEUE & stage[n].found &
         work_queue[stage[n].queue] = w;
end;

function InFlight(q: queue_t): 0..STAGES;
var count: 0..STAGES;
begin
  count := 0;
  for n: stage_n do
    if n >= 2 & FoundAt(n, q) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function Held(q: queue_t): 0..1;
begin
  return (FoundAt(2, q) | FoundAt(3, q) | FoundAt(4, q)) ? 1 : 0;
end;

-- Link as a read sees it, with the waiting link writes searched
function Link(q: queue_t): queue_t;
var
  next    : queue_t;
  waiting : boolean;
begin
  waiting := false;
  for l: link_n do
    if link_write[l].valid & link_write[l].queue = q then
      next := link_write[l].next;
      waiting := true;
    endif;
  endfor;
  if waiting then
    return next;
  endif;
  return link[q];
end;

function SideLength(w: wq_t; s: side_t): 0..QUEUES;
var
  count : 0..QUEUES;
  at    : queue_t;
begin
  if !list[w].filled[s] then
    return 0;
  endif;
  count := 1;
  at := list[w].head[s];
  while at != list[w].tail[s] & count < QUEUES do
    at := Link(at);
    count := count + 1;
  endwhile;
  return count;
end;

function Length(w: wq_t): 0..QUEUES;
begin
  return SideLength(w, 0) + SideLength(w, 1);
end;

function Listed(q: queue_t): 0..QUEUES*WORK_QUEUES*2;
var
  count : 0..QUEUES*WORK_QUEUES*2;
  at    : queue_t;
  steps : 0..QUEUES;
begin
  count := 0;
  for w: wq_t do
    for s: side_t do
      if list[w].filled[s] then
        at := list[w].head[s];
        steps := 1;
        if at = q then
          count := count + 1;
        endif;
        while at != list[w].tail[s] & steps < QUEUES do
          at := Link(at);
          steps := steps + 1;
          if at = q then
            count := count + 1;
          endif;
        endwhile;
      endif;
    endfor;
  endfor;
  return count;
end;

-- Each side ends at its tail, holds queues of its own work queue, and the
-- side popped next is as long as the other or one longer.
function ListWellFormed(w: wq_t): boolean;
var
  at    : queue_t;
  steps : 0..QUEUES;
  first : 0..QUEUES;
  other : 0..QUEUES;
begin
  for s: side_t do
    if list[w].filled[s] then
      at := list[w].head[s];
      steps := 1;
      while at != list[w].tail[s] & steps < QUEUES do
        if work_queue[at] != w then
          return false;
        endif;
        at := Link(at);
        steps := steps + 1;
      endwhile;
      if at != list[w].tail[s] | work_queue[at] != w then
        return false;
      endif;
    elsif list[w].arriving[s] then
      return false;
    endif;
  endfor;
  first := SideLength(w, list[w].pop_side);
  other := SideLength(w, 1 - list[w].pop_side);
  if first != other & first != other + 1 then
    return false;
  endif;
  return (list[w].pop_side + first + other) % 2 = list[w].append_side;
end;

-- Newest copy of a store word
function StoreWord(s: slot_t): word_t;
var word: word_t;
begin
  word := bank[s];
  for b: buffer_n do
    if buffer[b].valid & buffer[b].slot = s then
      word := buffer[b].word;
    endif;
  endfor;
  if store_write.valid & store_write.slot = s then
    word := store_write.word;
  endif;
  return word;
end;

function WritesAhead(): 0..STAGES+BUFFER_DEPTH+1;
var count: 0..STAGES+BUFFER_DEPTH+1;
begin
  count := 0;
  for n: stage_n do
    if stage[n].valid & stage[n].opcode = ENQUEUE then
      count := count + 1;
    endif;
  endfor;
  if store_write.valid then
    count := count + 1;
  endif;
  for b: buffer_n do
    if buffer[b].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function Commands(): 0..STAGES+1;
var count: 0..STAGES+1;
begin
  count := 0;
  for n: stage_n do
    if stage[n].valid then
      count := count + 1;
    endif;
  endfor;
  if port_valid then
    count := count + 1;
  endif;
  return count;
end;

function EnqueuesAhead(q: queue_t): 0..STAGES+1;
var count: 0..STAGES+1;
begin
  count := 0;
  for n: stage_n do
    if stage[n].valid & stage[n].opcode = ENQUEUE & stage[n].queue = q then
      count := count + 1;
    endif;
  endfor;
  if port_valid & port_opcode = ENQUEUE & port_queue = q then
    count := count + 1;
  endif;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Scheduler choice
-- ----------------------------------------------------------------------------

-- Winning work queue of a pick now, WORK_QUEUES when none is active. A
-- queue picked in s2 to s4 keeps its work queue active.
function Winner(): 0..WORK_QUEUES;
begin
  for w: wq_t do
    if Length(w) > 0 | HolderAt(2, w) | HolderAt(3, w) | HolderAt(4, w) then
      return w;
    endif;
  endfor;
  return WORK_QUEUES;
end;

function FirstListed(): 0..WORK_QUEUES;
begin
  for w: wq_t do
    if Length(w) > 0 then
      return w;
    endif;
  endfor;
  return WORK_QUEUES;
end;

-- Answer registered at the end of a cycle for the dequeue that the arbiter
-- grants in the next cycle, which picks in the cycle after. Its holders are
-- the picks now in s2 and s3 and, with a pick in s1 next cycle, that pick.
-- A work queue counts as holding a queue then when it holds two now, or
-- one that the next pick leaves, or when s4 returns a queue to it next
-- cycle. Appends of the next cycle are ignored.
function NextEligible(pick: boolean): boolean;
var
  popped : 0..WORK_QUEUES;
  sure   : array [wq_t] of boolean;
  threat : array [wq_t] of boolean;
  ahead  : boolean;
begin
  popped := WORK_QUEUES;
  if pick then
    popped := FirstListed();
  endif;
  for w: wq_t do
    sure[w] := Length(w) >= 2 | (Length(w) = 1 & popped != w) |
               (stage[4].valid & stage[4].opcode = DEQUEUE & stage[4].found &
                stage[4].give_back & work_queue[stage[4].queue] = w);
    threat[w] := popped = w | HolderAt(2, w) | HolderAt(3, w);
  endfor;
  ahead := false;
  for w: wq_t do
    if threat[w] & !sure[w] & !ahead then
      return false;
    endif;
    ahead := ahead | sure[w];
  endfor;
  return true;
end;

-- Eligibility of the command at the port, from registers only
function Eligible(): boolean;
begin
  if !port_valid then
    return false;
  endif;
  if port_opcode = ENQUEUE then
    return WritesAhead() < BUFFER_DEPTH;
  endif;
  if stage[1].valid & stage[1].opcode = DEQUEUE then
    return eligible_pick;
  endif;
  return eligible_idle;
end;

-- ----------------------------------------------------------------------------
-- List update
-- ----------------------------------------------------------------------------

procedure WriteLink(q: queue_t; next: queue_t);
var done: boolean;
begin
  done := false;
  for l: link_n do
    if !done & !link_write[l].valid then
      link_write[l].valid := true;
      link_write[l].queue := q;
      link_write[l].next := next;
      done := true;
    endif;
  endfor;
  if !done then
    error "link write buffer overflow";
  endif;
end;

procedure Append(w: wq_t; q: queue_t);
var s: side_t;
begin
  if Listed(q) > 0 then
    error "queue appended while listed";
  endif;
  s := list[w].append_side;
  if list[w].filled[s] then
    WriteLink(list[w].tail[s], q);
  else
    list[w].filled[s] := true;
    list[w].head[s] := q;
  endif;
  list[w].tail[s] := q;
  list[w].append_side := 1 - s;
end;

-- The next head of a popped side comes from the link macros two cycles
-- later, so that side must not be popped in the next cycle.
procedure Pop(w: wq_t);
var
  s : side_t;
  q : queue_t;
begin
  s := list[w].pop_side;
  q := list[w].head[s];
  if q = list[w].tail[s] then
    list[w].filled[s] := false;
    undefine list[w].head[s];
    undefine list[w].tail[s];
  else
    list[w].head[s] := Link(q);
    list[w].arriving[s] := true;
  endif;
  undefine link[q];
  list[w].pop_side := 1 - s;
end;

-- One write port, oldest waiting write first
procedure RetireLink();
begin
  if link_write[0].valid then
    link[link_write[0].queue] := link_write[0].next;
    for l: link_n do
      if l + 1 < LINK_DEPTH then
        link_write[l] := link_write[l + 1];
      endif;
    endfor;
    link_write[LINK_DEPTH-1].valid := false;
    undefine link_write[LINK_DEPTH-1].queue;
    undefine link_write[LINK_DEPTH-1].next;
  endif;
end;

procedure ClearStage(n: stage_n);
begin
  stage[n].valid := false;
  undefine stage[n].opcode;
  undefine stage[n].queue;
  undefine stage[n].found;
  undefine stage[n].copy;
  undefine stage[n].give_back;
  undefine stage[n].head;
  undefine stage[n].word;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

-- Every slot free exactly once or owned by exactly one queue position, and
-- every queued word holds the frame expected there
function SlotsOwned(): boolean;
var
  owners      : array [slot_t] of 0..QUEUES+SLOTS+1;
  at          : slot_t;
  descriptor  : descriptor_t;
  word        : word_t;
  parity      : parity_t;
begin
  for s: slot_t do
    owners[s] := 0;
    if s >= never_used then
      owners[s] := 1;
    endif;
  endfor;
  for p: pool_n do
    if p < pool_count then
      owners[pool[p]] := owners[pool[p]] + 1;
    endif;
  endfor;
  for q: queue_t do
    descriptor := Current(q);
    at := descriptor.head;
    parity := dequeue_parity[q];
    for i: 0..FRAME_LIMIT-1 do
      if i < descriptor.frames then
        owners[at] := owners[at] + 1;
        word := StoreWord(at);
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
    if at != descriptor.tail then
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

invariant "lists well formed"
  forall w: wq_t do ListWellFormed(w) endforall;

invariant "queue listed or held at most once"
  forall q: queue_t do Listed(q) + Held(q) <= 1 endforall;

invariant "queue listed or held exactly while it has a frame not yet taken"
  forall q: queue_t do
    (Listed(q) + Held(q) = 1) = (Frames(q) + Held(q) > InFlight(q))
  endforall;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset layout: 0..1 do
startstate "reset"
begin
  port_valid := false;
  undefine port_opcode;
  undefine port_queue;
  port_wait := 0;
  for n: stage_n do
    ClearStage(n);
  endfor;
  store_write.valid := false;
  undefine store_write.slot;
  undefine store_write.word;

  -- every queue enabled, first slot from the counter
  for q: queue_t do
    macro[q].head := q;
    macro[q].tail := q;
    macro[q].frames := 0;
    table[q].valid := false;
    table[q].dirty := false;
    undefine table[q].descriptor;
    table[q].age := KEEP_COMMITS;
    enqueue_parity[q] := 0;
    dequeue_parity[q] := 0;
    undefine link[q];
    if layout = 0 then
      work_queue[q] := 1;
    else
      work_queue[q] := (q = 0) ? 0 : 1;
    endif;
  endfor;

  for s: slot_t do
    undefine bank[s];
  endfor;
  for b: buffer_n do
    buffer[b].valid := false;
    undefine buffer[b].slot;
    undefine buffer[b].word;
  endfor;
  for p: pool_n do
    undefine pool[p];
  endfor;
  pool_count := 0;
  never_used := QUEUES;

  for w: wq_t do
    for s: side_t do
      list[w].filled[s] := false;
      list[w].arriving[s] := false;
      undefine list[w].head[s];
      undefine list[w].tail[s];
    endfor;
    list[w].pop_side := 0;
    list[w].append_side := 0;
  endfor;
  for l: link_n do
    link_write[l].valid := false;
    undefine link_write[l].queue;
    undefine link_write[l].next;
  endfor;
  eligible_idle := false;
  eligible_pick := false;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset command: input_t; drain: boolean do
rule "cycle"
  (command = 0 | !port_valid | Eligible()) &
  (command = 0 | Commands() < IN_FLIGHT) &
  (command = 0 | command = QUEUES+1 |
   Frames(command-1) + EnqueuesAhead(command-1) < FRAME_LIMIT)
==>
var
  old           : array [stage_n] of stage_t;
  old_write     : write_t;
  old_table     : array [queue_t] of entry_t;
  final         : descriptor_t;
  q             : queue_t;
  accepted      : boolean;
  new_slot      : slot_t;
  word          : word_t;
  commit        : boolean;
  append_valid  : boolean;
  append_queue  : queue_t;
  give_back     : boolean;
  frames_before : 0..FRAME_LIMIT;
  avail         : -8..8;
  copy          : descriptor_t;
  read_valid    : boolean;
  read_bank     : 0..STORE_BANKS-1;
  read_word     : word_t;
  qd_read       : boolean;
  done          : boolean;
  pick_found    : boolean;
  pick_queue    : queue_t;
  winner        : 0..WORK_QUEUES;
  grant         : boolean;
begin
  old := stage;
  old_write := store_write;
  old_table := table;
  grant := Eligible();
  accepted := false;
  commit := false;
  append_valid := false;
  give_back := false;
  append_queue := 0;
  pick_queue := 0;
  read_bank := 0;

  -- s1 pick
  pick_found := false;
  winner := WORK_QUEUES;
  if old[1].valid & old[1].opcode = DEQUEUE then
    winner := Winner();
    if winner < WORK_QUEUES then
      if Length(winner) = 0 then
        error "pick met a wait that eligibility did not hold back";
      endif;
      pick_found := true;
      pick_queue := list[winner].head[list[winner].pop_side];
      if list[winner].arriving[list[winner].pop_side] then
        error "pick of a side whose head has not arrived";
      endif;
      if FoundAt(2, pick_queue) | FoundAt(3, pick_queue) | FoundAt(4, pick_queue) then
        error "queue picked again within three cycles";
      endif;
      cover "queue picked again four cycles after its last pick"
        FoundAt(5, pick_queue);
    else
      for r: queue_t do
        if Frames(r) > InFlight(r) then
          error "empty answer while a queue has a frame not yet taken";
        endif;
      endfor;
    endif;
  endif;

  -- A dequeue is held back only for a queue picked in s1 to s3, because
  -- its own pick would meet that queue in s2 to s4.
  if port_valid & port_opcode = DEQUEUE & !grant & !pick_found &
     !(exists n: 2..3 do stage[n].valid & stage[n].opcode = DEQUEUE & stage[n].found endexists) then
    error "dequeue held back with no queue held ahead of it";
  endif;

  -- s6 commit from the registered final merge
  if old[6].valid & (old[6].opcode = ENQUEUE | old[6].found) then
    q := old[6].queue;
    final := old[6].copy;
    frames_before := final.frames;

    if old[6].opcode = ENQUEUE then
      if pool_count > 0 | never_used < SLOTS then
        accepted := true;
        commit := true;
        if pool_count > 0 then
          new_slot := pool[0];
          for p: pool_n do
            if p + 1 < pool_count then
              pool[p] := pool[p + 1];
            endif;
          endfor;
          pool_count := pool_count - 1;
          undefine pool[pool_count];
        else
          new_slot := never_used;
          never_used := never_used + 1;
        endif;
        word.queue := q;
        word.parity := enqueue_parity[q];
        word.next := new_slot;
        enqueue_parity[q] := 1 - enqueue_parity[q];
        store_write.valid := true;
        store_write.slot := final.tail;
        store_write.word := word;
        final.tail := new_slot;
        if final.frames = FRAME_LIMIT then
          error "frame limit passed";
        endif;
        final.frames := final.frames + 1;
        if !FoundAt(2, q) & !FoundAt(3, q) &
           frames_before - (FoundAt(4, q) ? 1 : 0) - (FoundAt(5, q) ? 1 : 0) = 0 then
          append_valid := true;
          append_queue := q;
        endif;
      endif;
    else
      commit := true;
      if final.head != old[6].head then
        error "dequeue read a slot that is not the head";
      endif;
      word := old[6].word;
      if isundefined(word.queue) then
        error "dequeue delivered a stale word";
      endif;
      if word.queue != q | word.parity != dequeue_parity[q] then
        error "dequeue delivered the wrong frame";
      endif;
      if final.frames = 0 then
        error "dequeue of an empty queue";
      endif;
      dequeue_parity[q] := 1 - dequeue_parity[q];
      final.frames := final.frames - 1;
      pool[pool_count] := final.head;
      pool_count := pool_count + 1;
      -- a released word is garbage, so a later read of it shows as stale
      undefine bank[final.head];
      for b: buffer_n do
        if buffer[b].valid & buffer[b].slot = final.head then
          undefine buffer[b].word;
        endif;
      endfor;
      final.head := word.next;
    endif;
  endif;
  if !accepted then
    store_write.valid := false;
    undefine store_write.slot;
    undefine store_write.word;
  endif;

  -- s3 return decision, registered for s4
  if old[3].valid & old[3].opcode = DEQUEUE & old[3].found then
    q := old[3].queue;
    avail := old[3].copy.frames;
    if old[6].valid & old[6].opcode = ENQUEUE & old[6].queue = q & accepted then
      avail := avail + 1;
    endif;
    if FoundAt(6, q) then
      avail := avail - 1;
    endif;
    if FoundAt(4, q) then
      avail := avail - 1;
    endif;
    if FoundAt(5, q) then
      avail := avail - 1;
    endif;
    if avail < 1 then
      error "picked queue has no frame";
    endif;
    give_back := avail >= 2;
    cover "return decision counts an enqueue committing in its cycle"
      give_back & old[6].valid & old[6].opcode = ENQUEUE & old[6].queue = q & accepted;
  endif;

  -- s4 store read against the buffer and the arriving write
  read_valid := old[4].valid & old[4].opcode = DEQUEUE & old[4].found;
  if read_valid then
    read_bank := old[4].head % STORE_BANKS;
    read_word := bank[old[4].head];
    for b: buffer_n do
      if buffer[b].valid & buffer[b].slot = old[4].head then
        read_word := buffer[b].word;
      endif;
    endfor;
    if old_write.valid & old_write.slot = old[4].head then
      read_word := old_write.word;
    endif;
  endif;

  -- The drain may be skipped in any cycle. This stands for the free-list
  -- refill and the reads of other channels, which also hold a bank.
  done := false;
  if drain then
    for b: buffer_n do
      if !done & buffer[b].valid then
        if !read_valid | buffer[b].slot % STORE_BANKS != read_bank then
          bank[buffer[b].slot] := buffer[b].word;
          buffer[b].valid := false;
          undefine buffer[b].slot;
          undefine buffer[b].word;
          done := true;
        endif;
      endif;
    endfor;
  endif;
  for b: buffer_n do
    if b + 1 < BUFFER_DEPTH then
      if !buffer[b].valid & buffer[b + 1].valid then
        buffer[b] := buffer[b + 1];
        buffer[b + 1].valid := false;
        undefine buffer[b + 1].slot;
        undefine buffer[b + 1].word;
      endif;
    endif;
  endfor;
  if old_write.valid then
    done := false;
    for b: buffer_n do
      if !done & !buffer[b].valid then
        buffer[b] := old_write;
        done := true;
      endif;
    endfor;
    if !done then
      error "store write buffer overflow";
    endif;
  endif;

  -- descriptor write-back when s2 does not read the bank
  qd_read := old[2].valid & (old[2].opcode = ENQUEUE | old[2].found);
  if !qd_read then
    done := false;
    for r: queue_t do
      if !done & table[r].valid & table[r].dirty then
        macro[r] := table[r].descriptor;
        table[r].dirty := false;
        done := true;
      endif;
    endfor;
  endif;

  -- table update
  if commit then
    q := old[6].queue;
    for r: queue_t do
      if r = q then
        table[r].age := 0;
      elsif table[r].age < KEEP_COMMITS then
        table[r].age := table[r].age + 1;
      endif;
    endfor;
    table[q].valid := true;
    table[q].dirty := true;
    table[q].descriptor := final;
  endif;

  -- A clean entry outside the last commits is dropped at once. This is the
  -- worst case of the replacement, because a hit is never staler than a miss.
  for r: queue_t do
    if table[r].valid & !table[r].dirty & table[r].age >= KEEP_COMMITS then
      table[r].valid := false;
      undefine table[r].descriptor;
    endif;
  endfor;

  -- pop, s6 append, s4 return
  for w: wq_t do
    for s: side_t do
      list[w].arriving[s] := false;
    endfor;
  endfor;
  if pick_found then
    Pop(winner);
  endif;
  if append_valid then
    Append(work_queue[append_queue], append_queue);
  endif;
  if old[4].valid & old[4].opcode = DEQUEUE & old[4].found then
    if old[4].give_back then
      Append(work_queue[old[4].queue], old[4].queue);
    endif;
    cover "pick and return on one work queue in one cycle"
      old[4].give_back & pick_found & work_queue[old[4].queue] = winner;
    cover "commit append and return on one work queue in one cycle"
      old[4].give_back & append_valid & work_queue[old[4].queue] = work_queue[append_queue];
  endif;
  RetireLink();

  -- s6 from s5, final merge from this commit, else the table, else s3 copy
  stage[6] := old[5];
  if old[5].valid & (old[5].opcode = ENQUEUE | old[5].found) then
    if commit & old[6].queue = old[5].queue then
      stage[6].copy := final;
    elsif old_table[old[5].queue].valid then
      stage[6].copy := old_table[old[5].queue].descriptor;
    endif;
  endif;

  -- s5 from s4 with the store word
  stage[5] := old[4];
  undefine stage[5].give_back;
  if read_valid then
    stage[5].word := read_word;
  endif;

  -- s4 from s3 with the decision and the head slot
  stage[4] := old[3];
  if old[3].valid & old[3].opcode = DEQUEUE & old[3].found then
    stage[4].give_back := give_back;
    stage[4].head := old[3].copy.head;
  endif;

  -- s3 from s2, lookup with this commit forwarded, else the table, else
  -- the macro word
  stage[3] := old[2];
  if old[2].valid & (old[2].opcode = ENQUEUE | old[2].found) then
    if commit & old[6].queue = old[2].queue then
      stage[3].copy := final;
    elsif old_table[old[2].queue].valid then
      stage[3].copy := old_table[old[2].queue].descriptor;
    else
      stage[3].copy := macro[old[2].queue];
    endif;
  endif;

  -- s2 from s1 with the pick
  stage[2] := old[1];
  if old[1].valid & old[1].opcode = DEQUEUE then
    stage[2].found := pick_found;
    if pick_found then
      stage[2].queue := pick_queue;
    endif;
  endif;

  ClearStage(1);
  if grant then
    stage[1].valid := true;
    stage[1].opcode := port_opcode;
    if port_opcode = ENQUEUE then
      stage[1].queue := port_queue;
    endif;
  endif;

  -- eligibility for the next cycle
  eligible_idle := NextEligible(false);
  eligible_pick := NextEligible(true);

  -- A dequeue held back waits only for picks already made, so a longer wait
  -- is a deadlock.
  cover "dequeue granted after the longest wait"
    port_valid & grant & port_opcode = DEQUEUE & port_wait = WAIT_LIMIT;
  if port_valid & !grant & port_opcode = DEQUEUE then
    if port_wait = WAIT_LIMIT then
      error "dequeue waited too long";
    endif;
    port_wait := port_wait + 1;
  else
    port_wait := 0;
  endif;

  -- next command at the port
  if grant | !port_valid then
    if command = 0 then
      port_valid := false;
      undefine port_opcode;
      undefine port_queue;
    elsif command = QUEUES+1 then
      port_valid := true;
      port_opcode := DEQUEUE;
      undefine port_queue;
    else
      port_valid := true;
      port_opcode := ENQUEUE;
      port_queue := command - 1;
    endif;
  endif;
end;
endruleset;
