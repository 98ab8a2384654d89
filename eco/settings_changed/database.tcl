# The spliced layout as the flow's filled database, for its final report and GDS
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)
write_db $::env(FILLED_ODB)
