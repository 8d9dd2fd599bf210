`timescale 1ns/1ps

module sce_latency_tb;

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
  reg res_ready = 1'b1;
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
  reg s_axi_bready = 1'b1;
  reg [4:0] s_axi_araddr = 5'd0;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b1;
  wire irq;
  wire scan_en = 1'b0;
  wire [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  sce dut (.*);

  // the edge number is counted before the clocks rise, so every process woken by an edge sees its number
  integer core_edge = 0;
  initial begin
    forever begin
      #0.470;
      core_edge = core_edge + 1;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.471;
      core_clk = 1'b0;
    end
  end

  localparam integer PAIRS = 511;
  localparam integer READS = 2 * PAIRS;

  integer limit = 8;
  integer errors = 0;
  integer collisions = 0;
  integer measured = 0;
  integer latency_min = 0;
  integer latency_max = 0;
  integer oldest = 0;
  integer newest = -1;
  integer bank_reads [0:7];
  integer read_edge [0:PAIRS-1];
  integer sum_edge [0:PAIRS-1];
  reg [127:0] first_point [0:PAIRS-1];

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

  function automatic [127:0] random_element();
    random_element = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // point 0 of a pair is the product of the four low words, read from the arrays as the banks take the address
  function automatic [127:0] low_product(input [7:0] address);
    low_product = gf_multiply(gf_multiply(dut.u_bank_low_0.u_ram.mem[address], dut.u_bank_low_1.u_ram.mem[address]),
                              gf_multiply(dut.u_bank_low_2.u_ram.mem[address], dut.u_bank_low_3.u_ram.mem[address]));
  endfunction

  function automatic string bank_name(input integer bank);
    bank_name = $sformatf("u_bank_%0s_%0d", bank % 2 ? "high" : "low", bank / 2);
  endfunction

  // each bank is read P times by the evaluate pass and P times by the fold pass of every round
  task automatic bank_edge(input integer bank, input read_request, input write_request, input ce, input we, input [7:0] address);
    integer remaining;
    integer pairs;
    integer round;
    integer pair;
    integer index;
    begin
      if (read_request && write_request) begin
        collisions = collisions + 1;
        if (collisions + errors <= 8)
          $display("LATENCY error %0s takes a read and a write at edge %0d", bank_name(bank), core_edge);
      end
      if (ce && !we) begin
        remaining = bank_reads[bank];
        bank_reads[bank] = bank_reads[bank] + 1;
        index = -1;
        pair = -1;
        for (round = 1; round <= 9 && pair < 0; round = round + 1) begin
          pairs = 256 >> (round - 1);
          if (remaining < pairs) begin
            pair = remaining;
            index = 512 - 2 * pairs + pair;
          end else if (remaining < 2 * pairs) begin
            pair = remaining - pairs;
          end else begin
            remaining = remaining - 2 * pairs;
          end
        end
        if (pair < 0) begin
          errors = errors + 1;
          if (collisions + errors <= 8)
            $display("LATENCY error %0s takes read %0d at edge %0d, beyond the shard's %0d", bank_name(bank), bank_reads[bank], core_edge, READS);
        end else if (address != pair) begin
          errors = errors + 1;
          if (collisions + errors <= 8)
            $display("LATENCY error %0s reads address %0d at edge %0d, expected pair %0d", bank_name(bank), address, core_edge, pair);
        end else if (index >= 0 && read_edge[index] < 0) begin
          read_edge[index] = core_edge;
          first_point[index] = low_product(address);
          newest = index;
        end
      end
    end
  endtask

  // a pair's first point is known by its value, so a shifted schedule is still measured
  task automatic sum_taken(input [127:0] product);
    integer index;
    integer latency;
    reg found;
    begin
      found = 1'b0;
      for (index = oldest; index <= newest && !found; index = index + 1) begin
        if (sum_edge[index] < 0 && read_edge[index] >= 0 && first_point[index] === product) begin
          found = 1'b1;
          sum_edge[index] = core_edge;
          latency = core_edge - read_edge[index];
          if (measured == 0 || latency < latency_min)
            latency_min = latency;
          if (measured == 0 || latency > latency_max)
            latency_max = latency;
          measured = measured + 1;
        end
      end
      while (oldest <= newest && sum_edge[oldest] >= 0)
        oldest = oldest + 1;
    end
  endtask

  // bank ports
  always @(posedge dut.u_bank_low_0.u_ram.clk)
    bank_edge(0, dut.u_bank_low_0.read_request, dut.u_bank_low_0.write_request,
              dut.u_bank_low_0.u_ram.ce_in, dut.u_bank_low_0.u_ram.we_in, dut.u_bank_low_0.u_ram.addr_in);

  always @(posedge dut.u_bank_high_0.u_ram.clk)
    bank_edge(1, dut.u_bank_high_0.read_request, dut.u_bank_high_0.write_request,
              dut.u_bank_high_0.u_ram.ce_in, dut.u_bank_high_0.u_ram.we_in, dut.u_bank_high_0.u_ram.addr_in);

  always @(posedge dut.u_bank_low_1.u_ram.clk)
    bank_edge(2, dut.u_bank_low_1.read_request, dut.u_bank_low_1.write_request,
              dut.u_bank_low_1.u_ram.ce_in, dut.u_bank_low_1.u_ram.we_in, dut.u_bank_low_1.u_ram.addr_in);

  always @(posedge dut.u_bank_high_1.u_ram.clk)
    bank_edge(3, dut.u_bank_high_1.read_request, dut.u_bank_high_1.write_request,
              dut.u_bank_high_1.u_ram.ce_in, dut.u_bank_high_1.u_ram.we_in, dut.u_bank_high_1.u_ram.addr_in);

  always @(posedge dut.u_bank_low_2.u_ram.clk)
    bank_edge(4, dut.u_bank_low_2.read_request, dut.u_bank_low_2.write_request,
              dut.u_bank_low_2.u_ram.ce_in, dut.u_bank_low_2.u_ram.we_in, dut.u_bank_low_2.u_ram.addr_in);

  always @(posedge dut.u_bank_high_2.u_ram.clk)
    bank_edge(5, dut.u_bank_high_2.read_request, dut.u_bank_high_2.write_request,
              dut.u_bank_high_2.u_ram.ce_in, dut.u_bank_high_2.u_ram.we_in, dut.u_bank_high_2.u_ram.addr_in);

  always @(posedge dut.u_bank_low_3.u_ram.clk)
    bank_edge(6, dut.u_bank_low_3.read_request, dut.u_bank_low_3.write_request,
              dut.u_bank_low_3.u_ram.ce_in, dut.u_bank_low_3.u_ram.we_in, dut.u_bank_low_3.u_ram.addr_in);

  always @(posedge dut.u_bank_high_3.u_ram.clk)
    bank_edge(7, dut.u_bank_high_3.read_request, dut.u_bank_high_3.write_request,
              dut.u_bank_high_3.u_ram.ce_in, dut.u_bank_high_3.u_ram.we_in, dut.u_bank_high_3.u_ram.addr_in);

  // accumulators
  always @(posedge dut.u_acc.clk) begin
    if (dut.u_acc.accumulate)
      sum_taken(dut.u_acc.product);
  end

  // AXI write, driven between cfg_clk rising edges
  task automatic axi_write(input [4:0] address, input [31:0] data);
    begin
      @(negedge cfg_clk);
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      @(negedge cfg_clk);
      while (!(s_axi_awready && s_axi_wready))
        @(negedge cfg_clk);
      @(negedge cfg_clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
  endtask

  // beat b carries element b mod 256 of factor b / 256 in both halves
  reg [255:0] beats [0:1023];

  task automatic load_shard();
    integer beat;
    begin
      for (beat = 0; beat < 1024; beat = beat + 1)
        beats[beat] = {random_element(), random_element()};
      beat = 0;
      while (beat < 1024) begin
        @(negedge core_clk);
        ld_valid = 1'b1;
        ld_data = beats[beat];
        if (ld_ready)
          beat = beat + 1;
      end
      @(negedge core_clk);
      ld_valid = 1'b0;
    end
  endtask

  // results are taken at once, and a challenge is offered whenever one is asked for
  integer results = 0;

  always @(negedge core_clk) begin
    if (res_valid)
      results = results + 1;
  end

  initial begin
    chal_valid = 1'b1;
    chal_data = random_element();
    forever begin
      @(negedge core_clk);
      if (chal_ready) begin
        @(negedge core_clk);
        chal_data = random_element();
      end
    end
  end

  task automatic finish_check();
    integer index;
    integer bank;
    integer unread;
    integer unsummed;
    begin
      unread = 0;
      unsummed = 0;
      for (index = 0; index < PAIRS; index = index + 1) begin
        if (read_edge[index] < 0)
          unread = unread + 1;
        else if (sum_edge[index] < 0)
          unsummed = unsummed + 1;
      end
      for (bank = 0; bank < 8; bank = bank + 1) begin
        if (bank_reads[bank] != READS) begin
          errors = errors + 1;
          $display("LATENCY error %0s took %0d reads, expected %0d", bank_name(bank), bank_reads[bank], READS);
        end
      end
      if (unread > 0 || unsummed > 0) begin
        errors = errors + 1;
        $display("LATENCY error %0d pairs not read, %0d read but their first point never accumulated", unread, unsummed);
      end
      $display("LATENCY pairs %0d of %0d, min %0d max %0d, limit %0d, bank collisions %0d", measured, PAIRS, latency_min, latency_max, limit, collisions);
      if (measured == 0)
        $display("LATENCY FAIL no pair measured");
      else if (errors > 0 || collisions > 0)
        $display("LATENCY FAIL max %0d, %0d errors, %0d bank collisions", latency_max, errors, collisions);
      else if (latency_max > limit)
        $display("LATENCY FAIL max %0d above %0d", latency_max, limit);
      else
        $display("LATENCY PASS max %0d", latency_max);
      $finish;
    end
  endtask

  initial begin
    begin : clear
      integer index;
      for (index = 0; index < 8; index = index + 1)
        bank_reads[index] = 0;
      for (index = 0; index < PAIRS; index = index + 1) begin
        read_edge[index] = -1;
        sum_edge[index] = -1;
      end
    end
    if (!$value$plusargs("limit=%d", limit))
      limit = 8;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    axi_write(5'h04, 32'd1);
    load_shard();
    while (results < 40 && core_edge < 20000)
      @(negedge core_clk);
    if (results < 40) begin
      errors = errors + 1;
      $display("LATENCY error watchdog at edge %0d after %0d results", core_edge, results);
    end
    repeat (16) @(negedge core_clk);
    finish_check();
  end

endmodule
