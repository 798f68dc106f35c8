"""First command whose database differs between two traced builds (FLOW_TRACE=1), session by session."""
import pathlib
import sys


def digests(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or len(fields[2]) != 64:
            raise SystemExit(f"FAIL trace-compare: {path} line {number} unparsed: {line!r}")
        rows.append((fields[1], fields[2]))
    return rows


first, second = (pathlib.Path(folder) / "trace" for folder in sys.argv[1:3])
sessions = sorted({path.name for path in first.glob("*.txt")} | {path.name for path in second.glob("*.txt")})
if not sessions:
    raise SystemExit(f"FAIL trace-compare: no traced sessions in {first} or {second}")
differing = 0
for name in sessions:
    if not (first / name).exists() or not (second / name).exists():
        print(f"{name[:-4]:28s} traced in one build only")
        differing += 1
        continue
    left, right = digests(first / name), digests(second / name)
    for step, (one, other) in enumerate(zip(left, right), 1):
        if one != other:
            print(f"{name[:-4]:28s} differs from command {step} ({one[0]} / {other[0]})")
            differing += 1
            break
    else:
        if len(left) != len(right):
            print(f"{name[:-4]:28s} {len(left)} against {len(right)} traced commands")
            differing += 1
        else:
            print(f"{name[:-4]:28s} equal over {len(left)} commands")
sys.exit(1 if differing else 0)
