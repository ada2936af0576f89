# The SDC that the flow writes between stages has lost the derates, so the
# block's own flow SDC is read again on top of it.
read_sdc $::env(FLOW_SDC)
