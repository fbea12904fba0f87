"""The footprint of a block's LEF abstract: its size, each pin's direction, use and shapes,
and its blockages, one line each in a fixed order, so that two grades' abstracts can be
compared line for line.

    python3 scripts/lef_footprint.py LEF                  print the footprint
    python3 scripts/lef_footprint.py LEF --write FILE     write it, with a header naming the source
    python3 scripts/lef_footprint.py LEF --against FILE   fail on any line that differs

It fails on a missing or empty file, a LEF without exactly one MACRO, SIZE or OBS, a pin
without shapes, and any line inside the macro that it does not read.
"""

import argparse
import pathlib
import re
import sys

HEADER = "# "


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def footprint(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    lines = [line.strip() for line in text.splitlines()]
    macros = [i for i, line in enumerate(lines) if re.fullmatch(r"MACRO \S+", line)]
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} MACRO statements, 1 expected")
    name = lines[macros[0]].split()[1]
    out = []
    sizes = 0
    obstructions = 0
    pin = None
    section = None
    layer = None
    shapes = 0
    for number, line in enumerate(lines[macros[0] + 1:], macros[0] + 2):
        if not line:
            continue
        if line == f"END {name}":
            break
        words = line.rstrip(" ;").split()
        if pin is None and section is None:
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                out.append(" ".join(words))
            elif words[0] == "SIZE":
                sizes += 1
                out.append(" ".join(words))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                shapes = 0
            elif words == ["OBS"]:
                section = "OBS"
                obstructions += 1
            else:
                fail(f"{path}:{number}: unread line in the macro: {line}")
        elif pin is not None:
            if words == ["END", pin]:
                if shapes == 0:
                    fail(f"{path}: pin {pin} has no shapes")
                pin = None
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                out.append(f"PIN {pin} {' '.join(words)}")
            elif words in (["PORT"], ["END"]):
                layer = None
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                out.append(f"PIN {pin} {layer} RECT {' '.join(words[1:])}")
                shapes += 1
            else:
                fail(f"{path}:{number}: unread line in pin {pin}: {line}")
        else:
            if words == ["END"]:
                section = None
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                out.append(f"OBS {layer} RECT {' '.join(words[1:])}")
            else:
                fail(f"{path}:{number}: unread line in the blockages: {line}")
    else:
        fail(f"{path}: no END {name}")
    if sizes != 1 or obstructions != 1:
        fail(f"{path}: {sizes} SIZE and {obstructions} OBS statements, 1 of each expected")
    if pin is not None or section is not None:
        fail(f"{path}: the macro ends inside a pin or the blockages")
    return [f"MACRO {name}"] + sorted(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--write")
    parser.add_argument("--against")
    arguments = parser.parse_args()
    lines = footprint(arguments.lef)
    if arguments.write:
        header = [f"{HEADER}Footprint of {arguments.lef}, written by scripts/lef_footprint.py.",
                  f"{HEADER}Size, pins and blockages of the abstract, one line each; do not edit."]
        pathlib.Path(arguments.write).write_text("\n".join(header + lines) + "\n")
        print(f"wrote {arguments.write}: {len(lines)} lines")
    elif arguments.against:
        try:
            reference = [line for line in pathlib.Path(arguments.against).read_text().splitlines()
                         if line and not line.startswith(HEADER)]
        except OSError as error:
            fail(f"{arguments.against}: {error}")
        if not reference:
            fail(f"{arguments.against} is empty")
        if reference != lines:
            missing = [line for line in reference if line not in lines]
            extra = [line for line in lines if line not in reference]
            for line in missing[:10]:
                print(f"only in {arguments.against}: {line}")
            for line in extra[:10]:
                print(f"only in {arguments.lef}: {line}")
            fail(f"{arguments.lef} differs from {arguments.against}: {len(missing)} lines missing, {len(extra)} new")
        pins = len({line.split()[1] for line in lines if line.startswith("PIN ")})
        print(f"pass {arguments.lef} matches {arguments.against}: size, {pins} pins and blockages")
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
