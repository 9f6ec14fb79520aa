Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV for setup and at the fast corner for hold,
unless the row says otherwise. Each record below the table has the paths
or report lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 9 9 9 8 7 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth-1
     - 6074fa3
     - synthesis
     - +0.009 (estimate)
     - 0
     - not judged
     -
     -
     - 1,255,657 um2 of cells, 78,306 cells
   * - place-1
     - 6074fa3
     - detailed placement, ideal clocks
     - -1.328
     - -266.4
     - not judged
     -
     -
     - die 2,623 um wide
   * - place-2
     - cba6edf
     - detailed placement, ideal clocks
     - +0.060
     - 0
     - not judged
     -
     -
     - 82,086 cells, die 2,623 um wide
   * - place-3
     - 8054a12
     - detailed placement, ideal clocks
     - +0.144
     - 0
     - not judged
     -
     -
     - die 2,693.76 x 1,682.10 um, 46.21%
   * - gds-1
     - 8054a12
     - global route
     - +0.008
     - 0
     - -0.040
     - 2
     -
     - stopped before detailed routing
   * - gds-3
     - c3080b4
     - GDS
     - +0.008
     - 0
     - +0.031
     - 0
     - 0 (router)
     - flow's own extraction
   * - signoff-1
     - c3080b4
     - sign-off of gds-3
     - -0.354
     - -3.379
     - -0.075 (shift)
     - 0
     - see record
     - see record

   * - release-5
     - 578c80b
     - sign-off from a clean checkout
     - +0.176
     - 0
     - +0.042
     - 0
     - 0
     - die 4.531 mm2, 51.27% final
   * - eco-1 to eco-3, cts-pins-1
     - on 578c80b
     - SRAM pin ECO on the routed release-5 database
     - +0.169
     - 0
     - +0.061 (shift)
     - 0
     - 0 (router)
     - 13 buffers; SRAM slew margin 0.125 ns
   * - region-1 to region-3
     - before 58f2566
     - global route, ring in the corner regions
     - -1.149 to +0.496
     -
     -
     - 0 to 3
     -
     - not adopted
   * - gds-160, gds-240
     - 259698b
     - GDS, clock tree at 160 and 240 um
     - +0.246, +0.200
     - 0
     - +0.061, +0.085 (shift)
     - 0
     - 0 (router)
     - insertion 4.91 and 3.83 ns (slow)
   * - release-6
     - 78f22e4
     - sign-off from a clean checkout
     - +0.204
     - 0
     - +0.052
     - 0
     - 0
     - 4.531 mm2, 50.58% final
   * - release-1.0
     - 902d1ef
     - sign-off with --release from a clean checkout: SIGNOFF PASS
     - +0.204
     - 0
     - +0.052
     - 0
     - 0
     - 4.531 mm2, 50.58% final
   * - sat-1
     - a3eb74e
     - release 1.1 ECO on release-1.0's database, sign-off of the ECO
     - +0.205
     - 0
     - +0.052
     - 0
     - 0
     - 4.531 mm2, 50.60% final; 60 cells added, 4 removed, 0 moved
   * - sat-record
     - ca5f1d7
     - sign-off of the ECO with --record: SIGNOFF PASS, 32 checks
     - +0.205
     - 0
     - +0.052
     - 0
     - 0
     - as sat-1
   * - release-1.1
     - 9eca7d3
     - make eco-signoff with --release from a clean checkout: SIGNOFF PASS
     - +0.205
     - 0
     - +0.052
     - 0
     - 0
     - as sat-1
   * - release-1.0-again
     - 9eca7d3
     - release 1.0's sign-off with --release on the same checkout: SIGNOFF
       PASS, 31 checks
     - +0.204
     - 0
     - +0.052
     - 0
     - 0
     - as release-1.0

   * - fn-1.2
     - 51ed6bf
     - sign-off's lock, design, bench, coverage and mutants on the folded
       RTL with the BIST gate: all pass, mutants 28 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
   * - tree-3
     - (working tree)
     - own local trees, pads to the 90th percentile; power check p3
     - +0.122 (flow)
     - 0
     - +0.092 (flow)
     - 0
     -
     - 28.99 mW; spread 0.746 ns
   * - tree-10
     - 6356775
     - leaf trim on extracted wires; power check p11
     - +0.384 (flow)
     - 0
     - +0.105 (flow)
     - 0
     -
     - 28.94 mW; spread 0.302 ns
   * - seeds-4
     - 0671d92
     - make route-seeds, seeds 2 to 6, global route
     - +0.173 to +1.001 (global route)
     -
     -
     - 0 on each
     -
     -
   * - rec-1
     - 0671d92
     - make signoff with --record: SIGNOFF FAIL, 30 passed, clocks failed
       (clock slew 160.9 ps at typical)
     - +0.517
     - 0
     - +0.045
     - 0
     - 0
     - 28.91 mW
   * - rec-2
     - aca8ee3
     - make signoff with --record from a clean checkout: SIGNOFF PASS, 31
       checks; own checks and power report pass
     - +0.517
     - 0
     - +0.028
     - 0
     - 0
     - 28.96 mW; 4.531 mm2; insertion 1.817 ns, spread 0.203 ns
   * - release-1.2
     - 1786753
     - make signoff with --release from a clean checkout: SIGNOFF PASS, 32
       checks; own checks and power report pass; 27 min
     - +0.517
     - 0
     - +0.028
     - 0
     - 0
     - as rec-2
   * - spare-1
     - 2e66969
     - make gds, then sign-off without lock, bench, coverage, mutants, DRC
       and LVS: clocks fail (one register clock pin at 159.87 ps against
       150 ps)
     - +0.220
     - 0
     - +0.006
     - 0
     -
     - 29.73 mW; 291 spare groups, reach 129.1 um
   * - spare-2
     - 83842fb, margin 0.25
     - registers locked through the repair after the tree: clocks pass,
       setup short of +0.20 ns
     - +0.171
     - 0
     - +0.043
     - 0
     -
     - 29.57 mW; spread 0.325 ns
   * - spare-3
     - 83842fb
     - setup margin 0.35 ns: clocks, slack and power pass
     - +0.346
     - 0
     - +0.029
     - 0
     -
     - 29.74 mW; spread 0.305 ns
   * - spare-4
     - e9b2c91, ECO stage rerouted in full
     - make gds: flow's final setup +0.123 ns, dropped
     - +0.123 (flow)
     - 0
     - +0.104 (flow)
     - 0 after routing
     -
     -
   * - spare-5
     - e9b2c91
     - make gds and routed-overflow, then sign-off's clocks, slack, power,
       routing and electrical: pass
     - +0.623
     - 0
     - +0.049
     - 0; 0 after routing
     - 0
     - 29.25 mW; 286 groups, reach 136.5 um; spread 0.273 ns
   * - spseeds-1 to -10
     - a19bf3e to 56ec900 and variants
     - make route-seeds: seed 6 stopped in the tree step (spseeds-1); at
       best seeds 4 and 6 over by one track (spseeds-3)
     -
     -
     -
     - 1 to 7 tracks on 2 to 4 seeds of 5
     -
     -
   * - spare-6
     - 56ec900
     - make gds and routed-overflow: the release candidate
     - +0.379 (flow)
     - 0
     - +0.093 (flow)
     - 0; 0 after routing
     -
     - 175 spare groups, reach 141.4 um; 46.90 % at the first placement
   * - ci-13a
     - 739ba68
     - .ci/run: floorplan check failed, utilization 47.36 % with the full
       spare grid
     -
     -
     -
     -
     -
     -
   * - rec-3
     - 3dcb019
     - make signoff with --record from a clean checkout: SIGNOFF PASS, 31
       checks; own checks and power report pass
     - +0.279
     - 0
     - +0.017
     - 0; 0 after routing
     - 0
     - 29.19 mW; 4.531 mm2; insertion 1.856 ns, spread 0.200 ns
   * - release-1.3
     - 68b9342
     - make signoff with --release from a clean checkout: SIGNOFF PASS, 32
       checks; own checks and power report pass; 33 min
     - +0.279
     - 0
     - +0.017
     - 0
     - 0
     - as rec-3
   * - tb-1.3
     - 3928293
     - release 1.4's bench, model and cases on release 1.3's RTL: 4 of 12
       runs fail (ring, saturation, reset_ring, reset_min)
     -
     -
     -
     -
     -
     -
   * - fn-1.4
     - 1437155
     - make eco-function-signoff: the patched copy's lock, design, bench,
       coverage and mutants pass; 28 of 30 and 20 of 20 mutants
     -
     -
     -
     -
     -
     - coverage 99.76 % and 99.68 %
   * - meco-1
     - (not committed)
     - metal edit on release 1.3's database: the load term also cleared the
       overrun flag
     -
     -
     -
     - 0
     - 0
     -
   * - meco-2, meco-logic-1
     - (not committed)
     - load term on its own o21ai; equiv against the fresh synthesis
       undecided on 50 registers, structure, crossings, rtl pass; frozen
       counts 2 cells added and 2 removed
     - +0.379 (flow)
     - 0
     - +0.093 (flow)
     - 0
     - 0
     - 20 nets routed again
   * - meco-cones-2
     - (not committed)
     - make eco-cones with the job file: round 2 proved
     -
     -
     -
     -
     -
     - 1 register added, 4 changed, 60 cone gates
   * - meco-3
     - 1437155
     - the release's edit on release 1.3's database; sign-off's timing and
       layout groups pass (15 checks); views/1.4 written from it
     - +0.279
     - 0
     - +0.017
     - 0
     -
     - 29.19 mW; IR 0.392 %
   * - release-1.4a
     - 1437155
     - make eco-signoff with --release from a clean checkout: the spare
       check's sub-make took the ECO as its start; stopped by hand in the
       ECO checks
     -
     -
     -
     - 0
     -
     -
   * - release-1.4b
     - 593b33c
     - make eco-signoff with --release from a clean checkout: project
       checks pass; SIGNOFF FAIL, 31 passed, failed goals (the 'tool:'
       rows) and record (release 1.1's recorded figures); 57 min
     - +0.279
     - 0
     - +0.017
     - 0
     - 0
     - 29.19 mW; 20 nets routed again; cells 2 added, 2 removed (ID ties)
   * - rec-4
     - 593b33c
     - signoff run --record on release-1.4b's build: SIGNOFF OPEN, 31
       passed, goals open ('tool:' rows)
     - +0.279
     - 0
     - +0.017
     -
     - 0
     - as release-1.4b
   * - release-1.4
     - fb30405
     - make eco-signoff with --release from a clean checkout: project
       checks pass; SIGNOFF FAIL on goals alone ('tool:' rows), 32 passed
     - +0.279
     - 0
     - +0.017
     - 0
     - 0
     - as release-1.4b
   * - release-1.4c
     - 2271be8
     - make eco-signoff with --release from a clean checkout, the goals
       cells_added and cells_removed stated as the ID tie swap (2 each):
       project checks pass; SIGNOFF PASS, 33 passed, levels N/A
     - +0.279
     - 0
     - +0.017
     - 0
     - 0
     - power 29.19 mW, 20 nets rerouted, cells added 2, removed 2
   * - spseeds-11, exit-1
     - 68b9342
     - make route-seeds (4 threads); the exit's edges read from the
       router's grid and guides
     - -0.230 to +0.688 (global route)
     -
     -
     - 4 and 2 on seeds 2 and 6
     -
     - exit edges 27 to 29 tracks, full on every seed
   * - exit-2
     - 04638f6 (0395655 on main), release 1.3's RTL
     - make exit-edges on release 1.3's global routes (release-1.3,
       spseeds-11): FAIL on seeds 2 and 6, as the router reports
     -
     -
     -
     - 3 and 2 at the lane 0 exit
     -
     - exit rows 27 to 29 tracks
   * - exseeds-1
     - 26b5925 (2ff805c on main), release 1.3's RTL
     - make route-seeds (4 threads) with the exit's via stacks and the
       lane 1 BIST chains taken out; make exit-edges passes
     - +0.373 to +0.721 (global route)
     -
     -
     - 0 on seeds 2 to 6
     -
     - exit rows 31 to 33 tracks, at most 29 used
   * - exit-3
     - 04638f6 (0395655 on main), release 1.3's RTL
     - make gds, committed seed (flow's final report)
     - +0.536
     - 0
     - +0.102
     - 0
     - 0
     - 101,081 placed cells
   * - exit-so1
     - 04638f6 (0395655 on main), release 1.3's RTL
     - signoff --only grid,ir,routing,placement on exit-3: 4 passed
     -
     -
     -
     -
     - 0 (router)
     - IR drop 0.494 % VDD, 0.241 % VSS
   * - exf12-1
     - bc68915 (7a172c7 in the branch) with the far buffers in a row, released after the first
       repair
     - global route of seeds 1 and 3 (2 threads each); the later repair
       removed 61 near and 45 far branch buffers
     - +0.054, -0.022 (global route)
     -
     -
     - 2 and 0
     -
     -
   * - excol-1
     - 442e827 (392478a in the branch)
     - make route-seeds and make exit-edges, seeds 1 to 6 (2 threads a
       seed): exits pass, global route fails under lane 0's mirror
     - -1.599 to +0.637 (global route)
     -
     -
     - 1, 1, 1, 0, 1, 5 on seeds 1 to 6
     -
     - lane 0 exit rows at most 23/29; trial withdrawn
   * - timing-1.2
     - 1786753
     - release 1.2 rebuilt; sign-off's slack check alone
     - +0.517
     -
     - +0.028
     -
     -
     -
   * - lock-1.1
     - 9eca7d3
     - signoff lock on release 1.1's clean checkout: LOCK FAIL, its
       testbench differs from today's locked one
     -
     -
     -
     -
     -
     -
   * - mut-1.5-s2b
     - 27bec74
     - mutants, --seed 2, with the cross_token case and the reset sweep over
       running ramps; 30 of 30 and 19 of 20 (survivor 99)
     -
     -
     -
     -
     -
     -
   * - fn-1.5b
     - 27bec74
     - bench and mutants, default draw; 28 of 30 and 20 of 20 (survivors
       2 and 10), 12 runs in 12.0 s
     -
     -
     -
     -
     -
     -
   * - cov-1.5b
     - 27bec74
     - design, bench and coverage pass
     -
     -
     -
     -
     -
     - coverage 99.76 % and 99.68 %

   * - fold-a, fold-b
     - 36713e1, 2f6e87d
     - sign-off design and bench on the folded RTL, ID 0x5F22 and 0x5F32: 16 of 16 bench items
     -
     -
     -
     -
     -
     - frame 8, latency 31 cycles
   * - fn-1.5
     - 2f6e87d
     - lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     - mutants 28 of 30, 20 of 20; coverage 99.76 % and 99.68 %
   * - int-1, int-2
     - ccbdea3 with the first merges
     - integrated flow to global route and GDS (4 threads): stopped at the overflow check
     -
     -
     -
     - 1 (committed seed), 1 on seed 3
     -
     -
   * - trial-2
     - 8441f14
     - placement seed 2 to GDS and full sign-off with a scratch configuration: clocks failed
     - +0.617 (flow)
     - 0
     - +0.099 (flow)
     - 0
     - 0
     - clock slew 159.6 ps on one lane 0 leaf
   * - exp-bist A, B, D, E
     - 8441f14 in a scratch clone
     - far BIST buffers placed four ways, seeds to global route (2 threads)
     -
     -
     -
     - A: 0 on seeds 1 to 5, 1 on 6
     -
     -
   * - seeds-1.5a
     - ab05a2b
     - seeds 1 to 6 to global route (2 threads)
     -
     -
     -
     - 0 on every seed
     -
     -
   * - full-1.5a, own-1.5a
     - 2e7d643
     - make gds views (8 threads, empty layout folder), then every project check
     - +0.660 (flow)
     - 0
     - +0.105 (flow)
     - 0
     - 0
     - 102,481 placed cells
   * - rehearsal-1.5
     - 2e7d643
     - make id-rehearsal on full-1.5a: frozen 8 of 8, goals 5 of 5
     -
     -
     -
     -
     -
     - cells added, removed, resized, moved 0; 2 nets rerouted
   * - rehearsal-1.5b
     - c4c852c
     - make id-rehearsal with REHEARSAL_BIT=0 (tielo) on full-1.5a: frozen
       8 of 8, goals 5 of 5
     -
     -
     -
     -
     -
     - cells added, removed, resized, moved 0; 2 nets rerouted; ID 0x5F33
   * - seeds-1.5, exit-1.5
     - 3d1083f
     - make route-seeds (4 threads) and make exit-edges
     - -0.060 to +0.530 (global route)
     -
     -
     - 0 on seeds 2 to 6
     -
     - busiest exit rows 30 of 31
   * - rec-5
     - 3d1083f
     - signoff --record on full-1.5a: SIGNOFF PASS, 31 passed
     - +0.631
     - 0
     - +0.073
     - 0
     - 0
     - power 29.49 mW, IR 0.648 %
   * - power-1.5
     - 0fe5f07
     - make power-report test-power-report on full-1.5a
     -
     -
     -
     -
     -
     - flow 23.94 mW, sign-off 29.49 mW (-18.8 %)
   * - release-1.5
     - 3ee3aee
     - make signoff with --release from a clean checkout: project checks
       pass; SIGNOFF PASS, 32 passed, frozen and levels N/A
     - +0.631
     - 0
     - +0.073
     - 0
     - 0
     - as rec-5; power 29.49 mW
   * - base-140
     - 3ee3aee
     - release 1.5's layout, slack and clocks at 140 MHz
     - -0.697
     - -68.30
     - +0.073
     - 0
     - not run
     - release 1.5's
   * - g0
     - a5af0ba
     - GDS at 140 MHz (8 threads), timing and power at both grades
     - +0.021 (140); +0.876 (117.5)
     - 0
     - +0.091
     - 0
     - not run
     - power 33.69 / 29.27 mW
   * - g1
     - 8eb1d87
     - g0 with reset tree and early SRAM clocks, GDS (4 threads)
     - +0.196 (140); +0.925 (117.5)
     - 0
     - +0.084
     - 0
     - not run
     - power 33.82 / 29.38 mW; 2,353 hold cells
   * - g2
     - 7da0c4e
     - g1 with the ring tree late in shift mode, GDS
     - +0.163 (140); +0.929 (117.5)
     - 0
     - +0.063
     - 0
     - not run
     - power 33.75 / 29.32 mW; 1,247 hold cells
   * - cand
     - (rtl-a)
     - both RTL changes, global route
     - +0.289 (flow, placement)
     - 
     - 
     - 1, then 5
     - not run
     - synthesis +1.2 %
   * - cand-B
     - c0bf0e4
     - route copies, GDS, seeds, timing and power at both grades
     - +0.180 (140); +1.049 (117.5)
     - 0
     - +0.090
     - 0 on 6 seeds
     - not run
     - power 34.74 / 30.17 mW; utilization 47.59 %
   * - s117
     - 53029e5
     - release 1.5's netlist under the 140 MHz flow, global route
     - -0.202 (flow)
     - -0.70
     - 
     - 14
     - not run
     - utilization 46.96 %
   * - full-1.6b, rec-6
     - 333f00f
     - GDS and views (8 threads); the record's checks with --record at both grades
     - +0.248 (140); +1.110 (117.5)
     - 0
     - +0.078
     - 0
     - not run
     - cell area 1,751,530 um2; power 33.95 / 29.49 mW
   * - seeds-1.6
     - 333f00f
     - seeds 2 to 6 to global route (4 threads) and the exit table
     - -0.426 to +0.315 (flow)
     - 
     - 
     - 0 on every seed
     - 
     - 
   * - release-1.6
     - 14466f1
     - make signoff with --release from a clean checkout: project checks
       pass; SIGNOFF PASS for both configurations, 32 and 31 passed
     - +1.110 (117.5); +0.248 (140)
     - 0
     - +0.078
     - 0
     - 0
     - as rec-6; power 29.49 / 33.95 mW
   * - synth-x4-1
     - fd792e1
     - synthesis of leucite_sfu_x4
     - +1.05 (estimate)
     - 0
     - not judged
     -
     -
     - 138,836 cells, 2,407,713 um2 with scan flops
   * - place-x4-1
     - fd792e1
     - detailed placement, ideal clocks
     - -1.196
     - -4.974
     - not judged
     -
     -
     - die 3,453.60 x 2,158.38 um; actuator bank at the east end
   * - place-x4-2
     - fd792e1
     - detailed placement, ideal clocks
     - -0.325
     - -2.469
     - not judged
     -
     -
     - bank at the centre, 45.9 %
   * - gds-x4-2
     - fd792e1
     - GDS
     - +0.254
     - 0
     - +0.104
     - 10 (bypassed)
     - 0
     - Metal4 reserve removed after it
   * - synth-x4-2
     - 78c09eb
     - synthesis of leucite_sfu_x4
     - +1.03 (estimate)
     - 0
     - not judged
     -
     -
     - 139,653 cells, 2,400,943 um2 with scan flops
   * - x4-pass-a
     - 12b2bad
     - global route, stopped
     -
     -
     -
     - 1
     -
     - Metal5 reserve removed after it
   * - x4-pass-1
     - d9a12c9
     - ``make x4-signoff``: GDS and sign-off; SIGNOFF FAIL, 28 passed,
       clocks and record failed
     - +0.410 (placed -1.343)
     - 0 (placed -12.80)
     - +0.065
     - 0
     - 0
     - 46.65 %, 166,570 cells; power 35.27 mW; clock slew 221.1 ps
   * - place-x4-s2, place-x4-s3
     - d9a12c9
     - detailed placement, ideal clocks, seeds 2 and 3
     - -0.336, -0.112
     - -1.520, -0.187
     - not judged
     -
     -
     - as x4-pass-1
   * - x4-record
     - d9a12c9
     - sign-off --record on x4-pass-1's build
     - as x4-pass-1
     -
     -
     -
     -
     - rows of runs/signoff.csv
   * - fn-x4, fn-x4-s2
     - 991974b
     - sign-off's function checks at four lanes, draws 1 and 2
     -
     -
     -
     -
     -
     - mutants 30/30 and 16/20; 28/30 and 19/20
   * - release-x4a
     - 991974b
     - two-lane release command; leucite_sfu SIGNOFF PASS (32), the 140
       MHz configuration's bench failed (the full-rate commit test's own
       precondition); stopped
     - +1.110 (117.5)
     - 0
     - +0.078
     - 0
     - 0
     - as rec-6
   * - ci-x4
     - 015dfd5
     - .ci/run on a clean clone, both blocks side by side; passed
     -
     -
     -
     -
     -
     - 18 minutes 15 seconds
   * - release-x4
     - 015dfd5
     - two-lane release command; SIGNOFF PASS for both configurations, 32
       and 31 passed
     - +1.110 (117.5); +0.248 (140)
     - 0
     - +0.078
     - 0
     - 0
     - as rec-6, views equal to views/1.6; 56 minutes
   * - own-x4-1
     - 15d6d49
     - views and the derivative's own checks on x4-pass-1's layout; spare
       reach failed, pin order file not yet committed
     - as x4-pass-1
     -
     -
     -
     -
     - 2,480 spares (1.83 %), worst reach 218.25 um
   * - spare-x4-1
     - c8610f4
     - x4-pass-1's layout rebuilt from the floorplan with the spare stage
       sampling the mouths from its first pass; route and final
     - +0.488 (flow)
     - 0
     - +0.106
     - 0
     - 0
     - 2,660 spares (1.96 %), worst reach 141.57 um, worst site 141.93 um
   * - spare-x4-1f
     - c8610f4
     - the same on the fenced placement of dfbc216, to the global route
     -
     -
     -
     - 1
     -
     - without the change (spare-x4-0f) overflow 0
   * - spare-x4-2
     - 452a916
     - x4-pass-1's layout rebuilt with the two-pass spare stage; route and
       final
     - +0.888 (flow)
     - 0
     - +0.104
     - 0
     - 0
     - 2,690 spares (1.98 %), worst reach 141.57 um, worst site 144.93 um
   * - spare-x4-3
     - 452a916
     - the same on the fenced placement of dfbc216 and f0a8a17
     - +0.265 (flow)
     - 0
     - +0.097
     - 0
     - 0
     - worst reach 143.37 um, worst site 144.93 um; shift setup -1.171
       (flow), not read
   * - rehearsal-x4-1
     - 0123100
     - the derivative's ID rehearsal and mask comparison on spare-x4-1
     -
     -
     -
     -
     -
     - 0 cells changed, 1 net rerouted; frozen and goals passed; base
       layers unchanged
   * - rehearsal-x4-2
     - 452a916
     - the same on spare-x4-3
     -
     -
     -
     -
     -
     - 0 cells changed, 2 nets rerouted; frozen and goals passed; base
       layers unchanged
   * - fn-x4b, fn-x4b-s2
     - 28c6dec
     - sign-off's function checks at four lanes with the final testbench,
       draws 1 and 2
     -
     -
     -
     -
     -
     - mutants 30/30 and 17/20; 28/30 and 19/20
   * - fn-x2b, bench-140b
     - 28c6dec
     - sign-off's function checks at two lanes; the 140 MHz bench
     -
     -
     -
     -
     -
     - mutants 28/30 and 20/20; bench passed
   * - rec-x2, rec-140, rec-x4
     - 28c6dec
     - sign-off --record --only bench for each configuration
     -
     -
     -
     -
     -
     - sustained-window rows of runs/signoff.csv
   * - x4-place-1
     - dfbc216
     - derivative, lanes fenced; seeds 1 to 3 placed, seed 1 routed
     - -0.153 placed; +0.290 routed (flow)
     - -0.183 placed
     - +0.082 (flow)
     - 0 (no reserve); 4 with the reserve
     - 0
     -
   * - x4-place-2
     - b763902
     - derivative, delay stages by the slot register, rail stacks thinned;
       seeds 1 to 3 to global route, seed 1 routed
     - -0.158 placed; +0.904 routed (flow), +0.831 (sign-off slack)
     - -0.477 placed
     - +0.100 (flow), +0.089 (sign-off)
     - 0, 0, 0 with the reserve
     - 0
     -
   * - x4-cts-1
     - b0ed77c
     - derivative's clock-tree fixes on x4-pass-1's placement; routed and
       sign-off's clocks, slack, electrical and parasitics checks
     - +0.487 (sign-off)
     - 0
     - +0.076
     - 0
     - 0
     - clock slew 127.5 ps
   * - pw-x2w, pw-x4, pw-x4w
     - 1ae900b
     - power over the sustained window: release 1.6's layout at both
       grades, x4-pass-1's and the fenced layout
     -
     -
     -
     -
     -
     - 131.94 and 157.17 mW; 248.51 mW; 251.95 mW
   * - rc-x4-1
     - 3a2fc60
     - derivative on a clean checkout to GDS and views (release x4-1.0's
       layout); sign-off --record --only placement, routing, slack, power,
       constrained, exceptions and size on it (rc-x4-1-record)
     - +0.535 (flow), +0.419 (sign-off)
     - 0
     - +0.120 (flow), +0.104 (sign-off)
     - 0 with the reserve
     - 0
     - 2,681,380 um2 of cells; 250.62 mW
   * - rel-x4-1
     - e85b05b
     - derivative's release run, make x4-signoff SIGNOFF_ARGS=--release;
       SIGNOFF FAIL, 30 passed, parasitics failed (one net split by the
       extraction, listed as 'tool:'); every own check passed; 50 minutes
     - +0.419
     - 0
     - +0.104
     - 0
     - 0
     - 2,681,380 um2 of cells; 250.62 mW; IR 0.63 %
   * - rel-x4-1b
     - 4348dfe
     - sign-off with --release again on rel-x4-1's build, with the
       parasitics row listed; SIGNOFF FAIL on parasitics alone, 30 passed
     - +0.419
     - 0
     - +0.104
     - 0
     - 0
     - 33 minutes
   * - split-x4-1
     - b5f1b26
     - make SFU_LANES=4 check-split-nets on rc-x4-1's layout
     -
     -
     -
     -
     -
     - 1 net split by the kit's rules, joined in the flow's extraction
   * - release-x4b
     - 39a49ee
     - two-lane release command; SIGNOFF PASS for both configurations, 32
       and 31 passed
     - as rec-6
     - 0
     - as rec-6
     - 0
     - 0
     - views equal to views/1.6; 44 minutes
   * - ci-x4b
     - 39a49ee
     - .ci/run on a clean clone with an empty HOME, both blocks
     -
     -
     -
     -
     -
     - passed, 12 minutes
   * - gds-1.7a
     - 2a6e556
     - two-lane layout with the refused flag kept, at 6 and 8 threads
       (equal manifests); make clock-tree failed
     - +0.261 (flow, 140 MHz)
     - 0
     - +0.105 (flow)
     - 0
     - 0
     - clock slew 0.199 ns at 14 pins, spread 0.808 ns
   * - ir-w1
     - 2a6e556
     - sign-off --only power,ir over the window on gds-1.7a, 117.5 MHz
     -
     -
     -
     -
     -
     - 131.45 mW, IR 0.640 % (7.68 mV)
   * - x4-par1
     - 2a6e556
     - sign-off --only parasitics on the derivative's new layout
     -
     -
     -
     -
     -
     - 3 of 3 corners pass; pending row removed
   * - x4-t1
     - 1e524c7 to e675f71
     - make x4-signoff, 6 threads; SIGNOFF FAIL on design (13 bench runs)
       and record, 29 passed
     - +0.665
     - 0
     - +0.110
     - 0
     - 0
     - 252.04 mW, IR 0.547 %, clock slew 142.67 ps
   * - gds-1.7b
     - a7d7c27
     - two-lane layout with the channels' blockages lifted and the tree
       held in its repair; make check-spares failed
     - +0.288 (flow, 140 MHz)
     - 0
     - +0.076 (flow)
     - 0
     - 0
     - clock slew 0.139 ns, spread 0.229 ns; spare reach 237.45 um
   * - gds-1.7c
     - 8a53e44
     - two-lane layout with the tree held in its repair alone, at 4 and 8
       threads (equal manifests)
     - +0.256 (flow, 140 MHz)
     - 0
     - +0.104 (flow)
     - 0
     - 0
     - clock slew 0.128 ns, spread 0.335 ns; spare reach 142.83 um
   * - rec-x4-2
     - 8a53e44
     - sign-off --record --only design, bench, size, placement, slack,
       power, exceptions, constrained and sdc on the derivative's layout
     - +0.665
     - 0
     - +0.110
     - 0
     - 0
     - 252.04 mW
   * - rec-7
     - 8a53e44 (views 26641ab)
     - make signoff SIGNOFF_ARGS=--record on gds-1.7c; SIGNOFF PASS for
       both configurations, 31 and 30 passed; every project check passed
       but the listed utilization
     - +0.976 (117.5), +0.215 (140)
     - 0
     - +0.069
     - 0
     - 0
     - 131.33 and 156.45 mW; IR 0.721 % and 0.867 %
   * - ci-1.7
     - dac5818
     - .ci/run on a clean clone with an empty HOME, both blocks
     -
     -
     -
     -
     -
     - passed, 20 minutes on a loaded machine
   * - ci-1.7b
     - bdb736f
     - .ci/run on a clean clone with an empty HOME, both blocks
     -
     -
     -
     -
     -
     - passed, 21 minutes
   * - rel-x4-1.1
     - dac5818
     - derivative's release run on a clean clone: make x4-gds, then make
       x4-signoff SIGNOFF_ARGS=--release; SIGNOFF PASS, 30 passed; every
       own check passed
     - +0.665
     - 0
     - +0.110
     - 0
     - 0
     - 252.04 mW; IR 0.547 %; 82 minutes
   * - rel-1.7
     - 04c536c
     - make signoff with --release on a clean clone: project checks pass
       but the listed utilization; SIGNOFF PASS for both configurations,
       31 and 30 passed, record 19 of 19
     - +0.976 (117.5); +0.215 (140)
     - 0
     - +0.069
     - 0
     - 0
     - as rec-7; power 131.33 / 156.45 mW; 69 minutes
   * - ci-1.7c
     - 04c536c
     - .ci/run on a clean clone with an empty HOME, both blocks
     -
     -
     -
     -
     -
     - passed, 21 minutes beside rel-1.7

Records: ``synth_first.rst`` (synth-1), ``place_first.rst`` (place-1 to
place-3), ``route_first.rst`` (gds-1 to gds-3), ``signoff_first.rst``
(signoff-1), ``signoff_release.rst`` (release-2 to release-6 and the LVS
run with the stack limit lifted), ``eco_sram_slew.rst`` (eco-1 to eco-3,
cts-pins-1), ``placement_regions.rst`` (region runs), ``clock_tree.rst``
(gds-160 and gds-240), ``mutants.rst`` (the surviving mutants, with release 1.2's survivor 107 and
mut-1.5-s2b, fn-1.5b and cov-1.5b), ``eco_saturated.rst``
(release 1.1: sat-cones, sat-layout-1 to -3, sat-function, sat-faults,
sat-1, sat-record and release-1.1), ``power_recovery.rst`` (release 1.2:
fn-1.2, tree-1 to tree-15, seeds-1 to seeds-4, rec-1, rec-2 and
release-1.2), ``spare_cells.rst`` (release 1.3: spare-1 to spare-6,
spseeds-1 to spseeds-10, ci-13a, rec-3 and release-1.3),
``saturated_clear.rst`` (release 1.4: tb-1.3, fn-1.4, meco-1 to meco-3,
meco-cones-2, release-1.4a, release-1.4b, rec-4, release-1.4, release-1.4c,
retry-tool, spseeds-11, exit-1 and timing-1.2), ``channel_exit.rst`` (exit-2, exseeds-1, exit-3,
exit-so1, exf12-1 and excol-1), ``margins.rst`` (margin-1, margin-2),
``release_1_5.rst`` (release 1.5: fold-a, fold-b, fn-1.5, mut-1.5-s2, int-1, int-2,
trial-2, exp-bist, seeds-1.5a, full-1.5a, rehearsal-1.5, rehearsal-1.5b, seeds-1.5, exit-1.5, rec-5,
power-1.5 and release-1.5), ``speed_grade.rst`` (release 1.6: base-140,
synth-140, g0 to g2, so-g0 to so-g2, seeds-pre, rtl-a, cand, cand-B,
fn-1.6, fn-1.6-s2, fn-1.6-140, fn140, s117, full-1.6, full-1.6b, rec-6,
base-140-power, seeds-1.6, exit-1.6 and release-1.6); ``x4_first_pass.rst`` (four-lane derivative: synth-x4-1,
place-x4-1, place-x4-2, gds-x4-2, synth-x4-2, x4-pass-a, x4-pass-1,
place-x4-s2, place-x4-s3, x4-record, fn-x4, fn-x4-s2, release-x4a, ci-x4,
release-x4, own-x4-1, fn-x4b, fn-x4b-s2, fn-x2b, bench-140b, rec-x2, rec-140,
rec-x4, spare-x4-0f, spare-x4-1, spare-x4-1f, spare-x4-2, spare-x4-3,
rehearsal-x4-1 and rehearsal-x4-2), ``x4_closure.rst`` (the derivative's
closure and release x4-1.0: x4-place-1, x4-place-2, x4-cts-1, pw-x2w,
pw-x4, pw-x4w, rc-x4-1, rc-x4-1-record, rel-x4-1, rel-x4-1b, split-x4-1, release-x4b and ci-x4b),
``release_1_7.rst`` (release 1.7 and release x4-1.1: gds-1.7a, ir-w1, x4-par1, x4-t1, gds-1.7b,
gds-1.7c, rec-x4-2, rec-7, ci-1.7, rel-x4-1.1, ci-1.7b, rel-1.7 and ci-1.7c).
