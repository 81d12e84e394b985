-- a ring of 3 slots stands for the 256 tags of an engine
const
  ENGINES: 2;
  CHANNELS: 2;
  SLOTS: 3;
  QUEUE_DEPTH: 2;
  LIMIT_MAX: 2;
  POOL: 3;
  FAULT_CFG_CREDIT: false;

type
  engine_t: 0..ENGINES-1;
  channel_t: 0..CHANNELS-1;
  index_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  pool_t: 0..POOL-1;
  limit_t: 1..LIMIT_MAX;
  credit_t: -1..LIMIT_MAX+1;
  kind_t: enum {LOOKUP, CONFIG};

  -- an answered slot keeps only its valid bit
  slot_t: record
    kind: kind_t;
    channel: channel_t;
    issued: boolean;
    valid: boolean;
  end;

  -- slot[k] is the tag k places after the release pointer
  engine_state_t: record
    count: count_t;
    slot: array [index_t] of slot_t;
  end;

  -- tag is counted from the engine's release pointer
  message_t: record
    engine: engine_t;
    tag: index_t;
    channel: channel_t;
  end;

  answer_t: record
    engine: engine_t;
    tag: index_t;
    channel: channel_t;
  end;

var
  engine: array [engine_t] of engine_state_t;
  pool: array [pool_t] of message_t;
  answer: answer_t;
  outstanding: array [channel_t] of credit_t;
  limit: array [channel_t] of limit_t;
  lowered: array [channel_t] of boolean;
  old_responses: 0..2;
  draining: boolean;
  reset_left: boolean;

-- ring arithmetic

function is_outstanding(e: engine_t; t: index_t): boolean;
begin
  return t < engine[e].count;
end;

function queued_lookups(e: engine_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: index_t do
    if k < engine[e].count then
      if !engine[e].slot[k].valid & engine[e].slot[k].kind = LOOKUP & !engine[e].slot[k].issued then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function held_config(e: engine_t): boolean;
begin
  return exists k: index_t do
    k < engine[e].count & !engine[e].slot[k].valid & engine[e].slot[k].kind = CONFIG & !engine[e].slot[k].issued
  endexists;
end;

-- oldest unissued lookup, or SLOTS when the queue is empty
function queue_head(e: engine_t): count_t;
begin
  for k: index_t do
    if k < engine[e].count then
      if !engine[e].slot[k].valid & engine[e].slot[k].kind = LOOKUP & !engine[e].slot[k].issued then return k; endif;
    endif;
  endfor;
  return SLOTS;
end;

function config_tag(e: engine_t): index_t;
begin
  for k: index_t do
    if k < engine[e].count then
      if !engine[e].slot[k].valid & engine[e].slot[k].kind = CONFIG & !engine[e].slot[k].issued then return k; endif;
    endif;
  endfor;
  error "no held configuration packet";
  return 0;
end;

function unanswered(c: channel_t): 0..ENGINES*SLOTS;
var n: 0..ENGINES*SLOTS;
begin
  n := 0;
  for e: engine_t do
    for k: index_t do
      if k < engine[e].count then
        alias s: engine[e].slot[k] do
          if !s.valid & s.kind = LOOKUP & s.channel = c & s.issued then n := n + 1; endif;
        endalias;
      endif;
    endfor;
  endfor;
  return n;
end;

-- message pool, kept sorted so that equal pools are one state

function message_key(i: pool_t): 0..255;
begin
  if isundefined(pool[i].engine) then return 255; endif;
  return pool[i].engine * 8 + pool[i].tag * 2 + pool[i].channel;
end;

procedure sort_pool();
var held: message_t;
begin
  for pass: pool_t do
    for i: pool_t do
      if i < POOL - 1 then
        if message_key(i) > message_key(i + 1) then
          held := pool[i];
          pool[i] := pool[i + 1];
          pool[i + 1] := held;
        endif;
      endif;
    endfor;
  endfor;
  undefine held;
end;

function pool_full(): boolean;
begin
  return forall i: pool_t do !isundefined(pool[i].engine) endforall;
end;

procedure pool_add(m: message_t);
begin
  assert !pool_full() "message pool overflow";
  pool[POOL - 1] := m;
  sort_pool();
end;

procedure pool_remove(i: pool_t);
begin
  undefine pool[i];
  sort_pool();
end;

procedure return_credit(c: channel_t);
begin
  outstanding[c] := outstanding[c] - 1;
  if outstanding[c] <= limit[c] then lowered[c] := false; endif;
end;

procedure clear_block();
begin
  for e: engine_t do
    engine[e].count := 0;
    undefine engine[e].slot;
  endfor;
  for c: channel_t do
    outstanding[c] := 0;
    limit[c] := 1;
    lowered[c] := false;
  endfor;
  undefine answer;
end;

ruleset resettable: boolean do
  startstate "power-up"
    clear_block();
    undefine pool;
    old_responses := 0;
    draining := false;
    reset_left := resettable;
  endstartstate;
endruleset;

-- cluster side

ruleset e: engine_t; c: channel_t; kind: kind_t do
  rule "accept request"
    (kind = CONFIG -> c = 0 & e = 0) &
    engine[e].count < SLOTS &
    (kind = LOOKUP -> queued_lookups(e) < QUEUE_DEPTH) &
    (kind = CONFIG -> !held_config(e))
  ==>
    alias s: engine[e].slot[engine[e].count] do
      s.kind := kind;
      if kind = LOOKUP then s.channel := c; else undefine s.channel; endif;
      s.issued := false;
      s.valid := false;
    endalias;
    engine[e].count := engine[e].count + 1;
  endrule;
endruleset;

ruleset e: engine_t do
  rule "release oldest tag"
    engine[e].count > 0 &
    engine[e].slot[0].valid
  ==>
    for k: index_t do
      if k < SLOTS - 1 then engine[e].slot[k] := engine[e].slot[k + 1]; endif;
    endfor;
    undefine engine[e].slot[SLOTS - 1];
    engine[e].count := engine[e].count - 1;
    -- a response to the released tag can only be dropped as stale from now on
    for i: pool_t do
      if !isundefined(pool[i].engine) & pool[i].engine = e then
        if pool[i].tag = 0 then
          undefine pool[i];
        else
          pool[i].tag := pool[i].tag - 1;
        endif;
      endif;
    endfor;
    if !isundefined(answer.engine) & answer.engine = e then
      if answer.tag = 0 then
        undefine answer;
      else
        answer.tag := answer.tag - 1;
      endif;
    endif;
    sort_pool();
  endrule;
endruleset;

-- issue

ruleset e: engine_t do
  rule "grant lookup"
    !draining &
    queue_head(e) < SLOTS &
    outstanding[engine[e].slot[queue_head(e)].channel] < limit[engine[e].slot[queue_head(e)].channel] &
    !pool_full()
  ==>
  var m: message_t;
  begin
    alias s: engine[e].slot[queue_head(e)] do
      m.engine := e;
      m.tag := queue_head(e);
      m.channel := s.channel;
      s.issued := true;
      outstanding[s.channel] := outstanding[s.channel] + 1;
    endalias;
    pool_add(m);
  endrule;
endruleset;

-- configuration runs during the drain too, so software can shorten it
ruleset e: engine_t; c: channel_t; value: 0..LIMIT_MAX do
  rule "grant and execute configuration"
    (e != 0 -> c = 0 & value = 0) &
    held_config(e) &
    isundefined(answer.engine)
  ==>
    answer.engine := e;
    answer.tag := config_tag(e);
    answer.channel := 0;
    engine[e].slot[config_tag(e)].issued := true;
    if e = 0 & value > 0 then
      limit[c] := value;
      if outstanding[c] > limit[c] then lowered[c] := true; endif;
    endif;
  endrule;
endruleset;

-- engine tag check

procedure check_response(e: engine_t; t: index_t; c: channel_t; local: boolean);
begin
  if !is_outstanding(e, t) then
    return;
  endif;
  alias s: engine[e].slot[t] do
    if s.valid then
      return;
    endif;
    if !s.issued then error "response to a tag that was never issued"; endif;
    if local & s.kind != CONFIG then error "configuration answer for a lookup"; endif;
    if !local & s.kind != LOOKUP then error "link response for a configuration tag"; endif;
    if !local & s.channel != c then error "response carries another request's channel"; endif;
    s.valid := true;
    undefine s.kind;
    undefine s.channel;
    undefine s.issued;
    if !local | FAULT_CFG_CREDIT then
      return_credit(c);
    endif;
  endalias;
end;

-- coprocessor and link

ruleset i: pool_t do
  rule "deliver response"
    !isundefined(pool[i].engine)
  ==>
  var m: message_t;
  begin
    m := pool[i];
    pool_remove(i);
    if !draining then
      check_response(m.engine, m.tag, m.channel, false);
    endif;
  endrule;

  rule "duplicate response"
    !isundefined(pool[i].engine) & !pool_full()
  ==>
    pool_add(pool[i]);
  endrule;

  rule "lose response in a failed burst"
    !isundefined(pool[i].engine)
  ==>
    pool_remove(i);
  endrule;
endruleset;

rule "deliver configuration answer"
  !isundefined(answer.engine)
==>
  check_response(answer.engine, answer.tag, answer.channel, true);
  undefine answer;
endrule;

-- timeout of the oldest issued tag

ruleset e: engine_t do
  rule "timeout"
    engine[e].count > 0 &
    !engine[e].slot[0].valid &
    engine[e].slot[0].issued
  ==>
    alias s: engine[e].slot[0] do
      if s.kind = LOOKUP then
        return_credit(s.channel);
      endif;
      s.valid := true;
      undefine s.kind;
      undefine s.channel;
      undefine s.issued;
    endalias;
  endrule;
endruleset;

-- block reset while the coprocessor keeps running

rule "block reset"
  reset_left
==>
  clear_block();
  -- two responses from before the reset are enough to cross the drain
  for i: pool_t do
    if !isundefined(pool[i].engine) & old_responses < 2 then old_responses := old_responses + 1; endif;
  endfor;
  undefine pool;
  draining := true;
  reset_left := false;
endrule;

-- responses to tags issued before the reset carry tags that new requests reuse
rule "deliver response from before the reset"
  old_responses > 0
==>
  old_responses := old_responses - 1;
  if !draining then error "response from before the reset reached an engine after the drain"; endif;
endrule;

rule "lose response from before the reset"
  old_responses > 0
==>
  old_responses := old_responses - 1;
endrule;

-- the drain outlasts the coprocessor's longest response time
rule "end drain"
  draining & old_responses = 0
==>
  draining := false;
endrule;

-- properties

invariant "credit count never negative or above its limit"
  forall c: channel_t do
    outstanding[c] >= 0 & (outstanding[c] <= limit[c] | lowered[c])
  endforall;

invariant "credit count equals the issued lookups not yet answered"
  forall c: channel_t do
    outstanding[c] = unanswered(c)
  endforall;

invariant "no lookup granted during the drain"
  draining -> forall i: pool_t do isundefined(pool[i].engine) endforall;

invariant "configuration answer belongs to an issued configuration tag"
  !isundefined(answer.engine) ->
    (is_outstanding(answer.engine, answer.tag) & !engine[answer.engine].slot[answer.tag].valid ->
      engine[answer.engine].slot[answer.tag].kind = CONFIG &
      engine[answer.engine].slot[answer.tag].issued);

liveness "engine 0 drains" engine[0].count = 0;
liveness "engine 1 drains" engine[1].count = 0;
