read_db $::env(INPUT)

# One spare gate is renamed, as if a repair had removed it and built another.
set inst [[ord::get_db_block] findInst $::env(SPARE_CELL)]
$inst rename renamed_$::env(SPARE_CELL)

write_db $::env(OUTPUT)
