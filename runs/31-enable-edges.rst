Run 31: pair change at the cycle, and the SRAM pattern on the 1.2 sources
=========================================================================

Bench run ``enable`` (run 28) compares every beat and probe word with the
model, but its partner never offers a beat in cycle ``S + 1`` of a change,
it has no raise whose check falls in ``S + 1`` or ``S + 2``, and it halts,
writes and runs again only with ``STEP_PERIOD`` = 0. We added a directed
testbench for these cycles (``tests/enable_edges``, ``make eco12-edges``, in
CI). It runs the patched copy of the RTL under Verilator. Coefficient set 0 is
the identity on rows and columns 0 to 3, and columns 0 to 3 take the incident
waves of line ends 0 to 3, so every probe word and outbound beat shows which
beat landed in which set. Every beat carries its own wave values. Cycle ``S``
and the raise check cycle are taken from the sequencer and register block,
and ``S`` is checked at the ports too (first probe word in ``S + 24``).

This run simulates RTL only, so it has no layout picture. Working tree at
0c40a18 with the new files, 2 threads::

   NOTE run_back_to_back: change at step 7, valid/ready S-2:1/1 S-1:1/1 S+0:1/1 S+1:1/0 S+2:1/1 S+3:1/1 S+4:1/1
   NOTE run_full_ring: change at step 13, next set 260, r 14, bound 259, valid/ready S-4:1/0 S-3:1/0 S-2:1/0 S-1:1/1 S+0:1/0 S+1:1/0 S+2:1/0 S+3:1/0 S+4:1/1 S+5:1/1
   NOTE raise_margin: refused/checked by cycle: S+0:10/10 S+1:11/11 S+2:14/14 S+3:0/12 S+4:0/23 ... S-2:4/4 S-1:4/4
   NOTE raise_boundary: refused/checked by cycle: S+0:12/12 S+1:0/10 S+2:0/12 S+3:0/15 ... S-2:4/4 S-1:2/2
   NOTE halt_short_period: 19 steps, 76 probe words and 26 outbound beats checked, 16 words carry new sets, 22 old and 16 new beats taken
   EDGES PASS

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``run_back_to_back``
     - Pairs 01 to 11 during back-to-back steps, a beat on offer every cycle
     - Pass. Ready low only in ``S + 1``, the beat of ``S`` is old, set 0 from ``S + 2``
   * - ``run_with_gap``
     - Same with ``STEP_PERIOD`` = 60
     - Pass. Ready low from ``S - 20`` to ``S + 1``
   * - ``run_full_ring``
     - Same with the ring at its bound
     - Pass. ``S + 2`` and ``S + 3`` on the old counts, ``S + 4`` on the cleared ones
   * - ``raise_margin``
     - 210 raises of a delay from 10 to 40 swept over ``S - 2`` to ``S + 8``
     - Pass. Refused through ``S + 2``, accepted from ``S + 3``
   * - ``raise_boundary``
     - 210 raises exactly at the bound (set 257, ``r`` = 18, raise to 16)
     - Pass. Refused through ``S``, accepted from ``S + 1``
   * - ``halt_long_period``
     - Halt, write 01 to 11 while idle with a new beat on offer, run, period 60
     - Pass. Ready low for 199 idle cycles and in ``S + 1``, steps 60 cycles apart
   * - ``halt_short_period``
     - Same, 11 to 10, period 25 (shorter than the step)
     - Pass. Steps 39 cycles apart, ``OVERRUN`` set
   * - ``halt_period_running``
     - Same, 10 to 01, period 600, ``RUN`` set again within the period
     - Pass. Step ``e`` starts 600 cycles after step ``e - 1``

Findings
--------

* No beat can be taken in ``S + 1``. Ready in ``S + 1`` is registered in
  cycle ``S``, where no step is active and the written copy differs from the
  copy in force, so it is low at every change, during a run too. The note
  stated this only for the time between steps. It now says it for every
  change. The restart would drop such a beat as old, which the planted fault
  below showed.
* At the exact bound, a raise checked in ``S + 1`` or ``S + 2`` is judged on
  the counts before the clear, but with the pairs of the new copy deciding
  whether the arriving beat completes a set. The same raise was refused in
  ``S`` under the old single pair and accepted in ``S + 1``. The counts are
  cleared in ``S + 2``, after which every delay passes, so the acceptance is
  safe. The note now gives the rule, in the form that the second set of
  cases below settled.
* Halt, write and run with ``STEP_PERIOD`` of 60, 25 and 600 behaved as the
  note states.

The check fails as it should. ``make eco12-edges-fault`` takes the ready hold
out of a copy of the patched ``hss_ring.sv`` and requires misses (28, for
example ``MISS run_back_to_back: 1 beats were taken in cycle S + 1`` and
``MISS halt_long_period: a beat of the new pairs was taken while idle``). On
release 1.1's RTL it also fails (``step 10 row 0: probe 1016, expected 1068``,
``raise checked in S + 4: pslverr 1, expected 0``).

Second set of cases
-------------------

Nine cases were added for what the first set left out.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``enable_raise_margin``
     - 105 raises made by a ``LINE_ENABLE`` write (ends 2 and 3 at delay 40)
       swept around a change that disables pair 0, ring at its bound
     - Pass. Refused through ``S + 2``, accepted from ``S + 3``
   * - ``enable_raise_boundary``
     - 105 raises by ``LINE_ENABLE`` = 3 at the exact bound around a change
       from both pairs to pair 0
     - Pass. Accepted through ``S``, refused in ``S + 1`` and ``S + 2``,
       accepted from ``S + 3``
   * - ``enable_raise_boundary_none``
     - Same around a change from both pairs to none
     - Failed first (below), then passed on the corrected note
   * - ``start_both_to_one``, ``start_run_one_to_both``
     - 11 to 01 and 01 to 11 loaded by a start command while idle, half a
       set taken before
     - Pass. Ready low from the write to ``C + 2``, first beat in ``C + 3``
       for the lowest new pair, every earlier beat dropped
   * - ``line_error_*`` (four)
     - 11 to 01, 11 to 10, 01 to 11 and 10 to 11 during a run with a set half
       received, its second beat swept from ``S - 3`` to ``S + 4``
     - Pass. ``LINE_ERROR`` as the order rule of the note gives it

The case ``enable_raise_boundary_none`` failed on its first run. The note
said that in ``S + 1`` and ``S + 2`` the pairs of the new copy decide whether
a beat completes a set, so with no pair in the new copy no beat completes one
and a raise at the exact bound fits::

   NOTE enable_raise_boundary_none: refused/checked by cycle: S+0:0/9 S+1:20/20 S+2:13/13 S+3:0/16 ...
   MISS enable_raise_boundary_none_-2_12_0: raise checked in S + 1: pslverr 1, expected 0
   CASE enable_raise_boundary_none FAIL 99
   EDGES FAIL 99

The ring counts every beat as completing a set unless both pairs are enabled
(``accept_last = accept_second | ~both_pairs``), so a copy with no pair
refuses the raise in those two cycles as a copy with one pair does. The
refusal is defined and the same raise is accepted from ``S + 3``, and
release 1.2's logic is fixed by its layout, so the note now states the
design's rule (design review C-10) and the case expects it.

The check is seen to fail. ``make eco12-edges-fault`` now plants two edits
of the patched ``hss_ring.sv``, each in a copy, and requires misses from
named cases::

   ready_hold: CASE run_back_to_back FAIL 2
   ready_hold: CASE start_both_to_one FAIL 3
   ready_hold: CASE line_error_one_to_both FAIL 2
   old_pairs: CASE raise_boundary FAIL 20
   old_pairs: CASE enable_raise_boundary FAIL 100
   old_pairs: CASE enable_raise_boundary_none FAIL 80
   EDGES FAULT DETECTED

The first takes the ready hold out, and the second lets the pairs in force
before the change decide whether a beat completes a set. Neither reaches the
margin sweeps, which fail on release 1.1's RTL (``MISS
enable_raise_margin_-1_16_0: raise checked in S + 3: pslverr 1, expected
0``), as every new case does.

Not covered: delays changing inside a checked window, a start command after
half a set with the pairs unchanged, and a start written while busy. In the
raise sweeps the partner sends nothing after the change, so later waves are
mostly zero. ``LINE_ERROR`` is read only at the end of a trial, not at the
cycle in which it is set, and its expectation comes from the testbench's own
reading of the order rule. The cases use one seed and one clock phase, run
only under Verilator (two-state), and read five internal signal names, so a
rename stops the build. A trial whose ``S`` moves is counted as a miss, not
aimed again, and few boundary trials land in ``S - 2`` or ``S - 1`` (3 of
105). Between cases the testbench withdraws a beat still on offer, which
the port's rules do not allow, and its ready expectations in ``S + 2`` to
``S + 4`` go beyond the ready rule, which lists only what ready needs.

SRAM production pattern on the patched sources
----------------------------------------------

``make eco12-arraytest`` measures the production pattern on the patched copy
(``ARRAYTEST_SOURCE`` points the measurement at it), with the same result as
release 1.1's sources: 100 % of the bits of each coefficient SRAM and 56.25 %
of the ring SRAM at 0 and 1, 182,482 ``clk`` and 77,645 ``apb_clk`` cycles,
and all 16 drawn stuck cells found or passed as the analysis expects::

   u_ring.u_sram   32768   18432   18432   18432   18432   18432   56.25%   56.25%
   ARRAYTEST PASS
