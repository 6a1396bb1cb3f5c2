import pathlib
import re

SET_LINE = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")


def read_settings(*paths):
    """Reads the plain 'set name value' lines of flow settings files; later files win."""
    values = {}
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = SET_LINE.match(line)
            if not match:
                continue
            name, text = match.groups()
            if text.startswith("{") and text.endswith("}"):
                values[name] = text[1:-1].split()
            elif text.startswith("[") or text.startswith("$"):
                continue
            else:
                values[name] = text.strip('"')
    return values


def liberty_areas(path):
    areas = {}
    cell = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def netlist_cells(path, top):
    """Counts the cell instances of a flat structural netlist's top module by master."""
    counts = {}
    inside = False
    statement = ""
    for line in pathlib.Path(path).read_text().splitlines():
        if not inside:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            continue
        if re.match(r"\s*endmodule\b", line):
            break
        statement += " " + line
        if ";" not in line:
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        statement = ""
        if not match:
            continue
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def lef_size(path, macro):
    text = pathlib.Path(path).read_text()
    match = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{path}: no size for {macro}")
    return float(match.group(1)), float(match.group(2))
