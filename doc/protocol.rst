Slot protocol
=============

Every store that a core sends to a slot bank lives in one slot from its
first beat until its status has left the bank. A slot moves through a small
set of states, and writes to one queue in one bank are kept in store order
by a link from each slot to the queue's next slot, so that only the oldest
store of a queue is ever eligible to issue. This page gives those states and
the tables behind them, the decisions we took where the architecture plan
and the interface leave the behaviour open, and the two Murphi models that
check the protocol before the slot bank RTL is written.

Slot states
-----------

================  ====================================  ==========================================
State             Meaning                               Left when
================  ====================================  ==========================================
free              On the free list                      A first beat takes it (assembly)
assembly          First beat written, second expected   The second beat ends assembly: ready if
                                                        no predecessor holds it, else waiting
waiting           Held behind the queue's previous      The predecessor completes (ready)
                  store in this bank
ready             Eligible for the scheduler            The scheduler picks it (issued)
issued            Write on its way to the fabric        Accept or rejection (status-pending),
                                                        retry (retry-wait), retry at the limit
                                                        (status-pending, result 1)
retry-wait        Backoff timer running                 The timer expires (ready)
status-pending    Completed, status not yet taken       Its status is taken (free)
================  ====================================  ==========================================

Each slot keeps in flops its state, queue index, retry count, a *held* bit
and a link (valid bit and slot number). The bank also keeps:

- the tail table, one entry per queue (valid bit and slot number) naming the
  queue's youngest store in this bank,
- the free list, a FIFO of slot numbers,
- the status FIFO, slot numbers in completion order, ``SLOTS`` deep, so it
  can never overflow.

Normal operation
----------------

A first beat for queue q takes the head of the free list. If the tail table
has an entry for q that counts, the new slot is linked behind it and its held
bit is set, otherwise the held bit is clear. The new slot then becomes the
tail of q. A tail entry counts only while its slot is live, holds queue q and
has not completed. The entry is also cleared in the cycle in which that slot
completes. The second beat ends assembly, and the slot goes to waiting if it
is still held and to ready otherwise.

A completion is registered at the bank port and applied in the next cycle.
An accept, a rejection (codes 2 and 3) or a retry that arrives with the
count at the limit is final. The slot goes to status-pending, its number is
pushed onto the status FIFO, and its successor is released in the same
cycle: the successor's held bit is cleared, and a waiting successor becomes
ready. A retry below the limit raises the count and starts the backoff, and
the link stays in place.

The scheduler picks one ready slot when the issue sequencer is idle and the
bank holds two engine credits. The address row and beat 0 are read in the
cycle after the pick, beat 1 in the cycle after that, and the beats leave
the bank port one cycle after each read. The status FIFO head passes
through a fetch stage, which reads the slot's fields, into the response
register or its one skid entry. The slot is freed in the cycle after its
status is taken at the bank's port.

Decisions
---------

The plan and the interface leave the following open. The RTL must follow
them, and the models are built on them.

#. **Release during assembly.** A predecessor can complete while its
   successor is still between its two beats, because a core may leave idle
   cycles between the beats. The release therefore clears the held bit
   rather than writing the state, and the second beat reads it. When the
   release and the second beat fall in the same cycle, the slot goes to
   ready. The next state must be computed from the release as well as from
   the held flop, or the slot sits in waiting with nothing left to release it
   (the *release missed* counterexample below).
#. **Same-cycle completion and allocation.** A first beat for q and a final
   completion of q's tail in one cycle are resolved by comparing the tail's
   slot number with the completing slot: the new store is not linked and is
   ready after its second beat. Only a final completion counts. A retry
   below the limit keeps the old tail live, so the new store is linked
   as usual. When an allocation and a tail clear for the same queue fall in
   one cycle, the allocation's write to the tail table wins.
#. **Both tail guards are kept.** The models show that either guard alone
   (clearing at completion, or the qualification on lookup) is enough to
   close design review finding R1. The RTL keeps both, as the plan says, and
   the bench asserts that a valid entry always names a live, uncompleted
   slot of its queue.
#. **Address SRAM priority.** The single-port address SRAM is written by
   allocation and read by issue. Allocation wins. The scheduler registers no
   pick in a cycle in which a first beat enters the mesh port register,
   because that beat's allocation would meet the pick's read one cycle
   later. At most one store starts every two cycles, so picks are delayed by
   one cycle at most.
#. **Mesh ready.** Ready comes from a flop. It is high for a second beat
   whatever the free count, and for a first beat only while at least one
   slot is free after the current cycle's allocation and frees. No
   reservation is needed beyond this, because a first beat is always
   followed by a second.
#. **When a slot is freed.** The status fields (core, queue index, retry
   count, result) stay in the slot's flops, where the status queue's fetch
   stage reads them. The slot is freed in the cycle after its status is
   taken at the bank's port. Under response back-pressure a completed slot
   therefore stays in status-pending, which is why a tail in status-pending
   must not count.
#. **No bypass into the pick.** A slot made ready by a release or a backoff
   expiry can be picked from the next cycle on. A freed slot is pushed onto
   the free list in the cycle in which it is freed and can be allocated from
   the next cycle on.
#. **Completions are checked.** The engine forwards a completion to a bank
   only for a tag that it holds outstanding. A completion that reaches a
   slot that is not issued is a design error, and the bank bench asserts
   against it.

Models
------

Both models are in ``model/murphi`` and are run by ``make model`` (the
script ``model/murphi/run``), outside CI. The script builds each model with
rumur, compiles it with ``cc -O2 -mcx16``, runs it with 4 threads and fails
on any error, on a build error, or on a run longer than five minutes. It
also builds a copy of each model with one design switch flipped and fails
unless that copy breaks the property named for it, so every property below
has been seen to fail.

The **cycle model** (``slot_bank_cycle.m``) fires one rule per clock cycle.
The inputs of a cycle are chosen freely: a beat on the mesh port (first beat
for either queue, or second beat), a completion for any slot whose write has
reached the engine (accept or retry), a backoff expiry, response ready and an
engine credit. It holds every table above, the mesh port register, the
completion register, the four issue pipeline registers and the response
register. Payload and address rows hold the identity of the store written
into them, so a write that reads another store's row is caught.

The **message model** (``slot_messages.m``) describes the core, the bank,
the engine and the fabric as agents that exchange stores, writes,
completions, credits and statuses, with any interleaving. Each agent errs
on a message that its state does not expect. It includes a ``clk`` reset
alone at any point, with ``fab_link`` low from reset entry to reset exit.

================================================  =========  =========
Property                                          Cycle      Message
================================================  =========  =========
Writes of a queue reach the engine or fabric in   yes        yes
store order, one outstanding at a time
Each write is accepted exactly once or ends       no         yes
with the retry limit
Statuses of a queue leave in store order          yes        yes
A write carries its own store's payload and       yes        no
address rows
Every held store has a live, uncompleted          yes        no
predecessor linked to it (no store waits
forever)
Links, free list and status FIFO are              yes        partly
consistent with the slot states
The bank can always drain to all slots free       yes        no
No deadlock                                       yes        yes
Engine credits plus beats in flight never         yes        yes
exceed the buffer
No completion from before a ``clk`` reset         no         yes
reaches a reused tag
A tag is never sent again before its              no         yes
completion
================================================  =========  =========

The cycle model uses 3 slots, 2 queues, a retry limit of 1 and engine
credits for one write (2 beats). The message model uses 2 slots,
2 queues, a retry limit of 1, an engine ingress of 2 writes and a fabric
buffer of 4 beats. Three slots are the fewest at which the stale-tail case
of finding R1 can occur (the reused slot, the store linked behind it and the
store that overwrites its link). Sequence numbers are counted from the
oldest status not yet sent, so they stay small without wrapping.

The figures below are from one run of ``model/murphi/run`` on the
development machine with 4 threads.

===============================  ===========  ============  ==========
Model                            States       Rules fired   Time
===============================  ===========  ============  ==========
Cycle model                      144,312      1,088,712     39 s
Message model                    238,688      1,062,696     5 s
Cycle, tail not cleared          189,795      1,410,619     54 s
Cycle, tail not qualified        144,312      1,088,712     38 s
===============================  ===========  ============  ==========

The whole script takes about three minutes. Most of the cycle model's time
goes to the drain check (rumur's liveness pass). The variants that must fail
run on one thread, so that they stop on the same shortest trace every
time. A message model with 3 slots had 21.9 million states and took 134 s,
which leaves too little margin under five minutes, so the 2-slot version is
the one that is run.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- One bank and one core. Order between banks is free, and statuses of
  different cores do not interact in the bank.
- Payload and address bits. Rows hold the store's identity instead.
- Backoff and retry count values. Expiry is a free input, one slot per
  cycle, and the limit is 1.
- The engine's arbiter, context lookup, doorbells and batch counts, and the
  register port. Queue disable and the window check appear only as a final
  completion.
- In the cycle model, the path from the bank port to the fabric and back is
  a free delay. The scheduler picks the lowest-numbered ready slot.
- The ``reg_clk`` domain and the lone second beat after a reset.
- Eight engine credits per bank and 128 slots. The smaller sizes keep the
  same rules.
- The status queue's fetch stage and skid entry. The cycle model frees a
  slot when its status is loaded into the response register, where the RTL
  frees it in the cycle after the status is taken. That only keeps a
  completed slot longer in status-pending, where its tail entry does not
  count.

Counterexamples and bench tests
-------------------------------

With the rules above, neither model found an error. The counterexamples
below come from copies with one guard removed, and each becomes a directed
test of the slot bank bench. Cycle numbers count from the first beat of the
first store.

==========================  =====================================================  ==========================================
Guard removed               Counterexample                                         Bench test
==========================  =====================================================  ==========================================
Both tail guards            Store A (q0) takes slot 0, is issued and accepted,     Store A to q, accept it, hold
                            B (q0) is allocated in the cycle in which A's status   ``mesh_rsp_ready`` low, then store B to q
                            leaves and slot 0 is freed. B is linked behind slot    while A is status-pending. B must issue.
                            0, which has completed, and waits forever (11 cycles)  Then the R1 sequence: A (q3) accepted and
                                                                                   freed, its slot reused by B (q7), then C
                                                                                   (q3) and D (q7). C and D must both issue
Slot number comparison      Store A (q0) is issued. Its accept and the first beat  Drive the first beat of B to q in the
                            of store B (q0) arrive in the same cycle, so the slot  cycle in which ``cpl_valid`` for q's tail
                            update and B's allocation meet. B is linked behind     is high. B must issue without a second
                            A, which is already completing, and waits forever      completion
                            (10 cycles)
Release at assembly end     Store A (q1) is issued. The first beat of B (q1)       Drive B's second beat in the cycle in
                            links it behind A. A's accept arrives together with    which ``cpl_valid`` for A is high, and
                            B's second beat, so the release and the end of         again with one to three idle cycles
                            assembly meet. B goes to waiting with its held bit     between B's beats. B must issue
                            clear (10 cycles)
Fabric discard at           Write W (tag 0) reaches the device, and ``clk`` is     The reset run of finding R5: a ``clk``
``fab_link`` low            reset. After the reset a new store takes slot 0 and    reset with writes at the device and a
                            is sent with tag 0 while W is still at the device,     completion pending in the fabric model.
                            so one tag names two writes and W's completion would   After reset, stores that reuse the tags
                            be taken as the new write's (12 steps). With several   must each be sent once and accepted once
                            threads the checker can stop first on W's completion
                            meeting the reused tag
Credit counter reset to     Right after a ``clk`` reset, ``fab_link`` rises and    The same reset run with an empty fabric
zero                        the fabric returns its full depth on top of the        buffer, with the bench assertion that
                            counter, which holds more credits than the fabric      credits plus beats in flight never exceed
                            can buffer                                             the fabric model's depth
==========================  =====================================================  ==========================================

The decisions above add three more directed cases: a first beat in every
cycle for a run of stores while picks are pending (the address SRAM
priority), a completion for a slot that is not issued (the engine must drop
it, and the bank must never see it), and a full bank with ready low for a
first beat but high for the second beat of the store that took the last
slot.
