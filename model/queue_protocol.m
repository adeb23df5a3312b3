const
  SLOTS: 4;
  CONNS: 2;
  QUEUES: 1;
  MAX_FRAME: 3;
  RESERVE: 1;
  THRESHOLD: 3;
  FRAME_LIMIT: 2;
  REPLICATE: false;
  AGE_WALK: true;
  LINK_DEPTH: 2;
  COPY_DEPTH: 2;

  -- one slot is reserved instead of two because management cells are left out; model.mk runs this file with
  -- CONNS 2 and QUEUES 1, with CONNS 1 and QUEUES 2, and with CONNS 1 and REPLICATE, as one run is too large

  -- a nonzero FAULT brings back a broken rule, and the run must fail:
  --   1  a dequeue takes the append's next only while the link write is unregistered
  --   2  the linker updates a queue before its link write is registered
  --   3  the wait list head that came from an empty list keeps the next it had then
  --   4  a frame whose first cell is dropped for want of a slot or by a framing error is not discarded
  --   5  a queue header write ignores egr_sched reading that queue
  --   6  no age walk, and the sources may stop in mid-frame
  --   7  the walker finishes a take while the link write to that head is still queued
  --   8  the host makes a connection merge again while its source is in mid-frame
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  conn_t: 0..CONNS-1;
  queue_t: 0..QUEUES-1;
  list_t: 0..QUEUES;
  pos_t: 0..MAX_FRAME-1;
  seq_t: 0..3;
  header_t: 0..1;
  leaves_t: 1..2;
  owner_t: enum { FREE, CHAIN, OUTBOX, TABLE_OUT, PENDING, QUEUED, DISCARDED, WAITING, COPIES, SENDING };
  frame_t: record
    head: slot_t;
    tail: slot_t;
    cells: count_t;
  end;

var
  -- buffer and slot pool
  freemap: array[slot_t] of boolean;
  desc: array[slot_t] of record
    next: slot_t;
    eof: boolean;
    leaves: leaves_t;
  end;

  -- ghost state of every slot
  owner: array[slot_t] of owner_t;
  gconn: array[slot_t] of conn_t;
  glist: array[slot_t] of list_t;
  gtag: array[slot_t] of slot_t;
  gpos: array[slot_t] of pos_t;
  gseq: array[slot_t] of seq_t;

  -- connection table
  entry: array[conn_t] of record
    merge: boolean;
    queue: queue_t;
    open: boolean;
    discarding: boolean;
    chain: frame_t;
    age: boolean;
  end;
  source: array[conn_t] of pos_t;
  stopped: boolean;

  -- ing_proc output, held until taken (the entry stays locked meanwhile)
  outbox: record
    kind: enum { NONE, FRAME, DISCARD };
    conn: conn_t;
    queue: queue_t;
    frame: frame_t;
  end;

  -- conn_table discard register (management rewrite, age walk)
  table_out: record
    valid: boolean;
    frame: frame_t;
  end;

  -- merge
  pending: array[queue_t] of record
    valid: boolean;
    frame: frame_t;
  end;
  grant: record
    valid: boolean;
    queue: queue_t;
  end;
  lists: array[list_t] of frame_t;
  boundary: array[queue_t] of boolean;
  header: array[queue_t] of header_t;
  header_write: array[queue_t] of record
    valid: boolean;
    value: header_t;
  end;
  link_write: record
    valid: boolean;
    slot: slot_t;
    next: slot_t;
  end;

  -- completion order and egress tracking per queue
  done: array[queue_t] of record
    count: count_t;
    tags: array[slot_t] of slot_t;
  end;
  track: array[queue_t] of record
    inframe: boolean;
    tag: slot_t;
    pos: pos_t;
    header: header_t;
  end;

  -- egr_sched
  egress: record
    state: enum { IDLE, READING, WRITING };
    list: list_t;
    slot: slot_t;
    last: boolean;
    read: boolean;
    next: slot_t;
    appended: boolean;
    append_next: slot_t;
    header: header_t;
  end;

  -- repl wait list, link requests to the linker, walker and copy queue
  wait: record
    frame: frame_t;
    known: boolean;
    next_valid: boolean;
    next: slot_t;
  end;
  links: array[0..LINK_DEPTH-1] of record
    write: boolean;
    slot: slot_t;
    next: slot_t;
  end;
  link_count: 0..LINK_DEPTH;
  walker: record
    state: enum { W_IDLE, W_READ, W_COPY };
    slot: slot_t;
    read: boolean;
    next: slot_t;
    leaves: 0..2;
  end;
  copies: array[0..COPY_DEPTH-1] of record
    slot: slot_t;
    last: boolean;
  end;
  copy_count: 0..COPY_DEPTH;
  seq_in: seq_t;
  seq_out: seq_t;

-- helpers

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if freemap[s] then n := n + 1; endif;
  end;
  return n;
end;

function take_slot(): slot_t;
begin
  for s: slot_t do
    if freemap[s] then
      freemap[s] := false;
      return s;
    endif;
  end;
  error "take with no free slot";
  return 0;
end;

procedure free_slot(s: slot_t);
begin
  assert !freemap[s] "slot freed twice";
  assert owner[s] != FREE "free of a slot that holds no cell";
  freemap[s] := true;
  owner[s] := FREE;
  undefine desc[s];
  undefine gconn[s];
  undefine glist[s];
  undefine gtag[s];
  undefine gpos[s];
  undefine gseq[s];
end;

function key_of(s: slot_t; o: owner_t): 0..3;
begin
  if o = CHAIN then return gconn[s]; endif;
  return glist[s];
end;

procedure move_owner(old: owner_t; new: owner_t; key: 0..3; by_key: boolean; list: list_t);
begin
  for s: slot_t do
    if owner[s] = old & (!by_key | key_of(s, old) = key) then
      owner[s] := new;
      glist[s] := list;
    endif;
  end;
end;

function next_of(s: slot_t): slot_t;
begin
  if link_write.valid & link_write.slot = s then return link_write.next; endif;
  for i: 0..LINK_DEPTH-1 do
    if i < link_count & links[i].write & links[i].slot = s then return links[i].next; endif;
  end;
  return desc[s].next;
end;

-- the cells reached from head in order are exactly the slots the owner says
function walk_ok(f: frame_t; o: owner_t; key: 0..3; by_key: boolean): boolean;
var s: slot_t; seen: array[slot_t] of boolean; total: count_t;
begin
  total := 0;
  for x: slot_t do
    seen[x] := false;
    if owner[x] = o & (!by_key | key_of(x, o) = key) then total := total + 1; endif;
  end;
  if total != f.cells then return false; endif;
  if f.cells = 0 then return true; endif;
  s := f.head;
  for i := 1 to f.cells do
    if owner[s] != o | seen[s] then return false; endif;
    if by_key & key_of(s, o) != key then return false; endif;
    seen[s] := true;
    if i < f.cells then s := next_of(s); endif;
  end;
  return s = f.tail;
end;

function link_queued(s: slot_t): boolean;
begin
  for i: 0..LINK_DEPTH-1 do
    if i < link_count & links[i].write & links[i].slot = s then return true; endif;
  end;
  return false;
end;

function linker_free(): boolean;
begin
  return !link_write.valid;
end;

-- linker append to a merge queue or the discard list
procedure append(l: list_t; f: frame_t);
begin
  assert !link_write.valid "linker append with a link write outstanding";
  if lists[l].cells = 0 then
    lists[l].head := f.head;
  elsif FAULT = 1 | FAULT = 2 then
    link_write.valid := true;
    link_write.slot := lists[l].tail;
    link_write.next := f.head;
  else
    desc[lists[l].tail].next := f.head;
  endif;
  if egress.state = READING & egress.list = l & egress.last & !egress.appended then
    egress.appended := true;
    egress.append_next := f.head;
  endif;
  lists[l].tail := f.tail;
  lists[l].cells := lists[l].cells + f.cells;
end;

procedure close_chain(c: conn_t; discard: boolean);
begin
  outbox.conn := c;
  outbox.queue := entry[c].queue;
  outbox.frame := entry[c].chain;
  if discard then outbox.kind := DISCARD; else outbox.kind := FRAME; endif;
  move_owner(CHAIN, OUTBOX, c, true, 0);
  entry[c].open := false;
  undefine entry[c].chain;
end;

procedure close_to_table(c: conn_t);
begin
  assert !table_out.valid "table discard register already full";
  table_out.valid := true;
  table_out.frame := entry[c].chain;
  move_owner(CHAIN, TABLE_OUT, c, true, 0);
  entry[c].open := false;
  entry[c].age := false;
  undefine entry[c].chain;
end;

procedure clear_egress();
begin
  egress.state := IDLE;
  undefine egress.list;
  undefine egress.slot;
  undefine egress.last;
  undefine egress.read;
  undefine egress.next;
  undefine egress.appended;
  undefine egress.append_next;
  undefine egress.header;
end;

-- ingress

ruleset c: conn_t; eof: boolean; cut: boolean do
  rule "merge cell arrives"
    outbox.kind = NONE
    & (eof | source[c] < MAX_FRAME-1)
    & (!stopped | (!AGE_WALK & source[c] > 0))
  ==>
  var s: slot_t; free: count_t;
  begin
    free := free_count();
    alias e: entry[c] do
      e.age := false;

      if !e.merge then
        -- dropped as disabled
      elsif e.discarding then
        if eof then e.discarding := false; endif;
      elsif free <= RESERVE then
        if e.open then
          close_chain(c, true);
          e.discarding := !eof;
        elsif FAULT != 4 then
          e.discarding := !eof;
        endif;
      elsif !e.open & free < THRESHOLD then
        e.discarding := !eof;
      elsif e.open & FRAME_LIMIT != 0 & e.chain.cells + 1 > FRAME_LIMIT then
        close_chain(c, true);
        e.discarding := !eof;
      else
        s := take_slot();
        if cut then
          -- framing error after the header: the slot goes back through free1
          freemap[s] := true;
          if e.open then
            close_chain(c, true);
            e.discarding := !eof;
          elsif FAULT != 4 then
            e.discarding := !eof;
          endif;
        else
          desc[s].next := 0;
          desc[s].eof := eof;
          desc[s].leaves := 1;
          owner[s] := CHAIN;
          gconn[s] := c;
          gpos[s] := source[c];
          glist[s] := 0;
          if !e.open then
            e.open := true;
            e.chain.head := s;
            e.chain.tail := s;
            e.chain.cells := 1;
            gtag[s] := s;
          else
            desc[e.chain.tail].next := s;
            gtag[s] := gtag[e.chain.head];
            e.chain.tail := s;
            e.chain.cells := e.chain.cells + 1;
          endif;
          if eof then close_chain(c, false); endif;
        endif;
      endif;
    endalias;

    if eof then source[c] := 0; else source[c] := source[c] + 1; endif;
  end;
endruleset;

ruleset leaves: leaves_t do
  rule "replicate cell arrives"
    REPLICATE & outbox.kind = NONE & !stopped & link_count < LINK_DEPTH
  ==>
  var s: slot_t;
  begin
    if free_count() > RESERVE then
      s := take_slot();
      desc[s].next := 0;
      desc[s].eof := false;
      desc[s].leaves := leaves;
      owner[s] := WAITING;
      glist[s] := 0;
      gseq[s] := seq_in;
      seq_in := (seq_in + 1) % 4;
      if wait.frame.cells = 0 then
        wait.frame.head := s;
        wait.known := true;
        wait.next_valid := false;
      else
        links[link_count].write := true;
        links[link_count].slot := wait.frame.tail;
        links[link_count].next := s;
        link_count := link_count + 1;
        if wait.frame.cells = 1 & FAULT != 3 then
          wait.next_valid := true;
          wait.next := s;
        endif;
      endif;
      wait.frame.tail := s;
      wait.frame.cells := wait.frame.cells + 1;
    endif;
  end;
endruleset;

rule "ingress stops"
  !stopped
==>
begin
  stopped := true;
end;

-- merge: frame and discard pushes, arbiter, linker

rule "frame_push taken"
  outbox.kind = FRAME & !pending[outbox.queue].valid
==>
begin
  alias q: outbox.queue do
    pending[q].valid := true;
    pending[q].frame := outbox.frame;
    move_owner(OUTBOX, PENDING, 0, false, q);
    done[q].tags[done[q].count] := outbox.frame.head;
    done[q].count := done[q].count + 1;
  endalias;
  outbox.kind := NONE;
  undefine outbox.conn;
  undefine outbox.queue;
  undefine outbox.frame;
end;

rule "discard_push appended"
  outbox.kind = DISCARD & linker_free()
==>
begin
  move_owner(OUTBOX, DISCARDED, 0, false, QUEUES);
  append(QUEUES, outbox.frame);
  outbox.kind := NONE;
  undefine outbox.conn;
  undefine outbox.queue;
  undefine outbox.frame;
end;

rule "table_discard appended"
  table_out.valid & linker_free()
==>
begin
  move_owner(TABLE_OUT, DISCARDED, 0, false, QUEUES);
  append(QUEUES, table_out.frame);
  table_out.valid := false;
  undefine table_out.frame;
end;

ruleset q: queue_t do
  rule "arbiter grants"
    !grant.valid & pending[q].valid
  ==>
  begin
    grant.valid := true;
    grant.queue := q;
  end;
endruleset;

rule "linker appends granted frame"
  grant.valid & linker_free()
==>
begin
  alias q: grant.queue do
    assert pending[q].valid "grant without a pending frame";
    move_owner(PENDING, QUEUED, q, true, q);
    append(q, pending[q].frame);
    pending[q].valid := false;
    undefine pending[q].frame;
  endalias;
  grant.valid := false;
  undefine grant.queue;
end;

rule "link write registered"
  link_write.valid
==>
begin
  desc[link_write.slot].next := link_write.next;
  link_write.valid := false;
  undefine link_write.slot;
  undefine link_write.next;
end;

rule "linker serves repl"
  link_count > 0 & linker_free()
==>
begin
  if links[0].write then
    desc[links[0].slot].next := links[0].next;
  else
    assert walker.state = W_READ & !walker.read & walker.slot = links[0].slot "descriptor read nobody waits for";
    walker.next := desc[links[0].slot].next;
    walker.leaves := desc[links[0].slot].leaves;
    walker.read := true;
  endif;
  link_count := link_count - 1;
  for i: 0..LINK_DEPTH-2 do
    if i < link_count then links[i] := links[i+1]; endif;
  end;
  undefine links[link_count];
end;

-- management

ruleset c: conn_t; merge: boolean; q: queue_t do
  rule "management connection write"
    !stopped
    & !(outbox.kind != NONE & outbox.conn = c)
    & (merge != entry[c].merge | (merge & q != entry[c].queue))
    & (!merge -> q = 0)
    & (FAULT = 8 | ((merge & !entry[c].merge) -> source[c] = 0))
    & (!entry[c].open | !table_out.valid)
  ==>
  begin
    alias e: entry[c] do
      if e.open then
        close_to_table(c);
        e.discarding := merge;
      endif;
      e.merge := merge;
      e.queue := q;
    endalias;
  end;
endruleset;

ruleset q: queue_t do
  rule "management header write"
    !stopped & !header_write[q].valid
  ==>
  begin
    header_write[q].valid := true;
    header_write[q].value := 1 - header[q];
  end;

  rule "header write takes effect"
    header_write[q].valid
    & (boundary[q] | lists[q].cells = 0)
    & (FAULT = 5 | !(egress.state = READING & egress.list = q))
  ==>
  begin
    header[q] := header_write[q].value;
    header_write[q].valid := false;
    undefine header_write[q].value;
  end;
endruleset;

ruleset c: conn_t do
  rule "age walk visits"
    AGE_WALK & FAULT != 6
    & entry[c].open
    & !(outbox.kind != NONE & outbox.conn = c)
    & (!entry[c].age | !table_out.valid)
  ==>
  begin
    if entry[c].age then
      close_to_table(c);
      entry[c].discarding := true;
    else
      entry[c].age := true;
    endif;
  end;
endruleset;

-- egr_sched

ruleset l: list_t do
  rule "egr_sched reads list head"
    egress.state = IDLE & lists[l].cells > 0
    & (l = QUEUES | lists[QUEUES].cells = 0)
  ==>
  begin
    egress.state := READING;
    egress.list := l;
    egress.slot := lists[l].head;
    egress.last := lists[l].cells = 1;
    egress.read := false;
    egress.appended := false;
    if l < QUEUES then
      egress.header := header[l];
      assert owner[egress.slot] = QUEUED & glist[egress.slot] = l "head is not a cell of its queue";
    else
      assert owner[egress.slot] = DISCARDED "head is not a cell of the discard list";
    endif;
  end;
endruleset;

rule "egr_sched descriptor read registered"
  egress.state = READING & !egress.read
==>
begin
  egress.next := desc[egress.slot].next;
  egress.read := true;
end;

rule "egr_sched dequeues"
  egress.state = READING & egress.read
==>
var s: slot_t; next: slot_t; l: list_t;
begin
  s := egress.slot;
  l := egress.list;
  if FAULT = 1 then
    if link_write.valid & link_write.slot = s then
      next := link_write.next;
    else
      next := egress.next;
    endif;
  elsif egress.last then
    if egress.appended then
      next := egress.append_next;
    else
      assert lists[l].cells = 1 "last cell dequeued from a list that grew unseen";
    endif;
  else
    next := egress.next;
  endif;

  lists[l].cells := lists[l].cells - 1;
  if lists[l].cells = 0 then
    undefine lists[l].head;
    undefine lists[l].tail;
  else
    lists[l].head := next;
  endif;

  if l = QUEUES then
    assert owner[s] = DISCARDED "discard drain of a slot outside the discard list";
    free_slot(s);
    clear_egress();
  else
    assert owner[s] = QUEUED & glist[s] = l "dequeue of a slot outside its queue";
    boundary[l] := desc[s].eof;
    alias t: track[l] do
      if !t.inframe then
        assert gpos[s] = 0 "frame leaves without its first cell";
        assert done[l].count > 0 & done[l].tags[0] = gtag[s] "frames leave out of completion order";
        t.inframe := true;
        t.tag := gtag[s];
        t.header := egress.header;
      else
        assert gtag[s] = t.tag "cells of two frames interleave on a queue";
        assert gpos[s] = t.pos + 1 "cells of a frame leave out of order";
        assert egress.header = t.header "frame changes header in mid-frame";
      endif;
      t.pos := gpos[s];
      if desc[s].eof then
        done[l].count := done[l].count - 1;
        for i: 0..SLOTS-2 do
          if i < done[l].count then done[l].tags[i] := done[l].tags[i+1]; endif;
        end;
        undefine done[l].tags[done[l].count];
        t.inframe := false;
        undefine t.tag;
        undefine t.pos;
        undefine t.header;
      endif;
    endalias;
    owner[s] := SENDING;
    egress.state := WRITING;
  endif;
end;

rule "egr_sched sends cell and frees slot"
  egress.state = WRITING
==>
begin
  assert owner[egress.slot] = SENDING "cell sent from a slot it no longer owns";
  free_slot(egress.slot);
  clear_egress();
end;

rule "egr_sched sends copy"
  egress.state = IDLE & copy_count > 0 & lists[QUEUES].cells = 0
==>
begin
  assert owner[copies[0].slot] = COPIES "copy of a slot that holds no waiting cell";
  if copies[0].last then free_slot(copies[0].slot); endif;
  copy_count := copy_count - 1;
  for i: 0..COPY_DEPTH-2 do
    if i < copy_count then copies[i] := copies[i+1]; endif;
  end;
  undefine copies[copy_count];
end;

-- repl walker

rule "walker takes wait list head"
  walker.state = W_IDLE & wait.frame.cells > 0 & (wait.known | link_count < LINK_DEPTH)
==>
begin
  walker.state := W_READ;
  walker.slot := wait.frame.head;
  assert owner[walker.slot] = WAITING "wait list head is not a waiting cell";
  if wait.known then
    walker.read := true;
    walker.next := 0;
    walker.leaves := desc[walker.slot].leaves;
  else
    walker.read := false;
    links[link_count].write := false;
    links[link_count].slot := walker.slot;
    undefine links[link_count].next;
    link_count := link_count + 1;
  endif;
end;

rule "walker take completes"
  walker.state = W_READ & walker.read
  & (FAULT = 7 | !link_queued(walker.slot))
==>
var next: slot_t; s: slot_t;
begin
  s := walker.slot;
  next := walker.next;
  if FAULT = 3 then
    for i: 0..LINK_DEPTH-1 do
      if i < link_count & links[i].write & links[i].slot = s then next := links[i].next; endif;
    end;
  elsif wait.next_valid then
    next := wait.next;
  elsif wait.known then
    assert wait.frame.cells = 1 "wait list head taken without its next";
  endif;

  assert owner[s] = WAITING & gseq[s] = seq_out "replicate cells taken out of arrival order";
  seq_out := (seq_out + 1) % 4;
  owner[s] := COPIES;

  wait.frame.cells := wait.frame.cells - 1;
  wait.known := false;
  wait.next_valid := false;
  undefine wait.next;
  if wait.frame.cells = 0 then
    undefine wait.frame.head;
    undefine wait.frame.tail;
  else
    wait.frame.head := next;
  endif;

  walker.state := W_COPY;
  undefine walker.next;
  undefine walker.read;
end;

rule "walker pushes copy"
  walker.state = W_COPY & copy_count < COPY_DEPTH
==>
begin
  copies[copy_count].slot := walker.slot;
  copies[copy_count].last := walker.leaves = 1;
  copy_count := copy_count + 1;
  walker.leaves := walker.leaves - 1;
  if walker.leaves = 0 then
    walker.state := W_IDLE;
    undefine walker.slot;
    undefine walker.leaves;
  endif;
end;

-- reset state

startstate
begin
  for s: slot_t do
    freemap[s] := true;
    owner[s] := FREE;
    undefine desc[s];
    undefine gconn[s];
    undefine glist[s];
    undefine gtag[s];
    undefine gpos[s];
    undefine gseq[s];
  end;
  for c: conn_t do
    entry[c].merge := true;
    entry[c].queue := c % QUEUES;
    entry[c].open := false;
    entry[c].discarding := false;
    undefine entry[c].chain;
    entry[c].age := false;
    source[c] := 0;
  end;
  stopped := false;
  outbox.kind := NONE;
  undefine outbox.conn;
  undefine outbox.queue;
  undefine outbox.frame;
  table_out.valid := false;
  undefine table_out.frame;
  for q: queue_t do
    pending[q].valid := false;
    undefine pending[q].frame;
    boundary[q] := true;
    header[q] := 0;
    header_write[q].valid := false;
    undefine header_write[q].value;
    done[q].count := 0;
    undefine done[q].tags;
    track[q].inframe := false;
    undefine track[q].tag;
    undefine track[q].pos;
    undefine track[q].header;
  end;
  grant.valid := false;
  undefine grant.queue;
  for l: list_t do
    lists[l].cells := 0;
    undefine lists[l].head;
    undefine lists[l].tail;
  end;
  link_write.valid := false;
  undefine link_write.slot;
  undefine link_write.next;
  clear_egress();
  wait.frame.cells := 0;
  undefine wait.frame.head;
  undefine wait.frame.tail;
  wait.known := false;
  wait.next_valid := false;
  undefine wait.next;
  link_count := 0;
  undefine links;
  walker.state := W_IDLE;
  undefine walker.slot;
  undefine walker.read;
  undefine walker.next;
  undefine walker.leaves;
  copy_count := 0;
  undefine copies;
  seq_in := 0;
  seq_out := 0;
end;

-- properties

invariant "free map matches ownership"
  forall s: slot_t do freemap[s] = (owner[s] = FREE) end;

invariant "open chains are intact"
  forall c: conn_t do
    entry[c].open | forall s: slot_t do !(owner[s] = CHAIN & gconn[s] = c) end
  end
  & forall c: conn_t do !entry[c].open | walk_ok(entry[c].chain, CHAIN, c, true) end;

invariant "handed frames are intact"
  (outbox.kind = NONE | walk_ok(outbox.frame, OUTBOX, 0, false))
  & (!table_out.valid | walk_ok(table_out.frame, TABLE_OUT, 0, false))
  & forall q: queue_t do
      (!pending[q].valid & forall s: slot_t do !(owner[s] = PENDING & glist[s] = q) end)
      | (pending[q].valid & walk_ok(pending[q].frame, PENDING, q, true))
    end;

invariant "queues and discard list are intact"
  forall l: list_t do
    l = QUEUES -> walk_ok(lists[l], DISCARDED, l, false)
  end
  & forall q: queue_t do walk_ok(lists[q], QUEUED, q, true) end;

invariant "wait list is intact"
  walk_ok(wait.frame, WAITING, 0, false);

liveness "every slot can become free again"
  forall s: slot_t do freemap[s] end;
