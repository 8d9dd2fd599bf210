// Release 2.1's change between release 2.0's nets (eco/start_irq.tsv binds each port), synthesized on
// the spare cells' types alone. The two new registers are spare flip-flops, which have only QN.
module start_irq (
  input reset_n,
  input start_request,
  input start_acknowledge_n,
  input status_write,
  input enable_write_n,
  input write_data,
  input status_n,
  input enable_n,
  input address_2,
  input address_2_n,
  input address_3,
  input address_3_n,
  input address_4,
  input address_4_n,
  input irq_any,
  input read_data_0,
  input read_data_1,
  input read_data_2,
  output status_next,
  output enable_next,
  output irq_any_next,
  output read_data_0_next,
  output read_data_1_next,
  output read_data_2_next
);

  wire status = ~status_n;
  wire enable = ~enable_n;

  // IRQ_STATUS.START, set on the take and cleared by a write of 1, set winning
  wire start_event = start_request & ~start_acknowledge_n;
  assign status_next = reset_n & (start_event | (status & ~(status_write & write_data)));

  // IRQ_ENABLE.START
  assign enable_next = reset_n & (enable_write_n ? enable : write_data);

  assign irq_any_next = irq_any | (status & enable);

  // ID reads 0x5CE00102, and offsets 0x0C and 0x10 return the new bits in bit 2
  wire id_read = address_4_n & address_3_n & address_2_n;
  wire status_read = address_4_n & address_3 & address_2;
  wire enable_read = address_4 & address_3_n & address_2_n;
  assign read_data_0_next = read_data_0 & ~id_read;
  assign read_data_1_next = read_data_1 | id_read;
  assign read_data_2_next = read_data_2 | (status_read & status) | (enable_read & enable);

endmodule
