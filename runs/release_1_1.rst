Release 1.1: metal-only ECO of the engine and the top
=====================================================

Release 1.1 changes two things after tape-out data exists. A ``BATCH`` of
0 turns the batch age off, where 1.0 took it as 1, and ``ID`` reads
0x4C490002 (Lupine-IOB interface, Registers and Retries and doorbells).
We made the change as a metal respin is made: on the released final
databases of the engine and the top, with the spare cells that every level
carries, and with every base layer as released. The bank is the same as
in 1.0.

The release's RTL, scripts and constraints stay as they are, so ``make``
still builds release 1.0. ``eco/`` holds the change: the RTL patch, the
testbench patch, and a recipe for each changed level.

The change
----------

In the engine, the age period logic is one block shared by the 256 queues.
Its tick register now also needs ``period != 0``. In the top, the ``ID``
constant feeds bits 0 and 1 of the control registers' read multiplexer.

The patched copy (``build/eco/src``) was synthesized at both levels as
the release is. Its netlist gives the reference that the ECO's logic is
taken from and proved against. The released final netlists were first
proved against the patched RTL, and both failed, as they must: the engine
with 2,010 points that differ (every point downstream of the tick's ages)
and the top on the read data. The frozen check of the ECO'd databases then
names what changed, register by register, against the released ones:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Level
     - Cells whose connections changed
     - Registers whose logic changed
   * - ``issue_engine``
     - ``_093917_`` (AND2x2, the tick's reset AND), ``spare_1_invx2``,
       ``spare_9_bufx4``, ``spare_9_ao22x1``
     - ``u_queues.tick``
   * - ``lupine_iob``
     - ``_23998_`` (OA211x2 of ``config_read[0]``), ``_24001_`` (OA332x1
       of ``config_read[1]``), ``spare_15_ao22x1``
     - ``u_csr.config_read[0]``, ``u_csr.config_read[1]``

The engine's decrement of the period already forms ``period == 0`` as the
AND of every inverted period bit (net ``_048326_``), at the west edge,
about 100 um from the tick. A spare INVx2 by that AND gives
``period != 0`` on a driver of its own, a spare BUFx4 by the tick restores
the edge after the long wire, and a spare AO22x1 with its B inputs left on
the tie is an AND2 of that and the tick's synchronous reset. The tick's
reset AND takes it on its reset input, off the compare path.

In the top, ``config_read[0]``'s OA211 computes ``(A1 | A2) & B & C`` with
``hit_id``'s inverse on C. Moving C onto B's net drops ``hit_id`` from bit
0 without a cell. For bit 1, a spare AO22x1 (an AND2 again) joins
``hit_id``'s inverse to the OA22 term of ``config_read[1]``'s OA332.

Spares taken and nets routed again
----------------------------------

The ECO stage (``flow/eco_spares.tcl``) takes the free spare of each
master nearest to the cells that it serves, moves the pins, and routes
again only the nets whose pins changed. The router took some neighbours
of those nets as well. Places are the cells' origins in um.

=================  ======================  ==================  ====================  ====================
Level              Spare                   Cell                Place                 Drives
=================  ======================  ==================  ====================  ====================
``issue_engine``   ``spare_1_invx2``       INVx2_ASAP7_75t_R   10.746, 117.720       ``eco_period_nonzero``
``issue_engine``   ``spare_9_bufx4``       BUFx4_ASAP7_75t_R   111.024, 98.010       ``eco_period_nonzero_east``
``issue_engine``   ``spare_9_ao22x1``      AO22x1_ASAP7_75t_R  112.050, 98.010       ``eco_tick_enable``
``lupine_iob``     ``spare_15_ao22x1``     AO22x1_ASAP7_75t_R  311.418, 126.090      ``eco_id_bit1``
=================  ======================  ==================  ====================  ====================

================  =====  ======  =======  =========  =========================================
Level             Cells  Spares  Pins     Nets       Nets routed again
                  added  taken   moved    touched
================  =====  ======  =======  =========  =========================================
``issue_engine``  0      3       1        7          17: the 7, and 10 neighbours
``lupine_iob``    0      1       2        5          5
================  =====  ======  =======  =========  =========================================

The touched nets are the new ones, the nets that the spares' inputs join
(``_048326_``, ``net5224`` in the engine, ``_14607_``, ``_14610_`` and
``net1369`` in the top), and the ties of the spares' clusters. No cell was
added, removed, moved or resized, and the supply nets are as released
(``flow/eco_record.py`` on the two DEFs, and the frozen check).

Layers. The engine's rerouted nets use M1 to M5 and the vias between, all
of the engine's signal layers, and the top's use M1 to M7 and the vias
between, all of the top's. The router was given each level's own layers,
as in the release, because the new wires run 15 to 100 um and the spares
stand where they stand. M1 appears only as the foot of the vias onto the
cells' pins. Every layer above these (V5 to M9 in the engine, V7 to M9 in the
top), and every base layer, is held by the frozen check.

Timing before and after
-----------------------

Each build read in a session of its own on its extracted wires
(``flow/eco_timing.tcl``), worst slack and the slack at the changed
registers, in ps:

=============  ======  ================  ================  ================  ================
Level          Corner  Worst setup       Worst hold        Changed register  Changed register
                       before / after    before / after    setup             hold
=============  ======  ================  ================  ================  ================
Engine         SS      36.5 / 27.9       20.6 / 20.6       186.2 / 27.9      205.4 / 205.9
Engine         TT      116.1 / 116.1     18.6 / 18.9       362.3 / 281.8     147.4 / 147.7
Engine         FF      148.1 / 148.1     9.9 / 9.9         453.6 / 418.4     112.8 / 113.0
Top            SS      2.8 / 2.8         35.5 / 35.5       221.8 / 221.8     89.4 / 89.2
Top            TT      124.1 / 124.1     21.3 / 21.3       385.8 / 385.8     56.9 / 56.7
Top            FF      179.9 / 179.9     10.5 / 10.5       475.2 / 475.2     36.3 / 36.2
=============  ======  ================  ================  ================  ================

The top's changed-register columns give the worse of ``config_read[0]``
and ``[1]``. The engine's tick is now its worst path at SS, 27.9 ps, still
above the engine's own ECO margin of 15 ps and the specification's
partition margin of 5 ps. The top's timing sees the ECO'd engine through
its Liberty views, which differ from 1.0's in the last digits.

The ECO'd engine's views are written one corner a session
(``flow/views.tcl``, from the SDC without a driving cell), as the release's
are, so the fast view does not take the slow clock-to-output. Their first
clock-to-output arc starts at 435.7 ps at SS, 314.9 ps at TT and 246.0 ps
at FF (read from the three files of this build).

Sign-off
--------

The whole runs ran one at a time on 4 cores (``SIGNOFF_THREADS``), each
with ``--record``, under ``runs/memory/peak.py``:

.. code-block:: text

   make signoff-issue_engine_eco SIGNOFF_OPTIONS=--record
   make signoff-lupine_iob_eco SIGNOFF_OPTIONS=--record
   make signoff-slot_bank
   make signoff-lupine_iob_eco SIGNOFF_OPTIONS=--record
   make eco-flat-ir

=========================  ================  ===========  ===============================
Run                        Verdict           Wall time    Memory, all processes / largest
=========================  ================  ===========  ===============================
Engine ECO, whole          SIGNOFF PASS, 29  3,816 s      45.0 / 33.8 GB, 0.7 GB swap
                           checks
Top ECO, whole, first      SIGNOFF FAIL, 29  3,245 s      37.4 / 15.0 GB, no swap
                           passed, levels
Bank (1.0), whole          SIGNOFF PASS, 29  1,723 s      11.6 / 5.4 GB, no swap
                           checks
Top ECO, whole, second     SIGNOFF OPEN, 29  3,546 s      38.5 / 15.0 GB, no swap
                           passed, open: ir
=========================  ================  ===========  ===============================

The engine's run took 0.7 GB of swap while an equivalence proof of the
release netlist ran beside it for about nine minutes near its start,
outside the run.

The first run of the ECO'd top failed its levels check on the bank: "no
run of its own has judged this GDS". The check finds a partition's run by
the sha256 of its GDS, and the ``make all`` that rebuilt the release at
the start of this work wrote every GDS again, with new timestamps in its
records, so the bank's last run (its release run of the day before) no
longer matched. For the same reason its power check counted the banks at
their SRAMs' stated power alone (41.6 mW for the block where 1.0 has
341.5 mW), and its drop check read 1.26% and passed. That pass is no
sign-off figure. The bank's whole run was made again on the current GDS,
and then the top's.

The second run of the ECO'd top ended SIGNOFF OPEN with 29 checks passed
and nothing open but the drop check's ``tool:`` row. Its levels check
found the bank's new run and the engine's ECO run, and its power check
counted each bank at 74.97 mW and the engine at 27.96 mW, 341.5 mW in all,
as in 1.0. The drop check then read the same VDD 4.81% and VSS 4.84% at
bank 3's centre row as 1.0's top. Setup is +6.4 ps and hold +9.1 ps, as in
1.0, and the frozen check passed with 5 nets routed again.

Excerpts
~~~~~~~~

The engine's ECO run:

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 736 s
   PASS  electrical   13 of 13 items passed, 736 s
   PASS  slack        36 of 36 items passed, 740 s
   PASS  mutants      2 of 2 items passed, 3592 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=27.957 period_ns=0.833 setup_slack_ns=0.036817 hold_slack_ns=0.008609 ...
   SIGNOFF PASS issue_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +36.8 ps (1.0: +54.4 ps), hold +8.6 ps (the same),
power 27.96 mW, drop 0.185%, coverage 100% of lines and branches, mutants
28 of 30 and 19 of 20 with every bench and 26 of 30 and 19 of 20 with the
testbench alone, 17 nets routed again, no cell added, removed, resized or
moved.

The top's second ECO run:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 472 s
   PASS  lvs          7 of 7 items passed, 840 s
   PASS  power        4 of 4 items passed, 1669 s
   OPEN  ir           0 of 2 items passed, 1853 s
           fail drop/VDD: 4.8074 % (at most 2), 33.7 mV at u_bank3 (633.12, 61.416) [open: tool: ...]
           fail drop/VSS: 4.8394 % (at most 2), 33.9 mV at u_bank3 (633.312, 61.419) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3419 s
   PASS  mutants      2 of 2 items passed, 3528 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF OPEN lupine_iob_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The bank's run on this build's GDS:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS slot_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off
~~~~~~~~

``make handoff`` then collected the 33 views of release 1.1 into
``build/handoff/``: the bank's as released, the ECO'd engine's and top's,
each level with its last run's verdict, and every file that a run judged
is the version collected.

The release runs
~~~~~~~~~~~~~~~~

The release runs were made in a later session on the same build (its GDS,
DEF and netlists unchanged since the whole runs), one at a time, each into
a folder of its own so that the whole runs' reports stay where the top's
levels check and ``make handoff`` read them:

.. code-block:: text

   python3 runs/memory/peak.py --log ... -- \
       signoff run -j 1 --release --out build/signoff/issue_engine_eco.release signoff/issue_engine_eco.toml
   python3 runs/memory/peak.py --log ... -- \
       signoff run -j 4 --release --out build/signoff/lupine_iob_eco.release signoff/lupine_iob_eco.toml

The engine's run was started on 1 core with the machine's swap file turned
off, to see whether it fits the 47.2 GB machine without swap (design
review finding 2; its 2-core run of 1.0 was killed out of memory without
swap). At 3,123 s it held 44.0 GB over all its processes: 33.7 GB in the
sign-off command's own process and 11.7 GB in a Yosys process of its
mutant check, with 4.2 GB of the machine left. At 3,770 s the swap file
was turned on again with the kernel's swappiness at 1, so that it would be
used only where memory ran out, to keep the run from being killed. From
then on the run took 92 kB of swap at most, and its memory stayed at or
below 44.0 GB, so it would have run the same without swap, with about 3 GB
of the machine left at its peak:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 11254 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS issue_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   memory: 11334 s, exit 0, peak 44.0 GB in all, largest process 34.2 GB, swap taken 0.0 GB, machine 47.2 GB

It took 11,334 s (3 hours 9 minutes) on 1 core, against 7,529 s for
1.0's on 2 cores with swap. Its record check matched the whole run's
figures (19 of 19). Its own bench alone caught 26 of 30 mutants over all
modules (86.7%) and 19 of 20 in control logic (95.0%), against the release
bars of 85% and 70%, with lines and branches at 100%. The survivors are
1.0's (engine 1, 4, 12, 25 and 97; the verification document, Mutants).

A 1-core run is what fits this machine without swap, with 3 GB spare at
its peak; no 2-core run has been tried without swap since 1.0's was killed.

The top's release run, on 4 cores after the engine's, ended SIGNOFF FAIL
with 30 checks passed, its levels and frozen checks among them, and only
the drop check failing on its open ``tool:`` row, which a release run
does not let stand (3,029 s, peak 38.8 GB, no swap):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1145 s
           fail drop/VDD: 4.8074 % (at most 2), 33.7 mV at u_bank3 (633.12, 61.416) [open: tool: ...]
           fail drop/VSS: 4.8394 % (at most 2), 33.9 mV at u_bank3 (633.312, 61.419) [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL lupine_iob_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Its setup (+6.4 ps), hold (+9.1 ps) and power (341.5 mW) are the whole
run's. Its bench at the top caught 26 of 30 mutants (86.7%) and 16 of 20
in control logic (80.0%), with lines 100% and branches 99.7%.

The flat check of the ECO'd build
---------------------------------

``make eco-top-checks`` runs the flat check on a tree whose build folder
holds the released bank and the ECO'd engine and top. Every figure
passes, and every check fails again on its bad input:

==============================  ================  ================
Figure                          Release 1.0       Release 1.1
==============================  ================  ================
Flat setup, registers (SS)      +2.8 ps           +2.8 ps
Flat setup, boundary            +1.4 ps           +40.9 ps
Flat hold, registers (FF)       +9.3 ps           +9.3 ps
Flat hold, boundary             +23.5 ps          +23.5 ps
Clock insertion, SS / FF        532.2 / 324.5 ps  532.2 / 324.5 ps
Flat skew, SS / FF              55.3 / 47.4 ps    55.3 / 47.4 ps
Tap spread, SS / FF             9.1 / 12.8 ps     9.1 / 12.8 ps
Hold buffers                    4.47%             4.47%
SLVT cells                      5.47%             5.47%
Scan shift                      34 of 34          34 of 34
==============================  ================  ================

The boundary setup of the engine's outputs moved from +1.4 ps to +40.9 ps
without a change on those paths. The port budgets count from the register
nearest the mean clock arrival, and the new wires' coupling moves the
capacitance of about 1,300 engine nets, clock nets among them, by up to
0.6 fF, so another register is picked. An earlier recipe, with the
BUFx4 halfway along the north edge, gave +1.2 ps the same way. Neither
figure is a change of the fabric paths, whose cells and wires are
unchanged.

The flat drop check of the ECO'd build (``make eco-flat-ir``, after the
top's second run) passes with 1.0's figures: 2.378% worst (VDD at bank 1's
payload SRAMs), the top's part at the partitions 1.948% and at its own
cells 0.963% (VSS), against 3.0% and 2.0%.

.. code-block:: text

   VDD cells of u_bank1: 16.64 mV, 2.378% against 3.0% at (182.55, 19.49) u_bank1/u_payload_store.g_sram[1].u_sram.u_macro PASS
   VDD top's part at u_bank1: 13.63 mV, 1.948% against 2.0% at u_bank1/u_payload_store.g_sram[1].u_sram.u_macro PASS
   VSS the top's own cells: 6.74 mV, 0.963% against 2.0% at (106.03, 129.06) u_mesh0.u_request.skid_data[255]$_DFFE_PP_ PASS
   flat_ir: PASS

Four-state reset check
----------------------

The four-state reset check ran on the final netlists (``make
eco-xcheck``), the released bank's and the ECO'd engine's and top's, with
the kit's cell models and the 1.1 bench. It fails: ``reg_ack`` is unknown
at ``clk`` cycle 9, one cycle past the eight that the check allows for the
reset to reach the outputs, and known from cycle 10. The release's own
final netlists fail the same way with the 1.0 bench, so the ECO did not
bring it. The RTL meets the eight cycles. With twelve cycles allowed, on a
copy of the bench that is not kept, the ECO'd netlists pass every other
item of the check, the ``ID`` read of 0x4C490002 among them. The miss
stays listed (README, Release 1.1).

Its cause, from a later run of the ECO'd netlists with a monitor on the
reset flops (a copy of the bench, not kept; 2 s, 0.7 GB):

.. code-block:: text

   0 reg_clk=0 stableQN=1 frontQN=x ackQN=x ack=x
   3370 reg_clk=1 stableQN=1 frontQN=1 ackQN=x ack=x
   XCHECK FAIL: cycle 9: ready 0000 rsp_valid 0000 fab_req_valid 0 fab_link 0 reg_ack x
   7370 reg_clk=1 stableQN=1 frontQN=1 ackQN=1 ack=0

The ``reg_clk`` reset synchronizer's output is cleared at time zero, the
register front end's reset register (``front_rst_n``) at the first
``reg_clk`` edge, and ``reg_ack`` at the second, 7.37 ns in, between
``clk`` cycles 9 and 10. The same run of the RTL clears ``reg_ack`` at the
first ``reg_clk`` edge, while ``front_rst_n`` is still unknown: the
unknown reset takes the else branch of ``if (!rst_n)``, the unknown state
matches no case item, and the default branch clears ``reg_ack``. So the
netlist shows the hardware's reach, two ``reg_clk`` edges, which the
top-level bench allows, and the check's window of eight ``clk`` cycles is
too short for ``reg_ack``. The interface specification said the second
``clk`` edge after ``rst_n`` falls for ``reg_ack`` too, which releases 1.0
and 1.1 never met; its Resets section now gives the second ``reg_clk``
edge. The check is unchanged and still fails on the netlists.

What failed on the way
----------------------

* The first ECO session stopped on the spare clusters' tie nets, which are
  dont_touch. The stage now clears dont_touch on the cells and nets that it
  rewires and sets it again.
* Its first timing read -267.8 ps at SS on the engine's ports: the session
  had read the SDC without the built tree, so the port budgets counted from
  ideal clocks. The top also needs its SDC read again after the SPEF, as
  its final stage does, or it reads -3.5 ps where the release has +2.8 ps.
* Recipes of the engine, worst setup at SS of the tick: one AO22x1 on the
  decrement's own inverter, which drove 95 um of wire beside its 14 loads,
  -41.6 ps (356 ps slew); a BUFx4 by that inverter, +8.4 ps; two BUFx4,
  by the inverter and halfway, -26.6 ps; an INVx2 on ``_048326_`` and a
  BUFx4 halfway, +53.0 ps, with the flat boundary setup at +1.2 ps; an
  INVx2 on ``_048326_`` and a BUFx4 by the tick, +27.9 ps and +40.9 ps,
  which was kept.
* The top's detailed route reported 136 markers, all "outside die" on the
  M9 supply straps, whose ends lie 9 nm past the die edge in the released
  database too. The stage now stops on any marker off the supply nets and
  counts those apart.
* The proof of the ECO'd engine ended undecided with the release
  synthesis's hints (no relation found between the registers), and proved
  equal in under a minute with the patched synthesis's.
* The frozen check's ``layers`` names the layers to keep, and ``except``
  must name changes that it sees. A partial run named a BUFx4 of an earlier
  recipe, which was mended before the whole runs.
* The sign-off command takes twelve runs of a bench at most, so the two new
  cases ride on ``doorbell`` and ``registers``. On ``doorbell`` the
  batch-off case first failed on the patched RTL too, since it counted the
  doorbells of the run before it. It now counts from its own start.
