# ============================================================================
# flow.mk   Synthesis, floorplan and placement rules by level
# ============================================================================

# Each stage depends on a stamp that holds the hash of its inputs' content
# and of its command. The stamp is rewritten only when that hash changes, so
# a stage reruns on a changed input and never on a changed date alone.

PYTHON      ?= python3
BUILD       ?= build
PNR_THREADS ?= 6

# Views of the strip that the top reads: from the routed database (3_place
# gives early views for floorplan work)
STRIP_VIEW_STAGE ?= 6_final

# Pictures are drawn by OpenROAD from a DEF, wide enough that a cell
# stays above one pixel
VIEWER_CMD  ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
PICTURE_WIDTH_mxu_strip := 600
PICTURE_WIDTH_mxu_tile  := 1400

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# GDS is streamed from the final DEF by KLayout with the platform's layer
# map, the kit's cells and the strips kept as instances
STREAM_CMD  ?= klayout -zz -r scripts/def2stream.py

define content_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(STAMP_COMMAND)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

.PHONY: synth floorplan place strip-views pictures

# ----------------------------------------------------------------------------
# Per-level stages
# ----------------------------------------------------------------------------

# Clock tree and routing stages time SS and FF together
LAYOUT_CORNERS ?= SS FF

# $(1) level, $(2) stage script, $(3) stage name
define layout_step
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(PNR_THREADS) CORNERS="$(LAYOUT_CORNERS)" \
	  CLOCK_TREE_HOOK=$(CLOCK_TREE_HOOK) TRUNK_ROUTING_HOOK=$(TRUNK_ROUTING_HOOK) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) \
	  ROUTE_CLEANUP_HOOK=$(ROUTE_CLEANUP_HOOK) WIRING_CHECK_HOOK=$(WIRING_CHECK_HOOK) \
	  $(PNR_CMD) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@cat $(BUILD)/$(1)/reports/$(3)_summary.rpt
endef

# $(1) level, $(2) short name of its floorplan, grid and clock scripts,
# $(3) further layout inputs, $(4) macro LEFs for the picture, $(5) GDS
# of the hardened blocks
define level_rules

$(BUILD)/$(1)/synth/inputs.sha: STAMP_COMMAND = $(SYNTH_CMD) $(1)
$(BUILD)/$(1)/synth/inputs.sha: $(call design_files,$(1)) designs/$(1).json \
    constraints/$(1).sdc $(SYNTH_SCRIPT) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@mkdir -p $(BUILD)/$(1)/logs
	$(SYNTH_CMD) $(1) constraints/$(1).sdc $(BUILD)/$(1)/synth \
	  > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/counts.rpt

$(BUILD)/$(1)/2_floorplan.sha: STAMP_COMMAND = $(PNR_CMD) $(2)_floorplan
$(BUILD)/$(1)/2_floorplan.sha: $(BUILD)/$(1)/synth/$(1).v flow/settings.tcl \
    flow/$(2)_floorplan.tcl flow/$(2)_pdn.tcl flow/scan_insert.tcl $(3) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/2_floorplan.def &: $(BUILD)/$(1)/2_floorplan.sha
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(PNR_THREADS) \
	  $(PNR_CMD) flow/$(2)_floorplan.tcl > $(BUILD)/$(1)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/2_floorplan.log; exit 1; }

$(BUILD)/$(1)/3_place.sha: STAMP_COMMAND = $(PNR_CMD) place
$(BUILD)/$(1)/3_place.sha: $(BUILD)/$(1)/2_floorplan.odb flow/settings.tcl \
    flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.txt constraints/$(1).sdc $(3) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.def &: $(BUILD)/$(1)/3_place.sha
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(PNR_THREADS) \
	  $(PNR_CMD) flow/place.tcl > $(BUILD)/$(1)/logs/3_place.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/3_place.log; exit 1; }
	@cat $(BUILD)/$(1)/reports/3_place_wns.rpt $(BUILD)/$(1)/reports/3_place_tns.rpt

$(BUILD)/$(1)/3_place.png: $(BUILD)/$(1)/3_place.def scripts/layout_picture.tcl
	DEF=$$< PICTURE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	  LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(4)" \
	  $(VIEWER_CMD) scripts/layout_picture.tcl > $(BUILD)/$(1)/logs/3_place_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/3_place_picture.log; exit 1; }

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def scripts/def2stream.py $(4) $(5)
	$$(STREAM_CMD) -rd def=$$< -rd gds=$$@ -rd blocks="$(5)" -rd lefs="$(4)" \
	  > $(BUILD)/$(1)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/7_gds.log; exit 1; }

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def scripts/layout_picture.tcl
	DEF=$$< PICTURE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	  LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(4)" \
	  $(VIEWER_CMD) scripts/layout_picture.tcl > $(BUILD)/$(1)/logs/$$*_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$$*_picture.log; exit 1; }

# The spares of a level marked on its final layout
$(BUILD)/$(1)/spares_marked.txt: $(BUILD)/$(1)/6_final.odb
	awk 'NR > 1 {print $$$$1}' $(BUILD)/$(1)/spares_inserted.txt > $$@

$(BUILD)/$(1)/6_final_spares.png: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/spares_marked.txt scripts/layout_picture.tcl
	DEF=$$< PICTURE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) MARKED=$(BUILD)/$(1)/spares_marked.txt \
	  LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(4)" \
	  $(VIEWER_CMD) scripts/layout_picture.tcl > $(BUILD)/$(1)/logs/6_final_spares_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/6_final_spares_picture.log; exit 1; }

synth:     $(BUILD)/$(1)/synth/$(1).v
floorplan: $(BUILD)/$(1)/2_floorplan.odb
place:     $(BUILD)/$(1)/3_place.odb
pictures:  $(BUILD)/$(1)/3_place.png

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-final $(1)-gds $(1)-spares-picture
$(1)-synth:     $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place:     $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.png
$(1)-final:     $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.png
$(1)-gds:       $(BUILD)/$(1)/final/$(1).gds
$(1)-spares-picture: $(BUILD)/$(1)/6_final_spares.png

endef

# Clock tree, routing and finish of a level that is built from placement
#
# $(1) level, $(2) short name of its clock script, $(3) further layout inputs
define level_back_rules

$(BUILD)/$(1)/4_cts.sha: STAMP_COMMAND = $(PNR_CMD) cts $(LAYOUT_CORNERS)
$(BUILD)/$(1)/4_cts.sha: $(BUILD)/$(1)/3_place.odb flow/settings.tcl flow/cts.tcl \
    flow/scan_order.tcl flow/$(2)_clock.tcl $(CLOCK_TREE_HOOK) $(TRUNK_ROUTING_HOOK) flow/stage_reports.tcl constraints/$(1).sdc $(3) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.sha
	$$(call layout_step,$(1),cts,4_cts)

# The clock tree stage orders the chains again and writes their new order
$(BUILD)/$(1)/4_cts_scan_chains.txt: $(BUILD)/$(1)/4_cts.odb ;

$(BUILD)/$(1)/5_groute.sha: STAMP_COMMAND = $(PNR_CMD) groute $(LAYOUT_CORNERS)
$(BUILD)/$(1)/5_groute.sha: $(BUILD)/$(1)/4_cts.odb flow/settings.tcl flow/groute.tcl \
    $(TRUNK_ROUTING_HOOK) flow/stage_reports.tcl constraints/$(1).sdc $(3) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/5_groute.odb: $(BUILD)/$(1)/5_groute.sha
	$$(call layout_step,$(1),groute,5_groute)

$(BUILD)/$(1)/5_route.sha: STAMP_COMMAND = $(PNR_CMD) route $(LAYOUT_CORNERS)
$(BUILD)/$(1)/5_route.sha: $(BUILD)/$(1)/5_groute.odb flow/settings.tcl flow/route.tcl flow/hold_recovery.tcl flow/clock_layers.tcl \
    $(TRUNK_ROUTING_HOOK) $(ROUTED_REPAIR_HOOK) $(ROUTE_CLEANUP_HOOK) flow/stage_reports.tcl \
    constraints/$(1).sdc $(3) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.sha
	$$(call layout_step,$(1),route,5_route)

$(BUILD)/$(1)/6_final.sha: STAMP_COMMAND = $(PNR_CMD) finish $(LAYOUT_CORNERS)
$(BUILD)/$(1)/6_final.sha: $(BUILD)/$(1)/5_route.odb flow/settings.tcl flow/finish.tcl flow/clock_layers.tcl \
    $(ROUTE_CLEANUP_HOOK) $(WIRING_CHECK_HOOK) flow/stage_reports.tcl constraints/$(1).sdc $(3) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v &: \
    $(BUILD)/$(1)/6_final.sha
	$$(call layout_step,$(1),finish,6_final)

.PHONY: $(1)-cts $(1)-groute $(1)-route
$(1)-cts:       $(BUILD)/$(1)/4_cts.odb
$(1)-groute:    $(BUILD)/$(1)/5_groute.odb
$(1)-route:     $(BUILD)/$(1)/5_route.odb

endef

# ----------------------------------------------------------------------------
# Strip views for the top
# ----------------------------------------------------------------------------

STRIP_VIEWS := $(BUILD)/mxu_strip/final/mxu_strip.lef $(BUILD)/mxu_strip/final/mxu_strip.ss.lib

$(BUILD)/mxu_strip/views.sha: STAMP_COMMAND = $(PNR_CMD) strip_views $(STRIP_VIEW_STAGE)
$(BUILD)/mxu_strip/views.sha: $(BUILD)/mxu_strip/$(STRIP_VIEW_STAGE).odb \
    flow/settings.tcl flow/strip_views.tcl constraints/mxu_strip.sdc FORCE
	$(content_stamp)

# The abstract comes with the SS model; TT and FF each take a session of
# their own, because a model written with several corners loaded mixes them
$(STRIP_VIEWS) &: $(BUILD)/mxu_strip/views.sha
	@mkdir -p $(BUILD)/mxu_strip/logs
	LEVEL=mxu_strip BUILD_DIR=$(BUILD)/mxu_strip THREADS=$(PNR_THREADS) CORNER=SS \
	  VIEW_STAGE=$(STRIP_VIEW_STAGE) \
	  $(PNR_CMD) flow/strip_views.tcl > $(BUILD)/mxu_strip/logs/views_ss.log 2>&1 \
	  || { tail -20 $(BUILD)/mxu_strip/logs/views_ss.log; exit 1; }

$(BUILD)/mxu_strip/final/mxu_strip.%.lib: $(BUILD)/mxu_strip/views.sha
	@mkdir -p $(BUILD)/mxu_strip/logs
	LEVEL=mxu_strip BUILD_DIR=$(BUILD)/mxu_strip THREADS=$(PNR_THREADS) \
	  CORNER=$(shell echo $* | tr a-z A-Z) VIEW_STAGE=$(STRIP_VIEW_STAGE) \
	  $(PNR_CMD) flow/strip_views.tcl > $(BUILD)/mxu_strip/logs/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/mxu_strip/logs/views_$*.log; exit 1; }

strip-views: $(STRIP_VIEWS) $(BUILD)/mxu_strip/final/mxu_strip.tt.lib \
  $(BUILD)/mxu_strip/final/mxu_strip.ff.lib

# ----------------------------------------------------------------------------
# Top views for chip integration
# ----------------------------------------------------------------------------

TILE_VIEWS        := $(BUILD)/mxu_tile/final/mxu_tile.lef $(BUILD)/mxu_tile/final/mxu_tile.ss.lib
STRIP_CORNER_LIBS := $(foreach corner,ss tt ff,$(BUILD)/mxu_strip/final/mxu_strip.$(corner).lib)

# $(1) level, $(2) corner, $(3) log name, $(4) further settings
define view_session
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(PNR_THREADS) CORNER=$(2) VIEW_STAGE=6_final $(4) \
	  $(PNR_CMD) flow/strip_views.tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

$(BUILD)/mxu_tile/views.sha: STAMP_COMMAND = $(PNR_CMD) strip_views 6_final
$(BUILD)/mxu_tile/views.sha: $(BUILD)/mxu_tile/6_final.odb flow/settings.tcl \
    flow/strip_views.tcl constraints/mxu_tile.sdc $(STRIP_VIEWS) $(STRIP_CORNER_LIBS) FORCE
	$(content_stamp)

# As for the strip, each corner is written in a session of its own
$(TILE_VIEWS) &: $(BUILD)/mxu_tile/views.sha
	$(call view_session,mxu_tile,SS,views_ss)

$(BUILD)/mxu_tile/final/mxu_tile.%.lib: $(BUILD)/mxu_tile/views.sha
	$(call view_session,mxu_tile,$(shell echo $* | tr a-z A-Z),views_$*)

.PHONY: tile-views
tile-views: $(TILE_VIEWS) $(BUILD)/mxu_tile/final/mxu_tile.tt.lib \
  $(BUILD)/mxu_tile/final/mxu_tile.ff.lib

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

$(eval $(call level_rules,mxu_strip,strip,,\
  $(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeram7_64x21.lef))
$(eval $(call level_back_rules,mxu_strip,strip,))

# The top's clock tree and routing stages read the strip's SS and FF models
$(eval $(call level_rules,mxu_tile,tile,$(STRIP_VIEWS) $(BUILD)/mxu_strip/final/mxu_strip.ff.lib,\
  $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_32x46.lef \
  $(PLATFORM_LEF)/fakeram7_64x256.lef $(BUILD)/mxu_strip/final/mxu_strip.lef,\
  $(BUILD)/mxu_strip/final/mxu_strip.gds))

# The top is built to placement from its RTL for the checks of CI. Its
# routed database is release 1.3's with the ECO of flow/eco.mk applied.

FORCE:
