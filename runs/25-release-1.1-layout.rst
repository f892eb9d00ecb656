Run 25: release 1.1 layout, base variant
=========================================

The frozen RTL of commit ed5ba30 through the flow to GDS at 8 threads, with
decap before detailed routing, spares after scan stitching and half of
TopMetal1 over each SRAM (variant ``base``). Two builds; the second is the
layout that run 26's ECO starts from.

First build: pins moved (commit 59f6724)
----------------------------------------

The flow placed the pins as release 1.0's flow did, with the pin placer inside
edge ranges, so they followed the new placement. Detailed routing took 582 s
and ended clean after iterations 0 to 4 (8,657, 1,598, 1,388, 13, 0
violations), the route stage with three antenna rounds 25 min 40 s. The views
showed the move (``views/huahine_sss.lef`` changed), and sign-off's frozen
check failed on the database (``signoff run --only frozen -D
variant=moved-pins``)::

   FAIL  frozen       1 of 3 items passed, 25 s
           fail pins: 178 changes: apb_clk (was Metal3 0.0 295.16 0.72 295.36, is Metal3 0.0 245.6 0.72 245.8), ...
           fail pin_order: 149 changes: ...

The outline passed. Since then ``flow/scripts/pins.tcl`` places every signal
pin from the frozen check's start file (release 1.0's layout), with its
layer, centre and size, and ``place_pin`` fixes it so the pin placer moves
none. Tried on this build's global placement first: all 234 signal pins equal
the start file's.

Second build: pins from release 1.0 (commit 6cd7497)
----------------------------------------------------

Restarted from global placement without I/O (``3_1``), whose inputs did not
change. 31 minutes to GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 17)
     - Run 25
   * - Pins, pin order, outline
     - 
     - equal to 1.0's (``views/huahine_sss.lef`` and ``doc/pins.rst`` unchanged)
   * - Starting utilization, chains
     - 53.00 %, 4,306 scan flops
     - 53.12 %, 4,321 scan flops and 58 spare flops, chains of 604 603 604 604
       604 603 604 on ``clk`` and 95 on ``apb_clk``
   * - Decap
     - none
     - 21,995 ``sg13g2_decap_8`` and 5,875 ``sg13g2_decap_4``, 886.0 pF
   * - Spares
     - none
     - 290 cells in 29 groups, 116 tie cells
   * - Detailed routing
     - 38 min (run 17 record)
     - 633 s, violations 8,858, 1,542, 1,323, 26, 0 (iterations 0 to 4)
   * - Route stage with antenna rounds
     - 
     - 16 min 34 s
   * - Clock report, slow (insertion / skew)
     - 2.263 / 0.468 ns
     - 2.402 / 0.516 ns (latest sink ``spare_lanes_15_flop_1``)
   * - Clock report, fast
     - 0.971 / 0.192 ns
     - 1.125 / 0.305 ns

Detailed routing converged as in run 21 (779 s on run 17's tree): no
iteration was spent at the ring SRAM's pin edge.

Sign-off of the second build
----------------------------

``signoff run --out build/signoff/full -j 6 --record`` on commit 9a2eba8, whose
``views/`` were written from this build, was stopped after 26 of its groups,
before ``mutants`` and ``drc`` had ended, once two had failed::

   FAIL  electrical   17 of 19 items passed, 133 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef_store.u_sram_w0_d0.u_macro/A_DIN[52] 0.5995 ns (at most 0.5952)
   FAIL  clocks       14 of 16 items passed, 196 s
           fail slew/func/typ_1p20V_25C: 154.15 ps (at most 150), u_switch_detect.gate_in_port[11]$_DFF_P_/CLK; 1 of 4379 pins over

Both failed in mode ``shift`` too. Passed: lock, rebuilt, design, size,
structure, antenna, placement, grid, crossings, equiv, bench, frozen (3 of
3: pins, pin order, outline), macros, parasitics, corners, slack, coverage,
constrained, exceptions, sdc, power, routing, rtl, lvs, gatesim, ir. Worst
slacks from its timing tables: setup +0.387 / +1.743 / +2.534 ns and hold
+0.264 / +0.148 / +0.066 ns (slow / typical / fast, ``func``), shift setup
+24.17 ns at slow.

Causes, read from the database:

- ``A_DIN[52]`` and ``A_DIN[20]`` of the south-west coefficient SRAM share a
  net that a ``sg13g2_buf_4`` at (276, 438) um drives to the SRAM's pin edge
  at y = 202.55 um and east to a buffer at x = 1035 um, about 1,000 um of
  wire. The flow's estimate kept it under its 20 % slew margin; extracted, it
  is 4.3 ps over the SRAM pin's limit at slow.
- The clock tree hung ``u_switch_detect.gate_in_port[11]`` directly on the
  level-4 branch net ``clknet_4_15_0_clk_regs``, whose ``sg13g2_buf_16`` sits
  at (1262, 472) um, with the flop at (852, 1028) um, next to the gate pins,
  and four ``sg13g2_buf_16`` and an ``sg13g2_inv_8`` on the same net.

Own checks on this build: views check passed (0 failures, 2 ps), and its
fault target failed as required on all four damages; clock report within
its limits; floorplan and scan targets passed. The new fault targets for the
spare-flop condition failed as required: ``make targets-spare-fault``
(``check_targets: spare flop spare_lanes_05_flop_0 does not have its scan
enable on a tie-low cell``, no other failure) and ``make
scan-flush-spare-fault`` on the first build's netlist (``TRACE FAIL: spare
flop spare_apb_slave_00_flop_0 has its scan enable not tied low``), while
the flush itself passed on 4,321 flops in 2,672 shift cycles.

.. image:: 25-release-1.1-layout.png

The picture is the routed layout of the second build drawn by
``flow/scripts/layout_png.py``.

The two misses are mended by the ECO of run 26.
