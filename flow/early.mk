# Early sign-off of each level's constraints, and the ports and size of each
# netlist

EARLY_SLICE ?= build/pbf_slice/synth/pbf_slice.v
EARLY_TOP ?= build/pbf/synth/pbf.v

.PHONY: early early-slice early-top ports ports-test size size-test

early: early-slice early-top

early-slice: $(EARLY_SLICE)
	signoff run signoff/pbf_slice.toml -j 4 --early $(EARLY_SLICE) --out build/signoff/pbf_slice.early

early-top: $(EARLY_TOP)
	signoff run signoff/pbf.toml -j 4 --early $(EARLY_TOP) --out build/signoff/pbf.early

# Cells and threshold-voltage mix against the estimates. Any SLVT cell, or an
# RVT share under the floor, fails.
size: build/pbf_slice/synth/pbf_slice.v build/pbf/synth/pbf.v
	python3 scripts/size_report.py build/pbf_slice/synth/pbf_slice.v --json build/pbf_slice/synth/size.json
	python3 scripts/size_report.py build/pbf/synth/pbf.v --json build/pbf/synth/size.json

# The size check must refuse a netlist that holds an SLVT cell
size-test:
	@if python3 scripts/size_report.py tests/cases/size_slvt.v > build/size_test.log 2>&1; then \
	  echo "size_report passed a netlist with an SLVT cell"; exit 1; \
	else grep -m2 -i slvt build/size_test.log; echo "size_report refused the SLVT cell, as it must"; fi

# Every port of each level's netlist, by name, width and, where the interface
# gives it, direction, against the port tables of the interface. The
# synthesized netlists by default; the final ones with PORTS_SLICE and PORTS_TOP.
PORTS_SLICE ?= build/pbf_slice/synth/pbf_slice.v
PORTS_TOP ?= build/pbf/synth/pbf.v
PORTS_TEST_DIR := build/checks/ports_test

ports: $(PORTS_SLICE) $(PORTS_TOP)
	python3 scripts/port_check.py --netlist pbf_slice=$(PORTS_SLICE) --netlist pbf=$(PORTS_TOP)

# The check must fail a ring port one bit wider than the interface's, a port
# of the wrong direction, a missing port, an extra port and an interface whose
# port table it cannot read
ports-test: $(PORTS_SLICE) $(PORTS_TOP)
	@rm -rf $(PORTS_TEST_DIR)
	@mkdir -p $(PORTS_TEST_DIR)
	@sed -e 's/^\( *input\) \[42:0\] ring_in_data;/\1 [43:0] ring_in_data;/' $(PORTS_SLICE) > $(PORTS_TEST_DIR)/pbf_slice.v
	@sed -e 's/^\( *output\) \[42:0\] ring_out_data;/\1 [43:0] ring_out_data;/' \
	  -e 's/^\( *\)output eng3_req_ready;/\1input eng3_req_ready;/' \
	  -e 's/^\( *\)output \[15:0\] pt_out_ctrl;/\1output [15:0] pt_out_ctrl;\n\1input spare_in;/' \
	  -e 's/\bpt_out_ctrl,/pt_out_ctrl, spare_in,/' \
	  -e '/^ *input \[7:0\] eng5_req_be;/d' -e 's/\beng5_req_be, //' $(PORTS_TOP) > $(PORTS_TEST_DIR)/pbf.v
	@sed -e 's/^     - 1, 43$$/     - 1, forty-three/' doc/interface.rst > $(PORTS_TEST_DIR)/interface.rst
	@cmp -s doc/interface.rst $(PORTS_TEST_DIR)/interface.rst && { echo "ports-test: the interface was not altered"; exit 1; } || true
	@if python3 scripts/port_check.py --netlist pbf_slice=$(PORTS_TEST_DIR)/pbf_slice.v \
	    --netlist pbf=$(PORTS_TEST_DIR)/pbf.v > $(PORTS_TEST_DIR)/netlists.log 2>&1; then \
	  echo "ports passed the faulty netlists"; exit 1; \
	fi
	@for fault in "pbf_slice: ring_in_data is 44 bits wide, the interface gives 43" \
	    "pbf: ring_out_data is 44 bits wide, the interface gives 43" \
	    "pbf: eng3_req_ready is an input, the interface gives output" \
	    "pbf: eng5_req_be is in the interface but not in the netlist" \
	    "pbf: spare_in (input 1) is not in the interface"; do \
	  grep -q -F -x "FAIL $$fault" $(PORTS_TEST_DIR)/netlists.log \
	    || { cat $(PORTS_TEST_DIR)/netlists.log; echo "ports did not give: $$fault"; exit 1; }; \
	done
	@test "$$(grep -c -E '^FAIL (pbf|pbf_slice): ' $(PORTS_TEST_DIR)/netlists.log)" = 5 \
	  || { cat $(PORTS_TEST_DIR)/netlists.log; echo "ports gave other failures than the five faults"; exit 1; }
	@if python3 scripts/port_check.py --interface $(PORTS_TEST_DIR)/interface.rst \
	    --netlist pbf=$(PORTS_TOP) > $(PORTS_TEST_DIR)/interface.log 2>&1; then \
	  echo "ports passed an interface that it cannot read"; exit 1; \
	fi
	@grep -q "^FAIL Top ports: unread row" $(PORTS_TEST_DIR)/interface.log \
	  || { cat $(PORTS_TEST_DIR)/interface.log; echo "ports failed the altered interface for another reason"; exit 1; }
	@grep -h "^FAIL" $(PORTS_TEST_DIR)/netlists.log $(PORTS_TEST_DIR)/interface.log
	@echo "ports failed the five faulty ports and the unread table, as it must"
