const
  PORTS : 2;
  VCS : 1;
  BUFFER : 2;
  HDR_DEDICATED : 1;
  HDR_SHARED : 2;
  DATA_DEDICATED : 1;
  DATA_SHARED : 1;
  MAX_DATA : 1;
  BEAT_DWORDS : 2;
  MAX_BEATS : 2;

  -- pacing scaled from gain 59, cap 128 and 8 a dword on 8-dword beats
  GAIN : 3;
  CAP : 8;
  COST : 0;
  FLOOR : -3;

  -- pipeline faults, false is the checked design
  LATE_DEBIT : false;
  RETURN_LOST_ON_DEBIT : false;

  SHARED : 2;
  SHAPES : 4;
  NEW_TLPS : 3 * VCS * (MAX_DATA + 1) * SHAPES;
  RETURN_COMBINATIONS : 11;

type
  port_t : 0..PORTS-1;
  vc_t : 0..VCS-1;
  pool_t : 0..2;
  hdr_t : 0..HDR_SHARED;
  data_t : 0..DATA_SHARED;
  amount_t : 0..MAX_DATA;
  dwords_t : 1..BEAT_DWORDS;
  allowance_t : FLOOR..CAP;
  message_t : enum { NONE, BUF_INIT, LOAD, INCREMENT };
  return_choice_t : 0..5;
  ingress_choice_t : 0..NEW_TLPS + 1;

  -- return register, one slot a port
  return_t : record
    message : message_t;
    pool : pool_t;
    hdr : hdr_t;
    data : data_t;
    buf_free : boolean;
  end;

  -- lookup stage output, one beat
  beat_t : record
    valid : boolean;
    first : boolean;
    last : boolean;
    dwords : dwords_t;
    mask : array [port_t] of boolean;
    vc : vc_t;
    data : amount_t;
  end;

  tlp_t : record
    mask : array [port_t] of boolean;
    vc : vc_t;
    data : amount_t;
    last_dwords : dwords_t;
    beats_left : 0..MAX_BEATS;
  end;

  credit_port_t : record
    hdr : array [pool_t] of hdr_t;
    data : array [pool_t] of data_t;
    loaded : array [pool_t] of boolean;
    buffer : 0..BUFFER;
    allowance : allowance_t;
    late_hdr : array [pool_t] of hdr_t;
    late_data : array [pool_t] of data_t;
  end;

  -- credits and beats held by the partition and the link layer
  outside_t : record
    next_load : 0..VCS + 1;
    buf_init_sent : boolean;
    hdr : array [pool_t] of hdr_t;
    data : array [pool_t] of data_t;
    beats : 0..BUFFER;
  end;

var
  filling : boolean;
  lookup : beat_t;
  tlp : tlp_t;
  returned : array [port_t] of return_t;
  credit : array [port_t] of credit_port_t;
  outside : array [port_t] of outside_t;

function hdr_grant(q : pool_t) : hdr_t;
begin
  return q = SHARED ? HDR_SHARED : HDR_DEDICATED;
end;

function data_grant(q : pool_t) : data_t;
begin
  return q = SHARED ? DATA_SHARED : DATA_DEDICATED;
end;

function fits(p : port_t; q : pool_t; amount : amount_t) : boolean;
begin
  return credit[p].hdr[q] >= 1 & credit[p].data[q] >= amount;
end;

function pacing(a : allowance_t) : allowance_t;
begin
  return a + GAIN > CAP ? CAP : a + GAIN;
end;

function destination(p : port_t) : boolean;
begin
  return lookup.valid & lookup.mask[p];
end;

-- charge is undefined unless the port is a destination of a first beat that can go
function ready(p : port_t; var charge : pool_t) : boolean;
begin
  undefine charge;
  if !destination(p) then
    return true;
  endif;
  if lookup.first then
    if !credit[p].loaded[SHARED] then
      return false;
    elsif fits(p, lookup.vc, lookup.data) then
      charge := lookup.vc;
    elsif fits(p, SHARED, lookup.data) then
      charge := SHARED;
    else
      return false;
    endif;
  endif;
  return credit[p].buffer >= 1 & credit[p].allowance >= 0;
end;

-- link layer and partition

function return_allowed(p : port_t; combination : 1..RETURN_COMBINATIONS) : boolean;
var
  q : pool_t;
  choice : return_choice_t;
  free : boolean;
begin
  choice := combination / 2;
  free := combination % 2 = 1;
  if free & outside[p].beats = 0 then
    return false;
  endif;
  switch choice
  case 0:
    return true;
  case 1:
    return !outside[p].buf_init_sent;
  case 2:
    return outside[p].next_load <= VCS;
  endswitch;
  q := choice - 3;
  return (q = SHARED | q < VCS) & outside[p].hdr[q] + outside[p].data[q] > 0;
end;

procedure choose_return(p : port_t; combination : 1..RETURN_COMBINATIONS);
var
  q : pool_t;
  r : return_t;
  choice : return_choice_t;
  free : boolean;
begin
  choice := combination / 2;
  free := combination % 2 = 1;
  undefine r;
  r.message := NONE;
  r.buf_free := free;
  if free then
    outside[p].beats := outside[p].beats - 1;
  endif;

  switch choice
  case 0:
  case 1:
    r.message := BUF_INIT;
    outside[p].buf_init_sent := true;
  case 2:
    q := outside[p].next_load = VCS ? SHARED : outside[p].next_load;
    r.message := LOAD;
    r.pool := q;
    r.hdr := hdr_grant(q) - outside[p].hdr[q];
    r.data := data_grant(q) - outside[p].data[q];
    outside[p].next_load := outside[p].next_load + 1;
  else
    q := choice - 3;
    r.message := INCREMENT;
    r.pool := q;
    r.hdr := outside[p].hdr[q];
    r.data := outside[p].data[q];
    outside[p].hdr[q] := 0;
    outside[p].data[q] := 0;
  endswitch;
  returned[p] := r;
end;

-- lookup choices

function ingress_allowed(choice : ingress_choice_t) : boolean;
begin
  if choice = 0 then
    return true;
  endif;
  if choice = 1 then
    return tlp.beats_left > 0;
  endif;
  return tlp.beats_left = 0;
end;

procedure choose_ingress(choice : ingress_choice_t);
var
  code : 0..NEW_TLPS;
  mask : 1..3;
  shape : 0..SHAPES-1;
begin
  if choice = 1 then
    lookup.valid := true;
    lookup.first := false;
    lookup.last := tlp.beats_left = 1;
    lookup.dwords := tlp.beats_left = 1 ? tlp.last_dwords : BEAT_DWORDS;
    lookup.mask := tlp.mask;
    lookup.vc := tlp.vc;
    lookup.data := tlp.data;
    tlp.beats_left := tlp.beats_left - 1;
  elsif choice >= 2 then
    code := choice - 2;
    shape := code % SHAPES;
    code := code / SHAPES;
    tlp.data := code % (MAX_DATA + 1);
    code := code / (MAX_DATA + 1);
    tlp.vc := code % VCS;
    mask := code / VCS + 1;
    for p : port_t do
      tlp.mask[p] := mask = 3 | mask = p + 1;
    endfor;

    -- shapes: one beat of 1 or 2 dwords, two beats ending in 1 or 2 dwords
    tlp.last_dwords := shape % 2 + 1;
    tlp.beats_left := shape / 2;

    lookup.valid := true;
    lookup.first := true;
    lookup.last := tlp.beats_left = 0;
    lookup.dwords := tlp.beats_left = 0 ? tlp.last_dwords : BEAT_DWORDS;
    lookup.mask := tlp.mask;
    lookup.vc := tlp.vc;
    lookup.data := tlp.data;
  endif;
end;

startstate "reset released"
begin
  filling := true;
  undefine lookup;
  lookup.valid := false;
  undefine tlp;
  tlp.beats_left := 0;
  for p : port_t do
    undefine returned[p];
    returned[p].message := NONE;
    returned[p].buf_free := false;
    for q : pool_t do
      credit[p].hdr[q] := 0;
      credit[p].data[q] := 0;
      credit[p].loaded[q] := false;
      credit[p].late_hdr[q] := 0;
      credit[p].late_data[q] := 0;
      outside[p].hdr[q] := 0;
      outside[p].data[q] := 0;
    endfor;
    credit[p].buffer := 0;
    credit[p].allowance := CAP;
    outside[p].next_load := 0;
    outside[p].buf_init_sent := false;
    outside[p].beats := 0;
  endfor;
end;

-- lookup stage, asked for a beat only when its register is empty

ruleset ingress : ingress_choice_t do
  rule "lookup"
    filling & ingress_allowed(ingress)
  ==>
  begin
    choose_ingress(ingress);
    filling := false;
  end;
end;

-- one clock cycle of mcr_credit and the next cycle's return slot. Only one port
-- returns in a cycle, because the ports' counters are independent and only the
-- launch decision joins them.

ruleset slot : 0..2 * RETURN_COMBINATIONS do
  rule "cycle"
    !filling & (slot = 0 | (slot <= RETURN_COMBINATIONS ? return_allowed(0, slot) : return_allowed(PORTS - 1, slot - RETURN_COMBINATIONS) & PORTS > 1))
  ==>
  var
    launch : boolean;
    go : boolean;
    charge : array [port_t] of pool_t;
    debit_hdr : hdr_t;
    debit_data : data_t;
    increment_hdr : hdr_t;
    increment_data : data_t;
    sent : 0..BEAT_DWORDS + 1;
    hdr_next : 0..2 * HDR_SHARED;
    data_next : 0..2 * DATA_SHARED;
    r : return_t;
  begin
    -- check, every destination in the same cycle
    launch := lookup.valid;
    for p : port_t do
      go := ready(p, charge[p]);
      launch := launch & go;
    endfor;

    for p : port_t do
      r := returned[p];

      -- link credits
      for q : pool_t do
        debit_hdr := 0;
        debit_data := 0;
        if launch & destination(p) & lookup.first then
          if charge[p] = q then
            assert fits(p, q, lookup.data) "launched without link credit";
            assert outside[p].hdr[q] + 1 <= hdr_grant(q) & outside[p].data[q] + lookup.data <= data_grant(q) "receiver pool overrun";
            debit_hdr := 1;
            debit_data := lookup.data;
            outside[p].hdr[q] := outside[p].hdr[q] + 1;
            outside[p].data[q] := outside[p].data[q] + lookup.data;
          endif;
        endif;

        increment_hdr := 0;
        increment_data := 0;
        if r.message = INCREMENT & r.pool = q & credit[p].loaded[q] then
          if !(RETURN_LOST_ON_DEBIT & debit_hdr > 0) then
            increment_hdr := r.hdr;
            increment_data := r.data;
          endif;
        endif;

        if r.message = LOAD & r.pool = q then
          assert debit_hdr = 0 "load in the cycle of a debit";
          assert !credit[p].loaded[q] "load while loaded";
          credit[p].hdr[q] := r.hdr;
          credit[p].data[q] := r.data;
          credit[p].loaded[q] := true;
        else
          hdr_next := credit[p].hdr[q] + increment_hdr;
          data_next := credit[p].data[q] + increment_data;
          if LATE_DEBIT then
            assert hdr_next >= credit[p].late_hdr[q] & data_next >= credit[p].late_data[q] "pool goes negative";
            hdr_next := hdr_next - credit[p].late_hdr[q];
            data_next := data_next - credit[p].late_data[q];
            credit[p].late_hdr[q] := debit_hdr;
            credit[p].late_data[q] := debit_data;
          else
            assert hdr_next >= debit_hdr & data_next >= debit_data "pool goes negative";
            hdr_next := hdr_next - debit_hdr;
            data_next := data_next - debit_data;
          endif;
          assert hdr_next <= hdr_grant(q) & data_next <= data_grant(q) "pool overflows";
          credit[p].hdr[q] := hdr_next;
          credit[p].data[q] := data_next;
        endif;
      endfor;

      -- buffer credits
      if r.message = BUF_INIT then
        assert credit[p].buffer = 0 & !(launch & destination(p)) "buf_init with beats held";
        credit[p].buffer := BUFFER;
      endif;
      if launch & destination(p) then
        assert credit[p].buffer >= 1 "launched without buffer credit";
        credit[p].buffer := credit[p].buffer - 1;
        outside[p].beats := outside[p].beats + 1;
      endif;
      if r.buf_free then
        assert credit[p].buffer < BUFFER "buf_free overflows";
        credit[p].buffer := credit[p].buffer + 1;
      endif;

      -- pacing, the marker counts as a dword
      sent := 0;
      if launch & destination(p) then
        assert credit[p].allowance >= 0 "launched without pacing allowance";
        sent := lookup.dwords;
        if lookup.first then
          if charge[p] != SHARED then
            sent := sent + 1;
          endif;
        endif;
      endif;
      credit[p].allowance := pacing(credit[p].allowance) - COST * sent;
    endfor;

    -- next cycle
    for p : port_t do
      undefine returned[p];
      returned[p].message := NONE;
      returned[p].buf_free := false;
    endfor;
    if slot > RETURN_COMBINATIONS then
      choose_return(PORTS - 1, slot - RETURN_COMBINATIONS);
    elsif slot > 0 then
      choose_return(0, slot);
    endif;
    if launch then
      undefine lookup;
      lookup.valid := false;
    endif;
    filling := !lookup.valid;
  end;
end;

-- properties

invariant "link credits conserved"
  forall p : port_t do forall q : pool_t do
    credit[p].loaded[q] ->
      (credit[p].hdr[q] + outside[p].hdr[q] - credit[p].late_hdr[q]
         + (returned[p].message = INCREMENT & returned[p].pool = q ? returned[p].hdr : 0) = hdr_grant(q)
       & credit[p].data[q] + outside[p].data[q] - credit[p].late_data[q]
         + (returned[p].message = INCREMENT & returned[p].pool = q ? returned[p].data : 0) = data_grant(q))
  end end;

invariant "buffer credits conserved"
  forall p : port_t do
    (outside[p].buf_init_sent & returned[p].message != BUF_INIT) ->
      credit[p].buffer + outside[p].beats + (returned[p].buf_free ? 1 : 0) = BUFFER
  end;

liveness "lookup beat is taken"
  !lookup.valid;
