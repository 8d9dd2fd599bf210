--- a/constraints/sce_func.sdc
+++ b/constraints/sce_func.sdc
@@ -49,7 +49,8 @@
 set_output_delay {*}$outside -min 0 $outputs
 
 # scan chains 0 to 6, half the period
-# scan_en reaches both domains and is timed on core_clk, whose half period is the shorter
+# scan_en is held at 0 by the case analysis above, so its delay here constrains no path: it is static
+# through functional operation and is timed in the shift mode alone
 set inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
 set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
 set_input_delay {*}$outside -max 470.5 $inputs
--- a/constraints/sce_shift.sdc
+++ b/constraints/sce_shift.sdc
@@ -19,9 +19,6 @@
 set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
 
-# scan_en is high through the shift, so the scan muxes take their scan inputs and every clock gate is open
-set_case_analysis 1 [get_ports scan_en]
-
 # drivers, loads and slew
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
 set_load 10 [all_outputs]
@@ -30,7 +27,8 @@
 source /opt/signoff/sdc.tcl
 
 # core_clk ports at half the period
-# scan_en reaches both domains and is timed on core_clk, as in the functional mode
+# scan_en is left free and timed on core_clk, so that every clock gate passes its clock and the shift and
+# capture paths are both timed, the enable's own paths to the scan muxes and gates among them
 set outside [at_mean_arrival core_clk]
 set inputs [get_ports {ld_valid ld_data chal_valid chal_data res_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
 set outputs [get_ports {ld_ready chal_ready res_valid res_data res_round res_beat res_final scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
--- a/rtl/sce_regs.v
+++ b/rtl/sce_regs.v
@@ -41,7 +41,6 @@
   reg [2:0] irq_status;
   reg [2:0] irq_enable;
   reg irq_register;
-  reg core_reset_seen;
   reg round_seen;
   reg done_seen;
   reg [31:0] read_value;
@@ -124,7 +123,6 @@
   always @(posedge clk) begin
     round_seen <= round_toggle;
     done_seen <= done_toggle;
-    core_reset_seen <= core_reset;
   end
 
   always @(posedge clk) begin
@@ -143,7 +141,7 @@
   // read data
   wire busy = phase != 3'd0;
   wire challenge_wait = phase == 3'd4;
-  wire [31:0] status = {21'd0, phase, round, challenge_wait, start_request, core_reset_seen, busy};
+  wire [31:0] status = {21'd0, phase, round, challenge_wait, start_request, core_reset, busy};
 
   always @(*) begin
     case (s_axi_araddr[4:2])
--- a/tb/sce_tb.sv
+++ b/tb/sce_tb.sv
@@ -838,23 +838,43 @@
     chal_delay[0] = offer_after_reset ? -1 : 1000000;
   endtask
 
-  // STATUS read at core edge taken, against a core reset that fell at edge fall
-  task automatic judge_core_reset_read(input longint taken, input logic [31:0] data, input longint fall, input int length);
+  // STATUS read at core edge taken, against a core reset that fell at edge fall, and the start request at that edge
+  // (-1 where the bench cannot tell)
+  task automatic judge_core_reset_read(input longint taken, input logic [31:0] data, input longint fall, input int length,
+                                       input int pending = -1);
     if (taken >= fall + 7 && taken <= fall + length + 2) begin
       middle_reads = middle_reads + 1;
       if ((data & ~32'h4) != 32'h2) fail($sformatf("STATUS reads %h at %0d cycles into a core reset", data, taken - fall));
     end
     if ((taken <= fall + 2 || taken >= fall + length + 8) && data[1])
       fail($sformatf("STATUS.CORE_RESET is 1 at %0d cycles from the fall of a core reset", taken - fall));
+
+    // the four core edges before the handshake all lie in the reset from its edge 6, and after it from edge n + 6
+    if (taken >= fall + 6 && taken <= fall + length + 2 && !data[1])
+      fail($sformatf("STATUS.CORE_RESET is 0 at %0d cycles into a core reset", taken - fall));
+    if (taken >= fall + length + 6 && data[1])
+      fail($sformatf("STATUS.CORE_RESET is 1 at %0d cycles after the end of a core reset", taken - fall - length));
+    if (taken >= fall + 7 && data[1] && (data & ~32'h4) != 32'h2)
+      fail($sformatf("STATUS reads %h, CORE_RESET beside a running core, at %0d cycles from the fall of a core reset", data,
+                     taken - fall));
+    if (pending >= 0 && data[2] != pending[0])
+      fail($sformatf("STATUS.START_PENDING is %b at %0d cycles from the fall of a core reset, with the request at %b", data[2],
+                     taken - fall, pending[0]));
   endtask
 
-  // a core reset of eight cycles whose port falls at core edge fall, with the shard given up inside it
+  // a core reset of length cycles whose port falls at core edge fall, with the shard given up inside it
   // start_mode: 0 no start is due afterwards, 1 a start is written inside the reset, 2 start_expected is left alone
-  task automatic core_reset_at(input longint fall, input int kind, input int start_mode, input bit read_status = 1);
+  task automatic core_reset_at(input longint fall, input int kind, input int start_mode, input bit read_status = 1,
+                               input int length = 8);
+    longint write_edge;
+    longint read_edge;
+    logic [31:0] data;
     if (core_cycle >= fall) fail("bench aimed a core reset at a past edge");
     wait_core_edge(fall - 1);
+    write_edge = 0;
+    read_edge = 0;
     fork
-      pulse_core_reset(8);
+      pulse_core_reset(length);
       begin
         wait_core_edge(fall + 3);
         @(negedge core_clk);
@@ -870,23 +890,27 @@
           axi_write(address_ctrl, 32'h1, 4'hf, 0, taken, answered);
           if (!answered || core_edge_of(taken) < fall + 3 || core_edge_of(taken) > fall + 10)
             fail("bench could not write a start inside the core reset");
-          expect_load_by(fall + 19, "of the first edge out of a core reset");
+          write_edge = core_edge_of(taken);
+          expect_load_by(fall + length + 11, "of the first edge out of a core reset");
         end
       end
       begin
         longint target;
         longint taken;
         bit answered;
-        logic [31:0] data;
         if (read_status) begin
           target = fall + 8 + ((fall + 8) % 2 == 0 ? 1 : 0);
           wait_cfg_edge(cfg_edge_of(target) - read_latency - 1);
           axi_read(address_status, 0, taken, answered, data);
           if (!answered) fail("STATUS read in a core reset lost");
-          judge_core_reset_read(core_edge_of(taken), data, fall, 8);
+          read_edge = core_edge_of(taken);
         end
       end
     join
+
+    // the core cannot take a start in reset, so one written before the read's handshake edge is still pending at it
+    if (read_status)
+      judge_core_reset_read(read_edge, data, fall, length, start_mode == 1 ? int'(write_edge < read_edge) : start_mode == 0 ? 0 : -1);
   endtask
 
   // IRQ_STATUS.ROUND after a reset, judged only for events at least 8 cycles from the clear and from the reset
@@ -1256,6 +1280,10 @@
       if (!start_in_reset) start_shard();
     end
     finish_shard("after core resets");
+
+    // a start, then a core reset, at each alignment of the reset against the take and of the polls against the reset
+    watchdog_cycles = core_cycle + 30000;
+    rule_trials();
   endtask
 
   // register traffic on both channels until stop
@@ -1592,6 +1620,10 @@
     end
     if (middle_reads == 0) fail("no STATUS read fell inside a core reset");
 
+    // STATUS at each end of a core reset
+    watchdog_cycles = watchdog_cycles + 4000;
+    status_trials();
+
     // then a whole shard
     res_mode = 0;
     res_stall_percent = 20;
@@ -2100,6 +2132,287 @@
     shard_finish(where);
   endtask
 
+  // core states that a STATUS read may show, each the state after every core edge from first to last
+  longint held_first [$];
+  longint held_last [$];
+  logic [31:0] held_word [$];
+
+  task automatic hold_state(input longint first, input longint last, input logic [31:0] word);
+    held_first.push_back(first);
+    held_last.push_back(last);
+    held_word.push_back(word);
+  endtask
+
+  // every field but START_PENDING from the state after one of the four core edges before the handshake edge taken,
+  // and START_PENDING the request at that edge
+  task automatic judge_status_read(input longint taken, input logic [31:0] data, input bit pending, input string where);
+    bit found;
+    string allowed;
+    found = 0;
+    allowed = "";
+    foreach (held_word[index])
+      if (held_first[index] <= taken - 1 && held_last[index] >= taken - 4) begin
+        allowed = {allowed, $sformatf(" %h", held_word[index] | {29'b0, pending, 2'b0})};
+        if (held_word[index] == (data & ~32'h4)) found = 1;
+      end
+    if (!found || data[2] != pending) fail($sformatf("STATUS reads %h %s, where it may read%s", data, where, allowed));
+  endtask
+
+  // A STATUS read with its handshake on edge status_edge of a core reset whose edge 1 is a cfg edge or falls between
+  // two. Shards of two rounds hold their first result beat, or take round 1's fourth beat on edge 2; shards of one
+  // round have a start written on edge 6 or 7 of the reset and wait in the load that follows it.
+  localparam int status_beat_held = 0;
+  localparam int status_fourth_taken = 1;
+  localparam int status_start_pending = 2;
+  string status_case_name [3] = '{"a result beat held", "round 1's fourth beat taken on edge 2", "a start pending at the release"};
+  string edge_one_name [2] = '{"between cfg edges", "on a cfg edge"};
+  int status_request = 0;
+  int status_done = 0;
+  int status_case = 0;
+  bit status_on_cfg = 0;
+  int status_edge = 0;
+  int status_length = 8;
+  bit status_loading = 0;
+
+  always @(status_request) begin : status_trial
+    longint first;
+    longint read_edge;
+    longint write_edge;
+    longint take;
+    bit pending;
+    logic [31:0] resting;
+    logic [31:0] edge_two;
+    string where;
+
+    // the core waits on a port, so its state is read exactly
+    if (status_case == status_start_pending) begin
+      resting = status_loading ? status_word(1, 0, 0, 0, phase_load) : 32'h0;
+      edge_two = resting;
+      start_expected = 1;
+    end else begin
+      new_shard(status_request % 2);
+      res_mode = status_case == status_beat_held ? 2 : 3;
+      res_release_cycle = 0;
+      shard_start();
+      while (!(res_valid && result_count == (status_case == status_beat_held ? 0 : 3))) @(negedge core_clk);
+      resting = status_word(1, 0, 0, 1, phase_result);
+      edge_two = status_case == status_beat_held ? resting : status_word(1, 0, 1, 1, phase_wait);
+    end
+    reg_expect(address_status, resting, "before a core reset");
+
+    // edge 1 of the reset is a cfg edge when it is odd
+    @(negedge core_clk);
+    first = core_cycle + 16;
+    if (first % 2 != 32'(status_on_cfg)) first = first + 1;
+    read_edge = first + status_edge - 1;
+    write_edge = first + 5 + (first % 2 == 1 ? 1 : 0);
+    if (read_edge % 2 == 0) fail("bench aimed a STATUS read between cfg edges");
+    if (status_case == status_fourth_taken) res_release_cycle = first + 1;
+    fork
+      core_reset_at(first - 1, status_request % 2, status_case == status_start_pending ? 2 : 0, 0, status_length);
+      aim(address_ctrl, 32'h1, status_case == status_start_pending ? cfg_edge_of(write_edge) : 0, address_status,
+          cfg_edge_of(read_edge));
+    join
+    if (status_case == status_fourth_taken && (fourth_cycle[0] != first + 1 || abandoned_result_count != 4))
+      fail("bench could not place round 1's fourth beat on edge 2 of a core reset");
+
+    // ld_ready rises with the take, and the register side sees the take on the next cfg edge
+    take = first + 1000;
+    if (status_case == status_start_pending) begin
+      expect_load_by(first + status_length + 10, "of a start pending at the end of a core reset");
+      take = first_ld_ready - 1;
+    end
+    pending = read_edge > write_edge && read_edge <= take + (take % 2 == 0 ? 1 : 2) && status_case == status_start_pending;
+
+    held_first.delete();
+    held_last.delete();
+    held_word.delete();
+    hold_state(first - 64, first, resting);
+    hold_state(first + 1, first + 1, edge_two | 32'h2);
+    hold_state(first + 2, first + status_length, 32'h2);
+    hold_state(first + status_length + 1, take - 1, 32'h0);
+    hold_state(take, first + 64, status_word(1, 0, 0, 0, phase_load));
+    where = $sformatf("on edge %0d of a core reset of %0d edges, edge 1 %s, with %s", status_edge, status_length,
+                      edge_one_name[status_on_cfg], status_case_name[status_case]);
+    judge_status_read(read_edge, aim_read_value, pending, where);
+    judge_core_reset_read(read_edge, aim_read_value, first - 1, status_length, pending);
+    status_loading = status_case == status_start_pending;
+    status_done = status_request;
+  end
+
+  // each case, at both alignments of edge 1, with a read on every cfg edge around the start or the end of the reset
+  task automatic status_trials();
+    all_challenges(1000000);
+    reg_write(address_rounds, 32'h2);
+    new_shard(0, 2);
+    for (int number = status_beat_held; number <= status_start_pending; number++) begin
+      if (number == status_start_pending) begin
+        reg_write(address_rounds, 32'h1);
+        new_shard(0, 1);
+      end
+      for (int on_cfg = 0; on_cfg < 2; on_cfg++)
+        for (int length = 8; length <= (number == status_start_pending ? 9 : 8); length++)
+          for (int read = 0; read <= length + 8; read++) begin
+            if (read % 2 != on_cfg || (number == status_start_pending ? read < length - 2 : read > 10)) continue;
+            status_case = number;
+            status_on_cfg = on_cfg;
+            status_length = length;
+            status_edge = read;
+            status_request = status_request + 1;
+            wait (status_done == status_request);
+          end
+    end
+
+    // the last load given up, and the shard size of the other tests
+    @(negedge core_clk);
+    core_reset_at(core_cycle + 2, 0, 0, 0);
+    wait_cycles(12);
+    status_loading = 0;
+    reg_write(address_rounds, 32'h9);
+    new_shard(0, 9);
+  endtask
+
+  // Software holds a core reset until its second STATUS read that shows CORE_RESET = 1, whose START_PENDING tells
+  // whether the core takes the start again after the reset (1) or START must be written again (0). The core takes the
+  // start on reset edge rule_take (0 or less before the reset, 3 or more where the reset holds it off), from an idle core
+  // or behind a shard of one round whose last folded value is held. The polls run at phase rule_poll, and the release
+  // comes 0 to 7 cycles after the decision.
+  int rule_request = 0;
+  int rule_done = 0;
+  int rule_alignment = 0;
+  int rule_take = 0;
+  int rule_poll = 0;
+  int rule_outcome [2] = '{0, 0};
+  string rule_alignment_name [3] = '{"to an idle core", "behind a shard, taken on an even edge", "behind a shard, taken on a cfg edge"};
+
+  always @(rule_request) begin : rule_trial
+    longint take;
+    longint first;
+    longint write_edge;
+    longint length;
+    longint write_taken;
+    bit write_answered;
+    longint read_taken;
+    bit read_answered;
+    logic [31:0] data;
+    longint read_edges [$];
+    logic [31:0] read_values [$];
+    int shown;
+    bit decided;
+    bit pending;
+    string where;
+
+    new_shard(rule_request % 2, 1);
+    if (rule_alignment == take_idle) begin
+      ld_enable = 1;
+      chal_enable = 1;
+      start_expected = 1;
+      write_edge = core_edge_of(cfg_cycle + 12);
+      take = write_edge + 1;
+    end else begin
+      res_mode = 4;
+      res_release_cycle = 0;
+      shard_start();
+      while (!(result_count == result_total() - 1 && res_valid)) @(negedge core_clk);
+      reg_write(address_ctrl, 32'h1);
+      take = core_cycle + 24;
+      if (take % 2 != (rule_alignment == take_behind_odd ? 1 : 0)) take = take + 1;
+      res_release_cycle = take - 1;
+    end
+    first = take - rule_take + 1;
+    where = $sformatf("(start %s on reset edge %0d, polls at phase %0d)", rule_alignment_name[rule_alignment], rule_take, rule_poll);
+    read_edges.delete();
+    read_values.delete();
+    decided = 0;
+    pending = 0;
+    fork
+      if (rule_alignment == take_idle) begin
+        wait_cfg_edge(cfg_edge_of(write_edge) - write_latency - 1);
+        axi_write(address_ctrl, 32'h1, 4'hf, 0, write_taken, write_answered);
+        if (!write_answered || core_edge_of(write_taken) != write_edge) fail("bench could not aim a start against a core reset");
+      end
+
+      // the reset, released some cycles after software has decided
+      begin
+        if (core_cycle > first - 2) fail("bench aimed a core reset at a past edge");
+        wait_core_edge(first - 2);
+        @(posedge core_clk);
+        @(negedge core_clk);
+        core_rst_n = 0;
+        wait (decided);
+        repeat ((rule_take + 3 * rule_poll + 8) % 8) @(negedge core_clk);
+        while (core_cycle < first + 7) @(posedge core_clk);
+        @(negedge core_clk);
+        core_rst_n = 1;
+        length = core_cycle - first + 1;
+      end
+
+      // the shard ahead ends if its last value is taken by edge 2, and the reset gives up what follows
+      begin
+        if (rule_alignment != take_idle) begin
+          while (result_count < result_total() && core_cycle <= first + 1) @(negedge core_clk);
+          if ((result_count == result_total()) != (take <= first + 2) || (result_count == result_total() && final_cycle != take - 1))
+            fail("bench could not place the last folded value against a core reset");
+          if (result_count == result_total()) abandon_shard(rule_request % 2);
+        end
+        wait_core_edge(first + 2);
+        @(negedge core_clk);
+        abandon_shard(rule_request % 2);
+        start_expected = 0;
+        res_mode = 1;
+      end
+
+      // polls from before the reset until CORE_RESET reads 0 after the decision
+      begin
+        shown = 0;
+        wait_cfg_edge(cfg_edge_of(first) - 6 + rule_poll);
+        forever begin
+          axi_read(address_status, 0, read_taken, read_answered, data);
+          if (!read_answered) fail("STATUS read lost in a core reset");
+          read_edges.push_back(core_edge_of(read_taken));
+          read_values.push_back(data);
+          if (data[1]) begin
+            shown = shown + 1;
+            if (shown == 2) begin
+              pending = data[2];
+              start_expected = pending;
+              decided = 1;
+            end
+            if (shown > 2 && data[2] != pending)
+              fail($sformatf("STATUS.START_PENDING changed from %b in a core reset %s", pending, where));
+          end else if (decided) break;
+          if (read_edges.size() > 12) fail("STATUS.CORE_RESET did not read 1 twice in a held core reset");
+        end
+      end
+    join
+
+    // a pending start is taken without a write, and otherwise software writes START again
+    if (pending) expect_load_by(first + length + 10, $sformatf("of a start taken again after a core reset %s", where));
+    else shard_start();
+    shard_finish($sformatf("after a start and a core reset %s", where));
+    foreach (read_edges[index]) judge_core_reset_read(read_edges[index], read_values[index], first - 1, int'(length));
+    rule_outcome[pending] = rule_outcome[pending] + 1;
+    rule_done = rule_request;
+  end
+
+  task automatic rule_trials();
+    reg_write(address_rounds, 32'h1);
+    ld_gap_percent = 0;
+    res_mode = 1;
+    all_challenges(0);
+    for (int alignment = take_idle; alignment <= take_behind_odd; alignment++)
+      for (int take = -3; take <= 6; take++)
+        for (int poll = 0; poll < 4; poll++) begin
+          rule_alignment = alignment;
+          rule_take = take;
+          rule_poll = poll;
+          rule_request = rule_request + 1;
+          wait (rule_done == rule_request);
+        end
+    if (rule_outcome[0] == 0 || rule_outcome[1] == 0) fail("the core resets did not give both outcomes of a start");
+    $display("note: %0d starts taken again after a core reset, %0d written again", rule_outcome[1], rule_outcome[0]);
+  endtask
+
   // CTRL.START falls and IRQ_STATUS.START rises on the take edge, so reads on that edge return 1 and 0
   always @(start_test) if (start_test == start_test_take) begin : start_take
     longint fall;
