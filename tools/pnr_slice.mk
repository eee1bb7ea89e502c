# Slice stages after placement with laypnr: clock tree, route, ECO, fill and GDS

KLAYOUT ?= klayout
SLICE_PNR_THREADS ?= 6

# laypnr's tree builder spends skew on setup unless told a bound
SLICE_CTS_ARGS ?= -max_skew 30

SLICE_GDS_CELLS ?= $(PNR_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PNR_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
SLICE_LAYER_MAP ?= $(PNR_PLATFORM)/KLayout/asap7.lyt

SLICE_FINAL_FILES = $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v
SLICE_SPEFS = $(SLICE_BUILD)/pbf_slice_ss.spef $(SLICE_BUILD)/pbf_slice_tt.spef $(SLICE_BUILD)/pbf_slice_ff.spef
SLICE_STAGE_SCRIPTS = $(SLICE_SCRIPTS) flow/lib/checks.tcl flow/pbf_slice/sram_clock.tcl flow/pbf_slice/select_clock.tcl

slice_late_session = $(call pnr_session,pbf_slice,$(1),$(SLICE_BUILD),$(SLICE_NETLIST),$(SLICE_SDC))

.PHONY: cts-slice groute-slice route-slice eco-slice final-slice gds-slice views-slice picture-route-slice

# Threads pinned for every late stage, and the tree's bound passed on as
# the flow's CTS_ARGS
$(SLICE_BUILD)/5_cts.odb $(SLICE_BUILD)/6_1_groute.odb $(SLICE_BUILD)/6_2_route.odb $(SLICE_BUILD)/6_3_eco.odb $(SLICE_FINAL_FILES): PNR_THREADS = $(SLICE_PNR_THREADS)
$(SLICE_BUILD)/5_cts.odb: export CTS_ARGS = $(SLICE_CTS_ARGS)
$(SLICE_LEF): export PNR_THREADS = $(SLICE_PNR_THREADS)

cts-slice: $(SLICE_BUILD)/5_cts.odb
groute-slice: $(SLICE_BUILD)/6_1_groute.odb
route-slice: $(SLICE_BUILD)/6_2_route.odb
eco-slice: $(SLICE_BUILD)/6_3_eco.odb
final-slice: $(SLICE_FINAL_FILES)
gds-slice: $(SLICE_BUILD)/6_final.gds
views-slice: $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF) $(SLICE_SPEFS) $(SLICE_FINAL_FILES) $(SLICE_BUILD)/6_final.gds
picture-route-slice: runs/pbf_slice_route.png

$(SLICE_BUILD)/5_cts.odb: $(SLICE_BUILD)/4_place.odb $(SLICE_STAGE_SCRIPTS) flow/pbf_slice/cts.tcl
	$(call slice_late_session,cts.tcl)

$(SLICE_BUILD)/6_1_groute.odb: $(SLICE_BUILD)/5_cts.odb flow/pbf_slice/groute.tcl
	$(call slice_late_session,groute.tcl)

$(SLICE_BUILD)/6_2_route.odb: $(SLICE_BUILD)/6_1_groute.odb flow/pbf_slice/route.tcl
	$(call slice_late_session,route.tcl)

$(SLICE_BUILD)/6_3_eco.odb: $(SLICE_BUILD)/6_2_route.odb flow/pbf_slice/eco.tcl
	$(call slice_late_session,eco.tcl)

$(SLICE_FINAL_FILES) &: $(SLICE_BUILD)/6_3_eco.odb flow/pbf_slice/final.tcl
	$(call slice_late_session,final.tcl)

# The views' session writes each corner's parasitics too
$(SLICE_SPEFS): $(SLICE_LEF)

# Cells from the library set without SLVT, wires and pins from the DEF
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.def flow/pbf_slice/gds.py
	$(KLAYOUT) -b -zz -r flow/pbf_slice/gds.py \
	  -rd layout_def=$< -rd gds=$@ -rd layers=$(SLICE_LAYER_MAP) \
	  -rd lefs="$(PNR_TECH_LEF) $(PNR_SC_LEF) $(PNR_SRAM_LEF)" -rd cells="$(SLICE_GDS_CELLS)" \
	  -rd macros=fakeram_256x64 \
	  > $(SLICE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/gds.log; exit 1; }

# Routed wires make a larger file than the placed picture at the same size
SLICE_ROUTE_PICTURE_PIXELS ?= 440

runs/pbf_slice_route.png: $(SLICE_BUILD)/6_final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PIXELS=$(SLICE_ROUTE_PICTURE_PIXELS) LEFS="$(PICTURE_LEFS)" DEF=$< PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(SLICE_BUILD)/logs/picture_route.log
