Issue engine: rows above the context SRAM
=========================================

The engine's whole sign-off run on the doorbell fix (commit 4b898c7) ended
OPEN on two rows, and the flat check of the top measured the engine's own
skew over the specification's 60 ps:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew17021/A 0.4148 ns (at most 0.32)
   OPEN  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk: 0.054348 ns (at most 0.04165), u_contexts.u_response.q[4]$_DFF_P_/CLK
                at 0.4031, mean 0.3487; 5 of 1704 port registers over
   figures: setup_slack_ns=0.007404 hold_slack_ns=0.007095

   partition_skew_ps 74.1 (limit 60.0) in u_engine at SS FAIL

Its setup and hold slack (+7.4 and +7.1 ps) also left the engine little of
its own for the top, whose view of the engine missed its minimum period by
0.25 ps. These runs took the engine from ``make build/issue_engine/final.odb``
and ``make route-issue_engine`` on four threads, and checked each result
with ``signoff run signoff/issue_engine.toml -j 4 --only
slack,electrical,clocks``.

Cause
-----

Both misses came from the context SRAM, which stood flush with the north
edge from y = 76.1 um up, where no layer from M2 to M5 crosses it. The
slew pin is the load of ``net17112``, which runs from ``load_slew17111``
(BUFx10, at 106.4, 117.7 um) east of the SRAM to ``load_slew17021`` (BUFx3,
at 80.3, 118.0 um) west of it. The two cells are 26 um apart, but the wire
is 269 um long and loads 45 fF, since it goes round the SRAM's south end.
The net carries bank 2's ingress register ``in_data[206]`` from the east
edge to a wall buffer at the SRAM's south-west corner, which then drives
entry registers back up at the north edge. The design repair places its
buffers on the straight line, so they came out on both sides of the SRAM
with the detour between them, and the wall buffer is kept from repair.
Another round of the ECO would only have moved the detour.

The late port registers are the context response registers,
``u_contexts.u_response.q[*]``, just below the SRAM's south edge. Their
clock gate stood west of the SRAM, its tree buffer at the SRAM's west face
(81.9, 86.1 um) and its leaf buffer under the SRAM (100.8, 74.8 um). The wire
between those two went round the SRAM's corner (20 fF), and the leaf buffer
took 75 ps at SS, so the registers were clocked at 405 ps against 374 ps for
the next latest. The split of the clock nets at the SRAM took only sinks
north of its south edge, so it did not see this branch. Without those
registers the engine's spread at SS was 42 ps.

Fix
---

The SRAM now stands 14.16 um of rows below the north edge (at y = 61.56 um,
x unchanged), which the specification's minimum of 14 um for tap rows
allows. The clock tree and the nets between the two ingress sides pass
over it, so the buffers that split signal and clock nets round its south
end are no longer needed, and that code has gone from the flow. The x
position, and with it every signal pin, is unchanged. Three VSS straps
over the SRAM now reach 14 nm further north, as far as the other VSS
straps, so the abstract's supply pins change by that much.

The engine also keeps repair margins of its own: 20 ps of setup and 10 ps
of hold at the clock tree stage, and 15 ps of setup and 10 ps of hold in
the ECO, which before repaired setup to zero slack. The bank keeps its 10
and 5 ps, and its ECO still repairs setup to zero.

Runs
----

Run 1 moved the SRAM alone, with the old margins, and was judged on its
detailed route before the ECO, with extracted parasitics. Setup was +19.0 ps,
hold -19.5 ps (for the ECO to repair), no pin was over the slew limit and
the flops' spread was 45.2 ps at SS and 26.9 ps at FF, against 74.1 and
44.3 ps on the old final database. Run 2 added the margins and went
through the ECO, which needed one round of repair instead of three. Run 3
is run 2 on the spare cells that placement now adds (16 clusters of 8
cells), and is the current layout.

The engine's flop spread is the arrival at every flop's clock pin, midway
between early and late, at each corner of the final database, as the final
stage's clock report (``final_clock.rpt``) gives it. The flat check
measures the same spread in the top.

==================================  ======================  ====================  =====================
Figure                              Before (4b898c7)        Run 2                 Run 3
==================================  ======================  ====================  =====================
Clock tree stage WNS / hold         +34.5 / +7.6 ps         +38.9 / +10.0 ps      +38.4 / +10.0 ps
Global route WNS                    -116.8 ps               -35.0 ps              +8.6 ps
Global route overflow               179 tracks              246 tracks            291 tracks
ECO rounds                          3                       1                     1
Router markers                      0                       0                     0
Final stage WNS / hold              -7.0 / +7.6 ps          +26.9 / +7.1 ps       +43.2 / +9.9 ps
Cell area                           13,102 um2              12,932 um2            12,966 um2
Hold cells, share of cell area      6.3%                    5.3%                  5.3%
Flop spread, SS                     74.1 ps                 41.1 ps               43.5 ps
Flop spread, FF                     44.3 ps                 22.3 ps               21.8 ps
Mean insertion, SS                  351.1 ps                314.8 ps              313.2 ps
Sign-off setup, SS                  +7.4 ps                 +43.6 ps              +54.4 ps
Sign-off hold, worst corner         +7.1 ps (FF)            +8.8 ps (FF)          +8.6 ps (FF)
Sign-off slew misses                1 (415 ps)              0                     0 (worst 297 ps)
Sign-off port register skew, SS     54.3 ps                 22.4 ps               25.0 ps
Sign-off clock skew                 71.9 ps                 42.0 ps               42.7 ps
==================================  ======================  ====================  =====================

The global route's overflow rose, because its tightest area is now at the
SRAM's north-west corner, where the rows above it meet the pins on its west
face. The detailed router cleared it without a marker.

What is still open
------------------

The mean insertion at SS fell by 38 ps. The bank builds its tree to the
engine's insertion, and the top balances its zones to both partitions, so
both must be rebuilt on this engine, and the flat check run again, before
the flat skew, the tap spread and the top's view of the engine's minimum
period can be judged. None of them was run here.

The engine's timing view writes the minimum period of its register paths,
or the clock's period where they meet it. Before, those paths needed
833.25 ps in the session that writes the view, and the view gave
833.247 ps, which the top missed by 0.25 ps. On run 3 they need 787.0 ps,
and the view gives the period itself (832.997 ps, and 899.996 ps when we
wrote it with a 900 ps clock). The top's check on the new view was not
run.

Sign-off hold is +8.6 ps on a scan path between two ingress entries at FF,
although the flow repaired hold to 10 ps. A partition's hold reads a few
ps worse in flat timing than alone, so that margin is thin there.

Only the slack, electrical and clocks checks were run on runs 2 and 3. No
whole sign-off run was made, so DRC, LVS, antennas, IR drop, power,
equivalence and the netlist checks were not repeated on this layout. No
attempt failed, and no other place for the SRAM was tried.
