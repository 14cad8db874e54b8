diff --git a/tb/xbar_tb.sv b/tb/xbar_tb.sv
index a2b18a0..4815294 100644
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -31,8 +31,14 @@ module xbar_tb;
   // A deep VOQ keeps a request in every matching while its requests in flight leave it nonzero.
   localparam int STARVE_DEEP_LEVEL = REQUEST_LOOP + 5;
 
-  // The starvation run starves 96 single-cell rounds after its first part.
-  localparam int STARVATION_CYCLES = 8000 + 6 * PORTS * (STARVE_LIMIT * REQUEST_LOOP + 300);
+  // The starvation run starves 128 single-cell rounds after its first part, then the cell pairs of
+  // the hand-out probes and the six-plane rounds.
+  localparam int STARVATION_CYCLES = 8000 + 8 * PORTS * (STARVE_LIMIT * REQUEST_LOOP + 300) + 24000;
+
+  // A lone cell that starves with the token free takes its 64th return REQUEST_LOOP x STARVE_LIMIT
+  // cycles after its report. Its next entry comes before the hand-out and loses as the entry ten
+  // cycles earlier did, and the one after that is the holder's protected request.
+  localparam int STARVED_GRANT = (STARVE_LIMIT + 2) * REQUEST_LOOP;
 
   localparam int SIX_PLANE_WARMUP = 3000;
   localparam int SIX_PLANE_WINDOW = 2000;
@@ -482,6 +488,8 @@ module xbar_tb;
     bit matched = 0;
     if (!checking || cycle < watch_from || (always_granted == '0 && always_matched < 0))
       return;
+    if (!u_grants.phase_known || !planes_allowed()[u_grants.entry_plane(cycle - ENTRY_TO_GRANT)])
+      return;
     for (int source = 0; source < PORTS; source++) begin
       if (always_granted[source] && gnt_valid[source] !== 1'b1 &&
           u_ingress.report_dest[source][(cycle - GRANT_LATENCY) % 16] == own_output[source])
@@ -1443,7 +1451,7 @@ module xbar_tb;
   // keeps a deep VOQ to an output of its own, which no other port requests. Whichever VOQ holds the
   // token, every matching must then include those ports and the starved output, and the cells,
   // starved together, take the token in turn.
-  task automatic starve_output(int destination, int deep_offset, int companion_offset,
+  task automatic starve_output(int destination, int deep_offset, int companion_offset, int unsigned cell_bound,
                                ref int unsigned worst, ref int unsigned starved);
     bit [PORTS-1:0] deep    = '0;
     bit [PORTS-1:0] singles = '0;
@@ -1481,7 +1489,7 @@ module xbar_tb;
     watch_from     = cycle + GRANT_LATENCY + 1;
 
     // Each starved cell is served within TOKEN_SERVICE cycles of getting the token.
-    bound = STARVE_LIMIT * REQUEST_LOOP + $countones(singles) * TOKEN_SERVICE;
+    bound = (cell_bound != 0) ? cell_bound : STARVE_LIMIT * REQUEST_LOOP + $countones(singles) * TOKEN_SERVICE;
     for (int source = 0; source < PORTS; source++)
       if (singles[source]) begin
         wait_single_cell(source, destination, bound, worst);
@@ -1501,7 +1509,8 @@ module xbar_tb;
   // output before it. Being the only starved VOQ, the cell must get the token and be served within
   // TOKEN_SERVICE cycles of its last counted return. A cell that meets the pointers in the right
   // cycle is served at once, so the next one is reported a cycle later, until one starves.
-  task automatic starve_port(int source, int offset, ref int unsigned worst, ref int unsigned starved);
+  task automatic starve_port(int source, int offset, bit exact, int unsigned bound,
+                             ref int unsigned worst, ref int unsigned starved);
     int             destination = (source + offset) % PORTS;
     int             companion   = (source + PORTS - 1) % PORTS;
     bit [PORTS-1:0] deep        = '0;
@@ -1524,13 +1533,21 @@ module xbar_tb;
     watch_from     = cycle + GRANT_LATENCY + 1;
 
     for (int attempt = 0; attempt < 2 * REQUEST_LOOP; attempt++) begin
+      int unsigned latency;
       wait_cycles(attempt);
       u_ingress.enqueue(source, destination);
-      wait_single_cell(source, destination, STARVE_LIMIT * REQUEST_LOOP + TOKEN_SERVICE, worst);
-      if (u_ingress.grant_latency[source][destination] >= STARVE_LIMIT * REQUEST_LOOP) begin
+      wait_single_cell(source, destination, bound, worst);
+      latency = u_ingress.grant_latency[source][destination];
+      if (latency > STARVE_LIMIT * REQUEST_LOOP) begin
         starved++;
+        if (exact && latency != STARVED_GRANT)
+          fail($sformatf("starved single cell from port %0d to output %0d granted %0d cycles after its report, %0d expected",
+                         source, destination, latency, STARVED_GRANT));
         break;
       end
+      if (attempt == 2 * REQUEST_LOOP - 1)
+        fail($sformatf("single cell from port %0d to output %0d served without the token in all %0d attempts",
+                       source, destination, 2 * REQUEST_LOOP));
     end
 
     always_granted = '0;
@@ -1541,6 +1558,129 @@ module xbar_tb;
     wait_idle();
   endtask
 
+  task automatic starve_every_port(int offset);
+    int unsigned worst   = 0;
+    int unsigned starved = 0;
+
+    for (int source = 0; source < PORTS; source++)
+      starve_port(source, offset, 1, STARVE_LIMIT * REQUEST_LOOP + TOKEN_SERVICE, worst, starved);
+    note($sformatf("single cell of each port, output %0d ports on: %0d of %0d starved, longest wait %0d cycles, bound %0d",
+                   offset, starved, PORTS, worst, STARVE_LIMIT * REQUEST_LOOP + TOKEN_SERVICE));
+  endtask
+
+  // Grant cycles of a starved pair of cells of one VOQ, from their first entries, with every plane
+  // enabled and the token free. The cells return REQUEST_LOOP cycles apart until the 64th return
+  // (cycle t) saturates the VOQ, which holds the token from t + 4. An entry
+  // before the hand-out loses as the entry of the same pointer set ten cycles earlier did. Every
+  // entry from the hand-out to the holder's first grant is protected and granted four cycles
+  // later. The pair qualifies only if no grant came before the hand-out could act.
+  function automatic bit pair_expected(int unsigned first_entry [2], int unsigned grants [$],
+                                       output int unsigned expected [2], output int unsigned handout);
+    int unsigned returns [$];
+    int unsigned last_return;
+    int unsigned released;
+    int unsigned first_protected [2];
+
+    for (int member = 0; member < 2; member++)
+      for (int loop = 0; loop < STARVE_LIMIT; loop++)
+        returns.push_back(first_entry[member] + loop * REQUEST_LOOP + ENTRY_TO_GRANT);
+    returns.sort();
+    last_return = returns[STARVE_LIMIT - 1];
+    handout     = last_return + HANDOUT_DELAY;
+
+    foreach (grants[n])
+      if (grants[n] <= last_return)
+        return 0;
+
+    for (int member = 0; member < 2; member++) begin
+      int unsigned entry = first_entry[member];
+      while (entry < handout) begin
+        if (entry + ENTRY_TO_GRANT > last_return && entry < first_entry[member] + 2 * REQUEST_LOOP)
+          return 0;
+        entry += REQUEST_LOOP;
+      end
+      first_protected[member] = entry;
+    end
+
+    released = (first_protected[0] < first_protected[1] ? first_protected[0] : first_protected[1]) + ENTRY_TO_GRANT;
+    for (int member = 0; member < 2; member++)
+      expected[member] = (first_protected[member] <= released) ? first_protected[member] + ENTRY_TO_GRANT : 0;
+    return 1;
+  endfunction
+
+  // Two cells of one VOQ, gap cycles apart, against REQUEST_LOOP deep VOQs on its output. With a gap
+  // of three one cell enters in the cycle before the hand-out, with a gap of two in the hand-out
+  // cycle, and with a gap of one in the cycle after it, so the grant cycles fix the hand-out cycle
+  // and show that the holder keeps the token in every cycle until its grant. Attempts whose cells
+  // are served early are repeated at another phase.
+  task automatic starve_pair(int source, int destination, int gap, ref int unsigned probes);
+    bit [PORTS-1:0] deep = '0;
+    bit             qualified = 0;
+
+    for (int step = 1; $countones(deep) < REQUEST_LOOP; step++)
+      if ((destination + step) % PORTS != source)
+        deep[(destination + step) % PORTS] = 1;
+    for (int other = 0; other < PORTS; other++)
+      if (deep[other])
+        keep_level[other][destination] = STARVE_DEEP_LEVEL;
+    keeping = 1;
+    for (int other = 0; other < PORTS; other++)
+      while (deep[other] && u_ingress.reported[other][destination] < STARVE_DEEP_LEVEL)
+        @(tick_done);
+    wait_cycles(STARVE_DEEP_LEVEL + 4);
+    always_matched = destination;
+    watch_from     = cycle + GRANT_LATENCY + 1;
+
+    for (int attempt = 0; attempt < 4 * REQUEST_LOOP && !qualified; attempt++) begin
+      int unsigned serial;
+      int unsigned first_entry [2];
+      int unsigned expected [2];
+      int unsigned handout;
+      int unsigned grants [$];
+      int unsigned start;
+
+      wait_cycles(attempt);
+      serial = u_ingress.tail[source][destination];
+      u_ingress.enqueue(source, destination);
+      wait_cycles(gap);
+      u_ingress.enqueue(source, destination);
+
+      start = cycle;
+      while (u_ingress.head[source][destination] != u_ingress.tail[source][destination]) begin
+        @(tick_done);
+        if (gnt_valid[source] === 1'b1 && int'(gnt_dest[4*source +: 4]) == destination)
+          grants.push_back(cycle);
+        if (cycle > start + STARVE_LIMIT * REQUEST_LOOP + TOKEN_SERVICE + gap) begin
+          fail($sformatf("cell pair from port %0d to output %0d not granted within %0d cycles",
+                         source, destination, STARVE_LIMIT * REQUEST_LOOP + TOKEN_SERVICE + gap));
+          break;
+        end
+      end
+
+      for (int member = 0; member < 2; member++)
+        first_entry[member] = u_ingress.report_cycle[source][destination][(serial + member) % 64] + 1;
+      if (grants.size() != 2 || !pair_expected(first_entry, grants, expected, handout))
+        continue;
+
+      qualified = 1;
+      probes++;
+      note($sformatf("cell pair (%0d,%0d) entered in cycles %0d and %0d, hand-out in %0d, granted in %0d and %0d, expected %0d and %0d",
+                     source, destination, first_entry[0], first_entry[1], handout, grants[0], grants[1],
+                     expected[0], expected[1]));
+      for (int member = 0; member < 2; member++)
+        if (expected[member] != 0 && expected[member] != grants[0] && expected[member] != grants[1])
+          fail($sformatf("cell pair (%0d,%0d) with the hand-out in cycle %0d: granted in cycles %0d and %0d, a grant in cycle %0d expected",
+                         source, destination, handout, grants[0], grants[1], expected[member]));
+    end
+    if (!qualified)
+      fail($sformatf("cell pair (%0d,%0d) with gap %0d never starved", source, destination, gap));
+
+    always_matched = -1;
+    for (int voq = 0; voq < PORTS * PORTS; voq++)
+      keep_level[voq / PORTS][voq % PORTS] = 0;
+    wait_idle();
+  endtask
+
   // Three single cells of port 12, reported to outputs 1, 2 and 0 in that order. Ports 0 to 4 keep
   // output 0 loaded, ports 5 to 9 output 1 and the other five output 2. The cell to output 1 takes
   // the token first. The cell to output 2 saturates while it holds the token and is granted without
@@ -1581,13 +1721,19 @@ module xbar_tb;
   // the same output the round-robin pointers can lock it out until it gets the token. Several single
   // cells then take the token in turn. A token left with a VOQ that no longer has a cell would keep
   // it from the cell reported after them, which must still be granted within the bound.
+  localparam int PAIR_PROBES [4][2] = '{'{6, 14}, '{12, 4}, '{12, 9}, '{15, 3}};
+
   task automatic test_starvation();
     int unsigned worst   = 0;
     int unsigned starved = 0;
+    int unsigned probes  = 0;
+    int unsigned bound_six;
 
     power_on();
     wait_bound = STARVE_BOUND;
-    void'($value$plusargs("starve_bound=%d", wait_bound));
+    bound_six  = STARVE_BOUND_SIX;
+    if ($value$plusargs("starve_bound=%d", wait_bound))
+      bound_six = wait_bound;
 
     starve_row();
     worst = 0;
@@ -1632,14 +1778,16 @@ module xbar_tb;
     for (int source = 1; source < 12; source++)
       keep_level[source][0] = 0;
     wait_idle();
-    for (int offset = PORTS / 2; offset <= PORTS / 2 + 1; offset++) begin
-      worst   = 0;
-      starved = 0;
-      for (int source = 0; source < PORTS; source++)
-        starve_port(source, offset, worst, starved);
-      note($sformatf("single cell of each port, output %0d ports on: %0d of %0d starved, longest wait %0d cycles, bound %0d",
-                     offset, starved, PORTS, worst, STARVE_LIMIT * REQUEST_LOOP + TOKEN_SERVICE));
-    end
+    for (int offset = PORTS / 2; offset <= PORTS / 2 + 1; offset++)
+      starve_every_port(offset);
+
+    // Hand-out cycle probes. (6,14) and row 12 are where the return counter and the release of the
+    // holder were left unchecked before, and row 15 is the rest row of the view.
+    probes = 0;
+    foreach (PAIR_PROBES[n])
+      for (int gap = 1; gap <= 3; gap++)
+        starve_pair(PAIR_PROBES[n][0], PAIR_PROBES[n][1], gap, probes);
+    note($sformatf("cell pairs: %0d of %0d starved with their grant cycles checked", probes, 3 * $size(PAIR_PROBES)));
 
     // Every output in turn, with four sets of deep ports and own outputs. A cell served early by the
     // round-robin pointers starves in another sweep. In the last sweep each port's own output is the
@@ -1650,13 +1798,35 @@ module xbar_tb;
       worst   = 0;
       starved = 0;
       for (int destination = 0; destination < PORTS; destination++)
-        starve_output(destination, 1 + sweep * REQUEST_LOOP, companion_offset, worst, starved);
+        starve_output(destination, 1 + sweep * REQUEST_LOOP, companion_offset, 0, worst, starved);
       note($sformatf("sweep %0d over all outputs: %0d single cells starved, longest wait %0d cycles",
                      sweep, starved, worst));
     end
 
     note($sformatf("longest wait of any VOQ %0d cycles, VOQ %0d to %0d, bound %0d", wait_longest,
                    wait_longest_voq / PORTS, wait_longest_voq % PORTS, wait_bound));
+
+    // Planes 6 and 7 off. A disabled frame cycle delays returns and hand-outs, so only the bound is
+    // checked, not the grant cycle.
+    set_mask_and_wait(8'h3F, 8'h3F);
+    wait_bound       = bound_six;
+    wait_longest     = 0;
+    wait_longest_voq = -1;
+    worst            = 0;
+    starved          = 0;
+    for (int destination = 0; destination < PORTS; destination++)
+      starve_output(destination, 1, 8, bound_six, worst, starved);
+    note($sformatf("six planes, sweep over all outputs: %0d single cells starved, longest wait %0d cycles, VOQ %0d to %0d, bound %0d",
+                   starved, wait_longest, wait_longest_voq / PORTS, wait_longest_voq % PORTS, wait_bound));
+    set_mask_and_wait(8'hFF, 8'hFF);
+
+    // Two more lone-cell passes, for (8,5) and (14,12) among others. Each VOQ has a return counter
+    // and a pending term in its row's token lookup of its own, and no earlier part starves these two
+    // alone. The passes run last because the cell pairs are timed from the state that the parts
+    // before them leave.
+    wait_bound = STARVE_BOUND;
+    for (int offset = PORTS - 3; offset <= PORTS - 2; offset++)
+      starve_every_port(offset);
   endtask
 
   // All planes masked while every VOQ fills to its cap, then all enabled at once.
diff --git a/tb/xbar_tb_pkg.sv b/tb/xbar_tb_pkg.sv
index 10e2f72..e4f3020 100644
--- a/tb/xbar_tb_pkg.sv
+++ b/tb/xbar_tb_pkg.sv
@@ -50,11 +50,21 @@ package xbar_tb_pkg;
   localparam int STARVE_LIMIT           = 64;
   localparam int TOKEN_SERVICE          = 16;
 
-  // Starvation bound with all planes enabled, no stall and no column wrap. A holder is granted
-  // within TOKEN_HOLD held cycles, and a cell withheld by it waits until the cycle after.
+  // Starvation bounds, eight planes and six. A holder is granted within TOKEN_HOLD held cycles, and
+  // a cell withheld by it enters in the first choice cycle after its release. With planes 6 and 7
+  // off a disabled frame cycle adds one cycle to each return and hold, and hand-outs follow each
+  // other within TOKEN_HOLD_SIX + 2 cycles.
   localparam int TOKEN_HOLD             = 4 * ITERATIONS + 1;
+  localparam int TOKEN_HOLD_SIX         = 4 * ITERATIONS + 2;
   localparam int STARVE_SATURATED       = 1 + TOKEN_HOLD + (STARVE_LIMIT - 1) * (REQUEST_LOOP + TOKEN_HOLD) + REQUEST_LOOP;
   localparam int STARVE_BOUND           = STARVE_SATURATED + PORTS * PORTS * (TOKEN_HOLD + 1) + TOKEN_HOLD - 1;
+  localparam int STARVE_SATURATED_SIX   = 1 + (TOKEN_HOLD_SIX + 1) + (STARVE_LIMIT - 1) * (REQUEST_LOOP + TOKEN_HOLD_SIX + 1)
+                                          + REQUEST_LOOP;
+  localparam int STARVE_BOUND_SIX       = STARVE_SATURATED_SIX + PORTS * PORTS * (TOKEN_HOLD_SIX + 2) + TOKEN_HOLD_SIX - 1;
+
+  // A starved VOQ with the token free and every plane enabled holds the token from four cycles
+  // after its 64th return
+  localparam int HANDOUT_DELAY          = 4;
 
   // An event shows in a counter read within 10 ring cycles, counted from the par_err pulse.
   localparam int REFRESH_LAG_RING_CYCLES = 10;
diff --git a/tb/xbar_tb_token.sv b/tb/xbar_tb_token.sv
index 9985981..741e4ca 100644
--- a/tb/xbar_tb_token.sv
+++ b/tb/xbar_tb_token.sv
@@ -1,5 +1,5 @@
 // ============================================================
-// xbar_tb_token.sv : release and hand-out order of the token
+// xbar_tb_token.sv : release, hand-out order and bound of the token
 // ============================================================
 
 `timescale 1ns/1ps
@@ -27,6 +27,7 @@ module xbar_tb_token;
   logic [VOQS-1:0]       returned;
   logic [VOQS-1:0]       granted;
   logic [VOQS-1:0]       request;
+  logic [VOQS-1:0]       issue;
   logic [PORTS-1:0]      token_row;
   logic [PORTS-1:0]      token_col;
   logic                  token_pending;
@@ -55,7 +56,7 @@ module xbar_tb_token;
     .token_col      (token_col),
     .returned       (returned),
     .request        (request),
-    .issue          (),
+    .issue          (issue),
     .issue_rows     (),
     .token_pending  (token_pending),
     .overflow_count ()
@@ -66,6 +67,7 @@ module xbar_tb_token;
     .clk           (clk),
     .rst_n         (rst_n),
     .scan_en       (1'b0),
+    .entry_enable  (entry_enable),
     .returned      (returned),
     .granted       (granted),
     .token_pending (token_pending),
@@ -77,6 +79,7 @@ module xbar_tb_token;
   // pending, so only a grant releases it.
   logic [VOQS-1:0]  order_returned;
   logic [VOQS-1:0]  order_granted;
+  logic             order_enable;
   logic [PORTS-1:0] order_row;
   logic [PORTS-1:0] order_col;
 
@@ -84,6 +87,7 @@ module xbar_tb_token;
     .clk           (clk),
     .rst_n         (rst_n),
     .scan_en       (1'b0),
+    .entry_enable  (order_enable),
     .returned      (order_returned),
     .granted       (order_granted),
     .token_pending (1'b1),
@@ -124,6 +128,12 @@ module xbar_tb_token;
       $display("ERROR cycle %0d: %s", cycle, message);
   endfunction
 
+  // Verdict of a whole part, shown whatever came before
+  function automatic void fail_part(string message);
+    errors++;
+    $display("ERROR cycle %0d: %s", cycle, message);
+  endfunction
+
   // Returns the first cycle in which the holder has the token
   task automatic wait_handout(output int unsigned handout);
     int unsigned start = cycle;
@@ -227,6 +237,8 @@ module xbar_tb_token;
   logic [VOQS-1:0] saturated_two_back;
   int              model_holder;
   int              model_last;
+  bit              model_skip;
+  int unsigned     mismatches;
 
   // Observed holder
   int              order_holder;
@@ -234,7 +246,10 @@ module xbar_tb_token;
 
   // Cases met
   int unsigned     order_handouts;
-  int unsigned     column_wraps;
+  int unsigned     order_stalls;
+  int unsigned     skipped_choices;
+  int unsigned     disabled_choices;
+  int unsigned     avoided_wraps;
   int unsigned     granted_passes;
   int unsigned     first_cycle_grants;
 
@@ -265,46 +280,48 @@ module xbar_tb_token;
     return 1'b0;
   endfunction
 
-  // Next holder by the specification's rule: the row from the saturation seen two cycles back,
-  // the column from this cycle's saturation without this cycle's grants
+  // One choice of the hand-out rule. The row comes from the saturation of two cycles back and the
+  // column from this cycle's saturation without this cycle's grants, searched up to column 15 and
+  // never below its start. A view with no saturated VOQ hands nothing out and leaves the last
+  // position. A choice with a row but no column is a stall, which moves the last position to the end
+  // of that row. wrapped tells that the search would have found a column below its start.
   function automatic int choose_holder(logic [VOQS-1:0] row_view, logic [VOQS-1:0] column_view,
-                                       int last, output bit wrapped);
-    int last_row;
-    int last_col;
-    int row;
-    int start;
-    int col;
-
-    last_row = last / PORTS;
-    last_col = last % PORTS;
-    row      = NONE;
-    start    = 0;
-    wrapped  = 1'b0;
-
-    for (col = last_col + 1; col < PORTS; col++) begin
+                                       inout int last, output bit stalled, output bit wrapped);
+    int last_row = last / PORTS;
+    int last_col = last % PORTS;
+    int row      = NONE;
+    int start    = 0;
+
+    stalled = 1'b0;
+    wrapped = 1'b0;
+
+    for (int col = last_col + 1; col < PORTS; col++)
       if (row_view[last_row * PORTS + col]) begin
         row   = last_row;
         start = last_col + 1;
       end
-    end
 
-    if (row == NONE) begin
-      row = PORTS - 1;
-      for (int step = 1; step <= PORTS; step++) begin
+    if (row == NONE)
+      for (int step = 1; step <= PORTS; step++)
         if (row_view[((last_row + step) % PORTS) * PORTS +: PORTS] != '0) begin
           row = (last_row + step) % PORTS;
           break;
         end
-      end
-    end
 
-    for (int step = 0; step < PORTS; step++) begin
-      col = (start + step) % PORTS;
+    if (row == NONE)
+      return NONE;
+
+    for (int col = start; col < PORTS; col++)
       if (column_view[row * PORTS + col]) begin
-        wrapped = col < start;
-        return row * PORTS + col;
+        last = row * PORTS + col;
+        return last;
       end
-    end
+
+    for (int col = 0; col < start; col++)
+      if (column_view[row * PORTS + col])
+        wrapped = 1'b1;
+    stalled = 1'b1;
+    last    = row * PORTS + PORTS - 1;
     return NONE;
   endfunction
 
@@ -314,10 +331,14 @@ module xbar_tb_token;
     rst_n          = 1'b0;
     order_returned = '0;
     order_granted  = '0;
+    order_enable   = 1'b1;
     repeat (3) @(posedge clk);
     #0.2;
     rst_n = 1'b1;
+    reference_reset();
+  endtask
 
+  function automatic void reference_reset();
     foreach (model_returns[voq])
       model_returns[voq] = 0;
     model_saturated    = '0;
@@ -325,22 +346,25 @@ module xbar_tb_token;
     saturated_two_back = '0;
     model_holder       = NONE;
     model_last         = VOQS - 1;
+    model_skip         = 1'b0;
     order_holder       = NONE;
     order_held         = 0;
-  endtask
-
-  // Inputs change just after the rising edge, as they do from the matcher's registers
-  task automatic order_observe();
-    int observed;
+    if (mismatches > 5)
+      $display("NOTE %0d more cycles with the token away from the reference", mismatches - 5);
+    mismatches         = 0;
+  endfunction
 
-    @(posedge clk);
-    #0.2;
+  // Compares the holder of this cycle with the reference and counts its held cycles
+  function automatic void reference_check(int observed);
     for (int voq = 0; voq < VOQS; voq++)
       model_saturated[voq] = model_returns[voq] == STARVE_LIMIT;
 
-    observed = voq_of(order_row, order_col);
-    if (observed != model_holder)
-      fail($sformatf("token at %s, %s expected", voq_name(observed), voq_name(model_holder)));
+    if (observed != model_holder) begin
+      errors++;
+      mismatches++;
+      if (mismatches <= 5)
+        $display("ERROR cycle %0d: token at %s, %s expected", cycle, voq_name(observed), voq_name(model_holder));
+    end
 
     if (observed >= 0 && observed == order_holder) begin
       order_held++;
@@ -348,44 +372,73 @@ module xbar_tb_token;
       order_holder = observed;
       order_held   = observed >= 0 ? 1 : 0;
     end
+  endfunction
 
-    order_returned = '0;
-    order_granted  = '0;
-  endtask
-
-  // Reference hand-out, release and counters on this cycle's inputs
-  task automatic order_advance();
+  // Reference hand-out, release and counters on this cycle's inputs. A choice is made only with the
+  // token free, the entering plane enabled and no stall in the cycle before.
+  function automatic void reference_step(logic [VOQS-1:0] returns_in, logic [VOQS-1:0] grants_in, logic enable);
     int next;
     int unmasked;
+    int unmasked_last;
+    bit stalled;
     bit wrapped;
+    bit unmasked_stalled;
     bit unmasked_wrapped;
+    bit skip;
 
+    skip       = model_skip;
+    model_skip = 1'b0;
     if (model_holder == NONE) begin
-      next     = choose_holder(saturated_two_back, model_saturated & ~order_granted, model_last, wrapped);
-      unmasked = choose_holder(saturated_two_back, model_saturated, model_last, unmasked_wrapped);
-      if (unmasked != next)
-        granted_passes++;
-      if (next != NONE) begin
-        order_handouts++;
+      if (skip) begin
+        skipped_choices++;
+      end else if (!enable) begin
+        disabled_choices++;
+      end else begin
+        unmasked_last = model_last;
+        unmasked = choose_holder(saturated_two_back, model_saturated, unmasked_last, unmasked_stalled,
+                                 unmasked_wrapped);
+        next = choose_holder(saturated_two_back, model_saturated & ~grants_in, model_last, stalled, wrapped);
+        if (unmasked != next)
+          granted_passes++;
+        if (stalled) begin
+          order_stalls++;
+          model_skip = 1'b1;
+        end
         if (wrapped)
-          column_wraps++;
-        model_holder = next;
-        model_last   = next;
+          avoided_wraps++;
+        if (next != NONE) begin
+          order_handouts++;
+          model_holder = next;
+        end
       end
-    end else if (order_granted[model_holder]) begin
+    end else if (grants_in[model_holder]) begin
       if (order_held == 1 && later_in_row_saturated(model_holder))
         first_cycle_grants++;
       model_holder = NONE;
     end
 
     for (int voq = 0; voq < VOQS; voq++) begin
-      if (order_granted[voq])
+      if (grants_in[voq])
         model_returns[voq] = 0;
-      else if (order_returned[voq] && model_returns[voq] < STARVE_LIMIT)
+      else if (returns_in[voq] && model_returns[voq] < STARVE_LIMIT)
         model_returns[voq]++;
     end
     saturated_two_back = saturated_one_back;
     saturated_one_back = model_saturated;
+  endfunction
+
+  // Inputs change just after the rising edge, as they do from the matcher's registers
+  task automatic order_observe();
+    @(posedge clk);
+    #0.2;
+    reference_check(voq_of(order_row, order_col));
+    order_returned = '0;
+    order_granted  = '0;
+    order_enable   = 1'b1;
+  endtask
+
+  task automatic order_advance();
+    reference_step(order_returned, order_granted, order_enable);
   endtask
 
   function automatic bit withheld(int voq);
@@ -434,8 +487,8 @@ module xbar_tb_token;
                      later_handout, first_handout));
   endtask
 
-  // Every VOQ in index order saturates alone with the token free. The holder is granted in held
-  // cycle 1, 2 or 3.
+  // Every VOQ in index order saturates alone with the token free and must hold it four cycles after
+  // its last return. The holder is granted in held cycle 1, 2 or 3.
   task automatic order_sweep();
     int unsigned last_return [VOQS];
     int unsigned handouts [VOQS];
@@ -468,7 +521,7 @@ module xbar_tb_token;
       if (order_held == 1) begin
         handouts[order_holder]++;
         delay    = cycle - last_return[order_holder];
-        expected = order_holder / PORTS == PORTS - 1 ? 2 : 4;
+        expected = 4;
         delay_count[delay < 8 ? delay : 7]++;
         if (delay != expected)
           fail($sformatf("%s took the token %0d cycles after its last return, %0d expected",
@@ -482,13 +535,14 @@ module xbar_tb_token;
     foreach (handouts[voq])
       if (handouts[voq] != 1)
         fail($sformatf("%s took the token %0d times in the sweep, once expected", voq_name(voq), handouts[voq]));
-    $display("NOTE sweep hand-outs by cycles from the last return: 2 in %0d, 4 in %0d, other %0d",
-             delay_count[2], delay_count[4], VOQS - delay_count[2] - delay_count[4]);
+    $display("NOTE sweep hand-outs by cycles from the last return: 4 in %0d, other %0d",
+             delay_count[4], VOQS - delay_count[4]);
   endtask
 
   // Random returns and grants on whole rows and scattered VOQs. A saturated VOQ is often granted without
   // the token, as a starved VOQ is under load, and a withheld VOQ still gets half of its returns
-  // from requests issued before the hand-out. Both make the column search wrap.
+  // from requests issued before the hand-out. Both make choices stall. The second half runs with
+  // planes 6 and 7 off.
   task automatic order_random();
     int          active [$];
     int          voq;
@@ -508,8 +562,10 @@ module xbar_tb_token;
     end
 
     hold_for = 1;
-    repeat (RANDOM_CYCLES) begin
+    for (int step = 0; step < RANDOM_CYCLES; step++) begin
       order_observe();
+      if (step >= RANDOM_CYCLES / 2)
+        order_enable = !six_plane_disabled(cycle);
       if (order_held == 1)
         hold_for = $urandom_range(2) == 0 ? 1 : $urandom_range(10, 2);
       foreach (active[n]) begin
@@ -527,11 +583,18 @@ module xbar_tb_token;
     end
   endtask
 
-  task automatic order_cases();
+  function automatic void clear_cases();
     order_handouts     = 0;
-    column_wraps       = 0;
+    order_stalls       = 0;
+    skipped_choices    = 0;
+    disabled_choices   = 0;
+    avoided_wraps      = 0;
     granted_passes     = 0;
     first_cycle_grants = 0;
+  endfunction
+
+  task automatic order_cases();
+    clear_cases();
 
     order_first_cycle_grant();
     $display("NOTE %0d errors after the first-cycle grant", errors);
@@ -539,12 +602,265 @@ module xbar_tb_token;
     $display("NOTE %0d errors after the sweep", errors);
     order_random();
 
-    $display("NOTE %0d hand-outs checked, %0d column wraps, %0d VOQs passed over for a grant,",
-             order_handouts, column_wraps, granted_passes);
+    $display("NOTE %0d hand-outs checked, %0d stalls, %0d of them with a column below the start, %0d choices skipped after a stall,",
+             order_handouts, order_stalls, avoided_wraps, skipped_choices);
+    $display("NOTE %0d choices deferred by a disabled plane, %0d VOQs passed over for a grant,",
+             disabled_choices, granted_passes);
     $display("NOTE %0d holders granted in their first held cycle before a saturated VOQ of their row",
              first_cycle_grants);
-    if (first_cycle_grants < 2 || column_wraps == 0 || granted_passes == 0)
-      fail("random run did not reach every case of the hand-out rule");
+    if (first_cycle_grants < 2 || order_stalls == 0 || avoided_wraps == 0 || skipped_choices == 0
+        || disabled_choices == 0 || granted_passes == 0)
+      fail_part("random run did not reach every case of the hand-out rule");
+  endtask
+
+  // ------------------------------------------------------------
+  // Bound of the wait
+  // ------------------------------------------------------------
+  localparam int STALL_VOQS     = 27;
+  localparam int STALL_PERIOD   = 3 * STALL_VOQS;
+  localparam int STALL_CYCLES   = 6000;
+  localparam int STALL_VICTIM   = 9 * PORTS;
+  localparam int HANDOUT_SPAN   = 4 * ITERATIONS + 2;
+  localparam int OTHER_HOLDERS  = VOQS * HANDOUT_SPAN;
+
+  // Frame positions 3 and 7 carry planes 6 and 7
+  function automatic bit six_plane_disabled(int unsigned at);
+    return at % (PLANES / 2) == PLANES / 2 - 1;
+  endfunction
+
+  // 64 returns that end in the cycle before saturated_at, and a grant two cycles after it
+  function automatic void stall_inputs(int voq, int saturated_at);
+    int offset = int'(cycle) - saturated_at;
+    int phase;
+
+    if (offset < -STARVE_LIMIT)
+      return;
+    phase = ((offset % STALL_PERIOD) + STALL_PERIOD) % STALL_PERIOD;
+    if (phase >= STALL_PERIOD - STARVE_LIMIT)
+      order_returned[voq] = 1'b1;
+    if (offset >= 0 && phase == 2)
+      order_granted[voq] = 1'b1;
+  endfunction
+
+  // Three VOQs in each of rows 0 to 8 saturate in turn, three cycles apart, and are granted without
+  // the token two cycles after they saturate, so that every choice finds a row whose VOQ has just
+  // been granted. VOQ (9,0) saturates among them and is granted only as the holder, in its fifth
+  // held cycle. It must hold the token within 256 hand-outs of its saturation.
+  task automatic bound_stall();
+    int          first;
+    int          victim_saturated;
+    int unsigned victim_handout = 0;
+
+    order_reset();
+    first            = int'(cycle) + STARVE_LIMIT + 2;
+    victim_saturated = first + 2 * STALL_PERIOD;
+    while (cycle < victim_saturated + STALL_CYCLES && (victim_handout == 0 || order_holder == STALL_VICTIM)) begin
+      order_observe();
+      for (int k = 0; k < STALL_VOQS; k++)
+        stall_inputs((k % 9) * PORTS + 5 * (k / 9) + 1, first + 3 * k);
+      if (cycle >= victim_saturated - STARVE_LIMIT && cycle < victim_saturated)
+        order_returned[STALL_VICTIM] = 1'b1;
+      if (order_holder == STALL_VICTIM && order_held == 1)
+        victim_handout = cycle;
+      if (order_holder == STALL_VICTIM && order_held == 5)
+        order_granted[STALL_VICTIM] = 1'b1;
+      order_advance();
+    end
+
+    $display("NOTE stall sequence: (9,0) saturated in cycle %0d, token in cycle %0d, %0d hand-outs, %0d stalls, %0d choices skipped",
+             victim_saturated, victim_handout, order_handouts, order_stalls, skipped_choices);
+    if (victim_handout == 0)
+      fail_part($sformatf("(9,0) saturated in cycle %0d and held no token in %0d cycles", victim_saturated, STALL_CYCLES));
+    else if (victim_handout > victim_saturated + OTHER_HOLDERS)
+      fail_part($sformatf("(9,0) took the token %0d cycles after it saturated, at most %0d expected",
+                     victim_handout - victim_saturated, OTHER_HOLDERS));
+  endtask
+
+  // (12,1) holds the token. (12,2), (12,0) and (13,5) saturate in its first held cycle, and (12,2) is
+  // granted without the token in the cycle of the next choice. That choice takes row 12 from the
+  // older view and finds no column after 1, so (13,5) must hold the token before (12,0).
+  task automatic bound_wrap();
+    int          first       = 12 * PORTS + 1;
+    int          passed_over = 12 * PORTS + 2;
+    int          lower       = 12 * PORTS;
+    int          later_row   = 13 * PORTS + 5;
+    int unsigned first_handout = 0;
+    int unsigned next_handout  = 0;
+    int unsigned lower_handout = 0;
+
+    order_reset();
+    for (int step = 0; (next_handout == 0 || lower_handout == 0) && step < 400; step++) begin
+      order_observe();
+      if (step < STARVE_LIMIT)
+        order_returned[first] = 1'b1;
+      if (step < STARVE_LIMIT - 1) begin
+        order_returned[passed_over] = 1'b1;
+        order_returned[lower]       = 1'b1;
+        order_returned[later_row]   = 1'b1;
+      end
+      if (order_held == 1) begin
+        if (order_holder == first) begin
+          first_handout = cycle;
+          order_returned[passed_over] = 1'b1;
+          order_returned[lower]       = 1'b1;
+          order_returned[later_row]   = 1'b1;
+        end
+        if (order_holder == later_row)
+          next_handout = cycle;
+        if (order_holder == lower)
+          lower_handout = cycle;
+      end
+      if (first_handout != 0 && cycle == first_handout + 4)
+        order_granted[passed_over] = 1'b1;
+      if (order_holder >= 0 && order_held == 4)
+        order_granted[order_holder] = 1'b1;
+      order_advance();
+    end
+
+    $display("NOTE wrap sequence: (12,1) took the token in cycle %0d, (13,5) in %0d, (12,0) in %0d",
+             first_handout, next_handout, lower_handout);
+    if (first_handout == 0 || next_handout == 0 || lower_handout == 0 || lower_handout < next_handout)
+      fail_part($sformatf("(12,0) took the token in cycle %0d and (13,5) in cycle %0d, (13,5) first expected",
+                     lower_handout, next_handout));
+  endtask
+
+  // ------------------------------------------------------------
+  // Repeated withholding with planes 6 and 7 off
+  // ------------------------------------------------------------
+  localparam int WAITER         = 5 * PORTS + 5;
+  localparam int RIVAL_CELLS    = 12;
+  localparam int WAITER_START   = 700;
+  localparam int ENTRY_STAGES   = 8;
+
+  // Wait bound with planes 6 and 7 off: the holder's hold and the return loop each take one cycle
+  // more, and a hand-out can wait for a disabled cycle after the release
+  localparam int RETURN_LOOP    = 2 * ITERATIONS + 1;
+  localparam int HOLD_SIX       = 4 * ITERATIONS + 2;
+  localparam int SIX_BOUND      = 1 + (HOLD_SIX + 1) + (STARVE_LIMIT - 1) * (RETURN_LOOP + HOLD_SIX + 1) + RETURN_LOOP
+                                  + VOQS * (HOLD_SIX + 2) + HOLD_SIX - 1;
+
+  int              report_queue  [PORTS][$];
+  logic [VOQS-1:0] flight_issue  [ENTRY_STAGES];
+  int              flight_holder [ENTRY_STAGES];
+
+  function automatic bit same_port(int voq, int other);
+    return voq != other && (voq / PORTS == other / PORTS || voq % PORTS == other % PORTS);
+  endfunction
+
+  // The counters and token logic with a stand-in matcher: a request that entered while its VOQ held
+  // the token is granted four cycles later, every other request returns. Thirty rivals on the input
+  // and the output of (5,5) keep the token busy, and (5,5) reports one cell. After a holder of its
+  // port is released, its cell must enter in the first enabled cycle, before the next holder can
+  // withhold it again.
+  task automatic bound_six_planes();
+    int          observed;
+    int          previous = NONE;
+    int          exit_slot;
+    bit          awaiting = 1'b0;
+    bit          waiter_counted = 1'b0;
+    bit          waiter_arrival;
+    int unsigned double_holds  = 0;
+    int unsigned released      = 0;
+    int unsigned waiter_report = 0;
+    int unsigned waiter_grant  = 0;
+    int unsigned start;
+
+    order_returned = '0;
+    order_granted  = '0;
+    rst_n = 1'b0;
+    repeat (3) next_cycle();
+    rst_n = 1'b1;
+    reference_reset();
+    clear_cases();
+    foreach (report_queue[port])
+      report_queue[port].delete();
+    foreach (flight_issue[slot]) begin
+      flight_issue[slot]  = '0;
+      flight_holder[slot] = NONE;
+    end
+    for (int other = 0; other < PORTS; other++)
+      if (other != 5)
+        repeat (RIVAL_CELLS) begin
+          report_queue[5].push_back(other);
+          report_queue[other].push_back(5);
+        end
+
+    start = cycle;
+    while (waiter_grant == 0 && cycle < start + WAITER_START + SIX_BOUND + 100) begin
+      next_cycle();
+      observed = voq_of(token_row, token_col);
+      reference_check(observed);
+      entry_enable = !six_plane_disabled(cycle);
+
+      // matcher exit of the matching that entered four cycles ago
+      exit_slot = (cycle + ENTRY_STAGES - 2 * ITERATIONS) % ENTRY_STAGES;
+      for (int voq = 0; voq < VOQS; voq++)
+        if (flight_issue[exit_slot][voq]) begin
+          if (voq == flight_holder[exit_slot]) begin
+            granted[voq] = 1'b1;
+            if (voq == WAITER)
+              waiter_grant = cycle;
+            else
+              report_queue[voq / PORTS].push_back(voq % PORTS);
+          end else begin
+            returned[voq] = 1'b1;
+          end
+        end
+      flight_issue[exit_slot] = '0;
+
+      // link layers, one report a port
+      waiter_arrival = cycle == start + WAITER_START;
+      if (waiter_arrival) begin
+        report_queue[5].push_front(5);
+        waiter_report = cycle;
+      end
+      for (int port = 0; port < PORTS; port++)
+        if (report_queue[port].size() != 0)
+          report(port, report_queue[port].pop_front());
+
+      // A release of a holder of the waiter's port while its cell is in the counter
+      if (previous >= 0 && observed == NONE && same_port(previous, WAITER) && waiter_report != 0
+          && waiter_grant == 0)
+        awaiting = 1'b1;
+      previous = observed;
+
+      #0.8;
+      if (awaiting && entry_enable) begin
+        awaiting = 1'b0;
+        if (waiter_counted || waiter_arrival) begin
+          released++;
+          if (!issue[WAITER]) begin
+            double_holds++;
+            if (double_holds <= 5)
+              $display("NOTE cycle %0d: cell of (5,5) withheld by %s in the first enabled cycle after a release",
+                       cycle, voq_name(observed));
+          end
+        end
+      end
+
+      waiter_counted = (waiter_counted || waiter_arrival || returned[WAITER]) && !issue[WAITER];
+      flight_issue[cycle % ENTRY_STAGES]  = issue;
+      flight_holder[cycle % ENTRY_STAGES] = (observed >= 0 && issue[observed]) ? observed : NONE;
+      reference_step(returned, granted, entry_enable);
+    end
+
+    $display("NOTE six planes: %0d hand-outs, (5,5) reported in cycle %0d and granted in cycle %0d, %0d releases checked",
+             order_handouts, waiter_report, waiter_grant, released);
+    if (double_holds != 0)
+      fail_part($sformatf("cell of (5,5) withheld again by the next holder after %0d of %0d releases",
+                     double_holds, released));
+    if (released == 0)
+      fail_part("no release of a holder of the port of (5,5) was met with its cell waiting");
+    if (waiter_grant == 0 || waiter_grant - waiter_report + 1 > SIX_BOUND)
+      fail_part($sformatf("(5,5) reported in cycle %0d and not granted within %0d cycles", waiter_report, SIX_BOUND));
+  endtask
+
+  task automatic bound_cases();
+    clear_cases();
+    bound_stall();
+    clear_cases();
+    bound_wrap();
+    bound_six_planes();
   endtask
 
   // ------------------------------------------------------------
@@ -565,9 +881,12 @@ module xbar_tb_token;
     case (test)
       "token_release": release_cases();
       "token_order":   order_cases();
+      "token_bound":   bound_cases();
       default:         fail($sformatf("unknown test %s", test));
     endcase
 
+    if (mismatches > 5)
+      $display("NOTE %0d more cycles with the token away from the reference", mismatches - 5);
     $display("NOTE %0d errors", errors);
     if (errors == 0)
       $display("BENCH PASS");
