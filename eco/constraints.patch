--- a/constraints/hsw_slice/common.tcl
+++ b/constraints/hsw_slice/common.tcl
@@ -10,8 +10,8 @@
 # The south edge and the scan ports run up to about 1 mm of the top's wire past the slices
 # below. For setup, their inputs are driven into a load that gives the slew that the top
 # delivers (1.08 ns at most in run r18) with a quarter added, and hold keeps the bare driver.
-# Their outputs carry the wire (338 fF at most in r18) with a quarter added, so the port buffers
-# are sized for it here. The demodulator and framer ports meet the top's side columns within a
+# Their outputs carry the top's heaviest wire and pins (491 fF in r20) with 12% added, so the
+# port buffers are sized for it here. The demodulator and framer ports meet the top's side columns within a
 # few microns, and their inputs get 0.26 ns of slew. The test controls and the reset keep the
 # bare driver: no mode times a path from them against a budget, and the top's buffer trees
 # bring them in at 0.56 ns at most.
@@ -20,7 +20,7 @@
 set_load -max 0.85 $long_inputs
 set_load -max 0.15 $west_inputs
 set_load 0.02 [all_outputs]
-set_load 0.42 [concat $south_outputs $scan_outputs]
+set_load 0.55 [concat $south_outputs $scan_outputs]
 
 # On-chip variation
 set_timing_derate -early -cell_delay 0.95
