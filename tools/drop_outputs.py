#!/usr/bin/env python3
import re
import sys


def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    end = text.find("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {' '.join(missing)}")

    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", body)
        if count != 1:
            sys.exit(f"no single output declaration of {port} in {top}")
    return text[:header.start()] + f"module {top}({kept});" + body + text[end:]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY TOP [PORT ...]")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    if ports:
        text = drop_outputs(text, top, ports)
    with open(target, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
