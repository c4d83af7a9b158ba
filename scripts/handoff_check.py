#!/usr/bin/env python3
"""Own check of a hand-off folder: every expected file present, of its kind, and in the manifest."""

import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_folder import CORNERS, MANIFEST, MODES, folder_files, sha256  # noqa: E402

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def text(path):
    with open(path, errors="replace") as file:
        return file.read()


def last_line(path):
    with open(path, "rb") as file:
        file.seek(0, os.SEEK_END)
        file.seek(max(0, file.tell() - 4096))
        lines = file.read().decode(errors="replace").split("\n")
    lines = [line.strip() for line in lines if line.strip()]
    return lines[-1] if lines else ""


# The ECO's scripts source the kit update's change list through a path relative
# to themselves, so the folder keeps the project's layout for both. The repair
# round and the last step on the routed ECO are scripts of flow/common (the
# list in flow/handoff.mk).
ROUND_SCRIPTS = ("route_repair.tcl", "pin_buffer.tcl", "slew_extracted.tcl", "hold_pad.tcl",
                 "clock_leaf_size.tcl", "route_vt.tcl")


def eco_files(root):
    names = [os.path.join("eco", name) for name in sorted(os.listdir(os.path.join(root, "eco")))
             if os.path.isfile(os.path.join(root, "eco", name))]
    names += [os.path.join("flow", "common", name) for name in ROUND_SCRIPTS]
    return names + [os.path.join("flow", "kit", "kit_changes.tcl")]


def expected_files(level, kind, root):
    names = [f"{level}.odb", f"{level}.gds", f"{level}.v", "README.txt"]
    names += [f"{level}_{role}.spef" for _, role in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    if level == "wcs_vrf":
        names.append("wcs_vrf.lef")
        names += [f"wcs_vrf_{role}.lib" for _, role in CORNERS]
    if kind == "eco":
        names += eco_files(root)
    return names


def read_manifest(folder):
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{MANIFEST} is missing or empty")
        return None
    rows = {}
    lines = text(path).splitlines()
    if not lines or lines[0] != "file\tsize\tsha256":
        fail(f"{MANIFEST} does not begin with its header")
        return None
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"(\S+)\t(\d+)\t([0-9a-f]{64})", line)
        if not match:
            fail(f"{MANIFEST} line {number} is not understood: {line!r}")
            continue
        rows[match.group(1)] = (int(match.group(2)), match.group(3))
    return rows


# Kinds
# Each returns what is wrong, or None and what it found.
def check_lef(path, level):
    content = text(path)
    if not re.search(rf"^\s*MACRO\s+{level}\s*$", content, re.M):
        return f"has no MACRO {level}", None
    if not re.search(rf"^\s*END\s+{level}\s*$", content, re.M) or last_line(path) != "END LIBRARY":
        return "ends before END LIBRARY", None
    pins = len(re.findall(r"^\s*PIN\s", content, re.M))
    return None, f"MACRO {level}, {pins} pins"


def check_liberty(path, level):
    content = text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", content, re.M)
    if not library:
        return "has no library group", None
    if not re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", content, re.M):
        return f"has no cell ({level})", None
    if content.count("{") != content.count("}"):
        return "has unbalanced braces", None
    return None, f"library {library.group(1)}, cell ({level})"


def check_spef(path, level):
    with open(path, errors="replace") as file:
        head = file.read(4096)
    if not head.startswith("*SPEF"):
        return "has no *SPEF header", None
    if not re.search(rf'^\*DESIGN\s+"{level}"', head, re.M):
        return f'has no *DESIGN "{level}" in its header', None
    if last_line(path) != "*END":
        return "ends before its last net", None
    return None, f'*DESIGN "{level}", ends with *END'


def check_sdc(path, level):
    content = text(path)
    if not re.search(rf"^current_design\s+{level}\s*$", content, re.M):
        return f"has no current_design {level}", None
    clocks = re.findall(r"^create_clock\s.*-name\s+(\S+)", content, re.M)
    if not clocks:
        return "has no create_clock", None
    if re.search(r"^source\s", content, re.M):
        return "still sources a file", None
    return None, f"create_clock {' '.join(clocks)}"


def check_netlist(path, level):
    content = text(path)
    if not re.search(rf"^\s*module\s+{level}\s*\(", content, re.M):
        return f"has no module {level}", None
    if last_line(path) != "endmodule":
        return "ends before endmodule", None
    return None, f"module {level}"


def check_gds(path, level):
    try:
        import klayout.db as db
    except ImportError:
        return "cannot be read: KLayout's Python module is not available", None
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own RuntimeError kinds
        return f"does not open in KLayout ({str(error).splitlines()[0]})", None
    tops = [cell.name for cell in layout.top_cells()]
    if level not in tops:
        return f"has top cells {tops}, not {level}", None
    return None, f"top cell {level}, {layout.cells()} cells"


def check_odb(path, level, openroad):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_odb.tcl")
    try:
        run = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                             capture_output=True, text=True, timeout=600, env=dict(os.environ, HANDOFF_ODB=path))
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"cannot be read by OpenROAD ({error})", None
    match = re.search(r"^handoff_odb: block (\S+), (\d+) instances, (\d+) nets with wires$", run.stdout, re.M)
    if run.returncode != 0 or not match:
        lines = (run.stdout + run.stderr).strip().splitlines()
        errors = [line for line in lines if re.search(r"error|signal", line, re.I)]
        reason = (errors or lines or ["no output"])[0]
        return f"does not open in OpenROAD ({reason.strip()})", None
    if match.group(1) != level:
        return f"holds block {match.group(1)}, not {level}", None
    if int(match.group(3)) == 0:
        return "has no routed net", None
    return None, f"block {level}, {match.group(2)} instances, {match.group(3)} routed signal nets"


def check_readme(path, level):
    content = text(path)
    if level not in content or "extraction rules" not in content:
        return "does not describe the folder", None
    return None, "names the level and the extraction rules"


KINDS = [
    (r"\.odb$", check_odb), (r"\.gds$", check_gds), (r"\.v$", check_netlist), (r"\.spef$", check_spef),
    (r"\.sdc$", check_sdc), (r"\.lef$", check_lef), (r"\.lib$", check_liberty), (r"^README\.txt$", check_readme),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", required=True, choices=("wcs_vrf", "wcs_top"))
    parser.add_argument("--kind", required=True, choices=("frozen", "eco"))
    parser.add_argument("--root", default=".", help="the project, whose ECO scripts the folder must hold")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    folder = args.folder

    if not os.path.isdir(folder):
        fail(f"{folder} is not a folder")
        return 1
    if args.kind == "eco" and not os.path.isdir(os.path.join(args.root, "eco")):
        fail(f"{args.root} has no folder eco")
        return 1
    expected = expected_files(args.level, args.kind, args.root)
    scripts = eco_files(args.root) if args.kind == "eco" else []

    # Presence
    present = []
    for name in expected:
        path = os.path.join(folder, name)
        if not os.path.lexists(path):
            fail(f"{name} is missing")
        elif os.path.islink(path) or not os.path.isfile(path):
            fail(f"{name} is not a plain file")
        elif os.path.getsize(path) == 0:
            fail(f"{name} is empty")
        else:
            present.append(name)
    for name in folder_files(folder):
        if name not in expected:
            fail(f"{name} is not a file of this hand-off")

    # Manifest
    rows = read_manifest(folder)
    if rows is not None:
        for name in expected:
            if name not in rows:
                fail(f"{name} is not in {MANIFEST}")
        for name in folder_files(folder):
            if name not in rows:
                fail(f"{name} is in the folder but not in {MANIFEST}")
        for name, (size, digest) in sorted(rows.items()):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                if name not in expected:
                    fail(f"{name} is in {MANIFEST} but not in the folder")
                continue
            if os.path.getsize(path) != size:
                fail(f"{name} is {os.path.getsize(path)} bytes, {MANIFEST} gives {size}")
            elif sha256(path) != digest:
                fail(f"{name} does not match its SHA-256 in {MANIFEST}")

    # Kinds
    for name in present:
        path = os.path.join(folder, name)
        if name in scripts:
            if sha256(path) != sha256(os.path.join(args.root, name)):
                fail(f"{name} differs from the project's own")
            else:
                print(f"ok: {name}: the project's own")
            continue
        for pattern, checker in KINDS:
            if re.search(pattern, name):
                if checker is check_odb:
                    problem, found = check_odb(path, args.level, args.openroad)
                else:
                    problem, found = checker(path, args.level)
                if problem:
                    fail(f"{name} {problem}")
                else:
                    print(f"ok: {name}: {found}")
                break
        else:
            fail(f"{name} has no check of its kind")

    print(f"handoff_check: {folder}: {len(expected)} files expected, {len(present)} present, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
