#!/usr/bin/env python3
# ==========================================================================
# latency_compare.py: latency lines of two sets of testbench runs, compared
# ==========================================================================
# Two commands:
#
#   latency_compare.py runs DESIGN_JSON
#       prints the bench runs of a design description, one a line: a run
#       name made of its test names, a tab, then its plusargs.
#
#   latency_compare.py compare --runs RUNS_TSV --period-ns P REF_DIR NEW_DIR
#       reads RUN.log and RUN.status (the run's exit status) of every run
#       in each folder and compares the two sets run by run. The folder
#       names name the sets in the report.
#
# Each log must hold: the bench's start line at the period asked for, its
# pass line and no failure line, at least one lane latency line and one
# FIGURE lane_latency_cycles line, the monitor's first DAC output cycle as
# a number, at least one of its release lines and its end line. The lines
# compared, in their order, are the bench's latency lines (LATENCY lane ...,
# LATENCY lane ... after core reset ..., FIGURE lane_latency_cycles), the
# cycle of line 0 of each output section (SECTION ... line 0 in cycle N)
# and the monitor's DAC lines (first output cycle and the first output
# after each release of the core reset). A line that speaks of latency or
# begins as one of these but is not of their form is unparsed, and fails
# its run.
#
# Exit status: 0 when every run of both sets is complete and the same, 1
# when any run fails, is missing or incomplete, holds an unparsed line, or
# differs; 2 on a usage error.

import argparse
import json
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"

# kind, pattern; each kind's fields are compared as printed
PATTERNS = [
    ("lane_latency", re.compile(r"^LATENCY lane (\d+): (" + NUMBER + r") cycles measured, (" + NUMBER
                                + r") at the extreme of its wander, bound (" + NUMBER + r")$")),
    ("lane_latency_after_reset", re.compile(r"^LATENCY lane (\d+) after core reset (\d+): mean (" + NUMBER
                                            + r") cycles, (same as|differs from) before$")),
    ("lane_latency_cycles", re.compile(r"^FIGURE lane_latency_cycles (" + NUMBER + r")$")),
    ("section_line0_cycle", re.compile(r"^SECTION case (\S+) section (\d+): (\d+) lines bit-exact, "
                                       r"line 0 in cycle (-?\d+)$")),
    ("dac_first_valid_cycle", re.compile(r"^DAC first_valid_cycle (\d+)$")),
    ("dac_release", re.compile(r"^DAC release (\d+) cycle (\d+) first_valid_cycle (\d+) after_release (-?\d+)$")),
]
MONITOR_END = re.compile(r"^DAC monitor end: (\d+) core cycles, (\d+) releases$")
START = re.compile(r"^TEST (\S+), core period (\d+) ps, cases from (\S+)$")
SECOND = re.compile(r"^TEST (\S+), after (\d+) core cycles$")
# lines that claim to be one of the compared lines
CLAIMS = re.compile(r"latency|^LATENCY|^SECTION|^DAC\b", re.IGNORECASE)

# fields shown for each kind in the report
LABELS = {
    "lane_latency": ("lane", "measured", "extreme", "bound"),
    "lane_latency_after_reset": ("lane", "reset", "mean", "against before"),
    "lane_latency_cycles": ("value",),
    "section_line0_cycle": ("case", "section", "lines", "line 0 cycle"),
    "dac_first_valid_cycle": ("cycle",),
    "dac_release": ("release", "release cycle", "first valid cycle", "after release"),
}


def fail_usage(message):
    print("latency_compare: " + message, file=sys.stderr)
    sys.exit(2)


def run_name(plusargs):
    words = plusargs.split()
    names = []
    for word in words:
        match = re.fullmatch(r"\+(\w+)=([\w.]+)", word)
        if not match:
            fail_usage("plusarg %r is not of the form +key=value" % word)
        if match.group(1) in ("test", "then"):
            names.append(match.group(2))
    if not names or not words[0].startswith("+test="):
        fail_usage("run %r does not begin with +test=" % plusargs)
    return "-".join(names)


def command_runs(args):
    with open(args.design) as handle:
        design = json.load(handle)
    plusargs = design.get("bench", {}).get("plusargs")
    if not plusargs:
        fail_usage("%s names no bench runs" % args.design)
    seen = set()
    for entry in plusargs:
        name = run_name(entry)
        if name in seen:
            fail_usage("two runs named %s" % name)
        seen.add(name)
        print("%s\t%s" % (name, " ".join(entry.split())))
    return 0


def read_runs(path):
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                fail_usage("%s line %d: not a run name and its plusargs" % (path, number))
            runs.append((fields[0], fields[1]))
    if not runs:
        fail_usage("%s lists no runs" % path)
    return runs


class RunLog:
    """What one run left: its problems, and its compared lines in order."""

    def __init__(self, folder, name, plusargs, period_ps):
        self.problems = []
        self.records = []
        self.end = None
        log_path = os.path.join(folder, name + ".log")
        status_path = os.path.join(folder, name + ".status")
        if not os.path.isfile(status_path):
            self.problems.append("no exit status (%s)" % status_path)
        else:
            with open(status_path) as handle:
                text = handle.read().strip()
            if not re.fullmatch(r"\d+", text):
                self.problems.append("exit status %r unreadable" % text)
            elif int(text) != 0:
                note = " (time-out)" if int(text) == 124 else ""
                self.problems.append("exit status %s%s" % (text, note))
        if not os.path.isfile(log_path):
            self.problems.append("no log (%s)" % log_path)
            return
        with open(log_path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        self.parse(lines, plusargs, period_ps)

    def parse(self, lines, plusargs, period_ps):
        tests = re.findall(r"\+(?:test|then)=([\w.]+)", plusargs)
        starts = [START.match(line) for line in lines if START.match(line)]
        seconds = [SECOND.match(line) for line in lines if SECOND.match(line)]
        if len(starts) != 1:
            self.problems.append("%d start lines of the bench, expected 1" % len(starts))
        else:
            if starts[0].group(1) != tests[0]:
                self.problems.append("bench ran test %s, expected %s" % (starts[0].group(1), tests[0]))
            if int(starts[0].group(2)) != period_ps:
                self.problems.append("core period %s ps, expected %d" % (starts[0].group(2), period_ps))
        if [m.group(1) for m in seconds] != tests[1:]:
            self.problems.append("second tests %s, expected %s" % ([m.group(1) for m in seconds], tests[1:]))
        passes = sum(1 for line in lines if line == "BENCH PASS")
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if failures:
            self.problems.append(failures[0])
        if passes != 1:
            self.problems.append("%d BENCH PASS lines, expected 1" % passes)

        for line in lines:
            if line.startswith("BENCH FAIL"):
                continue
            for kind, pattern in PATTERNS:
                match = pattern.match(line)
                if match:
                    self.records.append((kind, match.groups()))
                    break
            else:
                match = MONITOR_END.match(line)
                if match:
                    if self.end is not None:
                        self.problems.append("two monitor end lines")
                    self.end = match.groups()
                elif CLAIMS.search(line):
                    self.problems.append("unparsed line: %s" % line)

        counts = {kind: 0 for kind, _ in PATTERNS}
        for kind, _ in self.records:
            counts[kind] += 1
        for kind, least, most in (("lane_latency", 1, None), ("lane_latency_cycles", 1, None),
                                  ("dac_first_valid_cycle", 1, 1), ("dac_release", 1, None)):
            if counts[kind] < least or (most is not None and counts[kind] > most):
                self.problems.append("%d %s lines" % (counts[kind], kind))
        if self.end is None:
            self.problems.append("no monitor end line (monitor not bound or run cut short)")

    def values(self, kind):
        return [fields for record_kind, fields in self.records if record_kind == kind]


def show(fields):
    return " ".join(fields)


def compare_runs(set_names, logs, name, shown=3):
    """Lines that differ between the two logs of a run, the first few of
    each kind, and the count of those differing."""
    differences = []
    count = 0
    first, second = logs
    for kind, _ in PATTERNS:
        old = first.values(kind)
        new = second.values(kind)
        differing = 0
        for index in range(max(len(old), len(new))):
            a = old[index] if index < len(old) else None
            b = new[index] if index < len(new) else None
            if a == b:
                continue
            differing += 1
            if differing <= shown:
                differences.append("DIFFERS %s %s #%d (%s): %s %s; %s %s" % (
                    name, kind, index + 1, ", ".join(LABELS[kind]),
                    set_names[0], show(a) if a else "missing",
                    set_names[1], show(b) if b else "missing"))
        if differing > shown:
            differences.append("DIFFERS %s %s: %d more lines differ" % (name, kind, differing - shown))
        count += differing
    return differences, count


def command_compare(args):
    period_ps = int(round(args.period_ns * 1000.0))
    runs = read_runs(args.runs)
    folders = [args.reference, args.candidate]
    set_names = [os.path.basename(os.path.normpath(folder)) for folder in folders]
    if set_names[0] == set_names[1]:
        set_names = ["reference", "candidate"]
    for folder in folders:
        if not os.path.isdir(folder):
            print("LATENCY CHECK FAIL: no folder %s" % folder)
            return 1

    print("Latency of %s against %s at %d ps, %d runs" % (set_names[1], set_names[0], period_ps, len(runs)))
    print("Cycles are core clock rising edges from the first (cycle 0) after time zero.")
    print()
    print("%-23s %-33s %-15s %s" % ("run", "lane_latency_cycles", "first DAC cycle", "verdict"))
    print("%-23s %-33s %-15s" % ("", " | ".join(set_names), " | ".join(set_names)))
    broken = 0
    differing = 0
    details = []
    for name, plusargs in runs:
        logs = [RunLog(folder, name, plusargs, period_ps) for folder in folders]
        figures = []
        firsts = []
        for log in logs:
            values = [fields[0] for fields in log.values("lane_latency_cycles")]
            figures.append(",".join(values) if values else "missing")
            values = log.values("dac_first_valid_cycle")
            firsts.append(values[0][0] if len(values) == 1 else "missing")
        problems = []
        for set_name, log in zip(set_names, logs):
            problems += ["FAILED %s %s: %s" % (name, set_name, problem) for problem in log.problems]
        if problems:
            broken += 1
            verdict = "FAILED"
            details += problems
        else:
            differences, count = compare_runs(set_names, logs, name)
            if differences:
                differing += 1
                verdict = "DIFFERS (%d of %d lines)" % (count, len(logs[0].records))
                details += differences
            else:
                verdict = "SAME (%d lines)" % len(logs[0].records)
        print("%-23s %-33s %-15s %s" % (name, " | ".join(figures), " | ".join(firsts), verdict))

    print()
    for line in details:
        print(line)
    if details:
        print()
    if broken or differing:
        print("LATENCY CHECK FAIL: %d of %d runs differ, %d failed, missing or incomplete"
              % (differing, len(runs), broken))
        return 1
    print("LATENCY CHECK PASS: %d runs, every latency line, section line 0 cycle and first DAC "
          "output cycle of %s equal to %s's" % (len(runs), set_names[1], set_names[0]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the latency lines of two sets of bench runs.")
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs", help="list the bench runs of a design description")
    runs.add_argument("design")
    compare = commands.add_parser("compare", help="compare two folders of run logs")
    compare.add_argument("--runs", required=True, help="run list written by the runs command")
    compare.add_argument("--period-ns", type=float, required=True, help="core period the runs were asked for")
    compare.add_argument("reference")
    compare.add_argument("candidate")
    args = parser.parse_args()
    if args.command == "runs":
        return command_runs(args)
    return command_compare(args)


if __name__ == "__main__":
    sys.exit(main())
