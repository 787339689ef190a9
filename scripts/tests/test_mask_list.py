# Mask list tests

import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parents[1] / "mask_list.py"
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable

LAYERS = {(1, 0): "well drawing", (7, 0): "Gate drawing", (18, 0): "V0 drawing", (19, 0): "M1 drawing",
          (20, 0): "M2 drawing", (21, 0): "V1 drawing", (100, 0): "BOUNDARY drawing"}

INVERTER = [(1, (0, 0, 162, 270)), (7, (40, 0, 60, 270)), (18, (70, 100, 90, 120)), (19, (60, 90, 100, 130)),
            (100, (0, 0, 162, 270))]
PLACEMENTS = [(0, 0), (1000, 0)]
ROUTE = [(19, (0, 500, 900, 520)), (21, (880, 500, 900, 520)), (20, (880, 400, 900, 800))]


def layer_map():
    entries = [f" <properties>\n  <name>{layer}    / {datatype}     {name}</name>\n  <source>{layer}/{datatype}@1</source>\n"
               " </properties>" for (layer, datatype), name in LAYERS.items()]
    return "<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<layer-properties>\n" + "\n".join(entries) + "\n</layer-properties>\n"


def write_gds(path, cell_shapes=INVERTER, placements=PLACEMENTS, top_shapes=ROUTE, top_first=False, spare=False,
              via=False):
    """A top that places one inverter cell a few times and routes over it."""
    layout = db.Layout()
    layout.dbu = 0.001
    if top_first:
        top = layout.create_cell("small")
    cell = layout.create_cell("INVx1")
    if not top_first:
        top = layout.create_cell("small")
    for layer, box in cell_shapes:
        cell.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
    for x, y in placements:
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, y))))
    for layer, box in top_shapes:
        top.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
    top.shapes(layout.layer(19, 0)).insert(db.Text("out", db.Trans(db.Vector(10, 510))))
    if spare:
        tie = layout.create_cell("TIEHIx1")
        tie.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 162, 270))
        tie.shapes(layout.layer(19, 0)).insert(db.Box(60, 90, 100, 130))
        top.insert(db.CellInstArray(tie.cell_index(), db.Trans(db.Vector(2000, 0))))
    if via:
        cut = layout.create_cell("VIA_VIA12")
        for layer in (19, 20, 21):
            cut.shapes(layout.layer(layer, 0)).insert(db.Box(-9, -9, 9, 9))
        top.insert(db.CellInstArray(cut.cell_index(), db.Trans(db.Vector(890, 700))))
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    return path


def set_year(path, year):
    """Rewrite the library's modification year, the first date after the HEADER record."""
    data = bytearray(path.read_bytes())
    assert data[2] == 0x00 and data[8] == 0x01
    data[10:12] = year.to_bytes(2, "big")
    path.write_bytes(bytes(data))


def run(tmp_path, base, new):
    (tmp_path / "layers.lyp").write_text(layer_map())
    report = tmp_path / "checks" / "mask_list.txt"
    result = subprocess.run([PYTHON, str(SCRIPT), "--base", str(base), "--new", str(new),
                             "--layers", str(tmp_path / "layers.lyp"), "--out", str(report)],
                            capture_output=True, text=True, cwd=tmp_path)
    print(result.stdout, result.stderr)
    assert report.is_file()
    text = report.read_text()
    assert text in result.stdout
    return result.returncode, text


def layer_lines(text):
    return [line for line in text.splitlines() if line.startswith(("layer ", "base layer "))]


def test_identical_layouts_pass(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    new = write_gds(tmp_path / "new" / "small.gds", top_first=True)
    set_year(new, 2001)
    assert base.read_bytes() != new.read_bytes()
    code, text = run(tmp_path, base, new)
    assert code == 0
    assert text.splitlines()[0] == "# Mask list of small, written by scripts/mask_list.py"
    assert layer_lines(text) == []
    assert text.splitlines()[-1] == "mask_list: PASS, 0 layers changed"


def test_added_metal_shape_lists_its_layer(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    new = write_gds(tmp_path / "new" / "small.gds", top_shapes=ROUTE + [(20, (200, 400, 220, 900))])
    code, text = run(tmp_path, base, new)
    assert code == 0
    assert layer_lines(text) == ["layer M2 drawing (20/0): 1 shapes differ, 0 in the base only and 1 in the new only"]
    assert "cell small: own shapes differ on M2 drawing" in text
    assert text.splitlines()[-1] == "mask_list: PASS, 1 layers changed: M2"


def test_moved_cell_fails_on_its_base_layers(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    new = write_gds(tmp_path / "new" / "small.gds", placements=[(0, 0), (1054, 0)])
    code, text = run(tmp_path, base, new)
    assert code == 1
    assert "  instance INVx1 at 1.0000,0.0000 r0 in the base only" in text
    assert "  instance INVx1 at 1.0540,0.0000 r0 in the new only" in text
    assert "base layer Gate drawing (7/0): 2 shapes differ, 1 in the base only and 1 in the new only" in text
    assert "layer M1 drawing (19/0): 2 shapes differ, 1 in the base only and 1 in the new only" in text
    assert "M2 drawing" not in text
    assert text.splitlines()[-1] == "mask_list: FAIL, base layers differ: well Gate V0"


def test_missing_file_fails(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    code, text = run(tmp_path, base, tmp_path / "new" / "small.gds")
    assert code == 1
    assert text.splitlines()[-1].startswith("mask_list: FAIL, ")
    assert text.splitlines()[-1].endswith("new/small.gds does not exist")


def test_unreadable_file_fails(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    new = tmp_path / "new" / "small.gds"
    new.parent.mkdir()
    new.write_bytes(base.read_bytes()[:300])
    code, text = run(tmp_path, base, new)
    assert code == 1
    assert text.splitlines()[-1].startswith("mask_list: FAIL, ")


def test_changed_cell_shape_fails(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    wider = [(layer, (40, 0, 62, 270) if layer == 7 else box) for layer, box in INVERTER]
    new = write_gds(tmp_path / "new" / "small.gds", cell_shapes=wider)
    code, text = run(tmp_path, base, new)
    assert code == 1
    assert "cell INVx1: own shapes differ on Gate drawing" in text
    assert layer_lines(text) == ["base layer Gate drawing (7/0): 4 shapes differ, 2 in the base only and 2 in the new only"]
    assert text.splitlines()[-1] == "mask_list: FAIL, base layer Gate differs"


def test_same_geometry_written_otherwise_passes(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    halves = [shape for shape in INVERTER if shape[0] != 7] + [(7, (40, 0, 60, 135)), (7, (40, 135, 60, 270))]
    new = write_gds(tmp_path / "new" / "small.gds", cell_shapes=halves)
    code, text = run(tmp_path, base, new)
    assert code == 0
    assert "cell INVx1 layer Gate drawing (7/0): 1 and 2 shapes, the same geometry" in text
    assert layer_lines(text) == []


def test_cell_in_one_file_only_fails(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    new = write_gds(tmp_path / "new" / "small.gds", spare=True)
    code, text = run(tmp_path, base, new)
    assert code == 1
    assert "cell TIEHIx1: in the new GDS only" in text
    assert layer_lines(text) == ["base layer well drawing (1/0): 1 shapes differ, 0 in the base only and 1 in the new only",
                                 "layer M1 drawing (19/0): 1 shapes differ, 0 in the base only and 1 in the new only"]
    assert text.splitlines()[-1] == ("mask_list: FAIL, 1 cells with base layers in the new GDS only (TIEHIx1); "
                                     "base layer well differs")


def test_new_via_cell_passes(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    new = write_gds(tmp_path / "new" / "small.gds", via=True)
    code, text = run(tmp_path, base, new)
    assert code == 0
    assert "cell VIA_VIA12: in the new GDS only" in text
    assert text.splitlines()[-1] == "mask_list: PASS, 3 layers changed: M1 M2 V1"


def test_layer_outside_the_map_fails(tmp_path):
    base = write_gds(tmp_path / "base" / "small.gds")
    new = write_gds(tmp_path / "new" / "small.gds", top_shapes=ROUTE + [(63, (0, 0, 10, 10))])
    code, text = run(tmp_path, base, new)
    assert code == 1
    assert text.splitlines()[-1] == "mask_list: FAIL, layer 63/0 is not in the layer map"
