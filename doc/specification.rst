surfbird-sce specification
==========================

surfbird-sce is a sumcheck round engine over GF(2^128) for the product of four multilinear tables.
A zero-knowledge proof accelerator carries 64 of these engines beside its transcript hash unit.
A constraint table of up to 2^15 rows is sharded across them.
A shard has 2^n rows, where n (1 to 9) is set in the ROUNDS register, and the engine runs n rounds over its own n variables.
At the reset value n = 9 a shard has 512 rows, and a table of 2^15 rows fills all 64 engines.
A smaller n lets a smaller table fill every engine.
The top sums the engines' partial round messages and broadcasts each challenge.

The block is hardened flat in ASAP7 at 1.0625 GHz, which is 941 ps at SS, 0.63 V and 100 C.
It is planned at about 55,000 standard cells and holds eight 256x128 SRAM banks (fakeram_256x128).
Ports, handshakes and registers are specified in surfbird-sce interface, and what the chip owner needs is in surfbird-sce integration notes.
Every output is bit-exact against the reference model (model/sce_model.py).

This specification describes release 1.1, which adds the ROUNDS register as a functional ECO on the routed block of release 1.0 (commit b6da4d9).
Release 1.0 has no ROUNDS register, reads 0 at offset 0x18 and always runs n = 9.
With n = 9 the two releases behave exactly alike at the load, challenge and result streams and at irq, cycle by cycle, and only reads of ID and of offset 0x18 differ.


Arithmetic
----------

Field elements are 128-bit polynomials over GF(2) in polynomial basis.
Bit i is the coefficient of x^i, and products are reduced by p(x) = x^128 + x^7 + x^2 + x + 1.
Addition is XOR, and there is no rounding.
Multiplication by x is a shift left by one, with an XOR of 0x87 when bit 127 was set::

    x*a = (a << 1) ^ (a[127] ? 0x87 : 0)

For example, x times x^127 is x^7 + x^2 + x + 1, which is 0x87.

Each factor f_k (k = 0 to 3) is a table of 2^n elements, 512 at n = 9.
Round r (1 to n) works on P_r = 2^(n-r) row pairs, from 2^(n-1) in round 1 to one in round n.
The current table of a factor is held as a low half L and a high half H, and pair i is (L[i], H[i]) for i below P_r.
Along a pair the factor is f_k(t) = L + t*D with D = L + H.
The round polynomial g(t) is the sum over all pairs of the product of the four factors, so it has degree 4.
It is sent in four beats.

.. list-table:: Beats of a round
   :header-rows: 1

   * - beat
     - value
     - term of each factor in each pair
   * - 0
     - g(0)
     - L
   * - 1
     - g(x)
     - L + x*D
   * - 2
     - g(x+1)
     - H + x*D
   * - 3
     - leading coefficient
     - D

Beat 2 uses H + x*D, which equals L + (x+1)*D because L + D = H.
The points x and x+1 need only a shift and XORs, so the extrapolator has no multiplier.
g(1) is not sent, because the verifier has g(0) + g(1) from the previous claim.
The four beats and g(1) fix the degree-4 polynomial.

Once challenge c_r has arrived, the fold replaces each pair by L + c_r*D, which halves the table.
After round n each factor is a single element, and these four folded values are the last output of the shard.

The multiplier follows the Karatsuba multiplier truncated to schoolbook leaves of "FPGA Implementation of Elliptic Curve Point Multiplication over GF(2^m)", Section 3.1.3, and its XOR-only reduction, Section 3.1.4.
The curve arithmetic and the inversion of that paper do not apply.
The recursion splits the 128-bit operands into halves and their sum until the width reaches LEAF_WIDTH, where schoolbook multiplication takes over.
The 255-bit product c is then reduced as c_low + c_high*(x^7 + x^2 + x + 1), applied a second time to the six bits that this raises above bit 127.
Both steps are merged into one XOR tree per output bit.
A multiply takes two cycles.
The middle register holds the nine 63-bit products of the 32-bit level, and the product register takes the result of the 128-bit recombination and the reduction.


Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - job
   * - shard loader
     - sce_loader
     - 1
     - takes the 2^(n+1) load beats and writes both banks of one factor in each cycle
   * - bank
     - sce_bank
     - 8
     - wrapper of fakeram_256x128, one low and one high bank per factor
   * - extrapolator
     - sce_extrap
     - 4
     - read register, D, x*D and the point select of one factor, shifts and XORs only
   * - multiplier
     - sce_gfmul
     - 3
     - Karatsuba multiply with schoolbook leaves and XOR reduction, two cycles
   * - product tree
     - sce_tree
     - 1
     - operand registers, A = f0*f1, B = f2*f3, C = A*B, fold operand select
   * - point accumulators
     - sce_acc
     - 1
     - four 128-bit accumulators, one per beat
   * - fold
     - sce_fold
     - 4
     - L + c*D, write data and write address of one factor, aligned write-back
   * - sequencer
     - sce_seq
     - 1
     - shard's copy of n, load, passes, bank schedule, clock enables, result and challenge handshakes (core_clk)
   * - registers
     - sce_regs
     - 1
     - AXI4-Lite slave and register file, ROUNDS included (cfg_clk)
   * - clock gate
     - sce_clkgate
     - 2
     - wrapper of ICGx1_ASAP7_75t_R
   * - synchronizer
     - sce_sync
     - 2
     - two-stage reset synchronizer
   * - top
     - sce
     - 1
     - connects the units


Operation
---------

A shard starts when the register side requests it.
On the core_clk edge at which the core takes the start, the sequencer copies ROUNDS into a register of its own, which holds n for the whole shard (reset value 9, from core_rst_n).
The loader reads ROUNDS on the same edge for its first beat count.
A write of ROUNDS after that edge therefore acts on the next shard to start.

The loader then accepts 4 x 2^(n-1) = 2^(n+1) beats of 256 bits, 1,024 at n = 9.
Beat b carries f_k[i] and f_k[i + 2^(n-1)] with k = b / 2^(n-1) and i = b mod 2^(n-1), and the loader writes L[i] and H[i] of that factor on one edge, at bank address i.
Round 1 begins once the last load write has landed.

The loader's beat count starts at 1,024 - 2^(n+1), which is 0 at n = 9, and counts up by one for each accepted beat.
The last beat of every shard is therefore count 1,023, and the last-beat compare is the same as in release 1.0.
That compare is on the path from ld_valid into the sequencer, the worst setup path at SS in release 1.0, and the start count does not enter it.
Bits n and n-1 of the count select the factor, and bits n-2 to 0 are the bank address i (address 0 at n = 1).

Each round has four steps.
The evaluation pass reads every pair once and sends one point a cycle into the tree, four per pair in beat order 0, 1, 2, 3.
The accumulators are cleared at the start of the pass and sum the products by beat.
Each accumulator leaves on the result port as soon as its last product has been added, so beat 0 can be sent while beats 1 to 3 are still being summed.
The engine then waits for the challenge, which it accepts only after the fourth beat has been accepted.
The fold pass reads every pair again and writes L + c_r*D back in place.

After round n's fold the four folded values go to the result port from the fold's output registers, in factor order.
The engine reports DONE once the last of them has been accepted, and returns to idle.

The tree is never shared between passes.
A fold starts after its challenge, which comes after the evaluation pass has drained.
In the fold's count the last operands enter the tree at edge 2P + 1, and the next evaluation pass puts its first point into the tree at edge 2P + 2 or later.


Pipeline and latency
--------------------

The requirement is at most 8 cycles from a pair's bank read to the accumulation of its first point, with registered ports and the bank read included.
It is counted in core_clk edges, from the edge at which the banks take the read address to the edge at which an accumulator takes the first point.
The pipeline uses 7.

.. list-table:: Evaluation pipeline, edges from the read of one pair
   :header-rows: 1

   * - edge
     - register
   * - 0
     - banks take the read address of pair i
   * - 1
     - read register in sce_extrap takes rd_out
   * - 2
     - operand register at the multiplier input, after D, x*D, the point select and the wire from the bank
   * - 3, 4
     - A and B, middle and product registers
   * - 5, 6
     - C, middle and product registers
   * - 7
     - accumulator

Point b of the pair enters the operand register at edge 2 + b and its accumulator at edge 7 + b.
The next pair is read at edge 4, so the read register holds each pair for four cycles.

The eighth edge is held in reserve for one transport stage where placed timing shows that it is needed.
The floorplan makes the wire from A and B to C the likely place for it, so the stage from the bank to the operand register must close without the reserve.
Because the bound leaves each multiply about two cycles, more pipelining cannot absorb the wire.

A fold pass reads a pair every two cycles.
A computes c*D0 and then c*D1, B computes c*D2 and then c*D3, and C is idle.
The products of f0 and f2 pass through one extra register, so all four factors write at read + 7.

.. list-table:: Fold pipeline, edges from the read of pair i
   :header-rows: 1

   * - edge
     - f0 and f2
     - f1 and f3
   * - 0
     - banks take the read address
     - banks take the read address
   * - 1
     - read register
     - read register
   * - 2
     - operand register (c and D0 into A, c and D2 into B)
     -
   * - 3
     - middle register
     - operand register (c and D1 into A, c and D3 into B)
   * - 4
     - product register
     - middle register
   * - 5
     - extra register
     - product register
   * - 6
     - write register takes L + c*D
     - write register takes L + c*D
   * - 7
     - bank takes the write
     - bank takes the write


Bank layout and in-place fold
-----------------------------

Each factor's table sits in two banks.
The low bank holds f_k[0] to f_k[2^(n-1) - 1] and the high bank f_k[2^(n-1)] to f_k[2^n - 1], both at address i.
At n = 9 that is f_k[0] to f_k[255] and f_k[256] to f_k[511], and every address of the bank is used.
A read takes the same address in all eight banks.
A fold write takes the same address in one bank of each factor.

The fold writes in place.
The result of pair i goes to L[i] when i is below P/2, and to H[i - P/2] otherwise.
In round n, where P = 1 and P/2 is 0, the single result goes to L[0].
Both targets were read earlier in the same pass, L[i] by pair i and H[i - P/2] by pair i - P/2, so no unread element is overwritten.
The next round then reads pair j from L[j] and H[j] as before, with L[j] holding the folded pair j and H[j] the folded pair j + P/2.

.. list-table:: Live words of each bank
   :header-rows: 1

   * - round
     - pairs P
     - addresses read
     - fold writes
   * - 1
     - 2^(n-1), 256 at n = 9
     - 0 to P-1
     - L[0..P/2-1], H[0..P/2-1]
   * - r
     - 2^(n-r)
     - 0 to P-1
     - L[0..P/2-1], H[0..P/2-1]
   * - n-1
     - 2
     - 0, 1
     - L[0], H[0]
   * - n
     - 1
     - 0
     - L[0]

At n = 1 round 1 is also round n, and at n = 2 it is round n-1.
Bank contents outside the live words are never read, so words left by an earlier shard of larger n do not reach a later shard.


Bank port schedule
------------------

Each bank is single-ported, so it must never take a read and a write on the same edge.
sce_bank takes separate read and write requests.
An immediate assertion in sce fails on any bank edge at which the shared read request and the write request of one bank are both high.
The requests start at any value, so the assertion judges them from the edge after the first core reset edge, which clears them.
Its qualifier is a register that only the assertion reads, so synthesis removes it with the assertion.

A fold pass counts edges from its first read.
Pair i is read at edge 2i, and its four writes land at edge 2i + 7.
Reads are therefore on even edges and writes on odd edges.

The next evaluation pass starts right after the fold's last issue, on an even edge of the fold's count, and reads pair j at edge 2P + 4j.
Its reads stay on even edges, while the fold's late writes are on odd edges.
A read must also come after the write of the word it reads.
L[j] is written at 2j + 7 and H[j] at 2(j + P/2) + 7 = 2j + P + 7.
The read at 2P + 4j is later than both for every j when P is 8 or more.
Where the fold's P is 4 or less, the evaluation pass instead waits until every fold write has landed and starts at edge 2P + 6, the first even edge after the last write at 2P + 5.
That wait costs 6 cycles, once before round n-1 (after the fold of P = 4) and once before round n (after the fold of P = 2).
A shard of n rounds therefore has min(n-1, 2) waits, two at n = 9 (before rounds 8 and 9), one at n = 2 and none at n = 1.

The table below works round 7's fold (P = 4) into round 8's evaluation pass at n = 9.
The same edges hold for the fold of P = 4 at any n, which is round n-2's.
Without the wait, round 8 would read pair 0 at edge 8, before H[0] is written at edge 11.

.. list-table:: Round 7 fold into round 8 evaluation, n = 9
   :header-rows: 1

   * - edge
     - reads
     - writes
   * - 0
     - pair 0 of round 7
     -
   * - 2
     - pair 1 of round 7
     -
   * - 4
     - pair 2 of round 7
     -
   * - 6
     - pair 3 of round 7
     -
   * - 7
     -
     - pair 0 to L[0]
   * - 8
     - none, the evaluation pass waits
     -
   * - 9
     -
     - pair 1 to L[1]
   * - 11
     -
     - pair 2 to H[0]
   * - 13
     -
     - pair 3 to H[1]
   * - 14
     - pair 0 of round 8 (L[0], H[0])
     -
   * - 18
     - pair 1 of round 8 (L[1], H[1])
     -

In round 6's fold at n = 9 (P = 8) the last write lands at edge 21, and round 7 reads its pairs at edges 16, 20, 24 and 28.
The word H[j] of each of those reads was written at edge 15 + 2j, which is earlier, so no wait is needed.

No bank takes a read and a write on one edge in any phase.

- The load only writes, and an evaluation pass only reads.
- Within a fold pass, reads are on even edges and writes on odd edges.
- An evaluation pass starts on an even edge of the preceding fold's count and reads every fourth edge, so it stays on even edges while that fold's writes finish on odd edges.
- A fold pass starts after the evaluation pass, its result beats and the challenge.
  The writes of the previous fold end at edge 2P + 5 of that fold's count, and the evaluation pass between them issues until edge 4P or later, so they have all landed.
- During result output, challenge wait and idle the banks are neither read nor written.

The load writes L[i] and H[i] of one factor on the same edge, which are two different banks.
At n = 1 the first read of round 1 is of address 0, which the last load beat wrote, and that write lands on the edge before the read.


Throughput
----------

An evaluation pass takes 4 cycles a pair and a fold pass 2, because the fold runs two multiplies a pair on each of A and B.
That is 6 cycles a pair per round.
The pairs of n rounds add up to 2^(n-1) + ... + 2 + 1 = 2^n - 1, so a shard takes 6(2^n - 1) issue cycles.
At n = 9 that is 256 + 128 + ... + 1 = 511 pairs and 6 x 511 = 3,066 issue cycles.

The sign-off workload is the shard of nine rounds.
The goal is at most 3,220 compute cycles for it, which is the 3,066 issue cycles plus 5% for pipeline fill and the 40 result beats.
The workload run of the testbench prints ``FIGURE compute_cycles N``, and sign-off reads it as bench_compute_cycles.
N is the number of core_clk cycles from the acceptance of the last load beat to the acceptance of the last folded value, less, for each round, the cycles from the acceptance of its fourth result beat to the acceptance of its challenge.
res_ready is held high throughout.
The CYCLES register holds the same count.

.. list-table:: Planned compute cycles, n = 9
   :header-rows: 1

   * - part
     - cycles
   * - evaluation issue, 4 x 511
     - 2,044
   * - fold issue, 2 x 511
     - 1,022
   * - drain of each evaluation pass, four result beats and the turn to the fold, about 12 in each of 9 rounds
     - about 108
   * - waits before rounds 8 and 9, 2 x 6
     - 12
   * - start of round 1 after the load, and the folded output after round nine
     - about 11
   * - total
     - about 3,200

Of the 12 cycles of a round, 6 are the edges from the end of a pass's issue to its last accumulation, 1 loads the result register, 4 carry the beats and 1 is the turn from the accepted challenge to the fold's first read.
The remaining 20 cycles or so are the margin against the goal.
Challenge waits are not part of the count, and LEAF_WIDTH does not change it.

For any n the testbench measures 6(2^n - 1) + 10n + 11 + 6 min(n-1, 2) compute cycles with res_ready held high and challenge waits left out, and the CYCLES register agrees.
The terms are the issue cycles, a fixed cost of each round and of the shard, and the waits of the last rounds.
That is 27 cycles at n = 1, 461 at n = 6 and 3,179 at n = 9, and surfbird-sce integration notes lists every n.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - core_clk
     - 941 ps
     - port
     - datapath, banks, sequencer, load, challenge and result ports
   * - cfg_clk
     - 1,882 ps
     - port, core_clk divided by two at the top
     - AXI4-Lite registers and irq

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks.
cfg_clk is synchronous with core_clk and edge-aligned with its rising edges, so every cfg_clk rising edge is also a core_clk rising edge.
The crossings between the domains are timed paths through single flip-flops, not synchronizers.
In either direction the nearest pair of edges is one core_clk period apart, so every crossing has 941 ps.

A one-cycle pulse in core_clk can fall between two cfg_clk edges, so no crossing carries a pulse.

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - form
   * - start request
     - cfg_clk
     - core_clk
     - level, held until the core acknowledges it
   * - start acknowledge
     - core_clk
     - cfg_clk
     - level, held until the request has fallen
   * - ROUNDS
     - cfg_clk
     - core_clk
     - register value, read only on the edge at which the core takes the start
   * - DONE and ROUND events
     - core_clk
     - cfg_clk
     - a toggle in the core, compared with a copy in cfg_clk
   * - STATUS fields, CYCLES, core reset
     - core_clk
     - cfg_clk
     - taken into the read data on the read's handshake edge

CTRL.START sets the start request.
The core takes it when it is idle, out of reset, sees the request high and has its acknowledge low.
It then sets the acknowledge and begins the load.
The register side clears the request when it sees the acknowledge, and the core clears the acknowledge when it sees the request low.
A start is therefore neither lost nor taken twice, whichever phase of cfg_clk it was written on and whether or not the core was in reset.

ROUNDS is read in core_clk only on the edge at which the core takes the start, by the sequencer for its copy of n and by the loader for its first beat count.
It is a cfg_clk-to-core_clk path timed like the start request, as a single-cycle path of 941 ps, and not an asynchronous crossing, so it has no synchronizer.
All four bits come from one cfg_clk register and are taken on one core_clk edge, so the core never sees a mix of two values.
A write of ROUNDS whose handshake is on the start edge itself changes the register on that edge, so the shard takes the value before the write.

Each event toggles a flip-flop in the core.
The register side keeps a copy and raises the event when the two differ, so an event is held until the register side has seen it.
While the core's synchronized reset is asserted, read directly at the cfg_clk edge, the register side takes the copy over without raising an event.
STATUS.CORE_RESET reads the same synchronized reset, so a STATUS read shows it, PHASE and ROUND from one core_clk edge (before release 2.2 it read a cfg_clk sample one edge later, which could mix two edges at either end of a core reset).
While its own reset is asserted it does the same, so a cfg_clk reset raises no event.


Resets
------

The resets are core_rst_n and cfg_rst_n, active low and asynchronous at their ports.
Each passes through sce_sync, two plain flip-flops clocked by its domain's clock, which gives the active-high synchronous resets core_reset and cfg_reset.
Assertion and release are both synchronous.

Only control and state flip-flops have a reset.
Datapath registers (read, operand, multiplier, fold, write and accumulator data) have none, because ASAP7's scan flip-flop has no reset pin and a synchronous reset would cost a gate on each of about 6,500 of them.
The sequencer clears the accumulators at the start of each pass.

Every ready and valid output of a domain is low in every cycle in which that domain's synchronized reset is asserted, and so is irq.
Each is the AND of its register with the inverted synchronized reset, so it is already low in the cycle before the first reset edge, and no transfer completes on a reset edge.
Both root clock-gate enables are forced high while core_reset is asserted, because a synchronous reset acts only on a clock edge.

The minimum length of each reset is 8 rising edges of its domain's clock at which the port is low.
That is at least 7,528 ps for core_rst_n and 15,056 ps for cfg_rst_n.
The table counts edges from the first rising edge at which the port is low, for a reset of exactly the minimum length.

.. list-table:: A reset of minimum length
   :header-rows: 1

   * - edge
     - event
   * - 1
     - first synchronizer stage takes the low level
   * - 2
     - second stage asserts the synchronized reset, and the domain's ready and valid outputs go low after this edge
   * - 3
     - first reset edge, control and state flip-flops take their reset values, root gate enables are forced high
   * - 4
     - first gated edge, flip-flops behind the root gates take their reset values
   * - 5 to 8
     - reset edges of the margin, the port is released after edge 8
   * - 9
     - first stage takes the high level
   * - 10
     - last reset edge, the second stage releases the synchronized reset
   * - 11
     - first edge out of reset
   * - 12
     - earliest edge at which a transfer can complete

Every flip-flop has taken its reset by edge 4.
That path has four edges: the two synchronizer stages, the enable flip-flop, and the gate with its first gated edge.
The minimum of 8 is twice that path.
The margin covers a port level that changes close to an edge and is missed by the first stage at either end.
In the core it also keeps core_reset asserted for four cfg_clk edges, so that the register side is sure to see the core in reset and takes over its event copies.
The cfg_clk domain has no root gates and needs three edges, and it keeps the same minimum.

A core reset alone returns the sequencer to idle and abandons the shard in progress, and the bank contents are undefined afterwards.
The sequencer's copy of n returns to 9, and the next start takes ROUNDS again.
The register side keeps its registers, ROUNDS included, and STATUS shows CORE_RESET.
A pending start request stays pending and is taken when the core leaves reset, including one that the core acknowledged just before the reset but that the register side had not yet seen acknowledged.
A new start loads a new shard.

A cfg reset alone clears the AXI slave, IRQ_STATUS, IRQ_ENABLE and any pending start request, sets ROUNDS to 9, and irq is low.
The core keeps running its shard with its own copy of n, and the load, challenge and result ports are unaffected.

When both resets are asserted, each domain behaves as it does alone, in either order and with any overlap.
The outcome of a transfer at each alignment against each reset is given in surfbird-sce interface, section Resets.


Modes and scan
--------------

There are two modes.
In func, scan_en is 0.
In shift, scan_en is 1 and both clocks run at 100 MHz.

Every flip-flop is a scan flip-flop (SDFH), and there are eight chains.
Chains 0 to 6 are on core_clk and chain 7 is on cfg_clk, so no chain changes clock and no lockup latch is needed.
The flip-flops that release 1.1 adds are scan flip-flops on a chain of their own clock, so chain 7 stays on cfg_clk alone.
The chains are stitched after placement.
In RTL, scan_in is unread and scan_out is tied to 0.

Every clock gate takes scan_en on its test enable, so every gate passes its clock in shift.
The two root gates have SE connected to scan_en in RTL.
Synthesis ties the test enable of the gates that it infers low, so the scan step must connect them to scan_en when it stitches the chains.

The platform's default don't-use list bars SDF*, ICG* and the *xp* cells.
Scan needs SDFH and clock gating needs ICGx1, so the flow sets its own list, and whether the *xp* cells are allowed is decided from a trial run.


Clock gating
------------

Clock gating is used throughout.
Two root gates stand next to the core_clk root.
One clocks the datapath (extrapolators, tree, accumulators and fold) and the other the banks.
They stop both while the engine waits for a challenge, because the clock tree dominates idle power.

The enable of each root gate comes from a flip-flop beside the gate on the ungated branch.
The sequencer computes it one cycle ahead, so the enable path is a flip-flop output to the gate and closes at 941 ps.
Synthesis infers further gates (ICGx1) for groups of flip-flops with a common enable.

The flip-flops that release 1.1 adds, the ROUNDS register on cfg_clk and the sequencer's copy of n on core_clk, take their clock from an ungated leaf of their domain, and their load enable is made in logic.
Both root gates are shut in idle, where the start is taken and n is copied, so a flip-flop behind one would never take n.


Floorplan
---------

The outline is square with 46% starting utilization, counting cells and banks over the core.
Its size is fixed at RTL freeze from the measured synthesis, and the figures here are the plan's starting point.

::

                     North: ld_* pins and loader
      +-----------+---------------------------+-----------+
      | f0        |                           | f2        |
      | L  ch  H  |                           | L  ch  H  |
      |           |                           |           |
      +-----------+                           +-----------+      East: chal_* and res_*,
      |           |     A               B     |           |      challenge and result
      +-----------+          C, acc           +-----------+      registers
      | f1        |                           | f3        |
      | L  ch  H  |                           | L  ch  H  |
      |           |                           |           |
      +-----------+---------------------------+-----------+
           South: AXI, irq, clocks, resets, scan, sequencer and registers

In the drawing L and H are a factor's low and high banks and ch is the channel between them.
Each factor's two banks stand in one corner, f0 in the north-west, f1 in the south-west, f2 in the north-east and f3 in the south-east.
A bank is 16.72 um wide and 84 um tall with all its pins on one long edge (M4).
The two banks of a factor face each other, one of them mirrored, across a channel of about 10 um.
The channel holds that factor's read registers, extrapolator, fold XOR and write registers.
A corner column is then about 43 um wide, and the band between the west and east columns about 124 um.
The gap between the two corners of a column is about 43 um tall.

Each multiplier with its registers is about 2,050 um2 of cells, which is about 58 um square at a local density of 0.6.
Two of them fit side by side in the band and three do not.
A sits in the west half of the band and B in the east half, both on the horizontal center line, level with the gaps between f0 and f1 and between f2 and f3.
C and the accumulators sit directly south of A and B at the center.

The challenge and result registers are at the middle of the East edge, the loader along the middle of the North edge, and the sequencer and the registers near the middle of the South edge.
The floorplan is drawn from the measured areas of the trial synthesis.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - North
     - ld_valid, ld_ready, ld_data
     - 258
   * - East
     - chal_valid, chal_ready, chal_data, res_valid, res_ready, res_data, res_round, res_beat, res_final
     - 267
   * - South
     - s_axi_*, irq, core_clk, cfg_clk, core_rst_n, cfg_rst_n, scan_en, scan_in, scan_out
     - 114
   * - West
     - none
     - 0

On a 211 um edge that is about 0.8 um per pin on North and East.

Signals route on M1 to M7.
Power runs on M8 and M9, with the standard-cell rails and the connections to the banks' M4 supply pins below.


Clock tree
----------

core_clk enters at the middle of the South edge.
The two root gates and their enable flip-flops sit next to the root, beside the sequencer.
The ungated branch clocks the sequencer, the loader, the challenge register, the result port's valid and sideband registers (res_valid, res_round, res_beat and res_final) and the enable flip-flops.
The result data register, which drives res_data, is in the accumulators behind the datapath root gate, as are the fold's result registers.
The datapath branch fans out to the channels and the band, and the bank branch to the four corners.
cfg_clk has its own small tree for the register side near the middle of the South edge.

The banks have only a typical timing view, so their arcs carry a 10% derate, and every bank input needs 50 ps of hold at every corner.
The banks are clocked slightly ahead of the registers that drive their inputs.
That eases the hold and gives the read path to the read register more time.
Otherwise about 1,100 bank inputs (8 x 138) would need hold buffers in the channels.
The clock tree stage sets the bank clock 60 ps ahead of the mean register latency at SS.
It then reports how far each fold's result registers, which launch the banks' write data, trail the later of that fold's two banks at FF, and delays nothing there.
In release 2.0's layout the tree stage's estimate gives 29.8, 15.8, 8.8 and -0.6 ps for folds 0 to 3, and the write-data pins meet hold at FF after routing.
Timing figures that rest on the typical-only bank view are estimates.

The kit's simulation model of fakeram_256x128 ORs each write into the old word.
Every simulation of sce_bank uses the project's plain-write model (tb/fakeram_256x128.v), which is named as the macro's model in the sign-off configuration.


Sizing and area
---------------

The sizing parameter is LEAF_WIDTH of sce_gfmul, the width at which the Karatsuba recursion hands over to schoolbook multiplication.
It is planned at 8 and may be set to 4, 8 or 16 after trial synthesis.
Throughput does not depend on it.

At LEAF_WIDTH 8 the recursion has four levels (128, 64, 32, 16) and 81 leaves of 8 x 8 bits.
The estimate counts two-input gates.

.. list-table:: Cell estimate at LEAF_WIDTH 8
   :header-rows: 1

   * - part
     - cells
   * - leaves, 81 x (64 AND + 49 XOR)
     - 9,153
   * - pre-addition
     - about 1,000
   * - recombination
     - about 3,600
   * - reduction
     - about 530
   * - one multiplier
     - 14,283
   * - three multipliers
     - 42,849
   * - flip-flops
     - about 7,000
   * - extrapolators
     - about 2,060
   * - fold, accumulators and write selects
     - about 2,500
   * - control
     - several hundred
   * - total
     - near 55,000

A synchronous reset gate on every flip-flop would add about 6,500 cells and bring the total near 61,500, which is why only control and state flip-flops have a reset.
Placement adds hold buffers on top, for scan and, where the bank clock skew does not remove them, for the bank inputs.
If trial synthesis is off the estimate with LEAF_WIDTH set, the planned size is corrected, and the design is neither padded nor cut.

The cells come to about 9,300 um2.
The smallest XOR that the platform allows by default is XOR2x2 (0.160 um2), and SDFHx1 is 0.365 um2.
The banks add 8 x 1,404 um2 = 11,236 um2.
At 46% utilization the core is (9,300 + 11,236) / 0.46, about 44,600 um2, so about 211 um on a side.


Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - setup and hold
     - met in func and shift at SS with 5% OCV, hold also at FF
   * - read to first accumulation
     - at most 8 core_clk edges
   * - compute cycles per shard of nine rounds
     - at most 3,220
   * - SLVT cells
     - at most 25% of cells
   * - idle standard-cell power
     - at most 15% of full load, at TT with the workload's activity
   * - static IR drop
     - at most 2% per rail, each bank at 3 mW
   * - outline
     - square, 46% starting utilization, fixed at RTL freeze
   * - cells
     - planned near 55,000, with a ceiling of 100,000 in the sign-off limits
   * - signal and clock slew
     - at most 250 ps in both modes at every corner (release 2.0)
   * - idle standard-cell power, spares left out
     - at most 1.5 mW at TT with the workload's activity (release 2.0)
   * - full-load standard-cell power, spares left out
     - at most 42.8 mW at TT with the workload's activity (release 2.0)
   * - standard-cell area, spares left out
     - at most 9,879.8 um2 (release 2.0)

Idle is a window of at least 500 cycles in which the engine waits for a challenge with both clocks running.
Full load is round 1's evaluation and fold passes.
The workload run prints the bounds of both windows as FIGURE lines.


Release 2.0 aims
----------------

Release 2.0 recovers power that release 1.1 spent, and it pays for a slew limit and for spare cells.
Release 1.1 drew 43.713 mW of standard-cell power at full load and 2.146 mW in idle, at TT on the workload, over 9,879.8 um2 of cells.
The recoveries were priced on release 1.1's routed database and extraction, with the workload's activity.

.. list-table:: Recoveries and costs priced on release 1.1 (mW at full load, mW in idle, um2)
   :header-rows: 1

   * - change
     - full load
     - idle
     - area
   * - no dummy loads in the clock tree, leaf buffers sized down to BUFx4
     - -2.07 with the ungated tree's buffers, -1.98 at the tree stage without them
     - -0.29 with them, about -0.12 without
     - -128
   * - load and challenge data masked behind their ports while they cannot be taken
     - -0.57 to -1.06
     - -0.57 to -1.06
     - +44
   * - input port registers clocked early, so that their hold needs fewer delay cells (not made)
     - -0.49
     - -0.49
     - -90
   * - slew repair at global route under the 250 ps limit
     - +0.03
     - 0
     - +29
   * - 711 spare cells and 147 ties, 27 of the spares flip-flops on ungated leaves
     - about +0.06
     - +0.06
     - +87, counted apart

The aims follow with margin for the route: idle at most 1.5 mW, full load at most 42.8 mW (2% below release 1.1) and cell area at most release 1.1's, each without the spares, which are counted apart.
The power check (checks/power) bars the two power aims, and the sign-off configuration bounds the cell area with the spares' 86.9 um2 added.

.. list-table:: Release 2.0's aims against its record run (runs/release_2_0.rst, The record run)
   :header-rows: 1

   * - aim
     - measured
   * - idle standard-cell power at most 1.5 mW, spares left out
     - 0.938 mW, met
   * - full-load standard-cell power at most 42.8 mW, spares left out
     - 40.714 mW, met
   * - standard-cell area at most 9,879.8 um2, spares left out
     - 9,716.3 um2, met
   * - slew at most 250 ps
     - 228.1 ps at SS, 229.0 ps at FF, met
   * - port-fed hold buffers at most 255 (a tenth of release 1.0's 2,550)
     - 1,813, missed: no input port register is clocked early

The slew limit of 250 ps is about a quarter of core_clk's period, inside the 320 ps edge of the Liberty tables.
Both modes' SDC set it on the whole design, which OpenSTA holds on the clock trees as well, so checks/clock_slew reads every pin of both trees on the final layout.
On release 1.1's extraction 39 nets were over the repair's target of 220 ps and 13 over 250 ps, select-tree nets of 37 to 114 loads in the accumulators, the extrapolators and the loader, whose far pins the placement estimate read 65 to 150 ps fast.
The global-route stage therefore repairs slew on the global-route estimate.


Measured figures
----------------

The figures measured by synthesis, placement and sign-off are recorded in runs/, with a record of each run that decided something.
The README compares them with the targets above and names the run that made each one.


RTL freeze
----------

The RTL is frozen at commit 89af292, with LEAF_WIDTH set to 4.
Its synthesis at SS gives 59,902 cells and 19,516 um2, of which 8,496 um2 are standard cells by Liberty (8,500 um2 by LEF) and 11,236 um2 are the eight banks.
The square outline at 46% starting utilization follows from it: a core of 207.36 um on a side (42,998 um2, 45.90% used) and a die of 211.68 um on a side with a 2.16 um margin.
The planned size is corrected from 50,000 to about 60,000 cells, because the 128-bit registers and four-way selects of the extrapolators, folds and accumulators come to about 17,000 cells where the estimate above counted about 4,500.
Later changes to the RTL need the design review again.

Release 1.1 changes the RTL of release 1.0 by a functional ECO on its routed block, after its own design review.
The outline stays as it is, and the cells that the change does not reach keep their placement and clock tree.

Release 2.0 takes release 1.1's change into the RTL (commit 13bddcd), so its function is release 1.1's cycle for cycle and the ID register reads 0x5CE00101.
The outline, the pins and the banks' places and orientations stay as release 1.0's, and the pins are placed from a table taken from release 1.0's routed database (flow/pins.csv).
Every later change of the RTL is run against a generated copy of release 1.1's RTL in a lockstep testbench (checks/lockstep), which compares every output port in every core_clk cycle at every n.

Release 2.1 adds the START interrupt (IRQ_STATUS and IRQ_ENABLE bit 2) and reads 0x5CE00102 from ID, as described in surfbird-sce interface.
It is a metal-only change on release 2.0's routed block: rtl/, tb/ and model/ stay release 2.0's, the change is a patch in eco/ that make applies to a copy, and its logic is made of release 2.0's spare cells, rewired in the metal layers, with no cell added, removed, moved or resized.
The lockstep testbench runs the patched RTL against release 2.0's with IRQ_ENABLE.START held at 0 and compares every output in every cycle, except the read data of ID and bit 2 of the read data of IRQ_STATUS and IRQ_ENABLE.

Release 2.2 takes STATUS.CORE_RESET from the synchronized core reset itself, and times scan_en in the shift mode instead of holding it at 1 there.
It is a metal-only change on release 2.1's routed block, made in the same way on the spares that release 2.1 left: an inverter gives the read data the reset, and a chain of eight spare cells ahead of the scan_en tree gives the tree's first loads the hold that the shift mode's budget asks.
The ID register still reads 0x5CE00102, and the lockstep testbench also leaves bit 1 of STATUS out of its comparison.
