Top: H-tree, zones and the first routes
=======================================

The top's clock tree is scripted in ``flow/lupine_iob/htree.tcl``. It finds
the five partitions by their masters, takes the clock pin of each at its
north-edge midpoint as a tap, and builds one branch per tap from the
``clk`` pin at the north edge. Every branch has four stages of
``BUFx12f_ASAP7_75t_R`` in the north band and, as near as it can, the
longest branch's stage length (71.1 um). The engine's branch is only 9 um
long as the crow flies, so it zigzags along the band over the engine
(71.1, 71.1, 71.1 and 80.1 um) and carries the same cells and wire as the
others. The branch nets run on M6 and M7 at double width and spacing.

The top's own registers are grouped into zones: each mesh adapter fence,
each station channel, and the free registers nearest each tap. A zone has
its own sub-tap, fed by a zone driver beside its branch's last stage, so
that every last stage sees the same load. The local trees under the
sub-taps and on ``reg_clk`` are built by the tree builder without timing,
and each zone then gets whole delay buffers until its mean arrival is
within half a buffer of its partition's flops (tap arrival plus the view's
clock tree path at the tap's slew).

Runs A to C used the placed partition views. Runs D to F used interim
views written by hand from the partitions' clock-tree databases, with
placement parasitics, in a scratch folder; they are estimates and were
never signed off. Timing below is at the slow corner for setup and over
both corners for hold, with 5% derates. Tap arrivals are late at SS and
early at FF, derates included.

Placed views
------------

In run A the taps arrived 1,872 to 3,109 ps after the clock edge. A placed
view has no tree, so its clock pin carries every flop of the partition
(2,666 fF in the bank), and the last stage of each branch drove that load.
Nothing about the tree can be judged from such taps, so the stage prints
the arrival at the input of each last stage as well. Those spread by
28.1 ps: the mesh adapters' fences cover the band over every bank and keep
other cells out, so the legalizer had pushed branch buffers up to 57 um
sideways into the channels.

Run B adds every new cell that lands in a fence to that fence before
legalizing. The last-stage inputs then spread by 7.2 ps. The first zones
were simply "nearest tap", and their local trees had up to 106 ps of skew,
because one zone spanned a station channel, the band and the west end.
Run C gave each fence its own zone and put a zone driver on every branch,
and the local trees came down to 1 to 61 ps (mesh adapter 2 the worst).

=======  ============================================  ===================
Run      Change                                        Last-stage spread
=======  ============================================  ===================
A        first H-tree, zones by nearest tap            28.1 ps
B        tree buffers join the fence they land in      7.2 ps
C        zones by fence, one zone driver per branch    7.0 ps
=======  ============================================  ===================

Interim views
-------------

Run D balanced the zones for the first time. Its views give 328 ps of
clock tree path in the bank and 324 ps in the engine at SS.

.. code-block:: text

   cts: zone mesh_adapter0 target 549.1 ps, 680 registers from 371.4 to 548.2 ps with 8 delay buffers
   cts: zone west_stations target 554.8 ps, 674 registers from 416.9 to 549.5 ps with 6 delay buffers
   cts: tap spread late 8.4 ps, early 4.6 ps

Setup met by 0.3 ps after the tree, and hold repair at both corners put in
4,802 buffers, which left 8.4 ps of hold on ``fab_credit`` and
``fab_cpl_valid``. These two fabric inputs go straight from the top's ports
to the engine, whose own insertion then has nothing in common with the
reference of the port budgets.

Run E routed run D. The global route overflowed by 7,747 tracks, against
6,540 for the placement alone, mostly across bank 1 and the west station
channel and in the south band at x = 260 um, where the placement's own
route was already over its capacity. The tree was priced on its global
route there, and bank 1's branch, which zigzagged back and forth over the
crowded channels, came 30 ps late. Setup repair on the global route could
not close the long paths through the crowded area, and hold repair there
added 5,130 more buffers. Detailed routing ended with no router markers.

.. code-block:: text

   global_route: tap spread late 37.8 ps, early 25.3 ps
   final: tap u_bank1 late 275.4 ps, early 142.5 ps
   final: tap spread late 31.8 ps, early 20.7 ps
   final: wns_ps -309.4  hold_wns_ps -17.2

The worst setup paths on the extracted layout run through the mesh 1
adapter and the control registers, with six HB delay cells on a mesh input
and up to 38 stages. Those hold buffers were sized on the placement
estimate of the zone trees, and the routed trees came out 50 to 100 ps
apart from it: the reference pin of the port budgets sits in the mesh 2
zone, whose routed tree is 60 ps shorter than mesh 1's at FF. After
routing, the mesh 1 input paths had 98.5 ps of hold to spare.

Run F keeps each zigzag as near the root as the stage lengths allow (bank
1's branch now goes east over the engine first) and has the router take
each branch net first and within 10% of its span. Its clock tree stage
still repaired hold on the placement estimate; the stage now leaves hold
to the global route.

=======  ============  ========  ==========  ===========  ========  ===========
Run      Stage         WNS (ps)  Hold (ps)   Tap spread   Overflow  Markers
=======  ============  ========  ==========  ===========  ========  ===========
D        clock tree    +0.3      -8.4        8.4 / 4.6
E        global route  -330.8    +0.9        37.8 / 25.3  7,747
E        final         -309.4    -17.2       31.8 / 20.7            0
F        clock tree    -0.9      -9.0        9.8 / 5.4
=======  ============  ========  ==========  ===========  ========  ===========

Tap spread is given late at SS and early at FF. What was not checked: the
interim views were never extracted, so their clock tree paths are
placement estimates, and runs D to F were not timed flat.

Routed partitions
-----------------

Run G is the first made by ``make`` on the partitions' routed views (their
final stage of 13:36). The zones are now balanced to the midpoint of each
view's shortest and longest clock tree path (319 ps in the bank, 355 ps in
the engine at SS), since the engine's longest path sat 130 ps above its
shortest. A zone of one register no longer gets a chain of its own, and
the zones are balanced again on the global route, where they had drifted
by up to 50 ps from the placement estimate.

.. code-block:: text

   global_route: zone mesh_adapter1 target 587.4 ps, 680 registers from 639.6 to 595.5 ps, 4 delay buffers
   global_route: tap spread late 26.9 ps, early 19.7 ps

The global route overflowed by 9,544 tracks (8,020 for the placement's own
route), and detailed routing left 55 markers, 17 of them shorts on M7 and
most at the north mouth of the west station channel (x = 259 um, "more
nets than tracks"). Hold repair on the global route stopped at its buffer
limit after 5,810 buffers.

The tap tuning swapped one stage of bank 0's branch to LVT:

.. code-block:: text

   tune: tap spread before, late 17.2 ps, early 9.7 ps
   tune: htree_u_bank0_0 to BUFx12f_ASAP7_75t_L, spread late 9.4 ps, early 6.5 ps

Run G's route, tuning and final stage were then repeated by hand into a
scratch folder, because the partitions' views changed again at 14:37 while
it ran. The flat checks below ran on that copy with the partitions' newer
final netlists and parasitics, so they mix two rounds of the partitions and
are not a sign-off.

=======================  =========  =========  ========
Figure (flat, run G)     SS         FF         Limit
=======================  =========  =========  ========
Tap spread               9.0 ps     6.8 ps     20 ps
Insertion                613.2 ps   358.2 ps   650 ps
Skew in a partition      47.4 ps    27.0 ps    60 ps
Skew flat                135.7 ps   90.7 ps    120 ps
Setup, worst             -320.1 ps  +44.8 ps   0
Hold, worst              -48.1 ps   -51.7 ps   0
Hold buffers             4.82%                 7%
SLVT cells               5.54%                 32%
Scan chains shifted      34 of 34
=======================  =========  =========  ========

The worst setup paths run from the engine's ``ctx_rsp_valid`` to the
control registers' read data at the west end, about 330 um away across the
crowded band (-320.1 ps, 27 endpoints). The worst hold paths are the mesh 0
response outputs (-51.7 ps at FF): the mesh 0 zone came out 50 ps before
the reference pin of the port budgets. Flat skew misses because the top's
zones average 512 ps at SS against 577 to 587 ps in the partitions; the
zones were balanced to the older views.

Run H
-----

Run H is the whole top flow from ``make`` on the partitions' views of
14:37: clock tree, global route with the zones balanced again, detailed
route, tap tuning and the final stage. Its global route overflowed by
6,400 tracks, and detailed routing ended with no router markers. The tuning
swapped the first stage of bank 0's and of the engine's branch to LVT:

.. code-block:: text

   tune: tap spread before, late 18.2 ps, early 11.1 ps
   tune: 2 swaps, tap spread late 9.2 ps, early 7.9 ps

The flat checks (``make top-checks``) then ran on every level's final
netlist and parasitics, at SS and FF, in functional and shift mode. They
showed the top's mesh response outputs 32.6 ps short of hold at FF, so a
hold ECO on the extracted layout was added (``flow/lupine_iob/eco.tcl``).
It found hold 21.6 ps short with the top's own registers as the reference
of the port budgets, put in 321 hold buffers, and routed them with no
router markers. The final stage then read WNS -249.3 ps, TNS -8,919.6 ps
and hold +5.0 ps.

The flat session takes the mean clock arrival of the port budgets over
every flop of every level, while sign-off of the top takes it over the
top's own registers, with the partitions as macros. The two differ by
about 40 ps, so the port paths are shown apart, and the register paths
(within a level and between levels) are the flat figures.

=========================  =========  =========  ========
Figure (flat, run H, ECO)  SS         FF         Limit
=========================  =========  =========  ========
Tap spread                 8.6 ps     8.7 ps     20 ps
Insertion                  608.1 ps   360.0 ps   650 ps
Skew in a partition        48.0 ps    29.4 ps    60 ps
Skew flat                  91.3 ps    71.8 ps    120 ps
Boundary hold, worst       +6.5 ps    +6.5 ps    0
Register setup, worst      -248.5 ps  +81.8 ps   0
Register hold, worst       +28.6 ps   +6.1 ps    0
Port paths, hold (shown)   -18.1 ps   -31.3 ps
Hold buffers               4.68%                 7%
SLVT cells                 5.39%                 32%
Scan chains shifted        34 of 34
=========================  =========  =========  ========

Every register path, within a level and between levels, meets hold at
both corners in both modes. Setup misses at SS on 33 endpoints: 32 paths
from the engine's ``ctx_rsp_valid`` to the control registers' read data at
the west end, about 330 um away across the crowded band (-248.5 ps), and
one engine input. No repair at this stage closes them: the register that
reads the engine's response sits at the west end with the register port.

Each check was seen to fail on a bad input in the same run: a copy of the
slow report with bank 3's tap 30 ps late (tap spread 37.6 ps, FAIL), a
report without its last line ("no complete line"), a netlist of three hold
buffers and two SLVT inverters (71.43% and 40.00%, FAIL), and the bank's
netlist with one scan input tied low (30 chains passed, 4 failed: chain 2
of every bank copy).

Not run: sign-off itself, and a setup repair of the engine's response path
into the control registers, which needs the registers nearer the engine.
