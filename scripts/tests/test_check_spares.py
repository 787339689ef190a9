# Spare island check tests

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "check_spares.py"

ROLES = "inv_a:INVx1 nand2:NAND2x1 dff_a:DFFx1 tiehi:TIEHIx1 tielo:TIELOx1"


def macro(name, width, pins, kind="CORE"):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY 0.270 ;"]
    for pin, direction, use in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {pin}"]
    return "\n".join(lines + [f"END {name}", ""])


POWER = [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
LEF = "".join([
    macro("INVx1", 0.162, [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")] + POWER),
    macro("NAND2x1", 0.216, [("A", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")] + POWER),
    macro("DFFx1", 1.080, [("CLK", "INPUT", "CLOCK"), ("D", "INPUT", "SIGNAL"), ("QN", "OUTPUT", "SIGNAL")] + POWER),
    macro("TIEHIx1", 0.162, [("H", "OUTPUT", "SIGNAL")] + POWER, "CORE TIEHIGH"),
    macro("TIELOx1", 0.162, [("L", "OUTPUT", "SIGNAL")] + POWER, "CORE TIELOW"),
    macro("TAPCELL", 0.108, POWER, "CORE WELLTAP"),
])


def layout(far=None, drop=(), both_loaded=None, unrouted_bit=None, clock_high=False, driven_output=False,
           revision=True, tie_far_bit=None, in_use=None):
    """DEF of a small level: a row of function cells, two islands and, at the top, eight revision pairs."""
    units = 1000
    components = []
    nets = {}

    def place(name, master, x, y):
        if name not in drop:
            components.append(f"- {name} {master} + PLACED ( {int(x * units)} {int(y * units)} ) N ;")

    def connect(net, name, pin):
        if name not in drop:
            nets.setdefault(net, []).append(f"( {name} {pin} )")

    # function cells every 5 um along y = 10, taps beside them
    for index in range(12):
        place(f"u_logic{index}", "INVx1", 5.0 * index, 10.0)
        place(f"tap{index}", "TAPCELL", 5.0 * index + 2.0, 40.0)
    if far:
        place("u_far", "INVx1", *far)

    # islands at x = 10 and x = 40
    for number, x in ((0, 10.0), (1, 40.0)):
        cells = {role: f"spare_island{number}_{role}" for role in ("inv_a", "nand2", "dff_a", "tiehi", "tielo")}
        high, low = f"spare_island{number}_high", f"spare_island{number}_low"
        for offset, (role, master) in enumerate((("inv_a", "INVx1"), ("nand2", "NAND2x1"), ("dff_a", "DFFx1"),
                                                  ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1"))):
            place(cells[role], master, x + 1.2 * offset, 12.0)
        connect(high, cells["tiehi"], "H")
        connect(low, cells["tielo"], "L")
        connect(high, cells["inv_a"], "A")
        connect(high, cells["nand2"], "A")
        connect(low, cells["nand2"], "B")
        connect(high if clock_high else low, cells["dff_a"], "CLK")
        connect(low, cells["dff_a"], "D")
        if driven_output:
            connect("n_logic", cells["nand2"], "Y")
            connect("n_logic", "u_logic0", "A")
        if number == in_use:
            connect("n_change", cells["nand2"], "Y")
            connect("n_change", "u_logic3", "A")

    # revision pairs: the low tie feeds an inverter pair into read_data[i], the high one is open
    if revision:
        for bit in range(8):
            prefix = f"u_regfile.u_metal_revision.g_bit\\[{bit}\\]"
            flop = f"u_regfile.read_data\\[{bit}\\]$_DFF_P_"
            place(f"{prefix}.u_high", "TIEHIx1", 60.0 if bit == tie_far_bit else 20.0 + bit, 14.0)
            place(f"{prefix}.u_low", "TIELOx1", 20.0 + bit, 15.0)
            place(f"u_regfile.mux{bit}", "INVx1", 20.0 + bit, 16.0)
            place(f"u_regfile.buf{bit}", "INVx1", 20.0 + bit, 17.0)
            place(flop, "DFFx1", 20.0 + bit, 18.0)
            connect(f"revision_low{bit}", f"{prefix}.u_low", "L")
            if bit == unrouted_bit:
                connect(f"revision_low{bit}", "u_logic5", "A")
            else:
                connect(f"revision_low{bit}", f"u_regfile.mux{bit}", "A")
            connect(f"mux_out{bit}", f"u_regfile.mux{bit}", "Y")
            connect(f"mux_out{bit}", f"u_regfile.buf{bit}", "A")
            connect(f"read_value{bit}", f"u_regfile.buf{bit}", "Y")
            connect(f"read_value{bit}", flop, "D")
            connect(f"revision_high{bit}", f"{prefix}.u_high", "H")
            if bit == both_loaded:
                connect(f"revision_high{bit}", f"u_regfile.buf{bit}", "A")

    net_lines = [f"- {net} {' '.join(pins)} + USE SIGNAL ;" for net, pins in nets.items()]
    return "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN small ;",
        f"UNITS DISTANCE MICRONS {units} ;", "DIEAREA ( 0 0 ) ( 100000 50000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"NETS {len(net_lines)} ;", *net_lines, "END NETS", "END DESIGN", ""])


def run(tmp_path, text, cells=ROLES, revision=True, extra=()):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "small.def").write_text(text)
    command = [sys.executable, str(SCRIPT), "--def", str(tmp_path / "small.def"), "--lef", str(tmp_path / "cells.lef"),
               "--cells", cells, "--tie-high", "TIEHIx1", "--tie-low", "TIELOx1"]
    if revision:
        command += ["--revision", "u_regfile.u_metal_revision"]
    command += list(extra)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_clean_layout_passes(tmp_path):
    code, out = run(tmp_path, layout())
    assert code == 0
    assert "islands: 2, 10 spare cells" in out
    assert "u_low drives revision_low3 to u_regfile.read_data[3]$_DFF_P_" in out
    assert "check_spares: PASS" in out


def test_partition_without_revision_passes(tmp_path):
    code, out = run(tmp_path, layout(revision=False), revision=False)
    assert code == 0
    assert "revision" not in out


def test_missing_island_cell_fails(tmp_path):
    code, out = run(tmp_path, layout(drop={"spare_island1_nand2"}))
    assert code == 1
    assert "FAIL  island1: nand2 missing" in out


def test_missing_island_tie_fails(tmp_path):
    code, out = run(tmp_path, layout(drop={"spare_island0_tielo"}))
    assert code == 1
    assert "FAIL  island0: tielo missing" in out


def test_missing_revision_tie_fails(tmp_path):
    code, out = run(tmp_path, layout(drop={"u_regfile.u_metal_revision.g_bit\\[3\\].u_high"}))
    assert code == 1
    assert "FAIL  revision/bit3: u_high missing" in out


def test_cell_far_from_every_island_fails(tmp_path):
    code, out = run(tmp_path, layout(far=(90.0, 45.0)))
    assert code == 1
    assert "FAIL  distance: worst" in out and "u_far" in out


def test_both_ties_loaded_fails(tmp_path):
    code, out = run(tmp_path, layout(both_loaded=5))
    assert code == 1
    assert "FAIL  revision/bit5: 2 ties loaded, one expected" in out


def test_tie_that_misses_the_read_data_fails(tmp_path):
    code, out = run(tmp_path, layout(unrouted_bit=2))
    assert code == 1
    assert "FAIL  revision/bit2: u_low net revision_low2 does not reach read data bit 2" in out


def test_revision_tie_far_from_the_read_data_fails(tmp_path):
    code, out = run(tmp_path, layout(tie_far_bit=6))
    assert code == 1
    assert "FAIL  revision/bit6: u_high 35.7 um from the read data flops" in out


def test_spare_flop_clock_on_high_fails(tmp_path):
    code, out = run(tmp_path, layout(clock_high=True))
    assert code == 1
    assert "dff_a/CLK clock on spare_island0_high" in out


def test_loaded_spare_output_fails(tmp_path):
    code, out = run(tmp_path, layout(driven_output=True))
    assert code == 1
    assert "nand2/Y drives n_logic" in out


def test_master_other_than_configured_fails(tmp_path):
    code, out = run(tmp_path, layout(), cells=ROLES.replace("inv_a:INVx1", "inv_a:NAND2x1"))
    assert code == 1
    assert "inv_a is INVx1, not NAND2x1" in out


def test_empty_cell_list_fails(tmp_path):
    code, out = run(tmp_path, layout(), cells=" ")
    assert code == 1
    assert "SPARE_ISLAND_CELLS is empty" in out


def test_def_without_nets_fails(tmp_path):
    text = layout().split("NETS")[0] + "END DESIGN\n"
    code, out = run(tmp_path, text)
    assert code == 1
    assert "has no NETS section" in out


def test_island_in_use_by_a_change_passes(tmp_path):
    code, out = run(tmp_path, layout(in_use=1), extra=["--in-use", "nand2"])
    assert code == 0
    assert "pass  islands/in_use: island1: nand2 in use by the change" in out
    assert "pass  island1: 5 cells, 4 of them spare and complete" in out
    assert "islands: 2, 9 spare cells" in out


def test_in_use_without_the_change_fails(tmp_path):
    code, out = run(tmp_path, layout(), extra=["--in-use", "nand2"])
    assert code == 1
    assert "FAIL  islands/in_use: 0 islands with exactly nand2 in use, one expected" in out


def test_in_use_at_two_islands_fails(tmp_path):
    code, out = run(tmp_path, layout(driven_output=True), extra=["--in-use", "nand2"])
    assert code == 1
    assert "FAIL  islands/in_use: 2 islands with exactly nand2 in use, one expected: island0, island1" in out


def test_in_use_of_another_role_fails(tmp_path):
    code, out = run(tmp_path, layout(in_use=0), extra=["--in-use", "inv_a"])
    assert code == 1
    assert "FAIL  islands/in_use: 0 islands with exactly inv_a in use" in out
    assert "nand2/Y drives n_change" in out


def test_in_use_of_a_tie_fails(tmp_path):
    code, out = run(tmp_path, layout(), extra=["--in-use", "tiehi"])
    assert code == 1
    assert "--in-use names roles that are not island gates" in out
