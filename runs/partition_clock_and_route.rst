Partitions: clock tree, routing and final views
===============================================

These runs took the placed bank and engine (``build/NAME/place.odb`` from
``make``) through the clock tree, global and detailed routing, an ECO on the
extracted routes, fill, GDS and the routed views. Every run used four
threads, and the two partitions ran side by side. Timing below is from the
flow's own reports unless it names the sign-off run.

SRAM clocks on the register tree
--------------------------------

The tree builder is given the flops alone. The SRAM clock pins leave their
net before the tree and join it after. In the first bank run they joined the
nearest leaf net, but a fakeregfile clock pin loads 25 fF, more than a whole
leaf of flops, and the leaves that took one came out late:

.. code-block:: text

   scene  sinks       count   mean_ps    min_ps    max_ps spread_ps
   ss     registers    9077     310.4     297.5     440.1     142.5
   ss     srams          17     391.4     343.0     441.6      98.6

Each SRAM clock pin now gets a buffer of its own at the leaf level, fed by
the net that feeds the nearest leaf buffer, and sized so that its arrival
comes closest to the registers' mean. The spread at the registers fell to
27 ps and the SRAM pins landed between 303 and 329 ps, inside it.

Matched insertion
-----------------

The engine's tree is deeper, so it is built first, and the bank adds buffers
after its clock pin until its mean insertion at the slow corner is within
5 ps of the engine's (one BUFx6f in the last run). On the placement
estimates of the last runs the engine read 305.2 ps and the bank 310.1 ps.

Traps on the way
----------------

* With the HB delay cells freed for every step, design repair took them as
  slew buffers on long port wires (one HB1xp67 stage of 246 ps at the slow
  corner). They are freed for hold repair alone now.
* The router stopped, finding no access point, on 975 SRAM pins in the bank and 139 in the
  engine. Their M4 pins lay 12 nm off the M4 tracks, since the floorplan puts
  the south payload row and the context SRAM at positions that are not on
  that grid. The clock tree stage moves each such SRAM 12 nm onto the tracks.
  The supply bars (96 nm) still hold the grid's vias, and the sign-off grid
  and macro checks pass on the moved bank.
* Global routes price the clock higher than the extracted routes. On the
  bank the mean insertion read 349 ps on global routes against 323 ps
  extracted, so timing is only reported at global route and repaired in the
  ECO stage on extracted parasitics.
* The timer takes extracted parasitics only with ``-for_timing`` or through
  SPEF. A first ECO without it timed the bank on no wires at all, with a
  clock of 229 ps and a hold miss of -36.6 ps that was not real. Every stage
  now hands the extraction to the timer.

Engine port paths and the clock around the context SRAM
--------------------------------------------------------

The engine met timing at the clock tree stage (+31.5 ps, hold +7.0 ps), but
the routed and extracted engine missed setup by 150.2 ps and hold by 68.2 ps
before its ECO, and by 67.2 and 19.7 ps after it. The failing paths were
all bank inputs into ingress registers:

.. code-block:: text

   slack  stages module            startpoint           endpoint
   -67.2  3      port>g_ingress[0] bank0_iss_data[245]  g_ingress[0].u_ingress.in_data[245]$_DFF_P_/D
   -57.7  4      port>g_ingress[1] bank1_iss_data[249]  g_ingress[1].u_ingress.in_data[249]$_DFF_P_/D

Two things met there. Placement drew many of these registers far from their
pins (93 um for ``g_ingress[2].u_ingress.in_slot[5]``), and their clock came
from branches that had to go round the context SRAM. The SRAM is flush with
the north edge just east of the clock pin, so no wire on M2 to M5 crosses it
east to west, and a west-side leaf buffer hung on an east-side parent got
60 ps of wire delay. The routed tree spread over 112 ps at the slow corner
(306.8 to 420.5 ps), and the late registers needed hold cells that cost
three times their fast-corner delay at the slow corner.

The clock tree stage now splits the clock net and each gated clock net at
the SRAM. The sinks north of its south edge on the far side from the net's
driver go on a branch of their own, rooted just below the SRAM's corner on
their side, before the tree is built (3,673 sinks of 34 nets). The only way
round the SRAM is then the wire to that root, and the estimates see its
length. From the same placement, routed and extracted (the split run also
carries the buffers on 70 ports that meet logic, described below):

================================  ====================  =================
Figure (routed, extracted, SS)    Tree across the SRAM  Tree split at it
================================  ====================  =================
Mean insertion                    329.8 ps              311.2 ps
Register spread                   111.8 ps              56.3 ps
SRAM clock pin                    418.2 ps              310.8 ps
Setup / hold before the ECO       -150.2 / -68.2 ps     -110.4 / -12.8 ps
Setup / hold after one ECO round  -67.2 / -19.7 ps      -23.4 / +5.3 ps
================================  ====================  =================

Two other trials did not help and were not kept. Moving the port registers
next to their pins (889 to 994 of them, those with 200 ps to spare on their
other side) made the global-route estimate worse (-355 ps), since the tree
then spread further along the edges. The router's own tree repair on the
routed engine undid its only round (skew 137 ps against 130 ps before).
Room between the context SRAM and the north edge would remove the wall
altogether, and that belongs to the floorplan.

Sign-off on the bank
--------------------

``signoff run signoff/slot_bank.toml --only timing,layout --out
build/signoff/slot_bank.tl`` on the routed bank before the electrical fixes
below:

==========================  ======================================
Figure                      Sign-off
==========================  ======================================
Setup slack, SS             +12.5 ps
Hold slack, FF / SS         +10.7 ps / +29.0 ps
Clock latency (mean), SS    318.9 ps
Clock skew                  37.3 ps
Clock-pin slew, TT          33.0 ps (limit 60)
Port register skew, SS      19.7 ps (limit 41.65)
Router violations           15
==========================  ======================================

Slack, clocks, placement, grid, macros, parasitics, antenna, corners, sdc,
constrained and exceptions passed (some only failed on pending rows that no
longer hold). Electrical failed on two counts, both fixed in the flow since:
scan_en reached 26 flop SE pins at 418 ps of slew (limit 320), because repair
leaves a net under case analysis alone, and six ports met logic with no
buffer (reset AND gates on ``cpl_valid``, ``iss_credit``, ``mesh_req_valid``,
an inverter on ``mesh_rsp_ready``, and a ``scan_out`` net shared with logic).
Routing failed on 15 markers at the payload SRAMs' M4 pins, where a signal
wire into a pin passes the end of the macro's own supply bar, with two
shorts near (29.0, 70.1) um. The abutted SRAM pairs also break spacing among
themselves and with their neighbour's supply bars, from the floorplan on.
Power and IR stayed open because the workload bench run fails on the final
netlist as on the RTL.

Final layouts
-------------

The layouts that ``make route-slot_bank route-issue_engine`` leaves now come
from the flow with every change above, each partition on four threads, the
two side by side. The bank's tree matches the engine's figure from the
engine's own clock tree report. ECO rounds stop once setup, hold and slew
are clean on the extracted routes, or after three. Figures from the flow's
final reports on extracted routes (rows bank 2 and engine 2 of the table):

==================================  ==================  ==================
Figure                              Slot bank           Issue engine
==================================  ==================  ==================
Setup WNS / TNS, SS                 +5.7 / 0 ps         -35.9 / -93.5 ps
Hold, worst of FF and SS            +8.8 ps             +9.0 ps
Mean insertion, SS                  355.0 ps            361.5 ps
Register spread, SS                 43.3 ps             48.0 ps
SRAM clock pins, SS                 340.9 to 366.1 ps   359.3 ps
Global route overflow               139 tracks          185 tracks
Router markers                      36                  0
Hold cells, share of cell area      3.1%                5.9%
SLVT, share of cells                5.3%                4.6%
ECO rounds                          1                   3
Detailed route                      384 s               234 s
==================================  ==================  ==================

The overflow is counted against the capacity that the router keeps back for
detailed routing (20% on every layer), and every edge over it still had free
tracks. The engine routed clean. The bank's markers are all at the payload
SRAMs' pins, as in its first run. Insertion came out 55 to 60 ps above the
plan's 300 ps. The engine's tree reached 352 ps at the clock tree stage once
the buffers at its far-reaching input pins were in, against 300 to 320 ps
before, and the bank follows it.

The views in ``build/NAME/abstract/`` (``NAME.lef`` and ``NAME_ss.lib``,
``NAME_tt.lib``, ``NAME_ff.lib``) come from ``final.odb``, one corner a
session, from the SDC without ``set_driving_cell``, on extracted routes.
The GDS ``build/NAME/final.gds`` is the DEF streamed by KLayout with the
platform's layer map, the cells as instances of the kit's GDS, and the
fakeram and fakeregfile cells empty.

Sign-off on the final engine
----------------------------

``signoff run signoff/issue_engine.toml --only timing,layout --out
build/signoff/issue_engine.tl`` on the final engine:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 25 pins over; worst load_slew16564/A 0.5539 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.012813 ns (at least 0), bank0_iss_data[201] to
                g_ingress[0].u_ingress.in_data[201]$_DFF_P_/D; 1 of 42379 endpoints miss
   PASS  routing      6 of 6 items passed

Placement, grid, macros, parasitics and corners passed too, and hold met at
every corner. Sign-off read setup 23 ps better than the flow's last
extraction (-35.9 ps). Power and IR took no power, because the workload ran
clk at 3.332 ns in the configuration of that moment. The final bank was not
signed off again, since one such run at a time fits the machine.

Not run in these runs: the DRC and LVS decks, flat timing with the top, and
an equivalence proof of the routed netlists.
