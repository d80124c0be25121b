"""Hand-off views read by Yosys and KLayout"""

import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

PORT_BITS = 54
CORNERS = ("slow", "typ", "fast")

views = sys.argv[1]
failures = 0


def fail(message):
    global failures
    print(f"FAIL: {message}", flush=True)
    failures += 1


# Read each timing model with Yosys
# Yosys keeps the cell as a blackbox module, and its Verilog gives the ports.
for corner in CORNERS:
    library = os.path.join(views, f"rotator_{corner}.lib")
    with tempfile.TemporaryDirectory() as work:
        stub = os.path.join(work, "rotator.v")
        result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {library}; write_verilog -blackboxes {stub}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(stub):
            fail(f"yosys could not read {library}: {result.stdout.strip()} {result.stderr.strip()}")
            continue
        with open(stub) as verilog:
            text = verilog.read()
    if not re.search(r"^module rotator\(", text, re.M):
        fail(f"yosys found no cell rotator in {library}")
        continue
    bits = 0
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*\w+;", text, re.M):
        bits += abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
    print(f"read back by yosys: rotator_{corner}.lib, blackbox rotator with {bits} port bits", flush=True)
    if bits != PORT_BITS:
        fail(f"rotator_{corner}.lib gives {bits} port bits, the chip has {PORT_BITS}")

# Read the abstract with KLayout
abstract = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
abstract.read(os.path.join(views, "rotator.lef"), options)
cell = abstract.cell("rotator")
if cell is None:
    fail("klayout found no macro rotator in rotator.lef")
    sys.exit(1)
lef_size = (round(cell.bbox().width() * abstract.dbu, 3), round(cell.bbox().height() * abstract.dbu, 3))
print(f"read back by klayout: rotator.lef, macro rotator, {lef_size[0]:.2f} by {lef_size[1]:.2f} um", flush=True)

# Read the GDS with KLayout
layout = db.Layout()
layout.read(os.path.join(views, "rotator.gds"))
tops = layout.top_cells()
if [top.name for top in tops] != ["rotator"]:
    fail(f"rotator.gds has top cells {[top.name for top in tops]}, not rotator alone")
else:
    box = tops[0].bbox()
    gds_size = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
    print(f"read back by klayout: rotator.gds, top cell rotator, {gds_size[0]:.2f} by {gds_size[1]:.2f} um, "
          f"{layout.cells()} cells", flush=True)
    if gds_size != lef_size:
        fail(f"rotator.gds is {gds_size[0]} by {gds_size[1]} um, rotator.lef {lef_size[0]} by {lef_size[1]} um")

if failures:
    print(f"read_views_outside: {failures} failed")
    sys.exit(1)
print("read_views_outside: all passed")
