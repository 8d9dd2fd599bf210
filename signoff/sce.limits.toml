# surfbird-sce, one flat ASAP7 block: the specification's limits
kind = "block"
kit = "asap7"

# planned about 50,000 placed cells; the setting is a ceiling at twice that
cells = 100000

[limits]
derate_percent = 5
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each bank counted at 3 mW for static IR drop
[power]
macro_mw.fakeram_256x128 = 3.0

# functional clocks at SS: 1.0625 GHz, and cfg_clk divided by two at the top
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both domains
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# north: NoC load stream from a distant router
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# east: challenge in and round result out, transcript unit adjacent
[[timing.port]]
name = ["chal_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# south: AXI4-Lite and interrupt on cfg_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.847]
output_ns = [0.0, 0.847]

# south: scan and any other timed port, half the period of its clock
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput: 6 cycles per row pair per round over 511 pairs, plus pipeline fill and result beats
[[goal]]
figure = "bench_compute_cycles"
max = 3220

# outline fixed at RTL freeze: 211.68 um square, 46% starting utilization of the frozen netlist and banks
[[goal]]
figure = "die_area_um2"
min = 44808
max = 44809
