# The project's own checks beside the sign-off, with Poppy and laypnr

CHECKS_DIR := build/checks
CHECK_SIM ?= poppy
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 600
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_PNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow

SLICE_BUILD ?= build/pbf_slice
TOP_BUILD ?= build/pbf
TECH_DIR ?= build/tech

.PHONY: check-netlists check-netlist-slice check-netlist-top scan-sim scan-sim-slice scan-sim-top scan-sim-test
.PHONY: xcheck xcheck-test vt-mix vt-mix-test
.PHONY: floorplan-figures floorplan-figures-test floorplan-figures-test-slice floorplan-figures-test-top

# Netlists of the placed databases, written afresh on every call. The
# databases are no prerequisites, so that a check never starts the layout.
define write_netlist
	@test -f $(1) || { echo "FAIL no layout database $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	NETLIST_DB=$(1) NETLIST_OUT=$(2) $(CHECK_PNR) -threads 1 -no_splash -exit \
	  -log $(basename $(2)).log flow/lib/write_netlist.tcl > /dev/null
endef

SLICE_PLACED_NETLIST = $(CHECKS_DIR)/pbf_slice/4_place.v
TOP_PLACED_NETLIST = $(CHECKS_DIR)/pbf/4_place.v

check-netlists: check-netlist-slice check-netlist-top

check-netlist-slice:
	$(call write_netlist,$(SLICE_BUILD)/4_place.odb,$(SLICE_PLACED_NETLIST))

check-netlist-top:
	$(call write_netlist,$(TOP_BUILD)/4_place.odb,$(TOP_PLACED_NETLIST))

# Scan shift in Poppy with the kit's cell models
# The models are RVT only, so the set-up maps LVT cells onto them. The kit's
# own ICG model is used, and the taps come from its empty models.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

SCAN_SLICE_NETLIST ?= $(SLICE_PLACED_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_PLACED_NETLIST)
SCAN_SLICE_DIR ?= $(CHECKS_DIR)/scan_slice
SCAN_TOP_DIR ?= $(CHECKS_DIR)/scan_top

# $(1) level, $(2) netlist options, $(3) folder
define scan_sim
	@mkdir -p $(3)
	$(CHECK_PYTHON) scripts/scan_sim.py prepare --level $(1) $(2) --out $(3)
	@timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim --top scan_tb --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) \
	  $(CELL_MODELS) tb/models/fakeram_256x64.sv -f $(3)/netlist.f tb/scan_tb.sv > $(3)/sim.log 2>&1 \
	  || { tail -5 $(3)/sim.log; echo "FAIL $(1) scan simulation did not complete (see $(3)/sim.log)"; exit 1; }
	$(CHECK_PYTHON) scripts/scan_sim.py judge --expected $(3)/expected.json --log $(3)/sim.log
endef

# The placed netlists are written first where the check reads them
scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: $(if $(filter $(SLICE_PLACED_NETLIST),$(SCAN_SLICE_NETLIST)),check-netlist-slice)
	$(call scan_sim,pbf_slice,--netlist $(SCAN_SLICE_NETLIST),$(SCAN_SLICE_DIR))

# The slices run as eight copies of the slice's gate netlist
scan-sim-top: $(if $(filter $(SLICE_PLACED_NETLIST),$(SCAN_SLICE_NETLIST)),check-netlist-slice) \
  $(if $(filter $(TOP_PLACED_NETLIST),$(SCAN_TOP_NETLIST)),check-netlist-top)
	$(call scan_sim,pbf,--netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST),$(SCAN_TOP_DIR))

# The check must fail on a slice netlist with one scan input left open, and on
# one whose chain skips a flop
scan-sim-test: $(if $(filter $(SLICE_PLACED_NETLIST),$(SCAN_SLICE_NETLIST)),check-netlist-slice)
	@mkdir -p $(CHECKS_DIR)/scan_cut $(CHECKS_DIR)/scan_bypass
	$(CHECK_PYTHON) scripts/scan_sim.py cut --netlist $(SCAN_SLICE_NETLIST) --out $(CHECKS_DIR)/scan_cut/pbf_slice.v
	$(CHECK_PYTHON) scripts/scan_sim.py cut --bypass --netlist $(SCAN_SLICE_NETLIST) --out $(CHECKS_DIR)/scan_bypass/pbf_slice.v
	@for fault in cut bypass; do \
	  folder=$(CHECKS_DIR)/scan_$$fault; \
	  if $(MAKE) --no-print-directory scan-sim-slice SCAN_SLICE_NETLIST=$$folder/pbf_slice.v \
	      SCAN_SLICE_DIR=$$folder > $$folder/check.log 2>&1; then \
	    echo "scan-sim passed the $$fault chain"; exit 1; \
	  elif grep "^FAIL pbf_slice chain" $$folder/check.log; then :; \
	  else tail -5 $$folder/check.log; echo "scan-sim failed the $$fault netlist for another reason"; exit 1; fi; \
	done; \
	echo "scan-sim failed the cut and the bypassed chain, as it must"

# Four-state reset check of the RTL, the top and the slice alone
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_TEST_DIR := $(CHECKS_DIR)/xcheck_test

$(XCHECK_DIR)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(d["files"] + ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/xcheck_tb.sv"]))' > $@

# $(1) file list, $(2) folder; each bench prints its own PASS or FAIL line
define xcheck_run
	@status=0; \
	for bench in xcheck_tb xcheck_slice_tb; do \
	  log=$(2)/$$bench.log; \
	  timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim -f $(1) --top $$bench --timescale 1ns/1ps --threads $(CHECK_THREADS) > $$log 2>&1; \
	  code=$$?; \
	  grep "^XCHECK unknown" $$log | head -3; \
	  if [ $$code -eq 0 ] && grep -q "^PASS xcheck" $$log; then grep "^PASS xcheck" $$log; \
	  else grep "^FAIL xcheck" $$log || echo "FAIL xcheck $$bench: no verdict, exit $$code (see $$log)"; status=1; fi; \
	done; \
	exit $$status
endef

xcheck: $(XCHECK_DIR)/files.f
	$(call xcheck_run,$(XCHECK_DIR)/files.f,$(XCHECK_DIR))

# The check must fail on the ingress with the reset of its outstanding count removed
xcheck-test: $(XCHECK_DIR)/files.f
	@mkdir -p $(XCHECK_TEST_DIR)
	@sed "s/^      outstanding <= '0;/      outstanding <= outstanding;/" rtl/pbf_ingress.sv > $(XCHECK_TEST_DIR)/pbf_ingress.sv
	@test "$$(diff rtl/pbf_ingress.sv $(XCHECK_TEST_DIR)/pbf_ingress.sv | grep -c '^>')" -eq 1 \
	  || { echo "xcheck-test: the reset line of the outstanding count was not found"; exit 1; }
	@sed 's|^rtl/pbf_ingress.sv$$|$(XCHECK_TEST_DIR)/pbf_ingress.sv|' $(XCHECK_DIR)/files.f > $(XCHECK_TEST_DIR)/files.f
	@if $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_TEST_DIR) > $(XCHECK_TEST_DIR)/check.log 2>&1; then \
	  echo "xcheck passed an ingress without its reset"; exit 1; \
	elif [ "$$(grep -c '^FAIL xcheck' $(XCHECK_TEST_DIR)/check.log)" -eq 2 ]; then \
	  grep -m1 "^XCHECK unknown" $(XCHECK_TEST_DIR)/check.log; grep "^FAIL" $(XCHECK_TEST_DIR)/check.log; \
	  echo "xcheck failed the ingress without its reset at both levels, as it must"; \
	else tail -5 $(XCHECK_TEST_DIR)/check.log; echo "xcheck did not fail both benches"; exit 1; fi

# Vt mix: the synthesized netlists must exist, a placed one wherever its
# database does, and the final netlists and GDS are read where they exist
VT_MIX_NETLISTS ?= $(SLICE_BUILD)/synth/pbf_slice.v $(TOP_BUILD)/synth/pbf.v
VT_MIX_LAYOUT ?= yes
VT_MIX_PLACED = $(if $(filter yes,$(VT_MIX_LAYOUT)),$(if $(wildcard $(SLICE_BUILD)/4_place.odb),$(SLICE_PLACED_NETLIST)) \
  $(if $(wildcard $(TOP_BUILD)/4_place.odb),$(TOP_PLACED_NETLIST)))
VT_MIX_FINAL = $(SLICE_BUILD)/4_2_scan.v $(SLICE_BUILD)/6_final.v $(TOP_BUILD)/6_final.v \
  $(SLICE_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds

# With both levels' final netlists and GDS present, the mix by threshold is
# also written to $(VT_MIX_REPORT), which is committed
VT_MIX_REPORT ?= runs/vt_mix.rst
VT_MIX_REPORT_INPUTS = $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.gds
VT_MIX_REPORT_ARGS = $(if $(VT_MIX_REPORT),$(if $(filter $(words $(VT_MIX_REPORT_INPUTS)),$(words $(wildcard $(VT_MIX_REPORT_INPUTS)))), \
  --report $(VT_MIX_REPORT) --final pbf_slice=$(SLICE_BUILD)/6_final.v --final pbf_slice=$(SLICE_BUILD)/6_final.gds \
  --final pbf=$(TOP_BUILD)/6_final.v --final pbf=$(TOP_BUILD)/6_final.gds \
  --lef $(TECH_DIR)/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(TECH_DIR)/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef))

vt-mix: $(if $(filter $(SLICE_PLACED_NETLIST),$(VT_MIX_PLACED)),check-netlist-slice) \
  $(if $(filter $(TOP_PLACED_NETLIST),$(VT_MIX_PLACED)),check-netlist-top)
	$(CHECK_PYTHON) scripts/vt_mix.py $(addprefix --netlist ,$(VT_MIX_NETLISTS) $(VT_MIX_PLACED)) \
	  $(addprefix --if-present ,$(VT_MIX_FINAL)) $(VT_MIX_REPORT_ARGS)

# The check must fail on a netlist and on a GDS that hold an SLVT cell
vt-mix-test:
	@mkdir -p $(CHECKS_DIR)/vt_test
	@$(CHECK_PYTHON) scripts/vt_mix.py --write-sample-gds $(CHECKS_DIR)/vt_test/slvt.gds
	@for input in "--netlist tests/cases/size_slvt.v" "--gds $(CHECKS_DIR)/vt_test/slvt.gds"; do \
	  if $(CHECK_PYTHON) scripts/vt_mix.py $$input > $(CHECKS_DIR)/vt_test/check.log 2>&1; then \
	    echo "vt-mix passed $$input"; exit 1; \
	  elif grep -q "^FAIL .*SLVT 1 (NAND2xp5_ASAP7_75t_SL)" $(CHECKS_DIR)/vt_test/check.log; then \
	    grep "^FAIL" $(CHECKS_DIR)/vt_test/check.log; \
	  else cat $(CHECKS_DIR)/vt_test/check.log; echo "vt-mix failed $$input for another reason"; exit 1; fi; \
	done; \
	echo "vt-mix failed both SLVT inputs, as it must"

# Floorplan figures from the placed DEFs; leave a DEF empty to skip its level
FIGURES_SLICE_DEF ?= $(SLICE_BUILD)/4_place.def
FIGURES_TOP_DEF ?= $(TOP_BUILD)/4_place.def
FIGURES_LEFS = $(TECH_DIR)/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TECH_DIR)/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TECH_DIR)/asap7/lef/fakeram_256x64.lef $(if $(FIGURES_TOP_DEF),$(SLICE_BUILD)/pbf_slice.lef)

floorplan_figures = $(CHECK_PYTHON) scripts/floorplan_figures.py $(addprefix --lef ,$(FIGURES_LEFS))

floorplan-figures:
	$(floorplan_figures) $(if $(FIGURES_SLICE_DEF),--slice-def $(FIGURES_SLICE_DEF)) $(if $(FIGURES_TOP_DEF),--top-def $(FIGURES_TOP_DEF))

floorplan-figures-test: floorplan-figures-test-slice floorplan-figures-test-top

# A slice with its first SRAM taken out, and a top with slice 1 moved 12 um east
floorplan-figures-test-slice:
	@mkdir -p $(CHECKS_DIR)/figures_test
	@sed '0,/fakeram_256x64 + FIXED/{/fakeram_256x64 + FIXED/d}' $(FIGURES_SLICE_DEF) > $(CHECKS_DIR)/figures_test/no_sram.def
	@if $(floorplan_figures) --slice-def $(CHECKS_DIR)/figures_test/no_sram.def > $(CHECKS_DIR)/figures_test/slice.log 2>&1; then \
	  echo "floorplan-figures passed a slice without an SRAM"; exit 1; \
	elif grep "^FAIL slice utilization" $(CHECKS_DIR)/figures_test/slice.log; then \
	  echo "floorplan-figures failed the slice without an SRAM, as it must"; \
	else cat $(CHECKS_DIR)/figures_test/slice.log; exit 1; fi

floorplan-figures-test-top:
	@mkdir -p $(CHECKS_DIR)/figures_test
	@awk '$$1 == "-" && $$2 == "g_slice\\[1\\].u_slice" && $$6 == "(" { $$7 += 12000 } { print }' $(FIGURES_TOP_DEF) \
	  > $(CHECKS_DIR)/figures_test/moved.def
	@if $(floorplan_figures) --top-def $(CHECKS_DIR)/figures_test/moved.def > $(CHECKS_DIR)/figures_test/top.log 2>&1; then \
	  echo "floorplan-figures passed a slice moved 12 um"; exit 1; \
	elif grep "^FAIL channel" $(CHECKS_DIR)/figures_test/top.log; then \
	  echo "floorplan-figures failed the moved slice, as it must"; \
	else cat $(CHECKS_DIR)/figures_test/top.log; exit 1; fi

# Flat timing of the hierarchy with laypnr: each level's netlist and
# parasitics from its own sign-off run, in each mode at SS, TT and FF, one
# corner a session. Each level is also timed alone with its own SDC, the top
# on the slice's view of the same corner, for the comparison. A session's
# label is the corner in the functional mode and MODE_CORNER in the others.
SIGNOFF_DIR ?= build/signoff
FLAT_SLICE_RUN ?= $(SIGNOFF_DIR)/pbf_slice
FLAT_TOP_RUN ?= $(SIGNOFF_DIR)/pbf
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func shift
FLAT_THREADS ?= 4
FLAT_TEST_DIR := $(CHECKS_DIR)/flat_test
FLAT_LABELS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(if $(filter func,$(mode)),$(corner),$(mode)_$(corner))))
lowercase = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

.PHONY: flat-timing flat-timing-test

# $(1) label of the log, $(2) script; the inputs come in the environment
define flat_session
	$(CHECK_PNR) -threads $(FLAT_THREADS) -no_splash -exit -log $(FLAT_DIR)/$(1)_$$label.log flow/lib/$(2) > /dev/null \
	  || { tail -20 $(FLAT_DIR)/$(1)_$$label.log; echo "FAIL flat timing: the $(1) session stopped at $$label"; exit 1; }
endef

flat-timing:
	@for file in $(FLAT_SLICE_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.v \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_SLICE_RUN)/parasitics/$(corner).spef $(FLAT_TOP_RUN)/parasitics/$(corner).spef) \
	  $(foreach corner,$(FLAT_CORNERS),$(TECH_DIR)/liberty_$(corner).txt $(SLICE_BUILD)/pbf_slice_$(call lowercase,$(corner)).lib) \
	  $(foreach mode,$(FLAT_MODES),constraints/pbf_$(mode).sdc constraints/pbf_slice_$(mode).sdc); do \
	  test -f $$file || { echo "FAIL flat timing: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.log $(FLAT_DIR)/table.txt
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    label=$$corner; [ $$mode = func ] || label=$${mode}_$$corner; \
	    view=$(SLICE_BUILD)/pbf_slice_$${corner,,}.lib; \
	    export FLOW_DIR=flow CORNER=$$label LIB_FILES="$$(cat $(TECH_DIR)/liberty_$$corner.txt)"; \
	    SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	    SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/$$corner.spef TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$corner.spef \
	    SDC_FILE=constraints/pbf_$$mode.sdc SLICE_SDC=constraints/pbf_slice_$$mode.sdc \
	    $(call flat_session,flat,flat_timing.tcl); \
	    DESIGN=pbf_slice NETLIST=$(FLAT_SLICE_RUN)/layout/final.v SPEF=$(FLAT_SLICE_RUN)/parasitics/$$corner.spef \
	    SDC_FILE=constraints/pbf_slice_$$mode.sdc \
	    $(call flat_session,pbf_slice,level_timing.tcl); \
	    LIB_FILES="$$LIB_FILES $$view" DESIGN=pbf NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	    SPEF=$(FLAT_TOP_RUN)/parasitics/$$corner.spef SDC_FILE=constraints/pbf_$$mode.sdc \
	    $(call flat_session,pbf,level_timing.tcl); \
	  done; \
	done
	$(CHECK_PYTHON) scripts/flat_timing.py --logs $(FLAT_DIR) --corners "$(FLAT_LABELS)" --table $(FLAT_DIR)/table.txt \
	  --report pbf_slice=$(FLAT_SLICE_RUN)/report.json --report pbf=$(FLAT_TOP_RUN)/report.json

# The check must fail on a slice run without its SS parasitics (the other
# files are empty stand-ins, since it stops before any session), and on the
# logs of tests/cases/flat_timing with one figure garbled and with one hold
# miss. Those logs, as they stand, must pass.
FLAT_CASES := tests/cases/flat_timing

flat_judge = $(CHECK_PYTHON) scripts/flat_timing.py --corners "SS FF" --logs

flat-timing-test:
	@rm -rf $(FLAT_TEST_DIR)
	@mkdir -p $(FLAT_TEST_DIR)/slice/layout $(FLAT_TEST_DIR)/top/layout $(FLAT_TEST_DIR)/top/parasitics
	@touch $(FLAT_TEST_DIR)/slice/layout/final.v $(FLAT_TEST_DIR)/top/layout/final.v \
	  $(FLAT_TEST_DIR)/top/parasitics/SS.spef $(FLAT_TEST_DIR)/top/parasitics/FF.spef
	@if $(MAKE) --no-print-directory flat-timing FLAT_SLICE_RUN=$(FLAT_TEST_DIR)/slice FLAT_TOP_RUN=$(FLAT_TEST_DIR)/top \
	    FLAT_DIR=$(FLAT_TEST_DIR)/missing > $(FLAT_TEST_DIR)/missing.log 2>&1; then \
	  echo "flat-timing passed a slice run without parasitics"; exit 1; \
	elif grep "^FAIL flat timing: $(FLAT_TEST_DIR)/slice/parasitics/SS.spef is missing" $(FLAT_TEST_DIR)/missing.log; then :; \
	else tail -5 $(FLAT_TEST_DIR)/missing.log; echo "flat-timing failed the missing SPEF for another reason"; exit 1; fi
	@$(flat_judge) $(FLAT_CASES) > $(FLAT_TEST_DIR)/cases.log 2>&1 \
	  || { tail -5 $(FLAT_TEST_DIR)/cases.log; echo "flat-timing failed the logs of $(FLAT_CASES)"; exit 1; }
	@for fault in garbled miss; do mkdir -p $(FLAT_TEST_DIR)/$$fault; cp $(FLAT_CASES)/*.log $(FLAT_TEST_DIR)/$$fault/; done
	@sed -i -E 's/^(flat SS core_clk setup worst) [-0-9.]+ ps/\1 -inf ps/' $(FLAT_TEST_DIR)/garbled/flat_SS.log
	@sed -i -E 's/^(flat FF core_clk hold worst) [-0-9.]+ ps total [-0-9.]+ ps/\1 -3.0 ps total -5.5 ps/' $(FLAT_TEST_DIR)/miss/flat_FF.log
	@for fault in garbled miss; do \
	  if $(flat_judge) $(FLAT_TEST_DIR)/$$fault > $(FLAT_TEST_DIR)/$$fault.log 2>&1; then \
	    echo "flat-timing passed the $$fault logs"; exit 1; \
	  fi; \
	done
	@grep "^FAIL flat timing: .*unparsed line: flat SS core_clk setup worst -inf" $(FLAT_TEST_DIR)/garbled.log \
	  && grep "^FAIL flat timing: .*no setup figures for core_clk" $(FLAT_TEST_DIR)/garbled.log \
	  && grep "^FAIL flat FF core_clk hold worst -3.0 ps" $(FLAT_TEST_DIR)/miss.log \
	  || { echo "flat-timing failed the garbled or missed logs for another reason"; exit 1; }
	@echo "flat-timing failed the missing SPEF, the garbled figure and the hold miss, as it must"

# Read-back of the hand-off views in build/views: each level's abstract,
# timing model, netlist, parasitics and both SDCs in laypnr, one corner a
# session, the top with the slice's views of the same corner, then each GDS
# in KLayout against its abstract. The views are no prerequisites, so that
# the check never starts the layout.
VIEWS_CHECK_DIR ?= $(CHECKS_DIR)/views
VIEWS_LEVELS ?= pbf_slice pbf
VIEWS_CHECK_CORNERS ?= ss tt ff
VIEWS_THREADS ?= 4
VIEWS_LAYER_MAP ?= $(PNR_PLATFORM)/KLayout/asap7.lyt
VIEWS_TEST_DIR := $(CHECKS_DIR)/views_test

# Warnings of laypnr that the read-back may give, as step:code:pattern. The
# kit's FF list holds a second SIMPLE RVT library of the same name, and tap,
# fill and decap cells have no timing. In the top the slices' slice_id pins
# are tied, and the timer finds that ring_in_data[35] and scan_in[1] of each
# slice after the first switch as one, which the slice's model cannot show.
VIEWS_ALLOWED = read cells:STA-1140; read cells:STA-9719; \
  read netlist:ORD-2011:LEF master (TAPCELL|FILLER|DECAP)\w+ has no liberty cell; \
  $(foreach mode,func shift,read sdc $(mode):STA-3792:slice/(ring_in_data\[35\]|scan_in\[1\]); \
    read sdc $(mode):STA-3793:slice/slice_id\[;)

.PHONY: views-check views-check-test

view_files = $(foreach level,$(VIEWS_LEVELS),$(addprefix $(VIEWS_DIR)/$(level)/$(level),.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(VIEWS_CHECK_CORNERS),_$(corner).lib _$(corner).spef)))
views_slice_lef = $(VIEWS_DIR)/pbf_slice/pbf_slice.lef
views_slice_lib = $(VIEWS_DIR)/pbf_slice/pbf_slice_$$corner.lib

# The kit's lists name the libraries under build/tech, which is TECH_DIR here
kit_libraries = $$(sed 's|^build/tech/|$(TECH_DIR)/|' $(TECH_DIR)/liberty_$${corner^^}.txt)

# $(1) level, $(2) LEFs and $(3) Liberty files of its blocks ($$corner in a name)
define views_session
	@for corner in $(VIEWS_CHECK_CORNERS); do \
	  log=$(VIEWS_CHECK_DIR)/$(1)_$$corner.log; \
	  FLOW_DIR=flow THREADS=$(VIEWS_THREADS) LEVEL=$(1) CORNER=$$corner VIEW_DIR=$(VIEWS_DIR)/$(1) \
	  LEF_FILES="$(PNR_TECH_LEF) $(PNR_SC_LEF) $(PNR_SRAM_LEF) $(2)" LIB_FILES="$(kit_libraries) $(3)" \
	  $(CHECK_PNR) -threads $(VIEWS_THREADS) -no_splash -exit -log $$log flow/lib/read_views.tcl > /dev/null \
	    || { tail -5 $$log; echo "views-check: the $(1) session stopped at $$corner"; }; \
	done
endef

views-check:
	@for file in $(view_files) $(PNR_TECH_LEF) $(PNR_SC_LEF) $(PNR_SRAM_LEF) $(VIEWS_LAYER_MAP); do \
	  test -f $$file || { echo "FAIL views: $$file is missing"; exit 1; }; \
	done
	@for corner in $(VIEWS_CHECK_CORNERS); do \
	  test -f $(TECH_DIR)/liberty_$${corner^^}.txt || { echo "FAIL views: no kit libraries for $$corner"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/*.log $(VIEWS_CHECK_DIR)/table.txt
	$(if $(filter pbf_slice,$(VIEWS_LEVELS)),$(call views_session,pbf_slice))
	$(if $(filter pbf,$(VIEWS_LEVELS)),$(call views_session,pbf,$(views_slice_lef),$(views_slice_lib)))
	@for level in $(VIEWS_LEVELS); do \
	  log=$(VIEWS_CHECK_DIR)/$${level}_gds.log; \
	  $(CHECK_PYTHON) scripts/read_views.py gds --level $$level --gds $(VIEWS_DIR)/$$level/$$level.gds \
	    --lef $(VIEWS_DIR)/$$level/$$level.lef --tech $(VIEWS_LAYER_MAP) > $$log 2>&1 \
	    || { tail -5 $$log; echo "views-check: the GDS read-back of $$level stopped"; }; \
	done
	$(CHECK_PYTHON) scripts/views_check.py --logs $(VIEWS_CHECK_DIR) --levels "$(VIEWS_LEVELS)" \
	  --corners "$(VIEWS_CHECK_CORNERS)" --allow '$(VIEWS_ALLOWED)' --table $(VIEWS_CHECK_DIR)/table.txt

# The check must fail on a slice LEF without the pin bank_credit, on one with
# that pin renamed, on an SS Liberty with eng_rsp_valid turned into an input
# and on a GDS whose outline is 54 nm smaller, each for its own fault alone,
# and then pass on the views as they stand. It reads the slice at SS only,
# from copies in which every other file is a link to the view.
views_test_check = $(MAKE) --no-print-directory views-check VIEWS_LEVELS=pbf_slice VIEWS_CHECK_CORNERS=ss

# Each case: the folder, then the FAIL lines that it must give and no others
VIEWS_TEST_CASES = \
  "removed|ss lef missing: bank_credit (output)|ss lef pins:|gds extra pin shapes: M5 bank_credit 1|gds pins:|gds extra label: bank_credit|gds labels:" \
  "renamed|ss lef missing: bank_credit (output)|ss lef extra: bank_credit_spare (output)|ss lef pins:|gds extra label: bank_credit|gds unlabelled: bank_credit_spare|gds labels:" \
  "flipped|ss lib direction: eng_rsp_valid netlist output view input|ss lib pins:|ss lib inputs without setup or hold arcs: eng_rsp_valid" \
  "shrunk|gds outline:"

views-check-test:
	@rm -rf $(VIEWS_TEST_DIR)
	@for fault in removed renamed flipped shrunk; do \
	  mkdir -p $(VIEWS_TEST_DIR)/$$fault/pbf_slice; \
	  ln -s $(abspath $(VIEWS_DIR))/pbf_slice/* $(VIEWS_TEST_DIR)/$$fault/pbf_slice/; \
	done
	@slice=$(VIEWS_DIR)/pbf_slice; cases=$(VIEWS_TEST_DIR); \
	rm $$cases/{removed,renamed}/pbf_slice/pbf_slice.lef $$cases/flipped/pbf_slice/pbf_slice_ss.lib $$cases/shrunk/pbf_slice/pbf_slice.gds; \
	awk '$$0 == "  PIN bank_credit", $$0 == "  END bank_credit" { next } { print }' $$slice/pbf_slice.lef \
	  > $$cases/removed/pbf_slice/pbf_slice.lef; \
	sed -E 's/^  (PIN|END) bank_credit$$/  \1 bank_credit_spare/' $$slice/pbf_slice.lef > $$cases/renamed/pbf_slice/pbf_slice.lef; \
	sed '/pin("eng_rsp_valid")/,/direction/ s/direction : output;/direction : input;/' $$slice/pbf_slice_ss.lib \
	  > $$cases/flipped/pbf_slice/pbf_slice_ss.lib; \
	test "$$(diff $$slice/pbf_slice.lef $$cases/removed/pbf_slice/pbf_slice.lef | grep -c '^<   PIN ')" -eq 1 \
	  && test "$$(diff $$slice/pbf_slice.lef $$cases/renamed/pbf_slice/pbf_slice.lef | grep -c '^>')" -eq 2 \
	  && test "$$(diff $$slice/pbf_slice_ss.lib $$cases/flipped/pbf_slice/pbf_slice_ss.lib | grep -c '^>')" -eq 1 \
	  || { echo "views-check-test: the pin bank_credit or eng_rsp_valid was not found"; exit 1; }
	@$(CHECK_PYTHON) scripts/read_views.py shrink --level pbf_slice --gds $(VIEWS_DIR)/pbf_slice/pbf_slice.gds \
	  --tech $(VIEWS_LAYER_MAP) --by 0.054 --out $(VIEWS_TEST_DIR)/shrunk/pbf_slice/pbf_slice.gds
	@for case in $(VIEWS_TEST_CASES); do \
	  fault=$${case%%|*}; log=$(VIEWS_TEST_DIR)/$$fault.log; \
	  { echo "$${case#*|}" | tr '|' '\n' | sed 's/^/FAIL views pbf_slice /'; echo "FAIL views: "; } > $(VIEWS_TEST_DIR)/$$fault.reasons; \
	  if $(views_test_check) VIEWS_DIR=$(VIEWS_TEST_DIR)/$$fault VIEWS_CHECK_DIR=$(VIEWS_TEST_DIR)/$$fault/logs > $$log 2>&1; then \
	    echo "views-check passed the $$fault view"; exit 1; \
	  fi; \
	  echo "$$fault:"; grep "^FAIL" $$log; \
	  while read -r reason; do \
	    grep -q -F "$$reason" $$log || { echo "views-check did not give: $$reason"; exit 1; }; \
	  done < $(VIEWS_TEST_DIR)/$$fault.reasons; \
	  if grep "^FAIL views " $$log | grep -v -F -f $(VIEWS_TEST_DIR)/$$fault.reasons; then \
	    echo "views-check failed the $$fault view for another reason too"; exit 1; \
	  fi; \
	done
	@$(views_test_check) VIEWS_CHECK_DIR=$(VIEWS_TEST_DIR)/views > $(VIEWS_TEST_DIR)/views.log 2>&1 \
	  || { grep "^FAIL" $(VIEWS_TEST_DIR)/views.log; echo "views-check failed the slice's views as they stand"; exit 1; }
	@grep "^PASS views:" $(VIEWS_TEST_DIR)/views.log
	@echo "views-check failed the removed and the renamed pin, the flipped direction and the shrunk outline, as it must"

# Coupled timing with laypnr's coupling model, judged on each level alone
# (the top on the slice's view of the same corner) and on the flat block.
# A level is read from its routed database, the flat block from both
# netlists, since laypnr holds one database a session. Each level is also
# timed from its netlist, unjudged, to show what the flat session misses
# without wires. Every session reads the sign-off runs' parasitics, they run
# one at a time, and each is given as MODE:CORNER:CHECK.
XTALK_DIR ?= $(CHECKS_DIR)/crosstalk
XTALK_SESSIONS ?= func:SS:setup func:FF:hold shift:FF:hold
# Misses listed there stay open and pass; a listed item that meets fails
XTALK_PENDING ?= signoff/pending
XTALK_THREADS ?= 3
XTALK_SCOPES := pbf_slice pbf flat pbf_slice_netlist pbf_netlist
XTALK_TEST_DIR := $(CHECKS_DIR)/crosstalk_test

xtalk_field = $(sort $(foreach session,$(XTALK_SESSIONS),$(word $(1),$(subst :, ,$(session)))))
XTALK_INPUTS = $(SLICE_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb \
  $(FLAT_SLICE_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.v \
  $(foreach corner,$(call xtalk_field,2),$(TECH_DIR)/liberty_$(corner).txt \
    $(SLICE_BUILD)/pbf_slice_$(call lowercase,$(corner)).lib \
    $(FLAT_SLICE_RUN)/parasitics/$(corner).spef $(FLAT_TOP_RUN)/parasitics/$(corner).spef) \
  $(foreach mode,$(call xtalk_field,1),constraints/pbf_slice_$(mode).sdc constraints/pbf_$(mode).sdc)

.PHONY: crosstalk crosstalk-test

crosstalk:
	@for file in $(XTALK_INPUTS); do \
	  test -f $$file || { echo "FAIL crosstalk: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(XTALK_DIR)
	@rm -f $(XTALK_DIR)/*.log $(XTALK_DIR)/table.txt
	@status=0; \
	for session in $(XTALK_SESSIONS); do \
	  IFS=: read -r mode corner check <<< "$$session"; \
	  kit="$$(sed 's|^build/tech/|$(TECH_DIR)/|' $(TECH_DIR)/liberty_$$corner.txt)"; \
	  view=$(SLICE_BUILD)/pbf_slice_$${corner,,}.lib; \
	  slice_spef=$(FLAT_SLICE_RUN)/parasitics/$$corner.spef; top_spef=$(FLAT_TOP_RUN)/parasitics/$$corner.spef; \
	  for scope in $(XTALK_SCOPES); do \
	    case $$scope in \
	      pbf_slice) inputs="DESIGN=pbf_slice ODB=$(SLICE_BUILD)/6_final.odb SPEF=$$slice_spef";; \
	      pbf) inputs="DESIGN=pbf ODB=$(TOP_BUILD)/6_final.odb SPEF=$$top_spef";; \
	      pbf_slice_netlist) inputs="DESIGN=pbf_slice NETLIST=$(FLAT_SLICE_RUN)/layout/final.v SPEF=$$slice_spef";; \
	      pbf_netlist) inputs="DESIGN=pbf NETLIST=$(FLAT_TOP_RUN)/layout/final.v SPEF=$$top_spef";; \
	      flat) inputs="SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	        SLICE_SPEF=$$slice_spef TOP_SPEF=$$top_spef SLICE_SDC=constraints/pbf_slice_$$mode.sdc";; \
	    esac; \
	    libraries="$$kit"; sdc=constraints/pbf_$$mode.sdc; \
	    case $$scope in pbf|pbf_netlist) libraries="$$kit $$view";; pbf_slice*) sdc=constraints/pbf_slice_$$mode.sdc;; esac; \
	    log=$(XTALK_DIR)/$${scope}_$${mode}_$$corner.log; \
	    env FLOW_DIR=flow THREADS=$(XTALK_THREADS) SCOPE=$$scope MODE=$$mode CORNER=$$corner CHECKS=$$check \
	      LIB_FILES="$$libraries" SDC_FILE=$$sdc $$inputs \
	      $(CHECK_PNR) -threads $(XTALK_THREADS) -no_splash -exit -log $$log tools/crosstalk.tcl > /dev/null \
	      || { tail -5 $$log; echo "FAIL crosstalk: the $$scope session stopped in $$mode at $$corner"; status=1; }; \
	  done; \
	done; \
	$(CHECK_PYTHON) scripts/crosstalk.py --logs $(XTALK_DIR) --sessions "$(XTALK_SESSIONS)" \
	  --table $(XTALK_DIR)/table.txt --pending $(XTALK_PENDING) || status=1; \
	exit $$status

# The release's own logs (tests/cases/crosstalk/release) must fail on their
# nine coupled misses and on nothing else, and keep them open once a
# pending list names them. Coupled setup at FF on the same
# layouts (tests/cases/crosstalk/met) meets, so those logs must pass, and
# fail again with a pending row that names a figure that meets, a coupled miss, a garbled figure, a missing figure, a
# session that did not finish and a slice netlist whose plain figure is not
# that of the database. A run without the slice's FF parasitics must
# stop before any session, so the other inputs are empty stand-ins.
XTALK_CASES := tests/cases/crosstalk
XTALK_RELEASE_SESSIONS := func:SS:setup func:FF:hold shift:FF:hold

xtalk_judge = $(CHECK_PYTHON) scripts/crosstalk.py --logs

crosstalk-test:
	@rm -rf $(XTALK_TEST_DIR)
	@inputs=$(XTALK_TEST_DIR)/inputs; \
	mkdir -p $$inputs/tech $$inputs/slice $$inputs/top $$inputs/slice_run/layout $$inputs/slice_run/parasitics \
	  $$inputs/top_run/layout $$inputs/top_run/parasitics; \
	touch $$inputs/tech/liberty_{SS,FF}.txt $$inputs/slice/6_final.odb $$inputs/slice/pbf_slice_{ss,ff}.lib \
	  $$inputs/top/6_final.odb $$inputs/slice_run/layout/final.v $$inputs/top_run/layout/final.v \
	  $$inputs/slice_run/parasitics/SS.spef $$inputs/top_run/parasitics/{SS,FF}.spef; \
	if $(MAKE) --no-print-directory crosstalk TECH_DIR=$$inputs/tech SLICE_BUILD=$$inputs/slice TOP_BUILD=$$inputs/top \
	    FLAT_SLICE_RUN=$$inputs/slice_run FLAT_TOP_RUN=$$inputs/top_run XTALK_DIR=$(XTALK_TEST_DIR)/missing \
	    > $(XTALK_TEST_DIR)/missing.log 2>&1; then \
	  echo "crosstalk passed a slice run without its FF parasitics"; exit 1; \
	elif grep "^FAIL crosstalk: $$inputs/slice_run/parasitics/FF.spef is missing" $(XTALK_TEST_DIR)/missing.log; then :; \
	else tail -5 $(XTALK_TEST_DIR)/missing.log; echo "crosstalk failed the missing SPEF for another reason"; exit 1; fi
	@if $(xtalk_judge) $(XTALK_CASES)/release --sessions "$(XTALK_RELEASE_SESSIONS)" > $(XTALK_TEST_DIR)/release.log 2>&1; then \
	  echo "crosstalk passed the release's logs"; exit 1; \
	fi
	@test "$$(grep -c '^FAIL' $(XTALK_TEST_DIR)/release.log)" -eq 9 \
	  && test "$$(grep -c -E '^FAIL crosstalk: (pbf_slice|pbf|flat) (func|shift) (SS|FF) (setup|hold) coupled -' \
	    $(XTALK_TEST_DIR)/release.log)" -eq 9 \
	  || { grep "^FAIL" $(XTALK_TEST_DIR)/release.log; echo "crosstalk did not fail the release's logs on their nine coupled misses alone"; exit 1; }
	@for scope in pbf_slice pbf flat; do for session in $(XTALK_RELEASE_SESSIONS); do \
	  echo "crosstalk/$$scope/$${session//://} coupled miss of the release layouts"; done; done > $(XTALK_TEST_DIR)/pending
	@$(xtalk_judge) $(XTALK_CASES)/release --sessions "$(XTALK_RELEASE_SESSIONS)" --pending $(XTALK_TEST_DIR)/pending \
	    > $(XTALK_TEST_DIR)/listed.log 2>&1 && grep -q "^OPEN crosstalk: 9 listed misses" $(XTALK_TEST_DIR)/listed.log \
	  || { grep -E "^(FAIL|OPEN)" $(XTALK_TEST_DIR)/listed.log; echo "crosstalk did not keep the nine listed misses open"; exit 1; }
	@echo "crosstalk/flat/func/FF/setup listed although it meets" > $(XTALK_TEST_DIR)/stale
	@if $(xtalk_judge) $(XTALK_CASES)/met --sessions func:FF:setup --pending $(XTALK_TEST_DIR)/stale > $(XTALK_TEST_DIR)/stale.log 2>&1; then \
	  echo "crosstalk passed a listed item that meets"; exit 1; \
	fi
	@grep "^FAIL crosstalk: crosstalk/flat/func/FF/setup meets but is listed" $(XTALK_TEST_DIR)/stale.log \
	  || { echo "crosstalk failed the stale row for another reason"; exit 1; }
	@$(xtalk_judge) $(XTALK_CASES)/met --sessions func:FF:setup > $(XTALK_TEST_DIR)/met.log 2>&1 \
	  || { grep "^FAIL" $(XTALK_TEST_DIR)/met.log; echo "crosstalk failed the logs of $(XTALK_CASES)/met"; exit 1; }
	@for fault in miss garbled missing unfinished mismatch; do mkdir -p $(XTALK_TEST_DIR)/$$fault; cp $(XTALK_CASES)/met/*.log $(XTALK_TEST_DIR)/$$fault/; done
	@sed -i -E 's/^(crosstalk flat func FF coupling setup worst) [-0-9.]+ ps/\1 -3.0 ps/' $(XTALK_TEST_DIR)/miss/flat_func_FF.log
	@sed -i -E 's/^(crosstalk pbf func FF coupling setup worst) [-0-9.]+ ps/\1 nan ps/' $(XTALK_TEST_DIR)/garbled/pbf_func_FF.log
	@sed -i '/^crosstalk pbf_slice func FF plain setup /d' $(XTALK_TEST_DIR)/missing/pbf_slice_func_FF.log
	@sed -i '/^crosstalk pbf_netlist func FF done$$/d' $(XTALK_TEST_DIR)/unfinished/pbf_netlist_func_FF.log
	@sed -i -E 's/^(crosstalk pbf_slice_netlist func FF plain setup worst) [-0-9.]+ ps/\1 60.0 ps/' \
	  $(XTALK_TEST_DIR)/mismatch/pbf_slice_netlist_func_FF.log
	@for fault in miss garbled missing unfinished mismatch; do \
	  if $(xtalk_judge) $(XTALK_TEST_DIR)/$$fault --sessions func:FF:setup > $(XTALK_TEST_DIR)/$$fault.log 2>&1; then \
	    echo "crosstalk passed the $$fault logs"; exit 1; \
	  fi; \
	done
	@grep "^FAIL crosstalk: flat func FF setup coupled -3.0 ps" $(XTALK_TEST_DIR)/miss.log \
	  && grep "^FAIL crosstalk: .*unparsed line: crosstalk pbf func FF coupling setup worst nan ps" $(XTALK_TEST_DIR)/garbled.log \
	  && grep "^FAIL crosstalk: .*pbf_func_FF.log: no coupling setup figure" $(XTALK_TEST_DIR)/garbled.log \
	  && grep "^FAIL crosstalk: .*pbf_slice_func_FF.log: no plain setup figure" $(XTALK_TEST_DIR)/missing.log \
	  && grep "^FAIL crosstalk: .*pbf_netlist_func_FF.log: the session did not finish" $(XTALK_TEST_DIR)/unfinished.log \
	  && grep "^FAIL crosstalk: pbf_slice func FF setup plain +63.6 ps from the database, +60.0 ps from the netlist" \
	    $(XTALK_TEST_DIR)/mismatch.log \
	  || { echo "crosstalk failed the mutated logs for another reason"; exit 1; }
	@echo "crosstalk failed the missing SPEF, the release's nine misses, the stale row, the coupled miss, the garbled and the" \
	  "missing figure, the unfinished session and the mismatched netlist, and kept the listed misses open, as it must"

# Causes of the coupled misses. Each level's worst coupled paths, setup at
# SS and hold at FF, are timed again without coupling, and the nets that
# carry the added time are listed with their wires, neighbours and
# switching windows. Each level is also timed plain against its sign-off
# run's written constraints, once as the router times gates whose inputs
# carry one signal and once with each input apart, as the sign-off timer
# does, for the comparison of the two timers. The builds are variables, so
# that the target can read the release build. CAUSES_JOINT_INPUTS=0 also
# times the coupled sessions with each input apart.
CAUSES_DIR ?= $(CHECKS_DIR)/crosstalk_causes
CAUSES_SLICE_BUILD ?= $(SLICE_BUILD)
CAUSES_TOP_BUILD ?= $(TOP_BUILD)
CAUSES_SIGNOFF ?= $(SIGNOFF_DIR)
CAUSES_TECH ?= $(TECH_DIR)
CAUSES_PATHS ?= 20
CAUSES_NETS ?= 4
CAUSES_THREADS ?= 3
CAUSES_JOINT_INPUTS ?=

.PHONY: crosstalk-causes

# $(1) level, $(2) label, then the session's own variables
define causes_session
	$(CHECK_PNR) -threads $(CAUSES_THREADS) -no_splash -exit -log $(CAUSES_DIR)/$(1)_$(2).log \
	  tools/crosstalk_causes.tcl > /dev/null \
	  || { tail -20 $(CAUSES_DIR)/$(1)_$(2).log; echo "FAIL crosstalk causes: the $(1) session stopped at $(2)"; exit 1; }
endef

crosstalk-causes:
	@for corner in SS FF; do \
	  for file in $(CAUSES_TECH)/liberty_$$corner.txt $(CAUSES_SLICE_BUILD)/pbf_slice_$${corner,,}.lib; do \
	    test -f $$file || { echo "FAIL crosstalk causes: $$file is missing"; exit 1; }; \
	  done; \
	  for level in pbf_slice pbf; do \
	    for file in $(CAUSES_SIGNOFF)/$$level/parasitics/$$corner.spef $(CAUSES_SIGNOFF)/$$level/timing/func/$$corner/effective.sdc \
	      $(CAUSES_SIGNOFF)/$$level/timing/func/$$corner/sta.tsv; do \
	      test -f $$file || { echo "FAIL crosstalk causes: $$file is missing"; exit 1; }; \
	    done; \
	  done; \
	done
	@test -f $(CAUSES_SLICE_BUILD)/6_final.odb || { echo "FAIL crosstalk causes: no slice layout"; exit 1; }
	@test -f $(CAUSES_TOP_BUILD)/6_final.odb || { echo "FAIL crosstalk causes: no top layout"; exit 1; }
	@mkdir -p $(CAUSES_DIR)
	@rm -f $(CAUSES_DIR)/*.log $(CAUSES_DIR)/*.tsv $(CAUSES_DIR)/report.txt
	@for corner in SS FF; do \
	  check=setup; [ $$corner = SS ] || check=hold; \
	  libs="$$(sed 's|^build/tech/|$(CAUSES_TECH)/|' $(CAUSES_TECH)/liberty_$$corner.txt)"; \
	  for level in pbf_slice pbf; do \
	    build=$(CAUSES_SLICE_BUILD); extra=""; \
	    if [ $$level = pbf ]; then build=$(CAUSES_TOP_BUILD); extra=$(CAUSES_SLICE_BUILD)/pbf_slice_$${corner,,}.lib; fi; \
	    export THREADS=$(CAUSES_THREADS) LIB_FILES="$$libs $$extra" ODB=$$build/6_final.odb \
	      SPEF=$(CAUSES_SIGNOFF)/$$level/parasitics/$$corner.spef; \
	    OUT=$(CAUSES_DIR)/$${level}_$$corner.tsv SDC_FILE=constraints/$${level}_func.sdc CHECK=$$check PATHS=$(CAUSES_PATHS) \
	      $(if $(CAUSES_JOINT_INPUTS),JOINT_INPUTS=$(CAUSES_JOINT_INPUTS)) \
	      $(call causes_session,$${level},$$corner); \
	    export SIGNOFF_SDC=$(CAUSES_SIGNOFF)/$$level/timing/func/$$corner/effective.sdc; \
	    OUT=$(CAUSES_DIR)/$${level}_$${corner}_signoff_sdc.tsv $(call causes_session,$${level},$${corner}_signoff_sdc); \
	    OUT=$(CAUSES_DIR)/$${level}_$${corner}_signoff_sdc_apart.tsv JOINT_INPUTS=0 \
	      $(call causes_session,$${level},$${corner}_signoff_sdc_apart); \
	    unset SIGNOFF_SDC; \
	  done; \
	done
	$(CHECK_PYTHON) scripts/crosstalk_causes.py --dir $(CAUSES_DIR) --nets $(CAUSES_NETS) \
	  --signoff pbf_slice=$(CAUSES_SIGNOFF)/pbf_slice --signoff pbf=$(CAUSES_SIGNOFF)/pbf --report $(CAUSES_DIR)/report.txt
