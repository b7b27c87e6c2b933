# one stage of the flow in a laypnr session
set_thread_count $::env(THREADS)

# repair_design also buffers ports under case analysis, so that scan_en gets its tree
set repair_design_options {-case_ports}

# crowded places of a trial detailed route, as boxes in a report of DRC form
proc congestion_map {file} {
  check_routability -report_file $file
}

source flow/$::env(STAGE).tcl
