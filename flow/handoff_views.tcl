# Hand-off views of one level at one corner: parasitics, timing model, and the abstract at the slow corner
set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# Only this corner's libraries are loaded. With several corners in one session the faster views take the
# slow clock-to-output, which hides hold misses at the level above.
set cell_libraries [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($cell_libraries) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# constraints without the port drivers, which the model would otherwise count into every arc
set ::core_clock_period $::env(HANDOFF_PERIOD)
read_sdc $::env(HANDOFF_VIEW_SDC)

# The platform has one set of extraction rules, so every corner's SPEF comes from the same model. The file is
# read back, so that the view is timed on exactly the parasitics handed off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# the model carries the tree's latency from the clock pin, and no source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
