-- Slot bank pipeline, one rule firing per clock cycle

const
  SLOTS : 3;
  QUEUES : 2;
  RETRY_LIMIT : 1;
  ISS_CREDITS : 2;
  SEQS : 5;

  -- Design switches. The run script flips each one to show that the
  -- properties catch the hazard it guards against.
  TAIL_CLEAR : true;
  TAIL_QUALIFY : true;
  SAME_CYCLE_COMPARE : true;
  RELEASE_AT_ASSEMBLY_END : true;

type
  slot_t : 0..SLOTS-1;
  slot_choice_t : 0..SLOTS;
  queue_t : 0..QUEUES-1;
  seq_t : 0..SEQS-1;
  count_t : 0..SLOTS;
  credit_t : 0..ISS_CREDITS;

  state_t : enum { FREE, ASSEMBLY, WAITING, READY, ISSUED, RETRY_WAIT,
                   STATUS_PENDING };

  -- store identity, standing in for payload and address bits
  data_t : record
    queue : queue_t;
    seq : seq_t;
  end;

  slot_rec_t : record
    state : state_t;
    queue : queue_t;
    blocked : boolean;
    has_link : boolean;
    link : slot_t;
    retries : 0..RETRY_LIMIT;
    seq : seq_t;
  end;

  tail_rec_t : record
    valid : boolean;
    slot : slot_t;
  end;

  mesh_reg_t : record
    valid : boolean;
    first : boolean;
    queue : queue_t;
  end;

  cpl_reg_t : record
    valid : boolean;
    slot : slot_t;
    retry : boolean;
  end;

  stage_t : record
    valid : boolean;
    slot : slot_t;
    beat0 : data_t;
    beat1 : data_t;
  end;

  rsp_reg_t : record
    valid : boolean;
    data : data_t;
  end;

var
  -- slot table and SRAM rows
  slot : array [slot_t] of slot_rec_t;
  payload0 : array [slot_t] of data_t;
  payload1 : array [slot_t] of data_t;
  address_row : array [slot_t] of queue_t;

  -- tables
  tail : array [queue_t] of tail_rec_t;
  free_list : array [slot_t] of slot_t;
  free_count : count_t;
  status_fifo : array [slot_t] of slot_t;
  status_count : count_t;

  -- mesh side
  mesh_ready : boolean;
  mesh_reg : mesh_reg_t;
  assembly_slot : slot_t;
  core_between_beats : boolean;
  rsp : rsp_reg_t;

  -- issue side
  stage : array [0..3] of stage_t;
  credits : credit_t;
  engine_beats : credit_t;
  in_fabric : array [slot_t] of boolean;
  cpl_reg : cpl_reg_t;

  -- store order, model only, counted from the oldest status not yet sent
  next_seq : array [queue_t] of seq_t;
  oldest_seq : array [queue_t] of seq_t;


function live(s : slot_t) : boolean;
begin
  return slot[s].state != FREE;
end;

function active(s : slot_t) : boolean;
begin
  return slot[s].state = READY | slot[s].state = ISSUED
       | slot[s].state = RETRY_WAIT;
end;

function held(s : slot_t) : boolean;
begin
  return (slot[s].state = ASSEMBLY | slot[s].state = WAITING)
       & slot[s].blocked;
end;

-- A tail counts only while its slot is live, holds the queue and has
-- not completed.
function tail_counts(q : queue_t) : boolean;
var t : slot_t;
begin
  if !tail[q].valid then
    return false;
  end;
  t := tail[q].slot;
  if !TAIL_QUALIFY then
    return true;
  end;
  return slot[t].state != FREE & slot[t].state != STATUS_PENDING
       & slot[t].queue = q;
end;

procedure clear_slot(s : slot_t);
begin
  undefine slot[s];
  slot[s].state := FREE;
  slot[s].blocked := false;
  slot[s].has_link := false;
  undefine payload0[s];
  undefine payload1[s];
  undefine address_row[s];
end;

-- Renumber a queue's stores after its oldest status leaves, so that
-- sequence numbers stay small without wrapping.
procedure renumber(q : queue_t);
begin
  for s : slot_t do
    if slot[s].state != FREE then
      if slot[s].queue = q then
        slot[s].seq := slot[s].seq - 1;
      end;
    end;
    if !isundefined(payload0[s].queue) then
      if payload0[s].queue = q then
        payload0[s].seq := payload0[s].seq - 1;
      end;
    end;
    if !isundefined(payload1[s].queue) then
      if payload1[s].queue = q then
        payload1[s].seq := payload1[s].seq - 1;
      end;
    end;
  end;
  for i : 0..3 do
    if !isundefined(stage[i].beat0.queue) then
      if stage[i].beat0.queue = q then
        stage[i].beat0.seq := stage[i].beat0.seq - 1;
      end;
    end;
    if !isundefined(stage[i].beat1.queue) then
      if stage[i].beat1.queue = q then
        stage[i].beat1.seq := stage[i].beat1.seq - 1;
      end;
    end;
  end;
  next_seq[q] := next_seq[q] - 1;
  oldest_seq[q] := oldest_seq[q] - 1;
end;

procedure clear_stage(i : 0..3);
begin
  undefine stage[i];
  stage[i].valid := false;
end;


startstate "reset"
begin
  for s : slot_t do
    clear_slot(s);
    free_list[s] := s;
    undefine status_fifo[s];
    in_fabric[s] := false;
  end;
  free_count := SLOTS;
  status_count := 0;
  for q : queue_t do
    undefine tail[q];
    tail[q].valid := false;
    next_seq[q] := 0;
    oldest_seq[q] := 0;
  end;
  undefine mesh_reg;
  mesh_reg.valid := false;
  mesh_ready := true;
  undefine assembly_slot;
  core_between_beats := false;
  undefine rsp;
  rsp.valid := false;
  for i : 0..3 do
    clear_stage(i);
  end;
  credits := ISS_CREDITS;
  engine_beats := 0;
  undefine cpl_reg;
  cpl_reg.valid := false;
end;


-- Inputs of one cycle: beat (0 none, 1..QUEUES a first beat for queue
-- beat-1, QUEUES+1 a second beat), a completion for a slot in the fabric,
-- a backoff expiry, the response ready, an engine credit and the pick.
ruleset beat : 0..QUEUES+1;
        cpl_slot : slot_choice_t;
        cpl_retry : boolean;
        expiry : slot_choice_t;
        rsp_ready : boolean;
        credit_in : boolean do
rule "clock"
  -- legal inputs
  (beat = 0 | mesh_ready)
  & (beat = 0 | beat = QUEUES+1 | !core_between_beats)
  & (beat != QUEUES+1 | core_between_beats)
  & (cpl_slot = SLOTS -> cpl_retry = false)
  & (cpl_slot != SLOTS -> in_fabric[cpl_slot])
  & (expiry != SLOTS -> slot[expiry].state = RETRY_WAIT)
  & (rsp_ready -> rsp.valid)
  & (credit_in -> engine_beats > 0)
==>
var
  first_in : boolean;
  alloc : boolean;
  alloc_queue : queue_t;
  new_slot : slot_t;
  link_behind : boolean;
  tail_slot : slot_t;
  cpl_final : boolean;
  cpl_s : slot_t;
  successor_valid : boolean;
  successor : slot_t;
  successor_state : state_t;
  assembly_end : boolean;
  drain : boolean;
  load : boolean;
  load_slot : slot_t;
  assembly_blocked : boolean;
  pick : slot_choice_t;
begin
  -- scheduler takes the lowest ready slot when credits and the address SRAM allow
  first_in := beat >= 1 & beat <= QUEUES;
  pick := SLOTS;
  if credits >= 2 & !stage[0].valid & !first_in then
    for s : slot_t do
      if pick = SLOTS & slot[s].state = READY then
        pick := s;
      end;
    end;
  end;

  -- decisions from the registers
  alloc := mesh_reg.valid & mesh_reg.first;
  assembly_end := mesh_reg.valid & !mesh_reg.first;
  if assembly_end then
    assembly_blocked := slot[assembly_slot].blocked;
  end;
  cpl_final := false;
  successor_valid := false;
  if cpl_reg.valid then
    cpl_s := cpl_reg.slot;
    assert slot[cpl_s].state = ISSUED "completion for a slot that is not issued";
    cpl_final := !cpl_reg.retry | slot[cpl_s].retries = RETRY_LIMIT;
    if cpl_final & slot[cpl_s].has_link then
      successor_valid := true;
      successor := slot[cpl_s].link;
      successor_state := slot[successor].state;
    end;
  end;
  link_behind := false;
  if alloc then
    assert free_count > 0 "allocation with an empty free list";
    alloc_queue := mesh_reg.queue;
    new_slot := free_list[0];
    if tail_counts(alloc_queue) then
      tail_slot := tail[alloc_queue].slot;
      link_behind := true;
      if SAME_CYCLE_COMPARE & cpl_reg.valid & cpl_final
         & cpl_s = tail_slot then
        link_behind := false;
      end;
    end;
  end;
  drain := rsp.valid & rsp_ready;
  load := (!rsp.valid | drain) & status_count > 0;
  if load then
    load_slot := status_fifo[0];
  end;

  -- response port
  if drain then
    assert rsp.data.seq = 0 "status out of store order";
    rsp.valid := false;
    renumber(rsp.data.queue);
    undefine rsp.data;
  end;

  -- issue pipeline, beat 1 reaches the engine
  if stage[3].valid then
    alias w : stage[3] do
      assert w.beat0.queue = slot[w.slot].queue
           & w.beat1.queue = slot[w.slot].queue
        "write carries another queue's data";
      assert w.beat0.seq = slot[w.slot].seq & w.beat1.seq = slot[w.slot].seq
        "write carries another store's data";
      assert w.beat0.seq = oldest_seq[w.beat0.queue]
        "write sent out of store order";
      in_fabric[w.slot] := true;
    end;
    engine_beats := engine_beats + 1;
  end;
  if stage[2].valid then
    engine_beats := engine_beats + 1;
  end;
  stage[3] := stage[2];
  stage[2] := stage[1];
  if stage[1].valid then
    stage[2].beat1 := payload1[stage[1].slot];
  end;
  stage[1] := stage[0];
  if stage[0].valid then
    assert address_row[stage[0].slot] = slot[stage[0].slot].queue
      "address row belongs to another store";
    stage[1].beat0 := payload0[stage[0].slot];
  end;
  clear_stage(0);
  if pick != SLOTS then
    slot[pick].state := ISSUED;
    stage[0].valid := true;
    stage[0].slot := pick;
    credits := credits - 2;
  end;

  -- backoff
  if expiry != SLOTS then
    slot[expiry].state := READY;
  end;

  -- completion slot update, with the successor released in the same cycle
  if cpl_reg.valid then
    if cpl_final then
      alias q : slot[cpl_s].queue do
        slot[cpl_s].state := STATUS_PENDING;
        oldest_seq[q] := oldest_seq[q] + 1;
        if TAIL_CLEAR & tail[q].valid & tail[q].slot = cpl_s
           & !(alloc & alloc_queue = q) then
          tail[q].valid := false;
          undefine tail[q].slot;
        end;
      end;
      slot[cpl_s].has_link := false;
      undefine slot[cpl_s].link;
      if successor_valid then
        slot[successor].blocked := false;
        if successor_state = WAITING then
          slot[successor].state := READY;
        end;
      end;
    else
      slot[cpl_s].retries := slot[cpl_s].retries + 1;
      slot[cpl_s].state := RETRY_WAIT;
    end;
  end;

  -- status FIFO and free list
  if load then
    rsp.valid := true;
    rsp.data.queue := slot[load_slot].queue;
    rsp.data.seq := slot[load_slot].seq;
    for i : slot_t do
      if i + 1 < status_count then
        status_fifo[i] := status_fifo[i+1];
      else
        undefine status_fifo[i];
      end;
    end;
    status_count := status_count - 1;
  end;
  if cpl_reg.valid & cpl_final then
    status_fifo[status_count] := cpl_s;
    status_count := status_count + 1;
  end;

  -- allocation on the first beat
  if alloc then
    for i : slot_t do
      if i + 1 < free_count then
        free_list[i] := free_list[i+1];
      else
        undefine free_list[i];
      end;
    end;
    free_count := free_count - 1;
    slot[new_slot].state := ASSEMBLY;
    slot[new_slot].queue := alloc_queue;
    slot[new_slot].blocked := link_behind;
    slot[new_slot].has_link := false;
    slot[new_slot].retries := 0;
    slot[new_slot].seq := next_seq[alloc_queue];
    payload0[new_slot].queue := alloc_queue;
    payload0[new_slot].seq := next_seq[alloc_queue];
    address_row[new_slot] := alloc_queue;
    next_seq[alloc_queue] := next_seq[alloc_queue] + 1;
    if link_behind then
      assert !slot[tail_slot].has_link "link of a tail slot overwritten";
      slot[tail_slot].has_link := true;
      slot[tail_slot].link := new_slot;
    end;
    tail[alloc_queue].valid := true;
    tail[alloc_queue].slot := new_slot;
    assembly_slot := new_slot;
  end;

  -- second beat ends assembly
  if assembly_end then
    alias a : assembly_slot do
      assert slot[a].state = ASSEMBLY "second beat without a slot";
      payload1[a].queue := slot[a].queue;
      payload1[a].seq := slot[a].seq;
      if assembly_blocked
         & !(RELEASE_AT_ASSEMBLY_END & successor_valid & successor = a) then
        slot[a].state := WAITING;
      else
        slot[a].state := READY;
        slot[a].blocked := false;
      end;
    end;
    undefine assembly_slot;
  end;

  -- freed slot returns to the free list
  if load then
    clear_slot(load_slot);
    free_list[free_count] := load_slot;
    free_count := free_count + 1;
  end;

  -- port registers
  if credit_in then
    engine_beats := engine_beats - 1;
    credits := credits + 1;
  end;
  undefine cpl_reg;
  cpl_reg.valid := false;
  if cpl_slot != SLOTS then
    cpl_reg.valid := true;
    cpl_reg.slot := cpl_slot;
    cpl_reg.retry := cpl_retry;
    in_fabric[cpl_slot] := false;
  end;
  undefine mesh_reg;
  mesh_reg.valid := false;
  if beat != 0 then
    mesh_reg.valid := true;
    mesh_reg.first := first_in;
    if first_in then
      mesh_reg.queue := beat - 1;
    end;
    core_between_beats := first_in;
  end;
  mesh_ready := core_between_beats | free_count >= 1;
end;
end;


invariant "one write outstanding per queue"
  forall s1 : slot_t do forall s2 : slot_t do
    (s1 != s2 & active(s1) & active(s2)) -> slot[s1].queue != slot[s2].queue
  end end;

invariant "a link names a held store of the same queue"
  forall s : slot_t do
    slot[s].has_link ->
      (live(s) & held(slot[s].link) & slot[slot[s].link].queue = slot[s].queue)
  end;

invariant "every held store has a predecessor that will release it"
  forall s : slot_t do
    held(s) ->
      exists p : slot_t do
        slot[p].has_link & slot[p].link = s
        & slot[p].state != FREE & slot[p].state != STATUS_PENDING
      end
  end;

invariant "a waiting store is held"
  forall s : slot_t do
    slot[s].state = WAITING -> slot[s].blocked
  end;

invariant "the free list holds exactly the free slots"
  forall s : slot_t do
    (slot[s].state = FREE ->
      exists i : slot_t do i < free_count & free_list[i] = s end)
    & (forall i : slot_t do
         (i < free_count & free_list[i] = s) -> slot[s].state = FREE end)
  end
  & forall i : slot_t do forall j : slot_t do
    (i < j & j < free_count) -> free_list[i] != free_list[j]
  end end;

invariant "the status FIFO holds exactly the status-pending slots"
  forall s : slot_t do
    (slot[s].state = STATUS_PENDING ->
      exists i : slot_t do i < status_count & status_fifo[i] = s end)
    & (forall i : slot_t do
         (i < status_count & status_fifo[i] = s) -> slot[s].state = STATUS_PENDING end)
  end
  & forall i : slot_t do forall j : slot_t do
    (i < j & j < status_count) -> status_fifo[i] != status_fifo[j]
  end end;

invariant "a tail entry names a live, uncompleted slot of its queue"
  TAIL_CLEAR ->
    forall q : queue_t do
      tail[q].valid ->
        (slot[tail[q].slot].state != FREE
         & slot[tail[q].slot].state != STATUS_PENDING
         & slot[tail[q].slot].queue = q)
    end;

invariant "credits match the beats in flight"
  credits + engine_beats
    + (stage[0].valid ? 2 : 0) + (stage[1].valid ? 2 : 0)
    + (stage[2].valid ? 2 : 0) + (stage[3].valid ? 1 : 0) = ISS_CREDITS;

liveness "the bank can always drain"
  forall s : slot_t do slot[s].state = FREE end;
