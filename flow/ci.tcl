source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CI_DB)] ? $::env(CI_DB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc verdict {item problems} {
  global failures
  if {[llength $problems]} {
    puts "FAIL $item: [llength $problems] problems"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    lappend failures $item
  } else {
    puts "PASS $item"
  }
}

# constraints
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set unmatched {}
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched? no|no match)} $line]} {
    lappend unmatched $line
  }
}
verdict "constraints match the design" $unmatched

# endpoints
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set unconstrained {}
set section ""
foreach line [split $messages "\n"] {
  if {[regexp -nocase {unconstrained endpoint|unclocked register|no clock|multiple clocks|combinational loop} $line]} {
    set section $line
    lappend unconstrained $line
  } elseif {$section ne "" && [string trim $line] ne ""} {
    lappend unconstrained "  [string trim $line]"
  }
}
verdict "every endpoint constrained" $unconstrained

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      lappend illegal "$name is off the manufacturing grid"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
if {![llength $macros]} {
  lappend illegal "no macros found"
}
verdict "macros legal ([llength $macros])" $illegal

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
# Cells are not on their rows before legalization, so the grid is checked
# with the fixed instances only.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend unconnected "$net_name: $message"
  }
}
verdict "supplies connected" $unconnected

if {[llength $failures]} {
  utl::error FLW 960 "CI checks failed: [join $failures {, }]"
}
puts "CI checks passed on $database"
