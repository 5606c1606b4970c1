source flow/settings.tcl
source flow/corner_spef.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# one mode at one corner a session, as for the clock report
set mode $::env(MODE)
set corners $::env(CORNER)

load_views
read_db $::env(CHECK_DB)
set ::env(FLOW_SDC) constraints/rnc_chip_$mode.sdc
set ::clock_tree_built 1
read_constraints
layer_rc
if {[info exists ::env(SPEF)]} {
  read_corner_spef $::env(SPEF) $corners
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# every input of every macro except its clocks (A_CLK, B_CLK and their BIST
# twins). A pin that the tie cells or the mode's case analysis hold constant
# never switches, so it needs no hold check and is listed apart.
set macros {}
set timed {}
set constant {}
set unchecked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $sram_sp $sram_tp]} {
    continue
  }
  lappend macros [$inst getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      lappend unchecked [list $name unconnected]
      continue
    }
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins $name]
    if {[llength [get_property $pin clocks]]} {
      lappend unchecked [list $name "clock on a data pin"]
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      lappend constant [list $name $value]
    } else {
      dict set timed [get_full_name $pin] [list [$inst getName] [[$iterm getMTerm] getName] $pin]
    }
  }
}

# worst hold path to each pin
set worst {}
if {[dict size $timed]} {
  set pins [lmap entry [dict values $timed] {lindex $entry 2}]
  set paths [find_timing_paths -path_delay min -to $pins \
    -group_path_count [dict size $timed] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
}
set rows {}
dict for {name entry} $timed {
  lassign $entry macro pin
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slack start
    lappend rows [list $macro $pin $slack $start]
  } else {
    lappend unchecked [list $name "no hold path"]
  }
}
set rows [lsort -real -index 2 $rows]

# table
set label "$mode $corners"
set check_dir $build_dir/checks
file mkdir $check_dir
set report [open $check_dir/sram_hold_${mode}_$corners.rpt w]
puts $report "SRAM input hold, $label, [file tail $::env(CHECK_DB)], [expr {[info exists ::env(SPEF)] ? "SPEF [file tail $::env(SPEF)]" : "placement parasitics"}]"
puts $report ""
puts $report [format "%-44s %-18s %9s  %s" macro pin "slack ns" "worst start point"]
foreach row $rows {
  lassign $row macro pin slack start
  puts $report [format "%-44s %-18s %+9.3f  %s" $macro $pin $slack $start]
}
puts $report ""
puts $report "constant inputs, no hold check needed: [llength $constant]"
foreach entry [lsort -index 0 $constant] {
  puts $report [format "  %-62s %s" {*}$entry]
}
puts $report ""
puts $report "inputs without a hold check: [llength $unchecked]"
foreach entry [lsort -index 0 $unchecked] {
  puts $report [format "  %-62s %s" {*}$entry]
}
close $report

# per macro
set negative 0
set slacks {}
foreach row $rows {
  lassign $row macro pin slack
  dict lappend slacks $macro $slack
  if {$slack < 0} {
    incr negative
  }
}
foreach macro [lsort $macros] {
  if {[dict exists $slacks $macro]} {
    puts [format "%s: %d pins, worst %+.3f ns" $macro [llength [dict get $slacks $macro]] \
      [tcl::mathfunc::min {*}[dict get $slacks $macro]]]
  } else {
    puts "$macro: no timed pins"
  }
}
puts "[llength $macros] macros, [llength $rows] timed inputs, [llength $constant] constant, [llength $unchecked] without a hold check, $negative negative"
foreach entry [lrange [lsort -index 0 $unchecked] 0 9] {
  puts "no hold check: [join $entry {, }]"
}

if {![llength $rows]} {
  puts "FAIL sram_hold $label: no SRAM input timed"
  exit 1
}
lassign [lindex $rows 0] macro pin slack
set summary [format "%d pins, worst %+.3f ns at %s/%s" [llength $rows] $slack $macro $pin]
if {$negative || [llength $unchecked]} {
  puts "FAIL sram_hold $label: $summary, $negative negative, [llength $unchecked] without a hold check"
  exit 1
}
puts "PASS sram_hold $label: $summary"
