Slot bank: SRAM pin access, scan enable slew and VSS drop
=========================================================

The bank's first whole sign-off run left four misses: 28 router markers and
an LVS short at the payload SRAMs' pins, 31 scan-enable pins over the slew
limit, and a VSS drop 0.0017 points over the partition's 1% share. We
rebuilt the bank from its floorplan with the changes below (flow at commit
afc9108) and ran two partial sign-off runs on the result, each on four
threads: ``--only layout,decks`` and ``--only timing``. All four misses are
closed. The whole sign-off run was not made. The bank was then built again
from its clock tree with the port-buffer script of commit 3feb07a, and its
final DEF, netlist and database came out byte for byte the same.

.. code-block:: text

   (layout and decks)
   PASS  placement    4 of 4 items passed, 32 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  macros       11 of 11 items passed, 48 s
   FAIL  lvs          7 of 8 items passed, 129 s
           fail pending/*: nothing fails under the pending row slot_bank:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 454 s
           fail pending/*: nothing fails under the pending row slot_bank:routing: remove the row
   PASS  power        3 of 3 items passed, 638 s
   FAIL  ir           2 of 3 items passed, 700 s
           fail pending/*: nothing fails under the pending row slot_bank:ir: remove the row
   PASS  drc          3 of 3 items passed, 789 s
   figures: die_area_um2=13472 core_area_um2=13222 cell_area_um2=6189.8 wire_length_um=3.4617e+05 power_mw=75.017

   (timing)
   FAIL  electrical   13 of 14 items passed, 212 s
           fail pending/*: nothing fails under the pending row slot_bank:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 213 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  corners      11 of 11 items passed, 214 s
   PASS  exceptions   3 of 3 items passed, 508 s
   PASS  constrained  19 of 19 items passed, 508 s
   PASS  clocks       10 of 10 items passed, 508 s
   PASS  sdc          20 of 20 items passed, 508 s
   figures: period_ns=0.833 setup_slack_ns=0.005988 hold_slack_ns=0.008197 timed_endpoints=39728 exceptions=4 excepted_endpoints=0

   (items from the two reports)
   rules      0 violations
   shorts     0 shorts (routing), 0 shorts (lvs)
   drop/VDD   0.367 % (at most 1), 2.57 mV at clkbuf_leaf_10_clk (9.99, 71.55)
   drop/VSS   0.35314 % (at most 1), 2.47 mV at u_payload_store.g_sram[2].u_sram.u_macro (41.602, 17.088)
   slew/func/SS   0 pins over; worst load_slew6645/A 0.3106 ns (at most 0.32)
   setup/func/SS  0.005988 ns (at least 0), mesh_req_data[100] to u_mesh_input.data[100]$_DFF_P_/D

Each failing group failed only on its pending row, because nothing failed
under it any more. Those four rows have been removed from the pending list.

SRAM pins
---------

Every marker lay on M4 at the pin edge of SRAMs 0 and 4 (east edge at
8.90 um) or 1 and 5 (west edge at 28.94 um), or in the 10 nm between the
backs of abutted SRAMs, where the M1 to M3 obstructions of SRAMs 1 and 2, 5
and 6, and 3 and the address SRAM broke spacing over the full macro height.
In the payload SRAM's LEF the signal pins are 24 nm wide at the edge, the
M4 supply bars start 48 nm in and the M4 obstruction starts 100 nm in. An
M5 track fell into that gap on SRAMs 0, 1, 4 and 5 (8.844 and 28.980 um),
and the router dropped its M4 to M5 vias there. The via's M4 pad, 40 nm
long, reached the ends of the bars. A pin that lies in the height of a VSS
bar (rdata_out[0] at 48 to 72 nm beside the bar at 0 to 96 nm) was then
shorted to VSS, which is the LVS short. SRAMs 2, 3, 6 and 7 had a track over
the pin itself or a strap over the pin edge, and showed no marker.

The floorplan now blocks M5 from 48 nm outside each payload SRAM's pin edge
to the start of its M4 obstruction, so every pin is reached on M4 from the
channel, and the backs of each pair stand one site apart (64 nm). The
router left no marker after detailed routing or after the ECO.

Scan enable slew
----------------

The functional constraints hold scan_en at 0, and the ECO's repair and its
slew count never saw the tree. We timed the earlier final layout with
sign-off's own SS parasitics to confirm this. With the case analysis the
timer found 0 slew misses, and without it 31 (worst 397.9 ps at
u_issue_output.data[125] SE), as sign-off did. The flow's own extraction
found 74 (worst 422.5 ps), so repair on it keeps some margin. The ECO now
frees the ports that a level names in ``slew_repair_ports`` (scan_en for
the bank) while slew is counted and repaired, and the first round counted
30 misses and repaired them. The second round found none.

VSS drop
--------

The worst point was clkbuf_leaf_34_clk at (64.638, 32.94), at the east end
of the south row's second channel. Those rows ended at 65.18 um, 4.6 um past
the strap pair at 60.24 to 60.55 um, and the next pair (65.64 to 65.95 um)
lay over the SRAM's halo, so the row ends were fed from one side only. A
change of the strap pitch or width would move the north-edge pins, which
keep clear of the straps, and the top's floorplan depends on those pins.
Instead the SRAM east of a channel whose rows end more than half a pitch
past a strap pair moves east until the rows cross the next pair. SRAMs 3
and 7 moved from 65.718 to 66.744 um, and that channel widened from 20.03 to
20.96 um. The other channel needed no move. The worst VSS point is now on an
SRAM's bars, at 0.353%.

Clock insertion
---------------

The engine's clock tree was rebuilt in the same checkout during this work,
and its mean insertion at SS fell from 352.4 to 307.6 ps. The bank's tree
came to 301.8 ps before any root delay, and the smallest delay cell took it
to 315.7 ps, outside the 5 ps tolerance, so the clock tree stage stopped.
The root delay step now first tries the smaller sizes listed in
``clock_root_trims`` for the tree's first buffer. BUFx8 in place of BUFx12
gave 304.6 ps. The bank's insertion follows the engine's report, so the
bank must be rebuilt from its clock tree whenever that report changes.

Figures
-------

The earlier figures are from the whole sign-off run of the first bank
(commit 494b448), and the new ones from the two group runs above. Flow
figures are from the stage reports.

=================================  ===================  ===================
Figure                             Before               After
=================================  ===================  ===================
Router markers, sign-off           28                   0
Router markers, flow after ECO     36                   0
LVS shorts                         1                    0
Slew misses, SS                    31 (worst 397.5 ps)  0 (worst 310.6 ps)
Static drop, VSS                   1.0017%, 7.01 mV     0.353%, 2.47 mV
Static drop, VDD                   (passed)             0.367%, 2.57 mV
Setup slack, worst corner          +15.2 ps             +6.0 ps
Hold slack, worst corner           +8.5 ps              +8.2 ps
Bank insertion at SS, flow         347.6 ps             304.6 ps
Port skew, SS                      22.1 ps              15.6 ps
Clock slew, TT                     32.5 ps              34.1 ps
Global route overflow              139 tracks           1000 tracks
Placed cells                       36,315               36,209
Utilization                        67.1%                67.1%
Power at the workload              74.9 mW              75.0 mW
=================================  ===================  ===================

Open points
-----------

* The worst setup path is now mesh_req_data[100] into the mesh input
  register, at +6.0 ps in sign-off. The flow's final stage, on its own
  SPEF, puts it at -5.0 ps (TNS -11.1 ps over three port paths), while the
  ECO's extraction gave +2.6 ps. The gap between the two extractions on
  this path was not looked into.
* Global route overflow rose from 139 to 1000 tracks, tightest at
  (65.0, 35.3) um by SRAM 3's north-west corner, 117% of what detailed
  routing can fill. Detailed routing still ended clean. We did not separate
  the share of the M5 blockage (pins reached on M4 alone) from that of the
  moved SRAM.
* Function, logic and project checks (gatesim, equiv, rtl, structure,
  mutants and the rest) were not run on the new netlist at this point; the
  whole run below ran them.
* The bank's views changed (insertion, pin timing), and the top was rebuilt
  on them later (the top's sign-off record).

Whole run
---------

The engine was then rebuilt on the doorbell fix, and the bank's clock tree
followed its new insertion, with every stage from the tree on redone. The
bank's whole sign-off run on that layout (``signoff run
signoff/slot_bank.toml --record`` on commit e02e5db, four cores, 22 minutes)
passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS slot_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +0.9 ps and hold +12.6 ps, 75.0 mW at the workload, static drop
0.373% on VDD and 0.353% on VSS, 100% of lines and branches, 30 of 30 and
20 of 20 mutants. The run wrote the bank's figures to ``runs/signoff.csv``.
The layout scripts were changed after this run only to take the layout
tool's own repair options from a hook in ``tools/``; the bank's ECO stage,
run again with the hook, gave the same figures.
