# -----------------------------------------------------------------------------
# platform.tcl
# ASAP7 kit files, cells and layers
# -----------------------------------------------------------------------------

# =============================================================================
# Kit folders
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# The first flavour gives the flops, tie cells, clock buffers and taps.
set vt_list {LVT RVT}
if {[info exists ::env(VT_LIST)]} {
  set vt_list $::env(VT_LIST)
}
set vt_tags [lmap vt $vt_list { string map {SLVT SL LVT L RVT R} $vt }]
set vt_main [lindex $vt_tags 0]

# =============================================================================
# Cells
# =============================================================================

set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_$vt_main
set tie_high_cell TIEHIx1_ASAP7_75t_$vt_main
set tie_low_cell  TIELOx1_ASAP7_75t_$vt_main
set port_driver   BUFx2_ASAP7_75t_R
set hold_buffer   BUFx2_ASAP7_75t_$vt_main
set clock_buffers [list BUFx4_ASAP7_75t_$vt_main BUFx8_ASAP7_75t_$vt_main BUFx12_ASAP7_75t_$vt_main]
set clock_root    BUFx12_ASAP7_75t_$vt_main

set fill_cells {}
foreach tag $vt_tags {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$tag
  }
}

# DFFHQx4 has no scan twin, and scan flops come only from the scan swap.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFLQN*
  DFFASRHQN*
  DHLx*
  DLLx*
  SDF*
  ICG*
}

# Flops come in the first flavour only, like the clock buffers they load.
foreach tag [lrange $vt_tags 1 end] {
  lappend dont_use_cells DFFHQN*_ASAP7_75t_$tag
}

# The delay cells fall under *xp* but serve hold repair, one where several
# buffers would be needed.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# =============================================================================
# Macros
# =============================================================================

set macro_masters {fakeram_256x64 fakeregfile_64x64}

# =============================================================================
# Files by corner
# =============================================================================

set corners {SS TT FF}
array set corner_files {}
foreach corner $corners {
  set files {}
  foreach tag $vt_tags {
    set vt [lindex $vt_list [lsearch $vt_tags $tag]]
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # Macros have one typical view, read last because its time unit is ns.
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  set corner_files($corner) $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { string cat $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# Layouts of the cells, and KLayout's technology, whose layer map streams
# the DEF. The SRAMs have no layout.
set cell_gds [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set layout_tech $platform_dir/KLayout/asap7.lyt
set empty_cells {^fake}

# =============================================================================
# Hardened blocks
# =============================================================================

# A level above the tile names its blocks in BLOCK_VIEWS, as pairs of master
# and folder. A folder holds the block's abstract (MASTER.lef) and one timing
# view a corner (MASTER_SS.lib and so on), read after the kit's files.
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach {master folder} $::env(BLOCK_VIEWS) {
    lappend macro_lefs $folder/$master.lef
    foreach corner $corners {
      lappend corner_files($corner) $folder/${master}_$corner.lib
    }
  }
}

# =============================================================================
# Layers
# =============================================================================

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set rc_file              $platform_dir/setRC.tcl
set tracks_file          $platform_dir/openRoad/make_tracks.tcl
set extraction_rules     $platform_dir/rcx_patterns.rules

# =============================================================================
# Listing
# =============================================================================

# Run alone, the file prints a corner's Liberty files, or with lefs the
# cells' and macros' LEFs, with tech the technology LEF, with gds the cells'
# layouts, with layout_tech KLayout's technology and with empty the cells
# that may have no layout.
if {[info exists ::argv0] && [file tail $::argv0] eq "platform.tcl"} {
  set what [lindex $::argv 0]
  switch $what {
    lefs        { puts [join [concat $cell_lefs $macro_lefs] " "] }
    tech        { puts $tech_lef }
    gds         { puts [join $cell_gds " "] }
    layout_tech { puts $layout_tech }
    empty       { puts $empty_cells }
    default     { puts [join $corner_files($what) " "] }
  }
}
