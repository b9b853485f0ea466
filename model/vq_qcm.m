-- Cycle model of the queue-context read-modify-write pipeline, two banks
-- (even and odd queues), three clients, round-robin per bank.

const
  CLIENTS  : 3;        -- 0 regs, 1 a fetch slice, 2 a reorderer
  QUEUES   : 3;        -- 0 and 2 share bank 0, 1 is in bank 1
  DEPTH    : 5;        -- stages after issue: read, correct, apply, encode, write
  WAIT_MAX : 17;       -- edges a presented operation may go unaccepted
  WATCH    : 2;        -- the client whose wait is counted

  -- design rules, each false in one mutant run
  HAZARD_WRITE : true; -- the writing stage is in the in-flight table
  HAZARD       : true; -- in-flight table checked at issue
  ARBITER      : 2;    -- 2 sticky round robin, 1 plain round robin,
                       -- 0 fixed priority with client 0 first
  INIT_GATE    : true; -- no client accepted before the sweep is done

type
  Client : 0..CLIENTS-1;
  Queue  : 0..QUEUES-1;
  Bank   : 0..1;
  Stage  : 1..DEPTH;
  Bit    : 0..1;

  QState : enum { QS_DISABLED, QS_ENABLED, QS_STOPPING };

  Entry : record
            last  : Bit;       -- last_avail_idx, reduced
            used  : Bit;       -- used idx, reduced
            state : QState;
          end;

  -- Each client changes its own field, so a lost or misplaced update
  -- always leaves a visible difference: regs steps the state, the slice
  -- flips last_avail_idx and the reorderer flips used idx.
  Request : record
              q     : Queue;
            end;

  Flight : record
             c     : Client;
             q     : Queue;
             data  : Entry;    -- as read, then as applied, queue 0 only
           end;

var
  -- Only queue 0 carries data. The others only load the pipeline, and
  -- every queue is treated alike, so queue 0 stands for each of them.
  mem      : Entry;
  written  : array [Queue] of boolean;
  pipe     : array [Bank] of array [Stage] of Flight;
  rr       : array [Bank] of Client;     -- first client searched
  sweep    : array [Bank] of 0..QUEUES;
  req      : array [Client] of Request;
  spec     : Entry;
  wait     : 0..WAIT_MAX;

function bank_of(q : Queue) : Bank;
begin
  return q % 2;
end;

function init_done() : boolean;
begin
  return sweep[0] = QUEUES & sweep[1] = QUEUES;
end;

function apply(e : Entry; c : Client) : Entry;
var
  r : Entry;
begin
  r := e;
  switch c
  case 0:
    switch e.state
    case QS_DISABLED: r.state := QS_ENABLED;
    case QS_ENABLED:  r.state := QS_STOPPING;
    case QS_STOPPING: r.state := QS_DISABLED;
    endswitch;
  case 1:
    r.last := 1 - e.last;
  case 2:
    r.used := 1 - e.used;
  endswitch;
  return r;
end;

function in_flight(b : Bank; q : Queue) : boolean;
begin
  for s : Stage do
    if !isundefined(pipe[b][s].q) & pipe[b][s].q = q &
       (s < DEPTH | HAZARD_WRITE) then
      return true;
    endif;
  endfor;
  return false;
end;

function busy(b : Bank; q : Queue) : boolean;
begin
  for s : Stage do
    if !isundefined(pipe[b][s].q) & pipe[b][s].q = q then
      return true;
    endif;
  endfor;
  return false;
end;

function eligible(c : Client; b : Bank) : boolean;
begin
  return !isundefined(req[c].q) & bank_of(req[c].q) = b &
         (init_done() | !INIT_GATE) &
         (!HAZARD | !in_flight(b, req[c].q));
end;

------------------------------------------------------------------------
-- client side, between clock edges

ruleset c : Client; q : Queue do
  rule "client presents an operation"
    isundefined(req[c].q)
  ==>
  begin
    req[c].q := q;
  end;
endruleset;

------------------------------------------------------------------------
-- one core clock edge

rule "clock"
  true
==>
var
  grant   : array [Bank] of Client;
  granted : array [Bank] of boolean;
  f       : Flight;
  n       : 0..CLIENTS;
  w       : Entry;
  wq      : Queue;
  wrote   : array [Bank] of boolean;
begin
  -- Arbitration searches the eligible clients from the pointer. The
  -- pointer stays on a client that asks for this bank and is blocked by
  -- the in-flight table, so that it wins when its queue is written. A
  -- pointer that simply follows the last grant lets another client's
  -- grant on a different queue of the bank push a blocked client back
  -- every time, and that client starves.
  for b : Bank do
    granted[b] := false;
    for k : Client do
      if ARBITER = 0 then
        n := k;
      else
        n := (rr[b] + k) % CLIENTS;
      endif;
      if !granted[b] & eligible(n, b) then
        granted[b] := true;
        grant[b] := n;
      endif;
    endfor;
  endfor;

  -- results return in issue order, so never two in one cycle
  if !isundefined(pipe[0][DEPTH].q) & !isundefined(pipe[1][DEPTH].q) then
    assert pipe[0][DEPTH].c != pipe[1][DEPTH].c "two results for one client in a cycle";
  endif;

  -- write stage and result
  for b : Bank do
    wrote[b] := false;
    if !isundefined(pipe[b][DEPTH].q) then
      f := pipe[b][DEPTH];
      -- no later operation on this queue was accepted, so spec is its result
      if f.q = 0 then
        assert f.data = spec "lost update: written entry differs from the sequential result";
      endif;
      wrote[b] := true;
      wq := f.q;
      w := f.data;
    endif;

    -- read issued in this cycle, sampled before this edge's write
    if granted[b] then
      undefine f;
      f.c := grant[b];
      f.q := req[grant[b]].q;
      assert !(wrote[b] & wq = f.q) "read of the address written in the same cycle";
      assert written[f.q] "read of an entry before the sweep wrote it";
      if f.q = 0 then
        f.data := mem;
        spec := apply(spec, f.c);
      endif;
    endif;

    if wrote[b] & wq = 0 then
      mem := w;
    endif;

    -- initialisation sweep writes encoded zero, one entry per bank per cycle
    if sweep[b] < QUEUES then
      assert !wrote[b] "sweep and pipeline write in one cycle";
      if sweep[b] = 0 then
        mem.last := 0;
        mem.used := 0;
        mem.state := QS_DISABLED;
      endif;
      written[sweep[b]] := true;
      sweep[b] := sweep[b] + 1;
      while sweep[b] < QUEUES & bank_of(sweep[b]) != b do
        sweep[b] := sweep[b] + 1;
      endwhile;
    endif;

    -- shift, correct and apply
    for s := DEPTH to 2 by -1 do
      pipe[b][s] := pipe[b][s - 1];
    endfor;
    undefine pipe[b][1];
    if !isundefined(pipe[b][3].q) & pipe[b][3].q = 0 then
      pipe[b][3].data := apply(pipe[b][3].data, pipe[b][3].c);
    endif;
    if granted[b] then
      pipe[b][1] := f;
      if ARBITER = 1 |
         grant[b] = rr[b] | isundefined(req[rr[b]].q) | bank_of(req[rr[b]].q) != b then
        rr[b] := (grant[b] + 1) % CLIENTS;
      endif;
      undefine req[grant[b]];
    endif;
  endfor;

  -- Only one client's wait is counted, to keep the state space small.
  -- Arbitration treats every client alike and every pointer position is
  -- reached, so its bound holds for each client.
  if !isundefined(req[WATCH].q) then
    assert wait < WAIT_MAX "client starved";
    wait := wait + 1;
  else
    wait := 0;
  endif;
end;

------------------------------------------------------------------------

startstate
begin
  -- SRAM content is undefined after power-up
  undefine mem;
  for q : Queue do
    written[q] := false;
  endfor;
  spec.last := 0;
  spec.used := 0;
  spec.state := QS_DISABLED;
  undefine pipe;
  for b : Bank do
    rr[b] := 0;
    sweep[b] := b;
  endfor;
  undefine req;
  wait := 0;
end;

-- the stored entry matches the sequential result once nothing is in flight
invariant "idle entry equals the sequential result"
  (init_done() & !busy(0, 0)) ->
    (mem.last = spec.last & mem.used = spec.used & mem.state = spec.state);
