# Stage export

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$::env(STAGE).v
puts "export: $::env(STAGE).def and $::env(STAGE).v"
