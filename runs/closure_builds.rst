Closure builds
==============

These are the builds that take every level towards one passing sign-off
from one commit. Each adds what the levels need in common before the last
builds: spare cells, the top grid's new M8 straps and the control
registers' two-cycle read.

Bank 3: spare cells
-------------------

The bank was rebuilt from its floorplan with twelve spare clusters (96
cells, 12.2 um2), placed after the scan chains are stitched and spread over
the free rows. The clock tree took its insertion from the engine's tree of
the same commit, which had been rebuilt with its own spares. The floorplan
and scan check passes with the spare flops left off the chains.

The flow's final stage and the sign-off command's timing checks
(``--only slack,electrical,clocks``) read:

==========================  ================  ================
Figure                      Bank 2 whole run  Bank 3
==========================  ================  ================
Setup, flow's final stage   -3.4 ps           +1.2 ps
Setup, sign-off             +0.9 ps           +7.0 ps
Hold, sign-off (FF)         +12.6 ps          +9.1 ps
Hold buffers, share         3.8%              2.6%
Router markers              0                 0
Port register skew          passes            passes
Slew and capacitance        pass              pass
==========================  ================  ================

The worst setup path is still the mesh input ``mesh_req_valid`` into the
beat gate's clock gate. The spares cost nothing measurable: the whole
difference lies within what a rebuild moves. Both margins of the
specification (5 ps setup, 8 ps hold, Partition margins) are met. This
build is not final, because the bank's tree follows the engine's, which is
still being rebuilt.

Bank 4: on the engine's rebuilt tree
------------------------------------

The engine's context SRAM moved off its north edge (the engine's closure
record), which lowered its insertion by 38 ps, and the placement step lost
the code that split nets round a wall macro. The bank was rebuilt from its
placement to the new reference insertion.

==========================  ================  ================
Figure                      Bank 3            Bank 4
==========================  ================  ================
Setup, flow's final stage   +1.2 ps           +2.8 ps
Setup, sign-off             +7.0 ps           +11.7 ps
Hold, sign-off (FF)         +9.1 ps           +9.1 ps
Hold buffers, share         2.6%              2.6%
Router markers              0                 0
==========================  ================  ================

Port register skew, slew and capacitance pass. This is the bank that the
top below was built on.

Top A: every change together
----------------------------

The top was rebuilt from synthesis on bank 4 and the engine's last build,
with the control registers' two-cycle read, the M8 straps at 3.6 um, spare
cells in the bands and the closure work of the top's own record. The first
try of the M8 straps started them at 1.0 um, which drew the south band's M5
straps down to 59 nm from the fabric pins and left 18 router markers (the
top's closure record). Starting at 3.0 um, as the old straps did, left the
M5 ends where they were, 163 nm clear, and the route and the ECO had no
marker.

The flow's final stage read setup +30.0 ps at SS and hold +2.5 ps at FF,
with the taps 6.9 ps apart late and 14.7 ps early. Sign-off's slack,
electrical and clocks checks read:

.. code-block:: text

   OPEN  slack        40 of 45 items passed
         fail hold/func/FF: -0.002913 ns (at least 0), mesh2_req_data[129] to u_mesh2.u_request.main_data[188]$_DFFE_PP_/D; 2 of 13251 endpoints miss
         fail removal/shift/SS: -0.025962 ns (at least 0), rst_n to u_clk_reset_sync.meta$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
   FAIL  electrical   13 of 14 items passed   (only the stale pending row)
   FAIL  clocks       16 of 17 items passed   (only the stale pending row)
   figures: setup_slack_ns=0.028166 hold_slack_ns=-0.03282

Setup passed (+28.2 ps), and slew, capacitance and port register skew had
no miss. The removal miss came back because the three delay cells ahead of
the reset synchronizer's clear pins were gone: the setup repair after the
tree had rebuilt the reset net with its own buffers. The two mesh inputs
missed hold by 2.9 ps at FF, where the flow's ECO had read +2.4 ps and so
repaired nothing. The delay cells are now kept from every later repair,
and the top's ECO repairs hold whenever it reads under 10 ps, to 10 ps.

The project's flat check (``make top-checks``) ran on this top and its
partitions and passed every target:

==============================  ================  ===============  ===========
Flat target                     Before (7641422)  Top A            Limit
==============================  ================  ===============  ===========
Register setup, SS              -68.4 ps          +2.8 ps          >= 0
Boundary setup                  -35.9 ps          +33.7 ps         >= 0
Register hold, FF               +7.6 ps           +5.4 ps          >= 0
Boundary hold                   +26.7 ps          +16.7 ps         >= 0
Insertion, SS / FF              610.4 / 359.5     533.8 / 327.3    650 ps
Skew in a partition, SS         74.1 ps           46.2 ps          60 ps
Flat skew, SS / FF              148.0 / 94.5      54.8 / 50.4      120 ps
Tap spread, SS / FF             21.3 / 10.9       6.3 / 15.3       20 ps
Hold buffers, share of area     5.13%             4.18%            under 7%
SLVT cells                      5.94%             5.61%            32%
Scan chains shifted             34 of 34          34 of 34
==============================  ================  ===============  ===========

The 704 spare cells (89.8 um2) are counted apart from these shares.

Tops B and C: reset delay cells kept, hold margin, trimmed padding
------------------------------------------------------------------

Top B kept the reset delay cells and repaired hold to 10 ps in the ECO.
Removal in shift mode and hold passed, and setup missed by 4.0 ps on four
mesh 1 inputs:

.. code-block:: text

   fail setup/func/SS: -0.00399 ns (at least 0), mesh1_req_data[106] to u_mesh1.u_request.skid_data[165]$_DFFE_PP_/D; 4 of 13224 endpoints miss

The path ran through three delay cells (190 ps at SS) that hold repair had
put on the skid register's branch, and that endpoint had 82.7 ps of hold
to spare at FF, since the cells were sized for the main register on the
same input. The ECO's trimming of hold padding only looked at paths within
10 ps of setup, and the ECO read this path at +10.1 ps, 14 ps better than
sign-off. Top C widens that window to 25 ps. The ECO then made 1,234 delay
cells one step faster and read +17.4 ps setup and +10.0 ps hold.

=================================  ===============  ===============  ===============
Sign-off at SS unless said         Top A            Top B            Top C
=================================  ===============  ===============  ===============
Setup                              +28.2 ps         -4.0 ps          +6.2 ps
Hold, worst corner                 -2.9 ps (FF)     +9.1 ps          +9.1 ps
Removal, shift mode                -32.8 ps         passes           passes
Slew, capacitance                  pass             pass             pass
Port register skew                 passes           passes           passes
Flow's final setup / hold          +30.0 / +2.5     -10.7 / +10.5    +2.7 / +10.5
=================================  ===============  ===============  ===============

Top C's flat check passes every target: register setup +2.8 ps, boundary
setup +1.5 ps, register hold +9.3 ps, boundary hold +23.7 ps, insertion
531.6 ps at SS and 324.2 ps at FF, flat skew 55.0 and 47.5 ps, tap spread
8.9 and 12.8 ps, every partition's skew at most 46.2 ps, and 34 of 34
chains shifted. The boundary setup's margin is thin: the fabric outputs
from the engine lie 1.5 ps from the limit in the flat session.

Top grid: DRC of the new straps
-------------------------------

The sign-off command's DRC check alone (``--only drc``) ran on top B's
assembled GDS, whose grid is the one that top C and the later builds have.
It judged no marker: the M6.W.2 and V7.M7.EN.1 markers of the old grid are
gone, and the 97,432 markers in its 182 sampled windows all lie in the 17
rules that stock blocks break too. The only failing item was the pending
row that still listed the old grid's markers.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2407 s
           fail pending/*: nothing fails under the pending row lupine_iob:drc: remove the row
           note: the deck ran on 182 of the die's 910 windows; --seed draws others
           note: 97432 markers lie in 17 rules that stock blocks break too, and are not judged

Bank 4: whole run
-----------------

The bank's whole run on bank 4 (``make signoff-slot_bank
SIGNOFF_OPTIONS=--record``, four cores, 31 minutes) ended **SIGNOFF PASS**
with 28 checks: setup +11.7 ps, hold +9.1 ps, 75.0 mW at the workload, a
drop of 0.355% on VDD and 0.353% on VSS against its 1.0% share, 30 of 30 and 20 of 20 mutants,
coverage 100% of lines and branches, DRC and LVS clean.

Engine run 3: whole run
-----------------------

The engine's whole run on its run 3 layout (the engine's closure record;
``make signoff-issue_engine SIGNOFF_OPTIONS=--record``, four cores, 58
minutes) ended **SIGNOFF PASS** with 28 checks: setup +54.4 ps, hold
+8.6 ps, port register skew 25.0 ps, clock skew 42.7 ps, 28.0 mW at the
workload, a drop of 0.185% against its 1.0% share, 28 of 30 and 19 of 20
mutants with every bench, coverage 100% of lines and branches, DRC and LVS
clean. Its hold margin is 0.6 ps over the specification's 8 ps.

Top C: whole run
----------------

The top's whole run on top C, after both partitions' passing runs
(``make signoff-lupine_iob SIGNOFF_OPTIONS=--record``, four cores, 61
minutes), ended **SIGNOFF FAIL** with 28 checks passing and one failing:

.. code-block:: text

   FAIL  ir
           fail drop/VDD: 7.9031 % (at most 2), 55.3 mV at u_bank3 (633.12, 61.416)
           fail drop/VSS: 8.0604 % (at most 2), 56.4 mV at u_bank3 (633.312, 61.419)
   PASS  levels       2 of 2 items passed (both partitions' reports say PASS)
   PASS  drc          3 of 3 items passed, 3225 s
   SIGNOFF FAIL lupine_iob (not signed off): 28 passed; failed: ir

Setup +6.2 ps, hold +9.1 ps, port register skew 19.2 ps, 341.5 mW at the
workload with the partitions' own powers, 26 of 30 and 16 of 20 mutants,
coverage 100% of lines and 99.7% of branches, DRC and LVS clean.

The drop is new with the partitions' currents: the top's earlier runs
counted them at 0 mW. The drop analysis takes each partition's power from
its own whole run and draws it at one node at the partition's centre
(``u_bank3`` at 633.12, 61.416 reads 644.7 mV), so 107 mA of a bank leave
the top's grid at one point. The top's own cells read at most 25 mV in the
channels and the ends beside the partitions and at most 3.9 mV in the
bands. The row stays in the pending list. Not yet tried: a small case that
shows how the analysis treats a hardened block's current, and a grid that
holds the drop under such a point load.
