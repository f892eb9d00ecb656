Run 16: antenna diodes at every SRAM pin, stopped in detailed routing
=====================================================================

The first layout with the fitted wire estimate of run 13 (variant ``r13``,
8 threads, commit 629b740). Before global routing, a hook placed an
``sg13g2_antennanp`` beside every SRAM input, 41 um out from the pin edge
beyond the halo, and beside every gate that an SRAM output drives::

   SRAM antenna diodes: 1748

.. image:: 16-sram-diodes.png

The picture shows the global-route database, with the diodes among the grey
cells in the rows just outside each SRAM halo.

Clock tree, repair and global routing behaved as expected. Global routing
ended without overflow (21.4 % of the routing resources used), and the
repair on global-route parasitics left setup at +0.1 ns and the worst hold at
+0.10 ns::

   [INFO RSZ-0032] Inserted 558 hold buffers.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   tns max 0.00
   wns max 0.00
   worst slack min 0.10

Detailed routing had 82 violations after its third iteration (34 shorts on
Metal4, the rest spacing and shorts on Metal2, Metal5 and TopMetal1) and then
spent over 20 minutes on 40 % of the fourth iteration with one thread busy.
We stopped the run there.

Run 14 had meanwhile found no antenna marker at any SRAM pin in run 10's GDS,
even with the stricter deck, because the kit's SRAM LEF carries antenna values
and the router's own antenna repair covers those nets. The diodes therefore
had no fault to fix, and the hook was removed. Run 17 repeats the layout from
run 16's clock-tree database without them. Its detailed routing showed the
same slow fourth iteration, so the diodes were not its cause (run 17 record).
