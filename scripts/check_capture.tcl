source flow/settings.tcl

set database $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
load_views
read_db $database
set block [ord::get_db_block]

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $sram_sp $sram_tp]} {
    lappend macros [$inst getName]
  }
}
puts "database $database, [llength $macros] macros, [dict size $registers] registers"
if {![llength $macros]} {
  puts "FAIL capture_registers: no $sram_sp or $sram_tp instance in $database"
  exit 1
}

# walk each read data bit to its registers
set kinds {}
set captured 0
set unread 0
set failed_macros 0
foreach macro [lsort $macros] {
  set inst [$block findInst $macro]
  set master [$inst getMaster]
  set bits {}
  foreach mterm [$master getMTerms] {
    if {[regexp {^(.*)DOUT\[(\d+)\]$} [$mterm getName] -> port bit]} {
      lappend bits [list $port $bit [$mterm getName]]
    }
  }
  set bits [lsort -index 0 [lsort -integer -index 1 $bits]]
  if {![llength $bits]} {
    puts "FAIL $macro: [$master getName] has no DOUT pin"
    incr failed_macros
    continue
  }

  # a port with both read enables tied low never reads, and its DOUT must be
  # left open (port A of the two-port macro)
  set reading {}
  foreach port [lsort -unique [lmap entry $bits {lindex $entry 0}]] {
    set enables 0
    set held 0
    foreach enable [list ${port}REN ${port}BIST_REN] {
      if {[$master findMTerm $enable] ne "NULL"} {
        incr enables
        if {[sta::pin_sim_logic_value [get_pins $macro/$enable]] eq "0"} {
          incr held
        }
      }
    }
    dict set reading $port [expr {$enables == 0 || $held < $enables}]
  }

  set faults {}
  set good 0
  set open 0
  set read_bits 0
  set depth_max 0
  foreach entry $bits {
    lassign $entry port bit pin
    set net [[$inst findITerm $pin] getNet]
    if {![dict get $reading $port]} {
      if {$net eq "NULL"} {
        incr open
      } else {
        lappend faults "$pin: drives [$net getName] although ${port}REN and ${port}BIST_REN are tied low"
      }
      continue
    }
    incr read_bits
    if {$net eq "NULL"} {
      lappend faults "$pin: unconnected"
      continue
    }

    set todo [list [list $net 0]]
    set seen [list $net]
    set reached {}
    set others {}
    while {[llength $todo]} {
      set todo [lassign $todo current]
      lassign $current net depth
      foreach bterm [$net getBTerms] {
        lappend others "port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        set load_pin [[$iterm getMTerm] getName]
        if {![dict exists $kinds $load_master]} {
          set cell [lindex [get_lib_cells -quiet */$load_master] 0]
          if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} {
            dict set kinds $load_master antenna
          } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
            dict set kinds $load_master buffer
          } else {
            dict set kinds $load_master cell
          }
        }
        set kind [dict get $kinds $load_master]
        if {$kind eq "antenna"} {
          continue
        }
        if {[dict exists $registers [$load getName]]} {
          if {$load_pin eq "D"} {
            lappend reached [$load getName]
          } else {
            lappend others "$load_pin of register [$load getName]"
          }
        } elseif {$kind eq "buffer"} {
          set depth_max [expr {max($depth_max, $depth + 1)}]
          foreach output [$load getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && $next ni $seen} {
              lappend seen $next
              lappend todo [list $next [expr {$depth + 1}]]
            }
          }
        } else {
          lappend others "$load_master [$load getName]/$load_pin"
        }
      }
    }

    if {[llength $others]} {
      lappend faults "$pin: reaches [join $others {, }]"
    } elseif {![llength $reached]} {
      lappend faults "$pin: reaches no register"
    } elseif {[llength $reached] > 1} {
      lappend faults "$pin: reaches [llength $reached] registers, [join $reached {, }]"
    } else {
      incr good
    }
  }

  # one line a macro
  set detail "$good of $read_bits read bits each to the D pin of one register, buffer depth $depth_max"
  if {$open} {
    append detail ", $open bits of a port that never reads left open"
  }
  if {[llength $faults]} {
    puts "FAIL $macro: $detail, [llength $faults] faulty"
    foreach fault $faults {
      puts "  $fault"
    }
    incr failed_macros
  } else {
    puts "PASS $macro: $detail"
  }
  incr captured $good
  incr unread $open
}

set summary "$captured bits of [llength $macros] macros captured by one register each through buffers only, $unread bits of ports that never read left open"
if {$failed_macros || !$captured} {
  puts "FAIL capture_registers: $failed_macros of [llength $macros] macros faulty, $summary"
  exit 1
}
puts "PASS capture_registers: $summary"
