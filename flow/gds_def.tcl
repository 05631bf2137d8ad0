source [file dirname [info script]]/common.tcl

# the stream reads a DEF written here from the database that sign-off reads
read_db [require_env SOURCE]
write_def [require_env DEF]
