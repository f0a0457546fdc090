source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [file join $build_dir final $design.def]

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, and the extraction would take every
# via as a short. These are the platform's values (setRC.tcl) in ohms a cut, with V9
# as V8, the values that the sign-off extraction uses.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The platform has one set of rules, which serves the slow and the fast corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join [stage_dir views] $design.spef]
