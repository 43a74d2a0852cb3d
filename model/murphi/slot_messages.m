-- Slot protocol between a core, its bank, the engine and the fabric

const
  SLOTS : 2;
  QUEUES : 2;
  RETRY_LIMIT : 1;
  FABRIC_BEATS : 4;
  INGRESS : 2;
  SEQS : 5;

  -- Design switches. The run script flips each one to show that the
  -- properties catch the hazard it guards against.
  FABRIC_DISCARDS_ON_LINK_LOW : true;
  CREDITS_RESET_TO_ZERO : true;

type
  slot_t : 0..SLOTS-1;
  queue_t : 0..QUEUES-1;
  seq_t : 0..SEQS-1;
  epoch_t : 0..1;
  count_t : 0..SLOTS;
  ingress_count_t : 0..INGRESS;
  credit_t : 0..FABRIC_BEATS;

  state_t : enum { FREE, WAITING, READY, ISSUED, RETRY_WAIT, STATUS_PENDING };
  result_t : enum { ACCEPTED, RETRY_LIMIT_REACHED };

  slot_rec_t : record
    state : state_t;
    queue : queue_t;
    has_link : boolean;
    link : slot_t;
    retries : 0..RETRY_LIMIT;
    result : result_t;
    seq : seq_t;
  end;

  write_t : record
    tag : slot_t;
    queue : queue_t;
    seq : seq_t;
    epoch : epoch_t;
  end;

  completion_t : record
    valid : boolean;
    retry : boolean;
    epoch : epoch_t;
  end;

  status_t : record
    queue : queue_t;
    seq : seq_t;
    result : result_t;
  end;

var
  -- bank
  slot : array [slot_t] of slot_rec_t;
  tail_valid : array [queue_t] of boolean;
  tail : array [queue_t] of slot_t;
  status_fifo : array [slot_t] of slot_t;
  status_count : count_t;
  bank_cpl : array [slot_t] of completion_t;

  -- engine
  ingress : array [0..INGRESS-1] of write_t;
  ingress_count : ingress_count_t;
  credits : credit_t;
  outstanding : array [slot_t] of boolean;

  -- fabric
  link : boolean;
  fabric_buffer : array [0..FABRIC_BEATS/2-1] of write_t;
  fabric_count : 0..FABRIC_BEATS/2;
  device : array [slot_t] of write_t;
  device_busy : array [slot_t] of boolean;
  fabric_cpl : array [slot_t] of completion_t;
  credit_wire : 0..FABRIC_BEATS;

  -- core and store order, model only
  rsp : array [slot_t] of status_t;
  rsp_count : count_t;
  epoch : epoch_t;
  next_seq : array [queue_t] of seq_t;
  fabric_next : array [queue_t] of seq_t;


procedure clear_slot(s : slot_t);
begin
  undefine slot[s];
  slot[s].state := FREE;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
end;

procedure clear_completion(var c : completion_t);
begin
  undefine c;
  c.valid := false;
end;

-- Renumber a queue's stores after its oldest status reaches the core,
-- so that sequence numbers stay small.
procedure renumber(q : queue_t);
begin
  for s : slot_t do
    if slot[s].state != FREE then
      if slot[s].queue = q then
        slot[s].seq := slot[s].seq - 1;
      end;
    end;
    if device_busy[s] then
      if device[s].queue = q & device[s].epoch = epoch then
        device[s].seq := device[s].seq - 1;
      end;
    end;
  end;
  for i : 0..INGRESS-1 do
    if i < ingress_count then
      if ingress[i].queue = q then
        ingress[i].seq := ingress[i].seq - 1;
      end;
    end;
  end;
  for i : 0..FABRIC_BEATS/2-1 do
    if i < fabric_count then
      if fabric_buffer[i].queue = q & fabric_buffer[i].epoch = epoch then
        fabric_buffer[i].seq := fabric_buffer[i].seq - 1;
      end;
    end;
  end;
  for i : slot_t do
    if i < rsp_count then
      if rsp[i].queue = q then
        rsp[i].seq := rsp[i].seq - 1;
      end;
    end;
  end;
  next_seq[q] := next_seq[q] - 1;
  fabric_next[q] := fabric_next[q] - 1;
end;

procedure clear_bridge();
begin
  for s : slot_t do
    clear_slot(s);
    undefine status_fifo[s];
    clear_completion(bank_cpl[s]);
    outstanding[s] := false;
    undefine rsp[s];
  end;
  for q : queue_t do
    tail_valid[q] := false;
    undefine tail[q];
  end;
  status_count := 0;
  rsp_count := 0;
  for i : 0..INGRESS-1 do
    clear_write(ingress[i]);
  end;
  ingress_count := 0;
end;

procedure clear_fabric();
begin
  for s : slot_t do
    clear_write(device[s]);
    device_busy[s] := false;
    clear_completion(fabric_cpl[s]);
  end;
  for i : 0..FABRIC_BEATS/2-1 do
    clear_write(fabric_buffer[i]);
  end;
  fabric_count := 0;
  credit_wire := 0;
end;

-- final outcome of a store: status queued, successor released
procedure finish(s : slot_t; result : result_t);
var q : queue_t;
begin
  q := slot[s].queue;
  slot[s].state := STATUS_PENDING;
  slot[s].result := result;
  if slot[s].has_link then
    assert slot[slot[s].link].state = WAITING "successor is not waiting";
    slot[slot[s].link].state := READY;
  end;
  slot[s].has_link := false;
  undefine slot[s].link;
  if tail_valid[q] & tail[q] = s then
    tail_valid[q] := false;
    undefine tail[q];
  end;
  status_fifo[status_count] := s;
  status_count := status_count + 1;
end;


startstate "reset"
begin
  clear_bridge();
  clear_fabric();
  link := true;
  credits := FABRIC_BEATS;
  epoch := 0;
  for q : queue_t do
    next_seq[q] := 0;
    fabric_next[q] := 0;
  end;
end;


-- core and bank

ruleset q : queue_t; s : slot_t do
rule "core stores to a queue, bank takes a free slot"
  link & slot[s].state = FREE
==>
begin
  slot[s].queue := q;
  slot[s].has_link := false;
  slot[s].retries := 0;
  slot[s].seq := next_seq[q];
  next_seq[q] := next_seq[q] + 1;
  if tail_valid[q] then
    assert slot[tail[q]].state != FREE & slot[tail[q]].state != STATUS_PENDING
      "tail names a finished slot";
    assert !slot[tail[q]].has_link "tail already has a successor";
    slot[tail[q]].has_link := true;
    slot[tail[q]].link := s;
    slot[s].state := WAITING;
  else
    slot[s].state := READY;
  end;
  tail_valid[q] := true;
  tail[q] := s;
end;
end;

ruleset s : slot_t do
rule "bank issues a ready slot"
  slot[s].state = READY & ingress_count < INGRESS
==>
begin
  slot[s].state := ISSUED;
  ingress[ingress_count].tag := s;
  ingress[ingress_count].queue := slot[s].queue;
  ingress[ingress_count].seq := slot[s].seq;
  ingress[ingress_count].epoch := epoch;
  ingress_count := ingress_count + 1;
end;

rule "backoff ends"
  slot[s].state = RETRY_WAIT
==>
begin
  slot[s].state := READY;
end;

rule "bank takes a completion"
  bank_cpl[s].valid
==>
begin
  if slot[s].state != ISSUED then
    error "completion for a slot that is not issued";
  end;
  if !bank_cpl[s].retry then
    finish(s, ACCEPTED);
  elsif slot[s].retries = RETRY_LIMIT then
    fabric_next[slot[s].queue] := fabric_next[slot[s].queue] + 1;
    finish(s, RETRY_LIMIT_REACHED);
  else
    slot[s].retries := slot[s].retries + 1;
    slot[s].state := RETRY_WAIT;
  end;
  clear_completion(bank_cpl[s]);
end;
end;

rule "bank sends the oldest status, slot freed"
  status_count > 0 & rsp_count < SLOTS
==>
var s : slot_t;
begin
  s := status_fifo[0];
  rsp[rsp_count].queue := slot[s].queue;
  rsp[rsp_count].seq := slot[s].seq;
  rsp[rsp_count].result := slot[s].result;
  rsp_count := rsp_count + 1;
  for i : slot_t do
    if i + 1 < status_count then
      status_fifo[i] := status_fifo[i+1];
    else
      undefine status_fifo[i];
    end;
  end;
  status_count := status_count - 1;
  clear_slot(s);
end;

rule "core takes a status"
  rsp_count > 0
==>
var q : queue_t;
begin
  q := rsp[0].queue;
  assert rsp[0].seq = 0 "status out of store order";
  for i : slot_t do
    if i + 1 < rsp_count then
      rsp[i] := rsp[i+1];
    else
      undefine rsp[i];
    end;
  end;
  rsp_count := rsp_count - 1;
  renumber(q);
end;


-- engine

rule "engine sends a write"
  ingress_count > 0 & credits >= 2
==>
var w : write_t;
begin
  w := ingress[0];
  for i : 0..INGRESS-1 do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i+1];
    else
      clear_write(ingress[i]);
    end;
  end;
  ingress_count := ingress_count - 1;
  assert !outstanding[w.tag] "tag sent again before its completion";
  assert w.seq = fabric_next[w.queue] "write sent out of store order";
  outstanding[w.tag] := true;
  credits := credits - 2;
  assert fabric_count < FABRIC_BEATS/2 "fabric buffer overrun";
  fabric_buffer[fabric_count] := w;
  fabric_count := fabric_count + 1;
end;

rule "engine takes a credit"
  link & credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if credits = FABRIC_BEATS then
    error "credits exceed the fabric buffer";
  end;
  credits := credits + 1;
end;

ruleset t : slot_t do
rule "engine takes a completion"
  link & fabric_cpl[t].valid
==>
begin
  if outstanding[t] then
    assert fabric_cpl[t].epoch = epoch "completion from before the reset reached a reused tag";
    outstanding[t] := false;
    assert !bank_cpl[t].valid "second completion toward the bank";
    bank_cpl[t] := fabric_cpl[t];
  end;
  clear_completion(fabric_cpl[t]);
end;
end;


-- fabric and device

rule "fabric passes a write to the device"
  fabric_count > 0
==>
var w : write_t;
begin
  w := fabric_buffer[0];
  for i : 0..FABRIC_BEATS/2-1 do
    if i + 1 < fabric_count then
      fabric_buffer[i] := fabric_buffer[i+1];
    else
      clear_write(fabric_buffer[i]);
    end;
  end;
  fabric_count := fabric_count - 1;
  assert !device_busy[w.tag] "two writes with one tag at the device";
  device[w.tag] := w;
  device_busy[w.tag] := true;
  if link then
    credit_wire := credit_wire + 2;
  end;
end;

ruleset t : slot_t; retry : boolean do
rule "device completes a write"
  device_busy[t] & !fabric_cpl[t].valid
==>
begin
  if !retry & device[t].epoch = epoch then
    assert device[t].seq = fabric_next[device[t].queue]
      "write accepted twice or out of order";
    fabric_next[device[t].queue] := fabric_next[device[t].queue] + 1;
  end;
  fabric_cpl[t].valid := true;
  fabric_cpl[t].retry := retry;
  fabric_cpl[t].epoch := device[t].epoch;
  clear_write(device[t]);
  device_busy[t] := false;
end;
end;


-- clk reset alone

rule "clk reset asserted"
  link
==>
begin
  link := false;
  clear_bridge();
  if CREDITS_RESET_TO_ZERO then
    credits := 0;
  else
    credits := FABRIC_BEATS;
  end;
  if FABRIC_DISCARDS_ON_LINK_LOW then
    clear_fabric();
  else
    credit_wire := 0;
  end;
  epoch := 1 - epoch;
  for q : queue_t do
    next_seq[q] := 0;
    fabric_next[q] := 0;
  end;
end;

rule "clk reset released, fabric returns its credits"
  !link
==>
begin
  link := true;
  credit_wire := FABRIC_BEATS - 2 * fabric_count;
end;


invariant "credits never exceed the fabric buffer"
  link -> credits + credit_wire + 2 * fabric_count <= FABRIC_BEATS;

invariant "at most one write of a queue past the bank"
  forall s1 : slot_t do forall s2 : slot_t do
    (s1 != s2 & slot[s1].state != FREE & slot[s2].state != FREE
     & slot[s1].queue = slot[s2].queue)
    -> !((slot[s1].state = ISSUED | slot[s1].state = RETRY_WAIT)
         & (slot[s2].state = ISSUED | slot[s2].state = RETRY_WAIT))
  end end;
