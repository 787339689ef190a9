# Floorplan check tests

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "check_floorplan.py"

LEF = """
MACRO fakeregfile_64x64
  SIZE 8.360 BY 28.000 ;
  PIN a
    PORT
      LAYER M4 ;
      RECT 0.000 0.100 0.024 0.124 ;
    END
  END a
END fakeregfile_64x64
MACRO mlfq_partition
  SIZE 100.000 BY 150.000 ;
END mlfq_partition
MACRO fakeram7_256x32
  SIZE 8.360 BY 42.000 ;
  PIN a
    PORT
      LAYER M4 ;
      RECT 0.000 0.100 0.024 0.124 ;
    END
  END a
END fakeram7_256x32
MACRO BUFx2_ASAP7_75t_R
  SIZE 0.648 BY 0.270 ;
END BUFx2_ASAP7_75t_R
"""


def block_def(channel=10.0, pin_side="north"):
    units = 1000
    components = []
    x = 5.0
    for n in range(4):
        components.append(f"- u_partition{n} mlfq_partition + FIXED ( {int(x * units)} {int(70 * units)} ) N ;")
        x += 100.0 + channel
    width = x - channel + 5.0
    height = width / 2.0
    for n in range(8):
        components.append(f"- u_ram{n} fakeram7_256x32 + FIXED ( {int((20 + 12 * n) * units)} {int(10 * units)} ) N ;")
    pin_y = height if pin_side == "north" else 0.0
    pins = [f"- desc0_valid + NET desc0_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( 0 0 ) ( 10 10 ) "
            f"+ PLACED ( {int(50 * units)} {int(pin_y * units)} ) N ;",
            f"- result0_valid + NET result0_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( 0 0 ) ( 10 10 ) "
            f"+ PLACED ( {int(50 * units)} 0 ) N ;"]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN mlfq_demoter ;", f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( 0 0 ) ( {int(width * units)} {int(height * units)} ) ;",
        f"ROW r0 asap7sc7p5t 0 0 N DO {int(width / 0.054)} BY 1 STEP 54 0 ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS", "END DESIGN", ""])


def run_check(tmp_path, text):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "block.def").write_text(text)
    (tmp_path / "config.mk").write_text("export MAX_ROUTING_LAYER = M7\n")
    return subprocess.run([sys.executable, str(SCRIPT), "--level", "mlfq_demoter", "--def", str(tmp_path / "block.def"),
                           "--lef", str(tmp_path / "cells.lef"), "--config", str(tmp_path / "config.mk")],
                          capture_output=True, text=True)


def test_good_block_passes_its_geometry_items(tmp_path):
    result = run_check(tmp_path, block_def())
    assert "pass  partitions/channels" in result.stdout
    assert "pass  pins/desc\\d_\\w+" in result.stdout


def test_wide_channel_fails(tmp_path):
    result = run_check(tmp_path, block_def(channel=14.0))
    assert result.returncode == 1
    assert "FAIL  partitions/channels" in result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    result = run_check(tmp_path, block_def(pin_side="south"))
    assert result.returncode == 1
    assert "FAIL  pins/desc\\d_\\w+" in result.stdout


def test_missing_input_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "mlfq_partition", "--def", str(tmp_path / "none.def"),
                             "--lef", str(tmp_path / "none.lef"), "--config", str(tmp_path / "none.mk")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "does not exist" in result.stdout
