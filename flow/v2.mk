# Release 2.0 layout settings, over those of flow/config.mk
# Each setting here changes one of release 1.0's, for the reason given with it; the run record Area recovery
# gives the figures behind each.

# balanced trees on every net of 65 sinks or more, held from the placer's buffering until the stitch step
# builds them
# On the routed release 1.1 layout the nets of 65 sinks and more carried 13,157 inserted buffers where the
# fanout limit of 8 needs 9,430; the placer and the repairs buffer them along their Steiner trees, in chains
# up to 34 buffers deep, and the scan enable of 22,829 sinks kept 4,298 buffers where a tree needs 3,274,
# because the placer's inverter at its root hid it from the stitch step.
export FANOUT_TREE_IN_PLACEMENT = 0
export FANOUT_TREE_MIN = 65
