# Top stages after placement with laypnr: clock tree, routing, ECO, fill, GDS and views

.PHONY: cts-top groute-top route-top eco-top final-top gds-top views-top top-view picture-route-top

TOP_LATE_STAGES = $(addprefix $(TOP_BUILD)/,5_cts.odb 6_1_grt.odb 6_2_route.odb 6_3_eco.odb 6_final.odb 6_final.def 6_final.v)
$(TOP_LATE_STAGES): export PNR_TOOL_SETTINGS = tools/pnr_top.tcl
$(TOP_LATE_STAGES): PNR_THREADS = 6

cts-top: $(TOP_BUILD)/5_cts.odb

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb flow/pbf/clocked.tcl flow/pbf/cts.tcl tools/pnr_top.tcl
	$(call top_session,cts.tcl)

groute-top: $(TOP_BUILD)/6_1_grt.odb

$(TOP_BUILD)/6_1_grt.odb: $(TOP_BUILD)/5_cts.odb flow/pbf/global_route.tcl
	$(call top_session,global_route.tcl)

# Detailed routing starts only from a global route without overflow, which
# the global route stage enforces.
route-top: $(TOP_BUILD)/6_2_route.odb

$(TOP_BUILD)/6_2_route.odb: $(TOP_BUILD)/6_1_grt.odb flow/pbf/route.tcl
	$(call top_session,route.tcl)

eco-top: $(TOP_BUILD)/6_3_eco.odb

$(TOP_BUILD)/6_3_eco.odb: $(TOP_BUILD)/6_2_route.odb flow/pbf/eco.tcl
	$(call top_session,eco.tcl)

final-top: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v &: $(TOP_BUILD)/6_3_eco.odb flow/lib/checks.tcl flow/pbf/final.tcl
	$(call top_session,final.tcl)

# GDS: the routed DEF with the cells' and the slice's own layouts
TOP_GDS_LEFS = $(PNR_TECH_LEF) $(PNR_SC_LEF) $(SLICE_LEF)
TOP_GDS_CELLS = $(PNR_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PNR_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
SLICE_GDS = $(SLICE_BUILD)/6_final.gds
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds-top: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(SLICE_GDS) flow/pbf/merge_gds.py
	$(TOP_PYTHON) flow/pbf/merge_gds.py $(PNR_PLATFORM)/KLayout/asap7.lyt $@ $< \
	  --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_CELLS) $(SLICE_GDS) --empty 'fakeram_*' \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { cat $(TOP_BUILD)/logs/gds.log; exit 1; }

# The top's views: one session a corner on the final database, each with the
# slice's view of its own corner, from an SDC without driving cells
TOP_LEF = $(TOP_BUILD)/pbf.lef
TOP_LIBS = $(addprefix $(TOP_BUILD)/pbf_,ss.lib tt.lib ff.lib)
TOP_SPEFS = $(addprefix $(TOP_BUILD)/pbf_,ss.spef tt.spef ff.spef)
TOP_VIEW_THREADS ?= 6

views-top: $(TOP_LEF) $(TOP_LIBS) $(TOP_SPEFS) $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.gds

$(TOP_LEF): $(TOP_BUILD)/6_final.odb flow/lib/setup.tcl flow/pbf/abstract.tcl $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF)
	$(MAKE) --no-print-directory top-view CORNER=ss
	$(MAKE) --no-print-directory top-view CORNER=tt
	$(MAKE) --no-print-directory top-view CORNER=ff

$(TOP_LIBS) $(TOP_SPEFS): $(TOP_LEF)

top-view: PNR_THREADS = $(TOP_VIEW_THREADS)
top-view:
	$(call top_session,abstract.tcl)

TOP_ROUTE_PICTURE_PIXELS ?= 900

picture-route-top: runs/pbf_route.png

runs/pbf_route.png: $(TOP_BUILD)/6_final.def flow/pbf/picture.tcl
	QT_QPA_PLATFORM=offscreen PIXELS=$(TOP_ROUTE_PICTURE_PIXELS) LEFS="$(PICTURE_LEFS) $(SLICE_LEF)" DEF=$< PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit flow/pbf/picture.tcl > $(TOP_BUILD)/logs/picture_route.log
