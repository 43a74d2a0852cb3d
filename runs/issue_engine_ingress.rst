Issue engine: ingress registers at their pins
=============================================

The engine's whole sign-off run (see `Issue engine: first whole sign-off
run`) left one setup miss of -12.8 ps, on ``bank0_iss_data[201]`` into
``g_ingress[0].u_ingress.in_data[201]``, and 25 pins over the 320 ps slew
limit, worst 554 ps at ``load_slew16564/A``. These runs took the engine
from ``make route-issue_engine`` on four threads, changing only its
placement stage, and checked the result with partial sign-off runs.

Cause
-----

The bank pin registers were nowhere near their pins. In the routed engine
the registers of banks 0 and 1 sat 73 um from their west-edge pins on
average, with the worst 155 um away, since placement drew them toward the
four entries of their ingress buffer, which it put east of the middle. Their
mean position was at x = 84 um, the west face of the context SRAM. The
slew misses were on buffers at either side of the SRAM between y = 111 and
118 um, on wires that the estimates drew straight across it:

.. code-block:: text

   load_slew16564/A  driven from (101.1, 112.6) um, its load at (80.8, 117.5) um
   load_slew16667/A  driven from (101.0, 112.9) um, its load at (79.5, 117.2) um

The SRAM stands from y = 76.1 um up to the north edge and no routing layer
crosses it, so each such wire went round its south end. The ECO's design
repair put its buffers along the straight line, and they came out on either
side of the SRAM with the long way round still between them. We counted the
nets on the placed engine that have pins on both sides of the SRAM and none
below its south edge: 254 of them.

Fix
---

Placement now does two things that a level can ask for in its settings,
and only the engine does.

* The flops on the bank ports are fenced into a strip 6 um deep along the
  edge that holds their pins, from 1 um below the lowest pin to 1 um above
  the highest (570 flops on each side).
* Once the cells are placed, every signal net whose driver and some loads
  lie north of the SRAM's south edge on opposite sides gets a buffer
  (BUFx4) 2 um below the SRAM's corner on the loads' side, which then
  drives those loads. The repairs after it see the wire round the SRAM. The
  buffers are kept from repair, which would remove them. Clock nets are left
  to the tree, which splits at the SRAM in its own way.

The ECO also repairs the slew of the scan_en tree now, which case analysis
otherwise hides from it, through the setting that the bank uses for this.

Run 1 split the clock nets at the SRAM too, because they are not yet marked
as clock nets at placement. A wall buffer then stood in the clock path of
the registers north-east of the SRAM, which came out 35 to 40 ps late. Its
partial sign-off run (timing and layout) met setup at +10.7 ps but read a
clock skew of 69.7 ps and a port register skew of 41.6 ps (limit 41.65),
and left 16 scan-enable pins over the slew limit (worst 394 ps). Run 2
leaves clock nets alone and frees scan_en in the ECO.

Results
-------

On placement, with the number of nets that must go round the SRAM:

==========================  ========  ===========  ===================
Placed engine               Before    Fence alone  Fence and buffers
==========================  ========  ===========  ===================
WNS                         +44.3 ps  +41.1 ps     +49.7 ps (run 2)
Bank registers' mean reach  73 um     5 to 8 um    5 to 8 um
Nets round the SRAM         254       209          36
Overflow after placement    5         207          326
==========================  ========  ===========  ===================

With the fence alone, all four banks' entries moved west, so the east
registers' wires crossed the SRAM in their turn. The overflow counts the
global route that placement makes for its report; it sits under the SRAM's
south edge, where every east to west wire now passes.

Through the flow, from its own reports on extracted routes, and from the
sign-off runs (``signoff run signoff/issue_engine.toml --only
slack,electrical,clocks --out build/signoff/issue_engine.s2_timing`` on
run 2, and the whole run before). The routing check alone
(``--only routing --out build/signoff/issue_engine.s2_routing``) passed on
run 2 as well:

==================================  ======================  ======================
Figure                              Before                  Run 2
==================================  ======================  ======================
Clock tree stage WNS / hold         +24.8 / +7.2 ps         +26.1 / +6.8 ps
Global route WNS / TNS              -146.0 / -8,399.1 ps    -29.7 / -308.1 ps
Global route overflow               185 tracks              150 tracks
ECO rounds                          3                       2
ECO WNS / hold                      -35.9 / +9.0 ps         +2.6 / +9.3 ps
Router markers                      0                       0
Cell area                           13,084 um2              13,014 um2
Hold cells, share of cell area      5.9%                    5.7%
Sign-off setup, SS                  -12.8 ps                +4.0 ps
Sign-off hold, worst corner         +4.2 ps                 +8.5 ps
Sign-off slew misses                25 (worst 554 ps)       0
Sign-off clock latency, SS          358.3 ps                314.7 ps
Sign-off clock skew                 45.6 ps                 55.4 ps
Sign-off port register skew         22.2 ps                 33.7 ps
Sign-off clock-pin slew, TT         42.2 ps                 32.8 ps
==================================  ======================  ======================

What is still open
------------------

The clock skew is 9.8 ps worse than before. Its extremes in run 2 are two
registers just east of the SRAM, ``g_ingress[3].u_ingress.g_entry[3].u_beat1.q[192]``
at 356.7 ps and ``u_transmit.u_data.q[252]`` at 350.2 ps. The next latest
register reads 338.9 ps, and the earliest 300.8 ps. Why these two
come out late was not traced. The port register skew also moved closer to its limit.

The flow's final stage read -7.6 ps on ``ctx_req_queue[7]``, a north-edge
port east of the SRAM whose register lies west of it, through a wall buffer
with 277 ps at its input, where the ECO's last extraction read +2.5 ps and
sign-off +4.0 ps. Because the wall buffers are kept from repair, they are
never resized.

Not run: no run took the fence alone through routing, so the share of
each change in the result is not known. No whole sign-off run was made on
run 2, so power, IR, DRC, LVS, equivalence and the netlist checks were not
repeated. The bank and the top were not rebuilt on the new engine.

Whole run on the doorbell fix
-----------------------------

The engine was then rebuilt from synthesis on the doorbell fix, with the
same placement settings; its ECO left five shorts by the context SRAM's
corner, which the ECO's new reroute of marked nets cleared. The engine's
whole sign-off run on that layout (``signoff run signoff/issue_engine.toml
--record`` on commit 4b898c7, four cores, 69 minutes) ended OPEN, with only
its two listed rows failing:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk: 0.054348 ns (at most 0.04165), u_contexts.u_response.q[4]$_DFF_P_/CLK
                at 0.4031, mean 0.3487; 5 of 1704 port registers over
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN issue_engine (not signed off): 25 passed; open: clocks, electrical

Setup +7.4 ps and hold +7.1 ps, 28.4 mW at the workload, static drop 0.252%
on VDD and 0.225% on VSS, 100% of lines and branches, 28 of 30 and 19 of
20 mutants. One pin is over the slew limit (415 ps at SS), left by the
ECO's last round, and five port registers by the context SRAM sit 54.3 ps
from the port registers' mean clock arrival, against 41.65 ps. The run
wrote the engine's figures to ``runs/signoff.csv``.
