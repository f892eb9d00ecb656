Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01 trial placement
     - 2026-12-23
     - 4253bfb
     - Detailed placement
     - 0.00 (slow, func, ideal clocks)
     - 0.00
     - -0.57 (fast, ideal clocks, SRAM inputs)
     - 0 (trial global route)
     - not run
     - 1,304,071 design area, 54 %
   * - 02 scan chains and clock tree
     - 2026-12-23
     - working tree
     - Clock tree and repair
     - +0.014 (slow, placement parasitics)
     - 0.00
     - +0.051
     - not run
     - not run
     - 1,380,640 instance area, 57.4 %
   * - 03 first routed layout and GDS
     - 2026-12-24
     - working tree
     - GDS
     - -0.248 (flow report, nominal RC)
     - -0.38
     - -0.082 (slow, SRAM A_DIN)
     - 0
     - 0 (router)
     - 1,387,110 instance area, 57.7 %
   * - 04 first full sign-off (layout of 03)
     - 2026-12-24
     - working tree
     - Sign-off, FAIL
     - -0.822 (func, slow)
     - -3.12
     - -0.058 (func, slow)
     - 0
     - 62 (pSD.k)
     - 636,593 cell area, 57.7 %
   * - 05 repair margins, second repair after hold
     - 2026-12-24
     - working tree
     - Detailed route, stopped (62 violations at iteration 10)
     - +0.275 (global route estimate)
     - 0.00
     - +0.15 (global route estimate)
     - 0
     - 62 (router, Metal4 shorts over the ring SRAM)
     - 1,413,060 instance area, 58.7 %
   * - 06 halos on whole sites
     - 2026-12-24
     - working tree
     - GDS
     - +0.156 (flow report, nominal RC)
     - 0.00
     - +0.051
     - 0
     - 0 (router)
     - 1,414,770 instance area, 58.7 %
   * - 07 routing obstructions over the SRAMs
     - 2026-12-24
     - working tree
     - Detailed route, stopped (2 violations after the antenna round)
     - not judged
     - not judged
     - not judged
     - 0
     - 2 (router, TopMetal1 spacing)
     - not judged
   * - 08 sign-off of run 06
     - 2026-12-24
     - working tree
     - Sign-off, FAIL (slack)
     - -0.338 (func, slow)
     - -2.32
     - +0.035
     - 0
     - 0
     - 664,254 cell area, 58.7 %
   * - 09 setup ECO on run 06
     - 2026-12-24
     - working tree
     - GDS, timing sign-off only
     - -0.100 (func, slow)
     - -0.27
     - +0.035
     - 0
     - 0 (router)
     - not judged
   * - 10 tighter flow bound on the APB crossing
     - 2026-12-24
     - 7181454
     - GDS, timing sign-off
     - +0.542 (func, slow)
     - 0.00
     - +0.006 (func, fast)
     - 0
     - 0 (router)
     - 1,414,600 instance area, 58.7 %
   * - 11 full sign-off of run 10
     - 2026-12-24
     - 7181454
     - Sign-off, PASS
     - +0.542 (func, slow)
     - 0.00
     - +0.006 (func, fast)
     - 0
     - 0
     - 664,087 cell area, 58.7 %
   * - 12 make signoff from a clean checkout
     - 2026-12-24
     - 0f6f25e
     - Sign-off (PASS) and own checks
     - +0.542 (slow, func, sign-off)
     - 0.00
     - +0.006 (fast, func)
     - 0
     - 0
     - 664,087 cell area, 58.7 %
   * - 13 wire estimate against sign-off (run 10's layout)
     - 2026-12-24
     - 629b740
     - Analysis, no layout
     - +0.37 (slow, fitted estimate)
     - 0.00
     - +0.068 at the ring SRAM (fast, fitted estimate)
     - 0
     - not run
     - not judged
   * - 14 stricter antenna deck and worst paths (run 10, 11)
     - 2026-12-24
     - cf21648
     - Reports on run 10's GDS and run 11
     - +0.542 (slow, func)
     - 0.00
     - +0.006 (fast, func)
     - 0
     - 0 antenna markers over 220
     - 664,087 cell area, 58.7 %
   * - 15 APB4 port rules and mutants
     - 2026-12-24
     - c5c0fda
     - RTL bench, coverage and mutants
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - 16 SRAM antenna diodes
     - 2026-12-24
     - 629b740
     - Detailed route, stopped (82 violations in iteration 4)
     - 0.00 (global route, 0.1 ns margin)
     - 0.00
     - +0.10 (global route)
     - 0
     - 82 (router)
     - 1,408,154 instance area, 58 %
   * - 17 fitted wire estimate, no SRAM diodes
     - 2026-12-24
     - 629b740
     - GDS
     - +0.474 (flow report, typical RC)
     - 0.00
     - +0.079 (flow report)
     - 0
     - 0 (router)
     - 1,398,643 instance area, 58.0 %
   * - 18 sign-off of run 17
     - 2026-12-24
     - 2f3f8f1
     - Sign-off, PASS
     - +0.389 (slow, func)
     - 0.00
     - +0.073 (fast, func)
     - 0
     - 0
     - 648,131 cell area, 58.0 %
   * - 19 make signoff from a clean checkout, and the release
     - 2026-12-24
     - 2f3f8f1, scripts of d8e8aa1
     - Sign-off (PASS), own checks, release (PASS)
     - +0.389 (slow, func)
     - 0.00
     - +0.073 (fast, func)
     - 0
     - 0
     - 648,131 cell area, 58.0 %
   * - 20 delay raise: bench run ``raise`` on release 1.0's RTL and on the new RTL
     - 2026-12-24
     - ed5ba30
     - Bench (fails on 1.0, passes on new RTL)
     - see record
     - 
     - see record
     - 
     - 
     - 
   * - 21 TopMetal1 over the SRAMs, from run 17's tree
     - 2026-12-24
     - a6493b8
     - Global and detailed route, sign-off slack, routing, antenna (PASS)
     - see record
     - 
     - see record
     - 
     - 
     - 
   * - 22 decap and spare cells on release 1.0's netlist
     - 2026-12-24
     - 121745b
     - GDS, sign-off DRC, LVS, power, IR and others (PASS)
     - see record
     - 
     - see record
     - 
     - 
     - 
   * - 23 timing models with the block's variation, release 1.0's layout
     - 2026-12-24
     - b6365a7
     - Views, views check and its faults
     - see record
     - 
     - see record
     - 
     - 
     - 
   * - 24 mutant 27
     - 2026-12-24
     - d87b8a0
     - Bench resets run against the design and the mutant
     - see record
     - 
     - see record
     - 
     - 
     - 
   * - 25 release 1.1 layout, base variant (pins moved, then pins from 1.0)
     - 2026-12-24
     - 59f6724, 6cd7497
     - GDS; sign-off stopped after two failures
     - +0.387 (slow, sign-off)
     - 0.00
     - +0.066 (fast)
     - 0
     - not run
     - 1,411,433 design area, 59 %
   * - 26 ECO and sign-off of release 1.1
     - 2026-12-24
     - fbc8c0f
     - SIGNOFF PASS, own checks passed
     - +0.361 (slow, sign-off)
     - 0.00
     - +0.056 (fast)
     - 0
     - 0
     - 664,333 cell area
   * - 27 make signoff from a clean checkout, release
     - 2026-12-24
     - fbc8c0f (layout), f757886, 2750d05
     - SIGNOFF PASS twice (make signoff, --release), own checks passed
     - +0.361 (slow, sign-off)
     - 0.00
     - +0.056 (fast)
     - 0
     - 0
     - 664,333 cell area
   * - 28 bench run enable on release 1.1 and on the 1.2 RTL
     - 2026-12-24
     - working tree (patch of bae6f82)
     - Bench; fails on 1.1, passes on 1.2 with coverage and mutants
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 29 metal-only ECO of release 1.2 (seven layouts)
     - 2026-12-25
     - bae6f82
     - GDS; 0 routing violations
     - +0.316 (slow, read as sign-off reads)
     - 0.00
     - +0.044 (fast)
     - 0
     - 0 (detailed router)
     - 664,333 cell area, no cell added
   * - 30 sign-off of release 1.2 with its own checks
     - 2026-12-25
     - bae6f82
     - SIGNOFF PASS (31 checks), own checks passed
     - +0.316 (slow, sign-off)
     - 0.00
     - +0.044 (fast)
     - 0
     - 0
     - 664,333 cell area
   * - 31 directed check of the cycles around a pair change; SRAM pattern on the 1.2 sources
     - 2026-12-25
     - working tree (0c40a18 and the new check)
     - Bench; 17 cases pass on 1.2 (one after the note was corrected), fail with two planted faults and on 1.1
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 32 make signoff from a clean checkout, both releases; release bars
     - 2026-12-25
     - 91653aa
     - SIGNOFF PASS on 1.1 (33 checks) and 1.2 (32), own checks passed on both, layouts byte for byte runs 26 and 29
     - +0.316 (slow, sign-off, 1.2)
     - 0.00
     - +0.044 (fast, 1.2)
     - 0
     - 0
     - 664,333 cell area
   * - 33 release 1.2's function folded into the sources
     - 2026-12-25
     - working tree
     - Function (lock, design, bench, coverage, mutants; 1.1's RTL fails the locked ``enable`` run)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 34 power by kind and by unit, releases 1.1 and 1.2 (run 32's sign-off results)
     - 2026-12-25
     - working tree (5030ed5 and the new script)
     - Analysis; totals equal sign-off's on both releases, the check fails on four damaged tables
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 35 clock tree study on release 1.1's placement
     - 2026-12-25
     - working tree
     - Global route (three candidate trees at CTS, one at global route)
     - +0.097 (slow, global route, func)
     - not recorded
     - +0.092 (fast, global route)
     - 0
     - not run
     - not recorded
   * - 36 first release 1.3 layout, local trees without head balancing
     - 2026-12-25
     - 5a39fa5 and the tree in the working tree
     - GDS; sign-off failed parasitics (961 local clock nets named like their buffers) and the netlist checks
     - +0.091 (slow, global route; sign-off's not valid)
     - 0.00 (global route)
     - +0.100 (fast, global route)
     - 0
     - 0
     - 607,140 cell area
   * - 37 head latency balanced after the trunk (and trunk leaves moved, dropped)
     - 2026-12-25
     - 749d0d2
     - Global route (two variants from run 36's placement)
     - +0.006 (slow, global route)
     - 0.00 (global route)
     - +0.101 (fast, global route)
     - 0
     - not run
     - not recorded
   * - 38 release 1.3 layout, clean build, first sign-off
     - 2026-12-25
     - f2c13e3 (clean clone)
     - GDS and views; sign-off 31 checks passed, rebuilt and record failed on committed files
     - +0.250 (slow, sign-off)
     - 0.00
     - +0.068 (fast, sign-off)
     - 0
     - 0
     - 609,232 cell area
   * - 39 make release from a clean checkout
     - 2026-12-25
     - dfee4b1 (clean clone)
     - SIGNOFF PASS (33 checks) and every project check, then the release bars (SIGNOFF PASS); layout byte for byte run 38's
     - +0.250 (slow, sign-off)
     - 0.00
     - +0.068 (fast, sign-off)
     - 0
     - 0
     - 609,232 cell area
   * - 40 release 1.3 retimed at 7.69 ns
     - 2026-12-25
     - cb6077e layout, working tree scripts
     - STA only (run 39's extraction, clk at 7.69 ns)
     - -0.570 (slow, ``wave_in_valid``)
     - not recorded
     - +0.068 (fast)
     - 0
     - 0
     - 609,232 cell area
   * - 41 first release 1.4 layout, signed off at 7.69 and 8.51 ns
     - 2026-12-25
     - 2371a6e (working build, variant t1)
     - SIGNOFF PASS at both rates (32 checks each), goals 8 of 8 at 7.69 ns; stricter antenna check failed (221.3)
     - +0.344 (slow, sign-off, 7.69 ns)
     - 0.00
     - +0.070 (fast, sign-off)
     - 0
     - 0
     - 610,350 cell area
   * - 42 antenna diodes on the SRAMs' tie nets (dropped)
     - 2026-12-25
     - 3ec1273, 8536919 (variants t2, t3)
     - Detailed routing; stricter antenna check failed on the same net (221.8, 221.3)
     - +0.36 (slow, flow's report)
     - 0.00
     - not signed off
     - 0
     - 0
     - not recorded
   * - 43 make release from a clean checkout of 0df31fe
     - 2026-12-25
     - 0df31fe (clean clone)
     - SIGNOFF PASS at 7.69 and 8.51 ns (33 checks each), release bars PASS by hand; stricter antenna check failed (221.3); layout byte for byte run 41's
     - +0.344 (slow, sign-off)
     - 0.00
     - +0.070 (fast, sign-off)
     - 0
     - 0
     - 610,350 cell area
   * - 44 antenna marker traced to A_ADDR[4]; SRAM inputs repaired with their inner wiring counted
     - 2026-12-25
     - 4eb4a83 (working build, variant t4)
     - Sign-off at both rates: all checks passed but rebuilt (views committed after the run), goals 8 of 8 at 7.69 ns; stricter antenna check PASS, no marker
     - +0.286 (slow, sign-off, 7.69 ns)
     - 0.00
     - +0.054 (fast, sign-off)
     - 0
     - 0
     - 610,410 cell area
   * - 45 make release of release 1.4 from a clean checkout of 4eb4a83
     - 2026-12-26
     - 4eb4a83 (clean clone)
     - SIGNOFF PASS at 7.69 and 8.51 ns (33 checks each), every project check passed (stricter antenna check without a marker), release bars PASS; layout byte for byte run 44's
     - +0.286 (slow, sign-off)
     - 0.00
     - +0.054 (fast, sign-off)
     - 0
     - 0
     - 610,410 cell area
   * - 46 halt of coupled instances mended; first layout of release 1.5
     - 2026-12-26
     - 01b8b38 (working build, variant h1)
     - Sign-off at 7.69 ns SIGNOFF OPEN, 29 passed, open bench (locked run test=enable), coverage, mutants, gatesim; 8.51 ns coverage, gatesim and mutants (28/30, 18/20) PASS; scratch run without test=enable: coverage PASS, mutants 26/30, 18/20
     - +0.325 (slow, sign-off, 7.69 ns)
     - 0.00
     - +0.074 (fast, sign-off)
     - 0
     - 0
     - 611,150 cell area
   * - 47 make release of release 1.5 from a clean checkout of 489e33a
     - 2026-12-26
     - 489e33a (clean clone)
     - SIGNOFF OPEN at 7.69 ns (29 passed, the four tb/pending groups open), SIGNOFF PASS at 8.51 ns (33 checks), every project check passed, release bars FAIL on the open groups; layout byte for byte run 46's
     - +0.325 (slow, sign-off)
     - 0.00
     - +0.074 (fast, sign-off)
     - 0
     - 0
     - 611,150 cell area
   * - 48 release 1.5's working layout signed off with the current locked bench
     - 2026-12-26
     - 74fa6b9 (working build, variant h1)
     - SIGNOFF PASS at 7.69 ns (33 checks): bench 16/16, coverage 100 % / 100 %, gatesim 24/24, mutants 26/30, 18/20; figures equal run 47's
     - +0.325 (slow, sign-off)
     - 0.00
     - +0.074 (fast, sign-off)
     - 0
     - 0
     - 611,150 cell area
   * - 49 make release of release 1.5 from a clean checkout of 58ec52d
     - 2026-12-26
     - 58ec52d (clean clone)
     - SIGNOFF PASS at 7.69 and 8.51 ns (33 checks each; mutants 26/30, 18/20 and 27/30, 18/20), every project check passed, release bars PASS; views, pin and spare tables and clock tree picture byte for byte run 47's
     - +0.325 (slow, sign-off)
     - 0.00
     - +0.074 (fast, sign-off)
     - 0
     - 0
     - 611,150 cell area
