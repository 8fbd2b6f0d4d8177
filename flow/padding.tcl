# padding
source $::env(PLATFORM_DIR)/openRoad/padding.tcl
