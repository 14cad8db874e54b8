diff --git a/tb/xbar_tb.sv b/tb/xbar_tb.sv
index 4815294..6b93752 100644
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -247,7 +247,8 @@ module xbar_tb;
   string       test_name;
 
   // Test processes wait on this event, so they always see the cycle count of the last checks.
-  event tick_done;
+  event        tick_done;
+  int unsigned last_tick = 0;
 
   always @(posedge clk)
     cycle <= cycle + 1;
@@ -451,6 +452,7 @@ module xbar_tb;
   always @(negedge clk)
     if (running) begin
       tick();
+      last_tick = cycle;
       -> tick_done;
     end
 
@@ -470,6 +472,7 @@ module xbar_tb;
     check_full_matching();
     count_events();
     check_ready();
+    arm_ready_errors();
 
     check_waits();
     generate_arrivals();
@@ -529,7 +532,8 @@ module xbar_tb;
   function automatic void count_events();
     for (int plane = 0; plane < PLANES; plane++)
       u_counters.add(plane, u_egress.parity_events[plane], u_egress.parity_events[plane]);
-    u_counters.add_ports(u_egress.parity_ports, cycle);
+    if (cycle >= 1)
+      u_counters.add_ports(u_egress.parity_ports, u_egress.parity_ports_switched, cycle - 1, cycle);
     if (u_ingress.forced_total != forced_previous) begin
       u_counters.add(CNT_OVERFLOWS, u_ingress.forced_total - forced_previous,
                      u_ingress.forced_total - forced_previous);
@@ -708,12 +712,17 @@ module xbar_tb;
   // ring_rst_n is low over four rising edges of ring_clk and for at least four ring periods, starting
   // at a rising or a falling ring edge.
   task automatic ring_reset_pulse(bit at_falling_edge, int unsigned extra_cycles = 0);
-    real applied;
     if (at_falling_edge)
       @(negedge ring_clk);
     else
       @(posedge ring_clk);
     ring_request = 1;
+    ring_reset_hold(extra_cycles);
+  endtask
+
+  // Holds a ring reset requested for the next cycle, and releases it as ring_reset_pulse does.
+  task automatic ring_reset_hold(int unsigned extra_cycles = 0);
+    real applied;
     wait_cycles(1);
     applied = $realtime;
     wait_ring_cycles(RING_RESET_CYCLES + extra_cycles);
@@ -760,7 +769,7 @@ module xbar_tb;
     logic [31:0] value;
     u_ring.access(1, REG_ERROR_PORTS, 32'(ports), acked, value);
     if (acked)
-      u_counters.clear_ports(ports, cycle);
+      u_counters.clear_ports(ports, clear_cycle, cycle);
   endtask
 
   task automatic read_all_counters();
@@ -794,6 +803,130 @@ module xbar_tb;
     wait_status(32'hFF, {24'h0, enabled}, 2000, $sformatf("planes %h enabled", enabled));
   endtask
 
+  // ------------------------------------------------------------
+  // Timed clears of ERROR_PORTS
+  // ------------------------------------------------------------
+
+  localparam logic [PLANES-1:0] PLANES_ON       = 8'h3F;
+  localparam logic [PLANES-1:0] PLANES_SWITCHED = 8'hC0;
+
+  // Bad beats are checked this many cycles after their clear, well past the copies' 10 ring cycles.
+  localparam int CLEAR_READ_DELAY = 200;
+  localparam int COPY_RING_CYCLES = 10;
+  localparam int PAR_ERR_DELAY    = 2;
+
+  int unsigned clear_cycle = 0;
+  realtime     clear_time  = 0;
+  event        clear_edge;
+
+  // Clock cycle of the ring edge that registers a write of ERROR_PORTS. It is taken 1 ps after the
+  // edge, so that a clk edge at the same instant starts the write's cycle.
+  always @(posedge ring_clk)
+    if (ring_in_valid === 1'b1 && ring_in_write === 1'b1 && ring_in_addr === {NODE_ID, REG_ERROR_PORTS}) begin
+      clear_time = $realtime;
+      #0.001;
+      clear_cycle = cycle;
+      -> clear_edge;
+    end
+
+  // No earlier than the start of the par_err pulse of a bad beat offset cycles after the write's cycle
+  function automatic realtime pulse_time(int offset);
+    return clear_time + real'(offset + PAR_ERR_DELAY) * period_ns;
+  endfunction
+
+  // Returns right after the checks of the given cycle, so that a pin request or a bad beat set then
+  // acts in the next cycle.
+  task automatic wait_tick(int unsigned target);
+    while (last_tick < target)
+      @(tick_done);
+    if (last_tick != target)
+      fail($sformatf("cycle %0d already past at cycle %0d", target, last_tick));
+  endtask
+
+  function automatic void bad_beats_at(logic [PORTS-1:0] ports, logic [PLANES-1:0] planes, int unsigned lane_cycle);
+    for (int lane = 0; lane < PLANES * PORTS; lane++)
+      if (planes[lane / PORTS] && ports[lane % PORTS])
+        u_ingress.inject_bad(lane / PORTS, lane % PORTS, lane_cycle);
+  endfunction
+
+  // Every bit set before a clear
+  task automatic fill_ports();
+    bad_beats_at('1, PLANES_ON, cycle + 1);
+    wait_cycles(8);
+  endtask
+
+  // Returns 1 ps after the ring edge that takes the write, with that edge's clk cycle.
+  task automatic send_port_clear(logic [PORTS-1:0] ports, output int unsigned edge_cycle);
+    u_ring.send(1, REG_ERROR_PORTS, 32'(ports));
+    @(clear_edge);
+    edge_cycle = clear_cycle;
+  endtask
+
+  task automatic finish_port_clear(logic [PORTS-1:0] ports, int unsigned edge_cycle);
+    bit          acked;
+    logic [31:0] value;
+    u_ring.collect(acked, value);
+    if (!acked)
+      fail($sformatf("clear of ERROR_PORTS at the ring edge in cycle %0d refused", edge_cycle));
+    else
+      u_counters.clear_ports(ports, edge_cycle, cycle);
+  endtask
+
+  // Reads ERROR_PORTS once its copy is valid, then checks it against the bits given and the model.
+  task automatic check_ports_fresh(logic [PORTS-1:0] expected, logic [PORTS-1:0] either, string what);
+    logic [31:0] value;
+    int unsigned start = cycle;
+
+    do
+      u_ring.read(REG_ERROR_PORTS, value);
+    while (value[STALE_BIT] !== 1'b0 && cycle < start + 2 * u_counters.lag);
+    if (value[STALE_BIT] !== 1'b0) begin
+      fail($sformatf("%s: ERROR_PORTS still stale %0d cycles after the first read", what, cycle - start));
+      return;
+    end
+    compare_ports(value, expected, either, what);
+  endtask
+
+  // The node acts on the read ten ring periods after the given time, the latest that the copies allow.
+  task automatic check_ports_timed(realtime since, logic [PORTS-1:0] expected, logic [PORTS-1:0] either,
+                                   string what);
+    logic [31:0] value;
+
+    while ($realtime < since + real'(COPY_RING_CYCLES - 1) * RING_PERIOD_NS)
+      @(tick_done);
+    @(posedge ring_clk);
+    u_ring.read(REG_ERROR_PORTS, value);
+    if (value[STALE_BIT] !== 1'b0)
+      fail($sformatf("%s: ERROR_PORTS read %h stale", what, value));
+    else
+      compare_ports(value, expected, either, $sformatf("%s, read %0d ring cycles after", what, COPY_RING_CYCLES));
+  endtask
+
+  function automatic void compare_ports(logic [31:0] value, logic [PORTS-1:0] expected, logic [PORTS-1:0] either,
+                                        string what);
+    if (either == '0 && value[PORTS-1:0] !== expected)
+      fail($sformatf("%s: ERROR_PORTS read %h, expected %h", what, value[PORTS-1:0], expected));
+    if (either != '0 && (value[PORTS-1:0] & ~either) !== (expected & ~either))
+      fail($sformatf("%s: ERROR_PORTS read %h, expected %h with bits %h either way", what, value[PORTS-1:0],
+                     expected, either));
+    u_counters.check_ports(value, cycle);
+  endfunction
+
+  // Bad beats by offset from the first cycle of req_ready, armed in that cycle's checks
+  int          ready_error_offset [PORTS] = '{default: -1};
+  bit          ready_errors_armed         = 0;
+  int unsigned ready_errors_cycle         = 0;
+
+  function automatic void arm_ready_errors();
+    if (!ready_errors_armed || req_ready !== 1'b1)
+      return;
+    for (int port = 0; port < PORTS; port++)
+      if (ready_error_offset[port] >= 0)
+        bad_beats_at(PORTS'(1) << port, PLANES_ON, cycle + ready_error_offset[port]);
+    ready_errors_armed = 0;
+    ready_errors_cycle = cycle;
+  endfunction
+
   // ------------------------------------------------------------
   // Traffic control
   // ------------------------------------------------------------
@@ -1425,6 +1558,212 @@ module xbar_tb;
       fail($sformatf("%0d grants withheld, 3 intended", u_ingress.withheld_total));
   endtask
 
+  // ============================================================
+  // Clears of ERROR_PORTS
+  // ============================================================
+
+  // Clears under light traffic, each with every bit set before it. First bad beats after the write's
+  // cycle on every port but one, then one bad beat for each port in successive cycles around it.
+  // Light traffic with no random parity errors, no background ring words and
+  // every plane enabled, from which each run of clears starts
+  task automatic quiet_for_clears();
+    u_ingress.error_permille = 0;
+    u_ingress.withhold       = '{default: 0};
+    u_ring.background        = 0;
+    stop_traffic();
+    wait_idle();
+    set_mask_and_wait(8'hFF, 8'hFF);
+    set_load(LOAD_UNIFORM, 200, 32);
+    wait_cycles(200);
+  endtask
+
+  task automatic test_clear_window();
+    power_on();
+    clear_window_trials();
+  endtask
+
+  task automatic clear_window_trials();
+    quiet_for_clears();
+
+    for (int delay = 1; delay < 32; delay += 2) begin
+      int               quiet = delay / 2;
+      logic [PORTS-1:0] ports = ~(PORTS'(1) << quiet);
+      int unsigned      written;
+
+      fill_ports();
+      send_port_clear('1, written);
+      bad_beats_at(ports, PLANES_ON, written + delay);
+      finish_port_clear('1, written);
+
+      check_ports_timed(pulse_time(delay), ports, '0,
+                        $sformatf("clear in cycle %0d, bad beats %0d cycles later on every port but %0d",
+                                  written, delay, quiet));
+
+      wait_tick(written + delay + CLEAR_READ_DELAY);
+      check_ports_fresh(ports, '0, $sformatf("clear in cycle %0d, bad beats %0d cycles later on every port but %0d",
+                                             written, delay, quiet));
+    end
+
+    // Port p errs in cycle first + p, and the write's cycle falls near the middle of that span.
+    // Planes 6 and 7 take one more register, so their beats stay set from one cycle earlier.
+    for (int trial = 0; trial < 16; trial++) begin
+      logic [PLANES-1:0] planes     = (trial % 2 == 0) ? PLANES_ON : PLANES_SWITCHED;
+      int                stays_from = (trial % 2 == 0) ? 0 : -1;
+      int                shift      = int'(RING_PERIOD_NS / period_ns) - PORTS / 2;
+      logic [PORTS-1:0]  expected   = '0;
+      logic [PORTS-1:0]  either     = '0;
+      int unsigned       first;
+      int unsigned       written;
+
+      fill_ports();
+      wait_cycles(trial / 2);
+      @(posedge ring_clk);
+      first = cycle + 1 + ((shift > 0) ? shift : 0);
+      for (int port = 0; port < PORTS; port++)
+        bad_beats_at(PORTS'(1) << port, planes, first + port);
+      send_port_clear('1, written);
+      finish_port_clear('1, written);
+
+      for (int port = 0; port < PORTS; port++) begin
+        int offset = int'(first + port) - int'(written);
+        expected[port] = offset >= stays_from;
+        either[port]   = offset == stays_from - 1;
+      end
+      if (expected[PORTS-1] !== 1'b1 || expected[0] !== 1'b0 || either == '0)
+        fail($sformatf("bad beats from cycle %0d do not span the clear in cycle %0d", first, written));
+
+      check_ports_timed(pulse_time(int'(first + PORTS - 1) - int'(written)), expected, either,
+                        $sformatf("clear in cycle %0d, bad beat of port p on planes %h in cycle %0d + p",
+                                  written, planes, first));
+
+      wait_cycles(CLEAR_READ_DELAY);
+      check_ports_fresh(expected, either, $sformatf("clear in cycle %0d, bad beat of port p on planes %h in cycle %0d + p",
+                                                    written, planes, first));
+    end
+  endtask
+
+  // rst_n falls in the given cycle, and bad beats are armed for the first cycle of req_ready after it.
+  task automatic core_reset_from(int unsigned fall);
+    wait_tick(fall - 1);
+    rst_request = 0;
+    u_ingress.garbage_reports = 1;
+    while (req_ready !== 1'b0)
+      @(tick_done);
+    ready_errors_armed = 1;
+  endtask
+
+  // A clear written while rst_n is low, 10 to 30 cycles after it falls, or acked 1 to 6 cycles before
+  // it falls, then bad beats in the first 40 cycles of req_ready. The clear leaves out one port, which
+  // the reset alone must clear. A clear acked before the fall is written at five successive ring edges
+  // for each distance, so that one of them meets the start of a refresh, which takes 3 to 5 ring cycles.
+  localparam int RESET_CLEARS_DURING = 13;
+  localparam int RESET_DISTANCES     = 6;
+  localparam int RESET_PHASES        = 5;
+  localparam int READY_ERROR_SPAN    = 41;
+
+  task automatic test_clear_core_reset();
+    power_on();
+    clear_core_reset_trials();
+  endtask
+
+  task automatic clear_core_reset_trials();
+    quiet_for_clears();
+
+    for (int trial = 0; trial < RESET_CLEARS_DURING + RESET_DISTANCES * RESET_PHASES; trial++) begin
+      int               quiet = trial % PORTS;
+      logic [PORTS-1:0] ports = ~(PORTS'(1) << quiet);
+      int               slot  = 0;
+      int unsigned      fall;
+      int unsigned      written;
+
+      fill_ports();
+      for (int port = 0; port < PORTS; port++) begin
+        ready_error_offset[port] = (port == quiet) ? -1 : (3 * slot + trial) % READY_ERROR_SPAN;
+        slot += (port == quiet) ? 0 : 1;
+      end
+
+      if (trial < RESET_CLEARS_DURING) begin
+        fall = cycle + 1;
+        core_reset_from(fall);
+        wait_tick(fall + 1 + trial);
+        @(posedge ring_clk);
+        send_port_clear(ports, written);
+        finish_port_clear(ports, written);
+      end
+      else begin
+        wait_ring_cycles((trial - RESET_CLEARS_DURING) % RESET_PHASES);
+        send_port_clear(ports, written);
+        fall = written + 1 + (trial - RESET_CLEARS_DURING) / RESET_PHASES;
+        core_reset_from(fall);
+        finish_port_clear(ports, written);
+      end
+
+      wait_tick(fall + core_reset_length() - 1);
+      rst_request = 1;
+      u_ingress.garbage_reports = 0;
+      while (ready_errors_armed)
+        @(tick_done);
+      wait_tick(ready_errors_cycle + READY_ERROR_SPAN + 250);
+      check_ports_fresh(ports, '0, $sformatf("clear of %h in cycle %0d, rst_n low from cycle %0d, bad beats on every other port 0 to 40 cycles after req_ready rose in cycle %0d",
+                                             ports, written, fall, ready_errors_cycle));
+    end
+  endtask
+
+  // Ring resets after a clear has acted, then ring resets shortly after the write of a clear. Each
+  // trial starts from a ring reset, which restarts the refresh handshake, so the write is delayed by
+  // a step of 0 to 8 ring cycles to meet the refreshes in every phase.
+  localparam int RING_CLEAR_PHASES = 8;
+
+  task automatic test_clear_ring_reset();
+    power_on();
+    clear_ring_reset_trials();
+  endtask
+
+  task automatic clear_ring_reset_trials();
+    int unsigned phases;
+    int          trial = 0;
+
+    quiet_for_clears();
+    phases = ring_to_core(RING_CLEAR_PHASES);
+
+    // bad beats 47 to 66 cycles after the write's cycle, and ring_rst_n 0 to 12 cycles after them
+    for (int delay = 47; delay <= 66; delay++)
+      for (int gap = 0; gap <= 12; gap++) begin
+        int               quiet = (delay + gap) % PORTS;
+        logic [PORTS-1:0] ports = ~(PORTS'(1) << quiet);
+        int unsigned      written;
+
+        fill_ports();
+        wait_cycles(7 * trial % phases);
+        trial++;
+        send_port_clear('1, written);
+        bad_beats_at(ports, PLANES_ON, written + delay);
+        finish_port_clear('1, written);
+        wait_tick(written + delay + gap - 1);
+        ring_request = 1;
+        ring_reset_hold();
+        check_ports_fresh(ports, '0, $sformatf("clear in cycle %0d, bad beats %0d cycles later on every port but %0d, ring_rst_n %0d cycles after them",
+                                               written, delay, quiet, gap));
+      end
+
+    // ring_rst_n 1 to 8 cycles after the write's cycle, bad beats on ports 0 to 7 in the cycle after
+    // it. A clear whose cycle is 3 or more cycles before the reset must have acted on ports 8 to 15.
+    for (int distance = 1; distance <= 8; distance++) begin
+      int unsigned written;
+
+      fill_ports();
+      send_port_clear('1, written);
+      bad_beats_at(16'h00FF, PLANES_ON, written + 1);
+      wait_tick(written + distance - 1);
+      ring_request = 1;
+      ring_reset_hold();
+      finish_port_clear('1, written);
+      check_ports_fresh(16'h00FF, (distance < 3) ? 16'hFF00 : 16'h0000,
+                        $sformatf("clear in cycle %0d, bad beats on ports 0 to 7 one cycle later, ring_rst_n %0d cycles after the clear",
+                                  written, distance));
+    end
+  endtask
+
   // ============================================================
   // Starvation
   // ============================================================
@@ -1923,7 +2262,13 @@ module xbar_tb;
     case (test_name)
       "workload":                                            limit = 20000;
       "starvation":                                          limit = STARVATION_CYCLES;
-      "six_plane", "saturate_start", "errors", "random":     limit = 12000;
+      "six_plane", "saturate_start", "random":               limit = 12000;
+      "clear_window":                                        limit = 16000;
+      "errors":                                              limit = 28000;
+      "clear_core_reset":                                    limit = 24000;
+      "core_reset":                                          limit = 32000;
+      "clear_ring_reset":                                    limit = 80000;
+      "ring_reset":                                          limit = 88000;
       default:                                              limit = 8000;
     endcase
 
@@ -1938,18 +2283,21 @@ module xbar_tb;
 
     $display("RUN test %s, clk period %0.3f ns", test_name, period_ns);
     case (test_name)
-      "workload":       test_workload();
-      "six_plane":      test_six_plane();
-      "power_cycle":    test_power_cycle();
-      "core_reset":     test_core_reset();
-      "ring_reset":     test_ring_reset();
-      "sw_reset":       test_sw_reset();
-      "all_resets":     test_all_resets();
-      "errors":         test_errors();
-      "starvation":     test_starvation();
-      "saturate_start": test_saturate_start();
-      "random":         test_random();
-      "latency":        test_latency();
+      "workload":         test_workload();
+      "six_plane":        test_six_plane();
+      "power_cycle":      test_power_cycle();
+      "core_reset":       begin test_core_reset(); clear_core_reset_trials(); end
+      "ring_reset":       begin test_ring_reset(); clear_ring_reset_trials(); end
+      "sw_reset":         test_sw_reset();
+      "all_resets":       test_all_resets();
+      "errors":           begin test_errors(); clear_window_trials(); end
+      "starvation":       test_starvation();
+      "saturate_start":   test_saturate_start();
+      "random":           test_random();
+      "clear_window":     test_clear_window();
+      "clear_core_reset": test_clear_core_reset();
+      "clear_ring_reset": test_clear_ring_reset();
+      "latency":          test_latency();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         end_bench();
diff --git a/tb/xbar_tb_counters.sv b/tb/xbar_tb_counters.sv
index b5e7782..73e59cf 100644
--- a/tb/xbar_tb_counters.sv
+++ b/tb/xbar_tb_counters.sv
@@ -8,7 +8,17 @@ module xbar_tb_counters
   import xbar_tb_pkg::*;
 ();
 
-  localparam int HISTORY = 512;
+  localparam int HISTORY      = 512;
+  localparam int PORT_HISTORY = 256;
+
+  // A clear acts at the third or fourth clk edge after the ring edge that writes it. A bad beat of
+  // planes 0 to 5 in that edge's cycle or later stays set, one a cycle earlier may go either way.
+  // Planes 6 and 7 take one more register, so their window is one cycle earlier.
+  localparam int CLEAR_EITHER          = 1;
+  localparam int CLEAR_EITHER_SWITCHED = 2;
+
+  // A ring reset that falls less than three clk cycles after the write's edge may drop the clear.
+  localparam int CLEAR_RING_MARGIN = 3;
 
   // ============================================================
   // Events seen by the testbench since the last core reset
@@ -37,10 +47,22 @@ module xbar_tb_counters
   bit             ring_in_reset         = 0;
   int unsigned    ring_release_cycle    = 0;
   bit [PORTS-1:0] ports_model           = '0;
+  bit [PORTS-1:0] ports_either          = '0;
   bit [PORTS-1:0] ports_since_reset     = '0;
   int unsigned    ports_exact_from      = 0;
   int unsigned    reads_checked         = 0;
 
+  // Bad beats by lane cycle, for clears that act on earlier beats only
+  bit [PORTS-1:0] lane_ports          [PORT_HISTORY] = '{default: '0};
+  bit [PORTS-1:0] lane_ports_switched [PORT_HISTORY] = '{default: '0};
+  int unsigned    lanes_from                         = 0;
+  int unsigned    lanes_until                        = 0;
+  bit             clear_done                         = 0;
+  int unsigned    clear_edge_cycle                   = 0;
+  bit [PORTS-1:0] clear_removed                      = '0;
+  bit             ring_fell                          = 0;
+  int unsigned    ring_fall_cycle                    = 0;
+
   // ============================================================
   // Events
   // ============================================================
@@ -50,11 +72,16 @@ module xbar_tb_counters
     total_max[index] += high;
   endfunction
 
-  function automatic void add_ports(bit [PORTS-1:0] ports, int unsigned cycle);
-    if (ports == '0)
+  function automatic void add_ports(bit [PORTS-1:0] ports, bit [PORTS-1:0] switched, int unsigned lane_cycle,
+                                    int unsigned cycle);
+    lane_ports[lane_cycle % PORT_HISTORY]          = ports;
+    lane_ports_switched[lane_cycle % PORT_HISTORY] = switched;
+    lanes_until = lane_cycle + 1;
+    if ((ports | switched) == '0)
       return;
-    ports_model       |= ports;
-    ports_since_reset |= ports;
+    ports_model       |= ports | switched;
+    ports_either      &= ~(ports | switched);
+    ports_since_reset |= ports | switched;
     ports_exact_from   = cycle + lag;
   endfunction
 
@@ -77,7 +104,9 @@ module xbar_tb_counters
       last_valid[index] = 0;
     end
     ports_model       = '0;
+    ports_either      = '0;
     ports_since_reset = '0;
+    lanes_from        = cycle;
     core_in_reset     = 1;
     core_reset_cycle  = cycle;
     exact_from        = cycle + 2 * lag;
@@ -99,7 +128,13 @@ module xbar_tb_counters
       last_valid[index] = 0;
     end
     ring_in_reset = asserted;
-    if (!asserted)
+    if (asserted) begin
+      ring_fell       = 1;
+      ring_fall_cycle = cycle;
+      if (clear_done && cycle < clear_edge_cycle + CLEAR_RING_MARGIN)
+        ports_either |= clear_removed & ~ports_model;
+    end
+    else
       ring_release_cycle = cycle;
     if (cycle + lag > ports_exact_from)
       ports_exact_from = cycle + lag;
@@ -162,17 +197,44 @@ module xbar_tb_counters
     if (check_stale("ERROR_PORTS", word, cycle) || core_in_reset)
       return;
     if (cycle >= ports_exact_from && cycle >= exact_from) begin
-      if (word[PORTS-1:0] !== ports_model)
+      if (ports_either == '0 && word[PORTS-1:0] !== ports_model)
         fail($sformatf("ERROR_PORTS read %h, expected %h", word[PORTS-1:0], ports_model));
+      if (ports_either != '0 && (word[PORTS-1:0] & ~ports_either) !== (ports_model & ~ports_either))
+        fail($sformatf("ERROR_PORTS read %h, expected %h with bits %h either way",
+                       word[PORTS-1:0], ports_model, ports_either));
     end
     else if ((word[PORTS-1:0] & ~ports_since_reset) != '0)
       fail($sformatf("ERROR_PORTS read %h shows ports without an error (%h)", word[PORTS-1:0], ports_since_reset));
   endfunction
 
-  // Bits hit by a new error while the clear is on its way may stay set, so exact checks wait a refresh.
-  function automatic void clear_ports(bit [PORTS-1:0] ports, int unsigned cycle);
-    ports_model      &= ~ports;
-    ports_exact_from  = cycle + 2 * lag;
+  // A clear acked at the ring edge in clk cycle edge_cycle removes the bad beats before its window.
+  // Beats recorded after this call are later still and stay set through add_ports.
+  function automatic void clear_ports(bit [PORTS-1:0] ports, int unsigned edge_cycle, int unsigned cycle);
+    bit [PORTS-1:0] kept   = '0;
+    bit [PORTS-1:0] either = '0;
+
+    for (int unsigned lane = edge_cycle - CLEAR_EITHER_SWITCHED; lane < lanes_until; lane++) begin
+      int index = int'(lane % PORT_HISTORY);
+      if (lane < lanes_from)
+        continue;
+      if (lane >= edge_cycle)
+        kept |= lane_ports[index] | lane_ports_switched[index];
+      else if (lane >= edge_cycle - CLEAR_EITHER) begin
+        kept   |= lane_ports_switched[index];
+        either |= lane_ports[index];
+      end
+      else
+        either |= lane_ports_switched[index];
+    end
+
+    clear_removed    = ports_model & ports & ~kept;
+    ports_model      = ports_model & ~(ports & ~kept);
+    ports_either     = (ports_either & ~ports) | (ports & either & ~kept);
+    clear_done       = 1;
+    clear_edge_cycle = edge_cycle;
+    if (ring_fell && ring_fall_cycle >= edge_cycle && ring_fall_cycle < edge_cycle + CLEAR_RING_MARGIN)
+      ports_either |= clear_removed & ~ports_model;
+    ports_exact_from = cycle + 2 * lag;
   endfunction
 
 endmodule
diff --git a/tb/xbar_tb_egress.sv b/tb/xbar_tb_egress.sv
index 7755991..3d16239 100644
--- a/tb/xbar_tb_egress.sv
+++ b/tb/xbar_tb_egress.sv
@@ -64,9 +64,12 @@ module xbar_tb_egress
   int unsigned    plane_lost      [PLANES] = '{default: 0};
   int unsigned    open_cells               = 0;
   int unsigned    parity_events   [PLANES] = '{default: 0};
-  bit [PORTS-1:0] parity_ports             = '0;
   int unsigned    lane_latency_max         = 0;
 
+  // Ports with a bad beat in the last lane cycle, planes 0 to 5 and planes 6 and 7
+  bit [PORTS-1:0] parity_ports             = '0;
+  bit [PORTS-1:0] parity_ports_switched    = '0;
+
   initial begin
     for (int entry = 0; entry < PLANES * PORTS * 16; entry++)
       route_dest[entry / (16 * PORTS)][(entry / 16) % PORTS][entry % 16] = -1;
@@ -95,7 +98,8 @@ module xbar_tb_egress
                                   bit [PLANES-1:0] capture_ok, int out_mode [PLANES]);
     for (int plane = 0; plane < PLANES; plane++)
       parity_events[plane] = 0;
-    parity_ports = '0;
+    parity_ports          = '0;
+    parity_ports_switched = '0;
 
     if (grant_valid !== '0 && !$isunknown(grant_valid) && !$isunknown(grant_plane))
       open_cells_for_grants(cycle, grant_valid, grant_dest, int'(grant_plane));
@@ -190,7 +194,10 @@ module xbar_tb_egress
       // parity errors as the counters must see them
       if (((^data) ^ in_par[plane][source]) && capture_ok[plane]) begin
         parity_events[plane]++;
-        parity_ports[source] = 1;
+        if (plane < 6)
+          parity_ports[source] = 1;
+        else
+          parity_ports_switched[source] = 1;
       end
 
       if (!routed)
diff --git a/tb/xbar_tb_ingress.sv b/tb/xbar_tb_ingress.sv
index c73a7c8..0fd7d4d 100644
--- a/tb/xbar_tb_ingress.sv
+++ b/tb/xbar_tb_ingress.sv
@@ -46,6 +46,8 @@ module xbar_tb_ingress
   bit              stray_pending [PLANES][PORTS] = '{default: '{default: '0}};
   bit              stray_bad     [PLANES][PORTS] = '{default: '{default: '0}};
   bit [PLANES-1:0] reset_planes                  = '0;
+  bit              bad_armed     [PLANES][PORTS] = '{default: '{default: '0}};
+  int unsigned     bad_cycle     [PLANES][PORTS] = '{default: '{default: 0}};
 
   // ============================================================
   // Statistics
@@ -110,6 +112,16 @@ module xbar_tb_ingress
     stray_bad[plane][port]     = bad_parity;
   endfunction
 
+  // A bad beat in one lane cycle: a granted beat of that cycle gets bad parity, and a free lane
+  // carries a stray one. A lane between a grant and its first beat carries none.
+  function automatic void inject_bad(int plane, int port, int unsigned lane_cycle);
+    if (bad_armed[plane][port])
+      fail($sformatf("bad beat on plane %0d port %0d for cycle %0d replaces the one for cycle %0d",
+                     plane, port, lane_cycle, bad_cycle[plane][port]));
+    bad_armed[plane][port] = 1;
+    bad_cycle[plane][port] = lane_cycle;
+  endfunction
+
   // ============================================================
   // One cycle, called at the falling clock edge
   // ============================================================
@@ -253,6 +265,15 @@ module xbar_tb_ingress
       logic [63:0] data;
       bit          valid;
       bit          bad;
+      bit          timed;
+
+      if (bad_armed[plane][port] && bad_cycle[plane][port] < cycle) begin
+        fail($sformatf("bad beat on plane %0d port %0d armed for cycle %0d, already past", plane, port,
+                       bad_cycle[plane][port]));
+        bad_armed[plane][port] = 0;
+      end
+      timed = bad_armed[plane][port] && bad_cycle[plane][port] == cycle;
+      bad_armed[plane][port] &= !timed;
 
       valid = slot_valid[plane][port][slot];
       bad   = 0;
@@ -260,8 +281,14 @@ module xbar_tb_ingress
         data = slot_data[plane][port][slot];
         slot_valid[plane][port][slot] = 0;
         pending_beats--;
-        bad = error_permille != 0 && error_ports[port] && error_planes[plane] &&
-              $urandom_range(999) < error_permille;
+        bad = timed || (error_permille != 0 && error_ports[port] && error_planes[plane] &&
+                        $urandom_range(999) < error_permille);
+      end
+      else if (timed && cycle >= busy_until[plane][port]) begin
+        valid = 1;
+        data  = random_beat();
+        bad   = 1;
+        strays_sent++;
       end
       // A stray beat waits until the lane carries no granted slot, withheld ones included.
       else if (stray_pending[plane][port] && cycle >= busy_until[plane][port]) begin
diff --git a/tb/xbar_tb_ring.sv b/tb/xbar_tb_ring.sv
index d623bd1..9fe6fe3 100644
--- a/tb/xbar_tb_ring.sv
+++ b/tb/xbar_tb_ring.sv
@@ -262,12 +262,21 @@ module xbar_tb_ring
 
   task automatic access(input bit write, input logic [7:0] register, input logic [31:0] data,
                         output bit acked, output logic [31:0] value);
+    send(write, register, data);
+    collect(acked, value);
+  endtask
+
+  // A word sent from a rising ring edge reaches the node one ring period later.
+  task automatic send(input bit write, input logic [7:0] register, input logic [31:0] data);
     while (request_state != REQUEST_IDLE)
       @(posedge ring_clk);
     request_write    = write;
     request_register = register;
     request_data     = data;
     request_state    = REQUEST_WAIT;
+  endtask
+
+  task automatic collect(output bit acked, output logic [31:0] value);
     while (request_state != REQUEST_DONE)
       @(posedge ring_clk);
     acked         = result_ack;
