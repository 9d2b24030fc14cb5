-- Repair handshake over the sideband

const
  FLITS : 8;

  -- N is the next flit to arrive plus FLIT_LEAD
  FLIT_LEAD : 1;

  SB_DEPTH : 3;
  STREAM_DEPTH : 3;
  MAPS : 3;
  MAX_FRAMES : 2;

  -- A sideband message is delivered before the stream passes its flit number
  -- by more than STALE flits. Without this bound the modulo flit numbers
  -- would alias, which the 16-bit numbers never do in practice.
  STALE : 4;

  -- Set to false to let the partner switch at flit N without waiting for
  -- REPAIR_CONF.
  HOLD : true;

  -- Idle entry rules beyond the interface's wording. Set one to false for
  -- the wording alone: an open proposal then closes only at flit N, an AM
  -- before IDLE_ENTER is unexpected, and a late REPAIR_NACK in idle is refused.
  IDLE_CLOSES_PROPOSAL : true;
  STOP_ON_AM : true;
  LATE_NACK_IN_IDLE : true;

  -- Set to false to let any REPAIR_NACK close the open proposal, whatever its
  -- flit number.
  MATCH_ANSWERS : true;

  -- Partner rules. Set to false to let the partner acknowledge a proposal
  -- after it has sent IDLE_ENTER, or stop early at flit N of a proposal it
  -- has acknowledged.
  NACK_AFTER_IDLE_ENTER : true;
  NO_STOP_AT_ACKED_N : true;

type
  Flit : 0..FLITS-1;
  MapId : 0..MAPS-1;

  Opcode : enum {
    REPAIR_PROP, REPAIR_CONF, IDLE_ACK, ALIGN_REQ, ALIGN_DONE,
    REPAIR_ACK, REPAIR_NACK, IDLE_ENTER, IDLE_EXIT, ALIGN_START
  };
  Message : record
    op : Opcode;
    n : Flit;
    map : MapId;
  end;
  Channel : record
    count : 0..SB_DEPTH;
    slot : array [0..SB_DEPTH-1] of Message;
  end;

  Kind : enum { FLIT, AM, SDM };
  Entry : record
    kind : Kind;
    n : Flit;
    map : MapId;
  end;
  Stream : record
    count : 0..STREAM_DEPTH;
    slot : array [0..STREAM_DEPTH-1] of Entry;
  end;

  ReceiverState : enum { R_IDLE, R_OPEN, R_ACKED, R_HOLD, R_HOLD_CONF, R_RESUME };
  PartnerState : enum { P_IDLE, P_ACKED, P_CONFD, P_HOLD, P_HOLD_CONFD, P_SDM_SENT, P_SWITCHED };

  ReceiverLink : enum { RL_DATA, RL_STOPPING, RL_STOPPED, RL_IDLE, RL_ALIGNING, RL_ALIGNED };
  PartnerLink : enum { PL_DATA, PL_ENTERING, PL_STOPPED, PL_IDLE, PL_EXITED, PL_ALIGNING, PL_RESTART };

var
  tx : Channel;
  rx : Channel;
  stream : Stream;

  r_link : ReceiverLink;
  r_stop : Flit;
  r_state : ReceiverState;
  r_flit : Flit;
  r_map : MapId;
  r_n : Flit;
  r_new : MapId;
  r_conf_pending : boolean;
  r_conf_n : Flit;

  p_link : PartnerLink;
  p_stop : Flit;
  p_state : PartnerState;
  p_flit : Flit;
  p_map : MapId;
  p_n : Flit;
  p_new : MapId;
  p_frames : 0..MAX_FRAMES;

  -- Ghost state for the checks, not part of either side
  g_acked : boolean;
  g_nacks_owed : 0..SB_DEPTH+2;

-- Flit arithmetic

function next_flit(f : Flit) : Flit;
begin
  return (f + 1) % FLITS;
end;

function ahead(a : Flit; b : Flit) : Flit;
begin
  return (a + FLITS - b) % FLITS;
end;

function numbered(op : Opcode) : boolean;
begin
  return op = REPAIR_PROP | op = REPAIR_CONF | op = REPAIR_ACK | op = REPAIR_NACK;
end;

function fresh(c : Channel; f : Flit) : boolean;
begin
  for i : 0..SB_DEPTH-1 do
    if i < c.count & numbered(c.slot[i].op) & ahead(f, c.slot[i].n) = STALE + 1 then
      return false;
    endif;
  endfor;
  return true;
end;

function holds_repair_message(c : Channel) : boolean;
begin
  for i : 0..SB_DEPTH-1 do
    if i < c.count & numbered(c.slot[i].op) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Channel operations

procedure send(var c : Channel; op : Opcode; n : Flit; map : MapId);
begin
  assert c.count < SB_DEPTH "sideband channel overflow";
  c.slot[c.count].op := op;
  c.slot[c.count].n := n;
  c.slot[c.count].map := map;
  c.count := c.count + 1;
end;

procedure signal(var c : Channel; op : Opcode);
begin
  assert c.count < SB_DEPTH "sideband channel overflow";
  c.slot[c.count].op := op;
  c.count := c.count + 1;
end;

procedure answer(var c : Channel; op : Opcode; n : Flit);
begin
  signal(c, op);
  c.slot[c.count-1].n := n;
end;

procedure drop(var c : Channel);
begin
  for i : 0..SB_DEPTH-2 do
    c.slot[i] := c.slot[i+1];
  endfor;
  undefine c.slot[SB_DEPTH-1];
  c.count := c.count - 1;
end;

procedure emit(kind : Kind; n : Flit; map : MapId);
begin
  stream.slot[stream.count].kind := kind;
  if kind = FLIT then
    stream.slot[stream.count].n := n;
    stream.slot[stream.count].map := map;
  endif;
  stream.count := stream.count + 1;
end;

procedure consume();
begin
  for i : 0..STREAM_DEPTH-2 do
    stream.slot[i] := stream.slot[i+1];
  endfor;
  undefine stream.slot[STREAM_DEPTH-1];
  stream.count := stream.count - 1;
end;

procedure close_receiver();
begin
  r_state := R_IDLE;
  undefine r_n;
  undefine r_new;
  g_acked := false;
end;

procedure close_partner();
begin
  p_state := P_IDLE;
  undefine p_n;
  undefine p_new;
  p_frames := 0;
end;

procedure advance_partner();
begin
  p_flit := next_flit(p_flit);
  if p_link = PL_ENTERING & p_flit = p_stop then
    p_link := PL_STOPPED;
  endif;
end;

startstate "aligned"
begin
  undefine tx;
  undefine rx;
  undefine stream;
  tx.count := 0;
  rx.count := 0;
  stream.count := 0;

  r_link := RL_DATA;
  undefine r_stop;
  r_flit := 0;
  r_map := 0;
  r_conf_pending := false;
  undefine r_conf_n;
  undefine r_n;
  undefine r_new;
  r_state := R_IDLE;

  p_link := PL_DATA;
  undefine p_stop;
  p_flit := 0;
  p_map := 0;
  undefine p_n;
  undefine p_new;
  p_frames := 0;
  p_state := P_IDLE;

  g_acked := false;
  g_nacks_owed := 0;
end;

-- Receiver: raise a proposal

rule "receiver sends REPAIR_PROP"
  r_link = RL_DATA & r_state = R_IDLE & !r_conf_pending & tx.count < SB_DEPTH
==>
begin
  r_n := (r_flit + FLIT_LEAD) % FLITS;
  r_new := (r_map + 1) % MAPS;
  send(tx, REPAIR_PROP, r_n, r_new);
  r_state := R_OPEN;
end;

rule "receiver sends REPAIR_CONF"
  r_conf_pending & tx.count < SB_DEPTH
==>
begin
  answer(tx, REPAIR_CONF, r_conf_n);
  r_conf_pending := false;
  undefine r_conf_n;
end;

-- Receiver: take a repair answer

rule "receiver takes REPAIR_ACK"
  rx.count > 0 & rx.slot[0].op = REPAIR_ACK
==>
var
  n : Flit;
begin
  n := rx.slot[0].n;
  drop(rx);
  if r_state = R_OPEN & n = r_n then
    r_conf_pending := true;
    r_conf_n := n;
    r_state := R_ACKED;
    if r_link = RL_STOPPED then
      cover "REPAIR_ACK after the stream stopped for idle" true;
    else
      cover "REPAIR_ACK before flit N" true;
    endif;
  elsif r_state = R_HOLD & n = r_n then
    r_conf_pending := true;
    r_conf_n := n;
    r_state := R_HOLD_CONF;
    cover "REPAIR_ACK during the hold" true;
  else
    error "unexpected REPAIR_ACK";
  endif;
end;

rule "receiver takes REPAIR_NACK"
  rx.count > 0 & rx.slot[0].op = REPAIR_NACK
==>
var
  n : Flit;
begin
  n := rx.slot[0].n;
  drop(rx);
  if r_state = R_OPEN & (n = r_n | !MATCH_ANSWERS) then
    close_receiver();
    cover "cancelled by REPAIR_NACK" true;
  elsif r_state = R_HOLD & n = r_n & STOP_ON_AM then
    close_receiver();
    if r_link = RL_DATA | r_link = RL_STOPPING then
      r_link := RL_STOPPED;
    endif;
    cover "REPAIR_NACK turns a hold into a stop" true;
  elsif r_state != R_IDLE & n = r_n then
    error "REPAIR_NACK of an acknowledged proposal";
  else
    assert g_nacks_owed > 0 "REPAIR_NACK consumed with none owed";
    assert r_link != RL_IDLE | LATE_NACK_IN_IDLE "late REPAIR_NACK refused in idle";
    g_nacks_owed := g_nacks_owed - 1;
    cover "late REPAIR_NACK consumed" true;
    if r_state != R_IDLE then
      cover "late REPAIR_NACK during a later proposal" true;
    endif;
    if r_link = RL_IDLE then
      cover "late REPAIR_NACK in idle" true;
    endif;
  endif;
end;

-- Receiver: idle entry and exit

rule "receiver takes IDLE_ENTER"
  rx.count > 0 & rx.slot[0].op = IDLE_ENTER
==>
begin
  assert r_link = RL_DATA
    | ((r_link = RL_ALIGNED | r_link = RL_STOPPED) & isundefined(r_stop)) "unexpected IDLE_ENTER";
  r_stop := rx.slot[0].n;
  drop(rx);
  if r_link = RL_ALIGNED then
    cover "IDLE_ENTER before the SDM of flit 0" true;
  elsif r_link = RL_STOPPED then
    cover "IDLE_ENTER after the stream stopped" true;
  elsif r_flit = r_stop then
    r_link := RL_STOPPED;
    if r_state = R_HOLD | r_state = R_HOLD_CONF then
      cover "IDLE_ENTER at the flit of a hold" true;
    endif;
  else
    r_link := RL_STOPPING;
  endif;
end;

rule "receiver closes an acknowledged proposal for idle"
  IDLE_CLOSES_PROPOSAL & r_link = RL_STOPPED & (r_state = R_ACKED | r_state = R_HOLD_CONF)
==>
begin
  r_map := r_new;
  close_receiver();
  cover "acknowledged proposal kept over idle" true;
end;

rule "receiver sends IDLE_ACK"
  r_link = RL_STOPPED & !isundefined(r_stop)
  & r_state = R_IDLE & !r_conf_pending & tx.count < SB_DEPTH
==>
begin
  signal(tx, IDLE_ACK);
  undefine r_stop;
  r_link := RL_IDLE;
end;

rule "receiver takes IDLE_EXIT"
  rx.count > 0 & rx.slot[0].op = IDLE_EXIT & tx.count < SB_DEPTH
==>
begin
  assert r_link = RL_IDLE "unexpected IDLE_EXIT";
  drop(rx);
  signal(tx, ALIGN_REQ);
  r_link := RL_ALIGNING;
end;

rule "receiver takes ALIGN_START"
  rx.count > 0 & rx.slot[0].op = ALIGN_START & tx.count < SB_DEPTH
==>
begin
  assert r_link = RL_ALIGNING "unexpected ALIGN_START";
  drop(rx);
  send(tx, ALIGN_DONE, 0, r_map);
  r_link := RL_ALIGNED;
end;

-- Receiver: take a word of the flit stream

rule "receiver takes a flit"
  stream.count > 0 & stream.slot[0].kind = FLIT & fresh(rx, next_flit(r_flit))
==>
var
  n : Flit;
  map : MapId;
  used : MapId;
begin
  n := stream.slot[0].n;
  map := stream.slot[0].map;
  consume();
  assert r_link = RL_DATA | r_link = RL_STOPPING "flit while the link is stopped";
  assert n = r_flit "flit lost, repeated or reordered";
  used := r_map;

  switch r_state
  case R_IDLE, R_OPEN:
    if r_state = R_OPEN & n = r_n then
      assert map = used "flit N on different maps";
      assert !g_acked "acknowledged proposal cancelled";
      g_nacks_owed := g_nacks_owed + 1;
      close_receiver();
      cover "cancelled at flit N" true;
    endif;
  case R_ACKED:
    if n = r_n then
      used := r_new;
      r_map := r_new;
      close_receiver();
      cover "switched without a hold" true;
      if r_map = 2 then
        cover "second successive switch" true;
      endif;
    endif;
  case R_RESUME:
    assert n = r_n "flit after SDM is not flit N";
    used := r_new;
    r_map := r_new;
    close_receiver();
    cover "switched after a hold" true;
  else
    error "flit during a hold";
  endswitch;

  assert map = used "flit on different maps";
  r_flit := next_flit(r_flit);
  if r_link = RL_STOPPING & r_flit = r_stop then
    r_link := RL_STOPPED;
  endif;
end;

rule "receiver takes AM"
  stream.count > 0 & stream.slot[0].kind = AM
==>
begin
  consume();
  if r_link = RL_DATA | r_link = RL_STOPPING then
    if r_state = R_OPEN & r_flit = r_n then
      r_state := R_HOLD;
    elsif r_state = R_ACKED & r_flit = r_n then
      r_state := R_HOLD_CONF;
      cover "hold after REPAIR_ACK" true;
    elsif r_state = R_HOLD | r_state = R_HOLD_CONF then
      cover "second alignment frame" true;
    else
      assert r_link = RL_STOPPING | STOP_ON_AM "unexpected alignment frame";
      if r_link = RL_DATA then
        cover "AM before IDLE_ENTER" true;
      endif;
      r_link := RL_STOPPED;
    endif;
  endif;
end;

rule "receiver takes SDM"
  stream.count > 0 & stream.slot[0].kind = SDM
==>
begin
  consume();
  if r_link = RL_ALIGNED then
    assert !holds_repair_message(rx) "repair message crossed a realignment";
    r_flit := 0;
    if isundefined(r_stop) then
      r_link := RL_DATA;
    elsif r_stop = 0 then
      r_link := RL_STOPPED;
    else
      r_link := RL_STOPPING;
    endif;
    cover "data mode again after idle" true;
  else
    assert r_state = R_HOLD_CONF & r_link != RL_STOPPED "unexpected SDM";
    r_state := R_RESUME;
  endif;
end;

-- Partner: take a repair message

rule "partner refuses REPAIR_PROP"
  tx.count > 0 & tx.slot[0].op = REPAIR_PROP & rx.count < SB_DEPTH
==>
var
  n : Flit;
begin
  n := tx.slot[0].n;
  assert p_state = P_IDLE "REPAIR_PROP while a proposal is open";
  assert ahead(n, p_flit) <= FLIT_LEAD | (ahead(p_flit, n) >= 1 & ahead(p_flit, n) <= STALE)
    "flit numbers aliased";
  drop(tx);
  answer(rx, REPAIR_NACK, n);
end;

rule "partner acknowledges REPAIR_PROP"
  tx.count > 0 & tx.slot[0].op = REPAIR_PROP & rx.count < SB_DEPTH
  & ahead(tx.slot[0].n, p_flit) <= FLIT_LEAD
  & (p_link = PL_DATA | !NACK_AFTER_IDLE_ENTER)
==>
begin
  assert p_state = P_IDLE "REPAIR_PROP while a proposal is open";
  assert (r_state = R_OPEN | r_state = R_HOLD) & r_n = tx.slot[0].n "acknowledged a closed proposal";
  p_n := tx.slot[0].n;
  p_new := tx.slot[0].map;
  drop(tx);
  answer(rx, REPAIR_ACK, p_n);
  p_state := P_ACKED;
  g_acked := true;
end;

rule "partner takes REPAIR_CONF"
  tx.count > 0 & tx.slot[0].op = REPAIR_CONF
==>
var
  n : Flit;
begin
  n := tx.slot[0].n;
  drop(tx);
  if p_state = P_ACKED & n = p_n then
    p_state := P_CONFD;
  elsif p_state = P_HOLD & n = p_n then
    p_state := P_HOLD_CONFD;
  elsif p_state = P_SWITCHED & n = p_n then
    close_partner();
  else
    error "unexpected REPAIR_CONF";
  endif;
end;

-- Partner: idle entry and exit

ruleset later : 0..1 do
rule "partner sends IDLE_ENTER"
  p_link = PL_DATA & rx.count < SB_DEPTH & !(p_state = P_SDM_SENT & later = 0)
==>
begin
  p_stop := (p_flit + later) % FLITS;
  answer(rx, IDLE_ENTER, p_stop);
  if later = 0 then
    p_link := PL_STOPPED;
  else
    p_link := PL_ENTERING;
  endif;
  if p_state != P_IDLE & later = 0 then
    cover "IDLE_ENTER at the next flit with a proposal open" true;
  endif;
end;
endruleset;

rule "partner stops before flit M"
  p_link = PL_ENTERING & stream.count < STREAM_DEPTH
  & (p_state = P_IDLE | p_state = P_SWITCHED
     | ((p_state = P_ACKED | p_state = P_CONFD) & (p_flit != p_n | !NO_STOP_AT_ACKED_N)))
==>
begin
  emit(AM, 0, 0);
  p_link := PL_STOPPED;
end;

rule "partner takes IDLE_ACK"
  tx.count > 0 & tx.slot[0].op = IDLE_ACK
==>
begin
  assert p_link = PL_STOPPED "unexpected IDLE_ACK";
  drop(tx);
  undefine p_stop;
  p_link := PL_IDLE;
end;

rule "partner sends IDLE_EXIT"
  p_link = PL_IDLE & rx.count < SB_DEPTH
==>
begin
  signal(rx, IDLE_EXIT);
  p_link := PL_EXITED;
end;

rule "partner takes ALIGN_REQ"
  tx.count > 0 & tx.slot[0].op = ALIGN_REQ
  & rx.count < SB_DEPTH & stream.count < STREAM_DEPTH
==>
begin
  assert p_link = PL_EXITED "unexpected ALIGN_REQ";
  drop(tx);
  emit(AM, 0, 0);
  signal(rx, ALIGN_START);
  p_link := PL_ALIGNING;
end;

rule "partner takes ALIGN_DONE"
  tx.count > 0 & tx.slot[0].op = ALIGN_DONE
==>
begin
  assert p_link = PL_ALIGNING "unexpected ALIGN_DONE";
  assert !holds_repair_message(tx) "repair message crossed a realignment";
  assert p_state != P_ACKED & p_state != P_HOLD "acknowledged proposal never confirmed";
  if p_state = P_CONFD | p_state = P_HOLD_CONFD then
    assert tx.slot[0].map = p_new "confirmed map lost over idle";
  else
    assert tx.slot[0].map = p_map "map changed over idle";
  endif;
  p_map := tx.slot[0].map;
  drop(tx);
  close_partner();
  p_flit := 0;
  p_link := PL_RESTART;
end;

rule "partner sends SDM after alignment"
  p_link = PL_RESTART & stream.count < STREAM_DEPTH
==>
begin
  emit(SDM, 0, 0);
  p_link := PL_DATA;
end;

-- Partner: send the next word

rule "partner sends a flit"
  (p_link = PL_DATA | p_link = PL_ENTERING)
  & stream.count < STREAM_DEPTH & fresh(tx, next_flit(p_flit))
  & (p_state = P_IDLE | p_state = P_SWITCHED
     | ((p_state = P_ACKED | p_state = P_CONFD) & p_flit != p_n))
==>
begin
  emit(FLIT, p_flit, p_map);
  advance_partner();
end;

rule "partner sends flit N"
  (p_link = PL_DATA | p_link = PL_ENTERING)
  & stream.count < STREAM_DEPTH & fresh(tx, next_flit(p_flit))
  & (p_state = P_CONFD | p_state = P_SDM_SENT | (!HOLD & p_state = P_ACKED))
  & p_flit = p_n
==>
begin
  emit(FLIT, p_flit, p_new);
  p_map := p_new;
  if p_state = P_ACKED then
    p_state := P_SWITCHED;
  else
    close_partner();
  endif;
  advance_partner();
end;

rule "partner holds flit N"
  HOLD & (p_link = PL_DATA | p_link = PL_ENTERING) & stream.count < STREAM_DEPTH
  & (p_state = P_ACKED | (p_state = P_HOLD & p_frames < MAX_FRAMES))
  & p_flit = p_n
==>
begin
  emit(AM, 0, 0);
  p_frames := p_frames + 1;
  p_state := P_HOLD;
end;

rule "partner ends the hold"
  (p_link = PL_DATA | p_link = PL_ENTERING)
  & stream.count < STREAM_DEPTH & p_state = P_HOLD_CONFD
==>
begin
  emit(SDM, 0, 0);
  p_state := P_SDM_SENT;
end;

-- Checks

invariant "partner never ahead of its own stream"
  (r_link = RL_DATA | r_link = RL_STOPPING) & (p_link = PL_DATA | p_link = PL_ENTERING)
  -> ahead(p_flit, r_flit) <= STREAM_DEPTH;

invariant "a hold only at flit N"
  (p_state = P_HOLD | p_state = P_HOLD_CONFD) -> p_flit = p_n;

liveness "every proposal closes"
  r_state = R_IDLE;

liveness "data mode comes back"
  r_link = RL_DATA & p_link = PL_DATA;
