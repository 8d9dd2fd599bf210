`timescale 1ns/1ps

// Lockstep of release 1.0 (r10_sce, a copy of rtl/ with every module name prefixed, made by eco/lockstep.sh) and
// the release 1.1 RTL (sce) at ROUNDS = 9, the reset value: the bench never writes offset 0x18.
// Both take the same inputs in every cycle. The stimulus acts on release 1.0's outputs, and every output port of
// the two is compared at each falling edge of core_clk, that is in every core_clk cycle, from the fourth core_clk
// edge of the power-on resets. The one exception is s_axi_rdata while it holds the data of a read of 0x00 (ID) or 0x18
// (from that read's handshake to the next one): there release 1.0 must show 0x5CE00100 and 0, and release 1.1
// 0x5CE00101 and 9. s_axi_rdata has no reset, so it is compared from the first read's handshake.
//
// Plusargs: +seed=N, +cycles=N (core cycles, default 24000), +resets=0 to leave out the core and the cfg reset
// in mid-run, +plant=PORT to delay that port of release 1.1 by one core cycle in the comparison (a planted
// difference, to show that the comparison fails; never in a normal run).
// Verdict: one line LOCKSTEP PASS or LOCKSTEP FAIL, and a non-zero exit ($fatal) on a fail.

module lockstep_tb;

  // inputs, common to both
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic ld_valid = 0;
  logic [255:0] ld_data = '0;
  logic chal_valid = 0;
  logic [127:0] chal_data = '0;
  logic res_ready = 0;
  logic [4:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_bready = 0;
  logic [4:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_rready = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;

  // outputs of release 1.0 (a_) and of release 1.1 (b_)
  wire a_ld_ready, b_ld_ready;
  wire a_chal_ready, b_chal_ready;
  wire a_res_valid, b_res_valid;
  wire [127:0] a_res_data, b_res_data;
  wire [3:0] a_res_round, b_res_round;
  wire [1:0] a_res_beat, b_res_beat;
  wire a_res_final, b_res_final;
  wire a_s_axi_awready, b_s_axi_awready;
  wire a_s_axi_wready, b_s_axi_wready;
  wire [1:0] a_s_axi_bresp, b_s_axi_bresp;
  wire a_s_axi_bvalid, b_s_axi_bvalid;
  wire a_s_axi_arready, b_s_axi_arready;
  wire [31:0] a_s_axi_rdata, b_s_axi_rdata;
  wire [1:0] a_s_axi_rresp, b_s_axi_rresp;
  wire a_s_axi_rvalid, b_s_axi_rvalid;
  wire a_irq, b_irq;
  wire [7:0] a_scan_out, b_scan_out;

  r10_sce release_1_0 (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .ld_valid(ld_valid), .ld_ready(a_ld_ready), .ld_data(ld_data),
    .chal_valid(chal_valid), .chal_ready(a_chal_ready), .chal_data(chal_data),
    .res_valid(a_res_valid), .res_ready(res_ready), .res_data(a_res_data), .res_round(a_res_round),
    .res_beat(a_res_beat), .res_final(a_res_final),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(a_s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(a_s_axi_wready),
    .s_axi_bresp(a_s_axi_bresp), .s_axi_bvalid(a_s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(a_s_axi_arready),
    .s_axi_rdata(a_s_axi_rdata), .s_axi_rresp(a_s_axi_rresp), .s_axi_rvalid(a_s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .irq(a_irq), .scan_en(scan_en), .scan_in(scan_in), .scan_out(a_scan_out));

  sce release_1_1 (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .ld_valid(ld_valid), .ld_ready(b_ld_ready), .ld_data(ld_data),
    .chal_valid(chal_valid), .chal_ready(b_chal_ready), .chal_data(chal_data),
    .res_valid(b_res_valid), .res_ready(res_ready), .res_data(b_res_data), .res_round(b_res_round),
    .res_beat(b_res_beat), .res_final(b_res_final),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(b_s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(b_s_axi_wready),
    .s_axi_bresp(b_s_axi_bresp), .s_axi_bvalid(b_s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(b_s_axi_arready),
    .s_axi_rdata(b_s_axi_rdata), .s_axi_rresp(b_s_axi_rresp), .s_axi_rvalid(b_s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .irq(b_irq), .scan_en(scan_en), .scan_in(scan_in), .scan_out(b_scan_out));

  // settings
  int seed = 1;
  longint run_cycles = 24000;
  bit with_resets = 1;
  string plant = "";
  int planted = 0;
  int ld_gap_percent;
  int res_stall_percent;
  int axi_idle_percent;

  // clocks as in tb/sce_tb.sv: cfg_clk is core_clk divided by two, rising edges aligned
  real high_ns = 0.470;
  real low_ns = 0.471;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  initial begin : clock_generator
    forever begin
      #(low_ns);
      core_cycle = core_cycle + 1;
      if (!cfg_clk) cfg_cycle = cfg_cycle + 1;
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(high_ns);
      core_clk = 0;
    end
  end

  // bench copies of the reset synchronizers, for the AXI master
  logic cfg_sync_1 = 0;
  logic cfg_sync_2 = 0;
  always @(posedge cfg_clk) begin
    cfg_sync_1 <= cfg_rst_n;
    cfg_sync_2 <= cfg_sync_1;
  end
  wire cfg_in_reset = !cfg_sync_2;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // elements as the bench's random shards draw them, uniform or with the edges of the field mixed in
  function automatic logic [127:0] random_element();
    int draw;
    draw = $urandom_range(15, 0);
    case (draw)
      0: return '0;
      1: return 128'h1;
      2: return 128'h1 << 127;
      3: return '1;
      4: return 128'h1 << $urandom_range(127, 0);
      5: return 128'h87;
      6: return random_word() & random_word() & random_word();
      default: return random_word();
    endcase
  endfunction

  // verdict
  bit failed = 0;
  bit compare_on = 0;

  task automatic lockstep_fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("LOCKSTEP FAIL %s (seed %0d)", reason, seed);
      $fatal(1, "lockstep difference");
    end
  endtask

  // load source: random gaps, a beat held until it is taken, offered in any phase
  always @(posedge core_clk) begin : load_source
    if (ld_valid && !a_ld_ready) begin
    end else if ($urandom_range(99, 0) >= ld_gap_percent) begin
      ld_valid <= 1;
      ld_data <= {random_element(), random_element()};
    end else begin
      ld_valid <= 0;
      ld_data <= {random_word(), random_word()};
    end
  end

  // challenge source: a random delay after each accepted challenge, often before chal_ready (an early offer),
  // sometimes hundreds of cycles (the idle window with the root gates off)
  int chal_countdown = 0;

  function automatic int challenge_delay();
    int draw;
    draw = $urandom_range(99, 0);
    if (draw < 15) return 0;
    if (draw < 88) return $urandom_range(40, 1);
    return $urandom_range(800, 300);
  endfunction

  always @(posedge core_clk) begin : challenge_source
    if (chal_valid && !a_chal_ready) begin
    end else if (chal_valid && a_chal_ready) begin
      chal_valid <= 0;
      chal_data <= random_word();
      chal_countdown = challenge_delay();
    end else if (chal_countdown > 0) begin
      chal_countdown = chal_countdown - 1;
      chal_data <= random_word();
    end else begin
      chal_valid <= 1;
      chal_data <= random_element();
    end
  end

  // result sink: random back-pressure, with a long stall now and then
  int res_stall_left = 0;

  always @(posedge core_clk) begin : result_sink
    if (res_stall_left > 0) begin
      res_stall_left = res_stall_left - 1;
      res_ready <= 0;
    end else if ($urandom_range(999, 0) < 2) begin
      res_stall_left = $urandom_range(200, 20);
      res_ready <= 0;
    end else
      res_ready <= $urandom_range(99, 0) >= res_stall_percent;
  end

  // AXI master, a read and a write at a time on independent channels, at random times. Reads cover every offset
  // 0x00 to 0x1C with random low address bits; writes go to CTRL, IRQ_STATUS and IRQ_ENABLE only.
  int read_state = 0;
  int write_state = 0;
  logic [2:0] read_target = '0;
  logic [2:0] write_target = '0;

  always @(posedge cfg_clk) begin : axi_read_master
    if (cfg_in_reset) begin
      read_state = 0;
      s_axi_arvalid <= 0;
      s_axi_rready <= 0;
    end else case (read_state)
      0: if ($urandom_range(99, 0) >= axi_idle_percent) begin
        read_target = 3'($urandom_range(7, 0));
        s_axi_araddr <= {read_target, 2'($urandom)};
        s_axi_arvalid <= 1;
        read_state = 1;
      end else
        s_axi_araddr <= 5'($urandom);
      1: if (s_axi_arvalid && a_s_axi_arready) begin
        s_axi_arvalid <= 0;
        s_axi_araddr <= 5'($urandom);
        s_axi_rready <= $urandom_range(2, 0) != 0;
        read_state = 2;
      end
      default: if (a_s_axi_rvalid && s_axi_rready) begin
        s_axi_rready <= 0;
        read_state = 0;
      end else
        s_axi_rready <= $urandom_range(2, 0) != 0;
    endcase
  end

  function automatic logic [2:0] write_register_pick();
    int draw;
    draw = $urandom_range(5, 0);
    case (draw)
      0, 1: return 3'd1;
      2, 3: return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  always @(posedge cfg_clk) begin : axi_write_master
    if (cfg_in_reset) begin
      write_state = 0;
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_bready <= 0;
    end else case (write_state)
      0: if ($urandom_range(99, 0) >= axi_idle_percent + (100 - axi_idle_percent) / 2) begin
        write_target = write_register_pick();
        s_axi_awaddr <= {write_target, 2'($urandom)};
        s_axi_wdata <= write_target == 3'd1 ? ($urandom_range(3, 0) != 0 ? 32'h1 : $urandom) : $urandom;
        s_axi_wstrb <= $urandom_range(9, 0) != 0 ? 4'($urandom) | 4'h1 : 4'($urandom) & 4'he;
        s_axi_awvalid <= 1;
        s_axi_wvalid <= 1;
        write_state = 1;
      end
      1: if (s_axi_awvalid && a_s_axi_awready) begin
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        s_axi_awaddr <= 5'($urandom);
        s_axi_wdata <= $urandom;
        s_axi_wstrb <= 4'($urandom);
        s_axi_bready <= $urandom_range(2, 0) != 0;
        write_state = 2;
      end
      default: if (a_s_axi_bvalid && s_axi_bready) begin
        s_axi_bready <= 0;
        write_state = 0;
      end else
        s_axi_bready <= $urandom_range(2, 0) != 0;
    endcase
  end

  // what the run did, counted on release 1.0's ports
  longint loads = 0;
  longint results = 0;
  longint challenges = 0;
  longint shards_done = 0;
  longint irq_rises = 0;
  longint reads [8] = '{default: 0};
  longint writes [8] = '{default: 0};
  longint id_reads = 0;
  longint rounds_reads = 0;
  bit read_seen = 0;
  logic [2:0] read_offset = '0;
  logic irq_before = 0;

  always @(posedge core_clk) begin : core_counts
    if (ld_valid && a_ld_ready) loads = loads + 1;
    if (chal_valid && a_chal_ready) challenges = challenges + 1;
    if (a_res_valid && res_ready) begin
      results = results + 1;
      if (a_res_final && a_res_beat == 2'd3) shards_done = shards_done + 1;
    end
  end

  always @(posedge cfg_clk) begin : cfg_counts
    // reads of ID and 0x18 whose data was checked, counted at the read data's handshake
    if (read_seen && a_s_axi_rvalid && s_axi_rready && read_offset == 3'd0) id_reads = id_reads + 1;
    if (read_seen && a_s_axi_rvalid && s_axi_rready && read_offset == 3'd6) rounds_reads = rounds_reads + 1;
    if (s_axi_arvalid && a_s_axi_arready) begin
      reads[s_axi_araddr[4:2]] = reads[s_axi_araddr[4:2]] + 1;
      read_seen = 1;
      read_offset = s_axi_araddr[4:2];
    end
    if (s_axi_awvalid && a_s_axi_awready && s_axi_wstrb[0]) writes[s_axi_awaddr[4:2]] = writes[s_axi_awaddr[4:2]] + 1;
    if (a_irq && !irq_before) irq_rises = irq_rises + 1;
    irq_before = a_irq;
  end

  // release 1.1's outputs one core cycle late, for a planted difference
  logic [127:0] late_res_data;
  logic late_res_valid, late_ld_ready, late_chal_ready, late_irq, late_s_axi_rvalid;
  logic [31:0] late_s_axi_rdata;

  always @(posedge core_clk) begin
    late_res_data <= b_res_data;
    late_res_valid <= b_res_valid;
    late_ld_ready <= b_ld_ready;
    late_chal_ready <= b_chal_ready;
    late_irq <= b_irq;
    late_s_axi_rvalid <= b_s_axi_rvalid;
    late_s_axi_rdata <= b_s_axi_rdata;
  end

  // planted: 1 res_data, 2 res_valid, 3 ld_ready, 4 chal_ready, 5 irq, 6 s_axi_rvalid, 7 s_axi_rdata
  wire [127:0] cmp_res_data = planted == 1 ? late_res_data : b_res_data;
  wire cmp_res_valid = planted == 2 ? late_res_valid : b_res_valid;
  wire cmp_ld_ready = planted == 3 ? late_ld_ready : b_ld_ready;
  wire cmp_chal_ready = planted == 4 ? late_chal_ready : b_chal_ready;
  wire cmp_irq = planted == 5 ? late_irq : b_irq;
  wire cmp_s_axi_rvalid = planted == 6 ? late_s_axi_rvalid : b_s_axi_rvalid;
  wire [31:0] cmp_s_axi_rdata = planted == 7 ? late_s_axi_rdata : b_s_axi_rdata;

  task automatic compare(input string port, input logic [127:0] release_1_0_value, input logic [127:0] release_1_1_value);
    if (release_1_0_value !== release_1_1_value)
      lockstep_fail($sformatf("port %s cycle %0d (%0t): release 1.0 %0h, release 1.1 %0h", port, core_cycle, $realtime,
                              release_1_0_value, release_1_1_value));
  endtask

  always @(negedge core_clk) begin : comparison
    if (compare_on && !failed) begin
      compare("ld_ready", a_ld_ready, cmp_ld_ready);
      compare("chal_ready", a_chal_ready, cmp_chal_ready);
      compare("res_valid", a_res_valid, cmp_res_valid);
      compare("res_data", a_res_data, cmp_res_data);
      compare("res_round", a_res_round, b_res_round);
      compare("res_beat", a_res_beat, b_res_beat);
      compare("res_final", a_res_final, b_res_final);
      compare("s_axi_awready", a_s_axi_awready, b_s_axi_awready);
      compare("s_axi_wready", a_s_axi_wready, b_s_axi_wready);
      compare("s_axi_bresp", a_s_axi_bresp, b_s_axi_bresp);
      compare("s_axi_bvalid", a_s_axi_bvalid, b_s_axi_bvalid);
      compare("s_axi_arready", a_s_axi_arready, b_s_axi_arready);
      compare("s_axi_rresp", a_s_axi_rresp, b_s_axi_rresp);
      compare("s_axi_rvalid", a_s_axi_rvalid, cmp_s_axi_rvalid);
      compare("irq", a_irq, cmp_irq);
      compare("scan_out", a_scan_out, b_scan_out);
      if (read_seen) begin
        if (read_offset == 3'd0 || read_offset == 3'd6) begin
          if (a_s_axi_rdata !== (read_offset == 3'd0 ? 32'h5ce00100 : 32'h0)
              || cmp_s_axi_rdata !== (read_offset == 3'd0 ? 32'h5ce00101 : 32'h9))
            lockstep_fail($sformatf("port s_axi_rdata cycle %0d (%0t) on a read of %s: release 1.0 %h (expected %h), release 1.1 %h (expected %h)",
                                    core_cycle, $realtime, read_offset == 3'd0 ? "ID (0x00)" : "ROUNDS (0x18)", a_s_axi_rdata,
                                    read_offset == 3'd0 ? 32'h5ce00100 : 32'h0, cmp_s_axi_rdata,
                                    read_offset == 3'd0 ? 32'h5ce00101 : 32'h9));
        end else
          compare("s_axi_rdata", a_s_axi_rdata, cmp_s_axi_rdata);
      end
    end
  end

  // resets: both from time zero, then one core reset and one cfg reset at random times in mid-run
  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic cfg_reset_pulse(input int length);
    @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 0;
    repeat (length) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1;
  endtask

  initial begin : main
    longint core_reset_at;
    longint cfg_reset_at;
    string missing;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    if ($test$plusargs("resets=0")) with_resets = 0;
    void'($value$plusargs("plant=%s", plant));
    void'($urandom(seed));
    case (plant)
      "": planted = 0;
      "res_data": planted = 1;
      "res_valid": planted = 2;
      "ld_ready": planted = 3;
      "chal_ready": planted = 4;
      "irq": planted = 5;
      "s_axi_rvalid": planted = 6;
      "s_axi_rdata": planted = 7;
      default: lockstep_fail($sformatf("unknown +plant=%s", plant));
    endcase
    if (plant != "") $display("note: +plant=%s delays release 1.1's %s by one core cycle in the comparison", plant, plant);
    ld_gap_percent = $urandom_range(40, 0);
    res_stall_percent = $urandom_range(50, 0);
    axi_idle_percent = $urandom_range(90, 40);
    core_reset_at = $urandom_range(int'(run_cycles * 3 / 4), int'(run_cycles / 4));
    cfg_reset_at = $urandom_range(int'(run_cycles * 3 / 4), int'(run_cycles / 4));

    // compare from the edge after the first reset edges of both domains, as tb/sce_tb.sv judges its ports
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    compare_on = 1;
    repeat (18) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1;
    core_rst_n = 1;

    fork
      if (with_resets) begin
        while (core_cycle < core_reset_at) @(negedge core_clk);
        core_reset_pulse($urandom_range(12, 8));
      end
      if (with_resets) begin
        while (core_cycle < cfg_reset_at) @(negedge core_clk);
        cfg_reset_pulse($urandom_range(12, 8));
      end
      while (core_cycle < run_cycles) @(negedge core_clk);
    join

    // the run must have done enough for its verdict to mean something
    missing = "";
    if (shards_done < 2) missing = {missing, $sformatf(" %0d shards done", shards_done)};
    foreach (reads[offset]) if (reads[offset] == 0) missing = {missing, $sformatf(" no read of %h", 5'(offset * 4))};
    if (writes[1] == 0 || writes[3] == 0 || writes[4] == 0) missing = {missing, " no write of CTRL, IRQ_STATUS or IRQ_ENABLE"};
    if (id_reads == 0 || rounds_reads == 0) missing = {missing, " no read of ID or 0x18 taken"};
    if (irq_rises == 0) missing = {missing, " irq never rose"};
    if (missing != "") lockstep_fail({"stimulus too weak:", missing});
    if (!failed)
      $display("LOCKSTEP PASS seed %0d, %0d core cycles, %0d shards done, %0d load beats, %0d results, %0d challenges, reads %0d %0d %0d %0d %0d %0d %0d %0d (ID %0d and 0x18 %0d checked), writes CTRL %0d IRQ_STATUS %0d IRQ_ENABLE %0d, irq rose %0d times, resets %0s",
               seed, core_cycle, shards_done, loads, results, challenges, reads[0], reads[1], reads[2], reads[3], reads[4],
               reads[5], reads[6], reads[7], id_reads, rounds_reads, writes[1], writes[3], writes[4], irq_rises,
               with_resets ? $sformatf("core at %0d, cfg at %0d", core_reset_at, cfg_reset_at) : "none");
    $finish;
  end

endmodule
