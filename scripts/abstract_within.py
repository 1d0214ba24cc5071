"""Whether an abstract LEF may stand for another at a routed top."""

import re
import sys

RECT = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$")
LAYER = re.compile(r"LAYER\s+(\S+)\s*;$")


class Unreadable(Exception):
    pass


def read_abstract(path):
    try:
        with open(path) as handle:
            lines = [" ".join(line.split()) for line in handle]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    outside = []
    obstructions = {}
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        if not in_obs:
            if line == "OBS":
                in_obs = True
                layer = None
            else:
                outside.append((number, line))
            continue
        if line == "END":
            in_obs = False
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            obstructions.setdefault(layer, [])
            continue
        match = RECT.match(line)
        if match and layer is not None:
            try:
                box = tuple(float(value) for value in match.groups())
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed obstruction '{line}'")
            obstructions[layer].append((min(box[0], box[2]), min(box[1], box[3]),
                                        max(box[0], box[2]), max(box[1], box[3])))
            continue
        # Polygons and the like are not judged, so they fail
        raise Unreadable(f"{path}:{number}: unparsed obstruction '{line}'")
    if in_obs:
        raise Unreadable(f"{path}: obstruction block without its END")
    if not any(line.startswith("MACRO ") for _, line in outside):
        raise Unreadable(f"{path}: no MACRO")
    return outside, obstructions


# No wire that kept clear of the base's obstructions may meet the new ones
def inside(box, boxes):
    return any(b[0] <= box[0] and b[1] <= box[1] and box[2] <= b[2] and box[3] <= b[3] for b in boxes)


def main():
    if len(sys.argv) != 3:
        print("FAIL abstract-within: usage abstract_within.py BASE_LEF NEW_LEF")
        return 1
    base_path, new_path = sys.argv[1:]
    try:
        base_outside, base_obs = read_abstract(base_path)
        new_outside, new_obs = read_abstract(new_path)
    except Unreadable as error:
        print(f"FAIL abstract-within inputs: {error}")
        return 1

    failures = 0
    if len(base_outside) != len(new_outside):
        print(f"FAIL abstract-within pins: {len(base_outside)} lines outside obstructions in the base, "
              f"{len(new_outside)} in the new abstract")
        failures += 1
    for (base_number, base_line), (new_number, new_line) in zip(base_outside, new_outside):
        if base_line != new_line:
            print(f"FAIL abstract-within pins: base line {base_number} '{base_line}' "
                  f"against new line {new_number} '{new_line}'")
            failures += 1
            break

    rects = 0
    for layer, boxes in sorted(new_obs.items()):
        for box in boxes:
            rects += 1
            if not inside(box, base_obs.get(layer, [])):
                print(f"FAIL abstract-within obstruction: {layer} {' '.join(f'{v:g}' for v in box)} "
                      "lies outside the base's obstructions")
                failures += 1

    if failures:
        print(f"FAIL abstract-within verdict: {new_path} cannot stand for {base_path}")
        return 1
    print(f"PASS abstract-within verdict: {new_path} has the base's {len(base_outside)} lines of size and pins, "
          f"and its {rects} obstructions lie inside the base's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
