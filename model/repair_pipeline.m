-- Repair select pipeline, cycle by cycle

const
  FLITS : 8;
  MODULES : 2;

  -- N is the flit at lane_data in the cycle the proposal leaves, plus FLIT_LEAD
  FLIT_LEAD : 5;

  -- Words in an alignment frame, which has 64 on the link
  FRAME : 2;

  -- Words between the load decision at lane_data and the first word of
  -- flit N at lane_data. Three is the design value.
  LOAD_AHEAD : 3;

  -- Set to false to take a REPAIR_ACK that comes after the load decision as
  -- in time, as a plain reading of "before flit N" would.
  ACK_CUTOFF : true;

type
  Flit : 0..FLITS-1;
  Module : 0..MODULES-1;
  MapId : 0..1;
  Half : 0..1;

  Kind : enum { W_FLIT0, W_FLIT1, W_AM, W_ZERO, W_SDM };
  Word : record
    kind : Kind;
    n : Flit;
    map : MapId;
    used : MapId;
  end;
  Lanes : array [Module] of Word;

  Phase : enum { FIRST, SECOND, HOLD };
  TopState : enum { T_IDLE, T_OPEN, T_ACKED, T_LOADED, T_LATE, T_LATE_ACKED, T_HOLD, T_HOLD_CONF };
  Answer : enum { NONE, ACK, NACK };
  PartnerView : enum { P_NONE, P_ACKED, P_NACKED };

var
  -- Partner and the flit stream
  p_cnt : Flit;
  p_half : Half;
  p_map : array [Module] of MapId;
  p_hold : boolean;
  p_pos : 0..FRAME-1;
  p_view : PartnerView;
  p_n : Flit;
  p_m : Module;
  p_new : MapId;
  p_conf : boolean;

  -- Sideband in flight, each for one cycle at least
  prop_flight : boolean;
  prop_n : Flit;
  prop_m : Module;
  prop_new : MapId;
  prop_young : boolean;
  prop_late : boolean;
  answer_flight : Answer;
  answer_young : boolean;
  conf_flight : boolean;
  conf_young : boolean;
  rx_in : Answer;

  -- Partition registers: module 1 arrives one word late
  skew : Word;
  window : Lanes;
  dsk : Lanes;
  lane : Lanes;

  -- Top registers
  rmp_sel : array [Module] of MapId;
  load_q : boolean;
  rx_q : Answer;
  phase : Phase;
  cnt : Flit;
  st : TopState;
  r_n : Flit;
  r_m : Module;
  r_new : MapId;
  flit : Lanes;
  flit_valid : boolean;
  flit_start : boolean;

  -- Ghost state for the checks
  g_out_n : Flit;
  g_out_half : Half;
  g_nack_owed : boolean;
  g_switches : 0..2;

-- Flit arithmetic

function next_flit(f : Flit) : Flit;
begin
  return (f + 1) % FLITS;
end;

function ahead(a : Flit; b : Flit) : Flit;
begin
  return (a + FLITS - b) % FLITS;
end;

function is_flit(w : Word) : boolean;
begin
  return w.kind = W_FLIT0 | w.kind = W_FLIT1;
end;

-- The lane_data word that precedes the first word of flit n by LOAD_AHEAD words
function decision(n : Flit) : boolean;
begin
  switch LOAD_AHEAD
  case 2:
    return phase = FIRST & next_flit(cnt) = n;
  case 3:
    return phase = SECOND & ahead(n, cnt) = 2;
  case 4:
    return phase = FIRST & ahead(n, cnt) = 2;
  else
    error "unsupported LOAD_AHEAD";
  endswitch;
  return false;
end;

-- Partner: the word it sends this cycle

procedure switch_partner();
begin
  p_map[p_m] := p_new;
  p_view := P_NONE;
  undefine p_n;
  undefine p_m;
  undefine p_new;
  p_conf := false;
end;

procedure partner_word(var w : Word);
begin
  undefine w;
  if p_hold then
    if p_pos = 0 & p_conf then
      w.kind := W_SDM;
      p_hold := false;
      switch_partner();
    elsif p_pos = 0 then
      w.kind := W_AM;
      p_pos := (p_pos + 1) % FRAME;
    else
      w.kind := W_ZERO;
      p_pos := (p_pos + 1) % FRAME;
    endif;
    return;
  endif;

  if p_half = 0 & prop_flight & p_cnt = prop_n then
    prop_late := true;
  endif;

  if p_half = 0 & p_view = P_ACKED & p_cnt = p_n then
    if p_conf then
      switch_partner();
    else
      w.kind := W_AM;
      p_hold := true;
      p_pos := 1 % FRAME;
      return;
    endif;
  endif;

  if p_half = 0 then
    w.kind := W_FLIT0;
  else
    w.kind := W_FLIT1;
  endif;
  w.n := p_cnt;
  w.map := 0;
  if p_half = 1 then
    p_cnt := next_flit(p_cnt);
  endif;
  p_half := 1 - p_half;
end;

procedure load_lanes(var l : Lanes; w : Word);
begin
  for k : Module do
    l[k] := w;
    if is_flit(w) then
      l[k].map := p_map[k];
    endif;
  endfor;
end;

startstate "aligned"
begin
  p_cnt := 0;
  p_half := 0;
  for k : Module do
    p_map[k] := 0;
    rmp_sel[k] := 0;
  endfor;
  p_hold := false;
  p_pos := 0;
  p_view := P_NONE;
  undefine p_n;
  undefine p_m;
  undefine p_new;
  p_conf := false;

  prop_flight := false;
  undefine prop_n;
  undefine prop_m;
  undefine prop_new;
  prop_young := false;
  prop_late := false;
  answer_flight := NONE;
  answer_young := false;
  conf_flight := false;
  conf_young := false;
  rx_in := NONE;

  -- Pipeline filled with an alignment frame ending in SDM
  undefine skew;
  skew.kind := W_SDM;
  for k : Module do
    undefine window[k];
    undefine dsk[k];
    dsk[k].kind := W_ZERO;
    undefine lane[k];
    lane[k].kind := W_ZERO;
    undefine flit[k];
    flit[k].kind := W_ZERO;
  endfor;
  window[0].kind := W_SDM;
  window[1].kind := W_ZERO;

  load_q := false;
  rx_q := NONE;
  phase := HOLD;
  cnt := 0;
  st := T_IDLE;
  undefine r_n;
  undefine r_m;
  undefine r_new;
  flit_valid := false;
  flit_start := false;

  g_out_n := 0;
  g_out_half := 0;
  g_nack_owed := false;
  g_switches := 0;
end;

-- Sideband deliveries between two clock edges

rule "partner acknowledges REPAIR_PROP"
  prop_flight & !prop_young & !prop_late
==>
begin
  prop_flight := false;
  p_view := P_ACKED;
  p_n := prop_n;
  p_m := prop_m;
  p_new := prop_new;
  undefine prop_n;
  undefine prop_m;
  undefine prop_new;
  answer_flight := ACK;
  answer_young := true;
end;

rule "partner refuses REPAIR_PROP"
  prop_flight & !prop_young
==>
begin
  prop_flight := false;
  prop_late := false;
  undefine prop_n;
  undefine prop_m;
  undefine prop_new;
  p_view := P_NACKED;
  answer_flight := NACK;
  answer_young := true;
end;

rule "answer reaches the top"
  answer_flight != NONE & !answer_young & rx_in = NONE
==>
begin
  rx_in := answer_flight;
  answer_flight := NONE;
end;

rule "REPAIR_CONF reaches the partner"
  conf_flight & !conf_young
==>
begin
  conf_flight := false;
  p_conf := true;
end;

-- One core clock edge

ruleset propose : 0..MODULES do
rule "clock"
  propose = 0
  | (st = T_IDLE & rx_q = NONE & rx_in = NONE & answer_flight = NONE & !prop_flight
     & phase != HOLD & p_view != P_ACKED)
==>
var
  sent : Lanes;
  arrived : Lanes;
  next_dsk : Lanes;
  next_lane : Lanes;
  load_d : boolean;
  send_conf : boolean;
  boundary : boolean;
  am : boolean;
  here : Kind;
  current : Flit;
begin
  current := cnt;

  -- Partner word, into module 0 now and into module 1 a word later
  partner_word(sent[0]);
  load_lanes(sent, sent[0]);
  arrived[0] := sent[0];
  arrived[1] := skew;

  -- Deskew: module 0 takes the older word of its window
  next_dsk[0] := window[0];
  next_dsk[1] := arrived[1];

  -- Remap with the select of this cycle
  for k : Module do
    next_lane[k] := dsk[k];
    if is_flit(dsk[k]) then
      next_lane[k].used := rmp_sel[k];
    endif;
  endfor;

  -- Top: framing and hold detection on lane_data
  here := lane[0].kind;
  for k : Module do
    assert lane[k].kind = here "modules not aligned at lane_data";
    if is_flit(lane[k]) then
      assert lane[k].n = lane[0].n "modules not aligned at lane_data";
    endif;
  endfor;
  boundary := phase = FIRST;
  am := boundary & here = W_AM;
  load_d := false;
  send_conf := false;

  -- Top: repair state
  switch st
  case T_IDLE:
    assert rx_q != ACK "unexpected REPAIR_ACK";
    if rx_q = NACK then
      assert g_nack_owed "REPAIR_NACK consumed with none owed";
      g_nack_owed := false;
      cover "late REPAIR_NACK consumed" true;
    endif;
    assert !am "unexpected hold";
  case T_OPEN:
    assert !(boundary & cnt = r_n) "boundary of flit N before its load decision";
    if rx_q = NACK then
      st := T_IDLE;
      cover "cancelled by REPAIR_NACK" true;
    elsif decision(r_n) & rx_q = ACK then
      load_d := true;
      send_conf := true;
      st := T_LOADED;
      cover "REPAIR_ACK in the decision cycle" true;
    elsif decision(r_n) then
      st := T_LATE;
    elsif rx_q = ACK then
      send_conf := true;
      st := T_ACKED;
    endif;
  case T_ACKED:
    assert rx_q = NONE "unexpected answer";
    assert !(boundary & cnt = r_n) "boundary of flit N before its load decision";
    if decision(r_n) then
      load_d := true;
      st := T_LOADED;
      cover "REPAIR_ACK before the decision cycle" true;
    endif;
  case T_LOADED:
    assert rx_q = NONE "unexpected answer";
    if boundary & cnt = r_n then
      if am then
        st := T_HOLD_CONF;
        cover "hold after an early REPAIR_ACK" true;
      else
        st := T_IDLE;
        cover "switched without a hold" true;
      endif;
    endif;
  case T_LATE, T_LATE_ACKED:
    if rx_q = ACK then
      assert st = T_LATE "unexpected REPAIR_ACK";
      send_conf := true;
      if ACK_CUTOFF then
        st := T_LATE_ACKED;
        cover "REPAIR_ACK after the decision cycle" true;
      else
        st := T_LOADED;
      endif;
    elsif rx_q = NACK then
      assert st = T_LATE "REPAIR_NACK of an acknowledged proposal";
      assert !am "REPAIR_NACK with a hold";
      st := T_IDLE;
      cover "late REPAIR_NACK cancels" true;
    endif;
    if (st = T_LATE | st = T_LATE_ACKED) & boundary & cnt = r_n then
      if am then
        load_d := true;
        if st = T_LATE_ACKED then
          st := T_HOLD_CONF;
        else
          st := T_HOLD;
        endif;
      else
        assert st = T_LATE "acknowledged proposal cancelled";
        st := T_IDLE;
        g_nack_owed := true;
        cover "cancelled at flit N" true;
      endif;
    endif;
  case T_HOLD:
    assert rx_q != NACK "REPAIR_NACK of an acknowledged proposal";
    assert !(phase = HOLD & here = W_SDM) "hold ended without REPAIR_CONF";
    if rx_q = ACK then
      send_conf := true;
      st := T_HOLD_CONF;
      cover "REPAIR_ACK during the hold" true;
    endif;
  case T_HOLD_CONF:
    assert rx_q = NONE "unexpected answer";
    if phase = HOLD & here = W_SDM then
      st := T_IDLE;
      cover "switched after a hold" true;
    endif;
  endswitch;

  -- Top: flit output register
  flit := lane;
  flit_valid := phase = SECOND | (boundary & !am);
  flit_start := boundary & !am;
  if flit_valid then
    for k : Module do
      assert is_flit(lane[k]) "alignment word delivered as a flit";
      assert lane[k].n = g_out_n "flit lost, repeated or reordered";
      assert (lane[k].kind = W_FLIT0) = (g_out_half = 0) "flit halves out of order";
      assert lane[k].used = lane[k].map "flit on different maps";
    endfor;
    if g_out_half = 1 then
      g_out_n := next_flit(g_out_n);
    endif;
    g_out_half := 1 - g_out_half;
  else
    for k : Module do
      undefine flit[k];
      flit[k].kind := lane[k].kind;
    endfor;
  endif;

  -- Top: flit counter
  switch phase
  case FIRST:
    if am then
      phase := HOLD;
    else
      assert here = W_FLIT0 "first word of a flit expected";
      phase := SECOND;
    endif;
  case SECOND:
    assert here = W_FLIT1 "second word of a flit expected";
    phase := FIRST;
    cnt := next_flit(cnt);
  case HOLD:
    if here = W_SDM then
      phase := FIRST;
    else
      assert here = W_AM | here = W_ZERO "flit during a hold";
    endif;
  endswitch;

  -- Select register switch point in every module
  if load_q then
    for k : Module do
      assert !(is_flit(dsk[k]) & dsk[k].n = r_n) "word of flit N on the old select";
      assert !(is_flit(next_dsk[k]) & next_flit(next_dsk[k].n) = r_n)
        "word of flit N-1 on the new select";
    endfor;
    rmp_sel[r_m] := r_new;
    if g_switches < 2 then
      g_switches := g_switches + 1;
    endif;
    if g_switches = 2 then
      cover "second successive switch" true;
    endif;
    if r_m = MODULES - 1 then
      cover "switch of the last module" true;
    endif;
  endif;
  load_q := load_d;
  if st = T_IDLE then
    undefine r_n;
    undefine r_m;
    undefine r_new;
  endif;

  -- Sideband out
  if propose > 0 then
    r_n := (current + FLIT_LEAD) % FLITS;
    r_m := propose - 1;
    r_new := 1 - rmp_sel[r_m];
    st := T_OPEN;
    prop_flight := true;
    prop_n := r_n;
    prop_m := r_m;
    prop_new := r_new;
    prop_young := true;
    prop_late := false;
  else
    prop_young := false;
  endif;
  if send_conf then
    conf_flight := true;
    conf_young := true;
  else
    conf_young := false;
  endif;
  answer_young := false;
  rx_q := rx_in;
  rx_in := NONE;

  skew := sent[1];
  window := arrived;
  dsk := next_dsk;
  lane := next_lane;
end;
endruleset;

-- Checks

invariant "modules aligned at the deskew output"
  forall k : Module do
    dsk[k].kind = dsk[0].kind & (is_flit(dsk[k]) -> dsk[k].n = dsk[0].n)
  endforall;

liveness "every proposal closes"
  st = T_IDLE;
