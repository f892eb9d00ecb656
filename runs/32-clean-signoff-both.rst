Run 32: both releases from a clean checkout
===========================================

.. image:: 29-eco-region.png

The layout is run 29's, shown above where the ECO changed it (release 1.1's
whole layout is ``26-eco-signoff.png``).

A clean clone of commit 91653aa with an empty ``build/`` (a link to a new
folder under /var/cache), 8 threads, ``make signoff``. It built release 1.1
from synthesis through the flow and its ECO, wrote the views, signed off
release 1.1 with every project script, then applied the 1.2 patch to a copy,
synthesised it, ran the metal-only ECO on the 1.1 database, wrote the 1.2
views and signed off release 1.2 with every project script. It started at
04:30 and ended at 06:51 with status 0. The shell's HOME was the machine's,
not an empty one.

The layouts equal the working tree's. ``6_final.odb``, ``6_final.def`` and
``6_final.v`` of the variants ``base``, ``eco`` and ``eco-1.2`` are byte for
byte those of runs 26 and 29, and ``scripts/gds_layer_diff.py`` finds no
differing shape on any of the 34 layers between either GDS and the working
tree's (the files differ only in their time stamps). The ECO's two routing
passes gave the same counts as run 29 (56 nets, then 60 with the 4 held nets
freed, 0 violations, 57 nets loaded), and the views rebuilt from the 1.2
layout equal ``views/1.2``.

Release 1.1
-----------

::

   PASS  frozen       3 of 3 items passed, 118 s
   PASS  slack        42 of 42 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  faults       5 of 5 items passed, 46 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS huahine_sss: 33 passed; not applicable: levels

   SCAN FLUSH PASS: build/flow/results/ihp-sg13g2/huahine_sss/eco/6_final.v
   XCHECK PASS: 1139 samples of the control outputs, none unknown
   clock_report slow: clk       4283 sinks (5 SRAM)  insertion 2.378 ns  earliest 1.885 ns  skew 0.493 ns
   clock_report fast: clk       4283 sinks (5 SRAM)  insertion 1.100 ns  earliest 0.817 ns  skew 0.283 ns
   check_targets: utilization 53.12 %, aspect 1.5010, 4321 scan flops, 58 spare flops
   views: PASS, 0 failures, tolerance 2.0 ps
   ANTENNA PASS: 10 markers at 2 gates, 0 markers at 0 gates more than 10 % over the deck's limit, worst ratio 205.5

The worst-path summary is line for line the working tree's, whose 1.2
excerpt is ``30-worst-paths.txt`` (1.1: ``26-worst-paths.txt``).

Release 1.2
-----------

::

   PASS  frozen       4 of 4 items passed, 179 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS huahine_sss_1.2: 32 passed; not applicable: levels, faults

   SCAN FLUSH PASS: build/flow/results/ihp-sg13g2/huahine_sss/eco-1.2/6_final.v
   XCHECK PASS: 1139 samples of the control outputs, none unknown
   clock_report slow: clk       4283 sinks (5 SRAM)  insertion 2.379 ns  earliest 1.885 ns  skew 0.494 ns
   clock_report fast: clk       4283 sinks (5 SRAM)  insertion 1.100 ns  earliest 0.817 ns  skew 0.283 ns
   check_targets: utilization 53.14 %, aspect 1.5010, 4321 scan flops, 58 spare flops
   views: PASS, 0 failures, tolerance 2.0 ps
   ANTENNA PASS: 10 markers at 2 gates, 0 markers at 0 gates more than 10 % over the deck's limit, worst ratio 205.5
   gds_layer_diff: 34 layers, 9 with differing shapes

The ``record`` check compared every sign-off figure with the rows of run 30
in ``runs/signoff.csv`` and found them equal. The 1.2 configuration names no
planted fault of its own, so ``faults`` does not apply. The worst-path report
and the timing table before and after the ECO equal run 30's and run 29's
(worst setup at slow +0.316 ns at ``wave_in_valid``, ``wave_in_ready``
+0.696 ns, hold at fast +0.044 ns, largest clock-pin slew at typical
90.8 ps). The 9 layers that differ from release 1.1's GDS are those of
run 29 (Metal1 to Metal5 and Via1 to Via4).

Release bars
------------

In the same checkout, on the same layouts, each in a run of its own:

==========================================================  ==========  ============================================
Command                                                     Time        Verdict
==========================================================  ==========  ============================================
``signoff run signoff/huahine_sss_1.2.toml --release``      11 min      SIGNOFF PASS, 32 checks (levels and faults
                                                                        not applicable)
``signoff run signoff/huahine_sss.toml --release``          16 min      SIGNOFF PASS, 33 checks (levels not
                                                                        applicable)
==========================================================  ==========  ============================================

The 1.2 release run started while ``make signoff`` was still signing off
release 1.2, once the 1.2 layout and views had been built, and the 1.1
release run after ``make signoff`` had ended. Together they are what ``make
release`` runs after ``make signoff``. It noted that the
kit's extra DRC rules were not run (a release of over 10,000 cells) and that
density was not checked (the macro is delivered without fill).

Later commits change only documents, run records and project checks that
``make signoff`` does not run (the directed check and SRAM pattern of
run 31), and the interface note's wording for cycles ``S + 1`` and ``S + 2``.
The note is the specification that the design file names, so the same
checkout, brought to 5f84c66, ran ``signoff run --only lock,design`` on both
configurations again, and both passed (2 of 2 and 1 of 1 lock items, 14 of
14 design items). No other later change is an input of a stage that ran
here.
