Run 46: the halt of coupled instances mended, and its first layout
==================================================================

Two instances at delay 1, each written ``RUN`` = 0 in a different step, never
came to rest on release 1.4: the later one waited at its last column for a
set that its halted partner would never send (design review H-1). The ring
raised its stall for the next step's incident waves whatever ``RUN`` was.
Commit 01b8b38 lets a step that ends with ``RUN`` = 0 go on without the set.
The read of each line end whose set is missing is owed, made once the set
has been taken, and followed by a second load of the front buffer. The next
step start waits for owed reads, and ``wave_in_ready`` stays open for the
owed set while a written pair change waits, since that set belongs to the
old pairs.

Directed test
-------------

``make coupled`` joins two instances through a fabric that offers every beat
to the partner 2 cycles after taking it. Per case, A's ``RUN`` = 0 lands in
its step 10 and B's later, and the interface note's procedure then brings
both to one count, changes the pairs to pair 0 alone, runs 12 more steps and
halts again. Every beat, probe word and final register of both instances is
checked against the model.

===========================  ============  ============  =================
Case (7.69 ns)               Counts after  Counts after  Write to BUSY = 0,
                             the halt      catch-up      A / B, cycles
===========================  ============  ============  =================
delay1_apart                 11, 12        12, 12        57 / 31
delay1_early                 11, 12        12, 12        65 / 55
delay2_apart, B in step 11   11, 12        12, 12        78 / 57
delay2_apart, B in step 12   11, 13        13, 13        49 / 49
back_to_back, 13 phases      4 apart       one count     38 to 71
===========================  ============  ============  =================

It passed at 7.69 and 8.51 ns (``COUPLED PASS 17 attempts`` at each) in 60 s.
On release 1.4's RTL (commit 445a64b) every case failed through its own
check, for example::

   MISS back_to_back: attempt 12, first halt, B BUSY still 1 3000 cycles after its RUN = 0 write

With ``RUN`` held at 1 the new ring, sequencer and state vector are proved
sequentially equivalent to release 1.3's (1,247, 203 and 1,588 cells), and
the ring's proof with ``RUN`` held at 0 fails, as ``make equiv-fault``
requires.

The locked bench
----------------

The locked bench's run ``test=enable`` failed at 7.69 ns::

   BENCH FAIL 1159797000: STATE_2 after step 70: read of 00c8 gave 00026b33, expected 000254dd

The bench halted a segment while its partner was late with the set for
line end 2 (owed from 1,158,518 ns). The step came to rest at once, the
bench read ``STATE_2`` at 1,159,797 ns, and the set arrived at 1,159,848 ns,
after which the owed read loaded the expected value. Release 1.4's step
waited there for the set, so its ``BUSY`` fell only after it. At 8.51 ns the
run passed. Coverage, mutants and gate-level simulation refuse to judge
while a run fails, so the run and these checks went into ``tb/pending``.

Layout
------

The flow ran from synthesis at 8 threads (variant ``h1``, 31,395 cells
synthesized against 31,284), global route with no overflow and a worst slack
of +0.14 ns at the flow's corner, detailed route clean after one antenna
pass (5 diodes inserted). Sign-off at 7.69 ns::

   SIGNOFF OPEN huahine_sss (not signed off): 29 passed; open: bench, coverage, mutants, gatesim; not applicable: levels

============================  ===========================  ===========================
Figure, 7.69 ns               Run 45 (1.4)                 Run 46
============================  ===========================  ===========================
Setup, slow / typical / fast  +0.286 / +1.718 / +2.217 ns  +0.325 / +1.817 / +2.266 ns
Hold, slow / typical / fast   +0.266 / +0.137 / +0.054 ns  +0.256 / +0.146 / +0.074 ns
Shift setup, slow             +24.69 ns                    +25.05 ns
Power, workload, typical      12.11 mW                     11.97 mW
Clock network                 3.58 mW                      3.35 mW
IR drop, VDD                  0.050 %                      0.051 %
Clock pin slew, typical       80.6 ps                      92.1 ps
Cell area                     610,410 um2                  611,150 um2
Wire                          2.28 m                       2.27 m
============================  ===========================  ===========================

The layout is byte for byte run 47's, so ``47-release-1.5-layout.png`` and
``47-release-1.5-clock-tree.png`` show it. The worst setup path is now the
ring SRAM's read, ``A_DOUT[5]`` to
``u_ring.g_wave[2].wave_q[5]``, and the worst hold at fast runs from
``scan_in[2]`` to a ``LINE_END_2`` register.

Checks of the function without the failing run
----------------------------------------------

To see what the locked bench alone does with the new logic, sign-off's
design, bench, coverage and mutant groups ran in a scratch copy of the tree
whose ``design.json`` left out ``test=enable``. This is not a sign-off and
nothing of it was committed. Coverage passed, 3 of 3 items. Mutants: 26 of
30 caught (survivors 3, 9, 15 and 28, as on release 1.4) and 18 of 20 in
control (survivors 92 and 101). Mutant 101 is new::

   survivor 101 (control): rtl/hss_ring.sv:228: u_sequencer.ring_stall stuck at 0 as the condition of 'owed_q <= owed_q | (read_slot & deferred_q);'

It owes a read during a pipeline stall. If the set arrives in that stall,
the read is made twice from the same slot, so the data stay right and only
the earliest start of the next step moves, which no test measures.

The 8.51 ns configuration on the same layout passed coverage (3 of 3),
gate-level simulation (24 of 24) and mutants (28 of 30, 18 of 20 in
control, survivors 3, 15, 92 and 101).

Not done in this run: the project's checks of ``make signoff`` and the full
sign-off at 8.51 ns. The clean build of the same commit did them (run 47).
