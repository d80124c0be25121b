#!/bin/bash
# Overloaded supply wire
# Copies the solved current files to a work folder and raises the current of
# the first Metal5 segment of VSS inside the core to 1 A, far above the Metal5
# limit. Segments near the die edge are left alone because they lie on pad pins.
set -euo pipefail
source_folder=$1
work_folder=$2

# Copy the current files
echo "current_density_overload: copying the current files of $source_folder to $work_folder"
rm -rf "$work_folder"
mkdir -p "$work_folder"
cp "$source_folder"/*.current.csv "$work_folder"/

# Raise one wire segment
awk -F, -v OFS=, '!done && $1 == "Metal5" && $4 == "Metal5" && $2 > 400 && $2 < 4300 && $3 > 400 && $3 < 2600 {
    $7 = "1.0"; done = 1; print "current_density_overload: raised " $0 > "/dev/stderr" } { print }' \
  "$source_folder/VSS.current.csv" > "$work_folder/VSS.current.csv"
