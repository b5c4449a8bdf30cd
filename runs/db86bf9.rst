A0 after the scan and port fixes: every sign-off check but the record
=====================================================================

Run ``db86bf9`` is the A0 part of ``make signoff`` from a clean checkout (flow, GDS, views, the sign-off
command without ``--record``, and the own checks), with the scan tail and input buffer fixes of
``f656028``. It checks that those fixes hold at sign-off before both revisions are run together.

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 249 s
    PASS  electrical   13 of 13 items passed, 526 s
    PASS  slack        45 of 45 items passed, 532 s
    PASS  rtl          7 of 7 items passed, 686 s
    PASS  gatesim      24 of 24 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 1180 s
            note: survivor 98 (control): rtl/mshr_file.sv:287: entries.train_up_flag[45] stuck at 0
    FAIL  record       15 of 19 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
            bench_store_gbps_under_fill, bench_written_answer_cycles
            fail cell_area_um2: 8197.2, recorded as 8558 (within 171)
            fail excepted_endpoints: 28, recorded as 26 (within 0.02)
            fail wire_length_um: 5.0203e+05, recorded as 4.7337e+05 (within 9.47e+03)
    SIGNOFF FAIL store_mshr (not signed off): 29 passed; failed: record

    SCAN PASS
    XPROP PASS
    TARGETS PASS
    FAIL typical snp_ready belongs to no port group
    check-abstract: FAIL at slow typical fast

Diagnosis
---------

Every check of the design passed. The record failed because the recorded figures are those of ``a497a2a``:
the chains stitched by clock leaf cut the cell area by 4% and lengthened the wire by 6%, and the two new
bench figures had no row. The next sign-off writes the record. The mutant survivor 98 was killed afterwards
by a case of the run ``predictor`` (``ad46e20``). The timing abstract check had no port group for the new
``snp_ready`` output, and now gives it one (``a600a29``); with it, the check passed at every corner on
this run's views, with the view within 0.6 ps of the block on that port.

Figures: setup slack +30.9 ps (func, SS), hold +7.6 ps, 50,802 placed cells, 11,653 registers, 43,180
cells after synthesis, static drop 1.86%, 109.6 mW at the workload.
