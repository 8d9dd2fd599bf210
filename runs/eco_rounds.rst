Release 1.1 ECO runs
====================

Release 1.1 adds the ROUNDS field (a shard of 2^n rows) to release 1.0 as a functional ECO on its routed and repaired database before fill, results/11_eco.odb.
The runs below were made on eight threads in a copy of the release run's build folder (hard links to its files, so that release 1.0's stages were up to date and did not run).
The first run, with the scripts of commits 0ea5b6a to 27e80e5, went from the patch to the ECO's sign-off, which failed on three checks and two of its own items (below).
The second run, with the patch's fix of commit 1d51976, went the same way and failed on four checks (below).
The third run mended the corner-spacing markers of the second in the route, and its sign-off passed (SIGNOFF PASS sce_eco, below); runs/release_1_1.rst compares its figures with release 1.0's.
Figures are the first run's unless marked.

The patch
---------

make eco-synth synthesizes the patched RTL (build/eco/src/rtl) exactly as release 1.0's was, in a build folder of its own, and links it flat with OpenROAD's names.
eco/patch.py then compares that netlist with the start database's, register by register.
Registers keep their synthesized names in both, so every register, input port and bank output of both netlists is a source with the same random values (8,192 samples, drawn with biases from 1/32 to 31/32), and each register's next state is compared on them.

.. code-block:: text

   registers changed by samples: 48, by proof of the other 513: 6
   samples from counterexamples: 14 models, 112 samples
   rectification: u_seq/_1013_ by new u_seq/_1005_ fixes 16 registers
   rectification: u_seq/_0917_ by new u_seq/_1072_ for 2 registers did not prove
   rectification: u_seq/_0955_ by new u_seq/_1072_ fixes 2 registers
   rectification: 2 nets take a new function, fixing 18 registers; 36 take a new cone
   reuse pass 0: 75 nets proved, 0 rejected
   registers changed 36, new 8; cells added 304 and 8 flip-flops, removed 170; nets changed 607

The samples alone missed six registers (phase[0], evaluate_active, evaluate_step[0] and [5] among them), whose next state differs only where the step count equals the span of the round, so every register of the three units that the RTL change touches (u_seq, u_loader, u_regs) that the samples find equal is also proved equal with Yosys, and the six were found that way.
Each proof's counterexamples then join the samples.

The patch is as small as the change allows in this sense: a register whose next state is the same keeps every cell of its cone, and the units that the RTL change does not reach keep every cell.
Of the 54 changed registers, 18 are mended by giving two existing nets of their cones a new function (rectification), which keeps release 1.0's cells on every path from an input port, and the other 36 take the new netlist's cone, cell by cell, back to the first nets that already carry the same function (75 existing nets reused).
Every reuse and every rectification is proved before it is kept; the rejected rectification above failed its proof.
Cells left without a load are removed: 159 in u_seq, u_loader and u_regs, and 11 hold buffers on the inputs that only they read.
The 8 new registers (ROUNDS in u_regs and the sequencer's copy of n) are SDFHx1_ASAP7_75t_L, with their enable made in logic.

.. list-table:: patch
   :header-rows: 1

   * - unit
     - cells added
     - cells removed
   * - u_seq
     - 140 and 4 flip-flops
     - 85
   * - u_loader
     - 115
     - 54
   * - u_regs
     - 49 and 4 flip-flops
     - 20
   * - top (input hold buffers)
     - 0
     - 11

eco/apply.tcl applies the patch to the start database, places each new cell at the mean place of the cells that it connects to, and legalizes them with every start cell locked and one free site on each side (191.7 um of displacement in all).
Each new flip-flop takes the clock leaf, scan enable and chain of the nearest ungated flip-flop of its domain, since the root gates are shut in idle, where the start and the field's capture happen:

.. code-block:: text

   u_regs/rounds[0..3]  chain 7, clknet_1_1__leaf_cfg_clk_regs, after u_regs/start_request
   u_seq/rounds[0]      chain 1, clknet_4_6_0_core_clk_regs, after u_seq/round[1]
   u_seq/rounds[1]      chain 1, clknet_4_13_0_core_clk_regs, after u_seq/accumulate
   u_seq/rounds[2]      chain 1, clknet_4_12_0_core_clk_regs, after u_seq/evaluate_step[3]
   u_seq/rounds[3]      chain 1, clknet_4_12_0_core_clk_regs, after u_seq/evaluate_step[2]

eco/check_patch.py proves the placed database's netlist against the patched RTL's at every register of the three units and wherever a new cell reaches: ``PATCH PROVED 569 registers``.
It was seen to fail on a wrong patch: before the six hidden registers were found, it reported 22 registers differing.

Two earlier forms of the patch were tried and dropped, each on the placement estimate at SS (release 1.0's database reads +35.1 ps there):

- Every changed register took the new netlist's cone, and new loads on an input port went on the port's own net.
  ld_valid's port net rose from 2.7 to 23.8 fF and its first buffer from 10.7 to 71.4 ps, and setup read -182 ps before and -57.7 ps after repairing the new cells.
  New loads now go on a buffered copy of the port, nearest the load.
- A Shannon expansion on ld_valid, the latest input, gave 889 new cells and -246 ps, since the cofactors, synthesized afresh, put res_ready as deep as ld_valid had been.

The patch that stands reads -29.5 ps before repair and, with the new cells alone sized, +22.3 ps.

The second run's patch differs in two ways, both from the first sign-off's electrical failure (below).
A port that had no load in release 1.0 gets an input buffer of its own beside its pin (s_axi_wdata[2] and [3]), and every cone is simulated again once the counterexamples join the samples, since the simulators built afresh had evaluated only some cones and so missed buffered copies of ports (s_axi_wdata[1]).
It adds 302 cells and 8 flip-flops (2 of them input buffers), removes 154 (9 of them input hold buffers), changes the pins of 595 nets, and was proved at the same 569 registers; the repair then read +28.1 ps of setup and +22.6 ps of hold at SS, with 26 cells added, and the route took 784 s and 12.9 GB for 650 nets (486 listed, 164 held nets opened), markers 960, 72, 35, 2, 2, 0, with every other net's wire unchanged.

Repair before the route
-----------------------

eco/repair.tcl repairs the new cells alone on the placement estimate at SS and FF, with func and scan_en free as the flow's own stages do, and every start cell held.
Hold buffers ahead of the start cells on a path from an input port need a start net, so hold repair may buffer any net, and the stage fails if a start cell changes its master (none did; the guard was seen to fail on a copy of the script that swapped one start inverter to another flavour).

.. code-block:: text

   corner    setup_wns  setup_tns   hold_wns   hold_tns      (before repair)
   slow          -50.0     -132.2      -13.3      -38.1
   fast          193.1        0.0      -16.3      -96.8
   corner    setup_wns  setup_tns   hold_wns   hold_tns      (after repair)
   slow           28.6        0.0       22.6        0.0
   fast          200.9        0.0       10.1        0.0
   cells added by the repair: 32, new cells in all: 344
   nets to route: 483

The route
---------

eco/route.tcl routes the 483 nets whose pins changed and leaves every other wire as it was.
In a scratch session read from the DEF, every other net becomes a special net whose wires, vias and patches are fixed special wiring, so that the router neither rips them up nor looks for access points on their pins; the routed nets' wires are then written back into the database, and every net's decoded wire is compared before and after.
This is the cause of the DRT-1231 stops of release 1.0's ECO stage mended: a worker took a pin that an untouched wire reached on the M2 strap of SDFHx1_ASAP7_75t_L and found no access point there, and with every untouched net held no routed net keeps a partial wire, and no held net is routed.
The 373 M1 and M2 spacing markers that stood after every first pass of those routes were located on an unchanged copy of 11_eco.odb (``detailed_route -droute_end_iter 1``, 2,139 s, 28.6 GB): 293 markers, 127 on M1 and 166 on M2, all at clock tree cells (BUFx12_ASAP7_75t_L 208, BUFx4 50, ICGx1 25, BUFx6f 10), 74 of the 88 named nets clock nets with the tree's double-spacing rule.
The wires there meet the technology's 0.018 um spacing but not the rule's 0.036 um, so they are markers of the clock rule, not of the technology, and a route that holds those nets never sees them.

A held net is opened after all where its M2 wire breaks spacing with a new cell's shapes or covers the access places of a new cell's pin that has fewer than four free: 124 nets, each listed with its reason in the stage's report.
The first route stopped with one short between the new net u_loader/eco_net160 and the held net u_tree/u_mul_b/_05745_, which stood for 30 passes, so that net is opened too (eco/route_opened.txt, with its reason), and the route stops after 20 passes (ECO_ROUTE_ITERATIONS).

.. code-block:: text

   nets routed: 608 (484 listed, 124 other nets opened)
   router markers after each iteration: 756, 78, 47, 1, 1, 0
   prepare 101 s 0.5 GB, route 581 s 11.9 GB, splice 3 s, check 26 s, total 713 s
   held nets: 67822, decoded wires sha256 58c497e5... before and 58c497e5... after
   nets that differ from the input or from the router: 0

The route takes 713 s and 11.9 GB, against 3,081 s and about 30 GB for release 1.0's route of the whole block.
The comparison was seen to fail, in the script's trials on a synthetic change of 84 cells, on a database with one held net's first segment moved one M2 track, and on a routed net whose wire was not the router's.

Timing of the routed ECO
------------------------

Release 1.0's stage 11 (flow/eco.tcl, unchanged) runs in the ECO's build folder on the routed ECO database: extraction with OpenRCX, then each mode at each corner in a session of its own.

.. list-table:: slack from the extraction, ps
   :header-rows: 1

   * - mode
     - corner
     - setup, release 1.0
     - setup, ECO
     - hold, release 1.0
     - hold, ECO
   * - func
     - SS
     - +23.8
     - +3.0
     - +6.1
     - +4.8
   * - func
     - TT
     - +140.7
     - +120.8
     - +9.7
     - +9.1
   * - func
     - FF
     - +199.6
     - +177.1
     - +4.8
     - +4.9
   * - shift
     - SS
     - +893.0
     - +892.6
     - +6.1
     - +30.5

The worst setup path at SS ends at u_loader/count[2], whose new cone loads the count with its start value from ROUNDS.
No mode or corner misses sign-off's bars, so stage 11 passes the database through unchanged and no second route runs.

Sign-off of the first run
-------------------------

Release 1.0's stage 11, final stage and views ran unchanged in the ECO's build (make eco-handoff), and the views' reading passed all 74 checks.
`make eco-signoff` then ran the sign-off command on signoff/sce_eco.toml:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axi_wdata[1], s_axi_wdata[2], s_axi_wdata[3]
   FAIL  drc          3 of 5 items passed
         fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (105.14, 49.31) ...
         fail rule/M3.S.6: 20 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (129.45, 86.57) ...
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 9 ...: u_loader/eco_net355 and u_tree/u_mul_b/_04866_ at 104.357 83.835 um ...
         fail rules/Corner_Spacing/M3: 35 ...: load_start and u_seq/net7208 at 102.375 48.666 um ...
   FAIL  goals        7 of 8 items passed
         fail nets_rerouted: 777 (at most 503)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for sce_eco: run once with --record, and commit it
   SIGNOFF FAIL sce_eco (not signed off): 25 passed; failed: routing, drc, electrical, goals, record

equiv proved the routed netlist against the patched RTL's synthesized netlist, rtl against the patched RTL, and gatesim ran the bench, the ROUNDS tests among them, on the routed netlist; frozen kept ports, pins, pin order, outline, placement and clock tree with the 170 removed cells and 8 new flip-flops excepted, and gave cells_added 344, cells_removed 170, cells_resized 0, cells_moved 0 and nets_rerouted 777.

- electrical: mended in the second run's patch, as described above.
- drc and routing: the 28 deck markers and 44 router-rule markers are corner-to-corner spacing between wires of the route and held wires (and between held wires next to them), all in the region of the change.
  The route holds the untouched nets as special wiring, and the router's own count with them so was 0; whether the router skips the corner rule against special wiring, or the spliced wires differ from what it checked, was not traced (the route's comparison found the spliced wires equal to the router's).
  This is open: the next step is to check the spliced database for these rules and open the held nets that a marker names, in the same route.
- goals: frozen counts the nets that the patch empties and removes among the rerouted ones (777 = 608 routed, 170 removed, less one), which the first goal left out; the goal now plans them (800 at most).
- record: the ECO's configuration has no row in runs/signoff.csv yet; a run with --record on the signed-off ECO writes it.
- Of the own checks, scan shift passed on the ECO's database (8 chains of 939, 943, 939, 939, 939, 939, 939 and 51); the others were stopped when the second run began, and did not run on the first run's database.

.. list-table:: release 1.0 against the first ECO run, from sign-off
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO, first run
   * - placed cells
     - 67,446
     - 67,620
   * - cell area
     - 9,859.7 um2
     - 9,879.2 um2
   * - func setup SS, TT, FF
     - +23.8, +140.7, +199.6 ps
     - +3.0, +120.8, +177.1 ps
   * - func hold SS, TT, FF
     - +6.1, +9.7, +4.8 ps
     - +4.8, +9.1, +4.9 ps
   * - shift setup SS, TT, FF
     - +893.0, +907.7, +915.1 ps
     - +892.6, +907.6, +915.1 ps
   * - worst slew SS, FF
     - 282.6, 289.1 ps
     - 296.8, 289.1 ps
   * - core_clk port skew
     - 36.3 ps
     - 35.8 ps
   * - power on the workload, TT
     - 74.10 mW
     - 74.12 mW
   * - IR drop, VDD
     - 0.90%
     - 0.90%
   * - DRC, router rules
     - 0, 0
     - 28, 44 (corner spacing)

Setup at SS fell by 20.8 ps: the worst path now runs from ld_valid through the loader's existing count logic and three new cells into u_loader/count[2], whose new cone also loads the start value from ROUNDS.
The worst slew at SS is now at place7069/A, on a net of release 1.0; why it rose was not traced.

Sign-off of the second run
--------------------------

Stage 11 read func setup +7.3, +118.0 and +174.7 ps and hold +6.2, +9.8 and +4.9 ps at SS, TT and FF from its own extraction, and passed the routed database through unchanged.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 5 ...: clknet_leaf_293_datapath_clk_regs and u_tree/u_mul_b/_10310_ at 118.901 89.577 um ...
         fail rules/Corner_Spacing/M3: 63 ...: capture and u_tree/u_mul_b/_05740_ at 103.815 78.365 um ...
   FAIL  drc          3 of 5 items passed
         fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (104.93, 80.83) ...
         fail rule/M3.S.6: 26 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (129.45, 86.57) ...
   FAIL  goals        7 of 8 items passed
         fail nets_rerouted: 802 (at most 800)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL sce_eco (not signed off): 26 passed; failed: routing, drc, goals, record

Every one of the 68 router-rule markers pairs a net that the route routed with a net that it held (counted against the route's list), so the router kept its wires to the corner rule among themselves but not against the held special wiring.
That is the cause to mend next: check the spliced wires against the corner rule and open the held nets that a marker names in the same route, or give the router the held wires in a form that it checks.
nets_rerouted came to 802 (650 routed, 154 emptied, less two), 2 over the plan of 800, which counted about 30 nets of the repair's cells where its 26 cells brought more.
The second run's figures: 67,628 placed cells, 9,879.8 um2 of cell area, func setup +7.3, +118.0 and +174.7 ps and hold +6.2, +9.8 and +4.9 ps at SS, TT and FF, shift setup +892.9, +907.8 and +915.1 ps, power 74.12 mW, IR drop 0.90%, core_clk port skew 36.2 ps, frozen cells_added 336, cells_removed 154, cells_resized 0, cells_moved 0.
The own checks on the second run's database: scan shift passed (8 chains, 939, 943, 939, 939, 939, 939, 939 and 51), four-state outputs passed, latency passed (7 cycles on all 511 pairs, limit 8), the SLVT share passed (0.30%, 206 of 67,628 cells), the placement targets passed (8 checks), and the lockstep bench passed on two seeds.
The idle power check failed: its power analysis stopped with ``Error: power.tcl, 293 stoll`` while reading the workload's VCD, which names the new flip-flops' output nets u_regs/rounds[0]_state and so on, a bracket inside a name.
The patch now names those nets without brackets (after 1d51976); that change has not run.

doc/images/sce_eco_cells.png is now the third run's final database, with the 336 cells that the ECO added marked (eco/image.tcl): a column down the middle of the die, from the loader's count near the centre through the sequencer to the register slave at the South edge.

The third run: corner spacing against held wires
------------------------------------------------

The third run (scripts of commits 0bf90b0 to 1e6374e, goals of 33fe381) mends the corner-spacing markers of the second, and starts from the patch of commit b5cbe0f, whose new flip-flops' output nets have no bracket in their names (eco_state0 to eco_state7), for the power check's VCD reader.
The patch, its placement and its repair came out as in the second run: 302 cells and 8 flip-flops added, 154 removed, 595 nets with changed pins, ``PATCH PROVED 569 registers``, 26 repair cells.

Where the markers come from.
The router keeps the corner-to-corner rule of M2 and M3 (0.020 um between convex corners, taken as the larger of the two axis gaps) among the wires that it routes, but not against the held nets' special wiring, and its own count was 0 in both earlier runs.
Most of the second run's markers were of one kind: a routed wire on the track next to a held one, 0.018 um away, whose end lines up with the held wire's end (a gap of 0 along the track), where the rule wants an overlap or 0.020 um.

The check.
eco/route.tcl now checks every routed shape on M1 to M3 against every held shape on the same layer: where the two lie diagonally (no overlap in either axis, a gap of 0 allowed in one), closer than the corner spacing in both axes, and the facing corners are corners of their nets' polygons with one of them convex, the held net is named with the routed one.
On the second run's final database (`make eco-corners-db`) it named 65 held nets, among them a net of each of that run's 68 markers, so it finds what sign-off found there.
Its first form (both gaps above 0, any two rectangles) named 240 and reached six of the markers only through other pairs of the same nets; it was replaced before any route used its result.

The route in passes.
A pass that leaves a pair at corner spacing makes the next pass route both nets of each pair again, with every net that either has met before; a held net opened so is listed in the stage's report with its reason.
Five forms were tried in this run, each from the same first pass (647 nets: 486 listed, 161 held nets opened beside new cells; 64 held nets at corner spacing after it):

.. list-table:: held nets at corner spacing after each pass
   :header-rows: 1

   * - form
     - commit
     - after each pass
     - outcome
   * - every net of the route routed again in each pass, every other net special wiring
     - 37c9130
     - 64, 38
     - stopped after its second pass: each new route made new pairs elsewhere
   * - only the pairs routed again, the earlier passes' routes held
     - 25615a0, 06e3862
     - 64, 39, 13, 6, 1, 1, 1
     - stopped at the pass limit: one routed net (u_tree/u_mul_b/_05495_) met a new held net in each of passes 5, 6 and 7
   * - the pairs and every net that either had met before
     - 573406b
     - 64, 39, 17, 14
     - the fifth pass stopped on one metal-spacing marker between two nets, which stood for 14 iterations
   * - as the third, with the held nets near the pass's nets as fixed regular wiring
     - 0152eeb
     - 64, then a stop
     - DRT-1231 at the SI pin of an SDFHx1 on a fixed net, in the second pass
   * - as the fourth, with the nets on a scan flip-flop's pin left special
     - 1e6374e
     - 64, 12, 5, 1, 0
     - done in five passes

The router does keep the corner rule against a net whose wire it reads as fixed regular routing (wire type FIXED), which it neither rips up nor routes: on a trial pass of 39 nets with 6,709 such nets around them (a trial copy of the route step on the third form's fifth-pass scratch database, four threads, not kept in the repository), the pairs fell to 1, and no fixed net's wire changed.
A first trial with every held net as fixed regular wiring reached 29 GB and was stopped in the router's first iteration.
So from the second pass on, the held nets with a shape on M1 to M3 within 2 um of a pass net's cells or earlier wire keep their wires as fixed regular wiring in the scratch session (17,500 in the second pass, 2,034 in the fifth), and the nets on a scan flip-flop's pin stay special, since DRT-1231 stopped the fourth form there.
The fixed and the special wiring are the scratch session's alone: the route splices only the routed nets into the input database, and compares every other net's decoded wire before and after.
Each pass leaves its nets, wires, pairs and times in the work folder, and the state after a pass is made from those files alone, so `ECO_ROUTE_RESUME=N` starts a stopped route again at pass N on the files of the passes before it.
The third form was resumed at pass 3 on the second form's first two passes, and the fourth and fifth at pass 2 on its first pass; no route of this run went from the first pass to the last in one call, and a route from the start of the fifth form has not run.

When the second form stopped at its pass limit, make eco-signoff went on, as it then did after any failed build, and started the sign-off command, with --record, on the second run's older database; it was stopped during its first checks, before it wrote anything (runs/signoff.csv was unchanged), and eco-signoff now stops when the ECO's build fails.

.. code-block:: text

   nets routed: 723 (486 listed, 237 other nets opened: 161 beside new cells, 76 at corner spacing)
   pass 1: 647 nets routed, 64 held nets at corner spacing        prepare 87 s, route 693 s, 13.1 GB
   pass 2: 119 nets routed, 12, 17,500 held nets fixed            prepare 64 s, route 1,093 s, 25.6 GB
   pass 3: 35 nets routed, 5, 11,103 fixed                        prepare 56 s, route 979 s, 23.5 GB
   pass 4: 17 nets routed, 1, 6,485 fixed                         prepare 60 s, route 765 s, 21.8 GB
   pass 5: 4 nets routed, 0, 2,034 fixed                          prepare 54 s, route 415 s, 12.9 GB
   splice 2 s, check 17 s
   held nets: 67,715, decoded wires sha256 4d4b796f... before and 4d4b796f... after
   nets that differ from the input or from the router: 0

The five passes took 4,284 s in all (780 s for the first, 3,504 s from the resumed second to the check), more than the 3,081 s of release 1.0's route of the whole block, and 25.6 GB at most: the passes with fixed wiring spend their time on the router's 17,500 fixed nets, not on the nets that they route.
So item 6's aim, a route cheaper than the whole block's, is met by the first pass (780 s) but not by the route as a whole; a smaller region of fixed wiring, or fixed wiring from the first pass on, is untried.

Sign-off of the third run
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's stage 11 read func setup +24.6, +142.9 and +198.8 ps and hold +6.5, +9.9 and +4.7 ps at SS, TT and FF from its own extraction, and passed the routed database through unchanged; the views' reading passed.
`make eco-signoff ECO_SIGNOFF_FLAGS=--record` then ended in SIGNOFF PASS sce_eco: 29 checks passed, among them drc (0 markers on 97 of 484 windows), routing (0 router-rule violations), frozen (0 moved, 0 resized), equiv, rtl, gatesim and goals (nets_rerouted 869, at most 877), and antenna, rebuilt, levels, faults and record had nothing to judge (the --record run wrote the configuration's 36 figures to runs/signoff.csv).
The own checks on its build: scan shift (8 chains: 939, 943, 939, 939, 939, 939, 939 and 51), four-state outputs, latency (7 cycles on all 511 pairs), the SLVT share (0.30%, 206 of 67,628 cells), the placement targets (8 checks) and the lockstep bench (seeds 1 and 2) passed; the power check failed inside make on the same ``stoll``, which came from the bench's own variables in the dump, not from the net names, and after checks/power kept only the design's scope of each dump it passed alone on this build (idle 2.146 mW against 43.713 mW at full load, 4.91%; runs/release_1_1.rst).
The figures and the comparison with release 1.0 are in runs/release_1_1.rst.

Spare cells
-----------

Release 1.0 has no spare cells, so this change could not be made in metal alone.
A metal-only version of this patch would have needed these cells placed as spares (by function, any drive strength), 312 in all before repair: AO21 37, INV 36, AND2 23, OR3 21, NAND2 20, BUF 16, NOR2 15, XNOR2 15, AND3 14, OA21 11, OR4 11, OA211 11, OR2 10, AOI21 8, AO22 8, AO32 8, SDFH 8, AND4 6, OAI22 4, OAI21 4, AOI22 4, MAJ 4, XOR2 3, AOI221 2, OR5 2, AOI211 2, OA22 2, and one each of NOR3, AO211, OA33, AND5, AO221, OA31 and AO31, all within about 50 um of the die's centre, where the loader's count and the sequencer stand.

Not run or not checked
----------------------

- These runs used a copy of release 1.0's release-run build, not a clean checkout. Release 1.1's release run (runs/release_1_1.rst) made `make signoff` from a clean checkout afterwards.
- The third run's route was resumed at its second pass on the files of its first. Release 1.1's release run routed the same form from the first pass to the last in one call, with the same passes and the same wires.
- In these runs sign-off's deck judged 97 of the 484 windows in each run; the seeded draws on the third run's layout are in runs/release_1_1.rst.
