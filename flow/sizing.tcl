# sizing keeps each cell's threshold voltage; the setting is stored in the database for the later stages
set_opt_config -keep_sizing_vt 1
