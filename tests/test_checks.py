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
             "--macros", "8", "--lead-ps", "SS", "30", "50", "--lead-ps", "FF", "11.6", "166.7"]
    good = run(judge + ["--arrivals", str(CASES / "clock_arrivals_ss.csv"), "--corners", "SS"])
    assert good.returncode == 0, good.stdout

    # The bank 1 data macro's clock arrives only 6 ps ahead at FF.
    short = run(judge + ["--arrivals", str(CASES / "clock_arrivals_ss.csv"),
                         str(CASES / "clock_lead_below_window_ff.csv"), "--corners", "SS", "FF"])
    assert short.returncode == 1, short.stdout
    assert "FF: g_bank[1].u_bank.data_array.macro/clk on clk arrives 6.0 ps" in short.stdout
    assert "arrives 12.0 ps" not in short.stdout

    # A lead of 12 ps at FF, below the former 15 ps end, lies inside the derived window.
    edge = run(judge + ["--arrivals", str(CASES / "clock_arrivals_ss.csv"),
                        str(CASES / "clock_lead_short_ff.csv"), "--corners", "SS", "FF"])
    assert edge.returncode == 0, edge.stdout

    missing = run(judge + ["--arrivals", str(CASES / "clock_arrivals_ss.csv"), "--corners", "SS", "FF"])
    assert missing.returncode == 1
    assert "FF: no arrivals" in missing.stdout

    # A corner without a window of its own fails rather than borrowing another's.
    unlisted = run(judge[:-8] + ["--lead-ps", "FF", "11.6", "166.7", "--arrivals",
                                 str(CASES / "clock_arrivals_ss.csv"), "--corners", "SS"])
    assert unlisted.returncode == 1, unlisted.stdout
    assert "SS: no lead window" in unlisted.stdout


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


def excerpts_module():
    sys.path.insert(0, str(REPOSITORY / "scripts"))
    try:
        import timing_excerpts
    finally:
        sys.path.pop(0)
    return timing_excerpts


def test_excerpts_missing_input(tmp_path):
    result = run([sys.executable, "scripts/timing_excerpts.py", "--signoff", str(tmp_path / "signoff"),
                  "--layout", str(tmp_path / "layout"), "--out", str(tmp_path / "excerpts.txt")])
    assert result.returncode == 1, result.stdout
    assert "EXCERPTS FAIL: missing or empty input" in result.stdout
    assert not (tmp_path / "excerpts.txt").exists()


def test_excerpts_empty_group(tmp_path):
    excerpts = excerpts_module()
    log = tmp_path / "SS.log"
    log.write_text("worst slack max 112.164\nworst slack min 24.546\n"
                   "EXCERPT begin max into_srams\nNo paths found.\nEXCERPT end\nEXCERPT done\n")
    try:
        excerpts.parse_session(str(log))
    except excerpts.ExcerptError as problem:
        assert "no path in group into_srams" in str(problem)
    else:
        raise AssertionError("an empty group passed")

    # A session that stopped early fails too.
    log.write_text("worst slack max 112.164\n")
    try:
        excerpts.parse_session(str(log))
    except excerpts.ExcerptError as problem:
        assert "did not finish" in str(problem)
    else:
        raise AssertionError("an unfinished session passed")


def test_excerpts_congestion_without_table(tmp_path):
    excerpts = excerpts_module()
    route_log = tmp_path / "5_1_grt.log"
    route_log.write_text("[INFO GRT-0018] Total wirelength: 1216049 um\n")
    markers = tmp_path / "congestion.rpt"
    markers.write_text("")
    try:
        excerpts.congestion(str(route_log), str(markers))
    except excerpts.ExcerptError as problem:
        assert "no final congestion report" in str(problem)
    else:
        raise AssertionError("a route log without its congestion table passed")


def test_excerpts_lead_window():
    excerpts = excerpts_module()
    # Lead 20 ps with 8 ps of input hold slack gives a lower end of 12; 100 ps of read hold slack on
    # the other macro, at a lead of 30 ps, gives an upper end of 130.
    srams = {
        "a": {"lead": 20.0, "address_setup": (500.0, ""), "data_setup": (400.0, ""), "input_hold": (8.0, ""),
              "read_setup": (300.0, ""), "read_hold": (150.0, "")},
        "b": {"lead": 30.0, "address_setup": (600.0, ""), "data_setup": (700.0, ""), "input_hold": (40.0, ""),
              "read_setup": (300.0, ""), "read_hold": (100.0, "")},
    }
    _bounds, lower, upper = excerpts.lead_window(srams)
    assert lower == (12.0, "a")
    assert upper == (130.0, "b")
