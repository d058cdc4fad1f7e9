"""Take the changed nets' wires from the scratch route into the patched DEF."""

import argparse
import re
import sys


def sections(lines):
    """Start and end line of each DEF section, by its keyword."""
    found = {}
    start = {}
    for number, line in enumerate(lines):
        word = line.split(" ", 1)[0].strip()
        if word in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and line.rstrip().endswith(";"):
            start[word] = number
        elif word == "END":
            name = line.split()[1] if len(line.split()) > 1 else ""
            if name in start:
                found[name] = (start[name], number)
    return found


def entries(lines, first, last):
    """Entries of a section as name -> (start, end) lines, end inclusive."""
    result = {}
    number = first + 1
    while number < last:
        line = lines[number]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            raise ValueError(f"unexpected line {number + 1}: {line.strip()}")
        end = number
        while not lines[end].rstrip().endswith(";"):
            end += 1
        result[match.group(1)] = (number, end)
        number = end + 1
    return result


def connections(text):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]))


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        sys.exit("splice: no changed nets")

    patched = read(arguments.patched)
    routed = read(arguments.routed)
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    patched_nets = entries(patched, *patched_sections["NETS"])
    routed_nets = entries(routed, *routed_sections["NETS"])

    replacements = {}
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in patched_nets else escaped
        if key not in patched_nets or key not in routed_nets:
            sys.exit(f"splice: {name} is missing from one of the DEF files")
        old_start, old_end = patched_nets[key]
        new_start, new_end = routed_nets[key]
        old_text = "\n".join(patched[old_start:old_end + 1])
        new_text = "\n".join(routed[new_start:new_end + 1])
        if connections(old_text) != connections(new_text):
            sys.exit(f"splice: {name} connects other pins in the scratch route")
        if "ROUTED" in old_text:
            sys.exit(f"splice: {name} still has wires in the patched DEF")
        if "ROUTED" not in new_text:
            sys.exit(f"splice: {name} has no wires in the scratch route")
        replacements[old_start] = (old_end, routed[new_start:new_end + 1])

    # Vias that the scratch route made and the patched DEF lacks
    patched_vias = entries(patched, *patched_sections["VIAS"])
    routed_vias = entries(routed, *routed_sections["VIAS"])
    used = set()
    for _, lines in replacements.values():
        for line in lines:
            used.update(re.findall(r"\) (\S+)(?: |$)", line))
    added = [name for name in sorted(used) if name in routed_vias and name not in patched_vias]
    for name in sorted(used):
        if name in patched_vias and name in routed_vias:
            start, end = patched_vias[name]
            other_start, other_end = routed_vias[name]
            if patched[start:end + 1] != routed[other_start:other_end + 1]:
                sys.exit(f"splice: via {name} differs between the DEF files")

    output = []
    number = 0
    vias_start, vias_end = patched_sections["VIAS"]
    while number < len(patched):
        if number == vias_start:
            count = len(patched_vias) + len(added)
            output.append(re.sub(r"VIAS \d+ ;", f"VIAS {count} ;", patched[number]))
        elif number == vias_end:
            for name in added:
                start, end = routed_vias[name]
                output.extend(routed[start:end + 1])
            output.append(patched[number])
        elif number in replacements:
            end, lines = replacements[number]
            output.extend(lines)
            number = end
        else:
            output.append(patched[number])
        number += 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(replacements)} nets routed, {len(added)} vias added")


if __name__ == "__main__":
    main()
