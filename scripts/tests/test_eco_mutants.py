# ECO mutant script tests

import importlib.util
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "eco_mutants.py"
spec = importlib.util.spec_from_file_location("eco_mutants", SCRIPT)
eco_mutants = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_mutants)


def write(path, text):
    path.write_text(text)
    return path


# read a list of two mutants, one over two lines
def test_reads_mutants(tmp_path):
    listed = write(tmp_path / "mutants.txt", "# list\nname: a\nfile: rtl/x.sv\nfrom: x <= 1;\nto: x <= 0;\n\n"
                   "name: b\nfile: rtl/x.sv\nfrom: if (y) begin\\n  x\nto: if (z) begin\\n  x\n")
    mutants = eco_mutants.read_mutants(listed)
    assert [mutant["name"] for mutant in mutants] == ["a", "b"]
    assert mutants[1]["from"] == "if (y) begin\n  x"


# stop on a line that is no key, and on a mutant without its change
@pytest.mark.parametrize("text", ["name: a\nfile: rtl/x.sv\nfrom x\nto: y\n", "name: a\nfile: rtl/x.sv\nto: y\n"])
def test_rejects_bad_lists(tmp_path, text):
    with pytest.raises(SystemExit):
        eco_mutants.read_mutants(write(tmp_path / "mutants.txt", text))


# a change whose text does not stand exactly once is an error, not a catch
def test_unmatched_text_is_an_error(tmp_path):
    source = tmp_path / "src"
    (source / "rtl").mkdir(parents=True)
    write(source / "rtl" / "x.sv", "x <= 1;\nx <= 1;\n")
    mutant = {"name": "twice", "file": "rtl/x.sv", "from": "x <= 1;", "to": "x <= 0;"}
    _, verdict, detail = eco_mutants.run_mutant(mutant, source, tmp_path / "work", ["regport"], 1, 10)
    assert verdict == "error"
    assert "2 times" in detail


# a source whose bench file list cannot be written fails before any mutant is built
def test_source_without_bench_fails(tmp_path, monkeypatch, capsys):
    source = tmp_path / "src"
    (source / "rtl").mkdir(parents=True)
    listed = write(tmp_path / "mutants.txt", "name: a\nfile: rtl/x.sv\nfrom: x <= 1;\nto: x <= 0;\n")
    monkeypatch.setattr(sys, "argv", ["eco_mutants.py", "--source", str(source), "--mutants", str(listed),
                                      "--runs", "regport", "--out", str(tmp_path / "work")])
    assert eco_mutants.main() == 1
    assert "file list was not written" in capsys.readouterr().out
