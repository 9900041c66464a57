# RELEASE 2.1
# The top holds no register file, so it takes the 1 GHz grade's settings as
# they are, with release 2.1's partitions.
source [file join $::env(FLOW_DIR) $design grade-1ghz.tcl]
