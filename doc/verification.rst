Lupine-IOB verification
=======================

The top-level testbench (``lupine_tb``) drives the bridge at its ports only,
as the chip around it would. Sixty-four core models send stores on the four
mesh ports, a fabric model stands for the I/O fabric and its devices on the
fabric port, and a register host programs the bridge over the register
port. A reference model (the class ``lupine_ref``) predicts every status,
every fabric write and doorbell, and every register read, and the bench
checks them as they happen. Both were written from the interface
specification (Lupine-IOB interface) and the data flow and throughput
sections of the Lupine-IOB specification, without reading the RTL.

The testbench
-------------

``clk`` runs at the period given by ``+period_ns`` (0.833 ns by default)
and ``reg_clk`` at 4 ns, starting at 1.37 ns so that its edges drift against
``clk``. Resets are asserted and released away from both clock edges.
Register programming that runs before any traffic uses a ``clk`` of four
times the period. An access takes about ten ``reg_clk`` cycles, and the
simulator's time goes with the number of clock edges, so the slower ``clk``
makes the workload's 256 context writes about 40% cheaper. Every store,
write, completion and register access during traffic runs at the given
period.

Each core keeps a queue of stores. A mesh port model picks the next core
round-robin, sends the store's two beats and holds each beat until it is
taken. Every store carries its own number in its payload, so a write at the
fabric port identifies its store, and the bench knows its core, queue,
address and order. Tests either queue stores directly or let cores make
them up: rotating over the core's own 16 queues, picking random queues, or
picking from a set. A core can be limited in the stores it has without a
status, or offer one store every so many cycles. Response ready is held
high, dropped at random, or held low for a stretch.

The fabric model holds a buffer of C beats (16 unless a test says
otherwise). It returns a credit pulse for every beat that drains, returns
all C credits as pulses when ``fab_link`` rises, and sends nothing while
``fab_link`` is low. When ``fab_link`` falls it drops every beat it holds,
a write cut between its beats and every completion still to come. Each
write gets its completion a round trip after its first beat, with accept or
retry as the store's plan says. A smaller buffer is modelled by keeping
credits back, and a starved port by holding all credits until the test
releases some.

The register host follows the four-phase handshake on ``reg_clk`` and times
out after 400 ``reg_clk`` cycles. Every read is compared with the reference
model, bits that the register map leaves undefined aside.

Checks
------

The bench checks the rules below in every run. A rule that has a stated
outcome is checked exactly. Where the interface specification leaves a
choice, the bench accepts every outcome that it allows.

==========================================  ===========================================================
Check                                       Rule (Lupine-IOB interface section)
==========================================  ===========================================================
Status of each store                        Queue index, retry count and result as predicted, on the
                                            store's own port with its core ID (Mesh ports)
Status order                                Per (core, queue) in store order (Mesh ports, Where
                                            requests meet)
Status held                                 Valid and status stable until ready (Mesh ports)
Write order                                 A store's first write is the oldest live store of its
                                            (bank, queue), and nothing later in that queue is out
                                            (Where requests meet)
Write content                               Address from the queue's context at lookup, tag
                                            ``{0, bank, slot}``, both beats consecutive with the
                                            store's payload (Fabric port)
Tags                                        No tag sent again before its completion, a resend keeps
                                            its tag (Fabric port, Retries and doorbells)
Resends                                     Not before ``8 * backoff`` cycles after the retry
                                            (Retries and doorbells)
Rejections                                  Stores outside the window end with result 3, stores to a
                                            disabled queue with result 2, and neither is written
                                            (Retries and doorbells)
Credits                                     No beat without a credit, no beat while ``fab_link`` is
                                            low (Fabric port)
Doorbells                                   Tag, address, data and count. A doorbell covers no more
                                            writes than were accepted before it, leaves out no accept
                                            taken 24 cycles before it, and goes out below its
                                            threshold only once its age can have reached 3
                                            (Retries and doorbells)
Doorbell bound                              Every accepted write is covered within 5 age periods plus
                                            5 beats for each queue in use, plus 64 cycles (Retries
                                            and doorbells)
Slots                                       No store is taken while 128 stores of its bank are live
                                            (Mesh ports)
Resets                                      Ready, ``fab_link`` and ``reg_ack`` low in reset, no
                                            status for a cut store, a lone second beat dropped and
                                            counted (Resets)
Registers and counters                      Every read, and all six counters once traffic has drained
                                            (Registers)
Unknown values                              No control output is unknown once the reset has acted
Link after reset                            ``fab_link`` is not high before the sixth ``clk`` edge after
                                            ``rst_n`` rises, which the reset release stages of the
                                            Lupine-IOB specification (Resets) give
==========================================  ===========================================================

Some rules leave room, and the bench reads them as follows.

* A ``clk`` reset may take 8 cycles to reach the ports, and a ``reg_clk``
  reset two ``reg_clk`` edges to reach ``reg_ack``. The checks of ready,
  ``fab_link``, ``reg_ack`` and of statuses in reset start after that. For
  ``reg_ack`` that is looser than the interface, which gives it low from
  either reset's assertion at once; ``reg_reset_ack_tb`` (under Sweep
  bench) and the four-state check judge that bound.
* A store counts as live from its first beat until its final completion at
  the fabric port, unless it may still be rejected. That is a lower bound
  on the slots in use, because a slot is freed only later.
* A store that ends with result 1 reports the retry limit in bits
  ``[7:4]``, as the Lupine-IOB specification (Statuses) states.
* A resend must reach the fabric port between ``8 * backoff + 14`` and
  ``8 * backoff + 21`` cycles after its retry, the window that the
  interface specification (Retries and doorbells) gives. The bench checks
  the lower bound in every run and the upper bound exactly in ``latency``,
  where nothing else is sent. The first part of ``order`` runs other
  traffic beside it and allows 24 cycles more. At backoff 0 the longest
  resend came 16 cycles after its retry.
* Stores that meet a ``WINDOW`` write within 8 cycles of its acknowledge, or
  a ``QCTL`` write before its acknowledge, may have either outcome. So may
  a doorbell's address right after a context write.
* Contexts are not reset, so the address of a write or doorbell is checked
  only for a queue whose context the run has written, and in the
  four-state simulator it may be unknown for the others. ``queues``,
  ``slots`` and ``urgent`` write the contexts of every 50th queue (5, 55 and
  so on), which saves 250 register writes in each.
* On a quiet port a due doorbell takes the next free beat. Where a run
  says so, the bench then requires a doorbell within 32 cycles of the
  accept that brought its queue to the threshold, and a doorbell that falls
  due by age within 32 cycles of the point where its age must have reached
  3. The 32 cycles are the bench's allowance for the completion, count,
  search and context read pipeline.
* The reference model keeps each ``BATCH`` value with the cycle in which
  its access started, and takes a write to reach the age ticks within 48
  cycles of that. From this it bounds the ticks that a batch can have seen:
  none while ``BATCH`` is 0, one at once when it turns nonzero again, and
  one per period otherwise, with one more for each change because the
  phase of the ticks is not seen at the ports. With a constant period the
  bounds give the familiar two to three periods for a due doorbell.
* On a port that writes keep full, urgent doorbells go ahead of writes one
  in five beats. Ages count ticks of one common counter, so once a doorbell
  has gone ahead of writes, every waiting queue whose accept came no later
  than that doorbell's is urgent too. The bench then allows 6 cycles
  between one doorbell and the next, five beats and one more for the
  second beat of a write in progress.

Runs
----

Each run is one ``+test`` entry, with ``+seed`` for variety. The last
column names the findings of the Lupine-IOB design review that a run
covers.

===================  ===================================================================  ==================
Run                  What it does                                                         Review finding
===================  ===================================================================  ==================
``workload``         The specification's workload: core c of bank b offers a store        R3, R4
                     every 152 cycles to queues 16c to 16c + 15 in turn, the device
                     accepts every write 999 cycles after its first beat, ``BATCH``
                     4096, threshold 8, ``RETRY`` at reset. The 2,000-cycle window
                     opens once every bank has seen a completion. The cores then send
                     to random queues as fast as the ports take them, for a second
                     window of 800 cycles after 1,000 more. The run ends in traffic.
``latency``          Three stores to one queue in each bank, one bank at a time, with     S2, S3
                     nothing else running. Measures completion to the next write.
                     Then a store retried to limit 15 at backoff 0, and one retried
                     at limit 0, which allows one attempt. Doorbells are timed as on
                     a quiet port throughout.
``order``            Six stores to one queue with 0 to 5 planned retries at limit 3,      R1
                     core 5 sending to queue 80 (always retried) and 81 (accepted),
                     slot reuse across queues, a tail held in status-pending under
                     back-pressure, and mixed retries from every core.
``clk_reset``        A ``clk`` reset with writes outstanding and a mesh store cut         R5, R6, R7
                     between its beats, a ``QCTL`` read raised in reset, which the
                     engine serves in its first cycles after the reset, and a store
                     offered in the first cycle after it. A second reset is timed
                     from the measured reset and credit delays to cut a fabric write
                     between its beats, with a ``RETRY`` read raised in it.
``reg_reset``        One-cycle ``reg_clk`` resets in mid-access with traffic running: a   R8
                     read of context A, then a write to B as the first access, B
                     written twice and read back, A read back. Writes cut by a reset,
                     a reset between acknowledge and its fall, and a longer reset.
``limits``           Completions for tags with nothing outstanding, stores outside the
                     window and to a disabled queue among accepted ones, all slots of
                     bank 0 busy, 3 credits drained every 5 cycles, bank 2's statuses
                     held back for 320 cycles, a queue disabled and ``WINDOW`` moved
                     during traffic.
``registers``        Reset values, read-write patterns, ignored writes, ``QCTL`` and      R2
                     ``QCTL_ALL``, contexts with ``CTX_HIGH``, contexts written and
                     read during traffic, and a queue given a new context after it is
                     disabled.
``doorbell``         Five writes at threshold 2 (two batches and one by age, timed as     R4
                     on a quiet port), then round trips of 500 cycles with every slot
                     busy and a port that credits keep full, at threshold 15 and an
                     age period of 64.
``mixed``            Random retries, rejections, back-pressure, gaps and fabric buffer
                     on 16 queues.
``queues``           Walking ones through ``QCTL`` and four contexts. Then two stores
                     to every queue from every bank, in four rounds that fill every
                     slot: the first store's completion is held, so the second must
                     wait behind it, and statuses are held back on two ports. Then
                     two rounds of one store to each queue of one index parity (by
                     the count of ones in the index), so that every queue one index
                     bit away is idle. The busy queues are enabled by their own
                     ``QCTL`` writes at threshold 15 and get their doorbell by age
                     (``BATCH`` 256), the idle ones are disabled at threshold 0.
``slots``            Every slot of every bank holds a write at the fabric at once,
                     with one more store in each mesh adapter and statuses stalled
                     on every port, and each write ends at the retry limit of 1. In
                     the first fill every retry comes at once at backoff 0, in the
                     second one every four cycles at backoff 1, so that every slot's
                     resend is timed. A third fill of two stores per queue is
                     accepted queue by queue from the top, and each doorbell must
                     come within 200 cycles. Last, bank 1's pick after two retries
                     one cycle apart must go round-robin from its last pick
                     (Lupine-IOB specification, Scheduling).
``urgent``           Writes retried to their limit take every beat of the port. Queue
                     169 gets one accept at a time in three rounds, and its doorbell
                     must go as an urgent one, no sooner than four age periods after
                     the accept. The same again behind an ordinary doorbell of queue
                     77 that waits at the head, within 714 cycles. Then eight queues
                     accepted together, whose urgent doorbells must be at least five
                     beats and at most 6 cycles apart.
``batch_off``        Runs inside ``doorbell``, after its own cases. ``BATCH`` written
                     to 0 two and a half periods of 128 after a restart of the ticks,
                     with queue 5 at age 2 and queue 55 at age 1. No doorbell of
                     either may come while it is 0, nor a third write of queue 105 at
                     threshold 2, whose first two get theirs. A write of 128 then
                     gives queue 5's doorbell in the window around its ``reg_ack``
                     that the interface specification gives (Retries and doorbells),
                     and queue 55's and 105's exactly one and two periods later. Then
                     32 queues turn urgent and queue 155 due on one tick behind writes
                     that take every beat, and 0 is written while most urgent
                     doorbells still wait: they keep going ahead of writes, and queue
                     155 waits for a free beat. Last, a ``reg_clk`` reset and a
                     ``clk`` reset with ``BATCH`` at 0, each followed at once by an
                     ``ID`` read.
``revision``         Runs inside ``registers``, after its own cases. ``ID`` and
                     ``BATCH`` read as the first accesses after power-on, after a
                     ``reg_clk`` reset and during a ``clk`` reset, and a write to
                     ``ID`` that is ignored.
===================  ===================================================================  ==================

``+test=random`` runs the random-queue traffic on its own, after its own
setup, and ``+random_window=0`` leaves it out of ``workload``. Together
they cost some 8 s more than the combined run, because the 256 context
writes are made twice.

Results
-------

These figures and times come from the sign-off command's bench check of
the top, run with the release bars' configuration (the top's configuration
without its extra bench) on the current RTL, in which a local register
read takes one more ``clk`` cycle than before. The bench expects no
latency of the register port beyond its handshake, and its results did not
change with that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``fabric_writes_per_kcycle``
     - 420 (target at least 400)
     - ``workload``
   * - ``device_round_trip_cycles``
     - 999
     - ``workload``
   * - Peak live stores per bank, workload
     - 112 in each bank
     - ``workload``
   * - ``dependent_write_cycles``
     - 13 in all 8 samples (limit 16)
     - ``latency``
   * - Writes per 1,000 cycles, random queues
     - 378 (375 in ``+test=random``, on an earlier pass)
     - ``workload``, second window
   * - Latest doorbell, port held full
     - 366 cycles after its batch began (5.7 age periods of 64)
     - ``doorbell``
   * - Urgent doorbells of queue 169, port full
     - 554 to 628 cycles after the accept (4.3 to 4.9 age periods of 128);
       638 cycles behind an ordinary doorbell (bound 714)
     - ``urgent``
   * - Spacing of eight urgent doorbells
     - 5 beats (at least 5, at most 6 allowed)
     - ``urgent``
   * - Longest register access during traffic
     - 8 ``reg_clk`` cycles
     - ``registers``
   * - ``clk`` reset to ``fab_link`` low, credit to write
     - 3 cycles, 3 cycles (one write cut by the timed reset)
     - ``clk_reset``

The workload figure follows from the offered rate: 64 cores at one store per
152 cycles make 421 writes per 1,000 cycles, and the bridge keeps up with
it. Over the workload window doorbells are few, because at ``BATCH`` 4096
and threshold 8 a queue's first doorbell falls due after some 4,900 cycles.
The random-queue figure comes from one window of 800 cycles, less than a
round trip, so it is a rough measure. Both values lie just under the
specification's estimate of 0.38 to 0.39 writes per cycle.

===============  =======  =============  ======================================
Run              Result   Wall time (s)  Cycles
===============  =======  =============  ======================================
``workload``     pass     4.2            10,561
``latency``      pass     0.5            1,550
``order``        pass     1.7            3,102
``clk_reset``    pass     1.9            4,325
``reg_reset``    pass     1.6            2,876
``limits``       pass     1.4            3,307
``registers``    pass     1.8            3,286
``doorbell``     pass     1.9            3,717
``mixed``        pass     0.9            3,017
``queues``       pass     6.9            18,618
``slots``        pass     5.4            12,927
``urgent``       pass     3.9            12,035
===============  =======  =============  ======================================

The twelve runs took 31.9 s in all (the command's ``rtl_simulation_s``),
with the machine's load at about 11 on 15 cores. The budget is 40 s. The
runs are bound by the processor, and most of it is the design itself, so
the times grow with the machine's load. ``queues`` is the longest because
its two age rounds write 128 ``QCTL`` registers each and wait three age
periods of 256 cycles. All twelve runs pass in the four-state simulator as
well, with seed 1. Earlier passes there had also run eight of the first
nine runs with seeds 2, 3 and 4. The twelve runs alone cover every line
and branch of the bank's and the engine's RTL, and every line and 99.7% of
the branches of the top's (the sign-off command's coverage check at each
level, less its extra bench).

Release 1.1 adds the cases ``batch_off`` and ``revision``. The sign-off
command takes twelve runs of a bench at most, so they run at the end of
``doorbell`` and of ``registers``, and ``+test=batch_off`` or
``+test=revision`` runs one alone. In the simulator with seed 1, both
extended runs fail on the release 1.0 RTL with the 1.1 bench and pass on
the 1.1 RTL. On the 1.0 RTL the first failure of ``doorbell`` is in its
first batch-off case (a doorbell of queue 5 or 55 before their ages could
reach 3, with ``BATCH`` at 0), and that of ``registers`` is its first
``ID`` read (0x4C490001 where 0x4C490002 is due). The bench check of the engine's
ECO configuration then ran all twelve runs and the unit bench in
Verilator on the 1.1 RTL, and passed them in 40 s of runs.

=================  ======================  ===========  =============
Run                Release 1.0 RTL         Release 1.1  Wall time (s)
=================  ======================  ===========  =============
``doorbell``       fail, batch-off case    pass         6.5
``registers``      fail, ``ID`` value      pass         3.6
``batch_off``      fail, 12 errors         pass         4.9
``revision``       fail, 5 errors          pass         0.7
=================  ======================  ===========  =============

The wall times are the simulator's, with other runs on the machine.

Once every slot of a bank is held, the mesh port may take one more store,
which waits in the mesh adapter's two-entry buffer (interface
specification, Mesh ports). The bench allows exactly that one store and
fails on a second. An earlier pass that allowed none failed ``workload``,
``limits`` and ``doorbell`` at cycles 8,253, 990 and 1,426, each on the
129th live store of a bank.

Bad inputs
----------

The bench was run in the four-state simulator on copies of the design, each
with one fault planted, and failed every time on the check below. In
``limits`` that came after the slot failure that the unchanged design shows
too. The copies were made under ``build/`` and are not kept.

=====================================  =============  ==============================================
Fault                                  Run            Failure
=====================================  =============  ==============================================
Retry count left out of the status     ``order``      Status ``0x1400`` where ``0x1420`` was due
Tail table never links a store         ``mixed``      A write sent while the store ahead of it is
                                                      outstanding
Doorbell count one high                ``latency``    A doorbell covers 4 writes, 3 accepted
Write address with bit 12 flipped      ``latency``    Address differs from the context's
Write started on one credit            ``limits``     A beat without a credit
Lone second beat not counted           ``clk_reset``  ``CNT_TAIL_DROPPED`` reads 0, expected 1
``ID`` register changed                ``registers``  Register ``0x0000`` reads ``0x4C490002``
=====================================  =============  ==============================================

Sweep bench
-----------

``tests/cases/lupine_iob_sweep_tb.sv`` is the top's extra bench in the
sign-off configuration, so coverage and mutants at the top count it beside
``lupine_tb``. Extra benches do not count at a release, so ``lupine_tb``
carries these cases in its own runs: ``queues`` holds the sweep's
``queues``, ``slots`` holds ``slots`` and ``pick``, and ``urgent`` holds
``urgent`` and ``spare``. Two of them are stronger there. In ``queues`` the
first store's completion is held. Without that, a second store that wrongly
skips the wait still went out only after the first had completed, because
its bank was crowded with ready slots, and a tail entry that was not
followed went unseen. In ``slots`` a second fill times every slot's
resend. The unit benches of the
bank and the engine drive their partition's own ports, which the top-level
bench can't reach, and only their cases that show at the top's ports came
over: the engine bench's per-queue thresholds, ages and ``QCTL`` writes (the
age rounds of ``queues``), its doorbell timing on a quiet port
(``latency`` and ``doorbell``) and its urgent spacing (``urgent``). The
sweep bench drives the same ports with its own models and checks, in five
runs:

==========  ==============================================================
Run         What it checks
==========  ==============================================================
``queues``  Two stores to every queue from every bank. The second waits
            for the first, so every queue's tail entry is written and
            followed, and every accepted write is covered by a doorbell
            within five age periods plus five beats for each queue.
``slots``   Every slot of every bank filled and freed, with completions
            held until the banks are full, and every response channel.
``urgent``  Writes take every beat while one queue (169) builds a count,
            and its doorbell must come as an urgent one, no sooner than
            four age periods after the accept.
``pick``    After a retry in bank 1, two slots retried one cycle apart go
            out in round-robin order.
``spare``   An ordinary doorbell of another queue waits at the head while
            the port is full, and queue 169's doorbell, read before it
            turned urgent, must still go within its bound (714 cycles).
==========  ==============================================================

Every run also checks that ``fab_link`` is not high before the sixth
``clk`` edge after ``rst_n`` rises, which the reset release stages of the
Lupine-IOB specification (Resets) give. The ``spare`` run found a fault in
the engine's doorbell staging: a spare entry read before its queue turned
urgent never took that urgency, and its doorbell waited 854 cycles. The
staging now takes the urgency from the search, and the run passes at 599
cycles.

``tests/cases/reg_reset_ack_tb.sv``, the top's second extra bench, cuts
writes to ``WINDOW`` with ``rst_n`` or ``reg_rst_n`` alone at 16 offsets
around the ``reg_clk`` edge at which an undisturbed write raised
``reg_ack``, with the acknowledge in the ``reg_clk`` synchronizer or
``reg_ack`` already high, and requires ``reg_ack`` to be 0 from 1 ps after
the assertion until 24 ``reg_clk`` cycles after the release, past the
flush. It fails 24 of its 32 cut writes on release 1.1's RTL, where an
acknowledge in the synchronizer's last stage raised ``reg_ack`` 0.5 to
3.5 ns after the assertion, and passes on the current RTL.

Mutants
-------

At a release the sign-off command counts this bench alone, so its twelve
runs must catch 26 of the 30 mutants drawn over all modules and 14 of the
20 drawn in control logic, at each of the three levels. The same runs serve
every level. The table gives what ``lupine_tb`` caught before the
``queues``, ``slots`` and ``urgent`` runs came in, in the mutant check of
each level's last whole sign-off run, and what it catches now, from the
command's mutant check (``--only mutants``) on each level's configuration
less its extra bench, on the current RTL.

================  ======================  ======================
Level             Before (all, control)   Now (all, control)
================  ======================  ======================
``slot_bank``     25 of 30, 14 of 20      27 of 30, 20 of 20
``issue_engine``  19 of 30, 14 of 20      26 of 30, 19 of 20
``lupine_iob``    19 of 30, 11 of 20      26 of 30, 16 of 20
================  ======================  ======================

Each level's mutant check took 12 to 21 minutes on four cores. At the
engine and the top its proofs run two processes side by side, of up to
13 GB and 16 GB each, and at the bank no process passes 2 GB.

The mutants that still survive, and why no test at the ports sees them,
are listed below by the number that the check gives them.

========================  =====================================================================
Mutant                    Why it survives
========================  =====================================================================
Bank 4: slot 64 left out  The scheduler's search from slot 0 then picks another ready slot of
of the index of its       slots 64 to 71. Only the order of writes of different queues in one
group, in the search      bank changes, and the bench checks the round-robin order only in the
from slot 0               pick case of ``slots``, because from the ports it can't tell which
                          slots are ready at any other time.
Bank 7: the reset of      A ``clk`` reset holds the bank in reset for at least two cycles and
``beat_valid`` in the     ready is low from the first, so the second edge clears the flop in any
mesh input lost           case.
Bank 25: slot 116 leaves  The tick count changes only in the cycle of a tick, so the two agree,
backoff when its          unless the deadline equals the count at the retry already. That needs
deadline equals the tick  a backoff of 255, whose deadline wraps round the 8-bit count, and no
count, without the tick   run uses it (its resend would come 2,052 cycles after the retry).
Engine 1: the search's    The search then takes nearly the lowest due queue instead of going
test for queues above     round from the last doorbell. Only the order of doorbells of different
the pointer inverted in   queues changes, which the specification leaves free, and no run saw a
the pointer's group       doorbell miss its bound.
Engine 4: the response    The response and its valid pass the same station registers to the
register of the context   control registers, which take the data in the cycle in which the valid
store loaded in every     arrives, so the extra loads are never seen.
cycle
Engine 12: the context    Every reader takes the read data in the cycle after its own read, and
SRAM model's read output  a write holds the SRAM's one port in a cycle of its own, so the data
also loaded by a write    that a write leaves on the output is never taken.
Engine 25: bit 2 of the   The counter still allows an urgent doorbell five cycles after the one
urgent spacing counter    before, but for that cycle only rather than until it is used. On a
stuck at 0                port full of writes that cycle always falls on a free beat, since each
                          write takes two, so urgent doorbells still go five beats apart. Only a
                          write that starts after a free beat could move them, and no run
                          arranges one while doorbells are urgent.
Engine 97: the            The next pick then waits one cycle for the lookup to clear, which the
arbiter's pick waits for  second beat of the write in progress hides. Writes still leave back to
an empty lookup stage     back: with this mutant ``workload`` measures the same 420 writes per
                          1,000 cycles and 378 on random queues.
Top 7: the tick of bank   The tick is then high in the first cycle after the reset only, when no
1's backoff timer reset   slot can be in backoff, and the tick count does not follow it.
to 1
Top 9: bit 5 of the       The crossing copies the read data at the edge after it is loaded,
control registers' read   when the done flag rises with it, so the held value is never read.
data set while it holds
Top 13: the clock of a    The slot's owner, queue and predecessor then load at the falling
clock gate of bank 0's    edge, half a cycle early. They are written when a store is linked
slot 19 inverted          into the slot and first read at the next store's link, at least two
                          cycles later, so nothing at the ports changes.
Top 24: bit 54 of a       The flop is inverted only where it holds its value between reads. The
payload SRAM's read data  bank takes the read data in the cycle after each read, so the changed
in bank 1 inverted while  value is never used.
it holds
Top 104: the engine's     The request flop beside it is reset as well, so the done flag clears
register request done     at the first edge after the reset whatever its reset value. The
flag reset to 1           ``clk_reset`` run sends a ``QCTL`` read that reaches the engine in
                          its first cycles after the reset, and it is served.
Top 105: a search result  The only effect is to read the spare's context once more when its
that matches the spare    queue turns urgent, which the spare's own urgency update already does.
entry not recognized      The extra SRAM cycle can only delay a register access, which is not
                          timed.
Top 106: the response     That ready flop is low only while the skid entry is full, and a
skid buffer of mesh port  transfer into a full skid entry changes nothing.
0 takes a status while
its ready flop is low
Top 108: bank 1's slot    The free list picks the lowest free slot and its count grows only
127 freed by every        when a status is sent. A slot 127 freed early is therefore taken again
status that is sent       only after its own status, as it would be anyway.
========================  =====================================================================

Four-state check
----------------

``tests/xcheck/run`` simulates the top in four states from an unknown start.
Both resets start unknown too and are asserted at 0.1 ns, before the first
clock edge, since a reset held low from time zero gives the RTL's reset
synchronizers no falling edge to act on. From the eighth ``clk`` cycle of
the reset on, every ready, valid, ``fab_link`` and ``reg_ack`` output must
be 0 or 1, and so must the fields that a high valid qualifies. ``reg_ack``
is also held to the bound of the interface specification (Resets): 0 from
1 ps after the assertion of either reset, the step that zero-delay logic
takes to settle, for as long as that reset is low, judged at both edges of
both clocks and at every change of ``reg_ack``. After the reset it reads
``ID`` and sends one store to a disabled queue, and it then cuts four reads
of ``ID`` with one reset alone, ``reg_rst_n`` twice and ``rst_n`` twice:
2 ns before the ``reg_clk`` edge at which an undisturbed read just before
raised ``reg_ack``, when the acknowledge has passed the synchronizer, and
1 ns after that edge, with ``reg_ack`` high. Payload inputs are unknown
whenever their valid is low. The run passes on the current RTL. With
``--bad`` it runs a copy in which the skid buffers of the mesh adapters
have lost the reset of their valid flop, and it passes only if the check
fails there, which it does (``rsp_valid`` unknown from cycle 9). The script
reaches the simulator through a hook in ``tools/``, and fails when the hook
is missing.

With ``--files`` it runs the same bench on final netlists with the kit's
cell models (``make xcheck-netlist``, and ``make eco-xcheck`` for an
ECO'd build). The check fails on
release 1.1's behaviour, in the RTL (the top of release 1.1 with the rest
of the current sources) and in release 1.1's final netlists (the released
bank's and the ECO'd engine's and top's), at power-up and in each of the
four cut reads; the netlists also miss the eight cycles, at cycle 9. At
power-up ``reg_ack`` is unknown 1 ps after the assertion and is 0 only at
the first ``reg_clk`` edge (3.37 ns) in the RTL and at the second
(7.37 ns) in the netlists, where the front end's reset register clears it.
In each of the four cut reads it is 1 after the assertion and 0 only 6 or
7 ns after it. The RTL's earlier edge is four-state optimism: with its
reset unknown at the first ``reg_clk`` edge, the front end's
``if (!rst_n)`` takes its else branch, the unknown state matches no case
item, and the default branch clears its acknowledge. Such optimism acts
only at a clock edge, so the bound, judged from the assertion, leaves it
no room for ``reg_ack``; for the other outputs the RTL run can still pass
a reset that comes late, and the netlist run is the one that shows their
reset reach. On release 1.2's final netlists (the build of commit
f865417) the check passes: control outputs are known from cycle 8 of the
reset, and ``reg_ack`` is 0 from each reset's assertion.

What the bench does not check
-----------------------------

* Inside the design: that the context SRAM grants one request per cycle and
  that no issue lookup waits at the workload (the review's R2 assertion).
  From the ports the bench checks only that register accesses finish during
  traffic and that every write carries its own context.
* Doorbells forced by a count of 128. The spacing of urgent doorbells is
  checked only in ``urgent``, on eight queues.
* The order of statuses between queues, which is free, and the order in
  which due doorbells of different queues are sent, which the
  specification leaves free as well.
* Scan and test mode, which stay low in every run.
* The workload window is 2,000 cycles, not the 10,000 of the Lupine-IOB
  specification (Throughput and the sizing parameter), to keep the runs
  within their time budget. With the offered rate fixed, the count per
  1,000 cycles does not depend on the window's length beyond rounding.
* Coverage and mutants are run by the sign-off command at every level.
  The unit benches and the sweep bench still stand as extra benches in the
  sign-off configurations, but the figures under Mutants come from this
  bench alone, as a release counts them.
