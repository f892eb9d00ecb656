Run 26: ECO on run 25's layout, and its sign-off
================================================

Run 25's routed layout (variant ``base``) missed sign-off's slew limits at
one SRAM data input and one clock pin. This run found how an ECO can be done
on it, and signed off the result (variant ``eco``), at 8 threads.

ECO attempts
------------

1. Edits on the routed database and incremental routing (``make eco`` as it
   stood, with the plain fill taken out and the decap kept): three clock pins
   over 140 ps at typical got a buffer, ``repair_design`` and
   ``repair_timing`` with the extraction added 13 cells, 1.6 pF of decap came
   out beside them, and the nets of changed cells lost their wires. The
   detailed router stopped at once: ``[ERROR DRT-1010] Unsupported
   non-orthogonal wire begin=(201.215, 202.55) end=(200.64, 204.54), layer
   Metal2 on net net86`` and 29 more, all at SRAM pin edges and ports, where
   off-grid pin access is stored with extended points.
2. The same, with the wires of the 1,607 nets that hold extended points also
   removed: the detailed router read the remaining wires and found 277,848
   violations in its first iteration (88,103 Metal2 minimum area, 106,663
   Metal3 shorts). Stopped.
3. Every signal wire removed and the layout routed again in the ECO session,
   without the flow's route-stage repairs: clean after four iterations and
   four antenna rounds, but ``repair_design`` without estimated parasitics
   (EST-0027) had added fanout buffers whose nets reached 1.72 ns of slew in
   the flow's constraints, hold read -0.001 ns in the ECO session, and the
   reroute moved SRAM input slews (ring SRAM ``A_DIN[4]`` 0.61 ns). Not
   signed off.
4. The ECO of commit 656fbd3: buffers only at
   clock pins over 140 ps at typical and SRAM inputs over 85 % of 0.5952 ns at
   slow (3 and 33 pins), fill, decap and wires out, written as the variant's
   ``4_cts.odb``, and the flow's own route stage run on it. Sign-off's
   ``clocks`` then passed, but ``electrical`` failed at ring SRAM
   ``A_DIN[26]`` (0.5992 of 0.5952 ns), which read 0.491 ns before. Compared
   pin by pin, routing again had moved SRAM input slews by up to +0.25 ns
   (``u_sram_w1_d1`` ``A_DIN[36]`` 0.316 to 0.568 ns).
5. Commit fbc8c0f: every SRAM input over half its limit gets a buffer, one per
   net and SRAM at the pins' centre. This is the layout of release 1.1.

The ECO of commit fbc8c0f
-------------------------

::

   ECO: SRAM input limit 0.5952 ns, clock pin limit 0.1400 ns
   ECO: clock pin u_switch_detect.gate_in_port[11]$_DFF_P_/CLK at 189.2 ps (limit 140.0 ps) gets a buffer
   ECO: 187 buffers

187 ``sg13g2_buf_4``: 3 at clock pins and 184 at SRAM inputs, legalized with
every other cell locked (largest move 80.5 um). The flow's route stage:
global routing with its repairs (7 slew and 4 fanout violations mended, 4
hold buffers), decap again (21,978 ``sg13g2_decap_8`` and 5,909
``sg13g2_decap_4``, 886.0 pF, 19.7 uW typical leakage from Liberty),
detailed routing 733 s with 8,811, 1,676, 1,243, 29, 0 violations
(iterations 0 to 4), the route stage 19 min 12 s with its antenna rounds, no
antenna left. The session reads 189 ps at that clock pin with the flow's
repair constraints, where sign-off read 154 ps, so two pins that sign-off
passed got a buffer too.

Sign-off
--------

``signoff run signoff/huahine_sss.toml --out build/signoff/full -j 8
--record`` on commit fbc8c0f with the views of this layout in the working
tree (committed next as f757886), 37 minutes::

   PASS  frozen       3 of 3 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 99 s
   PASS  clocks       16 of 16 items passed, 156 s
   PASS  slack        42 of 42 items passed, 100 s
   PASS  lvs          10 of 10 items passed, 611 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  faults       5 of 5 items passed, 93 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS huahine_sss: 32 passed; not applicable: levels, record

Every other group passed as well (lock, rebuilt, design, size, structure,
bench 15 of 15, coverage, antenna, placement, crossings, equiv, parasitics,
corners, grid, constrained, exceptions, sdc, macros, gatesim, power, rtl,
routing, ir, mutants, goals).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 18)
     - Run 25 (base, partial)
     - Run 26 (ECO)
   * - Setup, ``func``, slow / typical / fast
     - +0.389 / +1.743 / +2.534 ns
     - +0.387 / +1.743 / +2.534 ns
     - +0.361 / +1.723 / +2.521 ns
   * - Hold, ``func``, slow / typical / fast
     - +0.273 / +0.138 / +0.073 ns
     - +0.264 / +0.148 / +0.066 ns
     - +0.264 / +0.147 / +0.056 ns
   * - Shift setup (slow) / hold (fast)
     - +24.79 / +0.073 ns
     - +24.17 / +0.066 ns
     - +24.12 / +0.056 ns
   * - Worst SRAM input slew, slow (limit 0.5952 ns)
     - 
     - 0.5995 ns
     - within the limit
   * - Worst clock pin slew, typical (limit 150 ps)
     - 
     - 154.15 ps
     - 90.2 ps
   * - Clock latency / skew (sign-off's figures)
     - 
     - 
     - 1.968 / 0.470 ns
   * - Power on the workload (typical)
     - 15.03 mW
     - not run
     - 16.04 mW, of it 7.96 mW in the clock network and 0.031 mW leakage
   * - Static IR drop
     - 0.063 %
     - 
     - 0.066 % (0.796 mV, VDD), 0.064 % (VSS)
   * - Cell area / placed cells
     - 648,131 um2 / 39,597
     - 
     - 664,333 um2 / 40,511
   * - Wire length
     - 2.23 m
     - 
     - 2.31 m
   * - DRC
     - 0
     - not run
     - 0 (862 rules)

The worst setup path is still ``wave_in_valid`` (+0.361 ns); the worst hold
is a ``gate_*`` input at fast (+0.056 ns, the port hold bound of 0 with
0.05 ns uncertainty). The worst-path report is ``runs/26-worst-paths.txt``.

Own checks on this layout
-------------------------

Each passed, run by hand in the order of ``make signoff`` on the same
layout::

   SCAN FLUSH PASS: build/flow/results/ihp-sg13g2/huahine_sss/eco/6_final.v   (8 chains, 4321 flops, 2672 shift cycles)
   XCHECK PASS: 1139 samples of the control outputs, none unknown
   clock_report slow: clk       4283 sinks (5 SRAM)  insertion 2.378 ns  earliest 1.885 ns  skew 0.493 ns
   clock_report fast: clk       4283 sinks (5 SRAM)  insertion 1.100 ns  earliest 0.817 ns  skew 0.283 ns
   check_targets: utilization 53.12 %, aspect 1.5010, 4321 scan flops, 58 spare flops
   views: PASS, 0 failures, tolerance 2.0 ps
   ANTENNA PASS: 10 markers at 2 gates, 0 markers at 0 gates more than 10 % over the deck's limit, worst ratio 205.5

The latest ``clk`` sink at both corners is a spare flop in the lanes
(``spare_lanes_15_flop_1``). ``apb_clk``: 0.985 / 0.069 ns at slow. The
worst-path report reproduced the run's worst slacks; APB crossing +0.635 ns.

.. image:: 26-eco-signoff.png

The picture is the routed layout of run 26 drawn by
``flow/scripts/layout_png.py``: decap fills the free sites between the
logic, the spare groups are too small to show at this scale.
