#!/bin/bash
# Cell that draws 20 mA
# Copies the VSS supply network to a work folder, raises the sink of the first
# standard cell inside the core to 20 mA and solves the network again. The
# cell's Metal1 rail then carries about ten times its limit.
set -euo pipefail
source_folder=$1
work_folder=$2

# Copy the network
echo "current_density_cell_sink: copying the VSS network of $source_folder to $work_folder"
rm -rf "$work_folder"
mkdir -p "$work_folder"

# Raise one sink
awk -v OFS=" " '!done && $1 ~ /^I/ && $2 ~ /^ITermNode_Metal1_/ {
    split($2, place, "_")
    if (place[3] > 400000 && place[3] < 4300000 && place[4] > 400000 && place[4] < 2600000) {
      $5 = "2.0e-02"; done = 1; print "current_density_cell_sink: raised " $0 > "/dev/stderr"
    }
  } { print }' "$source_folder/VSS.sp" > "$work_folder/VSS.sp"

# Solve again
scripts/solve_supply "$work_folder" --nets VSS --out "$work_folder"
cp "$source_folder/VDD.current.csv" "$work_folder"/
