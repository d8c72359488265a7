--- a/tb/calpe_tb.sv
+++ b/tb/calpe_tb.sv
@@ -20,6 +20,11 @@
   localparam int    READY_MAX     = 48;
   localparam int    STARVE_CYCLES = 32;
   localparam int    SLOT_OPEN     = 32'h7fff_ffff;
+  localparam int    RELEASE_ROOM  = 2;
+  localparam int    FILL_WAIT_MAX = 40;
+  localparam int    RATE_WINDOW   = 100;
+  localparam int    TAKEN_WINDOW  = 800;
+  localparam int    TAKEN_PERIOD  = 8;
   localparam real   FABRIC_HALF   = 1.25;
   localparam int    AHB_WAIT_MAX  = 400;
 
@@ -178,7 +183,7 @@
 
   always @(posedge desc_ready) if (test_mode) desc_ready_rises.push_back($realtime);
 
-  // No run needs more than about 23 us, so a hung design stops early.
+  // No run needs more than about 25 us, so a hung design stops early.
   initial begin
     #30000;
     $display("BENCH FAIL watchdog expired in test %s", test_name);
@@ -327,9 +332,10 @@
   int            cfg_outstanding[32];
   int            cfg_debt    [32];
   int            release_id;
-  int            held_low  [32][3];
-  int            held_high   [32][3];
+  int            held_low    [32][2];
+  int            held_high   [32][2];
   int            releases_accepted;
+  int            port_releases [32];
 
   // Bounds recorded while a read is outstanding
   typedef struct packed {
@@ -446,7 +452,7 @@
       open_release[p].delete();
       cfg_outstanding[p] = 0;
       cfg_debt[p]        = 0;
-      for (int j = 0; j < 3; j++) begin
+      for (int j = 0; j < 2; j++) begin
         held_low[p][j]  = 0;
         held_high[p][j] = 0;
       end
@@ -483,6 +489,7 @@
     cycles_total      = 0;
     releases_accepted = 0;
     bubble_count      = 0;
+    for (int p = 0; p < 32; p++) port_releases[p] = 0;
     last_core_start   = -1000;
     model_core_reset();
   endfunction
@@ -684,6 +691,7 @@
     entry.id       = ++release_id;
     fifo[port].push_back(entry);
     releases_accepted++;
+    port_releases[port]++;
   endfunction
 
   function automatic void close_release(int queue_id, int id, int slot);
@@ -736,16 +744,12 @@
       end
     end
     for (int p = 0; p < 32; p++) begin
-      int waiting = 0;
-      foreach (fifo[p][i]) if (fifo[p][i].accepted + 1 <= s) waiting++;
       held_low[p][0]  = held_low[p][1];
-      held_low[p][1]  = held_low[p][2];
-      held_low[p][2]  = waiting;
+      held_low[p][1]  = fifo[p].size();
       held_high[p][0] = held_high[p][1];
-      held_high[p][1] = held_high[p][2];
-      held_high[p][2] = fifo[p].size() + open_release[p].size();
-      if (waiting > REL_DEPTH + 1)
-        fail($sformatf("port %0d holds %0d releases, more than its FIFO of %0d can keep", p, waiting, REL_DEPTH));
+      held_high[p][1] = fifo[p].size() + open_release[p].size();
+      if (fifo[p].size() > REL_DEPTH)
+        fail($sformatf("port %0d holds %0d releases without a slot, more than its FIFO of %0d", p, fifo[p].size(), REL_DEPTH));
     end
   endfunction
 
@@ -843,6 +847,8 @@
 
   egress_t egress_queue [8][$];
   bit    release_enable;
+  bit    [7:0] release_quads;
+  bit    release_gap;
   bit    release_discard;
   int    release_delay_min;
   int    release_delay_max;
@@ -946,6 +952,7 @@
   int          traffic_zero_percent;
   int          traffic_ingress;
   logic [14:0] traffic_tag;
+  int          traffic_period;
   bit          traffic_holding;
   logic [63:0] traffic_word;
 
@@ -1011,25 +1018,22 @@
     last_ready_low = (desc_ready !== 1'b1);
 
     // Release ready against FIFO occupancy
+    // The ready seen now was registered from the occupancy after the
+    // previous edge, counting the release accepted at that edge. Open
+    // configuration slots leave that count between two bounds.
     for (int quad = 0; quad < 8; quad++) begin
       bit must_low  = 0;
       bit must_high = 1;
       for (int i = 0; i < 4; i++) begin
-        int p     = quad * 4 + i;
-        int least = held_low[p][0];
-        int most  = held_high[p][0];
-        for (int j = 1; j < 3; j++) begin
-          if (held_low[p][j] < least) least = held_low[p][j];
-          if (held_high[p][j] > most) most = held_high[p][j];
-        end
-        if (least >= REL_DEPTH - 2) must_low = 1;
-        if (most > REL_DEPTH - 3) must_high = 0;
+        int p = quad * 4 + i;
+        if (held_low[p][0] > REL_DEPTH - RELEASE_ROOM) must_low = 1;
+        if (held_high[p][0] > REL_DEPTH - RELEASE_ROOM) must_high = 0;
       end
       if (k - core_release_edge <= READY_MAX) must_high = 0;
       if (must_low && rel_ready[quad] !== 1'b0)
-        fail($sformatf("rel%0d_ready high while a FIFO of the quad has fewer than three free entries", quad));
+        fail($sformatf("rel%0d_ready high while a FIFO of the quad has fewer than two free entries", quad));
       if (must_high && rel_ready[quad] !== 1'b1)
-        fail($sformatf("rel%0d_ready low while every FIFO of the quad is nearly empty", quad));
+        fail($sformatf("rel%0d_ready low while every FIFO of the quad has two free entries", quad));
     end
   endfunction
 
@@ -1077,7 +1081,7 @@
     end
 
     // Descriptor for edge k + 1
-    if (traffic_mode != TRAFFIC_OFF && !traffic_holding) begin
+    if (traffic_mode != TRAFFIC_OFF && !traffic_holding && (k + 1) % traffic_period == 0) begin
       if (chance(traffic_valid_percent) || traffic_mode == TRAFFIC_ALL) begin
         traffic_word    = next_descriptor(k + 1);
         traffic_holding = 1;
@@ -1110,7 +1114,8 @@
     // Releases for edge k + 1
     for (int quad = 0; quad < 8; quad++) begin
       bit offer;
-      offer = release_enable && egress_queue[quad].size() > 0 && egress_queue[quad][0].due <= k + 1;
+      offer = release_enable && release_quads[quad] && egress_queue[quad].size() > 0 && egress_queue[quad][0].due <= k + 1;
+      if (release_gap && rel_valid[quad]) offer = 0;
       rel_valid[quad] = offer;
       if (offer) rel_data[quad] = {egress_queue[quad][0].charge, egress_queue[quad][0].queue, egress_queue[quad][0].port};
       else rel_data[quad] = links_held ? '0 : (random_word() & 20'hFFFFF);
@@ -1639,6 +1644,11 @@
     for (int p = 0; p < 32; p++) profile_write(p, cls, make_profile(minimum, limit, alpha, p + cls));
   endtask
 
+  task automatic write_port_profiles(input logic [31:0] ports, input int cls, input int minimum, input int limit, input int alpha);
+    for (int p = 0; p < 32; p++)
+      if (ports[p]) profile_write(p, cls, make_profile(minimum, limit, alpha, p + cls));
+  endtask
+
   task automatic final_checks(input int classes[$], input int ports_step);
     drain();
     reg_check(A_SHARED);
@@ -1648,6 +1658,16 @@
     check_read_totals();
   endtask
 
+  task automatic port_checks(input logic [31:0] ports, input int classes[$]);
+    drain();
+    reg_check(A_SHARED);
+    reg_check(A_STATUS);
+    foreach (classes[i])
+      for (int p = 0; p < 32; p++)
+        if (ports[p]) counter_check(p, classes[i]);
+    check_read_totals();
+  endtask
+
   // Counter read in the crossing at a core reset, performed after the sweep
   task automatic read_across_reset(input int port, input int queue);
     logic [31:0] low;
@@ -1675,6 +1695,190 @@
     core_cycles(60);
   endtask
 
+  function automatic int quad_port(logic [31:0] ports, int quad);
+    for (int i = 0; i < 4; i++) if (ports[quad * 4 + i]) return quad * 4 + i;
+    return -1;
+  endfunction
+
+  // Admitted copies to the given ports, with their releases held back
+  task automatic hold_releases(input logic [31:0] ports, input int cls, input int cycles);
+    release_enable        = 0;
+    release_delay_min     = 0;
+    release_delay_max     = 0;
+    traffic_mode          = TRAFFIC_RANDOM;
+    traffic_classes       = {cls};
+    traffic_ports         = ports;
+    traffic_density       = 100;
+    traffic_valid_percent = 100;
+    traffic_size_min      = 1;
+    traffic_size_max      = 4;
+    core_cycles(cycles);
+    pause_traffic();
+  endtask
+
+  // Every slot of the given ports taken by a copy
+  task automatic starve_ports(input logic [31:0] ports, input int cls);
+    traffic_mode          = TRAFFIC_RANDOM;
+    traffic_classes       = {cls};
+    traffic_ports         = ports;
+    traffic_density       = 100;
+    traffic_valid_percent = 100;
+    core_cycles(LATENCY + 4);
+  endtask
+
+  // Releases through free slots until each port of the set has taken a
+  // count equal to position modulo REL_DEPTH since power-up, so that bursts
+  // fill a FIFO from every entry of its ring. A quad's sender is stopped at a
+  // rising edge, ahead of the falling edge at which it offers.
+  task automatic align_fifos(input logic [31:0] ports, input int position);
+    int guard = 0;
+    release_enable = 1;
+    forever begin
+      bit aligned = 1;
+      @(posedge core_clk);
+      for (int quad = 0; quad < 8; quad++) begin
+        int p = quad_port(ports, quad);
+        release_quads[quad] = (p >= 0) && (port_releases[p] % REL_DEPTH != position);
+        if (release_quads[quad]) aligned = 0;
+      end
+      if (aligned) break;
+      guard++;
+      if (guard > 4 * REL_DEPTH) begin
+        fail($sformatf("releases did not reach FIFO entry %0d", position));
+        break;
+      end
+    end
+    release_enable = 0;
+    release_quads  = 8'hFF;
+    core_cycles(4);
+  endtask
+
+  // Releases that the starved port of each quad takes before relQ_ready
+  // falls. Each quad holds at most one port of the set, and its sender holds
+  // releases for that port alone. With gap set, every offer is followed by an
+  // idle edge.
+  task automatic measure_fill(input logic [31:0] ports, input bit gap, output int lowest, output int highest);
+    int start [32];
+    int port_of [8];
+    int counts [8];
+    bit fallen [8];
+    int waited;
+    int expected;
+    string offers;
+
+    for (int quad = 0; quad < 8; quad++) begin
+      port_of[quad] = quad_port(ports, quad);
+      counts[quad]  = -1;
+      fallen[quad]  = 0;
+    end
+    for (int p = 0; p < 32; p++) start[p] = port_releases[p];
+
+    // Offers until ready falls
+    expected       = gap ? REL_DEPTH - 1 : REL_DEPTH;
+    offers         = "every edge";
+    if (gap) offers = "every second edge";
+    release_gap    = gap;
+    release_enable = 1;
+    waited         = 0;
+    while (waited < FILL_WAIT_MAX) begin
+      bit still_high = 0;
+      @(negedge core_clk);
+      waited++;
+      for (int quad = 0; quad < 8; quad++) begin
+        if (port_of[quad] >= 0 && !fallen[quad] && rel_ready[quad] === 1'b0) begin
+          fallen[quad] = 1;
+          counts[quad] = port_releases[port_of[quad]] - start[port_of[quad]];
+        end
+        if (port_of[quad] >= 0 && !fallen[quad]) still_high = 1;
+      end
+      if (!still_high) break;
+    end
+
+    // Ready stays low while the port has no free slot
+    // The link then idles with random data, which must not reach a full FIFO.
+    core_cycles(8);
+    release_enable = 0;
+    release_gap    = 0;
+    core_cycles(8);
+    lowest  = REL_DEPTH + 1;
+    highest = 0;
+    for (int quad = 0; quad < 8; quad++) begin
+      int p = port_of[quad];
+      if (p < 0) continue;
+      if (!fallen[quad]) begin
+        fail($sformatf("rel%0d_ready still high %0d cycles into a burst for starved port %0d", quad, FILL_WAIT_MAX, p));
+        counts[quad] = port_releases[p] - start[p];
+      end else if (port_releases[p] - start[p] != counts[quad]) begin
+        fail($sformatf("port %0d took %0d releases after rel%0d_ready fell", p, port_releases[p] - start[p] - counts[quad], quad));
+      end
+      if (counts[quad] != expected)
+        fail($sformatf("starved port %0d took %0d releases offered at %s before rel%0d_ready fell, expected %0d",
+                       p, counts[quad], offers, quad, expected));
+      if (counts[quad] < lowest) lowest = counts[quad];
+      if (counts[quad] > highest) highest = counts[quad];
+    end
+  endtask
+
+  task automatic report_fill(input string figure, input bit gap, input int lowest, input int highest, input int bursts);
+    string offers = "every edge";
+    if (gap) offers = "every second edge";
+    $display("Releases offered at %s that a starved port took before relQ_ready fell: lowest %0d, highest %0d, over %0d fills",
+             offers, lowest, highest, 8 * bursts);
+    $display("FIGURE %s %0d", figure, lowest);
+  endtask
+
+  function automatic int quad_releases(int quad);
+    int total = 0;
+    for (int i = 0; i < 4; i++) total += port_releases[quad * 4 + i];
+    return total;
+  endfunction
+
+  // Releases that each quad takes in a window of edges
+  task automatic count_releases(input int window, input bit every_edge, output int taken [8], output int lowest);
+    int previous [8];
+    for (int quad = 0; quad < 8; quad++) begin
+      previous[quad] = quad_releases(quad);
+      taken[quad]    = 0;
+    end
+    for (int edge_number = 1; edge_number <= window; edge_number++) begin
+      @(posedge core_clk);
+      for (int quad = 0; quad < 8; quad++) begin
+        int count = quad_releases(quad) - previous[quad];
+        if (every_edge && count != 1)
+          fail($sformatf("rel%0d took %0d releases at edge %0d of the window, expected 1", quad, count, edge_number));
+        taken[quad]    += count;
+        previous[quad] += count;
+      end
+    end
+    lowest = window;
+    for (int quad = 0; quad < 8; quad++) lowest = min_int(lowest, taken[quad]);
+  endtask
+
+  task automatic report_rate(input string condition, input int window, input int taken [8]);
+    string line = "";
+    for (int quad = 0; quad < 8; quad++) line = {line, $sformatf(" %0d", taken[quad])};
+    $display("Releases taken by each quad in %0d cycles %s:%s", window, condition, line);
+  endtask
+
+  // Held releases of each quad put in turn by port, each port's own order kept
+  function automatic void interleave_releases();
+    for (int quad = 0; quad < 8; quad++) begin
+      egress_t by_port [4][$];
+      bit      left;
+      foreach (egress_queue[quad][i]) by_port[egress_queue[quad][i].port].push_back(egress_queue[quad][i]);
+      egress_queue[quad].delete();
+      do begin
+        left = 0;
+        for (int i = 0; i < 4; i++) begin
+          if (by_port[i].size() > 0) begin
+            egress_queue[quad].push_back(by_port[i].pop_front());
+            left = 1;
+          end
+        end
+      end while (left);
+    end
+  endfunction
+
   // Edges that shift_clk_out made since test_mode rose at start_time
   function automatic void check_shift_clock(real start_time, int rises_min);
     real period, high_time;
@@ -1832,8 +2036,11 @@
     traffic_zero_percent  = 0;
     traffic_ingress       = -1;
     traffic_tag           = '0;
+    traffic_period        = 1;
     traffic_holding       = 0;
     release_enable        = 1;
+    release_quads         = 8'hFF;
+    release_gap           = 0;
     release_discard       = 0;
     release_delay_min     = 2;
     release_delay_max     = 20;
@@ -1977,15 +2184,40 @@
     final_checks({8, 9}, 1);
   endtask
 
-  // Release burst into a starved quad
+  // Release bursts into starved ports
   task automatic test_release();
-    int low_cycles;
+    int low_cycles, lowest, highest;
     reg_write(A_POOL, 1000);
     reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
     write_class_profiles(10, 2000, 4000, 7);
     write_class_profiles(11, 0, 0, 0);
     reg_write(A_CTRL, 1);
 
+    // One starved port in each quad, filled at every lane and FIFO entry
+    // The second sweep offers at every second edge, which leaves the last
+    // entry of each FIFO empty.
+    for (int gap = 0; gap < 2; gap++) begin
+      lowest  = REL_DEPTH + 1;
+      highest = 0;
+      for (int lane = 0; lane < 4; lane++) begin
+        logic [31:0] ports = '0;
+        for (int quad = 0; quad < 8; quad++) ports[quad * 4 + (quad + lane) % 4] = 1'b1;
+        for (int position = 0; position < REL_DEPTH; position++) begin
+          int burst_low, burst_high;
+          hold_releases(ports, 10, 24);
+          align_fifos(ports, position);
+          starve_ports(ports, 11);
+          measure_fill(ports, gap, burst_low, burst_high);
+          lowest  = min_int(lowest, burst_low);
+          highest = max_int(highest, burst_high);
+          pause_traffic();
+          drain();
+        end
+      end
+      report_fill(gap ? "release_fill_gapped_entries" : "release_fill_entries", gap, lowest, highest, 4 * REL_DEPTH);
+    end
+
+    // Every port starved
     traffic_mode      = TRAFFIC_RANDOM;
     traffic_classes   = {10};
     traffic_ports     = 32'hFFFF_FFFF;
@@ -2013,6 +2245,93 @@
     final_checks({10, 11}, 1);
   endtask
 
+  // Back-to-back releases into free slots
+  task automatic test_release_rate();
+    logic [31:0] ports;
+    int          start [32];
+    int          port_of [8];
+    int          taken [8];
+    int          lowest, first_edge, slots_before, slots, expected;
+    string       line;
+    ports = 32'h8421_8421;
+    reg_write(A_POOL, 1000);
+    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
+    write_port_profiles(ports, 19, 2000, 4000, 7);
+    reg_write(A_CTRL, 1);
+
+    hold_releases(ports, 19, RATE_WINDOW + 40);
+    for (int quad = 0; quad < 8; quad++) port_of[quad] = quad_port(ports, quad);
+
+    // First edges of quad 0, counted from its first release
+    // Counts are taken at rising edges, after the falling-edge block that
+    // drives and accepts releases has run.
+    release_enable = 1;
+    for (int p = 0; p < 32; p++) start[p] = port_releases[p];
+    first_edge = 0;
+    while (port_releases[port_of[0]] == start[port_of[0]]) begin
+      @(posedge core_clk);
+      first_edge++;
+      if (first_edge > 8) begin
+        fail("rel0_ready low at every edge of a burst into free slots");
+        break;
+      end
+    end
+    line = " 1";
+    for (int edge_number = 2; edge_number <= 10; edge_number++) begin
+      int last_count = port_releases[port_of[0]];
+      @(posedge core_clk);
+      if (port_releases[port_of[0]] != last_count) line = {line, $sformatf(" %0d", edge_number)};
+    end
+    $display("Edges of a burst at which quad 0 took a release:%s", line);
+
+    // One release an edge over the window
+    count_releases(RATE_WINDOW, 1, taken, lowest);
+    report_rate("with one port of each quad", RATE_WINDOW, taken);
+    $display("FIGURE release_rate_per_%0d_cycles %0d", RATE_WINDOW, lowest);
+    if (lowest != RATE_WINDOW) fail($sformatf("a quad took %0d releases in %0d cycles with every slot free", lowest, RATE_WINDOW));
+    port_checks(ports, {19});
+
+    // Ports of each quad in turn
+    write_port_profiles(~ports, 19, 2000, 4000, 7);
+    hold_releases(32'hFFFF_FFFF, 19, RATE_WINDOW / 4 + 10);
+    interleave_releases();
+    release_enable = 1;
+    repeat (4) @(posedge core_clk);
+    for (int p = 0; p < 32; p++) start[p] = port_releases[p];
+    count_releases(RATE_WINDOW, 1, taken, lowest);
+    for (int p = 0; p < 32; p++)
+      if (port_releases[p] - start[p] != RATE_WINDOW / 4)
+        fail($sformatf("port %0d took %0d releases in %0d cycles of ports in turn, expected %0d",
+                       p, port_releases[p] - start[p], RATE_WINDOW, RATE_WINDOW / 4));
+    report_rate("with the ports of each quad in turn", RATE_WINDOW, taken);
+    $display("FIGURE release_rate_in_turn_per_%0d_cycles %0d", RATE_WINDOW, lowest);
+    if (lowest != RATE_WINDOW) fail($sformatf("a quad took %0d releases in %0d cycles for its ports in turn", lowest, RATE_WINDOW));
+    port_checks(32'hFFFF_FFFF, {19});
+
+    // One slot in eight of each port taken by a copy
+    // Every copy of class 28 is dropped, so it leaves no release behind.
+    write_port_profiles(ports, 28, 0, 0, 0);
+    hold_releases(ports, 19, TAKEN_WINDOW * 3 / 4 + 60);
+    traffic_mode    = TRAFFIC_RANDOM;
+    traffic_classes = {28};
+    traffic_period  = TAKEN_PERIOD;
+    release_enable  = 1;
+    repeat (2 * TAKEN_PERIOD) @(posedge core_clk);
+    slots_before = accepted_total;
+    count_releases(TAKEN_WINDOW, 0, taken, lowest);
+    slots    = accepted_total - slots_before;
+    expected = TAKEN_WINDOW - 2 * slots;
+    report_rate($sformatf("with %0d slots of each port taken", slots), TAKEN_WINDOW, taken);
+    $display("FIGURE release_rate_taken_per_%0d_cycles %0d", TAKEN_WINDOW, lowest);
+    for (int quad = 0; quad < 8; quad++)
+      if (taken[quad] < expected - 2 || taken[quad] > expected + 2)
+        fail($sformatf("rel%0d took %0d releases in %0d cycles with %0d slots taken, expected %0d to %0d",
+                       quad, taken[quad], TAKEN_WINDOW, slots, expected - 2, expected + 2));
+    pause_traffic();
+    traffic_period = 1;
+    port_checks(ports, {19, 28});
+  endtask
+
   // Configuration starvation
   task automatic test_starve();
     int bubbles_before, start_cycle, start_count, reads;
@@ -2127,6 +2446,7 @@
   task automatic test_core_reset();
     logic [31:0] value;
     logic [45:0] kept;
+    int          lowest, highest;
     reg_write(A_POOL, 5000);
     write_class_profiles(16, 200, 400, 7);
     reg_write(A_CTRL, 1);
@@ -2216,6 +2536,42 @@
     traffic_mode = TRAFFIC_RANDOM;
     core_cycles(200);
     final_checks({16}, 4);
+
+    // Reset in a release burst
+    // Quads 0, 2, 4 and 6 are starved with full FIFOs and the others take a
+    // release at every edge when the reset comes. The sender drops its
+    // releases during the sweep, so that a release left over from before the
+    // reset would clamp a swept counter and show in STATUS.UNDERFLOW.
+    write_port_profiles(32'h8421_8421, 19, 2000, 4000, 7);
+    write_port_profiles(32'h8421_8421, 28, 0, 0, 0);
+    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
+    hold_releases(32'h8421_8421, 19, 40);
+    starve_ports(32'h0401_0401, 28);
+    release_enable = 1;
+    core_cycles(12);
+    if ((rel_ready & 8'h55) !== 8'h00) fail($sformatf("relQ_ready %b before the reset, expected the starved quads low", rel_ready));
+    if ((rel_ready & 8'hAA) !== 8'hAA) fail($sformatf("relQ_ready %b before the reset, expected the free quads high", rel_ready));
+    core_reset_request = 1;
+    core_cycles(12);
+    @(negedge fabric_clk);
+    release_core_reset();
+    core_cycles(SWEEP_MIN / 2);
+    for (int quad = 0; quad < 8; quad++) egress_queue[quad].delete();
+    wait_desc_ready();
+    pause_traffic();
+    reg_check(A_STATUS);
+
+    // Full depth again in every FIFO
+    reg_write(A_POOL, 1000);
+    reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
+    reg_write(A_CTRL, 1);
+    hold_releases(32'h8421_8421, 19, 24);
+    starve_ports(32'h8421_8421, 28);
+    measure_fill(32'h8421_8421, 0, lowest, highest);
+    report_fill("core_reset_fill_entries", 0, lowest, highest, 1);
+    pause_traffic();
+    port_checks(32'h8421_8421, {19, 28});
+    if (model_underflow) fail("a release clamped in the model, so STATUS.UNDERFLOW cannot show a leftover release");
   endtask
 
   // Fabric reset in mid-traffic
@@ -2492,6 +2848,7 @@
   task automatic test_shift();
     real         start_time;
     int          shifts, rises_seen, quiet_cycles;
+    int          admitted_before, dropped_before, lowest, highest;
     logic [31:0] ports;
 
     // Test mode under reset
@@ -2562,8 +2919,29 @@
     reg_check(A_POOL);
     reg_check(A_STATUS);
 
-    // One lane of every partition, each lane position twice
+    // Release FIFOs empty again
+    // The shift loaded every FIFO entry and count, and the core reset that
+    // ends test mode must leave a full FIFO of room at each port. The shift
+    // power run leaves this out (+no_return_fill): with its functional
+    // cycles, sign-off read that run's clock as 0.8 ns and refused it as
+    // the workload of shift mode.
     ports = 32'h8421_8421;
+    if (!$test$plusargs("no_return_fill")) begin
+      write_port_profiles(ports, 19, 2000, 4000, 7);
+      write_port_profiles(ports, 28, 0, 0, 0);
+      reg_write(A_HAIRPIN, 32'hFFFF_FFFF);
+      reg_write(A_CTRL, 1);
+      hold_releases(ports, 19, 24);
+      starve_ports(ports, 28);
+      measure_fill(ports, 0, lowest, highest);
+      report_fill("shift_fill_entries", 0, lowest, highest, 1);
+      pause_traffic();
+      port_checks(ports, {19, 28});
+    end
+    admitted_before = copies_admitted;
+    dropped_before  = copies_dropped;
+
+    // One lane of every partition, each lane position twice
     for (int p = 0; p < 32; p++)
       if (ports[p]) profile_write(p, 18, make_profile(3, 24, 6, p));
     reg_write(A_POOL, 600);
@@ -2583,9 +2961,9 @@
     for (int p = 0; p < 32; p++)
       if (ports[p]) counter_check(p, 18);
     check_read_totals();
-    if (copies_admitted == 0 || copies_dropped == 0)
+    if (copies_admitted == admitted_before || copies_dropped == dropped_before)
       fail($sformatf("admission after test mode admitted %0d and dropped %0d copies, expected some of each",
-                     copies_admitted, copies_dropped));
+                     copies_admitted - admitted_before, copies_dropped - dropped_before));
   endtask
 
   // =========================================================================
@@ -2616,6 +2994,7 @@
       "random":       test_random();
       "queue":        test_queue();
       "release":      test_release();
+      "release_rate": test_release_rate();
       "starve":       test_starve();
       "minimum":      test_minimum();
       "core_reset":   test_core_reset();
