set level $::env(LEVEL)
set stage $::env(STAGE)
set platform $::env(PLATFORM_DIR)
set build build/$level
if {[info exists ::env(LEVEL_DIR)] && $::env(LEVEL_DIR) ne ""} {
  set build $::env(LEVEL_DIR)
}
source flow/settings/$level.tcl

# partitions from the release unless BLOCK_DIRS names another build of one
proc block_dir {partition} {
  if {[info exists ::env(BLOCK_DIRS)]} {
    foreach pair $::env(BLOCK_DIRS) {
      lassign [split $pair =] name dir
      if {$name eq $partition} { return $dir }
    }
  }
  return build/$partition
}

# corners and libraries
set corners slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corners $::env(CORNER)
}
set block_views abstract
if {$stage in {cts route eco final eco1}} {
  set corners {slow fast}
  define_corners {*}$corners
  set block_views views
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_${corner_tag}_nldm_*.lib*]] {
      read_liberty {*}$corner_option $lib
    }
  }
  foreach macro $macros {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  foreach partition $blocks {
    read_liberty {*}$corner_option [block_dir $partition]/$block_views/${partition}_$corner.lib
  }
}

# repairs may not use DFFHQx4 (no scan twin) or scan flops (the scan swap makes them). The HB delay
# cells are barred because repairs had used them as buffers on late paths.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* HB*}
