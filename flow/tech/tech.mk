# ASAP7 library set without SLVT cells

.PHONY: tech
tech: build/tech/manifest.json

build/tech/manifest.json: flow/tech/noslvt.py
	python3 flow/tech/noslvt.py --out build/tech

# The set-up must refuse a kit whose Liberty, under an RVT name, holds an SLVT cell
TECH_TEST_DIR := build/tech_test

.PHONY: tech-test
tech-test:
	@rm -rf $(TECH_TEST_DIR)
	@mkdir -p $(TECH_TEST_DIR)/kit/lib/NLDM $(TECH_TEST_DIR)/kit/lef $(TECH_TEST_DIR)/kit/verilog
	@printf 'library (test) {\n  cell (NAND2xp5_ASAP7_75t_SL) {\n  }\n}\n' \
	  > $(TECH_TEST_DIR)/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib
	@printf 'library (fakeram_256x64) {\n  cell (fakeram_256x64) {\n  }\n}\n' > $(TECH_TEST_DIR)/kit/lib/NLDM/fakeram_256x64.lib
	@printf 'MACRO fakeram_256x64\nEND fakeram_256x64\n' > $(TECH_TEST_DIR)/kit/lef/fakeram_256x64.lef
	@printf 'module fakeram_256x64;\nendmodule\n' > $(TECH_TEST_DIR)/kit/verilog/fakeram_256x64.v
	@if python3 flow/tech/noslvt.py --kit $(TECH_TEST_DIR)/kit --out $(TECH_TEST_DIR)/out > $(TECH_TEST_DIR)/run.log 2>&1; then \
	  echo "tech-test: the set-up passed a kit with an SLVT cell"; exit 1; \
	elif grep -q "^noslvt: 1 SLVT cells remain" $(TECH_TEST_DIR)/run.log && test ! -e $(TECH_TEST_DIR)/out/manifest.json; then \
	  grep "^noslvt" $(TECH_TEST_DIR)/run.log; echo "tech-test: the set-up refused the SLVT cell, as it must"; \
	else cat $(TECH_TEST_DIR)/run.log; echo "tech-test: the set-up failed for another reason"; exit 1; fi
