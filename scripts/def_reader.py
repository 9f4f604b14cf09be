# ============================================================================
# def_reader.py: pins, macros and blockages of a DEF
# ============================================================================

import gzip

# DEF orientation against OpenROAD's name, and the transform of a point of
# the unplaced shape, whose box is then moved to the placement point.
ORIENTATIONS = {
    "N": "R0", "S": "R180", "W": "R90", "E": "R270",
    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90",
}
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES")


class DefError(Exception):
    pass


def opened(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def statements(lines):
    """Yield each ';' statement of a section as a list of words."""
    words = []
    for line in lines:
        for word in line.replace(";", " ; ").split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)
    if words:
        raise DefError("statement without ';' at the end of a section")


def read(path, sections=SECTIONS):
    """Units, die box and the raw statements of the named sections.

    Reading stops once every named section has ended, so the nets of a large
    routed DEF are not read.
    """
    result = {"units": None, "die": None, "sections": {}}
    wanted = set(sections)
    current = None
    body = []
    with opened(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    result["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(points) != 4:
                        raise DefError(f"{path}: die area is no rectangle: {line.strip()}")
                    result["die"] = tuple(points)
                elif words[0] in wanted:
                    current = words[0]
                    body = []
                elif words[0] in ("SPECIALNETS", "NETS") and wanted <= set(result["sections"]):
                    break
            elif words[:2] == ["END", current]:
                result["sections"][current] = list(statements(body))
                current = None
                if wanted <= set(result["sections"]):
                    break
            else:
                body.append(line)
    if current is not None:
        raise DefError(f"{path}: section {current} has no end")
    if result["units"] is None or result["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    return result


def point_after(words, index):
    """The ( x y ) that starts at words[index], and the index after it."""
    if words[index] != "(" or words[index + 3] != ")":
        raise DefError(f"expected a point at: {' '.join(words[index:index + 4])}")
    return (int(words[index + 1]), int(words[index + 2])), index + 4


def placed_box(rect, location, orientation):
    """Box of a shape given around its origin, placed and turned."""
    transform = TRANSFORMS[orientation]
    (x0, y0), (x1, y1) = rect
    corners = [transform(x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [x + location[0] for x, _ in corners]
    ys = [y + location[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def pins(parsed):
    """Every pin with its direction, use, status and placed shapes."""
    result = {}
    for words in parsed["sections"].get("PINS", []):
        if words[0] != "-":
            continue
        name = words[1]
        pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words):
            key = words[index + 1] if words[index] == "+" and index + 1 < len(words) else None
            if key == "NET":
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key == "PORT":
                port = {"shapes": [], "status": None, "location": None, "orientation": None}
                pin["ports"].append(port)
                index += 2
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "status": None, "location": None, "orientation": None}
                    pin["ports"].append(port)
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 2
                low, index = point_after(words, index)
                high, index = point_after(words, index)
                port["shapes"].append((layer, (low, high)))
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    raise DefError(f"pin {name}: placement before any shape")
                port["status"] = key
                port["location"], index = point_after(words, index + 2)
                port["orientation"] = words[index]
                index += 1
            else:
                raise DefError(f"pin {name}: words not understood: {' '.join(words[index:index + 3])}")
        for port in pin["ports"]:
            if port["location"] is None:
                port["boxes"] = []
                continue
            port["boxes"] = [(layer, placed_box(rect, port["location"], port["orientation"]))
                             for layer, rect in port["shapes"]]
        result[name] = pin
    return result


def components(parsed, masters):
    """Instances of the named masters with their placement and halo."""
    result = {}
    for words in parsed["sections"].get("COMPONENTS", []):
        if words[0] != "-" or words[2] not in masters:
            continue
        name, master = words[1], words[2]
        item = {"name": name, "master": master, "status": None, "location": None,
                "orientation": None, "halo": None, "soft_halo": False}
        index = 3
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    item["status"] = key
                    item["location"], index = point_after(words, index + 2)
                    item["orientation"] = words[index]
                    index += 1
                    continue
                if key == "HALO":
                    index += 2
                    if words[index] == "SOFT":
                        item["soft_halo"] = True
                        index += 1
                    item["halo"] = tuple(int(word) for word in words[index:index + 4])
                    index += 4
                    continue
            index += 1
        result[name] = item
    return result


def blockages(parsed):
    """Placement blockages as kind, density and box; layer blockages apart."""
    placement = []
    other = []
    for words in parsed["sections"].get("BLOCKAGES", []):
        if words[0] != "-":
            continue
        if words[1] != "PLACEMENT":
            other.append(" ".join(words))
            continue
        kind = "hard"
        density = None
        boxes = []
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else None
            if word == "+" and following == "SOFT":
                kind = "soft"
                index += 2
            elif word == "+" and following == "PARTIAL":
                kind = "partial"
                density = float(words[index + 2])
                index += 3
            elif word == "RECT":
                low, index = point_after(words, index + 1)
                high, index = point_after(words, index)
                boxes.append(low + high)
            else:
                raise DefError(f"placement blockage not understood: {' '.join(words)}")
        if not boxes:
            raise DefError(f"placement blockage without a rectangle: {' '.join(words)}")
        for box in boxes:
            placement.append({"kind": kind, "density": density, "box": box})
    return placement, other
