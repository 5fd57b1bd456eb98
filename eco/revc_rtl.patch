Revision C: with CTRL.RATE_ENABLE at 0, replace and min take image entries of 1x1, as the graphics
APIs do without a rate image. The applied RATE_ENABLE and COMBINE.MODE force the draw rate to 0 where
it enters cpr_frag_in. The combiner runs as keep while RATE_ENABLE is 0, so the beat's rate and its
slot count are both 1x1, and the late lookup path gains no gate.

--- a/rtl/cpr_frag_in.sv
+++ b/rtl/cpr_frag_in.sv
@@ -42,6 +42,8 @@
   localparam int BEAT = 419;
 
   logic             ready_q;
+  logic             rate_kill;
+  logic [7:0]       draw_rate;
   logic [7:0]       rate;
   logic [383:0]     record_hot;
   logic [4:0]       need [2];
@@ -100,6 +102,12 @@
     end
   endfunction
 
+  // With the rate image disabled, replace and min take image fields of 0 and
+  // give 1x1. The combiner then runs as keep, so the draw rate is forced to 0
+  // where it enters, off the lookup path.
+  assign rate_kill = ~rate_enable & ~mode[2] & (mode[1] ^ mode[0]);
+  assign draw_rate = frag_rate & {8{~rate_kill}};
+
   // The record is kept one-hot per axis so that the late port bits only pick
   // an entry and then a combined value worked out beside the lookup. The
   // entry is picked by decoded origin bits, not a mux tree, which would put
@@ -133,8 +141,8 @@
       wide = 2'b00;
       high = 2'b00;
       for (int v = 0; v < 3; v++) begin
-        pick_wide = combine(clamp(frag_rate[4*l+2 +: 2]), 2'(v), how);
-        pick_high = combine(clamp(frag_rate[4*l +: 2]), 2'(v), how);
+        pick_wide = combine(clamp(draw_rate[4*l+2 +: 2]), 2'(v), how);
+        pick_high = combine(clamp(draw_rate[4*l +: 2]), 2'(v), how);
         wide = wide | ({pick_wide[1], pick_wide != 2'd0} & {2{image[3+v]}});
         high = high | ({pick_high[1], pick_high != 2'd0} & {2{image[v]}});
       end
