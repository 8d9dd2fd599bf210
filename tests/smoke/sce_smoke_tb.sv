`timescale 1ns/1ps

module sce_smoke_tb;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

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
  wire scan_en = 1'b0;
  wire [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  sce dut (.*);

  // both clocks rise in one step, so cfg_clk is edge-aligned with every other core_clk edge
  integer edge_count = 0;
  initial begin
    forever begin
      #0.470;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      edge_count = edge_count + 1;
      #0.471;
      core_clk = 1'b0;
    end
  end

  integer errors = 0;

  initial begin
    #200000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

  // reference arithmetic
  function automatic [127:0] gf_multiply(input [127:0] left, input [127:0] right);
    reg [127:0] result;
    reg [127:0] shifted;
    integer bit_index;
    begin
      result = 128'd0;
      shifted = left;
      for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin
        if (right[bit_index])
          result = result ^ shifted;
        shifted = {shifted[126:0], 1'b0} ^ (shifted[127] ? 128'h87 : 128'h0);
      end
      gf_multiply = result;
    end
  endfunction

  function automatic [127:0] times_x(input [127:0] value);
    times_x = {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  function automatic [127:0] random_element();
    random_element = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  reg [127:0] table_values [0:3][0:511];
  reg [127:0] expected [0:3];

  task automatic round_message(input integer pairs);
    integer pair;
    integer factor;
    integer point;
    reg [127:0] low;
    reg [127:0] high;
    reg [127:0] slope;
    reg [127:0] value;
    reg [127:0] product [0:3];
    begin
      for (point = 0; point < 4; point = point + 1)
        expected[point] = 128'd0;
      for (pair = 0; pair < pairs; pair = pair + 1) begin
        for (point = 0; point < 4; point = point + 1)
          product[point] = 128'd1;
        for (factor = 0; factor < 4; factor = factor + 1) begin
          low = table_values[factor][pair];
          high = table_values[factor][pair + pairs];
          slope = low ^ high;
          for (point = 0; point < 4; point = point + 1) begin
            case (point)
              0: value = low;
              1: value = low ^ times_x(slope);
              2: value = high ^ times_x(slope);
              default: value = slope;
            endcase
            product[point] = gf_multiply(product[point], value);
          end
        end
        for (point = 0; point < 4; point = point + 1)
          expected[point] = expected[point] ^ product[point];
      end
    end
  endtask

  task automatic fold_tables(input integer pairs, input [127:0] challenge);
    integer pair;
    integer factor;
    reg [127:0] low;
    reg [127:0] high;
    begin
      for (factor = 0; factor < 4; factor = factor + 1) begin
        for (pair = 0; pair < pairs; pair = pair + 1) begin
          low = table_values[factor][pair];
          high = table_values[factor][pair + pairs];
          table_values[factor][pair] = low ^ gf_multiply(challenge, low ^ high);
        end
      end
    end
  endtask

  // AXI4-Lite master, driven between cfg_clk rising edges
  task automatic axi_write(input [4:0] address, input [31:0] data);
    begin
      @(negedge cfg_clk);
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      @(negedge cfg_clk);
      while (!(s_axi_awready && s_axi_wready))
        @(negedge cfg_clk);
      @(negedge cfg_clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      while (!s_axi_bvalid)
        @(negedge cfg_clk);
      if (s_axi_bresp != 2'b00) begin
        $display("SMOKE error bresp %0d", s_axi_bresp);
        errors = errors + 1;
      end
      @(negedge cfg_clk);
      s_axi_bready = 1'b0;
    end
  endtask

  task automatic axi_read(input [4:0] address, output [31:0] data);
    begin
      @(negedge cfg_clk);
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      @(negedge cfg_clk);
      while (!s_axi_arready)
        @(negedge cfg_clk);
      @(negedge cfg_clk);
      s_axi_arvalid = 1'b0;
      while (!s_axi_rvalid)
        @(negedge cfg_clk);
      data = s_axi_rdata;
      @(negedge cfg_clk);
      s_axi_rready = 1'b0;
    end
  endtask

  task automatic check_register(input [4:0] address, input [31:0] mask, input [31:0] value, input [8*16-1:0] name);
    reg [31:0] data;
    begin
      axi_read(address, data);
      if ((data & mask) !== value) begin
        $display("SMOKE error %0s read %h, expected %h under mask %h", name, data, value, mask);
        errors = errors + 1;
      end else begin
        $display("SMOKE %0s = %h", name, data);
      end
    end
  endtask

  // core ports, driven at falling edges
  integer last_load_edge;
  integer last_result_edge;
  integer challenge_edges;

  task automatic load_shard(input bit gaps);
    integer beat;
    integer factor;
    begin
      for (factor = 0; factor < 4; factor = factor + 1)
        for (beat = 0; beat < 512; beat = beat + 1)
          table_values[factor][beat] = random_element();
      beat = 0;
      while (beat < 1024) begin
        @(negedge core_clk);
        ld_valid = !(gaps && $urandom % 4 == 0);
        ld_data = {table_values[beat / 256][beat % 256 + 256], table_values[beat / 256][beat % 256]};
        // ready is stable between rising edges, so the beat is taken at the next one
        if (ld_valid && ld_ready) begin
          beat = beat + 1;
          last_load_edge = edge_count + 1;
        end
      end
      @(negedge core_clk);
      ld_valid = 1'b0;
    end
  endtask

  task automatic receive_beat(input [3:0] round, input [1:0] beat, input bit final_value, input [127:0] value, input bit stalls);
    reg taken;
    begin
      taken = 1'b0;
      while (!taken) begin
        @(negedge core_clk);
        res_ready = !(stalls && $urandom % 3 == 0);
        taken = res_valid && res_ready;
      end
      if (res_data !== value || res_round != round || res_beat != beat || res_final != final_value) begin
        $display("SMOKE error round %0d beat %0d final %0d: got %h (%0d %0d %0d), expected %h", round, beat, final_value, res_data, res_round, res_beat, res_final, value);
        errors = errors + 1;
      end
      last_result_edge = edge_count + 1;
    end
  endtask

  task automatic send_challenge(input [127:0] value, input bit stalls);
    begin
      @(negedge core_clk);
      while (stalls && $urandom % 4 != 0)
        @(negedge core_clk);
      chal_valid = 1'b1;
      chal_data = value;
      while (!chal_ready)
        @(negedge core_clk);
      challenge_edges = challenge_edges + edge_count + 1 - last_result_edge;
      @(negedge core_clk);
      chal_valid = 1'b0;
    end
  endtask

  task automatic run_shard(input bit stalls, input bit check_status);
    integer round;
    integer pairs;
    integer beat;
    integer measured;
    reg [127:0] challenge;
    reg [31:0] data;
    begin
      challenge_edges = 0;
      axi_write(5'h04, 32'd1);
      load_shard(stalls);
      for (round = 1; round <= 9; round = round + 1) begin
        pairs = 256 >> (round - 1);
        round_message(pairs);
        for (beat = 0; beat < 4; beat = beat + 1)
          receive_beat(round[3:0], beat[1:0], 0, expected[beat], stalls);
        if (check_status && round == 3)
          check_register(5'h08, 32'h7ff, {21'd0, 3'd4, 4'd3, 1'b1, 1'b0, 1'b0, 1'b1}, "STATUS in wait");
        challenge = random_element();
        send_challenge(challenge, stalls);
        fold_tables(pairs, challenge);
      end
      for (beat = 0; beat < 4; beat = beat + 1)
        receive_beat(4'd9, beat[1:0], 1, table_values[beat][0], stalls);
      measured = last_result_edge - last_load_edge - challenge_edges;
      $display("SMOKE compute cycles %0d (stalls %0d)", measured, stalls);
      repeat (4) @(negedge core_clk);
      check_register(5'h14, 32'hffffffff, measured, "CYCLES");
      check_register(5'h0c, 32'h3, 32'h3, "IRQ_STATUS");
      axi_write(5'h0c, 32'h3);
      check_register(5'h0c, 32'h3, 32'h0, "IRQ_STATUS clear");
      check_register(5'h08, 32'h7ff, 32'h0, "STATUS idle");
    end
  endtask

  // The bank clock runs from the start of a load, so one read and one write of bank f0-low are forced onto one
  // edge while the loader idles. The bank assertion must fail once, and this run never passes.
  task automatic force_collision();
    begin
      axi_write(5'h04, 32'd1);
      while (!ld_ready)
        @(negedge core_clk);
      repeat (4) @(negedge core_clk);
      force dut.bank_read = 1'b1;
      force dut.low_write_request_0 = 1'b1;
      @(negedge core_clk);
      release dut.bank_read;
      release dut.low_write_request_0;
      $display("SMOKE collision forced at edge %0d", edge_count);
      repeat (20) @(negedge core_clk);
    end
  endtask

  initial begin
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    check_register(5'h00, 32'hffffffff, 32'h5ce00100, "ID");
    check_register(5'h08, 32'h7ff, 32'h0, "STATUS");
    if ($test$plusargs("collision")) begin
      force_collision();
      $finish;
    end
    axi_write(5'h10, 32'h3);
    check_register(5'h10, 32'h3, 32'h3, "IRQ_ENABLE");
    run_shard(1, 1);
    run_shard(0, 0);
    if (errors == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL %0d errors", errors);
    $finish;
  end

endmodule
