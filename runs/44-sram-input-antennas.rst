Run 44: the antenna marker traced to its net, and diodes for SRAM inputs
========================================================================

Run 41's layout failed the stricter antenna check at one SRAM gate, ratio
221.3 against the 220 that may stand, and the check named
``A_BIST_ADDR[5]`` of ``u_coef_store.u_sram_w0_d1``, a tied input. Diodes
on every tied SRAM input left the figure unchanged to the last digit
(run 42). This run found the gate's net, mended the flow at the cause and
laid the layout out again (variant ``t4``, commit 4eb4a83).

The gate's net
--------------

The flagged gate is two poly stripes at x 448.095 to 448.225 um, y 1121.41
to 1123.995 um, inside the SRAM, 0.2009 um2 together. A flat extraction of
a window around it (KLayout's netlist extractor with the kit deck's
connectivity: gate, poly, contacted diffusion, contact and the metal and via
stack in the deck's order) gave, on the gate's net:

===========  ============  ===========================================
Layer        Area, um2     What it is
===========  ============  ===========================================
Metal1       0.182         inside the SRAM
Metal2       41.619        12.2 inside the SRAM, 29.4 of the outer route
Metal3       2.653         13 um of the outer route
Diffusion    none          the driver joins on Metal4
===========  ============  ===========================================

Divided by the gate area, these are the deck's ratios on the marker to the
last digit (0.906, 207.2 and 13.2, cumulative 208.1 after Metal2 and 221.3
after Metal3). The Metal2 leaves the SRAM at x 449.46 to 449.72 um, which is
``A_ADDR[4]``, not ``A_BIST_ADDR[5]``. The SRAM's own wire from that pin
runs up 26 um, 4 um west and 13 um further up before it turns back east to
its input stage, so the gate stands straight above ``A_BIST_ADDR[5]``'s pin,
and the check's lookup, which took the nearest input pin, named the wrong
one. That is why run 42's
diodes, all on tie nets, changed nothing.

``A_ADDR[4]`` is net ``net12900``, driven by the buffer ``place12900`` at
(427.68, 718.20) um, 364 um below the pin. Its route climbed to Metal4 for
210 um near the buffer, came down to Metal3 for 13 um and ran the last
146 um to the pin on Metal2. Until Metal4 the gate's side of the route
reaches no diffusion, so all of that Metal2 and Metal3 counts.

Why the flow passed it
----------------------

OpenROAD's ``check_antennas -net net12900 -verbose`` on run 41's database
read a cumulative ratio of 159.35 after Metal3, under the limit of 200 in
the technology LEF, and repaired nothing. It counts the outer route only.
The kit's SRAM LEF gives each input the wiring that it already carries
inside the macro as ``ANTENNAMAXAREACAR`` on Metal2 (61.6 for ``A_ADDR[4]``,
70.2 at most, for ``A_ADDR[5]``), and OpenROAD leaves that figure out. An
SRAM input whose outer ratio lies between 200 less its inner ratio and 200
passes the flow and fails the kit's deck. Release 1.3's layout had no such
route.

The fix
-------

- The flow reads a run-time copy of the SRAM's LEF
  (``flow/scripts/sram_antenna_lef.py``, written by ``flow/flow.mk``) in
  which each input pin's gate area ``g`` becomes
  ``g * (200 - car) / 200``, with ``car`` the pin's inner ratio. OpenROAD's
  outer ratio then reaches 200 exactly where the whole ratio does, and its
  repair treats each SRAM input as the deck does. 285 gate areas were scaled,
  by factors from 0.649 to 0.984. Timing and sign-off read the kit's views.
- The stricter antenna check now traces a gate that lies inside an SRAM
  through the macro's own wiring: one flat extraction of the SRAM's outline
  (65 s) finds the points where the gate's net meets the outline, and the
  lookup names the pin there. On run 41's report it names ``A_ADDR[4]``,
  ``net12900``, driven by ``place12900``. ``make antenna-fault`` checks the
  trace on its SRAM case.

The new layout
--------------

The flow ran from synthesis to GDS in 1,425 s at 8 threads. Placement and
the clock tree are those of run 41; global routing found 114 antenna
violations where run 41 found 111, and the repair put in 185 jumpers (178)
and 36 diodes (35), then detailed routing 88 diodes (77). The final database
has 124 antenna cells (112). ``net12900`` now hops to Metal4 for 15 um
about 10 um below the pin, so its Metal2 and Metal3 on the pin's side are
about 12 um.

===================================  ================  ================
Figure                               Run 41            Run 44 (``t4``)
===================================  ================  ================
Stricter antenna check               FAIL, 221.3       PASS, no marker
Gates over the deck's 200            4 (2 over 220)    none
Setup, slow, 7.69 ns                 +0.344 ns         +0.286 ns
Setup, slow, 8.51 ns                 +1.164 ns         +1.106 ns
Hold, fast                           +0.070 ns         +0.054 ns
Power, 130 MHz / 117.5 MHz           12.11 / 11.33 mW  12.11 / 11.33 mW
Cell area                            610,350 um2       610,410 um2
Step time                            299.91 ns         299.91 ns
===================================  ================  ================

Both sign-off configurations passed every check on this layout but
``rebuilt``, since the committed views were still run 41's; the views of
this layout were committed with the fix. Goals: 8 of 8 at 7.69 ns. The
sign-off figures of release 1.4 are those of the clean build of the same
commit (run 45).

``44-release-1.4-layout.png`` shows the layout.
