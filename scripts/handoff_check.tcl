set views $::env(HANDOFF_DIR)
set failures 0

proc report { ok item detail } {
  global failures
  puts "[expr { $ok ? {PASS} : {FAIL} }] $item: $detail"
  if { !$ok } { incr failures }
}

proc readable { path } {
  if { [file readable $path] && [file size $path] > 0 } {
    return 1
  }
  report 0 [file tail $path] "missing or empty"
  return 0
}

# layout: a GDS stream opens with its HEADER record and closes with ENDLIB
set gds $views/wola_chip.gds
if { [readable $gds] } {
  set stream [open $gds rb]
  set head [read $stream 4]
  seek $stream -4 end
  set tail [read $stream 4]
  close $stream
  binary scan $head H8 head_hex
  binary scan $tail H8 tail_hex
  report [expr { $head_hex == "00060002" && $tail_hex == "00040400" }] gds \
    [format "%.1f MB, first record %s, last record %s" [expr { [file size $gds] / 1e6 }] $head_hex $tail_hex]
}

# netlist ports, for the abstract and the timing models
set ports {}
if { [readable $views/wola_chip.v] } {
  set stream [open $views/wola_chip.v]
  set in_top 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*module\s+(\S+)} $line -> module] } { set in_top [expr { $module == "wola_chip" }] }
    if { $in_top && [regexp {^\s*(input|output|inout)\s+(\S+);} $line -> direction name] } {
      lappend ports $name
    }
    if { $in_top && [regexp {^\s*endmodule} $line] } { break }
  }
  close $stream
  set ports [lsort $ports]
  report [expr { [llength $ports] > 0 }] netlist "[llength $ports] ports of module wola_chip"
}

proc compare { item names size_note } {
  global ports supplies
  set names [lsort $names]

  # write_timing_model gives the supply pins as plain inputs without timing, so the
  # abstract's supply pins are named and set aside
  set supply_pins [lmap name $names { if { $name ni $supplies } { continue }; set name }]
  set names [lmap name $names { if { $name in $supplies } { continue }; set name }]
  if { [llength $supply_pins] } {
    append size_note ", supply pins as inputs: $supply_pins"
  }
  set extra [lmap name $names { if { $name in $ports } { continue }; set name }]
  set absent [lmap name $ports { if { $name in $names } { continue }; set name }]
  report [expr { [llength $names] > 0 && [llength $extra] == 0 && [llength $absent] == 0 }] $item \
    "[llength $names] signal pins$size_note; not in the netlist: $extra; missing: $absent"
}

# abstract, on the kit's technology LEF
set supplies {}
set lef $views/wola_chip.lef
if { [readable $lef] } {
  read_lef $::env(TECH_LEF)
  if { [catch { read_lef $lef } message] } {
    report 0 lef "read_lef stopped: $message"
  } else {
    set master [[ord::get_db] findMaster wola_chip]
    if { $master == "NULL" } {
      report 0 lef "no macro wola_chip"
    } else {
      set names {}
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {POWER GROUND} } {
          lappend supplies [$mterm getName]
        } else {
          lappend names [$mterm getName]
        }
      }
      compare lef $names [format ", %.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] \
        [ord::dbu_to_microns [$master getHeight]]]
    }
  }
}

# timing models, one a corner
foreach corner {slow typ fast} {
  set lib $views/wola_chip_$corner.lib
  if { ![readable $lib] } { continue }
  if { [catch { read_liberty $lib } message] } {
    report 0 "liberty $corner" "read_liberty stopped: $message"
    continue
  }
  set cell [get_lib_cells -quiet wola_chip_$corner/wola_chip]
  if { $cell == "" } {
    report 0 "liberty $corner" "no cell wola_chip in library wola_chip_$corner"
    continue
  }
  set names [lmap pin [get_lib_pins -quiet wola_chip_$corner/wola_chip/*] { get_property $pin name }]
  set stream [open $lib]
  set arcs [regexp -all {\mtiming\s*\(\s*\)} [read $stream]]
  close $stream
  compare "liberty $corner" $names ", $arcs timing groups"
}

# parasitics and constraints are read back by the timing sessions
foreach name [concat [lmap corner {slow typ fast} { string cat wola_chip_ $corner .spef }] \
                     [lmap mode [regexp -all -inline {\S+} $::env(HANDOFF_MODES)] { string cat wola_chip_ $mode .sdc }]] {
  if { [readable $views/$name] } {
    report 1 $name [format "%.1f MB" [expr { [file size $views/$name] / 1e6 }]]
  }
}

puts [expr { $failures ? "HANDOFF VIEWS FAILED ($failures)" : "HANDOFF VIEWS PASSED" }]
exit [expr { $failures ? 1 : 0 }]
