Early sign-off on the placed layout
===================================

``make early`` runs the sign-off command's early checks on ``build/flow/3_place.def`` in every mode and corner, with ideal clocks and no parasitics. The first run read only ``constraints/ptw_func.sdc`` and friends for each mode, so every port lacked its delay, driver and load:

::

    FAIL  sdc          28 of 40 items passed, 644 s
            fail driver/func: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 761 more: no set_driving_cell for both edges, min and max
    FAIL  constrained  21 of 33 items passed, 648 s
            fail input_delay/func: 761 inputs have no set_input_delay: apb_paddr[0], ...

The sign-off configuration's modes now list every SDC file of their mode (the mode file, the common clocks and derates, and the port files). The run in the clean-clone CI test of commit 88fc519 then gave:

::

    PASS  placement    2 of 2 items passed, 12 s
            note: only taps were judged, by the rows and by the 92178 of 92178 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 711 s
    PASS  constrained  33 of 33 items passed, 713 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n, trst_n
    PASS  sdc          40 of 40 items passed, 714 s
    figures: timed_endpoints=1.5646e+05 exceptions=50 excepted_endpoints=18862 max_delays_ns=54.851
    SIGNOFF PARTIAL ptw (not signed off): 4 passed; not applicable: lock

The lock check is not applicable in a clone without the locked limits beside it; in the working tree it passed (2 of 2). The three resets are asynchronous inputs bounded by set_max_delay, which is what the note reports. Slack, clocks, electrical rules and whether the port budgets count from the mean arrival are left to a whole run after the clock tree.
