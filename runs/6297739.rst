Sign-off failure: a scan output walk moved functional loads
===========================================================

Run ``6297739`` is the first sign-off from a clean checkout with the review fixes of C4 and C5, the snoop
ready output, and the scan chains stitched again by clock leaf after the tree (``25b9a49``). The layout met
timing, but the netlist no longer did what the synthesized one did. The run was stopped during the timing
audit once the cause was known, so the four timing groups below end in ERROR.

Verdict
-------

::

    FAIL  equiv        5 of 6 items passed, 699 s
            fail registers: 118 of 11653 registers' next states differ from the synthesised netlist:
            entries.closed[35], entries.evict_older[0], entries.evict_older[10], ... and 113 more
    FAIL  electrical   12 of 13 items passed, 949 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: st_beat_byte_en[19]
    PASS  slack        45 of 45 items passed, 958 s
    FAIL  rtl          5 of 6 items passed, 1011 s
    FAIL  gatesim      18 of 24 items passed, 1684 s
            fail final/test=commit: ... txn 0 (line 2000010069): granted, open and 69 cycles old,
            not evicted at EVICT_AGE 1
    ERROR sdc, exceptions, constrained, clocks (stopped)

Diagnosis
---------

The same equivalence check on the intermediate layouts passed on ``3_place`` and failed on ``4_1_cts``, so the
fault came in at the clock tree stage, where the chains are stitched again. The differing registers were the
eviction order, the snoop waiting flags and answers and one fill flag. At two chain ends (``scan_out[6]`` and
``scan_out[12]``) the placer had put a repair buffer between the last flop and the port buffer, and that
repair buffer also drove two functional loads. The new stitch walked back from the port through every
buffer and cut the chain's tail at the repair buffer's input, which moved those functional loads onto the
new last flop of the chain. The scan shift check cannot see this, since the chains still shift.

The port buffer fault is separate. The placer's port buffering left ``st_beat_byte_en[19]`` driving its AND
gate directly, and this netlist was the first in which it did so.

Fix
---

- The walk from a scan output stops at the first net with any other load, so a buffer that also serves the
  flop's own fanout stays on that flop (``flow/scan_order.tcl``).
- After port buffering, every data input whose net still meets a cell other than a buffer gets one
  (``flow/global_place.tcl``). Clocks, resets and the test controls keep their own trees.

Not run: the timing groups, the targets script and the other own checks, since the layout was wrong.
