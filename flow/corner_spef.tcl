# the kit's extraction rules are nominal. The slow and fast corners take
# the extracted capacitance times 1.12 and 0.88, as sign-off times them,
# through a copy of the SPEF with its capacitance unit scaled.
set corner_cap_scale {slow 1.12 fast 0.88}

proc read_corner_spef {spef corner} {
  set scale [dict get $::corner_cap_scale $corner]
  set scaled [file rootname $spef]_$corner.spef
  if {![file exists $scaled] || [file mtime $scaled] < [file mtime $spef]} {
    set in [open $spef]
    set text [read $in]
    close $in
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
      error "$spef has no capacitance unit of 1 PF to scale"
    }
    set out [open $scaled.part w]
    puts -nonewline $out $text
    close $out
    file rename -force $scaled.part $scaled
  }
  read_spef -corner $corner $scaled
}

# read_sdc takes an empty path without a word, and the reports would then
# time nothing, so the scripts that read extraction stop first
if {![info exists ::env(FLOW_SDC)] || ![file isfile $::env(FLOW_SDC)]} {
  error "FLOW_SDC names no constraints file"
}
