Status counts kept through a core reset alone, in the 800 MHz revision with the metal-only fix

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -107,6 +107,9 @@
   logic [3:0]           partial_count;
   logic [3:0]           nan_count;
   logic [7:0]           core_done_count;
+  logic                 fabric_active;
+  logic                 fabric_running;
+  logic                 counts_kept;
 
   // address phase
   assign address_taken = ahb_hsel && ahb_htrans[1] && ahb_hready;
@@ -246,13 +249,34 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       nan_events <= 4'd0;
+    end else begin
+      nan_events <= st_nan;
+    end
+  end
+
+  // The counts run through a core reset alone, so that an event just before it still reaches the fabric,
+  // and are cleared only while the fabric is in reset too. The fabric reset is registered on hclk and then
+  // synchronized, so that the crossing starts at a register.
+  always_ff @(posedge hclk) begin
+    fabric_active <= ahb_hresetn;
+  end
+
+  synchronizer u_fabric_reset_sync (
+    .clk      (clk),
+    .data_in  (fabric_active),
+    .data_out (fabric_running)
+  );
+
+  assign counts_kept = rst_n || fabric_running;
+
+  always_ff @(posedge clk) begin
+    if (!counts_kept) begin
       overflow_count <= 4'd0;
       order_count <= 4'd0;
       partial_count <= 4'd0;
       nan_count <= 4'd0;
       core_done_count <= 8'd0;
     end else begin
-      nan_events <= st_nan;
       overflow_count <= overflow_count + 4'(row_overflow_event);
       order_count <= order_count + 4'(bag_order_event);
       partial_count <= partial_count + 4'(partial_row_event);
@@ -283,15 +307,22 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       st_req <= 1'b0;
-      first_pending <= 1'b1;
     end else if (snapshot_load) begin
       st_req <= 1'b1;
-      first_pending <= 1'b0;
     end else if (st_ack_sync) begin
       st_req <= 1'b0;
     end
   end
 
+  // The first mark follows the counts: it is set when they are cleared, and not by a core reset alone.
+  always_ff @(posedge clk) begin
+    if (!counts_kept) begin
+      first_pending <= 1'b1;
+    end else if (rst_n && snapshot_load) begin
+      first_pending <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst_n && snapshot_load) begin
       snapshot_held <= snapshot_now;
