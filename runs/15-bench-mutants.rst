Run 15: APB4 port rules and the surviving mutants
=================================================

The bench now checks the APB4 rules at the port in every run, and its master
drives back-to-back transfers, idle gaps and a setup phase in the first cycle
after ``apb_rst_n`` rises. A new reset routine checks the release of the APB
reset and the assertion of the compute reset with ``scan_mode`` at 0 and at 1.
We ran the function groups on the frozen RTL with the same mutant draw as
run 11::

   make cases
   signoff run signoff/huahine_sss.toml --only bench,coverage,mutants -j 4 --out build/signoff/function
   signoff run signoff/huahine_sss.toml --only gatesim -j 4 --out build/signoff/gatesim

::

   PASS  coverage     3 of 3 items passed, 49 s
   PASS  bench        13 of 13 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 180 s
   PASS  gatesim      18 of 18 items passed, 75 s
   control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   93,control,caught,test=resets,"rtl/hss_reset_sync.sv:35: u_apb_reset_sync.scan_mode stuck at 1 ..."

Port rules
----------

``tb/apb4_port_rules.sv`` holds three assertions on ``apb_clk``, off while
``apb_rst_n`` is low:

* ``pready_in_access`` and ``pslverr_in_access``: ``apb_pready`` and
  ``apb_pslverr`` are high only with ``apb_psel`` and ``apb_penable``.
* ``request_held``: a selected cycle that does not complete the transfer is
  followed by an access phase with the same ``apb_pwrite``, ``apb_paddr``,
  ``apb_pwdata``, ``apb_pstrb`` and ``apb_pprot``.

Each was seen to fail once. We applied each new patch of ``tests/faults`` to a
copy of the checkout and ran ``signoff run signoff/huahine_sss.toml --only
bench -j 4`` there::

   apb_pready_held      FAIL  bench  0 of 9 items passed   Assertion failed in huahine_sss_tb.u_apb4_port_rules.pready_in_access
   apb_pslverr_held     FAIL  bench  11 of 13 items passed Assertion failed in huahine_sss_tb.u_apb4_port_rules.pslverr_in_access (apb, resets)
   apb_request_changed  FAIL  bench  0 of 9 items passed   Assertion failed in huahine_sss_tb.u_apb4_port_rules.request_held

The ``apb`` case now has a chain of 40 register transfers with ``apb_psel``
held high throughout (writes, reads and four error responses), partial
coefficient writes back to back, and transfers after 2 to 9 idle cycles. The bench counts the idle edges
before every setup phase at the port and fails an operation whose gap differs
from the one in the case file. The run saw 167 back-to-back transfers, and the
``resets`` run 17 setup phases in the first cycle after ``apb_rst_n``. A
master that left one idle cycle in place of a back-to-back transfer failed the
gap check (``operation 377: 1 idle cycles before the setup phase on the port,
expected 0``), and a master that started one cycle late failed the first-cycle
check. Both were scratch edits of the bench, not kept.

Reset release and bypass
------------------------

The reset routine applies the APB reset eight times at random phases, with a
write in the first cycle after the release. With ``scan_mode`` = 0 the APB
side is held two more edges by its synchronizer, so the write must take 7 or
8 ``apb_clk`` cycles, two more than an isolated access. With ``scan_mode`` =
1 it must take 5 or 6. The routine then asserts ``rst_n`` with
``wave_in_ready`` high. Without the bypass ``wave_in_ready`` must stay high
for the two synchronizer edges and be low at the third, and with the bypass
it must be low at the first. Driving ``scan_mode`` at 0 through the bypass
half, and at 1 through the other half, made each of these checks fail. The
bypass half also covers the last branch that coverage had missed
(``rtl/hss_reset_sync.sv:35``).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run 11
     - This run
   * - 3
     - ``valid_q[4]`` stuck at 0 in ``STATUS.BUSY``
     - survived
     - survived, equivalent
   * - 9
     - ``u_apb_cdc.pending`` inverted
     - survived
     - survived, latency only
   * - 15
     - shadow of ``LINE_END_2`` clocked on the falling edge
     - survived
     - survived, ready timing only
   * - 27
     - ``u_apb_cdc.acknowledge`` never reset
     - survived
     - survived, no port difference
   * - 92
     - ``u_apb_slave.state[0]`` stuck at 0
     - survived
     - survived, equivalent for an APB4 master
   * - 93
     - APB reset bypass always on
     - survived
     - caught (``resets``)
   * - All modules
     -
     - 26 of 30
     - 26 of 30
   * - Control logic
     -
     - 18 of 20
     - 19 of 20

Mutant 3 cannot change ``BUSY``. A column enters ``valid_q`` only through a
step start, which sets ``step_active_q`` in the same cycle as ``valid_q[0]``,
or behind a valid column of the same step. ``step_active_q`` falls only in the
cycle after the last column of the step leaves the rounding stage without a
stall. That column was the last one issued, and no step can start while
``step_active_q`` is high, so no stage holds a valid column then. Hence
``valid_q`` other than 0 implies ``step_active_q`` in every cycle, and no bit
of ``valid_q`` adds to ``BUSY``. A k-induction proof of these two invariants
and of ``BUSY`` with and without ``valid_q[4]`` passed on ``hss_sequencer``
alone, with every input free (SymbiYosys, smtbmc with z3, depth 4). The same
proof with ``RUN`` left out of the second ``BUSY`` fails at step 1.

Mutant 92 reads ``QUEUED`` as ``IDLE``. The slave enters ``QUEUED`` only from
a cycle with ``apb_psel`` high and ``apb_pready`` low, and answers nothing
there, so ``apb_pready`` stays low. An APB4 master then keeps ``apb_psel``
high, so ``apb_psel & ~apb_pready`` holds in every ``QUEUED`` cycle. With that
term high, ``IDLE`` and ``QUEUED`` give the same ``waiting``, and the refusal,
the request, the completion and the next state are the same functions of
``waiting`` and ``CROSSING``. Only a master that drops ``apb_psel`` before
``apb_pready`` tells them apart, and ``request_held`` rejects such a master.
A k-induction proof on ``hss_apb_slave`` with that rule assumed passed.
Without the assumption the base case fails at step 2.

Mutant 27 shows nothing at the ports with both clocks at their stated periods,
``rst_n`` low for at least 8 ``clk`` cycles and ``scan_mode`` = 0. Let ``r``
be the ``clk`` edge at which the synchronized reset falls, and ``b`` the first
``apb_clk`` edge after it. In reset the flop is loaded with ``request_seen &
acknowledge``, because ``armed`` and ``coef_write_valid`` are reset. It
differs only when ``acknowledge`` is 1 at ``r``, and it then falls at the
third ``clk`` edge after the request line drops, 25.5 ns at most. The
acknowledge and ``compute_running`` cross through the same two-flop
synchronizer and the acknowledge rose first, so the APB side drops the
request at the same edge in both designs, at ``b`` + 40 ns at the latest. At
that latest case no ``apb_clk`` edge fell while the acknowledge was up, which
puts ``r`` within 11.5 ns before ``b``. ``compute_ready`` returns no earlier
than the second ``apb_clk`` edge after ``r`` + 76.6 ns (8 cycles of reset and
``compute_running``), which is ``b`` + 100 ns in that case and ``b`` + 80 ns
in the others. The late acknowledge is gone from ``acknowledge_seen`` after
``b`` + 100 ns and ``b`` + 80 ns respectively. Until ``compute_ready`` returns
every access is refused without reading ``acknowledge_seen``, and no request
can rise, so both designs answer alike. This is an argument, not a proof. A
scratch version of the compute reset sweep, polling back to back after every
reset, gave the same port trace for the mutant and the design over 24 seeds
and 40 reset offsets each.

Mutant 9 changes when an access is performed, not whether. Inverted,
``pending`` toggles in every idle ``clk`` cycle, so a request waits one more
cycle on every other cycle. ``armed`` still keeps an access from being taken
twice. Comparing port traces showed the completing edge of some accesses one
``apb_clk`` cycle later. An isolated access still takes 5 or 6 cycles and
every access stays within 12, which is all the interface note gives, so no
test from it can catch the mutant.

Mutant 15 loads the shadow of ``LINE_END_2`` at the falling edge inside the
start cycle ``S`` instead of at the edge that ends it. In cycle ``S`` only the
largest-delay term of the ready bound reads that shadow, so a new largest
delay reaches ``wave_in_ready`` at ``S`` + 2 instead of ``S`` + 3. A scratch
case with the partner held at the ring bound and ``DELAY_2`` lowered from 200
to 100 at step 81 showed ``wave_in_ready`` rising one cycle earlier, with
every beat and probe word equal to the model's. The interface note states the
bound as a condition on ``wave_in_ready`` and not the cycle in which a new
shadow copy reaches it, so both behaviours meet it.

Not checked
-----------

* The two k-induction proofs are ``make proofs`` (``tests/proofs``, run in
  CI), on copies of ``hss_sequencer.sv`` and ``hss_apb_slave.sv`` with the
  properties appended. ``make proofs-fault`` runs each with a deliberate
  error in its properties (``tests/proofs/fault``), and both fail in the base
  case. The argument for mutant 27 was not proved.
* A scratch case found that raising the largest delay during a run, with the
  partner at the ring bound, reads a slot that a later set has overwritten.
  ``DELAY_2`` raised from 20 to 21 at step 80 gave
  ``BENCH FAIL 71369000: step 82 beat 0: expected line 0 waves -28461
  -16964, seen line 0 waves -13564 -1359``. The ready bound protects the
  reads of the delays in force when a set is taken, so the interface note's
  promise that no set overwrites a slot that a pending read needs does not
  hold across such a raise. No case of the bench raises a delay in a run.
