Coverage and mutants at every level
===================================

The sign-off command's coverage check wants 90% of the RTL's lines and
branches at each level, and its mutant check wants 26 of 30 mutants drawn
over all modules and 14 of 20 drawn from control logic to be caught. Each
level is judged by the top-level testbench, run with that level's design as
``dut``, plus the level's ``[[extra_bench]]`` entries. The bank and engine
unit benches are extra benches of their own levels. The register crossing
bench is not an extra bench anywhere, because its top holds the crossing's
units and not ``lupine_iob``, so it can't stand for the top. It passes on
its own and is run by hand.

Every figure below is from ``signoff run --only coverage`` or
``--only mutants`` with four cores, one run at a time, on the commits named
in the table.

First runs
----------

At first neither check could give a figure at any level. Both stop at the
first bench run that fails, and three of the top-level testbench's nine runs
(``workload``, ``limits`` and ``doorbell``) failed on a check of full banks:

.. code-block:: text

   error run: run test=workload of lupine_tb does not pass: BENCH FAIL: cycle 8253: mesh 1 took a store
   while 128 stores of its bank held every slot (no write ended)

We measured on a copy of the project whose design files left out those
three runs, so the first figures below are lower bounds. The testbench was
then corrected to allow the one store that a mesh adapter holds beyond a
full bank, and the later runs use the project as it stands, with all nine
runs.

On the copy, the bank reached 99.2% of lines and branches with its unit
bench (95.2% and 95.0% from the top-level testbench alone). The one place
left was the ``default`` arm of the slot state machine, which is excluded
with its reason. The engine reached 100% from the top-level testbench
alone, and the top 97.0% of lines and 97.2% of branches.

Mutants were short at two levels. The bank caught 25 of 30. Its five
survivors each sat in one slot or one queue that no test reached in the
needed state: the tail entry of queue 171 never written, bit 3 of the tail
entry of queue 174 lost, slot 64 ignored by the wrap-round pick, slot 116
leaving backoff without its tick, and the reset of the mesh input's beat
flag. Of the control draw it caught 18 of 20, missing the tail entry of
queue 43 and the retry limit of slot 43. The engine caught 19 of 30 and 15 of 20, with survivors in the
per-queue threshold, age and QCTL logic of single queues, in the doorbell
search's index for single queues, and in the hold of the register response.

Tests added
-----------

The bank's unit bench (``tests/cases/slot_bank_tb.sv``) gained these cases:

* Pick order over every pair of slots. All 128 slots hold issued stores,
  the engine's credits are held back, and each pair k, k+1 is freed and
  refilled so that both are ready when two credits return. The lower slot
  must go first. Pairs from the top down make the pick wrap round, and
  pairs from the bottom up find it above the last pick.
* The tail entry of every queue. While every other slot holds a store of
  another queue, two stores of one queue take slots 126 and 127, then 125
  and 127, then 0 and 1, so that each bit of the tail's slot number is
  seen set and clear. The second store must wait for the first.
* Every slot retries once with a backoff of 255, whose deadline wraps the
  tick count round to its own value, and ends at a retry limit of 1.
* A reset of one cycle at the bank's pin, with a first beat taken at the
  edge at which the bank's flops are reset. Its second beat must be dropped
  as a lone one.

The engine's unit bench (``tests/cases/issue_engine_tb.sv``) was first
brought to the bench rules. It now ends with ``BENCH PASS``, runs at the
period that it is given, has a watchdog, and no longer reads signals inside
the engine. Its check that a drop waits for a fabric completion of the same
bank now uses the ports alone (a drop that arrives late, in the cycle after
such a completion), and its two checks of the context SRAM's grants were
removed, since they could only be made inside the engine. Then these tests
were added:

* QCTL of every queue written and read back, twice, with every threshold
  pattern and its inverse.
* A doorbell at each queue's own threshold, queue by queue from the top, in
  two passes in which the queues of one index parity have threshold 0 and
  the others 1 to 15. Every queue then differs from each neighbour one index
  bit away, and the search always wraps round to the one due queue. Then
  single writes from the bottom up, with threshold 1.
* Age doorbells of every queue, in two rounds by the parity of the queue
  index, so every waiting queue has idle neighbours.
* Search order. Two queues, or sets of up to 17, come due by age after a
  doorbell has set the search pointer. Each burst of doorbells must go round
  from the queue of the doorbell before it. Sets cover every queue below the
  pointer and every queue of a group above it.
* The response data must hold between register accesses.

Each new case was first seen to fail on a copy of the RTL with a change
like the survivor's made by hand (all six bank survivors, and the engine's
threshold zero check of queue 179, search index of queue 84 and search order
of queue 134). Each bench stays within about 5.2 s of simulation.

Results
-------

"Copy" rows are from the copy without the three failing runs, with the unit
benches as they stood at that time. "Project" rows are from the project
with all nine runs of the top-level testbench passing, at the commit given.
The RTL did not change between these runs.

==============  ======================  ================  ============  ============
Level           Run                     Lines, branches   Mutants, all  Mutants, ctl
==============  ======================  ================  ============  ============
slot_bank       copy, first             99.2%, 99.2%      25 of 30      18 of 20
slot_bank       project, ``e0d07f9``    100%, 100%        30 of 30      20 of 20
issue_engine    copy, first             100%, 100%        19 of 30      15 of 20
issue_engine    project, ``efa57bd``    100%, 100%        26 of 30      19 of 20
issue_engine    project, ``87b7dae``    100%, 100%        28 of 30      19 of 20
lupine_iob      copy, first             97.0%, 97.2%      not run       not run
lupine_iob      project, ``04de40d``    100%, 99.7%       19 of 30      11 of 20
==============  ======================  ================  ============  ============

The coverage figures of the partitions are from ``ffb7dc8``, with the
exclusion of the slot state's spare codes. At the top, the one branch left
is the ``test_mode`` arm of the reset synchronizer, which no functional run
raises. It is left uncovered rather than excluded, since the input can reach
it.

The sign-off command also reports what the top-level testbench catches on
its own, which is the figure that binds at a release, where extra benches
don't count. For the bank that is 100% of lines and branches but 25 of 30
and 14 of 20 mutants, and for the engine 100% of lines and branches but
19 of 30 and 14 of 20 mutants (run on ``87b7dae``). Both partitions
therefore pass the bars in a sign-off run and would miss the first mutant
bar at a release.

Still open
----------

The top misses both mutant bars (19 of 30 and 11 of 20), and both are
listed in the pending list. Only the top-level testbench can judge this
level, since an extra bench must have ``lupine_iob`` as its ``dut``, and no
top-level extra bench was written. Most survivors are the same kind as the
partition survivors above, in one slot, queue or tail entry (tail entries of
queues 179 and 47, slots 33 and 108 at the retry limit, slot 127 freed by
another slot's status, queue 169's urgency, queue 55's age). Others are in
the top's own logic and point to gaps in the top-level testbench:

* bit 5 of the register read data stuck at 1 for QCTL and context reads,
* the mesh 0 response slice taking a status while full,
* the clk reset synchronizer's first flop never reset,
* an inverted clock at one clock gate of a slot's fields.

The run on ``efa57bd`` left two more engine survivors, the search's upper
test inverted for queue 134 alone and the zero check of queue 179's
threshold reading queue 183's. The burst test and the parity passes added
in ``87b7dae`` catch both. Three survivors are left at the engine:

* Bit 2 of the urgent spacing count stuck at 0. An urgent doorbell can
  then go ahead only in one cycle of every five instead of in any cycle
  after the fifth, so it still keeps the five-beat rule. The bench can't
  see when a doorbell became urgent, so it can't tell the two apart.
* The context SRAM model updating its read data on a write. No reader
  takes the SRAM's data except in the cycle after a read, so the change
  reaches no output.
* A pick taken only into an empty lookup stage (control). Writes still go
  every two cycles, since each takes two beats, and only back-to-back drops
  lose a cycle each. No rate of drops is specified, so no test was written
  for it.

In the run on ``87b7dae`` the command's own search for equivalent mutants
did not run, because Yosys was killed (exit -9) in its proof step, so none of
these three was tried there for equivalence. The reasons above come from
reading the RTL.

Top-level sweep bench
---------------------

The top-level testbench runs mixed traffic, so it reaches only the slots,
queues and tail entries that its traffic happens to use. We added an extra
bench of the top, ``tests/cases/lupine_iob_sweep_tb.sv``, with ``lupine_iob``
as its ``dut``, which sweeps them in order. Its two runs are:

* ``test=queues``. Walking ones over ``QCTL`` (32 bits) and over a context's
  64 bits are written and read back, after a ``QCTL`` write as the first
  access to the engine after reset. Then every bank sends two stores from one
  core to every one of the 256 queues, the banks a quarter of the queues
  apart, with a 40-cycle round trip and threshold 3. The second store of a
  queue must not reach the fabric before the first has completed, every
  status must carry its queue index, core and result, every write its full
  payload, and the doorbells of each queue must cover exactly its accepted
  writes (8 per queue, so every queue needs an age doorbell at the end).
  Two response channels stall three cycles in seven.
* ``test=slots``. With completions held, every bank fills all 128 slots and
  its mesh adapter holds one more store, with request ready low. Every write
  is then retried twice with a retry limit of 1, so every slot of every bank
  ends a store with result 1 and one resend, while eight more stores per bank
  take the slots that free first. The response channels stall, mesh 0 taking
  a status only three cycles in 37, and the status count must be exact. A
  second fill then needs all 128 slots of every bank again, and its writes
  are accepted queue by queue from 255 down to 0 at threshold 2, so each
  doorbell is the only one due and lies below the last one sent. Each must be
  sent within 200 cycles of its accepts.

In the mutant run the two runs took 8.0 s and 5.5 s of wall time.

Before the sign-off run we built the bench against the command's own mutated
netlist of the top and ran each survivor of the earlier draw by hand. The new
bench fails on the tail entries of queue 179 in bank 0 and queue 47 in bank 1
(a second store sent ahead of the first), on slot 108 of bank 0 and slot 33
of bank 3 at the retry limit (a status before the write ended, and a write
sent after it ended), on slot 108 of bank 3 never leaving retry-wait (a
missing status), on bank 0's status queue freeing the wrong slot (85 of 128
slots usable at the second fill), and on the doorbell search's group test
and its upper test (no doorbell for queues 159 and 239). It passes on the
other survivors.

The sign-off run (``--only mutants`` on ``60cd59c``, four cores, 1504 s)
drew the same 50 mutants as the run on ``04de40d``:

==============  ==========================  ============  ============
Level           Run                         Mutants, all  Mutants, ctl
==============  ==========================  ============  ============
lupine_iob      project, ``04de40d``        19 of 30      11 of 20
lupine_iob      sweep bench, ``60cd59c``    23 of 30      15 of 20
==============  ==========================  ============  ============

The control bar (14) is now met and its pending row was removed. The bar
over all modules (26) is still missed, and its row carries the new figure.
The command reports 63.3% and 55.0% for the top-level testbench alone, which
is what binds at a release. It did not try the survivors for equivalence,
since the design is too large for that step.

Survivors left
--------------

Over all modules, seven are left. For five of them we read the RTL and
found no input that makes the ports differ, but none of this was proved:

* Bank 1's backoff tick reset to 1. It is high in the first cycle after
  reset, when no slot can be in retry-wait.
* Bit 5 of the register read data set while it is held. The bridge copies
  the read data in the cycle after the access ends, before any hold cycle.
* The inverted clock at slot 19's field gate in bank 0. The fields load half
  a cycle early with the same values, which zero-delay simulation shows only
  if something reads them within that half cycle.
* One comparison of bank 1's "above the last pick" mask. It changes only the
  order among ready slots of different queues, which the specification
  leaves free.
* The clk reset synchronizer's first flop never reset. The clk domain then
  leaves reset one edge earlier, and the specification gives no release
  cycle.

Two are open. Bit 54 of one payload SRAM's read register in bank 1 survives
although the sweep bench compares every write's 64 bytes, bank 1's
included; we have not found why. Queue 169's urgent age (urgent from age 4
instead of 5) needs a port kept full of writes for four age periods and a
check of when a doorbell became urgent, which no bench has.

In control logic, five are left. We read the RTL for three of them:
the context store's done flag reset high clears in the first cycle after
reset, before any register request can cross; mesh 0's response slice
firing while full loads nothing, since its ready is low only while its skid
entry is full and the bank then holds its status; and slot 127 of bank 1
freeing on any slot's status only matters if the slot is handed out again
before its own status is read, which neither sweep sets up. The doorbell's
match against the queue in its spare entry is open. It is reached only when
an urgent find replaces an ordinary one of the same queue, which no bench
sets up.

Queue 55's age held at zero except in the cycle of its doorbell survived the
run above, and we looked at it afterwards. In ``test=queues`` the fabric port
is nearly always busy with writes, so ordinary doorbells wait for idle beats
and most of them go out as urgent ones. With the mutant, queue 55 never
becomes urgent, and its eight writes got a single doorbell once the traffic
ended, more than 4,000 cycles after the first of them. The bench had no bound
on that wait. It now has one: every accepted write must be covered within
five age periods plus five beats for each of the 256 queues, plus 64 cycles
for the pipelines (1,424 cycles at the run's period of 16). Run by hand on
the command's mutated netlist, the bench now fails on that mutant (queue 55
waited 1,435 cycles), and it still passes with no mutant. The longest wait
without a mutant is 1,347 cycles in ``test=queues``, close to the bound,
because the port is full for most of that run. The sign-off figures above
are from ``60cd59c``, before this check, and no sign-off mutant run has been
made with it yet. It would bring the control figure to 16 of 20 if the
command agrees.

Urgent doorbells, pick order and the reset release
--------------------------------------------------

We went back over the seven survivors of the run on ``60cd59c``. Two of the
five that were read as equivalent turned out to change behaviour that the
Lupine-IOB specification fixes, so they got tests, and the record's two open
ones got a test and a reading. The sweep bench gained one check and two runs
in the sign-off list, and the run on ``1d08aed`` catches 26 of 30 over all
modules and 17 of 20 in control logic. Each new check was first seen to
fail by hand, on the command's mutated netlist of ``60cd59c`` built with the
new bench, and to pass with no mutant on.

* Release edge of the ``clk`` reset, in every run of the sweep bench. The
  specification (Clocks and resets) releases the synchronizer two edges
  after the pin, and a partition leaves reset two edges later through the
  top's flop and its own pin register. The engine's ``fab_link`` flop then
  rises at the next edge, so the bench may first see ``fab_link`` high at
  the sixth ``clk`` edge after ``rst_n`` rises, which is what it sees. With
  the synchronizer's first flop never reset it sees it at the fifth.
* ``test=urgent``. Four banks send 239 stores to queues other than 169, each
  retried until the retry limit of 7 ends it, so writes take every beat and
  no queue but 169 has a count. Queue 169 (threshold 15, ``BATCH`` 128) gets
  one accept at a time, in three rounds at different phases of the age
  period. While the port is full its doorbell can only go as an urgent one,
  so it must come at least four periods (512 cycles) after the accept. A
  round with an idle beat later than two periods after the accept fails as
  untested. The doorbells came 644, 572 and 626 cycles after their accepts,
  and with urgency from age 4 they came after 516, 444 and 498, so rounds 2
  and 3 fail. One round alone could have missed it, because the first tick
  after an accept can come late in the period.
* ``test=pick``. The scheduler picks round-robin over the slot numbers (the
  specification's Scheduling section), and backoff is counted in ticks of a
  common divide-by-8 counter (Retries). Bank 1 fills slots 0 to 60 with
  completions held, so slot 60 is the last pick, and then slots 10 and 60
  are retried one cycle apart with one backoff. Slot 10 can't be ready
  later than slot 60, and after a pick of slot 60 the pick goes round to
  slot 10, so slot 10 must be resent first. A second round moves the
  retries by half a tick, so that at least one round has both ready in the
  same cycle. With slot 60's comparison reading 61, slot 60 counts as above
  its own pick and is resent first in both rounds.

Bank 1's payload register bit 54 is explained. In the command's mutated
netlist the inverted bit (``_075861_``) feeds both the beat multiplexer and
the register's own hold input, so while no read is enabled the bit toggles
every cycle. Beat 1 of a write (SRAMs 4 to
7) is taken into the issue register exactly two cycles after the read, and
reads are at least two cycles apart because a new pick waits for the read
grant. The bit has then toggled back to the stored value every time, so no
write shows it. It stays a survivor, read as equivalent and not proved.

``test=spare`` is a probe of the doorbell's spare entry that found a fault
in the RTL. Queue 169 is accepted first, due by age, and queue 77, with
threshold 1, is accepted 216 cycles later, while writes keep the port
full. Queue 77's doorbell takes the head entry and waits for a free beat,
and queue 169's is read into the spare entry before it is urgent. When
queue 169 turns urgent the search finds it again, but the spare's match
blocks the re-read, and a head that is not urgent yields only to a spare
read as urgent. Queue 169's doorbell therefore waits until queue 77's turns
urgent itself, 854 cycles after its accept, against the specification's
five age periods plus five beats for each of the two queues and 64 cycles
for the pipelines (714 cycles). With the spare's match stuck at 0, the run
passes (601 cycles). The run stays in the bench as a listed miss, but not in
the sign-off list, because every run must pass with no mutant on. It should
join the list once the engine's doorbell staging lets an urgent queue in
the spare entry go ahead. In the sign-off run that mutant is caught anyway,
by ``test=doorbell`` of the top-level testbench, which saw a doorbell cover
five writes after none had been accepted since the previous one. It had
survived on ``60cd59c``, and the top's RTL has changed since (``a90ace4``).

=============  ===========================  ============  ============
Level          Run                          Mutants, all  Mutants, ctl
=============  ===========================  ============  ============
lupine_iob     sweep bench, ``60cd59c``     23 of 30      15 of 20
lupine_iob     sweep bench, ``1d08aed``     26 of 30      17 of 20
=============  ===========================  ============  ============

The run on ``1d08aed`` (``--only mutants``, four cores, 1204 s) drew the
same 50 mutants. Queue 55's age, the check added after ``60cd59c``, is
caught by ``test=queues`` as expected. The top-level testbench alone catches
63.3% and 60.0%, which is what binds at a release, so the top would still
miss the first bar there. The pending row of the first bar was removed. The
next commit only makes ``test=spare`` print its doorbell's wait. On that
commit the bench check and coverage (``--only lock,design,bench,coverage``)
pass, with 100% of lines and 99.7% of branches (389 of 390). The four
sweep runs in the sign-off list took 5.3, 4.8, 1.9 and 1.0 s of wall time
in the coverage run, and the nine runs of the top-level testbench 19.4 s.

Seven survivors are left, and none of the readings below was proved:

* Bank 1's backoff tick reset to 1, high in the first cycle after reset,
  when no slot can be in retry-wait.
* Bit 5 of the register read data set while it is held. Every access that
  ends loads the register in the same edge as its done flag, and the bridge
  copies it in the next cycle, so the held value is never read.
* The inverted clock at slot 19's field gate in bank 0, which loads the
  fields half a cycle early in the cycle of the slot's link. In that cycle
  only the tail check reads them, for slot 19 itself, and a slot never
  links behind itself. The status fetch reads them only in status-pending.
* Bank 1's payload register bit 54, above.
* The context store's done flag reset high (control). It is cleared in the
  engine's first cycle out of reset, and a register request reaches the
  engine at least a cycle later.
* Mesh 0's response slice firing while its ready is low (control). Ready is
  low only while the skid entry is full, and then the extra fire changes
  neither entry, while the bank holds its status.
* Slot 127 of bank 1 freed by any slot's status (control). The free count
  still moves only with real frees, and the lowest free slot is taken, so
  slot 127 is handed out again only once no lower slot is free, which is
  after its own status has gone.
