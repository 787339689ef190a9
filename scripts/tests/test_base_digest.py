# Base digest tests

import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "base_digest.py"
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable

LAYERS = {(1, 0): "well drawing", (7, 0): "Gate drawing", (18, 0): "V0 drawing", (19, 0): "M1 drawing",
          (20, 0): "M2 drawing", (100, 0): "BOUNDARY drawing"}


def layer_map():
    entries = [f" <properties>\n  <name>{layer}    / {datatype}     {name}</name>\n  <source>{layer}/{datatype}@1</source>\n"
               " </properties>" for (layer, datatype), name in LAYERS.items()]
    return "<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<layer-properties>\n" + "\n".join(entries) + "\n</layer-properties>\n"


def record(kind, data_type, data=b""):
    return (len(data) + 4).to_bytes(2, "big") + bytes([kind, data_type]) + data


def integers(values, size=4):
    return b"".join(int(value).to_bytes(size, "big", signed=True) for value in values)


def name(text):
    data = text.encode()
    return data + b"\0" * (len(data) % 2)


def boundary(layer, box):
    x0, y0, x1, y1 = box
    return (record(0x08, 0x00) + record(0x0D, 0x02, integers([layer], 2)) + record(0x0E, 0x02, integers([0], 2))
            + record(0x10, 0x03, integers([x0, y0, x1, y0, x1, y1, x0, y1, x0, y0])) + record(0x11, 0x00))


def structure(title, body):
    dates = integers([2025, 1, 2, 3, 4, 5] * 2, 2)
    return record(0x05, 0x02, dates) + record(0x06, 0x06, name(title)) + body + record(0x07, 0x00)


def gds(cell_shapes, placements, top_shapes=()):
    """A library with one cell and a top that places it and may carry shapes of its own."""
    dates = integers([2025, 1, 2, 3, 4, 5] * 2, 2)
    units = bytes.fromhex("3E4189374BC6A7EF") + bytes.fromhex("3944B82FA09B5A54")
    cell = structure("INVx1", b"".join(boundary(layer, box) for layer, box in cell_shapes))
    references = b"".join(record(0x0A, 0x00) + record(0x12, 0x06, name("INVx1")) + record(0x10, 0x03, integers(xy))
                          + record(0x11, 0x00) for xy in placements)
    top = structure("small", references + b"".join(boundary(layer, box) for layer, box in top_shapes))
    return (record(0x00, 0x02, integers([600], 2)) + record(0x01, 0x02, dates) + record(0x02, 0x06, name("lib"))
            + record(0x03, 0x05, units) + cell + top + record(0x04, 0x00))


INVERTER = [(1, (0, 0, 162, 270)), (7, (40, 0, 60, 270)), (18, (70, 100, 90, 120)), (19, (60, 90, 100, 130))]


def layout_def(moved=0):
    return "\n".join(["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "DIEAREA ( 0 0 ) ( 2000 1000 ) ;", "COMPONENTS 2 ;",
                      "- u_b INVx1 + PLACED ( 1000 0 ) FS ;",
                      f"- u_a INVx1 + PLACED ( {moved} 0 ) N ;", "END COMPONENTS", "END DESIGN", ""])


def write(tmp_path, tag, def_text, gds_bytes):
    folder = tmp_path / tag
    folder.mkdir()
    (folder / "small.def").write_text(def_text)
    (folder / "small.gds").write_bytes(gds_bytes)
    (tmp_path / "layers.lyp").write_text(layer_map())
    result = subprocess.run([PYTHON, str(SCRIPT), "write", "--level", "small", "--def", str(folder / "small.def"),
                             "--gds", str(folder / "small.gds"), "--layers", str(tmp_path / "layers.lyp"),
                             "--out", str(folder / "digest.txt")], capture_output=True, text=True, cwd=tmp_path)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout, folder / "digest.txt"


def compare(committed, built):
    result = subprocess.run([PYTHON, str(SCRIPT), "compare", str(committed), str(built)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def base(tmp_path):
    return write(tmp_path, "base", layout_def(), gds(INVERTER, [(0, 0), (1000, 0)]))


def test_equal_runs_give_equal_files(tmp_path):
    code, out, first = base(tmp_path)
    assert code == 0
    code, out, second = write(tmp_path, "again", layout_def(), gds(INVERTER, [(0, 0), (1000, 0)]))
    assert code == 0
    lines = second.read_text().splitlines()
    assert lines[0] == "# Base digest of small, written by scripts/base_digest.py"
    assert "instance u_a INVx1 0 0 N" in lines and "instance u_b INVx1 1000 0 FS" in lines
    assert [line for line in lines if line.startswith("layer 1/0 well_drawing")][0].endswith(" 2")
    assert "layer 19/0" not in second.read_text()
    assert [line for line in first.read_text().splitlines() if not line.startswith("#")] == \
        [line for line in lines if not line.startswith("#")]
    assert compare(first, second)[0] == 0


def test_moved_cell_fails(tmp_path):
    _, _, committed = base(tmp_path)
    code, _, built = write(tmp_path, "moved", layout_def(moved=54), gds(INVERTER, [(0, 0), (1000, 0)]))
    assert code == 0
    code, out = compare(committed, built)
    assert code == 1
    assert "instance u_a: INVx1 0 0 N -> INVx1 54 0 N" in out
    assert "FAIL, 1 instances and 0 layers differ" in out


def test_changed_base_layer_fails(tmp_path):
    _, _, committed = base(tmp_path)
    changed = [(layer, (40, 0, 62, 270) if layer == 7 else box) for layer, box in INVERTER]
    code, _, built = write(tmp_path, "gate", layout_def(), gds(changed, [(0, 0), (1000, 0)]))
    assert code == 0
    code, out = compare(committed, built)
    assert code == 1
    assert "layer 7/0: Gate_drawing" in out
    assert "FAIL, 0 instances and 1 layers differ" in out


def test_base_shape_at_the_top_fails(tmp_path):
    _, _, committed = base(tmp_path)
    code, _, built = write(tmp_path, "top", layout_def(), gds(INVERTER, [(0, 0), (1000, 0)], [(18, (0, 500, 20, 520))]))
    code, out = compare(committed, built)
    assert code == 1
    assert "layer 18/0: V0_drawing" in out and " 2 -> V0_drawing" in out


def test_metal_change_passes(tmp_path):
    _, _, committed = base(tmp_path)
    code, _, built = write(tmp_path, "metal", layout_def(), gds(INVERTER, [(0, 0), (1000, 0)], [(20, (0, 500, 900, 520))]))
    assert code == 0
    code, out = compare(committed, built)
    assert code == 0
    assert "PASS, 2 instances and 3 layers equal" in out


def test_layer_outside_the_map_fails(tmp_path):
    code, out, _ = write(tmp_path, "unknown", layout_def(), gds(INVERTER + [(63, (0, 0, 10, 10))], [(0, 0)]))
    assert code == 1
    assert "layer 63/0 is not in the layer map" in out


def test_missing_committed_digest_fails(tmp_path):
    _, _, built = base(tmp_path)
    code, out = compare(tmp_path / "runs" / "small.txt", built)
    assert code == 1
    assert "small.txt does not exist" in out


def test_unplaced_instance_fails(tmp_path):
    text = layout_def().replace("+ PLACED ( 0 0 ) N", "+ UNPLACED")
    code, out, _ = write(tmp_path, "unplaced", text, gds(INVERTER, [(0, 0)]))
    assert code == 1
    assert "unplaced or unreadable component" in out
