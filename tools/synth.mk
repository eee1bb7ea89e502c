# Synthesis of the slice and the top with gatesyn

GATESYN ?= gatesyn
SYNTH_TECH := build/tech/manifest.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SYNTH_SLICE_RTL ?= $(call design_files,designs/pbf_slice.json)
SYNTH_TOP_RTL ?= $(call design_files,design.json)
SYNTH_SLICE_LIB := $(wildcard build/pbf_slice/pbf_slice_ss.lib)

# Each level's top and source list, rewritten only when they change, so that
# an edit of the bench's settings in the same design file starts no synthesis
source_list = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["files"], sep="\n")' $(1) > $(2).new; \
	cmp -s $(2).new $(2) || mv $(2).new $(2); rm -f $(2).new

build/pbf_slice/synth/sources.txt: designs/pbf_slice.json
	@mkdir -p $(@D)
	@$(call source_list,$<,$@)

build/pbf/synth/sources.txt: design.json
	@mkdir -p $(@D)
	@$(call source_list,$<,$@)

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: build/pbf_slice/synth/pbf_slice.v
synth-top: build/pbf/synth/pbf.v

build/pbf_slice/synth/pbf_slice.v: tools/synth.tcl build/pbf_slice/synth/sources.txt constraints/pbf_slice_func.sdc $(SYNTH_SLICE_RTL) $(SYNTH_TECH)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pbf_slice $(@D) constraints/pbf_slice_func.sdc $(SYNTH_SLICE_RTL) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# The slice is a black box, timed by its own slow view where the layout has
# written one. The view is no prerequisite, so that this target never starts
# the slice's layout: after a new view, run make -B synth-top. The sign-off
# build sets SYNTH_TOP_FOLLOWS_VIEW=1, which makes the view a prerequisite.
SYNTH_TOP_VIEW = $(if $(SYNTH_TOP_FOLLOWS_VIEW),build/pbf_slice/pbf_slice_ss.lib)

build/pbf/synth/pbf.v: tools/synth.tcl build/pbf/synth/sources.txt constraints/pbf_func.sdc $(SYNTH_TOP_RTL) $(SYNTH_TECH) $(SYNTH_TOP_VIEW)
	@mkdir -p $(@D)
	SYNTH_BLACKBOX=pbf_slice SYNTH_LIB="$(or $(SYNTH_TOP_VIEW),$(SYNTH_SLICE_LIB))" \
	$(GATESYN) tools/synth.tcl pbf $(@D) constraints/pbf_func.sdc $(SYNTH_TOP_RTL) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log
