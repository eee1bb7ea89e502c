#!/usr/bin/env python3
"""Build the ASAP7 library set without SLVT cells under build/tech."""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import struct
import sys
from pathlib import Path

SLVT_FILE = re.compile(r"(SLVT|_SL_|_SL\.)")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

LIBERTY_CELL = re.compile(rb"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
LEF_MACRO = re.compile(rb"^\s*MACRO\s+(\S+)", re.M)
VERILOG_MODULE = re.compile(rb"^\s*module\s+(\w+)", re.M)


def read_bytes(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read()


def gds_structures(path):
    names = []
    data = read_bytes(path)
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        if record == 0x0606:
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode())
        if record == 0x0400:
            break
        offset += length
    return names


def cell_names(path):
    name = path.name
    if ".lib" in name:
        return [m.decode() for m in LIBERTY_CELL.findall(read_bytes(path))]
    if name.endswith(".lef"):
        return [m.decode() for m in LEF_MACRO.findall(read_bytes(path))]
    if name.endswith(".gds"):
        return gds_structures(path)
    if name.endswith((".v", ".sv")):
        return [m.decode() for m in VERILOG_MODULE.findall(read_bytes(path))]
    return []


# LEF with several flavours in one file
def filter_lef(source, target):
    kept, dropped, macro = [], [], None
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            if SLVT_CELL.search(macro):
                dropped.append(macro)
        drop = macro is not None and SLVT_CELL.search(macro)
        if not drop:
            kept.append(line)
        if macro is not None and words[:2] == ["END", macro]:
            macro = None
    target.write_text("".join(kept))
    return dropped


def digest(path):
    hash_ = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash_.update(block)
    return hash_.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()

    kit = Path(args.kit).resolve()
    out = Path(args.out)
    platform = out / "asap7"
    if not (kit / "lib" / "NLDM").is_dir():
        sys.exit(f"noslvt: no ASAP7 platform at {kit}")
    (out / "manifest.json").unlink(missing_ok=True)
    if platform.exists():
        shutil.rmtree(platform)
    platform.mkdir(parents=True)

    # Mirror the platform
    manifest = {"kit": str(kit), "files": [], "left_out": [], "filtered": []}
    for source in sorted(p for p in kit.rglob("*") if p.is_file()):
        relative = source.relative_to(kit)
        if SLVT_FILE.search(source.name):
            manifest["left_out"].append(str(relative))
            continue
        target = platform / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.name.endswith(".lef") and any(SLVT_CELL.search(n) for n in cell_names(source)):
            dropped = filter_lef(source, target)
            manifest["filtered"].append({"file": str(relative), "cells_removed": len(dropped)})
        else:
            target.symlink_to(source.resolve())

    # Every cell name in the set
    leftover = []
    flavours = {}
    for target in sorted(p for p in platform.rglob("*") if p.is_file()):
        names = cell_names(target)
        counts = {}
        for name in names:
            match = FLAVOUR.search(name)
            flavour = match.group(1) if match else "other"
            counts[flavour] = counts.get(flavour, 0) + 1
            if SLVT_CELL.search(name):
                leftover.append(f"{target.relative_to(out)}: {name}")
        entry = {"file": str(target.relative_to(out)), "sha256": digest(target), "cells": counts}
        if target.is_symlink():
            entry["source"] = os.readlink(target)
        manifest["files"].append(entry)
        for flavour, count in counts.items():
            flavours[flavour] = flavours.get(flavour, 0) + count
    manifest["cells_by_flavour"] = flavours

    # Liberty of the RVT and LVT cells by corner, the memory last
    cells = re.compile(r"^asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(RVT|LVT)_(SS|TT|FF)_nldm_")
    for corner in ("SS", "TT", "FF"):
        files = [str(p) for p in sorted((platform / "lib" / "NLDM").iterdir())
                 if cells.match(p.name) and cells.match(p.name).group(3) == corner]
        files.append(str(platform / "lib" / "NLDM" / "fakeram_256x64.lib"))
        (out / f"liberty_{corner}.txt").write_text("\n".join(files) + "\n")
        manifest[f"liberty_{corner}"] = [os.path.basename(f) for f in files]

    if leftover:
        print("\n".join(leftover[:20]), file=sys.stderr)
        sys.exit(f"noslvt: {len(leftover)} SLVT cells remain in {out}")
    for view in ("lib/NLDM/fakeram_256x64.lib", "lef/fakeram_256x64.lef", "verilog/fakeram_256x64.v"):
        if not (platform / view).exists():
            sys.exit(f"noslvt: {view} is missing from the set")
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"noslvt: {len(manifest['files'])} files, {len(manifest['left_out'])} left out, "
          f"{sum(f['cells_removed'] for f in manifest['filtered'])} SLVT cells cut from {len(manifest['filtered'])} LEF files; "
          + ", ".join(f"{k} {v}" for k, v in sorted(flavours.items())))


if __name__ == "__main__":
    main()
