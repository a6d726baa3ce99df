# ============================================================================
# layout_db.py : cells, rows and outline read from LEF and DEF
# ============================================================================

import re


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = None

    @property
    def area(self):
        return self.width * self.height


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


# LEF classes other than plain cells: taps, fill and decap, macros
KINDS = {"CORE WELLTAP": "tap", "CORE SPACER": "fill", "BLOCK": "block"}


def read_lefs(paths):
    """Masters by name, with size in um and kind (cell, tap, fill, block), and sites."""
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and master and words[1] == master.name:
                    master = None
                elif words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                elif words[0] == "CLASS" and master is not None and master.kind is None:
                    master.kind = KINDS.get(" ".join(words[1:3]), KINDS.get(words[1], "cell"))
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if master is not None:
                        master.width, master.height = size
                    elif site is not None:
                        sites[site] = size
    for master in masters.values():
        master.kind = master.kind or "cell"
        if master.width is None:
            raise LayoutError(f"LEF macro {master.name} has no SIZE")
    return masters, sites


class Layout:
    def __init__(self, path, masters, sites):
        self.path = path
        self.masters = masters
        self.sites = sites
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = []
        self.read()

    def read(self):
        section = None
        statement = ""
        with open(self.path) as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = int(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif text.startswith("ROW "):
                        self.rows.append(text.split())
                    elif text.startswith("COMPONENTS "):
                        section = "components"
                    continue
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                self.add_component(statement)
                statement = ""
        if self.dbu is None or self.die is None:
            raise LayoutError(f"{self.path}: no UNITS or DIEAREA")
        if not self.components:
            raise LayoutError(f"{self.path}: no COMPONENTS")

    def add_component(self, statement):
        words = statement.split()
        if words[0] != "-":
            raise LayoutError(f"{self.path}: unread component '{statement.strip()[:80]}'")
        name, master = words[1], words[2]
        if master not in self.masters:
            raise LayoutError(f"{self.path}: {name} is a {master}, which no LEF holds")
        status, x, y, orient = None, None, None, None
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            status = match.group(1)
            x, y = int(match.group(2)), int(match.group(3))
            orient = match.group(4)
        self.components.append(Component(name, self.masters[master], status, x, y, orient))

    def microns(self, value):
        return value / self.dbu

    def core(self):
        """Bounding box of the rows, in um."""
        if not self.rows:
            raise LayoutError(f"{self.path}: no ROW")
        boxes = []
        for row in self.rows:
            site, x, y = row[2], int(row[3]), int(row[4])
            count_x, count_y = int(row[7]), int(row[9])
            step_x, step_y = int(row[11]), int(row[12])
            if site not in self.sites:
                raise LayoutError(f"{self.path}: row site {site} is in no LEF")
            width, height = self.sites[site]
            boxes.append((x, y,
                          x + self.microns_to_dbu(width) + step_x * (count_x - 1),
                          y + self.microns_to_dbu(height) + step_y * (count_y - 1)))
        return tuple(self.microns(value) for value in (
            min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)))

    def microns_to_dbu(self, value):
        return round(value * self.dbu)

    def box(self, component):
        """Placed outline in um; a quarter turn swaps width and height."""
        if component.x is None:
            raise LayoutError(f"{self.path}: {component.name} is not placed")
        width, height = component.master.width, component.master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = self.microns(component.x), self.microns(component.y)
        return (x, y, x + width, y + height)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])
