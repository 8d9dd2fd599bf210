Release 1.1: the ROUNDS field by ECO on release 1.0
===================================================

Release 1.1 adds the ROUNDS register (offset 0x18, a shard of 2^n rows for n from 1 to 9, reset value 9) to release 1.0 (commit b6da4d9) as a functional ECO on release 1.0's routed and repaired database before fill, results/11_eco.odb.
How the patch was found and why it is minimal, its placement, repair and route, and every run that led here are in runs/eco_rounds.rst.

Release 1.1 is commit 0f708d2.
This record holds its release run: `make signoff` from a clean checkout with an empty build folder, which built, signed off and checked release 1.0 and stopped at the ECO's first step on a missing folder; `make signoff` again in the same build on 0f708d2, which mends that and changes no stage, and which signed off and checked release 1.0 again and built, signed off and checked release 1.1; and `signoff run signoff/sce_eco.toml --release` on the same build.
Both configurations ended in SIGNOFF PASS with every own check passing, and the --release run ended in SIGNOFF PASS.
The first call of `make signoff` was on 7cd271b and stopped at the ECO's first step; the second, on 0f708d2 in the same build, is the one whose verdicts count (The run, below).
The commits after 0f708d2 add this record and its figures and change no stage.

The run
-------

- The clone was made of 7cd271b at 18:06 on 2026-12-27, with build/ linked to an empty folder, on eight threads, with an empty HOME (`env -i`).
- `make signoff`, with no flags, so that each configuration's record check held the run's figures to runs/signoff.csv as committed (release 1.0's row from its third full pass, release 1.1's from the third ECO run).
- That call built release 1.0 from synthesis (synthesis to global route 18 min, detailed route 1,952 s, the ECO stage 44 min with its route of the whole block, final stage to the views and their reading 14 min, correlation and hold-buffer reports 6 min), signed it off (SIGNOFF PASS sce, 29 checks passed, among them record, 20 of 20 items), and ran its own checks, each of which passed.
  It then stopped at the ECO's first step, 20:39: `build/eco/stamps/start.new: No such file or directory`.
  The stamp macro makes release 1.0's stamp folder only, and from an empty build folder the ECO's start stamp is the first that make reaches; in the build folders of the ECO runs the folder stood already.
- Commit 0f708d2 makes the ECO's stamp folder before its first stamp and changes no stage. The clone was fast-forwarded to it, and `make signoff` ran again in the same build at 20:40.
  No stage of release 1.0 ran again, since their inputs' content had not changed (the log has no "inputs changed" line before the ECO's); release 1.0's views were read again, its sign-off ran again (SIGNOFF PASS sce, 29 passed, record passed), and its own checks passed again.
  The ECO then ran from its first step in the empty build/eco folder, and its sign-off and own checks passed; make exited 0 at 23:26.
- `signoff run signoff/sce_eco.toml --release -j 8 --out build/signoff/eco_release` ran on the same build, started when the ECO's sign-off command had ended, while the own checks still ran.

Item 9 asks for one `make signoff` from an empty build folder: the call whose verdicts count found release 1.0's stages built by the first call, on a commit whose stage inputs are the same.

.. list-table:: the second call, on 0f708d2
   :header-rows: 1

   * - step
     - time
     - ended
   * - release 1.0: views read again, sign-off command
     - 19 min
     - 20:59
   * - release 1.0: own checks
     - 12 min
     - 21:12
   * - ECO: start netlist, synthesis of the patched RTL, patch and its proofs, placement, repair
     - 5 min (synthesis 126 s, repair 86 s)
     - 21:17
   * - ECO: route of the changed nets, five passes in one call
     - 3,950 s (26.7 GB peak)
     - 22:22
   * - ECO: release 1.0's stage 11 (nothing to mend), final stage, GDS, views and their reading
     - 24 min
     - 22:46
   * - ECO: picture, frozen table, sign-off command
     - 23 min
     - 23:09
   * - ECO: own checks (scan shift, four-state outputs, latency, power, SLVT share, placement targets, lockstep bench)
     - 17 min, beside the --release run
     - 23:26

The route ran its five passes in one call for the first time (the third ECO run had resumed at pass 2): 647, 119, 35, 17 and 4 nets routed, leaving 64, 12, 5, 1 and 0 held nets at corner spacing, as in the third run.
Its routed wires equal the third run's (all_routed.wires, sha256 equal), and the final GDS equals the third run's: the files differ in their bytes, and KLayout's strmcmp finds no object that differs (exit 0), the command that release 1.0's record saw exit 1 on two layouts that differ.
Every figure of the ECO's sign-off (162 in report.json) equals the third run's but a simulation time.

Against the 3 h 36 min of release 1.0's release run, the ECO's own steps in this run took 2 h 14 min from its first step to the end of its own checks, of which the route took 66 min. That route of the changed nets took longer than a route of the whole block: release 1.0's ECO stage, whose route of the whole block is most of it, took 2,203 s in this run's first call, and the whole-block route took 3,081 s in release 1.0's release run. Item 6's aim on cost is therefore met by the route's first pass alone (459 s here), not by the whole route.
Release 1.0's whole build in the first call took 2 h 32 min, from the clone to the end of its own checks.

The patch
---------

From sign-off's frozen check and the stage reports of the release run (the same as the third ECO run's):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - cells added
     - 336: 302 of the patch (2 of them input buffers), its 8 flip-flops (SDFHx1, on ungated leaves, chains 1 and 7) and 26 of the repair
     - frozen, reports/12_apply.txt, reports/12_repair.txt
   * - cells removed
     - 154: cells that no longer drive a load, 9 of them input hold buffers
     - frozen, patch.json
   * - cells resized
     - 0
     - frozen
   * - cells moved
     - 0 (every start cell locked)
     - frozen
   * - nets rerouted
     - 869 (goal at most 877): the route's 723 nets (486 whose pins changed, 161 held nets opened beside new cells, 76 opened at corner spacing, each named with its reason in reports/12_route.txt) and the nets that the patch empties
     - frozen, reports/12_route.txt
   * - held nets
     - 67,715, each with its decoded wire unchanged (sha256 of all of them equal before and after)
     - reports/12_route.txt

A metal-only version of this change would have needed 312 spare cells (runs/eco_rounds.rst, Spare cells); release 1.0 has none.

Release 1.0 against 1.1
-----------------------

Both columns are release runs: release 1.0's (runs/release_1_0.rst) and this one.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - source
   * - placed standard cells
     - 67,446
     - 67,628
     - sign-off
   * - cell area
     - 9,859.7 um2
     - 9,879.8 um2
     - sign-off
   * - func setup, SS / TT / FF
     - +23.8 / +140.7 / +199.6 ps
     - +24.6 / +142.9 / +198.8 ps
     - sign-off slack
   * - func hold, SS / TT / FF
     - +6.1 / +9.7 / +4.8 ps
     - +6.5 / +9.9 / +4.7 ps
     - sign-off slack
   * - shift setup, SS / TT / FF
     - +893.0 / +907.7 / +915.1 ps
     - +892.9 / +907.8 / +915.1 ps
     - sign-off slack
   * - shift hold, SS / TT / FF
     - +6.1 / +9.7 / +4.8 ps
     - +6.5 / +9.9 / +4.7 ps
     - sign-off slack (the same paths as func)
   * - worst signal slew, SS / TT / FF
     - 282.6 / 276.3 / 289.1 ps
     - 282.6 / 276.3 / 289.1 ps
     - sign-off electrical
   * - core_clk port skew, FF
     - 36.3 ps
     - 36.4 ps
     - sign-off clocks
   * - idle and full-load power at TT (standard cells), ratio
     - 2.134 and 43.692 mW, 4.88%
     - 2.146 and 43.713 mW, 4.91%
     - checks/power
   * - power on the workload at TT, banks included
     - 74.10 mW
     - 74.12 mW
     - sign-off power
   * - static IR drop, VDD
     - 0.90% (6.27 mV)
     - 0.90% (6.27 mV)
     - sign-off ir
   * - SLVT share
     - 0.28% (192 of 67,446)
     - 0.30% (206 of 67,628)
     - checks/slvt_share.tcl
   * - DRC, router rules
     - 0 on 97 of 484 windows, 0
     - 0 on 97 of 484 windows, 0; 0 on 109 of the 128 windows that the ECO changed, over 13 draws (below)
     - sign-off drc and routing

Cells (+182) and cell area (+20.0 um2) are the patch's 302 cells, 8 flip-flops and 26 repair cells less the 154 removed.
func setup at SS is 0.8 ps better than release 1.0's: the review finding on release 1.0's worst path (ld_valid through the loader's last-beat compare into u_seq/round[1], +23.8 ps: keep the new load count off it or show its slack) is answered by the slack, since that path reads +29.5 ps in release 1.1, and the new count's own path (ld_valid into u_loader/count[2], whose new cone loads the count's start value from ROUNDS) +24.6 ps.

Figures that got worse, traced
------------------------------

`make eco-compare-timing ECO_COMPARE_BASE=F` (eco/compare_timing.py) reads sign-off's slack at every endpoint and clock arrival at every sink of two runs (the slack, sink and worst records of each mode's and corner's sta.tsv; the other records are not read) and lists what moved.
It was run with release 1.0's release-run folder as F against the third ECO run's, whose every sign-off figure this run repeats; the cells and nets named below were looked up in the two final netlists and in sign-off's path reports (setup.rpt, hold.rpt).

- func setup at FF, +199.6 to +198.8 ps: the worst endpoint is now the loader's clock gate enable, u_loader/_658_/ENA, reached from ld_valid through u_loader/_357_ (AND2x4) and its net u_loader/accept.
  The patch changed that net's loads (7 in release 1.0, 6 in 1.1), so the route drew it again; the endpoint reads +206.0 ps in 1.0 and +198.8 ps in 1.1, where the wire from the AND to the enable takes 23.5 ps and arrives with a slew of 72 ps.
  Release 1.0's worst FF endpoint, u_seq/evaluate_step[5], reads +205.1 ps in 1.1 (+199.6 in 1.0).
  The same gate enable is the worst endpoint at TT too (+150.5 to +142.9 ps), where the worst slack still rose, from +140.7 to +142.9 ps.
- func hold at FF, +4.8 to +4.7 ps (4.798 to 4.652 ps): the same path in both, ld_data[71] through its hold buffers into u_loader/low_data[71], none of whose cells or nets the ECO changed.
  The capture clock arrives 0.1 ps later: the root trunk buffers wire7271 and wire7254 drive 0.05 and 0.21 fF more (3.965 to 4.020 fF, 5.607 to 5.819 fF) in release 1.1's extraction, which wires that the ECO's route drew near the trunk would explain; which wires couple there was not read.
  The input's budget counts from another register in 1.1 (u_tree/u_mul_b/product[68] in place of a multiplier register on another leaf), which arrives at the same 266.6 ps.
- core_clk port skew at FF, 36.3 to 36.4 ps: the latest port register is u_loader/high_data[0] in both, at 322.9 and 323.0 ps, against a mean of 286.6 ps. Sink arrivals moved by -0.7 to +1.7 ps; the most at u_loader/count[0], whose leaf net (clknet_4_11_0_core_clk_regs) the route did not draw again. Why it moved was not traced.
- Idle standard-cell power, +0.012 mW: by the power check's groups, sequential +0.008, clock +0.004, combinational +0.001 and leakage +0.001 mW. The eight new flip-flops sit on ungated leaves (item 5: the root gates are shut in idle, where the field is taken), so they are clocked in idle too; the power of each cell was not read.
  Full load, +0.021 mW: sequential +0.009, combinational +0.008, clock +0.005 mW. Power on the workload, +0.02 mW.

The largest losses at any endpoint are on the new paths, and each keeps a wide margin: u_loader/address[7:1] from the new register u_seq/rounds[1] (-236 ps at SS, to +446 ps), and u_seq/accumulate and u_seq/bank_read from u_seq/round[0] (-226 and -200 ps at SS, to +116 and +113 ps), whose cones now compare the round with n.

DRC on the windows that the ECO changed
---------------------------------------

Sign-off's DRC judges 97 of the die's 484 windows in a run.
`make eco-drc-draws` runs further seeded draws of the ECO's configuration (`signoff run signoff/sce_eco.toml --only drc --seed N`), and `make eco-drc-windows` (eco/drc_touched.py) counts the windows that the ECO changed, those in which a wire that its route drew or a cell that the patch added lies, and how many of them the draws judged.
The ECO changed 128 of the 484 windows, and sign-off's own draw judged 41 of them.
Twelve seeded draws (seeds 1 to 12, six threads, 530 to 590 s each) ran on the third ECO run's build, whose GDS equals this run's (strmcmp above), one after another during this run; each passed with 0 markers.
With sign-off's draw they judged 109 of the 128 changed windows (85.2%); the seeds added 22, 19, 6, 6, 7, 0, 4, 0, 1, 1, 2 and 0 new ones.
The 19 never judged lie mostly in the South-West, beside the banks there, and along the South edge:

.. code-block:: text

   North at the top, West on the left: # changed and judged, o changed and never judged, + judged only, . neither
     +....++++..........+..
     .++.++++++......+..+.+
     +.+..+++..++.+.++..+..
     .+++.+#..+......+..++.
     ..+.++#+++++++..+.+++.
     ..+..+##+++++++.+..+..
     ..++.+##+##++++++..+..
     ..++.+###+#++++++..+..
     .++.++#####+++++++++..
     ..++++######++++++++++
     ..+++++#++##+#+##+#+.+
     ...++++####+##+#++#+++
     ..+#################++
     .+#oo############oo#+.
     ..++.+++++#######oo#+.
     .++.+++##########oo#+.
     ..+..++++########.++..
     +.++.++++.o#+###+..++.
     ..+..+.++.##+#+++..++.
     .+++.++.oooo....+..+..
     .++.+++#oo#o....+..+.+
     .....#ooo###.........+
   changed windows judged: 109 of 128 (85.2%)

The routed picture of 1.1, with the 336 cells that the ECO added marked, is doc/images/sce_eco_cells.png (eco/image.tcl); the release run drew it byte for byte as the third run did.

Sign-off
--------

`make signoff` on 0f708d2, release 1.0's part: SIGNOFF PASS sce, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (record 20 of 20 items passed).

The ECO's part:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 154 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
   PASS  goals        8 of 8 items passed
           nets_rerouted 869 (at most 877), cells_added 336 (at most 400), cells_removed 154 (at most 154), cells_moved 0, cells_resized 0
   PASS  record       38 of 38 items passed
   SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

These are lines of the command's output, shortened to the checks that the ECO bears on; the 20 others (lock, size, structure, bench, design, coverage, crossings, placement, mutants, grid, lvs, parasitics, corners, macros, power, exceptions, constrained, clocks, sdc, ir) passed too.

`signoff run signoff/sce_eco.toml --release -j 8 --out build/signoff/eco_release`:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
   PASS  routing      6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       38 of 38 items passed
   SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The --release run passed the same 30 checks with the same 162 figures but the RTL simulation time (report.json: "release": true, nothing not run); its DRC judged the same 97 windows as the plain run and the third ECO run (flow/drc_windows.py on the three folders: 0 new windows after the first).

Own checks on release 1.1's build, inside `make signoff` (four-state outputs and latency run under Icarus and under Verilator; one line of each pair is shown):

.. code-block:: text

   SCAN netlist: 6628 scan flip-flops, 0 other flip-flops or latches, 6628 on the chains
   SCAN PASS 8 chains, lengths 939 943 939 939 939 939 939 51, 1199-bit pattern
   XPROP checked 2424 core_clk cycles from edge 6 and 2421 cfg_clk half cycles from edge 9, 4 results
   XPROP PASS
   LATENCY pairs 511 of 511, min 7 max 7, limit 8, bank collisions 0
   LATENCY PASS max 7
   POWER full: 67.764 mW in all, banks 24.051 mW, standard cells 43.713 mW (sequential 9.296, combinational 28.533, clock 5.885, leakage 0.054)
   POWER idle: 3.178 mW in all, banks 1.031 mW, standard cells 2.146 mW (sequential 0.318, combinational 1.222, clock 0.607, leakage 0.077)
   POWER PASS idle 2.146 mW, full load 43.713 mW, ratio 4.91%
   SLVT counts SLVT 206 LVT 29054 RVT 38368 of 67628 standard cells, 726196 macro, fill, tap and decap instances left out
   SLVT PASS share 0.30%
   check_placed: all 8 checks passed on build/eco/flow/results/final.odb
   LOCKSTEP PASS all seeds (1 2)

Release 1.0's own checks in the same call passed with the figures of its release run (scan 8 chains, latency 7, idle power 2.134 and 43.692 mW, 4.88%, SLVT 0.28%, check_placed 8 of 8).

Open
----

- One `make signoff` in an empty build folder from start to end: the call whose verdicts count began with release 1.0's stages built by the first call (The run, above).
- The route's time: 3,950 s for 723 nets, more than the route of the whole block; the four passes that mend the corner-spacing pairs read up to 17,500 nets as fixed wiring each. A smaller fixed region, or fixed wiring from the first pass, has not been tried.
- DRC: 19 of the 128 windows that the ECO changed were judged by no draw.
- The worse figures above are traced to their paths; the coupling on the clock trunk and the +1.7 ps at u_loader/count[0] are not traced further.
