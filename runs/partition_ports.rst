Release 1.2: partition ports cut to the bits that are read
==========================================================

Every level of release 1.2 was laid out again for one RTL change: no
partition port carries bits that the receiving level does not read. This
record covers that build (commit e0759f4 for the RTL, 78476c1 for the
flow), the faults that sign-off and the flow found on the way, and the
whole runs and the release runs. One ``make signoff`` from a clean
checkout was not made.

What was cut
------------

The engine reads only the page offset of each bank's issue address, bits
``[11:0]``. The bank registered all 52 bits at its issue port, the top's
issue station for each bank registered them again, and the engine's
sign-off configuration allowed ``bank*_iss_addr`` as unread inputs, all 52
bits of each bus, with a reason that covered only bits ``[51:12]``. Those
were 40 flops in each bank, 40 in each station and 40 routed nets per bank
across the strip. Bits ``[51:12]`` are used in the bank only at allocation
(the window check and the queue index), so ``iss_addr`` is now 12 bits from
the bank's issue register to the engine's ports, each issue station is 285
bits wide instead of 325, and the bank's address SRAM keeps the page offset,
the queue index and the reject flag in word bits ``[20:0]`` and writes the
rest low.

Reading every partition port the same way found one more: ``test_mode`` was
a port of both partitions, which have no reset synchronizer and never read
it. Each partition carried an unread-input allowance for it, and the top
drove it to all five partitions through a repeater chain along the south
band. The port, its case analysis in the partition SDCs, its pin placement
and both allowances are gone. ``test_mode`` reaches the top's three reset
synchronizers alone, through three repeaters. Every other partition input
is read (neither partition has an unread-input allowance left), and every
partition output of the top's synthesized netlist drives logic of the top
or is a port of the top.

The engine's structure check, with its allowance cut to ``test_mode`` and
run on a layout of the previous RTL (commit 25d8e15), fails::

    FAIL  structure    6 of 7 items passed, 36 s
          fail unread_input: 160 unread inputs not listed under [[allow]] what = "unread_input":
          bank0_iss_addr[12], bank0_iss_addr[13], bank0_iss_addr[14], bank0_iss_addr[15],
          bank0_iss_addr[16] and 155 more

On this build the structure checks of both partitions pass with no
allowance (whole runs below).

Synthesis counted 28,578 cells for the bank, 58,179 for the engine and
14,327 for the top, against 28,562, 57,733 and 14,633 in the development
build of commit 28c7f59. The bank's count rose by 16 with 40 flops fewer,
because the address SRAM's 43 constant data bits take tie cells. The
engine's rose by 446 with identical logic and 160 input bits fewer; that
is synthesis's own variation, not traced further.

The top's faults
----------------

Before the whole runs, sign-off's slack, electrical and clocks checks were
run on each top layout (``--only``, in a folder of their own). The first
failed electrical on one pin::

    FAIL  electrical   9 of 13 items passed, 129 s
          fail slew/func/SS: 1 pins over; worst rebuffer10262/A 0.3517 ns (at most 0.32)

Setup repair in the tree stage had put a buffer beside a scan input of the
control registers and left the 171 um wire from its driver behind it. The
top's ECO now reads the slew violators on extracted wires and puts a
repeater halfway between each violating load and its driver (7 repeaters,
no miss left). ``repair_design`` in the same place also cleared the
misses, but it buffered the control registers' counter read paths for
length, and the final stage read -12.9 ps of setup, so it was not kept.

The second layout passed slack and electrical and failed the clock-pin
slew limit at TT::

    FAIL  clocks       14 of 16 items passed, 493 s
          fail slew/func/TT: 97.524 ps (at most 60), adapter_rst_hold_n[1]$_DFF_P_/CLK; 1 of 5091 pins over

That register, a mesh adapter's reset hold flop, stood 119 um from its
leaf buffer, across mesh adapter 1's fence. The next-longest leaf wire to
a register was 75 um, and those pass. A BUFx4f halfway along was first
legalized out of the fence to its east end, 2 um from the leaf buffer, and
read 120.4 ps. Joined to the fence it stands in, it drives the register
over 60.7 um, and the third layout passes all three checks::

    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        45 of 45 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 493 s
    figures: period_ns=0.833 setup_slack_ns=0.010152 hold_slack_ns=0.009262

The top was laid out twice more, after the engine and the bank below. In
the first of those the tree stage stopped on the ``clk`` synchronizer's
release delays (ODB-1200), because placement repair had given its two
clear pins drivers of their own, so the delays now go on each net that
drives the pins. In the final layout no register stands over 90 um from
its leaf buffer, the ECO put 2 slew repeaters, and the three checks pass
again::

    PASS  electrical   13 of 13 items passed, 122 s
    PASS  slack        45 of 45 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 491 s
    figures: period_ns=0.833 setup_slack_ns=0.014392 hold_slack_ns=0.007248

Whole runs
----------

Each level's whole run was made with ``--record``, partitions first, one at
a time, on 4 cores. The bank's first run, on its first layout of this
RTL, passed::

    SIGNOFF PASS slot_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    power_mw=25.735 setup_slack_ns=0.024619 hold_slack_ns=0.010847

The engine's first whole run failed one check::

    FAIL  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 19374 (at most 19323)
    SIGNOFF FAIL issue_engine (not signed off): 27 passed; failed: goals; ...

Synthesis gave the engine 446 more cells than before, and the outline,
sized from the cell area at 64% utilization in steps of 0.432 um, came out
one step wider than the specification's (163.080 um against 162.648 um).
The engine's floorplan now keeps the width within the specification's die
area, with the start utilization at 63.92%. Every other check of that run
passed, with setup +28.4 ps, hold +9.2 ps and 27.957 mW.

The narrower engine's tree came out at 329.5 ps of mean insertion at SS,
which the bank's tree matches within 5 ps, and the bank's tree stage then
stopped::

    clock: insertion at ss 307.7 ps before root delay, target 329.5 ps
    clock: first buffer BUFx4_ASAP7_75t_L, insertion at ss 322.9 ps
    clock: root delay cells BUFx6f_ASAP7_75t_L, insertion at ss 337.2 ps
    Error: cts.tcl, 34 clock: insertion 337.2 ps misses the target of 329.5 ps by over 5.0 ps

The bank's first tree buffer may now also be a BUFx4 in RVT or a BUFx3,
and a BUFx3 in RVT gives 333.8 ps. So the bank, the engine and the top
were all laid out again, and the bank's first whole run above, on the
earlier bank layout, was made again on the new one.

The partitions' final whole runs, on their layouts of commit 78476c1::

    SIGNOFF PASS issue_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    die_area_um2=19323 power_mw=27.946 setup_slack_ns=0.02005 hold_slack_ns=0.008708
    SIGNOFF PASS slot_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    die_area_um2=13421 power_mw=25.733 setup_slack_ns=0.023543 hold_slack_ns=0.010942

The top's drop
--------------

The top's first whole run, on its layout of commit 78476c1, passed every
check but one::

    FAIL  ir           1 of 2 items passed, 1396 s
          fail drop/VSS: 12.356 % (at most 2), 86.5 mV at hold25934 (334.017, 0)
    SIGNOFF FAIL lupine_iob (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
    power_mw=144.11 setup_slack_ns=0.014392 hold_slack_ns=0.007248

and the flat drop check (``make flat-ir``) failed at the same place::

    VDD the top's own cells: 5.43 mV, 0.775% against 2.0% at (447.07, 74.79) htree_east_stations_delay4 PASS
    VSS the top's own cells: 107.59 mV, 15.370% against 2.0% at (333.77, 0.00) rebuffer2104 FAIL

Every partition and the top's part at the partitions read 0.63% or less
there. In the whole run's solution 773 VSS pins read over 7 mV (1% of
the supply): 536 at y = 0 and 232 at y = 129.06 um, the two die edges,
and 5 at the partitions' pins. The core then took the whole die, so the
southmost and northmost rows had their outer VSS rail on the die edge.
The grid puts no via stack from an edge rail up to the M5 straps, since
the stack would stand half outside the die, so those rows reached VSS
only along their M1 and M2 rails, while the inner rails beside them
(read at x = 320 to 345 um in the final database) have their stacks. In
that layout the engine's fabric ports put their hold and repair buffers
in the south edge row under the engine (``hold25934``, ``rebuffer2102``
to ``rebuffer2106``), and mesh adapter 2 some cells in the north edge row.

The top's core now leaves out one row height along both edges (commit
7fb0c82): the die keeps its size, the M8 straps keep their places on the
die, and the mesh adapters' fences end at the core. A placement blockage
over the edge rows was tried first and stopped detailed placement, since
the tap and end cells in those rows lie under it (DPL-0033). The top was
laid out again from its floorplan; its whole run, with ``--record``::

    PASS  ir           2 of 2 items passed, 1647 s
          drop/VDD: 1.6197 % (at most 2), 11.3 mV at u_bank3 (631.392, 61.416)
          drop/VSS: 1.6554 % (at most 2), 11.6 mV at u_bank1 (203.784, 61.419)
    PASS  mutants      2 of 2 items passed, 3559 s
          all: 90 % (at least 85), 27 of 30 caught; control: 80 % (at least 70), 16 of 20 caught
    SIGNOFF PASS lupine_iob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    core_area_um2=88993 cell_area_um2=3858.1 power_mw=144.19 setup_slack_ns=0.009558 hold_slack_ns=0.009759

(the item lines from ``build/signoff/lupine_iob/report.json``). Its
coverage is 100% of lines and 99.2% of branches. The power breakdown
(``make power-breakdown``) gives the top's own cells 13.313 mW of its
144.193 mW, against 13.668 mW in release 1.1, and the engine 27.946 mW
against 27.957 mW, so both meet release 1.2's no-rise goal. The
four-state reset check passes on this build's final netlists (``make
xcheck-netlist``).

and the flat drop check on that build::

    VDD the top's own cells: 5.28 mV, 0.754% against 2.0% at (446.58, 73.98) FILLER_272_8269 PASS
    VDD top's part at u_bank1: 3.60 mV, 0.514% against 2.0% at u_bank1/u_payload_store.g_sram[1].u_sram.u_macro PASS
    VDD cells of u_bank1: 4.38 mV, 0.626% against 3.0% at (182.12, 19.49) u_bank1/u_payload_store.g_sram[1].u_sram.u_macro PASS
    VSS the top's own cells: 7.39 mV, 1.056% against 2.0% at (446.58, 74.25) htree_east_stations_delay7 PASS
    VSS top's part at u_bank1: 3.59 mV, 0.513% against 2.0% at u_bank1/u_payload_store.g_sram[1].u_sram.u_macro PASS
    VSS cells of u_bank1: 4.34 mV, 0.620% against 3.0% at (182.12, 19.10) u_bank1/u_payload_store.g_sram[1].u_sram.u_macro PASS
    flat_ir: PASS

(the worst lines of ``build/lupine_iob/flat_ir/verdict.txt``; the engine's
cells read 0.558% and 0.511%, its top's part 0.318% and 0.327%).

Flat check
----------

``make top-checks`` on the final layout of the top (commit 7fb0c82), from
``build/lupine_iob/flat/verdict.txt``, ``build/lupine_iob/checks/shares.txt``
and the scan shift log::

    flat_setup_ps 15.2 (limit >= 0) at SS func PASS
    boundary_setup_ps 30.1 (limit >= 0) on every corner and mode PASS
    flat_hold_ps 9.7 (limit >= 0) at FF func PASS
    boundary_hold_ps 25.2 (limit >= 0) on every corner and mode PASS
    clock_insertion_ps 570.2 (limit 650.0) at SS PASS
    partition_skew_ps 33.4 (limit 60.0) in u_bank0 at SS PASS
    partition_skew_ps 42.5 (limit 60.0) in u_engine at SS PASS
    flat_skew_ps 55.7 (limit 120.0) at SS PASS
    tap_spread_ps 7.6 (limit 20.0) at SS (u_bank0=219.3 u_bank1=221.7 u_bank2=218.3 u_bank3=214.1 u_engine=221.4) PASS
    clock_insertion_ps 345.1 (limit 650.0) at FF PASS
    flat_skew_ps 61.1 (limit 120.0) at FF PASS
    tap_spread_ps 9.5 (limit 20.0) at FF (u_bank0=133.3 u_bank1=134.8 u_bank2=127.7 u_bank3=125.3 u_engine=128.7) PASS
    ports_and_registers_setup_ps -1.1 at SS func (shown only)
    ports_and_registers_hold_ps 9.7 at FF func (shown only)
    flat: 22 passed, 0 failed
    flat: PASS
    hold_buffer_share_pct 4.35 (limit under 7.0, 27083 buffers, 1796.1 of 41333.3 um2) PASS
    slvt_share_pct 5.10 (limit 32.0, 12652 of 247938 cells) PASS
    scan: 34 passed, 0 failed

The other banks' skew is 33.3 ps at SS. The flat check also shows,
without judging it, the port paths, whose budgets it counts from the mean
arrival over every flop of every level, where sign-off counts them from
the top's own registers; the top's whole run judges those ports. The flat
check of the top's first layout (commit 78476c1) also passed, with flat
setup +15.2 ps, boundary setup +7.0 ps, hold +9.7 ps and boundary hold
+19.8 ps.

Release runs
------------

Each level's release run (``signoff run --release``, in a folder of its
own) was made on the same build after the whole runs, one at a time. The
record check compares every recorded figure with ``runs/signoff.csv``.
The bank's, on 4 cores::

    SIGNOFF PASS slot_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    mutants all: 90 % (at least 85), 27 of 30 caught (1 set aside); control: 100 %, 20 of 20 caught

in 2,095 s. The top's, on 4 cores::

    PASS  ir           2 of 2 items passed, 1575 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lupine_iob: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 3,435 s, with mutants 27 of 30 and 16 of 20 as in its whole run.
The engine's, on 2 cores with a 24 GB swap file, since it holds about
33 GB in one process::

    PASS  mutants      2 of 2 items passed, 7032 s
    SIGNOFF PASS issue_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    memory: 7171 s, exit 0, peak 46.7 GB in all, largest process 33.0 GB, swap taken 10.5 GB, machine 47.2 GB

with mutants 26 of 30 and 19 of 20, as in its whole run (the memory line
from ``runs/memory/peak.py``).
