Lupine-IOB integration notes
============================

Lupine-IOB reaches the chip as one hard block, ``lupine_iob``, built in two
levels. Four slot bank partitions and one issue engine partition stand in a
row under the top, which holds the mesh adapters, the stations between the
banks and the engine, the register port, the clock tree and the power grid.
The ports, their protocols and the registers are given in the Lupine-IOB
interface, and the design itself in the Lupine-IOB specification.

The block is not signed off as a whole. The build that ``make handoff``
hands off is |build| (release 1.2, with its final DEFs under `Hand-off
views`_), and its runs are in the release 1.2 record in ``runs/``. The
figures below come from that build, and each names the run that made it.
The "flat check" is ``make top-checks``, the project's own flat timing of
every level's final netlist and parasitics, and a level's "whole run" is
its whole sign-off run (``make signoff-LEVEL``), both made on that build.

The outline, pin, boundary, clock, cell and spare tables are generated
from the build's reports and whole runs by ``flow/integration_tables.py``
(``make integration-tables``). Where a source is missing, cut short,
older than the layout it describes or a run of another layout, the
table's place holds the reason instead, and the target fails.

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

These notes describe the build below. Its final DEFs are given by the
first digits of the sha256 that the manifest lists for each ``LEVEL.def``.

.. include:: generated/build.rst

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

The chip's grid connects to the top's M9 straps, three of each net in
every 20 um: one 1.6 um wide and two 1.92 um wide (103 for VDD and 104 for
VSS). The small M1, M2 and M8 shapes of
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
``iss_addr``            out    12     Page offset of the store address (its
                                      bits 11:0), on both beats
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
``scan_in``                  in     7      Chain inputs
``scan_out``                 out    7      Chain outputs
``bankN_iss_*`` (N = 0..3)   in            ``valid``, ``data[255:0]``,
                                           ``addr[11:0]``, ``queue[7:0]``,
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
ports. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.

The flat check times every path across a boundary through the full
netlists and parasitics of both levels, at both corners in both modes.
The table gives the worst slack of each partition's inputs and outputs in
``func``, setup at SS and hold at FF, where each is worst.

.. include:: generated/boundary.rst

Partition views
~~~~~~~~~~~~~~~

The top is built on each partition's routed views: the LEF abstract and
one Liberty file per corner, written as under `Hand-off views`_. Both
partitions are built to nearly the same clock insertion inside, so that the
H-tree can balance its taps to them. Each partition keeps 5 ps of setup
and 8 ps of hold slack in its own sign-off for the top and the flat run
(Lupine-IOB specification, Partition margins). The table gives each
partition's whole run: the mean clock arrival at its registers after its
clock pin in ``func`` at each corner, and its worst setup and hold slack
over both modes and every corner, with the corner where it falls.

.. include:: generated/partition_arrivals.rst

The flat check, which drives each clock pin from its H-tree branch, gives
the mean from each tap to its partition's registers in the last column of
the tap table under `Clock at the chip`_.

Clock at the chip
-----------------

``clk`` enters on M7 at the middle of the north edge (its x is in the pin
table). A scripted H-tree in the north band runs one branch from there to
each partition's clock pin, the branch's tap, near the middle of that
partition's north edge. Every branch has five ``BUFx12f_ASAP7_75t_R``
buffers, the first at the ``clk`` pin and one at the end of each of four
stages, and every stage takes, as near as it can, a quarter of the longest
branch. The nets run on M6 and M7 at double width and spacing. The
engine's branch, short as the crow flies, zigzags along the band to carry
the same cells and wire. After routing, the top's tap tuning moves buffers
of the latest branches to a faster Vt. The top's own registers hang on
sub-taps in zones (each mesh adapter, each station channel and the free
registers nearest each tap), each balanced with delay buffers to its
partition's flops (Lupine-IOB specification, Clock tree).

The branches, as the clock tree stage built them and the tuning left them:

.. include:: generated/taps.rst

The top's final stage times the taps with the 5% derates and the
partitions read as their Liberty views, late at SS and early at FF. The
flat check reads the full netlists and parasitics of every level.

Insertion from the ``clk`` pin to the flops, and the skew inside each
level, in the flat check:

.. include:: generated/insertion.rst

The port budgets assume that the chip clocks its own registers at the mesh
and fabric ports at the mean arrival of the top's registers. The fabric
port is registered inside the engine, whose flops arrive close to the
top's own (the mean columns of the table above). ``reg_clk`` enters on M6
at the west end and clocks only the register front end, on its own local
tree. The top's whole run gives the mean arrival at each clock's registers
after the edge reaches its pin:

.. include:: generated/clock_arrivals.rst

The chip's tree must therefore bring the edge to the ``clk`` pin that much
ahead of its own port registers, or the difference comes out of the
budgets, and likewise for ``reg_clk``. The two clocks are asynchronous. In
``shift`` both run at 10 ns through the same pins, with no path between
them, because every chain stays in one domain.

Power
-----

The top's grid runs on M8 and M9 over the whole strip and reaches the
partitions' M5 straps with via stacks. For analysis the chip grid feeds it
at 412 points on VDD and 416 on VSS, one every 40 um along each M9 strap
(y = 4.53, 44.53, 84.53 and 124.53 um, and x = 7.2, 13.4 and 19.8 + 20k um
for VDD and 4.0, 10.2 and 16.6 + 20k um for VSS).
``flow/lupine_iob/power_sources.py`` writes these points from the top's
final DEF into its sign-off configuration. A partition's own analysis feeds
it at its M5 supply pins, 21 for each net in the bank and 30 in the engine.

The specification's 3% static drop per rail is shared out because the
levels' drops add: 1.0% inside each partition and 2.0% in the top, from
its feed points to the partitions' supply pins. The top's own sign-off
check draws each partition's whole current at one row of its straps, so
the flat drop check (``make flat-ir``) also solves the assembled layout
with every cell at its level's reported power.

================  =====  ==============================  ==============================
Level             Share  VDD                             VSS
================  =====  ==============================  ==============================
``slot_bank``     1.0%   0.196% (1.37 mV)                0.193% (1.35 mV)
``issue_engine``  1.0%   0.358% (2.51 mV)                0.301% (2.11 mV)
``lupine_iob``    2.0%   1.620% (11.34 mV)               1.655% (11.59 mV)
Top's part, flat  2.0%   0.514% at bank 1's SRAMs        0.513% at bank 1's SRAMs
Top's own, flat   2.0%   0.754% (5.28 mV)                1.056% (7.39 mV)
Flat, all levels  3.0%   0.754% (5.28 mV)                1.056% (7.39 mV)
================  =====  ==============================  ==============================

The partitions' and the top's rows come from their whole runs in this
build, and the flat rows from ``make flat-ir`` on the same build. The
top's part is a cell's flat drop less its drop in its partition's own
analysis, which never reads more than the drop at the partition's pins.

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
request ready and response valid low, from the third ``clk`` edge
``fab_link`` is low, and ``reg_ack`` is low from the moment either reset
falls, through the
``reg_clk`` reset synchronizers, which clear at once and gate it (from
power-up too). No status is given for stores that the reset cut. When
``fab_link`` rises the bridge holds no credit, and the fabric must return
its full depth. A ``reg_rst_n`` alone abandons the register access in
flight, keeps every register, and holds ``reg_ack`` low, and the first
access after it is done exactly once with its own data.

``test_mode`` bypasses the top's three reset synchronizers, so that the
tester drives the reset pins straight to the flops. It is no port of either
partition, which takes its reset from a flop of the top. ``scan_en`` is the shift enable of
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
netlists of this build, and passed on each (``make scan-shift``, part of
the flat check).

Cells and shares
----------------

The share check of the flat check counts every placed cell of each
level's final netlist, with the banks taken four times and the spare cells
left out.

.. include:: generated/shares.rst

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

The cluster counts are set in each level's layout settings. The stage
writes each level's count, area and cluster positions to
``build/LEVEL/reports/spares.rpt``, which gives for this build:

.. include:: generated/spares.rst

The hand-off of this build holds these spares.

An ECO never changes the frozen build. Its RTL, scripts and constraints
stay as they are, so that ``make`` keeps rebuilding the same database. An
ECO on release 1.2's databases is made like this:

#. Each changed level gets a recipe, ``eco/LEVEL.eco``, of spares to take
   and pins to move, with nets named as in the level's final database
   (``flow/eco_spares.tcl`` gives the two commands). Lines
   ``# endpoint PIN`` name the pins whose slack the ECO's timing report
   gives before and after. ``make eco-layout`` runs the ECO stage on a
   copy of each level's final database in ``build/eco/LEVEL``: it moves the
   spares' inputs from their tie net to the logic, connects their outputs,
   and routes only the changed nets again before fill. An ECO'd partition
   gets its own GDS and views, and the top's assembled GDS takes each
   partition's ECO'd GDS where it has one.
#. An RTL or testbench change goes in as ``eco/rtl.patch`` and
   ``eco/tb.patch``, which make applies to a copy of the sources in
   ``build/eco/src``, never to ``rtl/`` or ``tb/``. The copy is synthesized
   again, and ``make eco-equivalence`` proves each ECO'd netlist against it
   and proves that the release's netlist is not.
#. The ECO has its own sign-off configuration, ``signoff/LEVEL_eco.toml``
   with ``designs/LEVEL_eco.json``, the level's own with its source paths
   under ``build/eco/src`` and its files under ``build/eco/LEVEL``. It
   includes the same limits file as the frozen level and has a
   ``[frozen]`` table whose start is the frozen build's final DEF and
   which keeps what the change must leave alone (for a metal-only change,
   the cells and their places, the ports, the pins and the outline). The
   spares that the change takes are listed under its exceptions with the
   reason. It also carries the ECO's own targets (cells added, removed,
   resized and moved, nets routed again, and the partition margins).
#. ``make signoff`` rebuilds the frozen build first, then the ECO on it,
   and runs both sign-offs (``make signoff-eco``), partitions first.

Release 1.1's configurations at its commit are worked examples of all
three files.

A spare flop's clock pin is tied low. An ECO that uses one connects it to
the nearest leaf of the clock tree, which the ``[frozen]`` clock tree item
counts as a change, so the flop goes under the exceptions too.

Release 1.1 was the first ECO, made on release 1.0's databases (the
release 1.1 record in ``runs/``). Its RTL and testbench changes are part of
the sources since release 1.2, and its patches and recipes stay at its
commit. ``BATCH``
at 0 now turns the batch age off, and ``ID`` reads 0x4C490002. It took
four of the 704 spares and moved three pins of placed cells:

==================  ======  =====  ===========================================
Level               Spares  Pins   What
                            moved
==================  ======  =====  ===========================================
``issue_engine``    3       1      An INVx2 (cluster 1, by the period
                                   decrement at the west edge) gives
                                   ``period != 0``, a BUFx4 and an AO22x1
                                   (cluster 9, by the tick) carry it into the
                                   tick register's reset AND
``lupine_iob``      1       2      ``config_read[0]``'s OA211 drops ``hit_id``
                                   by a pin moved onto its B net, and an
                                   AO22x1 (cluster 15) adds it to
                                   ``config_read[1]``
==================  ======  =====  ===========================================

No cell was added, removed, moved or resized. The router took 17 nets of
the engine again on M1 to M5 and 5 of the top on M1 to M7. The engine's
tick path is now its worst at SS, with 27.9 ps of setup slack where it had
186.2 ps, and the engine's worst setup slack went from 36.5 ps to 27.9 ps
at SS in the ECO's timing sessions. Every other worst slack of the engine
and the top is unchanged to 0.3 ps. The flat check of the ECO'd build
passes with release 1.0's figures, but for the boundary setup of the
engine's outputs, which reads +40.9 ps against +1.4 ps because the port
budgets' reference register moved, not the paths (the release 1.1 record). The engine's LEF abstract is
unchanged, and its Liberty views differ in the last digits, so a chip
built on 1.0 takes the 1.1 views without a change of its floorplan. In release 1.1 the spares left were 700 cells. Release 1.2 was built
afresh from its RTL, so its 704 spares are all free.

Power and supply current
------------------------

Power is each level's whole run in this build at the workload's power
window (the testbench's sustained workload at 420 writes per 1,000
cycles), at the typical corner and 0.7 V, with extracted parasitics. The
supply current is that power over 0.7 V, and flows in on VDD and out on
VSS alike. The SRAM figures include the specification's stated 1.2 mW for
each two-port and 0.9 mW for each single-port macro, which the sign-off
command adds to their Liberty power. The activity comes from a run without
cell delays, so glitch power is left out.

==================  ===========  =============  ==============  ==============
Level               Copies       Power (mW)     Current (mA)    Release 1.1
==================  ===========  =============  ==============  ==============
``slot_bank``       4            25.733         36.8            74.968 mW
``issue_engine``    1            27.946         39.9            27.957 mW
Top's own cells     1            13.313         19.0            13.668 mW
``lupine_iob``      1            144.193        206.0           341.497 mW
==================  ===========  =============  ==============  ==============

A bank's SRAMs draw 17.8 mW of its 25.7 mW, 10.5 mW of it stated. Their
clocks are gated by the SRAMs' enables (Lupine-IOB specification,
Memories), so a bank's SRAM power follows its store rate; no idle
workload was run. The figures rest on the SRAMs' typical-only views and
stated power, so they are estimates.

Estimates and open items
------------------------

These figures rest on estimates:

* every timing figure that includes an SRAM path, because the macros have
  only a typical view, derated by 10% each way,
* the top's own sign-off timing, which reads the partitions as their
  Liberty views (the flat check reads their netlists and parasitics),
* the SRAMs' power and, from it, the static drop, which take the macros'
  Liberty power plus the specification's figure,
* the static drop of every SRAM, whose current the analysis draws from its
  pin shapes, since its views have no grid of their own,
* the partition budget's hop estimate under `Partition port budgets`_.

The partition views give a minimum period of 832.997 ps at SS, which is
the clock period as the view writer records it and not a partition's own
worst path; a partition's own margin is its whole run's setup slack under
`Partition views`_.

Still open:

* One ``make signoff`` from a clean checkout with an empty build folder
  has not been made for release 1.2.
