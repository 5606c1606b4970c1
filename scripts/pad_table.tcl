if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/pad_table.tcl OUTPUT"
  exit 1
}
set out_file [file normalize [lindex $argv 0]]
cd [file dirname [file dirname [file normalize [info script]]]]
source flow/pads.tcl

# ports and pad cells of the top module
set file [open rtl/rnc_chip.sv]
set top [read $file]
close $file
set ports {}
foreach {- dir range name} [regexp -all -inline -line {^\s*(input|output)\s+wire\s+(\[\d+:\d+\])?\s*(\w+)} $top] {
  if {$range eq ""} {
    dict set ports $name $dir
  } else {
    regexp {(\d+):(\d+)} $range - msb lsb
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict set ports $name\[$bit\] $dir
    }
  }
}
set pad_cells {}
foreach {- cell inst} [regexp -all -inline {(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(} $top] {
  dict set pad_cells $inst $cell
}

# what a pad cell is, from its name in the kit's I/O library
proc pad_kind {cell} {
  switch -regexp -matchvar match -- $cell {
    {IOPadIn$} {return {in {3.3 V input} {IOVDD, VDD}}}
    {IOPadOut(\d+)mA$} {return [list out "3.3 V output, [lindex $match 1] mA" {IOVDD, VDD}]}
    {IOPadIOVdd$} {return {supply {I/O supply} IOVDD}}
    {IOPadIOVss$} {return {supply {I/O ground} IOVSS}}
    {IOPadVdd$} {return {supply {core supply} VDD}}
    {IOPadVss$} {return {supply {core ground} VSS}}
    {IOPadAnalog$} {return {none {analog pad, open} none}}
  }
  error "pad cell $cell is not known to the pad table"
}

# port budgets by mode, read from the mode's constraints with the netlist
# queries left empty
proc object_names {objects kind} {
  set names {}
  foreach object $objects {
    if {[string match $kind:* $object]} {
      lappend names [string range $object [string length $kind:] end]
    }
  }
  return $names
}

proc note_budget {mode port text file} {
  dict lappend ::budgets($mode) $port [list $text [file rootname [file tail $file]]]
}

proc sdc_get_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [dict keys $::ports] {
      if {[string match $pattern $port]} {
        lappend found port:$port
      }
    }
  }
  return $found
}

proc sdc_get_clocks {child patterns} {
  set found {}
  foreach pattern $patterns {
    foreach clock [$child eval {set ::sdc_clocks}] {
      if {[string match $pattern $clock]} {
        lappend found clock:$clock
      }
    }
  }
  return $found
}

proc sdc_port_delay {mode child direction args} {
  set clock ""
  set bound both
  set value ""
  set objects {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set arg [lindex $args $i]
    switch -- $arg {
      -clock {set clock [lindex $args [incr i]]}
      -max {set bound max}
      -min {set bound min}
      -add_delay {}
      default {
        if {$value eq ""} {
          set value $arg
        } else {
          set objects $arg
        }
      }
    }
  }
  foreach port [object_names $objects port] {
    set key [list $port $direction $clock]
    if {$bound in {both min}} {
      dict set ::delays($mode) $key min $value
    }
    if {$bound in {both max}} {
      dict set ::delays($mode) $key max $value
    }
    dict set ::delays($mode) $key file [$child eval {info script}]
  }
}

proc sdc_max_delay {mode child args} {
  set value [lindex $args 0]
  set objects {}
  for {set i 1} {$i < [llength $args]} {incr i} {
    if {[lindex $args $i] in {-from -to}} {
      lappend objects {*}[lindex $args [incr i]]
    }
  }
  foreach port [object_names $objects port] {
    note_budget $mode $port "max delay [format %g $value] ns" [$child eval {info script}]
  }
}

proc sdc_create_clock {mode child args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  $child eval [list lappend ::sdc_clocks $name]
  foreach port [object_names [lindex $args end] port] {
    note_budget $mode $port "clock, [format %g $period] ns" [$child eval {info script}]
  }
}

proc sdc_case_analysis {mode child value objects} {
  foreach port [object_names $objects port] {
    note_budget $mode $port "static mode pin" [$child eval {info script}]
  }
}

proc left_out {file message} {
  dict set ::left_out $file $message
}
set left_out {}

proc read_mode {mode} {
  set ::budgets($mode) {}
  set ::delays($mode) {}
  set child [interp create]
  $child eval {set ::sdc_clocks {}}
  foreach command {set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell set_load
    set_false_path get_lib_cells get_pins get_cells all_registers get_fanout get_fanin get_property} {
    $child eval [list proc $command args {return ""}]
  }
  $child alias get_ports sdc_get_ports
  $child alias get_clocks sdc_get_clocks $child
  $child alias all_clocks sdc_get_clocks $child *
  $child alias all_inputs sdc_get_ports [dict keys [dict filter $::ports value input]]
  $child alias all_outputs sdc_get_ports [dict keys [dict filter $::ports value output]]
  $child alias set_input_delay sdc_port_delay $mode $child input
  $child alias set_output_delay sdc_port_delay $mode $child output
  $child alias set_max_delay sdc_max_delay $mode $child
  $child alias create_clock sdc_create_clock $mode $child
  $child alias set_case_analysis sdc_case_analysis $mode $child

  # the crossing exceptions find their registers in the netlist and stop
  # without one. They set no port budget, so a shared file that stops is
  # left out and named.
  $child alias left_out left_out
  $child eval {
    rename source tcl_source
    proc source {path} {
      if {[catch {uplevel #0 [list tcl_source $path]} message]} {
        left_out [file tail $path] $message
      }
    }
  }
  $child eval [list tcl_source constraints/rnc_chip_$mode.sdc]
  interp delete $child

  # an input delay of 0 to 0 ns only gives the timer a clock to start from
  dict for {key bounds} $::delays($mode) {
    lassign $key port direction clock
    set min [format %g [dict get $bounds min]]
    set max [format %g [dict get $bounds max]]
    if {$direction eq "input" && $min == 0 && $max == 0} {
      continue
    }
    note_budget $mode $port "$direction delay $min to $max ns, $clock rising" [dict get $bounds file]
  }
}

proc budget_text {mode port} {
  if {![dict exists $::budgets($mode) $port]} {
    return ""
  }
  return [join [lsort -unique [lmap item [dict get $::budgets($mode) $port] {lindex $item 0}]] "; "]
}

proc budget_class {mode port} {
  set classes {
    rnc_chip_clocks clock rnc_chip_tdm TDM rnc_chip_spi SPI rnc_chip_status status rnc_chip_reset reset
    rnc_chip_scan test rnc_chip_test_io test
  }
  if {![dict exists $::budgets($mode) $port]} {
    return ""
  }
  set file [lindex [dict get $::budgets($mode) $port] 0 1]
  if {[dict exists $classes $file]} {
    return [dict get $classes $file]
  }
  return mode
}

foreach mode {func bist capture shift} {
  read_mode $mode
}
dict for {file message} $left_out {
  puts stderr "$file left out, since it needs the netlist: $message"
}

# one column serves func and bist, another capture and shift
foreach {first second} {func bist capture shift} {
  foreach port [dict keys $ports] {
    if {[budget_text $first $port] ne [budget_text $second $port]} {
      error "$port has different budgets in $first and $second"
    }
  }
}

# table
set rows {}
foreach {lead name} $pad_leads {
  set side ""
  dict for {candidate range} $pad_sides {
    lassign $range low high
    if {$lead >= $low && $lead <= $high} {
      set side $candidate
    }
  }
  set inst [pad_instance $lead $name]
  if {![dict exists $pad_cells $inst]} {
    error "lead $lead ($name): no pad $inst in the top module"
  }
  set cell [dict get $pad_cells $inst]
  lassign [pad_kind $cell] dir type supply
  # the floorplan gives every lead but NC a bond pad
  set bonded [expr {$name eq "NC" ? "no" : "yes"}]
  set class ""
  set func ""
  set test ""
  if {$dir in {in out}} {
    if {![dict exists $ports $name]} {
      error "lead $lead ($name): no such port in the top module"
    }
    if {[string index [dict get $ports $name] 0] ne [string index $dir 0]} {
      error "lead $lead ($name): port direction [dict get $ports $name] against pad cell $cell"
    }
    set class [budget_class func $name]
    if {$class eq ""} {
      set class [budget_class shift $name]
    }
    set func [budget_text func $name]
    set test [budget_text shift $name]
    foreach column {func test} {
      if {[set $column] eq ""} {
        set $column "not used"
      }
    }
  }
  set shown [expr {$dir in {in out} ? "``$name``" : $name}]
  lappend rows [list $lead $side $shown $cell $dir $type $supply $bonded $class $func $test]
}

set header {lead side name {pad cell} dir type supply bonded budget {func and bist} {capture and shift}}
set text ".. generated by scripts/pad_table.tcl from flow/pads.tcl, rtl/rnc_chip.sv and the mode constraints, not edited by hand\n\n"
append text ".. list-table:: Leads\n"
append text "   :header-rows: 1\n"
append text "   :widths: 4 6 11 15 5 12 8 6 6 14 13\n\n"
foreach row [linsert $rows 0 $header] {
  set first 1
  foreach cell $row {
    set mark [expr {$first ? "*" : " "}]
    if {$cell eq ""} {
      append text "   $mark -\n"
    } else {
      append text "   $mark - $cell\n"
    }
    set first 0
  }
}

set file [open $out_file.new w]
puts -nonewline $file $text
close $file
file rename -force $out_file.new $out_file
