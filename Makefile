include tools/tools.mk

BUILD    = build
RTL_PKG  = rtl/lzd_pkg.sv
RTL_FILES = $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES SYNTH_LIBS SYNTH_DONT_USE

.PHONY: all flow synth-part synth-top floorplan-part floorplan-top place-part place-top abstract-part \
        cts-part route-part eco-part final-part picture-part cts-top route-top eco-top final-top flat-timing picture-top \
        power-sources views check-memory-map check-memory-map-bad check-route-part check-route-top check-route-bad check-targets check-targets-bad check-floorplan check-floorplan-bad early early-part early-top picture model test signoff clean FORCE \
        test-model test-units bench-top bench-part ci
all: flow

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of its inputs' content. The stamp is
# rewritten only when that hash changes, so a stage reruns on new content, never on a date.
# $(1): stamp file, $(2): input files, $(3): settings that count too, $(4): inputs built by
# an earlier stage, which must exist before they are hashed
define stamp_rule
$(1): FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
SYNTH_SETTINGS = $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTHESIS_VERSION)

$(eval $(call stamp_rule,$(BUILD)/lzd_part/synth.stamp,$(RTL_FILES) constraints/lzd_part_func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS)))
$(eval $(call stamp_rule,$(BUILD)/lzd_top/synth.stamp,$(RTL_FILES) constraints/lzd_top_func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS)))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth.stamp
	$(SYNTHESIS) $* constraints/$*_func.sdc $(BUILD)/$*/synth > $(BUILD)/$*/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$*/synth.log || true

synth-part: $(BUILD)/lzd_part/synth/synth.v
synth-top: $(BUILD)/lzd_top/synth/synth.v

# LAYOUT STAGES
# Each stage reads the database of the stage before and saves its own, as .odb for the
# next stage and as DEF for pictures, checks and sign-off. A stage runs again when the
# content of its inputs changes (its stamp), not their dates, so that a top-only RTL
# change leaves the partition's layout alone.
PART_FLOW = flow/part
# Procedures that each level's ECO stage alone sources, outside the other stages' inputs.
ECO_HOOKS = tools/eco_hooks.tcl
TOP_ECO_HOOKS = tools/top_eco_hooks.tcl
export ECO_HOOKS TOP_ECO_HOOKS
TOP_FLOW  = flow/top
SCAN_FLOW = flow/scan.tcl

define layout_stage
$(eval $(call stamp_rule,$(BUILD)/$(1)/$(2).stamp,$(3) $(4),$(LAYOUT_LIBS_SS) $(MACRO_LEFS),$(filter $(BUILD)/%,$(3) $(4))))
$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2).stamp | $(3)
	@mkdir -p $$(@D)
	cd $(BUILD)/$(1)/$(2) && LEVEL=$(1) STAGE=$(2) ROOT=$(CURDIR) IN_FILE=$(CURDIR)/$(firstword $(3)) \
	  $(LAYOUT_RUN) $(CURDIR)/$(5) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }
endef

$(eval $(call layout_stage,lzd_part,floorplan,$(BUILD)/lzd_part/synth/synth.v,$(PART_FLOW)/setup.tcl $(PART_FLOW)/settings.tcl $(PART_FLOW)/floorplan.tcl $(PART_FLOW)/pdn.tcl $(SCAN_FLOW) constraints/lzd_part_func.sdc,$(PART_FLOW)/floorplan.tcl))
$(eval $(call layout_stage,lzd_part,place,$(BUILD)/lzd_part/floorplan/floorplan.odb,$(PART_FLOW)/setup.tcl $(PART_FLOW)/place.tcl $(SCAN_FLOW) constraints/lzd_part_func.sdc,$(PART_FLOW)/place.tcl))
$(eval $(call layout_stage,lzd_part,cts,$(BUILD)/lzd_part/place/place.odb,$(PART_FLOW)/setup.tcl $(PART_FLOW)/settings.tcl $(PART_FLOW)/cts.tcl $(LAYOUT_HOOKS) constraints/lzd_part_func.sdc,$(PART_FLOW)/cts.tcl))
$(eval $(call layout_stage,lzd_part,route,$(BUILD)/lzd_part/cts/cts.odb,$(PART_FLOW)/setup.tcl $(PART_FLOW)/settings.tcl $(PART_FLOW)/route.tcl $(LAYOUT_HOOKS) constraints/lzd_part_func.sdc,$(PART_FLOW)/route.tcl))
$(eval $(call layout_stage,lzd_part,eco,$(BUILD)/lzd_part/route/route.odb,$(PART_FLOW)/setup.tcl $(PART_FLOW)/settings.tcl $(PART_FLOW)/eco.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS) constraints/lzd_part_func.sdc,$(PART_FLOW)/eco.tcl))
$(eval $(call layout_stage,lzd_part,final,$(BUILD)/lzd_part/eco/eco.odb,$(PART_FLOW)/setup.tcl $(PART_FLOW)/settings.tcl $(PART_FLOW)/final.tcl constraints/lzd_part_func.sdc,$(PART_FLOW)/final.tcl))
$(eval $(call layout_stage,lzd_part,abstract,$(BUILD)/lzd_part/final/final.odb,$(PART_FLOW)/setup.tcl $(PART_FLOW)/abstract.tcl $(PART_FLOW)/open_band.tcl $(PART_FLOW)/settings.tcl constraints/lzd_part_func.sdc,$(PART_FLOW)/abstract.tcl))

# Skew and insertion delay of each clock at SS and FF, after the tree and on the routed layout.
$(BUILD)/lzd_part/cts/clock.rpt: $(BUILD)/lzd_part/cts/cts.odb scripts/clock_report.tcl
	cd $(@D) && LEVEL=lzd_part ROOT=$(CURDIR) IN_FILE=$(CURDIR)/$< \
	  $(LAYOUT_RUN) $(CURDIR)/scripts/clock_report.tcl > clock.log 2>&1 || { tail -30 clock.log; exit 1; }
$(BUILD)/lzd_part/final/clock.rpt: $(BUILD)/lzd_part/final/final.odb scripts/clock_report.tcl
	cd $(@D) && LEVEL=lzd_part ROOT=$(CURDIR) IN_FILE=$(CURDIR)/$< SPEF_FILE=$(CURDIR)/$(@D)/final.spef \
	  $(LAYOUT_RUN) $(CURDIR)/scripts/clock_report.tcl > clock.log 2>&1 || { tail -30 clock.log; exit 1; }

# The routed DEF with the kit's cell layouts, streamed by KLayout. The fakeram macros have
# no layout in the kit and stay empty cells, which the layout checks take as black boxes.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
$(BUILD)/lzd_part/final.gds: $(BUILD)/lzd_part/final/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BUILD)/lzd_part/final/final.def --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) --empty 'fakeram.*' \
	  > $(BUILD)/lzd_part/final/gds.log 2>&1 || { tail -20 $(BUILD)/lzd_part/final/gds.log; exit 1; }

PART_VIEWS = $(BUILD)/lzd_part/abstract/lzd_part.lef $(BUILD)/lzd_part/abstract/lzd_part_SS.lib
$(BUILD)/lzd_part/abstract/lzd_part_SS.lib: $(BUILD)/lzd_part/abstract/abstract.odb

# The fast and typical timing views, each from a session with that corner alone.
PART_CORNER_VIEWS = $(BUILD)/lzd_part/abstract/lzd_part_FF.lib $(BUILD)/lzd_part/abstract/lzd_part_TT.lib
$(PART_CORNER_VIEWS): $(BUILD)/lzd_part/abstract/lzd_part_%.lib: $(BUILD)/lzd_part/abstract/abstract.odb
	cd $(@D) && CORNER=$* LEVEL=lzd_part STAGE=abstract ROOT=$(CURDIR) IN_FILE=$(CURDIR)/$(BUILD)/lzd_part/final/final.odb \
	  $(LAYOUT_RUN) $(CURDIR)/$(PART_FLOW)/abstract.tcl > abstract_$*.log 2>&1 || { tail -30 abstract_$*.log; exit 1; }

# Skew and insertion delay of the top's clocks after its tree, with the partitions as their views.
$(BUILD)/lzd_top/cts/clock.rpt: $(BUILD)/lzd_top/cts/cts.odb scripts/clock_report.tcl $(PART_VIEWS) $(PART_CORNER_VIEWS)
	cd $(@D) && LEVEL=lzd_top ROOT=$(CURDIR) IN_FILE=$(CURDIR)/$< EXTRA_LEFS=$(CURDIR)/$(BUILD)/lzd_part/abstract/lzd_part.lef \
	  EXTRA_LIBS_SS=$(CURDIR)/$(BUILD)/lzd_part/abstract/lzd_part_SS.lib EXTRA_LIBS_FF=$(CURDIR)/$(BUILD)/lzd_part/abstract/lzd_part_FF.lib \
	  $(LAYOUT_RUN) $(CURDIR)/scripts/clock_report.tcl > clock.log 2>&1 || { tail -30 clock.log; exit 1; }

# The partition's layout view, with the M6 band opened for the top.
$(BUILD)/lzd_part/abstract/lzd_part.lef: $(BUILD)/lzd_part/abstract/abstract.odb
	cd $(@D) && $(TCLSH) $(CURDIR)/$(PART_FLOW)/open_band.tcl lzd_part_closed.lef lzd_part.lef

$(eval $(call layout_stage,lzd_top,floorplan,$(BUILD)/lzd_top/synth/synth.v,$(PART_VIEWS) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(SCAN_FLOW) constraints/lzd_top_func.sdc,$(TOP_FLOW)/floorplan.tcl))
$(eval $(call layout_stage,lzd_top,place,$(BUILD)/lzd_top/floorplan/floorplan.odb,$(PART_VIEWS) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(LAYOUT_HOOKS) $(SCAN_FLOW) constraints/lzd_top_func.sdc,$(TOP_FLOW)/place.tcl))

# Clock tree and routing read the partition's slow and fast views; the GDS takes in its layout.
TOP_AFTER_PLACE = $(PART_VIEWS) $(PART_CORNER_VIEWS) $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/hold.tcl $(SCAN_FLOW) constraints/lzd_top_func.sdc
$(eval $(call layout_stage,lzd_top,cts,$(BUILD)/lzd_top/place/place.odb,$(TOP_AFTER_PLACE) $(TOP_FLOW)/cts.tcl,$(TOP_FLOW)/cts.tcl))
$(eval $(call layout_stage,lzd_top,route,$(BUILD)/lzd_top/cts/cts.odb,$(TOP_AFTER_PLACE) $(TOP_FLOW)/route.tcl,$(TOP_FLOW)/route.tcl))
$(eval $(call layout_stage,lzd_top,eco,$(BUILD)/lzd_top/route/route.odb,$(TOP_AFTER_PLACE) $(LAYOUT_HOOKS) $(TOP_ECO_HOOKS) $(TOP_FLOW)/eco.tcl,$(TOP_FLOW)/eco.tcl))
# Threshold swap on the last paths, as read on the ECO's extracted wires; no wire changes.
$(eval $(call layout_stage,lzd_top,swap,$(BUILD)/lzd_top/eco/eco.odb,$(TOP_AFTER_PLACE) $(LAYOUT_HOOKS) $(TOP_FLOW)/swap.tcl,$(TOP_FLOW)/swap.tcl))
$(eval $(call layout_stage,lzd_top,final,$(BUILD)/lzd_top/swap/swap.odb,$(TOP_AFTER_PLACE) $(LAYOUT_HOOKS) $(TOP_FLOW)/final.tcl,$(TOP_FLOW)/final.tcl))

# The top's GDS takes in the kit's cells and the partition's own GDS. The store and table
# macros have no layout in the kit and stay empty cells.
$(BUILD)/lzd_top/final.gds: $(BUILD)/lzd_top/final/final.odb $(BUILD)/lzd_part/final.gds scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BUILD)/lzd_top/final/final.def --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/lzd_part/abstract/lzd_part.lef \
	  --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(BUILD)/lzd_part/final.gds \
	  --empty 'fake.*' > $(BUILD)/lzd_top/final/gds.log 2>&1 || { tail -20 $(BUILD)/lzd_top/final/gds.log; exit 1; }

# FLAT TIMING
# Both levels' routed netlists and parasitics in one session, each partition by its path.
flat-timing: $(BUILD)/lzd_top/final/final.odb $(BUILD)/lzd_part/final/final.odb
	mkdir -p $(BUILD)/flat
	cd $(BUILD)/flat && ROOT=$(CURDIR) TOP_NETLIST=$(CURDIR)/$(BUILD)/lzd_top/final/final.v \
	  TOP_SPEF=$(CURDIR)/$(BUILD)/lzd_top/final/final.spef TOP_SLACK=$(CURDIR)/$(BUILD)/lzd_top/final/slack.rpt \
	  PART_NETLIST=$(CURDIR)/$(BUILD)/lzd_part/final/final.v PART_SPEF=$(CURDIR)/$(BUILD)/lzd_part/final/final.spef \
	  TOP_FAULTS=$(CURDIR)/$(BUILD)/lzd_top/final/extraction.faults PART_FAULTS=$(CURDIR)/$(BUILD)/lzd_part/final/extraction.faults \
	  $(LAYOUT_RUN) $(CURDIR)/scripts/flat_timing.tcl > flat_timing.log 2>&1 || { tail -20 flat_timing.log; exit 1; }
	grep -A4 -e "^check" -e "^FLAT parasitics" $(BUILD)/flat/flat_timing.log

# HAND-OFF VIEWS
# The top's timing and layout views come from sessions of one corner each, like the
# partition's, and read the partition views of that corner that the top's stages read.
TOP_ABSTRACT = $(BUILD)/lzd_top/abstract
TOP_CORNER_VIEWS = $(foreach corner,SS FF TT,$(TOP_ABSTRACT)/lzd_top_$(corner).lib)
$(TOP_ABSTRACT)/lzd_top.lef: $(TOP_ABSTRACT)/lzd_top_SS.lib $(TOP_FLOW)/view_outline.tcl
	cd $(@D) && $(TCLSH) $(CURDIR)/$(TOP_FLOW)/view_outline.tcl lzd_top_bloated.lef lzd_top.lef
$(TOP_CORNER_VIEWS): $(TOP_ABSTRACT)/lzd_top_%.lib: $(BUILD)/lzd_top/final/final.odb $(PART_VIEWS) \
    $(BUILD)/lzd_part/abstract/lzd_part_%.lib $(TOP_FLOW)/abstract.tcl constraints/lzd_top_func.sdc
	@mkdir -p $(@D)
	cd $(@D) && CORNER=$* ROOT=$(CURDIR) IN_FILE=$(CURDIR)/$(BUILD)/lzd_top/final/final.odb \
	  $(LAYOUT_RUN) $(CURDIR)/$(TOP_FLOW)/abstract.tcl > abstract_$*.log 2>&1 || { tail -30 abstract_$*.log; exit 1; }

# The netlist without fill, tap and decap cells and the SDC of each mode, from each level's
# routed database.
VIEWS = $(BUILD)/views
define view_session
$(VIEWS)/$(1)/$(1)_func.sdc $(VIEWS)/$(1)/$(1)_shift.sdc: $(VIEWS)/$(1)/$(1).v
$(VIEWS)/$(1)/$(1).v: $(BUILD)/$(1)/final/final.odb flow/views.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(2)
	@mkdir -p $$(@D)
	cd $$(@D) && LEVEL=$(1) ROOT=$(CURDIR) IN_FILE=$(CURDIR)/$(BUILD)/$(1)/final/final.odb \
	  $(LAYOUT_RUN) $(CURDIR)/flow/views.tcl > views.log 2>&1 || { tail -30 views.log; exit 1; }
endef
$(eval $(call view_session,lzd_part,))
$(eval $(call view_session,lzd_top,$(PART_VIEWS)))

# Everything else is linked from where the flow wrote it, so each view is exactly the file
# that the stages and the sign-off read. The kit has one set of extraction rules, so each
# corner's SPEF is a link to the one extraction.
CORNERS = SS FF TT
PART_HANDOFF = $(BUILD)/lzd_part/final.gds $(PART_VIEWS) $(PART_CORNER_VIEWS) $(BUILD)/lzd_part/final/final.odb \
  $(addprefix $(VIEWS)/lzd_part/lzd_part,.v _func.sdc _shift.sdc)
TOP_HANDOFF = $(BUILD)/lzd_top/final.gds $(TOP_ABSTRACT)/lzd_top.lef $(TOP_CORNER_VIEWS) $(BUILD)/lzd_top/final/final.odb \
  $(addprefix $(VIEWS)/lzd_top/lzd_top,.v _func.sdc _shift.sdc)

define link_views
	ln -sfr $(BUILD)/$(1)/final.gds $(VIEWS)/$(1)/$(1).gds
	ln -sfr $(2)/$(1).lef $(VIEWS)/$(1)/$(1).lef
	ln -sfr $(BUILD)/$(1)/final/final.v $(VIEWS)/$(1)/$(1)_physical.v
	$(foreach corner,$(CORNERS),ln -sfr $(2)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).lib
	)
	$(foreach corner,$(CORNERS),ln -sfr $(BUILD)/$(1)/final/final.spef $(VIEWS)/$(1)/$(1)_$(corner).spef
	)
	rm -f $(VIEWS)/$(1)/extraction.faults
	if [ -e $(BUILD)/$(1)/final/extraction.faults ]; then \
	  ln -sfr $(BUILD)/$(1)/final/extraction.faults $(VIEWS)/$(1)/extraction.faults; \
	  echo "VIEWS $(1): the SPEF is that of a layout that extraction refused, see $(VIEWS)/$(1)/extraction.faults"; fi
endef

views: $(PART_HANDOFF) $(TOP_HANDOFF)
	$(call link_views,lzd_part,$(BUILD)/lzd_part/abstract)
	$(call link_views,lzd_top,$(TOP_ABSTRACT))
	cd $(VIEWS) && find -L lzd_part lzd_top -type f \( -name '*.gds' -o -name '*.lef' -o -name '*.lib' -o -name '*.v' \
	  -o -name '*.spef' -o -name '*.sdc' \) -size +0 | sort | xargs sha256sum > SHA256SUMS
	@test `wc -l < $(VIEWS)/SHA256SUMS` -eq 24 || { echo "views: `wc -l < $(VIEWS)/SHA256SUMS` of 24 views found"; exit 1; }
	@cat $(VIEWS)/SHA256SUMS

floorplan-part: $(BUILD)/lzd_part/floorplan/floorplan.odb
floorplan-top: $(BUILD)/lzd_top/floorplan/floorplan.odb
place-part: $(BUILD)/lzd_part/place/place.odb
cts-part: $(BUILD)/lzd_part/cts/cts.odb $(BUILD)/lzd_part/cts/clock.rpt
route-part: $(BUILD)/lzd_part/route/route.odb
eco-part: $(BUILD)/lzd_part/eco/eco.odb
final-part: $(BUILD)/lzd_part/final/final.odb $(BUILD)/lzd_part/final/clock.rpt $(BUILD)/lzd_part/final.gds
abstract-part: $(PART_VIEWS) $(PART_CORNER_VIEWS)
place-top: $(BUILD)/lzd_top/place/place.odb
cts-top: $(BUILD)/lzd_top/cts/cts.odb $(BUILD)/lzd_top/cts/clock.rpt
route-top: $(BUILD)/lzd_top/route/route.odb
eco-top: $(BUILD)/lzd_top/eco/eco.odb
swap-top: $(BUILD)/lzd_top/swap/swap.odb
final-top: $(BUILD)/lzd_top/final/final.odb $(BUILD)/lzd_top/final.gds

# The top's clock tree, routing and GDS stay out of the flow, and out of CI, until the top routes
# without violations (runs/top_route.rst); make final-top builds them.
flow: final-part abstract-part final-top

# SUPPLY FEED POINTS
# The sign-off's feed points for the top follow its M9 straps. signoff/lzd_top_power.toml is
# written from them by `make power-sources`, and the sign-off holds it equal to a fresh copy.
$(BUILD)/lzd_top/power_sources.toml: $(BUILD)/lzd_top/floorplan/floorplan.odb scripts/bump_sources.tcl
	SOURCES_DEF=$(BUILD)/lzd_top/floorplan/floorplan.def SOURCES_TOML=$@ \
	  EXTRA_LEFS=$(BUILD)/lzd_part/abstract/lzd_part.lef $(CHECK_RUN) scripts/bump_sources.tcl

power-sources: $(BUILD)/lzd_top/power_sources.toml
	cp $< signoff/lzd_top_power.toml

# FLOORPLAN AND SCAN CHECK
check-floorplan: place-part place-top
	CHECK_LEVEL=lzd_part CHECK_DEF=$(BUILD)/lzd_part/place/place.def $(CHECK_RUN) scripts/check_floorplan.tcl
	CHECK_LEVEL=lzd_top CHECK_DEF=$(BUILD)/lzd_top/place/place.def $(CHECK_RUN) scripts/check_floorplan.tcl

# A pin moved to the wrong edge must make the check fail.
check-floorplan-bad: place-part
	sed -f scripts/move_pin.sed $(BUILD)/lzd_part/place/place.def > $(BUILD)/lzd_part/bad_pin.def
	! CHECK_LEVEL=lzd_part CHECK_DEF=$(BUILD)/lzd_part/bad_pin.def $(CHECK_RUN) scripts/check_floorplan.tcl

# ROUTED LAYOUT CHECK
# Constraints that match nothing, unconstrained endpoints, illegal macros, floating supply
# pins, unrouted nets, router DRC markers and negative slack fail it, unless signoff/pending
# lists the miss.
define route_check
	CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/final/final.def CHECK_SPEF=$(BUILD)/$(1)/final/final.spef \
	  CHECK_DRC=$(2) CHECK_PENDING=$(3) $(CHECK_RUN) scripts/check_route.tcl
endef

check-route-part: final-part
	$(call route_check,lzd_part,$(BUILD)/lzd_part/eco/eco_drc.rpt,signoff/pending)

# The top's markers are those after its repair on the routed layout, fillers in.
check-route-top: final-top
	$(call route_check,lzd_top,$(BUILD)/lzd_top/eco/eco_drc.rpt,signoff/pending)

# One router DRC marker that the pending list does not hold must make the check fail.
check-route-bad: final-part
	printf 'violation type: Short\n  srcs: planted\n' > $(BUILD)/lzd_part/bad_drc.rpt
	! $(call route_check,lzd_part,$(BUILD)/lzd_part/bad_drc.rpt,signoff/pending)

# TARGETS THAT THE SIGN-OFF DOES NOT MEASURE
# SLVT share, the partition's M6 band, the top's channels, and the static drop of both levels
# together when their sign-off reports exist.
TARGET_REPORTS = $(wildcard $(BUILD)/signoff/lzd_part/report.json $(BUILD)/signoff/lzd_top/report.json)
check-targets: final-part place-top
	$(TCLSH) scripts/check_targets.tcl $(BUILD)/lzd_part/final/final.def $(BUILD)/lzd_top/place/place.def \
	  $(BUILD)/lzd_part/abstract/lzd_part.lef $(if $(word 2,$(TARGET_REPORTS)),$(TARGET_REPORTS))

# A partition moved 1 um east at the top must widen a channel past 12 um and fail the check.
check-targets-bad: final-part place-top
	awk '/- u_part1 lzd_part/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 1000; break } } { print }' \
	  $(BUILD)/lzd_top/place/place.def > $(BUILD)/lzd_top/bad_channel.def
	! $(TCLSH) scripts/check_targets.tcl $(BUILD)/lzd_part/final/final.def $(BUILD)/lzd_top/bad_channel.def \
	  $(BUILD)/lzd_part/abstract/lzd_part.lef

# MEMORY MAP CHECK
# Macro instances of both final netlists by master, against the memory map's table.
MEMORY_MAP_CHECK = python3 scripts/check_memory_map.py --cell-lef $(CELL_LEFS) --top $(BUILD)/lzd_top/final/final.v
check-memory-map: $(BUILD)/lzd_part/final/final.odb $(BUILD)/lzd_top/final/final.odb
	$(MEMORY_MAP_CHECK) --map doc/memory_map.rst --part $(BUILD)/lzd_part/final/final.v

# A partition netlist with one set macro less, and a map whose count does not read as a
# number, must each fail it for that reason.
check-memory-map-bad: $(BUILD)/lzd_part/final/final.odb $(BUILD)/lzd_top/final/final.odb
	awk 'drop == 0 && /^ fakeram_256x64 / { drop = 1 } drop == 1 { if (/;[[:space:]]*$$/) drop = 2; next } { print }' \
	  $(BUILD)/lzd_part/final/final.v > $(BUILD)/lzd_part/bad_macros.v
	! $(MEMORY_MAP_CHECK) --map doc/memory_map.rst --part $(BUILD)/lzd_part/bad_macros.v > $(BUILD)/lzd_part/bad_macros.log
	grep "mismatch fakeram_256x64: 27 in lzd_part, the map has 28" $(BUILD)/lzd_part/bad_macros.log
	sed '/``fakeram_256x64``$$/,/Total/ s/^     - 28$$/     - twenty-eight/' doc/memory_map.rst > $(BUILD)/bad_memory_map.rst
	! cmp -s doc/memory_map.rst $(BUILD)/bad_memory_map.rst
	! $(MEMORY_MAP_CHECK) --map $(BUILD)/bad_memory_map.rst --part $(BUILD)/lzd_part/final/final.v > $(BUILD)/bad_memory_map.log
	grep "'twenty-eight' is not a count" $(BUILD)/bad_memory_map.log

# EARLY SIGN-OFF ON THE PLACED DEF
early: early-part early-top
early-part: place-part
	$(SIGNOFF) run signoff/lzd_part.toml -j $(THREADS) --early $(BUILD)/lzd_part/place/place.def
early-top: place-top abstract-part
	$(SIGNOFF) run signoff/lzd_top.toml -j $(THREADS) --early $(BUILD)/lzd_top/place/place.def

# PICTURES OF THE PLACED LEVELS
# Blocks and macros in grey and each cell as a dot in its unit's colour (scripts/placement_picture.py).
picture: place-top place-part
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --level lzd_top --def $(BUILD)/lzd_top/place/place.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/lzd_part/abstract/lzd_part.lef --out doc/img/lzd_top_placed.png
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --level lzd_part --def $(BUILD)/lzd_part/place/place.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --out doc/img/lzd_part_placed.png

# PICTURE OF THE ROUTED TOP
picture-top: final-top
	EXTRA_LEFS=$(BUILD)/lzd_part/abstract/lzd_part.lef PICTURE_DEF=$(BUILD)/lzd_top/final/final.def PICTURE_ROUTED=1 \
	  PICTURE_PNG=doc/img/lzd_top_routed.png $(PICTURE_RUN) scripts/picture.tcl

# PICTURE OF THE ROUTED PARTITION
picture-part: final-part
	EXTRA_LEFS= PICTURE_DEF=$(BUILD)/lzd_part/final/final.def PICTURE_ROUTED=1 \
	  PICTURE_PNG=doc/img/lzd_part_routed.png $(PICTURE_RUN) scripts/picture.tcl

# VERIFICATION
# The Murphi models run outside CI (make model).
include Makefile.model
include tools/equiv.mk
include tools/sim.mk

test-model:
	python3 tests/test_ref.py

test-units:
	scripts/unit_benches.sh $(BUILD)/units

# The top-level bench, as the sign-off runs it, for each level's configuration.
# Coverage and mutants join the bench at both levels; a miss passes only where signoff/pending
# lists it.
bench-top:
	$(SIGNOFF) run signoff/lzd_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench_top
bench-part:
	$(SIGNOFF) run signoff/lzd_part.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench_part

test: test-model test-units sim bench-top bench-part

# GATE-LEVEL CHECKS
# Shift and reset simulation of the latest netlists: the routed partition and the placed top,
# until the top routes.
.PHONY: scan-sim-part scan-sim-top scan-sim-bad reset-sim reset-sim-bad
PART_NETLIST ?= $(BUILD)/lzd_part/final/final.v
TOP_NETLIST  ?= $(BUILD)/lzd_top/final/final.v
GATE = $(BUILD)/gate
MACRO_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v tb/models/fakeregfile_64x64.v

# The kit models its cells in RVT only. The LVT and SLVT copies differ in their names alone,
# and each copy gets primitives of its own so that the three can be read together.
CELL_MODELS = $(foreach vt,R L SL,$(GATE)/cells/asap7_$(vt).v)
$(GATE)/cells/asap7_%.v:
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g; s/\baltos_/altos_$*_/g; s/_udp_def_altos_/_udp_def_altos_$*_/g' \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v > $@

# Chains traced in the netlist, with their lengths checked against the scan flops of each clock.
# Chain 7 of the partition and chains 8p+7 and 35 of the top are on ring_clk.
$(GATE)/scan_part.args: $(PART_NETLIST) tests/gate/scan_chains.py
	@mkdir -p $(@D)
	python3 tests/gate/scan_chains.py $(PART_NETLIST) --ring-chains 7 --args $@

$(GATE)/scan_top.args: $(TOP_NETLIST) $(PART_NETLIST) tests/gate/scan_chains.py
	@mkdir -p $(@D)
	python3 tests/gate/scan_chains.py $(TOP_NETLIST) --block $(PART_NETLIST) --block-ring-chains 7 \
	  --ring-chains 7,15,23,31,35 --args $@

scan-sim-part: final-part $(CELL_MODELS) $(GATE)/scan_part.args
	@$(call gate_sim,$(GATE)/scan_part.log,scan_part_tb,$(CELL_MODELS) $(MACRO_MODELS) $(PART_NETLIST) \
	  tests/gate/scan_check.sv tests/gate/scan_part_tb.sv -f $(GATE)/scan_part.args)

scan-sim-top: final-part final-top $(CELL_MODELS) $(GATE)/scan_top.args
	@$(call gate_sim,$(GATE)/scan_top.log,scan_top_tb,$(CELL_MODELS) $(MACRO_MODELS) $(PART_NETLIST) \
	  $(TOP_NETLIST) tests/gate/scan_check.sv tests/gate/scan_top_tb.sv -f $(GATE)/scan_top.args)

# A chain cut in a copy of the partition's netlist must fail the trace, and the shift
# simulation with the intact netlist's lengths.
scan-sim-bad: final-part $(CELL_MODELS) $(GATE)/scan_part.args
	sed -f tests/gate/cut_chain.sed $(PART_NETLIST) > $(GATE)/cut_chain.v
	! cmp -s $(PART_NETLIST) $(GATE)/cut_chain.v
	! python3 tests/gate/scan_chains.py $(GATE)/cut_chain.v --ring-chains 7 --args $(GATE)/cut_chain.args
	@! { $(call gate_sim,$(GATE)/cut_chain.log,scan_part_tb,$(CELL_MODELS) $(MACRO_MODELS) $(GATE)/cut_chain.v \
	  tests/gate/scan_check.sv tests/gate/scan_part_tb.sv -f $(GATE)/scan_part.args); }

# Each run starts from X. RTL, the partition's netlist in the RTL top, and both netlists.
RESET_SEQUENCES = core ring both
RESET_SOURCES_rtl  = tb/models/*.v $(RTL_FILES)
RESET_SOURCES_part = $(CELL_MODELS) $(MACRO_MODELS) $(filter-out rtl/lzd_part.sv,$(RTL_FILES)) $(PART_NETLIST)
RESET_SOURCES_top  = $(CELL_MODELS) $(MACRO_MODELS) $(PART_NETLIST) $(TOP_NETLIST)

# Runs listed open in signoff/pending under reset_sim (none at present); any other failing run fails the target.
RESET_OPEN =

reset-sim: final-part final-top $(CELL_MODELS)
	@failed=0; \
	$(foreach design,rtl part top,$(foreach sequence,$(RESET_SEQUENCES), \
	  { $(call gate_sim,$(GATE)/reset_$(design)_$(sequence).log,reset_tb,$(RESET_SOURCES_$(design)) \
	    tests/gate/reset_tb.sv +resets=$(sequence)); } || \
	  if echo " $(RESET_OPEN) " | grep -q " $(design)_$(sequence) "; then echo "  open, listed in signoff/pending"; \
	    else failed=$$((failed + 1)); fi; \
	  grep -h "^RESET X" $(GATE)/reset_$(design)_$(sequence).log | sed 's/^/  /'; )) \
	echo "reset simulation: $$failed runs failed outside the open list"; [ $$failed -eq 0 ]

# A copy of the RTL without the reset of the token port's valid must leave that output at X,
# where the intact RTL does not.
BAD_RTL = $(addprefix $(GATE)/bad_rtl/,$(notdir $(RTL_FILES)))
reset-sim-bad:
	rm -rf $(GATE)/bad_rtl
	mkdir -p $(GATE)/bad_rtl
	cp $(RTL_FILES) $(GATE)/bad_rtl/
	sed -i -f tests/gate/drop_reset.sed $(GATE)/bad_rtl/lzd_link_slice.sv
	! cmp -s rtl/lzd_link_slice.sv $(GATE)/bad_rtl/lzd_link_slice.sv
	@-$(call gate_sim,$(GATE)/reset_good.log,reset_tb,tb/models/*.v $(RTL_FILES) tests/gate/reset_tb.sv +resets=both)
	@! { $(call gate_sim,$(GATE)/reset_bad.log,reset_tb,tb/models/*.v $(BAD_RTL) tests/gate/reset_tb.sv +resets=both); }
	! grep "^RESET X on m_axis_tvalid" $(GATE)/reset_good.log
	grep "^RESET X on m_axis_tvalid" $(GATE)/reset_bad.log

# CI: tests, then the flow at full size as far as it goes, its checks and equivalence.
ci: test flow check-floorplan check-floorplan-bad check-route-part check-route-top check-route-bad check-targets check-targets-bad \
    early equiv scan-sim-part scan-sim-top scan-sim-bad reset-sim reset-sim-bad

# Whole sign-off of both levels in one build, partition first so that the top's levels check
# finds its run, both recording their figures in runs/signoff.csv; then the project's own
# checks, which read the sign-off's drop figures. The top's feed points are written fresh first,
# since its rebuilt check compares them with signoff/lzd_top_power.toml. It runs outside CI. A failing step does not
# stop the later ones, but fails the target at its end.
signoff: flow $(BUILD)/lzd_top/power_sources.toml
	rm -f $(BUILD)/signoff.failed
	$(SIGNOFF) run signoff/lzd_part.toml -j 8 --record || touch $(BUILD)/signoff.failed
	$(SIGNOFF) run signoff/lzd_top.toml -j 8 --record || touch $(BUILD)/signoff.failed
	$(MAKE) check-route-part check-route-top check-targets flat-timing || touch $(BUILD)/signoff.failed
	test ! -e $(BUILD)/signoff.failed

clean:
	rm -rf $(BUILD)/lzd_part $(BUILD)/lzd_top

FORCE:
