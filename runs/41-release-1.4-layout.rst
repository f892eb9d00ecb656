Run 41: first release 1.4 layout, signed off at 7.69 and 8.51 ns
=================================================================

The changes decided in run 40 went into one layout, variant ``t1`` of the
working build at commit 2371a6e's sources, at 8 threads: the inbound count
that ``wave_in_valid`` only selects, the register write enables without the
read view, the SRAM heads with their 0.2 ns lead, and the flow's constraints
at 7.69 ns. It was judged at global route first: setup met to the flow's
0.1 ns margin, no overflow, skew 0.393 ns and insertion 2.176 ns at slow, and
the clock network at 3.742 mW by the tree judge on this run's own activity.
It was then routed. A clean clone of 2371a6e built the same layout byte for
byte (database, DEF, netlist) in 1,917 s at 8 threads.

::

   Local clock trees: 130 gates and 31 free heads (5 at SRAMs), 1054 buffers, 15 sized again
   Head latency: 293 pads on 161 heads, 22 of them at SRAM heads
   SRAM inputs: 189 buffers, threshold 297.6 ps of a 595.2 ps limit
   Decap: 22100 sg13g2_decap_8, 5667 sg13g2_decap_4, 886.0 pF of 886 pF

The flow took 1,528 s, of which detailed routing 923 s. Pictures:
``41-release-1.4-layout.png`` (cells by unit) and
``41-release-1.4-clock-tree.png`` (the ``clk`` tree by level, five SRAM
heads among the level-9 sinks).

Sign-off
--------

Both configurations ran side by side on the same files with ``--record``, so
the record check was not compared and the figures went to
``runs/signoff.csv``. Each gave ``SIGNOFF PASS`` with 32 checks (levels and
record not applicable). At 7.69 ns the goals passed 8 of 8.

==================================  ===============  ===============  ===============
Figure                              Release 1.3      1.4 at 7.69 ns   1.4 at 8.51 ns
==================================  ===============  ===============  ===============
Setup, slow / typical / fast        +0.250 / +1.651  +0.344 / +1.722  +1.164 / +2.542
                                    / +2.454 ns      / +2.220 ns      / +3.040 ns
Hold, slow / typical / fast         +0.227 / +0.124  +0.272 / +0.157  same as 7.69 ns
                                    / +0.068 ns      / +0.070 ns
Shift, setup slow / hold fast       +23.95 / +0.074  +24.67 / +0.081  same
Power, workload at typical          11.10 mW         12.11 mW         11.33 mW
Clock network                       3.05 mW          3.58 mW          3.28 mW
Step time                           332 ns           299.91 ns        332 ns
IR drop                             0.046 %          0.050 %          0.045 %
Cell area                           609,232 um2      610,350 um2      same
==================================  ===============  ===============  ===============

Release 1.3's figures are runs 38 and 39.

Own checks on this layout: the clock report at slow gave insertion 2.102 ns
and skew 0.476 ns (earliest pin ``u_coef_store.u_sram_w0_d1`` ``A_CLK`` at
1.626 ns, latest ``u_ring.g_wave[2].wave_q[6]``), and at fast 0.839 and
0.196 ns. The scan flush, the floorplan and scan targets (53.11 %, 4,324 scan
flops, 58 spare flops), the views check (0 failures at 2.0 ps) and the spare
table (290 spares in the same 29 groups) passed. ``make worst-paths``
reproduced both runs' worst slacks.

Worst paths by class
--------------------

At slow, setup, sign-off's parasitics (``make worst-paths``; run 40 is
release 1.3 at the same period):

=====================================  ========  ========  =========  ==============
Class                                  Run 40    Run 41    At 8.51    Within 1 ns
=====================================  ========  ========  =========  ==============
``wave_*`` in                          -0.570    +0.817    +1.637     4 of 94
``apb_clk`` to ``clk``                 -0.266    +0.436    +1.256     232 of 785
SRAM read to capture                   +0.031    +0.360    +1.180     328 of 328
``clk`` register to register           +0.544    +0.344    +1.164     81 of 9,724
Stall register to clock-gate enables   +2.548    +1.714    +2.534     0 of 81
SRAM inputs                            +4.522    +3.899    +4.719     0 of 608
=====================================  ========  ========  =========  ==============

The worst ``wave_*`` input is now the enable of ``u_ring.g_entry[0]``'s gate,
placed near the east edge (x = 1554 um). The crossing's worst is a data input
of ``u_regs.g_hold[11]`` through the read view. The worst register path runs
from ``u_sequencer.element_column[0]`` to ``u_lane_0`` through seven
``sg13g2_buf_1`` (6.38 ns of cells). Hold at fast: +0.082 ns between
registers (19 endpoints within 0.1 ns) and +0.070 ns at the SRAM inputs (6).

Review
------

A fresh review of the change worked its cases through this layout's
databases and found G-1 to G-6 (design review), none serious. The plan now
takes the routed figures where its estimates were wrong, and the report's
double count (G-5) is fixed.

Stricter antenna check
----------------------

``make antenna`` on this layout failed, so the layout was not released::

   ANTENNA FAIL: 22 markers at 4 gates, 10 markers at 2 gates more than 10 % over the deck's limit, worst ratio 221.3

The net over 220 is ``net155``, from the tie cell ``u_coef_store.u_sram_w0_d1.u_macro_155`` to that SRAM's
``A_BIST_ADDR[5]``, 90 um away beyond the halo. The stricter deck gives the tie cell's diffusion no credit, and
every one of the 807 tied SRAM inputs has its own tie cell 20 to 90 um from its pin, so these nets sit near
the limit on any layout (release 1.3's worst was 202.6). Two kinds of antenna diode on these nets did not
move the figure (run 42), so the check stays failed on this layout and its cause is open.
