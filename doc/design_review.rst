Design review
=============

Before design work the plan was checked against the requirements alone,
without the reasoning behind it. Its budgets were recomputed and concrete
cases were worked through it step by step: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept, and each finding below gives that case. A
second pass over the plan against the requirements added R2-1 and R2-2, and
later findings came from bench cases run on the RTL (V-1) and from reading
release 1.0's run records as a production hand-off (P-1 to P-5) and from
building release 1.1 (P-6, P-7). The change of release 1.2 was reviewed the
same way: a reviewer with only the requirements, the interface note and the
change worked cases through it, and found C-1 to C-7. The bench found C-8,
the first layout of the change C-9, and a directed check of the cycles around
a change C-10. Release 1.3's clock tree was reviewed the same way: a
reviewer with only the requirements, the plan's clocking, scan and spare
sections and the change worked cases through release 1.3's own databases and
found T-1 to T-5. The 130 MHz grade of release 1.4 was reviewed the same
way: a reviewer with the requirements, the plan's pipeline, clocking,
floorplan and timing budget sections, the change and the retime study worked
cases through the first 1.4 layout and found G-1 to G-6. A case of two
instances joined by a fabric and halted in different steps found H-1 in
release 1.4. No requirement was eased for any of them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A registered set index puts nine edges between the last product and the
       first product of the next step, and three transport stages would make
       twelve.
     - Serious
     - Set index formed in the ISSUE cycle from the registered flags and gate
       register. Eight edges, a 39-cycle step, a loop of 7.
     - ``FIGURE step_cycles`` in bench run ``workload``, goal
       ``step_loop_cycles``
   * - DR-2
     - Two 34-bit carry-save rows lose the product when both have bit 33 set
       (x = 66151, c = 24897 saturates to -131072 instead of 100523).
     - Serious
     - Rows of 40 bits with the sign carried to bit 39; the constant top bits
       are rebuilt after the MUL registers.
     - Bench run ``numerics`` (that pair and the extreme operands)
   * - DR-3
     - With delay 1, a line output from a second-pass row reaches the partner
       after our buffer swap, and every step grows to 44 cycles.
     - Serious
     - Line outputs are first-pass rows, incident waves are read late in the
       last pass into the back buffer, and the integration notes give the
       fabric latency budget.
     - Bench runs ``workload`` and ``ring`` (delay 1, stall-free step length)
   * - DR-4
     - A partner that leads by ``257 - delay`` steps or more overwrites a ring
       slot that a pending read still needs.
     - Serious
     - ``wave_in_ready`` is low unless the next set ``m <= r + 255 - D``;
       counts are at least 9 bits wide.
     - Bench run ``ring`` (delay 255, a leading partner, a long outbound
       stall)
   * - DR-5
     - A stall that froze the output register, the step timer, ring writes
       or gate capture could never end, or lost a strobe.
     - Serious
     - The stall gates only the compute pipeline and SRAM reads; everything
       that can end a stall runs through it.
     - Bench run ``stalls`` (all four sources, random lengths)
   * - DR-6
     - A toggle handshake repeats the last APB access after a reset of one
       domain alone.
     - Serious
     - Four-phase level handshake with unreset hold registers; neither side
       acts on a request level left from before its reset.
     - Bench run ``resets`` (each reset alone in mid-traffic, an access in
       the first cycle after each reset); fault ``request_not_rearmed`` in
       the sign-off configuration
   * - DR-7
     - Loading a coefficient write into the frozen ISSUE register loses the
       pending read address.
     - Serious
     - Separate write register and a registered select at the SRAM pins.
     - Bench run ``stalls`` (coefficient writes against the model)
   * - DR-8
     - An SRAM clock lead large enough for the address hold breaks the 0.6 ns
       skew limit.
     - Serious
     - SRAM clock pins balanced with the flops; input hold met with delay
       cells.
     - Insertion and skew report over every flop and SRAM clock pin; hold at
       both corners
   * - DR-9
     - Coefficient transport to lane 7 is about 1.5 mm, not 1 mm.
     - Minor
     - Figure corrected; XFER still closes.
     - Placed timing of XFER
   * - DR-10
     - Two macros and four halos take 1,729 um of the core's width.
     - Minor
     - Figures corrected; the floorplan is redrawn if the core is narrower.
     - Floorplan check in CI
   * - DR-11
     - Both south macros need MX, because every signal pin is on the bottom
       edge.
     - Minor
     - Stated in the floorplan.
     - Floorplan check in CI (macro orientation)
   * - DR-12
     - One stall copy for four SRAMs 1.8 mm apart.
     - Minor
     - One copy per SRAM, about sixteen in all.
     - Placed timing of the stall copies
   * - DR-13
     - Hold figures were quoted for the address pins only.
     - Minor
     - Both pin groups quoted (address and enables 0.85 / 0.34 ns, data and
       mask 1.05 / 0.41 ns at slow / fast).
     - Hold at both corners
   * - R2-1
     - A start-up test of ``step < DELAY_k`` on a wrapping step count makes
       the incident waves zero again for ``DELAY_k`` steps after every wrap.
     - Serious
     - A sticky history-valid bit per line end, set once step ``DELAY_k`` is
       reached and cleared only by reset or a start command.
     - Bench run ``ring`` (1,300 stall-free steps after a start with delays
       255 and 200, past the wrap of the 10-bit counts); fault
       ``history_not_sticky`` in the sign-off configuration
   * - R2-2
     - An asynchronous assertion of ``rst_n`` changes SRAM address and enable
       pins inside their setup and hold window and can corrupt stored
       coefficients.
     - Serious
     - The compute reset is synchronized on assertion as well as release.
     - Bench run ``resets`` (restart after a mid-run reset is bit-exact);
       recovery and removal timing

Findings from verification
--------------------------

These came from the testbench work after RTL freeze. The RTL was not changed
for them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - The ring's ready bound protects the reads of the delays in force when a
       set is taken. Raising the largest enabled delay during a run, with the
       partner at the ring bound, reads slots that later sets have already
       overwritten (``DELAY_2`` raised from 20 to 21 at step 80: step 82 beat
       0 expected line 0 waves -28461 -16964, seen -13564 -1359).
     - Moderate
     - A raise of the largest enabled delay is accepted only if the next set
       fits the new bound, else refused with ``apb_pslverr``. The ready bound
       takes the written delays too, and a long-run flag from step 256
       replaces the sticky history bits, so a raised delay reads zero until
       it is reached.
     - Bench run ``raise`` (fails on release 1.0's RTL, run 20)
   * - P-1
     - Release 1.0's rows hold no decap, since decap placed after routing broke
       the Metal1 spacing rule.
     - Moderate
     - 886 pF of decap (ten times the capacitance switched per cycle) placed
       before detailed routing.
     - Runs 22 and 26 (DRC clean)
   * - P-2
     - Release 1.0 has no spare cells, so it cannot take a metal-only fix.
     - Moderate
     - 290 spare cells in 29 groups over the lanes, coefficient store, ring,
       sequencer and APB slave, placed after scan stitching.
     - Runs 22 and 26, ``doc/spares.rst``, ``make targets-spare-fault``
   * - P-3
     - Detailed routing of run 17 took 38 minutes clearing Metal4 shorts at the
       ring SRAM's pin edge. Global routing counted every TopMetal1 track over
       the SRAM, where only every other one can carry a wire, and put 10 wires
       into a bay that holds 7.
     - Minor
     - Global routing gets half of TopMetal1 over each SRAM.
     - Run 21 (779 s, clean at iteration 5), run 25 (633 s, clean at
       iteration 4)
   * - P-4
     - The timing models leave out the block's 5 % variation and ask for up to
       227 ps less setup and 140 ps less hold than the derated block.
     - Moderate
     - Setup and hold arcs raised to the derated block's per pin; the views
       check fails a kinder model.
     - Runs 23 and 26, ``make views-check-fault``
   * - P-5
     - Mutant 27 (``u_apb_cdc.acknowledge`` never reset) survived on an
       argument. An access one idle cycle after an access refused in a compute
       reset takes 7 cycles instead of 6, and the interface note did not
       bound it.
     - Minor
     - The note states that a refused access leaves the crossing idle.
     - Bench run ``resets`` (run 24)
   * - P-6
     - The flow let the pin placer place the pins after global placement, so a
       new netlist moves them: the first 1.1 layout moved 178 of release 1.0's
       pins and failed sign-off's frozen check (run 25).
     - Serious
     - The flow places every signal pin from release 1.0's layout (the frozen
       check's start file) and fixes it.
     - Sign-off ``frozen`` (pins, pin order, outline) on runs 25 to 27
   * - P-7
     - The routed layout of run 25 missed two sign-off limits by a few
       picoseconds: an SRAM data input's slew at slow (0.5995 of 0.5952 ns)
       and a clock pin's slew at typical (154 of 150 ps), a flop that the tree
       builder hung on a level-4 branch net about 1 mm from its driver.
     - Moderate
     - A scripted ECO (``make eco``) gives each such pin a buffer of its own,
       found with sign-off's extraction, and the flow's route stage routes
       the layout again.
     - Sign-off ``electrical`` and ``clocks`` on runs 26 and 27
   * - P-8
     - Release 1.1 counts inbound sets from the start command whether or not a
       pair is enabled. After about 512 steps with no pair enabled the 10-bit
       leads wrap, and a pair enabled then refuses its enabling write or holds
       ``wave_in_ready`` low and reads waves before their set arrives
       (bench run ``enable`` on release 1.1's RTL: the write of
       ``LINE_ENABLE`` = 3 after 600 steps ends with ``apb_pslverr`` = 1).
     - Serious
     - Release 1.2 restarts the inbound counts at every change of the pairs in
       force and holds them cleared while no pair is in force, by a
       metal-only ECO on release 1.1's layout.
     - Bench run ``enable`` (fails on release 1.1's RTL, run 28)
   * - C-1
     - A pair that stays enabled restarts with the others, so a partner that
       changed nothing and runs three sets ahead has those sets dropped and its
       waves arrive three steps early from then on.
     - Serious
     - None in logic: a start set for each pair does not fit in the spares.
       The interface note requires both ends of every pair to change together
       and gives the halt, write, run procedure.
     - Interface note (Changing the enabled pairs), integration notes
   * - C-2
     - Both instances halted and rewritten, then run in either order: the
       first beat of the new pairs from the instance that runs first was taken
       under the old pairs and dropped at the other's restart, so the exchange
       is one step off.
     - Serious
     - Between steps, ``wave_in_ready`` is low while a written change waits
       for its step start, so the beat waits on the port.
     - Bench run ``enable`` (halted change)
   * - C-3
     - Disabling the last pair on one instance while its partner still sends
       leaves the partner's beats on the port, which can stall the partner.
     - Serious
     - None in logic. The interface note states that a partner which keeps
       running with the old pairs does not fit the rule.
     - Interface note (Changing the enabled pairs)
   * - C-4
     - The note defined step ``e`` against the previous step, so a change
       loaded by a start command looked like a second restart at step 0.
     - Moderate
     - The note compares with the copy in force, whether a step start or a
       start command loaded it.
     - Interface note
   * - C-5
     - With the last pair disabled, a beat taken in cycle ``S + 1`` is written
       to the ring and can set ``STATUS.LINE_ERROR``, where the note said it
       was discarded.
     - Minor
     - ``wave_in_ready`` is low in ``S + 1`` with a change in force, since it
       is registered in cycle ``S``, where no step is active and the change
       waits.
     - Interface note, bench run ``enable``, directed check of run 31
   * - C-6
     - The note said the counts were cleared in ``S + 1``, but ``wave_in_ready``
       in ``S + 2`` and a raise checked in ``S + 1`` still use the old counts.
     - Minor
     - The note gives the cycles (``S + 1`` to ``S + 3`` with the registered
       restart of C-9).
     - Interface note
   * - C-7
     - The section on incident waves still counted steps from the start
       command only and cleared the long-run flag only at a start.
     - Minor
     - The section counts from the last start command or change of the pairs.
     - Interface note
   * - C-8
     - A first form of the change held ``wave_in_ready`` low whenever the
       written pairs differed from those in force. Written during a run before
       the partner's last old set for step ``e`` arrived, it stalled step
       ``e - 1`` for that set while ready stayed low, and the solver hung
       (bench run ``enable``, no transfer for 100,000 cycles).
     - Serious
     - Ready is held low only between steps. During a step it follows the
       ready rule.
     - Bench run ``enable``
   * - C-9
     - The first layout of the change built the restart from the pairs in
       force through four spare gates and a driver into the ring's accept
       logic, which feeds ``wave_in_ready``: setup at slow missed by 5.745 ns
       (run 29).
     - Serious
     - The restart is registered in a spare flop beside the ready flop, from
       the start register's input, so the counts clear one cycle later
       (``S + 2``).
     - Run 29 timing table, sign-off ``slack``
   * - C-10
     - The note said that in ``S + 1`` and ``S + 2`` the new copy's pairs
       decide whether a beat completes a set. With a change that disables
       both pairs, a raise at the exact bound checked there was refused,
       where that reading accepts it (33 trials, ``pslverr`` 1, run 31).
       The ring counts every beat as completing a set unless both pairs are
       enabled.
     - Minor
     - The note states the design's rule. The refusal is defined, and the
       same raise is accepted from ``S + 3``.
     - Directed check ``enable_raise_boundary_none`` (run 31)
   * - T-1
     - Every local clock net had the name of the buffer that drives it. A
       SPEF names a net's inner nodes ``NET:N``, and the timer read
       ``clock_group_730:115`` as pin ``115`` of that instance and dropped it
       (STA-1652). On run 36's routed layout 983 clock nets lost 10.85 pF, and
       the clock report read skew 0.389 ns at slow where the same layout with
       the nets renamed gives 0.513 ns, with exit 0. Sign-off's parasitics
       check failed on 961 nets, and Yosys could not read the netlist for
       gatesim, equivalence and power (run 36).
     - Serious
     - Local nets are named apart from their buffers (``clock_leaf_N_net``).
       Every project script that reads a SPEF (clock report, tree judge,
       views, views check, worst paths) stops where a driver is annotated in
       part (``flow/scripts/annotation.tcl``).
     - Sign-off ``parasitics``; ``make annotation-fault``
   * - T-2
     - A metal-only change that put ``spare_lanes_15_flop_0`` in front of
       lane 7's ``row_carry_q[15]``, 7.6 um away, missed hold at fast by
       0.011 ns on run 36's routed layout, because the spare hung on a free
       head at 0.701 ns and the register behind lane 7's multiply gate at
       0.844 ns.
     - Minor
     - With the head pads the same case holds by +0.094 ns at global route,
       and every spare flop arrives within 0.05 ns of its nearest registers at
       fast. The plan (Spare cells) tells a change to take a spare flop's
       clock from the leaf of the gated registers that it feeds.
     - Hold at fast in the change's own sign-off
   * - T-3
     - The tree builder clusters no heads (``CTS-0100 Leaf buffers 0``), so
       the heads hang on its branch buffers, and 23 of 34 trunk leaf nets
       span more than the 150 um that the settings' comment budgeted.
       ``clkbuf_5_30__f_clk`` drives lane 7's gates 720 to 990 um away, whose
       clock pins see 314 ps at slow at global route.
     - Minor
     - Open. No limit fails, since sign-off's 150 ps holds at flop and SRAM
       clock pins. The comment now says what the builder does. Moving each
       trunk leaf to its heads was tried and made skew worse (run 37).
       Grouping the heads into trunk leaves in the project's script is the
       fix not yet built.
     - Tree judge at global route, worst clock cell input slew
   * - T-4
     - Equal depth did not give equal delay. From gate to sinks at slow,
       0.498 ns under a 2-flop gate and up to 0.934 ns under a 144-flop gate,
       while the trunk reached the heads between 1.06 and 1.24 ns. Skew read
       0.598 ns at global route, against 0.6 ns (run 36).
     - Minor
     - Heads are padded after the trunk is built (plan, Clock tree): 0.298 ns
       at global route (run 37). The pads delay the registers and not their
       gate's clock pin, so the worst gate enable falls from +0.710 to
       +0.506 ns at slow at global route. A free group of fewer than four
       sinks still gets a head of its own, so one spare flop can take eight
       buffers.
     - Clock report at slow and fast on the routed layout
   * - T-5
     - The tree's study figures (24 heads, 1,031 buffers, skew 0.458 ns at
       global route) came from release 1.1's placement, not release 1.3's.
     - Minor
     - Runs 36 to 38 give release 1.3's own figures, and the study record
       says which placement it used.
     - Run records 36 to 38
   * - G-1
     - The plan bounded an SRAM's lead over the latest register head at
       0.31 ns, since its pads are counted on placement parasitics. On the
       routed first 1.4 layout (run 41) the earliest SRAM pin
       (``u_sram_w0_d1``, 1.626 ns) leads the latest register pin (2.102 ns)
       by 0.476 ns at slow, which is the skew over flops and SRAM pins,
       0.124 ns inside the limit. The worst read path's SRAM leads its own
       capture flops by only 0.01 ns at sign-off.
     - Minor
     - The plan gives the routed leads and the skew. Trimming the SRAM pads
       after global route is not built, and the clock report at slow and
       fast holds the skew limit on every layout. Release 1.4's layout, with
       the same tree, reads 0.485 ns at slow, and release 1.5's 0.515 ns
       (run 47).
     - ``make clock-report`` (runs 41, 45 and 47)
   * - G-2
     - The plan said that ``wave_in_valid`` only selects between the two
       counts. It also enables the ring's two entry clock gates, whose clock
       pins sit about 1.0 ns before the mean arrival that the port budget
       counts from, and those gates are now the worst ``wave_*`` input.
     - Minor
     - The plan's timing budget names the entry gate enables. No logic
       change is needed.
     - ``make worst-paths`` class ``wave_* in`` (run 41)
   * - G-3
     - The plan said that the stall budget changes only with the period. On
       the first 1.4 layout the stall register to the ``g_issue[3]`` gate
       held +1.495 ns at global route where release 1.3 held +2.198 ns at the
       same period, because its data part grew from 3.84 to 4.82 ns of added
       wire buffers.
     - Minor
     - The plan gives the routed figure of the 1.4 layout.
     - ``make worst-paths`` class ``stall register to clock-gate enables``
   * - G-4
     - The plan estimated the SRAM lead's gain at the SRAM inputs' hold at fast as
       0.08 to 0.13 ns. Routed, the SRAM pins lead their earliest input
       registers by 0.04 to 0.06 ns at fast, and the worst SRAM input hold is
       +0.070 ns, no better than release 1.3's +0.068 ns.
     - Minor
     - The plan quotes the lead over the input registers, and hold repair
       keeps its delay cells. On release 1.4's layout the same endpoint holds
       +0.054 ns, and on release 1.5's the worst SRAM input holds +0.088 ns
       (run 47).
     - ``make worst-paths`` class ``SRAM inputs`` at fast (runs 41, 45 and
       47)
   * - G-5
     - With input pins listed, the worst-path report counted each cell's
       wire step as a second step of that cell. Run 40's APB path read
       ``sg13g2_buf_2 1.967 in 17`` where the path has 9 such buffers
       (1.920 ns).
     - Minor
     - Largest steps and the sums by cell read output pins only, and wire
       delay stays in the data part's split (commit f5ce902).
     - Run 40's APB path reads ``sg13g2_buf_2 1.920 in 9``
   * - G-6
     - The tree judge stopped at typical on the first 1.4 layout with
       ``FLW-0973`` (the workload runs ``clk`` at 2.35e+08 toggles a second,
       the clock at 2.601e+08), because release 1.3's activity was taken at
       117.5 MHz.
     - Minor
     - The judge's refusal is right. The 1.4 tree is judged with the
       activity of its own sign-off at 7.69 ns (run 41).
     - ``make judge-tree`` with run 41's activity
   * - H-1
     - Two instances at delay 1 each get ``RUN`` = 0, A's write in A's step
       10 and B's about 1.5 steps later. A comes to rest at ``STEP_COUNT``
       11, and B's step 11 waits for ever at its last column for A's set 11,
       with ``BUSY`` = 1 and its second-pass probe words held. At delay 2
       both come to rest, at counts that nothing brings together, so the
       pair change cannot be made as the notes require.
     - Serious
     - A step that ends with ``RUN`` = 0 owes the reads of a missing set and
       makes them once it arrives, and the next start waits for them. The
       interface note gives a procedure that brings halted instances to one
       count with a raised ``STEP_PERIOD``.
     - ``make coupled`` (delay 1 and 2, writes in different steps, fails on
       release 1.4's RTL: ``make coupled-fault``); the locked bench's run
       ``test=enable``, which halts while its partner is late with a set
       (sign-off, run 49)
