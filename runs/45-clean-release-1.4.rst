Run 45: make release of release 1.4 from a clean checkout of 4eb4a83
=====================================================================

A clean clone of commit 4eb4a83 beside the lock folder, with an empty build
folder and an empty HOME, ran ``make release`` at 8 threads. The flow took
1,531 s to GDS. Its database, DEF and netlist are byte for byte those of run
44's variant ``t4``, so the layout picture is ``44-release-1.4-layout.png``,
and the clock tree picture of this build equals
``41-release-1.4-clock-tree.png`` byte for byte, since placement and the
clock tree did not change.

Both sign-off configurations ran side by side on the same files and gave
``SIGNOFF PASS`` with 33 checks each (levels not applicable), goals met:

===============================  ===============  ===============
Figure                           7.69 ns          8.51 ns
===============================  ===============  ===============
Setup, slow / typical / fast     +0.286 / +1.718  +1.106 / +2.538
                                 / +2.217 ns      / +3.037 ns
Hold, slow / typical / fast      +0.266 / +0.137  same
                                 / +0.054 ns
Shift, setup slow / hold fast    +24.69 / +0.078  same
Power, workload at typical       12.11 mW         11.33 mW
Clock network                    3.58 mW          3.28 mW
IR drop, VDD                     0.050 %          0.045 %
Clock pin slew, typical          80.6 ps          80.6 ps
Period, step time                7.69, 299.91 ns  8.51 ns
Mutants, all / control           26/30, 19/20     27/30, 19/20
===============================  ===============  ===============

Project checks of ``make signoff`` on this layout:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Scan flush                             PASS, 8 chains, 4,324 flops, 2,676 shift cycles
Four-state reset check                 PASS, 1,139 samples of the control outputs, none unknown
Clock report, slow                     insertion 2.106 ns, skew 0.485 ns (earliest an SRAM pin)
Clock report, fast                     insertion 0.842 ns, skew 0.200 ns
Floorplan and scan targets             PASS, 53.11 %, aspect 1.5010, 58 spare flops
Views check                            PASS, 0 failures at 2.0 ps
Stricter antenna check                 PASS, no marker
Worst paths at 7.69 and 8.51 ns        PASS, both reproduce sign-off's worst slacks
Directed pair-change check             PASS
Power breakdown at both rates          PASS, totals equal sign-off's
Clock tree picture                     written, 5,794 rows, 13 levels
=====================================  ==========================================================

``make signoff`` passed after 66 minutes, and ``make release`` went on to
``signoff run --release`` at 7.69 ns, which gave ``SIGNOFF PASS`` with 33
checks in 10 minutes (the kit's extra rules and density not run, as sign-off
notes for a release of this size). ``make release`` ended with status 0
after 76 minutes.

Worst paths by class at slow, against the first 1.4 layout (run 41), which
has the same placement and clock tree:

==============================  ==========  ==========  ==========
Class, ``func``                 Run 41      Run 45      At 8.51 ns
==============================  ==========  ==========  ==========
Register to register            +0.344      +0.286      +1.106
SRAM read to capture            +0.360      +0.359      +1.179
``wave_*`` in                   +0.817      +0.810      +1.630
APB crossing (one period)       +0.436      +0.480      +1.300
Stall to clock-gate enables     +1.714      +1.736      +2.556
SRAM inputs, hold at fast       +0.070      +0.054      same
==============================  ==========  ==========  ==========

The worst register path is the same as in run 41,
``u_sequencer.element_column[0]`` to ``u_lane_0/element_q[7]``. Its data
arrives 49 ps later on the new routes and its capture clock 9 ps earlier.
The worst hold is also the same endpoint, ``A_ADDR[4]`` of
``u_coef_store.u_sram_w0_d0`` from ``write_address_q[4]``, with 8 ps less
arrival and 8 ps more required time, and 14 SRAM inputs lie within 0.1 ns.
The clock report's figures moved by at most 9 ps.
