source flow/settings.tcl
set_thread_count 4

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)

switch $view {
  lef {
    read_db $build_dir/6_final.odb
    set block [ord::get_db_block]

    # pins on the pad openings
    # The signal ports stand on the bond pads' Metal5, where routing ends.
    # The abstract puts every port on the pad's TopMetal2 square under the
    # passivation opening, where the package bonds, as the supply ports are.
    set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
          odb::dbBox_create $pin $bond_layer {*}$box
        }
        $pin setPlacementStatus FIRM
      }
    }

    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  }

  sdc {
    set mode $::env(MODE)
    set corners slow
    load_views
    read_db $build_dir/6_final.odb
    set ::clock_tree_built 1
    set ::env(FLOW_SDC) constraints/${design}_$mode.sdc
    read_constraints
    write_sdc -no_timestamp $views_dir/${design}_$mode.sdc

    # write_sdc names the loaded corner's library in a cell derate, so the
    # library becomes a wildcard and the file reads at every corner.
    set file [open $views_dir/${design}_$mode.sdc]
    set text [read $file]
    close $file
    regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
    set file [open $views_dir/${design}_$mode.sdc w]
    puts -nonewline $file $text
    close $file
  }

  liberty {
    set mode $::env(MODE)
    set corner $::env(CORNER)

    # typical corner, named as the kit names its files
    set libs(typ) [list \
      $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $io_lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $sram_dir/lib/${sram_sp}_typ_1p20V_25C.lib \
      $sram_dir/lib/${sram_tp}_typ_1p20V_25C.lib]

    # one corner a session, since with several loaded the fast model takes
    # slow delays and hides hold
    set corners [lindex [split $corner _] 0]
    load_views
    read_db $build_dir/6_final.odb
    read_spef $views_dir/${design}_$corner.spef

    # constraints without the clock drivers
    # write_timing_model adds a clock port's driving cell to every arc of
    # that clock, so the model reads the mode's SDC view without them.
    set file [open $views_dir/${design}_$mode.sdc]
    set text [read $file]
    close $file
    set clock_ports {}
    foreach {line port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $text] {
      lappend clock_ports $port
    }
    set kept {}
    foreach line [split $text \n] {
      if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        continue
      }
      lappend kept $line
    }
    set file [file tempfile model_sdc ${design}_$mode.sdc]
    puts $file [join $kept \n]
    close $file
    read_sdc $model_sdc
    file delete $model_sdc
    puts "clock ports without a driver: $clock_ports"

    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
      $views_dir/${design}_${mode}_$corner.lib
  }

  default {
    error "unknown view $view"
  }
}
