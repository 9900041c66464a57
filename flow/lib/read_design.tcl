read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
