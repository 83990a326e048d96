# Parasitics of the routed block with one corner's extraction rules

# The extraction reads the hand-off DEF, as sign-off does, so that the parasitics are sign-off's.
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# The technology LEF gives the cut layers no resistance, so they take the platform's values per
# via, in ohms, before extraction.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
dict for {layer ohms} $via_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
