# ============================================================================
# scan.mk : shift simulation through every scan chain
# ============================================================================

SCAN_WORK  ?= $(BUILD)/scan
SCAN_JOBS  ?= 4
SCAN_SHIFT := FLOW_HOME=$(FLOW_HOME) SCAN_JOBS=$(SCAN_JOBS) bash scripts/scan_shift.sh

# A path counts only when given on the command line, since the layout
# scripts read NETLIST from the environment. An empty CHAINS= or
# PARTITION_CHAINS= leaves the chains to the netlist trace.
given = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))

# The routed netlist is the one written beside the views from the final
# database.
final_netlist = $(1)/$(2).v

SCAN_STRIPE_NETLIST    = $(call given,NETLIST,$(call final_netlist,$(BUILD)/stripe,fex_stripe))
SCAN_STRIPE_CHAINS     = $(call given,CHAINS,$(BUILD)/stripe/5_2_stitch.chains)
SCAN_TOP_NETLIST       = $(call given,NETLIST,$(call final_netlist,$(BUILD)/top/pnr,fex_top))
SCAN_TOP_CHAINS        = $(call given,CHAINS,$(BUILD)/top/pnr/5_2_stitch.chains)
SCAN_PARTITION_NETLIST = $(call given,PARTITION_NETLIST,$(call final_netlist,$(BUILD)/stripe,fex_stripe))
SCAN_PARTITION_CHAINS  = $(call given,PARTITION_CHAINS,$(BUILD)/stripe/5_2_stitch.chains)

# $(1) files, $(2) the target that writes them
define scan_inputs
for file in $(1); do \
  test -f $$file || { echo "$$file missing, run $(2) first"; echo "SCAN FAIL"; exit 1; }; \
done
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: scan-shift-stripe scan-shift-top ci-scan

scan-shift-stripe:
	@$(call scan_inputs,$(SCAN_STRIPE_NETLIST) $(SCAN_STRIPE_CHAINS),make route-stripe abstract-stripe)
	$(SCAN_SHIFT) --netlist $(SCAN_STRIPE_NETLIST) --chains "$(SCAN_STRIPE_CHAINS)" \
	  --work $(SCAN_WORK)/stripe

scan-shift-top:
	@$(call scan_inputs,$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS),make route-top views-top)
	@$(call scan_inputs,$(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS),make route-stripe abstract-stripe)
	$(SCAN_SHIFT) --netlist $(SCAN_PARTITION_NETLIST) --netlist $(SCAN_TOP_NETLIST) \
	  --chains "$(SCAN_TOP_CHAINS)" --partition-chains "$(SCAN_PARTITION_CHAINS)" \
	  --work $(SCAN_WORK)/top

# CI stitches the partition's chains without routing it, and shifts through
# them on the stitched netlist.
$(BUILD)/stripe/5_2_stitch.v: $(BUILD)/stripe/5_2_stitch.odb
	ODB=$< NETLIST_OUT=$@ $(OPENROAD) -no_init -no_splash -exit scripts/write_netlist.tcl > $(BUILD)/stripe/5_2_netlist.log 2>&1 \
	  || { tail -5 $(BUILD)/stripe/5_2_netlist.log; exit 1; }

ci-scan: $(BUILD)/stripe/5_2_stitch.v
	$(MAKE) --no-print-directory scan-shift-stripe NETLIST=$< CHAINS=$(BUILD)/stripe/5_2_stitch.chains
