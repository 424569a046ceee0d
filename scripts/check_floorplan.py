# Floorplan and scan targets of one level, on its placed database and flow settings.
# Run as: openroad -python -exit scripts/check_floorplan.py LEVEL ODB CONFIG
import re
import sys

import odb

level, odb_path, config_path = sys.argv[1:4]

# Targets of the specification
UTILIZATION = {"erft_tile": 52.0, "erft_dfe": 53.0}
UTILIZATION_TOLERANCE = 1.0
TILE_ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
CHANNEL_MAX_UM = 10.0
SAMPLE_BAND_MAX_UM = 4.0
CHAIN_MAX = 400
CHAINS = {"erft_tile": 10, "erft_dfe": 10}
TOP_LAYER = {"erft_tile": "M6", "erft_dfe": "M7"}
SRAM_ORIENTATIONS = {"R0", "MY"}

failures = []
passes = []
open_items = []

# Misses listed in signoff/pending under this script's keys (LEVEL.floorplan.ITEM)
# are reported as open and do not fail the run.
pending = set()
with open("signoff/pending") as rows:
    for row in rows:
        words = row.split()
        if words and words[0].startswith(f"{level}.floorplan."):
            pending.add(words[0].split(".", 2)[2])


def check(ok, text, item=None):
    if ok:
        passes.append(text)
    elif item in pending:
        open_items.append(text)
    else:
        failures.append(text)


database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / units / units

# Flow settings
settings = {}
with open(config_path) as config:
    for line in config:
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER[level],
      f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, target {TOP_LAYER[level]}")

# Utilization as sign-off counts it
filled = 0.0
macros = []
flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    if master.isFiller() or master.getName().startswith("DECAP"):
        continue
    filled += master.getWidth() * master.getHeight() / units / units
    if master.getName().startswith("SDF"):
        flops += 1
utilization = 100.0 * filled / core_area
check(abs(utilization - UTILIZATION[level]) <= UTILIZATION_TOLERANCE,
      f"utilization {utilization:.1f}%, target {UTILIZATION[level]:.0f}% +- {UTILIZATION_TOLERANCE:.0f}", "utilization")

# Over the strip alone: the top's cells and SRAMs above the tile row. The
# strip holds no tile, so it must stay under the level's target.
if level == "erft_dfe":
    tile_top = max((inst.getBBox().yMax() for inst in macros if inst.getMaster().getName() == "erft_tile"),
                   default=None)
    check(tile_top is not None, "tile row found for the strip figure")
    if tile_top is not None:
        strip_filled = filled - sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / units / units
                                    for inst in macros if inst.getMaster().getName() == "erft_tile")
        strip_area = core.dx() * (core.yMax() - tile_top) / units / units
        strip_utilization = 100.0 * strip_filled / strip_area
        check(strip_utilization <= UTILIZATION[level],
              f"strip utilization {strip_utilization:.1f}%, at most {UTILIZATION[level]:.0f}%")

# Scan chains
# Chains are stitched in the layout; until then the swapped scan flops must
# fit the level's chain ports at the chain limit.
chain_length = -(-flops // CHAINS[level])
check(flops > 0, f"{flops} scan flops")
check(chain_length <= CHAIN_MAX,
      f"{flops} scan flops on {CHAINS[level]} chains, {chain_length} a chain, limit {CHAIN_MAX}")


# Pin sides
def side(bterm):
    die = block.getDieArea()
    sides = set()
    for pin in bterm.getBPins():
        box = pin.getBBox()
        if box.yMin() <= die.yMin():
            sides.add("south")
        elif box.yMax() >= die.yMax():
            sides.add("north")
        elif box.xMin() <= die.xMin():
            sides.add("west")
        elif box.xMax() >= die.xMax():
            sides.add("east")
        else:
            sides.add("inside")
    return sides


def pin_layers(bterm):
    return {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}


if level == "erft_tile":
    south = re.compile(r"sample_in|sample_valid_in")
    north = re.compile(r".")
    west = re.compile(r"$^")
else:
    south = re.compile(r"ffe_|core_clk$")
    north = re.compile(r"fec_")
    west = re.compile(r".")
layer_order = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
for bterm in block.getBTerms():
    name = bterm.getName()
    kind = bterm.getSigType()
    if kind in ("POWER", "GROUND"):
        continue
    wanted = "south" if south.match(name) else "north" if north.match(name) else "west"
    check(side(bterm) == {wanted}, f"pin {name} on {sorted(side(bterm))}, planned {wanted}")
    above = [layer for layer in pin_layers(bterm) if layer_order.index(layer) > layer_order.index(TOP_LAYER[level])]
    check(not above, f"pin {name} on layers {sorted(pin_layers(bterm))}")

# Supply pins
supply_layers = {layer for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                 for bterm in net.getBTerms() for layer in pin_layers(bterm)}
planned_supply = {"M6"} if level == "erft_tile" else {"M9"}
check(supply_layers == planned_supply, f"supply pins on {sorted(supply_layers)}, planned {sorted(planned_supply)}")

# Tile shape
if level == "erft_tile":
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    check(abs(aspect / TILE_ASPECT - 1) <= ASPECT_TOLERANCE, f"tile height to width {aspect:.3f}, target {TILE_ASPECT}")

# Tiles, channels and SRAMs
if level == "erft_dfe":
    tiles = sorted((inst for inst in macros if inst.getMaster().getName() == "erft_tile"),
                   key=lambda inst: int(re.search(r"\[(\d+)\\?\]", inst.getName()).group(1)))
    srams = [inst for inst in macros if inst.getMaster().getName().startswith("fakeram")]
    check(len(tiles) == 8, f"{len(tiles)} tiles")
    check(len(srams) == 5, f"{len(srams)} SRAMs")
    for inst in tiles:
        band = (inst.getBBox().yMin() - core.yMin()) / units
        check(0 <= band <= SAMPLE_BAND_MAX_UM,
              f"{inst.getName()} on the core's south edge, above a sample band of {band:.2f} um")
    check(len({inst.getBBox().yMin() for inst in tiles}) == 1, "tiles in one row")
    for west_tile, east_tile in zip(tiles, tiles[1:]):
        channel = (east_tile.getBBox().xMin() - west_tile.getBBox().xMax()) / units
        check(0 <= channel <= CHANNEL_MAX_UM,
              f"channel {channel:.2f} um between {west_tile.getName()} and {east_tile.getName()}")
    tile_top = max(inst.getBBox().yMax() for inst in tiles)
    for inst in srams:
        check(inst.getOrient() in SRAM_ORIENTATIONS, f"{inst.getName()} in {inst.getOrient()}")
        check(inst.getBBox().yMin() >= tile_top, f"{inst.getName()} in the north strip")
        check(inst.getBBox().xMax() <= tiles[1].getBBox().xMax(), f"{inst.getName()} at the west end")
    core_clk = block.findBTerm("core_clk")
    clock_x = core_clk.getBPins()[0].getBBox().xCenter()
    check(tiles[3].getBBox().xMax() <= clock_x <= tiles[4].getBBox().xMin(),
          "core_clk between tiles 3 and 4")
    keep_outs = len(block.getBlockages()) + sum(1 for inst in srams if inst.getHalo() is not None)
    check(keep_outs >= 1, f"{keep_outs} keep-outs around the SRAMs")

for text in passes:
    print(f"pass: {text}")
for text in open_items:
    print(f"OPEN: {text} (listed in signoff/pending)")
for text in failures:
    print(f"FAIL: {text}")
print(f"floorplan {level}: {len(passes)} passed, {len(failures)} failed, {len(open_items)} open")
sys.exit(1 if failures else 0)
