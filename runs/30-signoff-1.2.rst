Run 30: sign-off of release 1.2 and its own checks
==================================================

.. image:: 29-eco-region.png

Sign-off of run 29's layout (its changed region above) with the 1.2 configuration, in the working tree
at commit bae6f82 with the views of this layout, 8 threads::

   signoff run signoff/huahine_sss_1.2.toml --out build/signoff/full-1.2 -j 6 --record

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS huahine_sss_1.2: 31 passed; not applicable: levels, faults, record

``record`` was not applicable because the run wrote the figures
(``runs/signoff.csv``, rows ``huahine_sss_1.2``). The 1.2 configuration names
no fault of its own: the project's planted faults patch ``rtl/``, which is
release 1.1's. Frozen figures: cells added, removed, resized and moved 0,
nets rerouted 59 (goal at most 60).

The release bars on the same layout, after the record was written::

   signoff run signoff/huahine_sss_1.2.toml --release --out build/signoff/release-1.2 -j 6
   SIGNOFF PASS huahine_sss_1.2: 32 passed; not applicable: levels, faults

It noted that the kit's extra DRC rules were not run (a release of over
10,000 cells) and that density was not checked (the macro is delivered
without fill).

Figures
-------

=============================  =================  =================
Figure                         Release 1.1 (26)   Release 1.2 (30)
=============================  =================  =================
Setup, slow / typ / fast       +0.361 / +1.723 /  +0.316 / +1.702 /
                               +2.521 ns          +2.512 ns
Hold, slow / typ / fast        +0.264 / +0.147 /  +0.191 / +0.088 /
                               +0.056 ns          +0.044 ns
Shift, setup / hold            +24.12 / +0.056    +24.11 / +0.044 ns
Clock pin slew, typical        90.2 ps            90.8 ps
IR drop                        0.066 %            0.066 %
Power, workload                16.04 mW           16.04 mW
Synthesized cells              31,307             31,309
Placed cells                   40,511             40,511
DRC, LVS                       clean              clean
Coverage                       538 / 208, 100 %   542 / 209, 100 %
Mutants                        27/30, 19/20       27/30, 19/20
=============================  =================  =================

Own checks on the 1.2 layout and sources
----------------------------------------

::

   SCAN FLUSH PASS: build/flow/results/ihp-sg13g2/huahine_sss/eco-1.2/6_final.v   (8 chains, 4321 flops, 2672 shift cycles)
   XCHECK PASS: 1139 samples of the control outputs, none unknown
   clock_report slow: clk       4283 sinks (5 SRAM)  insertion 2.379 ns  earliest 1.885 ns  skew 0.494 ns
   clock_report fast: clk       4283 sinks (5 SRAM)  insertion 1.100 ns  earliest 0.817 ns  skew 0.283 ns
   check_targets: utilization 53.14 %, aspect 1.5010, 4321 scan flops, 58 spare flops
   views: PASS, 0 failures, tolerance 2.0 ps
   ANTENNA PASS: 10 markers at 2 gates, 0 markers at 0 gates more than 10 % over the deck's limit, worst ratio 205.5

The worst-path report (``make worst-paths`` on this run, excerpt in
``runs/30-worst-paths.txt``) reproduced the run's worst slacks: register to
register at slow +0.696 ns with 13 endpoints below the class's 1 ns margin
(release 1.1: +1.171 ns and none), which is the ready path that the ECO
lengthened, ``wave_*`` in +0.316 ns, the APB crossing
+0.594 ns (+0.635 ns), and hold at fast +0.044 ns between ``clk``
registers.

The four-state check ran on the patched copy's RTL, the floorplan and scan
targets on release 1.1's placement with the netlist synthesised from the
patched RTL, and the views check on the views written from the 1.2 layout.
The abstract is byte for byte release 1.1's. An earlier layout of run 29
passed sign-off's antenna check but failed this stricter one (a short over a
held net's patch), which is how that fault was found.

Not run: ``make signoff`` from a clean checkout for both releases, and the
SRAM production pattern on the patched RTL.
