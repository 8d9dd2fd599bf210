surfbird-sce integration notes
==============================

surfbird-sce is delivered as one flat ASAP7 block, sce, of which the accelerator carries 64 beside its transcript hash unit.
Each engine takes a shard of 512 rows of four factor tables, runs the nine rounds over its own variables, and sends its partial round messages and finally its four folded values back to the top.
The ports and registers are specified in surfbird-sce interface, and the design in surfbird-sce specification.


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

The mean arrival at the block's registers, from each clock pin, was measured by sign-off's clocks check on the third full pass (runs/full_third.rst):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - core_clk
     - 497.9 ps
     - 362.7 ps
     - 286.6 ps
   * - cfg_clk
     - 497.5 ps
     - 366.3 ps
     - 288.7 ps

The top balances its own trees to these figures, or to those of the Liberty view that the same run wrote.
The crossings between the two clocks tolerate this much skew between the two clock pins, from the extracted timing of the final layout (flow/final.tcl), beyond the block's own clock uncertainty of 28 ps for setup and 8 ps for hold:

.. list-table::
   :header-rows: 1

   * - corner
     - cfg_clk later than core_clk
     - cfg_clk earlier than core_clk
   * - SS
     - 20.4 ps
     - 145.9 ps
   * - TT
     - 13.7 ps
     - 94.2 ps
   * - FF
     - 9.7 ps
     - 58.3 ps

A later cfg_clk eats the hold of the crossings from core_clk and the setup of those from cfg_clk, and an earlier one the reverse.
Hold inside the block has 4.2 ps to spare at FF and 4.9 ps at SS after the ECO stage (runs/full_third.rst), so the top should time the block flat, from its netlist and SPEF, rather than rely on the abstract alone.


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
     - ports
     - clock
     - budget outside the block
   * - North
     - ld_valid, ld_ready, ld_data[255:0]
     - core_clk
     - 470 ps (NoC router)
   * - East
     - chal_valid, chal_ready, chal_data[127:0], res_valid, res_ready, res_data[127:0], res_round, res_beat, res_final
     - core_clk
     - 376 ps (transcript unit)
   * - South
     - s_axi_* (AXI4-Lite, 32-bit data, 5-bit address), irq
     - cfg_clk
     - 847 ps
   * - South
     - core_clk, cfg_clk, core_rst_n, cfg_rst_n
     -
     - clocks and asynchronous resets
   * - South
     - scan_en, scan_in[7:0], scan_out[7:0]
     - core_clk, and cfg_clk for chain 7
     - half the period in each mode
   * - West
     - none
     -
     -

The transcript unit is meant to sit next to the East edge, and the NoC router is expected further away to the North.
The block uses signal layers M1 to M7 and its power grid takes M8 and M9, so no signal of the top can be routed across it.


Shards, challenges and results
------------------------------

Each engine has its own register slave.
A shard starts with a write of 1 to CTRL.START, after which ld_ready rises and the engine takes 1,024 beats of 256 bits, four factors of 256 beats each.
Beat i of factor k carries rows i and i + 256 of that factor's shard.

In each round every engine sends four beats: g(0), g(x), g(x+1) and the leading coefficient of its partial round polynomial.
The top adds beat b of all 64 engines (an XOR of 64 values) to form beat b of the round message, and the transcript unit derives the round's challenge from it.
The challenge is broadcast to every engine.
An engine accepts it only after its own fourth beat has been accepted, so the top holds chal_valid and chal_data at each engine until that engine has taken the challenge.
The challenge may be offered to an engine early, and it waits there.

After the challenge of round nine, each engine sends its four folded values, marked by res_final = 1 and with the factor in res_beat.
Together the 64 engines' folded values form four tables of 64 entries over the six variables that remain.

res_round, res_beat and res_final name every result beat, so the top can take beats from the engines in any order.
A result beat waits for as long as res_ready is low, with its data held, and the engine waits with it.
IRQ_STATUS.ROUND and IRQ_STATUS.DONE mark the end of each round's beats and of the shard, and STATUS can be polled instead.

The goal for a shard is at most 3,220 compute cycles (about 3.0 us) with res_ready held high, not counting the load and the challenge waits.
The load takes 1,024 cycles when the NoC delivers a beat in every cycle.


Idle behaviour and power
------------------------

An engine spends much of a proof waiting for the next challenge.
While it waits, the root clock gates stop the clocks of the datapath and of the banks, and only the sequencer, the loader, the port registers and the register side keep their clocks.
Both clock inputs keep running, and the top need not stop them.
The target for idle standard-cell power is at most 15% of the full-load figure, both measured at TT with the testbench's activity.
Full load is round 1's evaluation and fold passes.

The idle and full-load power at TT on the testbench's workload, from the routed netlist with its SPEF (checks/power on the third full pass), is:

.. list-table::
   :header-rows: 1

   * - window
     - standard cells
     - banks
     - total
   * - full load
     - 43.689 mW
     - 24.051 mW
     - 67.741 mW
   * - idle
     - 2.133 mW
     - 1.031 mW
     - 3.164 mW

The bank figures rest on the banks' typical-only view, which charges every clock edge and each input toggle and nothing per read or write, so they are estimates.
The read data of the banks takes its activity from the workload's simulation of the plain-write bank model.

Static IR drop inside the block is at most 2% per rail, with each of the eight banks counted at 3 mW.
That is the block's own share from its M9 grid to the cells.
The drop of the top's grid up to the block adds to it, so the chip's budget is shared between the two levels.

Simulations of the block at the top must use the plain-write model of fakeram_256x128 (tb/fakeram_256x128.v).
The kit's model ORs each write into the old word and gives wrong results after the first fold.


Test
----

Every flip-flop is a scan flip-flop, and the block has eight chains.
Chains 0 to 6 are on core_clk and chain 7 is on cfg_clk, on scan_in[7:0] and scan_out[7:0].
In shift, scan_en is 1, both clocks run at 100 MHz, and every clock gate passes its clock.
In func, scan_en must be held at 0.
The chains are stitched after placement and stitched again after the clock tree, leaf by leaf, so that neighbours on a chain share their clock buffer or gate. Their order is that of the final netlist, and chain 7 holds every cfg_clk register.


Views
-----

The Makefile builds the hand-off views from the final routed database.

.. list-table::
   :header-rows: 1

   * - view
     - use at the top
   * - GDS
     - layout for the chip's assembly, DRC and LVS
   * - LEF
     - abstract for floorplanning and routing, with pins by edge
   * - Liberty
     - timing model of the block for the top's timing
   * - netlist
     - final Verilog netlist, with scan, for gate-level simulation and LVS
   * - SPEF
     - parasitics of the block for flat timing
   * - SDC
     - the block's constraints, one file for each mode (func and shift)

The Liberty is a timing abstract, so the top's timing with it leaves out the paths inside the block.
Flat timing reads the netlist and the SPEF instead.
The banks have only a typical timing view, so figures that rest on it are estimates.


Figures
-------

The measured figures (area and cells, timing, compute cycles, idle and full-load power, IR drop) are in the README, each with the run that made it.
The runs are recorded in runs/.
