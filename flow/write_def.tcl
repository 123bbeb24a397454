# the layout database is read only by the layout tool, so other tools get a DEF
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
