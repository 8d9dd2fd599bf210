Third full pass: make signoff from a clean checkout
===================================================

This pass rebuilt the block from synthesis with the changes of the closure trials (runs/closure_trials.rst) and the ECO stage (runs/eco_stage.rst), and ran `make signoff SIGNOFF_FLAGS=--record` from a clean checkout.
Its first recorded run failed sign-off on slew at 15 pins; the ECO stage then gained a slew repair, and the pass ended in SIGNOFF PASS on commit 94a817a.

- The scan chains are stitched again after the clock tree, leaf by leaf, keeping chain 7 on cfg_clk and the core chains at 939 registers.
- Clock wires are estimated at 18 ohm/um and 0.113 fF/um, fitted to the second pass's extraction, and the repair after global route reads the placement estimate.
- cfg_clk is balanced to core_clk on the mean over SS and FF, the banks' delay is set where every bank has room at both corners, the fold gate delay is gone, and every clock buffer is LVT.
- Hold repair keeps 10 ps everywhere, 15 ps more on the bank inputs and 10 ps more on the cfg_clk registers; the global-route repair keeps 15 ps of setup; long signal wires are split at 100 um.
- The ECO stage (11) runs between detailed route and the final stage on every build.
- The bank assertion is judged once a core reset has acted, every bench connects sce by name, and the power check gives the banks' read data its activity.

The run
-------

The clone was made of commit 4731143 with an empty build folder, on eight threads, at 10:22.
It was restarted four times after detailed routing, each time on the same clone fast-forwarded, while every stage up to detailed route was kept, since each stage is keyed to the content of its inputs and none of the later commits changed them:

- after the detailed route, on commit 4bdb9bb, whose ECO stage sets its bars to sign-off's and takes the flavour swaps' pins before any slack query (the first version crashed in a trial);
- after the ECO stage had failed its own check at SS, on commit 16f8741 (see below), whose run ended in SIGNOFF FAIL on slew;
- on commit 0993285, whose ECO stage repairs slew and capacitance and reads the extraction before the constraints, and whose hand-off reads every view; sign-off then found every pin under the limit and failed only the pending row, which no longer named a miss;
- on commit 94a817a, which removes that row, from which the recorded figures come (make signoff again, with every stage up to the views kept).

So the build is the one that a clean checkout of 94a817a gives.

Back end
--------

Slack in ps in func, from the flow's own reports: the placement estimate at the tree and global-route stages, and the extraction from the ECO stage on, each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
     - other
   * - clock tree and repair
     - 352 s
     - -8.9 (before repair -52.0)
     - +17.2 (before repair -102.9)
     - +193.4
     - +10.0
     - 67,416 cells, 3,268 hold buffers; chains over 739 leaves with 753 steps between them
   * - global route and repair
     - 304 s
     - +30.6
     - +22.6
     - +200.8
     - +10.1
     - 0 overflow, 67,433 cells; the global-route estimate read -30.6 and -28.7 ps at SS
   * - detailed route
     - 2,720 s
     -
     -
     -
     -
     - 0 violations, 30 GB peak
   * - ECO, before the change
     - 278 s
     - +28.6
     - -3.3
     - +186.6
     - -1.6
     - one scan input short at SS, one at FF; TT +126.3 and +2.3
   * - ECO, after the change
     - 2,735 s
     - +30.3
     - +4.9
     - +187.1
     - +4.2
     - 2 repeaters swapped to RVT, 10 BUFx2_ASAP7_75t_R added, whole block routed again from its guides in 2,585 s with 0 violations
   * - final, extracted
     - 248 s
     - +30.3
     - +4.9
     - +187.1
     - +4.2
     - 67,443 cells, 9,859 um2; TT setup +126.0, hold +8.3; shift hold +20.4, +9.7, +13.7
   * - ECO on 0993285, before the change
     - 357 s
     - +22.7
     - +0.6
     - +198.6
     - -1.6
     - read as sign-off reads it (extraction before the constraints); 7, 14 and 6 pins over the slew limit at SS, FF and TT
   * - ECO on 0993285, after the change
     - 3,362 s
     - +23.8
     - +6.1
     - +199.6
     - +4.8
     - 1 NAND2x1 to LVT, 1 repeater to RVT, 2 BUFx16f_ASAP7_75t_R and 11 BUFx2_ASAP7_75t_R added, whole block routed again in 3,122 s with 0 violations; 0 pins over the slew limit
   * - final on 0993285, extracted
     - 288 s
     - +23.8
     - +6.1
     - +199.6
     - +4.8
     - 67,446 cells, 9,859.7 um2; TT setup +140.7, hold +9.7; shift hold +18.8, +9.0, +12.8 (registers behind the root clock gates untimed, see below)

ECO stage
---------

The ECO stage's first session on this pass, on commit 4bdb9bb, read the short endpoints correctly in the corners' own sessions, but its repair session, with the three corners loaded, read the scan input u_fold_3/low_first[122]$_DFFE_PP_/SI at +2.9 ps of hold at SS, where the slow corner's own session read -3.3 ps.
That endpoint is fed from scan_in[2] over two repeaters, and with three corners loaded the constraints take another register as the reference of the port budgets.
The repair mended only the FF miss, the route from the guides ran clean, and the stage's own check then failed at SS (-4.3 ps after the change):

.. code-block:: text

   func   slow              28.6          30.3         -3.3         -4.3       1       1
   target missed after the stage: func slow

Commit 16f8741 puts the difference on the endpoint's clock pin as extra hold uncertainty in the repair session, and the stage then ran again from the routed database:

.. code-block:: text

   endpoints with their hold as their own corner reads it: 1
   u_fold_3/low_first[122]$_DFFE_PP_/SI +19.0 ps
   cells swapped to a slower flavour for hold: 2
   {swapped wire7875 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_R}
   {swapped wire11825 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_R}
   cells added: BUFx2_ASAP7_75t_R 10
   wires removed from 68190 nets, routed again from their guides
   detailed route attempts: 1
   router violations: 0

   mode   corner    setup_before   setup_after  hold_before   hold_after short_b short_a
   func   slow              28.6          30.3         -3.3          4.9       1       0
   func   fast             186.6         187.1         -1.6          4.2       1       0
   func   typical          126.3         126.0          2.3          8.3       0       0
   shift  slow             893.0         893.0         19.2         20.4       0       0
   shift  fast             915.1         915.1          9.1          9.7       0       0
   shift  typical          907.7         907.8         13.0         13.7       0       0
   every mode and corner meets the targets

The FF miss (u_fold_3/low_second[124]$_DFFE_PP_/SI, shifted straight from its neighbour's QN) had no cell to slow with 30 ps of setup to spare, so it took the buffers, and with them the route of the whole block.

Slew repair
-----------

The run on 16f8741 failed sign-off's electrical check on 15 pins over the 320 ps slew limit (see Sign-off below), which the ECO stage did not look at.
Commit 0993285 adds the slew and capacitance repair to the stage (runs/eco_stage.rst) and has the stage read the extraction before the constraints, as sign-off does.
Its run on this pass's routed database, from reports/11_eco.txt:

.. code-block:: text

   endpoints with their hold as their own corner reads it: 0
   missing a target before the change: func slow, func fast, func typical, shift slow, shift fast, shift typical
   cells swapped to a faster flavour for slew or capacitance: 1
   {swapped u_fold_0/_0942_ NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_L}
   pins over 290 ps of slew after the swaps: 51, over their capacitance limit: 0; repair_design runs
   pins over the slew or capacitance target after the repair: 0 slew, 0 capacitance
   cells swapped to a slower flavour for hold: 1
   {swapped wire7875 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_R}
   cells added: BUFx16f_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 11
   wires removed from 68184 nets, routed again from their guides
   11_eco_route_1: 3121.87 s, 29630696 kB
   detailed route attempts: 1
   router violations: 0

   mode   corner    setup_before   setup_after  hold_before   hold_after short_b short_a  slew_b  slew_a  cap_b  cap_a
   func   slow              22.7          23.8          0.6          6.1       0       0       7       0      0      0
   func   fast             198.6         199.6         -1.6          4.8       1       0      14       0      0      0
   func   typical          139.7         140.7          2.3          9.7       0       0       6       0      0      0
   shift  slow             893.0         893.0         19.2         18.8       0       0       7       0      0      0
   shift  fast             915.1         915.1          9.1          9.0       0       0      14       0      0      0
   shift  typical          907.7         907.7         13.0         12.8       0       0       6       0      0      0
   every mode and corner meets the targets

The two BUFx16f repeaters split the 38-load net behind u_fold_0/wire7229 and the 93-load net behind u_fold_3/place6581; the NAND2x1 at LVT drives its 19 fF alone.
The worst slew after the change, by sign-off, is 282.6 ps at SS, 276.3 ps at TT and 289.1 ps at FF (u_acc/_5430_/A2 at FF), against 332.2 and 322.3 ps before.
With the extraction read first, the SS scan input that the earlier runs read at -3.3 ps reads +0.6 ps, so no endpoint needs its own corner's correction, and the stage's figures now equal sign-off's (SS setup +23.8 against 23.826 ps, FF hold +4.8 against 4.798 ps).
The route took 3,122 s against 2,585 s in the run on 16f8741, since a CI run and two view sessions shared the machine during it.

The flow's own shift timing reads hold 18.8, 9.0 and 12.8 ps, where sign-off reads 6.1, 4.8 and 9.7 ps on the same database.
With scan_en held at 1, OpenSTA passes no clock edge through a clock gate whose test enable is 1, so the flow's shift sessions leave the registers behind the two root clock gates untimed, and sign-off times them.
Their scan-input paths are the same in func, where the flow times and repairs them with scan_en free.

Estimate against extraction
---------------------------

`make correlation` on this build: the placement estimate of 9_grt.odb, which the tree and global-route repairs read, minus the extraction of final.odb, in ps (mean, then the extremes); the second pass's figures for the same classes are those of its global-route estimate, which its repair read.

.. list-table::
   :header-rows: 1

   * - class, corner
     - second pass
     - third pass
   * - core_clk register clocks, SS
     - +68.0
     - -7.8 (-24.1 to +8.0)
   * - cfg_clk register clocks, SS
     - +15.6
     - -1.4
   * - bank clock pins, SS
     - +29.3
     - -10.2
   * - hold, bank inputs, SS
     - +32.6 (-12 to +79)
     - +3.7 (-27 to +56)
   * - hold, cfg_clk data inputs, SS
     - +23.9
     - +9.2 (-0.2 to +29.4)
   * - hold, core_clk data inputs, SS
     - -4.0
     - +1.1
   * - hold, scan inputs, SS
     - +1.7 (-38 to +49)
     - +0.3 (-23 to +35)
   * - hold, bank inputs, FF
     - +20.9
     - +2.7
   * - hold, cfg_clk data inputs, FF
     - +11.2
     - +3.0

The estimate now sits within 10 ps of the extraction on the clocks at every corner and reads hold within 4 ps on average in every class but the cfg_clk data inputs, whose 10 ps margin covers their 9 ps at SS.
The global-route estimate of the same database still reads core_clk 59 to 68 ps late (reports/correlation.txt), which is why no repair reads it.

Hold buffers
------------

`make hold-buffers` on this build against the second pass:

.. list-table::
   :header-rows: 1

   * - endpoint class and cause
     - second pass
     - third pass
   * - scan inputs across clock gates
     - 2,888
     - 173
   * - scan inputs across leaf buffers
     - 1,899
     - 25
   * - scan inputs on one clock leaf
     - 1,040
     - 26
   * - scan inputs from scan_in
     - 18
     - 14
   * - data inputs from the input ports
     - 2,799
     - 2,550
   * - data inputs across clock gates
     - 1,077
     - 9
   * - bank inputs
     - 16
     - 15
   * - crossings into cfg_clk
     - 15
     - 13
   * - all (cell area)
     - 9,796 (714.1 um2)
     - 2,825 (205.9 um2)

The buffers left are mostly on the data inputs that the input ports feed (ld_data, chal_data and the AXI inputs).
Their cause is the ports' minimum input delay of 0 ps at the mean clock arrival, against capture registers clocked up to 35 ps after that mean at SS, plus the 10 ps margin.
The power check puts the hold buffers at 1.059 mW of the 43.689 mW full load and 1.026 mW of the 2.133 mW idle power at TT on the workload (the second pass: 2.501 of 45.531 mW and 1.160 of 2.296 mW); most of the idle share is the port-fed chains, which toggle with the ports' data.

Clocks
------

Sign-off's clocks check reads the mean register arrivals and the port skew:

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - core_clk mean arrival, SS, TT, FF
     - 495.5, 364.3, 290.7 ps
     - 497.9, 362.7, 286.6 ps
   * - cfg_clk mean arrival, SS, TT, FF
     - 543.1, 400.1, 315.4 ps
     - 497.5, 366.3, 288.7 ps
   * - cfg_clk minus core_clk, SS, TT, FF
     - +47.6, +35.8, +24.7 ps
     - -0.4, +3.6, +2.1 ps
   * - port skew of core_clk, SS, TT, FF
     - 44.0, 31.8, 29.4 ps (u_fold_3/folded[0], u_seq/challenge[58])
     - 31.6, 33.8, 35.3 ps (u_loader/high_data[0])
   * - port skew of cfg_clk, SS, TT, FF
     - 6.0, 3.2, 1.8 ps
     - 6.3, 3.3, 1.7 ps
   * - clock-pin slew at TT
     - 37.5 ps
     - 31.7 ps
   * - clock skew
     - 109 ps
     - 70 ps


Every bank leads the earliest register that launches into it at every corner, by 12.5 to 32.1 ps at SS, 11.6 to 26.3 ps at TT and 8.3 to 22.6 ps at FF (final timing; the second pass, with its fold gate delay, 12.8 to 21.5 ps at SS and 8.2 to 20.4 ps at FF).
The fold result registers trail the later of their banks by 4.4 to 9.6 ps at FF in the tree stage's estimate without any delay of their own.
The crossings tolerate cfg_clk's pin up to 20.4, 13.7 and 9.7 ps later than core_clk's and 145.9, 94.2 and 58.3 ps earlier, at SS, TT and FF.

Sign-off
--------

The verdict of the last recorded run, on commit 94a817a, was SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge (record wrote 18 figures to runs/signoff.csv).
The sign-off command took 1,437 s (`signoff run signoff/sce.toml --record -j 8`, inside `make signoff`).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 442 s
   slew/func/SS : 0 pins over; worst u_extrap_0/_1835_/A 0.2826 ns (at most 0.32)
   slew/func/TT : 0 pins over; worst u_acc/_5430_/A2 0.2763 ns (at most 0.32)
   slew/func/FF : 0 pins over; worst u_acc/_5430_/A2 0.2891 ns (at most 0.32)
   capacitance/func/FF : 0 pins over; worst u_seq/_1585_/Y 6.506 fF (at most 23.04)
   PASS  slack        36 of 36 items passed, 443 s
   setup/func/SS : 0.023826 ns (at least 0), ld_valid to u_seq/round[1]$_SDFFE_PP0P_/D
   hold/func/SS : 0.006065 ns (at least 0), u_seq/cycles[31]$_SDFFE_PP0P_/QN to u_extrap_3/high_register[10]$_DFFE_PP_/SI
   setup/func/TT : 0.1407 ns (at least 0), ld_valid to u_seq/evaluate_step[5]$_SDFFE_PP0P_/D
   hold/func/TT : 0.009655 ns (at least 0), u_tree/b_right[79]$_DFF_P_/QN to u_fold_3/low_second[92]$_DFFE_PP_/SI
   setup/func/FF : 0.19956 ns (at least 0), ld_valid to u_seq/evaluate_step[5]$_SDFFE_PP0P_/D
   hold/func/FF : 0.004798 ns (at least 0), ld_data[71] to u_loader/low_data[71]$_DFFE_PP_/D
   setup/shift/SS : 0.89298 ns (at least 0), core_rst_n to u_sync_core/first_stage$_DFF_P_/D
   hold/shift/SS, TT, FF : as in func (the same paths)
   PASS  clocks       16 of 16 items passed, 1000 s
   port_skew/func/FF/core_clk : 0.036309 ns (at most 0.04705), u_loader/high_data[0]$_DFFE_PP_/CLK at 0.3229, mean 0.2866; 0 of 587 port registers over
   slew/func/TT : 31.666 ps (at most 60), u_tree/a_right[55]$_DFF_P_/CLK; 0 of 6620 pins over
   PASS  ir           2 of 2 items passed, 1330 s
   drop/VDD : 0.89514 % (at most 2), 6.27 mV at u_bank_low_3/clock_delay_377319 (192.348, 86.13)
   drop/VSS : 0.39743 % (at most 2), 2.78 mV at u_bank_low_1/clock_delay_327314 (19.332, 85.86)
   PASS  drc          3 of 3 items passed, 1331 s
   note: the deck ran on 97 of the die's 484 windows; --seed draws others
   note: 53749 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1299 s
   note: survivor 99 (control): rtl/sce_seq.v:79: 'fold_step <= fold_span + 10'd3' stuck at 1, in the logic of u_seq.fold_shift_next
   SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before it, on 0993285, had every pin under the limit too, and failed electrical only on the pending row, which no longer named a miss:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 397 s
   fail pending/slew/*: nothing fails under the pending row sce:electrical:slew/*: remove the row

The run on 16f8741 had failed electrical on slew:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 554 s
   fail slew/func/SS: 2 pins over; worst u_fold_0/_0943_/B 0.3322 ns (at most 0.32), u_fold_0/_1292_/B 0.3321 ns (at most 0.32)
   fail slew/func/FF: 13 pins over; worst u_fold_3/_1003_/A1 0.3223 ns (at most 0.32), u_fold_3/_1041_/A1 0.3222 ns (at most 0.32)
   fail slew/shift/SS and slew/shift/FF: the same pins
   SIGNOFF FAIL sce (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Those pins lay on two nets of the folds: u_fold_0/_0687_, driven by a NAND2x1_ASAP7_75t_R over 19.1 fF of wire to two loads (332 ps at SS), and u_fold_3/net6579, driven by a BUFx10_ASAP7_75t_L to 92 loads, 75 to 94 fF in all (322 ps at FF).
The repair of the tree and global-route stages read both under the limit on the placement estimate (none over 300 ps at any corner), and the ECO stage then mended setup and hold but not slew.

Own checks
----------

`make signoff` on 94a817a then ran the project's own scripts on the final database and netlist; each passed, and make exited 0:

.. code-block:: text

   SCAN PASS 8 chains, lengths 939 939 939 939 939 939 939 47, 1195-bit pattern
   XPROP PASS
   LATENCY PASS max 7
   POWER full banks: 1024 of 1024 outputs with activity from the dump, 1024 of 1024 inputs on their nets with activity
   POWER full hold buffers: 2826 cells, 1.060 mW
   POWER full: 67.744 mW in all, banks 24.051 mW, standard cells 43.692 mW (sequential 9.287, combinational 28.525, clock 5.880, leakage 0.054)
   POWER idle hold buffers: 2826 cells, 1.026 mW
   POWER idle: 3.165 mW in all, banks 1.031 mW, standard cells 2.134 mW (sequential 0.310, combinational 1.221, clock 0.603, leakage 0.076)
   POWER PASS idle 2.134 mW, full load 43.692 mW, ratio 4.88%
   SLVT counts SLVT 192 LVT 29007 RVT 38247 of 67446 standard cells
   SLVT PASS share 0.28%
   check_placed: all 8 checks passed on build/flow/results/final.odb

The hand-off step read every view on the same build (build/flow/handoff/read_views.txt): 74 checks passed and none failed, among them

.. code-block:: text

   sce_slow.spef, sce_fast.spef, sce_typical.spef, read by OpenROAD on the netlist
     pass  the three files hold the same extraction
   sce_func_slow.sdc, read by OpenROAD on the netlist and its parasitics at slow
     pass  setup and hold WNS within 0.1 ps of the final database's with the source SDC (23.83 and 6.06 ps)
   sce_func_fast.sdc, read by OpenROAD on the netlist and its parasitics at fast
     pass  setup and hold WNS within 0.1 ps of the final database's with the source SDC (199.56 and 4.80 ps)
   sce.lef, read by OpenROAD 26Q2 with the kit's technology and cell LEFs
     pass  size equals the specification's die, 211.68 um square
     pass  every signal pin is one shape on the edge and layer of the pin map

That run of `make signoff` took 49 min, from the views to the end, with every stage up to the final database kept.

Further DRC draws
-----------------

Sign-off's DRC judges 97 of the die's 484 windows in each draw.
Six further draws ran on the same build after the sign-off run, two at a time, each as `signoff run signoff/sce.toml -j 7 --only drc --seed N --out build/signoff/drc_seed_N` for N from 1 to 6, and all passed (743 to 792 s each).
flow/drc_windows.py then placed every judged window on the die's grid from the window layouts that each draw leaves:

.. code-block:: text

   build/signoff/sce/drc: 97 windows, 97 distinct, 97 new, 97 of 484 covered
   build/signoff/drc_seed_1/drc: 97 windows, 97 distinct, 59 new, 156 of 484 covered
   build/signoff/drc_seed_2/drc: 97 windows, 97 distinct, 37 new, 193 of 484 covered
   build/signoff/drc_seed_3/drc: 97 windows, 97 distinct, 16 new, 209 of 484 covered
   build/signoff/drc_seed_4/drc: 97 windows, 97 distinct, 20 new, 229 of 484 covered
   build/signoff/drc_seed_5/drc: 97 windows, 97 distinct, 17 new, 246 of 484 covered
   build/signoff/drc_seed_6/drc: 97 windows, 97 distinct, 13 new, 259 of 484 covered
   covered 259 of 484 windows (53.5%)

The seven draws judged 259 of the 484 windows (53.5%) with no violation.
Each draw after the second added fewer new windows (16 to 20, then 13), so the draws do not pick windows evenly, and covering the die this way would take many more draws; why the tool favours some windows was not traced.
Two more draws (seeds 7 and 8) were stopped unfinished to leave the machine to CI.

Second pass against third
-------------------------

The third pass's figures are those of its last run, on 94a817a; where the run on 16f8741 differed, its figure follows in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (65b69fc)
     - third pass (94a817a)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (16f8741: SIGNOFF FAIL, electrical: slew on 15 pins)
   * - synthesized and placed cells
     - 59,895 and 73,950
     - 59,895 and 67,446 (67,443)
   * - hold buffers
     - 9,796 (714.1 um2)
     - 2,826 (206.0 um2) (2,825)
   * - cell area
     - 10,280 um2
     - 9,860 um2 (9,859)
   * - utilization, routed
     - 50.4%
     - 49.5%
   * - func setup, SS, TT, FF
     - +38.6, +156.4, +208.9 ps
     - +23.8, +140.7, +199.6 ps (+23.5, +140.9, +199.6)
   * - func hold, SS, TT, FF
     - +3.7, +3.0, +3.0 ps
     - +6.1, +9.7, +4.8 ps (+5.0, +8.3, +4.2)
   * - shift setup, SS, TT, FF
     - +891.4, +906.6, +914.3 ps
     - +893.0, +907.7, +915.1 ps
   * - shift hold, SS, TT, FF
     - as func
     - as func
   * - worst signal slew, SS, TT, FF
     - not recorded
     - 282.6, 276.3, 289.1 ps (332.2, 308.5, 322.3)
   * - port skew of core_clk at SS, TT, FF
     - 44.0, 31.8, 29.4 ps
     - 32.6, 34.8, 36.3 ps (31.6, 33.8, 35.3)
   * - cfg_clk minus core_clk arrival, SS, TT, FF
     - +47.6, +35.8, +24.7 ps
     - -0.4, +3.6, +2.1 ps
   * - idle and full-load standard-cell power at TT
     - 2.296 and 45.531 mW (5.04%; 5.05% before the bank activity)
     - 2.134 and 43.692 mW (4.88%) (2.133 and 43.689)
   * - bank power, idle and full load
     - 1.031 and 24.060 mW
     - 1.031 and 24.051 mW
   * - power on the workload (sign-off)
     - 75.3 mW
     - 74.1 mW
   * - DRC
     - 0 on 97 of 484 windows
     - 0 on 97 of 484 windows in sign-off's draw; 0 on 259 of 484 (53.5%) over seven draws
   * - IR drop
     - 0.93% VDD, 0.43% VSS
     - 0.90% VDD, 0.40% VSS (0.89%, 0.40%)
   * - wire and vias
     - 647,454 um, 716,825
     - 637,834 um, 682,239 (637,792 um, 682,788)
   * - run time
     - 2 h 22 min
     - 68 min to detailed route; ECO 56 min on 16f8741 (after a first ECO run of 55 min that failed its check) and 64 min on 0993285; final stage to the end 45 min on 16f8741 and 55 min on 94a817a, with the views' reading

Weak points
-----------

- Hold is thin on a few paths: +4.8 ps at FF on ld_data[71] into the loader, +6.1 ps at SS on a scan input; the ECO stage's hold margin is 5 ps.
- 2,550 hold buffers sit on the data inputs that the input ports feed (2,522 on core_clk, 28 on cfg_clk), since those ports' minimum input delay is 0 ps at the mean clock arrival; a hold budget for them at the top would remove most.
- The stages before routing read the constraints before they estimate parasitics, so their port budgets rest on clock arrivals measured without wires; on 9_grt.odb at FF the worst hold of the 498 input-fed endpoints read 16.8 ps in that order and 11.2 ps with the placement estimate read first. The ECO stage reads the extraction first and mends what that leaves.
- A change that flavour swaps alone cannot make routes the whole block again from its guides (43 to 52 min here), and that route moves the slew of long nets by -31 to +11 ps at FF; the slew repair's 30 ps margin rests on the two runs seen.
- repair_design in the ECO stage times the nets that it splits with wire load models (EST-0027), so only the extraction after the route judges them.
- The ECO stage's repair session loads the three corners together; on this pass no endpoint needed its own corner's correction once the extraction was read first, but a path that is not short alone and that the repair makes short in that view is not corrected.
- The flow's own shift timing leaves the registers behind the root clock gates untimed, since OpenSTA passes no clock edge through a clock gate whose test enable is held at 1 (the register u_extrap_3/high_register[10] has no path in the flow's shift session); sign-off times them, and their scan paths are repaired in func.
- Port skew of core_clk is 36.3 of 47.05 ps at FF, at the loader's port registers.
- The setup margin at SS fell from +38.6 to +23.8 ps (sign-off), on a port path from ld_valid.
- The DRC deck judges a sample of windows in each draw; seven draws covered 259 of 484 windows (53.5%), with fewer new windows in each later draw.
- Bank timing and power rest on the typical-only bank view.
