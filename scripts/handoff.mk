# ============================================================================
# handoff.mk   Hand-off views and pin order of both levels
# ============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_LEVELS  := mxu_strip mxu_tile
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

PIN_ORDER_CMD   ?= openroad -no_splash -exit
PIN_ORDER_DIR   ?= doc
PIN_ORDER_WORK  := $(BUILD)/pin_order
PIN_ORDER_DEFS  := $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final/$(level).def) \
                   $(BUILD)/mxu_strip/final/mxu_strip.lef

.PHONY: handoff pin-order pin-order-check pin-order-check-selftest

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# $(1) level, $(2) CSV
define pin_order_run
	@mkdir -p $(PIN_ORDER_WORK)
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/final/$(1).def LEFS="$(LEFS_$(1))" CSV=$(2) \
	  MAKE_TARGET=pin-order $(PIN_ORDER_CMD) scripts/pin_order.tcl \
	  > $(PIN_ORDER_WORK)/$(1).log 2>&1 \
	  || { tail -5 $(PIN_ORDER_WORK)/$(1).log; exit 1; }
	@grep '^pin_order:' $(PIN_ORDER_WORK)/$(1).log
endef

pin-order: $(PIN_ORDER_DEFS)
	$(call pin_order_run,mxu_strip,doc/pin_order_mxu_strip.csv)
	$(call pin_order_run,mxu_tile,doc/pin_order_mxu_tile.csv)

# A missing committed file fails the check as a difference
pin-order-check: $(PIN_ORDER_DEFS)
	$(call pin_order_run,mxu_strip,$(PIN_ORDER_WORK)/fresh/pin_order_mxu_strip.csv)
	$(call pin_order_run,mxu_tile,$(PIN_ORDER_WORK)/fresh/pin_order_mxu_tile.csv)
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  if diff -u $(PIN_ORDER_DIR)/pin_order_$$level.csv $(PIN_ORDER_WORK)/fresh/pin_order_$$level.csv \
	      > $(PIN_ORDER_WORK)/$$level.diff 2>&1; then \
	    echo "pin order $$level: matches $(PIN_ORDER_DIR)/pin_order_$$level.csv"; \
	  else \
	    echo "pin order $$level: DIFFERS from $(PIN_ORDER_DIR)/pin_order_$$level.csv (make pin-order rewrites it)"; \
	    head -20 $(PIN_ORDER_WORK)/$$level.diff; status=1; \
	  fi; \
	done; exit $$status

# The check must fail on a copy of the committed files in which two pins of
# the top have swapped places
pin-order-check-selftest: $(PIN_ORDER_DEFS)
	@mkdir -p $(PIN_ORDER_WORK)/changed
	@cp $(PIN_ORDER_DIR)/pin_order_mxu_strip.csv $(PIN_ORDER_DIR)/pin_order_mxu_tile.csv $(PIN_ORDER_WORK)/changed/
	@sed -i -e '3{h;d}' -e '4G' $(PIN_ORDER_WORK)/changed/pin_order_mxu_tile.csv
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pin-order-check PIN_ORDER_DIR=$(PIN_ORDER_WORK)/changed \
	    > $(PIN_ORDER_WORK)/selftest.log 2>&1; then \
	  echo "fault pin order swap: NOT caught, see $(PIN_ORDER_WORK)/selftest.log"; exit 1; \
	else \
	  echo "fault pin order swap: caught"; grep -A12 'DIFFERS' $(PIN_ORDER_WORK)/selftest.log | sed 's/^/  /'; \
	fi

# ----------------------------------------------------------------------------
# Resolved constraints, one session a mode and corner
# ----------------------------------------------------------------------------

# The stem is the mode and the corner, as in func.ss
sdc_mode   = $(firstword $(subst ., ,$*))
sdc_corner = $(shell echo $(lastword $(subst ., ,$*)) | tr a-z A-Z)

# $(1) level, $(2) further prerequisites
define resolved_sdc_rules
$(BUILD)/$(1)/final/$(1).%.sdc: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/final/$(1).spef \
    constraints/$(1).sdc flow/settings.tcl flow/strip_views.tcl $(2)
	$$(call view_session,$(1),$$(sdc_corner),sdc_$$*,VIEWS=sdc SIGNOFF_MODE=$$(sdc_mode))
endef

$(eval $(call resolved_sdc_rules,mxu_strip,))
$(eval $(call resolved_sdc_rules,mxu_tile,$(STRIP_CORNER_LIBS) $(STRIP_VIEWS)))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

resolved_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc))
view_files    = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).lib) $(1).v $(1).spef

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/3_place.odb \
  $(addprefix $(BUILD)/$(level)/final/,$(call view_files,$(level)) $(call resolved_sdcs,$(level))))

# $(1) level, $(2) file in the hand-off, $(3) command that made it
define manifest_line
printf '%-36s %s\n' '$(1)/$(2)' '$(3)' >> $(HANDOFF_DIR)/MANIFEST;
endef

# $(1) level, $(2) short name of its view rules
define handoff_level
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@cp $(addprefix $(BUILD)/$(1)/final/,$(call view_files,$(1)) $(call resolved_sdcs,$(1))) \
	  constraints/$(1).sdc $(PIN_ORDER_DIR)/pin_order_$(1).csv $(HANDOFF_DIR)/$(1)/
	@cp $(BUILD)/$(1)/scan_chains.txt $(HANDOFF_DIR)/$(1)/$(1).scan_chains.txt
	@$(call manifest_line,$(1),$(1).gds,make $(1)-gds (KLayout stream of the final DEF))
	@$(call manifest_line,$(1),$(1).lef,make $(2)-views (abstract of the routed block))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_line,$(1),$(1).$(corner).lib,make $(2)-views (timing model on extracted parasitics)))
	@$(call manifest_line,$(1),$(1).v,make $(1)-final (netlist of the routed block))
	@$(call manifest_line,$(1),$(1).spef,make $(1)-final (extraction of the routed block))
	@$(call manifest_line,$(1),$(1).sdc,committed constraints/$(1).sdc (every mode and corner))
	@$(foreach file,$(call resolved_sdcs,$(1)),$(call manifest_line,$(1),$(file),make handoff (resolved on the routed block)))
	@$(call manifest_line,$(1),pin_order_$(1).csv,make pin-order (checked by make pin-order-check))
	@$(call manifest_line,$(1),$(1).scan_chains.txt,make $(1)-place (scan stitching, chain and flop in shift order))
endef

handoff: strip-views tile-views mxu_strip-gds mxu_tile-gds pin-order-check $(HANDOFF_INPUTS)
	@rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) MANIFEST SHA256SUMS)
	@mkdir -p $(HANDOFF_DIR)
	@{ echo "# flatbill-mxu hand-off, commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes')"; \
	   echo "# file                               made by"; } > $(HANDOFF_DIR)/MANIFEST
	$(call handoff_level,mxu_strip,strip)
	$(call handoff_level,mxu_tile,tile)
	@cd $(HANDOFF_DIR) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(level)/*) > SHA256SUMS
	@cat $(HANDOFF_DIR)/MANIFEST
