# ============================================================================
# place.mk: placement settings of the lane partition
# ============================================================================

export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
