Post-route ECO stage
====================

Stage 11 (flow/eco.tcl, flow/eco.mk) mends the routed database and writes results/11_eco.odb from results/10_route.odb.
It extracts the routed database with OpenRCX and the platform's rules, as the final stage does, and times func and shift at SS, FF and TT from that extraction, one mode a session.
A mode and corner misses when its hold slack is under ECO_HOLD_TARGET (2 ps) or its setup slack under ECO_SETUP_TARGET (10 ps).
On a miss, repair_timing works on func with scan_en free, as the earlier stages do, so that the shift paths into the scan inputs are repaired as well, and hold repair may spend setup down to the setup target and no further.
Only the new and resized cells are legalized, with one free site on each side and every other cell locked, and every net on a changed cell or with changed pins loses its wires.
Incremental global routing and a detailed route follow, then a second extraction and the timing of both modes at every corner.
When nothing misses and no edit file is listed (ECO_EDITS), 10_route.odb is copied unchanged and no route runs.
The report is reports/11_eco.txt, and the stage fails on a router violation left, an open net, a crash or a target missed after the change.

DRT-1231
--------

The first attempt (runs/eco_hold_first.rst) stopped twice on the same pin, and this stage's first route on the second pass's database stopped on it again, in the second search and repair iteration after 1,541 s:

.. code-block:: text

   first pass, first attempt:
   [ERROR DRT-1231] Pin u_seq/cycles\[20\]$_SDFFE_PP0P_/SE does not have access point
   Error: eco.tcl, 284 DRT-1231 on u_seq/cycles[20]$_SDFFE_PP0P_/SE, which is not a connected pin

   second pass, this stage, route attempt 1:
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_seq/cycles\[20\]$_SDFFE_PP0P_/SE does not have access point

The router raises this error in a search and repair worker (FlexDRWorker::initNet_term_helper).
The worker takes every pin that an existing wire of a net reaches inside its box, and then needs one of that pin's access points inside the same box.
The SE pin of SDFHx1_ASAP7_75t_L has an M2 strap across the cell besides its two M1 ends.
In both databases the wire of the pin's net, which neither ECO touched, reaches the pin through a via on that strap at x = 104.880 um, while the access point that the database holds for the pin is on M1 at x = 103.905 um.
A worker box whose edge falls between the two points therefore stops the route.
The worker grid moves from one iteration to the next, which fits the stop coming only in the second iteration; why the full route of the second pass passed the same pin was not traced.

The first attempt never tried again.
It stripped the backslashes from the pin's name before looking it up, and the database keeps them, so the pin was not found.

The stage now looks the pin up by the name as the router prints it, removes the wires of its net so that the router takes the net from its guides like a changed net, and runs the route again, up to ECO_ROUTE_ATTEMPTS (4) times.
Each attempt is an openroad session of its own, because the router keeps its own copy of the design between calls in one session and would not see the removed wires.

.. code-block:: text

   attempt 1: DRT-1231 at u_seq/cycles\[20\]$_SDFFE_PP0P_/SE, so the wires of net7436 are removed and the route runs again

Runs
----

Both runs started from a copy of the second pass's 10_route.odb in build/eco3, on eight threads, with `make BUILD=build/eco3 NUM_CORES=8 -o build/eco3/results/10_route.odb eco`.
The -o option keeps make from rebuilding the earlier stages, whose scripts and RTL had changed in the working tree since the second pass.

The first run used the flow's targets.
Hold was 3.7, 3.0 and 3.0 ps at SS, FF and TT in both modes, so nothing missed, 11_eco.odb is byte-identical to 10_route.odb, and no route ran.
The whole stage took 327 s with a peak of 3.2 GB (extraction 37 s, shift timing 128 s, func timing and the decision 161 s).

The second run set ECO_HOLD_TARGET=10 on make's command line, which 35 endpoints in func at FF missed (3 in shift).
repair_timing put in 31 BUFx2_ASAP7_75t_R cells (its own count says 12 hold buffers), the placer moved them 10.0 um in all, and 62 nets lost their wires.
The run did not finish within the session, so there is no extraction after the change.
The table gives the extracted slack before and the repair's own estimate after, in which the new nets are timed from their global routes.

.. list-table:: second run, slack in ps
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - hold before
     - endpoints under 10 ps
     - setup estimated after
     - hold estimated after
   * - func
     - SS
     - +38.6
     - +3.7
     - 2
     - +29.1
     - +13.0
   * - func
     - FF
     - +206.5
     - +3.0
     - 35
     - +195.3
     - +10.0
   * - func
     - TT
     - +159.9
     - +3.0
     - 2
     - +155.8
     - +16.0
   * - shift
     - SS
     - +891.4
     - +3.7
     - 2
     - not timed
     - not timed
   * - shift
     - FF
     - +914.3
     - +3.0
     - 3
     - not timed
     - not timed
   * - shift
     - TT
     - +906.6
     - +3.0
     - 2
     - not timed
     - not timed

The estimate after the repair is the repair's view, func with scan_en free.
Hold repair spent 9.5 ps of setup at SS, which the setup target allows.

Each route attempt ran the first search and repair iteration to the same markers, and the first two stopped in the second:

.. list-table::
   :header-rows: 1

   * - attempt
     - time
     - peak
     - markers after each iteration
     - stop
   * - 1
     - 1,541 s
     - 31.3 GB
     - 525, 377
     - DRT-1231 at u_seq/cycles[20]/SE
   * - 2
     - 1,504 s
     - 31.1 GB
     - 527, 377
     - DRT-1231 at u_fold_0/folded[76]/SI and u_tree/u_mul_a/product[46]/SI
   * - 3
     - still running at the end of the session
     -
     - 522, 377, 377, then 303 at 40% of iteration 3
     - none by then

Of the 377 markers after iteration 1, 176 are M1 and 197 M2 spacing, and the same counts stood after iteration 0 in every attempt.
The first attempt on the first pass had the same kind (145 M1 and 176 M2 spacing, which also did not fall).
The change touches 62 nets, so most of these markers probably stand where the router reads its own earlier wiring back from the database, and keep workers busy there.
Every pin that stopped a route so far is a D, SE or SI pin of SDFHx1_ASAP7_75t_L, which has an M2 strap, and the other masters with M2 pin shapes in the block are ICGx1 (CLK), XNOR2x1, XOR2x1 and NOR3x2.

Changes after these runs
------------------------

Commits 4731143 and 01a8684 changed the stage in four ways before the third full pass used it.

- Each mode is timed at each corner in a session of its own, as sign-off times it.
  With the three corners loaded in one session, the constraints take another register as the reference of the port budgets, and on the first closure trial's routed database the slow corner's setup read 1.0 ps there against 17.8 ps in a session of its own.
- The stage mends a miss of sign-off's bars (hold and setup at 0 ps) and a repair aims for 5 ps of hold and 10 ps of setup above them (ECO_HOLD_MARGIN, ECO_SETUP_MARGIN).
- Hold misses go first to a slower flavour of a cell on the short path, nearest the endpoint first and up to the launching register, where the cell keeps 30 ps of setup (ECO_SWAP_SETUP_ROOM). A flavour shares its cell's footprint and pins, so a change made of swaps alone is written without a route.
- When cells were added or moved, every signal wire is removed and the block is routed again from its guides, in place of the attempts above that kept the untouched wires.

Two runs on the second pass's database showed the swaps, with a forced hold target (ECO_HOLD_TARGET on make's command line) and the margin of 5 ps:

.. code-block:: text

   target 5 ps: 7 endpoints short at FF, 1 at SS and TT; 6 cells swapped, 1 BUFx2_ASAP7_75t_R added
   target 4 ps: 5 endpoints short at FF; 4 cells swapped (u_fold_0/_0995_, _1337_, _1020_ OA21x2 SLVT to LVT,
                u_fold_0/_1001_ LVT to RVT), 1 BUFx2_ASAP7_75t_R added;
                hold in the repair's view after it: +8.7, +4.4, +6.5 ps at SS, FF and TT, setup unchanged

In both runs the endpoint left for the buffer was the crossing u_seq/round_toggle to u_regs/round_seen, whose cells had under 30 ps of setup to give.
Both runs were stopped as they began the route from the guides, since the third full pass's detailed route needed the machine's memory, so the route from the guides, the extraction after it and the stage's report after a change were not run.
The first run also showed a fault, since fixed: a swapped cell was legalized with the new cells, counted as resized, and its nets were routed again.

In the third full pass
----------------------

The third full pass (runs/full_third.rst) was the stage's first change that ran to the end.
Its routed database missed hold at SS and FF on one scan input each (-3.3 and -1.6 ps).
The first run there failed its own check at SS, since its repair session, with three corners loaded, read the SS endpoint at +2.9 ps; commit 16f8741 gives such endpoints their own corner's hold in the repair session.
The second run swapped two repeaters to RVT, added ten BUFx2_ASAP7_75t_R, and routed the whole block again from its guides in one attempt of 2,585 s (29.8 GB) with no violation and no DRT-1231, after which hold was +4.9, +4.2 and +8.3 ps at SS, FF and TT in func and setup +30.3, +187.1 and +126.0 ps.
The whole stage took 2,735 s for the change and about 10 minutes for the extractions and the twelve timing sessions.

Slew and capacitance
--------------------

The third full pass failed sign-off's electrical check on 15 pins over the 320 ps slew limit, and the stage did not look at slew.
Each mode's timing sessions now also count the pins over their slew or capacitance limit, as report_check_types lists them, and any such pin is a miss.
On the third pass's databases this count equals sign-off's: 2 pins at SS and 13 at FF on 11_eco.odb, with the same pins and slews to 0.01 ps.
The repair first swaps the driver of each pin over the limit less ECO_SLEW_MARGIN to a faster flavour, one step a round for two rounds, and keeps a swap only where the net then clears at every corner; repair_design takes what is left, and the tighter limit stays for the timing repair that follows.

The slew of these nets rests on their routes.
Between 10_route.odb and the route of the whole block from its guides in the third pass's ECO stage, u_fold_0/_0933_/A, on a 38-load net behind a BUFx16f repeater, went from 340.8 to 310.0 ps at FF, while u_fold_3/_1003_/A1, on a 93-load net behind a BUFx10, went from 311 to 322.3 ps.
Placement's estimate had both nets under 300 ps at every corner.
The margin is therefore 30 ps (a target of 290 ps), wider than the largest rise seen.

Trial runs on a copy of the third pass's 10_route.odb in build/ecoS, where 7, 14 and 6 pins were over 320 ps at SS, FF and TT:

.. code-block:: text

   margin 10 ps: u_fold_0/_0942_ NAND2x1 RVT to LVT and u_fold_3/place6581 BUFx10 LVT to SLVT kept,
                 repair_design: 1 BUFx16f_ASAP7_75t_R on 1 net, 0 pins over 310 ps in its estimate
   margin 30 ps: u_fold_0/_0942_ NAND2x1 RVT to LVT kept (the BUFx10 at SLVT still read 308.5 ps),
                 repair_design: 2 BUFx16f_ASAP7_75t_R on 2 nets, 0 pins over 290 ps in its estimate

In a trial session with the BUFx10 at SLVT, u_fold_3/_1003_/A1 read 319.6 ps at FF on 11_eco.odb, too close to the limit to keep.
Both trials were stopped once the route from the guides began, and the stage's run in the third pass's last restart (runs/full_third.rst) is the first to route and extract after a slew repair.
repair_design estimates the nets that it splits with wire load models (EST-0027), so only the extraction after the route judges them.

The trials also showed that the order in which a session reads its constraints and parasitics matters.
The constraints measure the mean clock arrival at the port registers as they are read, and set the port budgets from it.
Read after the constraints, the extraction left SS setup 6.8 ps better than sign-off's on the same database (+30.3 against +23.5 ps); read before them, as sign-off reads it, the stage's timing agrees with sign-off's.
The ECO, final-report, hold-buffer and view sessions now read the extraction first.
The stages before routing still read the constraints before they estimate parasitics: on the third pass's 9_grt.odb at FF, the worst hold of the 498 input-fed endpoints read 16.8 ps in that order and 11.2 ps with the placement estimate read first.

Not checked
-----------

- The forced run has no router result, no extraction after the change and no timing after it, and the final stage and sign-off were not run on it.
- The retry was seen to work (a fresh session, the net's wires removed, the route started again, and the third attempt passed the second iteration), but it reveals only the one or two pins that stop each attempt, at about 25 minutes an attempt.
  The next step is to remove, before the first attempt, the wires of every net that reaches a pin with an M2 strap away from its access point, or else every wire with the guides kept, and to find where the 373 standing markers lie (the router's report of iteration 5 was never reached).
- That a second make leaves the stage alone was not shown.
  The first run's copy of the database kept the date of 10_route.odb, older than the stamp, so a second make would have run the stage again; the copy now takes the time at which it is made, and that change was not run again.
- The stage times one mode a session, because scenes of two modes in one session of this OpenROAD kept only one mode's constraints (the other's showed no path).
- The stage's target check was seen to fail: the report step on the first run's figures with ECO_HOLD_TARGET=5 exits with "target missed after the stage" at every mode and corner.
- The edit hook (ECO_EDITS) was not run with an edit file.
