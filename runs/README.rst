Runs
====

Every run that decided something has a row here and a short record beside
this file. Timing is at the slow corner in functional mode with the
constraints' own uncertainty and 5% derates. Before the clock tree the clocks
are ideal, so placed hold figures only show that no path is short by
construction. Overflow is the global router's total overflow in tracks on a
route made for the congestion report after placement. Area is the
standard-cell area, without macros. DRC is left empty until a level is
routed. A routed row takes its timing from the extracted routes, with hold
over the fast and slow corners together, its overflow from the stage's own
global route, counted against the capacity that the router keeps back for
detailed routing, and its DRC from the router's markers. A blank overflow
was not recorded for that run.

==========================================  ============  =========  ========  ========  =======  ========  ====  ===========
Run                                         Level         Stage      WNS (ps)  TNS (ps)  Hold     Overflow  DRC   Area (um2)
==========================================  ============  =========  ========  ========  =======  ========  ====  ===========
`slot_bank_payload_rows`_ A                 slot_bank     placement  +22.8     0         -6.9     2844            5698
`slot_bank_payload_rows`_ B                 slot_bank     placement  -9.5      -9.5      -6.8     1874            5702
`slot_bank_payload_rows`_ C                 slot_bank     placement  +27.2     0         -6.9     117             5711
`slot_bank_payload_rows`_ D                 slot_bank     placement  +9.9      0         -6.8     371             5705
`slot_bank_payload_rows`_ E                 slot_bank     placement  +47.6     0         -6.8     253             5839
`slot_bank_payload_rows`_ F                 slot_bank     placement  +40.2     0         -6.9     553             5873
`slot_bank_payload_rows`_ G                 slot_bank     placement  +51.1     0         -6.9     2283            5862
`slot_bank_payload_rows`_ H                 slot_bank     placement  +45.0     0         -6.9     1123            5862
`slot_bank_payload_rows`_ I                 slot_bank     placement  +37.3     0         -6.9     82              5777
`issue_engine_first_placement`_ six         issue_engine  placement  +15.4     0         -6.8     109             11771
`issue_engine_first_placement`_ seven       issue_engine  placement  +21.2     0         -6.8     3               11776
`issue_engine_first_placement`_ repair      issue_engine  placement  +44.3     0         -6.8     5               11805
`lupine_iob_first_placement`_ 1             lupine_iob    placement  -509.8    -8356.2   +23.1    0               3129
`lupine_iob_first_placement`_ 2             lupine_iob    placement  +4.5      0         +23.5    2130            3778
`lupine_iob_first_placement`_ 3             lupine_iob    placement  -37.3     -54.1     +17.8    996             3611
`lupine_iob_first_placement`_ 4             lupine_iob    placement  +17.8     0         +23.2    624             4180
`lupine_iob_first_placement`_ 5             lupine_iob    placement  +71.4     0         +23.2    227             4215
`lupine_iob_first_placement`_ e             lupine_iob    placement  +95.1     0         -4.1     2840            3634
`lupine_iob_first_placement`_ f             lupine_iob    placement  +72.1     0         +22.2    8279            3833
`lupine_iob_first_placement`_ g             lupine_iob    placement  +55.0     0         +21.6    21168           3859
`lupine_iob_first_placement`_ h             lupine_iob    placement  +94.9     0         +23.2    6540            3847
`partition_clock_and_route`_ bank 1         slot_bank     route      +12.5     0         +10.7              15    6157
`partition_clock_and_route`_ engine 1       issue_engine  route      -67.2     -4022.0   -19.7              0     12879
`partition_clock_and_route`_ split          issue_engine  route      -23.4     -673.0    +5.3               0     12864
`partition_clock_and_route`_ bank 2         slot_bank     route      +5.7      0         +8.8     139       36    6189
`partition_clock_and_route`_ engine 2       issue_engine  route      -35.9     -93.5     +9.0     185       0     13084
`lupine_iob_clock_tree`_ D                  lupine_iob    cts        +0.3      0         -8.4                     4326
`lupine_iob_clock_tree`_ E                  lupine_iob    global     -330.8    -71557.5  +0.9     7747
`lupine_iob_clock_tree`_ E                  lupine_iob    route      -309.4    -56531.4  -17.2              0     4755
`lupine_iob_clock_tree`_ G                  lupine_iob    global     -398.6    -22004.0  -52.3    9544
`lupine_iob_clock_tree`_ G                  lupine_iob    route      -320.5    -21894.6  -79.2              55    4440
`lupine_iob_clock_tree`_ H                  lupine_iob    cts        -49.9     -315.8    -121.3                   3615
`lupine_iob_clock_tree`_ H                  lupine_iob    global     -333.5    -6973.7   +0.6     6400
`lupine_iob_clock_tree`_ H                  lupine_iob    route      -216.5    -6995.4   -12.3              0     4141
`lupine_iob_clock_tree`_ H ECO              lupine_iob    route      -249.3    -8919.6   +5.0               0     4161
`slot_bank_signoff`_                        slot_bank     sign-off   +15.2     0         +8.5               28    6189
`lupine_iob_register_stages`_ context       lupine_iob    route      -87.5     -7214.2   +5.1               0
`lupine_iob_register_stages`_ config        lupine_iob    route      -60.3     -2961.1   +7.4               0     4162
`issue_engine_signoff`_                     issue_engine  sign-off   -12.8     -12.8     met                0     13084
`lupine_iob_register_stages`_ sign-off      lupine_iob    sign-off   -3.2      -3.2      met                0     4162
`slot_bank_layout_fixes`_                   slot_bank     sign-off   +6.0      0         +8.2     1000      0     6190
`issue_engine_ingress`_ run 1               issue_engine  route      +1.4      0         +6.3     144       0     12905
`issue_engine_ingress`_ run 2               issue_engine  route      +2.6      0         +9.3     150       0     13014
`issue_engine_ingress`_ sign-off            issue_engine  sign-off   +4.0      0         +8.5               0     13014
`lupine_iob_signoff`_ run 1                 lupine_iob    sign-off   -10.7     -184.6    +5.5               0
`lupine_iob_signoff`_ run 2                 lupine_iob    sign-off   -7.6      -25.0     -5.0               0
`lupine_iob_signoff`_ run 3                 lupine_iob    sign-off   -43.6     -240.3    -6.0               0
`lupine_iob_signoff`_ run 4                 lupine_iob    global     -279.0    -24517.9  +9.7               510
`lupine_iob_signoff`_ run 5                 lupine_iob    sign-off   -7.5      -17.1     -6.2               0
`lupine_iob_signoff`_ run 6                 lupine_iob    sign-off   -253.4    -471.3    met                0
`lupine_iob_signoff`_ bank rebuilt          slot_bank     sign-off   +0.9      0         +12.6              0
`lupine_iob_signoff`_ engine rebuilt        issue_engine  sign-off   +7.4      0         +7.1               0
`lupine_iob_signoff`_ rebuilt               lupine_iob    sign-off   -79.3     -846.4    +4.3               0     3976
`lupine_iob_signoff`_ ECO setup             lupine_iob    sign-off   -39.5     -325.8    +4.3               0
`lupine_iob_signoff`_ whole run             lupine_iob    sign-off   -39.5     -325.8    +4.3               0     3971
`slot_bank_layout_fixes`_ whole run         slot_bank     sign-off   +0.9      0         +12.6              0     6264
`closure_builds`_ bank 3                    slot_bank     sign-off   +7.0      0         +9.1     140       0     6207
`closure_builds`_ bank 4                    slot_bank     sign-off   +11.7     0         +9.1               0     6203
`closure_builds`_ bank 4 whole run          slot_bank     sign-off   +11.7     0         +9.1               0     6203
`closure_builds`_ engine run 3 whole run    issue_engine  sign-off   +54.4     0         +8.6               0     12966
`closure_builds`_ top C whole run           lupine_iob    sign-off   +6.2      0         +9.1               0     3962
`issue_engine_ingress`_ whole run           issue_engine  sign-off   +7.4      0         +7.1               0     13102
`issue_engine_closure`_ run 1               issue_engine  route      +19.0     0         -19.5    247       0     12810
`issue_engine_closure`_ run 2               issue_engine  route      +26.9     0         +7.1     246       0     12932
`issue_engine_closure`_ run 2 sign-off      issue_engine  sign-off   +43.6     0         +8.8               0     12932
`issue_engine_closure`_ run 3               issue_engine  route      +43.2     0         +9.9     291       0     12966
`issue_engine_closure`_ run 3 sign-off      issue_engine  sign-off   +54.4     0         +8.6               0     12966
`lupine_iob_closure`_ 0                     lupine_iob    global     -215.4    -2002.5   +4.2     5827
`lupine_iob_closure`_ 0                     lupine_iob    route                                             18
`lupine_iob_closure`_ 6'                    lupine_iob    global     -89.6     -1166.8   +1.1     4467
`lupine_iob_closure`_ 1                     lupine_iob    route      -21.4     -1881.7   +5.6     297       72
`lupine_iob_closure`_ 2                     lupine_iob    sign-off   +4.3      0         +6.6     297       18    4051
`lupine_iob_closure`_ 3                     lupine_iob    sign-off   +3.5      0         +5.6     326       18    4123
`lupine_iob_closure`_ 5                     lupine_iob    sign-off   +4.0      0         +4.1     181       18    4191
`lupine_iob_closure`_ 7                     lupine_iob    sign-off   -8.2      -23.1     +5.4     297       18    4123
`lupine_iob_closure`_ 8                     lupine_iob    sign-off   -0.5      -0.5      +5.5     297       18    4110
`lupine_iob_closure`_ 10                    lupine_iob    sign-off   -12.3     -15.6     -1.2     294       18    4094
`lupine_iob_closure`_ 11                    lupine_iob    sign-off   +5.7      0         +5.5     297       18    4103
`closure_builds`_ top A                     lupine_iob    sign-off   +28.2     0         -32.8              0     
`closure_builds`_ top B                     lupine_iob    sign-off   -4.0      -5.1      +9.1               0     
`closure_builds`_ top C                     lupine_iob    sign-off   +6.2      0         +9.1               0     
`lupine_iob_static_drop`_ three M9 straps   lupine_iob    final      +2.9      0         +10.5              0
`release_1_0`_ top D                        lupine_iob    sign-off   +6.4      0         +9.1               0     
`release_1_1`_ engine ECO                   issue_engine  eco        +27.9     0         +9.9               0     12966
`release_1_1`_ engine ECO whole run         issue_engine  sign-off   +36.8     0         +8.6               0     12966
`release_1_1`_ top ECO                      lupine_iob    eco        +2.8      0         +10.5              0
`release_1_1`_ top ECO whole run            lupine_iob    sign-off   +6.4      0         +9.1               0
`release_1_1`_ engine ECO release run       issue_engine  sign-off   +36.8     0         +8.6               0     12966
`release_1_1`_ top ECO release run          lupine_iob    sign-off   +6.4      0         +9.1               0
`release_1_2`_ bank, SRAM gates on buffers  slot_bank     final      +6.0      0         +7.1               0     6324.9
`release_1_2`_ bank, hold margin 10         slot_bank     final      -7.8      -20.4     +14.0              0     6252.8
`release_1_2`_ bank, hold margin 5          slot_bank     final      -2.4                +13.7              0
`release_1_2`_ bank, hold margin 8          slot_bank     final      -0.6      -0.6      +13.7              0     6191.7
`release_1_2`_ bank, ECO margin 10          slot_bank     final      +0.9      0         +13.7              0     6191.8
`release_1_2`_ bank whole run               slot_bank     sign-off   +9.8      0         +12.9              0     6191.8
`release_1_2`_ engine                       issue_engine  final      +30.7     0         +9.6               0     13072.5
`release_1_2`_ engine whole run             issue_engine  sign-off   +35.8     0         +8.7               0     13072.5
`release_1_2`_ top, bypass folded           lupine_iob    final      -892.0    -894.5    +10.1              0
`release_1_2`_ top, placed again            lupine_iob    final      -28.3     -770.9    +10.2              0
`release_1_2`_ top, ECO margin 35           lupine_iob    final      +5.4      0         +7.1               0
`release_1_2`_ top, gate on the flops       lupine_iob    final      +8.6      0         +9.3               0
`release_1_2`_ top, reset port buffers      lupine_iob    final      +3.6      0         +4.3               0     3980.3
`partition_ports`_ bank                     slot_bank     final      +18.6     0         +11.5              0     6140.8
`partition_ports`_ bank whole run           slot_bank     sign-off   +24.6     0         +10.8              0     6140.8
`partition_ports`_ engine, 163.08 um        issue_engine  final      +18.9     0         +9.9               0     13015.1
`partition_ports`_ engine whole run         issue_engine  sign-off   +28.4     0         +9.2               0     13015.1
`partition_ports`_ engine, 162.648 um       issue_engine  final      +11.5     0         +9.7               0     12985.6
`partition_ports`_ bank, BUFx3 root         slot_bank     final      +16.4     0         +11.5              0     6144.8
`partition_ports`_ top, slew miss           lupine_iob    final      +8.9      0         +11.0              0
`partition_ports`_ top, repair_design       lupine_iob    final      -12.9     -20.1     +10.1              0
`partition_ports`_ top, slew repeaters      lupine_iob    final      +8.5      0         +11.1              0
`partition_ports`_ top, clock repeater      lupine_iob    final      +8.1      0         +11.0              0
`partition_ports`_ top, release delays      lupine_iob    final      +5.2      0         +9.5               0
`partition_ports`_ engine whole run         issue_engine  sign-off   +20.1     0         +8.7               0     12985.6
`partition_ports`_ bank whole run           slot_bank     sign-off   +23.5     0         +10.9              0     6144.8
`partition_ports`_ top whole run, 1st       lupine_iob    sign-off   +14.4     0         +7.2               0     3787.6
`partition_ports`_ top, core off the edges  lupine_iob    final      +3.3      0         +10.2              0
`partition_ports`_ top whole run            lupine_iob    sign-off   +9.6      0         +9.8               0     3858.1
`partition_ports`_ bank release run         slot_bank     sign-off   +23.5     0         +10.9              0     6144.8
`partition_ports`_ top release run          lupine_iob    sign-off   +9.6      0         +9.8               0     3858.1
`partition_ports`_ engine release run       issue_engine  sign-off   +20.1     0         +8.7               0     12985.6
==========================================  ============  =========  ========  ========  =======  ========  ====  ===========

.. _slot_bank_payload_rows: slot_bank_payload_rows.rst
.. _issue_engine_first_placement: issue_engine_first_placement.rst
.. _lupine_iob_first_placement: lupine_iob_first_placement.rst
.. _partition_clock_and_route: partition_clock_and_route.rst
.. _lupine_iob_clock_tree: lupine_iob_clock_tree.rst
.. _slot_bank_signoff: slot_bank_signoff.rst
.. _lupine_iob_register_stages: lupine_iob_register_stages.rst
.. _issue_engine_signoff: issue_engine_signoff.rst
.. _slot_bank_layout_fixes: slot_bank_layout_fixes.rst
.. _closure_builds: closure_builds.rst
.. _issue_engine_ingress: issue_engine_ingress.rst
.. _issue_engine_closure: issue_engine_closure.rst
.. _lupine_iob_signoff: lupine_iob_signoff.rst
.. _lupine_iob_closure: lupine_iob_closure.rst
.. _lupine_iob_static_drop: lupine_iob_static_drop.rst
.. _release_1_0: release_1_0.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
.. _power_breakdown_1_1: power_breakdown_1_1.rst
.. _partition_ports: partition_ports.rst
