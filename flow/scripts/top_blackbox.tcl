# ------------------------------------------------------------------------------
# top_blackbox.tcl
# Partition black boxes without parameters
# ------------------------------------------------------------------------------

# The top instantiates fdp_port with its default DESC_DEPTH, but the black box
# keeps the parameter on each instance, which the netlist reader can't parse.
setparam -unset DESC_DEPTH t:fdp_port

# The write gather's two half chains stay whole in synthesis: each is the OR
# of its outer beat register and its two inner partitions, and the centre
# register's input is the OR of the two. Without a boundary, synthesis
# re-associates the six terms across the halves, so each half's partition
# data and outer register cross the spine's middle on their own (Top on the
# Present RTL, section 17). A kept wire is a cut in the mapping.
select -assert-count 2 {fdp_wr_gather*/w:west_chain} {fdp_wr_gather*/w:east_chain}
setattr -set keep 1 {fdp_wr_gather*/w:west_chain} {fdp_wr_gather*/w:east_chain}
