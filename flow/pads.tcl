# lead table, counter-clockwise from the southwest corner
set pad_leads {
  1  clk          2  tdm_bclk     3  tdm_fsync    4  VDD
  5  VSS          6  tdm_din_ref  7  tdm_din_err  8  tdm_dout
  9  IOVDD        10 IOVSS        11 IOVDD        12 IOVSS
  13 VDD          14 VSS          15 NC           16 NC
  17 test_mode    18 scan_en      19 VDD          20 VSS
  21 scan_in[0]   22 scan_in[1]   23 scan_in[2]   24 scan_in[3]
  25 scan_in[4]   26 scan_in[5]   27 scan_in[6]   28 scan_in[7]
  29 VDD          30 VSS          31 bist_done    32 bist_fail
  33 NC           34 VDD          35 VSS          36 NC
  37 IOVDD        38 IOVSS        39 scan_out[0]  40 scan_out[1]
  41 scan_out[2]  42 scan_out[3]  43 scan_out[4]  44 scan_out[5]
  45 scan_out[6]  46 scan_out[7]  47 VDD          48 VSS
  49 VDD          50 VSS          51 NC           52 NC
  53 IOVDD        54 IOVSS        55 spi_sck      56 spi_csn
  57 spi_mosi     58 spi_miso     59 rst_n        60 irq
  61 mute         62 fault        63 VDD          64 VSS
}

# sides by lead number
set pad_sides {south {1 16} east {17 32} north {33 48} west {49 64}}

proc pad_instance {lead name} {
  switch -- $name {
    VDD - VSS - IOVDD - IOVSS - NC {
      return u_pad_[string tolower $name]_$lead
    }
    default {
      return u_pad_[string map {[ _ ] {}} $name]
    }
  }
}

# pads of a side in the order that place_pads wants: west to east on the
# south and north rows, south to north on the east and west rows.
proc side_pads {side} {
  lassign [dict get $::pad_sides $side] first last
  set pads {}
  foreach {lead name} $::pad_leads {
    if {$lead >= $first && $lead <= $last} {
      lappend pads [pad_instance $lead $name]
    }
  }
  if {$side eq "north" || $side eq "west"} {
    set pads [lreverse $pads]
  }
  return $pads
}
