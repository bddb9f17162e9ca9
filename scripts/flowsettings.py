# ============================================================================
# flowsettings.py  --  reads the layout settings and LEF sizes
# ============================================================================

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
