source flow/settings.tcl
set_thread_count $threads
package require json

set start_db $::env(START_DB)
set rev2_dir $::env(REV2_BUILD)
set tag 5_2_eco_route

load_views
read_db $start_db
set ::clock_tree_built 1
read_constraints
layer_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} {
  error "no global route in $start_db"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# start cells, with their masters and places
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "start cells: [dict size $start_cells]"

# new registers: those of the revision 2 netlist that the start lacks
set synth_file [open $rev2_dir/1_synth.v]
set synth_text [read $synth_file]
close $synth_file
set new_registers {}
foreach {match master name} [regexp -all -inline {\n\s*(sg13g2_df\w+)\s+\\(\S+)\s+\(} $synth_text] {
  if {[$block findInst $name] eq "NULL" && [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
    lappend new_registers $name
  }
}
set port_of_register {
  u_core.u_csr.div div
  u_core.u_csr.div_count[0] div_count[0]
  u_core.u_csr.div_count[1] div_count[1]
  u_core.u_csr.clamp_seen clamp_seen
  u_core.u_csr.irq_enable[7] irq_enable_7
}
set registers {}
foreach name $new_registers {
  regsub {\$_[A-Z0-9_]+_$} $name {} base
  if {![dict exists $port_of_register $base]} {
    error "the revision 2 netlist has a register that the patch does not make: $name"
  }
  dict set registers [dict get $port_of_register $base] $name
}
if {[dict size $registers] != [dict size $port_of_register]} {
  error "the revision 2 netlist lacks registers of the patch: [dict keys $registers]"
}
puts "new registers: [dict values $registers]"

# patch netlist
set json_file [open $rev2_dir/patch.json]
set patch [dict get [json::json2dict [read $json_file]] modules rev2_patch]
close $json_file

# patch ports on the start database: register outputs, and the D nets of
# the changed registers, whose D pins move to the patch outputs
set source_register {
  wr_valid u_core.u_csr.wr_valid$_DFF_PN0_
  wr_addr[0] u_core.u_csr.wr_addr[0]$_DFFE_PN0P_
  wr_addr[1] u_core.u_csr.wr_addr[1]$_DFFE_PN0P_
  wr_addr[2] u_core.u_csr.wr_addr[2]$_DFFE_PN0P_
  wr_addr[3] u_core.u_csr.wr_addr[3]$_DFFE_PN0P_
  wr_addr[4] u_core.u_csr.wr_addr[4]$_DFFE_PN0P_
  wr_addr[5] u_core.u_csr.wr_addr[5]$_DFFE_PN0P_
  wr_addr[6] u_core.u_csr.wr_addr[6]$_DFFE_PN0P_
  wr_data_7 u_core.u_csr.wr_data[7]$_DFFE_PN0P_
  rd_req u_core.rd_req$_DFF_PN0_
  rd_addr[0] u_core.rd_addr[0]$_DFFE_PN0P_
  rd_addr[1] u_core.rd_addr[1]$_DFFE_PN0P_
  rd_addr[2] u_core.rd_addr[2]$_DFFE_PN0P_
  rd_addr[3] u_core.rd_addr[3]$_DFFE_PN0P_
  rd_addr[4] u_core.rd_addr[4]$_DFFE_PN0P_
  rd_addr[5] u_core.rd_addr[5]$_DFFE_PN0P_
  rd_addr[6] u_core.rd_addr[6]$_DFFE_PN0P_
  evt_sat u_core.evt_sat$_DFF_PN0_
  evt_upd u_core.evt_upd$_DFF_PN0_
  adapt u_core.adapt$_DFFE_PN0P_
}
set changed_register {
  rd_data_0 u_core.rd_data[0]$_DFFE_PN0P_
  rd_data_7 u_core.rd_data[7]$_DFFE_PN0P_
  irq core_irq$_DFF_PN0_
  mute_n core_mute$_DFF_PN1_
  fault core_fault$_DFF_PN0_
}

# the data input of the multiplexer ahead of adapt_q that carries CTRL.ADAPT,
# found through any buffers on either side
proc through_buffers_back {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}
set adapt_q [find_inst {u_core.u_seq.adapt_q$_DFFE_PN0P_}]
set adapt_net [pin_net [find_inst {u_core.adapt$_DFFE_PN0P_}] Q]
set sample_net [through_buffers_back [pin_net $adapt_q D]]
set sample_mux [[$sample_net getFirstOutput] getInst]
if {![string match sg13g2_mux2* [[$sample_mux getMaster] getName]]} {
  error "adapt_q is not fed by a multiplexer: [$sample_mux getName] ([[$sample_mux getMaster] getName])"
}
set adapt_pins {}
foreach pin {A0 A1} {
  if {[through_buffers_back [pin_net $sample_mux $pin]] eq $adapt_net} {
    lappend adapt_pins [$sample_mux findITerm $pin]
  }
}
if {[llength $adapt_pins] != 1} {
  error "[$sample_mux getName] has [llength $adapt_pins] inputs from CTRL.ADAPT"
}
set adapt_pin [lindex $adapt_pins 0]
puts "adapt sample: [$sample_mux getName]/[[$adapt_pin getMTerm] getName]"

# edits start here, so that the incremental global route sees them
global_route -start_incremental
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# new registers as scan flops
set new_cells {}
set register_insts {}
dict for {port name} $registers {
  # flattened names keep their brackets escaped, as in the start database
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_flop_master] [string map {[ \\[ ] \\]} $name]]
  dict set register_insts $port $inst
  lappend new_cells $inst
  regsub {\$_[A-Z0-9_]+_$} $name {} q_name
  set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $q_name]]
  [$inst findITerm Q] connect $net
}

# port nets
set port_net {}
dict for {port name} $source_register {
  dict set port_net $port [pin_net [find_inst $name] Q]
}
dict for {port inst} $register_insts {
  dict set port_net $port [pin_net $inst Q]
}
set sink_pins {}
dict for {port name} $changed_register {
  set inst [find_inst $name]
  set d [$inst findITerm D]
  dict set port_net ${port}_old [$d getNet]
  touch [$d getNet]
  $d disconnect
  dict set sink_pins ${port}_next [list $d]
}
dict for {port inst} $register_insts {
  regsub {^(div_count)\[(\d)\]$} $port {\1_next[\2]} next
  if {$next eq $port} {
    set next ${port}_next
  }
  dict set sink_pins $next [list [$inst findITerm D]]
}
touch [$adapt_pin getNet]
$adapt_pin disconnect
dict set sink_pins adapt_run [list $adapt_pin]

# bits of the patch: port bits keep the start's nets, the rest are new
set bit_net {}
dict for {port info} [dict get $patch ports] {
  set bits [dict get $info bits]
  set width [llength $bits]
  for {set i 0} {$i < $width} {incr i} {
    set name [expr {$width > 1 ? "$port\[$i\]" : $port}]
    set bit [lindex $bits $i]
    if {[dict get $info direction] eq "input"} {
      if {![dict exists $port_net $name]} {
        error "patch input $name has no net"
      }
      dict set bit_net $bit [dict get $port_net $name]
    } else {
      if {![dict exists $sink_pins $name]} {
        error "patch output $name has no sink"
      }
      set net [odb::dbNet_create $block eco_rev2_[string map {[ _ ] {}} $name]]
      foreach iterm [dict get $sink_pins $name] {
        $iterm connect $net
      }
      dict set bit_net $bit $net
    }
  }
}

# patch cells
set index 0
dict for {cell info} [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $info type]]
  if {$master eq "NULL"} {
    error "no master [dict get $info type]"
  }
  set inst [odb::dbInst_create $block $master eco_rev2_cell_$index]
  incr index
  lappend new_cells $inst
  dict for {pin bits} [dict get $info connections] {
    set bit [lindex $bits 0]
    if {![string is integer $bit]} {
      error "constant $bit on $cell/$pin"
    }
    if {![dict exists $bit_net $bit]} {
      dict set bit_net $bit [odb::dbNet_create $block eco_rev2_net_$bit]
    }
    [$inst findITerm $pin] connect [dict get $bit_net $bit]
  }
}
dict for {bit net} $bit_net {
  touch $net
}

# a register that the patch reads may already drive the Liberty fanout
# limit of 8, and one more load breaks it; the repair rounds cannot buffer
# such a net, since its start loads are marked do-not-touch. A buffer then
# takes the patch loads and as many start loads as bring the register back
# to 8, those nearest the register, antenna diodes staying on the register's
# net (on the release 1.3 database: rd_req, wr_addr[0] and wr_valid, each
# with 8 loads before the patch)
set fanout_limit 8
set split 0
dict for {port name} $source_register {
  set net [pin_net [find_inst $name] Q]
  set over [expr {[input_loads $net] - $fanout_limit}]
  if {$over <= 0} {
    continue
  }
  set driver [find_inst $name]
  lassign [inst_center $driver] dx dy
  set patch_loads {}
  set start_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $new_cells $inst] >= 0} {
      lappend patch_loads $iterm
    } elseif {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      lappend start_loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
  }
  # the buffer is one more load on the register
  set take [expr {$over + 1 - [llength $patch_loads]}]
  if {$take < 0} {
    set take 0
  }
  if {$take > [llength $start_loads]} {
    error "$port: [llength $start_loads] start loads, $take needed to keep the fanout limit"
  }
  set moved_loads $patch_loads
  foreach pair [lrange [lsort -integer -index 0 $start_loads] 0 [expr {$take - 1}]] {
    lappend moved_loads [lindex $pair 1]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_rev2_fanout_$split]
  set buffered [odb::dbNet_create $block eco_rev2_fanout_net_$split]
  incr split
  lappend new_cells $buffer
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $buffered
    puts "fanout: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName] to [$buffered getName]"
  }
  touch $net
  touch $buffered
  puts "fanout: [$net getName] keeps [input_loads $net] loads, [$buffered getName] takes [input_loads $buffered]"
}
puts "fanout buffers: $split"

# place each new cell at the mean of the cells it joins, start cells fixed
# and new ones moved in turn, so that the patch gathers beside its logic
proc joined_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lappend points [inst_center $peer]
      }
    }
  }
  return $points
}
foreach inst $new_cells {
  $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set points [joined_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

# clock, reset and scan enable from the nearest net of the same kind among
# the csr registers, each kept to the fanout limit of 8
set reference_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]
      && ([string match {u_core.rd_data*} $name] || [string match {u_core.u_csr.irq_enable*} $name]
          || [string match {u_core.u_csr.status_word*} $name] || [string match {u_core.u_csr.mrdata*} $name]
          || [string match {core_irq*} $name] || [string match {core_fault*} $name])} {
    lappend reference_cells $inst
  }
}
puts "reference registers: [llength $reference_cells]"
proc nearest_net {pin inst} {
  lassign [inst_center $inst] x y
  set best NULL
  set best_distance 0
  foreach reference $::reference_cells {
    set net [pin_net $reference $pin]
    if {[input_loads $net] >= 8} {
      continue
    }
    lassign [inst_center $reference] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no $pin net with a free fanout place near [$inst getName]"
  }
  return $best
}
dict for {port inst} $register_insts {
  foreach pin {CLK RESET_B SCE} {
    set net [nearest_net $pin $inst]
    [$inst findITerm $pin] connect $net
    touch $net
    puts "[$inst getName]/$pin: [$net getName] ([input_loads $net] loads)"
  }
}

# scan: the new registers go into the chain after the reference register
# nearest to them whose scan path to its successor carries nothing else
proc scan_path {inst} {
  set net [pin_net $inst Q]
  set path {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set peer [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* [[$peer getMaster] getName]]} {
        lappend next [list $iterm scan]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$peer getMaster] getName]]} {
        lappend next [list $iterm buffer]
      }
    }
    if {[llength $next] != 1} {
      return {}
    }
    lassign [lindex $next 0] iterm kind
    lappend path $iterm
    if {$kind eq "scan"} {
      return $path
    }
    set net [pin_net [$iterm getInst] X]
    if {[input_loads $net] != 1} {
      return {}
    }
  }
}
set cx 0
set cy 0
dict for {port inst} $register_insts {
  lassign [inst_center $inst] x y
  set cx [expr {$cx + $x}]
  set cy [expr {$cy + $y}]
}
set cx [expr {$cx / [dict size $register_insts]}]
set cy [expr {$cy / [dict size $register_insts]}]
set chain_from NULL
foreach reference $reference_cells {
  if {[llength [scan_path $reference]] == 0} {
    continue
  }
  lassign [inst_center $reference] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$chain_from eq "NULL" || $distance < $chain_distance} {
    set chain_from $reference
    set chain_distance $distance
  }
}
if {$chain_from eq "NULL"} {
  error "no register to stitch the new registers after"
}
set path [scan_path $chain_from]
set first_load [lindex $path 0]
set successor [[lindex $path end] getInst]
puts "scan: after [$chain_from getName], before [$successor getName]"

# shortest order from the reference register
set order {}
set remaining [dict values $register_insts]
set at $chain_from
while {[llength $remaining]} {
  lassign [inst_center $at] x y
  set best ""
  foreach inst $remaining {
    lassign [inst_center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  set at $best
}
set previous [pin_net $chain_from Q]
touch $previous
$first_load disconnect
foreach inst $order {
  [$inst findITerm SCD] connect $previous
  set previous [pin_net $inst Q]
}
$first_load connect $previous
puts "scan order: [lmap inst $order {$inst getName}]"

global_connect

# legalize the new cells around the locked start cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "$moved start cells moved in legalization"
}
with_output_to_variable placement_check {
  check_placement -verbose
}
puts -nonewline $placement_check
if {[regexp {violation} $placement_check]} {
  error "illegal placement after the patch"
}
foreach inst $new_cells {
  lassign [inst_center $inst] x y
  puts [format "new cell %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# the start cells keep their sizes in the repair rounds that follow
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
write_db $rev2_dir/5_1_patch.odb

# only the nets whose connections changed are routed again
set file [open $rev2_dir/5_1_patch_nets.txt w]
dict for {name net} $touched {
  puts $file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $file
puts "patch: [llength $new_cells] cells, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/${tag}_congestion.rpt

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
proc route {} {
  detailed_route \
    -output_drc $::report_dir/${::tag}_drc.rpt \
    -droute_end_iter $::droute_end_iteration \
    -or_seed 1 \
    -drc_report_iter_step 5 \
    -verbose 1
}
route
for {set round 0} {$round < 3} {incr round} {
  set cells [llength [$block getInsts]]
  repair_antennas -ratio_margin $antenna_ratio_margin
  if {[llength [$block getInsts]] == $cells} {
    break
  }
  route
}
check_antennas -report_file $report_dir/${tag}_antenna.rpt

set file [open $report_dir/${tag}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "routing violations: $violations"
if {$violations} {
  error "$violations routing violations after the patch"
}
write_db $rev2_dir/5_2_route.odb
