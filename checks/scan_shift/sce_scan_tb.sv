`timescale 1ns/1ps

module sce_scan_tb;

  localparam int chains = 8;
  localparam int most_cycles = 8192;

  // both clocks at the shift rate, rising together
  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg cfg_rst_n = 1'b1;

  reg ld_valid = 1'b0;
  wire ld_ready;
  reg [255:0] ld_data = 256'd0;
  reg chal_valid = 1'b0;
  wire chal_ready;
  reg [127:0] chal_data = 128'd0;
  wire res_valid;
  reg res_ready = 1'b0;
  wire [127:0] res_data;
  wire [3:0] res_round;
  wire [1:0] res_beat;
  wire res_final;

  reg [4:0] s_axi_awaddr = 5'd0;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  reg [4:0] s_axi_araddr = 5'd0;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  wire irq;
  wire scan_en = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  sce dut (.*);

  // expected lengths from the stitching report, and the pattern
  int expected_length [chains];
  int pattern_bits = 0;
  int cycles = 0;
  int seed = 1;
  reg [31:0] state [chains];
  reg pattern [chains][most_cycles];
  reg observed [chains][most_cycles];

  // xorshift, one generator a chain so that no two chains carry the same bits
  function automatic reg [31:0] next_state(input reg [31:0] value);
    reg [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  initial begin : setup
    string name;
    int longest;
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected_length[chain])) begin
        $display("SCAN FAIL no expected length for chain %0d", chain);
        $finish;
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("pattern=%d", pattern_bits)) pattern_bits = longest + 256;
    if (pattern_bits <= longest) begin
      $display("SCAN FAIL pattern of %0d bits is not longer than the longest chain (%0d)", pattern_bits, longest);
      $finish;
    end

    // room for a chain twice as long as expected, so that a wrong length is measured and not only missed
    cycles = pattern_bits + 2 * longest + 16;
    if (cycles > most_cycles) begin
      $display("SCAN FAIL %0d cycles needed, the bench holds %0d", cycles, most_cycles);
      $finish;
    end
    for (int chain = 0; chain < chains; chain++) state[chain] = 32'h9e3779b9 * (chain + 1) + seed;
  end

  // data changes and scan_out is sampled on the falling edge, half a period from either rising edge
  initial begin : clock_generator
    forever begin
      #5;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(negedge core_clk) begin : shift
    if (cycle < cycles) begin
      for (int chain = 0; chain < chains; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        pattern[chain][cycle] = state[chain][0];
        scan_in[chain] <= state[chain][0];
      end

      // functional inputs and resets change at random, and no flip-flop may take them in shift
      core_rst_n <= $urandom;
      cfg_rst_n <= $urandom;
      ld_valid <= $urandom;
      ld_data <= {8{$urandom}};
      chal_valid <= $urandom;
      chal_data <= {4{$urandom}};
      res_ready <= $urandom;
      s_axi_awaddr <= $urandom;
      s_axi_awvalid <= $urandom;
      s_axi_wdata <= $urandom;
      s_axi_wstrb <= $urandom;
      s_axi_wvalid <= $urandom;
      s_axi_bready <= $urandom;
      s_axi_araddr <= $urandom;
      s_axi_arvalid <= $urandom;
      s_axi_rready <= $urandom;
    end
    cycle = cycle + 1;
    if (cycle == cycles + 1) judge();
  end

  // where a chain's output carries another chain's pattern, as when two scan inputs are crossed
  function automatic string other_pattern(input int chain);
    reg matched;
    for (int source = 0; source < chains; source++) begin
      if (source == chain) continue;
      for (int delay = 1; delay + pattern_bits <= cycles; delay++) begin
        matched = 1'b1;
        for (int bit_index = 1; bit_index < pattern_bits && matched; bit_index++)
          if ((observed[chain][delay + bit_index] ^ pattern[source][bit_index])
              != (observed[chain][delay] ^ pattern[source][0]))
            matched = 1'b0;
        if (matched) return $sformatf(", it carries chain %0d's pattern after %0d cycles", source, delay);
      end
    end
    return "";
  endfunction

  // The bit driven in cycle k appears at scan_out in cycle k + length, inverted once for each SDFH stage.
  // The length is measured as the first delay at which the whole pattern comes out, with either polarity.
  task automatic judge();
    int length;
    reg inverted;
    string measured;
    string expected;
    reg matched;
    int failures;
    string lengths;
    failures = 0;
    lengths = "";
    for (int chain = 0; chain < chains; chain++) begin
      length = -1;
      inverted = 1'b0;
      for (int delay = 1; delay + pattern_bits <= cycles && length < 0; delay++) begin
        matched = 1'b1;
        for (int bit_index = 1; bit_index < pattern_bits && matched; bit_index++)
          if ((observed[chain][delay + bit_index] ^ pattern[chain][bit_index])
              != (observed[chain][delay] ^ pattern[chain][0]))
            matched = 1'b0;
        if (matched) begin
          length = delay;
          inverted = observed[chain][delay] ^ pattern[chain][0];
        end
      end
      if (length < 0) begin
        $display("SCAN chain %0d: the %0d-bit pattern does not come out within %0d cycles%s", chain, pattern_bits, cycles,
                 other_pattern(chain));
        failures++;
      end else begin
        measured = inverted ? "inverting" : "not inverting";
        expected = expected_length[chain][0] ? "inverting" : "not inverting";
        $display("SCAN chain %0d: length %0d, %s, expected %0d, %s", chain, length, measured, expected_length[chain], expected);
        if (length != expected_length[chain] || inverted != expected_length[chain][0]) failures++;
      end
      lengths = {lengths, $sformatf(" %0d", length)};
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains, lengths%s, %0d-bit pattern", chains, lengths, pattern_bits);
    else
      $display("SCAN FAIL %0d of %0d chains wrong, lengths%s", failures, chains, lengths);
    $finish;
  endtask

endmodule
