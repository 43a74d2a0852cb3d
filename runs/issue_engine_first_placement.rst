Issue engine: first placement at full size
==========================================

This is the first placement of the engine from ``make layout-issue_engine``,
on the engine RTL of commit 1697c96. Synthesis gave 58,007 cells with 20,879
flops and 9,854 um2 of cells. With the scan flops counted, the cells and the
context SRAM need a core of 18,980 um2 at 64%, so the die is 162.6 x 118.8
um. That is more than twice the 76 um width of the plan, whose estimate was
42,000 cells at 0.12 um2 each. The top grows by the same 87 um, to about 691
um.

The context SRAM stands flush with the north edge just east of the clock
pin, facing west, with 61 um of rows east of it. Placement started at 63.9%
and met timing with the engine's port budgets of 500 ps each way:

.. code-block:: text

   slack  stages module               startpoint                      endpoint
   15.4   3      u_transmit>port      u_transmit.u_data.q[221]/QN     fab_req_data[221]
   23.1   15     u_doorbell>u_transmit u_doorbell.doorbell_urgent/QN  u_transmit.u_data.q[194]/D
   40.8   19     u_tags>u_queues      u_tags.accept_valid/QN          u_queues.count[146][9]/D

The tightest paths are the fabric data outputs, three stages from the
transmit register to a south-edge pin, and the deepest logic is the accept
count update, 19 stages with 41 ps to spare. The global route after
placement overflowed by 109 tracks, 60 of them on M2.

The scan chains missed the specification's 3,000 flops. The partition ports
gave the engine six chains, and its 20,879 flops need seven. The interface
then gave the engine a seventh chain pair (commit 8f2b56e), and the flow
stitches seven. The rerun from ``make layout-issue_engine`` on that commit
passes the floorplan and scan check:

==================  ==================  ==================
Figure              Six chains          Seven chains
==================  ==================  ==================
WNS / TNS           +15.4 / 0 ps        +21.2 / 0 ps
Placed hold         -6.8 ps             -6.8 ps
Overflow            109 tracks          3 tracks
Cell area           11,771 um2          11,776 um2
Chain length        3,479 to 3,480      2,982 to 2,983
Floorplan check     chains missed       pass
==================  ==================  ==================

The netlists differ only in the scan ports, so the changes in slack and
overflow are the spread of placement. Placement has since repaired setup
after the design rules, for the long wires of the top. On the same engine
(run "repair" in the table, from ``make layout`` at commit 9fc5db5) the
slack rose to +44.3 ps for 29 um2 more cells, with the fabric data outputs
still the tightest paths.

Not checked: no detailed routing, and no clock tree, so hold and port skew
are open.
