source $::env(PROJECT_ROOT)/flow/common/platform.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl

# in a session of its own, because extraction drops the router's patches from the database it reads
read_db $::env(DATABASE)
extract_corner_parasitics [file rootname $::env(DATABASE)]
