# Placement of both levels with laypnr, which runs the OpenROAD scripts in flow/

PNR ?= laypnr
PNR_THREADS ?= 8
OPENROAD ?= openroad

TECH_DIR ?= build/tech
PNR_PLATFORM ?= $(TECH_DIR)/asap7
PNR_TECH_LEF ?= $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef
PNR_SC_LEF ?= $(PNR_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PNR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
PNR_SRAM_LEF ?= $(PNR_PLATFORM)/lef/fakeram_256x64.lef
PNR_SLOW_LIBS ?= $(shell cat $(TECH_DIR)/liberty_SS.txt 2>/dev/null)
PNR_FAST_LIBS ?= $(shell cat $(TECH_DIR)/liberty_FF.txt 2>/dev/null)
PNR_TYPICAL_LIBS ?= $(shell cat $(TECH_DIR)/liberty_TT.txt 2>/dev/null)

SLICE_BUILD ?= build/pbf_slice
SLICE_NETLIST ?= build/pbf_slice/synth/pbf_slice.v
SLICE_SDC ?= constraints/pbf_slice_func.sdc
TOP_BUILD ?= build/pbf
TOP_NETLIST ?= build/pbf/synth/pbf.v
TOP_SDC ?= constraints/pbf_func.sdc

SLICE_LEF = $(SLICE_BUILD)/pbf_slice.lef
SLICE_LIB_SS = $(SLICE_BUILD)/pbf_slice_ss.lib
SLICE_LIB_FF = $(SLICE_BUILD)/pbf_slice_ff.lib
SLICE_LIB_TT = $(SLICE_BUILD)/pbf_slice_tt.lib

SLICE_SCRIPTS = flow/lib/setup.tcl flow/pbf_slice/settings.tcl
TOP_SCRIPTS = flow/lib/setup.tcl flow/pbf/settings.tcl

# One laypnr session: $(1) level, $(2) script, $(3) build folder, $(4) netlist,
# $(5) SDC, $(6) extra LEFs, $(7) extra slow libraries, $(8) extra fast libraries,
# $(9) extra typical libraries
define pnr_session
	@mkdir -p $(3)/logs
	@echo "$(PNR) $(1)/$(2) -> $(3)"
	@FLOW_DIR=flow BUILD_DIR=$(3) NETLIST=$(4) SDC_FILE=$(5) THREADS=$(PNR_THREADS) \
	PLATFORM_DIR=$(PNR_PLATFORM) TECH_LEF=$(PNR_TECH_LEF) SC_LEF="$(PNR_SC_LEF)" \
	ADDITIONAL_LEFS="$(PNR_SRAM_LEF) $(6)" \
	SLOW_LIB_FILES="$(PNR_SLOW_LIBS) $(7)" FAST_LIB_FILES="$(PNR_FAST_LIBS) $(8)" TYPICAL_LIB_FILES="$(PNR_TYPICAL_LIBS) $(9)" \
	CORNER=$(CORNER) \
	$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(3)/logs/$(basename $(notdir $(2))).log flow/$(1)/$(2) \
	  > /dev/null || { tail -20 $(3)/logs/$(basename $(notdir $(2))).log; exit 1; }
endef

slice_session = $(call pnr_session,pbf_slice,$(1),$(SLICE_BUILD),$(SLICE_NETLIST),$(SLICE_SDC))
top_session = $(call pnr_session,pbf,$(1),$(TOP_BUILD),$(TOP_NETLIST),$(TOP_SDC),$(SLICE_LEF),$(SLICE_LIB_SS),$(SLICE_LIB_FF),$(SLICE_LIB_TT))

.PHONY: floorplan-slice power-slice pins-slice scan-slice global-slice place-slice route-global-slice abstract-slice picture-slice
.PHONY: floorplan-top power-top pins-top scan-top place-top picture-top check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-test

# Slice stages
floorplan-slice: $(SLICE_BUILD)/1_floorplan.odb
power-slice: $(SLICE_BUILD)/2_power.odb
pins-slice: $(SLICE_BUILD)/3_pins.odb
scan-slice: $(SLICE_BUILD)/4_2_scan.odb
place-slice: $(SLICE_BUILD)/4_place.odb
abstract-slice: $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF)
picture-slice: runs/pbf_slice_place.png

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SCRIPTS) flow/lib/scan.tcl flow/pbf_slice/floorplan.tcl
	$(call slice_session,floorplan.tcl)

$(SLICE_BUILD)/2_power.odb: $(SLICE_BUILD)/1_floorplan.odb flow/pbf_slice/power.tcl
	$(call slice_session,power.tcl)

$(SLICE_BUILD)/3_pins.odb: $(SLICE_BUILD)/2_power.odb flow/pbf_slice/pins.tcl
	$(call slice_session,pins.tcl)

$(SLICE_BUILD)/4_1_global.odb: $(SLICE_BUILD)/3_pins.odb flow/pbf_slice/global_place.tcl
	$(call slice_session,global_place.tcl)

$(SLICE_BUILD)/4_2_scan.odb: $(SLICE_BUILD)/4_1_global.odb flow/lib/scan.tcl flow/pbf_slice/scan.tcl
	$(call slice_session,scan.tcl)

# Checked DEF and netlist after global placement, for CI's early sign-off,
# equivalence and floorplan checks
global-slice: $(SLICE_BUILD)/4_2_scan.def

$(SLICE_BUILD)/4_2_scan.def $(SLICE_BUILD)/4_2_scan.v &: $(SLICE_BUILD)/4_2_scan.odb flow/lib/checks.tcl flow/pbf_slice/export_global.tcl
	$(call slice_session,export_global.tcl)

$(SLICE_BUILD)/4_place.odb $(SLICE_BUILD)/4_place.def &: $(SLICE_BUILD)/4_2_scan.odb flow/lib/checks.tcl flow/pbf_slice/place.tcl
	$(call slice_session,place.tcl)

# Global route of the placed slice, for the floorplan's channels
route-global-slice: $(SLICE_BUILD)/5_1_grt.odb

$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/4_place.odb flow/pbf_slice/global_route.tcl
	$(call slice_session,global_route.tcl)

# The slice's views: one session a corner, from an SDC without driving cells,
# on the final database
$(SLICE_LEF): $(SLICE_BUILD)/6_final.odb flow/lib/setup.tcl flow/pbf_slice/abstract.tcl
	$(MAKE) -f tools/pnr.mk --no-print-directory slice-view CORNER=ss
	$(MAKE) -f tools/pnr.mk --no-print-directory slice-view CORNER=tt
	$(MAKE) -f tools/pnr.mk --no-print-directory slice-view CORNER=ff

$(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF): $(SLICE_LEF)

.PHONY: slice-view
slice-view:
	$(call slice_session,abstract.tcl)

# Top stages
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
power-top: $(TOP_BUILD)/2_power.odb
pins-top: $(TOP_BUILD)/3_pins.odb
scan-top: $(TOP_BUILD)/4_2_scan.odb
place-top: $(TOP_BUILD)/4_place.odb
picture-top: runs/pbf_place.png

$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_SCRIPTS) flow/lib/scan.tcl flow/pbf/floorplan.tcl $(SLICE_LEF) $(SLICE_LIB_SS)
	$(call top_session,floorplan.tcl)

$(TOP_BUILD)/2_power.odb: $(TOP_BUILD)/1_floorplan.odb flow/pbf/power.tcl
	$(call top_session,power.tcl)

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/2_power.odb flow/pbf/pins.tcl
	$(call top_session,pins.tcl)

$(TOP_BUILD)/4_1_global.odb: $(TOP_BUILD)/3_pins.odb flow/pbf/global_place.tcl
	$(call top_session,global_place.tcl)

$(TOP_BUILD)/4_2_scan.odb: $(TOP_BUILD)/4_1_global.odb flow/lib/scan.tcl flow/pbf/scan.tcl
	$(call top_session,scan.tcl)

$(TOP_BUILD)/4_3_place.odb: $(TOP_BUILD)/4_2_scan.odb flow/lib/checks.tcl flow/pbf/place.tcl
	$(call top_session,place.tcl)

$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.def &: $(TOP_BUILD)/4_3_place.odb flow/lib/checks.tcl flow/pbf/repair.tcl
	$(call top_session,repair.tcl)

# Pictures, drawn by OpenROAD from the DEF
SLICE_PICTURE_PIXELS ?= 520
TOP_PICTURE_PIXELS ?= 1000
PICTURE_LEFS = $(PNR_TECH_LEF) $(PNR_SC_LEF) $(PNR_SRAM_LEF)

runs/pbf_slice_place.png: $(SLICE_BUILD)/4_place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PIXELS=$(SLICE_PICTURE_PIXELS) LEFS="$(PICTURE_LEFS)" DEF=$< PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(SLICE_BUILD)/logs/picture.log

runs/pbf_place.png: $(TOP_BUILD)/4_place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PIXELS=$(TOP_PICTURE_PIXELS) LEFS="$(PICTURE_LEFS) $(SLICE_LEF)" DEF=$< PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(TOP_BUILD)/logs/picture.log

# Floorplan and scan targets on the placed DEFs
CHECK_SLICE_DEF ?= $(SLICE_BUILD)/4_place.def
CHECK_TOP_DEF ?= $(TOP_BUILD)/4_place.def

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(CHECK_SLICE_DEF)
	LEFS="$(PICTURE_LEFS)" DEF=$(CHECK_SLICE_DEF) LEVEL=pbf_slice \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top: $(CHECK_TOP_DEF)
	LEFS="$(PICTURE_LEFS) $(SLICE_LEF)" DEF=$(CHECK_TOP_DEF) LEVEL=pbf \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a slice whose first SRAM is turned to face away from its channel
check-floorplan-test: $(CHECK_SLICE_DEF)
	@mkdir -p $(SLICE_BUILD)/test
	sed -E '0,/(fakeram_256x64 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FN/s//\1 N/' $< > $(SLICE_BUILD)/test/flipped.def
	@if LEFS="$(PICTURE_LEFS)" DEF=$(SLICE_BUILD)/test/flipped.def LEVEL=pbf_slice \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(SLICE_BUILD)/test/flipped.log 2>&1; then \
	  echo "check_floorplan passed a flipped SRAM"; exit 1; \
	else grep -m3 FAIL $(SLICE_BUILD)/test/flipped.log; echo "check_floorplan failed the flipped SRAM, as it must"; fi
