--- a/rtl/bfw_regs.sv
+++ b/rtl/bfw_regs.sv
@@ -2,7 +2,8 @@
 // A reset raises ack with ack_err set and holds it for a settling time, so a request that is still
 // waiting for its answer when a reset comes, however short, gets an error and changes nothing. A new
 // request is acted on only once we have seen req low with ack low. The sticky event bits, LAST_JOB and
-// the interrupt level live here too.
+// the interrupt level live here too. From ID 0x4246_5702 on, a write to LAST_JOB that addresses byte 2
+// or 3 clears the job count.
 module bfw_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -45,7 +46,7 @@
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h008;
   localparam logic [9:0] ADDR_LAST_JOB = 10'h009;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4246_5701;
+  localparam logic [31:0] BLOCK_ID = 32'h4246_5702;
   localparam logic [15:0] JOB_CFG_FIELDS = 16'h7713;
   localparam logic [9:0] JOB_GAP_RESET = 10'd64;
 
@@ -110,12 +111,16 @@
   logic [3:0]  clear_bits;
   logic [3:0]  irq_status_next;
   logic [3:0]  irq_enable_next;
+  logic        count_clear;
 
   assign strobe_mask = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};
   assign write_value = (current_value & ~strobe_mask) | (req_wdata & strobe_mask);
   assign events      = {evt_queue_full, evt_no_credit, evt_job_error, evt_job_done};
   assign clear_bits  = write_act && req_addr == ADDR_IRQ_STATUS ? req_wdata[3:0] & strobe_mask[3:0] : 4'd0;
 
+  // Job count clear by a write to byte 2 or 3 of LAST_JOB
+  assign count_clear = write_act && req_addr == ADDR_LAST_JOB && (req_strb[2] || req_strb[3]);
+
   assign irq_status_next = (irq_status_q & ~clear_bits) | events;
   assign irq_enable_next = write_act && req_addr == ADDR_IRQ_ENABLE ? write_value[3:0] : irq_enable_q;
 
@@ -184,7 +189,8 @@
     end
   end
 
-  // An error and a completion in the same cycle both count, and LAST_JOB shows the error.
+  // An error and a completion in the same cycle both count, and LAST_JOB shows the error. A job that ends
+  // in the cycle of a count clear is counted, so the count then reads 1.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_tag_q   <= 5'd0;
@@ -203,7 +209,9 @@
       end
 
       if (evt_job_done)
-        done_count_q <= done_count_q + 16'd1;
+        done_count_q <= count_clear ? 16'd1 : done_count_q + 16'd1;
+      else if (count_clear)
+        done_count_q <= 16'd0;
     end
   end
 
