#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# TARGETS
SLVT_MAX_PCT = 32.0
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_MAX_UM = 10.0
CHAIN_BALANCE_PCT = 5.0
HOP_MAX_UM = 25.0
ACCEPT_LATENCY_MAX = 6
SLICES = 8
CORNERS = ["SS", "FF"]


class Figures:
    def __init__(self, path):
        self.path = path
        self.rows = []
        if not path.is_file():
            self.errors = [("figures", f"{path} is missing")]
            return
        self.rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]
        self.errors = [(row[1], row[2]) for row in self.rows if row[0] == "error"]

    def kind(self, kind):
        return [row[1:] for row in self.rows if row[0] == kind]

    def figure(self, name):
        for row in self.kind("figure"):
            if row[0] == name:
                return row[1]
        raise LookupError(f"no figure {name} in {self.path}")


class Table:
    def __init__(self):
        self.targets = []
        self.sections = []
        self.misses = 0
        self.unread = 0

    def target(self, name, figure, goal, status):
        if status == "MISS":
            self.misses += 1
        if status == "unread":
            self.unread += 1
        self.targets.append((name, figure, goal, status))

    def judged(self, name, goal, measure):
        try:
            figure, met = measure()
        except (LookupError, ValueError, KeyError, ZeroDivisionError) as problem:
            self.target(name, str(problem), goal, "unread")
            return
        self.target(name, figure, goal, met if isinstance(met, str) else ("met" if met else "MISS"))

    def section(self, title, header, rows, notes=()):
        self.sections.append((title, header, rows, list(notes)))

    def text(self, title):
        lines = [title, ""]
        lines += columns(("target", "figure", "goal", "status"), self.targets)
        for heading, header, rows, notes in self.sections:
            lines += ["", heading, ""]
            lines += columns(header, rows)
            lines += [""] + notes if notes else []
        return "\n".join(lines) + "\n"


def columns(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = ["-" * width for width in widths]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header, rule, *rows]]


# SHARED TARGETS
def slvt(cells, slvt_cells):
    share = 100.0 * slvt_cells / cells
    return f"{share:.1f}% ({slvt_cells} of {cells})", share <= SLVT_MAX_PCT


def utilization(figures, partition):
    cell_area = float(figures.figure("cell_area_um2"))
    free = float(figures.figure("free_core_area_um2"))
    share = 100.0 * cell_area / free
    figure = f"{share:.1f}% ({cell_area:.0f} of {free:.0f} um2)"
    if not partition:
        return figure, "reported"
    if abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT:
        return figure, True
    # The outline cannot shrink below the macro bound, which the figure says,
    # but the target is still missed.
    width, height = (float(value) for value in figures.figure("outline_um").split())
    bound_width, bound_height = (float(value) for value in figures.figure("macro_bound_um").split())
    at_bound = width <= bound_width + 0.5 and height <= bound_height + 0.5
    if share < UTILIZATION_PCT and at_bound:
        return figure + f", {UTILIZATION_PCT / 100 * free - cell_area:.0f} um2 of cells short at the macro bound", False
    return figure, False


def chain_lengths(figures, slice_lengths):
    lengths = {}
    for index, flops, _, _, _, slices in figures.kind("chain"):
        lengths[int(index)] = int(flops)
        for name in slices.split():
            slice_chain = int(name.rsplit("chain", 1)[1])
            if slice_chain not in slice_lengths:
                raise LookupError(f"slice chain {slice_chain} has no length in the slice's figures")
            lengths[int(index)] += slice_lengths[slice_chain]
    listed = int(figures.figure("chain_lists"))
    if not lengths or len(lengths) != listed:
        raise LookupError(f"{len(lengths)} of {listed} listed scan chains were read")
    return lengths


def balance(lengths):
    longest = max(lengths.values())
    shortest = min(lengths.values())
    spread = 100.0 * (longest - shortest) / longest
    return f"{len(lengths)} chains of {shortest} to {longest} flops ({spread:.2f}% below the longest)", \
        spread <= CHAIN_BALANCE_PCT


def chain_rows(figures, lengths):
    ports = {(row[0], row[1]): row for row in figures.kind("scan_port")}
    rows = []
    for index, flops, hop, start, end, slices in figures.kind("chain"):
        scan_in = ports.get((index, "in"), ["", "", "", "?"])[3]
        scan_out = ports.get((index, "out"), ["", "", "", "?"])[3]
        between = f"{start} to {end}".replace("\\", "")
        rows.append((index, lengths[int(index)], slices or "-", f"{float(hop):.1f}", between,
                     f"{float(scan_in):.1f} / {float(scan_out):.1f}"))
    return rows


CHAIN_HEADER = ("chain", "flops", "slice chains", "longest hop um", "between", "port wires in / out um")


def clock_rows(figures, kind, label):
    return [(clock, corner, label, count, low, mean, high, f"{float(high) - float(low):.1f}")
            for clock, corner, count, low, mean, high, _, _ in figures.kind(kind)]


CLOCK_HEADER = ("clock", "corner", "sinks", "count", "min ps", "mean ps", "max ps", "skew ps")


def clock_notes(figures):
    notes = ["Insertion delay is the arrival at a clock pin at its active edge, midway between early and",
             "late arrival (5% derates), from the routed parasitics in the functional mode. Skew is the",
             "spread between the earliest and latest register. Lockup latches and clock gates are not",
             "counted as registers."]
    for clock, corner, count in figures.kind("clock_elsewhere"):
        if int(count):
            notes.append(f"{count} registers that {clock} can reach take another clock at {corner} through the "
                         "test clock")
            notes.append("muxes in this mode, and are counted under that clock.")
    return notes


# PARTITION
def partition_table(figures):
    table = Table()
    table.judged("SLVT share of cells", f"at most {SLVT_MAX_PCT:.0f}%",
                 lambda: slvt(int(figures.figure("cells")), int(figures.figure("slvt_cells"))))
    table.judged("utilization", f"{UTILIZATION_PCT:.0f}%", lambda: utilization(figures, True))
    try:
        lengths = chain_lengths(figures, {})
    except LookupError as problem:
        table.target("scan chain balance", str(problem), f"within {CHAIN_BALANCE_PCT:.0f}%", "unread")
        table.target("longest scan hop", str(problem), f"at most {HOP_MAX_UM:.0f} um", "unread")
    else:
        table.judged("scan chain balance", f"within {CHAIN_BALANCE_PCT:.0f}%", lambda: balance(lengths))
        chains = figures.kind("chain")
        worst = max(chains, key=lambda row: float(row[2]))
        table.target("longest scan hop", f"{float(worst[2]):.1f} um (chain {worst[0]})",
                     f"at most {HOP_MAX_UM:.0f} um", "met" if float(worst[2]) <= HOP_MAX_UM else "MISS")
        table.section("Scan chains", CHAIN_HEADER, chain_rows(figures, lengths),
                      ["Hops run between the centres of consecutive scan elements as placed in this database.",
                       "Port wires, from scan_in to the first element and from the last to scan_out, are",
                       "shown apart and have no target."])
    clocks = clock_rows(figures, "clock", "registers") + clock_rows(figures, "macro_clock", "SRAM clock pins")
    if not any(row[2] == "registers" for row in clocks):
        table.target("clock trees", "no clock was read", "reported", "unread")
    table.section("Clock trees", CLOCK_HEADER, clocks,
                  clock_notes(figures) + ["The SRAM clock pins lead their registers on purpose, for the SRAMs' input",
                                          "hold, and are left out of the registers' skew."])
    return table


# TOP
def bench_latency(path):
    if not path.is_file():
        raise LookupError(f"{path} is missing")
    report = json.loads(path.read_text())
    status = report.get("checks", {}).get("bench", {}).get("status")
    if status != "pass":
        raise LookupError(f"the bench check in {path} is '{status}', so its figures are not taken")
    figures = report.get("figures", {})
    values = [figures[key] for key in ("bench_accept_latency_max", "bench_max_accept_latency_max") if key in figures]
    if not values:
        raise LookupError(f"no accept_latency_max figure in {path}")
    latency = max(values)
    return f"{latency:g} core cycles, longest over the bench runs ({path})", latency <= ACCEPT_LATENCY_MAX


def slice_clock_rows(figures, slice_figures):
    registers = {(row[0], row[1]): row for row in figures.kind("clock")}
    spreads = {(clock, corner): float(high) - float(low)
               for clock, corner, _, low, _, high, _, _ in slice_figures.kind("clock")}
    by_corner = {}
    for pin, clock, corner, arrival, slew, inside in figures.kind("slice_clock"):
        by_corner.setdefault((clock, corner), []).append((pin, float(arrival), float(slew), float(inside)))
    pins = []
    flat = []
    order = sorted(by_corner, key=lambda key: (key[0], CORNERS.index(key[1])))
    for clock, corner in order:
        entries = by_corner[(clock, corner)]
        for pin, arrival, slew, inside in entries:
            pins.append((pin, corner, f"{arrival:.1f}", f"{slew:.1f}", f"{inside:.1f}", f"{arrival + inside:.1f}"))
        if (clock, corner) not in registers:
            raise LookupError(f"no registers of {clock} at {corner} at the top")
        if (clock, corner) not in spreads:
            raise LookupError(f"no register spread of {clock} at {corner} in the slice's figures")
        _, _, count, low, mean, high, _, _ = registers[(clock, corner)]
        latest = [arrival + inside for _, arrival, _, inside in entries]
        earliest = [value - spreads[(clock, corner)] for value in latest]
        span_low = min(float(low), *earliest)
        span_high = max(float(high), *latest)
        flat.append((clock, corner, f"top and {len(entries)} slices", f"{span_low:.1f}", f"{span_high:.1f}",
                     f"{span_high - span_low:.1f}", f"{max(latest) - float(mean):+.1f}"))
    return pins, flat


def top_table(figures, slice_figures, bench_report):
    table = Table()
    table.judged("SLVT share of the top's cells", f"at most {SLVT_MAX_PCT:.0f}%",
                 lambda: slvt(int(figures.figure("cells")), int(figures.figure("slvt_cells"))))
    table.judged(f"SLVT share, top and {SLICES} slices", f"at most {SLVT_MAX_PCT:.0f}%",
                 lambda: slvt(int(figures.figure("cells")) + SLICES * int(slice_figures.figure("cells")),
                              int(figures.figure("slvt_cells")) + SLICES * int(slice_figures.figure("slvt_cells"))))
    table.judged("utilization of the top", "none (the partition's)", lambda: utilization(figures, False))

    channels = figures.kind("channel")
    if channels:
        widest = max(channels, key=lambda row: float(row[3]))
        table.target("plain channels between slices",
                     f"{len(channels)} channels, widest {float(widest[3]):.3f} um ({widest[1]} to {widest[2]})",
                     f"at most {CHANNEL_MAX_UM:.0f} um", "met" if float(widest[3]) <= CHANNEL_MAX_UM else "MISS")
        table.section("Channels", ("row", "west slice", "east slice", "width um", "cells in it"),
                      [tuple(row) for row in channels])
    else:
        table.target("plain channels between slices", "no channel was read", f"at most {CHANNEL_MAX_UM:.0f} um",
                     "unread")

    try:
        slice_lengths = {int(row[0]): int(row[1]) for row in slice_figures.kind("chain")}
        lengths = chain_lengths(figures, slice_lengths)
    except LookupError as problem:
        table.target("scan chain balance", str(problem), f"within {CHAIN_BALANCE_PCT:.0f}%", "unread")
    else:
        table.judged("scan chain balance", f"within {CHAIN_BALANCE_PCT:.0f}%", lambda: balance(lengths))
        worst = max(figures.kind("chain"), key=lambda row: float(row[2]))
        table.target("longest scan hop between top elements", f"{float(worst[2]):.1f} um (chain {worst[0]})",
                     "none (the partition's)", "reported")
        table.section("Scan chains", CHAIN_HEADER, chain_rows(figures, lengths),
                      ["Flops count the top's own and those of both slice chains, from the slice's figures.",
                       "Hops run between the centres of consecutive top elements, and to and from a",
                       "slice's scan pins. The top's chains cross the spine between the caps and the",
                       "columns, and the 25 um target holds inside the partition only."])

    table.judged("accept latency", f"at most {ACCEPT_LATENCY_MAX} core cycles", lambda: bench_latency(bench_report))

    clocks = clock_rows(figures, "clock", "top registers")
    if not clocks:
        table.target("clock trees", "no clock was read", "reported", "unread")
    try:
        pins, flat = slice_clock_rows(figures, slice_figures)
    except LookupError as problem:
        table.target("clock trees through the slices", str(problem), "reported", "unread")
        pins, flat = [], []
    else:
        if not pins:
            table.target("clock trees through the slices", "no slice clock pin was read", "reported", "unread")
    table.section("Clock trees", CLOCK_HEADER, clocks, clock_notes(figures))
    table.section("Slice clock pins", ("pin", "corner", "arrival ps", "slew ps", "view insertion ps",
                                       "slice registers ps"), pins,
                  ["A slice's registers are taken to come after its clock pin by the insertion delay that",
                   "its timing view states at the pin's slew (max_clock_tree_path, rising)."])
    table.section("Core clock over both levels", ("clock", "corner", "registers", "earliest ps", "latest ps",
                                                  "skew ps", "latest slice after top mean ps"), flat,
                  ["Each slice's earliest register is its latest less the register skew of the slice's",
                   "own figures at that corner."])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--figures", type=Path, required=True)
    parser.add_argument("--slice-figures", type=Path)
    parser.add_argument("--bench-report", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # A top is judged with the figures of its slice and the bench's report.
    figures = Figures(arguments.figures)
    level = "top" if arguments.slice_figures else "partition"
    if level == "top":
        if not arguments.bench_report:
            parser.error("the top needs --bench-report")
        slice_figures = Figures(arguments.slice_figures)
        table = top_table(figures, slice_figures, arguments.bench_report)
        errors = figures.errors + [(f"slice {step}", message) for step, message in slice_figures.errors]
    else:
        table = partition_table(figures)
        errors = figures.errors
    for step, message in errors:
        table.target(f"({step})", message, "", "unread")
    try:
        measured = figures.figure("level")
    except LookupError:
        measured = level
    if measured != level:
        table.target("(level)", f"the database is a {measured}, judged as a {level}", "", "unread")

    title = f"{arguments.design} ({level}), routed database {arguments.database}"
    text = table.text(title)
    if table.misses or table.unread:
        text += f"\nLAYOUT TARGETS FAIL: {table.misses} missed, {table.unread} unread\n"
    else:
        text += "\nLAYOUT TARGETS PASS\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    sys.stdout.write(text)
    return 1 if table.misses or table.unread else 0


if __name__ == "__main__":
    sys.exit(main())
