# Writes a routed DEF as an OpenROAD database that sign-off reads, for the start of a
# [frozen] check. The router's own databases carry a newer schema than sign-off's
# OpenROAD reads, so the start is written again here from the DEF that the router wrote.
# Run in openroad with START_LEFS (technology LEF first), START_DEF and START_ODB set.
foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_ODB)
