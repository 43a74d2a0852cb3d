Issue engine: first whole sign-off run
======================================

The routed engine (``build/issue_engine/final.def`` and ``final.gds`` as
the flow built them, with the project at commit 4b8932e) went through the
whole sign-off run on four threads, in 62 minutes. Every failing item is on
the pending list, so the verdict is OPEN. It needed most of the machine's memory for
its ``rtl`` check, which an earlier partial run lost to the out-of-memory
killer while other jobs ran.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.012813 ns (at least 0), bank0_iss_data[201] to g_ingress[0].u_ingress.in_data[201]$_DFF_P_/D; 1 of 42379 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 25 pins over; worst load_slew16564/A 0.5539 ns (at most 0.32)
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=28.804 period_ns=0.833 setup_slack_ns=-0.012813 hold_slack_ns=0.00418 ...
   SIGNOFF OPEN issue_engine (not signed off): 25 passed; open: slack, electrical, record

Cause. The one setup miss and the slew misses share a cause: bank 0's
``iss_data`` pins on the engine's west edge feed ingress registers that
placement put far from the pins, on long wires that the ECO's design repair
buffered only in part. The engine's clock tree is split around the context
SRAM, which no wire on M2 to M5 crosses, and the ingress registers on the
far side of it see the detour. A fence that keeps each bank's ingress
registers next to its pins is the fix we would try next; it was not run.
