Huahine-SSS integration notes
=============================

The chip carries four Huahine-SSS macros and the line-exchange fabric between
them. These notes give what the top level needs to place, power, clock, time
and test the four copies from the hand-off views, beyond the interface note.
They describe release 1.5, the layout of run 47, which run 49 built again
from a clean checkout and signed off. A figure that names no run is run
47's, from its sign-off at 7.69 ns or at 8.51 ns, its clock report, its
power breakdown, its worst-path report or the check of its views.

Release 1.5 is release 1.4's function with the halt of coupled instances
mended. It keeps the 130 MHz speed grade that release 1.4 made of release 1.3,
with ``clk`` at 7.69 ns, so a step of 39 cycles takes 300 ns where release 1.3
took 332 ns at 8.51 ns. The outline, pins and pin order are release 1.4's.
Every cell was synthesized, placed and routed again. The same layout is also
signed off at 8.51 ns in a second configuration, for a top that keeps
117.5 MHz. The port budgets are absolute and have not changed.

The top takes the following from release 1.5 in place of release 1.4's:

- GDS, netlist and SPEF of the new layout.
- Timing models at the slow and fast corners. They were written with ``clk``
  at 7.69 ns, and their arcs do not depend on the period, so they serve a top
  at either rate.
- The insertion delay and skew at both corners (Clocks and resets below).

The LEF abstract is byte for byte release 1.4's.

Sign-off gave ``SIGNOFF PASS`` at 7.69 ns and at 8.51 ns, with 33 checks
each (run 49). Levels are not applicable. The release bars (``signoff run
--release``) passed. The frozen check found no change of pins, pin order or
outline against release 1.3's layout, which release 1.4 kept. The goals of
each configuration were met:

.. list-table::
   :header-rows: 1

   * - Goal
     - At 7.69 ns
     - At 8.51 ns
   * - Period
     - 7.69 ns (at most 7.69 ns)
     - 8.51 ns (at most 8.51 ns)
   * - Step time
     - 299.91 ns (at most 300 ns)
     - not a goal
   * - Clock network power, workload, typical
     - 3.35 mW (at most 4.0 mW)
     - 3.07 mW (at most 4.0 mW)
   * - Power, workload, typical
     - 11.97 mW (at most 13.5 mW)
     - 11.20 mW (at most 12.5 mW)

`Changes from release 1.4`_ lists what differs for the top.

Outline and pins
----------------

The macro is a rectangle of 1929.12 x 1285.20 um (core 1908.96 x 1262.52 um),
fixed at RTL freeze. Its signal pins sit on three edges, on Metal2 (north and
south rows) and Metal3 (east and west columns).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North, centre
     - ``clk``, ``rst_n``, ``gate_in``, ``gate_strobe``
   * - West
     - APB (``apb_*``), ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - East
     - ``wave_in_*``, ``wave_out_*``, ``probe_*``

Every pin with its edge, layer, position and size is listed in the pin table
(Huahine-SSS pins), which ``make pins`` generates from the routed database.
Signal pins and wires use Metal2 to TopMetal1, and TopMetal2 is left free for
the chip's grid. The LEF abstract obstructs Metal1 to TopMetal1 over the whole
outline. Release 1.3's abstract left a 10.71 um strip along the south edge
open, and the top had to keep its own routing out of it. The abstract now
closes that strip itself.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the macro's TopMetal1 straps, 2.2 um
wide, running the full height at a 75.6 um pitch for each net. The chip's
TopMetal2 straps must cross them to feed the macro. The IR-drop check of
sign-off assumes horizontal TopMetal2 straps at the same 75.6 um pitch, VDD and
VSS half a pitch apart, and feeds the macro only at those crossings (425 VDD
and 442 VSS points, ``signoff/huahine_sss.power.toml``, written by ``make
power-sources``). A chip grid at a coarser pitch must be checked again, and the
chip's own drop adds to ours.

.. list-table::
   :header-rows: 1

   * - Figure
     - At 7.69 ns
     - At 8.51 ns
   * - Power on the workload, typical corner, one instance
     - 11.97 mW
     - 11.20 mW
   * - Four instances
     - 47.88 mW
     - 44.79 mW
   * - Static IR drop, VDD (limit 3 % per rail)
     - 0.0510 % (0.612 mV)
     - 0.0461 % (0.553 mV)
   * - Static IR drop, VSS
     - 0.0554 % (0.665 mV)
     - 0.0501 % (0.601 mV)

The rows hold 22,240 ``sg13g2_decap_8`` and 5,389 ``sg13g2_decap_4``, which
give 886.0 pF. Decap and fill leak 19.7 uW at typical.

The workload is the bench run ``workload``, which takes 462.1 us at 7.69 ns
and 480.5 us at 8.51 ns. Glitch power is not included, because sign-off takes
the activity from a simulation without cell delays. Sign-off's own groups are
given beside release 1.4's (run 45):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.4, 8.51 ns
     - Release 1.5, 8.51 ns
     - Release 1.5, 7.69 ns
   * - Clock network
     - 3.277
     - 3.066
     - 3.351
   * - Sequential
     - 3.192
     - 3.261
     - 3.503
   * - Combinational
     - 1.362
     - 1.374
     - 1.467
   * - Macro (five SRAMs)
     - 3.497
     - 3.497
     - 3.649
   * - Total
     - 11.327
     - 11.198
     - 11.971
   * - Of it leakage
     - 0.029
     - 0.029
     - 0.029
   * - Four instances
     - 45.309
     - 44.794
     - 47.885

At 8.51 ns the clock network takes 0.21 mW less than release 1.4's, and the
tree has 83 fewer buffers: 1,019 local buffers against 1,054, and 245 pads
against 293, 20 of them at the SRAM heads (Clocks and resets). The flops take
0.07 mW more, with 15 more on the scan chains, and the logic and SRAMs are
within 0.02 mW of release 1.4's figures. By kind of cell (``make
power-breakdown``, run 45's sign-off for release 1.4):

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Release 1.4, 8.51 ns
     - Release 1.5, 8.51 ns
     - Release 1.5, 7.69 ns
   * - Clock buffers (tree, delay, dummy loads, others)
     - 3.032 (1,405 cells)
     - 2.821 (1,322 cells)
     - 3.082 (1,322 cells)
   * - Clock gates
     - 0.245
     - 0.245
     - 0.270
   * - Flops
     - 3.192
     - 3.261
     - 3.503
   * - Combinational
     - 1.342
     - 1.354
     - 1.447
   * - SRAMs
     - 3.497
     - 3.497
     - 3.649
   * - Ties, diodes, decap and fill
     - 0.020
     - 0.020
     - 0.020
   * - Total
     - 11.327
     - 11.198
     - 11.971

The decap was sized at ten times the capacitance switched per cycle at
release 1.0's power (plan, Power grid). At 11.97 mW and 130 MHz it is 13.9
times, and it was kept. It is placed before detailed routing, so the router
keeps its spacing to it, and it fills most of the free sites, so the rows hold
little plain fill.

Spare cells
-----------

For a metal-only change the macro holds 290 spare cells in 29 groups of ten
beside flops of the lanes (16 groups), the coefficient store (4), the ring,
the sequencer and the APB slave (3 each): an inverter, a buffer, NAND2, NOR2,
AND-OR (``sg13g2_a21o_1``), OR-AND-invert, a 2-input mux, XOR and two scan
flops. Gate inputs are tied low by 116 tie cells and the gates are
``dont_touch``. The flops are free sinks of their region's clock, with reset
tied inactive and scan enable tied low, off the chains. All 290 are free in
release 1.5, and no spare output is connected. The table of every spare with
its type and place (Huahine-SSS spare cells) is generated by ``make spares``
from the routed database.

The plan (Spare cells) gives the steps of a metal-only change. A spare flop
that feeds gated registers should take its clock from their leaf buffer where
that leaf has fewer than eight loads, which gives it their arrival. On its own
free head a spare flop missed hold at fast in such a change on run 36's layout,
before the heads were padded (design review T-2).

Fill and density
----------------

The macro is delivered without metal, active or poly fill, and the chip's fill
covers it. We chose this because the kit's density rules are judged over the
chip, the chip's fill has to be drawn around the neighbouring macros and the
pads anyway, and fill drawn into the macro alone would not be seen by its
sign-off extraction either (that reads the database, not the GDS). Sign-off
of the macro therefore runs without the density rules (``decks.density`` is
not set).

Outside the five SRAMs the chip's fill may go on every layer, inside the
outline too, keeping the rules' spacing to the macro's shapes. Over the SRAMs
it may go only on Metal5, TopMetal1 and TopMetal2. The SRAMs use Activ,
GatPoly and Metal1 to Metal4 throughout their area, so no fill may be added on
those layers over them. The SRAM footprints are 784.48 x 191.34 um each, at
the positions in the placement of the layout.

Timing was signed off without fill. Metal fill next to the macro's wires adds
coupling capacitance that neither the macro's sign-off nor its timing models
contain.

Clocks and resets
-----------------

``clk`` (7.69 ns, or 8.51 ns for a top that keeps release 1.3's rate) and
``apb_clk`` (20 ns) are asynchronous. The top balances the four solvers and
the fabric against an insertion delay of at most 2.7 ns from the ``clk`` pin
to every flop and SRAM clock pin, with skew within 0.6 ns. Measured over every
flop and SRAM clock pin with the kit's extraction rules scaled as in sign-off,
the ``sg13g2_buf_4`` of the constraints at the pin and the late derate
(``scripts/clock_report.tcl``, ``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion delay, latest
     - Earliest
     - Skew
     - Mean at the registers (sign-off)
   * - ``clk``, slow, 1.08 V, 125 C
     - 2.202 ns
     - 1.687 ns
     - 0.515 ns
     - 1.882 ns
   * - ``clk``, fast, 1.32 V, -40 C
     - 0.851 ns
     - 0.672 ns
     - 0.179 ns
     - 0.744 ns
   * - ``apb_clk``, slow
     - 0.977 ns
     - 0.856 ns
     - 0.121 ns
     - 0.883 ns
   * - ``apb_clk``, fast
     - 0.399 ns
     - 0.348 ns
     - 0.051 ns
     - 0.361 ns

The tree does not depend on the rate, and sign-off gives the same mean
arrivals in both configurations. ``clk`` has 4,301 sinks, five of them SRAM
clock pins, and ``apb_clk`` 101. The 58 spare flops count as sinks like any
other flop.

From release 1.4 on, each SRAM clock pin has a head of its own beside the pin,
padded so that the SRAM is clocked 0.2 to 0.31 ns ahead of the latest register
head at placement (plan, Clock tree). The lead gives the SRAM read stage the
time it needs at 7.69 ns (+0.325 ns on the worst read path at slow). It also
raises the skew over flops and SRAM pins. The earliest ``clk`` sink at both
corners is the clock pin of ``u_coef_store.u_sram_w1_d1``, and the skew at
slow is 0.515 ns where release 1.3 had 0.294 ns. Routed, the leads are larger
than the placement figure (design review G-1). The latest sink is
``u_regs.g_threshold[7].stored[7]`` at slow and
``u_regs.g_threshold[7].stored[11]`` at fast. The worst clock pin slew is
92.1 ps at typical, against sign-off's 150 ps.

The tree below each clock gate is the project's own. Every flop clock pin
sits four cells below the trunk, and every SRAM clock pin is driven by its
head or that head's last pad. The tree builder only joins the ports to the
130 gates and 29 heads of free sinks (five of them at the SRAMs) with 58
buffers. The 1,019 local buffers are sized for 80 ps of slew at typical.
Of the 159 heads, those that were early against the latest register head
carry 245 ``sg13g2_buf_1`` pads, 20 of them at the SRAM heads. The tree has no
delay buffers and no dummy loads.

The timing models carry the macro's clock tree inside every arc
(``write_timing_model`` times each setup, hold and clock-to-output from the
edge at the ``clk`` or ``apb_clk`` pin). The top times the macro from the
arrival at its clock pin and must add nothing for the tree inside. It must not
put a ``set_clock_latency`` on the macro's pin or add the insertion delay above
to the models' arcs, or the tree would be counted twice. At the slow corner,
for example, ``probe_valid`` rises 2.693 ns after the edge at ``clk`` in the
block without derates (1.602 ns clock arrival, 0.357 ns clock-to-Q, 0.733 ns
to the pin), and the slow model gives 2.693 ns at 10 fF (views check). The
models also give the tree as ``min_clock_tree_path`` and
``max_clock_tree_path``, which a timer adds to no path and which OpenROAD's
tree builder takes as the pin's insertion delay. These are rising edges
without derates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow model, min / max
     - Fast model, min / max
   * - ``clk``
     - 1.433 / 1.923 ns
     - 0.589 / 0.759 ns
   * - ``apb_clk``
     - 0.743 / 0.859 ns
     - 0.309 / 0.358 ns

The minimum of ``clk`` is an SRAM clock pin, so it lies further below the
maximum than in release 1.3 (1.553 / 1.833 ns at slow).

The models assume an ideal edge at ``clk``. The pin loads the top with
84.3 fF (slow model), and a slower edge makes the internal tree later. On
the tree builder's tree of run 10 the latest register moved out at slow by
30, 53, 92 and 152 ps for an edge of 0.05, 0.1, 0.2 and 0.4 ns at the pin.
This was not measured again on the trees of releases 1.3 to 1.5. The top
should drive ``clk`` with an edge of 0.1 ns or less, or add the difference to
its margin.

``rst_n`` must be low for at least 8 ``clk`` cycles with ``clk`` running, and
``apb_rst_n`` for at least 4 ``apb_clk`` cycles with ``apb_clk`` running. Each
domain can be reset alone. A compute reset keeps the coefficient SRAMs'
contents. The release and assertion latencies are in the interface note.

Line fabric
-----------

Every step exchanges one beat per enabled line pair in each direction, in
pair order. With delay 1, our step ``n+1`` needs the partner's step ``n``
outputs. Both instances offer their first beat 24 cycles after their step
starts, and the interface note (Latencies) gives how soon after our own first
beat the partner's set must be taken to keep the step at 39 cycles. With both
pairs enabled the second beat leaves one cycle after the first, so the fabric
latency from one instance's ``wave_out`` to the other's ``wave_in`` must be at
most 5 cycles (38.5 ns at 7.69 ns, 42.6 ns at 8.51 ns), 6 with pair 0 alone
and 8 with pair 1 alone. Each further cycle of latency lengthens every step by
one cycle, and with a delay of 2 or more the latency is hidden.

The partner may run ahead. ``wave_in_ready`` holds it back before it can
overwrite a ring slot that a pending read needs, so the fabric must hold a
beat that is not taken. A delay may be raised during a run. A write that
raises the largest enabled delay further than the ring can hold is refused
with ``apb_pslverr`` and leaves the register unchanged, and the software must
retry it later or halt the solver first (interface note, Raising a delay;
review finding V-1). ``LINE_ENABLE`` and ``LINE_END_k`` writes take one
``clk`` cycle more to complete than in release 1.0, since the macro checks a
raise against the ring first.

The line pairs change as the interface note specifies (Changing the enabled
pairs). A change of the pairs in force restarts the inbound side at the step
that brings it into force, every line end of an enabled pair reads zero until
its delay is reached again, and no count runs while no pair is enabled. Beats
carry no step tag, so both ends of every pair must change together, at one
step count. Software does it in three steps:

#. Write ``RUN`` = 0 to every instance concerned and wait until each shows
   ``BUSY`` = 0. A halting step does not wait for a partner's set, so each
   instance comes to rest within about one step of its write, but the counts
   may differ by up to the largest delay.
#. Run each instance that is behind the highest count ``N`` alone, with
   ``STEP_PERIOD`` raised so that software can write ``RUN`` = 0 between two
   of its step starts once ``STEP_COUNT`` shows ``N``, then restore
   ``STEP_PERIOD``.
#. Wait until every outbound beat has been taken, write ``LINE_ENABLE`` on
   each and write ``RUN`` = 1 to each in any order.

The interface note gives the exact rule (Changing the enabled pairs) and
what ``STATE_c`` shows while a halted instance still waits for a set (Run,
halt and start). Between steps ``wave_in_ready`` stays low while a written
change waits, so an instance that runs first cannot have its first new beat
taken under the old pairs. The fabric must hold a beat that is not taken. A partner that keeps
running with the old pairs is not supported (design review C-1 and C-3).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the macro
   * - ``wave_*``
     - 4.3 ns in and out
   * - ``gate_*``
     - 3.4 ns in
   * - ``probe_*``
     - 3.8 ns out
   * - ``apb_p*``
     - 9 ns in and out of the 20 ns ``apb_clk`` period

The budgets count from the mean clock arrival at the macro's registers, at
either rate. Every output leaves from a register. The gate inputs and the wave
data are captured in registers at the macro edge. ``wave_in_valid`` and
``wave_out_ready`` act in the cycle they arrive. Each also enables clock
gates (the ring's two entry gates, ``u_wave_out.u_output_gate``), whose clock
pins sit on the trunk well before that mean arrival (design review G-2). The
worst ``wave_*`` input is ``wave_in_valid`` into the ring's accept count
(``u_ring.accept_lead_q[8]``), and no gate enable is among the five worst.

The worst slack of each port class at slow and at fast, from ``make
worst-paths`` on the parasitics of each sign-off run. Hold does not depend on
the rate. Both runs of the report reproduced sign-off's worst setup and hold.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow, 7.69 ns
     - Setup, slow, 8.51 ns
     - Hold, fast
   * - ``wave_*`` in (4.3 ns)
     - +1.021 ns
     - +1.841 ns
     - +0.110 ns
   * - ``wave_*`` out (4.3 ns)
     - +1.580 ns
     - +2.400 ns
     - +0.142 ns
   * - ``gate_*`` in (3.4 ns)
     - +2.187 ns
     - +3.007 ns
     - +0.115 ns
   * - ``probe_*`` out (3.8 ns)
     - +2.414 ns
     - +3.234 ns
     - +0.184 ns
   * - ``apb_*`` in (9 ns)
     - +8.841 ns
     - +8.841 ns
     - +0.085 ns
   * - ``apb_*`` out (9 ns)
     - +10.032 ns
     - +10.032 ns
     - +0.128 ns
   * - APB crossing into ``clk`` (one compute period)
     - +0.506 ns
     - +1.326 ns
     - not reported

Sign-off's slack in each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slow
     - Typical
     - Fast
   * - ``func``, setup at 7.69 ns
     - +0.325 ns
     - +1.817 ns
     - +2.266 ns
   * - ``func``, setup at 8.51 ns
     - +1.145 ns
     - +2.637 ns
     - +3.086 ns
   * - ``func``, hold, both rates
     - +0.256 ns
     - +0.146 ns
     - +0.074 ns
   * - ``shift``, setup, both rates
     - +25.054 ns
     - +26.915 ns
     - +27.970 ns
   * - ``shift``, hold, both rates
     - +0.256 ns
     - +0.146 ns
     - +0.074 ns

The worst setup path at 7.69 ns is the ring SRAM's read, from ``A_DOUT[5]`` of
``u_ring.u_sram`` to ``u_ring.g_wave[2].wave_q[5]``. The worst hold path at
fast runs from ``scan_in[2]`` to the scan data input of
``u_regs.g_line_end[2].stored[8]``.

The timing models carry the macro's own 5 % on-chip variation in their
setup and hold arcs. ``write_timing_model`` sets the block's derates aside, so
``flow/scripts/derate_model.tcl`` measures every input's setup and hold in the
block with and without its derates, in the same one-corner session, and
raises each check arc by the difference. No model is kinder than the derated
block (views check, within 2 ps). The top therefore adds no margin of its own
for the macro's inputs, and must not derate the models' check arcs again
(``set_timing_derate -cell_check``), which would count the variation twice.
The largest margin now carried per group, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``apb_*``
     - 89.1
     - 89.1
     - 36.4
     - 36.4
   * - ``wave_*``
     - 153.1
     - 129.3
     - 63.6
     - 52.6
   * - ``gate_*``
     - 136.4
     - 136.4
     - 54.1
     - 54.1
   * - ``scan_*``
     - 132.8
     - 132.8
     - 53.9
     - 53.9
   * - ``rst_n``
     - 94.0
     - 94.0
     - 39.0
     - 39.0

Clock-to-output arcs stay as written, because the top's late derate applies
to them. With 5 % they come within 2 ps of the block's derated arrival, but
the latest change can be up to 1.62 ps early (``probe_*``, slow), from the
wire resistance to the pin. The clock tree paths in the models
(``min_clock_tree_path``, ``max_clock_tree_path``) are not derated.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/views/``, in OpenROAD sessions of one corner each, because a session
with both corners loaded gives the fast model the slow clock-to-output and
hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``huahine_sss.gds``
     - the flow's final GDS
   * - Abstract
     - ``huahine_sss.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Netlist
     - ``huahine_sss.v``
     - ``write_verilog``, without fill cells
   * - Parasitics
     - ``huahine_sss_slow.spef``, ``huahine_sss_fast.spef``
     - the kit's extraction rules, capacitance scaled by 1.12 and 0.88 as in
       sign-off
   * - Timing models
     - ``huahine_sss_slow.lib``, ``huahine_sss_fast.lib``
     - ``write_timing_model`` from ``constraints/views_func.sdc``, functional
       mode
   * - Constraints
     - ``huahine_sss_func.sdc``, ``huahine_sss_shift.sdc``
     - ``write_sdc`` after reading each mode's constraints

The abstract and the two timing models are also committed in ``views/``,
where they equal run 47's byte for byte. Sign-off's ``rebuilt`` check holds
them equal to the built views (Liberty figures within 1 %), and it passed in
both configurations. The models are written from the functional
constraints with ``set_driving_cell`` turned off, since the writer would
otherwise count the clock port's driver into every arc and the top would count
its own driver a second time, and their setup and hold arcs are then raised
to the derated block's (see Port timing). The functional constraints and
models were written with ``clk`` at 7.69 ns.

``make views-check`` (``scripts/check_views.tcl`` and
``scripts/check_views.py``) holds the views to each other and to the layout:
the LEF's size, pins, layers, edges and obstruction against the routed
database, the Liberty's and the netlist's pins against the LEF's, setup and
hold of each input against the derated block's at the same corner (a model
value below it, or more than 2 ps above it, fails), clock-to-output with the
top's 5 % derates against the derated block's arrival within 2 ps (kinder
fails), and the clock tree paths. ``make views-check-fault`` shows it failing
on a LEF pin moved to another layer, on a Metal2 obstruction cut back to
release 1.3's strip, on a fast model that is the slow one renamed, on the
writer's model without the derates, and on one hold arc lowered by 10 ps. On
run 47's views the check passed with no failure. The differences that it does
not count as failures are the ideal clock edge, the clock tree paths without
derates, and these:

- ``VDD`` and ``VSS`` appear in the Liberty files as plain inputs without
  arcs, and ``clk`` and ``apb_clk`` are ``USE SIGNAL`` in the LEF.
- Inputs that the design does not read (``apb_paddr[1:0]``, ``apb_penable``,
  ``apb_pprot``) and ``scan_en`` and ``scan_mode`` have no arcs. The models
  cover the functional mode only.
- The hand-off SDC files name registers inside the macro as reference pins,
  so they state the budgets but cannot be read at the top as they stand.

Not checked: the models at loads far from the 10 fF budget, output slews and
pin limits, and a top-level run with these views (placement, the TopMetal2
connection to the straps through the abstract's TopMetal1 obstruction, timing
of four copies).

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1``), and the clock gates are
``sg13g2_slgcp_1`` with their test enable on ``scan_en``. Eight chains are
stitched by placement after global placement:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Ports
   * - 0 to 6
     - ``clk``
     - 606, 607, 606, 606, 606, 607, 606
     - ``scan_in[0:6]``, ``scan_out[0:6]``
   * - 7
     - ``apb_clk``
     - 95
     - ``scan_in[7]``, ``scan_out[7]``

No chain mixes the clocks, and none ends on a synchronizer's first stage.
Shift runs with ``scan_mode`` = 1 and ``scan_en`` = 1, both clocks at 40 ns
(mode ``shift``, ``constraints/shift.sdc``), and the longest chain takes
607 cycles to load. The 58 spare flops are on no chain. With ``scan_mode`` = 1
both resets come straight from their ports, and every SRAM's ``A_MEN`` is held
low while ``scan_en`` is high, so shift never touches the arrays. The
shift-mode slack is in Port timing. ``make scan-flush`` shifts a pattern
through every chain of the final netlist and compares it at the outputs.
It passed on the final netlist with all 4,339 scan flops on the chains.
``make scan-flush-fault`` shows it failing on a chain with one scan input left
open. No ATPG patterns were generated, and the capture cycle
was not simulated.

Production test of the SRAMs
----------------------------

The BIST ports of the five SRAMs are tied off and the coefficient window
cannot be read back, so an array fault shows only in the solver's results.
The bench run ``arraytest`` (written by ``model/gen_array.py``) is a pattern
that reads every stored bit that the functional path can reach, at 0 and at 1,
and brings each read to a probe word, an outbound beat or a ``STATE_c``
register that is compared with the model.

- Coefficient runs. All 32 sets are written with random coefficients, then
  with their bitwise complement, so every coefficient bit is stored once at 0
  and once at 1. After each fill one run of 32 steps selects every set once
  through ``gate_in[4:0]``, with ``STEP_PERIOD`` = 200 and all 16 rows in
  ``PROBE_MASK``. Every column takes its held input, 16 distinct values of
  magnitude 16,384 to 49,152, so any single coefficient bit moves its row sum
  by at least one output step and no bit is multiplied by zero or rounded
  away.
- Ring run. Set 0 passes columns 0 to 3 through to rows 0 to 3 at unit gain,
  and columns 0 to 3 take the incident waves of line ends 0 to 3 at delay 1.
  The partner sends 517 sets of random waves, where sets 256 to 511 are the
  complements of sets 0 to 255, so every ring slot holds each wave bit once
  at 0 and once at 1. Each wave comes back on rows 0 to 3 as probe words and
  outbound beats.

Measured by ``tests/arraytest/measure.py`` (``make arraytest``, run in CI),
which records every read at the macro pins of the RTL with the kit's
functional SRAM model and counts a bit as observed at a value when inverting
it in that read changes a compared result:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits observed at 0 and at 1
     - Share
   * - Four coefficient SRAMs, each
     - 32,768 of 32,768
     - 100 %
   * - Ring SRAM
     - 18,432 of 32,768
     - 56.25 %

The functional path cannot reach bits 36 to 63 of the 512 ring words (14,336
bits). ``hss_ring`` writes them as zeros and uses only bits 0 to 35 of the
read data, so a defect there changes no result either. Only the BIST port,
which is tied off, could test them.

With ``clk`` at 7.69 ns the pattern takes 194,606 ``clk`` cycles (74,825
``apb_clk`` cycles, about 1.50 ms) in ``make arraytest`` on release 1.4's
RTL, about four fifths of it in the 8,200 coefficient writes. A tester applies
it as the bench does: every APB access in order, each ended on
``apb_pready``, the gate value of each step strobed between step starts that
are 200 ``clk`` cycles apart, the inbound beats in order, each held until
``wave_in_ready`` takes it, ``wave_out_ready`` held high, and every probe
word, outbound beat and final register compared in order. The clocks are
asynchronous, so the tester must wait on the handshakes rather than compare
fixed cycles. The pattern targets cells stuck at 0 or 1. Address decoder,
coupling, retention and write-mask faults are not targeted, the bit positions
are logical, and the pattern was not converted to a tester format.

Changes from release 1.4
------------------------

Release 1.5 mends the halt of coupled instances and was built again from
synthesis, so the top must replace every view but the LEF, which is byte
for byte release 1.4's. A step that ends with
``RUN`` = 0 no longer waits for a partner's set. The reads of a set that is
missing there are owed and made once it arrives, and the next step start
waits for them, so two instances halted in different steps both come to rest
and can be brought to one step count (Line fabric). While ``RUN`` = 1 the
function is release 1.4's. Outline, pins and pin order are release 1.4's.
The layout's figures are in the README.

Changes from release 1.3
------------------------

Release 1.4 has release 1.3's function at a faster clock and was built again
from synthesis, so the top must replace every view. Software sees no
difference except the shorter step. Release 1.4's figures are run 45's, and
release 1.3's are in parentheses (runs 38 and 39, at 8.51 ns).

- Rate: ``clk`` at 7.69 ns, a step of 299.91 ns (332 ns). The same layout is
  signed off at 8.51 ns as well.
- RTL: ``hss_ring`` computes both outcomes of a cycle's inbound accept count
  from registers, so that ``wave_in_valid`` only selects, and ``hss_regs``
  judges a zero delay on the selected ``LINE_END`` register and finds the
  largest enabled delay in a two-level tree. Both are proved sequentially
  equivalent to release 1.3's (``make equiv``).
- Layout: every cell is placed anew. Outline, pins and pin order are release
  1.3's (frozen check, no change). The layout holds 31,284 synthesized cells
  (31,309), 39,904 placed cells besides the decap (39,840), 610,410 um2 of
  cell area (609,232 um2) and 2.28 m of wire (2.29 m).
- Abstract: the obstruction covers Metal1 to TopMetal1 over the whole outline,
  where release 1.3's left a 10.71 um strip along the south edge open. Pins and
  their order in the LEF are unchanged.
- Clock tree: each SRAM clock pin has its own head and pads and leads the
  registers (Clocks and resets). Insertion and skew of ``clk`` are 2.106 /
  0.485 ns at slow (2.106 / 0.294 ns) and 0.842 / 0.200 ns at fast (0.855 /
  0.143 ns). The models' ``min_clock_tree_path`` of ``clk`` falls from 1.553
  to 1.376 ns at slow and from 0.629 to 0.564 ns at fast. The ``clk`` pin
  load is 83.6 fF (84.9 fF) and the ``apb_clk`` pin load 31.8 fF (21.6 fF),
  slow models.
- Power on the workload: 11.33 mW at 8.51 ns (11.10 mW), of it the clock
  network 3.28 mW (3.05 mW), and 12.11 mW at 7.69 ns. The static IR drop is
  0.0497 % at 7.69 ns (0.046 %).
- Timing: the worst setup at slow is now between registers, +0.286 ns at
  7.69 ns and +1.106 ns at 8.51 ns. ``wave_*`` in has +0.810 ns at 7.69 ns,
  where release 1.3's layout had +0.250 ns at 8.51 ns and -0.570 ns at
  7.69 ns (run 40). The APB crossing has +0.480 ns against its 7.69 ns bound
  (run 40 on release 1.3: -0.266 ns). The worst hold at fast is +0.054 ns
  (+0.068 ns). The margins carried in the models' check arcs moved by up to
  91 ps (``wave_*`` setup at slow, 223.4 to 132.5 ps).
- Model arcs that moved most, in ns, slow / fast:

  .. list-table::
     :header-rows: 1

     * - Arc
       - Release 1.3
       - Release 1.4
     * - ``wave_in_valid`` setup
       - 1.826 / 0.740
       - 0.481 / 0.168
     * - ``wave_in_valid`` hold
       - 0.702 / 0.266
       - 0.979 / 0.400
     * - ``wave_out_ready`` setup
       - 1.003 / 0.315
       - 0.263 / 0.072
     * - ``wave_out_ready`` hold
       - 0.435 / 0.212
       - 1.281 / 0.496
     * - ``rst_n`` hold
       - 0.532 / 0.223
       - 0.777 / 0.310
     * - ``probe_valid`` rise at 1 fF
       - 2.457 / 0.977
       - 3.072 / 1.161

  The ``probe_valid`` register sits at x = 1350 um, about 560 um from its pin
  on the east edge (worst-path report).
- Antennas: the stricter copy of the kit's antenna deck finds no marker on
  the release layout. The first 1.4 layout (run 41) read 221.3 at one SRAM
  input, above the 220 that may stand, because OpenROAD's antenna repair left
  out the wiring that each SRAM input carries inside the macro. The flow now
  reads a copy of the SRAM LEF whose input gate areas are lowered by that
  wiring (run 44), and the layout holds 124 antenna diodes.
- Decap: 22,101 ``sg13g2_decap_8`` and 5,665 ``sg13g2_decap_4`` (22,147 and
  5,574), 886.0 pF as before.
- Spares and scan: the same 290 spares in the same 29 groups at new places,
  and chains of the same lengths (604 or 605 on ``clk``, 95 on ``apb_clk``).

Changes from release 1.2
------------------------

Release 1.3 was a new layout of release 1.2's function with the project's own
clock tree below each gate. It cut the clock network's power on the workload
from 7.96 to 3.05 mW and the total from 16.04 to 11.10 mW (runs 34 to 39).
Outline, pins, pin order and the LEF abstract stayed release 1.2's, and all
290 spares became free again because release 1.2's change moved into the RTL.

Changes from release 1.1
------------------------

Release 1.2 added the line-pair change of the interface note (Changing the
enabled pairs) as a metal-only ECO on release 1.1's layout, with 24 spare
cells and an unchanged abstract (runs 29 to 32). Software that never changes
its pairs during a run sees no difference.

Changes from release 1.0
------------------------

Release 1.1 kept release 1.0's outline, pins, SRAMs, clocks and modes. It
refuses a raise of the largest enabled line delay that the ring cannot hold
(``apb_pslverr``), its models carry the macro's on-chip variation, and it
added decap and spare cells (runs 20 to 27).

Known weaknesses
----------------

- Routed, the SRAM clock pins lead the registers by more than the plan's
  0.31 ns, and the skew over flops and SRAM pins is 0.515 ns of the 0.6 ns
  limit at slow (design review G-1). The pads are not trimmed after global
  route.
- SRAM input hold at fast is +0.088 ns, with 9 SRAM inputs within the
  0.1 ns that hold repair aims at (design review G-4).
- The trunk's leaf buffers drive heads farther apart than the 150 um that the
  settings aim at (design review T-3). Sign-off's slew limits hold on this
  layout.
- A pair that stays enabled across a change of the pairs restarts with the
  others and reads zero for its delay, and a partner that keeps running with
  the old pairs is not supported (design review C-1 and C-3).
- The cycles around a change are checked by a directed testbench (run 31),
  which leaves out delays changing inside a checked window and a start
  command written while busy.
- The edge rate at ``clk`` was not measured again on the trees of releases
  1.3 to 1.5.
- Clock-to-output arcs can be up to 1.62 ps early at slow, and the clock
  tree paths in the models are not derated.
- The IR figure rests on the assumed 75.6 um TopMetal2 grid.
- Fill is the chip's, and its coupling is not in the macro's timing.
- Ring bits 36 to 63 are not tested by the production pattern.
- The views were not tried in a top-level run.
- The flow's antenna repair counts each SRAM input's wiring inside the macro
  from the ratios that the kit's SRAM LEF gives on Metal2, and no other
  source of that figure was read.
