Run 49: make release of release 1.5 from a clean checkout of 58ec52d
====================================================================

A clean clone of commit 58ec52d beside the lock folder, with an empty build
folder and an empty HOME, ran ``make release`` at 8 threads on a new
machine. Against run 47 (commit 489e33a) the commit changes the testbench,
which is the locked copy again, empties ``tb/pending`` and edits documents.
RTL, constraints and flow are the same. The flow took 31 minutes to the
routed database, with CI (``.ci/run`` at 4 threads on another clean clone
of 58ec52d, passed in 22 minutes) beside it, and ``make release`` ended with
status 0 after 107 minutes.

Run 47's build was no longer on the machine, so the layout was compared with
what is committed from it. The LEF abstract and both timing models equal
``views/`` byte for byte, the pin table and the spare table written from the
routed database equal ``doc/pins.rst`` and ``doc/spares.rst``, and the clock
tree picture equals ``47-release-1.5-clock-tree.png`` byte for byte. The
timing, power and size figures below equal run 47's as its record gives
them. So ``47-release-1.5-layout.png`` and ``47-release-1.5-clock-tree.png``
show this layout.

The two sign-off configurations ran side by side::

   SIGNOFF PASS huahine_sss: 33 passed; not applicable: levels
   SIGNOFF PASS huahine_sss_8.51: 33 passed; not applicable: levels

and the release bars at 7.69 ns, which count nothing as open::

   SIGNOFF PASS huahine_sss: 33 passed; not applicable: levels

===============================  ==================  ==================
Figure                           7.69 ns             8.51 ns
===============================  ==================  ==================
Setup, worst, slow               +0.325 ns           +1.145 ns
Hold, worst, fast                +0.074 ns           +0.074 ns
Power, workload at typical       11.968 mW           11.195 mW
Synthesized cells                31,395              31,395
Cell area                        611,150 um2         611,150 um2
Bench                            16 of 16            16 of 16
Coverage, lines / branches       563/563, 228/228    563/563, 228/228
Gate-level runs                  24 of 24            24 of 24
Mutants, all / control           26/30, 18/20        27/30, 18/20
Goals                            8 of 8              7 of 7
===============================  ==================  ==================

The bench's run ``test=enable`` passed at both rates on the RTL and on the
synthesized and final netlists. Mutant survivors at 7.69 ns: 3, 9, 15 and 28,
and 92 and 101 in control; at 8.51 ns: 3, 9, 15, 92 and 101. Run 47 caught
mutant 9 at 8.51 ns with the earlier locked bench. The release run's own
mutant run gave the same survivors as the full run at 7.69 ns.

Project checks of ``make signoff`` on this layout:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Scan flush                             PASS, 8 chains, 4,339 flops, 2,684 shift cycles
Four-state reset check                 PASS, 1,139 samples of the control outputs, none unknown
Clock report, slow                     insertion 2.202 ns, skew 0.515 ns
Clock report, fast                     insertion 0.851 ns, skew 0.179 ns
Floorplan and scan targets             PASS, 53.19 %, aspect 1.5010, 58 spare flops
Views check                            PASS, 0 failures at 2.0 ps
Stricter antenna check                 PASS, 8 markers at 2 gates, worst ratio 203.5 (at most 220)
Worst paths at 7.69 and 8.51 ns        written, the same classes and figures as run 47's
Directed pair-change check             PASS
Power breakdown at both rates          PASS, totals equal sign-off's
Clock tree picture                     written, 5,727 rows, 13 levels
=====================================  ==========================================================

Worst paths by class at slow, ``func``: register to register +0.979 ns,
SRAM read to capture +0.325 ns, ``wave_*`` in +1.021 ns, APB crossing
+0.506 ns, stall to clock-gate enables +2.172 ns; at fast, SRAM inputs
+0.088 ns and worst hold +0.074 ns (``scan_in``).

After the run, both configurations ran again with ``--record`` in the same
clone, side by side at 6 threads each (``SIGNOFF PASS`` with 32 checks
passed, record not applicable, in both). ``runs/signoff.csv`` now holds
this run's figures. Against the file that run 47's record runs wrote, only
the power changed: 11.9711 to 11.9678 mW at 7.69 ns and 11.1985 to
11.1953 mW at 8.51 ns, both within the record's 2 %. The cause was not
traced; run 47's sign-off folders were no longer there to compare with.

Not run here: ``make coupled`` and the rest of the test command on this
clone (CI ran them on 58ec52d, as above).
