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


def floorplan_module():
    sys.path.insert(0, str(REPOSITORY / "scripts"))
    try:
        import check_floorplan
    finally:
        sys.path.pop(0)
    return check_floorplan


# Macros of the released floorplan, rows of 10 sites and four nets. The fill bit runs up the centre
# channel on M5, a second net for 10 um on M7 beside it, a third up pair channel 0 and 1 on M3, and
# a fourth east on M6 over the three eastern macro columns.
SMALL_FLOORPLAN = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 333180 166590 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 10 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 330480 164160 FS DO 10 BY 1 STEP 54 0 ;
TRACKS X 12 DO 6941 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3471 STEP 48 LAYER M5 ;
TRACKS X 16 DO 5206 STEP 64 LAYER M7 ;
TRACKS X 60 DO 6940 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2603 STEP 64 LAYER M6 ;
TRACKS X 9 DO 9255 STEP 36 LAYER M3 ;
COMPONENTS 10 ;
    - data0 fakeram7_256x256 + FIXED ( 24192 2160 ) FN ;
    - tag0 fakeram7_64x256 + FIXED ( 24192 86400 ) FN ;
    - data1 fakeram7_256x256 + FIXED ( 82512 2160 ) N ;
    - tag1 fakeram7_64x256 + FIXED ( 82512 86400 ) N ;
    - data2 fakeram7_256x256 + FIXED ( 159840 2160 ) FN ;
    - tag2 fakeram7_64x256 + FIXED ( 159840 86400 ) FN ;
    - data3 fakeram7_256x256 + FIXED ( 218160 2160 ) N ;
    - tag3 fakeram7_64x256 + FIXED ( 218160 86400 ) N ;
    - u_fill_stage.first DFFHQNx1_ASAP7_75t_L + PLACED ( 130000 30240 ) N ;
    - u_selector.cell BUFx2_ASAP7_75t_R + PLACED ( 140000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - fill_in_data[0] + NET fill_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 137004 0 ) N ;
END PINS
NETS 4 ;
    - fill_in_data[0] ( PIN fill_in_data[0] ) ( u_fill_stage.first D ) + USE SIGNAL
      + ROUTED M5 ( 137004 0 ) ( * 30500 ) VIA45
      NEW M5 TAPER ( 137004 30500 ) RECT ( -12 -28 12 28 ) ;
    - short_wire ( u_selector.cell Y ) ( u_fill_stage.first CLK ) + USE CLOCK
      + ROUTED M7 ( 140016 10000 ) ( * 20000 ) ;
    - channel_wire ( u_selector.cell A ) + USE SIGNAL
      + ROUTED M3 ( 70011 5000 ) ( * 120000 ) ;
    - read_bus ( u_selector.cell A ) + USE SIGNAL
      + ROUTED M6 ( 60000 50000 ) ( 300000 * ) ;
END NETS
END DESIGN
"""


def test_floorplan_columns_and_channel_wires(tmp_path, capsys):
    floorplan = floorplan_module()
    lefs = [str(FLOW_HOME / "platforms/asap7/lef" / name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram7_64x256.lef")]
    path = tmp_path / "small.def"
    path.write_text(SMALL_FLOORPLAN)
    masters = floorplan.read_lef(lefs)
    technology = floorplan.read_technology(lefs)
    design = floorplan.read_def(str(path))
    core = (2160, 2160, 331020, 164430)

    plan, span = floorplan.report_columns(design, masters, core)
    assert span == (2160, 133200)
    widths = {name: right - left for name, left, right in plan}
    assert widths["west strip"] == 22032
    assert widths["pair channel 0 and 1"] == 25070
    assert widths["centre channel"] == 44078
    assert widths["east region"] == 79610
    columns = capsys.readouterr().out
    # Two cells of 0.2916 and 0.0729 um2 in 44.078 x 131.04 um
    assert "centre channel           115.76   159.84    44.08    0.0%" in columns
    assert "bank pair 2 and 3        159.84   251.41    91.57" in columns

    routing = floorplan.read_routing(str(path), technology)
    assert routing["nets"]["fill_in_data[0]"]["fill_bus"]
    assert not routing["nets"]["short_wire"]["fill_bus"]
    settings = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
    floorplan.report_channel_wires(routing, technology, settings, masters, plan, span)
    wires = capsys.readouterr().out
    m5_tracks = sum(115762 <= x <= 159840 for x in range(12, 12 + 6941 * 48, 48))
    m7_tracks = sum(115762 <= x <= 159840 for x in range(16, 16 + 5206 * 64, 64))
    # The fill bit crosses the lines up to y = 29.66 um, and the M7 wire those from 10.66 to 19.66.
    assert "nets 0 to 2, most at y = 10.66; fill bus 0 to 1, planned 625" in wires
    assert "M5 1 of %d tracks (%.1f%%)" % (m5_tracks, 100.0 / m5_tracks) in wires
    assert "M7 1 of %d tracks" % m7_tracks in wires
    assert "M3 0 of" in wires
    assert "nets 0 to 1, most at y = 5.66" in wires
    assert wires.count("nets 1 to 1, most at x =") == 3
    assert "M6 1 of 2048 tracks (0.0%)" in wires


def test_floorplan_routing_unread(tmp_path):
    floorplan = floorplan_module()
    lefs = [str(FLOW_HOME / "platforms/asap7/lef/asap7_tech_1x_201209.lef")]
    path = tmp_path / "unknown_via.def"
    path.write_text(SMALL_FLOORPLAN.replace(") VIA45", ") VIA45_OWN"))
    try:
        floorplan.read_routing(str(path), floorplan.read_technology(lefs))
    except floorplan.RoutingError as problem:
        assert "net fill_in_data[0]: unread token 'VIA45_OWN'" in str(problem)
    else:
        raise AssertionError("a routed DEF with an unknown via was read")
