# ============================================================================
# route.mk : layout stages from scan chains to the final stream
# ============================================================================

ROUTE_STAGES := 5_1_tree 5_2_stitch 5_cts 6_1_global 6_route 6_2_eco 6_3_close 6_3_mend 6_4_hold 6_final
SCRIPT_5_1_tree     := clock_tree
SCRIPT_5_2_stitch   := stitch
SCRIPT_5_cts        := cts
SCRIPT_6_1_global   := global_route
SCRIPT_6_route      := route
SCRIPT_6_2_eco      := eco
SCRIPT_6_3_close    := eco_close
SCRIPT_6_3_mend     := mend
SCRIPT_6_4_hold     := hold_swap
SCRIPT_6_final      := final
PREVIOUS_5_1_tree   := 4_place
PREVIOUS_5_2_stitch := 5_1_tree
PREVIOUS_5_cts      := 5_2_stitch
PREVIOUS_6_1_global := 5_cts
PREVIOUS_6_route    := 6_1_global
PREVIOUS_6_2_eco    := 6_route
PREVIOUS_6_3_close  := 6_2_eco
PREVIOUS_6_3_mend   := 6_3_close
PREVIOUS_6_4_hold   := 6_3_close
PREVIOUS_6_final    := 6_4_hold

# The chains are stitched once the tree stands, in the order of its leaves.
# Repair after the tree and at global route sees setup at the slow corner
# and hold at both.
CORNERS_5_1_tree    := SS
CORNERS_5_2_stitch  := SS
CORNERS_5_cts       := SS FF
CORNERS_6_1_global  := SS FF
CORNERS_6_route     := SS
CORNERS_6_2_eco     := SS FF
CORNERS_6_3_close   := SS FF
CORNERS_6_3_mend    := SS
# The hold stage loads the fast corner alone, as the sign-off does, and
# times the slow corner in sessions of its own.
CORNERS_6_4_hold    := FF
CORNERS_6_final     := SS
# The top's tree stage also reads the fast corner, at which the partitions'
# inside arrival is held to the top's registers as well.
CORNERS_top_5_1_tree := SS FF
stage_corners = $(or $(CORNERS_$(1)_$(2)),$(CORNERS_$(2)))

# Detailed routing takes most of the run and gains the most from threads.
THREADS_6_route     := 10
THREADS_6_2_eco     := 10
THREADS_6_3_close   := 10
stage_threads = $(or $(THREADS_$(1)),$(THREADS))

# The top's trunks and taps are in a script of their own, which only its
# tree stage reads, so that they never start a partition run.
EXTRA_top_5_1_tree := $(PNR_DIR)/top_clock.tcl

# The ECO stages extract each database in a session of its own, and the
# closing round finds the clock leaves at the typical corner in another.
EXTRA_stripe_6_2_eco   := $(PNR_DIR)/extract.tcl $(PNR_DIR)/eco_common.tcl
EXTRA_top_6_2_eco      := $(PNR_DIR)/extract.tcl $(PNR_DIR)/eco_common.tcl
CLOSE_SCRIPTS          := $(addprefix $(PNR_DIR)/,extract.tcl eco_common.tcl clock_slew.tcl)
EXTRA_stripe_6_3_close := $(CLOSE_SCRIPTS)
# The top's closing round finds its clock leaves with the partition's
# typical view, which its settings do not name (typical_blocks.tcl).
EXTRA_top_6_3_close    := $(CLOSE_SCRIPTS) $(PNR_DIR)/typical_blocks.tcl $(STRIPE_LIB_TT)
STAGE_ENV_top_6_3_close = BLOCK_LIBS_TT=$(STRIPE_LIB_TT)
# The top alone mends its closing round's route in one spot and its last
# setup misses (mend.tcl) before its hold stage.
EXTRA_top_6_3_mend     := $(addprefix $(PNR_DIR)/,extract.tcl eco_common.tcl mend_route.tcl mend_check.tcl settings/fex_top_mend.tcl)
PREVIOUS_top_6_4_hold  := 6_3_mend
HOLD_SCRIPTS           := $(addprefix $(PNR_DIR)/,extract.tcl eco_common.tcl timing_probe.tcl)
EXTRA_stripe_6_4_hold  := $(HOLD_SCRIPTS)
# The top's hold stage also brings its port capture groups into the
# sign-off's window about the mean arrival (port_leads.tcl).
EXTRA_top_6_4_hold     := $(HOLD_SCRIPTS) $(PNR_DIR)/port_leads.tcl
STAGE_ENV_top_6_4_hold  = PORT_LEADS_SCRIPT=$(CURDIR)/$(PNR_DIR)/port_leads.tcl HOLD_SOURCE=6_3_mend HOLD_LAUNCH=1

route_inputs = $(call inputs,$(1),$(2)) $(PNR_DIR)/setup_route.tcl \
               $(PNR_DIR)/settings/fex_$(1)_route.tcl $(SDC_$(1)) $(EXTRA_$(1)_$(2))

$(ROUTE_STAGES:%=$(STRIPE_DIR)/%.sha256): $(STRIPE_DIR)/%.sha256: FORCE $$(call route_inputs,stripe,$$*)
	$(call stamp,$(call route_inputs,stripe,$*),$(ENV_stripe) $(CORNERS_$*) THREADS=$(call stage_threads,$*))

$(ROUTE_STAGES:%=$(STRIPE_DIR)/%.odb): $(STRIPE_DIR)/%.odb: $(STRIPE_DIR)/%.sha256
	$(call run_openroad,$(ENV_stripe) THREADS=$(call stage_threads,$*) CORNERS="$(CORNERS_$*)",$(PNR_DIR)/$(SCRIPT_$*).tcl,$(STRIPE_DIR)/$*.log)

# As before placement, the top hashes the partition's views but never
# starts a partition run.
$(ROUTE_STAGES:%=$(TOP_DIR)/%.sha256): $(TOP_DIR)/%.sha256: FORCE $$(call route_inputs,top,$$*)
	@$(call require,$(STRIPE_VIEWS),make abstract-stripe)
	$(call stamp,$(call route_inputs,top,$*) $(STRIPE_VIEWS),$(ENV_top) $(call stage_corners,top,$*) THREADS=$(call stage_threads,$*))

$(ROUTE_STAGES:%=$(TOP_DIR)/%.odb): $(TOP_DIR)/%.odb: $(TOP_DIR)/%.sha256
	$(call run_openroad,$(ENV_top) $(STAGE_ENV_top_$*) THREADS=$(call stage_threads,$*) CORNERS="$(call stage_corners,top,$*)",$(PNR_DIR)/$(SCRIPT_$*).tcl,$(TOP_DIR)/$*.log)

# ============================================================================
# Stream
# ============================================================================

# KLayout finds the LEFs of its technology file relative to the DEF's
# folder, so the file is written there. A DEF read from elsewhere would lose
# its vias with a warning only. The kit ships no layout for fakeram_256x64,
# which stays an empty cell as in the stock flow.
KLAYOUT      ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_VTS   := R L SL
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(STREAM_VTS:%=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_GDS   := $(STREAM_VTS:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)

TOP_STREAM_LEFS := $(STREAM_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(STRIPE_LEF)
TOP_STREAM_GDS  := $(STREAM_GDS) $(STRIPE_DIR)/6_final.gds

# $(1) folder, $(2) design, $(3) LEF files, $(4) GDS files
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(1) > $(1)/6_stream.log 2>&1
	@start=$$(date +%s); \
	if ! GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(2) \
	  -rd in_def=$(1)/6_final.def -rd in_files="$(4)" -rd seal_file="" \
	  -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(1)/6_stream.log 2>&1; then \
	  tail -20 $(1)/6_stream.log; echo "failed: stream, log $(1)/6_stream.log"; exit 1; \
	fi; \
	echo "6_stream: $$(( $$(date +%s) - start )) s"
endef

$(STRIPE_DIR)/6_final.gds: $(STRIPE_DIR)/6_final.odb
	$(call stream,$(STRIPE_DIR),fex_stripe,$(STREAM_LEFS),$(STREAM_GDS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb
	@$(call require,$(STRIPE_DIR)/6_final.gds $(STRIPE_LEF),make route-stripe abstract-stripe)
	$(call stream,$(TOP_DIR),fex_top,$(TOP_STREAM_LEFS),$(TOP_STREAM_GDS))

# ============================================================================
# Targets
# ============================================================================

.PHONY: route-stripe route-top report-route-stripe

route-stripe: $(STRIPE_DIR)/6_final.gds

route-top: $(TOP_DIR)/6_final.gds

# One session for each corner and mode, from the final database as it stands
report-route-stripe:
	@$(call require,$(STRIPE_DIR)/6_final.odb,make route-stripe)
	@for corner in SS FF; do \
	  for mode in func shift; do \
	    log=$(STRIPE_DIR)/6_report_$${corner}_$$mode.log; \
	    FLOW_HOME=$(FLOW_HOME) LEVEL=fex_stripe OUT_DIR=$(STRIPE_DIR) CORNER=$$corner \
	      SDC=$(dir $(STRIPE_SDC))fex_stripe.$$mode.sdc FEX_SDC_DIR=$(CURDIR)/$(dir $(STRIPE_SDC)) \
	      $(OPENROAD) -no_init -no_splash -exit $(PNR_DIR)/report.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E "routed (SS|FF):" $$log; \
	  done; \
	done

# Pictures of the final streams, metal layers only, drawn afresh from each
# GDS that exists
.PHONY: route-images
route-images:
	@$(call require,$(STRIPE_DIR)/6_final.gds,make route-stripe)
	$(PYTHON_EXE) $(PNR_DIR)/route_image.py --gds $(STRIPE_DIR)/6_final.gds --png $(IMAGE_DIR)/fex_stripe_route.png
	@if [ -f $(TOP_DIR)/6_final.gds ]; then \
	  $(PYTHON_EXE) $(PNR_DIR)/route_image.py --gds $(TOP_DIR)/6_final.gds --png $(IMAGE_DIR)/fex_top_route.png; \
	else echo "route-images: no top GDS yet, its picture is left out"; fi
