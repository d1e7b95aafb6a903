source [file join [file dirname [info script]] settings.tcl]

read_physical_views
read_db $build_dir/1_floorplan.odb

# supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# core grid: rails, M5 to M9 straps with the block pins on M9
# The block is fed at its M9 straps. With M9 every 27 um and M8 every 13.5 um, a macro's
# current ran up to 13 um along one M8 strap to reach M9, 22 of the 34.5 mV of drop at the
# worst macro in the fourth sign-off run; M8 every 6.75 um and M9 every 13.5 um share it out.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run horizontally, so M7 straps join them. Default via arrays from M6
# up break the cut spacing rules of the kit, so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macro grid: M5 straps across the macros' M4 supply stripes, and dense M6 and M7 above
# The grid has no halo, because the halos of two abutted macros would overlap and cut
# the straps next to their common edge, and core straps may then run beside the block.
# Each macro's current reaches the M8 straps through M6 and M7 straps over the block, since
# the core's M6 straps (5.4 um apart) and M7 straps (13.5 um apart) left 36 mV of drop between
# the macro pins and the cells beside them at sign-off's macro power.
define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary
foreach {layer strap} [list M5 $macro_strap_m5 M6 $macro_strap_m6 M7 $macro_strap_m7] {
  add_pdn_stripe -grid macros -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
