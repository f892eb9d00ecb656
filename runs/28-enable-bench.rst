Run 28: bench run ``enable`` on release 1.1 and on the release 1.2 RTL
=======================================================================

Release 1.1's README listed a fault found by reading the RTL: with no line pair
enabled, the ring's 10-bit leads (sets taken minus steps read) fall by one a
step and wrap after about 512 steps, and an accepted ``LINE_ENABLE`` change
during a run had no bench case. The interface note now specifies the change
(Changing the enabled pairs), the model follows it, and the bench gained the
run ``enable``. Both are part of the release 1.2 patch (``eco/release-1.2.patch``),
which make applies to a copy of the sources (``make eco12-source``).

The run compares every outbound beat and probe word with the model under
random ``wave_out_ready`` stalls and random gaps in the partner's beats:

================  ====================================  ==============  =====
Sub-run           Change                                Written in      Step
================  ====================================  ==============  =====
A                 none for 600 steps, then both pairs   step 600        601
B                 none for 1,100 steps, then pair 1     step 1100       1101
C1, C2            pair 1 beside pair 0                  held step       41, 301
D1, D2            one of two pairs disabled             held step       531, 61
E                 pair 1 exchanged for pair 0           held step       101
F1, F2            last pair disabled                    held step       271, 21
no change         pairs written 3 then 1                held step 50    none
H                 pair 1 beside pair 0, timed           step 80         81
G1, G2            halt, write, run                      while idle      61, 45
================  ====================================  ==============  =====

A and B also raise delays after the enable (accepted and refused), and B runs
to step 2181 to pass the 10-bit wrap after the change. During a run the bench,
as partner, sends the new pairs' set 0 only after the first outbound beat of
step ``e``.

Release 1.1 fails
-----------------

All of release 1.1's ``rtl/`` (commit dcb35af), with the 1.2 bench and cases,
``--only bench``, run ``enable`` alone::

   BENCH FAIL 243357000: write of 00000003 to 0014 strobe f: pslverr 1, expected 0
   BENCH FAIL 245041000: step 604 probe word 0: expected step 0 row 0 value -2326, seen step 0 row 0 value -1301
   BENCH FAIL: 33944 failures

After 600 steps with no pair the lead has wrapped to a large positive value,
so the raise check refuses the enabling write (sub-run A, step 600), no pair
comes into force, and from step 604, the first step that reads a wave, the
rows differ. The run then hangs until the watchdog. This is review row P-8.

Two reduced copies of the case, with A and B left out, and with only G1 and
G2, also fail on release 1.1: the first hangs at step 42 (pair 1 enabled
beside pair 0 at step 41, and release 1.1 waits for a set counted from the
start command), the second with ``wave_in_ready is high in 200 of 200 idle
cycles with LINE_ENABLE changed`` and 325 failures from step 62.

Release 1.2 passes
------------------

``signoff run signoff/huahine_sss_1.2.toml --only lock,design,bench`` on the
patched copy: every run passes, 22 s for the group (``enable`` 3.7 s of wall
time). Coverage on the patched RTL and bench: 542 of 542 lines and 209 of 209
branches. Mutants: 27 of 30 (survivors 3, 9 and 15) and 19 of 20 in control
logic (survivor 92), none in the changed logic (runs 28 and 30). During the
work a mutant of an earlier form of the ready hold (``run`` stuck at 0)
survived the first form of the case and was caught once sub-run H was added.

A first form of the change held ``wave_in_ready`` low whenever the written
pairs differed from those in force. The bench hung on it (no transfer for
100,000 cycles): written during a run before the partner's last old set for
step ``e`` had arrived, step ``e - 1`` waited for that set while ready stayed
low. The hold now applies only between steps (review row C-8). The layout
then asked for the restart to be registered (review row C-9, run 29), which
moves the clear to cycle ``S + 2``. The bench follows the note as it stands
and passes on the final RTL (run 30).

Not covered: a beat taken in cycle ``S + 1`` when the last pair is disabled,
a raise checked in cycle ``S + 1``, ready in cycle ``S + 2``, the halt, write
and run procedure with ``STEP_PERIOD`` other than 0, and a partner that keeps
running with the old pairs. Outbound stalls pause around the write in A, B
and H.
