# padding
# The padding lives only in the session, and the tree stage legalizes twice.
source $::env(PLATFORM_DIR)/openRoad/padding.tcl

# clock wires
# Every clock net above the leaf level is routed on M6 and M7, so the tree is
# built against their resistance, not the platform's average.
set_wire_rc -clock -layers {M6 M7}
