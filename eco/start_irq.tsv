# release 2.1's change (eco/start_irq.v) bound to release 2.0's routed netlist
# input PORT NET: the port reads that net
# register NAME CLOCK D_PORT QN_PORT: a spare flip-flop of that clock, its D the port's net, its QN read by the port
# output PORT NET: the port's net takes every load of that net

input reset_n u_regs/_096_
input start_request net8968
input start_acknowledge_n u_regs/_126_
input status_write u_regs/_117_
# enable write inverted, after its hold buffer
input enable_write_n u_regs/net10750
# write data bit 2 at the end of its hold-buffer chain
input write_data u_regs/net11055
input address_2 u_regs/net10996
input address_2_n u_regs/_107_
input address_3 net402
input address_3_n u_regs/_103_
input address_4 u_regs/net10717
input address_4_n u_regs/_105_
input irq_any u_regs/_186_
input read_data_0 u_regs/_049_
input read_data_1 u_regs/_150_
input read_data_2 u_regs/_154_

register irq_status_start cfg_clk status_next status_n
register irq_enable_start cfg_clk enable_next enable_n

output irq_any_next u_regs/_186_
output read_data_0_next u_regs/_049_
output read_data_1_next u_regs/_150_
output read_data_2_next u_regs/_154_
