# surfbird-sce

surfbird-sce is one sumcheck round engine of a zero-knowledge proof accelerator.
It runs the nine rounds of the sumcheck protocol over GF(2^128) for a product of four multilinear tables of 512 elements, sending four values per round and the four folded values at the end.
The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps at SS) with about 60,000 cells and eight fakeram_256x128 banks.

<img src="doc/images/sce_2_2_region.png" width="320" alt="the South middle of release 2.2: the 26 rerouted nets highlighted, the used spares between them">

The region of release 2.2's change in its record run, with the 26 nets that its route rerouted highlighted and the 32 spares that releases 2.1 and 2.2 use marked (doc/images/sce_2_2_region.png, drawn by eco/image.tcl; the whole die is doc/images/sce_2_2.png; runs/release_2_2.rst). Release 2.1's region is doc/images/sce_2_1_region.png.
Release 2.0's routed block with its spare cells marked is doc/images/sce_spares.png (runs/release_2_0.rst).
Each factor's two banks stand in one corner and face each other across a 10 um channel that holds the factor's read registers, extrapolator and fold.
Release 1.0's routed block is doc/images/sce_routed.png (runs/release_1_0.rst, commit b6da4d9), and its placed block with the units coloured doc/images/sce_placed.png (runs/place_trial.rst).

## Status

Release 2.2 is signed off by its record run (the sign-off configuration and the own checks of commit b34b431, with flow/check_placed.tcl of the commit after it), and it is the release.
It mends two faults of release 2.1 in the metal layers of release 2.1's layout, on the spares that release 2.1 left: STATUS.CORE_RESET now comes from the same core_clk edge as PHASE and ROUND, and the shift constraints time scan_en instead of holding it at 1, which had left every register behind a clock gate without a clock in the shift mode.
Nine logic spares are rewired (an inverter for the read data, and a chain of eight ahead of the scan_en tree for the hold that scan_en's budget asks once it is timed), with no cell added, removed, moved or resized; the ID still reads 0x5CE00102.
rtl/, tb/, model/ and constraints/ are release 2.0's, and the changes are eco/start_irq.patch and eco/status_scan.patch, applied in turn by make to a copy, with their sign-off configuration (signoff/sce_eco.toml).
Its record run, `make signoff SIGNOFF_FLAGS=--record` on b34b431 in a build folder that had built release 2.0's layout from empty (matching eco/base_digest.txt) and release 2.1's change (matching eco/release_2_1_digest.txt), made the change, passed its timing step in both modes at SS, TT and FF with every register clocked, read its hand-off views (74 checks passed) and ended in SIGNOFF PASS (sce_eco: 28 passed, frozen 7 of 7 and goals 9 of 9 among them; lock, antenna, rebuilt, levels, faults and record with nothing to judge) after 2,358 s of sign-off. Its own checks passed but for the placement check's scan-chain item, which did not trace scan_en through the delay chain; flow/check_placed.tcl, mended to trace it, then passed all 9 items on the same database (runs/release_2_2.rst). runs/signoff.csv holds its figures.
No release run, `make signoff` in one call on a clean checkout with an empty build folder, has been made of release 2.2.
Release 2.1 is commit e3cba15 (runs/release_2_1.rst), release 2.0 commit df87bf8, release 1.1 commit 0f708d2 and release 1.0 commit b6da4d9.

Release 2.2 changes these figures of release 2.1 (record runs of both, sign-off unless named; runs/release_2_2.rst):

| figure | release 2.1 | release 2.2 |
|---|---|---|
| func setup at SS, TT, FF | +3.5, +117.3, +179.4 ps | +3.5, +117.3, +179.4 ps |
| func hold at SS, TT, FF | +8.0, +7.2, +4.4 ps | +8.0, +7.2, +4.4 ps |
| frozen against release 2.0 | 0 cells added, removed, resized or moved; 50 nets rerouted, goal at most 52 | 0 cells added, removed, resized or moved; 71 nets rerouted, goal at most 78 |
| workload power; idle and full load without the spares (checks/power) | 71.95 mW; 0.941, 40.722 mW | 71.95 mW; 0.941, 40.722 mW |
| clock-pin slew at TT, IR drop on VDD | 43.9 ps, 0.97% | 44.1 ps, 0.97% |
| shift setup at SS | +870.8 ps | +870.8 ps |
| shift hold at SS, TT, FF | timed with scan_en at 1, every gated register unclocked | +8.0, +7.2, +4.4 ps, with every register clocked |
| scan_en hold and setup in shift, worst at SS | not timed | +458.8 ps and +3,970.0 ps |
| registers without a clock arrival in shift (eco/unclocked.tcl) | 6,485 of 6,663 (on release 2.0's layout) | 0 of 6,663 |
| spares used | 23 | 32 (9 more) |
| nets rerouted by the change's route | 52 | 26 more |
| masks that differ from release 2.0 (make eco-layers) | M1 to M4, V1 to V3 | M1 to M5, V1 to V4 (M5 and V4 for the scan_en port net) |

Release 2.1's release run, `make signoff` in one call on a clean checkout of e3cba15 with an empty build folder, built release 2.0's layout, matched its committed digest, made the change and ended in SIGNOFF PASS (sce_eco: 30 passed) with every own check passing after 12,075 s, and `signoff run signoff/sce_eco.toml --release` on the same build ended in SIGNOFF PASS (runs/release_2_1.rst, The release run).

Release 2.1 changes these figures of release 2.0 (record runs of both, sign-off unless named):

| figure | release 2.0 | release 2.1 |
|---|---|---|
| func setup at SS, TT, FF | +3.4, +119.2, +179.5 ps | +3.5, +117.3, +179.4 ps (the port budgets' reference register moved; runs/release_2_1.rst) |
| hold at SS, TT, FF | +8.0, +7.1, +4.4 ps | +8.0, +7.2, +4.4 ps |
| shift setup at SS | +870.9 ps | +870.8 ps |
| cells by Liberty, design and spares | 9,803.1 um2 | 9,803.1 um2, 23 spares now design cells |
| idle and full load without the spares (checks/power) | 0.938, 40.714 mW | 0.941, 40.722 mW |
| workload power | 71.94 mW | 71.95 mW |
| clock-pin slew at TT | 42.5 ps | 43.9 ps |
| frozen | - | 0 cells added, removed, resized or moved; 50 nets rerouted, goal at most 52 |
| DRC windows touched by the change | - | 10 of 23 judged clean by sign-off's draw and 12 seeded draws; all 23 by make eco-drc-diff, 0 new markers (the rest open, signoff/pending) |

Release 2.0's release run, `make signoff` in one call on a clean checkout of df87bf8 with an empty build folder, ended in SIGNOFF PASS (sce: 29 passed, record among them; frozen, antenna, rebuilt, levels and faults with nothing to judge), with every own check passing and make exiting 0 after 11,691 s, and `signoff run signoff/sce.toml --release` on the same build ended in SIGNOFF PASS with nothing open (runs/release_2_0.rst, The release run).
Its figures are those of the record run, `make signoff SIGNOFF_FLAGS=--record` on afbb338's stages with the ECO stage of 26ff445, whose flow differs from df87bf8's only in the tree stage's list of stamped files (flow/scan.tcl, added in 59d23e4); the release run gave every sign-off figure again but a simulation's run time, and a GDS that KLayout's strmcmp finds equal.
The table below is release 2.0's record run unless a row names another.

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

Closed: the specification and interface (doc/), the reference model, the RTL, the testbench, the constraints of both modes, the flow from synthesis to GDS with its post-route ECO stage, the hand-off views with their reading (74 checks passed in the record run), the integration notes (doc/integration.rst, for releases 2.0, 2.1 and 2.2), the own checks, sign-off, releases 1.0, 1.1 and 2.0, release 1.1's fold into the RTL, bench and model, release 2.0's pins from release 1.0's table, slew limit, spare cells, power aims, record run and release run, release 2.1's change, bench and model patch, lockstep against release 2.0, metal-only flow, record run and release run, and release 2.2's change, bench and constraints patch, second metal-only step and record run.

Open in release 2.2: no release run in one call from an empty build folder has been made (the record run built in the same folder from the base on, in the calls that runs/release_2_2.rst lists); the route's second pass stopped on ORD-2008 in global routing, whose cause was not traced, so two held nets are opened from the first pass instead (eco/status_scan_opened.txt); the ID does not tell release 2.2 from release 2.1; the scan_en chain delays scan_en by about 0.56 ns at SS where 0.11 ns would do; the masks that release 2.2 changes against release 2.1 have not been measured (make eco-layers compares with release 2.0's GDS); the DRC windows that release 2.2 touches are judged only as far as sign-off's own draw reaches them (its DRC passed with 0 violations), and make eco-drc-diff on them (ECO_DRC_STEPS=13) had not ended when this was written; the bench does not judge STATUS reads between edges 3 and 6 of a core reset outside the two cases that hold the core's state known, nor IRQ_STATUS.START on a start taken twice around a core reset, and its second reset_core run repeats the first run's stimulus; sign-off's mutants do not reach the STATUS logic.

Open in release 2.1: 13 of the 23 DRC windows that the change touches have not been judged by a draw of sign-off's DRC, since its draws seldom reach the windows by the South edge and it cannot name one, which signoff/pending lists with a 'tool:' reason, and make eco-drc-diff, the flow's KLayout deck on all 23 windows of release 2.0's GDS and the changed block's, stands in (0 new markers); sign-off's mutants do not reach the new logic, and one hand-made mutant there (START raised on the acknowledge alone) survives, argued unreachable; of four survivors of sign-off's mutants drawn with --seed 3 in release 2.0's fold and sequencer, two are argued equivalent and two were not analysed (runs/release_2_1.rst).

Open in release 2.0, none of which fails a check, and none of which release 2.1 changes:
the aim of at most 255 port-fed hold buffers, missed at 1,813, since no input port register is clocked early: with the budgets' minimum input delay of 0 at the mean, the derate alone takes more hold than the window lets the clock give back, and the trials are in runs/release_2_0.rst;
the ld_valid cone's gate enable (u_loader/_1132_/ENA) holds +3.4 ps at SS, under release 1.1's +24.6 ps that fault D1 of the design review asks to keep, and the ECO stage's useful skew takes only registers;
the ungated core_clk tree's thirteen BUFx12 latency stages are not sized down (about 0.26 mW);
the DRC deck judges a sample of windows in each draw, and sign-off's draw and 16 seeded draws together judged 303 of the 484 windows (62.6%), the last six adding 1 to 9 new windows each, and the windows never drawn lie mostly in the corners, where the banks stand, and near the edges;
hold is thin on a few paths (+4.4 ps at FF into a bank's write data, +7.1 ps at TT on a scan input);
the IR drop's rise from 0.90% to 0.97% is not traced;
the lockstep bench starts both releases from one power-up state and leaves scan undriven.

Release 1.1's change is folded into rtl/, tb/ and model/, where it was a patch applied to a copy (eco/rounds.patch at 0f708d2), and the ID register of release 2.0 keeps release 1.1's value (0x5CE00101).
tb/sce_tb.sv, tb/fakeram_256x128.v and tests/cases/ are release 1.1's bench, the bank's plain-write model and the bench's cases, and they are locked, so the bench is not edited; a weakness found in it goes into tb/pending, which has no row, since the one mutant that survives is argued to be equivalent (runs/release_2_0.rst).
ref/release_1_1/ holds a generated copy of release 1.1's RTL (ref/generate.sh), against which the lockstep bench (checks/lockstep) runs rtl/ through the workload and at every n, comparing every output in every cycle, and ref/release_1_0/ holds release 1.0's model for the model's tests.
The pins come from flow/pins.csv, a table generated from release 1.0's routed database (flow/pins_table.tcl), and flow/compare_pins.py compares a database or an abstract with it.

Release 2.0 is built and signed off by `make signoff` on a clean checkout of df87bf8, or by `make base-signoff` here, which runs release 2.0's own sign-off on the base build.
Releases 1.0 and 1.1 are built at their own commits: `make signoff` on a clean checkout of b6da4d9 builds and signs off release 1.0, and on one of 0f708d2 it builds release 1.0 and then release 1.1's ECO on release 1.0's routed database (`make eco-signoff` alone, on a build that holds release 1.0's).
Their sign-off there now fails the lock check on the bench alone, because both commits hold release 1.0's bench at tb/sce_tb.sv and were signed off before release 1.1's bench was locked.
Release 1.1's release run ended in SIGNOFF PASS for both configurations (sce: 29 passed; sce_eco: 30 passed) and `signoff run signoff/sce_eco.toml --release` passed (runs/release_1_1.rst); release 1.0's release run ended in SIGNOFF PASS and its `--release` run too (runs/release_1_0.rst).
Release 1.1's open items, none of which fails a check, are listed in runs/release_1_1.rst, and release 1.0's in runs/release_1_0.rst.

Release 2.2's shift constraints leave scan_en free, so the flow's shift timing, the resolved shift SDCs of the hand-off and sign-off give every register a clock, and eco/unclocked.tcl fails the change's timing step on any register without a clock arrival. constraints/ stays release 2.0's, whose shift constraints hold scan_en at 1, so that OpenSTA passes no clock through any clock gate there and the registers behind every gate go untimed; release 2.0's base stages and release 2.1's change are built and timed with them, as at their commits.
The stages before routing read the constraints before they estimate parasitics, so their port budgets rest on clock arrivals measured without wires.
A change that the ECO stage cannot make by flavour swaps alone routes the whole block again from its guides (2,617 s in the release run), since routes that kept the untouched wires stopped on DRT-1231.
Timing and power at the banks rest on their typical-only view, which sign-off derates and notes as an estimate.
The SDC's slew limit of 250 ps holds the clock tree as well, so checks/clock_slew reads the slew at every pin of both trees in each mode at SS, TT and FF on the final layout, and `make signoff` fails where one is over; sign-off's clocks check holds the clock pins to 60 ps at TT.
The own checks need Icarus Verilog 13 or later, which PATH gives, and refuse the older one in /usr/bin; they were run only with the Verilator 5.046 on PATH, not with the older one in /usr/bin.

## Use

`make ci` is the test command.
It runs `signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants`, the flow through legal placement, `signoff run --early` on the placed database, flow/check_placed.tcl, the pins of the placed database against flow/pins.csv, the model's tests (`python3 -m pytest -q model`), the same function sign-off and model tests on release 2.1's patched copy (`make eco-ci`), and the lockstep benches of release 1.1's RTL against rtl/ (`make lockstep`) and of rtl/ against release 2.1's patched RTL (`make eco-lockstep`), each then once with planted differences, which must fail (`make lockstep-plant`, `make eco-lockstep-plant`).
`make` builds release 2.0's final database and gathers its hand-off views (GDS, LEF, Liberty and SPEF per corner, the netlist, and the SDC of each mode, as written and resolved at each corner) in build/flow/handoff/, reads each once with the tool that the top uses on it, and records what was read in build/flow/handoff/read_views.txt. Each stage is redone only when the content of its inputs changes.
`make signoff` is release 2.2's call: it builds release 2.0's layout from a clean checkout, compares it with its committed digest, makes release 2.1's change in metal on it, compares that with its digest, makes release 2.2's change in metal on it and signs the changed block off with its own checks (below).
`make base-signoff` signs off release 2.0 on the base build as df87bf8 does: the whole sign-off and the own checks (scan shift, four-state outputs, latency, idle power ratio and the power aims, clock-tree slew, SLVT share, placement targets and spares, pins and banks against flow/pins.csv, the lockstep bench), the reports of the estimates against the extraction (`make correlation`), of the hold buffers by cause (`make hold-buffers`) and of the input port registers' clock offsets and slacks (`make port-groups`), and the routed block with the spare cells marked (reports/final_spares.png).
The post-route ECO stage (flow/eco.tcl) runs on every build of the base: it times the routed database from its extraction, one corner a session, mends a setup, hold, slew or capacitance miss, first by flavours of cells, then by useful skew, by buffers and sizes, and a route of the whole block from its guides, and passes the database through unchanged when nothing misses.
`make drc-draws` runs further seeded draws of sign-off's DRC and counts the share of the die's windows that the draws judged (flow/drc_windows.py).
In release 2.0's release run, on eight threads from an empty build folder, synthesis to detailed route took 68 min (detailed route 46 min, 30.0 GB), the ECO stage 55 min (its route of the whole block 44 min, 30.0 GB), and the final stage, views and their reading, reports and the sign-off command 47 min (the sign-off command 22 min); the own checks then took 24 min, 195 min in all. A detailed route needs 30 GB, so two routes, or a route beside a sign-off, do not fit a machine of 47 GB.

The metal-only changes (eco/eco.mk) run in build/eco: make applies eco/start_irq.patch and eco/status_scan.patch in turn to a copy of rtl/, tb/, model/, constraints/ and the cases in build/eco/src and synthesizes it for sign-off's equiv (`make eco-synth`); compares release 2.0's routed and repaired database and its final database with eco/base_digest.txt (`make eco-base`); synthesizes the change's logic (eco/start_irq.v, bound to release 2.0's nets by eco/start_irq.tsv) on the spare cells' types and puts it on free spares (eco/spare_map.py), failing when the edits differ from the committed eco/start_irq_edits.tcl (`make eco-edits`); applies them as connections only (`make eco-apply`); routes the touched nets with every other wire held, in a region cut 10 um round them on M2 to M4 (`make eco-route`); times both modes at every corner and fails on any miss (`make eco-timing`, release 2.1's own gate, which release 2.2's call does not run).
Release 2.2's steps (13) then compare release 2.1's routed database with eco/release_2_1_digest.txt (`make eco2-base`), put eco/status_scan.v, bound by eco/status_scan.tsv, on the spares that release 2.1 left and compare the edits with eco/status_scan_edits.tcl (`make eco2-edits`), apply and route them in the same way (`make eco2-apply`, `make eco2-route`), and time both modes at every corner with the patched constraints, failing on any miss and on any register without a clock arrival (`make eco2-timing`; `make eco-unclocked ECO_UNCLOCKED_SDC='SDC_FUNC=constraints/sce_func.sdc SDC_SHIFT=constraints/sce_shift.sdc'` must fail); make then runs the base's final stage, GDS and views in build/eco/flow.
`make eco-signoff` then signs it off with signoff/sce_eco.toml, whose [frozen] table compares it with release 2.0's final database, runs the own checks beside the sign-off command, draws the change (`make eco-image`) and takes the XOR of the two GDS files layer by layer (`make eco-layers`, reports/12_layers.txt).
`make eco-drc-draws` runs seeded DRC draws of the changed block and counts the windows that the change touched and the draws judged (eco/drc_touched.py), `make eco-drc-diff` runs the flow's KLayout deck on every touched window of release 2.0's GDS and the changed block's and fails on a marker that only the changed block has (eco/drc_windows_diff.py; `ECO_DRC_DIFF_FLAGS=--plant` must fail), and `make eco-compare-timing ECO_COMPARE_BASE=F` lists the slack at every endpoint and the clock arrival at every sink that moved between the base's sign-off folder F and the change's (eco/compare_timing.py).

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the testbench and the plain-write model of fakeram_256x128 |
| model/ | the bit-exact reference model, its tests and the generator of tests/cases/ |
| constraints/ | the SDC of the func and shift modes, release 2.0's (release 2.2's are patched from them) |
| flow/ | ORFS synthesis settings and the own Tcl stages to GDS |
| checks/ | the project's own checks, the lockstep bench among them |
| signoff/ | the sign-off configurations of release 2.0 (sce.toml) and release 2.1 (sce_eco.toml), and the locked limits (a pending list only while something is open) |
| eco/ | the patches, changes, bindings and edits of releases 2.1 and 2.2, the digests of their start databases, and the metal-only flow |
| ref/ | generated copies of release 1.1's RTL and release 1.0's model, the references of the lockstep bench and the model's tests, and their generator, which also writes release 2.0's prefixed copy for the 2.1 lockstep in the build folder |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something, release_2_0.rst for the re-spin and release_2_1.rst for the metal-only change |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
It also uses OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with pytest.
.ci/run installs pytest and the Python virtual environment from Debian's packages.
