diff --git a/rtl/svd_lane.sv b/rtl/svd_lane.sv
index 11a4e88..8d2c1c5 100644
--- a/rtl/svd_lane.sv
+++ b/rtl/svd_lane.sv
@@ -196,6 +196,10 @@ module svd_lane
   logic [63:0] accumulator_sigma_a;
   logic [63:0] accumulator_sigma_b;
 
+  // sigma of a mode under the n floor: 2^-4 in UQ4.12, where n = 2^-8 puts
+  // it, so that h = sigma u stays off 0 and the mode can return
+  localparam logic [15:0] SIGMA_FLOOR = 16'd256;
+
   // flags of the groups in flight
   logic written_a;
   logic written_b;
@@ -431,14 +435,14 @@ module svd_lane
     if (control.sigma_new_load_a) begin
       for (int slice = 0; slice < 4; slice++) begin
         if (control.mode == slice) begin
-          accumulator_sigma_a[16*slice +: 16] <= floor_n_a ? 16'd0 : pair_result[15:0];
+          accumulator_sigma_a[16*slice +: 16] <= floor_n_a ? SIGMA_FLOOR : pair_result[15:0];
         end
       end
     end
     if (control.sigma_new_load_b) begin
       for (int slice = 0; slice < 4; slice++) begin
         if (control.mode == slice) begin
-          accumulator_sigma_b[16*slice +: 16] <= floor_n_b ? 16'd0 : pair_result[15:0];
+          accumulator_sigma_b[16*slice +: 16] <= floor_n_b ? SIGMA_FLOOR : pair_result[15:0];
         end
       end
     end
