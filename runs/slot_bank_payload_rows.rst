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

Not checked: no run was routed in detail, the bank constraints had no port
delays yet, and the netlist is not the one that ``make synth-slot_bank``
writes. The layout of run C is the one in ``flow/slot_bank``.
