diff -ru a/tb/dbe_tb_pkg.sv b/tb/dbe_tb_pkg.sv
--- a/tb/dbe_tb_pkg.sv
+++ b/tb/dbe_tb_pkg.sv
@@ -23,6 +23,8 @@
   localparam logic [15:0] REG_CHANNEL_ENABLE = 16'h0002;
   localparam logic [15:0] REG_DROP_COUNT     = 16'h0003;
   localparam logic [15:0] REG_CAPTURE_STATUS = 16'h0004;
+  localparam logic [15:0] REG_LEVEL_LIMIT    = 16'h0005;
+  localparam logic [15:0] REG_OVERLOAD       = 16'h0006;
 
   localparam int          OFFSET_CAL_CTRL = 'h00;
   localparam int          OFFSET_DELAY    = 'h01;
@@ -31,6 +33,7 @@
 
   localparam logic [31:0] CAL_CTRL_RESET  = 32'h0000_0010;
   localparam int          WEIGHT_RESET    = 256;
+  localparam logic [7:0]  LEVEL_LIMIT_RESET = 8'hff;
 
   function automatic logic [15:0] channel_register(int channel, int offset);
     return 16'(16'h0100 * (channel + 1) + offset);
diff -ru a/tb/goldcrest_dbe_tb.sv b/tb/goldcrest_dbe_tb.sv
--- a/tb/goldcrest_dbe_tb.sv
+++ b/tb/goldcrest_dbe_tb.sv
@@ -345,6 +345,7 @@
     STIMULUS_TWO_STEP,
     STIMULUS_MODULATOR,
     STIMULUS_CORRELATOR,
+    STIMULUS_LEVEL,
     STIMULUS_PULSES
   } stimulus_t;
 
@@ -359,6 +360,14 @@
   bit [N-1:0] modulated = '1;
   int         round_trip = 19;
 
+  // Steady level word per channel, and a one-cycle pulse for the overload run
+  localparam int FULL_SCALE = -1;
+
+  int         level_target [N];
+  int         pulse_cycle [N] = '{default: -1};
+  int         pulse_target [N];
+  int         level_spread [N];
+
   function automatic bit dither_bit(int channel, int n);
     if (n < 0) return 1'b0;
     return dither_ring[channel][(n / 8) % CYCLE_RING][n % 8];
@@ -498,11 +507,36 @@
     end
   endfunction
 
+  // Codes for a steady level word at the reset weight. The CIC passes 512 times the sum of
+  // the eight phases, so phases summing to 1024 * target give that word exactly, up to 118.
+  // A spread of up to three quarter-words stays below the next word but keeps the samples
+  // moving, which the stream scoreboard needs to place a group after a flush.
+  // FULL_SCALE gives the most negative codes, a word of 255 at weights from 4064 up.
+  function automatic void level_codes(int target, int spread, int phase,
+                                      output logic [3:0] first, output logic [2:0] second);
+    int total;
+    int step;
+    int coarse;
+    if (target == FULL_SCALE) begin
+      first = 4'd0;
+      second = 3'd0;
+      return;
+    end
+    total = 4 * target + spread;
+    if (total > 472) total = 472;
+    step = (total + phase) / 8;
+    coarse = (step + 4) / 8;
+    first = 4'(coarse + 8);
+    second = 3'(step - 8 * coarse + 4);
+  endfunction
+
   function automatic void make_codes(int cycle, output logic [32*N-1:0] code1,
                                      output logic [24*N-1:0] code2);
     logic [6:0] common_codes [8];
     logic [7:0] next_word [N];
     for (int p = 0; p < 8; p++) common_codes[p] = 7'(next_random());
+    if (stimulus == STIMULUS_LEVEL)
+      for (int c = 0; c < N; c++) level_spread[c] = random_below(4);
     if (stimulus == STIMULUS_CORRELATOR) begin
       bank_cycle_begin(cycle);
       for (int c = 0; c < N; c++) begin
@@ -546,6 +580,9 @@
           end
           STIMULUS_CORRELATOR:
             correlator_codes(c, p, cycle, next_word[c], first, second);
+          STIMULUS_LEVEL:
+            level_codes((cycle == pulse_cycle[c]) ? pulse_target[c] : level_target[c],
+                        level_spread[c], p, first, second);
           // Largest codes for pulse_width of every pulse_period samples, smallest otherwise,
           // with a different alignment in each channel
           STIMULUS_PULSES: begin
@@ -1359,6 +1396,196 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Level overload reference
+  // --------------------------------------------------------------------------
+
+  // clk_mod edges from the clk_bb edge that takes a write's data word to the edge that
+  // applies the write, as simulated with the nominal clocks
+  localparam int WRITE_APPLY_EDGES = 4;
+  localparam int FLAG_HISTORY      = 256;
+
+  logic [7:0]   limit_expected = LEVEL_LIMIT_RESET;
+  logic [N-1:0] enable_expected = '1;
+  logic [N-1:0] overload_expected = '0;
+  logic [N-1:0] overload_next = '0;
+  logic [N-1:0] overload_history [FLAG_HISTORY];
+  int           overload_collisions = 0;
+  int           overload_sets = 0;
+
+  // Every rising clk_mod edge, resets included
+  int           mod_rises = 0;
+  real          mod_rise_time = 0.0;
+
+  always @(posedge clk_mod) begin
+    mod_rises++;
+    mod_rise_time = $realtime;
+  end
+
+  // Write on its way to the clk_mod side
+  bit           watch_data_next = 0;
+  logic [15:0]  watch_address = '0;
+  bit           write_in_flight = 0;
+  logic [15:0]  write_address = '0;
+  logic [31:0]  write_data = '0;
+  real          write_taken_time = 0.0;
+  int           write_edges = 0;
+  int           write_applied_rise = 0;
+
+  always @(bb_tick) begin
+    if (!rst_bb_n) begin
+      watch_data_next = 1'b0;
+    end else if (inbound_taken) begin
+      if (watch_data_next) begin
+        write_in_flight = 1'b1;
+        write_address = watch_address;
+        write_data = bb_in_data;
+        write_taken_time = $realtime + bb_period / 2.0;
+        write_edges = 0;
+        watch_data_next = 1'b0;
+      end else begin
+        watch_data_next = bb_in_data[31:30] == OP_WRITE;
+        watch_address = bb_in_data[15:0];
+      end
+    end
+  end
+
+  // Flags after the edge just passed, then the set that the word now on mod_level makes
+  always @(mod_tick) begin
+    if (!rst_mod_n && !scan_mode) begin
+      limit_expected = LEVEL_LIMIT_RESET;
+      enable_expected = '1;
+      overload_expected = '0;
+      overload_next = '0;
+      write_in_flight = 1'b0;
+    end else begin
+      logic [N-1:0] clear;
+      bit           applied;
+      clear = '0;
+      applied = 1'b0;
+      if (write_in_flight && mod_rise_time > write_taken_time) begin
+        write_edges++;
+        if (write_edges == WRITE_APPLY_EDGES) begin
+          applied = 1'b1;
+          write_in_flight = 1'b0;
+          write_applied_rise = mod_rises;
+        end
+      end
+      if (applied && write_address == REG_OVERLOAD) clear = write_data[N-1:0];
+      overload_collisions += $countones(clear & overload_next);
+      overload_sets += $countones(overload_next & ~overload_expected);
+      overload_expected = (overload_expected & ~clear) | overload_next;
+      if (applied && write_address == REG_LEVEL_LIMIT) limit_expected = write_data[7:0];
+      if (applied && write_address == REG_CHANNEL_ENABLE) enable_expected = write_data[N-1:0];
+      for (int c = 0; c < N; c++)
+        overload_next[c] = enable_expected[c] && mod_level[8 * c +: 8] >= limit_expected;
+    end
+    overload_history[mod_rises % FLAG_HISTORY] = overload_expected;
+  end
+
+  // Where a rising clk_bb edge falls within a few ps of a rising clk_mod edge, the simulated
+  // handshake can end one clk_bb cycle early, which the link monitor reports against
+  // WRITE_READY_EDGES. The clocks meet so about every 33 us, and the requests of this run
+  // start away from those edges.
+  function automatic bit clocks_meet(int cycles);
+    for (int k = 0; k < cycles; k++) begin
+      real offset;
+      offset = $realtime + bb_period * (k + 0.5) - mod_rise_time;
+      offset -= mod_period * $floor(offset / mod_period);
+      if (offset < 0.01 || offset > mod_period - 0.01) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic keep_off_meeting_edges(int cycles);
+    wait_bb(1);
+    while (clocks_meet(cycles)) wait_bb(1);
+  endtask
+
+  task automatic overload_write(logic [15:0] address, logic [31:0] data);
+    keep_off_meeting_edges(24);
+    link_write(address, data);
+  endtask
+
+  task automatic overload_read(logic [15:0] address, logic [31:0] expected,
+                               int expected_status = STATUS_OK);
+    keep_off_meeting_edges(32);
+    expect_read(address, expected, expected_status);
+  endtask
+
+  // A read returns the flags of one edge between the request and its response
+  function automatic void check_overload(logic [31:0] data, int status, int first_rise,
+                                         int last_rise, string when);
+    bit matched;
+    matched = 1'b0;
+    for (int rise = first_rise; rise <= last_rise; rise++)
+      if (data == 32'(overload_history[rise % FLAG_HISTORY])) matched = 1'b1;
+    if (status != STATUS_OK || !matched || last_rise - first_rise >= FLAG_HISTORY)
+      fail($sformatf("OVERLOAD %s: expected %02h, seen %08h status %0d", when,
+                     overload_history[last_rise % FLAG_HISTORY], data, status));
+  endfunction
+
+  // The flags that the step is meant to leave are checked against the reference first
+  task automatic expect_overload(string when, int intended);
+    logic [31:0] data;
+    int          status;
+    int          first_rise;
+    if (32'(overload_expected) != intended)
+      fail($sformatf("OVERLOAD %s: the stimulus left %02h in the reference, not %02h", when,
+                     overload_expected, intended));
+    keep_off_meeting_edges(32);
+    first_rise = mod_rises;
+    link_read(REG_OVERLOAD, data, status);
+    check_overload(data, status, first_rise, mod_rises, when);
+  endtask
+
+  // Rise count of the edge that applies a write queued later clk_bb cycles from this
+  // falling edge. The header goes out at the next falling edge and both words are taken
+  // at once, so the data word is taken two and a half cycles after queueing.
+  function automatic int apply_rise(int later);
+    real taken;
+    real rise;
+    int  index;
+    int  edges;
+    taken = $realtime + (later + 2.5) * bb_period;
+    rise = mod_rise_time;
+    index = mod_rises;
+    edges = 0;
+    while (edges < WRITE_APPLY_EDGES) begin
+      rise += mod_period;
+      index++;
+      if (rise > taken) edges++;
+    end
+    return index;
+  endfunction
+
+  // Writes a register at a planned edge, with a level pulse on channel c captured at
+  // offsets[c] edges from it. The pulse of cycle k peaks in the word captured at e(13 + k).
+  task automatic timed_write(logic [15:0] address, logic [31:0] data, int offsets [N],
+                             int pulse);
+    int planned;
+    int edge_planned;
+    bit ok;
+    keep_off_meeting_edges(32);
+    planned = apply_rise(8);
+    edge_planned = edge_count + planned - mod_rises;
+    for (int c = 0; c < N; c++) begin
+      pulse_cycle[c] = edge_planned + offsets[c] - 13;
+      pulse_target[c] = pulse;
+      if (pulse_cycle[c] <= current_cycle + 1)
+        fail($sformatf("pulse of channel %0d planned for cycle %0d, already at %0d", c,
+                       pulse_cycle[c], current_cycle));
+    end
+    wait_bb(8);
+    send_write(address, data, ok);
+    wait_ready(2000, ok);
+    if (write_applied_rise != planned)
+      fail($sformatf("write of %04h applied at rise %0d, planned for %0d", address,
+                     write_applied_rise, planned));
+    for (int c = 0; c < N; c++) pulse_cycle[c] = -1;
+    wait_mod(20);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Resets
   // --------------------------------------------------------------------------
 
@@ -1477,7 +1704,7 @@
     release_mod_reset();
     release_bb_reset();
     wait_ready(400, ok);
-    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
+    expect_read(REG_ID, {16'h4744, 8'(N), 8'h02});
   endtask
 
   // --------------------------------------------------------------------------
@@ -1748,7 +1975,7 @@
       wait_mod(100);
     end
     expect_read(REG_DROP_COUNT, 32'h0);
-    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
+    expect_read(REG_ID, {16'h4744, 8'(N), 8'h02});
     if (groups_seen < 100) fail($sformatf("only %0d groups seen", groups_seen));
   endtask
 
@@ -1799,7 +2026,7 @@
     release_mod_reset();
     wait_ready(2000, ok);
     wait_bb(200);
-    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
+    expect_read(REG_ID, {16'h4744, 8'(N), 8'h02});
 
     // Read in flight at each clk_bb edge of its life: before its hand-over, between the
     // acknowledge and the response, and with the response presented or taken
@@ -1849,7 +2076,7 @@
       assert_mod_reset();
       wait_mod(7);
       release_mod_reset();
-      expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
+      expect_read(REG_ID, {16'h4744, 8'(N), 8'h02});
       wait_mod(100);
     end
     foreach (gaps[i]) begin
@@ -1873,7 +2100,7 @@
 
     // clk_mod stopped through the reset, after the delay registers held traffic
     unclocked_mod_reset();
-    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
+    expect_read(REG_ID, {16'h4744, 8'(N), 8'h02});
     wait_mod(150);
     if (groups_seen < 100) fail($sformatf("only %0d groups seen", groups_seen));
   endtask
@@ -1920,7 +2147,7 @@
                        offsets[i], value));
       end
       old_scratch = data;
-      expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
+      expect_read(REG_ID, {16'h4744, 8'(N), 8'h02});
       expect_read(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
 
       // A weight
@@ -2070,7 +2297,7 @@
     link_write(REG_SCRATCH, 32'h8421_0f5a);
     expect_read(REG_SCRATCH, 32'h8421_0f5a);
     link_write(REG_ID, 32'h0);
-    expect_read(REG_ID, {16'h4744, 8'(N), 8'h01});
+    expect_read(REG_ID, {16'h4744, 8'(N), 8'h02});
     link_write(REG_CHANNEL_ENABLE, 32'hffff_ffff);
     expect_read(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
     link_write(REG_CAPTURE_STATUS, 32'hffff_ffff);
@@ -2085,14 +2312,14 @@
     expect_read(channel_register(2, OFFSET_DELAY), 32'h0);
     link_write(channel_register(2, OFFSET_CAPTURE), 32'h0000_0002);
     expect_read(channel_register(2, OFFSET_CAPTURE), 32'h0);
-    expect_read(16'h0005, 32'h0, STATUS_NO_SUCH_ADDRESS);
+    expect_read(16'h0007, 32'h0, STATUS_NO_SUCH_ADDRESS);
     expect_read(16'h0103, 32'h0, STATUS_NO_SUCH_ADDRESS);
     expect_read(16'h0110, 32'h0, STATUS_NO_SUCH_ADDRESS);
     expect_read(channel_register(N, OFFSET_CAL_CTRL), 32'h0, STATUS_NO_SUCH_ADDRESS);
     expect_read(16'h8200, 32'h0, STATUS_NO_SUCH_ADDRESS);
     expect_read(16'(16'h8000 + 16'h0400 * N), 32'h0, STATUS_NO_SUCH_ADDRESS);
     expect_read(16'hffff, 32'h0, STATUS_NO_SUCH_ADDRESS);
-    link_write(16'h0005, 32'h1234_5678);
+    link_write(16'h0007, 32'h1234_5678);
 
     // No-operation words start nothing
     inbound_queue.push_back(header(OP_NOP, 8'h11, REG_ID));
@@ -2554,6 +2781,199 @@
     end
   endtask
 
+  task automatic run_overload();
+    int          edge_offsets [N] = '{-1, 0, 1, -2, 2};
+    int          limit_offsets [N] = '{-1, 0, 1, 2, -2};
+    int          sweep_limits [3] = '{'h76, 'h0f, 'h80};
+    logic [31:0] data;
+    int          status;
+    int          first_rise;
+    int          index;
+    int          target;
+    bit          ok;
+
+    // Own clk_mod reset, so the run can also follow another in one simulation
+    stimulus = STIMULUS_LEVEL;
+    for (int c = 0; c < N; c++) level_target[c] = 20 + c;
+    level_target[2] = 49;
+    assert_mod_reset();
+    wait_mod(4);
+    release_mod_reset();
+    wait_bb(30);
+
+    // Reset values and the register map
+    overload_read(REG_ID, {16'h4744, 8'(N), 8'h02});
+    overload_write(REG_ID, 32'h0);
+    overload_read(REG_ID, {16'h4744, 8'(N), 8'h02});
+    overload_read(REG_LEVEL_LIMIT, 32'(LEVEL_LIMIT_RESET));
+    expect_overload("after reset", 'h00);
+    overload_read(16'h0007, 32'h0, STATUS_NO_SUCH_ADDRESS);
+    overload_write(REG_LEVEL_LIMIT, 32'hffff_ff32);
+    overload_read(REG_LEVEL_LIMIT, 32'h0000_0032);
+
+    // One below the limit sets nothing, at the limit only its own bit
+    wait_mod(60);
+    expect_overload("with a word one below the limit", 'h00);
+    level_target[2] = 50;
+    wait_mod(60);
+    expect_overload("with a word at the limit", 'h04);
+
+    // Bits stay through lower words, and a write clears only the bits written as 1
+    level_target[2] = 5;
+    level_target[0] = 90;
+    level_target[3] = 118;
+    wait_mod(60);
+    level_target[0] = 0;
+    level_target[3] = 49;
+    wait_mod(60);
+    expect_overload("after lower words", 'h0d);
+    overload_write(REG_OVERLOAD, 32'h0000_0004);
+    expect_overload("after clearing bit 2", 'h09);
+    overload_write(REG_OVERLOAD, 32'h0000_0000);
+    expect_overload("after writing 0", 'h09);
+    overload_write(REG_OVERLOAD, 32'hffff_ffff);
+    expect_overload("after clearing every bit", 'h00);
+
+    // Every channel one below and then at limits whose ones and zeros cover all eight bits
+    foreach (sweep_limits[i]) begin
+      overload_write(REG_LEVEL_LIMIT, 32'(sweep_limits[i]));
+      for (int c = 0; c < N; c++)
+        level_target[c] = (sweep_limits[i] > 118) ? 118 : sweep_limits[i] - 1;
+      wait_mod(40);
+      expect_overload($sformatf("one below a limit of %0d", sweep_limits[i]), 'h00);
+      if (sweep_limits[i] <= 118) begin
+        for (int c = 0; c < N; c++) level_target[c] = sweep_limits[i];
+        wait_mod(40);
+        expect_overload($sformatf("at a limit of %0d", sweep_limits[i]), 2 ** N - 1);
+        for (int c = 0; c < N; c++) level_target[c] = 0;
+        wait_mod(20);
+        overload_write(REG_OVERLOAD, 32'(2 ** N - 1));
+      end
+    end
+
+    // One-cycle pulses around the edge that applies a clear, where a set at the same edge
+    // must win, and around the edge that applies a new limit
+    for (int c = 0; c < N; c++) level_target[c] = 0;
+    wait_mod(20);
+    overload_write(REG_LEVEL_LIMIT, 32'd50);
+    timed_write(REG_OVERLOAD, 32'(2 ** N - 1), edge_offsets, 118);
+    expect_overload("after pulses around a clear", 'h16);
+    if (overload_collisions == 0) fail("no set met a clear at the same edge");
+    overload_write(REG_OVERLOAD, 32'(2 ** N - 1));
+    overload_write(REG_LEVEL_LIMIT, 32'(LEVEL_LIMIT_RESET));
+    timed_write(REG_LEVEL_LIMIT, 32'd50, limit_offsets, 118);
+    expect_overload("after pulses around a new limit", 'h0c);
+    timed_write(REG_OVERLOAD, 32'h0000_000a, edge_offsets, 118);
+    expect_overload("after pulses around a partial clear", 'h17);
+
+    // A disabled channel sets nothing with its held word at or above the limit, and the
+    // held word sets its bit once the channel is enabled again
+    overload_write(REG_OVERLOAD, 32'(2 ** N - 1));
+    level_target[3] = 80;
+    wait_mod(30);
+    index = open_unsure(3, current_cycle - 4);
+    overload_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1 - 8));
+    level_target[3] = 0;
+    overload_write(REG_OVERLOAD, 32'h0000_0008);
+    wait_mod(100);
+    expect_overload("with channel 3 disabled", 'h00);
+    overload_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
+    expect_overload("with channel 3 enabled again", 'h08);
+    close_unsure(3, index, current_cycle + 40);
+    wait_mod(60);
+    overload_write(REG_OVERLOAD, 32'(2 ** N - 1));
+
+    // A limit of 0 sets every enabled channel at every edge, so a clear cannot take
+    index = open_unsure(1, current_cycle - 4);
+    overload_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1 - 2));
+    overload_write(REG_LEVEL_LIMIT, 32'h0);
+    wait_mod(10);
+    expect_overload("at a limit of 0 with channel 1 disabled", 'h1d);
+    overload_write(REG_OVERLOAD, 32'(2 ** N - 1));
+    expect_overload("after a clear at a limit of 0", 'h1d);
+    overload_write(REG_CHANNEL_ENABLE, 32'(2 ** N - 1));
+    close_unsure(1, index, current_cycle + 40);
+    expect_overload("at a limit of 0 with every channel enabled", 'h1f);
+
+    // At 0xFF a word of 255 sets its bit and 254 does not
+    overload_write(REG_LEVEL_LIMIT, 32'hff);
+    overload_write(REG_OVERLOAD, 32'(2 ** N - 1));
+    for (int p = 0; p < 8; p++) begin
+      keep_off_meeting_edges(24);
+      write_weight(0, p, 4064);
+      keep_off_meeting_edges(24);
+      write_weight(1, p, 4063);
+    end
+    level_target[0] = FULL_SCALE;
+    level_target[1] = FULL_SCALE;
+    wait_mod(60);
+    expect_overload("at a limit of 0xFF", 'h01);
+    level_target[0] = 0;
+    level_target[1] = 0;
+    wait_mod(20);
+
+    // clk_mod reset in mid-traffic, with a read in the first cycle after it ends
+    overload_write(REG_LEVEL_LIMIT, 32'd40);
+    level_target[2] = 60;
+    level_target[4] = 100;
+    wait_mod(60);
+    expect_overload("before a clk_mod reset", 'h15);
+    assert_mod_reset();
+    wait_mod(3);
+    void'(queue_read(REG_LEVEL_LIMIT));
+    wait_mod(8);
+    release_mod_reset();
+    wait_response(4000, data, status, ok);
+    if (status != STATUS_OK || data != 32'(LEVEL_LIMIT_RESET))
+      fail($sformatf("LEVEL_LIMIT reads %08h status %0d first after a clk_mod reset", data,
+                     status));
+    expect_overload("after a clk_mod reset", 'h00);
+    wait_mod(60);
+    expect_overload("with traffic after a clk_mod reset", 'h00);
+
+    // Write in the first cycle after a clk_mod reset ends
+    assert_mod_reset();
+    wait_mod(3);
+    target = queue_write(REG_LEVEL_LIMIT, 32'd40);
+    wait_mod(8);
+    release_mod_reset();
+    wait_accepts(target, 2000, ok);
+    wait_ready(2000, ok);
+    overload_read(REG_LEVEL_LIMIT, 32'd40);
+    wait_mod(60);
+    expect_overload("after a write first after a clk_mod reset", 'h14);
+
+    // clk_bb reset: flags and limit keep their values, then a read and a clear first after it
+    level_target[4] = 0;
+    wait_mod(20);
+    overload_write(REG_OVERLOAD, 32'h0000_0010);
+    level_target[2] = 0;
+    wait_mod(20);
+    assert_bb_reset();
+    wait_bb(3);
+    void'(queue_read(REG_OVERLOAD));
+    first_rise = mod_rises;
+    wait_bb(5);
+    release_bb_reset();
+    wait_response(4000, data, status, ok);
+    check_overload(data, status, first_rise, mod_rises, "first after a clk_bb reset");
+    if (overload_expected != 'h04) fail("flag of channel 2 not left set across a clk_bb reset");
+    overload_read(REG_LEVEL_LIMIT, 32'd40);
+    assert_bb_reset();
+    wait_bb(3);
+    target = queue_write(REG_OVERLOAD, 32'h0000_0004);
+    wait_bb(5);
+    release_bb_reset();
+    wait_accepts(target, 2000, ok);
+    wait_ready(2000, ok);
+    expect_overload("after a clear first after a clk_bb reset", 'h00);
+    overload_read(REG_LEVEL_LIMIT, 32'd40);
+    overload_read(REG_ID, {16'h4744, 8'(N), 8'h02});
+
+    $display("overload: %0d flag sets, %0d sets met a clear at the same edge", overload_sets,
+             overload_collisions);
+  endtask
+
   // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
@@ -2623,8 +3043,12 @@
       "gating":      run_gating();
       "correlator":  run_correlator();
       "scan":        run_scan();
+      "overload":    run_overload();
       default:       fail($sformatf("unknown run %s", test_name));
     endcase
+
+    // +overload adds the overload run to another in the same simulation
+    if (test_name != "overload" && $test$plusargs("overload")) run_overload();
     wait_mod(100);
     $display("checked %0d level words, %0d lanes, %0d dither words, %0d groups, %0d responses",
              levels_checked, lanes_checked, dither_words_checked, groups_seen, next_tag - 8'h40);
