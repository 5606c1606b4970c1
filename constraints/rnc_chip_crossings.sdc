# registers by the clock that they run on in function. where test_mode is left free, clk also reaches the tdm and spi
# flops through clock_mux, so a register belongs to clk only when neither of the other clocks reaches it
set home [dict create]
foreach cell [all_registers -cells -clock clk] {
  dict set home $cell clk
}
foreach clock {tdm_bclk spi_sck} {
  foreach cell [all_registers -cells -clock $clock] {
    dict set home $cell $clock
  }
}

proc registers_of {clock} {
  dict keys [dict filter $::home value $clock]
}

# the D pins of the to registers that the from registers reach
proc crossing_ends {from to} {
  set ends {}
  set outputs [get_pins -of_objects [registers_of $from] -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::home $cell] && [dict get $::home $cell] eq $to && [get_property $pin lib_pin_name] eq "D"} {
      lappend ends $pin
    }
  }
  return $ends
}

# the clock pins of the from registers that reach D pins of the to registers
proc crossing_starts {from to} {
  set starts {}
  set inputs [get_pins -of_objects [registers_of $to] -filter "lib_pin_name == D"]
  foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    if {[dict exists $::home $cell] && [dict get $::home $cell] eq $from} {
      lappend starts {*}[get_pins -of_objects $cell -filter "direction == input && is_clock"]
    }
  }
  return $starts
}

# every first stage must be among the crossing's registers, so a crossing that loses its synchronizer stops the read
proc check_synchronized {pins patterns} {
  if {![llength $pins]} {
    error "check_synchronized: the crossing into [join $patterns] has no registers"
  }
  set cells [get_cells -of_objects $pins]
  foreach pattern $patterns {
    set stage [get_cells $pattern]
    if {[llength $stage] != 1 || $stage ni $cells} {
      error "check_synchronized: $pattern is not one register of the crossing"
    }
  }
}

# every crossing below is bounded to one core period (8.68 ns) without clock latency, and its hold is cut. the other end
# from the named clock is found from the netlist, and the clock at one end keeps the paths that clk times between the
# same registers (test_mode free) out of these exceptions

# tdm into clk
set tdm_to_core [crossing_ends tdm_bclk clk]
check_synchronized $tdm_to_core {u_core.u_tdm.u_sync_rx.stage1* u_core.u_tdm.u_sync_lock.stage1*}

# the receive toggle and the frame lock enter two-flop synchronizers. the held slot, reference and microphone stay for
# 32 bit periods and are loaded into clk two edges after their toggle leaves u_sync_rx, so a word that arrives within
# one core period is stable a full cycle before the load
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tdm_bclk] -to $tdm_to_core
set_false_path -hold -from [get_clocks tdm_bclk] -to $tdm_to_core

# clk into tdm
set core_to_tdm [crossing_starts clk tdm_bclk]
check_synchronized [crossing_ends clk tdm_bclk] {u_core.u_tdm.u_sync_tx.stage1* u_core.u_tdm.u_sync_mute.stage1*}

# the speaker toggle and the mute level enter two-flop synchronizers. the speaker words are held from their toggle to
# the next update, and tdm_port takes them at bit 254 of a frame, at least two bit periods (977 ns) after the toggle
# leaves u_sync_tx
set_max_delay 8.68 -ignore_clock_latency -from $core_to_tdm -to [get_clocks tdm_bclk]
set_false_path -hold -from $core_to_tdm -to [get_clocks tdm_bclk]

# spi into clk
set spi_to_core [crossing_ends spi_sck clk]
check_synchronized $spi_to_core {u_core.u_spi.u_sync_write.stage1* u_core.u_spi.u_sync_read.stage1*}

# the write and read toggles enter two-flop synchronizers. the write address and data and the read address are held
# from the end of one transaction to the end of the next (at least 40 spi_sck periods), and clk uses them two edges
# after their toggle leaves its synchronizer
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_sck] -to $spi_to_core
set_false_path -hold -from [get_clocks spi_sck] -to $spi_to_core

# clk into spi
set core_to_spi [crossing_starts clk spi_sck]

# the read word is loaded in clk at most 10 core cycles after the command's last bit and taken by the shifter at the
# end of the dummy byte, 8 spi_sck periods after that bit, so it has settled for over 80 core cycles when it is used
set_max_delay 8.68 -ignore_clock_latency -from $core_to_spi -to [get_clocks spi_sck]
set_false_path -hold -from $core_to_spi -to [get_clocks spi_sck]
