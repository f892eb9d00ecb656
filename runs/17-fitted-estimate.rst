Run 17: the layout with the fitted wire estimate
================================================

The flow of commit 629b740 without the SRAM diode hook (variant ``r14``, 8
threads). Synthesis, floorplan, placement and the clock tree are run 16's,
which used the same settings up to global routing. Global routing, its
repair, detailed routing and the finish ran here. The fixed outline gave the
same starting utilization as before::

   Starting utilization: cells 526954 um2, macros 750512 um2, core 1908.96 x 1262.52 um, 53.00 %

.. image:: 17-fitted-estimate.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Placement (global, resize, detailed)
     - 189
   * - Clock tree and repair
     - 78
   * - Global route, repair and second repair
     - 190
   * - Detailed route and antenna repair
     - 2,283
   * - Fill, GDS and final report
     - 135

Repair on global-route parasitics with the fitted values took hold to its
0.1 ns margin with 608 hold buffers in all (558 after the tree, 50 at global
route) and left no setup endpoint below 0. Global routing had no overflow.

Detailed routing took three times as long as in run 10. After the third
iteration 69 violations were left, mostly shorts and spacing on Metal4 at
the ring SRAM's pin edge, where address nets of the coefficient store
(``u_coef_store.pin_address[1]``, ``[3]``, ``[4]``, ``[6]``) cross the SRAM's
supply pins::

   violation type: Short
           srcs: net:u_coef_store.pin_address\[1\] net:VSS
           bbox = (1469.6600, 582.8150) - (1469.8600, 593.1850) on Layer Metal4

The router cleared them one by one and reached none at iteration 27, and the
antenna round left none::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

We did not find out why those nets now run past the ring SRAM. Run 10's
placement had the same nets nearby, and its routing finished at iteration 8.

The flow's final report, now on the kit's extraction rules but with one
typical SPEF for both corners, gave setup +0.474 ns and hold +0.079 ns.
Sign-off of this layout is run 18.

Own checks on this layout:

- ``scripts/clock_report.tcl`` on sign-off's extraction, 4,216 ``clk``
  sinks with the five SRAM clock pins: insertion 2.263 ns and skew 0.468 ns at
  slow, 0.971 ns and 0.192 ns at fast. ``apb_clk``: 1.006 ns and 0.110 ns at
  slow.
- ``scripts/check_targets.tcl``: starting utilization 53.00 % of the fixed
  core, die equal to the fixed outline. With ``DIE_AREA`` set 0.48 um wider
  on the command line the same check failed (``die differs from the frozen
  outline 0 0 1929.6 1285.2``, ``[ERROR FLW-0931] 1 floorplan and scan
  targets missed``).
- ``make antenna`` (the stricter deck) on the GDS: see run 18.
- ``make views-check``: every view within the 2 ps tolerance. The committed
  abstracts were replaced by this layout's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 17
   * - Hold buffers (after the tree, at global route)
     - 1,088 and 126
     - 558 and 50
   * - Standard-cell instances
     - 40,622
     - 39,597
   * - Standard-cell area
     - 664,087 um2
     - 648,131 um2
   * - Detailed routing
     - 770 s, none left at iteration 8
     - 2,283 s, none left at iteration 27
   * - Clock insertion, skew (slow)
     - 2.534, 0.522 ns (run 10's scaling)
     - 2.263, 0.468 ns (sign-off's extraction)
