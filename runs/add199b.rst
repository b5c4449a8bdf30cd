Both revisions signed off by one make signoff, and the release runs
===================================================================

Run ``add199b`` is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of that commit, with
an empty build folder and an empty ``HOME``. It rebuilt A0 to GDS and its views, made B0 as the ECO of A0's
routed layout with B0's views, and ran the sign-off command and the own checks on both revisions. Both ended
in SIGNOFF PASS and every own check passed; ``make signoff`` exited 0. The release runs of the sign-off
command (``--release``) followed on the same build, each on its own.

How it ran
----------

The same command had first run in a fresh clone of ``9dbab35``. There the two sign-off runs went side by
side, as ``make signoff`` then had them, and the kernel's out-of-memory killer ended A0's run after about 15
minutes with nothing else running beside it (a 6.9 GB process of the sign-off command, on a machine of 47
GB). B0's run passed there. That invocation was stopped, and ``add199b`` changes only ``make signoff``: the
two sign-off runs now go one after the other. With one sign-off run at a time, the machine's used memory,
read every 30 s, peaked at 24.9 GB.

Times, from 04:47:55 to 07:10:30 (2 h 23 min): A0 from RTL to GDS and views about 8 minutes (synthesis 21 s,
global placement 35 s, tree 50 s, detailed route 37 s, GDS 78 s, a timing-view session of 24 to 26 s for
each corner), the ECO about 6 minutes (patch search 206 s, layout 49 s, GDS 81 s), A0's sign-off 2,797 s, B0's 2,437 s, then A0's own checks, B0's scan shift and
equivalence proof, and B0's own checks about 25 minutes.

Both layouts came out byte for byte as before. The final DEF and netlist of A0 equal those that run
``d37ca98`` signed off, and those of B0 the ones of run ``5323b56`` (SHA-1 of the DEFs ``59135475`` for A0
and ``5f46e66b`` for B0). A0's GDS differs from that of run ``d37ca98`` only in the
dates of its library and structure records (1 BGNLIB and 172 BGNSTR of 10,847,064 records, read record by
record); B0's GDS was not compared. Both recorded runs wrote the same figures that
``runs/signoff.csv`` already held, so the file was left unchanged by the run.

A0 verdict
----------

::

    PASS  rebuilt      5 of 5 items passed, 11 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  electrical   13 of 13 items passed, 674 s
    PASS  slack        45 of 45 items passed, 693 s
    PASS  lvs          7 of 7 items passed, 751 s
    PASS  rtl          7 of 7 items passed, 1023 s
    PASS  gatesim      24 of 24 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1406 s
    PASS  mutants      2 of 2 items passed, 1444 s
    PASS  ir           2 of 2 items passed, 1666 s
    PASS  sdc          21 of 21 items passed, 2797 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.030928 hold_slack_ns=0.007588 power_mw=109.63 cell_area_um2=8197.2 ...
    SIGNOFF PASS store_mshr: 29 passed; not applicable: frozen, antenna, levels, faults, record

B0 verdict
----------

::

    PASS  frozen       10 of 10 items passed, 514 s
    PASS  equiv        6 of 6 items passed, 615 s
    PASS  electrical   13 of 13 items passed, 453 s
    PASS  slack        45 of 45 items passed, 472 s
    PASS  rtl          7 of 7 items passed, 1071 s
    PASS  gatesim      24 of 24 items passed, 1472 s
    PASS  drc          3 of 3 items passed, 1567 s
    PASS  mutants      2 of 2 items passed, 1615 s
    PASS  ir           2 of 2 items passed, 2216 s
    PASS  sdc          21 of 21 items passed, 2437 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.030917 hold_slack_ns=0.007588 power_mw=109.72 eco_cells=275 ...
    SIGNOFF PASS store_mshr_revb: 30 passed; not applicable: antenna, levels, faults, record

Own checks
----------

A0::

    scan shift: 32 chains, longest 373 flops, 1504 edges at 10.0 ns
    SCAN PASS
    XPROP PASS
    PASS cfg_clk insertion: mean at 97 cfg_clk flops 321.5 ps, at 11556 clk flops 337.0 ps, difference -15.5 ps, at most 30
    TARGETS PASS
    ABSTRACT PASS slow
    ABSTRACT PASS typical
    ABSTRACT PASS fast
    own-checks: every check passed

B0 (``make eco-scan``, ``make eco-eqcheck``, then the own checks on B0's layout)::

    scan shift: chain  5   383 flops  inverted  pass      (the longest chain after the ECO)
    SCAN PASS
    Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one), assuming inputs held at
      constants: scan_en=0; the run starts from a reset ... boxes, compared at their pins alone: 14
    XPROP PASS
    PASS cfg_clk insertion: mean at 97 cfg_clk flops 321.5 ps, at 11610 clk flops 337.5 ps, difference -16.0 ps, at most 30
    TARGETS PASS
    own-checks: every check passed

Each fault twin failed on its planted input, as it must: a broken chain (``SCAN FAIL: 1 of 32 chains``), an
open register input behind ``wr_valid`` (``reset xprop: wr_valid FAIL``), a DEF with SLVT cells, a cell in a
macro halo, a net on M8, a skewed ``cfg_clk`` and a late request (five ``FAIL`` lines), and a timing view
with a setup arc moved by 20 ps and a hold arc removed (``ABSTRACT FAIL slow``).

The ECO in this run
-------------------

``make eco`` gave the same change as at ``6998fd7``: 54 flops and 219 gates added, 1 cell resized, none
moved (274 by the stage's count, 275 by the sign-off command's, which counts one cell as moved), 38 gates
removed and 679 nets routed again. Its own timing before and after, worst slack in ps::

    mode   corner   check   a0_wns_ps  b0_wns_ps b0_failing
    func   slow     setup        23.7       23.7          0
    func   fast     hold          7.4        7.4          0
    shift  slow     setup      3661.7     3664.2          0
    shift  fast     hold          7.4        7.4          0

Release runs
------------

``signoff run signoff/store_mshr.toml --release --out build/signoff/release_a0`` and then the same for
``signoff/store_mshr_revb.toml`` (``--out build/signoff/release_b0``) ran on this build after the recorded
runs, with ``runs/signoff.csv`` as committed (the recorded runs had left it unchanged). The A0 run began
while the own checks of ``make signoff`` were still running; the two release runs went one after the
other. Both passed, and each recorded figure matched::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS store_mshr: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       10 of 10 items passed, 454 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS store_mshr_revb: 31 passed; not applicable: antenna, levels, faults

Release 1.0 is this commit, ``add199b``.

Not run or not met here
-----------------------

- The CI equivalence job still runs before the clock-tree re-stitch of the scan chains, and compares from
  the resets; the macros' timing views are typical only; the DRC deck ran on 51 of 252 windows. These stay
  open as the README lists them.
- B0's GDS was not compared with that of run ``5323b56``.
