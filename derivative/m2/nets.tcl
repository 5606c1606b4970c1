# the nets that the patch changed, from the list beside the patched
# database. The database keeps the brackets of flattened names escaped, and
# a list may not.
proc changed_nets {block path} {
  set nets {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set name [lindex [split [lindex [split $line #] 0]] 0]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set plain [string map {\\[ [ \\] ]} $name]
      set net [$block findNet [string map {[ \\[ ] \\]} $plain]]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    } else {
      puts "changed net $name is not in the design (renamed or removed)"
    }
  }
  close $file
  if {![dict size $nets]} {
    error "$path names no net of the design"
  }
  return $nets
}
