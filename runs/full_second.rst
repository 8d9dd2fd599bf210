Second full pass: make signoff from a clean checkout
====================================================

This pass rebuilt the block from the power grid on with three changes that the first full pass (runs/full_first.rst) called for, and then ran `make signoff` end to end from a clean checkout.

- The core grid's M8 straps stop 0.5 um short of the banks (flow/pdn.tcl, PDN_BANK_HALO), since a strap had ended 25 nm from the M8 pad of a bank supply stack and broken M8.S.5.
- The clock tree stage inserts the bank tree's repeaters before it measures any latency, and delays the clock gate of each fold's result registers until they trail the later of the fold's two banks by 45 ps at FF (flow/cts.tcl, FOLD_AFTER_BANK).
  The extracted paths of the first pass had shown those registers, which launch the write data, 74 ps ahead of their banks at FF, while their own paths in and out had over 300 ps of setup to spare at SS.
- Repair after the tree and after global routing keeps 40 ps of extra setup and 10 ps of extra hold margin on the bank inputs (pin uncertainty on the banks' clock pins, taken off before every report), and HOLD_MARGIN went from 10 to 20 ps.

The scan_out port buffers are named without brackets (flow/scan.tcl, from commit fa80879), which the first pass had not yet used.

Two builds
----------

The back end first ran in the working tree's own build folder (`make grt`, then `make final gds`, flow of commits 2d1b5ec and b910c05, eight threads), and was judged at global route before detailed routing started.
A whole sign-off run on that layout (`signoff run signoff/sce.toml -j 6 --out build/signoff/iter`) failed only on the pending rows themselves, under each of which nothing failed any more, so commit 65b69fc removed signoff/pending.

The recorded run is `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit b910c05 with an empty build folder, on eight threads.
While its detailed routing ran, the clone was fast-forwarded to commit 65b69fc, whose only change is the removal of signoff/pending; no build stage reads that file, and every stage is keyed to the content of its inputs, so the build is the one that a clean checkout of 65b69fc gives.
Its global-route report matched the working tree's build line for line.

Back end
--------

Slack in ps in func, from the flow's own reports (placement or global-route estimate, then the extracted parasitics), which were the same in both builds.
The times are the working tree's; the clean run, with other runs on the machine, took 1,005 s, 392 s, 3,191 s and 239 s for the same stages.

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
     - 934 s
     - -40.9
     - +23.6
     - +146.5
     - +19.0
     - 73,789 cells, fold gates delayed by 2 or 3 stages of 14 ps at FF
   * - global route and repair
     - 359 s
     - -1.5
     - +28.3
     - +171.5
     - +20.0
     - 0 overflow; every bank 27 to 54 ps ahead of its earliest launching register at FF
   * - detailed route
     - 2,727 s
     -
     -
     -
     -
     - 0 violations, 31 GB peak
   * - final, extracted
     - 189 s
     - +38.6
     - +3.7
     - +202.1
     - +3.0
     - 73,950 cells, 10,280 um2; TT setup +159.9, hold +3.0

In the extracted final timing every bank leads the earliest register that launches into it by 8 to 20 ps at FF (the first pass: up to 35 ps behind).

Sign-off
--------

The verdict of the recorded run was SIGNOFF PASS: 28 checks passed; frozen, antenna, rebuilt, levels and faults had nothing to judge, and record wrote 18 figures to runs/signoff.csv, which commit the next after this record adds.
The sign-off command took 1,385 s (`signoff run signoff/sce.toml --record -j 8`, inside `make signoff`).

The tool's lines for slack, clocks, ir and drc:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   setup/func/SS : 0.03857 ns (at least 0), u_seq/phase[2]$_SDFFE_PP0P_/QN to u_acc/result_data[12]$_DFFE_PP_/D
   setup/func/TT : 0.15638 ns (at least 0), ld_valid to u_loader/_658_/ENA
   setup/func/FF : 0.20886 ns (at least 0), ld_valid to u_loader/_658_/ENA
   hold/func/SS : 0.003694 ns (at least 0), u_seq/round_toggle$_SDFFE_PP0P_/QN to u_regs/round_seen$_DFF_P_/D
   hold/func/TT : 0.002975 ns (at least 0), u_seq/round_toggle$_SDFFE_PP0P_/QN to u_regs/round_seen$_DFF_P_/D
   hold/func/FF : 0.002989 ns (at least 0), u_seq/round_toggle$_SDFFE_PP0P_/QN to u_regs/round_seen$_DFF_P_/D
   setup/shift/SS : 0.89142 ns (at least 0), cfg_rst_n to u_sync_cfg/first_stage$_DFF_P_/D
   setup/shift/TT : 0.90656 ns (at least 0), cfg_rst_n to u_sync_cfg/first_stage$_DFF_P_/D
   setup/shift/FF : 0.91434 ns (at least 0), cfg_rst_n to u_sync_cfg/first_stage$_DFF_P_/D
   hold/shift/SS, TT, FF : as in func (the same paths)
   PASS  clocks       16 of 16 items passed
   port_skew/func/SS/core_clk : 0.043956 ns (at most 0.04705), u_fold_3/folded[0]$_DFFE_PP_/CLK at 0.5395, mean 0.4955; 0 of 587 port registers over
   slew/func/TT : 37.484 ps (at most 60), u_seq/result_beat[1]$_SDFFE_PP0P_/CLK; 0 of 6620 pins over
   PASS  ir           2 of 2 items passed
   drop/VDD : 0.93071 % (at most 2), 6.51 mV at u_bank_low_1/clock_delay_347365 (19.332, 86.13)
   drop/VSS : 0.42871 % (at most 2), 3 mV at u_bank_low_1/clock_delay_347365 (19.332, 85.86)
   note: static, with ideal supplies: VDD over its 39 pin shapes on M9; VSS over its 38 pin shapes on M9
   PASS  drc          3 of 3 items passed
   note: the deck ran on 97 of the die's 484 windows; --seed draws others
   note: 54809 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   opens : 0 of 74695 nets open
   PASS  power        4 of 4 items passed
   total : 75.26 mW on the run test=workload, mode func, corner TT
   PASS  mutants      2 of 2 items passed
   control : 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

TNS is 0 in every mode at every corner.
Six more draws of the DRC sample, `signoff run signoff/sce.toml --only drc --seed N` for N = 2 to 7, ran on the working tree's GDS of the same build, and each passed with no marker (53,243 to 55,741 stock-class markers not judged).
That GDS differs from the recorded run's only in the date stamps of its BGNLIB and BGNSTR records, and the two builds' DEF and netlist are byte-identical.
The draws may overlap, and how much of the die they cover together was not counted; the windows that no draw picked were not run.
The whole run on the working tree's build, before signoff/pending was removed, gave the same 103 figures as the recorded run, all but the RTL simulation time (1.73 against 1.95 s) equal to the last digit.

Figures of the run: 59,895 synthesized cells, 73,950 placed, die 211.68 um square, utilization 50.4% with banks after routing, 647,454 um of signal wire with 716,825 vias, clock skew 109 ps, core_clk mean arrival 495.5 ps at SS and 290.7 ps at FF, power 75.3 mW at TT on the workload (banks 44.5 mW), compute cycles 3,179.

Own checks
----------

`make signoff` then ran the project's own scripts on the final database and netlist; each passed:

.. code-block:: text

   SCAN PASS 8 chains, lengths 939 939 939 939 939 939 939 47, 1195-bit pattern
   XPROP checked 2424 core_clk cycles from edge 6 and 2421 cfg_clk half cycles from edge 9, 4 results
   XPROP PASS
   LATENCY PASS max 7
   POWER full: 69.343 mW in all, banks 23.915 mW, standard cells 45.429 mW (sequential 9.103, combinational 29.890, clock 6.436, leakage 0.055)
   POWER idle: 3.328 mW in all, banks 1.031 mW, standard cells 2.296 mW (sequential 0.311, combinational 1.360, clock 0.627, leakage 0.079)
   POWER PASS idle 2.296 mW, full load 45.429 mW, ratio 5.05%
   SLVT counts SLVT 337 LVT 28714 RVT 44899 of 73950 standard cells
   SLVT PASS share 0.46%
   check_placed: all 8 checks passed on build/flow/results/final.odb

The power script reads the routed netlist with the extracted SPEF at TT and the workload's activity (98.94% of the pins from the dump; the 2,048 bank outputs and the inputs they drive have none).
Its bank figures come from the macro's Liberty alone and differ from sign-off's, which adds 3 mW a bank.
The SDC sets no clock-path slew limit, so no own clock-slew script applies.
The whole of `make signoff` took 2 h 22 min, with the DRC draws and the working tree's runs on the machine at the same time.

Weak points
-----------

- Hold margins are thin: +3.0 ps at TT and FF and +3.7 ps at SS, on a sequencer-to-register path (u_seq/round_toggle to u_regs/round_seen).
- HOLD_MARGIN of 20 ps doubled the hold buffers (about 9,800 instances named hold*, against about 4,200 in the first pass), which took the placed cells from 68,669 to 73,950 and the cell area from 9,895 to 10,280 um2.
  Most of them sit on scan inputs, whose setup slack is large; a margin held on the bank inputs alone would need fewer.
- Delaying the fold result registers moved the port skew of core_clk at SS to 44.0 ps of the 47.05 ps allowed (u_fold_3/folded[0], whose folded values leave on the result port).
- The DRC deck judges a sample of windows: 97 of the die's 484 in each run. Seven draws were run, which may overlap; see above.
