source flow/settings.tcl

set database $build_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set out_dir $build_dir/checks
if {[info exists ::env(CHECK_DIR)]} {
  set out_dir $::env(CHECK_DIR)
}
file mkdir $out_dir
foreach lib $libs(slow) {
  read_liberty $lib
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# chains from their scan_in pads, through buffers, hold delay cells and
# lockup latches
proc next_flop {net} {
  set todo [list $net]
  set seen [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        return $iterm
      }
      set next NULL
      if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
        set next [[$inst findITerm X] getNet]
      } elseif {$master eq $::scan_lockup && $pin eq "D"} {
        set next [[$inst findITerm Q] getNet]
      }
      if {$next ne "NULL" && $next ni $seen} {
        lappend seen $next
        lappend todo $next
      }
    }
  }
  return ""
}

set chains {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set members {}
  set visited {}
  while {$net ne "NULL" && [set scd [next_flop $net]] ne ""} {
    set flop [$scd getInst]
    if {[dict exists $visited [$flop getName]]} {
      break
    }
    dict set visited [$flop getName] 1
    lappend members $scd
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $members
  lappend lengths [llength $members]
}
set length_file [open $out_dir/scan_chains.txt w]
puts $length_file $lengths
close $length_file
puts "chain lengths: $lengths"

# for the check's own test, one flop in the middle of a chain is bypassed
# after the lengths are written, so that chain comes out one flop short
if {[info exists ::env(SCAN_FAULT_CHAIN)]} {
  set members [lindex $chains $::env(SCAN_FAULT_CHAIN)]
  set middle [expr {[llength $members] / 2}]
  set skipped [lindex $members $middle]
  set target [lindex $members [expr {$middle + 1}]]
  set source [$skipped getNet]
  # the revision 2 database keeps its start cells do-not-touch
  [$target getInst] setDoNotTouch 0
  $target disconnect
  $target connect $source
  puts "fault: chain $::env(SCAN_FAULT_CHAIN) bypasses [[$skipped getInst] getName]"
}

# the stitching names some nets after their cells, which Verilog does not
# allow, so those nets take a suffix in the written netlist alone
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from cells of the same name"

# logical cells only
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/rnc_chip_scan.v
puts "netlist $out_dir/rnc_chip_scan.v, [llength $physical] physical-only masters left out"
