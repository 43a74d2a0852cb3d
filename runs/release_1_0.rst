Release 1.0 build
=================

The release build is one ``make signoff`` from a clean checkout of commit
42d3af2, with an empty build folder, on one machine. It rebuilt every
result from the committed files (synthesis, the layout of every level, the
equivalence proofs, the early checks and the flat check), then ran the
whole sign-off of the bank, the engine and the top, one after the other,
and the flat drop check. The release runs (``signoff run --release``)
followed on the same build folder.

Commands
--------

.. code-block:: text

   git clone <repository> rel2 && cd rel2 && git checkout 42d3af2
   ln -sfn /var/cache/lupine-iob/build build      # an empty folder
   make -j3 signoff SIGNOFF_OPTIONS=--record
   make handoff
   signoff run -j 4 --release signoff/slot_bank.toml --out build/signoff/slot_bank.release
   signoff run -j 4 --release signoff/issue_engine.toml --out build/signoff/issue_engine.release

The layout ran at its pinned 4 threads (``PNR_THREADS``) and every sign-off
run on 4 cores (``SIGNOFF_THREADS``). ``--record`` wrote the whole runs'
figures to ``runs/signoff.csv``; against the file of the build before, only
the top's setup slack (+6.2 to +6.4 ps) and power (341.505 to 341.497 mW)
changed, from the added M9 straps.

Beside the bank's whole run, the top's DRC alone ran once more in a folder
of its own (``--only drc``, 1,601 s, PASS), to see the added M9 straps and
their vias judged before the top's whole run. It is no sign-off and is
named here only because it shared the machine.

Times
-----

=============================================  ================  ===========
Step                                           Start to end      Wall time
=============================================  ================  ===========
``make all`` (synthesis to the flat check)     09:40 to 09:50    10 min
Bank, whole run                                09:50 to 10:16    26 min
Engine, whole run                              10:16 to 11:29    73 min
Top, whole run                                 11:29 to 12:17    47 min
Flat drop check                                12:17 to 12:17    under 1 min
``make signoff`` in all                        09:40 to 12:17    9,426 s
Bank, ``--release``                            12:35 to 13:03    1,670 s
Engine, ``--release``                          13:15 to 13:30    886 s, killed
=============================================  ================  ===========

``make signoff`` took 9,426 s (157 minutes), with a largest process of
35.7 GB (the top's mutant proofs).

Verdicts
--------

================  ==================================  ===============================
Level             ``make signoff``                    ``--release``
================  ==================================  ===============================
``slot_bank``     SIGNOFF PASS, 28 checks             SIGNOFF PASS, 29 checks
``issue_engine``  SIGNOFF PASS, 28 checks             not finished (out of memory)
``lupine_iob``    SIGNOFF OPEN, 28 checks, open: ir   not run (see below)
================  ==================================  ===============================

The top's one open check is the drop check's fault that the pending list
carries as a ``tool:`` row (the record of the top's static drop). A release
run fails on any open item, so the top can't pass ``--release`` while that
row stands, and its release run was not made in this build. Its release
bars other than that row stand in its whole run: its design's own bench
alone caught 86.7% of the mutants over all modules (26 of 30) and 80.0% in
control logic (16 of 20), against the release bars of 26 of 30 and 14 of
20, with lines 100% and branches 99.7% by that bench alone.

The flat drop check (``make flat-ir``), which stands in for the top's drop
check, ended ``flat_ir: PASS``.

Excerpts
--------

The bank's whole run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 610 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1570 s
   figures: ... power_mw=74.968 period_ns=0.833 setup_slack_ns=0.011692 hold_slack_ns=0.009085 ...
   SIGNOFF PASS slot_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine's whole run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1392 s
   PASS  mutants      2 of 2 items passed, 2397 s
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   figures: ... power_mw=27.957 period_ns=0.833 setup_slack_ns=0.054377 hold_slack_ns=0.008609 ...
   SIGNOFF PASS issue_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 423 s
   OPEN  ir           0 of 2 items passed, 817 s
           fail drop/VDD: 4.8074 % (at most 2), 33.7 mV at u_bank3 (633.12, 61.416) [open: tool: ...]
           fail drop/VSS: 4.8394 % (at most 2), 33.9 mV at u_bank3 (633.312, 61.419) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2618 s
   PASS  mutants      2 of 2 items passed, 2756 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN lupine_iob (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The flat drop check:

.. code-block:: text

   VDD the top's own cells: 4.96 mV, 0.709% against 2.0% ... PASS
   VDD cells of u_bank1: 16.64 mV, 2.378% against 3.0% at (182.55, 19.49) u_bank1/u_payload_store.g_sram[1].u_sram.u_macro PASS
   VDD top's part at u_bank1: 13.63 mV, 1.948% against 2.0% ... PASS
   VSS the top's own cells: 6.74 mV, 0.963% against 2.0% ... PASS
   VSS top's part at u_bank1: 13.45 mV, 1.921% against 2.0% ... PASS
   flat_ir: PASS

The bank's release run:

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 987 s
   PASS  mutants      2 of 2 items passed, 1667 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS slot_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own bench alone caught 90.0% of the mutants over all modules (27 of
30) and 100% in control logic (20 of 20).

The engine's release run, stopped by the kernel's out-of-memory killer:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 820 s
   PASS  bench        15 of 15 items passed, 852 s
   Command terminated by signal 9
   took 885.82 s, largest process 35116924 kB

   kernel: Out of memory: Killed process 23440 (python3) total-vm:39547648kB, anon-rss:35116924kB

Nothing else ran on the machine then (the bank's release run had ended at
13:03). The engine's whole run in the same build finished with the same
checks, so the release run's memory peak differs from the whole run's;
its cause was not looked into. Its first twelve checks passed (lock,
placement, size, structure, grid, design, LVS, macros, equivalence,
crossings, coverage and bench). It was not run again: a try takes about 70
minutes, and the session had no such window left. The engine's release
bar on mutants stands in its whole run: its design's own bench alone
caught 86.7% over all modules (26 of 30) and 95.0% in control logic (19 of
20).

The flat check of the build (``make top-checks``) ended ``flat: PASS``:
register setup +2.8 ps at SS, boundary setup +1.4 ps, register hold
+9.3 ps at FF, boundary hold +23.5 ps, insertion 532.2 ps at SS and
324.5 ps at FF, flat skew 55.3 and 47.4 ps, tap spread 9.1 and 12.8 ps,
and the scan shift check passed all 34 chains.

Release runs in signoff 1.6d
----------------------------

On a later day the machine carried signoff 1.6d, and the release runs were
made again on a new build: ``make all`` from a clean tree at commit 60c0024,
whose design files are those of 42d3af2 (only records and the README
changed between them), with an empty build folder (999 s), and then one
release run at a time, each into the default folder, with the pending list
of commit 09a0dd4, whose one row is the top's (its reason now names the
retry of the drop check in 1.6d):

.. code-block:: text

   make all
   signoff run -j 4 --release signoff/slot_bank.toml
   signoff run -j 2 --release signoff/issue_engine.toml
   signoff run -j 4 --release signoff/lupine_iob.toml

Each run's record check compared its figures with ``runs/signoff.csv`` of
the release build and passed 19 of 19 items, so the new build gave the
release build's figures.

=============================  ================  ==========  ============================
Run                            Start to end      Wall time   Verdict
=============================  ================  ==========  ============================
Bank, ``--release``, 4 cores   17:11 to 17:45    2,007 s     SIGNOFF PASS, 29 checks
Engine, ``--release``, 2       17:45 to 18:36    3,091 s     killed out of memory
cores
Engine, ``--release``, 2       18:43 to 20:49    7,529 s     SIGNOFF PASS, 29 checks
cores, with 24 GB of swap
=============================  ================  ==========  ============================

The engine's release run holds about 34 GB in the sign-off command's own
process. On two cores its first try was stopped by the kernel's
out-of-memory killer at 3,091 s, when a 12 GB Yosys process of its own ran
beside it and the machine's 47 GB were used up:

.. code-block:: text

   PASS  macros       7 of 7 items passed, 2662 s
   Command terminated by signal 9
   issue_engine took 3091.24 s, largest 34238824 kB
   kernel: Out of memory: Killed process 15532 (python3) total-vm:37586020kB, anon-rss:33895376kB

A 24 GB swap file was then added to the machine (not part of the
repository; ``fallocate``, ``mkswap``, ``swapon``) and the run started
again unchanged. Its checks ran in another order; the machine's used
memory peaked at 41.6 GB and the swap file was never used. It passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 2952 s
   PASS  bench        15 of 15 items passed, 3116 s
   PASS  slack        36 of 36 items passed, 4806 s
   PASS  mutants      2 of 2 items passed, 6664 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=27.957 period_ns=0.833 setup_slack_ns=0.054377 hold_slack_ns=0.008609 ...
   SIGNOFF PASS issue_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   issue_engine took 7529.29 s, largest 35336304 kB

Its design's own bench alone caught 86.7% of the mutants over all modules
(26 of 30) and 95.0% in control logic (19 of 20), against the release
bars of 85% and 70%.

The bank's release run in 1.6d:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2004 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=74.968 period_ns=0.833 setup_slack_ns=0.011692 hold_slack_ns=0.009085 ...
   SIGNOFF PASS slot_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slot_bank took 2007.27 s, largest 6036056 kB

Its own bench alone caught 90.0% (27 of 30) and 100% (20 of 20).

The top's release run in 1.6d, after both partitions' release runs
(20:49 to 21:35, 2,779 s on 4 cores, largest process 15.8 GB):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 218 s
   FAIL  ir           0 of 2 items passed, 1129 s
           fail drop/VDD: 4.8074 % (at most 2), 33.7 mV at u_bank3 (633.12, 61.416) [open: tool: ...]
           fail drop/VSS: 4.8394 % (at most 2), 33.9 mV at u_bank3 (633.312, 61.419) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2672 s
   PASS  mutants      2 of 2 items passed, 2774 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL lupine_iob (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

A release run lets no item stay open, so the pending ``tool:`` row of the
drop check fails it; every other check passed, the levels check on the
partitions' release runs among them. Its design's own bench alone caught
86.7% of the mutants over all modules (26 of 30) and 80.0% in control
logic (16 of 20), against the release bars of 85% and 70%.

Hand-off
--------

``make handoff`` on this build, after the runs, collected 33 files into
``build/handoff/``. Its manifest names commit 42d3af2, a clean tree, the
layout's pinned 4 threads on every final stage, no source changed since
each level was laid out, and each level's last whole run: PASS for the
bank and the engine and OPEN for the top.
