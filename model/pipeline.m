-- one engine, one rule firing per clock cycle
-- 4 slots and a 1-bit generation stand for the 256 slots and the 8-bit generation
const
  SLOTS: 4;
  TAGS: 8;
  QUEUE_DEPTH: 2;
  STARVE_LIMIT: 2;

type
  tag_t: 0..TAGS-1;
  index_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  kind_t: enum {LOOKUP, CONFIG};
  request_t: enum {NO_REQUEST, LOOKUP_REQUEST, CONFIG_REQUEST};
  grant_t: enum {NO_GRANT, GRANT_LOOKUP, GRANT_CONFIG};
  status_t: enum {ANSWERED, TIMED_OUT};
  -- a memory word holds the tag that wrote it, which is all the data checks need
  word_t: record
    tag: tag_t;
    kind: kind_t;
  end;
  stage_t: record
    tag: tag_t;
    context: word_t;
    result: tag_t;
    status: status_t;
  end;

var
  -- ingress
  ready: boolean;
  skid: kind_t;
  alloc: tag_t;
  count: count_t;

  -- request queue and configuration holding register
  queue: array [0..QUEUE_DEPTH-1] of tag_t;
  queue_count: 0..QUEUE_DEPTH;
  held: tag_t;
  lookup_presented: boolean;
  config_presented: boolean;
  granted_last: boolean;

  -- memories and tables
  context_memory: array [index_t] of word_t;
  rob_memory: array [index_t] of tag_t;
  valid: array [index_t] of boolean;
  status: array [index_t] of status_t;

  -- response path
  write_stage: record index: index_t; result: tag_t; end;
  link_history: array [0..1] of boolean;
  answer_pending: tag_t;

  -- context prefetch for the two oldest tags
  prefetch: array [0..1] of word_t;
  prefetch_count: 0..2;
  prefetch_read: boolean;

  -- release
  read_stage: record tag: tag_t; context: word_t; status: status_t; end;
  output: stage_t;

  -- scoreboard
  issued: array [index_t] of boolean;
  credited: array [index_t] of boolean;
  expected: tag_t;
  starve: 0..STARVE_LIMIT+1;

function release_pointer(): tag_t;
begin
  return (alloc + TAGS - count) % TAGS;
end;

function is_outstanding(t: tag_t): boolean;
begin
  return (t + TAGS - release_pointer()) % TAGS < count;
end;

-- the oldest tag is unissued exactly when it is the queue head's or the held packet's
function oldest_issued(): boolean;
begin
  return count > 0 &
         !(queue_count > 0 & queue[0] = release_pointer()) &
         !(!isundefined(held) & held = release_pointer());
end;

startstate "reset"
  ready := true;
  undefine skid;
  alloc := 0;
  count := 0;
  undefine queue;
  queue_count := 0;
  undefine held;
  lookup_presented := false;
  config_presented := false;
  granted_last := false;
  undefine context_memory;
  undefine rob_memory;
  for i: index_t do valid[i] := false; endfor;
  undefine status;
  undefine write_stage;
  link_history[0] := false;
  link_history[1] := false;
  undefine answer_pending;
  undefine prefetch;
  prefetch_count := 0;
  prefetch_read := false;
  undefine read_stage;
  undefine output;
  undefine issued;
  undefine credited;
  expected := 0;
  starve := 0;
endstartstate;

ruleset request: request_t; grant: grant_t; response: 0..TAGS+1; taken: boolean; expire: boolean do
  rule "cycle"
    (request != NO_REQUEST -> ready) &
    (grant = GRANT_LOOKUP -> lookup_presented & !granted_last) &
    (grant = GRANT_CONFIG -> config_presented & !granted_last & isundefined(answer_pending)) &
    (taken -> !isundefined(output.tag)) &
    -- responses fill at most two cycles in three, configuration answers included,
    -- and the link never answers an unissued tag
    (response <= TAGS -> !(link_history[0] & link_history[1])) &
    (response < TAGS -> 
                        (is_outstanding(response) -> issued[response % SLOTS] &
                                                     context_memory[response % SLOTS].kind = LOOKUP)) &
    (response = TAGS -> !isundefined(answer_pending)) &
    (expire -> oldest_issued() & !valid[release_pointer() % SLOTS])
  ==>
  var
    rob_busy: boolean;
    context_busy: boolean;
    accept: boolean;
    timeout: boolean;
    oldest: index_t;
    rsp_tag: tag_t;
    local: boolean;
    free_next: boolean;
    read_waiting: boolean;
  begin
    oldest := release_pointer() % SLOTS;
    if response = TAGS then rsp_tag := answer_pending; else undefine rsp_tag; endif;

    -- reorder buffer write from the previous cycle's tag check
    rob_busy := !isundefined(write_stage.index);

    -- read data from the previous cycle reaches the output register
    if taken then
      if output.tag != expected then error "response released out of order"; endif;
      if output.context.tag != output.tag then error "context of another tag released"; endif;
      if output.status = ANSWERED & output.result != output.tag then error "result of another tag released"; endif;
      expected := (expected + 1) % TAGS;
      undefine output;
    endif;
    if !isundefined(read_stage.tag) then
      assert isundefined(output.tag) "output register overwritten";
      output.tag := read_stage.tag;
      output.context := read_stage.context;
      output.status := read_stage.status;
      if read_stage.status = ANSWERED then
        if isundefined(rob_memory[read_stage.tag % SLOTS]) then error "reorder buffer read returned no data"; endif;
        output.result := rob_memory[read_stage.tag % SLOTS];
        undefine rob_memory[read_stage.tag % SLOTS];
      else
        undefine output.result;
      endif;
      undefine read_stage;
    endif;

    if rob_busy then
      rob_memory[write_stage.index] := write_stage.result;
      undefine write_stage;
    endif;

    -- context prefetch data
    if prefetch_read then
      if isundefined(context_memory[(release_pointer() + prefetch_count) % SLOTS].tag) then error "context prefetch read an unwritten word"; endif;
      prefetch[prefetch_count] := context_memory[(release_pointer() + prefetch_count) % SLOTS];
      prefetch_count := prefetch_count + 1;
      prefetch_read := false;
    endif;

    -- release of the oldest tag from the valid bits of the cycle start, the write having priority on the port
    free_next := isundefined(read_stage.tag) & (isundefined(output.tag));
    read_waiting := count > 0 & valid[oldest] & prefetch_count > 0 & free_next;
    if read_waiting & (status[oldest] = TIMED_OUT | !rob_busy) then
      if status[oldest] = ANSWERED & !credited[oldest] then
        -- configuration answers carry no credit
        if prefetch[0].kind = LOOKUP then error "lookup released without a credit"; endif;
      endif;
      read_stage.tag := release_pointer();
      read_stage.context := prefetch[0];
      read_stage.status := status[oldest];
      prefetch[0] := prefetch[1];
      undefine prefetch[1];
      prefetch_count := prefetch_count - 1;
      valid[oldest] := false;
      undefine status[oldest];
      undefine issued[oldest];
      undefine credited[oldest];
      undefine context_memory[oldest];
      count := count - 1;
      starve := 0;

      -- an answer still in top_cfg for a released tag can only be stale
      if !isundefined(answer_pending) & answer_pending = read_stage.tag then undefine answer_pending; endif;
    elsif read_waiting then
      starve := starve + 1;
    else
      starve := 0;
    endif;

    -- timeout of the oldest issued tag wins over a response in the same cycle
    timeout := false;
    if expire then
      if prefetch_count = 0 then error "timeout before the context word of the oldest tag is prefetched"; endif;
      timeout := true;
      valid[oldest] := true;
      status[oldest] := TIMED_OUT;
      if prefetch[0].kind = LOOKUP then
        if credited[oldest] then error "second credit for one tag"; endif;
        credited[oldest] := true;
      endif;
    endif;

    -- tag check of the registered response
    if response < TAGS | response = TAGS then
      local := response = TAGS;
      if local then undefine answer_pending; else rsp_tag := response; endif;
      accept := is_outstanding(rsp_tag) & !valid[rsp_tag % SLOTS] & !(timeout & rsp_tag % SLOTS = oldest);
      if accept then
        if !issued[rsp_tag % SLOTS] then error "response accepted for an unissued tag"; endif;
        valid[rsp_tag % SLOTS] := true;
        status[rsp_tag % SLOTS] := ANSWERED;
        write_stage.index := rsp_tag % SLOTS;
        write_stage.result := rsp_tag;
        if !local then
          if credited[rsp_tag % SLOTS] then error "second credit for one tag"; endif;
          credited[rsp_tag % SLOTS] := true;
        endif;
      endif;
    endif;
    link_history[1] := link_history[0];
    link_history[0] := response <= TAGS;

    -- grant from the top
    if grant = GRANT_LOOKUP then
      issued[queue[0] % SLOTS] := true;
      credited[queue[0] % SLOTS] := false;
      if queue_count > 1 then queue[0] := queue[1]; else undefine queue[0]; endif;
      undefine queue[1];
      queue_count := queue_count - 1;
    elsif grant = GRANT_CONFIG then
      issued[held % SLOTS] := true;
      credited[held % SLOTS] := false;
      if !isundefined(answer_pending) then error "two configuration answers pending"; endif;
      answer_pending := held;
      undefine held;
    endif;
    granted_last := grant != NO_GRANT;

    -- decode of the skid register: allocate, write the context, queue
    context_busy := false;
    if !isundefined(skid) & count < SLOTS &
       (skid = LOOKUP -> queue_count < QUEUE_DEPTH) &
       (skid = CONFIG -> isundefined(held)) then
      if valid[alloc % SLOTS] then error "tag slot reused while its valid bit is set"; endif;
      if !isundefined(issued[alloc % SLOTS]) then error "tag slot reused while outstanding"; endif;
      context_busy := true;
      context_memory[alloc % SLOTS].tag := alloc;
      context_memory[alloc % SLOTS].kind := skid;
      issued[alloc % SLOTS] := false;
      if skid = LOOKUP then
        queue[queue_count] := alloc;
        queue_count := queue_count + 1;
      else
        held := alloc;
      endif;
      alloc := (alloc + 1) % TAGS;
      count := count + 1;
      undefine skid;
    endif;

    -- prefetch read when the port is free
    if !context_busy & prefetch_count < 2 & prefetch_count < count then
      prefetch_read := true;
    endif;

    -- accept into the skid register
    if request = LOOKUP_REQUEST then skid := LOOKUP; endif;
    if request = CONFIG_REQUEST then skid := CONFIG; endif;
    ready := isundefined(skid);

    lookup_presented := queue_count > 0;
    config_presented := !isundefined(held);
  endrule;
endruleset;

-- progress is a bound on waiting, because the liveness proof of this size runs past five minutes
invariant "release makes progress under full response-write pressure"
  starve <= STARVE_LIMIT;

invariant "valid bit only on an outstanding tag"
  forall i: index_t do
    valid[i] -> is_outstanding((release_pointer() + ((i + SLOTS - release_pointer() % SLOTS) % SLOTS)) % TAGS) &
                ((i + SLOTS - release_pointer() % SLOTS) % SLOTS) < count
  endforall;


invariant "oldest tag is issued exactly when it is neither the queue head nor held"
  count > 0 -> oldest_issued() = issued[release_pointer() % SLOTS];
