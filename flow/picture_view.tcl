gui::clear_highlights -1
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# units in colour
set group 0
foreach pattern {*lane*0*u_lane.* *lane*1*u_lane.* u_scalar.* u_reduce.* u_ingress.* u_egress.* u_sequencer.* u_checker.*} {
  select -type Inst -name $pattern -highlight $group
  incr group
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
