-- Reset handshake between the two sides of a dual-clock FIFO, one clock
-- edge per step, with each side's reset asserted and released at any step.

const
  PTR_STAGES     : 4;      -- pointer synchronizer, stages
  LAG            : 1;      -- extra edges a synchronizer may take for a change
  RESETS         : 2;      -- resets of each side after the first
  UP_WAITS_ACK   : true;   -- up is set only once the peer's ack is seen
  OPEN_WAITS_ACK : true;   -- open only while the peer's ack is seen low
  PROBE          : false;  -- after a reset, an ack already high is made to fall first
  HOLD           : 0;      -- earlier edges that must also see the peer ready
  CLEAR_PIPE     : true;   -- pointer synchronizer cleared with the side

type
  Side  : 0..1;
  Epoch : 0..RESETS;
  Stage : 0..PTR_STAGES-1;

  -- a pointer: zero, two values one Gray step apart, or a mix of bits
  PVal  : enum { PZ, P1, P2, PG };
  Phase : enum { FRESH, PROBING, DOWN, UP };
  Entry : record v : PVal; ep : Epoch; end;

  SideState : record
    rst       : boolean;
    partial   : boolean;   -- the reset has cleared one of up and ack so far
    skew_seen : 0..1;      -- peer edges since the partial clear
    left      : 0..RESETS;
    phase     : Phase;
    fill      : 0..2;      -- edges since the reset, until the synchronizers hold samples
    up        : boolean;
    ack       : boolean;
    up_moved  : boolean;   -- up changed since the peer's last edge
    ack_moved : boolean;
    up_s      : array [0..1] of boolean;
    held      : 0..HOLD;    -- edges the peer was seen up and not acking
    ack_s     : array [0..1] of boolean;
    up_lag    : 0..LAG;
    ack_lag   : 0..LAG;
    ptr       : PVal;
    unsettled : 0..2;      -- samples of ptr by the peer that may be a mix
    pipe      : array [Stage] of Entry;

    -- ghosts
    epoch        : Epoch;  -- resets of this side so far
    window       : boolean; -- the peer was reset and this side has not seen it down
    peer_cleared : boolean; -- the peer has cleared since this side's last reset
  end;

var
  s : array [Side] of SideState;

function is_clear(i : Side) : boolean;
begin
  return s[i].rst | s[i].phase != UP | s[i].ack;
end;

function is_open(i : Side) : boolean;
begin
  return !s[i].rst & s[i].phase = UP & !s[i].ack & s[i].up_s[1]
         & s[i].held = HOLD
         & (!OPEN_WAITS_ACK | !s[i].ack_s[1]);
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

startstate
begin
  for i : Side do
    s[i].rst          := true;
    s[i].partial      := false;
    s[i].skew_seen    := 0;
    s[i].left         := RESETS;
    s[i].phase        := FRESH;
    s[i].fill         := 0;
    s[i].up           := false;
    s[i].ack          := false;
    s[i].up_moved     := false;
    s[i].ack_moved    := false;
    s[i].up_s[0]      := false;
    s[i].up_s[1]      := false;
    s[i].held         := 0;
    s[i].ack_s[0]     := false;
    s[i].ack_s[1]     := false;
    s[i].up_lag       := 0;
    s[i].ack_lag      := 0;
    s[i].ptr          := PZ;
    s[i].unsettled    := 0;
    clear_pipe(i);
    s[i].epoch        := 0;
    s[i].window       := false;
    s[i].peer_cleared := true;
  end;
end;

ruleset i : Side do

  -- The reset clears the pointer at once, and the peer sees its bits as a
  -- mix for up to two samples. It reaches up and ack in either order, with
  -- at most one peer edge in between, because the skew of the reset net is
  -- below every clock period.
  ruleset up_first : boolean do
    rule "reset asserted"
      !s[i].rst & s[i].left > 0
    ==>
    var j : Side;
    begin
      j := 1 - i;
      s[i].rst       := true;
      s[i].partial   := true;
      s[i].skew_seen := 0;
      s[i].left      := s[i].left - 1;
      s[i].phase     := FRESH;
      s[i].fill      := 0;
      if up_first then
        s[i].up_moved := s[i].up_moved | s[i].up;
        s[i].up := false;
      else
        s[i].ack_moved := s[i].ack_moved | s[i].ack;
        s[i].ack := false;
      end;
      s[i].up_s[0]  := false;
      s[i].up_s[1]  := false;
      s[i].held     := 0;
      s[i].ack_s[0] := false;
      s[i].ack_s[1] := false;
      s[i].up_lag   := 0;
      s[i].ack_lag  := 0;
      zero_ptr(i);
      clear_pipe(i);
      s[i].epoch        := s[i].epoch + 1;
      s[i].peer_cleared := false;
      s[j].window       := true;
      s[j].peer_cleared := true;
    end;
  end;

  rule "reset reaches the rest"
    s[i].partial
  ==>
  begin
    s[i].partial   := false;
    s[i].up_moved  := s[i].up_moved | s[i].up;
    s[i].ack_moved := s[i].ack_moved | s[i].ack;
    s[i].up        := false;
    s[i].ack       := false;
  end;

  -- the clock may be stopped through the whole reset
  rule "reset released"
    s[i].rst & !s[i].partial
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

  -- one clock edge of side i; keep_up and keep_ack pick a late capture
  ruleset keep_up : boolean; keep_ack : boolean do
    rule "clock edge"
      !s[i].rst & !(s[1-i].partial & s[1-i].skew_seen = 1)
    ==>
    var j : Side;
        clear_now : boolean;
        new_up : boolean;
        new_phase : Phase;
        new_ack : boolean;
    begin
      j := 1 - i;
      if s[j].partial then
        s[j].skew_seen := 1;
      end;
      clear_now := is_clear(i);
      new_ack := !s[i].up_s[1];
      new_phase := s[i].phase;
      switch s[i].phase
      case FRESH:
        if s[i].fill < 2 then
          s[i].fill := s[i].fill + 1;
        elsif s[i].ack_s[1] & PROBE then
          new_phase := PROBING;
        elsif s[i].ack_s[1] | !UP_WAITS_ACK then
          new_phase := UP;
        else
          new_phase := DOWN;
        end;
      case PROBING:
        if !s[i].ack_s[1] then
          new_phase := DOWN;
        end;
      case DOWN:
        if s[i].ack_s[1] | !UP_WAITS_ACK then
          new_phase := UP;
        end;
      else
      end;
      new_up := (new_phase = PROBING | new_phase = UP);

      -- synchronizers of the peer's up and ack
      if !(s[i].up_s[1] & !s[i].ack_s[1]) then
        s[i].held := 0;
      elsif s[i].held < HOLD then
        s[i].held := s[i].held + 1;
      end;
      s[i].up_s[1] := s[i].up_s[0];
      if s[j].up_moved & keep_up & s[i].up_lag < LAG then
        s[i].up_lag := s[i].up_lag + 1;
      else
        s[i].up_s[0] := s[j].up;
        s[i].up_lag  := 0;
      end;

      s[i].ack_s[1] := s[i].ack_s[0];
      if s[j].ack_moved & keep_ack & s[i].ack_lag < LAG then
        s[i].ack_lag := s[i].ack_lag + 1;
      else
        s[i].ack_s[0] := s[j].ack;
        s[i].ack_lag  := 0;
      end;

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

      -- synchronous clear
      if clear_now then
        zero_ptr(i);
        if CLEAR_PIPE then
          clear_pipe(i);
        end;
        s[j].peer_cleared := true;
      end;
      if !s[i].up_s[1] then
        s[i].window := false;
      end;

      s[j].up_moved  := false;
      s[j].ack_moved := false;
      s[i].up_moved  := s[i].up_moved | (s[i].up != new_up);
      s[i].ack_moved := s[i].ack_moved | (s[i].ack != new_ack);
      s[i].phase := new_phase;
      s[i].up    := new_up;
      s[i].ack   := new_ack;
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

-- The peer may still be held clear while this side opens (it can see
-- the ack of the peer's last incarnation fall), which is safe only while
-- the peer's pointer is already zero.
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
