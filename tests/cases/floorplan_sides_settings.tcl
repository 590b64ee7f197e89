# the flow's settings with a macro that the layout lacks, a macro frame one outline step wider than the core, halos tall
# enough to reach the upper west pins, and aprons that do not fit
source flow/settings.tcl
lappend macro_faces u_pyramid.u_line4 east
set macro_frame_width [expr {$macro_frame_width + $outline_grid}]
set macro_halo_y 3.0
set slot_map_file tests/cases/floorplan_aprons_wrong.txt
