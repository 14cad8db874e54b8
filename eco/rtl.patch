diff --git a/rtl/sched/xbar_sched.sv b/rtl/sched/xbar_sched.sv
index e819a13..e650475 100644
--- a/rtl/sched/xbar_sched.sv
+++ b/rtl/sched/xbar_sched.sv
@@ -103,6 +103,7 @@ module xbar_sched
     .returned      (returned),
     .granted       (granted),
     .token_pending (token_pending),
+    .entry_enable  (entry_enable),
     .token_row     (token_row),
     .token_col     (token_col)
   );
diff --git a/rtl/sched/xbar_sched_starvation.sv b/rtl/sched/xbar_sched_starvation.sv
index 14e19b2..9c3c50c 100644
--- a/rtl/sched/xbar_sched_starvation.sv
+++ b/rtl/sched/xbar_sched_starvation.sv
@@ -14,6 +14,7 @@ module xbar_sched_starvation
   input  logic [VOQS-1:0]  returned,
   input  logic [VOQS-1:0]  granted,
   input  logic             token_pending,
+  input  logic             entry_enable,
   output logic [PORTS-1:0] token_row,
   output logic [PORTS-1:0] token_col
 );
@@ -129,6 +130,7 @@ module xbar_sched_starvation
   logic [PORT_WIDTH-1:0] next_row;
   logic [PORT_WIDTH-1:0] candidate_row;
   logic [PORT_WIDTH-1:0] candidate_last;
+  logic                  candidate_seen;
 
   always_ff @(posedge clk) begin
     for (int row = 0; row < PORTS; row++) begin
@@ -154,17 +156,21 @@ module xbar_sched_starvation
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
-  // A row with nothing left after the last column starts again at column 0
+  // A row with nothing left after the last column starts again at column 0.
+  // With no saturated VOQ in view the choice is empty and hands nothing out.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       candidate_row  <= '0;
       candidate_last <= '1;
+      candidate_seen <= 1'b0;
     end else if (|after_last) begin
       candidate_row  <= last_row;
       candidate_last <= last_col;
+      candidate_seen <= 1'b1;
     end else begin
       candidate_row  <= next_row;
       candidate_last <= '1;
+      candidate_seen <= |saturated_rows;
     end
   end
 
@@ -173,27 +179,59 @@ module xbar_sched_starvation
   //----------------------------------------------------------------------------
 
   // A VOQ granted in this cycle may have no cell left, so it is passed over
+  logic [PORTS-1:0]      candidate_after;
   logic [PORTS-1:0]      candidate_cols;
   logic [PORTS-1:0]      chosen_col;
   logic [PORT_WIDTH-1:0] chosen_col_index;
   logic                  chosen;
   logic                  token_held;
   logic                  token_granted;
+  logic                  choice_open;
+  logic                  hand_out;
+  logic                  stall;
+  logic                  stall_skip;
 
-  assign candidate_cols = saturated[candidate_row * PORTS +: PORTS] & ~granted[candidate_row * PORTS +: PORTS];
+  // The search stops at column 15, so the last holder never moves back in its row
+  always_comb begin
+    for (int col = 0; col < PORTS; col++) begin
+      candidate_after[col] = (candidate_last == '1) | (PORT_WIDTH'(col) > candidate_last);
+    end
+  end
 
-  xbar_rr_arbiter #(
-    .WIDTH (PORTS)
-  ) u_col_arbiter (
-    .request     (candidate_cols),
-    .last        (candidate_last),
-    .grant       (chosen_col),
-    .grant_index (chosen_col_index),
-    .granted     (chosen)
-  );
+  assign candidate_cols = saturated[candidate_row * PORTS +: PORTS] & ~granted[candidate_row * PORTS +: PORTS]
+                        & candidate_after;
+
+  // The mask leaves no column at or below the start, so the first column
+  // from 0 is the round-robin choice, without the arbiter's second pass
+  always_comb begin
+    chosen_col       = '0;
+    chosen_col_index = '0;
+    chosen           = 1'b0;
+    for (int col = PORTS - 1; col >= 0; col--) begin
+      if (candidate_cols[col]) begin
+        chosen_col       = PORTS'(1) << col;
+        chosen_col_index = PORT_WIDTH'(col);
+        chosen           = 1'b1;
+      end
+    end
+  end
 
   assign token_held = |token_row;
 
+  // A choice is made only where a withheld cell can enter, and not right after
+  // a stall, whose new position reaches the candidate registers a cycle late
+  assign choice_open = ~token_held & entry_enable & ~stall_skip & candidate_seen;
+  assign hand_out    = choice_open & chosen;
+  assign stall       = choice_open & ~chosen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_skip <= 1'b0;
+    end else begin
+      stall_skip <= stall;
+    end
+  end
+
   always_comb begin
     token_granted = 1'b0;
     for (int row = 0; row < PORTS; row++) begin
@@ -227,9 +265,10 @@ module xbar_sched_starvation
   // In the hand-out cycle last_row still names the previous holder, so the
   // new holder's row is sampled directly. A holder granted in its first held
   // cycle frees the token before last_row could be sampled, and the stale row
-  // passed over the VOQs after it in its own row.
+  // passed over the VOQs after it in its own row. After a stall the last
+  // column is 15, so the row's view is not read.
   always_ff @(posedge clk) begin
-    if (!token_held && chosen) begin
+    if (hand_out) begin
       last_row_saturated <= saturated[candidate_row * PORTS +: PORTS];
     end else begin
       last_row_saturated <= saturated[last_row * PORTS +: PORTS];
@@ -248,11 +287,14 @@ module xbar_sched_starvation
         token_row <= '0;
         token_col <= '0;
       end
-    end else if (chosen) begin
+    end else if (hand_out) begin
       token_row <= PORTS'(1) << candidate_row;
       token_col <= chosen_col;
       last_row  <= candidate_row;
       last_col  <= chosen_col_index;
+    end else if (stall) begin
+      last_row  <= candidate_row;
+      last_col  <= '1;
     end
   end
 
