diff --git a/rtl/core/xbar_core.sv b/rtl/core/xbar_core.sv
index c6836b8..54d7f5e 100644
--- a/rtl/core/xbar_core.sv
+++ b/rtl/core/xbar_core.sv
@@ -154,7 +154,7 @@ module xbar_core
   logic [256:0]                       pt_middle;
 
   logic                               refresh_request;
-  logic [PORTS-1:0]                   port_clear;
+  logic [PORTS-1:0]                   clear_request;
   logic                               refresh_acknowledge;
   logic                               core_rst_ring_n;
   logic [COUNTERS-1:0][ERR_WIDTH-1:0] held_counts;
@@ -460,7 +460,8 @@ module xbar_core
     .sw_tile_rst_n        (sw_tile_rst_n),
     .iso_sync             (iso_sync),
     .refresh_request      (refresh_request),
-    .port_clear           (port_clear),
+    .clear_request        (clear_request),
+    .ring_rst_n           (ring_rst_sync_n),
     .refresh_acknowledge  (refresh_acknowledge),
     .core_rst_ring_n      (core_rst_ring_n),
     .held_counts          (held_counts),
@@ -483,7 +484,7 @@ module xbar_core
     .ring_out_data        (ring_out_data),
     .plane_mask           (plane_mask),
     .refresh_request      (refresh_request),
-    .port_clear           (port_clear),
+    .clear_request        (clear_request),
     .refresh_acknowledge  (refresh_acknowledge),
     .core_rst_ring_n      (core_rst_ring_n),
     .held_counts          (held_counts),
diff --git a/rtl/core/xbar_err_counters.sv b/rtl/core/xbar_err_counters.sv
index cf51c7a..7295f75 100644
--- a/rtl/core/xbar_err_counters.sv
+++ b/rtl/core/xbar_err_counters.sv
@@ -30,7 +30,8 @@ module xbar_err_counters
 
   // Refresh handshake, ring side
   input  logic                                refresh_request,
-  input  logic [PORTS-1:0]                    port_clear,
+  input  logic [PORTS-1:0]                    clear_request,
+  input  logic                                ring_rst_n,
   output logic                                refresh_acknowledge,
   output logic                                core_rst_ring_n,
   output logic [COUNTERS-1:0][ERR_WIDTH-1:0]  held_counts,
@@ -42,12 +43,16 @@ module xbar_err_counters
   localparam int CANCELLED        = PLANES + 1;
   localparam int ISOLATION_LOSSES = PLANES + 2;
 
+  logic [1:0][PORTS-1:0]              par_err_sw;
   logic [PLANES-1:0][PORTS-1:0]       par_err_q;
   logic [COUNTERS-1:0][ERR_WIDTH-1:0] counts;
   logic [PORTS-1:0]                   error_ports;
   logic [PORTS-1:0]                   error_ports_next;
   logic [PORTS-1:0]                   new_error_ports;
   logic [PORTS-1:0]                   cleared_ports;
+  logic [PORTS-1:0]                   clear_sync;
+  logic [PORTS-1:0]                   clear_seen;
+  logic                               ring_running;
   logic                               request_sync;
   logic                               acknowledge_toggle;
   logic                               capture;
@@ -68,12 +73,20 @@ module xbar_err_counters
 
   // Parity input register
   // The tiles sit up to half the core width away, so their pulses are
-  // registered here before the popcount.
+  // registered here before the popcount. The pulses of planes 6 and 7 pass
+  // the clamps, which the raw iso_req closes at any point of a cycle, so they
+  // take one more register first, without logic after it: a cut pulse that
+  // leaves it undecided resolves within that cycle, and par_err_q then takes
+  // it whole or not at all, as one event or none.
+  always_ff @(posedge clk) begin
+    par_err_sw <= par_err[PLANES-1:PLANES-2];
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       par_err_q <= '0;
     end else begin
-      par_err_q <= par_err;
+      par_err_q <= {par_err_sw, par_err[PLANES-3:0]};
     end
   end
 
@@ -93,7 +106,13 @@ module xbar_err_counters
   end
 
   // Error port bitmap
-  // A port that errs in the cycle in which its bit is cleared stays set.
+  // Each port's clear toggle from the ring node passes a two-stage
+  // synchronizer of its own, and the port's bit is cleared in the one cycle
+  // in which the synchronized toggle differs from its value a cycle earlier.
+  // A port that errs in that cycle stays set. While the ring side's reset is
+  // seen here, changes are dropped, since that reset puts the toggles back
+  // to zero. A core reset clears the bitmap, and clear_seen follows the
+  // toggles through it, so no clear from before the reset acts after it.
   always_comb begin
     new_error_ports = '0;
     for (int p = 0; p < PLANES; p++) begin
@@ -101,7 +120,25 @@ module xbar_err_counters
     end
   end
 
-  assign cleared_ports    = capture ? port_clear : '0;
+  xbar_sync #(
+    .WIDTH (PORTS)
+  ) u_sync_clear (
+    .clk    (clk),
+    .data   (clear_request),
+    .synced (clear_sync)
+  );
+
+  xbar_sync u_sync_ring_reset (
+    .clk    (clk),
+    .data   (ring_rst_n),
+    .synced (ring_running)
+  );
+
+  always_ff @(posedge clk) begin
+    clear_seen <= clear_sync;
+  end
+
+  assign cleared_ports    = ring_running ? (clear_sync ^ clear_seen) : '0;
   assign error_ports_next = (error_ports & ~cleared_ports) | new_error_ports;
 
   always_ff @(posedge clk) begin
@@ -124,8 +161,7 @@ module xbar_err_counters
   );
 
   // A request is pending while the synchronized toggle differs from the
-  // acknowledge. port_clear is held by the ring node until the acknowledge
-  // returns, so it is stable whenever capture samples it.
+  // acknowledge.
   assign capture = rst_n & (request_sync ^ acknowledge_toggle);
 
   always_ff @(posedge clk) begin
diff --git a/rtl/core/xbar_ring_node.sv b/rtl/core/xbar_ring_node.sv
index 2ac2fcd..ead4c2a 100644
--- a/rtl/core/xbar_ring_node.sv
+++ b/rtl/core/xbar_ring_node.sv
@@ -31,7 +31,7 @@ module xbar_ring_node
 
   // Refresh handshake, core side
   output logic                                refresh_request,
-  output logic [PORTS-1:0]                    port_clear,
+  output logic [PORTS-1:0]                    clear_request,
   input  logic                                refresh_acknowledge,
   input  logic                                core_rst_ring_n,
   input  logic [COUNTERS-1:0][ERR_WIDTH-1:0]  held_counts,
@@ -66,9 +66,8 @@ module xbar_ring_node
   logic                               launch;
   logic                               copy_valid;
   logic                               stale;
-  logic [PORTS-1:0]                   clear_request;
   logic [PORTS-1:0]                   clear_write;
-  logic [PORTS-1:0]                   clear_kept;
+  logic                               reset_held;
 
   logic [COUNTERS-1:0][ERR_WIDTH-1:0] copy_counts;
   logic [PORTS-1:0]                   copy_ports;
@@ -202,23 +201,24 @@ module xbar_ring_node
   end
 
   // Port clears
-  // clear_request gathers writes until the next launch, including a write in
-  // the launch cycle itself. port_clear is loaded only at a launch and has no
-  // reset, so it stays stable while the core side may sample it.
+  // clear_request holds one toggle for each port, which flips at every write
+  // that clears the port's bit. The clk side synchronizes each toggle on its
+  // own and clears the bit when it sees the toggle change, so a clear acts
+  // within its synchronizer's delay of the write, whatever the refresh does.
+  // A ring reset puts the toggles back to zero only from its second edge of
+  // ring_clk on (reset_held), by which time the clk side has seen the reset
+  // through its own synchronizer and drops the change.
   assign clear_write = (write & (register == ADDR_ERROR_PORTS)) ? ring_in_data[PORTS-1:0] : '0;
-  assign clear_kept  = launch ? '0 : clear_request;
 
   always_ff @(posedge ring_clk) begin
-    if (!rst_n) begin
-      clear_request <= '0;
-    end else begin
-      clear_request <= clear_kept | clear_write;
-    end
+    reset_held <= ~rst_n;
   end
 
   always_ff @(posedge ring_clk) begin
-    if (launch) begin
-      port_clear <= clear_request;
+    if (!rst_n && reset_held) begin
+      clear_request <= '0;
+    end else begin
+      clear_request <= clear_request ^ clear_write;
     end
   end
 
