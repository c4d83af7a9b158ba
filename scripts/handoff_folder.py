#!/usr/bin/env python3
"""README and manifest of one hand-off folder."""

import argparse
import hashlib
import os
import subprocess
import sys
import textwrap

MANIFEST = "manifest.tsv"
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def folder_files(folder):
    names = []
    for root, _, files in os.walk(folder):
        for name in files:
            names.append(os.path.relpath(os.path.join(root, name), folder))
    return sorted(name for name in names if name != MANIFEST)


def write_manifest(folder):
    rows = ["file\tsize\tsha256"]
    for name in folder_files(folder):
        path = os.path.join(folder, name)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}")
    with open(os.path.join(folder, MANIFEST), "w") as file:
        file.write("\n".join(rows) + "\n")
    print(f"handoff_folder: {MANIFEST} lists {len(rows) - 1} files in {folder}")


def commit():
    # GIT_OPTIONAL_LOCKS=0 keeps git status from refreshing the index.
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True, env=environment).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True, env=environment).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "a work tree whose commit could not be read"
    return f"commit {head}" + (" with local changes to tracked files" if changes else "")


def shown(path):
    """A path under the project or the flow, as the project writes it."""
    if not path:
        return path
    path = os.path.abspath(path)
    flow = os.environ.get("FLOW_HOME")
    if flow and path.startswith(os.path.abspath(flow) + os.sep):
        return "$FLOW_HOME" + path[len(os.path.abspath(flow)):]
    if path.startswith(os.getcwd() + os.sep):
        return os.path.relpath(path)
    return path


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=88).split("\n") + [""]


def write_readme(args):
    level = args.level
    eco = args.kind == "eco"
    title = f"{level} hand-off, {'kit-update ECO' if eco else 'frozen design'}"
    rows = [
        (f"{level}.odb", "routed OpenROAD database"),
        (f"{level}.gds", "layout" + (", with the partitions' layout merged" if level == "wcs_top" else "")),
        (f"{level}.v", "netlist of the routed design"),
    ]
    rows += [(f"{level}_{role}.spef", f"parasitics for corner {corner}") for corner, role in CORNERS]
    rows += [(f"{level}.{mode}.sdc", f"constraints of mode {mode}, resolved") for mode in MODES]
    if level == "wcs_vrf":
        rows.append(("wcs_vrf.lef", "abstract of the partition for the top"))
        rows += [(f"wcs_vrf_{role}.lib", f"timing view for corner {corner}") for corner, role in CORNERS]
    if eco:
        rows.append(("eco/", "the ECO's make file and scripts"))
        rows.append(("flow/kit/kit_changes.tcl", "the kit update's banned cells and scaled layers, read by the ECO"))
    rows.append((MANIFEST, "size and SHA-256 of every other file"))

    if level == "wcs_vrf":
        sources = f"The partition views come from {shown(args.views)}, where the partition's abstract rule wrote them."
    else:
        sources = f"The constraints were timed with the partition views in {shown(args.views)}."
    if eco:
        rules = f"the updated kit's rules ({shown(args.rules)}), with M2 to M7 capacitance raised by 10%"
    else:
        rules = f"the kit's own rules ({shown(args.rules)})"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(f"""This folder holds {level} of Flinders-WCS in ASAP7, written by `make {args.target}` at
        {commit()}. The database, layout, netlist and parasitics come from {shown(args.results)}. {sources}
        Times are in ps and capacitances in fF, the units of the ASAP7 libraries.""")
    lines += ["Files", "-----", "", "| file | contents |", "|---|---|"]
    lines += [f"| `{name}` | {text} |" for name, text in rows]
    lines += ["", "Corners", "-------", ""]
    if level == "wcs_vrf":
        lines += ["| corner | library corner | parasitics | timing view |", "|---|---|---|---|"]
        lines += [f"| {corner} | {role} | `{level}_{role}.spef` | `wcs_vrf_{role}.lib` |" for corner, role in CORNERS]
    else:
        lines += ["| corner | library corner | parasitics |", "|---|---|---|"]
        lines += [f"| {corner} | {role} | `{level}_{role}.spef` |" for corner, role in CORNERS]
    lines += [""]
    lines += paragraph(f"""The kit has one set of extraction rules, so the three SPEF files hold the same
        extraction, made by the flow's final report with {rules}. They are named per corner so that each
        corner's timing reads a file of its own. Only the cell libraries differ between the corners.""")
    lines += ["Constraints", "-----------", ""]
    lines += paragraph(f"""Each SDC was written by OpenSTA's write_sdc from constraints/{level}.<mode>.sdc,
        read on this database with its parasitics at the slow and fast corners. The committed SDC counts its
        port budgets from the mean clock arrival, through a procedure of the sign-off installation. Here every
        budget refers to the clock pin of the register nearest that mean (-reference_pin) instead, so the SDC
        needs this netlist and nothing else.""")
    if eco:
        lines += ["ECO", "---", ""]
        lines += paragraph("""The ECO replaces the cells that the kit update bars and repairs timing for the
            raised wire capacitance, on the routed frozen database. The folders eco/ and flow/kit/ keep the
            project's layout, because the scripts find the kit update's list by a path relative to
            themselves.""")
    with open(os.path.join(args.folder, "README.txt"), "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    readme = commands.add_parser("readme")
    readme.add_argument("folder")
    readme.add_argument("--level", required=True, choices=("wcs_vrf", "wcs_top"))
    readme.add_argument("--kind", required=True, choices=("frozen", "eco"))
    readme.add_argument("--target", required=True)
    readme.add_argument("--results", required=True)
    readme.add_argument("--views", default="")
    readme.add_argument("--rules", required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("folder")
    args = parser.parse_args()
    if args.command == "readme":
        write_readme(args)
    else:
        write_manifest(args.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
