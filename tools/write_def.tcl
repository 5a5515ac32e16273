# Placed database to DEF, for sign-off and the pictures: laypnr -exit tools/write_def.tcl

read_db $::env(DB)
write_def $::env(DEF)
