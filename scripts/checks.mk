# ------------------------------------------------------------------------------
# checks.mk
# Four-state, scan shift and SLVT checks
# ------------------------------------------------------------------------------

PYTHON       ?= python3
CHECKS_BUILD  = build/checks

# Placed databases of both levels, as flow/flow.mk names them
CHECK_PORT_ODB ?= build/flow/fdp_port/results/asap7/fdp_port/base/3_place.odb
CHECK_TOP_ODB  ?= build/flow/fdp_top/results/asap7/fdp_top/base/3_place.odb

# Final layouts of both levels, as flow/flow.mk names them
CHECK_PORT_GDS ?= build/flow/fdp_port/results/asap7/fdp_port/clock/6_final.gds
CHECK_TOP_GDS  ?= build/flow/fdp_top/results/asap7/fdp_top/swap/6_final.gds
METAL_SPACE_THREADS ?= 8

.PHONY: metal-space metal-space-port metal-space-top
.PHONY: fourstate scan-shift scan-shift-port scan-shift-top slvt-share flat-timing checks-selftest

# ==============================================================================
# Four-state reset simulation of the top
# ==============================================================================
fourstate:
	$(PYTHON) scripts/fourstate_sim.py --design designs/fdp_top.json --spec doc/interface.rst \
	  --build $(CHECKS_BUILD)/fourstate

# ==============================================================================
# Scan shift through every chain
# ==============================================================================
# The top's own chains are on scan ports 34 to 32. The partitions stand as
# empty blocks there, with their ports from the partition's netlist.
scan-shift: scan-shift-port scan-shift-top

scan-shift-port:
	$(PYTHON) scripts/scan_shift.py --odb $(CHECK_PORT_ODB) --top fdp_port --design designs/fdp_port.json \
	  --bits 0-3 --chains 4 --threads 2 --build $(CHECKS_BUILD)/scan_shift/fdp_port

scan-shift-top: scan-shift-port
	$(PYTHON) scripts/scan_shift.py --odb $(CHECK_TOP_ODB) --top fdp_top --design designs/fdp_top.json \
	  --bits 32-34 --chains 3 --threads 2 --stub-from $(CHECKS_BUILD)/scan_shift/fdp_port/fdp_port.v \
	  --build $(CHECKS_BUILD)/scan_shift/fdp_top

# ==============================================================================
# SLVT share of standard cells
# ==============================================================================
slvt-share:
	$(PYTHON) scripts/slvt_share.py --odb $(CHECK_PORT_ODB) --top fdp_port --build $(CHECKS_BUILD)/slvt/fdp_port
	$(PYTHON) scripts/slvt_share.py --odb $(CHECK_TOP_ODB) --top fdp_top --build $(CHECKS_BUILD)/slvt/fdp_top

# ==============================================================================
# Flat timing across the hierarchy
# ==============================================================================
# Reads the sign-off runs' netlists and SPEF of both levels
FLAT_PORT_DIR ?= build/signoff/fdp_port
FLAT_TOP_DIR  ?= build/signoff/fdp_top

flat-timing:
	$(PYTHON) scripts/flat_timing.py --port-dir $(FLAT_PORT_DIR) --top-dir $(FLAT_TOP_DIR) --jobs 2 \
	  --build build/flat

# ==============================================================================
# Metal spacing by the kit's whole M2 and M3 table, over the whole layout
# ==============================================================================
# Sign-off's deck reads part of a large die and counts no gap at an edge of
# 36 nm or less; this check reads all of each layout and every gap. The
# top's layout holds the partitions' GDS, so both levels run to the end and
# the target fails if either did.
metal-space:
	status=0; \
	$(MAKE) --no-print-directory metal-space-port || status=1; \
	$(MAKE) --no-print-directory metal-space-top || status=1; \
	exit $$status

metal-space-port:
	$(PYTHON) scripts/metal_space.py --gds $(CHECK_PORT_GDS) --top fdp_port --threads $(METAL_SPACE_THREADS) \
	  --build $(CHECKS_BUILD)/metal_space/fdp_port

metal-space-top:
	$(PYTHON) scripts/metal_space.py --gds $(CHECK_TOP_GDS) --top fdp_top --threads $(METAL_SPACE_THREADS) \
	  --build $(CHECKS_BUILD)/metal_space/fdp_top

# ==============================================================================
# Each check on its bad inputs
# ==============================================================================
checks-selftest:
	PYTHON=$(PYTHON) tests/cases/run_check_cases.sh

# ==============================================================================
# Static IR drop of the top's grid
# ==============================================================================
# Each partition's current is spread over the grid nodes on its own supply pin
# shapes, and each cell's current goes to its own pins. A partition whose row
# in the power file is missing or zero counts with TOP_IR_PARTITION_MW.
TOP_IR_ODB          ?= build/signoff/fdp_top/layout/final.odb
TOP_IR_POWER        ?= build/signoff/fdp_top/power/instances.tsv
TOP_IR_PARTITION_MW ?= 45.1
TOP_IR_LIMIT        ?= 1.0
TOP_IR_BUILD        ?= $(CHECKS_BUILD)/top_ir

.PHONY: top-ir

top-ir:
	$(PYTHON) scripts/top_ir.py --odb $(TOP_IR_ODB) --power $(TOP_IR_POWER) \
	  --partition-mw $(TOP_IR_PARTITION_MW) --limit $(TOP_IR_LIMIT) --build $(TOP_IR_BUILD)
