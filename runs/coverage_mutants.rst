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
