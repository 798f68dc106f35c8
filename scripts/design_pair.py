"""The fast grade's design description must be the standard grade's with the core clock's period and target changed.

usage: design_pair.py STANDARD.json FAST.json
"""
import json
import sys


def without_core_clock(description, name):
    clocks = [clock for clock in description.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"{name} has {len(clocks)} clocks on port clk")
    for key in ("period_ns", "target_ns"):
        if key not in clocks[0]:
            raise ValueError(f"{name}: the core clock has no {key}")
        del clocks[0][key]
    return description


def differences(left, right, path=""):
    if isinstance(left, dict) and isinstance(right, dict):
        for key in sorted(set(left) | set(right)):
            if key not in left or key not in right:
                yield f"{path}/{key}"
            else:
                yield from differences(left[key], right[key], f"{path}/{key}")
    elif isinstance(left, list) and isinstance(right, list) and len(left) == len(right):
        for index, (a, b) in enumerate(zip(left, right)):
            yield from differences(a, b, f"{path}[{index}]")
    elif left != right:
        yield path or "/"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        pair = [without_core_clock(json.load(open(name)), name) for name in sys.argv[1:]]
    except (OSError, ValueError) as error:
        print(f"FAIL design-pair: {error}")
        sys.exit(1)
    found = list(differences(*pair))
    if found:
        print(f"FAIL design-pair: {sys.argv[2]} differs from {sys.argv[1]} beyond the core clock at {', '.join(found)}")
        sys.exit(1)
    print(f"PASS design-pair: {sys.argv[2]} is {sys.argv[1]} with another core clock period")


if __name__ == "__main__":
    main()
