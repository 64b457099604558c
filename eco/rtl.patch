--- a/rtl/wtm_admission.sv
+++ b/rtl/wtm_admission.sv
@@ -213,6 +213,24 @@
                         (return_valid ? {{4{return_unused[5]}}, return_unused} : 10'd0);
   assign claimed_next = take ? (claimed_base[8:0] - 9'd1) : claimed_base[8:0];
 
+  // claims_open follows the frame that the segmenter writes in the next
+  // cycle, not the total of all claims. Otherwise a frame whose claim failed
+  // takes a segment claimed by a later frame or returned in that cycle.
+  logic [1:0] segmenter_entry;
+  logic       segmenter_open;
+
+  assign segmenter_entry = fifo_rd_ptr + {1'b0, dec_pop};
+
+  always_comb begin
+    if (fifo_level > {2'b00, dec_pop}) begin
+      segmenter_open = fifo_accept[segmenter_entry];
+    end else if (check_valid) begin
+      segmenter_open = !check_no_buffer;
+    end else begin
+      segmenter_open = !frame_no_buffer_next;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       available      <= 9'(SEGMENTS);
@@ -222,7 +240,7 @@
       available      <= available - {8'd0, claim_ok} + {8'd0, rel_valid} +
                         (return_valid ? {4'd0, return_available} : 9'd0);
       claimed_unused <= claimed_next;
-      claims_open    <= take ? (claimed_base > 10'd1) : (claimed_base != 10'd0);
+      claims_open    <= segmenter_open;
     end
   end
 
@@ -276,7 +294,7 @@
       a_dec_pop: assert (!dec_pop || dec_valid);
       a_claimed_take: assert (!take || (claimed_unused != 9'd0));
       a_available_range: assert (available <= 9'(SEGMENTS));
-      a_return_unused: assert (!(return_valid && return_accept) || !return_unused[5]);
+      a_return_unused: assert (!return_valid || !return_unused[5]);
       a_release_class: assert (!rel_valid || (class_occupancy[9*rel_class +: 9] != 9'd0));
     end
   end
--- a/rtl/wtm_segmenter.sv
+++ b/rtl/wtm_segmenter.sv
@@ -193,8 +193,7 @@
   // Frame end
   // --------------------------------------------------------------------------
 
-  // Unused claims, negative when a dropped frame wrote past its claims. Both
-  // candidates are formed before the take is known.
+  // Unused claims. Both candidates are formed before the take is known.
   logic [5:0] unused_without_take;
   logic [5:0] unused_with_take;
   logic [5:0] unused;
