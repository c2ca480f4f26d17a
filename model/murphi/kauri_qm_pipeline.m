-- ============================================================================
-- kauri_qm_pipeline.m : queue manager pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUEUES        : 2;
  SLOTS         : 4;
  STORE_BANKS   : 2;
  WORK_QUEUES   : 2;
  FRAME_LIMIT   : 2;
  BUFFER_DEPTH  : 3;
  KEEP_COMMITS  : 2;
  LINK_DEPTH    : 2;
  STAGES        : 6;
  IN_FLIGHT     : 4;
  WAIT_LIMIT    : 4;

type
  queue_t    : 0..QUEUES-1;
  slot_t     : 0..SLOTS-1;
  frames_t   : 0..FRAME_LIMIT;
  wq_t       : 0..WORK_QUEUES-1;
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
    valid  : boolean;
    opcode : opcode_t;
    queue  : queue_t;
    found  : boolean;
    flag   : boolean;
    copy   : descriptor_t;
    head   : slot_t;
    word   : word_t;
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

  list_t : record
    head_valid   : boolean;
    second_valid : boolean;
    head         : queue_t;
    second       : queue_t;
    tail         : queue_t;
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
  previous_valid  : boolean;
  previous_queue  : queue_t;
  previous        : descriptor_t;

  bank            : array [slot_t] of word_t;
  buffer          : array [buffer_n] of write_t;
  pool            : array [pool_n] of slot_t;
  pool_count      : 0..SLOTS;
  never_used      : 0..SLOTS;

  list            : array [wq_t] of list_t;
  link            : array [queue_t] of queue_t;
  link_write      : array [link_n] of link_write_t;
  flag            : array [queue_t] of boolean;
  work_queue      : array [queue_t] of wq_t;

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
  return (FoundAt(2, q) | FoundAt(3, q)) ? 1 : 0;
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

function Length(w: wq_t): 0..QUEUES;
var
  count : 0..QUEUES;
  at    : queue_t;
begin
  if !list[w].head_valid then
    return 0;
  endif;
  if !list[w].second_valid then
    return 1;
  endif;
  count := 2;
  at := list[w].second;
  while at != list[w].tail & count < QUEUES do
    at := Link(at);
    count := count + 1;
  endwhile;
  return count;
end;

function Listed(q: queue_t): 0..QUEUES*WORK_QUEUES;
var
  count : 0..QUEUES*WORK_QUEUES;
  at    : queue_t;
  steps : 0..QUEUES;
begin
  count := 0;
  for w: wq_t do
    if list[w].head_valid then
      if list[w].head = q then
        count := count + 1;
      endif;
      if list[w].second_valid then
        at := list[w].second;
        steps := 2;
        if at = q then
          count := count + 1;
        endif;
        while at != list[w].tail & steps < QUEUES do
          at := Link(at);
          steps := steps + 1;
          if at = q then
            count := count + 1;
          endif;
        endwhile;
      endif;
    endif;
  endfor;
  return count;
end;

function ListWellFormed(w: wq_t): boolean;
var
  at    : queue_t;
  steps : 0..QUEUES;
begin
  if !list[w].head_valid then
    return !list[w].second_valid;
  endif;
  if work_queue[list[w].head] != w then
    return false;
  endif;
  if !list[w].second_valid then
    return list[w].tail = list[w].head;
  endif;
  at := list[w].second;
  steps := 2;
  while at != list[w].tail & steps < QUEUES do
    if work_queue[at] != w then
      return false;
    endif;
    at := Link(at);
    steps := steps + 1;
  endwhile;
  return at = list[w].tail & work_queue[at] = w;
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

function HolderActive(w: wq_t): boolean;
begin
  for n: 2..3 do
    if stage[n].valid & stage[n].opcode = DEQUEUE & stage[n].found then
      if work_queue[stage[n].queue] = w & stage[n].flag then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- The commit in s6 may set the flag of its queue in this cycle
function CommitsTo(q: queue_t): boolean;
begin
  return stage[6].valid & (stage[6].opcode = ENQUEUE | stage[6].found) & stage[6].queue = q;
end;

function HolderMayBeActive(w: wq_t): boolean;
begin
  for n: 2..3 do
    if stage[n].valid & stage[n].opcode = DEQUEUE & stage[n].found then
      if work_queue[stage[n].queue] = w & (stage[n].flag | CommitsTo(stage[n].queue)) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Winning work queue of a pick now, WORK_QUEUES when none is active
function Winner(): 0..WORK_QUEUES;
begin
  for w: wq_t do
    if Length(w) > 0 | HolderActive(w) then
      return w;
    endif;
  endfor;
  return WORK_QUEUES;
end;

-- Channel eligibility, from registers and the pick in s1
function Eligible(): boolean;
var
  first  : 0..WORK_QUEUES;
  popped : queue_t;
  length : 0..QUEUES;
begin
  if !port_valid then
    return false;
  endif;
  if port_opcode = ENQUEUE then
    return WritesAhead() < BUFFER_DEPTH;
  endif;

  first := WORK_QUEUES;
  popped := 0;
  if stage[1].valid & stage[1].opcode = DEQUEUE then
    first := Winner();
    if first < WORK_QUEUES then
      if Length(first) = 0 then
        first := WORK_QUEUES;
      else
        popped := list[first].head;
      endif;
    endif;
  endif;

  for w: wq_t do
    length := Length(w);
    if w = first then
      length := length - 1;
    endif;
    if length > 0 then
      return true;
    endif;
    if HolderMayBeActive(w) |
       (first < WORK_QUEUES & work_queue[popped] = w & (flag[popped] | CommitsTo(popped))) then
      return false;
    endif;
  endfor;
  return true;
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
begin
  if Listed(q) > 0 then
    error "queue appended while listed";
  endif;
  if !list[w].head_valid then
    list[w].head_valid := true;
    list[w].head := q;
    list[w].tail := q;
  elsif !list[w].second_valid then
    WriteLink(list[w].head, q);
    list[w].second_valid := true;
    list[w].second := q;
    list[w].tail := q;
  else
    WriteLink(list[w].tail, q);
    list[w].tail := q;
  endif;
end;

procedure Pop(w: wq_t);
begin
  undefine link[list[w].head];
  if list[w].second_valid then
    list[w].head := list[w].second;
    if list[w].second != list[w].tail then
      list[w].second := Link(list[w].second);
    else
      list[w].second_valid := false;
      undefine list[w].second;
    endif;
  else
    list[w].head_valid := false;
    undefine list[w].head;
    undefine list[w].tail;
  endif;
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
  undefine stage[n].flag;
  undefine stage[n].copy;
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
    flag[q] := false;
    enqueue_parity[q] := 0;
    dequeue_parity[q] := 0;
    undefine link[q];
    if layout = 0 then
      work_queue[q] := 1;
    else
      work_queue[q] := (q = 0) ? 0 : 1;
    endif;
  endfor;
  previous_valid := false;
  undefine previous_queue;
  undefine previous;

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
    list[w].head_valid := false;
    list[w].second_valid := false;
    undefine list[w].head;
    undefine list[w].second;
    undefine list[w].tail;
  endfor;
  for l: link_n do
    link_write[l].valid := false;
    undefine link_write[l].queue;
    undefine link_write[l].next;
  endfor;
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
  old_flag      : array [queue_t] of boolean;
  old_table     : array [queue_t] of entry_t;
  final         : descriptor_t;
  q             : queue_t;
  accepted      : boolean;
  new_slot      : slot_t;
  word          : word_t;
  commit        : boolean;
  append_valid  : boolean;
  append_queue  : queue_t;
  return_valid  : boolean;
  return_queue  : queue_t;
  frames_before : 0..FRAME_LIMIT;
  avail         : -8..8;
  copy          : descriptor_t;
  read_valid    : boolean;
  read_bank     : 0..STORE_BANKS-1;
  qd_read       : boolean;
  done          : boolean;
  pick_found    : boolean;
  pick_queue    : queue_t;
  winner        : 0..WORK_QUEUES;
  grant         : boolean;
begin
  old := stage;
  old_write := store_write;
  old_flag := flag;
  old_table := table;
  grant := Eligible();
  accepted := false;
  commit := false;
  append_valid := false;
  return_valid := false;
  append_queue := 0;
  return_queue := 0;
  pick_queue := 0;
  read_bank := 0;

  -- s1 pick
  pick_found := false;
  winner := WORK_QUEUES;
  if old[1].valid & old[1].opcode = DEQUEUE then
    winner := Winner();
    if winner < WORK_QUEUES then
      if !list[winner].head_valid then
        error "pick met a wait that eligibility did not hold back";
      endif;
      pick_found := true;
      pick_queue := list[winner].head;
    else
      for r: queue_t do
        if Frames(r) > InFlight(r) then
          error "empty answer while a queue has a frame not yet taken";
        endif;
      endfor;
    endif;
  endif;

  -- s6 commit
  if old[6].valid & (old[6].opcode = ENQUEUE | old[6].found) then
    q := old[6].queue;
    if previous_valid & previous_queue = q then
      final := previous;
    else
      final := old[6].copy;
    endif;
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

  -- s3 merge and return decision
  if old[3].valid & (old[3].opcode = ENQUEUE | old[3].found) then
    if old_table[old[3].queue].valid then
      copy := old_table[old[3].queue].descriptor;
    else
      copy := old[3].copy;
    endif;
    stage[3].copy := copy;
    if old[3].opcode = DEQUEUE then
      q := old[3].queue;
      avail := copy.frames;
      if old[6].valid & old[6].opcode = ENQUEUE & old[6].queue = q & accepted then
        avail := avail + 1;
      endif;
      if FoundAt(6, q) then
        avail := avail - 1;
      endif;
      if FoundAt(4, q) | FoundAt(5, q) then
        error "queue picked again within three cycles";
      endif;
      if avail < 1 then
        error "picked queue has no frame";
      endif;
      if avail >= 2 then
        return_valid := true;
        return_queue := q;
      endif;
      if FoundAt(6, q) then
        stage[3].head := old[6].word.next;
      else
        stage[3].head := copy.head;
      endif;
    endif;
  endif;

  -- s4 store read against the buffer and the arriving write
  read_valid := old[4].valid & old[4].opcode = DEQUEUE & old[4].found;
  if read_valid then
    read_bank := old[4].head % STORE_BANKS;
    word := bank[old[4].head];
    for b: buffer_n do
      if buffer[b].valid & buffer[b].slot = old[4].head then
        word := buffer[b].word;
      endif;
    endfor;
    if old_write.valid & old_write.slot = old[4].head then
      word := old_write.word;
    endif;
    stage[4].word := word;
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
    previous_valid := true;
    previous_queue := q;
    previous := final;
  else
    previous_valid := false;
    undefine previous_queue;
    undefine previous;
  endif;

  -- A clean entry outside the last commits is dropped at once. This is the
  -- worst case of the replacement, because a hit is never staler than a miss.
  for r: queue_t do
    if table[r].valid & !table[r].dirty & table[r].age >= KEEP_COMMITS then
      table[r].valid := false;
      undefine table[r].descriptor;
    endif;
  endfor;

  -- pop, s6 append, s3 return
  if pick_found then
    Pop(winner);
  endif;
  if append_valid then
    Append(work_queue[append_queue], append_queue);
  endif;
  if return_valid then
    Append(work_queue[return_queue], return_queue);
  endif;
  RetireLink();

  -- flag write, holders follow it
  if commit then
    flag[q] := final.frames >= 2;
    if old[2].valid & old[2].opcode = DEQUEUE & old[2].found & old[2].queue = q then
      stage[2].flag := flag[q];
    endif;
  endif;

  -- advance
  stage[6] := stage[5];
  if stage[5].valid & (stage[5].opcode = ENQUEUE | stage[5].found) then
    if old_table[stage[5].queue].valid then
      stage[6].copy := old_table[stage[5].queue].descriptor;
    endif;
  endif;
  stage[5] := stage[4];
  stage[4] := stage[3];
  undefine stage[4].flag;
  stage[3] := stage[2];
  if stage[2].valid & (stage[2].opcode = ENQUEUE | stage[2].found) then
    stage[3].copy := macro[stage[2].queue];
  endif;
  stage[2] := stage[1];
  if stage[1].valid & stage[1].opcode = DEQUEUE then
    stage[2].found := pick_found;
    if pick_found then
      stage[2].queue := pick_queue;
      -- the flag written by this cycle's commit wins over the array
      if commit & q = pick_queue then
        stage[2].flag := flag[q];
      else
        stage[2].flag := old_flag[pick_queue];
      endif;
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

  -- A dequeue held back waits only for picks already made, so a longer wait
  -- is a deadlock.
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
