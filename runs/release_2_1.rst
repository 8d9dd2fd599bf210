Release 2.1: the START interrupt in metal
=========================================

Release 2.1 adds IRQ_STATUS.START and IRQ_ENABLE.START (bit 2) and reads 0x5CE00102 from ID, made in the metal layers of release 2.0's routed block on its spare cells.
No cell is added, removed, moved, resized or given another threshold voltage, and the base layers are release 2.0's.
rtl/, tb/ and model/ stay release 2.0's, and the change is a patch in eco/ (eco/start_irq.patch) that make applies to a copy in build/eco/src.
Figures below come from the record run (make signoff SIGNOFF_FLAGS=--record on ba75f92, The record run) unless they name another run.


The change
----------

The change's logic is written between release 2.0's nets in eco/start_irq.v, whose ports eco/start_irq.tsv binds to nets of release 2.0's routed netlist.
It reads the synchronized cfg reset, the pending start request and the inverted acknowledge local to the register block, the IRQ_STATUS write decode, the IRQ_ENABLE write decode after its hold buffer, write data bit 2 at the end of its existing hold-buffer chain, the read address bits and their complements, the OR of the old interrupt terms, and the old read data of bits 0 to 2.
Its outputs take over the loads of those four nets, so the interrupt register and read data bits 0 to 2 get the new function, and the two new registers are spare flip-flops of cfg_clk.

eco/spare_map.py synthesizes that module with a Liberty of the spare cells' types alone, written at run time from the kit's, and puts each cell on the free spare of its type nearest the place that its anchors and neighbours give it.
The edits that it writes are connections only, each used spare's tie or open pin rewired, and are committed as eco/start_irq_edits.tcl, which the build writes again and compares (it was seen to fail on an empty file).
eco/apply_edits.tcl applies them on release 2.0's routed and repaired database after checking that no cell changes, and keeps the used spares dont_touch.

.. list-table:: spares used by type (reports/12_map.txt)
   :header-rows: 1

   * - type
     - used
     - left
   * - INVx1_ASAP7_75t_R
     - 6
     - 75
   * - AND2x2_ASAP7_75t_R
     - 5
     - 60
   * - AO21x1_ASAP7_75t_R
     - 6
     - 59
   * - NAND2x1_ASAP7_75t_R
     - 2
     - 63
   * - OR2x2_ASAP7_75t_R
     - 1
     - 64
   * - AO22x1_ASAP7_75t_R
     - 1
     - 48
   * - SDFHx1_ASAP7_75t_L on cfg_clk
     - 2
     - 2

The 21 logic cells stand in groups 02 (13 cells), 01 (3), 03 (3) and 07 (2), and both flip-flops in group 02 (spare_02_sdfh_cfg_0 holds IRQ_STATUS.START, spare_02_sdfh_cfg_2 IRQ_ENABLE.START).
Group 02 is the dense group nearest the register block, and ABC's mapping needs six inverters and six AO21 where it has three and two, so the rest go to the next groups, up to 35 um from the place that the mapping gives them.
The edits make 71 connections and 21 new nets and touch 48 nets.
doc/spares.rst, written again by eco/spare_map.py, lists what is left: 663 logic cells and 25 flip-flops, of which 2 on cfg_clk.


The base
--------

make eco-base writes release 2.0's routed and repaired database (results/11_eco.odb) as DEF and compares its die, cells and places, pins, supply wiring and routed wires, and those of release 2.0's final database, with eco/base_digest.txt.
The digest was written from the release run's build of df87bf8 and equals the record run's build of release 2.0, so the change starts from release 2.0's layout and sign-off's frozen check compares with it.


The route
---------

The 48 touched nets are routed with every other wire held (eco/route.tcl, as in release 1.1), but the route session reads only the cells and ports that lie wholly within 10 um of the routed nets' pins, with the held wires cut at that region's edge, on M2 to M4.
Release 1.1's route of the whole die took 7 to 18 minutes a pass whatever its size.
Here the region was 64.6 by 64.0 um (73.11 to 137.71 um by 0 to 64.00 um), and 68,492 cells outside it were left out of the route session.

.. list-table:: the route (reports/12_route.txt)
   :header-rows: 1

   * - pass
     - nets routed
     - prepare
     - route
     - held nets left at corner spacing
   * - 1
     - 49
     - 57 s
     - 80 s
     - 3
   * - 2
     - 6
     - 47 s
     - 175 s
     - 0

With the splice and the wire check the route took 381 s, against the 44 minutes of a whole-block route, and every held net that it did not route kept its wire (the check compares every net's decoded wire with the input's).
It routed 52 nets: the 48 touched, and 4 held nets that it opened.

.. list-table:: held nets that the route opened
   :header-rows: 1

   * - net
     - reason
   * - spare_07_tiehi_1_net
     - its M2 covers access places of pin A2 of spare_07_ao21_1, which has 2 free
   * - u_regs/_058_
     - corner spacing on M3 against routed net u_regs/_126_ after pass 1
   * - u_seq/_0004_
     - corner spacing on M2 against routed net net8968 after pass 1
   * - u_seq/net10907
     - corner spacing on M3 against routed net u_regs/net10996 after pass 1

Two faults of the cut region were met on the development build and mended before the record run: cells and ports that straddle its edge had pins outside the die (GRT-0028, GRT-0209), so only cells wholly inside are kept, and a held net with a port, kept as fixed wiring in the second pass, stopped the detailed router (DRT-0415 on irq), so such nets and those that the region cuts stay special.


Layers
------

make eco-layers takes the XOR of release 2.0's GDS and the changed block's on every layer (eco/gds_xor.py, 274 s).

.. list-table:: layers whose shapes differ (reports/12_layers.txt)
   :header-rows: 1

   * - layer
     - polygons of the XOR
     - area (um2)
   * - M1
     - 61
     - 0.011
   * - V1
     - 223
     - 0.072
   * - M2
     - 1,014
     - 7.136
   * - V2
     - 538
     - 0.174
   * - M3
     - 978
     - 10.654
   * - V3
     - 144
     - 0.062
   * - M4
     - 219
     - 4.010

The change needs seven masks, M1 to M4 and the vias between them.
Every other layer, the base layers, M5 to M7 and the supply layers M8 and M9 among them, is the same shape for shape.
M1 changes at the used spares' pins, where the router's access reaches them.


Timing
------

The timing step (make eco-timing) stands in for the base's repair stage: it extracts the changed block and times both modes at SS, TT and FF, and fails on any miss.
It met every mode and corner, so no repair with spares was needed.

.. list-table:: slack in ps, release 2.0 against release 2.1 (sign-off)
   :header-rows: 1

   * - mode and corner
     - setup 2.0
     - setup 2.1
     - hold 2.0
     - hold 2.1
   * - func SS
     - +3.4
     - +3.5
     - +8.0
     - +8.0
   * - func TT
     - +119.2
     - +117.3
     - +7.1
     - +7.2
   * - func FF
     - +179.5
     - +179.4
     - +4.4
     - +4.4
   * - shift SS
     - +870.9
     - +870.8
     - +24.6
     - +24.6
   * - shift TT
     - +892.1
     - +892.1
     - +11.8
     - +11.8
   * - shift FF
     - +903.7
     - +903.7
     - +5.2
     - +5.2

make eco-compare-timing compares every endpoint and clock sink of release 2.0's sign-off with the change's.
The read data registers of bits 0 to 2 lost the most setup (up to 190.7 ps at SS, with more than 4.5 ns left), and the new logic's hold is not among the worst.
The TT setup of the ld_valid path into the loader gate's enable fell by 1.9 ps although its cells and wires did not change: the port budgets take their reference register from the clock arrivals, the mean arrival moved by 0.05 ps with the rerouted wires' coupling, and the reference became u_extrap_2/low[104] in place of a multiplier register (the resolved constraints of the two releases).
Port skew (39.6 ps at SS), slew (worst signal slew as release 2.0's) and clock-pin slew at TT (43.9 against 42.5 ps, limit 60) hold.


Power
-----

.. list-table:: standard-cell power in mW at TT (checks/power, sequential, combinational, clock, leakage)
   :header-rows: 1

   * - window
     - release 2.0
     - release 2.1
   * - full load
     - 40.747 (9.115, 27.782, 3.851, 0.052)
     - 40.754 (9.115, 27.787, 3.853, 0.052)
   * - idle
     - 0.972 (0.242, 0.235, 0.495, 0.074)
     - 0.974 (0.243, 0.235, 0.497, 0.074)
   * - without the spares, full load and idle
     - 40.714 and 0.938
     - 40.722 and 0.941

The 23 used spares count with the design, and the 835 left draw 0.033 mW.
Both aims hold (idle at most 1.5 mW, full load at most 42.8 mW).
Sign-off's workload power is 71.95 mW against 71.94 mW, and the static drop on VDD stays under its limit.


Frozen and DRC
--------------

signoff/sce_eco.toml compares the changed block with release 2.0's final database of the same build.

.. list-table:: frozen (keep ports, clock_tree, placement, base_layers, pins, pin_order, outline)
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells_added
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 52, the route's own list
     - 50

The route's list has 52 nets, 21 of them new; sign-off counts 50 nets rerouted.

The change touches 23 of the die's 484 DRC windows (old and new wires of the 52 routed nets, and the 23 used spares), by eco/drc_touched.py.
Sign-off's own draw judges 1 of them.
Seeded draws of the same layout (make eco-drc-draws, run on the development build, whose GDS KLayout's strmcmp finds equal to the record run's) add the windows that they judge.
The draws' windows do not depend on the change: sign-off's draw and seeds 2, 5, 7 and 11 picked the same 97 windows each on release 2.0's layout and on this one.
So the seeds run (ECO_DRC_SEEDS in eco/eco.mk) are 2, 5, 7 and 11, the seeds of 1 to 16 whose draws of release 2.0's layout (the record run of release 2.0 kept their window lists) reached a touched window that no earlier draw had, and 17 to 23 and 27, whose lists were not kept.
Each draw ran on three threads in about 20 minutes and passed (3 of 3 items).

.. list-table:: touched windows judged by sign-off's DRC, all clean (build/signoff/eco_drc_windows.txt)
   :header-rows: 1

   * - draws
     - touched windows judged
   * - sign-off's draw
     - 1 of 23
   * - and seeds 2, 5, 7 and 11
     - 8 of 23
   * - and seeds 17 to 23 and 27
     - 10 of 23 (seeds 18 and 19 add one each)

The map of make eco-drc-windows, the die's six southmost rows of windows (the rows above hold no touched window), # touched and judged, o touched and never judged, + judged only::

  ..+..+++++#++++++.++..
  ++++.+++++o#++.++..++.
  ..+..++...##+++++..+..
  +.+..+..oooooo.+..+++.
  .++..+++#o#ooo.....++.
  ..+..+..####oo+.......

The 13 windows never drawn are (10, 4), (8 to 13, 2), (9, 1), (11 to 13, 1), (12, 0) and (13, 0), counting columns from the West and rows from the South.
Release 2.0's 25 draws (sign-off's, seeds 1 to 23 and 27, its record's count map) drew one of these 13 windows once and the others never, so further seeds would seldom add one, at about 20 minutes a draw, and sign-off has no way to name a window.
That is written in signoff/pending as a row of the project's own with a 'tool:' reason, and make eco-drc-diff stands in.

make eco-drc-diff (eco/drc_windows_diff.py) clips each of the 23 touched windows, with a border of 1 um, from release 2.0's GDS and the changed block's, runs the flow's KLayout deck (the ASAP7 platform's asap7.lydrc) on each clip, and fails on a marker in the window that only the changed block has, of any rule, those that sign-off does not judge included.
On the development build it found 0 new markers in all 23 windows (97 to 170 markers in each window of both GDS files, the same set in each), in 1,982 s on one thread.
With ECO_DRC_DIFF_FLAGS=--plant, an M2 rectangle 10 nm wide put in the first window's clip, the same script failed with one new M2.W.1 marker (run with --only 10,2 in 100 s).
It is not sign-off's check: it reads the clips with the deck alone, not the database, and a marker that the change moves within a window counts as new.

Sign-off and own checks
-----------------------

The record run, `make signoff SIGNOFF_FLAGS=--record` on a clone of ba75f92 with release 2.0's base stages copied from the development build and the change's build folder empty, ended in SIGNOFF PASS (sce_eco: 29 passed; antenna, rebuilt, levels and faults with nothing to judge, record written) with every own check passing and make exiting 0 after 3,115 s.
Its base digest matched, and its GDS equals the development build's (strmcmp).

.. list-table:: own checks on the changed block (record run)
   :header-rows: 1

   * - check
     - result
   * - scan shift (checks/scan_shift)
     - PASS, 8 chains of 942, six of 943 and 55, the used spare flip-flops on the cfg_clk chain
   * - four-state outputs (checks/xprop) and latency (checks/latency), on the patched RTL
     - PASS, latency 7
   * - power (checks/power)
     - PASS, idle 0.974 mW, full load 40.754 mW, 2.39%; without the spares 0.941 and 40.722 mW
   * - clock slew (checks/clock_slew)
     - PASS, 8,669 pins, worst 75.9 ps at SS
   * - SLVT share
     - PASS, 0.10%
   * - placement (check_placed)
     - PASS 9 of 9; 67,084 design cells with the 23 used spares (9,718.6 um2), and 663 logic spares, 25 flip-flops and 147 ties left, each judged against the spare stage's table
   * - pins of the database and of the abstract against flow/pins.csv
     - SAME, 641 pins, order on every edge, banks and die
   * - lockstep against release 2.0 (make eco-lockstep)
     - PASS on both seeds

sign-off's equiv proved the changed netlist against the patched RTL's synthesis (6 of 6), with the two spare flip-flops matched to IRQ_STATUS.START and IRQ_ENABLE.START, and rtl and gatesim (24 of 24) passed on the patched RTL and bench.

The bench patch
---------------

The patch changes no check of release 2.0's bench but the expected values that the new bit changes, and adds the tests of the new function.

.. list-table:: checks of release 2.0's bench that the patch changes
   :header-rows: 1

   * - test
     - change
   * - every ID check
     - 0x5CE00101 to 0x5CE00102
   * - workload, reset_both
     - IRQ_STATUS after the shard 0x3 to 0x7
   * - axi
     - IRQ_ENABLE after writing ones 0x3 to 0x7, after a write with wstrb[0] low 0x3 to 0x7, after wstrb[0] alone 0x2 to 0x6; the read-and-write on one edge compares 3 bits; IRQ_STATUS in rounds 1 and 2 0x2 to 0x6 and 0x0 to 0x4 after clearing ROUND, in rounds 3 to 9 with bit 2 set, 0x1 to 0x5 after the shard, 0x0 to 0x4 after clearing DONE and after the core reset
   * - rounds_all
     - IRQ_STATUS in the wait 0x2 to 0x6, after the shard 0x3 and 0x1 to 0x7 and 0x5
   * - rounds_ignore
     - IRQ_ENABLE after a write of 4 reads 0x4, and a write of 0 follows, so that the later check of irq low with every interrupt disabled still holds

The new tests run after the axi test in its bench run (``+test=axi +then=start_all``), since sign-off's design check allows 12 bench runs and release 2.0's bench has 12.
start_take checks START on every take (32), idle and behind a shard, and a start written during a core reset; start_clear aims clears at each edge around the take (set wins on the take's edge); start_irq checks irq with the enable off and on; start_reset checks a cfg reset, a core reset, a cancelled start and each cycle of the handshake against either reset; start_bits checks ID at every alias, IRQ_ENABLE with bits 31:3 written, bit 2 written elsewhere, and each bit cleared alone; start_queue runs four shards (n = 5, 1, 3, 2) back to back, each queued from the START interrupt.
The model gains a register block with the three releases' ID and the START bits, and 27 tests, one of which runs 3,000 random edges of release 2.0 against 2.1 with the enable at 0.

Sign-off's mutants on the patched RTL caught 30 of 30 and 19 of 20 in control, with release 2.0's one survivor (sce_seq.v:81, argued equivalent in runs/release_2_0.rst); no mutant of the default draw lands in the new logic.
Eight mutants of the new logic, made by hand and run outside sign-off, were caught but one: START raised on the acknowledge alone, which the bench cannot tell apart because the acknowledge is high only while a request is pending.
Another draw of sign-off's mutants (--seed 3, on the development build) caught 30 of 30 and 16 of 20 in control, and left four survivors in release 2.0's fold and sequencer, none in the new logic.
Two of them are argued equivalent here, by reading the RTL, not by a proof:

- sce_fold.v:31, the fold's shift inverted for low_second alone: fold_shift is high only on odd fold steps and fold_update only on even ones, so shift and update edges alternate, and low_second, copied from low_first on the edge after each shift in place of the next shift edge, holds the same value at every update edge, the first (step 7) and the last included; low_second feeds nothing else.
- sce_seq.v:82, fold_update_next with the parity term removed: folded_register is also written on the even edges of the fold window, but each bank write samples it on an even edge, before that extra write takes effect, and the odd edge after it writes the right value again; the last fold of a shard has one pair, where the window holds the one step 6 either way, so the folded values at the result port are the same.

The other two, sce_seq.v:167 (evaluate_active stuck at 1) and sce_seq.v:199 (evaluate_sum stuck at 1 in the logic of accumulate), were not analysed.
Release 2.0's bench is locked, so a test for either would go into a later bench; they stay listed here as a weakness found by a probe.


The lockstep bench
------------------

make eco-lockstep runs the patched RTL against a prefixed copy of release 2.0's rtl/ (ref/generate.sh --prefix r20\_), through the workload and at every n, comparing every output in every cycle except the read data of a read of ID and bit 2 of the read data of a read of IRQ_STATUS or IRQ_ENABLE, keyed on the offset of the read whose data s_axi_rdata holds.
Every write of IRQ_ENABLE has bit 2 cleared by the bench's write master, and the bench fails if one sets it.

.. list-table:: make eco-lockstep and make eco-lockstep-plant
   :header-rows: 1

   * - run
     - verdict
   * - seed 1
     - PASS, 229,622 core cycles, 1,994 reads of ID and 236 of IRQ_STATUS differed only in the excepted bits
   * - seed 2
     - PASS, 191,172 core cycles
   * - res_valid one cycle late
     - FAIL as planted
   * - bit 1 of IRQ_STATUS's read data, bit 3 of IRQ_ENABLE's, bit 2 of STATUS's and of ROUNDS's flipped
     - FAIL as planted, each on s_axi_rdata
   * - the stimulus allowed to set IRQ_ENABLE.START
     - FAIL as planted

The lockstep of release 2.0 against release 1.1 (make lockstep) runs as before.


Step times
----------

.. list-table:: the record run's steps, on eight threads
   :header-rows: 1

   * - step
     - time
   * - patched copy and its synthesis
     - 2 min 13 s (synthesis 132 s)
   * - base digest, start netlist, edits and their application
     - 35 s
   * - route (two passes)
     - 381 s
   * - timing step (extraction, func and shift at three corners)
     - 4 min 4 s
   * - final stage (fill, extraction)
     - 167 s
   * - GDS, pictures, final timing, views, resolved constraints and their reading
     - about 12 min
   * - picture of the change and the GDS XOR
     - about 5 min
   * - sign-off command, own checks beside it
     - about 19 min
   * - make signoff in all
     - 3,115 s

Release 2.0's release run built its base in 123 minutes to the end of its ECO stage (synthesis to detailed route 68, ECO stage 55), and its final database and GDS take a few minutes more, so the release call of release 2.1 is budgeted at about 3 h 15 min on eight threads, under the five hours that the plan allows.


The release run
---------------

The release run cloned e3cba15 into an empty folder with an empty build folder and an empty HOME, ran `make signoff` in one call on eight threads, and then `signoff run signoff/sce_eco.toml --release -j 8` on the same build.
make signoff built release 2.0's layout from synthesis, matched eco/base_digest.txt, made the change and ended in SIGNOFF PASS (sce_eco: 30 passed, frozen 7 of 7, goals 9 of 9 and record 38 of 38 among them; antenna, rebuilt, levels and faults with nothing to judge) with every own check passing and make exiting 0 after 12,075 s (peak 29.6 GB).
The --release run ended in SIGNOFF PASS (30 passed) in 1,130 s.
Every sign-off figure equals the record run's (func setup +3.5 ps at SS, hold +4.4 ps at FF, 71.95 mW on the workload, 9,803.1 um2 of cells), since the record check compares each with runs/signoff.csv, and the changed block's GDS equals the record run's by KLayout's strmcmp.
Seeded DRC draws on the development build ran beside the first hour of the run, on six of the machine's 15 threads.

.. list-table:: the release run's steps, on eight threads
   :header-rows: 1

   * - step
     - time
   * - release 2.0's base, synthesis to its final database (detailed route 2,813 s, ECO stage 3,174 s)
     - 2 h 24 min
   * - the change: digest, edits, route (427 s), timing step, final stage and GDS
     - 18 min
   * - views and their reading, pictures, GDS XOR
     - 20 min
   * - sign-off command, own checks beside it
     - 20 min
   * - make signoff in all
     - 12,075 s (3 h 21 min)
   * - signoff run --release
     - 1,130 s

The call took 3 h 21 min against the budget of about 3 h 15 min and the five hours that the plan allows; the base's two whole-block routes took 100 minutes of it.
An earlier release run on ecd3acb passed in the same way (make signoff 10,865 s, --release 1,102 s, GDS equal by strmcmp), but CI failed on that commit in make eco-ci, whose source stamp hashed every entry under ref/ and stopped on ref/release_1_0/__pycache__, so the release is e3cba15, which hashes ref/'s Verilog and Python files alone.
Between the record run's commit ba75f92 and e3cba15 the build of make signoff differs only in that stamp; the rest is make targets outside make signoff (eco-drc-diff, the seeds of eco-drc-draws), a comment of signoff/sce_eco.toml, signoff/pending and the records.


Left open
---------

Release 2.0's open items stand, since the change does not touch them (README).
13 of the 23 touched DRC windows have not been judged by a draw of sign-off's DRC (Frozen and DRC); signoff/pending holds the item with a 'tool:' reason, and make eco-drc-diff, which found no new marker in any of the 23, stands in.
ABC's mapping leaves group 02 short of inverters and AO21 and spreads 8 of the 21 cells to groups 01, 03 and 07, up to 35 um from their places; timing met without a repair, so no other mapping was tried.
Sign-off's mutants do not reach the new logic, and one hand-made mutant (START raised on the acknowledge alone) survives, argued unreachable.
Two survivors of sign-off's mutants drawn with --seed 3, in release 2.0's sequencer, were not analysed (The bench patch).
