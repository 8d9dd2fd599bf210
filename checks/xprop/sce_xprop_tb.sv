`timescale 1ns/1ps

module sce_xprop_tb;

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
  wire scan_en = 1'b0;
  wire [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  sce dut (.*);

  // cfg_clk is core_clk divided by two and rises with every odd core_clk edge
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

  integer errors = 0;
  integer core_cycles = 0;
  integer cfg_cycles = 0;
  integer core_acted = -1;
  integer cfg_acted = -1;
  integer results = 0;

  task automatic expect_known(input [127:0] value, input string name);
    begin
      if (^value === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XPROP error %0s is unknown after edge %0d", name, core_edge);
      end
    end
  endtask

  // outputs are registered, so the middle of each core_clk cycle sees every cycle of both domains
  always @(negedge core_clk) begin
    if (core_acted < 0 && dut.core_reset === 1'b1)
      core_acted = core_edge + 1;
    // with cfg_clk low the next core_clk edge is also a cfg_clk edge
    if (cfg_acted < 0 && dut.cfg_reset === 1'b1 && cfg_clk === 1'b0)
      cfg_acted = core_edge + 1;

    if (core_acted >= 0 && core_edge >= core_acted) begin
      core_cycles = core_cycles + 1;
      expect_known(ld_ready, "ld_ready");
      expect_known(chal_ready, "chal_ready");
      expect_known(res_valid, "res_valid");
      expect_known(scan_out, "scan_out");
      if (res_valid === 1'b1) begin
        expect_known(res_data, "res_data");
        expect_known(res_round, "res_round");
        expect_known(res_beat, "res_beat");
        expect_known(res_final, "res_final");
      end
    end

    if (cfg_acted >= 0 && core_edge >= cfg_acted) begin
      cfg_cycles = cfg_cycles + 1;
      expect_known(s_axi_awready, "s_axi_awready");
      expect_known(s_axi_wready, "s_axi_wready");
      expect_known(s_axi_bvalid, "s_axi_bvalid");
      expect_known(s_axi_bresp, "s_axi_bresp");
      expect_known(s_axi_arready, "s_axi_arready");
      expect_known(s_axi_rvalid, "s_axi_rvalid");
      expect_known(s_axi_rresp, "s_axi_rresp");
      expect_known(irq, "irq");
      if (s_axi_rvalid === 1'b1)
        expect_known(s_axi_rdata, "s_axi_rdata");
    end
  end

  // AXI master, driven between cfg_clk rising edges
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
      while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
        @(negedge cfg_clk);
      @(negedge cfg_clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      while (s_axi_bvalid !== 1'b1)
        @(negedge cfg_clk);
      @(negedge cfg_clk);
      s_axi_bready = 1'b0;
    end
  endtask

  task automatic axi_read(input [4:0] address);
    begin
      @(negedge cfg_clk);
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      @(negedge cfg_clk);
      while (s_axi_arready !== 1'b1)
        @(negedge cfg_clk);
      @(negedge cfg_clk);
      s_axi_arvalid = 1'b0;
      while (s_axi_rvalid !== 1'b1)
        @(negedge cfg_clk);
      $display("XPROP read %h: %h", address, s_axi_rdata);
      @(negedge cfg_clk);
      s_axi_rready = 1'b0;
    end
  endtask

  task automatic load_shard();
    integer beat;
    integer cycle;
    begin
      beat = 0;
      cycle = 0;
      while (beat < 1024) begin
        @(negedge core_clk);
        cycle = cycle + 1;
        ld_valid = cycle % 5 != 0;
        ld_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        if (ld_valid && ld_ready === 1'b1)
          beat = beat + 1;
      end
      @(negedge core_clk);
      ld_valid = 1'b0;
    end
  endtask

  always @(negedge core_clk) begin
    if (res_valid === 1'b1 && res_ready)
      results = results + 1;
  end

  initial begin
    #20000;
    errors = errors + 1;
    $display("XPROP error watchdog after %0d results", results);
    finish_check();
  end

  task automatic finish_check();
    begin
      $display("XPROP checked %0d core_clk cycles from edge %0d and %0d cfg_clk half cycles from edge %0d, %0d results",
               core_cycles, core_acted, cfg_cycles, cfg_acted, results);
      if (core_cycles == 0 || cfg_cycles == 0)
        $display("XPROP FAIL a domain was never checked");
      else if (errors > 0)
        $display("XPROP FAIL %0d unknown outputs or errors", errors);
      else
        $display("XPROP PASS");
      $finish;
    end
  endtask

  // both resets low for the minimum of 8 edges of their own clock, from a state of unknowns
  initial begin
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1'b1;
      end
    join

    // idle
    repeat (40) @(negedge core_clk);
    axi_read(5'h08);
    axi_write(5'h10, 32'h3);

    // start and load
    axi_write(5'h04, 32'h1);
    load_shard();

    // first round's results
    res_ready = 1'b1;
    while (results < 4)
      @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    axi_read(5'h0c);
    axi_read(5'h08);
    finish_check();
  end

endmodule
