#!/usr/bin/env python3
"""Bad DEF cases for the spare report."""

import argparse
import os

# A 20 um square of 100 logic cells, 10 of them registers, a clock buffer, and one group of two
# spares (a flop and an inverter) at its centre: a share of 2.0%
UNITS = 1000
GROUP = [
    ("spare_g000_tielo", "TIELOx1_ASAP7_75t_R"),
    ("spare_g000_tiehi", "TIEHIx1_ASAP7_75t_R"),
    ("spare_g000_flop_0", "SDFHx1_ASAP7_75t_R"),
    ("spare_g000_inv_0", "INVx1_ASAP7_75t_R"),
]


def logic_cells(count):
    cells = []
    for index in range(count):
        master = "SDFHx1_ASAP7_75t_R" if index % 10 == 0 else "AND2x2_ASAP7_75t_R"
        x = (index % 10) * 2.0
        y = (index // 10) * 2.16
        cells.append((f"u_logic.cell{index}", master, x, y))
    return cells


def good():
    components = logic_cells(100)
    components.append(("clkbuf_0", "BUFx4_ASAP7_75t_R", 4.0, 10.8))
    for number, (name, master) in enumerate(GROUP):
        components.append((name, master, 9.0 + number * 0.5, 9.72))
    nets = {
        "spare_g000_lo": [("spare_g000_tielo", "L")] + [("spare_g000_flop_0", pin) for pin in ("CLK", "D", "SE", "SI")],
        "spare_g000_hi": [("spare_g000_tiehi", "H"), ("spare_g000_inv_0", "A")],
        "clk": [("PIN", "clk"), ("clkbuf_0", "A")],
        "clknet_0": [("clkbuf_0", "Y")] + [(f"u_logic.cell{index}", "CLK") for index in range(0, 100, 10)],
        "data_0": [("u_logic.cell1", "Y"), ("u_logic.cell2", "A")],
    }
    uses = {"clk": "CLOCK", "clknet_0": "CLOCK"}
    inserted = [(name, master) for name, master in GROUP if "_tie" not in name]
    return components, nets, uses, inserted


def write_def(path, components, nets, uses, count_offset=0):
    lines = ["VERSION 5.8 ;", "DESIGN spare_case ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", f"COMPONENTS {len(components) + count_offset} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        text = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        use = f" + USE {uses[name]}" if name in uses else ""
        lines.append(f"    - {name} {text}{use} ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    cases = {}

    # The good case, which must pass
    cases["good"] = good() + (0, "spare_report: PASS")

    # Too few spares for the logic, and too many
    components, nets, uses, inserted = good()
    components += [(f"u_more.cell{index}", "AND2x2_ASAP7_75t_R", 20.0 + (index % 5), (index // 5) * 0.27) for index in range(60)]
    cases["share_low"] = (components, nets, uses, inserted, 0, "FAIL spare share")
    components, nets, uses, inserted = good()
    components = [cell for cell in components if not cell[0].startswith("u_logic.cell") or int(cell[0][12:]) < 60]
    cases["share_high"] = (components, nets, uses, inserted, 0, "FAIL spare share")

    # A register, then a gate, far from every spare
    components, nets, uses, inserted = good()
    components = [(name, master, 60.0 if name == "u_logic.cell90" else x, y) for name, master, x, y in components]
    cases["far_register"] = (components, nets, uses, inserted, 0, "reach no spare flop")
    components, nets, uses, inserted = good()
    components = [(name, master, 45.0 if name == "u_logic.cell5" else x, y) for name, master, x, y in components]
    cases["far_gate"] = (components, nets, uses, inserted, 0, "reach no spare gate")

    # A spare removed, one resized, one named outside the plan's pattern
    components, nets, uses, inserted = good()
    components = [cell for cell in components if cell[0] != "spare_g000_inv_0"]
    nets["spare_g000_hi"] = [("spare_g000_tiehi", "H")]
    cases["missing"] = (components, nets, uses, inserted, 0, "spare_g000_inv_0 is missing")
    components, nets, uses, inserted = good()
    components = [(name, "INVx2_ASAP7_75t_R" if name == "spare_g000_inv_0" else master, x, y) for name, master, x, y in components]
    cases["resized"] = (components, nets, uses, inserted, 0, "inserted as INVx1")

    # A spare put into service: output driving logic, input taken off the tie net
    components, nets, uses, inserted = good()
    nets["data_1"] = [("spare_g000_inv_0", "Y"), ("u_logic.cell3", "A")]
    cases["output_used"] = (components, nets, uses, inserted, 0, "not free: output Y")
    components, nets, uses, inserted = good()
    nets["spare_g000_hi"] = [("spare_g000_tiehi", "H")]
    nets["data_0"].append(("spare_g000_inv_0", "A"))
    cases["input_used"] = (components, nets, uses, inserted, 0, "not free: input A")
    components, nets, uses, inserted = good()
    nets["spare_g000_lo"].append(("u_logic.cell4", "B"))
    cases["tie_shared"] = (components, nets, uses, inserted, 0, "outside its group")
    components, nets, uses, inserted = good()
    components = [cell for cell in components if cell[0] != "spare_g000_tiehi"]
    nets["spare_g000_hi"] = [("spare_g000_inv_0", "A")]
    cases["tie_missing"] = (components, nets, uses, inserted, 0, "has no tie cell")

    # A DEF that can't be read, and a cell with no view
    cases["bad_count"] = good() + (3, "cannot read the inputs")
    components, nets, uses, inserted = good()
    components.append(("u_logic.unknown", "NOSUCHCELL_ASAP7_75t_R", 1.0, 1.0))
    cases["unknown_cell"] = (components, nets, uses, inserted, 0, "no LEF view")

    for name, (components, nets, uses, inserted, count_offset, verdict) in cases.items():
        write_def(os.path.join(arguments.folder, f"{name}.def"), components, nets, uses, count_offset)
        with open(os.path.join(arguments.folder, f"{name}.inserted"), "w") as handle:
            handle.write("".join(f"{spare} {master}\n" for spare, master in inserted))
        with open(os.path.join(arguments.folder, f"{name}.verdict"), "w") as handle:
            handle.write(verdict + "\n")
        print(f"make_cases: wrote case {name}, expecting '{verdict}'")


if __name__ == "__main__":
    main()
