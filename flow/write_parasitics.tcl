# Parasitics of the routed block with one corner's extraction rules

read_db $::env(VIEWS_DB)

# The technology LEF gives the cut layers no resistance, so they take the platform's values per
# via, in ohms, before extraction.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
dict for {layer ohms} $via_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
