Run 47: make release of release 1.5 from a clean checkout of 489e33a
=====================================================================

A clean clone of commit 489e33a beside the lock folder, with an empty build
folder and an empty HOME, ran ``make release`` at 8 threads. The flow took
30 minutes to GDS, with run 46's sign-off beside it for part of that time.
Its DEF, database, netlist and synthesized netlist are byte for byte those of
run 46's variant ``h1``. ``47-release-1.5-layout.png`` shows the layout and
``47-release-1.5-clock-tree.png`` the ``clk`` tree by level.

The two sign-off configurations ran side by side::

   SIGNOFF OPEN huahine_sss (not signed off): 29 passed; open: bench, coverage, mutants, gatesim; not applicable: levels
   SIGNOFF PASS huahine_sss_8.51: 33 passed; not applicable: levels

At 7.69 ns the open items are the rows of ``tb/pending``: the locked run
``test=enable`` fails (run 46), and coverage, mutants and its two gate-level
runs cannot be judged while it does. Every other check passed, goals 8 of 8.

===============================  ===============  ===============
Figure                           7.69 ns          8.51 ns
===============================  ===============  ===============
Setup, slow / typical / fast     +0.325 / +1.817  +1.145 / +2.637
                                 / +2.266 ns      / +3.086 ns
Hold, slow / typical / fast      +0.256 / +0.146  same
                                 / +0.074 ns
Shift, setup slow / hold fast    +25.05 / +0.074  same
Power, workload at typical       11.97 mW         11.20 mW
Clock network                    3.35 mW          3.07 mW
IR drop, VDD                     0.051 %          0.046 %
Clock pin slew, typical          92.1 ps          92.1 ps
Period, step time                7.69, 299.91 ns  8.51 ns
Coverage                         open             PASS
Mutants, all / control           open             28/30, 18/20
===============================  ===============  ===============

Project checks of ``make signoff`` on this layout:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Scan flush                             PASS, 8 chains, 4,339 flops, 2,684 shift cycles
Four-state reset check                 PASS, 1,139 samples of the control outputs, none unknown
Clock report, slow                     insertion 2.202 ns, skew 0.515 ns (earliest an SRAM pin)
Clock report, fast                     insertion 0.851 ns, skew 0.179 ns
Floorplan and scan targets             PASS, 53.19 %, aspect 1.5010, 58 spare flops
Views check                            PASS, 0 failures at 2.0 ps
Stricter antenna check                 PASS, 8 markers at 2 gates, worst ratio 203.5 (at most 220)
Worst paths at 7.69 and 8.51 ns        PASS
Directed pair-change check             PASS
Power breakdown at both rates          PASS, totals equal sign-off's
Clock tree picture                     written, 5,727 rows, 13 levels
=====================================  ==========================================================

``make signoff`` ended with status 0, and ``make release`` went on to
``signoff run --release`` at 7.69 ns, which counts nothing as open::

   SIGNOFF FAIL huahine_sss (not signed off): 29 passed; failed: bench, coverage, mutants, gatesim; not applicable: levels

``make release`` ended with status 2 after 84 minutes.

Worst paths by class at slow, against release 1.4 (run 45):

==============================  ==========  ==========  ==========
Class, ``func``                 Run 45      Run 47      At 8.51 ns
==============================  ==========  ==========  ==========
Register to register            +0.286      +0.979      +1.799
SRAM read to capture            +0.359      +0.325      +1.145
``wave_*`` in                   +0.810      +1.021      +1.841
APB crossing (one period)       +0.480      +0.506      +1.326
Stall to clock-gate enables     +1.736      +2.172      +2.992
SRAM inputs, hold at fast       +0.054      +0.088      same
Worst hold at fast              +0.054      +0.074      same
==============================  ==========  ==========  ==========

The SRAM read stage is now the worst setup class, at the ring SRAM's
``A_DOUT[5]``. The worst hold at fast runs from ``scan_in[2]`` to a
``LINE_END_2`` register, and 9 SRAM inputs lie within 0.1 ns (14 on run 45).
The skew at slow rose from 0.485 to 0.515 ns, set again by the earliest
SRAM clock pin (design review G-1).

After the run, both configurations ran again with ``--record`` in the same
clone (``SIGNOFF OPEN`` with 28 checks passed and ``SIGNOFF PASS`` with 32,
record not applicable), and ``runs/signoff.csv`` now holds this layout's
figures. Not run here: ``make coupled``, which CI runs (``.ci/run`` passed on
a clean clone of cf2b1c0 in 12 minutes at 4 threads).
