# hand-off views of both levels for chip integration
VIEWS ?= $(BUILD)/views
HANDOFF ?= $(BUILD)/handoff
VIEW_LEVELS := kiosk_tile kiosk_top
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# A later release keeps the level names and is made again, from layouts and constraints of its own, into
# a folder below VIEWS. Release 1.1 changes the top alone, so its tile views are release 1.0's.
VIEW_RELEASE ?= 1.0
LATER_VIEW_RELEASES ?= 1.1 2.0 2.1 3.0
kiosk_tile_VIEW_RESULTS ?= $(BUILD)/kiosk_tile
kiosk_top_VIEW_RESULTS ?= $(BUILD)/kiosk_top
kiosk_tile_VIEW_SETTINGS ?= kiosk_tile
kiosk_top_VIEW_SETTINGS ?= kiosk_top
kiosk_tile_VIEW_CONSTRAINTS ?= constraints/kiosk_tile
kiosk_top_VIEW_CONSTRAINTS ?= constraints/kiosk_top

# cell libraries of a corner, by the name of the function that lists them, and the cells' abstracts
VIEW_LIBS ?= corner_libs
VIEW_SC_LEFS ?= $(SC_LEFS)
view_libs = $(call $(VIEW_LIBS),$(1))

# the layer on which the next level's grid meets each level's supply pins
kiosk_tile_SUPPLY_LAYER := M6
kiosk_top_SUPPLY_LAYER := M9

# manifest rows: file, kind, level, corner or mode
view_rows := $(foreach level,$(VIEW_LEVELS),$(level).gds:gds:$(level):- $(level).lef:lef:$(level):- \
  $(level).v:netlist:$(level):- \
  $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib:liberty:$(level):$(corner)) \
  $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).spef:spef:$(level):$(corner)) \
  $(foreach mode,$(VIEW_MODES),$(level)_$(mode).sdc:sdc:$(level):$(mode)))
VIEW_FILES := $(addprefix $(VIEWS)/,$(foreach row,$(view_rows),$(firstword $(subst :, ,$(row)))))

# tile views of the release, for the top's sessions
view_macro_lefs = $(if $(filter kiosk_top,$(1)),$(kiosk_tile_VIEW_RESULTS)/kiosk_tile.lef)
corner_macro_libs = $(if $(filter kiosk_top,$(1)),$(kiosk_tile_VIEW_RESULTS)/kiosk_tile_$(2).lib)

# one layout session of the hand-off script; arguments: level, settings, log name
handoff = mkdir -p $(VIEWS) $(HANDOFF) && LEVEL=$($(1)_VIEW_SETTINGS) RESULTS=$($(1)_VIEW_RESULTS) VIEWS=$(VIEWS) \
  VIEW_CONSTRAINTS=$($(1)_VIEW_CONSTRAINTS) SC_LEFS="$(VIEW_SC_LEFS)" MACRO_LEFS="$(call view_macro_lefs,$(1))" \
  $(2) $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/$(3).log 2>&1 || { tail -20 $(HANDOFF)/$(3).log; false; }
one_corner = CORNER=$(2) LIB_FILES="$(call view_libs,$(2))" MACRO_LIBS="$(call corner_macro_libs,$(1),$(2))" \
  FAST_LIB_FILES= FAST_MACRO_LIBS=
slow_and_fast = LIB_FILES="$(call view_libs,SS)" MACRO_LIBS="$(call corner_macro_libs,$(1),SS)" \
  FAST_LIB_FILES="$(call view_libs,FF)" FAST_MACRO_LIBS="$(call corner_macro_libs,$(1),FF)"

.PHONY: views check-views views-1.1 views-2.0 views-2.1 views-3.0
views: $(VIEWS)/manifest.tsv $(if $(filter 1.0,$(VIEW_RELEASE)),$(addprefix views-,$(LATER_VIEW_RELEASES)))
views-1.1:
	$(MAKE) --no-print-directory views VIEW_RELEASE=1.1 VIEWS=$(VIEWS)/1.1 HANDOFF=$(HANDOFF)/1.1 \
	  kiosk_top_VIEW_RESULTS=$(BUILD)/kiosk_top_eco

# the 1,100 MHz grade: both levels, their own constraints, and SLVT cells beside RVT and LVT
views-2.0:
	$(MAKE) --no-print-directory views VIEW_RELEASE=2.0 VIEWS=$(VIEWS)/2.0 HANDOFF=$(HANDOFF)/2.0 \
	  kiosk_tile_VIEW_RESULTS=$(BUILD)/kiosk_tile_1100 kiosk_top_VIEW_RESULTS=$(BUILD)/kiosk_top_1100 \
	  kiosk_tile_VIEW_SETTINGS=kiosk_tile_1100 kiosk_top_VIEW_SETTINGS=kiosk_top_1100 \
	  kiosk_tile_VIEW_CONSTRAINTS=constraints/kiosk_tile_1100 kiosk_top_VIEW_CONSTRAINTS=constraints/kiosk_top_1100 \
	  VIEW_LIBS=grade_libs VIEW_SC_LEFS="$(GRADE_LEFS)"
# release 2.1: the grade with its power recovered, over the 2.1 patch
views-2.1:
	$(MAKE) --no-print-directory views VIEW_RELEASE=2.1 VIEWS=$(VIEWS)/2.1 HANDOFF=$(HANDOFF)/2.1 \
	  kiosk_tile_VIEW_RESULTS=$(BUILD)/kiosk_tile_1100_lp kiosk_top_VIEW_RESULTS=$(BUILD)/kiosk_top_1100_lp \
	  kiosk_tile_VIEW_SETTINGS=kiosk_tile_1100_lp kiosk_top_VIEW_SETTINGS=kiosk_top_1100_lp \
	  kiosk_tile_VIEW_CONSTRAINTS=constraints/kiosk_tile_1100_lp kiosk_top_VIEW_CONSTRAINTS=constraints/kiosk_top_1100_lp \
	  VIEW_LIBS=grade_libs VIEW_SC_LEFS="$(GRADE_LEFS)"
# release 3.0: release 2.1 on the compact outline
views-3.0:
	$(MAKE) --no-print-directory views VIEW_RELEASE=3.0 VIEWS=$(VIEWS)/3.0 HANDOFF=$(HANDOFF)/3.0 \
	  kiosk_tile_VIEW_RESULTS=$(BUILD)/kiosk_tile_compact kiosk_top_VIEW_RESULTS=$(BUILD)/kiosk_top_compact \
	  kiosk_tile_VIEW_SETTINGS=kiosk_tile_compact kiosk_top_VIEW_SETTINGS=kiosk_top_compact \
	  kiosk_tile_VIEW_CONSTRAINTS=constraints/kiosk_tile_compact kiosk_top_VIEW_CONSTRAINTS=constraints/kiosk_top_compact \
	  VIEW_LIBS=grade_libs VIEW_SC_LEFS="$(GRADE_LEFS)"
check-views: $(HANDOFF)/views.checked

define view_rules
$(VIEWS)/$(1).gds: $($(1)_VIEW_RESULTS)/final.gds
	@mkdir -p $(VIEWS)
	cp $$< $$@
$(VIEWS)/$(1).v: $($(1)_VIEW_RESULTS)/final.v
	@mkdir -p $(VIEWS)
	cp $$< $$@

# the final stage's parasitics serve the slow corner
$(VIEWS)/$(1)_SS.spef: $($(1)_VIEW_RESULTS)/final.spef
	@mkdir -p $(VIEWS)
	cp $$< $$@
$(VIEWS)/$(1)_%.spef: $($(1)_VIEW_RESULTS)/final.odb $$(call view_macro_lefs,$(1)) flow/handoff.tcl
	$$(call handoff,$(1),VIEW=spef $$(call one_corner,$(1),$$*),$(1)_spef_$$*)

$(VIEWS)/$(1)_%.sdc: $($(1)_VIEW_RESULTS)/final.odb $($(1)_VIEW_CONSTRAINTS)/%.sdc $$(call view_macro_lefs,$(1)) \
    $$(call corner_macro_libs,$(1),SS) $$(call corner_macro_libs,$(1),FF) flow/handoff.tcl
	$$(call handoff,$(1),VIEW=sdc MODE=$$* $$(call slow_and_fast,$(1)),$(1)_sdc_$$*)
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# the tile's abstract and timing views as the top was built with them
$(VIEWS)/kiosk_tile.lef: $(kiosk_tile_VIEW_RESULTS)/kiosk_tile.lef
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/kiosk_tile_%.lib: $(kiosk_tile_VIEW_RESULTS)/kiosk_tile_%.lib
	@mkdir -p $(VIEWS)
	cp $< $@

# the top's abstract, and its timing with the tile views of the same corner
$(HANDOFF)/kiosk_top.sdc: $(kiosk_top_VIEW_CONSTRAINTS)/func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
$(VIEWS)/kiosk_top.lef: $(kiosk_top_VIEW_RESULTS)/final.odb $(call view_macro_lefs,kiosk_top) flow/handoff.tcl
	$(call handoff,kiosk_top,VIEW=lef $(call one_corner,kiosk_top,SS),kiosk_top_lef)
$(VIEWS)/kiosk_top_%.lib: $(kiosk_top_VIEW_RESULTS)/final.odb $(HANDOFF)/kiosk_top.sdc $(call view_macro_lefs,kiosk_top) \
    $(kiosk_tile_VIEW_RESULTS)/kiosk_tile_%.lib flow/handoff.tcl
	$(call handoff,kiosk_top,VIEW=lib VIEW_SDC=$(HANDOFF)/kiosk_top.sdc $(call one_corner,kiosk_top,$*),kiosk_top_lib_$*)

# every view read back: abstracts and Liberty at each corner, each SDC on its netlist alone, GDS top cells
view_check = VIEWS=$(VIEWS) SUPPLY_LAYERS="$(foreach level,$(VIEW_LEVELS),$(level) $($(level)_SUPPLY_LAYER))" \
  SC_LEFS="$(VIEW_SC_LEFS)" $(1) $(LAYOUT) flow/check_views.tcl > $(HANDOFF)/check_$(2).log 2>&1 \
  || { tail -20 $(HANDOFF)/check_$(2).log; false; }
define check_corner
	CHECK=liberty CORNER=$(1) LIB_FILES="$(call view_libs,$(1))" MACRO_LEFS="$(VIEWS)/kiosk_tile.lef $(VIEWS)/kiosk_top.lef" \
	  MACRO_LIBS="$(foreach level,$(VIEW_LEVELS),$(VIEWS)/$(level)_$(1).lib)" $(call view_check,,liberty_$(1))
	$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(call check_sdc,$(level),$(mode),$(1))))

endef
define check_sdc
	CHECK=sdc LEVEL=$(1) MODE=$(2) CORNER=$(3) LIB_FILES="$(call view_libs,$(3))" \
	  MACRO_LEFS="$(if $(filter kiosk_top,$(1)),$(VIEWS)/kiosk_tile.lef)" \
	  MACRO_LIBS="$(if $(filter kiosk_top,$(1)),$(VIEWS)/kiosk_tile_$(3).lib)" $(call view_check,,sdc_$(1)_$(2)_$(3))

endef
define check_gds
	klayout -zz -r flow/check_gds.py -rd gds=$(VIEWS)/$(1).gds -rd top=$(1) > $(HANDOFF)/check_gds_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF)/check_gds_$(1).log; false; }

endef
$(HANDOFF)/views.checked: $(VIEW_FILES) flow/check_views.tcl flow/check_gds.py
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call check_corner,$(corner)))
	$(foreach level,$(VIEW_LEVELS),$(call check_gds,$(level)))
	cat $(HANDOFF)/check_*.log | grep '^views:'
	touch $@

$(VIEWS)/manifest.tsv: $(HANDOFF)/views.checked
	@printf 'file\tkind\tlevel\tcorner_or_mode\trelease\tbytes\tsha256\n' > $@.part
	@for row in $(view_rows); do \
	  set -- $$(echo $$row | tr : ' '); \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$1 $$2 $$3 $$4 $(VIEW_RELEASE) $$(stat -c %s $(VIEWS)/$$1) \
	    $$(sha256sum $(VIEWS)/$$1 | cut -d' ' -f1); \
	done >> $@.part
	@mv $@.part $@
	@cut -f1-6 $@ | column -t
