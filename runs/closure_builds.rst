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
