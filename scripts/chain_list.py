#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SLICE_CHAINS = 4
TOP_CHAINS = 16
SLICES = 8
HEADER = ["chain", "position", "instance", "x_um", "y_um", "hop_um"]

# Units that the test clock muxes of swq_ctrl hand to core_clk in scan mode.
# Every other register of the top, and every register of a slice, is on
# core_clk itself.
MUXED_UNITS = [
    ("u_ctrl.u_ring_stop.", "ring_clk"),
    ("u_ctrl.u_ring_rst_sync.", "ring_clk"),
    ("u_ctrl.u_tap.", "tap_tck"),
]

SLICE_ROW = re.compile(r"^(u_slice_(\d+))/chain(\d+)$")


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def clock_of(instance):
    for prefix, clock in MUXED_UNITS:
        if instance.startswith(prefix):
            return clock
    return "core_clk"


def is_latch(instance):
    return instance.startswith("scan_lockup_")


# REPORT
# One line per element: chain, position from scan_in, instance, centre and
# hop in um. A slice chain inside a top chain has "-" for its place.
def read_report(path, expected_chains):
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise ReportError(f"{path}: header is not '{' '.join(HEADER)}'")

    chains = {}
    seen = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: '{line}'")
        chain, position, instance, x, y, hop = fields
        if not chain.isdigit() or not position.isdigit() or not instance:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        chain = int(chain)
        position = int(position)
        instance = plain(instance)
        if SLICE_ROW.match(instance):
            if (x, y, hop) != ("-", "-", "-"):
                raise ReportError(f"{path}:{number}: slice chain {instance} with a place: '{line}'")
            place = None
        else:
            try:
                place = (float(x), float(y))
                float(hop)
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read the place in '{line}'") from None
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            raise ReportError(f"{path}:{number}: position {position} of chain {chain} follows {len(elements) - 1}")
        if instance in seen:
            raise ReportError(f"{path}:{number}: {instance} is also at line {seen[instance]}")
        seen[instance] = number
        elements.append((instance, place))

    if sorted(chains) != list(range(expected_chains)):
        found = ", ".join(str(chain) for chain in sorted(chains)) or "none"
        raise ReportError(f"{path}: {len(chains)} chains ({found}), expected {expected_chains} (0 to {expected_chains - 1})")
    return chains


# SLICE
# Each chain is registers alone and ends on the latch by which it leaves the
# slice.
def check_slice(chains):
    for chain, elements in chains.items():
        names = [instance for instance, _ in elements]
        if names[-1] != f"scan_lockup_{chain}":
            raise ReportError(f"slice chain {chain} ends on {names[-1]}, not on scan_lockup_{chain}")
        for name in names[:-1]:
            if is_latch(name) or SLICE_ROW.match(name):
                raise ReportError(f"slice chain {chain} holds {name} before its end")
        if len(names) < 2:
            raise ReportError(f"slice chain {chain} holds no register")


# TOP
# Each chain runs through two slice chains of different slices, and every
# slice chain is used once. A top latch stands exactly where the clock of
# the registers changes, and a chain enters a slice from a core register and
# ends on a register of its own.
def check_top(chains, slice_chains):
    used = {}
    for chain, elements in chains.items():
        slices = []
        for index, (name, _) in enumerate(elements):
            match = SLICE_ROW.match(name)
            if not match:
                continue
            slice_name, slice_number, slice_chain = match.group(1), int(match.group(2)), int(match.group(3))
            if slice_number >= SLICES or slice_chain not in slice_chains:
                raise ReportError(f"top chain {chain}: {name} names no slice chain")
            if name in used:
                raise ReportError(f"top chain {chain}: {name} is on top chain {used[name]} too")
            used[name] = chain
            slices.append(slice_name)
            before = elements[index - 1][0] if index > 0 else None
            if before is not None and not SLICE_ROW.match(before) and clock_of(before) != "core_clk":
                raise ReportError(f"top chain {chain}: {before} ({clock_of(before)}) leads into {name} without a latch")
        if len(slices) != 2 or slices[0] == slices[1]:
            raise ReportError(f"top chain {chain} runs through {len(slices)} slice chains ({', '.join(slices)}), not two of different slices")

        last = elements[-1][0]
        if is_latch(last) or SLICE_ROW.match(last):
            raise ReportError(f"top chain {chain} ends on {last}, not on a register of the top")

        previous = None
        for index, (name, _) in enumerate(elements):
            if SLICE_ROW.match(name):
                previous = None
                continue
            if is_latch(name):
                if name != f"scan_lockup_{chain}_{index}":
                    raise ReportError(f"top chain {chain}: latch {name} at position {index}")
                after = elements[index + 1][0]
                if previous is None or is_latch(after) or SLICE_ROW.match(after):
                    raise ReportError(f"top chain {chain}: latch {name} does not stand between two top registers")
                if clock_of(previous) == clock_of(after):
                    raise ReportError(f"top chain {chain}: latch {name} between two {clock_of(after)} registers")
                previous = None
                continue
            if previous is not None and clock_of(previous) != clock_of(name):
                raise ReportError(f"top chain {chain}: {previous} ({clock_of(previous)}) to {name} ({clock_of(name)}) without a latch")
            previous = name

    expected = {f"u_slice_{number}/chain{chain}" for number in range(SLICES) for chain in slice_chains}
    missing = sorted(expected - set(used))
    if missing:
        raise ReportError(f"{len(missing)} slice chains are on no top chain: {', '.join(missing[:4])}")


# LIST
# Flops are counted from scan_in. Each scan flop passes its bit on inverted
# (SI to QN), so flop i holds the bit that entered at scan_in inverted when
# i is odd.
def slice_flops(elements):
    return sum(1 for name, _ in elements if not is_latch(name))


def list_rows(level, chain, elements, slice_chains):
    rows = []
    flop = 0
    previous_clock = None
    for index, (name, _) in enumerate(elements):
        match = SLICE_ROW.match(name)
        if match:
            count = slice_flops(slice_chains[int(match.group(3))])
            note = (f"chain {match.group(3)} of {match.group(1)}: {count} flops as in the swq_slice list, "
                    f"numbered {flop} to {flop + count - 1} here, then its exit latch")
            rows.append([level, chain, index, f"{flop}-{flop + count - 1}", "-", name, "core_clk", note])
            flop += count
            previous_clock = None
            continue
        if is_latch(name):
            if level == "swq_slice":
                note = "lockup latch: the chain leaves the slice, so the bit is held to the falling edge for the next partition"
                clock = "core_clk"
            else:
                clock = previous_clock
                following = clock_of(elements[index + 1][0])
                note = (f"lockup latch: the chain goes from {previous_clock} to {following} registers, "
                        f"which in scan mode take core_clk on different branches of its tree")
            rows.append([level, chain, index, "-", "-", name, clock, note])
            continue
        clock = clock_of(name) if level == "swq_top" else "core_clk"
        rows.append([level, chain, index, str(flop), "inverted" if flop % 2 else "true", name, clock, ""])
        previous_clock = clock
        flop += 1
    return rows


def chain_summary(elements, slice_chains):
    latches = sum(1 for name, _ in elements if is_latch(name))
    exits = 0
    flops = 0
    passes = []
    for name, _ in elements:
        match = SLICE_ROW.match(name)
        if match:
            flops += slice_flops(slice_chains[int(match.group(3))])
            exits += 1
            passes.append(name)
        elif not is_latch(name):
            flops += 1
    return flops, exits, latches, passes


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_atomic(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_name(path.name + ".part")
    temporary.write_text(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="scan chain list and summary from the layout's chain reports")
    parser.add_argument("--slice", required=True, type=Path, help="scan_chains.tsv of swq_slice")
    parser.add_argument("--top", required=True, type=Path, help="scan_chains.tsv of swq_top")
    parser.add_argument("--run", required=True, help="the layout run that wrote the top's report")
    parser.add_argument("--slice-run", help="the layout run that wrote the slice's report, if another")
    parser.add_argument("--list", required=True, type=Path, help="chain list to write")
    parser.add_argument("--summary", required=True, type=Path, help="reStructuredText tables to write")
    args = parser.parse_args()

    try:
        slice_chains = read_report(args.slice, SLICE_CHAINS)
        check_slice(slice_chains)
        top_chains = read_report(args.top, TOP_CHAINS)
        check_top(top_chains, slice_chains)
    except ReportError as problem:
        print(f"CHAIN LIST FAIL: {problem}", file=sys.stderr)
        return 1

    slice_run = args.slice_run or args.run
    if slice_run == args.run:
        origin = f"the scan chain reports of layout run {args.run}"
    else:
        origin = f"the scan chain reports of layout runs {slice_run} (swq_slice) and {args.run} (swq_top)"
    generated = f"Generated by scripts/chain_list.py from {origin}; do not edit."

    # CHAIN LIST
    lines = [
        "# Scan chains of swq_top and swq_slice in shift order, from scan_in to scan_out.",
        f"# {generated}",
        "# flop: index from scan_in; a bit needs flop + 1 shifts to reach it. polarity: the flop holds the",
        "# bit that entered at scan_in (true) or its complement (inverted). Instances are named as in the",
        "# final netlists, without escapes; a swq_top row u_slice_N/chainC stands for that slice's chain.",
        "# clock: the register's own clock. In scan mode the test clock muxes give the ring_clk and tap_tck",
        "# registers core_clk, on branches of its tree other than the core registers'.",
        "\t".join(["level", "chain", "element", "flop", "polarity", "instance", "clock", "note"]),
    ]
    top_rows = []
    slice_rows = []
    for chain, elements in sorted(top_chains.items()):
        rows = list_rows("swq_top", chain, elements, slice_chains)
        lines.extend("\t".join(str(cell) for cell in row) for row in rows)
        flops, exits, latches, passes = chain_summary(elements, slice_chains)
        top_rows.append([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", f"{flops:,}", f"{exits} + {latches}",
                         ", ".join(passes)])
    for chain, elements in sorted(slice_chains.items()):
        rows = list_rows("swq_slice", chain, elements, slice_chains)
        lines.extend("\t".join(str(cell) for cell in row) for row in rows)
        flops, _, latches, _ = chain_summary(elements, slice_chains)
        slice_rows.append([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", f"{flops:,}", latches])

    # SUMMARY
    top_lengths = [int(row[3].replace(",", "")) for row in top_rows]
    slice_lengths = [int(row[3].replace(",", "")) for row in slice_rows]
    summary = [f".. {generated}", ""]
    summary.append(f".. table:: Chains of swq_top, layout run {args.run}")
    summary.append("")
    summary.extend("   " + line for line in table(
        top_rows, ["chain", "input", "output", "flops", "latches (slice exits + top)", "slice chains, in shift order"]))
    summary.append("")
    summary.append(f".. table:: Chains of swq_slice, layout run {slice_run}")
    summary.append("")
    summary.extend("   " + line for line in table(slice_rows, ["chain", "input", "output", "flops", "lockup latches"]))
    summary.append("")
    balance_top = 100.0 * (max(top_lengths) - min(top_lengths)) / max(top_lengths)
    balance_slice = 100.0 * (max(slice_lengths) - min(slice_lengths)) / max(slice_lengths)
    summary.append(f"The top's chains hold {min(top_lengths):,} to {max(top_lengths):,} flops "
                   f"({balance_top:.2f}% below the longest), the slice's {min(slice_lengths):,} to "
                   f"{max(slice_lengths):,} ({balance_slice:.2f}%).")
    summary.append("")

    write_atomic(args.list, "\n".join(lines) + "\n")
    write_atomic(args.summary, "\n".join(summary))
    print(f"CHAIN LIST PASS: {len(top_chains)} top chains of {min(top_lengths)} to {max(top_lengths)} flops, "
          f"{len(slice_chains)} slice chains of {min(slice_lengths)} to {max(slice_lengths)}, from {origin}")
    return 0


sys.exit(main())
