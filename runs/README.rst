Runs
====

Every run that decided something has a row here and a short record beside
this file. Timing is at the slow corner in functional mode with the
constraints' own uncertainty and 5% derates. Before the clock tree the clocks
are ideal, so placed hold figures only show that no path is short by
construction. Overflow is the global router's total overflow in tracks on a
route made for the congestion report after placement. Area is the
standard-cell area, without macros. DRC is left empty until a level is
routed.

=====================================  ============  =========  ========  ========  =======  ========  ====  ===========
Run                                    Level         Stage      WNS (ps)  TNS (ps)  Hold     Overflow  DRC   Area (um2)
=====================================  ============  =========  ========  ========  =======  ========  ====  ===========
`slot_bank_payload_rows`_ A            slot_bank     placement  +22.8     0         -6.9     2824            5548
`slot_bank_payload_rows`_ B            slot_bank     placement  -9.5      -9.5      -6.8     1861            5550
`slot_bank_payload_rows`_ C            slot_bank     placement  +27.2     0         -6.9     117             5548
`slot_bank_payload_rows`_ D            slot_bank     placement  +9.9      0         -6.8     368             5546
`issue_engine_first_placement`_ six   issue_engine  placement  +15.4     0         -6.8     109             11771
`issue_engine_first_placement`_ seven  issue_engine  placement  +21.2     0         -6.8     3               11776
=====================================  ============  =========  ========  ========  =======  ========  ====  ===========

.. _slot_bank_payload_rows: slot_bank_payload_rows.rst
.. _issue_engine_first_placement: issue_engine_first_placement.rst
