Release 1.0: make signoff from a clean checkout of b6da4d9
==========================================================

Release 1.0 is commit b6da4d9: the design, flow and constraints of the third full pass's last run (runs/full_third.rst), with that pass's records.
This record holds its release run: one `make signoff` from a clean checkout with an empty build folder, and `signoff run signoff/sce.toml --release` on the same build.
The commits after b6da4d9 add this record and the DRC window map of flow/drc_windows.py, and change no stage.

The run
-------

- The clone was made of b6da4d9 at 20:51 on 2026-12-26, with build/ linked to an empty folder, on eight threads.
- `make signoff`, with no flags, so that sign-off's record check held the run's figures to runs/signoff.csv as committed by the third pass.
- `signoff run signoff/sce.toml --release -j 8 --out build/signoff/release` on the same build, started when the sign-off command of `make signoff` had ended, while the own checks still ran.
- Seeded DRC draws ran at the same time on the third pass's build, six threads, one draw after another (see DRC draws below).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - ended
   * - synthesis to global route (stages 1 to 9)
     - 1,831 s
     -
   * - detailed route
     - 2,770 s (30.0 GB peak)
     - 22:08
   * - ECO stage (route of the whole block 3,081 s)
     - 59 min (the repair session 3,283 s, the timing sessions before and after it 630 s, some side by side)
     - 23:07
   * - final stage and GDS
     - 320 s
     - 23:18
   * - views, their reading, correlation and hold-buffer reports
     - 24 min
     - 23:43
   * - sign-off command
     - 1,519 s
     - 00:08
   * - own checks
     - 19 min, side by side with the --release run
     - 00:27, make exit 0
   * - `signoff run --release`
     - 1,571 s (11.4 GB peak)
     - 00:43, SIGNOFF PASS

Same build as the third pass
----------------------------

The release run rebuilt the third pass's design from an empty folder, and came out the same:

- The synthesized netlist (1_2_yosys.v) has the same MD5 sum as the third pass's.
- Every report of the stages from the floorplan to the final database and the GDS (timing of each mode and corner before and after the ECO, the ECO's changes, router violations, the final report) is byte for byte the third pass's, but for the lines that give run times.
- The two final GDS files differ in their bytes, and KLayout's strmcmp finds no object that differs between them (exit 0); the same command on the final GDS against a DRC window's layout reports "Layouts differ" and exits 1.
- The routed picture that the run drew (reports/final.png) has the same MD5 sum as doc/images/sce_routed.png, committed from the third pass.
- Sign-off's record check passed all 20 figures against runs/signoff.csv, and every one of the 103 figures in report.json equals the third pass's but the RTL simulation's run time.

So the figures of runs/full_third.rst are the release's, and the DRC draws on the third pass's build judged the release's layout.

Sign-off
--------

`make signoff` on b6da4d9: SIGNOFF PASS, 29 checks passed, and frozen, antenna, rebuilt, levels and faults had nothing to judge.
The lines of the sign-off command, with their notes, in its order:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  structure    7 of 7 items passed, 42 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 37
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 115 s
   PASS  crossings    3 of 3 items passed, 125 s
           note: declared related, and left to timing where the SDC times them together: core_clk, cfg_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 141 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 143 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          6 of 6 items passed, 186 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  lvs          7 of 7 items passed, 371 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 469 s
   PASS  placement    4 of 4 items passed, 470 s
   PASS  grid         7 of 7 items passed, 502 s
   PASS  electrical   13 of 13 items passed, 526 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 530 s
   PASS  corners      11 of 11 items passed, 531 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 531 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 602 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       7 of 7 items passed, 607 s
   PASS  ir           2 of 2 items passed, 1085 s
           note: static, with ideal supplies: VDD over its 39 pin shapes on M9; VSS over its 38 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 1104 s
   PASS  constrained  19 of 19 items passed, 1104 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  clocks       16 of 16 items passed, 1104 s
   PASS  sdc          21 of 21 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 1241 s
           note: survivor 99 (control): rtl/sce_seq.v:79: 'fold_step <= fold_span + 10'd3' stuck at 1, in the logic of u_seq.fold_shift_next
   PASS  drc          3 of 3 items passed, 1244 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
           note: 53749 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 1519 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check, which the third pass's --record run left with nothing to judge, passed here: the release build's figures lie within its bounds of the committed ones.
The project lists no fault of its own ([[fault]]); the sign-off tool's general faults were tried on the tool itself, and its help says they need no entry.

Own checks
----------

`make signoff` then ran the project's own scripts on the final database and netlist; each passed, and make exited 0 at 00:27, 3 h 36 min after the clone:

.. code-block:: text

   SCAN netlist: 6620 scan flip-flops, 0 other flip-flops or latches, 6620 on the chains
   SCAN PASS 8 chains, lengths 939 939 939 939 939 939 939 47, 1195-bit pattern
   XPROP checked 2424 core_clk cycles from edge 6 and 2421 cfg_clk half cycles from edge 9, 4 results
   XPROP PASS
   LATENCY pairs 511 of 511, min 7 max 7, limit 8, bank collisions 0
   LATENCY PASS max 7   (Icarus Verilog and Verilator)
   POWER workload: BENCH PASS
   POWER full: 67.744 mW in all, banks 24.051 mW, standard cells 43.692 mW (sequential 9.287, combinational 28.525, clock 5.880, leakage 0.054)
   POWER idle: 3.165 mW in all, banks 1.031 mW, standard cells 2.134 mW (sequential 0.310, combinational 1.221, clock 0.603, leakage 0.076)
   POWER full hold buffers: 2826 cells, 1.060 mW
   POWER idle hold buffers: 2826 cells, 1.026 mW
   POWER PASS idle 2.134 mW, full load 43.692 mW, ratio 4.88%
   SLVT counts SLVT 192 LVT 29007 RVT 38247 of 67446 standard cells, 726785 macro, fill, tap and decap instances left out
   SLVT PASS share 0.28%
   PASS  utilization            45.90% at the floorplan (8500 um2 cells, 11236 um2 banks, 42998 um2 core), target 46% +/- 1
   PASS  square outline         core 207.360 x 207.360 um, die 211.680 x 211.680 um
   PASS  keep-outs              8 blockages, every non-pin side covered, 0 cells inside
   PASS  pin edges              north 258, east 267, south 114, west 0
   PASS  scan chains            6620 flip-flops, 0 off a chain, 0 clock gates with SE off scan_en
   PASS  signal layers          MAX_ROUTING_LAYER M7, limit M7, 0 pins above it
   PASS  supply layers          straps on M8, M9, 0 other supply wires longer than 1 um
   check_placed: all 8 checks passed on build/flow/results/final.odb

The lines are the checks' own, shortened where they list every chain or bank (bank orientation also passed).

Views and their reading
-----------------------

`make handoff`, inside `make signoff`, gathered the views in build/flow/handoff/ and read each once (build/flow/handoff/read_views.txt): 74 checks passed and none failed.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - what the reading showed
   * - final.v
     - OpenROAD 26Q2, with the kit's LEFs and slow Liberty
     - links without a warning; 67,454 instances: 67,446 standard cells of 9,859.7 um2 and 8 banks of 11,235.8 um2, equal to the final database; 639 ports, 451 inputs and 188 outputs
   * - sce_slow.spef, sce_typical.spef, sce_fast.spef
     - OpenROAD, on the netlist
     - the three hold the same extraction (ASAP7 has one set of rules); every driver with a load is annotated (704 drivers without a load are not)
   * - sce_func.sdc, sce_shift.sdc
     - OpenROAD, on the netlist and its SPEF at slow
     - read without a warning; setup and hold within 0.1 ps of the final database's, in total and at each of the 639 ports (func 23.83 and 6.06 ps, shift 892.98 and 18.84 ps)
   * - sce_func_slow.sdc to sce_shift_fast.sdc
     - OpenROAD, each on the netlist and its corner's SPEF, in a session that never sources the sign-off helper
     - no source command and no path under /opt; setup and hold within 0.1 ps of the source SDC's at each port; func 23.83 and 6.06 ps at slow, 140.70 and 9.66 ps at typical, 199.56 and 4.80 ps at fast; shift 892.98 and 18.84, 907.75 and 12.76, 915.13 and 8.96 ps
   * - sce.lef
     - OpenROAD 26Q2, with the kit's technology and cell LEFs
     - CLASS BLOCK, 211.68 um square; VDD 39 and VSS 38 shapes on M9; 267 pins East on M4, 258 North and 114 South on M5, each one shape on its edge; obstructions over the whole block on M1 to M7 (and M8, M9 and the Vt layers); a top of sce with every netlist port links without a warning, with every port a pin of its direction
   * - sce_slow.lib, sce_typical.lib, sce_fast.lib
     - OpenROAD 26Q2, in a top of sce with the kit's technology LEF and sce.lef
     - links without a warning; 641 pins (VDD and VSS are no netlist port); setup arcs at 411 inputs, hold at 409 (none at the two resets, as in the flat netlist), clock-to-output at 184 outputs; no arc at the 42 ports that the flat netlist leaves untimed in func; a path through every arc
   * - final.gds
     - KLayout
     - every pin shape of the abstract is a pin shape of the GDS on its layer; each of the 641 pins has a label of its name inside its shape; every pin label names a pin of the abstract; the read ends without an error

What the views leave out is in doc/integration.rst, section Views: the Liberty holds the func mode only, written without the driving cell on the clock ports, and only the ports' arcs; it lists VDD and VSS as plain input pins; the banks are timed from their typical-only view at every corner; the GDS holds the banks as empty cells; the resolved SDCs name a register's clock pin as the reference pin, which takes the block's instance path at the top; and OpenSTA leaves the registers behind the root clock gates untimed in shift (hold 18.84 ps at slow against sign-off's 6.1 ps).

Release bars
------------

`signoff run signoff/sce.toml --release -j 8 --out build/signoff/release` on the same build, started at 00:17, ended in SIGNOFF PASS with exit 0 after 1,571 s, and its report.json has release set:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1508 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 97 of the die's 484 windows; --seed draws others
           note: 53749 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 1563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open: the project has no pending list, and no check failed.
Every check had the same items with the same verdicts and notes as in the run without --release, and every figure was the same but the RTL simulation's run time.

DRC draws
---------

Sign-off's DRC judges 97 of the die's 484 windows of 10 um in each draw, the same 97 in every run without --seed.
Since the release layout equals the third pass's (strmcmp above), the seeded draws ran on the third pass's build, during and after the release run, each as `signoff run signoff/sce.toml -j 6 --only drc --seed N --out build/signoff/drc_seed_N` (seed 27 with -j 7), one after another, for N from 1 to 23 and 27 (seeds 1 to 6 in the third pass, the rest in this session; seeds 24 to 26 were not run).
Each ended with the drc check passing on all three items (0 wires or cells differing between the GDS and the database, 0 markers outside the stock rules), in 677 to 1,064 s by their reports.
flow/drc_windows.py found that sign-off's draw in the release run, its draw in the --release run and its draw in the third pass judged the same 97 windows (0 new after the first).
Run over the third pass's sign-off draw and those 24 draws, it placed every judged window on the die's grid from the window layouts that each draw leaves:

.. code-block:: text

   build/signoff/sce/drc: 97 windows, 97 distinct, 97 new, 97 of 484 covered
   build/signoff/drc_seed_1/drc: 97 windows, 97 distinct, 59 new, 156 of 484 covered
   build/signoff/drc_seed_2/drc: 97 windows, 97 distinct, 37 new, 193 of 484 covered
   build/signoff/drc_seed_3/drc: 97 windows, 97 distinct, 16 new, 209 of 484 covered
   build/signoff/drc_seed_4/drc: 97 windows, 97 distinct, 20 new, 229 of 484 covered
   build/signoff/drc_seed_5/drc: 97 windows, 97 distinct, 17 new, 246 of 484 covered
   build/signoff/drc_seed_6/drc: 97 windows, 97 distinct, 13 new, 259 of 484 covered
   build/signoff/drc_seed_7/drc: 97 windows, 97 distinct, 11 new, 270 of 484 covered
   build/signoff/drc_seed_8/drc: 97 windows, 97 distinct, 13 new, 283 of 484 covered
   build/signoff/drc_seed_9/drc: 97 windows, 97 distinct, 3 new, 286 of 484 covered
   build/signoff/drc_seed_10/drc: 97 windows, 97 distinct, 9 new, 295 of 484 covered
   build/signoff/drc_seed_11/drc: 97 windows, 97 distinct, 7 new, 302 of 484 covered
   build/signoff/drc_seed_12/drc: 97 windows, 97 distinct, 2 new, 304 of 484 covered
   build/signoff/drc_seed_13/drc: 97 windows, 97 distinct, 9 new, 313 of 484 covered
   build/signoff/drc_seed_14/drc: 97 windows, 97 distinct, 4 new, 317 of 484 covered
   build/signoff/drc_seed_15/drc: 97 windows, 97 distinct, 1 new, 318 of 484 covered
   build/signoff/drc_seed_16/drc: 97 windows, 97 distinct, 6 new, 324 of 484 covered
   build/signoff/drc_seed_17/drc: 97 windows, 97 distinct, 6 new, 330 of 484 covered
   build/signoff/drc_seed_18/drc: 97 windows, 97 distinct, 4 new, 334 of 484 covered
   build/signoff/drc_seed_19/drc: 97 windows, 97 distinct, 2 new, 336 of 484 covered
   build/signoff/drc_seed_20/drc: 97 windows, 97 distinct, 3 new, 339 of 484 covered
   build/signoff/drc_seed_21/drc: 97 windows, 97 distinct, 0 new, 339 of 484 covered
   build/signoff/drc_seed_22/drc: 97 windows, 97 distinct, 3 new, 342 of 484 covered
   build/signoff/drc_seed_23/drc: 97 windows, 97 distinct, 3 new, 345 of 484 covered
   build/signoff/drc_seed_27/drc: 97 windows, 97 distinct, 4 new, 349 of 484 covered
   draws per window, North at the top, West on the left:
     1..1.9961...2..1...2..
     .142298312.1.21.3.2311
     1.4.1241..23.2122..3..
     .1911531.1.1.1..2..73.
     ..3.3463286576..3.462.
     ..82.6617999988.8.29..
     ..91.979998998999..9.1
     .142.979999999999..6..
     .15.2989999999999319..
     ..97889979989999999954
     ..38999799999999999964
     ..39999899799959999476
     .165999999999999997989
     .16.1998989799989..92.
     ..3118999999999991.921
     .34.19989696999991.811
     ..9..599969899999.39..
     2162.39993.165499..61.
     ..5117251.111.9941.91.
     1121.92.....1...3.142.
     .18.1941..1.....6..911
     ..1.15..1298..1.1..1.1
   covered 349 of 484 windows (72.1%)

Together the 25 draws judged 349 of the 484 windows (72.1%) with no violation, and sign-off's own draw of the release run judged 97 of them on the release build itself.
The map shows why more draws add little: the draws fall again and again on the logic between the banks (many windows there were judged nine times or more), while windows in the four corners, where the banks stand, and along the West and East edges were drawn rarely or never.
The last ten draws added 0 to 9 new windows each, 4 on average, so covering the remaining 135 windows this way would take far more draws than a session holds; the tool draws its sample, and neither `signoff run --help`, `signoff help decks` nor the configuration keys that `signoff help settings` lists offer a way to judge chosen windows or the whole die.
Which of the windows never judged lie over a bank was not counted.

Hand-off figures
----------------

From sign-off's report.json of the release run, and the own checks where named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - die and core
     - 211.68 um square (44,808 um2), core 207.36 um square (42,998 um2)
   * - cells
     - 59,895 synthesized; 67,446 placed standard cells of 9,859.7 um2 (6,620 scan flip-flops, 2,826 hold buffers), 8 banks of 11,235.8 um2; utilization 49.5%
   * - func setup at SS, TT, FF
     - +23.8, +140.7, +199.6 ps, TNS 0
   * - func hold at SS, TT, FF
     - +6.1, +9.7, +4.8 ps, TNS 0
   * - shift setup at SS, TT, FF
     - +893.0, +907.7, +915.1 ps
   * - shift hold at SS, TT, FF
     - +6.1, +9.7, +4.8 ps (the same paths as func)
   * - worst signal slew at SS, TT, FF
     - 282.6, 276.3, 289.1 ps (limit 320 ps)
   * - clock-pin slew at TT
     - 31.7 ps (limit 60 ps)
   * - mean register clock arrival, core_clk and cfg_clk
     - SS 497.8 and 497.5 ps, TT 362.7 and 366.3 ps, FF 286.6 and 288.7 ps
   * - port skew of core_clk
     - 32.6, 34.8, 36.3 ps at SS, TT, FF (limit 47.05 ps)
   * - idle and full-load power at TT, standard cells (checks/power)
     - 2.134 and 43.692 mW, ratio 4.88% (limit 15%)
   * - idle and full-load power at TT, banks (typical-only view, estimates)
     - 1.031 and 24.051 mW
   * - power on the workload at TT (sign-off)
     - 74.1 mW, banks included
   * - static IR drop
     - 0.90% on VDD (6.27 mV), 0.40% on VSS (2.78 mV) (limit 2%)
   * - SLVT share (checks/slvt_share.tcl)
     - 0.28%, 192 of 67,446 cells (limit 25%)
   * - wire
     - 637,834 um, 682,239 vias
   * - router and DRC
     - 0 router violations; 0 DRC markers outside the stock rules on 349 of 484 windows (72.1%) over 25 draws

Open
----

None of these fails a check; each is listed in the README too.

- Hold is thin on a few paths: +4.8 ps at FF on ld_data[71] into the loader, +6.1 ps at SS on a scan input.
- 2,550 of the 2,826 hold buffers sit on data inputs fed from the input ports, whose minimum input delay is 0 ps at the mean clock arrival.
- The stages before routing read the constraints before they estimate parasitics; the ECO stage reads the extraction first and mends what that leaves.
- A change that flavour swaps alone cannot make routes the whole block again from its guides (3,081 s here), and that route moves the slew of long nets by up to 31 ps.
- The flow's own shift timing, and OpenSTA with the resolved shift SDCs, leave the registers behind the root clock gates untimed; sign-off times them.
- Port skew of core_clk is 36.3 of 47.05 ps at FF.
- The DRC deck judges a sample of windows in each draw: 25 draws judged 349 of 484 windows (72.1%), and the 135 never judged lie mostly in the corners, where the banks stand, and along the West and East edges.
- Timing and power at the banks rest on their typical-only view; the GDS holds the banks as empty cells.
