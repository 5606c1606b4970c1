source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
set check $::env(CHECK)

set libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $io_lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${sram_sp}_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_tp}_typ_1p20V_25C.lib]

# corners, pad fillers and bond pads have no Liberty view
proc physical {master} {
  foreach pattern {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# runs a read and returns its messages, so that a warning can fail the view
proc read_view {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    append messages "$error\n"
  }
  return $messages
}

proc result {view passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $view: $text"
}

proc first_lines {text} {
  join [lrange [split [string trim $text] \n] 0 2] " | "
}

# black boxes other than the physical cells, and any other message
proc netlist_faults {messages allowed} {
  set faults {}
  foreach line [split [string trim $messages] \n] {
    if {[regexp {^Warning 198: .* module (\S+) not found\. Creating black box} $line -> module] && [physical $module]} {
      continue
    }
    if {![regexp $allowed $line]} {
      lappend faults $line
    }
  }
  return $faults
}

proc read_kit {corner} {
  foreach lib $::libs([lindex [split $corner _] 0]) {
    read_liberty $lib
  }
}

switch $check {
  timing {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    read_kit $corner

    # netlist
    set netlist $design.v
    set messages [read_view read_verilog $views_dir/$netlist]
    append messages [read_view link_design $design]
    set faults [netlist_faults $messages {^$}]
    set linked [expr {[llength $faults] == 0 && [llength [get_cells -quiet *]] > 0}]
    result $netlist $linked "[llength [get_cells -quiet *]] instances at $corner[expr {$linked ? "" : ", [first_lines [join $faults \n]]"}]"

    # parasitics
    # Nets without a wire are left out of the extraction: outputs that
    # drive nothing, and the nets between a port, its bond pad and its pad.
    set spef ${design}_$corner.spef
    if {$linked} {
      set messages [read_view read_spef $views_dir/$spef]
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set annotation [sta::redirect_string_end]
      set unannotated -1
      set partial -1
      regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
      regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
      set wired {}
      foreach name [lrange [split [string trim $annotation] \n] 1 end] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} {
          continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
          set net [get_nets -quiet $name]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {[get_property $load lib_pin_name] ne "pad"} {
            lappend wired $name
            break
          }
        }
      }
      set annotated [expr {[string trim $messages] eq "" && $unannotated >= 0 && $partial == 0 && [llength $wired] == 0}]
      if {[string trim $messages] ne ""} {
        result $spef 0 [first_lines $messages]
      } else {
        result $spef $annotated "read on $netlist, $unannotated drivers without a wire, $partial partly annotated, [llength $wired] loaded drivers unannotated [lrange $wired 0 2]"
      }
    } else {
      set annotated 0
      result $spef 0 "not read, since $netlist did not link"
    }

    # constraints
    set sdc ${design}_$mode.sdc
    if {$annotated} {
      set messages [read_view read_sdc $views_dir/$sdc]
      set setup [sta::worst_slack_cmd max]
      set hold [sta::worst_slack_cmd min]
      # the timer gives 1e30 s where nothing is constrained
      set timed [expr {$setup < 1.0 && $hold < 1.0}]
      if {[string trim $messages] ne ""} {
        result $sdc 0 [first_lines $messages]
      } elseif {!$timed} {
        result $sdc 0 "no constrained path at $corner"
      } else {
        result $sdc 1 [format "read at %s with %s, setup %+.3f ns, hold %+.3f ns" $corner $spef [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
      }
      report_checks -path_delay max -digits 3
      report_checks -path_delay min -digits 3
    } else {
      result $sdc 0 "not read, since $spef did not read"
    }
  }

  supplies {
    read_kit slow_1p08V_125C

    # The kit's Liberty has no supply pins for the standard cells and SRAMs,
    # so the timer reports each supply connection of those and leaves it out.
    set netlist ${design}_pg.v
    set messages [read_view read_verilog $views_dir/$netlist]
    append messages [read_view link_design $design]
    set supplies {}
    foreach {line instance port} [regexp -all -inline -line {^Warning 201: .* instance \\?(\S+)\s+port (\S+) not found\.$} $messages] {
      if {[regexp {^(VDD|VSS|VDDARRAY)!?$} $port]} {
        dict lappend supplies $instance $port
      }
    }
    set faults [netlist_faults $messages {^Warning 201: .* port (VDD|VSS|VDDARRAY)!? not found\.$}]

    # every cell without supply pins in its Liberty is joined to both rails
    set unpowered {}
    foreach instance [get_cells -quiet *] {
      set name [get_full_name $instance]
      set master [get_property $instance ref_name]
      if {[string match sg13g2_IOPad* $master] || [physical $master]} {
        continue
      }
      set ports [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}]
      if {[lsearch -regexp $ports {^VDD}] < 0 || [lsearch -regexp $ports {^VSS}] < 0} {
        lappend unpowered $name
      }
    }
    set passed [expr {[llength $faults] == 0 && [llength $unpowered] == 0 && [dict size $supplies] > 0}]
    result $netlist $passed "[llength [get_cells -quiet *]] instances, [dict size $supplies] with supply pins that the Liberty leaves out, [llength $unpowered] without both rails [lrange $unpowered 0 2][expr {[llength $faults] ? ", [first_lines [join $faults \n]]" : ""}]"
  }

  liberty {
    foreach mode $::env(MODEL_MODES) {
      foreach corner $::env(VIEW_CORNERS) {
        set model ${design}_${mode}_$corner
        set messages [read_view read_liberty $views_dir/$model.lib]
        set cell [get_lib_cells -quiet $model/$design]
        if {[string trim $messages] ne ""} {
          result $model.lib 0 [first_lines $messages]
          continue
        }
        if {$cell eq ""} {
          result $model.lib 0 "no cell $design"
          continue
        }

        # arcs by role
        set roles {}
        foreach arcs [$cell timing_arc_sets] {
          dict incr roles [$arcs role]
        }
        set pins [get_lib_pins -quiet $model/$design/*]
        set clocks {}
        foreach pin $pins {
          if {[get_property $pin is_clock]} {
            lappend clocks [get_property $pin name]
          }
        }
        set passed [expr {[llength $clocks] > 0}]
        foreach role {setup hold {Reg Clk to Q} {max clock tree path}} {
          if {![dict exists $roles $role]} {
            set passed 0
          }
        }
        result $model.lib $passed "cell $design, [llength $pins] pins, clocks [join $clocks {, }], arcs [join [lmap {role count} $roles {set role "$count $role"}] {, }]"
      }
    }
  }

  default {
    error "unknown check $check"
  }
}
