#!/usr/bin/env python3
"""Planted faults: draw them into a committed table, and check that CI catches each.

Each row names a file, the text of the line that the fault goes on (so the fault
follows the line when it moves), an operator from the fixed list below and the
make target that must fail once the fault is in. Rows are only ever added.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/mutants.csv"
FIELDS = ["id", "file", "line", "operator", "check", "status", "note"]

# operator: (pattern that must occur on the line, replacement of its first occurrence)
OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "plus_to_minus": (r"(?<=\w|\)|\]) \+ (?=\w|\(|\{)", " - "),
    "minus_to_plus": (r"(?<=\w|\)|\]) - (?=\w|\(|\{)", " + "),
    "invert_if": (r"\bif \((.*)\)", None),
    "constant_plus_one": (r"(?<![\w'])(\d+)'d(\d+)|(?<![\w'.])(\d+)(?![\w'.])", None),
    "stuck_zero": (r"^(\s*[\w\[\]:]+\s*<=\s*)([^;]+);", None),
    "lpf_frequency_half": (r"FREQUENCY (PORT|NET) \"[^\"]+\" ([\d.]+) MHZ", None),
    "lpf_io_type": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
}

RTL_OPERATORS = ["eq_to_ne", "ne_to_eq", "and_to_or", "or_to_and", "plus_to_minus",
                 "minus_to_plus", "invert_if", "constant_plus_one", "stuck_zero"]
LPF_OPERATORS = ["lpf_frequency_half", "lpf_io_type"]


def apply_operator(operator, line):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "invert_if":
        return line[:match.start()] + f"if (!({match.group(1)}))" + line[match.end():]
    if operator == "constant_plus_one":
        if match.group(2) is not None:
            new = f"{match.group(1)}'d{int(match.group(2)) + 1}"
        else:
            new = str(int(match.group(3)) + 1)
        return line[:match.start()] + new + line[match.end():]
    if operator == "stuck_zero":
        return line[:match.start()] + match.group(1) + "0;" + line[match.end():]
    if operator == "lpf_frequency_half":
        value = float(match.group(2)) / 2
        return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]
    return line[:match.start()] + replacement + line[match.end():]


def already_zero(operator, line):
    # a line that already assigns zero gives an equivalent fault
    match = re.search(OPERATORS["stuck_zero"][0], line)
    return operator == "stuck_zero" and bool(match) and re.fullmatch(r"\s*(\d+'[bdh])?0+\s*|\s*\{\d+\{1'b0\}\}\s*", match.group(2)) is not None


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="", encoding="utf-8") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="", encoding="utf-8") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def candidate_lines(path, operators):
    lines = open(path, encoding="utf-8").read().splitlines()
    found = []
    for number, line in enumerate(lines):
        text = line.strip()
        if not text or text.startswith("//") or text.startswith("#"):
            continue
        if lines.count(line) != 1:
            continue
        for operator in operators:
            if apply_operator(operator, line) not in (None, line) and not already_zero(operator, line):
                found.append((number, line, operator))
    return found


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["line"]) for row in rows}
    operators = LPF_OPERATORS if args.file.endswith(".lpf") else RTL_OPERATORS
    pool = [c for c in candidate_lines(args.file, operators) if (args.file, c[1]) not in taken]
    if not pool:
        print(f"mutants: no line of {args.file} takes an operator")
        return 1
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    for _ in range(args.count):
        number, line, operator = pool.pop(rng.randrange(len(pool)))
        rows.append({"id": str(next_id), "file": args.file, "line": line, "operator": operator,
                     "check": args.check, "status": "active", "note": ""})
        print(f"mutants: drew {next_id}: {args.file}:{number + 1} {operator}")
        next_id += 1
        if not pool:
            break
    write_table(rows)
    return 0


def same_line(first, second):
    # spacing alone does not make a line another line
    return " ".join(first.split()) == " ".join(second.split())


def plant(row, root):
    path = os.path.join(root, row["file"])
    text = open(path, encoding="utf-8").read().split("\n")
    matches = [index for index, line in enumerate(text) if same_line(line, row["line"])]
    if len(matches) != 1:
        return f"line not found once in {row['file']}"
    index = matches[0]
    mutated = apply_operator(row["operator"], text[index])
    if mutated in (None, text[index]):
        return f"operator {row['operator']} does not apply"
    text[index] = mutated
    open(path, "w", encoding="utf-8").write("\n".join(text))
    return None


def copy_tree(root):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=root,
                           capture_output=True, text=True, check=True).stdout.split()
    work = tempfile.mkdtemp(prefix="mutant-", dir=os.environ.get("TMPDIR", "/tmp"))
    for name in files:
        if not os.path.isfile(os.path.join(root, name)):
            continue
        os.makedirs(os.path.join(work, os.path.dirname(name)), exist_ok=True)
        shutil.copy2(os.path.join(root, name), os.path.join(work, name))
    os.makedirs(os.path.join(work, "build"), exist_ok=True)
    return work


def run(args):
    rows = read_table()
    if not rows:
        print("mutants: the table is empty")
        return 1
    selected = [row for row in rows if not args.ids or row["id"] in args.ids]
    killed = survived = broken = 0
    for row in selected:
        if row["status"] == "equivalent":
            print(f"mutants: {row['id']} skipped, shown equivalent: {row['note']}")
            continue
        work = copy_tree(os.getcwd())
        try:
            problem = plant(row, work)
            if problem:
                print(f"mutants: {row['id']} BROKEN: {problem}")
                broken += 1
                continue
            result = subprocess.run(["make", "--no-print-directory", row["check"], "BUILD=build"],
                                    cwd=work, capture_output=True, text=True,
                                    timeout=args.timeout)
            if result.returncode != 0:
                print(f"mutants: {row['id']} killed by {row['check']} ({row['file']}, {row['operator']})")
                killed += 1
            else:
                print(f"mutants: {row['id']} SURVIVED {row['check']} ({row['file']}, {row['operator']})")
                survived += 1
        except subprocess.TimeoutExpired:
            print(f"mutants: {row['id']} BROKEN: {row['check']} timed out")
            broken += 1
        finally:
            shutil.rmtree(work, ignore_errors=True)
    print(f"mutants: {killed} passed, {survived + broken} failed")
    return 0 if survived == 0 and broken == 0 and killed >= 3 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("file")
    drawing.add_argument("check")
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, default=1)
    running = sub.add_parser("run")
    running.add_argument("ids", nargs="*")
    running.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
