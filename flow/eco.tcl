source $::env(SCRIPTS_DIR)/util.tcl

set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set parasitics $::env(ECO_PARASITICS)
set extracted $::env(ECO_EXTRACTED)

# inputs
# Sign-off names the ASAP7 corners SS and FF or WC and BC, so either name
# is taken for the flow's corner.
if {![file exists $input]} {
  error "eco: missing database $input"
}
set spef_files {}
foreach corner $::env(CORNERS) {
  set names [dict get {WC {WC SS} BC {BC FF}} $corner]
  set found {}
  foreach name $names {
    if {[file exists $parasitics/$name.spef]} {
      set found $parasitics/$name.spef
      break
    }
  }
  if {$found eq ""} {
    error "eco: no parasitics for corner $corner ([join $names .spef,].spef) in $parasitics"
  }
  dict set spef_files $corner $found
}

# design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# constraints and parasitics
# The port budgets are placed against the mean clock arrival, so the tree
# must count as built before the file is read.
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
dict for {corner file} $spef_files {
  log_cmd read_spef -corner $corner $file
}

# slack per corner
proc worst_slack {corner delay} {
  set path_end [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack] 0]
  if {$path_end eq ""} {
    return INF
  }
  return [format %.1f [expr {[$path_end slack] * 1e12}]]
}

proc slack_table {} {
  set table {}
  foreach corner $::env(CORNERS) {
    dict set table $corner setup [worst_slack $corner max]
    dict set table $corner hold [worst_slack $corner min]
  }
  return $table
}

proc print_slacks {when table} {
  dict for {corner slacks} $table {
    puts "eco $::mode $corner $when: setup [dict get $slacks setup] ps, hold [dict get $slacks hold] ps"
  }
}

set before [slack_table]
print_slacks before $before

# cells as found
proc cell_state {instance} {
  return [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
}
set cells_before {}
foreach instance [$block getInsts] {
  dict set cells_before [$instance getName] [cell_state $instance]
}

# repair
# Setup is repaired by sizing alone. On a routed database the rebuffering
# moves build their trees from global routes that are not there, and stop
# with RSZ-0074 or crash. No cell is removed, so every change shows in the
# cells that remain.
log_cmd remove_fillers
log_cmd global_route -start_incremental

# The placement check also sets up the legalizer, without which
# insert_buffer stops with a floating point exception.
check_placement -verbose
log_cmd repair_design -verbose
repair_timing_helper -setup -sequence vt_swap,sizeup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing_helper -hold -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# hold leftovers
# Hold repair can leave a few endpoints short (RSZ-0064), so each gets a
# buffer of its own in front of it.
set hold_cell BUFx2_ASAP7_75t_L
set hold_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[llength [get_cells -quiet -of_objects $pin]]} {
      dict set misses [get_full_name $pin] $pin
    }
  }
  if {![dict size $misses]} {
    break
  }
  dict for {name pin} $misses {
    incr hold_count
    log_cmd insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
  }
}
puts "eco $mode: $hold_count buffers on hold leftovers"

set changed {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$instance getMaster] getName]} {
    dict set changed $name $instance
  }
}
puts "eco $mode: [dict size $changed] cells added or resized"

if {![dict size $changed]} {
  # nothing to place or route
  file mkdir [file dirname $output]
  file copy -force $input $output
  file mkdir $extracted
  dict for {corner file} $spef_files {
    if {$file ne "$extracted/$corner.spef"} {
      file copy -force $file $extracted/$corner.spef
    }
  }
  print_slacks after $before
  exit
}

# placement
# Unchanged cells are locked, so only the new and resized ones move. Where
# they find no room that way, the placement is legalized again with every
# cell free.
set locked {}
foreach instance [$block getInsts] {
  if {![dict exists $changed [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
source $::env(PLATFORM_DIR)/openRoad/padding.tcl
set placed [expr {![catch {log_cmd detailed_placement}]}]
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
if {!$placed} {
  puts "eco $mode: no room with unchanged cells locked, placing with all free"
  log_cmd detailed_placement
}
check_placement -verbose

# nets to reroute
set moved {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $instance]} {
    lappend moved $instance
  }
}
set nets {}
foreach instance $moved {
  foreach pin [$instance getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $mode: [llength $moved] cells changed or moved, [dict size $nets] nets to reroute"

# routing
log_cmd global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend route_args -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 1

# The router can stop on a pin without access point (DRT-1231) on a net
# that was never touched. The wires of every net that the message names are
# then destroyed too, and the route is run again.
proc named_nets {message} {
  set found {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set word [string trimright $word .]
    set net [$::block findNet $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set pin [$::block findITerm $word]
      if {$pin ne "NULL"} {
        set net [$pin getNet]
      }
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

for {set attempt 1} {1} {incr attempt} {
  set route_log {}
  if {![catch {tee -variable route_log [list log_cmd detailed_route {*}$route_args]} message]} {
    break
  }
  set named [named_nets [join [lsearch -all -inline [split $route_log \n] *DRT-1231*] \n]]
  if {$attempt == 3 || $message ne "DRT-1231" || ![dict size $named]} {
    error $message
  }
  puts "eco $mode: rerouting [join [dict keys $named]] after DRT-1231"
  dict for {name net} $named {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {![design_is_routed]} {
  error "eco: $mode round left unrouted nets"
}

# fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
file mkdir [file dirname $output]
log_cmd write_db $output

# slack as routed
# Extraction drops the router's patches, so it follows the database write.
source $::env(FLOW_DIR)/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $extracted
log_cmd write_spef $extracted/extracted.spef
foreach corner $::env(CORNERS) {
  file copy -force $extracted/extracted.spef $extracted/$corner.spef
  log_cmd read_spef -corner $corner $extracted/$corner.spef
}
file delete $extracted/extracted.spef
print_slacks after [slack_table]
