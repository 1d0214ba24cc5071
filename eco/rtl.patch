--- a/rtl/bank_arbiter.v
+++ b/rtl/bank_arbiter.v
@@ -3,8 +3,9 @@
 // A quad write takes one bank and a half read takes all four, so every read
 // meets every write. The second half read of a granted bucket always wins. A
 // first half read and a write share a priority token that passes to the loser
-// of each conflict. The count of complete buckets waiting for a grant is kept
-// here as well.
+// of each conflict, except that the read wins while three or more complete
+// buckets wait, and the write wins once it has waited four cycles running. The
+// count of complete buckets waiting for a grant is kept here as well.
 module bank_arbiter (
   input            clk,
   input            rst_n,
@@ -22,19 +23,53 @@
   output reg [5:0] count_complete
 );
 
+  // Complete buckets waiting from the next edge on
+  wire [5:0] count_complete_next = (complete_event & !complete_granted) ? count_complete + 6'd1 :
+                                   (complete_granted & !complete_event) ? count_complete - 6'd1 :
+                                   count_complete;
+
+  // Drain backlog and write stall
+  // Reads are two cycles apart, so a write never waits a second cycle and the
+  // stall limit is not reached. The limit stays to hold the bound on its own.
+  reg  [2:0] write_stall;
+  wire       stall_limit = write_stall[2];
+  wire [2:0] write_stall_next = (write_valid & !write_go) ? write_stall + {2'd0, !stall_limit} : 3'd0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      write_stall <= 3'd0;
+    end else begin
+      write_stall <= write_stall_next;
+    end
+  end
+
   // Rotating priority
+  // The grants read the decision from a register, as they read the token
+  // alone in the base, so that the backlog and the stall count stay off the
+  // bank select path. The register takes the decision from the next values
+  // of the token, the stall count and the backlog.
   reg  read_priority;
+  reg  read_wins;
   wire conflict = write_valid & first_half_request & !second_half_request;
+  wire read_priority_next = conflict ? !read_wins : read_priority;
 
-  assign first_half_go = first_half_request & !second_half_request & (!write_valid | read_priority);
-  assign write_go = write_valid & !second_half_request & !(first_half_request & read_priority);
+  assign first_half_go = first_half_request & !second_half_request & (!write_valid | read_wins);
+  assign write_go = write_valid & !second_half_request & !(first_half_request & read_wins);
   assign read_go = second_half_request | first_half_go;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       read_priority <= 1'b0;
     end else if (conflict) begin
-      read_priority <= !read_priority;
+      read_priority <= !read_wins;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      read_wins <= 1'b0;
+    end else begin
+      read_wins <= !write_stall_next[2] & ((count_complete_next >= 6'd3) | read_priority_next);
     end
   end
 
@@ -84,6 +119,9 @@
     if (rst_n && reset_seen) begin
       assert (!(write_waited && write_valid && !write_go));
       assert (!(first_half_request && second_half_request));
+      assert (!(stall_limit && write_valid && !write_go));
+      assert (write_stall <= 3'd1);
+      assert (read_wins == (!stall_limit & ((count_complete >= 6'd3) | read_priority)));
     end
   end
 
