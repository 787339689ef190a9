# Bank activity script tests

import importlib.util
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "bank_activity.py"
spec = importlib.util.spec_from_file_location("bank_activity", SCRIPT)
bank_activity = importlib.util.module_from_spec(spec)
spec.loader.exec_module(bank_activity)

BANK = "ACTIVITY bank mlfq_tb.dut.u_partition2.u_table.g_way[7].g_bank[1].u_sram.u_enable_counter"
MACRO = "ACTIVITY macro mlfq_tb.dut.u_partition2.u_table.g_way[7].g_bank[1].u_sram.u_macro.u_clock_counter"


# join the wrapper's and the macro's counts of one bank
def test_reads_counts():
    counts = bank_activity.parse(f"noise\n{BANK} cycles 100 reads 40 writes 3\n{MACRO} rclk 40 wclk 3\n")
    assert counts == {(2, 7, 1): {"cycles": 100, "reads": 40, "writes": 3, "rclk": 40, "wclk": 3}}


# stop on a line without its counts, outside the flow table, or given twice
@pytest.mark.parametrize("text", [
    f"{BANK} cycles 100 reads 40\n",
    "ACTIVITY bank mlfq_tb.dut.u_binner.u_counter cycles 1 reads 1 writes 1\n",
    f"{BANK} cycles 100 reads 40 writes 3\n{BANK} cycles 100 reads 40 writes 3\n",
])
def test_rejects_bad_lines(text):
    with pytest.raises(ValueError):
        bank_activity.parse(text)


# read the reference model's counts
def test_reads_expected(tmp_path):
    path = tmp_path / "banks.txt"
    path.write_text("// generated\nedges 6291\n// partition way bank reads writes\n0 0 0 3200 263\n3 9 1 2922 88\n")
    assert bank_activity.read_expected(path) == (6291, {(0, 0, 0): (3200, 263), (3, 9, 1): (2922, 88)})


# stop on a file without its edge count, with a bank given twice, or with a line it cannot read
@pytest.mark.parametrize("text", [
    "0 0 0 3200 263\n",
    "edges 6291\n0 0 0 3200 263\n0 0 0 3200 263\n",
    "edges 6291\n0 0 0 3200\n",
    "edges 6291\nedges 6290\n",
])
def test_rejects_bad_expected(tmp_path, text):
    path = tmp_path / "banks.txt"
    path.write_text(text)
    with pytest.raises(ValueError):
        bank_activity.read_expected(path)
