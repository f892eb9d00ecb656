Run 42: antenna diodes on the SRAMs' tie nets (dropped)
=======================================================

Run 41's layout failed the stricter antenna check at one net: the tie cell
``u_coef_store.u_sram_w0_d1.u_macro_155`` to that SRAM's ``A_BIST_ADDR[5]``,
ratio 221.3 against the 220 that may stand. Each of the 807 tied SRAM inputs
(the BIST pins) has a tie cell of its own beyond the 40 um halo, 20 to 90 um
of wire from its pin. Two fixes were laid out from run 41's clock-tree
database, each through global and detailed routing at 8 threads in a variant
of its own, and each was checked with ``make antenna``. Both missed and were
dropped, so release 1.4 stays run 41's layout.

======================================  =========  ==========  ===========
Variant                                 Diodes     Worst       Over 220
======================================  =========  ==========  ===========
Run 41 (``t1``), none                   0          221.327     1 net
Diode beside each tie cell (``t2``)     807        221.805     same net
Diode outside the halo in line with     807        221.327     same net
its pin (``t3``)
======================================  =========  ==========  ===========

Both variants met setup to the flow's 0.1 ns margin at global route with no
overflow, and the flow's final report read +0.36 ns of setup.

The stricter copy of the kit's deck credits a contacted diffusion only from
the metal level at which the gate first reaches it, stage by stage, so each
stage's metal counts until the net joins a diffusion. The first fix assumed
that the route joined the tie cell's end only on a high layer, and the second
put the diode at the halo's edge in line with the pin (median 47 um from
it), where the router joined it on Metal2 with a Metal3 jog. The ratios after
Metal2 (208.118) and after Metal3 (221.327) are the same to the last digit in
runs 41 and ``t3``. Their routes differ in shape but not in length: both run
50.59 um of Metal2 and 14.88 um of Metal3 between the same two points, tie
cell to pin. That the Metal3 stage still adds to the ratio means that the
flagged gate had reached no diffusion after Metal3, although the route joins
the tie cell, and in ``t3`` the diode, through Via1 below it. The same deck
on the kit's SRAM alone, with its pins open, gives no marker, and neither
does a clip of the layout around the pin (x 380 to 520 um, y 1000 um to the
top), so the flagged gate's net reaches beyond that window. The check maps a
marker to the nearest pin, so the gate may belong to another net of the
SRAM than ``A_BIST_ADDR[5]``. The next step is to extract the flagged gate's
net with the deck's own connectivity and list its shapes by layer. The cause
is open.

``42-tie-diodes-layout.png`` shows variant ``t3``. The diodes (grey, in the
rows just outside each SRAM's halo) are too small to tell apart at this scale.

Commits 3ec1273 and 8536919 carried the two fixes, and both clean builds
started from them were stopped. The script and its hook were removed again.
