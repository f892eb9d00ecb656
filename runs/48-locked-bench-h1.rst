Run 48: release 1.5's working layout signed off with the current locked bench
=============================================================================

The locked testbench changed after run 47. After a halt it now waits until
its partner has completed every set up to the one for the last step that ran
(in a run that halts at the change step, the old sets that the solver
reads), and 32 cycles more, before it checks ``STATUS``, ``STATE_c`` and
``CTRL``. Its checks and test cases are otherwise the same. Commit 74fa6b9
takes that bench into ``tb/`` byte for byte and empties ``tb/pending``.

Neither RTL, constraints nor flow changed, so the full sign-off at 7.69 ns ran
at 6 threads on run 46's working build (variant ``h1``), whose DEF, database
and netlists are byte for byte run 47's::

   signoff run signoff/huahine_sss.toml -D variant=h1 --out build/signoff/s48-h1 -j 6

It ended after about 22 minutes::

   PASS  bench        16 of 16 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  gatesim      24 of 24 items passed, 621 s
   PASS  mutants      2 of 2 items passed, 1064 s
   SIGNOFF PASS huahine_sss: 33 passed; not applicable: levels

Every check that run 46 and run 47 passed at 7.69 ns passed again, and the
figures line equals run 47's (setup +0.325 ns, hold +0.074 ns, power
11.968 mW, 31,395 synthesized cells). The four groups that were open:

- bench: all 16 runs, ``test=enable`` included, passed on the RTL.
- coverage: 563 of 563 lines and 228 of 228 branches (100 %).
- gatesim: 24 of 24, so every run, ``test=enable`` included, passed on the
  synthesized and on the final netlist.
- mutants: 26 of 30 caught (survivors 3, 9, 15 and 28) and 18 of 20 in
  control (survivors 92 and 101), the same survivors as run 46's scratch
  run without ``test=enable``.

The layout is run 47's, so ``47-release-1.5-layout.png`` and
``47-release-1.5-clock-tree.png`` show it.

Not run here: the 8.51 ns configuration, the project checks of ``make
signoff`` and the release bars. Run 49 ran them on a clean build.
