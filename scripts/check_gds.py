import re
import sys

import klayout.db as kdb

SRAM = "fakeram7_256x32"
SRAM_COUNT = 9
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}


def ports_of(def_path):
    text = open(def_path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    names = re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section, re.M)
    return {name.replace("\\", "") for name in names}


def main():
    gds_path, def_path = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(gds_path)
    problems = []

    top = layout.cell("icc")
    if top is None:
        sys.exit("FAIL no top cell icc")

    srams = [inst for inst in top.each_inst() if inst.cell.name == SRAM]
    print(f"sram instances   {len(srams)}")
    if len(srams) != SRAM_COUNT:
        problems.append(f"{len(srams)} instances of {SRAM}, not {SRAM_COUNT}")

    # every placed standard cell must carry its layout
    empty = sorted({inst.cell.name for inst in top.each_inst() if inst.cell.is_empty() and inst.cell.name != SRAM})
    print(f"empty cells      {len(empty)}")
    if empty:
        problems.append(f"cells without layout: {', '.join(empty[:5])}")

    # signal vias on every routing layer
    # The stream writer places each via as an instance of a via cell, so those cells are counted with the top's own
    # shapes. Vias inside standard cells are not counted.
    placed = {}
    for inst in top.each_inst():
        if inst.cell.name.startswith("VIA"):
            placed[inst.cell_index] = placed.get(inst.cell_index, 0) + inst.size()
    for name, number in VIA_LAYERS.items():
        index = layout.find_layer(number, 0)
        count = 0
        if index is not None:
            count = top.shapes(index).size()
            count += sum(layout.cell(cell).shapes(index).size() * times for cell, times in placed.items())
        print(f"{name} shapes        {count}")
        if count == 0:
            problems.append(f"no {name} shapes in the routing")

    # a label for every port
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels.add(shape.text.string.replace("\\", ""))
    ports = ports_of(def_path)
    missing = sorted(ports - labels)
    print(f"ports            {len(ports)}, labelled {len(ports) - len(missing)}")
    if missing:
        problems.append(f"{len(missing)} ports without a label, for example {missing[0]}")

    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print("PASS gds holds the SRAMs, the vias and every port")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
