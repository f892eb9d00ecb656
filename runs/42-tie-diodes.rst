Run 42: antenna diodes on the SRAMs' tie nets
=============================================

Run 41's layout failed the stricter antenna check at one net: the tie cell
``u_coef_store.u_sram_w0_d1.u_macro_155`` to that SRAM's ``A_BIST_ADDR[5]``,
ratio 221.3 against the 220 that may stand. Each of the 807 tied SRAM inputs
(the BIST pins) has a tie cell of its own beyond the 40 um halo, 20 to 90 um
of wire from its pin. Two fixes were laid out from run 41's clock-tree
database, each through global and detailed routing at 8 threads, in variants
of their own (``t2``, ``t3``).

Diode beside the tie cell (dropped)
-----------------------------------

``flow/scripts/sram_ties.tcl`` put an ``sg13g2_antennanp`` on every tie net of
an SRAM input, beside its tie cell, before the repair at global route::

   SRAM tie nets: 807 diodes

Setup was met to the flow's 0.1 ns margin at global route, with no overflow,
and routing finished with +0.36 ns of setup in the flow's own report. The
stricter check still failed on the same net, at 221.8::

   ANTENNA FAIL: 22 markers at 4 gates, 10 markers at 2 gates more than 10 % over the deck's limit, worst ratio 221.8

Reading the deck explained it. The stricter copy credits a diffusion only at
the metal level at which the gate first reaches it, so a diode at the tie's
end of the net counts only from the level at which the route joins the two
ends. This route climbs to Metal4 on its way, and its Metal1 to Metal3 parts
on the SRAM's side (208.6 after Metal2, 221.8 after Metal3) count as if no
diode were there. Release 1.3's routes of the same nets stayed low, which is
why it had no such marker. Commit 3ec1273 carried this fix, and the clean
build started from it was stopped.

Diode in line with the pin (taken)
----------------------------------

The diode now goes to the nearest point outside the halo in line with its
pin, and the legalizer places it there, so the router joins it on the way
from the pin. Results of that layout are in run 43.
