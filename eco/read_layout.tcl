foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_db $::env(LAYOUT_DB)
