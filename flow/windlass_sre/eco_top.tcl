set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/kit.tcl

# CLOSED TOP
# The ECO leaves the slice's abstract as it was, so the top keeps its closed
# database, read here with the partitions' views and written out as the ECO
# design's top.
read_db $::env(CLOSED_TOP)
set directory [file join $::env(RESULTS_DIR) final]
file mkdir $directory
write_db [file join $directory final.odb]
write_def [file join $directory final.def]
