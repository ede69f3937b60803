--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -86,9 +86,12 @@
 
   logic [13:0] word;
   logic        write_access;
+  logic        write_refused;
+  logic        write_taken;
 
   assign word         = acc_address[15:2];
   assign write_access = acc_valid & acc_write;
+  assign write_taken  = write_access & ~write_refused;
 
   // ==========================================================================
   // Configuration registers
@@ -111,7 +114,7 @@
       agg_partition <= '0;
       result_base   <= '0;
       hash_seed     <= '0;
-    end else if (write_access) begin
+    end else if (write_taken) begin
       case (word)
         ADDR_SPILL_BASE_LO:  spill_base_q[31:8]   <= acc_write_data[31:8];
         ADDR_SPILL_BASE_HI:  spill_base_q[39:32]  <= acc_write_data[7:0];
@@ -242,13 +245,28 @@
 
   assign pass_active = pass_busy_q;
 
+  // Write refused while busy
+  // A register that the running phase reads keeps its value, and the
+  // refusal sets ERROR.WRITE_BUSY. The table clear after a core reset and
+  // the write-back take every write.
+  always_comb begin
+    case (word)
+      ADDR_SPILL_BASE_LO,
+      ADDR_SPILL_BASE_HI,
+      ADDR_SPILL_STRIDE:  write_refused = write_access & partition_busy_q;
+      ADDR_AGG_PARTITION: write_refused = write_access & pass_busy_q;
+      ADDR_HASH_SEED:     write_refused = write_access & (partition_busy_q | pass_busy_q);
+      default:            write_refused = 1'b0;
+    endcase
+  end
+
   // ==========================================================================
   // Error and flag registers
   // ==========================================================================
 
-  logic [5:0]  error_q;
-  logic [5:0]  error_set;
-  logic [5:0]  error_clear;
+  logic [6:0]  error_q;
+  logic [6:0]  error_set;
+  logic [6:0]  error_clear;
   logic [15:0] region_flags_q;
   logic [15:0] region_clear;
   logic [15:0] stash_flags_q;
@@ -265,9 +283,10 @@
   assign error_set[3] = stash_event;
   assign error_set[4] = command_refused;
   assign error_set[5] = keep_error;
+  assign error_set[6] = write_refused;
 
   // Write one to clear; an event in the same cycle wins
-  assign error_clear  = (write_access && word == ADDR_ERROR)        ? acc_write_data[5:0]  : '0;
+  assign error_clear  = (write_access && word == ADDR_ERROR)        ? acc_write_data[6:0]  : '0;
   assign region_clear = (write_access && word == ADDR_REGION_FLAGS) ? acc_write_data[15:0] : '0;
   assign stash_clear  = (write_access && word == ADDR_STASH_FLAGS)  ? acc_write_data[15:0] : '0;
 
@@ -339,7 +358,7 @@
       case (word)
         ADDR_ID:             read_value = ID_VALUE;
         ADDR_STATUS:         read_value = status_value;
-        ADDR_ERROR:          read_value = {26'd0, error_q};
+        ADDR_ERROR:          read_value = {25'd0, error_q};
         ADDR_SPILL_BASE_LO:  read_value = {spill_base_q[31:8], 8'd0};
         ADDR_SPILL_BASE_HI:  read_value = {24'd0, spill_base_q[39:32]};
         ADDR_SPILL_STRIDE:   read_value = {spill_stride_q, 8'd0};
