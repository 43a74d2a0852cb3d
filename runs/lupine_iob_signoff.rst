Top: port buffers, clock leaves in their fences, and the whole sign-off run
===========================================================================

The top's sign-off run of timing, layout and decks (register stages record)
left six groups open. This record follows them through six layouts of the
top, each judged by ``signoff run --only slack,electrical,clocks`` on four
cores, with the partition views of the bank and engine builds of that time.
The last section is the whole sign-off run.

Causes
------

LVS stopped because the assembled GDS drew banks 2 and 3 one bank width
west of their places. The top's own GDS is streamed with the partitions as
empty cells, so a mirrored instance kept its DEF location as its origin,
while DEF gives the lower-left corner of the mirrored outline. The merge now
moves every partition instance until its outline's corner is at the DEF
location (113.4 um east for banks 2 and 3).

Clock-pin slew at TT (101.4 ps against 60 ps on 1,202 pins) came from the
mesh adapters' leaf buffers. The tree builder legalizes its buffers as it
places them, and a buffer that is not a member of a fence is kept out of
it, so every leaf buffer of mesh adapter 2 stood in the channel at one end
of its band, up to 55 um from its 30 flops:

.. code-block:: text

   clkbuf_leaf_9_htree_mesh_adapter2_subtap_clock BUFx8 at 448.686 124.740, fanout 34, loads to x = 503.917
   clkbuf_leaf_11_htree_mesh_adapter2_subtap_clock BUFx8 at 562.788 124.740, fanout 36, loads from x = 509.479

A clock buffer outside every fence whose sinks lie mostly in one fence is
now moved to their centre and joins that fence (132 buffers at the clock
tree stage). The clocks group passes since.

Sign-off wants a buffer between every switching port and the logic. The
top's flow buffered no port, and a partition pin counts as logic at the top,
since sign-off reads the partitions as Liberty views. The partitions' port
buffer script now takes a setting for that, and the top buffers every port
that meets a partition pin (1,670 ports) at the start of its clock tree
stage.

Removal in shift mode missed by 60.4 ps at SS on ``rst_n`` into the clk
reset synchronizer's clear pins: the tester's release is timed against the
mean clock arrival, and those two flops are clocked about 100 ps after it.
Three delay cells now stand ahead of the two clear pins. Removal passes at
every corner.

``test_mode`` reached the four banks and the engine from one buffer at the
west edge, 670 um away at bank 3 (2.6 ns of slew). Design repair leaves a
net under case analysis alone, and the option that buffers such ports
buffers only the port's own net. A repeater now stands in the south band's
rows under each load of the net, driving that load and the next repeater.

Design repair on the global route is taken back whole by the router
for want of rows for its cells, in every top build that
``runs/`` records, so the top's slew was repaired only at placement. It is
now also repaired after the clock tree on the placement estimate, with a
20% margin.

Runs
----

=====  ============================================  ========  ======  ========  ===========  ======
Run    Change                                        Setup     Hold    Slew      Clock-pin    Ports
                                                     (SS, ps)  (ps)    pins, SS  slew, TT     bare
=====  ============================================  ========  ======  ========  ===========  ======
0      Register stages record, sign-off on 7886fae   -3.2      met     502       101.4 ps     984
1      Port buffers, clock leaves in fences, reset   -10.7     met     481       pass         0
       delays, GDS merge
2      Repair after the tree; delay cells on setup   -7.6      -5.0    420       pass         0
       misses made faster where hold keeps 5 ps
3      Test controls freed for that repair, 30%      -43.6     -6.0    491       pass         0
       margin; hold kept at 15 ps
4      Every buffer outside a fence moved into the   -279.0    +9.7    --        --           0
       fence of its loads (global route; 510 router
       markers)
5      Run 2 with the test_mode repeaters and the    -7.5      -6.2    479       pass         0
       15 ps hold margin
6      Run 5 with scan_en buffers moved into their   -253.4    met     340       pass         0
       flops' fences
=====  ============================================  ========  ======  ========  ===========  ======

Run 3 freed ``test_mode`` and ``scan_en`` from case analysis for the repair
after the tree. The repair then found 925 slew misses and added 1,078
buffers, but left ``test_mode`` as it was (1.9 ns), and setup fell to
-43.6 ps, so it was taken back. Run 4 extended the fence rule to every
buffer. It moved 1,250 cells into fences that had no room for them, and the
top stopped with 510 router markers and -279 ps on its global route. Run 6
moved only the scan_en buffers (221), whose leaves had stood up to 120 um
from the stations' flops. Slew misses fell to 340 and hold passed, but
setup on the mesh adapters' outputs into the banks fell to -253.4 ps, so
that too was taken back. Run 5's layout is the one that the flow builds.

What is left in run 5: 479 pins over the slew limit at SS (145 scan-enable
pins in the stations, about 100 scan hops and enables in the mesh
adapters, and the inputs of buffers that the repair left outside their
fences), setup -7.5 ps on 7 mesh inputs, hold -6.2 ps at FF on 4 mesh
inputs, and the engine view's minimum period (-1.8 ps, from the engine
build of that time).

Rebuild on the doorbell fix
---------------------------

The sweep bench's ``spare`` run found a fault in the engine's doorbell
staging (verification document, Sweep bench), and its fix changed the
engine's RTL, so both partitions and the top were built again from the
committed files. The engine's ECO then left five shorts by the context
SRAM's corner, where its third round crowded the wires round the SRAM. The
partition ECO now takes the nets of each marker off and routes them again,
twice at most, and the engine ended with none. The bank's clock tree
followed the engine's new insertion. Partial sign-off runs of the rebuilt
partitions (``--only slack,electrical,clocks,routing``):

============  ========  ======  ==============================  ===========
Level         Setup     Hold    Open                            Routing
============  ========  ======  ==============================  ===========
slot_bank     +0.9 ps   +12.6   none                            pass
issue_engine  +7.4 ps   +7.1    1 slew pin (415 ps), port       pass
                                register skew 54.3 ps
============  ========  ======  ==============================  ===========

The top built on them with run 5's flow missed setup by 79.3 ps on 80
endpoints, the worst on the control registers' counters into their read
data, which crossed two zones on long repair buffers, and on mesh inputs.
Its ECO now repairs setup, changing only cells of the failing paths, before hold,
which took it to -39.5 ps on 37 endpoints with hold met. LVS passes with the
mirrored banks in place. DRC finds the top grid's via stacks from its M5
straps to M8: their M6 pads take the M8 strap's 1.6 um height (M6.W.2, 674
markers in the 182 windows that the deck sampled) and their V7 cuts lack M7
enclosure (V7.M7.EN.1, 79). The earlier run of the decks found the same two
rules, so the grid has had them since it was first drawn. Port register
skew at SS is 50.5 ps against 41.65 ps on mesh adapter 1's registers, which
the zones' balancing leaves about 50 ps ahead of the mean.

The project's flat check on the top before the ECO's setup repair (same
clock tree) gave an engine skew of 74.1 ps against 60 ps, a flat skew of
148.0 ps against 120 ps and a tap spread of 21.3 ps against 20 ps at SS.
The engine's skew rose with the fences of its bank port registers
(ingress record), and the taps moved with the engine's lower insertion.

Whole run
---------

The top's whole sign-off run (``signoff run signoff/lupine_iob.toml
--record``, four cores, 44 minutes, on commit 7641422) ended OPEN: 24 checks
pass, and only the rows that the pending list carries fail.

.. code-block:: text

   OPEN  electrical   1 of 13 items passed
   OPEN  slack        43 of 45 items passed
           fail setup/func/SS: -0.039459 ns (at least 0), u_csr.hit_ctx_high$_DFFE_PP_/QN to
                u_csr.access_rdata[10]$_DFFE_PP_/D; 37 of 13096 endpoints miss, by 0.3258 ns in all
   PASS  lvs          7 of 7 items passed
   OPEN  clocks       15 of 16 items passed
   OPEN  drc          3 of 5 items passed
           fail rule/M6.W.2: 672 of 'Max. vertical width of M6 : 640nm'
           fail rule/V7.M7.EN.1: 77 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 2 items passed
   SIGNOFF OPEN lupine_iob (not signed off): 24 passed; open: drc, slack, clocks, electrical, levels

Power at the workload is 15.0 mW for the top's own cells, static drop
passes, gate-level simulation, equivalence, crossings, coverage and the
bench pass. Mutants: 26 of 30 over all modules and 16 of 20 in control
logic with the sweep bench (63.3% and 55.0% by the top-level testbench
alone, which is what a release counts). The new survivor in control logic
is the doorbell staging's spare-match comparison stuck at 0. The run wrote
the top's figures to ``runs/signoff.csv``.

Not done here: the partitions' whole runs on their current layouts (the
bank's follows this one), and any change to the grid's via stacks. Straps
of the grid's own on M6 and M7, so that no pad takes the M8 strap's height,
are the next thing to try; they have not been tried.
