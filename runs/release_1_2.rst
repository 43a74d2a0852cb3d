Release 1.2: the slot bank's power
==================================

Release 1.2 is a full respin of every level from RTL. It carries release
1.1's two RTL changes in its sources, gates the bank's SRAM clocks, fixes
``reg_ack`` in reset, and writes GDS without the writer's time. This record
covers the development build of the 1.2 sources, made stage by stage in one
build folder, and its whole runs with ``--record``. The one ``make
signoff`` from a clean checkout that signs off the release, and the release
runs, were not made in this session.

Where the power went
--------------------

The breakdown of release 1.1 (the record of release 1.1's power
breakdown) found that the bank's 74.97 mW were 66.67 mW of SRAM power and
8.30 mW of logic. The SRAMs' Liberty views charge 1.345 pJ on every rising
and falling edge of ``rclk``, ``wclk`` and ``clk``, with no condition on
the enables, and all 17 SRAM clock pins of a bank ran at every cycle while
the SRAMs were enabled in 10.4% (payload) and 20.8% (address) of the
window. That was 54.90 mW of the bank. The sign-off command adds the
specification's 10.5 mW of stated SRAM power on top. The bank's logic drew
0.91 uW a flop, against 1.13 uW in the engine. A first estimate of five
times the engine's figure per flop had counted the SRAMs' Liberty power as
logic.

The plan was one change, a clock gate in front of every bank SRAM clock
pin, enabled by that port's own enable, with an expected saving of about
49 mW a bank. The plan's review found five faults before any RTL change
(design review, P1 to P8): an ICGx1 could not drive an SRAM clock pin
within the slew limits, a leaf-level buffer in front of the gate would have
clocked the SRAMs 150 ps late, the clock tree scripts would have stopped
on the gated pins, shift mode does not time registers behind a gate in the
flow's own reports, and the ``reg_ack`` gate falls asynchronously. Each
row gives its fix or the reason for none.

Changes
-------

* The bank's SRAM wrappers gate ``rclk`` with the read enable, ``wclk``
  with the write enable and the address SRAM's ``clk`` with its chip
  enable, through the clock-gate wrapper, with ``scan_en`` on the test
  enable.
* The clock tree stage takes each SRAM gate's clock pin off the clock net
  before the tree is built, sizes the gate to ICGx5 in LVT (52 ps of slew
  at SS into the 25 fF pin, where an ICGx1 gave 287 ps), and hangs it on
  the input net of the nearest leaf buffer. The clock tree stage log of the
  development build::

     clock: 17 SRAM clock pins taken off the tree, 17 of them by their gates
     clock: u_address_store.u_sram.u_macro/clk on its gate alone at 316.6 ps, registers 308.6 ps
     clock: u_payload_store.g_sram[6].u_sram.u_macro/wclk on its gate alone at 324.9 ps, registers 308.6 ps

* The bank's layout keeps 8 ps of hold in hand and its ECO 10 ps of
  setup. With the stock 5 ps of hold the flow's final hold read 7.1 ps,
  under the specification's 8 ps partition margin, and with 10 ps the
  mesh inputs' hold buffers cost their setup (-7.8 ps at SS). 8 ps with an
  ECO margin of 0 or 5 ps left -0.6 ps on one mesh input, and 10 ps closed
  it (+0.9 ps in the flow, +9.8 ps in sign-off).
* ``reg_ack`` is gated by both ``reg_clk`` reset synchronizers and
  ``front_rst_n`` (the release 1.1 review's finding). A new top-level
  bench, ``reg_reset_ack_tb``, asserts each reset alone at 16 phases
  around an acknowledge: on release 1.1's RTL 24 of 32 cut writes showed
  ``reg_ack`` high after the assertion, up to 3.5 ns after it, and none
  do now. The four-state reset check judges ``reg_ack`` low from each
  reset's assertion, and passes on the RTL and on the 1.2 final netlists
  (``make xcheck``, ``make xcheck-netlist``), where release 1.1's
  netlists failed it.
* The top's first layout of the new RTL missed setup by 892 ps on
  ``rst_n`` to ``reg_ack``: synthesis folded the synchronizers' test
  bypass, shared by the acknowledge gate and ``front_rst_n``'s input, into
  an OA222 with a redundant term in ``rst_n``, which case analysis on
  ``test_mode`` can't block. A written false path cleared the timing, but
  the top's first whole run then failed its crossings check on the same
  gates::

     FAIL  crossings    6 of 7 items passed, 294 s
           fail reset/rst_n: rst_n to front_rst_n: stage 1 of 2 (front_rst_n) must feed one
           flip-flop of its own clock and nothing else, and feeds reg_ack, ...

  That run was stopped. The acknowledge gate now takes the synchronizers'
  flops, not their test-mode outputs, so the bypass feeds ``front_rst_n``
  alone and maps to an AO32 whose reset term ``test_mode`` blocks; the
  false path went again, since it matched nothing. The top's ECO had left
  the engine's fabric outputs at +2.9 ps in its own session and -28.3 ps
  on the final extraction, so it now keeps 35 ps of setup in hand (final
  +8.6 ps at SS, hold +9.3 ps at FF).
* Every GDS is written without the writer's time. A second build of the
  same commit (a clean clone, ``make layout`` with an empty build
  folder, 612 s) gave the same sha256 as the development build at every
  level::

     149bcdcfbaf638a8c8dc4485251031df829b9f9e999440d738aa625df355db9e  slot_bank/final.gds
     70d073f41ad8c9fbc1d6e3ed8f404d80b323cab6889af0e5c9653cb0a6208965  issue_engine/final.gds
     db5bb8d7361c2de7a17fbcf53b73292efd6c92b6d575b95a1dd7593ff5b0f495  lupine_iob/final.gds
     27911bdbde9f9edca1c9ad8a898d78a6ac69a4dc947846fcdba3cc82109eb4d2  lupine_iob/assembled.gds

  The final DEF of every level matched too.

Power before and after
----------------------

From the whole runs (signoff 1.6d, workload power window, typical
corner), with the bank by unit from ``make power-breakdown``:

=====================  ===========  ===========  ==========
Level or bank unit     1.1 (mW)     1.2 (mW)     Change
=====================  ===========  ===========  ==========
Bank, power_mw         74.968       25.634       -49.334
Payload store          62.669       16.401       -46.268
Address store          4.279        1.724        -2.555
Clock tree             3.574        3.093        -0.481
Slot table             2.661        2.640        -0.021
Tail table             0.526        0.527        +0.001
Issue output           0.406        0.391        -0.015
Status queue           0.285        0.288        +0.003
Issue scheduler        0.228        0.224        -0.004
Mesh input             0.225        0.230        +0.005
Free list              0.029        0.030        +0.001
Bank's own registers   0.086        0.086        0
Engine, power_mw       27.957       27.963       +0.006
Top, power_mw          341.497      144.285      -197.212
Top's own cells        13.668       13.786       +0.118
=====================  ===========  ===========  ==========

The payload and address store rows include each SRAM's stated power (9.6
and 0.9 mW), which gating leaves as it was. A payload SRAM now draws
0.81 mW of Liberty power, 0.67 mW of it on its two clock pins, which toggle
in 10.4% of cycles. The 17 gates draw 0.31 mW in all, and the clock tree
lost the 17 leaf buffers that drove the SRAM pins. The bank's logic rows
moved by no more than the rebuild's own noise. The engine was not
changed beyond release 1.1's tick, and its figure rose by 6 uW (0.02%)
with its fresh synthesis and layout.

Whole runs
----------

=================  ==============================  =========  =========  ============
Level              Verdict                         Setup      Hold       Time
=================  ==============================  =========  =========  ============
``slot_bank``      SIGNOFF PASS, 28 checks         +9.8 ps    +12.9 ps   2,113 s
``issue_engine``   SIGNOFF PASS, 28 checks         +35.8 ps   +8.7 ps    3,780 s
``lupine_iob``     not finished (see below)        +3.6 ps    +4.3 ps    -
                                                   (layout)   (layout)
=================  ==============================  =========  =========  ============

The bank's static drop is 0.257% and the engine's 0.247%, against the
1.0% partition share. By the design's own bench alone the bank's mutants
were caught at 90.0% over all modules and 100% in control logic, and the
engine's at 86.7% and 95.0%, against the release bars of 26 of 30 and 14
of 20; lines and branches reached 100% and 98.3% in the bank and 100% and
100% in the engine. The engine's largest process held 23.8 GB beside two
proofs of 11.5 and 10.5 GB, and the run took up to 14.5 GB of the swap
file.

The top's first whole run was stopped on its crossings failure (above).
The second failed two checks, and was stopped too::

   FAIL  electrical   12 of 13 items passed, 349 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n
   FAIL  slack        42 of 45 items passed, 350 s
         fail removal/shift/SS: -0.054655 ns (at least 0), reg_rst_n to u_reg_reset_sync.meta$_DFF_PN0_/RESETN

Setup repair had taken out ``reg_rst_n``'s port buffer, and with the
port straight on the synchronizer, the tester's release in shift mode
reached its clear pins inside the removal window. The top's clock tree
stage now puts two delay cells ahead of those pins, as it already did for
``rst_n``, and a buffer that no repair removes at each reset port. The
flat check of that layout passes (flat setup +11.5 ps, boundary +7.4 ps,
flat hold +9.8 ps, boundary hold +13.2 ps, insertion 583.2 ps at SS, tap
spread 11.8 ps at SS, hold buffers 4.97%, SLVT 5.65%), and the four-state
check passes on its netlists. The top's third whole run, on that layout,
passed 25 checks in 49 minutes (crossings, electrical, slack, clocks,
power, routing, lvs, bench, coverage and gatesim among them) and was
stopped at the end of the session with its drc and mutant checks
unfinished, so the top has no verdict. Its power is 144.285 mW, 13.786 mW
of it in the top's own cells (13.668 mW in release 1.1), and its drop
check passed at VDD 1.64% and VSS 1.65%, within the top's 2.0% share, with
the note that nothing failed under the pending row, which was then taken
out. The flat drop check of that layout reads 0.627% worst, the top's part
0.515% at the partitions and 0.955% at its own cells (``make flat-ir``,
PASS).

What was not run
----------------

* The one ``make signoff`` from a clean checkout with an empty build
  folder that signs off release 1.2, and the release runs of the three
  levels. The whole runs above are of the development build, whose design
  files the clean clone's layout reproduced byte for byte.
* The mutant check of the new bench case's gate alone was not measured
  apart; the top's whole run gives the bench's mutant figures.
