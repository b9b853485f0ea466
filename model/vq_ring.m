-- Message model of one split virtqueue (RX lane) between the reposting
-- agent and the tile, over the host-memory emulator.

const
  NB : 2;          -- queue size, also buffers and walk contexts
  M  : 4;          -- index modulus, stands in for 2^16

  -- protocol rules, each false in one mutant run
  AGENT_RING_ACK : true;   -- avail entries acknowledged before avail idx
  AGENT_REREAD   : true;   -- used idx read again after used_event ack
  SLICE_REREAD   : true;   -- avail idx read again after avail_event ack
  SLICE_ORDER    : true;   -- walks handed over in avail order
  MOVER_ACK      : true;   -- payload acknowledged before completion
  CPL_ENTRY_ACK  : true;   -- used entries acknowledged before used idx
  CPL_IDX_ACK    : true;   -- used idx acknowledged before used_event read
  CPL_OLD_GROUP  : true;   -- old is the used idx before the group,
                           -- not the used idx at the last interrupt sent
  LINK_LOSSES    : 1;      -- times the port may go down and come back
  LINK_REPEND    : true;   -- pending bit set again after a rollback

type
  Idx   : 0..M-1;
  Buf   : 0..NB-1;
  Slot  : 0..NB-1;
  Count : 0..NB;

  Loc : enum { L_ARING0, L_ARING1, L_AIDX, L_UEVENT,
               L_URING0, L_URING1, L_UIDX, L_AEVENT,
               L_PAY0, L_PAY1 };

  -- n is an index, a ring position or a payload generation; h a head
  Val : record n : Idx; h : Buf; end;

  WrState : enum { WS_PEND, WS_VIS };
  Write   : record st : WrState; v : Val; end;

  Reader  : enum { R_SLICE, R_AGENT, R_CPL };
  RdState : enum { RS_ISSUED, RS_SAMPLED };
  Read    : record
              st  : RdState;
              loc : Loc;
              cnt : Count;
              v   : array [Slot] of Val;
            end;

  Owner : enum { O_DRV, O_POSTING, O_AVAIL, O_DEV, O_USED };

  Job : record h : Buf; i : Idx; done : boolean; end;
  Fifo : record n : Count; e : array [Slot] of Job; end;

  AgentState : enum { A_IDLE, A_RING, A_IDX, A_AEV, A_UIDX, A_UENT, A_PAY, A_UEV };
  SliceState : enum { S_IDLE, S_IDX, S_RING, S_AEV, S_IDX2 };
  MoverState : enum { M_IDLE, M_WR };
  CplState   : enum { C_IDLE, C_ENT, C_IDX, C_UEV, C_DRAIN };

var
  -- host memory and the emulator
  mem   : array [Loc] of Val;
  wr    : array [Loc] of Write;
  rd    : array [Reader] of Read;

  -- ghosts
  owner : array [Buf] of Owner;
  gen   : array [Buf] of 0..1;

  -- reposting agent
  a_state    : AgentState;
  a_avail    : Idx;
  a_old      : Idx;
  a_acks     : Count;
  a_ring     : array [Slot] of Buf;
  a_used     : Idx;
  a_seen     : Idx;
  irq        : boolean;

  -- register block pending bit
  pending    : boolean;

  -- fetch slice
  s_state    : SliceState;
  s_last     : Idx;
  s_shadow   : Idx;
  walks      : Fifo;

  -- payload mover
  m_state    : MoverState;
  m_q        : Fifo;
  m_cur      : Job;

  -- completion reorderer
  c_state    : CplState;
  c_q        : Fifo;
  c_used     : Idx;
  c_old      : Idx;
  c_signal   : Idx;
  c_acks     : Count;
  c_grp      : Fifo;

  link_up    : boolean;
  link_downs : 0..LINK_LOSSES;

-- index arithmetic

function inc(i : Idx) : Idx;
begin
  return (i + 1) % M;
end;

function dist(a : Idx; b : Idx) : 0..M-1;
begin
  return (a + M - b) % M;
end;

function need_event(new_idx : Idx; event : Idx; old : Idx) : boolean;
begin
  return (new_idx + 2 * M - event - 1) % M < dist(new_idx, old);
end;

-- the same decision by walking the indices that the group passed
function need_event_ref(new_idx : Idx; event : Idx; old : Idx) : boolean;
begin
  for k : 0..M-1 do
    if k < dist(new_idx, old) & (old + k) % M = event then
      return true;
    endif;
  endfor;
  return false;
end;

function aring_loc(i : Idx) : Loc;
begin
  if i % NB = 0 then return L_ARING0; else return L_ARING1; endif;
end;

function uring_loc(i : Idx) : Loc;
begin
  if i % NB = 0 then return L_URING0; else return L_URING1; endif;
end;

function pay_loc(b : Buf) : Loc;
begin
  if b = 0 then return L_PAY0; else return L_PAY1; endif;
end;

-- fifo helpers

procedure fifo_push(var f : Fifo; h : Buf; i : Idx; done : boolean);
begin
  assert f.n < NB "fifo overflow";
  f.e[f.n].h := h;
  f.e[f.n].i := i;
  f.e[f.n].done := done;
  f.n := f.n + 1;
end;

procedure fifo_drop(var f : Fifo; k : Slot);
begin
  for j : 0..NB-2 do
    if j >= k & j + 1 < f.n then
      f.e[j] := f.e[j + 1];
    endif;
  endfor;
  f.n := f.n - 1;
  undefine f.e[f.n];
end;

-- memory requests

procedure issue_write(l : Loc; n : Idx; h : Buf; has_h : boolean);
begin
  assert isundefined(wr[l].st) "two writes to one location in flight";
  wr[l].st := WS_PEND;
  wr[l].v.n := n;
  if has_h then wr[l].v.h := h; endif;
end;

procedure issue_read(r : Reader; l : Loc; cnt : Count);
begin
  assert isundefined(rd[r].st) "two reads on one tag";
  rd[r].st := RS_ISSUED;
  rd[r].loc := l;
  rd[r].cnt := cnt;
end;

procedure clear_read(r : Reader);
begin
  undefine rd[r];
end;

-- agent

procedure agent_publish();
begin
  issue_write(L_AIDX, a_avail, 0, false);
  for b : Buf do
    if owner[b] = O_POSTING then owner[b] := O_AVAIL; endif;
  endfor;
  a_state := A_IDX;
end;

procedure agent_next_used();
begin
  if a_used != a_seen then
    issue_read(R_AGENT, uring_loc(a_used), 1);
    a_state := A_UENT;
  else
    a_state := A_IDLE;
  endif;
end;

-- slice

procedure slice_stop_unfetched();
begin
  -- heads left unfetched keep their pending bit
  pending := true;
  s_state := S_IDLE;
end;

procedure slice_avail_idx(a : Idx; second : boolean);
begin
  s_shadow := a;
  if a != s_last then
    if !link_up then
      slice_stop_unfetched();
    else
      assert dist(a, s_last) + walks.n <= NB "more heads than buffers";
      issue_read(R_SLICE, aring_loc(s_last), dist(a, s_last));
      s_state := S_RING;
    endif;
  elsif second then
    s_state := S_IDLE;
  else
    issue_write(L_AEVENT, s_last, 0, false);
    s_state := S_AEV;
  endif;
end;

-- reorderer

procedure cpl_publish();
begin
  issue_write(L_UIDX, c_used, 0, false);
  for k : Slot do
    if k < c_grp.n then owner[c_grp.e[k].h] := O_USED; endif;
  endfor;
  undefine c_grp;
  c_grp.n := 0;
  if CPL_IDX_ACK then
    c_state := C_IDX;
  else
    issue_read(R_CPL, L_UEVENT, 1);
    c_state := C_UEV;
  endif;
end;

procedure cpl_decide(event : Idx);
var
  old : Idx;
begin
  if CPL_OLD_GROUP then old := c_old; else old := c_signal; endif;
  assert c_used != c_old "decision on an empty group";
  -- the reference uses the true group start whatever the design chose
  assert need_event(c_used, event, old) = need_event_ref(c_used, event, c_old)
    "lost or spurious interrupt";
  if need_event(c_used, event, old) then
    irq := true;
    if !CPL_OLD_GROUP then c_signal := c_used; endif;
  endif;
  undefine c_old;
  if CPL_IDX_ACK | isundefined(wr[L_UIDX].st) then
    c_state := C_IDLE;
  else
    c_state := C_DRAIN;
  endif;
end;

-- acknowledgements

procedure deliver_ack(l : Loc);
begin
  switch l
  case L_ARING0, L_ARING1:
    assert a_state = A_RING | !AGENT_RING_ACK "unexpected avail entry ack";
    if AGENT_RING_ACK then a_acks := a_acks - 1; endif;
  case L_AIDX:
    assert a_state = A_IDX "unexpected avail idx ack";
    issue_read(R_AGENT, L_AEVENT, 1);
    a_state := A_AEV;
  case L_UEVENT:
    assert a_state = A_UEV "unexpected used_event ack";
    if AGENT_REREAD then
      issue_read(R_AGENT, L_UIDX, 1);
      a_state := A_UIDX;
    else
      a_state := A_IDLE;
    endif;
  case L_AEVENT:
    assert s_state = S_AEV "unexpected avail_event ack";
    if SLICE_REREAD then
      issue_read(R_SLICE, L_AIDX, 1);
      s_state := S_IDX2;
    else
      s_state := S_IDLE;
    endif;
  case L_PAY0, L_PAY1:
    assert m_state = M_WR | !MOVER_ACK "unexpected payload ack";
    if MOVER_ACK then
      fifo_push(c_q, m_cur.h, m_cur.i, true);
      undefine m_cur;
      m_state := M_IDLE;
    endif;
  case L_URING0, L_URING1:
    assert c_state = C_ENT | !CPL_ENTRY_ACK "unexpected used entry ack";
    if CPL_ENTRY_ACK then c_acks := c_acks - 1; endif;
  case L_UIDX:
    if CPL_IDX_ACK then
      assert c_state = C_IDX "unexpected used idx ack";
      issue_read(R_CPL, L_UEVENT, 1);
      c_state := C_UEV;
    else
      assert c_state = C_UEV | c_state = C_DRAIN "unexpected used idx ack";
      if c_state = C_DRAIN then c_state := C_IDLE; endif;
    endif;
  endswitch;
end;

-- read responses

procedure deliver_read(r : Reader);
var
  v : Val;
  h : Buf;
  i : Idx;
begin
  v := rd[r].v[0];
  switch r
  case R_SLICE:
    switch s_state
    case S_IDX:
      clear_read(r);
      slice_avail_idx(v.n, false);
    case S_IDX2:
      clear_read(r);
      slice_avail_idx(v.n, true);
    case S_RING:
      if !link_up then
        clear_read(r);
        slice_stop_unfetched();
      else
        i := s_last;
        for k : Slot do
          if k < rd[r].cnt then
            v := rd[r].v[k];
            assert v.n = i "slice read an avail entry before it was visible";
            assert owner[v.h] = O_AVAIL "device took a buffer that is not available";
            owner[v.h] := O_DEV;
            fifo_push(walks, v.h, i, false);
            i := inc(i);
          endif;
        endfor;
        s_last := i;
        clear_read(r);
        issue_read(R_SLICE, L_AIDX, 1);
        s_state := S_IDX;
      endif;
    else
      error "slice got a read it does not expect";
    endswitch;

  case R_AGENT:
    switch a_state
    case A_AEV:
      clear_read(r);
      assert a_avail != a_old "doorbell decision on an empty post";
      assert need_event(a_avail, v.n, a_old) = need_event_ref(a_avail, v.n, a_old)
        "wrapping event test disagrees with the index walk";
      if need_event(a_avail, v.n, a_old) then
        pending := true;
      endif;
      undefine a_old;
      a_state := A_IDLE;
    case A_UIDX:
      clear_read(r);
      assert dist(v.n, a_used) <= NB "used idx ran ahead of the driver";
      a_seen := v.n;
      agent_next_used();
    case A_UENT:
      clear_read(r);
      assert v.n = a_used "driver read a used entry before it was visible";
      assert v.h = a_ring[a_used % NB] "used ring out of avail order";
      assert owner[v.h] = O_USED "used entry for a buffer the device still holds";
      issue_read(R_AGENT, pay_loc(v.h), 1);
      a_state := A_PAY;
    case A_PAY:
      h := a_ring[a_used % NB];
      clear_read(r);
      assert v.n = gen[h] "driver read payload before it was visible";
      owner[h] := O_DRV;
      a_used := inc(a_used);
      if a_used != a_seen then
        agent_next_used();
      else
        issue_write(L_UEVENT, a_used, 0, false);
        a_state := A_UEV;
      endif;
    else
      error "agent got a read it does not expect";
    endswitch;

  case R_CPL:
    assert c_state = C_UEV "reorderer got a read it does not expect";
    clear_read(r);
    cpl_decide(v.n);
  endswitch;
end;

------------------------------------------------------------------------
-- host-memory emulator

ruleset l : Loc do
  rule "write becomes visible"
    !isundefined(wr[l].st) & wr[l].st = WS_PEND
  ==>
  begin
    mem[l].n := wr[l].v.n;
    if !isundefined(wr[l].v.h) then mem[l].h := wr[l].v.h; endif;
    wr[l].st := WS_VIS;
  end;

  rule "write acknowledged"
    !isundefined(wr[l].st) & wr[l].st = WS_VIS
  ==>
  begin
    undefine wr[l];
    deliver_ack(l);
  end;
endruleset;

ruleset r : Reader do
  rule "read samples memory"
    !isundefined(rd[r].st) & rd[r].st = RS_ISSUED
  ==>
  var
    l : Loc;
  begin
    l := rd[r].loc;
    if l = L_ARING0 | l = L_ARING1 then
      -- one request covers cnt consecutive ring slots
      for k : Slot do
        if k < rd[r].cnt then
          rd[r].v[k] := mem[aring_loc((s_last + k) % M)];
        endif;
      endfor;
    else
      rd[r].v[0] := mem[l];
    endif;
    rd[r].st := RS_SAMPLED;
  end;

  rule "read returns"
    !isundefined(rd[r].st) & rd[r].st = RS_SAMPLED
  ==>
  begin
    deliver_read(r);
  end;
endruleset;

------------------------------------------------------------------------
-- reposting agent

ruleset b : Buf do
  rule "agent posts a buffer"
    (a_state = A_IDLE | a_state = A_RING) & owner[b] = O_DRV
  ==>
  begin
    if a_state = A_IDLE then
      a_old := a_avail;
      a_acks := 0;
    endif;
    gen[b] := 1 - gen[b];
    owner[b] := O_POSTING;
    a_ring[a_avail % NB] := b;
    issue_write(aring_loc(a_avail), a_avail, b, true);
    a_acks := a_acks + 1;
    a_avail := inc(a_avail);
    if AGENT_RING_ACK then
      a_state := A_RING;
    else
      a_acks := 0;
      agent_publish();
    endif;
  end;
endruleset;

rule "agent publishes avail idx"
  a_state = A_RING & a_acks = 0
==>
begin
  undefine a_acks;
  agent_publish();
end;

rule "agent takes an interrupt"
  a_state = A_IDLE & irq
==>
begin
  irq := false;
  issue_read(R_AGENT, L_UIDX, 1);
  a_state := A_UIDX;
end;

------------------------------------------------------------------------
-- fetch slice

rule "slice takes a pending queue"
  s_state = S_IDLE & pending & link_up
==>
begin
  pending := false;
  issue_read(R_SLICE, L_AIDX, 1);
  s_state := S_IDX;
end;

ruleset k : Slot do
  rule "descriptor read returns"
    k < walks.n & !walks.e[k].done
  ==>
  begin
    walks.e[k].done := true;
  end;

  rule "slice hands a walk to the mover"
    k < walks.n & walks.e[k].done & m_q.n < NB &
    (k = 0 | !SLICE_ORDER)
  ==>
  begin
    fifo_push(m_q, walks.e[k].h, walks.e[k].i, true);
    fifo_drop(walks, k);
  end;
endruleset;

------------------------------------------------------------------------
-- payload mover, RX: a whole frame is written into the head buffer

rule "mover writes a frame"
  m_state = M_IDLE & m_q.n > 0 & link_up
==>
begin
  m_cur := m_q.e[0];
  fifo_drop(m_q, 0);
  assert owner[m_cur.h] = O_DEV "device wrote a buffer it does not own";
  issue_write(pay_loc(m_cur.h), gen[m_cur.h], 0, false);
  if MOVER_ACK then
    m_state := M_WR;
  else
    fifo_push(c_q, m_cur.h, m_cur.i, true);
    undefine m_cur;
  endif;
end;

------------------------------------------------------------------------
-- completion reorderer

ruleset g : 1..NB do
  rule "reorderer writes a group of used entries"
    c_state = C_IDLE & c_q.n >= g
  ==>
  begin
    c_old := c_used;
    c_acks := 0;
    for k : Slot do
      if k < g then
        assert owner[c_q.e[0].h] = O_DEV "used entry for a buffer the device does not hold";
        assert c_q.e[0].i = c_used "completion out of sequence";
        issue_write(uring_loc(c_used), c_used, c_q.e[0].h, true);
        fifo_push(c_grp, c_q.e[0].h, c_q.e[0].i, true);
        c_acks := c_acks + 1;
        c_used := inc(c_used);
        fifo_drop(c_q, 0);
      endif;
    endfor;
    if CPL_ENTRY_ACK then
      c_state := C_ENT;
    else
      undefine c_acks;
      cpl_publish();
    endif;
  end;
endruleset;

rule "reorderer publishes used idx"
  c_state = C_ENT & c_acks = 0
==>
begin
  undefine c_acks;
  cpl_publish();
end;

------------------------------------------------------------------------
-- link loss

-- The number of losses is bounded so that a state with nothing left to
-- do is a deadlock and not a state where only the link can still toggle.
rule "link goes down"
  link_up & link_downs < LINK_LOSSES
==>
begin
  link_up := false;
  link_downs := link_downs + 1;
end;

rule "link comes back"
  !link_up
==>
begin
  link_up := true;
end;

-- Held RX heads are the newest run in avail order, so last_avail_idx
-- moves back to the oldest of them and the queue is made pending again.
rule "slice rolls back held heads"
  !link_up & s_state = S_IDLE & (walks.n > 0 | m_q.n > 0) &
  forall k : Slot do k < walks.n -> walks.e[k].done endforall
==>
var
  held : Count;
  first : Idx;
begin
  held := walks.n + m_q.n;
  if m_q.n > 0 then first := m_q.e[0].i; else first := walks.e[0].i; endif;
  assert dist(s_last, first) = held "held heads are not the newest run";
  for k : Slot do
    if k < m_q.n then owner[m_q.e[k].h] := O_AVAIL; endif;
    if k < walks.n then owner[walks.e[k].h] := O_AVAIL; endif;
  endfor;
  undefine m_q;
  m_q.n := 0;
  undefine walks;
  walks.n := 0;
  s_last := first;
  if LINK_REPEND then pending := true; endif;
end;

------------------------------------------------------------------------

startstate
begin
  for l : Loc do
    mem[l].n := 0;
    undefine mem[l].h;
  endfor;
  -- ring slots look written one lap earlier, so a stale read is seen
  for s : Slot do
    mem[aring_loc(s)].n := s + NB;
    mem[aring_loc(s)].h := s;
    mem[uring_loc(s)].n := s + NB;
    mem[uring_loc(s)].h := s;
  endfor;
  undefine wr;
  undefine rd;

  for b : Buf do
    owner[b] := O_DRV;
    gen[b] := 0;
  endfor;

  a_state := A_IDLE;
  a_avail := 0;
  undefine a_old;
  undefine a_acks;
  for s : Slot do a_ring[s] := 0; endfor;
  a_used := 0;
  a_seen := 0;
  irq := false;

  pending := false;

  s_state := S_IDLE;
  s_last := 0;
  s_shadow := 0;
  undefine walks;
  walks.n := 0;

  m_state := M_IDLE;
  undefine m_q;
  m_q.n := 0;
  undefine m_cur;

  c_state := C_IDLE;
  undefine c_q;
  c_q.n := 0;
  c_used := 0;
  undefine c_old;
  c_signal := 0;
  undefine c_acks;
  undefine c_grp;
  c_grp.n := 0;

  link_up := true;
  link_downs := 0;
end;

------------------------------------------------------------------------
-- properties

invariant "the device holds exactly the buffers in its queues"
  forall b : Buf do
    (owner[b] = O_DEV) =
      ((exists k : Slot do
          (k < walks.n & walks.e[k].h = b) | (k < m_q.n & m_q.e[k].h = b) |
          (k < c_q.n & c_q.e[k].h = b) | (k < c_grp.n & c_grp.e[k].h = b)
        endexists)
       | (!isundefined(m_cur.h) & m_cur.h = b))
  endforall;
