#!/bin/sh
# Every figure of study.rst, in order; OpenSTA runs one at a time on one thread
set -e
cd "$(dirname "$0")"

python3 floorplan.py
python3 wire_rc.py
python3 stage_sweep.py
STUDY_WIRES=dense python3 stage_sweep.py
python3 leaf_stage.py
python3 partition_tree.py
STUDY_WIRES=dense python3 partition_tree.py
python3 top_tree.py
STUDY_WIRES=dense python3 top_tree.py
python3 budget.py
