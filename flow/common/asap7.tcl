# ASAP7 settings shared by every level; the views are read in place from $FLOW_HOME/platforms/asap7.
# Environment: BUILD_DIR, and TOP_LAYER (M6 for the tile, M7 for the top).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours, the first one also gives the flops, ties and taps
set vt_flavors {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $vt_flavors 0]]

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

# Liberty by corner
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which
# leaves every gated flop unclocked in scan shift. The sequential files are therefore
# read from run-time copies in the build folder, without the condition on that arc.
file mkdir $::env(BUILD_DIR)/kit
foreach corner {SS TT FF} {
  set liberty($corner) {}
  foreach vt $vt_flavors {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend liberty($corner) $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set copy $::env(BUILD_DIR)/kit/$name
    if {![file exists $copy]} {
      set file [open $lib_dir/$name]
      set text [read $file]
      close $file
      set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {![regsub -all $pattern $text {\1} text]} {
        error "$name: no clock gate arc to mend"
      }
      set file [open $copy.[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $copy.[pid] $copy
    }
    lappend liberty($corner) $copy
  }
}

# Cells kept out of synthesis and repair
# The platform bars the xp and x1p sizes. DFFHQx4 has Q but no scan twin, so every
# flop must come out as DFFHQN; the scan and clock gate cells stay usable.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Special cells
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_low_cell TIELOx1_ASAP7_75t_$primary_tag
set buffer_cell BUFx2_ASAP7_75t_$primary_tag
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set site asap7sc7p5t

# Routing layers
set bottom_layer M2
set top_layer $::env(TOP_LAYER)
set clock_bottom_layer M4
