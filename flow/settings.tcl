# -----------------------------------------------------------------------------
# settings.tcl
# Kit, layer and target settings of the layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs  [list \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Slow corner, SS 0.63 V 100 C
set slow_libs [list]
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

set rc_file     $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_L

# DFFHQx4 has no scan twin, the fractional drive strengths crowd M1 pins,
# and flops stay LVT for a short clock-to-output
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set pin_layers_edge_we {M4 M6}
set pin_layers_edge_ns {M5 M7}
set supply_pin_layer   M9

# -----------------------------------------------------------------------------
# Floorplan targets
# -----------------------------------------------------------------------------

set target_utilization 0.48
set target_aspect      1.6

# Outline derived for the released netlist, 48.01% of the core
set frozen_core_rows   805
set frozen_core_sites  2512
set utilization_growth 2.0
set min_channel        8.0
set macro_keepout      1.0

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------

set scan_chains   16
set place_density 0.60

# -----------------------------------------------------------------------------
# Stage files
# -----------------------------------------------------------------------------

set layout_dir $::env(LAYOUT_DIR)

proc read_libraries {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::rc_file
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}
