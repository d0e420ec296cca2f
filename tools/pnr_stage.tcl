# laypnr runs each layout stage through this file. Under --run-record and --no-guess a run ends
# with laypnr's own checks; we name those that fit the stage, since before the clock tree its
# hold and pulse-width checks fail by design.
check_run $::env(PNR_CHECKS)
source $::env(STAGE_SCRIPT)
