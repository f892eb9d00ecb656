Run 14: stricter antenna deck and worst paths by class on run 10
================================================================

Two reports on the layout of run 10 and its sign-off run 11, as they stand.
Nothing was rebuilt. The antenna check reads the GDS with a stricter copy of
the kit's antenna deck, and the path report sorts run 11's timing into classes
that follow the plan's risks.

Antenna check on the GDS
------------------------

The kit's ``antenna.drc`` marks a gate as protected when any diffusion joins
its net through the whole stack, and then holds it to the limits with a diode
(Ant.e, 20,000). A driver that only a higher metal reaches therefore covers
the lower metal that was charged before it joined. ``make antenna`` writes a
copy of the deck into its output folder at run time, with the three ``sed``
edits that ``signoff help closing`` gives, and checks that each edit took. In
the copy a diffusion counts on a layer only if that layer or a lower one joins
it to the gate, and every gate is held to the limits without a diode (Ant.b
200 on metal, Ant.d 20 on vias).

The ratio of a marker is the deck's own cumulative value, which KLayout stores
on the marker (``m1_ratio`` for Ant.b_Metal1, ``sum_m1_m4`` for Ant.b_Metal4,
``sum_v1_v2`` for Ant.d_Via2 and so on). A marker fails when its ratio is more
than 10 % above the deck's limit, which is 220 on metal and 22 on vias. A
marker of a rule that stores no ratio (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i) or
of a rule with a diode fails outright, and so does a deck that does not run to
its last rule. The instance, pin and net of each marker come from
``6_final.odb``: the instance whose outline holds the marker, and its input pin
with the nearest shapes. Inside an SRAM that names the nearest pin, not a
traced one.

::

   make antenna

read ``build/flow/results/ihp-sg13g2/huahine_sss/base/6_final.gds`` and
``6_final.odb`` of run 10 and took 7.5 minutes (KLayout 0.30.8, three
threads allowed, one core busy most of the time)::

   STANDS Ant.b_Metal4 200.1, Ant.b_Metal5 200.1, Ant.b_TopMetal1 200.1, Ant.b_TopMetal2 200.1  at (470.35, 749.59) in sg13g2_buf_2, place13698 (sg13g2_buf_2) pin A, net net17337 driven by hold17337/X
   STANDS Ant.b_Metal5 200.1, Ant.b_TopMetal1 200.1, Ant.b_TopMetal2 200.1  at (1823.72, 484.86) in sg13g2_dlygate4sd3_1, hold17193 (sg13g2_dlygate4sd3_1) pin A, net wave_in_wave1[3] driven by port wave_in_wave1[3]
   ANTENNA PASS: 14 markers at 4 gates, 0 markers at 0 gates more than 10 % over the deck's limit, worst ratio 200.1

Every marker of run 10 is listed below. Each cell has two gates (its NMOS and
PMOS), which carry the same ratio.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin and net
     - Driver
     - Rules
     - Ratio
     - Gates at (um)
   * - ``place13698`` (``sg13g2_buf_2``)
     - A, ``net17337``
     - ``hold17337/X``
     - Ant.b Metal4, Metal5, TopMetal1, TopMetal2
     - 200.07
     - (470.35, 749.59), (470.35, 751.21)
   * - ``hold17193`` (``sg13g2_dlygate4sd3_1``)
     - A, ``wave_in_wave1[3]``
     - input port
     - Ant.b Metal5, TopMetal1, TopMetal2
     - 200.05
     - (1823.73, 484.86), (1823.73, 486.82)

Both nets are about 0.03 % over the deck's limit and stand within the 220 that is
allowed. The kit's own deck, run once by hand on the same GDS for comparison,
marks only the gates of ``hold17193`` (six markers at 200.05). The stricter
copy adds ``place13698``, whose driver joins its net only on Metal5 or above.

No marker lies at an SRAM, neither at an SRAM input nor at a gate that an SRAM
output drives, so the figure before the SRAM diodes is zero. The kit's SRAM
LEF, which the flow reads, carries antenna values (``ANTENNAGATEAREA 0.20085``
on ``A_DIN[11]``, ``ANTENNADIFFAREA`` on every ``A_DOUT`` pin), so the router's
own check and repair saw these nets. Run 10 holds 25 ``sg13g2_antennanp``
diodes from that repair. The diodes beside every SRAM pin that run 16 added
before global routing were therefore dropped again (run 16 record). The check does see a fault at an SRAM edge, as the
fault layout below shows.

``make antenna-fault`` builds a small GDS at run time from the kit's cell and
SRAM layouts and must see the check end with status 1 (markers over the
limit), not 2 (a check that could not run). It took 24 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Drawn
     - Ratio
     - Result
   * - ``case_plate``
     - ``sg13g2_inv_1``, 20 x 10 um Metal2 plate on A
     - 830.3
     - over
   * - ``case_small_plate``
     - the same with a 5 x 10 um plate
     - 209.9
     - stands
   * - ``case_diode``
     - 20 x 10 um plate with an ``sg13g2_antennanp`` joined on Metal2
     - no marker
     - protected
   * - ``case_diode_above``
     - the same with the diode joined through Metal3
     - 830.3
     - over (the kit's deck: no marker)
   * - ``case_sram_input``
     - 10 x 10 um Metal2 plate on the SRAM's ``A_DIN[11]``
     - 510.6
     - over, at the input gate 5 um inside the macro

The check also ended with status 2 and ``ANTENNA ERROR`` for a missing GDS, an
unknown top cell, and a deck whose diode line did not match the edit.

Worst paths by class
--------------------

``make worst-paths`` opens one OpenROAD session for each mode and corner on
run 11's ``layout/final.odb`` and ``parasitics/CORNER.spef``. It reads the
Liberty files that run 11's own ``sta.tcl`` lists for that mode and corner,
sets the timer's hierarchy divider to the SPEF's (``|``), and sources
``constraints/MODE.sdc`` from the project root after ``set ::clock_tree_built
1``. Clocks are propagated, with on-chip variation, recovery and removal and
gated-clock checks, and the SPEF is read again after the SDC, as sign-off
does. Setup is reported at slow and hold at fast.

::

   make worst-paths

took 1.6 minutes. Each session first compares its worst setup and hold slack
with run 11's ``report.json`` and fails on a difference over 0.5 ps. All eight
figures agreed at the first attempt:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, slow
     - 0.5422
     - 0.1110
   * - func, fast
     - 2.5735
     - 0.0062
   * - shift, slow
     - 24.4328
     - 0.2566
   * - shift, fast
     - 27.6904
     - 0.0651

With the fast SPEF in place of the slow one, the same session read 0.6529 and
0.0220 ns and failed (``NOT REPRODUCED``). A port group that matches no port
and a stall pattern that matches no register also failed.

Worst slack of each class, with the number of endpoints below the margin (1.0
ns for setup, 0.1 ns for hold) in parentheses. Port classes are timed against
the SDC's port delay, and the crossings against their maximum delay.

.. list-table::
   :header-rows: 1

   * - Class
     - func setup, slow
     - func hold, fast
     - shift setup, slow
     - shift hold, fast
     - Bound in func (ns)
   * - ``clk`` register to register
     - 1.575 (0)
     - 0.084 (2)
     - 33.065 (0)
     - 0.084 (2)
     -
   * - ``apb_clk`` register to register
     - 17.160 (0)
     - 0.166 (0)
     - 37.160 (0)
     - 0.166 (0)
     -
   * - SRAM read to capture
     - 0.821 (311)
     - 2.152 (0)
     - 32.311 (0)
     - 2.152 (0)
     -
   * - SRAM inputs
     - 4.122 (0)
     - 0.006 (12)
     - not reported
     - not reported
     -
   * - Stall register to clock-gate enables
     - 2.711 (0)
     - 0.296 (0)
     - 34.201 (0)
     - 0.296 (0)
     -
   * - ``apb_*`` in
     - 8.719 (0)
     - 0.270 (0)
     - 26.923 (0)
     - 0.270 (0)
     - 9.0
   * - ``apb_*`` out
     - 9.541 (0)
     - 0.121 (0)
     - 28.541 (0)
     - 0.121 (0)
     - 9.0
   * - ``wave_*`` in
     - 0.542 (4)
     - 0.166 (0)
     - 26.332 (0)
     - 0.166 (0)
     - 4.3
   * - ``wave_*`` out
     - 2.715 (0)
     - 0.148 (0)
     - 28.505 (0)
     - 0.148 (0)
     - 4.3
   * - ``gate_*`` in
     - 3.089 (0)
     - 0.069 (2)
     - 27.979 (0)
     - 0.069 (2)
     - 3.4
   * - ``probe_*`` out
     - 2.951 (0)
     - 0.273 (0)
     - 28.241 (0)
     - 0.273 (0)
     - 3.8
   * - ``scan_*`` in
     - 4.643 (0)
     - 0.065 (1)
     - 28.261 (0)
     - 0.065 (1)
     - 2.128
   * - ``scan_*`` out
     - 4.587 (0)
     - 0.195 (0)
     - 28.205 (0)
     - 0.195 (0)
     - 2.128
   * - ``rst_n`` in
     - 5.151 (0)
     - 0.088 (1)
     - 24.433 (0)
     - 0.088 (1)
     - 2.128
   * - ``apb_clk`` to ``clk``
     - 0.548 (11)
     - not reported
     - 32.038 (0)
     - not reported
     - 8.51
   * - ``clk`` to ``apb_clk``
     - 7.183 (0)
     - not reported
     - 38.673 (0)
     - not reported
     - 8.51

The worst path of every session lies in one of the classes. What the report
shows:

- The worst setup path of the macro is a port path. ``wave_in_valid`` reaches
  ``u_ring.accept_lead_q[3]`` through 23 cells at 0.542 ns of slack.
  Ten of them are ``sg13g2_buf_1``, nine in one chain of ``rebuffer`` cells,
  with 1.12 ns together. The input is not registered at the macro edge,
  because ``hss_ring`` counts the accepted beat (``accept = wave_in_valid &
  wave_in_ready``) in the same cycle.
- The SRAM read stage holds 311 of its 328 capture endpoints within 1 ns. Its
  worst is 0.821 ns, of which the SRAM's clock-to-output takes 6.787 ns. The
  SRAM's clock pin sees its edge 0.43 ns after the capture register does
  (2.355 against 1.924 ns).
- The stall reaches its worst clock-gate enable, the issue gate
  ``u_coef_store.g_issue[3]``, from ``u_sequencer.stall_q`` through nine
  cells (four of them buffers) with 2.711 ns to spare. The gate's clock arrives at 1.680 ns against 2.337 ns at
  the stall register, so the early gate clock costs 0.66 ns of the cycle. Hold
  at the enables is at least 0.296 ns.
- The APB crossing keeps 0.548 ns of its 8.51 ns bound, from
  ``u_apb_cdc.access_address[2]`` to the clock gate of ``u_regs.g_hold[10]``,
  where one ``sg13g2_o21ai_1`` takes 1.27 ns.
- Hold is thinnest at the ring SRAM's ``A_DIN[11]`` (6 ps, known), at
  ``scan_in[2]`` (65 ps), ``gate_strobe`` (69 ps), between an SRAM capture
  register and a lane's scan input (84 ps) and at ``rst_n`` (88 ps).

Not run or not covered
----------------------

- SRAM inputs are not reported in shift. Every timing check at the SRAM's
  inputs is conditional on ``A_MEN``, which the wrapper holds at 0 while
  ``scan_en`` is 1. The script leaves the class out only where it finds
  ``A_MEN`` constant at 0 on every SRAM, and otherwise fails on an empty
  class. The crossings are not reported for hold, where the SDC sets a false
  path.
- The report covers setup at slow and hold at fast. The typical corner, setup
  at fast and hold at slow enter only through the worst-slack comparison.
  The counts below the margin count endpoints, one path each.
- The antenna check ran here on the GDS of run 10. ``make signoff`` now runs
  it on every final GDS.
- The allowance of 22 on vias is the 10 % of the metal rule applied to the
  via limit. No via marker occurred.
- Neither target runs in ``make test``.
