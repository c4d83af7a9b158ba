#!/usr/bin/env python3
"""Bad copy of the partition's hand-off folder, for make handoff-check-selftest."""

import os
import shutil
import sys

source, output = sys.argv[1:3]
if not os.path.isfile(os.path.join(source, "manifest.tsv")):
    sys.exit(f"handoff_bad_folder: {source} is no hand-off folder")

# Unchanged files are hard links, so that the copy costs no space. A changed
# file is always written as a new file, never through a link, to avoid
# touching the good folder.
removed = {"wcs_vrf_fast.lib"}
truncated = {"wcs_vrf.gds": 65536, "wcs_vrf_typical.spef": 1 << 20, "wcs_vrf.odb": 1 << 20}
emptied = {"wcs_vrf.shift.sdc"}
replaced = {"wcs_vrf.lef": "wcs_vrf.v"}

os.makedirs(output)
for name in sorted(os.listdir(source)):
    path = os.path.join(source, name)
    target = os.path.join(output, name)
    if not os.path.isfile(path) or name in removed:
        continue
    if name in truncated:
        with open(path, "rb") as file:
            head = file.read(truncated[name])
        with open(target, "wb") as file:
            file.write(head)
    elif name in emptied:
        open(target, "w").close()
    elif name in replaced:
        shutil.copyfile(os.path.join(source, replaced[name]), target)
    else:
        try:
            os.link(path, target)
        except OSError:
            shutil.copy2(path, target)
print(f"handoff_bad_folder: {output} written from {source}")
