# surfbird-sce

surfbird-sce is one sumcheck round engine of a zero-knowledge proof accelerator.
It runs the nine rounds of the sumcheck protocol over GF(2^128) for a product of four multilinear tables of 512 elements, sending four values per round and the four folded values at the end.
The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps at SS) with about 60,000 cells and eight fakeram_256x128 banks.

<img src="doc/images/sce_routed.png" width="320" alt="routed block: banks in the four corners, the multipliers in the band between them">

The routed block of the third full pass (runs/full_third.rst, commit 16f8741).
Each factor's two banks stand in one corner and face each other across a 10 um channel that holds the factor's read registers, extrapolator and fold.
The placed block with its units coloured is doc/images/sce_placed.png (runs/place_trial.rst).

## Status

The block is not signed off.
The third full pass, `make signoff SIGNOFF_FLAGS=--record` run from a clean checkout, ended in SIGNOFF FAIL on one check, electrical: 2 pins over the 320 ps slew limit at SS (332.2 ps at most) and 13 at FF (322.3 ps at most), in both modes, with every other check passing or not applicable.
That miss stands in signoff/pending with its figure and cause, added after the run, and its fix is the next work (the ECO stage, which times the extraction, does not yet repair slew).
The figures below come from that run, on commit 16f8741 (a clean clone of 4731143, restarted after detailed routing on the same clone fast-forwarded to 16f8741, which changed only the ECO stage), unless the row names another run; runs/full_third.rst is its record and runs/signoff.csv holds the recorded figures.
The second full pass (runs/full_second.rst, commit 65b69fc) was signed off, and runs/full_third.rst compares the two.
The RTL is that of commit 89af292 with the bank assertion moved into sce at 03e55dc, which synthesis removes, and the outline (211.68 um square) is a locked limit.
This is a single flat level, so there is no flat timing across a hierarchy to check.

| target | limit | measured | run |
|---|---|---|---|
| compute cycles per shard | at most 3,220 | 3,179 | sign-off bench, `+test=workload` |
| read-to-accumulate latency | at most 8 cycles | 7 on all 511 pairs | checks/latency |
| cells | about 50,000 planned, 100,000 ceiling | 59,895 synthesized, 67,443 placed and routed | runs/full_third.rst |
| outline | square at 46% starting utilization | 211.68 um die, 45.90% at floorplan, 49.5% routed (sign-off) | runs/full_third.rst |
| setup, routed, func | no violation at SS, TT, FF | +23.5, +140.9, +199.6 ps, TNS 0 | runs/full_third.rst |
| setup, routed, shift | no violation | +893.0, +907.8, +915.1 ps | runs/full_third.rst |
| hold, routed, func | no violation at SS, TT, FF | +5.0, +8.3, +4.2 ps, TNS 0 | runs/full_third.rst |
| hold, routed, shift | no violation at SS, TT, FF | +5.0, +8.3, +4.2 ps (the same scan-input paths), TNS 0 | runs/full_third.rst |
| router and DRC | none | 0 router, 0 DRC on 97 of 484 windows (one draw) | runs/full_third.rst |
| LVS | clean | pass (metal traced to every pin, banks as black boxes) | runs/full_third.rst |
| signal slew | at most 320 ps (Liberty) | missed: 332.2 ps at SS on 2 pins, 322.3 ps at FF on 13 pins (pending) | sign-off electrical |
| clock-pin slew at TT | at most 60 ps | 31.7 ps | runs/full_third.rst |
| port skew | at most 5% of the period (47.05 ps for core_clk, 94.1 ps for cfg_clk) | core_clk 31.6, 33.8, 35.3 ps at SS, TT, FF; cfg_clk 6.3 ps at SS | runs/full_third.rst |
| idle power ratio at TT | at most 15% | 4.88% (2.13 mW idle, 43.7 mW full load, standard cells; banks 1.03 and 24.05 mW) | checks/power on the routed netlist with SPEF |
| SLVT share | at most 25% | 0.28% (192 of 67,443 cells) | checks/slvt_share.tcl on the final database |
| static IR drop | at most 2% per rail | 0.89% on VDD, 0.40% on VSS (6.3 and 2.8 mV) | sign-off ir |
| power on the workload at TT | none | 74.1 mW, banks included | sign-off power |
| scan chains | every flip-flop shifts | 8 chains (7 of 939, 1 of 47) pass | checks/scan_shift on the routed netlist |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the 20th proved equivalent) | sign-off mutants |
| coverage | 90% of lines and branches | 100% | sign-off coverage |

Closed: the specification and interface (doc/), the reference model, the RTL, the testbench, the constraints of both modes, the flow from synthesis to GDS with its post-route ECO stage, the hand-off views and the own checks. Sign-off is open on the slew misses alone.
The third pass fixed the second pass's weak points at their cause (runs/closure_trials.rst, runs/full_third.rst).
The chains are stitched again by clock leaf after the tree, which took the hold buffers from 9,796 to 2,825 (714 to 206 um2).
The clock wire model is fitted to the extraction, and repair after global route reads the placement estimate, whose register clocks came within 10 ps of the extraction at every corner (the second pass's global-route estimate: 68 ps at SS).
cfg_clk's registers are now within 4 ps of core_clk's (-0.4, +3.6 and +2.1 ps at SS, TT and FF, against 47.6, 35.8 and 24.7 ps behind in the second pass), and the clock buffers are LVT, so the bank branch scales with the register tree and the fold gate delay is gone.
The bank assertion is judged once a core reset has acted, and the bench now also runs from a random start.
Every bench connects sce by name, which took the duplicates tool from 51 to 46 pairs; the signal declarations stay in each bench.
The power check gives the banks' read data its activity from the workload.

Open, of which only the first fails a check:
the 15 slew misses above (pending);
hold is still thin on a few scan inputs (+4.2 ps at FF), which the ECO stage brought there from -3.3 and -1.6 ps;
2,550 of the hold buffers sit on data inputs fed from the input ports, whose minimum input delay is 0 ps at the mean clock arrival;
a change that the ECO stage cannot make by flavour swaps alone routes the whole block again from its guides (2,585 s in this pass), since routes that kept the untouched wires stopped on DRT-1231;
the ECO stage's repair session loads the three corners together, where the port budgets take another reference register, and corrects only the endpoints that a corner's own session found short;
port skew of core_clk is 35.3 of 47.05 ps at FF, at the loader's port registers;
the DRC deck judges a sample of windows (97 of 484 in the one draw of this pass);
timing and power at the banks rest on their typical-only view, which sign-off derates and notes as an estimate.
The clock-path slew is not limited by the SDC, so no own clock-slew check applies; sign-off's clocks check holds the clock pins to 60 ps at TT.
The own checks need Icarus Verilog 13 or later, which PATH gives, and refuse the older one in /usr/bin; they were run only with the Verilator 5.046 on PATH, not with the older one in /usr/bin.

## Use

`make ci` is the test command.
It runs `signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants`, the flow through legal placement, `signoff run --early` on the placed database, flow/check_placed.tcl and the model's tests (`python3 -m pytest -q model`), in about 20 minutes on eight threads.
`make` builds the final database and gathers the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode) in build/flow/handoff/, and each stage is redone only when the content of its inputs changes.
`make signoff` rebuilds everything from a clean checkout, runs the whole sign-off and the own checks (scan shift, four-state outputs, latency, idle power ratio, SLVT share, placement targets), writes the reports of the estimates against the extraction (`make correlation`) and of the hold buffers by cause (`make hold-buffers`), and fails if any of them does.
The post-route ECO stage (flow/eco.tcl) runs on every build: it times the routed database from its extraction, one corner a session, mends a hold or setup miss, first by slower flavours of cells, which leave the wires alone, then by buffers and a route of the whole block from its guides, and passes the database through unchanged when nothing misses.
A function or metal-only change goes through the same stage, with its edits listed in ECO_EDITS.
In the third full pass, synthesis to detailed route took 68 min on eight threads (detailed route 45 min), the ECO stage 56 min (its route of the whole block 43 min), and the final stage, views, reports and the sign-off command about 45 min (the sign-off command 23 min).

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
