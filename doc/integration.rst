Lupine-IOB integration notes
============================

Lupine-IOB reaches the chip as one hard block, ``lupine_iob``, built in two
levels. Four slot bank partitions and one issue engine partition stand in a
row under the top, which holds the mesh adapters, the stations between the
banks and the engine, the register port, the clock tree and the power grid.
The ports, their protocols and the registers are given in the Lupine-IOB
interface, and the design itself in the Lupine-IOB specification.

The block is not signed off as a whole. The release build is one ``make
signoff`` from a clean checkout of commit 42d3af2 (the release 1.0 record
in ``runs/``). It holds "bank 4" (the runs record Closure builds), the
engine's "run 3" (the engine's closure record) and "top D", which is top C
of the closure builds with two more M9 straps of each supply every 20 um
(the record of the top's static drop); its netlist is top C's. The bank's
and the engine's whole runs in that build ended SIGNOFF PASS, and the
top's ended with its drop check alone failing, a fault of the check that
the pending list carries (see `Estimates and open items`_). Every figure
below names the run that made it. The "flat check of the release build" is
``make top-checks``, the project's own flat timing of every level's final
netlist and parasitics, run in that build.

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

In the flat check of the release build every path across a boundary meets
setup and hold at both corners in both modes. The table gives the worst
slack in ``func``, setup at SS and hold at FF, where each is worst. Shift
mode has the same hold, and at least 4.7 ns of setup.

============  ===============  ================  ==============  ===============
Partition     Inputs, setup    Outputs, setup    Inputs, hold    Outputs, hold
============  ===============  ================  ==============  ===============
``u_bank0``   +194.9 ps        +73.0 ps          +54.0 ps        +36.9 ps
``u_bank1``   +317.1 ps        +60.5 ps          +49.2 ps        +24.6 ps
``u_engine``  +46.0 ps         +1.4 ps           +29.2 ps        +30.4 ps
``u_bank2``   +334.8 ps        +57.6 ps          +50.9 ps        +23.5 ps
``u_bank3``   +203.6 ps        +89.5 ps          +53.1 ps        +35.1 ps
============  ===============  ================  ==============  ===============

Note that the engine's outputs have little setup margin. The worst are
its fabric outputs (``fab_req_data[13]`` at +1.4 ps), which the engine
registers and drives straight to the top's south pins. Register paths inside the levels meet
setup by 2.8 ps at SS (the banks' slot tables) and hold by 9.3 ps at FF.

Partition views
~~~~~~~~~~~~~~~

The top is built on each partition's routed views: the LEF abstract and
one Liberty file per corner, written as under `Hand-off views`_. Both
partitions are built to nearly the same clock insertion inside, so that the
H-tree can balance its taps to them. The mean arrival at the registers
from the partition's clock pin, as the partition's own sign-off times it,
is:

==========  =========  =========  =========  ====================================
Partition   SS         TT         FF         Run
==========  =========  =========  =========  ====================================
Bank        306.9 ps   223.3 ps   175.6 ps   bank 4's whole run
Engine      311.9 ps   229.2 ps   181.9 ps   run 3, sign-off's timing checks
==========  =========  =========  =========  ====================================

In the flat check of the release build, which drives each clock pin from
its H-tree branch, the mean from the tap is 302.3 to 302.5 ps in the banks
and 309.0 ps in the engine at SS, and 172.8 to 172.9 ps and 179.9 ps at FF.

Each partition keeps 5 ps of setup and 8 ps of hold slack in its own
sign-off for the top and the flat run (Lupine-IOB specification, Partition
margins). Bank 4's whole run has +11.7 ps of setup and +9.1 ps of hold,
and the timing checks of run 3 give the engine +54.4 ps and +8.6 ps, both
hold figures at FF. The top's whole run in the release build reads every
partition view's minimum period as met.

Clock at the chip
-----------------

``clk`` enters at the midpoint of the north edge (x = 347.088 um, on M7).
A scripted H-tree in the north band runs one branch from there to each
partition's clock pin, which is the tap at the midpoint of that partition's
north edge. Every branch has four stages of ``BUFx12f_ASAP7_75t_R`` and, as
near as it can, the stage length of the longest branch (71.1 um, to bank
3). The nets run on M6 and M7 at double width and spacing. The engine's
branch, 9 um long as the crow flies, zigzags along the band to carry the
same cells and wire. After routing, the top's tap tuning moves stages of
the latest branches to a faster Vt. In the release build it made 20 swaps, which leave
stages 0 to 2 of bank 0, stages 0 and 1 of bank 1 and of the engine, and
stage 0 of banks 2 and 3 in SLVT, and stage 3 of bank 0 and stage 1 of
bank 2 in LVT (the top's tuning list, ``build/lupine_iob/tune_swaps.txt``). The top's own registers hang on
sub-taps in zones (each mesh adapter, each station channel and the free
registers nearest each tap), each balanced with delay buffers to its
partition's flops (Lupine-IOB specification, Clock tree).

========  =========  ==================  ==================  ====================
Tap       x (um)     SS, flat check      FF, flat check      The top's final
                     of the release      of the release      stage, late / early
                     build               build
========  =========  ==================  ==================  ====================
u_bank0   80.700     192.2 ps            133.2 ps            206.2 / 124.0 ps
u_bank1   206.076    201.2 ps            127.9 ps            216.1 / 118.8 ps
u_engine  356.076    196.2 ps            123.3 ps            211.5 / 114.0 ps
u_bank2   506.076    201.3 ps            124.4 ps            216.2 / 115.5 ps
u_bank3   631.452    197.4 ps            120.4 ps            212.4 / 111.5 ps
Spread               9.1 ps              12.8 ps             10.0 / 12.5 ps
========  =========  ==================  ==================  ====================

The last column comes from the top's final stage in the release build, with the 5% derates and
the partitions read as their Liberty views, late at SS and early at FF.
The flat check reads the full netlists and parasitics of every level.
Every spread meets the specification's 20 ps.

Insertion from the ``clk`` pin to the flops, and the skew inside each
level, from the flat check of the release build:

============  ======  ===================  ===================  ===============
Level         Flops   SS, least to most    FF, least to most    Skew, SS / FF
============  ======  ===================  ===================  ===============
Top           5,156   484.3 to 522.2 ps    277.1 to 321.1 ps    37.9 / 44.0 ps
``u_bank0``   9,086   476.9 to 523.2 ps    294.3 to 324.5 ps    46.3 / 30.2 ps
``u_bank1``   9,086   486.0 to 532.2 ps    289.0 to 319.2 ps    46.2 / 30.2 ps
``u_engine``  20,880  487.0 to 530.5 ps    294.1 to 315.9 ps    43.5 / 21.8 ps
``u_bank2``   9,086   486.0 to 532.2 ps    285.5 to 315.7 ps    46.2 / 30.2 ps
``u_bank3``   9,086   482.3 to 528.5 ps    281.6 to 311.8 ps    46.2 / 30.2 ps
Flat          62,380  476.9 to 532.2 ps    277.1 to 324.5 ps    55.3 / 47.4 ps
============  ======  ===================  ===================  ===============

The insertion meets the specification's 650 ps with 118 ps to spare at SS.
The skew inside each partition meets its 60 ps, and the flat skew its
120 ps.

The port budgets assume that the chip clocks its own registers at the mesh
and fabric ports at the mean arrival of the top's registers. That arrival
is 511.3 ps after the edge reaches the ``clk`` pin at SS, 376.1 ps at TT
and 299.2 ps at FF (the top's whole run in the release build). The chip's tree
must therefore bring the edge to the ``clk`` pin that much ahead of its
own port registers, or the difference comes out of the budgets. The fabric
port is registered inside the engine, whose flops arrive with the top's
own (a mean of 505.2 ps against 504.1 ps at SS in the flat check of the
release build).

``reg_clk`` enters on M6 at the west end and clocks only the register
front end, on its own local tree. Its registers see the edge 161.8 ps
after the pin at SS, 118.3 ps at TT and 93.6 ps at FF (the top's whole
run in the release build).
It is asynchronous to ``clk``. In ``shift`` both clocks run at 10 ns
through the same pins, with no path between them, because every chain
stays in one domain.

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
check draws each partition's whole current at one row of its straps, a
fault of the check that the pending list carries, so the top's share is
judged by the flat drop check (``make flat-ir``) on the assembled layout.

================  =====  ==============================  ==============================
Level             Share  VDD                             VSS
================  =====  ==============================  ==============================
``slot_bank``     1.0%   0.355% (2.48 mV)                0.353% (2.47 mV)
``issue_engine``  1.0%   0.185% (1.29 mV)                0.185% (1.29 mV)
``lupine_iob``    2.0%   4.81% (33.7 mV), check's fault  4.84% (33.9 mV), check's fault
Top's part, flat  2.0%   1.95% at bank 1's SRAMs         1.92% at bank 1's SRAMs
Flat, all levels  3.0%   2.38% (16.6 mV)                 2.33% (16.3 mV)
================  =====  ==============================  ==============================

The rows come from the release build: the partitions' from their whole
runs (bank 4 and the engine's run 3, rebuilt there with the figures of
their earlier runs), the top's from its whole run, and the flat rows from
``make flat-ir`` in the same build. Alone under the
flat check's solver the bank reads 0.44% and the engine 0.24%. The top's
part is a cell's flat drop less its drop in its partition's own analysis,
which never reads more than the drop at the partition's pins.

Power is taken at TT over the workload run's measured window, where
``clk`` runs at 833 ps. Each SRAM draws its Liberty power at the run's
activity plus the specification's figure for analysis (1.2 mW for each
two-port and 0.9 mW for each single-port macro), which the partitions'
sign-off limits add to every instance. In the bank that is 56.2 mW by
Liberty and 10.5 mW added (bank 4's whole run), and in the engine 3.4 mW
and 0.9 mW (the engine's whole run on run 3), so the SRAM figures
are above the specification's and rest on the typical-only macro views.

==========================  ========  ===========  ================================
Level                       Power     SRAMs in it  Run
==========================  ========  ===========  ================================
``slot_bank``, each         75.0 mW   66.7 mW      bank 4's whole run
``issue_engine``            28.0 mW   4.3 mW       the engine's whole run on run 3
``lupine_iob``, own cells   13.7 mW   none         the top's whole run, release
Block                       341.5 mW  271.0 mW     the top's whole run, release
==========================  ========  ===========  ================================

The block's figure is the top's whole run, which takes every partition at
its own whole run's figure. The activity comes from a run without cell
delays, so glitch power is left out.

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
netlists of the release build, and passed on each (``make scan-shift``,
part of the flat check of the release build).

Cells and shares
----------------

The share check of the flat check of the release build counts every placed cell of
each level, with the banks taken four times and the spare cells left out.

================  ======  =======  ==========  ============  ==========  ======
Level             Copies  Cells    Area (um2)  Hold buffers  Hold area   SLVT
                                                             (um2)       cells
================  ======  =======  ==========  ============  ==========  ======
``lupine_iob``    1       28,485   3,937.6     7,123         525.2       689
``slot_bank``     4       144,896  24,761.4    10,160        643.3       10,480
``issue_engine``  1       77,609   12,949.2    10,907        691.4       2,555
Flat                      250,990  41,648.2    28,190        1,859.9     13,724
================  ======  =======  ==========  ============  ==========  ======

Hold buffers take 4.47% of the flat cell area, under the specification's
7%, and 5.47% of the cells are SLVT, against its 32%. Inside the levels
the hold buffers take 2.6% of a bank's cell area and 5.3% of the engine's
(the final stages of bank 4 and run 3).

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
``build/LEVEL/reports/spares.rpt``, which gives for the current build:

====================  ========  =====  ==========  ==========
Level                 Clusters  Cells  Area (um2)  Run
====================  ========  =====  ==========  ==========
``slot_bank``, each   12        96     12.2        bank 4
``issue_engine``      16        128    16.3        run 3
``lupine_iob``        24        192    24.5        top D
Block                 88        704    89.8
====================  ========  =====  ==========  ==========

The hand-off collected from the release build holds these spares.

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
passes with the release build's figures, but for the boundary setup of the
engine's outputs, which reads +40.9 ps against +1.4 ps because the port
budgets' reference register moved, not the paths (the release 1.1 record). The engine's LEF abstract is
unchanged, and its Liberty views differ in the last digits, so a chip
built on 1.0 takes the 1.1 views without a change of its floorplan. In release 1.1 the spares left were 700 cells. Release 1.2 was built
afresh from its RTL, so its 704 spares are all free.

Power and supply current
------------------------

Power is each level's whole run of release 1.2's development build at the workload's power
window (the testbench's sustained workload at 420 writes per 1,000
cycles), at the typical corner and 0.7 V, with extracted parasitics. The
supply current is that power over 0.7 V, and flows in on VDD and out on
VSS alike. The SRAM figures include the specification's stated 1.2 mW for
each two-port and 0.9 mW for each single-port macro, which the sign-off
command adds to their Liberty power.

==================  ===========  =============  ==============  ==============
Level               Copies       Power (mW)     Current (mA)    Release 1.1
==================  ===========  =============  ==============  ==============
``slot_bank``       4            25.634         36.6            74.968 mW
``issue_engine``    1            27.963         39.9            27.957 mW
Top's own cells     1            13.786         19.7            13.668 mW
``lupine_iob``      1            144.285        206.1           341.497 mW
==================  ===========  =============  ==============  ==============

A bank's SRAMs draw 18.2 mW of its 25.6 mW, 10.5 mW of it stated. Their
clocks are gated by the SRAMs' enables (Lupine-IOB specification,
Memories), so a bank's SRAM power follows its store rate; no idle
workload was run. Figures rest on the SRAMs' typical-only views and stated power, so they are
estimates.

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

Still open:

* The top's own drop check, a fault of the sign-off command (4.81% and
  4.84% with each partition's current at one row, in signoff 1.6d too),
  for which the flat drop check stands in. It is the one row of the
  sign-off pending list.
* The top's release run: SIGNOFF FAIL in signoff 1.6d, with 29
  checks passed and the drop check's open row failing it, since a
  release run lets no item stay open. The bank's and the
  engine's release runs passed in signoff 1.6d on a new build of the same
  design files (the release 1.0 record). In release 1.1 the ECO'd
  engine's release run passed (30 checks, on 1 core), and the ECO'd top's
  failed on the same open row alone, with 30 checks passed (the release
  1.1 record).

In the release build the top's setup is +6.4 ps and hold +9.1 ps, with
no slew, capacitance or port register skew miss and every partition view's
minimum period met (the top's whole run). The engine has no slew miss and
25.0 ps of port register skew (its whole run). The grid, with the added
M9 straps and their vias, leaves no judged DRC marker (the top's whole
run). Flat setup and hold, the skews and the tap spread pass (the flat
check of the release build). The thinnest margins are the engine's fabric
outputs, 1.4 ps of setup in that flat check, the top's part of the flat
drop, 1.95% against 2.0%, and the engine's +8.6 ps of hold at FF, against
the 8 ps that the specification's partition margins ask.
