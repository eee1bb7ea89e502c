# Equivalence of the netlists against the RTL with eqcheck

EQCHECK ?= eqcheck
GATESYN ?= gatesyn
EQ_WALL ?= 3600
EQ_SLICE_NETLIST ?= build/pbf_slice/synth/pbf_slice.v
EQ_SLICE_STAGES ?= build/pbf_slice/synth/stages
EQ_TOP_NETLIST ?= build/pbf/synth/pbf.v
EQ_TOP_STAGES ?= build/pbf/synth/stages

comma := ,

# A netlist with stitched chains (EQ_SCAN=1) is compared without its scan
# outputs: the reference drops them, and a copy of the netlist keeps them as
# inner wires.
ifeq ($(EQ_SCAN),1)
EQ_REMOVE := --remove-port scan_out
EQ_COPY_SLICE = python3 scripts/netlist_drop_port.py pbf_slice scan_out
EQ_COPY_TOP = python3 scripts/netlist_drop_port.py pbf scan_out
else
EQ_REMOVE :=
EQ_COPY_SLICE = cp
EQ_COPY_TOP = cp
endif

# eqcheck refuses paths through links, so each job runs in the real folder
# with its inputs copied one folder below, and reads Liberty at its source.
# eq_job TOP,FOLDER,CLOCKS writes the job file for a netlist against its reference.
define eq_job
	@libraries=$$(for lib in $$(cat build/tech/liberty_SS.txt); do printf "'%s', " "$$(realpath $$lib)"; done); \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$${libraries%, }]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(3)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQ_WALL)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(2)/job.yaml
endef

.PHONY: eq-slice eq-top

# Two clocks need control_rule off, which leaves glitches and crossings to the
# crossing check. scan_en is held at 0.
eq-slice: $(EQ_SLICE_NETLIST) build/tech/manifest.json
	rm -rf build/eq/pbf_slice && mkdir -p build/eq/pbf_slice/in
	$(EQ_COPY_SLICE) $(EQ_SLICE_NETLIST) build/eq/pbf_slice/in/netlist.v
	cp -r $(EQ_SLICE_STAGES) build/eq/pbf_slice/in/stages
	$(GATESYN) ref --top pbf_slice $(EQ_REMOVE) $(foreach lib,$(shell cat build/tech/liberty_SS.txt),--lib $(lib)) \
		--findings build/eq/pbf_slice/in/findings.txt -o build/eq/pbf_slice/in/ref.v $(SYNTH_SLICE_RTL) \
		> build/eq/pbf_slice/ref.log 2>&1 || (tail -20 build/eq/pbf_slice/ref.log; exit 1)
	$(call eq_job,pbf_slice,build/eq/pbf_slice,'core_clk'$(comma) 'ring_clk')
	cd $(realpath build)/eq/pbf_slice && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; test $$status -eq 0

# The slices stay black boxes, compared at their pins.
eq-top: $(EQ_TOP_NETLIST) build/tech/manifest.json
	rm -rf build/eq/pbf && mkdir -p build/eq/pbf/in
	$(EQ_COPY_TOP) $(EQ_TOP_NETLIST) build/eq/pbf/in/netlist.v
	cp -r $(EQ_TOP_STAGES) build/eq/pbf/in/stages
	$(GATESYN) ref --top pbf $(EQ_REMOVE) --blackbox pbf_slice $(foreach lib,$(shell cat build/tech/liberty_SS.txt),--lib $(lib)) \
		--findings build/eq/pbf/in/findings.txt -o build/eq/pbf/in/ref.v $(SYNTH_TOP_RTL) \
		> build/eq/pbf/ref.log 2>&1 || (tail -20 build/eq/pbf/ref.log; exit 1)
	$(call eq_job,pbf,build/eq/pbf,'core_clk'$(comma) 'ring_clk')
	cd $(realpath build)/eq/pbf && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; test $$status -eq 0
