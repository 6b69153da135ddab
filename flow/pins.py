import re

import odb

PIN_LENGTH = 0.24


def ordered_terms(block, patterns):
    """Block terminals matching each pattern in turn, bus bits in index order, each taken once."""
    def index(term):
        found = re.search(r"\[([0-9]+)\]$", term.getName())
        return int(found.group(1)) if found else -1

    taken = set()
    ordered = []
    for pattern in patterns:
        regex = re.compile(pattern)
        matches = [term for term in block.getBTerms() if regex.fullmatch(term.getName()) and term.getName() not in taken]
        if not matches:
            raise RuntimeError(f"no port matches {pattern}")
        for term in sorted(matches, key=lambda term: (re.sub(r"\[[0-9]+\]$", "", term.getName()), index(term))):
            taken.add(term.getName())
            ordered.append(term)
    return ordered


def track_positions(block, layer_name, axis):
    """Offset and pitch of the layer's tracks along x or y, in database units."""
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if axis == "x":
        origin, count, step = grid.getGridPatternX(0)
    else:
        origin, count, step = grid.getGridPatternY(0)
    return origin, step


def place_on_edge(block, terms, edge, start_um, end_um, layer_name):
    """Spread the terminals evenly along one die edge between two coordinates, each on a track of the layer."""
    if not terms:
        return
    units = block.getDbUnitsPerMicron()
    layer = block.getTech().findLayer(layer_name)
    axis = "x" if edge in ("north", "south") else "y"
    origin, step = track_positions(block, layer_name, axis)

    start = int(start_um * units)
    end = int(end_um * units)
    slots = (end - start) // step
    if slots < len(terms):
        raise RuntimeError(f"{len(terms)} pins do not fit {edge} between {start_um} and {end_um} um")
    first = origin + ((start - origin + step - 1) // step) * step
    spacing = slots // len(terms)

    used = set()
    for number, term in enumerate(terms):
        centre = first + (number * spacing + spacing // 2) * step
        if centre in used or centre > end:
            raise RuntimeError(f"pin {term.getName()} has no free track")
        used.add(centre)
        pin_at(block, term, edge, centre, layer)


def pin_at(block, term, edge, centre, layer):
    """One pin of the terminal on a die edge, centred on the given track coordinate in database units."""
    die = block.getDieArea()
    width = layer.getWidth()
    length = int(PIN_LENGTH * block.getDbUnitsPerMicron())
    for old in list(term.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(term)
    if edge == "south":
        box = (centre - width // 2, die.yMin(), centre + width // 2, die.yMin() + length)
    elif edge == "north":
        box = (centre - width // 2, die.yMax() - length, centre + width // 2, die.yMax())
    elif edge == "west":
        box = (die.xMin(), centre - width // 2, die.xMin() + length, centre + width // 2)
    else:
        box = (die.xMax() - length, centre - width // 2, die.xMax(), centre + width // 2)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
