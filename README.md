# Huahine-SSS

Huahine-SSS is the switched state-space solver macro of a power-electronics
real-time simulator chip, in IHP SG13G2. Each step multiplies a 16-entry
vector of states, incident line waves and held inputs by a 16 x 16 matrix
chosen from 32 coefficient sets by the switch state, rounds the sums to 18
bits and sends them on as next states, outgoing waves and probe samples.
Eight MAC lanes share a 128-bit coefficient word every cycle, so a step takes
39 cycles of the compute clock: 300 ns at 130 MHz (7.69 ns).
Coefficients and thresholds arrive over APB4, waves over a valid/ready stream
each way, and gate signals with a strobe. The macro holds five 512x64 SRAMs
and about 31,000 synthesized cells.

![Routed layout of release 1.5](runs/47-release-1.5-layout.png)

## Release 1.5

Release 1.5 mends the halt of coupled instances. Apart from the halt it is
release 1.4's function, and it keeps release 1.4's clock, outline, pins and
pin order. It was built again from synthesis.
`make release` from a clean checkout of commit 489e33a built its layout
(run 47). `make release` from a clean checkout of commit 58ec52d, with the
same RTL, constraints and flow, built that layout again and gave
`SIGNOFF PASS` at 7.69 ns and at 8.51 ns, 33 checks each, passed every
project check and passed the release bars (run 49).

- In release 1.4 a step always waited at its last column for the inbound
  set that the next step's incident waves need, even with `RUN` = 0. Two
  instances halted in different steps then never came to rest: the later
  one waited for a set that its halted partner would never send, with
  `BUSY` = 1 (design review H-1).
- A step that ends with `RUN` = 0 now never waits for a set. The ring owes
  the reads of a set that is missing there and makes them once the set has
  been taken, while halted too, then loads the front buffer again. The next
  step start waits for them, and `wave_in_ready` stays open for the owed set
  while a pair change waits. The interface note (Run, halt and start) says
  what `STATE_c` shows meanwhile.
- The interface note (Changing the enabled pairs) and the integration notes
  (Line fabric) give the procedure that brings halted instances to one step
  count before the pairs change: the instances behind run alone with a
  raised `STEP_PERIOD` until `STEP_COUNT` shows the highest count.
- `make coupled` joins two instances through a fabric with a latency of two
  cycles, halts them with the writes in different steps at delays 1 and 2,
  brings them to one count, changes the pairs and runs again, and checks
  every beat, probe word and final register of both against the model at
  7.69 and 8.51 ns. Each instance came to rest within 80 cycles of its write.
  On release 1.4's RTL the later instance stays busy (`make coupled-fault`).
- With `RUN` held at 1 the ring, the sequencer and the state vector are
  proved sequentially equivalent to release 1.3's, as are release 1.4's
  (`make equiv`), so the change shows only in a halt.
- The locked bench's run `test=enable` halts one segment while the bench's
  partner is late with a set. It checks `STATUS`, `STATE_c` and `CTRL` once
  the partner has completed every set up to the one for the last step that
  ran, and 32 cycles more. It passes at both rates, on the RTL and on the
  synthesized and final netlists.
- Sign-off keeps 100 % line and branch coverage and caught 26 of 30 mutants
  and 18 of 20 in control at 7.69 ns, 27 of 30 and 18 of 20 at 8.51 ns
  (run 49). The new control survivor, mutant 101, lets the ring owe a read
  during a pipeline stall. It changes only when the next step may start,
  which no test measures.

## Release 1.4

Release 1.4 is a 130 MHz speed grade of release 1.3: the same function,
outline, pins and pin order, placed and routed again and closed at 7.69 ns,
so that a step takes 39 x 7.69 = 299.91 ns where release 1.3 took 332 ns.
The same layout is also signed off at release 1.3's 8.51 ns, for a top that
keeps 117.5 MHz. The port budgets are unchanged. `make release` from a
clean checkout of commit 4eb4a83 gave `SIGNOFF PASS` in both
configurations, 33 checks each with the goals of 1.4 met, every project
check passed, and the release bars passed (run 45). Release 1.4 is that
layout, byte for byte the one of run 44. Release 1.5 keeps all of the
following.

- Release 1.3's routed layout was timed at 7.69 ns first (`make retime`, run
  40). It failed in two classes: `wave_in_valid` by 0.570 ns (6 endpoints),
  where 22 cells of count logic followed the port, and the APB crossing by
  0.266 ns (11 endpoints), where every register write enable waited on the
  read view. The SRAM read stage passed by 0.031 ns, with the ring SRAM
  clocked 0.27 ns after its capture flops.
- The ring counts both outcomes of a beat from registers, so that
  `wave_in_valid` only selects. The register block judges a zero delay on
  the selected `LINE_END` register and takes the largest enabled delay as a
  two-level tree. Both modules are proved sequentially equivalent to
  release 1.3's (`make equiv`), and the locked bench passes at both rates
  with 39 step cycles.
- Each SRAM clock pin has a head of its own, padded to the latest register
  head less 0.2 ns, so that the SRAMs are clocked ahead of the registers
  that capture their data (plan, Clocking and reset).
- The compute clock is 7.69 ns in `constraints/func.sdc` (`CLK_PERIOD_NS`
  selects 8.51 ns for the second configuration), in the flow's constraints,
  synthesis and `design.json`. Decap stays at 886 pF (plan, Power grid).
- The LEF abstract now obstructs the whole outline on every layer that the
  macro uses. Release 1.3's left a 10.71 um strip along the south edge open
  to a top router, and the views check now fails on such an abstract.
- At 7.69 ns sign-off's mutant run leaves mutant 28 (the crossing's
  acknowledge without reset) alive, which the locked bench caught at
  8.51 ns. A directed check of APB accesses aborted by a compute reset
  (`make reset-abort`) kills it at both rates.
- The first 1.4 layout (run 41) failed the stricter antenna check at one
  SRAM input, 221.3 against 220. OpenROAD's antenna repair counted only the
  route outside the SRAM and left out the wiring that each SRAM input
  carries inside the macro (up to a ratio of 70 in the kit's LEF). The flow
  now reads a copy of the SRAM's LEF whose input gate areas are lowered by
  that wiring, so that the repair sees the whole ratio, and the check traces
  a gate inside an SRAM through the macro's wiring to the pin that its net
  reaches (run 44). Release 1.4's layout has no antenna marker at all, and
  release 1.5's has 8 markers at 2 gates, worst ratio 203.5 (run 47).

Power on the workload at the typical corner, sign-off's figures, with the
split by kind from `make power-breakdown` (release 1.4 from run 45, release
1.5 from run 47):

| Kind | 1.4 at 117.5 MHz | 1.4 at 130 MHz | 1.5 at 117.5 MHz | 1.5 at 130 MHz |
|---|---|---|---|---|
| Clock buffers | 3.03 mW (1,405 cells) | 3.32 mW | 2.82 mW (1,322 cells) | 3.08 mW |
| Clock gates | 0.24 mW | 0.27 mW | 0.24 mW | 0.27 mW |
| Clock network, sign-off's group | 3.28 mW | 3.58 mW | 3.07 mW | 3.35 mW |
| Flops | 3.19 mW | 3.43 mW | 3.26 mW | 3.50 mW |
| Combinational | 1.34 mW | 1.43 mW | 1.35 mW | 1.45 mW |
| SRAMs | 3.50 mW | 3.65 mW | 3.50 mW | 3.65 mW |
| Ties, diodes, decap and fill | 0.02 mW | 0.02 mW | 0.02 mW | 0.02 mW |
| Total, one instance | 11.33 mW | 12.11 mW | 11.20 mW | 11.97 mW |
| Total, four instances | 45.31 mW | 48.45 mW | 44.79 mW | 47.88 mW |

Against release 1.3 (run 38), the SRAM heads and 40 more pads add 72 clock
cells and 0.23 mW at 117.5 MHz.

## Rebuilding releases 1.0 to 1.4

Main builds release 1.5 only, with `make release` in a clean clone, as run
49 did. Release 1.4 is rebuilt from commit 4eb4a83 in
a clean clone with `make release`, as run 45 did; its bench and cases equal
today's locked ones. Release 1.3 is rebuilt from commit cb6077e in
a clean clone with `make release`, which reproduced run 38's layout in run
39; its bench and cases equal today's locked ones, so its lock check passes.
Releases 1.1 and 1.2 are rebuilt from commit 86cd762 in a clean clone with
`make signoff` and then `make release`, as run 32 did, and release 1.0 from
commit 2f3f8f1 the same way (run 19). The lock check at those commits
compares the bench in their `tb/` with today's locked bench, which is
release 1.2's, so it fails there (at 86cd762, 8 of 80 locked files differ or
are missing). The other checks at those commits do not read the lock.
Release 1.2 is release 1.1's layout with a metal-only ECO (run 29), release
1.1 release 1.0's outline and pins with a new layout (run 26), release 1.3
a new layout of release 1.2's function (run 38), release 1.4 a new layout of
it at 7.69 ns (run 45) and release 1.5 a new layout with the mended halt
(run 47).

## Targets and results

Release 1.4 from run 45 (`make release` from a clean checkout of commit
4eb4a83, signed off at both rates), release 1.5 from run 47 (`make release`
from a clean checkout of commit 489e33a) and, for coverage and mutants, run
49 (`make release` from a clean checkout of commit 58ec52d, which built the
same layout again and signed it off at both rates), unless the row says
otherwise. Runs 44 and 46 built the same layouts in the working
build. Both releases meet every target.

| Target | Limit | Release 1.4 | Release 1.5 |
|---|---|---|---|
| Compute clock, setup, `func` (slow / typical / fast) | 7.69 ns, and 8.51 ns in the second configuration | +0.286 / +1.718 / +2.217 ns at 7.69 ns; +1.106 / +2.538 / +3.037 ns at 8.51 ns | +0.325 / +1.817 / +2.266 ns at 7.69 ns; +1.145 / +2.637 / +3.086 ns at 8.51 ns |
| Hold, `func` (slow / typical / fast) | 0.05 ns uncertainty | +0.266 / +0.137 / +0.054 ns | +0.256 / +0.146 / +0.074 ns |
| Scan shift, `shift` at 40 ns |  | setup +24.69 ns (slow), hold +0.078 ns (fast) | setup +25.05 ns (slow), hold +0.074 ns (fast) |
| Step time (`bench_step_cycles * period_ns`) | at most 300 ns | 299.91 ns | 299.91 ns |
| APB crossing (`make worst-paths`) | one compute period | +0.480 ns at 7.69 ns, +1.300 ns at 8.51 ns | +0.506 ns at 7.69 ns, +1.326 ns at 8.51 ns |
| Port budgets (`make worst-paths`) | wave 4.3, gate 3.4, probe 3.8, APB 9 ns | worst +0.810 ns at 7.69 ns (`wave_*` in), +1.630 ns at 8.51 ns | worst +1.021 ns at 7.69 ns (`wave_*` in), +1.841 ns at 8.51 ns |
| Step loop (step cycles minus 256 / lanes), bench `workload` | at most 11 | 7 (`step_cycles` 39) | 7 (`step_cycles` 39) |
| Lanes, bench `workload` | at least 4 | 8 | 8 |
| Insertion delay, every flop and SRAM clock pin (`make clock-report`) | at most 2.7 ns | 2.106 ns slow, 0.842 ns fast | 2.202 ns slow, 0.851 ns fast |
| Clock skew, same pins | at most 0.6 ns | 0.485 ns slow, 0.200 ns fast | 0.515 ns slow, 0.179 ns fast |
| Clock pin slew, typical | at most 150 ps | 80.6 ps | 92.1 ps |
| Clock network power, workload, typical | at most 4.0 mW | 3.58 mW at 130 MHz, 3.28 mW at 117.5 MHz | 3.35 mW at 130 MHz, 3.07 mW at 117.5 MHz |
| Power, workload, typical | at most 13.5 mW at 130 MHz, 12.5 mW at 117.5 MHz | 12.11 mW at 130 MHz, 11.33 mW at 117.5 MHz | 11.97 mW at 130 MHz, 11.20 mW at 117.5 MHz |
| Static IR drop, fed at the chip grid's crossings | 3 % per rail | 0.050 % (0.60 mV) at 130 MHz | 0.055 % (0.67 mV, VSS) at 130 MHz |
| Outline, pins, pin order | die area 2,479,305 um2; equal to the release before | equal to 1.3 (`[frozen]`), LEF pins byte for byte 1.3's | equal to 1.4 (`[frozen]`), LEF byte for byte 1.4's |
| Starting utilization (`scripts/check_targets.tcl`) | 53 % | 53.11 % | 53.19 % |
| Aspect ratio | 1.5 | 1.501 | 1.501 |
| Cells | about 30,000 | 31,284 synthesized, 39,904 placed, 610,410 um2 | 31,395 synthesized, 39,909 placed, 611,150 um2 |
| Decap, spares | at least 886 pF and 290 spares | 886.0 pF; 290 spares in the same 29 groups (`doc/spares.rst`) | 886.0 pF; 290 spares in the same 29 groups |
| DRC (main and extra rules), LVS | clean | clean | clean |
| Antennas, stricter deck (`make antenna`) | ratio at most 220 | no marker (221.3 on the first 1.4 layout, run 41) | worst 203.5 (8 markers at 2 gates) |
| Coverage | 90 % lines and branches | 100 % / 100 % | 100 % / 100 % at 7.69 and 8.51 ns |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 at 7.69 ns; 27 of 30, 19 of 20 at 8.51 ns | 26 of 30, 18 of 20 at 7.69 ns; 27 of 30, 18 of 20 at 8.51 ns |
| SRAM production pattern (`make arraytest`, CI) | every reachable bit at 0 and 1 | 100 % of each coefficient SRAM, 56.25 % of the ring SRAM, at 7.69 ns | same, on 1.5's RTL at 7.69 ns (`make arraytest` in CI on 58ec52d, 194,635 `clk` cycles) |

The macro is one flat level, so there is no hierarchy whose flat timing the
project would have to check on top of sign-off's. Run records are in `runs/`,
with the table in `runs/runs.rst`, and the sign-off figures in
`runs/signoff.csv`.

## Open, weak or not checked

- The coupled test (`make coupled`) runs two instances on one clock, with
  one fabric latency (2 cycles) and one coefficient set, and watches an
  owed read for 3,000 cycles. It does not measure the cycle in which the
  front buffer is loaded again after an owed read, nor the start of the
  first step after one, so mutant 101 survives. A halt during a coefficient
  write stall, an instance at four lanes and more than two instances were
  not tried, nor a pair change written during a run whose halt then leaves
  a read owed, the case for which `wave_in_ready` stays open while reads
  are owed.
- The procedure that brings halted instances to one count rests on software
  writing `RUN` = 0 within `STEP_PERIOD` cycles of reading the count. The
  macro gives no single step of its own.
- The flow's copy of the SRAM LEF corrects the antenna repair for the
  macro's inner wiring, which the kit gives on Metal2 only, and the
  stricter antenna check traces only gates inside an SRAM through their net.
  Where that net meets the SRAM's outline at more than one point, all are
  printed but only the first is looked up for the pin name. A marker in a
  standard cell is still put on the input pin nearest to it.
- Apart from the halt the function is release 1.2's, so its open items stay: a pair that stays
  enabled across a change restarts with the others and reads zero for its
  delay, and a partner that keeps running with the old pairs is not
  supported (design review C-1, C-3). The directed check of the cycles
  around a change (`make edges`) leaves out delays changing inside a
  checked window and a start command written while busy, reads `LINE_ERROR`
  only at the end of a trial, and runs one seed under Verilator only.
- Each SRAM's pads aim at the latest register head less 0.2 ns, not at its
  own capture flops. On release 1.5's layout the SRAM read stage is the
  worst setup class (+0.325 ns, the ring SRAM), and the earliest SRAM pin
  sets the skew at 0.515 ns at slow, 0.085 ns inside the limit (design
  review G-1, run 47). Trimming the pads per SRAM after global route is not
  built.
- The tree builder clusters no heads, so some trunk buffers drive gates up
  to 1 mm away, and the pads bring every other head up to that late branch
  (design review T-3). A free group of a few sinks still gets a head of its
  own (T-4). The pads delay the registers and not their gate's own clock
  pin, so gate enables lose that delay: the stall enables hold +2.172 ns at
  7.69 ns (G-3, run 47). On release 1.4 the ring's entry gate enables were
  the worst `wave_*` input (G-2, run 45). On release 1.5 that class holds
  +1.021 ns at a register.
- The spare flops stay on the free clock. A spare clock gate with its enable
  tied low would stop their clock in timing too, since the timer takes tie
  cells as constants, and leave them unclocked (plan, Spare cells).
- The tree judge's total power reads above sign-off's (14.28 against
  12.11 mW on run 41's activity), so only its clock figure is used.
- In sign-off's mutant run at 7.69 ns (run 49) the bench stands at the
  bar, 26 of 30, with survivors 3, 9, 15 and 28, and 92 and 101 in control.
  At 8.51 ns mutants 3, 9, 15, 92 and 101 survive. Mutant 9 was caught
  there by the earlier locked bench (run 47) and survives the current one,
  which waits longer after a halt; which run caught it before was not
  traced. Mutant 28 (the crossing's acknowledge without reset) survives the
  locked bench at 7.69 ns, which catches it at 8.51 ns. `make reset-abort`
  kills it at both rates, but only through the interface note's rule that
  the first access after a refusal takes the cycles of an isolated access
  at the same clock phase, in 14 of 11,396 trials at 7.69 ns. Mutants 3 and 92 are proved
  equivalent (`make proofs`). Mutant 9 (`u_apb_cdc.pending` inverted) adds
  an `apb_clk` cycle to some accesses (run 15). The interface note now
  bounds isolated, back-to-back and post-reset accesses, and whether mutant
  9 keeps those bounds was not checked. Mutant 15 brings a new largest
  delay to `wave_in_ready` one cycle early, which the interface note's
  bound allows (run 15). Mutant 101 is described under Release 1.5.
- The equivalence of the changed modules with release 1.3's (`make equiv`)
  matches registers by name and puts a deterministic stand-in in place of
  the SRAM. For the ring, the sequencer and the state vector it holds only
  with `RUN` at 1, so it says nothing of a halt.
- Ring SRAM bits 36 to 63 are never used, so no functional pattern reaches
  them. The production pattern targets stuck-at cells only and was not
  converted to a tester format.
- The macro is delivered without fill. The chip's fill covers it (integration
  notes), and its coupling is not in the macro's timing. The kit's density
  rules are therefore not run on the macro (`decks.density` is not set).
- The IR figure rests on an assumed chip TopMetal2 grid at a 75.6 um pitch.
- The floorplan and scan target check traces each chain's clock with the same
  code as the stitching script, so a fault in that tracer would not show
  there. The scan flush runs both clocks at one period and would not see a
  mixed chain either. No ATPG patterns were generated.
- Clock-to-output arcs in the models can be up to 1.64 ps early at slow, and
  the models' clock tree paths are not derated (measured on release 1.1).
- The views were not tried in a top-level run, and the hand-off SDC names
  registers inside the macro as reference pins.

## Use

The test command, run by CI, is

    make test

It regenerates the test cases and compares them with `tests/cases`, runs the
`signoff` groups lock, design, bench, coverage and mutants, and lock, design
and bench of the 8.51 ns configuration, measures the SRAM production pattern
(`make arraytest`), runs the directed checks of the cycles around a change
of the line pairs (`make edges`), of APB accesses aborted by a compute
reset (`make reset-abort`) and of two coupled instances halted and brought
to one step count (`make coupled`), runs the two mutant equivalence proofs
(`make proofs`) and the equivalence of the modules changed since release
1.3 (`make equiv`) and the four-state reset simulation (`make ci-checks`).
Beside these, in a make of its own whose log it prints at the end, it takes
the flow through global placement with its own checks of the constraints and
supplies, runs `signoff run --early` on the placed database and checks the
floorplan and scan targets on the detailed placement (`make ci-layout`). It
fails if either part fails. It took 16 minutes at 8 threads on a clean clone
of e775218, with an empty HOME. Run one after the other on e772703, the two
parts took 25 minutes.

`make signoff` rebuilds the layout from a clean checkout to GDS, writes the
hand-off views, runs the full `signoff` at 7.69 ns and, in a second
configuration (`signoff/huahine_sss_8.51.toml`), at 8.51 ns, then the scan
chain flush, the four-state reset check, the clock report at both corners,
the floorplan and scan targets, the views check, the stricter antenna check,
the worst-path report and the power breakdown at both rates, the directed
pair-change check and the clock tree picture, and fails if any of them
fails. `make release` runs `signoff --release` at 7.69 ns after it, which
passed on release 1.5 (run 49).
`make retime` times a sign-off run's layout at another compute period
(`RETIME_PERIOD`, run 40).

Other targets: `make cases`, `make synth`, `make floorplan`, `make place`,
`make route`, `make gds`, `make views`, `make views-check`, `make pins`
(writes `doc/pins.rst`), `make abstracts` (refreshes `views/`), `make
antenna`, `make worst-paths`, `make clock-report`, `make clock-tree-png` (the
clock tree by level), `make judge-tree` (a stage's tree with the workload's
activity), `make power-breakdown` (sign-off's power by kind and
unit), `make rc-fit` (fits the wire estimate to a
sign-off run), `make power-sources`, `make spares` (writes `doc/spares.rst`)
and `make start-def` (writes the frozen check's start file). Each own check
has a target that shows it failing on a bad input: `xcheck-fault`,
`scan-flush-fault`, `scan-flush-spare-fault`, `targets-fault`,
`targets-spare-fault`, `clock-report-fault`, `views-check-fault`,
`antenna-fault`, `arraytest-fault`, `proofs-fault`, `edges-fault`,
`power-breakdown-fault`, `clock-tree-png-fault`, `judge-tree-fault`,
`annotation-fault`, `reset-abort-fault`, `coupled-fault`, `equiv-fault`.

Tools that the project needs, as installed on the build machine:
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, the IHP SG13G2
kit (`$PDK_ROOT/ihp-sg13g2`), Verilator, Icarus Verilog, KLayout, SymbiYosys
with Z3, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench and the APB4 port assertions (locked), and the list of bench items left open (`tb/pending`, empty) |
| `model/` | Python reference model and case generators |
| `tests/cases/` | Generated test cases |
| `tests/arraytest/` | Measurement of the SRAM production pattern |
| `tests/enable_edges/` | Directed check of the ready, raise and restart cycles around a change of the line pairs |
| `tests/reset_abort/` | Directed check of APB accesses aborted by a compute reset |
| `tests/coupled_halt/` | Directed test of two coupled instances halted, brought to one step count and run on other pairs |
| `tests/equiv/` | Equivalence of changed modules with an earlier release |
| `tests/clock_tree/`, `tests/annotation/` | Fault inputs for the clock tree picture and the parasitics guard |
| `tests/proofs/` | Equivalence proofs of two surviving mutants |
| `tests/xcheck/` | Four-state reset simulation (Icarus) |
| `tests/scan/` | Scan chain flush simulation |
| `tests/antenna/` | Fault layout for the antenna check |
| `tests/faults/` | Bugs planted by the sign-off configuration |
| `constraints/` | SDC for modes `func` and `shift`, the flow's repair SDC, the views' SDC |
| `flow/` | ORFS settings, the project's Tcl hooks, the fitted wire estimate |
| `scripts/` | Own checks and reports: targets, clock report, views, antennas, worst paths, wire fit, IR feed points |
| `views/` | Committed LEF and Liberty abstracts (generated by `make views`) |
| `signoff/` | Sign-off configurations (7.69 ns, and 8.51 ns over the same layout), locked limits, frozen start file |
| `doc/` | Plan, interface, integration notes, pin table, design review |
| `runs/` | Run table and records |
