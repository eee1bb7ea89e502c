# ASAP7 library set without SLVT cells

.PHONY: tech
tech: build/tech/manifest.json

build/tech/manifest.json: flow/tech/noslvt.py
	python3 flow/tech/noslvt.py --out build/tech
