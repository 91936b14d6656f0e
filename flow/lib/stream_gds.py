# Layout stream of a routed level
#
# Run in KLayout: klayout -zz -r stream_gds.py -rd design=NAME -rd def_file=DEF -rd gds_file=GDS
#   -rd tech_file=LYT -rd lef_files="LEF.." -rd cell_gds="GDS.." -rd allow_empty=REGEX

import re
import sys

import pya

# Read the DEF with the platform's layer map and every LEF given by its full path,
# since the technology's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# Masters of the placed components
with open(def_file) as stream:
    text = stream.read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M)) if components else set()

# Drop the masters' LEF geometry, then take their layouts from the GDS files. A later
# file replaces a cell of the same name, so a block's GDS brings its own cells along.
for name in masters:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
reader = pya.LoadLayoutOptions()
reader.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_gds.split():
    print(f"stream: cells from {path}")
    layout.read(path, reader)

# Stop on a master without a layout, unless it may stay empty
allowed = re.compile(allow_empty) if allow_empty else None
empty = sorted(name for name in masters if layout.cell(name) is None or layout.cell(name).is_empty())
refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
for name in empty:
    print(f"stream: {name} has no layout" + ("" if name in refused else ", as allowed"))
if refused:
    sys.exit(f"stream: {len(refused)} masters without a layout, first {refused[0]}")

# Place the blocks again from the DEF. The reader mirrors a block in FS about its
# location instead of about its upper edge, which drops the south slices below the die.
blocks = {}
for path in config.lef_files:
    lef = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if re.search(r"CLASS\s+BLOCK", body) and size:
            blocks[name] = (float(size.group(1)), float(size.group(2)))
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
placed = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                    components.group(1) if components else "", re.M)
rotations = {"N": (0, False, 0, 0), "FS": (0, True, 0, 1), "S": (2, False, 1, 1), "FN": (2, True, 1, 0)}
for name, (width, height) in blocks.items():
    cell = layout.cell(name)
    ours = [entry for entry in placed if entry[1] == name]
    if cell is None or not ours:
        continue
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            instance.delete()
    for _, _, x, y, orient in ours:
        if orient not in rotations:
            sys.exit(f"stream: {name} in orientation {orient} is not handled")
        angle, mirror, shift_x, shift_y = rotations[orient]
        origin = pya.DVector(float(x) / units + shift_x * width, float(y) / units + shift_y * height)
        top.insert(pya.DCellInstArray(cell.cell_index(), pya.DCplxTrans(1.0, angle * 90, mirror, origin)))
    print(f"stream: {len(ours)} of {name} placed from the DEF")

# Write the design's cell and all below it
writer = pya.SaveLayoutOptions()
writer.select_cell(top.cell_index())

# Leave the time stamps out, so that the same layout always streams to the same file
writer.gds2_write_timestamps = False
layout.write(gds_file, writer)
print(f"stream: wrote {gds_file} with {len(masters)} masters, {top.child_instances()} instances in {design}")
