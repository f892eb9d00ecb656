Run 43: make release from a clean checkout of 0df31fe
=====================================================

A clean clone of commit 0df31fe beside the lock folder, with an empty build
folder and an empty HOME, ran ``make release`` at 8 threads. The flow took
1,408 s to GDS, and its database, DEF and netlist are byte for byte run 41's
(the flow's sources differ from run 41's only in comments).

Both sign-off configurations ran side by side on the same files and gave
``SIGNOFF PASS`` with 33 checks each (levels not applicable), the record
check included against the figures that run 41 wrote:

===============================  ===============  ===============
Figure                           7.69 ns          8.51 ns
===============================  ===============  ===============
Setup, slow                      +0.344 ns        +1.164 ns
Hold, fast                       +0.070 ns        +0.070 ns
Power, workload at typical       12.11 mW         11.33 mW
Clock network                    3.58 mW          3.28 mW
IR drop                          0.050 %          0.045 %
Period, step time                7.69, 299.91 ns  8.51 ns
===============================  ===============  ===============

Project checks of ``make signoff`` on this layout:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Scan flush                             PASS, 8 chains, 4,324 flops, 2,676 shift cycles
Four-state reset check                 PASS, 1,139 samples of the control outputs, none unknown
Clock report, slow                     insertion 2.102 ns, skew 0.476 ns (earliest an SRAM pin)
Clock report, fast                     insertion 0.839 ns, skew 0.196 ns
Floorplan and scan targets             PASS, 53.11 %, aspect 1.5010, 58 spare flops
Views check                            PASS, 0 failures at 2.0 ps
Stricter antenna check                 **FAIL**, worst ratio 221.3 at ``u_sram_w0_d1``
                                       ``A_BIST_ADDR[5]`` (run 42)
Worst paths at 7.69 and 8.51 ns        PASS, both reproduce sign-off's worst slacks
Directed pair-change check             PASS
Power breakdown at both rates          PASS, totals equal sign-off's
Clock tree picture                     written, 5,794 rows, 13 levels
=====================================  ==========================================================

``make signoff`` therefore ended with status 2 after 61.6 minutes, and
``make release`` did not reach its release bars. ``signoff run --release``
was then run by hand on the same checkout and layout, and gave ``SIGNOFF
PASS`` with 33 checks in 10 minutes.

The worst paths by class at slow equal run 41's (``wave_*`` in +0.817 ns,
APB crossing +0.436 ns, SRAM read +0.360 ns, register to register
+0.344 ns). The clock tree picture of this build equals
``41-release-1.4-clock-tree.png`` byte for byte, and the layout picture is
``41-release-1.4-layout.png``, since the layout is the same. Release 1.4 is
this layout, with the stricter antenna check open.
