# DEF of one step

read_db $::env(RESULTS_DIR)/$::env(DEF_STEM).odb
write_def $::env(RESULTS_DIR)/$::env(DEF_STEM).def
puts "def: $::env(RESULTS_DIR)/$::env(DEF_STEM).def"
