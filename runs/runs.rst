Runs
====

Each row is one run of the flow on the named commit.
Slack is in func at SS unless the record says otherwise, and a dash marks a stage that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, LEAF_WIDTH 8
     - 5e2089f
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 19,691
     - synth_first.rst
   * - synthesis, LEAF_WIDTH 4 and 16
     - 5e2089f
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 19,516 and 20,663
     - synth_first.rst
   * - trial placement, LEAF_WIDTH 4
     - 7fded5a
     - legal placement
     - +2.98
     - 0
     - -
     - 0
     - -
     - 20,495
     - place_trial.rst
   * - first full pass
     - a35b4b4
     - GDS, whole sign-off
     - +40.7 (FF +210.6)
     - 0
     - +8.2 (FF -26.4)
     - 0
     - 1 (M8.S.5), router 0
     - 9,895 cells, 11,236 banks
     - full_first.rst
   * - hold ECO on the first full pass
     - dbb49db
     - detailed route, stopped twice on DRT-1231
     - 
     - 
     - predicted +1.6 at FF
     - 0
     - 340 markers when stopped
     - 88 delay cells added
     - eco_hold_first.rst
   * - second full pass, make signoff from a clean checkout
     - 65b69fc
     - GDS, whole sign-off, own checks
     - +38.6 (FF +202.1)
     - 0
     - +3.7 (TT +3.0, FF +3.0)
     - 0
     - 0 (seven draws of 97 of 484 windows), router 0
     - 10,280 cells, 11,236 banks
     - full_second.rst
   * - closure trial 1, from the second pass's placement
     - 033c91c without its last changes
     - final, extracted
     - +17.8 (FF +182.4)
     - 0
     - -60.7 (TT -25.6, FF -14.2), three scan inputs
     - 0
     - router 0
     - 9,717 cells, 11,236 banks
     - closure_trials.rst
   * - closure trial 4, from the second pass's placement
     - 033c91c
     - global route (placement estimate)
     - +10.6 (FF +199.1)
     - 0
     - +14.6 (FF +10.0)
     - 0
     - -
     - 9,837 cells, 11,236 banks
     - closure_trials.rst
   * - third full pass, make signoff from a clean checkout
     - 16f8741
     - GDS, ECO, whole sign-off, own checks
     - +23.5 (FF +199.6)
     - 0
     - +5.0 (TT +8.3, FF +4.2)
     - 0
     - 0 (97 of 484 windows), router 0; electrical fails on slew at 15 pins
     - 9,859 cells, 11,236 banks
     - full_third.rst
   * - third full pass, last run: slew repair in the ECO stage
     - 94a817a (ECO on 0993285)
     - GDS, ECO, whole sign-off, own checks
     - +23.8 (FF +199.6)
     - 0
     - +6.1 (TT +9.7, FF +4.8)
     - 0
     - 0 (97 of 484 windows in sign-off's draw, 259 of 484 over seven draws), router 0; SIGNOFF PASS
     - 9,860 cells, 11,236 banks
     - full_third.rst
   * - release 1.0, make signoff from a clean checkout, then signoff run --release
     - b6da4d9
     - GDS, ECO, views, whole sign-off twice, own checks
     - +23.8 (FF +199.6)
     - 0
     - +6.1 (TT +9.7, FF +4.8)
     - 0
     - 0 (97 of 484 windows in sign-off's draw, 349 of 484 (72.1%) over 25 draws of the same layout), router 0; SIGNOFF PASS, record passed; --release SIGNOFF PASS
     - 9,860 cells, 11,236 banks
     - release_1_0.rst
   * - release 1.1 ECO, first run: patch, repair, route of the changed nets, stage 11, final, views, sign-off
     - 27e80e5 (ECO on release 1.0's build)
     - GDS, views, sign-off of signoff/sce_eco.toml
     - +3.0 (FF +177.1)
     - 0
     - +4.8 (TT +9.1, FF +4.9)
     - 0
     - 28 corner-spacing markers (97 of 484 windows), router rules 44; SIGNOFF FAIL (electrical, drc, routing, goals, record)
     - 9,879 cells, 11,236 banks
     - eco_rounds.rst
   * - release 1.1 ECO, second run: input buffers for unbuffered ports
     - 1d51976 (ECO on release 1.0's build)
     - GDS, views, sign-off of signoff/sce_eco.toml, own checks
     - +7.3 (FF +174.7)
     - 0
     - +6.2 (TT +9.8, FF +4.9)
     - 0
     - 29 corner-spacing markers (97 of 484 windows), router rules 68, each between a routed and a held net; SIGNOFF FAIL (drc, routing, goals, record)
     - 9,880 cells, 11,236 banks
     - eco_rounds.rst
   * - release 1.1 ECO, third run: corner check and passes in the route
     - 0bf90b0 to 1e6374e, goals 33fe381 (ECO on release 1.0's build, route resumed at pass 2)
     - GDS, views, sign-off of signoff/sce_eco.toml with --record, own checks
     - +24.6 (FF +198.8)
     - 0
     - +6.5 (TT +9.9, FF +4.7)
     - 0
     - 0 (97 of 484 windows), router rules 0; SIGNOFF PASS
     - 9,880 cells, 11,236 banks
     - eco_rounds.rst, release_1_1.rst
   * - release 1.1, make signoff from a clean checkout (second call in the same build), then signoff run --release on sce_eco.toml
     - 7cd271b, then 0f708d2
     - release 1.0 from synthesis and its sign-off; the ECO from its first step, GDS, views, both sign-offs, own checks
     - +24.6 (FF +198.8)
     - 0
     - +6.5 (TT +9.9, FF +4.7)
     - 0
     - 0 (97 of 484 windows; 109 of the 128 windows that the ECO changed over 13 draws of the same layout), router rules 0; SIGNOFF PASS both, record passed; --release SIGNOFF PASS
     - 9,880 cells, 11,236 banks
     - release_1_1.rst
   * - release 2.0: the fold with pins from the table and the slew limit, make signoff in a build of its own
     - 9da201a's stages
     - GDS, views, sign-off, own checks
     - +9.9 (FF +183.6)
     - 0
     - +5.6 (TT +9.1, FF +4.3)
     - 0
     - 0 (97 of 484 windows), router rules 0; SIGNOFF FAIL on record alone (runs/signoff.csv is release 1.0's)
     - 9,857 cells, 11,236 banks
     - release_2_0.rst
   * - release 2.0: masks, spares and the clock-tree change, make signoff with --record in a build of its own
     - afbb338
     - global route; the detailed route was killed by the kernel's out-of-memory killer beside another build's sign-off
     - -1.8 at global route (placement estimate)
     - -1.8
     - +15.1 (FF +10.0)
     - -
     - -
     - 9,714 cells without the spares, 87 spares
     - release_2_0.rst
   * - release 2.0: the record run, make signoff with --record in the same build, from the ECO stage with 26ff445's useful skew
     - afbb338's stages, 26ff445's ECO stage
     - the ECO stage, GDS, views, sign-off, own checks
     - +3.4 (FF +179.5)
     - 0
     - +8.0 (TT +7.1, FF +4.4)
     - 0
     - 0 (97 of 484 windows), router rules 0; SIGNOFF PASS, figures recorded in runs/signoff.csv (df87bf8)
     - 9,716 cells without the spares, 87 spares, 11,236 banks
     - release_2_0.rst
   * - release 2.0, make signoff from a clean checkout in one call, then signoff run --release
     - df87bf8
     - everything from synthesis, sign-off, own checks; then --release on the same build
     - +3.4 (FF +179.5)
     - 0
     - +8.0 (TT +7.1, FF +4.4)
     - 0
     - 0 (97 of 484 windows; 303 of 484 with 16 seeded draws of the same layout), router rules 0; SIGNOFF PASS, record passed; --release SIGNOFF PASS; every figure the record run's, GDS equal by strmcmp
     - 9,716 cells without the spares, 87 spares, 11,236 banks
     - release_2_0.rst
   * - release 2.1 record run (metal-only change, make signoff SIGNOFF_FLAGS=--record)
     - ba75f92
     - sign-off of the changed block
     - +3.5 (TT +117.3, FF +179.4)
     - 0
     - +8.0 (TT +7.2, FF +4.4)
     - 0
     - 0 (97 of 484 windows, 1 of the 23 that the change touches), router rules 0; SIGNOFF PASS sce_eco 29 passed, frozen 0 cells added, removed, resized or moved, 50 nets rerouted
     - 9,803 by Liberty with the spares, 23 of them used
     - release_2_1.rst
   * - release 2.1, make signoff from a clean checkout in one call, then signoff run --release on sce_eco.toml
     - e3cba15
     - release 2.0's base from synthesis, its digest, the change, GDS, views, sign-off of the changed block, own checks; then --release on the same build
     - +3.5 (TT +117.3, FF +179.4)
     - 0
     - +8.0 (TT +7.2, FF +4.4)
     - 0
     - 0 (97 of 484 windows; 10 of the 23 that the change touches over 12 seeded draws of the same layout, all 23 by make eco-drc-diff), router rules 0; SIGNOFF PASS sce_eco 30 passed, record passed; --release SIGNOFF PASS; every figure the record run's, GDS equal by strmcmp; 12,075 s
     - 9,803 by Liberty with the spares, 23 of them used
     - release_2_1.rst
   * - release 2.2 record runs 1 to 3 (make signoff SIGNOFF_FLAGS=--record)
     - 7a1e56e, 8abae96, 3a48228
     - release 2.2's route, stopped: a net with a port, then ORD-2008 in the route's second pass
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_2.rst
   * - release 2.2 record run 4 (make signoff SIGNOFF_FLAGS=--record)
     - b11b9cb, with 43bed6f's sign-off configuration
     - sign-off of the changed block, stopped after crossings failed in shift
     - +3.5 (TT +117.3, FF +179.4), change's timing step
     - 0
     - +8.0 (TT +7.2, FF +4.4), both modes
     - 0
     - not reached
     - 9,803 by Liberty with the spares, 32 of them used
     - release_2_2.rst
   * - release 2.2 record run 5 (make signoff SIGNOFF_FLAGS=--record)
     - b34b431
     - sign-off of the changed block and own checks (check_placed mended and run again alone)
     - +3.5 (TT +117.3, FF +179.4)
     - 0
     - +8.0 (TT +7.2, FF +4.4), both modes
     - 0
     - 0 in sign-off's draw, router rules 0; SIGNOFF PASS sce_eco 28 passed, frozen 0 cells added, removed, resized or moved, 71 nets rerouted
     - 9,803 by Liberty with the spares, 32 of them used
     - release_2_2.rst
