Top: register stages on the long control paths
==============================================

The first flat check of the routed top (run H of the top's clock tree
record) missed setup by 248.5 ps on 33 register paths. Thirty-two ran from
the engine's ``ctx_rsp_valid`` into the control registers' read data, which
sit at the west end of the north band, about 330 um away across the most
crowded part of the strip:

.. code-block:: text

   flat_setup_ps -248.5 (limit >= 0) at SS func FAIL

Each direction of the context port got one register stage between the
control registers and the engine (commit 68df8b9). The engine waits for its
request valid to fall before it takes a new request, and the control
registers hold the request until the response, so the extra cycle each way
needs no other change. The bench passed all nine runs and the four-state
check on it. Rebuilt from synthesis, the top's own timing then showed the
next group: the event pulses from the far banks into the counters and the
configuration from the control registers to the far banks, over up to
600 um:

.. code-block:: text

   -87.5  level>u_csr  u_bank3/evt_tail_drop      u_csr.u_cnt_tail_dropped.events_q[3]$_DFF_P_/D
   -67.6  u_csr>level  u_csr.cfg_window[2]$_DFFE_PP_/QN  u_bank3/cfg_window[2]

Every partition's configuration and event pulses then got a register stage
of their own (commit a90ace4). Counters count a cycle later, and a
configuration write reaches the partitions a cycle later, well inside the
interface specification's eight cycles for ``WINDOW``.

==========================  ===============  ===============  ===============
Figure                      Run H            Context stages   Config and event
                                                              stages
==========================  ===============  ===============  ===============
Flat register setup (SS)    -248.5 ps        -86.7 ps         -2.7 ps
Flat hold (FF)              +6.1 ps          +5.1 ps          +7.4 ps
Top's own WNS, final        -249.3 ps        -87.5 ps         -60.3 ps
Top's own TNS, final        -8,919.6 ps      -7,214.2 ps      -2,961.1 ps
Tap spread, SS / FF         8.6 / 8.7 ps     7.5 / 6.7 ps     5.4 / 9.6 ps
Flat skew, SS               91.3 ps          92.2 ps          101.1 ps
Router markers              0                0                0
==========================  ===============  ===============  ===============

What is left. The top's worst paths are now the engine's fabric outputs to
the die's ports (-60.3 ps in the top's own timing). The engine's output
budget (500 ps of output delay inside the partition) leaves the top about
80 ps for its port buffers at a 417 ps port budget, and the engine's flops
arrive later than the mean that the port delays count from. The fix is a
tighter output budget for the ``fab_*`` ports in the engine's constraints,
which means routing the engine again; it was not done. In the flat session
the fabric inputs into the engine and a few mesh inputs read up to
-50.0 ps, but that session takes the port budgets' reference over every
flop of both levels, about 40 ps from the top's own reference, so the port
paths are left to the top's sign-off run. Register paths miss by 2.7 ps on
two endpoints.

Sign-off timing of the routed top
---------------------------------

The sign-off command's timing, layout and decks groups were then run on the
routed top (flow on commit 7886fae, after the clock tree's buffer nets got
names of their own). With the extracted wires the fabric outputs meet their
budget, and setup misses on one mesh input by 3.2 ps:

.. code-block:: text

   OPEN  slack        40 of 45 items passed
           fail setup/func/SS: -0.003217 ns (at least 0), mesh1_req_data[97] to u_mesh1.u_request.main_data[156]$_DFFE_PP_/D; 1 of 13096 endpoints miss
           fail min_period/func/SS: -0.001784 ns (at least 0), u_engine/clk
           fail removal/shift/SS: -0.060365 ns (at least 0), rst_n to u_clk_reset_sync.meta$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 502 pins over; worst u_bank3/test_mode 2.609 ns (at most 0.32)
           fail port_buffers: 984 ports meet logic with no buffer or pad between
   PASS  parasitics, grid, placement, corners, macros, routing

The top's flow inserts no port buffers, and ``test_mode`` runs unbuffered
across the strip to every bank, where nothing reads it; both want buffers
in the top's placement stage. The removal miss is the asynchronous reset
into the reset synchronizer in shift mode, whose port budget the shift
constraints do not yet relax. These were not fixed in this round.
