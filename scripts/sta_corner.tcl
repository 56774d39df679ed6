# The routed netlist at one corner, with sign-off's parasitics where given,
# for $corner (slow, typ or fast), $netlist and $spef.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set io_corner slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set io_corner typ_1p2V_3p3V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set io_corner fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "no corner $corner"
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_liberty views/afe/afe_$corner.lib

read_verilog $netlist
link_design wola_chip

# The layout is flat, so a name may hold a slash. Such a SPEF gives another divider, which
# the reader must use while it reads.
if { $spef eq "" } {
  puts "note: no parasitics read and no clock tree, so clocks stay ideal"
} else {
  set stream [open $spef]
  set divider /
  while { [gets $stream line] >= 0 && ![string match {\*D_NET*} $line] } {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
}
