"""Each project check must fail on a known bad input."""

import os
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEFS = [FLOW_HOME / "platforms/asap7/lef" / name for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef")]


def run(arguments):
    return subprocess.run(arguments, cwd=REPOSITORY, capture_output=True, text=True, timeout=600)


def make(target, *variables):
    return run(["make", "--no-print-directory", "-f", "tools/checks.mk", target, *variables])


def test_vt_share_over_limit():
    result = run([sys.executable, "scripts/check_vt_share.py", "--def", str(CASES / "vt_share_over.def"),
                  "--lef", *map(str, LEFS), "--max-pct", "35"])
    assert result.returncode == 1, result.stdout
    assert "SLVT share 40.00% is over 35%" in result.stdout


def test_clock_arrivals():
    judge = [sys.executable, "scripts/check_clock_arrivals.py", "--clock", "clk", "--period-ps", "1176",
             "--macros", "8", "--lead-ps", "30", "50"]
    good = run(judge + ["--arrivals", str(CASES / "clock_arrivals_ss.csv"), "--corners", "SS"])
    assert good.returncode == 0, good.stdout

    # At FF the SRAM clocks arrive only 12 to 25 ps early.
    short = run(judge + ["--arrivals", str(CASES / "clock_arrivals_ss.csv"),
                         str(CASES / "clock_lead_short_ff.csv"), "--corners", "SS", "FF"])
    assert short.returncode == 1, short.stdout
    assert "FF: g_bank[1].u_bank.tag_array.macro/clk on clk arrives 12.0 ps" in short.stdout

    missing = run(judge + ["--arrivals", str(CASES / "clock_arrivals_ss.csv"), "--corners", "SS", "FF"])
    assert missing.returncode == 1
    assert "FF: no arrivals" in missing.stdout


def test_scan_shift(tmp_path):
    good = make("scan-shift", f"SCAN_NETLIST={CASES / 'scan_shift_good.v'}", f"SCAN_DIR={tmp_path / 'good'}")
    assert good.returncode == 0, good.stdout + good.stderr
    assert "SCAN PASS: 32 chains" in good.stdout

    # Chain 5 runs through a clock gate whose test enable is tied low, so it never shifts.
    bad = make("scan-shift", f"SCAN_NETLIST={CASES / 'scan_gate_test_enable_low.v'}",
               f"SCAN_DIR={tmp_path / 'bad'}")
    assert bad.returncode != 0
    assert "SCAN FAIL: 1 of 32 chains do not shift as traced" in bad.stdout


def test_xprop_without_reset(tmp_path):
    rtl = sorted(str(path.relative_to(REPOSITORY)) for path in (REPOSITORY / "rtl").glob("*.sv")
                 if path.name not in ("uoc_pkg.sv", "uoc_reset_sync.sv"))
    sources = ["rtl/uoc_pkg.sv", *rtl, "tests/cases/xprop_reset_unconnected.sv",
               "rtl/sram/fakeram7_64x256.sv", "rtl/sram/fakeram7_256x256.sv",
               "tests/xprop/ICGx2_ASAP7_75t_L.sv"]
    result = make("xprop", f"XPROP_FILES={' '.join(sources)}", f"XPROP_DIR={tmp_path}")
    assert result.returncode != 0
    assert "unknown control outputs" in result.stdout, result.stdout[-2000:]
