// Release 2.2's change between release 2.1's nets (eco/status_scan.tsv binds each port), on the spares
// that release 2.1 left.
module status_scan (
  input core_reset,
  input scan_enable,
  output core_reset_n,
  output scan_enable_delayed
);

  // STATUS.CORE_RESET from the synchronized core reset, as PHASE and ROUND are, in place of its
  // cfg_clk sample; the read data mux takes it inverted
  assign core_reset_n = ~core_reset;

  // The scan_en tree starts at the port, and with scan_en timed in the shift mode its first loads missed
  // hold at the port budget's minimum delay of 0 (97 ps at SS, 51 ps at FF in the estimate). Eight
  // non-inverting spares ahead of the tree delay every load alike. Each is instantiated, so that synthesis
  // keeps the chain, with every input on the chain's signal.
  wire [6:0] stage;

  BUFx2_ASAP7_75t_R delay_0 (.A(scan_enable), .Y(stage[0]));
  AND2x2_ASAP7_75t_R delay_1 (.A(stage[0]), .B(stage[0]), .Y(stage[1]));
  OR2x2_ASAP7_75t_R delay_2 (.A(stage[1]), .B(stage[1]), .Y(stage[2]));
  AO21x1_ASAP7_75t_R delay_3 (.A1(stage[2]), .A2(stage[2]), .B(stage[2]), .Y(stage[3]));
  AO22x1_ASAP7_75t_R delay_4 (.A1(stage[3]), .A2(stage[3]), .B1(stage[3]), .B2(stage[3]), .Y(stage[4]));
  BUFx2_ASAP7_75t_R delay_5 (.A(stage[4]), .Y(stage[5]));
  AND2x2_ASAP7_75t_R delay_6 (.A(stage[5]), .B(stage[5]), .Y(stage[6]));
  OR2x2_ASAP7_75t_R delay_7 (.A(stage[6]), .B(stage[6]), .Y(scan_enable_delayed));

endmodule
