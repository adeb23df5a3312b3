const
  SLOTS: 4;
  CONNS: 2;
  MAX_FRAME: 3;
  WORDS: 14;
  SEND_CYCLES: 2;

  -- a nonzero FAULT brings back a broken rule, and the run must fail:
  --   1  the R2 bypass is decided when the entry returns instead of at the table read
  --   2  no R2 bypass
  --   3  an ing_proc lookup may come between the read and the write of a management write
  -- FAULT 5 lets the linker update a queue before its link write is registered, and gives no counterexample here,
  -- because the phases alone order that write before any egr_sched read of the old tail
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  conn_t: 0..CONNS-1;
  pos_t: 0..MAX_FRAME-1;
  word_t: 0..WORDS;
  owner_t: enum { FREE, STORING, CHAIN, PUSHED, PENDING, QUEUED, SENDING };
  state_t: record
    open: boolean;
    discarding: boolean;
    head: slot_t;
    tail: slot_t;
    cells: count_t;
  end;
  frame_t: record
    head: slot_t;
    tail: slot_t;
    cells: count_t;
  end;

var
  phase: 0..3;
  source: array[conn_t] of pos_t;

  -- slot pool and bank 7
  freemap: array[slot_t] of boolean;
  next7: array[slot_t] of slot_t;
  eof7: array[slot_t] of boolean;

  -- ghost
  owner: array[slot_t] of owner_t;
  gconn: array[slot_t] of conn_t;
  gtag: array[slot_t] of slot_t;
  gpos: array[slot_t] of pos_t;
  truth: array[conn_t] of state_t;
  done: record
    count: count_t;
    tags: array[slot_t] of slot_t;
  end;
  sent: record
    inframe: boolean;
    tag: slot_t;
    pos: pos_t;
  end;

  -- connection table
  table: array[conn_t] of state_t;
  lock: array[conn_t] of 0..2;

  -- ing_proc
  cell: record
    active: boolean;
    conn: conn_t;
    word: word_t;
    eof: boolean;
    read: boolean;
    usable: boolean;
    forward: boolean;
    entry: state_t;
    decided: boolean;
    keep: boolean;
    slot: slot_t;
    chain: state_t;
    result: state_t;
  end;
  finish: record
    valid: boolean;
    conn: conn_t;
    eof: boolean;
    keep: boolean;
    slot: slot_t;
    described: boolean;
    chain: state_t;
    result: state_t;
  end;
  bypass: record
    valid: boolean;
    conn: conn_t;
    state: state_t;
  end;
  writeback: boolean;
  expect: array[conn_t] of state_t;
  link: record
    valid: boolean;
    slot: slot_t;
    next: slot_t;
  end;
  push: record
    valid: boolean;
    frame: frame_t;
  end;
  discard: record
    valid: boolean;
    frame: frame_t;
  end;

  -- management connection write (read, then write)
  mgmt: record
    state: enum { M_IDLE, M_READ, M_WRITE };
    conn: conn_t;
    entry: state_t;
  end;

  -- merge with one queue
  pending: record
    valid: boolean;
    frame: frame_t;
  end;
  granted: boolean;
  queue: frame_t;
  linker: record
    valid: boolean;
    frame: frame_t;
  end;
  link2: record
    valid: boolean;
    slot: slot_t;
    next: slot_t;
  end;

  -- egr_sched
  egress: record
    state: enum { E_IDLE, E_SELECT, E_READ, E_WAIT, E_SEND };
    slot: slot_t;
    last: boolean;
    appended: boolean;
    append_next: slot_t;
    next: slot_t;
    timer: 0..4;
  end;

procedure clear_state(var s: state_t);
begin
  s.open := false;
  s.discarding := false;
  s.head := 0;
  s.tail := 0;
  s.cells := 0;
end;

function same_chain(a: state_t; b: state_t): boolean;
begin
  if a.open != b.open | a.discarding != b.discarding then return false; endif;
  if !a.open then return true; endif;
  return a.head = b.head & a.tail = b.tail & a.cells = b.cells;
end;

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
  freemap[s] := true;
  owner[s] := FREE;
  next7[s] := 0;
  eof7[s] := false;
  gconn[s] := 0;
  gtag[s] := 0;
  gpos[s] := 0;
end;

function next_of(s: slot_t): slot_t;
begin
  if link.valid & link.slot = s then return link.next; endif;
  if link2.valid & link2.slot = s then return link2.next; endif;
  return next7[s];
end;

-- the open chain of c reaches its cells in arrival order
function chain_ok(c: conn_t): boolean;
var s: slot_t;
begin
  if !truth[c].open then return true; endif;
  s := truth[c].head;
  for i := 1 to truth[c].cells do
    if owner[s] != CHAIN | gconn[s] != c | gpos[s] != i - 1 | gtag[s] != truth[c].head then return false; endif;
    if i < truth[c].cells then s := next_of(s); endif;
  end;
  return s = truth[c].tail;
end;

-- the queue reaches its cells frame by frame
function queue_ok(): boolean;
var s: slot_t; n: count_t;
begin
  n := 0;
  for x: slot_t do
    if owner[x] = QUEUED then n := n + 1; endif;
  end;
  if n != queue.cells then return false; endif;
  if n = 0 then return true; endif;
  s := queue.head;
  for i := 1 to queue.cells do
    if owner[s] != QUEUED then return false; endif;
    if i < queue.cells then s := next_of(s); endif;
  end;
  return s = queue.tail;
end;

-- the R2 decision of ing_proc on the cell in hand
procedure decide();
var st: state_t; e: boolean; c: conn_t; s: slot_t;
begin
  c := cell.conn;
  e := cell.eof;
  st := cell.entry;
  assert same_chain(st, expect[c]) "cell decided on stale merge state";

  cell.keep := false;
  if st.discarding then
    if e then st.discarding := false; endif;
  elsif free_count() = 0 then
    if st.open then
      assert !discard.valid "discard register full";
      discard.valid := true;
      discard.frame.head := st.head;
      discard.frame.tail := st.tail;
      discard.frame.cells := st.cells;
      st.open := false;
      st.head := 0;
      st.tail := 0;
      st.cells := 0;
    endif;
    st.discarding := !e;
  else
    s := take_slot();
    owner[s] := STORING;
    gconn[s] := c;
    gpos[s] := source[c];
    next7[s] := 0;
    eof7[s] := e;
    cell.keep := true;
    cell.slot := s;
    if !st.open then
      st.open := true;
      st.head := s;
      st.tail := s;
      st.cells := 1;
      gtag[s] := s;
    else
      gtag[s] := st.head;
      st.tail := s;
      st.cells := st.cells + 1;
    endif;
    cell.chain := st;
    if e then
      st.open := false;
      st.head := 0;
      st.tail := 0;
      st.cells := 0;
    endif;
  endif;
  cell.result := st;
  cell.decided := true;
  expect[c] := st;
end;

-- cell complete: link, close, hand over the new merge state
procedure complete();
var c: conn_t; st: state_t; s: slot_t;
begin
  c := finish.conn;
  st := finish.chain;
  if finish.keep then
    s := finish.slot;
    owner[s] := CHAIN;
    if st.cells > 1 then
      link.valid := true;
      link.slot := truth[c].tail;
      link.next := s;
    endif;
    truth[c] := st;
    if finish.eof then
      push.valid := true;
      push.frame.head := st.head;
      push.frame.tail := st.tail;
      push.frame.cells := st.cells;
      for x: slot_t do
        if owner[x] = CHAIN & gconn[x] = c then owner[x] := PUSHED; endif;
      end;
      st.open := false;
      st.head := 0;
      st.tail := 0;
      st.cells := 0;
      truth[c] := st;
    endif;
  else
    st := finish.result;
    if discard.valid & truth[c].open then
      for x: slot_t do
        if owner[x] = CHAIN & gconn[x] = c then free_slot(x); endif;
      end;
      discard.valid := false;
      discard.frame.head := 0;
      discard.frame.tail := 0;
      discard.frame.cells := 0;
    endif;
    truth[c] := st;
  endif;
  writeback := true;
  finish.valid := false;
  finish.conn := 0;
  finish.eof := false;
  finish.keep := false;
  finish.slot := 0;
  finish.described := false;
  clear_state(finish.chain);
  clear_state(finish.result);
end;

-- table: read at the SRAM edge after word 0 or later, entry usable one cycle after the read
-- bank 7: all ports have the same pipeline, so each request is applied when it is registered
-- bank 7 owners: ing_proc in phase 3, egr_sched in phase 2, linker in phase 1
ruleset avail: boolean; c: conn_t; eof: boolean; start_mgmt: boolean do
  rule "core cycle"
    (avail | (c = 0 & !eof))
    & ((avail & cell.active & cell.word > 0) -> (c = 0 & !eof))
    & (!avail -> (c = 0 & !eof))
    & (eof | source[c] < MAX_FRAME-1)
    & (start_mgmt -> mgmt.state = M_IDLE)
  ==>
  var port: boolean; p: 0..3; s: slot_t;
  begin
    p := phase;
    port := false;

    -- egr_sched
    switch egress.state
    case E_SEND:
      if egress.timer = 0 then
        free_slot(egress.slot);
        egress.state := E_IDLE;
        egress.slot := 0;
      else
        egress.timer := egress.timer - 1;
      endif;
    case E_WAIT:
      if egress.timer = 0 then
        s := egress.slot;
        assert owner[s] = QUEUED "dequeue of a slot outside the queue";
        if egress.last then
          if egress.appended then queue.head := egress.append_next; endif;
        else
          queue.head := egress.next;
        endif;
        queue.cells := queue.cells - 1;
        if queue.cells = 0 then
          queue.head := 0;
          queue.tail := 0;
        endif;
        if !sent.inframe then
          assert gpos[s] = 0 "frame leaves without its first cell";
          assert done.count > 0 & done.tags[0] = gtag[s] "frames leave out of completion order";
          sent.inframe := true;
          sent.tag := gtag[s];
        else
          assert gtag[s] = sent.tag & gpos[s] = sent.pos + 1 "cell leaves out of its frame's order";
        endif;
        sent.pos := gpos[s];
        if eof7[s] then
          done.count := done.count - 1;
          for i: 0..SLOTS-2 do
            done.tags[i] := done.tags[i+1];
          end;
          done.tags[SLOTS-1] := 0;
          sent.inframe := false;
          sent.tag := 0;
          sent.pos := 0;
        endif;
        owner[s] := SENDING;
        egress.state := E_SEND;
        egress.timer := SEND_CYCLES;
        egress.last := false;
        egress.appended := false;
        egress.append_next := 0;
        egress.next := 0;
      else
        egress.timer := egress.timer - 1;
      endif;
    case E_READ:
      if p = 2 then
        egress.next := next7[egress.slot];
        egress.state := E_WAIT;
        egress.timer := 3;
      endif;
    case E_SELECT:
      egress.slot := queue.head;
      egress.last := queue.cells = 1;
      egress.state := E_READ;
    case E_IDLE:
      if queue.cells > 0 then egress.state := E_SELECT; endif;
    endswitch;

    -- linker
    if link2.valid & p = 1 then
      next7[link2.slot] := link2.next;
      link2.valid := false;
      link2.slot := 0;
      link2.next := 0;
    endif;
    if linker.valid & !link2.valid & (queue.cells = 0 | FAULT = 5 | p = 1) then
      if queue.cells = 0 then
        queue.head := linker.frame.head;
      elsif FAULT = 5 then
        link2.valid := true;
        link2.slot := queue.tail;
        link2.next := linker.frame.head;
      else
        next7[queue.tail] := linker.frame.head;
      endif;
      if egress.state != E_IDLE & egress.state != E_SELECT & egress.last & !egress.appended then
        egress.appended := true;
        egress.append_next := linker.frame.head;
      endif;
      queue.tail := linker.frame.tail;
      queue.cells := queue.cells + linker.frame.cells;
      for x: slot_t do
        if owner[x] = PENDING then owner[x] := QUEUED; endif;
      end;
      linker.valid := false;
      linker.frame.head := 0;
      linker.frame.tail := 0;
      linker.frame.cells := 0;
    endif;
    if granted & !linker.valid then
      linker.valid := true;
      linker.frame := pending.frame;
      pending.valid := false;
      pending.frame.head := 0;
      pending.frame.tail := 0;
      pending.frame.cells := 0;
      granted := false;
    elsif pending.valid & !granted then
      granted := true;
    endif;
    if push.valid & !pending.valid & !link.valid then
      pending.valid := true;
      pending.frame := push.frame;
      done.tags[done.count] := push.frame.head;
      done.count := done.count + 1;
      for x: slot_t do
        if owner[x] = PUSHED then owner[x] := PENDING; endif;
      end;
      push.valid := false;
      push.frame.head := 0;
      push.frame.tail := 0;
      push.frame.cells := 0;
    endif;

    -- connection table port: write-back, lookup, management
    if writeback & !push.valid & !link.valid then
      table[bypass.conn] := bypass.state;
      lock[bypass.conn] := lock[bypass.conn] - 1;
      writeback := false;
      port := true;
      if cell.active & cell.read & cell.forward & FAULT != 2 then
        -- the cell in hand read before this write: keep the forwarded state
        cell.entry := bypass.state;
      endif;
      bypass.valid := false;
      bypass.conn := 0;
      clear_state(bypass.state);
    endif;
    if cell.active & !cell.read & !port & !(FAULT != 3 & mgmt.state = M_WRITE & mgmt.conn = cell.conn) then
      cell.entry := table[cell.conn];
      cell.read := true;
      if FAULT != 1 then
        cell.forward := bypass.valid & bypass.conn = cell.conn;
      endif;
      lock[cell.conn] := lock[cell.conn] + 1;
      port := true;
    elsif cell.active & cell.read & !cell.usable then
      cell.usable := true;
      if FAULT = 1 then
        cell.forward := bypass.valid & bypass.conn = cell.conn;
      endif;
    endif;
    if !port & mgmt.state = M_READ & lock[mgmt.conn] = 0 then
      mgmt.entry := table[mgmt.conn];
      mgmt.state := M_WRITE;
      port := true;
    elsif !port & mgmt.state = M_WRITE & lock[mgmt.conn] = 0 then
      -- the write moves the connection to another queue, so an open chain becomes a discard frame
      assert same_chain(mgmt.entry, table[mgmt.conn]) "management write computed from a stale entry";
      alias e: table[mgmt.conn] do
        if e.open then
          for x: slot_t do
            if owner[x] = CHAIN & gconn[x] = mgmt.conn then free_slot(x); endif;
          end;
          e.discarding := true;
        endif;
        e.open := false;
        e.head := 0;
        e.tail := 0;
        e.cells := 0;
        truth[mgmt.conn] := e;
        expect[mgmt.conn] := e;
      endalias;
      mgmt.state := M_IDLE;
      mgmt.conn := 0;
      clear_state(mgmt.entry);
      port := true;
    endif;
    if start_mgmt then
      mgmt.state := M_READ;
      mgmt.conn := c;
    endif;

    -- ing_proc bank 7 writes through port 0 (descriptor first, then link)
    if finish.valid & finish.keep & !finish.described & p = 3 then
      finish.described := true;
    elsif link.valid & p = 3 then
      next7[link.slot] := link.next;
      link.valid := false;
      link.slot := 0;
      link.next := 0;
    endif;
    if finish.valid & (!finish.keep | finish.described) & p = 2 & !push.valid & !writeback then
      complete();
    endif;

    -- ing_proc words
    if cell.active & cell.usable & !cell.decided & cell.word >= 2 then
      if cell.forward & bypass.valid & FAULT != 2 then cell.entry := bypass.state; endif;
      decide();
    endif;
    if avail & !push.valid then
      if !cell.active then
        cell.active := true;
        cell.conn := c;
        cell.eof := eof;
        cell.word := 1;
        cell.read := false;
        cell.usable := false;
        cell.forward := false;
        cell.decided := false;
      elsif cell.word < WORDS & (cell.decided | cell.word < 2) then
        cell.word := cell.word + 1;
      endif;
    endif;
    if cell.active & cell.word = WORDS & cell.decided & !finish.valid & !writeback then
      finish.valid := true;
      finish.conn := cell.conn;
      finish.eof := cell.eof;
      finish.keep := cell.keep;
      finish.slot := cell.slot;
      finish.described := false;
      finish.chain := cell.chain;
      finish.result := cell.result;
      bypass.valid := true;
      bypass.conn := cell.conn;
      bypass.state := cell.result;
      if cell.eof then source[cell.conn] := 0; else source[cell.conn] := source[cell.conn] + 1; endif;
      cell.active := false;
      cell.conn := 0;
      cell.word := 0;
      cell.eof := false;
      cell.read := false;
      cell.usable := false;
      cell.forward := false;
      clear_state(cell.entry);
      cell.decided := false;
      cell.keep := false;
      cell.slot := 0;
      clear_state(cell.chain);
      clear_state(cell.result);
    endif;

    phase := (phase + 1) % 4;
  end;
endruleset;

startstate
begin
  phase := 0;
  for c: conn_t do
    source[c] := 0;
    clear_state(table[c]);
    clear_state(truth[c]);
    lock[c] := 0;
  end;
  for s: slot_t do
    freemap[s] := true;
    owner[s] := FREE;
    next7[s] := 0;
    eof7[s] := false;
    gconn[s] := 0;
    gtag[s] := 0;
    gpos[s] := 0;
    done.tags[s] := 0;
  end;
  done.count := 0;
  sent.inframe := false;
  sent.tag := 0;
  sent.pos := 0;
  cell.active := false;
  cell.conn := 0;
  cell.word := 0;
  cell.eof := false;
  cell.read := false;
  cell.usable := false;
  cell.forward := false;
  clear_state(cell.entry);
  cell.decided := false;
  cell.keep := false;
  cell.slot := 0;
  clear_state(cell.chain);
  clear_state(cell.result);
  finish.valid := false;
  finish.conn := 0;
  finish.eof := false;
  finish.keep := false;
  finish.slot := 0;
  finish.described := false;
  clear_state(finish.chain);
  clear_state(finish.result);
  bypass.valid := false;
  bypass.conn := 0;
  clear_state(bypass.state);
  writeback := false;
  for c: conn_t do
    clear_state(expect[c]);
  end;
  link.valid := false;
  link.slot := 0;
  link.next := 0;
  push.valid := false;
  push.frame.head := 0;
  push.frame.tail := 0;
  push.frame.cells := 0;
  discard.valid := false;
  discard.frame.head := 0;
  discard.frame.tail := 0;
  discard.frame.cells := 0;
  mgmt.state := M_IDLE;
  mgmt.conn := 0;
  clear_state(mgmt.entry);
  pending.valid := false;
  pending.frame.head := 0;
  pending.frame.tail := 0;
  pending.frame.cells := 0;
  granted := false;
  queue.head := 0;
  queue.tail := 0;
  queue.cells := 0;
  linker.valid := false;
  linker.frame.head := 0;
  linker.frame.tail := 0;
  linker.frame.cells := 0;
  link2.valid := false;
  link2.slot := 0;
  link2.next := 0;
  egress.state := E_IDLE;
  egress.slot := 0;
  egress.last := false;
  egress.appended := false;
  egress.append_next := 0;
  egress.next := 0;
  egress.timer := 0;
end;

invariant "every open chain is intact"
  forall c: conn_t do chain_ok(c) end;

invariant "the queue is intact"
  queue_ok();

invariant "ing_proc locks at most two entries"
  forall c: conn_t do lock[c] <= 2 end;
