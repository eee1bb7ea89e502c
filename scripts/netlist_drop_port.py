#!/usr/bin/env python3
"""Copy a netlist with one output port of the top module turned into an inner wire."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: netlist_drop_port.py TOP PORT IN OUT")
    top, port, source, target = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top} in {source}")
    ports = header.group(1)
    kept = re.sub(r"\b" + re.escape(port) + r"\s*,\s*", "", ports, count=1)
    if kept == ports:
        kept = re.sub(r",\s*" + re.escape(port) + r"\b", "", ports, count=1)
    if kept == ports:
        sys.exit(f"port {port} not in the header of {top}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declared = re.compile(r"\boutput(\s*\[[^]]*\])?\s+" + re.escape(port) + r"\s*;")
    if not declared.search(body):
        sys.exit(f"no output declaration of {port} in {top}")
    body = declared.sub(r"wire\1 " + port + ";", body, count=1)

    text = text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
