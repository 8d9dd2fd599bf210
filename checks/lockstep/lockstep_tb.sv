`timescale 1ns/1ps

module lockstep_tb;

  localparam logic [4:0] address_id = 5'h00;
  localparam logic [4:0] address_ctrl = 5'h04;
  localparam logic [4:0] address_irq_status = 5'h0c;
  localparam logic [4:0] address_irq_enable = 5'h10;
  localparam logic [4:0] address_rounds = 5'h18;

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

  // outputs of the reference release (old_) and of the design under test (new_)
  wire old_ld_ready, new_ld_ready;
  wire old_chal_ready, new_chal_ready;
  wire old_res_valid, new_res_valid;
  wire [127:0] old_res_data, new_res_data;
  wire [3:0] old_res_round, new_res_round;
  wire [1:0] old_res_beat, new_res_beat;
  wire old_res_final, new_res_final;
  wire old_s_axi_awready, new_s_axi_awready;
  wire old_s_axi_wready, new_s_axi_wready;
  wire [1:0] old_s_axi_bresp, new_s_axi_bresp;
  wire old_s_axi_bvalid, new_s_axi_bvalid;
  wire old_s_axi_arready, new_s_axi_arready;
  wire [31:0] old_s_axi_rdata, new_s_axi_rdata;
  wire [1:0] old_s_axi_rresp, new_s_axi_rresp;
  wire old_s_axi_rvalid, new_s_axi_rvalid;
  wire old_irq, new_irq;
  wire [7:0] old_scan_out, new_scan_out;

  `LOCKSTEP_REFERENCE old_release (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .ld_valid(ld_valid), .ld_ready(old_ld_ready), .ld_data(ld_data),
    .chal_valid(chal_valid), .chal_ready(old_chal_ready), .chal_data(chal_data),
    .res_valid(old_res_valid), .res_ready(res_ready), .res_data(old_res_data), .res_round(old_res_round),
    .res_beat(old_res_beat), .res_final(old_res_final),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(old_s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(old_s_axi_wready),
    .s_axi_bresp(old_s_axi_bresp), .s_axi_bvalid(old_s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(old_s_axi_arready),
    .s_axi_rdata(old_s_axi_rdata), .s_axi_rresp(old_s_axi_rresp), .s_axi_rvalid(old_s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(old_irq), .scan_en(scan_en), .scan_in(scan_in), .scan_out(old_scan_out));

  sce new_release (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .ld_valid(ld_valid), .ld_ready(new_ld_ready), .ld_data(ld_data),
    .chal_valid(chal_valid), .chal_ready(new_chal_ready), .chal_data(chal_data),
    .res_valid(new_res_valid), .res_ready(res_ready), .res_data(new_res_data), .res_round(new_res_round),
    .res_beat(new_res_beat), .res_final(new_res_final),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(new_s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(new_s_axi_wready),
    .s_axi_bresp(new_s_axi_bresp), .s_axi_bvalid(new_s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(new_s_axi_arready),
    .s_axi_rdata(new_s_axi_rdata), .s_axi_rresp(new_s_axi_rresp), .s_axi_rvalid(new_s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(new_irq), .scan_en(scan_en), .scan_in(scan_in), .scan_out(new_scan_out));

  // settings
  int seed = 1;
  longint cycle_budget = 0;
  int sweeps = 12;
  string plant = "";
  int planted = 0;
  string old_name = "1.1";
  string new_name = "2.0";

  // read data bits left out of the comparison, and bits that a plant flips in the design's read data, by offset
  logic [31:0] rdata_except [8] = '{default: '0};
  logic [31:0] rdata_flip [8] = '{default: '0};

  // IRQ_ENABLE bits that no write of the stimulus sets, unless a plant lets it
  logic [31:0] enable_zero = '0;
  bit enable_unheld = 0;

  // clocks as in the project's testbench: cfg_clk is core_clk divided by two, rising edges aligned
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

  // bench copies of the reset synchronizers
  logic core_sync_1 = 0;
  logic core_sync_2 = 0;
  logic cfg_sync_1 = 0;
  logic cfg_sync_2 = 0;

  always @(posedge core_clk) begin
    core_sync_1 <= core_rst_n;
    core_sync_2 <= core_sync_1;
  end

  always @(posedge cfg_clk) begin
    cfg_sync_1 <= cfg_rst_n;
    cfg_sync_2 <= cfg_sync_1;
  end

  wire core_in_reset = !core_sync_2;
  wire cfg_in_reset = !cfg_sync_2;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // uniform elements with the edges of the field mixed in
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

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // verdict
  bit failed = 0;
  bit compare_on = 0;

  task automatic lockstep_fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("LOCKSTEP FAIL %s (seed %0d)", reason, seed);
      $fatal(1, "lockstep fail");
    end
  endtask

  // Handshakes and counts are taken at the rising edges, before the edge acts, and the sources drive the
  // inputs at the falling edge of core_clk after them. No input then changes near a rising edge, so a gated
  // or early clock in either release samples the same value as the root clock does.
  bit ld_taken = 0;
  bit chal_taken = 0;
  bit res_taken = 0;
  bit aw_taken = 0;
  bit w_taken = 0;
  bit b_taken = 0;
  bit ar_taken = 0;
  bit r_taken = 0;

  // knobs, set by the scenario for each shard
  int ld_gap_percent = 0;
  int res_stall_percent = 0;
  int res_long_stall_permille = 0;
  int chal_early_percent = 0;
  int chal_zero_percent = 100;
  int chal_long_percent = 0;
  int chal_short_longest = 0;
  int chal_force_round = 0;
  int chal_force_delay = 0;
  int axi_idle_percent = 60;
  int axi_ready_percent = 67;

  // shard progress and coverage, on the reference's ports
  longint started = 0;
  longint ended = 0;
  bit engine_busy = 0;
  bit ld_ready_before = 0;
  bit chal_ready_before = 0;
  int wait_round = 0;
  longint shard_loads = 0;
  longint shard_pressure = 0;
  bit shard_chained = 0;
  longint last_end_cycle = -1000;
  bit last_clean_full = 0;
  longint done_at [10] = '{default: 0};
  longint clean_full = 0;
  longint clean_chained = 0;
  longint abandoned = 0;
  longint abandoned_load = 0;
  longint abandoned_wait = 0;
  longint abandoned_compute = 0;
  int last_done_rounds = 0;
  longint rounds_changes = 0;
  longint loads = 0;
  longint results = 0;
  longint challenges = 0;
  longint ld_gaps = 0;
  longint res_stalls = 0;
  longint chal_wait_length = 0;
  longint long_waits = 0;
  longint longest_wait = 0;
  longint early_challenges = 0;
  bit chal_offered_early = 0;

  always @(posedge core_clk) begin : core_monitor
    ld_taken = ld_valid && old_ld_ready;
    chal_taken = chal_valid && old_chal_ready;
    res_taken = old_res_valid && res_ready;

    if (core_in_reset && engine_busy) begin
      engine_busy = 0;
      ended = ended + 1;
      abandoned = abandoned + 1;
      if (ld_ready_before) abandoned_load = abandoned_load + 1;
      else if (chal_ready_before) abandoned_wait = abandoned_wait + 1;
      else abandoned_compute = abandoned_compute + 1;
      last_clean_full = 0;
    end

    if (old_ld_ready && !ld_ready_before) begin
      started = started + 1;
      engine_busy = 1;
      shard_loads = 0;
      shard_pressure = 0;
      shard_chained = core_cycle - last_end_cycle <= 8;
    end

    if (ld_taken) begin
      loads = loads + 1;
      shard_loads = shard_loads + 1;
    end
    if (old_ld_ready && !ld_valid) begin
      ld_gaps = ld_gaps + 1;
      shard_pressure = shard_pressure + 1;
    end
    if (old_res_valid && !res_ready) begin
      res_stalls = res_stalls + 1;
      shard_pressure = shard_pressure + 1;
    end

    if (chal_taken) begin
      challenges = challenges + 1;
      if (chal_offered_early) early_challenges = early_challenges + 1;
    end
    if (old_chal_ready) chal_wait_length = chal_wait_length + 1;
    else begin
      if (chal_wait_length >= 300) long_waits = long_waits + 1;
      if (chal_wait_length > longest_wait) longest_wait = chal_wait_length;
      chal_wait_length = 0;
    end

    if (res_taken) begin
      results = results + 1;
      if (!old_res_final && old_res_beat == 2'd3) wait_round = int'(old_res_round);
      if (old_res_final && old_res_beat == 2'd3 && engine_busy) begin
        engine_busy = 0;
        ended = ended + 1;
        done_at[old_res_round] = done_at[old_res_round] + 1;
        if (int'(old_res_round) != last_done_rounds) rounds_changes = rounds_changes + 1;
        last_done_rounds = int'(old_res_round);
        if (old_res_round == 4'd9 && shard_pressure == 0) begin
          clean_full = clean_full + 1;
          if (shard_chained && last_clean_full) clean_chained = clean_chained + 1;
          last_clean_full = 1;
        end else
          last_clean_full = 0;
        last_end_cycle = core_cycle;
      end
    end

    ld_ready_before = old_ld_ready;
    chal_ready_before = old_chal_ready;
  end

  // register port counts
  longint reads [8] = '{default: 0};
  longint writes [8] = '{default: 0};
  longint rounds_writes [16] = '{default: 0};
  longint strobe_low_writes = 0;
  longint busy_starts = 0;
  longint reset_starts = 0;
  longint id_reads = 0;
  longint rounds_reads = 0;
  longint irq_rises = 0;
  longint reads_after_reset = 0;
  longint writes_after_reset = 0;
  longint offers_in_reset = 0;
  bit read_pending_seen = 0;
  logic [2:0] read_offset = '0;
  bit irq_before = 0;
  bit cfg_reset_before = 1;
  int cfg_since_reset = 100;
  longint excepted_reads [8] = '{default: 0};
  longint enable_cleared = 0;

  always @(posedge cfg_clk) begin : cfg_monitor
    aw_taken = s_axi_awvalid && old_s_axi_awready;
    w_taken = s_axi_wvalid && old_s_axi_wready;
    b_taken = old_s_axi_bvalid && s_axi_bready;
    ar_taken = s_axi_arvalid && old_s_axi_arready;
    r_taken = old_s_axi_rvalid && s_axi_rready;

    if (cfg_in_reset) cfg_since_reset = 0;
    else if (cfg_since_reset < 100) cfg_since_reset = cfg_since_reset + 1;

    if (r_taken && read_pending_seen && read_offset == 3'd0) id_reads = id_reads + 1;
    if (r_taken && read_pending_seen && read_offset == 3'd6) rounds_reads = rounds_reads + 1;

    // a difference that reaches a taken read has passed the comparison, so it lies in excepted bits
    if (r_taken && read_pending_seen && old_s_axi_rdata !== new_s_axi_rdata)
      excepted_reads[read_offset] = excepted_reads[read_offset] + 1;

    if (ar_taken) begin
      reads[s_axi_araddr[4:2]] = reads[s_axi_araddr[4:2]] + 1;
      read_pending_seen = 1;
      read_offset = s_axi_araddr[4:2];
      if (cfg_since_reset <= 4) reads_after_reset = reads_after_reset + 1;
    end
    if (aw_taken && w_taken) begin
      if (s_axi_awaddr[4:2] == 3'd4 && (s_axi_wdata & enable_zero) != 0)
        lockstep_fail($sformatf("stimulus wrote %h to IRQ_ENABLE, setting a bit of %h", s_axi_wdata, enable_zero));
      if (cfg_since_reset <= 4) writes_after_reset = writes_after_reset + 1;
      if (!s_axi_wstrb[0]) strobe_low_writes = strobe_low_writes + 1;
      else begin
        writes[s_axi_awaddr[4:2]] = writes[s_axi_awaddr[4:2]] + 1;
        if (s_axi_awaddr[4:2] == 3'd6) rounds_writes[s_axi_wdata[3:0]] = rounds_writes[s_axi_wdata[3:0]] + 1;
        if (s_axi_awaddr[4:2] == 3'd1 && s_axi_wdata[0] && engine_busy) busy_starts = busy_starts + 1;
        if (s_axi_awaddr[4:2] == 3'd1 && s_axi_wdata[0] && core_in_reset) reset_starts = reset_starts + 1;
      end
    end
    if (cfg_in_reset && (s_axi_awvalid || s_axi_arvalid)) offers_in_reset = offers_in_reset + 1;
    if (old_irq && !irq_before) irq_rises = irq_rises + 1;
    irq_before = old_irq;
  end

  // load source: beats offered in any phase, with gaps, each held until it is taken
  always @(negedge core_clk) begin : load_source
    if (ld_valid && !ld_taken) begin
    end else if (!chance(ld_gap_percent)) begin
      ld_valid = 1;
      ld_data = {random_element(), random_element()};
    end else begin
      ld_valid = 0;
      ld_data = {random_word(), random_word()};
    end
  end

  // challenge source: offered early (before chal_ready), at once, after a short delay or after a long idle
  // window, with the delay counted from the rise of chal_ready
  int chal_countdown = -1;
  bit chal_early_next = 0;

  function automatic int challenge_delay();
    if (chal_force_round != 0 && wait_round == chal_force_round) begin
      chal_force_round = 0;
      return chal_force_delay;
    end
    if (chance(chal_zero_percent)) return 0;
    if (chance(chal_long_percent)) return $urandom_range(800, 300);
    return $urandom_range(chal_short_longest, 1);
  endfunction

  always @(negedge core_clk) begin : challenge_source
    if (chal_valid && !chal_taken) begin
    end else begin
      if (chal_valid) begin
        chal_valid = 0;
        chal_offered_early = 0;
        chal_countdown = -1;
        chal_early_next = chance(chal_early_percent);
      end
      if (chal_early_next) begin
        chal_valid = 1;
        chal_data = random_element();
        chal_offered_early = !old_chal_ready;
        chal_early_next = 0;
      end else if (old_chal_ready) begin
        if (chal_countdown < 0) chal_countdown = challenge_delay();
        if (chal_countdown == 0) begin
          chal_valid = 1;
          chal_data = random_element();
        end else begin
          chal_countdown = chal_countdown - 1;
          chal_data = random_word();
        end
      end else begin
        chal_countdown = -1;
        chal_data = random_word();
      end
    end
  end

  // result sink: random back-pressure with a long stall now and then
  int res_stall_left = 0;

  always @(negedge core_clk) begin : result_sink
    if (res_stall_left > 0) begin
      res_stall_left = res_stall_left - 1;
      res_ready = 0;
    end else if ($urandom_range(999, 0) < res_long_stall_permille) begin
      res_stall_left = $urandom_range(200, 20);
      res_ready = 0;
    end else
      res_ready = !chance(res_stall_percent);
  end

  // AXI read master: one read at a time at random times, every offset with random low address bits. An offer
  // is sometimes held through a cfg reset, and one is made in the first cycle after each release.
  int read_state = 0;
  bit read_reset_before = 1;

  always @(negedge core_clk) begin : axi_read_master
    bit released;
    if (cfg_clk) begin
      released = read_reset_before && !cfg_in_reset;
      read_reset_before = cfg_in_reset;
      if (cfg_in_reset && read_state == 2) begin
        s_axi_rready = 0;
        read_state = 0;
      end
      if (cfg_in_reset && read_state == 1 && chance(30)) begin
        s_axi_arvalid = 0;
        read_state = 0;
      end
      case (read_state)
        0: if (cfg_in_reset ? chance(5) : released || !chance(axi_idle_percent)) begin
          s_axi_araddr = {3'($urandom_range(7, 0)), 2'($urandom)};
          s_axi_arvalid = 1;
          read_state = 1;
        end else
          s_axi_araddr = 5'($urandom);
        1: if (ar_taken) begin
          s_axi_arvalid = 0;
          s_axi_araddr = 5'($urandom);
          s_axi_rready = chance(axi_ready_percent);
          read_state = 2;
        end
        default: if (r_taken) begin
          s_axi_rready = 0;
          read_state = 0;
        end else
          s_axi_rready = chance(axi_ready_percent);
      endcase
    end
  end

  // AXI write master: the scenario's writes in order, and between them background writes that change no
  // state of the engine (interrupt registers, read-only offsets, no-effect writes of CTRL and ROUNDS)
  typedef struct packed {
    logic [4:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } write_command;

  write_command write_queue [$];
  longint write_tickets = 0;
  longint write_finished = 0;
  bit write_from_queue = 0;
  int write_state = 0;
  int aw_lag = 0;
  int w_lag = 0;
  write_command current_write;

  function automatic write_command background_write();
    write_command command;
    int draw;
    draw = $urandom_range(11, 0);
    command.strobe = chance(90) ? 4'($urandom) | 4'h1 : 4'($urandom) & 4'he;
    command.data = $urandom;
    case (draw)
      0, 1, 2: begin
        command.address = address_irq_enable;
        command.data = chance(60) ? 32'h3 : command.data;
      end
      3, 4: command.address = address_irq_status;
      5: begin
        command.address = address_ctrl;
        if (command.strobe[0]) command.data[0] = 1'b0;
      end
      6, 7: begin
        command.address = address_rounds;
        if (command.strobe[0]) command.data[3:0] = chance(30) ? 4'd0 : 4'($urandom_range(15, 10));
      end
      default: command.address = {chance(25) ? 3'd0 : chance(33) ? 3'd2 : chance(50) ? 3'd5 : 3'd7, 2'b00};
    endcase
    command.address[1:0] = 2'($urandom);
    return command;
  endfunction

  bit write_reset_before = 1;

  always @(negedge core_clk) begin : axi_write_master
    bit released;
    if (cfg_clk) begin
      released = write_reset_before && !cfg_in_reset;
      write_reset_before = cfg_in_reset;
      if (cfg_in_reset && write_state == 2) begin
        s_axi_bready = 0;
        write_state = 0;
        if (write_from_queue) write_finished = write_finished + 1;
      end
      if (cfg_in_reset && write_state == 1 && chance(30)) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        write_state = 0;
        if (write_from_queue) write_finished = write_finished + 1;
      end
      case (write_state)
        0: begin
          write_from_queue = 0;
          if (write_queue.size() > 0 && (!cfg_in_reset || chance(20))) begin
            current_write = write_queue.pop_front();
            write_from_queue = 1;
            write_state = 1;
          end else if (!cfg_in_reset && (released || !chance(axi_idle_percent + (100 - axi_idle_percent) / 2))) begin
            current_write = background_write();
            write_state = 1;
          end
          if (write_state == 1) begin
            if (current_write.address[4:2] == 3'd4 && (current_write.data & enable_zero) != 0 && !enable_unheld) begin
              current_write.data = current_write.data & ~enable_zero;
              enable_cleared = enable_cleared + 1;
            end
            aw_lag = chance(70) ? 0 : $urandom_range(2, 0);
            w_lag = aw_lag != 0 ? 0 : chance(70) ? 0 : $urandom_range(2, 0);
            s_axi_awaddr = current_write.address;
            s_axi_wdata = current_write.data;
            s_axi_wstrb = current_write.strobe;
            s_axi_awvalid = aw_lag == 0;
            s_axi_wvalid = w_lag == 0;
          end else begin
            s_axi_awaddr = 5'($urandom);
            s_axi_wdata = $urandom;
            s_axi_wstrb = 4'($urandom);
          end
        end
        1: if (aw_taken && w_taken) begin
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
          s_axi_awaddr = 5'($urandom);
          s_axi_wdata = $urandom;
          s_axi_wstrb = 4'($urandom);
          s_axi_bready = chance(axi_ready_percent);
          write_state = 2;
        end else begin
          if (aw_lag > 0) aw_lag = aw_lag - 1;
          if (w_lag > 0) w_lag = w_lag - 1;
          s_axi_awvalid = aw_lag == 0;
          s_axi_wvalid = w_lag == 0;
        end
        default: if (b_taken) begin
          s_axi_bready = 0;
          write_state = 0;
          if (write_from_queue) write_finished = write_finished + 1;
        end else
          s_axi_bready = chance(axi_ready_percent);
      endcase
    end
  end

  // the design's outputs one core cycle late, for a planted difference
  logic late_ld_ready, late_chal_ready, late_res_valid, late_res_final;
  logic [127:0] late_res_data;
  logic [3:0] late_res_round;
  logic [1:0] late_res_beat;
  logic late_s_axi_awready, late_s_axi_wready, late_s_axi_bvalid, late_s_axi_arready, late_s_axi_rvalid, late_irq;
  logic [31:0] late_s_axi_rdata;

  always @(posedge core_clk) begin
    late_ld_ready <= new_ld_ready;
    late_chal_ready <= new_chal_ready;
    late_res_valid <= new_res_valid;
    late_res_data <= new_res_data;
    late_res_round <= new_res_round;
    late_res_beat <= new_res_beat;
    late_res_final <= new_res_final;
    late_s_axi_awready <= new_s_axi_awready;
    late_s_axi_wready <= new_s_axi_wready;
    late_s_axi_bvalid <= new_s_axi_bvalid;
    late_s_axi_arready <= new_s_axi_arready;
    late_s_axi_rdata <= new_s_axi_rdata;
    late_s_axi_rvalid <= new_s_axi_rvalid;
    late_irq <= new_irq;
  end

  // the ports that a planted delay can be put on; bresp, rresp and scan_out are constant in both releases
  string plant_ports [14] = '{"ld_ready", "chal_ready", "res_valid", "res_data", "res_round", "res_beat", "res_final",
                              "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rdata",
                              "s_axi_rvalid", "irq"};

  task automatic compare(input int index, input string port, input logic [127:0] old_value,
                         input logic [127:0] new_value, input logic [127:0] late_value,
                         input logic [127:0] ignored = '0);
    logic [127:0] seen;
    seen = planted == index ? late_value : new_value;
    if ((old_value & ~ignored) !== (seen & ~ignored))
      lockstep_fail($sformatf("port %s cycle %0d (%0t): release %s %0h, release %s %0h", port, core_cycle, $realtime,
                              old_name, old_value, new_name, seen));
  endtask

  // s_axi_rdata holds the data of the last read taken, in or out of a cfg reset, so its exception and flip
  // follow that read's offset
  logic [31:0] rdata_mask;
  logic [31:0] rdata_bits;

  always @(negedge core_clk) begin : comparison
    rdata_mask = read_pending_seen ? rdata_except[read_offset] : '0;
    rdata_bits = read_pending_seen ? rdata_flip[read_offset] : '0;
    if (compare_on && !failed) begin
      compare(1, "ld_ready", old_ld_ready, new_ld_ready, late_ld_ready);
      compare(2, "chal_ready", old_chal_ready, new_chal_ready, late_chal_ready);
      compare(3, "res_valid", old_res_valid, new_res_valid, late_res_valid);
      compare(4, "res_data", old_res_data, new_res_data, late_res_data);
      compare(5, "res_round", old_res_round, new_res_round, late_res_round);
      compare(6, "res_beat", old_res_beat, new_res_beat, late_res_beat);
      compare(7, "res_final", old_res_final, new_res_final, late_res_final);
      compare(8, "s_axi_awready", old_s_axi_awready, new_s_axi_awready, late_s_axi_awready);
      compare(9, "s_axi_wready", old_s_axi_wready, new_s_axi_wready, late_s_axi_wready);
      compare(10, "s_axi_bvalid", old_s_axi_bvalid, new_s_axi_bvalid, late_s_axi_bvalid);
      compare(11, "s_axi_arready", old_s_axi_arready, new_s_axi_arready, late_s_axi_arready);
      compare(12, "s_axi_rdata", old_s_axi_rdata, new_s_axi_rdata ^ rdata_bits, late_s_axi_rdata ^ rdata_bits, rdata_mask);
      compare(13, "s_axi_rvalid", old_s_axi_rvalid, new_s_axi_rvalid, late_s_axi_rvalid);
      compare(14, "irq", old_irq, new_irq, late_irq);
      compare(0, "s_axi_bresp", old_s_axi_bresp, new_s_axi_bresp, new_s_axi_bresp);
      compare(0, "s_axi_rresp", old_s_axi_rresp, new_s_axi_rresp, new_s_axi_rresp);
      compare(0, "scan_out", old_scan_out, new_scan_out, new_scan_out);
    end
  end

  // resets: the port falls and rises at a falling edge of core_clk and is low on length rising edges
  longint core_resets = 0;
  longint cfg_resets = 0;
  longint both_resets = 0;
  longint minimum_resets = 0;

  task automatic core_reset_pulse(input int length);
    if (length == 8) minimum_resets = minimum_resets + 1;
    core_resets = core_resets + 1;
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic cfg_reset_pulse(input int length);
    if (length == 8) minimum_resets = minimum_resets + 1;
    cfg_resets = cfg_resets + 1;
    @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 0;
    repeat (length) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1;
  endtask

  function automatic int reset_length();
    return chance(50) ? 8 : $urandom_range(12, 9);
  endfunction

  // a START written just before the reset or inside it is held and taken once the core is out of reset
  task automatic core_reset_with_start();
    int draw;
    draw = $urandom_range(2, 0);
    if (draw == 1) push_write(address_ctrl, 32'h1);
    fork
      core_reset_pulse(reset_length());
      if (draw == 2) begin
        wait_cycles($urandom_range(6, 2));
        push_write(address_ctrl, 32'h1);
      end
    join
  endtask

  // scenario helpers, each wait bounded so that a stalled stimulus fails the run
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_for(input string what, input int limit, ref longint counter, input longint target);
    int waited;
    waited = 0;
    while (counter < target) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > limit) lockstep_fail($sformatf("stimulus stalled waiting for %s at cycle %0d", what, core_cycle));
    end
  endtask

  task automatic push_write(input logic [4:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    write_command command;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    write_queue.push_back(command);
    write_tickets = write_tickets + 1;
  endtask

  task automatic drain_writes();
    wait_for("the scenario's writes", 4000, write_finished, write_tickets);
  endtask

  // After a shard, ports must stay quiet for a while. A start repeated by a core reset, or a start left
  // pending, begins another shard, which is run out first.
  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 24) begin
      @(negedge core_clk);
      if (engine_busy || core_in_reset || !core_rst_n) begin
        quiet = 0;
        wait_for("a shard begun outside the plan to end", 60000, ended, started);
      end else
        quiet = quiet + 1;
    end
  endtask

  // shard settings
  int rounds_register = 9;

  task automatic knobs_workload();
    ld_gap_percent = 0;
    res_stall_percent = 0;
    res_long_stall_permille = 0;
    chal_early_percent = 0;
    chal_zero_percent = 100;
    chal_long_percent = 0;
  endtask

  task automatic knobs_random();
    int draw;
    draw = $urandom_range(3, 0);
    ld_gap_percent = draw == 0 ? 0 : $urandom_range(45, 1);
    res_stall_percent = draw == 1 ? 0 : $urandom_range(55, 1);
    res_long_stall_permille = chance(40) ? $urandom_range(4, 1) : 0;
    chal_early_percent = $urandom_range(30, 0);
    chal_zero_percent = $urandom_range(30, 5);
    chal_long_percent = $urandom_range(12, 2);
    chal_short_longest = $urandom_range(40, 1);
  endtask

  task automatic write_rounds_for(input int rounds);
    logic [3:0] illegal;
    if (chance(35)) begin
      illegal = chance(40) ? 4'd0 : 4'($urandom_range(15, 10));
      push_write(address_rounds | 5'($urandom_range(3, 0)), {28'($urandom), illegal});
    end
    if (chance(20)) push_write(address_rounds, 32'($urandom_range(9, 1)), 4'($urandom) & 4'he);
    if (rounds != rounds_register || chance(70))
      push_write(address_rounds | 5'($urandom_range(3, 0)), chance(30) ? {28'($urandom), 4'(rounds)} : 32'(rounds));
    rounds_register = rounds;
  endtask

  task automatic write_start();
    push_write(address_ctrl | 5'($urandom_range(3, 0)), chance(70) ? 32'h1 : $urandom | 32'h1);
    if (chance(15)) push_write(address_ctrl, 32'h1);
  endtask

  localparam int reset_none = 0;
  localparam int reset_core_load = 1;
  localparam int reset_core_compute = 2;
  localparam int reset_core_wait = 3;
  localparam int reset_cfg = 4;
  localparam int reset_both = 5;

  task automatic reset_in_shard(input int kind, input int rounds);
    longint beats;
    int gap;
    int skew;
    case (kind)
      reset_core_load: begin
        // near the end of a short load the source stops, so that the reset meets ld_ready high
        gap = ld_gap_percent;
        beats = $urandom_range((4 << (rounds - 1)) - 1, 0);
        while (shard_loads < beats && engine_busy) @(negedge core_clk);
        if ((4 << (rounds - 1)) - beats < 8) ld_gap_percent = 100;
        core_reset_with_start();
        ld_gap_percent = gap;
      end
      reset_core_compute: begin
        while (old_ld_ready) @(negedge core_clk);
        wait_cycles($urandom_range(3 << rounds, 1));
        while (engine_busy && old_chal_ready) @(negedge core_clk);
        core_reset_with_start();
      end
      reset_core_wait: begin
        while (chal_wait_length < 2 && engine_busy) @(negedge core_clk);
        wait_cycles($urandom_range(250, 0));
        core_reset_with_start();
      end
      reset_cfg: begin
        // a START pending behind the shard is cancelled by the reset, unless the core took it first
        wait_cycles($urandom_range(3 << rounds, 0) + 10);
        if (chance(60)) begin
          push_write(address_rounds, 32'($urandom_range(9, 1)));
          write_start();
        end
        wait_cycles($urandom_range(24, 0));
        cfg_reset_pulse(reset_length());
        rounds_register = 9;
        push_write(address_irq_enable, 32'h3);
      end
      default: begin
        wait_cycles($urandom_range(6 << rounds, 1));
        skew = $urandom_range(12, 0) - 6;
        both_resets = both_resets + 1;
        fork
          begin
            if (skew > 0) wait_cycles(skew);
            core_reset_pulse(reset_length());
          end
          begin
            if (skew < 0) wait_cycles(-skew);
            cfg_reset_pulse(reset_length());
          end
        join
        rounds_register = 9;
        push_write(address_irq_enable, 32'h3);
      end
    endcase
    drain_writes();
  endtask

  // the next n from the shuffled list, the first of at least minimum, then any n not yet done
  int todo [$];

  function automatic int take_rounds(input int minimum, input bit plan_left, input int sweep);
    int missing [$];
    int pick;
    foreach (todo[index]) if (todo[index] >= minimum) begin
      pick = todo[index];
      todo.delete(index);
      return pick;
    end
    if (todo.size() > 0) return $urandom_range(9, minimum);
    for (int n = minimum; n <= 9; n++) if (done_at[n] < sweep) missing.push_back(n);
    if (missing.size() > 0) return missing[$urandom_range(missing.size() - 1, 0)];
    for (int n = 1; n <= 9; n++) if (done_at[n] < sweep) return $urandom_range(9, minimum);
    return plan_left ? $urandom_range(9, minimum) : 0;
  endfunction

  // the run must have done enough for its verdict to mean something
  string coverage_line = "";

  task automatic judge_coverage();
    string missing;
    missing = "";
    for (int n = 1; n <= 9; n++)
      if (done_at[n] < sweeps) missing = {missing, $sformatf(" %0d shards done at n = %0d", done_at[n], n)};
    if (clean_chained == 0) missing = {missing, " no back-to-back shards at n = 9 without back-pressure"};
    foreach (reads[offset]) if (reads[offset] == 0) missing = {missing, $sformatf(" no read of %h", 5'(offset * 4))};
    foreach (writes[offset]) if (writes[offset] == 0) missing = {missing, $sformatf(" no write of %h", 5'(offset * 4))};
    for (int n = 1; n <= 9; n++) if (rounds_writes[n] == 0) missing = {missing, $sformatf(" no write of %0d to ROUNDS", n)};
    if (rounds_writes[0] == 0) missing = {missing, " no write of 0 to ROUNDS"};
    if (rounds_writes[10] + rounds_writes[11] + rounds_writes[12] + rounds_writes[13] + rounds_writes[14] + rounds_writes[15] == 0)
      missing = {missing, " no write of 10 to 15 to ROUNDS"};
    if (strobe_low_writes == 0) missing = {missing, " no write with wstrb[0] low"};
    if (busy_starts == 0) missing = {missing, " no START written in a shard"};
    if (reset_starts == 0) missing = {missing, " no START written in a core reset"};
    if (id_reads == 0 || rounds_reads == 0) missing = {missing, " no read data of ID or ROUNDS taken"};
    if (irq_rises == 0) missing = {missing, " irq never rose"};
    if (rounds_changes < 8) missing = {missing, $sformatf(" n changed %0d times between shards", rounds_changes)};
    if (abandoned_load == 0 || abandoned_compute == 0 || abandoned_wait == 0)
      missing = {missing, $sformatf(" shards abandoned by a core reset in load %0d, compute %0d, challenge wait %0d",
                                    abandoned_load, abandoned_compute, abandoned_wait)};
    if (cfg_resets < 2 || both_resets == 0 || minimum_resets == 0) missing = {missing, " too few resets"};
    if (reads_after_reset == 0 || writes_after_reset == 0 || offers_in_reset == 0)
      missing = {missing, " no AXI access offered in or right after a cfg reset"};
    if (long_waits == 0) missing = {missing, " no challenge wait of 300 cycles or more"};
    if (early_challenges == 0) missing = {missing, " no challenge offered early"};
    if (ld_gaps == 0 || res_stalls == 0) missing = {missing, " no load gap or result stall"};
    if (rdata_except.or() != 0 && excepted_reads.sum() == 0) missing = {missing, " no read differed in the excepted bits"};
    if (missing != "") lockstep_fail({"stimulus too weak:", missing});
  endtask

  initial begin : scenario
    int kinds [6];
    int plan [int];
    int last_slot;
    int iteration;
    int rounds;
    int next_rounds;
    int kind;
    bit chained;
    longint target;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_budget));
    void'($value$plusargs("sweeps=%d", sweeps));
    if (cycle_budget == 0) cycle_budget = 40000 * sweeps + 40000;
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("old_release=%s", old_name));
    void'($value$plusargs("new_release=%s", new_name));
    void'($value$plusargs("enable_zero=%h", enable_zero));
    for (int offset = 0; offset < 8; offset++) begin
      void'($value$plusargs($sformatf("except_rdata_%02h=%%h", 5'(offset * 4)), rdata_except[offset]));
      void'($value$plusargs($sformatf("flip_rdata_%02h=%%h", 5'(offset * 4)), rdata_flip[offset]));
      if (rdata_except[offset] != 0)
        $display("note: bits %h of s_axi_rdata are not compared while it holds a read of %h", rdata_except[offset], 5'(offset * 4));
      if ((rdata_flip[offset] & rdata_except[offset]) != 0)
        lockstep_fail($sformatf("+flip_rdata_%02h=%h flips excepted bits", 5'(offset * 4), rdata_flip[offset]));
      if (rdata_flip[offset] != 0)
        $display("note: bits %h of release %s's s_axi_rdata are flipped in the comparison while it holds a read of %h",
                 rdata_flip[offset], new_name, 5'(offset * 4));
    end
    enable_unheld = $test$plusargs("plant_enable_zero");
    if (enable_zero != 0) $display("note: no write sets bits %h of IRQ_ENABLE", enable_zero);
    if (enable_unheld) $display("note: +plant_enable_zero lets the stimulus write bits %h of IRQ_ENABLE", enable_zero);
    void'($urandom(seed));
    if (plant != "") begin
      foreach (plant_ports[index]) if (plant_ports[index] == plant) planted = index + 1;
      if (planted == 0) lockstep_fail($sformatf("+plant=%s names no port that a delay can show", plant));
      $display("note: +plant=%s delays release %s's %s by one core cycle in the comparison", plant, new_name, plant);
    end
    axi_idle_percent = $urandom_range(75, 35);
    axi_ready_percent = $urandom_range(90, 50);

    // power-on, both resets from time zero
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    compare_on = 1;
    repeat (18) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1;
    core_rst_n = 1;
    wait_cycles(8);

    // workload: shards at n = 9, ROUNDS at its reset value, each START written while the shard before runs,
    // no back-pressure, challenges at once, and round 3's challenge 640 cycles late
    knobs_workload();
    chal_force_round = 3;
    chal_force_delay = 640;
    target = started + 1;
    push_write(address_irq_enable, 32'h3);
    write_start();
    drain_writes();
    wait_for("the first workload start", 200, started, target);
    for (int shard = 1; shard < 3; shard++) begin
      wait_cycles($urandom_range(2000, 50));
      write_start();
      drain_writes();
      wait_for("a workload shard", 20000, ended, target);
      target = target + 1;
      wait_for("a back-to-back workload start", 200, started, target);
    end
    wait_for("the last workload shard", 20000, ended, target);
    wait_quiet();

    // Each sweep runs every n in random order, then any n that a reset left without a finished shard, with the
    // reset kinds spread over its shards.
    for (int sweep = 1; sweep <= sweeps; sweep++) begin
      for (int n = 1; n <= 9; n++) todo.push_back(n);
      for (int index = 8; index > 0; index--) begin
        int other;
        int swap;
        other = $urandom_range(index, 0);
        swap = todo[index];
        todo[index] = todo[other];
        todo[other] = swap;
      end
      kinds = '{reset_core_load, reset_core_compute, reset_core_wait, reset_cfg, reset_cfg, reset_both};
      plan.delete();
      last_slot = 0;
      foreach (kinds[index]) begin
        int slot;
        do slot = $urandom_range(10, 0); while (plan.exists(slot));
        plan[slot] = kinds[index];
        if (slot > last_slot) last_slot = slot;
      end

      iteration = 0;
      chained = 0;
      forever begin
        kind = plan.exists(iteration) ? plan[iteration] : reset_none;
        if (chained) begin
          rounds = next_rounds;
          target = target + 1;
        end else begin
          rounds = take_rounds(kind == reset_core_compute ? 4 : 1, iteration <= last_slot, sweep);
          if (rounds == 0) break;
          target = started + 1;
        end
        if (core_cycle > cycle_budget) lockstep_fail($sformatf("stimulus too weak: %0d cycles spent", core_cycle));

        knobs_random();
        if (kind == reset_core_wait) begin
          chal_zero_percent = 0;
          chal_long_percent = 100;
          chal_early_percent = 0;
        end
        if (!chained) begin
          if (chance(30)) push_write(address_irq_status, 32'h3);
          write_rounds_for(rounds);
          write_start();
          drain_writes();
        end
        wait_for("a start", 400, started, target);
        chained = 0;

        if (kind != reset_none)
          reset_in_shard(kind, rounds);
        else if (todo.size() > 0 && !plan.exists(iteration + 1) && chance(40)) begin
          // the next shard's n and START written while this one runs, so that it follows back to back
          next_rounds = todo.pop_front();
          wait_cycles($urandom_range(3 << rounds, 1));
          write_rounds_for(next_rounds);
          write_start();
          drain_writes();
          chained = 1;
        end else if (chance(30)) begin
          // ROUNDS written in mid-shard acts on the next shard only
          wait_cycles($urandom_range(3 << rounds, 1));
          rounds_register = $urandom_range(9, 1);
          push_write(address_rounds, 32'(rounds_register));
          drain_writes();
        end

        wait_for("a shard to end", 60000, ended, target);
        if (!chained) wait_quiet();
        iteration = iteration + 1;
      end
    end

    wait_cycles(40);
    judge_coverage();
    coverage_line = "shards done at n = 1..9:";
    for (int n = 1; n <= 9; n++) coverage_line = {coverage_line, $sformatf(" %0d", done_at[n])};
    $display("coverage: %s, %0d at n = 9 without back-pressure (%0d back to back), %0d abandoned (load %0d, compute %0d, challenge wait %0d)",
             coverage_line, clean_full, clean_chained, abandoned, abandoned_load, abandoned_compute, abandoned_wait);
    $display("coverage: %0d load beats, %0d results, %0d challenges (%0d early), %0d load gaps, %0d result stalls, %0d challenge waits of 300 cycles or more (longest %0d)",
             loads, results, challenges, early_challenges, ld_gaps, res_stalls, long_waits, longest_wait);
    $display("coverage: reads %0d %0d %0d %0d %0d %0d %0d %0d (ID %0d and ROUNDS %0d answered), writes %0d %0d %0d %0d %0d %0d %0d %0d, %0d with wstrb[0] low",
             reads[0], reads[1], reads[2], reads[3], reads[4], reads[5], reads[6], reads[7], id_reads, rounds_reads,
             writes[0], writes[1], writes[2], writes[3], writes[4], writes[5], writes[6], writes[7], strobe_low_writes);
    $write("coverage: ROUNDS written with 0 to 15:");
    for (int value = 0; value < 16; value++) $write(" %0d", rounds_writes[value]);
    $display(", STARTs written %0d in a shard and %0d in a core reset, irq rose %0d times", busy_starts, reset_starts, irq_rises);
    $display("coverage: resets core %0d, cfg %0d, both %0d, %0d of the minimum length, %0d AXI offers in a cfg reset, %0d reads and %0d writes taken just after one",
             core_resets, cfg_resets, both_resets, minimum_resets, offers_in_reset, reads_after_reset, writes_after_reset);
    if (rdata_except.or() != 0 || enable_zero != 0)
      $display("coverage: reads taken with excepted bits differing %0d %0d %0d %0d %0d %0d %0d %0d, %0d writes of IRQ_ENABLE with bits %h cleared",
               excepted_reads[0], excepted_reads[1], excepted_reads[2], excepted_reads[3], excepted_reads[4],
               excepted_reads[5], excepted_reads[6], excepted_reads[7], enable_cleared, enable_zero);
    if (!failed)
      $display("LOCKSTEP PASS seed %0d, %0d core cycles, %s, %0d back to back at n = 9, %0d shards abandoned by resets",
               seed, core_cycle, coverage_line, clean_chained, abandoned);
    $finish;
  end

endmodule
