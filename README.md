# surfbird-sce

surfbird-sce is one sumcheck round engine of a zero-knowledge proof accelerator.
It runs the nine rounds of the sumcheck protocol over GF(2^128) for a product of four multilinear tables of 512 elements, sending four values per round and the four folded values at the end.
The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps at SS) with about 60,000 cells and eight fakeram_256x128 banks.

<img src="doc/images/sce_routed.png" width="320" alt="routed block: banks in the four corners, the multipliers in the band between them">

The routed block of release 1.0 (runs/release_1_0.rst, commit b6da4d9); the release run drew the same picture, byte for byte, as the third full pass's last run.
Each factor's two banks stand in one corner and face each other across a 10 um channel that holds the factor's read registers, extrapolator and fold.
The placed block with its units coloured is doc/images/sce_placed.png (runs/place_trial.rst).

## Status

Release 1.1 is commit 0f708d2, and it is the release; release 1.0 is commit b6da4d9.
Main is on its way to release 2.0, a re-spin of the block with release 1.1's function, the same outline, pins and banks, spare cells, a slew limit, input hold fixed at the clock and power recovered.
No layout of main has been signed off yet, so every figure in this section is release 1.1's, from its release run at 0f708d2 (runs/release_1_1.rst), or release 1.0's, from its release run at b6da4d9 (runs/release_1_0.rst), except those of the re-spin's runs, which name their commit.

Release 1.1's change is now folded into rtl/, tb/ and model/, where it was a patch applied to a copy (eco/rounds.patch at 0f708d2), and the ID register keeps release 1.1's value (0x5CE00101).
tb/sce_tb.sv, tb/fakeram_256x128.v and tests/cases/ are release 1.1's bench, the bank's plain-write model and the bench's cases, and they are locked, so the bench is not edited; a weakness found in it goes into tb/pending, which has no row, since the one mutant that survives is argued to be equivalent (runs/release_2_0.rst).
ref/release_1_1/ holds a generated copy of release 1.1's RTL (ref/generate.sh), against which the lockstep bench (checks/lockstep) runs rtl/ through the workload and at every n, comparing every output in every cycle, and ref/release_1_0/ holds release 1.0's model for the model's tests.
The pins come from flow/pins.csv, a table generated from release 1.0's routed database (flow/pins_table.tcl), and flow/compare_pins.py compares a database or an abstract with it.

Toward release 2.0, main also holds, each run through global route in the development build (runs/release_2_0.rst):
a slew limit of 250 ps in both modes' SDC, repaired at global route on the global-route estimate, with checks/clock_slew reading every clock-tree pin of the final layout;
the load and challenge data masked behind their ports while they cannot be taken, with hold repair kept behind the masks, since release 1.1 spent 1.03 of its 2.15 mW idle power on the hold buffers of those inputs;
711 spare cells and 147 ties in stage 5_spares (doc/spares.rst), counted apart in the flow's figures and the power check;
a clock tree without dummy loads and with its leaf buffers sized down, which cut the clock group at the tree stage from 5.63 to 3.65 mW;
and the power check's bars at the specification's aims (idle at most 1.5 mW, full load at most 42.8 mW, spares left out), with a goal on cell area in sce.toml.
A full `make signoff` of the fold with the pins and the slew limit alone (9da201a's stages) passed every sign-off check but record, which still holds release 1.0's figures, and every own check, with the worst slew at 221.4 ps and idle power at 1.970 mW (runs/release_2_0.rst); the full run of afbb338 with --record lost its detailed route to the out-of-memory killer and gave no verdict.
Still open for release 2.0: the early clock of the input port registers, which trials have not brought ahead of the mean with the gates' clock pins held, the ld_valid cone's setup margin (+9.9 ps at SS after the fold's route, against release 1.1's +24.6 ps), the ungated tree's latency stages, the full run with --record and the release run.

Releases 1.0 and 1.1 are built at their own commits: `make signoff` on a clean checkout of b6da4d9 builds and signs off release 1.0, and on one of 0f708d2 it builds release 1.0 and then release 1.1's ECO on release 1.0's routed database (`make eco-signoff` alone, on a build that holds release 1.0's).
Their sign-off there now fails the lock check on the bench alone, because both commits hold release 1.0's bench at tb/sce_tb.sv and were signed off before release 1.1's bench was locked.

In release 1.1's release run, `make signoff` ended in SIGNOFF PASS for both configurations (sce: 29 passed; sce_eco: 30 passed, record included), with every own check passing and make exiting 0, and `signoff run signoff/sce_eco.toml --release` on the same build ended in SIGNOFF PASS.
Release 1.1 adds the ROUNDS register (offset 0x18), which sets a shard of 2^n rows for n from 1 to 9 (reset value 9, at which the block behaves as release 1.0 cycle by cycle), as a functional ECO on release 1.0's routed database (runs/eco_rounds.rst, runs/release_1_1.rst).
Its sign-off: frozen passed with 0 start cells moved or resized, 336 cells added, 154 removed and 869 nets rerouted (goal at most 877); equiv and rtl prove the routed netlist against the patched RTL, and a lockstep bench ran release 1.0's RTL against the patched RTL at n = 9 through the workload, every output compared in every cycle; func setup +24.6, +142.9, +198.8 ps and hold +6.5, +9.9, +4.7 ps at SS, TT, FF; drc 0 and router rules 0; idle power 4.91%, SLVT 0.30%.
Seeded DRC draws on the same layout judged 109 of the 128 windows that the ECO changed, all clean.
Every worse figure of release 1.1 against 1.0 is traced to its path in runs/release_1_1.rst (FF setup -0.8 ps at the loader's clock gate enable, whose net the patch changed; FF hold -0.1 ps and port skew +0.1 ps from the capture clock).

Open for release 1.1, none of which fails a check:
the call of `make signoff` whose verdicts count found release 1.0's stages built by a first call on 7cd271b, which stopped at the ECO's first step on a missing folder (mended in 0f708d2, which changes no stage), so no single call has gone from an empty build folder to the end;
the ECO's route of 723 nets took 3,950 s in five passes, more than release 1.0's route of the whole block, so item 6's aim on cost is met by its first pass (459 s) alone;
19 of the 128 windows that the ECO changed were judged by no DRC draw;
the coupling on the clock trunk behind FF hold and the +1.7 ps at one loader register's clock are not traced further.

For release 1.0, `make signoff` on a clean checkout of b6da4d9, with an empty build folder, ended in SIGNOFF PASS (29 checks passed, among them the record check against runs/signoff.csv; 5 with nothing to judge), with every own check passing and make exiting 0, and `signoff run signoff/sce.toml --release` on the same build ended in SIGNOFF PASS as well, with nothing open.
Its record is runs/release_1_0.rst, and the figures below come from that run.
The release run rebuilt the design of the third full pass's last run (commit 94a817a, runs/full_third.rst): the same synthesized netlist, every stage report the same but for run times, and a GDS that KLayout's strmcmp finds equal, so the figures equal that pass's.
Release 1.0's RTL is that of commit 89af292 with the bank assertion moved into sce at 03e55dc, which synthesis removes, and the outline (211.68 um square) is a locked limit.
This is a single flat level, so there is no flat timing across a hierarchy to check.

| target | limit | measured | run |
|---|---|---|---|
| compute cycles per shard | at most 3,220 | 3,179 | release run, sign-off bench `+test=workload` |
| read-to-accumulate latency | at most 8 cycles | 7 on all 511 pairs | release run, checks/latency |
| cells | about 50,000 planned, 100,000 ceiling | 59,895 synthesized, 67,446 placed and routed | release run |
| outline | square at 46% starting utilization | 211.68 um die, 45.90% at floorplan, 49.5% routed (sign-off) | release run |
| setup, routed, func | no violation at SS, TT, FF | +23.8, +140.7, +199.6 ps, TNS 0 | release run |
| setup, routed, shift | no violation | +893.0, +907.7, +915.1 ps | release run |
| hold, routed, func | no violation at SS, TT, FF | +6.1, +9.7, +4.8 ps, TNS 0 | release run |
| hold, routed, shift | no violation at SS, TT, FF | +6.1, +9.7, +4.8 ps (the same paths as func), TNS 0 | release run |
| router and DRC | none | 0 router; 0 DRC on 97 of 484 windows in sign-off's draw, and on 349 of 484 (72.1%) over it and 24 seeded draws of the same layout | release run |
| LVS | clean | pass (metal traced to every pin, banks as black boxes) | release run |
| signal slew | at most 320 ps (Liberty) | 282.6, 276.3, 289.1 ps at SS, TT, FF | release run, sign-off electrical |
| clock-pin slew at TT | at most 60 ps | 31.7 ps | release run |
| port skew | at most 5% of the period (47.05 ps for core_clk, 94.1 ps for cfg_clk) | core_clk 32.6, 34.8, 36.3 ps at SS, TT, FF; cfg_clk 6.4 ps at SS | release run |
| idle power ratio at TT | at most 15% | 4.88% (2.13 mW idle, 43.7 mW full load, standard cells; banks 1.03 and 24.05 mW) | release run, checks/power on the routed netlist with SPEF |
| SLVT share | at most 25% | 0.28% (192 of 67,446 cells) | release run, checks/slvt_share.tcl on the final database |
| static IR drop | at most 2% per rail | 0.90% on VDD, 0.40% on VSS (6.3 and 2.8 mV) | release run, sign-off ir |
| power on the workload at TT | none | 74.1 mW, banks included | release run, sign-off power |
| scan chains | every flip-flop shifts | 8 chains (7 of 939, 1 of 47) pass | release run, checks/scan_shift on the routed netlist |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the 20th proved equivalent) | release run, sign-off mutants |
| coverage | 90% of lines and branches | 100% | release run, sign-off coverage |

Closed: the specification and interface (doc/), the reference model, the RTL, the testbench, the constraints of both modes, the flow from synthesis to GDS with its post-route ECO stage, the hand-off views with their reading (74 checks passed in the release run), the integration notes (doc/integration.rst), the own checks, sign-off, release 1.0, release 1.1 with its ECO flow (eco/) and its release run (open items of release 1.1 above), and release 1.1's fold into the RTL, bench and model.
Open for release 2.0: the early clock of the input port registers, the ungated tree's latency stages, the re-spin's full run with --record and its release run.
The third pass fixed the second pass's weak points at their cause (runs/closure_trials.rst, runs/full_third.rst).
The chains are stitched again by clock leaf after the tree, which took the hold buffers from 9,796 to 2,826 (714 to 206 um2).
The clock wire model is fitted to the extraction, and repair after global route reads the placement estimate, whose register clocks came within 10 ps of the extraction at every corner (the second pass's global-route estimate: 68 ps at SS).
cfg_clk's registers are now within 4 ps of core_clk's (-0.4, +3.6 and +2.1 ps at SS, TT and FF, against 47.6, 35.8 and 24.7 ps behind in the second pass), and the clock buffers are LVT, so the bank branch scales with the register tree and the fold gate delay is gone.
The ECO stage mends setup, hold, slew and capacitance from the extraction, each corner in a session of its own, and reads the extraction before the constraints as sign-off does, so that its figures equal sign-off's.
The bank assertion is judged once a core reset has acted, and the bench now also runs from a random start.
Every bench connects sce by name, which took the duplicates tool from 51 to 46 pairs; the signal declarations stay in each bench.
The power check gives the banks' read data its activity from the workload.

Open, none of which fails a check:
hold is thin on a few paths (+4.8 ps at FF on an input from ld_data, +6.1 ps at SS on a scan input);
2,550 of the hold buffers sit on data inputs fed from the input ports (2,522 on core_clk, 28 on cfg_clk), whose minimum input delay is 0 ps at the mean clock arrival;
the stages before routing read the constraints before they estimate parasitics, so their port budgets rest on clock arrivals measured without wires (on 9_grt.odb at FF, input-fed hold read 5.6 ps better than with the estimate read first);
a change that the ECO stage cannot make by flavour swaps alone routes the whole block again from its guides (3,081 s in the release run), since routes that kept the untouched wires stopped on DRT-1231, and that route moves the slew of long nets by up to 31 ps, which the repair's 30 ps margin covers only as far as the runs seen;
the flow's own shift timing leaves the registers behind the root clock gates untimed (OpenSTA passes no edge through a clock gate whose test enable is 1), where sign-off times them;
port skew of core_clk is 36.3 of 47.05 ps at FF, at the loader's port registers;
the DRC deck judges a sample of windows in each draw, and the draws favour the logic between the banks: sign-off's draw and 24 seeded draws together judged 349 of the 484 windows (72.1%), the last ten adding 0 to 9 new windows each, and the windows never drawn lie mostly in the corners, where the banks stand, and along the West and East edges (runs/release_1_0.rst);
timing and power at the banks rest on their typical-only view, which sign-off derates and notes as an estimate.
Since 9da201a the SDC's slew limit of 250 ps holds the clock tree as well, so checks/clock_slew reads the slew at every pin of both trees in each mode at SS, TT and FF on the final layout, and `make signoff` fails where one is over (on release 1.1's layout: 9,952 pins, worst 84.9 ps at SS); sign-off's clocks check holds the clock pins to 60 ps at TT.
The own checks need Icarus Verilog 13 or later, which PATH gives, and refuse the older one in /usr/bin; they were run only with the Verilator 5.046 on PATH, not with the older one in /usr/bin.

## Use

`make ci` is the test command.
It runs `signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants`, the flow through legal placement, `signoff run --early` on the placed database, flow/check_placed.tcl, the pins of the placed database against flow/pins.csv, the model's tests (`python3 -m pytest -q model`), and the lockstep bench of release 1.1's RTL against rtl/ (`make lockstep`), then once with a planted one-cycle difference, which must fail (`make lockstep-plant`).
`make` builds the final database and gathers the hand-off views (GDS, LEF, Liberty and SPEF per corner, the netlist, and the SDC of each mode, as written and resolved at each corner) in build/flow/handoff/, reads each once with the tool that the top uses on it, and records what was read in build/flow/handoff/read_views.txt. Each stage is redone only when the content of its inputs changes.
`make signoff` rebuilds everything from a clean checkout, runs the whole sign-off and the own checks (scan shift, four-state outputs, latency, idle power ratio and the power aims, clock-tree slew, SLVT share, placement targets and spares, pins and banks against flow/pins.csv, the lockstep bench), writes the reports of the estimates against the extraction (`make correlation`), of the hold buffers by cause (`make hold-buffers`) and of the input port registers' clock offsets and slacks (`make port-groups`, reports/port_groups.txt), draws the routed block with the spare cells marked (reports/final_spares.png), and fails if any of them does.
The post-route ECO stage (flow/eco.tcl) runs on every build: it times the routed database from its extraction, one corner a session, mends a setup, hold, slew or capacitance miss, first by flavours of cells, which leave the wires alone, then by useful skew (a buffer in front of the clock pin of a register that misses setup, where the paths that it launches and the hold at its inputs have room, and which is no reference of the port budgets), by buffers and sizes, and a route of the whole block from its guides, and passes the database through unchanged when nothing misses.
`make drc-draws` runs further seeded draws of sign-off's DRC and counts the share of the die's windows that the draws judged (flow/drc_windows.py).
A function or metal-only change goes through the same stage, with its edits listed in ECO_EDITS.
In the release run, on eight threads from an empty build folder, synthesis to detailed route took 77 min (detailed route 46 min), the ECO stage 59 min (its route of the whole block 51 min), and the final stage, views and their reading, reports and the sign-off command 61 min (the sign-off command 25 min); the own checks then took 19 min.

The functional ECO flow of release 1.1 (eco/eco.mk) stays for the next change: `make eco-signoff ECO_PATCH=P ECO_CONFIG=C` applies the patch P to a copy of the sources in build/eco/src, synthesizes it, proves the patch of the routed netlist against it register by register, places the new cells on the routed and repaired database before fill (ECO_START, results/11_eco.odb by default), routes the changed nets with every other wire held, runs the base's own stage 11, final stage and views in build/eco/flow, and signs that off with the configuration C, whose [frozen] table eco/frozen.py writes from the patch.
It stops when the ECO's build fails, so that no sign-off judges an older database, and `ECO_ROUTE_RESUME=N` starts a route that stopped at its pass limit again at pass N.
`make eco-drc-draws` counts how many of the windows that the ECO changed seeded DRC draws judged (eco/drc_touched.py), and `make eco-compare-timing ECO_COMPARE_BASE=F` lists the slack at every endpoint and the clock arrival at every sink that moved between the base's sign-off folder F and the ECO's (eco/compare_timing.py).
The flow has been run once, for release 1.1, and no change is pending for it.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the testbench and the plain-write model of fakeram_256x128 |
| model/ | the bit-exact reference model, its tests and the generator of tests/cases/ |
| constraints/ | the SDC of the func and shift modes |
| flow/ | ORFS synthesis settings and the own Tcl stages to GDS |
| checks/ | the project's own checks, the lockstep bench among them |
| signoff/ | the sign-off configuration and the locked limits (a pending list only while something is open) |
| eco/ | the functional ECO flow on a routed database, as used for release 1.1 |
| ref/ | generated copies of release 1.1's RTL and release 1.0's model, the references of the lockstep bench and the model's tests |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something, release_2_0.rst for the re-spin in progress |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
It also uses OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with pytest.
.ci/run installs pytest and the Python virtual environment from Debian's packages.
