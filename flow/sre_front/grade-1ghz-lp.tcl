# RELEASE 2.1
# The 1 GHz grade's settings, and a stronger master for the register files'
# port clock gates, which the clock stage swaps in for the ICGx1 of the RTL.
# An ICGx1 into a register-file clock pin (about 28 fF) takes about 201 ps
# with 399 ps of slew at SS.
source [file join $::env(FLOW_DIR) $design grade-1ghz.tcl]
set regfile_gate_master ICGx4_ASAP7_75t_L
