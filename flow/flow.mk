# ------------------------------------------------------------------------------
# flow.mk
# Implementation flow targets for both levels
# ------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

# ==============================================================================
# Sources
# ==============================================================================
# Each level's file list is the "files" key of its design description
fdp_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

FDP_PORT_FILES ?= $(call fdp_files,fdp_port)
FDP_TOP_FILES  ?= $(call fdp_files,fdp_top)

# ==============================================================================
# Common settings
# ==============================================================================
# The platform overwrites DONT_USE_CELLS, so the list is given on make's command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_THREADS   ?= 4
# The partition's flow runs at eight threads, as its signed-off run port-i
# did; its runs repeat exactly only at a fixed count. CI's short flow runs
# at the same count.
FDP_PORT_THREADS ?= 8
FLOW_SEED      ?= 17

FLOW_BUILD     = build/flow

# ORFS tracks neither its hook scripts nor the files that an SDC sources. A
# stage's results are removed before make runs it when the content of those
# inputs differs from the last run's (a checksum beside the stage's result),
# or when a result has no checksum beside it.
TOP_SYNTH_INPUTS      = flow/fdp_top/config.mk flow/scripts/top_blackbox.tcl
PORT_FLOORPLAN_INPUTS = flow/fdp_port/config.mk constraints/fdp_port.*.sdc flow/scripts/scan_swap.tcl \
                        flow/scripts/pin_util.tcl flow/scripts/port_macros.tcl flow/scripts/port_tapcell.tcl \
                        flow/scripts/port_pdn.tcl flow/scripts/port_pins.tcl
TOP_FLOORPLAN_INPUTS  = flow/fdp_top/config.mk constraints/fdp_top.*.sdc flow/scripts/scan_swap.tcl \
                        flow/scripts/pin_util.tcl flow/scripts/top_blackbox.tcl flow/scripts/top_plan.tcl \
                        flow/scripts/top_macros.tcl flow/scripts/top_tapcell.tcl flow/scripts/top_pdn.tcl \
                        flow/scripts/top_channel_straps.tcl flow/scripts/top_pins.tcl
FLOW_PLACE_INPUTS     = flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl
TOP_PLACE_INPUTS      = $(FLOW_PLACE_INPUTS) flow/scripts/top_reset_place.tcl flow/scripts/top_channel_place.tcl flow/scripts/top_datapath_place.tcl \
                        flow/scripts/top_groups.tcl
PORT_CTS_INPUTS       = flow/scripts/set_rc.tcl flow/scripts/cts_macro_clocks.tcl flow/scripts/cts_repair.tcl
TOP_CTS_INPUTS        = flow/scripts/set_rc.tcl flow/scripts/top_cts_trunk.tcl flow/scripts/top_gate_clone.tcl \
                        flow/scripts/top_cts_post.tcl flow/scripts/cts_repair.tcl
PORT_ROUTE_INPUTS     = flow/scripts/cts_layers.tcl flow/scripts/global_route_congested.tcl
TOP_ROUTE_INPUTS      = $(PORT_ROUTE_INPUTS) flow/scripts/top_route_prep.tcl flow/scripts/top_trunk_route.tcl \
                        flow/scripts/top_global_route.tcl
flow_stale = sum=$$(cat $(2) | md5sum | cut -c1-32); \
             if [ -e $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" != "$$sum" ]; then rm -f $(3); fi; \
             mkdir -p $(dir $(1)) && echo $$sum > $(1).inputs

FLOW_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 FLOW_HOME=$(FLOW_HOME) \
                 NUM_CORES=$(FLOW_THREADS) \
                 OR_SEED=$(FLOW_SEED) \
                 SKIP_REPORT_METRICS=1 \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ==============================================================================
# Partition
# ==============================================================================
FDP_PORT_WORK    = $(FLOW_BUILD)/fdp_port
FDP_PORT_RESULTS = $(FDP_PORT_WORK)/results/asap7/fdp_port/base
FDP_PORT_LOGS    = $(FDP_PORT_WORK)/logs/asap7/fdp_port/base
FDP_PORT_SYNTH   = $(FDP_PORT_RESULTS)/1_synth.odb
FDP_PORT_NETLIST = $(FDP_PORT_RESULTS)/1_2_yosys.v
FDP_PORT_FLOORPLAN = $(FDP_PORT_RESULTS)/2_floorplan.odb
FDP_PORT_GPL     = $(FDP_PORT_RESULTS)/3_3_place_gp.odb
FDP_PORT_GPL_ODB = $(FDP_PORT_GPL)
# What needs the placement depends on this target; CI empties it for the
# checks that it runs side by side once the placement is made, so that they
# do not check the flow's stages at the same time.
FDP_PORT_GPL_DEP ?= fdp_port-gpl
FDP_PORT_PLACED  = $(FDP_PORT_RESULTS)/3_place.odb
FDP_PORT_CTS     = $(FDP_PORT_RESULTS)/4_cts.odb
FDP_PORT_ROUTED  = $(FDP_PORT_RESULTS)/5_route.odb
FDP_PORT_BASE    = $(FDP_PORT_RESULTS)/6_final.odb
FDP_PORT_ECO1    = $(FDP_PORT_WORK)/results/asap7/fdp_port/eco1
FDP_PORT_ROUND1  = $(FDP_PORT_ECO1)/6_final.odb
FDP_PORT_ECO     = $(FDP_PORT_WORK)/results/asap7/fdp_port/eco
FDP_PORT_SWAPPED = $(FDP_PORT_ECO)/6_final.odb
FDP_PORT_CLOCK   = $(FDP_PORT_WORK)/results/asap7/fdp_port/clock
FDP_PORT_FINAL   = $(FDP_PORT_CLOCK)/6_final.odb
FDP_PORT_GDS     = $(FDP_PORT_CLOCK)/6_final.gds
FDP_PORT_VIEWS   = $(FDP_PORT_WORK)/views
FDP_PORT_LEF     = $(FDP_PORT_VIEWS)/fdp_port.lef
FDP_PORT_LIB_SLOW = $(FDP_PORT_VIEWS)/fdp_port_slow.lib
FDP_PORT_LIB_FAST = $(FDP_PORT_VIEWS)/fdp_port_fast.lib
FDP_PORT_LIB_TYP  = $(FDP_PORT_VIEWS)/fdp_port_typ.lib
FDP_PORT_LATENCY  = $(FDP_PORT_VIEWS)/fdp_port_slow_latency.txt

FDP_PORT_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=flow/fdp_port/config.mk NUM_CORES=$(FDP_PORT_THREADS) \
                WORK_HOME=$(FDP_PORT_WORK) FDP_PORT_FILES='$(FDP_PORT_FILES)'

.PHONY: fdp_port-synth fdp_port-floorplan fdp_port-gpl fdp_port-place fdp_port-abstract

fdp_port-synth: flow-files-fdp_port
	$(FDP_PORT_ORFS) synth

fdp_port-floorplan: fdp_port-synth
	@$(call flow_stale,$(FDP_PORT_RESULTS)/2_1_floorplan.odb,$(PORT_FLOORPLAN_INPUTS),$(FDP_PORT_RESULTS)/2_* $(FDP_PORT_RESULTS)/3_*)
	@$(call flow_stale,$(FDP_PORT_RESULTS)/3_3_place_gp.odb,$(FLOW_PLACE_INPUTS),$(FDP_PORT_RESULTS)/3_*)
	$(FDP_PORT_ORFS) floorplan

fdp_port-gpl: fdp_port-floorplan
	$(FDP_PORT_ORFS) 3_3_place_gp

fdp_port-place: fdp_port-floorplan
	$(FDP_PORT_ORFS) place

# Clock tree, routing and the final database with its GDS
.PHONY: fdp_port-cts fdp_port-route fdp_port-final

fdp_port-cts: fdp_port-place
	@$(call flow_stale,$(FDP_PORT_RESULTS)/4_1_cts.odb,$(PORT_CTS_INPUTS) $(FDP_PORT_PLACED),$(FDP_PORT_RESULTS)/4_* $(FDP_PORT_RESULTS)/5_* $(FDP_PORT_RESULTS)/6_*)
	$(FDP_PORT_ORFS) cts

# The partition routes through the flow's own global route stage, with its
# repair. The top still overflows and keeps its congested route.
FDP_PORT_ROUTE ?= repaired
FDP_TOP_ROUTE  ?= congested

fdp_port-route: fdp_port-cts
	@$(call flow_stale,$(FDP_PORT_RESULTS)/5_1_grt.odb,$(PORT_ROUTE_INPUTS) $(FDP_PORT_CTS),$(FDP_PORT_RESULTS)/5_* $(FDP_PORT_RESULTS)/6_*)
	test -e $(FDP_PORT_ROUTED) || $(MAKE) --no-print-directory -f flow/flow.mk fdp_port-route-$(FDP_PORT_ROUTE)

fdp_port-final: fdp_port-route
	$(FDP_PORT_ORFS) finish
	$(MAKE) --no-print-directory -f flow/flow.mk $(FDP_PORT_FINAL)

# The last slew, setup and hold misses are repaired on the routed database
# in three rounds, each against sign-off's own extraction of its start and in
# a flow variant of its own, which then gets its final report and GDS. The
# first round (eco1) adds and sizes cells and routes their nets again. The
# second (eco2) swaps threshold voltage flavours, and adds buffers for what
# the swaps leave. The last (eco) only swaps flavours, so that no wire moves
# and sign-off reads the slack that the round read; it takes the few
# picoseconds that the second round's rerouting moves. The last two also time
# hold at the typical corner, which sign-off checks.
FDP_PORT_ECO_SPEF  = build/signoff/fdp_port.pre_eco
FDP_PORT_ECO1_SPEF = build/signoff/fdp_port.eco1
FDP_PORT_ECO2_SPEF = build/signoff/fdp_port.eco2
FDP_PORT_ECO2      = $(FDP_PORT_WORK)/results/asap7/fdp_port/eco2
FDP_PORT_ROUND2    = $(FDP_PORT_ECO2)/6_final.odb
FDP_PORT_ECO_ARGS  = RUN_LOG_NAME_STEM=eco_repair RUN_SCRIPT=flow/scripts/eco_repair.tcl FDP_ECO_CLOCK_SLEW=60
FDP_PORT_ECO_TYP   = CORNERS='slow fast typ' TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# A round whose detailed route stops at a pin without an access point
# (DRT-1231) runs once more, with every net of that pin's instance routed
# again (eco_repair.tcl reads the first attempt's log).
port_eco_log   = $(FDP_PORT_WORK)/logs/asap7/fdp_port/$(1)/eco_repair
port_eco_round = $(FDP_PORT_ORFS) FLOW_VARIANT=$(1) $(FDP_PORT_ECO_ARGS) $(2) run || \
                 { cp $(call port_eco_log,$(1)).log $(call port_eco_log,$(1)).first.log && \
                   grep -q 'ERROR DRT-1231' $(call port_eco_log,$(1)).first.log && \
                   $(FDP_PORT_ORFS) FLOW_VARIANT=$(1) $(FDP_PORT_ECO_ARGS) $(2) \
                     FDP_ECO_RETRY_LOG=$(call port_eco_log,$(1)).first.log run; }

$(FDP_PORT_ROUND1): $(FDP_PORT_BASE) flow/scripts/eco_repair.tcl
	test $(FDP_PORT_ECO_SPEF)/parasitics/FF.spef -nt $(FDP_PORT_BASE) || \
	  $(SIGNOFF) run signoff/fdp_port.toml -D stage=base --only parasitics -j 2 --out $(FDP_PORT_ECO_SPEF)
	test -s $(FDP_PORT_ECO_SPEF)/parasitics/SS.spef && test -s $(FDP_PORT_ECO_SPEF)/parasitics/FF.spef
	rm -rf $(FDP_PORT_ECO1) && mkdir -p $(FDP_PORT_ECO1)
	$(call port_eco_round,eco1,FDP_ECO_ODB=$(FDP_PORT_BASE) \
	  FDP_ECO_SPEF_DIR=$(FDP_PORT_ECO_SPEF)/parasitics FDP_ECO_VT=0 FDP_ECO_SETUP_MARGIN=2 \
	  FDP_ECO_HOLD_MARGIN=3)
	cp $(FDP_PORT_ECO1)/6_1_fill.sdc $(FDP_PORT_ECO1)/6_final.sdc
	$(FDP_PORT_ORFS) FLOW_VARIANT=eco1 do-6_report do-gds

$(FDP_PORT_ROUND2): $(FDP_PORT_ROUND1) flow/scripts/eco_repair.tcl
	test $(FDP_PORT_ECO1_SPEF)/parasitics/FF.spef -nt $(FDP_PORT_ROUND1) || \
	  $(SIGNOFF) run signoff/fdp_port.toml -D stage=eco1 --only parasitics -j 2 --out $(FDP_PORT_ECO1_SPEF)
	test -s $(FDP_PORT_ECO1_SPEF)/parasitics/SS.spef && test -s $(FDP_PORT_ECO1_SPEF)/parasitics/FF.spef && \
	  test -s $(FDP_PORT_ECO1_SPEF)/parasitics/TT.spef
	rm -rf $(FDP_PORT_ECO2) && mkdir -p $(FDP_PORT_ECO2)
	$(call port_eco_round,eco2,FDP_ECO_ODB=$(FDP_PORT_ROUND1) \
	  FDP_ECO_SPEF_DIR=$(FDP_PORT_ECO1_SPEF)/parasitics FDP_ECO_VT=1 FDP_ECO_SETUP_MARGIN=5 \
	  FDP_ECO_HOLD_MARGIN=6 $(FDP_PORT_ECO_TYP))
	cp $(FDP_PORT_ECO2)/6_1_fill.sdc $(FDP_PORT_ECO2)/6_final.sdc
	$(FDP_PORT_ORFS) FLOW_VARIANT=eco2 do-6_report do-gds

$(FDP_PORT_SWAPPED): $(FDP_PORT_ROUND2) flow/scripts/eco_repair.tcl
	test $(FDP_PORT_ECO2_SPEF)/parasitics/FF.spef -nt $(FDP_PORT_ROUND2) || \
	  $(SIGNOFF) run signoff/fdp_port.toml -D stage=eco2 --only parasitics -j 2 --out $(FDP_PORT_ECO2_SPEF)
	test -s $(FDP_PORT_ECO2_SPEF)/parasitics/SS.spef && test -s $(FDP_PORT_ECO2_SPEF)/parasitics/FF.spef && \
	  test -s $(FDP_PORT_ECO2_SPEF)/parasitics/TT.spef
	rm -rf $(FDP_PORT_ECO) && mkdir -p $(FDP_PORT_ECO)
	$(FDP_PORT_ORFS) FLOW_VARIANT=eco $(FDP_PORT_ECO_ARGS) FDP_ECO_ODB=$(FDP_PORT_ROUND2) \
	  FDP_ECO_SPEF_DIR=$(FDP_PORT_ECO2_SPEF)/parasitics FDP_ECO_VT=1 FDP_ECO_SWAP_ONLY=1 FDP_ECO_SETUP_MARGIN=3 \
	  FDP_ECO_HOLD_MARGIN=3 $(FDP_PORT_ECO_TYP) run
	cp $(FDP_PORT_ECO)/6_1_fill.sdc $(FDP_PORT_ECO)/6_final.sdc
	$(FDP_PORT_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Clock leaf buffers that are already the largest, and whose clock pins
# still see more than 55 ps at the typical corner where sign-off reads 60,
# drive long wires: they are moved to the middle of their sinks, and only
# their nets and their neighbours' are routed again (flow variant clock,
# port_clock_move.tcl), against sign-off's own extraction of the swapped
# database. This is the partition's final database.
FDP_PORT_SWAP_SPEF = build/signoff/fdp_port.swapped

$(FDP_PORT_FINAL): $(FDP_PORT_SWAPPED) flow/scripts/port_clock_move.tcl
	test $(FDP_PORT_SWAP_SPEF)/parasitics/TT.spef -nt $(FDP_PORT_SWAPPED) || \
	  $(SIGNOFF) run signoff/fdp_port.toml -D stage=eco --only parasitics -j 3 --out $(FDP_PORT_SWAP_SPEF)
	test -s $(FDP_PORT_SWAP_SPEF)/parasitics/SS.spef && test -s $(FDP_PORT_SWAP_SPEF)/parasitics/TT.spef
	rm -rf $(FDP_PORT_CLOCK) && mkdir -p $(FDP_PORT_CLOCK)
	$(FDP_PORT_ORFS) FLOW_VARIANT=clock RUN_LOG_NAME_STEM=clock_move RUN_SCRIPT=flow/scripts/port_clock_move.tcl \
	  FDP_ECO_ODB=$(FDP_PORT_SWAPPED) FDP_ECO_SPEF_DIR=$(FDP_PORT_SWAP_SPEF)/parasitics FDP_CLOCK_MOVE_SLEW=55 \
	  $(FDP_PORT_ECO_TYP) run
	cp $(FDP_PORT_CLOCK)/6_1_fill.sdc $(FDP_PORT_CLOCK)/6_final.sdc
	$(FDP_PORT_ORFS) FLOW_VARIANT=clock do-6_report do-gds

# Each corner's view is written in a session of its own, because with several
# corners loaded the fast view gets the slow clock-to-output. The views come
# from the final database and its extracted wires, and also record the mean
# register latency that the top's tree is matched to.
fdp_port-abstract: fdp_port-final
	$(MAKE) --no-print-directory $(FDP_PORT_LIB_TYP)

# The views are written to a scratch folder and copied over only where their
# content changed, so that the top's stages see a new date only then.
FDP_PORT_VIEW_ARGS = FDP_VIEW_DIR=$(FDP_PORT_VIEWS)/new FDP_VIEW_ODB=$(FDP_PORT_FINAL) \
                     FDP_VIEW_SPEF=$(FDP_PORT_ECO)/6_final.spef RUN_SCRIPT=flow/scripts/port_views.tcl

$(FDP_PORT_LIB_TYP): $(FDP_PORT_FINAL) flow/scripts/port_views.tcl
	rm -rf $(FDP_PORT_VIEWS)/new
	$(FDP_PORT_ORFS) CORNERS=slow RUN_LOG_NAME_STEM=views_slow $(FDP_PORT_VIEW_ARGS) run
	$(FDP_PORT_ORFS) CORNERS=fast RUN_LOG_NAME_STEM=views_fast $(FDP_PORT_VIEW_ARGS) run
	$(FDP_PORT_ORFS) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_LOG_NAME_STEM=views_typ $(FDP_PORT_VIEW_ARGS) run
	for file in $(FDP_PORT_VIEWS)/new/*; do \
	  cmp -s $$file $(FDP_PORT_VIEWS)/$$(basename $$file) || cp $$file $(FDP_PORT_VIEWS)/; \
	done
	test -s $(FDP_PORT_LEF) && test -s $(FDP_PORT_LIB_SLOW) && test -s $(FDP_PORT_LIB_FAST) && \
	  test -s $(FDP_PORT_LATENCY) && test -s $@
	touch $@

# One stage again from its saved input, without make's dependency checks, so
# that a stage is rerun after a hook script changed (fdp_port-do-cts,
# fdp_port-do-route, fdp_port-do-finish, fdp_port-do-gds).
fdp_port-do-%:
	$(FDP_PORT_ORFS) do-$*

# Global route with its overflow kept, then the detailed router and the rest
fdp_port-route-congested:
	$(FDP_PORT_ORFS) RUN_LOG_NAME_STEM=5_1_grt RUN_SCRIPT=flow/scripts/global_route_congested.tcl run
	$(FDP_PORT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's global route with repair after it, then the detailed router
fdp_port-route-repaired:
	$(FDP_PORT_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A script of one's own in the stage environment (RUN_SCRIPT=...)
fdp_port-run:
	$(FDP_PORT_ORFS) run

# Slack, cells and worst paths of the placed partition
.PHONY: fdp_port-report
fdp_port-report: fdp_port-place
	$(FDP_PORT_ORFS) RUN_LOG_NAME_STEM=report_place \
	  FDP_REPORT_ODB=$(FDP_PORT_PLACED) FDP_REPORT_FILE=$(FDP_PORT_WORK)/place_report.txt \
	  RUN_SCRIPT=flow/scripts/report_place.tcl run

# ==============================================================================
# Top
# ==============================================================================
FDP_TOP_WORK    = $(FLOW_BUILD)/fdp_top
FDP_TOP_RESULTS = $(FDP_TOP_WORK)/results/asap7/fdp_top/base
FDP_TOP_LOGS    = $(FDP_TOP_WORK)/logs/asap7/fdp_top/base
FDP_TOP_NETLIST = $(FDP_TOP_RESULTS)/1_2_yosys.v
FDP_TOP_SYNTH_V = $(FDP_TOP_NETLIST)
FDP_TOP_SYNTH   = $(FDP_TOP_RESULTS)/1_synth.odb
FDP_TOP_PLACED  = $(FDP_TOP_RESULTS)/3_place.odb
FDP_TOP_CTS     = $(FDP_TOP_RESULTS)/4_cts.odb
FDP_TOP_ROUTED  = $(FDP_TOP_RESULTS)/5_route.odb
FDP_TOP_BASE    = $(FDP_TOP_RESULTS)/6_final.odb
FDP_TOP_SWAP    = $(FDP_TOP_WORK)/results/asap7/fdp_top/swap
FDP_TOP_FINAL   = $(FDP_TOP_SWAP)/6_final.odb
FDP_TOP_GDS     = $(FDP_TOP_SWAP)/6_final.gds
FDP_TOP_ECO     = $(FDP_TOP_WORK)/results/asap7/fdp_top/eco
FDP_TOP_ECO_FINAL = $(FDP_TOP_ECO)/6_final.odb

# The top runs every stage at eight threads (its runs repeat exactly only at
# a fixed count); the partition at FLOW_THREADS. Its detailed route, the
# longest stage, runs alone on the machine at fourteen (from run top-s20).
FDP_TOP_THREADS ?= 8
FDP_TOP_ROUTE_THREADS ?= 14

# The beat stores' bit-slice placement (top_datapath_place.tcl) is a trial
# step, off in the flow: FDP_TOP_STORE_PLACE=1 turns it on, and the
# environment's FDP_STORE_ROWS, FDP_STORE_FILL and FDP_STORE_STACK set its
# shape (Top on the Present RTL, section 16).
FDP_TOP_STORE_PLACE ?= 0

FDP_TOP_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=flow/fdp_top/config.mk NUM_CORES=$(FDP_TOP_THREADS) \
               FDP_STORE_PLACE=$(FDP_TOP_STORE_PLACE) \
               WORK_HOME=$(FDP_TOP_WORK) FDP_TOP_FILES='$(FDP_TOP_FILES)' \
               FDP_PORT_LEF=$(FDP_PORT_LEF) \
               FDP_PORT_LIB_SLOW=$(FDP_PORT_LIB_SLOW) \
               FDP_PORT_LIB_FAST=$(FDP_PORT_LIB_FAST) \
               FDP_PORT_LATENCY=$(FDP_PORT_LATENCY) \
               FDP_PORT_GDS=$(FDP_PORT_GDS)

.PHONY: fdp_top-synth fdp_top-place fdp_top-report

# The netlist needs only the partition's ports (a black box); the database
# and everything after it need the partition's views.
fdp_top-synth: flow-files-fdp_top
	@$(call flow_stale,$(FDP_TOP_RESULTS)/1_1_yosys_canonicalize.rtlil,$(TOP_SYNTH_INPUTS),$(FDP_TOP_RESULTS)/1_* $(FDP_TOP_RESULTS)/2_* $(FDP_TOP_RESULTS)/3_*)
	$(FDP_TOP_ORFS) $(FDP_TOP_NETLIST)

fdp_top-place: fdp_top-synth fdp_port-abstract
	@$(call flow_stale,$(FDP_TOP_RESULTS)/2_1_floorplan.odb,$(TOP_FLOORPLAN_INPUTS) $(FDP_PORT_LEF),$(FDP_TOP_RESULTS)/2_* $(FDP_TOP_RESULTS)/3_*)
	@$(call flow_stale,$(FDP_TOP_RESULTS)/3_3_place_gp.odb,$(TOP_PLACE_INPUTS),$(FDP_TOP_RESULTS)/3_*)
	$(FDP_TOP_ORFS) place

# Clock tree, routing and the final database with its GDS
.PHONY: fdp_top-cts fdp_top-route fdp_top-final

fdp_top-cts: fdp_top-place
	@$(call flow_stale,$(FDP_TOP_RESULTS)/4_1_cts.odb,$(TOP_CTS_INPUTS) $(FDP_TOP_PLACED) $(FDP_PORT_LATENCY),$(FDP_TOP_RESULTS)/4_* $(FDP_TOP_RESULTS)/5_* $(FDP_TOP_RESULTS)/6_*)
	$(FDP_TOP_ORFS) cts

# Global route is a target of its own, so that it can be judged before the
# detailed router starts; a detailed route that stopped starts again from it.
.PHONY: fdp_top-grt
FDP_TOP_GRT = $(FDP_TOP_RESULTS)/5_1_grt.odb

fdp_top-grt: fdp_top-cts
	@$(call flow_stale,$(FDP_TOP_RESULTS)/4_2_trunk.odb,$(TOP_ROUTE_INPUTS) $(FDP_TOP_CTS),$(FDP_TOP_RESULTS)/4_2_* $(FDP_TOP_RESULTS)/5_* $(FDP_TOP_RESULTS)/6_*)
	test -e $(FDP_TOP_GRT) || $(MAKE) --no-print-directory -f flow/flow.mk fdp_top-grt-$(FDP_TOP_ROUTE)

fdp_top-route: fdp_top-grt
	test -e $(FDP_TOP_ROUTED) || $(FDP_TOP_ORFS) NUM_CORES=$(FDP_TOP_ROUTE_THREADS) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

fdp_top-final: fdp_top-route
	$(FDP_TOP_ORFS) finish
	$(MAKE) --no-print-directory -f flow/flow.mk $(FDP_TOP_FINAL)

# Threshold voltage swaps on the routed database (flow variant swap,
# top_eco_swap.tcl), against sign-off's own extraction of the base's final
# database. No wire moves, so sign-off reads the slack that the swaps read.
# This is the top's final database.
$(FDP_TOP_FINAL): $(FDP_TOP_BASE) flow/scripts/top_eco_swap.tcl
	test $(FDP_TOP_ECO_SPEF)/parasitics/FF.spef -nt $(FDP_TOP_BASE) || \
	  $(SIGNOFF) run signoff/fdp_top.toml -D work=$(FDP_TOP_WORK) -D stage=base --only parasitics -j 2 \
	    --out $(FDP_TOP_ECO_SPEF)
	test -s $(FDP_TOP_ECO_SPEF)/parasitics/SS.spef && test -s $(FDP_TOP_ECO_SPEF)/parasitics/FF.spef
	rm -rf $(FDP_TOP_SWAP) && mkdir -p $(FDP_TOP_SWAP)
	$(FDP_TOP_ORFS) FLOW_VARIANT=swap RUN_LOG_NAME_STEM=eco_swap RUN_SCRIPT=flow/scripts/top_eco_swap.tcl \
	  FDP_ECO_ODB=$(FDP_TOP_BASE) FDP_ECO_SPEF_DIR=$(FDP_TOP_ECO_SPEF)/parasitics \
	  FDP_ECO_SETUP_MARGIN=0 FDP_ECO_HOLD_MARGIN=3 FDP_ECO_SWAP_PASSES=3 FDP_ECO_HOLD_ENDS=500 run
	cp $(FDP_TOP_SWAP)/6_1_fill.sdc $(FDP_TOP_SWAP)/6_final.sdc
	$(FDP_TOP_ORFS) FLOW_VARIANT=swap do-6_report do-gds

# The last slew, clock-pin slew and hold misses, repaired by buffers and
# sizing on the swapped database with only the nets around the changed
# cells routed again (flow variant fix, top_eco_fix.tcl), against the same
# extraction as the swaps, which moved no wire. Its incremental global
# route did not end on the top (run top-s13-fix, stopped after 50
# minutes); with a global route of the whole top on the kept wires (22
# minutes, no overflow) the detailed router stopped on a kept net's pin
# without an access point (DRT-1231, run top-s13-fix2). The stage is
# therefore a target of its own and not in the flow's chain: the top's
# final database stays that of the swaps.
FDP_TOP_FIX       = $(FDP_TOP_WORK)/results/asap7/fdp_top/fix
FDP_TOP_FIX_FINAL = $(FDP_TOP_FIX)/6_final.odb

.PHONY: fdp_top-fix
fdp_top-fix: fdp_top-final
	$(MAKE) --no-print-directory -f flow/flow.mk $(FDP_TOP_FIX_FINAL)

$(FDP_TOP_FIX_FINAL): $(FDP_TOP_FINAL) flow/scripts/top_eco_fix.tcl flow/scripts/top_eco_route.tcl \
                      flow/scripts/top_route_prep.tcl
	test -s $(FDP_TOP_ECO_SPEF)/parasitics/SS.spef && test -s $(FDP_TOP_ECO_SPEF)/parasitics/FF.spef
	rm -rf $(FDP_TOP_FIX) && mkdir -p $(FDP_TOP_FIX)
	$(FDP_TOP_ORFS) FLOW_VARIANT=fix RUN_LOG_NAME_STEM=eco_fix RUN_SCRIPT=flow/scripts/top_eco_fix.tcl \
	  FDP_ECO_ODB=$(FDP_TOP_FINAL) FDP_ECO_SPEF_DIR=$(FDP_TOP_ECO_SPEF)/parasitics \
	  FDP_ECO_CLOCK_SLEW=60 FDP_ECO_SLEW_MARGIN=20 FDP_ECO_HOLD_MARGIN=3 FDP_ECO_GRT_MODE=full \
	  FDP_ECO_GRT_ARGS='-congestion_iterations 10 -allow_congestion -verbose' FASTROUTE_TCL=flow/scripts/top_eco_route.tcl run
	cp $(FDP_TOP_FIX)/6_1_fill.sdc $(FDP_TOP_FIX)/6_final.sdc
	$(FDP_TOP_ORFS) FLOW_VARIANT=fix do-6_report do-gds

# The repair round with buffers and a reroute on the routed database is a
# target of its own until sign-off reads what it read (run top-s10-eco:
# -164.79 ps on its estimates, -1,445.9 ps at sign-off); the top's final
# database is that of the swaps above.
.PHONY: fdp_top-eco
fdp_top-eco: fdp_top-final
	$(MAKE) --no-print-directory -f flow/flow.mk $(FDP_TOP_ECO_FINAL)

fdp_top-do-%:
	$(FDP_TOP_ORFS) do-$*

# Repair on the routed database (flow variant eco), against sign-off's own
# extraction of the base's final database, one corner a session: slew and
# capacitance, setup and hold (top_eco_repair.tcl), with an incremental
# global route on the top's own layer capacity (top_eco_route.tcl). Only
# new, resized and moved cells are placed; only their nets are routed again,
# with those of the cells that abut them.
FDP_TOP_ECO_SPEF = $(FDP_TOP_WORK)/signoff_base

$(FDP_TOP_ECO_FINAL): $(FDP_TOP_BASE) flow/scripts/top_eco_repair.tcl \
                  flow/scripts/top_eco_route.tcl flow/scripts/top_route_prep.tcl
	test $(FDP_TOP_ECO_SPEF)/parasitics/FF.spef -nt $(FDP_TOP_BASE) || \
	  $(SIGNOFF) run signoff/fdp_top.toml -D work=$(FDP_TOP_WORK) -D stage=base --only parasitics -j 2 \
	    --out $(FDP_TOP_ECO_SPEF)
	test -s $(FDP_TOP_ECO_SPEF)/parasitics/SS.spef && test -s $(FDP_TOP_ECO_SPEF)/parasitics/FF.spef
	rm -rf $(FDP_TOP_ECO) && mkdir -p $(FDP_TOP_ECO)
	$(FDP_TOP_ORFS) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=eco_repair RUN_SCRIPT=flow/scripts/top_eco_repair.tcl \
	  FDP_ECO_CLOCK_SLEW=60 FDP_ECO_ODB=$(FDP_TOP_BASE) FDP_ECO_SPEF_DIR=$(FDP_TOP_ECO_SPEF)/parasitics \
	  FDP_ECO_SETUP_MARGIN=0 FDP_ECO_HOLD_MARGIN=3 \
	  FDP_ECO_GRT_ARGS='-congestion_iterations 10 -allow_congestion -verbose' FASTROUTE_TCL=flow/scripts/top_eco_route.tcl run
	cp $(FDP_TOP_ECO)/6_1_fill.sdc $(FDP_TOP_ECO)/6_final.sdc
	$(FDP_TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The clock trunk is routed alone first (top_trunk_route.tcl), then every
# other net globally with the overflow kept (top_global_route.tcl), and the
# detailed router takes that global route as it is. Timing is to be
# repaired on the routed database (fdp_top-eco, above), once its reroute
# converges. A repair on global-route
# parasitics with incremental reroutes put its new nets on M2 in the spine,
# and the detailed route of that database did not converge (run top-s6a
# route); the same global route without the repair routed (run top-s8a, Top
# Fourth Pass Routed).
# Each step writes its database only at its end, so a step that was stopped
# is run again and the ones before it are kept.
fdp_top-grt-congested:
	test -e $(FDP_TOP_RESULTS)/4_2_trunk.odb || \
	  $(FDP_TOP_ORFS) RUN_LOG_NAME_STEM=4_2_trunk RUN_SCRIPT=flow/scripts/top_trunk_route.tcl run
	test -e $(FDP_TOP_RESULTS)/5_1_1_groute.odb || \
	  $(FDP_TOP_ORFS) RUN_LOG_NAME_STEM=5_1_1_groute RUN_SCRIPT=flow/scripts/top_global_route.tcl run
	cp $(FDP_TOP_RESULTS)/5_1_1_groute.sdc $(FDP_TOP_RESULTS)/5_1_grt.sdc
	cp $(FDP_TOP_RESULTS)/5_1_1_groute.odb $(FDP_TOP_RESULTS)/5_1_grt.odb

fdp_top-grt-repaired:
	$(FDP_TOP_ORFS) do-5_1_grt

fdp_top-run:
	$(FDP_TOP_ORFS) run

# A short global route of the placed top, to judge a placement before the
# clock tree (log grt_probe, report grt_probe_congestion.rpt)
.PHONY: fdp_top-grt-probe
fdp_top-grt-probe: fdp_top-place
	$(FDP_TOP_ORFS) RUN_LOG_NAME_STEM=grt_probe RUN_SCRIPT=flow/scripts/top_grt_probe.tcl run

fdp_top-report: fdp_top-place
	$(FDP_TOP_ORFS) RUN_LOG_NAME_STEM=report_place \
	  FDP_REPORT_ODB=$(FDP_TOP_PLACED) FDP_REPORT_FILE=$(FDP_TOP_WORK)/place_report.txt \
	  RUN_SCRIPT=flow/scripts/report_place.tcl run

# ==============================================================================
# Pictures
# ==============================================================================
.PHONY: fdp_port-image fdp_top-image

fdp_port-image: fdp_port-place
	$(FDP_PORT_ORFS) RUN_LOG_NAME_STEM=image FDP_IMAGE_ODB=$(FDP_PORT_PLACED) \
	  FDP_IMAGE_FILE=$(FDP_PORT_WORK)/fdp_port_placed.png RUN_SCRIPT=flow/scripts/save_image.tcl run

fdp_top-image: fdp_top-place
	$(FDP_TOP_ORFS) RUN_LOG_NAME_STEM=image FDP_IMAGE_ODB=$(FDP_TOP_PLACED) \
	  FDP_IMAGE_FILE=$(FDP_TOP_WORK)/fdp_top_placed.png FDP_IMAGE_AREA="$(FDP_TOP_DETAIL)" \
	  RUN_SCRIPT=flow/scripts/save_image.tcl run

# Pictures of the routed levels
.PHONY: fdp_port-image-routed fdp_top-image-routed

fdp_port-image-routed: fdp_port-final
	$(FDP_PORT_ORFS) RUN_LOG_NAME_STEM=image_routed FDP_IMAGE_ODB=$(FDP_PORT_FINAL) \
	  FDP_IMAGE_FILE=$(FDP_PORT_WORK)/fdp_port_routed.png RUN_SCRIPT=flow/scripts/save_image.tcl run

fdp_top-image-routed: fdp_top-final
	$(FDP_TOP_ORFS) RUN_LOG_NAME_STEM=image_routed FDP_IMAGE_ODB=$(FDP_TOP_FINAL) \
	  FDP_IMAGE_FILE=$(FDP_TOP_WORK)/fdp_top_routed.png FDP_IMAGE_AREA="$(FDP_TOP_DETAIL)" \
	  RUN_SCRIPT=flow/scripts/save_image.tcl run

# The spine and two partitions' north ends around the centre
FDP_TOP_DETAIL ?= 330 180 510 280

# ==============================================================================
# Checks
# ==============================================================================
.PHONY: flow-files-fdp_port flow-files-fdp_top

flow-files-fdp_port flow-files-fdp_top: flow-files-%:
	@test -n "$(strip $(if $(filter fdp_port,$*),$(FDP_PORT_FILES),$(FDP_TOP_FILES)))" || \
	  { echo "Error: no file list for $* (designs/$*.json, key files)"; exit 1; }

# Floorplan and scan targets. CI holds the partition at global placement, on
# a legalized copy; check-floorplan-placed holds both levels after detailed
# placement.
CHECK_FLOORPLAN = $(OPENROAD) -python scripts/check_floorplan.py
FDP_PORT_GPL_LEGAL = $(FDP_PORT_WORK)/gpl_legal.odb

.PHONY: check-floorplan check-floorplan-placed check-floorplan-final check-floorplan-selftest

check-floorplan: $(FDP_PORT_GPL_DEP)
	$(FDP_PORT_ORFS) RUN_LOG_NAME_STEM=gpl_legal FDP_LEGAL_IN=$(FDP_PORT_GPL) \
	  FDP_LEGAL_OUT=$(FDP_PORT_GPL_LEGAL) RUN_SCRIPT=flow/scripts/legal_copy.tcl run
	$(CHECK_FLOORPLAN) --level fdp_port --odb $(FDP_PORT_GPL_LEGAL) --config flow/fdp_port/config.mk

check-floorplan-placed: fdp_port-place fdp_top-place
	$(CHECK_FLOORPLAN) --level fdp_port --odb $(FDP_PORT_PLACED) --config flow/fdp_port/config.mk
	$(CHECK_FLOORPLAN) --level fdp_top --odb $(FDP_TOP_PLACED) --config flow/fdp_top/config.mk

check-floorplan-final: fdp_port-final fdp_top-final
	$(CHECK_FLOORPLAN) --level fdp_port --odb $(FDP_PORT_FINAL) --config flow/fdp_port/config.mk
	$(CHECK_FLOORPLAN) --level fdp_top --odb $(FDP_TOP_FINAL) --config flow/fdp_top/config.mk

check-floorplan-selftest:
	tests/cases/run_floorplan_cases.sh

# The partition through global placement, then its constraints in the flow's
# and both sign-off modes, its macros and its supplies.
.PHONY: ci-flow

# The three modes' checks read the same placement and run side by side
ci-flow: $(FDP_PORT_GPL_DEP)
	status=0; pids=; \
	for mode in flow func shift; do \
	  $(FDP_PORT_ORFS) RUN_LOG_NAME_STEM=ci_$$mode FDP_CI_MODE=$$mode FDP_CI_ODB=$(FDP_PORT_GPL) \
	    RUN_SCRIPT=flow/scripts/ci_checks.tcl run > $(FDP_PORT_WORK)/ci_$$mode.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(FDP_PORT_WORK)/ci_flow.out $(FDP_PORT_WORK)/ci_func.out $(FDP_PORT_WORK)/ci_shift.out; exit $$status

# ==============================================================================
# Picture of the placed top with the partitions' SRAMs and cells
# ==============================================================================
# The top's database holds the partitions as abstracts, so their contents are
# drawn from the partition's own placement at each instance.
.PHONY: fdp_top-picture

FDP_TOP_PICTURE = $(FDP_TOP_WORK)/fdp_top_full.png

fdp_top-picture: fdp_top-place fdp_port-place
	BOXES_ODB=$(FDP_TOP_PLACED) BOXES_OUT=$(FDP_TOP_WORK)/top_boxes.txt $(OPENROAD) -exit -no_init flow/scripts/layout_boxes.tcl
	BOXES_ODB=$(FDP_PORT_PLACED) BOXES_OUT=$(FDP_PORT_WORK)/port_boxes.txt $(OPENROAD) -exit -no_init flow/scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} flow/scripts/layout_picture.py $(FDP_TOP_WORK)/top_boxes.txt $(FDP_PORT_WORK)/port_boxes.txt $(FDP_TOP_PICTURE) 1400
