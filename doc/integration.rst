surfbird-sce integration notes
==============================

surfbird-sce is delivered as one flat ASAP7 block, sce, of which the accelerator carries 64 beside its transcript hash unit.
Each engine takes a shard of 2^n rows of four factor tables, runs n rounds over its own variables, and sends its partial round messages and finally its four folded values back to the top.
n is set from 1 to 9 in the engine's ROUNDS register, and at its reset value of 9 a shard has 512 rows.
The ports and registers are specified in surfbird-sce interface, and the design in surfbird-sce specification.
These notes describe release 2.0, a re-spin with release 1.1's function (the ROUNDS register added to release 1.0), the same outline, pins and banks, spare cells and a slew limit of 250 ps.
Release 2.0 is commit df87bf8. Its figures come from its record run, which its release run gave again figure for figure (runs/release_2_0.rst); those of releases 1.0 and 1.1 are in the notes at their commits, b6da4d9 and 0f708d2.

Release 2.1, commit e3cba15, adds the START interrupt (IRQ_STATUS and IRQ_ENABLE bit 2) and reads 0x5CE00102 from ID, made in the metal layers of release 2.0's layout on its spare cells; its figures come from its record run, which its release run gave again (runs/release_2_1.rst).
Its pins, outline, abstract, clock trees and placement are release 2.0's, so a top built with release 2.0 takes it by its GDS and timing views alone, and the figures below hold for it except where runs/release_2_1.rst gives another.
With IRQ_ENABLE.START at 0 it behaves as release 2.0 on every port in every cycle, except for the read data of ID and bit 2 of the read data of IRQ_STATUS and IRQ_ENABLE.

Release 2.2 is made in the metal layers of release 2.1's layout on the spares that release 2.1 left.
It reads STATUS.CORE_RESET from the same core_clk edge as the other STATUS fields, and its shift constraints time scan_en instead of holding it at 1, with a chain of spare cells ahead of the scan_en tree for the hold that the budget below asks.
Its pins, outline, abstract, clock trees and placement are release 2.0's, and its ID reads 0x5CE00102 as release 2.1's does (runs/release_2_2.rst).


Clocks
------

core_clk runs at 1.0625 GHz (941 ps at SS).
cfg_clk is core_clk divided by two at the top (1,882 ps), and every cfg_clk rising edge must coincide with a core_clk rising edge at the block's pins.
The block treats the two clocks as synchronous and times every crossing between them as a single-cycle path of 941 ps, with no synchronizer.
Its constraints define both clocks at their ports with aligned edges, so the top must balance the insertion delays of the two clocks up to the block's pins.
Any skew between them is taken from the setup and hold margin of the crossings.

In shift both clocks run at 100 MHz.
No scan chain crosses between them, so their relative phase in shift does not matter.

Both clock pins are at the middle of the South edge.
Inside the block, core_clk meets the two root clock gates right after its pin, and the rest of each tree is the block's own.

The mean arrival at the block's registers, from each clock pin, was measured by sign-off's clocks check in release 2.0's record run:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - core_clk
     - 505.6 ps
     - 364.6 ps
     - 284.9 ps
   * - cfg_clk
     - 507.5 ps
     - 373.3 ps
     - 293.8 ps

No register of release 2.0 is clocked early: the input port registers sit on the clock tree's balance, as in release 1.1, and the port budgets count from the mean as before.
The input port registers of core_clk lie within 47.05 ps of the mean at every corner (39.7 ps at SS, 22.5 ps at TT, 19.4 ps at FF).
The earliest are the control registers on the ungated branch of core_clk, up to 39.7 ps before the mean at SS (u_seq/evaluate_step[3]).
The post-route ECO stage put one BUFx4_ASAP7_75t_L in front of the clock pins of u_seq/phase[0], u_seq/phase[1] and u_seq/challenge_ready for setup; challenge_ready drives chal_ready, whose clock-to-output is therefore about 24 ps later at SS than without the buffer, with the register's clock still before the mean (478.1 ps at SS).
The Liberty views and the resolved SDC hold these arrivals, so the top sees them without further figures.

The top balances its own trees to these figures, or to those of the Liberty view that the same run wrote.
The crossings between the two clocks tolerate this much skew between the two clock pins, from the extracted timing of the final layout (flow/final.tcl), beyond the block's own clock uncertainty of 28 ps for setup and 8 ps for hold:

.. list-table::
   :header-rows: 1

   * - corner
     - cfg_clk later than core_clk
     - cfg_clk earlier than core_clk
   * - SS
     - 24.8 ps
     - 120.8 ps
   * - TT
     - 10.0 ps
     - 80.4 ps
   * - FF
     - 6.5 ps
     - 54.4 ps

A later cfg_clk eats the hold of the crossings from core_clk and the setup of those from cfg_clk, and an earlier one the reverse.
Against release 1.1 (18.8, 12.8 and 9.0 ps later; 154.6, 100.1 and 62.6 ps earlier) the tolerance for a later cfg_clk is smaller at TT and FF and that for an earlier one at every corner.
Hold inside the block has 4.4 ps to spare at FF and 8.0 ps at SS in sign-off (record run), so the top should time the block flat, from its netlist and SPEF, rather than rely on the abstract alone.


Resets
------

core_rst_n and cfg_rst_n are active low and asynchronous at the pins, and each is synchronized inside the block into its own domain.
A reset acts only on clock edges, so both clocks must run while a reset is asserted.
Each reset must be held low for at least 8 rising edges of its own clock, which takes at least 7,528 ps for core_rst_n and 15,056 ps for cfg_rst_n.

At power-up, both resets are asserted together for at least 8 cfg_clk cycles with both clocks running, and may be released in either order.
The first register access may follow right after the release.
Software then sets IRQ_ENABLE if it uses the interrupt and writes 1 to CTRL.START.

Each reset can also be used alone.
A core reset abandons the shard in progress while the register side stays accessible, and a start written during it is taken afterwards.
The top must then restart that engine's load from beat 0 and discard the partial round messages that it has already taken from it.
A cfg reset clears the registers and any pending start, while a shard in progress runs on.
An AXI access outstanding at a cfg reset gets no response, so the AXI master is reset with it.
The exact outcome of a transfer at each alignment against each reset is given in surfbird-sce interface, section Resets.


Ports and budgets
-----------------

Every port is registered inside the block, and no combinational path crosses it.
The budgets below are the input and output delays that the top may use outside the block, counted from the mean clock arrival at the block's port registers.
The block is timed with a BUFx2_ASAP7_75t_R driving each input and 10 fF on each output, in both modes.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - clock
     - budget outside the block
   * - North
     - M5
     - ld_valid, ld_ready, ld_data[255:0]
     - core_clk
     - 470 ps (NoC router)
   * - East
     - M4
     - chal_valid, chal_ready, chal_data[127:0], res_valid, res_ready, res_data[127:0], res_round, res_beat, res_final
     - core_clk
     - 376 ps (transcript unit)
   * - South
     - M5
     - s_axi_* (AXI4-Lite, 32-bit data, 5-bit address), irq
     - cfg_clk
     - 847 ps
   * - South
     - M5
     - core_clk, cfg_clk, core_rst_n, cfg_rst_n
     -
     - clocks and asynchronous resets
   * - South
     - M5
     - scan_in[7:0], scan_out[7:0]
     - core_clk, and cfg_clk for chain 7
     - half the period in each mode
   * - South
     - M5
     - scan_en
     - core_clk, reaching both domains
     - 5,000 ps in shift, with a minimum of 0 (from release 2.2); in func it is held at 0 and not timed, so it must be low and settled before the first functional edge and stay low
   * - West
     -
     - none
     -
     -

The abstract has 258 pins on the North edge, 267 on the East edge and 114 on the South edge, each one shape on its edge.
VDD and VSS are the block's M9 straps, which the top's grid joins from above.

The transcript unit is meant to sit next to the East edge, and the NoC router is expected further away to the North.
The block uses signal layers M1 to M7 and its power grid takes M8 and M9, so no signal of the top can be routed across it.


Shards, challenges and results
------------------------------

Each engine has its own register slave.
A shard starts with a write of 1 to CTRL.START, after which ld_ready rises and the engine takes 2^(n+1) beats of 256 bits, four factors of 2^(n-1) beats each.
Beat i of factor k carries rows i and i + 2^(n-1) of that factor's shard.
At n = 9 that is 1,024 beats, and beat i of factor k carries rows i and i + 256.

In each round every engine sends four beats: g(0), g(x), g(x+1) and the leading coefficient of its partial round polynomial.
The top adds beat b of all 64 engines (an XOR of 64 values) to form beat b of the round message, and the transcript unit derives the round's challenge from it.
The challenge is broadcast to every engine.
An engine accepts it only after its own fourth beat has been accepted, so the top holds chal_valid and chal_data at each engine until that engine has taken the challenge.
The challenge may be offered to an engine early, and it waits there.

After the challenge of round n, each engine sends its four folded values, marked by res_final = 1 and with the factor in res_beat.
When the table fills all 64 engines, their folded values form four tables of 64 entries over the six variables that remain.

res_round, res_beat and res_final name every result beat, so the top can take beats from the engines in any order.
A result beat waits for as long as res_ready is low, with its data held, and the engine waits with it.
IRQ_STATUS.ROUND and IRQ_STATUS.DONE mark the end of each round's beats and of the shard, and STATUS can be polled instead.

The goal for a shard of nine rounds is at most 3,220 compute cycles (about 3.0 us) with res_ready held high, not counting the load and the challenge waits.
The load takes 2^(n+1) cycles, 1,024 at n = 9, when the NoC delivers a beat in every cycle.


Choosing n
----------

ROUNDS (offset 0x18) sets n for the next shard to start, from 1 to 9, and returns to 9 at a cfg reset.
The engine takes it when it takes the start, so software writes ROUNDS before CTRL.START, and a write during a shard acts on the next one.
A write of 0 or of 10 to 15 is ignored, and ROUNDS keeps its value.
Every engine of one proof must run the same n, because the top adds the beats of each round from all of them.

A shard of 512 rows (n = 9) leaves part of the accelerator idle when the table has fewer than 2^15 rows.
A table of 2^m rows fills all 64 engines at n = m - 6, for m from 7 to 15.
At 2^12 rows, for example, n = 6 gives every engine 64 rows and six rounds of 461 compute cycles, where n = 9 would run nine rounds of 3,179 on 8 engines and leave 56 idle.
The top then runs six rounds of its own over 64 folded values of each factor, instead of three over 8.

.. list-table:: A shard against n
   :header-rows: 1

   * - n
     - rows per factor
     - table that fills 64 engines
     - load beats
     - result beats
     - compute cycles
   * - 1
     - 2
     - 128
     - 4
     - 8
     - 27
   * - 2
     - 4
     - 256
     - 8
     - 12
     - 55
   * - 3
     - 8
     - 512
     - 16
     - 16
     - 95
   * - 4
     - 16
     - 1,024
     - 32
     - 20
     - 153
   * - 5
     - 32
     - 2,048
     - 64
     - 24
     - 259
   * - 6
     - 64
     - 4,096
     - 128
     - 28
     - 461
   * - 7
     - 128
     - 8,192
     - 256
     - 32
     - 855
   * - 8
     - 256
     - 16,384
     - 512
     - 36
     - 1,633
   * - 9
     - 512
     - 32,768
     - 1,024
     - 40
     - 3,179

The compute cycles are those of the testbench's run ``+test=rounds`` with res_ready held high, and the CYCLES register reads the same count.
As in the goal, the load and the challenge waits are not counted.
They fit 6(2^n - 1) + 10n + 11 + 6 min(n - 1, 2).
The sign-off workload stays the shard of nine rounds, and the goal of at most 3,220 compute cycles applies to it.

At n = 9 a release 1.1 block behaves at its load, challenge and result streams and at irq exactly as a release 1.0 block, cycle by cycle, and only reads of ID and of offset 0x18 differ.
Blocks of release 1.0 (ID 0x5CE00100) have no ROUNDS register and run n = 9 only.
Their offset 0x18 reads 0 and ignores writes, so a write of ROUNDS leaves such a block at nine rounds and 1,024 load beats.
Software that may meet both releases reads ID (0x5CE00101 in release 1.1) before it writes ROUNDS.


Idle behaviour and power
------------------------

An engine spends much of a proof waiting for the next challenge.
While it waits, the root clock gates stop the clocks of the datapath and of the banks, and only the sequencer, the loader, the port registers and the register side keep their clocks.
Both clock inputs keep running, and the top need not stop them.
The target for idle standard-cell power is at most 15% of the full-load figure, both measured at TT with the testbench's activity.
Full load is round 1's evaluation and fold passes of the nine-round workload.

The idle and full-load power at TT on the testbench's workload, from the routed netlist with its SPEF (checks/power in release 2.0's record run, spares included), is:

.. list-table::
   :header-rows: 1

   * - window
     - standard cells
     - banks
     - total
   * - full load
     - 40.747 mW
     - 24.087 mW
     - 64.835 mW
   * - idle
     - 0.972 mW
     - 1.031 mW
     - 2.003 mW

Without the spares the standard cells draw 40.714 mW at full load and 0.938 mW in idle, against release 1.1's 43.713 and 2.146 mW.

The bank figures rest on the banks' typical-only view, which charges every clock edge and each input toggle and nothing per read or write, so they are estimates.
The read data of the banks takes its activity from the workload's simulation of the plain-write bank model.

Static IR drop inside the block is at most 2% per rail, with each of the eight banks counted at 3 mW.
Sign-off's ir check, with ideal supplies on the block's M9 pin shapes, measured 0.97% on VDD (6.76 mV) and 0.42% on VSS (2.97 mV) on the same run.
That is the block's own share from its M9 grid to the cells.
The drop of the top's grid up to the block adds to it, so of a 2% budget per rail the top's grid may take at most 1.03% on VDD and 1.58% on VSS at the block's pins.

Simulations of the block at the top must use the plain-write model of fakeram_256x128 (tb/fakeram_256x128.v).
The kit's model ORs each write into the old word and gives wrong results after the first fold.


Spare cells
-----------

Release 2.0 carries 711 spare cells and 147 tie cells for a later change in metal alone.
They stand in 49 groups on a grid of 21.6 um over the standard-cell area, between the bank columns, and the 16 dense groups lie around the sequencer, loader and register block at the South middle and around the die's centre.
Every spare is named spare_<group>_<cell>_<n>, and doc/spares.rst, generated by flow/spares.tcl, lists them by type and by group with each group's place.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - logic: INV, BUF, NAND2, NOR2, AND2, OR2, AO21, AOI22, OAI22, XOR2, XNOR2, and AO22 in place of a mux, all RVT
     - 684
     - 70.6
   * - scan flip-flops SDFHx1 (LVT), 23 on core_clk and 4 on cfg_clk
     - 27
     - 9.8
   * - tie cells
     - 147
     - 6.4

A logic spare's inputs are tied through the group's tie cells, each input to the level at which its cell leaks least, and its output is open.
To use one, the change disconnects its inputs from the tie nets and connects its pins, so its tie nets and the spare itself are dont_touch and must be released first.
A spare flip-flop has its D tied low, takes its clock from an ungated leaf of its domain and sits on a scan chain, so a change that uses it needs no clock wiring and keeps the chain.
There are no spare clock gates, since a new register must sit on an ungated leaf with its enable in logic.
The spares are counted apart from the design in the flow's cell and area figures and in the power check, and the spare flip-flops are clocked in idle, which costs about 60 uW.
Release 1.1's change (the ROUNDS field, about 300 cells) would not fit the spares, which serve small changes of control.


Test
----

Every flip-flop is a scan flip-flop, and the block has eight chains.
Chains 0 to 6 are on core_clk and chain 7 is on cfg_clk, on scan_in[7:0] and scan_out[7:0].
In release 2.0 chain 0 holds 942 flip-flops, chains 1 to 6 hold 943 each and chain 7 holds 55, 6,655 in all with the 27 spare flip-flops (23 on core_clk chains, 4 on chain 7); release 1.0's chains held 939 and 47.
In shift, scan_en is 1, both clocks run at 100 MHz, and every clock gate passes its clock, so a load of the longest chain takes 943 cycles (9.43 us).
In func, scan_en must be held at 0.
The chains are stitched after placement and stitched again after the clock tree, leaf by leaf, so that neighbours on a chain share their clock buffer or gate.
Their order is that of the final netlist, and checks/scan_shift shifts a pattern through every chain of the routed netlist.
The scan flip-flop of ASAP7 has only an inverted output, so each chain inverts at every stage, and the check allows for it.


Views
-----

`make handoff` builds the hand-off views from the final routed database into build/flow/handoff/.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corner and mode
     - use at the top
   * - GDS
     - final.gds
     - all
     - layout for the chip's assembly, DRC and LVS, with the eight banks as empty cells, since the kit has no layout for fakeram_256x128
   * - LEF
     - sce.lef
     - all
     - abstract for floorplanning and routing: pins one shape each on their edge (North and South on M5, East on M4), VDD and VSS on M9, obstructions over the whole block on M1 to M9
   * - Liberty
     - sce_slow.lib, sce_typical.lib, sce_fast.lib
     - SS, TT, FF; func only
     - timing model of the block's ports, one corner a session
   * - netlist
     - final.v
     - all
     - final Verilog netlist, with scan, for gate-level simulation, flat timing and LVS
   * - SPEF
     - sce_slow.spef, sce_typical.spef, sce_fast.spef
     - SS, TT, FF
     - parasitics of the block for flat timing
   * - SDC, resolved
     - sce_func_slow.sdc to sce_shift_fast.sdc
     - each mode at each corner
     - the block's constraints for flat timing with the netlist and the SPEF of that corner
   * - SDC, source
     - sce_func.sdc, sce_shift.sdc
     - each mode
     - the files that the flow and sign-off read; they use the sign-off tool's own helper and can be read only where it is installed

ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction, and sign-off reads that extraction at every corner.

The port budgets count from the mean clock arrival at the port registers.
The source constraints find the register nearest that mean when they are read, from the parasitics then loaded.
The resolved files are therefore written from the final database with its extraction read first, one mode and one corner at a time, and each names that register's clock pin as the reference pin of every input and output delay.
They must be read with the netlist and the SPEF of their corner, and at the top the reference pins take the block's instance path in front.
Read that way, each gives the same worst setup and hold slack, and the same slack at every port, as the source file, within 0.1 ps.
The shift constraints leave scan_en free, so every clock gate passes its clock in flat timing of shift and every register is timed there, scan_en's own paths among them.
Those of releases 2.0 and 2.1 held scan_en at 1, and OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so flat timing of their shift constraints leaves every register behind a clock gate without a clock.

The Liberty is written from the func constraints without the driving cell on the clock ports, so the shift mode has no timing view and scan_en has no arc.
It holds the ports' arcs only, so the top's timing with it leaves out the paths inside the block; flat timing reads the netlist and the SPEF instead.
In the views of release 2.0's record run, setup and hold arcs stand at 413 and 411 inputs (the two resets have setup only) and clock-to-output arcs at 184 outputs; the 40 ports without an arc are those that flat timing leaves untimed in func (scan_en, the AXI address, data and strobe bits that the registers ignore, and the AXI response outputs, which are constant). Release 1.0's views had arcs at 411 and 409 inputs and 42 ports without one, since the ROUNDS register reads two more AXI write-data bits.
It lists VDD and VSS as plain input pins.
Inside the block the banks are timed from their typical-only view at every corner, so timing figures that rest on the banks, and the bank power, are estimates.

`make handoff` reads each view once with the tool that the top uses on it, and fails on any mismatch: the netlist with its SPEF and both source SDCs in OpenROAD with the kit's LEF and Liberty, each resolved SDC on the netlist in a session without the sign-off helper, the LEF in a generated top against the netlist's ports and the pin map, each Liberty in that top against the flat netlist's timed ports, and the GDS in KLayout against the LEF's pins.
Its report is read_views.txt in the hand-off folder.


Figures
-------

The measured figures (area and cells, timing, compute cycles, idle and full-load power, IR drop) are in the README, each with the run that made it.
The runs are recorded in runs/.
