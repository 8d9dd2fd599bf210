# release 2.2's change (eco/status_scan.v) bound to release 2.1's routed netlist
# input PORT NET: the port reads that net
# output PORT NET [CELL/PIN]: the port's net takes every load of that net, or that one load

# the synchronized core reset beside the register block, and the read data term of the sampled bit
input core_reset net8986
output core_reset_n u_regs/_048_ u_regs/_287_/B

# the scan_en port, whose loads move behind the delay chain
input scan_enable scan_en
output scan_enable_delayed scan_en
