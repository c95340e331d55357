-- ===========================================================================
-- register_protocol.m
-- Register protocol replay rule across resets
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and variants
-- ---------------------------------------------------------------------------
const
  SEQS      : 3;      -- sequence numbers, modulo
  SLOTS     : 2;      -- datagrams in flight per direction
  BUG       : 0;      -- 1 soft reset on execution, 2 replay resets again
  SPEC_RULE : false;  -- every number but the stored one is executed
  TX_CLEARS : false;  -- an Ethernet reset empties the store

type
  seq_t     : 0..SEQS-1;
  value_t   : 0..2;
  op_t      : enum { READ, WRITE, SOFT_RESET };
  slot_t    : scalarset(SLOTS);
  eth_t     : enum { IDLE, BUSY, SENDING, REPLAYING, RESETTING };

  datagram_t : record
    full  : boolean;
    seq   : seq_t;
    op    : op_t;
    value : value_t;
  end;

  host_t : record
    busy   : boolean;
    seq    : seq_t;
    op     : op_t;
    value  : value_t;
    expect : value_t;
    known  : boolean;
    dirty  : boolean;
  end;

  store_t : record
    valid : boolean;
    reply : datagram_t;
    mark  : boolean;
  end;

  ghost_t : record
    executed : boolean;
    reset    : boolean;
  end;

var
  host      : host_t;
  requests  : array [slot_t] of datagram_t;
  replies   : array [slot_t] of datagram_t;
  eth       : eth_t;
  eth_seq   : seq_t;
  store     : store_t;
  to_proc   : datagram_t;
  from_proc : datagram_t;
  proc      : datagram_t;
  register  : value_t;
  ghost     : array [seq_t] of ghost_t;
  calm      : boolean;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------
procedure empty(var d : datagram_t);
begin
  d.full := false;
  undefine d.seq;
  undefine d.op;
  undefine d.value;
end;

function carries(d : datagram_t; n : seq_t) : boolean;
begin
  return d.full & d.seq = n;
end;

-- A number is reused only after every datagram of its previous turn and of
-- the turn after it has gone. This stands for the 32-bit number space, in
-- which a datagram never outlives 2^31 requests.
function in_use(n : seq_t) : boolean;
begin
  for i : slot_t do
    if carries(requests[i], n) | carries(replies[i], n) then
      return true;
    end;
  end;
  if carries(to_proc, n) | carries(from_proc, n) | carries(proc, n) then
    return true;
  end;
  if (eth = BUSY | eth = REPLAYING) & eth_seq = n then
    return true;
  end;
  return eth = SENDING & store.reply.seq = n;
end;

function reusable(n : seq_t) : boolean;
begin
  return !in_use(n) & !in_use((n + 1) % SEQS);
end;

function newer(n : seq_t) : boolean;
begin
  if SPEC_RULE then
    return !store.valid | n != store.reply.seq;
  else
    return !store.valid | n = (store.reply.seq + 1) % SEQS;
  end;
end;

procedure reset_proc();
begin
  register := 0;
  empty(to_proc);
  empty(proc);
  empty(from_proc);
end;

function crossing_idle() : boolean;
begin
  return !to_proc.full & !proc.full & !from_proc.full;
end;

procedure count_reset(n : seq_t);
begin
  assert !ghost[n].reset "soft reset performed twice";
  ghost[n].reset := true;
end;

procedure put_reply(d : datagram_t);
begin
  for i : slot_t do
    if !replies[i].full then
      replies[i] := d;
      return;
    end;
  end;
  error "no free reply slot";
end;

function reply_room() : boolean;
begin
  return exists i : slot_t do !replies[i].full end;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------
startstate "power up"
begin
  host.busy := false;
  host.seq := 0;
  undefine host.op;
  undefine host.value;
  host.expect := 0;
  host.known := true;
  host.dirty := false;
  for i : slot_t do
    empty(requests[i]);
    empty(replies[i]);
  end;
  eth := IDLE;
  undefine eth_seq;
  store.valid := false;
  empty(store.reply);
  store.mark := false;
  empty(to_proc);
  empty(from_proc);
  empty(proc);
  register := 0;
  for n : seq_t do
    ghost[n].executed := false;
    ghost[n].reset := false;
  end;
  calm := false;
end;

-- ---------------------------------------------------------------------------
-- Host
-- ---------------------------------------------------------------------------
ruleset op : op_t; value : 1..2 do
  rule "host issues a request"
    !host.busy & reusable(host.seq) & (op = WRITE | value = 1)
  ==>
  begin
    host.busy := true;
    host.op := op;
    if op = WRITE then
      host.value := value;
    else
      undefine host.value;
    end;
    host.dirty := false;
    ghost[host.seq].executed := false;
    ghost[host.seq].reset := false;
  end;
end;

ruleset i : slot_t do
  rule "host sends or repeats its request"
    host.busy & !requests[i].full
  ==>
  begin
    requests[i].full := true;
    requests[i].seq := host.seq;
    requests[i].op := host.op;
    if host.op = WRITE then
      requests[i].value := host.value;
    end;
  end;

  rule "host takes a reply"
    replies[i].full
  ==>
  var age : 0..SEQS-1;
  begin
    age := (host.seq + SEQS - replies[i].seq) % SEQS;
    if host.busy & age = 0 then
      assert replies[i].op = host.op "reply to another operation";
      if host.op = WRITE then
        assert replies[i].value = host.value "write reply with other data";
        if !host.dirty then
          host.expect := host.value;
          host.known := true;
        end;
      elsif host.op = SOFT_RESET then
        if !host.dirty then
          host.expect := 0;
          host.known := true;
        end;
      else
        if host.known then
          assert replies[i].value = host.expect "read returned a stale value";
        elsif !host.dirty then
          host.expect := replies[i].value;
          host.known := true;
        end;
      end;
      host.busy := false;
      undefine host.op;
      undefine host.value;
      host.seq := (host.seq + 1) % SEQS;
    elsif age >= 1 & (age <= SEQS - 2 | !host.busy) then
      cover "old reply ignored" true;
    else
      error "reply to a request never sent";
    end;
    empty(replies[i]);
  end;
end;

-- ---------------------------------------------------------------------------
-- Network
-- ---------------------------------------------------------------------------
ruleset i : slot_t do
  rule "request lost"
    requests[i].full & !calm
  ==>
  begin
    empty(requests[i]);
  end;

  rule "reply lost"
    replies[i].full & !calm
  ==>
  begin
    empty(replies[i]);
  end;

  ruleset j : slot_t do
    rule "request duplicated"
      requests[i].full & !calm & !requests[j].full
    ==>
    begin
      requests[j] := requests[i];
    end;

    rule "reply duplicated"
      replies[i].full & !calm & !replies[j].full
    ==>
    begin
      replies[j] := replies[i];
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Ethernet side
-- ---------------------------------------------------------------------------
ruleset i : slot_t do
  rule "board takes a request"
    eth = IDLE & crossing_idle() & requests[i].full
  ==>
  begin
    if store.valid & requests[i].seq = store.reply.seq then
      eth := REPLAYING;
      eth_seq := requests[i].seq;
    elsif newer(requests[i].seq) then
      to_proc := requests[i];
      eth := BUSY;
      eth_seq := requests[i].seq;
    else
      cover "older request dropped" true;
    end;
    empty(requests[i]);
  end;
end;

-- A reply that comes back after an Ethernet reset is stored all the same,
-- because its request has been executed and must not run again. It leaves
-- when the request is repeated, to the repeat's source.
rule "board stores the reply"
  from_proc.full
==>
begin
  assert eth = IDLE | (eth = BUSY & from_proc.seq = eth_seq)
    "reply from clk_proc that nothing awaits";
  cover "reply stored after an Ethernet reset" eth = IDLE;
  store.valid := true;
  store.reply := from_proc;
  store.mark := from_proc.op = SOFT_RESET & BUG != 1;
  if eth = BUSY then
    eth := SENDING;
  end;
  undefine eth_seq;
  empty(from_proc);
end;

rule "board sends the reply"
  eth = SENDING & reply_room()
==>
begin
  put_reply(store.reply);
  if store.mark then
    eth := RESETTING;
  else
    eth := IDLE;
  end;
end;

rule "board replays the stored reply"
  eth = REPLAYING & reply_room()
==>
begin
  put_reply(store.reply);
  undefine eth_seq;
  cover "soft reset replayed after it acted" store.reply.op = SOFT_RESET & !store.mark;
  cover "soft reset acts after a replay" store.mark;
  if store.mark | (BUG = 2 & store.reply.op = SOFT_RESET) then
    eth := RESETTING;
  else
    eth := IDLE;
  end;
end;

rule "soft reset acts"
  eth = RESETTING
==>
begin
  count_reset(store.reply.seq);
  reset_proc();
  store.mark := false;
  eth := IDLE;
end;

rule "Ethernet side reset"
  eth != RESETTING & !calm
==>
begin
  if TX_CLEARS then
    store.valid := false;
    empty(store.reply);
    store.mark := false;
  end;
  empty(to_proc);
  eth := IDLE;
  undefine eth_seq;
end;

-- ---------------------------------------------------------------------------
-- clk_proc register bus
-- ---------------------------------------------------------------------------
rule "register bus takes the request"
  !proc.full & to_proc.full
==>
begin
  proc := to_proc;
  empty(to_proc);
end;

rule "register bus executes"
  proc.full & !from_proc.full
==>
begin
  assert !ghost[proc.seq].executed "request executed twice";
  ghost[proc.seq].executed := true;

  if proc.op = READ then
    proc.value := register;
  elsif proc.op = WRITE then
    register := proc.value;
  end;

  -- reset on execution
  if proc.op = SOFT_RESET & BUG = 1 then
    count_reset(proc.seq);
    ghost[proc.seq].executed := false;
    reset_proc();
    if eth = BUSY then
      eth := IDLE;
      undefine eth_seq;
    end;
  else
    from_proc := proc;
    empty(proc);
  end;
end;

rule "clk_proc reset"
  !calm
==>
begin
  cover "request abandoned by a clk_proc reset" eth = BUSY;
  if eth = BUSY then
    ghost[eth_seq].executed := false;
    eth := IDLE;
    undefine eth_seq;
  end;
  if proc.full then
    ghost[proc.seq].executed := false;
  end;
  if from_proc.full then
    ghost[from_proc.seq].executed := false;
  end;
  reset_proc();

  -- the host cannot see this reset, so it stops predicting the register
  host.known := false;
  host.dirty := true;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Faults stop for good, so that progress is shown without help from a
-- reset or a lost datagram.
rule "faults stop"
  !calm
==>
begin
  calm := true;
end;

invariant "stored reply owes at most one reset"
  store.mark -> store.reply.op = SOFT_RESET;

liveness "host can always issue again"
  !host.busy & reusable(host.seq);
