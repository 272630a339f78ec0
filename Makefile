# ============================================================================
# Makefile : shape filter, synthesis and layout of the feature extractor
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
OPENROAD  ?= openroad
THREADS   ?= 4

BUILD     := $(CURDIR)/build
RTL_DIR   ?= $(CURDIR)/rtl
SYNTH     := $(BUILD)/synth
ORFS_WORK := $(BUILD)/orfs

# ============================================================================
# Shape filter
# ============================================================================

SHAPES       := $(BUILD)/shapes/sram_shapes.txt
SHAPE_FILTER := $(PYTHON) scripts/sram_shapes.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef

.PHONY: shapes test-shapes

shapes:
	$(SHAPE_FILTER) --output $(SHAPES) $(RTL_DIR)

# The withdrawn 256x128 bank must stop the filter, and for that reason.
test-shapes:
	@mkdir -p $(BUILD)/shapes
	@if $(SHAPE_FILTER) --output $(BUILD)/shapes/test_shapes.txt tests/cases/shape_filter \
	     2> $(BUILD)/shapes/test_shapes.log; then \
	  echo "test-shapes: the filter passed fakeram_256x128"; exit 1; \
	fi
	@grep -q "fakeram_256x128 is withdrawn" $(BUILD)/shapes/test_shapes.log || \
	  { echo "test-shapes: the filter stopped for another reason:"; cat $(BUILD)/shapes/test_shapes.log; exit 1; }
	@echo "test-shapes: the filter stopped fakeram_256x128"

# ============================================================================
# Synthesis
# ============================================================================

# Netlists for the layout stages:
#   build/synth/fex_stripe.v   partition
#   build/synth/fex_top.v      top, with fex_stripe as a black box
# Each comes with NAME.stat.txt (Yosys cell report) and NAME.sha256, the
# content stamp of its RTL, configuration and settings. Synthesis runs again
# only when that stamp changes, whatever the files' dates.
STRIPE_NETLIST := $(SYNTH)/fex_stripe.v
TOP_NETLIST    := $(SYNTH)/fex_top.v

# The platform's list is repeated here with DFFHQx4, which has no scan twin.
# It must be given on the command line, since the platform overwrites it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
        RTL_DIR=$(RTL_DIR) DONT_USE_CELLS='$(DONT_USE_CELLS)'

CONFIG_fex_stripe := flow/stripe/config.mk
CONFIG_fex_top    := flow/top/config.mk

RTL_fex_stripe := $(sort $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/stripe/*.sv))
RTL_fex_top    := $(sort $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/stripe/*.sv $(RTL_DIR)/top/*.sv))

# The top reads the partition's abstract and slow view once the layout
# stages have written them (STRIPE_LEF and STRIPE_LIB_SS of flow/pnr.mk).
INPUTS_fex_stripe  = $(RTL_fex_stripe) $(CONFIG_fex_stripe) flow/synth/keep_array_names.tcl
INPUTS_fex_top     = $(RTL_fex_top) $(CONFIG_fex_top) flow/top/blackbox.tcl flow/synth/keep_array_names.tcl \
                     $(wildcard $(STRIPE_LEF) $(STRIPE_LIB_SS))

.PHONY: synth-stripe synth-top FORCE
.PRECIOUS: $(SYNTH)/%.sha256

synth-stripe: shapes $(STRIPE_NETLIST)
synth-top: shapes $(TOP_NETLIST)

FORCE:

$(SYNTH)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo '$(FLOW_HOME) $(DONT_USE_CELLS)'; sha256sum $(INPUTS_$*) /dev/null; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$*: inputs changed"; fi

# Runs that start together share the ORFS work folder, so they take turns.
$(SYNTH)/%.v: $(SYNTH)/%.sha256
	flock $(BUILD)/.synth.lock $(MAKE) --no-print-directory synth-run-$*

synth-run-%:
	$(SHAPE_FILTER) --output $(SHAPES) $(RTL_DIR)
	rm -rf $(ORFS_WORK)/{results,logs,reports,objects}/asap7/$*
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/$(CONFIG_$*) $(ORFS_WORK)/results/asap7/$*/base/1_2_yosys.v
	cp $(ORFS_WORK)/reports/asap7/$*/base/synth_stat.txt $(SYNTH)/$*.stat.txt
	cp $(ORFS_WORK)/results/asap7/$*/base/1_2_yosys.v $(SYNTH)/$*.v

# ============================================================================
# Timing after synthesis
# ============================================================================

# Slow corner, ideal clocks and no wire load, one session for each mode.
# The top is timed flat with the partition's netlist.
SYNTH_TIMING = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -no_splash -exit flow/synth/report_timing.tcl

.PHONY: timing-stripe timing-top

timing-stripe: $(STRIPE_NETLIST)
	for mode in func shift; do \
	  DESIGN=fex_stripe NETLISTS="$(STRIPE_NETLIST)" SDC=flow/constraints/fex_stripe.$$mode.sdc \
	  BLOCK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
	  BLOCK_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib" \
	  $(SYNTH_TIMING) > $(SYNTH)/fex_stripe.$$mode.timing.txt 2>&1; \
	done

timing-top: $(STRIPE_NETLIST) $(TOP_NETLIST)
	for mode in func shift; do \
	  DESIGN=fex_top NETLISTS="$(STRIPE_NETLIST) $(TOP_NETLIST)" SDC=flow/constraints/fex_top.$$mode.sdc \
	  BLOCK_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_256x256.lef)" \
	  BLOCK_LIBS="$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram7_256x256.lib)" \
	  $(SYNTH_TIMING) > $(SYNTH)/fex_top.$$mode.timing.txt 2>&1; \
	done

# ============================================================================
# Layout stages
# ============================================================================

include flow/pnr.mk
include flow/route.mk
-include flow/scan.mk

# ============================================================================
# Sign-off
# ============================================================================

# Flat timing links the partition's routed netlist into each of the top's
# four copies, with the parasitics of each level, one corner a session.
FLAT_TIMING = FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(TOP_DIR)/fex_top.v TOP_SPEF=$(TOP_DIR)/fex_top.spef \
              STRIPE_NETLIST=$(STRIPE_DIR)/fex_stripe.v STRIPE_SPEF=$(STRIPE_DIR)/fex_stripe.spef \
              SDC=$(CURDIR)/flow/constraints/fex_top.func.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing check-layout signoff

flat-timing:
	@$(call require,$(TOP_DIR)/fex_top.v $(STRIPE_DIR)/fex_stripe.v,make views-top abstract-stripe)
	@status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner REPORT=$(BUILD)/flat_$$corner.rpt $(FLAT_TIMING) > $(BUILD)/flat_$$corner.log 2>&1 || status=1; \
	  grep -E "^flat|^FLAT" $(BUILD)/flat_$$corner.log || { tail -5 $(BUILD)/flat_$$corner.log; status=1; }; \
	done; \
	exit $$status

check-layout:
	$(call check_floorplan,$(STRIPE_DIR)/6_final.odb,$(STRIPE_DIR)/check_layout.txt,make route-stripe)
	$(call check_floorplan,$(TOP_DIR)/6_final.odb,$(TOP_DIR)/check_layout.txt,make route-top)

# Every level from its netlist to GDS and views, the project's own checks,
# then the sign-off command at each level. A check that fails stops here.
signoff: route-stripe abstract-stripe route-top views-top
	$(MAKE) --no-print-directory check-layout
	$(MAKE) --no-print-directory scan-shift-stripe scan-shift-top
	$(MAKE) --no-print-directory flat-timing
	signoff run signoff/fex_stripe.toml --out $(BUILD)/signoff/fex_stripe
	signoff run signoff/fex_top.toml --out $(BUILD)/signoff/fex_top

# ============================================================================
# Help
# ============================================================================

.PHONY: help

help:
	@echo "shapes                         list the kit's SRAM shapes and check the RTL against them"
	@echo "test-shapes                    show that the filter stops a withdrawn shape"
	@echo "synth-stripe                   synthesize fex_stripe into $(STRIPE_NETLIST)"
	@echo "synth-top                      synthesize fex_top into $(TOP_NETLIST)"
	@echo "timing-stripe                  slow-corner timing of the partition netlist in both modes"
	@echo "timing-top                     slow-corner timing of the flat top netlist in both modes"
	@echo "pnr-stripe                     partition from netlist to placement"
	@echo "abstract-stripe                partition LEF and slow and fast Liberty views"
	@echo "pnr-top                        top from netlist to placement on the partition's views"
	@echo "ir-stripe                      static drop of the placed partition"
	@echo "pnr-images                     pictures of both placed levels into runs/pnr"
	@echo "check-floorplan                placed levels against the floorplan targets"
	@echo "check-floorplan-stripe-global  the partition after global placement, as CI"
	@echo ""
	@echo "RTL_DIR=DIR                    read the RTL from DIR/common, DIR/stripe and DIR/top"
	@echo "THREADS=N                      threads for the flow's tools (default 4)"

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci

ci:
	THREADS=$(THREADS) bash scripts/ci.sh
