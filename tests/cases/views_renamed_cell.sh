#!/bin/bash
# Timing model of another cell
# Links the hand-off views into a work folder and renames the cell of the slow
# timing model, so that it no longer describes the chip.
set -euo pipefail
views=$(realpath "$1")
work_folder=$2

# Link the views
echo "views_renamed_cell: linking the views of $views into $work_folder"
rm -rf "$work_folder"
mkdir -p "$work_folder"
for view in rotator.lef rotator.gds rotator_typ.lib rotator_fast.lib; do
  ln -s "$views/$view" "$work_folder/$view"
done

# Rename the slow model's cell
sed 's/^\( *cell *("\)rotator")/\1rotator_old")/' "$views/rotator_slow.lib" > "$work_folder/rotator_slow.lib"
grep -m1 "cell *(\"rotator_old\")" "$work_folder/rotator_slow.lib" | sed 's/^ */views_renamed_cell: /'
