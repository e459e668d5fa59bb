# HAND-OFF VIEWS
# Both final levels as handed off, under $(BUILD)/views/<level>, each with a
# manifest of its files.

VIEWS_DIR := $(BUILD)/views
VIEWS_TILE := $(VIEWS_DIR)/ivh_tile
VIEWS_TOP := $(VIEWS_DIR)/ivh_top
VIEW_CORNERS := ss tt ff
TILE_MODES := func shift
TOP_MODES := func shift ring_off
TOP_VIEW_SDC := constraints/ivh_top_views.sdc

# Sessions log to $(VIEWS_DIR)/logs rather than to a level's logs.
$(VIEWS_DIR)/%: level_dir = $(VIEWS_DIR)
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# The kit has one set of extraction rules, so the flow writes one extraction
# and copies it to both corners. TT is timed on that file.
view_spef = $(1)/6_final_$(if $(filter tt,$(2)),ss,$(2)).spef

level_views = $(addprefix $(1)/$(notdir $(1)),.gds .lef .v .upf $(VIEW_CORNERS:%=_%.lib) _ss.spef _ff.spef \
  $(2:%=_%.sdc))
TILE_VIEW_FILES := $(call level_views,$(VIEWS_TILE),$(TILE_MODES))
TOP_VIEW_FILES := $(call level_views,$(VIEWS_TOP),$(TOP_MODES)) $(VIEWS_TOP)/l3_pin_order.rst

VIEW_NOTES := \
  --note "Liberty and LEF come from the final database with the clock tree propagated and source latency 0." \
  --note "Liberty at SS and FF is timed on the SPEF of its corner." \
  --note "Liberty at TT uses the kit's TT cell Liberty on the SS SPEF, because the flow extracts no TT corner." \
  --note "SPEF is written at SS and FF only. The kit has one set of extraction rules, so the flow extracts once and copies the file to both corners." \
  --note "Each mode SDC is written by the timer with SS and FF loaded, as in the routing and ECO sessions, so that every port budget counts from one register clock pin at both corners." \
  --note "The UPF passed the power intent check on the final netlist before it was copied here."

VIEW_SCRIPTS := $(PLATFORM_SCRIPTS) flow/views.mk flow/write_views.tcl
UPF_SCRIPTS := scripts/check_upf.tcl rtl/ivh_iso_and.sv flow/platform.tcl

# FINAL FILES
$(VIEWS_TILE)/ivh_tile.gds: $(TILE_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(VIEWS_TILE)/ivh_tile.v: $(TILE_DIR)/6_final.v
	mkdir -p $(@D)
	cp $< $@
$(VIEWS_TILE)/ivh_tile_%.spef: $(TILE_DIR)/6_final_%.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/ivh_top.gds: $(TOP_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(VIEWS_TOP)/ivh_top.v: $(TOP_DIR)/6_final.v
	mkdir -p $(@D)
	cp $< $@
$(VIEWS_TOP)/ivh_top_%.spef: $(TOP_DIR)/6_final_%.spef
	mkdir -p $(@D)
	cp $< $@

# TIMING MODELS AND ABSTRACTS
# One corner a session, because with several corners loaded the fast model
# gets the slow clock-to-output. The SS session also writes the LEF.
$(VIEWS_TILE)/ivh_tile_%.lib: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final_ss.spef $(TILE_DIR)/6_final_ff.spef \
    $(call stamp,views_tile,$(VIEW_SCRIPTS) $(TILE_SDC_FILES))
	mkdir -p $(@D)
	$(call session,ivh_tile_lib_$*,CORNER=$(call upper,$*) VIEW=liberty INPUT_DB=$< SDC=$(TILE_VIEW_SDC) \
	  SPEF=$(call view_spef,$(TILE_DIR),$*) OUTPUT=$@ $(if $(filter ss,$*),OUTPUT_LEF=$(@D)/ivh_tile.lef) \
	  $(OPENROAD_TCL) flow/write_views.tcl)
$(VIEWS_TILE)/ivh_tile.lef: $(VIEWS_TILE)/ivh_tile_ss.lib ;

$(VIEWS_TOP)/ivh_top_%.lib: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_ss.spef $(TOP_DIR)/6_final_ff.spef \
    $(VIEWS_TILE)/ivh_tile_%.lib $(call stamp,views_top,$(VIEW_SCRIPTS) $(TOP_SDC_FILES))
	mkdir -p $(@D)
	$(call session,ivh_top_lib_$*,CORNER=$(call upper,$*) MACRO_LIBS_$(call upper,$*)=$(VIEWS_TILE)/ivh_tile_$*.lib \
	  VIEW=liberty INPUT_DB=$< SDC=$(TOP_VIEW_SDC) SPEF=$(call view_spef,$(TOP_DIR),$*) OUTPUT=$@ \
	  $(if $(filter ss,$*),OUTPUT_LEF=$(@D)/ivh_top.lef) $(OPENROAD_TCL) flow/write_views.tcl)
$(VIEWS_TOP)/ivh_top.lef: $(VIEWS_TOP)/ivh_top_ss.lib ;

# MODE CONSTRAINTS
# SS and FF are loaded together, as in the routing and ECO sessions, so that
# a port budget counts from a register clock pin near the mean arrival at
# both corners. The stage reports pick that pin at each corner on its own,
# so their port paths can differ from these by a few ps.
$(VIEWS_TILE)/ivh_tile_%.sdc: constraints/ivh_tile_%.sdc $(TILE_DIR)/6_final.odb \
    $(call stamp,views_tile,$(VIEW_SCRIPTS) $(TILE_SDC_FILES))
	mkdir -p $(@D)
	$(call session,ivh_tile_sdc_$*,CORNERS="SS FF" VIEW=sdc INPUT_DB=$(TILE_DIR)/6_final.odb SDC=$< OUTPUT=$@ \
	  $(OPENROAD_TCL) flow/write_views.tcl)

$(VIEWS_TOP)/ivh_top_%.sdc: constraints/ivh_top_%.sdc $(TOP_DIR)/6_final.odb $(VIEWS_TILE)/ivh_tile_ss.lib \
    $(VIEWS_TILE)/ivh_tile_ff.lib $(call stamp,views_top,$(VIEW_SCRIPTS) $(TOP_SDC_FILES))
	mkdir -p $(@D)
	$(call session,ivh_top_sdc_$*,CORNERS="SS FF" MACRO_LIBS_SS=$(VIEWS_TILE)/ivh_tile_ss.lib \
	  MACRO_LIBS_FF=$(VIEWS_TILE)/ivh_tile_ff.lib VIEW=sdc INPUT_DB=$(TOP_DIR)/6_final.odb SDC=$< OUTPUT=$@ \
	  $(OPENROAD_TCL) flow/write_views.tcl)

# POWER INTENT
# The UPF is handed off only once it matches the final netlist, the top's
# read with the final tile netlist below it. The top takes the settings of
# check-upf.
UPF_TOP_SETTINGS ?= SWITCHED_TOGETHER='PD_RING_*'
$(VIEWS_TILE)/ivh_tile.upf: constraints/ivh_tile.upf $(TILE_DIR)/6_final.v $(UPF_SCRIPTS)
	mkdir -p $(@D)
	$(call session,ivh_tile_upf,UPF=$< DESIGN=ivh_tile NETLIST='$(TILE_DIR)/6_final.v' \
	  $(OPENROAD_TCL) scripts/check_upf.tcl)
	grep -E "^(FIGURE|UPF)" $(VIEWS_DIR)/logs/ivh_tile_upf.log
	cp $< $@

$(VIEWS_TOP)/ivh_top.upf: constraints/ivh_top.upf $(TILE_DIR)/6_final.v $(TOP_DIR)/6_final.v $(UPF_SCRIPTS)
	mkdir -p $(@D)
	$(call session,ivh_top_upf,UPF=$< DESIGN=ivh_top NETLIST='$(TILE_DIR)/6_final.v $(TOP_DIR)/6_final.v' \
	  $(UPF_TOP_SETTINGS) $(OPENROAD_TCL) scripts/check_upf.tcl)
	grep -E "^(FIGURE|UPF)" $(VIEWS_DIR)/logs/ivh_top_upf.log
	cp $< $@

# L3 PIN ORDER
# Read back from the final top, so that the committed table can be compared
# with the pins as placed.
L3_PIN_ORDER_DOC ?= doc/l3_pin_order.rst
compare_pin_order = diff -u $(1) $(VIEWS_TOP)/l3_pin_order.rst > $(VIEWS_DIR)/logs/$(2).diff

$(VIEWS_TOP)/l3_pin_order.rst: $(TOP_DIR)/6_final.def $(VIEWS_TILE)/ivh_tile.lef flow/l3_pin_order.py \
    flow/pins.py flow/netlist.py
	mkdir -p $(@D)
	$(call session,l3_pin_order,$(OPENROAD_PY) flow/l3_pin_order.py --lef $(VIEWS_TILE)/ivh_tile.lef $< $@)

.PHONY: l3-pin-order
l3-pin-order: $(VIEWS_TOP)/l3_pin_order.rst
	$(call compare_pin_order,$(L3_PIN_ORDER_DOC),l3_pin_order) || \
	  { head -n 40 $(VIEWS_DIR)/logs/l3_pin_order.diff; \
	    echo "$(L3_PIN_ORDER_DOC) differs from the final top, copy $< over it"; exit 1; }
	@echo "$(L3_PIN_ORDER_DOC) matches the final top"

# MANIFESTS
$(VIEWS_TILE)/manifest.json: $(TILE_VIEW_FILES) flow/manifest.py
	$(PYTHON_EXE) flow/manifest.py write --design ivh_tile --output $@ --source $(TILE_DIR)/6_final.odb \
	  $(VIEW_NOTES) $(TILE_VIEW_FILES)

$(VIEWS_TOP)/manifest.json: $(TOP_VIEW_FILES) flow/manifest.py
	$(PYTHON_EXE) flow/manifest.py write --design ivh_top --output $@ --source $(TOP_DIR)/6_final.odb \
	  --source $(TOP_DIR)/6_final.def $(VIEW_NOTES) $(TOP_VIEW_FILES)

.PHONY: views views-bad
views: $(VIEWS_TILE)/manifest.json $(VIEWS_TOP)/manifest.json l3-pin-order
	$(PYTHON_EXE) flow/manifest.py check $(VIEWS_TILE)/manifest.json
	$(PYTHON_EXE) flow/manifest.py check $(VIEWS_TOP)/manifest.json

# SEEN TO FAIL
# A table with bits 4 and 5 swapped, and a manifest whose netlist checksum
# was changed, must both be rejected for that reason.
views-bad: $(VIEWS_TOP)/l3_pin_order.rst $(VIEWS_TILE)/manifest.json
	$(call compare_pin_order,tests/cases/views_l3_pin_order_swapped.rst,l3_pin_order_bad); test $$? -eq 1
	grep -q "^-   4, " $(VIEWS_DIR)/logs/l3_pin_order_bad.diff
	mkdir -p $(VIEWS_DIR)/bad
	sum=$$(sha256sum $(VIEWS_TILE)/ivh_tile.v | cut -c1-64); \
	  sed "s/$$sum/$$(printf '%064d' 0)/" $(VIEWS_TILE)/manifest.json > $(VIEWS_DIR)/bad/manifest.json
	$(PYTHON_EXE) flow/manifest.py check --dir $(VIEWS_TILE) $(VIEWS_DIR)/bad/manifest.json \
	  > $(VIEWS_DIR)/logs/manifest_bad.txt; test $$? -eq 1
	grep -q "ivh_tile.v sha256 differs" $(VIEWS_DIR)/logs/manifest_bad.txt
	cat $(VIEWS_DIR)/logs/manifest_bad.txt
