# Power grid: rails on M1 and M2, M5 straps that also take the macros' M4 supply pins, minimum-width M6
# and M7 straps in groups of three between two reserved tracks, and a dense mesh on M8 and M9 that
# carries the block's supply pins. The grid builder draws the rails, M5, M8, M9 and the macro grid here.
# post_pdn.tcl draws the M6 and M7 straps and their V5, V6 and V7 cuts, because the grid builder has no
# via from a 0.032 um strap and cannot draw the staggered cut patterns. Until those straps join M5 to M8,
# the grid builder warns that each net is cut off in two parts (PSM-9098); post_pdn.tcl checks the joined
# grid.

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Settings of the grid, in um. The flow sources post_pdn.tcl inside a procedure, so the settings that it
# reads are global.
# M5 straps: VDD and VSS alternate at half the pitch. At 1.35 um the straps and their via stacks down to
# the rails took a third of M5 and much of M3 and M4, and release 2.0's block overflowed global routing by
# 1,382 tracks. At 2.7 um it overflowed by 51, and the sign-off drop over the workload is 1.37 % of the
# 3 % limit, against 1.04 % on release 1.1's grid (run layout-12).
set ::rxc_pdn(m5_width) 0.216
set ::rxc_pdn(m5_pitch) 2.7
set ::rxc_pdn(m5_offset) 0.3
# M6 and M7 straps: a group fills the three free tracks between two reserved tracks with three straps of
# the layer's minimum width. A VDD group and a VSS group alternate at half the group pitch, which must be
# a whole number of reserved-track periods. The lowest M6 group and the leftmost M7 group are VSS, as in
# the grid of release 1.0.
set ::rxc_pdn(group_pitch) 5.12
set ::rxc_pdn(group_nets) {VSS VDD}
# M8 and M9 mesh
set ::rxc_pdn(mesh_width) 1.6
set ::rxc_pdn(mesh_pitch) 6.0
set ::rxc_pdn(mesh_offset) 1.0

set m5_spacing [format %.4f [expr { $::rxc_pdn(m5_pitch) / 2 - $::rxc_pdn(m5_width) }]]
set mesh_spacing [format %.4f [expr { $::rxc_pdn(mesh_pitch) / 2 - $::rxc_pdn(mesh_width) }]]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::rxc_pdn(m5_width) -spacing $m5_spacing -pitch $::rxc_pdn(m5_pitch) \
  -offset $::rxc_pdn(m5_offset)
# The static drop of the first routed block (30 %) came from current running along thin M6 and M7 straps
# to M8 straps 21.6 um apart, so the mesh is dense: M8 and M9 carry no signal.
add_pdn_stripe -grid core -layer M8 -width $::rxc_pdn(mesh_width) -spacing $mesh_spacing -pitch $::rxc_pdn(mesh_pitch) \
  -offset $::rxc_pdn(mesh_offset)
add_pdn_stripe -grid core -layer M9 -width $::rxc_pdn(mesh_width) -spacing $mesh_spacing -pitch $::rxc_pdn(mesh_pitch) \
  -offset $::rxc_pdn(mesh_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Default M8 to M9 arrays break the kit's via spacing, so the cut pitch is set.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid: the M5 straps take the macros' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
