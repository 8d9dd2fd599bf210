# surfbird-sce

surfbird-sce is one sumcheck round engine of a zero-knowledge proof accelerator.
It runs the nine rounds of the sumcheck protocol over GF(2^128) for a product of four multilinear tables of 512 elements, sending four values per round and the four folded values at the end.
The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps at SS) with about 60,000 cells and eight fakeram_256x128 banks.

<img src="doc/images/sce_routed.png" width="320" alt="routed block: banks in the four corners, the multipliers in the band between them">

The routed block of the second full pass (runs/full_second.rst).
Each factor's two banks stand in one corner and face each other across a 10 um channel that holds the factor's read registers, extrapolator and fold.
The placed block with its units coloured is doc/images/sce_placed.png (runs/place_trial.rst).

## Status

The block is signed off: `make signoff SIGNOFF_FLAGS=--record`, run end to end from a clean checkout, ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults not applicable; record written), and every own check passed.
The figures below come from that run, on commit 65b69fc (a fresh clone of b910c05, fast-forwarded before its sign-off step to 65b69fc, which only removes signoff/pending), unless the row names another run; runs/full_second.rst is its record and runs/signoff.csv holds the recorded figures.
Nothing is pending, so signoff/pending no longer exists.
The RTL is frozen at commit 89af292 (59,902 cells and 19,516 um2 after synthesis, a die of 211.68 um square).
This is a single flat level, so there is no flat timing across a hierarchy to check.

| target | limit | measured | run |
|---|---|---|---|
| compute cycles per shard | at most 3,220 | 3,179 | sign-off bench, `+test=workload` |
| read-to-accumulate latency | at most 8 cycles | 7 on all 511 pairs | checks/latency |
| cells | about 50,000 planned, 100,000 ceiling | 59,895 synthesized, 73,950 placed and routed | runs/full_second.rst |
| outline | square at 46% starting utilization | 211.68 um die, 45.90% at floorplan, 50.4% routed (sign-off) | runs/full_second.rst |
| setup, routed, func | no violation at SS, TT, FF | +38.6, +156.4, +208.9 ps, TNS 0 | runs/full_second.rst |
| setup, routed, shift | no violation | +891.4, +906.6, +914.3 ps | runs/full_second.rst |
| hold, routed, func and shift | no violation at SS, TT, FF | +3.7, +3.0, +3.0 ps, TNS 0 | runs/full_second.rst |
| router and DRC | none | 0 router, 0 DRC on 97 of 484 windows (six more draws also 0; the draws may overlap) | runs/full_second.rst |
| LVS | clean | pass (metal traced to every pin, banks as black boxes) | runs/full_second.rst |
| clock-pin slew at TT | at most 60 ps | 37.5 ps | runs/full_second.rst |
| port skew of core_clk | at most 5% of the period (47.05 ps) | 44.0 ps at SS | runs/full_second.rst |
| idle power ratio at TT | at most 15% | 5.05% (2.30 mW idle, 45.4 mW full load, standard cells) | checks/power on the routed netlist with SPEF |
| SLVT share | at most 25% | 0.46% (337 of 73,950 cells) | checks/slvt_share.tcl on the final database |
| static IR drop | at most 2% per rail | 0.93% on VDD, 0.43% on VSS (6.5 and 3.0 mV) | sign-off ir |
| power on the workload at TT | none | 75.3 mW, banks included | sign-off power |
| scan chains | every flip-flop shifts | 8 chains (7 of 939, 1 of 47) pass | checks/scan_shift on the routed netlist |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the 20th proved equivalent) | sign-off mutants |
| coverage | 90% of lines and branches | 100% | sign-off coverage |

Closed: the specification and interface (doc/), the reference model, the frozen RTL, the testbench, the constraints of both modes, the flow from synthesis to GDS and the hand-off views, and the whole sign-off run with the own checks.
The first full pass's hold misses at FF were removed in the clock tree stage (the fold result registers now trail their banks), the M8 spacing marker by a halo of the power grid around the banks, and the parasitics fault by naming the scan_out buffers without brackets (runs/full_second.rst).
Open weak points, none of them a failing check:
hold slack is thin (+3.0 ps at TT and FF, on u_seq/round_toggle to u_regs/round_seen);
the hold margin of 20 ps in the flow put about 9,800 hold buffers in, more than twice the first pass's;
the port skew of core_clk is 44.0 of 47.05 ps at SS;
the DRC deck judges a sample of windows (97 of 484 in each draw; seven draws were run, which may overlap);
timing and power at the banks rest on their typical-only view, which sign-off derates and notes as an estimate.
The scripted hold ECO (flow/eco.tcl) is kept but not used: the first attempt stopped in detailed route (runs/eco_hold_first.rst), and the rebuilt tree left nothing for it to mend.
The clock-path slew is not limited by the SDC, so no own clock-slew check applies; sign-off's clocks check holds the clock pins to 60 ps at TT.
The bank assertion in sce_bank fires from a random or all-ones start before reset has acted, so sign-off's mutant check judges lost-reset mutants only from a zero start.
The testbench, the smoke test and the own checks' benches each repeat the instance of sce and its port list: the duplicates tool lists 51 pairs of places that share six or more lines, many of them these.
The own checks need Icarus Verilog 13 or later, which PATH gives, and refuse the older one in /usr/bin; they were run only with the Verilator 5.046 on PATH, not with the older one in /usr/bin.

## Use

`make ci` is the test command.
It runs `signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants`, the flow through legal placement, `signoff run --early` on the placed database, flow/check_placed.tcl and the model's tests (`python3 -m pytest -q model`), in about 20 minutes on eight threads.
`make` builds the final database and gathers the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode) in build/flow/handoff/, and each stage is redone only when the content of its inputs changes.
`make signoff` rebuilds everything from a clean checkout, runs the whole sign-off and the own checks (scan shift, four-state outputs, latency, idle power ratio, SLVT share, placement targets), and fails if any of them does.
The clean-checkout run of the second full pass took 2 h 22 min on eight threads, of which detailed routing was 53 min and the sign-off command 23 min, while other runs shared the machine.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the testbench and the plain-write model of fakeram_256x128 |
| model/ | the bit-exact reference model, its tests and the generator of tests/cases/ |
| constraints/ | the SDC of the func and shift modes |
| flow/ | ORFS synthesis settings and the own Tcl stages to GDS |
| checks/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits (a pending list only while something is open) |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
It also uses OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with pytest.
.ci/run installs pytest and the Python virtual environment from Debian's packages.
