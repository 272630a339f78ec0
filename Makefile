# ============================================================================
# Makefile : shape filter, synthesis and layout of the feature extractor
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
# A stage that stops after writing its database (the hold stage checks its
# result after write_stage) must not leave that database as done.
.DELETE_ON_ERROR:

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

.PHONY: flat-timing check-layout check-no-256x128 signoff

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

# Both levels' synthesized and final netlists and final DEFs. A missing file
# fails the check.
NO_256X128_FILES := $(STRIPE_NETLIST) $(TOP_NETLIST) $(STRIPE_DIR)/fex_stripe.v $(TOP_DIR)/fex_top.v \
                    $(STRIPE_DIR)/6_final.def $(TOP_DIR)/6_final.def

check-no-256x128:
	$(PYTHON) scripts/check_no_256x128.py $(NO_256X128_FILES)

# Every level from its netlist to GDS and views, the project's own checks,
# then the sign-off command at each level. A check that fails stops here.
signoff: route-stripe abstract-stripe route-top views-top
	$(MAKE) --no-print-directory check-layout
	$(MAKE) --no-print-directory check-no-256x128
	$(MAKE) --no-print-directory scan-shift-stripe scan-shift-top
	$(MAKE) --no-print-directory flat-timing
	signoff run signoff/fex_stripe.toml --record --out $(BUILD)/signoff/fex_stripe
	signoff run signoff/fex_top.toml --record --out $(BUILD)/signoff/fex_top
	@if $(call verdict_pass,fex_stripe) && $(call verdict_pass,fex_top); then \
	  signoff run signoff/fex_stripe.toml --release --out $(BUILD)/signoff/fex_stripe_release && \
	  signoff run signoff/fex_top.toml --release --out $(BUILD)/signoff/fex_top_release; \
	else \
	  echo "release runs left out: a level is not signed off"; \
	fi

# A level's verdict in its last sign-off run, $(1) the level
verdict_pass = $(PYTHON) -c "import json, sys; sys.exit(json.load(open('$(BUILD)/signoff/$(1)/report.json'))['verdict'] != 'PASS')"

# ============================================================================
# Hand-off
# ============================================================================

# Every view of both levels from their routed databases, and the kit's SRAM
# shape list, into build/handoff with a manifest, once the view checks pass.
# A database does not record the run that made it, so both runs are given:
#   make handoff STRIPE_RUN=035 TOP_RUN=036
HANDOFF          := $(BUILD)/handoff
HANDOFF_CHECKS   := $(BUILD)/handoff_checks
VIEW_CORNERS     := SS TT FF
LIBERTY_LIMIT_PS ?= 10
STRIPE_RUN       ?=
TOP_RUN          ?=

# $(1) level, $(2) its folder
handoff_views = $(2)/6_final.gds $(2)/$(1).lef \
                $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).latency) \
                $(addprefix $(2)/$(1),.v .spef .sdc .shift.sdc)

HANDOFF_STRIPE := $(call handoff_views,fex_stripe,$(STRIPE_DIR))
HANDOFF_TOP    := $(call handoff_views,fex_top,$(TOP_DIR))
VIEW_REPORTS    = $(HANDOFF_CHECKS)/lef_views.txt \
                  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/liberty_fex_stripe_$(corner).txt \
                    $(HANDOFF_CHECKS)/liberty_fex_top_$(corner).txt)

# $(1) partition LEF, $(2) report
check_lef = { FLOW_HOME=$(FLOW_HOME) STRIPE_LEF=$(1) STRIPE_NETLIST=$(STRIPE_DIR)/fex_stripe.v \
                STRIPE_DEF=$(STRIPE_DIR)/6_final.def TOP_LEF=$(TOP_DIR)/fex_top.lef TOP_NETLIST=$(TOP_DIR)/fex_top.v \
                TOP_DEF=$(TOP_DIR)/6_final.def $(OPENROAD) -no_init -no_splash -exit scripts/check_lef_views.tcl > $(2) 2>&1; \
              grep -E "^(LEF|lef|top)" $(2) || tail -5 $(2); grep -q "^LEF PASS" $(2); }

# $(1) level, $(2) its folder, $(3) corner; the netlist's table for the
# Liberty sessions, with the blocks' views $(4)
liberty_settings = FLOW_HOME=$(FLOW_HOME) DESIGN=$(1) CORNER=$(3) NETLIST=$(2)/$(1).v SDC=$(2)/$(1).sdc \
                   LATENCY=$(2)/$(1)_$(3).latency TABLE=$(HANDOFF_CHECKS)/$(1)_$(3).netlist.txt LIMIT_PS=$(LIBERTY_LIMIT_PS)
check_netlist  = { $(call liberty_settings,$(1),$(2),$(3)) VIEW=netlist SPEF=$(2)/$(1).spef BLOCK_LIBS="$(4)" \
                     sta -no_init -no_splash -exit scripts/check_liberty_view.tcl > $(HANDOFF_CHECKS)/$(1)_$(3).netlist.log 2>&1; \
                   grep -E "^(latency|netlist|LIBERTY)" $(HANDOFF_CHECKS)/$(1)_$(3).netlist.log || tail -5 $(HANDOFF_CHECKS)/$(1)_$(3).netlist.log; \
                   grep -q "^netlist $(1) $(3): " $(HANDOFF_CHECKS)/$(1)_$(3).netlist.log; }

# $(1) level, $(2) its folder, $(3) corner, $(4) Liberty view, $(5) report
check_liberty = { $(call liberty_settings,$(1),$(2),$(3)) VIEW=liberty LIBERTY=$(4) VIEW_TABLE=$(5:.txt=.table) \
                    sta -no_init -no_splash -exit scripts/check_liberty_view.tcl > $(5) 2>&1; \
                  grep -E "^(port|with|LIBERTY)" $(5) | tail -4 || tail -5 $(5); grep -q "^LIBERTY PASS" $(5); }

.PHONY: handoff handoff-runs check-views test-view-checks

handoff-runs:
	@test -n "$(STRIPE_RUN)" -a -n "$(TOP_RUN)" || { echo "handoff: name the databases' runs, STRIPE_RUN=N TOP_RUN=N"; exit 1; }
	@test "$(ABSTRACT_SOURCE)" = 6_final || { echo "handoff: views from $(ABSTRACT_SOURCE), not the routed database"; exit 1; }

# The partition's views come first, since the top's views read them.
.NOTPARALLEL: handoff

handoff: handoff-runs $(HANDOFF_STRIPE) $(HANDOFF_TOP) shapes
	$(MAKE) --no-print-directory check-views
	$(PYTHON) scripts/write_handoff.py --into $(HANDOFF) \
	  --level fex_stripe $(STRIPE_RUN) $(STRIPE_DIR)/6_final.odb --level fex_top $(TOP_RUN) $(TOP_DIR)/6_final.odb \
	  --kit $(FLOW_HOME)/platforms/asap7/lef --rc-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(addprefix --check ,$(VIEW_REPORTS)) $(addprefix fex_stripe=,$(HANDOFF_STRIPE)) \
	  $(addprefix fex_top=,$(HANDOFF_TOP)) kit=$(SHAPES)

# Each view is read back once in a fresh session: both abstracts with the
# kit's, and each Liberty view against its own netlist at every corner. A
# netlist session that fails on the latency file still leaves its table for
# the Liberty session, so that every difference is reported.
check-views:
	@$(call require,$(HANDOFF_STRIPE) $(HANDOFF_TOP) $(STRIPE_DIR)/6_final.def $(TOP_DIR)/6_final.def,make handoff)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(call check_lef,$(STRIPE_LEF),$(HANDOFF_CHECKS)/lef_views.txt) || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  $(call check_netlist,fex_stripe,$(STRIPE_DIR),$$corner,) || status=1; \
	  $(call check_liberty,fex_stripe,$(STRIPE_DIR),$$corner,$(STRIPE_DIR)/fex_stripe_$$corner.lib,$(HANDOFF_CHECKS)/liberty_fex_stripe_$$corner.txt) || status=1; \
	  $(call check_netlist,fex_top,$(TOP_DIR),$$corner,$(STRIPE_DIR)/fex_stripe_$$corner.lib) || status=1; \
	  $(call check_liberty,fex_top,$(TOP_DIR),$$corner,$(TOP_DIR)/fex_top_$$corner.lib,$(HANDOFF_CHECKS)/liberty_fex_top_$$corner.txt) || status=1; \
	done; \
	exit $$status

# Each check must stop its bad input: the partition's abstract without the
# kpt_credit pin, and its slow view with the setup arcs of pix_valid 100 ps
# later, which must lose 90 ps or more of that port's setup slack against
# the good view in check-views.
test-view-checks:
	@$(call require,$(STRIPE_LEF) $(STRIPE_LIB_SS) $(HANDOFF_CHECKS)/liberty_fex_stripe_SS.table,make check-views)
	@grep -q "^LEF PASS" $(HANDOFF_CHECKS)/lef_views.txt || \
	  { echo "test-view-checks: the good abstracts fail their check, so the bad one would show nothing"; exit 1; }
	@mkdir -p $(HANDOFF_CHECKS)/bad
	$(PYTHON) tests/cases/views/lef_without_pin.py $(STRIPE_LEF) kpt_credit $(HANDOFF_CHECKS)/bad/fex_stripe.lef
	@if $(call check_lef,$(HANDOFF_CHECKS)/bad/fex_stripe.lef,$(HANDOFF_CHECKS)/bad/lef_views.txt); then \
	  echo "test-view-checks: the LEF check passed an abstract without kpt_credit"; exit 1; \
	fi
	@grep -q "port kpt_credit of the netlist has no pin in the abstract" $(HANDOFF_CHECKS)/bad/lef_views.txt || \
	  { echo "test-view-checks: the LEF check stopped for another reason"; exit 1; }
	$(PYTHON) tests/cases/views/liberty_late_arc.py $(STRIPE_LIB_SS) pix_valid 100 $(HANDOFF_CHECKS)/bad/fex_stripe_SS.lib
	@if $(call check_liberty,fex_stripe,$(STRIPE_DIR),SS,$(HANDOFF_CHECKS)/bad/fex_stripe_SS.lib,$(HANDOFF_CHECKS)/bad/liberty.txt); then \
	  echo "test-view-checks: the Liberty check passed a view with a late setup arc"; exit 1; \
	fi
	@grep -q "^port pix_valid setup: " $(HANDOFF_CHECKS)/bad/liberty.txt || \
	  { echo "test-view-checks: the Liberty check did not name pix_valid"; exit 1; }
	@awk '$$1 == "pix_valid" { slack[FILENAME] = $$4 } END { exit !(length(slack) == 2 && slack[ARGV[1]] - slack[ARGV[2]] >= 90) }' \
	  $(HANDOFF_CHECKS)/liberty_fex_stripe_SS.table $(HANDOFF_CHECKS)/bad/liberty.table || \
	  { echo "test-view-checks: pix_valid lost less than 90 ps of setup slack in the bad view"; exit 1; }
	@echo "test-view-checks: both checks stopped their bad inputs"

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
	@echo "handoff                        views of both levels with a manifest into build/handoff (STRIPE_RUN=, TOP_RUN=)"
	@echo ""
	@echo "RTL_DIR=DIR                    read the RTL from DIR/common, DIR/stripe and DIR/top"
	@echo "THREADS=N                      threads for the flow's tools (default 4)"

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci

ci:
	THREADS=$(THREADS) bash scripts/ci.sh
