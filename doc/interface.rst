Lupine-IOB interface
====================

Lupine-IOB is seen from outside through four mesh ports (one per slot bank),
one fabric port, a register port on its own clock, and the test ports. This
page gives every port and register of the top, the protocols on them, and
the outcome wherever two requests can meet on one address or resource. A
testbench can be written from this page alone.

Clocks and resets
-----------------

=============  =====  ==================================================
Port           Dir    Description
=============  =====  ==================================================
``clk``        in     Main clock, 833 ps (1.2 GHz). Every port except
                      ``reg_*`` is sampled and driven on its rising edge.
``rst_n``      in     Reset of the ``clk`` domain, asynchronous, active
                      low. Synchronized inside.
``reg_clk``    in     Register port clock, 4 ns, asynchronous to ``clk``.
``reg_rst_n``  in     Reset of the ``reg_clk`` domain, asynchronous,
                      active low. Synchronized inside.
=============  =====  ==================================================

Either reset can be asserted alone. Their effects are given under
`Resets`_ below.

Mesh ports
----------

There are four mesh ports, ``mesh0_`` to ``mesh3_``. Mesh port N serves
the 16 cores of slot bank N. Each port has a request channel (core to
bridge) and a response channel (bridge to core), each with valid and ready.
A transfer happens in a cycle in which both valid and ready are high.

=========================  =====  =====  =======================================
Port                       Dir    Width  Description
=========================  =====  =====  =======================================
``meshN_req_valid``        in     1      A beat is offered
``meshN_req_ready``        out    1      The bridge takes the beat
``meshN_req_data``         in     256    Payload bytes 0 to 31 (first beat) or
                                         32 to 63 (second beat)
``meshN_req_addr``         in     52     Store address, read with the first beat
``meshN_req_core``         in     6      Core ID, read with the first beat. Any
                                         value on any port. It is returned with
                                         the status and not used otherwise
``meshN_req_last``         in     1      Low on the first beat, high on the
                                         second
``meshN_rsp_valid``        out    1      A status is offered
``meshN_rsp_ready``        in     1      The core takes the status
``meshN_rsp_core``         out    6      Core ID of the store
``meshN_rsp_status``       out    16     Status of the store (see below)
=========================  =====  =====  =======================================

A store is two beats. The first beat carries ``_last`` low, the store
address, the core ID and bytes 0 to 31 of the payload (``_data[7:0]`` is
byte 0). The second beat carries ``_last`` high and bytes 32 to 63. The
bridge takes the second beat as soon as it is offered after the first, so
a core must not put another store between them. Valid must stay high and
the beat stable until ready is seen, as usual.

The address selects a device queue. Bits ``[51:20]`` must equal the
``WINDOW`` register, and bits ``[19:12]`` give the queue index (0 to 255,
one 4 KiB portal per queue). Bits ``[11:0]`` are passed to the device.

Every store gets exactly one status on the response channel of its own
port, with its core ID. The status holds the queue index and the result:

=============  ======================================================
Bits           Field
=============  ======================================================
``[15:8]``     Queue index of the store (address bits ``[19:12]``)
``[7:4]``      Retries after which the store was issued again (0 to
               15), a reissue that ends with result 2 included
``[3:0]``      Result: 0 accepted, 1 retry limit reached, 2 queue
               disabled, 3 address outside the window
=============  ======================================================

Statuses of stores from one core to one queue index come back in the order
of the stores, whatever their results. Statuses for different queues can
come back in any order. Once every slot of the bank is held, the port
takes at most one more store (both its beats), which waits in the mesh
adapter until a slot is freed, and then holds request ready low. With
``rsp_ready`` low a port takes at most 131 stores more than the statuses
that its core has taken: 128 slots, two statuses in the top's response
stage, whose slots are already free, and one store in the mesh adapter.
Ready is also low while the ``clk`` domain is in reset.

Fabric port
-----------

The fabric port sends non-posted 64-byte writes and posted doorbell writes
to the I/O fabric, and receives completions. It is credited: the bridge
holds one credit for each beat that the fabric can buffer, sends a beat
only while it holds a credit, and gets a credit back for each pulse of
``fab_credit``.

=====================  =====  =====  ===========================================
Port                   Dir    Width  Description
=====================  =====  =====  ===========================================
``fab_req_valid``      out    1      A beat is sent in this cycle
``fab_req_data``       out    256    Beat data
``fab_req_addr``       out    52     Write address, the same on both beats
``fab_req_tag``        out    10     ``[9]`` high for a doorbell. For a write,
                                     ``[8:7]`` bank and ``[6:0]`` slot
``fab_req_last``       out    1      High on the last beat of a write
``fab_credit``         in     1      Each cycle high returns one beat credit
``fab_cpl_valid``      in     1      A completion arrives
``fab_cpl_tag``        in     9      Tag of the completed write
``fab_cpl_retry``      in     1      High: retry. Low: accept
``fab_link``           out    1      High while the bridge can take
                                     completions and credits
=====================  =====  =====  ===========================================

A write is two beats in consecutive cycles with the same address and tag:
bytes 0 to 31 with ``fab_req_last`` low, then bytes 32 to 63 with
``fab_req_last`` high. The address is the queue context's page base
(context bits ``[39:0]`` as address bits ``[51:12]``) joined to bits
``[11:0]`` of the store address. The tag is ``{1'b0, bank, slot}``, and no
tag is sent again before its completion has arrived.

A doorbell is one beat with ``fab_req_last`` high and tag
``{2'b10, queue}``. Its address is the context's page base joined to the
context's doorbell offset (context bits ``[51:40]``). Its data holds the
number of writes that it covers in bits ``[15:0]`` and the queue index in
bits ``[23:16]``; the other bits are zero. Doorbells get no completion.

A completion is taken in every cycle in which ``fab_cpl_valid`` is high and
``fab_link`` is high. A write is outstanding from the cycle of its first
beat until its completion is taken. A completion whose tag has no write
outstanding is dropped and counted in ``CNT_CPL_DROPPED``.

``fab_link`` is low while the ``clk`` domain is in reset, and rises in the
first cycle in which the bridge can take completions. While it is low, the
fabric must discard every write of the bridge that it holds or that was cut
between its beats, and must send no completion and no credit. When it
rises, the bridge holds no credits, and the fabric returns its full buffer
depth as credit pulses. The fabric buffers at least two beats, because a
write starts only while the bridge holds two credits. The bridge counts up
to 63 credits.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.
The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until it sees ``reg_ack``. The bridge raises
``reg_ack`` when the access is done, with the read data on ``reg_rdata``.
The host then lowers ``reg_req``, the bridge lowers ``reg_ack``, and the
next request can start once ``reg_ack`` is low. ``reg_rdata`` is valid while
``reg_ack`` is high.

=================  =====  =====  ==============================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================
``reg_req``        in     1      Access request
``reg_we``         in     1      High for a write
``reg_addr``       in     16     Byte address, a multiple of 4
``reg_wdata``      in     32     Write data
``reg_ack``        out    1      Access done
``reg_rdata``      out    32     Read data, valid while ``reg_ack`` is high
=================  =====  =====  ==============================================

Registers
---------

The registers live in the ``clk`` domain. An access to an address that is
not listed reads zero and ignores a write. Bits that a register does not
define read zero, and ``reg_rdata`` is zero for a write. A register write
takes effect no later than 8 ``clk`` cycles after its ``reg_ack`` rises.

==========================  ======  ==========  ===========================================
Address                     Access  Reset       Register
==========================  ======  ==========  ===========================================
``0x0000``                  RO      0x4C490002  ``ID``: the value that release 1.2
                                                reads. Release 1.0 reads 0x4C490001
``0x0004``                  RW      0           ``WINDOW``: address bits ``[51:20]`` of the
                                                portal window
``0x0008``                  RW      0x0404      ``RETRY``: ``[3:0]`` retry limit,
                                                ``[15:8]`` backoff in units of 8 cycles
``0x000C``                  RW      0x0100      ``BATCH``: ``[15:0]`` batch age period in
                                                cycles. 0 turns the batch age off
``0x0010``                  WO      none        ``QCTL_ALL``: a write sets every queue's
                                                ``QCTL`` to its data. Reads zero
``0x0014``                  RW      0           ``CTX_HIGH``: context bits ``[63:32]`` for
                                                the next context writes
``0x0020``                  RO      0           ``CNT_ACCEPTED``: writes accepted
``0x0024``                  RO      0           ``CNT_RETRIED``: retry completions
``0x0028``                  RO      0           ``CNT_DOORBELLS``: doorbells sent
``0x002C``                  RO      0           ``CNT_CPL_DROPPED``: completions dropped
``0x0030``                  RO      0           ``CNT_TAIL_DROPPED``: lone second beats
                                                dropped, all mesh ports
``0x0034``                  RO      0           ``CNT_REJECTED``: statuses 2 and 3
``0x0400 + 4q``             RW      0           ``QCTL[q]``: ``[0]`` enable, ``[7:4]``
                                                batch threshold (0 acts as 1)
``0x0800 + 8q``             RW      none        ``CTX_LO[q]``: a write stores
                                                ``{CTX_HIGH, data}`` as context q. A read
                                                gives context bits ``[31:0]``
``0x0804 + 8q``             RO      none        ``CTX_HI[q]``: context bits ``[63:32]``
==========================  ======  ==========  ===========================================

The counters wrap at 2^32. A queue context is 64 bits in the context SRAM:
bits ``[39:0]`` are the device page base (fabric address bits ``[51:12]``),
bits ``[51:40]`` the doorbell offset in that page, and bits ``[63:52]`` are
kept and read back but not used. Contexts are not reset; software writes
each context before it enables the queue.

Retries and doorbells
---------------------

A retry completion puts the store's slot into retry-wait and raises its
retry count. The write is sent again with the same tag, never earlier than
``8 * backoff + 14`` cycles after the completion at the fabric port, and
with no other traffic no later than ``8 * backoff + 21`` cycles after it.
When a retry arrives with the count already at or above the retry limit,
the store ends with result 1. A limit of 0 therefore allows one attempt,
and a limit lowered while a store waits applies at its next retry. A
backoff written while a store waits applies from its next retry.

The bridge counts accepted writes per queue and keeps a batch age for each
queue. The age counts ticks of the age period, which come every ``BATCH``
cycles and are common to all queues. It starts at 0 when the count leaves
zero and stops at 7. A doorbell for queue q is due while its count is at or
above the queue's batch threshold or 16, or once its age reaches 3, which
is between two and three age periods after the count left zero. A threshold
written below the count therefore makes the doorbell due at once. Doorbells
go out in beats that no write is ready to use. On a quiet port a due
doorbell leaves within 32 cycles of the accept or age tick that makes it
due, and due doorbells leave at most one every three cycles. A doorbell
becomes urgent at age 5, between four and five age periods after its count
left zero, or when its count reaches 128. An urgent doorbell is sent ahead
of the next write, at most once in every five beats, so doorbells cannot be
held off by a full port. A doorbell covers the writes counted up to the
cycle in which it is sent. Later accepts start the next batch, whose age
counts from that cycle.

A write of 0 to ``BATCH`` turns the batch age off. No tick comes, and every
age keeps its value instead of being cleared. A queue whose age had
already reached 3 stays due, and one that had reached 5 stays urgent,
until its doorbell is sent. At the fabric port the due doorbell goes out in
the next free beat and the urgent one ahead of writes, as with the age on.
The queue's next batch then gets no age. A queue whose age is below 3
keeps that age. While the age is off, such a queue, like every queue whose
count leaves zero, is due only at its threshold or a count of 16 and urgent
only at a count of 128. A ``reg_clk`` reset keeps ``BATCH`` at 0, and a
``clk`` reset sets it to 0x0100 and clears every age along with the counts.

A later nonzero write of N turns the age on again, and the ages go on from
their held values. The first tick comes at once, two cycles after the new
value reaches the issue engine, and the next ones every N cycles. On a
quiet port, with ``clk`` at 1.2 GHz and ``reg_clk`` at 250 MHz, a queue
whose age was held at 2 therefore sends its doorbell between 8 cycles
before and 4 cycles after the write's ``reg_ack`` is seen high on ``clk``.
One held at 1 sends it exactly N cycles after that, and one whose count
left zero while the age was off exactly 2N cycles after it. A change
from one nonzero period to another gives its next tick within N cycles.

A write to a disabled queue is not sent to the fabric, and its store ends
with result 2. A store outside the window is not sent either, and ends with
result 3 even when its queue is disabled. Both still keep their place in
their queue's order.

Resets
------

A ``clk`` reset alone drops every slot, every outstanding tag and every
fabric credit, clears the per-queue counts and ``QCTL``, and resets the
other registers. Stores cut by the reset get no status. A second beat that
arrives after the reset, when a first beat is expected, is dropped and
counted in ``CNT_TAIL_DROPPED``. From the second ``clk`` edge after
``rst_n`` falls until the logic behind each port has left reset, the mesh
ports hold request ready and response valid low, and from the third
``clk`` edge ``fab_link`` is low.
The register port holds ``reg_ack`` low from the moment that either reset
reaches the port's reset synchronizers on ``reg_clk``, which clear at
once, until the ``reg_clk`` side has left reset and its flush has ended.
This holds whatever the access in flight: an acknowledge on its way to
``reg_ack`` is not given, and a ``reg_ack`` already high falls. That fall is
asynchronous to ``reg_clk``, so a host that samples ``reg_ack`` at the
moment a reset is asserted can see either value. From power-up,
``reg_ack`` is low as soon as either reset is low.

The context SRAM keeps its contents through a ``clk`` reset. The reset
also restarts the ``clk`` side of the register crossing, so a register
write that the reset cut, whether or not the ``clk`` side had already done
it, is done again once the reset ends if the host still holds ``reg_req``.
For ``CTX_LO`` that write then uses ``CTX_HIGH`` at zero. Software
therefore rewrites ``CTX_HIGH``, the contexts and ``QCTL`` after a ``clk``
reset.

A ``reg_clk`` reset alone abandons the access in flight, and keeps every
register. The host lowers ``reg_req`` while ``reg_rst_n`` is low. An access
that the ``clk`` side had already taken is completed there, and one that it
had not taken is lost; which of the two happens is free. ``reg_ack`` is low
from the moment ``reg_rst_n`` falls, as above. The first access after that
reset waits until the ``clk`` side has finished the old access, and is then
done exactly once, with its own data.

Where requests meet
-------------------

==================================================  ===========================================
Case                                                Outcome
==================================================  ===========================================
Two stores to one queue in one bank                 Sent to the fabric in store order, one at a
                                                    time: the second is sent only after the
                                                    first has completed (accept, retry limit or
                                                    rejection)
Two stores to one queue from two banks              Order at the fabric is free
A completion of queue q's last store and a new      The new store does not wait for the
store to q in the same cycle                        completed one
Statuses of one core                                In store order for each queue index; free
                                                    between queues
Issue lookups, doorbell reads and register          Served one per cycle in that priority. A
accesses at the context SRAM                        register access waits for a free cycle
A context write while writes to that queue are      Each write uses the context as it is at its
in flight                                           lookup; software disables the queue first
``QCTL`` enable cleared during traffic              Writes looked up after the change end with
                                                    result 2; counted accepts still get their
                                                    doorbell
``WINDOW`` written during traffic                   A store whose first beat arrives more than
                                                    8 cycles after the register write's
                                                    ``reg_ack`` rises is checked against the
                                                    new value; earlier ones against either
A doorbell and a write of one queue                 The doorbell counts only writes accepted
                                                    before it is sent
A context write while a doorbell of that queue is   The doorbell uses the old or the new
pending                                             context
``BATCH`` written to 0 near an age tick             Whether that tick still counts is free
                                                    within the time the write takes to reach
                                                    the issue engine
==================================================  ===========================================

Test ports
----------

==================  =====  =====  ===========================================
Port                Dir    Width  Description
==================  =====  =====  ===========================================
``scan_en``         in     1      Shift enable; low in functional mode
``test_mode``       in     1      Bypasses the reset synchronizers; low in
                                  functional mode
``scan_in``         in     34     Chain inputs
``scan_out``        out    34     Chain outputs
==================  =====  =====  ===========================================

Chains 0 to 5 are in bank 0, 6 to 11 in bank 1, 12 to 17 in bank 2, 18 to
23 in bank 3, 24 to 30 in the issue engine, and 31 and 32 in the top's own
``clk`` logic. Chain 33 holds the ``reg_clk`` flops alone.
