#!/usr/bin/env python3
"""Writes the DEF cases of the ECO count check's self-test into this folder."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
SITE = 54
ROW = 270
PER_ROW = 40

# 239 standard cells and one memory, so 7 touched instances are 2.92% and 8 are 3.33%. 57 of the 239 cells
# are SLVT (30 OA21 and 27 others, 23.85%), and four more take the share to 25.52%.
MASTERS = ["INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R",
           "AO21x1_ASAP7_75t_L", "AND2x2_ASAP7_75t_R", "OA21x2_ASAP7_75t_SL", "XOR2x2_ASAP7_75t_R"]
CELLS = 239


def base_components():
    parts = {}
    swapped = 0
    for index in range(CELLS):
        master = MASTERS[index % len(MASTERS)]
        if swapped < 27 and index % 4 == 3:
            master = master.rsplit("_", 1)[0] + "_SL"
            swapped += 1
        x = 1080 + (index % PER_ROW) * 4 * SITE
        y = 1080 + (index // PER_ROW) * ROW
        parts[f"u_logic.cell_{index:03d}"] = [master, x, y, "N" if (index // PER_ROW) % 2 == 0 else "FS"]
    parts["u_memory.u_macro"] = ["fakeram7_64x256", 40000, 20000, "FN"]
    for index in range(6):
        parts[f"TAP_{index}"] = ["TAPCELL_ASAP7_75t_R", 0, 1080 + index * ROW, "N"]
        parts[f"FILLER_0_{index}"] = [("FILLER_ASAP7_75t_R", "DECAPx2_ASAP7_75t_R")[index % 2], 1134 + index * 2 * SITE, 1080, "N"]
    assert sum(1 for master, *_ in parts.values() if master.endswith("_SL")) == 57
    return parts


def cell_of(parts, function, vt, skip=0):
    names = [name for name, (master, *_) in parts.items() if master.startswith(function + "x") and master.endswith("_" + vt)]
    return names[skip]


def good(parts):
    """One change of each kind, seven touched in all, and the fill redone."""
    parts[cell_of(parts, "INV", "R")][0] = "INVx2_ASAP7_75t_R"
    parts[cell_of(parts, "BUF", "R")][0] = "BUFx2_ASAP7_75t_L"
    parts[cell_of(parts, "NAND2", "R")][0] = "NAND2x2_ASAP7_75t_L"
    moved = parts[cell_of(parts, "AND2", "R")]
    moved[1] += 3000
    moved[2] += 1500
    parts[cell_of(parts, "AO21", "L")][3] = "FN"
    parts["eco_buffer_0"] = ["BUFx4_ASAP7_75t_R", 30000, 5000, "N"]
    del parts[cell_of(parts, "BUF", "R", skip=1)]
    for index in range(3):
        del parts[f"FILLER_0_{index}"]
    parts["FILLER_1_0"] = ["FILLERxp5_ASAP7_75t_R", 29946, 5000, "N"]
    return parts


def write(name, title, parts, broken=None):
    lines = [f"# {title} (written by make_cases.py in this folder)",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN attnpool_slice ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 113184 203580 ) ;", "",
             f"COMPONENTS {len(parts)} ;"]
    for instance, (master, x, y, orient) in parts.items():
        status = "FIXED" if master.startswith(("fakeram", "TAPCELL")) else "PLACED"
        line = f"    - {instance} {master} + {status} ( {x} {y} ) {orient} ;"
        lines.append(broken if broken and instance == "u_logic.cell_010" else line)
    lines += ["END COMPONENTS", "", "END DESIGN", ""]
    (HERE / name).write_text("\n".join(lines))


def main():
    write("base.def", "Base: 239 cells and a memory, 57 cells SLVT, with taps and fill", base_components())
    write("eco_good.def", "ECO within the limits: 7 of 240 touched, a 4.5 um move, fill redone", good(base_components()))

    parts = good(base_components())
    parts[cell_of(parts, "SDFH", "R")][0] = "SDFHx2_ASAP7_75t_R"
    write("eco_touched.def", "ECO over the touched limit: 8 of 240", parts)

    parts = good(base_components())
    parts[cell_of(parts, "AND2", "R")][2] += 660
    write("eco_moved.def", "ECO with a 5.16 um move (3.70 um straight)", parts)

    parts = base_components()
    for skip in range(4):
        parts[cell_of(parts, "INV", "R", skip)][0] = "INVx1_ASAP7_75t_SL"
    write("eco_slvt.def", "ECO over the SLVT share: 61 of 239 cells", parts)

    parts = base_components()
    parts[cell_of(parts, "XOR2", "R")][0] = "XNOR2x2_ASAP7_75t_R"
    write("eco_function.def", "ECO that changes a gate's function", parts)

    parts = base_components()
    parts["u_memory.u_macro"][1] += 540
    write("eco_macro.def", "ECO that moves the memory by 0.54 um", parts)

    write("eco_malformed.def", "ECO whose component u_logic.cell_010 has no y coordinate", good(base_components()),
          broken="    - u_logic.cell_010 NAND2x1_ASAP7_75t_R + PLACED ( 9720 ) N ;")


if __name__ == "__main__":
    main()
