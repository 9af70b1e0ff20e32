# Status queue repair settings, over the spare-cell base's

source flow/spare.tcl

# Revision ties: release 1.4's revision, since the function that the ID
# names is release 1.4's with the deeper status queue
set revision_value 0x02
