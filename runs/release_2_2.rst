Release 2.2: STATUS.CORE_RESET and scan_en timing in metal
==========================================================

Release 2.2 mends two faults of release 2.1 and changes nothing else.
STATUS took CORE_RESET from a cfg_clk sample of the synchronized core reset, three core_clk edges older than PHASE and ROUND at the read's handshake, so a read at either end of a core reset could show a state that the core never held.
The shift constraints held scan_en at 1, so OpenSTA passed no clock through any clock gate in the shift mode, the registers behind every gate were left without a clock, and scan_en's own paths were timed in neither mode.
The change is made in the metal layers of release 2.1's routed database, as release 2.1 was made on release 2.0's, on the spares that release 2.1 left.
rtl/, tb/, model/ and constraints/ stay release 2.0's, and the change is a second patch (eco/status_scan.patch) that make applies after eco/start_irq.patch to the copy in build/eco/src.
Figures below come from the record run (The record run) unless they name another run.


The change
----------

eco/status_scan.patch changes one connection of the RTL, bit 1 of the STATUS word from core_reset_seen to core_reset, and removes the register that only that bit read.
In the netlist the register stays, since a metal-only change removes no cell, and keeps its place on its scan chain.
In the shift constraints it removes the case analysis that held scan_en at 1, so scan_en is timed as the half-period input that they already gave it, and the functional constraints now say that scan_en is held at 0 there and constrains no path.

Timed that way, scan_en missed hold into the scan enables nearest its port, since the tree that repair_design built for it starts right at the port and the capture registers behind the datapath gates are clocked after the mean arrival that the budget counts from.
On the estimate of the global-route database the worst miss was 97.4 ps at SS and 50.9 ps at FF, on 50 and 46 endpoints, all near the South edge.
No budget may change, since the limit holds every input's minimum delay at 0, so a chain of eight non-inverting spares (BUFx2, AND2x2, OR2x2, AO21x1, AO22x1, BUFx2, AND2x2, OR2x2, each with every input on the chain) now drives the tree's first loads, which delays every load of scan_en alike and leaves over 2.6 ns of setup.

The change's logic is eco/status_scan.v, bound by eco/status_scan.tsv: an inverter from the core reset net beside the register block to the read-data gate that took the sampled bit, and the chain from the scan_en port to the port net's former loads.
The binding of an output to a single load (the read-data gate's pin, where the sampled bit's net also feeds a scan input) is new in eco/spare_map.py, and cells that the change instantiates stay as written, since the spare types are read as black boxes before synthesis.
The edits are eco/status_scan_edits.tcl, which the build writes again and compares.

.. list-table:: spares used (reports/13_map.txt)
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - role
   * - spare_07_inv_1
     - INVx1_ASAP7_75t_R
     - 104.84, 40.91
     - the inverted core reset into u_regs/_287_/B
   * - spare_00_buf_0, spare_00_and2_0, spare_01_or2_0, spare_00_ao21_0, spare_00_ao22_0, spare_01_buf_0, spare_05_and2_0, spare_00_or2_0
     - BUFx2, AND2x2, OR2x2, AO21x1, AO22x1, BUFx2, AND2x2, OR2x2 (_ASAP7_75t_R)
     - groups 00 (61.6 to 63.2, 19.3), 01 (83.4 to 84.7, 19.3) and 05 (62.8, 40.9)
     - the scan_en chain, in that order, ahead of load_slew10282, load_slew10319 and the scan enables of u_extrap_1/high_register[9] and low[9]

The edits make 32 connections and 9 new nets and touch 19 nets, 8 of them the tie nets of the used spares.
Of the 711 spare cells, release 2.1 uses 23 and release 2.2 uses 9, and 679 are left (doc/spares.rst, written again by eco/spare_map.py), with 25 flip-flops.


The start
---------

make eco2-base writes release 2.1's routed database (results/12_routed.odb) as DEF and compares its die, cells, pins, supply wiring and routed wires with eco/release_2_1_digest.txt, which was written from the record run's build.
That build made release 2.0's layout from an empty build folder and matched eco/base_digest.txt, and then made release 2.1's change with the steps and files of release 2.1's release run, so the change starts from release 2.1's layout.
Release 2.1's own timing step (12) is not run on the way to release 2.2.

The route
---------

The touched nets are routed with every other wire held, in a region cut 10 um round their pins as release 2.1's route is, on M2 to M4, and the pass that routes a net with a port reaches M5, since the scan_en port's pin is on M5.
eco/route.tcl now takes a routed net's port pins into the region, bounded by the die's edge; before, it stopped on any net with a port.
The first two record runs stopped at this route.
In the first, the route refused the scan_en port net.
In the second and third, the first pass routed the 24 nets on M5 and M4 but left two held nets at corner spacing from the change's wires (net403 on M3 against status_scan_core_reset_n at (99.72, 6.99), and u_seq/net6601 on M2 against net8986 at (102.60, 55.22)), and the second pass, which routes such pairs again with the nearby held wires fixed, stopped in global routing on "[CRITICAL ORD-2008] unknown master term type", on M5 and on M4 alike.
The cause was not traced.
eco/status_scan_opened.txt now opens those two nets from the first pass with their reasons, and the route then closed in one pass::

  nets routed: 26 (21 listed, 5 other nets opened)
  other nets whose wires changed: 5 (net9063, start_irq_00, spare_05_tiehi_0_net, spare_05_tiehi_1_net and net10258,
    each over the access places of a used spare's pin)
  pass 1: 26 nets routed, 0 held nets at corner spacing
  held nets: 68673 ... nets that differ from the input or from the router: 0

It took 318 s (prepare 106 s, route 181 s, splice and check 31 s) at 8 threads.
Release 2.1's route, run again in the same build for each change of eco/route.tcl, took 734 s and 637 s and gave the same database both times (its digest matched eco/release_2_1_digest.txt).
Each whole pass of this machine's runs took about twice release 2.1's record-run times (detailed route of the base 5,358 s against 2,813 s), so the times here are not comparable with release 2.1's.


Layers
------

make eco-layers takes the XOR of release 2.0's GDS and the changed block's a layer at a time (reports/12_layers.txt, 444 s)::

  layers that differ: M1 drawing M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing

Against release 2.0, releases 2.1 and 2.2 together change nine masks, M1 to M5 and V1 to V4; release 2.1 alone changed M1 to M4 and V1 to V3, so V4 and M5 come from release 2.2's route of the scan_en port net, whose pin is on M5.
M6 to M9, the vias between them and the base layers are release 2.0's.
The XOR against release 2.1's own GDS was not taken, since the record run's build never made it.


Timing
------

make eco2-timing times both modes at every corner from the change's own extraction, one corner a session, with the patched constraints, against release 2.0's figures from the same build (reports/13_timing.txt)::

  mode   corner    setup_2.0  setup_2.2   hold_2.0   hold_2.2    short slew_over cap_over
  func   slow            3.4        3.5        8.0        8.0        0        0        0
  func   typical       119.2      117.3        7.1        7.2        0        0        0
  func   fast          179.5      179.4        4.4        4.4        0        0        0
  shift  slow          870.9      870.8       24.6        8.0        0        0        0
  shift  typical       892.1      892.1       11.8        7.2        0        0        0
  shift  fast          903.7      903.7        5.2        4.4        0        0        0

The func figures are release 2.1's (release 2.1's record run gave the same +3.5, +117.3 and +179.4 ps of setup and +8.0, +7.2 and +4.4 ps of hold), so the inverter on the STATUS read path and the chain move no worst path.
The shift hold now equals func's, since with scan_en free the shift mode times the functional paths as well, at 100 MHz; release 2.0's shift column was timed with scan_en held at 1, with every register behind a clock gate unclocked.

scan_en's own paths in the shift mode, from the same extraction (a session a corner on results/13_routed.odb)::

  scan_en hold worst at slow: 458.8 ps to u_sync_cfg/first_stage$_DFF_P_/SE      setup worst 3970.0 ps to u_regs/_370_/SE
  scan_en hold worst at typical: 303.9 ps to the same pin                          setup worst 4280.9 ps
  scan_en hold worst at fast: 223.6 ps to the same pin                             setup worst 4449.9 ps

The chain delays scan_en far more than the estimate asked (about 0.56 ns at SS where 0.11 ns would do), since its x1 and x2 spares drive the wires between groups 00, 01 and 05, 20 to 40 um apart.
That costs nothing but setup margin, of which 3.97 ns remain at SS in the 10 ns shift period, and the functional mode does not time scan_en.


Registers without a clock
-------------------------

eco/unclocked.tcl counts, in each mode at SS, the register clock pins that have no clock arrival, and the change's timing step fails when any has one.
Run with release 2.0's constraints it failed, and it passes with the patched ones:

On release 2.0's routed database (results/11_eco.odb of the record run's build), with the constraints as each release has them::

  release 2.0's constraints: shift: 6663 register clock pins, 6485 without a clock arrival (u_acc/result_data[0] first), func 0
  release 2.2's constraints: shift: 6663 register clock pins, 0 without a clock arrival, func 0

and on the changed block in its timing step (reports/13_unclocked.txt)::

  func: 6663 register clock pins, 0 without a clock arrival
  shift: 6663 register clock pins, 0 without a clock arrival


The bench patch
---------------

The patch adds to the bench the cases at both ends of a core reset, each at both cfg_clk alignments, and the software rule for a start around a core reset.

- test_reset_align reads STATUS on every cfg_clk edge around the start of a core reset with a result beat held (case A) and with the fourth result beat accepted on edge 2 (case B), and around its end with a start pending at the release (case C, with resets of 8 and 9 edges), 44 trials.
  Every field but START_PENDING must equal the core's state after one of the four core_clk edges before the handshake, from a table of the states that the core held, and START_PENDING the request at the handshake.
- test_reset_core polls STATUS through a core reset at every alignment of the reset against the START write (the start taken before the reset, on edge 1, on edge 2, or held off) and of the polls against the reset, 120 trials a run.
  The second read that shows CORE_RESET = 1 decides: START_PENDING 1 must be followed by ld_ready within 8 cycles of the first edge out of reset with no new write, and 0 by no load until START is written again, and no shard may run that software did not ask for.
- judge_core_reset_read now also checks START_PENDING, CORE_RESET = 1 from edge 6 of the reset, CORE_RESET = 0 from edge n + 6, and no CORE_RESET beside a running core.

On release 2.1's RTL three runs fail: reset_align ("STATUS reads 00000000 on edge 4 of a core reset of 8 edges, edge 1 between cfg edges, with a result beat held, where it may read 00000311 00000313 00000002") and both reset_core runs ("STATUS reads 00000107, CORE_RESET beside a running core, at 22 cycles from the fall of a core reset").
A copy of the bench that reports and goes on found every case failing at both alignments but case A with edge 1 on a cfg_clk edge, where no read can show a mixed value, and case C at that alignment with n = 8, where the fault cannot arise.
On the mended RTL every run passes.
The software rule held on release 2.1's RTL in all 120 trials.
The twelve runs take 5.3 s of simulation, against 4.4 s before.

Sign-off's mutants on the patched RTL caught 30 of 30 and 19 of 20 in control logic, the survivor being the fold step mutant that releases 1.0 to 2.1 record as equivalent, and none of the drawn mutants lies in the STATUS logic, so they say nothing of the new tests.
Coverage is 100% of lines (293) and branches (170).


The lockstep bench
------------------

make eco-lockstep runs release 2.0's RTL against the patched copy with IRQ_ENABLE.START held at 0 and leaves bit 1 of STATUS out of the comparison beside the read data that release 2.1 changed.
Without that exception it fails where a read at the start of a core reset shows CORE_RESET beside the core's old PHASE (seed 2, cycle 65,507: 0x41d from release 2.0, 0x41f from release 2.2), which the interface allows.
With it both seeds pass, and every planted difference fails.

The record run
--------------

`make signoff SIGNOFF_FLAGS=--record` ran on b11b9cb at 8 threads, with the sign-off configuration of 43bed6f (its [frozen] goal on rerouted nets) checked out before the sign-off step, in a build folder in which, at 3ea7852, make had built release 2.0's layout from empty (it matched eco/base_digest.txt) and release 2.1's change up to its route.
The first three calls stopped at release 2.2's route (The route) and the fourth went on.
The change's steps, the final stage, GDS and views and their reading (74 checks passed) ended; the times of this machine's steps were about twice release 2.1's record run's.

In that fourth run the sign-off command failed crossings in the shift mode, where both resets' paths into their synchronizers' first stages were unlisted::

  shift	cfg_rst_n	asynchronous	u_sync_cfg.first_stage	core_clk	UNLISTED
  shift	core_rst_n	asynchronous	u_sync_core.first_stage	core_clk	UNLISTED

With scan_en held at 1 the first stages took their scan inputs in the shift mode, and now their D inputs are timed there as well, so signoff/sce_eco.toml lists the synchronizer crossing in the shift mode beside func's.
The run was stopped there, and the fifth, on the same build, ran the sign-off command and the own checks again.

The fifth run, on b34b431, ended in SIGNOFF PASS::

  SIGNOFF PASS sce_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

frozen passed 7 of 7 (0 cells added, removed, resized or moved, 71 nets rerouted against the goal of at most 78), goals 9 of 9, crossings 6 of 6, slack 36 of 36, drc 3 of 3 (0 violations in its draw) and lvs 7 of 7; the sign-off command took 2,358 s.
Its figures: setup +3.5, +117.3 and +179.4 ps in func and +870.8, +892.1 and +903.7 ps in shift at SS, TT and FF; hold +8.0, +7.2 and +4.4 ps in both modes; workload power 71.95 mW; clock-pin slew 44.1 ps at TT; port skew 39.8 ps; IR drop 0.97% (6.8 mV).
lock is not applicable because the build's checkout has no limits folder beside it.

The own checks all passed but one: scan shift through the 8 chains, four-state outputs, latency 7, power (idle 0.941 mW and full load 40.722 mW without the spares, 0.974 and 40.754 mW with them, ratio 2.39%), clock slew (75.9 ps worst at SS on 8,669 pins), SLVT 0.10%, pins SAME against flow/pins.csv in the database and the abstract, and the lockstep bench.
flow/check_placed.tcl failed its scan-chain item ("u_extrap_1/low[4] has SE off scan_en, ..."), since it traced scan_en only through buffers and inverters.
It now also passes a non-inverting AND, OR or AO cell whose inputs all sit on one net, and `make check-placed` on the changed block's final database then passed all 9 items ("scan chains 0:core_clk 942, ..., 7:cfg_clk 55").
That check was run alone after the mend, not in the same make call as the sign-off command.


Left open
---------

- No release run in one call from an empty build folder has been made, and the record run built release 2.0's base with 3ea7852's make and the change with the later commits' in the same folder.
- The route's second pass stopped on ORD-2008 in global routing twice, and the cause was not traced; two held nets are opened from the first pass instead.
- The ID register does not tell release 2.2 from release 2.1.
- The scan_en chain delays scan_en by about 0.56 ns at SS where 0.11 ns would do.
- The masks that release 2.2 changes against release 2.1 were not measured; make eco-layers compares the changed block with release 2.0's GDS.
- The bench judges no STATUS read between edges 3 and 6 of a core reset outside cases A and B, where it cannot know the core's state after edge 2, and does not check IRQ_STATUS.START on a start taken twice around a core reset; its second reset_core run repeats the first run's stimulus (both take +seed=1), so only the start values differ.
- Sign-off's mutants do not reach the STATUS logic.
- The DRC windows that release 2.2 touches were judged only as far as sign-off's own draw reached them, and make eco-drc-diff on them (ECO_DRC_STEPS=13) had judged 21 windows without a verdict when this was written; signoff/pending's 'tool:' row covers them.
- The own checks ran in the record run's make call, and the placement check again alone after its mend.
- Release 2.1's open items stand (runs/release_2_1.rst, Left open).
