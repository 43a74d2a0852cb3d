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
on mesh port N.

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 34

   * - Level
     - Module and instances
     - Cells (estimate)
     - Macros
   * - ``slot_bank``
     - ``slot_bank``, ``u_bank0`` to ``u_bank3``, west to east
     - 55,000 each
     - 8 ``sram_2p_128x64`` (payload), 1 ``sram_1p_128x64`` (address)
   * - ``issue_engine``
     - ``issue_engine``, ``u_engine``
     - 42,000
     - 1 ``sram_1p_256x64`` (queue contexts)
   * - ``lupine_iob``
     - the top, with its own logic
     - 23,000
     - none

That is about 285,000 cells and 37 macros in all.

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
0 to 3 at the slot's row, writes the address and queue index into the
address SRAM, and looks up the tail table. Beat 1 follows a cycle later into
payload SRAMs 4 to 7. The queue index is address bits ``[19:12]``, and the
store is rejected (result 3) when bits ``[51:20]`` differ from ``WINDOW``.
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
with the same tag. A retry that arrives when the count already equals the
retry limit ends the slot with result 1, and its successor becomes ready as
for an accept. Codes 2 and 3 end the slot in the same way.

Statuses
~~~~~~~~

Every store gets one 16-bit status on its own port, with the queue index in
bits ``[15:8]``, the number of times the store was sent again after a retry
in bits ``[7:4]``, and the result in bits ``[3:0]``. With this field
definition a store that ends with result 1 reports exactly the retry limit,
which always fits in four bits.

A bank sends statuses in the order in which its stores ended. Stores from
one core to one queue end in store order (they are in one bank and linked),
so their statuses return in store order, which is what the interface
specification requires. A slot whose status can't leave at once, because
the core holds ``rsp_ready`` low or the status queue is full, stays in
status-pending and keeps its place in that order. It is freed when its
status is sent. Its successor does not wait for that.

Doorbell batching
~~~~~~~~~~~~~~~~~

The engine keeps, per queue and in flops, the pending count of accepted
writes, the ``QCTL`` bits and a coarse batch age. The age counts ticks of one
common counter that wraps every ``BATCH`` cycles, which is why the interface
specification gives the age rule as a window of two to three periods. A
doorbell becomes due when the count reaches the threshold or the age window
closes. Due doorbells go out one beat each, in beats that no write is ready
to use, so batches grow with load. The batcher reads the context of the next
due doorbell in a free SRAM cycle ahead of time and holds it, so a free beat
is never lost to the lookup. A doorbell carries the count at the cycle in
which it is sent, and the count restarts from zero there.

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
     - Slot 14 is ready again (32 to 40 cycles after 1019) and C is sent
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
     - Ended, status not yet sent
     - Status sent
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
fixed bound. The plan takes 13 cycles.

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
this workload it should read about 421. The bench also reports peak slot
occupancy per bank, counting waiting, retry-wait and status-pending slots.

With stores to random queues, a store finds its queue busy in its bank
about 40% of the time (103 of 256 queues are busy). Queueing at each
(bank, queue) pair adds about 34 waiting slots, so a bank would need about
137 slots for 0.4 writes per cycle. With 128 slots, about 101 distinct
queues per bank are busy (256 x (1 - e^-0.5)), and the bridge sustains
about 0.38 to 0.39 writes per cycle. This is the specification's limit for
random traffic. Both numbers are estimates from a queueing model, and the
random-queue run will replace them with its measured figure.

The sizing parameter is ``SLOTS`` in ``slot_bank``, with a default of 128
and an accepted range of 64 to 128. The slot field of the tag has 7 bits, so
128 is also the most the tag can name. At 64 slots the total falls by about
a third and the round-trip bound falls to 600 cycles, with no margin left
(63 of 64). We keep 128 because it leaves 20% of the slots free at the full
workload and takes random traffic to within a few percent of the target. No
level overrides the parameter. It changes only if the first synthesis of a
bank does not fit the sign-off machine.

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
     - Slot address (52 bits) and queue index (8)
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

The payload SRAMs are two-port, so allocation writes and issue reads never
meet. A slot's row is never read in the cycle in which it is written,
because a slot becomes ready only after its second beat is written.

The address SRAM is single-port and serves both allocation writes and
issue reads, each at 0.1 per cycle per bank at full load, so 0.2 in all.
Allocation writes have priority, because the beat can't wait. An issue read
that meets one waits a cycle, together with its payload read so that the
row and beat 0 stay aligned. It never waits twice, because allocations come
at most every second cycle.

The context SRAM serves issue lookups (0.4 per cycle), doorbell reads
(0.05 in the workload, and at most 0.2 at full write load because doorbells
use only beats that writes leave), and register accesses, one per cycle in
that priority. Lookups and doorbell reads together can't pass one per cycle,
since each goes with one or two fabric beats. A register access waits for a
free cycle. At full load more than half the cycles are free. The longest
wait is a burst of due doorbells with no writes, at most 256 cycles, which
the host sees only as a slower acknowledge.

Limits and errors
-----------------

Retries
~~~~~~~

After a retry the slot is ready again between ``8 * backoff`` and
``8 * backoff + 8`` cycles after the completion reaches the bank (cycle 4 of
the latency table). The backoff is counted in ticks of a common divide-by-8
counter, hence the window. At the fabric port the new first beat therefore
comes between ``8 * backoff + 12`` and ``8 * backoff + 20`` cycles after
the completion when nothing else competes, and later when the port or the
bank's other ready slots are busy. The retried write keeps its tag and
its place in the queue, and its successor keeps waiting.

When a retry arrives with the count equal to ``RETRY[3:0]``, the store ends
with result 1 and reports that count. A limit of 0 allows one attempt.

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
is timed. Apart from the case analysis on
``scan_en`` and ``test_mode``, these are the design's only timing
exceptions.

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

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - Part
     - Chains
     - Flops (estimate)
     - Per chain (estimate)
   * - Each bank
     - 6
     - 8,500
     - 1,400
   * - Engine
     - 7
     - 20,879 (trial synthesis)
     - 2,983
   * - Top, ``clk``
     - 2
     - 4,800 (trial synthesis)
     - 2,400
   * - Top, ``reg_clk``
     - 1
     - 40
     - 40

The engine holds its ingress buffers (4 x 8 beats of 256 data bits plus
the write fields, about 10,400 flops), the outstanding-tag table (512 tags
with a queue index, 4,600) and the per-queue doorbell state (256 x 18 bits,
4,600). The trial synthesis gave 20,879 flops, so the engine takes seven
chains and the top's own ``clk`` logic two.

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
west end to the farthest chain. In ``func`` the scan ports carry no data,
but they keep every endpoint timed. The ``clk`` chains take the mesh
budgets (375 ps in, 333 ps out), which leave about 380 ps for the 640 um
from the west end to bank 3 (about 270 ps with repeaters), and the
``reg_clk`` chain takes the register port's 1.6 ns.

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

The die is a strip of about 654 x 129 um (5.1:1) between the core mesh to
the north and the I/O fabric to the south. A band 8 um high along the north
edge holds the mesh adapters, the partitions' reset flops and the clock tree
buffers. Below it one row holds, west to east:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region
     - x (um)
     - Contents
   * - West end, 24 um
     - 0 to 24
     - Register port, control registers, reset synchronizers, scan ports
   * - Bank 0
     - 24 to 149
     - ``u_bank0``
   * - Channel, 12 um
     - 149 to 161
     - Bank 0's bus rising to M6
   * - Bank 1
     - 161 to 286
     - ``u_bank1``
   * - Station channel, 12 um
     - 286 to 298
     - Stations of banks 0 and 1, hold buffers
   * - Engine
     - 298 to 374
     - ``u_engine``
   * - Station channel, 12 um
     - 374 to 386
     - Stations of banks 2 and 3, hold buffers
   * - Bank 2
     - 386 to 511
     - ``u_bank2``, mirrored
   * - Channel, 12 um
     - 511 to 523
     - Bank 3's bus rising to M6
   * - Bank 3
     - 523 to 648
     - ``u_bank3``, mirrored
   * - East end, 6 um
     - 648 to 654
     - 

A 2 um band runs along the south edge. Partitions are 119 um high, from 2 to
121 um.

Partition sizes
~~~~~~~~~~~~~~~

A partition's area is its cells at 0.12 um2 each plus its macros, divided by
its starting utilization (cells and macros over the core at the start of
placement).

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 14 16 14

   * - Partition
     - Cells (um2)
     - Macros (um2)
     - Utilization
     - Needed (um2)
     - Size (um)
   * - Bank
     - 6,600
     - 8 x 280.9 + 361.2 = 2,608
     - 62%
     - 14,852
     - 125 x 119
   * - Engine
     - 5,040
     - 702.2
     - 64%
     - 8,972
     - 76 x 119

The die width is 24 + 4 x 125 + 76 + 4 x 12 + 6 = 654 um and its height
8 + 119 + 2 = 129 um. The top's own area (84,366 um2 less the partitions,
15,822 um2) takes its 23,000 cells (2,760 um2) at about 17%.

The floorplan script rounds each partition's width to a multiple of
0.432 um (8 cell sites and 9 M5 tracks) and its height to a multiple of
2.16 um (8 rows and 45 M4 tracks), keeping utilization at or below its
target, because a mirrored bank must keep its north pins on the top's M5
tracks. The bank is then 125.28 x 118.8 um (61.9%) and the engine
76.032 x 118.8 um (63.6%). The east end shrinks to 4.85 um and the south
band grows to 2.2 um. All of these numbers rest on the cell estimates and
are replaced by the first synthesis's.

Pins
~~~~

There is one bank layout, drawn with its engine bus on the east edge. Banks
2 and 3 are placed mirrored (MY), so every bank's bus faces the engine. Pin
counts and densities follow from the partition ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 16 20

   * - Edge
     - Pins
     - Length (um)
     - Layer
     - Tracks per pin
   * - Bank north (mesh, cfg, scan, reset)
     - 341 + about 60
     - 125
     - M5
     - 6.5
   * - Bank, engine side
     - 326 + 1 + 10 = 337
     - 119
     - M4
     - 7.4
   * - Engine, each side
     - 2 x 337 = 674
     - 119
     - M4
     - 3.7
   * - Engine south (fabric)
     - 333
     - 76
     - M5
     - 4.8
   * - Engine north (ctx, cfg, events, scan)
     - about 180
     - 76
     - M5
     - 8.8

The clock pin of each partition is at its north-edge midpoint. The top's
mesh and fabric pins sit straight above or below their partition pins, so
each runs on M5 without a turn. The register port, scan, ``reg_clk`` and
the resets (156 pins) are on M6 along the 129 um west edge.

Macro placement
~~~~~~~~~~~~~~~

Macros face their pins toward the logic that uses them. A macro edge either
abuts the core edge or another macro, or has at least 14 um of rows beside
it, because narrower rows get no tap cells.

In the bank the payload SRAMs stand in two rows of two face-to-face pairs
(a mirrored macro, 14 um of rows, a plain macro, then the next pair back to
back). That block is 4 x 8.36 + 2 x 14 = 61.4 um wide and 2 x 33.6 =
67.2 um high. It sits on the south edge, 14 um in from the engine side so
that the bus pins and port registers keep the whole edge. The write data
comes down from the mesh side and the read data runs out to the ``iss``
registers, both through the 14 um columns between the faces. The address
SRAM stands north of the payload block with its pins toward the slot table.

In the engine the context SRAM abuts the north edge beside the clock pin,
turned so that its pins face the arbiter and the fabric transmitter in the
middle of the engine.

Buses and stations
~~~~~~~~~~~~~~~~~~

An inner bank's bus crosses its station channel on M4. An outer bank's bus
rises to M6 in the plain channel, crosses the inner bank on M6 (337 wires
need 22 um of the 119 um at the M6 pitch) and drops to its station on M7.
It needs no repeater. The stations sit in the station channel next to the
engine, so the hop from station to engine is short, and rows there and in
the north band are kept free for hold buffers.

The north band has 1,000 um2 above each bank. Its mesh adapter takes about
950 scan flops (0.36 um2 each) and 1,000 hold buffers (0.07 um2 each), about
420 um2 or 42%, beside the clock tree buffers. Each station channel has
1,428 um2 for 674 station flops and about 3,000 hold buffers, about 470 um2
or 33%.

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

The static IR drop limit of 3% per rail is split between the levels,
because their drops add. Each partition may drop 1.0% inside itself and the
top 2.0% from its feed points to the partitions' supply pins. The top's grid
is fed from the chip grid at feed points every 40 um along its M9 straps.
For the analysis each two-port macro draws 1.2 mW and each single-port
macro 0.9 mW, which is 8 x 1.2 + 0.9 = 10.5 mW in each bank and 0.9 mW in
the engine. Cell power comes from the workload run's activity.

Clock tree
----------

The ``clk`` root is the clock pin at the north-edge midpoint (x = 327 um).
A scripted H-tree runs its trunk on M6 and its drops on M7, with its buffers
in the north band, to one tap at each partition's clock pin. The top's own
registers hang on sub-taps of the same tree.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Tap
     - x (um)
     - Distance from the root (um)
   * - ``u_bank0``
     - 86.5
     - 240.5
   * - ``u_bank1``
     - 223.5
     - 103.5
   * - ``u_engine``
     - 336
     - 9
   * - ``u_bank2``
     - 448.5
     - 121.5
   * - ``u_bank3``
     - 585.5
     - 258.5

The root is not at the row's center, because the west end is wider than the
east end. Every branch is matched to the longest, the one to bank 3, by wire
length and buffer delay, and the engine's branch carries a matched delay
chain, so that the five taps arrive within 20 ps of each other at every
corner. Sub-taps for the stations and adapters are balanced to the
partitions' insertion.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item at SS
     - Plan
     - Limit
   * - H-tree, root to tap
     - 150 ps
     - 
   * - Inside a partition, pin to flop
     - 300 ps
     - 
   * - Insertion to any flop
     - 450 ps
     - 650 ps
   * - Tap spread
     - 
     - 20 ps
   * - Insertion of the two partition kinds, difference
     - 
     - 10 ps
   * - Skew inside a partition
     - 
     - 60 ps
   * - Skew flat (20 + 60 + 10)
     - 90 ps
     - 120 ps

Both partition kinds are built to the same internal insertion. The SRAMs
are clocked from the same tree level as the flops around them, so that a
macro is not clocked far ahead of the registers that feed it.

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

Cell area is 285,000 x 0.12 = 34,200 um2. Hold buffers must stay under 7% of
cell area, measured flat, so about 2% is left for hold inside the
partitions. With the HB delay cells the total falls to about 2%. Flops are
never clocked late to fix hold, because that would spend the 60 ps skew
limit. At most 32% of cells may be SLVT.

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

Estimates to replace
--------------------

These numbers rest on estimates and are replaced by the first synthesis or
the first routed run:

* cells per partition and at the top, and with them the partition sizes,
  die size and top utilization,
* flops per partition and the chain lengths, above all the engine's,
* H-tree and partition insertion, and the FF insertion behind the hold
  arithmetic,
* the hold-buffer counts and share,
* the random-traffic limit of about 0.38 to 0.39 writes per cycle, which the
  random-queue run measures,
* the 30 cycles of pipeline in a slot's lifetime, which the workload run's
  peak occupancy checks.
