Lupine-IOB integration notes
============================

Lupine-IOB reaches the chip as one hard block, ``lupine_iob``, built in two
levels. Four slot bank partitions and one issue engine partition stand in a
row under the top, which holds the mesh adapters, the stations between the
banks and the engine, the register port, the clock tree and the power grid.
The ports, their protocols and the registers are given in the Lupine-IOB
interface, and the design itself in the Lupine-IOB specification.

The block is not signed off. The bank's whole sign-off run on its current
layout ended SIGNOFF PASS, and the engine's and the top's ended SIGNOFF
OPEN with only the rows of the sign-off pending list failing (see
`Estimates and open items`_). Every figure below names the run that made
it. A level's "whole run" is its last whole sign-off run, on the layout
that the hand-off holds. The "flat check" is ``make top-checks``, the
project's own flat timing of every level's final netlist and parasitics,
run on the top as it was built before its ECO's setup repair, which has the
same clock tree.

Hand-off views
--------------

``make handoff`` collects the views of one build into ``build/handoff/``,
with one folder for each level. It only copies what the last build of each
level wrote, and adds the manifest.

=================  ========================================  =====================================
View               Files                                     Levels
=================  ========================================  =====================================
GDS                ``LEVEL.gds``                             Every level. The top's holds the
                                                             partitions as empty cells
Assembled GDS      ``lupine_iob_assembled.gds``              The top, with the partitions' GDS
                                                             merged in
LEF abstract       ``LEVEL.lef``                             Each partition
Liberty            ``LEVEL_ss.lib``, ``_tt``, ``_ff``        Each partition
Netlist            ``LEVEL.v``                               Every level
DEF                ``LEVEL.def``                             Every level, routed and filled
SPEF               ``LEVEL_ss.spef``, ``_tt``, ``_ff``       Every level
SDC                ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   Every level
=================  ========================================  =====================================

The manifest (``MANIFEST``, and ``MANIFEST.json`` for scripts) lists every
file with its size and sha256 and the file that it was copied from. It
records the git commit, whether the tree was dirty and which files were,
and the layout's pinned thread count (4). For each level it also records
the thread count in the final stage's stamp, the RTL, constraints and flow
scripts that have changed since the level was synthesized and laid out,
and the verdict of the level's last sign-off run with the files that run
judged.

The partition abstracts and Liberty views are the ones the top was built
on. The target checks this against the sha256 that the top's final stage
recorded for them, and fails on any difference. It also fails on a view
that is missing, empty or cut short, on a view older than the file it is
made from, and on a level whose final stage ran on another thread count
than the pinned one. Like any other make target, it first rebuilds a
final view that is missing or out of date. A stage is redone when the
content of its inputs changes, so ``make handoff`` on a checkout whose
flow differs from the build's rebuilds the layout before it collects.

The kit has one set of extraction rules for every corner, so each level
has a single extraction. Its SS, TT and FF files are that extraction under
three names (hard links, with one sha256 in the manifest), and the corners
differ only through the Liberty views. Each Liberty view of a partition
was written in a session of its own, with the partition's functional SDC
less its driving-cell line, because a driver there would be counted into
every arc of the view.

Every SDC sources the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets each port
delay against the mean clock arrival at the level's own registers. A timer
without that file must name a reference pin itself (see
`Clock at the chip`_ for the arrivals). The netlists leave out filler and
tap cells and have no supply nets. There is no abstract or timing view of
the top itself, so the chip reads its DEF, netlist and SPEF, or its
partitions' views.

Outline and partitions
----------------------

The block is a strip between the core mesh to the north and the I/O
fabric to the south. The partitions stand in one row, 2.016 um above the
south edge. Banks 2 and 3 are the same layout placed mirrored (``FN``), so
that every bank's bus faces the engine. A band about 8 um high along the
north edge holds the mesh adapters, the partitions' reset flops and the
clock tree. The channels between the partitions are 11.976 um wide, and
the two next to the engine hold the stations (Lupine-IOB specification,
Floorplan).

.. include:: generated/outline.rst

Pins
----

Every mesh port's pins are on M5 on the north edge, straight above the
bank that serves it, and the fabric port's are on M5 on the south edge,
below the engine. The register port, ``reg_clk``, both resets and the test
ports are on M6 at the west end, and ``clk`` is on M7 at the midpoint of
the north edge. The table below is generated from the top's final DEF by
``flow/integration_tables.py`` (``make integration-tables``).

.. include:: generated/pins.rst

The chip's grid connects to the top's M9 straps (35 for each net, 1.6 um
wide, at a 20 um pitch for each net). The small M1, M2 and M8 shapes of
the supply pins are the ends of the top's rails and M8 straps at the west
and east edges. The top's signals use M1 to M7, and M8 and M9 carry its
grid (Lupine-IOB specification, Layers and power).

Top port budgets
----------------

Every budget counts from the mean clock arrival at the top's own
registers, as `Clock at the chip`_ gives it, and every minimum delay is
zero. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF. The
mesh, fabric and register budgets are the specification's I/O budgets, and
the shift budgets give the tester 40% of the 10 ns period each way, leaving
6 ns for the wire from the west end to the farthest chain (Lupine-IOB
specification, Top-level ports).

================================  ===========  ===========================  =====================
Ports                             Clock        ``func``, in / out           ``shift``, in / out
================================  ===========  ===========================  =====================
Mesh, each port                   ``clk``      375 / 333 ps                 4,000 / 4,000 ps
Fabric                            ``clk``      417 / 417 ps                 4,000 / 4,000 ps
Register port                     ``reg_clk``  1,600 / 1,600 ps             4,000 / 4,000 ps
``scan_in``, ``scan_out`` [32:0]  ``clk``      375 / 333 ps, hold only      4,000 / 4,000 ps
``scan_in``, ``scan_out`` [33]    ``reg_clk``  1,600 / 1,600 ps, hold only  4,000 / 4,000 ps
``rst_n``                         ``clk``      833 ps, no hold              4,000 ps
``reg_rst_n``                     ``reg_clk``  833 ps, no hold              4,000 ps
``scan_en``, ``test_mode``                     held at 0                    held at 1
================================  ===========  ===========================  =====================

In ``func`` the scan ports keep a budget but have no setup check, because
``scan_en`` is held low there, so no flop loads a scan input and nothing
samples ``scan_out``. Their setup is checked in ``shift`` and their hold in
both modes. The resets are asynchronous, so each has a maximum delay of
one ``clk`` period to its synchronizers and no hold check. The register
handshake between ``reg_clk`` and ``clk`` is bounded by one ``clk`` period
with no hold check (Lupine-IOB specification, Register crossing).

Partitions
----------

Both partitions are hardened once and placed as blocks under the top.
Every partition port is registered inside the partition next to its pin,
and every ready or credit output comes straight from a flop. ``rst_n`` of
a partition is a synchronous, active-low reset that the top drives from a
flop. Each partition declares its scan ports in its RTL, and its
``scan_out`` bits are driven from the stitched chains after placement.

Slot bank (``slot_bank``, parameter ``SLOTS``, default 128)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ==============================================
Port                    Dir    Width  Description
======================  =====  =====  ==============================================
``clk``                 in     1      Main clock
``rst_n``               in     1      Synchronous reset, active low
``scan_en``             in     1      Scan shift enable (clock gate test enable)
``test_mode``           in     1      Test mode
``scan_in``             in     6      Chain inputs
``scan_out``            out    6      Chain outputs
``mesh_req_valid``      in     1      Mesh request, as at the top's mesh port
``mesh_req_ready``      out    1
``mesh_req_data``       in     256
``mesh_req_addr``       in     52
``mesh_req_core``       in     6
``mesh_req_last``       in     1
``mesh_rsp_valid``      out    1      Mesh response, as at the top's mesh port
``mesh_rsp_ready``      in     1
``mesh_rsp_core``       out    6
``mesh_rsp_status``     out    16
``iss_valid``           out    1      One beat of a write toward the engine
``iss_data``            out    256    Payload bytes 0 to 31, then 32 to 63
``iss_addr``            out    52     Store address, on both beats
``iss_queue``           out    8      Queue index, on both beats
``iss_slot``            out    7      Slot number, on both beats
``iss_reject``          out    1      Store outside the window, on both beats
``iss_last``            out    1      High on the second beat
``iss_credit``          in     1      One engine ingress beat freed
``cpl_valid``           in     1      Completion toward the bank
``cpl_slot``            in     7      Slot number
``cpl_code``            in     2      0 accept, 1 retry, 2 queue disabled,
                                      3 outside the window
``cfg_window``          in     32     ``WINDOW`` register
``cfg_retry_limit``     in     4      ``RETRY[3:0]``
``cfg_backoff``         in     8      ``RETRY[15:8]``
``evt_tail_drop``       out    1      Pulse: a lone second beat was dropped
======================  =====  =====  ==============================================

The bank sends the two beats of a write in consecutive cycles, and starts a
write only while it holds two credits. It holds 8 credits after reset, the
depth of its ingress buffer in the engine. Completions are never refused.

Issue engine (``issue_engine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  =====  =====  =========================================
Port                         Dir    Width  Description
===========================  =====  =====  =========================================
``clk``                      in     1      Main clock
``rst_n``                    in     1      Synchronous reset, active low
``scan_en``                  in     1      Scan shift enable
``test_mode``                in     1      Test mode
``scan_in``                  in     7      Chain inputs
``scan_out``                 out    7      Chain outputs
``bankN_iss_*`` (N = 0..3)   in            ``valid``, ``data[255:0]``,
                                           ``addr[51:0]``, ``queue[7:0]``,
                                           ``slot[6:0]``, ``reject``, ``last``:
                                           the bank's ``iss_*`` after one station
``bankN_iss_credit``         out    1      Toward bank N
``bankN_cpl_valid``          out    1      Toward bank N
``bankN_cpl_slot``           out    7
``bankN_cpl_code``           out    2
``fab_*``                    both          The top's fabric port, unchanged
``ctx_req_valid``            in     1      Register access to queue state, held
                                           until ``ctx_rsp_valid`` and then low
                                           for at least one cycle
``ctx_req_write``            in     1      High for a write
``ctx_req_sel``              in     2      0 context, 1 ``QCTL[q]``, 2 ``QCTL_ALL``
``ctx_req_queue``            in     8      Queue index q
``ctx_req_wdata``            in     64     Context, or ``QCTL`` in bits ``[7:0]``
``ctx_rsp_valid``            out    1      One-cycle pulse: access done
``ctx_rsp_rdata``            out    64     Read data with ``ctx_rsp_valid``
``cfg_age_period``           in     16     ``BATCH[15:0]``
``evt_accept``               out    1      Pulse: a write was accepted
``evt_retry``                out    1      Pulse: a retry completion
``evt_doorbell``             out    1      Pulse: a doorbell was sent
``evt_cpl_drop``             out    1      Pulse: a completion was dropped
``evt_reject``               out    1      Pulse: a store ended with result 2 or 3
===========================  =====  =====  =========================================

Stations
~~~~~~~~

The top puts exactly one register stage on every signal between a bank and
the engine, in each direction, in the station channel next to the engine.
A station has no enable and no reset other than the valid and credit bits,
which reset to zero.

The top also puts one register stage on each direction of the engine's
``ctx_*`` port, and on each partition's ``cfg_*`` inputs and ``evt_*``
outputs, because the control registers sit far from the far partitions.
These stages are not fenced.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Because every port is registered next to its pin and every top path
between partitions goes through a top register, a path across a boundary
is one partition segment and one top segment. We split the 833 ps period
so that a partition output leaves its pin by 333 ps after the partition's
mean clock arrival, and an input may arrive as late as 500 ps. The top
then has 500 ps for its own segment, which covers the longest hop, about
155 um of M6 from an outer bank over the inner bank to its station (about
65 ps at SS, an estimate from the kit's Liberty and the layers' resistance
and capacitance in the Lupine-IOB specification, Partition port budgets).

=========================  ==========================  =========================
Partition ports            ``func``                    ``shift``
=========================  ==========================  =========================
Inputs other than ``clk``  500 ps max, 0 min           6,000 ps max, 0 min
Outputs                    500 ps max, 0 min           6,000 ps max, 0 min
=========================  ==========================  =========================

The delays count from the mean clock arrival at the partition's own
registers, with a ``BUFx4_ASAP7_75t_R`` driver and 5 fF as at the top's
ports. ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in
``shift``.

In the flat check every boundary hold path met, the worst by 26.7 ps at FF
into the engine. Setup at SS missed by 35.9 ps on 10 paths into the
engine, by 22.5 ps on 67 paths out of it and by 24.0 ps on one path into
bank 1. The top's ECO has repaired setup since, and the flat check has not
been run on it again.

Partition views
~~~~~~~~~~~~~~~

The top is built on each partition's routed views: the LEF abstract and
one Liberty file per corner, written as under `Hand-off views`_. Both
partitions are built to nearly the same clock insertion inside, so that the
H-tree can balance its taps to them. The mean arrival at the registers
from the partition's clock pin is 338.4 ps in the bank and 348.7 ps in the
engine at SS, 244.2 and 254.8 ps at TT, and 190.2 and 201.1 ps at FF (each
partition's whole run).

Clock at the chip
-----------------

``clk`` enters at the midpoint of the north edge (x = 347.088 um, on M7).
A scripted H-tree in the north band runs one branch from there to each
partition's clock pin, which is the tap at the midpoint of that partition's
north edge. Every branch has four stages of ``BUFx12f_ASAP7_75t_R`` and, as
near as it can, the stage length of the longest branch (71.1 um, to bank
3). The nets run on M6 and M7 at double width and spacing. The engine's
branch, 9 um long as the crow flies, zigzags along the band to carry the
same cells and wire. After routing, the top's tap tuning swapped 20 stages
of the latest branches to a faster Vt, which leaves stages 0 to 2 of banks
0 and 1, stage 0 of banks 2 and 3 and of the engine in SLVT, and stage 1 of
banks 2 and 3 in LVT (the tuning list of the current top). The top's own
registers hang on sub-taps in zones (each mesh adapter, each station
channel and the free registers nearest each tap), each balanced with delay
buffers to its partition's flops (Lupine-IOB specification, Clock tree).

========  =========  ==================  ==================  ====================
Tap       x (um)     SS, flat check      FF, flat check      Top's final stage,
                                                             late / early
========  =========  ==================  ==================  ====================
u_bank0   80.700     203.5 ps            137.4 ps            237.9 / 143.9 ps
u_bank1   206.076    193.8 ps            127.9 ps            207.1 / 118.0 ps
u_engine  356.076    209.4 ps            126.5 ps            225.1 / 116.9 ps
u_bank2   506.076    215.1 ps            136.2 ps            233.5 / 128.1 ps
u_bank3   631.452    213.5 ps            135.6 ps            229.5 / 125.9 ps
Spread               21.3 ps (limit 20)  10.9 ps             30.8 / 27.1 ps
========  =========  ==================  ==================  ====================

The last column comes from the final stage of the current top, with the
5% derates and the partitions read as their Liberty views, late at SS and
early at FF. The flat check reads the full netlists and parasitics of
every level. The flat check at SS and the final stage miss the
specification's 20 ps, and the flat check at FF meets it.

Insertion from the ``clk`` pin to the flops, from the flat check:

============  ======  ===================  ===================
Level         Flops   SS, least to most    FF, least to most
============  ======  ===================  ===================
Top           5,092   462.4 to 550.1 ps    265.0 to 316.3 ps
``u_bank0``   9,086   522.4 to 564.7 ps    317.7 to 343.1 ps
``u_bank1``   9,086   512.7 to 555.0 ps    308.2 to 333.6 ps
``u_engine``  20,880  536.3 to 610.4 ps    315.3 to 359.5 ps
``u_bank2``   9,086   533.9 to 576.2 ps    316.4 to 341.7 ps
``u_bank3``   9,086   533.0 to 575.3 ps    316.3 to 341.6 ps
Flat          62,316  462.4 to 610.4 ps    265.0 to 359.5 ps
============  ======  ===================  ===================

The insertion meets the specification's 650 ps. The flat skew is 148.0 ps
at SS against 120 ps, and 94.5 ps at FF.

The port budgets assume that the chip clocks its own registers at the mesh
and fabric ports at the mean arrival of the top's registers. That arrival
is 511.9 ps after the edge reaches the ``clk`` pin at SS, 377.6 ps at TT
and 301.1 ps at FF (top's whole run). The chip's tree must therefore bring
the edge to the ``clk`` pin that much ahead of its own port registers, or
the difference comes out of the budgets. Note that the fabric port is
registered inside the engine, whose flops arrive about 50 ps after the
top's mean at SS (555.0 ps against 505.6 ps in the flat check).

``reg_clk`` enters on M6 at the west end and clocks only the register
front end, on its own local tree. Its registers see the edge 142.4 ps
after the pin at SS, 104.0 ps at TT and 82.4 ps at FF (top's whole run).
It is asynchronous to ``clk``. In ``shift`` both clocks run at 10 ns
through the same pins, with no path between them, because every chain
stays in one domain.

Power
-----

The top's grid runs on M8 and M9 over the whole strip and reaches the
partitions' M5 straps with via stacks. For analysis the chip grid feeds it
at 140 points for each net, one every 40 um along each M9 strap (y =
4.53, 44.53, 84.53 and 124.53 um, and x = 4.0 + 20k um for VSS and
7.2 + 20k um for VDD, k = 0 to 34). ``flow/lupine_iob/power_sources.py``
writes these points from the top's DEF into its sign-off configuration. A partition's own analysis
feeds it at its M5 supply pins (21 for each net in the bank and 30 in the
engine, whole runs).

The specification's 3% static drop per rail is shared out because the
levels' drops add: 1.0% inside each partition and 2.0% in the top, from
its feed points to the partitions' supply pins.

================  =====  ==================  ==================  ==================
Level             Share  VDD                 VSS                 Run
================  =====  ==================  ==================  ==================
``slot_bank``     1.0%   0.373% (2.61 mV)    0.353% (2.47 mV)    bank's whole run
``issue_engine``  1.0%   0.252% (1.77 mV)    0.225% (1.57 mV)    engine's whole run
``lupine_iob``    2.0%   0.644% (4.51 mV)    1.045% (7.32 mV)    top's whole run
================  =====  ==================  ==================  ==================

The top's figure does not yet hold the partitions' current. Its whole run
came before the partitions' whole runs and counted every partition at
0 mW (the run's power report), so its drop is that of the top's own cells.
It must be run again on the partitions' power before the shares can be
added up.

Power is taken at TT over the workload run's measured window, where
``clk`` runs at 833 ps. Each SRAM draws its Liberty power at the run's
activity plus the specification's figure for analysis (1.2 mW for each
two-port and 0.9 mW for each single-port macro), which the partitions'
sign-off limits add to every instance. In the bank that is 56.2 mW by
Liberty and 10.5 mW added, and in the engine 3.4 mW and 0.9 mW, so the
SRAM figures are above the specification's and rest on the typical-only
macro views.

==============================  ==========  ===========  ====================
Level                           Power       SRAMs in it  Run
==============================  ==========  ===========  ====================
``slot_bank``, each             75.0 mW     66.7 mW      bank's whole run
``issue_engine``                28.4 mW     4.3 mW       engine's whole run
``lupine_iob``, own cells       15.0 mW     none         top's whole run
Block                           343.5 mW    271.0 mW     sum of the above
==============================  ==========  ===========  ====================

The block's sum takes every bank at the bank run's figure. The activity
comes from a run without cell delays, so glitch power is left out.

Resets and test
---------------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each passes a
two-flop synchronizer in its domain, so a domain is held in reset at once
and released two edges after its pin rises. A pulse of any length holds a
domain in reset for at least two cycles, and ``clk`` must run while
``rst_n`` is low. The top drives each partition's ``rst_n`` from a flop in
the north band, and the partition registers it at its pin, so the
partitions leave reset two cycles after the top's own logic (Lupine-IOB
specification, Resets).

=============  ====================================================  ========================
Reset          What it resets                                        Synchronizers
=============  ====================================================  ========================
``rst_n``      Every ``clk`` flop of the top and, two cycles later,  one on ``clk``, one on
               the partitions. Also the register front end on        ``reg_clk``
               ``reg_clk``, which then flushes the crossing
``reg_rst_n``  The register front end alone                          one on ``reg_clk``
=============  ====================================================  ========================

What each reset alone does at the ports is given in the Lupine-IOB
interface, Resets. In short, from the second ``clk`` edge after ``rst_n``
falls until the logic behind each port has left reset, the mesh ports hold
request ready and response valid low, ``fab_link`` is low and ``reg_ack``
is low. No status is given for stores that the reset cut. When
``fab_link`` rises the bridge holds no credit, and the fabric must return
its full depth. A ``reg_rst_n`` alone abandons the register access in
flight, keeps every register, and holds ``reg_ack`` low, and the first
access after it is done exactly once with its own data.

``test_mode`` bypasses both reset synchronizers, so that the tester drives
the reset pins straight to the flops. ``scan_en`` is the shift enable of
every scan flop and the test enable of every clock gate, so every clock
runs during shift. Both are held low in functional mode. The scan is full
scan with muxed flops, and a chain stays in one clock domain and one
partition. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains
and their lengths below are generated from each level's scan chain report
by ``flow/integration_tables.py``.

.. include:: generated/scan_chains.rst

The kit's scan flop has only an inverted output, so every stage inverts,
and a chain of odd length returns the complement of what was shifted in.
The scan shift check shifted a pattern through all 34 chains of the final
netlists and passed on each (``make scan-shift``, current layouts).

Spare cells and ECOs
--------------------

The placement stage adds spare cells for metal-only changes
(``flow/common/spares.tcl``), after the scan chains are stitched, so no
spare is on a chain. They come in clusters of eight cells:
``TIELOx1_ASAP7_75t_R`` and one each of ``INVx2``, ``BUFx4``, ``NAND2x1``,
``NOR2x1``, ``AO22x1``, ``AOI22x1`` and ``SDFHx1`` (all RVT). The cluster's
tie cell holds every input of its cells low, the clock pin of the flop too.
The clusters are spread evenly over the free rows, clear of macros,
partitions and fences. Cells are named ``spare_C_CELL`` (for example
``spare_3_nand2x1``) and the tie net ``spare_C_low``. Every spare is
dont_touch except the flop, because the tree builder stops on a dont_touch
flop.

The cluster counts are set in each level's layout settings:

====================  ========  =====
Level                 Clusters  Cells
====================  ========  =====
``slot_bank``, each   12        96
``issue_engine``      16        128
``lupine_iob``        24        192
====================  ========  =====

The stage writes each level's count, area and cluster positions to
``build/LEVEL/reports/spares.rpt``. The build in the hand-off predates
the spare cells and holds none. The next build of every level will have
them.

An ECO never changes the frozen build. Its RTL, scripts and constraints
stay as they are, so that ``make`` keeps rebuilding the same database. An
ECO is made like this:

#. Its script works on a copy of the frozen level's final database and
   writes its own final database, DEF, netlist, parasitics and GDS in a
   build folder of its own. A metal-only change takes the nearest spares:
   it moves their inputs from the tie net to the logic, connects their
   outputs, and routes only the changed nets again before fill.
#. An RTL or testbench change goes in as a patch in ``eco/``, which make
   applies to a copy of the sources, never to ``rtl/`` or ``tb/``. The
   copy is synthesized again, and that netlist is what the ECO's logic is
   proved against.
#. The ECO has its own sign-off configuration. It includes the same
   limits file as the frozen level, names the ECO's files, and has a
   ``[frozen]`` table whose start is the frozen build's final database and
   which keeps what the change must leave alone (for a metal-only change,
   the cells and their places, the ports, the pins and the outline). The
   spares that the change takes are listed under its exceptions with the
   reason. It also carries the ECO's own targets.
#. The ECO's make rules start from the frozen build's final database, so
   ``make signoff`` rebuilds the frozen build first, then the ECO on it,
   and runs both sign-offs.

A spare flop's clock pin is tied low. An ECO that uses one connects it to
the nearest leaf of the clock tree, which the ``[frozen]`` clock tree item
counts as a change, so the flop goes under the exceptions too. No ECO has
been made on Lupine-IOB yet.

Estimates and open items
------------------------

These figures rest on estimates:

* every timing figure that includes an SRAM path, because the macros have
  only a typical view, derated by 10% each way,
* the top's own sign-off timing, which reads the partitions as their
  Liberty views (the flat check reads their netlists and parasitics),
* the SRAMs' power and, from it, the static drop, which take the macros'
  Liberty power plus the specification's figure,
* the top's static drop, which leaves out the partitions' current,
* the partition budget's hop estimate under `Partition port budgets`_.

These are open, each with its figure in the sign-off pending list:

* Top setup at SS, -39.5 ps on 37 of 13,096 endpoints (the control
  registers' counters into their read data, and mesh inputs), and the
  engine view's minimum period, -0.25 ps (top's whole run).
* Slew, 375 pins over 320 ps at SS in the top (worst 547 ps, on the
  stations' scan enables), and one pin in the engine at 415 ps (whole
  runs).
* Port register skew, 50.5 ps against 41.65 ps on mesh adapter 1's
  registers in the top, and 54.3 ps on five registers in the engine
  (whole runs).
* DRC of the top grid's via stacks from M5 to M8 (M6.W.2, 672 markers,
  and V7.M7.EN.1, 77 markers, top's whole run).
* The top's levels check, which accepted neither partition because the
  top's whole run came before theirs.
* Flat setup, -68.4 ps at SS on register paths, and -35.9 ps on port paths
  into the engine, with the mesh 1 response outputs 9.4 ps short of hold at
  FF (flat check).
* Flat clock: the engine's skew of 74.1 ps against 60 ps, the flat skew of
  148.0 ps against 120 ps and the tap spread of 21.3 ps against 20 ps, all
  at SS (flat check).
