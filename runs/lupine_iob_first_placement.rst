Top: first placement with placed partitions
===========================================

This is the first placement of the top from ``make layout`` at commit
9fc5db5. The partitions stand in it as the abstracts of their own placed
runs (the bank's run E and the engine's "repair" run), with Liberty views
written from the SDC without its driving cell, one corner a session. The top
itself has 13,840 cells and 4,841 flops.

The strip is 697.6 x 129.1 um (5.4:1), wider than the plan's 654 um because
the engine is 162.6 um wide. The partitions stand at x = 24.0, 150.2, 276.5,
451.1 and 577.3 um, 2.0 um above the south edge, with banks 2 and 3
mirrored. Every channel is 11.98 um, the widest that keeps the partitions on
the 48 nm grid of their M4 and M5 pins. The floorplan and scan check passes, with two chains of 2,372 flops on
``clk`` and one of 91 on ``reg_clk``. The global route after placement has
no overflow, and the buses over the inner banks take 16% of M6.

Every failing endpoint is a scan port of a partition, 37 in all:

.. code-block:: text

   slack   stages module       startpoint              endpoint
   -509.8  19     level>port   u_bank3/scan_out[5]     scan_out[23]
   -508.3  14     port>level   scan_in[23]             u_bank3/scan_in[5]
   -487.4  22     port>level   scan_in[21]             u_bank3/scan_in[3]

The scan ports sit on the west edge, as the specification places them, and
the functional constraints give them the mesh port's budgets of 375 ps in
and 333 ps out. Bank 3's scan pins are about 690 um away, at its east edge,
because the bank is mirrored. No placement closes that in functional mode,
where the chains are idle. The remedy belongs to the constraints (no
functional budget on the scan ports, with its reason written), and until
then these paths stay open.

Without the scan ports the top meets timing at placement. The tightest paths
are the control registers' outputs to bank 0 (+29.9 ps, 9 stages) and the
clock reset synchronizer to the bank reset stage (+42.4 ps). The path from
the bank reset stage to each bank's ``rst_n`` meets with 155 ps, but the bank
spends 226 ps of its period on that pin, because it does not register the
reset at the pin.

Second round
------------

The functional constraints then dropped the setup check on the idle scan
chains (commit 3a4fbd0), and the flow moved the banks' control pins to their
north edge and the top's mesh and fabric pins onto M5 straight over their
partition pins, as the plan has them. Each partition's reset stage is now
fenced into the north band over its partition. The top then met timing
(+4.5 ps, run 2), but placement had buffered it to 30,797 cells and the
global route overflowed by 2,130 tracks, 1,146 of them on M6.

Run 3 put the banks' control pins back on their west edge, to see whether
they crowd the top. It still overflowed by 996 tracks, so the pins were not
the main cause. Placement had priced every top wire at the average
resistance of all layers (0.032 ohm per um), while the only layers over the
partitions are M6 and M7 (0.012 to 0.013 ohm per um), which the long nets
must use. With the top's signal wires estimated on M6 and M7 (run 4), the
overflow fell to 624 tracks and no spot is above 101%. The buffer count did
not fall with it (10,947 buffers from timing-driven placement and repair,
against 8,372 in run 2), so the gain comes from where placement put the
cells rather than from fewer of them, and it has not been traced further.

=====  ==============================  =======  ===  =========  ========  ===========
Run    Change                          WNS      TNS  Hold       Overflow  Cell area
=====  ==============================  =======  ===  =========  ========  ===========
2      scan false path, pins on M5     +4.5     0    +23.5      2130      3778 um2
3      run 2, bank controls west       -37.3    -54  +17.8      996       3611 um2
4      run 2, wires on M6 and M7       +17.8    0    +23.2      624       4180 um2
5      run 4, chains in vertical bands +71.4    0    +23.2      227       4215 um2
=====  ==============================  =======  ===  =========  ========  ===========

Most of the remaining overflow came from the scan chains. The top's two
``clk`` chains each take half of the strip, about 350 um wide and 129 um
tall, and the stitching walked each half in bands 5 um high across its
width. Every band hopped between the west end, the station channels and the
north band, so consecutive flops were often hundreds of um apart, and those
scan nets ran along the crowded channels and band. The stitching now lays
its bands across the shorter side of each chain's strip, which gives
vertical bands at the top. The partitions' strips are tall, so their bands
stay horizontal and their chains are unchanged. With that (run 5) the
overflow is 227 tracks, the worst spot 98%, and the slack +71.4 ps, while
the number of buffers stays about the same (11,102):

.. code-block:: text

   slack  stages module              startpoint                        endpoint
   71.4   16     u_csr.u_cnt_retried u_cnt_retried.high_next[2]/QN     u_cnt_retried.high_next[23]/D
   80.3   5      port>u_mesh0        mesh0_req_addr[0]                 u_mesh0.u_request.main_data[7]/D

In run 4 the worst paths were the engine's context read data into the
control registers at the west end, 10 stages with 17.8 ps to spare, and the
mesh inputs into their adapters (+57.8 ps). Over 11,000 buffers remain in
the top, most of them on the mesh adapters' and stations' outputs, the
control registers' outputs and the mesh inputs. Each partition output is
driven by its port register alone, and the partition constraints give every
port a load of 5 fF. A buffer on each partition output, sized for the wire
that it drives at the top, might take some of them out of the channels.
That has not been tried.

Third round: fences that hold
-----------------------------

Runs 1 to 5 did not place what the floorplan meant. The scan swap makes
each flop anew under its own name, and the new flop was in no fence, while
the synthesized gates keep no module name and were never in one. The fences
were therefore nearly empty, yet they still kept every other cell out of
the north band, the station channels and the west end. In run 5 most of
mesh adapter 0's flops stood in the plain channel at x = 140 um, the control
registers in the east station channel and the register port in the south
band. The swap now keeps a flop in its fence, a fence takes the gates whose
loads all lie inside it, and the floorplan check holds the stations and the
adapters to their regions.

With fences that hold, which ones to draw was tried in turn. Runs a, b and c
used the bank of run E, runs d to g the bank of commit f58207f (113.8 um
wide):

=====  ===========================================  =======  ========  ===============
Run    Fences                                       WNS      Overflow  Adapter flops
                                                                        over their bank
=====  ===========================================  =======  ========  ===============
a      none                                         -30.8    1         not checked
b      stations                                     +23.2    2718      not checked
c      stations, adapters, west end                 -400.4   733460    not checked
d      stations, adapters, control registers        -21.1    116596    all
       over the engine
e      stations                                     +95.1    2840      559, 160, 468,
                                                                        601 of 680
f      stations, adapters                           +72.1    8279      all
g      as f, bank controls at the east end          +55.0    21168     all
h      as f, bank of commit 737b402                 +94.9    6540      all
=====  ===========================================  =======  ========  ===============

A fence on the west end (run c) or on the control registers (run d) leaves
the registers' wide fan-out to the banks and the engine no room nearby, and
the overflow runs away. With the stations fenced alone (run e) the control
registers' flops and many buffers crowded the band over bank 1, and 443
of mesh adapter 1's 680 flops went into the plain channel and 77 into the
band over bank 0. Run f is kept: stations and
adapters fenced, the control registers and the register port free. It
meets timing by 72.1 ps. The tightest paths are the engine's fabric outputs
to their ports and the control registers' read multiplexer (15 stages,
+89.5 ps). Its overflow is 8,279 tracks, and
the worst spot (134%) is over bank 1's north-west corner, where mesh
adapter 1's address bits meet the bank's control pins, with 1.4% of the die
above 100%.

The control registers settle in the north band over the engine, not in the
west end of the plan, because a fence there costs far more than it keeps.

Run g moved each bank's controls to the east end of its north edge, which
faces the engine and the control registers in every copy. The bank alone
gained (132 against 185 tracks), but the top's overflow rose to 21,168
with the worst spot (147%) in the south band under the west station
channel, so the controls stay at the west end. On the bank of commit
737b402, which registers its reset at the pin, the kept layout (run h)
meets timing by 94.9 ps with an overflow of 6,540 tracks.

Not checked: no clock tree, so the port skew, the tap spread and hold across
the partitions are open, and the partitions' views carry ideal clocks.
