Top: scan_en tree, zone balance and the mesh adapters' paths
============================================================

The top's whole sign-off run (sign-off record of the top) left three
groups open that this record closes or narrows. Every run here starts from
the top's synthesis on the RTL whose control register read multiplexer
takes two cycles, with the M8 grid at a 3.6 um pitch and the spare cells in
the bands, and uses the bank and engine views of their whole runs. Each
routed layout was judged by ``signoff run --only slack,electrical,clocks``
on four cores.

.. code-block:: text

   fail setup/func/SS: -0.039459 ns, u_csr.hit_ctx_high$_DFFE_PP_/QN to u_csr.access_rdata[10]$_DFFE_PP_/D; 37 of 13096 endpoints miss
   fail slew/func/SS: 375 pins over; worst u_issue_station0.out_data[245]$_DFF_P_/SE 0.5471 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst rebuffer5149/Y 25.46 fF (at most 23.04)
   fail port_skew/func/SS/clk: 0.050522 ns (at most 0.04165), u_mesh1.u_request.main_data[168]$_DFFE_PP_/CLK at 0.4614, mean 0.5119

Causes
------

scan_en is held constant in both modes, so nothing times it, and design
repair buffered it for slew alone. Its 499 buffers stood in the channels
and in the south rows, since every fence keeps other cells out, up to
120 um from the stations' and mesh adapters' flops. Of the 375 slew
misses, 250 were on that tree. Most of the rest (34 QN and SI pins of mesh
adapter flops and 29 gate inputs) were on the mesh adapters' outputs into
the banks, whose cause follows.

The earlier try that moved those buffers into their flops' fences (run 6
of the top's sign-off record) lost 253 ps on the mesh adapters' outputs
into the banks. We checked the three suspects on that run's databases.
The legalizer moved no fenced cell by more than 5 um between placement and
the tree, and the bands are about 41% full at placement. The global
route's overflow in the band was lower than in the whole run's layout. The failing path
itself had no scan_en cell on it:

.. code-block:: text

   u_mesh1.u_request.main_data[190]$_DFFE_PP_/QN   37.9 fF  608 ps slew   (flop at x = 209.1)
   _17918_/Y (INVx2, at x = 148.7)                   39.5 fF  464 ps slew
   u_bank1/mesh_req_data[131]                        slack -382.0 ps on the global route

The inverter between a mesh adapter's register and its bank pin fed a pin
outside the fence, so it joined no fence, and the fence over the whole
band kept it out. It stood at the band's west end, 60 um from its
register and further from its pin, as did the other output inverters of
that adapter. How much such a path lost depended on which repair buffers
happened to land on it: the flow's first build here missed by 215.4 ps on
the global route on the same kind of path, and the same build with run
6's rule gave -89.6 ps. So the scan_en buffers were not the cause, and
neither were crowding or displacement, but the output logic and the
repair's buffers outside the fence.

Mesh adapter 1's registers were about 50 ps ahead of the mean because the
zones were balanced on the global route, whose estimate of their trees and
of the taps was up to 60 ps off once routed, and at SS only. The mesh
inputs into adapter 1 missed setup because of that early capture clock.
Their capture registers stand next to their pins: over the 1,268 mesh
inputs the farthest capture register is 12.8 um from its pin on average,
and 55 um at most (``mesh0_req_valid``, which fans out to the adapter's
control).

Fixes
-----

* Logic between a fence's registers and the partition pins or ports
  beside that fence joins the fence at the floorplan, so a mesh adapter's
  output inverters stand over their bank pins (2,028 cells in each adapter
  fence, 1,711 before). The worst setup into the banks' mesh pins after
  the tree went from +94 to +330 ps.
* scan_en is rebuilt after placement: the buffers that placement and
  repair put in are taken out, and each fence gets a branch of bisected
  groups (at most 16 loads over 30 um for a leaf, 6 buffers over 150 um
  above), in a row along the middle of its band or a column down its
  channel that the floorplan keeps free. The free registers and the
  partition pins get one more branch, and a trunk of six stops along the
  north band over the gaps between partitions feeds the branches' tops.
  The tree has 490 buffers and is left alone by every repair after it.
* Design repair on the global route is gone. It used to be taken back
  whole for want of rows, but with the rows that the scan_en tree left it
  went through and put 5,935 buffers over the engine's north-west corner,
  where detailed routing left 90 markers.
* The ECO sets every zone on extracted wires, at SS and FF together, to
  its partition's flops (tap arrival plus the view's mean tree path, with
  the constraints' OCV derates). A zone takes or loses a delay buffer at
  the head of its chain, or moves one chain buffer a Vt step, while that
  lowers the larger of its two errors.
* The constraints are read again after the zones move, on the global
  route and in the ECO, and on the final extracted wires, because the
  register that the port budgets count from is picked when they are read.
* Hold buffers whose loads all lie in one fence, or at the partition pins
  beside it, join that fence at their loads. Left outside, the legalizer
  put the stations' hold buffers in the bands and south rows, up to 90 um
  away (run 3 below).

Runs
----

Run 0 is the flow as it was. Its detailed route left 18 router markers,
all M5 spacing between the fabric port pins and VDD shapes at the south
edge under the engine, which came with the new grid. Every run here has
the same 18 and no other marker after its ECO. The make rule stops on
them, so the later stages were run past it for these measurements. Runs
0, 6' and 1 were judged from the flow's own reports, the others by
sign-off.

=====  ============================================  ===========  =========  ========  ===========  ========
Run    Change                                        Setup SS     Hold       Slew      Port skew    Overflow
                                                     (ps)         (ps)       pins, SS  SS (ps)      (tracks)
=====  ============================================  ===========  =========  ========  ===========  ========
0      Flow as it was                                -215.4 (GR)  +4.2 (GR)  --        --           5,827
6'     Run 0 placement, run 6's rule for scan_en     -89.6 (GR)   +1.1 (GR)  --        --           4,467
1      Output logic fenced, scan_en tree, zones on   -21.4        +5.6       --        --           297
       extracted wires
2      Run 1 without design repair on the global     +4.3         +6.6       56        32.9         297
       route
3      Buffers from a fence's side join it           +3.5         +5.6       262       --           326
5      Every buffer that feeds one fence joins it    +4.0         +4.1       622       --           181
7      Hold buffers only, constraints read again     -8.2         +5.4       9         --           297
8      Hold buffers driven from a fence join it too  -0.5         +5.5       0         27.0         297
10     Run 8 with a zone of the control registers    -12.3        -1.2       0         --           294
11     Run 8, hold padding trimmed within 10 ps of   +5.7         +5.5       0         27.0         297
       setup
=====  ============================================  ===========  =========  ========  ===========  ========

Run 2 left 56 slew misses, all on hold buffers that drove the engine's
bank ports from the south rows or the band. Run 3's first rule for them
took buffers whose driver was in a fence, which missed the hold buffers
of the stations' inputs from the outer banks, and those stood in the bands
at up to 628 ps of slew (262 pins, 6 over capacitance). Run 5 took every
buffer whose loads lay in one fence, the repair's buffers on the long nets
from the outer banks to the stations too, and so left the bank pins to
drive 130 um alone (622 pins, worst 547 ps). Run 7 moved hold buffers only
and missed those whose loads are the engine's pins beside a station
channel (9 pins). Run 8 cleared the slew and capacitance rows and missed
setup by 0.5 ps on one mesh input behind three delay cells. Run 10 gave
the control registers one zone of their own, since their counters'
carry paths crossed two taps' zones (run 7's -8.2 ps), but the mesh
response inputs then missed by 12.3 ps and a scan hop missed hold, so it
was dropped. Run 11 makes the ECO's hold padding faster on paths within
10 ps of missing setup as well, and is the layout that the flow builds.

Before and after
----------------

=================================  ==============================  ==============================
Figure (sign-off, SS unless said)  Whole run (commit 7641422)      Run 11
=================================  ==============================  ==============================
Setup                              -39.5 ps, 37 endpoints          +5.7 ps, all endpoints met
Hold, worst corner                 +4.3 ps                         +5.5 ps (FF)
Slew over 320 ps                   375 pins, worst 547 ps          none
Capacitance                        1 pin, 25.5 fF of 23.04         none
Port register skew, SS / TT / FF   50.5 / 41.2 / 35.5 ps           27.0 / 19.9 / 19.3 ps
Mean clock arrival (insertion)     511.9 ps                        555.3 ps
Clock skew of the top's registers  95.4 ps                         52.3 ps
Clock-pin slew at TT               52.1 ps                         39.9 ps
Engine view's minimum period       -0.25 ps                        -0.25 ps
Cell area                          3,971 um2                       4,103 um2
=================================  ==============================  ==============================

Mean clock arrival of each zone's registers, late at SS and early at FF,
with the OCV derates, timed on each run's sign-off parasitics:

==============  ===============  ===============  ===============  ===============
Zone            Whole run, SS    Run 11, SS       Whole run, FF    Run 11, FF
==============  ===============  ===============  ===============  ===============
mesh_adapter0   559.6 ps         598.1 ps         291.8 ps         296.2 ps
mesh_adapter1   508.4 ps         590.1 ps         256.1 ps         296.2 ps
mesh_adapter2   550.9 ps         596.1 ps         274.3 ps         290.4 ps
mesh_adapter3   562.8 ps         599.8 ps         283.4 ps         288.8 ps
west_stations   537.0 ps         586.0 ps         278.6 ps         303.5 ps
east_stations   554.8 ps         594.7 ps         282.5 ps         294.3 ps
near_u_engine   593.6 ps         618.6 ps         291.0 ps         306.1 ps
Tap spread      31.4 ps          13.7 ps          26.2 ps          10.6 ps
==============  ===============  ===============  ===============  ===============

The mesh adapters now lie within 10 ps of each other at SS and 8 ps at FF.
The zones moved about 40 ps later at SS because the global route had
priced their trees that much slow, and they now sit on their partitions'
flops. The latest register of the top is 623.4 ps late at SS, against the
650 ps insertion limit, which the project's flat check (not run here) also
counts on the partitions' own flops.

A clean rebuild of the committed flow from the floorplan gave run 11's
final figures to the tenth of a picosecond. The equivalence proof of run
11's netlist against the RTL passed with ``scan_en`` held at 0, and all
5,245 scan-enable pins and the five partitions' ``scan_en`` pins hang on
the new tree, which the proof does not cover.

What is open
------------

* The engine view's minimum period (-0.25 ps at ``u_engine/clk``) is the
  engine's and unchanged.
* The 18 router markers at the fabric pins belong to the grid, and the
  route and ECO make rules stop on them.
* The flow's own final timing, two corners in one session, reads the
  fabric outputs about 20 ps short of setup, where sign-off passes them
  (as it did before this work), so the final slack check of the make rule
  fails on the top.
* The zones cannot match their partitions at both corners with whole
  buffers of one kind: a delay buffer weighs twice as much at SS as at FF,
  so most zones end a few ps late at SS and 6 to 19 ps early at FF.
* Not run here: the project's flat checks and the scan shift simulation
  (this build holds no partition parasitics or chain reports), and
  sign-off's other checks.
