#!/usr/bin/env bash
# Release 1.2 sources

set -o errexit -o nounset -o pipefail

usage() {
  echo "usage: eco/make_source FOLDER [--unpatched-rtl]"
  echo "FOLDER is relative to the repository root, for example build/rotator_rev1."
  exit 2
}

fail() {
  echo "FAIL: $*"
  exit 1
}

# Read the options
folder=""
unpatched_rtl=0
while [ $# -gt 0 ]; do
  case "$1" in
    --unpatched-rtl) unpatched_rtl=1; shift ;;
    -*) usage ;;
    *) [ -z "$folder" ] || usage; folder="${1%/}"; shift ;;
  esac
done
[ -n "$folder" ] || usage

# Work from the repository root
# Sign-off runs from the root and reads design.json's paths from there, so
# FOLDER must be given relative to it.
cd "$(dirname "$0")/.."
case "$folder" in
  /*|..|../*) fail "$folder is not inside the repository root; give it relative to the root" ;;
esac
if [ "$(realpath -m "$folder")" = "$(realpath .)" ]; then
  fail "$folder is the repository root, whose design.json must stay as it is"
fi

# Check the inputs
patches=(eco/register_bank.patch eco/rotator_model.patch eco/rotator_tb.patch)
if [ "$unpatched_rtl" -eq 1 ]; then
  patches=(eco/rotator_model.patch eco/rotator_tb.patch)
fi
for input in rtl model; do
  [ -d "$input" ] || fail "input folder $input/ not found"
done
for input in tb/rotator_tb.sv design.json rtl/register_bank.sv model/rotator_model.sv "${patches[@]}"; do
  [ -f "$input" ] || fail "input file $input not found"
done
source="$folder/source"
design="$folder/design.json"

# Start from clean copies
# A run that fails leaves neither output behind, so that no later run takes
# sources that were patched only in part.
finished=0
remove_outputs() {
  if [ "$finished" -eq 0 ]; then
    rm -rf "$source" "$design"
    echo "FAIL: $source and $design removed"
  fi
}
trap remove_outputs EXIT
mkdir -p "$folder"
rm -rf "$source" "$design"
mkdir -p "$source/tb"
cp -r rtl model "$source/"
cp tb/rotator_tb.sv "$source/tb/"
echo "make_source: copied rtl/, model/ and tb/rotator_tb.sv to $source"

# Apply the patches
# Every patch is tried first, so that none is applied unless all apply
# exactly, with no fuzz.
for patch_file in "${patches[@]}"; do
  if ! trial=$(patch -p1 --dry-run --fuzz=0 --batch --directory "$source" --input "$PWD/$patch_file" 2>&1); then
    echo "$trial"
    fail "$patch_file does not apply cleanly"
  fi
done
for patch_file in "${patches[@]}"; do
  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --directory "$source" --input "$PWD/$patch_file" \
    | sed "s|^|make_source: $patch_file: |"
done
if [ "$unpatched_rtl" -eq 1 ]; then
  echo "make_source: register bank left as release 1.1 has it"
fi

# Write the design description
# Only the patched files are renamed. Every path stays relative to the
# repository root, where sign-off runs.
python3 - "$source" "$design" "$unpatched_rtl" <<'EOF'
import json
import sys

source, design, unpatched_rtl = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
with open("design.json") as file:
    description = json.load(file)

# Rename the patched files
def rename(files, path):
    if path not in files:
        print(f"FAIL: design.json does not name {path}")
        sys.exit(1)
    return [f"{source}/{path}" if name == path else name for name in files]

if not unpatched_rtl:
    description["files"] = rename(description["files"], "rtl/register_bank.sv")
bench_files = description["bench"]["files"]
bench_files = rename(bench_files, "model/rotator_model.sv")
bench_files = rename(bench_files, "tb/rotator_tb.sv")
description["bench"]["files"] = bench_files
if description["model"] != "model/rotator_model.sv":
    print(f"FAIL: design.json names the model {description['model']}")
    sys.exit(1)
description["model"] = f"{source}/model/rotator_model.sv"

with open(design, "w") as file:
    json.dump(description, file, indent=2)
    file.write("\n")
EOF
finished=1
register_bank="$source/rtl/register_bank.sv"
if [ "$unpatched_rtl" -eq 1 ]; then
  register_bank="rtl/register_bank.sv"
fi
echo "make_source: wrote $design with the register bank $register_bank"
echo "make_source: bench files and model from $source/model and $source/tb"
