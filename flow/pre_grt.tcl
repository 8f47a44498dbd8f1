# repair scope after global routing
# Only the worst tenth of the failing endpoints is repaired, without the last-gasp pass. The
# floorplan and tree stages read the same variables, so they are set here for this stage alone.
set ::env(TNS_END_PERCENT) 10
set ::env(SKIP_LAST_GASP) 1
