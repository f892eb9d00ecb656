Run 40: release 1.3 retimed at 7.69 ns
======================================

Before any change for the 130 MHz grade, release 1.3's routed database and
the parasitics of its sign-off (run 39, clean build of dfee4b1, layout byte
for byte run 38's) were timed with the compute clock at 7.69 ns. No layout
was built. ``make retime`` runs the worst-path report of ``make worst-paths``
with ``CLK_PERIOD_NS=7.69``, one openroad session a mode and corner at one
thread, and marks the run's slacks as not compared with sign-off's, since the
constraints differ. The same sessions at 8.51 ns reproduced sign-off's worst
setup (+0.2500 ns) and hold (+0.2268 ns) exactly, so the sessions read the
layout as sign-off did. The report now also splits each path's data part into
cell and wire delay, lists the units it passes through and where its cells
lie (``scripts/worst_paths.tcl``). The full table is
``40-retime-summary.txt``.

Classes at slow, setup
----------------------

Margin is 1 ns. "Failing" counts endpoints below 0 (a second run with
``WORST_MARGIN_NS=0``).

=====================================  ========  ========  ==========  ========
Class                                  8.51 ns   7.69 ns   Within 1 ns Failing
=====================================  ========  ========  ==========  ========
``wave_*`` in (budget 4.3 ns)          +0.250    -0.570    13 of 94    6
``apb_clk`` to ``clk`` (one period)    +0.554    -0.266    111 of 785  11
SRAM read to capture                   +0.851    +0.031    328 of 328  0
``clk`` register to register           +1.364    +0.544    6 of 9,724  0
Stall register to clock-gate enables   +3.368    +2.548    0 of 81     0
``wave_*`` out                         +2.377    +1.557    0           0
``gate_*`` in                          +3.141    +2.321    0           0
``probe_*`` out                        +3.270    +2.450    0           0
SRAM inputs                            +5.342    +4.522    0           0
=====================================  ========  ========  ==========  ========

Hold does not move with the period: +0.078 ns register to register at fast
(47 endpoints within 0.1 ns) and +0.068 ns at the SRAM inputs (7 within
0.1 ns). ``shift`` at 40 ns is unchanged.

The failing paths
-----------------

``wave_in_valid`` to ``u_ring.accept_lead_q[9]``, -0.570 ns. The port sits
on the east edge at x = 1874 um, the ring's accept logic at x = 777 to
837 um. The input buffer and one ``buf_16`` carry the edge across in 0.30 ns,
then 22 cells (2.96 ns of cells, 0.08 ns of wire) form ``accept``, the count
change and the 10-bit add. The capture flop is clocked at 1.690 ns against
the 1.967 ns mean arrival that the port delay counts from. The other five
failing endpoints are bits 4 to 8 of the same count.

::

   4.300    6.267 ^ input external delay
   0.154    6.456 ^ input3432/X (sg13g2_buf_2)
   0.143    6.599 ^ place15452/X (sg13g2_buf_16)
   0.155    6.825 v _21661_/Y (sg13g2_nand2_2)
   ...
   0.119    9.343 v _10566_/Y (sg13g2_a21oi_1)
  -0.570   slack (VIOLATED)

``u_apb_cdc.access_address[3]`` to the clock gate of ``u_regs.g_hold[9]``,
-0.266 ns against the 7.69 ns bound. The held address fans out through
seven buffers (1.5 ns), the read view's mux (2.0 ns), the zero-delay compare
of the merged write data with the error decode (1.2 ns), the write enable
with its index compare (0.9 ns) and six ``buf_2`` on the wire to the gate at
x = 1281 um (1.2 ns). Only LINE_END writes can fail as a zero delay, yet the
compare waited on the whole read view, so every register write enable did.
Two other hold-register gates fail the same way (-0.263, -0.184 ns). The
remaining eight failing endpoints are ``u_regs.raise_limit[7:0]`` (-0.043 to
-0.003 ns): the largest enabled delay after a line write was a chain of four
8-bit compares behind the index decode.

The SRAM read stage passes by 0.031 ns. The ring SRAM's clock pin arrives at
2.013 ns and its capture flop at 1.739 ns, so the stage loses 0.27 ns to the
tree, because each SRAM sat four cells below a register head like any flop
and its head was the latest of ``clk``. The worst register path, the ring's
read step to its write lead count (6.32 ns of cells), passes by 0.544 ns.

Decisions
---------

- Inbound count (``rtl/hss_ring.sv``): both outcomes of the cycle's beat are
  computed from registers and ``wave_in_valid`` only selects between them.
- Write enables (``rtl/hss_regs.sv``): the zero delay is judged on the
  LINE_END register that the index selects, merged with the write data, and
  the largest enabled delay is a two-level tree. The crossing keeps its
  one-period bound.
- SRAM clock (``flow/scripts/clock_tree.tcl``, ``post_cts.tcl``): each SRAM
  clock pin gets a head of its own, and its pads aim at the latest register
  head less 0.2 ns.
- Not changed: the stall and gate-enable paths (+2.548 ns) and the register
  paths, which the flow's repair at 7.69 ns has to carry.
