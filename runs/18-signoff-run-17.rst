Run 18: sign-off of run 17's layout
===================================

``signoff run signoff/huahine_sss.toml -D variant=r14 --out
build/signoff/r14 -j 6`` on run 17's layout, commit 2f3f8f1 with this
layout's views in ``views/``. The run took 17 minutes::

   PASS  slack        42 of 42 items passed, 107 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  lvs          10 of 10 items passed, 513 s
   PASS  mutants      2 of 2 items passed, 917 s
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS huahine_sss: 32 passed; not applicable: frozen, levels

The outline goal (``die_area_um2`` 2,479,305 um2) passed. The figures that
moved against run 11 were recorded first with ``--record`` on the checks that
give them (``build/signoff/r14-record``), and ``runs/signoff.csv`` holds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (run 10's layout)
     - Run 18 (run 17's layout)
   * - Setup, func, slow / typical / fast
     - +0.542 / +1.825 / +2.573 ns
     - +0.389 / +1.743 / +2.534 ns
   * - Hold, func, slow / typical / fast
     - +0.111 / +0.057 / +0.006 ns
     - +0.273 / +0.138 / +0.073 ns
   * - Shift, setup slow / hold fast
     - +24.43 / +0.065 ns
     - +24.79 / +0.073 ns
   * - Hold into the SRAM inputs, fast
     - +0.006 ns (ring ``A_DIN[11]``)
     - +0.098 ns
   * - APB crossing, slack against 8.51 ns
     - +0.548 ns
     - +0.613 ns
   * - Clock skew, port skew (sign-off)
     - 0.503, 0.279 ns
     - 0.446, 0.277 ns
   * - Cell area, placed cells
     - 664,087 um2, 40,622
     - 648,131 um2, 39,597
   * - Power on the workload
     - 15.37 mW
     - 15.03 mW
   * - Static IR drop
     - 0.052 %
     - 0.063 % (0.76 mV)
   * - Coverage, lines / branches
     - 100 / 99.5 %
     - 100 / 100 %
   * - Mutants, all modules / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 19 of 20

Margins against the flow's estimate
-----------------------------------

The flow repaired hold to +0.1 ns on global-route parasitics with the fitted
values. Sign-off found +0.098 ns at the SRAM inputs and +0.073 ns at the
worst endpoint (``apb_paddr[4]`` into the crossing's request register), so
the flow's margin at the SRAM inputs is now the margin that sign-off sees,
against +0.15 ns read as +0.006 ns in run 10. The APB crossing, repaired to
the 8.11 ns flow bound with a 0.1 ns margin, kept 0.613 ns of the 8.51 ns.
No timing ECO was needed, so ``make eco`` is not part of this layout.

Worst paths by class
--------------------

``make worst-paths WORST_SIGNOFF=build/signoff/r14`` reproduced every worst
slack of the run and sorted the paths. Worst slack of each class, with the
number of endpoints below the margin (1 ns for setup, 0.1 ns for hold):

.. list-table::
   :header-rows: 1

   * - Class
     - func setup, slow
     - func hold, fast
     - Budget or bound
   * - ``clk`` register to register
     - 1.601 (0)
     - 0.089 (25)
     -
   * - ``apb_clk`` register to register
     - 17.367 (0)
     - 0.105 (0)
     -
   * - SRAM read to capture
     - 0.665 (293)
     - 2.239 (0)
     -
   * - Into the SRAM inputs
     - 5.050 (0)
     - 0.098 (1)
     -
   * - Stall register to clock-gate enables
     - 3.113 (0)
     - 0.294 (0)
     -
   * - ``apb_*`` in / out
     - 8.913 / 10.136 (0)
     - 0.073 (4) / 0.110 (0)
     - 9.0 ns
   * - ``wave_*`` in / out
     - 0.389 (5) / 3.018 (0)
     - 0.111 / 0.178 (0)
     - 4.3 ns
   * - ``gate_*`` in
     - 3.108 (0)
     - 0.078 (1)
     - 3.4 ns
   * - ``probe_*`` out
     - 2.965 (0)
     - 0.147 (0)
     - 3.8 ns
   * - ``apb_clk`` to ``clk`` / back
     - 0.613 (14) / 7.344 (0)
     - not timed (false path for hold)
     - 8.51 ns

The three worst paths of every class in both modes are in
``runs/18-worst-paths.txt``. What they show:

- The worst setup path of the macro is ``wave_in_valid`` into
  ``u_ring.accept_lead_q[9]`` (+0.389 ns), through the accept logic and a
  chain of buffers. The input is not registered at the edge, as the
  interface note now says.
- The SRAM read stage has 293 of its 328 capture endpoints within 1 ns, the
  worst at the ring SRAM's ``A_DOUT[2]`` (+0.665 ns).
- The stall register reaches its worst clock-gate enable, the probe's capture
  gate, with 3.113 ns to spare.
- Hold is thinnest at the APB address inputs (+0.073 ns), ``gate_in``
  (+0.078 ns) and inside the compute domain (+0.089 ns, 25 endpoints below
  0.1 ns).

Stricter antenna check
----------------------

The first ``make antenna`` on this GDS failed with ``ANTENNA ERROR: klayout
wrote no report``: KLayout resolved the relative report path against the
layout's folder. The script now passes absolute paths (commit d8e8aa1), and
``make antenna-fault`` still fails as it must on its fault layout. The
second run passed::

   ANTENNA PASS: 30 markers at 6 gates, 0 markers at 0 gates more than 10 % over the deck's limit, worst ratio 207.2

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Ratio
   * - ``u_coef_store.u_sram_w0_d1.u_macro``, ``A_DIN[49]``
     - ``net14433``, driven by ``place14433``
     - 207.2
   * - ``u_ring.u_sram.u_macro``, ``A_DIN[25]``
     - ``net16073``, driven by ``hold16073``
     - 200.3
   * - ``hold16251``, pin A
     - ``wave_in_wave1[5]``, from the port
     - 200.1

Two markers of this layout sit at SRAM inputs, both within the 220 that may
stand, so no diode was added. The rules that mark them are Ant.b on Metal3
and every layer above, with the same cumulative ratio.

Not checked here: the typical corner in the worst-path report.
