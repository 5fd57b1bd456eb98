Revision B: the second stepping holds every clock to 10 ps of hold uncertainty and the data nets
to 100 ps of transition. Clock transition (60 ps) and setup uncertainty (30 ps) stay.

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -7,7 +7,7 @@
 create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]
 create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
 set_clock_uncertainty -setup 30 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 set_max_transition -clock_path 60 [all_clocks]
 
 # mode
@@ -17,7 +17,7 @@
 set_case_analysis 0 [get_ports test_mode]
 
 # electrical
-set_max_transition 150 [current_design]
+set_max_transition 100 [current_design]
 # the C5 color copies (u_xbar.g_column*.column_color*) drive long wires to their column's lane
 # selectors and are built to 100 ps, the second stepping's limit, so that its ECO leaves them alone.
 # a transition limit cannot name single nets here, so the routing stage sizes those flops to it.
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -2,7 +2,7 @@
 create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
 create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
 set_clock_uncertainty -setup 30 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 set_max_transition -clock_path 60 [all_clocks]
 
 # mode
@@ -12,7 +12,7 @@
 set_case_analysis 1 [get_ports test_mode]
 
 # electrical
-set_max_transition 150 [current_design]
+set_max_transition 100 [current_design]
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
 set_load 4 [all_outputs]
 
