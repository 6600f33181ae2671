const
  NUM_VCS: 2;
  NUM_OUT_VCS: 2;
  DEPTH: 2;
  SPINE_DEPTH: 2;
  SEQ_MOD: 2;

  -- a joint reset returns the model to its start state, so one reset reaches every state that more
  -- would, and once it is spent no reset can hide a deadlock from the liveness checks
  MAX_RESETS: 1;

  -- false only in the run that reproduces a credit lost across reset release
  READY_RULE: true;

  -- false only in the run in which a credit reaches its sender ahead of the receiver's ready
  CREDIT_AFTER_READY: true;

type
  vc_t: 0..NUM_VCS-1;
  out_vc_t: 0..NUM_OUT_VCS-1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..DEPTH;
  spine_count_t: 0..SPINE_DEPTH;
  slot_t: 0..DEPTH-1;

  flit_t: record
    vc: vc_t;
    out_vc: out_vc_t;
    head: boolean;
    tail: boolean;
    seq: seq_t;
  end;

  queue_t: record
    count: count_t;
    slot: array[slot_t] of flit_t;
  end;

var
  resets_left: 0..MAX_RESETS;
  partner_reset: boolean;
  row_reset: boolean;
  column_reset: boolean;

  -- CONTROL.ENABLE
  row_enable: boolean;

  -- ready bits of the other end, each registered at this end
  row_sees_partner: boolean;
  partner_sees_row: boolean;
  column_sees_row: boolean;
  row_sees_column: boolean;

  -- link partner, sender on port_in
  partner_credits: array[vc_t] of count_t;
  partner_open: array[vc_t] of boolean;
  partner_out_vc: array[vc_t] of out_vc_t;
  partner_seq: array[vc_t] of seq_t;

  -- port link, one flit and one credit per vc in flight
  link_valid: boolean;
  link_flit: flit_t;
  link_credit: array[vc_t] of boolean;

  -- row ingress, receiver on port_in
  ingress: array[vc_t] of queue_t;
  ingress_owed: array[vc_t] of count_t;
  ingress_open: array[vc_t] of boolean;

  -- allocator, sender on spine_out
  owner: array[out_vc_t] of vc_t;
  departing: array[vc_t] of out_vc_t;
  spine_credits: array[out_vc_t] of spine_count_t;

  -- column spine link
  spine_valid: boolean;
  spine_flit: flit_t;
  spine_credit: array[out_vc_t] of boolean;

  -- column, receiver on spine_out
  column_owed: array[out_vc_t] of spine_count_t;
  column_open: array[out_vc_t] of vc_t;
  column_seq: array[vc_t] of seq_t;

procedure assert_reset();
begin
  partner_reset := true;
  row_reset := true;
  column_reset := true;
  row_enable := false;
  row_sees_partner := false;
  partner_sees_row := false;
  column_sees_row := false;
  row_sees_column := false;

  for v: vc_t do
    partner_credits[v] := 0;
    partner_open[v] := false;
    undefine partner_out_vc[v];
    partner_seq[v] := 0;
    link_credit[v] := false;
    ingress[v].count := 0;
    undefine ingress[v].slot;
    ingress_owed[v] := DEPTH;
    ingress_open[v] := false;
    undefine departing[v];
    column_seq[v] := 0;
  end;
  link_valid := false;
  undefine link_flit;

  for o: out_vc_t do
    undefine owner[o];
    spine_credits[o] := 0;
    spine_credit[o] := false;
    column_owed[o] := SPINE_DEPTH;
    undefine column_open[o];
  end;
  spine_valid := false;
  undefine spine_flit;
end;

function link_count(v: vc_t): 0..1;
begin
  return (link_valid & link_flit.vc = v) ? 1 : 0;
end;

function spine_count(o: out_vc_t): 0..1;
begin
  return (spine_valid & spine_flit.out_vc = o) ? 1 : 0;
end;

startstate "power-on reset"
begin
  resets_left := MAX_RESETS;
  assert_reset();
end;

-- reset
rule "joint reset asserted"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  assert_reset();
end;

rule "partner leaves reset"
  partner_reset
==>
begin
  partner_reset := false;
end;

rule "row leaves reset"
  row_reset
==>
begin
  row_reset := false;
end;

rule "column leaves reset"
  column_reset
==>
begin
  column_reset := false;
end;

-- ready bits
-- A ready output rises with its end leaving reset, and the register of it at the other end is
-- held in reset with that end, so each copy rises once both ends are out of reset.
rule "row registers port_in_tx_ready"
  READY_RULE & !partner_reset & !row_reset & !row_sees_partner
==>
begin
  row_sees_partner := true;
end;

rule "partner registers port_in_rx_ready"
  READY_RULE & !partner_reset & !row_reset & !partner_sees_row
==>
begin
  partner_sees_row := true;
end;

rule "column registers spine_out_tx_ready"
  READY_RULE & !row_reset & !column_reset & !column_sees_row
==>
begin
  column_sees_row := true;
end;

rule "row registers spine_out_rx_ready"
  READY_RULE & !row_reset & !column_reset & !row_sees_column
==>
begin
  row_sees_column := true;
end;

-- software sets CONTROL.ENABLE once the configuration is written
rule "enable set"
  !row_reset & !row_enable
==>
begin
  row_enable := true;
end;

-- link partner
ruleset v: vc_t; o: out_vc_t; single: boolean do
  rule "partner sends head"
    !partner_reset & (!READY_RULE | partner_sees_row)
    & !link_valid & !partner_open[v] & partner_credits[v] > 0
  ==>
  begin
    link_valid := true;
    link_flit.vc := v;
    link_flit.out_vc := o;
    link_flit.head := true;
    link_flit.tail := single;
    link_flit.seq := partner_seq[v];
    partner_seq[v] := (partner_seq[v] + 1) % SEQ_MOD;
    partner_credits[v] := partner_credits[v] - 1;
    if !single then
      partner_open[v] := true;
      partner_out_vc[v] := o;
    end;
  end;
end;

ruleset v: vc_t do
  rule "partner sends tail"
    !partner_reset & (!READY_RULE | partner_sees_row)
    & !link_valid & partner_open[v] & partner_credits[v] > 0
  ==>
  begin
    link_valid := true;
    link_flit.vc := v;
    link_flit.out_vc := partner_out_vc[v];
    link_flit.head := false;
    link_flit.tail := true;
    link_flit.seq := partner_seq[v];
    partner_seq[v] := (partner_seq[v] + 1) % SEQ_MOD;
    partner_credits[v] := partner_credits[v] - 1;
    partner_open[v] := false;
    undefine partner_out_vc[v];
  end;

  -- A sender in reset, or one that has not yet registered the receiver's ready, ignores the
  -- credit bus. A credit that gets there that early is lost.
  rule "partner takes credit"
    link_credit[v] & (!CREDIT_AFTER_READY | !READY_RULE | partner_sees_row)
  ==>
  begin
    if !partner_reset & (!READY_RULE | partner_sees_row) then
      assert "sender credit count above depth" partner_credits[v] < DEPTH;
      partner_credits[v] := partner_credits[v] + 1;
    end;
    link_credit[v] := false;
  end;
end;

-- row ingress
rule "ingress takes flit"
  link_valid
==>
var
  v: vc_t;
begin
  v := link_flit.vc;
  assert "flit sent to a receiver in reset" !row_reset;
  assert "ingress buffer overflow" ingress[v].count < DEPTH;
  if link_flit.head then
    assert "head inside an open packet" !ingress_open[v];
  else
    assert "tail without its head" ingress_open[v];
  end;
  ingress_open[v] := !link_flit.tail;

  ingress[v].slot[ingress[v].count] := link_flit;
  ingress[v].count := ingress[v].count + 1;
  link_valid := false;
  undefine link_flit;
end;

ruleset v: vc_t do
  rule "ingress returns credit"
    !row_reset & row_enable & ingress_owed[v] > 0 & !link_credit[v]
    & (!READY_RULE | row_sees_partner)
  ==>
  begin
    ingress_owed[v] := ingress_owed[v] - 1;
    link_credit[v] := true;
  end;
end;

-- allocation and crossbar
ruleset v: vc_t do
  rule "flit departs to spine"
    !row_reset & !spine_valid & ingress[v].count > 0
    & spine_credits[ingress[v].slot[0].out_vc] > 0
    & (ingress[v].slot[0].head
       ? isundefined(owner[ingress[v].slot[0].out_vc])
       : (!isundefined(owner[ingress[v].slot[0].out_vc])
          & owner[ingress[v].slot[0].out_vc] = v))
  ==>
  var
    f: flit_t;
  begin
    f := ingress[v].slot[0];
    for s: slot_t do
      if s < DEPTH - 1 then
        ingress[v].slot[s] := ingress[v].slot[s + 1];
      end;
    end;
    undefine ingress[v].slot[DEPTH - 1];
    ingress[v].count := ingress[v].count - 1;

    cover "flit departs while reset credits are owed" ingress_owed[v] > 0;
    assert "owed count above depth" ingress_owed[v] < DEPTH;
    ingress_owed[v] := ingress_owed[v] + 1;
    spine_credits[f.out_vc] := spine_credits[f.out_vc] - 1;

    if f.head & !f.tail then
      owner[f.out_vc] := v;
      departing[v] := f.out_vc;
    end;
    if f.tail then
      undefine owner[f.out_vc];
      undefine departing[v];
    end;

    spine_valid := true;
    spine_flit := f;
  end;
end;

ruleset o: out_vc_t do
  rule "allocator takes spine credit"
    spine_credit[o] & (!CREDIT_AFTER_READY | !READY_RULE | row_sees_column)
  ==>
  begin
    if !row_reset & (!READY_RULE | row_sees_column) then
      assert "spine credit count above depth" spine_credits[o] < SPINE_DEPTH;
      spine_credits[o] := spine_credits[o] + 1;
    end;
    spine_credit[o] := false;
  end;
end;

-- column
rule "column takes flit"
  spine_valid
==>
var
  o: out_vc_t;
begin
  o := spine_flit.out_vc;
  assert "flit sent to a receiver in reset" !column_reset;
  if spine_flit.head then
    assert "packets interleaved on an output vc" isundefined(column_open[o]);
  else
    assert "tail without its head on an output vc"
      !isundefined(column_open[o]) & column_open[o] = spine_flit.vc;
  end;
  if spine_flit.tail then
    undefine column_open[o];
  else
    column_open[o] := spine_flit.vc;
  end;
  assert "flit out of order on its vc" spine_flit.seq = column_seq[spine_flit.vc];
  column_seq[spine_flit.vc] := (column_seq[spine_flit.vc] + 1) % SEQ_MOD;

  assert "owed count above depth" column_owed[o] < SPINE_DEPTH;
  column_owed[o] := column_owed[o] + 1;
  spine_valid := false;
  undefine spine_flit;
end;

ruleset o: out_vc_t do
  rule "column returns credit"
    !column_reset & column_owed[o] > 0 & !spine_credit[o]
    & (!READY_RULE | column_sees_row)
  ==>
  begin
    column_owed[o] := column_owed[o] - 1;
    spine_credit[o] := true;
  end;
end;

-- credits
ruleset v: vc_t do
  invariant "port link credits conserved"
    (!partner_reset & !row_reset)
    -> partner_credits[v] + link_count(v) + ingress[v].count + ingress_owed[v]
       + (link_credit[v] ? 1 : 0) = DEPTH;
end;

ruleset o: out_vc_t do
  invariant "spine credits conserved"
    (!row_reset & !column_reset)
    -> spine_credits[o] + spine_count(o) + column_owed[o]
       + (spine_credit[o] ? 1 : 0) = SPINE_DEPTH;
end;

-- ownership
ruleset v: vc_t do
  invariant "a departing packet owns its output vc"
    !isundefined(departing[v])
    -> (!isundefined(owner[departing[v]]) & owner[departing[v]] = v);

  invariant "a buffered tail keeps its ownership"
    (ingress[v].count > 0 & !ingress[v].slot[0].head)
    -> (!isundefined(departing[v]) & departing[v] = ingress[v].slot[0].out_vc);
end;

ruleset o: out_vc_t do
  invariant "one owner per output vc"
    !isundefined(owner[o])
    -> (!isundefined(departing[owner[o]]) & departing[owner[o]] = o);
end;

-- reachability
cover "head waits for an output vc owned by the other input vc"
  exists v: vc_t do
    ingress[v].count > 0 & ingress[v].slot[0].head
    & !isundefined(owner[ingress[v].slot[0].out_vc])
    & owner[ingress[v].slot[0].out_vc] != v
  end;

cover "ingress buffer full"
  exists v: vc_t do ingress[v].count = DEPTH end;

cover "one end out of reset while the other is in reset"
  partner_reset != row_reset | row_reset != column_reset;

cover "reset credits wait for the sender's ready"
  !row_reset & !row_sees_partner & row_enable
  & (exists v: vc_t do ingress_owed[v] = DEPTH end);

cover "credits wait for the receiver's ready"
  !row_reset & !column_reset & !row_sees_column & column_sees_row
  & (exists o: out_vc_t do spine_credit[o] end);

cover "reset credits wait for CONTROL.ENABLE"
  !row_reset & !row_enable & row_sees_partner;

-- progress
liveness "every buffered flit can leave"
  !link_valid & !spine_valid
  & (forall v: vc_t do ingress[v].count = 0 end);

liveness "every sender can regain its full credit"
  (forall v: vc_t do partner_credits[v] = DEPTH end)
  & (forall o: out_vc_t do spine_credits[o] = SPINE_DEPTH end);
