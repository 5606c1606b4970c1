source flow/settings.tcl

set database $build_dir/4_cts.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]

# the revision 2 database keeps its start cells do-not-touch, which forbids
# the edits of the fault
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# delay cells on the way to the macro inputs taken out again, their loads
# moved back to the cell's input net
set removed 0
set pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $sram_sp $sram_tp]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set touched 0
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] && \
          ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      if {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
        foreach load [$net getITerms] {
          if {[$load getInst] ne $driver} {
            $load disconnect
            $load connect $upstream
          }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set touched 1
      }
      set net $upstream
    }
    incr pins $touched
  }
}
puts "$removed delay cells taken out ahead of $pins macro inputs"

file mkdir $build_dir/tests
write_db $build_dir/tests/sram_hold_faults.odb
