#!/usr/bin/env python3
"""Writes the locked runs again for other core clock periods, into tests/cases/range/.

Usage: python3 tests/make_range_cases.py [--check] [--jobs N] [--period NS ...] [RUN ...]
       python3 tests/make_range_cases.py --toml
--check compares the files with what is committed, --toml prints the runs of the extra bench from the files.
"""

import os
import re
import signal
import sys
from concurrent.futures import ProcessPoolExecutor, as_completed

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import adm_model as m  # noqa: E402
import make_cases as cases  # noqa: E402

RANGE = os.path.join(ROOT, "tests", "cases", "range")
# At 6.430 ns every ref_clk edge meets a falling edge of clk, so the fast grade is also run 311 ppm fast and slow,
# where the phase turns once in 21 us. The bench's delays are whole ps, so half a period must be too
PERIODS = [6.428, 6.430, 6.432, 6.500, 6.800, 7.000, 7.300, 7.450, 7.518, 7.600, 12.800]
ATTEMPTS = 12
SECONDS = 300
LINE_STEPS = (3, -6, 9, -12, 15, -18)
LONG = ("clock_stop_long", "commit_switch", "port_reset", "idle")

# loss of clock against the other latencies, beside the four corners of the model, because it counts clk cycles
# while the reads of the columns around it follow ref_clk
CROSSED = [("early", {"loc", "loc_clear"}), ("late", {"loc", "loc_clear"})]


def use_period(period):
    m.CLK_NS = period
    m.HOST_LATENCY["write"] = (1 * period, 10 * period)
    m.CHIP_LATENCY.update({
        "loc": (49 * period, 57 * period),
        "loc_clear": (1 * period, 8 * period),
        "at_once": (0.0, 8 * period),
        "tx_event": (2 * period + 0.5, 3 * period + 0.5),
    })

    # a column read takes eight clk cycles from its request to the transmit FIFO, so a slower clk leaves less of
    # the 135 ns for a stop
    m.TX_GAP_NS = 135.0 - max(0.0, 8 * (period - 7.518))


class CrossedModel(m.Model):
    def __init__(self, scenario, chip, flipped):
        super().__init__(scenario, ("early", chip))
        self.flipped = flipped

    def chip_latency(self, name):
        return m.CHIP_LATENCY[name][1 - self.chip if name in self.flipped else self.chip]


def crossed_corners(scenario, reference):
    """The crossed corners that the model could not follow, which the case file names."""
    unfollowed = []
    for chip, flipped in CROSSED:
        try:
            outcome = CrossedModel(scenario, chip, flipped).run()
        except m.ModelError as error:
            unfollowed.append(f"loss of clock against {chip} latencies: {error}")
            continue
        for f, (left, right) in enumerate(zip(reference["frames"], outcome["frames"])):
            for port in range(3):
                if left[port] != right[port]:
                    raise m.ModelError(f"{scenario.name}: loss of clock against {chip} latencies differs in frame {f} "
                                       f"port {port}")
        for left, right in zip(reference["reads"], outcome["reads"]):
            if left[:2] != right[:2]:
                raise m.ModelError(f"{scenario.name}: loss of clock against {chip} latencies differs at read {left[0]}")
    return unfollowed


def label(period):
    return (f"{period:.3f}" if round(period, 3) == period else f"{period:.4f}").replace(".", "p")


# moves that take a stimulus off a clk edge or out of a window that the latencies leave open

def move_stop(scenario, picosecond):
    for index, (first, last) in enumerate(scenario.clock_stops):
        if picosecond in (int(round(m.edge_ns(first) * 1000)), int(round(m.edge_ns(last) * 1000))):
            scenario.clock_stops[index] = (first + 1, last + 1)
            return f"clock stop at edge {first} by one edge"
    return None


def move_timed_stop(scenario, picosecond):
    for index, (first, gap) in enumerate(scenario.timed_stops):
        if int(round(m.edge_ns(first) * 1000)) == picosecond:
            scenario.timed_stops[index] = (first + 1, gap)
            return f"timed stop at edge {first} by one edge"
    return None


def move_access(scenario, number=None, text=None):
    scenario.order_spi()
    numbers = [number] if number is not None else [index for index, op in enumerate(scenario.spi) if op.label == text]
    moved = []
    for number in numbers:
        while number > 0 and scenario.spi[number].edge is None:
            number -= 1
        scenario.spi[number].edge += 1
        moved.append(scenario.spi[number].label or f"0x{scenario.spi[number].address:02x}")
    return f"SPI frames from {', '.join(moved)} by one edge" if moved else None


def move_lines(scenario, edges):
    moved = False
    for stream in scenario.rx:
        for index, (edge, kind, value) in enumerate(stream.events):
            if kind in ("stop", "start"):
                stream.events[index] = (edge + edges, kind, value)
                moved = True
    return f"receive line stops and starts by {edges} edges" if moved else None


def remedy(scenario, error, tries):
    text = str(error)
    if found := re.search(r"clk toggles within 0\.1 ns of the clock stop at (\d+) ps", text):
        return move_stop(scenario, int(found[1]))
    if found := re.search(r"clk rises within 0\.1 ns of the timed stop at (\d+) ps", text):
        return move_timed_stop(scenario, int(found[1]))
    if found := re.search(r"SPI op \((.*)\) makes its request at a clk edge", text):
        return move_access(scenario, text=found[1])
    if found := re.search(r"SPI op (\d+) makes its request at an edge of a clock stop", text):
        return move_access(scenario, number=int(found[1]))
    if found := re.search(r"read (\d+) meets the core's handshake too close to an edge", text):
        return move_access(scenario, number=int(found[1]))
    if "differs" in text:
        return move_lines(scenario, LINE_STEPS[tries % len(LINE_STEPS)])
    return None


def out_of_time(signum, frame):
    raise TimeoutError(f"the model took more than {SECONDS} s")


def generate(task):
    run, period = task
    use_period(period)
    signal.signal(signal.SIGALRM, out_of_time)
    signal.alarm(SECONDS)
    try:
        return attempts(run, period)
    except TimeoutError as error:
        return run.__name__, period, None, str(error)
    finally:
        signal.alarm(0)


def attempts(run, period):
    moves = []
    said = []
    error = None
    lines = 0
    for tries in range(ATTEMPTS):
        builder = cases.build(run)
        for move in moves:
            move(builder.sc)
        try:
            words, outcome = cases.generate(builder)
            unfollowed = crossed_corners(builder.sc, cases.run_corners(builder.sc)[0][1])
        except (m.ModelError, IndexError, ValueError) as raised:
            error = raised
            scratch = cases.build(run)
            for move in moves:
                move(scratch.sc)
            what = remedy(scratch.sc, error, tries)
            if what is None and said and said[-1].startswith("receive line"):
                # a line stop moved onto another hazard goes to the next place instead
                moves.pop()
                said.pop()
                lines += 1
                shift = LINE_STEPS[lines % len(LINE_STEPS)]
                moves.append(lambda scenario, shift=shift: move_lines(scenario, shift))
                said.append(f"receive line stops and starts by {shift} edges")
                continue
            if what is None:
                return run.__name__, period, None, f"{type(error).__name__}: {error}"
            said.append(what)
            moves.append(lambda scenario, error=error, tries=tries: remedy(scenario, error, tries))
            continue
        text = cases.text(run.__name__, words).replace(
            "// generated by model/make_cases.py", f"// generated by tests/make_range_cases.py at {period:.3f} ns",
            1)
        first, rest = text.split("\n", 1)
        text = (first + "\n" + "".join(f"// moved: {what}\n" for what in said)
                + "".join(f"// not followed: {what}\n" for what in unfollowed) + rest)
        notes = ["moved " + "; ".join(said)] if said else ["as locked"]
        return run.__name__, period, text, "; ".join(notes + [f"not followed: {what}" for what in unfollowed])
    return run.__name__, period, None, f"no usable stimulus after {ATTEMPTS} moves, last {error}"


def extra_bench_runs():
    found = []
    for name in os.listdir(RANGE):
        if found_run := re.fullmatch(r"(\w+?)_(\d+)p(\d+)\.hex", name):
            found.append((float(f"{found_run[2]}.{found_run[3]}"), name[:-4]))
    return [f'"+test=range/{name} +period_ns={period:g}",' for period, name in sorted(found)]


def main(arguments):
    if "--toml" in arguments:
        print("\n".join(extra_bench_runs()))
        return 0
    check = "--check" in arguments
    periods = [float(value) for flag, value in zip(arguments, arguments[1:]) if flag == "--period"] or PERIODS
    jobs = int(next((value for flag, value in zip(arguments, arguments[1:]) if flag == "--jobs"), "4"))
    skip = {value for flag, value in zip(arguments, arguments[1:]) if flag in ("--period", "--jobs")}
    names = [word for word in arguments if not word.startswith("--") and word not in skip]
    runs = [run for run in cases.RUNS if not names or run.__name__ in names]
    # the longest runs first, so that the workers finish together
    tasks = [(run, period) for run in sorted(runs, key=lambda run: run.__name__ not in LONG) for period in periods]
    failed = False
    with ProcessPoolExecutor(jobs) as pool:
        futures = [pool.submit(generate, task) for task in tasks]
        for future in as_completed(futures):
            name, period, text, note = future.result()
            path = os.path.join(RANGE, f"{name}_{label(period)}.hex")
            if text is None:
                print(f"{name} at {period:.3f} ns: not generated, {note}", flush=True)
                if os.path.exists(path) and not check:
                    os.remove(path)
                continue
            if check:
                if not os.path.exists(path) or open(path).read() != text:
                    print(f"{path}: differs from the model")
                    failed = True
                continue
            os.makedirs(RANGE, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
            print(f"{name} at {period:.3f} ns: {note}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
