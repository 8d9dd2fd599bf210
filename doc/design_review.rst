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

The other runs of tb/sce_tb.sv are not tied to one finding.
``+test=axi`` covers the register map and the AXI collisions, ``+test=stall`` covers gaps in the load and back-pressure on the result port, and ``+test=random +seed=N`` runs shards with random data, gaps and stalls.
