# ============================================================================
# revb4l_lanes.patch : four solver lanes for the derivative
# ============================================================================

diff -ruN a/rtl/nlsolver_pkg.sv b/rtl/nlsolver_pkg.sv
--- a/rtl/nlsolver_pkg.sv
+++ b/rtl/nlsolver_pkg.sv
@@ -4,7 +4,7 @@
 package nlsolver_pkg;
 
   // Sizing
-  localparam int LANES    = 3;
+  localparam int LANES    = 4;
   localparam int ELEMENTS = 3;
   localparam int SLOTS    = 4;
 
