# The flow's generic commands and the tools behind them

THREADS ?= 8

# synthesis
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) --run-record $(B)/logs/synth.run.json tools/synth.tcl
SYNTH_REF = $(SYNTH) ref --threads $(THREADS)

# place and route; a name in the constraints that matches nothing stops the run
PNR = laypnr
PNR_RUN = STAGE_SCRIPT=$(STAGE_SCRIPT) PNR_CHECKS="$(PNR_CHECKS_$(STAGE))" \
  $(PNR) --run-record $(B)/logs/$(RUN).run.json --no-guess $(addprefix --allow ,$(PNR_ALLOW_$(STAGE))) \
  -no_init -no_splash -threads $(THREADS) -exit tools/pnr_stage.tcl

# laypnr's own checks at the end of each stage
PNR_CHECKS_floorplan =
PNR_CHECKS_scan_swap =
PNR_CHECKS_pdn = power_grid
PNR_CHECKS_place_global =
PNR_CHECKS_scan_stitch =
PNR_CHECKS_place = placement power_grid clocked timed
PNR_CHECKS_views =
# The 1.4 top is the 1.3 layout read on the ECO'd slice's abstract and written again (make eco-top).
PNR_CHECKS_eco_top =
PNR_CHECKS_eq_netlist =
PNR_CHECKS_check_floorplan =
PNR_CHECKS_case_edit =
PNR_CHECKS_check_stage =
# From the clock tree on, the stages time two corners in one session, where laypnr's clocked,
# timed, setup and hold checks name no corner and stop on STA-1556; the flow's own checks and
# reports time both corners instead.
PNR_CHECKS_cts = placement power_grid
# Antennas are judged after detailed routing, whose own repair acts on what the global routes'
# estimate flags.
PNR_CHECKS_route_global = placement power_grid
# A level that carries routing violations on to its GDS leaves these two checks to sign-off.
PNR_ROUTE_CHECKS = $(if $(filter 1,$(ROUTE_VIOLATIONS_CARRIED)),,route_violations antennas)
# Antennas that detailed routing leaves are repaired on the routed database (eco), whose checks
# include them.
PNR_CHECKS_route = placement routed $(filter-out antennas,$(PNR_ROUTE_CHECKS))
# A change on the routed database comes before that repair, so its checks leave antennas to it too.
PNR_CHECKS_eco_change = placement routed $(filter-out antennas,$(PNR_ROUTE_CHECKS))
PNR_CHECKS_eco_shift = placement routed
PNR_CHECKS_eco = placement routed $(PNR_ROUTE_CHECKS)
PNR_CHECKS_finish = placement power_grid routed $(PNR_ROUTE_CHECKS)

# Messages that a stage lets pass. The router names the LEF rules that it does not check (cut
# enclosure preference, metal density, current density). The kit's DRC deck judges enclosure and
# density; no check of the flow or of sign-off judges current density yet.
PNR_ALLOW_route = DRT-9890
PNR_ALLOW_eco_change = DRT-9890
# Under the shift mode's case analysis, scan_en and test_mode are tied at the slices' pins, whose
# timing views were written with both free, as sign-off also reads them.
PNR_ALLOW_eco_shift = DRT-9890 STA-3793
PNR_ALLOW_eco = DRT-9890
PNR_ALLOW_finish = DRT-9890
# The top's timing view leaves out its exceptions with -through or -to (LPN-0006), so it times
# those paths as ordinary ones and is tighter than the top, never looser.
PNR_ALLOW_views = LPN-0006

# equivalence
EQUIV = eqcheck
EQUIV_RUN = $(EQUIV) --config

# simulation
SIM = poppy

# Four-state simulation of one bench run: $(1) file list, $(2) plusargs. poppy logs a failing
# assertion and goes on, so the first error must end the run, or a run whose design assertions
# fail would still print BENCH PASS.
SIM_RUN = $(SIM) sim -f $(1) --top hsw_tb --seed 1 --stop-after-errors 1 $(2)

# One run of an own check's bench: $(1) file list, $(2) top module, $(3) plusargs. The run itself
# takes one thread; the build may take SIM_CHECK_BUILD_THREADS.
SIM_CHECK_BUILD_THREADS ?= 2
SIM_CHECK_RUN = $(SIM) sim +define+FUNCTIONAL --timescale 1ns/1ps --threads 1 \
  --build-threads $(SIM_CHECK_BUILD_THREADS) -f $(1) --top $(2) --seed 1 $(3)
