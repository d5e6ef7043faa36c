#!/usr/bin/env python3
import re
import sys


def drop(text, names):
    for name in names:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        if not match:
            sys.exit("drop_ports: no module header")
        ports = [p.strip() for p in match.group(2).split(",")]
        if name not in ports:
            sys.exit(f"drop_ports: {name} is not a port")
        ports.remove(name)
        text = text[:match.start(2)] + ", ".join(ports) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text


if __name__ == "__main__":
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))
