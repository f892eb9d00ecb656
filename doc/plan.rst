Huahine-SSS plan
================

Huahine-SSS is the switched state-space solver macro of the power-electronics
real-time simulator chip. The chip carries four of them, and each solves one
subsystem of the plant model. Subsystems meet only through transmission-line
delays, so an instance works alone within a step and trades travelling waves
with its partners between steps.

Each step multiplies a 16-entry vector (states, incident waves and held
inputs) by a 16 x 16 coefficient matrix chosen from 32 sets by the switch
state, rounds the 16 sums to 18 bits, and writes them back as next states,
outgoing waves and probe samples. The macro is one flat level,
``huahine_sss``, in IHP SG13G2. It runs the compute clock ``clk`` at 7.69 ns
(130 MHz, release 1.4) and the APB clock ``apb_clk`` at 20 ns, asynchronous
to it. The same layout is also signed off at release 1.3's 8.51 ns. What is seen at
the ports and registers is specified in the interface note (Huahine-SSS
interface), and the Python model in ``model/`` is the reference for every
bit.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``huahine_sss``
     - Top, wiring only
   * - ``hss_apb_slave``
     - APB4 slave in the ``apb_clk`` domain, holds one request and its response
   * - ``hss_apb_cdc``
     - Four-phase level handshake between ``apb_clk`` and ``clk``
   * - ``hss_regs``
     - Configuration and status registers in ``clk``, shadows loaded at each step start
   * - ``hss_sequencer``
     - Step state machine, column and pass counters, step timer, schedules, the stall register and its copies
   * - ``hss_coef_store``
     - Four coefficient SRAMs, their address and write registers, capture registers, deep select
   * - ``hss_state_vector``
     - Front and back buffers (16 x 18 each), column element mux, per-lane element copies, write-back
   * - ``hss_lane`` (x ``LANES``)
     - Element and coefficient registers, ``hss_multiplier``, 40-bit accumulator, ``hss_round``
   * - ``hss_switch_detect``
     - Gate registers, eight threshold comparators, set-index combination
   * - ``hss_ring``
     - Line-history SRAM, inbound capture, incident-wave reads, history-valid bits
   * - ``hss_wave_out``
     - Outbound beat buffer and output register
   * - ``hss_probe``
     - Probe serializer
   * - ``hss_sram_512x64``
     - Wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (BIST tied off, ``A_DLY`` = 1)
   * - ``hss_clock_gate``
     - Wrapper of ``sg13g2_slgcp_1``, test enable on ``scan_en``
   * - ``hss_sync``, ``hss_reset_sync``
     - Two-flop synchronizer and reset synchronizer

Lane count
----------

``LANES`` is the only sizing parameter. The lanes must divide the 16 rows, and
the specification accepts four or eight. A step takes ``16 / LANES`` passes of
16 column cycles plus the loop, so eight lanes give 32 + 7 = 39 cycles (300 ns)
and four give 64 + 7 = 71 cycles.

We chose eight lanes from the first synthesis (run 01). It gave 30,768 cells,
of which 2,320 are buffers and 10 ties, so 28,433 logic cells. The lanes hold
15,888 of the logic cells (55.9 %) and 45.4 % of the cell area. Four lanes
would leave about 22,800 cells, so eight lanes come nearer the planned 30,000
and also give the shorter step. The design has 4,306 flops against the first
estimate of 3,300, mostly configuration shadows and the per-lane element and
stall copies.

Coefficient layout
------------------

At eight lanes a coefficient word is 128 bits, eight coefficients of one
column of one pass. Its address is {set[4:0], pass, column[3:0]}, 1024 words.
Set bit 4 selects the deep pair, so one step reads only two SRAMs. Lane ``k``
takes bits [16k+15:16k] of the word. Wide SRAM 0 holds lanes 0 to 3, wide SRAM
1 holds lanes 4 to 7, and each SRAM word address is {set[3:0], pass,
column[3:0]}.

.. list-table::
   :header-rows: 1

   * - Instance
     - Holds
   * - ``u_coef_store/u_sram_w0_d0``
     - Sets 0 to 15, lanes 0 to 3
   * - ``u_coef_store/u_sram_w1_d0``
     - Sets 0 to 15, lanes 4 to 7
   * - ``u_coef_store/u_sram_w0_d1``
     - Sets 16 to 31, lanes 0 to 3
   * - ``u_coef_store/u_sram_w1_d1``
     - Sets 16 to 31, lanes 4 to 7
   * - ``u_ring/u_sram``
     - Line history, word {slot[7:0], line}, wave0 in [17:0], wave1 in [35:18]

The ring's inbound set count and its read step count are 10 bits wide and
compared modulo 1024, which covers the 256 slots and the largest lead that
``wave_in_ready`` allows. Whether a line end's wave is still zero after a start
is decided by comparing the read step with the delay in force while the step
is below 256, and by a sticky long-run flag after that, so a count that wraps
is never compared with a delay and a raised delay gives zero again until it
is reached.

An APB write carries two coefficients of one word and becomes one masked SRAM
write through ``A_BM``, which costs the compute pipeline one stall cycle.

Pipeline
--------

A column moves through seven register stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ISSUE
     - Address and enables registered next to each SRAM's pins, one copy per SRAM
   * - READ
     - SRAM access; ``A_DOUT`` captured by flops at the pins
   * - XFER
     - Deep select and transport to the lane coefficient register; element from the front buffer to the lane's own copy
   * - MUL
     - Radix-4 Booth partial products and a carry-save tree; two 40-bit rows registered
   * - ACC
     - 3:2 with the accumulator and a 40-bit carry-propagate add; load on column 0
   * - RND
     - Round half to even and saturate
   * - WB
     - Back-buffer write, threshold compare, flag registers, probe and beat capture

Release 1.4 keeps these stages and runs them at 7.69 ns, so a step of 39
cycles takes 39 x 7.69 = 300 ns, which is the step time that release 1.4
sells. The step loop of 7 cycles and the 39 step cycles must not grow,
although the specification's loop limit of 11 would allow four more cycles. A
path that misses 7.69 ns is fixed in its logic or its placement, not with an
added stage.

Each stage has 7.43 ns at slow before the capture setup (see Timing budget).
READ holds the SRAM access alone and is the tightest stage. MUL, ACC and RND
hold the multiplier tree, the 40-bit add and the rounding, one each. When
release 1.3's layout was timed at 7.69 ns (run 40), the twelve worst
register-to-register endpoints were all in ``u_ring``, ``u_regs`` and
``u_apb_cdc``, from +0.544 to +1.024 ns. No lane register was among them, so
every lane stage kept more than 1.0 ns on that layout.

The two carry-save rows are 40 bits wide with the sign carried to bit 39.
Two 34-bit rows whose bit 33 is set both would sum to the product minus
2^34 (x = 66151, c = 24897 is one such pair), so the wider rows are needed
for an exact sum. Above bit 33 of the sum row and bit 34 of the carry row only
the folded sign constant contributes, so those bits are always ones and
zeros. They are rebuilt in the ACC stage rather than registered, which keeps
the RTL's registers equal to the netlist's.

Step loop
---------

The set index of the next step is formed in the ISSUE cycle of its first
column, from the registered flags and the gate register, and has no register
of its own. From the last MUL of a step (edge E) the edges are ACC (E+1),
RND (E+2), WB with the flags (E+3), ISSUE (E+4), the SRAM's input edge (E+5),
READ capture (E+6), XFER (E+7) and the first MUL (E+8). Eight edges make a
39-cycle step at eight lanes, a loop of 7 cycles as the specification counts
it (step cycles minus ``256 / LANES``), against a limit of 11. The
specification would allow four more cycles, but release 1.4 sells the
39-cycle step of 300 ns, so none is spent on transport stages.

Incident waves for step ``n+1`` are read from the ring late in the last pass
of step ``n`` and written into their back-buffer entries before the buffers
swap at the next step's first XFER. Line outputs are rows of the first pass,
so the far instance receives them about 16 cycles before our step ends at
eight lanes (about 47 at four).

Stall
-----

The next stall is computed one cycle ahead from four sources: the step timer,
the outbound beat buffer that cannot take the next step's beats, an incident
wave whose set has not arrived, and a pending APB coefficient write. It is
registered once in about sixteen identical copies (one per lane, one per SRAM,
and one each for the state vector, sequencer and ring read). The copies are
kept apart through synthesis, and each drives only the enables and clock-gate
enables near it, so the stall reaches every pipeline register and gate enable
in the cycle after the stall register.

The stall freezes the compute pipeline only: the column and pass counters,
every register from ISSUE to WB, and SRAM reads. The read issued before a
stall is captured once, and no read is issued at the edge that ends a stall
cycle. Everything that can end a stall keeps running through it: the step
timer, the outbound output register and its drain, inbound capture and ring
writes, gate capture, the registers and their clock crossing, the probe
serializer and APB coefficient writes.

A coefficient write comes from a write register (address, data, mask) loaded
from the registers before its stall cycle. A registered select in front of the
SRAM pins gives ``A_MEN`` = 1, ``A_WEN`` = 1 and ``A_REN`` = 0 in that cycle,
which leaves ``A_DOUT`` unchanged, while the ISSUE register keeps the pending
read address.

Clocking and reset
------------------

``clk`` enters at the centre of the north edge. The tree serves every flop
behind the clock gates and the five SRAM clock pins, with the kit's fanout
limit of 8. Over every flop and SRAM clock pin, insertion delay must stay
within 2.7 ns and skew within 0.6 ns at the slow and fast corners, because
the top balances the four solvers and the line fabric against that figure.
Clock pin slew must stay within 150 ps at typical.

From release 1.4 on, the SRAM clock pins are clocked ahead of the registers
by the lead set in the clock tree below. The lead is there for the SRAM read
stage (see Timing budget), and the skew limit bounds it. SRAM input hold is
still met with delay cells from the flow's hold repair, and the lead only
adds to its margin. A lead large enough to pay the address hold (0.43 ns)
plus the flop spread would break the 0.6 ns skew limit.

Every register stage sits behind an ``hss_clock_gate`` whose enable is the
stage's valid bit with the stall masked out (``xfer_valid & ~stall`` in a
lane), and whose test enable is ``scan_en``.

Clock tree
~~~~~~~~~~

From release 1.3 on, the project builds the tree below each clock gate
itself (``flow/scripts/clock_tree.tcl``, before the tree builder), and the
tree builder only joins the clock ports to the gates. Release 1.2's tree
took 7.96 mW of 16.04 mW on the workload, because the builder picked
``sg13g2_buf_16`` for every cell, gave each gated net an H-tree of its own
and padded the free branches with full-rate delay buffers (runs 34 and 35).

- Every flop clock pin sits four cells below the trunk: a head, a root
  buffer beside it, a group buffer and a leaf buffer, with the pads
  described below between head and root where a head is early. The head is
  the clock gate. Flops on a clock port's own net are gathered into groups
  of at most 64 sinks within 600 um of half perimeter, and each group gets an
  ``sg13g2_buf_1`` head, whose output stage equals the gate's. Equal depth
  balances gated and free branches without delay buffers.
- Each SRAM clock pin has a head to itself, an ``sg13g2_buf_1`` on the
  port's net beside the pin that drives the pin directly. This branch is
  three cells shorter than a register's, so the SRAM starts early and its
  pads set how far it leads.
- Each gate is moved to the centroid of its sinks before the tree is built,
  so that the gated net, which switches only when enabled, carries the
  distance.
- Leaves take at most eight sinks, the Liberty fanout limit, within 250 um of
  half perimeter. Groups take at most eight leaves, and one root buffer drives
  at most eight groups, so a head can serve 512 sinks. The script stops on a
  larger net.
- Each buffer is the smallest that keeps its output slew within 80 ps at
  typical for its pins and estimated wire: ``buf_1`` up to 17 fF, ``buf_2``
  35 fF, ``buf_4`` 62 fF, ``buf_8`` 130 fF and ``buf_16`` 260 fF. Stages
  then switch at about the same slew and delay, and the clock pins keep a
  margin to sign-off's 150 ps for the routed wiring. Buffers are sized again
  after legalization.
- The trunk is ``sg13g2_buf_8`` throughout, with at most eight heads a leaf
  within 150 um and a buffer every 300 um, about 90 to 120 fF a stage. Level
  balancing and dummy loads are off, because the heads' subtrees have equal
  depth.
- Equal depth does not give equal delay. A small net's light stages switch
  faster than a large net's loaded ones, and the trunk reaches the heads at
  different times. After the trunk is built, the timer gives each head's
  mean sink arrival at slow on placement parasitics, and each register head
  that is early against the latest register head of its clock gets a chain
  of ``sg13g2_buf_1`` (0.11 ns each) between itself and its root buffer, one
  for each whole pad delay of the difference. A gate's pads are on its gated
  side, so they switch only when it is enabled. On release 1.3's placement
  this took the skew at global route from 0.598 to 0.298 ns at slow for 253
  pads and 0.1 mW (run 37).
- An SRAM head is padded between itself and its pin to the latest register
  head less 0.2 ns. Because only whole pads are added, the SRAM pin ends 0.2
  to 0.31 ns ahead of the latest register head at placement. The register
  heads end within one pad below the latest, so an SRAM leads the head of its
  capture flops by 0.09 to 0.31 ns there. Routing changes both ends: on the
  first 1.4 layout the earliest SRAM pin came at 1.626 ns and the latest
  register pin at 2.102 ns at slow (clock report, run 41), while the worst
  read path at sign-off had its SRAM clocked at 1.813 ns and its capture flop
  at 1.822 ns, a lead of only 0.01 ns over its own capture flops. The SRAM
  heads are on the free clock, and their pads switch in every cycle.
- Skew is counted over flops and SRAM pins together, and an SRAM pin adds
  to it only where it falls below the earliest register. The skew is then
  the larger of the registers' spread (0.294 ns at slow in run 38) and the
  lead plus the distance of the latest register pin above the latest head's
  mean arrival. With the full 0.31 ns of lead, that distance must stay
  within 0.29 ns. For this reason the lead is not raised to help hold. The
  routed SRAM pins gave 0.476 ns of skew at slow and 0.196 ns at
  fast on the first 1.4 layout, with the earliest pin an SRAM's (run 41), so
  the clock report on each layout, not this estimate, holds the limit.
- The clock nets keep the default rule and the router's layers. A
  non-default rule stops repair after the tree (ODB-0445), and Metal2 to
  Metal5 differ little in capacitance.

A register that the builder could not cluster was wired to a far branch in
release 1.1 (a clock pin at 154 ps). In this tree the builder never sees a
register, so every register clock pin is driven by a leaf within 250 um and
every SRAM clock pin by its head or last pad beside the pin.

Each domain has its own reset synchronizer. The compute reset is synchronized
on assertion as well as release, so registers that drive SRAM pins change only
on timed edges and a reset in mid-run never disturbs a stored coefficient. In
scan mode each synchronizer passes its raw port reset. The APB side crosses to
the compute side through a four-phase level handshake whose request hold
registers have no reset, and neither side performs an access twice after a
reset of the other.

Scan
----

Every flop is a scan flop. Eight chains are stitched by placement, chains 0 to
6 on ``clk`` and chain 7 on ``apb_clk``, so no chain mixes clocks, and no chain
ends on a synchronizer's first stage. ``A_MEN`` of every SRAM is held low while
``scan_en`` is high. Mode ``shift`` runs both clocks at 40 ns with
``scan_en`` = ``scan_mode`` = 1.

Floorplan
---------

.. code-block:: text

    north:  gate_in[7:0]  clk rst_n gate_strobe  gate_in[15:8]
   +--------------------------------------------------------------+
   | C2 coef W0 D1 (pins down)      gap     C3 coef W1 D1 (pins down)|
   |   capture registers                      capture registers     |
   | APB slave, CDC,  |  lanes 0-3  | state vector | R ring SRAM    |
   | registers, scan  |  lanes 4-7  | switch detect| wave in/out    | east
   | (west)           |             | sequencer    | probe          |
   |   capture registers                      capture registers     |
   | C0 coef W0 D0 (pins up, MX)    gap     C1 coef W1 D0 (pins up, MX)|
   +--------------------------------------------------------------+

Starting utilization is (synthesized standard-cell area with scan flops plus
macro area) / core area. The outline was fixed at RTL freeze (commit
27a2116) from the synthesis of that RTL, and the flow's settings now give the
die and core as fixed values (``DIE_AREA`` and ``CORE_AREA``), so a later
synthesis cannot move them. The floorplan and scan target check
(``scripts/check_targets.tcl``) computes the starting utilization of the
synthesized netlist against the fixed core in every run and fails outside
53 +- 1 %. The derivation, from the floorplan log of run 10:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, scan flops swapped, tie cells counted per load
     - 526,954 um2
   * - Five SRAMs, 784.48 x 191.34 um each
     - 750,512 um2
   * - Core at 53 %
     - 2,410,313 um2
   * - Core, width x height
     - 1908.96 x 1262.52 um (334 rows), 2,410,100 um2
   * - Die, width x height
     - 1929.12 x 1285.20 um, 2.479 mm2
   * - Starting utilization, aspect ratio
     - 53.00 %, 1.501

The die height is solved from (1.5 h - 2 m_x) (h - 2 m_y) = core area, with
margins of 21 sites (10.08 um) in x and three rows (11.34 um) in y, and the
core is then rounded to whole rows and sites. Two macros and four 40 um halos
take 1,728.96 um of the core's width, which leaves a centre gap of 180 um for
the clock and gate pins. The middle band between the SRAM rows is about
800 um high, against 271.3 um for the ring SRAM with its halos. Run 01 sized
the core from the first synthesis at 1905.60 um wide; the RTL change of the
lane's sum rows added 0.5 % of cell area.

The coefficient SRAMs stand in two rows against the north and south core
edges with their pins facing the core, the south row mirrored (MX) because
every signal pin lies on the macro's bottom edge. Each has a 40 um halo. The
centre gap between the two macros of a row lets the clock and gate pins in.
The ring SRAM sits in the east of the middle band, near the wave pins, with its
pins facing the stream logic. The lanes sit between the rows, west of the
ring, so the element copies and stall copies reach them in a short distance.
Soft blockages keep logic out of the SRAM channels except the capture and
address registers.

In the signed-off layouts (runs 10 and 17) the placer puts the lanes in a band along
the northern SRAM row and the registers, APB logic and state vector in the
south, between the southern capture registers. The pins stand on the edges
that the plan gives them. From release 1.1 on, the flow places every signal
pin where the release before has it, since a new netlist let the pin placer
move 178 pins (run 25). ``flow/scripts/pins.tcl`` reads the frozen check's
start file, which for release 1.4 is taken from release 1.3's routed DEF
(run 38). The outline, the pins and their order have not changed since
release 1.0.

Release 1.4 keeps that outline and those pins, so two long distances of
release 1.3's layout stay in paths that are tight at 7.69 ns (run 40, on the
layout of run 38):

- ``wave_in_valid`` enters on the east edge at x = 1874 um, while the ring's
  accept counters (``u_ring.accept_lead_q``) were placed at x = 777 to
  837 um. The input acts in the cycle it arrives, so the whole distance is in
  its path, and release 1.4 leaves it only a select at the end (see Timing
  budget).
- The clock gates of the held-input registers (``u_regs.g_hold``) follow
  their registers to the state vector, at x = 1281 um. A register write
  enable starts from the APB crossing registers in the west
  (``u_apb_cdc.access_address`` at x = 371 um) and passes the register
  decode, so it crosses about 900 um, which took 1.2 ns of wire buffers.

Over the SRAMs only Metal5 and TopMetal1 are free for signals, and a
TopMetal1 wire takes two of its 2.28 um tracks. Global routing therefore gets
half of TopMetal1 over each SRAM, so that nets between the south-east
coefficient SRAM and the lanes cross the ring SRAM at no more than seven wires
between two straps, or go round its west end (run 21).

Spare cells
~~~~~~~~~~~

We place 29 groups of ten spare cells after scan stitching, beside flops of
the lanes (16 groups), coefficient store (4), ring, sequencer and APB slave (3
each). A group holds an inverter, a buffer, NAND2, NOR2, AND-OR, OR-AND-invert,
a 2-input mux, XOR and two scan flops. Gate inputs are tied low and the gates
are ``dont_touch``. The flops are clocked by their region's clock, with reset
tied inactive and scan enable tied low, and stay off the chains.

A metal-only change uses the groups beside the logic that it touches, and
only Metal1 to TopMetal1 and their vias change. Release 1.2's ECO (run 29)
works this way:

- The edit reads release 1.1's ``6_final.odb``, moves the spares' inputs from
  their tie nets to the new nets, connects their outputs, moves the changed
  loads, and destroys the wires of every touched net.
- A scratch session reads the edited DEF, turns every other net's wires and
  minimum-area patches into fixed special wiring, and routes the changed nets
  with Metal2 and Metal3 closed to global routing (long runs there broke the
  antenna rule, and no diode may be added). Held nets named in the first
  pass's violations, whose wires cover a spare output, are routed in a second
  pass.
- The routed wires are loaded into the edited database, which keeps release
  1.1's hierarchy and object order, and written as ``6_1_fill.odb`` of a new
  variant. Sign-off's ``[frozen]`` table keeps the base layers, pins, pin order
  and outline.

Logic that ends at a tight path must sit by it: a spare gate far from its
loads added up to 5.7 ns in run 29. Spare flops are free sinks, gathered with
the free registers of their region, so their clock does not follow the gated
registers beside them. A spare flop that feeds gated registers takes its
clock pin from their leaf buffer where that leaf has fewer than eight loads,
which is a metal-only change and gives it their arrival. Without that, one
such change missed hold at fast by 0.011 ns on run 36's routed layout
before the heads were padded (design review T-2). A spare flop used without reset keeps its
reset tied off.

The incremental global and detailed route on the routed database does not
serve, because the detailed router does not read this flow's routed wires
back in a new session (run 26: DRT-1010, then 277,848 violations). Release
1.1's timing ECO therefore routed every signal net again. From release 1.3
on the flow itself buffers SRAM inputs on long wires at global route
(``flow/scripts/sram_inputs.tcl``) and builds clock leaves near every clock
pin, the two causes of that ECO, so the layout needs no second routing.

The spare flops are free sinks of the clock tree and take about 0.26 mW of
flop power on the workload, plus the clock cells that feed only them (0.45
mW in release 1.2's tree, run 34). A spare clock gate per group with its
enable tied low would stop them, but the timer treats a tie cell's output
as a constant (OpenSTA gives a spare flop's tied ``D`` the logic value 0 on
release 1.2's layout), so the gated clock would stop in timing too. The
spare flops would then be unclocked registers, which ``check_setup``
reports and sign-off's constraint check requires to be clean. We keep the
spare flops on the free clock. Coefficient SRAM reads were counted too: the
workload's 9,600 read cycles equal the lanes' 9,600 enabled cycles (run 34),
so no read is issued that no lane takes, and the SRAM enables stay as they
are.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps cross the SRAMs' Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and ``VDDARRAY!`` joins ``VDD``.
TopMetal1 straps are also the macro's supply pins. Nothing is drawn on
TopMetal2, which carries the chip's grid. Static IR drop must stay within 3 %
per rail, fed where the chip's TopMetal2 straps will cross our TopMetal1 pins.
Signal routing uses Metal2 to TopMetal1.

Decap is sized at ten times the capacitance switched per cycle. The first
sizing, at 15.03 mW, 1.2 V and 117.5 MHz, gave ``P / (V^2 f)`` = 88.6 pF, so
we place 886 pF of ``sg13g2_decap_8`` (35.5 fF) and ``sg13g2_decap_4``
(17.9 fF), values measured in ngspice on the kit's netlists at 1.2 V. The
charge switched per cycle does not depend on the clock rate, because the
power rises in proportion to f. Release 1.3's 11.10 mW at 117.5 MHz gives
65.6 pF, and the same switching at 130 MHz (12.3 mW) gives the same 65.6 pF,
so the 886 pF stays at 13.5 times the switched capacitance. The decap goes
into the sites left after the clock tree and global-route repair, before
detailed routing, so that the router keeps its spacing to the decap's Metal1.
Run 22 placed 27,690 cells, with 19.7 uW of typical leakage, and run 38
placed 27,721.

Timing budget
-------------

Release 1.4 runs ``clk`` at 7.69 ns (130 MHz). With 0.26 ns of setup
uncertainty a stage has 7.69 - 0.26 = 7.43 ns at slow, before the capture
setup and with 5 % early and late derates on cells and nets. Hold has
0.05 ns of uncertainty. The port budgets of the specification are absolute
and do not shrink with the clock. The budgets below were derived from run 40,
which timed release 1.3's routed layout (run 38) at 7.69 ns, and the
results of the first 1.4 layout (run 41) follow them.

The same layout is also signed off at 8.51 ns (117.5 MHz) in a second
sign-off configuration, for a top that keeps release 1.3's rate. There every
bound that follows the compute period, the APB crossing's included, is
8.51 ns, and the port budgets stay as they are.

The SRAM read stage is the tightest. The SRAM's clock-to-output at slow is
about 6.86 ns with derates and the capture flop's setup about 0.33 ns, so
7.43 - 6.86 - 0.33 = 0.24 ns remain to cover any lag of the SRAM clock pin
behind its capture flops. Release 1.3 balanced the SRAM pins with the flops,
and on the worst read path they came late:

.. list-table::
   :header-rows: 1

   * - Worst read path, run 40 (``u_ring.u_sram`` ``A_DOUT[6]`` to ``u_ring.g_wave[0].wave_q[6]``)
     - ns
   * - Period less setup uncertainty
     - 7.430
   * - SRAM clock pin at 2.013 ns, capture flop at 1.739 ns
     - -0.274
   * - Common-path pessimism removed
     - +0.071
   * - Clock-to-output and wire
     - -6.866
   * - Capture setup
     - -0.329
   * - Slack, as reported (rows rounded)
     - +0.031

All 328 read endpoints were within 1 ns of failing. Release 1.4 clocks each
SRAM pin 0.2 to 0.31 ns ahead of the latest register head, which puts it
0.09 to 0.31 ns ahead of its capture flops' head at placement (see Clock
tree). The read stage then gets the 0.24 ns plus that lead, where release 1.3
had the 0.24 ns less a lag. The lead also moves the SRAM's input edge:

- SRAM input setup loses the lead. It had 4.5 ns of margin at 7.69 ns in
  run 40.
- SRAM input hold at fast gains the lead over the registers that launch
  the inputs, because the SRAM captures them earlier. Routed, that lead was
  only 0.04 to 0.06 ns at fast, and the worst SRAM input hold was
  +0.070 ns (run 41), no better than release 1.3's +0.068 ns (run 39). Hold
  repair keeps its delay cells on these inputs.
- The skew over flops and SRAM pins grows by up to the lead beyond the
  registers' own spread and must stay within 0.6 ns (see Clock tree).

The stall register drives every pipeline register enable and clock-gate
enable, and both must settle in the cycle after it. The gate enable is the
tighter of the two. The latch-based gate ``sg13g2_slgcp_1`` sets up ``GATE``
against its own clock pin, which lies above the root, group and leaf buffers
and the pads of its registers, so the gate is clocked well before the stall
register. The pads move the registers later, the stall register among them,
while the gate clock pins stay where the trunk reaches them, so the enable
path loses the pad delay. At global route the pads took the worst enable from
+0.710 to +0.506 ns at 8.51 ns (run 37). At 7.69 ns the worst of
the 81 stall enables in run 40 runs from ``u_sequencer.stall_q`` to a gate of
``u_coef_store.g_issue``:

.. list-table::
   :header-rows: 1

   * - Stall to ``u_coef_store.g_issue[3]`` gate, run 40
     - ns
   * - Period less setup uncertainty
     - 7.430
   * - Stall register at 1.939 ns, gate clock pin at 1.002 ns
     - -0.937
   * - Common-path pessimism removed
     - +0.033
   * - Gate setup at ``GATE``
     - -0.142
   * - Register, buffers and wire (3.724 ns of cells, 0.112 ns of wire)
     - -3.836
   * - Slack
     - +2.548

None of the 81 stall enables had less than 1 ns. On the first 1.4 layout
the same path held +1.714 ns at sign-off (run 41), because placement added
wire buffers and its data part grew by about 1 ns at global route. The
budget therefore depends on the layout as well as the period, and it is
read again on each one.

Port delays count from the mean clock arrival at the registers. An input
captured in a register therefore has the period less its budget and the
setup uncertainty, less the capture setup and the capture flop's offset from
the mean arrival. An output leaving a register has the same, less the launch
flop's offset, its clock-to-output and the wire to the pin. The wave data and
gate inputs are captured in registers at the macro edge, and every output
leaves from a register. APB inputs arrive 9 ns into the 20 ns period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Left at 7.69 ns
     - Worst, run 40
   * - ``wave_*`` in
     - 4.3 ns
     - 3.13 ns
     - -0.570 ns (``wave_in_valid``)
   * - ``wave_*`` out
     - 4.3 ns
     - 3.13 ns
     - +1.557 ns
   * - ``gate_*`` in
     - 3.4 ns
     - 4.03 ns
     - +2.321 ns
   * - ``probe_*`` out
     - 3.8 ns
     - 3.63 ns
     - +2.450 ns
   * - ``apb_*`` in, out (``apb_clk``, 20 ns)
     - 9 ns
     - 10.74 ns
     - +8.815 ns in, +9.987 ns out

The two handshake inputs, ``wave_in_valid`` and ``wave_out_ready``, act in
the cycle they arrive, in the ring's inbound accept and in the output
buffer's free flag, so their paths are longer than a plain capture. In run
40 ``wave_in_valid`` reached ``u_ring.accept_lead_q[9]`` through two buffers
and 22 cells that increment and compare the accept count, after the wire
from the east edge (see Floorplan). The capture flop was clocked 0.277 ns
before the mean arrival and its setup took 0.347 ns, which left
3.13 - 0.277 - 0.347 = 2.506 ns, and the path took 3.076 ns. Release 1.4
computes both outcomes of the cycle's accept count from registers, one with
the beat taken and one without, so that ``wave_in_valid`` only selects
between them (``rtl/hss_ring.sv``). The port also enables the ring's two
entry clock gates, whose clock pins sit about 1.0 ns before the mean
arrival, and on the first 1.4 layout the entry gate of ``u_ring.g_entry[0]``
is the worst ``wave_*`` input at +0.817 ns (run 41). ``wave_out_ready`` reached the output
buffer's clock gate with +0.284 ns in the same run. As a gate enable it loses
the gate's early clock in the same way as the stall.

The APB request and response cross through synchronizers with their data
held until acknowledged, so each crossing path is bounded to one compute
period (7.69 ns) by ``set_max_delay -ignore_clock_latency``. The flow repairs
these paths to 0.4 ns inside the bound, because they read up to 0.36 ns
kinder at global route than at sign-off on run 10's layout. In run 40,
11 endpoints failed the bound:

- Three gates of the held-input registers, the worst at -0.266 ns from
  ``u_apb_cdc.access_address[3]`` to the gate of ``u_regs.g_hold[9]``. The
  path had 7.65 ns of cells. The read-view mux (about 2.0 ns) and the
  zero-delay compare with the error decode (1.2 ns) come before every
  register write enable, and 1.2 ns of wire buffers carry the enable to the
  gate at x = 1281 um.
- Eight bits of ``u_regs.raise_limit``, the worst at -0.043 ns, through a
  chain of four compares that finds the largest enabled delay.

Release 1.4 judges a zero delay on the ``LINE_END`` register that the index
selects, merged with the write data, instead of on the whole read view, and
takes the largest delay as a tree of two levels (``rtl/hss_regs.sv``). The
one-period bound is kept and no path is widened.

Between registers the worst path of run 40 ran from ``u_ring.read_step_q``
to ``u_ring.write_lead_q`` through 6.32 ns of cells and held +0.544 ns. Six
endpoints lay within 1 ns, and all six paths start in ``u_ring`` or
``u_sequencer``. Release 1.4 does not target them, and the flow now
synthesizes and repairs against 7.69 ns, so its repair has to hold them.

The first 1.4 layout (run 41) met every class at slow with the changes
above. Figures are sign-off's worst slacks at 7.69 ns, read by ``make
worst-paths`` one session a corner:

.. list-table::
   :header-rows: 1

   * - Class at slow
     - Run 40 (release 1.3)
     - Run 41 (release 1.4)
   * - ``wave_*`` in
     - -0.570 ns
     - +0.817 ns
   * - ``apb_clk`` to ``clk``
     - -0.266 ns
     - +0.436 ns
   * - SRAM read to capture
     - +0.031 ns
     - +0.360 ns
   * - ``clk`` register to register
     - +0.544 ns
     - +0.344 ns
   * - Stall register to clock-gate enables
     - +2.548 ns
     - +1.714 ns
   * - SRAM inputs
     - +4.522 ns
     - +3.899 ns

The read stage gained 0.33 ns, although the worst read path's SRAM
(``u_coef_store.u_sram_w0_d0``) led its capture flops by only 0.01 ns at
sign-off, against a lag of 0.27 ns at the ring SRAM in run 40. Trimming each
SRAM's pads against its own capture flops, rather than against the latest
register head, is not built. The worst register path of run 41 runs from ``u_sequencer.element_column``
to a lane's element register through seven ``sg13g2_buf_1`` on the way to
the lanes (6.38 ns of cells). The worst crossing path is now a data input of
a held-input register through the read view (+0.436 ns), no longer a write
enable.

Release 1.4's layout (run 45) keeps run 41's placement and clock tree and is
routed again from global routing on, where the antenna repair now counts each
SRAM input's wiring inside the macro (run 44), and every class stays within
60 ps of run 41. Release 1.5's layout (run 47) is built again from synthesis,
and its worst path is in the SRAM read stage. The worst slacks at 7.69 ns by
class, from ``make worst-paths``:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 45 (release 1.4)
     - Run 47 (release 1.5)
   * - ``clk`` register to register, slow
     - +0.286 ns
     - +0.979 ns
   * - SRAM read to capture, slow
     - +0.359 ns
     - +0.325 ns
   * - ``wave_*`` in, slow
     - +0.810 ns
     - +1.021 ns
   * - ``apb_clk`` to ``clk``, slow
     - +0.480 ns
     - +0.506 ns
   * - Stall register to clock-gate enables, slow
     - +1.736 ns
     - +2.172 ns
   * - SRAM inputs, hold at fast
     - +0.054 ns
     - +0.088 ns
