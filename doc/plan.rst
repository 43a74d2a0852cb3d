Lupine-IOB specification
========================

Lupine-IOB is the outbound MMIO work-submission bridge of a 128-core server
CPU. The CPU carries two copies, one per I/O half, and each serves 64 cores.
Cores write 64-byte work descriptors to accelerator work queues with atomic
stores. The bridge collects each store into a slot, writes it to the device
queue on the I/O fabric as a non-posted 64-byte write, and tells the core how
the write ended. Writes to one device queue from one bank leave in store
order, and the bridge rings each queue's doorbell once per batch of accepted
writes rather than once per write.

The design is built in ASAP7 for 1.2 GHz at the slow corner, in two levels,
and is signed off flat. The ports, protocols and register map are fixed in
the interface specification, and the partition ports in the integration
notes. This page explains how the design works inside and derives the sizes,
budgets and margins that the implementation must meet.

The design
----------

Four copies of one slot bank and one issue engine are hardened as partitions
and placed in a row under the top, ``lupine_iob``. Bank N serves the 16 cores
on mesh port N. The cell counts are from synthesis of the RTL at commit
bef42c1 (tools README, Results), standard cells alone. The plan's estimates
are kept beside them for comparison.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - Level
     - Module and instances
     - Cells
     - Plan's estimate
     - Macros
   * - ``slot_bank``
     - ``slot_bank``, ``u_bank0`` to ``u_bank3``, west to east
     - 28,572 each
     - 55,000 each
     - 8 ``sram_2p_128x64`` (payload), 1 ``sram_1p_128x64`` (address)
   * - ``issue_engine``
     - ``issue_engine``, ``u_engine``
     - 57,877
     - 42,000
     - 1 ``sram_1p_256x64`` (queue contexts)
   * - ``lupine_iob``
     - the top, with its own logic
     - 14,482
     - 23,000
     - none

That is 186,647 cells and 37 macros in all, about two thirds of the 285,000
that the plan estimated. The bank came out at about half its estimate. The
engine is about 40% over, because its per-queue doorbell state and its
outstanding-tag table are flops, and flops make up 20,879 of its 57,877
cells. After placement, the clock tree, hold repair and routing, the flow's
final reports count 36,315 cells in the bank (run "bank 2" in the runs
table) and 79,000 in the engine (run "engine 2").

The slot bank holds the slot table (per-slot state, retry count, backoff
timer, core ID, queue index and link to the queue's next slot), the tail
table with one entry per queue, the free list, the issue scheduler, the
payload and address stores, and the status queue toward its cores.

The issue engine holds one ingress buffer per bank, the four-way arbiter,
the queue-context store, the doorbell batcher with its per-queue state in
flops, the fabric transmitter with its credit counter, the outstanding-tag
table and the completion router.

The top holds the four mesh adapters, one pipeline station in each direction
between every bank and the engine, the register port front end on
``reg_clk``, the control and status registers on ``clk``, the reset
synchronizers and the clock distribution. SRAMs, clock gates and
synchronizers are used only through the wrappers in ``rtl/common/``.

Data flow
---------

Store arrival and slot allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A store arrives on a mesh port as two beats in consecutive transfers. The
mesh adapter in the top registers each beat in a two-entry buffer and passes
it to its bank. A bank takes a second beat in the cycle after its first,
because the store's slot is already held, so the adapter always has room for
a second beat and takes it as soon as it is offered.

The bank keeps one free slot picked in advance, and takes it when a first
beat reaches its port. In the same cycle it writes beat 0 into payload SRAMs
0 to 3 at the slot's row, writes the page offset (address bits ``[11:0]``),
the queue index and the reject flag into the address SRAM, and looks up the
tail table. Beat 1 follows a cycle later into payload SRAMs 4 to 7. The
queue index is address bits ``[19:12]``, and the store is rejected (result
3) when bits ``[51:20]`` differ from ``WINDOW``. Bits ``[51:12]`` are used
only here, so the address row, the issue port and the engine carry the page
offset alone.
The slot keeps its queue index and core ID in flops as well, because the
tail logic and the status need them without an SRAM read.

When no slot is free the bank lowers ``mesh_req_ready``, and the adapter
holds what it has.

Tail table and linking
~~~~~~~~~~~~~~~~~~~~~~

Each bank has a tail table with one entry per queue index (256 entries),
holding the slot number of the queue's last store in that bank and a valid
bit. An entry counts only while its slot is live, holds the same queue and
has not yet ended. The entry is cleared in the cycle in which its slot ends,
so a slot that has moved to status-pending or has been freed and reused for
another queue is never taken as a tail.

On allocation the new slot becomes the queue's tail. If the queue already
had a counted tail, the new slot's number is written into the old tail's
link, and the new slot waits. Otherwise it becomes ready once its second
beat is written. When the tail ends in the same cycle in which a new store
for its queue is allocated, the bank compares the slot numbers of the two
events, and the new slot is ready at once. These cases are model-checked as
described in the slot protocol document.

Scheduling
~~~~~~~~~~

The scheduler picks one ready slot at a time, round-robin over the slot
numbers, and registers the pick. In the next cycle it reads the slot's
address row and payload beat 0, then beat 1 a cycle later, and sends both
beats to the engine on ``iss_*`` in consecutive cycles. A write starts only
while the bank holds two of its eight engine credits. Since a write takes
two beats, the bank starts at most one write every two cycles.

Only the head of each queue is ever ready, so one write per queue per bank is
outstanding at a time, and writes to one queue from one bank reach the
fabric in store order. Across banks the order of writes to one queue is free,
because they come from different cores.

Engine arbitration and context lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's beats go through a station in the top into its ingress buffer in
the engine (eight beats deep). The arbiter picks among the four banks whose
ingress buffers hold a first beat, round-robin, and always keeps both beats
of a write together. Because a bank sends the two beats in consecutive
cycles, the arbiter can grant on beat 0 without waiting for beat 1.

On a grant the engine reads the queue's context from the context SRAM. A
disabled queue (``QCTL[q]`` enable low) or a store marked ``iss_reject``
goes no further. The engine answers the bank at once with code 2 or 3, and
nothing is sent to the fabric. Otherwise the engine forms the fabric address
from the context's page base and the store's low 12 bits, checks that it
holds two fabric credits, and sends the write.

Fabric writes and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write leaves on ``fab_req_*`` as two beats in consecutive cycles with tag
``{bank, slot}``. The outstanding-tag table records the write's queue index
and marks the tag outstanding. When the completion arrives, the engine looks
up the tag, clears it and sends the completion to its bank on ``cpl_*``.
On an accept it also raises the queue's pending doorbell count. A completion
whose tag is not outstanding is dropped and counted.

In the bank an accept ends the slot. The slot's status is queued toward its
core, and the queue's next slot, if any, becomes ready in the same cycle as
the slot update. A retry puts the slot into retry-wait and raises its retry
count. Once the backoff has run out the slot is ready again and is sent
with the same tag. A retry that arrives when the count is already at or
above the retry limit ends the slot with result 1, and its successor becomes ready as
for an accept. Codes 2 and 3 end the slot in the same way.

Statuses
~~~~~~~~

Every store gets one 16-bit status on its own port, with the queue index in
bits ``[15:8]``, the number of retries after which the store was issued
again in bits ``[7:4]``, and the result in bits ``[3:0]``. With this field
definition a store that ends with result 1 reports the retry limit, or its
higher count if the limit was lowered while it waited, and both fit in four
bits.

A bank sends statuses in the order in which its stores ended. Stores from
one core to one queue end in store order (they are in one bank and linked),
so their statuses return in store order, which is what the interface
specification requires. A slot whose status can't leave at once, because
the core holds ``rsp_ready`` low or the status queue is full, stays in
status-pending and keeps its place in that order. It is freed in the cycle
after its status is taken at the bank's port. Its successor does not wait
for that.

Doorbell batching
~~~~~~~~~~~~~~~~~

The engine keeps, per queue and in flops, the pending count of accepted
writes, the ``QCTL`` bits and a coarse batch age. The age counts ticks of one
common counter that wraps every ``BATCH`` cycles, which is why the interface
specification gives the age rule as a window of two to three periods. A
doorbell is due while the count is at or above the threshold (or 16), or
once the age window closes. Due doorbells go out one beat each, in beats
that no write is ready to use, so batches grow with load. The batcher reads
the context of the next due doorbell ahead of time, and the head's count two
cycles after it moves up, so due doorbells leave at most one every three
cycles. A doorbell carries the count at the cycle in which it is sent, and
the count restarts from zero there.

The urgent rule covers a port that writes keep full. A doorbell that has
waited four to five age periods, or whose count has reached 128, is sent
ahead of the next write, at most once in every five beats.

Worked example
~~~~~~~~~~~~~~

Core 5 on mesh port 0 stores A and B to queue 80 and then C to queue 81,
back to back. ``WINDOW`` is ``0x00001234``, so A and B use address
``0x1_2345_0040`` and C uses ``0x1_2345_1040``. ``QCTL[80]`` and
``QCTL[81]`` have enable set and threshold 2, ``BATCH`` is 4096, and
``RETRY`` keeps its reset value (limit 4, backoff 4). Slots 12, 13 and 14
are the next free slots of bank 0. Each device round trip is 999 cycles. A
and B are accepted on their first attempt, and C is retried once.

Cycle numbers give the cycle in which a register holds the event, counted
from A's first beat at the mesh port. They follow the plan's pipeline and
only illustrate it. The bench checks the 16-cycle bound and the orders, not
these cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0, 1
     - A's two beats are taken at ``mesh0``. B follows in cycles 2 and 3, C
       in 4 and 5.
   * - 2
     - A's beat 0 is at bank 0's port. Slot 12 is taken, beat 0 and the
       address row are written, and ``tail[80]`` becomes 12 (no counted
       tail before).
   * - 4
     - Slot 12 has both beats and is ready. B's beat 0 is at the port.
       Slot 13 is taken, ``link[12]`` becomes 13, and ``tail[80]`` becomes
       13.
   * - 5
     - The scheduler picks slot 12 and enables the read of row 12.
   * - 6
     - Slot 13 has both beats and waits behind slot 12. C's beat 0 is at
       the port. Slot 14 is taken and ``tail[81]`` becomes 14.
   * - 7
     - A's beat 0 is at the bank's ``iss`` port (beat 1 follows in 8).
   * - 8, 9, 10
     - A is in the station, then in the engine's ingress buffer. The
       arbiter grants bank 0 and reads context 80.
   * - 11
     - The address (page base of context 80 joined to ``0x040``) is formed
       and two credits are taken.
   * - 12, 13
     - A leaves on ``fab_req`` with tag ``0x00C``. C, picked in cycle 9,
       leaves in cycles 16 and 17 with tag ``0x00E``.
   * - 1011
     - A's accept arrives at the fabric port.
   * - 1012 to 1015
     - The engine raises queue 80's pending count to 1 (its age starts
       here), and the completion reaches bank 0 through the station.
   * - 1015
     - C's retry arrives. It reaches the bank in cycle 1019, and slot 14
       goes to retry-wait with retry count 1.
   * - 1016
     - Slot 12 ends. Its status ``0x5000`` is queued for core 5, and slot
       13 is ready in the same cycle.
   * - 1024
     - B's first beat leaves with tag ``0x00D``, 13 cycles after A's
       completion.
   * - about 1055
     - Slot 14 is ready again (34 to 41 cycles after 1019) and C is sent
       again with tag ``0x00E`` about eight cycles later.
   * - 2023
     - B's accept arrives. ``tail[80]`` is cleared when slot 13 ends, and
       B's status ``0x5000`` follows A's.
   * - about 2025
     - Queue 80's count reaches 2, its threshold. The doorbell leaves in the
       next free beat with tag ``0x250`` and data ``0x00500002``.
   * - about 2065
     - C's accept arrives. C's status is ``0x5110`` (queue 81, one retry,
       accepted). Queue 81's count is 1, and its doorbell (data
       ``0x00510001``) is due by age between 8192 and 12,288 cycles later.

Core 5 gets its statuses in the order A, B, C. The queue index in each
status tells it which queue each belongs to, and within queue 80 the first
status is A's because statuses of one core and queue keep store order.

Slot states
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - State
     - Meaning
     - Event
     - Next state
   * - free
     - On the free list
     - First beat of a store
     - assembly
   * - assembly
     - Beat 0 written, beat 1 expected
     - Beat 1, with a counted tail that has not ended since
     - waiting
   * - 
     - 
     - Beat 1, with no such tail
     - ready
   * - waiting
     - Linked behind its predecessor
     - The predecessor ends
     - ready
   * - ready
     - Eligible for the scheduler
     - Picked
     - issued
   * - issued
     - Sent to the engine, write outstanding
     - Accept, or code 2 or 3
     - status-pending
   * - 
     - 
     - Retry below the limit
     - retry-wait
   * - 
     - 
     - Retry at the limit (result 1)
     - status-pending
   * - retry-wait
     - Backoff running
     - Backoff over
     - ready
   * - status-pending
     - Ended, status not yet taken
     - Its status is taken at the bank's port
     - free

A slot ends when it enters status-pending. That is the cycle in which its
tail entry is cleared and its successor becomes ready. A clk reset returns
every slot to free.

Latency from a completion to the dependent write
-------------------------------------------------

From a completion at the fabric port to the first beat of the same queue's
next write from the same bank, the bridge takes 16 cycles at most when no
other traffic competes. Cycle 0 is the cycle in which ``fab_cpl_valid`` is
high, and the count ends in the cycle in which the dependent write's first
beat is on ``fab_req_valid``. Under load, back-to-back completions release
writes faster than the port can send them, so only the empty pipeline has a
fixed bound. The pipeline below takes 13 cycles, and the latency run
(``test=latency``) measured 13 in all 8 of its samples
(``dependent_write_cycles``, verification page, Results).

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Where
     - Step
   * - 1
     - engine
     - Completion registered at the fabric port
   * - 2
     - engine
     - Tag looked up, completion registered on ``bankN_cpl_*``
   * - 3
     - top
     - Station
   * - 4
     - bank
     - Completion registered at the bank's ``cpl`` port
   * - 5
     - bank
     - Slot ended, successor made ready in the same update
   * - 6
     - bank
     - Scheduler pick registered, SRAM reads enabled
   * - 7
     - bank
     - Address row and beat 0 out of the SRAMs
   * - 8
     - bank
     - Beat 0 registered on ``iss_*``
   * - 9
     - top
     - Station
   * - 10
     - engine
     - Registered into the ingress buffer
   * - 11
     - engine
     - Arbitration granted, context read enabled
   * - 12
     - engine
     - Context out of the SRAM, address formed, credits checked
   * - 13
     - engine
     - First beat registered on ``fab_req_*``

That leaves three cycles of margin. An allocation write that meets the read
in cycle 6 delays it by one cycle (see `Memories`_), and the bound still
holds. Every partition port is registered and each direction has one
station, so the far banks can't take a second station. The bound rests on
cycle 5, in which a slot ends and its successor becomes ready in one
update.

Throughput and the sizing parameter
-----------------------------------

The bridge must sustain two writes every five cycles (0.4 writes and 0.8
fabric beats per cycle) with device round trips up to 999 cycles. We count
a round trip from a write's first beat on ``fab_req`` to its completion on
``fab_cpl``. A slot is held from allocation to the end of its status, which
is the round trip plus about 30 cycles of pipeline (allocation, issue path,
completion path and status). Each bank carries a quarter of the traffic.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Slots held per bank
     - Slots per bank
     - Use
   * - 999-cycle round trips, ``SLOTS`` = 128
     - 0.1 x 1,029 = 103
     - 128
     - 80%
   * - The workload below (0.42 writes per cycle)
     - 0.105 x 1,029 = 108
     - 128
     - 84%
   * - 600-cycle round trips, ``SLOTS`` = 64
     - 0.1 x 630 = 63
     - 64
     - 98%
   * - 999-cycle round trips, random queues
     - about 137 (estimate)
     - 128
     - short

The sum above counts only slots whose queue was free when they arrived. The
workload that the throughput figure is measured with is therefore stated
exactly, as follows.

* Core c of bank b (ID 16b + c) rotates over its own 16 queues, 16c to
  16c + 15, so every bank uses all 256 queue indices and a core never
  returns to a queue before its previous store there has ended.
* Each core offers one store every 152 cycles, 0.42 writes per cycle in
  all. That is 5% above the target, so the figure shows the target with
  room, while the port keeps the free beats that the doorbells need.
* The device model accepts every write exactly 999 cycles after its first
  beat.
* ``WINDOW`` matches every store, every ``QCTL[q]`` has enable set and
  threshold 8, ``BATCH`` is 4096 and ``RETRY`` keeps its reset value.
* The fabric model's buffer depth is at least its credit loop in cycles, so
  the port and not the credits sets the rate.

The figure ``fabric_writes_per_kcycle`` counts writes (tag bit 9 low) whose
first beat leaves in a window of at least 10,000 cycles that starts once
every bank has seen its first completion, scaled to 1,000 cycles. Under
this workload it should read about 421. The workload run
(``test=workload``) measured 420 with a round trip of 999 cycles, and a peak
of 112 live stores in each bank against the 108 held slots estimated above
(verification page, Results). The bench counts a store as live from its
first beat to its final completion, which is a lower bound on the slots in
use. Its window is shorter than 10,000 cycles, to keep the runs within
their time budget, which the verification page lists among what the bench
does not check.

With stores to random queues, a store finds its queue busy in its bank
about 40% of the time (103 of 256 queues are busy). Queueing at each
(bank, queue) pair adds about 34 waiting slots, so a bank would need about
137 slots for 0.4 writes per cycle. With 128 slots, about 101 distinct
queues per bank are busy (256 x (1 - e^-0.5)), and the bridge sustains
about 0.38 to 0.39 writes per cycle. This is the specification's limit for
random traffic. Both numbers are estimates from a queueing model. The
workload run's second window, with every core sending to random queues as
fast as the ports take them, measured 378 writes per 1,000 cycles (375 in
the separate ``+test=random`` run). That window is only 800 cycles long, less
than a round trip, so the figure is rough, but it lies just under the
estimate.

The sizing parameter is ``SLOTS`` in ``slot_bank``, with a default of 128
and an accepted range of 64 to 128. The slot field of the tag has 7 bits, so
128 is also the most the tag can name. At 64 slots the total falls by about
a third and the round-trip bound falls to 600 cycles, with no margin left
(63 of 64).

We kept 128. Synthesis at 128 slots gave 28,572 cells per bank, about half
the plan's estimate of 55,000, so 128 is the value in the accepted range
that comes nearest to the estimate, and any smaller value would move
further away. Nothing was added to the bank to reach its estimated size.
128 slots also hold the workload's peak of 112 live stores per bank and
take random traffic to within a few percent of the target. Every level fits
the sign-off machine at this size (the engine, the largest level, has 57,877
cells). No level overrides the parameter.

Fabric port beat budget
-----------------------

The fabric port carries at most one beat per cycle. Writes take two beats,
doorbells one, and a retried write two again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Traffic
     - Beats per cycle at 0.4 writes
     - Limit
   * - Writes, 0.4 per cycle
     - 0.80
     - 
   * - Doorbells, 0.4 / 8
     - 0.05
     - 
   * - Retried writes
     - 0
     - up to 0.15 (0.075 writes)
   * - Total
     - 0.85
     - 1.0

The batch settings decide the doorbell share. At 0.4 writes per cycle a
queue sees an accepted write about every 640 cycles (0.4 / 256). A
threshold of 8 is then reached about 4,500 cycles after the count leaves
zero, and with ``BATCH`` at 4096 the age window opens only after 8,192
cycles, so every doorbell covers 8 writes. A short age period would fire first. With
``BATCH`` at its reset value of 256, doorbells would go after 512 to 768
cycles covering about two writes, and take 0.2 beats per cycle. The port
would then need 1.0 beats per cycle with nothing left for retries, so the
workload must not use it.

Retries beyond 0.15 beats per cycle at full load, about 19% of writes, take
beats from first attempts. The bridge then sends fewer than 0.4 new writes
per cycle, which is a limit of the port, not a fault.

When writes fill every beat (short round trips with all slots full, for
example), a due doorbell would never find a free beat. The urgent rule gives
it one beat in five at most, so writes keep at least four beats in five,
which is 0.8 beats or 0.4 writes per cycle. The rule also bounds the pending
count. A count reaches 128 at most before it is urgent. Even if all 256
queues are urgent at once, each waits at most 256 x 5 = 1,280 beats, and in
that time at most 512 writes plus the 4 already outstanding for the queue
can be accepted. A count therefore never passes 644, and 10 bits hold it.

The bridge holds at most 63 credits. Each credit returns to it one credit
loop after its beat, and at 0.85 beats per cycle the port stalls whenever
the fabric's buffer is shallower than 0.85 times that loop.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 26 8 16

   * - Wrapper
     - ASAP7 macro
     - Size (um)
     - Use
     - Count
     - Accesses per cycle
   * - ``sram_2p_128x64``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - Slot payload, 64 of 512 bits
     - 8 a bank
     - 0.1 write + 0.1 read
   * - ``sram_1p_128x64``
     - fakeram7_128x64
     - 16.72 x 21.6
     - Page offset (12 bits), queue index (8) and reject flag
     - 1 a bank
     - 0.2
   * - ``sram_1p_256x64``
     - fakeram_256x64
     - 16.72 x 42.0
     - Queue contexts
     - 1
     - 0.45 + registers

Every macro has only a typical view, a read access of 218 ps and 50 ps of
setup and hold on its inputs, and all its pins on its left edge in M4. Read
data appears the cycle after the read and holds until the next read, as the
wrappers define.

The bank's SRAM wrappers gate each macro clock with the port's own enable
(``rclk`` with the read enable, ``wclk`` with the write enable, and the
address SRAM's ``clk`` with its chip enable), so a macro sees an edge only
in a cycle in which it reads or writes. The macros' Liberty views charge
1.345 pJ on every clock edge whatever the enables are, which made the free
clocks 54.9 mW of a bank's 75.0 mW at the workload (the record of release
1.1's power breakdown). The gates take ``scan_en`` on their test enable like
every other gate, and the layout flow hangs each one on the register tree
at the leaf level, so that its SRAM pin is clocked within a few picoseconds
of the registers' mean. The engine's context SRAM keeps its free clock.

The payload SRAMs are two-port, so allocation writes and issue reads never
meet. A slot's row is never read in the cycle in which it is written,
because a slot becomes ready only after its second beat is written.

The address SRAM is single-port and serves both allocation writes and
issue reads, each at 0.1 per cycle per bank at full load, so 0.2 in all.
Allocation writes have priority, because the beat can't wait. An issue read
that meets one waits a cycle, together with its payload read so that the
row and beat 0 stay aligned. It never waits twice, because allocations come
at most every second cycle.

The context SRAM serves issue lookups (0.4 per cycle), doorbell reads (0.05
in the workload, and at most 0.2 at full write load because doorbells use
only beats that writes leave), and register accesses, one per cycle in that
priority. Lookups and doorbell reads together can't pass one per cycle,
since each goes with one or two fabric beats. A register access waits for a
free cycle. In the workload more than half the cycles are free. Lookups are
at least two cycles apart, and so are doorbell reads. A read two cycles
after another can only replace the staged doorbell with an urgent one, which
happens once before the staged entry moves up. A register access therefore
waits at most five cycles, behind a lookup that holds a doorbell read back,
that read, a lookup, the urgent read and a lookup. In a burst of due
doorbells with no writes the SRAM is free two cycles in three, so an access
waits one cycle at most. The host sees either case only as a slower
acknowledge.

Limits and errors
-----------------

Retries
~~~~~~~

After a retry the slot is ready again between ``8 * backoff + 2`` and
``8 * backoff + 9`` cycles after the completion reaches the bank (cycle 4 of
the latency table). The backoff is counted in ticks of a common divide-by-8
counter, hence the window. At the fabric port the new first beat therefore
comes between ``8 * backoff + 14`` and ``8 * backoff + 21`` cycles after
the completion when nothing else competes, and later when the port or the
bank's other ready slots are busy. The retried write keeps its tag and
its place in the queue, and its successor keeps waiting.

When a retry arrives with the count at or above ``RETRY[3:0]``, the store
ends with result 1 and reports its count. A limit of 0 allows one attempt,
and a limit lowered while a store waits applies at its next retry.

Rejections and dropped transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A store outside the window (result 3) or to a disabled queue (result 2) is
not sent to the fabric, but it goes through the scheduler and the engine
like any other write, so it keeps its place in its queue's order. The
engine checks ``QCTL[q]`` at the lookup, so a write looked up after the
enable is cleared ends with result 2. Writes already counted still get
their doorbell.

A second beat that reaches a bank when a first beat is expected is the tail
of a store cut by a reset. It is dropped without a status and counted in
``CNT_TAIL_DROPPED``. A completion whose tag is not outstanding is dropped
and counted in ``CNT_CPL_DROPPED``.

Back-pressure
~~~~~~~~~~~~~

A core that holds ``rsp_ready`` low keeps its bank's slots in
status-pending. Slots then run out and the bank lowers ready on its mesh
port, but the other banks go on. The fabric can stall the port by holding
credits, and the engine then holds every bank through its ingress credits.
Neither case loses a store, and both resume in order.

Clocks, resets and modes
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - ``func``
     - ``shift``
     - Clocks
   * - ``clk``
     - 833 ps
     - 10 ns
     - Every partition and the top except the register front end
   * - ``reg_clk``
     - 4 ns
     - 10 ns
     - The register port front end only, asynchronous to ``clk``

There are no generated, divided or virtual clocks. In both modes setup
uncertainty is 25 ps and hold uncertainty 8 ps, with 5% OCV on cells and
nets early and late, and 10% on the macros, which have only a typical view.
Timing closes at SS (0.63 V, 100 C), and hold also closes at FF. Port delays
count from the mean clock arrival at the registers (``at_mean_arrival``). In
``func``, ``scan_en`` and ``test_mode`` are held low by case analysis. In
``shift`` both are high, and the two clocks run at 10 ns with no path
between them, because every chain stays in one domain.

A path between registers may take 833 ps less uncertainty, setup and
clock-to-output, about 700 ps at SS, which is 12 to 14 gate levels on ASAP7.
The RTL is pipelined to that depth.

Register crossing
~~~~~~~~~~~~~~~~~

The register port crosses into ``clk`` with a four-phase handshake. The
request and the acknowledge each pass a ``sync_2ff``. The host holds address,
data and direction stable while the request is high, and the ``clk`` side
copies them in the cycle in which it first sees the synchronized request.
It then does the access (a context access waits for a free SRAM cycle),
raises its acknowledge with the read data held stable, and lowers it once it
has seen the request fall. The ``reg_clk`` side returns ``reg_ack`` and
``reg_rdata`` to the host.

Every path between the two clocks is constrained with ``set_max_delay`` of
833 ps, ignoring clock latency, and has no hold check. The reason is that
data crossing with the handshake is stable for at least two periods of the
receiving clock before it is used, so one ``clk`` period bounds its skew
with margin, and the synchronizers' first flops need only a bounded delay.
The reset pins are asynchronous inputs and get the same bound of 833 ps to
their synchronizers with no hold check, since only the synchronized release
is timed. In ``func`` the top's scan ports also have no setup check (see
`Top-level ports`_). Apart from these and the case analysis on ``scan_en``
and ``test_mode``, there are no timing exceptions.

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each passes
a ``reset_sync`` in its own domain (asserted at once, released two edges
after the pin). Every other flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. The top drives each partition's
``rst_n`` from a flop in the north band above the partition's clock pin, and
the partition registers it at its pin before it fans out, so the reset
reaches a partition's logic two cycles after the top's. A reset pulse of any
length holds a domain in reset for at least two cycles. ``clk`` must run
while ``rst_n`` is low.

A domain is in reset from the first cycle in which its flops have taken the
reset. No port takes a transfer while the logic behind it is in reset. The
mesh adapters hold ready low, the engine holds ``fab_link`` low (a flop of
its own that resets with it), and the top holds its acknowledge to the
``reg_clk`` side low. Because a partition leaves reset two cycles after the
top, a mesh adapter raises ready only after its bank has raised
``mesh_req_ready``, so the top never holds a store for a bank that is still
in reset.

A ``clk`` reset alone:

* drops every slot, stored beat, outstanding tag and fabric credit, and
  clears the per-queue pending counts, ``QCTL`` and the other registers
  (the context SRAM keeps its contents),
* gives no status for stores cut by the reset. A second beat left over from
  a cut store is dropped and counted after the reset,
* keeps ``fab_link`` low until the engine is out of reset. While it is low
  the fabric discards every write of the bridge that it holds or that was cut
  between its beats, and sends no completion and no credit. When it rises the
  credit counter is at zero and the fabric returns its full depth, so no tag
  can meet a completion from before the reset,
* leaves a register access that the host has not yet seen acknowledged to be
  done (again) after the reset, because the ``clk`` side finds the request
  still high. Plain register writes repeat harmlessly. A ``CTX_LO`` write
  repeated this way stores ``{CTX_HIGH, data}`` with ``CTX_HIGH`` back at
  zero, so software that resets ``clk`` during a context write rewrites
  ``CTX_HIGH`` and that context before it enables the queue.

A ``reg_clk`` reset alone abandons the access in flight and keeps every
register, since the registers live in the ``clk`` domain. The ``clk`` side
may still be busy with the old access, and its late acknowledge must not be
taken as the answer to a new one. After its reset the ``reg_clk`` side
therefore flushes the crossing before it passes on any request. It raises a
flush request, the ``clk`` side answers only when its old access has ended
and its acknowledge is low, and both then lower their signals in turn. A
request that the host raises in the first cycle after the reset waits for
that exchange and is then done exactly once with its own data. The ``clk``
side completes an old access that it had already copied, and one that it had
not is lost. ``reg_ack`` is low throughout.

Test mode
~~~~~~~~~

``test_mode`` bypasses both reset synchronizers, so the reset pins reach the
flops directly during test.

Scan
----

Scan is full scan with muxed flops (SDFH), inserted after synthesis. A chain
stays within one clock domain and one partition, and holds about 3,000 flops
at most. The 34 chains are allotted in the interface specification (Test
ports). Every clock gate takes ``scan_en`` on its test enable, so all clocks
run during shift. Port registers and stations are never behind a clock gate,
which keeps them at the mean clock arrival that the port budgets count from.
No chain ends on a synchronizer's first flop.

``scan_en`` is held constant in both modes, so no timing repair sees it,
and design repair alone left its buffers in the channels and south rows,
up to 120 um from the fenced flops they fed. At the top it is therefore a
scripted tree, built after placement: one branch for each fence and one for
the free registers and the partition pins, each of bisected groups of at
most 16 loads, in a row along the middle of its band or a column down its
channel that the floorplan keeps free, and a trunk along the north band
that feeds the branches. The repairs after it leave it alone.

The flop counts are from synthesis at commit bef42c1 (tools README,
Results), the top's from the current synthesis, and the chain lengths from the scan chain reports of the placed
levels (the layout's ``scan_chains.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - Part
     - Chains
     - Flops
     - Per chain
     - Plan's estimate
   * - Each bank
     - 6
     - 9,077
     - 1,512 to 1,513
     - 8,500 flops
   * - Engine
     - 7
     - 20,879
     - 2,982 to 2,983
     - 19,500 flops
   * - Top, ``clk``
     - 2
     - 5,154
     - 2,577
     - 4,800 flops
   * - Top, ``reg_clk``
     - 1
     - 91
     - 91
     - 40 flops

The engine holds its ingress buffers (4 x 8 beats of 256 data bits plus
the write fields, about 10,400 flops), the outstanding-tag table (512 tags
with a queue index, about 4,600) and the per-queue doorbell state (256 x 18
bits, about 4,600). Its 20,879 flops would make six chains of about 3,480,
so the engine takes seven chains and the top's own ``clk`` logic two. The
top has 5,251 flops at synthesis of the current RTL, with the register
stages of its context port and the control registers' read stage. The six flops of its three reset
synchronizers have an asynchronous reset and no scan twin, so they stay off
the chains.

Ports and budgets
-----------------

Top-level ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Interface
     - Pins (in, out)
     - Budget in ``func``
     - Edge
   * - Mesh, one per bank
     - 317, 24 each
     - input 375 ps, output 333 ps
     - North, above its bank
   * - Fabric
     - 12, 321
     - 417 ps each way
     - South, below the engine
   * - Register port
     - 50, 33
     - 1.6 ns each way on ``reg_clk``
     - West end
   * - Test
     - 36, 34
     - 4 ns each way in ``shift``, see below
     - West end
   * - Clocks and resets
     - 4, 0
     - 
     - ``clk`` at the north-edge midpoint, the others at the west end

Minimum delays are zero. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs see 5 fF. The mesh adapters register the mesh ports in the north
band, and the engine registers the fabric port at its own south edge, 2 um
from the die edge. No ready or credit return crosses the top
combinationally.

The test budget leaves 6 ns of the 10 ns shift period for the wire from the
west end to the farthest chain. In ``func`` the scan ports keep the mesh
budgets (375 ps in, 333 ps out) on the ``clk`` chains and the register
port's 1.6 ns on the ``reg_clk`` chain, but their setup is checked in
``shift`` alone and their hold in both modes. The reason is that
``scan_en`` is held low in ``func``, so no flop loads its scan input and
nothing samples ``scan_out``, and the equivalence proof of the placed
netlist with ``scan_en`` at 0 shows that ``scan_in`` reaches no register.
Bank 3's scan pins are about 690 um from the west end, and the top's first
placement missed the functional budget on them by up to 510 ps (top's first
placement record, run 1).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition next to its pin,
and every top path between partitions goes through a top register (a
station or a mesh adapter). Each cross-boundary path is therefore one
partition segment and one top segment. We split the 833 ps period so that a
partition output leaves its pin by 40% of the period after the mean clock
arrival, and a partition input may arrive as late as 60%.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Partition port
     - Partition SDC
     - Meaning
   * - Input
     - input delay 500 ps max, 0 min
     - Arrives by 500 ps, leaving the partition 333 ps to its flop
   * - Output
     - output delay 500 ps max, 0 min
     - Leaves by 333 ps, leaving the top 500 ps to its register

Cell delays in this section and under `Hold across the boundaries`_ are
read from the kit's Liberty at a light load, and wire delays from the
platform's layer resistance and capacitance, so all of them are estimates.
The longest top segment is the hop from an outer bank to its station next
to the engine, about 155 um of M6 over the inner bank. Its wire has 1.84
kohm and 27 fF, so its RC delay is about 20 ps, and with a strong port
driver the hop takes about 65 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path at SS
     - Partition
     - Top
     - Slack
   * - Outer bank flop to its pin (clock-to-output 65, port buffer 35,
       flop up to 30 late)
     - 130 of 333
     - 
     - 203
   * - Pin to station flop (wire 65, setup 22, uncertainty 25, station up
       to 30 early)
     - 
     - 142 of 500
     - 358
   * - Station flop to outer bank pin (completions, with clock-to-output
       65, wire 65, station up to 30 late)
     - 
     - 160 of 500
     - 340
   * - Bank pin to its flop (buffer 35, setup 22, uncertainty 25, flop up
       to 30 early)
     - 112 of 333
     - 
     - 221

The margin on the top's side pays for the hold buffers on short hops
(about 53 ps for a pair at SS) and for a detour of the bus.
Minimum delays of zero leave the cross-boundary hold terms to the top (see
`Hold across the boundaries`_).

Floorplan
---------

The die is a strip of 692.44 x 129.06 um (5.4:1) between the core mesh to
the north and the I/O fabric to the south. A band about 8 um high along the
north edge holds the mesh adapters, the partitions' reset flops and the
clock tree buffers. Below it one row holds, west to east, the regions below.
The x positions are those of the layout that the floorplan script draws
(``flow/lupine_iob/floorplan.tcl``, as printed in the top's floorplan log).

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Region
     - x (um)
     - Contents
   * - West end
     - 0 to 24.000
     - Register port, reset and scan pins
   * - Bank 0
     - 24.000 to 136.968
     - ``u_bank0``
   * - Channel
     - 136.968 to 148.944
     - Bank 0's bus rising to M6
   * - Bank 1
     - 148.944 to 261.912
     - ``u_bank1``
   * - Station channel
     - 261.912 to 273.888
     - Stations of banks 0 and 1, hold buffers
   * - Engine
     - 273.888 to 436.536
     - ``u_engine``
   * - Station channel
     - 436.536 to 448.512
     - Stations of banks 2 and 3, hold buffers
   * - Bank 2
     - 448.512 to 561.480
     - ``u_bank2``, mirrored
   * - Channel
     - 561.480 to 573.456
     - Bank 3's bus rising to M6
   * - Bank 3
     - 573.456 to 686.424
     - ``u_bank3``, mirrored
   * - East end
     - 686.424 to 692.442
     -

Partitions stand 2.016 um above the south edge and are 118.8 um high, up to
120.816 um. Each partition's origin is rounded down onto the 48 nm grid of
the M4 and M5 tracks, so every channel is 11.976 um wide rather than 12.
The die width is the end of bank 3 plus the 6 um east end, rounded up to
whole sites, and its height is the partition row plus the 8 um north band,
rounded up to whole rows (129.06 um). The core leaves out one row height
along the south and north edges: a row there would have its outer ground
rail on the die edge, where the grid fits no via stack up to its straps.
The strip is 38 um wider than the plan's 654 um because the engine came
out more than twice as wide as planned.

The floorplan fences only the stations, into their station channels, and
each mesh adapter with its bank's reset flop, into the north band over its
bank. The register port front end and the control registers have no fence.
A fence on the west end or on the control registers left their wide fan-out
to the banks and the engine no room nearby, and the route's overflow ran
away (runs c and d of the top's first placement record). Without one the
control registers settle in the north band over the engine (run f of the
same record).

A cell that the flow adds stands outside every fence unless it joins one,
and the legalizer then keeps it out. The logic between a fence's registers
and the partition pins or ports beside that fence joins the fence at the
floorplan, so a mesh adapter's output inverters stand over their bank pins
and not at the ends of the band, which had cost those outputs up to 253 ps
of setup. Hold buffers whose loads all lie in one fence, or at the
partition pins beside it, join that fence at their loads (the top's closure
record). A clock tree buffer whose sinks lie
mostly in one fence joins that fence at their centre, because the mesh
adapters' leaf buffers otherwise stood in the channels at the ends of their
bands, up to 55 um from their flops, and broke the clock-pin slew limit
(top's sign-off record). Every top port that meets a partition pin gets a
buffer at the pin, and ``test_mode`` gets a repeater beside each of the
top's three reset synchronizers, its only loads.

The control registers are still hundreds of microns from the far banks and,
in the routed top, from the engine's context port. Flat timing of the first
routed top missed by 248.5 ps from the engine's context response into the
control registers' read data, and the next build by 87.5 ps on event pulses
from bank 3 and configuration to it. So the top puts one register stage on
each direction of the context port and one on each partition's
configuration and event signals, unfenced, where the placer finds room
between the two ends. A register access then takes two cycles more, the
counters count a cycle later, and a configuration write reaches the
partitions a cycle later (the runs record on the top's register stages).

The control registers' local read multiplexer is split over two cycles as
well. In the cycle after decode, the configuration registers and the event
counters are each selected into a read register of their own, and the next
cycle ORs the two into the read data and ends the access. The top's whole
sign-off run missed setup by 39.5 ps from the decoded selects through the
eleven-way multiplexer into the read data, because the counters settle next
to their event stations and the read data next to the register crossing. A
local access now takes one ``clk`` cycle more, which the four-phase
handshake on the 4 ns ``reg_clk`` hides, and a write still takes effect in
the cycle after decode.

Partition sizes
~~~~~~~~~~~~~~~

A partition's core is its cells, with every flop counted as its scan twin,
plus its macros and its tap cells, divided by the utilization target. The
width is the core area over the core height (118.8 um less two 0.54 um
margins, 117.72 um) plus the margins, rounded up to 0.216 + k x 0.432 um.
That keeps the core at whole sites and keeps a mirrored bank's north pins
on the top's M5 tracks (``flow/common/partition_plan.tcl``). The cell areas
below are those that the floorplan stage prints for the synthesized
netlists.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 12 14 14

   * - Partition
     - Cells at synthesis (um2)
     - With scan flops (um2)
     - Macros (um2)
     - Target
     - Core with taps (um2)
     - Size (um)
   * - Bank
     - 4,754
     - 5,475
     - 8 x 280.9 + 361.2 = 2,608
     - 62%
     - 13,037 + 128 = 13,165
     - 112.968 x 118.8
   * - Engine
     - 9,849
     - 11,385
     - 702
     - 64%
     - 18,886 + 143 = 19,029
     - 162.648 x 118.8

The cells at synthesis are the synthesis report's chip area less the
macros. For the bank, (5,475 + 2,608) / 0.62 = 13,037 um2, and its 436
rows need about 79 um2 of taps, 128 um2 at 62%. Then 13,165 / 117.72 +
1.08 = 112.91 um, which rounds up to 112.968 um (k = 261). The engine
gives 162.72 um, which rounds up to 163.080 um (k = 377); that would pass
the specification's die area of 19,323 um2 for the engine, so the
floorplan keeps it at 162.648 um (k = 376). At the start of placement the
flow's floorplan reports give 61.89% for the bank and 63.92% for the
engine. The plan's estimates gave 125 x 119 um and 76 x 119 um, so the
bank shrank by 10% and the engine grew to more than twice its planned
width.

The partitions take 73,005 um2 of the top's 88,993 um2 core, which leaves
15,988 um2 for the top's own cells. Its 2,192 um2 at synthesis fill 13.7%
of that, and 17.1% with scan flops and taps (the top's floorplan report).

Pins
~~~~

There is one bank layout, drawn with its engine bus on the east edge. Banks
2 and 3 are placed mirrored (MY), so every bank's bus faces the engine. Pin
counts follow from the partition ports.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Edge
     - Pins
     - Length (um)
     - Layer
     - Tracks per pin
   * - Bank north (mesh, cfg, scan, reset)
     - 341 + about 60
     - 112.968
     - M5
     - 5.9
   * - Bank, engine side
     - 286 + 1 + 10 = 297
     - 118.8
     - M4
     - 5 (bus rows)
   * - Engine, each side
     - 2 x 297 = 594
     - 118.8
     - M4
     - 2.5 (bus rows)
   * - Engine south (fabric)
     - 333
     - 162.6
     - M5
     - 10.2
   * - Engine north (ctx, cfg, events, scan)
     - about 180
     - 162.6
     - M5
     - 18.8

The bus pins take one M4 row every five tracks, starting at y = 35.052 um
just above the bank's south payload row. The engine uses the same rows for
the two banks on each side and puts the second bank two tracks above the
first, so bit k of a bank and the engine's pin for that bit sit at the same
height. The bank's controls, resets and scan pins are at the west end of
its north edge, ahead of the mesh pins (run F of the bank's payload row
record). The clock pin of each partition is at its north-edge midpoint. The
top's mesh and fabric pins sit straight above or below their partition
pins, so each runs on M5 without a turn. The register port, scan,
``reg_clk`` and the resets (156 pins) are on the west edge.

Macro placement
~~~~~~~~~~~~~~~

Macros face their pins toward the logic that uses them. A macro edge either
abuts the core edge or another macro, or has at least 14 um of rows beside
it, because narrower rows get no tap cells.

In the bank the eight payload SRAMs stand in two rows of four from the west
edge. In each row they face each other in pairs across a channel of logic
about 20 um wide (a mirrored macro, the channel, a plain macro), and the two
pairs stand back to back, one site (64 nm) apart, so a channel serves two
SRAMs and is one macro deep. The SRAM east of a channel moves east until
the channel's rows cross a pair of power straps, since rows that end short
of a strap pair are fed from one side only. That widens the second channel
of each row to 20.96 um, and the first stays at 20.03 um. M5 is blocked
along each payload SRAM's pin edge, where vias into the pins otherwise
reached the ends of the SRAM's supply bars.
SRAMs 0 to 3 (beat 0) are flush with the south edge. SRAMs 4 to 7 (beat 1)
stand below a band of rows 14.58 um high along the north edge, which holds
the mesh input registers, so their channels take write data from above and
give read data below. About 36 um of rows separate the two macro rows. The
address SRAM closes the south row, back to back with the last payload SRAM
and facing east toward the engine bus that its read data feeds, and about
21 um of rows stay east of it. The record of the bank's payload rows gives the
placements that chose this layout. With the north row flush with the north
edge, both data streams had to pass each channel's one mouth, and the route
overflowed by 2,844 tracks, against 117 with the band and 20 um channels.

In the engine the context SRAM stands just east of the clock pin, facing
west into the arbiter and transmitter logic, with 61.5 um of rows east of
it and 14.16 um of rows above it. Both bus edges stay free for the bank
pins. No wire on M2 to M5 crosses the SRAM, and flush with the north edge
it was a wall: the clock tree reached the registers beyond it round its
south end, 30 ps late, and nets between the two ingress sides took a
detour of up to 269 um. With rows above it, the tree and those nets pass
over it, the engine's flop skew fell from 74.1 to 43.5 ps at SS, and its
last slew miss went (the engine's closure record).

Each SRAM is moved 12 nm onto the M4 tracks at the clock tree stage, because
the floorplan's positions leave their M4 pins off the router's grid.

Buses and stations
~~~~~~~~~~~~~~~~~~

An inner bank's bus crosses its station channel on M4. An outer bank's bus
rises to M6 in the plain channel, crosses the inner bank on M6 and drops to
its station on M7. It needs no repeater. On the top's first placement the
buses over the inner banks took 16% of M6. The stations sit in the station
channel next to the engine, so the hop from station to engine is short, and
rows there and in the north band are kept free for hold buffers.

The north band's rows hold about 900 um2 above each bank, and each station
channel 1,423 um2. Each mesh adapter holds 680 flops and each station
channel 674.

Layers and power
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layers
     - Use
   * - M1 to M5
     - Partitions, with their supply pins on M5 straps
   * - M6, M7
     - The top's clock tree and buses, over the partitions and in the
       channels
   * - M8, M9
     - The top's power grid, with via stacks down to the partitions' M5
       straps

Each supply has three M9 straps in every 20 um of the top: one 1.6 um wide,
drawn with the grid, and two 1.92 um wide, at least 1.24 um from their
neighbours, which a stage on the routed top adds because the flat drop
analysis found one strap short (3.66% against 3%, at the banks' payload
SRAMs). M9 takes at most 2 um of width. The M8 straps are 0.544 um wide at
a 3.6 um pitch from 3.0 um. Every via stack from an M5
strap to M8 leaves an M6 and an M7 pad as tall as the M8 strap, and the
kit allows at most 640 nm of M6 and M7 across their direction, so the M8
straps stay under that width. The finer pitch keeps the metal share of
1.6 um straps at 10.8 um (30%). Those pads cover 0.29% of M6 and 0.17% of
M7 over the partitions, against 0.28% and 0.17% with the wide straps.

The static IR drop limit of 3% per rail is split between the levels,
because their drops add. Each partition may drop 1.0% inside itself and the
top 2.0% from its feed points to the partitions' supply pins. The top's grid
is fed from the chip grid at feed points every 40 um along its M9 straps.
A bank's current comes through M9 from feed rows 40 um apart, so the top's
part is largest at the banks' payload SRAMs, which draw 62 mW of a bank's
75 mW in two rows. The top's share is judged on the assembled layout, with
every cell at its own power: a partition cell's flat drop less its drop in
the partition's own analysis is a weighted mean of the drops at the
partition's pins, and must stay within 2.0%.
For the analysis each two-port macro draws 1.2 mW and each single-port
macro 0.9 mW, which is 8 x 1.2 + 0.9 = 10.5 mW in each bank and 0.9 mW in
the engine. Cell power comes from the workload run's activity.

Clock tree
----------

The ``clk`` root is the clock pin at the north-edge midpoint
(x = 347.085 um). A scripted H-tree (``flow/lupine_iob/htree.tcl``) builds
one branch from the root to each partition's clock pin, which is the tap at
that partition's north-edge midpoint. Its nets run on M6 and M7 at double
width and spacing, and its buffers stand in the north band.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Tap
     - x (um)
     - Distance from the root (um)
   * - ``u_bank0``
     - 80.700
     - 266.4
   * - ``u_bank1``
     - 206.076
     - 141.0
   * - ``u_engine``
     - 356.076
     - 9.0
   * - ``u_bank2``
     - 506.076
     - 159.0
   * - ``u_bank3``
     - 631.452
     - 284.4

Every branch has four stages of ``BUFx12f_ASAP7_75t_R`` and, as near as it
can, the stage length of the longest branch, the one to bank 3 (71.1 um).
A shorter branch zigzags along the band to make up the length, as near the
root as the stage lengths allow. The engine's branch, 9 um as the crow
flies, runs 71.1, 71.1, 71.1 and 80.1 um along the band over the engine. So
every tap sees the same cells and the same wire. After routing, the top's
tap tuning step swaps a stage of the latest branches to a faster Vt, which
needs no new wire.

The top's own registers are grouped into zones: each mesh adapter's fence,
each station channel, and the free registers nearest each tap. A zone hangs
on a sub-tap of its own, fed by a zone driver beside its branch's last
stage, so every last stage drives the same load. Each zone gets whole delay
buffers until its mean arrival matches its partition's flops, and it is
balanced again on the global route. The ECO sets every zone once more on
extracted wires, at SS and FF together, against its partition's flops (the
tap's arrival plus the view's mean tree path, with the constraints' OCV
derates), by a delay buffer more or less at the head of its chain or a Vt
step of one chain buffer. The global route priced the zones' trees up to
60 ps off, and balanced at SS alone, mesh adapter 1 came out about 50 ps
ahead of the mean, which broke the port register skew limit and cost its
mesh inputs setup (the top's closure record). The constraints are read
again after each such move, because the register that the port budgets
count from is chosen when they are read.

The figures below come from the flat checks of run G (the top's H-tree and
routes record, ``checks/flat_checks.py``). That run used the partitions'
routed views from two rounds, so its figures are not a sign-off. The
partitions' own insertion is from their routed runs (partition clock and
route record).

.. list-table::
   :header-rows: 1
   :widths: 40 15 30 15

   * - Item at SS
     - Plan
     - Measured
     - Limit
   * - Inside a partition, pin to flop (mean)
     - 300 ps
     - 311.2 ps engine, 318.9 ps bank
     -
   * - Insertion to any flop
     - 450 ps
     - 613.2 ps (run G)
     - 650 ps
   * - Tap spread
     -
     - 9.0 ps (run G)
     - 20 ps
   * - Insertion of the two partition kinds, difference
     -
     - within 5 ps at the clock tree stage
     - 10 ps
   * - Skew inside a partition
     -
     - 47.4 ps (run G)
     - 60 ps
   * - Skew flat (20 + 60 + 10)
     - 90 ps
     - 135.7 ps (run G)
     - 120 ps

The engine's tree is the deeper one, so it is built first, and the bank
adds buffers after its clock pin until its mean insertion at SS is within
5 ps of the engine's. Each SRAM clock pin gets a buffer of its own at the
leaf level, sized so that its arrival comes nearest the registers' mean,
so a macro is not clocked far ahead of the registers that feed it.

The insertion came out about 160 ps above the plan, because the top's part
of the tree is about twice the 150 ps that the plan allowed. It still meets
the limit, with 37 ps to spare. Flat skew missed in run G because the top's
zones averaged 512 ps at SS against 577 to 587 ps in the partitions, since
they had been balanced to the older views.

Hold across the boundaries
--------------------------

A path between a far bank and the engine has only the root in common of the tree,
so OCV counts on nearly the whole insertion on both sides. For a boundary
hop the top must cover OCV on the separate branches, the hold uncertainty,
the tap spread and the difference between the partition kinds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - SS
     - FF
   * - OCV, 5% of both separate branches
     - 5% x 900 = 45 ps
     - 5% x 450 = 23 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Tap spread
     - 20 ps
     - 20 ps
   * - Partition kinds
     - 10 ps
     - 10 ps
   * - Needed
     - 83 ps
     - 61 ps
   * - Scan flop clock-to-output and a short wire
     - about 70 ps
     - about 35 ps

FF binds, because uncertainty, tap spread and the kinds' difference do not
shrink with the corner. A short hop needs about 26 ps more at FF, which is
two ``BUFx2`` cells (13.6 ps each at FF, 26.5 ps at SS) with no margin, so
the rows are sized for three. One ``HB4xp67`` delay cell gives about 42 ps
at FF and would replace them, so hold repair may use the HB delay cells.

The short hops are these: station to engine, engine to station, inner bank
to its station, station to inner bank, mesh adapter to its bank and bank to
its adapter. The long hop between an outer bank and its station adds its
wire (about 20 ps) and port driver (about 15 ps at FF) and needs no buffer,
but its margin is only a few picoseconds, and flat timing decides.

The table above rests on the plan's insertion of 450 ps. Run G measured
613.2 ps at SS and 358.2 ps at FF (see `Clock tree`_), so the OCV term on
two separate branches is nearer 5% x 716 = 36 ps at FF, and a short hop
needs about 74 ps rather than 61. The measured tap spread (6.8 ps at FF
in run G) gives back about 13 ps of that. These terms are still estimates,
and flat timing with extracted parasitics is the check.

SRAM inputs need 50 ps of hold at every corner, 55 ps with the 10% derate on
a typical-only view, and about 63 ps with uncertainty. Behind a flop that
leaves about 30 ps for buffers at FF, which is three to four ``BUFx2`` or
one ``HB4xp67`` per input.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Hold buffers (estimate)
     - Inputs
     - Buffers
     - Share of cell area
   * - Boundary short hops, three ``BUFx2`` a bit
     - 3,386
     - 10,158
     - 2.2%
   * - SRAM inputs, four ``BUFx2`` each
     - 2,926
     - 11,704
     - 2.5%
   * - Total, before hold inside partitions
     - 
     - 21,862
     - 4.7%

Hold buffers must stay under 7% of cell area, measured flat, and at most
32% of cells may be SLVT. Hold repair may use the HB delay cells, but they
are kept out of every other repair step, because design repair once took
them as slew buffers on long port wires. Flops are never clocked late to
fix hold, because that would spend the 60 ps skew limit.

Measured flat by ``checks/cell_shares.py`` in run G, hold buffers take
4.82% of cell area and SLVT cells 5.54% of cells. Within the partitions the
flow's final reports give 3.1% of cell area in the bank (run "bank 2") and
5.9% in the engine (run "engine 2"). The worst hold in run G was -51.7 ps at
FF, on the mesh 0 response outputs, because the mesh 0 zone came out 50 ps
before the reference pin of the port budgets. Every slack that includes an
SRAM path rests on the macros' typical-only views with a 10% derate, so it
is an estimate.

Partition margins
-----------------

Each partition keeps 5 ps of setup slack and 8 ps of hold slack in its own
sign-off run, at every corner and in both modes, for the top and for the
flat run.

The setup margin covers the difference between extractions. A partition's
internal paths take launch and capture clocks from the same pin, so the
top's tree moves both alike, and the common part of the clock path carries
no derate in either run. What remains is the wire model. The flat run reads
each partition's SPEF from the layout flow, while the partition's sign-off
extracts its own, and on the same bank database the flow's final stage read
-3.4 ps where the sign-off run read +0.9 ps (the bank's whole run on commit
e02e5db). That 4.3 ps is rounded up to 5 ps.

Hold gets the same 5 ps, and 3 ps more because hold inside a hardened block
reads a few picoseconds worse flat than alone (the sign-off command's notes
on closing give 4 to 6 ps on ASAP7). The flat view also replaces the
partition's ideal port driver on ``clk`` with the H-tree's last buffer,
whose slew shifts the early and late arrivals by different amounts. Port
paths are held to the partition port budgets above, which already leave the
top its share of the period, so the margins apply to them as well.

The layout flow repairs to a 10 ps setup margin after the tree and a 5 ps
hold margin at every repair, and its ECO repairs any path under zero on its
own extraction. The engine repairs to 20 ps of setup and 10 ps of hold, and
its ECO to 15 ps of setup, because its timing view must also meet the top's
period under the top's derates. Its timing run on the rebuilt layout read
+54.4 ps setup and +8.6 ps hold (the engine's closure record). The bank's timing run on its spare-cell build read +7.0 ps
setup and +9.1 ps hold (the runs record of the closure builds, bank 3).

Sign-off names
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``lupine_iob``, ``slot_bank``, ``issue_engine``
   * - Clocks
     - ``clk``, ``reg_clk``
   * - Modes
     - ``func``, ``shift``
   * - Resets
     - ``rst_n``, ``reg_rst_n``
   * - Test ports
     - ``scan_en``, ``test_mode``, ``scan_in[33:0]``, ``scan_out[33:0]``
   * - Workload run (``test=workload``)
     - ``FIGURE fabric_writes_per_kcycle N`` (at least 400) and ``FIGURE
       device_round_trip_cycles N`` (the shortest round trip that the
       fabric model gave in the measured window, at least 999)
   * - Latency run (``test=latency``)
     - ``FIGURE dependent_write_cycles N`` (the longest completion to
       dependent first beat seen, at most 16)

The project's own scripts measure utilization, skew, insertion, tap spread,
the hold-buffer share, the SLVT share, flat timing and scan shift.

Figures that are still estimates
--------------------------------

Synthesis, the partitions' routed runs, the bench and run G's flat checks
have replaced the cell and flop counts, the sizes, the chain lengths, the
insertion and the throughput and latency figures above. These still rest on
estimates:

* every timing figure that includes an SRAM path, because the macros have
  only a typical view, derated by 10%,
* the cell and wire delays of `Partition port budgets`_ and the boundary
  hold terms of `Hold across the boundaries`_, which were worked out for a
  125 um bank and the plan's insertion,
* the hold-buffer counts by kind (the flat total is measured),
* the random-traffic limit of about 0.38 writes per cycle, which the bench
  measured over only 800 cycles,
* the 30 cycles of pipeline in a slot's lifetime, since the bench counts
  live stores only up to their final completion,
* the IR split between the levels, because power and static IR drop have
  not been run on any routed level.
