include = "signoff/sce.limits.toml"
design = "eco/design.json"
name = "sce_eco"

# cfg_clk is core_clk divided by two outside the block, edge-aligned, and timed with it
related_clocks = [["core_clk", "cfg_clk"]]

# about 60,000 cells and three multipliers, so every tool, the equiv and rtl proofs above all, gets three times the stock time-out
patience = 3

[vars]
layout = "build/eco/flow/results"

# equiv proves the changed netlist against the patched RTL's synthesis, and rtl against the patched RTL
[files]
synth = "build/eco/synth/results/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# the constraints as the change's patch leaves them, in which scan_en is free in the shift mode
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/sce_shift.sdc"]

# the slew limit that both modes' constraints set
[timing]
max_slew_ns = 0.25

# the kit's model ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer in its own domain"

# scan_en is free in the shift mode, so the synchronizers' first stages take the reset pins there too
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer in its own domain, whose first stage takes its D input in the shift mode as well, since scan_en is timed free there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and in the RTL scan_in is unread and scan_out is tied low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the register map ignores the low two address bits, and every field is in byte 0, so only wstrb[0] is read"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register field lies above bit 3 (ROUNDS), so these write data bits have nothing to write"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY"

[power]
workload = "test=workload"
mode = "func"

# Releases 2.1 and 2.2 are made in metal alone on release 2.0's final database, built in the same build folder.
[frozen]
start = "build/flow/results/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# The changes only rewire spare cells, so no cell is added, removed, resized or moved. They reroute the nets
# of their routes' own lists (reports/12_route.txt and 13_route.txt): release 2.1's 52 (48 whose pins its
# edits change and 4 held nets that it opened) and release 2.2's 26 (19 whose pins its edits change, 2 held
# nets listed in eco/status_scan_opened.txt and 5 held nets over used spares' access places).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78

# The specification's area aim: standard cells without the spares at most release 1.1's 9,879.8 um2. Sign-off's
# figure counts the 858 spare cells and ties too, 86.9 um2 by flow/spares.tcl's table, which check_placed holds.
[[goal]]
figure = "cell_area_um2"
max = 9966.7
