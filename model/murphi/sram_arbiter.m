-- ===========================================================================
-- sram_arbiter.m
-- SRAM arbiter pipeline, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and variants
-- ---------------------------------------------------------------------------
const
  CHIPS     : 2;
  PIXELS    : 2;      -- pixels of chip 0
  CREDIT    : 2;      -- downstream room of chip 0
  PENDING   : 2;      -- pending hit queue of chip 0
  OTHER     : 1;      -- pixels, room and queue of chip 1
  REQ_DEPTH : 2;      -- request FIFO to clk_sram
  RET_DEPTH : 2;      -- return FIFO to clk_proc
  LATENCY   : 2;      -- SRAM read latency in clk_sram cycles
  TAGS      : 4;      -- sequence tags per chip, modulo
  EPOCHS    : 4;      -- reset epochs of clk_proc
  WRITABLE  : 1;      -- addresses the register bus accesses
  BUG       : 0;      -- 1 pair by order, 2 write done when issued,
                      -- 3 re-issue at reset start, 4 grant while re-issuing
  ISSUE_RULE: false;  -- a read issued after a write's issue must see it

type
  chip_t    : 0..CHIPS-1;
  source_t  : 0..CHIPS;            -- CHIPS is the register port
  grant_t   : 0..CHIPS+1;          -- CHIPS+1 grants nothing
  pixel_t   : 0..PIXELS-1;
  address_t : 0..CHIPS*PIXELS-1;
  value_t   : 0..1;
  tag_t     : 0..TAGS-1;
  age_t     : 0..EPOCHS-1;
  credit_t  : 0..CREDIT;
  kind_t    : enum { READ, WRITE };
  issue_t   : enum { WAITING, ISSUED, REISSUE };

  -- Tags and epochs are kept relative: a word's tag counts from the tag of
  -- its source's head hit (or register access), and its age counts the
  -- clk_proc resets since it was issued. The hardware compares absolute
  -- values modulo the same numbers, which gives the same outcome.
  hit_t : record
    full   : boolean;
    pixel  : pixel_t;
    state  : issue_t;
    allow  : array [value_t] of boolean;
  end;

  port_t : record
    busy    : boolean;
    kind    : kind_t;
    address : address_t;
    value   : value_t;
    state   : issue_t;
  end;

  request_t : record
    full    : boolean;
    source  : source_t;
    kind    : kind_t;
    address : address_t;
    value   : value_t;
    tag     : tag_t;
    age     : age_t;
  end;

var
  -- clk_proc
  pending   : array [chip_t] of array [0..PENDING-1] of hit_t;
  downstream: array [chip_t] of credit_t;
  port      : port_t;
  restart   : boolean;
  crossing  : boolean;

  -- crossings and clk_sram
  requests  : array [0..REQ_DEPTH-1] of request_t;
  pipeline  : array [0..LATENCY-1] of request_t;
  returns   : array [0..RET_DEPTH-1] of request_t;
  in_reset  : boolean;
  sram      : array [address_t] of value_t;

  -- reference
  committed : array [address_t] of value_t;
  any_reset : boolean;
  calm      : boolean;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------
procedure empty_hit(var h : hit_t);
begin
  h.full := false;
  undefine h.pixel;
  undefine h.state;
  undefine h.allow;
end;

procedure empty_request(var r : request_t);
begin
  r.full := false;
  undefine r.source;
  undefine r.kind;
  undefine r.address;
  undefine r.value;
  undefine r.tag;
  undefine r.age;
end;

procedure idle_port();
begin
  port.busy := false;
  undefine port.kind;
  undefine port.address;
  undefine port.value;
  undefine port.state;
end;

-- the head of source s moves on by one tag
procedure advance_tags(s : source_t);
begin
  for i : 0..REQ_DEPTH-1 do
    if requests[i].full & requests[i].source = s & requests[i].age = 0 then
      requests[i].tag := (requests[i].tag + TAGS - 1) % TAGS;
    end;
  end;
  for i : 0..LATENCY-1 do
    if pipeline[i].full & pipeline[i].source = s & pipeline[i].age = 0 then
      pipeline[i].tag := (pipeline[i].tag + TAGS - 1) % TAGS;
    end;
  end;
  for i : 0..RET_DEPTH-1 do
    if returns[i].full & returns[i].source = s & returns[i].age = 0 then
      returns[i].tag := (returns[i].tag + TAGS - 1) % TAGS;
    end;
  end;
end;

function credit_of(c : chip_t) : credit_t;
begin
  return (c = 0) ? CREDIT : OTHER;
end;

function queue_of(c : chip_t) : 0..PENDING;
begin
  return (c = 0) ? PENDING : OTHER;
end;

function pixels_of(c : chip_t) : 0..PIXELS;
begin
  return (c = 0) ? PIXELS : OTHER;
end;

function address_of(c : chip_t; p : pixel_t) : address_t;
begin
  return c * PIXELS + p;
end;

function request_count() : 0..REQ_DEPTH;
var n : 0..REQ_DEPTH;
begin
  n := 0;
  for i : 0..REQ_DEPTH-1 do
    if requests[i].full then n := n + 1; end;
  end;
  return n;
end;

function return_count() : 0..RET_DEPTH;
var n : 0..RET_DEPTH;
begin
  n := 0;
  for i : 0..RET_DEPTH-1 do
    if returns[i].full then n := n + 1; end;
  end;
  return n;
end;

function pipeline_count() : 0..LATENCY;
var n : 0..LATENCY;
begin
  n := 0;
  for i : 0..LATENCY-1 do
    if pipeline[i].full then n := n + 1; end;
  end;
  return n;
end;

function hit_count(c : chip_t) : 0..PENDING;
var n : 0..PENDING;
begin
  n := 0;
  for i : 0..PENDING-1 do
    if pending[c][i].full then n := n + 1; end;
  end;
  return n;
end;

-- hits that hold a credit: issued at least once, or passed downstream
function credit_used(c : chip_t) : 0..CREDIT+PENDING;
var n : 0..CREDIT+PENDING;
begin
  n := downstream[c];
  for i : 0..PENDING-1 do
    if pending[c][i].full & pending[c][i].state != WAITING then
      n := n + 1;
    end;
  end;
  return n;
end;

-- first hit of the queue still to be issued, or PENDING
function next_issue(c : chip_t) : 0..PENDING;
begin
  for i : 0..PENDING-1 do
    if pending[c][i].full & pending[c][i].state != ISSUED then
      return i;
    end;
  end;
  return PENDING;
end;

function eligible(s : grant_t) : boolean;
var i : 0..PENDING;
begin
  if s = CHIPS+1 | request_count() = REQ_DEPTH then
    return false;
  end;
  if s = CHIPS then
    return port.busy & port.state != ISSUED;
  end;
  i := next_issue(s);
  if i = PENDING then
    return false;
  end;
  return pending[s][i].state = REISSUE | credit_used(s) < credit_of(s);
end;

function any_eligible() : boolean;
begin
  return exists s : source_t do eligible(s) end;
end;

procedure pop_hit(c : chip_t);
begin
  for i : 0..PENDING-2 do
    pending[c][i] := pending[c][i+1];
  end;
  empty_hit(pending[c][PENDING-1]);
end;

procedure pop_return();
begin
  for i : 0..RET_DEPTH-2 do
    returns[i] := returns[i+1];
  end;
  empty_request(returns[RET_DEPTH-1]);
end;

-- A write into a dual-clock FIFO whose far side is in reset is lost.
procedure push_request(r : request_t);
begin
  if in_reset then
    return;
  end;
  for i : 0..REQ_DEPTH-1 do
    if !requests[i].full then
      requests[i] := r;
      return;
    end;
  end;
  error "request FIFO overflow";
end;

procedure flush_crossings();
begin
  for i : 0..REQ_DEPTH-1 do empty_request(requests[i]); end;
  for i : 0..RET_DEPTH-1 do empty_request(returns[i]); end;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------
startstate "power up"
begin
  for c : chip_t do
    for i : 0..PENDING-1 do empty_hit(pending[c][i]); end;
    downstream[c] := 0;
  end;
  idle_port();
  restart := false;
  crossing := false;
  for i : 0..REQ_DEPTH-1 do empty_request(requests[i]); end;
  for i : 0..LATENCY-1 do empty_request(pipeline[i]); end;
  for i : 0..RET_DEPTH-1 do empty_request(returns[i]); end;
  in_reset := false;
  for a : address_t do
    sram[a] := 0;
    committed[a] := 0;
  end;
  any_reset := false;
  calm := false;
end;

-- ---------------------------------------------------------------------------
-- Inputs of clk_proc
-- ---------------------------------------------------------------------------
ruleset c : chip_t; p : pixel_t do
  rule "hit from the ordering buffer"
    hit_count(c) < queue_of(c) & p < pixels_of(c) & !calm
  ==>
  var i : 0..PENDING-1;
  begin
    i := hit_count(c);
    pending[c][i].full := true;
    pending[c][i].pixel := p;
    pending[c][i].state := WAITING;
  end;
end;

ruleset c : chip_t do
  rule "inversion takes a hit"
    downstream[c] > 0
  ==>
  begin
    downstream[c] := downstream[c] - 1;
  end;
end;

ruleset k : kind_t; a : 0..WRITABLE-1; v : value_t do
  rule "register bus starts an access"
    !port.busy & (k = WRITE | v = 0) & !calm
  ==>
  begin
    port.busy := true;
    port.kind := k;
    port.address := a;
    if k = WRITE then
      port.value := v;
    end;
    port.state := WAITING;
    advance_tags(CHIPS);

    -- a read already issued may now see the new word
    if k = WRITE then
      for c : chip_t do
        for i : 0..PENDING-1 do
          if pending[c][i].full & pending[c][i].state != WAITING &
             address_of(c, pending[c][i].pixel) = a then
            pending[c][i].allow[v] := true;
          end;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- clk_proc cycle: return check, re-issue, grant
-- ---------------------------------------------------------------------------
-- The cycle that handles the end of a clk_sram reset grants nothing, so
-- that no read escapes the re-issue.
ruleset grant : grant_t do
  rule "clk_proc cycle"
    (returns[0].full | restart | any_eligible()) &
    ((restart & BUG != 4 & grant = CHIPS+1) |
     (!(restart & BUG != 4) &
      (eligible(grant) | (!any_eligible() & grant = CHIPS+1))))
  ==>
  var word  : request_t;
      hit   : hit_t;
      c     : chip_t;
      i     : 0..PENDING;
      r     : request_t;
      issue : boolean;
      taken : array [chip_t] of boolean;
      done  : boolean;
  begin
    issue := grant <= CHIPS;
    if grant < CHIPS then
      i := next_issue(grant);
    end;
    for x : chip_t do taken[x] := false; end;
    done := false;

    -- return FIFO head
    if returns[0].full then
      word := returns[0];
      pop_return();
      if word.source < CHIPS then
        c := word.source;
        hit := pending[c][0];
        if hit.full &
           (BUG = 1 | (word.age = 0 & word.tag = 0)) then
          assert word.address = address_of(c, hit.pixel) "hit paired with another pixel's word";
          assert hit.state != WAITING "hit paired before its read was issued";
          assert hit.allow[word.value] "hit read issued after a write saw the old word";
          assert downstream[c] < credit_of(c) "downstream overrun";
          cover "hit gets a written word" word.value = 1;
          taken[c] := true;
        else
          assert any_reset "word discarded without a reset";
          cover "word of an old epoch discarded" word.age > 0;
          cover "repeated word discarded" word.age = 0;
        end;
      else
        if port.busy & word.age = 0 & word.tag = 0 then
          assert word.kind = port.kind "register access answered by another kind";
          assert word.address = port.address "register access answered for another address";
          if port.kind = READ then
            assert word.value = committed[port.address] "read-back missed the last write";
            cover "read-back of a written word" word.value = 1;
          else
            committed[port.address] := port.value;
          end;
          done := true;
        else
          assert any_reset "word discarded without a reset";
        end;
      end;
    end;

    -- re-issue after clk_sram reset
    if restart then
      if BUG != 1 then
        for x : chip_t do
          for j : 0..PENDING-1 do
            if pending[x][j].full & pending[x][j].state = ISSUED then
              pending[x][j].state := REISSUE;
            end;
          end;
        end;
        if port.busy & port.state = ISSUED then
          port.state := REISSUE;
        end;
      end;
      restart := false;
    end;

    -- grant
    if issue & grant < CHIPS then
      c := grant;
      cover "hit read issued again" pending[c][i].state = REISSUE;
      if pending[c][i].state = WAITING then
        for v : value_t do
          if ISSUE_RULE & port.busy & port.kind = WRITE & port.state != WAITING &
             port.address = address_of(c, pending[c][i].pixel) then
            pending[c][i].allow[v] := port.value = v;
          else
            pending[c][i].allow[v] := committed[address_of(c, pending[c][i].pixel)] = v |
              (port.busy & port.kind = WRITE &
               port.address = address_of(c, pending[c][i].pixel) & port.value = v);
          end;
        end;
      end;
      pending[c][i].state := ISSUED;
      r.full := true;
      r.source := c;
      r.kind := READ;
      r.address := address_of(c, pending[c][i].pixel);
      undefine r.value;
      r.tag := i;
      r.age := 0;
      push_request(r);
    elsif issue then
      cover "register access issued again" port.state = REISSUE;
      port.state := ISSUED;
      r.full := true;
      r.source := CHIPS;
      r.kind := port.kind;
      r.address := port.address;
      if port.kind = WRITE then
        r.value := port.value;
      else
        undefine r.value;
      end;
      r.tag := 0;
      r.age := 0;
      push_request(r);
      if BUG = 2 & port.kind = WRITE then
        committed[port.address] := port.value;
        done := true;
      end;
    end;

    -- registered updates
    for x : chip_t do
      if taken[x] then
        pop_hit(x);
        advance_tags(x);
        downstream[x] := downstream[x] + 1;
      end;
    end;
    if done & port.busy then
      idle_port();
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- clk_sram cycle: pipeline, then the next request
-- ---------------------------------------------------------------------------
rule "clk_sram cycle"
  !in_reset & (requests[0].full | pipeline_count() > 0)
==>
var room : boolean;
    r    : request_t;
begin
  room := return_count() + pipeline_count() < RET_DEPTH;
  cover "controller waits for return FIFO room" !room & requests[0].full;

  -- pipeline exit
  if pipeline[LATENCY-1].full then
    assert returns[RET_DEPTH-1].full = false "return FIFO overflow";
    for i : 0..RET_DEPTH-1 do
      if !returns[i].full & pipeline[LATENCY-1].full then
        returns[i] := pipeline[LATENCY-1];
        empty_request(pipeline[LATENCY-1]);
      end;
    end;
  end;
  for i : 0..LATENCY-1 do
    if i > 0 then
      pipeline[LATENCY-i] := pipeline[LATENCY-1-i];
    end;
  end;
  empty_request(pipeline[0]);

  -- next request
  if room & requests[0].full then
    r := requests[0];
    for i : 0..REQ_DEPTH-2 do
      requests[i] := requests[i+1];
    end;
    empty_request(requests[REQ_DEPTH-1]);
    if r.kind = WRITE then
      sram[r.address] := r.value;
    else
      r.value := sram[r.address];
    end;
    if BUG != 2 | r.kind = READ then
      pipeline[0] := r;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Resets
-- ---------------------------------------------------------------------------
rule "clk_sram reset starts"
  !in_reset & !calm
==>
begin
  flush_crossings();
  for i : 0..LATENCY-1 do empty_request(pipeline[i]); end;
  in_reset := true;
  any_reset := true;
  if BUG = 3 then
    crossing := true;
  end;
end;

rule "clk_sram reset ends"
  in_reset
==>
begin
  in_reset := false;
  if BUG != 3 then
    crossing := true;
  end;
end;

-- The arbiter goes on issuing until the synchronized event arrives.
rule "reset event reaches clk_proc"
  crossing
==>
begin
  crossing := false;
  restart := true;
end;

-- Epochs wrap after four resets, so a reset is taken to last longer than
-- the SRAM pipeline and never to leave a word three epochs old. The tag of
-- an old word no longer matters and is dropped.
rule "clk_proc reset"
  !calm & !(exists i : 0..LATENCY-1 do
              pipeline[i].full & pipeline[i].age = EPOCHS-1 end)
==>
begin
  for c : chip_t do
    for i : 0..PENDING-1 do empty_hit(pending[c][i]); end;
    downstream[c] := 0;
  end;
  idle_port();
  restart := false;
  crossing := false;
  flush_crossings();
  for i : 0..LATENCY-1 do
    if pipeline[i].full then
      pipeline[i].age := pipeline[i].age + 1;
      if BUG != 1 then
        undefine pipeline[i].tag;
      end;
    end;
  end;
  any_reset := true;

  -- an abandoned write may or may not have reached the SRAM
  for a : address_t do
    committed[a] := sram[a];
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Resets and new work stop, so a hit or register access that can never
-- complete ends in a state with nothing left to do, which the deadlock check
-- reports. Every later step moves some work on, so no loop can hide it.
rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

rule "work resumes"
  calm & !port.busy & forall c : chip_t do hit_count(c) = 0 end
==>
begin
  calm := false;
end;

cover "hit waits for credit"
  exists c : chip_t do
    next_issue(c) < PENDING & credit_used(c) = credit_of(c) end;
