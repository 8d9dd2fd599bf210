Third full pass: make signoff from a clean checkout
===================================================

This pass rebuilt the block from synthesis with the changes of the closure trials (runs/closure_trials.rst) and the ECO stage (runs/eco_stage.rst), and ran `make signoff SIGNOFF_FLAGS=--record` from a clean checkout.

- The scan chains are stitched again after the clock tree, leaf by leaf, keeping chain 7 on cfg_clk and the core chains at 939 registers.
- Clock wires are estimated at 18 ohm/um and 0.113 fF/um, fitted to the second pass's extraction, and the repair after global route reads the placement estimate.
- cfg_clk is balanced to core_clk on the mean over SS and FF, the banks' delay is set where every bank has room at both corners, the fold gate delay is gone, and every clock buffer is LVT.
- Hold repair keeps 10 ps everywhere, 15 ps more on the bank inputs and 10 ps more on the cfg_clk registers; the global-route repair keeps 15 ps of setup; long signal wires are split at 100 um.
- The ECO stage (11) runs between detailed route and the final stage on every build.
- The bank assertion is judged once a core reset has acted, every bench connects sce by name, and the power check gives the banks' read data its activity.

The run
-------

The clone was made of commit 4731143 with an empty build folder, on eight threads, at 10:22.
It was restarted twice after detailed routing, each time on the same clone fast-forwarded, while every stage up to detailed route was kept, since each stage is keyed to the content of its inputs and none of the later commits changed them:

- after the detailed route, on commit 4bdb9bb, whose ECO stage sets its bars to sign-off's and takes the flavour swaps' pins before any slack query (the first version crashed in a trial);
- after the ECO stage had failed its own check at SS, on commit 16f8741 (see below), from which the recorded figures come.

So the build is the one that a clean checkout of 16f8741 gives.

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

The verdict of the recorded run was SIGNOFF FAIL: 27 checks passed, electrical failed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge (record wrote 18 figures to runs/signoff.csv).
The sign-off command took 1,380 s (`signoff run signoff/sce.toml --record -j 8`, inside `make signoff`).

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 554 s
   fail slew/func/SS: 2 pins over; worst u_fold_0/_0943_/B 0.3322 ns (at most 0.32), u_fold_0/_1292_/B 0.3321 ns (at most 0.32)
   fail slew/func/FF: 13 pins over; worst u_fold_3/_1003_/A1 0.3223 ns (at most 0.32), u_fold_3/_1041_/A1 0.3222 ns (at most 0.32)
   fail slew/shift/SS and slew/shift/FF: the same pins
   PASS  slack        36 of 36 items passed, 555 s
   setup/func/SS : 0.023541 ns (at least 0), ld_valid to u_seq/round[1]$_SDFFE_PP0P_/D
   hold/func/SS : 0.00495 ns (at least 0), u_seq/cycles[31]$_SDFFE_PP0P_/QN to u_extrap_3/high_register[10]$_DFFE_PP_/SI
   setup/func/TT : 0.14088 ns (at least 0), ld_valid to u_seq/evaluate_step[5]$_SDFFE_PP0P_/D
   hold/func/TT : 0.008302 ns (at least 0), u_tree/b_right[79]$_DFF_P_/QN to u_fold_3/low_second[92]$_DFFE_PP_/SI
   setup/func/FF : 0.19963 ns (at least 0), ld_valid to u_seq/evaluate_step[5]$_SDFFE_PP0P_/D
   hold/func/FF : 0.004238 ns (at least 0), u_tree/b_right[79]$_DFF_P_/QN to u_fold_3/low_second[92]$_DFFE_PP_/SI
   setup/shift/SS : 0.89299 ns (at least 0), core_rst_n to u_sync_core/first_stage$_DFF_P_/D
   hold/shift/SS, TT, FF : as in func (the same paths)
   PASS  clocks       16 of 16 items passed
   port_skew/func/FF/core_clk : 0.03534 ns (at most 0.04705), u_loader/high_data[0]$_DFFE_PP_/CLK at 0.3219, mean 0.2866; 0 of 587 port registers over
   slew/func/TT : 31.731 ps (at most 60), u_tree/a_right[55]$_DFF_P_/CLK; 0 of 6620 pins over
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1329 s
   note: the deck ran on 97 of the die's 484 windows; --seed draws others
   note: 53595 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   note: survivor 99 (control): rtl/sce_seq.v:79: 'fold_step <= fold_span + 10'd3' stuck at 1, in the logic of u_seq.fold_shift_next
   SIGNOFF FAIL sce (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing pins lie on two nets of the folds.
u_fold_0/_0687_ is driven by a NAND2x1_ASAP7_75t_R over 19.1 fF of wire to two loads (332 ps at SS), and u_fold_3/net6579 by a BUFx10_ASAP7_75t_L to 92 loads, 75 to 94 fF in all (322 ps at FF).
The repair of the tree and global-route stages read both under the limit on the placement estimate, and the ECO stage, which times the extraction, mends setup and hold but not slew.
A slew repair from the extraction in the ECO stage, first by a faster flavour of the driver, which keeps the wires, is the next change; the miss stands in signoff/pending until then.
The flow's own timing at SS read setup +30.3 ps, sign-off +23.5 ps, both on a path from ld_valid, whose budget counts from the reference register that the constraints pick.

Own checks
----------

`make signoff` then ran the project's own scripts on the final database and netlist; each passed:

.. code-block:: text

   SCAN PASS 8 chains, lengths 939 939 939 939 939 939 939 47, 1195-bit pattern
   XPROP PASS
   LATENCY PASS max 7
   POWER full banks: 1024 of 1024 outputs with activity from the dump, 1024 of 1024 inputs on their nets with activity
   POWER full hold buffers: 2825 cells, 1.059 mW
   POWER full: 67.741 mW in all, banks 24.051 mW, standard cells 43.689 mW (sequential 9.286, combinational 28.527, clock 5.877, leakage 0.054)
   POWER idle hold buffers: 2825 cells, 1.026 mW
   POWER idle: 3.164 mW in all, banks 1.031 mW, standard cells 2.133 mW (sequential 0.310, combinational 1.221, clock 0.602, leakage 0.076)
   POWER PASS idle 2.133 mW, full load 43.689 mW, ratio 4.88%
   SLVT counts SLVT 192 LVT 29005 RVT 38246 of 67443 standard cells
   SLVT PASS share 0.28%
   check_placed: all 8 checks passed on build/flow/results/final.odb

The last restart of `make signoff` took 1 h 55 min, from the ECO stage to the end; the make exited non-zero only for the sign-off verdict.

Second pass against third
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (65b69fc)
     - third pass (16f8741)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical: slew on 15 pins)
   * - synthesized and placed cells
     - 59,895 and 73,950
     - 59,895 and 67,443
   * - hold buffers
     - 9,796
     - 2,825
   * - cell area
     - 10,280 um2
     - 9,859 um2
   * - utilization, routed
     - 50.4%
     - 49.5%
   * - func setup, SS, TT, FF
     - +38.6, +156.4, +208.9 ps
     - +23.5, +140.9, +199.6 ps
   * - func hold, SS, TT, FF
     - +3.7, +3.0, +3.0 ps
     - +5.0, +8.3, +4.2 ps
   * - shift setup, SS, TT, FF
     - +891.4, +906.6, +914.3 ps
     - +893.0, +907.8, +915.1 ps
   * - shift hold, SS, TT, FF
     - as func
     - as func
   * - port skew of core_clk at SS, TT, FF
     - 44.0, 31.8, 29.4 ps
     - 31.6, 33.8, 35.3 ps
   * - cfg_clk minus core_clk arrival, SS, TT, FF
     - +47.6, +35.8, +24.7 ps
     - -0.4, +3.6, +2.1 ps
   * - idle and full-load standard-cell power at TT
     - 2.296 and 45.531 mW (5.04%; 5.05% before the bank activity)
     - 2.133 and 43.689 mW (4.88%)
   * - power on the workload (sign-off)
     - 75.3 mW
     - 74.1 mW
   * - DRC
     - 0 on 97 of 484 windows
     - 0 on 97 of 484 windows
   * - IR drop
     - 0.93% VDD, 0.43% VSS
     - 0.89% VDD, 0.40% VSS
   * - wire and vias
     - 647,454 um, 716,825
     - 637,792 um, 682,788
   * - run time
     - 2 h 22 min
     - 68 min to detailed route, 56 min of ECO (after a first ECO run of 55 min that failed its check), 45 min to the end

Weak points
-----------

- Slew misses on 15 pins (above), pending.
- Hold is thin on a few scan inputs (+4.2 ps at FF), left there by the ECO stage's margin of 5 ps.
- 2,550 hold buffers sit on the data inputs that the input ports feed, since those ports' minimum input delay is 0 ps at the mean clock arrival; a hold budget for them at the top would remove most.
- A change that flavour swaps alone cannot make routes the whole block again from its guides (43 min here).
- The ECO stage's repair session loads the three corners together and corrects only the endpoints that a corner's own session found short; a path that is not short alone but that the repair makes short in that view is not corrected.
- Port skew of core_clk is 35.3 of 47.05 ps at FF, at the loader's port registers.
- The setup margin at SS fell from +38.6 to +23.5 ps (sign-off), on a port path from ld_valid.
- The DRC deck judges a sample of windows: one draw of 97 of 484 was run on this pass.
- Bank timing and power rest on the typical-only bank view.

