# Patched copy's design description tests

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "metal" / "metal_design.py"

DESIGN = {
    "top": "mlfq_demoter",
    "files": ["rtl/a.sv", "rtl/b.sv"],
    "inc": [],
    "bench": {"top": "mlfq_tb", "files": ["tb/mlfq_tb.sv"], "inc": [], "data": ["tests/cases"],
              "plusargs": ["+test=control_class"]},
    "spec": "doc/specification.rst",
    "model": "model/mlfq_model.py",
    "flow": {"config": "flow/mlfq_demoter/config.mk", "sdc": ["constraints/mlfq_demoter_func.sdc"]},
}


def make_copy(root, design, missing=()):
    copy = root / "build" / "metal" / "src"
    for path in ["rtl/a.sv", "rtl/b.sv", "tb/mlfq_tb.sv", "model/mlfq_model.py", "tests/cases/x/stim.hex"]:
        if path in missing:
            continue
        (copy / path).parent.mkdir(parents=True, exist_ok=True)
        (copy / path).write_text("\n")
    (copy / "designs").mkdir(parents=True, exist_ok=True)
    (copy / "designs" / "mlfq_demoter.json").write_text(json.dumps(design))
    return copy


def run(copy, out):
    return subprocess.run([sys.executable, str(SCRIPT), str(copy / "designs" / "mlfq_demoter.json"),
                           "--prefix", "build/metal/src/", "--out", str(out)], capture_output=True, text=True)


# every path inside the copy moves under the prefix, the flow settings stay
def test_paths_move_under_the_prefix(tmp_path):
    copy = make_copy(tmp_path, DESIGN)
    result = run(copy, tmp_path / "out.json")
    assert result.returncode == 0, result.stderr
    design = json.loads((tmp_path / "out.json").read_text())
    assert design["files"] == ["build/metal/src/rtl/a.sv", "build/metal/src/rtl/b.sv"]
    assert design["bench"]["files"] == ["build/metal/src/tb/mlfq_tb.sv"]
    assert design["bench"]["data"] == ["build/metal/src/tests/cases"]
    assert design["model"] == "build/metal/src/model/mlfq_model.py"
    assert design["bench"]["plusargs"] == ["+test=control_class"]
    assert design["flow"] == DESIGN["flow"]
    assert design["spec"] == DESIGN["spec"]


# a path that the copy lacks, or a description without its bench, fails and writes nothing
@pytest.mark.parametrize("case", ["missing file", "no bench", "not json"])
def test_bad_copy_fails(tmp_path, case):
    design = json.loads(json.dumps(DESIGN))
    missing = ()
    if case == "missing file":
        missing = ("rtl/b.sv",)
    if case == "no bench":
        del design["bench"]
    copy = make_copy(tmp_path, design, missing)
    if case == "not json":
        (copy / "designs" / "mlfq_demoter.json").write_text("{")
    result = run(copy, tmp_path / "out.json")
    assert result.returncode == 1
    assert "FAIL" in result.stderr
    assert not (tmp_path / "out.json").exists()
