Slot bank: payload rows and channel width
=========================================

The eight payload SRAMs of the bank stand in two rows of four, in pairs that
face each other across a channel of logic. This set of placements decided
where the north row goes and how wide the channels are. All four runs used
one netlist of the bank RTL as it stood before its first commit (28,693
cells, 8,943 flops, of which 7,318 um2 including macros), synthesized at the
slow corner with the RVT and LVT libraries and the synthesis script's cell
limits, but outside ``make`` and without its register-keeping settings. The
die was 112.5 x 118.8 um in every run, at 61.8% utilization at the start of
placement.

Run A put the north row flush with the north edge, with 15.1 um channels
(the least that leaves 14 um of rows between halos). The global route after
placement overflowed by 2,844 tracks, and the tightest spot was the mouth of
the second channel of the north row:

.. code-block:: text

   Total          1196959        573123           47.88%             8 /  8 / 2844
   Tightest area (55.9, 85.5) (58.1, 87.8) um: 146% of what detailed routing can fill

The cause is the data flow. The north row's channels were closed at the die
edge, so the write data from the mesh registers and the read data toward the
engine bus both had to pass the channel's one mouth, 15 um wide, for 290 SRAM
pins per channel. Widening the channels to 20 um (run B) helped only a
little, and the hot spot stayed at the same mouth. Moving the north row down
by a 14.6 um band of rows along the north edge (run C) opens each channel at
both ends. The band takes the mesh input registers, the write data enters
the channels from above and the read data leaves below. Overflow fell to 117
tracks, and the hot spot moved to the south row at 110%. With the band but
15 um channels (run D) the overflow was 371, so both changes are kept.

=====  ========================  =======  ========  ========  ========  ===========
Run    North row, channels       WNS      TNS       Hold      Overflow  Hot spot
=====  ========================  =======  ========  ========  ========  ===========
A      flush, 15.1 um            +22.8    0         -6.9      2844      146%
B      flush, 20.0 um            -9.5     -9.5      -6.8      1874      134%
C      below a band, 20.0 um     +27.2    0         -6.9      117       110%
D      below a band, 15.1 um     +9.9     0         -6.8      371       112%
=====  ========================  =======  ========  ========  ========  ===========

The WNS moves by about 30 ps between runs with no change of logic, which is
the spread of placement, so only the overflow decided here. The worst path of
run C is inside the slot table, 18 cell stages from a link register to a
slot's link flag, with 27 ps to spare.

Not checked in these four runs: no detailed routing, the bank constraints had
no port delays yet, and the netlist is not the one that ``make
synth-slot_bank`` writes. The layout of run C is the one in
``flow/slot_bank``.

The first run of that layout from ``make layout`` (run E), on the bank of
commit 9fc5db5 (29,329 cells, 9,076 flops) and with the setup repair that
placement has had since, gave a die of 114.3 x 118.8 um at
61.7% and passed the floorplan and scan check with six chains of 1,512 to
1,513 flops. Its slack is +47.6 ps, and the deepest paths run from a slot's
state to the free list and the scheduler, 17 to 19 stages. The overflow rose
to 253 tracks with the larger netlist, still under a tenth of run A's.

.. code-block:: text

   slack  stages module                    startpoint                               endpoint
   47.6   19     u_slot_table>u_free_list  g_slot[109].u_slot.state[2]/QN           u_free_list.slot[0]/D
   49.0   17     u_slot_table>u_scheduler  g_slot[100].u_slot.ready/QN              u_scheduler.slot[2]/D

The bank's ``rst_n`` reaches its flops without a register at the pin. The
placed bank's Liberty view gives that pin a setup time of 226 ps at the slow
corner, where the other inputs, each registered at its pin, need about 40 ps.

Run F moved the bank's controls, resets and scan pins from the west edge
between the payload rows to the west end of the north edge, as the plan has
them, ahead of the mesh pins. The slack fell to +40.2 ps and the overflow
rose to 553 tracks, with the worst spot still at the mouth of the south
row's second channel (113%). The pins are kept on the north edge, because
the top's reset stages and control wiring run in the band above the banks.

Run G tried the same for the south row, raising it by a 15.1 um band of rows
along the south edge, so that its channels open at both ends too. The band
between the rows then shrank from 35.4 to 20.3 um and became the bottleneck:
the overflow rose to 2,283 tracks with the worst spot at 131% in the middle
of the bank (65, 68 um), for a slack of +51.1 ps. The south row stays flush
with the south edge.

Run H widened the channels of both rows to 23 um, to give the south row's
mouths more room. The worst spot moved into the north band (48, 110 um, 114%)
and the overflow rose to 1,123 tracks. The channels stay at 20 um.

Placement that looks at routes as well (``global_placement
-routability_driven``) gave run F's layout again, to the last track, so the
congestion stays below the point at which it swells cells. The flow does
not set it.

The bank of commit 737b402 registers its reset at the pin. With the kept
layout (run I) it is 113.4 x 118.8 um at 61.8%, meets timing by 37.3 ps,
and overflows by 82 tracks. Its deepest paths run from the scheduler and
the status queue into a slot's state, 14 to 17 stages.
