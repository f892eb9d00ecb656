Huahine-SSS integration notes
=============================

The chip carries four Huahine-SSS macros and the line-exchange fabric between
them. These notes give what the top level needs to place, power, clock, time
and test the four copies from the hand-off views, beyond the interface note.
Layout figures come from the layout of run 17 (release 1.0), which passed
sign-off in run 18 and again from a clean checkout in run 19, unless a figure
names another run.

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
(``doc/pins.rst``), which ``make pins`` generates from the routed database.
Signal pins and wires use Metal2 to TopMetal1, and TopMetal2 is left free for
the chip's grid. The LEF abstract obstructs Metal1 to TopMetal1 from
y = 10.71 um to the top of the outline over the full width. The 10.71 um
strip along the south edge holds no shape of the macro but lies inside the
outline, so the top must keep its own routing out of it as well.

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
     - Value
     - Run
   * - Power on the workload (typical corner, bench run ``workload``)
     - 15.03 mW
     - run 18
   * - Static IR drop, VDD / VSS (limit 3 %)
     - 0.063 % (0.76 mV), worst rail
     - run 18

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
the positions in the LEF abstract's obstruction and the placement of the
layout.

Timing was signed off without fill. Metal fill next to the macro's wires adds
coupling capacitance that neither the macro's sign-off nor its timing models
contain.

Clocks and resets
-----------------

``clk`` (8.51 ns) and ``apb_clk`` (20 ns) are asynchronous. The top balances
the four solvers and the fabric against an insertion delay of at most 2.7 ns
from the ``clk`` pin to every flop and SRAM clock pin, with skew within
0.6 ns. Measured over every flop and the five SRAM clock pins with sign-off's
extraction, the ``sg13g2_buf_4`` of the constraints at the pin and the late
derate (``scripts/clock_report.tcl``, ``make clock-report``, run 17):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, latest
     - Earliest
     - Skew
   * - slow, 1.08 V, 125 C
     - 2.263 ns
     - 1.795 ns
     - 0.468 ns
   * - fast, 1.32 V, -40 C
     - 0.971 ns
     - 0.779 ns
     - 0.192 ns

The timing models carry the macro's clock tree inside every arc
(``write_timing_model`` times each setup, hold and clock-to-output from the
edge at the ``clk`` or ``apb_clk`` pin). The top times the macro from the
arrival at its clock pin and must add nothing for the tree inside. It must not
put a ``set_clock_latency`` on the macro's pin or add the insertion delay above
to the models' arcs, or the tree would be counted twice. The models also give
the tree as ``min_clock_tree_path`` and ``max_clock_tree_path``, which a timer
adds to no path and which OpenROAD's tree builder takes as the pin's insertion
delay. At the slow corner, for example, ``probe_valid`` rises 3.204 ns after
the edge at ``clk`` in the block (1.992 ns clock arrival, 0.517 ns
clock-to-Q, 0.694 ns to the pin), and the slow model gives 3.203 ns (run 10).

The models assume an ideal edge at ``clk``. The pin loads the top with 130 fF,
and a slower edge makes the internal tree later: at slow the latest register
moves out by 30, 53, 92 and 152 ps for an edge of 0.05, 0.1, 0.2 and 0.4 ns at
the pin (run 10). The top should drive ``clk`` with an edge of 0.1 ns or less,
or add the difference to its margin.

``rst_n`` must be low for at least 8 ``clk`` cycles with ``clk`` running, and
``apb_rst_n`` for at least 4 ``apb_clk`` cycles with ``apb_clk`` running. Each
domain can be reset alone. A compute reset keeps the coefficient SRAMs'
contents. The release and assertion latencies are in the interface note.

Line fabric
-----------

Every step exchanges one beat per enabled line pair in each direction, in
pair order. With delay 1, our step ``n+1`` needs the partner's step ``n``
outputs. Both instances offer their first beat 24 cycles after their step
starts. Our step stays at 39 cycles when the partner's last beat of the step
reaches ``wave_in`` within 5 cycles of our own first beat. With both pairs
enabled the second beat leaves one cycle after the first, so the fabric
latency from one instance's ``wave_out`` to the other's ``wave_in`` must be at
most 4 cycles (34 ns), or 5 cycles with one pair. Each further cycle of
latency lengthens every step by one cycle, and with a delay of 2 or more the
latency is hidden.

The partner may run ahead. ``wave_in_ready`` holds it back before it can
overwrite a ring slot that a pending read needs, so the fabric must hold a
beat that is not taken. A delay may be raised only while the solver is halted
(interface note, review finding V-1).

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

The budgets count from the mean clock arrival at the macro's registers. Every
output leaves from a register. The gate inputs and the wave data are captured
in registers at the macro edge. ``wave_in_valid`` and ``wave_out_ready`` act
in the cycle they arrive, and ``wave_in_valid`` is the macro's worst setup
path (+0.389 ns of slack at slow with the 4.3 ns budget, run 18).

The timing models leave out the macro's own 5 % on-chip variation, which the
model writer sets aside. The top's derates apply to the models' delay arcs but
not to their setup and hold values, so against the block timed with its
derates the models ask for less setup and hold at the inputs. The top must
hold these figures as margin on the paths into the macro, or time the chip
flat (worst case per group, run 17's views, in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``apb_*``
     - 85
     - 85
     - 36
     - 36
   * - ``wave_*``
     - 227
     - 140
     - 96
     - 61
   * - ``gate_*``
     - 138
     - 138
     - 59
     - 59
   * - ``scan_*``
     - 129
     - 129
     - 56
     - 56
   * - ``rst_n``
     - 95
     - 95
     - 44
     - 44

Clock-to-output needs no such margin, because the top's 5 % late derate on the
models' arcs comes within 1.5 ps of the block's derated arrival at both
corners.

Hand-off views
--------------

``make views`` writes every view from the signed-off database into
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

The abstract and the two timing models are also committed in ``views/``, and
sign-off holds them equal to the ones rebuilt from a clean checkout (its
``rebuilt`` check, Liberty figures within 1 %). The models are written from
the functional constraints with ``set_driving_cell`` turned off, since the
writer would otherwise count the clock port's driver into every arc and the
top would count its own driver a second time.

``make views-check`` (``scripts/check_views.tcl`` and
``scripts/check_views.py``) holds the views to each other and to the layout:
the LEF's size, pins, layers and edges against the routed database, the
Liberty's and the netlist's pins against the LEF's, and setup, hold,
clock-to-output and the clock tree paths of each port group against the
block's own timing at the same corner, within 2 ps. ``make views-check-fault``
shows it failing on a LEF pin moved to another layer and on a fast model that
is the slow one renamed. On run 17 the models reproduced the block within
1.4 ps with the derates set aside. The differences that the check
found are the missing on-chip variation above, the ideal clock edge, and
these:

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
     - 602, 601, 602, 601, 602, 601, 602
     - ``scan_in[0:6]``, ``scan_out[0:6]``
   * - 7
     - ``apb_clk``
     - 95
     - ``scan_in[7]``, ``scan_out[7]``

No chain mixes the clocks, and none ends on a synchronizer's first stage.
Shift runs with ``scan_mode`` = 1 and ``scan_en`` = 1, both clocks at 40 ns
(mode ``shift``, ``constraints/shift.sdc``): the longest chain takes
602 cycles to load. With ``scan_mode`` = 1 both resets come
straight from their ports, and every SRAM's ``A_MEN`` is held low while
``scan_en`` is high, so shift never touches the arrays. The shift-mode slack at
sign-off was +24.79 ns for setup at slow and +0.073 ns for hold at fast (run 18). ``make scan-flush`` shifts a
pattern through every chain of the final netlist and compares it at the
outputs, and ``make scan-flush-fault`` shows it failing on a chain with one
scan input left open. No ATPG patterns were generated, and the capture cycle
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

The pattern takes 182,475 ``clk`` cycles (77,642 ``apb_clk``
cycles, about 1.55 ms), four fifths of it in the 8,200 coefficient writes. A
tester applies it as the bench does: every APB access in order, each ended on
``apb_pready``, the gate value of each step strobed between step starts that
are 200 ``clk`` cycles apart, the inbound beats in order, each held until
``wave_in_ready`` takes it, ``wave_out_ready`` held high, and every probe word,
outbound beat and final register compared in order. The clocks are
asynchronous, so the tester must wait on the handshakes rather than compare
fixed cycles. The pattern targets cells stuck at 0 or 1. Address decoder,
coupling, retention and write-mask faults are not targeted, the bit positions
are logical, and the pattern was not converted to a tester format.

Known weaknesses
----------------

- The timing models leave out the macro's on-chip variation (table above).
- Raising a delay during a run with the partner at the ring bound reads
  overwritten slots (review finding V-1). The interface note forbids it.
- The IR figure rests on the assumed 75.6 um TopMetal2 grid.
- Fill is the chip's, and its coupling is not in the macro's timing.
- Ring bits 36 to 63 are not tested by the production pattern.
