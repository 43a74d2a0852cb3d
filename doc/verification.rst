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
                                            taken 24 cycles before it, and goes out before two age
                                            periods only at its threshold (Retries and doorbells)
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
==========================================  ===========================================================

Some rules leave room, and the bench reads them as follows.

* A ``clk`` reset may take 8 cycles to reach the ports, and a ``reg_clk``
  reset two ``reg_clk`` edges to reach ``reg_ack``. The checks of ready,
  ``fab_link``, ``reg_ack`` and of statuses in reset start after that.
* A store counts as live from its first beat until its final completion at
  the fabric port, unless it may still be rejected. That is a lower bound
  on the slots in use, because a slot is freed only later.
* A store that ends with result 1 reports the retry limit in bits
  ``[7:4]``, as the Lupine-IOB specification (Statuses) states.
* A resend must reach the fabric port between ``8 * backoff + 12`` and
  ``8 * backoff + 20`` cycles after its retry, as the interface
  specification (Retries and doorbells) states for a port with no other
  traffic. The bench checks the lower bound in every run and the upper
  bound exactly in ``latency``, where nothing else is sent. The first part
  of ``order`` runs other traffic beside it and allows 24 cycles more. At
  backoff 0 the longest resend came 17 cycles after its retry.
* Stores that meet a ``WINDOW`` write within 8 cycles of its acknowledge, or
  a ``QCTL`` write before its acknowledge, may have either outcome. So may
  a doorbell's address right after a context write.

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
                     at limit 0, which allows one attempt.
``order``            Six stores to one queue with 0 to 5 planned retries at limit 3,      R1
                     core 5 sending to queue 80 (always retried) and 81 (accepted),
                     slot reuse across queues, a tail held in status-pending under
                     back-pressure, and mixed retries from every core.
``clk_reset``        A ``clk`` reset with writes outstanding and a mesh store cut         R5, R6, R7
                     between its beats, an access raised in reset and a store offered
                     in the first cycle after it. A second reset is timed from the
                     measured reset and credit delays to cut a fabric write between
                     its beats.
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
``doorbell``         Five writes at threshold 2 (two batches and one by age), then        R4
                     round trips of 500 cycles with every slot busy and a port that
                     credits keep full, at threshold 15 and an age period of 64.
``mixed``            Random retries, rejections, back-pressure, gaps and fabric buffer
                     on 16 queues.
===================  ===================================================================  ==================

``+test=random`` runs the random-queue traffic on its own, after its own
setup, and ``+random_window=0`` leaves it out of ``workload``. Together
they cost some 8 s more than the combined run, because the 256 context
writes are made twice.

Results
-------

These figures and times come from one pass of all nine runs in the
simulator that the sign-off command uses (Verilator), one after another, on
the RTL as it stood when they were made.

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
     - 378 (375 in ``+test=random``)
     - ``workload``, second window
   * - Latest doorbell, port held full
     - 370 cycles after its batch began (5.7 age periods of 64)
     - ``doorbell``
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
``workload``     pass     12.1           10,019 (5,092 of them at a slow clk)
``latency``      pass     1.5            1,534
``order``        pass     3.1            2,967
``clk_reset``    pass     3.9            3,937
``reg_reset``    pass     3.0            2,742
``limits``       pass     3.2            3,295
``registers``    pass     3.3            3,050
``doorbell``     pass     4.2            3,644
``mixed``        pass     2.9            2,902
===============  =======  =============  ======================================

The nine runs took 37.2 s in all on this pass, with the machine's load at
about 8 on 15 cores, and between 36 and 41 s over the day as that load
changed. The budget is 40 s, so there is little room left on a busy
machine. The runs are bound by the processor (user time equals wall time),
and most of it is the design itself, which simulates at about one clock
edge of either clock per millisecond. The 256 context writes that the
workload needs take 8 s of the workload's 12. All nine runs in the
four-state simulator, and the other eight with seeds 2, 3 and 4 there, gave
the same results.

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
``lupine_tb``. It drives the same ports with its own models and checks, in
five runs:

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

Four-state check
----------------

``tests/xcheck/run`` simulates the top in four states from an unknown start
with both resets asserted from time zero. From the eighth ``clk`` cycle of
the reset on, every ready, valid, ``fab_link`` and ``reg_ack`` output must be
0 or 1, and so must the fields that a high valid qualifies. After the reset
it reads ``ID`` and sends one store to a disabled queue. Payload inputs are
unknown whenever their valid is low. The run passes on the current design.
With ``--bad`` it runs a copy in which the skid buffers of the mesh adapters
have lost the reset of their valid flop, and it passes only if the check
fails there, which it does (``rsp_valid`` unknown from cycle 9). The script
reaches the simulator through a hook in ``tools/``, and fails when the hook
is missing.

What the bench does not check
-----------------------------

* Inside the design: that the context SRAM grants one request per cycle and
  that no issue lookup waits at the workload (the review's R2 assertion).
  From the ports the bench checks only that register accesses finish during
  traffic and that every write carries its own context.
* That urgent doorbells take at most one beat in five, and doorbells
  forced by a count of 128. The sweep bench bounds only an urgent
  doorbell's wait.
* The order of statuses between queues, which is free.
* Scan and test mode, which stay low in every run.
* The workload window is 2,000 cycles, not the 10,000 of the Lupine-IOB
  specification (Throughput and the sizing parameter), to keep the runs
  within their time budget. With the offered rate fixed, the count per
  1,000 cycles does not depend on the window's length beyond rounding.
* Coverage and mutants are run by the sign-off command at every level,
  with the unit benches as extra benches; the figures and what is still
  open are in the runs record on coverage and mutants.
