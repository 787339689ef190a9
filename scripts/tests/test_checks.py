# Own check tests

import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parents[1]
ROOT = SCRIPTS.parent
DATA = Path(__file__).resolve().parent / "data"
sys.path.insert(0, str(SCRIPTS))

import netlist  # noqa: E402


def simulator_setting(name):
    """A variable of the simulator's make include."""
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "--eval", f'show: ; @echo "$({name})"', "show"],
        cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.strip()


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def last_line(text):
    return text.strip().splitlines()[-1]


needs_simulator = pytest.mark.skipif(shutil.which(shlex.split(simulator_setting("CHECK_SIM"))[0]) is None,
                                     reason="the simulator is not installed")


# Netlist reader

def test_netlist_reads_buses_escapes_and_constants(tmp_path):
    source = tmp_path / "small.v"
    source.write_text("""
module small (a, y);
  input [2:0] a;
  output [1:0] y;
  wire \\odd.name[0] ;
  AND2x2_ASAP7_75t_R \\u_and[1]  (.A(a[2]), .B(\\odd.name[0] ), .Y(y[1]));
  XOR2x2_ASAP7_75t_R x (.A({a[1:0]}), .B(1'b1), .Y(y[0]));
  assign \\odd.name[0]  = a[0];
endmodule
""")
    modules = netlist.read([source])
    small = modules["small"]
    assert small.port_bits("a") == ["a[2]", "a[1]", "a[0]"]
    gate = small.instances[0]
    assert gate.name == "u_and[1]"
    assert gate.pins["B"] == ["odd.name[0]"]
    assert small.instances[1].pins["A"] == ["a[1]", "a[0]"]
    assert small.instances[1].pins["B"] == ["1'b1"]
    assert small.assigns == [("odd.name[0]", "a[0]")]


def test_netlist_refuses_unreadable_text(tmp_path):
    source = tmp_path / "bad.v"
    source.write_text("module bad (a); input a; @ endmodule\n")
    with pytest.raises(netlist.NetlistError):
        netlist.read([source])


# Scan shift

def scan_arguments(netlist_file, out, cells=None):
    cells = cells if cells is not None else simulator_setting("CHECK_SIM_CELLS").split()
    return [netlist_file, "--top", "scan_small", "--chains", 2, "--clocks", "clock", "--high", "scan_en",
            "--cells", *cells, "--simulator", simulator_setting("CHECK_SIM"), "--extra-cycles", 40, "--out", out]


@needs_simulator
def test_scan_shift_passes_good_chains(tmp_path):
    code, output = run("scan_shift.py", *scan_arguments(DATA / "scan_small.v", tmp_path))
    assert code == 0
    assert "scan_in[1] -> scan_out[1]: 2 flops, inverted" in output
    assert "scan_in[0] -> scan_out[0]: 3 flops, inverted" in output
    assert last_line(output).startswith("scan: PASS")


@needs_simulator
def test_scan_shift_fails_on_synchronizer_end(tmp_path):
    code, output = run("scan_shift.py", *scan_arguments(DATA / "scan_first_stage.v", tmp_path))
    assert code == 1
    assert "ends on a synchronizer's first stage" in output
    assert last_line(output).startswith("scan: FAIL")


def test_scan_shift_fails_on_broken_chain(tmp_path):
    code, output = run("scan_shift.py", *scan_arguments(DATA / "scan_broken.v", tmp_path))
    assert code == 1
    assert "stops after chain0.second" in output


@needs_simulator
def test_scan_shift_fails_on_long_chain(tmp_path):
    code, output = run("scan_shift.py", *scan_arguments(DATA / "scan_small.v", tmp_path), "--limit", 2)
    assert code == 1
    assert "holds 3 flops, over 2" in output


@needs_simulator
def test_scan_shift_simulation_catches_wrong_polarity(tmp_path):
    # An inverter model that passes its input makes the shifted stream come out true
    cells = [path for path in simulator_setting("CHECK_SIM_CELLS").split() if "_SEQ_" in path]
    cells.append(str(DATA / "wrong_inverter.v"))
    code, output = run("scan_shift.py", *scan_arguments(DATA / "scan_small.v", tmp_path, cells))
    assert code == 1
    assert "scan_out position 1: 42 of 42 shifted bits wrong" in output


@needs_simulator
def test_scan_shift_follows_chains_through_a_block(tmp_path):
    arguments = scan_arguments(DATA / "scan_pair.v", tmp_path)
    arguments[arguments.index("scan_small")] = "scan_pair"
    code, output = run("scan_shift.py", DATA / "scan_small.v", *arguments)
    assert code == 0
    assert "scan_in[0] -> scan_out[0]: 4 flops, true, ends on u_block/chain0.third" in output
    assert "scan_in[1] -> scan_out[1]: 3 flops, true, ends on u_block/chain1.second" in output
    assert "scan_small traced and simulated from its own netlist in 1 copy" in output


def test_scan_shift_fails_without_the_block_netlist(tmp_path):
    arguments = scan_arguments(DATA / "scan_pair.v", tmp_path)
    arguments[arguments.index("scan_small")] = "scan_pair"
    code, output = run("scan_shift.py", *arguments)
    assert code == 1
    assert "whose scan_small netlist was not given" in output


def test_scan_shift_fails_on_missing_netlist(tmp_path):
    code, output = run("scan_shift.py", *scan_arguments(tmp_path / "absent.v", tmp_path))
    assert code == 1
    assert "cannot read the netlist" in output


# Reset from X

def xprop_arguments(source, out):
    return [source, "--bench", SCRIPTS / "xprop" / "partition_tb.sv", "--top", "xprop_partition_tb",
            "--simulator", simulator_setting("CHECK_SIM"), "--out", out]


@needs_simulator
def test_xprop_passes_a_reset_partition(tmp_path):
    code, output = run("xprop_check.py", *xprop_arguments(DATA / "partition_reset.v", tmp_path))
    assert code == 0
    assert last_line(output).startswith("xprop: PASS")


@needs_simulator
def test_xprop_fails_on_an_unreset_output(tmp_path):
    code, output = run("xprop_check.py", *xprop_arguments(DATA / "partition_unreset.v", tmp_path))
    assert code == 1
    assert "result_valid x" in output
    assert last_line(output).startswith("xprop: FAIL")


@needs_simulator
def test_xprop_fails_at_the_top_on_an_unreset_partition(tmp_path):
    design = json.loads((ROOT / "designs" / "mlfq_demoter.json").read_text())
    sources = [ROOT / path for path in design["files"] if path != "rtl/mlfq_partition.sv"]
    sources.append(DATA / "partition_unreset.v")
    code, output = run("xprop_check.py", *sources, "--bench", SCRIPTS / "xprop" / "demoter_tb.sv",
                       "--top", "xprop_demoter_tb", "--cells", *simulator_setting("CHECK_SIM_CELLS").split(),
                       "--models", ROOT / "models" / "fakeregfile_64x64.sv", ROOT / "models" / "fakeram7_256x32.sv",
                       "--simulator", simulator_setting("CHECK_SIM"), "--out", tmp_path)
    assert code == 1
    assert "result_valid xxxx" in output
    assert last_line(output).startswith("xprop: FAIL")


def test_xprop_fails_on_missing_source(tmp_path):
    code, output = run("xprop_check.py", *xprop_arguments(tmp_path / "absent.sv", tmp_path))
    assert code == 1
    assert "missing input" in output


# Clock budgets and flat timing, on prepared reports

def flat_arguments(tmp_path, reports):
    inputs = tmp_path / "inputs"
    inputs.mkdir()
    files = {}
    for name in ("top.v", "block.v", "top.spef", "block.spef", "slow.lib", "fast.lib", "func.sdc"):
        files[name] = inputs / name
        files[name].write_text("")
    return ["--timer", f"{sys.executable} {DATA / 'fake_timer.py'}", "--top", "top",
            "--netlists", files["top.v"], files["block.v"], "--spef", files["top.spef"],
            "--blocks", "u_block0", "u_block1", "--block-spef", files["block.spef"],
            "--slow-libs", files["slow.lib"], "--fast-libs", files["fast.lib"],
            "--sdc", f"func={files['func.sdc']}", "--parasitics", "prepared", "--out", tmp_path / "out"], reports


def clock_arguments(tmp_path, reports):
    arguments, reports = flat_arguments(tmp_path, reports)
    return arguments + ["--write-lead", 10], reports


def register_file(block, read, lead):
    """Both clock pins of one register file and their gates, the write clock ahead by lead ps."""
    lines = []
    for pin, arrival in (("rclk", read), ("wclk", read - lead)):
        lines.append(f"sink core_clk {block}/rf/{pin} fakeregfile_64x64 {arrival:.1f} {arrival - 5.0:.1f}")
        lines.append(f"gate {block}/rf/{pin} {block}/rf_{pin}_gate/CLK ICGx1_ASAP7_75t_R "
                     f"{arrival - 78.0:.1f} {arrival - 80.0:.1f}")
    return lines


def write_arrivals(folder, skew_in_block=20.0, latest=385.0, port_register=380.0, write_lead=3.0, extra=()):
    folder.mkdir()
    for corner in ("slow", "fast"):
        lines = [
            "sink core_clk top_flop/CLK SDFHx1_ASAP7_75t_L 300.0 295.0",
            "sink core_clk top_sram/clk fakeram7_256x32 310.0 305.0",
            "sink core_clk top_port_flop/CLK SDFHx1_ASAP7_75t_L 330.0 325.0",
            "sink mgmt_clk front_flop/CLK SDFHx1_ASAP7_75t_L 150.0 148.0",
            "block_pin u_block0 u_block0/clkbuf_0/A 200.0 198.0",
            "block_pin u_block1 u_block1/clkbuf_0/A 205.0 203.0",
            "sink core_clk u_block0/flop_a/CLK SDFHx1_ASAP7_75t_R 380.0 375.0",
            f"sink core_clk u_block0/flop_b/CLK SDFHx1_ASAP7_75t_R {380.0 + skew_in_block} {375.0 + skew_in_block}",
            f"sink core_clk u_block1/flop_a/CLK SDFHx1_ASAP7_75t_R {latest} {latest - 5.0}",
            f"sink core_clk u_block1/port_flop/CLK SDFHx1_ASAP7_75t_R {port_register} {port_register - 5.0}",
            *register_file("u_block0", 384.0, -1.5),
            *register_file("u_block1", 383.0, write_lead),
            "interface top top_port_flop",
            "interface port u_block1/port_flop",
            *extra,
        ]
        (folder / f"func_{corner}.txt").write_text("\n".join(lines) + "\n")


def test_clock_budget_passes_within_budgets(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 0
    assert "block pins latest       205.0 ps, limit 360  ok" in output
    assert "block tree              200.0 ps, limit 245  ok" in output
    assert "interface skew           50.0 ps, limit 60  ok" in output
    assert "mgmt_clk insertion      150.0 ps, limit 609  ok" in output
    assert "wclk over rclk            3.0 ps, limit 10  ok (u_block1/rf, late 3.0, early 3.0)" in output
    assert "wclk over rclk: 2 register files, -1.5 to 3.0 ps, worst by block u_block0 -1.5, u_block1 3.0" in output
    assert "rclk: 2 of 2 behind a gate, gate clock pin to macro pin 78.0 to 78.0 ps late, 75.0 to 75.0 ps early" \
        in output
    assert last_line(output).startswith("clocks: PASS")


def test_clock_budget_fails_on_block_skew(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports, skew_in_block=70.0)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "func slow: skew in a block 70.0 ps over 60" in output
    assert last_line(output).startswith("clocks: FAIL")


def test_clock_budget_fails_over_the_derated_insertion_cap(tmp_path, monkeypatch):
    # 609.4 ps stays under 650 ps with the derate and the margin, but not under the rounded 609 ps
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports, latest=609.4, port_register=570.0)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "func slow: core_clk insertion 609.4 ps over 609 (649.9 of 650" in output


def test_clock_budget_fails_on_interface_skew(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports, port_register=395.0)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "func fast: interface skew 65.0 ps over 60" in output


def test_clock_budget_fails_on_a_limit_below_the_figure(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments, "--block-tree", 150)
    assert code == 1
    assert "func slow: block tree 200.0 ps over 150" in output


def test_clock_budget_fails_on_an_unread_line(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports, extra=["sink core_clk u_block0/flop_c/CLK SDFHx1_ASAP7_75t_R 380.0"])
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "unread line in" in output
    assert last_line(output).startswith("clocks: FAIL")


def test_clock_budget_fails_on_a_sink_without_arrival(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports, extra=["sink core_clk u_block0/flop_c/CLK SDFHx1_ASAP7_75t_R INF -INF"])
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "1 sinks without a clock arrival, such as u_block0/flop_c/CLK" in output


def test_clock_budget_fails_without_the_second_clock(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports)
    for report in reports.iterdir():
        report.write_text("".join(line + "\n" for line in report.read_text().splitlines() if "mgmt_clk" not in line))
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "no clock pin or no sinks found for mgmt_clk" in output


def test_clock_budget_fails_without_interface_registers(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports)
    for report in reports.iterdir():
        report.write_text("".join(line + "\n" for line in report.read_text().splitlines() if "interface" not in line))
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "no interface registers found" in output


def test_clock_budget_fails_on_an_unclocked_register(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    monkeypatch.setenv("FAKE_UNCLOCKED", "1")
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "1 register clock pins on no clock, such as u_block1/flop_c/CLK" in output


def test_clock_budget_fails_without_a_report(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    reports.mkdir()
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "func slow: the session failed" in output


def test_clock_budget_fails_on_a_write_clock_ahead(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports, write_lead=11.0)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "func slow: wclk over rclk 11.0 ps over 10 (u_block1/rf, late 11.0, early 11.0)" in output
    assert "func fast: 1 register files with wclk ahead of rclk by more than 10 ps: u_block1/rf 11.0" in output
    assert last_line(output).startswith("clocks: FAIL")


def test_clock_budget_passes_a_write_clock_at_the_limit(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports, write_lead=10.0)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 0
    assert "wclk over rclk           10.0 ps, limit 10  ok" in output


def test_clock_budget_fails_on_a_register_file_pin_alone(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports)
    for report in reports.iterdir():
        report.write_text("".join(line + "\n" for line in report.read_text().splitlines()
                                  if not line.startswith("sink core_clk u_block0/rf/rclk")))
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "func slow: 1 register files with one clock pin in the arrivals, such as u_block0/rf (wclk alone)" in output
    assert "func slow: no fakeregfile_64x64 with both clock pins in u_block0" in output
    assert last_line(output).startswith("clocks: FAIL")


def test_clock_budget_fails_without_register_files(tmp_path, monkeypatch):
    arguments, reports = clock_arguments(tmp_path, tmp_path / "reports")
    write_arrivals(reports)
    for report in reports.iterdir():
        report.write_text("".join(line + "\n" for line in report.read_text().splitlines() if "/rf" not in line))
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("clock_budget.py", *arguments)
    assert code == 1
    assert "func fast: no fakeregfile_64x64 with both clock pins in u_block0, u_block1" in output
    assert "in 0 of 2 mode and corner runs" in output


def timing_path(start, end, slack):
    verdict = "MET" if slack >= 0 else "VIOLATED"
    return f"Startpoint: {start}\nEndpoint: {end}\n  data arrival time\n{slack:10.1f}   slack ({verdict})\n"


def write_timing(folder, crossing_hold):
    folder.mkdir()
    for corner in ("slow", "fast"):
        text = "section: block setup\n" + timing_path("a", "b", 12.0)
        text += "section: block hold\n" + timing_path("a", "c", 3.0)
        text += "section: into setup\n" + timing_path("top_reg", "u_block0/reg", 40.0)
        text += "section: into hold\n" + timing_path("top_reg", "u_block1/reg", crossing_hold)
        text += "section: out_of setup\nNo paths found.\n"
        text += "section: out_of hold\n" + timing_path("u_block0/reg", "top_reg", 8.0)
        text += "section: registers_into setup\n" + timing_path("top_reg", "u_block0/reg", 40.0)
        text += "section: registers_into hold\n" + timing_path("top_reg", "u_block1/reg", crossing_hold)
        text += "section: registers_out_of setup\nNo paths found.\n"
        text += "section: registers_out_of hold\n" + timing_path("u_block0/reg", "top_reg", 8.0)
        (folder / f"func_{corner}.txt").write_text(text)


def test_flat_timing_passes_positive_slack(tmp_path, monkeypatch):
    arguments, reports = flat_arguments(tmp_path, tmp_path / "reports")
    write_timing(reports, 5.0)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("flat_timing.py", *arguments)
    assert code == 0
    assert "out_of setup           no path" in output
    assert last_line(output).startswith("flat: PASS")


def test_flat_timing_fails_on_crossing_hold(tmp_path, monkeypatch):
    arguments, reports = flat_arguments(tmp_path, tmp_path / "reports")
    write_timing(reports, -4.5)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    code, output = run("flat_timing.py", *arguments)
    assert code == 1
    assert "func fast: into hold slack -4.5 ps" in output
    assert last_line(output).startswith("flat: FAIL")


def test_flat_timing_fails_on_nets_without_parasitics(tmp_path, monkeypatch):
    arguments, reports = flat_arguments(tmp_path, tmp_path / "reports")
    write_timing(reports, 5.0)
    monkeypatch.setenv("FAKE_REPORTS", str(reports))
    monkeypatch.setenv("FAKE_UNANNOTATED", "3")
    code, output = run("flat_timing.py", *arguments)
    assert code == 1
    assert "func slow: 3 loaded drivers without parasitics, such as u_block0/cell/Y" in output


def test_flat_timing_fails_on_missing_netlist(tmp_path):
    arguments, _ = flat_arguments(tmp_path, tmp_path / "reports")
    (tmp_path / "inputs" / "block.v").unlink()
    code, output = run("flat_timing.py", *arguments)
    assert code == 1
    assert "missing input" in output


# SLVT share

def write_def(path, masters):
    rows = "\n".join(f"- cell{index} {master} + PLACED ( 0 0 ) N ;" for index, master in enumerate(masters))
    path.write_text(f"VERSION 5.8 ;\nDESIGN small ;\nCOMPONENTS {len(masters)} ;\n{rows}\nEND COMPONENTS\nEND DESIGN\n")


def test_vt_share_passes_and_counts_block_copies(tmp_path):
    write_def(tmp_path / "block.def", ["INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"])
    write_def(tmp_path / "top.def", ["block_master", "block_master", "NAND2x1_ASAP7_75t_SL", "fakeram7_256x32"])
    code, output = run("vt_share.py", tmp_path / "top.def", "--block", f"block_master={tmp_path / 'block.def'}")
    assert code == 0
    assert "1 of 5 cells are SLVT (20.0%)" in output


def test_vt_share_fails_over_the_limit(tmp_path):
    write_def(tmp_path / "level.def", ["INVx1_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R", "AND2x2_ASAP7_75t_L",
                                       "OR2x2_ASAP7_75t_SL"])
    code, output = run("vt_share.py", tmp_path / "level.def")
    assert code == 1
    assert last_line(output).startswith("vt: FAIL, 2 of 4 cells are SLVT (50.0%)")


def test_vt_share_fails_on_a_cut_def(tmp_path):
    (tmp_path / "cut.def").write_text("COMPONENTS 2 ;\n- a INVx1_ASAP7_75t_L ;\n")
    code, output = run("vt_share.py", tmp_path / "cut.def")
    assert code == 1
    assert "no complete COMPONENTS section" in output


# SPEF comparison
def test_spef_compare_same_file_passes():
    spef = DATA / "small.spef"
    status, output = run("spef_compare.py", spef, spef)
    assert status == 0, output


def test_spef_compare_fails_on_unread_line(tmp_path):
    bad = tmp_path / "bad.spef"
    bad.write_text((DATA / "small.spef").read_text().replace("*CAP\n", "*CAP\nnot a line of SPEF\n"))
    status, output = run("spef_compare.py", DATA / "small.spef", bad)
    assert status != 0
    assert "FAIL" in output


def test_spef_compare_fails_on_missing_file(tmp_path):
    status, output = run("spef_compare.py", DATA / "small.spef", tmp_path / "none.spef")
    assert status != 0
