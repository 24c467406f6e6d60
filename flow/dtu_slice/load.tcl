source flow/common/load.tcl
