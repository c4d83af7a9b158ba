#!/usr/bin/env python3
"""Term tables of the paths through partition pins, flat against the views."""

import glob
import json
import os
import sys

PERIOD = {"setup": 909.0, "hold": 0.0}
UNCERTAINTY = {"setup": 27.0, "hold": 8.0}
PS = 1e12


def fail(message):
    print(f"COMPARE FAIL: {message}")
    sys.exit(1)


def load(path):
    with open(path) as file:
        text = file.read()
    start = text.find("{")
    if start < 0:
        fail(f"{path} holds no report")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        fail(f"{path} holds no path")
    return checks[0]


def partition_of(pin):
    head = pin.split("/")[0]
    return head if head.startswith("u_vrf") and "/" in pin else None


def terms(path, pin, check):
    """Launch clock, top data, partition arc, capture clock and check, in ps."""
    copy = pin.split("/")[0]
    source_clock = path["source_clock_path"]
    data = path["source_path"]
    target_clock = path["target_clock_path"]
    arrival = path["data_arrival_time"] * PS
    margin = path["margin"] * PS
    crpr = path["crpr"] * PS
    required = path["required_time"] * PS
    slack = path["slack"] * PS
    capture_end = target_clock[-1]["arrival"] * PS if target_clock else 0.0
    if check == "setup":
        uncertainty = PERIOD[check] + capture_end - margin + crpr - required
    else:
        uncertainty = required - capture_end - margin + crpr
    inside = [point for point in data if point["pin"].startswith(copy + "/")]
    if not inside:
        fail(f"the path through {pin} has no point in {copy}")
    outward = partition_of(data[0]["pin"]) == copy
    if outward:
        # Partition into the top: the clock enters the partition, the arc runs
        # to its output, the top's data to the endpoint.
        entry = next((point for point in source_clock if point["pin"].startswith(copy + "/")), None)
        if entry is None:
            fail(f"no clock point in {copy} on the path through {pin}")
        launch = entry["arrival"] * PS
        boundary = inside[-1]
        arc = boundary["arrival"] * PS - launch
        top = arrival - boundary["arrival"] * PS
        capture = capture_end
        constraint = margin
        boundary_slew = boundary.get("slew", 0.0) * PS
    else:
        # Top into the partition: the top's data reaches the partition pin, the
        # arc is the partition's own requirement at that pin against its clock
        # entry.
        launch = source_clock[-1]["arrival"] * PS if source_clock else 0.0
        boundary = inside[0]
        top = boundary["arrival"] * PS - launch
        entry = next((point for point in target_clock if point["pin"].startswith(copy + "/")), None)
        if entry is None:
            fail(f"no capture clock point in {copy} on the path through {pin}")
        capture = entry["arrival"] * PS
        internal_data = arrival - boundary["arrival"] * PS
        internal_clock = capture_end - capture
        if check == "setup":
            arc = internal_data - internal_clock + margin
        else:
            arc = -internal_data + internal_clock + margin
        constraint = 0.0
        boundary_slew = boundary.get("slew", 0.0) * PS
    other = uncertainty - crpr
    if check == "setup":
        rebuilt = PERIOD[check] + capture - launch - top - arc - constraint - other
    else:
        rebuilt = launch + top + (arc if outward else -arc) - capture - constraint - other
    if abs(rebuilt - slack) > 0.05:
        fail(f"terms of {pin} ({check}) add up to {rebuilt:.2f} ps, not the slack {slack:.2f} ps")
    return {
        "direction": "out" if outward else "in",
        "launch": launch, "top": top, "arc": arc, "capture": capture,
        "check": constraint, "uncertainty": uncertainty, "crpr": crpr, "slack": slack,
        "startpoint": path["startpoint"], "endpoint": path["endpoint"], "slew": boundary_slew,
        "boundary": boundary["pin"],
    }


def main():
    if len(sys.argv) != 4:
        fail("usage: view_compare.py FLAT_DIR VIEW_DIR CHECK")
    flat_dir, view_dir, check = sys.argv[1:]
    select = os.path.join(flat_dir, f"{check}.select")
    if not os.path.isfile(select):
        fail(f"no selection {select}")
    pins = [line.split()[0] for line in open(select) if line.strip()]
    rows = []
    for pin in pins:
        stem = f"{check}.{pin.replace('/', '.').replace('[', '_').replace(']', '_')}.json"
        flat = terms(load(os.path.join(flat_dir, stem)), pin, check)
        view = terms(load(os.path.join(view_dir, stem)), pin, check)
        rows.append((pin, flat, view))
    print("pin\tdir\tlaunch_F\tlaunch_V\ttop_F\ttop_V\tarc_F\tarc_V\tcapture_F\tcapture_V\tcheck_F\tcheck_V"
          "\tunc_crpr_F\tunc_crpr_V\tslack_F\tslack_V\tV_minus_F\tslew_F\tslew_V\tstart_F\tend_F")
    for pin, flat, view in rows:
        values = [pin, flat["direction"]]
        for key in ("launch", "top", "arc", "capture", "check"):
            values += [f"{flat[key]:.2f}", f"{view[key]:.2f}"]
        values += [f"{flat['uncertainty'] - flat['crpr']:.2f}", f"{view['uncertainty'] - view['crpr']:.2f}"]
        values += [f"{flat['slack']:.2f}", f"{view['slack']:.2f}", f"{view['slack'] - flat['slack']:+.2f}"]
        values += [f"{flat['slew']:.2f}", f"{view['slew']:.2f}", flat["startpoint"], flat["endpoint"]]
        print("\t".join(values))


if __name__ == "__main__":
    main()
