import re

from layout_files import LayoutError, open_text


def tcl_list(text):
    """Elements of a Tcl list, braces kept off each element."""
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise LayoutError("unbalanced braces in a Tcl list")
            items.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
    return items


def read_plan(path):
    """The variables that a floorplan plan file sets, as raw Tcl text."""
    with open_text(path) as file:
        text = file.read()
    values = {}
    for match in re.finditer(r"^set (\w+) \{", text, re.M):
        start = match.end() - 1
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        else:
            raise LayoutError(f"{path}: the value of {match.group(1)} is not closed")
        values[match.group(1)] = text[start + 1:end]
    for name in ("die_area", "core_area", "block_slots", "regions"):
        if name not in values:
            raise LayoutError(f"{path}: no {name}")
    return values


def plan_boxes(path):
    """Die, core and the regions' boxes of a plan file, in microns."""
    values = read_plan(path)
    die = tuple(float(v) for v in tcl_list(values["die_area"]))
    core = tuple(float(v) for v in tcl_list(values["core_area"]))
    regions = {}
    for entry in tcl_list(values["regions"]):
        fields = tcl_list(entry)
        if len(fields) != 3:
            raise LayoutError(f"{path}: region '{entry.strip()}' not read")
        regions[fields[0]] = [tuple(float(v) for v in tcl_list(box)) for box in tcl_list(fields[2])]
    if len(die) != 4 or len(core) != 4 or any(len(box) != 4 for boxes in regions.values() for box in boxes):
        raise LayoutError(f"{path}: a die, core or region box has not four numbers")
    return die, core, regions
