Closure trials: chains by clock leaf, fitted clock wires, repair on the placement estimate
==========================================================================================

These trials rebuilt the back end from the second full pass's placed database (7_place.odb of runs/full_second.rst) to find the causes of its hold buffers, of its shift from global route to extraction, and of its clock balance.
Each ran in a build folder of its own on eight threads, with other runs on the machine.
The flow of the trials is that of commit 033c91c, apart from the differences named below.

Estimate against extraction in the second pass
----------------------------------------------

flow/correlate.tcl timed the second pass's 9_grt.odb from the placement estimate and from the global-route estimate, and its final.odb from the extracted SPEF, one corner a session.
flow/correlate.py gives estimate minus extraction by endpoint class, in ps (mean, then the extremes).

.. list-table::
   :header-rows: 1

   * - estimate, corner
     - core_clk register clocks
     - cfg_clk register clocks
     - bank clock pins
     - hold, bank inputs
     - hold, cfg_clk data inputs
     - hold, scan inputs
   * - global route, SS
     - +68.0 (+34 to +84)
     - +15.6
     - +29.3
     - +32.6 (-12 to +79)
     - +23.9
     - +1.7 (-38 to +49)
   * - global route, FF
     - +35.5
     - +7.8
     - +12.1
     - +20.9
     - +11.2
     - +0.7
   * - placement, SS
     - +50.3
     - +7.6
     - +17.9
     - +27.7
     - +19.0
     - +0.1

The core_clk tree read 50 to 68 ps slower at SS than extracted, the cfg_clk tree, a chain of buffers, only 8 to 16 ps.
So cfg_clk, balanced at the tree stage against core_clk's estimated latency, came out 47.6 ps behind it at SS, and the crossings into cfg_clk and the bank inputs lost the hold that the estimate had shown (+28.3 ps at global route, +3.7 ps extracted).

Per net, the global-route estimate put the clock nets' wire capacitance 27% above the extraction (signal nets 11%), and the placement estimate 8% above (signal nets 0.8% below).
A fit of the extracted clock nets by layer (flow/layer_rc.tcl and flow/layer_rc.py) gave 0.13 to 0.16 fF/um on M4 and M5, against the platform's 0.17 to 0.19, since the tree runs in sparse tracks with double spacing, and 17 to 18 ohm/um.
Clock wires at 19.3 ohm/um with 0.12 and then 0.09 fF/um put core_clk's registers 6.0 and -20.7 ps from the extraction at SS, so 18 ohm/um and 0.113 fF/um were taken, and then read within 3 ps at SS, TT and FF for both clocks:

.. code-block:: text

   corner slow: estimate minus extraction, ps (mean, min, max)
   source          class         count               hold slack              setup slack            clock arrival
   placement       bank           1104    +15.4   -28.9   +70.2    +11.4   -71.4  +122.6    -14.4   -23.7    -7.8
   placement       data_cfg         46    +10.1    +0.8   +32.5    -13.2   -52.6    +0.5     +1.3    +1.0    +1.6
   placement       data_core      6572     -1.2   -40.8   +51.1     +5.4   -66.3   +51.0     -1.8   -14.1   +12.1
   placement       scan           6620     +0.5   -22.3   +46.5     +0.3   -56.5   +30.5     -1.7   -14.1   +12.1

On the endpoints within 60 ps of their hold limit at FF, the fitted placement estimate read hold 0.3 ps (scan inputs, 99th percentile 8.1 ps) and 0.6 ps (data inputs, 99th percentile 15.2 ps) better than extracted, the bank inputs 11.3 ps (99th percentile 31.8 ps) and the cfg_clk data inputs 4.1 ps at FF and 12.0 ps at SS.
Those figures set the repair margins of commit 033c91c: 10 ps on every endpoint, 15 ps more on the bank inputs and 10 ps more on the cfg_clk registers.
Setup on the paths within 80 ps of their limit at SS read 4.2 ps worse than extracted on average but 13.9 ps better at the 90th percentile, so the global-route stage keeps 15 ps of setup margin.

Hold buffers of the second pass
-------------------------------

flow/hold_buffers.tcl on the second pass's final.odb:

.. code-block:: text

   9796 hold buffers, 714.1 um2, on 6804 endpoints
   scan       across clock gates         2888
   scan       across leaf buffers        1899
   scan       same clock source          1040
   core_data  from an input port         2782
   core_data  across clock gates         1077

The chains were stitched by location at placement, before any clock tree existed, so most neighbours on a chain hung from different leaf buffers or clock gates, with up to 104 ps of skew between them at SS.
The 1,040 buffers between registers of one leaf came from the 20 ps margin alone.
The power check on the same layout puts the hold buffers at 2.501 mW of the 45.531 mW full load and 1.160 mW of the 2.296 mW idle power, at TT on the workload.

Trial 1
-------

The first trial ran the whole back end with the chains stitched again after the tree, the fitted clock wires, repair after global route on the placement estimate, the new margins without the 15 ps of setup at global route, cfg_clk balanced on the mean lag over SS and FF, and no fold gate delay.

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
     - 457 s
     - -16.1
     - +13.3
     - +157.7
     - +10.1
     - 66,472 cells, 2,908 hold buffers (9,990 in the second pass)
   * - global route and repair
     - 334 s
     - +24.7
     - +13.3
     - +163.6
     - +10.1
     - placement estimate, 15 ps setup margin, 0 overflow, 4 hold buffers
   * - detailed route
     - 2,504 s
     -
     -
     -
     -
     - 0 violations, 30 GB peak
   * - final, extracted
     - 202 s
     - +17.8
     - -60.7
     - +182.4
     - -14.2
     - 66,476 cells, 9,717 um2; TT setup +125.9, hold -25.6

The first global route of this trial crashed in detailed placement after repair_timing had removed a buffer (signal 11 in grt::GlobalRouter::addDirtyNet), since the incremental route was opened only after the repair.
Commit 033c91c opens it ahead of each repair. The rerun left setup at +1.3 ps at SS in the placement estimate, and the rows above are of a third run with the 15 ps setup margin, which was routed.

The chains were stitched over 743 leaves with 763 steps between leaves, and the hold buffers fell to 2,564 (186.9 um2), of which 248 are on scan inputs and 2,269 on data inputs fed from the input ports.
The extracted hold missed on three scan inputs only, each fed straight from its scan_in port over a wire of about 150 um, whose delay the placement estimate read at 90 ps and the extraction at 29 ps:

.. code-block:: text

   -60.73 scan u_fold_3/low_first[89]$_DFFE_PP_/SI     (from scan_in[2], +23 ps in the estimate)
   -41.80 scan u_extrap_0/high_register[6]$_DFFE_PP_/SI (from scan_in[5])
   -17.85 scan u_extrap_3/high_register[1]$_DFFE_PP_/SI

Commit 033c91c therefore splits signal wires at 100 um in the repair of both stages.
The fitted estimate stayed within 7 ps of the extraction on the clocks (core_clk -6.9 ps at SS, -8.0 ps at FF; cfg_clk -0.5 and -1.1 ps).
cfg_clk's registers were clocked 12.4, 7.6 and 8.7 ps ahead of core_clk's at SS, TT and FF, against 47.6, 35.8 and 24.7 ps behind in the second pass, and the crossings tolerate cfg_clk's pin up to 17.4 ps later and 35.1 ps earlier than core_clk's at FF.

Every bank still led its earliest launching register at SS (by 18 to 41 ps), but the pair u_bank_*_2 did so by only 5 ps at TT and lagged it by 0.8 ps at FF.
Its clock passes six repeaters that repair_clock_nets had taken in SLVT, each scaling 1.43 to 1.64 times from FF to SS against 1.72 for the LVT buffers of the trees, so the bank branch scaled 1.66 times and its launchers 1.73 times.
Commit 033c91c swaps every clock buffer to LVT after each repair of the clock nets, and sets the bank delay where every bank has room at both corners.

Trial 2
-------

Repeaters were kept off the tree builder's own nets with set_dont_touch, since in trial 1 two of them on a long leaf net of the loader's clock gate put its address registers, port registers, 43 ps behind core_clk's mean at SS.
repair_clock_nets stopped on them (RSZ-3006, failed to insert buffer before loads for net clknet_1_1_0_datapath_clk), so the approach was dropped, and the port skew is recorded in runs/full_third.rst.
A third trial was stopped because its script was edited while it ran: OpenROAD reads a script as it goes, and the shifted text failed as a command.

Trial 4
-------

The fourth trial is the tree and global-route stages of commit 033c91c.

.. code-block:: text

   clock buffers swapped to the first flavour: 20
   cfg_clk registers against core_clk's: slow 140.4 against 490.6 ps, fast 78.8 against 278.2 ps -> slow 491.1 against 490.6 ps, fast 284.6 against 278.2 ps, 15 stages of 19.0 ps
   bank clock pins at slow, target 430.6 ps (mean register 490.6 ps less 60 ps), 5 shared stages of 12.0 ps
   fold result registers behind the later bank at fast: 13.7, 13.8, 7.1, 5.3 ps
   chains stitched again by clock leaf: 743 leaves, 763 steps between leaves, 6 scan buffers removed

After the tree every bank led its earliest launcher by 11 to 21 ps at SS and 5 to 14 ps at FF in the estimate, and the bank pins scaled 1.76 times from FF to SS against 1.79 for their launchers (1.70 against 1.76 in trial 1).
The tree stage inserted 3,011 hold buffers and left setup at -8.9 ps at SS and hold at +17.2 and +10.0 ps at SS and FF (67,142 cells).
After global route and repair on the placement estimate: setup +10.6 ps at SS and +199.1 ps at FF, hold +14.6 and +10.0 ps, 67,160 cells and 9,837 um2; the global-route estimate read -56.0 ps of setup and -33.3 ps of hold at SS on the same database.
Its detailed route was stopped after 6 minutes by a guard on the machine's memory, while the route of the ECO stage's own trial held 30 GB, so trial 4 was not routed; the third full pass routes the same flow.

Not checked in these trials: the sign-off command, the DRC deck and the own checks, which ran only on the full passes.
