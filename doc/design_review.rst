surfbird-sce design review
==========================

The plan of surfbird-sce was reviewed in one round before design work, by reviewers who had no part in it and saw only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case.
The plan was then fixed as below, and surfbird-sce specification describes the fixed design.
A later change to the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In round 1, f0's fold write of L[0] lands at edge 6, when bank f0-low also takes the read of pair 3.
     - serious
     - The products of f0 and f2 pass through one extra register, so all four factors write at read + 7 on odd edges, and every evaluation pass starts on an even edge of the fold's count.
     - the read-and-write assertion on every bank in sce, live in every run of tb/sce_tb.sv and seen to fail on a forced collision in tests/smoke, the bank-port observation of checks/latency, and ``+test=workload``, which checks every round bit-exact
   * - R2
     - The root gates' enables follow the sequencer's idle state and stay 0 through reset, so a fold write pending at reset lands on the first gated edge of round 1 and g(0) is wrong.
     - serious
     - Both root-gate enables are forced high while core_reset is asserted, and the minimum reset of 8 cycles covers the synchronizer, the enable flip-flop, the gate and one gated edge.
     - ``+test=reset_core`` (a reset in mid-computation and in a challenge wait, then a full shard), the gate-level runs from random starts, and the four-state Icarus simulation (checks/xprop)
   * - R3
     - A registered ready computed before the synchronized reset rises is still high on the first reset edge, so an AXI write completes as the slave is reset and its response never comes.
     - serious
     - Every ready and valid output is low in every cycle in which its domain's synchronized reset is asserted, including the cycle before the first reset edge.
     - ``+test=reset_align`` (a transfer on each port at each alignment against the start and end of each reset), and ``+test=reset_core``, ``+test=reset_cfg`` and ``+test=reset_both`` (resets of minimum length in mid-traffic, then an access in the first cycle after each reset)
   * - R4
     - A start written during a core reset alone reaches the core only on reset edges, so it is dropped and ld_ready never rises.
     - serious
     - Start is a cfg_clk level held until the core acknowledges it, STATUS shows CORE_RESET, and surfbird-sce interface gives the outcome of every register access during a core reset.
     - ``+test=reset_core`` (a start written during a core reset alone and on each cfg_clk phase at its end)
   * - R5
     - With P = 1, pair 0 is not below P/2 = 0, so round nine's result goes to H[0] and an output stage reading L[0] sends round eight's value.
     - minor
     - P = 1 writes L[0], and the four folded values go to the result port from the fold's output registers.
     - ``+test=workload``, which checks the four folded values bit-exact against the reference model
   * - R6
     - The kit's model of fakeram_256x128 ORs each write into the old word, so L[0] = 0x1 folded to 0x2 reads back as 0x3.
     - minor
     - The project's plain-write model tb/fakeram_256x128.v is named as the macro's model in the sign-off configuration and used by every simulation.
     - every run of tb/sce_tb.sv and the Icarus simulation, which pass bit-exact on that model
   * - R7
     - With a reset gate on every flip-flop the plan's own terms come to about 61,500 cells, 1.23 times the planned 50,000, and about 9,300 um2 of cells need a core of about 211 um rather than 200 um.
     - serious for the count
     - Only control and state flip-flops have a reset, which saves about 6,500 gates, the estimate is restated near 55,000 cells and 211 um, and the trial synthesis sets LEAF_WIDTH and corrects the planned size if needed.
     - the first synthesis record (runs/synth_first.rst): 62,150 cells at LEAF_WIDTH 8 and 59,902 at 4, so the size is corrected to about 60,000
   * - R8
     - At 200 um the gap between f0 and f1 is 32 um by 43 um (1,390 um2) while A alone is about 1,900 um2 of cells, and A, C and B side by side need about 176 um of a 113 um band.
     - serious
     - A and B sit in the west and east halves of the band on the center line with C and the accumulators directly south, and the stage from the bank to the operand register must close without the reserve edge, which is kept for the wire from A and B to C.
     - the trial placement record (runs/place_trial.rst), with its picture: 172.6 ps of slack from bank to operand register and 114.6 ps from A and B to C

Release 1.1
-----------

The change of release 1.1 (the ROUNDS field, made as a functional ECO on release 1.0's routed database) was reviewed in the same way, against the RTL, the specification and the records of release 1.0, before work on it began.
The fold and evaluation schedule holds for every n once the pair count comes from n and the round.
The plan of the change was then fixed as below.
The re-spin of release 2.0 was reviewed in the same way, against the requirements, the locked limits, the records of releases 1.0 and 1.1, the constraints, the scan and clock-tree scripts and the own checks, and its findings are D1 to D4 below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ROUNDS = 1, then START. A flip-flop that captures n behind a root clock gate never takes it, since both root-gate enables are 0 in idle, where the start is taken; the loader then waits for 1,024 beats while the top sends 4. On cfg_clk, a flip-flop behind an inferred gate loses ROUNDS writes.
     - serious
     - New flip-flops take their clock from an ungated leaf of their domain, with any enable in logic.
     - eco/apply.tcl picks the leaf and its report lists each new flip-flop's clock net; the bench's n = 1 and change-of-n runs (``+test=rounds_all``) on the routed netlist (gatesim) and equiv, both passed in the first ECO sign-off (runs/eco_rounds.rst)
   * - C2
     - The final stage fills every row, so with every start cell locked no new cell can be placed, and removed fillers would fail frozen's placement keep and any cell-count goal.
     - serious
     - The ECO starts from the routed and repaired database before fill (results/11_eco.odb), which is also frozen's start, and fills again after the change.
     - frozen with placement kept and the patch's counts without fill: passed in the first ECO sign-off, cells_moved 0 and cells_resized 0 (runs/eco_rounds.rst)
   * - C3
     - Release 1.0's own ECO stage (flow/eco.tcl) is the input of its final stage, so editing it to mend the route rebuilds release 1.0 with other wires, and the record check judges a database that was never signed off.
     - serious
     - Release 1.0's RTL and scripts stay byte for byte; the scripts of the 1.1 ECO live in eco/.
     - ``make signoff`` of the 1.1 commit, whose release 1.0 sign-off must pass the record check against runs/signoff.csv: passed in release 1.1's release run (record 20 of 20 items), on release 1.0's stages built from an empty build folder (runs/release_1_1.rst)
   * - C4
     - Without a bound on nets_rerouted, frozen cannot show that untouched nets kept their wires, and equiv and rtl prove the netlist against the patched RTL, not that ROUNDS = 9 behaves as release 1.0 cycle by cycle.
     - serious
     - A goal on nets_rerouted, and a lockstep bench of release 1.0's RTL against the patched RTL at ROUNDS = 9.
     - eco/lockstep_tb.sv in CI (``make lockstep``) until the fold, seen to fail on a one-cycle delay of res_valid (``+plant=res_valid``), and since then checks/lockstep against release 1.1's RTL; the goal on nets_rerouted failed in the first ECO sign-off (777 of 503 planned, the emptied nets left out of the plan) and is now planned at 800
   * - C5
     - With untouched wires kept, each detailed route took about 1,500 s and stopped on another D, SE or SI pin of SDFHx1_ASAP7_75t_L whose wire lands on the M2 strap away from the M1 access point, and 373 M1 and M2 spacing markers stood after every first iteration.
     - serious
     - Mend the cause before the first attempt and locate the standing markers; a route of the whole block stays only as a recorded fallback.
     - the ECO's route (eco/route.tcl): no DRT-1231 on any net it holds as special wiring, every other wire unchanged, in all three runs; the corner-spacing markers against held wires of the first two runs are mended in the third by a check of routed against held shapes and further passes, whose sign-off passed drc and routing (runs/eco_rounds.rst), and in release 1.1's release run from the first pass in one call (runs/release_1_1.rst); that route took 4,284 s in the third run and 3,950 s in the release run, more than the whole block's 3,081 s, and one DRT-1231 at an SDFHx1 SI pin stopped a trial form that held nets as fixed wiring
   * - D1
     - The worst SS setup paths run from ld_valid into u_loader/count[2] (+24.6 ps) and u_seq/round[1] (+29.5 ps), and the loader's data registers sit behind a gate whose enable comes from ld_valid, so moving that gate's clock earlier with its registers takes each picosecond off those checks; a branch shortened by buffer stages is about 1.7 times as early at SS as at FF.
     - serious
     - Only registers whose D comes straight from a port go early; the ld_valid and chal_valid cones and the enables of the gates in front of them keep at least +24.6 ps at SS; each group's offset is bounded at SS by sign-off's window and its setup slack.
     - missed, and release 2.0 has no early registers: the trial branch (runs/release_2_0.rst, runs/early_clock_trial.diff) held the gates' clock pins and landed both groups at the mean, with port-fed hold buffers at 2,222 against 2,492, and is not in the flow; make port-groups (flow/port_groups.py) measures the groups after extraction in every make signoff, and in release 2.0's record run read ld_data at -35.7 to +22.8 ps from the mean at SS and -15.3 to +19.4 ps at FF and chal_data at +4.7 to +11.6 and +8.0 to +12.9 ps, all inside the window of 47.05 ps; port-fed hold buffers came to 1,813 against the aim of 255, and the ld_valid cone's gate enable held +3.4 ps at SS in sign-off, under the +24.6 ps that the fix asks
   * - D2
     - The scan stitch traces every scan flip-flop's clock and stops on a tied or open clock net, spares added after the tree fail the scan shift check and the placement check's 0 off a chain, and the scan swap ties every clock gate's SE to scan_en.
     - serious
     - A spare flip-flop is a scan flip-flop with D tied low, clocked from an ungated leaf and stitched into a chain; spare clock gates are left out.
     - stage 5_spares before the stitch (flow/spares.tcl): check_placed 9 of 9 with 6,655 flip-flops and 0 off a chain, its spare check seen to fail on six planted faults, checks/scan_shift with chains of 942, 943 and 55, sign-off's equiv (6,640 registers) and gatesim passed at the tree stage with and without spares, and constrained in its early form; on the routed block with spares in release 2.0's record run, constrained passed 19 of 19, equiv and gatesim passed, check_placed 9 of 9 and checks/scan_shift passed
   * - D3
     - The lock check is the first step of make ci and of every sign-off run, so with release 1.1's bench locked every landing fails until the fold, and releases 1.0 and 1.1 keep release 1.0's bench.
     - serious
     - The fold lands as one commit, and the README records that releases 1.0 and 1.1 stay buildable and were signed off before the bench was locked.
     - commit 13bddcd; .ci/run on clean clones of 03baeb5 and 324e4bf passed with the lock check passing; the README's status says how 1.0 and 1.1 are built and why their sign-off there now fails the lock check
   * - D4
     - Full load had to fall by 2.21 mW, of which the port hold buffers give at most about 0.96 mW, and a 235 ps slew limit would repair every net above about 205 ps, mostly in the datapath.
     - serious
     - The limit is 250 ps; the nets over the repair's target are counted on release 1.1's extraction and their repair priced with the spares and the early branch before the first full run; the specification states the priced aims.
     - the count (39 nets over 220 ps, 13 over 250) and the price (136 buffers, 29 um2, 0.027 mW), release 1.1's power by unit and group with every recovery priced (runs/release_2_0.rst), the aims in the specification, the power check's bars seen to fail on release 1.1, and the fold's full run at 221.4 ps of worst slew; in release 2.0's record run the worst slew was 228.1, 224.7 and 229.0 ps at SS, TT and FF, and without the spares idle power 0.938 mW (aim 1.5), full load 40.714 mW (aim 42.8) and cell area 9,716.3 um2 (aim 9,879.8)

Release 2.1
-----------

The metal-only change of release 2.1 (the START interrupt, made on release 2.0's spare cells) was reviewed in the same way, against the requirements, the register block and the start handshake, the spare table, the post-route ECO stage, release 1.1's ECO flow and records, and the constraints, before work on it began.
The register semantics hold: the core's acknowledge is high at exactly one cfg_clk edge while the request is pending, and ROUNDS is taken with the start, so a write made from the new interrupt cannot race it.
The findings are about how the change is built, routed and timed.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the edits in ECO_EDITS, flow/eco.tcl starts from the route before release 2.0's own ECO stage, runs useful skew, flavour swaps and sizing, and routes every net from its guides, so every mask from M1 to M7 changes, and since ECO_EDITS is in the stage's stamp, the same build overwrites release 2.0's final database.
     - serious
     - The change is made in the eco/ build on release 2.0's routed and repaired database (results/11_eco.odb), which stays as it is, and the base's stages, stamps and ECO_EDITS do not change; a timing step that fails on any miss stands in for the repair stage, and a miss is mended with spares and rewiring only.
     - the base's digest (eco/base_digest.txt, make eco-base), compared before the change is applied; sign-off's frozen check against release 2.0's final database from the same build, with 0 cells added, removed, resized or moved and the base layers kept; the timing step (make eco-timing), which met every mode and corner without a repair (runs/release_2_1.rst)
   * - E2
     - Release 1.1's held-wire route opened 161 held nets over new pins' access points or near new cells and 76 more at corner spacing, which the router does not check against held wiring, and the DRC deck judges 97 of 484 windows a draw, so a corner marker of the change can go unseen.
     - serious
     - nets_rerouted is bounded by the route's own list, the edited nets and each opened held net with its reason, and every window that the change touches is judged by a draw before the release.
     - the route's report (reports/12_route.txt), whose opened nets and reasons runs/release_2_1.rst lists, sign-off's goal on nets_rerouted, and make eco-drc-draws with eco/drc_touched.py, which counts the touched windows judged; sign-off's draws do not reach every touched window, which stays open in signoff/pending with a 'tool:' reason, and make eco-drc-diff, the flow's KLayout deck on all 23 touched windows of both GDS files, stands in for them (runs/release_2_1.rst, Frozen and DRC)
   * - E3
     - Release 2.0's call took 3 h 15 min with its sign-off and own checks, release 1.1's ECO steps other than the route about 75 minutes, and a held-wire pass 7 to 18 minutes whatever its size, so a call like release 1.1's takes about 5 h 40 min.
     - serious
     - The base is built and shown equal to release 2.0's by its digest, not signed off again, and the route reads only the cells and wiring within a bounded region around the routed nets, with a pass limit.
     - the step times of the record run and of the release run, whose call took 12,075 s in all with the change's steps in 18 minutes and its route in 427 s (runs/release_2_1.rst)

The other runs of tb/sce_tb.sv are not tied to one finding.
``+test=axi`` covers the register map and the AXI collisions, ``+test=stall`` covers gaps in the load and back-pressure on the result port, and ``+test=random +seed=N`` runs shards with random data, gaps and stalls.
