Slot bank: first whole sign-off run
===================================

The routed bank (``build/slot_bank/final.def`` and ``final.gds`` as the flow
left them at commit 494b448) went through the whole sign-off run, on four
threads, in 38 minutes. Power and IR drop were then run again with
``--only power,ir`` once the configuration took the workload's power at
the signed-off clock period.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VSS to _09206_ to _09208_ to _09462_
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 31 pins over; worst u_issue_output.data[125]$_DFF_P_/SE 0.3975 ns (at most 0.32)
   OPEN  routing      4 of 11 items passed
           fail rules/Short/M4: 2 ... VSS and _09206_ at 29.005 70.140 um, VSS and _09462_ at 29.005 0.588 um
   PASS  drc          3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     4 of 4 items passed
   SIGNOFF FAIL slot_bank (not signed off): 22 passed; failed: power, ir, lvs, electrical; open: routing, record

   (second run, power and IR only)
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.0017 % (at most 1), 7.01 mV at clkbuf_leaf_34_clk (64.638, 32.94)
   figures: power_mw=74.854

==========================  ===========  ======================================
Figure                      Value        Limit
==========================  ===========  ======================================
Setup slack, worst corner   +15.2 ps     0
Hold slack, worst corner    +8.5 ps      0
Clock latency               353 ps       650 ps (flat, to any flop)
Clock skew                  42.3 ps      60 ps in a partition
Port skew                   22.1 ps      30 ps (ASAP7, sign-off's own)
Clock slew                  32.5 ps      60 ps
Placed cells                36,315
Utilization                 67.1%        (62% at the start of placement)
Power at the workload       74.9 mW      (estimate: SRAMs by their stated power)
Static drop, VSS            1.0017%      1.0% (the partition's share)
Router markers              28           0
==========================  ===========  ======================================

Cause and next step. All the routing markers and the LVS short sit at
x = 29 um, on the M4 pins of the payload SRAMs, where signal wires reach a
pin past the end of the SRAM's own supply bar. The slew misses are the
``scan_en`` (SE) pins of the issue output registers at the far end of its
buffer tree. The static drop misses its 1% share by 0.0017 points at a
clock leaf buffer in the middle of the bank, which the power grid's strap
pitch decides. Each stands in ``signoff/pending``. The first power run
failed because the workload run programs its registers on a slower clock;
the configuration now asks for ``+setup_stretch=1``, which keeps the whole
run at the signed-off period.
