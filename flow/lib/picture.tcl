set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/kit.tcl
read_def $::env(DEF_FILE)

# A picture of about 1,000 pixels along the longer side, with the supply
# straps left out so that cells and macros show.
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 1000.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
