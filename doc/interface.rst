surfbird-sce interface
======================

The block sce has three valid/ready streams on core_clk and an AXI4-Lite register slave with an interrupt on cfg_clk.
The load stream on the North edge brings the four factor tables, and the challenge and result streams on the East edge connect it to the transcript unit.
The register slave on the South edge starts a shard and reports its progress.
Every output is driven from a register, with at most one AND with the domain's synchronized reset for ready and valid outputs, and every input feeds a register.
No combinational path crosses the block.

A shard has 2^n rows in each of its four factor tables and runs n rounds.
n is the value of the ROUNDS register (1 to 9) that the core takes with the start, and its reset value of 9 gives a shard of 512 rows.

The arithmetic, the schedule and the reasons behind this interface are in surfbird-sce specification.

This document describes release 2.0, whose function is release 1.1's, and the changes of releases 2.1 and 2.2.
Release 1.0 (commit b6da4d9) has no ROUNDS register, reads 0 at offset 0x18 and always runs n = 9, and its ID reads 0x5CE00100.
At n = 9 the three streams and irq of release 1.1 behave exactly as those of release 1.0, cycle by cycle, and only reads of ID and of offset 0x18 differ.

Release 2.1 adds a third interrupt event, START, in bit 2 of IRQ_STATUS and IRQ_ENABLE, and its ID reads 0x5CE00102.
It is made in the metal layers of release 2.0's layout, on its spare cells.
With IRQ_ENABLE.START at 0, release 2.1 behaves as release 2.0 on every port in every cycle, except for the read data of ID and bit 2 of the read data of IRQ_STATUS and IRQ_ENABLE.

Release 2.2 reads STATUS.CORE_RESET from the same core_clk edge as the other STATUS fields, where earlier releases read it one edge later, and is otherwise release 2.1, with the same ID.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 12 51

   * - name
     - dir
     - width
     - clock
     - budget
     - description
   * - core_clk
     - in
     - 1
     -
     - clock
     - 941 ps
   * - cfg_clk
     - in
     - 1
     -
     - clock
     - 1,882 ps, core_clk divided by two at the top, rising edges aligned with core_clk's
   * - core_rst_n
     - in
     - 1
     - async
     - asynchronous
     - core reset, active low, synchronized into core_clk
   * - cfg_rst_n
     - in
     - 1
     - async
     - asynchronous
     - register reset, active low, synchronized into cfg_clk
   * - ld_valid
     - in
     - 1
     - core_clk
     - 470 ps
     - load beat valid
   * - ld_ready
     - out
     - 1
     - core_clk
     - 470 ps
     - load beat ready, high from a taken start until 4 x 2^(n-1) beats are accepted
   * - ld_data
     - in
     - 256
     - core_clk
     - 470 ps
     - load beat, f_k[i] in [127:0] and f_k[i + 2^(n-1)] in [255:128]
   * - chal_valid
     - in
     - 1
     - core_clk
     - 376 ps
     - challenge valid
   * - chal_ready
     - out
     - 1
     - core_clk
     - 376 ps
     - challenge ready, high in a challenge wait until one challenge is accepted
   * - chal_data
     - in
     - 128
     - core_clk
     - 376 ps
     - challenge c_r of the current round
   * - res_valid
     - out
     - 1
     - core_clk
     - 376 ps
     - result beat valid
   * - res_ready
     - in
     - 1
     - core_clk
     - 376 ps
     - result beat ready
   * - res_data
     - out
     - 128
     - core_clk
     - 376 ps
     - result value
   * - res_round
     - out
     - 4
     - core_clk
     - 376 ps
     - round of the beat, 1 to n (n for the folded values)
   * - res_beat
     - out
     - 2
     - core_clk
     - 376 ps
     - 0 g(0), 1 g(x), 2 g(x+1), 3 leading coefficient, or the factor k of a folded value
   * - res_final
     - out
     - 1
     - core_clk
     - 376 ps
     - 1 on the four folded values after round n
   * - s_axi_awaddr
     - in
     - 5
     - cfg_clk
     - 847 ps
     - write byte address
   * - s_axi_awvalid
     - in
     - 1
     - cfg_clk
     - 847 ps
     - write address valid
   * - s_axi_awready
     - out
     - 1
     - cfg_clk
     - 847 ps
     - write address ready
   * - s_axi_wdata
     - in
     - 32
     - cfg_clk
     - 847 ps
     - write data
   * - s_axi_wstrb
     - in
     - 4
     - cfg_clk
     - 847 ps
     - write strobes, only bit 0 is used
   * - s_axi_wvalid
     - in
     - 1
     - cfg_clk
     - 847 ps
     - write data valid
   * - s_axi_wready
     - out
     - 1
     - cfg_clk
     - 847 ps
     - write data ready
   * - s_axi_bresp
     - out
     - 2
     - cfg_clk
     - 847 ps
     - write response, always OKAY (00)
   * - s_axi_bvalid
     - out
     - 1
     - cfg_clk
     - 847 ps
     - write response valid
   * - s_axi_bready
     - in
     - 1
     - cfg_clk
     - 847 ps
     - write response ready
   * - s_axi_araddr
     - in
     - 5
     - cfg_clk
     - 847 ps
     - read byte address
   * - s_axi_arvalid
     - in
     - 1
     - cfg_clk
     - 847 ps
     - read address valid
   * - s_axi_arready
     - out
     - 1
     - cfg_clk
     - 847 ps
     - read address ready
   * - s_axi_rdata
     - out
     - 32
     - cfg_clk
     - 847 ps
     - read data
   * - s_axi_rresp
     - out
     - 2
     - cfg_clk
     - 847 ps
     - read response, always OKAY (00)
   * - s_axi_rvalid
     - out
     - 1
     - cfg_clk
     - 847 ps
     - read data valid
   * - s_axi_rready
     - in
     - 1
     - cfg_clk
     - 847 ps
     - read data ready
   * - irq
     - out
     - 1
     - cfg_clk
     - 847 ps
     - interrupt, a register holding (IRQ_STATUS AND IRQ_ENABLE) != 0
   * - scan_en
     - in
     - 1
     - both
     - half period
     - 0 in func, 1 in shift, test enable of every clock gate
   * - scan_in
     - in
     - 8
     - see description
     - half period
     - chain inputs, chains 0 to 6 on core_clk and chain 7 on cfg_clk, unread in RTL
   * - scan_out
     - out
     - 8
     - see description
     - half period
     - chain outputs, same clocks as scan_in, tied to 0 in RTL

There are no AXI prot ports.
The clock and reset ports, AXI, irq and scan are on the South edge, the ld ports on the North edge and the chal and res ports on the East edge.
The West edge has no pins.


Timing at the ports
-------------------

The budget is the input and output delay outside the block, from 0 to the value given, counted from the mean clock arrival at the port registers.
Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 10 fF in both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget outside
     - left inside, after 28 ps of setup uncertainty
   * - ld_*
     - func
     - core_clk, 941 ps
     - 470 ps
     - 443 ps
   * - chal_*, res_*
     - func
     - core_clk, 941 ps
     - 376 ps
     - 537 ps
   * - s_axi_*, irq
     - func
     - cfg_clk, 1,882 ps
     - 847 ps
     - 1,007 ps
   * - scan_* on core_clk
     - func
     - core_clk, 941 ps
     - 470.5 ps
     - 442.5 ps
   * - scan_* on cfg_clk
     - func
     - cfg_clk, 1,882 ps
     - 941 ps
     - 913 ps
   * - every timed port
     - shift
     - both at 10 ns
     - 5,000 ps
     - 4,972 ps

The resets are asynchronous and are taken only by the first synchronizer stage.


Handshakes
----------

Each stream and each AXI channel uses the usual valid/ready handshake.
A transfer happens on a rising edge of the channel's clock at which valid and ready are both high.
A source that raises valid holds it and its data unchanged until the transfer.
A sink may raise ready without valid.
The block follows these rules on its own outputs, except that a reset of the block's domain drops its valid and ready outputs (see Resets).


Load stream
-----------

A shard is loaded in 4 x 2^(n-1) = 2^(n+1) beats, which is 1,024 at n = 9 and 4 at n = 1.
ld_ready rises after a start has been taken and stays high until the shard's beats have been accepted.
It is low in every other phase, and a beat offered then waits.
Gaps in ld_valid are allowed.
ld_ready falls right after the edge that accepts the last beat of the shard, so no further beat is taken.

Beats are numbered b = 0 to 2^(n+1) - 1 in the order of acceptance.
Beat b carries factor k = b / 2^(n-1) and index i = b mod 2^(n-1), so factor 0 comes first, and it is written at bank address i.
At n = 9 that is k = b / 256 and i = b mod 256.
At n = 6, for example, beat 70 carries f_2[6] and f_2[38].

.. list-table:: Load beat
   :header-rows: 1

   * - bits
     - content
   * - ld_data[127:0]
     - f_k[i], the low half
   * - ld_data[255:128]
     - f_k[i + 2^(n-1)], the high half

Elements are in polynomial basis, bit j being the coefficient of x^j.


Results
-------

A shard produces 4n + 4 result beats in a fixed order, which is 40 at n = 9.
Each round r from 1 to n gives four beats, and after round n's fold the four folded values follow.

.. list-table:: Result beats
   :header-rows: 1

   * - beat of the shard
     - res_round
     - res_beat
     - res_final
     - res_data
   * - 4(r-1)
     - r
     - 0
     - 0
     - g_r(0)
   * - 4(r-1) + 1
     - r
     - 1
     - 0
     - g_r(x)
   * - 4(r-1) + 2
     - r
     - 2
     - 0
     - g_r(x+1)
   * - 4(r-1) + 3
     - r
     - 3
     - 0
     - leading coefficient of g_r
   * - 4n + k
     - n
     - k
     - 1
     - folded value of f_k, k = 0 to 3

g_r is the engine's partial round polynomial, the sum over its pairs of the product of the four factors along each pair (surfbird-sce specification, section Arithmetic).
res_data, res_round, res_beat and res_final are held unchanged while res_valid is high and res_ready is low.
Beats can follow on consecutive cycles when res_ready is high.


Challenges
----------

chal_ready is high from the cycle after the edge that accepts the fourth beat of a round until one challenge has been accepted.
It falls right after the accepting edge, so each round takes exactly one challenge, and a shard takes n.
A challenge offered before chal_ready waits with its data held, and is accepted on the first edge with chal_ready high.
The challenge of round n is needed for the folded values.


A shard at the ports
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - ports and registers
   * - start
     - a write of n to ROUNDS if n is to change, then a write of 1 to CTRL.START, STATUS.START_PENDING is 1 until the core takes it together with n
   * - load
     - ld_ready is high within 8 core_clk cycles of the write's handshake if the core was idle and out of reset, STATUS.BUSY is 1 and PHASE 1
   * - evaluation of round r, r = 1 to n
     - no port activity, PHASE 2, ROUND r
   * - result of round r
     - four result beats, PHASE 3
   * - challenge wait of round r
     - IRQ_STATUS.ROUND is set once the fourth beat is accepted, CHAL_WAIT is 1, PHASE 4, chal_ready is high
   * - fold of round r
     - no port activity, PHASE 5
   * - folded output
     - four beats with res_final = 1, PHASE 6
   * - done
     - IRQ_STATUS.DONE is set once the last beat is accepted, BUSY is 0, PHASE 0


Registers
---------

The slave is AXI4-Lite with 32-bit data and a 5-bit byte address.
Bits 4:2 of the address select the register and bits 1:0 are ignored.
Offset 0x1C reads 0 and ignores writes, and every response is OKAY.
In release 1.0 offset 0x18 does the same.

The slave handles one write and one read at a time, and writes and reads are independent.
A write is taken when awvalid and wvalid are both high and no write response is pending.
A response is pending up to and including the edge at which bready (rready) takes it.
awready and wready are then high together for one cycle (they are registered, so this is the cycle after the slave saw both valid), and the register is written on that handshake edge.
bvalid rises in the next cycle and holds until bready.
The slave does not take an address without its data, so a master must not wait for awready before raising wvalid.
A read is taken when arvalid is high and no read data is pending.
arready is registered in the same way: high for one cycle, the cycle after the slave saw arvalid with no read data pending.
rdata takes the register's value on that handshake edge, and rvalid rises in the next cycle and holds with rdata until rready.

A write takes effect only when wstrb[0] is 1, because every writable field is in byte 0.
The other strobe bits are ignored.
Writes to read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset value
   * - 0x00
     - ID
     - RO
     - 0x5CE00101 (0x5CE00102 in releases 2.1 and 2.2)
   * - 0x04
     - CTRL
     - RW
     - 0x00000000
   * - 0x08
     - STATUS
     - RO
     - 0x00000000, with CORE_RESET set while the core is in reset
   * - 0x0C
     - IRQ_STATUS
     - RW1C
     - 0x00000000
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0x00000000
   * - 0x14
     - CYCLES
     - RO
     - 0x00000000
   * - 0x18
     - ROUNDS
     - RW
     - 0x00000009

CTRL, IRQ_STATUS, IRQ_ENABLE and ROUNDS take their reset values from cfg_rst_n, and ID is a constant.
STATUS.START_PENDING follows CTRL.START.
The other STATUS fields and CYCLES show core state and take their reset values from core_rst_n.

.. list-table:: ID (0x00)
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:16
     - BLOCK
     - RO
     - 0x5CE0
     - block identifier
   * - 15:8
     - MAJOR
     - RO
     - 0x01
     - major revision
   * - 7:0
     - MINOR
     - RO
     - 0x01
     - minor revision, 0x02 in releases 2.1 and 2.2

ID reads 0x5CE00102 in releases 2.1 and 2.2, 0x5CE00101 in releases 1.1 and 2.0, and 0x5CE00100 in release 1.0.
Software can therefore tell from MINOR whether the block has the ROUNDS register (MINOR 0x01 or later) and the START interrupt (MINOR 0x02 or later).

.. list-table:: CTRL (0x04)
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - description
   * - 0
     - START
     - RW
     - 0
     - writing 1 requests a start, writing 0 has no effect, reads 1 while the request is pending
   * - 31:1
     -
     - RO
     - 0
     - read as 0

.. list-table:: STATUS (0x08)
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - description
   * - 0
     - BUSY
     - RO
     - 0
     - a shard is in progress, from the start acknowledge to the acceptance of the last folded value
   * - 1
     - CORE_RESET
     - RO
     - 0
     - the core's synchronized reset, from the same core_clk edge as the other fields (sampled in cfg_clk one edge later before release 2.2)
   * - 2
     - START_PENDING
     - RO
     - 0
     - a start request is pending, the same as CTRL.START
   * - 3
     - CHAL_WAIT
     - RO
     - 0
     - the core waits for a challenge
   * - 7:4
     - ROUND
     - RO
     - 0
     - current round 1 to n, 0 when idle or loading, n during the folded output
   * - 10:8
     - PHASE
     - RO
     - 0
     - 0 idle, 1 load, 2 evaluate, 3 result, 4 challenge wait, 5 fold, 6 folded output
   * - 31:11
     -
     - RO
     - 0
     - read as 0

Every field but START_PENDING shows the core as it stood after one core_clk edge, one of the four before the read's handshake edge; START_PENDING is the request at that edge.
Short phases (evaluate and fold of the last rounds, result without back-pressure) can pass between two reads, so a testbench checks PHASE only in phases that wait on a port.

.. list-table:: IRQ_STATUS (0x0C)
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - description
   * - 0
     - DONE
     - RW1C
     - 0
     - set when the last folded value of a shard has been accepted
   * - 1
     - ROUND
     - RW1C
     - 0
     - set when the fourth result beat of a round has been accepted and the core waits for its challenge
   * - 2
     - START
     - RW1C
     - 0
     - from release 2.1, set when the core takes a pending start request
   * - 31:3
     -
     - RO
     - 0
     - read as 0, and bit 2 too before release 2.1

Writing 1 to a bit clears it, and writing 0 leaves it.
A bit that is already set stays set when its event comes again, and the events are not counted.
An event is shown in IRQ_STATUS within three cfg_clk cycles of its acceptance on the result port.

.. list-table:: IRQ_ENABLE (0x10)
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - description
   * - 0
     - DONE
     - RW
     - 0
     - enables IRQ_STATUS.DONE onto irq
   * - 1
     - ROUND
     - RW
     - 0
     - enables IRQ_STATUS.ROUND onto irq
   * - 2
     - START
     - RW
     - 0
     - from release 2.1, enables IRQ_STATUS.START onto irq
   * - 31:3
     -
     - RO
     - 0
     - read as 0, and bit 2 too before release 2.1

irq is a register that is 1 when a bit of IRQ_STATUS is set together with its bit in IRQ_ENABLE, so it follows a change of either register one cfg_clk cycle later.

IRQ_STATUS.START is set at the first cfg_clk edge after the core_clk edge at which the core takes the start, which is the edge at which STATUS.START_PENDING and CTRL.START fall.
The core has then taken ROUNDS for that shard, so firmware that runs shards back to back can write ROUNDS and CTRL.START for the next shard from the START interrupt.
A start request that a cfg reset cancels sets no START event, and a start that is taken twice around a core reset (see Resets) sets START on the take that the register side sees.
Like the other bits, a set and a clear on one edge leave START set, and both new bits are cleared by a cfg reset and kept through a core reset.

.. list-table:: CYCLES (0x14)
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - CYCLES
     - RO
     - 0
     - compute cycles of the current or last shard

CYCLES is cleared when a start is acknowledged.
It counts core_clk cycles from the acceptance of the last load beat to the acceptance of the last folded value, and does not count the cycles from the acceptance of each round's fourth result beat to the acceptance of its challenge.
After DONE it holds the count of the shard until the next start is acknowledged.
A read during a shard returns the count after one of the four core_clk edges before the read's handshake edge.

.. list-table:: ROUNDS (0x18), new in release 1.1
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - description
   * - 3:0
     - ROUNDS
     - RW
     - 9
     - n, the number of rounds of the next shard to start, 1 to 9, for 2^n rows in each factor table
   * - 31:4
     -
     - RO
     - 0
     - read as 0

A write with wstrb[0] = 1 and a value of 1 to 9 in wdata[3:0] sets ROUNDS, and wdata[31:4] is ignored.
A write of 0 or of 10 to 15 in wdata[3:0] is ignored, and ROUNDS keeps its value.
The response is OKAY in both cases, so software that must know whether a write took effect reads the register back.

The core takes ROUNDS on the core_clk edge at which it takes a pending start, and keeps its own copy of n for the shard.
A write of ROUNDS while a shard runs, or while a start is pending behind a running shard, therefore acts on the next shard to start, and the shard in progress keeps its n.
A read of ROUNDS returns the register's value, which need not be the n of the shard in progress.


Resets
------

core_rst_n and cfg_rst_n are asynchronous and active low.
Each passes through a two-stage synchronizer into its own domain, and assertion and release act on that domain's clock edges.
Both clocks must run during a reset.

The minimum length of each reset is 8 rising edges of its own clock at which the port is low, so at least 7,528 ps for core_rst_n and 15,056 ps for cfg_rst_n.
A shorter reset has no defined outcome.
The derivation is in surfbird-sce specification, section Resets.

A core reset alone returns the sequencer to idle and abandons the shard in progress.
The bank contents are undefined afterwards, and a new start loads a new shard from beat 0.
The register side keeps its registers, ROUNDS included, and stays accessible, and STATUS.CORE_RESET reads 1.
A pending start request stays pending and is taken after the core leaves reset, with the value that ROUNDS holds then.
This includes a start that the core acknowledged just before its reset if the register side had not yet seen the acknowledge, and that start is then taken a second time with a new load.
A start whose acknowledge the register side had seen is not repeated, and software writes START again.
Software tells them apart during the reset: in the second STATUS read that shows CORE_RESET = 1, START_PENDING is 1 if the core takes the start after the reset and 0 if START must be written again, so the core reset is held until software has made that read.

A cfg reset alone clears the AXI slave, IRQ_STATUS, IRQ_ENABLE and any pending start request, sets ROUNDS to 9, and irq is low.
The core keeps running its shard with the n that it took, and the load, challenge and result ports are unaffected.
The next shard to start after the reset has n = 9 unless ROUNDS is written again.
A start pending when the cfg reset begins is cancelled, unless the core has taken it by the cfg reset's first reset edge, in which case that shard runs.
Either way it is taken at most once.

When both are asserted, each domain behaves as it does alone, whatever the order and overlap.

For the alignments below, the edges of a reset are counted in its domain's clock from edge 1, the first rising edge at which the port is low.
If the port is low on n edges (n at least 8), the synchronized reset is asserted after edge 2 and released after edge n + 2.

.. list-table:: Transfers against a reset
   :header-rows: 1

   * - handshake edge
     - core reset, on the ld, chal and res ports
     - cfg reset, on the AXI channels
   * - 2 or earlier
     - completes normally, after which the shard is abandoned, so a load beat or challenge taken here is lost with it and a result beat taken here has been delivered
     - completes normally, but bvalid or rvalid is held low from after edge 2, so the write response or read data of that access never appears, and a register that it wrote takes its reset value at edge 3 (a START written here follows the rule for a start pending at a cfg reset)
   * - 3 to n + 3
     - no transfer, ld_ready, chal_ready and res_valid are low
     - no transfer, awready, wready, bvalid, arready, rvalid and irq are low
   * - n + 4 and later
     - normal operation, ld_ready rises only once a start is taken, chal_ready and res_valid only within a shard
     - normal operation, an access offered in the first cycle after the release completes at edge n + 4 at the earliest

A beat offered in the cycle before edge 2 is taken at edge 2 if its ready is high then.
If the ready is low then, the beat is not taken during the reset, and after it only when the port asks for a beat again.
A result beat on offer when a core reset begins is withdrawn (res_valid falls after edge 2) without a transfer.
A load beat or challenge that the engine has not taken by edge 2 of a core reset belongs to the abandoned shard, so the top withdraws it (its valid may fall without a transfer) and restarts the load from beat 0.
The ports of the other domain see no change during a reset of one domain.

.. list-table:: Register accesses during a core reset alone
   :header-rows: 1

   * - access
     - outcome
   * - read ID
     - 0x5CE00101 (0x5CE00100 in release 1.0, 0x5CE00102 in releases 2.1 and 2.2)
   * - write 1 to CTRL.START
     - the request is held, CTRL.START and STATUS.START_PENDING read 1, and the core takes the request once out of reset, with ld_ready high within 8 core_clk cycles of its first edge out of reset
   * - read STATUS
     - CORE_RESET 1, BUSY 0, CHAL_WAIT 0, ROUND 0, PHASE 0, START_PENDING shows the request
   * - read or write IRQ_STATUS and IRQ_ENABLE
     - as out of reset, and the core reset itself raises no event
   * - read or write ROUNDS
     - as out of reset, and the start taken after the reset takes the value that ROUNDS holds then
   * - read CYCLES
     - 0

A STATUS read whose handshake is at edge 5 of a core reset or earlier may still show the core's state from before the reset, and one at edge n + 5 or earlier may still show CORE_RESET, each field from the same core_clk edge.
An event raised on edge 1 or 2 of a core reset (for example a fourth result beat accepted at edge 2) may be lost.
An event accepted from edge 1 of a cfg reset to before its edge n + 2 is lost, and one accepted at edge n + 2 or later is reported.
No reset raises an event.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI read and write of one register taken on one edge
     - the read returns the value before the write
   * - AXI write with wstrb[0] low
     - no register changes, the response is OKAY
   * - AXI write to ID, STATUS, CYCLES or an unused offset
     - ignored, the response is OKAY
   * - ROUNDS written while a shard runs, or while a start is pending
     - the shard in progress keeps its n, and the next shard to start takes the written value
   * - ROUNDS written on the edge at which the core takes a start
     - that shard takes the value before the write, and the written value acts on the shard after it
   * - IRQ_STATUS bit set by an event and cleared by a write on one edge
     - set wins, the bit reads 1 afterwards
   * - IRQ_STATUS read on the edge at which an event sets it
     - returns the value before the edge, the next read shows the bit set
   * - START written while the core is busy
     - held as pending and taken when the core returns to idle, with the value that ROUNDS holds at that edge, and a new load follows, with ld_ready high within 8 core_clk cycles of the acceptance of the last folded value
   * - START written while a request is pending
     - no further effect, one start is taken
   * - START written on the edge at which the register side sees the acknowledge and clears the pending request
     - no further effect, because a request was pending on that edge
   * - START written during a core reset
     - held and taken after the reset
   * - START pending at a cfg reset
     - cancelled, unless the core has taken it by the cfg reset's first reset edge, and never taken twice
   * - a bank read and a bank write on one edge
     - never happens by the schedule (surfbird-sce specification, section Bank port schedule), and the bank assertion in sce fails the run if it does once a core reset has acted
   * - challenge offered before chal_ready
     - not accepted until chal_ready is high, and the source holds it
   * - second challenge offered in the same round
     - not accepted, chal_ready is low until the next round's fourth beat has been accepted
   * - result beat with res_ready low
     - res_data and the sideband are held until the beat is accepted, nothing is lost and the shard waits
   * - load beat offered outside the load phase
     - not accepted until ld_ready is high
   * - reset of one domain during traffic on the other
     - the other domain's ports are unaffected
