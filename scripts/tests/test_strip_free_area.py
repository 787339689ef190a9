# Strip free area tests

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "strip_free_area.py"

LEF = """
SITE core
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END core
MACRO BUFx2_ASAP7_75t_R
  SIZE 1.000 BY 1.000 ;
END BUFx2_ASAP7_75t_R
MACRO FILLERxp5_ASAP7_75t_R
  SIZE 1.000 BY 1.000 ;
END FILLERxp5_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  SIZE 1.000 BY 1.000 ;
END TAPCELL_ASAP7_75t_R
MACRO fakeram7_256x32
  SIZE 4.000 BY 6.000 ;
END fakeram7_256x32
MACRO mlfq_partition
  SIZE 50.000 BY 20.000 ;
END mlfq_partition
"""


def strip_def():
    # cells fill x 0 to 60 of the ten strip rows, fill and a tap stand east of them
    components = [f"- cell_{row}_{column} BUFx2_ASAP7_75t_R + PLACED ( {column * 1000} {row * 1000} ) N ;"
                  for row in range(10) for column in range(60)]
    components += [f"- FILLER_{row}_{column} FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( {column * 1000} {row * 1000} ) N ;"
                   for row in range(5) for column in range(64, 100)]
    components.append("- TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 80000 7000 ) N ;")
    components.append("- u_ram fakeram7_256x32 + FIXED ( 60000 0 ) N ;")
    components.append("- u_partition0 mlfq_partition + FIXED ( 0 12000 ) N ;")
    components.append("- above BUFx2_ASAP7_75t_R + PLACED ( 80000 33000 ) N ;")
    rows = [f"ROW ROW_{row} core 0 {row * 1000} N DO 100 BY 1 STEP 1000 0 ;" for row in range(10)]
    rows.append("ROW ROW_33 core 0 33000 N DO 100 BY 1 STEP 1000 0 ;")
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN mlfq_demoter ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 100000 40000 ) ;", *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN", ""])


def run_script(tmp_path, text):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "block.def").write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "block.def"),
                             "--lef", str(tmp_path / "cells.lef"), "--min-area", "50", "--span", "60", "100"],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_free_area_skips_fill_and_taps_but_not_macros(tmp_path):
    result = run_script(tmp_path, strip_def())
    assert result.returncode == 0
    assert "strip x 0.000 to 100.000 um, y 0.000 to 10.000 um" in result.stdout
    assert "free of cells 376 um2 (37.6% of the strip)" in result.stdout
    assert "span x 60.000 to 100.000 um: 1 cells and macros, 376 um2 free of 400 um2" in result.stdout
    assert "empty 1: x 64.000 to 100.000 um, y 0.000 to 10.000 um, 36.000 x 10.000 um, 360 um2" in result.stdout
    assert "empty 2" not in result.stdout


def test_truncated_def_fails(tmp_path):
    text = strip_def()
    result = run_script(tmp_path, text[:text.index("END COMPONENTS") // 2])
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "COMPONENTS" in result.stdout


def test_unplaced_component_fails(tmp_path):
    text = strip_def().replace("- TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 80000 7000 ) N ;",
                               "- TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST ;")
    result = run_script(tmp_path, text)
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "TAP_1" in result.stdout


def test_missing_input_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "none.def"),
                             "--lef", str(tmp_path / "none.lef")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "does not exist" in result.stdout
