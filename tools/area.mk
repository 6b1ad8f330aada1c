# Area recovery hook of the place and route tool, sourced by the layout where AREA_RECOVERY is 1
export AREA_RECOVERY_HOOK = tools/area_recovery.tcl
