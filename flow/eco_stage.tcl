# ============================================================================
# eco_stage.tcl : a level's stage script run from the ECO design's folder
# ============================================================================

# The stage scripts read and write build/LEVEL. The ECO design's folder
# holds a build/ whose levels are its own, so they run there unchanged.
cd $::env(STAGE_ROOT)
source $::env(STAGE_SCRIPT)
