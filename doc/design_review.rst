Lupine-IOB design review
========================

The architecture plan was reviewed against the requirements by working
concrete cases through it, and the plan and the interface specification
were fixed before design work started. Rows R1 to R10 are that review's
findings. Rows D1 to D3 were found by reading the fixed plan again, rows
S1 to S9 while the specification was written and its budgets recomputed,
rows C1 to C6 are faults that the plan should have caught and that
the closure builds found (the runs records named in each row), and rows
E1 to E3 came from the review of release 1.0, F1 to F3 from the review of
release 1.1, P1 to P8 from the review of the power plan of release 1.2,
U1 and U2 from the review of release 1.2's partition ports, and U3 from
the top's whole run on that build.
Each row gives the failing case, its severity, the fix or the reason for
none, and the run that covers it with its result.

The covering runs below are the top-level testbench's runs
(Lupine-IOB verification, Runs), all of which pass, the two Murphi
models of the slot protocol (Slot protocol, Models), the bank and engine
unit benches and the register crossing bench in ``tests/cases/``, and the
project's scripts under ``checks/`` and ``tests/xcheck/``. Flat figures
that name commit a90ace4 are from ``make top-checks`` on that commit (the
runs record on the top's register stages), the project's own flat timing,
not a sign-off. Later rows name the whole runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering run and result
   * - R1
     - Store A (queue 3) in slot 5 is accepted and slot 5 is freed, but
       ``tail[3]`` still names slot 5. Slot 5 is reused by store B for
       queue 7. Store C for queue 3 links behind slot 5, store D for queue
       7 overwrites ``link[5]``, and C waits forever. A tail that sits in
       status-pending does the same.
     - high
     - Slots keep their queue index in flops. A tail entry counts only
       while its slot is live, holds the same queue and has not ended, and
       it is cleared when the slot ends. A completion and an allocation for
       one queue in one cycle are resolved by slot number (specification,
       Tail table and linking).
     - Cycle model (two queues, slot reuse): no error, and a copy
       without both tail guards fails. ``test=order`` and the bank unit bench's
       tail entry of every queue: pass.
   * - R2
     - Counting batches in the context SRAM costs a read and a write per
       accept on top of the issue read, 1.2 accesses per cycle at 0.4
       writes, so the bridge would top out at 0.33 writes per cycle. A
       small cache does not help, since a queue repeats only every 640
       cycles.
     - high
     - Pending count, threshold and batch age live in engine flops. The
       SRAM grants issue lookups, doorbell reads and register accesses in that
       fixed priority, and each lower grant is masked by the requests above it,
       so two grants in one cycle can't occur (specification, Memories).
     - By construction, not by an assertion, which the bench can't make
       from the ports. ``test=workload`` (420 writes per kcycle) covers that no
       issue lookup waits, and ``test=registers`` that register accesses finish
       during traffic (8 ``reg_clk`` cycles at most): pass.
   * - R3
     - The slot budget counted only issued slots. With random queues a
       store finds its queue busy 40% of the time, a bank needs about 137
       slots for 0.4 writes per cycle, and 128 slots give about 0.38 (64
       slots would need 73).
     - high
     - The workload is stated exactly, and the random-traffic limit is
       stated as the specification's (specification, Throughput and the
       sizing parameter). ``SLOTS`` stays 128.
     - ``test=workload``: 420 writes per kcycle, round trip 999, peak of
       112 live stores per bank. Random queues: 378 writes per kcycle over an
       800-cycle window, just under the estimate.
   * - R4
     - Doorbells were left out of the fabric budget. With one write per
       doorbell the port needs 1.2 beats per cycle at 0.4 writes, so it
       tops out at 0.33.
     - high
     - Doorbells take only beats that no write can use, and the beat
       budget covers writes, doorbells and retries (specification, Fabric
       port beat budget).
     - ``test=workload`` reaches 420 writes per kcycle with doorbells
       on, and ``test=doorbell`` passes with the port held full. Doorbell beats
       and writes per doorbell are not reported as figures.
   * - R5
     - Write W1 (tag 0) is outstanding when ``clk`` is reset alone. After
       the reset W2 reuses tag 0, and W1's late completion is applied to
       W2 (a duplicate write on retry, a lost write on accept).
     - high
     - ``fab_link`` is low from reset entry until the engine is out of
       reset, and the fabric discards the bridge's writes and sends no
       completion while it is low.
     - ``test=clk_reset``: pass, ``fab_link`` low 3 cycles after the
       reset. Message model: no completion from before a reset reaches a
       reused tag.
   * - R6
     - After a ``clk`` reset the credit counter can't be set right. Reset
       to zero with an empty fabric buffer, no credit ever returns. Reset to
       the depth with beats still buffered, the bridge overruns the buffer.
     - high
     - The counter resets to zero, and the fabric returns its full depth
       when ``fab_link`` rises.
     - ``test=clk_reset`` with the credit check of every run: pass.
       Message model: credits plus beats in flight never exceed the fabric
       buffer.
   * - R7
     - A ``clk`` reset between the two beats of a transfer. On the fabric the
       device sees half a descriptor. On the mesh the core still offers beat
       1 after the reset, and the bank would take it as a new store with no
       address.
     - high
     - The fabric discards a write cut between its beats while ``fab_link``
       is low. The bank drops a second beat that arrives when a first beat
       is expected, counts it and sends no status.
     - ``test=clk_reset``: a mesh store cut between its beats, a timed
       reset that cut one fabric write, and a store in the first cycle after:
       pass. Bank unit bench: a one-cycle reset with a lone second beat.
   * - R8
     - A write to context 17 is in flight when ``reg_rst_n`` pulses. The
       next write (context 200) merges with the old one, or takes its
       acknowledge and is lost.
     - medium
     - The ``clk`` side copies address, data and direction when it first
       sees a request and finishes the handshake by itself. Extended by D2.
     - ``test=reg_reset``: pass. The register crossing bench passes,
       run by hand.
   * - R9
     - Clocking the flops that feed an SRAM 25 ps late to meet its hold at
       FF costs about 50 ps at SS, which leaves about 10 ps of the 60 ps
       partition skew for the tree.
     - medium
     - Flops are never clocked late for hold. SRAM inputs get hold buffers
       (their count is corrected by S5).
     - Run G: skew in a partition 47.4 ps at SS, hold buffers 4.82% of
       cell area (``checks/flat_checks.py``, ``checks/cell_shares.py``). Bank
       sign-off timing: clock skew 37.3 ps.
   * - R10
     - Boundary hold was sized at SS and missed most short hops. At FF the
       hop needs about 61 ps (OCV, uncertainty, tap spread, kinds) and a
       flop with a short wire gives about 35 ps. Inner bank to station,
       completions and mesh adapter hops fail too.
     - low
     - Hold is sized at FF, every short hop is listed, and rows are kept
       for hold buffers in the station channels and the north band
       (specification, Hold across the boundaries).
     - Flat timing (``checks/flat_timing.tcl``) at SS and FF with 5%
       OCV on a90ace4: register hold +7.4 ps at FF, every path between
       levels +21.2 ps or more, so met. (Run G, before the top's hold
       repair on extracted wires, read -51.7 ps.) Sign-off's own run of
       the top: not run.
   * - D1
     - Round trips of 500 cycles with every slot full. The port takes 0.5
       writes per cycle and a write is ready for every beat, so queue 7's
       doorbell never finds a free beat, and its pending count grows
       without bound.
     - high
     - The urgent-doorbell rule (interface specification, Retries and
       doorbells). An urgent doorbell takes at most one beat in five, so
       writes keep 0.8 beats per cycle, and a pending count never passes
       644.
     - ``test=doorbell``: pass, latest doorbell 370 cycles after its
       batch began. Engine unit bench: urgent doorbells at least five beats
       apart with the port full. The count of 128 is not checked.
   * - D2
     - A read of context A has been taken by the ``clk`` side when
       ``reg_clk`` is reset for one cycle. The host then writes B, and the
       late acknowledge of A is taken as B's, so B is lost and the host
       reads A's data.
     - medium
     - After a ``reg_clk`` reset the front end flushes the crossing. The
       ``clk`` side answers the flush only when its old access has ended and
       its acknowledge is low, and no new request passes before that
       exchange ends (specification, Resets).
     - ``test=reg_reset`` (reset during a read of context A, then a
       write to B first): pass.
   * - D3
     - Core 5 stores to queues 80 and 81. Queue 80 is retried to the limit,
       81 is accepted, and the statuses come back in completion order, so
       the core can't tell which store each belongs to.
     - medium
     - The status holds the queue index, the retry count and the result,
       and statuses of one core and queue return in store order, including
       those held in status-pending (interface specification, Mesh ports).
     - ``test=order`` (core 5 to queues 80 and 81, retries to the
       limit, back-pressure): pass.
   * - S1
     - The workload's batch age of 256 cycles fires first. A queue gets a
       write about every 640 cycles, so a doorbell goes after 512 to 768
       cycles with about two writes, takes 0.2 beats per cycle, and the port
       needs 1.0 beats per cycle with nothing left for retries.
     - high
     - The workload keeps threshold 8 and sets ``BATCH`` to 4096, so the
       threshold always comes first and a doorbell covers 8 writes (0.05
       beats per cycle) (specification, Fabric port beat budget).
     - Not measured. ``test=workload`` runs at threshold 8 and
       ``BATCH`` 4096, but its window ends before most queues' first doorbell,
       about 4,900 cycles in.
   * - S2
     - ``RETRY`` backoff 0 or 1. The interface specification says the slot
       is sent again within ``8 * backoff + 8`` cycles of the completion,
       but the path from a completion back to the fabric takes 13 cycles
       with no traffic and longer under load.
     - medium
     - The specification states the window where the bank makes the slot
       ready again, and both bounds at the port (specification, Limits and
       errors). The interface specification gives the same bounds (Retries and
       doorbells).
     - The bench checks every resend against ``8 * backoff + 14`` cycles,
       and against ``8 * backoff + 21`` with no slack in the retry-limit
       part of ``test=latency`` and 24 cycles of slack in part of
       ``test=order``. Backoff 0 (``test=latency``), 1
       (``test=clk_reset``) and 255 (bank unit bench): pass.
   * - S3
     - Retry limit 15. The store gets 16 retry completions before it ends
       with result 1, which does not fit the 4-bit retry field of the
       status.
     - low
     - The field counts the retries after which the store was issued
       again, which equals the limit for result 1 (specification,
       Statuses).
     - ``test=latency`` with limits 15 and 0: pass.
   * - S4
     - The host writes ``CTX_HIGH`` and then ``CTX_LO[9]``. The ``clk`` side
       stores context 9 and is reset before ``reg_ack`` reaches the host.
       After the reset it finds the request still high, does the write
       again with ``CTX_HIGH`` at zero, and context 9 loses its upper half.
     - medium
     - None in hardware, because the ``clk`` side can't tell a repeated
       request from a new one. The specification tells software to rewrite
       ``CTX_HIGH`` and the context after such a reset (specification,
       Resets).
     - Not run. ``test=clk_reset`` raises a register read in reset
       but makes no context write across one.
   * - S5
     - An SRAM input needs 50 ps of hold, about 63 ps with the typical-only
       derate and uncertainty, and a flop gives about 30 ps at FF. Two
       ``BUFx2`` (27 ps) are short, so each input needs three to four, and
       SRAM inputs alone take about 2.5% of cell area, not 1%.
     - medium
     - The hold budget counts four ``BUFx2`` per SRAM input, and hold repair
       may use the HB delay cells (one ``HB4xp67`` gives about 42 ps). The
       planned total is about 4.7% of the 7% limit (specification, Hold
       across the boundaries).
     - Run G: 4.82% of cell area flat. The flow's final reports: 3.1% in
       the bank, 5.9% in the engine.
   * - S6
     - A short boundary hop at FF needs about 26 ps more, and two ``BUFx2``
       give 27 ps, which leaves about 1 ps.
     - low
     - Rows in the station channels and the north band are sized for three
       buffers a bit.
     - Flat timing on a90ace4: boundary hold +21.2 ps at the worst hop,
       so met.
   * - S7
     - The engine's flops (ingress buffers, tag table, doorbell state) come
       to about 19,500 by estimate, which puts its six chains at about
       3,250 flops each, above about 3,000.
     - low
     - Synthesis counted 20,879 engine flops, so the engine got a seventh
       chain (interface specification, Test ports).
     - Placed engine: seven chains of 2,982 to 2,983 flops, floorplan
       and scan check passes. Scan shift script on a90ace4: 34 of 34 chains
       shifted.
   * - S8
     - Each engine side edge carries two banks' buses of 337 pins (with the
       credit return), 674 pins and not 672.
     - low
     - None needed. The density stays at 3.7 M4 tracks per pin.
     - Floorplan and scan check on the placed engine: pass.
   * - S9
     - A bank 125 um wide is 2,604.17 M5 pitches. A north pin on an M5
       track of the bank lands 0.008 um off the top's tracks once the bank
       is mirrored.
     - medium
     - Partition widths are multiples of 0.432 um and heights of 2.16 um
       (specification, Partition sizes).
     - Widths 113.4 and 162.648 um, both 0.216 um plus a multiple of
       0.432 um. Floorplan and
       scan check: pass. Run G's top route: 55 router markers, most at the
       north mouth of the west station channel.
   * - C1
     - The top grid joins its M5 straps to 1.6 um M8 straps through M6
       and M7. Each via stack leaves an M6 pad 1.6 um tall, against the
       kit's 640 nm maximum, and V7 cuts without M7 enclosure (672 and 77
       markers in the top's whole run).
     - high
     - M8 straps 0.544 um wide at a 3.6 um pitch keep the metal share and
       every pad legal (specification, Layers and power). They start at
       3.0 um, since straps from 1.0 um drew the south band's M5 straps
       into the fabric pins' spacing.
     - The kit's deck on windows of the new grid: no M6.W.2 or V7.M7.EN.1
       marker. Top route and ECO: no router marker (runs record of the
       closure builds).
   * - C2
     - The engine's context SRAM stood flush with the north edge, a wall
       that no layer from M2 to M5 crosses. The tree reached the registers
       beyond it round its south end (engine skew 74.1 ps flat, port
       register skew 54.3 ps) and nets between the ingress sides took up
       to 269 um (a 415 ps slew miss).
     - medium
     - 14 um of rows above the SRAM (specification, Macro placement).
     - Engine: skew 43.5 ps at SS, port register skew 25.0 ps, no slew
       miss (the engine's closure record).
   * - C3
     - ``scan_en`` is constant in both modes, so no timing repair sees it,
       and its design repair left the buffers outside the fences, up to
       120 um from the stations' flops (375 slew misses at the top).
     - medium
     - A scripted tree with a branch in each fence (specification, Scan).
     - Top: no slew miss (the top's closure record).
   * - C4
     - The zones of the top's own registers were balanced on the global
       route's estimate and at SS only, up to 60 ps off the routed trees
       (mesh adapter 1 about 50 ps early, port register skew 50.5 ps).
     - medium
     - The ECO sets every zone on extracted wires at SS and FF together
       (specification, Clock tree).
     - Top: port register skew 27.0 ps at SS (the top's closure record).
   * - C5
     - The top's power and drop analysis takes each partition's power from
       that partition's own whole run, so a top run ahead of the
       partitions' runs counted them at 0 mW.
     - medium
     - ``make signoff`` runs the partitions first, and the top's whole run
       follows theirs.
     - The top's whole run in the runs record of the closure builds.
   * - C6
     - The plan gave the top one 1.6 um M9 strap of each supply every
       20 um, with feed points 40 um apart along them, and judged the drop
       only by the top's own sign-off check, which draws each partition's
       current at one row. On the assembled layout, with every cell at its
       own power, the banks' payload SRAMs dropped 3.66%, over the 3% per
       rail.
     - high
     - Two more 1.92 um M9 straps of each supply every 20 um, added on the
       routed top (specification, Layers and power), and the flat drop
       check, which holds 3% at every cell and the top's 2.0% share at
       its own cells and at each partition copy.
     - ``make flat-ir``: 2.38% worst, the top's part 1.95% (the run record
       of the top's static drop).
   * - E1
     - A run record named the layout tool outside ``tools/``, in three
       places.
     - low
     - The record of the top's static drop speaks of the layout tool.
     - A search of every file outside ``tools/`` for the four tools' names
       finds none.
   * - E2
     - The engine's release run was killed out of memory once, and passed
       only with a swap file that no committed file makes.
     - medium
     - The engine's release run is made at a thread count that fits, with
       its peak measured by ``runs/memory/peak.py``, and the README and
       the release record give the command.
     - The engine's release run of release 1.1 on 1 core: SIGNOFF PASS in
       11,334 s, 44.0 GB at its peak on the 47.2 GB machine, with the
       swap file off for its first 3,770 s and 92 kB of swap taken after
       (the release 1.1 record).
   * - E3
     - The README gave ``make signoff`` and 9,426 s, while the release
       build ran ``make -j3 signoff``. A plain ``make signoff`` from a
       clean checkout of 0fb3bb7 took 15,277 s with the same verdicts.
     - low
     - The README gives the command with its job count, and both times.
     - README, Building and testing.
   * - F1
     - The GDS writer stored its time, so a partition whose GDS was written
       again no longer matched the top's levels check until its own run
       was repeated, and two builds from one commit never gave the same
       bytes.
     - medium
     - Every GDS, the assembled top's included, is written without a
       time.
     - The bank's GDS written twice from one DEF gives one sha256; the
       hashes of two whole builds from one commit are compared in the
       release 1.2 record.
   * - F2
     - ``rst_n`` falling while a register write's acknowledge sits in the
       ``reg_clk`` synchronizer let ``reg_ack`` rise up to 4 ns after the
       ``clk`` side was in reset, since ``front_rst_n`` is a ``reg_clk``
       register and ``reg_ack`` cleared only at the second ``reg_clk``
       edge.
     - high
     - ``reg_ack`` is gated by both ``reg_clk`` reset synchronizers, which
       clear at once, and by ``front_rst_n`` (interface specification,
       Resets).
     - ``reg_reset_ack_tb`` (24 of 32 cut writes failed on release 1.1's
       RTL, none on 1.2's), and the four-state reset check, which now
       judges ``reg_ack`` low from each reset's assertion.
   * - F3
     - Release 1.1's whole runs were made one by one, with no single
       ``make signoff`` from a clean checkout.
     - medium
     - Release 1.2 is to be signed off by one ``make signoff`` from a
       clean checkout with an empty build folder. That run has not been
       made; release 1.2's whole runs so far were made one by one by the
       make targets that it calls.
     - Not covered yet (the record of the partition ports build).
   * - P1
     - An ICGx1 in front of an SRAM clock pin (25 fF) gives 220 ps of
       slew at TT and 357 ps at SS, over the 60 ps clock-pin limit and the
       cell's own 320 ps, and nothing repairs a clock gate.
     - high
     - The flow sizes each SRAM gate to ICGx5 in LVT before the tree
       (52 ps at SS on the gate's pin).
     - The bank's whole run of release 1.2, clock and electrical checks.
   * - P2
     - On a leaf-level buffer of its own, a gate makes its SRAM clock pin
       about 150 ps late at SS (450 to 466 ps against the registers' mean
       of 308 ps), so 300 to 484 SRAM input pins fail hold at each corner.
     - high
     - Each gate hangs on the leaf buffer's input net with no buffer of
       its own where that comes closer to the mean, which it does for all
       17 (313 to 325 ps against 308.6 ps at SS).
     - The bank's clock tree stage log (one line a pin) and the whole
       run's hold checks.
   * - P3
     - The clock tree scripts take SRAM clock pins by name, so with the
       gates they would detach the pins from the gate outputs and find no
       register leaf under them.
     - medium
     - A gated SRAM pin stays on its gate, the gate's clock pin leaves
       the net instead, and arrival is measured at the SRAM pin.
     - The bank's clock tree stage: 17 pins, 17 of them by their gates.
   * - P4
     - With ``scan_en`` held at 1 in shift mode, the timer passes no
       rising edge through a clock gate, so the gated SRAM pins and the
       7,051 flops behind the bank's other gates are untimed in the flow's
       shift-mode reports.
     - medium
     - None in the flow. The sign-off command times registers behind a
       gate whose test enable is held (its notes on closing), so shift
       mode is judged there.
     - The bank's whole run, shift-mode setup and hold.
   * - P5
     - With the new gate, ``reg_ack`` falls at a time unrelated to
       ``reg_clk`` when a reset is asserted, which a host flop can sample
       in its setup window, and the timer does not see the path through
       the synchronizers' clear pins.
     - medium
     - Kept, since the port must not acknowledge while the logic behind
       it is in reset. The interface specification states the
       asynchronous fall, and the top's SDC says why the path carries no
       bound. The gate takes the synchronizers' flops, not their test-mode
       outputs, since synthesis folded a shared bypass into it, where
       case analysis no longer blocked the raw reset (a false -892 ps
       setup path, and a crossing fault at ``front_rst_n``).
     - ``reg_reset_ack_tb``, which asserts each reset alone at 16 phases
       around the acknowledge.
   * - P6
     - A reset pulse shorter than a ``reg_clk`` cycle releases the
       synchronizer at the edge at which the front's acknowledge falls,
       which can leave a runt on ``reg_ack``.
     - low
     - ``front_rst_n`` is in the gate as well.
     - ``reg_reset_ack_tb``, its 0.7 ns pulse cases.
   * - P7
     - The plan counted the 17 gates as 0.2 mW more, where they cost
       about 0.01 mW and the leaf buffers stop driving 23 fF each every
       cycle, a net saving of about 0.19 mW.
     - low
     - The expected bank power is about 25.8 mW.
     - The bank's whole run of release 1.2, power.
   * - P8
     - The plan gave SRAM input hold as at least 24.7 ps at FF on the
       release 1.1 bank, where it is 21.7 ps on the flow's extraction.
     - low
     - None needed; the figure only bounded the risk of a later SRAM
       clock.
     - The bank's whole run of release 1.2, hold.
   * - U1
     - The engine reads only the page offset (bits ``[11:0]``) of each
       bank's issue address, while the bank's issue register, the top's
       issue stations and the nets across the strip carried all 52 bits:
       320 flops and 160 routed nets that served nothing. The engine's
       unread-input allowance named all 52 bits, though its reason covered
       only ``[51:12]``, so a page-offset bit that the engine stopped
       reading would have passed.
     - low
     - ``iss_addr`` is 12 bits from the bank's issue register to the
       engine's ports, and the bank's address SRAM keeps only the page
       offset, the queue index and the reject flag. The engine has no
       unread-input allowance left.
     - The engine's structure check: with the allowance cut to
       ``test_mode``, the previous RTL fails on 160 unread inputs
       (``bankN_iss_addr[51:12]``); the whole runs of this build pass it
       with no allowance. The unit benches at 12 bits.
   * - U2
     - ``test_mode`` was a port of both partitions that neither reads,
       since neither has a reset synchronizer. Each had an unread-input
       allowance for it, and the top drove it to all five partitions
       through a repeater chain along the south band.
     - low
     - The port is gone from both partitions, with its case analysis and
       pin. ``test_mode`` now reaches only the top's three reset
       synchronizers.
     - The structure check of both partitions with no allowance, and the
       top's crossings check (the synchronizers' bypass).
   * - U3
     - The top's core took the whole die, so its southmost and northmost
       rows had their outer VSS rail on the die edge, where the grid puts
       no via stack up to the straps. Cells in those rows reached VSS only
       along their M1 and M2 rails: the top's whole run read 12.356% on
       VSS at a hold buffer of the engine's fabric ports in the south edge
       row, against the top's 2.0% share.
     - high
     - The top's core leaves out one row height along the south and
       north die edges (specification, Floorplan).
     - The top's whole run on the new layout: drop 1.620% on VDD and
       1.655% on VSS, SIGNOFF PASS; ``make flat-ir``: the top's own cells
       0.754% and 1.056% (the record of the partition ports build).
