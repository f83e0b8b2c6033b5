const
  PORTS : 2;
  VCS : 1;
  BUFFER : 2;
  GRANT_DEDICATED : 1;
  GRANT_SHARED : 1;
  MAX_AMOUNT : 1;
  MAX_BEATS : 1;
  LANE : 2;
  RESETS : 1;

  -- protocol choices, true is the checked design
  POOL_LOADED : true;
  LINK_ANSWERS_ONCE : true;
  LINK_RESTARTS : true;
  RESET_REACHES_BOTH : true;

  SHARED : 2;

type
  port_t : scalarset(PORTS);
  vc_t : 0..VCS-1;
  pool_t : 0..2;
  credit_t : 0..GRANT_SHARED;
  amount_t : 1..MAX_AMOUNT;
  tag_t : 0..1;
  kind_t : enum { INCREMENT, LOAD, BUF_FREE, BUF_INIT };
  link_state_t : enum { IDLE, ANSWERING, DONE };

  message_t : record
    kind : kind_t;
    pool : pool_t;
    credits : credit_t;
  end;

  beat_t : record
    last : boolean;
    pool : pool_t;
    amount : amount_t;
    tag : tag_t;
  end;

  tlp_t : record
    valid : boolean;
    mask : array [port_t] of boolean;
    vc : vc_t;
    amount : amount_t;
    beats : 1..MAX_BEATS;
    sent : 0..MAX_BEATS;
    pool : array [port_t] of pool_t;
  end;

  top_port_t : record
    credits : array [pool_t] of credit_t;
    loaded : array [pool_t] of boolean;
    buffer : 0..BUFFER;
    buffer_init : boolean;
    tag : tag_t;
  end;

  partition_t : record
    reset : boolean;
    cr_init : boolean;
    init_answered : boolean;
    pins_valid : boolean;
    pins : message_t;
    lane_count : 0..LANE;
    lane : array [0..LANE-1] of message_t;
    beat_count : 0..BUFFER;
    beats : array [0..BUFFER-1] of beat_t;
  end;

  link_layer_t : record
    state : link_state_t;
    loaded_vc : array [vc_t] of boolean;
  end;

  receiver_t : record
    held : array [pool_t] of credit_t;
    tag : tag_t;
  end;

var
  top_reset : boolean;
  resets_used : 0..RESETS;
  head : tlp_t;
  top : array [port_t] of top_port_t;
  partition : array [port_t] of partition_t;
  link : array [port_t] of link_layer_t;
  receiver : array [port_t] of receiver_t;

function grant(q : pool_t) : credit_t;
begin
  return q = SHARED ? GRANT_SHARED : GRANT_DEDICATED;
end;

-- credits charged by the top and not yet at the receiver
function in_flight(p : port_t; q : pool_t) : 0..8;
var
  sum : 0..8;
begin
  sum := 0;
  if head.valid & head.mask[p] & head.sent > 0 then
    if head.pool[p] = q then
      sum := sum + head.amount;
    endif;
  endif;
  for i : 0..BUFFER-1 do
    if i < partition[p].beat_count then
      if partition[p].beats[i].last & partition[p].beats[i].pool = q then
        sum := sum + partition[p].beats[i].amount;
      endif;
    endif;
  endfor;
  return sum;
end;

function pending_increment(p : port_t; q : pool_t) : 0..8;
var
  sum : 0..8;
begin
  sum := 0;
  if partition[p].pins_valid & partition[p].pins.kind = INCREMENT & partition[p].pins.pool = q then
    sum := sum + partition[p].pins.credits;
  endif;
  for i : 0..LANE-1 do
    if i < partition[p].lane_count then
      if partition[p].lane[i].kind = INCREMENT & partition[p].lane[i].pool = q then
        sum := sum + partition[p].lane[i].credits;
      endif;
    endif;
  endfor;
  return sum;
end;

function pending_buffer_free(p : port_t) : 0..LANE;
var
  sum : 0..LANE;
begin
  sum := 0;
  for i : 0..LANE-1 do
    if i < partition[p].lane_count then
      if partition[p].lane[i].kind = BUF_FREE then
        sum := sum + 1;
      endif;
    endif;
  endfor;
  return sum;
end;

function port_can_take(p : port_t) : boolean;
begin
  if top[p].buffer = 0 then
    return false;
  endif;
  if head.sent = 0 then
    return top[p].loaded[SHARED]
      & (top[p].credits[head.vc] >= head.amount | top[p].credits[SHARED] >= head.amount);
  endif;
  return true;
end;

procedure lane_push(p : port_t; m : message_t);
begin
  assert partition[p].lane_count < LANE "inward lane full";
  partition[p].lane[partition[p].lane_count] := m;
  partition[p].lane_count := partition[p].lane_count + 1;
end;

procedure buffer_event(p : port_t; k : kind_t);
var
  m : message_t;
begin
  undefine m;
  m.kind := k;
  lane_push(p, m);
end;

procedure clear_head();
begin
  undefine head;
  head.valid := false;
end;

procedure core_reset(reach_top : boolean; reach_partitions : boolean);
begin
  if reach_top then
    top_reset := true;
    clear_head();
    for p : port_t do
      for q : pool_t do
        top[p].credits[q] := 0;
        top[p].loaded[q] := false;
      endfor;
      top[p].buffer := 0;
      top[p].buffer_init := false;
      top[p].tag := 0;
    endfor;
  endif;

  if reach_partitions then
    for p : port_t do
      undefine partition[p];
      partition[p].reset := true;
      partition[p].cr_init := false;
      partition[p].init_answered := false;
      partition[p].pins_valid := false;
      partition[p].lane_count := 0;
      partition[p].beat_count := 0;
      receiver[p].tag := 0;

      -- the link layer sees cr_init low for at least one cycle
      if link[p].state = DONE | LINK_RESTARTS then
        link[p].state := IDLE;
        for v : vc_t do
          link[p].loaded_vc[v] := false;
        endfor;
      endif;
    endfor;
  endif;
end;

startstate "power on"
begin
  resets_used := 0;
  for p : port_t do
    link[p].state := IDLE;
    for v : vc_t do
      link[p].loaded_vc[v] := false;
    endfor;
    for q : pool_t do
      receiver[p].held[q] := 0;
    endfor;
  endfor;
  core_reset(true, true);
end;

-- resets

rule "core reset"
  resets_used < RESETS
==>
begin
  resets_used := resets_used + 1;
  core_reset(true, true);
end;

rule "reset pulse seen by the top alone"
  !RESET_REACHES_BOTH & resets_used < RESETS
==>
begin
  resets_used := resets_used + 1;
  core_reset(true, false);
end;

rule "reset pulse seen by the partitions alone"
  !RESET_REACHES_BOTH & resets_used < RESETS
==>
begin
  resets_used := resets_used + 1;
  core_reset(false, true);
end;

-- the top takes no return while in reset, because a message sent after a partition's
-- release needs at least two cycles to reach the top and the releases differ by one
rule "top leaves reset"
  top_reset
==>
begin
  top_reset := false;
end;

ruleset p : port_t do
  rule "partition leaves reset"
    partition[p].reset
  ==>
  begin
    partition[p].reset := false;
    partition[p].cr_init := true;
    buffer_event(p, BUF_INIT);
  end;
end;

-- ingress and launch

ruleset first : port_t; both : boolean; vc : vc_t; amount : amount_t; beats : 1..MAX_BEATS do
  rule "tlp arrives"
    !top_reset & !head.valid
  ==>
  begin
    head.valid := true;
    for p : port_t do
      head.mask[p] := both | p = first;
    endfor;
    head.vc := vc;
    head.amount := amount;
    head.beats := beats;
    head.sent := 0;
  end;
end;

rule "launch beat"
  !top_reset & head.valid & forall p : port_t do head.mask[p] -> port_can_take(p) end
==>
var
  b : beat_t;
  q : pool_t;
begin
  for p : port_t do
    if head.mask[p] then
      if head.sent = 0 then
        q := top[p].credits[head.vc] >= head.amount ? head.vc : SHARED;
        head.pool[p] := q;
        top[p].credits[q] := top[p].credits[q] - head.amount;
      endif;

      undefine b;
      b.last := head.sent + 1 = head.beats;
      if b.last then
        b.pool := head.pool[p];
        b.amount := head.amount;
        b.tag := top[p].tag;
        top[p].tag := (top[p].tag + 1) % 2;
      endif;

      assert !partition[p].reset "beat launched to a partition in reset";
      assert partition[p].beat_count < BUFFER "beat launched to a full buffer";
      partition[p].beats[partition[p].beat_count] := b;
      partition[p].beat_count := partition[p].beat_count + 1;
      top[p].buffer := top[p].buffer - 1;
    endif;
  endfor;

  head.sent := head.sent + 1;
  if head.sent = head.beats then
    clear_head();
  endif;
end;

ruleset p : port_t do

  -- partition egress and receiver

  rule "beat leaves the buffer"
    !partition[p].reset & partition[p].beat_count > 0 & partition[p].lane_count < LANE
  ==>
  var
    b : beat_t;
  begin
    b := partition[p].beats[0];
    for i : 0..BUFFER-2 do
      partition[p].beats[i] := partition[p].beats[i + 1];
    endfor;
    undefine partition[p].beats[BUFFER-1];
    partition[p].beat_count := partition[p].beat_count - 1;
    buffer_event(p, BUF_FREE);

    if b.last then
      assert b.tag = receiver[p].tag "copy received out of order";
      assert receiver[p].held[b.pool] + b.amount <= grant(b.pool) "receiver pool overrun";
      receiver[p].tag := (receiver[p].tag + 1) % 2;
      receiver[p].held[b.pool] := receiver[p].held[b.pool] + b.amount;
    endif;
  end;

  -- link layer

  ruleset q : pool_t do
    rule "receiver frees a credit"
      receiver[p].held[q] > 0 & !partition[p].pins_valid
    ==>
    var
      m : message_t;
    begin
      receiver[p].held[q] := receiver[p].held[q] - 1;
      m.kind := INCREMENT;
      m.pool := q;
      m.credits := 1;
      if !partition[p].reset then
        partition[p].pins := m;
        partition[p].pins_valid := true;
      endif;
    end;

    rule "link layer sends a load"
      partition[p].cr_init & link[p].state != DONE & !partition[p].pins_valid
      & (q = SHARED ? forall v : vc_t do link[p].loaded_vc[v] end : q < VCS & !link[p].loaded_vc[q])
    ==>
    var
      m : message_t;
    begin
      m.kind := LOAD;
      m.pool := q;
      m.credits := grant(q) - receiver[p].held[q];
      partition[p].pins := m;
      partition[p].pins_valid := true;

      if q = SHARED then
        for v : vc_t do
          link[p].loaded_vc[v] := false;
        endfor;
        link[p].state := LINK_ANSWERS_ONCE ? DONE : IDLE;
      else
        link[p].loaded_vc[q] := true;
        link[p].state := ANSWERING;
      endif;
    end;
  end;

  -- cr_init is a register behind the pin register, so the link layer
  -- can send another message before it sees cr_init fall
  rule "cr_init falls"
    partition[p].init_answered
  ==>
  begin
    partition[p].cr_init := false;
    partition[p].init_answered := false;
  end;

  rule "link layer sees cr_init low"
    link[p].state = DONE & !partition[p].cr_init
  ==>
  begin
    link[p].state := IDLE;
  end;

  -- inward lane

  rule "partition registers a credit message"
    !partition[p].reset & partition[p].pins_valid & partition[p].lane_count < LANE
  ==>
  begin
    if partition[p].pins.kind = LOAD then
      assert partition[p].cr_init "load with no cr_init outstanding";
      if partition[p].pins.pool = SHARED then
        partition[p].init_answered := true;
      endif;
    endif;
    lane_push(p, partition[p].pins);
    undefine partition[p].pins;
    partition[p].pins_valid := false;
  end;

  rule "top takes a return"
    !top_reset & partition[p].lane_count > 0
  ==>
  var
    m : message_t;
  begin
    m := partition[p].lane[0];
    for i : 0..LANE-2 do
      partition[p].lane[i] := partition[p].lane[i + 1];
    endfor;
    undefine partition[p].lane[LANE-1];
    partition[p].lane_count := partition[p].lane_count - 1;

    switch m.kind
    case BUF_INIT:
      assert !top[p].buffer_init "second buf_init";
      top[p].buffer := BUFFER;
      top[p].buffer_init := true;
    case BUF_FREE:
      assert top[p].buffer_init "buf_free before buf_init";
      assert top[p].buffer < BUFFER "buf_free with no beat held";
      top[p].buffer := top[p].buffer + 1;
    case LOAD:
      assert !top[p].loaded[m.pool] "load while loaded";
      assert m.pool != SHARED | forall v : vc_t do top[p].loaded[v] end "shared-pool load before a dedicated load";
      top[p].credits[m.pool] := m.credits;
      top[p].loaded[m.pool] := true;
    case INCREMENT:
      if POOL_LOADED ? top[p].loaded[m.pool] : top[p].loaded[SHARED] then
        assert top[p].credits[m.pool] + m.credits <= grant(m.pool) "increment overflows the pool";
        top[p].credits[m.pool] := top[p].credits[m.pool] + m.credits;
      endif;
    endswitch;
  end;
end;

-- properties

invariant "link credits conserved"
  forall p : port_t do forall q : pool_t do
    (!top_reset & top[p].loaded[q]) ->
      top[p].credits[q] + in_flight(p, q) + receiver[p].held[q]
        + pending_increment(p, q) = grant(q)
  end end;

invariant "buffer credits conserved"
  forall p : port_t do
    (!top_reset & top[p].buffer_init) ->
      top[p].buffer + partition[p].beat_count + pending_buffer_free(p) = BUFFER
  end;

liveness "pending tlp is launched"
  !head.valid;
