# release 1.2's final top layout as a database of the open layout tool, the
# start of the top ECO level's frozen check; the command refuses a start that
# is the final layout's own file, and the top's ECO layout is that file
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(START_PART_LEF)
read_def $::env(START_DEF)
write_db $::env(START_DB)
