Run 29: release 1.2, a metal-only ECO on release 1.1's layout
==============================================================

The pair-change rule of run 28 is built from spare cells of release 1.1's
routed database (run 26, commit fbc8c0f), with no cell added, moved or
removed and every wire of an untouched net kept. ``make eco12`` runs three
sessions: the edit (``flow/scripts/metal_eco.tcl``) on the database, the
routing of the changed nets (``flow/scripts/metal_eco_route.tcl``) in a
scratch session that reads the edited DEF and turns every other net's wires
into fixed special wiring, and the reading of the spliced DEF
(``scripts/def_splice.py``, ``flow/scripts/metal_eco_load.tcl``), after which
the flow writes the final reports, netlist and GDS of variant ``eco-1.2``.
The reference netlist is the patched RTL synthesised on its own, and every
layout below passed sign-off's ``equiv`` against it before routing.

The patch
---------

The edit finds the ring's inputs of the start command by query: every gate
below the start register, through its buffers and the one inverter, whose
cone reaches a ring register (the wave-valid flags excepted, which keep the
start command). It found 29 such inputs of the start command and 17 of its
inverse, one of them (the accept logic's ``nor3``) on the path into the raise
check. The spares used, all from ``doc/spares.rst``:

=============================  ================  =======================================
Spare                          Cell              Use
=============================  ================  =======================================
spare_sequencer_02_flop_0, 1   sg13g2_sdfrbpq_1  pairs in force, a cycle late
spare_sequencer_02_xor         sg13g2_xor2_1     pair 0 changed
spare_sequencer_02_inverter    sg13g2_inv_2      pair 1 inverted
spare_sequencer_02_mux         sg13g2_mux2_1     pair 1 changed
spare_sequencer_02_nor         sg13g2_nor2_1     pairs unchanged
spare_sequencer_02_or_and      sg13g2_o21ai_1    changed or no pair in force
spare_sequencer_02_and_or      sg13g2_a21o_1     restart's next value, with the start
                                                 register's input
spare_sequencer_01_flop_0      sg13g2_sdfrbpq_1  restart
spare_sequencer_01_buffer,     sg13g2_buf_2      restart toward ring groups 02 and 00, 01
spare_sequencer_02_buffer
spare_ring_00_buffer, 01_buf-  sg13g2_buf_2,     restart to 28 loads in four groups
fer, 02_buffer, 01_mux         sg13g2_mux2_1
spare_ring_01_nand, 01_inver-  sg13g2_nand2_1,   inverse restart to 17 loads in three
ter, 02_nand                   sg13g2_inv_2      groups
spare_ring_00_xor, 00_inver-   xor2, inv_2,      written pairs equal the pairs seen
ter, 00_mux, 00_nor            mux2, nor2
spare_ring_00_or_and           sg13g2_o21ai_1    ready hold, between steps only
spare_ring_00_and_or           sg13g2_a21o_1     hold joins the ready gate's input B
=============================  ================  =======================================

24 spares (3 flops), and 15 of their tie nets lose or gain inputs. The
restart flop's one load on the raise check's path takes its output directly,
as it took the start register's.

Attempts
--------

Each attempt below was routed and read at the slow corner as sign-off reads it
(``flow/scripts/metal_eco_timing.tcl``). Figures are worst setup at slow,
in ns, at the ring's registers and ``wave_in_ready``.

#. The first form: the restart combinational (start command, a change, no
   pair), built in ring spare groups 00 to 02, 34 nets. The detailed router
   stopped at 7 violations, Metal2 shorts at three spare outputs that held
   wires of other nets covered. Taking every net within 0.3 um of a spare
   output (21 nets) made it worse (82 violations after three iterations), so
   the routing stage now takes only the held nets that the first pass names
   in its violations, and routes them again in a second pass.
#. With the ready hold added (49 nets): the second pass ended clean, but
   three nets broke the antenna rule on long Metal3 runs (cumulative ratio
   up to 343 of 200 at ``a21oi`` inputs), and no diode may be added. With
   Metal2 and Metal3 closed to global routing the same nets routed clean
   with no antenna. Its timing: -5.745 ns. The restart ran from the shadow
   flop through four spare gates and a mux driving eight loads into the
   accept logic, which feeds ``wave_in_ready`` (review row C-9).
#. The restart registered in a spare flop of ring group 00, fed from the
   start register's input: clean routing, but sign-off's antenna check failed
   on the buffered copy of ``line_enable[1]`` (Metal4, 221.41 of 200), which
   had gained a trunk to groups 01 and 02, and the start register's input
   net gained a 1.2 mm branch (0.269 pF, 3.39 ns slew): -1.360 ns at the new
   flop on a path from the APB crossing, -0.675 ns at the ring.
#. The pair-change logic and the restart flop moved to sequencer groups 02
   and 01, beside the shadow flops and the start register, with the shadow
   flops' own nets: clean routing, no antenna, and sign-off's frozen, equiv,
   antenna and electrical checks passed. -1.576 ns: the ready hold in ring
   group 00 hung a 600 um branch on ``line_enable[1]``'s own net (0.227 pF,
   1.42 ns slew), which starts the ready path.
#. The ready hold compares with the pairs seen a cycle late (the sequencer
   flops), so the shadow flop keeps short loads: -0.677 ns. The hold gates
   then sat after the ready path's last gate, whose output now drove 200 um to
   ring group 00 (1.12 ns slew, 1.05 ns).
#. The hold joins the last gate through its shallowest input instead
   (``ready_next = ~(A | (B | hold) | C | D)``), which had 4.5 ns of slack,
   and the last gate drives the ready flop as in release 1.1: +0.328 ns.
   Sign-off's frozen, equiv, antenna, electrical, slack and clocks checks
   passed on it, but the stricter antenna check (``make antenna``) found a
   ratio of 744 at a coefficient-store mux. A new Metal3 wire of the restart
   ran over a minimum-area patch of a held net (``net14807``), a short. The
   routing session had turned the held wires into fixed shapes through the
   path iterator, which leaves out these patches, so the router did not see
   them.
#. The held nets' 66,273 patches are read from the DEF as fixed shapes too.
   This is release 1.2.

An earlier form of the last stage read the spliced DEF into a new database.
Its wiring was the same, but the database lost release 1.1's module
hierarchy: names with a ``/`` inside them lost their escape in the views'
SPEF, and the views check found 17,022 nets without parasitics. The last
stage now loads the routed wires into the edited database itself.

Result
------

``make eco12`` on commit bae6f82, 8 threads::

   ECO: 29 ring inputs of the start command, 1 of them on the raise check's path, and 17 of its inverse
   ECO: ready hold joins _17863_/B, 2 levels deep
   ECO: 56 nets changed
   ECO route: 40147 nets held as 499271 fixed shapes and 66273 patches, 56 nets to route
   ECO route: 7 violations, 0 antenna nets, 4 held nets in the violations: issue_set\[0\] net1655 _06193_ u_ring.g_entry\[1\].entry_q\[3\]
   ECO route: 40143 nets held as 499227 fixed shapes and 66270 patches, 60 nets to route
   ECO route: 0 violations, 0 antenna nets, 0 held nets in the violations:
   ECO load: wires of 57 nets taken from the routing session

Detailed routing took 3 min 38 s in the first pass (151, 41, 27, then 7
violations, all Metal2 at spare outputs) and 2 min 14 s in the second (136,
31, 20, 0), with Metal2 and Metal3 closed to global routing. Three of the 60
routed nets keep no wire (a buffer and two tie cells lost every load). The
whole ``make eco12``, with synthesis of the copy, the two passes, the final
report and the GDS, took about 12 minutes.

Slack and clock-pin slew, one corner a session as sign-off reads them
(``make eco12-timing``, ns):

=======  ====================  =========  =========  ========  ========
Corner   Endpoints             Setup 1.1  Setup 1.2  Hold 1.1  Hold 1.2
=======  ====================  =========  =========  ========  ========
slow     ring registers        +0.361     +0.316     +0.539    +0.536
slow     ``wave_in_ready``     +1.188     +0.696     +1.015    +1.020
slow     raise check           +2.137     +2.129     +0.684    +0.685
slow     design                +0.361     +0.316     +0.264    +0.191
typ      design                +1.723     +1.702     +0.147    +0.089
fast     design                +2.521     +2.512     +0.056    +0.044
=======  ====================  =========  =========  ========  ========

The worst setup path is still the one from ``wave_in_valid`` into the ring's
registers. It lost 45 ps, and the cause was not traced. The largest clock-pin slew at typical is 90.8 ps
(90.2 ps in release 1.1).

Layers that differ from release 1.1's GDS (``make eco12-layers``, XOR per
layer): Metal1 to Metal5 and Via1 to Via4, nothing else; the integration
notes give the table. The LEF abstract written from the layout is byte for
byte release 1.1's.

.. image:: 29-eco-region.png

The changed region: new and rerouted wires on Metal2 and Metal3 in blue and
on Metal4 and Metal5 in red, the spares used in green, the cells whose inputs
moved in orange, SRAMs in grey. The sequencer groups are at the left, the
ring groups at the top and right.

After the run the two pair comparisons in ``flow/scripts/metal_eco.tcl`` were
folded into one procedure (commit after 3fae784). Its edited DEF and list of
changed nets are byte for byte those of the run.

Not done: a clean checkout's ``make signoff`` of both releases (run 30 ran
in the working tree).
