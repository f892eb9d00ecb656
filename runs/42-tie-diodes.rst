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

The stricter copy of the kit's deck credits a diffusion only from the metal
level at which the gate first reaches it, layer by layer, and never as a
whole net. The first fix assumed that the route joined the tie cell's end
only through Metal4, and put the diode there. The second put the diode at the
halo's edge in line with the pin (median 47 um from it), where the router
joined it on Metal2 with one Metal3 jog. Neither moved the figure, and the
ratios after Metal2 (208.118) and after Metal3 (221.327) are the same to the
last digit in runs 41 and ``t3``, although their routes between the halo and
the pin differ by 0.84 um of Metal2. The same deck on the kit's SRAM alone,
with its pins open, gives no marker. The common part of the two routes is
the last 10 um at the pin, with a jog between two Metal2 tracks at
y = 1072.8 um, where release 1.3's route of the same net jogged 2 um from the
pin and had no marker. Why the deck stops counting the route at that jog,
while sign-off's LVS finds the net whole, was not found. The cause is open.

Commits 3ec1273 and 8536919 carried the two fixes, and both clean builds
started from them were stopped. The script and its hook were removed again.
