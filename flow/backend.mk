# Clock tree and global route settings of the partitions

# Clock tree
# The hook estimates clock wires on M5 in place of the platform's average,
# and the tree is built of BUFx12 alone.
export PRE_CTS_TCL = flow/backend/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Global route
export SKIP_INCREMENTAL_REPAIR = 0
