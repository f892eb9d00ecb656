Huahine-SSS interface
=====================

Huahine-SSS solves one subsystem of the plant model. Each step multiplies a
16-entry vector by a 16 x 16 coefficient matrix chosen from 32 sets, rounds
the 16 row sums to 18 bits and uses them as next states, outgoing waves,
switch-detection inputs and probe samples. This note gives what is seen at
the ports and in the registers, in enough detail to verify the macro from it.
The Python model in ``model/`` follows it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Compute clock, 7.69 ns (130 MHz), or 8.51 ns (117.5 MHz) in the
       second configuration
   * - ``rst_n``
     - in
     - Compute-domain reset, active low, sampled by ``clk``
   * - ``apb_clk``
     - in
     - APB clock, 20 ns, asynchronous to ``clk``. It may stop between accesses
   * - ``apb_rst_n``
     - in
     - APB-domain reset, active low, asynchronous assertion

Both resets are synchronized inside the macro. ``rst_n`` is synchronized on
assertion as well as on release, so every register that drives an SRAM pin
changes only on a timed ``clk`` edge and a reset never disturbs the stored
coefficients. ``apb_rst_n`` takes the APB side into reset at once and is
released through a two-stage synchronizer. In scan mode (``scan_mode`` = 1)
both resets come straight from their ports.

With ``scan_mode`` = 0 the APB side leaves reset at the second rising
``apb_clk`` edge after ``apb_rst_n`` rises. An access whose setup phase is the
cycle in which ``apb_rst_n`` rises (it begins at the last rising edge before
the release) takes 7 or 8 ``apb_clk`` cycles, and one whose setup phase begins
at the first rising edge after the release takes 6 or 7. With ``scan_mode`` =
1 either takes 5 or 6. With ``scan_mode`` = 0 the compute side
keeps running until the second rising ``clk`` edge after ``rst_n`` falls and
is reset at that edge. With ``scan_mode`` = 1 it is reset at once, so
``wave_in_ready``, ``wave_out_valid`` and ``probe_valid`` are low at the first
edge.

Minimum reset lengths:

* ``rst_n`` must be held low for at least 8 ``clk`` cycles with ``clk``
  running. Two cycles pass through the synchronizer, and the remaining six
  (46.1 ns at 7.69 ns) are longer than two ``apb_clk`` periods, so the APB
  side always sees the compute domain in reset and aborts an access in
  flight.
* ``apb_rst_n`` must be held low for at least 4 ``apb_clk`` cycles with
  ``apb_clk`` running, which covers its synchronizer and lets the compute side
  see the request line fall.

A reset of one domain alone:

* ``rst_n`` alone returns every compute-domain register to its reset value,
  halts the solver and clears the step, set and inbound counts. The contents
  of the five SRAMs are kept, so the coefficient sets survive. During the reset
  ``wave_in_ready``, ``wave_out_valid`` and ``probe_valid`` are low, and an
  outbound beat that was on offer is dropped. An APB access that is waiting
  for the compute side when the reset is seen completes with ``apb_pslverr``
  = 1. A coefficient write in that state may or may not have reached its SRAM.
  Every APB access that starts while the APB side still sees the compute
  domain in reset completes with ``apb_pslverr`` = 1 and has no effect. An
  access is never performed twice.
* ``apb_rst_n`` alone abandons an APB access in flight. Its register write may
  or may not take effect, and it is never repeated. ``apb_pready`` is low
  during the reset. The compute domain keeps running, and its configuration
  and coefficients are unchanged. The clock crossing is idle again before a
  reset of the minimum length ends, so the first access after the reset
  takes the cycles given above, at most 8 ``apb_clk`` cycles, also when an
  access was abandoned.

No port accepts a transfer while the logic behind it is in reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - ``apb_clk``
     - APB4 control. An access starts on ``apb_psel`` and ``apb_pready`` is
       high only in an access cycle, so ``apb_penable`` is not needed and is
       not read
   * - ``apb_paddr``
     - 16
     - in
     - ``apb_clk``
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_clk``
     - Write data
   * - ``apb_pstrb``
     - 4
     - in
     - ``apb_clk``
     - Byte strobes, honoured by every writable register and the coefficient window
   * - ``apb_pprot``
     - 3
     - in
     - ``apb_clk``
     - Ignored
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_clk``
     - Read data, zero when ``apb_pslverr`` = 1
   * - ``apb_pready``
     - 1
     - out
     - ``apb_clk``
     - Transfer done
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_clk``
     - Transfer error
   * - ``wave_in_valid``, ``wave_in_ready``
     - 1
     - in, out
     - ``clk``
     - Inbound beat handshake
   * - ``wave_in_line``
     - 1
     - in
     - ``clk``
     - Line pair of the inbound beat
   * - ``wave_in_wave0``, ``wave_in_wave1``
     - 18
     - in
     - ``clk``
     - Incident waves of line ends 2p and 2p+1
   * - ``wave_out_valid``, ``wave_out_ready``
     - 1
     - out, in
     - ``clk``
     - Outbound beat handshake
   * - ``wave_out_line``
     - 1
     - out
     - ``clk``
     - Line pair of the outbound beat
   * - ``wave_out_wave0``, ``wave_out_wave1``
     - 18
     - out
     - ``clk``
     - Outgoing waves of line ends 2p and 2p+1
   * - ``gate_in``
     - 16
     - in
     - ``clk``
     - Gate signals from PWM capture
   * - ``gate_strobe``
     - 1
     - in
     - ``clk``
     - Captures ``gate_in`` in the same cycle
   * - ``probe_valid``
     - 1
     - out
     - ``clk``
     - One probe word in this cycle
   * - ``probe_data``
     - 24
     - out
     - ``clk``
     - {step [1:0], row [3:0], value [17:0]}
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - either
     - Scan shift enable and scan mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - see plan
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``apb_clk``

Every output is driven by a register. The gate inputs and the wave data
(``wave_in_line``, ``wave_in_wave0``, ``wave_in_wave1``) are sampled by a
register at the macro edge. The resets, the APB inputs and the two handshake
inputs ``wave_in_valid`` and ``wave_out_ready`` are not: a handshake input
acts in the cycle it arrives, since a transfer takes place at the edge where
valid and ready are both high.

Number formats
--------------

States, inputs and waves are 18-bit two's complement integers. Coefficients
are 16-bit two's complement in Q2.14. A row sum of 16 products is held
exactly in 40 bits and the result is

``y = saturate(round_half_even(sum / 2**14))``

where saturation limits the result to [-131072, 131071]. Round half to even
takes the nearest integer and, on an exact tie, the even one (2.5 gives 2,
-2.5 gives -2, 3.5 gives 4).

The step
--------

Step ``n`` reads the front buffer ``x[0..15]``, takes the set index ``s`` from
the switch flags and the gate register (see below), and computes
``y[r] = round(sum over c of M[s][r][c] * x[c])`` for every row ``r``. Then:

* the next front buffer entry ``c`` is chosen by column source ``c``:
  ``y[c]`` (state), ``HOLD[c]`` (held input), the incident wave of line end
  ``k`` for step ``n+1``, or zero;
* switch flag ``i`` becomes ``y[ROW_i] >= LEVEL_i`` (signed compare);
* one outbound beat is sent for each enabled line pair ``p``, in ascending
  order, with ``wave0 = y[OUT_ROW[2p]]`` and ``wave1 = y[OUT_ROW[2p+1]]``;
* one probe word is sent for each row whose ``PROBE_MASK`` bit is set, in
  ascending row order, carrying step number bits [1:0], the row and ``y[row]``.

Steps are numbered from 0 after a start command. Output rows are rows 0 to 3,
which belong to the first pass at either lane count, so outbound beats leave
about 16 cycles before the step ends at eight lanes and about 47 at four.

All configuration that a step uses (every register from ``STEP_PERIOD`` to
``HOLD_15`` below) is copied into shadow registers when the step starts, so a
write during a step never changes that step. A write that completes while a
step is in progress is used from the next step that starts after it. Which
step that is depends on the timing of the APB access, so software that needs a
known step for a change halts the solver first.

Set index
---------

Bit ``b`` (0 to 4) of the set index is ``INVERT_b XOR source(SOURCE_b)``,
with ``SOURCE_b`` from ``SET_MAP``:

.. list-table::
   :header-rows: 1

   * - ``SOURCE_b``
     - Source
   * - 0 to 15
     - Gate register bit ``SOURCE_b``
   * - 16 to 23
     - Switch flag ``SOURCE_b - 16``
   * - 24 to 31
     - Constant 0

The switch flags are those of the previous step. A start command clears them,
so step 0 sees all flags at 0. The gate register resets to 0 and loads
``gate_in`` in every cycle in which ``gate_strobe`` is high, after the port
register. A step uses the gate register as it stands in its start cycle
``S``, so a strobe in cycle ``S - 2`` or earlier is seen by the step and one
in cycle ``S - 1`` or later is not. The start cycle is seen at the ports
through the latencies below.

Incident waves and the ring
---------------------------

Line pair ``p`` (``LINE_ENABLE`` bit ``p`` set) carries line ends ``2p`` and
``2p+1``. Every step exchanges one beat per enabled pair in each direction,
in ascending pair order, with no step tag.

Inbound beats are counted into sets. The ``m``-th complete set (``m`` from 0
after a start command or a change of the pairs in force, see `Changing the
enabled pairs`_) is stored in ring slot ``m mod 256``. A set is complete
with the beat of the highest enabled pair. The pair of each beat is taken from
this order, not from ``wave_in_line``. A beat whose ``wave_in_line`` differs
from the expected pair sets ``STATUS.LINE_ERROR`` and is stored as the
expected pair.

The incident wave of line end ``k`` for step ``n`` is wave ``k mod 2`` of set
``n - DELAY_k`` if ``n >= DELAY_k``, and zero before that, with the delay in
force for that read. Here steps and sets are counted from the last start
command or change of the pairs in force. Step 256 lies beyond every delay, so a
flag set once it is reached, and cleared by reset, a start command or a change
of the pairs, keeps the decision unaffected by any counter wrapping. A delay raised before step 256 therefore
gives zero again until the step reaches the new delay. A line end whose pair is disabled reads zero (from the step after the
change takes effect). The waves
for step ``n+1`` are read late in step ``n``. If set ``n + 1 - DELAY_k`` is
not complete by then, the compute pipeline stalls until it is. The stall
applies to every line end ``k`` of an enabled pair, whether or not a column
reads its wave. A step that ends with ``RUN`` = 0 does not stall for these
sets (see `Run, halt and start`_).

Inbound beats follow the valid/ready rule: a beat that is offered stays on the
port unchanged until it is taken. ``wave_in_ready`` is registered. It is high
only when the compute domain is out of reset, at least one pair is enabled in
the shadow copy of ``LINE_ENABLE``, a step is active, a read that a halt
left owed is outstanding or the written ``LINE_ENABLE`` equals the shadow copy
of the cycle before, and the next set
``m`` satisfies
``m <= r + 255 - D``. Here ``r`` is the lowest step number whose incident
waves have not been read, and ``D`` is the larger of two delays: the largest
delay among the enabled line ends in the shadow copies (the delays in force)
and the same over ``LINE_ENABLE`` and ``LINE_END_k`` as written. This keeps a
set from overwriting a slot that a pending read still needs, however far a
partner runs ahead. After a start command ``r`` is 1, because step 0 takes its
vector from the held inputs. The ready rule is evaluated as if a beat arrived
in every ready cycle, so ready can fall one beat earlier than the bound alone
requires. An inbound beat and a ring read of the same slot in the same cycle
cannot both happen, because the read waits for the set to be complete and the
write of a later set into that slot waits for the read.

Raising a delay
~~~~~~~~~~~~~~~

A larger delay reaches further back into the ring, so a set that the partner
sent under the old bound may already have overwritten a slot that the new
delay needs. A write to ``LINE_END_k`` or ``LINE_ENABLE`` that would raise the
largest delay among the enabled line ends, as written, to ``D'`` is therefore
accepted only if the next set ``m``, counted as if a beat arrived in the cycle
of the write, satisfies ``m <= r + 255 - D'``. Otherwise the access ends with
``apb_pslverr`` = 1 and the register keeps its value. An accepted raise
lowers the ready bound at once, and the new delay is used from the next step
start, so every set that the new delay reads is still in the ring.

A write that lowers the largest delay or leaves it unchanged is never refused
for this reason, so a smaller line end's delay can be raised freely up to the
largest one. With a partner that keeps the ring full, a raise is refused
until the solver has read further. Software that must raise the delay then
halts both instances, writes the delay after a start command (which empties
the ring) and before the partner sends its first set, and runs again.

Changing the enabled pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``LINE_ENABLE`` is shadowed like the other step settings, so it
takes effect at the next step start. Let step ``e``, with start cycle ``S``,
be the first step that starts with a shadow copy of ``LINE_ENABLE`` other than
the copy in force before it, whether a step start or a start command loaded
that copy. A start command restarts the inbound side anyway, so a change that
it loads needs nothing more. At step ``e`` the inbound side restarts as after
a start command:

* The inbound set count, the read step count ``r`` and the long-run flag are
  cleared in cycle ``S + 2``, and beats that are still waiting to be written
  to the ring are dropped. A raise whose check falls in cycle ``S + 1`` or
  ``S + 2`` is still judged on the counts before the clear. There every beat
  counts as completing a set unless the new copy enables both pairs, so with
  a copy that enables one pair or none a raise at the exact bound is refused
  in these two cycles.
* Set ``m`` after the change belongs to step ``e + m``. The incident wave of
  line end ``k`` for step ``n > e`` is wave ``k mod 2`` of set
  ``n - e - DELAY_k`` if ``n - e >= DELAY_k``, and zero before that. The
  long-run flag is set again when ``n - e`` reaches 256.
* Step ``e`` itself uses the waves read late in step ``e - 1`` under the old
  pairs, so a line end whose pair is disabled at step ``e`` reads zero from
  step ``e + 1``.
* Between steps (from a step's last write-back to the next step start, and
  while the solver is halted), ``wave_in_ready`` is low while the written
  ``LINE_ENABLE`` differs from the copy that was in force in the cycle
  before, unless a read that a halt left owed still waits for a set of the
  old pairs, and after a start command that loads a changed copy it stays low
  for one more cycle. No step is active in cycle ``S``, so ``wave_in_ready``
  is low in cycle ``S + 1`` at every change, during a run too. During a step
  it follows the ready rule, since the step may still wait for a set of the
  old pairs. Beats taken up to cycle ``S`` belong to the old pairs and are not
  used after the change. The first beat taken after cycle ``S + 1`` is the
  first beat of set 0, for the lowest enabled pair. In cycle ``S + 3``
  ``wave_in_ready`` still follows the counts before the clear, and from
  ``S + 4`` the ready rule with the cleared counts.

This applies to every change of the pairs in force: a pair enabled when none
was, a second pair enabled beside a running one, one of two pairs disabled,
the last pair disabled and one pair exchanged for the other. A pair that stays
enabled across the change restarts too, so its line ends also read zero until
step ``e + DELAY_k``. A write that leaves the pairs in force as they were
changes nothing, and a second write before the next step start replaces the
first.

While no pair is in force the inbound side is held in the cleared state,
``wave_in_ready`` is low and every line end reads zero. No count advances, so
a gap of any length (past 512 and past 1,024 steps) leaves nothing to wrap,
and a pair enabled after the gap is judged by the raise rule with ``m = 0`` and
``r = 1``, which every delay passes.

Beats carry no step tag, so both ends of a pair must change together, at one
step count. With other instances of this macro as partners, software changes
the pairs in three steps:

#. Write ``RUN`` = 0 to every instance that exchanges beats with this one and
   wait until each shows ``BUSY`` = 0. The writes may land in different
   steps, so the step counts may then differ by up to the largest delay in
   force.
#. Let ``N`` be the highest ``STEP_COUNT`` among them. On each instance that
   shows less, write ``STEP_PERIOD`` = ``P``, write ``RUN`` = 1, read
   ``STEP_COUNT`` until it shows ``N``, then write ``RUN`` = 0, wait until
   ``BUSY`` = 0 and write ``STEP_PERIOD`` back. Its steps then start ``P``
   cycles apart, so ``P`` must be longer than the time that software takes
   from that read to the end of the ``RUN`` = 0 write (0x8000 gives 252 us at
   7.69 ns). Its steps wait for the partners' sets as in a run, and the
   partners' owed reads are made as its sets arrive.
#. Wait until every outbound beat has been taken, write ``LINE_ENABLE`` on
   each instance and then write ``RUN`` = 1 to each, in any order.

Step ``e`` is then step ``N`` on every instance, and the first set that each
side takes after the change is its partner's output of step ``e``. On an
instance that ran in the second step, step ``e`` starts no earlier than ``P``
cycles after its last start, and its partners stall for its sets until then.
A change written during a run
counts every beat taken up to cycle ``S`` as old, so a partner must not send
a set of the new pairs before step ``e`` starts here, and must have sent every
set of the old pairs that step ``e - 1`` reads, since that step waits for them
(the first outbound beat of step ``e`` is a safe sign for the partner). A partner that
keeps running with the old pairs does not fit this rule. Its sets after the
change are counted from 0 at whatever step it has reached, so its waves arrive
with the wrong delay, and while no pair is in force here its beats wait on the
port and can stall it. Release 1.1 counts sets from the start command across
every change and keeps counting while no pair is enabled, so after about 512
such steps its 10-bit counts wrap (see the integration notes).

Delay 1 lets a partner's step ``n`` output reach our step ``n+1``. The
integration notes give the fabric latency that this allows.

Outbound beats and probe words
------------------------------

Outbound beats are held in a buffer of one step's beats behind the output
register. A beat stays on the port, unchanged, until ``wave_out_ready`` is
seen high with ``wave_out_valid``. When a step's first-pass results are due
and the buffer still holds beats of the previous step, the compute pipeline
stalls until they have gone.

Probe words have no back-pressure. ``probe_valid`` is high for one cycle per
word, and at most 16 words leave per step. Words of one step all leave before
the first word of the next.

Latencies
---------

Cycle ``S`` is the start cycle of a step, the cycle in which its first column
enters the pipeline. With no stall:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle, eight lanes
     - Cycle, four lanes
   * - Strobe last seen by the step
     - ``S - 2``
     - ``S - 2``
   * - First outbound beat (pair 0) on ``wave_out``
     - ``S + 24``
     - ``S + 24``
   * - Second outbound beat (pair 1), with ``wave_out_ready`` high
     - ``S + 25``
     - ``S + 25``
   * - First probe word of pass ``q``
     - ``S + 24 + 16q`` (``q`` = 0, 1)
     - ``S + 24 + 16q`` (``q`` = 0 to 3)
   * - Start of the next step
     - ``S + 39``
     - ``S + 71``

A stall adds its length to every later event of the step. With delay 1 and
both instances in step, an inbound set that completes on ``wave_in`` within
6 cycles of the first outbound beat of the same step (8 when only pair 1 is
enabled) keeps the step at 39 cycles. At four lanes a set that completes
within 38 cycles of the first outbound beat (40 with pair 1 alone) keeps the
71-cycle step. Each cycle later adds one cycle to the step. The bounds come
from the ring. It judges the set for line end ``k`` in cycle ``S + 32 + k`` at
eight lanes (``S + 64 + k`` at four), ``k`` cycles after the step's last
column reaches the issue stage, and it counts a set two cycles after its last
beat is taken.

Run, halt and start
-------------------

``CTRL.RUN`` = 1 lets steps start one after another. A step starts when the
previous one has done its last write-back, the step timer allows it
(``STEP_PERIOD`` cycles after the previous start, or at once for 0), no read
that a halt left owed is outstanding, and nothing stalls. ``STATUS.OVERRUN`` is set when, with ``RUN`` = 1 and
``STEP_PERIOD`` other than 0, the period has run out and the next step cannot
start in that cycle. A period shorter than the step therefore runs steps back
to back and sets it, and so does a stall longer than the period.

The wait before a step start uses the ``STEP_PERIOD`` copied at the previous
step start or start command. A start command ends the wait for the step timer,
so the first step follows at once. Setting ``RUN`` after a halt, or a start
command, never sets ``OVERRUN`` by itself, except with ``STEP_PERIOD`` =
0xFFFF: the timer then stays at the period, so once 65,535 cycles have passed
since the last step start, or after a start command, a step that cannot start
at once after ``RUN`` is set sets ``OVERRUN``.

Clearing ``RUN`` during a step lets that step finish, with its beats and probe
words, and starts no further step. Such a step never waits for an inbound
set. Where the set that the next step's incident wave of a line end needs is
not complete when the step's last column reads it, that read is owed and is
made once the set has been taken, while the solver is halted too. A step
already stalled for such a set when ``RUN`` = 0 lands goes on at once.
``STATUS.BUSY`` is ``RUN`` or a step in the pipeline, and falls when the last
write-back and the buffer swap are done, within one step's length of the
write plus any stall for the outbound buffer or coefficient writes, whatever
the partners do. Outbound beats and probe words may still be leaving after
that. Setting ``RUN`` again continues with the next step number, and that
step starts once the owed reads are made.

After a halt ``STATE_c`` shows the vector that the next step will use. A
column taken from a line end whose read is still owed shows the last wave
read from the ring for that line end, which is undefined after a reset, until
the set is in. The front buffer is
loaded again about ten cycles after the set's last beat is taken. A start
command drops owed reads.

Writing 1 to ``CTRL.START`` while ``STATUS.BUSY`` = 0 loads every front buffer
entry ``c`` from ``HOLD_c``, clears the step count, the switch flags, the
long-run flag and the inbound and outbound set counts. Inbound beats of a
set that is not yet complete are discarded, so the partner must begin again
at pair 0. ``STATUS`` keeps the set index of the last step until the next step
starts. A start written
while ``STATUS.BUSY`` = 1 is ignored and the access ends with
``apb_pslverr`` = 1. A write of 3 to ``CTRL`` when idle starts and runs.

The stall
---------

The compute pipeline stalls for the step timer, for the outbound buffer, for
a late inbound set while ``RUN`` = 1 and for one cycle per APB coefficient write. A stall of any
length leaves every result bit-exact. The step timer, the outbound drain,
inbound capture and ring writes, gate capture, the registers, the clock
crossing, probe output and coefficient writes run through a stall.

Registers
---------

The registers sit in the compute domain and are reached through a clock
crossing, so every access has wait states. With both clocks running and
neither domain in reset, an access completes within 12 ``apb_clk`` cycles.
``apb_pslverr`` is set for an unmapped address, a write to a read-only
register, a read in the coefficient window, a ``LINE_END`` write that would
leave ``DELAY`` at 0 after its byte strobes, a raise of the largest enabled
delay that the ring cannot hold (see `Raising a delay`_), a start while busy,
and any access while the APB side sees the compute domain in reset. That view follows
``rst_n`` through synchronizers, so for up to 6 ``apb_clk`` cycles after the
compute domain leaves reset an access may still be refused. Counted from the
setup cycle to the completing cycle, an isolated register access takes 5 to 6
``apb_clk`` cycles. An access is isolated when at least 2 idle ``apb_clk``
cycles (``apb_psel`` low) lie between the previous access's completing cycle
and its setup phase. With fewer it may wait for the crossing to return to
idle, and a back-to-back access takes up to 8 cycles. An access refused
because the APB side sees the compute domain in reset leaves the crossing
idle, so the next access that is not refused takes exactly the cycles of an
isolated access set up at the same point of the two clocks (5 to 6
``apb_clk`` cycles), whatever the gap before it.
A refused access changes nothing. Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``HWCFG``
     - RO
     - 0x0120_1008
     - [7:0] lanes (``LANES``, 8 here), [15:8] rows (16), [23:16] sets (32),
       [31:24] revision (1)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``; [1] ``START``, write 1 to start, reads 0
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY`` (RO); [1] ``OVERRUN`` (W1C); [2] ``LINE_ERROR`` (W1C);
       [12:8] set index of the latest step (RO); [23:16] switch flags (RO).
       A read during a step may show each flag of the previous or of the
       present step
   * - 0x000C
     - ``STEP_COUNT``
     - RO
     - 0
     - Steps started since the last start command
   * - 0x0010
     - ``STEP_PERIOD``
     - RW
     - 0
     - [15:0] cycles from one step start to the next, 0 runs free
   * - 0x0014
     - ``LINE_ENABLE``
     - RW
     - 0
     - [1:0] enable of line pairs 0 and 1
   * - 0x0018
     - ``PROBE_MASK``
     - RW
     - 0
     - [15:0] one bit per row
   * - 0x001C
     - ``SET_MAP``
     - RW
     - 0x1861_8618
     - Field ``b`` in bits [6b+5:6b]: [4:0] ``SOURCE_b``, [5] ``INVERT_b``.
       The reset value selects constant 0 for every bit
   * - 0x0020 + 4k
     - ``LINE_END_k`` (k = 0 to 3)
     - RW
     - 0x001 + 0x100 k
     - [7:0] ``DELAY_k`` (1 to 255), [9:8] ``OUT_ROW`` of line end k
   * - 0x0030
     - ``COLUMN_SOURCE_LO``
     - RW
     - 0
     - Source of columns 0 to 7, field ``c`` in bits [4c+2:4c]
   * - 0x0034
     - ``COLUMN_SOURCE_HI``
     - RW
     - 0
     - Source of columns 8 to 15, field ``c-8`` in bits [4(c-8)+2:4(c-8)]
   * - 0x0040 + 4i
     - ``THRESHOLD_i`` (i = 0 to 7)
     - RW
     - 0
     - [17:0] ``LEVEL_i`` (signed), [27:24] ``ROW_i``
   * - 0x0080 + 4c
     - ``HOLD_c`` (c = 0 to 15)
     - RW
     - 0
     - [17:0] held input ``c`` (signed), also the start value of entry ``c``
   * - 0x00C0 + 4c
     - ``STATE_c`` (c = 0 to 15)
     - RO
     - 0
     - [17:0] front buffer entry ``c``
   * - 0x4000 to 0x7FFC
     - ``COEF``
     - WO
     - none
     - Coefficient window, see below

Column source codes: 0 takes ``y[c]``, 1 takes ``HOLD_c``, 2 and 3 give zero,
4 to 7 take the incident wave of line end 0 to 3.

Coefficient window
------------------

A write at byte address ``0x4000 + 4 * ((set * 16 + column) * 8 + pair)``
writes rows ``2*pair`` (bits [15:0]) and ``2*pair + 1`` (bits [31:16]) of
that column of that set. Byte strobes select the bytes written. Each write
becomes one masked write of one coefficient SRAM and costs the compute
pipeline one stall cycle. The window cannot be read back.

A write to a word of the set that the running step uses may land before or
after that step reads the word, so its effect on that step is free. Software
that needs a known result writes only sets that no running step selects, or
halts first.
