Lupine-IOB integration notes
============================

Partition ports
---------------

Both partitions are hardened once and placed as blocks under the top. Every
partition port is registered inside the partition next to its pin, and
every ready or credit output comes straight from a flop. ``rst_n`` of a
partition is a synchronous, active-low reset that the top drives from a
flop. Each partition declares its scan ports in its RTL, and its
``scan_out`` bits are driven from the stitched chains after placement.

Slot bank (``slot_bank``, parameter ``SLOTS``, default 128)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ==============================================
Port                    Dir    Width  Description
======================  =====  =====  ==============================================
``clk``                 in     1      Main clock
``rst_n``               in     1      Synchronous reset, active low
``scan_en``             in     1      Scan shift enable (clock gate test enable)
``test_mode``           in     1      Test mode
``scan_in``             in     6      Chain inputs
``scan_out``            out    6      Chain outputs
``mesh_req_valid``      in     1      Mesh request, as at the top's mesh port
``mesh_req_ready``      out    1
``mesh_req_data``       in     256
``mesh_req_addr``       in     52
``mesh_req_core``       in     6
``mesh_req_last``       in     1
``mesh_rsp_valid``      out    1      Mesh response, as at the top's mesh port
``mesh_rsp_ready``      in     1
``mesh_rsp_core``       out    6
``mesh_rsp_status``     out    16
``iss_valid``           out    1      One beat of a write toward the engine
``iss_data``            out    256    Payload bytes 0 to 31, then 32 to 63
``iss_addr``            out    52     Store address, on both beats
``iss_queue``           out    8      Queue index, on both beats
``iss_slot``            out    7      Slot number, on both beats
``iss_reject``          out    1      Store outside the window, on both beats
``iss_last``            out    1      High on the second beat
``iss_credit``          in     1      One engine ingress beat freed
``cpl_valid``           in     1      Completion toward the bank
``cpl_slot``            in     7      Slot number
``cpl_code``            in     2      0 accept, 1 retry, 2 queue disabled,
                                      3 outside the window
``cfg_window``          in     32     ``WINDOW`` register
``cfg_retry_limit``     in     4      ``RETRY[3:0]``
``cfg_backoff``         in     8      ``RETRY[15:8]``
``evt_tail_drop``       out    1      Pulse: a lone second beat was dropped
======================  =====  =====  ==============================================

The bank sends the two beats of a write in consecutive cycles, and starts a
write only while it holds two credits. It holds 8 credits after reset, the
depth of its ingress buffer in the engine. Completions are never refused.

Issue engine (``issue_engine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  =====  =====  =========================================
Port                         Dir    Width  Description
===========================  =====  =====  =========================================
``clk``                      in     1      Main clock
``rst_n``                    in     1      Synchronous reset, active low
``scan_en``                  in     1      Scan shift enable
``test_mode``                in     1      Test mode
``scan_in``                  in     7      Chain inputs
``scan_out``                 out    7      Chain outputs
``bankN_iss_*`` (N = 0..3)   in            ``valid``, ``data[255:0]``,
                                           ``addr[51:0]``, ``queue[7:0]``,
                                           ``slot[6:0]``, ``reject``, ``last``:
                                           the bank's ``iss_*`` after one station
``bankN_iss_credit``         out    1      Toward bank N
``bankN_cpl_valid``          out    1      Toward bank N
``bankN_cpl_slot``           out    7
``bankN_cpl_code``           out    2
``fab_*``                    both          The top's fabric port, unchanged
``ctx_req_valid``            in     1      Register access to queue state, held
                                           until ``ctx_rsp_valid`` and then low
                                           for at least one cycle
``ctx_req_write``            in     1      High for a write
``ctx_req_sel``              in     2      0 context, 1 ``QCTL[q]``, 2 ``QCTL_ALL``
``ctx_req_queue``            in     8      Queue index q
``ctx_req_wdata``            in     64     Context, or ``QCTL`` in bits ``[7:0]``
``ctx_rsp_valid``            out    1      One-cycle pulse: access done
``ctx_rsp_rdata``            out    64     Read data with ``ctx_rsp_valid``
``cfg_age_period``           in     16     ``BATCH[15:0]``
``evt_accept``               out    1      Pulse: a write was accepted
``evt_retry``                out    1      Pulse: a retry completion
``evt_doorbell``             out    1      Pulse: a doorbell was sent
``evt_cpl_drop``             out    1      Pulse: a completion was dropped
``evt_reject``               out    1      Pulse: a store ended with result 2 or 3
===========================  =====  =====  =========================================

Stations
~~~~~~~~

The top puts exactly one register stage on every signal between a bank and
the engine, in each direction, in the station channel next to the engine.
A station has no enable and no reset other than the valid and credit bits,
which reset to zero.

The top also puts one register stage on each direction of the engine's
``ctx_*`` port, and on each partition's ``cfg_*`` inputs and ``evt_*``
outputs, because the control registers sit far from the far partitions.
These stages are not fenced.

Partition views
---------------

The top is built on each partition's routed views: the LEF abstract and one
Liberty file per corner (slow, typical, fast), each written in a session of
its own from the partition's constraints without their driving-cell lines.
Both partitions are built to the same clock insertion inside, about 355 ps
for the bank and 362 ps for the engine at the slow corner, and the top's
H-tree balances its taps to them.
