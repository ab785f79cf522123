#!/usr/bin/env python3
"""Planted-fault checks"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutation" / "mutants.tsv"
EQUIVALENT = ROOT / "tests" / "mutation" / "equivalent.tsv"
COLUMNS = ("id", "file", "line", "operator", "before", "after", "check")

# Each target group names the files whose lines are drawn and the check that
# must fail on a fault there.
TARGETS = {
    "labeler": {
        "files": ["rtl/labeler/region_labeler.sv", "rtl/labeler/region_accumulator.sv"],
        "check": "labeler",
    },
    "constraints": {
        "files": ["fpga/tsd.lpf"],
        "check": "pins",
    },
    "color": {
        "files": sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "color").glob("*.sv")),
        "check": "top",
    },
    "memory": {
        "files": sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "memory").glob("*.sv")),
        "check": "top",
    },
    "host": {
        "files": sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "host").glob("*.sv")
                        if not path.name.endswith("_pkg.sv")),
        "check": "top",
    },
    # only the lines of the hue and saturation sums
    "color-sums": {
        "files": ["rtl/labeler/region_accumulator.sv", "rtl/labeler/region_labeler.sv",
                  "rtl/labeler/region_table.sv"],
        "lines": r"sum_s|sum_dh|hue_offset|saturation",
        "check": "labeler",
    },
    # only the word count of the record sink
    "sink-words": {
        "files": ["rtl/memory/record_sink.sv"],
        "lines": r"word_index|at_last_word|word_last",
        "check": "top",
    },
    # only the write word register of the record sink
    "sink-word": {
        "files": ["rtl/memory/record_sink.sv"],
        "lines": r"write_data|popped_word|held_word",
        "check": "top",
    },
    "hue-offset": {
        "files": ["rtl/color/class_split.sv"],
        "lines": r"hue_offset|hue_centre|saturation",
        "check": "top",
    },
}
# top-level scenarios that judge a fault in the color, memory or host RTL
TOP_SCENARIOS = ["basic", "replay", "replay_underrun"]
PARALLEL_RUNS = 4
BUILD_FAILURE = re.compile(r"verilator build failed|verilator failed with code")

# Fixed list of operators: name, pattern, replacement, kinds of file.
OPERATORS = [
    ("equality", r"(?<![=!<>])==(?!=)", "!=", "sv"),
    ("inequality", r"!=(?!=)", "==", "sv"),
    ("less-than", r"(?<![<=])<(?![<=])", "<=", "sv"),
    ("less-equal", r"\(([^()]*?)(?<!<)<=", r"(\1<", "sv"),
    ("plus", r"(?<![+])\+(?![+:])", "-", "sv"),
    ("logical-and", r"&&", "||", "sv"),
    ("logical-or", r"\|\|", "&&", "sv"),
    ("condition", r"(?<![<>=!])=\s*([A-Za-z_][\w\[\]]*)\s*\?", lambda m: f"= !{m.group(1)} ?", "sv"),
    ("io-voltage", r"LVCMOS18", "LVCMOS33", "lpf"),
    ("io-voltage-down", r"LVCMOS33", "LVCMOS18", "lpf"),
    ("clock-frequency", r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHz",
     lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHz", "lpf"),
]


def kind_of(path):
    return "lpf" if path.endswith(".lpf") else "sv"


def code_part(line, kind):
    if kind == "sv":
        return line.split("//", 1)[0]
    return line.split("#", 1)[0]


def candidates(path, kind):
    """Yield (line number, operator) pairs that change a line of code."""
    in_block_comment = False
    lines = (ROOT / path).read_text().splitlines()
    for number, line in enumerate(lines, start=1):
        text = code_part(line, kind)
        if kind == "sv":
            if in_block_comment:
                if "*/" in text:
                    in_block_comment = False
                continue
            if text.strip().startswith("/*"):
                in_block_comment = "*/" not in text
                continue
            stripped = text.strip()
            if not stripped or stripped.startswith(("`", "import", "module", "parameter", "localparam")):
                continue
            if re.match(r"(input|output|logic|typedef|function|end|begin)\b", stripped):
                continue
        for name, pattern, _, op_kind in OPERATORS:
            if op_kind == kind and re.search(pattern, text):
                yield number, name


def apply(line, kind, operator):
    for name, pattern, replacement, _ in OPERATORS:
        if name == operator:
            text = code_part(line, kind)
            changed = re.sub(pattern, replacement, text, count=1)
            return changed + line[len(text):]
    raise ValueError(f"unknown operator {operator}")


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE, escapechar="\\"))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n",
                                quoting=csv.QUOTE_NONE, escapechar="\\")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    rng = random.Random(args.seed)
    next_id = max((int(row["id"]) for row in rows), default=0) + 1

    for group in args.groups:
        target = TARGETS[group]
        pool = []
        for path in target["files"]:
            kind = kind_of(path)
            lines = (ROOT / path).read_text().splitlines()
            pool += [(path, number, name) for number, name in candidates(path, kind)
                     if (path, str(number)) not in taken
                     and re.search(target.get("lines", ""), lines[number - 1])]
        if not pool:
            print(f"draw: no candidate line left in {group}", file=sys.stderr)
            return 1
        path, number, name = rng.choice(pool)
        line = (ROOT / path).read_text().splitlines()[number - 1]
        after = apply(line, kind_of(path), name)
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": name,
                     "before": line.strip(), "after": after.strip(), "check": target["check"]})
        print(f"draw: mutant {next_id}: {path}:{number} {name}")
        taken.add((path, str(number)))
        next_id += 1

    write_table(rows)
    return 0


def make_copy(row, folder):
    if folder.exists():
        shutil.rmtree(folder)
    for part in ("rtl", "fpga", "scripts", "tests", "model", "doc"):
        shutil.copytree(ROOT / part, folder / part, ignore=shutil.ignore_patterns("__pycache__"))
    path = folder / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["before"]:
        # Follow a line that edits above it have moved, as long as it is unique.
        matches = [index + 1 for index, line in enumerate(lines) if line.strip() == row["before"]]
        if len(matches) != 1:
            return "line gone" if not matches else f"line now occurs {len(matches)} times"
        print(f"run: mutant {row['id']}: line {number} has moved to {matches[0]}")
        number = matches[0]
    mutated = apply(lines[number - 1].rstrip("\n"), kind_of(row["file"]), row["operator"])
    if mutated.strip() != row["after"]:
        return "operator no longer gives the recorded line"
    lines[number - 1] = mutated + "\n"
    path.write_text("".join(lines))
    return None


def run_check(row, folder, python):
    env_python = python or sys.executable
    if row["check"] == "labeler":
        command = [env_python, "-m", "pytest", "-x", "-q", str(ROOT / "tests" / "labeler")]
        env = {"LABELER_RTL_DIR": str(folder / "rtl" / "labeler"),
               "LABELER_BUILD_DIR": str(ROOT / "build" / "mutants" / f"labeler-{row['id']}")}
    elif row["check"] == "top":
        command = [env_python, str(ROOT / "tests" / "top" / "test_top.py"), *TOP_SCENARIOS]
        env = {"TOP_RTL_DIR": str(folder / "rtl"),
               "TOP_BUILD_DIR": str(ROOT / "build" / "mutants" / f"top-{row['id']}")}
    elif row["check"] == "pins":
        command = [env_python, str(folder / "scripts" / "check_pins.py"),
                   "--lpf", str(folder / "fpga" / "tsd.lpf"), "--top", str(folder / "fpga" / "fpga_top.sv"),
                   "--database", "/usr/local/share/trellis/database", "--doc", str(folder / "doc" / "pinout.rst")]
        env = {}
    else:
        raise ValueError(f"unknown check {row['check']}")
    full_env = dict(os.environ, **env)
    result = subprocess.run(command, cwd=ROOT, env=full_env, capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip().splitlines()
    # A copy that does not build has caught nothing.
    if any(BUILD_FAILURE.search(line) for line in output):
        return None, output[-3:]
    return result.returncode, output[-3:]


def read_equivalent():
    if not EQUIVALENT.exists():
        return {}
    with EQUIVALENT.open() as handle:
        return {row["id"]: row["reason"] for row in csv.DictReader(handle, delimiter="\t")}


def run(args):
    rows = read_table()
    if not rows:
        print("run: the mutant table is empty", file=sys.stderr)
        return 1

    # Faults shown to be equivalent stay in the table and are not run.
    equivalent = read_equivalent()
    unknown = set(equivalent) - {row["id"] for row in rows}
    if unknown:
        print(f"run: equivalent list names unknown mutants {sorted(unknown)}", file=sys.stderr)
        return 1
    live = [row for row in rows if row["id"] not in equivalent]
    for row in rows:
        if row["id"] in equivalent:
            print(f"run: mutant {row['id']} {row['file']}:{row['line']} is equivalent, kept and not run")
    if len(live) < 3 or not {"pins"} & {row["check"] for row in live}:
        print("run: fewer than three live mutants, or none in the constraints", file=sys.stderr)
        return 1

    # Copy the trees one by one, then run the checks side by side.
    rows = live
    checks = []
    survivors = 0
    for row in rows:
        folder = ROOT / "build" / "mutants" / f"tree-{row['id']}"
        problem = make_copy(row, folder)
        if problem:
            print(f"run: mutant {row['id']} {row['file']}:{row['line']}: {problem}")
            survivors += 1
        else:
            checks.append((row, folder))

    def check_one(item):
        row, folder = item
        started = time.time()
        print(f"run: mutant {row['id']} {row['file']}:{row['line']} {row['operator']}: checking with "
              f"{row['check']}", flush=True)
        code, tail = run_check(row, folder, args.python)
        return row, code, tail, time.time() - started

    with ThreadPoolExecutor(max_workers=PARALLEL_RUNS) as pool:
        for row, code, tail, seconds in pool.map(check_one, checks):
            verdict = "DOES NOT BUILD" if code is None else "caught" if code != 0 else "SURVIVED"
            print(f"run: mutant {row['id']} {row['file']}:{row['line']} {row['operator']}: {verdict} "
                  f"by {row['check']} in {seconds:.0f} s")
            for line in tail:
                print(f"run:   {line}")
            if code is None or code == 0:
                survivors += 1
    print(f"{len(rows) - survivors} passed, {survivors} failed")
    return 1 if survivors else 0


def main(argv=None):
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("draw", help="add one mutant per target group to the table")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("groups", nargs="+", choices=sorted(TARGETS),
                         help="target groups, repeated for more than one mutant")
    command = commands.add_parser("run", help="check that every mutant in the table is caught")
    command.add_argument("--python")
    args = parser.parse_args(argv)
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
