"""Busy cycle table"""

import argparse
import re
import sys

# label, counter, whether a share of cycles means anything
ROWS = [
    ("phase vectoring CORDIC, starts", "phase_start", True),
    ("phase vectoring ring, occupied", "phase_ring", True),
    ("Givens vectoring CORDIC, starts", "givens_start", True),
    ("Givens vectoring ring, occupied", "givens_ring", True),
    ("rotation CORDIC 1, inputs", "rotate_input", True),
    ("rotation CORDIC 2, inputs", "rotate_input", True),
    ("rotation CORDIC 2, results written", "rotate_second_written", True),
    ("squarer, inputs", "square_input", True),
    ("register file, port A reads", "read_a", True),
    ("register file, port B reads", "read_b", True),
    ("register file, write cycles", "write_cycles", True),
    ("register file, bank writes", "bank_writes", False),
]

DETAILS = ["phase_held", "givens_held", "square_initial", "square_update", "read_b_phase", "read_b_drain",
           "read_b_initial", "write_load", "write_result", "retired"]

FOLDED_ONLY = {"phase_ring", "givens_ring", "phase_held", "givens_held"}
MAY_BE_ZERO = {"phase_held", "givens_held"}

WINDOW = re.compile(r"^BUSY (all|tile0) window \S+ (\d+) to (\d+), (\d+) tones, (\d+) cycles, ([\d.]+) cycles per tone")
COUNT = re.compile(r"^BUSY (all|tile0) (\w+) (\d+)$")
FIGURE = re.compile(r"^FIGURE (\w+) ([\d.]+)$")


class Missing(Exception):
    pass


def read_log(path):
    figures = {}
    windows = {}
    counts = {"all": {}, "tile0": {}}
    folded = None
    packets = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if match := FIGURE.match(line):
                figures[match[1]] = float(match[2])
            elif match := WINDOW.match(line):
                windows[match[1]] = {"tones": int(match[4]), "cycles": int(match[5]), "per_tone": float(match[6])}
            elif line.startswith("BUSY folded "):
                folded = line.split()[-1] == "1"
            elif match := re.match(r"^BUSY packets (\d+), bench (\d+)$", line):
                packets = (int(match[1]), int(match[2]))
            elif match := COUNT.match(line):
                counts[match[1]][match[2]] = int(match[3])

    # check that everything was read
    for name in ("cycles_per_tone", "tile_cycles_per_tone"):
        if name not in figures:
            raise Missing(f"{path}: no FIGURE {name}")
    if folded is None:
        raise Missing(f"{path}: no BUSY folded line")
    if packets is None or packets[0] != packets[1]:
        raise Missing(f"{path}: the probe and the bench disagree on the packets, {packets}")
    for scope in ("all", "tile0"):
        if scope not in windows:
            raise Missing(f"{path}: no window for {scope}")
        wanted = {row[1] for row in ROWS} | set(DETAILS)
        if not folded:
            wanted -= FOLDED_ONLY
        for name in sorted(wanted):
            if name not in counts[scope]:
                raise Missing(f"{path}: no count {scope} {name}")
            if counts[scope][name] == 0 and name not in MAY_BE_ZERO:
                raise Missing(f"{path}: {scope} {name} reads zero")
    if abs(windows["all"]["per_tone"] - figures["cycles_per_tone"]) > 0.006:
        raise Missing(f"{path}: the probe's window gives {windows['all']['per_tone']} cycles per tone, "
                      f"the bench {figures['cycles_per_tone']}")
    if counts["tile0"]["retired"] != windows["tile0"]["tones"]:
        raise Missing(f"{path}: tile 0 retired {counts['tile0']['retired']} tones in its window of "
                      f"{windows['tile0']['tones']}")
    return {"figures": figures, "windows": windows, "counts": counts, "folded": folded}


def rate(run, scope, name, share):
    if name not in run["counts"][scope]:
        return "n/a", "n/a"
    count = run["counts"][scope][name]
    window = run["windows"][scope]
    tiles = 8 if scope == "all" else 1
    per_tone = f"{count / window['tones']:.2f}"
    busy = f"{100.0 * count / (tiles * window['cycles']):.1f}" if share else "-"
    return per_tone, busy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-log", required=True)
    parser.add_argument("--work-log", required=True)
    parser.add_argument("--base", default="base")
    arguments = parser.parse_args()

    try:
        runs = [("base " + arguments.base, read_log(arguments.base_log)),
                ("work tree", read_log(arguments.work_log))]
    except (Missing, OSError) as error:
        print(f"busy_table: {error}")
        return 1

    # figures of each run
    for label, run in runs:
        figures = run["figures"]
        for scope in ("all", "tile0"):
            window = run["windows"][scope]
            print(f"busy: {label}, {scope}: {window['tones']} tones in {window['cycles']} cycles, "
                  f"{window['per_tone']:.2f} cycles per tone")
        print(f"busy: {label}: FIGURE cycles_per_tone {figures['cycles_per_tone']:.2f}, "
              f"tile_cycles_per_tone {figures['tile_cycles_per_tone']:.2f}")

    # one table for each scope
    for scope, title in (("all", "all tiles, bench window"), ("tile0", "tile 0, its own window")):
        print()
        print(f"{title:40s}" + "".join(f"{label:>26s}" for label, _ in runs))
        print(f"{'unit':40s}" + f"{'per tone':>16s}{'busy %':>10s}" * len(runs))
        for label, name, share in ROWS + [(name, name, True) for name in DETAILS]:
            line = f"{label:40s}"
            for _, run in runs:
                per_tone, busy = rate(run, scope, name, share)
                line += f"{per_tone:>16s}{busy:>10s}"
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
