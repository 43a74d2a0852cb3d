The top's static drop
=====================

Top C's whole sign-off run failed one check, the static drop:

.. code-block:: text

   FAIL  ir  VDD 7.90% (55.3 mV at u_bank3, 633.12 61.416), VSS 8.06% (56.4 mV)

Every other level and check passed, so this record follows that one figure
to its cause, adds the project's own flat drop check, and changes the top's
grid where that check found it short.

Where the sign-off analysis draws a partition's current
-------------------------------------------------------

The sign-off run gives each partition instance the power of its own whole
run (75.0 mW a bank, 28.0 mW the engine) and solves the top's grid with it.
Its current file shows where that current leaves the grid. All of bank 3's
107 mA enters the bank's 21 M5 straps at one row, y = 61.416 um, the
instance's centre, and none enters along the other 118 um of the straps:

.. code-block:: text

   M5,627.7200,61.4160,M5,627.7200,62.1660,3.825e-03
   M5,627.7200,58.8780,M5,627.7200,61.4160,2.105e-03
   M5,606.1200,61.4160,M5,606.1200,62.1660,3.740e-03
   M5,606.1200,58.8780,M5,606.1200,61.4160,2.095e-03

The M9 straps over each bank then carry up to 8.7 mA each towards that
row. The top's own cells read at most 25 mV beside the partitions, and the
worst node is the one at the bank's centre.

The small case (``make ir-case``, ``runs/ir_case/``) is a 20 x 100 um
block whose one VDD pin is a 0.12 um M5 strap fed at both ends, drawing
0.2 mW. It is placed once as one instance, and once as ten 10 um slices
with their parts of the strap, each drawing a tenth. The current is the
same in both and spread evenly along the strap, so the physical drop is
I R / 8, 13.8 mV:

================================  ===========  ===========
Solver                            One block    Ten slices
================================  ===========  ===========
OpenROAD (the sign-off analysis)  27.5 mV      13.8 mV
The layout tool's analysis        13.7 mV      13.7 mV
================================  ===========  ===========

The analysis that the sign-off command runs draws a block's whole current
at the middle of its pin shapes, so the same block reads twice the drop
when it is one instance. In the top, where a bank's 107 mA all leave at
one row of 21 thin straps, the figure is the drop of that row rather than
of the grid. The layout tool's analysis spreads a block's current over its pin
shapes. This is a fault of the sign-off check's model of a hardened
partition, and the pending list carries it as a ``tool:`` row.

The flat drop check
-------------------

``make flat-ir`` stands in for the top's drop check. It assembles a flat
DEF of the top (``checks/flat_power_def.py``): every partition copy's
cells and supply wires, moved and mirrored as the copy is placed, the top's
own cells and grid, and the feed points of the top's sign-off
configuration as the supply pins (squares as wide as the M9 strap). Every
cell draws the power that its level's sign-off run reports for it, with
the specification's macro figures added as sign-off adds them, 341.5 mW
in all. The layers take the sign-off analysis' sheet and cut resistances
(``checks/flat_ir.py ohms``). Each partition is also solved alone, fed
over its M5 supply pins as its own sign-off run feeds it. The check then
holds:

* every cell at most 3.0% below its rail (the requirement's limit),
* the top's own cells within its 2.0% share,
* at each partition copy, the top's part: a cell's flat drop less its drop
  in the partition's own analysis, at most 2.0%. By superposition this is
  a weighted mean of the drops at the partition's supply pins, so it
  never reads more than the top's drop at those pins.

The check fails on a missing, empty or short voltage file, on a cell
without a voltage, and on any limit. Its selftest moves one bank cell
25 mV lower and cuts the VSS file in half, and the check fails on both.
Run on top C's grid it failed on the real layout too:

.. code-block:: text

   VDD cells of u_bank0: 25.36 mV, 3.623% against 3.0% at (57.18, 19.49) u_bank0/u_payload_store.g_sram[1].u_sram.u_macro FAIL
   VSS cells of u_bank0: 24.82 mV, 3.546% against 3.0% at (57.18, 19.10) u_bank0/u_payload_store.g_sram[1].u_sram.u_macro FAIL
   flat_ir: FAIL

The worst cells are the banks' payload SRAMs at y = 19.5 um, 15 um from
the nearest feed row, and most of the drop lies in M9 between feed points
40 um apart. M9 is the only layer that carries current north and south
over the partitions, and it held one 1.6 um strap of each supply every
20 um.

The grid change
---------------

Nothing but supply wires lies on M8 and M9, so M9 straps can be added to
the routed top without moving a signal wire. ``flow/top_grid_straps.tcl``
is a stage between the top's ECO and its final stage: it adds straps east
of each existing M9 strap, with the grid's own M8 to M9 via at every M8
strap of the net. ``flow/lupine_iob/power_sources.py`` then writes the
feed points from the final DEF, one every 40 um along each M9 strap, as
before. The attempts, all judged by the flat drop check with the
partitions unchanged:

======================================  ==========  ==========  ===========
Top grid (M9 per 20 um, each supply)    Flat worst  Top's part  Top's cells
======================================  ==========  ==========  ===========
top C: one 1.6 um strap                 3.66%       3.22%       1.61%
a second 1.6 um strap                   2.78%       2.35%       1.17%
a second strap, 3.2 um wide             2.46%       2.03%       1.03%
two more straps, 1.92 um wide           2.38%       1.95%       0.96%
======================================  ==========  ==========  ===========

Figures are the worse of VDD and VSS, except the top's part in the first
three rows, which is VDD's alone. The 3.2 um strap breaks the kit's
2 um maximum width of M9 (M9.W.5 in the DRC deck), so it was dropped
without a sign-off run. The last row is the build: each supply now has a
1.6 um strap and two 1.92 um straps every 20 um, at least 1.24 um apart,
and 412 VDD and 416 VSS feed points. The engine reads 0.39% flat.

The sign-off command's drop check on the new grid (``--only ir``) reads
VDD 4.81% and VSS 4.84%, 33.7 mV at bank 3's centre row, against 7.90%
and 8.06% on top C: still each bank's current drawn at one row, now into a
grid with three times the M9.

The sign-off command's own solver, run on the flat DEF of the second row,
read 2.02% worst where the layout tool's read 2.78%. The check keeps the
layout tool's figure, the higher.

The top's flow timing is unchanged by the straps: the final stage reads
+2.9 ps of setup and +10.5 ps of hold, and the flat check gives register
setup +2.8 ps, boundary setup +1.4 ps and hold +9.3 ps. The top's netlist
is the one of top C.

What is open
------------

* The top's part at the banks' payload SRAMs is 1.95% against 2.0%, the
  thinnest margin of the build, and it is a lower bound on the drop at the
  banks' pins there.
* The SRAMs have no power grid of their own in the views, so the analysis
  draws each SRAM's current from its pin shapes, as it draws a partition's.

The drop check tried again in signoff 1.6d
-------------------------------------------

The drop check of signoff 1.6d was run on the top's routed layout of the
build of commit 60c0024 (the same design as the release build), at first
with ``--only ir`` before any partition's whole run existed:

.. code-block:: text

   PASS  ir  2 of 2 items passed, 328 s
     drop/VDD: 0.52171 % (at most 2), 3.65 mV at htree_near_u_bank1_delay0 (148.23, 77.49)
     drop/VSS: 0.73357 % (at most 2), 5.13 mV at u_mesh0.u_request.skid_data[255]$_DFFE_PP_
     note: nothing fails under the pending row lupine_iob:ir in signoff 1.6d: remove the row if its fault is mended

That pass judged the top's own cells alone: the analysis's power list gave
every partition instance 0.0 W (total power 13.7 mW, the top's own), since
a hardened block's power defaults to its own whole run's and there was
none. Partition runs of the power check alone (``--only power``) did not
change that. With the partitions' powers of their own runs written into a
scratch configuration outside the repository (74.968 mW a bank, 27.957 mW
the engine, as their power checks gave), the same check read:

.. code-block:: text

   FAIL  ir  0 of 2 items passed, 330 s
     fail drop/VDD: 4.8074 % (at most 2), 33.7 mV at u_bank3 (633.12, 61.416)
     fail drop/VSS: 4.8394 % (at most 2), 33.9 mV at u_bank3 (633.312, 61.419)

These are the figures of the earlier version, at the same node, the bank's
centre row; the partitions' current is still drawn at one row. The tool row
stays, and the flat drop check still stands in. The pass without the
partitions' power is no sign-off figure: a drop check run before the
partitions' whole runs judges the top's cells alone and says nothing of it.
