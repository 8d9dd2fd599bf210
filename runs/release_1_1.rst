Release 1.1: the ROUNDS field by ECO on release 1.0
===================================================

Release 1.1 adds the ROUNDS register (offset 0x18, a shard of 2^n rows for n from 1 to 9, reset value 9) to release 1.0 (commit b6da4d9) as a functional ECO on release 1.0's routed and repaired database before fill, results/11_eco.odb.
How the patch was found and why it is minimal, its placement, repair and route, and every run that led here are in runs/eco_rounds.rst.

Status: release 1.1 is not yet released.
The ECO's sign-off passed on the third ECO run (SIGNOFF PASS sce_eco, 29 checks passed; below), made in a copy of the release run's build folder (hard links, so that release 1.0's stages were up to date), with the route resumed at its second pass on the files of its first.
The release bars ask for one `make signoff` from a clean checkout of the release commit, with an empty build folder, that signs off both configurations with every own check passing, and `signoff run signoff/sce_eco.toml --release` on the same build; that run has not been made, so release 1.0 stays the release.
Every figure below is the third ECO run's (scripts of commits 0bf90b0 to 1e6374e, goals of 33fe381), against release 1.0's release run (runs/release_1_0.rst).

The patch
---------

From sign-off's frozen check and the stage reports of the third ECO run:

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

Run time
--------

The ECO's own stages, on eight threads, against the 3 h 36 min of release 1.0's release run from an empty build folder to the end of its own checks:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis of the patched RTL
     - 187 s
   * - patch with its samples and proofs, placement, repair
     - about 5 min (the patch's proofs most of it; apply 23 s, repair 116 s)
   * - route of the changed nets, five passes
     - 4,284 s (780 s the first pass, 13.1 GB; 3,504 s from the second to the wire check, 25.6 GB at most)
   * - release 1.0's stage 11, final stage, GDS, views and their reading
     - about 21 min
   * - sign-off command
     - 1,093 s
   * - own checks
     - about 11 min (from the end of the sign-off command to the end of make)

The route of the changed nets took longer than release 1.0's route of the whole block (3,081 s): its first pass took 780 s, and the four passes that mended the corner-spacing pairs held up to 17,500 nets as fixed wiring, which the router reads in every pass (runs/eco_rounds.rst).
These times are of the third run's steps as they ran, not of one `make signoff` from an empty folder.

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release run)
     - 1.1 (third ECO run)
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
   * - core_clk port skew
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
     - 0 on 97 of 484 windows, 0
     - sign-off drc and routing

Figures that got worse:

- func setup at FF (-0.8 ps), hold at FF (-0.1 ps) and the core_clk port skew (+0.1 ps): why was not traced.
- Cells (+182) and cell area (+20.0 um2): the patch's 302 cells, 8 flip-flops and 26 repair cells less the 154 removed.
- Power on the workload (+0.02 mW) and the standard cells' idle and full-load power (+0.012 and +0.021 mW): not traced.

func setup at SS is 0.8 ps better than release 1.0's. Its worst path runs from ld_valid into u_loader/count[2], whose new cone loads the count's start value from ROUNDS; it read +7.3 ps in the second run and +24.6 ps here, in release 1.0's stage 11 and in sign-off alike, with the same patch, placement and repair, so the route made the difference, through which wires was not traced.
The review finding on release 1.0's worst path (ld_valid through the loader's last-beat compare into u_seq/round[1], +23.8 ps: keep the new load count off it or show its slack) is answered by the slack: that path reads +29.5 ps at SS in this run (sign-off and stage 11 alike), and the new count's own path +24.6 ps.

The routed picture of 1.1, with the 336 cells that the ECO added marked, is doc/images/sce_eco_cells.png (eco/image.tcl, from the third run's final database).

Sign-off of the third ECO run
-----------------------------

`make eco-signoff ECO_SIGNOFF_FLAGS=--record`, on the third run's build:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 154 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
   PASS  routing      6 of 6 items passed
   PASS  goals        8 of 8 items passed
           nets_rerouted 869 (at most 877), cells_added 336 (at most 400), cells_removed 154 (at most 154), cells_moved 0, cells_resized 0
   N/A   record       36 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

These are lines of the command's output, shortened to the checks that the ECO bears on; the 20 others (lock, size, structure, bench, design, coverage, placement, mutants, parasitics, crossings, corners, grid, lvs, macros, power, clocks, exceptions, constrained, sdc, ir) passed too.
The --record run wrote the configuration's figures to runs/signoff.csv, so its record check had nothing to compare in this run; a run without --record, such as the release run, compares against them.

Own checks on the third run's build:

.. code-block:: text

   SCAN netlist: 6628 scan flip-flops, 0 other flip-flops or latches, 6628 on the chains
   SCAN PASS 8 chains, lengths 939 943 939 939 939 939 939 51, 1199-bit pattern
   XPROP checked 2424 core_clk cycles from edge 6 and 2421 cfg_clk half cycles from edge 9, 4 results
   XPROP PASS
   LATENCY pairs 511 of 511, min 7 max 7, limit 8, bank collisions 0
   LATENCY PASS max 7
   POWER FAIL power analysis stopped                      (inside make eco-signoff: Error: power.tcl, 293 stoll)
   SLVT counts SLVT 206 LVT 29054 RVT 38368 of 67628 standard cells, 726196 macro, fill, tap and decap instances left out
   SLVT PASS share 0.30%
   check_placed: all 8 checks passed on build/eco/flow/results/final.odb
   LOCKSTEP PASS all seeds (1 2)

   after the mend of checks/power (vcd_scope.py), run alone on the same build:
   POWER full: 67.764 mW in all, banks 24.051 mW, standard cells 43.713 mW (sequential 9.296, combinational 28.533, clock 5.885, leakage 0.054)
   POWER idle: 3.178 mW in all, banks 1.031 mW, standard cells 2.146 mW (sequential 0.318, combinational 1.222, clock 0.607, leakage 0.077)
   POWER PASS idle 2.146 mW, full load 43.713 mW, ratio 4.91%

The power check failed inside `make eco-signoff`, as on the second run: OpenSTA's read_vcd stopped with ``stoll`` on the workload's dump, although the new nets' names no longer hold a bracket, so that guess of the second run was wrong.
Verilator dumps the bench's own variables whatever the scope given to $dumpvars, and release 1.1's bench adds arrays of vectors (figure_rounds[0] [31:0] and others) that release 1.0's lacks; checks/power now keeps only the design's scope of each dump (checks/power/vcd_scope.py, seen to fail on a scope that the dump lacks) before the analysis, which reads the design's pins alone.
Run alone on the third run's build after that change, the check passed (lines above); on release 1.0's final database (build/flow, the release run's build) the changed check gave release 1.0's figures to the microwatt: idle 2.134 mW, full load 43.692 mW, 4.88%.
The other own checks are the lines of `make eco-signoff`, shortened where they list every chain.

Not made
--------

- `make signoff` of the release commit from a clean checkout with an empty build folder, and `signoff run signoff/sce_eco.toml --release` on that build.
- A route of the fifth form from its first pass to its last in one call: this run's route was resumed at pass 2 on the files of its first pass.
- The DRC deck judged 97 of the die's 484 windows, as in release 1.0's sign-off; no seeded draws ran on the ECO.
