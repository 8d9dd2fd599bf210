# surfbird-sce

surfbird-sce is one sumcheck round engine of a zero-knowledge proof accelerator.
It runs the nine rounds of the sumcheck protocol over GF(2^128) for a product of four multilinear tables of 512 elements, sending four values per round and the four folded values at the end.
The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps at SS) with about 60,000 cells and eight fakeram_256x128 banks.

<img src="doc/images/sce_spares.png" width="320" alt="routed block of release 2.0 with its spare cells marked: banks in the four corners, the logic between them, 49 groups of spares on a grid">

The routed block of release 2.0's record run with its spare cells marked (doc/images/sce_spares.png, drawn by flow/spares_image.tcl; runs/release_2_0.rst).
Each factor's two banks stand in one corner and face each other across a 10 um channel that holds the factor's read registers, extrapolator and fold.
Release 1.0's routed block is doc/images/sce_routed.png (runs/release_1_0.rst, commit b6da4d9), and its placed block with the units coloured doc/images/sce_placed.png (runs/place_trial.rst).

## Status

Release 2.0 is commit df87bf8, and it is the release; release 1.1 is commit 0f708d2 and release 1.0 commit b6da4d9.
Release 2.0 is a re-spin with release 1.1's function, the same outline, pins and banks, 711 spare cells and 147 ties, a slew limit of 250 ps and power recovered.
Its release run, `make signoff` in one call on a clean checkout of df87bf8 with an empty build folder, ended in SIGNOFF PASS (sce: 29 passed, record among them; frozen, antenna, rebuilt, levels and faults with nothing to judge), with every own check passing and make exiting 0 after 11,691 s, and `signoff run signoff/sce.toml --release` on the same build ended in SIGNOFF PASS with nothing open (runs/release_2_0.rst, The release run).
Its figures are those of the record run, `make signoff SIGNOFF_FLAGS=--record` on afbb338's stages with the ECO stage of 26ff445, whose flow differs from df87bf8's only in the tree stage's list of stamped files (flow/scan.tcl, added in 59d23e4), and runs/signoff.csv holds them; the release run gave every sign-off figure again but a simulation's run time, and a GDS that KLayout's strmcmp finds equal.
Every figure in this section is that record run's unless it names another.

| target | limit | measured | run |
|---|---|---|---|
| compute cycles per shard | at most 3,220 | 3,179 at n = 9; 27 to 1,633 at n = 1 to 8 | record run, sign-off bench |
| read-to-accumulate latency | at most 8 cycles | 7 on all 511 pairs | record run, checks/latency |
| cells | about 50,000 planned, 100,000 ceiling | 60,537 synthesized; 67,061 placed and routed in the design and 858 spares and ties | record run |
| cell area without the spares | at most 9,879.8 um2 (release 1.1) | 9,716.3 um2, and 86.9 um2 of spares | record run |
| outline | square at 46% starting utilization | 211.68 um die, 46.04% at floorplan, 49.3% routed (sign-off) | record run |
| setup, routed, func | no violation at SS, TT, FF | +3.4, +119.2, +179.5 ps, TNS 0 | record run |
| setup, routed, shift | no violation | +870.9, +892.1, +903.7 ps | record run |
| hold, routed, func and shift | no violation at SS, TT, FF | +8.0, +7.1, +4.4 ps, TNS 0 | record run |
| router and DRC | none | 0 router; 0 DRC on 97 of 484 windows in sign-off's draw, and on 303 of 484 (62.6%) over it and 16 seeded draws of the same layout | record run |
| LVS | clean | pass (metal traced to every pin, banks as black boxes) | record run |
| signal slew | at most 250 ps | 228.1, 224.7, 229.0 ps at SS, TT, FF | record run, sign-off electrical |
| clock slew | at most 250 ps; clock pins at most 60 ps at TT | 75.9 ps at SS on 8,669 tree pins (checks/clock_slew); 42.5 ps at the clock pins at TT | record run |
| port skew | at most 5% of the period (47.05 ps for core_clk, 94.1 ps for cfg_clk) | core_clk 39.7, 22.5, 19.4 ps at SS, TT, FF; cfg_clk 5.0 ps at SS | record run |
| idle power | at most 15% of full load; at most 1.5 mW without spares | 2.38%; 0.938 mW without spares (0.972 mW with them) | record run, checks/power on the routed netlist with SPEF |
| full-load power | at most 42.8 mW without spares | 40.714 mW (40.747 mW with them; banks 24.09 mW) | record run, checks/power |
| SLVT share | at most 25% | 0.10% (67 of 67,919 cells) | record run, checks/slvt_share.tcl |
| static IR drop | at most 2% per rail | 0.97% on VDD, 0.42% on VSS (6.8 and 3.0 mV) | record run, sign-off ir |
| power on the workload at TT | none | 71.9 mW, banks included | record run, sign-off power |
| hold buffers fed from input ports | at most 255 (a tenth of release 1.0's 2,550) | 1,813 of 2,073, missed | record run, make hold-buffers |
| scan chains | every flip-flop shifts | 8 chains (942, six of 943, 55) pass | record run, checks/scan_shift on the routed netlist |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | record run, sign-off mutants |
| coverage | 90% of lines and branches | 100% | record run, sign-off coverage |
| pins and abstract | release 1.1's | SAME: 641 pins, order on every edge, 8 banks, die; the abstract byte for byte release 1.1's | record run, flow/compare_pins.py |

runs/release_2_0.rst compares release 1.1 with release 2.0 figure by figure and says why each worse figure got worse: func setup at SS (+24.6 to +3.4 ps) from the ld_valid path into the loader gate's enable, port skew at SS (32.8 to 39.7 ps) and shift setup from the control registers' ungated branch, which sits about 30 ps before the mean at SS, and the clock-pin slew (31.7 to 42.5 ps) from the datapath leaves sized down to BUFx4, which saved 2 mW of clock power.

Closed: the specification and interface (doc/), the reference model, the RTL, the testbench, the constraints of both modes, the flow from synthesis to GDS with its post-route ECO stage, the hand-off views with their reading (74 checks passed in the record run), the integration notes (doc/integration.rst, now for release 2.0), the own checks, sign-off, releases 1.0, 1.1 and 2.0, release 1.1's fold into the RTL, bench and model, and release 2.0's pins from release 1.0's table, slew limit, spare cells (doc/spares.rst), power aims, record run and release run.

Open in release 2.0, none of which fails a check:
the aim of at most 255 port-fed hold buffers, missed at 1,813, since no input port register is clocked early: with the budgets' minimum input delay of 0 at the mean, the derate alone takes more hold than the window lets the clock give back, and the trials are in runs/release_2_0.rst;
the ld_valid cone's gate enable (u_loader/_1132_/ENA) holds +3.4 ps at SS, under release 1.1's +24.6 ps that fault D1 of the design review asks to keep, and the ECO stage's useful skew takes only registers;
the ungated core_clk tree's thirteen BUFx12 latency stages are not sized down (about 0.26 mW);
the DRC deck judges a sample of windows in each draw, and sign-off's draw and 16 seeded draws together judged 303 of the 484 windows (62.6%), the last six adding 1 to 9 new windows each, and the windows never drawn lie mostly in the corners, where the banks stand, and near the edges;
hold is thin on a few paths (+4.4 ps at FF into a bank's write data, +7.1 ps at TT on a scan input);
the IR drop's rise from 0.90% to 0.97% is not traced;
the lockstep bench starts both releases from one power-up state and leaves scan undriven.

Release 1.1's change is folded into rtl/, tb/ and model/, where it was a patch applied to a copy (eco/rounds.patch at 0f708d2), and the ID register keeps release 1.1's value (0x5CE00101).
tb/sce_tb.sv, tb/fakeram_256x128.v and tests/cases/ are release 1.1's bench, the bank's plain-write model and the bench's cases, and they are locked, so the bench is not edited; a weakness found in it goes into tb/pending, which has no row, since the one mutant that survives is argued to be equivalent (runs/release_2_0.rst).
ref/release_1_1/ holds a generated copy of release 1.1's RTL (ref/generate.sh), against which the lockstep bench (checks/lockstep) runs rtl/ through the workload and at every n, comparing every output in every cycle, and ref/release_1_0/ holds release 1.0's model for the model's tests.
The pins come from flow/pins.csv, a table generated from release 1.0's routed database (flow/pins_table.tcl), and flow/compare_pins.py compares a database or an abstract with it.

Releases 1.0 and 1.1 are built at their own commits: `make signoff` on a clean checkout of b6da4d9 builds and signs off release 1.0, and on one of 0f708d2 it builds release 1.0 and then release 1.1's ECO on release 1.0's routed database (`make eco-signoff` alone, on a build that holds release 1.0's).
Their sign-off there now fails the lock check on the bench alone, because both commits hold release 1.0's bench at tb/sce_tb.sv and were signed off before release 1.1's bench was locked.
Release 1.1's release run ended in SIGNOFF PASS for both configurations (sce: 29 passed; sce_eco: 30 passed) and `signoff run signoff/sce_eco.toml --release` passed (runs/release_1_1.rst); release 1.0's release run ended in SIGNOFF PASS and its `--release` run too (runs/release_1_0.rst).
Release 1.1's open items, none of which fails a check, are listed in runs/release_1_1.rst, and release 1.0's in runs/release_1_0.rst.

The flow's own shift timing leaves the registers behind the root clock gates untimed (OpenSTA passes no edge through a clock gate whose test enable is 1), where sign-off times them.
The stages before routing read the constraints before they estimate parasitics, so their port budgets rest on clock arrivals measured without wires.
A change that the ECO stage cannot make by flavour swaps alone routes the whole block again from its guides (2,617 s in the release run), since routes that kept the untouched wires stopped on DRT-1231.
Timing and power at the banks rest on their typical-only view, which sign-off derates and notes as an estimate.
The SDC's slew limit of 250 ps holds the clock tree as well, so checks/clock_slew reads the slew at every pin of both trees in each mode at SS, TT and FF on the final layout, and `make signoff` fails where one is over; sign-off's clocks check holds the clock pins to 60 ps at TT.
The own checks need Icarus Verilog 13 or later, which PATH gives, and refuse the older one in /usr/bin; they were run only with the Verilator 5.046 on PATH, not with the older one in /usr/bin.

## Use

`make ci` is the test command.
It runs `signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants`, the flow through legal placement, `signoff run --early` on the placed database, flow/check_placed.tcl, the pins of the placed database against flow/pins.csv, the model's tests (`python3 -m pytest -q model`), and the lockstep bench of release 1.1's RTL against rtl/ (`make lockstep`), then once with a planted one-cycle difference, which must fail (`make lockstep-plant`).
`make` builds the final database and gathers the hand-off views (GDS, LEF, Liberty and SPEF per corner, the netlist, and the SDC of each mode, as written and resolved at each corner) in build/flow/handoff/, reads each once with the tool that the top uses on it, and records what was read in build/flow/handoff/read_views.txt. Each stage is redone only when the content of its inputs changes.
`make signoff` rebuilds everything from a clean checkout, runs the whole sign-off and the own checks (scan shift, four-state outputs, latency, idle power ratio and the power aims, clock-tree slew, SLVT share, placement targets and spares, pins and banks against flow/pins.csv, the lockstep bench), writes the reports of the estimates against the extraction (`make correlation`), of the hold buffers by cause (`make hold-buffers`) and of the input port registers' clock offsets and slacks (`make port-groups`, reports/port_groups.txt), draws the routed block with the spare cells marked (reports/final_spares.png), and fails if any of them does.
The post-route ECO stage (flow/eco.tcl) runs on every build: it times the routed database from its extraction, one corner a session, mends a setup, hold, slew or capacitance miss, first by flavours of cells, which leave the wires alone, then by useful skew (a buffer in front of the clock pin of a register that misses setup, where the paths that it launches and the hold at its inputs have room, and which is no reference of the port budgets), by buffers and sizes, and a route of the whole block from its guides, and passes the database through unchanged when nothing misses.
`make drc-draws` runs further seeded draws of sign-off's DRC and counts the share of the die's windows that the draws judged (flow/drc_windows.py).
A function or metal-only change goes through the same stage, with its edits listed in ECO_EDITS.
In release 2.0's release run, on eight threads from an empty build folder, synthesis to detailed route took 68 min (detailed route 46 min, 30.0 GB), the ECO stage 55 min (its route of the whole block 44 min, 30.0 GB), and the final stage, views and their reading, reports and the sign-off command 47 min (the sign-off command 22 min); the own checks then took 24 min, 195 min in all. A detailed route needs 30 GB, so two routes, or a route beside a sign-off, do not fit a machine of 47 GB.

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
| runs/ | the table of runs and a record of each run that decided something, release_2_0.rst for the re-spin |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
It also uses OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with pytest.
.ci/run installs pytest and the Python virtual environment from Debian's packages.
