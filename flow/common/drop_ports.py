"""Copy of a flat gate netlist with some output ports turned into plain wires."""

import re
import sys


def drop_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(r",\s*\b%s\b(?=\s*(,|$))" % re.escape(port), "", header)
        if not count:
            header, count = re.subn(r"\b%s\b\s*,\s*" % re.escape(port), "", header)
        if not count:
            raise SystemExit("drop_ports: %s is not in the port list" % port)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if not count:
            raise SystemExit("drop_ports: %s is declared as no output" % port)
    return header + body


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_ports.py NETLIST OUT PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(drop_ports(text, sys.argv[3:]))
