# =============================================================================
# Makefile
# Build, check and sign-off targets for Deauville-FDP
# =============================================================================

SHELL    := /bin/bash
LEVELS   := fdp_port fdp_top
SIGNOFF  ?= signoff
PYTHON   ?= python3

.PHONY: all test ci bench mutants early check-ci signoff clean

all: signoff

# -----------------------------------------------------------------------------
# Flow, model and own checks
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/eco_trial.mk
-include model/model.mk
-include scripts/checks.mk

# -----------------------------------------------------------------------------
# Function checks on both levels
# -----------------------------------------------------------------------------

# The bench with its coverage and mutants. The top's draw of mutants spends
# most of its time in proofs, so it gets more jobs than the partition's.
BENCH_CHECKS        := lock,design,bench,coverage,mutants
BENCH_JOBS_fdp_port ?= 4
BENCH_JOBS_fdp_top  ?= 8

bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS) -j $(BENCH_JOBS_$*) --out build/signoff/$*.bench

mutants: $(LEVELS:%=mutants-%)

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j 4 --out build/signoff/$*.mutants

# -----------------------------------------------------------------------------
# Early sign-off of each level's constraints
# -----------------------------------------------------------------------------

early: early-fdp_port early-fdp_top

early-fdp_port: $(FDP_PORT_GPL_DEP)
	$(SIGNOFF) run signoff/fdp_port.toml --early $(FDP_PORT_GPL_ODB) -j 4 --out build/signoff/fdp_port.early

early-fdp_top: fdp_top-synth
	$(SIGNOFF) run signoff/fdp_top.toml -D views=blackbox --early $(FDP_TOP_SYNTH_V) -j 4 --out build/signoff/fdp_top.early

# -----------------------------------------------------------------------------
# Continuous integration: the README's test command
# -----------------------------------------------------------------------------

test: ci

# The steps run side by side as separate makes, each with its own log,
# because the flow's own make must not share a job server with the others:
# the bench checks of both levels, the checks' bad cases, the top's
# synthesis with its early check, and the partition's flow through global
# placement, after which its constraint checks, its early check and the
# floorplan checker run together. Every step runs to its end, and CI fails
# if any did.
CI_LOGS := build/ci
CI_STEPS := bench-fdp_port bench-fdp_top checks-selftest check-floorplan-selftest early-fdp_top \
            ci-flow early-fdp_port check-floorplan

# CI's short partition flow runs at the flow's own eight threads, so that
# its placement is the flow's. Its global placement is the longest step of
# CI: at four threads beside the bench checks it took 10 min 55 s and CI
# 19 min 44 s on a 2.0 GHz machine of 15 cores (commit a511383).
ci: export FDP_PORT_THREADS = 8
ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	step() { MAKEFLAGS= $(MAKE) --no-print-directory "$$@" > $(CI_LOGS)/$$1.log 2>&1; echo "$$1 $$?" >> $(CI_LOGS)/status; }; \
	step bench-fdp_port & step bench-fdp_top & step checks-selftest & step check-floorplan-selftest & \
	step early-fdp_top & \
	{ if MAKEFLAGS= $(MAKE) --no-print-directory fdp_port-gpl > $(CI_LOGS)/fdp_port-gpl.log 2>&1; then \
	    step ci-flow FDP_PORT_GPL_DEP= & step early-fdp_port FDP_PORT_GPL_DEP= & \
	    step check-floorplan FDP_PORT_GPL_DEP= & wait; \
	  else tail -n 20 $(CI_LOGS)/fdp_port-gpl.log; for name in ci-flow early-fdp_port check-floorplan; do echo "$$name 2" >> $(CI_LOGS)/status; done; fi; } & \
	wait; \
	for name in bench-fdp_port bench-fdp_top; do grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) |^        (fail|note)' $(CI_LOGS)/$$name.log; done; \
	for name in $(CI_STEPS); do grep -q "^$$name 0$$" $(CI_LOGS)/status || tail -n 20 $(CI_LOGS)/$$name.log; done; \
	sort $(CI_LOGS)/status; \
	failed=0; for name in $(CI_STEPS); do grep -q "^$$name 0$$" $(CI_LOGS)/status || failed=$$((failed + 1)); done; \
	echo "$$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed"; test $$failed = 0

# -----------------------------------------------------------------------------
# Full sign-off of every level
# -----------------------------------------------------------------------------
# Every level is built to GDS, then signed off whole, then the own checks run
# on the final databases. Steps that do not depend on each other overlap: the
# partition's sign-off runs while the top is built (six jobs beside the
# top's eight threads), and the own checks that
# read only the layouts run beside the top's sign-off; flat timing and the
# top's IR check read that sign-off's extraction and power, so they come
# last. Each step has its own log and exit status in the summary; a step
# that fails does not stop the others, and the target fails at the end if
# any step did.
SIGNOFF_JOBS ?= 8
SIGNOFF_PORT_JOBS ?= 6
SIGNOFF_LOGS := build/signoff/logs
LAYOUT_CHECKS := check-floorplan-placed scan-shift fourstate slvt-share metal-space
SIGNOFF_CHECKS := $(LAYOUT_CHECKS) flat-timing top-ir

.PHONY: signoff signoff-fdp_port signoff-fdp_top signoff-checks signoff-run-fdp_port signoff-run-fdp_top \
        $(SIGNOFF_CHECKS:%=signoff-check-%)

signoff_step = { start=$$(date +%s); MAKEFLAGS= $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
                 code=$$?; echo "$(1): exit $$code, $$(( ($$(date +%s) - start) / 60 )) min" >> $(SIGNOFF_LOGS)/summary.txt; \
                 test $$code = 0; }

signoff:
	mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/summary.txt
	status=0; \
	$(call signoff_step,fdp_port-abstract) || status=1; \
	( $(call signoff_step,signoff-run-fdp_port) ) & port=$$!; \
	$(call signoff_step,fdp_top-final) || status=1; \
	( $(call signoff_step,signoff-run-fdp_top) ) & top=$$!; \
	for check in $(LAYOUT_CHECKS); do $(call signoff_step,signoff-check-$$check) || status=1; done; \
	wait $$port || status=1; wait $$top || status=1; \
	for check in flat-timing top-ir; do $(call signoff_step,signoff-check-$$check) || status=1; done; \
	cat $(SIGNOFF_LOGS)/summary.txt; exit $$status

# One level built and signed off, or the own checks, each on its own
signoff-fdp_port: fdp_port-abstract
	$(MAKE) --no-print-directory signoff-run-fdp_port

signoff-fdp_top: fdp_top-final
	$(MAKE) --no-print-directory signoff-run-fdp_top

signoff-checks: fdp_port-final fdp_top-final
	status=0; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory signoff-check-$$check || status=1; done; \
	exit $$status

# The sign-off runs and checks alone, on what the flow has built
signoff-run-fdp_port:
	$(SIGNOFF) run signoff/fdp_port.toml -j $(SIGNOFF_PORT_JOBS) --out build/signoff/fdp_port

signoff-run-fdp_top:
	$(SIGNOFF) run signoff/fdp_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/fdp_top

$(SIGNOFF_CHECKS:%=signoff-check-%): signoff-check-%:
	$(MAKE) --no-print-directory $* CHECK_PORT_ODB=$(FDP_PORT_FINAL) CHECK_TOP_ODB=$(FDP_TOP_FINAL) \
	  CHECK_PORT_GDS=$(FDP_PORT_GDS) CHECK_TOP_GDS=$(FDP_TOP_GDS)

clean:
	rm -rf build/*
