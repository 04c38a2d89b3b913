#!/usr/bin/env python3
import argparse
import sys


def read_abstract(path, name):
    # size, and each pin's direction, use and shapes by layer
    size = None
    pins = {}
    order = []
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                order.append(pin)
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pins[pin]["shapes"].sort()
                    pin = None
                elif words[1] == name:
                    inside = False
    if size is None:
        sys.exit(f"FAIL LEF pins: {path} has no macro {name} with a SIZE")
    return size, pins, order


def main():
    parser = argparse.ArgumentParser(description="pins and size of two LEF abstracts of one macro")
    parser.add_argument("reference", help="abstract of the earlier release")
    parser.add_argument("candidate", help="abstract to compare with it")
    parser.add_argument("--macro", default="iolite_svd")
    args = parser.parse_args()

    reference_size, reference, reference_order = read_abstract(args.reference, args.macro)
    candidate_size, candidate, candidate_order = read_abstract(args.candidate, args.macro)
    faults = []
    if reference_size != candidate_size:
        faults.append(f"size {' x '.join(candidate_size)} um, was {' x '.join(reference_size)} um")
    for pin in sorted(set(reference) - set(candidate)):
        faults.append(f"{pin}: missing")
    for pin in sorted(set(candidate) - set(reference)):
        faults.append(f"{pin}: new")
    for pin in sorted(set(reference) & set(candidate)):
        for key in ("direction", "use", "shapes"):
            if reference[pin][key] != candidate[pin][key]:
                faults.append(f"{pin}: {key} {candidate[pin][key]}, was {reference[pin][key]}")
    if not faults and reference_order != candidate_order:
        faults.append("the pins are listed in another order")
    if faults:
        for fault in faults[:30]:
            print(f"  {fault}")
        sys.exit(f"FAIL LEF pins: {len(faults)} differences of {args.candidate} from {args.reference}")
    shapes = sum(len(entry["shapes"]) for entry in candidate.values())
    print(f"PASS LEF pins: {len(candidate)} pins with {shapes} shapes and the size "
          f"{' x '.join(candidate_size)} um are those of {args.reference}")


if __name__ == "__main__":
    main()
