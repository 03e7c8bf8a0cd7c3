# clock_leaf_slew.tcl : slew and arrival at the pins of one clock leaf net, and the
# spread of clk register clock pins, one corner (probe). TAG=SS or TT, ODB, SPEF,
# NET; run from the repository top. Then the dummy load of clknet_leaf_103_clk_pipe
# (clkload86) is given smaller cells in the timer only, to read its share.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set tag $::env(TAG)
foreach flavour {LVT SLVT} {
  foreach library [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                        OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                        SEQ_${flavour}_${tag}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$library
  }
}
read_liberty $nldm/fakeregfile_64x64.lib
read_db $::env(ODB)
read_sdc constraints/func.sdc
read_spef $::env(SPEF)
proc show {label} {
  set pins [get_pins -of_objects [get_nets $::env(NET)] -filter "direction==input"]
  set out "$label:"
  foreach p $pins {
    append out [format " %s sl %.1f ar %.1f;" [get_full_name $p] [get_property $p slew_max_rise] [get_property $p arrival_max_rise]]
  }
  set lo 1e9; set hi -1e9
  foreach p [get_pins [all_registers -clock [get_clocks clk] -clock_pins]] {
    set a [get_property $p arrival_max_rise]
    if {$a < $lo} {set lo $a}; if {$a > $hi} {set hi $a}
  }
  puts [format "PROBE %s window %.1f..%.1f" $out $lo $hi]
}
show x11
foreach m {CKINVDCx8_ASAP7_75t_L CKINVDCx5p33_ASAP7_75t_L INVx3_ASAP7_75t_L INVx1_ASAP7_75t_L} {
  replace_cell clkload86 $m
  show $m
}
