-- Reset handshake between the two sides of a dual-clock FIFO, one clock
-- edge per step, with each side's reset asserted and released at any step.
--
-- Each side keeps a chain alive[0..2] that says the peer is out of reset.
-- Only alive[0] is cleared by the peer's reset, and it is set again only
-- once the chain behind it is low, so a pulse of any length is caught. The
-- side clears its pointers while alive[2] is low. Its flag done, cleared
-- by either reset, is set on an edge that sees the whole chain low, so it
-- tells the peer that this side has cleared since the peer's last reset
-- and has no earlier high of alive left in flight. A side is open while
-- alive[2] and the peer's done (through two flops) are high, and its
-- pointer synchronizer is held clear while it is not open.

const
  PTR_STAGES  : 4;     -- pointer synchronizer, stages
  ALIVE_DEPTH : 3;     -- stages of the alive chain
  RESETS      : 2;     -- resets of each side after the first
  WAIT_DONE   : true;  -- open only once the peer's done is seen

type
  Side  : 0..1;
  Epoch : 0..RESETS;
  Stage : 0..PTR_STAGES-1;
  Link  : 0..ALIVE_DEPTH-1;

  -- a pointer: zero, two values one Gray step apart, or a mix of bits
  PVal  : enum { PZ, P1, P2, PG };
  Entry : record v : PVal; ep : Epoch; end;

  SideState : record
    rst        : boolean;
    far_due    : boolean;  -- the reset has yet to reach the peer's alive[0] and this done
    skew_seen  : 0..1;     -- peer edges since the reset reached only part of its loads
    left       : 0..RESETS;

    alive      : array [Link] of boolean;
    alive_hit  : boolean;  -- alive[0] was cleared since this side's last edge
    done       : boolean;
    done_moved : boolean;  -- changed since the peer's last edge
    done_s     : array [0..1] of boolean;  -- the peer's done
    done_held  : boolean;  -- the peer's done has been seen since this side last cleared
    ptr        : PVal;
    unsettled  : 0..2;     -- samples of ptr by the peer that may be a mix
    pipe       : array [Stage] of Entry;

    -- ghosts
    epoch        : Epoch;   -- resets of this side so far
    window       : boolean; -- the peer was reset and this side has not seen it
    peer_cleared : boolean; -- the peer has cleared since this side's last reset
  end;

var
  s : array [Side] of SideState;

function is_clear(i : Side) : boolean;
begin
  return s[i].rst | !s[i].alive[ALIVE_DEPTH-1];
end;

function is_open(i : Side) : boolean;
begin
  return !s[i].rst & s[i].alive[ALIVE_DEPTH-1] & (!WAIT_DONE | s[i].done_held);
end;

procedure clear_pipe(i : Side);
begin
  for k : Stage do
    s[i].pipe[k].v  := PZ;
    s[i].pipe[k].ep := 0;
  end;
end;

procedure zero_ptr(i : Side);
begin
  if s[i].ptr != PZ then
    s[i].unsettled := 2;
  end;
  s[i].ptr := PZ;
end;

-- the reset's loads on the peer's side: its alive[0] and this side's done
procedure far_clear(i : Side);
var j : Side;
begin
  j := 1 - i;
  if s[j].alive[0] then
    s[j].alive_hit := true;
  end;
  s[j].alive[0] := false;
  s[i].done_moved := s[i].done_moved | s[i].done;
  s[i].done := false;
  s[j].done_moved := s[j].done_moved | s[j].done;
  s[j].done := false;
  s[i].far_due := false;
end;

startstate
begin
  for i : Side do
    s[i].rst        := true;
    s[i].far_due    := false;
    s[i].skew_seen  := 0;
    s[i].left       := RESETS;
    for k : Link do
      s[i].alive[k] := false;
    end;
    s[i].alive_hit  := false;
    s[i].done       := false;
    s[i].done_moved := false;
    s[i].done_s[0]  := false;
    s[i].done_s[1]  := false;
    s[i].done_held  := false;
    s[i].ptr        := PZ;
    s[i].unsettled  := 0;
    clear_pipe(i);
    s[i].epoch        := 0;
    s[i].window       := false;
    s[i].peer_cleared := true;
  end;
end;

ruleset i : Side do

  -- The reset clears this side's flops at once, and the peer sees the
  -- pointer bits as a mix for up to two samples. It reaches the peer's
  -- alive[0] and the two done flags before or after that, with at most
  -- one peer edge in between, because the skew of the reset net is below
  -- every clock period.
  ruleset far_first : boolean do
    rule "reset asserted"
      !s[i].rst & s[i].left > 0
    ==>
    var j : Side;
    begin
      j := 1 - i;
      s[i].rst       := true;
      s[i].skew_seen := 0;
      s[i].left      := s[i].left - 1;
      for k : Link do
        s[i].alive[k] := false;
      end;
      s[i].alive_hit := false;
      s[i].done_s[0] := false;
      s[i].done_s[1] := false;
      s[i].done_held := false;
      zero_ptr(i);
      clear_pipe(i);
      s[i].far_due := true;
      if far_first then
        far_clear(i);
      end;
      s[i].epoch        := s[i].epoch + 1;
      s[i].peer_cleared := false;
      s[j].window       := true;
      s[j].peer_cleared := true;
    end;
  end;

  rule "reset reaches the peer"
    s[i].far_due
  ==>
  begin
    far_clear(i);
  end;

  -- the clock may be stopped through the whole reset
  rule "reset released"
    s[i].rst & !s[i].far_due
  ==>
  begin
    s[i].rst := false;
  end;

  rule "transfer"
    is_open(i)
  ==>
  begin
    if s[i].ptr = P1 then
      s[i].ptr := P2;
    else
      s[i].ptr := P1;
    end;
  end;

  ruleset late_alive : boolean; late_done : boolean do
    rule "clock edge"
      !s[i].rst & !(s[1-i].far_due & s[1-i].skew_seen = 1)
    ==>
    var j : Side;
        clear_now : boolean;
        closed : boolean;
        peer_held : boolean;
        chain_low : boolean;
        top_alive : boolean;
        second_low : boolean;
    begin
      j := 1 - i;
      if s[j].far_due then
        s[j].skew_seen := 1;
      end;
      clear_now := is_clear(i);
      closed := !is_open(i);
      peer_held := s[j].rst & !s[j].far_due;
      top_alive := s[i].alive[ALIVE_DEPTH-1];
      chain_low := true;
      for k : Link do
        chain_low := chain_low & !s[i].alive[k];
      end;

      -- alive chain; alive[1] may still catch the value alive[0] had before
      -- its clear, and alive[0] is set again only once the chain behind it
      -- is low
      second_low := !s[i].alive[1];
      for k := ALIVE_DEPTH-1 to 2 by -1 do
        s[i].alive[k] := s[i].alive[k-1];
      end;
      if s[i].alive_hit & late_alive then
        s[i].alive[1] := true;
      else
        s[i].alive[1] := s[i].alive[0];
      end;
      s[i].alive_hit := false;
      s[i].alive[0] := !peer_held & (s[i].alive[0] | (second_low & !top_alive));

      -- the peer's done, held until the side clears
      s[i].done_held := !clear_now & (s[i].done_held | s[i].done_s[1]);
      s[i].done_s[1] := s[i].done_s[0];
      if s[j].done_moved & late_done then
        s[i].done_s[0] := !s[j].done;
      else
        s[i].done_s[0] := s[j].done;
      end;
      s[j].done_moved := false;

      -- pointer synchronizer
      for k := PTR_STAGES-1 to 1 by -1 do
        s[i].pipe[k] := s[i].pipe[k-1];
      end;
      if s[j].unsettled > 0 then
        s[i].pipe[0].v  := PG;
        s[i].pipe[0].ep := 0;
        s[j].unsettled  := s[j].unsettled - 1;
      elsif s[j].ptr = PZ then
        s[i].pipe[0].v  := PZ;
        s[i].pipe[0].ep := 0;
      else
        s[i].pipe[0].v  := s[j].ptr;
        s[i].pipe[0].ep := s[j].epoch;
      end;

      -- synchronous clear; done is held low while the peer's reset is on it
      if closed then
        clear_pipe(i);
      end;
      if clear_now then
        zero_ptr(i);
        s[j].peer_cleared := true;
        if !s[i].done & !peer_held & chain_low then
          s[i].done := true;
          s[i].done_moved := true;
        end;
      end;
      if !s[i].alive[ALIVE_DEPTH-1] then
        s[i].window := false;
      end;
    end;
  end;

end;

invariant "garbage pointer used"
  forall i : Side do
    is_open(i) -> s[i].pipe[PTR_STAGES-1].v != PG
  end;

invariant "pointer of an old session used"
  forall i : Side do
    (is_open(i) & !s[i].window)
      -> (s[i].pipe[PTR_STAGES-1].v = PZ | s[i].pipe[PTR_STAGES-1].ep = s[1-i].epoch)
  end;

invariant "open while the peer clears a pointer"
  forall i : Side do
    (is_open(i) & !s[i].window) -> !(is_clear(1-i) & s[1-i].ptr != PZ)
  end;

invariant "opened before the peer cleared"
  forall i : Side do
    is_open(i) -> s[i].peer_cleared
  end;

liveness "both sides open"
  is_open(0) & is_open(1) & !s[0].window & !s[1].window;
