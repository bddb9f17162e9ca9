# ============================================================================
# flowsettings.py  --  reads the layout settings, LEF sizes and DEFs
# ============================================================================

import collections
import re
from pathlib import Path


def read_settings(path):
    """The 'set NAME VALUE' lines of a settings file, braced lists split."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Width and height in microns of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Layout:
    """The parts of a placed DEF that the checks need."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
            site, x, y, count, rows, step_x, step_y = match.groups()
            self.rows.append((site, float(x) / self.dbu, float(y) / self.dbu, int(count), float(step_x) / self.dbu))
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[self._plain(name)] = (master, float(x) / self.dbu, float(y) / self.dbu, orient, status)
            else:
                self.components[self._plain(name)] = (master, None, None, None, "UNPLACED")
        self.pins = collections.defaultdict(list)
        section = self._section(text, "PINS")
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section, re.S):
            name, _, rest = match.groups()
            for place in re.finditer(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)", rest):
                self.pins[self._plain(name)].append((float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu))
        # Pad nets are special, since their pins sit on the bond pads
        self.nets = {}
        self.routed_layers = set()
        for kind in ("SPECIALNETS", "NETS"):
            section = self._section(text, kind)
            for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
                name, rest = match.groups()
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
                self.nets.setdefault(self._plain(name), []).extend((self._plain(inst), pin) for inst, pin in terms)
                if kind == "NETS":
                    self.routed_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _plain(name):
        return name.replace("\\", "")

    def core(self):
        x0 = min(row[1] for row in self.rows)
        y0 = min(row[2] for row in self.rows)
        x1 = max(row[1] + row[3] * row[4] for row in self.rows)
        y1 = max(row[2] for row in self.rows) + 3.78
        return x0, y0, x1, y1

    def side_of(self, x, y):
        x0, y0, x1, y1 = self.die
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)
