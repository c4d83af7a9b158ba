#!/usr/bin/env python3
"""The plan's size table, as reStructuredText, from the counts of scripts/size_table.tcl."""

import sys

KINDS = [
    ("function", "function logic, with tie cells"),
    ("registers", "registers"),
    ("clock_gates", "clock gates and their copies"),
    ("port_buffers", "port buffers (``input*``, ``output*``)"),
    ("repeaters", "swap-bus repeaters (``repeater*``)"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("hold", "hold cells (``hold*``)"),
    ("other_repair", "other repair buffers"),
    ("logic", "logic cells in all"),
    ("taps", "taps"),
    ("macros", "macros and partitions"),
    ("fill", "fill and decap cells, not counted"),
]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: size_table.py CAPTION COUNTS...")
    caption = sys.argv[1]
    columns = []
    for path in sys.argv[2:]:
        with open(path) as file:
            fields = file.read().split("\t")
        if len(fields) != 2 + len(KINDS):
            sys.exit(f"size_table.py: {path} has {len(fields)} fields, not {2 + len(KINDS)}")
        label, design = fields[0], fields[1]
        columns.append((f"``{design}``, {label}", [int(value) for value in fields[2:]]))
    lines = [
        ".. Written by make size-table (scripts/size_table.tcl and scripts/size_table.py); not edited by hand.",
        "",
        f".. list-table:: {caption}",
        "   :header-rows: 1",
        "",
        "   * - kind",
    ]
    lines += [f"     - {heading}" for heading, _ in columns]
    for index, (_, label) in enumerate(KINDS):
        lines.append(f"   * - {label}")
        lines += [f"     - {values[index]:,}" for _, values in columns]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
