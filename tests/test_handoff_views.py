"""Each read-back check of the hand-off views must fail on a damaged view and on a missing one."""

import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
HEADER = "port\tdirection\tclock\tlate_ps\tearly_ps\n"


def run(arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], cwd=REPOSITORY, capture_output=True,
                          text=True, timeout=300)


def abstract(lef, tmp_path):
    return run(["flow/check_abstract.py", "--lef", lef, "--def", CASES / "abstract_block.def",
                "--report", tmp_path / "abstract.txt"])


def test_abstract(tmp_path):
    good = abstract(CASES / "abstract_block.lef", tmp_path)
    assert good.returncode == 0, good.stdout
    assert "VIEWS PASS" in good.stdout

    # ren_valid[0] moved from M5 to M6, and M4 no longer blocked
    text = (CASES / "abstract_block.lef").read_text()
    damaged = tmp_path / "damaged.lef"
    damaged.write_text(text.replace("      LAYER M5 ;\n        RECT  19.958", "      LAYER M6 ;\n        RECT  19.958")
                       .replace("    LAYER M4 ;\n     RECT  0 0 20 10 ;\n", ""))
    bad = abstract(damaged, tmp_path)
    assert bad.returncode == 1
    assert "VIEWS FAIL: pin ren_valid[0] is on M6 east" in bad.stdout
    assert "VIEWS FAIL: M4 carries wires in the DEF and is not blocked over the outline" in bad.stdout

    # The outline one track too narrow
    narrow = tmp_path / "narrow.lef"
    narrow.write_text(text.replace("SIZE 20 BY 10", "SIZE 19.946 BY 10"))
    assert "VIEWS FAIL: abstract size 19.946 x 10.0 um" in abstract(narrow, tmp_path).stdout

    missing = abstract(tmp_path / "none.lef", tmp_path)
    assert missing.returncode == 1
    assert "can't read its inputs" in missing.stdout


def write_ports(path, rows):
    path.write_text(HEADER + "".join("\t".join(row) + "\n" for row in rows))


def models(tmp_path, corners=("SS",), period="1000"):
    return run(["flow/check_timing_views.py", "models", "--corners", *corners,
                "--flat", tmp_path / "flat_CORNER.tsv", "--model", tmp_path / "model_CORNER.tsv",
                "--period-ps", period, "--tolerance-percent", "2", "--report", tmp_path / "models.txt"])


def test_models(tmp_path):
    flat = [("lkp_valid[0]", "input", "clk", "144.49", "209.93"),
            ("ren_valid[0]", "output", "clk", "500.30", "477.30"),
            ("hburst[0]", "input", "hclk", "none", "none")]
    write_ports(tmp_path / "flat_SS.tsv", flat)
    write_ports(tmp_path / "model_SS.tsv", [("lkp_valid[0]", "input", "clk", "150.00", "200.00"),
                                           ("ren_valid[0]", "output", "clk", "491.00", "480.00"),
                                           ("hburst[0]", "input", "hclk", "none", "none")])
    good = models(tmp_path)
    assert good.returncode == 0, good.stdout
    assert "tolerance 20.00 ps (2% of the 1000 ps core period)" in good.stdout
    assert "largest clock-to-output difference -9.30 ps at ren_valid[0]" in good.stdout
    assert "largest clock-to-output difference" in (tmp_path / "models.txt").read_text()

    # 21 ps of hold passes at the released period and fails at the speed grade's
    late_hold = tmp_path / "late_hold"
    late_hold.mkdir()
    write_ports(late_hold / "flat_SS.tsv", flat)
    write_ports(late_hold / "model_SS.tsv", [("lkp_valid[0]", "input", "clk", "150.00", "230.93"),
                                            ("ren_valid[0]", "output", "clk", "491.00", "480.00"),
                                            ("hburst[0]", "input", "hclk", "none", "none")])
    released = models(late_hold, period="1176")
    assert released.returncode == 0, released.stdout
    assert "tolerance 23.52 ps (2% of the 1176 ps core period)" in released.stdout
    grade = models(late_hold)
    assert grade.returncode == 1
    assert "VIEWS FAIL: SS lkp_valid[0] hold: 230.93 ps in the model, 209.93 ps flat" in grade.stdout

    # The fast model with the slow clock-to-output, and a port that lost its arcs
    write_ports(tmp_path / "flat_FF.tsv", flat)
    write_ports(tmp_path / "model_FF.tsv", [("lkp_valid[0]", "input", "clk", "none", "none"),
                                           ("ren_valid[0]", "output", "clk", "595.90", "572.20"),
                                           ("hburst[0]", "input", "hclk", "none", "none")])
    bad = models(tmp_path, ("SS", "FF"))
    assert bad.returncode == 1
    assert "VIEWS FAIL: FF ren_valid[0] clock-to-output: 595.90 ps in the model, 500.30 ps flat" in bad.stdout
    assert "VIEWS FAIL: FF lkp_valid[0] setup: none in the model, 144.49 flat" in bad.stdout

    unread = models(tmp_path, ("TT",))
    assert unread.returncode == 1
    assert "VIEWS FAIL: TT: can't read the port figures" in unread.stdout


def netlist(tmp_path):
    return run(["flow/check_timing_views.py", "netlist", "--measured", tmp_path / "netlist_CORNER.tsv",
                "--signoff", tmp_path / "CORNER_sta.tsv", "--setup-tolerance-ps", "10",
                "--hold-tolerance-ps", "5", "--report", tmp_path / "netlist.txt"])


def test_netlist(tmp_path):
    for corner, setup, hold in (("SS", "0.112164", "0.024546"), ("FF", "0.285611", "0.007814")):
        (tmp_path / f"{corner}_sta.tsv").write_text(
            f"sdc\tcreate_clock\t-name\tclk\n"
            f"slack\tmax\tsetup\t0\t{setup}\ta/D\tb/QN\n"
            f"slack\tmax\toutput setup\t0\t0.5\tren_valid[0]\tc/QN\n"
            f"slack\tmin\thold\t0\t{hold}\td/SI\te/QN\n")
    (tmp_path / "netlist_SS.tsv").write_text("setup_ps\t106.800\nhold_ps\t30.100\n")
    (tmp_path / "netlist_FF.tsv").write_text("setup_ps\t280.000\nhold_ps\t9.900\n")
    good = netlist(tmp_path)
    assert good.returncode == 0, good.stdout
    assert "SS: worst setup slack 106.80 ps from the views, 112.16 ps at sign-off" in good.stdout

    # Constraints written without their derates: setup looks 40 ps better than sign-off
    (tmp_path / "netlist_SS.tsv").write_text("setup_ps\t152.000\nhold_ps\t30.100\n")
    bad = netlist(tmp_path)
    assert bad.returncode == 1
    assert "VIEWS FAIL: SS worst setup slack 152.00 ps from the views, 112.16 ps at sign-off" in bad.stdout

    (tmp_path / "netlist_FF.tsv").unlink()
    unread = netlist(tmp_path)
    assert unread.returncode == 1
    assert "VIEWS FAIL: FF: can't read the worst hold slack" in unread.stdout


def test_gds(tmp_path):
    import klayout.db as db

    def write(path, extra):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("razgrad_uoc")
        top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 20, 10))
        if extra:
            top.shapes(layout.layer(19, 0)).insert(db.DBox(21, 0, 22, 1))
        layout.write(str(path))

    write(tmp_path / "good.gds", False)
    write(tmp_path / "bad.gds", True)
    good = run(["flow/check_gds.py", tmp_path / "good.gds", CASES / "abstract_block.lef"])
    assert good.returncode == 0, good.stdout + good.stderr
    bad = run(["flow/check_gds.py", tmp_path / "bad.gds", CASES / "abstract_block.lef"])
    assert bad.returncode == 1
    assert "leaves the outline 20.0 x 10.0" in bad.stdout
    missing = run(["flow/check_gds.py", tmp_path / "none.gds", CASES / "abstract_block.lef"])
    assert missing.returncode == 1
    assert "VIEWS FAIL: GDS check can't read its inputs" in missing.stdout
