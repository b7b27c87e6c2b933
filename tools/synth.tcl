# gatesyn script: one level, at the slow corner, all three threshold flavours
# words: top=NAME out=DIR sdc=FILE threads=N boxes={..} macros={..} files..

set files {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set arg($key) $value
  } else {
    lappend files $word
  }
}
set top $arg(top)
set out $arg(out)
file mkdir $out
set libdir $::env(PLATFORM_DIR)/lib/NLDM

# libraries: standard cells first, since the first sets the units
foreach flavour {LVT RVT SLVT} {
  read_liberty [lsort [glob $libdir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_*.lib*]]
}
foreach macro $arg(macros) {
  read_liberty $libdir/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops come only from the scan swap
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

set_thread_count $arg(threads)

# registers pair by name and polarity with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions $files
foreach box $arg(boxes) {
  read_rtl -blackbox $box
}
read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
