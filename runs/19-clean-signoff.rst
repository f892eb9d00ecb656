Run 19: make signoff from a clean checkout, and the release bars
================================================================

A clean clone of commit 2f3f8f1 with an empty ``build/`` and an empty HOME,
``make signoff`` at 8 threads, then ``signoff run signoff/huahine_sss.toml
--release --out build/signoff/release -j 6`` on the same layout. While the
flow ran, the clone was brought to commit d8e8aa1. The two commits in between
changed only ``runs/signoff.csv`` (the figures of run 18), the run 17
record and ``scripts/check_antenna.py`` (absolute paths), none of which the
flow reads.

The flow took 56 minutes (43 of them in detailed routing) and rebuilt run
17's layout exactly: its ``6_final.def`` is byte for byte the one of run 17,
and the views rebuilt from it equal the committed ones (``rebuilt``, 3 of 3).

Sign-off
--------

::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 94 s
   PASS  ir           2 of 2 items passed, 422 s
   PASS  lvs          10 of 10 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 895 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 44 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS huahine_sss: 31 passed; not applicable: lock, frozen, levels

The clone had no lock folder beside it, so ``lock`` had nothing to compare
in this run. CI compares it on every landing, and the release run below,
with the lock folder in place, passed it. Every figure equals run 18's:
setup +0.389 ns and hold +0.073 ns, 15.03 mW, IR drop 0.063 %, 648,131 um2 of
cells, 0 DRC markers.

Own checks
----------

All passed, and ``make signoff`` ended with status 0::

   SCAN PASS: 8 chains, 4306 flops, 2664 shift cycles
   clock_report slow: clk       4216 sinks (5 SRAM)  insertion 2.263 ns  earliest 1.795 ns  skew 0.468 ns
   clock_report fast: clk       4216 sinks (5 SRAM)  insertion 0.971 ns  earliest 0.779 ns  skew 0.192 ns
   check_targets: chains of 602 601 602 601 602 601 602 flops on clk and 95 on apb_clk
   check_targets: utilization 53.00 %, aspect 1.5010, 4306 scan flops
   views: PASS, 0 failures, tolerance 2.0 ps
   ANTENNA PASS: 30 markers at 6 gates, 0 markers at 0 gates more than 10 % over the deck's limit, worst ratio 207.2

The four-state reset simulation left no control output unknown. The
worst-path report reproduced every worst slack and gave the same classes as
run 18 (``runs/18-worst-paths.txt``).

Release
-------

``signoff run signoff/huahine_sss.toml --release`` on the same layout, with
the lock folder beside the clone, took 9 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 535 s
   PASS  faults       5 of 5 items passed, 44 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS huahine_sss: 32 passed; not applicable: frozen, levels

A release of over 10,000 cells leaves the kit's extra DRC rules out
(``note: the kit's extra rules were not run``). They ran, clean, in the
``make signoff`` run above on the same GDS. Nothing is listed as open in
``signoff/pending`` or ``tb/pending``, which do not exist.

Release 1.0 is this layout, built from commit 2f3f8f1 and checked with the
scripts of commit d8e8aa1. Later commits change documents and run records
only.
