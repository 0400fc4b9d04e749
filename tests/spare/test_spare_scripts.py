import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"
SIZES = {
    "INVx1_ASAP7_75t_R": 0.162, "BUFx2_ASAP7_75t_R": 0.324, "NAND2xp5_ASAP7_75t_R": 0.162,
    "NOR2xp33_ASAP7_75t_R": 0.162, "AOI21xp5_ASAP7_75t_R": 0.216, "OAI21xp5_ASAP7_75t_R": 0.216,
    "AOI22xp5_ASAP7_75t_R": 0.270, "OAI22xp5_ASAP7_75t_R": 0.270, "XOR2xp5_ASAP7_75t_R": 0.378,
    "AO22x1_ASAP7_75t_R": 0.378, "SDFHx1_ASAP7_75t_R": 1.350, "TIELOx1_ASAP7_75t_R": 0.108,
    "AOI21x1_ASAP7_75t_R": 0.324, "OAI21x1_ASAP7_75t_R": 0.324, "AOI22x1_ASAP7_75t_R": 0.432,
    "OAI22x1_ASAP7_75t_R": 0.432, "XOR2x2_ASAP7_75t_R": 0.540, "NAND2x1_ASAP7_75t_R": 0.216,
    "NOR2x1_ASAP7_75t_R": 0.216,
}
MIX = "inv:2,buf:1,nand2:1,nor2:1,aoi21:1,oai21:1,xor2:1,select:1,flop:2"


def write_lef(path):
    lines = []
    for name, width in SIZES.items():
        lines += [f"MACRO {name}", f"  SIZE {width} BY 0.27 ;", f"END {name}"]
    path.write_text("\n".join(lines) + "\n")


PINS = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "aoi21": ["A1", "A2", "B"],
        "oai21": ["A1", "A2", "B"], "xor2": ["A", "B"], "select": ["A1", "A2", "B1", "B2"],
        "flop": ["CLK", "SE", "SI", "D"]}


def write_def(path, components, rows=148, sites=740, nets=()):
    # 40 x 39.96 um of rows, 0.054 um sites
    text = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 42000 42000 ) ;"]
    for row in range(rows):
        text.append(f"ROW ROW_{row} asap7sc7p5t 1000 {1000 + row * 270} N DO {sites} BY 1 STEP 54 0 ;")
    text.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        text.append(f"    - {name} {master} + PLACED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
    text.append("END COMPONENTS")
    text.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        text.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " + USE SIGNAL ;")
    text += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(text) + "\n")


def logic_cells():
    cells = []
    for index in range(40):
        x, y = 2 + (index % 8) * 4.5, 2 + (index // 8) * 7.5
        cells.append((f"reg_{index}", "SDFHx1_ASAP7_75t_R", x, y))
        cells.append((f"inv_{index}", "INVx1_ASAP7_75t_R", x + 2, y))
        cells.append((f"nand_{index}", "NAND2xp5_ASAP7_75t_R", x + 2.5, y))
    return cells


def run(script, *arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], capture_output=True, text=True)


def plan(tmp_path, components, *placement):
    write_lef(tmp_path / "cells.lef")
    write_def(tmp_path / "start.def", components)
    return run("spare_plan.py", "--def", tmp_path / "start.def", "--mix", MIX, "--tie-loads", 20,
               "--lef", tmp_path / "cells.lef", "--room", 3, "--tcl", tmp_path / "plan.tcl", *placement)


# GROUP PLAN
def test_grid_plan_counts_and_spacing(tmp_path):
    result = plan(tmp_path, logic_cells(), "--grid", "2x2")
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "plan.tcl").read_text()
    assert len(re.findall(r"^  \{g\d\d ", text, re.M)) == 4
    # 27 inputs on ties of 20 loads need two tie cells a group
    assert len(re.findall(r"^  \{spare_g\d\d_", text, re.M)) == 4 * 11
    assert len(re.findall(r"^  \{sparetie_g\d\d_\d ", text, re.M)) == 4 * 2
    assert "4 groups, 13 cells each (11 spares, 2 tie cells for 27 inputs), 52 cells" in result.stdout
    worst = float(re.search(r"every point of the core within ([\d.]+) um", result.stdout).group(1))
    assert worst <= 15.0


def test_plan_uses_the_level_cells(tmp_path):
    result = plan(tmp_path, logic_cells(), "--grid", "2x2")
    assert result.returncode == 0
    assert "{spare_g00_flop_0 SDFHx1_ASAP7_75t_R g00}" in (tmp_path / "plan.tcl").read_text()
    assert re.search(r"nand2\s+1 x NAND2xp5_ASAP7_75t_R \(the level uses it 40 times\)", result.stdout)
    assert re.search(r"xor2\s+1 x XOR2x2_ASAP7_75t_R \(the level uses it 0 times\)", result.stdout)


def test_plan_falls_back_where_the_level_lacks_a_gate(tmp_path):
    registers = [cell for cell in logic_cells() if cell[1].startswith("SDF")]
    result = plan(tmp_path, registers, "--grid", "2x2")
    assert result.returncode == 0, result.stderr
    for function, master in (("inv", "INVx1"), ("buf", "BUFx2"), ("nor2", "NOR2x1"), ("aoi21", "AOI21x1")):
        assert re.search(rf"{function}\s+\d x {master}_ASAP7_75t_R \(the level uses it 0 times\)", result.stdout)


def test_plan_fails_without_a_scan_flop(tmp_path):
    result = plan(tmp_path, [cell for cell in logic_cells() if not cell[1].startswith("SDF")], "--grid", "2x2")
    assert result.returncode != 0
    assert "no flop cell to copy" in result.stderr


def test_cover_plan_reaches_every_register(tmp_path):
    result = plan(tmp_path, logic_cells(), "--cover", 10)
    assert result.returncode == 0, result.stdout + result.stderr
    worst = float(re.search(r"every register within ([\d.]+) um", result.stdout).group(1))
    assert worst <= 10.0
    groups = [tuple(map(float, match)) for match in
              re.findall(r"^  \{g\d\d ([\d.]+) ([\d.]+)\}", (tmp_path / "plan.tcl").read_text(), re.M)]
    for _, _, x, y in (cell for cell in logic_cells() if cell[1].startswith("SDF")):
        assert min(((x - gx) ** 2 + (y - gy) ** 2) ** 0.5 for gx, gy in groups) <= 10.0


def test_plan_fails_on_a_start_with_spares(tmp_path):
    result = plan(tmp_path, logic_cells() + [("spare_g00_inv_0", "INVx1_ASAP7_75t_R", 30, 30)], "--grid", "2x2")
    assert result.returncode != 0
    assert "already holds spare cells" in result.stderr


def test_plan_fails_without_room(tmp_path):
    # A core filled with flops leaves no row for a group
    full = [(f"reg_{row}_{column}", "SDFHx1_ASAP7_75t_R", 1 + column * 1.35, 1 + row * 0.27)
            for row in range(148) for column in range(29)]
    result = plan(tmp_path, full, "--grid", "2x2")
    assert result.returncode != 0
    assert "no room for a group" in result.stderr


# SPARE TABLE
def tie_nets(spares):
    # A group's inputs are shared between its two tie cells, 14 and 13
    nets = []
    for group in sorted({group for _, _, group in spares}):
        inputs = [(name, pin) for name, _, owner in spares if owner == group and name.startswith("spare_")
                  for pin in PINS[name.split("_")[2]]]
        for number in range(2):
            tie = f"sparetie_{group}_{number}"
            nets.append((f"{tie}_low", [(tie, "L")] + inputs[number * 14:(number + 1) * 14]))
    return nets


def placed_def(tmp_path, drop=0, change=None):
    text = (tmp_path / "plan.tcl").read_text()
    centres = {name: (float(x), float(y)) for name, x, y in re.findall(r"^  \{(g\d\d) ([\d.]+) ([\d.]+)\}", text, re.M)}
    spares = re.findall(r"^  \{(spare(?:tie)?_g\d\d_\S+) (\S+) (g\d\d)\}", text, re.M)
    components = logic_cells() + [(name, master, *centres[group]) for name, master, group in spares[drop:]]
    nets = tie_nets(spares[drop:] if drop else spares)
    if change:
        nets = change(nets)
    write_def(tmp_path / "spare.def", components, nets=nets)
    return len(spares)


def table(tmp_path):
    return run("spare_table.py", "--def", tmp_path / "spare.def", "--plan", tmp_path / "plan.tcl",
               "--csv", tmp_path / "spares.csv")


def test_table_lists_every_spare(tmp_path):
    assert plan(tmp_path, logic_cells(), "--grid", "2x2").returncode == 0
    count = placed_def(tmp_path)
    result = table(tmp_path)
    assert result.returncode == 0, result.stderr
    lines = (tmp_path / "spares.csv").read_text().splitlines()
    assert lines[0] == "group,instance,cell,kind,x_um,y_um,orientation"
    assert len(lines) == count + 1
    assert sum(line.split(",")[3] == "tie" for line in lines[1:]) == 8


def test_table_fails_on_a_missing_spare(tmp_path):
    assert plan(tmp_path, logic_cells(), "--grid", "2x2").returncode == 0
    placed_def(tmp_path, drop=1)
    result = table(tmp_path)
    assert result.returncode != 0
    assert "51 cells in 4 groups, the plan gives 52 in 4" in result.stderr


def test_table_fails_on_an_unplaced_spare(tmp_path):
    assert plan(tmp_path, logic_cells(), "--grid", "2x2").returncode == 0
    placed_def(tmp_path)
    text = (tmp_path / "spare.def").read_text()
    text = re.sub(r"(- spare_g01_inv_0 \S+) \+ PLACED \( \d+ \d+ \) N", r"\1", text)
    (tmp_path / "spare.def").write_text(text)
    result = table(tmp_path)
    assert result.returncode != 0
    assert "not placed" in result.stderr


def test_table_fails_on_a_spare_output_in_use(tmp_path):
    assert plan(tmp_path, logic_cells(), "--grid", "2x2").returncode == 0
    placed_def(tmp_path, change=lambda nets: nets + [("n1", [("inv_0", "Y"), ("spare_g02_nor2_0", "Y")])])
    result = table(tmp_path)
    assert result.returncode != 0
    assert "spare_g02_nor2_0 has Y on n1" in result.stderr


def test_table_fails_on_an_untied_input(tmp_path):
    assert plan(tmp_path, logic_cells(), "--grid", "2x2").returncode == 0
    placed_def(tmp_path, change=lambda nets: [(name, [c for c in pins if c != ("spare_g01_flop_1", "CLK")])
                                              for name, pins in nets])
    result = table(tmp_path)
    assert result.returncode != 0
    assert "spare_g01_flop_1 has 3 tied pins, its function has 4 inputs" in result.stderr


def test_table_fails_on_a_tie_over_its_loads(tmp_path):
    assert plan(tmp_path, logic_cells(), "--grid", "2x2").returncode == 0

    def one_tie(nets):
        first, second = nets[0], nets[1]
        return [(first[0], first[1] + second[1][1:])] + nets[2:]
    placed_def(tmp_path, change=one_tie)
    result = table(tmp_path)
    assert result.returncode != 0
    assert "sparetie_g00_0_low has 27 loads, more than 20" in result.stderr
