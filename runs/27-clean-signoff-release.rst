Run 27: release 1.1 from a clean checkout, and the release bars
================================================================

A clean clone beside the lock folder, with an empty ``build/`` and an empty
HOME, at 8 threads. The clone was started at commit 9a2eba8 and built the base
layout (``make gds stitched views``, 16:50); it was brought to commit 656fbd3
and then fbc8c0f for the ECO, to f757886 (views and sign-off figures) for
``make signoff``, and to 2750d05 (documents and run records only) for the
release run. None of the later commits changes an input of a stage that had
already run there: the base stages read none of the ECO's files, and the ECO
variant was built once, at fbc8c0f, by ``make eco views``.

The layout equals run 26's: ``6_final.odb``, ``6_final.def`` and
``6_final.v`` of both variants are byte for byte main's (the base GDS differs
only in its time stamps), and the views rebuilt from it equal the committed
ones.

make signoff
------------

``make signoff`` on f757886 ended with status 0::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed
   PASS  drc          3 of 3 items passed, 1477 s
   PASS  mutants      2 of 2 items passed, 861 s
   PASS  faults       5 of 5 items passed, 60 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS huahine_sss: 33 passed; not applicable: levels

   SCAN FLUSH PASS: build/flow/results/ihp-sg13g2/huahine_sss/eco/6_final.v   (8 chains, 4321 flops, 2672 shift cycles)
   XCHECK PASS: 1139 samples of the control outputs, none unknown
   clock_report slow: clk       4283 sinks (5 SRAM)  insertion 2.378 ns  earliest 1.885 ns  skew 0.493 ns
   clock_report fast: clk       4283 sinks (5 SRAM)  insertion 1.100 ns  earliest 0.817 ns  skew 0.283 ns
   check_targets: utilization 53.12 %, aspect 1.5010, 4321 scan flops, 58 spare flops
   views: PASS, 0 failures, tolerance 2.0 ps
   ANTENNA PASS: 10 markers at 2 gates, 0 markers at 0 gates more than 10 % over the deck's limit, worst ratio 205.5

The worst-path report ran last and gave the classes of
``runs/26-worst-paths.txt``.

Every figure of the sign-off equals run 26's (``record`` compares them with
``runs/signoff.csv``).

Release
-------

``signoff run signoff/huahine_sss.toml --release --out build/signoff/release
-j 6`` in the same clone at 2750d05, on the same layout, 16 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  faults       5 of 5 items passed, 62 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS huahine_sss: 33 passed; not applicable: levels

It ran directly rather than through ``make release``, whose prerequisite
would have run the whole of ``make signoff`` again. A release of over 10,000
cells leaves the kit's extra DRC rules out (``note: the kit's extra rules were
not run``); they ran, clean, in ``make signoff`` above on the same GDS.
Nothing is listed as open in ``signoff/pending`` or ``tb/pending``, which do
not exist.

Release 1.1 is this layout, built from commit fbc8c0f.
