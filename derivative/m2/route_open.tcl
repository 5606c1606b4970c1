source flow/settings.tcl
source [file dirname [info script]]/nets.tcl
set_thread_count 6

# the patched database as a DEF for the routing session, every changed net
# without wires
read_db $build_dir/5_1_connect.odb
set block [ord::get_db_block]
set nets [changed_nets $block $build_dir/changed_nets.txt]
set destroyed 0
dict for {name net} $nets {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    error "changed net $name is a [$net getSigType] net[expr {[$net isSpecial] ? ", special" : ""}]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "changed nets: [dict size $nets], wires destroyed here: $destroyed"
write_def $build_dir/5_2_open.def
