# Last repairs on the top's global routes, a stage of its own between the global
# route stage and the detailed route. Environment: as open_corners.tcl, plus
# OUTPUT (.odb), REPORT and the GRT_*_MARGIN figures of the global route stage.
#
# Run w3 left three things that only a change of cells mends, and each change
# costs a whole detailed route on this flow, so they are made here, ahead of it:
# - The tiles' tile-index pins (cfg_tile) hung on the one TIEHI and the one TIELO
#   that synthesis makes for the whole top (hilomap -singleton): 24 pins under
#   the tile views' 150 ps input slew limit read up to 4.17 ns at sign-off.
#   Each tile gets a tie cell of its own for each value, beside its pins.
# - The global route stage repairs hold and then setup once more on the hold
#   cells' routes; that last setup repair (resizes and faster flavours) took
#   hold at FF from -3.7 to -31.3 ps. Here setup is repaired first and hold last.
# - Four FIFO read enables were left short of hold because the one delay cell
#   on offer (HB3xp67) costs more setup at SS than they have; smaller delay
#   cells are now tried in turn (endpoint_hold.tcl, ECO_DELAY_CELLS).

source [file dirname [info script]]/../common/open_corners.tcl
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tie cells for each tile
# Every input pin of a tile whose net a tie cell drives is moved to a new tie
# cell of the same master, one per tile and value, placed at the middle of
# those pins; the placer then puts it on a free site nearby.
proc split_tile_ties {block} {
  set microns [$block getDbUnitsPerMicron]
  set made 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "tsc_tile"} continue
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [net_driver $net]
      if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
      dict lappend groups [[$driver getInst] getName] $iterm
    }
    dict for {tie iterms} $groups {
      set old [$block findInst $tie]
      set master [$old getMaster]
      set name "tie_[$inst getName]_[string range [$master getName] 0 4]"
      set cell [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal]} {
          $output connect $net
        }
      }
      set x 0
      set y 0
      foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
      $cell setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
      $cell setPlacementStatus PLACED
      incr made
    }
  }
  puts "tile tie cells: $made made, $moved tile pins moved to them"
  if {!$made} {
    error "no tile pin hangs on a tie cell: the tie split found nothing to do"
  }

  # Old tie cells left without loads
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "removed [$inst getName] ([[$inst getMaster] getName]), which no load is left on"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

split_tile_ties $block
global_connect
detailed_placement
check_placement -verbose

# Route
# Every net is routed again, with the global route stage's settings. An
# incremental route on the routes read back from the database left the timing
# repair after it without parasitics (EST-0104).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.05
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/5_1_fix_congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
constrain_to_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Electrical and setup repair
# The new routes differ from the global route stage's own, which it repaired
# incrementally (on run w3's database: setup +27.7 ps there, -55.9 ps on a new
# route). Buffers are kept, so that the hold cells stay.
set enable [get_ports scan_en]
unset_case_analysis $enable
repair_design -slew_margin $::env(GRT_ELECTRICAL_MARGIN) -cap_margin $::env(GRT_ELECTRICAL_MARGIN)
set_case_analysis 0 $enable
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal

# Hold, after the last setup repair
# The hold repair reads every net that it does not change from the global
# routes, written out and read back, and estimates the nets that it changes
# from their placement. On the routes' own parasitics each of its passes
# legalised the whole top and routed it again incrementally, and 299
# endpoints had not been repaired after two hours (run w4).
set routes_spef $build_dir/5_1_fix_routes.spef
estimate_parasitics -global_routing -spef_file $routes_spef
set written [lsort [glob -nocomplain [file rootname $routes_spef]*.spef]]
if {![llength $written]} {
  error "the global routes' parasitics were not written to $routes_spef"
}
puts "global routes' parasitics: $written"
estimate_parasitics -placement
foreach corner {slow fast} {
  set file [lsearch -inline $written *$corner*]
  read_spef -corner $corner [expr {$file eq "" ? [lindex $written 0] : $file}]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The incremental route is opened ahead of the repair, so that the router
# learns of each net that the repair makes: opened after it, the placer's
# first move stopped in the router (signal 11 in addDirtyNet, run w4).
global_route -start_incremental
set hold_margin $::env(GRT_HOLD_MARGIN)
repair_hold $hold_margin
source [file dirname [info script]]/../common/endpoint_hold.tcl
puts "delay cells ahead of macro pins: [repair_endpoint_hold $block $hold_margin 8]"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_fix_congestion_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_antennas -report_file $build_dir/reports/5_1_fix_antennas.rpt
global_connect
estimate_parasitics -global_routing
write_db $::env(OUTPUT)

set parasitics "global route estimate"
source [file dirname [info script]]/../common/stage_report.tcl
