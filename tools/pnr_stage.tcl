# laypnr runs each layout stage through this file. Under --run-record and --no-guess a run ends
# with laypnr's own checks; we name those that fit the stage, since before the clock tree its
# hold and pulse-width checks fail by design.
check_run $::env(PNR_CHECKS)

# laypnr's own settings of the design, which global placement calls once it has read the design;
# the database keeps them for the later stages. With PLACE_SPEND_SLACK, timing-driven placement
# and setup repair give the slack beyond their margins back for area.
proc pnr_design_settings {} {
  if {$::env(PLACE_SPEND_SLACK)} {
    set_opt_config -spend_slack 1
  }
}
source $::env(STAGE_SCRIPT)
